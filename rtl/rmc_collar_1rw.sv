module rmc_collar_1rw #(
  parameter int WIDTH = 128,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // functional side
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata,

  // BIST broadcast
  input  logic                 bist_run,
  input  logic [1:0]           bist_op,
  input  logic [7:0]           bist_address,
  input  logic                 bist_background,
  input  logic                 bist_compare,
  output logic                 bist_fail,

  // macro side
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [WIDTH-1:0]     ram_wdata,
  input  logic [WIDTH-1:0]     ram_rdata
);
  import rmc_pkg::*;

  logic                 bist_in_range;
  logic [255:0]         bist_word;
  logic                 read_pending;
  logic                 expect_background;
  logic                 expect_invert;
  logic                 expect_row;
  logic [255:0]         expect_word;
  logic                 mismatch;
  logic [WIDTH-1:0]     observe;
  logic [WIDTH-1:0]     observe_next;

  // BIST takes the macro pins
  if (ADDR_BITS >= 8) begin : g_full_range
    assign bist_in_range = 1'b1;
  end else begin : g_part_range
    assign bist_in_range = (bist_address[7:ADDR_BITS] == '0);
  end

  assign bist_word = bist_pattern(bist_background, bist_compare, bist_address[0]);

  always_comb begin
    if (bist_run) begin
      ram_ce = bist_in_range && (bist_op == BIST_WRITE || bist_op == BIST_READ);
      ram_we = (bist_op == BIST_WRITE);
      ram_addr = bist_address[ADDR_BITS-1:0];
      ram_wdata = bist_word[WIDTH-1:0];
    end else begin
      ram_ce = ce;
      ram_we = we;
      ram_addr = addr;
      ram_wdata = wdata;
    end
  end

  // read comparison, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      expect_background <= 1'b0;
      expect_invert <= 1'b0;
      expect_row <= 1'b0;
    end else begin
      read_pending <= bist_run && bist_in_range && (bist_op == BIST_READ);
      expect_background <= bist_background;
      expect_invert <= bist_compare;
      expect_row <= bist_address[0];
    end
  end

  assign expect_word = bist_pattern(expect_background, expect_invert, expect_row);
  assign mismatch = read_pending && (ram_rdata != expect_word[WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_run && bist_op == BIST_CLEAR) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // scan observation of the macro inputs; in scan mode it also stands in for the read data
  always_comb begin
    observe_next = wdata;
    observe_next[ADDR_BITS-1:0] = observe_next[ADDR_BITS-1:0] ^ addr;
    observe_next[WIDTH-1] = observe_next[WIDTH-1] ^ ce;
    observe_next[WIDTH-2] = observe_next[WIDTH-2] ^ we;
  end

  always_ff @(posedge clk) begin
    observe <= observe_next;
  end

  assign rdata = scan_mode ? observe : ram_rdata;

endmodule
