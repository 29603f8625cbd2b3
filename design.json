{
  "top": "peppermint_rx",
  "files": [
    "rtl/rx_adc_if.sv",
    "rtl/rx_apb_regs.sv",
    "rtl/rx_canceller.sv",
    "rtl/rx_chan_filter.sv",
    "rtl/rx_clock_ctrl.sv",
    "rtl/rx_clock_gate.sv",
    "rtl/rx_clock_mux.sv",
    "rtl/rx_cmul.sv",
    "rtl/rx_core_regs.sv",
    "rtl/rx_despreader.sv",
    "rtl/rx_despreader_context.sv",
    "rtl/rx_frame_ctrl.sv",
    "rtl/rx_halfband.sv",
    "rtl/rx_monitor.sv",
    "rtl/rx_passthru.sv",
    "rtl/rx_reset_sync.sv",
    "rtl/rx_ring_ctrl.sv",
    "rtl/rx_sram_1024x8.sv",
    "rtl/rx_sram_256x32.sv",
    "rtl/rx_sram_ring.sv",
    "rtl/rx_sync.sv",
    "rtl/peppermint_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_lo",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "clk_sys",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peppermint_rx_tb",
    "files": [
      "tb/rx_tb_pkg.sv",
      "tb/rx_clock_source.sv",
      "tb/rx_apb_master.sv",
      "tb/rx_adc_source.sv",
      "tb/rx_dma_checker.sv",
      "tb/peppermint_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lowrate",
      "+test=registers",
      "+test=resets",
      "+test=switch",
      "+test=switch_frames",
      "+test=research",
      "+test=overflow",
      "+test=burst",
      "+test=canceller",
      "+test=saturation",
      "+test=frame_level"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chain.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_canceller_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
