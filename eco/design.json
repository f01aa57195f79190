{
  "top": "bicske_sync",
  "files": [
    "build/eco1/rtl/ihp/clock_gate.sv",
    "build/eco1/rtl/ihp/reset_sync.sv",
    "build/eco1/rtl/ihp/sram_256x32.sv",
    "build/eco1/rtl/ihp/sram_512x32.sv",
    "build/eco1/rtl/ihp/sync_cell.sv",
    "build/eco1/rtl/bist_port.sv",
    "build/eco1/rtl/capture_ctrl.sv",
    "build/eco1/rtl/carrier_loop.sv",
    "build/eco1/rtl/carrier_nco.sv",
    "build/eco1/rtl/cordic_vec.sv",
    "build/eco1/rtl/corr_bank.sv",
    "build/eco1/rtl/corr_lane.sv",
    "build/eco1/rtl/derotator.sv",
    "build/eco1/rtl/field_timer.sv",
    "build/eco1/rtl/peak_search.sv",
    "build/eco1/rtl/profile_unit.sv",
    "build/eco1/rtl/reestimator.sv",
    "build/eco1/rtl/ref_gen.sv",
    "build/eco1/rtl/reg_file.sv",
    "build/eco1/rtl/ring_if.sv",
    "build/eco1/rtl/run_ctrl.sv",
    "build/eco1/rtl/seq_gen.sv",
    "build/eco1/rtl/sine_table.sv",
    "build/eco1/rtl/sync_fsm.sv",
    "build/eco1/rtl/timing_loop.sv",
    "build/eco1/rtl/bicske_sync.sv"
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
