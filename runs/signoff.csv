name,figure,value
peppermint_rx,bench_canceller_msps,8
peppermint_rx,bench_canceller_msps_lo,4
peppermint_rx,cell_area_um2,540522
peppermint_rx,core_area_um2,4.75728e+06
peppermint_rx,die_area_um2,4.85135e+06
peppermint_rx,excepted_endpoints,7134
peppermint_rx,exceptions,29
peppermint_rx,hold_slack_ns,0.146345
peppermint_rx,max_delays_ns,104.583
peppermint_rx,period_ns,12.5
peppermint_rx,power_mw,66.4788
peppermint_rx,setup_slack_ns,0.632283
peppermint_rx,synth_cells,35531
peppermint_rx,timed_endpoints,77614
peppermint_rx,wire_length_um,2.43702e+06
peppermint_rx-compact,bench_canceller_msps,8
peppermint_rx-compact,bench_canceller_msps_lo,4
peppermint_rx-compact,cell_area_um2,530730
peppermint_rx-compact,core_area_um2,3.5157e+06
peppermint_rx-compact,die_area_um2,3.6e+06
peppermint_rx-compact,excepted_endpoints,7478
peppermint_rx-compact,exceptions,29
peppermint_rx-compact,hold_slack_ns,0.141311
peppermint_rx-compact,max_delays_ns,104.583
peppermint_rx-compact,period_ns,12.5
peppermint_rx-compact,power_mw,65.3781
peppermint_rx-compact,setup_slack_ns,0.350059
peppermint_rx-compact,synth_cells,35236
peppermint_rx-compact,timed_endpoints,78186
peppermint_rx-compact,wire_length_um,2.40421e+06
peppermint_rx-frame_level,bench_canceller_msps,8
peppermint_rx-frame_level,bench_canceller_msps_lo,4
peppermint_rx-frame_level,cell_area_um2,540522
peppermint_rx-frame_level,core_area_um2,4.75728e+06
peppermint_rx-frame_level,die_area_um2,4.85135e+06
peppermint_rx-frame_level,excepted_endpoints,7148
peppermint_rx-frame_level,exceptions,29
peppermint_rx-frame_level,hold_slack_ns,0.146193
peppermint_rx-frame_level,max_delays_ns,104.583
peppermint_rx-frame_level,period_ns,12.5
peppermint_rx-frame_level,power_mw,66.4664
peppermint_rx-frame_level,setup_slack_ns,0.632283
peppermint_rx-frame_level,synth_cells,35626
peppermint_rx-frame_level,timed_endpoints,77642
peppermint_rx-frame_level,wire_length_um,2.44222e+06
