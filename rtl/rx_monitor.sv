module rx_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        active,
  output logic        running,
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic [2:0]  burst_level,
  input  logic [2:0]  margin,
  output logic        record_valid,
  output logic        record_rewrite,
  output logic [31:0] record_data,
  output logic        blocker
);

  // start and stop
  logic clear;
  logic accept;

  // a sample in the start cycle is the first of the new run
  assign clear  = active ^ running;
  assign accept = sample_valid & active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= active;
    end
  end

  // sample buffer, the newest 32 samples
  logic [9:0] buffer_i [32];
  logic [9:0] buffer_q [32];
  logic [4:0] write_index;
  logic       primed;
  logic       bin_start;
  logic [4:0] write_address;
  logic       buffer_load;
  logic       buffer_clk;

  assign write_address = clear ? 5'd0 : write_index;
  assign buffer_load   = accept;

  // the top gates the monitor's own clock, so every bank gate also takes that enable
  rx_clock_gate u_buffer_gate (
    .clk         (root_clk),
    .enable      (clock_enable & buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_i[write_address] <= sample_i;
    buffer_q[write_address] <= sample_q;
  end

  // from sample 24 on, every sample s completes bin s mod 8 of the frame that ends at the next
  // sample 7 mod 8, whose four samples are s - 24, s - 16, s - 8 and s
  assign bin_start = accept & ~clear & (primed | (write_index[4:3] == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      primed      <= 1'b0;
    end else if (clear) begin
      write_index <= {4'd0, accept};
      primed      <= 1'b0;
    end else if (accept) begin
      write_index <= write_index + 5'd1;
      if (write_index == 5'd31) begin
        primed <= 1'b1;
      end
    end
  end

  // window reads, oldest sample of the bin first
  logic       read_busy;
  logic [1:0] read_count;
  logic [4:0] read_base;
  logic [4:0] read_address;
  logic [4:0] window_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy  <= 1'b0;
      read_count <= '0;
    end else if (clear) begin
      read_busy  <= 1'b0;
      read_count <= '0;
    end else if (bin_start) begin
      read_busy  <= 1'b1;
      read_count <= '0;
    end else if (read_busy) begin
      read_count <= read_count + 2'd1;
      if (read_count == 2'd3) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_start) begin
      read_base <= write_index;
    end
  end

  assign read_address = {read_base[4:3] + read_count + 2'd1, read_base[2:0]};
  assign window_index = {read_count, read_base[2:0]};

  function automatic logic [7:0] window_weight(input logic [4:0] index);
    logic [3:0] half;
    half = index[4] ? ~index[3:0] : index[3:0];
    case (half)
      4'd0:    window_weight = 8'd13;
      4'd1:    window_weight = 8'd37;
      4'd2:    window_weight = 8'd62;
      4'd3:    window_weight = 8'd86;
      4'd4:    window_weight = 8'd109;
      4'd5:    window_weight = 8'd131;
      4'd6:    window_weight = 8'd152;
      4'd7:    window_weight = 8'd171;
      4'd8:    window_weight = 8'd189;
      4'd9:    window_weight = 8'd205;
      4'd10:   window_weight = 8'd219;
      4'd11:   window_weight = 8'd231;
      4'd12:   window_weight = 8'd240;
      4'd13:   window_weight = 8'd247;
      4'd14:   window_weight = 8'd252;
      default: window_weight = 8'd255;
    endcase
  endfunction

  // window stage 1: read
  logic signed [9:0] read_i;
  logic signed [9:0] read_q;
  logic [7:0]        read_weight;
  logic              read_valid;
  logic [4:0]        read_step;

  always_ff @(posedge clk) begin
    read_i      <= buffer_i[read_address];
    read_q      <= buffer_q[read_address];
    read_weight <= window_weight(window_index);
    read_step   <= {read_base[2:0], read_count};
  end

  // window stage 2: multiply
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;
  logic               product_valid;
  logic [4:0]         product_step;

  always_ff @(posedge clk) begin
    product_i    <= read_i * $signed({1'b0, read_weight});
    product_q    <= read_q * $signed({1'b0, read_weight});
    product_step <= read_step;
  end

  // window stage 3: fold four products into bin b, rounding constant first
  logic signed [19:0] fold_i;
  logic signed [19:0] fold_q;
  logic               fold_done;
  logic [2:0]         fold_bin;
  logic signed [11:0] folded_i;
  logic signed [11:0] folded_q;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      fold_i <= ((product_step[1:0] == 2'd0) ? 20'sd128 : fold_i) + 20'(product_i);
      fold_q <= ((product_step[1:0] == 2'd0) ? 20'sd128 : fold_q) + 20'(product_q);
    end
    fold_bin <= product_step[4:2];
  end

  assign folded_i = fold_i[19:8];
  assign folded_q = fold_q[19:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      product_valid <= 1'b0;
      fold_done     <= 1'b0;
    end else if (clear) begin
      read_valid    <= 1'b0;
      product_valid <= 1'b0;
      fold_done     <= 1'b0;
    end else begin
      read_valid    <= read_busy;
      product_valid <= read_valid;
      fold_done     <= product_valid & (product_step[1:0] == 2'd3);
    end
  end

  // each folded bin is held for its four accumulator updates
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic [2:0]         held_bin;
  logic               held_loaded;
  logic               held_load;
  logic               held_clk;

  assign held_load = fold_done;

  rx_clock_gate u_held_gate (
    .clk         (root_clk),
    .enable      (clock_enable & held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_i   <= folded_i;
    held_q   <= folded_q;
    held_bin <= fold_bin;
  end

  // the 8-point transform splits exactly into two 4-point ones, because T[r+2] = -j T[r] and
  // T[r+4] = -T[r]: X_2k = 256 * sum of v_b (-j)^(kb) and X_2k+1 = sum of v_b T[b mod 4] (-1)^(b/4) (-j)^(kb).
  // T[b mod 4] is formed as 256 for even b and 181 - j181 for odd b; its factor -j for b mod 4 = 2, 3
  // and the sign for b >= 4 are left to the band update.
  logic signed [12:0] twiddle_i;
  logic signed [12:0] twiddle_q;
  logic [2:0]         twiddle_bin;
  logic               twiddle_loaded;
  logic signed [19:0] twiddle_wide_i;
  logic signed [19:0] twiddle_wide_q;
  logic signed [19:0] odd_term_i;
  logic signed [19:0] odd_term_q;
  logic [2:0]         odd_term_bin;

  // the held bin stays for four cycles, so the twiddle stages need no enable
  always_ff @(posedge clk) begin
    if (held_bin[0]) begin
      twiddle_i <= 13'(held_i) + 13'(held_q);
      twiddle_q <= 13'(held_q) - 13'(held_i);
    end else begin
      twiddle_i <= 13'(held_i);
      twiddle_q <= 13'(held_q);
    end
    twiddle_bin <= held_bin;
  end

  assign twiddle_wide_i = 20'(twiddle_i);
  assign twiddle_wide_q = 20'(twiddle_q);

  always_ff @(posedge clk) begin
    if (twiddle_bin[0]) begin
      odd_term_i <= (twiddle_wide_i <<< 7) + (twiddle_wide_i <<< 5) + (twiddle_wide_i <<< 4)
                  + (twiddle_wide_i <<< 2) + twiddle_wide_i;
      odd_term_q <= (twiddle_wide_q <<< 7) + (twiddle_wide_q <<< 5) + (twiddle_wide_q <<< 4)
                  + (twiddle_wide_q <<< 2) + twiddle_wide_q;
    end else begin
      odd_term_i <= twiddle_wide_i <<< 8;
      odd_term_q <= twiddle_wide_q <<< 8;
    end
    odd_term_bin <= twiddle_bin;
  end

  // four-point transforms by rotating accumulators, one band per cycle
  logic signed [14:0] even_band_i [4];
  logic signed [14:0] even_band_q [4];
  logic signed [22:0] odd_band_i  [4];
  logic signed [22:0] odd_band_q  [4];
  logic               even_busy;
  logic [1:0]         even_count;
  logic               odd_busy;
  logic [1:0]         odd_count;
  logic [1:0]         even_turn;
  logic [1:0]         odd_turn;
  logic signed [14:0] even_addend_i;
  logic signed [14:0] even_addend_q;
  logic signed [22:0] odd_addend_i;
  logic signed [22:0] odd_addend_q;
  logic signed [14:0] even_base_i;
  logic signed [14:0] even_base_q;
  logic signed [22:0] odd_base_i;
  logic signed [22:0] odd_base_q;
  logic signed [14:0] even_next_i;
  logic signed [14:0] even_next_q;
  logic signed [22:0] odd_next_i;
  logic signed [22:0] odd_next_q;

  // multiples of -j: turn 1 gives (q, -i), 2 gives (-i, -q), 3 gives (-q, i)
  assign even_turn = 2'(even_count * held_bin[1:0]);
  assign odd_turn  = 2'(odd_count * odd_term_bin[1:0]) + {odd_term_bin[2], odd_term_bin[1]};

  always_comb begin
    even_addend_i = even_turn[0] ? 15'(held_q) : 15'(held_i);
    even_addend_q = even_turn[0] ? 15'(held_i) : 15'(held_q);
    odd_addend_i  = odd_turn[0] ? 23'(odd_term_q) : 23'(odd_term_i);
    odd_addend_q  = odd_turn[0] ? 23'(odd_term_i) : 23'(odd_term_q);

    even_base_i = (held_bin == 3'd0) ? 15'sd0 : even_band_i[0];
    even_base_q = (held_bin == 3'd0) ? 15'sd0 : even_band_q[0];
    odd_base_i  = (odd_term_bin == 3'd0) ? 23'sd0 : odd_band_i[0];
    odd_base_q  = (odd_term_bin == 3'd0) ? 23'sd0 : odd_band_q[0];

    even_next_i = even_turn[1] ? even_base_i - even_addend_i : even_base_i + even_addend_i;
    even_next_q = (even_turn[1] ^ even_turn[0]) ? even_base_q - even_addend_q : even_base_q + even_addend_q;
    odd_next_i  = odd_turn[1] ? odd_base_i - odd_addend_i : odd_base_i + odd_addend_i;
    odd_next_q  = (odd_turn[1] ^ odd_turn[0]) ? odd_base_q - odd_addend_q : odd_base_q + odd_addend_q;
  end

  always_ff @(posedge clk) begin
    if (even_busy) begin
      even_band_i[3] <= even_next_i;
      even_band_q[3] <= even_next_q;
      for (int k = 0; k < 3; k++) begin
        even_band_i[k] <= even_band_i[k+1];
        even_band_q[k] <= even_band_q[k+1];
      end
    end

    if (odd_busy) begin
      odd_band_i[3] <= odd_next_i;
      odd_band_q[3] <= odd_next_q;
      for (int k = 0; k < 3; k++) begin
        odd_band_i[k] <= odd_band_i[k+1];
        odd_band_q[k] <= odd_band_q[k+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_loaded    <= 1'b0;
      twiddle_loaded <= 1'b0;
      even_busy      <= 1'b0;
      even_count     <= '0;
      odd_busy       <= 1'b0;
      odd_count      <= '0;
    end else if (clear) begin
      held_loaded    <= 1'b0;
      twiddle_loaded <= 1'b0;
      even_busy      <= 1'b0;
      even_count     <= '0;
      odd_busy       <= 1'b0;
      odd_count      <= '0;
    end else begin
      held_loaded    <= fold_done;
      twiddle_loaded <= held_loaded;

      if (fold_done) begin
        even_busy  <= 1'b1;
        even_count <= 2'd0;
      end else if (even_busy) begin
        even_count <= even_count + 2'd1;
        if (even_count == 2'd3) begin
          even_busy <= 1'b0;
        end
      end

      if (twiddle_loaded) begin
        odd_busy  <= 1'b1;
        odd_count <= 2'd0;
      end else if (odd_busy) begin
        odd_count <= odd_count + 2'd1;
        if (odd_count == 2'd3) begin
          odd_busy <= 1'b0;
        end
      end
    end
  end

  // magnitudes of the finished bands as bin 7 goes in, even bands two cycles ahead of the odd ones.
  // an even band is 256 times its accumulator, so its magnitude 256 max + 128 min is kept 7 bits down.
  logic               even_final;
  logic               odd_final;
  logic [13:0]        even_absolute_i;
  logic [13:0]        even_absolute_q;
  logic [21:0]        odd_absolute_i;
  logic [21:0]        odd_absolute_q;
  logic               even_absolute_valid;
  logic               odd_absolute_valid;
  logic               odd_absolute_end;

  assign even_final = even_busy & (held_bin == 3'd7);
  assign odd_final  = odd_busy & (odd_term_bin == 3'd7);

  always_ff @(posedge clk) begin
    even_absolute_i <= 14'(even_next_i[14] ? -even_next_i : even_next_i);
    even_absolute_q <= 14'(even_next_q[14] ? -even_next_q : even_next_q);
    odd_absolute_i  <= 22'(odd_next_i[22] ? -odd_next_i : odd_next_i);
    odd_absolute_q  <= 22'(odd_next_q[22] ? -odd_next_q : odd_next_q);
  end

  logic [15:0] even_magnitude;
  logic [22:0] odd_magnitude;
  logic        even_magnitude_valid;
  logic        odd_magnitude_valid;
  logic        odd_magnitude_end;

  always_ff @(posedge clk) begin
    if (even_absolute_i >= even_absolute_q) begin
      even_magnitude <= {1'b0, even_absolute_i, 1'b0} + 16'(even_absolute_q);
    end else begin
      even_magnitude <= {1'b0, even_absolute_q, 1'b0} + 16'(even_absolute_i);
    end

    if (odd_absolute_i >= odd_absolute_q) begin
      odd_magnitude <= 23'(odd_absolute_i) + 23'(odd_absolute_q[21:1]);
    end else begin
      odd_magnitude <= 23'(odd_absolute_q) + 23'(odd_absolute_i[21:1]);
    end
  end

  // record energies, one rotating accumulator per band; the first frame of a record loads them
  logic [1:0]  frame_position;
  logic [17:0] even_energy [4];
  logic [24:0] odd_energy  [4];
  logic        even_energy_valid;
  logic        odd_energy_valid;
  logic        odd_energy_end;
  logic        even_energy_load;
  logic        even_energy_clk;
  logic        odd_energy_load;
  logic        odd_energy_clk;

  assign even_energy_load = even_magnitude_valid;
  assign odd_energy_load  = odd_magnitude_valid;

  rx_clock_gate u_even_energy_gate (
    .clk         (root_clk),
    .enable      (clock_enable & even_energy_load),
    .test_enable (scan_en),
    .gated_clk   (even_energy_clk)
  );

  rx_clock_gate u_odd_energy_gate (
    .clk         (root_clk),
    .enable      (clock_enable & odd_energy_load),
    .test_enable (scan_en),
    .gated_clk   (odd_energy_clk)
  );

  always_ff @(posedge even_energy_clk) begin
    for (int k = 0; k < 3; k++) begin
      even_energy[k] <= even_energy[k+1];
    end
    even_energy[3] <= ((frame_position == 2'd0) ? 18'd0 : even_energy[0]) + 18'(even_magnitude);
  end

  always_ff @(posedge odd_energy_clk) begin
    for (int k = 0; k < 3; k++) begin
      odd_energy[k] <= odd_energy[k+1];
    end
    odd_energy[3] <= ((frame_position == 2'd0) ? 25'd0 : odd_energy[0]) + 25'(odd_magnitude);
  end

  function automatic logic [2:0] band_level(input logic [24:17] value);
    if (value[24] | value[23]) begin
      band_level = 3'd7;
    end else if (value[22]) begin
      band_level = 3'd6;
    end else if (value[21]) begin
      band_level = 3'd5;
    end else if (value[20]) begin
      band_level = 3'd4;
    end else if (value[19]) begin
      band_level = 3'd3;
    end else if (value[18]) begin
      band_level = 3'd2;
    end else if (value[17]) begin
      band_level = 3'd1;
    end else begin
      band_level = 3'd0;
    end
  endfunction

  // levels of the last frame of a record, the lowest band ending in bits 2:0
  logic [11:0] even_levels;
  logic [11:0] odd_levels;
  logic [23:0] levels;
  logic        levels_ready;

  always_ff @(posedge clk) begin
    if (even_energy_valid & (frame_position == 2'd3)) begin
      even_levels <= {band_level(even_energy[3][17:10]), even_levels[11:3]};
    end
    if (odd_energy_valid & (frame_position == 2'd3)) begin
      odd_levels <= {band_level(odd_energy[3][24:17]), odd_levels[11:3]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      levels[6*k +: 3]     = even_levels[3*k +: 3];
      levels[6*k + 3 +: 3] = odd_levels[3*k +: 3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_absolute_valid  <= 1'b0;
      odd_absolute_valid   <= 1'b0;
      odd_absolute_end     <= 1'b0;
      even_magnitude_valid <= 1'b0;
      odd_magnitude_valid  <= 1'b0;
      odd_magnitude_end    <= 1'b0;
      even_energy_valid    <= 1'b0;
      odd_energy_valid     <= 1'b0;
      odd_energy_end       <= 1'b0;
      frame_position       <= '0;
      levels_ready         <= 1'b0;
    end else if (clear) begin
      even_absolute_valid  <= 1'b0;
      odd_absolute_valid   <= 1'b0;
      odd_absolute_end     <= 1'b0;
      even_magnitude_valid <= 1'b0;
      odd_magnitude_valid  <= 1'b0;
      odd_magnitude_end    <= 1'b0;
      even_energy_valid    <= 1'b0;
      odd_energy_valid     <= 1'b0;
      odd_energy_end       <= 1'b0;
      frame_position       <= '0;
      levels_ready         <= 1'b0;
    end else begin
      even_absolute_valid  <= even_final;
      odd_absolute_valid   <= odd_final;
      odd_absolute_end     <= odd_final & (odd_count == 2'd3);
      even_magnitude_valid <= even_absolute_valid;
      odd_magnitude_valid  <= odd_absolute_valid;
      odd_magnitude_end    <= odd_absolute_end;
      even_energy_valid    <= even_magnitude_valid;
      odd_energy_valid     <= odd_magnitude_valid;
      odd_energy_end       <= odd_magnitude_end;
      levels_ready         <= odd_energy_valid & odd_energy_end & (frame_position == 2'd3);
      if (odd_energy_valid & odd_energy_end) begin
        frame_position <= frame_position + 2'd1;
      end
    end
  end

  // record flags
  logic [2:0] level [8];

  logic [3:0] blocker_threshold;
  logic       candidate;
  logic       blocker_found;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      level[k] = levels[3*k +: 3];
    end
    blocker_threshold = {1'b0, level[0]} + {1'b0, margin};
    blocker_found = ({1'b0, level[1]} >= blocker_threshold) | ({1'b0, level[2]} >= blocker_threshold)
                  | ({1'b0, level[6]} >= blocker_threshold) | ({1'b0, level[7]} >= blocker_threshold);
    candidate = 1'b0;
    for (int k = 1; k < 8; k++) begin
      candidate = candidate | (level[k] >= burst_level);
    end
  end

  // the rewrite of the previous record goes out two cycles ahead of the new one
  logic       record_candidate;
  logic       record_blocker;
  logic       record_burst;
  logic       rewrite_needed;
  logic [2:0] emit;
  logic       previous_candidate;
  logic       previous_burst;
  logic [4:0] sequence_number;
  logic       record_load;
  logic       record_clk;

  always_ff @(posedge clk) begin
    if (levels_ready) begin
      record_candidate <= candidate;
      record_blocker   <= blocker_found;
      record_burst     <= candidate & previous_candidate;
      rewrite_needed   <= candidate & previous_candidate & ~previous_burst;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit               <= '0;
      record_valid       <= 1'b0;
      record_rewrite     <= 1'b0;
      previous_candidate <= 1'b0;
      previous_burst     <= 1'b0;
      blocker            <= 1'b0;
      sequence_number    <= '0;
    end else if (clear) begin
      emit               <= '0;
      record_valid       <= 1'b0;
      record_rewrite     <= 1'b0;
      previous_candidate <= 1'b0;
      previous_burst     <= 1'b0;
      blocker            <= 1'b0;
      sequence_number    <= '0;
    end else begin
      emit           <= {emit[1:0], levels_ready};
      record_valid   <= (emit[0] & rewrite_needed) | emit[2];
      record_rewrite <= emit[0] & rewrite_needed;

      if (emit[2]) begin
        previous_candidate <= record_candidate;
        previous_burst     <= record_burst;
        blocker            <= record_blocker;
        sequence_number    <= sequence_number + 5'd1;
      end
    end
  end

  // record word, held through a clear
  assign record_load = ~clear & (emit[2] | (emit[0] & rewrite_needed));

  rx_clock_gate u_record_gate (
    .clk         (root_clk),
    .enable      (clock_enable & record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
    end else begin
      if (emit[0] & rewrite_needed) begin
        record_data[24] <= 1'b1;
      end

      if (emit[2]) begin
        record_data <= {sequence_number, record_blocker, 1'b0, record_burst, levels};
      end
    end
  end

  // the window reads of one bin take four cycles, so samples must be at least four cycles apart. The check
  // is clocked on the core clock because the monitor's own clock stops while it is off, and past samples
  // taken on it would then reach back across the stop.
  sample_spacing : assert property (@(posedge root_clk) disable iff (!rst_n)
    ($past(accept & running, 1) | $past(accept & running, 2) | $past(accept & running, 3))
    |-> !(accept & running));

  read_free : assert property (@(posedge clk) disable iff (!rst_n)
    bin_start |-> !read_busy || read_count == 2'd3);

  rewrite_is_record : assert property (@(posedge clk) disable iff (!rst_n)
    record_rewrite |-> record_valid);

endmodule
