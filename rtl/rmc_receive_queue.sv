module rmc_receive_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit BYPASS = 1'b1,
  parameter int HEAD_BITS = 1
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
  output logic [HEAD_BITS-1:0] out_head,
  output logic             empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int READY_LIMIT = (DEPTH >= 4) ? DEPTH - 4 : 0;

  logic                        in_valid;
  logic [WIDTH-1:0]            in_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            entry_enable;
  logic [DEPTH-1:0]            head;
  logic [DEPTH-1:0]            tail;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic                        stored;
  logic                        push;
  logic                        pop;
  logic [WIDTH-1:0]            head_data;
  logic [1:0]                  ready_history;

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

  // a transfer arrives here four edges after the ready that allowed it, so four transfers can follow the
  // last ready; with three entries, ready is never high in four consecutive cycles
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[i]),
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

  assign stored = count != '0;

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

  // entry enables
  if (BYPASS) begin : g_window
    logic [DEPTH-1:0] window;

    // the bypassed push waits for out_ready, too late for a gate's enable, so the tail entry is clocked from a
    // register in every cycle in which it is free. the transfers that can follow a ready fit in the room that the
    // ready needs, so an arrival always finds the tail entry free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window <= DEPTH'(1);
      end else if (push) begin
        window <= {tail[DEPTH-2:0], tail[DEPTH-1]} & {DEPTH{count_next != COUNT_BITS'(DEPTH)}};
      end else begin
        window <= tail & {DEPTH{count_next != COUNT_BITS'(DEPTH)}};
      end
    end

    assign entry_enable = window;
  end else begin : g_arrival
    assign entry_enable = tail & {DEPTH{push}};
  end

  // without the bypass, the top bits of the head entry are also kept in a register, so that the consumer
  // can decide without waiting for the read multiplexer
  if (BYPASS) begin : g_head_bypass
    assign out_head = out_data[WIDTH-1 -: HEAD_BITS];
  end else begin : g_head_register
    logic [DEPTH-1:0]                head_next;
    logic [DEPTH-1:0][HEAD_BITS-1:0] entry_head;
    logic [HEAD_BITS-1:0]            head_bits;

    assign head_next = pop ? {head[DEPTH-2:0], head[DEPTH-1]} : head;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry_head
      assign entry_head[i] = entry[i][WIDTH-1 -: HEAD_BITS];
    end

    always_comb begin
      head_bits = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_bits = head_bits | (entry_head[i] & {HEAD_BITS{head_next[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if ((count == '0) || ((count == COUNT_BITS'(1)) && pop)) begin
        out_head <= in_data[WIDTH-1 -: HEAD_BITS];
      end else begin
        out_head <= head_bits;
      end
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
      link_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      count <= count_next;
      if (DEPTH >= 4) begin
        link_ready <= count_next <= COUNT_BITS'(READY_LIMIT);
      end else begin
        link_ready <= (count_next == '0) && !(link_ready && (ready_history == 2'b11));
      end
      ready_history <= {ready_history[0], link_ready};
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
      assert (!(push && !(|(tail & entry_enable)))) else $error("result queue write outside its window");
    end
  end

endmodule
