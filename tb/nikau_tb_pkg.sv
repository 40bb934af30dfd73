package nikau_tb_pkg;

  // kinds
  localparam logic [3:0] KIND_HIT = 4'd1;
  localparam logic [3:0] KIND_OVERFLOW_HIT = 4'd2;
  localparam logic [3:0] KIND_UNEXPECTED = 4'd3;
  localparam logic [3:0] KIND_REFUSED = 4'd4;
  localparam logic [3:0] KIND_ERROR = 4'd5;
  localparam logic [3:0] KIND_POSTING_ERROR = 4'd6;

  // register offsets
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h00C;
  localparam logic [11:0] REG_SEEDS = 12'h010;
  localparam logic [11:0] REG_OVF_BASE_LO = 12'h014;
  localparam logic [11:0] REG_OVF_BASE_HI = 12'h018;
  localparam logic [11:0] REG_RELEASE = 12'h01C;
  localparam logic [11:0] REG_POSTINGS_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_POSTINGS_DONE = 12'h024;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h028;

  // status bits
  localparam int STATUS_ENABLE = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_CLEARING = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASS = 5;
  localparam int STATUS_FATAL = 6;
  localparam int STATUS_HOLD = 7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // shared by the bench's modules
  longint bench_cycle = 0;
  real drive_delay_ns = 0.25;
  int failures = 0;

  // host memory settings and observations
  int memory_ready_percent = 100;
  int memory_gap_percent = 0;
  int memory_latency_min = 2;
  int memory_latency_max = 8;
  int memory_error_kind = 0;
  int memory_error_skip = 0;
  logic [63:0] memory_base = '0;
  logic [31:0] memory_seeds = '0;
  longint memory_error_cycle = -1;
  int memory_reads = 0;
  int memory_spills = 0;
  int memory_write_backs = 0;
  int memory_outstanding = 0;

  // read bursts answered in full and write responses given, the ends of every fetch and spill
  int memory_responses = 0;

  // a fixed read latency when not negative, else the range above
  int memory_read_delay = -1;

  // a fixed write response latency, counted from the last data beat, when not negative
  int memory_write_delay = -1;

  // reads and writes of this master that host memory holds at once, 0 for no limit
  int memory_limit = 0;

  // segment reads taken and not yet answered in full, by slice, and their most before the slice's first answer
  int memory_reads_open [4];
  int memory_reads_peak [4];
  int memory_reads_answered [4];

  // handles of every posting that host memory has been given
  bit memory_handles [int unsigned];

  localparam int MEMORY_ERROR_WRITE_BACK = 1;
  localparam int MEMORY_ERROR_SPILL = 2;
  localparam int MEMORY_ERROR_READ = 3;

  // registered ports take a few cycles to see a response
  localparam int FATAL_GRACE_CYCLES = 3;

  function automatic void fail(string text);
    failures++;
    $display("bench: cycle %0d: %s", bench_cycle, text);
  endfunction

  typedef struct packed {
    logic [31:0] handle;
    logic [15:0] order;
    logic [79:0] key;
  } posting_t;

  typedef struct packed {
    logic [23:0] length;
    logic [23:0] message;
    logic [79:0] key;
  } header_t;

  // hashing, as the specification's hashing table states it
  function automatic logic [1:0] key_slice(logic [79:0] key);
    logic [1:0] slice;
    slice = 2'b00;
    for (int j = 0; j < 10; j++) begin
      slice[0] ^= key[8 * j + (j % 8)];
      slice[1] ^= key[8 * j + ((j + 3) % 8)];
    end
    return slice;
  endfunction

  function automatic logic [7:0] key_set(logic [79:0] key, logic [7:0] seed);
    logic [7:0] set;
    set = seed;
    for (int j = 0; j < 10; j++) begin
      set ^= key[8 * j +: 8];
    end
    return set;
  endfunction

  function automatic logic [23:0] key_fingerprint(logic [79:0] key);
    return key[23:0] ^ key[55:32] ^ key[79:56];
  endfunction

  function automatic logic [79:0] random_key();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // a random key of a chosen slice and set
  function automatic logic [79:0] key_in_set(logic [1:0] slice, logic [7:0] set, logic [31:0] seeds);
    logic [79:0] key;
    logic [7:0] seed;
    seed = seeds[8 * slice +: 8];
    forever begin
      key = random_key();
      key[23:16] ^= key_set(key, seed) ^ set;
      if (key_slice(key) == slice) begin
        return key;
      end
    end
  endfunction

  // another key with the same slice, set and fingerprint
  function automatic logic [79:0] key_twin(logic [79:0] key, int variant);
    logic [79:0] twin;
    twin = key;
    twin[1 + (variant % 2)] ^= 1'b1;
    twin[33 + (variant % 2)] ^= 1'b1;
    return twin;
  endfunction

  // records
  function automatic logic [127:0] header_record(logic [3:0] kind, header_t header, logic [1:0] slice,
                                                 logic [7:0] set, posting_t posting);
    logic [127:0] record;
    record = '0;
    record[3:0] = kind;
    record[5:4] = slice;
    record[13:6] = set;
    record[39:16] = header.message;
    record[63:40] = header.length;
    record[79:64] = header.key[79:64];
    if (kind == KIND_HIT || kind == KIND_OVERFLOW_HIT) begin
      record[95:80] = posting.order;
      record[127:96] = posting.handle;
    end
    return record;
  endfunction

  function automatic logic [127:0] posting_record(logic [3:0] kind, posting_t posting, logic [1:0] slice,
                                                  logic [7:0] set);
    logic [127:0] record;
    record = '0;
    record[3:0] = kind;
    record[5:4] = slice;
    record[13:6] = set;
    record[95:80] = posting.order;
    record[127:96] = posting.handle;
    return record;
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      KIND_HIT: return "hit";
      KIND_OVERFLOW_HIT: return "overflow hit";
      KIND_UNEXPECTED: return "unexpected";
      KIND_REFUSED: return "refused";
      KIND_ERROR: return "error";
      KIND_POSTING_ERROR: return "posting error";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("%s slice %0d set %0d message %06h length %06h context %04h order %04h handle %08h",
                     kind_name(record[3:0]), record[5:4], record[13:6], record[39:16], record[63:40],
                     record[79:64], record[95:80], record[127:96]);
  endfunction

  typedef struct {
    logic [127:0] allowed [3];
    int choices;
    longint accepted;
    bit timed;
    int number;
  } expected_header_t;

  typedef struct {
    logic [127:0] refused;
    logic [127:0] failed;
    bit required;
    bit refusal_allowed;
    bit error_allowed;
    bit done;
    longint accepted;
  } expected_posting_t;

  // reference of the matching rules: per set an ordered list and a diversion count
  class match_reference;
    posting_t entries [1024][8];
    longint entry_cycle [1024][8];
    longint idle_mark;
    int length [1024];
    int diversion [1024];
    int taken [1024];
    bit spilled [1024];
    longint record_posting [1024];
    logic [31:0] seeds;
    bit fatal;

    expected_header_t headers [$];
    expected_posting_t postings [int unsigned];
    bit returned [int unsigned];
    int unsigned header_count;
    int unsigned posting_count;
    int unsigned records_seen;
    int unsigned results_seen;
    int unsigned errors;
    int unsigned latency_worst;
    int unsigned kinds_seen [8];

    function new();
      reset();
    endfunction

    function void clear();
      for (int i = 0; i < 1024; i++) begin
        length[i] = 0;
        diversion[i] = 0;
        taken[i] = 0;
        spilled[i] = 1'b0;
      end
    endfunction

    // core reset: state, outstanding expectations and counters go
    function void reset();
      clear();
      seeds = '0;
      fatal = 1'b0;
      idle_mark = -1;
      headers.delete();
      postings.delete();
      for (int i = 0; i < 1024; i++) begin
        record_posting[i] = -1;
      end
      header_count = 0;
      posting_count = 0;
    endfunction

    function int index(logic [79:0] key);
      logic [1:0] slice;
      slice = key_slice(key);
      return int'(slice) * 256 + int'(key_set(key, seeds[8 * slice +: 8]));
    endfunction

    function void set_fatal();
      if (fatal) begin
        return;
      end
      fatal = 1'b1;
      foreach (headers[i]) begin
        expected_header_t item;
        logic [127:0] failed;
        item = headers[i];
        failed = item.allowed[0];
        failed[3:0] = KIND_ERROR;
        failed[127:80] = '0;
        if (item.choices == 1) begin
          item.allowed[1] = failed;
        end else begin
          item.allowed[2] = failed;
        end
        item.choices++;
        headers[i] = item;
      end
      foreach (postings[handle]) begin
        postings[handle].error_allowed = 1'b1;
      end
    endfunction

    function void posting(posting_t item, longint cycle = 0);
      int set_index;
      logic [1:0] slice;
      logic [7:0] set;
      expected_posting_t expect_item;
      set_index = index(item.key);
      slice = set_index[9:8];
      set = set_index[7:0];
      posting_count++;
      expect_item.refused = posting_record(KIND_REFUSED, item, slice, set);
      expect_item.failed = posting_record(KIND_POSTING_ERROR, item, slice, set);
      expect_item.required = 1'b0;
      expect_item.refusal_allowed = 1'b0;
      expect_item.error_allowed = fatal;
      expect_item.done = 1'b0;
      expect_item.accepted = cycle;
      if (diversion[set_index] != 0 || length[set_index] == 8) begin
        expect_item.required = 1'b1;
        expect_item.refusal_allowed = 1'b1;
        diversion[set_index]++;
      end else begin
        entries[set_index][length[set_index]] = item;
        entry_cycle[set_index][length[set_index]] = cycle;
        length[set_index]++;
        if (length[set_index] > 4) begin
          spilled[set_index] = 1'b1;
        end
      end
      if (postings.exists(item.handle)) begin
        $error("bench: posting handle %08h used twice", item.handle);
      end
      postings[item.handle] = expect_item;
    endfunction

    function void header(header_t item, longint cycle, bit timed, output logic [3:0] kind);
      int set_index;
      int position;
      logic [1:0] slice;
      logic [7:0] set;
      posting_t matched;
      expected_header_t expect_item;
      bit settled;
      set_index = index(item.key);
      slice = set_index[9:8];
      set = set_index[7:0];
      position = -1;
      matched = '0;
      header_count++;
      expect_item.accepted = cycle;
      expect_item.timed = timed;
      expect_item.number = int'(header_count);
      for (int i = 0; i < length[set_index]; i++) begin
        if (position < 0 && entries[set_index][i].key == item.key) begin
          position = i;
        end
      end
      if (position < 0) begin
        kind = KIND_UNEXPECTED;
        diversion[set_index]++;
        expect_item.allowed[0] = header_record(KIND_UNEXPECTED, item, slice, set, matched);
        expect_item.choices = 1;
      end else begin
        matched = entries[set_index][position];
        settled = entry_cycle[set_index][position] < idle_mark;
        for (int i = position; i < 7; i++) begin
          entries[set_index][i] = entries[set_index][i + 1];
          entry_cycle[set_index][i] = entry_cycle[set_index][i + 1];
        end
        length[set_index]--;
        if (position >= 4 && settled) begin
          kind = KIND_OVERFLOW_HIT;
          expect_item.allowed[0] = header_record(KIND_OVERFLOW_HIT, item, slice, set, matched);
          expect_item.choices = 1;
        end else if (position < 4 && !spilled[set_index]) begin
          kind = KIND_HIT;
          expect_item.allowed[0] = header_record(KIND_HIT, item, slice, set, matched);
          expect_item.choices = 1;
        end else begin
          // a fetch may still hold one of the first four, and a spill may still be on its way
          kind = KIND_HIT;
          expect_item.allowed[0] = header_record(KIND_HIT, item, slice, set, matched);
          expect_item.allowed[1] = header_record(KIND_OVERFLOW_HIT, item, slice, set, matched);
          expect_item.choices = 2;
        end
      end
      if (fatal && expect_item.choices == 1) begin
        expect_item.allowed[1] = header_record(KIND_ERROR, item, slice, set, matched);
        expect_item.choices = 2;
      end else if (fatal) begin
        expect_item.allowed[2] = header_record(KIND_ERROR, item, slice, set, matched);
        expect_item.choices = 3;
      end
      headers.push_back(expect_item);
    endfunction

    function void release_count(int set_index, int count);
      diversion[set_index] -= count;
      if (diversion[set_index] < 0) begin
        diversion[set_index] = 0;
      end
      taken[set_index] -= count;
      if (taken[set_index] < 0) begin
        taken[set_index] = 0;
      end
    endfunction

    // one record on the DMA link; returns the latency of a header result, else -1
    function int record(logic [127:0] data, longint cycle, ref string failure);
      expected_header_t head;
      int unsigned handle;
      int set_index;
      bit found;
      failure = "";
      records_seen++;
      kinds_seen[data[2:0]]++;

      // the host takes every diverting record into its own lists, by the slice and set that it carries
      if (data[3:0] == KIND_UNEXPECTED || data[3:0] == KIND_REFUSED) begin
        taken[int'(data[5:4]) * 256 + int'(data[13:6])]++;
      end

      // a posting leaves once, matched or returned
      if (data[3:0] == KIND_HIT || data[3:0] == KIND_OVERFLOW_HIT || data[3:0] == KIND_REFUSED
          || data[3:0] == KIND_POSTING_ERROR) begin
        handle = data[127:96];
        if (returned.exists(handle)) begin
          failure = $sformatf("posting %08h left the engine twice, now as %s", handle, record_text(data));
          return -1;
        end
        returned[handle] = 1'b1;
      end

      if (data[3:0] == KIND_REFUSED || data[3:0] == KIND_POSTING_ERROR) begin
        handle = data[127:96];
        if (!postings.exists(handle)) begin
          failure = $sformatf("posting record for no posting: %s", record_text(data));
          return -1;
        end
        if (postings[handle].done) begin
          failure = $sformatf("second record for one posting: %s", record_text(data));
          return -1;
        end
        if (data == postings[handle].refused && postings[handle].refusal_allowed) begin
          postings[handle].done = 1'b1;
        end else if (data == postings[handle].failed && postings[handle].error_allowed) begin
          postings[handle].done = 1'b1;
        end else begin
          failure = $sformatf("posting record %s, expected %s", record_text(data),
                              postings[handle].refusal_allowed ? record_text(postings[handle].refused)
                              : postings[handle].required ? record_text(postings[handle].failed) : "no record");
          return -1;
        end

        // records of one set leave in posting order
        set_index = int'(data[5:4]) * 256 + int'(data[13:6]);
        if (postings[handle].accepted <= record_posting[set_index]) begin
          failure = $sformatf("%s, posting accepted at cycle %0d, after the record of one accepted at cycle %0d",
                              record_text(data), postings[handle].accepted, record_posting[set_index]);
          return -1;
        end
        record_posting[set_index] = postings[handle].accepted;
        return -1;
      end
      results_seen++;
      if (headers.size() == 0) begin
        failure = $sformatf("header result with no header outstanding: %s", record_text(data));
        return -1;
      end
      head = headers.pop_front();
      found = 1'b0;
      for (int i = 0; i < head.choices; i++) begin
        if (data == head.allowed[i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        failure = $sformatf("header %0d accepted at cycle %0d: result %s, expected %s%s", head.number,
                            head.accepted, record_text(data), record_text(head.allowed[0]),
                            head.choices > 1 ? $sformatf(" or %s", record_text(head.allowed[1])) : "");
        handle = head.allowed[0][127:96];
        if (head.allowed[0][3:0] != KIND_UNEXPECTED && postings.exists(handle)) begin
          failure = {failure, $sformatf(" (posting accepted at cycle %0d)", postings[handle].accepted)};
        end
        if (head.choices > 2) begin
          failure = {failure, $sformatf(" or %s", record_text(head.allowed[2]))};
        end
      end
      if (head.timed && int'(cycle - head.accepted) > int'(latency_worst)) begin
        latency_worst = int'(cycle - head.accepted);
      end
      return int'(cycle - head.accepted);
    endfunction

    // postings whose required record has not arrived
    function int missing_records(ref string text);
      int count;
      count = 0;
      text = "";
      foreach (postings[handle]) begin
        if (postings[handle].required && !postings[handle].done) begin
          count++;
          if (count <= 4) begin
            text = {text, " ", record_text(postings[handle].refused)};
          end
        end
      end
      return count;
    endfunction

    function bit drained();
      string text;
      return headers.size() == 0 && missing_records(text) == 0;
    endfunction

  endclass

endpackage
