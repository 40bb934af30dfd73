module rmc_slice_trackers
  import rmc_pkg::*;
  import rmc_slice_pkg::*;
#(
  parameter int MISS_TRACKERS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup for stage C, with the set of stage B that moves into stage C at the next edge
  input  logic [7:0]   next_set,
  input  logic [23:0]  lookup_fp,
  output logic         owned,
  output logic         key_match,
  output logic         tail_freeing,
  output logic         room,

  // operation taken into stage A
  input  logic         admit,

  // allocation for a new operation in stage C
  input  logic         alloc_store,
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_job,
  input  logic [2:0]   alloc_state,
  input  logic         alloc_pred_valid,
  input  logic [1:0]   alloc_slot,
  input  logic         alloc_has_key,
  input  logic         alloc_cached,
  input  logic [7:0]   alloc_set,
  input  logic [23:0]  alloc_fp,
  input  logic [127:0] alloc_payload,

  // own tracker of the operation in stage C
  input  logic         update_valid,
  input  logic [4:0]   update_tracker,
  input  logic         update_free,
  input  logic [2:0]   update_job,
  input  logic [2:0]   update_state,
  input  logic [1:0]   update_slot,

  // later hit on a set with chained postings
  input  logic         credit_valid,
  input  logic [7:0]   credit_set,

  // host memory responses
  input  logic         event_valid,
  input  logic [1:0]   event_kind,
  input  logic         event_last,
  input  logic [4:0]   event_tracker,

  // replays and completions to stage A
  output operation_t   inject,
  input  logic         inject_take,

  // segment reads and spills
  input  logic         request_free,
  output logic         request_valid,
  output logic [1:0]   request_op,
  output logic [7:0]   request_set,
  output logic [4:0]   request_tracker,
  output logic [1:0]   request_slot,
  output logic [127:0] request_data,

  output logic         busy
);

  localparam int N = MISS_TRACKERS;
  localparam int INDEX_BITS = $clog2(N);

  logic [2:0]   state [N];
  logic [2:0]   job [N];
  logic         pred_valid [N];
  logic [4:0]   pred [N];
  logic         has_successor [N];
  logic         has_key [N];
  logic         error [N];
  logic         cached [N];
  logic [2:0]   credit [N];
  logic [1:0]   slot [N];
  logic [7:0]   set [N];
  logic [23:0]  fp [N];
  logic [127:0] payload [N];

  logic [N-1:0] is_free;
  logic [N-1:0] store;
  logic [N-1:0] set_match;
  logic [N-1:0] on_set;
  logic [N-1:0] response_freeing;
  logic [N-1:0] pred_freeing;
  logic [N-1:0] inject_ready;
  logic [N-1:0] issue_ready;
  logic [N-1:0] inject_candidate;
  logic [N-1:0] issue_candidate;
  logic [N-1:0] inject_left;
  logic [N-1:0] issue_left;
  logic [N-1:0] picked;
  logic         pick_issue;
  logic [4:0]   free_id;
  logic         free_any;
  logic [4:0]   pick;
  logic [4:0]   tail;
  logic [N-1:0] pick_one_hot;
  logic [2:0]   picked_state;
  logic [2:0]   picked_job;
  logic         picked_error;
  logic         picked_cached;
  logic [2:0]   picked_credit;
  logic [1:0]   picked_slot;
  logic [7:0]   picked_set;
  logic [23:0]  picked_fp;
  logic [127:0] picked_payload;
  logic [N-1:0] has_successor_mask;
  logic         pick_inject;
  logic [N-1:0] tracker_clock;
  logic         inject_clock;
  operation_t   inject_q;
  logic [127:0] inject_payload;
  logic [5:0]   free_total;
  logic         admitted_b;
  logic         admitted_c;
  logic [5:0]   needed;

  // each tracker's set is compared with the next stage C set a cycle ahead, because the compare and the
  // ownership that follows from it feed the tag write that stage B forwards in the same cycle. A tracker whose
  // storage is written at this edge takes stage C's set instead
  for (genvar i = 0; i < N; i++) begin : g_set_match
    assign store[i] = alloc_store && free_id == 5'(i);

    always_ff @(posedge clk) begin
      set_match[i] <= store[i] ? alloc_set == next_set : set[i] == next_set;
    end
  end

  // lookup
  always_comb begin
    owned = 1'b0;
    key_match = 1'b0;
    tail = 5'd0;
    for (int i = 0; i < N; i++) begin
      is_free[i] = state[i] == TRK_FREE;
      on_set[i] = !is_free[i] && set_match[i];
      has_successor_mask[i] = has_successor[i];
      if (on_set[i]) begin
        owned = 1'b1;
        if (has_key[i] && fp[i] == lookup_fp) begin
          key_match = 1'b1;
        end
        if (!has_successor[i]) begin
          tail = 5'(i);
        end
      end
    end
  end

  // frees by host memory responses, the only frees that can meet an allocation that chains
  always_comb begin
    for (int i = 0; i < N; i++) begin
      response_freeing[i] = event_valid && event_tracker == 5'(i) && state[i] == TRK_DONE
                            && (event_kind == MRSP_DONE || event_kind == MRSP_ERROR);
    end
  end

  // predecessor freed in this cycle. The free by stage C follows the data RAM compare, so each predecessor
  // number is matched with stage C's tracker beforehand and the late free only gates the result
  always_comb begin
    for (int i = 0; i < N; i++) begin
      pred_freeing[i] = response_freeing[pred[i][INDEX_BITS-1:0]]
                        || (update_valid && update_free && update_tracker == 5'(pred[i][INDEX_BITS-1:0]));
    end
  end

  assign tail_freeing = |(on_set & ~has_successor_mask & response_freeing);

  always_comb begin
    free_id = 5'd0;
    free_any = 1'b0;
    for (int i = N - 1; i >= 0; i--) begin
      if (is_free[i]) begin
        free_id = 5'(i);
        free_any = 1'b1;
      end
    end
  end

  always_comb begin
    free_total = 6'd0;
    for (int i = 0; i < N; i++) begin
      free_total = free_total + {5'd0, is_free[i]};
    end
  end

  // admission a cycle ahead. Every operation taken and not yet past stage C may still allocate, so room for the
  // next one needs a free tracker beyond all of them, and a free at this edge is left for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted_b <= 1'b0;
      admitted_c <= 1'b0;
    end else begin
      admitted_b <= admit;
      admitted_c <= admitted_b;
    end
  end

  assign needed = 6'd1 + {5'd0, admitted_b} + {5'd0, admitted_c};

  // above 16 trackers no more operations wait behind others than 16 trackers can hold. The operations of one
  // set take their turns one host memory access at a time, so a longer chain only delays the slice's later
  // operations, and the trackers beyond 16 are left for fetches on other sets
  if (N > 16) begin : g_park_limit
    localparam int PARKED = 15;

    logic [5:0] parked_total;
    logic       free_room;
    logic       park_room;

    always_comb begin
      parked_total = 6'd0;
      for (int i = 0; i < N; i++) begin
        parked_total = parked_total + {5'd0, state[i] == TRK_WAIT};
      end
    end

    assign free_room = admit ? free_total > needed : free_total >= needed;
    assign park_room = admit ? parked_total + needed < 6'(PARKED) : parked_total + needed <= 6'(PARKED);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b0;
      end else begin
        room <= free_room && park_room;
      end
    end
  end else begin : g_room
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b0;
      end else begin
        room <= admit ? free_total > needed : free_total >= needed;
      end
    end
  end

  // one replay, completion or memory request a cycle. The lowest candidate of each kind is chosen a cycle
  // ahead, so that the storage read starts from flops
  always_comb begin
    for (int i = 0; i < N; i++) begin
      inject_ready[i] = state[i] == TRK_REPLAY || state[i] == TRK_COMPLETE;
      issue_ready[i] = state[i] == TRK_ISSUE;
    end
  end

  assign pick_inject = (|inject_candidate) && !inject.valid;
  assign pick_issue = !pick_inject && (|issue_candidate) && request_free;
  assign pick_one_hot = pick_inject ? inject_candidate : issue_candidate;
  assign picked = pick_inject ? inject_candidate : (pick_issue ? issue_candidate : '0);
  assign inject_left = inject_ready & ~picked;
  assign issue_left = issue_ready & ~picked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_candidate <= '0;
      issue_candidate <= '0;
    end else begin
      inject_candidate <= inject_left & ~(inject_left - 1'b1);
      issue_candidate <= issue_left & ~(issue_left - 1'b1);
    end
  end

  always_comb begin
    pick = 5'd0;
    picked_state = 3'd0;
    picked_job = 3'd0;
    picked_error = 1'b0;
    picked_cached = 1'b0;
    picked_credit = 3'd0;
    picked_slot = 2'd0;
    picked_set = 8'd0;
    picked_fp = 24'd0;
    picked_payload = 128'd0;
    for (int i = 0; i < N; i++) begin
      pick = pick | (5'(i) & {5{pick_one_hot[i]}});
      picked_state = picked_state | (state[i] & {3{pick_one_hot[i]}});
      picked_job = picked_job | (job[i] & {3{pick_one_hot[i]}});
      picked_error = picked_error | (error[i] & pick_one_hot[i]);
      picked_cached = picked_cached | (cached[i] & pick_one_hot[i]);
      picked_credit = picked_credit | (credit[i] & {3{pick_one_hot[i]}});
      picked_slot = picked_slot | (slot[i] & {2{pick_one_hot[i]}});
      picked_set = picked_set | (set[i] & {8{pick_one_hot[i]}});
      picked_fp = picked_fp | (fp[i] & {24{pick_one_hot[i]}});
      picked_payload = picked_payload | (payload[i] & {128{pick_one_hot[i]}});
    end
  end

  assign request_valid = pick_issue;
  assign request_op = (picked_job == JOB_SPILL) ? MREQ_SPILL : MREQ_READ;
  assign request_set = picked_set;
  assign request_tracker = pick;
  assign request_slot = picked_slot;
  assign request_data = picked_payload;

  // replay and completion register, with a clock gate for the payload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_q.valid <= 1'b0;
    end else if (pick_inject) begin
      inject_q.valid <= 1'b1;
    end else if (inject_take) begin
      inject_q.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_inject) begin
      inject_q.op <= (picked_state == TRK_COMPLETE) ? OP_COMPLETE : ((picked_job == JOB_POSTING) ? OP_POSTING : OP_HEADER);
      inject_q.replay <= 1'b1;
      inject_q.tracker <= pick;
      inject_q.job <= picked_job;
      inject_q.error <= picked_error;
      inject_q.cached <= picked_cached;
      inject_q.credit <= picked_credit;
      if (credit_valid && credit_set == picked_set && picked_job == JOB_POSTING && picked_credit != 3'd7) begin
        inject_q.credit <= picked_credit + 3'd1;
      end
      inject_q.set <= picked_set;
      inject_q.fp <= picked_fp;
    end else if (inject_q.valid && credit_valid && credit_set == inject_q.set && inject_q.op == OP_POSTING && inject_q.credit != 3'd7) begin
      inject_q.credit <= inject_q.credit + 3'd1;
    end
  end

  rmc_clock_gate u_inject_gate (
    .clk(clk),
    .enable(pick_inject),
    .test_enable(scan_en),
    .gated_clk(inject_clock)
  );

  always_ff @(posedge inject_clock) begin
    inject_payload <= picked_payload;
  end

  always_comb begin
    inject = inject_q;
    inject.payload = inject_payload;
  end

  // operation storage, written once at allocation
  for (genvar i = 0; i < N; i++) begin : g_storage
    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(store[i]),
      .test_enable(scan_en),
      .gated_clk(tracker_clock[i])
    );

    logic [7:0]   set_value;
    logic [23:0]  fp_value;
    logic [127:0] payload_value;

    always_ff @(posedge tracker_clock[i]) begin
      set_value <= alloc_set;
      fp_value <= alloc_fp;
      payload_value <= alloc_payload;
    end

    assign set[i] = set_value;
    assign fp[i] = fp_value;
    assign payload[i] = payload_value;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        state[i] <= TRK_FREE;
        job[i] <= JOB_HEADER;
        pred_valid[i] <= 1'b0;
        pred[i] <= 5'd0;
        has_successor[i] <= 1'b0;
        has_key[i] <= 1'b0;
        error[i] <= 1'b0;
        cached[i] <= 1'b0;
        credit[i] <= 3'd0;
        slot[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (credit_valid && on_set[i] && job[i] == JOB_POSTING && credit[i] != 3'd7) begin
          credit[i] <= credit[i] + 3'd1;
        end

        if (alloc_valid && alloc_pred_valid && tail == 5'(i)) begin
          has_successor[i] <= 1'b1;
        end

        if (update_valid && update_tracker == 5'(i)) begin
          state[i] <= update_free ? TRK_FREE : update_state;
          job[i] <= update_job;
          slot[i] <= update_slot;
          error[i] <= 1'b0;
        end else if (alloc_valid && free_id == 5'(i)) begin
          state[i] <= alloc_state;
          job[i] <= alloc_job;
          pred_valid[i] <= alloc_pred_valid;
          pred[i] <= tail;
          has_successor[i] <= 1'b0;
          has_key[i] <= alloc_has_key;
          cached[i] <= alloc_cached;
          error[i] <= 1'b0;
          credit[i] <= 3'd0;
          slot[i] <= alloc_slot;
        end else begin
          case (state[i])
            TRK_WAIT: begin
              if (!pred_valid[i]) begin
                state[i] <= (job[i] == JOB_HEADER || job[i] == JOB_POSTING) ? TRK_REPLAY : TRK_ISSUE;
              end else if (pred_freeing[i]) begin
                pred_valid[i] <= 1'b0;
              end
            end
            TRK_REPLAY, TRK_COMPLETE: begin
              if (picked[i]) begin
                state[i] <= TRK_PIPE;
              end
            end
            TRK_ISSUE: begin
              if (picked[i]) begin
                state[i] <= (job[i] == JOB_SPILL) ? TRK_DONE : TRK_DATA;
              end
            end
            TRK_DATA: begin
              if (event_valid && event_tracker == 5'(i)) begin
                if (event_kind == MRSP_ERROR) begin
                  state[i] <= TRK_COMPLETE;
                  error[i] <= 1'b1;
                end else if (event_kind == MRSP_DATA && event_last) begin
                  state[i] <= TRK_COMPLETE;
                end
              end
            end
            TRK_DONE: begin
              if (response_freeing[i]) begin
                state[i] <= TRK_FREE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < N; i++) begin
      busy = busy || !is_free[i];
    end
  end

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(alloc_valid && !free_any)) else $error("tracker allocated with none free");
    end
  end

endmodule
