# Pipestone-AVC top level: limits of the block implementation specification
kind = "block"
kit = "asap7"
cells = 30000                   # twice the top's own estimate of 15,000 cells, pass-through included

[limits]
ir_drop_pct = 2.5               # the top's share of the 3% per rail; the slices hold 0.5%

[routing]
top_layer = "M7"                # top signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909               # 1,100 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0                # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# port budgets by interface, functional mode
[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["shootdown_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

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

# throughput, latency and shootdown
[[goal]]
figure = "bench_checks_per_cycle"     # FIGURE checks_per_cycle, workload run
min = 2.0

[[goal]]
figure = "checks_per_ns"
value = "bench_checks_per_cycle / period_ns"
min = 2.2                             # 2.2 G checks/s

[[goal]]
figure = "bench_hit_latency_cycles"   # FIGURE hit_latency_cycles, uncontended run
max = 12

[[goal]]
figure = "bench_shootdown_cycles"     # FIGURE shootdown_cycles, full range, no misses outstanding
max = 600

# outline at RTL freeze: four mirrored pairs of slice outlines, spine and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 181939                    # 326.160 x 557.820 um, 1.71 tall to 1 wide
