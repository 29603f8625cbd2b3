`timescale 1ns/1ps

module switch_test_tb #(
  parameter real HI_PHASE_NS  = 3.1,
  parameter real LO_PHASE_NS  = 7.7,
  parameter real SYS_PHASE_NS = 1.3,
  parameter int  SWITCHES     = 100
);

  import rx_tb_pkg::*;

  localparam real HI_PERIOD_NS  = 12.5;
  localparam real LO_PERIOD_NS  = 31.25;
  localparam real SYS_PERIOD_NS = 20.833;
  localparam real MAX_GAP_NS    = 4.0 * (HI_PERIOD_NS + LO_PERIOD_NS);
  localparam int  HI = 1;
  localparam int  LO = 2;

  // adaptation always on, so that every sample reaches the ring values that follow it
  localparam logic [31:0] TRAFFIC_CTRL = 32'h0000_4207;

  logic clk_hi;
  logic clk_lo;
  logic clk_sys;

  rx_clock_source #(.PERIOD_NS(HI_PERIOD_NS),  .PHASE_NS(HI_PHASE_NS))  u_clk_hi  (.clk(clk_hi));
  rx_clock_source #(.PERIOD_NS(LO_PERIOD_NS),  .PHASE_NS(LO_PHASE_NS))  u_clk_lo  (.clk(clk_lo));
  rx_clock_source #(.PERIOD_NS(SYS_PERIOD_NS), .PHASE_NS(SYS_PHASE_NS)) u_clk_sys (.clk(clk_sys));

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

  peppermint_rx dut (
    .clk_hi       (clk_hi),
    .clk_lo       (clk_lo),
    .clk_sys      (clk_sys),
    .clk_scan     (1'b0),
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
    .dma_in_data  (64'b0),
    .dma_in_ctrl  (8'b0),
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

  int failures;
  int trace;

  task automatic fail(input string text);
    failures++;
    if (failures <= 30)
      $display("SWITCH FAIL %0.3f ns: %s", $realtime, text);
  endtask

  // core clock pulses and sources
  // Every core clock edge must coincide with a rising edge of one source, which names the running clock.
  realtime hi_rise;
  realtime lo_rise;
  realtime core_rise;
  realtime core_fall;
  realtime shortest_high;
  realtime shortest_low;
  realtime longest_gap;
  realtime restart_rise;
  int      source;
  bit      judging;
  bit      held_switch;
  bit      reset_phase;
  int      to_high;
  int      to_low;
  int      boundary_strobes [3];
  bit [7:0] hi_phases;
  bit [7:0] lo_phases;

  // samples: each run of one rate yields half its samples, rounded down, at the canceller
  longint captured;
  longint segment;
  longint closed_pairs;

  initial begin
    hi_rise = -1.0;
    lo_rise = -1.0;
    core_rise = -1.0;
    core_fall = -1.0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    longest_gap = 0.0;
    restart_rise = -1.0;
    hi_phases = '0;
    lo_phases = '0;
    source = 0;
    judging = 1'b0;
    held_switch = 1'b0;
    reset_phase = 1'b0;
    to_high = 0;
    to_low = 0;
    boundary_strobes = '{0, 0, 0};
    captured = 0;
    segment = 0;
    closed_pairs = 0;
  end

  always @(posedge clk_hi)
    hi_rise = $realtime;

  always @(posedge clk_lo)
    lo_rise = $realtime;

  // phase of each source at the clk_sys edge that takes a RATE_SEL write, in eighths of its period
  always @(posedge clk_sys)
    if (judging && apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1 && apb_paddr === RATE_SEL) begin
      hi_phases[int'($floor(($realtime - hi_rise) / HI_PERIOD_NS * 8.0)) % 8] = 1'b1;
      lo_phases[int'($floor(($realtime - lo_rise) / LO_PERIOD_NS * 8.0)) % 8] = 1'b1;
    end

  always @(posedge adc_clk) begin
    int edge_source;
    bit strobe;
    strobe = adc_valid === 1'b1;
    if (hi_rise == $realtime && lo_rise == $realtime)
      edge_source = source;
    else if (hi_rise == $realtime)
      edge_source = HI;
    else if (lo_rise == $realtime)
      edge_source = LO;
    else
      edge_source = 0;

    if (judging) begin
      if (edge_source == 0)
        fail("core clock rose on no source edge");
      if ($realtime - core_fall < MIN_PHASE_NS - 0.001)
        fail($sformatf("core clock low for %0.3f ns", $realtime - core_fall));
      if ($realtime - core_fall < shortest_low)
        shortest_low = $realtime - core_fall;
      if (edge_source != source && edge_source != 0 && source != 0) begin
        if (!held_switch && !reset_phase) begin
          if ($realtime - core_fall > MAX_GAP_NS + 0.001)
            fail($sformatf("core clock stopped for %0.3f ns in a switch", $realtime - core_fall));
          if ($realtime - core_fall > longest_gap)
            longest_gap = $realtime - core_fall;
        end
        if (!reset_phase) begin
          if (edge_source == HI)
            to_high++;
          else
            to_low++;
          boundary_strobes[edge_source] += strobe;
          $fwrite(trace, "rate %0d\n", edge_source == HI);
        end
        closed_pairs += segment / 2;
        segment = 0;
      end
    end
    if (edge_source != 0)
      source = edge_source;
    if (strobe)
      $fwrite(trace, "sample %0d %0d\n", $signed(adc_i), $signed(adc_q));
    segment += strobe;
    captured += strobe;
    if (reset_phase && restart_rise < 0.0 && rst_core_n === 1'b1)
      restart_rise = $realtime;
    core_rise = $realtime;
  end

  // adc_rate follows the source from the first edge on, except where the core reset cuts a pulse
  always @(negedge adc_clk) begin
    if (judging && rst_core_n === 1'b1) begin
      if ($realtime - core_rise < MIN_PHASE_NS - 0.001)
        fail($sformatf("core clock high for %0.3f ns", $realtime - core_rise));
      if ($realtime - core_rise < shortest_high)
        shortest_high = $realtime - core_rise;
      if (adc_rate !== (source == HI))
        fail($sformatf("adc_rate %b on the %s clock", adc_rate, source == HI ? "high" : "low"));
    end
    core_fall = $realtime;
  end

  // ring writes at the memory pins, taken mid-cycle before the edge that writes them
  logic [3:0]  ring_select_n;
  logic [3:0]  ring_write_n;
  logic [8:0]  ring_address [4];
  logic [31:0] ring_data [4];

`ifdef RTL_NAMES
  assign ring_select_n = {dut.u_ring3.u_macro.csb0, dut.u_ring2.u_macro.csb0, dut.u_ring1.u_macro.csb0,
                          dut.u_ring0.u_macro.csb0};
  assign ring_write_n = {dut.u_ring3.u_macro.web0, dut.u_ring2.u_macro.web0, dut.u_ring1.u_macro.web0,
                         dut.u_ring0.u_macro.web0};
  assign ring_address = '{dut.u_ring0.u_macro.addr0, dut.u_ring1.u_macro.addr0, dut.u_ring2.u_macro.addr0,
                          dut.u_ring3.u_macro.addr0};
  assign ring_data = '{dut.u_ring0.u_macro.din0, dut.u_ring1.u_macro.din0, dut.u_ring2.u_macro.din0,
                       dut.u_ring3.u_macro.din0};
`else
  assign ring_select_n = {dut.\u_ring3.u_macro .csb0, dut.\u_ring2.u_macro .csb0, dut.\u_ring1.u_macro .csb0,
                          dut.\u_ring0.u_macro .csb0};
  assign ring_write_n = {dut.\u_ring3.u_macro .web0, dut.\u_ring2.u_macro .web0, dut.\u_ring1.u_macro .web0,
                         dut.\u_ring0.u_macro .web0};
  assign ring_address = '{dut.\u_ring0.u_macro .addr0, dut.\u_ring1.u_macro .addr0, dut.\u_ring2.u_macro .addr0,
                          dut.\u_ring3.u_macro .addr0};
  assign ring_data = '{dut.\u_ring0.u_macro .din0, dut.\u_ring1.u_macro .din0, dut.\u_ring2.u_macro .din0,
                       dut.\u_ring3.u_macro .din0};
`endif

  always @(negedge adc_clk)
    if (rst_core_n === 1'b1)
      for (int bank = 0; bank < 4; bank++)
        if (ring_select_n[bank] === 1'b0 && ring_write_n[bank] === 1'b0)
          $fwrite(trace, "ring %0d %0d %0d\n", bank, ring_address[bank], ring_data[bank]);

  always_comb
    if (judging)
      assert final (!$isunknown({adc_clk, adc_rate, apb_pready, apb_pslverr, irq}))
        else $error("SWITCH unknown control output at %0.3f ns", $realtime);

  // APB
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    u_apb.transfer(1'b1, address, data);
    if (u_apb.error || u_apb.hung || u_apb.aborted)
      fail($sformatf("write of %h to 0x%03h: error %0d, hung %0d", data, address, u_apb.error, u_apb.hung));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    u_apb.transfer(1'b0, address, 32'h0);
    data = u_apb.read_data;
    if (u_apb.error || u_apb.hung || u_apb.aborted)
      fail($sformatf("read of 0x%03h: error %0d, hung %0d", address, u_apb.error, u_apb.hung));
  endtask

  // read-write core registers and the values last written to them
  localparam logic [11:0] WRITTEN [4] = '{SEARCH, SEARCH2, MON, CONV};
  localparam logic [31:0] MASKS [4] = '{SEARCH_MASK, SEARCH2_MASK, MON_MASK, CONV_MASK};
  logic [31:0] expected [4];
  bit          unchecked [4];
  int          writes_checked;
  int          writes_made;

  task automatic write_random(input int index);
    expected[index] = $urandom & MASKS[index];
    unchecked[index] = 1'b1;
    writes_made++;
    write_reg(WRITTEN[index], expected[index]);
  endtask

  task automatic check_writes(input string where);
    logic [31:0] value;
    for (int index = 0; index < 4; index++) begin
      if (unchecked[index]) begin
        read_reg(WRITTEN[index], value);
        if ((value & MASKS[index]) !== expected[index])
          fail($sformatf("%s: 0x%03h read %h, written %h", where, WRITTEN[index], value, expected[index]));
        unchecked[index] = 1'b0;
        writes_checked++;
      end
    end
  endtask

  bit high_selected;

  task automatic select_rate(input bit high, input string where);
    u_apb.transfer(1'b1, RATE_SEL, {31'b0, high});
    if (u_apb.error || u_apb.hung)
      fail($sformatf("%s: RATE_SEL=%0d ended with error %0d, hung %0d after %0d waits", where, high, u_apb.error,
                     u_apb.hung, u_apb.waits));
    high_selected = high;
  endtask

  // the request time moves by a stretched clk_sys cycle and a random count of idle cycles
  task automatic jitter();
    u_clk_sys.set_period(SYS_PERIOD_NS + real'($urandom_range(4000)) * 0.001);
    @(posedge clk_sys);
    u_clk_sys.set_period(SYS_PERIOD_NS);
    repeat ($urandom_range(63, 1))
      @(posedge clk_sys);
  endtask

  task automatic expect_running(input string where);
    logic [31:0] status;
    read_reg(STATUS, status);
    if (status[1:0] !== {!high_selected, high_selected})
      fail($sformatf("%s: STATUS %h with RATE_SEL=%0d", where, status, high_selected));
    read_reg(CORE_STATUS, status);
    if (status[CORE_RATE] !== high_selected)
      fail($sformatf("%s: CORE_STATUS %h with RATE_SEL=%0d", where, status, high_selected));
  endtask

  // the new clock is held low when RATE_SEL is written, so the write times out and a core write waits in the gap
  int held_writes;

  task automatic held_switch_write(input bit high, input int index);
    held_switch = 1'b1;
    if (high)
      u_clk_hi.stop(1'b0);
    else
      u_clk_lo.stop(1'b0);
    u_apb.transfer(1'b1, RATE_SEL, {31'b0, high});
    if (!u_apb.error || u_apb.hung)
      fail($sformatf("RATE_SEL=%0d to a stopped clock ended with error %0d, hung %0d", high, u_apb.error, u_apb.hung));
    high_selected = high;
    fork
      write_random(index);
      begin
        repeat (60 + $urandom_range(100))
          @(posedge clk_sys);
        if (high)
          u_clk_hi.start();
        else
          u_clk_lo.start();
      end
    join
    held_writes++;
    check_writes("held switch");
    expect_running("held switch");
    write_reg(IRQ_STATUS, 32'h1F);
    held_switch = 1'b0;
  endtask

  // ADC_COUNT and CANC_COUNT against the strobes, with the ADC paused so that nothing is in flight
  longint strobes_base;
  longint captured_base;
  int     count_checks;
  longint sent_total;
  longint counted_total;
  longint last_sent;
  longint last_counted;

  task automatic check_counts(input string where);
    logic [31:0] adc_count;
    logic [31:0] canc_count;
    longint sent;
    longint pairs;
    u_adc.enable = 1'b0;
    #1500;
    read_reg(ADC_COUNT, adc_count);
    read_reg(CANC_COUNT, canc_count);
    sent = u_adc.strobes - strobes_base;
    pairs = closed_pairs + segment / 2;
    if (adc_count !== 32'(sent) || captured - captured_base != sent)
      fail($sformatf("%s: ADC_COUNT %0d, %0d strobes sent, %0d captured", where, adc_count, sent, captured - captured_base));
    if (canc_count !== 32'(pairs))
      fail($sformatf("%s: CANC_COUNT %0d, expected %0d", where, canc_count, pairs));
    count_checks++;
    last_sent = sent;
    last_counted = adc_count;
    $display("SWITCH COUNTS %s: %0d sent, %0d counted, %0d canceller samples, %0d expected", where, sent, adc_count,
             canc_count, pairs);
    u_adc.enable = 1'b1;
  endtask

  task automatic restart_counts();
    sent_total += last_sent;
    counted_total += last_counted;
    last_sent = 0;
    last_counted = 0;
    strobes_base = u_adc.strobes;
    captured_base = captured;
    closed_pairs = 0;
    segment = 0;
  endtask

  int back_to_back;

  initial begin
    logic [31:0] value;
    realtime release_time;
    failures = 0;
    writes_checked = 0;
    writes_made = 0;
    held_writes = 0;
    back_to_back = 0;
    count_checks = 0;
    sent_total = 0;
    counted_total = 0;
    last_sent = 0;
    last_counted = 0;
    high_selected = 1'b0;
    unchecked = '{0, 0, 0, 0};
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    trace = $fopen("ring_trace.txt", "w");
    $display("SWITCH PHASES clk_hi %0.3f ns, clk_lo %0.3f ns, clk_sys %0.3f ns", HI_PHASE_NS, LO_PHASE_NS, SYS_PHASE_NS);

    // power-up on clk_lo
    #300;
    rst_sys_n = 1'b1;
    #40;
    rst_core_n = 1'b1;
    do
      read_reg(STATUS, value);
    while (value[STATUS_CORE_RESET] !== 1'b0 && $realtime < 5000.0);
    judging = 1'b1;
    for (int tap = 0; tap < 16; tap++)
      write_reg(COEF_WINDOW + 12'(4 * tap), tap == 0 ? 32'h0000_2000 : 32'h0);
    u_adc.play_noise(120);
    restart_counts();
    write_reg(CTRL, TRAFFIC_CTRL);
    u_adc.enable = 1'b1;
    #2000;
    check_counts("start");

    // switches with a core write on either side of each, back to back pairs and held switches among them
    for (int n = 0; n < SWITCHES; n++) begin
      jitter();
      write_random(n % 4);
      select_rate(!high_selected, $sformatf("switch %0d", n));
      write_random((n + 1) % 4);
      check_writes($sformatf("switch %0d", n));
      expect_running($sformatf("switch %0d", n));
      if (n % 8 == 3) begin
        jitter();
        select_rate(!high_selected, $sformatf("first of pair %0d", n));
        select_rate(!high_selected, $sformatf("second of pair %0d", n));
        back_to_back++;
        expect_running($sformatf("pair %0d", n));
      end
      if (n % 25 == 12)
        held_switch_write(!high_selected, (n + 2) % 4);
      if (n % 10 == 9)
        check_counts($sformatf("after switch %0d", n));
    end
    check_counts("after the switches");

    // clk_hi stops while high, then both resets: the core must come back on clk_lo
    if (!high_selected)
      select_rate(1'b1, "before the stop");
    u_adc.enable = 1'b0;
    #2000;
    u_clk_hi.stop(1'b1);
    #500;
    if (adc_clk !== 1'b1)
      fail("core clock did not stop high with clk_hi");
    reset_phase = 1'b1;
    $fwrite(trace, "reset\n");
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    #(SYS_RESET_MIN_NS);
    rst_sys_n = 1'b1;
    #(CORE_RESET_MIN_NS - SYS_RESET_MIN_NS);
    rst_core_n = 1'b1;
    release_time = $realtime;
    high_selected = 1'b0;
    unchecked = '{0, 0, 0, 0};
    do
      read_reg(STATUS, value);
    while (value[STATUS_CORE_RESET] !== 1'b0 && $realtime < core_fall + 5000.0);
    expect_running("after the resets");
    if (source != LO)
      fail("core clock not on clk_lo after the resets");
    if (restart_rise < 0.0 || restart_rise - release_time > 4.0 * LO_PERIOD_NS + 0.001)
      fail($sformatf("core clock restarted %0.3f ns after the core reset", restart_rise - release_time));
    restart_counts();
    write_reg(CTRL, TRAFFIC_CTRL);
    u_adc.enable = 1'b1;
    write_random(0);
    write_random(3);
    check_writes("after the resets");
    #3000;
    check_counts("after the resets");
    if (source != LO)
      fail("core clock left clk_lo after the resets");
    u_clk_hi.start();
    u_adc.enable = 1'b0;
    #2000;
    $fclose(trace);

    $display("SWITCH SUMMARY switches_to_high %0d switches_to_low %0d back_to_back %0d held %0d", to_high, to_low,
             back_to_back, held_writes);
    $display("SWITCH SUMMARY shortest_high_ns %0.3f shortest_low_ns %0.3f longest_gap_ns %0.3f", shortest_high,
             shortest_low, longest_gap);
    $display("SWITCH SUMMARY boundary_strobes_to_high %0d boundary_strobes_to_low %0d", boundary_strobes[HI],
             boundary_strobes[LO]);
    $display("SWITCH SUMMARY request_phases_hi %0d request_phases_lo %0d restart_ns %0.3f", $countones(hi_phases),
             $countones(lo_phases), restart_rise - release_time);
    $display("SWITCH SUMMARY samples_sent %0d samples_counted %0d count_checks %0d", sent_total + last_sent,
             counted_total + last_counted, count_checks);
    $display("SWITCH SUMMARY writes_made %0d writes_checked %0d", writes_made, writes_checked);
    $display("SWITCH DONE %0.1f us, %0d failures", $realtime / 1000.0, failures);
    $finish;
  end

endmodule
