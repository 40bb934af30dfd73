module rmc_result_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // slice responses
  input  logic [3:0]       rsp_valid,
  output logic [3:0]       rsp_ready,
  input  logic [3:0][6:0]  rsp_rob,
  input  logic [3:0][63:0] rsp_data,

  // header completions to the reorder buffer
  output logic             complete_valid,
  output logic [6:0]       complete_rob,
  output logic [63:0]      complete_record,

  // header results from the reorder buffer
  output logic             result_credit,
  input  logic             result_valid,
  input  logic [127:0]     result_data,

  // DMA link
  output logic             dma_valid,
  input  logic             dma_ready,
  output logic [127:0]     dma_data,

  output logic             empty
);
  import rmc_pkg::*;

  localparam int RECORD_BITS = 60;
  localparam int QUEUE_BITS = 7 + RECORD_BITS;
  localparam int RECORD_DEPTH = 4;
  localparam int HEADER_DEPTH = 2;

  logic [3:0]                     queue_valid;
  logic [3:0]                     queue_empty;
  logic [3:0][QUEUE_BITS-1:0]     queue_data;
  logic [3:0][6:0]                queue_rob;
  logic [3:0][RECORD_BITS-1:0]    queue_record;
  logic [3:0]                     grant;
  logic [1:0]                     grant_index;
  logic [1:0]                     last_grant;
  logic                           record_room;

  logic                           merged_valid;
  logic [1:0]                     merged_slice;
  logic [6:0]                     merged_rob;
  logic [RECORD_BITS-1:0]         merged_record;
  logic                           merged_posting;

  logic [RECORD_DEPTH-1:0][61:0]  record_entry;
  logic [1:0]                     record_head;
  logic [1:0]                     record_tail;
  logic [2:0]                     record_count;
  logic                           record_push;
  logic                           record_pop;
  logic [RECORD_DEPTH-1:0]        record_clk;
  logic [61:0]                    record_next;
  logic [61:0]                    record_head_entry;
  logic [127:0]                   record_result;

  logic [HEADER_DEPTH-1:0][127:0] header_entry;
  logic                           header_head;
  logic                           header_tail;
  logic                           header_tail_next;
  logic [1:0]                     header_count;
  logic [1:0]                     header_count_next;
  logic                           header_push;
  logic                           header_pop;
  logic [HEADER_DEPTH-1:0]        header_clk;
  logic [HEADER_DEPTH-1:0]        header_window;
  logic                           header_waiting;
  logic                           record_waiting;
  logic                           take_header;
  logic                           last_header;
  logic                           load;
  logic [127:0]                   load_data;

  // spine input registers and queues
  for (genvar s = 0; s < 4; s++) begin : g_queue
    rmc_receive_queue #(
      .WIDTH(QUEUE_BITS),
      .DEPTH(8),
      .BYPASS(1'b1),
      .HEAD_BITS(7)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .link_valid(rsp_valid[s]),
      .link_data({rsp_rob[s], rsp_data[s][RECORD_BITS-1:0]}),
      .link_ready(rsp_ready[s]),
      .out_valid(queue_valid[s]),
      .out_ready(grant[s]),
      .out_data(queue_data[s]),
      .out_head(queue_rob[s]),
      .empty(queue_empty[s])
    );

    assign queue_record[s] = queue_data[s][RECORD_BITS-1:0];
  end

  // round robin, held back while the record queue could overflow
  assign record_room = (3'(record_count) + 3'(merged_valid)) < 3'(RECORD_DEPTH);

  always_comb begin
    grant = '0;
    grant_index = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (queue_valid[2'(last_grant + 2'(step))] && record_room) begin
        grant = '0;
        grant[2'(last_grant + 2'(step))] = 1'b1;
        grant_index = 2'(last_grant + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      merged_valid <= 1'b0;
    end else begin
      if (grant != 4'd0) begin
        last_grant <= grant_index;
      end
      merged_valid <= grant != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    merged_slice <= grant_index;
    merged_rob <= queue_rob[grant_index];
    merged_record <= queue_record[grant_index];
  end

  // header completions go to the reorder buffer, posting records to the record queue
  assign merged_posting = (merged_record[3:0] == KIND_REFUSED) || (merged_record[3:0] == KIND_POSTING_ERROR);
  assign complete_valid = merged_valid && !merged_posting;
  assign complete_rob = merged_rob;
  assign complete_record = {2'b00, merged_slice, merged_record};

  assign record_push = merged_valid && merged_posting;
  assign record_next = {merged_slice, merged_record};

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(record_push && (record_tail == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(record_clk[i])
    );

    logic [61:0] value;

    always_ff @(posedge record_clk[i]) begin
      value <= record_next;
    end

    assign record_entry[i] = value;
  end

  // header results wait here while the DMA link is busy
  assign header_waiting = (header_count != 2'd0) || result_valid;
  assign record_waiting = record_count != 3'd0;
  assign take_header = header_waiting && (!record_waiting || !last_header);
  assign load = (!dma_valid || dma_ready) && (header_waiting || record_waiting);
  assign header_pop = load && take_header && (header_count != 2'd0);
  assign header_push = result_valid && !(load && take_header && (header_count == 2'd0));
  assign record_pop = load && !take_header;
  assign result_credit = (2'(header_count) + 2'(result_valid)) < 2'(HEADER_DEPTH);
  assign header_tail_next = header_tail ^ header_push;
  assign header_count_next = header_count + 2'(header_push) - 2'(header_pop);

  // header_push waits for dma_ready, too late for a gate's enable, so the tail entry is clocked from a register in
  // every cycle in which it is free. a result comes only with the credit of the cycle before, so it always finds the
  // tail entry free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_window <= 2'b01;
    end else begin
      for (int i = 0; i < HEADER_DEPTH; i++) begin
        header_window[i] <= (header_tail_next == 1'(i)) && (header_count_next != 2'(HEADER_DEPTH));
      end
    end
  end

  for (genvar i = 0; i < HEADER_DEPTH; i++) begin : g_header
    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(header_window[i]),
      .test_enable(scan_en),
      .gated_clk(header_clk[i])
    );

    logic [127:0] value;

    always_ff @(posedge header_clk[i]) begin
      value <= result_data;
    end

    assign header_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      header_head <= 1'b0;
      header_tail <= 1'b0;
      header_count <= '0;
      last_header <= 1'b0;
    end else begin
      if (record_push) begin
        record_tail <= record_tail + 2'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
      header_tail <= header_tail_next;
      if (header_pop) begin
        header_head <= !header_head;
      end
      header_count <= header_count_next;
      if (load) begin
        last_header <= take_header;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dma_valid <= 1'b0;
    end else begin
      dma_valid <= load || (dma_valid && !dma_ready);
    end
  end

  // DMA link register
  assign record_head_entry = record_entry[record_head];
  assign record_result = {record_head_entry[59:28], record_head_entry[27:12], 64'd0, 2'b00,
                          record_head_entry[11:4], record_head_entry[61:60], record_head_entry[3:0]};

  always_comb begin
    if (!take_header) begin
      load_data = record_result;
    end else if (header_count != 2'd0) begin
      load_data = header_entry[header_head];
    end else begin
      load_data = result_data;
    end
  end

  // a data enable rather than a clock gate, because load follows dma_ready from its pin in the same cycle
  always_ff @(posedge clk) begin
    if (load) begin
      dma_data <= load_data;
    end
  end

  assign empty = (queue_empty == 4'hf) && !merged_valid && !record_waiting
                 && (header_count == 2'd0) && !dma_valid;

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(header_push && !header_window[header_tail])) else $error("header entry write outside its window");
    end
  end

endmodule
