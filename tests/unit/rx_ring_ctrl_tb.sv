module rx_ring_ctrl_tb;

  localparam int MAX_EVENTS  = 4096;
  localparam int MAX_RECORDS = 4096;

  localparam logic [3:0] RECORD              = 4'd1;
  localparam logic [3:0] REWRITE             = 4'd2;
  localparam logic [3:0] REWRITE_THEN_RECORD = 4'd3;
  localparam logic [3:0] END                 = 4'hf;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        record_valid;
  logic        record_rewrite;
  logic [31:0] record_data;
  logic [3:0]  ring_wr_en;
  logic [8:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic        energy_en;
  logic        energy_we;
  logic [7:0]  energy_addr;
  logic [31:0] energy_wdata;
  logic [31:0] energy_rdata;
  logic        energy_rd_req;
  logic [7:0]  energy_rd_addr;
  logic        energy_rd_grant;
  logic [23:0] write_count;
  logic        ring_full;
  logic        sample_written;

  logic [95:0] stimulus [MAX_EVENTS];
  logic [43:0] expected_samples [MAX_EVENTS];
  logic [40:0] expected_records [MAX_RECORDS];
  logic [31:0] energy_memory [256];
  logic [31:0] energy_macro;
  string       cases;

  int          samples_seen;
  int          records_seen;
  int          sample_errors;
  int          record_errors;
  int          read_errors;
  int          reads_done;
  int          unknown_cycles;
  int          written_total;
  int          request_age;
  logic        request_granted;
  logic [7:0]  granted_slot;
  logic [31:0] granted_word;
  logic [1:0]  read_delay;
  logic        in_valid_before;

  rx_ring_ctrl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // energy memory port 0 with the wrapper's registered read data
  always @(posedge clk) begin
    if (energy_en && energy_we) begin
      energy_memory[energy_addr] <= energy_wdata;
    end
    if (energy_en && !energy_we) begin
      energy_macro <= energy_memory[energy_addr];
    end
    energy_rdata <= energy_macro;
  end

  // ring and record writes against the expected order
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({ring_wr_en, energy_en, energy_we, energy_rd_grant, write_count, ring_full, sample_written})) begin
        unknown_cycles++;
      end

      if (ring_wr_en != 4'b0) begin
        if (expected_samples[samples_seen][43] !== 1'b1
            || ring_wr_en !== (4'b0001 << expected_samples[samples_seen][42:41])
            || ring_wr_addr !== expected_samples[samples_seen][40:32]
            || ring_wr_data !== expected_samples[samples_seen][31:0]) begin
          sample_errors++;
          if (sample_errors <= 5) begin
            $display("sample %0d: en %b address %h data %h, expected %h", samples_seen, ring_wr_en, ring_wr_addr,
                     ring_wr_data, expected_samples[samples_seen]);
          end
        end
        samples_seen++;
      end

      if (energy_en && energy_we) begin
        if (expected_records[records_seen][40] !== 1'b1
            || energy_addr !== expected_records[records_seen][39:32]
            || energy_wdata !== expected_records[records_seen][31:0]) begin
          record_errors++;
          if (record_errors <= 5) begin
            $display("record %0d: slot %h data %h, expected %h", records_seen, energy_addr, energy_wdata,
                     expected_records[records_seen]);
          end
        end
        records_seen++;
      end
    end
  end

  // write count, sample_written one cycle after the write, ring_full from 2048 on
  always @(posedge clk) begin
    if (rst_n) begin
      if (sample_written !== in_valid_before) begin
        sample_errors++;
        $display("sample_written %b at count %0d", sample_written, written_total);
      end
      if (write_count !== 24'(written_total) || ring_full !== (written_total >= 2048)) begin
        sample_errors++;
        if (sample_errors <= 5) begin
          $display("write_count %0d ring_full %b, %0d written", write_count, ring_full, written_total);
        end
      end
      if (in_valid) begin
        written_total++;
      end
    end
    in_valid_before <= rst_n && in_valid;
  end

  // reads: the grant comes with the read on the port, the data two cycles later
  always @(posedge clk) begin
    if (rst_n) begin
      read_delay <= {read_delay[0], 1'b0};
      if (energy_rd_grant) begin
        if (!energy_rd_req || !energy_en || energy_we || energy_addr !== energy_rd_addr) begin
          read_errors++;
          $display("grant without a matching read: en %b we %b address %h request %h", energy_en, energy_we,
                   energy_addr, energy_rd_addr);
        end
        granted_slot <= energy_rd_addr;
        granted_word <= energy_memory[energy_rd_addr];
        read_delay   <= 2'b01;
      end
      if (read_delay[1]) begin
        reads_done++;
        if (energy_rdata !== granted_word) begin
          read_errors++;
          $display("read of slot %h returned %h, expected %h", granted_slot, energy_rdata, granted_word);
        end
      end
      if (energy_rd_req) begin
        request_age++;
        if (request_age > 6) begin
          read_errors++;
          $display("read request waits %0d cycles", request_age);
        end
      end else begin
        request_age = 0;
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int          index;
    int          expected_sample_count;
    int          expected_record_count;
    logic [3:0]  record_kind;
    int          record_offset;
    int          read_offset;
    int          gap;
    logic        drop_request;
    logic [31:0] sample;
    logic [31:0] record;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    for (int k = 0; k < MAX_EVENTS; k++) begin
      stimulus[k]         = {END, 92'b0};
      expected_samples[k] = '0;
    end
    for (int k = 0; k < MAX_RECORDS; k++) begin
      expected_records[k] = '0;
    end
    $readmemh({cases, "/ring_stimulus.hex"}, stimulus);
    $readmemh({cases, "/ring_expected_samples.hex"}, expected_samples);
    $readmemh({cases, "/ring_expected_records.hex"}, expected_records);
    expected_sample_count = 0;
    while (expected_sample_count < MAX_EVENTS && expected_samples[expected_sample_count][43] === 1'b1) begin
      expected_sample_count++;
    end
    expected_record_count = 0;
    while (expected_record_count < MAX_RECORDS && expected_records[expected_record_count][40] === 1'b1) begin
      expected_record_count++;
    end

    samples_seen   = 0;
    records_seen   = 0;
    sample_errors  = 0;
    record_errors  = 0;
    read_errors    = 0;
    reads_done     = 0;
    unknown_cycles = 0;
    written_total  = 0;
    request_age    = 0;
    read_delay     = '0;
    drop_request   = 1'b0;
    rst_n          = 1'b0;
    in_valid       = 1'b0;
    in_i           = '0;
    in_q           = '0;
    record_valid   = 1'b0;
    record_rewrite = 1'b0;
    record_data    = '0;
    energy_rd_req  = 1'b0;
    energy_rd_addr = '0;
    idle(4);
    rst_n = 1'b1;
    idle(3);

    index = 0;
    while (stimulus[index][95:92] != END) begin
      record_kind   = stimulus[index][95:92];
      record_offset = int'(stimulus[index][91:86]);
      read_offset   = int'(stimulus[index][84:79]);
      gap           = int'(stimulus[index][70:64]);
      sample        = stimulus[index][63:32];
      record        = stimulus[index][31:0];

      for (int cycle = 0; cycle <= gap; cycle++) begin
        in_valid       = (cycle == gap);
        {in_q, in_i}   = sample;
        record_valid   = 1'b0;
        record_rewrite = 1'b0;
        if (record_kind == RECORD && cycle == record_offset) begin
          record_valid = 1'b1;
          record_data  = record;
        end
        if (record_kind == REWRITE && cycle == record_offset) begin
          record_valid   = 1'b1;
          record_rewrite = 1'b1;
          record_data    = record;
        end
        if (record_kind == REWRITE_THEN_RECORD && cycle == record_offset) begin
          record_valid   = 1'b1;
          record_rewrite = 1'b1;
          record_data    = record | 32'h0100_0000;
        end
        if (record_kind == REWRITE_THEN_RECORD && cycle == record_offset + 1) begin
          record_valid = 1'b1;
          record_data  = record;
        end

        // the request is held through the cycle of its grant, as a register would hold it
        if (drop_request) begin
          energy_rd_req = 1'b0;
          drop_request  = 1'b0;
        end else if (energy_rd_req && energy_rd_grant) begin
          drop_request = 1'b1;
        end else if (!energy_rd_req && stimulus[index][85] && cycle == read_offset) begin
          energy_rd_req  = 1'b1;
          energy_rd_addr = stimulus[index][78:71];
        end
        idle(1);
      end
      index++;
    end
    in_valid     = 1'b0;
    record_valid = 1'b0;
    idle(20);

    if (samples_seen != expected_sample_count || records_seen != expected_record_count) begin
      $display("writes: %0d of %0d samples, %0d of %0d records", samples_seen, expected_sample_count,
               records_seen, expected_record_count);
    end
    if (sample_errors == 0 && record_errors == 0 && read_errors == 0 && unknown_cycles == 0
        && samples_seen == expected_sample_count && records_seen == expected_record_count && reads_done > 100) begin
      $display("PASS rx_ring_ctrl: %0d samples, %0d records, %0d reads", samples_seen, records_seen, reads_done);
    end else begin
      $error("FAIL rx_ring_ctrl: %0d sample, %0d record, %0d read errors, %0d unknown cycles", sample_errors,
             record_errors, read_errors, unknown_cycles);
    end
    $finish;
  end

endmodule
