module nikau_tb_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [63:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [1:0]   m_axi_bresp,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [63:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);
  import nikau_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [63:0] address;
    logic [7:0]  length;
    longint      due;
    logic [1:0]  response;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    longint       cycle;
  } beat_t;

  logic [255:0] store [longint];
  int           writes_open [int];

  burst_t       write_addresses [$];
  beat_t        write_beats [$];
  burst_t       responses [$];
  burst_t       reads [$];
  int           read_beat;

  // under a shared limit, the address channel that gets the last place
  bit           write_turn;

  // requests seen but not yet accepted, for the issue checks
  logic         aw_waiting;
  logic         ar_waiting;
  logic         w_waiting;
  logic [74:0]  aw_held;
  logic [74:0]  ar_held;
  logic [288:0] w_held;

  logic         next_awready;
  logic         next_wready;
  logic         next_arready;
  logic         next_bvalid;
  logic [1:0]   next_bresp;
  logic         next_rvalid;
  logic [255:0] next_rdata;
  logic [1:0]   next_rresp;
  logic         next_rlast;

  function automatic logic [255:0] word(logic [63:0] address);
    longint index;
    index = longint'(address >> 5);
    if (!store.exists(index)) begin
      store[index] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    return store[index];
  endfunction

  function automatic int segment(logic [63:0] address, string what);
    logic [63:0] offset;
    offset = address - memory_base;
    if (address < memory_base || offset >= 64'd65536) begin
      fail($sformatf("host memory: %s at %016h outside the overflow area at %016h", what, address, memory_base));
      return -1;
    end
    return int'(offset >> 6);
  endfunction

  // the slice of a segment, or -1 outside the area, which issue_check reports
  function automatic int read_slice(logic [63:0] address);
    if (address < memory_base || address - memory_base >= 64'd65536) begin
      return -1;
    end
    return int'((address - memory_base) >> 14);
  endfunction

  function automatic int latency();
    return memory_latency_min + int'($urandom_range(memory_latency_max - memory_latency_min, 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // a request on a segment waits for every earlier write to it
  function automatic void issue_check(logic [63:0] address, string what);
    int number;
    number = segment(address, what);
    if (number >= 0 && writes_open.exists(number) && writes_open[number] != 0) begin
      fail($sformatf("host memory: %s on segment %0d (slice %0d set %0d) issued while %0d earlier write(s) wait for their response",
                     what, number, number / 256, number % 256, writes_open[number]));
    end
    if (memory_error_cycle >= 0 && bench_cycle > memory_error_cycle + FATAL_GRACE_CYCLES) begin
      fail($sformatf("host memory: %s at %016h issued after the error response of cycle %0d",
                     what, address, memory_error_cycle));
    end
  endfunction

  function automatic void check_posting(logic [127:0] slot, int number, string what);
    logic [1:0] slice;
    logic [7:0] set;
    slice = key_slice(slot[79:0]);
    set = key_set(slot[79:0], memory_seeds[8 * slice +: 8]);
    if (int'(slice) * 256 + int'(set) != number) begin
      fail($sformatf("host memory: %s to segment %0d holds key %020h of slice %0d set %0d", what, number,
                     slot[79:0], slice, set));
    end
    memory_handles[slot[127:96]] = 1'b1;
  endfunction

  function automatic void finish_write();
    burst_t request;
    beat_t beats [2];
    longint last_beat;
    int number;
    logic [3:0] keep;
    logic [255:0] merged;
    bit error;
    request = write_addresses.pop_front();
    for (int i = 0; i <= int'(request.length) && i < 2; i++) begin
      beats[i] = write_beats.pop_front();
      last_beat = beats[i].cycle;
      if (beats[i].last != (i == int'(request.length))) begin
        fail($sformatf("host memory: WLAST %0d on beat %0d of a burst of AWLEN %0d", beats[i].last, i,
                       request.length));
      end
    end
    number = segment(request.address, "write");
    error = 1'b0;
    if (request.length == 8'd0) begin
      memory_spills++;
      if (request.address[4:0] != 5'd0) begin
        fail($sformatf("host memory: spill write at %016h not on a 32-byte boundary", request.address));
      end
      if (beats[0].strobe != 32'h0000_FFFF && beats[0].strobe != 32'hFFFF_0000) begin
        fail($sformatf("host memory: spill write strobes %08h cover other than one slot", beats[0].strobe));
      end
      for (int half = 0; half < 2; half++) begin
        if (beats[0].strobe[16 * half] && number >= 0) begin
          check_posting(beats[0].data[128 * half +: 128], number, "spill write");
        end
      end
      error = (memory_error_kind == MEMORY_ERROR_SPILL);
    end else begin
      memory_write_backs++;
      if (request.address[5:0] != 6'd0) begin
        fail($sformatf("host memory: write-back at %016h not on a segment boundary", request.address));
      end
      for (int slot = 0; slot < 4; slot++) begin
        logic [15:0] strobes;
        strobes = beats[slot / 2].strobe[16 * (slot % 2) +: 16];
        keep[slot] = strobes[0];
        if (strobes != 16'h0000 && strobes != 16'hFFFF) begin
          fail($sformatf("host memory: write-back strobes %04h cover part of slot %0d", strobes, slot));
        end
        if (keep[slot] && number >= 0) begin
          check_posting(beats[slot / 2].data[128 * (slot % 2) +: 128], number, "write-back");
        end
      end
      if (keep != 4'b0000 && keep != 4'b0001 && keep != 4'b0011 && keep != 4'b0111 && keep != 4'b1111) begin
        fail($sformatf("host memory: write-back keeps slots %04b, not compacted toward slot 0", keep));
      end
      error = (memory_error_kind == MEMORY_ERROR_WRITE_BACK);
    end
    if (error && memory_error_skip > 0) begin
      memory_error_skip--;
      error = 1'b0;
    end else if (error) begin
      memory_error_kind = 0;
    end

    for (int i = 0; i <= int'(request.length) && i < 2; i++) begin
      merged = word(request.address + 64'(32 * i));
      for (int b = 0; b < 32; b++) begin
        if (beats[i].strobe[b]) begin
          merged[8 * b +: 8] = beats[i].data[8 * b +: 8];
        end
      end
      store[longint'((request.address >> 5) + 64'(i))] = merged;
    end
    request.response = error ? RESP_SLVERR : RESP_OKAY;
    request.due = (memory_write_delay >= 0) ? last_beat + longint'(memory_write_delay)
                                            : bench_cycle + longint'(latency());
    responses.push_back(request);
  endfunction

  function automatic void clear_all();
    write_addresses.delete();
    write_beats.delete();
    responses.delete();
    reads.delete();
    writes_open.delete();
    read_beat = 0;
    write_turn = 1'b0;
    aw_waiting = 1'b0;
    ar_waiting = 1'b0;
    w_waiting = 1'b0;
    next_awready = 1'b0;
    next_wready = 1'b0;
    next_arready = 1'b0;
    next_bvalid = 1'b0;
    next_bresp = 2'b00;
    next_rvalid = 1'b0;
    next_rdata = '0;
    next_rresp = 2'b00;
    next_rlast = 1'b0;
    memory_error_cycle = -1;
    memory_outstanding = 0;
    memory_reads_open = '{default: 0};
  endfunction

  initial begin
    void'($value$plusargs("memory_limit=%d", memory_limit));
    clear_all();
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bresp = 2'b00;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      m_axi_awready = next_awready;
      m_axi_wready = next_wready;
      m_axi_arready = next_arready;
      m_axi_bvalid = next_bvalid;
      m_axi_bresp = next_bresp;
      m_axi_rvalid = next_rvalid;
      m_axi_rdata = next_rdata;
      m_axi_rresp = next_rresp;
      m_axi_rlast = next_rlast;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_all();
    end else begin
      step();
    end
  end

  task automatic step();
    burst_t request;
    beat_t beat;
    int number;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    int beats_ready;
    int held;

    aw_fire = m_axi_awvalid && m_axi_awready;
    w_fire = m_axi_wvalid && m_axi_wready;
    ar_fire = m_axi_arvalid && m_axi_arready;
    b_fire = m_axi_bvalid && m_axi_bready;
    r_fire = m_axi_rvalid && m_axi_rready;

    // a valid stays up, with its payload, until accepted
    if (aw_waiting && (!m_axi_awvalid || aw_held != {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})) begin
      fail("host memory: write address withdrawn or changed before AWREADY");
    end
    if (ar_waiting && (!m_axi_arvalid || ar_held != {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst})) begin
      fail("host memory: read address withdrawn or changed before ARREADY");
    end
    if (w_waiting && (!m_axi_wvalid || w_held != {m_axi_wdata, m_axi_wstrb, m_axi_wlast})) begin
      fail("host memory: write data withdrawn or changed before WREADY");
    end
    if (m_axi_awvalid && !aw_waiting) begin
      issue_check(m_axi_awaddr, m_axi_awlen == 8'd0 ? "spill write" : "write-back");
    end
    if (m_axi_arvalid && !ar_waiting) begin
      issue_check(m_axi_araddr, "segment read");
    end
    aw_waiting = m_axi_awvalid && !aw_fire;
    ar_waiting = m_axi_arvalid && !ar_fire;
    w_waiting = m_axi_wvalid && !w_fire;
    aw_held = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    ar_held = {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    w_held = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

    // write address and data
    if (aw_fire) begin
      if (m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1 || m_axi_awlen > 8'd1) begin
        fail($sformatf("host memory: write with AWLEN %0d AWSIZE %0d AWBURST %0d", m_axi_awlen, m_axi_awsize,
                       m_axi_awburst));
      end
      request.address = m_axi_awaddr;
      request.length = (m_axi_awlen > 8'd1) ? 8'd1 : m_axi_awlen;
      request.due = 0;
      request.response = RESP_OKAY;
      write_addresses.push_back(request);
      number = segment(m_axi_awaddr, "write");
      if (number >= 0) begin
        writes_open[number] = writes_open.exists(number) ? writes_open[number] + 1 : 1;
      end
    end
    if (w_fire) begin
      beat.data = m_axi_wdata;
      beat.strobe = m_axi_wstrb;
      beat.last = m_axi_wlast;
      beat.cycle = bench_cycle;
      write_beats.push_back(beat);
    end
    while (write_addresses.size() > 0 && write_beats.size() > int'(write_addresses[0].length)) begin
      finish_write();
    end

    // write responses, in order
    if (b_fire) begin
      request = responses.pop_front();
      memory_responses++;
      number = segment(request.address, "write");
      if (number >= 0 && writes_open.exists(number)) begin
        writes_open[number]--;
      end
      if (m_axi_bresp != RESP_OKAY && memory_error_cycle < 0) begin
        memory_error_cycle = bench_cycle;
      end
    end

    // read address and data
    if (ar_fire) begin
      memory_reads++;
      if (m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1 || m_axi_arlen != 8'd1) begin
        fail($sformatf("host memory: read with ARLEN %0d ARSIZE %0d ARBURST %0d", m_axi_arlen, m_axi_arsize,
                       m_axi_arburst));
      end
      if (m_axi_araddr[5:0] != 6'd0) begin
        fail($sformatf("host memory: segment read at %016h not on a segment boundary", m_axi_araddr));
      end
      request.address = m_axi_araddr;
      request.length = m_axi_arlen;
      request.due = bench_cycle + longint'(memory_read_delay >= 0 ? memory_read_delay : latency());
      number = read_slice(m_axi_araddr);
      if (number >= 0) begin
        memory_reads_open[number]++;
        if (memory_reads_answered[number] == 0 && memory_reads_open[number] > memory_reads_peak[number]) begin
          memory_reads_peak[number] = memory_reads_open[number];
        end
      end
      request.response = RESP_OKAY;
      if (memory_error_kind == MEMORY_ERROR_READ && memory_error_skip > 0) begin
        memory_error_skip--;
      end else if (memory_error_kind == MEMORY_ERROR_READ) begin
        memory_error_kind = 0;
        request.response = RESP_SLVERR;
      end
      reads.push_back(request);
    end
    if (r_fire) begin
      if (m_axi_rresp != RESP_OKAY && memory_error_cycle < 0) begin
        memory_error_cycle = bench_cycle;
      end
      if (m_axi_rlast) begin
        request = reads.pop_front();
        memory_responses++;
        number = read_slice(request.address);
        if (number >= 0) begin
          memory_reads_open[number]--;
          memory_reads_answered[number]++;
        end
        read_beat = 0;
      end else begin
        read_beat++;
      end
    end

    // next outputs
    next_awready = chance(memory_ready_percent);
    next_wready = chance(memory_ready_percent);
    next_arready = chance(memory_ready_percent);

    // shared limit: a read holds its place to its last beat and a write to its response, and the last free place
    // goes to reads and writes in turns
    if (aw_fire) begin
      write_turn = 1'b0;
    end
    if (ar_fire) begin
      write_turn = 1'b1;
    end
    held = reads.size() + write_addresses.size() + responses.size();
    if (memory_limit > 0 && held >= memory_limit) begin
      next_awready = 1'b0;
      next_arready = 1'b0;
    end else if (memory_limit > 0 && held == memory_limit - 1) begin
      next_awready = next_awready && write_turn;
      next_arready = next_arready && !write_turn;
    end
    if (m_axi_bvalid && !b_fire) begin
      next_bvalid = 1'b1;
    end else if (responses.size() > 0 && responses[0].due <= bench_cycle && !chance(memory_gap_percent)) begin
      next_bvalid = 1'b1;
      next_bresp = responses[0].response;
    end else begin
      next_bvalid = 1'b0;
    end
    if (m_axi_rvalid && !r_fire) begin
      next_rvalid = 1'b1;
    end else if (reads.size() > 0 && reads[0].due <= bench_cycle && !chance(memory_gap_percent)) begin
      next_rvalid = 1'b1;
      next_rdata = word(reads[0].address + 64'(32 * read_beat));
      next_rresp = reads[0].response;
      next_rlast = (read_beat == int'(reads[0].length));
    end else begin
      next_rvalid = 1'b0;
    end
    memory_outstanding = write_addresses.size() + write_beats.size() + responses.size() + reads.size()
                         + int'(aw_waiting) + int'(ar_waiting) + int'(w_waiting);
  endtask

endmodule
