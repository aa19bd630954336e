{
  "top": "rich_pid",
  "files": [
    "rtl/pid_sync.sv",
    "rtl/pid_reset_sync.sv",
    "rtl/pid_clock_gate.sv",
    "rtl/pid_clock_mux.sv",
    "rtl/pid_sram_512x32.sv",
    "rtl/pid_clocks.sv",
    "rtl/pid_regs.sv",
    "rtl/pid_ingest.sv",
    "rtl/pid_hit_store.sv",
    "rtl/pid_binner.sv",
    "rtl/pid_gather.sv",
    "rtl/pid_dense.sv",
    "rtl/pid_output.sv",
    "rtl/rich_pid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_hit",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hit_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rich_pid_tb",
    "files": [
      "tb/rich_pid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=golden",
      "+test=ring",
      "+test=short",
      "+test=bounds",
      "+test=empty",
      "+test=gates",
      "+test=writes",
      "+test=resets_alone",
      "+test=resets_cross",
      "+test=stale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rich_pid_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rich_pid.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
