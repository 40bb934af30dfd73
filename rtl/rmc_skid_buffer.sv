module rmc_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // from the input register of a registered-ready link
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // to the consumer
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int ROUND_TRIP = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  push;
  logic                  pop;

  // bypassed when empty
  assign out_valid = (count != 0) || in_valid;
  assign out_data = (count != 0) ? entries[head] : in_data;
  assign pop = (count != 0) && out_ready;
  assign push = in_valid && !((count == 0) && out_ready);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= in_data;
    end
  end

  // a ready decided at one edge governs the sender's valid two edges later, which is pushed two edges after
  // that, so four transfers can still arrive once ready falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count_next;
      in_ready <= (COUNT_BITS'(DEPTH) - count_next) >= COUNT_BITS'(ROUND_TRIP);
    end
  end

  // checks wait for a reset, because gate simulation starts every flop at any value
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && count == COUNT_BITS'(DEPTH))) else $error("skid buffer overflow");
    end
  end

endmodule
