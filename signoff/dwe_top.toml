include = "signoff/dwe_top.limits.toml"
design = "designs/dwe_top.json"

[files]
synth = "build/dwe_top/synth.v"
def = "build/dwe_top/final.def"
gds = "build/dwe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_top_shift.sdc"]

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
lef = "build/dwe_slice/views/dwe_slice.lef"
gds = "build/dwe_slice/final.gds"
lib = { slow = "build/dwe_slice/views/dwe_slice_SS.lib", typical = "build/dwe_slice/views/dwe_slice_TT.lib", fast = "build/dwe_slice/views/dwe_slice_FF.lib" }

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
