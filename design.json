{
  "top": "remosaic",
  "files": [
    "rtl/remosaic_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/pix_input.sv",
    "rtl/frame_ctrl.sv",
    "rtl/raw_row_buffer.sv",
    "rtl/bin_unit.sv",
    "rtl/ratio_divider.sv",
    "rtl/line_buffer.sv",
    "rtl/bin_window.sv",
    "rtl/chroma_lane.sv",
    "rtl/chroma_divider.sv",
    "rtl/white_rebuild.sv",
    "rtl/chroma_unit.sv",
    "rtl/output_unit.sv",
    "rtl/remosaic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "model/remosaic_model_pkg.sv",
      "tb/remosaic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=10.0",
      "+test=registers +period_ns=9.99",
      "+test=commit +period_ns=9.99",
      "+test=pix_reset +period_ns=9.99",
      "+test=apb_reset +period_ns=9.99",
      "+test=borders +period_ns=9.99",
      "+test=no_lead_in +period_ns=9.99",
      "+test=zero_weight:clamp +period_ns=9.99",
      "+test=malformed +period_ns=9.99",
      "+test=flush_start +period_ns=9.99",
      "+test=random +seed=1 +period_ns=9.99",
      "+test=highlights:highlight_borders:highlight_reset:highlight_random:clip_level:full_white:full_white_frame +period_ns=9.99"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/remosaic_model_pkg.sv",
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
