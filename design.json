{
  "top": "atmr",
  "files": [
    "rtl/atmr_clock_gate.sv",
    "rtl/atmr_sram_256x128.sv",
    "rtl/atmr_sram_64x256.sv",
    "rtl/atmr_cmd.sv",
    "rtl/atmr_ref_loader.sv",
    "rtl/atmr_ref_store.sv",
    "rtl/atmr_tpl_loader.sv",
    "rtl/atmr_warp.sv",
    "rtl/atmr_cost.sv",
    "rtl/atmr_search.sv",
    "rtl/atmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atmr_tb",
    "files": [
      "models/fakeram7_64x256.v",
      "tb/atmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=random +seed=1",
      "+test=edges",
      "+test=config",
      "+test=order",
      "+test=stalls",
      "+test=reset",
      "+test=schedule",
      "+test=workload",
      "+test=random +seed=3",
      "+test=stalls +case=sizes",
      "+test=moves"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atmr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/atmr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
