`timescale 1ns / 1ps

module collar_scan_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;
  logic         bist_fail;
  logic [127:0] expected;
  int           errors = 0;

  rmc_sram_256x128 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_run(1'b0),
    .bist_op(2'd0),
    .bist_address(8'd0),
    .bist_background(1'b0),
    .bist_compare(1'b0),
    .bist_fail(bist_fail)
  );

  always #0.5 clk = ~clk;

  // observation word for the inputs of one cycle
  function automatic logic [127:0] observed(logic [127:0] data, logic [7:0] address, logic enable, logic write);
    logic [127:0] word;
    word = data;
    word[7:0] = word[7:0] ^ address;
    word[127] = word[127] ^ enable;
    word[126] = word[126] ^ write;
    return word;
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // functional: a write then a read returns the RAM word
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = 8'h5a;
    wdata = {4{32'hc001_d00d}};
    @(negedge clk);
    we = 1'b0;
    @(negedge clk);
    ce = 1'b0;
    if (rdata !== {4{32'hc001_d00d}}) begin
      $display("FAIL functional read %h", rdata);
      errors++;
    end

    // scan mode: the read data is the observation of the previous cycle's inputs, whatever the RAM holds
    scan_mode = 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      ce = $urandom_range(0, 1);
      we = $urandom_range(0, 1);
      addr = $urandom;
      wdata = {$urandom, $urandom, $urandom, $urandom};
      expected = observed(wdata, addr, ce, we);
      @(negedge clk);
      if (rdata !== expected) begin
        $display("FAIL scan bypass cycle %0d: %h, expected %h", i, rdata, expected);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS collar scan bypass");
    end else begin
      $display("FAIL collar scan bypass: %0d errors", errors);
    end
    $finish;
  end
endmodule
