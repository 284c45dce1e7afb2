# Pipestone-AVC slice partition, release 1.4: the round-robin answer and install choices on release 1.3's slice
include = "signoff/avc_slice.limits.toml"
name = "avc_slice-fix2"
design = "designs/avc_slice_fix2.json"

[files]
synth = "build/avc_slice_fix2/synth/avc_slice.v"
def = "build/avc_slice_fix2/final/avc_slice.def"
gds = "build/avc_slice_fix2/final/avc_slice.gds"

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
files = ["build/fix2/src/model/avc_ref_pkg.sv", "build/fix2/src/tb/avc_tb_pkg.sv", "build/fix2/src/tb/avc_slice_tb.sv"]
plusargs = ["+test=ownership", "+test=traffic", "+test=fetch_fairness", "+test=answer_fairness"]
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

# The abstract of release 1.0's slice stays: the top places this slice in the same eight sites
[frozen]
start = "build/avc_slice/final/avc_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 hardens the slice again inside release 1.0's abstract, so the top of release 1.3 takes it without a change of pins, pin order or outline"

# Power outside the memories, which the slice's own cells draw
[[goal]]
figure = "power_outside_memories_mw"
value = "power_mw - macro_power_mw"
max = 3.97

# The memory model's own power, without the 4 mW a memory that the limits add; reported only
[[goal]]
figure = "memory_model_power_mw"
value = "macro_power_mw - 12.0"
