Release 1.4 runs
================

Release 1.4 repairs one defect that tests at the block's ports found in release 1.3: the merge
buffer answered its ready entries lowest index first, so under a sustained load a request whose
chunk had returned could wait as long as the load lasted. The install choice had the same fixed
priority. The patch set fix2/rtl.patch changes ``avc_slice_merge`` only, and fix2/tb.patch adds
one run to each testbench:

.. csv-table:: Choices among the merge entries
   :header-rows: 1

   "choice", "release 1.3", "release 1.4", "run that holds it"
   "answer", "lowest ready entry", "round robin: the lowest ready entry above the one picked last, else the lowest, in the same cycle", "answer_fairness (top and slice benches)"
   "install", "lowest filled owner", "round robin: the lowest filled owner above the one installed last; with none above, no install starts that cycle and the mask opens", "make fix2-install-order (monitor)"
   "fetch", "round robin (release 1.3)", "unchanged", "fetch_fairness (slice bench)"
   "second look", "lowest waiting entry", "unchanged: a waiting second look holds new lookups back and a request looks twice at most, so only lookups already in the pipeline can pass it", "none"

``make fix2-tests`` runs each new run in the four-state simulator on release 1.3's sources with
the new testbench, and on release 1.4's. Both fail on release 1.3 with the bound's message and
pass on release 1.4::

    run                      release 1.3                release 1.4
    answer_fairness (top)    fails, as it must          passes
    answer_fairness (slice)  fails, as it must          passes

The top run sends, from the opening of the ports, a request on both channels in every cycle to
cold chunks of slice 6, six to a chunk on each channel through the same chunks (one owner and
eleven parked requests a chunk), returns each fetch 3 cycles after its transfer, and lasts 6,000
edges. It holds every answer to 300 cycles after its chunk's return: MERGE_ENTRIES - 1 answers
ahead at up to two cycles each, the queue ahead and the path to the port come to under 100. It
also asks for at least 0.9 answers a cycle, one fetch a chunk, no answer before its return and
nothing left after a drain. On release 1.3 a request waited 6,019 cycles after its return (answered
only when the load stopped); on release 1.4 the longest wait is 27 cycles, at 1.000 answers a
cycle. The slice run does the same at the slice's ports with fills 6 edges after ``miss_valid``:
5,014 edges on release 1.3, 22 on release 1.4. Seeds 2 to 7 of the top run gave 5,356 to 6,020
cycles on release 1.3 and 27 on release 1.4. Each run was seen to fail on scratch copies: a bench
that holds ``rsp_ready`` low 40% of the time fails the rate floor, an RTL copy that never answers
one entry fails the drain, and an RTL copy that does not merge fails the one-fetch check. The table
itself fails when the release 1.3 side is given release 1.4's RTL (both runs "pass: WRONG", exit 1).

The slice bench's ownership run checked, in its parked-order part, that requests parked on one
fetch are answered lowest entry first, the order that the specification stated up to release 1.3.
On release 1.4 it failed there ("parked request 0 answered as number 2"), in the first whole
sign-off run of the slice (coverage and mutants). It now checks the order the specification
states: the four requests take entries in arrival order, so their answers must be arrival order
rotated, each once, one a cycle. Release 1.3's order is one such rotation, so this part does not
tell the releases apart (answer_fairness does); a scratch copy that answers the highest entry
first fails it at answers 1 and 3.

No bench sees the install order at the ports. ``make fix2-install-order`` binds a monitor
(tests/monitors/avc_install_order_monitor.sv) into every merge buffer and runs the slice bench's
four runs and the top bench's sixteen. A filled owner waiting to be installed may see at most
MERGE_ENTRIES - 1 = 23 installs of other entries. Release 1.4: at most 17 (slice traffic), at most
13 in the top's runs. On release 1.3 (``make fix2-install-order-selftest``) six waits of the slice
traffic run went over the bound, up to 29 installs ahead, and the check fails as it must.

The second-look (retry) choice keeps its lowest-index priority. A second look waits only after a
correctable tag error; while one waits, no lookup leaves the queue, and a request looks twice at
most, so only the lookups already in the pipeline when it began to wait can pass it. No run
measures this; it rests on that reading of the RTL.

The runs below were made on 2026-12-24 in the working checkout (commits 6261c37 onwards), on the
build folder of release 1.3's runs.

.. csv-table:: Layout runs
   :header-rows: 1

   "run", "level", "stage reached", "WNS ps", "TNS ps", "hold ps", "overflow", "DRC", "area um2", "what it decided"
   "FIX2-A", "slice", "GDS", "+22.8", "0", "+4.3", "1", "0", "4,485", "two memory gates on the root net; their enables missed setup by 88 ps before repair; registers' mean clock 189.1 ps at SS, 16 ps later than release 1.3's: not kept"
   "FIX2", "slice", "GDS", "+20.8", "0", "+8.0", "1", "0", "4,457", "release 1.4 slice: memory gates no higher than one net above the leaf's parent; mean clock 178.8 ps"
   "FIX2-T", "top", "GDS", "+21.6", "0", "+9.5", "0", "0", "4,272", "release 1.4 top: release 1.3's routed top with the new slice views, nothing to repair, DEF equal to release 1.3's"

Slice
-----

The flow is mk/slice_fix2.mk: release 1.2's stages and settings (flow/avc_slice_pwr1) on the
repaired RTL, in build/avc_slice_fix2. Synthesis gives 23,419 cells, and the two round-robin masks
add 48 flops (5,642 scan flops against 5,594).

The first run (FIX2-A) offered each memory's clock gate, as releases 1.2 and 1.3 do, the parent net
of the nearest ungated leaf and two nets above it, and kept the pair nearest release 1.0's macro
clock arrival. The register tree came out some 7 ps deeper than release 1.3's (latency 180.3 to
196.7 ps against 180.3 to 189.9), so on the leaf net the gates reached the macros 4 ps off, and on
the root net, for ``u_data_ram1`` and ``u_tag_ram``, 2.1 and 0.7 ps off. On the root net a gate's
clock pin sees the clock at about 70 ps at SS, and its enable, from registers clocked at about
200 ps, missed setup by 88.5 ps. The setup repair after the tree resized 7,914 cells, and the
routed slice's registers were clocked 189.1 ps after its clock pin at SS on average (release 1.3:
173.2 ps), spread over 70.9 ps. The slice alone passed (+22.8/+4.3 ps), but its port budgets and
the top's balance assume release 1.0's latency within a few ps. The run was not kept.

``SLICE_GATE_LEVELS_UP=1`` (mk/slice_fix2.mk; the flow's default of 2 stands for releases 1.2
and 1.3, which rebuild to their routed files) keeps the gates to the leaf's parent and the net
above it. In FIX2 all three hang on ``clknet_leaf_4_clk`` as ICGx4_ASAP7_75t_L, 4.0 to 4.2 ps from
release 1.0's arrival, the setup repair started at -24.2 ps, and the registers' mean clock at SS
is 178.8 ps on the routed slice (release 1.0: 169.1, release 1.3: 173.2). Global route left one
one-track overflow (the flow allows three), the detailed route 0 violations, and the flow's final
report gives setup +20.8 ps at SS and hold +8.0 ps at FF. The LEF equals release 1.0's byte for
byte (``make slice-fix2-lef-check``).

.. image:: ../doc/images/avc_slice_fix2_routed.png

``signoff run signoff/avc_slice_fix2.toml --record -j 8 --out build/signoff/avc_slice_fix2`` said
SIGNOFF PASS with 29 checks, ``frozen`` against release 1.0's slice and both goals among them. Its
first whole run (before the ownership run's parked-order part was changed) failed coverage and
mutants on that part alone; every other check passed.

.. csv-table:: Slice, release 1.3 (avc_slice-fix1) and release 1.4 (avc_slice-fix2)
   :header-rows: 1

   "figure", "release 1.3", "release 1.4"
   "setup, SS", "+28.5 ps", "+22.2 ps"
   "hold, FF", "+6.7 ps", "+7.7 ps"
   "registers' mean clock arrival, SS / FF", "172.5 / 103.2 ps", "178.1 / 107.2 ps"
   "clock skew / port register skew", "22.1 / 11.9 ps", "26.1 / 17.1 ps"
   "power on the workload", "18.81 mW", "18.71 mW"
   "outside the memories (at most 3.97 mW)", "3.91 mW", "3.80 mW"
   "IR drop", "0.230%", "0.289%"
   "cells after synthesis", "23,238", "23,419"
   "mutants, all / control", "27 of 30, 19 of 20", "27 of 30, 19 of 20"
   "coverage, lines / branches", "100% / 99.2%", "100% / 99.2%"
   "gate enables, least at SS (rst_n)", "+59.6 ps", "+45.7 ps"

The survivors are 15 (``u_merge.install_upper[0]`` stuck at 0 where the install entry is picked:
entry 0 is then passed over while others wait, which changes only the install order and shows at
no port), 22 (``u_merge.fill_hit[1]`` stuck at 0 in the drop, as in releases 1.2 and 1.3), 25
(``!owner[x]`` inverted in the owner-release term of one entry, which release 1.3's draw saw
caught by the merge run) and control 99 (``u_queue.sd_valid`` stuck at 1, as before). Release
1.3's survivor 30 is caught in this draw by the latency run. A scratch copy with survivor 25's
change in every entry of ``u_slice0`` failed the merge run on release 1.3 and on release 1.4 alike
("traffic did not drain in 5000 cycles"), so the draw's single-entry change is the weaker one;
no better test for 15, 22, 25 or 99 was written in this release. The memory gate check (``make
fix2-memory-gates``) passed on all 16 runs of the top testbench, the new one included, and its
self-test failed as it must.

Top
---

mk/top_fix2.mk copies release 1.3's repaired database (build/avc_top_fix1/5_repair.odb, before its
fill) and times it on its extracted wires with the release 1.4 slice views: setup +21.6 ps at SS
and hold +9.5 ps at FF, as with release 1.3's views, since the top's worst paths lie in its own
logic. With no miss the repair stage changes nothing, the fill stage gives release 1.3's final
database again, and ``make top-fix2-compare`` finds the DEF and the netlist equal to release 1.3's
byte for byte (its self-test moves one cell and fails). The GDS merges the new slice in all eight
places.

The sign-off command refuses a frozen start equal to the final layout (release 1.2's 'tool:' rows,
tried again this release with the same result), so avc_top-fix2 compares the top with release
1.2's top, the start of the ECO that it still is, with release 1.3's exceptions.
``signoff run signoff/avc_top_fix2.toml --record -j 10 --out build/signoff/avc_top_fix2`` said
SIGNOFF PASS with 30 checks, ``frozen``, ``levels`` with the slice's run and all eight goals among
them.

.. csv-table:: Top, release 1.3 (avc_top-fix1) and release 1.4 (avc_top-fix2)
   :header-rows: 1

   "figure", "release 1.3", "release 1.4"
   "setup, SS", "+36.8 ps", "+36.8 ps"
   "hold, FF", "+7.3 ps", "+7.3 ps"
   "cells added, removed, resized, moved (against release 1.2's top)", "184, 67, 12, 0", "184, 67, 12, 0"
   "nets rerouted (at most 565)", "431", "431"
   "power on the workload (at most 219.3 mW)", "167.28 mW", "166.46 mW"
   "IR drop", "0.826%", "0.821%"
   "mutants, all / control", "29 of 30, 20 of 20", "29 of 30, 20 of 20"
   "coverage, lines / branches", "100% / 99.3%", "100% / 99.3%"
   "DRC", "370 of 1,848 windows, clean", "370 of 1,848 windows, clean"

The top's survivor 15 is release 1.3's (``u_slice1.u_walk.walk_active`` stuck at 0 in the install
start of ``u_rmw``).

Project checks
--------------

Each ran in the working checkout on the two recorded sign-off runs above.

.. csv-table::
   :header-rows: 1

   "check", "release 1.4", "release 1.3"
   "``make fix2-flat-timing``: setup SS / hold FF", "+30.8 / +7.2 ps; pass-through 2 stages on 576 bits", "+24.7 / +7.2 ps"
   "``make fix2-slice-budgets``: closest", "+15.4 ps (hold, miss_entry[4] at u_slice4); setup +23.8 ps (fill_data[42] at u_slice6); inject_cfg[6] +32.3 ps", "+10.6 ps; +20.4 ps"
   "``make fix2-clock-skew``: SS / FF", "55.9 / 30.4 ps", "54.3 / 30.8 ps"
   "``make fix2-design-targets``", "utilization 54.10%, SLVT 4.2% slice, 5.5% top, 4.3% both", "54.00%, 3.4%, 5.5%"
   "``make fix2-scan-shift-slice``, ``fix2-scan-shift``", "4 slice chains of 1,410/1,411; top chains 0-7 5,642, 8 6,733, 9 163; 52,032 flops", "5,594, 6,733, 163"
   "``make fix2-reset-x-rtl fix2-reset-x-netlist``", "ID 0x41564302, 11 outputs and 15 reads", "same"
   "``make slice-fix2-gate-paths``: least enable margin at SS", "+45.7 ps (rst_n)", "+59.6 ps"
   "``make fix2-memory-gates``", "PASS on 16 runs", "PASS on 15 runs"
   "``make fix2-install-order``", "PASS on 20 runs, at most 17 installs ahead", "29 ahead, over the bound of 23 (self-test)"
   "``make fix2-handoff`` and its checks", "PASS, 20 damaged copies rejected; top SDC difference listed", "PASS"

The self-tests of the scan and reset checks failed as they must (release 1.3's scan table, a slice
with one flop of chain 1 out of shift, release 1.0's ID, clock gates stopped in reset).

The hand-off's resolved constraints of the top differ from the project's by up to 1.34 ps at SS
in both modes, as in release 1.3, since the top is release 1.3's; they stay listed with the bound
of 1.4 ps. The release 1.4 slice's differ by 0.71 ps at most, within the check's own 1 ps, so the
slice's listing of release 1.3 (1.2 ps in func mode) was dropped and the check passed without it::

    handoff-sdc-check avc_slice: PASS
    LISTED  func SS: worst difference 1.34 ps, over 1.0 ps and within the listed 1.4 ps, ...
    handoff-sdc-check avc_top: PASS, 2 listed

Scripts of earlier releases
---------------------------

Release 1.4's top is release 1.3's, which is release 1.3's ECO of release 1.2's top, itself
release 1.1's ECO of release 1.0's top. Every earlier ECO script and patch (eco/, pwr1/, fix1/,
flow/avc_top/eco_*.tcl, pwr1_repair.tcl, fix1_repair.tcl) is therefore still part of the build,
and none was retired. CI now runs release 1.0's and release 1.4's function at both levels, the new
runs of releases 1.3 and 1.4 and the install order check; the function lanes of release 1.3 left
CI after commit f71e783, where they last passed (their targets stay).

Release run
-----------

``make signoff`` in a clean clone of commit d4c67bf beside the working checkout, with an empty
build folder, 8 sign-off jobs and 4 layout threads, started at 04:46 on 2026-12-24 and took 1 hour
34 minutes (CI ran beside it for its first 14 minutes, and a DRC draw of 52 minutes in the
working checkout from its 38th minute). Every part passed, as its summary shows::

    slice layout       PASS     122 s
    top layout 1.0     PASS     135 s
    ECO layout         PASS     129 s
    layouts 1.3        PASS     505 s
    rebuilt 1.0 to 1.3 PASS       1 s
    slice layout 1.4   PASS     222 s
    new tests 1.4      PASS      42 s
    memory gates       PASS      19 s
    slice sign-off 1.4 PASS     861 s
    gate paths 1.4     PASS       3 s
    top layout 1.4     PASS      41 s
    parasitics 1.4     PASS     275 s
    budgets first 1.4  PASS      40 s
    top sign-off 1.4   PASS    2480 s
    flat timing        PASS      63 s
    slice budgets      PASS      40 s
    clock skew         PASS      37 s
    design targets     PASS       8 s
    slice scan shift   PASS       3 s
    top scan shift     PASS      66 s
    reset, RTL         PASS       1 s
    reset, netlist     PASS      14 s
    hand-off views     PASS     552 s

The routed files of releases 1.0 to 1.3 matched runs/release13_routed.sha256, and the release 1.4
slice's DEF (digest a1e47b342d751088), netlist (890d84e1b8e30c1c) and LEF and the top's DEF and
netlist came out equal to the working checkout's. The slice says SIGNOFF PASS at ``--release``
with 30 checks (record 25 of 25), and the top with 31 (frozen, levels, goals 8 of 8, record 25 of
25, DRC on 370 of 1,848 windows). The new runs failed on release 1.3 and passed on release 1.4,
the install order check and its self-test gave the figures above, the project's checks gave the
figures of section Project checks again, and the clone was left unchanged, pictures included.

A second DRC draw on the top's GDS in the working checkout, ``signoff run
signoff/avc_top_fix2.toml --only drc --seed 2 -j 4``, passed on 370 other windows.

CI (``.ci/run`` in a clean clone of d4c67bf with an empty HOME) passed in 825 seconds, every part
of its four lanes.
