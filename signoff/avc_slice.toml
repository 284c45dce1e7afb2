# Pipestone-AVC slice partition: sign-off configuration
include = "signoff/avc_slice.limits.toml"
design = "designs/avc_slice.json"

[files]
synth = "build/avc_slice/synth/avc_slice.v"
def = "build/avc_slice/final/avc_slice.def"
gds = "build/avc_slice/final/avc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/avc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avc_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the slice alone, for the rules that only its own ports show
[[extra_bench]]
top = "avc_slice_tb"
files = ["model/avc_ref_pkg.sv", "tb/avc_tb_pkg.sv", "tb/avc_slice_tb.sv"]
plusargs = ["+test=ownership", "+test=traffic"]
timescale = "1ns/1ps"

# port budgets, functional mode; the scan entries come before "*", which they loosen
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 70.0]         # the top's scan port budget and the spine wire
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]           # spine budget at each side of a slice port
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fill_*", "miss_credit", "sd_valid", "sd_range*"]
modes = ["func"]
input_ns = [0.0, 0.545]         # broadcast buses to the far pairs

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# test_mode is a port of the abstract so that one scan wiring serves every slice copy
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no asynchronous reset, synchronizer or clock mux for test_mode to bypass; the top uses it at its reset synchronizers"
