package nikau_tb_fault;

  // a RAM model whose instance path contains the names of fault_path reads fault_bit of fault_address as one
  // no initial values, because Verilator fails on them in a coverage build of the design without the bench
  bit armed;
  bit matched;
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

  // names are taken one at a time, since Icarus stops on functions that return a queue
  function automatic int name_count(string plain);
    int count;
    int start;
    count = 0;
    start = 0;
    for (int i = 0; i <= plain.len(); i++) begin
      if (i == plain.len() || plain[i] == ".") begin
        if (i > start) begin
          count++;
        end
        start = i + 1;
      end
    end
    return count;
  endfunction

  function automatic string name_at(string plain, int index);
    int count;
    int start;
    count = 0;
    start = 0;
    for (int i = 0; i <= plain.len(); i++) begin
      if (i == plain.len() || plain[i] == ".") begin
        if (i > start) begin
          if (count == index) begin
            return plain.substr(start, i - 1);
          end
          count++;
        end
        start = i + 1;
      end
    end
    return "";
  endfunction

  // the gate simulation of the sign-off command puts u_ in front of every macro instance name
  function automatic bit name_matches(string name, string wanted);
    return name == wanted || name == {"u_", wanted};
  endfunction

  function automatic bit path_matches(string path);
    string wanted;
    string plain;
    int wanted_count;
    int count;
    bit same;
    if (!armed) begin
      return 1'b0;
    end
    wanted = plain_path(fault_path);
    plain = plain_path(path);
    wanted_count = name_count(wanted);
    count = name_count(plain);
    if (wanted_count == 0) begin
      return 1'b0;
    end
    for (int first = 0; first + wanted_count <= count; first++) begin
      same = 1'b1;
      for (int i = 0; i < wanted_count; i++) begin
        if (!name_matches(name_at(plain, first + i), name_at(wanted, i))) begin
          same = 1'b0;
        end
      end
      if (same) begin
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
      matched = 1'b1;
    end
    return bits;
  endfunction

endpackage
