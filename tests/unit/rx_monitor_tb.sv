module rx_monitor_tb;

  localparam int MAX_SAMPLES    = 8192;
  localparam int MAX_RECORDS    = 512;
  localparam int MAX_MAGNITUDES = 8192;
  localparam longint RECORD_LATENCY = 20;

  logic        clk;
  logic        gate_enable;
  logic        monitor_clk;
  logic        rst_n;
  logic        active;
  logic        running;
  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [2:0]  burst_level;
  logic [2:0]  margin;
  logic        record_valid;
  logic        record_rewrite;
  logic [31:0] record_data;
  logic        blocker;

  logic [35:0] stimulus [MAX_SAMPLES];
  logic [33:0] expected [MAX_RECORDS];
  logic [31:0] magnitudes [MAX_MAGNITUDES];
  int          run_base;
  int          frames_certain;
  int          even_seen;
  int          odd_seen;
  int          magnitude_errors;
  string       cases;
  string       run;
  int          records_seen;
  int          passed;
  int          failed;
  int          unknown_cycles;
  int          blocker_errors;
  int          latency_errors;
  logic        last_blocker;
  longint      cycle;
  longint      run_sample;
  longint      record_end_cycle [$];

  rx_monitor dut (
    .clk            (monitor_clk),
    .rst_n          (rst_n),
    .root_clk       (clk),
    .scan_en        (1'b0),
    .clock_enable   (active | running),
    .active         (active),
    .running        (running),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .burst_level    (burst_level),
    .margin         (margin),
    .record_valid   (record_valid),
    .record_rewrite (record_rewrite),
    .record_data    (record_data),
    .blocker        (blocker)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // clock gate as in the top: enable taken while the clock is low
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= active | running;
    end
  end

  assign monitor_clk = clk & gate_enable;

  // cycle count, and the end of each record's last frame as the monitor accepts it
  always @(posedge clk) begin
    cycle++;
    if (rst_n && sample_valid && active) begin
      if (run_sample >= 55 && run_sample % 32 == 23) begin
        record_end_cycle.push_back(cycle);
      end
      run_sample++;
    end
  end

  // every band magnitude of every frame, at the monitor's two magnitude registers
  task automatic check_magnitude(input int frame, input int band, input logic [22:0] value);
    int index;
    index = run_base + 8 * frame + band;
    if (index >= MAX_MAGNITUDES || magnitudes[index][31] !== 1'b0 || magnitudes[index][22:0] !== value) begin
      magnitude_errors++;
      if (magnitude_errors <= 10) begin
        $display("frame %0d band %0d: got %0d, expected %h", frame, band, value, magnitudes[index]);
      end
    end else begin
      passed++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && gate_enable) begin
      if (dut.even_magnitude_valid === 1'b1) begin
        check_magnitude(even_seen / 4, 2 * (even_seen % 4), {dut.even_magnitude, 7'b0});
        even_seen++;
      end
      if (dut.odd_magnitude_valid === 1'b1) begin
        check_magnitude(odd_seen / 4, 2 * (odd_seen % 4) + 1, dut.odd_magnitude);
        odd_seen++;
      end
    end
  end

  task automatic begin_run;
    while (run_base < MAX_MAGNITUDES && magnitudes[run_base][31] !== 1'b1) begin
      run_base++;
    end
    frames_certain = int'(magnitudes[run_base][15:0]);
    run_base++;
    even_seen = 0;
    odd_seen  = 0;
  endtask

  task automatic end_run;
    if (even_seen < 4 * frames_certain || odd_seen < 4 * frames_certain) begin
      $display("run gave %0d and %0d magnitudes, expected at least %0d each", even_seen, odd_seen,
               4 * frames_certain);
      magnitude_errors++;
    end
  endtask

  // record and blocker checks
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({running, record_valid, record_rewrite, record_data, blocker})) begin
        unknown_cycles++;
      end
      if (record_valid === 1'b1) begin
        if (records_seen < MAX_RECORDS && expected[records_seen][33] === 1'b1
            && {record_rewrite, record_data} === expected[records_seen][32:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("record %0d: got %b %h, expected %h", records_seen, record_rewrite, record_data,
                     expected[records_seen]);
          end
        end
        if (record_rewrite === 1'b0) begin
          last_blocker = record_data[26];
          while (record_end_cycle.size() > 0 && cycle - record_end_cycle[0] > RECORD_LATENCY) begin
            void'(record_end_cycle.pop_front());
          end
          if (record_end_cycle.size() == 0 || cycle - record_end_cycle[0] != RECORD_LATENCY) begin
            latency_errors++;
          end else begin
            void'(record_end_cycle.pop_front());
          end
        end
        records_seen++;
      end
      if (blocker !== (last_blocker & running)) begin
        blocker_errors++;
      end
    end
  end

  task automatic step;
    @(posedge clk);
    #1;
  endtask

  task automatic change_active(input int index);
    if (stimulus[index][31] != active) begin
      active = stimulus[index][31];
      if (!active) begin
        end_run();
      end else begin
        begin_run();
        burst_level  = stimulus[index][30:28];
        margin       = stimulus[index][27:25];
        last_blocker = 1'b0;
        run_sample   = 0;
      end
    end
  endtask

  initial begin
    int   index;
    int   expected_count;
    int   gap;
    int   lead;
    logic back_to_back;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    if (!$value$plusargs("run=%s", run)) begin
      run = "records";
    end
    for (int k = 0; k < MAX_SAMPLES; k++) begin
      stimulus[k] = '1;
    end
    for (int k = 0; k < MAX_RECORDS; k++) begin
      expected[k] = '0;
    end
    $readmemh({cases, "/monitor_", run, "_stimulus.hex"}, stimulus);
    $readmemh({cases, "/monitor_", run, "_expected.hex"}, expected);
    for (int k = 0; k < MAX_MAGNITUDES; k++) begin
      magnitudes[k] = '1;
    end
    $readmemh({cases, "/monitor_", run, "_magnitudes.hex"}, magnitudes);
    expected_count = 0;
    while (expected_count < MAX_RECORDS && expected[expected_count][33] === 1'b1) begin
      expected_count++;
    end

    cycle            = 0;
    run_sample       = 0;
    records_seen     = 0;
    passed           = 0;
    failed           = 0;
    unknown_cycles   = 0;
    blocker_errors   = 0;
    latency_errors   = 0;
    run_base         = 0;
    frames_certain   = 0;
    even_seen        = 0;
    odd_seen         = 0;
    magnitude_errors = 0;
    last_blocker     = 1'b0;
    active           = 1'b0;
    sample_valid     = 1'b0;
    sample_i         = '0;
    sample_q         = '0;
    burst_level      = 3'd5;
    margin           = 3'd2;

    // a short high pulse gives the flops a reset edge whatever state they start in
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (3) step();

    index = 0;
    while (stimulus[index] != '1) begin
      back_to_back = stimulus[index][24] && active;
      gap          = int'(stimulus[index][23:20]);
      lead         = int'(stimulus[index][34:32]);
      if (lead >= gap) begin
        $fatal(1, "stimulus line %0d: the enable leads the sample by %0d of %0d cycles", index, lead, gap);
      end

      // active changes lead cycles before the sample, or with it, so the start or stop edge comes first or
      // meets the sample; a new run right after another drops active for one cycle before that
      for (int k = 0; k < gap - 1; k++) begin
        if (k == gap - 4 && back_to_back) begin
          active = 1'b0;
          end_run();
        end
        if (k == gap - 1 - lead) begin
          change_active(index);
        end
        step();
      end
      if (lead == 0) begin
        change_active(index);
      end
      sample_valid = 1'b1;
      sample_i     = stimulus[index][19:10];
      sample_q     = stimulus[index][9:0];
      step();
      sample_valid = 1'b0;
      sample_i     = 'x;
      sample_q     = 'x;
      index++;
    end
    repeat (100) step();
    if (active) begin
      active = 1'b0;
      end_run();
    end
    repeat (10) step();

    if (records_seen != expected_count) begin
      $display("saw %0d records, expected %0d", records_seen, expected_count);
      failed++;
    end
    if (unknown_cycles != 0) begin
      $display("outputs unknown in %0d cycles after reset", unknown_cycles);
      failed++;
    end
    if (blocker_errors != 0) begin
      $display("blocker differs from the last record in %0d cycles", blocker_errors);
      failed++;
    end
    if (magnitude_errors != 0) begin
      $display("%0d band magnitude errors", magnitude_errors);
      failed += magnitude_errors;
    end
    if (latency_errors != 0) begin
      $display("%0d records not %0d cycles after their last sample", latency_errors, RECORD_LATENCY);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "monitor unit test failed");
    end
    $finish;
  end

endmodule
