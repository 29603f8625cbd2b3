module rx_adc_if_tb;

  localparam int CYCLES = 20000;

  logic        clk;
  logic        rst_n;
  logic [9:0]  adc_i;
  logic [9:0]  adc_q;
  logic        adc_valid;
  logic        rx_enable;
  logic        clear_counts;
  logic        restart;
  logic        high_rate;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_high;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [31:0] adc_count;

  // what was driven in each cycle, newest first
  logic [20:0] strobe_history [3];
  logic [1:0]  enable_history;
  logic        clear_history;
  logic [1:0]  restart_history;
  logic        high_history;
  logic        expected_high;
  logic        tag_pending;
  logic [31:0] expected_count;
  int          passed;
  int          failed;
  int          unknown_cycles;
  int          accepted;
  int          firsts;

  rx_adc_if dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .adc_valid    (adc_valid),
    .rx_enable    (rx_enable),
    .clear_counts (clear_counts),
    .restart      (restart),
    .high_rate    (high_rate),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_high  (sample_high),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .adc_count    (adc_count)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // a strobe at edge t is taken when rx_enable is high at edge t+1 and shows after that edge; it is the first
  // of the new rate when a restart was sampled at edge t or before and no strobe was taken since
  always @(posedge clk) begin
    strobe_history[2] <= strobe_history[1];
    strobe_history[1] <= strobe_history[0];
    strobe_history[0] <= {adc_valid, adc_i, adc_q};
    enable_history    <= {enable_history[0], rx_enable};
    clear_history     <= clear_counts;
    restart_history   <= {restart_history[0], restart};
    high_history      <= high_rate;
  end

  always @(negedge clk) begin
    logic taken;
    logic first;
    if (rst_n) begin
      if ($isunknown({sample_valid, sample_first, adc_count})) begin
        unknown_cycles++;
      end
      taken       = strobe_history[1][20] & enable_history[0];
      tag_pending = tag_pending | restart_history[1];
      first       = taken & tag_pending;
      if (taken) begin
        tag_pending = 1'b0;
      end
      if (first) begin
        expected_high = high_history;
      end
      if (clear_history) begin
        expected_count = 32'(taken);
      end else if (taken) begin
        expected_count = expected_count + 32'd1;
      end
      if (sample_valid !== taken || sample_first !== first || adc_count !== expected_count
          || sample_high !== expected_high
          || (taken && {sample_i, sample_q} !== strobe_history[1][19:0])) begin
        failed++;
        if (failed <= 10) begin
          $display("%0t: valid %b first %b count %0d data %h, expected %b %b %0d %h", $time, sample_valid,
                   sample_first, adc_count, {sample_i, sample_q}, taken, first, expected_count,
                   strobe_history[1][19:0]);
        end
      end else begin
        passed++;
      end
      accepted += int'(taken);
      firsts   += int'(first);
    end
  end

  initial begin
    int gap;

    passed          = 0;
    failed          = 0;
    unknown_cycles  = 0;
    accepted        = 0;
    firsts          = 0;
    expected_count  = '0;
    restart         = 1'b0;
    restart_history = '0;
    high_rate       = 1'b0;
    high_history    = 1'b0;
    expected_high   = 1'b0;
    tag_pending     = 1'b0;
    adc_valid       = 1'b0;
    adc_i           = 'x;
    adc_q           = 'x;
    rx_enable       = 1'b0;
    clear_counts    = 1'b0;
    enable_history  = '0;
    clear_history   = 1'b0;
    for (int k = 0; k < 3; k++) begin
      strobe_history[k] = '0;
    end

    // a short high pulse gives the flops a reset edge whatever state they start in
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // strobes 4 or 5 cycles apart, with rx_enable, clear and rate-change pulses at random
    gap = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      if (gap == 0) begin
        adc_valid = 1'b1;
        adc_i     = 10'($urandom);
        adc_q     = 10'($urandom);
        gap       = 3 + int'($urandom_range(1));
      end else begin
        adc_valid = 1'b0;
        adc_i     = 'x;
        adc_q     = 'x;
        gap--;
      end
      if ($urandom_range(40) == 0) begin
        rx_enable = ~rx_enable;
      end
      clear_counts = ($urandom_range(300) == 0) || (cycle % 997 == 5);
      restart      = ($urandom_range(50) == 0);
      if (restart) begin
        high_rate = 1'($urandom);
      end

      // a core reset alone between strobes
      if (cycle == CYCLES / 2) begin
        @(posedge clk);
        #1;
        adc_valid = 1'b0;
        restart   = 1'b1;
        repeat (6) @(posedge clk);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        rst_n           = 1'b1;
        restart         = 1'b0;
        expected_count  = '0;
        enable_history  = '0;
        restart_history = '0;
        expected_high   = 1'b0;
        tag_pending     = 1'b0;
        gap             = 0;
      end
    end
    repeat (4) @(posedge clk);

    if (unknown_cycles != 0) begin
      $display("outputs unknown in %0d cycles after reset", unknown_cycles);
      failed++;
    end
    if (accepted < 1000 || firsts < 100) begin
      $display("only %0d samples accepted, %0d of them first of a rate", accepted, firsts);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "ADC interface unit test failed");
    end
    $finish;
  end

endmodule
