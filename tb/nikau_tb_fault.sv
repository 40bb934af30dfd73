package nikau_tb_fault;

  // a RAM model whose instance path contains fault_path reads fault_bit of fault_address as one
  // no initial values, because Verilator fails on them in a coverage build of the design without the bench
  bit armed;
  string fault_path;
  int fault_address;
  int fault_bit;

  // a netlist escapes the generate names (\g_data_ram[1].u_data_ram ) or flattens the hierarchy with '/'
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit path_matches(string path);
    string wanted;
    string plain;
    int length;
    if (!armed) begin
      return 1'b0;
    end
    wanted = plain_path(fault_path);
    plain = plain_path(path);
    length = wanted.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= plain.len(); i++) begin
      if (plain.substr(i, i + length - 1) == wanted) begin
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
