package nikau_tb_fault;

  // a RAM model whose instance path contains fault_path reads fault_bit of fault_address as one
  bit armed = 1'b0;
  string fault_path = "";
  int fault_address = 0;
  int fault_bit = 0;

  function automatic bit path_matches(string path);
    int length;
    length = fault_path.len();
    if (!armed || length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == fault_path) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] stuck_bits(string path, int address);
    logic [255:0] bits;
    bits = '0;
    if (address == fault_address && path_matches(path)) begin
      bits[fault_bit] = 1'b1;
    end
    return bits;
  endfunction

endpackage
