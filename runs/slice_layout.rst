avc_slice flow runs (synthesis to placement)
============================================

All runs: ASAP7, SS 0.63 V 100 C, 909 ps, 27 ps setup uncertainty, 5% derates (10% more on the
SRAMs), ideal clock (placement only), 4 threads for synthesis and layout. WNS/TNS are setup at SS;
hold is at SS with ideal clocks and only indicative (no hold repair before the tree). No global
route yet, so no overflow figure (placement overflow is the placer's density overflow, 0.10 at the
end of every global placement). Utilization = (cells + taps + macros) / core.

.. csv-table::
   :header-rows: 1

   "#", "netlist", "stage", "WNS ps", "TNS ps", "hold ps", "util %", "std cells", "std area um2", "outline um"
   "1", "stand-in netlist (8,533 cells, 2,467 flops)", "place", "+47.8", "0", "+19.1", "52.62", "9,385", "1,611", "105.84 sq (no margin)"
   "2", "RTL 06:39 (18,182 cells)", "place", "-12.0", "-258", "+18.9", "52.63", "20,380", "3,324", "120.528 x 122.040"
   "3", "same, dont-use also in global placement", "place", "-19.2", "-2,390", "+19.4", "52.75", "20,060", "3,341", "same"
   "4", "RTL 06:45 (4,474 flops), hard keep-outs", "place", "-35.1", "-7,713", "+19.0", "52.75", "20,184", "3,342", "same"
   "5", "same, repair_timing -setup_margin 20", "place", "-36.3", "-7,439", "+19.0", "52.77", "20,223", "3,344", "same"
   "6", "RTL 06:48 (23,229 cells, 5,572 flops, MERGE_ENTRIES 24), RVT+LVT", "place", "-36.6", "-9,753", "+20.7", "52.87", "25,725", "4,229", "127.440 x 128.520"
   "7", "same, repair may also use SLVT (7.15% of cells)", "place", "+13.4", "0", "+30.6", "52.85", "25,707", "4,226", "same"
   "8", "same RTL with MERGE_ENTRIES=16 (18,129 cells), SLVT in repair", "place", "+27.1", "0", "+29.9", "52.74", "20,237", "3,340", "120.528 x 122.040"


Run 1 proved the stages on a stand-in netlist before the RTL elaborated (three avc_sram, a queue,
a merge buffer with clock gates), and gave the first abstract.

Run 2 to 3: 2,215 cells of the barred *xp* sizes appeared after placement. The timing-driven global
placement sizes cells, and set_dont_use was only read by the repair stage. set_dont_use now sits in
the common timing set-up of every stage; it cost 7 ps at that point.

Keep-outs: soft placement blockages in front of the SRAM pins were filled with logic (185 cells
after global placement, 325 after repair). Hard blockages over the whole keep-out failed
check_placement, because the row-end taps of the channels lie under them. The floorplan
now blocks the free sites of each keep-out row by row around its taps (one rectangle per keep-out
in practice), and the stitch stage legalizes, so the check sees 0 logic cells there. The tree stage
must delete these blockages before hold repair, so that the SRAMs' hold buffers can go there.

The floorplan check first missed 191 scan enables: the repaired scan_en tree contains
CKINVDCx20 inverters, which the check did not count as inverters. Fixed in the check.

Run 4 to 5: a 20 ps setup margin in repair changed nothing (-35 to -36 ps); every failing endpoint
starts at slice_id. Reverted.

Run 6 to 7: letting repair swap late cells to SLVT (synthesis still maps RVT and LVT only) took the
slice from -36.6 to +13.4 ps with 7.15% SLVT cells, under the 28% limit. Kept.

Worst paths after run 7 (all met): slice_id -> error-injection slice match (avc_slice_errors,
``mine = cfg[2:0] == slice_id``) -> stuck-bit force -> u_rmw.tag_wdata / data_wdata and the SRAMs'
wd_in, 13 to 14 levels from the 500 ps input budget (+13.4 ps); u_merge.g_entry[*].request_stored ->
u_merge.drop, 20 levels (+20.2); u_queue.head -> u_merge.avail, 21 levels (+22.9);
u_merge.need_fetch -> u_merge.miss_key, 17 levels (+28.8). Registering the slice match (slice_id is
tied at the top) would remove the first group entirely.

Repeatability: two complete runs (synthesis to placement) into different build folders gave
byte-identical netlists, databases and DEFs at every stage.

Floorplan check: passes on 5_scan_stitch.def and 6_place.def; fails as it should on
tests/cases/check_floorplan_bad.def (16 misses: utilization, orientation, order, pins facing west,
keep-outs, a pin on the north edge, supply pin on M7, wire above M6, three missing chains, a chain
ending on a synchronizer's first stage, a flop off the chains, a scan enable through one inverter),
and exits 2 on a missing or truncated DEF.

Early sign-off (temporary configuration outside the repository, --early on 6_place.def): lock,
placement (taps), exceptions, constrained and sdc pass once the slice configuration states the port
budgets; the scan entry must come before the "*" entry there.

Not run: clock tree, routing, hold repair, extraction, FF-corner timing of the layout, IR drop.

avc_slice flow runs (clock tree to GDS)
=======================================

All runs: RTL as committed in 8ef8d7b (MERGE_ENTRIES 24; the slice_id match now registered), which
first re-synthesized and placed the slice (23,529 cells after synthesis, outline 127.872 x 128.520 um,
placed WNS +47.3 ps at SS). From the tree on, SS and FF are loaded together in the flow; WNS/TNS
are setup at SS and hold is given at SS and FF, on placement or global-route estimates, and on the
flow's own extraction (rcx_patterns) after detailed routing. Utilization excludes fill and decap.

.. csv-table::
   :header-rows: 1

   "#", "stage", "WNS SS ps", "TNS ps", "hold SS / FF ps", "overflow", "DRC", "std cells", "std area um2", "util %"
   "9", "place (new RTL)", "+47.3", "0", "+28.1 / -", "-", "-", "25,783", "4,244", "52.78"
   "10", "cts, SRAMs on a leaf net", "+7.8", "0", "+17.2 / +5.3", "-", "-", "28,722", "4,571", "54.80"
   "11", "cts, own SRAM clock buffers", "+16.0", "0", "+21.1 / +5.2", "-", "-", "26,712", "4,402", "53.75"
   "12", "global route, slack-driven", "-", "-", "-", "7 (failed)", "-", "-", "-", "-"
   "13", "global route, plain routes", "+13.1", "0", "+29.4 / +5.2", "0, then 1 after repair", "-", "27,358", "4,453", "54.07"
   "14", "detailed route and final", "+20.4", "0", "+26.0 / +6.0", "-", "0", "27,358", "4,453", "54.07"


Clock tree (run 11 on): 348 buffers of BUFx4/8/12f LVT under a BUFx16f root, -max_skew 25 ps;
the builder reported latency 170.3 to 195.2 ps and 24.9 ps skew at SS. Mean register arrival after
routing: 173.0 ps at SS, 102.0 ps at FF. report_clock_latency gives 85 to 204 ps over all clock pins,
because it counts the clock gates' pins (early, by design) and the SRAMs.

Run 10: the SRAM clock pins were set aside before the tree and then tied to the nearest ungated leaf
net. All three landed on one leaf (clkbuf_leaf_50), up to 57 um from its driver, with 25 fF of pin
each, and the SRAMs were clocked at 328 ps against 180 ps at the registers. Hold repair then
needed 2,577 buffers (571 endpoints, nearly all SRAM inputs). Fix (run 11): each SRAM gets a buffer
of its own (the master of the nearest leaf buffer), placed in front of its clock pin and driven by
the net that feeds that leaf buffer. The SRAMs are now clocked at about 214 ps late-derated, within
the register spread, and hold repair after the keep-outs were opened inserted 564 buffers, most of
them in front of the SRAM pins as planned.

Run 12: slack-driven global routing stopped with 7 gcell edges over the adjusted capacity (0.25 on
M2-M6), all with free tracks left. Routing without slack weights (-critical_nets_percentage 0) and
with a fixed number of rounds cleared it (0 overflow, 26.3% of resources). After the repairs on
global-route parasitics (661 hold buffers more at FF) one M3 gcell edge near (68, 70) um stays one
track over the adjusted capacity at any adjustment from 0.15 to 0.25; the flow lets exactly that one
through (settings: routing_overflow_after_repair 1), and detailed routing ended with 0 violations.

Run 14: fill (FILLER and DECAP in R, L and SL, 46,654 cells) goes in before detailed routing on the
global-route guides; the router finished in 13 s with 0 violations, check_wiring 0 faults, the
router's check on the final database 0 markers. ASAP7 has no antenna rules (check_antennas 0,
repair not applicable: the kit has no diode cell). Wire: M2 36.9, M3 72.8, M4 54.7, M5 61.7,
M6 28.3 mm; 345,830 vias; nothing above M6.

Sign-off of the routed slice (run 14)
-------------------------------------

``signoff run signoff/avc_slice.toml -j 8 --out build/signoff/avc_slice``, 48 minutes with the CI
clone running beside it. SIGNOFF FAIL: 25 checks pass, 3 fail, none of them in the layout.

.. csv-table::
   :header-rows: 1

   "figure", "sign-off", "flow (own extraction)"
   "setup WNS func SS", "+23.5 ps", "+20.4 ps"
   "hold WNS func FF / SS", "+5.8 / +23.1 ps", "+6.0 / +26.0 ps"
   "setup WNS shift SS", "+6,599 ps", "-"
   "clock skew / latency / slew", "26.2 ps / 172 ps / 31.2 ps", "24.9 ps (tree builder)"
   "port skew", "15.2 ps", "-"
   "IR drop", "0.475% (limit 0.5)", "-"
   "DRC, router markers", "0 (17,084 stock markers not judged), 0", "0"
   "power", "25.9 mW (SRAMs 21.4)", "-"


Failures: structure:unread_input (test_mode reaches no logic, rtl/avc_slice.sv line 43, RTL),
mutants:all (60% caught of 30, 85% required, bench), record (no runs/signoff.csv row before a
--record run). All three stand in signoff/pending. Worst setup path at SS starts at slice_id[1]
(fill_slice compare in u_merge into fill_hit_error), +23.5 ps. The DRC windows also showed a few
GCUT.AUX.1, V1.M2.EN.2 and M4.W.5 markers on the window margins (cut shapes), which the check
did not count. Rebuilding cts onward after a comment change gave byte-identical DEF, GDS and views.


Run 15: slice budgets from the routed top
-----------------------------------------

The flat timing of runs 14 and T15 showed the slice's budgets out of step with the top. The fill
and shootdown buses reached the far pairs 531 and 534 ps after the mean clock arrival, against the
500 ps that the slice's constraints gave the outside, and the scan ports in ``func`` had only the
top's own 30% of the period for a path that also crosses the spine. With 609 ps left inside, the
slice drove its last chain flop to ``scan_out[3]`` through two INVx1 repeaters (364 ps), and the
flat path from ``u_slice1`` to the top's ``scan_out[1]`` missed by 2.6 ps.

The constraints now give the fill and shootdown inputs 545 ps outside and the scan chain ports 70%
of the period, while the scan enable and ``test_mode`` keep 30%. A first try gave the scan enable
70% as well, and placement missed by 37 ps on 3,508 scan-enable endpoints, since the flow leaves the
enable free. Synthesis reads the port delays, so the netlist changed (23,786 cells against 23,536).
Global routing after the repairs left two M6 gcell edges near (60, 20) um one track over the
adjusted capacity, with free tracks. The flow now lets two such edges through (it let one before),
and the detailed route ended with no violation.

.. csv-table::
   :header-rows: 1

   "stage", "run 14", "run 15"
   "place WNS / hold SS", "+47.3 / +28.1 ps", "+37.1 / +27.8 ps"
   "clock tree WNS / hold FF", "+16.0 / +5.2 ps", "+0.5 / +7.5 ps"
   "global route WNS / hold FF", "+13.1 / +5.2 ps", "-6.9 / +8.5 ps"
   "final WNS / hold FF (own extraction)", "+20.4 / +6.0 ps", "+16.1 / +9.8 ps"
   "standard cells, area", "27,358, 4,453 um2", "27,750, 4,463 um2"
   "utilization", "54.07%", "54.13%"
   "detailed route violations", "0", "0"

The sign-off command's layout checks on run 15 (``--only`` every check but the function ones,
into a scratch folder) all passed: setup +28.5 ps at SS (``fill_slice[2]`` to ``fill_hit_error``),
hold +9.5 ps at FF, IR drop 0.371% on VDD and 0.304% on VSS, power 25.8 mW, DRC with no marker
beyond the stock rules on 36 of 169 windows.

