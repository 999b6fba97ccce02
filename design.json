{
  "top": "vit",
  "files": [
    "rtl/vit_pkg.sv",
    "rtl/vit_anchor.sv",
    "rtl/vit_anchor_align.sv",
    "rtl/vit_anchor_channel.sv",
    "rtl/vit_anchor_negate.sv",
    "rtl/vit_cache_queue.sv",
    "rtl/vit_cache_reader.sv",
    "rtl/vit_cache_sequencer.sv",
    "rtl/vit_cache_slots.sv",
    "rtl/vit_clock_gate.sv",
    "rtl/vit_fp_adder.sv",
    "rtl/vit_fp_booth_rows.sv",
    "rtl/vit_fp_compressor.sv",
    "rtl/vit_fp_convert.sv",
    "rtl/vit_fp_leading_zeros.sv",
    "rtl/vit_fp_multiply.sv",
    "rtl/vit_fp_reciprocal.sv",
    "rtl/vit_lane.sv",
    "rtl/vit_lane_accumulator.sv",
    "rtl/vit_param_cache.sv",
    "rtl/vit_read_port.sv",
    "rtl/vit_recip_table.sv",
    "rtl/vit_sram_256x128.sv",
    "rtl/vit_sram_256x64.sv",
    "rtl/vit_tag_in.sv",
    "rtl/vit_tag_walker.sv",
    "rtl/vit_writer.sv",
    "rtl/vit.sv"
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
    "top": "vit_tb",
    "files": [
      "tb/vit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strips",
      "+test=partial",
      "+test=idle",
      "+test=misses",
      "+test=replay",
      "+test=backpressure",
      "+test=control",
      "+test=reset",
      "+test=reciprocal",
      "+test=random",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tasks.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
