{
  "top": "lovosice",
  "files": [
    "rtl/trk_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/mul18_pipe.sv",
    "rtl/trk_operand_mux.sv",
    "rtl/trk_accum.sv",
    "rtl/trk_recip.sv",
    "rtl/trk_update.sv",
    "rtl/trk_state.sv",
    "rtl/trk_input.sv",
    "rtl/trk_sched.sv",
    "rtl/trk_output.sv",
    "rtl/rls_tracker.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/ahb_regfile.sv",
    "rtl/cfg_cdc.sv",
    "rtl/status_sync.sv",
    "rtl/carrier_demux.sv",
    "rtl/init_sequencer.sv",
    "rtl/divergence_monitor.sv",
    "rtl/weight_mux.sv",
    "rtl/lovosice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lovosice_tb",
    "files": [
      "tb/lovosice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=backpressure",
      "+test=samebin",
      "+test=divergence",
      "+test=midblock",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=config_sweep",
      "+test=status_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lovosice_top.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "rls_tracker"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lovosice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
