include = "signoff/hfc_slice.limits.toml"
design = "designs/hfc_slice.json"
patience = 4

[files]
synth = "build/hfc_slice/results/asap7/hfc_slice/base/1_2_yosys.v"
odb = "build/hfc_slice/results/asap7/hfc_slice/base/6_final.odb"
gds = "build/hfc_slice/results/asap7/hfc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# slice port budgets: 45% of the period each way, since every functional port
# is registered at the slice edge
[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["promo_data[56]", "promo_data[57]", "promo_data[58]", "promo_data[59]", "promo_data[60]", "promo_data[61]", "promo_data[62]", "promo_data[63]",
         "promo_data[88]", "promo_data[89]", "promo_data[90]", "promo_data[91]", "promo_data[92]", "promo_data[93]", "promo_data[94]", "promo_data[95]"]
reason = "features f3 (flags) and f5 (protocol) are 8-bit fields zero-extended to 16 bits in the promotion record"

[[allow]]
what = "unread_input"
names = ["timestamp[16]", "timestamp[17]", "timestamp[18]", "timestamp[19]", "timestamp[20]", "timestamp[21]", "timestamp[22]", "timestamp[23]", "timestamp[24]", "timestamp[25]", "timestamp[26]", "timestamp[27]", "timestamp[28]", "timestamp[29]", "timestamp[30]", "timestamp[31]"]
reason = "the slice keeps the low 16 bits of the arrival time, and the top ties the high half of each slice's timestamp to zero"

[[extra_bench]]
top = "hfc_slice_tb"
files = ["tb/hfc_slice_tb.sv"]
inc = ["rtl/slice"]
plusargs = ["+seed=1", "+seed=2"]
