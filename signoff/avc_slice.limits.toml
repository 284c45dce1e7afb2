# Pipestone-AVC slice partition: limits of the block implementation specification
kind = "block"
kit = "asap7"
cells = 52000                   # twice the slice estimate of 26,000 cells

[limits]
ir_drop_pct = 0.5               # the slice's share of the 3% per rail; the top holds 2.5%

[routing]
top_layer = "M6"                # slices on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0  # SRAM power estimate for IR drop

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909               # 1,100 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze, from 53% slice utilization
[[goal]]
figure = "die_area_um2"
max = 16435                     # 127.872 x 128.520 um
