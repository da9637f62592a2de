{
  "top": "phasmid_dtu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/mbist_collar_512x32.sv",
    "rtl/mbist_collar_1024x8.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/crossing_timing.sv",
    "rtl/item_gate.sv",
    "rtl/derand_emulator.sv",
    "rtl/emulator_bank.sv",
    "rtl/window_rules.sv",
    "rtl/busy_merge.sv",
    "rtl/cause_counters.sv",
    "rtl/decision.sv",
    "rtl/bunch_counters.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_bus.sv",
    "rtl/mbist_stage.sv",
    "rtl/mbist.sv",
    "rtl/phasmid_dtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "apb_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phasmid_dtu_tb",
    "files": [
      "tb/phasmid_dtu_tb.sv"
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
      "+test=replay",
      "+test=rules",
      "+test=emulators",
      "+test=holdoff",
      "+test=pause",
      "+test=bunch",
      "+test=history",
      "+test=apb",
      "+test=resets",
      "+test=timing",
      "+test=prevent,mbist_bench"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phasmid_dtu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
