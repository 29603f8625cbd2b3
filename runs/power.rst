=====
Power
=====

Release 1.2 takes the power of the high-rate workload at tt_025C_1v80 from 109.3 mW (release 1.1, route-19,
signoff-full-10) to 65.5 mW (route-23, signoff-full-12), against the goal of 70 mW that
``signoff/peppermint_rx.toml`` sets; release 1.3, with the gates cloned at the leaves, gives 66.5 mW (route-37,
signoff-full-15). The tables come from ``scripts/power_table.py``, which reads a sign-off run's
power by instance, its workload activity and the final netlist. Its groups: macro (the SRAMs, with the 3 mW per
macro that sign-off adds whatever the clocks do), clock (tree cells, gates, delay cells and the clock muxes),
sequential (flops) and combinational (the rest). A cell without a unit in its name counts with the unit of the
first named cell that its output reaches; "top" collects the cells that reach none, mostly the scan and port
logic. The script's clock group reads about 1 mW more than sign-off's own ``clock_power_mw`` (14.3 against 13.4
mW in 1.1), which counts fewer cells as clock cells.

Release 1.1: where the power went
=================================

``python3 scripts/power_table.py --run RUN --netlist NETLIST --banks`` on signoff-full-10:

.. code-block:: text

   total 109.27 mW, fixed macro power 21.0 mW included

   group                mW
   macro             46.07
   clock             14.33
   sequential        31.85
   combinational     17.03

   unit                   macro         clock    sequential combinational    total
   u_canceller             0.00          4.47          9.43          5.08    18.98
   u_monitor               0.00          2.57          6.89          1.19    10.66
   top                     0.00          0.99          0.37          8.78    10.13
   u_despreader            0.00          2.11          5.56          0.18     7.85
   u_ring3                 7.43          0.14          0.10          0.01     7.68
   u_ring2                 7.43          0.12          0.10          0.01     7.66
   u_ring1                 7.43          0.08          0.10          0.00     7.62
   u_ring0                 7.43          0.05          0.10          0.01     7.59
   u_chan_filter           0.00          1.24          4.23          0.47     5.94
   u_coef_ram              5.46          0.16          0.16          0.00     5.78
   u_energy_ram            5.46          0.13          0.07          0.00     5.67
   u_frame_ram             5.41          0.13          0.02          0.00     5.56
   u_halfband              0.00          0.58          1.79          0.12     2.50
   u_passthru              0.00          0.19          0.42          1.03     1.63
   u_apb_regs              0.00          0.78          0.68          0.01     1.47
   u_frame_ctrl            0.00          0.29          1.14          0.00     1.43
   u_adc_if                0.00          0.21          0.30          0.06     0.58
   u_ring_ctrl             0.00          0.06          0.33          0.00     0.39
   u_clock_ctrl            0.00          0.02          0.05          0.07     0.15
   u_monitor_gate          0.00          0.01          0.00          0.00     0.01

   unit           load rate  flops      mW  registers
   u_canceller            -   1626   6.784  acc_done active armed average_valid coef_im
   u_chan_filter      0.098    744   3.139  line_i line_q
   u_monitor          0.006    644   2.595  buffer_i buffer_q record_blocker record_burst record_candidate
   u_despreader           -    677   2.447  active best byte_count chip_7 chip_8
   u_canceller        0.098    457   1.946  current_high current_i current_q error_magnitude input_magnitude
   u_monitor          0.784    344   1.856  even_band_i even_band_q fold_i fold_q odd_band_i
   u_monitor              -    344   1.507  blocker emit even_absolute_i even_absolute_q even_absolute_valid
   u_despreader       0.051    311   1.249  chips point_im_2 point_re_2
   u_despreader       0.002    311   1.224  chips point_im_2 point_re_2
   u_frame_ctrl           -    309   1.138  claimed descriptor drop_count drop_seen drop_toggle
   u_halfband         0.098    252   1.064  even_i even_q held_i odd_i odd_q
   u_chan_filter          -    180   0.840  back busy done filled first_0
   u_halfband             -    191   0.729  busy centre_stage filled out_first out_high
   u_monitor          0.098    172   0.712  even_energy odd_energy
   u_apb_regs             -    226   0.679  acknowledge apb_prdata apb_pready apb_pslverr channel_change
   u_canceller        0.392    128   0.593  acc_im acc_re group_im group_re
   u_passthru             -    144   0.420  out_ctrl out_data stage_ctrl stage_data
   top                    -     98   0.367  spare_00_sdfrtp_1 spare_00_sdfrtp_2 spare_01_sdfrtp_1 spare_01_sdfrtp_2 spare_02_sdfrtp_1
   u_ring_ctrl            -     86   0.326  energy_addr energy_en energy_rd_grant energy_wdata energy_we
   u_despreader       0.019     80   0.321  accumulator
   u_despreader       0.000     80   0.318  accumulator
   u_adc_if               -     77   0.299  adc_count port_i port_q port_valid restart_pending
   u_chan_filter      0.785     48   0.250  sum_i sum_q
   u_coef_ram             -     64   0.163  rdata0 rdata1
   u_monitor          0.196     32   0.153  held_bin held_i held_q read_base
   u_canceller        0.000     27   0.107  waiting_adapt waiting_fresh waiting_high waiting_i waiting_q
   u_ring2                -     32   0.103  rdata1
   u_ring1                -     32   0.103  rdata1
   u_ring0                -     32   0.103  rdata1
   u_ring3                -     32   0.103  rdata1
   u_monitor          0.024     18   0.072  even_levels odd_levels
   u_energy_ram           -     35   0.071  rdata0 rdata1
   u_clock_ctrl           -     21   0.052  first_stage last_stage running_rate u_hi_enable u_hi_other0

The load rate of a bank is the duty of the enable pin of its enabled flops (``sedfxtp``) in the workload; the
registers with a reset whose enable synthesis folded into logic show a dash. From this table:

- The 21 mW that sign-off adds for the seven macros is fixed. The rest of the macro power, 25 mW, is the clock
  energy of the 14 ports, 13.8 pJ per edge in the macros' Liberty whether or not a port is selected, at 80 MHz
  (core ports) or 48 MHz (APB ports). The workload selects each ring port in 1.2% of the core cycles and the
  other ports less, so gating each port's clock can remove nearly all of it: about 24.5 mW.
- The registers took 31.8 mW and their tree 14.3 mW. Nearly all of a flop's power is its clock pin, so gating a
  bank of load rate r removes about (1 - r) of its flops' power and of its share of the tree. The banks at the
  sample rate (0.098) and below hold about 5,400 flops: the channel filter's line, the canceller's sample line and
  coefficients, the monitor's sample buffer and energies, the despreader contexts, the half-band, the frame
  descriptors. Expected saving about 16 mW of flops and 9 mW of tree.
- Not gated: the monitor's folding and band registers (load rate 0.78), the channel filter's sums (0.79), the
  canceller's multiplier pipeline (8 of every 10 cycles, no enable) and every register that loads in each cycle;
  the APB-side registers (0.7 mW, loaded from the APB inputs, which would need a registered enable and a cycle
  more at the port); banks under about 16 flops.
- Expected: 109.3 - 24.5 - 16 - 9 = about 60 mW, before the gates' own power and the delay cells that balance the
  trees. 70 mW was therefore within reach by gating registers and SRAM ports.

Release 1.2: the gates
======================

Same script, gate rows from signoff-full-12 with ``--before`` pointing at signoff-full-10. For each gate: its
registers, their power now, the duty of its enable in the gate-level workload, the share of cycles in which its
clock ran (toggles at ``GCLK`` over those at ``CLK``), their power in 1.1 with their share of the 1.1 tree, and
the saving that the clock share predicts. The SRAM port gates drive no registers; their rows give the port's
select rate.

.. code-block:: text

   tree power before: 14.30 mW over 7862 registers; a bank's share is counted by its registers
   gate                                          flops  flop mW  enable clock ran before mW    saving
   u_adc_if.u_count_gate.u_cell                     32    0.026   0.196     0.196     0.181     0.145
   u_adc_if.u_sample_gate.u_cell                    20    0.021   0.196     0.196     0.120     0.096
   u_canceller.tap[0].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[10].u_coef_gate.u_cell           52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[11].u_coef_gate.u_cell           52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[12].u_coef_gate.u_cell           52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[13].u_coef_gate.u_cell           52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[14].u_coef_gate.u_cell           52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[15].u_coef_gate.u_cell           52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[1].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[2].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[3].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[4].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[5].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[6].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[7].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[8].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.tap[9].u_coef_gate.u_cell            52    0.009   0.011     0.011     0.292     0.288
   u_canceller.u_acc_gate.u_cell                    66    0.106   0.392     0.393     0.416     0.253
   u_canceller.u_average_gate.u_cell                46    0.022   0.098     0.098     0.262     0.236
   u_canceller.u_count_gate.u_cell                  32    0.013   0.098     0.098     0.180     0.163
   u_canceller.u_feedback_gate.u_cell               39    0.022   0.098     0.098     0.230     0.207
   u_canceller.u_group_gate.u_cell                  62    0.110   0.392     0.393     0.410     0.249
   u_canceller.u_result_gate.u_cell                 38    0.022   0.098     0.098     0.224     0.202
   u_canceller.u_sample_gate.u_cell                453    0.228   0.098     0.098     2.745     2.476
   u_canceller.u_waiting_gate.u_cell                27    0.000   0.000     0.000     0.156     0.156
   u_chan_filter.u_line_gate.u_cell                744    0.349   0.098     0.098     4.493     4.052
   u_chan_filter.u_output_gate.u_cell               32    0.012   0.049     0.049     0.182     0.173
   u_coef_ram.u_port0_gate.u_cell (macro)            0    0.000   0.000     0.000     0.000     0.000
   u_coef_ram.u_port1_gate.u_cell (macro)            0    0.000   0.000     0.000     0.000     0.000
   u_despreader.contexts[0].u_context.u_accumulator_gate.u_cell     80    0.008   0.019     0.019     0.467     0.458
   u_despreader.contexts[0].u_context.u_chip_gate.u_cell    300    0.055   0.051     0.050     1.746     1.658
   u_despreader.contexts[0].u_context.u_point_gate.u_cell     32    0.007   0.051     0.050     0.174     0.166
   u_despreader.contexts[1].u_context.u_accumulator_gate.u_cell     80    0.001   0.000     0.000     0.464     0.464
   u_despreader.contexts[1].u_context.u_chip_gate.u_cell    300    0.001   0.002     0.001     1.723     1.719
   u_despreader.contexts[1].u_context.u_point_gate.u_cell     32    0.000   0.002     0.001     0.172     0.172
   u_energy_ram.u_port0_gate.u_cell (macro)          0    0.000   0.012     0.012     0.000     0.000
   u_energy_ram.u_port1_gate.u_cell (macro)          0    0.000   0.000     0.000     0.000     0.000
   u_frame_ctrl.u_descriptor_gate.u_cell           256    0.000   0.000     0.000     1.432     1.432
   u_frame_ctrl.u_drop_gate.u_cell                  17    0.000   0.000     0.000     0.095     0.095
   u_frame_ram.u_port0_gate.u_cell (macro)           0    0.000   0.000     0.000     0.000     0.000
   u_frame_ram.u_port1_gate.u_cell (macro)           0    0.000   0.000     0.000     0.000     0.000
   u_halfband.u_even_gate.u_cell                    80    0.036   0.098     0.098     0.482     0.435
   u_halfband.u_odd_gate.u_cell                    160    0.075   0.098     0.098     0.966     0.872
   u_halfband.u_output_gate.u_cell                  25    0.014   0.098     0.098     0.145     0.130
   u_monitor.u_buffer_gate.u_cell                  640    0.557   0.196     0.196     3.744     3.009
   u_monitor.u_even_energy_gate.u_cell              72    0.030   0.098     0.098     0.428     0.386
   u_monitor.u_held_gate.u_cell                     27    0.032   0.196     0.196     0.180     0.144
   u_monitor.u_odd_energy_gate.u_cell              100    0.043   0.098     0.098     0.597     0.539
   u_monitor.u_record_gate.u_cell                   32    0.001   0.006     0.006     0.179     0.178
   u_monitor_gate.u_cell                           683    3.331   0.998     0.999     4.595     0.008
   u_ring0.u_port0_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring0.u_port1_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring1.u_port0_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring1.u_port1_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring2.u_port0_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring2.u_port1_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring3.u_port0_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring3.u_port1_gate.u_cell (macro)               0    0.000   0.012     0.012     0.000     0.000
   u_ring_ctrl.u_count_gate.u_cell                  25    0.005   0.049     0.049     0.140     0.134
   u_ring_ctrl.u_record_gate.u_cell                 32    0.001   0.006     0.006     0.179     0.178

The clock ran in the same share of cycles as the enable was high on every gate, within 0.001, so the
clocks follow the load rates measured on 1.1 (0.098 at the sample rate, 0.392 for the canceller's accumulators,
0.051 and 0.002 for the two despreader contexts). The reset banks that 1.1 could not trace load rarely: 0.011 for
each coefficient tap, and the frame descriptors never in the workload. The monitor's own gate stays enabled
through the workload (0.999) and saves nothing, as the plan said. The predicted saving of the bank gates adds up
to about 25 mW.

After, by group and by unit:

.. code-block:: text

   total 65.49 mW, fixed macro power 21.0 mW included

   group                mW
   macro             21.34
   clock             13.23
   sequential        14.66
   combinational     16.26

   unit                   macro         clock    sequential combinational    total
   top                     0.00          2.03          0.33         10.14    12.51
   u_canceller             0.00          3.44          3.68          3.14    10.26
   u_monitor               0.00          1.48          3.99          1.22     6.69
   u_despreader            0.00          1.95          2.38          0.17     4.50
   u_coef_ram              3.01          0.28          0.16          0.00     3.45
   u_ring2                 3.07          0.18          0.10          0.01     3.37
   u_ring3                 3.07          0.16          0.10          0.01     3.35
   u_ring1                 3.07          0.15          0.10          0.00     3.33
   u_ring0                 3.07          0.12          0.10          0.01     3.30
   u_energy_ram            3.03          0.13          0.07          0.01     3.23
   u_frame_ram             3.01          0.09          0.02          0.00     3.11
   u_chan_filter           0.00          0.88          1.28          0.44     2.59
   u_passthru              0.00          0.35          0.43          0.88     1.65
   u_apb_regs              0.00          0.90          0.68          0.02     1.59
   u_halfband              0.00          0.58          0.81          0.10     1.49
   u_adc_if                0.00          0.31          0.14          0.04     0.50
   u_ring_ctrl             0.00          0.08          0.12          0.00     0.20
   u_frame_ctrl            0.00          0.07          0.11          0.00     0.18
   u_clock_ctrl            0.00          0.04          0.05          0.07     0.16
   u_monitor_gate          0.00          0.01          0.00          0.00     0.01

Before and after
================

.. list-table:: Workload power at tt_025C_1v80, sign-off's figures
   :header-rows: 1

   * - Group
     - Release 1.1 (signoff-full-10), mW
     - Release 1.2 (signoff-full-12), mW
   * - macro
     - 46.07
     - 21.34
   * - clock
     - 13.36
     - 12.50
   * - sequential
     - 31.85
     - 14.66
   * - combinational
     - 18.00
     - 16.99
   * - total (``power_mw``)
     - 109.27
     - 65.49

The macros now draw 0.34 mW beyond the fixed 21 mW. The sequential power fell by 17.2 mW, close to the 16 mW
expected. The clock group fell by only 0.9 mW against the 9 mW expected: the gated banks' trees stopped, but
the buffer tree to the gates, the copies that feed the SRAM port gates and the delay cells that balance every
branch (release 1.2's tree is about 1.4 ns longer at ss, see ``clock_tree.rst``) run in every cycle, and so do
the gates' own latches. That is where a better tree would save most. Combinational power fell by 1.0 mW with the
enable multiplexers that gating removed. Synthesis gives 35,255 cells against 36,233 in release 1.1, 2.7% fewer.

Release 1.3: gates at the leaves
================================

Release 1.3 clones each bank gate once per register leaf, hangs the ungated registers on held leaf gates and
takes the delay cells out of the trees (``clock_tree.rst``). ``python3 scripts/power_table.py --run RUN --netlist
NETLIST`` on signoff-full-15 (route-37), beside signoff-full-12 (route-23) and signoff-full-10 (route-19):

.. list-table:: Workload power at tt_025C_1v80, sign-off's figures
   :header-rows: 1

   * - Group
     - Release 1.1 (signoff-full-10), mW
     - Release 1.2 (signoff-full-12), mW
     - Release 1.3 (signoff-full-15), mW
   * - macro
     - 46.07
     - 21.34
     - 21.34
   * - clock
     - 14.33
     - 13.23
     - 14.25
   * - sequential
     - 31.85
     - 14.66
     - 14.71
   * - combinational
     - 17.03
     - 16.26
     - 16.18
   * - total (``power_mw``)
     - 109.27
     - 65.49
     - 66.48

The groups here are the script's, whose clock group counts the gates and the clock muxes (the 1.1 and 1.2 columns
of the table above give sign-off's own split, which counts fewer cells as clock cells). The total stays 3.5 mW
under the 70 mW goal. The clock group rose by 1.0 mW: the delay cells and the buffer tree to the bank gates are
gone, but 1,213 gate copies now run their latches in every cycle. By unit:

.. code-block:: text

   unit                   macro         clock    sequential combinational    total
   top                     0.00          0.88          0.35          9.83    11.06
   u_canceller             0.00          4.07          3.66          3.30    11.04
   u_monitor               0.00          1.08          4.02          1.20     6.30
   u_despreader            0.00          2.17          2.38          0.17     4.73
   u_ring3                 3.07          0.15          0.10          0.01     3.34
   u_coef_ram              3.01          0.14          0.16          0.00     3.31
   u_ring0                 3.07          0.09          0.10          0.01     3.27
   u_ring2                 3.07          0.07          0.10          0.01     3.26
   u_ring1                 3.07          0.07          0.10          0.00     3.25
   u_chan_filter           0.00          1.47          1.29          0.41     3.18
   u_frame_ram             3.01          0.15          0.02          0.00     3.17
   u_energy_ram            3.03          0.07          0.07          0.00     3.16
   u_passthru              0.00          0.17          0.46          1.02     1.65
   u_halfband              0.00          0.64          0.80          0.11     1.55
   u_monitor_gate          0.00          1.43          0.00          0.00     1.43
   u_apb_regs              0.00          0.44          0.68          0.02     1.13
   u_frame_ctrl            0.00          0.43          0.11          0.00     0.54
   u_ring_ctrl             0.00          0.31          0.12          0.00     0.43
   u_adc_if                0.00          0.21          0.14          0.03     0.38
   u_clock_ctrl            0.00          0.21          0.05          0.05     0.30
   

Against release 1.2 the canceller's clock rose by 0.6 mW, the top's fell by 1.2 mW and ``u_monitor_gate`` went
from 0.01 to 1.43 mW while ``u_monitor``'s clock fell by 0.4 mW. The script credits a cell without a unit in its
name to the unit of the first named cell that it drives, so the gate copies, named by their bank, now carry power
that the unnamed tree cells below one gate carried in release 1.2.

Every copy's clock ran in the share of cycles in which its enable was high, within 0.001: 793 bank copies, 359
held copies (enable 1.000, clock 1.000), 47 spare leaves (never enabled in the workload) and 14 SRAM port gates.
``runs/power_gates.txt`` lists each copy with its registers' power, its enable duty and its clock share (generated
by the same script). For example the canceller's accumulator bank, in ten copies, and the monitor's gate, which the
workload keeps open:

.. code-block:: text

   gate                                          flops  flop mW  enable clock ran
   u_canceller.u_acc_gate.u_cell                     7    0.011   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf1               7    0.011   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf2               7    0.011   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf3               7    0.011   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf4              10    0.016   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf5               5    0.008   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf6               4    0.006   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf7               5    0.008   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf8               5    0.008   0.392     0.393
   u_canceller.u_acc_gate.u_cell_leaf9               9    0.013   0.392     0.393
   u_monitor_gate.u_cell                             6    0.031   0.998     0.999
   u_monitor_gate.u_cell_leaf1                       6    0.032   0.998     0.999
   u_ring0.u_port0_gate.u_cell (macro)               0    0.000   0.012     0.012
