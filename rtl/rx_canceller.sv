module rx_canceller #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        in_high,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        load_request,
  input  logic [3:0]  channel,
  input  logic [1:0]  adapt_mode,
  input  logic [3:0]  mu_shift,
  input  logic        blocker,
  input  logic [11:0] conv_min,
  input  logic [3:0]  conv_shift,
  input  logic        clear_counts,
  output logic        coef_rd_en,
  output logic [7:0]  coef_rd_addr,
  input  logic [31:0] coef_rd_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_high,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [31:0] sample_count,
  output logic        converged,
  output logic        converged_flag,
  output logic        loading
);

  localparam int GROUP = TAPS / 4;
  localparam logic [1:0] LAST_STEP = 2'(GROUP - 1);
  localparam logic signed [32:0] ROUNDING = 33'sd8192;

  function automatic logic signed [11:0] saturate12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'sd2047;
    end
    if (value < -20'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [25:0] saturate26(input logic signed [26:0] value);
    if (value[26] != value[25]) begin
      return {value[26], {25{~value[26]}}};
    end
    return value[25:0];
  endfunction

  function automatic logic [11:0] magnitude(input logic signed [11:0] re, input logic signed [11:0] im);
    logic [11:0] size_re;
    logic [11:0] size_im;
    size_re = re[11] ? 12'(-re) : re;
    size_im = im[11] ? 12'(-im) : im;
    if (size_re < size_im) begin
      return size_im + (size_re >> 1);
    end
    return size_re + (size_im >> 1);
  endfunction

  // schedule counter
  logic       start;
  logic       active;
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase  <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase  <= '0;
    end else if (active) begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        active <= 1'b0;
      end
    end
  end

  // input buffer
  logic               arrival_adapt;
  logic               start_fresh;
  logic               waiting_valid;
  logic signed [11:0] waiting_i;
  logic signed [11:0] waiting_q;
  logic               waiting_adapt;
  logic               waiting_fresh;
  logic               waiting_high;
  logic               current_valid;
  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic               current_adapt;
  logic               current_fresh;
  logic               current_high;
  logic               waiting_load;
  logic               waiting_clk;
  logic               sample_load;
  logic               sample_clk;

  assign arrival_adapt = adapt_mode[1] | (adapt_mode[0] & blocker);
  assign start         = (waiting_valid | in_valid) & (~active | (phase == 3'd7));
  assign start_fresh   = waiting_valid ? waiting_fresh : restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (start) begin
      waiting_valid <= waiting_valid & in_valid;
    end else if (in_valid) begin
      waiting_valid <= 1'b1;
    end
  end

  // waiting sample
  assign waiting_load = in_valid & (waiting_valid | ~start);

  rx_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_i     <= in_i;
    waiting_q     <= in_q;
    waiting_adapt <= arrival_adapt;
    waiting_fresh <= restart;
    waiting_high  <= in_high;
  end

  // current sample and delay line
  assign sample_load = start;

  rx_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    current_i    <= waiting_valid ? waiting_i : in_i;
    current_q    <= waiting_valid ? waiting_q : in_q;
    current_high <= waiting_valid ? waiting_high : in_high;
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_adapt <= 1'b0;
      current_fresh <= 1'b0;
    end else begin
      current_valid <= 1'b1;
      current_adapt <= waiting_valid ? waiting_adapt : arrival_adapt;
      current_fresh <= start_fresh;
    end
  end

  // reference delay line
  // entries not written since the reset or before a fresh sample read as zero
  logic signed [11:0] line_i [TAPS+1];
  logic signed [11:0] line_q [TAPS+1];
  logic [TAPS:0]      line_filled;

  always_ff @(posedge sample_clk) begin
    line_i[0] <= current_i;
    line_q[0] <= current_q;
    for (int k = 1; k <= TAPS; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_filled <= '0;
    end else begin
      line_filled <= start_fresh ? '0 : {line_filled[TAPS-1:0], current_valid};
    end
  end

  // update control
  logic       update_begin;
  logic       load_pending;
  logic       load_starts;
  logic       load_continues;
  logic       update_load;
  logic [1:0] update_step;
  logic       update_adapt;
  logic [3:0] update_shift;

  assign update_begin   = active & (phase == 3'd3);
  assign load_starts    = current_fresh | load_pending;
  assign load_continues = update_load & (update_step != LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      update_load  <= 1'b0;
      update_step  <= '0;
      update_adapt   <= 1'b0;
      update_shift <= '0;
    end else begin
      load_pending <= load_request | (load_pending & ~update_begin);

      if (update_begin) begin
        update_load  <= load_starts | load_continues;
        update_adapt <= current_adapt;
        update_shift <= mu_shift;
        if (load_starts) begin
          update_step <= '0;
        end else if (load_continues) begin
          update_step <= update_step + 2'd1;
        end
      end
    end
  end

  // coefficient memory reads
  // the read for update cycle 4+g leaves in cycle 3+g because the memory returns data two cycles later
  logic       read_issue;
  logic [1:0] read_group;
  logic [1:0] read_step;
  logic [3:0] read_tap;

  always_comb begin
    read_group = phase[1:0] + 2'd1;
    if (phase == 3'd3) begin
      read_issue = active & (load_starts | load_continues);
      read_step  = load_starts ? 2'd0 : update_step + 2'd1;
    end else begin
      read_issue = active & phase[2] & (phase != 3'd7) & update_load;
      read_step  = update_step;
    end
    read_tap = 4'(read_group * GROUP) + 4'(read_step);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_en   <= 1'b0;
      coef_rd_addr <= '0;
    end else begin
      coef_rd_en <= read_issue;
      if (read_issue) begin
        coef_rd_addr <= {channel, read_tap};
      end
    end
  end

  // pipeline control
  logic       stage1_filter;
  logic       stage1_update;
  logic [1:0] stage1_group;
  logic       stage2_filter;
  logic       stage2_update;
  logic [1:0] stage2_group;
  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic       acc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_filter <= 1'b0;
      stage1_update <= 1'b0;
      stage1_group  <= '0;
      stage2_filter <= 1'b0;
      stage2_update <= 1'b0;
      stage2_group  <= '0;
      sum_valid     <= 1'b0;
      sum_first     <= 1'b0;
      sum_last      <= 1'b0;
      acc_done      <= 1'b0;
    end else begin
      stage1_filter <= active & ~phase[2];
      stage1_update <= active & phase[2];
      stage1_group  <= phase[1:0];
      stage2_filter <= stage1_filter;
      stage2_update <= stage1_update;
      stage2_group  <= stage1_group;
      sum_valid     <= stage2_filter;
      sum_first     <= stage2_group == 2'd0;
      sum_last      <= stage2_group == 2'd3;
      acc_done      <= sum_valid & sum_last;
    end
  end

  // coefficients, Q2.24
  logic signed [25:0] coef_re [TAPS];
  logic signed [25:0] coef_im [TAPS];

  // previous error
  logic signed [11:0] error_re;
  logic signed [11:0] error_im;
  logic signed [12:0] error_negated_re;
  logic signed [12:0] error_negated_im;

  assign error_re = out_i;
  assign error_im = out_q;

  // update rounding
  logic [14:0] update_rounding;
  logic [14:0] offset;

  assign update_rounding = (update_shift == 4'd0) ? 15'd0 : 15'd1 << (update_shift - 4'd1);
  assign offset          = stage1_update ? update_rounding : 15'd0;

  // multipliers
  // update cycles form e * conj(u) as conj(e) * u for the real part and -conj(e) * u for the imaginary part,
  // so both parts use the multiply-add of the filter
  logic signed [28:0] product_re [GROUP];
  logic signed [28:0] product_im [GROUP];
  logic signed [25:0] write_re   [GROUP];
  logic signed [25:0] write_im   [GROUP];
  logic signed [25:0] load_re;
  logic signed [25:0] load_im;

  assign load_re = {coef_rd_data[15:0], 10'b0};
  assign load_im = {coef_rd_data[31:16], 10'b0};

  for (genvar t = 0; t < GROUP; t++) begin : unit
    logic signed [15:0] weight_re    [4];
    logic signed [15:0] weight_im    [4];
    logic signed [25:0] stored_re    [4];
    logic signed [25:0] stored_im    [4];
    logic signed [11:0] reference_re [8];
    logic signed [11:0] reference_im [8];
    logic [7:0]         reference_filled;
    logic signed [15:0] real_factor_re;
    logic signed [15:0] real_factor_im;
    logic signed [15:0] imag_factor_re;
    logic signed [15:0] imag_factor_im;
    logic signed [11:0] sample_re;
    logic signed [11:0] sample_im;
    logic signed [24:0] step_re;
    logic signed [24:0] step_im;
    logic signed [25:0] sum_re;
    logic signed [25:0] sum_im;

    // taps of the four groups
    always_comb begin
      for (int g = 0; g < 4; g++) begin
        weight_re[g]            = coef_re[g * GROUP + t][25:10];
        weight_im[g]            = coef_im[g * GROUP + t][25:10];
        stored_re[g]            = coef_re[g * GROUP + t];
        stored_im[g]            = coef_im[g * GROUP + t];
        reference_re[g]         = line_i[g * GROUP + t];
        reference_im[g]         = line_q[g * GROUP + t];
        reference_filled[g]     = line_filled[g * GROUP + t];
        reference_re[g + 4]     = line_i[g * GROUP + t + 1];
        reference_im[g + 4]     = line_q[g * GROUP + t + 1];
        reference_filled[g + 4] = line_filled[g * GROUP + t + 1];
      end
    end

    // operands
    assign sample_re      = reference_filled[phase] ? reference_re[phase] : 12'sd0;
    assign sample_im      = reference_filled[phase] ? reference_im[phase] : 12'sd0;
    assign real_factor_re = phase[2] ? 16'(error_re)         : weight_re[phase[1:0]];
    assign real_factor_im = phase[2] ? 16'(error_negated_im) : weight_im[phase[1:0]];
    assign imag_factor_re = phase[2] ? 16'(error_negated_re) : weight_re[phase[1:0]];
    assign imag_factor_im = phase[2] ? 16'(error_im)         : weight_im[phase[1:0]];

    rx_cmul u_cmul (
      .clk            (clk),
      .real_factor_re (real_factor_re),
      .real_factor_im (real_factor_im),
      .imag_factor_re (imag_factor_re),
      .imag_factor_im (imag_factor_im),
      .sample_re      (sample_re),
      .sample_im      (sample_im),
      .offset         (offset),
      .product_re     (product_re[t]),
      .product_im     (product_im[t])
    );

    // lms step and coefficient add
    assign step_re = $signed(product_re[t][24:0]) >>> update_shift;
    assign step_im = $signed(product_im[t][24:0]) >>> update_shift;
    assign sum_re  = saturate26(27'(stored_re[stage2_group]) + 27'(step_re));
    assign sum_im  = saturate26(27'(stored_im[stage2_group]) + 27'(step_im));

    assign write_re[t] = update_load ? load_re : sum_re;
    assign write_im[t] = update_load ? load_im : sum_im;
  end

  // coefficient writes, one gate per tap
  logic [TAPS-1:0] coef_load;
  logic [TAPS-1:0] coef_clk;

  for (genvar k = 0; k < TAPS; k++) begin : tap
    assign coef_load[k] = stage2_update && (k / GROUP == int'(stage2_group))
                        && (update_load ? (k % GROUP == int'(update_step)) : update_adapt);

    rx_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (coef_load[k]),
      .test_enable (scan_en),
      .gated_clk   (coef_clk[k])
    );

    always_ff @(posedge coef_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        coef_re[k] <= '0;
        coef_im[k] <= '0;
      end else begin
        coef_re[k] <= write_re[k % GROUP];
        coef_im[k] <= write_im[k % GROUP];
      end
    end
  end

  // group sums
  logic signed [30:0] group_sum_re;
  logic signed [30:0] group_sum_im;
  logic signed [30:0] group_re;
  logic signed [30:0] group_im;
  logic               group_load;
  logic               group_clk;

  always_comb begin
    group_sum_re = '0;
    group_sum_im = '0;
    for (int t = 0; t < GROUP; t++) begin
      group_sum_re = group_sum_re + 31'(product_re[t]);
      group_sum_im = group_sum_im + 31'(product_im[t]);
    end
  end

  assign group_load = stage2_filter;

  rx_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_re <= group_sum_re;
    group_im <= group_sum_im;
  end

  // accumulation
  logic signed [32:0] acc_re;
  logic signed [32:0] acc_im;
  logic               acc_load;
  logic               acc_clk;

  assign acc_load = sum_valid;

  rx_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_load),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= (sum_first ? ROUNDING : acc_re) + 33'(group_re);
    acc_im <= (sum_first ? ROUNDING : acc_im) + 33'(group_im);
  end

  // prediction error
  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;
  logic               error_load;
  logic [11:0]        input_magnitude;
  logic               result_load;
  logic               result_clk;

  assign difference_re = 20'(current_i) - 20'(acc_re >>> 14);
  assign difference_im = 20'(current_q) - 20'(acc_im >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= acc_done;
      out_first <= acc_done & current_fresh;
    end
  end

  assign result_load = acc_done;

  rx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_high   <= 1'b0;
      out_i      <= '0;
      out_q      <= '0;
      error_load <= 1'b0;
    end else begin
      out_high   <= current_high;
      out_i      <= saturate12(difference_re);
      out_q      <= saturate12(difference_im);
      error_load <= update_load;
    end
  end

  always_ff @(posedge result_clk) begin
    input_magnitude <= magnitude(current_i, current_q);
  end

  // error magnitude and negation
  logic        magnitude_valid;
  logic        magnitude_load;
  logic [11:0] error_magnitude;
  logic        feedback_load;
  logic        feedback_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= out_valid;
    end
  end

  assign feedback_load = out_valid;

  rx_clock_gate u_feedback_gate (
    .clk         (clk),
    .enable      (feedback_load),
    .test_enable (scan_en),
    .gated_clk   (feedback_clk)
  );

  always_ff @(posedge feedback_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_load   <= 1'b0;
      error_negated_re <= '0;
      error_negated_im <= '0;
    end else begin
      magnitude_load   <= error_load;
      error_negated_re <= -13'(error_re);
      error_negated_im <= -13'(error_im);
    end
  end

  always_ff @(posedge feedback_clk) begin
    error_magnitude <= magnitude(error_re, error_im);
  end

  // convergence averages
  logic [16:0] input_average;
  logic [16:0] error_average;
  logic [11:0] settled_count;
  logic        average_valid;
  logic        armed;
  logic        converge_now;
  logic        average_load;
  logic        average_clk;

  assign converge_now = average_valid & armed & (settled_count >= conv_min)
                      & ((error_average <= (input_average >> conv_shift)) | (settled_count == 12'd4095));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_valid  <= 1'b0;
      armed          <= 1'b0;
      converged      <= 1'b0;
      converged_flag <= 1'b0;
    end else begin
      average_valid <= magnitude_valid & ~magnitude_load;
      converged     <= converge_now;

      if (magnitude_valid & magnitude_load) begin
        armed          <= 1'b1;
        converged_flag <= 1'b0;
      end else if (converge_now) begin
        armed          <= 1'b0;
        converged_flag <= 1'b1;
      end
    end
  end

  assign average_load = magnitude_valid;

  rx_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (average_load),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_average <= '0;
      error_average <= '0;
      settled_count <= '0;
    end else if (magnitude_load) begin
      input_average <= '0;
      error_average <= '0;
      settled_count <= '0;
    end else begin
      input_average <= input_average + 17'(input_magnitude) - (input_average >> 4);
      error_average <= error_average + 17'(error_magnitude) - (error_average >> 4);
      if (settled_count != 12'd4095) begin
        settled_count <= settled_count + 12'd1;
      end
    end
  end

  // samples processed
  logic count_load;
  logic count_clk;

  assign count_load = clear_counts | start;

  rx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (clear_counts) begin
      sample_count <= {31'b0, start};
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // load status
  logic update_in_flight;

  assign update_in_flight = (active & phase[2]) | stage1_update | stage2_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else begin
      loading <= load_pending | (waiting_valid & waiting_fresh) | (active & current_fresh)
               | (update_load & ((update_step != LAST_STEP) | update_in_flight));
    end
  end

  // schedule checks
  // these sample numbers feed only the assertions
  logic [1:0] schedule_number;
  logic [1:0] error_number;
  logic [1:0] stage1_source;
  logic [1:0] stage2_source;
  logic [1:0] applied [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_number <= 2'd3;
      error_number    <= 2'd3;
      stage1_source   <= '0;
      stage2_source   <= '0;
      for (int g = 0; g < 4; g++) begin
        applied[g] <= 2'd2;
      end
    end else begin
      if (start) begin
        schedule_number <= schedule_number + 2'd1;
      end
      if (acc_done) begin
        error_number <= schedule_number;
      end
      stage1_source <= error_number;
      stage2_source <= stage1_source;
      if (stage2_update) begin
        applied[stage2_group] <= stage2_source;
      end
    end
  end

  // every schedule runs exactly eight cycles
  schedule_begins : assert property (@(posedge clk) disable iff (!rst_n)
    start |=> active && phase == 3'd0);
  schedule_steps : assert property (@(posedge clk) disable iff (!rst_n)
    active && phase != 3'd7 |=> active && phase == $past(phase) + 3'd1);
  schedule_ends : assert property (@(posedge clk) disable iff (!rst_n)
    active && phase == 3'd7 && !start |=> !active);

  restart_with_input : assert property (@(posedge clk) disable iff (!rst_n)
    restart |-> in_valid);

  // a schedule starts only after the previous one ends, and no sample finds the buffer full
  start_after_end : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !active || phase == 3'd7);
  buffer_room : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && waiting_valid |-> start);

  // the error of a sample is formed in its own cycle 7, while its input is still current
  error_in_cycle7 : assert property (@(posedge clk) disable iff (!rst_n)
    acc_done |-> active && phase == 3'd7);

  // the update cycles of schedule n+1 use e(n), and group g holds that update when schedule n+2 reads it
  // but not when schedule n+1 does
  update_uses_previous_error : assert property (@(posedge clk) disable iff (!rst_n)
    active && phase[2] |-> error_number == schedule_number - 2'd1);
  filter_sees_two_back : assert property (@(posedge clk) disable iff (!rst_n)
    active && !phase[2] |-> applied[phase[1:0]] == schedule_number - 2'd2);
  updates_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    stage2_update |-> applied[stage2_group] == stage2_source - 2'd1);

endmodule
