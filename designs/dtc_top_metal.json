{
  "top": "dtc_top",
  "files": [
    "build/metal/rtl/dtc_pkg.sv",
    "build/metal/rtl/dtc_sync.sv",
    "build/metal/rtl/dtc_reset_sync.sv",
    "build/metal/rtl/dtc_icg.sv",
    "build/metal/rtl/dtc_clamp.sv",
    "build/metal/rtl/dtc_sram.sv",
    "build/metal/rtl/dtc_crc32.sv",
    "build/metal/rtl/dtc_over.sv",
    "build/metal/rtl/dtc_blend.sv",
    "build/metal/rtl/dtc_tile_ingress.sv",
    "build/metal/rtl/dtc_tile_egress.sv",
    "build/metal/rtl/dtc_tile_ctrl.sv",
    "build/metal/rtl/dtc_tile.sv",
    "build/metal/rtl/dtc_ahb_regs.sv",
    "build/metal/rtl/dtc_cdc.sv",
    "build/metal/rtl/dtc_power_seq.sv",
    "build/metal/rtl/dtc_frame_ctrl.sv",
    "build/metal/rtl/dtc_compare.sv",
    "build/metal/rtl/dtc_coalesce.sv",
    "build/metal/rtl/dtc_rect_queue.sv",
    "build/metal/rtl/dtc_egress.sv",
    "build/metal/rtl/dtc_bist.sv",
    "build/metal/rtl/dtc_top.sv"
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
      "build/metal/tb/fakeram7_2048x39.sv",
      "build/metal/tb/dtc_tb_pkg.sv",
      "build/metal/tb/dtc_tb_ahb.sv",
      "build/metal/tb/dtc_tb_fetch.sv",
      "build/metal/tb/dtc_tb_east.sv",
      "build/metal/tb/dtc_tb_pmic.sv",
      "build/metal/tb/dtc_tb.sv"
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
    "config": "flow/dtc_top_metal/rules.mk",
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
