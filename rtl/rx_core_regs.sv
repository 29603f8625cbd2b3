module rx_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [4:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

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
  input  logic [31:0] desc_rdata,
  output logic        converged_toggle
);

  localparam logic [4:0] ADDRESS_CTRL        = 5'd0;
  localparam logic [4:0] ADDRESS_CMD         = 5'd1;
  localparam logic [4:0] ADDRESS_SEARCH      = 5'd2;
  localparam logic [4:0] ADDRESS_SEARCH2     = 5'd3;
  localparam logic [4:0] ADDRESS_MON         = 5'd4;
  localparam logic [4:0] ADDRESS_CONV        = 5'd5;
  localparam logic [4:0] ADDRESS_CANC_COUNT  = 5'd6;
  localparam logic [4:0] ADDRESS_ADC_COUNT   = 5'd7;
  localparam logic [4:0] ADDRESS_DROP_COUNT  = 5'd8;
  localparam logic [4:0] ADDRESS_CORE_STATUS = 5'd9;

  logic        request_synced;
  logic        access;
  logic        write_access;
  logic [31:0] register_value;

  // handshake
  rx_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign access       = request_synced && !acknowledge;
  assign write_access = access && write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_rx_en       <= 1'b0;
      ctrl_mon_en      <= 1'b1;
      ctrl_research_en <= 1'b1;
      ctrl_channel     <= 4'd0;
      ctrl_adapt       <= 2'd1;
      ctrl_mu_shift    <= 4'd4;
      live_threshold   <= 10'd130;
      re_threshold     <= 10'd100;
      re_sum           <= 13'd600;
      sample_shift     <= 4'd5;
      chip_shift       <= 4'd8;
      mon_burst        <= 3'd6;
      mon_margin       <= 3'd2;
      conv_min         <= 12'd512;
      conv_shift       <= 4'd2;
    end else if (write_access) begin
      case (address)
        ADDRESS_CTRL: begin
          ctrl_rx_en       <= write_data[0];
          ctrl_mon_en      <= write_data[1];
          ctrl_research_en <= write_data[2];
          ctrl_channel     <= write_data[7:4];
          ctrl_adapt       <= write_data[9:8];
          ctrl_mu_shift    <= write_data[15:12];
        end
        ADDRESS_SEARCH: begin
          live_threshold <= write_data[9:0];
          re_threshold   <= write_data[25:16];
        end
        ADDRESS_SEARCH2: begin
          re_sum       <= write_data[12:0];
          sample_shift <= write_data[19:16];
          chip_shift   <= write_data[27:24];
        end
        ADDRESS_MON: begin
          mon_burst  <= write_data[2:0];
          mon_margin <= write_data[6:4];
        end
        ADDRESS_CONV: begin
          conv_min   <= write_data[11:0];
          conv_shift <= write_data[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_load       <= 1'b0;
      cmd_research   <= 1'b0;
      cmd_clear      <= 1'b0;
      channel_change <= 1'b0;
    end else begin
      cmd_load       <= write_access && address == ADDRESS_CMD && write_data[0];
      cmd_research   <= write_access && address == ADDRESS_CMD && write_data[1];
      cmd_clear      <= write_access && address == ADDRESS_CMD && write_data[2];
      channel_change <= write_access && address == ADDRESS_CTRL && write_data[7:4] != ctrl_channel;
    end
  end

  // read data
  assign desc_select = address[2:0];

  always_comb begin
    register_value = 32'd0;
    if (address[4]) begin
      register_value = desc_rdata;
    end else begin
      case (address)
        ADDRESS_CTRL: begin
          register_value = {16'd0, ctrl_mu_shift, 2'd0, ctrl_adapt, ctrl_channel, 1'b0, ctrl_research_en, ctrl_mon_en, ctrl_rx_en};
        end
        ADDRESS_SEARCH: begin
          register_value = {6'd0, re_threshold, 6'd0, live_threshold};
        end
        ADDRESS_SEARCH2: begin
          register_value = {4'd0, chip_shift, 4'd0, sample_shift, 3'd0, re_sum};
        end
        ADDRESS_MON: begin
          register_value = {25'd0, mon_margin, 1'b0, mon_burst};
        end
        ADDRESS_CONV: begin
          register_value = {12'd0, conv_shift, 4'd0, conv_min};
        end
        ADDRESS_CANC_COUNT: begin
          register_value = canc_count;
        end
        ADDRESS_ADC_COUNT: begin
          register_value = adc_count;
        end
        ADDRESS_DROP_COUNT: begin
          register_value = {16'd0, drop_count};
        end
        ADDRESS_CORE_STATUS: begin
          register_value = {write_count, 3'd0, running_rate, live_locked, research_active, loading, converged_flag};
        end
        default: begin
          register_value = 32'd0;
        end
      endcase
    end
  end

  // The held word has no reset, so that a core reset cannot change it while clk_sys takes it after an
  // acknowledge that was already on its way.
  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_data <= register_value;
    end
  end

  // convergence events cross as a toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converged_toggle <= 1'b0;
    end else if (converged) begin
      converged_toggle <= !converged_toggle;
    end
  end

endmodule
