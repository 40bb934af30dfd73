module rmc_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // operations for this slice; a posting of the same cycle goes first
  input  logic         posting_push,
  input  logic [127:0] posting_data,
  input  logic         header_push,
  input  logic [6:0]   header_rob,
  input  logic [127:0] header_data,
  output logic         room_for_one,
  output logic         room_for_two,
  output logic         empty,

  // spine stage in front of the slice
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_op,
  output logic [6:0]   req_rob,
  output logic [127:0] req_data
);
  import rmc_pkg::*;

  localparam int DEPTH = 14;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SLICE_ENTRIES = 8;
  localparam int ENTRY_BITS = 1 + 7 + 128;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 entry_window;
  logic [DEPTH-1:0]                 entry_clk;
  logic [DEPTH-1:0]                 head_select;
  logic [ENTRY_BITS-1:0]            posting_entry;
  logic [ENTRY_BITS-1:0]            header_entry;
  logic [1:0][ENTRY_BITS-1:0]       bank_input;
  logic [ENTRY_BITS-1:0]            head_entry;
  logic [INDEX_BITS-1:0]            tail;
  logic [INDEX_BITS-1:0]            tail_next;
  logic [INDEX_BITS-1:0]            tail_after_next;
  logic [INDEX_BITS-1:0]            header_slot;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            count_next;
  logic                             ready_sampled;
  logic [3:0]                       credits;
  logic                             pop;
  logic                             spine_clk;

  // entry writes
  assign header_slot = !posting_push ? tail : (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;

  always_comb begin
    tail_next = tail;
    if (posting_push && header_push) begin
      tail_next = (tail >= INDEX_BITS'(DEPTH - 2)) ? tail - INDEX_BITS'(DEPTH - 2) : tail + INDEX_BITS'(2);
    end else if (posting_push || header_push) begin
      tail_next = (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
    end
  end

  // the two entries at the tail are clocked whenever they are free, from registers, since the pushes come from the
  // ingress too late for a gate's enable. the ingress pushes only into room, and an entry clocked without a push is free
  assign tail_after_next = (tail_next == INDEX_BITS'(DEPTH - 1)) ? '0 : tail_next + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_window <= DEPTH'(3);
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_window[i] <= ((tail_next == INDEX_BITS'(i)) && (count_next <= COUNT_BITS'(DEPTH - 1)))
                        || ((tail_after_next == INDEX_BITS'(i)) && (count_next <= COUNT_BITS'(DEPTH - 2)));
      end
    end
  end

  // two writes land in entries of opposite parity, so each bank takes one input
  assign posting_entry = {REQ_POSTING, 7'd0, posting_data};
  assign header_entry = {REQ_HEADER, header_rob, header_data};
  assign bank_input[0] = (posting_push && !tail[0]) ? posting_entry : header_entry;
  assign bank_input[1] = (posting_push && tail[0]) ? posting_entry : header_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] value;

    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_window[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= bank_input[i%2];
    end

    assign entry[i] = value;
  end

  // pointers, and a credit for each entry of the slice's input buffer, which req_ready returns one at a time
  assign pop = (count != '0) && (credits != 4'd0);
  assign count_next = count + COUNT_BITS'(posting_push) + COUNT_BITS'(header_push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= DEPTH'(1);
      tail <= '0;
      count <= '0;
      ready_sampled <= 1'b0;
      credits <= 4'(SLICE_ENTRIES);
    end else begin
      if (pop) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      tail <= tail_next;
      count <= count_next;
      ready_sampled <= req_ready;
      credits <= credits - 4'(pop) + 4'(ready_sampled);
    end
  end

  // room in the next cycle, before its pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_for_one <= 1'b1;
      room_for_two <= 1'b1;
    end else begin
      room_for_one <= count_next <= COUNT_BITS'(DEPTH - 1);
      room_for_two <= count_next <= COUNT_BITS'(DEPTH - 2);
    end
  end

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry[i] & {ENTRY_BITS{head_select[i]}});
    end
  end

  // spine stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= pop;
    end
  end

  rmc_clock_gate u_spine_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    {req_op, req_rob, req_data} <= head_entry;
  end

  assign empty = (count == '0) && !req_valid;

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(posting_push && !entry_window[tail])) else $error("dispatch posting outside its window");
      assert (!(header_push && !entry_window[header_slot])) else $error("dispatch header outside its window");
    end
  end

endmodule
