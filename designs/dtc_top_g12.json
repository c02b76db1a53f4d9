{
  "top": "dtc_top",
  "files": [
    "build/g12/rtl/dtc_pkg.sv",
    "build/g12/rtl/dtc_sync.sv",
    "build/g12/rtl/dtc_reset_sync.sv",
    "build/g12/rtl/dtc_icg.sv",
    "build/g12/rtl/dtc_clamp.sv",
    "build/g12/rtl/dtc_sram.sv",
    "build/g12/rtl/dtc_crc32.sv",
    "build/g12/rtl/dtc_over.sv",
    "build/g12/rtl/dtc_blend.sv",
    "build/g12/rtl/dtc_tile_ingress.sv",
    "build/g12/rtl/dtc_tile_egress.sv",
    "build/g12/rtl/dtc_tile_ctrl.sv",
    "build/g12/rtl/dtc_tile.sv",
    "build/g12/rtl/dtc_ahb_regs.sv",
    "build/g12/rtl/dtc_cdc.sv",
    "build/g12/rtl/dtc_power_seq.sv",
    "build/g12/rtl/dtc_frame_ctrl.sv",
    "build/g12/rtl/dtc_compare.sv",
    "build/g12/rtl/dtc_coalesce.sv",
    "build/g12/rtl/dtc_rect_queue.sv",
    "build/g12/rtl/dtc_egress.sv",
    "build/g12/rtl/dtc_bist.sv",
    "build/g12/rtl/dtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_fab",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtc_tb",
    "files": [
      "build/g12/tb/fakeram7_2048x39.sv",
      "build/g12/tb/dtc_tb_pkg.sv",
      "build/g12/tb/dtc_tb_ahb.sv",
      "build/g12/tb/dtc_tb_fetch.sv",
      "build/g12/tb/dtc_tb_east.sv",
      "build/g12/tb/dtc_tb_pmic.sv",
      "build/g12/tb/dtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sprite",
      "+test=split",
      "+test=stalls",
      "+test=lanes",
      "+test=resets_core",
      "+test=resets_fab",
      "+test=bist +test_mode_bist=1",
      "+test=power +late_pmic_ns=900",
      "+test=coalesce",
      "+test=edges",
      "+test=regs"
    ],
    "defines": [
      "DTC_SRAM_CLOCK_CHECK"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtc_model.py",
  "macros": [
    "fakeram7_2048x39",
    "dtc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grades/g12.mk",
    "sdc": [
      "constraints/dtc_top_g12.func.sdc"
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
