module rmc_rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // write port
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  // read port
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // BIST broadcast
  input  logic        bist_run,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_compare,
  output logic        bist_fail
);

  logic        ram_we;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic        ram_re;
  logic [6:0]  ram_raddr;
  logic [63:0] ram_rdata;

  rmc_collar_2p #(
    .WIDTH(64),
    .ADDR_BITS(7)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .we(we),
    .waddr(waddr),
    .wdata(wdata),
    .re(re),
    .raddr(raddr),
    .rdata(rdata),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail),
    .ram_we(ram_we),
    .ram_waddr(ram_waddr),
    .ram_wdata(ram_wdata),
    .ram_re(ram_re),
    .ram_raddr(ram_raddr),
    .ram_rdata(ram_rdata)
  );

  // both clocks on clk, every bit written
  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(ram_we),
    .waddr_in(ram_waddr),
    .wdata_in(ram_wdata),
    .wmask_in({64{1'b1}}),
    .ren_in(ram_re),
    .raddr_in(ram_raddr),
    .rdata_out(ram_rdata)
  );

endmodule
