module rmc_slice_set_state
  import rmc_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,

  // read port, stage A
  input  logic [7:0] read_set,
  output set_state_t read_state,

  // write port, stage C, applied a cycle later
  input  logic       write_valid,
  input  logic [7:0] write_set,
  input  set_state_t write_state,
  output logic       pending_valid,
  output logic [7:0] pending_set,
  output set_state_t pending_state,

  output logic       hold
);

  localparam int STATE_BITS = $bits(set_state_t);

  logic                        reset_all;
  logic [STATE_BITS-1:0]       write_data;
  logic [255:0][STATE_BITS-1:0] states;
  logic [STATE_BITS-1:0]       read_bits;
  logic [255:0]                set_clock;
  logic [255:0]                over_limit;

  // the stage C write is registered first, so that its fanout to every set starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= write_set;
    pending_state <= write_state;
  end

  // reset and clear share the data bus, so the per-set flops need no reset gate
  assign reset_all = !rst_n || clear;
  assign write_data = reset_all ? '0 : pending_state;

  for (genvar s = 0; s < 256; s++) begin : g_set
    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(reset_all || (pending_valid && pending_set == 8'(s))),
      .test_enable(scan_en),
      .gated_clk(set_clock[s])
    );

    logic [STATE_BITS-1:0] value;

    always_ff @(posedge set_clock[s]) begin
      value <= write_data;
    end

    assign states[s] = value;

    // divert is the top field
    assign over_limit[s] = value[STATE_BITS-1];
  end

  // one-hot read, an AND-OR tree instead of a mux tree
  always_comb begin
    read_bits = '0;
    for (int s = 0; s < 256; s++) begin
      read_bits = read_bits | (states[s] & {STATE_BITS{read_set == 8'(s)}});
    end
  end

  assign read_state = read_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= |over_limit;
    end
  end

endmodule
