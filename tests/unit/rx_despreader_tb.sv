module rx_despreader_tb;

  localparam int MAX_SAMPLES  = 32768;
  localparam int MAX_EXPECTED = 1024;

  logic         clk;
  logic         rst_n;

  // ring control
  logic         in_valid;
  logic [15:0]  in_i;
  logic [15:0]  in_q;
  logic         record_valid;
  logic [31:0]  record_data;
  logic [3:0]   ring_wr_en;
  logic [8:0]   ring_wr_addr;
  logic [31:0]  ring_wr_data;
  logic         energy_en;
  logic         energy_we;
  logic [7:0]   energy_addr;
  logic [31:0]  energy_wdata;
  logic [31:0]  energy_rdata;
  logic         energy_rd_req;
  logic [7:0]   energy_rd_addr;
  logic         energy_rd_grant;
  logic [23:0]  write_count;
  logic         ring_full;
  logic         sample_written;

  // despreader
  logic [3:0]   ring_rd_en;
  logic [8:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;
  logic         frame_wr_en;
  logic [9:0]   frame_wr_addr;
  logic [7:0]   frame_wr_data;
  logic         slot_free;
  logic [2:0]   slot_index;
  logic         slot_claim;
  logic         slot_commit;
  logic         slot_abort;
  logic [31:0]  slot_descriptor;
  logic         frame_dropped;
  logic [9:0]   live_threshold;
  logic [9:0]   re_threshold;
  logic [12:0]  re_sum;
  logic [3:0]   sample_shift;
  logic [3:0]   chip_shift;
  logic         research_cmd;
  logic         channel_change;
  logic         research_active;
  logic         live_locked;

  // memories and frame store
  logic [31:0]  ring_memory [4][512];
  logic [31:0]  ring_macro [4];
  logic [31:0]  energy_memory [256];
  logic [31:0]  energy_macro;
  logic [7:0]   frame_memory [1024];
  logic         claimed;
  int           published;
  int           capacity;

  logic [71:0]  stimulus [MAX_SAMPLES];
  logic [35:0]  expected [MAX_EXPECTED];
  logic [24:0]  starts [64];
  int           start_index;
  logic [10:0]  read_lag;
  string        run;
  string        cases;
  int           expected_index;
  int           errors;
  int           frames_checked;
  int           unknown_cycles;
  int           spacing;

  rx_ring_ctrl u_ring_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .record_valid    (record_valid),
    .record_rewrite  (1'b0),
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

  rx_despreader dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .research_enable (1'b0),
    .converged       (1'b0),
    .research_cmd    (research_cmd),
    .channel_change  (channel_change),
    .research_active (research_active),
    .live_locked     (live_locked)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ring banks and energy memory with the wrappers' registered read data
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (ring_wr_en[bank]) begin
        ring_memory[bank][ring_wr_addr] <= ring_wr_data;
      end
      if (ring_rd_en[bank]) begin
        ring_macro[bank] <= ring_memory[bank][ring_rd_addr];
      end
      ring_rd_data[32 * bank +: 32] <= ring_macro[bank];
    end
    if (energy_en && energy_we) begin
      energy_memory[energy_addr] <= energy_wdata;
    end
    if (energy_en && !energy_we) begin
      energy_macro <= energy_memory[energy_addr];
    end
    energy_rdata <= energy_macro;
    if (frame_wr_en) begin
      frame_memory[frame_wr_addr] <= frame_wr_data;
    end
  end

  // frame store: one claimed slot at a time, slots in order, every waiting frame popped at once
  assign slot_free  = !claimed && published < capacity;
  assign slot_index = 3'(published);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed   <= 1'b0;
      published <= 0;
    end else if (slot_commit) begin
      claimed   <= 1'b0;
      published <= published + 1;
    end else if (slot_claim) begin
      claimed <= 1'b1;
    end else if (slot_abort) begin
      claimed <= 1'b0;
    end
  end

  // frames against the model's
  task automatic check_frame(input logic stored, input logic [31:0] descriptor, input logic [2:0] slot);
    int length;
    if (expected_index >= MAX_EXPECTED || expected[expected_index][35:32] != (stored ? 4'd1 : 4'd2)) begin
      errors++;
      $display("%s frame %0d: unexpected %s frame, descriptor %h", run, frames_checked,
               stored ? "stored" : "dropped", descriptor);
      return;
    end
    if (descriptor !== expected[expected_index][31:0]) begin
      errors++;
      $display("%s frame %0d: descriptor %h, expected %h", run, frames_checked, descriptor,
               expected[expected_index][31:0]);
    end
    length = int'(expected[expected_index][6:0]);
    expected_index++;
    if (stored) begin
      for (int k = 0; k < length; k++) begin
        if (expected[expected_index][35:32] != 4'd3 || frame_memory[{slot, 7'(k)}] !== expected[expected_index][7:0]) begin
          errors++;
          $display("%s frame %0d byte %0d: %h, expected %h", run, frames_checked, k, frame_memory[{slot, 7'(k)}],
                   expected[expected_index][7:0]);
        end
        expected_index++;
      end
    end
    frames_checked++;
  endtask

  always @(posedge clk) begin
    logic        commit_seen;
    logic        drop_seen;
    logic [2:0]  slot_seen;
    logic [31:0] descriptor_seen;
    commit_seen     = rst_n && slot_commit;
    drop_seen       = rst_n && frame_dropped;
    slot_seen       = slot_index;
    descriptor_seen = slot_descriptor;
    if (rst_n && $isunknown({ring_rd_en, energy_rd_req, frame_wr_en, slot_claim, slot_commit, slot_abort,
                             frame_dropped, research_active, live_locked})) begin
      unknown_cycles++;
    end

    // the last byte is written at this edge
    #1;
    if (drop_seen) begin
      check_frame(1'b0, descriptor_seen, 3'd0);
    end
    if (commit_seen) begin
      check_frame(1'b1, descriptor_seen, slot_seen);
    end
  end

  // no ring sample is read before the one 16 after it is written, the re-search starts where the model's does
  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (ring_rd_en[bank]) begin
          read_lag = write_count[10:0] - 11'd17 - {ring_rd_addr, 2'(bank)};
          if (read_lag > 11'd2030) begin
            errors++;
            $display("%s: sample %h read at write count %0d", run, {ring_rd_addr, 2'(bank)}, write_count);
          end
        end
      end
      if (dut.start) begin
        if (starts[start_index][24] !== 1'b1 || dut.start_sample !== starts[start_index][12:0]) begin
          errors++;
          $display("%s: re-search %0d starts at sample %0d modulo 8192, expected %0d", run, start_index,
                   dut.start_sample, starts[start_index][24] ? int'(starts[start_index][12:0]) : -1);
        end
        start_index++;
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int          index;
    int          expected_count;
    logic [71:0] line;

    if (!$value$plusargs("run=%s", run)) begin
      run = "live";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    for (int k = 0; k < MAX_SAMPLES; k++) begin
      stimulus[k] = {1'b1, 71'b0};
    end
    for (int k = 0; k < MAX_EXPECTED; k++) begin
      expected[k] = '0;
    end
    for (int k = 0; k < 64; k++) begin
      starts[k] = '0;
    end
    $readmemh({cases, "/despreader_", run, "_starts.hex"}, starts);
    $readmemh({cases, "/despreader_", run, "_stimulus.hex"}, stimulus);
    $readmemh({cases, "/despreader_", run, "_expected.hex"}, expected);
    expected_count = 0;
    while (expected_count < MAX_EXPECTED && expected[expected_count][35:32] != 4'd0) begin
      expected_count++;
    end

    line           = stimulus[0];
    spacing        = int'(line[71:64]);
    live_threshold = line[63:54];
    re_threshold   = line[53:44];
    re_sum         = line[43:31];
    sample_shift   = line[30:27];
    chip_shift     = line[26:23];
    capacity       = int'(line[22:19]);

    expected_index = 0;
    start_index    = 0;
    errors         = 0;
    frames_checked = 0;
    unknown_cycles = 0;
    rst_n          = 1'b0;
    in_valid       = 1'b0;
    in_i           = '0;
    in_q           = '0;
    record_valid   = 1'b0;
    record_data    = '0;
    research_cmd   = 1'b0;
    channel_change = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(3);

    // a sample every spacing cycles, its record, a re-search command, a RE_SUM write and a pop in the next
    // cycle, a channel change four cycles after the write
    index = 1;
    while (!stimulus[index][71]) begin
      line       = stimulus[index];
      in_valid   = 1'b1;
      {in_q, in_i} = line[31:0];
      idle(1);
      in_valid     = 1'b0;
      record_valid = line[64];
      record_data  = line[63:32];
      research_cmd = line[65];
      if (line[67]) begin
        re_sum = line[44:32];
      end
      if (line[68]) begin
        capacity = published + 8;
      end
      idle(1);
      record_valid = 1'b0;
      research_cmd = 1'b0;
      idle(2);
      channel_change = line[66];
      idle(1);
      channel_change = 1'b0;
      idle(spacing - 5);
      index++;
    end
    idle(2000);

    if (expected_index != expected_count) begin
      errors++;
      $display("%s: %0d of %0d expected entries seen", run, expected_index, expected_count);
    end
    if (starts[start_index][24] === 1'b1) begin
      errors++;
      $display("%s: only %0d re-searches started", run, start_index);
    end
    if (research_active !== 1'b0) begin
      errors++;
      $display("%s: a re-search is still active at the end", run);
    end
    if (errors == 0 && unknown_cycles == 0 && frames_checked > 0) begin
      $display("PASS rx_despreader %s: %0d samples, %0d frames", run, index - 1, frames_checked);
    end else begin
      $error("FAIL rx_despreader %s: %0d errors, %0d frames checked, %0d unknown cycles", run, errors,
             frames_checked, unknown_cycles);
    end
    $finish;
  end

endmodule
