# The 1.47 GHz bin of the top: the base's routed layout after one timing ECO
# round on the slices' views of their own round, held to the base's limits
# with core_clk at 0.680 ns.
include = "signoff/dwe_top.limits.toml"
name = "dwe_top_eco"
design = "designs/dwe_top_eco.json"
# the top holds four slices flat in its GDS, so its decks take several times
# a slice's run
patience = 4

[vars]
# the functional constraints of the bin; the base's file in its place must
# fail the period goal below
func_sdc = "constraints/dwe_top_eco_func.sdc"
base = "build/dwe_top"
eco = "build/dwe_top_eco"
slice = "build/dwe_slice_eco"
slice_signoff = "build/signoff/dwe_slice_eco"

[files]
synth = "$base/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_top_eco_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dwe_slice"
lef = "$slice/views/dwe_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/dwe_slice_SS.lib", typical = "$slice/views/dwe_slice_TT.lib", fast = "$slice/views/dwe_slice_FF.lib" }
# the levels check takes the bin's own whole run of the slice, not the base's
report = "$slice_signoff/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

# the scan ports are read only in shift mode; in func they carry a
# budget that keeps them constrained without binding any path
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.035]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.035]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings of the top, all in the functional mode

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_egress_fifo.write_gray", "u_egress_fifo.read_gray"]
gated_by = ["egress_write_rst_n", "ingress_read_rst_n", "u_port_gate.fab_logic_rst_n"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, one bit changes a clock; each side's synchronizer is cleared by that side's reset"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].stored", "u_egress_fifo.g_entry[*].stored"]
to = ["u_ingress_fifo.read_data", "u_egress_fifo.read_data"]
modes = ["func"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_gate.closed", "u_port_gate.core_held", "u_core_reset_sync.synced"]
modes = ["func"]
reason = "reset handshake of port_gate: levels held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.meta", "u_fab_reset_sync.synced"]
modes = ["func"]
reason = "asynchronous reset port, released through u_fab_reset_sync"

# fab_rst_n also closes s_axis_tready at once, which reaches the input slice's
# capture logic through take_beat. It falls while the synchronized fab reset
# clears those flops in the next edges, and it rises while the registered
# ready is still 0 (the port reopens only after the handshake), so take_beat
# is 0 on every edge near a release. The reset runs of the bench
# (reset_fab, reset_both, reset_phase) exercise both edges.
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_fab_port_in.ready", "u_fab_port_in.u_slice.out_valid", "u_fab_port_in.u_slice.spare_valid"]
modes = ["func"]
reason = "fab_rst_n closes the ingress port at once; the capture logic it reaches is held in reset or sees ready low at every edge near its change"

[frozen]
start = "$base/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The top's signals end on M7 (MAX_ROUTING_LAYER), so M8, M9 and the vias
# V7 and V8 carry the power grid alone.
layers = ["V7", "M8", "V8", "M9"]
# The round moves no start cell that it does not resize (eco/eco_round.tcl
# puts such a cell back and fails on one that stands elsewhere). These 10
# it resized, and the legalization set each on the nearest free site (the
# round's moved_resized list on the layouts of commit c20448f).
except = ["_30811_", "_38635_", "_38639_", "_41800_", "rebuffer4098", "rebuffer5132", "u_cfg_decoder.descriptor[1]$_DFFE_PP_", "u_reorder_buffer.g_bank[1].read_slot[1]$_DFF_P_", "u_reorder_buffer.walk_active$_DFFE_PP_", "u_reorder_buffer.walk_slot[1]$_DFFE_PP_"]
reason = "cells that the ECO round resized, legalized on the nearest free site; the round moves no other start cell and removes none"

# One round may touch 4% of the start's standard cells. placed_cells counts
# the final layout, which has the added cells and lacks the removed ones.
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

# The bin's own clock: the locked limits bound core_clk at the base's
# 0.703 ns, so the bin's configuration holds its constraints to 0.680 ns
# itself.
[[goal]]
figure = "period_core_clk_ns"
max = 0.680
