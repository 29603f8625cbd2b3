module rx_clock_ctrl (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_sys,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_sys_n,
  input  logic rate_sel,
  output logic core_clk,
  output logic sys_clk,
  output logic core_rst_n,
  output logic sys_rst_n,
  output logic core_rst_sys_n,
  output logic core_rst_early_n,
  output logic rate_hi_sys,
  output logic rate_lo_sys,
  output logic running_rate,
  output logic rate_change
);

  logic mux_clk;
  logic core_clk_n;
  logic sys_clk_n;
  logic hi_enable;
  logic lo_enable;

  // core clock
  rx_clock_mux u_core_mux (
    .clk_hi    (clk_hi),
    .clk_lo    (clk_lo),
    .select    (rate_sel),
    .rst_n     (rst_core_n),
    .clk_out   (mux_clk),
    .hi_enable (hi_enable),
    .lo_enable (lo_enable)
  );

  // The inverting test muxes and the inverters after them are faster than a mux2 at the root of each tree. Each
  // inverter's output is the clock of its tree.
  sky130_fd_sc_hd__mux2i_4 u_core_test_mux (
    .A0 (mux_clk),
    .A1 (clk_scan),
    .S  (test_mode),
    .Y  (core_clk_n)
  );

  sky130_fd_sc_hd__clkinv_16 u_core_clock_inv (
    .A (core_clk_n),
    .Y (core_clk)
  );

  // system clock
  sky130_fd_sc_hd__mux2i_4 u_sys_test_mux (
    .A0 (clk_sys),
    .A1 (clk_scan),
    .S  (test_mode),
    .Y  (sys_clk_n)
  );

  sky130_fd_sc_hd__clkinv_16 u_sys_clock_inv (
    .A (sys_clk_n),
    .Y (sys_clk)
  );

  // resets
  rx_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  rx_reset_sync u_sys_reset_sync (
    .clk        (sys_clk),
    .rst_n      (rst_sys_n),
    .test_mode  (test_mode),
    .sync_rst_n (sys_rst_n)
  );

  // The clk_sys side of the core reset samples the early copy, so it falls on the second clk_sys edge after the
  // port and never between edges: the APB slave, which it does not clear, reads the registers that it does. The
  // early copy falls at once and only ends an access with PSLVERR.
  rx_reset_sync u_core_reset_early_sync (
    .clk        (sys_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_early_n)
  );

  rx_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sys_sync (
    .clk        (sys_clk),
    .rst_n      (core_rst_early_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sys_n)
  );

  // running clock seen from clk_sys
  rx_sync u_rate_hi_sync (
    .clk      (sys_clk),
    .rst_n    (core_rst_sys_n),
    .data_in  (hi_enable),
    .data_out (rate_hi_sys)
  );

  rx_sync u_rate_lo_sync (
    .clk      (sys_clk),
    .rst_n    (core_rst_sys_n),
    .data_in  (lo_enable),
    .data_out (rate_lo_sys)
  );

  // running rate in the core domain
  // The high enable only changes while the core clock is stopped, so it is sampled without a synchronizer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_rate <= 1'b0;
    end else begin
      running_rate <= hi_enable;
    end
  end

  assign rate_change = running_rate ^ hi_enable;

endmodule
