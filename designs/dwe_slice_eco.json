{
  "top": "dwe_slice",
  "files": [
    "rtl/band_reader.sv",
    "rtl/clock_gate.sv",
    "rtl/dwe_slice.sv",
    "rtl/hpass_lane.sv",
    "rtl/regfile_128x64.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_egress.sv",
    "rtl/slice_ingress.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/strip_geometry.sv",
    "rtl/strip_walker.sv",
    "rtl/turn_arbiter.sv",
    "rtl/turn_reader.sv",
    "rtl/vpass_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dwe_tb",
    "files": [
      "rtl/async_fifo.sv",
      "rtl/cfg_decoder.sv",
      "rtl/channel_distributor.sv",
      "rtl/dwe_top.sv",
      "rtl/fab_port_in.sv",
      "rtl/fab_port_out.sv",
      "rtl/port_gate.sv",
      "rtl/reorder_buffer.sv",
      "rtl/reset_sync.sv",
      "rtl/skid_buffer.sv",
      "rtl/sram_256x128.sv",
      "rtl/sync_bits.sv",
      "tb/dwe_model_pkg.sv",
      "tb/dwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dwe_slice/config.mk",
    "sdc": [
      "constraints/dwe_slice_eco_func.sdc"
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