module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [127:0] rx_data = '0;
  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [127:0] post_data = '0;
  logic         dma_valid;
  logic         dma_ready = 1'b1;
  logic [127:0] dma_data;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         lite_phase;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  nikau_rmc dut (.*);

  always #0.5 clk = ~clk;

  localparam int COUNT = 14;
  string NAMES [COUNT] = '{"rx_ready", "post_ready", "dma_valid", "m_axi_awvalid", "m_axi_wvalid",
    "m_axi_bready", "m_axi_arvalid", "m_axi_rready", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "lite_phase"};

  logic [COUNT-1:0] control;
  assign control = {lite_phase, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
    m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wvalid, m_axi_awvalid, dma_valid, post_ready,
    rx_ready};

  int reset_cycles = 16;
  int run_cycles = 400;
  int failures = 0;
  int reported [COUNT];

  // sampled just ahead of each rising edge, from the fourth edge of reset on
  task automatic check(int cycle);
    for (int i = 0; i < COUNT; i++) begin
      if ($isunknown(control[i]) && reported[i] == 0) begin
        $display("FAIL %s is %b at cycle %0d", NAMES[i], control[i], cycle);
        reported[i] = 1;
        failures++;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    for (int cycle = 0; cycle < reset_cycles + run_cycles; cycle++) begin
      #0.9;
      if (cycle >= 4) begin
        check(cycle);
      end
      @(posedge clk);
      #0.05;
      if (cycle == reset_cycles - 1) begin
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
      end
    end
    for (int i = 0; i < COUNT; i++) begin
      $display("checked %s", NAMES[i]);
    end
    $display("four-state: %0d reset cycles, %0d cycles after reset, %0d unknown outputs", reset_cycles, run_cycles,
             failures);
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end
endmodule
