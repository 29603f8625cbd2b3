module rx_ring_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        record_valid,
  input  logic        record_rewrite,
  input  logic [31:0] record_data,
  output logic [3:0]  ring_wr_en,
  output logic [8:0]  ring_wr_addr,
  output logic [31:0] ring_wr_data,
  output logic        energy_en,
  output logic        energy_we,
  output logic [7:0]  energy_addr,
  output logic [31:0] energy_wdata,
  input  logic        energy_rd_req,
  input  logic [7:0]  energy_rd_addr,
  output logic        energy_rd_grant,
  output logic [23:0] write_count,
  output logic        ring_full,
  output logic        sample_written
);

  localparam logic [31:0] NEUTRAL = 32'h0200_0000;

  logic       slot_end;
  logic [7:0] record_slot;
  logic [7:0] kept_slot;
  logic       slot_recorded;
  logic       monitor_record;
  logic       neutral_now;
  logic       neutral_pending;
  logic [7:0] neutral_slot;
  logic       read_now;
  logic       count_load;
  logic       count_clk;
  logic       record_load;
  logic       record_clk;

  // ring write, sample W to bank W[1:0] at W[10:2]
  assign ring_wr_en   = {4{in_valid}} & (4'b0001 << write_count[1:0]);
  assign ring_wr_addr = write_count[10:2];
  assign ring_wr_data = {in_q, in_i};

  // write count
  assign count_load = in_valid;

  rx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      ring_full   <= 1'b0;
    end else begin
      write_count <= write_count + 24'd1;
      if (write_count[10:0] == 11'h7ff) begin
        ring_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_written <= 1'b0;
    end else begin
      sample_written <= in_valid;
    end
  end

  // a record that comes with the write of a slot's last sample belongs to the next slot
  assign slot_end       = in_valid & write_count[2:0] == 3'd7;
  assign record_slot    = write_count[10:3] + {7'b0, slot_end};
  assign monitor_record = record_valid & ~record_rewrite;
  assign neutral_now    = slot_end & ~slot_recorded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_recorded <= 1'b0;
      kept_slot     <= '0;
    end else begin
      if (slot_end) begin
        slot_recorded <= monitor_record;
      end else if (monitor_record) begin
        slot_recorded <= 1'b1;
      end

      if (monitor_record) begin
        kept_slot <= record_slot;
      end
    end
  end

  // energy port: monitor records first, then neutral records, then despreader reads
  assign read_now = ~record_valid & ~neutral_now & ~neutral_pending & energy_rd_req & ~energy_rd_grant;

  assign record_load = record_valid | neutral_now | neutral_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neutral_pending <= 1'b0;
      neutral_slot    <= '0;
      energy_en       <= 1'b0;
      energy_we       <= 1'b0;
      energy_addr     <= '0;
      energy_rd_grant <= 1'b0;
    end else begin
      energy_en       <= record_load | read_now;
      energy_we       <= record_load;
      energy_rd_grant <= read_now;

      if (record_valid) begin
        energy_addr <= record_rewrite ? kept_slot : record_slot;
      end else if (neutral_now) begin
        energy_addr <= write_count[10:3];
      end else if (neutral_pending) begin
        energy_addr <= neutral_slot;
      end else if (read_now) begin
        energy_addr <= energy_rd_addr;
      end

      if (record_valid & neutral_now) begin
        neutral_pending <= 1'b1;
        neutral_slot    <= write_count[10:3];
      end else if (~record_valid) begin
        neutral_pending <= 1'b0;
      end
    end
  end

  // record data
  rx_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_wdata <= '0;
    end else begin
      energy_wdata <= record_valid ? record_data : NEUTRAL;
    end
  end

  // slots end 8 samples apart, so a neutral record waiting behind monitor records is long written
  neutral_waits_once : assert property (@(posedge clk) disable iff (!rst_n)
    neutral_now |-> !neutral_pending);

  grant_only_on_request : assert property (@(posedge clk) disable iff (!rst_n)
    energy_rd_grant |-> energy_en && !energy_we);

endmodule
