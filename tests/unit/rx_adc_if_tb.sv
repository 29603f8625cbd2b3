module rx_adc_if_tb;

  localparam int CYCLES = 20000;

  logic        clk;
  logic        rst_n;
  logic [9:0]  adc_i;
  logic [9:0]  adc_q;
  logic        adc_valid;
  logic        rx_enable;
  logic        clear_counts;
  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [31:0] adc_count;

  // what was driven in each cycle, newest first
  logic [20:0] strobe_history [3];
  logic [1:0]  enable_history;
  logic        clear_history;
  logic [31:0] expected_count;
  int          passed;
  int          failed;
  int          unknown_cycles;
  int          accepted;

  rx_adc_if dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .adc_valid    (adc_valid),
    .rx_enable    (rx_enable),
    .clear_counts (clear_counts),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .adc_count    (adc_count)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // a strobe at edge t is taken when rx_enable is high at edge t+1 and shows after that edge
  always @(posedge clk) begin
    strobe_history[2] <= strobe_history[1];
    strobe_history[1] <= strobe_history[0];
    strobe_history[0] <= {adc_valid, adc_i, adc_q};
    enable_history    <= {enable_history[0], rx_enable};
    clear_history     <= clear_counts;
  end

  always @(negedge clk) begin
    logic taken;
    if (rst_n) begin
      if ($isunknown({sample_valid, adc_count})) begin
        unknown_cycles++;
      end
      taken = strobe_history[1][20] & enable_history[0];
      if (clear_history) begin
        expected_count = 32'(taken);
      end else if (taken) begin
        expected_count = expected_count + 32'd1;
      end
      if (sample_valid !== taken || adc_count !== expected_count
          || (taken && {sample_i, sample_q} !== strobe_history[1][19:0])) begin
        failed++;
        if (failed <= 10) begin
          $display("%0t: valid %b count %0d data %h, expected %b %0d %h", $time, sample_valid, adc_count,
                   {sample_i, sample_q}, taken, expected_count, strobe_history[1][19:0]);
        end
      end else begin
        passed++;
      end
      accepted += int'(taken);
    end
  end

  initial begin
    int gap;

    passed         = 0;
    failed         = 0;
    unknown_cycles = 0;
    accepted       = 0;
    expected_count = '0;
    adc_valid      = 1'b0;
    adc_i          = 'x;
    adc_q          = 'x;
    rx_enable      = 1'b0;
    clear_counts   = 1'b0;
    enable_history = '0;
    clear_history  = 1'b0;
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

    // strobes 4 or 5 cycles apart, with rx_enable and clear changing at random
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

      // a core reset alone between strobes
      if (cycle == CYCLES / 2) begin
        @(posedge clk);
        #1;
        adc_valid = 1'b0;
        repeat (6) @(posedge clk);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        rst_n          = 1'b1;
        expected_count = '0;
        enable_history = '0;
        gap            = 0;
      end
    end
    repeat (4) @(posedge clk);

    if (unknown_cycles != 0) begin
      $display("outputs unknown in %0d cycles after reset", unknown_cycles);
      failed++;
    end
    if (accepted < 1000) begin
      $display("only %0d samples accepted", accepted);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "ADC interface unit test failed");
    end
    $finish;
  end

endmodule
