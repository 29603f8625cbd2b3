module rx_canceller_tb #(
  parameter int TAPS = 16
);

  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_CYCLES  = 65536;
  localparam int HEADER      = 4;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        in_high;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        load_request;
  logic [3:0]  channel;
  logic [1:0]  adapt_mode;
  logic [3:0]  mu_shift;
  logic        blocker;
  logic [11:0] conv_min;
  logic [3:0]  conv_shift;
  logic        clear_counts;
  logic        coef_rd_en;
  logic [7:0]  coef_rd_addr;
  logic [31:0] coef_rd_data;
  logic        out_valid;
  logic        out_first;
  logic        out_high;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [31:0] sample_count;
  logic        converged;
  logic        converged_flag;
  logic        loading;

  logic [31:0] vectors     [HEADER + 3 * MAX_SAMPLES];
  logic [31:0] coef_memory [256];
  logic [31:0] control     [MAX_SAMPLES];
  logic [23:0] stimulus    [MAX_SAMPLES];
  logic [23:0] expected    [MAX_SAMPLES];
  int          arrival     [MAX_SAMPLES];
  logic        pulse_seen  [MAX_SAMPLES];
  logic        run_rate    [MAX_SAMPLES];
  string       cases;
  int          count;
  int          final_count;
  int          cycle;
  int          outputs_seen;
  int          passed;
  int          failed;
  int          unknown_cycles;
  int          latency_min;
  int          latency_max;
  int          last_output;
  logic        running;

  rx_canceller #(
    .TAPS (TAPS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .restart        (restart),
    .in_high        (in_high),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .load_request   (load_request),
    .channel        (channel),
    .adapt_mode     (adapt_mode),
    .mu_shift       (mu_shift),
    .blocker        (blocker),
    .conv_min       (conv_min),
    .conv_shift     (conv_shift),
    .clear_counts   (clear_counts),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_data   (coef_rd_data),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_high       (out_high),
    .out_i          (out_i),
    .out_q          (out_q),
    .sample_count   (sample_count),
    .converged      (converged),
    .converged_flag (converged_flag),
    .loading        (loading)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // coefficient memory
  // read data is registered one edge after the macro output, as in the wrapper, and is unknown outside the
  // cycle in which it is valid, so that a read used in the wrong cycle shows in the errors
  logic [31:0] macro_data;
  logic        macro_valid;

  always @(posedge clk) begin
    macro_valid <= coef_rd_en;
    if (coef_rd_en) begin
      macro_data <= coef_memory[coef_rd_addr];
    end
    coef_rd_data <= macro_valid ? macro_data : 'x;
  end

  task automatic apply_sample_settings(input int n);
    adapt_mode = control[n][13:12];
    blocker    = control[n][11];
  endtask

  task automatic apply_schedule_settings(input int n);
    mu_shift     = control[n][19:16];
    channel      = control[n][23:20];
    load_request = control[n][9];
  endtask

  // output check, and the settings that the next schedule takes up
  always @(negedge clk) begin
    if (running) begin
      load_request = 1'b0;
      clear_counts = 1'b0;

      if ($isunknown({out_valid, out_first, out_i, out_q, sample_count, converged, converged_flag, loading,
                      coef_rd_en})) begin
        unknown_cycles++;
      end

      if (converged === 1'b1) begin
        if (last_output < 0 || pulse_seen[last_output]) begin
          failed++;
          $display("cycle %0d: unexpected convergence pulse", cycle);
        end else begin
          pulse_seen[last_output] = 1'b1;
        end
      end

      if (out_first === 1'b1 && out_valid !== 1'b1) begin
        failed++;
        $display("cycle %0d: out_first without out_valid", cycle);
      end

      if (out_valid === 1'b1) begin
        if (outputs_seen >= count) begin
          failed++;
          $display("cycle %0d: output beyond the last sample", cycle);
        end else begin
          if ({out_i, out_q} === expected[outputs_seen]
              && converged_flag === control[outputs_seen][25]
              && loading === control[outputs_seen][26]
              && out_first === control[outputs_seen][27]
              && out_high === run_rate[outputs_seen]) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 10) begin
              $display("sample %0d: got %h %h flag %b loading %b first %b rate %b, expected %h flag %b loading %b first %b rate %b",
                       outputs_seen, out_i, out_q, converged_flag, loading, out_first, out_high, expected[outputs_seen],
                       control[outputs_seen][25], control[outputs_seen][26], control[outputs_seen][27],
                       run_rate[outputs_seen]);
            end
          end
          latency_min = (cycle - arrival[outputs_seen] < latency_min) ? cycle - arrival[outputs_seen] : latency_min;
          latency_max = (cycle - arrival[outputs_seen] > latency_max) ? cycle - arrival[outputs_seen] : latency_max;
          if (control[outputs_seen][10]) begin
            clear_counts = 1'b1;
          end
          if (outputs_seen + 1 < count) begin
            apply_schedule_settings(outputs_seen + 1);
          end
          last_output = outputs_seen;
          outputs_seen++;
        end
      end
    end
  end

  // stimulus
  initial begin
    int next;
    int time_base;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    $readmemh($sformatf("%s/canceller_taps%0d.hex", cases, TAPS), vectors);
    $readmemh({cases, "/canceller_coef.hex"}, coef_memory);
    count       = int'(vectors[0]);
    final_count = int'(vectors[3]);
    if (count <= 0 || count > MAX_SAMPLES || int'(vectors[1]) != TAPS) begin
      $fatal(1, "cannot use the vectors for TAPS=%0d", TAPS);
    end

    time_base = 0;
    for (int n = 0; n < count; n++) begin
      control[n]    = vectors[HEADER + 3 * n];
      stimulus[n]   = vectors[HEADER + 3 * n + 1][23:0];
      expected[n]   = vectors[HEADER + 3 * n + 2][23:0];
      pulse_seen[n] = 1'b0;
      // every run gets a rate of its own, which must come out with each of its samples
      run_rate[n]   = (n > 0 && !control[n][8]) ? run_rate[n - 1] : 1'($urandom_range(1, 0));
      time_base    += int'(control[n][7:0]);
      arrival[n]    = time_base;
    end
    if (time_base + 100 >= MAX_CYCLES) begin
      $fatal(1, "stimulus longer than %0d cycles", MAX_CYCLES);
    end

    outputs_seen   = 0;
    passed         = 0;
    failed         = 0;
    unknown_cycles = 0;
    latency_min    = MAX_CYCLES;
    latency_max    = 0;
    last_output    = -1;
    running        = 1'b0;
    rst_n          = 1'b0;
    restart        = 1'b0;
    in_high        = 1'b0;
    in_valid       = 1'b0;
    in_i           = '0;
    in_q           = '0;
    clear_counts   = 1'b0;
    conv_min       = vectors[2][11:0];
    conv_shift     = vectors[2][19:16];
    apply_sample_settings(0);
    apply_schedule_settings(0);
    repeat (4) @(negedge clk);
    rst_n   = 1'b1;
    running = 1'b1;

    next = 0;
    for (cycle = 0; cycle < time_base + 40; cycle++) begin
      restart  = 1'b0;
      in_valid = 1'b0;
      in_i     = 'x;
      in_q     = 'x;
      if (next < count && cycle == arrival[next]) begin
        restart  = control[next][8];
        in_high  = run_rate[next];
        in_valid = 1'b1;
        in_i     = stimulus[next][23:12];
        in_q     = stimulus[next][11:0];
        next++;
      end else if (next > 0 && next < count && cycle == arrival[next - 1] + 1) begin
        apply_sample_settings(next);
      end
      @(negedge clk);
    end
    running = 1'b0;

    for (int n = 0; n < count; n++) begin
      if (pulse_seen[n] !== control[n][24]) begin
        failed++;
        $display("sample %0d: convergence pulse %b, expected %b", n, pulse_seen[n], control[n][24]);
      end
    end
    if (outputs_seen != count) begin
      failed++;
      $display("saw %0d outputs, expected %0d", outputs_seen, count);
    end
    if (sample_count != 32'(final_count)) begin
      failed++;
      $display("sample count %0d, expected %0d", sample_count, final_count);
    end
    if (unknown_cycles != 0) begin
      failed++;
      $display("outputs unknown in %0d cycles after reset", unknown_cycles);
    end
    $display("TAPS=%0d: %0d samples in %0d cycles, input to output %0d to %0d cycles", TAPS, count, time_base,
             latency_min, latency_max);
    $display("TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "canceller unit test failed");
    end
    $display("TAPS=%0d: PASS", TAPS);
    $finish;
  end

endmodule
