package rmc_slice_pkg;

  // miss trackers of every slice, 8 to 24; the list fetch at the top sizes its read rings from it
  localparam int MISS_TRACKERS = 8;

  // pipeline operations
  localparam logic [1:0] OP_HEADER = 2'd0;
  localparam logic [1:0] OP_POSTING = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_COMPLETE = 2'd3;

  // tracker jobs
  localparam logic [2:0] JOB_HEADER = 3'd0;
  localparam logic [2:0] JOB_POSTING = 3'd1;
  localparam logic [2:0] JOB_MISS = 3'd2;
  localparam logic [2:0] JOB_REFILL = 3'd3;
  localparam logic [2:0] JOB_SPILL = 3'd4;
  localparam logic [2:0] JOB_APPEND = 3'd5;

  // tracker states
  localparam logic [2:0] TRK_FREE = 3'd0;
  localparam logic [2:0] TRK_WAIT = 3'd1;
  localparam logic [2:0] TRK_REPLAY = 3'd2;
  localparam logic [2:0] TRK_ISSUE = 3'd3;
  localparam logic [2:0] TRK_DATA = 3'd4;
  localparam logic [2:0] TRK_COMPLETE = 3'd5;
  localparam logic [2:0] TRK_PIPE = 3'd6;
  localparam logic [2:0] TRK_DONE = 3'd7;

  // tag word, way w at [27w+26:27w] with rank, valid bit and fingerprint from the top, and bit 108 + w set while
  // the way holds a posting that a fetch brought from host memory
  localparam int FETCHED_LSB = 108;
  localparam int TAG_BITS = 112;

  // header payload keeps the reorder index above the key
  localparam int ROB_LSB = 80;

  // operation as it travels through the pipeline
  typedef struct packed {
    logic         valid;
    logic [1:0]   op;
    logic         replay;
    logic [4:0]   tracker;
    logic [2:0]   job;
    logic         error;
    logic         cached;
    logic [2:0]   credit;
    logic [7:0]   set;
    logic [23:0]  fp;
    logic [127:0] payload;
  } operation_t;

  // per-set state: live valid bits, overflow count, diversion count
  typedef struct packed {
    logic [5:0] divert;
    logic [2:0] overflow;
    logic [3:0] live;
  } set_state_t;

  function automatic logic [23:0] way_fingerprint(input logic [TAG_BITS-1:0] word, input int way);
    return word[27*way +: 24];
  endfunction

  function automatic logic [1:0] way_rank(input logic [TAG_BITS-1:0] word, input int way);
    return word[27*way+25 +: 2];
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] mask);
    return {2'b00, mask[0]} + {2'b00, mask[1]} + {2'b00, mask[2]} + {2'b00, mask[3]};
  endfunction

endpackage
