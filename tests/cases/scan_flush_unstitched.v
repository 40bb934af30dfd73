module nikau_rmc (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .QN(a0), .D(rst_n), .SE(scan_en), .SI(scan_in[0]));
  INVx1_ASAP7_75t_R i0 (.A(a0), .Y(a1));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .QN(a2), .D(rst_n), .SE(scan_en), .SI(a1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .QN(scan_out[0]), .D(a2), .SE(scan_en), .SI(a2));
  SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .QN(b0), .D(rst_n), .SE(scan_en), .SI(scan_in[1]));
  // stitched, but its scan enable is tied low
  SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .QN(b1), .D(rst_n), .SE(1'b0), .SI(b0));
  BUFx2_ASAP7_75t_R j1 (.A(b1), .Y(scan_out[1]));
endmodule
