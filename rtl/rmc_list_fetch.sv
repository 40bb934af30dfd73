module rmc_list_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [63:6]       base,
  output logic              fatal,
  output logic              empty,

  // slice memory requests
  input  logic [3:0]        mreq_valid,
  output logic [3:0]        mreq_ready,
  input  logic [3:0][1:0]   mreq_op,
  input  logic [3:0][7:0]   mreq_set,
  input  logic [3:0][4:0]   mreq_tracker,
  input  logic [3:0][1:0]   mreq_slot,
  input  logic [3:0][3:0]   mreq_keep,
  input  logic [3:0][127:0] mreq_data,

  // slice memory responses
  output logic [3:0]        mrsp_valid,
  input  logic [3:0]        mrsp_ready,
  output logic [3:0][1:0]   mrsp_kind,
  output logic [3:0][4:0]   mrsp_tracker,
  output logic [3:0][1:0]   mrsp_slot,
  output logic [3:0]        mrsp_last,
  output logic [3:0][127:0] mrsp_data,

  // host memory master
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [63:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [1:0]        m_axi_bresp,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [63:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,

  // BIST broadcast
  input  logic              bist_run,
  input  logic [1:0]        bist_op,
  input  logic [7:0]        bist_address,
  input  logic              bist_background,
  input  logic              bist_compare,
  output logic [1:0]        bist_fail
);
  import rmc_pkg::*;

  localparam int REQUEST_BITS = 2 + 8 + 5 + 2 + 4 + 128;
  localparam int WRITES = 16;
  localparam int TRACKERS = rmc_slice_pkg::MISS_TRACKERS;
  localparam int OWED_BITS = $clog2(TRACKERS);

  // every segment read has a staging slot of its own, so rready never waits. Above 16 trackers each slice has 32
  // slots, and each beat's staging is two banks of RAM
  localparam int STAGED = TRACKERS > 16 ? 32 : 16;
  localparam int BANKS = STAGED / 16;
  localparam int RING = STAGED;
  localparam int RING_BITS = $clog2(RING);
  localparam int SLOT_BITS = 2 + RING_BITS;
  localparam int ORDER = 4 * RING;
  localparam int ORDER_BITS = $clog2(ORDER);

  // request intake
  logic [3:0]                    queue_valid;
  logic [3:0]                    queue_empty;
  logic [3:0][REQUEST_BITS-1:0]  queue_data;
  logic [3:0][1:0]               head_op;
  logic [3:0][7:0]               head_set;
  logic [3:0][4:0]               head_tracker;
  logic [3:0][1:0]               head_slot;
  logic [3:0][3:0]               head_keep;
  logic [3:0][127:0]             head_data;
  logic [3:0]                    takeable;
  logic [3:0]                    grant;
  logic [1:0]                    grant_index;
  logic [1:0]                    last_grant;
  logic                          take;
  logic [1:0]                    take_op;
  logic [1:0]                    take_slot;
  logic [3:0]                    take_keep;
  logic [127:0]                  take_data;
  logic                          take_spill;
  logic                          take_write_back;

  // request stage
  logic                          stage_valid;
  logic [1:0]                    stage_slice;
  logic [1:0]                    stage_op;
  logic [7:0]                    stage_set;
  logic [4:0]                    stage_tracker;
  logic [1:0]                    stage_slot;
  logic [RING_BITS-1:0]          stage_index;
  logic                          stage_read;
  logic                          stage_address_write;
  logic                          stage_data_write;
  logic [3:0]                    stage_keep;
  logic [127:0]                  stage_data;
  logic                          read_busy;
  logic                          address_busy;
  logic                          data_busy;

  // write-back assembly
  logic                          write_back_lock;
  logic [1:0]                    write_back_slice;
  logic                          write_back_real;
  logic [127:0]                  write_low;
  logic [127:0]                  write_high;
  logic                          low_load;
  logic                          beat_load;
  logic                          write_low_clk;
  logic                          write_beat_clk;

  // segment address
  logic [63:6]                   base_q;
  logic                          base_carry;
  logic [23:0]                   base_middle_next;
  logic [47:0]                   base_high_next;
  logic [10:0]                   segment_low;
  logic [63:0]                   segment_address;

  // AXI registers
  logic                          read_load;
  logic                          address_load;
  logic                          data_load;
  logic                          read_address_clk;
  logic                          write_address_clk;
  logic                          rvalid_pin;
  logic                          rready_sampled;
  logic [255:0]                  rdata_pin;
  logic [1:0]                    rresp_pin;
  logic                          rlast_pin;
  logic                          bvalid_pin;
  logic                          bready_sampled;
  logic [1:0]                    bresp_pin;
  logic                          read_take;
  logic                          write_response_take;
  logic                          read_beat;

  // read rings, one entry and one staging slot a segment read
  logic [3:0][RING_BITS:0]       alloc_pointer;
  logic [3:0][RING_BITS:0]       read_pointer;
  logic [3:0][RING_BITS-1:0]     fill_pointer;
  logic [3:0][RING_BITS-1:0]     alloc_index;
  logic [3:0][RING_BITS-1:0]     read_index;
  logic [4*RING-1:0]             filled;
  logic [4:0]                    ring_tracker [4][RING];
  logic [3:0]                    ring_space;
  logic [3:0]                    ring_empty;
  logic [1:0]                    read_order [ORDER];
  logic [ORDER_BITS-1:0]         order_head;
  logic [ORDER_BITS-1:0]         order_tail;
  logic [1:0]                    fill_slice;
  logic [RING_BITS-1:0]          fill_slot;
  logic                          segment_end;

  // outstanding writes in AXI order, and the completions owed to each slice
  logic [1:0]                    write_slice [WRITES];
  logic [4:0]                    write_tracker [WRITES];
  logic [3:0]                    write_head;
  logic [3:0]                    write_tail;
  logic [4:0]                    write_count;
  logic                          write_push;
  logic                          write_room;
  logic [3:0][TRACKERS-1:0]      done_owed;
  logic [3:0]                    done_ready;
  logic [3:0][4:0]               done_tracker;

  // segment streaming
  logic [3:0]                    ready_sampled;
  logic [3:0]                    sent_once;
  logic [3:0]                    sent_twice;
  logic [3:0]                    send_allowed;
  logic [3:0]                    active;
  logic [3:0][1:0]               beat_slot;
  logic [3:0][1:0]               next_slot;
  logic [1:0]                    slot_now;
  logic [3:0]                    next_ram;
  logic                          pick_ram;
  logic [3:0]                    head_filled;
  logic [3:0]                    stream_want;
  logic [3:0]                    stream_pick;
  logic [1:0]                    pick_index;
  logic [1:0]                    last_pick;
  logic                          pick;
  logic                          beat_valid;
  logic [1:0]                    beat_slice;
  logic [1:0]                    beat_slot_read;
  logic [3:0]                    inflight;
  logic [3:0]                    emit_data;
  logic [3:0]                    emit_error;
  logic [3:0]                    emit_write;
  logic [3:0]                    response_clk;
  logic [255:0]                  beat_word;
  logic [127:0]                  beat_data;

  // staging RAM ports
  logic [1:0][BANKS-1:0]         ram_write;
  logic [1:0][BANKS-1:0]         ram_read;
  logic [SLOT_BITS-1:0]          write_address;
  logic [SLOT_BITS-1:0]          read_address;
  logic [1:0][BANKS-1:0][255:0]  bank_rdata;
  logic [1:0][BANKS-1:0]         bank_fail;
  logic [1:0][255:0]             ram_rdata;

  // spine input registers and request queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= '0;
    end else begin
      ready_sampled <= mrsp_ready;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_queue
    rmc_receive_queue #(
      .WIDTH(REQUEST_BITS),
      .DEPTH(3),
      .BYPASS(1'b0),
      .HEAD_BITS(4)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .link_valid(mreq_valid[s]),
      .link_data({mreq_op[s], mreq_slot[s], mreq_set[s], mreq_tracker[s], mreq_keep[s], mreq_data[s]}),
      .link_ready(mreq_ready[s]),
      .out_valid(queue_valid[s]),
      .out_ready(grant[s]),
      .out_data(queue_data[s]),
      .out_head({head_op[s], head_slot[s]}),
      .empty(queue_empty[s])
    );

    assign {head_set[s], head_tracker[s], head_keep[s], head_data[s]} = queue_data[s][REQUEST_BITS-5:0];
  end

  // which heads can go now; every AXI register is free only when nothing waits for it
  assign read_busy = m_axi_arvalid || (stage_valid && stage_read);
  assign address_busy = m_axi_awvalid || (stage_valid && stage_address_write);
  assign data_busy = m_axi_wvalid || (stage_valid && stage_data_write);
  assign write_room = write_count < 5'(WRITES - 1);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ring_space[s] = (alloc_pointer[s] - read_pointer[s]) != (RING_BITS + 1)'(RING);
      ring_empty[s] = alloc_pointer[s] == read_pointer[s];
      case (head_op[s])
        MREQ_READ: begin
          takeable[s] = queue_valid[s] && !read_busy && ring_space[s];
        end
        MREQ_SPILL: begin
          takeable[s] = queue_valid[s] && !write_back_lock && !address_busy && !data_busy && write_room;
        end
        default: begin
          if (head_slot[s] == 2'd0) begin
            takeable[s] = queue_valid[s] && !write_back_lock && !address_busy && !data_busy && write_room;
          end else begin
            takeable[s] = queue_valid[s] && write_back_lock && (write_back_slice == 2'(s)) && !data_busy;
          end
        end
      endcase
    end
  end

  always_comb begin
    grant = '0;
    grant_index = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (takeable[2'(last_grant + 2'(step))]) begin
        grant = '0;
        grant[2'(last_grant + 2'(step))] = 1'b1;
        grant_index = 2'(last_grant + 2'(step));
      end
    end
  end

  assign take = grant != 4'd0;
  assign take_op = head_op[grant_index];
  assign take_slot = head_slot[grant_index];
  assign take_keep = head_keep[grant_index];
  assign take_data = head_data[grant_index];
  assign take_spill = take && (take_op == MREQ_SPILL);
  assign take_write_back = take && (take_op == MREQ_WRITE_BACK);

  // request stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      stage_valid <= 1'b0;
      write_back_lock <= 1'b0;
    end else begin
      if (take) begin
        last_grant <= grant_index;
      end
      stage_valid <= take;
      if (take_write_back) begin
        write_back_lock <= take_slot != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slice <= grant_index;
    stage_op <= take_op;
    stage_set <= head_set[grant_index];
    stage_tracker <= head_tracker[grant_index];
    stage_slot <= take_slot;
    stage_index <= alloc_index[grant_index];
    stage_read <= take_op == MREQ_READ;
    stage_address_write <= (take_op == MREQ_SPILL) || ((take_op == MREQ_WRITE_BACK) && (take_slot == 2'd0));
    stage_data_write <= (take_op == MREQ_SPILL) || ((take_op == MREQ_WRITE_BACK) && take_slot[0]);
    stage_keep <= take_keep;
    stage_data <= take_data;
    if (take_write_back && (take_slot == 2'd0)) begin
      write_back_slice <= grant_index;
    end
  end

  // write data register: a write-back assembles each beat in it, even slot low and odd slot high, and the beat
  // is raised a cycle after its odd slot, with its address. the halves load from the request stage, a cycle after
  // the grant, so that the grant's arbitration and data select end in the stage registers beside the queues, and the
  // write data registers take their clock gates' enables from registers. m_axi_wvalid rises in the same cycle as
  // the beat's data: the beat's stage loads both
  assign low_load = stage_valid
                 && ((stage_op == MREQ_SPILL) || ((stage_op == MREQ_WRITE_BACK) && !stage_slot[0]));
  assign beat_load = stage_valid && stage_data_write;

  rmc_clock_gate u_write_low_gate (
    .clk(clk),
    .enable(low_load),
    .test_enable(scan_en),
    .gated_clk(write_low_clk)
  );

  rmc_clock_gate u_write_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(write_beat_clk)
  );

  always_ff @(posedge write_low_clk) begin
    write_low <= stage_data;
  end

  always_ff @(posedge write_beat_clk) begin
    write_high <= stage_data;
    if (stage_op == MREQ_SPILL) begin
      m_axi_wstrb <= stage_slot[0] ? {{16{1'b1}}, {16{1'b0}}} : {{16{1'b0}}, {16{1'b1}}};
      m_axi_wlast <= 1'b1;
    end else begin
      m_axi_wstrb <= stage_slot[1] ? {{16{stage_keep[3]}}, {16{stage_keep[2]}}}
                                   : {{16{stage_keep[1]}}, {16{stage_keep[0]}}};
      m_axi_wlast <= stage_slot[1];
    end
  end

  assign m_axi_wdata = {write_high, write_low};

  // segment address: OVF_BASE + (slice x 256 + set) x 64
  // OVF_BASE is written only while the engine is disabled and idle, and each write starts a clear of 256 cycles in
  // which no request is made (Register map). The list fetch takes it into a register of its own, beside its
  // address logic, and forms the carry into bit 16 over two further cycles: base_high_next is base_q[63:16] + 1
  // from the third cycle after a write. The check below holds every request to a base that has stood for 3 cycles
  always_ff @(posedge clk) begin
    base_q <= base;
    base_carry <= &base_q[39:16];
    base_middle_next <= base_q[39:16] + 24'd1;
    base_high_next <= {base_q[63:40] + 24'(base_carry), base_middle_next};
  end

  assign segment_low = {1'b0, base_q[15:6]} + {1'b0, stage_slice, stage_set};
  assign segment_address = {segment_low[10] ? base_high_next : base_q[63:16], segment_low[9:0], 6'd0};

  // AXI request registers; a new request waits until the previous one has gone
  assign read_load = stage_valid && stage_read && !fatal;
  assign address_load = stage_valid && stage_address_write && !fatal;
  assign data_load = stage_valid && stage_data_write && (stage_op == MREQ_SPILL ? !fatal : write_back_real);
  assign write_push = stage_valid && stage_address_write;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_arvalid <= read_load || (m_axi_arvalid && !m_axi_arready);
      m_axi_awvalid <= address_load || (m_axi_awvalid && !m_axi_awready);
      m_axi_wvalid <= data_load || (m_axi_wvalid && !m_axi_wready);
      m_axi_rready <= 1'b1;
      m_axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_real <= 1'b0;
    end else begin
      if (stage_valid && (stage_op == MREQ_WRITE_BACK) && (stage_slot == 2'd0)) begin
        write_back_real <= !fatal;
      end
    end
  end

  rmc_clock_gate u_read_address_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    m_axi_araddr <= segment_address;
  end

  rmc_clock_gate u_write_address_gate (
    .clk(clk),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    m_axi_awaddr <= {segment_address[63:6], (stage_op == MREQ_SPILL) && stage_slot[1], 5'd0};
    m_axi_awlen <= (stage_op == MREQ_SPILL) ? 8'd0 : 8'd1;
  end

  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;

  // response port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_pin <= 1'b0;
      rready_sampled <= 1'b0;
      bvalid_pin <= 1'b0;
      bready_sampled <= 1'b0;
    end else begin
      rvalid_pin <= m_axi_rvalid;
      rready_sampled <= m_axi_rready;
      bvalid_pin <= m_axi_bvalid;
      bready_sampled <= m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    rdata_pin <= m_axi_rdata;
    rresp_pin <= m_axi_rresp;
    rlast_pin <= m_axi_rlast;
    bresp_pin <= m_axi_bresp;
  end

  assign read_take = rvalid_pin && rready_sampled;
  assign write_response_take = bvalid_pin && bready_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal <= 1'b0;
      read_beat <= 1'b0;
    end else begin
      if ((read_take && (rresp_pin != 2'b00)) || (write_response_take && (bresp_pin != 2'b00))) begin
        fatal <= 1'b1;
      end
      if (read_take) begin
        read_beat <= !rlast_pin;
      end
    end
  end

  // read order and read rings, entry i of a ring staged in slot i of its slice
  for (genvar s = 0; s < 4; s++) begin : g_ring
    assign alloc_index[s] = alloc_pointer[s][RING_BITS-1:0];
    assign read_index[s] = read_pointer[s][RING_BITS-1:0];
  end

  assign fill_slice = read_order[order_head];
  assign fill_slot = fill_pointer[fill_slice];
  assign segment_end = read_take && rlast_pin;

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_order[order_tail] <= stage_slice;
    end
    for (int s = 0; s < 4; s++) begin
      if (grant[s] && (head_op[s] == MREQ_READ)) begin
        ring_tracker[s][alloc_index[s]] <= head_tracker[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      alloc_pointer <= '0;
      read_pointer <= '0;
      fill_pointer <= '0;
      filled <= '0;
    end else begin
      if (read_load) begin
        order_tail <= order_tail + 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (grant[s] && (head_op[s] == MREQ_READ)) begin
          alloc_pointer[s] <= alloc_pointer[s] + 1'b1;
        end
      end

      // a read that meets the fatal flag is answered from the ring without a burst
      if (stage_valid && stage_read && fatal) begin
        filled[{stage_slice, stage_index}] <= 1'b1;
      end
      if (segment_end) begin
        filled[{fill_slice, fill_slot}] <= 1'b1;
        fill_pointer[fill_slice] <= fill_slot + 1'b1;
        order_head <= order_head + 1'b1;
      end

      for (int s = 0; s < 4; s++) begin
        if ((emit_data[s] && (beat_slot_read == 2'd3)) || emit_error[s]) begin
          filled[{2'(s), read_index[s]}] <= 1'b0;
          read_pointer[s] <= read_pointer[s] + 1'b1;
        end
      end
    end
  end

  // outstanding writes. A write holds a place under the cap from its address to its response, and its
  // completion then waits for its own slice alone, so that a slice that takes no response holds no other
  // slice's writes. Each write holds its tracker until the completion, so a slice is owed one at most a tracker.
  // A write after the fatal flag has no burst and is owed at once
  always_ff @(posedge clk) begin
    if (address_load) begin
      write_slice[write_tail] <= stage_slice;
      write_tracker[write_tail] <= stage_tracker;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      done_owed <= '0;
    end else begin
      if (address_load) begin
        write_tail <= write_tail + 4'd1;
      end
      if (write_response_take && (write_count != 5'd0)) begin
        write_head <= write_head + 4'd1;
      end
      write_count <= write_count + 5'(address_load) - 5'(write_response_take && (write_count != 5'd0));

      for (int s = 0; s < 4; s++) begin
        if (emit_write[s]) begin
          done_owed[s][OWED_BITS'(done_tracker[s])] <= 1'b0;
        end
      end
      if (write_response_take && (write_count != 5'd0)) begin
        done_owed[write_slice[write_head]][OWED_BITS'(write_tracker[write_head])] <= 1'b1;
      end
      if (write_push && fatal) begin
        done_owed[stage_slice][OWED_BITS'(stage_tracker)] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      done_ready[s] = done_owed[s] != '0;
      done_tracker[s] = 5'd0;
      for (int t = TRACKERS - 1; t >= 0; t--) begin
        if (done_owed[s][t]) begin
          done_tracker[s] = 5'(t);
        end
      end
    end
  end

  // segment streaming, one staging read a cycle and one beat in flight a slice
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      inflight[s] = beat_valid && (beat_slice == 2'(s));
      slot_now = active[s] ? beat_slot[s] : 2'd0;
      next_slot[s] = slot_now;
      next_ram[s] = slot_now[1];
      head_filled[s] = filled[{2'(s), read_index[s]}];
      stream_want[s] = ready_sampled[s] && !inflight[s] && (active[s] || (head_filled[s] && !fatal))
                       && !(read_take && (read_beat == slot_now[1]));
      send_allowed[s] = ready_sampled[s] && !(mrsp_valid[s] && sent_once[s] && sent_twice[s]);
      emit_data[s] = inflight[s] && send_allowed[s];
      emit_error[s] = send_allowed[s] && !inflight[s] && !active[s] && head_filled[s] && fatal;
      emit_write[s] = done_ready[s] && send_allowed[s] && !inflight[s] && !active[s] && !emit_error[s];
    end
  end

  always_comb begin
    stream_pick = '0;
    pick_index = last_pick;
    for (int step = 4; step >= 1; step--) begin
      if (stream_want[2'(last_pick + 2'(step))]) begin
        stream_pick = '0;
        stream_pick[2'(last_pick + 2'(step))] = 1'b1;
        pick_index = 2'(last_pick + 2'(step));
      end
    end
  end

  assign pick = stream_pick != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 2'd3;
      beat_valid <= 1'b0;
      active <= '0;
      beat_slot <= '0;
    end else begin
      if (pick) begin
        last_pick <= pick_index;
        active[pick_index] <= 1'b1;
      end
      beat_valid <= pick;
      for (int s = 0; s < 4; s++) begin
        if (emit_data[s]) begin
          beat_slot[s] <= beat_slot_read + 2'd1;
          if (beat_slot_read == 2'd3) begin
            active[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_slice <= pick_index;
    beat_slot_read <= next_slot[pick_index];
  end

  // staging RAMs: beat 0 of a segment in RAM 0, beat 1 in RAM 1, above 16 trackers slices 2 and 3 in a second
  // bank; R writes take precedence
  assign write_address = {fill_slice, fill_slot};
  assign read_address = {pick_index, read_index[pick_index]};
  assign pick_ram = next_ram[pick_index];

  for (genvar i = 0; i < 2; i++) begin : g_staging
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign ram_write[i][b] = read_take && (read_beat == 1'(i)) && (BANKS == 1 || write_address[SLOT_BITS-1] == 1'(b));
      assign ram_read[i][b] = pick && (pick_ram == 1'(i)) && (BANKS == 1 || read_address[SLOT_BITS-1] == 1'(b));

      rmc_sram_64x256 u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .ce(ram_write[i][b] || ram_read[i][b]),
        .we(ram_write[i][b]),
        .addr(ram_write[i][b] ? write_address[5:0] : read_address[5:0]),
        .wdata(rdata_pin),
        .rdata(bank_rdata[i][b]),
        .bist_run(bist_run),
        .bist_op(bist_op),
        .bist_address(bist_address),
        .bist_background(bist_background),
        .bist_compare(bist_compare),
        .bist_fail(bank_fail[i][b])
      );
    end

    assign ram_rdata[i] = bank_rdata[i][BANKS == 1 ? 0 : beat_slice[1]];
    assign bist_fail[i] = |bank_fail[i];
  end

  assign beat_word = ram_rdata[beat_slot_read[1]];
  assign beat_data = beat_slot_read[0] ? beat_word[255:128] : beat_word[127:0];

  // spine response registers; the slice's three-entry skid buffer can take at most three of any four
  // consecutive transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrsp_valid <= '0;
      sent_once <= '0;
      sent_twice <= '0;
    end else begin
      mrsp_valid <= emit_data | emit_error | emit_write;
      sent_once <= mrsp_valid;
      sent_twice <= sent_once;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (emit_data[s]) begin
        mrsp_kind[s] <= MRSP_DATA;
        mrsp_tracker[s] <= ring_tracker[s][read_index[s]];
        mrsp_slot[s] <= beat_slot_read;
        mrsp_last[s] <= beat_slot_read == 2'd3;
      end else if (emit_error[s]) begin
        mrsp_kind[s] <= MRSP_ERROR;
        mrsp_tracker[s] <= ring_tracker[s][read_index[s]];
        mrsp_slot[s] <= 2'd0;
        mrsp_last[s] <= 1'b1;
      end else if (emit_write[s]) begin
        mrsp_kind[s] <= fatal ? MRSP_ERROR : MRSP_DONE;
        mrsp_tracker[s] <= done_tracker[s];
        mrsp_slot[s] <= 2'd0;
        mrsp_last[s] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_response
    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(emit_data[s]),
      .test_enable(scan_en),
      .gated_clk(response_clk[s])
    );

    always_ff @(posedge response_clk[s]) begin
      mrsp_data[s] <= beat_data;
    end
  end

  assign empty = (queue_empty == 4'hf) && !stage_valid && !m_axi_arvalid
                 && !m_axi_awvalid && !m_axi_wvalid && (ring_empty == 4'hf) && (write_count == 5'd0) && (done_owed == '0)
                 && !write_back_lock && !beat_valid && (mrsp_valid == 4'd0);

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // a write's completion is owed once, and a response answers a write
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(write_response_take && (write_count == 5'd0)))
        else $error("list fetch write response with no write outstanding");
      assert (!(write_response_take && (write_count != 5'd0) && done_owed[write_slice[write_head]][OWED_BITS'(write_tracker[write_head])]))
        else $error("list fetch completion owed twice to one tracker");
      assert (!(write_push && fatal && done_owed[stage_slice][OWED_BITS'(stage_tracker)]))
        else $error("list fetch completion owed twice to one tracker");
    end
  end

  // a request's address is formed from a base that has stood long enough for both base registers
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && stage_valid && (stage_read || stage_address_write)) begin
      assert ((base_q == base) && (base_high_next == base_q[63:16] + 48'd1))
        else $error("list fetch address from a base that has not settled");
    end
  end

endmodule
