module peppermint_rx #(
  parameter int TAPS = 16
) (
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        clk_sys,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_sys_n,

  output logic        adc_clk,
  output logic        adc_rate,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_valid,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] dma_in_data,
  input  logic [7:0]  dma_in_ctrl,
  output logic [63:0] dma_out_data,
  output logic [7:0]  dma_out_ctrl
);

  // clocks and resets
  logic core_clk;
  logic sys_clk;
  logic monitor_clk;
  logic core_rst_n;
  logic sys_rst_n;
  logic core_rst_sys_n;
  logic core_rst_early_n;
  logic rate_sel;
  logic rate_hi_sys;
  logic rate_lo_sys;
  logic running_rate;
  logic rate_change;

  // register file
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

  // sample path
  logic        adc_sample_valid;
  logic        adc_sample_high;
  logic        adc_sample_first;
  logic [9:0]  adc_sample_i;
  logic [9:0]  adc_sample_q;
  logic [31:0] adc_count;
  logic        hb_valid;
  logic        hb_first;
  logic        hb_high;
  logic [11:0] hb_i;
  logic [11:0] hb_q;
  logic        canc_valid;
  logic        canc_first;
  logic        canc_high;
  logic [11:0] canc_i;
  logic [11:0] canc_q;
  logic [31:0] canc_count;
  logic        converged;
  logic        converged_flag;
  logic        loading;
  logic        chan_valid;
  logic [15:0] chan_i;
  logic [15:0] chan_q;

  // monitor
  logic        monitor_active;
  logic        monitor_running;
  logic        monitor_enable;
  logic        record_valid;
  logic        record_rewrite;
  logic [31:0] record_data;
  logic        blocker;

  // ring and energy memories
  logic [3:0]   ring_wr_en;
  logic [8:0]   ring_wr_addr;
  logic [31:0]  ring_wr_data;
  logic [3:0]   ring_rd_en;
  logic [8:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;
  logic [23:0]  write_count;
  logic         ring_full;
  logic         sample_written;
  logic         energy_en;
  logic         energy_we;
  logic [7:0]   energy_addr;
  logic [31:0]  energy_wdata;
  logic [31:0]  energy_rdata;
  logic         energy_rd_req;
  logic [7:0]   energy_rd_addr;
  logic         energy_rd_grant;

  // coefficient memory
  logic        coef_rd_en;
  logic [7:0]  coef_rd_addr;
  logic [31:0] coef_rd_data;
  logic        coef_apb_en;
  logic        coef_apb_we;
  logic [7:0]  coef_apb_addr;
  logic [31:0] coef_apb_wdata;
  logic [31:0] coef_apb_rdata;
  logic        energy_apb_en;
  logic [7:0]  energy_apb_addr;
  logic [31:0] energy_apb_rdata;

  // frames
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
  logic        research_active;
  logic        live_locked;
  logic [15:0] drop_count;
  logic [2:0]  desc_select;
  logic [31:0] desc_rdata;
  logic        frame_pop;
  logic [3:0]  frame_wr_count;
  logic [3:0]  frame_rd_count;
  logic [3:0]  frame_pending;
  logic [2:0]  frame_head;
  logic        drop_event_sys;

  rx_clock_ctrl u_clock_ctrl (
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

  assign adc_clk  = core_clk;
  assign adc_rate = running_rate;

  // scan chains are stitched in the layout
  assign scan_out = 8'b0;

  rx_adc_if u_adc_if (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .adc_valid    (adc_valid),
    .rx_enable    (ctrl_rx_en),
    .clear_counts (cmd_clear),
    .restart      (rate_change),
    .high_rate    (running_rate),
    .sample_valid (adc_sample_valid),
    .sample_first (adc_sample_first),
    .sample_high  (adc_sample_high),
    .sample_i     (adc_sample_i),
    .sample_q     (adc_sample_q),
    .adc_count    (adc_count)
  );

  // the monitor starts with the first sample of a high-rate run
  assign monitor_active = adc_sample_high & ctrl_rx_en & ctrl_mon_en;

  assign monitor_enable = monitor_active | monitor_running;

  rx_clock_gate u_monitor_gate (
    .clk         (core_clk),
    .enable      (monitor_enable),
    .test_enable (scan_en),
    .gated_clk   (monitor_clk)
  );

  rx_monitor u_monitor (
    .clk            (monitor_clk),
    .rst_n          (core_rst_n),
    .root_clk       (core_clk),
    .scan_en        (scan_en),
    .clock_enable   (monitor_enable),
    .active         (monitor_active),
    .running        (monitor_running),
    .sample_valid   (adc_sample_valid),
    .sample_i       (adc_sample_i),
    .sample_q       (adc_sample_q),
    .burst_level    (mon_burst),
    .margin         (mon_margin),
    .record_valid   (record_valid),
    .record_rewrite (record_rewrite),
    .record_data    (record_data),
    .blocker        (blocker)
  );

  rx_halfband u_halfband (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .restart   (adc_sample_valid & adc_sample_first),
    .in_high   (adc_sample_high),
    .in_valid  (adc_sample_valid),
    .in_i      (adc_sample_i),
    .in_q      (adc_sample_q),
    .out_valid (hb_valid),
    .out_first (hb_first),
    .out_high  (hb_high),
    .out_i     (hb_i),
    .out_q     (hb_q)
  );

  rx_canceller #(
    .TAPS (TAPS)
  ) u_canceller (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .restart        (hb_valid & hb_first),
    .in_high        (hb_high),
    .in_valid       (hb_valid),
    .in_i           (hb_i),
    .in_q           (hb_q),
    .load_request   (cmd_load | channel_change),
    .channel        (ctrl_channel),
    .adapt_mode     (ctrl_adapt),
    .mu_shift       (ctrl_mu_shift),
    .blocker        (blocker),
    .conv_min       (conv_min),
    .conv_shift     (conv_shift),
    .clear_counts   (cmd_clear),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_data   (coef_rd_data),
    .out_valid      (canc_valid),
    .out_first      (canc_first),
    .out_high       (canc_high),
    .out_i          (canc_i),
    .out_q          (canc_q),
    .sample_count   (canc_count),
    .converged      (converged),
    .converged_flag (converged_flag),
    .loading        (loading)
  );

  rx_chan_filter u_chan_filter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .restart   (canc_valid & canc_first),
    .in_high   (canc_high),
    .in_valid  (canc_valid),
    .in_i      (canc_i),
    .in_q      (canc_q),
    .out_valid (chan_valid),
    .out_i     (chan_i),
    .out_q     (chan_q)
  );

  rx_ring_ctrl u_ring_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (chan_valid),
    .in_i            (chan_i),
    .in_q            (chan_q),
    .record_valid    (record_valid),
    .record_rewrite  (record_rewrite),
    .record_data     (record_data),
    .ring_wr_en      (ring_wr_en),
    .ring_wr_addr    (ring_wr_addr),
    .ring_wr_data    (ring_wr_data),
    .energy_en       (energy_en),
    .energy_we       (energy_we),
    .energy_addr     (energy_addr),
    .energy_wdata    (energy_wdata),
    .energy_rd_req   (energy_rd_req),
    .energy_rd_addr  (energy_rd_addr),
    .energy_rd_grant (energy_rd_grant),
    .write_count     (write_count),
    .ring_full       (ring_full),
    .sample_written  (sample_written)
  );

  rx_despreader u_despreader (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_count     (write_count),
    .ring_full       (ring_full),
    .sample_written  (sample_written),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_data    (ring_rd_data),
    .energy_rd_req   (energy_rd_req),
    .energy_rd_addr  (energy_rd_addr),
    .energy_rd_grant (energy_rd_grant),
    .energy_rd_data  (energy_rdata),
    .frame_wr_en     (frame_wr_en),
    .frame_wr_addr   (frame_wr_addr),
    .frame_wr_data   (frame_wr_data),
    .slot_free       (slot_free),
    .slot_index      (slot_index),
    .slot_claim      (slot_claim),
    .slot_commit     (slot_commit),
    .slot_abort      (slot_abort),
    .slot_descriptor (slot_descriptor),
    .frame_dropped   (frame_dropped),
    .live_threshold  (live_threshold),
    .re_threshold    (re_threshold),
    .re_sum          (re_sum),
    .sample_shift    (sample_shift),
    .chip_shift      (chip_shift),
    .research_enable (ctrl_research_en),
    .converged       (converged),
    .research_cmd    (cmd_research),
    .channel_change  (channel_change),
    .research_active (research_active),
    .live_locked     (live_locked)
  );

  rx_frame_ctrl u_frame_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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

  rx_apb_regs u_apb_regs (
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
    .canc_count       (canc_count),
    .adc_count        (adc_count),
    .drop_count       (drop_count),
    .converged        (converged),
    .converged_flag   (converged_flag),
    .loading          (loading),
    .research_active  (research_active),
    .live_locked      (live_locked),
    .running_rate     (running_rate),
    .write_count      (write_count),
    .desc_select      (desc_select),
    .desc_rdata       (desc_rdata)
  );

  rx_passthru u_passthru (
    .clk           (sys_clk),
    .in_data       (dma_in_data),
    .in_ctrl       (dma_in_ctrl),
    .out_data      (dma_out_data),
    .out_ctrl      (dma_out_ctrl)
  );

  // memories
  rx_sram_ring u_ring0 (
    .scan_en (scan_en),
    .clk0   (core_clk),
    .en0    (ring_wr_en[0]),
    .addr0  (ring_wr_addr),
    .wdata0 (ring_wr_data),
    .clk1   (core_clk),
    .en1    (ring_rd_en[0]),
    .addr1  (ring_rd_addr),
    .rdata1 (ring_rd_data[31:0])
  );

  rx_sram_ring u_ring1 (
    .scan_en (scan_en),
    .clk0   (core_clk),
    .en0    (ring_wr_en[1]),
    .addr0  (ring_wr_addr),
    .wdata0 (ring_wr_data),
    .clk1   (core_clk),
    .en1    (ring_rd_en[1]),
    .addr1  (ring_rd_addr),
    .rdata1 (ring_rd_data[63:32])
  );

  rx_sram_ring u_ring2 (
    .scan_en (scan_en),
    .clk0   (core_clk),
    .en0    (ring_wr_en[2]),
    .addr0  (ring_wr_addr),
    .wdata0 (ring_wr_data),
    .clk1   (core_clk),
    .en1    (ring_rd_en[2]),
    .addr1  (ring_rd_addr),
    .rdata1 (ring_rd_data[95:64])
  );

  rx_sram_ring u_ring3 (
    .scan_en (scan_en),
    .clk0   (core_clk),
    .en0    (ring_wr_en[3]),
    .addr0  (ring_wr_addr),
    .wdata0 (ring_wr_data),
    .clk1   (core_clk),
    .en1    (ring_rd_en[3]),
    .addr1  (ring_rd_addr),
    .rdata1 (ring_rd_data[127:96])
  );

  rx_sram_256x32 u_coef_ram (
    .scan_en (scan_en),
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
    .scan_en (scan_en),
    .clk0   (core_clk),
    .en0    (energy_en),
    .we0    (energy_we),
    .addr0  (energy_addr),
    .wdata0 (energy_wdata),
    .rdata0 (energy_rdata),
    .clk1   (sys_clk),
    .en1    (energy_apb_en),
    .addr1  (energy_apb_addr),
    .rdata1 (energy_apb_rdata)
  );

  rx_sram_1024x8 u_frame_ram (
    .scan_en (scan_en),
    .clk0   (core_clk),
    .en0    (frame_wr_en),
    .addr0  (frame_wr_addr),
    .wdata0 (frame_wr_data),
    .clk1   (sys_clk),
    .en1    (frame_apb_en),
    .addr1  (frame_apb_addr),
    .rdata1 (frame_apb_rdata)
  );

endmodule
