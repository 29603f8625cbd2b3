module rx_apb_regs (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        sys_core_rst_n,
  input  logic        core_rst_early_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        rate_sel,
  input  logic        rate_hi,
  input  logic        rate_lo,
  output logic        coef_en,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic [31:0] coef_rdata,
  output logic        energy_en,
  output logic [7:0]  energy_addr,
  input  logic [31:0] energy_rdata,
  output logic        frame_en,
  output logic [9:0]  frame_addr,
  input  logic [7:0]  frame_rdata,
  output logic        frame_pop,
  input  logic [3:0]  frame_wr_count,
  input  logic [3:0]  frame_rd_count,
  input  logic [3:0]  frame_pending,
  input  logic [2:0]  frame_head,
  input  logic        drop_event,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        ctrl_rx_en,
  output logic        ctrl_mon_en,
  output logic        ctrl_research_en,
  output logic [3:0]  ctrl_channel,
  output logic [1:0]  ctrl_adapt,
  output logic [3:0]  ctrl_mu_shift,
  output logic        cmd_load,
  output logic        cmd_research,
  output logic        cmd_clear,
  output logic        channel_change,
  output logic [9:0]  live_threshold,
  output logic [9:0]  re_threshold,
  output logic [12:0] re_sum,
  output logic [3:0]  sample_shift,
  output logic [3:0]  chip_shift,
  output logic [2:0]  mon_burst,
  output logic [2:0]  mon_margin,
  output logic [11:0] conv_min,
  output logic [3:0]  conv_shift,
  input  logic [31:0] canc_count,
  input  logic [31:0] adc_count,
  input  logic [15:0] drop_count,
  input  logic        converged,
  input  logic        converged_flag,
  input  logic        loading,
  input  logic        research_active,
  input  logic        live_locked,
  input  logic        running_rate,
  input  logic [23:0] write_count,
  output logic [2:0]  desc_select,
  input  logic [31:0] desc_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    CORE_ACCESS,
    RATE_SWITCH
  } state_t;

  typedef enum logic [1:0] {
    COEFFICIENT,
    ENERGY,
    FRAME
  } window_t;

  localparam logic [31:0] ID_VALUE = 32'h5052_5831;

  state_t      state;
  window_t     window;
  logic [2:0]  step;
  logic [7:0]  timer;
  logic [7:0]  window_word;
  logic        slave_ready;
  logic        start;
  logic        read_start;
  logic        write_start;
  logic        write_commit;
  logic [31:0] read_data;
  logic        coef_write;
  logic [7:0]  coef_write_address;
  logic [31:0] coef_write_data;

  logic        sys_space;
  logic        sys_hit;
  logic        rate_hit;
  logic        irq_status_hit;
  logic        irq_enable_hit;
  logic        frame_pop_hit;
  logic        core_hit;
  logic        coefficient_hit;
  logic        energy_hit;
  logic        frame_hit;
  logic [31:0] sys_read_data;

  logic        handshake_rst_n;
  logic        request;
  logic        pending;
  logic [4:0]  core_address;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        acknowledge;
  logic        acknowledge_sys;
  logic [31:0] core_read_data;
  logic        core_done;
  logic        core_abort;
  logic        core_timeout;
  logic        core_refused;
  logic        core_reset_seen;

  logic        rate_running;
  logic        rate_requested;
  logic        switch_done;
  logic        switch_abort;
  logic        switch_timeout;

  logic        converged_toggle;
  logic        converged_toggle_sys;
  logic        converged_seen;
  logic        converged_event;
  logic [4:1]  irq_flags;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [2:0]  frame_level;

  // address decode
  assign sys_space       = apb_paddr[11:5] == 7'd0;
  assign sys_hit         = sys_space && apb_paddr[4:2] != 3'd7;
  assign rate_hit        = sys_space && apb_paddr[4:2] == 3'd1;
  assign irq_status_hit  = sys_space && apb_paddr[4:2] == 3'd3;
  assign irq_enable_hit  = sys_space && apb_paddr[4:2] == 3'd4;
  assign frame_pop_hit   = sys_space && apb_paddr[4:2] == 3'd6;
  assign core_hit        = (apb_paddr[11:6] == 6'b000100 && apb_paddr[5:2] <= 4'd9)
                         || apb_paddr[11:5] == 7'b0001010;
  assign coefficient_hit = apb_paddr[11:10] == 2'b01;
  assign energy_hit      = apb_paddr[11:10] == 2'b10;
  assign frame_hit       = apb_paddr[11:10] == 2'b11;

  // a transfer starts in its setup phase, or in its access phase if the setup fell in reset
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      slave_ready <= 1'b0;
    end else begin
      slave_ready <= 1'b1;
    end
  end

  assign start       = slave_ready && state == IDLE && apb_psel && !apb_pready;
  assign read_start  = start && !apb_pwrite;
  assign write_start = start && apb_pwrite;

  // clk_sys registers other than RATE_SEL are written as the transfer ends
  assign write_commit = apb_psel && apb_penable && apb_pready && apb_pwrite;

  // clk_sys registers
  assign irq_status = {irq_flags, frame_pending > {1'b0, frame_level}};

  always_comb begin
    case (apb_paddr[4:2])
      3'd0: sys_read_data = ID_VALUE;
      3'd1: sys_read_data = {31'd0, rate_sel};
      3'd2: sys_read_data = {28'd0, pending, !sys_core_rst_n, rate_lo, rate_hi};
      3'd3: sys_read_data = {27'd0, irq_status};
      3'd4: sys_read_data = {21'd0, frame_level, 3'd0, irq_enable};
      3'd5: sys_read_data = {17'd0, frame_head, frame_pending, frame_rd_count, frame_wr_count};
      default: sys_read_data = 32'd0;
    endcase
  end

  // RATE_SEL is kept through a clk_sys reset
  always_ff @(posedge sys_clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      rate_sel <= 1'b0;
    end else if (write_start && rate_hit) begin
      rate_sel <= apb_pwdata[0];
    end
  end

  assign rate_running   = rate_sel ? rate_hi : rate_lo;
  assign rate_requested = apb_pwdata[0] ? rate_hi : rate_lo;
  assign switch_done    = state == RATE_SWITCH && sys_core_rst_n && rate_running;
  assign switch_abort   = state == RATE_SWITCH && !sys_core_rst_n;
  assign switch_timeout = state == RATE_SWITCH && sys_core_rst_n && !rate_running && timer == 8'hff;

  // interrupt
  rx_sync u_converged_sync (
    .clk      (sys_clk),
    .rst_n    (sys_core_rst_n),
    .data_in  (converged_toggle),
    .data_out (converged_toggle_sys)
  );

  always_ff @(posedge sys_clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      converged_seen <= 1'b0;
    end else begin
      converged_seen <= converged_toggle_sys;
    end
  end

  assign converged_event = converged_toggle_sys ^ converged_seen;

  // a flag set in the cycle of its write-one-to-clear stays set
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      irq_flags   <= '0;
      irq_enable  <= '0;
      frame_level <= '0;
      irq         <= 1'b0;
    end else begin
      for (int flag = 1; flag <= 4; flag++) begin
        if (write_commit && irq_status_hit && apb_pwdata[flag]) begin
          irq_flags[flag] <= 1'b0;
        end
      end
      if (drop_event) begin
        irq_flags[1] <= 1'b1;
      end
      if (switch_done) begin
        irq_flags[2] <= 1'b1;
      end
      if (converged_event) begin
        irq_flags[3] <= 1'b1;
      end
      if (core_timeout || switch_timeout) begin
        irq_flags[4] <= 1'b1;
      end
      if (write_commit && irq_enable_hit) begin
        irq_enable  <= apb_pwdata[4:0];
        frame_level <= apb_pwdata[10:8];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // The pop is taken into one flop at the end of the setup phase and moves the pointers at the end of the access
  // phase, so that a clk_sys reset moves every pointer bit or none.
  always_ff @(posedge sys_clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      frame_pop <= 1'b0;
    end else begin
      frame_pop <= write_start && frame_pop_hit && apb_pwdata[0];
    end
  end

  // coefficient writes
  // A write is decided at the end of the setup phase and made at the end of the access phase, with the address and
  // data of the setup phase, so that a clk_sys reset lets it through whole or stops it. The window is served
  // through both resets, so these flops have none.
  always_ff @(posedge sys_clk) begin
    coef_write         <= write_start && coefficient_hit;
    coef_write_address <= apb_paddr[9:2];
    coef_write_data    <= apb_pwdata;
  end

  // memory windows
  assign coef_en     = (read_start && coefficient_hit) || coef_write;
  assign coef_we     = coef_write;
  assign coef_addr   = coef_write ? coef_write_address : apb_paddr[9:2];
  assign coef_wdata  = coef_write_data;
  assign energy_en   = read_start && energy_hit;
  assign energy_addr = apb_paddr[9:2];

  // the first frame byte is read in the setup phase, the other three from the held word
  always_comb begin
    if (state == IDLE) begin
      frame_en   = read_start && frame_hit;
      frame_addr = {apb_paddr[9:2], 2'd0};
    end else begin
      frame_en   = state == WINDOW && window == FRAME && step <= 3'd2;
      frame_addr = {window_word, step[1:0] + 2'd1};
    end
  end

  // core register handshake
  assign handshake_rst_n = sys_rst_n && sys_core_rst_n;
  assign core_refused    = !sys_core_rst_n || pending;
  assign core_done       = state == CORE_ACCESS && request && acknowledge_sys;
  assign core_abort      = state == CORE_ACCESS && !sys_core_rst_n;
  assign core_timeout    = state == CORE_ACCESS && sys_core_rst_n && !core_done && timer == 8'hff;

  // An access to the core or RATE_SEL that ends after the core reset has fallen ends with PSLVERR. The early
  // copy of the reset reaches only apb_pslverr, which the master reads a cycle later, so the capture has a whole
  // clk_sys cycle to settle.
  assign core_reset_seen = !(sys_core_rst_n && core_rst_early_n);

  // held while the request is raised, so a clk_sys reset alone cannot change them under the core
  always_ff @(posedge sys_clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      core_address <= '0;
      core_write   <= 1'b0;
      core_wdata   <= '0;
    end else if (start && core_hit && !pending) begin
      core_address <= apb_paddr[6:2];
      core_write   <= apb_pwrite;
      core_wdata   <= apb_pwdata;
    end
  end

  always_ff @(posedge sys_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (request && acknowledge_sys) begin
        request <= 1'b0;
        pending <= 1'b0;
      end else if (state == CORE_ACCESS && !request && !acknowledge_sys && timer != 8'hff) begin
        request <= 1'b1;
      end
      if (core_timeout && request) begin
        pending <= 1'b1;
      end
    end
  end

  rx_sync u_acknowledge_sync (
    .clk      (sys_clk),
    .rst_n    (sys_core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sys)
  );

  rx_core_regs u_core_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .address          (core_address),
    .write            (core_write),
    .write_data       (core_wdata),
    .acknowledge      (acknowledge),
    .read_data        (core_read_data),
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
    .desc_rdata       (desc_rdata),
    .converged_toggle (converged_toggle)
  );

  // a failed access reads 0 whatever the held word
  assign apb_prdata = apb_pslverr ? 32'd0 : read_data;

  // transfer control
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      state       <= IDLE;
      window      <= COEFFICIENT;
      step        <= '0;
      timer       <= '0;
      window_word <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      read_data   <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      step        <= step + 3'd1;
      timer       <= timer + 8'd1;
      case (state)
        IDLE: begin
          step        <= '0;
          timer       <= '0;
          window_word <= apb_paddr[9:2];
          if (start) begin
            read_data <= '0;
            if (sys_hit && !(rate_hit && apb_pwrite)) begin
              apb_pready <= 1'b1;
              if (!apb_pwrite) begin
                read_data <= sys_read_data;
              end
            end else if (rate_hit) begin
              if (!sys_core_rst_n || rate_requested) begin
                apb_pready  <= 1'b1;
                apb_pslverr <= core_reset_seen;
              end else begin
                state <= RATE_SWITCH;
              end
            end else if (core_hit) begin
              if (core_refused) begin
                apb_pready  <= 1'b1;
                apb_pslverr <= 1'b1;
              end else begin
                state <= CORE_ACCESS;
              end
            end else if (coefficient_hit || energy_hit || frame_hit) begin
              if (apb_pwrite) begin
                apb_pready <= 1'b1;
              end else begin
                state <= WINDOW;
              end
              if (coefficient_hit) begin
                window <= COEFFICIENT;
              end else if (energy_hit) begin
                window <= ENERGY;
              end else begin
                window <= FRAME;
              end
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end

        WINDOW: begin
          if (window == FRAME) begin
            if (step != 3'd0) begin
              read_data <= {frame_rdata, read_data[31:8]};
            end
            if (step == 3'd4) begin
              apb_pready <= 1'b1;
              state      <= IDLE;
            end
          end else if (step == 3'd1) begin
            read_data  <= window == COEFFICIENT ? coef_rdata : energy_rdata;
            apb_pready <= 1'b1;
            state      <= IDLE;
          end
        end

        CORE_ACCESS: begin
          if (core_done) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= core_reset_seen;
            state       <= IDLE;
            if (!core_write) begin
              read_data <= core_read_data;
            end
          end else if (core_abort || core_timeout) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= IDLE;
          end
        end

        RATE_SWITCH: begin
          if (switch_done) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= core_reset_seen;
            state       <= IDLE;
          end else if (switch_abort || switch_timeout) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
