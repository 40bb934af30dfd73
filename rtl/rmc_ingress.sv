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
  input  logic [3:0]   room_for_one,
  input  logic [3:0]   room_for_two,
  input  logic         rob_room,

  // operations into the dispatch queues, a posting ahead of a header of the same cycle
  output logic         header_valid,
  output logic [1:0]   header_slice,
  output logic [127:0] header_data,
  output logic         posting_valid,
  output logic [1:0]   posting_slice,
  output logic [127:0] posting_data,
  output logic         posting_accepted,

  output logic         empty
);
  import rmc_pkg::*;

  logic         rx_valid_pin;
  logic         rx_ready_sampled;
  logic         post_valid_pin;
  logic         post_ready_sampled;
  logic         rx_clk;
  logic         post_clk;

  // each link: the pin register, and a held entry that takes the pin's operation when it waits while ready is high
  logic [127:0] header_pin_data;
  logic [1:0]   header_pin_slice;
  logic         header_arrived;
  logic         header_waiting;
  logic         header_pin_valid;
  logic         header_held;
  logic [127:0] header_held_data;
  logic [1:0]   header_held_slice;
  logic         header_held_clk;
  logic         header_move;
  logic         header_remains;
  logic [127:0] posting_pin_data;
  logic [1:0]   posting_pin_slice;
  logic         posting_arrived;
  logic         posting_waiting;
  logic         posting_pin_valid;
  logic         posting_held;
  logic [127:0] posting_held_data;
  logic [1:0]   posting_held_slice;
  logic         posting_held_clk;
  logic         posting_move;
  logic         posting_remains;

  // arrival order across the links: header entry i (0 held, 1 pin) came after posting entry j, or with it
  logic [1:0][1:0] header_after;
  logic [1:0][1:0] header_after_next;
  logic [1:0]      posting_head_order;
  logic [1:0]      header_head_order;
  logic [1:0]   header_entry_valid;
  logic [1:0][1:0] header_entry_slice;
  logic [1:0]   posting_entry_valid;
  logic [1:0][1:0] posting_entry_slice;
  logic         header_head;
  logic         posting_head;
  logic         header_head_valid;
  logic         posting_head_valid;
  logic         posting_blocked;
  logic         header_blocked;
  logic         header_room;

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

  // the slice of each link's operation is selected from the link's data on its way into the pin registers, and
  // registered with it: selected behind the pin registers, the key's fold began each path into the dispatch windows
  // and the entry gates' enables, which missed setup by up to 125 ps at the top's global route (commit 5a98c81). the
  // fold takes ten bits for each select bit, within the 0.60 ns that the links' input budget leaves
  always_ff @(posedge rx_clk) begin
    header_pin_data <= rx_data;
    header_pin_slice <= slice_select(rx_data[KEY_BITS-1:0]);
  end

  always_ff @(posedge post_clk) begin
    posting_pin_data <= post_data;
    posting_pin_slice <= slice_select(post_data[KEY_BITS-1:0]);
  end

  // a transfer is valid with the ready that was driven in the same cycle
  assign header_arrived = rx_valid_pin && rx_ready_sampled;
  assign posting_arrived = post_valid_pin && post_ready_sampled;
  assign header_pin_valid = header_arrived || header_waiting;
  assign posting_pin_valid = posting_arrived || posting_waiting;
  assign posting_accepted = posting_arrived;

  // entries and heads
  assign header_entry_valid = {header_pin_valid, header_held};
  assign header_entry_slice = {header_pin_slice, header_held_slice};
  assign posting_entry_valid = {posting_pin_valid, posting_held};
  assign posting_entry_slice = {posting_pin_slice, posting_held_slice};
  assign header_head = !header_held;
  assign posting_head = !posting_held;
  assign header_head_valid = header_held || header_pin_valid;
  assign posting_head_valid = posting_held || posting_pin_valid;
  assign header_slice = header_entry_slice[header_head];
  assign posting_slice = posting_entry_slice[posting_head];
  assign header_data = header_held ? header_held_data : header_pin_data;
  assign posting_data = posting_held ? posting_held_data : posting_pin_data;

  // an operation waits for every older one of its slice on the other link; a posting leaving with an older header of
  // its slice would enter the queue ahead of it, so it waits even when the header leaves in the same cycle
  // the order bits of the posting at the head and of the header at the head, one per entry of the other link
  assign posting_head_order = {header_after[1][posting_head], header_after[0][posting_head]};
  assign header_head_order = header_after[header_head];

  always_comb begin
    posting_blocked = 1'b0;
    header_blocked = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (header_entry_valid[i] && (header_entry_slice[i] == posting_slice) && !posting_head_order[i]) begin
        posting_blocked = 1'b1;
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (posting_entry_valid[j] && (posting_entry_slice[j] == header_slice) && header_head_order[j]
          && !(posting_valid && (j == int'(posting_head)))) begin
        header_blocked = 1'b1;
      end
    end
  end

  assign posting_valid = posting_head_valid && !posting_blocked && room_for_one[posting_slice];
  assign header_room = (posting_valid && (posting_slice == header_slice)) ? room_for_two[header_slice]
                                                                          : room_for_one[header_slice];
  assign header_valid = header_head_valid && !header_blocked && header_room;

  // a waiting pin operation moves to the held entry when ready is high, because the pin is loaded at the next edge
  assign header_move = header_pin_valid && !header_held && !header_valid && rx_ready;
  assign posting_move = posting_pin_valid && !posting_held && !posting_valid && post_ready;
  assign header_remains = (header_held && !header_valid) || (header_held && header_pin_valid)
                          || (!header_held && header_pin_valid && !header_valid);
  assign posting_remains = (posting_held && !posting_valid) || (posting_held && posting_pin_valid)
                           || (!posting_held && posting_pin_valid && !posting_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting <= 1'b0;
      header_held <= 1'b0;
      posting_waiting <= 1'b0;
      posting_held <= 1'b0;
      header_after <= '0;
    end else begin
      header_waiting <= header_pin_valid && !rx_ready && !(header_valid && !header_held);
      header_held <= header_move || (header_held && !header_valid);
      posting_waiting <= posting_pin_valid && !post_ready && !(posting_valid && !posting_held);
      posting_held <= posting_move || (posting_held && !posting_valid);
      header_after <= header_after_next;
    end
  end

  // a reloaded pin takes an operation newer than every entry of the other link, and a posting counts as older than
  // a header that arrives with it
  always_comb begin
    header_after_next[1][1] = rx_ready ? 1'b1 : post_ready ? 1'b0 : header_after[1][1];
    header_after_next[1][0] = rx_ready ? 1'b1 : posting_move ? header_after[1][1] : header_after[1][0];
    header_after_next[0][1] = post_ready ? 1'b0 : header_move ? header_after[1][1] : header_after[0][1];
    if (header_move) begin
      header_after_next[0][0] = posting_move ? header_after[1][1] : header_after[1][0];
    end else begin
      header_after_next[0][0] = posting_move ? header_after[0][1] : header_after[0][0];
    end
  end

  // the held entries are clocked with their link's ready, because a move waits for the late valid decisions. ready
  // is high only while the held entry is empty, and a move needs ready, so no move is missed
  rmc_clock_gate u_header_held_gate (
    .clk(clk),
    .enable(rx_ready),
    .test_enable(scan_en),
    .gated_clk(header_held_clk)
  );

  rmc_clock_gate u_posting_held_gate (
    .clk(clk),
    .enable(post_ready),
    .test_enable(scan_en),
    .gated_clk(posting_held_clk)
  );

  always_ff @(posedge header_held_clk) begin
    header_held_data <= header_pin_data;
    header_held_slice <= header_pin_slice;
  end

  always_ff @(posedge posting_held_clk) begin
    posting_held_data <= posting_pin_data;
    posting_held_slice <= posting_pin_slice;
  end

  // registered ready, high only while the link holds nothing after this edge, so that one more transfer fits
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rx_ready <= 1'b0;
      post_ready <= 1'b0;
    end else begin
      rx_ready <= links_open && rob_room && !header_remains;
      post_ready <= links_open && !posting_remains;
    end
  end

  assign empty = !header_head_valid && !posting_head_valid;

endmodule
