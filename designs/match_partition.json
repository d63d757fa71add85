{
  "top": "match_partition",
  "files": [
    "rtl/lauderet_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/template_input.sv",
    "rtl/window_shifter.sv",
    "rtl/match_array.sv",
    "rtl/match_accumulator.sv",
    "rtl/match_partition.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lauderet_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/template_sram.sv",
      "rtl/hit_input.sv",
      "rtl/window_buffer.sv",
      "rtl/template_sequencer.sv",
      "rtl/template_bank.sv",
      "rtl/tie_cell.sv",
      "rtl/late_select.sv",
      "rtl/register_block.sv",
      "rtl/apb_bridge.sv",
      "rtl/merge_slice.sv",
      "rtl/seam_join.sv",
      "rtl/fanout_buffer.sv",
      "rtl/candidate_output.sv",
      "rtl/lauderet.sv",
      "tb/lauderet_tb_revision_c.sv",
      "tb/lauderet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition0",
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
      "+test=mask_timing",
      "+test=mute +then=counters"
    ]
  },
  "macros": [],
  "flow": {
    "config": "flow/match_partition/config.mk",
    "sdc": [
      "constraints/match_partition/grade_110.sdc",
      "constraints/match_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/lauderet_model.py",
  "platform": "sky130hd",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
