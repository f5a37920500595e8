{
  "top": "ewc_top",
  "files": [
    "rtl/ewc_pkg.sv",
    "rtl/ewc_clock_gate.sv",
    "rtl/ewc_sync.sv",
    "rtl/ewc_reset_sync.sv",
    "rtl/ewc_or_gate.sv",
    "rtl/ewc_sram_64x256.sv",
    "rtl/ewc_sram_256x64.sv",
    "rtl/ewc_scorer.sv",
    "rtl/ewc_topk_sorter.sv",
    "rtl/ewc_slot_store.sv",
    "rtl/ewc_slice.sv",
    "rtl/ewc_request_pipe.sv",
    "rtl/ewc_directory.sv",
    "rtl/ewc_victim_search.sv",
    "rtl/ewc_allocator.sv",
    "rtl/ewc_prefetch_queue.sv",
    "rtl/ewc_fill_engine.sv",
    "rtl/ewc_tile_control.sv",
    "rtl/ewc_sketch_frontend.sv",
    "rtl/ewc_merge_pair.sv",
    "rtl/ewc_merge.sv",
    "rtl/ewc_read_return.sv",
    "rtl/ewc_ahb_regs.sv",
    "rtl/ewc_config_cdc.sv",
    "rtl/ewc_counters.sv",
    "rtl/ewc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ewc_tb",
    "files": [
      "model/ewc_ref_pkg.sv",
      "tb/ewc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scoring",
      "+test=registers",
      "+test=hits",
      "+test=directory",
      "+test=all_miss",
      "+test=axi",
      "+test=reset_fabric",
      "+test=reset_core",
      "+test=reset_both",
      "+test=model_cases",
      "+test=replacement"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ewc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "ewc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ewc_top/setup.tcl",
    "sdc": [
      "constraints/ewc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ]
}