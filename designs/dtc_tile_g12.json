{
  "top": "dtc_tile",
  "files": [
    "rtl/dtc_pkg.sv",
    "rtl/dtc_icg.sv",
    "rtl/dtc_crc32.sv",
    "rtl/dtc_over.sv",
    "rtl/dtc_blend.sv",
    "rtl/dtc_tile_ingress.sv",
    "rtl/dtc_tile_egress.sv",
    "rtl/dtc_tile_ctrl.sv",
    "rtl/dtc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtc_tile_tb",
    "files": [
      "tb/dtc_tb_pkg.sv",
      "tb/dtc_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hash +seed=1",
      "+test=blend +seed=2",
      "+test=passes +seed=3",
      "+test=resets +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/grades/g12.mk",
    "sdc": [
      "constraints/dtc_tile_g12.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
