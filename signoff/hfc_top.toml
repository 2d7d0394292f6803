include = ["signoff/hfc_top.limits.toml", "signoff/hfc_top.bumps.toml"]
design = "designs/hfc_top.json"
patience = 8

# the slice views that the top is built against; a slice variant's are in a folder of
# their own (signoff run ... -D slice_views=build/views/cm3)
[vars]
slice_views = "build/views"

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
lef = "$slice_views/hfc_slice.lef"
gds = "$slice_views/hfc_slice.gds"
lib = { slow = "$slice_views/hfc_slice_ss.lib", typical = "$slice_views/hfc_slice_tt.lib", fast = "$slice_views/hfc_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Every port is constrained in both modes. The functional budgets stand in shift too.
# In func the scan ports keep the class-record delays for their hold checks, and their
# setup is false, because scan_en is 0 there and no scan data is captured.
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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address's bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer in the setup phase on apb_psel and holds apb_pready low until its answer, so the access phase always follows and is not decoded"

[[allow]]
what = "unread_input"
names = ["timestamp[16]", "timestamp[17]", "timestamp[18]", "timestamp[19]", "timestamp[20]", "timestamp[21]", "timestamp[22]", "timestamp[23]", "timestamp[24]", "timestamp[25]", "timestamp[26]", "timestamp[27]", "timestamp[28]", "timestamp[29]", "timestamp[30]", "timestamp[31]"]
reason = "the slices keep the low 16 bits of the arrival time, so the top registers and delivers only timestamp[15:0]"

# clock-domain crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_control.acknowledge"]
reason = "request and acknowledge of the APB handshake, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
to = ["u_apb.u_core_ready_sync.stage1"]
reason = "the core domain's released reset, read by the APB slave through its core-ready synchronizer, which refuses accesses while the core is in reset"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data into the slices' chains: in func scan_en is held at 0 by case value, so no scan flop takes scan_in and its paths carry no setup check; shift mode times them on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "core reset pin, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.stage1"]
reason = "APB reset pin, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_address"]
reason = "request fields held in pclk registers from the request until the acknowledge, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.answer_data", "u_control.answer_error"]
reason = "answer loaded in clk registers as the acknowledge rises and held until the next request completes, taken in pclk on the synchronized acknowledge's rising edge"
