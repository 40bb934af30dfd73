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
  input  logic [1:0]          way,
  input  logic                way_valid,

  // data RAM read data and the segment being completed
  input  logic [127:0]        data_rdata [4],
  input  logic [127:0]        segment [4],

  // fingerprint of the operation in stage B
  input  logic [23:0]         next_fp,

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
  output logic [3:0]          tag_push_ways,
  output logic [3:0]          tag_push_fp_equal,
  output logic [3:0]          data_write,
  output logic [127:0]        data_wdata [4],

  // completion record
  output logic                response_valid,
  output logic [6:0]          response_rob,
  output logic [63:0]         response_data,
  output logic                post_done,

  // tracker allocation for a new operation, whose storage is written whenever one may be needed
  output logic                alloc_store,
  output logic                alloc_valid,
  output logic [2:0]          alloc_job,
  output logic [2:0]          alloc_state,
  output logic                alloc_pred_valid,
  output logic [1:0]          alloc_slot,
  output logic                alloc_has_key,
  output logic                alloc_cached,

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
  (* keep *) logic [39:0] byte_equal;
  logic [3:0]  key_equal;
  logic [3:0]  confirmed;
  logic [3:0]  select;
  logic        hit;
  logic [47:0] hit_posting;
  logic [3:0]  fetched_ways;
  logic        hit_fetched;

  // placement of postings into free ways
  logic [3:0]  free_ways;
  logic [3:0]  first_free;
  logic [3:0]  placed_way;
  logic [3:0]  new_ways;
  logic [2:0]  new_order [4];
  logic [23:0] new_fp [4];
  logic [2:0]  new_source [4];
  logic [3:0]  keep_ways;
  logic        posting_fp_equal;
  logic [3:0]  segment_fp_equal;
  logic [3:0]  word_fp_equal;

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

  // decision fields before the hit is known
  logic        take_hit;
  logic        base_state_write;
  set_state_t  base_state_write_data;
  logic        base_tag_push;
  logic [3:0]  base_data_write;
  logic        base_response_valid;
  logic [3:0]  base_kind;
  logic [6:0]  base_response_rob;
  logic [63:0] base_response_data;
  logic        base_post_done;
  logic        base_alloc_valid;
  logic [2:0]  base_alloc_job;
  logic [2:0]  base_alloc_state;
  logic        base_alloc_pred_valid;
  logic [1:0]  base_alloc_slot;
  logic        base_alloc_has_key;
  logic        base_update_valid;
  logic        base_update_free;
  logic [2:0]  base_update_job;
  logic [2:0]  base_update_state;
  logic [1:0]  base_update_slot;
  logic        base_segment_release;
  logic        base_segment_store_posting;
  logic        base_write_back_start;
  logic        base_divert_step;
  logic        hit_update_valid;
  logic        hit_update_free;
  logic [2:0]  hit_update_job;
  logic        hit_alloc_valid;

  logic [3:0]  live_count;
  logic        list_full;
  logic [47:0] posting_fields;

  assign is_header = stage_c.valid && stage_c.op == OP_HEADER;
  assign is_posting = stage_c.valid && stage_c.op == OP_POSTING;
  assign is_release = stage_c.valid && stage_c.op == OP_RELEASE;
  assign is_complete = stage_c.valid && stage_c.op == OP_COMPLETE;

  // a replay heads its chain, so the trackers on its set are all younger
  assign own = owned && !stage_c.replay;
  assign update_tracker = stage_c.tracker;
  assign rob = stage_c.payload[ROB_LSB +: 7];

  // the key compare is kept as byte matches, so that synthesis builds it as a shallow tree. Synthesis takes
  // the data RAM read data as arriving at the clock edge and would otherwise trade the depth for area, but the
  // data arrives a quarter of the cycle later
  for (genvar w = 0; w < 4; w++) begin : g_compare
    for (genvar b = 0; b < 10; b++) begin : g_byte
      assign byte_equal[10*w+b] = data_rdata[w][8*b +: 8] == stage_c.payload[8*b +: 8];
    end

    assign key_equal[w] = &byte_equal[10*w +: 10];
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

  // a header that hit at arrival found its posting in the cache. One that waited and missed there can match a
  // posting that a fetch has since moved in, which stood in host memory when the header took effect, or one
  // that a posting has since placed
  assign fetched_ways = (stage_c.replay && !stage_c.cached) ? word[FETCHED_LSB +: 4] : 4'd0;
  assign hit_fetched = |(select & fetched_ways);

  // free ways, oldest overflow postings first
  assign free_ways = ~state.live;
  assign first_free = free_ways & ~(free_ways - 4'd1);

  // stage B has written the data into its way, or found the set full and left a bubble, so that a way freed by
  // the header just ahead is written here
  assign placed_way = way_valid ? 4'd1 << way : first_free;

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
      new_ways = placed_way;
    end
  end

  assign tag_push_ways = new_ways;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      new_fp[i] = (new_source[i] == 3'd4) ? stage_c.fp : fingerprint(segment[new_source[i][1:0]][79:0]);
      data_wdata[i] = (new_source[i] == 3'd4) ? stage_c.payload : segment[new_source[i][1:0]];
    end
  end

  // each way of the pushed tag word against the fingerprint of stage B, for the forwarding into its compare.
  // Every source of a fingerprint is compared on its own and the way's source picks the result, so that the
  // compare does not wait for the placement of the ways
  assign posting_fp_equal = stage_c.fp == next_fp;

  for (genvar w = 0; w < 4; w++) begin : g_fp_equal
    assign segment_fp_equal[w] = fingerprint(segment[w][79:0]) == next_fp;
    assign word_fp_equal[w] = way_fingerprint(word, w) == next_fp;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!new_ways[i]) begin
        tag_push_fp_equal[i] = word_fp_equal[i];
      end else if (new_source[i] == 3'd4) begin
        tag_push_fp_equal[i] = posting_fp_equal;
      end else begin
        tag_push_fp_equal[i] = segment_fp_equal[new_source[i][1:0]];
      end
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
        tag_push_word[FETCHED_LSB+i] = new_source[i] != 3'd4;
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

  // decision without a hit, which a hit overrides below
  always_comb begin
    base_state_write = 1'b0;
    base_state_write_data = state;
    base_tag_push = 1'b0;
    base_data_write = 4'd0;
    base_response_valid = 1'b0;
    base_kind = KIND_ERROR;
    base_response_rob = 7'd0;
    base_response_data = '0;
    base_post_done = 1'b0;
    base_alloc_valid = 1'b0;
    base_alloc_job = JOB_HEADER;
    base_alloc_state = TRK_WAIT;
    base_alloc_pred_valid = 1'b0;
    base_alloc_slot = 2'd0;
    base_alloc_has_key = 1'b0;
    base_update_valid = 1'b0;
    base_update_free = 1'b0;
    base_update_job = stage_c.job;
    base_update_state = TRK_ISSUE;
    base_update_slot = 2'd0;
    base_segment_release = 1'b0;
    base_segment_store_posting = 1'b0;
    base_write_back_start = 1'b0;
    base_divert_step = 1'b0;

    if (is_header) begin
      base_state_write = 1'b1;
      base_response_rob = rob;
      if (fatal) begin
        base_response_valid = 1'b1;
        base_kind = KIND_ERROR;
        base_update_valid = stage_c.replay;
        base_update_free = 1'b1;
      end else if (own) begin
        base_alloc_valid = 1'b1;
        base_alloc_job = JOB_HEADER;
        base_alloc_state = TRK_WAIT;
        base_alloc_pred_valid = !tail_freeing;
        base_alloc_has_key = 1'b1;
      end else if (state.overflow != 3'd0) begin
        if (stage_c.replay) begin
          base_update_valid = 1'b1;
          base_update_job = JOB_MISS;
          base_update_state = TRK_ISSUE;
        end else begin
          base_alloc_valid = 1'b1;
          base_alloc_job = JOB_MISS;
          base_alloc_state = TRK_ISSUE;
          base_alloc_has_key = 1'b1;
        end
      end else begin
        base_response_valid = 1'b1;
        base_kind = KIND_UNEXPECTED;
        base_divert_step = 1'b1;
        base_update_valid = stage_c.replay;
        base_update_free = 1'b1;
      end
    end

    if (is_posting) begin
      base_response_data[59:12] = posting_fields;
      // postings of an owned set wait their turn, so that their records leave in posting order
      if (own) begin
        base_alloc_valid = 1'b1;
        base_alloc_job = JOB_POSTING;
        base_alloc_state = TRK_WAIT;
        base_alloc_pred_valid = !tail_freeing;
        base_alloc_has_key = 1'b1;
      end else if (fatal) begin
        base_response_valid = 1'b1;
        base_kind = KIND_POSTING_ERROR;
        base_post_done = 1'b1;
        base_update_valid = stage_c.replay;
        base_update_free = 1'b1;
      end else if (state.divert != 6'd0) begin
        base_response_valid = 1'b1;
        base_kind = KIND_REFUSED;
        base_divert_step = 1'b1;
        base_post_done = 1'b1;
        base_update_valid = stage_c.replay;
        base_update_free = 1'b1;
      end else if (list_full) begin
        base_response_valid = 1'b1;
        base_kind = KIND_REFUSED;
        base_divert_step = 1'b1;
        base_post_done = 1'b1;
        base_update_valid = stage_c.replay;
        base_update_free = 1'b1;
      end else if (free_ways != 4'd0 && state.overflow == 3'd0) begin
        base_post_done = 1'b1;
        base_state_write = 1'b1;
        base_state_write_data.live = state.live | placed_way;
        base_tag_push = 1'b1;
        base_data_write = way_valid ? 4'd0 : placed_way;
        base_update_valid = stage_c.replay;
        base_update_free = 1'b1;
      end else if (state.overflow != 3'd4) begin
        base_post_done = 1'b1;
        base_state_write = 1'b1;
        base_state_write_data.overflow = state.overflow + 3'd1;
        if (stage_c.replay) begin
          base_update_valid = 1'b1;
          base_update_job = JOB_SPILL;
          base_update_state = TRK_ISSUE;
          base_update_slot = state.overflow[1:0];
        end else begin
          base_alloc_valid = 1'b1;
          base_alloc_job = JOB_SPILL;
          base_alloc_state = TRK_ISSUE;
          base_alloc_slot = state.overflow[1:0];
        end
      end else begin
        // a full overflow beside a free way is refilled first and the posting appended after it
        if (stage_c.replay) begin
          base_update_valid = 1'b1;
          base_update_job = JOB_APPEND;
          base_update_state = TRK_ISSUE;
        end else begin
          base_alloc_valid = 1'b1;
          base_alloc_job = JOB_APPEND;
          base_alloc_state = TRK_ISSUE;
        end
      end
    end

    if (is_release) begin
      base_state_write = 1'b1;
      base_state_write_data.divert = (state.divert > stage_c.payload[5:0]) ? state.divert - stage_c.payload[5:0] : 6'd0;
    end

    if (is_complete) begin
      base_update_valid = 1'b1;
      base_update_free = 1'b1;
      if (stage_c.job == JOB_MISS) begin
        base_response_valid = 1'b1;
        base_response_rob = rob;
      end
      if (stage_c.job == JOB_APPEND) begin
        base_response_data[59:12] = posting_fields;
        base_post_done = 1'b1;
      end
      if (stage_c.error || fatal) begin
        base_kind = (stage_c.job == JOB_APPEND) ? KIND_POSTING_ERROR : KIND_ERROR;
        base_response_valid = stage_c.job == JOB_MISS || stage_c.job == JOB_APPEND;
        base_segment_release = !stage_c.error;
      end else begin
        if (stage_c.job == JOB_MISS) begin
          base_kind = found_any ? KIND_OVERFLOW_HIT : KIND_UNEXPECTED;
          base_response_data[59:12] = found_any ? found_posting : 48'd0;
          base_divert_step = !found_any;
        end
        base_state_write = 1'b1;
        base_state_write_data.live = state.live | way_take;
        base_state_write_data.overflow = remaining;
        base_tag_push = |way_take;
        base_data_write = way_take;
        if (remaining != 3'd0 && (back_moves || extra)) begin
          base_update_free = 1'b0;
          base_update_state = TRK_DONE;
          base_write_back_start = 1'b1;
          base_segment_store_posting = extra;
        end else begin
          base_segment_release = 1'b1;
        end
      end
    end

    if (base_divert_step) begin
      base_state_write = 1'b1;
      if (state.divert != 6'd63) begin
        base_state_write_data.divert = state.divert + 6'd1;
      end
    end

    base_response_data[11:4] = stage_c.set;
  end


  // the hit path: the key compare arrives late, so it selects between two finished decisions
  assign alloc_store = (is_header || is_posting) && !stage_c.replay;
  assign alloc_cached = hit;
  assign take_hit = is_header && hit && !fatal && !(own && key_match);

  always_comb begin
    hit_update_valid = stage_c.replay;
    hit_update_free = 1'b1;
    hit_update_job = JOB_REFILL;
    hit_alloc_valid = 1'b0;
    if (state.overflow != 3'd0) begin
      hit_update_free = 1'b0;
      hit_alloc_valid = !stage_c.replay;
    end
  end

  always_comb begin
    state_write = base_state_write;
    state_write_data = base_state_write_data;
    tag_push = base_tag_push;
    data_write = base_data_write;
    response_valid = base_response_valid;
    response_rob = base_response_rob;
    response_data = base_response_data;
    response_data[3:0] = base_kind;
    post_done = base_post_done;
    alloc_valid = base_alloc_valid;
    alloc_job = base_alloc_job;
    alloc_state = base_alloc_state;
    alloc_pred_valid = base_alloc_pred_valid;
    alloc_slot = base_alloc_slot;
    alloc_has_key = base_alloc_has_key;
    update_valid = base_update_valid;
    update_free = base_update_free;
    update_job = base_update_job;
    update_state = base_update_state;
    update_slot = base_update_slot;
    credit_valid = 1'b0;
    segment_release = base_segment_release;
    segment_store_posting = base_segment_store_posting;
    write_back_start = base_write_back_start;
    if (take_hit) begin
      state_write_data.live = state.live & ~select;
      state_write_data.divert = state.divert;
      response_valid = 1'b1;
      response_data[3:0] = hit_fetched ? KIND_OVERFLOW_HIT : KIND_HIT;
      response_data[59:12] = hit_posting;
      alloc_valid = hit_alloc_valid;
      alloc_job = JOB_REFILL;
      alloc_state = own ? TRK_WAIT : TRK_ISSUE;
      alloc_pred_valid = own && !tail_freeing;
      alloc_has_key = 1'b0;
      update_valid = hit_update_valid;
      update_free = hit_update_free;
      update_job = hit_update_job;
      update_state = TRK_ISSUE;
      credit_valid = own;
    end
  end

endmodule
