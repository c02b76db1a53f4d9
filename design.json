{
  "top": "dtc_top",
  "files": [
    "rtl/dtc_pkg.sv",
    "rtl/dtc_sync.sv",
    "rtl/dtc_reset_sync.sv",
    "rtl/dtc_icg.sv",
    "rtl/dtc_clamp.sv",
    "rtl/dtc_sram.sv",
    "rtl/dtc_crc32.sv",
    "rtl/dtc_over.sv",
    "rtl/dtc_blend.sv",
    "rtl/dtc_tile_ingress.sv",
    "rtl/dtc_tile_egress.sv",
    "rtl/dtc_tile_ctrl.sv",
    "rtl/dtc_tile.sv",
    "rtl/dtc_ahb_regs.sv",
    "rtl/dtc_cdc.sv",
    "rtl/dtc_power_seq.sv",
    "rtl/dtc_frame_ctrl.sv",
    "rtl/dtc_compare.sv",
    "rtl/dtc_coalesce.sv",
    "rtl/dtc_rect_queue.sv",
    "rtl/dtc_egress.sv",
    "rtl/dtc_bist.sv",
    "rtl/dtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "tb/fakeram7_2048x39.sv",
      "tb/dtc_tb_pkg.sv",
      "tb/dtc_tb_ahb.sv",
      "tb/dtc_tb_fetch.sv",
      "tb/dtc_tb_east.sv",
      "tb/dtc_tb_pmic.sv",
      "tb/dtc_tb.sv"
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
      "+test=power",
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
    "config": "flow/dtc_top/rules.mk",
    "sdc": [
      "constraints/dtc_top.func.sdc"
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
