module rmc_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic lite_clk,
  output logic lite_phase
);

  // the raw reset pin holds the phase high, so the first edge that samples rst_n high is a lite_clk edge
  always_ff @(posedge clk) begin
    lite_phase <= !lite_phase || !rst_n;
  end

  // the gate takes the registered phase alone, because rst_n from its pin misses the gate's enable setup. the lite
  // channel then takes a core reset at the first or the second edge that samples it
  rmc_clock_gate u_gate (
    .clk(clk),
    .enable(lite_phase),
    .test_enable(scan_en),
    .gated_clk(lite_clk)
  );

endmodule
