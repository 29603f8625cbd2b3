module rx_despreader_context (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              live,
  input  logic              begin_search,
  input  logic [12:0]       begin_sample,
  input  logic              abandon,
  output logic              locked,
  output logic [12:0]       lock_start,
  output logic              deciding,
  output logic              claim_held,

  input  logic              issue,
  output logic [12:0]       next_sample,
  output logic              ready,
  output logic [1:0]        issue_weight,
  output logic              record_missing,
  output logic              record_ahead_missing,
  input  logic              record_fill,
  input  logic [7:0]        record_slot,
  input  logic [1:0]        record_weight,

  input  logic              point_valid,
  input  logic [7:0]        point_re,
  input  logic [7:0]        point_im,
  output logic [7:0]        earlier_re,
  output logic [7:0]        earlier_im,

  input  logic              chip_valid,
  input  logic [4:0]        chip_value,
  output logic [29:0][4:0]  window,

  input  logic              sample_valid,
  input  logic [9:0]        correlation,
  input  logic              erased,
  input  logic [9:0]        threshold,
  output logic [4:0]        chip_index,
  output logic              symbol_end,
  input  logic [7:0][9:0]   accumulator_next,
  output logic [7:0][9:0]   accumulator,

  input  logic              decision_valid,
  input  logic [3:0]        decision_symbol,
  input  logic [9:0]        decision_value,
  input  logic [12:0]       re_sum,
  input  logic              claim_allowed,
  output logic              claim,
  output logic              byte_valid,
  output logic [6:0]        byte_index,
  output logic [7:0]        byte_data,
  output logic              finish,
  output logic [31:0]       descriptor,
  output logic [12:0]       finish_position
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] REFINE    = 3'd1;
  localparam logic [2:0] PREAMBLE  = 3'd2;
  localparam logic [2:0] DELIMITER = 3'd3;
  localparam logic [2:0] HEADER    = 3'd4;
  localparam logic [2:0] BODY      = 3'd5;

  localparam int HISTORY = 60;
  localparam logic [5:0] FLUSH = 6'd60;

  // ITU-T CRC-16, least significant bit first
  function automatic logic [15:0] crc_nibble(input logic [15:0] value, input logic [3:0] bits);
    logic [15:0] result;
    result = value;
    for (int k = 0; k < 4; k++) begin
      if (result[0] ^ bits[k]) begin
        result = (result >> 1) ^ 16'h8408;
      end else begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

  logic [2:0]         state;
  logic [12:0]        position;
  logic [5:0]         phase;
  logic [5:0]         phase_next;
  logic signed [9:0]  best;
  logic               refine_second;
  logic [3:0]         preamble_count;
  logic signed [13:0] preamble_sum;
  logic               research_frame;
  logic [1:0]         hold;
  logic [3:0]         nibble;
  logic               nibble_high;
  logic [6:0]         frame_length;
  logic [6:0]         byte_count;
  logic [15:0]        crc;
  logic [8:0]         quality;
  logic [12:0]        erasures;
  logic               stored;

  logic [1:0]         weight_now;
  logic               weight_now_valid;
  logic [1:0]         weight_ahead;
  logic               weight_ahead_valid;
  logic [12:0]        sample_after;
  logic [5:0]         flush;
  logic               crossing;

  logic [7:0]         point_re_1;
  logic [7:0]         point_im_1;
  logic [7:0]         point_re_2;
  logic [7:0]         point_im_2;
  logic [HISTORY-1:0][4:0] chips;
  logic               point_load;
  logic               point_clk;
  logic               chip_load;
  logic               chip_clk;
  logic               accumulator_load;
  logic               accumulator_clk;

  logic               accumulating;
  logic               chip_enable;
  logic               lock_now;
  logic               better;
  logic               decide;
  logic [8:0]         value_floor;
  logic [8:0]         quality_next;
  logic [15:0]        crc_next;
  logic [6:0]         header_length;
  logic               last_byte;
  logic               fcs_ok;

  assign locked     = state != IDLE;
  assign claim_held = stored;

  // issue pointer, symbol-end hold and slot records
  assign ready                = weight_now_valid & hold == 2'd0 & flush == 6'd0;
  assign issue_weight         = weight_now;
  assign record_missing       = ~weight_now_valid;
  assign record_ahead_missing = ~weight_ahead_valid;
  assign sample_after         = issue ? next_sample + 13'd1 : next_sample;
  assign crossing             = issue & next_sample[2:0] == 3'd7;

  // a symbol's decision takes effect 3 cycles after its last sample reaches the update stage, so the context
  // issues nothing for 3 cycles after that sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sample        <= '0;
      hold               <= '0;
      weight_now         <= '0;
      weight_now_valid   <= 1'b0;
      weight_ahead       <= '0;
      weight_ahead_valid <= 1'b0;
    end else if (begin_search) begin
      next_sample        <= begin_sample;
      hold               <= '0;
      weight_now_valid   <= 1'b0;
      weight_ahead_valid <= 1'b0;
    end else begin
      next_sample <= sample_after;

      if (issue & locked & 6'(next_sample[5:0] + 6'd1) == lock_start[5:0]) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end

      if (record_fill & record_slot == sample_after[10:3]) begin
        weight_now       <= record_weight;
        weight_now_valid <= 1'b1;
      end else if (crossing) begin
        weight_now       <= weight_ahead;
        weight_now_valid <= weight_ahead_valid;
      end

      if (record_fill & record_slot == sample_after[10:3] + 8'd1) begin
        weight_ahead       <= record_weight;
        weight_ahead_valid <= 1'b1;
      end else if (crossing) begin
        weight_ahead_valid <= 1'b0;
      end
    end
  end

  // points and chips before a context's first sample count as zero, so a reset or a new search shifts 60
  // zeros into both histories before the context issues a sample rather than masking every tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= FLUSH;
    end else if (begin_search) begin
      flush <= FLUSH;
    end else if (flush != 6'd0) begin
      flush <= flush - 6'd1;
    end
  end

  assign earlier_re = point_re_2;
  assign earlier_im = point_im_2;

  assign point_load = point_valid | flush != 6'd0;

  rx_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point_re_1 <= point_valid ? point_re : 8'd0;
    point_im_1 <= point_valid ? point_im : 8'd0;
    point_re_2 <= point_re_1;
    point_im_2 <= point_im_1;
  end

  // weighted chips of the last 60 samples, the window taking those of the same parity as the sample
  always_comb begin
    for (int i = 0; i < 30; i++) begin
      window[i] = chips[2 * i + 1];
    end
  end

  assign chip_load = chip_valid | flush != 6'd0;

  rx_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_load),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    chips <= {chips[HISTORY-2:0], chip_valid ? chip_value : 5'd0};
  end

  // sample update: chip k of a symbol that ends at sample e is at e - 62 + 2k, used for k = 1 to 31, so a
  // sample at an odd phase from 3 to 63 carries chip (phase - 1) / 2
  assign accumulating = state == PREAMBLE | state == DELIMITER | state == HEADER | state == BODY;
  assign phase_next   = phase + 6'd1;
  assign chip_enable  = sample_valid & accumulating & phase[0] & phase >= 6'd3;
  assign chip_index   = phase[5:1];
  assign symbol_end   = sample_valid & accumulating & phase == 6'd63;
  assign lock_now     = $signed({correlation[9], correlation}) >= $signed({1'b0, threshold});
  assign better       = $signed(correlation) > best;

  assign accumulator_load = chip_enable;

  rx_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_load),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  // symbol decision
  assign decide        = decision_valid & deciding & ~abandon;
  assign value_floor   = decision_value[9] ? 9'd0 : decision_value[8:0];
  assign quality_next  = value_floor < quality ? value_floor : quality;
  assign crc_next      = crc_nibble(crc, decision_symbol);
  assign header_length = {decision_symbol[2:0], nibble};
  assign last_byte     = byte_count + 7'd1 == frame_length;
  assign fcs_ok        = crc_next == 16'd0 & frame_length[6:1] != 6'd0;

  assign claim           = decide & state == HEADER & nibble_high & header_length != 7'd0 & claim_allowed;
  assign byte_valid      = decide & state == BODY & nibble_high & stored;
  assign byte_index      = byte_count;
  assign byte_data       = {decision_symbol, nibble};
  assign finish          = decide & state == BODY & nibble_high & last_byte;
  assign descriptor      = {1'b1, fcs_ok, erasures, quality_next, research_frame, frame_length};
  assign finish_position = position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (begin_search) begin
      position <= begin_sample[12:0];
    end else if (sample_valid) begin
      position <= position + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      phase          <= '0;
      lock_start     <= '0;
      best           <= '0;
      refine_second  <= 1'b0;
      preamble_count <= '0;
      preamble_sum   <= '0;
      research_frame <= 1'b0;
      deciding       <= 1'b0;
      nibble         <= '0;
      nibble_high    <= 1'b0;
      frame_length   <= '0;
      byte_count     <= '0;
      crc            <= '0;
      quality        <= '0;
      erasures       <= '0;
      stored         <= 1'b0;
    end else if (begin_search | abandon) begin
      state    <= IDLE;
      deciding <= 1'b0;
      stored   <= 1'b0;
    end else if (decide) begin
      deciding <= 1'b0;
      case (state)
        // a run of symbol 0, at most 12 with the one locked on, then 7
        PREAMBLE: begin
          if (decision_symbol == 4'd0) begin
            if (preamble_count == 4'd12) begin
              state <= IDLE;
            end else begin
              preamble_count <= preamble_count + 4'd1;
              preamble_sum   <= preamble_sum + 14'($signed(decision_value));
            end
          end else if (decision_symbol == 4'd7) begin
            state <= DELIMITER;
          end else begin
            state <= IDLE;
          end
        end

        // 10 completes the delimiter, and a re-search also needs the preamble sum
        DELIMITER: begin
          if (decision_symbol == 4'd10 && (!research_frame || preamble_sum >= $signed({1'b0, re_sum}))) begin
            state       <= HEADER;
            nibble_high <= 1'b0;
            quality     <= 9'h1ff;
            erasures    <= '0;
          end else begin
            state <= IDLE;
          end
        end

        // PHR, low nibble first, and a length of 0 ends the frame
        HEADER: begin
          quality <= quality_next;
          if (!nibble_high) begin
            nibble      <= decision_symbol;
            nibble_high <= 1'b1;
          end else if (header_length == 7'd0) begin
            state <= IDLE;
          end else begin
            state        <= BODY;
            frame_length <= header_length;
            stored       <= claim;
            nibble_high  <= 1'b0;
            byte_count   <= '0;
            crc          <= '0;
          end
        end

        // PSDU bytes, low nibble first
        BODY: begin
          quality <= quality_next;
          crc     <= crc_next;
          if (!nibble_high) begin
            nibble      <= decision_symbol;
            nibble_high <= 1'b1;
          end else begin
            nibble_high <= 1'b0;
            byte_count  <= byte_count + 7'd1;
            if (last_byte) begin
              state  <= IDLE;
              stored <= 1'b0;
            end
          end
        end

        default: begin
        end
      endcase
    end else if (sample_valid) begin
      case (state)
        IDLE: begin
          if (lock_now) begin
            state          <= REFINE;
            best           <= correlation;
            phase          <= '0;
            lock_start     <= position - 13'd63;
            refine_second  <= 1'b0;
            research_frame <= ~live;
          end
        end

        // the symbol end moves to a larger correlation over the next two samples
        REFINE: begin
          refine_second <= 1'b1;
          if (better) begin
            best       <= correlation;
            phase      <= '0;
            lock_start <= position - 13'd63;
          end else begin
            phase <= phase_next;
          end
          if (refine_second) begin
            state          <= PREAMBLE;
            preamble_count <= 4'd1;
            preamble_sum   <= better ? 14'($signed(correlation)) : 14'(best);
          end
        end

        default: begin
          phase <= phase_next;
          if (chip_enable & erased & (state == HEADER | state == BODY)) begin
            erasures <= erasures + 13'd1;
          end
          if (symbol_end) begin
            deciding <= 1'b1;
          end
        end
      endcase
    end
  end

  // the hold keeps a context's samples away from the update stage while its symbol is decided
  one_update : assert property (@(posedge clk) disable iff (!rst_n)
    decision_valid && deciding |-> !sample_valid);

  // history older than the context's first sample reads as zero, never as an unwritten register
  known_update : assert property (@(posedge clk) disable iff (!rst_n)
    sample_valid |-> !$isunknown({correlation, erased}));

  symbol_after_decision : assert property (@(posedge clk) disable iff (!rst_n)
    symbol_end |-> !deciding);

endmodule
