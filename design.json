{
  "top": "bfm",
  "files": [
    "rtl/bfm_reset_sync.v",
    "rtl/bfm_sync.v",
    "rtl/bfm_clock_gate.v",
    "rtl/bfm_sram_256x64.v",
    "rtl/bfm_regport.v",
    "rtl/bfm_regs.v",
    "rtl/bfm_sequencer.v",
    "rtl/bfm_unpacker.v",
    "rtl/bfm_report_buffer.v",
    "rtl/bfm_extractor.v",
    "rtl/bfm_sine_table.v",
    "rtl/bfm_rotation_lane.v",
    "rtl/bfm_givens.v",
    "rtl/bfm_store.v",
    "rtl/bfm_change_monitor.v",
    "rtl/bfm_slots.v",
    "rtl/bfm_precoder.v",
    "rtl/bfm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfm_tb",
    "files": [
      "tb/bfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=same_station",
      "+test=fill_truncate",
      "+test=malformed",
      "+test=precoder",
      "+test=sequencer",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=lifetime",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "burst_cycles_at_two_engines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
