avc_top layout runs
===================

Runs that decided something, newest last. Figures are at SS (0.63 V, 100 C) with placement
parasitics (wires estimated on M4/M5), ideal clocks, from build/avc_top/reports/place_summary.txt.
Cells are the top's own (no slices, taps or end caps). Utilization is of the spine rows.

.. csv-table::
   :header-rows: 1

   "run", "stage", "slice views", "WNS ps", "TNS ps", "hold ps", "overflow", "util", "cells", "cell area um2", "die um"
   "1", "place", "estimated LEF 117x117, estimated Liberty", "-204.5", "-1361.5", "-26.8", "0.097", "6.0%", "14458", "2045", "304.1 x 512.5"
   "2", "place", "estimated LEF, estimated Liberty", "-104.1", "-104.1", "-8.3", "0.097", "11.0%", "20368", "3717", "304.1 x 512.5"
   "3", "pins", "slice LEF v1 120.5x122.0", "failed: pin group did not fit", "", "", "", "", "", "", "311.5 x 532.2"
   "4", "place", "slice LEF v1, estimated Liberty", "-115.6", "-115.6", "-8.0", "0.097", "10.6%", "20155", "3710", "311.5 x 532.2"
   "5", "place", "slice LEF v1, estimated Liberty (M8/M9 RC in all stages)", "-101.4", "-101.4", "-7.5", "", "10.5%", "20999", "3691", "311.5 x 532.2"
   "6", "place", "as run 4 (M8/M9 RC only for the drop estimate)", "-115.6", "-115.6", "-8.0", "0.097", "10.6%", "20155", "3710", "311.5 x 532.2"
   "7", "place", "slice views of 07:00 (127.4x128.5, ss lib)", "-107.3 (clk -26.3)", "-133.6", "-17.6", "0.1", "11.0%", "23233", "4047", "325.3 x 557.8"
   "8", "place", "as run 7, M7 and M8 straps at 5.4 um", "-107.3 (clk -26.3)", "-133.6", "-17.6", "", "11.0%", "23233", "4047", "325.3 x 557.8"
   "9", "place", "as run 8, RTL with apb_pready from a register", "-6.8 (clk -6.8)", "-6.8", "+6.6", "", "11.2%", "23425", "4136", "325.3 x 557.8"


Overflow up to run 6 is the global placer's final density overflow. From run 7 on,
place.tcl also routes globally after saving: 0 overflowed edges, 9.5 to 10% of the track
resources in use, and setup slack on global-route parasitics within 1 ps of placement's (run 9:
+25.5 ps against -6.8 ps).

Run 1: stand-in top netlist
---------------------------

A stand-in netlist of the top (the specified ports, 8 black-box slices, the pass-through and
some spine logic) took the flow from floorplan to repaired placement. The worst path ran from
test_mode through the reset synchronizer's bypass mux to fetch_req_valid: the flow had freed
test_mode as well as scan_en. Fix: the flow frees only scan_en; test_mode stays held at 0 in the
functional SDC, since its paths are timed in shift mode at 10 ns.

Run 2: first top RTL
--------------------

16,004 cells after synthesis, 6,793 registers, 208 clock gates. All clk paths met (worst +37.9 ps,
rsp0_ready to u_core_regs.in_flight_q). The only failing endpoint:

    Startpoint: apb_presetn (input port clocked by apb_pclk)
    Endpoint: apb_pready (output port clocked by apb_pclk)
    5000 input delay + 73.5 logic + 5000 output delay + 27 uncertainty  -> slack -104.1

rtl/avc_apb_regs.sv line 196 gates ``apb_pready = ready_q && port_rst_n``, and port_rst_n comes
from the APB reset synchronizer through its asynchronous clear arc, so apb_presetn reaches
apb_pready combinationally. With 5 ns at each side of a 10 ns period that path has no time at
all. Not relaxed: the RTL must register apb_pready (or drop the gate; the specification forces only the
core handshake outputs low). Open for the top RTL.

Run 3: slice abstract v1
------------------------

With the real abstract (120.528 x 122.040 um) the die grew to 311.472 x 532.170 um and place_pins
could not fit the ordered pass_out group on one layer, although the share held 750
free M7 slots. The M5 and M7 straps now ran to within 0.13 um of the north edge, and a pin group
needs one unbroken run of slots. Fix: the core (and with it every strap) stops 1.08 um short of
the north and south edges (edge_keepout); rows sit in the spine only, so no cells are lost.

Runs 4 to 6: drop estimate
--------------------------

The place stage now estimates the static drop from the bump pads (52 VDD and 52 VSS pads of
16 um at a 40 um pitch), with 26 mW a slice (three SRAMs at 4 mW and logic scaled from the top's
cells, an estimate). Giving M8 and M9 a resistance with set_layer_rc in every stage moved the
timing-driven placement (run 5, 844 more cells, different WNS), although no signal may use those
layers. Fix: set_layer_rc for M8/M9 is given only just before analyze_power_grid, after all
timing. Run 6 is byte-identical to run 4 in its placement.

.. csv-table::
   :header-rows: 1

   "figure", "run 6"
   "VDD worst drop", "1.75% of 0.63 V"
   "VSS worst drop", "1.54% of 0.63 V"
   "budget (R10)", "2.5%"


Repeatability
-------------

Two clean builds (synthesis to placement, stamps removed) gave byte-identical synth/avc_top.v,
all seven .odb files, 7_place.def and bumps.toml (run 4 settings, 4 threads).

Early sign-off of the constraints
---------------------------------

``signoff run --early build/avc_top/7_place.def`` with a trial configuration and
estimated slice views: lock, placement (taps), exceptions (13, all with reasons,
all matching paths) and constrained (no unconstrained endpoint, every crossing bounded) pass in
both modes; sdc passes but for derate/func and derate/shift, which call the slices typical-only.
That comes from the estimated views given to that configuration and is to be rerun on the slice's
real ss/tt/ff views.

Run 7: slice views of 07:00
---------------------------

The slice grew to 127.440 x 128.520 um and its ss view replaced the estimated one. The outline
became 325.296 x 557.820 um, but the first channel came out at 12.024 um: the pair positions were
rounded up in floating point from a value that was already on the grid. The floorplan check
failed on it (``FAIL channel above pair 0: 12.024 um``). Fix: the pairs are stacked in whole grid
steps (pair_step), which gives three channels of 11.832 um.

The only failing clk path ran from a slice's scan output to the north edge:

    u_slice1/clk -> u_slice1/scan_out[3]     309.8 ps  (slice view)
    9 repeaters, about 560 um                 325.8 ps
    required 909 - 27 - 272.7 (30% output delay)  slack -26.3 ps

The pin plan keeps scan_out on the north edge, so the remedy is in the slice (end the chain near
its scan_out pin); left to the slice flow.

Run 8: denser M7 and M8
-----------------------

The drop estimate of run 7 read 2.41% (VDD) and 2.29% (VSS), the worst at the spine's repeaters
beside the middle channel. M7 straps went from 10.8 to 5.4 um per rail pair and M8 straps from
8.0 to 5.4 um (1.6 um wide, 1.1 um apart, above the 1.0 um wide-metal spacing). The drop fell to
2.00% and 1.79%; placement and timing did not change.

Run 9: APB ready from a register
--------------------------------

The top RTL now drives apb_pready from ready_q alone (the fault of runs 2 to 8). apb_pclk meets by
3.87 ns. clk: worst -6.8 ps, scan_out[1] again (slice scan_out at 313.0 ps), then scan_out[0]
+6.9 ps, u_table_reader.fill_uncorrectable_event +13.8 ps and rsp0_ready to
u_collector.owed_held_q +26.1 ps. SLVT is 2.1% of the top's cells. Drop estimate 1.63% (VDD) and
1.67% (VSS) of 0.63 V. The floorplan check passes, with both chains (8: 6,725 flops on clk,
9: 161 on apb_pclk) traced from scan_in to scan_out through the placed netlist.

.. csv-table::
   :header-rows: 1

   "figure", "run 7", "run 9"
   "WNS clk (ps)", "-26.3", "-6.8"
   "WNS apb_pclk (ps)", "-107.3", "+3871.7"
   "hold WNS before the tree (ps)", "-17.6", "+6.6"
   "own cells", "23,233", "23,425"
   "VDD / VSS drop", "2.41% / 2.29%", "1.63% / 1.67%"


Not checked yet: hold at FF, anything after the clock tree, detailed routing, sign-off
extraction. The early sign-off run with the slice's real ss/tt/ff views passed sdc (21 of 21),
constrained (19 of 19) and exceptions (3 of 3).

Clock tree to GDS (runs 10 to 15)
---------------------------------

From run 10 on the figures come from build/avc_top/reports/{cts,global_route,final}_summary.txt:
setup at SS and hold at FF (both corners loaded, hold repaired at FF), clock arrivals as the mean
of early and late. "slice regs" is each slice pin plus the view's min/max_clock_tree_path at the
pin's slew. Cells are the top's own (no slices, taps or fill).

.. csv-table::
   :header-rows: 1

   "run", "stage", "slice views", "WNS SS ps", "TNS SS ps", "hold FF ps", "overflow", "DRC", "cells", "area um2", "top regs SS ps", "slice pins SS ps", "level skew SS/FF ps"
   "10", "cts, no balance", "placed (07:14)", "", "", "", "", "", "", "", "405 to 589", "638 to 641", ""
   "11", "cts", "placed", "-99.4", "-218.3", "+7.1", "", "", "27,080", "4,390", "525 to 546", "528 to 531", "20 / 49"
   "12", "global route", "placed", "-78.0", "-150.9", "+9.0", "0", "", "38,096", "5,285", "729 to 765", "", "36 / 50"
   "13", "global route", "placed", "-5.3", "-5.3", "+8.4", "0", "", "29,233", "", "516 to 552", "", "35 / 50"
   "14", "final (extracted)", "placed", "-13.6", "-13.6", "+0.5", "0", "0", "28,637", "4,378", "464 to 490", "462 to 470", "28 / 48"
   "15", "final (extracted)", "routed (08:09)", "-14.9", "-14.9", "+7.8", "0", "0", "26,322", "4,271", "406 to 433", "236 to 243", "66 / 33"
   "18", "final (extracted)", "routed, slice run 15", "+56.8", "0", "+9.3", "0", "0", "", "", "413 to 445", "243 to 273", "82 / -"
   "19", "final (extracted)", "routed, slice run 15", "+51.1", "0", "+9.5", "0", "0", "26,590", "4,259", "413 to 442", "242 to 251", "61 / 36"


Run 10: trunk and leaves, no balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk was built by script: an entry buffer at the spine's west edge in the middle channel,
a root halfway between the outer pair taps, one buffer for each half between its two pairs, and
a tap at each pair's clock-pin height, which drives the two slice buffers and the band's leaf
drivers. The tree builder made the leaves (-clk_nets on the leaf and gated nets, -max_skew 30).
It balances each net alone, so the registers behind clock gates came out 100 to 150 ps later
than the rest, and the distributor lanes of slices 6 and 7 up to 250 ps later: their gates
stood in the spine centre and their 45 registers each at the far pair.

Fix: the stage moves every gate further than 20 um from its registers to their centre (15 to
23 gates), gives each band one driver for registers and one for gates, and then balances at SS:
each register group (a band's registers, or the registers behind one gate) gets BUFx2 delay
cells in front of its driver pin, shared at the band's gate driver where all its gates are early,
until every group is within 8 ps of the latest group, or of the slice pins plus the slice's
insertion delay. 427 to 507 delay cells.

Run 12: repair at global route buffered the trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair on global routes put six buffers into clk_root (latency 535 to 742 ps) and 6,665 into
nets over the slices (a crosstalk cure that no limit asks for). Fix: the trunk nets are
dont_touch as well as its cells, and the stages after placement keep repair off crosstalk.

Run 13: hold cells over the cell limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most hold misses are at input ports, whose minimum input delay is 0 from the mean clock
arrival: with 5% OCV on about 330 ps of latency at FF and no CRPR against the reference pin,
they need 40 to 80 ps (worst -83 ps at shootdown_range). BUFx2 chains took 3,002 + 3,688 cells
(31,307 cells, limit 30,000). Fix: hold repair may use the HB delay cells; 29,233 cells.

Run 14: first routed top (placed slice views)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing: 0 violations in 18 s of routing. The placed views give the slice clock pin
883 fF (the ideal clock's loads), so its pin slew was 690 ps (limit 320) and the slice pins at
FF came 40 ps after the registers. Not a fault of the top; gone with the routed views.

Run 15: routed slice views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice 127.872 x 128.520 um (outline 326.160 x 557.820 um, bumps.toml refreshed), insertion
173 ps (SS) and 102 ps (FF) from the slice's final_clock.rpt. The taps now reach the slice
pins about 178 ps before the top's register mean at SS (target 173). After extraction two input
paths missed hold at FF by 3.5 ps; repair_routed_timing with a 2 ps hold margin after detailed
routing closed them (+7.8 ps). The one setup miss is scan_out[1]:

    u_slice1/clk -> u_slice1/scan_out[3] (view), 9 repeaters to the north edge   slack -14.9 ps

as at placement: slice 1 is in the south pair and its chain ends far from its scan_out pin.

Not checked by the flow: shift-mode timing (signoff times it), IR drop after routing (the
place stage estimate is 1.87% on the routed slice's outline).

Run 16: port buffers and reset delays (the database of the full sign-off run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A preview sign-off (--only, on run 15) failed electrical/port_buffers (9 apb_paddr and
req0_data ports met logic straight: repair had taken their buffers out) and removal/shift at
the port synchronizers (rst_n to u_east_sync.u_stage2/RESETN, -4.9 ps at SS, -7.8 ps at TT):
shift mode times rst_n as an input with no minimum delay, and the functional mode, which the
flow repairs, false-paths its hold. Fix in the clock tree stage: a port buffer where a port
meets logic straight (130 ports at that stage; ``set_opt_config -keep_port_buffers 1`` keeps them)
and one HB1 delay cell in front of the synchronizers' RESETN pins (2 nets, 10 pins). Both
checks pass in the full run.

.. csv-table::
   :header-rows: 1

   "figure", "run 15", "run 16"
   "WNS SS (flow extraction)", "-14.9 ps (scan_out[1])", "-10.8 ps (scan_out[1])"
   "hold FF", "+7.8 ps", "+9.2 ps"
   "cells", "26,322", "26,277"
   "router violations", "0", "0"
   "top registers SS / FF", "406 to 433 / 241 to 263 ps", "401 to 427 / 238 to 259 ps"
   "slice pins SS / FF", "236 to 243 / 147 to 153 ps", "234 to 237 / 147 to 149 ps"
   "skew across levels SS / FF", "66 / 33 ps", "61 / 29 ps"


Run 17: slotted bump pads (the database of the second full sign-off run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full sign-off run (on run 16) failed drc on M9.W.5 (maximum M9 width 2 um), 72
markers, all on the 16 um bump pads. Each pad is now six M9 straps of 1.0 um, 2.0 um apart,
each with its own vias to M8 (pdngen silently drops a strap closer than 2 um to its neighbour:
with 1.0 or 1.2 um gaps every second strap was missing). bumps.toml has three feed points along
each strap. Drop estimate 1.97% (VDD) and 1.94% (VSS); timing and routing as in run 16 (WNS SS
-10.4 ps at scan_out[1], hold FF +9.2 ps, 26,275 cells, 0 router violations).

First full sign-off run (run 16), all that failed:

    structure  constant_output fetch_req_data[0..2]   (fixed by an [[allow]] with the format's reason)
    slack      setup/shift/SS,TT,FF -3.0 ns, scan_en to u_apb_regs.config_hold[35]/SE, 162 endpoints
    drc        rule/M9.W.5 72 markers (fixed in run 17)
    mutants    83.3% (25 of 30), 85% required (bench)
    levels     build/signoff/avc_slice/report.json says FAIL
    record     runs/signoff.csv has no avc_top row

The shift-mode setup miss is in the constraints: the shift SDC gives scan_en an input delay on
clk only (3 ns), and it also drives the scan enables of the apb_pclk chain (chain 9), so the
clk-to-apb_pclk bound of 909 ps applies to it. Not relaxed here; it needs a change of the constraints
(for example an input delay of scan_en on apb_pclk as well, with the crossing bound kept off it
and a written reason).



Runs 18 and 19: the slice of run 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice of run 15, with its new port budgets, made the fill and scan paths inside it shorter,
and the top's own setup at SS went from -10.4 ps (run 17, at ``scan_out[1]``) to +56.8 ps. But
the slice pins at the outer pairs came out 25 ps later than the inner ones (243 to 273 ps at
SS), and the skew across levels rose from 61 to 82 ps. The balance aimed at the latest register
group (475.4 ps), 3.3 ps above the slices' pins plus their insertion delay, and put one delay
cell in front of the clock buffer of each outer slice. The balance priced a cell at 15 ps, as
among the registers, but one that drives a single buffer input takes 31 ps.

Fix (run 19): the balance prices a delay cell in front of a slice's clock buffer at 30 ps, and
learns its price among the registers from the registers alone. No slice pin got a cell, the
pins came out within 8.5 ps, and the skew across levels fell back to 61 ps at SS and 36 ps at FF
in the flow's estimate (57.2 and 30.4 ps flat on extracted wires, ``make clock-skew``).

The sign-off command's checks on run 19, all but drc and the function checks, passed (slack:
48 of 48 items). Flat timing on both routed levels (``make flat-timing``) passed in both modes:
``func`` setup +21.4 ps at SS and hold +6.2 ps at FF, and the slice budgets held in all eight
placements (``make slice-budgets``; the closest is +0.5 ps at ``u_slice1/inject_cfg[6]``).
