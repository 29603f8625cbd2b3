module rx_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic select,
  input  logic rst_n,
  output logic clk_out,
  output logic hi_enable,
  output logic lo_enable
);

  logic hi_select_first;
  logic hi_select_synced;
  logic hi_other_first;
  logic hi_other_synced;
  logic hi_next;
  logic hi_clock_n;
  logic lo_select_first;
  logic lo_select_synced;
  logic lo_other_first;
  logic lo_other_synced;
  logic lo_next;
  logic lo_clock_n;

  // The other-side synchronizers preset to 1 so that each enable flop leaves reset with D low,
  // because that release is asynchronous to its clock.

  // high side
  sky130_fd_sc_hd__dfrtp_1 u_hi_select0 (
    .CLK     (clk_hi),
    .D       (select),
    .RESET_B (rst_n),
    .Q       (hi_select_first)
  );

  sky130_fd_sc_hd__dfrtp_1 u_hi_select1 (
    .CLK     (clk_hi),
    .D       (hi_select_first),
    .RESET_B (rst_n),
    .Q       (hi_select_synced)
  );

  sky130_fd_sc_hd__dfstp_1 u_hi_other0 (
    .CLK   (clk_hi),
    .D     (lo_enable),
    .SET_B (rst_n),
    .Q     (hi_other_first)
  );

  sky130_fd_sc_hd__dfstp_1 u_hi_other1 (
    .CLK   (clk_hi),
    .D     (hi_other_first),
    .SET_B (rst_n),
    .Q     (hi_other_synced)
  );

  sky130_fd_sc_hd__and2b_1 u_hi_next (
    .A_N (hi_other_synced),
    .B   (hi_select_synced),
    .X   (hi_next)
  );

  sky130_fd_sc_hd__dfrtn_1 u_hi_enable (
    .CLK_N   (clk_hi),
    .D       (hi_next),
    .RESET_B (rst_n),
    .Q       (hi_enable)
  );

  // low side
  sky130_fd_sc_hd__dfrtp_1 u_lo_select0 (
    .CLK     (clk_lo),
    .D       (select),
    .RESET_B (rst_n),
    .Q       (lo_select_first)
  );

  sky130_fd_sc_hd__dfrtp_1 u_lo_select1 (
    .CLK     (clk_lo),
    .D       (lo_select_first),
    .RESET_B (rst_n),
    .Q       (lo_select_synced)
  );

  sky130_fd_sc_hd__dfstp_1 u_lo_other0 (
    .CLK   (clk_lo),
    .D     (hi_enable),
    .SET_B (rst_n),
    .Q     (lo_other_first)
  );

  sky130_fd_sc_hd__dfstp_1 u_lo_other1 (
    .CLK   (clk_lo),
    .D     (lo_other_first),
    .SET_B (rst_n),
    .Q     (lo_other_synced)
  );

  sky130_fd_sc_hd__nor2_1 u_lo_next (
    .A (lo_select_synced),
    .B (lo_other_synced),
    .Y (lo_next)
  );

  sky130_fd_sc_hd__dfrtn_1 u_lo_enable (
    .CLK_N   (clk_lo),
    .D       (lo_next),
    .RESET_B (rst_n),
    .Q       (lo_enable)
  );

  // gates and merge
  // The NAND pair merges the two gated clocks with one stage less than an AND-OR, and stays glitch-free because
  // each enable changes only while its clock is low.
  sky130_fd_sc_hd__nand2_4 u_hi_gate (
    .A (clk_hi),
    .B (hi_enable),
    .Y (hi_clock_n)
  );

  sky130_fd_sc_hd__nand2_4 u_lo_gate (
    .A (clk_lo),
    .B (lo_enable),
    .Y (lo_clock_n)
  );

  sky130_fd_sc_hd__nand2_4 u_merge (
    .A (hi_clock_n),
    .B (lo_clock_n),
    .Y (clk_out)
  );

endmodule
