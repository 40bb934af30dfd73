module rmc_bist_controller (
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        start,
  output logic        busy,
  output logic        finish,
  output logic        done,
  output logic        pass,
  output logic [23:0] fail,
  output logic [15:0] cycles,

  // broadcast to every collar
  output logic        bist_run,
  output logic [1:0]  bist_op,
  output logic [7:0]  bist_address,
  output logic        bist_background,
  output logic        bist_compare,
  input  logic [23:0] bist_fail
);
  import rmc_pkg::*;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  // the last read reaches a slice collar's fail flop about six cycles after it leaves here
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  state_t     state;
  logic [2:0] element;
  logic [7:0] step;
  logic       second;
  logic       background;
  logic [4:0] drain;
  logic       two_operations;
  logic       descending;
  logic       read_now;
  logic       polarity;
  logic       last_step;

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_now = (element != 3'd0) && !second;
  assign polarity = (element == 3'd2) || (element == 3'd4) ? !second : (two_operations && second);
  assign last_step = (step == 8'd255) && (second || !two_operations);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      step <= '0;
      second <= 1'b0;
      background <= 1'b0;
      drain <= '0;
      busy <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      cycles <= '0;
      bist_run <= 1'b0;
      bist_op <= BIST_IDLE;
      bist_address <= '0;
      bist_background <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (busy) begin
        cycles <= cycles + 16'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CLEAR;
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= '0;
            cycles <= 16'd1;
            bist_run <= 1'b1;
            bist_op <= BIST_CLEAR;
          end
        end

        STATE_CLEAR: begin
          state <= STATE_MARCH;
          element <= '0;
          step <= '0;
          second <= 1'b0;
          background <= 1'b0;
          bist_op <= BIST_IDLE;
        end

        STATE_MARCH: begin
          bist_op <= read_now ? BIST_READ : BIST_WRITE;
          bist_address <= descending ? ~step : step;
          bist_background <= background;
          bist_compare <= polarity;
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step <= step + 8'd1;
          end
          if (last_step) begin
            if (element == 3'd5) begin
              element <= '0;
              background <= 1'b1;
              if (background) begin
                state <= STATE_DRAIN;
                drain <= DRAIN_CYCLES;
              end
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        default: begin
          bist_op <= BIST_IDLE;
          drain <= drain - 5'd1;
          if (drain == 5'd0) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            finish <= 1'b1;
            done <= 1'b1;
            pass <= bist_fail == 24'd0;
            fail <= bist_fail;
            bist_run <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
