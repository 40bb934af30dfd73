module rmc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // receive and posting links
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [127:0] post_data,

  // admission
  input  logic         links_open,
  input  logic         dispatch_room,
  input  logic         rob_room,

  // accepted operations, one cycle after the transfer
  output logic         header_valid,
  output logic [1:0]   header_slice,
  output logic [127:0] header_data,
  output logic         posting_valid,
  output logic [1:0]   posting_slice,
  output logic [127:0] posting_data,

  output logic         empty
);
  import rmc_pkg::*;

  logic rx_valid_pin;
  logic rx_ready_sampled;
  logic post_valid_pin;
  logic post_ready_sampled;
  logic rx_clk;
  logic post_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_pin <= 1'b0;
      rx_ready_sampled <= 1'b0;
      post_valid_pin <= 1'b0;
      post_ready_sampled <= 1'b0;
    end else begin
      rx_valid_pin <= rx_valid;
      rx_ready_sampled <= rx_ready;
      post_valid_pin <= post_valid;
      post_ready_sampled <= post_ready;
    end
  end

  rmc_clock_gate u_rx_gate (
    .clk(clk),
    .enable(rx_ready),
    .test_enable(scan_en),
    .gated_clk(rx_clk)
  );

  rmc_clock_gate u_post_gate (
    .clk(clk),
    .enable(post_ready),
    .test_enable(scan_en),
    .gated_clk(post_clk)
  );

  always_ff @(posedge rx_clk) begin
    header_data <= rx_data;
  end

  always_ff @(posedge post_clk) begin
    posting_data <= post_data;
  end

  // a transfer is valid with the ready that was driven in the same cycle
  assign header_valid = rx_valid_pin && rx_ready_sampled;
  assign posting_valid = post_valid_pin && post_ready_sampled;
  assign header_slice = slice_select(header_data[KEY_BITS-1:0]);
  assign posting_slice = slice_select(posting_data[KEY_BITS-1:0]);

  // registered ready; room counts the operations in these registers and the two transfers still possible
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rx_ready <= 1'b0;
      post_ready <= 1'b0;
    end else begin
      rx_ready <= links_open && dispatch_room && rob_room;
      post_ready <= links_open && dispatch_room;
    end
  end

  assign empty = !header_valid && !posting_valid;

endmodule
