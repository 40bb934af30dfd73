module rmc_slice_tag_pipe
  import rmc_pkg::*;
  import rmc_slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [7:0]          seed,
  input  logic                clear_start,
  input  logic                bist,
  output logic                clearing,

  // admission from the trackers and the response queue
  input  logic                tracker_room,
  input  logic                response_room,

  // new operations from the request skid buffer
  input  logic                request_valid,
  input  logic                request_posting,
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

  // tag words written by stage C
  input  logic                tag_push,
  input  logic [7:0]          tag_push_set,
  input  logic [TAG_BITS-1:0] tag_push_word,

  // per-set state, read in stage B and forwarded from the stage C write
  output logic [7:0]          state_read_set,
  input  set_state_t          state_read,
  input  logic                state_write,
  input  logic [7:0]          state_write_set,
  input  set_state_t          state_write_data,
  input  logic                state_pending,
  input  logic [7:0]          state_pending_set,
  input  set_state_t          state_pending_data,

  // data RAM reads of candidate ways
  output logic [3:0]          data_read,
  output logic [7:0]          data_read_set,

  // overflow segment being completed
  input  logic [127:0]        segment [4],

  // credit of a later hit on a set with chained postings
  input  logic                credit_valid,
  input  logic [7:0]          credit_set,

  // stage C registers
  output operation_t          stage_c,
  output logic [TAG_BITS-1:0] stage_c_word,
  output logic [3:0]          stage_c_candidate,
  output logic [3:0]          stage_c_older [4],
  output set_state_t          stage_c_state,
  output logic [3:0]          stage_c_slot_match,

  output logic                busy
);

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

  // pending tag writes
  logic [1:0]          buffer_valid;
  logic [7:0]          buffer_set [2];
  logic [TAG_BITS-1:0] buffer_word [2];
  logic                buffer_newer;
  logic                buffer_pop;
  logic                buffer_full;
  logic                buffer_oldest;
  logic                push_first;

  logic [TAG_BITS-1:0] word_b;
  logic [3:0]          fingerprint_equal;
  logic [3:0]          candidate;
  set_state_t          state_b;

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
  assign bubble = stage_b.valid && (stage_b.op == OP_POSTING || stage_b.op == OP_COMPLETE);
  assign common_go = !clearing && !clear_start && !bist;
  assign front_go = common_go && !bubble && !buffer_full && response_room;

  assign take_release = common_go && release_valid;
  assign take_inject = front_go && !release_valid && inject.valid;
  assign take_request = front_go && !release_valid && !inject.valid && tracker_room && request_valid;

  assign release_take = take_release;
  assign inject_take = take_inject;
  assign request_take = take_request;

  assign request_key = request_data[79:0];

  always_comb begin
    stage_a = '0;
    if (take_release) begin
      stage_a.valid = 1'b1;
      stage_a.op = OP_RELEASE;
      stage_a.set = release_set;
      stage_a.payload[5:0] = release_count;
    end else if (take_inject) begin
      stage_a = inject;
      if (credit_valid && credit_set == inject.set && inject.op == OP_POSTING && inject.credit != 3'd7) begin
        stage_a.credit = inject.credit + 3'd1;
      end
    end else if (take_request) begin
      stage_a.valid = 1'b1;
      stage_a.op = request_posting ? OP_POSTING : OP_HEADER;
      stage_a.set = set_index(request_key, seed);
      stage_a.fp = fingerprint(request_key);
      stage_a.payload = request_posting ? request_data : {41'd0, request_data[ROB_LSB +: 7], request_key};
    end
  end

  // tag RAM port, for a read of stage A, the clear or the oldest pending write in that order
  assign needs_tag = stage_a.valid && stage_a.op != OP_RELEASE;
  assign buffer_oldest = (&buffer_valid) ? !buffer_newer : buffer_valid[1];
  assign buffer_pop = !needs_tag && !clearing && (|buffer_valid);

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
      tag_address = buffer_set[buffer_oldest];
      tag_wdata = {20'd0, buffer_word[buffer_oldest]};
    end
  end

  // two entries, buffer_newer names the younger one when both are full
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      buffer_valid <= 2'b00;
      buffer_newer <= 1'b0;
    end else begin
      logic [1:0] valid_next;
      valid_next = buffer_valid;
      if (buffer_pop) begin
        valid_next[buffer_oldest] = 1'b0;
      end
      if (tag_push) begin
        if (!valid_next[0]) begin
          valid_next[0] = 1'b1;
          buffer_newer <= 1'b0;
        end else begin
          valid_next[1] = 1'b1;
          buffer_newer <= 1'b1;
        end
      end
      buffer_valid <= valid_next;
    end
  end

  assign push_first = !buffer_valid[0] || (buffer_pop && !buffer_oldest);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                entry_clock;
    logic [7:0]          entry_set;
    logic [TAG_BITS-1:0] entry_word;

    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(tag_push && (push_first == (e == 0))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_set <= tag_push_set;
      entry_word <= tag_push_word;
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

  // newest pending write to the set stands in for the RAM word
  always_comb begin
    logic hit0;
    logic hit1;
    hit0 = buffer_valid[0] && buffer_set[0] == stage_b.set;
    hit1 = buffer_valid[1] && buffer_set[1] == stage_b.set;
    word_b = tag_rdata[TAG_BITS-1:0];
    if (hit0 && hit1) begin
      word_b = buffer_word[buffer_newer];
    end else if (hit1) begin
      word_b = buffer_word[1];
    end else if (hit0) begin
      word_b = buffer_word[0];
    end
  end

  assign state_read_set = stage_b.set;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign fingerprint_equal[w] = way_fingerprint(word_b, w) == stage_b.fp;
  end

  // the write of the previous cycle is still on its way into the per-set flops
  assign state_b = (state_pending && state_pending_set == stage_b.set) ? state_pending_data : state_read;
  assign candidate = fingerprint_equal & state_b.live;
  assign data_read = (stage_b.valid && stage_b.op == OP_HEADER) ? candidate : 4'd0;
  assign data_read_set = stage_b.set;

  // stage C
  always_ff @(posedge clk) begin
    stage_c <= stage_b;
    if (credit_valid && credit_set == stage_b.set && stage_b.op == OP_POSTING && stage_b.credit != 3'd7) begin
      stage_c.credit <= stage_b.credit + 3'd1;
    end
    stage_c_word <= word_b;
    stage_c_candidate <= candidate;
    stage_c_state <= (state_write && state_write_set == stage_b.set) ? state_write_data : state_b;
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

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(needs_tag && buffer_pop)) else $error("tag RAM read and buffered write in one cycle");
      assert (!(stage_b.valid && stage_b.op != OP_RELEASE && tag_rdata[127:TAG_BITS] != '0)) else $error("tag word with nonzero spare bits");
      assert (!(tag_push && buffer_full && !buffer_pop)) else $error("tag write buffer overflow");
    end
  end

endmodule
