{
  "top": "ponderosa_nms",
  "files": [
    "rtl/nms_pkg.sv",
    "rtl/tile/nms_sine_table.sv",
    "rtl/tile/nms_slope_table.sv",
    "rtl/tile/nms_decay_table.sv",
    "rtl/tile/nms_frame.sv",
    "rtl/tile/nms_clip_select.sv",
    "rtl/tile/nms_clip_intersect.sv",
    "rtl/tile/nms_clip_place.sv",
    "rtl/tile/nms_clip_stage.sv",
    "rtl/tile/nms_clip.sv",
    "rtl/tile/nms_area.sv",
    "rtl/tile/nms_divider_step.sv",
    "rtl/tile/nms_divider.sv",
    "rtl/tile/nms_decay.sv",
    "rtl/nms_tile.sv",
    "rtl/top/nms_sync.sv",
    "rtl/top/nms_reset_sync.sv",
    "rtl/top/nms_clock_gate.sv",
    "build/eco/rtl/top/nms_apb.sv",
    "rtl/top/geom_ram.sv",
    "rtl/top/score_ram.sv",
    "rtl/top/nms_loader.sv",
    "rtl/top/nms_bank.sv",
    "rtl/top/nms_reselect.sv",
    "rtl/top/nms_sequencer.sv",
    "rtl/top/nms_output.sv",
    "rtl/ponderosa_nms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nms_tb",
    "files": [
      "rtl/models/fakeram7_128x64.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/nms_tb_pkg.sv",
      "build/eco/tb/nms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=full",
      "+test=edge",
      "+test=overflow",
      "+test=limit",
      "+test=geometry",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nms_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "nms_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ponderosa_nms.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
