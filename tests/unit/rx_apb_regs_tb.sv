module rx_apb_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HI_HALF    = 6.25;
  localparam realtime LO_HALF    = 15.625;
  localparam realtime SYS_HALF   = 10.4165;
  localparam realtime SYS_PERIOD = 2.0 * SYS_HALF;

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] RATE_SEL     = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] FRAME_STATUS = 12'h014;
  localparam logic [11:0] FRAME_POP    = 12'h018;
  localparam logic [11:0] CTRL         = 12'h100;
  localparam logic [11:0] CMD          = 12'h104;
  localparam logic [11:0] SEARCH       = 12'h108;
  localparam logic [11:0] SEARCH2      = 12'h10C;
  localparam logic [11:0] MON          = 12'h110;
  localparam logic [11:0] CONV         = 12'h114;
  localparam logic [11:0] CANC_COUNT   = 12'h118;
  localparam logic [11:0] ADC_COUNT    = 12'h11C;
  localparam logic [11:0] DROP_COUNT   = 12'h120;
  localparam logic [11:0] CORE_STATUS  = 12'h124;
  localparam logic [11:0] DESC         = 12'h140;
  localparam logic [11:0] COEFFICIENT  = 12'h400;
  localparam logic [11:0] ENERGY       = 12'h800;
  localparam logic [11:0] FRAME        = 12'hC00;

  localparam logic [31:0] CANC_VALUE  = 32'h1357_9BDF;
  localparam logic [31:0] ADC_VALUE   = 32'h2468_ACE0;
  localparam logic [23:0] WRITE_VALUE = 24'hA5C3_96;

  // clocks and resets
  logic clk_hi;
  logic clk_lo;
  logic clk_sys;
  logic hi_running;
  logic lo_running;
  logic rst_core_n;
  logic rst_sys_n;

  // APB
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  // block internals as in the top
  logic        core_clk;
  logic        sys_clk;
  logic        core_rst_n;
  logic        sys_rst_n;
  logic        core_rst_sys_n;
  logic        core_rst_early_n;
  logic        rate_sel;
  logic        rate_hi_sys;
  logic        rate_lo_sys;
  logic        running_rate;
  logic        rate_change;
  logic        ctrl_rx_en;
  logic        ctrl_mon_en;
  logic        ctrl_research_en;
  logic [3:0]  ctrl_channel;
  logic [1:0]  ctrl_adapt;
  logic [3:0]  ctrl_mu_shift;
  logic        cmd_load;
  logic        cmd_research;
  logic        cmd_clear;
  logic        channel_change;
  logic [9:0]  live_threshold;
  logic [9:0]  re_threshold;
  logic [12:0] re_sum;
  logic [3:0]  sample_shift;
  logic [3:0]  chip_shift;
  logic [2:0]  mon_burst;
  logic [2:0]  mon_margin;
  logic [11:0] conv_min;
  logic [3:0]  conv_shift;
  logic        converged;
  logic        converged_flag;
  logic        loading;
  logic        research_active;
  logic        live_locked;
  logic [15:0] drop_count;
  logic [2:0]  desc_select;
  logic [31:0] desc_rdata;
  logic        coef_apb_en;
  logic        coef_apb_we;
  logic [7:0]  coef_apb_addr;
  logic [31:0] coef_apb_wdata;
  logic [31:0] coef_apb_rdata;
  logic        coef_rd_en;
  logic [7:0]  coef_rd_addr;
  logic [31:0] coef_rd_data;
  logic        energy_en;
  logic [7:0]  energy_addr;
  logic [31:0] energy_wdata;
  logic [31:0] energy_rdata;
  logic        energy_apb_en;
  logic [7:0]  energy_apb_addr;
  logic [31:0] energy_apb_rdata;
  logic        frame_wr_en;
  logic [9:0]  frame_wr_addr;
  logic [7:0]  frame_wr_data;
  logic        frame_apb_en;
  logic [9:0]  frame_apb_addr;
  logic [7:0]  frame_apb_rdata;
  logic        slot_free;
  logic [2:0]  slot_index;
  logic        slot_claim;
  logic        slot_commit;
  logic        slot_abort;
  logic [31:0] slot_descriptor;
  logic        frame_dropped;
  logic        frame_pop;
  logic [3:0]  frame_wr_count;
  logic [3:0]  frame_rd_count;
  logic [3:0]  frame_pending;
  logic [2:0]  frame_head;
  logic        drop_event_sys;

  // bench state
  int          failures;
  int          seed;
  int          load_pulses;
  int          research_pulses;
  int          clear_pulses;
  int          channel_pulses;
  int          waits;
  logic [31:0] read_value;
  logic        error;
  logic [31:0] expected_ctrl;
  logic        cut;
  logic        completed;
  realtime     cut_time;
  realtime     closing_edge;

  rx_clock_ctrl u_clock_ctrl (
    .clk_hi           (clk_hi),
    .clk_lo           (clk_lo),
    .clk_sys          (clk_sys),
    .clk_scan         (1'b0),
    .test_mode        (1'b0),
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

  rx_apb_regs dut (
    .sys_clk          (sys_clk),
    .sys_rst_n        (sys_rst_n),
    .sys_core_rst_n   (core_rst_sys_n),
    .core_rst_early_n (core_rst_early_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .rate_sel         (rate_sel),
    .rate_hi          (rate_hi_sys),
    .rate_lo          (rate_lo_sys),
    .coef_en          (coef_apb_en),
    .coef_we          (coef_apb_we),
    .coef_addr        (coef_apb_addr),
    .coef_wdata       (coef_apb_wdata),
    .coef_rdata       (coef_apb_rdata),
    .energy_en        (energy_apb_en),
    .energy_addr      (energy_apb_addr),
    .energy_rdata     (energy_apb_rdata),
    .frame_en         (frame_apb_en),
    .frame_addr       (frame_apb_addr),
    .frame_rdata      (frame_apb_rdata),
    .frame_pop        (frame_pop),
    .frame_wr_count   (frame_wr_count),
    .frame_rd_count   (frame_rd_count),
    .frame_pending    (frame_pending),
    .frame_head       (frame_head),
    .drop_event       (drop_event_sys),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctrl_rx_en       (ctrl_rx_en),
    .ctrl_mon_en      (ctrl_mon_en),
    .ctrl_research_en (ctrl_research_en),
    .ctrl_channel     (ctrl_channel),
    .ctrl_adapt       (ctrl_adapt),
    .ctrl_mu_shift    (ctrl_mu_shift),
    .cmd_load         (cmd_load),
    .cmd_research     (cmd_research),
    .cmd_clear        (cmd_clear),
    .channel_change   (channel_change),
    .live_threshold   (live_threshold),
    .re_threshold     (re_threshold),
    .re_sum           (re_sum),
    .sample_shift     (sample_shift),
    .chip_shift       (chip_shift),
    .mon_burst        (mon_burst),
    .mon_margin       (mon_margin),
    .conv_min         (conv_min),
    .conv_shift       (conv_shift),
    .canc_count       (CANC_VALUE),
    .adc_count        (ADC_VALUE),
    .drop_count       (drop_count),
    .converged        (converged),
    .converged_flag   (converged_flag),
    .loading          (loading),
    .research_active  (research_active),
    .live_locked      (live_locked),
    .running_rate     (running_rate),
    .write_count      (WRITE_VALUE),
    .desc_select      (desc_select),
    .desc_rdata       (desc_rdata)
  );

  rx_frame_ctrl u_frame_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .slot_claim      (slot_claim),
    .slot_commit     (slot_commit),
    .slot_abort      (slot_abort),
    .slot_descriptor (slot_descriptor),
    .frame_dropped   (frame_dropped),
    .clear_counts    (cmd_clear),
    .slot_free       (slot_free),
    .slot_index      (slot_index),
    .drop_count      (drop_count),
    .desc_select     (desc_select),
    .desc_rdata      (desc_rdata),
    .sys_clk         (sys_clk),
    .sys_core_rst_n  (core_rst_sys_n),
    .pop             (frame_pop),
    .wr_count        (frame_wr_count),
    .rd_count        (frame_rd_count),
    .pending         (frame_pending),
    .head            (frame_head),
    .drop_event      (drop_event_sys)
  );

  rx_sram_256x32 u_coef_ram (
    .scan_en (1'b0),
    .clk0   (sys_clk),
    .en0    (coef_apb_en),
    .we0    (coef_apb_we),
    .addr0  (coef_apb_addr),
    .wdata0 (coef_apb_wdata),
    .rdata0 (coef_apb_rdata),
    .clk1   (core_clk),
    .en1    (coef_rd_en),
    .addr1  (coef_rd_addr),
    .rdata1 (coef_rd_data)
  );

  rx_sram_256x32 u_energy_ram (
    .scan_en (1'b0),
    .clk0   (core_clk),
    .en0    (energy_en),
    .we0    (1'b1),
    .addr0  (energy_addr),
    .wdata0 (energy_wdata),
    .rdata0 (),
    .clk1   (sys_clk),
    .en1    (energy_apb_en),
    .addr1  (energy_apb_addr),
    .rdata1 (energy_apb_rdata)
  );

  rx_sram_1024x8 u_frame_ram (
    .scan_en (1'b0),
    .clk0   (core_clk),
    .en0    (frame_wr_en),
    .addr0  (frame_wr_addr),
    .wdata0 (frame_wr_data),
    .clk1   (sys_clk),
    .en1    (frame_apb_en),
    .addr1  (frame_apb_addr),
    .rdata1 (frame_apb_rdata)
  );

  // sources, each can stop
  initial begin
    clk_hi = 1'b0;
    #(2.9);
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
    #(4.3);
    forever begin
      #(SYS_HALF);
      clk_sys = !clk_sys;
    end
  end

  // core pulses
  always @(posedge core_clk) begin
    if (cmd_load === 1'b1) begin
      load_pulses++;
    end
    if (cmd_research === 1'b1) begin
      research_pulses++;
    end
    if (cmd_clear === 1'b1) begin
      clear_pulses++;
    end
    if (channel_change === 1'b1) begin
      channel_pulses++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // APB master, driven on the falling edge of clk_sys
  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                            output logic [31:0] result, output logic slave_error, output int wait_states);
    int limit;
    @(negedge clk_sys);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge clk_sys);
    apb_penable = 1'b1;
    wait_states = 0;
    limit       = 4000;
    while (apb_pready !== 1'b1 && limit > 0) begin
      @(negedge clk_sys);
      wait_states++;
      limit--;
    end
    check(limit > 0, $sformatf("no PREADY for 0x%03h", address));
    result      = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge clk_sys);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = $urandom;
    apb_pwdata  = $urandom;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(address, 1'b1, data, read_value, error, waits);
    check(error === 1'b0, $sformatf("PSLVERR writing 0x%03h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    apb_access(address, 1'b0, 32'h0, read_value, error, waits);
    check(error === 1'b0, $sformatf("PSLVERR reading 0x%03h", address));
    check(read_value === expected, $sformatf("0x%03h read 0x%08h, expected 0x%08h", address, read_value, expected));
  endtask

  task automatic expect_error(input logic [11:0] address, input logic write, input int max_waits);
    apb_access(address, write, $urandom, read_value, error, waits);
    check(error === 1'b1, $sformatf("no PSLVERR at 0x%03h", address));
    check(write || read_value === 32'h0, $sformatf("failed read of 0x%03h returned 0x%08h", address, read_value));
    check(waits <= max_waits, $sformatf("failed access of 0x%03h took %0d waits", address, waits));
  endtask

  task automatic read_frame_status(output logic [31:0] status);
    apb_access(FRAME_STATUS, 1'b0, 32'h0, status, error, waits);
    check(error === 1'b0, "PSLVERR reading FRAME_STATUS");
  endtask

  // the core reset at its shortest, asserted the given tenths of a period after the next falling clk_sys edge
  task automatic pulse_core_reset(input int tenths);
    @(negedge clk_sys);
    #(tenths * SYS_PERIOD / 10.0);
    rst_core_n = 1'b0;
    #(62.5);
    rst_core_n = 1'b1;
  endtask

  task automatic sys_cycles(input int count);
    repeat (count) @(negedge clk_sys);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // core side of the frame store
  task automatic publish(input logic [31:0] descriptor, input logic [7:0] first_byte);
    @(negedge core_clk);
    check(slot_free === 1'b1, "no free slot to publish into");
    slot_claim = 1'b1;
    @(negedge core_clk);
    slot_claim = 1'b0;
    for (int index = 0; index < 8; index++) begin
      frame_wr_en   = 1'b1;
      frame_wr_addr = {slot_index, 7'(index)};
      frame_wr_data = first_byte + 8'(index);
      @(negedge core_clk);
    end
    frame_wr_en     = 1'b0;
    slot_commit     = 1'b1;
    slot_descriptor = descriptor;
    @(negedge core_clk);
    slot_commit = 1'b0;
  endtask

  task automatic drop_frame;
    @(negedge core_clk);
    frame_dropped = 1'b1;
    @(negedge core_clk);
    frame_dropped = 1'b0;
  endtask

  task automatic write_energy(input logic [7:0] address, input logic [31:0] data);
    @(negedge core_clk);
    energy_en    = 1'b1;
    energy_addr  = address;
    energy_wdata = data;
    @(negedge core_clk);
    energy_en = 1'b0;
  endtask

  task automatic read_coefficient(input logic [7:0] address, output logic [31:0] data);
    @(negedge core_clk);
    coef_rd_en   = 1'b1;
    coef_rd_addr = address;
    @(negedge core_clk);
    coef_rd_en = 1'b0;
    @(negedge core_clk);
    data = coef_rd_data;
  endtask

  task automatic pulse_converged;
    @(negedge core_clk);
    converged = 1'b1;
    @(negedge core_clk);
    converged = 1'b0;
  endtask

  task automatic switch_rate(input logic high);
    apb_access(RATE_SEL, 1'b1, {31'd0, high}, read_value, error, waits);
    check(error === 1'b0, "PSLVERR on a rate switch");
    check((high ? rate_hi_sys : rate_lo_sys) === 1'b1, "rate switch ended before the clock ran");
  endtask

  // every register at its reset value
  task automatic check_reset_values(input logic [31:0] status);
    expect_read(ID, 32'h5052_5831);
    expect_read(RATE_SEL, 32'h0);
    expect_read(STATUS, status);
    expect_read(IRQ_STATUS, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(FRAME_STATUS, 32'h0);
    expect_read(FRAME_POP, 32'h0);
    expect_read(CTRL, 32'h0000_4106);
    expect_read(CMD, 32'h0);
    expect_read(SEARCH, 32'h0064_0082);
    expect_read(SEARCH2, 32'h0805_0258);
    expect_read(MON, 32'h0000_0026);
    expect_read(CONV, 32'h0002_0200);
    expect_read(CANC_COUNT, CANC_VALUE);
    expect_read(ADC_COUNT, ADC_VALUE);
    expect_read(DROP_COUNT, 32'h0);
    expect_read(CORE_STATUS, {WRITE_VALUE, 8'h00});
    for (int slot = 0; slot < 8; slot++) begin
      expect_read(DESC + 12'(4 * slot), 32'h0);
    end
  endtask

  // core accesses and their wait states at the running rate
  task automatic core_round_trip(input string label, input int fewest, input int most);
    int          longest;
    int          shortest;
    logic [31:0] value;
    longest  = 0;
    shortest = 1000;
    for (int index = 0; index < 24; index++) begin
      value = $urandom & 32'h0000_0307;
      apb_access(CTRL, 1'b1, value | (expected_ctrl & 32'h0000_F0F0), read_value, error, waits);
      check(error === 1'b0, "PSLVERR on a core write");
      expected_ctrl = value | (expected_ctrl & 32'h0000_F0F0);
      longest  = waits > longest ? waits : longest;
      shortest = waits < shortest ? waits : shortest;
      apb_access(CTRL, 1'b0, 32'h0, read_value, error, waits);
      check(error === 1'b0 && read_value === expected_ctrl, "core write and read back");
      longest  = waits > longest ? waits : longest;
      shortest = waits < shortest ? waits : shortest;
    end
    $display("core access %s: %0d to %0d wait states", label, shortest, longest);
    check(shortest >= fewest && longest <= most, $sformatf("core wait states at %s out of range", label));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] old_status;
    logic [31:0] new_status;
    int          pulses_before;
    int          taken;
    int          free_slots;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures        = 0;
    load_pulses     = 0;
    research_pulses = 0;
    clear_pulses    = 0;
    channel_pulses  = 0;
    hi_running      = 1'b1;
    lo_running      = 1'b1;
    apb_paddr       = 12'h0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_pwdata      = 32'h0;
    converged       = 1'b0;
    converged_flag  = 1'b0;
    loading         = 1'b0;
    research_active = 1'b0;
    live_locked     = 1'b0;
    slot_claim      = 1'b0;
    slot_commit     = 1'b0;
    slot_abort      = 1'b0;
    slot_descriptor = 32'h0;
    frame_dropped   = 1'b0;
    frame_wr_en     = 1'b0;
    frame_wr_addr   = 10'h0;
    frame_wr_data   = 8'h0;
    energy_en       = 1'b0;
    energy_addr     = 8'h0;
    energy_wdata    = 32'h0;
    coef_rd_en      = 1'b0;
    coef_rd_addr    = 8'h0;
    expected_ctrl   = 32'h0000_4106;

    // no transfer is accepted in reset, and one in its first cycle after it is served
    rst_core_n = 1'b0;
    rst_sys_n  = 1'b0;
    @(negedge clk_sys);
    apb_paddr   = ID;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    repeat (4) begin
      @(negedge clk_sys);
      apb_penable = 1'b1;
      check(apb_pready === 1'b0, "PREADY in reset");
    end
    rst_core_n = 1'b1;
    rst_sys_n  = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 10) begin
      @(negedge clk_sys);
      waits++;
    end
    check(apb_pready === 1'b1 && apb_prdata === 32'h5052_5831, "transfer held across the reset release");
    @(negedge clk_sys);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    wait (core_rst_n === 1'b1);
    sys_cycles(4);

    $display("reset values");
    check_reset_values(32'h2);

    // read-write registers
    $display("read and write");
    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      apb_write(IRQ_ENABLE, value);
      // the five enables and FRAME_LEVEL in bits 10:8
      expect_read(IRQ_ENABLE, value & 32'h71F);
      value = $urandom;
      apb_write(SEARCH, value);
      expect_read(SEARCH, value & 32'h03FF_03FF);
      check(live_threshold === value[9:0] && re_threshold === value[25:16], "SEARCH fields");
      value = $urandom;
      apb_write(SEARCH2, value);
      expect_read(SEARCH2, value & 32'h0F0F_1FFF);
      check(re_sum === value[12:0] && sample_shift === value[19:16] && chip_shift === value[27:24], "SEARCH2 fields");
      value = $urandom;
      apb_write(MON, value);
      expect_read(MON, value & 32'h77);
      check(mon_burst === value[2:0] && mon_margin === value[6:4], "MON fields");
      value = $urandom;
      apb_write(CONV, value);
      expect_read(CONV, value & 32'h000F_0FFF);
      check(conv_min === value[11:0] && conv_shift === value[19:16], "CONV fields");
      value = $urandom;
      pulses_before = channel_pulses;
      apb_write(CTRL, value);
      expect_read(CTRL, value & 32'h0000_F3F7);
      expected_ctrl = value & 32'h0000_F3F7;
      check(ctrl_rx_en === value[0] && ctrl_mon_en === value[1] && ctrl_research_en === value[2], "CTRL enables");
      check(ctrl_channel === value[7:4] && ctrl_adapt === value[9:8] && ctrl_mu_shift === value[15:12], "CTRL fields");
    end
    apb_write(IRQ_ENABLE, 32'h0);

    // writes to read-only registers are ignored without error
    apb_write(ID, 32'hFFFF_FFFF);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(FRAME_STATUS, 32'hFFFF_FFFF);
    apb_write(CANC_COUNT, 32'hFFFF_FFFF);
    apb_write(ADC_COUNT, 32'hFFFF_FFFF);
    apb_write(DROP_COUNT, 32'hFFFF_FFFF);
    apb_write(CORE_STATUS, 32'hFFFF_FFFF);
    apb_write(DESC + 12'd8, 32'hFFFF_FFFF);
    apb_write(ENERGY + 12'd16, 32'hFFFF_FFFF);
    apb_write(FRAME + 12'd16, 32'hFFFF_FFFF);
    expect_read(ID, 32'h5052_5831);
    expect_read(STATUS, 32'h2);
    expect_read(FRAME_STATUS, 32'h0);
    expect_read(CANC_COUNT, CANC_VALUE);
    expect_read(ADC_COUNT, ADC_VALUE);
    expect_read(DROP_COUNT, 32'h0);
    expect_read(CORE_STATUS, {WRITE_VALUE, 8'h00});
    expect_read(DESC + 12'd8, 32'h0);

    // status inputs reach CORE_STATUS
    @(negedge core_clk);
    converged_flag  = 1'b1;
    research_active = 1'b1;
    expect_read(CORE_STATUS, {WRITE_VALUE, 8'h05});
    @(negedge core_clk);
    converged_flag  = 1'b0;
    research_active = 1'b0;
    loading         = 1'b1;
    live_locked     = 1'b1;
    expect_read(CORE_STATUS, {WRITE_VALUE, 8'h0A});
    loading     = 1'b0;
    live_locked = 1'b0;

    // command pulses and channel changes
    $display("commands");
    pulses_before = channel_pulses;
    apb_write(CTRL, expected_ctrl);
    core_cycles(4);
    check(channel_pulses == pulses_before, "channel change without a new channel");
    apb_write(CTRL, expected_ctrl ^ 32'h0000_0050);
    expected_ctrl = expected_ctrl ^ 32'h0000_0050;
    core_cycles(4);
    check(channel_pulses == pulses_before + 1, "no channel change pulse");
    apb_write(CMD, 32'h1);
    apb_write(CMD, 32'h2);
    apb_write(CMD, 32'h4);
    apb_write(CMD, 32'hFFFF_FFF8);
    apb_write(CMD, 32'h7);
    core_cycles(4);
    check(load_pulses == 2 && research_pulses == 2 && clear_pulses == 2, "command pulses");
    expect_read(CMD, 32'h0);

    // unmapped addresses
    $display("unmapped");
    expect_error(12'h01C, 1'b0, 0);
    expect_error(12'h020, 1'b1, 0);
    expect_error(12'h0FC, 1'b0, 0);
    expect_error(12'h128, 1'b1, 0);
    expect_error(12'h12C, 1'b0, 0);
    expect_error(12'h13C, 1'b0, 0);
    expect_error(12'h160, 1'b1, 0);
    expect_error(12'h200, 1'b0, 0);
    expect_error(12'h3FC, 1'b1, 0);
    expect_read(CTRL, expected_ctrl);
    expect_read(IRQ_ENABLE, 32'h0);

    // core accesses at both rates
    $display("core accesses");
    core_round_trip("32 MHz", 4, 20);
    switch_rate(1'b1);
    expect_read(STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h4);
    apb_write(IRQ_STATUS, 32'h4);
    expect_read(IRQ_STATUS, 32'h0);
    core_round_trip("80 MHz", 4, 12);
    switch_rate(1'b1);
    expect_read(IRQ_STATUS, 32'h0);
    switch_rate(1'b0);
    expect_read(STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h4);
    apb_write(IRQ_STATUS, 32'h1F);
    for (int index = 0; index < 6; index++) begin
      switch_rate(1'b1);
      core_round_trip("80 MHz", 4, 12);
      switch_rate(1'b0);
    end
    apb_write(IRQ_STATUS, 32'h1F);

    // windows
    $display("windows");
    for (int index = 0; index < 16; index++) begin
      value = $urandom;
      apb_access(COEFFICIENT + 12'(index * 68), 1'b1, value, read_value, error, waits);
      check(error === 1'b0 && waits == 0, "coefficient write");
      apb_access(COEFFICIENT + 12'(index * 68), 1'b0, 32'h0, read_value, error, waits);
      check(error === 1'b0 && read_value === value, "coefficient read back");
      check(waits == 2, $sformatf("coefficient read took %0d waits", waits));
      read_coefficient(8'(index * 17), read_value);
      check(read_value === value, "coefficient seen by the core port");
    end
    for (int index = 0; index < 8; index++) begin
      value = $urandom;
      write_energy(8'(index * 31), value);
      apb_access(ENERGY + 12'(index * 124), 1'b0, 32'h0, read_value, error, waits);
      check(error === 1'b0 && read_value === value && waits == 2, "energy window read");
    end

    // frames
    $display("frames");
    apb_write(IRQ_ENABLE, 32'h1);
    check(irq === 1'b0, "irq without a frame");
    publish(32'h0000_1234, 8'h10);
    publish(32'h8000_5678, 8'h20);
    publish(32'h4000_9ABC, 8'h30);
    sys_cycles(4);
    expect_read(FRAME_STATUS, 32'h0000_0303);
    expect_read(IRQ_STATUS, 32'h1);
    check(irq === 1'b1, "no irq for a waiting frame");
    expect_read(DESC + 12'd0, 32'h8000_1234);
    expect_read(DESC + 12'd4, 32'h8000_5678);
    expect_read(DESC + 12'd8, 32'hC000_9ABC);
    apb_access(FRAME + 12'd4, 1'b0, 32'h0, read_value, error, waits);
    check(error === 1'b0 && read_value === 32'h1716_1514, $sformatf("frame word read 0x%08h", read_value));
    check(waits == 5, $sformatf("frame window read took %0d waits", waits));
    expect_read(FRAME + 12'h080, 32'h2322_2120);
    expect_read(FRAME + 12'h104, 32'h3736_3534);
    apb_write(FRAME_POP, 32'h1);
    expect_read(FRAME_STATUS, 32'h0000_1213);
    apb_write(FRAME_POP, 32'h0);
    expect_read(FRAME_STATUS, 32'h0000_1213);
    apb_write(FRAME_POP, 32'h1);
    apb_write(FRAME_POP, 32'h1);
    expect_read(FRAME_STATUS, 32'h0000_3033);
    apb_write(FRAME_POP, 32'h1);
    expect_read(FRAME_STATUS, 32'h0000_3033);
    expect_read(IRQ_STATUS, 32'h0);
    check(irq === 1'b0, "irq after every frame was popped");

    // every slot full, then a drop
    for (int index = 0; index < 8; index++) begin
      publish(32'h0000_0100 + index, 8'h40 + 8'(index * 8));
    end
    core_cycles(8);
    check(slot_free === 1'b0, "slot free with eight frames waiting");
    expect_read(FRAME_STATUS, 32'h0000_383B);
    apb_write(IRQ_ENABLE, 32'h2);
    drop_frame;
    sys_cycles(6);
    expect_read(IRQ_STATUS, 32'h3);
    check(irq === 1'b1, "no irq for a drop");
    expect_read(DROP_COUNT, 32'h1);
    apb_write(IRQ_STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h1);
    apb_write(CMD, 32'h4);
    expect_read(DROP_COUNT, 32'h0);
    for (int index = 0; index < 8; index++) begin
      expect_read(DESC + 12'(4 * ((3 + index) % 8)), 32'h8000_0100 + index);
      apb_write(FRAME_POP, 32'h1);
    end
    expect_read(FRAME_STATUS, 32'h0000_30BB);
    core_cycles(6);
    check(slot_free === 1'b1 && slot_index === 3'd3, "slot after every pop");
    @(negedge core_clk);
    slot_claim = 1'b1;
    @(negedge core_clk);
    slot_claim = 1'b0;
    expect_read(DESC + 12'd12, 32'h0000_0100);
    check(slot_free === 1'b0, "slot free while a frame is claimed");
    @(negedge core_clk);
    slot_abort = 1'b1;
    @(negedge core_clk);
    slot_abort = 1'b0;
    check(slot_free === 1'b1, "slot not released by an abort");

    // convergence interrupt
    $display("interrupt");
    apb_write(IRQ_ENABLE, 32'h8);
    pulse_converged;
    sys_cycles(6);
    expect_read(IRQ_STATUS, 32'h8);
    check(irq === 1'b1, "no irq for convergence");
    apb_write(IRQ_STATUS, 32'h8);
    sys_cycles(2);
    check(irq === 1'b0, "irq after the flag was cleared");
    pulse_converged;
    pulse_converged;
    sys_cycles(8);
    expect_read(IRQ_STATUS, 32'h8);
    apb_write(IRQ_STATUS, 32'h8);
    apb_write(IRQ_ENABLE, 32'h0);

    // time limit and pending access
    $display("time limit");
    lo_running = 1'b0;
    sys_cycles(8);
    apb_access(CTRL, 1'b1, expected_ctrl ^ 32'h1, read_value, error, waits);
    check(error === 1'b1 && waits >= 255 && waits <= 260, $sformatf("time limit after %0d waits", waits));
    expect_read(STATUS, 32'h8 | 32'h2);
    expect_read(IRQ_STATUS, 32'h10);
    expect_error(CTRL, 1'b0, 1);
    expect_error(SEARCH, 1'b1, 1);
    expect_read(ID, 32'h5052_5831);
    lo_running = 1'b1;
    sys_cycles(20);
    expect_read(STATUS, 32'h2);
    expected_ctrl = expected_ctrl ^ 32'h1;
    expect_read(CTRL, expected_ctrl);
    apb_write(IRQ_STATUS, 32'h10);

    // a rate switch that runs out of time completes when its clock starts
    hi_running = 1'b0;
    apb_access(RATE_SEL, 1'b1, 32'h1, read_value, error, waits);
    check(error === 1'b1 && waits >= 255 && waits <= 260, "rate switch time limit");
    expect_read(RATE_SEL, 32'h1);
    expect_read(STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h10);
    hi_running = 1'b1;
    sys_cycles(20);
    expect_read(STATUS, 32'h1);
    core_round_trip("80 MHz", 4, 12);
    switch_rate(1'b0);
    apb_write(IRQ_STATUS, 32'h1F);

    // core reset
    $display("core reset");
    apb_write(IRQ_ENABLE, 32'h1E);
    publish(32'h0000_0777, 8'h00);
    switch_rate(1'b1);
    rst_core_n = 1'b0;
    sys_cycles(1);
    expect_read(STATUS, 32'h4);
    expect_error(CTRL, 1'b0, 0);
    expect_error(DESC, 1'b0, 0);
    expect_error(SEARCH, 1'b1, 0);
    expect_error(RATE_SEL, 1'b1, 0);
    expect_read(RATE_SEL, 32'h0);
    expect_read(FRAME_STATUS, 32'h0);
    expect_read(IRQ_ENABLE, 32'h1E);
    rst_core_n = 1'b1;
    wait (core_rst_sys_n === 1'b1);
    apb_access(CTRL, 1'b0, 32'h0, read_value, error, waits);
    check(error === 1'b0 && read_value === 32'h0000_4106, "first core access after the core reset");
    expected_ctrl = 32'h0000_4106;
    expect_read(STATUS, 32'h2);
    expect_read(FRAME_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h4);
    expect_read(IRQ_ENABLE, 32'h1E);
    apb_write(IRQ_STATUS, 32'h1F);
    apb_write(IRQ_ENABLE, 32'h0);

    // a core reset at every tenth of a period as an access or a switch arrives, and later while it waits
    lo_running = 1'b0;
    for (int tenth = 0; tenth < 40; tenth++) begin
      for (int write = 0; write < 2; write++) begin
        fork
          begin
            apb_access(write == 1 ? SEARCH : CTRL, 1'(write), 32'h0155_0133, read_value, error, waits);
            check(error === 1'b1 && waits < 255 && (write == 1 || read_value === 32'h0),
                  $sformatf("core access cut by a core reset at %0d tenths: PSLVERR %b after %0d waits, read 0x%08h",
                            tenth, error, waits, read_value));
          end
          pulse_core_reset(tenth < 30 ? tenth : 370 + tenth);
        join
        lo_running = 1'b1;
        wait (core_rst_sys_n === 1'b1);
        sys_cycles(20);
        expect_read(SEARCH, 32'h0064_0082);
        expect_read(STATUS, 32'h2);
        expect_read(IRQ_STATUS, 32'h0);
        lo_running = 1'b0;
      end
    end
    lo_running = 1'b1;
    hi_running = 1'b0;
    for (int tenth = 0; tenth < 40; tenth++) begin
      fork
        begin
          apb_access(RATE_SEL, 1'b1, 32'h1, read_value, error, waits);
          check(error === 1'b1 && waits < 255,
                $sformatf("switch cut by a core reset at %0d tenths: PSLVERR %b after %0d waits", tenth, error, waits));
        end
        pulse_core_reset(tenth < 30 ? tenth : 370 + tenth);
      join
      expect_read(RATE_SEL, 32'h0);
      wait (core_rst_sys_n === 1'b1);
      sys_cycles(20);
      expect_read(RATE_SEL, 32'h0);
      expect_read(STATUS, 32'h2);
      expect_read(IRQ_STATUS, 32'h0);
    end
    hi_running = 1'b1;
    apb_write(IRQ_STATUS, 32'h1F);

    // clk_sys reset alone
    $display("clk_sys reset");
    switch_rate(1'b1);
    apb_write(CTRL, 32'h0000_7351);
    expected_ctrl = 32'h0000_7351;
    publish(32'h0000_0888, 8'h00);
    apb_write(IRQ_ENABLE, 32'h1F);
    apb_write(COEFFICIENT + 12'h3C, 32'h5A5A_0F0F);
    sys_cycles(4);
    @(negedge clk_sys);
    apb_paddr  = COEFFICIENT + 12'h3C;
    apb_pwrite = 1'b1;
    apb_pwdata = 32'h0;
    apb_psel   = 1'b1;
    rst_sys_n  = 1'b0;
    repeat (3) begin
      @(negedge clk_sys);
      apb_penable = 1'b1;
      check(apb_pready === 1'b0, "PREADY in the clk_sys reset");
      check(running_rate === 1'b1, "core clock changed by the clk_sys reset");
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    rst_sys_n   = 1'b1;
    wait (sys_rst_n === 1'b1);
    expect_read(ID, 32'h5052_5831);
    expect_read(RATE_SEL, 32'h1);
    expect_read(STATUS, 32'h1);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(IRQ_STATUS, 32'h1);
    expect_read(FRAME_STATUS, 32'h0000_0101);
    expect_read(CTRL, 32'h0000_7351);
    expect_read(COEFFICIENT + 12'h3C, 32'h5A5A_0F0F);

    // a clk_sys reset while the core clock is stopped with its acknowledge raised
    switch_rate(1'b0);
    fork
      apb_access(CTRL, 1'b0, 32'h0, read_value, error, waits);
      begin
        @(posedge apb_pready);
        lo_running = 1'b0;
      end
    join
    rst_sys_n = 1'b0;
    #(41.7);
    rst_sys_n = 1'b1;
    wait (sys_rst_n === 1'b1);
    fork
      begin
        apb_access(SEARCH, 1'b1, 32'h0155_0133, read_value, error, waits);
        check(error === 1'b0, "core write after a clk_sys reset with the core clock stopped");
      end
      begin
        sys_cycles(60);
        lo_running = 1'b1;
      end
    join
    expect_read(SEARCH, 32'h0155_0133);
    apb_write(SEARCH, 32'h0064_0082);
    switch_rate(1'b1);

    // a clk_sys reset in every cycle of a core access
    for (int delay = 0; delay < 24; delay++) begin
      fork
        begin
          apb_access(SEARCH, 1'b1, 32'h0100_0000 + delay, read_value, error, waits);
        end
        begin
          sys_cycles(1 + delay / 2);
          #(delay % 2 == 1 ? 5.0 : 0.0);
          rst_sys_n = 1'b0;
          #(41.7);
          rst_sys_n = 1'b1;
        end
      join
      apb_write(MON, 32'h0000_0013 + delay);
      expect_read(MON, (32'h0000_0013 + delay) & 32'h77);
      apb_access(SEARCH, 1'b0, 32'h0, read_value, error, waits);
      check(error === 1'b0 && (read_value === (32'h0100_0000 + delay) || read_value === 32'h0064_0082
), $sformatf("SEARCH 0x%08h after a cut-off write", read_value));
      apb_write(SEARCH, 32'h0064_0082);
    end
    switch_rate(1'b0);

    // a clk_sys reset at every tenth of a period across a FRAME_POP write with frames waiting
    $display("FRAME_POP cut by a clk_sys reset");
    taken = 0;
    for (int tenth = 0; tenth < 25; tenth++) begin
      read_frame_status(old_status);
      while (old_status[11:8] < 4'd2) begin
        publish(32'h0000_0A00 + tenth, 8'h80);
        sys_cycles(4);
        read_frame_status(old_status);
      end
      cut       = 1'b0;
      completed = 1'b0;
      fork
        begin
          @(negedge clk_sys);
          apb_paddr   = FRAME_POP;
          apb_pwrite  = 1'b1;
          apb_pwdata  = 32'h1;
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          @(negedge clk_sys);
          if (!cut) begin
            apb_penable = 1'b1;
            while (!cut && apb_pready !== 1'b1) begin
              @(negedge clk_sys);
            end
            if (!cut) begin
              @(posedge clk_sys);
              closing_edge = $realtime;
              @(negedge clk_sys);
              completed = 1'b1;
            end
          end
          // the master leaves the bus idle before the reset is released
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
        end
        begin
          @(negedge clk_sys);
          #(tenth * SYS_PERIOD / 10.0);
          rst_sys_n = 1'b0;
          cut       = 1'b1;
          cut_time  = $realtime;
          #(41.7);
          rst_sys_n = 1'b1;
        end
      join
      wait (sys_rst_n === 1'b1);
      read_frame_status(new_status);
      check(new_status[3:0] === old_status[3:0], "WR_COUNT changed by a cut FRAME_POP");
      // a transfer that ended before the reset has popped, one that the reset cut may have
      completed = completed && cut_time > closing_edge;
      check(new_status[7:4] === old_status[7:4] + 4'd1 || (!completed && new_status[7:4] === old_status[7:4]),
            $sformatf("RD_COUNT %0d after a FRAME_POP %s at %0d tenths, %0d before", new_status[7:4],
                      completed ? "ended before the reset" : "cut by the reset", tenth, old_status[7:4]));
      check(new_status[11:8] === new_status[3:0] - new_status[7:4] && new_status[14:12] === new_status[6:4],
            $sformatf("FRAME_STATUS 0x%04h after a FRAME_POP cut at %0d tenths", new_status, tenth));
      if (new_status[7:4] !== old_status[7:4]) begin
        taken++;
      end

      // the core's copy of the read pointer agrees: one more frame, one pop, then every free slot
      publish(32'h0000_0B00 + tenth, 8'hA0);
      sys_cycles(4);
      read_frame_status(old_status);
      check(old_status === {1'b0, new_status[14:12], new_status[11:8] + 4'd1, new_status[7:4],
                            new_status[3:0] + 4'd1},
            $sformatf("FRAME_STATUS 0x%04h after a publication, 0x%04h before", old_status, new_status));
      apb_write(FRAME_POP, 32'h1);
      read_frame_status(new_status);
      check(new_status === {1'b0, old_status[6:4] + 3'd1, old_status[11:8] - 4'd1, old_status[7:4] + 4'd1,
                            old_status[3:0]},
            $sformatf("FRAME_STATUS 0x%04h after a pop, 0x%04h before", new_status, old_status));
      core_cycles(8);
      free_slots = 0;
      while (slot_free === 1'b1 && free_slots < 9) begin
        publish(32'h0000_0C00 + tenth, 8'hC0);
        free_slots++;
      end
      check(free_slots == 8 - int'(new_status[11:8]),
            $sformatf("core found %0d free slots with PENDING %0d", free_slots, new_status[11:8]));
      sys_cycles(4);
      expect_read(FRAME_STATUS, {17'd0, new_status[6:4], 4'd8, new_status[7:4], new_status[7:4] + 4'd8});
      // two or three frames left, so that successive transfers see both parities of the pop count
      repeat (5 + tenth % 2) begin
        apb_write(FRAME_POP, 32'h1);
      end
    end
    $display("FRAME_POP taken at %0d of 25 reset times", taken);
    check(taken > 0 && taken < 25, "the reset times do not straddle the pop");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
      $error("rx_apb_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog");
    $error("rx_apb_regs_tb watchdog");
    $finish;
  end

endmodule
