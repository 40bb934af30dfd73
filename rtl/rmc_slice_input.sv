module rmc_slice_input (
  input  logic         clk,
  input  logic         rst_n,

  // port side
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_op,
  input  logic [6:0]   req_rob,
  input  logic [127:0] req_data,

  // admission
  input  logic         accept,

  // to stage A
  output logic         op_valid,
  input  logic         op_take,
  output logic         op_posting,
  output logic [127:0] op_data
);

  logic         valid_q;
  logic         posting_q;
  logic [6:0]   rob_q;
  logic [127:0] data_q;
  logic         skid_ready;
  logic [127:0] stored_data;
  logic [2:0]   occupancy;
  logic [2:0]   occupancy_next;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    posting_q <= req_op;
    rob_q <= req_rob;
    data_q <= req_data;
  end

  // a header keeps its reorder index in place of its message id, which the slice does not use
  assign stored_data = posting_q ? data_q : {data_q[127:87], rob_q, data_q[79:0]};

  rmc_skid_buffer #(
    .WIDTH(129),
    .DEPTH(6)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid_q),
    .in_data({posting_q, stored_data}),
    .in_ready(skid_ready),
    .out_valid(op_valid),
    .out_ready(op_take),
    .out_data({op_posting, op_data})
  );

  // ready asks for four free entries like the skid buffer's own, and two more entries keep it high over the
  // one-cycle stall after each posting. Ready also falls for a clear, a hold or BIST, so the occupancy is
  // kept here as well
  always_comb begin
    occupancy_next = occupancy;
    if (valid_q && !(op_valid && op_take)) begin
      occupancy_next = occupancy + 3'd1;
    end else if (!valid_q && op_valid && op_take) begin
      occupancy_next = occupancy - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      req_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      req_ready <= (occupancy_next <= 3'd2) && accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!req_ready || skid_ready) else $error("request ready above the skid buffer's");
    end
  end

endmodule
