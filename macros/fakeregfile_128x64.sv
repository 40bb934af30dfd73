module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read in the cycle of a write to the same word returns its old contents
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (nikau_tb_fault::armed) begin
        rdata_out <= mem[raddr_in] | stuck_bits(raddr_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // fault hook of the testbench
  function automatic logic [63:0] stuck_bits(int address);
    logic [255:0] bits;
    bits = nikau_tb_fault::stuck_bits($sformatf("%m"), address);
    return bits[63:0];
  endfunction

endmodule
