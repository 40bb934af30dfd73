module rmc_slice #(
  parameter int MISS_TRACKERS = rmc_slice_pkg::MISS_TRACKERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // operations from the dispatch queue
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_op,
  input  logic [6:0]   req_rob,
  input  logic [127:0] req_data,

  // completions and posting records
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [6:0]   rsp_rob,
  output logic [63:0]  rsp_data,

  // host memory requests
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [1:0]   mreq_op,
  output logic [7:0]   mreq_set,
  output logic [4:0]   mreq_tracker,
  output logic [1:0]   mreq_slot,
  output logic [3:0]   mreq_keep,
  output logic [127:0] mreq_data,

  // host memory responses
  input  logic         mrsp_valid,
  output logic         mrsp_ready,
  input  logic [1:0]   mrsp_kind,
  input  logic [4:0]   mrsp_tracker,
  input  logic [1:0]   mrsp_slot,
  input  logic         mrsp_last,
  input  logic [127:0] mrsp_data,

  // BIST broadcast
  input  logic         bist_run,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_compare,
  output logic [4:0]   bist_fail,

  // configuration, static between clears
  input  logic [7:0]   cfg_seed,
  input  logic         cfg_clear,
  input  logic         cfg_fatal,

  // diversion release
  input  logic         rel_valid,
  input  logic [7:0]   rel_set,
  input  logic [5:0]   rel_count,

  // status
  output logic         stat_idle,
  output logic         stat_clearing,
  output logic         stat_hold,
  output logic         stat_post_done
);

  import rmc_pkg::*;
  import rmc_slice_pkg::*;

  localparam int TRACKER_BITS = $clog2(MISS_TRACKERS);

  // tracker numbers are five bits at the ports, and the hold at 32 is sized for 24 trackers
  if (MISS_TRACKERS < 8 || MISS_TRACKERS > 24) begin : g_tracker_range
    $error("MISS_TRACKERS must be 8 to 24");
  end

  // port registers
  logic         reset_n;
  logic         rsp_unused;
  logic         bist_run_q;
  logic [1:0]   bist_op_q;
  logic [7:0]   bist_address_q;
  logic         bist_background_q;
  logic         bist_compare_q;
  logic [4:0]   bist_fail_next;
  logic [7:0]   seed_q;
  logic         clear_q;
  logic         fatal_q;
  logic         release_port_valid;
  logic [7:0]   release_port_set;
  logic [5:0]   release_port_count;

  // pending release
  logic         release_valid;
  logic [7:0]   release_set;
  logic [5:0]   release_count;
  logic         release_take;

  // request side
  logic         request_valid;
  logic         request_take;
  logic         request_posting;
  logic [7:0]   request_fold;
  logic [127:0] request_data;

  // pipeline
  logic                clearing;
  logic                hold;
  operation_t          inject;
  logic                inject_take;
  logic                tag_ce;
  logic                tag_we;
  logic [7:0]          tag_address;
  logic [127:0]        tag_wdata;
  logic [127:0]        tag_rdata;
  logic                tag_push;
  logic [TAG_BITS-1:0] tag_push_word;
  logic [3:0]          tag_push_ways;
  logic [3:0]          tag_push_fp_equal;
  logic [7:0]          state_read_set;
  set_state_t          state_read;
  logic                state_write;
  set_state_t          state_write_data;
  logic                state_pending;
  logic [7:0]          state_pending_set;
  set_state_t          state_pending_data;
  logic [3:0]          data_read;
  logic [3:0]          data_write_b;
  logic [7:0]          data_set_b;
  logic [127:0]        data_wdata_b;
  logic [3:0]          data_write;
  logic [127:0]        data_wdata [4];
  logic [127:0]        data_rdata [4];
  logic                data_writer;
  logic [7:0]          stage_b_set;
  logic [23:0]         stage_b_fp;
  operation_t          stage_c;
  logic [TAG_BITS-1:0] stage_c_word;
  logic [3:0]          stage_c_candidate;
  logic [3:0]          stage_c_older [4];
  set_state_t          stage_c_state;
  logic [3:0]          stage_c_slot_match;
  logic [1:0]          stage_c_way;
  logic                stage_c_way_valid;
  logic                stage_c_late_write;
  logic                pipe_busy;

  // decisions of stage C
  logic                response_valid;
  logic [6:0]          response_rob;
  logic [63:0]         response_data;
  logic                response_room;
  logic                post_done;
  logic                alloc_store;
  logic                alloc_valid;
  logic [2:0]          alloc_job;
  logic [2:0]          alloc_state;
  logic                alloc_pred_valid;
  logic [1:0]          alloc_slot;
  logic                alloc_has_key;
  logic                alloc_cached;
  logic                update_valid;
  logic [4:0]          update_tracker;
  logic                update_free;
  logic [2:0]          update_job;
  logic [2:0]          update_state;
  logic [1:0]          update_slot;
  logic                credit_valid;
  logic                segment_release;
  logic                segment_store_posting;
  logic                write_back_start;
  logic [1:0]          write_back_index [4];
  logic [3:0]          write_back_keep;

  // trackers
  logic                owned;
  logic                key_match;
  logic                tail_freeing;
  logic                tracker_room;
  logic                tracker_busy;
  logic                event_valid;
  logic [1:0]          event_kind;
  logic                event_last;
  logic [4:0]          event_tracker;
  logic                tracker_request_free;
  logic                tracker_request_valid;
  logic [1:0]          tracker_request_op;
  logic [7:0]          tracker_request_set;
  logic [4:0]          tracker_request_id;
  logic [1:0]          tracker_request_slot;
  logic [127:0]        tracker_request_data;

  // segment buffer
  logic [127:0]        segment [4];
  logic                request_free;
  logic                write_back_pending;
  logic                write_back_valid;
  logic [7:0]          write_back_set;
  logic [4:0]          write_back_tracker;
  logic [1:0]          write_back_slot;
  logic [3:0]          write_back_request_keep;
  logic [127:0]        write_back_data;
  logic                segment_busy;
  logic                output_busy;
  logic [63:0]         output_data;
  logic [4:0]          output_tracker;

  // reset, configuration, release and BIST registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_q <= 1'b0;
      fatal_q <= 1'b0;
      release_port_valid <= 1'b0;
      bist_run_q <= 1'b0;
      bist_op_q <= BIST_IDLE;
    end else begin
      clear_q <= cfg_clear;
      fatal_q <= cfg_fatal;
      release_port_valid <= rel_valid;
      bist_run_q <= bist_run;
      bist_op_q <= bist_op;
    end
  end

  always_ff @(posedge clk) begin
    seed_q <= cfg_seed;
    release_port_set <= rel_set;
    release_port_count <= rel_count;
    bist_address_q <= bist_address;
    bist_background_q <= bist_background;
    bist_compare_q <= bist_compare;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= 5'd0;
    end else begin
      bist_fail <= bist_fail_next;
    end
  end

  // a release during a clear is dropped
  always_ff @(posedge clk) begin
    if (!reset_n || clear_q || clearing) begin
      release_valid <= 1'b0;
    end else if (release_port_valid) begin
      release_valid <= 1'b1;
    end else if (release_take) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_port_valid) begin
      release_set <= release_port_set;
      release_count <= release_port_count;
    end
  end

  rmc_slice_input u_input (
    .clk(clk),
    .rst_n(reset_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_rob(req_rob),
    .req_data(req_data),
    .op_valid(request_valid),
    .op_take(request_take),
    .op_posting(request_posting),
    .op_fold(request_fold),
    .op_data(request_data)
  );

  rmc_slice_tag_pipe u_tag_pipe (
    .clk(clk),
    .rst_n(reset_n),
    .seed(seed_q),
    .clear_start(clear_q),
    .bist(bist_run_q),
    .clearing(clearing),
    .hold(hold),
    .tracker_room(tracker_room),
    .response_room(response_room),
    .request_valid(request_valid),
    .request_posting(request_posting),
    .request_fold(request_fold),
    .request_data(request_data),
    .request_take(request_take),
    .release_valid(release_valid),
    .release_set(release_set),
    .release_count(release_count),
    .release_take(release_take),
    .inject(inject),
    .inject_take(inject_take),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_address(tag_address),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .tag_push(tag_push),
    .tag_push_word(tag_push_word),
    .tag_push_ways(tag_push_ways),
    .tag_push_fp_equal(tag_push_fp_equal),
    .state_read_set(state_read_set),
    .state_read(state_read),
    .state_write(state_write),
    .state_write_data(state_write_data),
    .state_pending(state_pending),
    .state_pending_set(state_pending_set),
    .state_pending_data(state_pending_data),
    .data_read(data_read),
    .data_write(data_write_b),
    .data_set(data_set_b),
    .data_wdata(data_wdata_b),
    .segment(segment),
    .credit_valid(credit_valid),
    .stage_b_set(stage_b_set),
    .stage_b_fp(stage_b_fp),
    .stage_c(stage_c),
    .stage_c_word(stage_c_word),
    .stage_c_candidate(stage_c_candidate),
    .stage_c_older(stage_c_older),
    .stage_c_state(stage_c_state),
    .stage_c_slot_match(stage_c_slot_match),
    .stage_c_way(stage_c_way),
    .stage_c_way_valid(stage_c_way_valid),
    .stage_c_late_write(stage_c_late_write),
    .busy(pipe_busy)
  );

  rmc_slice_set_state u_set_state (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .clear(clear_q),
    .read_set(state_read_set),
    .read_state(state_read),
    .write_valid(state_write),
    .write_set(stage_c.set),
    .write_state(state_write_data),
    .pending_valid(state_pending),
    .pending_set(state_pending_set),
    .pending_state(state_pending_data),
    .hold(hold)
  );

  rmc_slice_match u_match (
    .fatal(fatal_q),
    .stage_c(stage_c),
    .word(stage_c_word),
    .candidate(stage_c_candidate),
    .older(stage_c_older),
    .state(stage_c_state),
    .slot_match(stage_c_slot_match),
    .way(stage_c_way),
    .way_valid(stage_c_way_valid),
    .data_rdata(data_rdata),
    .segment(segment),
    .next_fp(stage_b_fp),
    .owned(owned),
    .key_match(key_match),
    .tail_freeing(tail_freeing),
    .state_write(state_write),
    .state_write_data(state_write_data),
    .tag_push(tag_push),
    .tag_push_word(tag_push_word),
    .tag_push_ways(tag_push_ways),
    .tag_push_fp_equal(tag_push_fp_equal),
    .data_write(data_write),
    .data_wdata(data_wdata),
    .response_valid(response_valid),
    .response_rob(response_rob),
    .response_data(response_data),
    .post_done(post_done),
    .alloc_store(alloc_store),
    .alloc_valid(alloc_valid),
    .alloc_job(alloc_job),
    .alloc_state(alloc_state),
    .alloc_pred_valid(alloc_pred_valid),
    .alloc_slot(alloc_slot),
    .alloc_has_key(alloc_has_key),
    .alloc_cached(alloc_cached),
    .update_valid(update_valid),
    .update_tracker(update_tracker),
    .update_free(update_free),
    .update_job(update_job),
    .update_state(update_state),
    .update_slot(update_slot),
    .credit_valid(credit_valid),
    .segment_release(segment_release),
    .segment_store_posting(segment_store_posting),
    .write_back_start(write_back_start),
    .write_back_index(write_back_index),
    .write_back_keep(write_back_keep)
  );

  rmc_slice_trackers #(
    .MISS_TRACKERS(MISS_TRACKERS)
  ) u_trackers (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .next_set(stage_b_set),
    .lookup_fp(stage_c.fp),
    .owned(owned),
    .key_match(key_match),
    .tail_freeing(tail_freeing),
    .room(tracker_room),
    .admit(request_take),
    .alloc_store(alloc_store),
    .alloc_valid(alloc_valid),
    .alloc_job(alloc_job),
    .alloc_state(alloc_state),
    .alloc_pred_valid(alloc_pred_valid),
    .alloc_slot(alloc_slot),
    .alloc_has_key(alloc_has_key),
    .alloc_cached(alloc_cached),
    .alloc_set(stage_c.set),
    .alloc_fp(stage_c.fp),
    .alloc_payload(stage_c.payload),
    .update_valid(update_valid),
    .update_tracker(update_tracker),
    .update_free(update_free),
    .update_job(update_job),
    .update_state(update_state),
    .update_slot(update_slot),
    .credit_valid(credit_valid),
    .credit_set(stage_c.set),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_last(event_last),
    .event_tracker(event_tracker),
    .inject(inject),
    .inject_take(inject_take),
    .request_free(tracker_request_free),
    .request_valid(tracker_request_valid),
    .request_op(tracker_request_op),
    .request_set(tracker_request_set),
    .request_tracker(tracker_request_id),
    .request_slot(tracker_request_slot),
    .request_data(tracker_request_data),
    .busy(tracker_busy)
  );

  rmc_slice_segment u_segment (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .mrsp_valid(mrsp_valid),
    .mrsp_ready(mrsp_ready),
    .mrsp_kind(mrsp_kind),
    .mrsp_tracker(mrsp_tracker),
    .mrsp_slot(mrsp_slot),
    .mrsp_last(mrsp_last),
    .mrsp_data(mrsp_data),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_last(event_last),
    .event_tracker(event_tracker),
    .segment(segment),
    .release_buffer(segment_release),
    .store_posting(segment_store_posting),
    .posting(stage_c.payload),
    .write_back_start(write_back_start),
    .write_back_index(write_back_index),
    .write_back_keep(write_back_keep),
    .write_back_set(stage_c.set),
    .write_back_tracker(stage_c.tracker),
    .request_free(request_free),
    .write_back_pending(write_back_pending),
    .write_back_valid(write_back_valid),
    .write_back_request_set(write_back_set),
    .write_back_request_tracker(write_back_tracker),
    .write_back_slot(write_back_slot),
    .write_back_request_keep(write_back_request_keep),
    .write_back_data(write_back_data),
    .busy(segment_busy)
  );

  assign tracker_request_free = request_free && !write_back_pending;

  rmc_slice_output u_output (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .response_push(response_valid),
    .response_rob(response_rob),
    .response_data(response_data),
    .response_room(response_room),
    .request_free(request_free),
    .write_back_valid(write_back_valid),
    .write_back_set(write_back_set),
    .write_back_tracker(write_back_tracker),
    .write_back_slot(write_back_slot),
    .write_back_keep(write_back_request_keep),
    .write_back_data(write_back_data),
    .tracker_valid(tracker_request_valid),
    .tracker_op(tracker_request_op),
    .tracker_set(tracker_request_set),
    .tracker_id(tracker_request_id),
    .tracker_slot(tracker_request_slot),
    .tracker_data(tracker_request_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_rob(rsp_rob),
    .rsp_data(output_data),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_op(mreq_op),
    .mreq_set(mreq_set),
    .mreq_tracker(output_tracker),
    .mreq_slot(mreq_slot),
    .mreq_keep(mreq_keep),
    .mreq_data(mreq_data),
    .busy(output_busy)
  );

  // bits that the slice never sets leave as constants, not from registers that start at any value: tracker
  // numbers run to MISS_TRACKERS - 1, result kinds are 1 to 6 (bit 3 clear), and bits 63:60 of a completion
  // record are zero by its format
  assign mreq_tracker = output_tracker & 5'((1 << TRACKER_BITS) - 1);
  assign rsp_data = {4'd0, output_data[59:4], 1'b0, output_data[2:0]};

  // RAMs
  rmc_sram_256x128 u_tag_ram (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_address),
    .wdata(tag_wdata),
    .rdata(tag_rdata),
    .bist_run(bist_run_q),
    .bist_op(bist_op_q),
    .bist_address(bist_address_q),
    .bist_background(bist_background_q),
    .bist_compare(bist_compare_q),
    .bist_fail(bist_fail_next[0])
  );

  // stage B reads or writes, and a completion or a posting that found its set full writes in stage C, which
  // leaves stage B empty
  assign data_writer = stage_c.valid && stage_c_late_write;

  for (genvar w = 0; w < 4; w++) begin : g_data_ram
    rmc_sram_256x128 u_data_ram (
      .clk(clk),
      .rst_n(reset_n),
      .scan_mode(scan_mode),
      .ce(data_read[w] || data_write_b[w] || data_write[w]),
      .we(data_write_b[w] || data_write[w]),
      .addr(data_writer ? stage_c.set : data_set_b),
      .wdata(data_writer ? data_wdata[w] : data_wdata_b),
      .rdata(data_rdata[w]),
      .bist_run(bist_run_q),
      .bist_op(bist_op_q),
      .bist_address(bist_address_q),
      .bist_background(bist_background_q),
      .bist_compare(bist_compare_q),
      .bist_fail(bist_fail_next[w+1])
    );
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_idle <= 1'b0;
      stat_clearing <= 1'b0;
      stat_hold <= 1'b0;
      stat_post_done <= 1'b0;
    end else begin
      stat_idle <= !(request_valid || pipe_busy || inject.valid || release_valid || tracker_busy || segment_busy || output_busy || clear_q);
      stat_clearing <= clearing || clear_q;
      stat_hold <= hold;
      stat_post_done <= post_done;
    end
  end

  assign scan_out = 4'd0;

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(|((data_read | data_write_b) & data_write))) else $error("data RAM access in stages B and C in one cycle");
    end
  end

endmodule
