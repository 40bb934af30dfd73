module nikau_rmc (
  input  logic         clk,
  input  logic         rst_n,

  // receive link
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,

  // posting link
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [127:0] post_data,

  // DMA link
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [127:0] dma_data,

  // host memory master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // register slave on lite_clk
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         lite_phase,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  import rmc_pkg::*;

  logic                   reset_n;
  logic                   lite_clk;

  // operations
  logic                   header_valid;
  logic [1:0]             header_slice;
  logic [127:0]           header_data;
  logic                   posting_valid;
  logic [1:0]             posting_slice;
  logic [127:0]           posting_data;
  logic                   ingress_empty;
  logic                   links_open;
  logic [3:0]             room_for_one;
  logic [3:0]             room_for_two;
  logic                   posting_accepted;
  logic [3:0]             dispatch_empty;
  logic [6:0]             alloc_index;
  logic                   rob_room;
  logic                   rob_empty;

  // slice ports
  logic [3:0]             req_valid;
  logic [3:0]             req_ready;
  logic [3:0]             req_op;
  logic [3:0][6:0]        req_rob;
  logic [3:0][127:0]      req_data;
  logic [3:0]             rsp_valid;
  logic [3:0]             rsp_ready;
  logic [3:0][6:0]        rsp_rob;
  logic [3:0][63:0]       rsp_data;
  logic [3:0]             mreq_valid;
  logic [3:0]             mreq_ready;
  logic [3:0][1:0]        mreq_op;
  logic [3:0][7:0]        mreq_set;
  logic [3:0][4:0]        mreq_tracker;
  logic [3:0][1:0]        mreq_slot;
  logic [3:0][3:0]        mreq_keep;
  logic [3:0][127:0]      mreq_data;
  logic [3:0]             mrsp_valid;
  logic [3:0]             mrsp_ready;
  logic [3:0][1:0]        mrsp_kind;
  logic [3:0][4:0]        mrsp_tracker;
  logic [3:0][1:0]        mrsp_slot;
  logic [3:0]             mrsp_last;
  logic [3:0][127:0]      mrsp_data;
  logic [3:0][4:0]        slice_bist_fail;
  logic [3:0]             stat_idle;
  logic [3:0]             stat_clearing;
  logic [3:0]             stat_hold;
  logic [3:0]             stat_post_done;
  logic [3:0][4:0]        slice_fail_sampled;
  logic [3:0]             idle_sampled;
  logic [3:0]             clearing_sampled;
  logic [3:0]             hold_sampled;
  logic [3:0]             post_done_sampled;

  // results
  logic                   complete_valid;
  logic [6:0]             complete_rob;
  logic [63:0]            complete_record;
  logic                   result_credit;
  logic                   result_valid;
  logic [127:0]           result_data;
  logic                   merge_empty;

  // list fetch
  logic [63:6]            base;
  logic                   fatal;
  logic                   fetch_empty;

  // control
  logic [31:0]            seeds;
  logic                   clear;
  logic [3:0]             release_valid;
  logic [7:0]             release_set;
  logic [5:0]             release_count;
  logic                   engine_idle;

  // BIST
  logic                   bist_start;
  logic                   bist_busy;
  logic                   bist_finish;
  logic                   bist_done;
  logic                   bist_pass;
  logic [23:0]            bist_result;
  logic [15:0]            bist_cycles;
  logic                   bist_run;
  logic [1:0]             bist_op;
  logic [7:0]             bist_address;
  logic                   bist_background;
  logic                   bist_compare;
  logic [23:0]            bist_fail;
  logic [15:0]            slice_scan_in;
  logic [15:0]            slice_scan_out;
  logic [15:0]            scan_out_pin;
  logic [1:0]             rob_fail;
  logic [1:0]             staging_fail;

  // the handshake outputs and the lite channel take rst_n at the first edge; the rest a cycle later from this register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the slices' scan inputs, registered next to their pins as every top port is: from the pin straight to a slice the
  // 0.40 ns input budget, the top's wire along the die and the slice's own input left no time in the functional mode.
  // layout makes each register the first element of its slice chain (scan input and data input on one net)
  always_ff @(posedge clk) begin
    slice_scan_in <= scan_in[15:0];
  end

  // and their scan outputs, registered next to the pins on the way out: from a slice's pin straight to the port, the
  // wire along the channel to the south edge left no time in the output budget of the functional mode. layout makes
  // each register the last element of its slice chain (scan input and data input on one net)
  always_ff @(posedge clk) begin
    scan_out_pin <= slice_scan_out;
  end

  rmc_clock_divider u_clock_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lite_clk(lite_clk),
    .lite_phase(lite_phase)
  );

  rmc_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data),
    .links_open(links_open),
    .room_for_one(room_for_one),
    .room_for_two(room_for_two),
    .rob_room(rob_room),
    .header_valid(header_valid),
    .header_slice(header_slice),
    .header_data(header_data),
    .posting_valid(posting_valid),
    .posting_slice(posting_slice),
    .posting_data(posting_data),
    .posting_accepted(posting_accepted),
    .empty(ingress_empty)
  );

  for (genvar s = 0; s < 4; s++) begin : g_dispatch
    rmc_dispatch u_dispatch (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .posting_push(posting_valid && (posting_slice == 2'(s))),
      .posting_data(posting_data),
      .header_push(header_valid && (header_slice == 2'(s))),
      .header_rob(alloc_index),
      .header_data(header_data),
      .room_for_one(room_for_one[s]),
      .room_for_two(room_for_two[s]),
      .empty(dispatch_empty[s]),
      .req_valid(req_valid[s]),
      .req_ready(req_ready[s]),
      .req_op(req_op[s]),
      .req_rob(req_rob[s]),
      .req_data(req_data[s])
    );
  end

  rmc_reorder_buffer u_reorder_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .alloc_valid(header_valid),
    .alloc_header(header_data[127:64]),
    .alloc_index(alloc_index),
    .room(rob_room),
    .empty(rob_empty),
    .complete_valid(complete_valid),
    .complete_rob(complete_rob),
    .complete_record(complete_record),
    .result_credit(result_credit),
    .result_valid(result_valid),
    .result_data(result_data),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(rob_fail)
  );

  rmc_result_merge u_result_merge (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_rob(rsp_rob),
    .rsp_data(rsp_data),
    .complete_valid(complete_valid),
    .complete_rob(complete_rob),
    .complete_record(complete_record),
    .result_credit(result_credit),
    .result_valid(result_valid),
    .result_data(result_data),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_data(dma_data),
    .empty(merge_empty)
  );

  rmc_list_fetch u_list_fetch (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .base(base),
    .fatal(fatal),
    .empty(fetch_empty),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_op(mreq_op),
    .mreq_set(mreq_set),
    .mreq_tracker(mreq_tracker),
    .mreq_slot(mreq_slot),
    .mreq_keep(mreq_keep),
    .mreq_data(mreq_data),
    .mrsp_valid(mrsp_valid),
    .mrsp_ready(mrsp_ready),
    .mrsp_kind(mrsp_kind),
    .mrsp_tracker(mrsp_tracker),
    .mrsp_slot(mrsp_slot),
    .mrsp_last(mrsp_last),
    .mrsp_data(mrsp_data),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(staging_fail)
  );

  // slice status at the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_sampled <= '0;
      clearing_sampled <= '0;
      hold_sampled <= '0;
      post_done_sampled <= '0;
      slice_fail_sampled <= '0;
    end else begin
      idle_sampled <= stat_idle;
      clearing_sampled <= stat_clearing;
      hold_sampled <= stat_hold;
      post_done_sampled <= stat_post_done;
      slice_fail_sampled <= slice_bist_fail;
    end
  end

  assign bist_fail = {staging_fail, rob_fail, slice_fail_sampled};

  assign engine_idle = ingress_empty && (dispatch_empty == 4'hf) && rob_empty && merge_empty && fetch_empty
                       && (idle_sampled == 4'hf);

  rmc_bist_controller u_bist_controller (
    .clk(clk),
    .rst_n(reset_n),
    .start(bist_start),
    .busy(bist_busy),
    .finish(bist_finish),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_result),
    .cycles(bist_cycles),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail)
  );

  rmc_registers u_registers (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_phase(lite_phase),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .engine_idle(engine_idle),
    .fatal(fatal),
    .hold(hold_sampled != 4'd0),
    .slices_clearing(clearing_sampled != 4'd0),
    .posting_accepted(posting_accepted),
    .posting_done(post_done_sampled),
    .bist_busy(bist_busy),
    .bist_finish(bist_finish),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_result),
    .bist_cycles(bist_cycles),
    .links_open(links_open),
    .seeds(seeds),
    .base(base),
    .clear(clear),
    .bist_start(bist_start),
    .release_valid(release_valid),
    .release_set(release_set),
    .release_count(release_count)
  );

  // slices; their scan chains are stitched in layout
  rmc_slice u_slice0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[0+:4]),
    .scan_out(slice_scan_out[0+:4]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_op(req_op[0]),
    .req_rob(req_rob[0]),
    .req_data(req_data[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_rob(rsp_rob[0]),
    .rsp_data(rsp_data[0]),
    .mreq_valid(mreq_valid[0]),
    .mreq_ready(mreq_ready[0]),
    .mreq_op(mreq_op[0]),
    .mreq_set(mreq_set[0]),
    .mreq_tracker(mreq_tracker[0]),
    .mreq_slot(mreq_slot[0]),
    .mreq_keep(mreq_keep[0]),
    .mreq_data(mreq_data[0]),
    .mrsp_valid(mrsp_valid[0]),
    .mrsp_ready(mrsp_ready[0]),
    .mrsp_kind(mrsp_kind[0]),
    .mrsp_tracker(mrsp_tracker[0]),
    .mrsp_slot(mrsp_slot[0]),
    .mrsp_last(mrsp_last[0]),
    .mrsp_data(mrsp_data[0]),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(slice_bist_fail[0]),
    .cfg_seed(seeds[0+:8]),
    .cfg_clear(clear),
    .cfg_fatal(fatal),
    .rel_valid(release_valid[0]),
    .rel_set(release_set),
    .rel_count(release_count),
    .stat_idle(stat_idle[0]),
    .stat_clearing(stat_clearing[0]),
    .stat_hold(stat_hold[0]),
    .stat_post_done(stat_post_done[0])
  );

  rmc_slice u_slice1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[4+:4]),
    .scan_out(slice_scan_out[4+:4]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_op(req_op[1]),
    .req_rob(req_rob[1]),
    .req_data(req_data[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_rob(rsp_rob[1]),
    .rsp_data(rsp_data[1]),
    .mreq_valid(mreq_valid[1]),
    .mreq_ready(mreq_ready[1]),
    .mreq_op(mreq_op[1]),
    .mreq_set(mreq_set[1]),
    .mreq_tracker(mreq_tracker[1]),
    .mreq_slot(mreq_slot[1]),
    .mreq_keep(mreq_keep[1]),
    .mreq_data(mreq_data[1]),
    .mrsp_valid(mrsp_valid[1]),
    .mrsp_ready(mrsp_ready[1]),
    .mrsp_kind(mrsp_kind[1]),
    .mrsp_tracker(mrsp_tracker[1]),
    .mrsp_slot(mrsp_slot[1]),
    .mrsp_last(mrsp_last[1]),
    .mrsp_data(mrsp_data[1]),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(slice_bist_fail[1]),
    .cfg_seed(seeds[8+:8]),
    .cfg_clear(clear),
    .cfg_fatal(fatal),
    .rel_valid(release_valid[1]),
    .rel_set(release_set),
    .rel_count(release_count),
    .stat_idle(stat_idle[1]),
    .stat_clearing(stat_clearing[1]),
    .stat_hold(stat_hold[1]),
    .stat_post_done(stat_post_done[1])
  );

  rmc_slice u_slice2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[8+:4]),
    .scan_out(slice_scan_out[8+:4]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_op(req_op[2]),
    .req_rob(req_rob[2]),
    .req_data(req_data[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_rob(rsp_rob[2]),
    .rsp_data(rsp_data[2]),
    .mreq_valid(mreq_valid[2]),
    .mreq_ready(mreq_ready[2]),
    .mreq_op(mreq_op[2]),
    .mreq_set(mreq_set[2]),
    .mreq_tracker(mreq_tracker[2]),
    .mreq_slot(mreq_slot[2]),
    .mreq_keep(mreq_keep[2]),
    .mreq_data(mreq_data[2]),
    .mrsp_valid(mrsp_valid[2]),
    .mrsp_ready(mrsp_ready[2]),
    .mrsp_kind(mrsp_kind[2]),
    .mrsp_tracker(mrsp_tracker[2]),
    .mrsp_slot(mrsp_slot[2]),
    .mrsp_last(mrsp_last[2]),
    .mrsp_data(mrsp_data[2]),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(slice_bist_fail[2]),
    .cfg_seed(seeds[16+:8]),
    .cfg_clear(clear),
    .cfg_fatal(fatal),
    .rel_valid(release_valid[2]),
    .rel_set(release_set),
    .rel_count(release_count),
    .stat_idle(stat_idle[2]),
    .stat_clearing(stat_clearing[2]),
    .stat_hold(stat_hold[2]),
    .stat_post_done(stat_post_done[2])
  );

  rmc_slice u_slice3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[12+:4]),
    .scan_out(slice_scan_out[12+:4]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_op(req_op[3]),
    .req_rob(req_rob[3]),
    .req_data(req_data[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_rob(rsp_rob[3]),
    .rsp_data(rsp_data[3]),
    .mreq_valid(mreq_valid[3]),
    .mreq_ready(mreq_ready[3]),
    .mreq_op(mreq_op[3]),
    .mreq_set(mreq_set[3]),
    .mreq_tracker(mreq_tracker[3]),
    .mreq_slot(mreq_slot[3]),
    .mreq_keep(mreq_keep[3]),
    .mreq_data(mreq_data[3]),
    .mrsp_valid(mrsp_valid[3]),
    .mrsp_ready(mrsp_ready[3]),
    .mrsp_kind(mrsp_kind[3]),
    .mrsp_tracker(mrsp_tracker[3]),
    .mrsp_slot(mrsp_slot[3]),
    .mrsp_last(mrsp_last[3]),
    .mrsp_data(mrsp_data[3]),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(slice_bist_fail[3]),
    .cfg_seed(seeds[24+:8]),
    .cfg_clear(clear),
    .cfg_fatal(fatal),
    .rel_valid(release_valid[3]),
    .rel_set(release_set),
    .rel_count(release_count),
    .stat_idle(stat_idle[3]),
    .stat_clearing(stat_clearing[3]),
    .stat_hold(stat_hold[3]),
    .stat_post_done(stat_post_done[3])
  );

  assign scan_out = {7'd0, scan_out_pin};

endmodule
