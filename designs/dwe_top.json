{
  "top": "dwe_top",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/band_reader.sv",
    "rtl/cfg_decoder.sv",
    "rtl/channel_distributor.sv",
    "rtl/clock_gate.sv",
    "rtl/dwe_slice.sv",
    "rtl/dwe_top.sv",
    "rtl/fab_port_in.sv",
    "rtl/fab_port_out.sv",
    "rtl/hpass_lane.sv",
    "rtl/port_gate.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_egress.sv",
    "rtl/slice_ingress.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/strip_geometry.sv",
    "rtl/strip_walker.sv",
    "rtl/sync_bits.sv",
    "rtl/turn_arbiter.sv",
    "rtl/turn_reader.sv",
    "rtl/vpass_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.703,
      "target_ns": 0.703
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dwe_tb",
    "files": [
      "tb/dwe_model_pkg.sv",
      "tb/dwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backtoback",
      "+test=pressure",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=reset_phase",
      "+test=strips",
      "+test=zeropoint"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dwe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "dwe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dwe_top/config.mk",
    "sdc": [
      "constraints/dwe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_k8_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}