{
  "top": "bicske_sync",
  "files": [
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/reset_sync.sv",
    "rtl/ihp/sram_256x32.sv",
    "rtl/ihp/sram_512x32.sv",
    "rtl/ihp/sync_cell.sv",
    "rtl/bist_port.sv",
    "rtl/capture_ctrl.sv",
    "rtl/carrier_loop.sv",
    "rtl/carrier_nco.sv",
    "rtl/cordic_vec.sv",
    "rtl/corr_bank.sv",
    "rtl/corr_lane.sv",
    "rtl/derotator.sv",
    "rtl/field_timer.sv",
    "rtl/peak_search.sv",
    "rtl/profile_unit.sv",
    "rtl/reestimator.sv",
    "rtl/ref_gen.sv",
    "rtl/reg_file.sv",
    "rtl/ring_if.sv",
    "rtl/run_ctrl.sv",
    "rtl/seq_gen.sv",
    "rtl/sine_table.sv",
    "rtl/sync_fsm.sv",
    "rtl/timing_loop.sv",
    "rtl/bicske_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.447,
      "target_ns": 8.447
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bicske_sync_tb",
    "files": [
      "tb/bicske_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=acquire",
      "+test=doppler",
      "+test=limits",
      "+test=loss",
      "+test=core_reset",
      "+test=ring_regs",
      "+test=ring_reset",
      "+test=bist",
      "+test=bist_span",
      "+test=search"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bicske_sync.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 5.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
