{
  "top": "slice",
  "files": [
    "rtl/common/vse_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/tile_ram.sv",
    "rtl/slice/bank_add.sv",
    "rtl/slice/bank_csa.sv",
    "rtl/slice/bank_multiply.sv",
    "rtl/slice/bank_scale.sv",
    "rtl/slice/bank_pipe.sv",
    "rtl/slice/bank_quotient.sv",
    "rtl/slice/disparity.sv",
    "rtl/slice/drain_ctrl.sv",
    "rtl/slice/slice_in.sv",
    "rtl/slice/slice_out.sv",
    "rtl/slice/splat_front.sv",
    "rtl/slice/splat_issue.sv",
    "rtl/slice/splat_lead.sv",
    "rtl/slice/splat_tile.sv",
    "rtl/slice/splat_path.sv",
    "rtl/slice/tile_drain.sv",
    "rtl/slice/slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.874,
      "target_ns": 0.874
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "salerno_vse_tb",
    "files": [
      "rtl/common/line_ram.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/top/bcast.sv",
      "rtl/top/cfg_dec.sv",
      "rtl/top/ilv_config.sv",
      "rtl/top/ilv_fifo.sv",
      "rtl/top/ilv_gather.sv",
      "rtl/top/ilv_timing.sv",
      "rtl/top/in_fmt.sv",
      "rtl/top/split_issue.sv",
      "rtl/top/split_outq.sv",
      "rtl/top/split_window.sv",
      "rtl/top/layer_split.sv",
      "rtl/top/reset_tree.sv",
      "rtl/top/view_ilv.sv",
      "rtl/top/salerno_vse.sv",
      "tb/tb_input_check.sv",
      "tb/tb_olink_check.sv",
      "tb/salerno_vse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=reload,reload_cancel",
      "+test=saturation",
      "+test=width",
      "+test=edges",
      "+test=forward",
      "+test=backpressure,reset_pulse",
      "+test=core_reset",
      "+test=olink_reset,marker_reset",
      "+test=late",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vse_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/setup.tcl",
    "sdc": [
      "constraints/slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
