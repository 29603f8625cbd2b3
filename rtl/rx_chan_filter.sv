module rx_chan_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        in_high,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int LENGTH = 31;

  // high rate: steps 0-13 take the pairs of taps 1-29, step 14 the centre tap 15 and step 15 the pair of
  // taps 0 and 30, which waits for the odd input
  localparam logic [3:0] HIGH_LAST   = 4'd15;
  localparam logic [3:0] HIGH_CENTRE = 4'd14;
  localparam logic [3:0] LOW_LAST    = 4'd7;

  function automatic logic signed [11:0] coefficient(input logic high, input logic [3:0] step);
    logic signed [11:0] value;
    if (high) begin
      case (step)
        4'd0:    value = 12'sd1;
        4'd1:    value = -12'sd1;
        4'd2:    value = -12'sd6;
        4'd3:    value = -12'sd9;
        4'd4:    value = 12'sd0;
        4'd5:    value = 12'sd20;
        4'd6:    value = 12'sd34;
        4'd7:    value = 12'sd15;
        4'd8:    value = -12'sd41;
        4'd9:    value = -12'sd95;
        4'd10:   value = -12'sd79;
        4'd11:   value = 12'sd60;
        4'd12:   value = 12'sd295;
        4'd13:   value = 12'sd521;
        4'd14:   value = 12'sd616;
        default: value = 12'sd1;
      endcase
    end else begin
      case (step)
        4'd0:    value = 12'sd2;
        4'd1:    value = -12'sd13;
        4'd2:    value = 12'sd0;
        4'd3:    value = 12'sd70;
        4'd4:    value = -12'sd83;
        4'd5:    value = -12'sd159;
        4'd6:    value = 12'sd593;
        default: value = 12'sd1228;
      endcase
    end
    return value;
  endfunction

  logic signed [11:0] line_i [LENGTH];
  logic signed [11:0] line_q [LENGTH];
  logic               line_load;
  logic               line_clk;
  logic [4:0]         filled;
  logic [4:0]         filled_next;
  logic               stream_high;
  logic               input_high;
  logic               odd_next;
  logic               odd_input;
  logic               start;

  logic               busy;
  logic               mode_high;
  logic               have_odd;
  logic [3:0]         step;
  logic [3:0]         front;
  logic [4:0]         back;
  logic [4:0]         span;
  logic               last_step;
  logic               centre_step;
  logic               issue;

  logic signed [11:0] front_i;
  logic signed [11:0] front_q;
  logic signed [11:0] back_i;
  logic signed [11:0] back_q;
  logic               front_used;
  logic               back_used;

  logic signed [12:0] pair_i;
  logic signed [12:0] pair_q;
  logic signed [11:0] tap;
  logic               first_0;
  logic               last_0;
  logic               valid_0;

  logic signed [18:0] low_i;
  logic signed [18:0] low_q;
  logic signed [18:0] high_i;
  logic signed [18:0] high_q;
  logic               first_1;
  logic               last_1;
  logic               valid_1;

  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic               done;
  logic               output_load;
  logic               output_clk;

  // rate, input parity and line fill of the run
  // The rate comes with the first sample of a run, not from the running rate, because samples of the old rate
  // are still on their way from the canceller after a switch, and a second switch can land before they arrive.
  assign input_high  = restart ? in_high : stream_high;
  assign odd_input   = in_valid & odd_next & ~restart;
  assign start       = in_valid & ~(input_high & odd_input);
  assign filled_next = restart ? 5'd1 : (filled == 5'd31 ? filled : filled + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_high <= 1'b0;
      odd_next    <= 1'b0;
      filled      <= '0;
    end else begin
      if (restart) begin
        stream_high <= in_high;
      end

      if (restart) begin
        odd_next <= 1'b1;
      end else if (in_valid) begin
        odd_next <= ~odd_next;
      end

      if (in_valid) begin
        filled <= filled_next;
      end
    end
  end

  // delay lines
  assign line_load = in_valid;

  rx_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_i[0] <= in_i;
    line_q[0] <= in_q;
    for (int k = 1; k < LENGTH; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  // step sequence
  assign last_step   = mode_high ? step == HIGH_LAST : step == LOW_LAST;
  assign centre_step = mode_high ? step == HIGH_CENTRE : step == LOW_LAST;
  assign issue       = busy & (~mode_high | step != HIGH_LAST | have_odd);

  // the first sample of a run drops a high-rate output whose odd input has not arrived, and every other
  // output has finished by then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      mode_high <= 1'b0;
      have_odd  <= 1'b0;
      step      <= '0;
      front     <= '0;
      back      <= '0;
      span      <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      mode_high <= input_high;
      have_odd  <= 1'b0;
      step      <= '0;
      front     <= '0;
      back      <= input_high ? 5'd28 : 5'd14;
      span      <= filled_next;
    end else begin
      if (issue & last_step) begin
        busy <= 1'b0;
      end

      if (odd_input) begin
        have_odd <= 1'b1;
      end

      if (issue & ~last_step) begin
        step <= step + 4'd1;
      end

      // an input during the steps moves every sample one place down the line, and the last high-rate
      // step reads taps 0 and 30 only after the odd input has arrived
      if (issue & mode_high & step == HIGH_CENTRE) begin
        front <= '0;
        back  <= 5'd30;
      end else if (issue) begin
        front <= front + 4'd1 + {3'b0, in_valid};
        back  <= back - 5'd1 + {4'b0, in_valid};
      end

      if (in_valid & span != 5'd31) begin
        span <= span + 5'd1;
      end
    end
  end

  // stage 0: read a symmetric pair, samples older than the restart read as zero
  assign front_used = {1'b0, front} < span;
  assign back_used  = back < span & ~centre_step;

  // the front tap is one of positions 0 to 15, the back tap one of 8 to 30
  always_comb begin
    front_i = '0;
    front_q = '0;
    back_i  = '0;
    back_q  = '0;
    for (int k = 0; k < 16; k++) begin
      if (front == 4'(k) && front_used) begin
        front_i = line_i[k];
        front_q = line_q[k];
      end
    end
    for (int k = 8; k < LENGTH; k++) begin
      if (back == 5'(k) && back_used) begin
        back_i = line_i[k];
        back_q = line_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_i  <= 13'(front_i) + 13'(back_i);
    pair_q  <= 13'(front_q) + 13'(back_q);
    tap     <= coefficient(mode_high, step);
    first_0 <= step == 4'd0;
    last_0  <= last_step;
  end

  // stage 1: the product in two halves of the coefficient
  always_ff @(posedge clk) begin
    low_i   <= pair_i * $signed({1'b0, tap[5:0]});
    low_q   <= pair_q * $signed({1'b0, tap[5:0]});
    high_i  <= pair_i * $signed(tap[11:6]);
    high_q  <= pair_q * $signed(tap[11:6]);
    first_1 <= first_0;
    last_1  <= last_0;
  end

  // stage 2: accumulate, the first product adds the rounding constant 64
  always_ff @(posedge clk) begin
    if (valid_1) begin
      sum_i <= (first_1 ? 24'sd64 : sum_i) + (24'(high_i) <<< 6) + 24'(low_i);
      sum_q <= (first_1 ? 24'sd64 : sum_q) + (24'(high_q) <<< 6) + 24'(low_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      done    <= 1'b0;
    end else begin
      valid_0 <= issue;
      valid_1 <= valid_0;
      done    <= valid_1 & last_1;
    end
  end

  // stage 3: shift by 7 and saturate to 16 bits
  function automatic logic [15:0] limit(input logic [16:0] value);
    if (value[16:15] == 2'b01) begin
      return 16'h7fff;
    end
    if (value[16:15] == 2'b10) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= done;
    end
  end

  assign output_load = done;

  rx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= limit(sum_i[23:7]);
      out_q <= limit(sum_q[23:7]);
    end
  end

  // the steps read the line while it shifts at most once, so inputs must be at least 8 cycles apart
  input_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> !($past(in_valid, 1) | $past(in_valid, 2) | $past(in_valid, 3) | $past(in_valid, 4)
                 | $past(in_valid, 5) | $past(in_valid, 6) | $past(in_valid, 7)));

  start_when_free : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy || (issue && last_step) || (restart && mode_high && !have_odd));

  restart_with_input : assert property (@(posedge clk) disable iff (!rst_n)
    restart |-> in_valid);

endmodule
