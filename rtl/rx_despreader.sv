module rx_despreader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  write_count,
  input  logic         ring_full,
  input  logic         sample_written,
  output logic [3:0]   ring_rd_en,
  output logic [8:0]   ring_rd_addr,
  input  logic [127:0] ring_rd_data,
  output logic         energy_rd_req,
  output logic [7:0]   energy_rd_addr,
  input  logic         energy_rd_grant,
  input  logic [31:0]  energy_rd_data,
  output logic         frame_wr_en,
  output logic [9:0]   frame_wr_addr,
  output logic [7:0]   frame_wr_data,
  input  logic         slot_free,
  input  logic [2:0]   slot_index,
  output logic         slot_claim,
  output logic         slot_commit,
  output logic         slot_abort,
  output logic [31:0]  slot_descriptor,
  output logic         frame_dropped,
  input  logic [9:0]   live_threshold,
  input  logic [9:0]   re_threshold,
  input  logic [12:0]  re_sum,
  input  logic [3:0]   sample_shift,
  input  logic [3:0]   chip_shift,
  input  logic         research_enable,
  input  logic         converged,
  input  logic         research_cmd,
  input  logic         channel_change,
  output logic         research_active,
  output logic         live_locked
);

  // M_s[k] in bit k, +1 where set, and M_(s+8) inverts M_s in chips 1 to 31, so R_(s+8) = -R_s
  function automatic logic [31:0] pattern(input logic [2:0] symbol);
    case (symbol)
      3'd0:    return 32'h3675ee07;
      3'd1:    return 32'h675ee073;
      3'd2:    return 32'h75ee0736;
      3'd3:    return 32'h5ee07366;
      3'd4:    return 32'hee073675;
      3'd5:    return 32'he073675f;
      3'd6:    return 32'h073675ef;
      default: return 32'h73675ee0;
    endcase
  endfunction

  localparam logic [31:0] ZERO_PATTERN = 32'h3675ee07;

  // sat8 of a sample part after the shift
  function automatic logic [7:0] point(input logic [15:0] part, input logic [3:0] shift);
    logic signed [15:0] value;
    value = $signed(part) >>> shift;
    if (value > 16'sd127) begin
      return 8'h7f;
    end
    if (value < -16'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // weight 0 under a burst, 1 on a neutral or blocker record, 2 otherwise
  function automatic logic [1:0] weight_of(input logic [2:0] flags);
    if (flags[0]) begin
      return 2'd0;
    end
    if (flags[1] | flags[2]) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // the larger of two correlations {value, symbol}, the lower symbol on a tie
  function automatic logic [12:0] larger(input logic [12:0] first, input logic [12:0] second);
    if (second[12:4] > first[12:4] || (second[12:4] == first[12:4] && second[3:0] < first[3:0])) begin
      return second;
    end
    return first;
  endfunction

  // R_s or R_(s+8), whichever is not negative, with its symbol
  function automatic logic [12:0] candidate(input logic [9:0] value, input logic [2:0] symbol);
    if (value[9]) begin
      return {9'(-$signed(value)), 1'b1, symbol};
    end
    return {value[8:0], 1'b0, symbol};
  endfunction

  // roles and re-search
  logic         live_index;
  logic         search_index;
  logic [1:0]   active;
  logic         running;
  logic         trailing;
  logic [2:0]   research_pending;
  logic [1:0]   research_requests;
  logic         start;
  logic [12:0]  start_sample;
  logic         settle;
  logic         takeover;
  logic         yield_lock;
  logic [1:0]   abandon;
  logic [1:0]   begin_search;
  logic [1:0]   in_flight;
  logic [3:0]   pending_sum;

  // search start
  logic [12:0]  floor_position;
  logic         floor_valid;
  logic [12:0]  floor_relative;
  logic         floor_held;
  logic         frame_stored;
  logic [12:0]  frame_end;
  logic         floor_raise;
  logic [12:0]  oldest_relative;
  logic [12:0]  start_relative;

  // issue
  logic [12:0]  write_position;
  logic [12:0]  live_next;
  logic [12:0]  search_next;
  logic [12:0]  live_lag;
  logic [12:0]  search_gap;
  logic [12:0]  search_end;
  logic [12:0]  end_gap;
  logic [12:0]  record_lag;
  logic         live_due;
  logic         reached;
  logic         ended;
  logic         frozen;
  logic         live_go;
  logic         search_go;
  logic         issue_any;
  logic         issue_context;
  logic [12:0]  issue_sample;
  logic [1:0]   issue;

  // energy records
  logic         request_context;
  logic         fill_1;
  logic         fill_2;
  logic         request_busy;
  logic         ahead_allowed;
  logic [1:0]   record_fill;

  // context ports
  logic [1:0]         locked;
  logic [12:0]        lock_start [2];
  logic [1:0]         deciding;
  logic [1:0]         claim_held;
  logic [12:0]        next_sample [2];
  logic [1:0]         ready;
  logic [1:0]         issue_weight [2];
  logic [1:0]         record_missing;
  logic [1:0]         record_ahead_missing;
  logic [1:0]         point_valid;
  logic [7:0]         earlier_re [2];
  logic [7:0]         earlier_im [2];
  logic [1:0]         chip_valid;
  logic [29:0][4:0]   window [2];
  logic [1:0]         sample_valid;
  logic [9:0]         threshold [2];
  logic [4:0]         chip_index [2];
  logic [1:0]         symbol_end;
  logic [7:0][9:0]    accumulator_next;
  logic [7:0][9:0]    accumulator [2];
  logic [1:0]         decision_valid;
  logic [1:0]         claim_allowed;
  logic [1:0]         claim;
  logic [1:0]         byte_valid;
  logic [6:0]         byte_index [2];
  logic [7:0]         byte_data [2];
  logic [1:0]         finish;
  logic [31:0]        descriptor [2];
  logic [12:0]        finish_position [2];

  // pipeline tags, stage n holds the sample issued n cycles ago
  logic [9:1]   stage_valid;
  logic [9:1]   stage_context;
  logic [1:0]   stage_bank [1:3];
  logic [1:0]   stage_weight [1:6];

  // soft chip datapath
  logic [31:0]        ring_word;
  logic [7:0]         point_re_4;
  logic [7:0]         point_im_4;
  logic signed [15:0] product_re_5;
  logic signed [15:0] product_im_5;
  logic signed [16:0] difference_6;
  logic signed [16:0] scaled;
  logic signed [4:0]  chip_level;
  logic signed [4:0]  chip_7;
  logic               erased_7;
  logic [29:0][4:0]   chip_window;
  logic signed [7:0]  chip_wide [1:31];
  logic signed [7:0]  term [1:31];
  logic signed [7:0]  group_8 [4];
  logic signed [4:0]  chip_8;
  logic               erased_8;
  logic signed [9:0]  correlation_9;
  logic signed [4:0]  chip_9;
  logic               erased_9;

  // symbol decision
  logic               decide_10;
  logic               decide_context_10;
  logic [7:0][9:0]    decide_values;
  logic [12:0]        round_1 [4];
  logic [12:0]        finalists_11 [4];
  logic               decide_11;
  logic               decide_context_11;
  logic [12:0]        round_2 [2];
  logic [12:0]        winner_12;
  logic               decide_12;
  logic               decide_context_12;

  assign search_index = ~live_index;
  assign live_next    = next_sample[live_index];
  assign search_next  = next_sample[search_index];

  // positions are kept modulo 8192, which holds because every one is within 2048 samples of the write
  // position, live sample n is due once sample n + 16 is written, and the re-search stops at the live
  // context's next sample
  assign write_position = write_count[12:0];
  assign live_lag       = write_position - 13'd17 - live_next;
  assign live_due       = ~live_lag[12];
  assign search_gap     = live_next - search_next;
  assign reached        = search_gap[12] | search_gap == 13'd0;
  assign frozen         = running & reached;

  // while the live context is locked the re-search ends at the first sample of the live context's locked
  // symbol, so that a frame is never found by both
  assign search_end = locked[live_index] ? lock_start[live_index] : live_next;
  assign end_gap    = search_end - search_next;
  assign ended      = end_gap[12] | end_gap == 13'd0;

  assign live_go       = active[live_index] & live_due & ready[live_index] & ~frozen;
  assign search_go     = running & ~ended & ready[search_index] & ~live_go;
  assign issue_any     = live_go | search_go;
  assign issue_context = live_go ? live_index : search_index;
  assign issue_sample  = next_sample[issue_context];
  assign issue         = {issue_any & issue_context, issue_any & ~issue_context};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_en    <= '0;
      ring_rd_addr  <= '0;
      stage_valid   <= '0;
      stage_context <= '0;
    end else begin
      ring_rd_en <= {4{issue_any}} & (4'b0001 << issue_sample[1:0]);
      if (issue_any) begin
        ring_rd_addr <= issue_sample[10:2];
      end
      stage_valid   <= {stage_valid[8:1], issue_any};
      stage_context <= {stage_context[8:1], issue_context};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[1]   <= issue_sample[1:0];
    stage_bank[2]   <= stage_bank[1];
    stage_bank[3]   <= stage_bank[2];
    stage_weight[1] <= issue_weight[issue_context];
    for (int n = 2; n <= 6; n++) begin
      stage_weight[n] <= stage_weight[n-1];
    end
  end

  // stage 3: ring word to 8-bit points
  assign ring_word = ring_rd_data[32 * stage_bank[3] +: 32];

  always_ff @(posedge clk) begin
    point_re_4 <= point(ring_word[15:0], sample_shift);
    point_im_4 <= point(ring_word[31:16], sample_shift);
  end

  // stage 4: products with the point two samples before
  assign point_valid = {stage_valid[4] & stage_context[4], stage_valid[4] & ~stage_context[4]};

  always_ff @(posedge clk) begin
    product_re_5 <= $signed(point_im_4) * $signed(earlier_re[stage_context[4]]);
    product_im_5 <= $signed(point_re_4) * $signed(earlier_im[stage_context[4]]);
  end

  // stage 5: differential product
  always_ff @(posedge clk) begin
    difference_6 <= 17'(product_re_5) - 17'(product_im_5);
  end

  // stage 6: soft chip, clamped to 7 and weighted
  assign scaled     = difference_6 >>> chip_shift;
  assign chip_level = scaled > 17'sd7 ? 5'sd7 : (scaled < -17'sd7 ? -5'sd7 : scaled[4:0]);

  always_ff @(posedge clk) begin
    case (stage_weight[6])
      2'd0:    chip_7 <= '0;
      2'd1:    chip_7 <= chip_level;
      default: chip_7 <= chip_level <<< 1;
    endcase
    erased_7 <= stage_weight[6] == 2'd0;
  end

  // stage 7: R_0 in four groups of terms k = 1 .. 31, the window holding chips k = 1 .. 30
  assign chip_valid  = {stage_valid[7] & stage_context[7], stage_valid[7] & ~stage_context[7]};
  assign chip_window = window[stage_context[7]];

  always_comb begin
    for (int k = 1; k <= 30; k++) begin
      chip_wide[k] = {{3{chip_window[30 - k][4]}}, chip_window[30 - k]};
    end
    chip_wide[31] = {{3{chip_7[4]}}, chip_7};
    for (int k = 1; k <= 31; k++) begin
      term[k] = ZERO_PATTERN[k] ? chip_wide[k] : -chip_wide[k];
    end
  end

  always_ff @(posedge clk) begin
    group_8[0] <= term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7] + term[8];
    group_8[1] <= term[9] + term[10] + term[11] + term[12] + term[13] + term[14] + term[15] + term[16];
    group_8[2] <= term[17] + term[18] + term[19] + term[20] + term[21] + term[22] + term[23] + term[24];
    group_8[3] <= term[25] + term[26] + term[27] + term[28] + term[29] + term[30] + term[31];
    chip_8     <= chip_7;
    erased_8   <= erased_7;
  end

  // stage 8: R_0
  always_ff @(posedge clk) begin
    correlation_9 <= 10'(group_8[0]) + 10'(group_8[1]) + 10'(group_8[2]) + 10'(group_8[3]);
    chip_9        <= chip_8;
    erased_9      <= erased_8;
  end

  // stage 9: context update and the eight symbol accumulators of chip k
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      sample_valid[x] = stage_valid[9] & stage_context[9] == 1'(x) & active[x];
      threshold[x]    = 1'(x) == live_index ? live_threshold : re_threshold;
    end
  end

  always_comb begin
    logic [4:0]  index;
    logic [31:0] signs;
    index = chip_index[stage_context[9]];
    for (int s = 0; s < 8; s++) begin
      signs               = pattern(3'(s));
      accumulator_next[s] = (index == 5'd1 ? 10'd0 : accumulator[stage_context[9]][s])
                          + (signs[index] ? 10'(chip_9) : -10'(chip_9));
    end
  end

  // stages 10 and 11: the largest of the 16 correlations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_10 <= 1'b0;
      decide_11 <= 1'b0;
      decide_12 <= 1'b0;
    end else begin
      decide_10 <= |symbol_end;
      decide_11 <= decide_10;
      decide_12 <= decide_11;
    end
  end

  assign decide_values = accumulator[decide_context_10];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      round_1[i] = larger(candidate(decide_values[2 * i], 3'(2 * i)),
                          candidate(decide_values[2 * i + 1], 3'(2 * i + 1)));
    end
    for (int i = 0; i < 2; i++) begin
      round_2[i] = larger(finalists_11[2 * i], finalists_11[2 * i + 1]);
    end
  end

  always_ff @(posedge clk) begin
    decide_context_10 <= stage_context[9];
    decide_context_11 <= decide_context_10;
    decide_context_12 <= decide_context_11;
    finalists_11      <= round_1;
    winner_12         <= larger(round_2[0], round_2[1]);
  end

  // stage 12: decision
  assign decision_valid = {decide_12 & decide_context_12 & active[1], decide_12 & ~decide_context_12 & active[0]};
  assign claim_allowed  = {slot_free & ~claim_held[0], slot_free & ~claim_held[1]};

  for (genvar x = 0; x < 2; x++) begin : contexts
    rx_despreader_context u_context (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .live                 (1'(x) == live_index),
      .begin_search         (begin_search[x]),
      .begin_sample         (start_sample),
      .abandon              (abandon[x]),
      .locked               (locked[x]),
      .lock_start           (lock_start[x]),
      .deciding             (deciding[x]),
      .claim_held           (claim_held[x]),
      .issue                (issue[x]),
      .next_sample          (next_sample[x]),
      .ready                (ready[x]),
      .issue_weight         (issue_weight[x]),
      .record_missing       (record_missing[x]),
      .record_ahead_missing (record_ahead_missing[x]),
      .record_fill          (record_fill[x]),
      .record_slot          (energy_rd_addr),
      .record_weight        (weight_of(energy_rd_data[26:24])),
      .point_valid          (point_valid[x]),
      .point_re             (point_re_4),
      .point_im             (point_im_4),
      .earlier_re           (earlier_re[x]),
      .earlier_im           (earlier_im[x]),
      .chip_valid           (chip_valid[x]),
      .chip_value           (chip_7),
      .window               (window[x]),
      .sample_valid         (sample_valid[x]),
      .correlation          (correlation_9),
      .erased               (erased_9),
      .threshold            (threshold[x]),
      .chip_index           (chip_index[x]),
      .symbol_end           (symbol_end[x]),
      .accumulator_next     (accumulator_next),
      .accumulator          (accumulator[x]),
      .decision_valid       (decision_valid[x]),
      .decision_symbol      (winner_12[3:0]),
      .decision_value       ({1'b0, winner_12[12:4]}),
      .re_sum               (re_sum),
      .claim_allowed        (claim_allowed[x]),
      .claim                (claim[x]),
      .byte_valid           (byte_valid[x]),
      .byte_index           (byte_index[x]),
      .byte_data            (byte_data[x]),
      .finish               (finish[x]),
      .descriptor           (descriptor[x]),
      .finish_position      (finish_position[x])
    );
  end

  // frame store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_claim      <= 1'b0;
      slot_commit     <= 1'b0;
      slot_abort      <= 1'b0;
      slot_descriptor <= '0;
      frame_dropped   <= 1'b0;
      frame_wr_en     <= 1'b0;
      frame_wr_addr   <= '0;
      frame_wr_data   <= '0;
    end else begin
      slot_claim    <= |claim;
      slot_commit   <= |(finish & claim_held);
      slot_abort    <= |(abandon & claim_held);
      frame_dropped <= |(finish & ~claim_held);
      frame_wr_en   <= |byte_valid;
      if (|byte_valid) begin
        frame_wr_addr <= {slot_index, byte_index[decide_context_12]};
        frame_wr_data <= byte_data[decide_context_12];
      end
      if (|finish) begin
        slot_descriptor <= descriptor[decide_context_12];
      end
    end
  end

  // energy records: the live context's own slot first, then the re-search's slot and the slot after it
  assign request_busy  = energy_rd_req | fill_1 | fill_2;
  assign record_lag    = live_lag + 13'd1 + {10'd0, live_next[2:0]};
  assign ahead_allowed = ~search_gap[12] & search_gap[11:4] != '0;
  assign record_fill   = {fill_2 & request_context, fill_2 & ~request_context};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_rd_req   <= 1'b0;
      energy_rd_addr  <= '0;
      request_context <= 1'b0;
      fill_1          <= 1'b0;
      fill_2          <= 1'b0;
    end else begin
      fill_1 <= energy_rd_grant;
      fill_2 <= fill_1;
      if (energy_rd_grant) begin
        energy_rd_req <= 1'b0;
      end else if (!request_busy) begin
        // a slot's record is final once the sample 16 after its last sample is written
        if (active[live_index] & record_missing[live_index] & $signed(record_lag) >= 13'sd0) begin
          energy_rd_req   <= 1'b1;
          energy_rd_addr  <= live_next[10:3];
          request_context <= live_index;
        end else if (running & ~ended & record_missing[search_index]) begin
          energy_rd_req   <= 1'b1;
          energy_rd_addr  <= search_next[10:3];
          request_context <= search_index;
        end else if (running & record_ahead_missing[search_index] & ahead_allowed) begin
          energy_rd_req   <= 1'b1;
          energy_rd_addr  <= search_next[10:3] + 8'd1;
          request_context <= search_index;
        end
      end
    end
  end

  // re-search start: the latest of 32 after the oldest ring sample, the end of the last stored frame and 16
  // after the last channel change. One position keeps the later of the last two bounds. A change lies after
  // every frame end, but a re-search can store a frame from before the change after it, so a stored frame
  // replaces the position only where it ends later.
  assign floor_relative  = floor_position - write_position;
  assign floor_held      = floor_valid & floor_relative[12:11] != 2'b10;
  assign oldest_relative = ring_full ? -13'd2016 : -write_position;
  assign start_relative  = floor_held & $signed(floor_relative) > $signed(oldest_relative)
                         ? floor_relative : oldest_relative;
  assign start_sample    = write_position + start_relative;

  // while the position is held both lie within 2048 samples of the write position, so the sign orders them
  assign frame_stored = |(finish & claim_held);
  assign frame_end    = finish_position[decide_context_12];
  assign floor_raise  = frame_stored & (~floor_held | $signed(13'(frame_end - floor_position)) >= 13'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_position <= '0;
      floor_valid    <= 1'b0;
    end else if (channel_change) begin
      floor_position <= write_position + 13'd16;
      floor_valid    <= 1'b1;
    end else if (floor_raise) begin
      floor_position <= frame_end;
      floor_valid    <= 1'b1;
    end else if (!floor_held) begin
      floor_valid <= 1'b0;
    end
  end

  // re-search control
  assign research_requests = {1'b0, converged & research_enable} + {1'b0, research_cmd};
  assign pending_sum       = {1'b0, research_pending} + {2'b0, research_requests} - {3'b0, start};
  assign in_flight         = {|(stage_valid & stage_context) | deciding[1],
                              |(stage_valid & ~stage_context) | deciding[0]};
  assign start             = research_pending != 3'd0 & ~running & ~trailing & ~locked[live_index]
                           & ~in_flight[search_index] & ~request_busy;
  assign settle            = running & ended & ~in_flight[search_index];
  assign takeover          = settle & locked[search_index] & reached;
  assign yield_lock        = settle & locked[search_index] & ~reached;
  assign abandon           = {2{channel_change}}
                           | {(takeover | yield_lock) & live_index, (takeover | yield_lock) & ~live_index};
  assign begin_search      = {start & search_index, start & ~search_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_index       <= 1'b0;
      active           <= 2'b01;
      running          <= 1'b0;
      trailing         <= 1'b0;
      research_pending <= '0;
    end else begin
      research_pending <= pending_sum[3] ? 3'd7 : pending_sum[2:0];

      // a re-search that reaches the live position in a frame becomes the live context with its chip
      // history, and the former live context drops its frame; one that reaches the end below a live lock
      // while in a frame goes on and the live context drops its lock instead
      if (start) begin
        running              <= 1'b1;
        active[search_index] <= 1'b1;
      end else if (takeover) begin
        running            <= 1'b0;
        trailing           <= 1'b1;
        live_index         <= search_index;
        active[live_index] <= 1'b0;
      end else if (settle & ~locked[search_index]) begin
        running              <= 1'b0;
        active[search_index] <= 1'b0;
      end else if (trailing & ~locked[live_index]) begin
        trailing <= 1'b0;
      end
    end
  end

  assign research_active = research_pending != 3'd0 | running | trailing;
  assign live_locked     = locked[live_index];

  // nothing is read before the sample 16 after it is written
  issue_behind_writes : assert property (@(posedge clk) disable iff (!rst_n)
    issue_any |-> $signed(13'(write_position - 13'd17 - issue_sample)) >= 13'sd0);

  // ring control counts a sample before it announces it
  written_counted : assert property (@(posedge clk) disable iff (!rst_n)
    sample_written |-> write_count == $past(write_count) + 24'd1);

  one_claim : assert property (@(posedge clk) disable iff (!rst_n)
    !(claim_held[0] && claim_held[1]));

  // a live lock starts behind the live position
  end_within_live : assert property (@(posedge clk) disable iff (!rst_n)
    running && locked[live_index] |-> $signed(13'(live_next - search_end)) > 13'sd0);

  claim_alone : assert property (@(posedge clk) disable iff (!rst_n)
    slot_claim |-> !slot_commit && !slot_abort);

endmodule
