`timescale 1ns/1ps

module scan_shift_tb;

  localparam int DEPTH = 8192;

  logic clk_scan;

  rx_clock_source #(.PERIOD_NS(40.0), .PHASE_NS(5.0)) u_clk_scan (.clk(clk_scan));

  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] pattern [DEPTH];
  string      pattern_path;
  int         cycles;

  // the functional clocks stay low, since test mode takes both trees to clk_scan
  peppermint_rx dut (
    .clk_hi       (1'b0),
    .clk_lo       (1'b0),
    .clk_sys      (1'b0),
    .clk_scan     (clk_scan),
    .rst_core_n   (1'b1),
    .rst_sys_n    (1'b1),
    .adc_clk      (),
    .adc_rate     (),
    .adc_i        (10'b0),
    .adc_q        (10'b0),
    .adc_valid    (1'b0),
    .apb_paddr    (12'b0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'b0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .irq          (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dma_in_data  (64'b0),
    .dma_in_ctrl  (8'b0),
    .dma_out_data (),
    .dma_out_ctrl ()
  );

  // scan_out is taken and scan_in changed at the falling edge, half a period away from every shift
  initial begin
    scan_in = 'x;
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > DEPTH) begin
      $display("SCAN ERROR: %0d cycles", cycles);
      $finish;
    end
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      $display("SHIFT %0d %b %b", cycle, pattern[cycle], scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
