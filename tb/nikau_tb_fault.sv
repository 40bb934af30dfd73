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

  typedef string names_t[$];

  function automatic names_t path_names(string path);
    names_t names;
    string plain;
    int start;
    plain = plain_path(path);
    start = 0;
    for (int i = 0; i <= plain.len(); i++) begin
      if (i == plain.len() || plain[i] == ".") begin
        if (i > start) begin
          names.push_back(plain.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    return names;
  endfunction

  // the gate simulation of the sign-off command puts u_ in front of every macro instance name
  function automatic bit name_matches(string name, string wanted);
    return name == wanted || name == {"u_", wanted};
  endfunction

  function automatic bit path_matches(string path);
    names_t wanted;
    names_t names;
    bit same;
    if (!armed) begin
      return 1'b0;
    end
    wanted = path_names(fault_path);
    names = path_names(path);
    if (wanted.size() == 0) begin
      return 1'b0;
    end
    for (int first = 0; first + wanted.size() <= names.size(); first++) begin
      same = 1'b1;
      for (int i = 0; i < wanted.size(); i++) begin
        if (!name_matches(names[first + i], wanted[i])) begin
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
