module rx_chan_filter_tb;

  localparam int MAX_EVENTS  = 4096;
  localparam int MAX_OUTPUTS = 4096;

  localparam logic [2:0] RESTART_WITH_INPUT = 3'd1;
  localparam logic [2:0] RESET_IN_GAP       = 3'd3;
  localparam logic [2:0] END                = 3'd7;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        high_rate;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;

  logic [39:0] stimulus [MAX_EVENTS];
  logic [32:0] expected [MAX_OUTPUTS];
  string       cases;
  int          outputs_seen;
  int          passed;
  int          failed;
  int          unknown_cycles;

  rx_chan_filter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .restart   (restart),
    .in_high   (high_rate),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // output check
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({out_valid, out_i, out_q})) begin
        unknown_cycles++;
      end
      if (out_valid === 1'b1) begin
        if (outputs_seen < MAX_OUTPUTS && expected[outputs_seen][32] === 1'b1
            && {out_i, out_q} === expected[outputs_seen][31:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("output %0d: got %h %h, expected %h", outputs_seen, out_i, out_q, expected[outputs_seen]);
          end
        end
        outputs_seen++;
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int          index;
    int          expected_count;
    logic [2:0]  kind;
    logic        rate;
    int          reset_at;
    int          gap;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    for (int k = 0; k < MAX_EVENTS; k++) begin
      stimulus[k] = {END, 37'b0};
    end
    for (int k = 0; k < MAX_OUTPUTS; k++) begin
      expected[k] = '0;
    end
    $readmemh({cases, "/chan_stimulus.hex"}, stimulus);
    $readmemh({cases, "/chan_expected.hex"}, expected);
    expected_count = 0;
    while (expected_count < MAX_OUTPUTS && expected[expected_count][32] === 1'b1) begin
      expected_count++;
    end

    outputs_seen   = 0;
    passed         = 0;
    failed         = 0;
    unknown_cycles = 0;
    rst_n          = 1'b0;
    restart        = 1'b0;
    high_rate      = 1'b1;
    in_valid       = 1'b0;
    in_i           = '0;
    in_q           = '0;
    idle(4);
    rst_n = 1'b1;
    idle(3);

    index = 0;
    while (stimulus[index][39:37] != END) begin
      kind     = stimulus[index][39:37];
      rate     = stimulus[index][36];
      reset_at = int'(stimulus[index][35:30]);
      gap      = int'(stimulus[index][29:24]);

      // the rate is read only with a restart, so it is driven wrong at every other time; a reset may fall in
      // the gap
      high_rate = !rate;
      for (int cycle = 0; cycle < gap; cycle++) begin
        rst_n = !(kind == RESET_IN_GAP && (cycle == reset_at || cycle == reset_at + 1));
        idle(1);
      end
      restart   = (kind == RESTART_WITH_INPUT);
      high_rate = restart ? rate : !rate;
      rst_n     = 1'b1;
      in_valid = 1'b1;
      in_i     = stimulus[index][23:12];
      in_q     = stimulus[index][11:0];
      idle(1);
      restart  = 1'b0;
      in_valid = 1'b0;
      index++;
    end
    idle(40);

    if (outputs_seen != expected_count) begin
      $display("outputs: %0d seen, %0d expected", outputs_seen, expected_count);
    end
    if (failed == 0 && outputs_seen == expected_count && unknown_cycles == 0 && expected_count > 0) begin
      $display("PASS rx_chan_filter: %0d inputs, %0d outputs", index, passed);
    end else begin
      $error("FAIL rx_chan_filter: %0d passed, %0d failed, %0d of %0d outputs, %0d unknown cycles",
             passed, failed, outputs_seen, expected_count, unknown_cycles);
    end
    $finish;
  end

endmodule
