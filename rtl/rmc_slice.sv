module rmc_slice #(
  parameter int MISS_TRACKERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // operations from the dispatch queue
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_op,
  input  logic [6:0]   req_rob,
  input  logic [127:0] req_data,

  // completions and posting records
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [6:0]   rsp_rob,
  output logic [63:0]  rsp_data,

  // host memory requests
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [1:0]   mreq_op,
  output logic [7:0]   mreq_set,
  output logic [4:0]   mreq_tracker,
  output logic [1:0]   mreq_slot,
  output logic [3:0]   mreq_keep,
  output logic [127:0] mreq_data,

  // host memory responses
  input  logic         mrsp_valid,
  output logic         mrsp_ready,
  input  logic [1:0]   mrsp_kind,
  input  logic [4:0]   mrsp_tracker,
  input  logic [1:0]   mrsp_slot,
  input  logic         mrsp_last,
  input  logic [127:0] mrsp_data,

  // BIST broadcast
  input  logic         bist_run,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_compare,
  output logic [4:0]   bist_fail,

  // configuration, static between clears
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_seed,
  input  logic         cfg_clear,
  input  logic         cfg_fatal,

  // diversion release
  input  logic         rel_valid,
  input  logic [7:0]   rel_set,
  input  logic [5:0]   rel_count,

  // status
  output logic         stat_idle,
  output logic         stat_clearing,
  output logic         stat_hold,
  output logic         stat_post_done
);

endmodule
