module rmc_slice_tag_pipe
  import rmc_pkg::*;
  import rmc_slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          seed,
  input  logic                clear_start,
  input  logic                bist,
  output logic                clearing,

  // diversion counts at the limit
  input  logic                hold,

  // admission from the trackers and the response queue
  input  logic                tracker_room,
  input  logic                response_room,

  // new operations from the request skid buffer
  input  logic                request_valid,
  input  logic                request_posting,
  input  logic [7:0]          request_fold,
  input  logic [127:0]        request_data,
  output logic                request_take,

  // diversion release
  input  logic                release_valid,
  input  logic [7:0]          release_set,
  input  logic [5:0]          release_count,
  output logic                release_take,

  // replays and completions from the trackers
  input  operation_t          inject,
  output logic                inject_take,

  // tag RAM port
  output logic                tag_ce,
  output logic                tag_we,
  output logic [7:0]          tag_address,
  output logic [127:0]        tag_wdata,
  input  logic [127:0]        tag_rdata,

  // tag words written by stage C at its own set
  input  logic                tag_push,
  input  logic [TAG_BITS-1:0] tag_push_word,
  input  logic [3:0]          tag_push_ways,
  input  logic [3:0]          tag_push_fp_equal,

  // per-set state, read in stage A and forwarded from the stage C write at its own set
  output logic [7:0]          state_read_set,
  input  set_state_t          state_read,
  input  logic                state_write,
  input  set_state_t          state_write_data,
  input  logic                state_pending,
  input  logic [7:0]          state_pending_set,
  input  set_state_t          state_pending_data,

  // data RAM reads of candidate ways and the write of a posting, both in stage B
  output logic [3:0]          data_read,
  output logic [3:0]          data_write,
  output logic [7:0]          data_set,
  output logic [127:0]        data_wdata,

  // overflow segment being completed
  input  logic [127:0]        segment [4],

  // credit of a later hit at stage C's set, which has chained postings
  input  logic                credit_valid,

  // set and fingerprint of stage B, which stage C takes at the next edge
  output logic [7:0]          stage_b_set,
  output logic [23:0]         stage_b_fp,

  // stage C registers
  output operation_t          stage_c,
  output logic [TAG_BITS-1:0] stage_c_word,
  output logic [3:0]          stage_c_candidate,
  output logic [3:0]          stage_c_older [4],
  output set_state_t          stage_c_state,
  output logic [3:0]          stage_c_slot_match,
  output logic [1:0]          stage_c_way,
  output logic                stage_c_way_valid,
  output logic                stage_c_late_write,

  output logic                busy
);

  localparam int BUFFER_DEPTH = 4;

  operation_t          stage_a;
  operation_t          stage_b;
  logic                common_go;
  logic                front_go;
  logic                take_release;
  logic                take_inject;
  logic                take_request;
  logic                bubble;
  logic                needs_tag;
  logic [7:0]          clear_address;
  logic [79:0]         request_key;
  logic [7:0]          request_set;
  logic [7:0]          offered_set;

  // pending tag writes, at most one a set
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [7:0]              buffer_set [BUFFER_DEPTH];
  logic [TAG_BITS-1:0]     buffer_word [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_match;
  logic [BUFFER_DEPTH-1:0] buffer_free;
  logic [BUFFER_DEPTH-1:0] buffer_in;
  logic [BUFFER_DEPTH-1:0] buffer_first;
  logic [BUFFER_DEPTH-1:0] buffer_out;
  logic [BUFFER_DEPTH-1:0] buffer_hit;
  logic                    buffer_pop;
  logic                    buffer_full;
  logic [7:0]              pop_set;
  logic [TAG_BITS-1:0]     pop_word;
  logic [TAG_BITS-1:0]     hit_word;

  set_state_t          state_a;
  set_state_t          state_b;
  logic                set_equal_bc;
  logic                push_b;
  logic [TAG_BITS-1:0] word_b;
  logic [3:0]          live_b;
  logic [3:0]          ram_equal;
  logic [3:0]          buffer_equal;
  logic [3:0]          fingerprint_equal;
  logic [3:0]          candidate;
  logic [3:0]          free_b;
  logic [3:0]          first_free_b;
  logic [1:0]          way_b;
  logic                full_b;

  // clear sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // stage A admission
  assign buffer_full = &buffer_valid;
  // a completion, or a posting that finds its set full in stage B, writes the data RAMs in stage C, so stage B
  // stays empty behind it
  assign full_b = stage_b.op == OP_POSTING && state_b.live == 4'hf;
  assign bubble = stage_b.valid && (stage_b.op == OP_COMPLETE || full_b);
  assign common_go = !clearing && !clear_start && !bist;
  assign front_go = common_go && !bubble && !buffer_full && response_room;

  assign take_release = common_go && release_valid;
  assign take_inject = front_go && !release_valid && inject.valid;
  // once a count reaches 32, at most MISS_TRACKERS + 4 operations can still add records: one in each tracker, the
  // two in stages A and B and two taken before hold rises. That is 28 at 24 trackers, so no count reaches 63
  assign take_request = front_go && !release_valid && !inject.valid && tracker_room && !hold && request_valid;

  assign release_take = take_release;
  assign inject_take = take_inject;
  assign request_take = take_request;

  assign request_key = request_data[79:0];

  // the input buffer delivers the byte fold of the key, and the seed completes the set index
  assign request_set = request_fold ^ seed;

  always_comb begin
    stage_a = '0;
    if (take_release) begin
      stage_a.valid = 1'b1;
      stage_a.op = OP_RELEASE;
      stage_a.set = release_set;
      stage_a.payload[5:0] = release_count;
    end else if (take_inject) begin
      stage_a = inject;
      if (credit_valid && stage_c.set == inject.set && inject.op == OP_POSTING && inject.credit != 3'd7) begin
        stage_a.credit = inject.credit + 3'd1;
      end
    end else if (take_request) begin
      stage_a.valid = 1'b1;
      stage_a.op = request_posting ? OP_POSTING : OP_HEADER;
      stage_a.set = request_set;
      stage_a.fp = fingerprint(request_key);
      stage_a.payload = request_posting ? request_data : {41'd0, request_data[ROB_LSB +: 7], request_key};
    end
  end

  // tag RAM port, for a read of stage A, the clear or a pending write in that order
  assign needs_tag = stage_a.valid && stage_a.op != OP_RELEASE;
  assign buffer_pop = !needs_tag && !clearing && (|buffer_valid);
  assign buffer_first = buffer_valid & ~(buffer_valid - 1'b1);
  assign buffer_out = buffer_pop ? buffer_first : '0;

  always_comb begin
    pop_set = '0;
    pop_word = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      pop_set = pop_set | (buffer_set[e] & {8{buffer_first[e]}});
      pop_word = pop_word | (buffer_word[e] & {TAG_BITS{buffer_first[e]}});
    end
  end

  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_address = stage_a.set;
    tag_wdata = '0;
    if (needs_tag) begin
      tag_ce = 1'b1;
    end else if (clearing) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_address = clear_address;
    end else if (buffer_pop) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_address = pop_set;
      tag_wdata = 128'(pop_word);
    end
  end

  // a write to a set that is already waiting replaces its word, so the entries can leave in any order
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_match
    assign buffer_match[e] = buffer_valid[e] && buffer_set[e] == stage_c.set;
    assign buffer_hit[e] = buffer_valid[e] && buffer_set[e] == stage_b.set;
  end

  assign buffer_free = ~buffer_valid | buffer_out;

  always_comb begin
    buffer_in = '0;
    if (tag_push) begin
      buffer_in = (buffer_match != '0) ? buffer_match : buffer_free & ~(buffer_free - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~buffer_out) | buffer_in;
    end
  end

  // a data enable, not a clock gate: the write select settles too late in the cycle for a gate's enable
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic [7:0]          entry_set;
    logic [TAG_BITS-1:0] entry_word;

    always_ff @(posedge clk) begin
      if (buffer_in[e]) begin
        entry_set <= stage_c.set;
        entry_word <= tag_push_word;
      end
    end

    assign buffer_set[e] = entry_set;
    assign buffer_word[e] = entry_word;
  end

  // stage B
  always_ff @(posedge clk) begin
    stage_b <= stage_a;
    if (!rst_n) begin
      stage_b.valid <= 1'b0;
    end
  end

  // stages B and C hold one set, compared a cycle ahead from the stage registers' inputs, so that the late
  // stage C decisions meet a flop and not a set compare
  always_ff @(posedge clk) begin
    set_equal_bc <= stage_a.set == stage_b.set;
  end

  // newest write to the set stands in for the RAM word, the one of stage C first
  assign push_b = tag_push && set_equal_bc;

  always_comb begin
    hit_word = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      hit_word = hit_word | (buffer_word[e] & {TAG_BITS{buffer_hit[e]}});
    end
  end

  always_comb begin
    word_b = tag_rdata[TAG_BITS-1:0];
    if (push_b) begin
      word_b = tag_push_word;
    end else if (buffer_hit != '0) begin
      word_b = hit_word;
    end
  end

  // per-set state, selected in stage A. The write of the previous cycle is still on its way into the per-set
  // flops, and the write of stage C is forwarded into the register. The read takes the set of the operation
  // that stage A offers, in the order of admission, without waiting for the admission decision: when stage A
  // takes nothing, stage B is empty and its state is not used
  always_comb begin
    offered_set = request_set;
    if (release_valid) begin
      offered_set = release_set;
    end else if (inject.valid) begin
      offered_set = inject.set;
    end
  end

  assign state_read_set = offered_set;
  assign state_a = (state_pending && state_pending_set == offered_set) ? state_pending_data : state_read;

  always_ff @(posedge clk) begin
    state_b <= (state_write && stage_c.set == offered_set) ? state_write_data : state_a;
  end

  // a posting placed by stage C adds its way
  assign live_b = state_b.live | (push_b ? tag_push_ways : 4'd0);

  // each source of the tag word is compared on its own and the forwarding picks among the results, because
  // the stage C tag write is decided late in the cycle and the compares would otherwise wait for it. Stage C
  // compares its own word
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign ram_equal[w] = way_fingerprint(tag_rdata[TAG_BITS-1:0], w) == stage_b.fp;
    assign buffer_equal[w] = way_fingerprint(hit_word, w) == stage_b.fp;
  end

  always_comb begin
    fingerprint_equal = ram_equal;
    if (push_b) begin
      fingerprint_equal = tag_push_fp_equal;
    end else if (buffer_hit != '0) begin
      fingerprint_equal = buffer_equal;
    end
  end

  assign candidate = fingerprint_equal & live_b;
  assign data_read = (stage_b.valid && stage_b.op == OP_HEADER) ? candidate : 4'd0;

  // a posting writes its data into a free way before stage C decides, because the data of a free way is never read
  assign free_b = ~live_b;
  assign first_free_b = free_b & ~(free_b - 4'd1);
  assign way_b = {first_free_b[3] || first_free_b[2], first_free_b[3] || first_free_b[1]};
  assign data_write = (stage_b.valid && stage_b.op == OP_POSTING) ? first_free_b : 4'd0;
  assign data_set = stage_b.set;
  assign stage_b_set = stage_b.set;
  assign stage_b_fp = stage_b.fp;
  assign data_wdata = stage_b.payload;

  // stage C
  always_ff @(posedge clk) begin
    stage_c <= stage_b;
    if (credit_valid && set_equal_bc && stage_b.op == OP_POSTING && stage_b.credit != 3'd7) begin
      stage_c.credit <= stage_b.credit + 3'd1;
    end
    stage_c_word <= word_b;
    stage_c_candidate <= candidate;
    stage_c_way <= way_b;
    stage_c_way_valid <= free_b != 4'd0;
    stage_c_late_write <= stage_b.op == OP_COMPLETE || full_b;
    stage_c_state <= (state_write && set_equal_bc) ? state_write_data : state_b;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        stage_c_older[i][j] <= way_rank(word_b, i) < way_rank(word_b, j);
      end
      stage_c_slot_match[i] <= segment[i][79:0] == stage_b.payload[79:0];
    end
    if (!rst_n) begin
      stage_c.valid <= 1'b0;
    end
  end

  assign busy = stage_b.valid || stage_c.valid || clearing || (|buffer_valid);

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(needs_tag && buffer_pop)) else $error("tag RAM read and buffered write in one cycle");
      assert (!(stage_b.valid && stage_b.op != OP_RELEASE && tag_rdata[127:TAG_BITS] != '0)) else $error("tag word with nonzero spare bits");
      assert (!(tag_push && buffer_in == '0)) else $error("tag write buffer overflow");
      assert (!($countones(buffer_hit) > 1)) else $error("two pending tag writes to one set");
    end
  end

endmodule
