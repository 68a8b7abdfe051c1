{
  "top": "remosaic",
  "files": [
    "build/eco/full_white/copy/rtl/remosaic_pkg.sv",
    "build/eco/full_white/copy/rtl/sync_2ff.sv",
    "build/eco/full_white/copy/rtl/reset_sync.sv",
    "build/eco/full_white/copy/rtl/clock_gate.sv",
    "build/eco/full_white/copy/rtl/sram_512x32.sv",
    "build/eco/full_white/copy/rtl/apb_regs.sv",
    "build/eco/full_white/copy/rtl/config_sync.sv",
    "build/eco/full_white/copy/rtl/status_sync.sv",
    "build/eco/full_white/copy/rtl/pix_input.sv",
    "build/eco/full_white/copy/rtl/frame_ctrl.sv",
    "build/eco/full_white/copy/rtl/raw_row_buffer.sv",
    "build/eco/full_white/copy/rtl/bin_unit.sv",
    "build/eco/full_white/copy/rtl/ratio_divider.sv",
    "build/eco/full_white/copy/rtl/line_buffer.sv",
    "build/eco/full_white/copy/rtl/bin_window.sv",
    "build/eco/full_white/copy/rtl/chroma_lane.sv",
    "build/eco/full_white/copy/rtl/chroma_divider.sv",
    "build/eco/full_white/copy/rtl/white_rebuild.sv",
    "build/eco/full_white/copy/rtl/chroma_unit.sv",
    "build/eco/full_white/copy/rtl/output_unit.sv",
    "build/eco/full_white/copy/rtl/remosaic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "remosaic_tb",
    "files": [
      "build/eco/full_white/copy/model/remosaic_model_pkg.sv",
      "build/eco/full_white/copy/tb/remosaic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=commit",
      "+test=pix_reset",
      "+test=apb_reset",
      "+test=borders",
      "+test=no_lead_in",
      "+test=zero_weight:clamp",
      "+test=malformed",
      "+test=flush_start",
      "+test=random +seed=1",
      "+test=highlights:highlight_borders:highlight_reset:highlight_random:clip_level:full_white:full_white_frame"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/full_white/copy/model/remosaic_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/remosaic.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
