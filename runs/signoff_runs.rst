Sign-off runs
=============

Each level was routed and run through the whole sign-off command, first on
runs 14 and T16/T17, then on runs S15 and T19 with the strengthened bench,
and last on the same layouts rebuilt by ``make signoff`` from a clean clone,
with the slice's own testbench added. All were built from the RTL of commit
8ef8d7b, the top with the slice's routed views. The last pair says SIGNOFF
PASS at both levels, under "Slice testbench and the signed-off pair". At
the release bars the top passes and the slice fails at its mutant bar alone,
under "Release runs, more DRC windows and the hand-off views".

Slice, first whole run
----------------------

``signoff run signoff/avc_slice.toml --out build/signoff/avc_slice``, 48
minutes beside other runs. SIGNOFF FAIL: 25 checks pass and three fail, none
of them in the layout.

::

    PASS  placement    4 of 4 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    2 of 2 items passed
            error run: runs/signoff.csv has no row for avc_slice: run once with --record, and commit it
    figures: bench_checks_per_cycle=2 bench_hit_latency_cycles=9 bench_shootdown_cycles=529 synth_cells=23533
      die_area_um2=16434 cell_area_um2=4453.2 power_mw=25.9 setup_slack_ns=0.023506 hold_slack_ns=0.005813
    SIGNOFF FAIL avc_slice (not signed off): 25 passed; failed: mutants, structure, record

.. csv-table::
   :header-rows: 1

   "figure", "sign-off", "flow's own extraction"
   "setup WNS, func, SS", "+23.5 ps", "+20.4 ps"
   "hold WNS, func, FF", "+5.8 ps", "+6.0 ps"
   "setup WNS, shift, SS", "+6,599 ps", ""
   "clock skew, latency, slew", "26.2 ps, 172 ps, 31.2 ps", "24.9 ps skew"
   "IR drop", "0.475% (limit 0.5%)", ""
   "power", "25.9 mW (SRAMs 21.4 mW)", ""
   "coverage", "100% lines, 99.2% branches", ""
   "mutants", "18 of 30 caught (60%), control 80%", ""

The unread ``test_mode`` is now listed under ``[[allow]]`` with its reason:
the slice has no synchronizer or clock mux for it to bypass, and the port
keeps one scan wiring for every copy. The mutants and the missing run record
stand in signoff/pending.

Top, first whole run
--------------------

``signoff run signoff/avc_top.toml --out build/signoff/avc_top``. SIGNOFF
FAIL. Timing in the functional mode, routing, LVS, the grid, IR drop, power,
crossings, clocks, electrical checks, coverage and gate-level simulation
pass. The failing items:

::

    mutants    83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    structure  3 constant outputs not listed under [[allow]] what = "constant_output":
               fetch_req_data[0], fetch_req_data[1], fetch_req_data[2]
    drc        rule/M9.W.5 72 of 'Max. width of M9 : 2000nm' at (143.08, 298.91) in avc_top ... stock blocks have none
    slack      setup/shift/SS -2.9987 ns (at least 0), scan_en to u_apb_regs.config_hold[35]$_DFF_P_/SE;
               162 of 22846 endpoints miss
    levels     build/signoff/avc_slice/report.json says FAIL
    record     runs/signoff.csv has no row for avc_top

.. csv-table::
   :header-rows: 1

   "figure", "value"
   "setup WNS, func, SS", "+20.8 ps (u_slice1/scan_out[3] to scan_out[1])"
   "hold WNS, func, FF", "+8.8 ps"
   "clock skew of the top's registers, latency", "26.3 ps, 425 ps"
   "port skew", "14.1 ps"
   "IR drop", "1.10% (the top's share is 2.5%)"
   "power", "223.5 mW"
   "coverage", "100% lines, 99.3% branches"
   "cells of both levels", "204,586"
   "checks per ns", "2.200"

Causes and the fixes that follow:

* The three low bits of the fetch address are zero by the format, so the
  constant outputs are listed under ``[[allow]]`` with that reason.
* The bump pads were drawn as single 16 um M9 shapes, and M9 allows 2 um at
  most. The pads are to be drawn as straps of legal width under the pad
  outline.
* In shift mode ``scan_en`` is given an input delay on ``clk`` alone, so its
  path to the scan enables of the APB registers fell under the bound of the
  clk to apb_pclk crossing. The shift constraints must time ``scan_en``
  against both clocks.
* The mutants need better tests. The level check fails while the slice's
  run fails.

With the bump pads drawn as six M9 straps of 1.0 um each and ``scan_en``
timed against both clocks in shift mode (the paths between the two in-phase
shift clocks are timed over the full period, hold left unchecked across),
``signoff run signoff/avc_top.toml --only slack`` on the new routed top
passes all 48 items: setup +19.0 ps and hold +8.8 ps, in both modes at
every corner.

A second whole run on the database with the redrawn pads (86 minutes, drc
included) passed 26 checks, drc among them with no marker beyond the stock
rules' (the run noted 370 of 1,848 windows checked). It failed mutants,
levels, record and the shift-mode slack, which the constraint fix and the
slack run above have since cleared.

Flat timing across both levels
------------------------------

``make flat-timing`` on the two sign-off runs' netlists and extracted
parasitics, every slice copy annotated by its own path: func SS setup
-2.6 ps at one endpoint (the end of a slice 1 scan chain at the top port
``scan_out[1]``), hold +30.3 ps at SS and +8.8 ps at FF. In shift mode the
same ``scan_en`` paths miss by about 3 ns. All 576 pass-through bits have
exactly two register stages, and every segment meets timing. ``make
slice-budgets`` finds the slice's 500 ps outside budget missed by 31.0 ps on
``u_slice6/fill_data[17]`` and by 33.6 ps on ``u_slice0/sd_range[25]``,
although the flat paths through those pins meet with 135 ps or more to
spare. ``make clock-skew`` gives 56.2 ps at SS and 28.4 ps at FF across both
levels, against 100 ps.


Whole runs on S15 and T19
-------------------------

Slice
~~~~~

``signoff run signoff/avc_slice.toml --record -j 8 --out build/signoff/avc_slice``,
23 minutes, with the bench of commit 433b0b2. SIGNOFF OPEN: 26 checks pass,
and the mutant draw misses its bar by one mutant, as listed in signoff/pending.
The run wrote the slice's 17 figures to runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN avc_slice (not signed off): 26 passed; open: mutants

.. csv-table::
   :header-rows: 1

   "figure", "run 14", "run 15"
   "setup WNS, func, SS", "+23.5 ps", "+28.5 ps (fill_slice[2] to fill_hit_error[21])"
   "hold WNS, func, FF", "+5.8 ps", "+9.5 ps"
   "clock port skew, SS", "15.2 ps", "11.0 ps"
   "IR drop VDD / VSS", "0.475% / -", "0.371% / 0.304%"
   "power", "25.9 mW", "25.8 mW"
   "coverage, lines / branches", "100% / 99%", "100% / 99.2% (merge lines 320 and 321 not reached)"
   "mutants, all / control", "18 / 16 of 30 / 20", "25 / 19 of 30 / 20"

The five survivors in the draw of all modules change nothing at the top's
ports that the specification fixes: 24 (the read-modify-write busy flag low
in its write cycle) lets the shootdown walk start one cycle earlier; 28 (the
older lane's claim on a miss that both lanes of a pair share) shows only at
the slice's ``miss_entry`` port; 15 changes only the order of installs; 23
leaves a drop flag on an entry that nothing reads until it is written again,
and its equivalence proof did not finish; 26 needs an owner's install, a
response-credit stall and a new fill to meet in one cycle. The analysis of
each, from the RTL, found no fault of the design, and the bench has no check
for them.

Top
~~~

``signoff run signoff/avc_top.toml --record -j 8 --out build/signoff/avc_top``,
74 minutes, 60 of them in drc, on run T19 with the slice of run 15. SIGNOFF
OPEN: 28 checks pass, and only the level check is open, because the slice's
own run says OPEN. The run wrote the top's 19 figures to runs/signoff.csv.

::

    PASS  mutants      2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 370 of the die's 1848 windows; --seed draws others
            note: 516203 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed
            fail avc_slice: build/signoff/avc_slice/report.json says OPEN
    PASS  goals        4 of 4 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN avc_top (not signed off): 28 passed; open: levels

.. csv-table::
   :header-rows: 1

   "figure", "run T17 (second whole run)", "run T19"
   "setup WNS, func, SS", "+19.0 ps (slack run after the shift constraint fix)", "+58.0 ps (return_data_q to fill_error)"
   "hold WNS, func, FF", "+8.8 ps", "+5.7 ps"
   "setup WNS, shift, SS", "met after the constraint fix", "+3,658 ps"
   "IR drop VDD / VSS", "1.14% / 1.11%", "1.130% / 1.103%"
   "power, with the eight slices", "223.5 mW", "222.8 mW"
   "coverage, lines / branches", "100% / 99.3%", "100% / 99.3%"
   "mutants, all / control", "25 / 17 of 30 / 20", "28 / 20 of 30 / 20"
   "drc", "no marker beyond the stock rules", "no marker beyond the stock rules"

The two survivors of the top's draw are 12 (a tag bit of an idle
read-modify-write, which toggles twice before the tag is used; its proof did
not finish at this size) and 21 (the APB side of the configuration
acknowledge synchronizer, whose one-cycle drop the 909 ps core clock always
sees).

Flat timing on these two runs (``make flat-timing``, ``slice-budgets``,
``clock-skew`` and ``design-targets`` on build/signoff) passed: ``func``
setup +21.4 ps at SS and hold +6.2 ps at FF, the slice budgets in all eight
placements with +0.5 ps at the closest, skew across levels 57.2 ps at SS and
30.4 ps at FF, SLVT 1.9% of the slice's cells and 5.5% of the top's.


Slice testbench and the signed-off pair
---------------------------------------

Four of the five slice survivors above change nothing that the top's ports
show, and the top-level bench cannot tell the fifth (28) from the design. A
testbench of the slice alone (tb/avc_slice_tb.sv, ``make bench-slice``, run
by the sign-off command as an extra bench of the slice) now drives its ports
as the top does and checks them against a table model. Its ``ownership`` run
holds a pair of lookups behind a shootdown barrier so that the lane-1 request
is the older, and checks that the pair fetches once and that ``miss_entry``
names the older lane's entry, as the specification (section "Merge buffer")
states. Mutant 28 fails that run, and the unchanged RTL passes both runs.

``make signoff`` then ran as one command in a clean clone of commit 2f26ebc
(empty build folder), which rebuilt both levels from the RTL to GDS and ran
both whole sign-off runs with ``--record`` and the project's own checks.

::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 15 (all): rtl/avc_slice_merge.sv:70: u_merge.installable[0] stuck at 0 ...
            note: survivor 23 (all): rtl/avc_slice_merge.sv:544: u_merge.fill_hit[1] stuck at 0 ...
            note: survivor 24 (all): rtl/avc_slice_rmw.sv:256: u_rmw.state[2] stuck at 0 ...
            note: survivor 26 (all): rtl/avc_slice_merge.sv:427: '!owner[x]' inverted ...
    SIGNOFF PASS avc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top's run, on the same clone after the slice's, compared the locked
limits of both levels and passed every check, the level check among them,
which reads the slice's verdict.

::

    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 370 of the die's 1848 windows; --seed draws others
            note: 516203 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS avc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The summary that ``make signoff`` wrote (build/signoff/summary.txt), with
the seconds of each part on eight jobs:

::

    slice layout       PASS     183 s
    slice sign-off     PASS    1531 s
    top layout         PASS     209 s
    top sign-off       PASS    5270 s
    flat timing        PASS     134 s
    slice budgets      PASS      86 s
    clock skew         PASS      87 s
    design targets     PASS      18 s
    slice scan shift   PASS       9 s
    top scan shift     PASS      68 s
    reset, RTL         PASS       2 s
    reset, netlist     PASS       7 s

The rebuilt slice and top netlists, DEFs and slice views equal those of the
runs S15 and T19 byte for byte, and both GDS files hold the same cells and
geometry. Every figure of both levels in runs/signoff.csv came out as
before, so the file is unchanged, and so are the flat timing figures
(``func`` setup +21.4 ps at SS, hold +6.2 ps at FF, skew across levels
57.2 ps at SS and 30.4 ps at FF, SLVT 1.9% and 5.5%).

Left open or unchecked:

* The slice run in the clone found no locked limits beside it and says
  N/A for the lock. The top's run compared both locked files and passed.
* At a release the sign-off command counts only the design's own bench.
  The top-level bench alone catches 25 of the slice's 30 mutants (83.3%),
  below the 85% bar, so a release run of the slice would fail there.
* The slice survivors 15, 23, 24 and 26 stand for the reasons given under
  "Whole runs on S15 and T19". Mutant 26 shows only if an owner is freed
  while a child still waits, and its entry is taken by a new miss and filled
  before the child answers. The child waits only while lower entries answer
  or while the answer stage is held, and a held answer stops every new
  lookup. The analysis found no sequence that fits in that time, but did not
  prove that none exists, and no test reaches it.
* The top survivors 12 and 21 stand as before.
* drc ran on 370 of the top's 1,848 windows, as the command draws them.

Release runs, more DRC windows and the hand-off views
-----------------------------------------------------

The same layouts (S15 and T19, built from the frozen RTL) ran again in the
working checkout, with the locked limits beside it, as three whole runs one
after another on eight jobs.

The slice's whole run, as ``make signoff`` runs it but without ``--record``,
compared both locked files and held all 19 recorded figures within their 2%:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top at ``--release``, the bars at which nothing may be open and only each
design's own bench counts, passed every check in 78 minutes:

::

    PASS  mutants      2 of 2 items passed, 1259 s
            note: survivor 12 (all): rtl/avc_slice_rmw.sv:126: u_slice1.u_rmw.op_tag[7] inverted ...
            note: survivor 21 (all): rtl/avc_sync.sv:13: u_apb_regs.u_config_ack_sync.stage1 stuck at 0
    PASS  drc          3 of 3 items passed, 4622 s
            note: the deck ran on 370 of the die's 1848 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS avc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice at ``--release`` (its own output folder, so that the top's level
check kept reading the whole run above) failed at the mutant bar alone, as
the earlier runs foretold:

::

    FAIL  mutants      1 of 2 items passed, 1495 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 15 (all): rtl/avc_slice_merge.sv:70: u_merge.installable[0] stuck at 0 ...
            note: survivor 23 (all): rtl/avc_slice_merge.sv:544: u_merge.fill_hit[1] stuck at 0 ...
            note: survivor 24 (all): rtl/avc_slice_rmw.sv:256: u_rmw.state[2] stuck at 0 ...
            note: survivor 26 (all): rtl/avc_slice_merge.sv:427: '!owner[x]' inverted ...
            note: survivor 28 (all): rtl/avc_slice_lookup.sv:98: the value after 'if (|l0_valid) begin' stuck at 0 ...
    SIGNOFF FAIL avc_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's own bench is the top-level bench, which tests the slice where it
stands, because the specification takes the activity for power from that
bench's sustained workload, and the sign-off command gives a hardened block
the power of its design bench. The slice testbench therefore stays an extra
bench, which a release leaves out. It could not take the design bench's
place either: in a trial configuration under the build folder (not
committed) that named it as the design bench, ``--only
design,bench,coverage,mutants`` measured 88.6% of branches and 14 of 30
mutants caught, since it injects no errors and drives no reset in
mid-traffic. The slice's release verdict stays FAIL, one mutant short of the
bar.

The sign-off DRC draws its windows at random, a fifth of the die or 36,
whichever is more. Runs of ``--only drc`` with other seeds drew other
windows of the same GDS files:


::

    level  seed  windows        result  markers in the stock rules, not judged
    slice  2     36 of 169      PASS    17,926
    slice  3     36 of 169      PASS    18,741
    slice  4     36 of 169      PASS    19,732
    slice  5     36 of 169      PASS    19,969
    top    2     370 of 1,848   PASS    523,497
    top    3     370 of 1,848   PASS    523,329

Together with the whole runs' own draws these are samples, not a check of
every window: a window drawn by no run stays unchecked.

``make handoff handoff-selftest`` ran in a clone of commit 51d3244 with the
files of commit 82edb92 added and the build folders of S15 and T19 copied
in, so that no stage ran again. It wrote the top's abstract, the SPEF of
both levels and the top's timing views in under two minutes, and the check
passed at both levels:

::

    hand-off check of avc_top in build/handoff/avc_top
    PASS  netlist: 1554 port bits (846 in, 708 out)
    PASS  lef: outline 326.160 x 557.820 um, 1554 signal pins, supplies ['VDD', 'VSS']
    PASS  lib ss: library avc_top_ss, 1554 pins, supplies ['VDD', 'VSS']
    PASS  lib tt: library avc_top_tt, 1554 pins, supplies ['VDD', 'VSS']
    PASS  lib ff: library avc_top_ff, 1554 pins, supplies ['VDD', 'VSS']
    PASS  spef: design avc_top, 1554 ports, 28228 nets
    PASS  gds: top cell avc_top spans 0.000,0.000 to 326.160,557.820; 8 x avc_slice
    PASS  sdc func: clocks on ['apb_pclk', 'clk']
    PASS  sdc shift: clocks on ['apb_pclk', 'clk']
    handoff avc_top: PASS
    hand-off check of avc_slice in build/handoff/avc_slice
    PASS  netlist: 312 port bits (228 in, 84 out)
    PASS  lef: outline 127.872 x 128.520 um, 312 signal pins, supplies ['VDD', 'VSS']
    PASS  spef: design avc_slice, 312 ports, 28407 nets
    PASS  gds: top cell avc_slice spans 0.000,0.000 to 127.872,128.520; no merged block asked for
    handoff avc_slice: PASS
    handoff-selftest: lef_pin fails as it should:   miss: LEF signal pins: 1 port bits missing (fill_error), ...
    handoff-selftest: lib_cell fails as it should:   miss: .../lib_cell/avc_slice_tt.lib: no cell avc_slice
    handoff-selftest: spef_design fails as it should:   miss: SPEF: design avc_other, not avc_slice
    handoff-selftest: gds_cell fails as it should:   miss: .../gds_cell/avc_slice.gds: no cell avc_slice
    handoff-selftest: sdc_clock fails as it should:   miss: SDC shift: no create_clock on clk
    handoff-selftest: netlist_missing fails as it should:   miss: .../netlist_missing/avc_slice.v: missing
    handoff-selftest: PASS

The check holds the views to one another, not to the layout's timing: the
Liberty figures were not compared with the sign-off's slack, and the top's
views were not read by any level above. The hand-off part of ``make
signoff`` has not yet run inside one whole ``make signoff``.

The slice's mutant bar at a release
-----------------------------------

At ``--release`` the sign-off command counts only each level's design bench,
and the slice's is the top-level bench at ``dut.u_slice0``. It caught 25 of
the slice's 30 drawn mutants, one short of the 85% bar. Mutant 26 inverts
``!owner[x]`` in the merge buffer's child logic, so an owner can be freed
while a request parked on it still waits for its answer. The ``merge`` run
now ends with a directed phase in slice 0 that reaches that condition
through the top's ports. With fills held, nine misses take entries 0 to 8,
the last on a "late" chunk, and eight fills return. A held chunk's
requests, with one request on the late chunk among them, take entries 0 to
7. Channel 1 is then left with one response credit, the late chunk's fill
returns, a second request on it is sent on channel 1, and three cycles later
a miss of another chunk of a warm set, whose table holds the inverse
bitmap, is sent on channel 0. The request is accepted with no shootdown
pending, so the specification fixes its one correct status, and the
scoreboard compares it with the table. The phase sweeps the second request
from three cycles before to three after the fill, since it parks only at
one offset. With mutant 26 the waiting request is answered from the reused
entry, and the run fails:

::

    channel 1 tag 00578 key 59cf0c ... status 0, allowed set 0010

The twelve runs take 13.8 s in the simulator together (``merge`` 1.38 s),
and the ``workload`` run, which gives the power activity, is unchanged.

A whole slice run at the release bars in the working checkout, with the
lock compared and this bench, passed in 32 minutes on five jobs:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1877 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--only design,bench,coverage,mutants`` on the same bench kept its
28 of 30 (control 20 of 20) with the same survivors, 100% of lines and
99.31% of branches.

.. csv-table:: Slice mutants at the release bars
   :header-rows: 1

   "bench", "caught of 30", "control of 20", "branches"
   "top-level bench before", "25 (83.3%)", "19", "99.21%"
   "top-level bench with the new phase", "26 (86.7%)", "19", "99.21%"

The survivors left, and why the top-level bench does not catch them:

* 15 forces the install order of two fills waiting together. The
  specification leaves that order open, so the victims that later installs
  choose are no fixed outcome at the ports. A probe in a scratch copy of the
  bench (two fills into one full set during an empty-range shootdown walk,
  then three more installs, then both chunks asked again) passes on the
  design and catches the mutant, but it checks an order that the
  specification does not state. It stays out of the bench.
* 23 is equivalent: the extra drop flag it sets is never read before the
  entry is written again. Its equivalence proof times out.
* 24 lets the sequencer look idle in its write cycle. A shootdown walk can
  then start one cycle earlier, and an owner whose install was cancelled is
  freed one cycle earlier, so ``shootdown_done`` comes one cycle sooner and
  still within the 600-cycle bound. No outcome that the specification fixes
  changes.
* 28 changes which merge entry owns the fetch when channel 1's request is
  the older of a same-set pair. This is an outcome that the specification
  (section "Merge buffer") fixes at the slice's ports, because lane 0 takes
  the lower entry and the older lane owns the fetch, so ``miss_entry`` must
  name lane 1's entry. The top's ports do not show entry numbers, and what
  follows at the top is the order of answers, which the interface
  specification leaves free. The slice testbench catches the mutant in its
  ``ownership`` run, but a release does not count that bench (see "Slice
  mutant 28 at the slice's ports").

Release 1.0
-----------

``make signoff`` now runs both levels at the release bars and the hand-off
with its checks inside the one whole run. A release run compares its
figures with runs/signoff.csv and may not write them, so the whole runs no
longer take ``--record``; the first attempt stopped at that refusal:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A second attempt ran in a clone outside the project's working folder, where
the sign-off command found no locked limits to compare (``N/A lock``). It
was stopped after the slice's run, which passed, and the release run was
made again in a clone beside the working checkout.

The release run is one ``make signoff`` in a clean clone of commit 6f7ba2b
(release 1.0) with an empty build folder, on eight sign-off jobs and four
layout threads. Every part passed in 2 hours 10 minutes:

::

    slice layout       PASS     217 s
    slice sign-off     PASS    1691 s
    top layout         PASS     231 s
    top sign-off       PASS    4348 s
    flat timing        PASS     126 s
    slice budgets      PASS      71 s
    clock skew         PASS      71 s
    design targets     PASS      16 s
    slice scan shift   PASS       5 s
    top scan shift     PASS      42 s
    reset, RTL         PASS       1 s
    reset, netlist     PASS       4 s
    hand-off views     PASS     961 s

Both levels say SIGNOFF PASS at ``--release``, with the lock compared, the
outline goals met and every recorded figure within its 2%:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1593 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1959 s
    PASS  drc          3 of 3 items passed, 4334 s
            note: the deck ran on 370 of the die's 1848 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS avc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routed netlists and DEFs of both levels came out byte for byte as those
of S15 and T19, so every figure is that of the signed-off pair:

.. csv-table:: Figures of the release run
   :header-rows: 1

   "figure", "avc_slice", "avc_top"
   "setup slack at SS", "+28.5 ps", "+58.0 ps"
   "hold slack at FF", "+9.5 ps", "+5.7 ps"
   "die area (lock)", "16,434.1 um2 (16,435)", "181,938.6 um2 (181,939)"
   "power, workload", "25.76 mW", "222.83 mW"
   "IR drop", "0.371% (2.60 mV)", "1.130% (7.91 mV)"
   "mutants, all / control", "26 of 30 / 19 of 20", "28 of 30 / 20 of 20"
   "lines / branches", "100% / 99.21%", "100% / 99.31%"
   "flat timing, func", "setup +21.4 ps at SS, hold +6.2 ps at FF", ""
   "slice budgets", "closest +0.5 ps, inject_cfg at u_slice1", ""
   "clock skew across levels", "57.2 ps at SS, 30.4 ps at FF", ""
   "SLVT share", "1.9%", "5.5%"

The hand-off part wrote both folders, held them to one another and failed
as it should on each of the 20 damaged copies. The top's check:

::

    hand-off check of avc_top in build/handoff/avc_top
    PASS  netlist: 1554 port bits (846 in, 708 out)
    PASS  lef: outline 326.160 x 557.820 um, 1554 signal pins, supplies ['VDD', 'VSS']
    PASS  lib ss: library avc_top_ss, 1554 pins, supplies ['VDD', 'VSS']
    PASS  lib tt: library avc_top_tt, 1554 pins, supplies ['VDD', 'VSS']
    PASS  lib ff: library avc_top_ff, 1554 pins, supplies ['VDD', 'VSS']
    PASS  spef: design avc_top, 1554 ports, 28228 nets
    PASS  gds: top cell avc_top spans 0.000,0.000 to 326.160,557.820; 8 x avc_slice
    PASS  sdc func: clocks on ['apb_pclk', 'clk'], sources nothing
    PASS  sdc shift: clocks on ['apb_pclk', 'clk'], sources nothing
    PASS  budget table: 312 ports, 8 placements, worst setup 0.5 ps and hold 11.5 ps, held constant: scan_en, slice_id[0], slice_id[1], slice_id[2], test_mode
    PASS  pin plan: 1554 pins: E M4 72, E M6 44, N M5 653, N M7 63, S M5 576, W M4 94, W M6 52
    PASS  bump table: VDD 56 pads, VSS 56 pads
    PASS  flat timing: 36 class rows, worst setup 21.4 ps and hold 6.2 ps, pass-through 576 bits; skew apb_pclk 4.2 at FF, clk 30.4 at FF, apb_pclk 1.4 at SS, clk 57.2 at SS
    note  manifest: MANIFEST.txt is written after this report and lists every other file
    handoff avc_top: PASS

The resolved SDC matched the project's constraints in fresh timing sessions:

::

    avc_slice
    mode   corner  check  project ps  hand-off ps  difference ps
    func   SS      setup  21.13       21.13        0.00
    func   SS      hold   28.43       28.43        0.00
    func   FF      setup  152.79      152.31       0.48
    func   FF      hold   9.87        9.87         0.00
    shift  SS      setup  6636.59     6637.66      1.07
    shift  SS      hold   27.23       28.21        0.99
    shift  FF      setup  6789.08     6790.12      1.04
    shift  FF      hold   7.79        7.07         0.72

    avc_top
    mode   corner  check  project ps  hand-off ps  difference ps
    func   SS      setup  51.45       51.45        0.00
    func   SS      hold   26.65       26.65        0.00
    func   FF      setup  238.92      239.83       0.91
    func   FF      hold   9.53        9.53         0.00
    shift  SS      setup  3664.62     3664.62      0.00
    shift  SS      hold   26.65       26.65        0.00
    shift  FF      setup  3788.41     3788.41      0.00
    shift  FF      hold   9.53        9.53         0.00

    handoff-sdc-check avc_slice: PASS, 2 listed
    handoff-sdc-check avc_top: PASS

The slice's ``shift`` mode stays 1.07 ps (SS) and 1.04 ps (FF) apart,
because no one register's early and late arrival lies within 1 ps of the
sign-off's mean-arrival pick at SS, TT and FF alike. The check lists that mode
with a bound of 1.2 ps against a setup slack of 6.6 ns.

Not checked by this run: the DRC windows that it did not draw (36 of 169 at
the slice and 370 of 1,848 at the top, with the seeds above for more),
glitch power, SRAM timing beyond the typical view, and capture at speed.

Slice mutant 28 at the slice's ports
------------------------------------

Mutant 28 of the slice's draw holds ``l1_lane1_first`` at 0 in the lookup
stage (rtl/avc_slice_lookup.sv, line 98). In a pair in which channel 1's
request is the older, lane 0 then owns the fetch, and ``miss_entry`` names
lane 0's entry. The specification (section "Merge buffer") fixes both the
entries and the owner, so the mutant changes an outcome at the slice's
ports. It survives the release bars only because a release counts the
top-level bench alone, whose ports show no entry numbers.

The ``ownership`` run of the slice testbench already caught the mutant with
its first pair, which a shootdown barrier lines up in an empty merge buffer,
so the two lanes take entries 0 and 1. A shootdown cannot finish while an
earlier request is parked, so two more phases in the same run line the pair
up by a stall instead. The younger lane's requests park on a fetch whose
fill is held back and take entries 0 to 2. Malformed requests on the older
lane use up its eight response slots while the bench holds their credits
back, and the older request is then sent one cycle before the younger one.
When the credits return, the pair issues together, lane 0 takes entry 3 and
lane 1 entry 4, and ``miss_entry`` must name the older lane's entry. A probe
in a scratch copy of the bench saw every pair of the run issued together.
With the mutant, the run fails twice:

::

    BENCH FAIL: ownership: pair on chunk 680fea, lane 1 older: fetch of 680fea names entry 0, expected the older lane's entry 1 (edge 817)
    BENCH FAIL: ownership: stalled pair on chunk 7a5904, lane 1 older, 3 entries held: fetch of 7a5904 names entry 3, expected the older lane's entry 4 (edge 1646)

The same two failures came from the sign-off command's mutated model and
from a scratch copy of the RTL with the assignment changed by hand. The
unchanged RTL passes both runs of ``make bench-slice``.

``signoff run signoff/avc_slice.toml --only mutants -j 4`` ran in the working
checkout on the bench before and after the new phases
(build/signoff_scratch/slice_mut and slice_mut_m28):

.. csv-table:: Slice mutants with every bench
   :header-rows: 1

   "bench", "caught of 30", "design bench alone", "control of 20", "mutant 28", "time"
   "slice testbench before", "27 (90.0%)", "26 (86.7%)", "19", "caught, ``ownership``", "392 s"
   "with the stalled pairs", "27 (90.0%)", "26 (86.7%)", "19", "caught, ``ownership``", "394 s"

Both runs wrote the same mutants.csv. The survivors are 15, 23 and 24 in
the draw of all modules and 99 in the control draw, and 28 is caught in
both. ``--only bench,coverage -j 4`` on the new bench passed in 3 minutes
with 100% of lines and 99.21% of branches (merge lines 320 and 321 still
not reached), and the coverage pass ran both slice testbench runs.

The new phases add no catch to the draw, because the first pair already
caught mutant 28. A release still counts only the top-level bench, so 28
still survives at the release bars, and the slice's release figure stays 26
of 30. No whole sign-off run was made on this bench.

Release 1.1
-----------

Release 1.1 is commit 13ec0eb. Its release run, one ``make signoff`` in a clean clone of that
commit, passed every part in 1 hour 54 minutes: the slice and the ECO's top (``avc_top-eco1``)
say SIGNOFF PASS at ``--release``, and the project's checks and the hand-off of the ECO's top
passed. The record of that run, with its figures, is in the release 1.1 ECO runs, section
"Release run".
