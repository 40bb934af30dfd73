module rmc_collar_2p #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // functional side
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [WIDTH-1:0]     rdata,

  // BIST broadcast
  input  logic                 bist_run,
  input  logic [1:0]           bist_op,
  input  logic [7:0]           bist_address,
  input  logic                 bist_background,
  input  logic                 bist_compare,
  output logic                 bist_fail,

  // macro side
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_waddr,
  output logic [WIDTH-1:0]     ram_wdata,
  output logic                 ram_re,
  output logic [ADDR_BITS-1:0] ram_raddr,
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
  assign bist_in_range = (bist_address[7:ADDR_BITS] == '0);
  assign bist_word = bist_pattern(bist_background, bist_compare, bist_address[0]);

  always_comb begin
    if (bist_run) begin
      ram_we = bist_in_range && (bist_op == BIST_WRITE);
      ram_waddr = bist_address[ADDR_BITS-1:0];
      ram_wdata = bist_word[WIDTH-1:0];
      ram_re = bist_in_range && (bist_op == BIST_READ);
      ram_raddr = bist_address[ADDR_BITS-1:0];
    end else begin
      ram_we = we;
      ram_waddr = waddr;
      ram_wdata = wdata;
      ram_re = re;
      ram_raddr = raddr;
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
    observe_next[ADDR_BITS-1:0] = observe_next[ADDR_BITS-1:0] ^ waddr;
    observe_next[2*ADDR_BITS-1:ADDR_BITS] = observe_next[2*ADDR_BITS-1:ADDR_BITS] ^ raddr;
    observe_next[WIDTH-1] = observe_next[WIDTH-1] ^ we;
    observe_next[WIDTH-2] = observe_next[WIDTH-2] ^ re;
  end

  always_ff @(posedge clk) begin
    observe <= observe_next;
  end

  assign rdata = scan_mode ? observe : ram_rdata;

endmodule
