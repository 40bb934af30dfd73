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
  output logic         room,
  output logic         empty,

  // spine stage in front of the slice
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_op,
  output logic [6:0]   req_rob,
  output logic [127:0] req_data
);
  import rmc_pkg::*;

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 1 + 7 + 128;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 entry_write;
  logic [DEPTH-1:0]                 entry_clk;
  logic [DEPTH-1:0]                 head_select;
  logic [ENTRY_BITS-1:0]            posting_entry;
  logic [ENTRY_BITS-1:0]            header_entry;
  logic [1:0][ENTRY_BITS-1:0]       bank_input;
  logic [ENTRY_BITS-1:0]            head_entry;
  logic [2:0]                       tail;
  logic [2:0]                       header_slot;
  logic [3:0]                       count;
  logic [3:0]                       count_next;
  logic                             ready_sampled;
  logic                             pop;
  logic                             spine_clk;

  // entry writes
  assign header_slot = posting_push ? tail + 3'd1 : tail;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = (posting_push && (tail == 3'(i))) || (header_push && (header_slot == 3'(i)));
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
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= bank_input[i%2];
    end

    assign entry[i] = value;
  end

  // pointers
  assign pop = (count != 4'd0) && ready_sampled;
  assign count_next = count + 4'(posting_push) + 4'(header_push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= 8'd1;
      tail <= '0;
      count <= '0;
      ready_sampled <= 1'b0;
    end else begin
      if (pop) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      tail <= tail + 3'(posting_push) + 3'(header_push);
      count <= count_next;
      ready_sampled <= req_ready;
    end
  end

  // a header and a posting can be taken at each of the next two edges before ready falls
  assign room = count_next <= 4'(DEPTH - 4);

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

  assign empty = (count == 4'd0) && !req_valid;

endmodule
