$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/async_fifo.sv
rtl/band_reader.sv
rtl/cfg_decoder.sv
rtl/channel_distributor.sv
rtl/clock_gate.sv
rtl/dwe_slice.sv
rtl/dwe_top.sv
rtl/fab_port_in.sv
rtl/fab_port_out.sv
rtl/hpass_lane.sv
rtl/port_gate.sv
rtl/regfile_128x64.sv
rtl/reorder_buffer.sv
rtl/reset_sync.sv
rtl/skid_buffer.sv
rtl/slice_ctrl.sv
rtl/slice_egress.sv
rtl/slice_ingress.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/strip_geometry.sv
rtl/strip_walker.sv
rtl/sync_bits.sv
rtl/turn_arbiter.sv
rtl/turn_reader.sv
rtl/vpass_lane.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
tb/dwe_model_pkg.sv
tb/dwe_tb.sv
