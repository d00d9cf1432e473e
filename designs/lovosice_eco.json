{
  "top": "lovosice",
  "files": [
    "build/eco/rtl/trk_schedule_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/mul18_pipe.sv",
    "build/eco/rtl/trk_operand_mux.sv",
    "build/eco/rtl/trk_accum.sv",
    "build/eco/rtl/trk_recip.sv",
    "build/eco/rtl/trk_update.sv",
    "build/eco/rtl/trk_state.sv",
    "build/eco/rtl/trk_input.sv",
    "build/eco/rtl/trk_sched.sv",
    "build/eco/rtl/trk_output.sv",
    "build/eco/rtl/rls_tracker.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/skid_buffer.sv",
    "build/eco/rtl/ahb_regfile.sv",
    "build/eco/rtl/cfg_cdc.sv",
    "build/eco/rtl/status_sync.sv",
    "build/eco/rtl/carrier_demux.sv",
    "build/eco/rtl/init_sequencer.sv",
    "build/eco/rtl/divergence_monitor.sv",
    "build/eco/rtl/weight_mux.sv",
    "build/eco/rtl/lovosice.sv"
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
      "sync": true
    }
  ],
  "bench": {
    "top": "lovosice_tb",
    "files": [
      "build/eco/tb/lovosice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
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
  "model": "build/eco/model/lovosice_top.py",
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
