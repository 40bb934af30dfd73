package rmc_pkg;

  // key and record fields
  localparam int KEY_BITS = 80;
  localparam int FP_BITS = 24;
  localparam int SET_BITS = 8;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int SLOTS = 4;
  localparam int ROB_BITS = 7;
  localparam int TRACKER_BITS = 5;
  localparam int RELEASE_BITS = 6;

  // slice request operations
  localparam logic REQ_HEADER = 1'b0;
  localparam logic REQ_POSTING = 1'b1;

  // result kinds, in dma_data[3:0] and rsp_data[3:0]
  localparam logic [3:0] KIND_HIT = 4'd1;
  localparam logic [3:0] KIND_OVERFLOW_HIT = 4'd2;
  localparam logic [3:0] KIND_UNEXPECTED = 4'd3;
  localparam logic [3:0] KIND_REFUSED = 4'd4;
  localparam logic [3:0] KIND_ERROR = 4'd5;
  localparam logic [3:0] KIND_POSTING_ERROR = 4'd6;

  // slice memory requests
  localparam logic [1:0] MREQ_READ = 2'd0;
  localparam logic [1:0] MREQ_SPILL = 2'd1;
  localparam logic [1:0] MREQ_WRITE_BACK = 2'd2;

  // slice memory responses
  localparam logic [1:0] MRSP_DATA = 2'd0;
  localparam logic [1:0] MRSP_DONE = 2'd1;
  localparam logic [1:0] MRSP_ERROR = 2'd2;

  // BIST broadcast operations
  localparam logic [1:0] BIST_IDLE = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ = 2'd2;
  localparam logic [1:0] BIST_CLEAR = 2'd3;

  function automatic logic [SET_BITS-1:0] set_index(input logic [KEY_BITS-1:0] key, input logic [7:0] seed);
    logic [7:0] fold;
    fold = seed;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      fold = fold ^ key[8*i +: 8];
    end
    return fold;
  endfunction

  // diagonal parities, independent of the byte fold
  function automatic logic [1:0] slice_select(input logic [KEY_BITS-1:0] key);
    logic [1:0] select;
    select = 2'b00;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      select[0] = select[0] ^ key[8*i + (i % 8)];
      select[1] = select[1] ^ key[8*i + ((i + 3) % 8)];
    end
    return select;
  endfunction

  function automatic logic [FP_BITS-1:0] fingerprint(input logic [KEY_BITS-1:0] key);
    return key[23:0] ^ key[55:32] ^ key[79:56];
  endfunction

  // BIST data pattern for one RAM word
  function automatic logic [255:0] bist_pattern(input logic checkerboard, input logic invert, input logic row);
    logic [255:0] pattern;
    pattern = checkerboard ? {128{2'b01}} : '0;
    if (checkerboard && row) begin
      pattern = ~pattern;
    end
    if (invert) begin
      pattern = ~pattern;
    end
    return pattern;
  endfunction

endpackage
