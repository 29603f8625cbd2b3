module rx_halfband_tb;

  localparam int MAX_EVENTS  = 4096;
  localparam int MAX_OUTPUTS = 2048;

  localparam logic [2:0] RESTART_WITH_INPUT = 3'd1;
  localparam logic [2:0] RESET_IN_GAP       = 3'd4;
  localparam logic [2:0] END                = 3'd7;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        in_high;
  logic        in_valid;
  logic [9:0]  in_i;
  logic [9:0]  in_q;
  logic        out_valid;
  logic        out_first;
  logic        out_high;
  logic [11:0] out_i;
  logic [11:0] out_q;

  logic [31:0] stimulus [MAX_EVENTS];
  logic [25:0] expected [MAX_OUTPUTS];
  string       cases;
  int          outputs_seen;
  int          passed;
  int          failed;
  int          unknown_cycles;
  logic        first_rate;
  logic        awaiting_odd;

  rx_halfband dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .restart   (restart),
    .in_high   (in_high),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_high  (out_high),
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
      if ($isunknown({out_valid, out_first, out_i, out_q})) begin
        unknown_cycles++;
      end
      if (out_valid === 1'b1) begin
        if (outputs_seen < MAX_OUTPUTS && expected[outputs_seen][24] === 1'b1
            && {out_first, out_i, out_q} === {expected[outputs_seen][25], expected[outputs_seen][23:0]}) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("output %0d: got %b %h %h, expected %h", outputs_seen, out_first, out_i, out_q,
                     expected[outputs_seen]);
          end
        end
        // the first output of a run carries the rate that came with the run's inputs
        if (out_first === 1'b1 && out_high !== first_rate) begin
          failed++;
          $display("output %0d: rate %b with the first output, run rate %b", outputs_seen, out_high, first_rate);
        end
        outputs_seen++;
      end else if (out_first !== 1'b0) begin
        failed++;
        $display("out_first without out_valid after output %0d", outputs_seen);
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int          index;
    int          expected_count;
    logic [2:0]  mode;
    int          gap;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    for (int k = 0; k < MAX_EVENTS; k++) begin
      stimulus[k] = {END, 29'b0};
    end
    for (int k = 0; k < MAX_OUTPUTS; k++) begin
      expected[k] = '0;
    end
    $readmemh({cases, "/halfband_stimulus.hex"}, stimulus);
    $readmemh({cases, "/halfband_expected.hex"}, expected);
    expected_count = 0;
    while (expected_count < MAX_OUTPUTS && expected[expected_count][24] === 1'b1) begin
      expected_count++;
    end

    outputs_seen   = 0;
    passed         = 0;
    failed         = 0;
    unknown_cycles = 0;
    restart        = 1'b0;
    in_high        = 1'b0;
    first_rate     = 1'b0;
    awaiting_odd   = 1'b0;
    in_valid       = 1'b0;
    in_i           = '0;
    in_q           = '0;

    // a short high pulse gives the flops a reset edge whatever state they start in
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(3);

    index = 0;
    while (stimulus[index][31:29] != END) begin
      mode = stimulus[index][31:29];
      gap  = int'(stimulus[index][28:20]);

      // gap before the input, with a reset placed in it
      for (int cycle = 0; cycle < gap; cycle++) begin
        rst_n = !(mode == RESET_IN_GAP && cycle >= gap - 4 && cycle < gap - 2);
        idle(1);
      end
      restart  = (mode == RESTART_WITH_INPUT);
      if (mode == RESET_IN_GAP) begin
        awaiting_odd = 1'b0;
      end
      if (restart) begin
        in_high      = 1'($urandom_range(1, 0));
        awaiting_odd = 1'b1;
      end else if (awaiting_odd) begin
        first_rate   = in_high;
        awaiting_odd = 1'b0;
      end
      rst_n    = 1'b1;
      in_valid = 1'b1;
      in_i     = stimulus[index][19:10];
      in_q     = stimulus[index][9:0];
      idle(1);
      restart  = 1'b0;
      in_valid = 1'b0;
      in_i     = 'x;
      in_q     = 'x;
      index++;
    end
    idle(20);

    if (outputs_seen != expected_count) begin
      $display("saw %0d outputs, expected %0d", outputs_seen, expected_count);
      failed++;
    end
    if (unknown_cycles != 0) begin
      $display("outputs unknown in %0d cycles after reset", unknown_cycles);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "half-band unit test failed");
    end
    $finish;
  end

endmodule
