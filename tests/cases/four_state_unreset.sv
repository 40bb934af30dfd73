module nikau_rmc (
  input  logic clk,
  input  logic rst_n,
  output logic rx_ready,
  output logic post_ready,
  output logic dma_valid,
  output logic m_axi_awvalid,
  output logic m_axi_wvalid,
  output logic m_axi_bready,
  output logic m_axi_arvalid,
  output logic m_axi_rready,
  output logic s_axil_awready,
  output logic s_axil_wready,
  output logic s_axil_bvalid,
  output logic s_axil_arready,
  output logic s_axil_rvalid,
  output logic lite_phase
);

  // rx_ready has no reset
  always_ff @(posedge clk) begin
    rx_ready <= rx_ready;
    {post_ready, dma_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready} <= '0;
    {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} <= '0;
    lite_phase <= rst_n ? !lite_phase : 1'b1;
  end

endmodule
