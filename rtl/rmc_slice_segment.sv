module rmc_slice_segment
  import rmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // port side
  input  logic         mrsp_valid,
  output logic         mrsp_ready,
  input  logic [1:0]   mrsp_kind,
  input  logic [4:0]   mrsp_tracker,
  input  logic [1:0]   mrsp_slot,
  input  logic         mrsp_last,
  input  logic [127:0] mrsp_data,

  // response events to the trackers
  output logic         event_valid,
  output logic [1:0]   event_kind,
  output logic         event_last,
  output logic [4:0]   event_tracker,

  // segment words for stages B and C
  output logic [127:0] segment [4],

  // from stage C
  input  logic         release_buffer,
  input  logic         store_posting,
  input  logic [127:0] posting,
  input  logic         write_back_start,
  input  logic [1:0]   write_back_index [4],
  input  logic [3:0]   write_back_keep,
  input  logic [7:0]   write_back_set,
  input  logic [4:0]   write_back_tracker,

  // write-back transfers
  input  logic         request_free,
  output logic         write_back_pending,
  output logic         write_back_valid,
  output logic [7:0]   write_back_request_set,
  output logic [4:0]   write_back_request_tracker,
  output logic [1:0]   write_back_slot,
  output logic [3:0]   write_back_request_keep,
  output logic [127:0] write_back_data,

  output logic         busy
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILL = 2'd1;
  localparam logic [1:0] BUFFER_HELD = 2'd2;
  localparam logic [1:0] BUFFER_SEND = 2'd3;

  logic         valid_q;
  logic [1:0]   kind_q;
  logic [4:0]   tracker_q;
  logic [1:0]   slot_q;
  logic         last_q;
  logic [127:0] data_q;

  logic         head_valid;
  logic         head_take;
  logic [1:0]   head_kind;
  logic [4:0]   head_tracker;
  logic [1:0]   head_slot;
  logic         head_last;
  logic [127:0] head_data;
  logic         skid_ready;

  logic [1:0]   buffer_state;
  logic [1:0]   send_index [4];
  logic [3:0][127:0] slots;
  logic [1:0]   send_slot;
  logic         accepting;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [4:0]   beat_tracker;
  logic [1:0]   beat_slot;
  logic         beat_last;
  logic [127:0] beat_data;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= mrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= mrsp_kind;
    tracker_q <= mrsp_tracker;
    slot_q <= mrsp_slot;
    last_q <= mrsp_last;
    data_q <= mrsp_data;
  end

  rmc_skid_buffer #(
    .WIDTH(138),
    .DEPTH(4)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid_q),
    .in_data({kind_q, tracker_q, slot_q, last_q, data_q}),
    .in_ready(skid_ready),
    .out_valid(head_valid),
    .out_ready(head_take),
    .out_data({head_kind, head_tracker, head_slot, head_last, head_data})
  );

  assign mrsp_ready = skid_ready;

  // responses wait while a segment holds the buffer, whatever their contents, so that taking one is decided early
  assign accepting = (buffer_state == BUFFER_FREE || buffer_state == BUFFER_FILL) && !(beat_valid && beat_kind == MRSP_DATA && beat_last);
  assign head_take = head_valid && accepting;

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= head_kind;
    beat_tracker <= head_tracker;
    beat_slot <= head_slot;
    beat_last <= head_last;
    beat_data <= head_data;
  end

  assign event_valid = beat_valid;
  assign event_kind = beat_kind;
  assign event_last = beat_last;
  assign event_tracker = beat_tracker;

  // one clock gate a slot, and slot 0 also takes the posting that a completion appends
  for (genvar s = 0; s < 4; s++) begin : g_slot
    localparam logic [1:0] SLOT = s;

    logic         slot_write;
    logic         slot_clock;
    logic [127:0] value;

    assign slot_write = beat_valid && beat_kind == MRSP_DATA && beat_slot == SLOT;

    rmc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write || (s == 0 && store_posting)),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= slot_write ? beat_data : posting;
    end

    assign slots[SLOT] = value;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      segment[i] = slots[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= BUFFER_FREE;
      send_slot <= 2'd0;
    end else begin
      case (buffer_state)
        BUFFER_FREE, BUFFER_FILL: begin
          if (beat_valid && beat_kind == MRSP_DATA) begin
            buffer_state <= beat_last ? BUFFER_HELD : BUFFER_FILL;
          end
        end
        BUFFER_HELD: begin
          if (write_back_start) begin
            buffer_state <= BUFFER_SEND;
            send_slot <= 2'd0;
          end else if (release_buffer) begin
            buffer_state <= BUFFER_FREE;
          end
        end
        default: begin
          if (request_free) begin
            send_slot <= send_slot + 2'd1;
            if (send_slot == 2'd3) begin
              buffer_state <= BUFFER_FREE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_back_start) begin
      for (int j = 0; j < 4; j++) begin
        send_index[j] <= write_back_index[j];
      end
      write_back_request_keep <= write_back_keep;
      write_back_request_set <= write_back_set;
      write_back_request_tracker <= write_back_tracker;
    end
  end

  // write-back, four transfers in slot order
  assign write_back_pending = buffer_state == BUFFER_SEND;
  assign write_back_valid = write_back_pending && request_free;
  assign write_back_slot = send_slot;
  assign write_back_data = segment[send_index[send_slot]];

  assign busy = buffer_state != BUFFER_FREE || head_valid || beat_valid;

endmodule
