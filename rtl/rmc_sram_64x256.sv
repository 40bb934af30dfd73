module rmc_sram_64x256 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // functional port
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  // BIST broadcast
  input  logic bist_run,
  input  logic [1:0] bist_op,
  input  logic [7:0] bist_address,
  input  logic bist_background,
  input  logic bist_compare,
  output logic bist_fail
);

  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  rmc_collar_1rw #(
    .WIDTH(256),
    .ADDR_BITS(6)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(ram_rdata)
  );

endmodule
