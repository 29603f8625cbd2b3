module reset_domain_crossing (
  input  logic       clk_sys,
  input  logic       rst_sys_n,
  input  logic       rst_core_n,
  input  logic       test_mode,
  input  logic       start,
  output logic [3:0] count,
  output logic       done,
  output logic       stop,
  output logic       both
);

  logic sys_rst_n;
  logic core_rst_n;
  logic busy;
  logic abort_seen;
  logic both_rst_n;

  rx_reset_sync u_sys_reset_sync (
    .clk        (clk_sys),
    .rst_n      (rst_sys_n),
    .test_mode  (test_mode),
    .sync_rst_n (sys_rst_n)
  );

  rx_reset_sync u_core_reset_sync (
    .clk        (clk_sys),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start;
    end
  end

  // crossing: the core reset keeps the count, which the other reset's flop advances
  always_ff @(posedge clk_sys or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
    end else if (busy) begin
      count <= count + 4'd1;
    end
  end

  // crossing: the core reset's assertion reaches a flop that only the other reset clears
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      stop <= 1'b0;
    end else begin
      stop <= busy && !core_rst_n;
    end
  end

  // capture stage, allowed by its list
  always_ff @(posedge clk_sys) begin
    abort_seen <= !core_rst_n;
  end

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= abort_seen;
    end
  end

  assign both_rst_n = sys_rst_n && core_rst_n;

  // crossing: a memory that neither reset clears is written while the clk_sys reset's flop is set
  rx_sram_256x32 u_table (
    .scan_en (1'b0),
    .clk0    (clk_sys),
    .en0     (busy),
    .we0     (1'b1),
    .addr0   (8'd0),
    .wdata0  ({28'd0, count}),
    .rdata0  (),
    .clk1    (clk_sys),
    .en1     (1'b0),
    .addr1   (8'd0),
    .rdata1  ()
  );

  always_ff @(posedge clk_sys or negedge both_rst_n) begin
    if (!both_rst_n) begin
      both <= 1'b0;
    end else begin
      both <= busy ^ count[0];
    end
  end

endmodule
