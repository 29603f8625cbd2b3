`timescale 1ns/1ps

module reset_xcheck_tb;

  import rx_tb_pkg::*;

  localparam real RESEARCH_LIMIT_NS = 10000.0;

  localparam logic [11:0] STATUS_READS [12] = '{
    STATUS, IRQ_STATUS, FRAME_STATUS, CTRL, SEARCH, CANC_COUNT, ADC_COUNT, DROP_COUNT, CORE_STATUS, DESC,
    DESC + 12'h4, DESC + 12'h1C
  };

  logic clk_hi;
  logic clk_lo;
  logic clk_sys;
  logic clk_scan;

  rx_clock_source #(.PERIOD_NS(12.5),   .PHASE_NS(4.7)) u_clk_hi   (.clk(clk_hi));
  rx_clock_source #(.PERIOD_NS(31.25),  .PHASE_NS(9.9)) u_clk_lo   (.clk(clk_lo));
  rx_clock_source #(.PERIOD_NS(20.833), .PHASE_NS(2.6)) u_clk_sys  (.clk(clk_sys));
  rx_clock_source #(.PERIOD_NS(40.0),   .PHASE_NS(1.1)) u_clk_scan (.clk(clk_scan));

  logic        rst_core_n;
  logic        rst_sys_n;
  logic        adc_clk;
  logic        adc_rate;
  logic [9:0]  adc_i;
  logic [9:0]  adc_q;
  logic        adc_valid;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;
  logic [63:0] dma_in_data;
  logic [7:0]  dma_in_ctrl;

  peppermint_rx dut (
    .clk_hi       (clk_hi),
    .clk_lo       (clk_lo),
    .clk_sys      (clk_sys),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_sys_n    (rst_sys_n),
    .adc_clk      (adc_clk),
    .adc_rate     (adc_rate),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .adc_valid    (adc_valid),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'b0),
    .scan_out     (scan_out),
    .dma_in_data  (dma_in_data),
    .dma_in_ctrl  (dma_in_ctrl),
    .dma_out_data (),
    .dma_out_ctrl ()
  );

  rx_apb_master u_apb (
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rx_adc_source u_adc (
    .adc_clk   (adc_clk),
    .adc_rate  (adc_rate),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_valid (adc_valid)
  );

  always @(posedge clk_sys) begin
    dma_in_data <= {$urandom, $urandom};
    dma_in_ctrl <= 8'($urandom);
  end

  // unknown outputs
  // Each check starts when the reset behind the output is asserted. Deferred assertions look at the settled
  // value of a time step, so that a zero-delay glitch through X between two events is not counted.
  bit sys_checked;
  bit core_checked;
  int failures;
  int reads;

  always_comb
    if (sys_checked)
      assert final (!$isunknown({apb_pready, apb_pslverr, irq}))
        else $error("XCHECK unknown apb_pready %b, apb_pslverr %b, irq %b at %0.3f ns", apb_pready, apb_pslverr, irq, $realtime);

  always_comb
    if (sys_checked && apb_pready === 1'b1)
      assert final (!$isunknown(apb_prdata))
        else $error("XCHECK unknown apb_prdata %h for 0x%03h at %0.3f ns", apb_prdata, apb_paddr, $realtime);

  always_comb
    if (core_checked)
      assert final (!$isunknown({adc_clk, adc_rate, scan_out}))
        else $error("XCHECK unknown adc_clk %b, adc_rate %b, scan_out %b at %0.3f ns", adc_clk, adc_rate, scan_out, $realtime);

  task automatic fail(input string text);
    failures++;
    $display("XCHECK FAIL %0.3f ns: %s", $realtime, text);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit refused_ok,
                        output logic [31:0] read_data);
    u_apb.transfer(write, address, data);
    read_data = u_apb.read_data;
    reads += !write;
    if (u_apb.hung || u_apb.aborted)
      fail($sformatf("%s of 0x%03h did not end", write ? "write" : "read", address));
    else if (u_apb.error && !refused_ok)
      fail($sformatf("%s of 0x%03h ended with PSLVERR", write ? "write" : "read", address));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, 1'b0, ignored);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, 1'b0, data);
  endtask

  task automatic read_status_registers();
    logic [31:0] value;
    foreach (STATUS_READS[n])
      read_reg(STATUS_READS[n], value);
  endtask

  task automatic switch_rate(input bit select);
    logic [31:0] status;
    write_reg(RATE_SEL, {31'b0, select});
    read_reg(STATUS, status);
    if (status[1:0] !== {!select, select})
      fail($sformatf("STATUS %h after RATE_SEL=%0d", status, select));
  endtask

  realtime core_release;
  realtime research_time;

  initial begin
    logic [31:0] value;
    int samples;

    failures = 0;
    reads = 0;
    sys_checked = 1'b0;
    core_checked = 1'b0;

    // both resets at their minimum length from power-up, before the first clock edge
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    #0.001;
    sys_checked = 1'b1;
    core_checked = 1'b1;
    #(SYS_RESET_MIN_NS - 0.001);
    rst_sys_n = 1'b1;
    fork
      begin
        #(CORE_RESET_MIN_NS - SYS_RESET_MIN_NS);
        rst_core_n = 1'b1;
        core_release = $realtime;
      end
      // the first clk_sys cycle after the release: a core read, which the core reset may still refuse
      access(1'b0, CTRL, 32'h0, 1'b1, value);
    join
    $display("XCHECK first access: CTRL read %h, pslverr %0d, %0d waits", value, u_apb.error, u_apb.waits);
    read_reg(ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %h", value));

    // wait for the core on clk_lo
    do
      read_reg(STATUS, value);
    while (value[2] !== 1'b0 && $realtime < core_release + 2000.0);
    if (value[2:0] !== 3'b010)
      fail($sformatf("STATUS %h after the core reset", value));

    // channel 0 coefficients, since memories start unknown
    for (int tap = 0; tap < 16; tap++)
      write_reg(COEF_WINDOW + 12'(4 * tap), tap == 0 ? 32'h0000_2000 : 32'h0);

    // high rate and receive
    switch_rate(1'b1);
    u_adc.play_noise(96);
    u_adc.enable = 1'b1;
    write_reg(CTRL, CTRL_RESET | CTRL_RX_EN);

    // re-search with the write count below, near and past 16, where the live position starts
    for (int command = 0; command < 3; command++) begin
      write_reg(CMD, CMD_RESEARCH);
      research_time = $realtime;
      read_reg(CORE_STATUS, value);
      $display("XCHECK CMD.RESEARCH at %0.3f us after the core reset, ring write count %0d, CORE_STATUS %h",
               (research_time - core_release) / 1000.0, value[31:8], value);
      if (research_time - core_release > RESEARCH_LIMIT_NS)
        fail("CMD.RESEARCH came too late");
      read_status_registers();
      #(command == 0 ? 1200.0 : 2200.0);
    end
    repeat (3) begin
      read_status_registers();
      #1500;
    end

    // low and back to high under traffic
    switch_rate(1'b0);
    repeat (3) begin
      read_status_registers();
      #1000;
    end
    switch_rate(1'b1);
    repeat (6) begin
      read_status_registers();
      #1500;
    end

    read_reg(ADC_COUNT, value);
    samples = value;
    if (samples < 100 || samples > u_adc.strobes)
      fail($sformatf("ADC_COUNT %0d for %0d strobes", samples, u_adc.strobes));
    read_reg(CORE_STATUS, value);
    if (value[4] !== 1'b1)
      fail($sformatf("CORE_STATUS %h at the end", value));

    $display("XCHECK DONE %0d reads, %0d ADC samples, %0.1f us, %0d failures", reads, samples, $realtime / 1000.0, failures);
    $finish;
  end

endmodule
