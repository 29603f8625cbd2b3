module rx_clock_ctrl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HI_HALF    = 6.251;
  localparam realtime LO_HALF    = 15.625;
  localparam realtime SYS_HALF   = 10.417;
  localparam realtime SCAN_HALF  = 20.0;
  localparam realtime HI_PERIOD  = 2 * HI_HALF;
  localparam realtime LO_PERIOD  = 2 * LO_HALF;
  localparam realtime MIN_PHASE  = 6.25;
  localparam int      SWITCHES   = 60;

  logic clk_hi;
  logic clk_lo;
  logic clk_sys;
  logic clk_scan;
  logic test_mode;
  logic rst_core_n;
  logic rst_sys_n;
  logic rate_sel;
  logic core_clk;
  logic sys_clk;
  logic core_rst_n;
  logic sys_rst_n;
  logic core_rst_sys_n;
  logic core_rst_early_n;
  logic rate_hi_sys;
  logic rate_lo_sys;
  logic running_rate;
  logic rate_change;

  logic    hi_running;
  logic    lo_running;
  logic    measuring;
  realtime last_edge;
  realtime last_rise;
  realtime min_high;
  realtime min_low;
  realtime longest_low;
  realtime longest_gap;
  int      core_edges;
  int      rate_changes;
  int      failures;
  int      seed;

  rx_clock_ctrl dut (
    .clk_hi           (clk_hi),
    .clk_lo           (clk_lo),
    .clk_sys          (clk_sys),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .rst_core_n       (rst_core_n),
    .rst_sys_n        (rst_sys_n),
    .rate_sel         (rate_sel),
    .core_clk         (core_clk),
    .sys_clk          (sys_clk),
    .core_rst_n       (core_rst_n),
    .sys_rst_n        (sys_rst_n),
    .core_rst_sys_n   (core_rst_sys_n),
    .core_rst_early_n (core_rst_early_n),
    .rate_hi_sys      (rate_hi_sys),
    .rate_lo_sys      (rate_lo_sys),
    .running_rate     (running_rate),
    .rate_change      (rate_change)
  );

  // sources with slightly detuned periods, so the phases drift
  initial begin
    clk_hi = 1'b0;
    #(3.1);
    forever begin
      #(HI_HALF);
      if (hi_running) begin
        clk_hi = !clk_hi;
      end
    end
  end

  initial begin
    clk_lo = 1'b0;
    forever begin
      #(LO_HALF);
      if (lo_running) begin
        clk_lo = !clk_lo;
      end
    end
  end

  initial begin
    clk_sys = 1'b0;
    #(1.7);
    forever begin
      #(SYS_HALF);
      clk_sys = !clk_sys;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #(SCAN_HALF);
      clk_scan = !clk_scan;
    end
  end

  // core clock phases
  always @(core_clk) begin
    if (measuring && last_edge > 0.0) begin
      if (core_clk === 1'b0) begin
        if ($realtime - last_edge < min_high) begin
          min_high = $realtime - last_edge;
        end
      end else begin
        if ($realtime - last_edge < min_low) begin
          min_low = $realtime - last_edge;
        end
        if ($realtime - last_rise > longest_low) begin
          longest_low = $realtime - last_rise;
        end
      end
    end
    if (core_clk === 1'b1) begin
      last_rise = $realtime;
    end
    last_edge = $realtime;
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (rate_change === 1'b1) begin
      rate_changes++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic wait_random(input int low_ns, input int high_ns);
    int delay;
    delay = low_ns + int'($urandom_range(high_ns - low_ns));
    #(delay * 1.0);
    #($urandom_range(999) * 0.001);
  endtask

  task automatic wait_for_rate(input logic high, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while ((high ? rate_hi_sys : rate_lo_sys) !== 1'b1 && $realtime < deadline) begin
      @(posedge clk_sys);
    end
  endtask

  // one switch, with the gap measured from the last old rising edge
  task automatic switch_to(input logic high);
    realtime old_period;
    realtime new_period;
    int      changes_before;
    old_period     = high ? LO_PERIOD : HI_PERIOD;
    new_period     = high ? HI_PERIOD : LO_PERIOD;
    changes_before = rate_changes;
    longest_low    = 0.0;
    @(posedge clk_sys);
    #(0.1);
    rate_sel = high;
    wait_for_rate(high, 5000.0);
    check((high ? rate_hi_sys : rate_lo_sys) === 1'b1, "switch did not complete");
    check((high ? rate_lo_sys : rate_hi_sys) === 1'b0, "both rates shown");
    repeat (3) @(posedge core_clk);
    check(running_rate === high, "running rate after switch");
    check(rate_changes == changes_before + 1, "one rate change per switch");
    check(longest_low <= 4 * old_period + 4 * new_period, $sformatf("gap %0.3f ns too long", longest_low));
    if (longest_low > longest_gap) begin
      longest_gap = longest_low;
    end
  endtask

  task automatic core_reset(input realtime length);
    rst_core_n = 1'b0;
    rate_sel   = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  initial begin
    realtime released;
    int      edges_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    hi_running  = 1'b1;
    lo_running  = 1'b1;
    measuring   = 1'b0;
    last_edge   = 0.0;
    last_rise   = 0.0;
    min_high    = 1.0e9;
    min_low     = 1.0e9;
    longest_low = 0.0;
    longest_gap = 0.0;
    core_edges  = 0;
    rate_changes = 0;
    failures    = 0;
    test_mode   = 1'b0;
    rate_sel    = 1'b0;
    rst_sys_n   = 1'b0;
    rst_core_n  = 1'b0;

    // power-up on clk_lo
    #(100.0);
    rst_sys_n = 1'b1;
    wait_random(0, 40);
    released = $realtime;
    rst_core_n = 1'b1;
    @(posedge core_clk);
    check($realtime - released <= 4 * LO_PERIOD, "core clock late after reset");
    check(core_rst_n === 1'b0, "core reset released before the clock ran");
    repeat (2) @(posedge core_clk);
    #(1.0);
    check(core_rst_n === 1'b1, "core reset not released after two core edges");
    check(running_rate === 1'b0, "reset rate is not low");
    wait (rate_lo_sys === 1'b1);

    // switches at drifting phases
    measuring = 1'b1;
    for (int index = 0; index < SWITCHES; index++) begin
      wait_random(200, 900);
      switch_to(1'b1);
      wait_random(200, 900);
      switch_to(1'b0);
    end
    check(min_high >= MIN_PHASE, $sformatf("shortest high phase %0.3f ns", min_high));
    check(min_low >= MIN_PHASE, $sformatf("shortest low phase %0.3f ns", min_low));
    $display("switches %0d each way, shortest high %0.3f ns, shortest low %0.3f ns, longest stop %0.3f ns", SWITCHES,
             min_high, min_low, longest_gap);

    // a clk_sys reset alone keeps the core clock
    $display("%0t: clk_sys reset", $time);
    switch_to(1'b1);
    edges_before = core_edges;
    rst_sys_n = 1'b0;
    #(41.7);
    rst_sys_n = 1'b1;
    #(200.0);
    check(core_edges - edges_before >= 15, "core clock disturbed by the clk_sys reset");
    check(running_rate === 1'b1 && core_rst_n === 1'b1, "core changed by the clk_sys reset");

    // a PLL stopped high is released by the core reset
    $display("%0t: PLL stopped high", $time);
    measuring = 1'b0;
    wait (clk_hi === 1'b1);
    hi_running = 1'b0;
    #(50.0);
    check(core_clk === 1'b1, "core clock does not follow the stopped PLL");
    rst_core_n = 1'b0;
    rate_sel   = 1'b0;
    #(1.0);
    check(core_clk === 1'b0, "core clock held high through the core reset");
    check(core_rst_n === 1'b0 && core_rst_early_n === 1'b0, "core reset not asserted at once");
    fork
      begin
        repeat (2) @(posedge clk_sys);
        #(0.1);
        check(core_rst_sys_n === 1'b0, "clk_sys side of the core reset not asserted on the second clk_sys edge");
      end
    join_none
    #(61.5);
    released = $realtime;
    rst_core_n = 1'b1;
    @(posedge core_clk);
    check($realtime - released <= 4 * LO_PERIOD, "core clock late after reset with the PLL stopped");
    repeat (3) @(posedge core_clk);
    check(core_rst_n === 1'b1 && running_rate === 1'b0, "core did not restart on clk_lo");
    hi_running = 1'b1;

    // a core reset in every phase of a switch
    for (int index = 0; index < 24; index++) begin
      wait_random(300, 600);
      @(posedge clk_sys);
      #(0.1);
      rate_sel = 1'b1;
      #(index * 13.1);
      core_reset(62.5);
      wait_for_rate(1'b0, 2000.0);
      repeat (2) @(posedge core_clk);
      check(rate_lo_sys === 1'b1 && core_rst_n === 1'b1 && running_rate === 1'b0, "core reset in a switch did not return to clk_lo");
    end

    // test mode
    test_mode = 1'b1;
    #(1.0);
    rst_core_n = 1'b0;
    rst_sys_n  = 1'b0;
    #(1.0);
    check(core_rst_n === 1'b0 && sys_rst_n === 1'b0, "test mode reset bypass");
    rst_core_n = 1'b1;
    rst_sys_n  = 1'b1;
    #(1.0);
    check(core_rst_n === 1'b1 && sys_rst_n === 1'b1, "test mode release bypass");
    repeat (4) begin
      @(clk_scan);
      #(0.5);
      check(core_clk === clk_scan && sys_clk === clk_scan, "scan clock not selected");
    end
    test_mode = 1'b0;

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
      $error("rx_clock_ctrl_tb failed");
    end
    $finish;
  end

  initial begin
    #(400000.0);
    $display("BENCH FAIL watchdog");
    $error("rx_clock_ctrl_tb watchdog");
    $finish;
  end

endmodule
