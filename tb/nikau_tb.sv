module nikau_tb;
  import nikau_tb_pkg::*;

  // delays in the bench are in nanoseconds
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    header_t header;
    int      gap;
    bit      timed;
  } header_item_t;

  typedef struct {
    posting_t posting;
    int       gap;
  } posting_item_t;

  real          period_ns = 1.0;
  string        test_name = "workload";
  int           seed = 1;
  longint       watchdog_cycles = 20000;
  bit           trace;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [127:0] rx_data = '0;
  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [127:0] post_data = '0;
  logic         dma_valid;
  logic         dma_ready = 1'b0;
  logic [127:0] dma_data;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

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
  logic [22:0]  scan_in = '0;
  logic [22:0]  scan_out;

  nikau_rmc dut (.*);

  nikau_tb_memory u_memory (.*);

  match_reference reference = new();

  // link sources and sink
  header_item_t  rx_queue [$];
  posting_item_t post_queue [$];
  int            dma_ready_percent = 100;
  int            dma_stall_cycles = 0;
  int            dma_stall_period = 0;
  bit            rx_fire;
  bit            post_fire;
  bit            dma_fire;

  // sampled at every rising edge of clk
  bit           lite_edge_seen;
  logic         lite_awready_seen;
  logic         lite_wready_seen;
  logic         lite_bvalid_seen;
  logic [1:0]   lite_bresp_seen;
  logic         lite_arready_seen;
  logic         lite_rvalid_seen;
  logic [31:0]  lite_rdata_seen;
  logic [1:0]   lite_rresp_seen;
  bit           lite_abort;
  longint       lite_write_cycle;
  int           lite_writes_open;
  int           lite_reads_open;
  bit           counter_read_open;
  logic [11:0]  counter_read_address;
  int unsigned  counter_read_floor;

  // bench state
  bit           reset_seen;
  bit           reset_held;
  bit           reset_lite_edge_seen;
  bit           reset_ended;
  bit           lite_reset_held;
  longint       links_closed_since = 0;
  bit           record_results;
  longint       result_cycles [$];
  int           last_latency;
  int unsigned  headers_accepted;
  int unsigned  postings_accepted;
  int unsigned  handle_count;
  int unsigned  message_count;
  logic [7:0]   handle_salt;
  logic [31:0]  seeds_now;
  logic [63:0]  base_now;

  logic         dma_waiting;
  logic [127:0] dma_held;
  logic         lite_b_waiting;
  logic [1:0]   lite_b_held;
  logic         lite_r_waiting;
  logic [33:0]  lite_r_held;

  // host returns
  bit           postings_paused;

  // workload generator
  bit           workload_active;
  bit           workload_burst;
  logic [79:0]  workload_keys [$];

  // kinds of the matches of chosen postings, by handle
  logic [3:0]   kind_of [int unsigned];

  // random traffic generator
  bit           random_active;
  int           random_rx_gap;
  int           random_post_gap;
  int           random_phase_gap;
  int           random_keys_per_set;
  int           random_fresh_percent;
  int           random_unexpected_percent = 6;
  int           random_refused_percent = 3;
  int           random_set_index [$];
  int           random_headers_sent;
  int           random_unexpected_sent;
  int           random_postings_sent;
  int           random_refusals_sent;
  logic [79:0]  random_pool [$];

  // keys of the every-set pass
  logic [79:0]  every_key [4096];

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (bench_cycle > watchdog_cycles) begin
      string text;
      $display("bench: watchdog at cycle %0d in test %s", bench_cycle, test_name);
      $display("bench: %0d header result(s) and %0d posting record(s) outstanding, %0d headers and %0d postings not accepted",
               reference.headers.size(), reference.missing_records(text), rx_queue.size(), post_queue.size());
      if (reference.headers.size() > 0) begin
        $display("bench: oldest outstanding: header %0d accepted at cycle %0d, expected %s", reference.headers[0].number,
                 reference.headers[0].accepted, record_text(reference.headers[0].allowed[0]));
      end
      if (text != "") begin
        $display("bench: records outstanding:%s", text);
      end
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
    if (failures >= 12) begin
      $display("BENCH FAIL");
      $error("too many failures");
      $finish;
    end
  end

  // monitor
  always @(posedge clk) begin
    string failure;
    int latency;
    logic [3:0] kind;
    bench_cycle++;
    rx_fire = 1'b0;
    post_fire = 1'b0;
    dma_fire = 1'b0;

    // the AXI4-Lite outputs change only at rising edges of lite_clk, which are the edges that sample lite_phase high
    if (bench_cycle > 2 && !lite_edge_seen
        && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rdata,
            s_axil_rresp} != {lite_awready_seen, lite_wready_seen, lite_arready_seen, lite_bvalid_seen, lite_bresp_seen,
                              lite_rvalid_seen, lite_rdata_seen, lite_rresp_seen}) begin
      fail($sformatf("lite: an output changed at an edge that sampled lite_phase low (rst_n %0d): awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                     rst_n, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end

    lite_edge_seen = lite_phase;
    lite_awready_seen = s_axil_awready;
    lite_wready_seen = s_axil_wready;
    lite_bvalid_seen = s_axil_bvalid;
    lite_bresp_seen = s_axil_bresp;
    lite_arready_seen = s_axil_arready;
    lite_rvalid_seen = s_axil_rvalid;
    lite_rdata_seen = s_axil_rdata;
    lite_rresp_seen = s_axil_rresp;

    if (!rst_n) begin
      // ports are quiet from the second edge of a core reset, the AXI4-Lite slave from the edge after its first
      // lite_clk edge in the reset
      if (reset_held) begin
        if (rx_ready || post_ready || dma_valid) begin
          fail($sformatf("core reset: rx_ready %0d post_ready %0d dma_valid %0d", rx_ready, post_ready, dma_valid));
        end
        if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
          fail($sformatf("core reset: AXI4 awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d", m_axi_awvalid,
                         m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
        end
        if (reset_lite_edge_seen && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
                                     || s_axil_rvalid)) begin
          fail($sformatf("core reset: AXI4-Lite awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        end
        if (!lite_phase) begin
          fail("core reset: lite_phase is low");
        end
      end
      reset_lite_edge_seen = reset_lite_edge_seen || lite_phase;
      reset_ended = 1'b0;
      reset_held = 1'b1;
      reset_seen = 1'b1;
      counter_read_open = 1'b0;
      dma_waiting = 1'b0;
      lite_b_waiting = 1'b0;
      lite_r_waiting = 1'b0;
      lite_writes_open = 0;
      lite_reads_open = 0;
    end else if (reset_seen) begin
      // the first edge that samples rst_n high is a lite_clk edge with the slave still quiet, and the next is not
      if (reset_held && (!lite_phase || s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
                         || s_axil_rvalid)) begin
        fail($sformatf("core reset: at the first edge after it lite_phase %0d, awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       lite_phase, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      if (reset_ended && lite_phase) begin
        fail("core reset: lite_phase high at the second edge after it");
      end
      reset_ended = reset_held;
      reset_held = 1'b0;
      reset_lite_edge_seen = 1'b0;
      rx_fire = rx_valid && rx_ready;
      post_fire = post_valid && post_ready;
      dma_fire = dma_valid && dma_ready;

      if ((rx_fire || post_fire) && links_closed_since >= 0 && bench_cycle > links_closed_since + 8) begin
        fail($sformatf("a link accepted a transfer while closed since cycle %0d (rx %0d post %0d)",
                       links_closed_since, rx_fire, post_fire));
      end
      if ((rx_fire || post_fire) && memory_error_cycle >= 0 && bench_cycle > memory_error_cycle + 8) begin
        fail($sformatf("a link accepted a transfer after the fatal response of cycle %0d", memory_error_cycle));
      end
      if (memory_error_cycle >= 0) begin
        reference.set_fatal();
      end

      if (trace && post_fire) begin
        $display("trace: cycle %0d: posting %032h", bench_cycle, post_data);
      end
      if (trace && rx_fire) begin
        $display("trace: cycle %0d: header %032h", bench_cycle, rx_data);
      end
      if (trace && dma_fire) begin
        $display("trace: cycle %0d: record %s", bench_cycle, record_text(dma_data));
      end

      // a posting accepted with a header takes effect first
      if (post_fire) begin
        reference.posting(posting_t'(post_data), bench_cycle);
        postings_accepted++;
        if (workload_active) begin
          workload_keys.push_back(post_data[79:0]);
        end
      end
      if (rx_fire) begin
        reference.header(header_t'(rx_data), bench_cycle, rx_queue.size() > 0 && rx_queue[0].timed, kind);
        headers_accepted++;
      end

      // results
      if (dma_waiting && (!dma_valid || dma_data != dma_held)) begin
        fail("dma: record withdrawn or changed before dma_ready");
      end
      dma_waiting = dma_valid && !dma_ready;
      dma_held = dma_data;
      if (dma_fire) begin
        if (dma_data[3:0] == KIND_OVERFLOW_HIT && !memory_handles.exists(dma_data[127:96])) begin
          fail($sformatf("dma: overflow hit on posting %08h, which was never written to host memory: %s",
                         dma_data[127:96], record_text(dma_data)));
        end
        if ((dma_data[3:0] == KIND_HIT || dma_data[3:0] == KIND_OVERFLOW_HIT) && kind_of.exists(dma_data[127:96])) begin
          kind_of[dma_data[127:96]] = dma_data[3:0];
        end
        latency = reference.record(dma_data, bench_cycle, failure);
        if (failure != "") begin
          fail({"dma: ", failure});
        end
        if (latency >= 0) begin
          last_latency = latency;
          if (record_results) begin
            result_cycles.push_back(bench_cycle);
          end
        end
      end

      // register slave, at rising edges of lite_clk
      if (lite_phase) begin
        if (!s_axil_aresetn) begin
          if (lite_reset_held && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
                                  || s_axil_rvalid)) begin
            fail($sformatf("lite reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d", s_axil_awready,
                           s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
          end
          lite_reset_held = 1'b1;
          lite_b_waiting = 1'b0;
          lite_r_waiting = 1'b0;
          lite_writes_open = 0;
          lite_reads_open = 0;
          counter_read_open = 1'b0;
        end else begin
          lite_reset_held = 1'b0;
          if (lite_b_waiting && (!s_axil_bvalid || s_axil_bresp != lite_b_held)) begin
            fail("lite: write response withdrawn or changed before BREADY");
          end
          if (lite_r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != lite_r_held)) begin
            fail("lite: read response withdrawn or changed before RREADY");
          end
          lite_b_waiting = s_axil_bvalid && !s_axil_bready;
          lite_b_held = s_axil_bresp;
          lite_r_waiting = s_axil_rvalid && !s_axil_rready;
          lite_r_held = {s_axil_rresp, s_axil_rdata};
          if (s_axil_awvalid && s_axil_awready) begin
            lite_writes_open++;
          end
          if (s_axil_arvalid && s_axil_arready) begin
            lite_reads_open++;
          end
          if (s_axil_bvalid && lite_writes_open == 0) begin
            fail("lite: write response with no write outstanding");
          end
          if (s_axil_rvalid && lite_reads_open == 0) begin
            fail("lite: read response with no read outstanding");
          end
          if (s_axil_bvalid && s_axil_bready) begin
            if (lite_writes_open == 0) begin
              fail("lite: write response with no write outstanding");
            end
            lite_writes_open--;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            if (lite_reads_open == 0) begin
              fail("lite: read response with no read outstanding");
            end
            lite_reads_open--;
          end

          // a counter read returns the count of some cycle between its acceptance and its response
          if (s_axil_rvalid && s_axil_rready && counter_read_open) begin
            if (counter_read_address == REG_POSTINGS_ACCEPTED
                && (s_axil_rdata < counter_read_floor || s_axil_rdata > 32'(postings_accepted))) begin
              fail($sformatf("lite: POSTINGS_ACCEPTED read %0d, %0d postings accepted before the read and %0d by its response",
                             s_axil_rdata, counter_read_floor, postings_accepted));
            end
            if (counter_read_address == REG_POSTINGS_DONE && s_axil_rdata > 32'(postings_accepted)) begin
              fail($sformatf("lite: POSTINGS_DONE read %0d, above the %0d postings accepted by its response",
                             s_axil_rdata, postings_accepted));
            end
            counter_read_open = 1'b0;
          end
          if (s_axil_arvalid && s_axil_arready) begin
            counter_read_open = (s_axil_araddr == REG_POSTINGS_ACCEPTED) || (s_axil_araddr == REG_POSTINGS_DONE);
            counter_read_address = s_axil_araddr;
            counter_read_floor = postings_accepted - 32'(post_fire);
          end
        end
      end
    end
  end

  // receive link
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (rx_fire) begin
        if (rx_queue.size() > 0) begin
          void'(rx_queue.pop_front());
        end
        rx_valid = 1'b0;
      end
      if (!rx_valid && rx_queue.size() > 0 && rst_n) begin
        if (rx_queue[0].gap > 0) begin
          rx_queue[0].gap--;
        end else begin
          rx_valid = 1'b1;
          rx_data = rx_queue[0].header;
        end
      end
    end
  end

  // posting link
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (post_fire) begin
        if (post_queue.size() > 0) begin
          void'(post_queue.pop_front());
        end
        post_valid = 1'b0;
      end
      if (!post_valid && post_queue.size() > 0 && rst_n) begin
        if (post_queue[0].gap > 0) begin
          post_queue[0].gap--;
        end else begin
          post_valid = 1'b1;
          post_data = post_queue[0].posting;
        end
      end
    end
  end

  // DMA link
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      dma_ready = rst_n && (int'($urandom_range(99, 0)) < dma_ready_percent);

      // stalls at the start of every period
      if (dma_stall_period > 0 && bench_cycle % dma_stall_period < dma_stall_cycles) begin
        dma_ready = 1'b0;
      end
    end
  end

  // helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(drive_delay_ns);
  endtask

  function automatic logic [79:0] fresh_key_in(logic [1:0] slice, logic [7:0] set);
    return key_in_set(slice, set, seeds_now);
  endfunction

  function automatic int key_index(logic [79:0] key);
    logic [1:0] slice;
    slice = key_slice(key);
    return int'(slice) * 256 + int'(key_set(key, seeds_now[8 * slice +: 8]));
  endfunction

  function automatic posting_t make_posting(logic [79:0] key);
    posting_t item;
    handle_count++;
    item.key = key;
    item.order = 16'($urandom());
    item.handle = {handle_salt, 24'(handle_count)};
    return item;
  endfunction

  function automatic header_t make_header(logic [79:0] key);
    header_t item;
    message_count++;
    item.key = key;
    item.message = 24'(message_count);
    item.length = 24'($urandom());
    return item;
  endfunction

  task automatic post(logic [79:0] key, int gap = 0);
    posting_item_t item;
    item.posting = make_posting(key);
    item.gap = gap;
    post_queue.push_back(item);
  endtask

  // the handle of the posting queued last, whose match kind is then kept
  function automatic int unsigned watch_last_posting();
    int unsigned handle;
    handle = post_queue[post_queue.size() - 1].posting.handle;
    kind_of[handle] = 4'd0;
    return handle;
  endfunction

  task automatic send_header(logic [79:0] key, int gap = 0, bit timed = 1'b0);
    header_item_t item;
    item.header = make_header(key);
    item.gap = gap;
    item.timed = timed;
    rx_queue.push_back(item);
  endtask

  task automatic wait_links(int limit = 5000);
    int waited;
    waited = 0;
    while ((rx_queue.size() > 0 || post_queue.size() > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("links did not accept their traffic within %0d cycles (%0d headers, %0d postings left)", limit,
                     rx_queue.size(), post_queue.size()));
      rx_queue.delete();
      post_queue.delete();
    end
  endtask

  task automatic wait_drained(int limit = 6000, bit links = 1'b1);
    int waited;
    string text;
    if (links) begin
      wait_links(limit);
    end
    waited = 0;
    while (!reference.drained() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d header result(s) and %0d posting record(s) missing after %0d cycles%s",
                     reference.headers.size(), reference.missing_records(text), limit, text));
      if (reference.headers.size() > 0) begin
        fail($sformatf("oldest missing: header %0d accepted at cycle %0d, expected %s", reference.headers[0].number,
                       reference.headers[0].accepted, record_text(reference.headers[0].allowed[0])));
      end
    end
  endtask

  // AXI4-Lite master on lite_clk
  task automatic lite_edge();
    do begin
      @(posedge clk);
      #(drive_delay_ns);
    end while (!lite_edge_seen);
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                            input logic [3:0] strobe = 4'hF, input int data_delay = 0,
                            input int address_delay = 0);
    bit address_done;
    bit data_done;
    int edges;
    lite_abort = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    s_axil_awvalid = (address_delay == 0);
    s_axil_awaddr = address;
    s_axil_wvalid = (data_delay == 0);
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b1;
    edges = 0;
    forever begin
      lite_edge();
      edges++;
      if (lite_abort) begin
        break;
      end
      if (s_axil_awvalid && lite_awready_seen) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (s_axil_wvalid && lite_wready_seen) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done && lite_write_cycle < 0) begin
        lite_write_cycle = bench_cycle;
      end
      if (lite_bvalid_seen && s_axil_bready) begin
        if (!address_done || !data_done) begin
          fail($sformatf("lite: write response to %03h before its address and data", address));
        end
        response = lite_bresp_seen;
        break;
      end
      if (!data_done && edges == data_delay) begin
        s_axil_wvalid = 1'b1;
      end
      if (!address_done && edges == address_delay) begin
        s_axil_awvalid = 1'b1;
      end
      if (edges > 1000) begin
        fail($sformatf("lite: write to %03h not answered", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  // the second write is presented once the first is taken, and BREADY of the first is raised after hold edges
  task automatic lite_write_behind(logic [11:0] first_address, logic [31:0] first_data, logic [11:0] address,
                                   logic [31:0] data, int hold, output logic [1:0] first_response,
                                   output logic [1:0] response);
    bit first_taken;
    bit first_answered;
    bit address_done;
    bit data_done;
    int held;
    int edges;
    lite_abort = 1'b0;
    first_taken = 1'b0;
    first_answered = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    first_response = 2'bxx;
    response = 2'bxx;
    held = 0;
    edges = 0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = first_address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = first_data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    forever begin
      lite_edge();
      edges++;
      if (lite_abort) begin
        break;
      end
      if (s_axil_awvalid && lite_awready_seen) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (s_axil_wvalid && lite_wready_seen) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end

      // responses
      if (lite_bvalid_seen && s_axil_bready) begin
        if (!first_answered) begin
          first_answered = 1'b1;
          first_response = lite_bresp_seen;
        end else begin
          if (!address_done || !data_done) begin
            fail($sformatf("lite: write response to %03h before its address and data", address));
          end
          response = lite_bresp_seen;
          break;
        end
      end else if (lite_bvalid_seen && !first_answered) begin
        if (held == hold) begin
          s_axil_bready = 1'b1;
        end
        held++;
      end

      // second write
      if (!first_taken && address_done && data_done) begin
        first_taken = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
      end
      if (edges > 1000) begin
        fail($sformatf("lite: write to %03h behind a held response not answered", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int edges;
    lite_abort = 1'b0;
    address_done = 1'b0;
    response = 2'bxx;
    data = '0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    edges = 0;
    forever begin
      lite_edge();
      edges++;
      if (lite_abort) begin
        break;
      end
      if (s_axil_arvalid && lite_arready_seen) begin
        s_axil_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (lite_rvalid_seen && s_axil_rready) begin
        if (!address_done) begin
          fail($sformatf("lite: read data from %03h before its address", address));
        end
        data = lite_rdata_seen;
        response = lite_rresp_seen;
        break;
      end
      if (edges > 1000) begin
        fail($sformatf("lite: read of %03h not answered", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected, string what,
                              logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    if (trace) begin
      $display("trace: cycle %0d: write %03h %08h (%s)", bench_cycle, address, data, what);
    end
    lite_write_cycle = -1;
    lite_write(address, data, response, strobe);
    if (response !== expected) begin
      fail($sformatf("register %03h write %08h (%s): response %02b, expected %02b", address, data, what, response,
                     expected));
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                             logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== expected_response || ((data ^ expected) & mask) != 0) begin
      fail($sformatf("register %03h read (%s): %08h response %02b, expected %08h (mask %08h) response %02b",
                     address, what, data, response, expected, mask, expected_response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("register %03h read: response %02b", address, response));
    end
  endtask

  task automatic wait_status(int bit_number, bit value, int limit, string what);
    logic [31:0] status;
    longint start;
    longint issued;
    start = bench_cycle;
    forever begin
      issued = bench_cycle;
      read_register(REG_STATUS, status);
      if (status[STATUS_IDLE] && rx_queue.size() == 0 && post_queue.size() == 0) begin
        reference.idle_mark = issued;
      end
      if (status[bit_number] == value) begin
        break;
      end
      if (bench_cycle - start > limit) begin
        fail($sformatf("STATUS bit %0d did not become %0d within %0d cycles (%s), STATUS %08h", bit_number, value,
                       limit, what, status));
        break;
      end
    end
  endtask

  task automatic wait_memory();
    int waited;
    waited = 0;
    while (memory_outstanding != 0 && waited < 6000) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic wait_idle(string what, bit links = 1'b1);
    wait_drained(6000, links);
    wait_memory();
    wait_status(STATUS_IDLE, 1'b1, 6000, what);
  endtask

  task automatic set_enable(bit value);
    if (value) begin
      links_closed_since = -1;
    end
    write_expect(REG_CONTROL, {31'd0, value}, RESP_OKAY, "ENABLE");
    if (!value && links_closed_since < 0) begin
      links_closed_since = bench_cycle;
    end
  endtask

  task automatic write_seeds(logic [31:0] value);
    write_expect(REG_SEEDS, value, RESP_OKAY, "seeds");
    seeds_now = value;
    memory_seeds = value;
    reference.seeds = value;
    reference.clear();
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
  endtask

  task automatic write_base(logic [63:0] value);
    memory_base = value;
    write_expect(REG_OVF_BASE_LO, value[31:0], RESP_OKAY, "overflow base");
    reference.clear();
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a base write");
    write_expect(REG_OVF_BASE_HI, value[63:32], RESP_OKAY, "overflow base");
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a base write");
    base_now = value;
    read_expect(REG_OVF_BASE_LO, {value[31:6], 6'd0}, '1, "overflow base, low bits zero");
    read_expect(REG_OVF_BASE_HI, value[63:32], '1, "overflow base");
  endtask

  task automatic return_records(int index, int count);
    write_expect(REG_RELEASE, {10'd0, 6'(count), 6'd0, 2'(index / 256), 8'(index % 256)}, RESP_OKAY, "release");
    reference.release_count(index, count);
  endtask

  // partial returns leave one record of every set with the host
  task automatic return_partial();
    for (int index = 0; index < 1024; index++) begin
      if (reference.taken[index] >= 2) begin
        return_records(index, reference.taken[index] - 1);
      end
    end
  endtask

  // postings paused until POSTINGS_ACCEPTED covers them all and POSTINGS_DONE equals it. A posting can wait behind
  // the fetches and spills of its set for longer than 6,000 cycles, and the specification sets no limit, so the
  // pause gives up only after 6,000 cycles with no posting accepted or done and no read or write answered
  task automatic wait_postings_done(bit keep_returning);
    logic [31:0] accepted;
    logic [31:0] done;
    logic [31:0] done_seen;
    logic [31:0] status;
    longint progress;
    int accepted_seen;
    int responses_seen;
    progress = bench_cycle;
    accepted_seen = postings_accepted;
    responses_seen = memory_responses;
    while ((post_queue.size() > 0 || post_valid) && bench_cycle - progress < 6000) begin
      cycles(keep_returning ? 50 : 1);
      if (keep_returning) begin
        return_partial();
      end
      if (postings_accepted != accepted_seen || memory_responses != responses_seen) begin
        progress = bench_cycle;
        accepted_seen = postings_accepted;
        responses_seen = memory_responses;
      end
    end
    read_register(REG_POSTINGS_ACCEPTED, accepted);
    if (post_queue.size() > 0 || accepted != 32'(postings_accepted)) begin
      fail($sformatf("pause for a last return: POSTINGS_ACCEPTED %0d, %0d postings accepted, %0d not accepted",
                     accepted, postings_accepted, post_queue.size()));
    end
    done_seen = '0;
    forever begin
      read_register(REG_POSTINGS_DONE, done);
      if (done == accepted) begin
        break;
      end
      if (int'(done - accepted) > 0) begin
        fail($sformatf("POSTINGS_DONE %0d above POSTINGS_ACCEPTED %0d", done, accepted));
        break;
      end
      if (done != done_seen || memory_responses != responses_seen) begin
        progress = bench_cycle;
        done_seen = done;
        responses_seen = memory_responses;
      end
      if (bench_cycle - progress > 6000) begin
        read_register(REG_STATUS, status);
        fail($sformatf("POSTINGS_DONE %0d did not reach POSTINGS_ACCEPTED %0d, with no posting done and no host memory response for 6000 cycles (%0d posting(s) inside, STATUS %08h)",
                       done, accepted, accepted - done, status));
        break;
      end
      if (keep_returning) begin
        return_partial();
      end
    end
  endtask

  // directed return; the last record of a set goes back only with no posting inside the engine
  task automatic release_set(int index, int count);
    bit paused;
    if (count >= reference.taken[index]) begin
      paused = postings_paused;
      postings_paused = 1'b1;
      wait_postings_done(1'b0);
      return_records(index, count);
      postings_paused = paused;
    end else begin
      return_records(index, count);
    end
    cycles(16);
  endtask

  // under traffic: partial returns, then with the postings paused every last record
  task automatic host_returns(bit last);
    return_partial();
    if (last) begin
      postings_paused = 1'b1;
      wait_postings_done(1'b1);
      for (int index = 0; index < 1024; index++) begin
        if (reference.taken[index] > 0) begin
          return_records(index, reference.taken[index]);
        end
      end
      postings_paused = 1'b0;
    end
  endtask

  // stop the generators and return every record once all have arrived
  task automatic settle();
    longint start;
    random_active = 1'b0;
    start = bench_cycle;
    while ((rx_queue.size() > 0 || post_queue.size() > 0 || !reference.drained()) && bench_cycle - start < 6000) begin
      cycles(50);
      return_partial();
    end
    host_returns(1'b1);
  endtask

  // core reset, with the masters and the memory behind the ports
  task automatic core_reset(int length);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    lite_abort = 1'b1;
    rx_queue.delete();
    post_queue.delete();
    rx_valid = 1'b0;
    post_valid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    workload_active = 1'b0;
    random_active = 1'b0;
    postings_paused = 1'b0;
    reference.reset();
    postings_accepted = 0;
    headers_accepted = 0;
    seeds_now = '0;
    base_now = '0;
    memory_seeds = '0;
    memory_base = '0;
    memory_error_kind = 0;
    memory_write_delay = -1;
    dma_stall_period = 0;
    links_closed_since = bench_cycle;
    cycles(length);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
  endtask

  task automatic bring_up(logic [31:0] seeds, logic [63:0] base);
    core_reset(8);
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after reset");
    write_seeds(seeds);
    write_base(base);
    set_enable(1'b1);
  endtask

  task automatic check_counters();
    read_expect(REG_POSTINGS_ACCEPTED, postings_accepted, '1, "postings accepted");
    read_expect(REG_POSTINGS_DONE, postings_accepted, '1, "postings done");
  endtask

  function automatic logic [63:0] random_base();
    return {32'($urandom_range(255, 1)), $urandom()} & ~64'hFFFF;
  endfunction

  // sustained workload generator
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay_ns / 2.0);
      if (workload_active) begin
        workload_step();
      end
      if (random_active) begin
        random_step();
      end
    end
  end

  function automatic bit reserved_set(int index);
    return index[3:0] == 4'hF;
  endfunction

  task automatic workload_step();
    logic [79:0] key;
    int index;
    int planned;

    // burst: keys uniform over every slice and set, each header on the posting accepted 64 postings before it
    if (workload_burst) begin
      while (post_queue.size() < 2) begin
        post(random_key());
      end
      while (rx_queue.size() < 2 && workload_keys.size() > 64) begin
        send_header(workload_keys.pop_front());
      end
      return;
    end

    while (post_queue.size() < 2 && !postings_paused) begin
      forever begin
        if ($urandom_range(7, 0) == 0 && workload_keys.size() > 0) begin
          key = workload_keys[workload_keys.size() - 1];
        end else begin
          key = random_key();
        end
        index = key_index(key);
        planned = 0;
        foreach (post_queue[i]) begin
          planned += int'(key_index(post_queue[i].posting.key) == index);
        end
        if (!reserved_set(index) && reference.length[index] + planned < 4 && reference.diversion[index] == 0) begin
          break;
        end
      end
      post(key);
    end
    while (rx_queue.size() < 2) begin
      if (workload_keys.size() > 16 && $urandom_range(63, 0) != 0) begin
        send_header(workload_keys.pop_front());
      end else begin
        key = fresh_key_in(2'($urandom()), {4'($urandom()), 4'hF});
        send_header(key);
      end
    end
  endtask

  function automatic int queued_postings(int index);
    int count;
    count = 0;
    foreach (post_queue[i]) begin
      count += int'(key_index(post_queue[i].posting.key) == index);
    end
    return count;
  endfunction

  // postings on a key in the reference list that no queued header has claimed
  function automatic int unclaimed(int index, logic [79:0] key);
    int count;
    count = 0;
    for (int i = 0; i < reference.length[index]; i++) begin
      count += int'(reference.entries[index][i].key == key);
    end
    foreach (rx_queue[i]) begin
      count -= int'(rx_queue[i].header.key == key);
    end
    return count;
  endfunction

  function automatic logic [79:0] pool_key(int set_number);
    int position;
    position = set_number * random_keys_per_set + int'($urandom_range(random_keys_per_set - 1, 0));
    return random_pool[position];
  endfunction

  function automatic logic [79:0] fresh_key_at(int index);
    return fresh_key_in(2'(index / 256), 8'(index % 256));
  endfunction

  // most postings go to a pool set that is not diverted and has room, a few are refused on purpose
  function automatic bit random_posting(output logic [79:0] key);
    int candidates [$];
    int index;
    int chosen;
    int choice;
    choice = int'($urandom_range(99, 0));
    if (random_refusals_sent * 100 > random_refused_percent * random_postings_sent) begin
      choice = 99;
    end
    foreach (random_set_index[s]) begin
      index = random_set_index[s];
      if (choice < random_refused_percent) begin
        if ((reference.diversion[index] != 0 || reference.length[index] == 8) && reference.diversion[index] < 24) begin
          candidates.push_back(s);
        end
      end else if (reference.diversion[index] == 0 && reference.length[index] + queued_postings(index) < 8) begin
        candidates.push_back(s);
      end
    end
    if (candidates.size() == 0) begin
      return 1'b0;
    end
    chosen = candidates[$urandom_range(candidates.size() - 1, 0)];
    random_postings_sent++;
    random_refusals_sent += int'(choice < random_refused_percent);

    // a refused key is never posted again, so it is a fresh one
    if (choice < random_refused_percent + random_fresh_percent) begin
      key = fresh_key_at(random_set_index[chosen]);
    end else begin
      key = pool_key(chosen);
    end
    return 1'b1;
  endfunction

  // most headers claim a posted key; a few find none, on a pool set or anywhere
  function automatic bit random_header(output logic [79:0] key);
    int choice;
    int start;
    int index;
    int position;
    int length;
    choice = int'($urandom_range(99, 0));
    start = int'($urandom_range(random_set_index.size() - 1, 0));
    // unexpected headers are kept to their share of the headers sent, also while the lists are empty
    if (choice < random_unexpected_percent
        && random_unexpected_sent * 100 <= random_unexpected_percent * random_headers_sent) begin
      random_unexpected_sent++;
      random_headers_sent++;
      if (choice % 2 == 0) begin
        key = random_key();
      end else begin
        key = pool_key(start);
        if (unclaimed(random_set_index[start], key) > 0) begin
          key = key_twin(key, 1);
        end
      end
      return reference.diversion[key_index(key)] < 24;
    end
    for (int i = 0; i < random_set_index.size(); i++) begin
      index = random_set_index[(start + i) % random_set_index.size()];
      length = reference.length[index];
      if (length > 0) begin
        position = int'($urandom_range(length - 1, 0));
        for (int j = 0; j < length; j++) begin
          key = reference.entries[index][(position + j) % length].key;
          if (unclaimed(index, key) > 0) begin
            random_headers_sent++;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // pool sets fill and drain in turn, so lists cross the cache and overflow both ways
  task automatic random_step();
    logic [79:0] key;
    bit filling;
    filling = ((bench_cycle / 256) % 2) == 0;
    while (post_queue.size() < 2 && !postings_paused && random_posting(key)) begin
      post(key, int'($urandom_range(random_post_gap + (filling ? 0 : random_phase_gap), 0)));
    end
    while (rx_queue.size() < 2 && random_header(key)) begin
      send_header(key, int'($urandom_range(random_rx_gap + (filling ? random_phase_gap : 0), 0)));
    end
  endtask

  // per set a key, its fingerprint twin and fresh keys
  task automatic make_pool(int sets, int keys_per_set);
    logic [1:0] slice;
    logic [7:0] set;
    logic [79:0] key;
    int index;
    random_pool.delete();
    random_set_index.delete();
    random_keys_per_set = keys_per_set;
    for (int s = 0; s < sets; s++) begin
      slice = 2'(s);
      set = 8'(s / 4 * 64 + int'($urandom_range(62, 0)));
      index = int'(slice) * 256 + int'(set);
      random_set_index.push_back(index);
      key = fresh_key_in(slice, set);
      random_pool.push_back(key);
      random_pool.push_back(key_twin(key, 0));
      for (int k = 2; k < keys_per_set; k++) begin
        random_pool.push_back(fresh_key_in(slice, set));
      end
    end
  endtask

  // records go back under traffic, partial returns every 250 cycles and last returns every period
  task automatic random_traffic(int length, int release_period);
    longint finish;
    logic [31:0] status;
    logic [31:0] count;
    finish = bench_cycle + length;
    random_active = 1'b1;
    while (bench_cycle < finish) begin
      for (int t = 0; t < release_period / 50 && bench_cycle < finish; t++) begin
        cycles(50);
        read_register(REG_STATUS, status);
        if (status[STATUS_FATAL]) begin
          fail("STATUS.FATAL set with no error response");
        end
        read_register((t % 2 == 0) ? REG_POSTINGS_ACCEPTED : REG_POSTINGS_DONE, count);
        if (t % 5 == 4) begin
          return_partial();
        end
        if (trace) begin
          string text;
          text = "";
          foreach (random_set_index[s]) begin
            text = {text, $sformatf(" %0d/%0d", reference.length[random_set_index[s]],
                                    reference.diversion[random_set_index[s]])};
          end
          $display("trace: cycle %0d: pool lists/counts%s, %0d headers %0d postings queued, paused %0d", bench_cycle,
                   text, rx_queue.size(), post_queue.size(), postings_paused);
        end
      end
      host_returns(1'b1);
    end
    settle();
  endtask

  // tests
  // headers accepted in 10,000 cycles of one key sequence
  task automatic workload_window(bit burst, output int unsigned counted);
    longint start;
    string what;
    logic [31:0] count;
    what = burst ? "burst" : "workload";
    bring_up($urandom(), random_base());
    dma_ready_percent = 100;
    memory_ready_percent = 100;
    workload_burst = burst;
    workload_active = 1'b1;
    while (headers_accepted == 0) begin
      cycles(1);
    end

    // counters read while a posting is accepted in every cycle
    read_register(REG_POSTINGS_ACCEPTED, count);
    read_register(REG_POSTINGS_DONE, count);
    cycles(200);
    counted = headers_accepted;
    start = bench_cycle;
    cycles(10000);
    counted = headers_accepted - counted;
    workload_active = 1'b0;
    workload_keys.delete();
    wait_drained();
    check_counters();
    $display("bench: %s accepted %0d headers in 10000 cycles from cycle %0d, %0d hits, %0d unexpected", what,
             counted, start, reference.kinds_seen[KIND_HIT], reference.kinds_seen[KIND_UNEXPECTED]);
  endtask

  // the figure is the worst of every seed's workload and of the bursts
  task automatic test_workload();
    int unsigned counted;
    int unsigned worst;
    int seeds;
    int bursts;
    string what;
    seeds = 5;
    bursts = 40;
    void'($value$plusargs("workload_seeds=%d", seeds));
    void'($value$plusargs("bursts=%d", bursts));
    worst = 10000;
    for (int i = 0; i < seeds + bursts; i++) begin
      void'($urandom(seed + i));
      what = (i >= seeds) ? "burst" : "workload";
      workload_window(i >= seeds, counted);
      $display("bench: %s seed %0d: %0d.%0d headers per 1,000 cycles", what, seed + i, counted / 10, counted % 10);
      if (counted < worst) begin
        worst = counted;
      end
    end
    $display("FIGURE headers_per_kcycle %0d", worst / 10);
  endtask

  task automatic timed_hit(logic [79:0] key);
    wait_idle("before a timed hit");
    send_header(key, 0, 1'b1);
    wait_drained();
    if (last_latency > 12) begin
      fail($sformatf("hit on an idle engine took %0d cycles", last_latency));
    end
  endtask

  task automatic test_latency();
    logic [79:0] keys [4];
    logic [79:0] key;
    logic [7:0] set;
    bring_up($urandom(), random_base());
    dma_ready_percent = 100;

    // one hit in each way position of each slice
    for (int trial = 0; trial < 16; trial++) begin
      set = 8'($urandom());
      for (int i = 0; i < 4; i++) begin
        keys[i] = fresh_key_in(2'(trial), set);
      end
      for (int i = 0; i <= trial / 4; i++) begin
        post(keys[i]);
      end
      timed_hit(keys[trial / 4]);
      for (int i = 0; i < trial / 4; i++) begin
        send_header(keys[i]);
      end
      wait_drained();
    end

    // a fingerprint twin must not match
    key = fresh_key_in(2'd1, 8'h5A);
    post(key);
    post(key_twin(key, 0));
    timed_hit(key_twin(key, 0));
    timed_hit(key);

    // a posting and a header accepted together
    key = fresh_key_in(2'd3, 8'h11);
    wait_idle("before a posting and header together");
    post(key);
    send_header(key);
    wait_drained();

    // four headers on one key, one result a cycle
    key = fresh_key_in(2'd2, 8'h77);
    for (int i = 0; i < 4; i++) begin
      post(key);
    end
    wait_idle("before back-to-back headers");
    result_cycles.delete();
    record_results = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_header(key, 0, i == 0);
    end
    wait_drained();
    record_results = 1'b0;
    for (int i = 1; i < result_cycles.size(); i++) begin
      if (result_cycles[i] != result_cycles[i - 1] + 1) begin
        fail($sformatf("back-to-back hits on one set: result %0d at cycle %0d, the one before at %0d", i,
                       result_cycles[i], result_cycles[i - 1]));
      end
    end
    check_counters();
    if (reference.latency_worst > 12) begin
      fail($sformatf("longest hit latency %0d cycles", reference.latency_worst));
    end
    $display("FIGURE hit_latency_cycles %0d", reference.latency_worst);
  endtask

  task automatic run_bist(output int counted, output logic [31:0] fail_bits, output bit passed);
    logic [31:0] status;
    longint start;
    longint done;
    int offered_headers;
    int offered_postings;
    write_expect(REG_BIST_CONTROL, 32'd1, RESP_OKAY, "BIST start");
    start = lite_write_cycle;
    links_closed_since = bench_cycle;
    read_expect(REG_STATUS, 32'h0000_0008, 32'h0000_0009, "BIST busy, not enabled");

    // not allowed while it runs
    write_expect(REG_CONTROL, 32'd1, RESP_SLVERR, "ENABLE during BIST");
    read_expect(REG_CONTROL, 32'd0, 32'd1, "ENABLE after a refused write");
    write_expect(REG_BIST_CONTROL, 32'd1, RESP_SLVERR, "START during BIST");
    write_expect(REG_SEEDS, 32'h0102_0304, RESP_SLVERR, "SEEDS during BIST");
    write_expect(REG_RELEASE, 32'd0, RESP_OKAY, "RELEASE during BIST");
    post(random_key());
    send_header(random_key());
    offered_headers = rx_queue.size();
    offered_postings = post_queue.size();

    forever begin
      read_register(REG_STATUS, status);
      if (status[STATUS_BIST_DONE]) begin
        break;
      end
      if (bench_cycle - start > 45000) begin
        fail("BIST_DONE not seen within 45,000 cycles");
        break;
      end
    end
    done = bench_cycle;
    passed = status[STATUS_BIST_PASS];
    if (rx_queue.size() != offered_headers || post_queue.size() != offered_postings) begin
      fail("a link accepted traffic during BIST");
    end
    read_register(REG_BIST_CYCLES, status);
    counted = int'(status);
    if (longint'(counted) > done - start || longint'(counted) < 5120) begin
      fail($sformatf("BIST_CYCLES %0d outside the %0d to %0d cycles seen from the START write to BIST_DONE",
                     counted, 5120, done - start));
    end
    if (counted >= 40000) begin
      fail($sformatf("BIST took %0d cycles", counted));
    end
    read_register(REG_BIST_FAIL, fail_bits);
    if (fail_bits[31:24] != 0) begin
      fail($sformatf("BIST_FAIL %08h has bits above 23", fail_bits));
    end
    reference.clear();
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after BIST");
  endtask

  // a BIST run with one read bit stuck at one, which BIST_FAIL must name as fail_bit
  task automatic faulty_bist(string path, int address, int bit_number, int fail_bit);
    int counted;
    logic [31:0] fail_bits;
    bit passed;
    nikau_tb_fault::fault_path = path;
    nikau_tb_fault::fault_address = address;
    nikau_tb_fault::fault_bit = bit_number;
    nikau_tb_fault::matched = 1'b0;
    nikau_tb_fault::armed = 1'b1;
    run_bist(counted, fail_bits, passed);
    nikau_tb_fault::armed = 1'b0;
    if (!nikau_tb_fault::matched) begin
      fail($sformatf("no RAM model whose instance path contains %s read word %0d", path, address));
    end
    if (passed || fail_bits != (32'd1 << fail_bit)) begin
      fail($sformatf("BIST with bit %0d of word %0d stuck in %s: BIST_PASS %0d BIST_FAIL %06h, expected %06h",
                     bit_number, address, path, passed, fail_bits, 32'd1 << fail_bit));
    end
  endtask

  task automatic test_bist();
    int counted;
    int fault_bit;
    logic [31:0] fail_bits;
    bit passed;
    logic [79:0] full_key;
    logic [79:0] key;
    string path;
    int address;
    int spills;
    bring_up($urandom(), random_base());

    // overflow before the run
    full_key = fresh_key_in(2'd1, 8'h3C);
    for (int i = 0; i < 6; i++) begin
      post(i == 2 ? full_key : fresh_key_in(2'd1, 8'h3C));
    end
    key = fresh_key_in(2'd2, 8'h81);
    post(key);
    wait_drained();
    write_expect(REG_BIST_CONTROL, 32'd1, RESP_SLVERR, "START while enabled");
    set_enable(1'b0);
    wait_idle("before BIST");

    run_bist(counted, fail_bits, passed);
    if (!passed || fail_bits != 0) begin
      fail($sformatf("BIST on fault-free RAMs: BIST_PASS %0d BIST_FAIL %06h", passed, fail_bits));
    end
    $display("FIGURE bist_cycles %0d", counted);

    // the clear after BIST discarded every posting
    spills = memory_spills;
    set_enable(1'b1);
    send_header(key);
    for (int i = 0; i < 3; i++) begin
      post(fresh_key_in(2'd1, 8'h3C));
    end
    wait_drained();
    post(full_key);
    wait_drained();
    wait_idle("after four postings");
    send_header(full_key);
    wait_drained();
    if (memory_spills != spills) begin
      fail($sformatf("%0d spill writes for four postings after BIST emptied the set", memory_spills - spills));
    end
    check_counters();

    // a stuck bit in one RAM, named by BIST_FAIL
    set_enable(1'b0);
    wait_idle("before BIST with a fault");
    if ($value$plusargs("bist_fault=%d", fault_bit)) begin
      if (!$value$plusargs("bist_fault_path=%s", path)) begin
        fail("+bist_fault needs +bist_fault_path");
      end
      address = int'($urandom_range(255, 0)) % (fault_bit >= 22 ? 64 : 128);
      faulty_bist(path, address, int'($urandom_range(63, 0)), fault_bit);
    end

    // the last element of March C- (up r0 on the checkerboard) reads this bit as one, so a write follows every
    // read that sees it, and the fail flag must hold through those writes
    address = int'($urandom_range(255, 0));
    faulty_bist("u_slice0.g_data_ram[2]", address, int'($urandom_range(63, 0)) * 2 + address % 2, 3);

    run_bist(counted, fail_bits, passed);
    if (!passed || fail_bits != 0) begin
      fail($sformatf("BIST after the fault was removed: BIST_PASS %0d BIST_FAIL %06h", passed, fail_bits));
    end
    set_enable(1'b1);
    send_header(full_key);
    wait_drained();
  endtask

  task automatic test_overflow();
    logic [79:0] a;
    logic [79:0] b;
    logic [79:0] c;
    logic [79:0] d;
    logic [79:0] e;
    logic [79:0] f;
    logic [79:0] g;
    logic [79:0] h;
    logic [79:0] twin;
    int index;
    int spills;
    int reads;
    bring_up($urandom(), random_base());
    memory_latency_min = 20;
    memory_latency_max = 40;

    // four cached, four spilled, one refused
    a = fresh_key_in(2'd2, 8'h40);
    b = fresh_key_in(2'd2, 8'h40);
    c = fresh_key_in(2'd2, 8'h40);
    d = fresh_key_in(2'd2, 8'h40);
    e = fresh_key_in(2'd2, 8'h40);
    f = fresh_key_in(2'd2, 8'h40);
    twin = key_twin(c, 1);
    index = key_index(a);
    spills = memory_spills;
    post(a);
    post(b);
    post(c);
    post(d);
    post(e);
    post(a);
    post(twin);
    post(a);
    post(f);
    wait_drained();
    wait_memory();
    if (memory_spills - spills != 4) begin
      fail($sformatf("%0d spill writes for four postings beyond the cache", memory_spills - spills));
    end
    wait_idle("after spilling");

    // a cached hit starts a refill; a hit on another cached key does not wait for it
    memory_latency_min = 300;
    memory_latency_max = 300;
    reads = memory_reads;
    send_header(a, 0, 1'b1);
    wait_drained();
    if (last_latency > 12) begin
      fail($sformatf("cached hit with the overflow full took %0d cycles", last_latency));
    end
    cycles(20);
    if (memory_reads == reads && memory_outstanding == 0) begin
      fail("no segment read after a hit freed a way while the overflow held postings");
    end
    send_header(c, 0, 1'b1);
    wait_drained();
    if (last_latency > 12) begin
      fail($sformatf("cached hit during a refill of its set took %0d cycles", last_latency));
    end
    memory_latency_min = 10;
    memory_latency_max = 60;

    // the refilled and overflow postings, oldest first
    send_header(a);
    send_header(twin);
    send_header(a);
    send_header(b);
    send_header(a);
    send_header(e);
    send_header(d);
    send_header(f);
    wait_drained();
    release_set(index, reference.diversion[index]);

    // chained misses and spills on one set
    for (int i = 0; i < 7; i++) begin
      post(i % 2 == 0 ? a : b);
    end
    wait_links();
    send_header(b);
    post(c);
    send_header(c);
    send_header(b);
    post(a);
    send_header(a);
    send_header(b);
    send_header(c);
    wait_drained();
    for (int i = 0; i < 6; i++) begin
      send_header(i % 3 == 0 ? b : a);
    end
    wait_drained();
    release_set(index, reference.diversion[index]);
    wait_idle("after the directed cases");

    // two headers on one key behind a spill
    memory_latency_min = 200;
    memory_latency_max = 200;
    g = fresh_key_in(2'd0, 8'h58);
    h = fresh_key_in(2'd0, 8'h58);
    post(g);
    post(g);
    post(g);
    post(h);
    post(fresh_key_in(2'd0, 8'h58));
    wait_links();
    send_header(g, 4);
    send_header(g, 2);
    wait_drained();
    wait_idle("after a header behind a spill");

    // cached hits beside a waiting posting and a refill
    post(fresh_key_in(2'd0, 8'h58));
    post(fresh_key_in(2'd0, 8'h58));
    post(fresh_key_in(2'd0, 8'h58), 4);
    wait_links();
    send_header(h, 4, 1'b1);
    wait_drained();
    if (last_latency > 12) begin
      fail($sformatf("cached hit while a posting waited behind a spill of its set took %0d cycles", last_latency));
    end
    wait_idle("after a hit beside a waiting posting");
    g = fresh_key_in(2'd0, 8'h59);
    post(g);
    post(g);
    for (int i = 0; i < 3; i++) begin
      post(fresh_key_in(2'd0, 8'h59));
    end
    wait_drained();
    wait_idle("before a refill");
    send_header(g);
    send_header(g, 2, 1'b1);
    wait_drained();
    if (last_latency > 12) begin
      fail($sformatf("cached hit during a refill started by its own key took %0d cycles", last_latency));
    end
    wait_idle("after hits beside a spill and a refill");

    // dense random traffic on few sets
    memory_latency_min = 2;
    memory_latency_max = 40;
    make_pool(6, 5);
    random_rx_gap = 2;
    random_post_gap = 1;
    random_fresh_percent = 10;
    random_traffic(8000, 800);
    wait_idle("after random traffic");
    check_counters();
  endtask

  // segment reads in flight: every busy slice must keep one for each tracker
  task automatic test_fetches();
    logic [79:0] key;
    logic [79:0] seventh [$];
    int trackers;
    int sets;
    int first_set;
    int least;
    int expected;
    trackers = 8;
    void'($value$plusargs("trackers=%d", trackers));
    sets = 2 * trackers;
    least = trackers;
    first_set = 0;
    bring_up($urandom(), random_base());
    for (int slices = 1; slices <= 4; slices++) begin

      // eight postings on each set, four of them spilled; the sets take turns
      memory_latency_min = 2;
      memory_latency_max = 8;
      seventh.delete();
      for (int i = 0; i < 8; i++) begin
        for (int s = 0; s < sets; s++) begin
          for (int l = 0; l < slices; l++) begin
            key = fresh_key_in(2'(l), 8'(first_set + s));
            post(key);
            if (i == 6) begin
              seventh.push_back(key);
            end
          end
        end
      end
      wait_drained(20000);
      wait_idle("before the reads in flight");

      // one header a cycle over the busy slices, each a miss on its set's seventh posting
      memory_reads_peak = '{default: 0};
      memory_reads_answered = '{default: 0};
      memory_read_delay = 1500;
      foreach (seventh[i]) begin
        send_header(seventh[i]);
      end
      wait_drained(1600 * (sets / 4 + 1));
      wait_memory();
      memory_read_delay = -1;
      for (int l = 0; l < 4; l++) begin
        expected = (l < slices) ? trackers : 0;
        $display("bench: %0d slice(s) busy: slice %0d held %0d segment reads in flight before its first answer",
                 slices, l, memory_reads_peak[l]);
        if (memory_reads_peak[l] != expected) begin
          fail($sformatf("%0d slice(s) busy with %0d misses each: slice %0d held %0d segment reads in flight before its first answer, expected %0d",
                         slices, sets, l, memory_reads_peak[l], expected));
        end
        if (l < slices && memory_reads_peak[l] < least) begin
          least = memory_reads_peak[l];
        end
      end
      first_set += sets;
    end
    wait_idle("after the reads in flight");
    check_counters();
    $display("FIGURE segment_reads_in_flight %0d", least);
  endtask

  // eight postings on every set of a slice, four of them spilled, and the seventh posting's key of each set
  task automatic fill_sets(int first_slice, int slices, int first_set, int sets, ref logic [79:0] seventh [$]);
    logic [79:0] key;
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < sets; s++) begin
        for (int l = first_slice; l < first_slice + slices; l++) begin
          key = fresh_key_in(2'(l), 8'(first_set + s));
          post(key);
          if (i == 6) begin
            seventh.push_back(key);
          end
        end
      end
    end
  endtask

  // misses whose write responses come as late as their reads, on 16 sets of each busy slice
  task automatic test_late_writes();
    logic [79:0] seventh [$];
    int slices;
    int latency;
    longint start;
    slices = 3;
    latency = 150;
    void'($value$plusargs("late_slices=%d", slices));
    void'($value$plusargs("late_latency=%d", latency));
    bring_up($urandom(), random_base());
    dma_ready_percent = 100;
    memory_ready_percent = 100;
    memory_gap_percent = 0;
    memory_latency_min = 2;
    memory_latency_max = 8;
    fill_sets(0, slices, 0, 16, seventh);
    wait_drained(20000);
    wait_idle("before the late writes");

    // one header a cycle over the busy slices
    memory_read_delay = latency;
    memory_write_delay = latency;
    start = bench_cycle;
    foreach (seventh[i]) begin
      send_header(seventh[i]);
    end
    wait_drained(6 * latency + 6000);
    $display("bench: %0d slice(s) with reads and write responses %0d cycles late: %0d of %0d headers answered in %0d cycles",
             slices, latency, seventh.size() - reference.headers.size(), seventh.size(), bench_cycle - start);
    wait_memory();
    memory_read_delay = -1;
    memory_write_delay = -1;
    wait_idle("after the late writes");
    check_counters();
  endtask

  // host memory that holds a limited number of reads and writes together; slice 0 misses first, then slice 1
  task automatic test_shared_limit();
    logic [79:0] first [$];
    logic [79:0] second [$];
    int trackers;
    int limit;
    int rounds;
    longint start;
    trackers = 8;
    rounds = 4;
    void'($value$plusargs("trackers=%d", trackers));
    void'($value$plusargs("limit_rounds=%d", rounds));
    limit = memory_limit;

    // the hang depends on the order of the answers, so each round has its own seeds and latencies
    for (int round = 0; round < rounds; round++) begin
      bring_up($urandom(), random_base());
      memory_limit = (limit > 0) ? limit : 32;
      dma_ready_percent = 100;
      memory_ready_percent = 100;
      memory_gap_percent = 0;
      memory_latency_min = 100;
      memory_latency_max = 200;
      first.delete();
      second.delete();
      fill_sets(0, 1, 0, 2 * trackers, first);
      fill_sets(1, 1, 0, 8, second);
      wait_drained(20000);
      wait_idle("before the shared limit");

      memory_reads_peak = '{default: 0};
      memory_reads_answered = '{default: 0};
      start = bench_cycle;
      foreach (first[i]) begin
        send_header(first[i]);
      end
      foreach (second[i]) begin
        send_header(second[i]);
      end
      wait_drained(8000);
      $display("bench: round %0d, %0d transactions at most: %0d of %0d headers answered in %0d cycles, slice 0 held %0d segment reads in flight before its first answer",
               round, memory_limit, first.size() + second.size() - reference.headers.size(),
               first.size() + second.size(), bench_cycle - start, memory_reads_peak[0]);
      if (memory_reads_peak[0] != trackers) begin
        fail($sformatf("%0d transactions at most: slice 0 held %0d segment reads in flight before its first answer, expected %0d",
                       memory_limit, memory_reads_peak[0], trackers));
      end
      wait_memory();
      wait_idle("after the shared limit");
      check_counters();
      memory_limit = limit;
    end
  endtask

  // postings that were never in host memory match as hits, also when the header was chained behind a fetch
  task automatic kind_case(int delay, logic [1:0] slice, logic [7:0] set);
    logic [79:0] first [5];
    logic [79:0] extra [8];
    logic [79:0] late;
    logic [79:0] spilled [2];
    int unsigned late_handle;
    int unsigned fifth_handle;
    int unsigned spilled_handle;
    for (int i = 0; i < 5; i++) begin
      first[i] = fresh_key_in(slice, set);
      post(first[i]);
    end
    fifth_handle = watch_last_posting();
    for (int i = 0; i < 8; i++) begin
      extra[i] = fresh_key_in(slice, set);
    end
    late = fresh_key_in(slice, set);
    wait_drained();
    wait_idle("before a kind case");

    // two hits that free ways while the fifth posting is in host memory, then postings and hits while it is fetched
    memory_read_delay = 100;
    for (int offset = 0; offset <= delay; offset++) begin
      if (offset <= 1) begin
        send_header(first[offset]);
      end
      if (offset >= 20 && offset <= 62 && offset % 6 == 2) begin
        post(extra[(offset - 20) / 6]);
      end
      if (offset >= 22 && offset <= 64 && offset % 6 == 4) begin
        send_header(extra[(offset - 22) / 6]);
      end
      if (offset == 80) begin
        post(late);
        late_handle = watch_last_posting();
      end
      if (offset == delay) begin
        send_header(late);
      end
      cycles(1);
    end
    wait_drained();
    wait_memory();
    memory_read_delay = -1;
    wait_idle("after a kind case");
    if (kind_of[late_handle] != KIND_HIT) begin
      fail($sformatf("slice %0d set %0d: a posting placed 80 cycles after two refilling hits, matched %0d cycles after them, gave %s",
                     slice, set, delay, kind_name(kind_of[late_handle])));
    end

    // the opposite: a fifth posting matched from host memory, then a fetched one held in the cache on an idle engine
    spilled[0] = fresh_key_in(slice, set);
    spilled[1] = fresh_key_in(slice, set);
    post(spilled[0]);
    post(spilled[1]);
    spilled_handle = watch_last_posting();
    wait_drained();
    wait_idle("before a fifth posting is matched");
    send_header(spilled[1]);
    wait_drained();
    wait_idle("after a fifth posting was matched");
    send_header(first[4]);
    wait_drained();
    if (kind_of[spilled_handle] != KIND_OVERFLOW_HIT) begin
      fail($sformatf("slice %0d set %0d: the fifth posting of an idle set gave %s", slice, set,
                     kind_name(kind_of[spilled_handle])));
    end
    if (kind_of[fifth_handle] != KIND_HIT) begin
      fail($sformatf("slice %0d set %0d: a refilled posting at position 3 of an idle set gave %s", slice, set,
                     kind_name(kind_of[fifth_handle])));
    end
  endtask

  task automatic test_kinds();
    int delays [7] = '{200, 250, 300, 340, 356, 380, 420};
    bring_up($urandom(), random_base());
    foreach (delays[i]) begin
      kind_case(delays[i], 2'(i), 8'(8'h20 + 8'(i)));
    end
    check_counters();
  endtask

  // refusals behind a held DMA link
  task automatic held_refusals();
    logic [79:0] blocking_key;
    logic [79:0] filling_key;
    int blocking_index;
    int filling_index;
    int unsigned refused;

    // one diverted set in slice 0 and one in slice 3
    blocking_key = fresh_key_in(2'd0, 8'h4E);
    filling_key = fresh_key_in(2'd3, 8'hB2);
    blocking_index = key_index(blocking_key);
    filling_index = key_index(filling_key);
    send_header(blocking_key);
    send_header(filling_key);
    wait_drained();

    // the first round is shorter, so that slice 3's result queue starts the second at another entry
    for (int round = 0; round < 2; round++) begin
      refused = reference.kinds_seen[KIND_REFUSED];
      dma_ready_percent = 0;

      // slice 0 fills the DMA register and the record queue
      for (int i = 0; i < 6; i++) begin
        post(fresh_key_in(2'd0, 8'h4E));
      end
      wait_links();
      cycles(60);

      // slice 3 then waits in its own queue
      for (int i = 0; i < (round == 0 ? 5 : 16); i++) begin
        post(fresh_key_in(2'd3, 8'hB2));
      end
      cycles(200);

      dma_ready_percent = 100;
      wait_drained();
      if (reference.kinds_seen[KIND_REFUSED] != refused + (round == 0 ? 11 : 22)) begin
        fail($sformatf("%0d refusals after the DMA link was held in round %0d",
                       reference.kinds_seen[KIND_REFUSED] - refused, round));
      end
    end

    release_set(blocking_index, reference.taken[blocking_index]);
    release_set(filling_index, reference.taken[filling_index]);
    wait_idle("after the held DMA link");
    check_counters();
  endtask

  task automatic test_diversion();
    logic [79:0] k;
    logic [79:0] x;
    logic [79:0] y;
    logic [79:0] hold_key;
    logic [79:0] other;
    logic [79:0] keys [4];
    int index;
    int index_x;
    int index_y;
    int unsigned accepted;
    int unsigned hits;
    logic [31:0] done;
    logic [31:0] status;
    bring_up($urandom(), random_base());
    memory_latency_min = 10;
    memory_latency_max = 30;
    held_refusals();

    // eight postings, a ninth refused and a tenth behind it, then a refill
    k = fresh_key_in(2'd0, 8'h21);
    index = key_index(k);
    for (int i = 0; i < 9; i++) begin
      post(k);
    end
    wait_drained();
    send_header(k);
    wait_links();
    post(k);
    for (int i = 0; i < 8; i++) begin
      send_header(k);
    end
    wait_drained();
    if (reference.diversion[index] != 3) begin
      fail($sformatf("bench: diversion count %0d in the first order", reference.diversion[index]));
    end
    release_set(index, 3);
    post(k);
    wait_drained();
    send_header(k);
    wait_drained();

    // a posting sent before the host saw the unexpected record
    x = fresh_key_in(2'd1, 8'h99);
    index_x = key_index(x);
    send_header(x);
    post(x);
    wait_drained();
    send_header(x);
    wait_drained();

    // counts are kept per set, and a release stops at zero
    y = fresh_key_in(2'd1, 8'h9A);
    index_y = key_index(y);
    send_header(y);
    wait_drained();
    release_set(index_y, 1);
    post(y);
    post(x);
    wait_drained();
    send_header(y);
    release_set(index_x, 9);
    post(x);
    wait_drained();
    send_header(x);
    wait_drained();

    // a posting in flight behind a slow fetch when the unexpected record arrives
    memory_latency_min = 400;
    memory_latency_max = 400;
    k = fresh_key_in(2'd3, 8'h05);
    index = key_index(k);
    for (int i = 0; i < 5; i++) begin
      post(fresh_key_in(2'd3, 8'h05));
    end
    wait_drained();
    wait_idle("before the slow fetch");
    send_header(k);
    post(fresh_key_in(2'd3, 8'h05));
    wait_links();
    while (reference.headers.size() != 0 && reference.taken[index] == 0) begin
      cycles(1);
    end
    read_register(REG_POSTINGS_DONE, done);
    if (done == postings_accepted) begin
      $display("bench: the posting behind the slow fetch finished before the unexpected record arrived");
    end
    release_set(index, 1);
    wait_drained();
    release_set(index, reference.taken[index]);
    memory_latency_min = 10;
    memory_latency_max = 30;
    post(fresh_key_in(2'd3, 8'h05));
    wait_drained();
    wait_idle("after the slow fetch");

    // hold at a count of 32
    hold_key = fresh_key_in(2'd2, 8'hC3);
    index = key_index(hold_key);
    for (int i = 0; i < 32; i++) begin
      send_header(fresh_key_in(2'd2, 8'hC3));
    end
    wait_drained();
    read_expect(REG_STATUS, 32'h80, 32'h80, "HOLD at a count of 32");

    // a posting queued behind the hold; other slices go on
    accepted = postings_accepted;
    post(hold_key);
    post(fresh_key_in(2'd0, 8'h33));
    other = fresh_key_in(2'd2, 8'h10);
    send_header(other);
    for (int i = 0; i < 4; i++) begin
      keys[i] = fresh_key_in(2'(i == 2 ? 1 : i), 8'(i * 17));
      send_header(keys[i]);
    end
    wait_links(100);
    cycles(200);
    if (reference.headers.size() != 5) begin
      fail($sformatf("%0d results returned while slice 2 held for a count of 32", 5 - reference.headers.size()));
    end
    read_expect(REG_POSTINGS_ACCEPTED, accepted + 2, '1, "both postings accepted during the hold");
    read_expect(REG_POSTINGS_DONE, accepted + 1, '1, "the posting of the held slice not done");
    read_expect(REG_STATUS, 32'h80, 32'h80, "HOLD before a return");

    // a partial return resumes the slice, and the set stays diverted
    release_set(index, reference.taken[index] - 1);
    wait_drained();
    read_expect(REG_STATUS, 32'h00, 32'h80, "HOLD after a partial return");
    if (reference.diversion[index] != 2) begin
      fail($sformatf("bench: diversion count %0d after the partial return and the refusal", reference.diversion[index]));
    end

    // the last return after the pause, then a posting placed and hit
    release_set(index, reference.taken[index]);
    for (int l = 0; l < 1024; l++) begin
      if (reference.taken[l] != 0) begin
        release_set(l, reference.taken[l]);
      end
    end
    post(hold_key);
    wait_drained();
    hits = reference.kinds_seen[KIND_HIT];
    send_header(hold_key);
    wait_idle("at the end");
    if (reference.kinds_seen[KIND_HIT] != hits + 1) begin
      fail("the posting after the last return was not hit");
    end
    check_counters();

    // releases that meet steady traffic on their own slice and set
    for (int slice = 0; slice < 4; slice++) begin
      logic [79:0] near [64];
      int releases;
      k = fresh_key_in(2'(slice), 8'h5C);
      index = key_index(k);
      for (int i = 0; i < 64; i++) begin
        near[i] = fresh_key_in(2'(slice), 8'(8'h60 + i / 4));
        post(near[i]);
      end
      for (int i = 0; i < 8; i++) begin
        send_header(fresh_key_in(2'(slice), 8'h5C));
      end
      wait_drained();
      for (int i = 0; i < 64; i++) begin
        send_header(near[i]);
        if (i % 4 == 3) begin
          send_header(fresh_key_in(2'(slice), 8'h5C));
        end
        if (i % 8 == 7) begin
          post(fresh_key_in(2'(slice), 8'h5C), 6);
        end
      end
      releases = 0;
      while (rx_queue.size() > 0) begin
        if (reference.taken[index] >= 2) begin
          return_records(index, 1);
          releases++;
        end else begin
          cycles(1);
        end
      end
      wait_drained();
      if (releases < 4) begin
        fail($sformatf("only %0d releases of slice %0d set %02h during its traffic", releases, slice, index % 256));
      end
      if (reference.diversion[index] == 0) begin
        fail("bench: the set under traffic lost its count");
      end
      release_set(index, reference.taken[index] - 1);
      release_set(index, reference.taken[index]);
      post(k);
      wait_drained();
      hits = reference.kinds_seen[KIND_HIT];
      send_header(k);
      wait_idle("after releases under traffic");
      if (reference.kinds_seen[KIND_HIT] != hits + 1) begin
        fail($sformatf("slice %0d: the posting after releases under traffic was not hit", slice));
      end
    end
    check_counters();
  endtask

  task automatic test_axi_error();
    logic [79:0] cached [4];
    logic [79:0] others [4];
    logic [79:0] k;
    logic [79:0] k2;
    longint start;
    int reads;
    int behind [2] = '{3, 6};
    bring_up($urandom(), random_base());
    memory_latency_min = 20;
    memory_latency_max = 30;

    // a write-back fails with a chained header behind it
    for (int i = 0; i < 4; i++) begin
      cached[i] = fresh_key_in(2'd1, 8'h66);
      post(cached[i]);
    end
    k = fresh_key_in(2'd1, 8'h66);
    k2 = fresh_key_in(2'd1, 8'h66);
    post(k);
    post(k);
    post(k2);
    for (int i = 0; i < 4; i++) begin
      others[i] = fresh_key_in(2'(i), 8'h20);
      post(others[i]);
    end
    wait_drained();
    wait_idle("before the error");
    memory_error_kind = MEMORY_ERROR_WRITE_BACK;
    memory_error_skip = 0;
    send_header(k);
    send_header(k);
    send_header(k2);
    send_header(others[0]);
    post(fresh_key_in(2'd1, 8'h66));
    send_header(cached[1]);
    send_header(others[1]);
    wait_links();
    start = bench_cycle;
    while (memory_error_cycle < 0 && bench_cycle < start + 3000) begin
      cycles(1);
    end
    if (memory_error_cycle < 0) begin
      fail($sformatf("no write-back was given the error (%0d write-backs)", memory_write_backs));
    end

    // the links stay closed and every header completes
    cycles(10);
    send_header(others[2]);
    post(fresh_key_in(2'd0, 8'h01));
    send_header(others[3]);
    cycles(300);
    if (rx_queue.size() != 2 || post_queue.size() != 1) begin
      fail("a link accepted traffic after the fatal error");
    end
    wait_drained(6000, 1'b0);
    read_expect(REG_STATUS, 32'h40, 32'h40, "FATAL");
    check_counters();

    // core reset recovers; then a failed read while every slice has a fetch outstanding
    bring_up($urandom(), random_base());
    read_expect(REG_STATUS, 32'h00, 32'h40, "FATAL after reset");
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 5; i++) begin
        post(fresh_key_in(2'(l), 8'hE0));
      end
    end
    wait_drained();
    wait_idle("before a read error");
    memory_latency_min = 60;
    memory_latency_max = 80;
    memory_error_kind = MEMORY_ERROR_READ;
    memory_error_skip = 0;
    for (int l = 0; l < 4; l++) begin
      send_header(fresh_key_in(2'(l), 8'hE0));
    end
    send_header(fresh_key_in(2'd3, 8'hE0));
    post(fresh_key_in(2'd3, 8'hE0));
    send_header(others[0]);
    wait_drained();
    memory_latency_min = 20;
    memory_latency_max = 30;
    if (memory_error_cycle < 0) begin
      fail("no read was given the error");
    end
    read_expect(REG_STATUS, 32'h40, 32'h40, "FATAL after a read error");
    check_counters();

    // a failed read just behind a good one of the same slice
    foreach (behind[g]) begin
      bring_up($urandom(), random_base());
      for (int i = 0; i < 5; i++) begin
        post(fresh_key_in(2'd2, 8'h31));
        post(fresh_key_in(2'd2, 8'h93));
      end
      wait_drained();
      wait_idle("before a good read and a failed one");
      memory_latency_min = 40;
      memory_latency_max = 40;
      memory_error_kind = MEMORY_ERROR_READ;
      memory_error_skip = 1;
      reads = memory_reads;
      send_header(fresh_key_in(2'd2, 8'h31));
      send_header(fresh_key_in(2'd2, 8'h93), behind[g]);
      wait_drained();
      memory_latency_min = 20;
      memory_latency_max = 30;
      if (memory_error_cycle < 0 || memory_reads != reads + 2) begin
        fail($sformatf("the second of two reads was not given the error (%0d reads)", memory_reads - reads));
      end
      read_expect(REG_STATUS, 32'h40, 32'h40, "FATAL after a good read and a failed one");
      check_counters();
      wait_idle("after a good read and a failed one");
    end

    // a spill write that fails, with headers on the spilled and cached keys behind it
    bring_up($urandom(), random_base());
    memory_latency_min = 20;
    memory_latency_max = 30;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 4; i++) begin
        post(fresh_key_in(2'(l), 8'h4A));
      end
    end
    wait_drained();
    wait_idle("before a spill error");
    memory_error_kind = MEMORY_ERROR_SPILL;
    memory_error_skip = 1;
    for (int l = 0; l < 4; l++) begin
      cached[l] = fresh_key_in(2'(l), 8'h4A);
      others[l] = fresh_key_in(2'(l), 8'h4A);
      post(cached[l]);
      post(others[l]);
    end
    for (int l = 0; l < 4; l++) begin
      send_header(cached[l], 4);
      send_header(fresh_key_in(2'(l), 8'h4A));
      send_header(others[l]);
    end
    wait_links();
    start = bench_cycle;
    while (memory_error_cycle < 0 && bench_cycle < start + 3000) begin
      cycles(1);
    end
    if (memory_error_cycle < 0) begin
      fail($sformatf("no spill write was given the error (%0d spills)", memory_spills));
    end
    cycles(10);
    send_header(cached[0]);
    post(fresh_key_in(2'd2, 8'h4A));
    wait_drained(6000, 1'b0);
    read_expect(REG_STATUS, 32'h40, 32'h40, "FATAL after a spill error");
    check_counters();

    // the hit that starts a failing refill is the 128th header since the reset, so a stray result of the refill
    // would find the reorder buffer back at its first entry
    bring_up($urandom(), random_base());
    memory_latency_min = 60;
    memory_latency_max = 80;
    k = fresh_key_in(2'd3, 8'h6E);
    post(k);
    for (int i = 0; i < 4; i++) begin
      post(fresh_key_in(2'd3, 8'h6E));
    end
    for (int i = 0; i < 127; i++) begin
      send_header(fresh_key_in(2'(i % 3), 8'(i)));
    end
    wait_drained();
    wait_idle("before a refill error");
    memory_error_kind = MEMORY_ERROR_READ;
    memory_error_skip = 0;
    reads = memory_reads;
    send_header(k);
    wait_links();
    start = bench_cycle;
    while (memory_error_cycle < 0 && bench_cycle < start + 3000) begin
      cycles(1);
    end
    if (memory_error_cycle < 0 || memory_reads != reads + 1) begin
      fail($sformatf("no refill read was given the error (%0d reads after the hit)", memory_reads - reads));
    end
    cycles(100);
    wait_drained(6000, 1'b0);
    read_expect(REG_STATUS, 32'h40, 32'h40, "FATAL after a refill error");
    check_counters();

    // and clean traffic after another reset
    bring_up($urandom(), random_base());
    make_pool(4, 4);
    random_rx_gap = 1;
    random_post_gap = 1;
    random_fresh_percent = 20;
    random_traffic(1500, 1500);
    wait_idle("at the end");
  endtask

  task automatic test_random();
    int stress;
    stress = 0;
    void'($value$plusargs("stress=%d", stress));
    bring_up($urandom(), random_base());
    if (stress == 2) begin

      // late answers, slow readies, long DMA stalls and records returned slowly
      memory_ready_percent = 40;
      memory_gap_percent = 0;
      memory_latency_min = 60;
      memory_latency_max = 300;
      dma_ready_percent = 100;
      dma_stall_cycles = 400;
      dma_stall_period = 2000;
      make_pool(12, 5);
      random_rx_gap = 0;
      random_post_gap = 0;
      random_phase_gap = 2;
      random_fresh_percent = 20;
      random_unexpected_percent = 6;
      random_traffic(15000, 1500);
      dma_stall_period = 0;
    end else begin
      memory_ready_percent = stress ? 30 : 60;
      memory_gap_percent = stress ? 60 : 30;
      memory_latency_min = 1;
      memory_latency_max = stress ? 120 : 50;
      dma_ready_percent = stress ? 25 : 60;
      make_pool(stress ? 6 : 12, stress ? 3 : 5);
      random_rx_gap = stress ? 0 : 2;
      random_post_gap = stress ? 0 : 1;
      random_phase_gap = stress ? 0 : 3;
      random_fresh_percent = stress ? 10 : 20;
      random_unexpected_percent = stress ? 4 : 6;
      random_traffic(stress ? 12000 : 14000, 500);
    end
    wait_idle("at the end");
    check_counters();
    $display("bench: %0d headers, %0d postings, results by kind: %0d hit %0d overflow hit %0d unexpected %0d refused",
             headers_accepted, postings_accepted, reference.kinds_seen[KIND_HIT],
             reference.kinds_seen[KIND_OVERFLOW_HIT], reference.kinds_seen[KIND_UNEXPECTED],
             reference.kinds_seen[KIND_REFUSED]);
    if (reference.kinds_seen[KIND_OVERFLOW_HIT] == 0 || reference.kinds_seen[KIND_REFUSED] == 0
        || reference.kinds_seen[KIND_UNEXPECTED] == 0) begin
      fail("random traffic reached no overflow hit, no refusal or no unexpected result");
    end
    if (2 * (reference.kinds_seen[KIND_HIT] + reference.kinds_seen[KIND_OVERFLOW_HIT]) < headers_accepted) begin
      fail("random traffic matched fewer than half of its headers");
    end
  endtask

  // the core reset comes at a lite_clk edge, or at an edge between two with s_axil_awready high before it
  task automatic reset_edge(bit on_lite_edge);
    int edges;
    edges = 0;
    do begin
      lite_edge();
      edges++;
    end while (!on_lite_edge && !s_axil_awready && edges < 8);
    if (on_lite_edge) begin
      cycles(1);
    end else if (!s_axil_awready) begin
      fail("core reset: s_axil_awready not high after any of 8 lite_clk edges");
    end
  endtask

  task automatic test_reset_core();
    logic [79:0] old_key;
    logic [31:0] data;
    logic [1:0] response;
    bit responded;
    for (int round = 0; round < 2; round++) begin
      bring_up($urandom(), random_base());
      dma_ready_percent = 70;
      memory_ready_percent = 70;
      memory_latency_min = 40;
      memory_latency_max = 120;
      old_key = fresh_key_in(2'(round + 1), 8'h44);
      post(old_key);
      wait_drained();
      make_pool(4, 5);
      random_rx_gap = 0;
      random_post_gap = 0;
      random_fresh_percent = 20;
      random_active = 1'b1;
      cycles(700 + int'($urandom_range(200, 0)));

      // reset with an access in flight
      responded = 1'b0;
      fork
        begin
          if (round == 0) begin
            lite_read(REG_POSTINGS_ACCEPTED, data, response);
          end else begin
            lite_write(REG_RELEASE, 32'h0001_0000, response);
          end
          responded = !lite_abort;
        end
        begin
          reset_edge(round == 1);
          if (memory_outstanding == 0) begin
            $display("bench: no AXI4 request in flight when the core reset came");
          end
          core_reset(10);
        end
      join
      if (responded) begin
        $display("bench: the access in flight completed before the core reset");
      end

      // an access in the first cycle after reset, and a header offered from it
      send_header(old_key);
      read_expect(REG_CONTROL, 32'd0, '1, "CONTROL in the first cycle after the core reset");
      read_expect(REG_SEEDS, 32'd0, '1, "SEEDS after the core reset");
      read_expect(REG_POSTINGS_ACCEPTED, 32'd0, '1, "POSTINGS_ACCEPTED after the core reset");
      read_expect(REG_STATUS, 32'h0, 32'h71, "STATUS after the core reset");
      wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after reset");
      if (rx_queue.size() != 1) begin
        fail("a header was accepted during the clear after the core reset");
      end
      write_seeds(seeds_now ^ 32'h0101_0101);
      write_base(random_base());
      set_enable(1'b1);
      wait_drained();
      make_pool(4, 5);
      random_traffic(1200, 1200);
      wait_idle("after the core reset");
      check_counters();
    end
  endtask

  task automatic lite_reset_pulse(int edges);
    s_axil_aresetn = 1'b0;
    lite_abort = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (edges) lite_edge();
    s_axil_aresetn = 1'b1;
  endtask

  // order 0 takes address and data at one edge, 1 the address first, 2 the data first; the reset is sampled low at
  // the delay-th edge after the later one, with BREADY low throughout
  task automatic write_cut_by_lite_reset(logic [11:0] address, logic [31:0] data, int order, int delay);
    int address_edge;
    int data_edge;
    int edges;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    address_edge = -1;
    data_edge = -1;
    edges = 0;
    while ((address_edge < 0 || data_edge < 0) && edges < 100) begin
      lite_edge();
      edges++;
      if (s_axil_awvalid && lite_awready_seen) begin
        s_axil_awvalid = 1'b0;
        address_edge = edges;
      end
      if (s_axil_wvalid && lite_wready_seen) begin
        s_axil_wvalid = 1'b0;
        data_edge = edges;
      end
      if (order == 1 && address_edge >= 0 && data_edge < 0) begin
        s_axil_wvalid = 1'b1;
      end
      if (order == 2 && data_edge >= 0 && address_edge < 0) begin
        s_axil_awvalid = 1'b1;
      end
    end
    if (address_edge < 0 || data_edge < 0 || (order == 0 && address_edge != data_edge)
        || (order == 1 && address_edge >= data_edge) || (order == 2 && data_edge >= address_edge)) begin
      fail($sformatf("bench: write of %03h in order %0d: address taken at edge %0d, data at edge %0d", address, order,
                     address_edge, data_edge));
    end
    repeat (delay - 1) lite_edge();
    lite_reset_pulse(2);
  endtask

  task automatic writes_cut_by_lite_reset();
    string orders [3] = '{"address and data together", "address first", "data first"};
    string what;
    logic [31:0] control;
    logic [79:0] key;
    int index;
    int number;
    read_register(REG_CONTROL, control);

    // CONTROL with ENABLE inverted, on a quiet engine
    for (int order = 0; order < 3; order++) begin
      for (int delay = 1; delay <= 3; delay++) begin
        what = $sformatf("CONTROL written with %s, lite reset sampled low %0d edge(s) later", orders[order], delay);
        if (!control[0]) begin
          links_closed_since = -1;
        end
        write_cut_by_lite_reset(REG_CONTROL, {31'd0, !control[0]}, order, delay);
        repeat (2) lite_edge();
        read_expect(REG_CONTROL, {31'd0, !control[0]}, '1, what);
        read_register(REG_CONTROL, control);
        if (!control[0] && links_closed_since < 0) begin
          links_closed_since = bench_cycle;
        end
      end
    end
    set_enable(1'b1);

    // RELEASE of the only record of a set; a posting on it 100 cycles later must be placed and then hit
    for (int order = 0; order < 3; order++) begin
      for (int delay = 1; delay <= 3; delay++) begin
        number = 3 * order + delay;
        key = fresh_key_in(2'(number), 8'(8'hF0 + number));
        index = key_index(key);
        send_header(key);
        wait_drained();
        if (reference.taken[index] != 1) begin
          fail($sformatf("bench: slice %0d set %0d holds %0d records before its release", index / 256, index % 256,
                         reference.taken[index]));
        end
        write_cut_by_lite_reset(REG_RELEASE, {10'd0, 6'd1, 6'd0, 2'(index / 256), 8'(index % 256)}, order, delay);
        reference.release_count(index, 1);
        cycles(100);
        key = fresh_key_in(2'(index / 256), 8'(index % 256));
        post(key);
        send_header(key, 8);
        wait_drained();
      end
    end
    wait_idle("after the writes cut by lite resets");
  endtask

  task automatic test_reset_lite();
    logic [31:0] data;
    bring_up($urandom(), random_base());
    writes_cut_by_lite_reset();
    dma_ready_percent = 80;
    make_pool(8, 4);
    random_rx_gap = 1;
    random_post_gap = 1;
    random_fresh_percent = 30;
    random_active = 1'b1;
    cycles(500);

    // a write whose data never came: CONTROL stays 1
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_CONTROL;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    lite_edge();
    while (!(s_axil_awvalid && lite_awready_seen)) begin
      lite_edge();
    end
    s_axil_awvalid = 1'b0;
    lite_edge();
    lite_reset_pulse(4);
    read_expect(REG_CONTROL, 32'd1, '1, "CONTROL in the first cycle after the lite reset");
    cycles(300);

    // a read in flight
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_STATUS;
    s_axil_rready = 1'b0;
    lite_edge();
    while (!(s_axil_arvalid && lite_arready_seen)) begin
      lite_edge();
    end
    s_axil_arvalid = 1'b0;
    lite_reset_pulse(3);
    write_expect(REG_RELEASE, 32'd0, RESP_OKAY, "RELEASE in the first cycle after the lite reset");
    cycles(300);

    // a write in flight, address and data given, response not taken
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = REG_SEEDS;
    s_axil_wdata = 32'hFFFF_FFFF;
    s_axil_bready = 1'b0;
    repeat (2) lite_edge();
    lite_reset_pulse(2);
    read_expect(REG_SEEDS, seeds_now, '1, "SEEDS after a refused write cut by the lite reset");
    cycles(500);
    settle();
    wait_idle("after the lite resets");
    check_counters();
  endtask

  task automatic test_clears();
    logic [79:0] keys [6];
    logic [79:0] k;
    logic [63:0] old_base;
    logic [31:0] seeds;
    int spills;
    bring_up($urandom(), random_base());

    // seed write
    k = fresh_key_in(2'd0, 8'h12);
    post(k);
    for (int i = 0; i < 6; i++) begin
      keys[i] = fresh_key_in(2'd3, 8'hAB);
      post(keys[i]);
    end
    wait_drained();
    set_enable(1'b0);
    wait_idle("before a seed write");
    seeds = seeds_now ^ 32'h5A00_00A5;
    write_expect(REG_SEEDS, seeds, RESP_OKAY, "seeds");
    write_expect(REG_CONTROL, 32'd1, RESP_SLVERR, "ENABLE during the clear");
    write_expect(REG_SEEDS, seeds, RESP_SLVERR, "SEEDS during the clear");
    seeds_now = seeds;
    memory_seeds = seeds;
    reference.seeds = seeds;
    reference.clear();
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
    read_expect(REG_SEEDS, seeds, '1, "SEEDS");
    set_enable(1'b1);
    send_header(k);
    for (int i = 0; i < 6; i++) begin
      send_header(keys[i]);
    end
    wait_drained();
    for (int i = 0; i < 4; i++) begin
      post(keys[i]);
    end
    wait_drained();
    for (int i = 0; i < 4; i++) begin
      send_header(keys[i]);
    end
    wait_drained();

    // the same seeds written again still clear
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 256; s++) begin
        if (reference.diversion[l * 256 + s] != 0) begin
          release_set(l * 256 + s, reference.diversion[l * 256 + s]);
        end
      end
    end
    post(k);
    wait_drained();
    set_enable(1'b0);
    wait_idle("before writing the same seeds");
    write_seeds(seeds);
    set_enable(1'b1);
    send_header(k);
    wait_drained();

    // base write: postings in the old area are gone and the new area is used
    wait_idle("before the base case");
    for (int i = 0; i < 6; i++) begin
      keys[i] = fresh_key_in(2'd2, 8'h3D);
      post(keys[i]);
    end
    wait_drained();
    set_enable(1'b0);
    wait_idle("before a base write");
    old_base = base_now;
    write_base(old_base ^ 64'h0000_0001_0000_0000);
    set_enable(1'b1);
    spills = memory_spills;
    for (int i = 0; i < 5; i++) begin
      post(keys[5 - i]);
    end
    wait_idle("after five postings");
    if (memory_spills - spills != 1) begin
      fail($sformatf("%0d spill writes for five postings on an emptied set", memory_spills - spills));
    end
    for (int i = 0; i < 6; i++) begin
      send_header(keys[i]);
    end
    wait_drained();
    wait_idle("after the base case");
    check_counters();
    every_set();
  endtask

  // every set of every slice: four postings and their hits, two unexpected headers and a refused posting, then a clear
  task automatic every_set();
    logic [79:0] k;
    set_enable(1'b0);
    wait_idle("before the every-set pass");
    write_seeds(seeds_now ^ 32'h1010_1010);
    set_enable(1'b1);
    for (int index = 0; index < 1024; index++) begin
      for (int i = 0; i < 4; i++) begin
        every_key[4 * index + i] = fresh_key_in(2'(index / 256), 8'(index % 256));
        post(every_key[4 * index + i]);
      end
    end
    wait_drained(20000);
    for (int index = 0; index < 1024; index++) begin
      for (int i = 0; i < 4; i++) begin
        send_header(every_key[4 * index + 3 - i]);
      end
      send_header(fresh_key_in(2'(index / 256), 8'(index % 256)));
      send_header(fresh_key_in(2'(index / 256), 8'(index % 256)));
    end
    wait_drained(20000);
    for (int index = 0; index < 1024; index++) begin
      if (reference.diversion[index] != 2 || reference.length[index] != 0) begin
        fail($sformatf("bench: slice %0d set %0d count %0d length %0d before its refusal", index / 256, index % 256,
                       reference.diversion[index], reference.length[index]));
      end
      post(fresh_key_in(2'(index / 256), 8'(index % 256)));
    end
    wait_drained(20000);
    set_enable(1'b0);
    wait_idle("before the clear of every set");
    write_seeds(seeds_now ^ 32'h0101_0101);
    set_enable(1'b1);
    for (int index = 0; index < 1024; index += 85) begin
      k = fresh_key_in(2'(index / 256), 8'(index % 256));
      post(k);
      send_header(k, 8);
    end
    wait_drained();
    wait_idle("at the end");
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [79:0] keys [6];
    core_reset(8);

    // reset values
    read_expect(REG_CONTROL, 32'd0, '1, "CONTROL reset value");
    read_expect(REG_SEEDS, 32'd0, '1, "SEEDS reset value");
    read_expect(REG_OVF_BASE_LO, 32'd0, '1, "OVF_BASE_LO reset value");
    read_expect(REG_OVF_BASE_HI, 32'd0, '1, "OVF_BASE_HI reset value");
    read_expect(REG_BIST_FAIL, 32'd0, '1, "BIST_FAIL reset value");
    read_expect(REG_BIST_CYCLES, 32'd0, '1, "BIST_CYCLES reset value");
    read_expect(REG_POSTINGS_ACCEPTED, 32'd0, '1, "POSTINGS_ACCEPTED reset value");
    read_expect(REG_POSTINGS_DONE, 32'd0, '1, "POSTINGS_DONE reset value");
    read_expect(REG_STATUS, 32'd0, 32'h79, "STATUS reset value");
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after reset");

    // other addresses
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h02C : (i == 1) ? 12'h030 : (i == 2) ? 12'h100 : (i == 3) ? 12'h7FC : 12'hFFC;
      read_expect(address, 32'd0, '1, "unmapped address", RESP_SLVERR);
      write_expect(address, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped address");
    end

    // addresses with bits 1:0 set
    read_expect(REG_CONTROL + 12'd1, 32'd0, '1, "unaligned address", RESP_SLVERR);
    read_expect(REG_SEEDS + 12'd2, 32'd0, '1, "unaligned address", RESP_SLVERR);
    write_expect(REG_SEEDS + 12'd3, 32'hFFFF_FFFF, RESP_SLVERR, "unaligned address");
    write_expect(REG_CONTROL + 12'd2, 32'hFFFF_FFFF, RESP_SLVERR, "unaligned address");
    read_expect(REG_SEEDS, 32'd0, '1, "SEEDS after an unaligned write");
    read_expect(REG_CONTROL, 32'd0, '1, "CONTROL after an unaligned write");

    // byte strobes and the base's low bits
    write_expect(REG_SEEDS, 32'h1122_3344, RESP_OKAY, "seeds, bytes 0 and 2", 4'b0101);
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
    read_expect(REG_SEEDS, 32'h0022_0044, '1, "SEEDS after a write of bytes 0 and 2");
    write_expect(REG_SEEDS, 32'hAABB_CCDD, RESP_OKAY, "seeds, byte 3", 4'b1000);
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
    read_expect(REG_SEEDS, 32'hAA22_0044, '1, "SEEDS after a write of byte 3");
    seeds_now = 32'hAA22_0044;
    memory_seeds = seeds_now;
    reference.seeds = seeds_now;
    memory_base = 64'h0000_0012_3456_0000;
    write_expect(REG_OVF_BASE_LO, 32'h3456_007F, RESP_OKAY, "base");
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a base write");
    read_expect(REG_OVF_BASE_LO, 32'h3456_0040, '1, "OVF_BASE_LO bits 5:0");
    write_expect(REG_OVF_BASE_HI, 32'h0000_0012, RESP_OKAY, "base");
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a base write");
    memory_base = 64'h0000_0012_3456_0040;

    // ENABLE sits in byte 0
    write_expect(REG_CONTROL, 32'hFFFF_FFFF, RESP_OKAY, "CONTROL without byte 0", 4'b1110);
    read_expect(REG_CONTROL, 32'd0, '1, "CONTROL after a write without byte 0");

    // write data one and three edges after its address
    lite_write(REG_SEEDS, seeds_now ^ 32'h0000_0100, response, 4'hF, 1);
    if (response !== RESP_OKAY) begin
      fail("SEEDS write with late data refused");
    end
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
    read_expect(REG_SEEDS, seeds_now ^ 32'h0000_0100, '1, "SEEDS written with data one edge late");
    lite_write(REG_SEEDS, seeds_now, response, 4'hF, 3);
    if (response !== RESP_OKAY) begin
      fail("SEEDS write with late data refused");
    end
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
    read_expect(REG_SEEDS, seeds_now, '1, "SEEDS written with data three edges late");
    read_expect(REG_OVF_BASE_HI, 32'h0000_0012, '1, "OVF_BASE_HI after the late seed writes");

    // address and data apart by one to four edges, either first, to registers whose addresses differ in bit 3
    for (int order = 0; order < 2; order++) begin
      for (int delay = 1; delay <= 4; delay++) begin
        logic [11:0] address;
        logic [31:0] value;
        logic [31:0] seeds_read;
        logic [31:0] high_read;
        string what;
        what = $sformatf("%s %0d edge(s) ahead", order ? "data" : "address", delay);
        address = ((order + delay) % 2) ? REG_OVF_BASE_HI : REG_SEEDS;
        value = $urandom();
        read_register(REG_SEEDS, seeds_read);
        read_register(REG_OVF_BASE_HI, high_read);
        lite_write(address, value, response, 4'hF, order ? 0 : delay, order ? delay : 0);
        if (response !== RESP_OKAY) begin
          fail($sformatf("register %03h write with %s: response %02b", address, what, response));
        end
        wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a write with address and data apart");
        read_expect(REG_SEEDS, address == REG_SEEDS ? value : seeds_read, '1, {"SEEDS after a write with ", what});
        read_expect(REG_OVF_BASE_HI, address == REG_OVF_BASE_HI ? value : high_read, '1,
                    {"OVF_BASE_HI after a write with ", what});
        lite_write(REG_RELEASE, 32'h0001_0000 | 32'(delay), response, 4'hF, order ? 0 : delay, order ? delay : 0);
        if (response !== RESP_OKAY) begin
          fail($sformatf("RELEASE write with %s: response %02b", what, response));
        end
        read_expect(REG_OVF_BASE_LO, 32'h3456_0040, '1, {"OVF_BASE_LO after a RELEASE write with ", what});
        read_expect(REG_STATUS, 32'h0, 32'h4, {"no clear after a RELEASE write with ", what});
      end
    end

    // a write presented while the one before waits for BREADY, which is held for zero to six edges
    for (int hold = 0; hold <= 6; hold++) begin
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] seeds_read;
      logic [31:0] high_read;
      logic [1:0] first_response;
      string what;
      what = $sformatf("the write response before it held for %0d edge(s)", hold);
      address = ((hold / 2) % 2) ? REG_SEEDS : REG_OVF_BASE_HI;
      value = $urandom();
      read_register(REG_SEEDS, seeds_read);
      read_register(REG_OVF_BASE_HI, high_read);
      lite_write_behind(REG_CONTROL, 32'd0, address, value, hold, first_response, response);
      if (first_response !== RESP_OKAY || response !== RESP_OKAY) begin
        fail($sformatf("CONTROL and then register %03h written with %s: responses %02b and %02b", address, what,
                       first_response, response));
      end
      wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a write behind a held response");
      read_expect(REG_SEEDS, address == REG_SEEDS ? value : seeds_read, '1, {"SEEDS written with ", what});
      read_expect(REG_OVF_BASE_HI, address == REG_OVF_BASE_HI ? value : high_read, '1,
                  {"OVF_BASE_HI written with ", what});
      read_expect(REG_OVF_BASE_LO, 32'h3456_0040, '1, {"OVF_BASE_LO after a write with ", what});
    end
    write_expect(REG_SEEDS, seeds_now, RESP_OKAY, "seeds restored");
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
    write_expect(REG_OVF_BASE_HI, 32'h0000_0012, RESP_OKAY, "base restored");
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a base write");

    // write data two edges after its address
    links_closed_since = -1;
    lite_write(REG_CONTROL, 32'd1, response, 4'hF, 2);
    if (response !== RESP_OKAY) begin
      fail("ENABLE write refused");
    end
    read_expect(REG_STATUS, 32'h1, 32'h1, "ENABLE set");

    // not allowed while enabled
    write_expect(REG_SEEDS, 32'h0, RESP_SLVERR, "SEEDS while enabled");
    write_expect(REG_OVF_BASE_LO, 32'h0, RESP_SLVERR, "OVF_BASE_LO while enabled");
    write_expect(REG_OVF_BASE_HI, 32'h0, RESP_SLVERR, "OVF_BASE_HI while enabled");
    write_expect(REG_BIST_CONTROL, 32'h1, RESP_SLVERR, "START while enabled");
    read_expect(REG_SEEDS, seeds_now, '1, "SEEDS after a refused write");
    read_expect(REG_OVF_BASE_LO, 32'h3456_0040, '1, "OVF_BASE_LO after a refused write");
    read_expect(REG_OVF_BASE_HI, 32'h0000_0012, '1, "OVF_BASE_HI after a refused write");
    write_expect(REG_RELEASE, 32'h0003_0305, RESP_OKAY, "RELEASE while enabled");

    // read-only registers keep their value
    for (int i = 0; i < 3; i++) begin
      post(fresh_key_in(2'd1, 8'h07));
    end
    wait_drained();
    lite_write(REG_POSTINGS_ACCEPTED, 32'h0, response);
    $display("bench: a write of POSTINGS_ACCEPTED answered %02b", response);
    lite_write(REG_BIST_CYCLES, 32'h1234, response);
    lite_write(REG_STATUS, 32'hFF, response);
    read_expect(REG_BIST_CYCLES, 32'd0, '1, "BIST_CYCLES after a write");
    check_counters();

    // not allowed while disabled but busy
    memory_latency_min = 500;
    memory_latency_max = 500;
    for (int i = 0; i < 6; i++) begin
      keys[i] = fresh_key_in(2'd0, 8'hF0);
      post(keys[i]);
    end
    wait_drained();
    wait_idle("before the slow fetch");
    send_header(keys[5]);
    wait_links();
    cycles(20);
    set_enable(1'b0);
    read_expect(REG_STATUS, 32'h0, 32'h3, "not enabled, not idle during a fetch");
    write_expect(REG_SEEDS, 32'h0, RESP_SLVERR, "SEEDS while not idle");
    write_expect(REG_OVF_BASE_LO, 32'h0, RESP_SLVERR, "OVF_BASE_LO while not idle");
    write_expect(REG_BIST_CONTROL, 32'h1, RESP_SLVERR, "START while not idle");
    post(keys[0]);
    cycles(40);
    if (post_queue.size() != 1) begin
      fail("posting accepted with ENABLE 0");
    end
    wait_idle("after the slow fetch", 1'b0);
    memory_latency_min = 2;
    memory_latency_max = 8;

    // a seed write now clears, and ENABLE waits for the clear
    write_expect(REG_SEEDS, 32'h0, RESP_OKAY, "SEEDS when idle");
    write_expect(REG_CONTROL, 32'h1, RESP_SLVERR, "ENABLE during the clear");
    write_expect(REG_RELEASE, 32'h0001_0001, RESP_OKAY, "RELEASE during the clear");
    seeds_now = 32'h0;
    memory_seeds = 32'h0;
    reference.seeds = 32'h0;
    reference.clear();
    wait_status(STATUS_CLEARING, 1'b0, 2000, "clear after a seed write");
    set_enable(1'b1);
    send_header(keys[1]);
    wait_drained();
    check_counters();
  endtask

  function automatic longint test_watchdog(string name);
    int trackers;
    int stress;
    int seeds;
    int bursts;
    int rounds;
    case (name)
      "workload": begin
        seeds = 5;
        bursts = 40;
        void'($value$plusargs("workload_seeds=%d", seeds));
        void'($value$plusargs("bursts=%d", bursts));
        return 12000 * longint'(seeds + bursts) + 22000;
      end
      "latency": return 10000;
      "bist": return 30000;
      "overflow": return 30000;
      "kinds": return 20000;
      "diversion": return 15000;
      "axi_error": return 20000;
      "random": begin
        stress = 0;
        void'($value$plusargs("stress=%d", stress));
        return (stress == 2) ? 40000 : 30000;
      end
      "reset_core": return 20000;
      "reset_lite": return 20000;
      "clears": return 30000;
      "registers": return 15000;
      "late_writes": return 30000;
      "shared_limit": begin
        trackers = 8;
        rounds = 4;
        void'($value$plusargs("trackers=%d", trackers));
        void'($value$plusargs("limit_rounds=%d", rounds));
        return longint'(rounds) * (4000 + 250 * longint'(trackers));
      end
      "fetches": begin
        trackers = 8;
        void'($value$plusargs("trackers=%d", trackers));
        return 4000 * longint'(trackers);
      end
      default: return 10000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "overflow": test_overflow();
      "kinds": test_kinds();
      "fetches": test_fetches();
      "diversion": test_diversion();
      "axi_error": test_axi_error();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "clears": test_clears();
      "registers": test_registers();
      "late_writes": test_late_writes();
      "shared_limit": test_shared_limit();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    string tests [$];
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");

    // a run may name several tests, separated by commas, each with its own watchdog
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_cycles = 0;
    foreach (tests[i]) begin
      watchdog_cycles += test_watchdog(tests[i]);
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    handle_salt = 8'($urandom());
    reset_seen = 1'b0;
    reset_held = 1'b0;
    lite_write_cycle = -1;
    $display("bench: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    foreach (tests[i]) begin
      run_test(tests[i]);
    end
    cycles(20);
    if (!reference.drained() || reference.headers.size() != 0) begin
      fail("results outstanding at the end");
    end
    $display("bench: %0d cycles, %0d headers and %0d postings accepted, %0d records", bench_cycle,
             reference.header_count, reference.posting_count, reference.records_seen);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $error("%0d failure(s)", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
