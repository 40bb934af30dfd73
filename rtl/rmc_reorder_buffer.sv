module rmc_reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // allocation at acceptance
  input  logic         alloc_valid,
  input  logic [127:64] alloc_header,
  output logic [6:0]   alloc_index,
  output logic         room,
  output logic         empty,

  // header completions: record with the slice in bits 61:60
  input  logic         complete_valid,
  input  logic [6:0]   complete_rob,
  input  logic [63:0]  complete_record,

  // header results in arrival order
  input  logic         result_credit,
  output logic         result_valid,
  output logic [127:0] result_data,

  // BIST broadcast
  input  logic         bist_run,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_compare,
  output logic [1:0]   bist_fail
);
  import rmc_pkg::*;

  logic [6:0]   head;
  logic [6:0]   tail;
  logic [7:0]   count;
  logic [127:0] done;
  logic         bypass;
  logic         retire;
  logic [63:0]  header_word;
  logic [63:0]  header_rdata;
  logic [63:0]  completion_rdata;
  logic         result_bypass;
  logic [61:0]  bypass_record;
  logic [61:0]  record;
  logic         matched;

  // header RAM word: context, length, message id as they sit in the result
  assign header_word = {alloc_header[79:64], alloc_header[127:104], alloc_header[103:80]};
  assign alloc_index = tail;

  // retirement at the head; a completion for the head entry skips the RAM
  assign bypass = complete_valid && (complete_rob == head);
  assign retire = result_credit && (done[head] || bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      done <= '0;
      result_valid <= 1'b0;
      result_bypass <= 1'b0;
    end else begin
      if (alloc_valid) begin
        tail <= tail + 7'd1;
      end
      if (retire) begin
        head <= head + 7'd1;
        done[head] <= 1'b0;
      end
      if (complete_valid && !(bypass && retire)) begin
        done[complete_rob] <= 1'b1;
      end
      count <= count + 8'(alloc_valid) - 8'(retire);
      result_valid <= retire;
      result_bypass <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    bypass_record <= complete_record[61:0];
  end

  // the header in the port register and two more can still arrive after ready falls
  assign room = count <= 8'd125;
  assign empty = (count == 8'd0) && !result_valid;

  rmc_rf_128x64 u_header_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .we(alloc_valid),
    .waddr(tail),
    .wdata(header_word),
    .re(retire),
    .raddr(head),
    .rdata(header_rdata),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail[0])
  );

  rmc_rf_128x64 u_completion_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .we(complete_valid),
    .waddr(complete_rob),
    .wdata(complete_record),
    .re(retire),
    .raddr(head),
    .rdata(completion_rdata),
    .bist_run(bist_run),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail[1])
  );

  // result format
  assign record = result_bypass ? bypass_record : completion_rdata[61:0];
  assign matched = (record[3:0] == KIND_HIT) || (record[3:0] == KIND_OVERFLOW_HIT);

  always_comb begin
    result_data = '0;
    result_data[3:0] = record[3:0];
    result_data[5:4] = record[61:60];
    result_data[13:6] = record[11:4];
    result_data[79:16] = header_rdata;
    if (matched) begin
      result_data[95:80] = record[27:12];
      result_data[127:96] = record[59:28];
    end
  end

endmodule
