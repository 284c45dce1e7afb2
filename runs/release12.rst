Release 1.2 runs
================

Release 1.2 lowers the slice's power and leaves its function, its abstract and release 1.1's top
as they are. The release 1.1 record (power by part) showed where the power goes: 12 mW of the
slice's 25.76 mW is the fixed memory estimate, 8.88 mW is the memory model's clock pin, which
takes every edge, and the slice's own cells draw 4.41 mW, 2.37 mW of it in flip-flops. 379 data
flops of the lane pipeline and the install operands take every clock edge although their stage
is valid in a quarter of the cycles or fewer. The patch set pwr1/rtl.patch therefore gates each
memory's clock and those data registers (specification, section Slice clock gating from release
1.2), and the slice is hardened again in its own build folder.

The runs below were made on 2026-12-23 in the working checkout, with the release 1.1 build folder
of this machine: PWR1 and PWR1-T on commits 2f94333 (RTL) to e78cddd (records), and PWR2, the
slice with its clock tree's leaves sized for their loads, and PWR2-T on b44a65b (flow) and 9abbc20
(records). PWR2 is the release 1.2 slice. A clean clone of 255222a with an empty build folder
rebuilt the layouts (section Rebuild of release 1.0 and 1.1). One ``make signoff`` in a clean
clone of 50c89f5 ran the release run on PWR1, and one in a clean clone of 9abbc20 on PWR2
(section Release run). Neither can pass every part while the top's frozen check cannot run
(section Top).

.. csv-table:: Layout runs
   :header-rows: 1

   "run", "level", "stage reached", "WNS ps", "TNS ps", "hold ps", "overflow", "DRC", "area um2", "what it decided"
   "PWR1", "slice", "GDS", "+23.1", "0", "+8.2", "0", "0", "4,422", "memory gates where S15's memory buffers were, sized to their arrival; S15's clock tree settings"
   "PWR1-T", "top", "GDS", "+28.2", "0", "+9.5", "0", "0", "4,263", "release 1.1's top with the PWR1 views: nothing to repair, DEF and netlist equal to ECO2's"
   "PWR-A", "slice", "GDS", "+21.1", "0", "+2.3", "3", "0", "", "tree builder given leaves from BUFx2 up: routed with three overflows allowed; registers 7.5 ps later on average than PWR1's, not kept"
   "PWR2", "slice", "GDS", "+22.0", "0", "+7.7", "3", "0", "4,426", "PWR1 with the leaf buffers sized for their loads after the tree: 3.81 mW outside the memories; the release 1.2 slice"
   "PWR2-T", "top", "GDS", "+28.2", "0", "+9.5", "0", "0", "4,263", "release 1.1's top with the PWR2 views: nothing to repair, DEF and netlist equal to ECO2's"

Slice
-----

The flow is mk/slice_pwr1.mk. Synthesis uses release 1.0's settings on the patched RTL (23,071
cells against 23,783). The floorplan is release 1.0's script, with the core held at release 1.0's
127.008 by 127.440 um. Without that, the smaller netlist snapped the core one width step
(0.432 um) narrower, which moved the east pins and changed the LEF. The grid, scan, placement,
detailed route and final stages are release 1.0's scripts, and the global route is release 1.0's
stage with this flow's settings. The clock-tree stage (flow/avc_slice_pwr1/cts.tcl) takes each
memory's clock gate off the clock net before the tree is built, then hangs each gate on the net
that fed release 1.0's memory buffer (``clknet_leaf_8_clk``) and places it there, sizes the leaf
buffers (below), and picks each gate's size nearest release 1.0's arrival. An ICGx1 put the macro clock about 140 ps late, because the macro's
clock pin is 25 fF.

.. csv-table:: Memory clocks at final, early rise arrival (reports/final_memory_clocks.rpt)
   :header-rows: 1

   "memory", "gate cell", "SS ps", "FF ps", "S15 SS ps", "S15 FF ps"
   "u_tag_ram", "ICGx3_ASAP7_75t_L", "181.3", "107.5", "178.9", "106.3"
   "u_data_ram0", "ICGx4_ASAP7_75t_R", "192.7", "113.2", "181.1", "108.4"
   "u_data_ram1", "ICGx3_ASAP7_75t_L", "183.2", "109.9", "181.4", "108.8"

Each memory clock pin is driven by its own gate, whose clock comes from the register tree. The
data0 gate was chosen on the placement estimate and lands 11.6 ps later than release 1.0's buffer
at SS, which the slack check passes. The table is run PWR2's; PWR1's were 1.1 to 1.4 ps earlier.

The tree for power (item 3 of the change) is reached by sizing the leaf buffers after the tree is
built (run PWR2). With release 1.0's buffer list the tree has 336 buffers against 331, one level
deeper, because the registers of the new gates spread over about 55 um, and 22% more clock wire,
and the tree builder gives nearly every leaf a BUFx12f or a BUFx8 whatever its load. Four trees
were first tried at the clock-tree stage of PWR1 and judged by an estimate of the
tree's power at a uniform activity. Leaf buffers from BUFx2 up (5.11 mW against 5.71 mW for
release 1.0's list) and a list of BUFx4, x6f, x8 and x12f (5.22 mW) overflowed global route by 3
and 5 edges, over the 2 that release 1.0's routing stage allows. A load ratio of 1.0 (5.11 mW) gave
28 ps of tree skew in the tree builder's report, over the 25 ps it is given. Sink clusters of 32
(4.90 mW) made the insertion delay about 12 ps later than the top was balanced for.

The fifth, in flow/avc_slice_pwr1/leaf_sizing.tcl, keeps the tree's topology and resizes each leaf
buffer that clocks registers or clock gates: the leaves with the earliest registers first, each
takes the weakest buffer for which all its registers (through the gates below it) still arrive by
the tree's latest register arrival at SS and at FF, their clock slew stays within 60 ps at SS (the
sign-off bound at typical), and the mean register arrival at SS has risen by at most 3 ps in all.
181 of 319 leaves took a weaker buffer (mostly BUFx4f, BUFx6f and BUFx3 for BUFx12f and BUFx8),
and the mean rose by 2.9 ps on the placement estimate. The resized tree leaves three gcell edges
one track over the adjusted capacity after repair (M4 and M6 near (39, 17) and (60, 18 to 22) um,
where release 1.0's one or two stand), all with free tracks. The flow's own global route stage
(flow/avc_slice_pwr1/global_route.tcl, release 1.0's stage with this flow's settings) allows three,
and the detailed route ended with no violation.

.. csv-table:: Clock trees of the release 1.2 slice, routed, at final (estimate: OpenSTA at TT with
   extracted wires and an activity of 0.1 on data; register arrival from reports/final_memory_clocks.rpt)
   :header-rows: 1

   "tree", "clock buffers mW", "clock group mW", "register arrival at SS, mean / spread", "setup / hold at final"
   "PWR1, release 1.0's settings", "4.61", "5.60", "186.6 / 55.4 ps", "+23.1 / +8.2 ps"
   "PWR2, leaves sized after the tree", "4.17", "5.12", "189.1 / 59.7 ps", "+22.0 / +7.7 ps"
   "PWR-A, leaves from BUFx2 up, routed with three overflows allowed", "4.10", "5.03", "194.1 / 67.6 ps", "+21.1 / +2.3 ps"

Once three overflows were allowed, the first tree of the four (leaves from BUFx2 up) was routed too
(PWR-A). It draws about as little, but its registers arrive 7.5 ps later on average than PWR1's,
against 2.5 ps for PWR2, and its hold margin at final is 2.3 ps. PWR2 stays.

Sign-off
~~~~~~~~

``signoff run signoff/avc_slice_pwr1.toml --record`` on PWR2 said **SIGNOFF PASS** with 29 checks
passed (lock compared, frozen against S15's DEF on ports, pins, pin order and outline, goals 2 of
2), and wrote the 23 figures of ``avc_slice-pwr1`` to runs/signoff.csv in place of PWR1's. ``make
slice-pwr1-lef-check`` finds the LEF equal to release 1.0's byte for byte. The same run on PWR1
had said SIGNOFF PASS too; its figures stand beside PWR2's below.

.. csv-table:: Slice, release 1.1 (avc_slice, its release run), PWR1 and PWR2 (avc_slice-pwr1, release 1.2)
   :header-rows: 1

   "figure", "release 1.1", "PWR1", "PWR2, release 1.2"
   "setup, SS", "+28.5 ps", "+26.5 ps", "+26.2 ps"
   "hold, FF", "+9.5 ps", "+8.0 ps", "+9.3 ps"
   "register clock arrival, SS / FF", "168.2 / 102.9 ps", "170.0 / 104.0 ps", "171.8 / 104.6 ps"
   "clock skew", "22.9 ps", "23.1 ps", "26.2 ps"
   "port register skew, SS (at most 45.5 ps)", "", "14.1 ps", "12.0 ps"
   "clock pin slew, TT (at most 60 ps)", "", "31.7 ps", "41.3 ps"
   "placed cells, area", "27,750, 4,463.0 um2", "27,017, 4,422.4 um2", "27,192, 4,426.4 um2"
   "utilization", "54.13%", "53.88%", "53.91%"
   "IR drop", "0.371%", "0.238%", "0.198%"
   "power on the workload", "25.76 mW", "18.79 mW", "18.71 mW"
   "power outside the memories (goal at most 3.97 mW)", "4.41 mW", "3.88 mW", "3.81 mW"
   "memory model", "9.35 mW", "2.90 mW", "2.90 mW"
   "mutants, all and control", "26 of 30, 19 of 20", "27 of 30, 19 of 20", "27 of 30, 19 of 20"
   "lines, branches", "100%, 99.2%", "100%, 99.2%", "100%, 99.2%"

The leaf sizing takes 0.074 mW off the slice on the workload, all of it outside the memories. The
clock skew of the sign-off run rose by 3.1 ps to 26.2 ps, over the 25 ps that the tree builder is
given: the sizing held every register to the tree's latest arrival on the placement estimate, and on
the routed wires the latest came 3.1 ps later than PWR1's (205.6 against 202.5 ps at SS in the
flow's clock report). No limit of the specification binds that skew; slack covers it, and the
registers on port paths, which the top sees, came 2.1 ps closer together. The insertion delay the
top was balanced for moved by 1.8 ps at SS and 0.6 ps at FF.

Enable paths of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-pwr1-gate-paths`` times the enables on the sign-off run's netlist and SS parasitics.
On PWR2 the memory gates' enables from registers have over 265 ps of setup slack (PWR1: over
280 ps). Their least slack is on the reset term, from the ``rst_n`` port with its budget, and it
is still +51.5 ps (PWR1: +50.9 ps). The plan's
-10 ps (design review, P1) belonged to an enable from ``ce``, which stays on ``ce_in`` only.

.. csv-table:: Setup slack at SS, ps
   :header-rows: 1

   "memory", "gate enable, worst", "from registers", "macro ce_in"
   "u_tag_ram", "+51.5 (rst_n)", "+268.7", "+134.3"
   "u_data_ram0", "+63.3 (rst_n)", "+280.5", "+108.7"
   "u_data_ram1", "+74.4 (rst_n)", "+291.6", "+107.3"

The data gates' enables have +57.9 ps (``u_l2_gate``) to +120.6 ps (``u_issue.u_lane_gate``), each
worst from ``rst_n`` as well (PWR1: +79.8 to +154.3 ps).

Memory gates under the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pwr1-memory-gates`` runs the twelve runs of the top-level testbench in the simulator with a
monitor bound into every slice. No access found its memory's clock gated, and every kind of access
met a gated memory: 30,720 initialization writes, 112,640 walk reads and as many walk writes, 4,099
read-modify-write reads, 4,095 writes, 8,058 data memory accesses of the sequencer, 53,422
lookups and 40 retries. Over all runs the tag memory's clock ran in 33.6% of the cycles and the
data memories' in 12.5%. In the workload run the figures were 31.0% and 25.4%. The self-test drops
the sequencer's term from the tag memory's enable, and the check fails.

The run apb_reset fails in the four-state simulator on release 1.1's RTL as on release 1.2's, and
passes in Verilator, as the sign-off command runs it. The testbench releases ``apb_presetn`` in
the same time step as an ``apb_pclk`` edge, and the two simulators order that race differently.
The traffic then runs one APB cycle later, and the check of an accepted request in the first core
cycle after the reset lands in a cycle where the ingress is full. With bench seed 17 the check
fails in Verilator too. This is a fault of the locked testbench, listed in the README, and no RTL
change answers it. The memory gate check lists the testbench's verdict of each run and does not
judge it.

Mutants on the new enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new enables are ``tag_clock_enable``, ``data_clock_enable`` and ``lookup_pending`` in
``avc_slice``, the memory gates' ``clock_enable``, and the enables of ``u_queue.u_lane0_gate``,
``u_lane1_gate``, ``u_issue.u_lane_gate``, ``u_lookup.u_l1_gate``, ``u_l2_gate`` and
``u_rmw.u_install_gate``. The slice's default draw placed no mutant on them. The top's run drew
mutant 18, ``lookup_pending`` of ``u_slice2`` stuck at 0, which the latency run catches. A second
draw of the slice (``--seed 2``) drew mutant 10, the data0 gate's clock inverted at the macro,
which the shootdown run catches. No draw held an enable at 1.

The slice's survivors in the default draw are 15 (``u_merge.installable[0]`` stuck at 0, the
install order of waiting fills, release 1.1's survivor 15 again), 22 (``u_merge.fill_hit[1]``
stuck at 0 in the drop of an entry's error) and 30 (``u_errors.way[1]`` stuck at 1 in the stuck
bit of data memory 1), and 99 in control. 22 and 30 are new in this draw, are not on a changed
line, and the locked testbench does not catch them. The second draw caught 21 of 30 on release
1.2's slice, and the same draw on release 1.1's slice caught 21 of 30 too, so the weakness is the
testbench's and not the change's.

Top
---

The top's stage (flow/avc_top/pwr1_repair.tcl) times release 1.1's repaired database on its
extracted wires with the new slice views: setup +28.2 ps at SS and hold +9.5 ps at FF, both on
top-level paths, so nothing is repaired. The same held with PWR1's views and with PWR2's (runs
PWR1-T and PWR2-T). Fill and the final database follow as in release 1.1,
and the DEF and netlist equal release 1.1's byte for byte (``make top-pwr1-compare``). Only the
GDS differs, with the new slice merged in all eight places.

``signoff run signoff/avc_top_pwr1.toml --record -j 8 --out build/signoff/avc_top_pwr1`` on
PWR2-T passed 28 checks (levels with the slice's run, DRC on 370 of 1,848 windows, power, IR, slack,
mutants 29 of 30 and 20 of 20), ended SIGNOFF OPEN and wrote the figures of ``avc_top-pwr1`` in
place of PWR1-T's. Its frozen check stopped at once, as on PWR1-T::

    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself [open: tool: ...]

The command refuses a start whose content equals the final layout's, and a copy of the DEF under
another path gives the same error. The goals ``cells_moved`` and ``nets_rerouted`` then have no
figure. The three items stand in signoff/pending as the command's, and ``make top-pwr1-compare``
stands in for them: equal files mean that no cell was added, moved or removed and no net was
rerouted. Its self-test moves one cell by one site in a copy, and the comparison fails. The power
goal passed at 166.45 mW (at most 219.3 mW; PWR1-T 167.05 mW). So the top is not signed off: at ``--release`` an open
item fails.

.. csv-table:: Top, release 1.1 (avc_top-eco1) and release 1.2 (avc_top-pwr1)
   :header-rows: 1

   "figure", "release 1.1", "PWR1-T", "PWR2-T, release 1.2"
   "setup, SS", "+37.5 ps", "+37.5 ps", "+37.5 ps"
   "hold, FF", "+6.1 ps", "+6.1 ps", "+6.1 ps"
   "flat timing, setup SS / hold FF", "+21.4 / +6.3 ps", "+31.1 / +6.3 ps", "+28.6 / +6.3 ps"
   "closest slice budget", "+11.5 ps, hold, miss_entry[4] at u_slice4", "+13.3 ps, hold, miss_key[22] at u_slice4", "+14.1 ps, hold, miss_key[22] at u_slice4"
   "inject_cfg[6] budget at u_slice1", "+27.9 ps", "+34.5 ps", "+37.2 ps"
   "worst setup budget", "", "+28.8 ps, fill_data[42] at u_slice6", "+33.4 ps, fill_data[42] at u_slice6"
   "clock skew across levels, SS / FF", "57.2 / 30.4 ps", "52.8 / 28.7 ps", "54.1 / 27.3 ps"
   "IR drop", "1.130%", "0.825%", "0.821%"
   "power on the workload", "222.83 mW", "167.05 mW", "166.45 mW"

The hold margins at FF are the top's own (the pass-through input row at ``pass_in[528]``), as in
release 1.1. On PWR2-T the flat hold into the slices' inputs is at least 58.6 ps and out of their
outputs 31.3 ps (``u_slice4``; PWR1-T 58.8 and 28.7 ps).

Power by part
-------------

The tables come from ``make power-release12`` on the two sign-off runs above, compared with
release 1.1's record. The memory model's line is the model's figure: it charges 1.345 pJ at
every edge of its clock pin, so the gates take 6.39 mW off it, while the 4 mW estimate of each
memory does not move. The target is the power outside the memories. At the top, the line of that name counts the power
outside the slices, which are its macros, so it is the top's own cells.

.. include:: power_compare12.rst

Project checks
--------------

All ran in the working checkout on the sign-off outputs of PWR2 and PWR2-T and passed, as they had
on PWR1 and PWR1-T: slice budgets in all eight placements, flat timing in both modes with
pass-through at two cycles on all 576 bits, clock skew, design targets (slice utilization 53.91%,
SLVT 1.5% in the slice and 5.5% at the top; PWR1 53.88% and 1.9%), scan shift of the slice (chains of 1,392 and 1,393 flops) and of the top through all ten
chains against release 1.1's table, with its self-test, and the four-state reset on the patched
RTL and on the routed top with the release 1.2 slice, ID 0x41564302, with its self-test. The
hand-off of release 1.2 is in section Hand-off.

Hand-off
--------

``make pwr1-handoff pwr1-handoff-selftest pwr1-handoff-sdc-check pwr1-handoff-sdc-selftest`` built
the package of release 1.2 in build/handoff_pwr1 and passed, in 20 minutes on PWR1 and PWR1-T and
in 24 minutes on PWR2 and PWR2-T, whose figures follow. Its slice folder holds
the release 1.2 slice (GDS, the LEF equal to release 1.0's, Liberty at SS, TT and FF, netlist,
SPEF, resolved SDC, port budgets and pin plan), and its top folder the top with the new slice's
views. The check's self-test rejected all 20 damaged copies. The slice's resolved SDC gives the
project's slack within 1.0 ps in both modes (at most 0.48 ps), where release 1.0's slice differed
by 1.07 ps in shift mode. The budget table's worst margins are +33.4 ps setup and +14.1 ps hold. The top's differs by 1.06 ps at SS in both modes, as in release 1.1, within the listed
1.2 ps bound.

Rebuild of release 1.0 and 1.1
------------------------------

A clean clone of 255222a with an empty build folder ran ``make slice-gds top-gds eco-gds
rebuild-digests`` and the release 1.2 layouts in 12 minutes. The routed DEFs and netlists of
S15, T19 and release 1.1's ECO equal the files of release 1.1's release run
(runs/release11_routed.sha256, the digests of that run), so the release 1.2 files change nothing
that those builds read. The digest check's self-test adds a line to a copy of the ECO's DEF, and
the check fails. The PWR1 slice's DEF (digest 07ca3fac23c08d34), netlist (2936e9e6fd53abc6)
and LEF came out equal to the working checkout's, the LEF check and its self-test passed, and the
top's DEF and netlist equal release 1.1's there too.

Release run
-----------

``make signoff`` in a clean clone of commit 9abbc20 (PWR2) beside the working checkout, with an
empty build folder, 8 sign-off jobs and 4 layout threads, started at 07:48 and took 2 hours 39
minutes; CI ran beside it for 25 of them. Every part passed but the top's sign-off run, as its
summary shows::

    slice layout       PASS     160 s
    top layout 1.0     PASS     199 s
    ECO layout         PASS     212 s
    rebuilt 1.0 and 1.1 PASS       6 s
    slice layout 1.2   PASS     388 s
    memory gates       PASS      33 s
    slice sign-off 1.2 PASS    1565 s
    gate paths 1.2     PASS       6 s
    top layout 1.2     PASS      87 s
    parasitics 1.2     PASS     739 s
    budgets first 1.2  PASS     129 s
    top sign-off 1.2   FAIL    4458 s
    flat timing        PASS     117 s
    slice budgets      PASS      68 s
    clock skew         PASS      63 s
    design targets     PASS      16 s
    slice scan shift   PASS       6 s
    top scan shift     PASS     126 s
    reset, RTL         PASS       1 s
    reset, netlist     PASS      28 s
    power by part      PASS      13 s
    hand-off views     PASS    1098 s

The clone was left unchanged, pictures included. S15, T19 and release 1.1's ECO were rebuilt with
release 1.1's digests, and the release 1.2 slice's DEF (digest 1c05f53e73d18983), netlist
(30089cd0a68dbf2c) and LEF came out equal to PWR2's in the working checkout. The release 1.2 slice
says SIGNOFF PASS at ``--release`` (30 checks, record 25 of 25; setup +26.2 ps, hold +9.3 ps,
18.71 mW). The top passed 29 checks at ``--release``, record 25 of 25 with the figures of PWR2-T's
recorded run (setup +37.5 ps, hold +6.1 ps, 166.45 mW), DRC on 370 of 1,848 windows, and failed on
the open items only::

    ERROR frozen       0 of 1 items passed, 69 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        6 of 8 items passed, 0 s
    SIGNOFF FAIL avc_top-pwr1 (not signed off): 29 passed; failed: frozen, goals

The earlier release run, in a clean clone of 50c89f5 (PWR1), ended the same way in 2 hours 13
minutes: every part passed but the top's sign-off run, which failed on the same two items. Release
1.2 becomes signed off when the top's frozen check can run on a top equal to its start; the same
run then names its commit.
