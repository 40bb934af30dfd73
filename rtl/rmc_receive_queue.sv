module rmc_receive_queue #(
  parameter int WIDTH = 8,
  parameter bit BYPASS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // registered-ready link from a slice
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_ready,

  // to the consumer
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int DEPTH = 3;

  logic                        in_valid;
  logic [WIDTH-1:0]            in_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            head;
  logic [DEPTH-1:0]            tail;
  logic [1:0]                  count;
  logic [1:0]                  count_next;
  logic                        stored;
  logic                        push;
  logic                        pop;
  logic [WIDTH-1:0]            head_data;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= link_data;
  end

  // three entries behind it cover the ready round trip
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(push && tail[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{head[i]}});
    end
  end

  assign stored = count != 2'd0;

  if (BYPASS) begin : g_bypass
    assign out_valid = stored || in_valid;
    assign out_data = stored ? head_data : in_data;
    assign push = in_valid && !(!stored && out_ready);
  end else begin : g_queued
    assign out_valid = stored;
    assign out_data = head_data;
    assign push = in_valid;
  end

  assign pop = stored && out_ready;
  assign empty = !stored && !in_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'b001;
      tail <= 3'b001;
      count <= '0;
      link_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= {tail[1:0], tail[2]};
      end
      if (pop) begin
        head <= {head[1:0], head[2]};
      end
      count <= count_next;
      link_ready <= count_next == 2'd0;
    end
  end

endmodule
