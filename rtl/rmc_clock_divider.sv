module rmc_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic lite_clk,
  output logic lite_phase
);

  logic open;

  // the raw reset pin holds the phase high, so the first edge that samples rst_n high is a lite_clk edge
  always_ff @(posedge clk) begin
    lite_phase <= !lite_phase || !rst_n;
  end

  // the reset pin also opens the gate at once, so the lite channel is reset at the first edge that samples it
  assign open = lite_phase || !rst_n;

  rmc_clock_gate u_gate (
    .clk(clk),
    .enable(open),
    .test_enable(scan_en),
    .gated_clk(lite_clk)
  );

endmodule
