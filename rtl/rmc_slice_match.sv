module rmc_slice_match
  import rmc_pkg::*;
  import rmc_slice_pkg::*;
(
  input  logic                fatal,

  // stage C registers
  input  operation_t          stage_c,
  input  logic [TAG_BITS-1:0] word,
  input  logic [3:0]          candidate,
  input  logic [3:0]          older [4],
  input  set_state_t          state,
  input  logic [3:0]          slot_match,

  // data RAM read data and the segment being completed
  input  logic [127:0]        data_rdata [4],
  input  logic [127:0]        segment [4],

  // trackers on the same set
  input  logic                owned,
  input  logic                key_match,
  input  logic                tail_freeing,

  // per-set state write
  output logic                state_write,
  output set_state_t          state_write_data,

  // tag word and data RAM writes at the set of stage C
  output logic                tag_push,
  output logic [TAG_BITS-1:0] tag_push_word,
  output logic [3:0]          data_write,
  output logic [127:0]        data_wdata [4],

  // completion record
  output logic                response_valid,
  output logic [6:0]          response_rob,
  output logic [63:0]         response_data,
  output logic                post_done,

  // tracker allocation for a new operation
  output logic                alloc_valid,
  output logic [2:0]          alloc_job,
  output logic [2:0]          alloc_state,
  output logic                alloc_pred_valid,
  output logic [1:0]          alloc_slot,
  output logic                alloc_has_key,

  // own tracker of a replay or completion
  output logic                update_valid,
  output logic [4:0]          update_tracker,
  output logic                update_free,
  output logic [2:0]          update_job,
  output logic [2:0]          update_state,
  output logic [1:0]          update_slot,

  // later hit on a set with chained postings
  output logic                credit_valid,

  // segment buffer
  output logic                segment_release,
  output logic                segment_store_posting,
  output logic                write_back_start,
  output logic [1:0]          write_back_index [4],
  output logic [3:0]          write_back_keep
);

  logic       is_header;
  logic       is_posting;
  logic       is_release;
  logic       is_complete;
  logic       own;
  logic [6:0] rob;

  // key compare and oldest select
  logic [3:0]  key_equal;
  logic [3:0]  confirmed;
  logic [3:0]  select;
  logic        hit;
  logic [47:0] hit_posting;

  // placement of postings into free ways
  logic [3:0]  free_ways;
  logic [3:0]  first_free;
  logic [3:0]  new_ways;
  logic [2:0]  new_order [4];
  logic [23:0] new_fp [4];
  logic [2:0]  new_source [4];
  logic [3:0]  keep_ways;

  // completion of an overflow segment
  logic [3:0]  present;
  logic [3:0]  found;
  logic        found_any;
  logic [47:0] found_posting;
  logic [2:0]  slot_order [4];
  logic [2:0]  present_count;
  logic        extra;
  logic [2:0]  element_count;
  logic [2:0]  free_count;
  logic [2:0]  moved;
  logic [2:0]  remaining;
  logic [2:0]  way_order [4];
  logic [2:0]  way_source [4];
  logic [3:0]  way_take;
  logic [2:0]  back_source [4];
  logic        back_moves;

  logic [3:0]  live_count;
  logic        list_full;
  logic [3:0]  kind;
  logic [47:0] posting_fields;
  logic        divert_step;

  assign is_header = stage_c.valid && stage_c.op == OP_HEADER;
  assign is_posting = stage_c.valid && stage_c.op == OP_POSTING;
  assign is_release = stage_c.valid && stage_c.op == OP_RELEASE;
  assign is_complete = stage_c.valid && stage_c.op == OP_COMPLETE;

  // a replay heads its chain, so the trackers on its set are all younger
  assign own = owned && !stage_c.replay;
  assign update_tracker = stage_c.tracker;
  assign rob = stage_c.payload[ROB_LSB +: 7];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign key_equal[w] = data_rdata[w][79:0] == stage_c.payload[79:0];
  end

  assign confirmed = candidate & state.live & key_equal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select[i] = confirmed[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && confirmed[j] && !older[i][j]) begin
          select[i] = 1'b0;
        end
      end
    end
  end

  assign hit = |confirmed;

  always_comb begin
    hit_posting = '0;
    for (int w = 0; w < 4; w++) begin
      hit_posting = hit_posting | ({48{select[w]}} & data_rdata[w][127:80]);
    end
  end

  // free ways, oldest overflow postings first
  assign free_ways = ~state.live;
  assign first_free = free_ways & ~(free_ways - 4'd1);

  always_comb begin
    found = 4'd0;
    for (int s = 3; s >= 0; s--) begin
      if (3'(s) < state.overflow && slot_match[s] && stage_c.job == JOB_MISS) begin
        found = 4'd1 << s;
      end
    end
  end

  assign found_any = |found;

  always_comb begin
    found_posting = '0;
    for (int s = 0; s < 4; s++) begin
      found_posting = found_posting | ({48{found[s]}} & segment[s][127:80]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      present[s] = 3'(s) < state.overflow;
    end
    present = present & ~found;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_order[s] = count_ones(present & ((4'd1 << s) - 4'd1));
      way_order[s] = count_ones(free_ways & ((4'd1 << s) - 4'd1));
    end
  end

  assign present_count = count_ones(present);
  assign extra = stage_c.job == JOB_APPEND;
  assign element_count = present_count + {2'd0, extra};
  assign free_count = count_ones(free_ways);
  assign moved = (free_count < element_count) ? free_count : element_count;
  assign remaining = element_count - moved;

  // source of each element: 0 to 3 segment slots, 4 the posting of the operation
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      way_take[i] = free_ways[i] && way_order[i] < element_count;
      way_source[i] = 3'd4;
      for (int s = 0; s < 4; s++) begin
        if (present[s] && slot_order[s] == way_order[i]) begin
          way_source[i] = 3'(s);
        end
      end
    end
  end

  // the appended posting waits in slot 0, which the oldest element always leaves
  always_comb begin
    back_moves = 1'b0;
    for (int j = 0; j < 4; j++) begin
      back_source[j] = 3'd0;
      for (int s = 0; s < 4; s++) begin
        if (present[s] && slot_order[s] == moved + 3'(j)) begin
          back_source[j] = 3'(s);
        end
      end
      write_back_index[j] = back_source[j][1:0];
      if (3'(j) < remaining && back_source[j] != 3'(j)) begin
        back_moves = 1'b1;
      end
    end
  end

  always_comb begin
    write_back_keep = 4'd0;
    for (int j = 0; j < 4; j++) begin
      write_back_keep[j] = 3'(j) < remaining;
    end
  end

  assign live_count = {1'b0, count_ones(state.live)};
  assign list_full = (live_count + {1'b0, state.overflow} + {1'b0, stage_c.credit}) >= 4'd8;
  assign posting_fields = stage_c.payload[127:80];

  // ways written by this operation and the rewritten tag word
  always_comb begin
    new_ways = 4'd0;
    for (int i = 0; i < 4; i++) begin
      new_order[i] = 3'd0;
      new_source[i] = 3'd4;
    end
    if (is_complete) begin
      new_ways = way_take;
      for (int i = 0; i < 4; i++) begin
        new_order[i] = way_order[i];
        new_source[i] = way_source[i];
      end
    end else begin
      new_ways = first_free;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      new_fp[i] = (new_source[i] == 3'd4) ? stage_c.fp : fingerprint(segment[new_source[i][1:0]][79:0]);
      data_wdata[i] = (new_source[i] == 3'd4) ? stage_c.payload : segment[new_source[i][1:0]];
    end
  end

  assign keep_ways = state.live;

  always_comb begin
    logic [2:0] keep_count;
    logic [2:0] rank;
    keep_count = count_ones(keep_ways);
    rank = 3'd0;
    tag_push_word = word;
    for (int i = 0; i < 4; i++) begin
      if (new_ways[i]) begin
        rank = keep_count + new_order[i];
        tag_push_word[27*i +: 24] = new_fp[i];
        tag_push_word[27*i+24] = 1'b1;
        tag_push_word[27*i+25 +: 2] = rank[1:0];
      end else if (keep_ways[i]) begin
        rank = 3'd0;
        for (int j = 0; j < 4; j++) begin
          if (keep_ways[j] && older[j][i]) begin
            rank = rank + 3'd1;
          end
        end
        tag_push_word[27*i+24] = 1'b1;
        tag_push_word[27*i+25 +: 2] = rank[1:0];
      end else begin
        tag_push_word[27*i+24] = 1'b0;
        tag_push_word[27*i+25 +: 2] = 2'd0;
      end
    end
  end

  // decision
  always_comb begin
    state_write = 1'b0;
    state_write_data = state;
    tag_push = 1'b0;
    data_write = 4'd0;
    response_valid = 1'b0;
    kind = KIND_ERROR;
    response_rob = 7'd0;
    response_data = '0;
    post_done = 1'b0;
    alloc_valid = 1'b0;
    alloc_job = JOB_HEADER;
    alloc_state = TRK_WAIT;
    alloc_pred_valid = 1'b0;
    alloc_slot = 2'd0;
    alloc_has_key = 1'b0;
    update_valid = 1'b0;
    update_free = 1'b0;
    update_job = stage_c.job;
    update_state = TRK_ISSUE;
    update_slot = 2'd0;
    credit_valid = 1'b0;
    segment_release = 1'b0;
    segment_store_posting = 1'b0;
    write_back_start = 1'b0;
    divert_step = 1'b0;

    if (is_header) begin
      response_rob = rob;
      if (fatal) begin
        response_valid = 1'b1;
        kind = KIND_ERROR;
        update_valid = stage_c.replay;
        update_free = 1'b1;
      end else if (hit && !(own && key_match)) begin
        response_valid = 1'b1;
        kind = KIND_HIT;
        response_data[59:12] = hit_posting;
        state_write = 1'b1;
        state_write_data.live = state.live & ~select;
        credit_valid = own;
        if (state.overflow != 3'd0) begin
          if (stage_c.replay) begin
            update_valid = 1'b1;
            update_job = JOB_REFILL;
            update_state = TRK_ISSUE;
          end else begin
            alloc_valid = 1'b1;
            alloc_job = JOB_REFILL;
            alloc_state = own ? TRK_WAIT : TRK_ISSUE;
            alloc_pred_valid = own && !tail_freeing;
          end
        end else begin
          update_valid = stage_c.replay;
          update_free = 1'b1;
        end
      end else if (own) begin
        alloc_valid = 1'b1;
        alloc_job = JOB_HEADER;
        alloc_state = TRK_WAIT;
        alloc_pred_valid = !tail_freeing;
        alloc_has_key = 1'b1;
      end else if (state.overflow != 3'd0) begin
        if (stage_c.replay) begin
          update_valid = 1'b1;
          update_job = JOB_MISS;
          update_state = TRK_ISSUE;
        end else begin
          alloc_valid = 1'b1;
          alloc_job = JOB_MISS;
          alloc_state = TRK_ISSUE;
          alloc_has_key = 1'b1;
        end
      end else begin
        response_valid = 1'b1;
        kind = KIND_UNEXPECTED;
        divert_step = 1'b1;
        update_valid = stage_c.replay;
        update_free = 1'b1;
      end
    end

    if (is_posting) begin
      response_data[59:12] = posting_fields;
      if (fatal) begin
        response_valid = 1'b1;
        kind = KIND_POSTING_ERROR;
        post_done = 1'b1;
        update_valid = stage_c.replay;
        update_free = 1'b1;
      end else if (state.divert != 6'd0) begin
        response_valid = 1'b1;
        kind = KIND_REFUSED;
        divert_step = 1'b1;
        post_done = 1'b1;
        update_valid = stage_c.replay;
        update_free = 1'b1;
      end else if (own) begin
        alloc_valid = 1'b1;
        alloc_job = JOB_POSTING;
        alloc_state = TRK_WAIT;
        alloc_pred_valid = !tail_freeing;
        alloc_has_key = 1'b1;
      end else if (list_full) begin
        response_valid = 1'b1;
        kind = KIND_REFUSED;
        divert_step = 1'b1;
        post_done = 1'b1;
        update_valid = stage_c.replay;
        update_free = 1'b1;
      end else if (free_ways != 4'd0 && state.overflow == 3'd0) begin
        post_done = 1'b1;
        state_write = 1'b1;
        state_write_data.live = state.live | first_free;
        tag_push = 1'b1;
        data_write = first_free;
        update_valid = stage_c.replay;
        update_free = 1'b1;
      end else if (state.overflow != 3'd4) begin
        post_done = 1'b1;
        state_write = 1'b1;
        state_write_data.overflow = state.overflow + 3'd1;
        if (stage_c.replay) begin
          update_valid = 1'b1;
          update_job = JOB_SPILL;
          update_state = TRK_ISSUE;
          update_slot = state.overflow[1:0];
        end else begin
          alloc_valid = 1'b1;
          alloc_job = JOB_SPILL;
          alloc_state = TRK_ISSUE;
          alloc_slot = state.overflow[1:0];
        end
      end else begin
        // a full overflow with a free way: refill first, then append
        if (stage_c.replay) begin
          update_valid = 1'b1;
          update_job = JOB_APPEND;
          update_state = TRK_ISSUE;
        end else begin
          alloc_valid = 1'b1;
          alloc_job = JOB_APPEND;
          alloc_state = TRK_ISSUE;
        end
      end
    end

    if (is_release) begin
      state_write = 1'b1;
      state_write_data.divert = (state.divert > stage_c.payload[5:0]) ? state.divert - stage_c.payload[5:0] : 6'd0;
    end

    if (is_complete) begin
      update_valid = 1'b1;
      update_free = 1'b1;
      if (stage_c.job == JOB_MISS) begin
        response_valid = 1'b1;
        response_rob = rob;
      end
      if (stage_c.job == JOB_APPEND) begin
        response_data[59:12] = posting_fields;
        post_done = 1'b1;
      end
      if (stage_c.error || fatal) begin
        kind = (stage_c.job == JOB_APPEND) ? KIND_POSTING_ERROR : KIND_ERROR;
        response_valid = stage_c.job == JOB_MISS || stage_c.job == JOB_APPEND;
        segment_release = !stage_c.error;
      end else begin
        if (stage_c.job == JOB_MISS) begin
          kind = found_any ? KIND_OVERFLOW_HIT : KIND_UNEXPECTED;
          response_data[59:12] = found_any ? found_posting : 48'd0;
          divert_step = !found_any;
        end
        state_write = 1'b1;
        state_write_data.live = state.live | way_take;
        state_write_data.overflow = remaining;
        tag_push = |way_take;
        data_write = way_take;
        if (remaining != 3'd0 && (back_moves || extra)) begin
          update_free = 1'b0;
          update_state = TRK_DONE;
          write_back_start = 1'b1;
          segment_store_posting = extra;
        end else begin
          segment_release = 1'b1;
        end
      end
    end

    if (divert_step) begin
      state_write = 1'b1;
      if (state.divert != 6'd63) begin
        state_write_data.divert = state.divert + 6'd1;
      end
    end

    response_data[3:0] = kind;
    response_data[11:4] = stage_c.set;
  end

endmodule
