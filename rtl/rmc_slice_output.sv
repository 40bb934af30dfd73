module rmc_slice_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // completion records from stage C
  input  logic         response_push,
  input  logic [6:0]   response_rob,
  input  logic [63:0]  response_data,
  output logic         response_room,

  // memory requests
  output logic         request_free,
  input  logic         write_back_valid,
  input  logic [7:0]   write_back_set,
  input  logic [4:0]   write_back_tracker,
  input  logic [1:0]   write_back_slot,
  input  logic [3:0]   write_back_keep,
  input  logic [127:0] write_back_data,
  input  logic         tracker_valid,
  input  logic [1:0]   tracker_op,
  input  logic [7:0]   tracker_set,
  input  logic [4:0]   tracker_id,
  input  logic [1:0]   tracker_slot,
  input  logic [127:0] tracker_data,

  // port side
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [6:0]   rsp_rob,
  output logic [63:0]  rsp_data,
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [1:0]   mreq_op,
  output logic [7:0]   mreq_set,
  output logic [4:0]   mreq_tracker,
  output logic [1:0]   mreq_slot,
  output logic [3:0]   mreq_keep,
  output logic [127:0] mreq_data,

  output logic         busy
);
  import rmc_pkg::*;

  localparam int DEPTH = 4;

  logic              rsp_ready_q;
  logic              mreq_ready_q;
  logic [70:0]       queue [DEPTH];
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic              queue_push;
  logic              queue_pop;
  logic              send;
  logic              send_held;
  logic              send_direct;
  logic              held_valid;
  logic [70:0]       held;
  logic              held_load;
  logic              request_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_q <= 1'b0;
      mreq_ready_q <= 1'b0;
    end else begin
      rsp_ready_q <= rsp_ready;
      mreq_ready_q <= mreq_ready;
    end
  end

  // a record that is not sent at once waits a cycle in the response register, which then feeds the queue
  assign queue_pop = rsp_ready_q && count != 3'd0;
  assign send_held = rsp_ready_q && count == 3'd0 && held_valid;
  assign send_direct = rsp_ready_q && count == 3'd0 && !held_valid && response_push;
  assign send = queue_pop || send_held || send_direct;
  assign queue_push = held_valid && !send_held;
  assign held_load = response_push && !send_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load;
    end
  end

  always_ff @(posedge clk) begin
    held <= {response_rob, response_data};
  end

  always_comb begin
    count_next = count;
    if (queue_push && !queue_pop) begin
      count_next = count + 3'd1;
    end else if (queue_pop && !queue_push) begin
      count_next = count - 3'd1;
    end
  end

  // the free entry at the tail is written every cycle, so that its enable does not wait for the late push
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [70:0] value;

    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(count != 3'(DEPTH) && tail == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= held;
    end

    assign queue[i] = value;
  end

  // three operations in flight may each still add a record after room falls, and the response register holds one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      response_room <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        tail <= tail + 2'd1;
      end
      if (queue_pop) begin
        head <= head + 2'd1;
      end
      count <= count_next;
      response_room <= (count_next + 3'(held_load)) <= 3'd1;
      rsp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_ready_q) begin
      if (count != 3'd0) begin
        {rsp_rob, rsp_data} <= queue[head];
      end else if (held_valid) begin
        {rsp_rob, rsp_data} <= held;
      end else begin
        {rsp_rob, rsp_data} <= {response_rob, response_data};
      end
    end
  end

  // memory requests, write-back transfers first
  assign request_free = mreq_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
    end else begin
      mreq_valid <= write_back_valid || tracker_valid;
    end
  end

  rmc_clock_gate u_request_gate (
    .clk(clk),
    .enable(write_back_valid || tracker_valid),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (write_back_valid) begin
      mreq_op <= MREQ_WRITE_BACK;
      mreq_set <= write_back_set;
      mreq_tracker <= write_back_tracker;
      mreq_slot <= write_back_slot;
      mreq_keep <= write_back_keep;
      mreq_data <= write_back_data;
    end else begin
      mreq_op <= tracker_op;
      mreq_set <= tracker_set;
      mreq_tracker <= tracker_id;
      mreq_slot <= tracker_slot;
      mreq_keep <= 4'd0;
      mreq_data <= tracker_data;
    end
  end

  assign busy = count != 3'd0 || held_valid || rsp_valid || mreq_valid;

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(queue_push && count == 3'(DEPTH))) else $error("response queue overflow");
      assert (!(write_back_valid && tracker_valid)) else $error("two memory requests in one cycle");
    end
  end

endmodule
