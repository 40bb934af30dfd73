module rmc_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        lite_clk,
  input  logic        lite_phase,

  // register slave on lite_clk
  input  logic        s_axil_aresetn,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // engine status
  input  logic        engine_idle,
  input  logic        fatal,
  input  logic        hold,
  input  logic        slices_clearing,
  input  logic        posting_accepted,
  input  logic [3:0]  posting_done,
  input  logic        bist_busy,
  input  logic        bist_finish,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [23:0] bist_fail,
  input  logic [15:0] bist_cycles,

  // configuration
  output logic        links_open,
  output logic [31:0] seeds,
  output logic [63:6] base,
  output logic        clear,
  output logic        bist_start,
  output logic [3:0]  release_valid,
  output logic [7:0]  release_set,
  output logic [5:0]  release_count
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // register word addresses
  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_BIST_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h003;
  localparam logic [9:0] ADDR_SEEDS = 10'h004;
  localparam logic [9:0] ADDR_OVF_BASE_LO = 10'h005;
  localparam logic [9:0] ADDR_OVF_BASE_HI = 10'h006;
  localparam logic [9:0] ADDR_RELEASE = 10'h007;
  localparam logic [9:0] ADDR_POSTINGS_ACCEPTED = 10'h008;
  localparam logic [9:0] ADDR_POSTINGS_DONE = 10'h009;
  localparam logic [9:0] ADDR_BIST_CYCLES = 10'h00a;

  logic        enable;
  logic        channel_reset;
  logic        awvalid_pin;
  logic        awready_sampled;
  logic [11:0] awaddr_pin;
  logic        wvalid_pin;
  logic        wready_sampled;
  logic [31:0] wdata_pin;
  logic [3:0]  wstrb_pin;
  logic        arvalid_pin;
  logic        arready_sampled;
  logic [11:0] araddr_pin;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic        request_write;
  logic        request_read;
  logic        write_next;
  logic        write_taken;
  logic        response_lost;

  logic        act;
  logic        act_write;
  logic        act_read;
  logic [11:0] access_address;
  logic        aligned;
  logic [9:0]  word;
  logic [31:0] strobe_mask;
  logic [31:0] write_value;
  logic [31:0] base_low_value;
  logic        config_allowed;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_value;
  logic        response_error;
  logic [31:0] response_data;
  logic        posting_counted;
  logic [31:0] postings_accepted;
  logic [31:0] postings_done;
  logic [2:0]  done_pulses;
  logic [3:0]  clear_timer;
  logic [1:0]  idle_cycles;
  logic        idle;
  logic        clear_request;
  logic        clearing;

  // channel registers on lite_clk; s_axil_aresetn resets only these, from the edge that samples it
  assign channel_reset = !port_rst_n || !s_axil_aresetn;

  always_ff @(posedge lite_clk) begin
    if (channel_reset) begin
      awvalid_pin <= 1'b0;
      awready_sampled <= 1'b0;
      wvalid_pin <= 1'b0;
      wready_sampled <= 1'b0;
      arvalid_pin <= 1'b0;
      arready_sampled <= 1'b0;
    end else begin
      awvalid_pin <= s_axil_awvalid;
      awready_sampled <= s_axil_awready;
      wvalid_pin <= s_axil_wvalid;
      wready_sampled <= s_axil_wready;
      arvalid_pin <= s_axil_arvalid;
      arready_sampled <= s_axil_arready;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awready) begin
      awaddr_pin <= s_axil_awaddr;
    end
    if (s_axil_wready) begin
      wdata_pin <= s_axil_wdata;
      wstrb_pin <= s_axil_wstrb;
    end
    if (s_axil_arready) begin
      araddr_pin <= s_axil_araddr;
    end
  end

  assign address_take = awvalid_pin && awready_sampled;
  assign data_take = wvalid_pin && wready_sampled;
  assign read_take = arvalid_pin && arready_sampled;

  // ready is raised for one cycle at a time, so a transfer is seen before ready rises again
  assign write_next = address_held && data_held && !s_axil_bvalid && !request_write && !request_read;

  // a write with address and data taken outlives s_axil_aresetn and acts without a response; ready stays low until
  // it has acted, so its pin registers keep their values
  assign write_taken = (address_held || address_take) && (data_held || data_take) && !request_write;

  always_ff @(posedge lite_clk) begin
    if (!port_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      request_write <= 1'b0;
      request_read <= 1'b0;
      response_lost <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else if (!s_axil_aresetn) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      address_held <= write_taken;
      data_held <= write_taken;
      read_held <= 1'b0;
      request_write <= write_next;
      request_read <= 1'b0;
      response_lost <= write_taken;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_awready <= !s_axil_awready && !address_held && !address_take;
      s_axil_wready <= !s_axil_wready && !data_held && !data_take;
      s_axil_arready <= !s_axil_arready && !read_held && !read_take;
      request_write <= write_next;
      request_read <= read_held && !s_axil_rvalid && !request_read && !request_write && !write_next;

      if (address_take) begin
        address_held <= 1'b1;
      end
      if (data_take) begin
        data_held <= 1'b1;
      end
      if (read_take) begin
        read_held <= 1'b1;
      end

      // responses
      if (request_write) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        response_lost <= 1'b0;
        s_axil_bvalid <= !response_lost;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (request_read) begin
        read_held <= 1'b0;
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (request_write) begin
      s_axil_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
    if (request_read) begin
      s_axil_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      s_axil_rdata <= response_data;
    end
  end

  // core side acts once, in the middle of the lite_clk cycle that holds the request
  assign act = !lite_phase && (request_write || request_read);
  assign act_write = act && request_write;
  assign act_read = act && !request_write;
  assign access_address = request_write ? awaddr_pin : araddr_pin;
  assign aligned = access_address[1:0] == 2'b00;
  assign word = access_address[11:2];
  assign config_allowed = !enable && idle && !clearing && !bist_busy;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      strobe_mask[8*i +: 8] = {8{wstrb_pin[i]}};
    end
  end

  // strobed bytes over the old value; bytes without a strobe read as zero where the register is a command
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] mask,
                                        input logic [31:0] new_value);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  assign write_value = wdata_pin & strobe_mask;
  assign base_low_value = merge({base[31:6], 6'd0}, strobe_mask, wdata_pin);

  always_comb begin
    write_error = 1'b1;
    if (aligned) begin
      case (word)
        ADDR_CONTROL: begin
          write_error = clearing || bist_busy;
        end
        ADDR_BIST_CONTROL, ADDR_SEEDS, ADDR_OVF_BASE_LO, ADDR_OVF_BASE_HI: begin
          write_error = !config_allowed;
        end
        ADDR_RELEASE: begin
          write_error = 1'b0;
        end
        default: begin
          write_error = 1'b1;
        end
      endcase
    end
  end

  always_comb begin
    read_error = 1'b0;
    read_value = '0;
    if (!aligned) begin
      read_error = 1'b1;
    end else begin
      case (word)
        ADDR_CONTROL: begin
          read_value = {31'd0, enable};
        end
        ADDR_STATUS: begin
          read_value = {24'd0, hold, fatal, bist_pass, bist_done, bist_busy, clearing, idle, enable};
        end
        ADDR_BIST_CONTROL, ADDR_RELEASE: begin
          read_value = '0;
        end
        ADDR_BIST_FAIL: begin
          read_value = {8'd0, bist_fail};
        end
        ADDR_SEEDS: begin
          read_value = seeds;
        end
        ADDR_OVF_BASE_LO: begin
          read_value = {base[31:6], 6'd0};
        end
        ADDR_OVF_BASE_HI: begin
          read_value = base[63:32];
        end
        ADDR_POSTINGS_ACCEPTED: begin
          read_value = postings_accepted;
        end
        ADDR_POSTINGS_DONE: begin
          read_value = postings_done;
        end
        ADDR_BIST_CYCLES: begin
          read_value = {16'd0, bist_cycles};
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end
  end

  assign clear_request = (act_write && !write_error
                          && ((word == ADDR_SEEDS) || (word == ADDR_OVF_BASE_LO) || (word == ADDR_OVF_BASE_HI)))
                         || bist_finish;

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      seeds <= '0;
      base <= '0;
      bist_start <= 1'b0;
      release_valid <= '0;
      release_set <= '0;
      release_count <= '0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      bist_start <= 1'b0;
      release_valid <= '0;
      if (act_write) begin
        response_error <= write_error;
        if (!write_error) begin
          case (word)
            ADDR_CONTROL: begin
              if (wstrb_pin[0]) begin
                enable <= wdata_pin[0];
              end
            end
            ADDR_BIST_CONTROL: begin
              bist_start <= write_value[0];
            end
            ADDR_SEEDS: begin
              seeds <= merge(seeds, strobe_mask, wdata_pin);
            end
            ADDR_OVF_BASE_LO: begin
              base[31:6] <= base_low_value[31:6];
            end
            ADDR_OVF_BASE_HI: begin
              base[63:32] <= merge(base[63:32], strobe_mask, wdata_pin);
            end
            default: begin
              if (!clearing) begin
                release_valid[write_value[9:8]] <= 1'b1;
              end
              release_set <= write_value[7:0];
              release_count <= write_value[21:16];
            end
          endcase
        end
      end else if (act_read) begin
        response_error <= read_error;
        response_data <= read_value;
      end
    end
  end

  // posting counters, reset only by rst_n
  assign done_pulses = 3'(posting_done[0]) + 3'(posting_done[1]) + 3'(posting_done[2]) + 3'(posting_done[3]);

  // the accepted pulse is registered here first, because it comes from the west column and the carry chain took the
  // rest of its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posting_counted <= 1'b0;
      postings_accepted <= '0;
      postings_done <= '0;
    end else begin
      posting_counted <= posting_accepted;
      postings_accepted <= postings_accepted + 32'(posting_counted);
      postings_done <= postings_done + 32'(done_pulses);
    end
  end

  // clear sequencing: the pulse leaves three cycles after its cause, and the flag covers it until the slices report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_timer <= 4'd15;
      clear <= 1'b0;
    end else begin
      if (clear_request) begin
        clear_timer <= 4'd15;
      end else if (clear_timer != 4'd0) begin
        clear_timer <= clear_timer - 4'd1;
      end
      clear <= clear_timer == 4'd13;
    end
  end

  assign clearing = (clear_timer != 4'd0) || slices_clearing || bist_finish;

  // idle for a few cycles, so that nothing in flight between two units is missed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (!engine_idle || posting_counted || (postings_accepted != postings_done)) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 2'd3) begin
      idle_cycles <= idle_cycles + 2'd1;
    end
  end

  assign idle = idle_cycles == 2'd3;
  assign links_open = enable && !clearing && !bist_busy && !fatal;

endmodule
