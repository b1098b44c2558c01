{
  "top": "dmm",
  "files": [
    "rtl/dmm_clock_gate.sv",
    "rtl/dmm_reset_sync.sv",
    "rtl/dmm_sram_bank.sv",
    "rtl/dmm_sram_buffer.sv",
    "rtl/dmm_step_port.sv",
    "rtl/dmm_addr_map.sv",
    "rtl/dmm_tag_array.sv",
    "rtl/dmm_write_stage.sv",
    "rtl/dmm_hit_check.sv",
    "rtl/dmm_commit.sv",
    "rtl/dmm_banks.sv",
    "rtl/dmm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmm_tb",
    "files": [
      "tb/dmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coalesce",
      "+test=boundary",
      "+test=config",
      "+test=range",
      "+test=conflict",
      "+test=drain_bound",
      "+test=short_cycle",
      "+test=drain_sweep",
      "+test=reset_pending",
      "+test=reset_traffic",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmm_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
