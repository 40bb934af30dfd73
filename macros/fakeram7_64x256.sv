module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // a write returns the word's old contents
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (nikau_tb_fault::armed) begin
        rd_out <= mem[addr_in] | stuck_bits(addr_in);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // fault hook of the testbench
  function automatic logic [255:0] stuck_bits(int address);
    logic [255:0] bits;
    bits = nikau_tb_fault::stuck_bits($sformatf("%m"), address);
    return bits[255:0];
  endfunction

endmodule
