# The 1.47 GHz bin of the slice: the base's routed layout after one timing
# ECO round, held to the base's limits with core_clk at 0.680 ns.
include = ["signoff/dwe_slice.limits.toml", "signoff/dwe_slice.sources.toml"]
name = "dwe_slice_eco"
design = "designs/dwe_slice_eco.json"
# the gate-level builds of the slice took over 57 minutes here (s43)
patience = 4

[vars]
# the functional constraints of the bin; the base's file in its place must
# fail the period goal below
func_sdc = "constraints/dwe_slice_eco_func.sdc"
base = "build/dwe_slice"
eco = "build/dwe_slice_eco"

[files]
synth = "$base/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_slice_eco_shift.sdc"]

# the slice's own port budgets, from the top floorplan: a register of the
# top stands next to every slice pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.14]
output_ns = [0.0, 0.14]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the top's reorder banks, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

[frozen]
start = "$base/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The round moves no start cell that it does not resize (eco/eco_round.tcl
# puts such a cell back and fails on one that stands elsewhere). These
# 85 it resized, and the legalization set each on the nearest free
# site (the round's moved_resized list on the layouts of commit 1d00f7f
# with the round of issue 37's mend).
except = ["_115783_", "_115950_", "_136709_", "_136732_", "_136737_", "_141708_", "_147554_", "_151024_", "_154466_", "_154488_", "_154585_", "_154596_", "_154597_", "_154723_", "_167158_", "_192393_", "_192406_", "_192433_", "_192461_", "_194745_", "_194752_", "_194754_", "_194758_", "_194803_", "_194805_", "_194818_", "_197760_", "_197807_", "_197824_", "_197917_", "_197955_", "_200097_", "_200184_", "g_hpass[0].u_hpass.op_tap[5][3]$_DFF_P_", "g_hpass[1].u_hpass.op_tap[0][3]$_DFF_P_", "g_hpass[1].u_hpass.op_tap[4][1]$_DFF_P_", "g_hpass[3].u_hpass.op_tap[5][1]$_DFF_P_", "g_vpass[0].u_vpass.op_tap[2][1]$_DFF_P_", "g_vpass[0].u_vpass.op_tap[2][3]$_DFF_P_", "g_vpass[0].u_vpass.op_tap[7][1]$_DFF_P_", "g_vpass[0].u_vpass.op_tap[7][2]$_DFF_P_", "g_vpass[0].u_vpass.product[3][5]$_DFF_P_", "g_vpass[1].u_vpass.op_tap[1][3]$_DFF_P_", "g_vpass[1].u_vpass.op_tap[4][1]$_DFF_P_", "g_vpass[1].u_vpass.op_tap[4][3]$_DFF_P_", "g_vpass[1].u_vpass.op_tap[5][1]$_DFF_P_", "g_vpass[1].u_vpass.op_tap[7][1]$_DFF_P_", "g_vpass[2].u_vpass.op_tap[1][2]$_DFF_P_", "g_vpass[2].u_vpass.op_tap[1][3]$_DFF_P_", "g_vpass[2].u_vpass.op_value[7][0]$_DFF_P_", "g_vpass[3].u_vpass.op_tap[6][0]$_DFF_P_", "g_vpass[3].u_vpass.op_tap[6][2]$_DFF_P_", "rebuffer10923", "rebuffer11753", "rebuffer17700", "rebuffer17853", "rebuffer18608", "rebuffer18784", "rebuffer18933", "rebuffer18934", "rebuffer18939", "rebuffer21435", "rebuffer23084", "rebuffer240", "rebuffer243", "rebuffer381", "rebuffer7449", "rebuffer8178", "remap13919", "remap18302", "remap18330", "remap20927", "remap21224", "u_reader.rd_addr[0]$_DFFE_PP_", "u_reader.rd_addr[11]$_DFFE_PP_", "u_reader.rd_addr[13]$_DFFE_PP_", "u_reader.rd_addr[14]$_DFFE_PP_", "u_reader.rd_addr[28]$_DFFE_PP_", "u_reader.rd_addr[31]$_DFFE_PP_", "u_reader.rd_addr[33]$_DFFE_PP_", "u_reader.rd_addr[34]$_DFFE_PP_", "u_reader.rd_addr[35]$_DFFE_PP_", "u_reader.rd_addr[3]$_DFFE_PP_", "u_reader.rd_addr[49]$_DFFE_PP_", "u_reader.rd_addr[51]$_DFFE_PP_"]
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
