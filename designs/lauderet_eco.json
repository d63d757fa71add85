{
  "top": "lauderet",
  "files": [
    "build/eco/sources/rtl/lauderet_pkg.sv",
    "build/eco/sources/rtl/clock_gate.sv",
    "build/eco/sources/rtl/template_input.sv",
    "build/eco/sources/rtl/window_shifter.sv",
    "build/eco/sources/rtl/match_array.sv",
    "build/eco/sources/rtl/match_accumulator.sv",
    "build/eco/sources/rtl/match_partition.sv",
    "build/eco/sources/rtl/sync_bit.sv",
    "build/eco/sources/rtl/reset_sync.sv",
    "build/eco/sources/rtl/template_sram.sv",
    "build/eco/sources/rtl/dead_sector_mask.sv",
    "build/eco/sources/rtl/hit_input.sv",
    "build/eco/sources/rtl/window_buffer.sv",
    "build/eco/sources/rtl/template_sequencer.sv",
    "build/eco/sources/rtl/template_bank.sv",
    "build/eco/sources/rtl/register_block.sv",
    "build/eco/sources/rtl/apb_bridge.sv",
    "build/eco/sources/rtl/merge_slice.sv",
    "build/eco/sources/rtl/seam_join.sv",
    "build/eco/sources/rtl/candidate_output.sv",
    "build/eco/sources/rtl/lauderet.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lauderet_tb",
    "files": [
      "build/eco/sources/tb/lauderet_tb.sv"
    ],
    "inc": [
      "build/eco/sources"
    ],
    "data": [
      "build/eco/sources/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=spacing",
      "+test=pages",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=stream",
      "+test=merge",
      "+test=dead_sectors",
      "+test=mask_timing"
    ]
  },
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "match_partition"
  ],
  "flow": {
    "config": "flow/lauderet/config.mk",
    "sdc": [
      "constraints/lauderet/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/eco/sources/model/lauderet_model.py",
  "platform": "sky130hd",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
