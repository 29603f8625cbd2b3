module rx_halfband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        in_high,
  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_high,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // odd inputs feed the eight outer taps, even inputs only the centre tap
  logic signed [9:0]  odd_i  [8];
  logic signed [9:0]  odd_q  [8];
  logic signed [9:0]  even_i [4];
  logic signed [9:0]  even_q [4];
  logic               phase;
  logic               odd_input;
  logic               odd_load;
  logic               odd_clk;
  logic               even_load;
  logic               even_clk;
  logic               output_load;
  logic               output_clk;
  logic               restart_pending;
  logic               run_first;
  logic               run_high;
  logic [7:0]         filled;
  logic [4:0]         busy;

  logic signed [9:0]  tap    [8];
  logic signed [9:0]  centre;
  logic signed [10:0] pair   [4];
  logic signed [9:0]  centre_stage;
  logic signed [19:0] pair_wide [4];
  logic signed [19:0] centre_term;
  logic signed [19:0] term   [4];
  logic signed [12:0] rounded;
  logic signed [11:0] limited;
  logic signed [11:0] held_i;

  assign odd_input = in_valid & phase & ~restart;

  // delay lines
  assign odd_load  = odd_input;
  assign even_load = in_valid & ~odd_input;

  rx_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  rx_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_i[0] <= in_i;
    odd_q[0] <= in_q;
    for (int k = 1; k < 8; k++) begin
      odd_i[k] <= odd_i[k-1];
      odd_q[k] <= odd_q[k-1];
    end
  end

  always_ff @(posedge even_clk) begin
    even_i[0] <= in_i;
    even_q[0] <= in_q;
    for (int k = 1; k < 4; k++) begin
      even_i[k] <= even_i[k-1];
      even_q[k] <= even_q[k-1];
    end
  end

  // decimation phase and line fill; the input that comes with a restart is input 0 of a new run, and the
  // restart masks the old taps instead of clearing the lines. The mask changes only with an odd input, so the
  // q read one cycle after the i read sees the same taps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= 1'b0;
      restart_pending <= 1'b0;
      run_first       <= 1'b0;
      run_high        <= 1'b0;
      filled          <= '0;
    end else begin
      if (restart) begin
        phase <= 1'b1;
      end else if (in_valid) begin
        phase <= ~phase;
      end

      if (restart) begin
        restart_pending <= 1'b1;
      end else if (odd_input) begin
        restart_pending <= 1'b0;
      end

      if (odd_input) begin
        filled    <= restart_pending ? 8'b1 : {filled[6:0], 1'b1};
        run_first <= restart_pending;
      end

      if (odd_input & restart_pending) begin
        run_high <= in_high;
      end
    end
  end

  // busy[1] selects the q rail, busy[4] ends the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[3:0], odd_input};
    end
  end

  // taps older than the last restart read as zero
  always_comb begin
    tap[0] = busy[1] ? odd_q[0] : odd_i[0];
    for (int k = 1; k < 8; k++) begin
      tap[k] = (busy[1] ? odd_q[k] : odd_i[k]) & {10{filled[k]}};
    end
    centre = (busy[1] ? even_q[3] : even_i[3]) & {10{filled[3]}};
  end

  // stage 1: symmetric pairs
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair[k] <= 11'(tap[k]) + 11'(tap[7-k]);
    end
    centre_stage <= centre;
  end

  // stage 2: shift-add products
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_wide[k] = 20'(pair[k]);
    end
  end

  // 512 * centre + 128, the rounding constant filling the empty low bits
  assign centre_term = {centre_stage[9], centre_stage, 9'b010000000};

  always_ff @(posedge clk) begin
    term[0] <= centre_term - (pair_wide[0] <<< 1);
    term[1] <= (pair_wide[1] <<< 4) + (pair_wide[1] <<< 1);
    term[2] <= pair_wide[2] - (pair_wide[2] <<< 6) - (pair_wide[2] <<< 3);
    term[3] <= (pair_wide[3] <<< 8) + (pair_wide[3] <<< 6) - (pair_wide[3] <<< 3) - pair_wide[3];
  end

  // stage 3: sum and shift
  always_ff @(posedge clk) begin
    rounded <= 13'((21'(term[0]) + 21'(term[1]) + 21'(term[2]) + 21'(term[3])) >>> 8);
  end

  // stage 4: saturate
  assign limited = (rounded[12] != rounded[11]) ? {rounded[12], {11{~rounded[12]}}} : rounded[11:0];

  always_ff @(posedge clk) begin
    if (busy[3]) begin
      held_i <= limited;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= busy[4];
      out_first <= busy[4] & run_first;
    end
  end

  // output registers
  assign output_load = busy[4];

  rx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_high <= 1'b0;
      out_i    <= '0;
      out_q    <= '0;
    end else begin
      out_high <= run_high;
      out_i    <= held_i;
      out_q    <= limited;
    end
  end

  // the q rail is read one cycle after the i rail, so the lines must hold for it
  input_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(in_valid, 1) | $past(in_valid, 2) | $past(in_valid, 3)) |-> !in_valid);

  restart_with_input : assert property (@(posedge clk) disable iff (!rst_n)
    restart |-> in_valid);

  // an output reads its run flag five cycles after its odd input, so the next odd input must not come sooner
  first_held : assert property (@(posedge clk) disable iff (!rst_n)
    odd_input |-> busy[3:0] == 4'b0);

endmodule
