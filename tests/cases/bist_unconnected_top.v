// the top's netlist with every output tied low, as if the slices and the BIST controller were lost
module nikau_rmc (clk, rst_n, rx_valid, rx_ready, rx_data, post_valid, post_ready, post_data, dma_valid, dma_ready,
  dma_data, m_axi_awvalid, m_axi_awready, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_wvalid,
  m_axi_wready, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bvalid, m_axi_bready, m_axi_bresp, m_axi_arvalid,
  m_axi_arready, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_rvalid, m_axi_rready, m_axi_rdata,
  m_axi_rresp, m_axi_rlast, s_axil_aresetn, s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready,
  s_axil_wdata, s_axil_wstrb, s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready, s_axil_araddr,
  s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp, lite_phase, scan_en, scan_mode, scan_in, scan_out);
  input clk, rst_n, rx_valid, post_valid, dma_ready, m_axi_awready, m_axi_wready, m_axi_bvalid, m_axi_arready;
  input m_axi_rvalid, m_axi_rlast, s_axil_aresetn, s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid;
  input s_axil_rready, scan_en, scan_mode;
  input [127:0] rx_data, post_data;
  input [255:0] m_axi_rdata;
  input [1:0] m_axi_bresp, m_axi_rresp;
  input [11:0] s_axil_awaddr, s_axil_araddr;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input [19:0] scan_in;
  output rx_ready, post_ready, dma_valid, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid;
  output m_axi_rready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, lite_phase;
  output [127:0] dma_data;
  output [63:0] m_axi_awaddr, m_axi_araddr;
  output [7:0] m_axi_awlen, m_axi_arlen;
  output [2:0] m_axi_awsize, m_axi_arsize;
  output [1:0] m_axi_awburst, m_axi_arburst, s_axil_bresp, s_axil_rresp;
  output [255:0] m_axi_wdata;
  output [31:0] m_axi_wstrb, s_axil_rdata;
  output [19:0] scan_out;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  assign {rx_ready, post_ready, dma_valid, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid,
    m_axi_rready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, lite_phase} = {15{low}};
  assign {dma_data, m_axi_awaddr, m_axi_araddr, m_axi_awlen, m_axi_arlen, m_axi_awsize, m_axi_arsize, m_axi_awburst,
    m_axi_arburst, s_axil_bresp, s_axil_rresp, m_axi_wdata, m_axi_wstrb, s_axil_rdata, scan_out} = '0;
endmodule
