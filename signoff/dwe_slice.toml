# The top feeds the slice only where its M7 pairs cross the slice's M6 supply
# pins, so the drop along the M6 straps counts in the slice's own share.
include = ["signoff/dwe_slice.limits.toml", "signoff/dwe_slice.sources.toml"]
design = "designs/dwe_slice.json"
# the gate-level builds of the slice took over 57 minutes here (s43)
patience = 4

[files]
synth = "build/dwe_slice/synth.v"
def = "build/dwe_slice/final.def"
gds = "build/dwe_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_slice_shift.sdc"]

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
