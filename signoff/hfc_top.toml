include = ["signoff/hfc_top.limits.toml", "signoff/hfc_top.bumps.toml"]
design = "designs/hfc_top.json"
patience = 8

[files]
synth = "build/hfc_top/results/asap7/hfc_top/base/1_2_yosys.v"
odb = "build/hfc_top/results/asap7/hfc_top/base/6_final.odb"
gds = "build/hfc_top/results/asap7/hfc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfc_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "hfc_slice"
lef = "build/views/hfc_slice.lef"
gds = "build/views/hfc_slice.gds"
lib = { slow = "build/views/hfc_slice_ss.lib", typical = "build/views/hfc_slice_tt.lib", fast = "build/views/hfc_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Every port is constrained in both modes: the functional budgets stand in shift
# too, and the scan ports take the class-record budget in func, where they are idle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "timestamp*"
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_256x32 = 2.0}
