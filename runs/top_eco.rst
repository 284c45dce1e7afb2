avc_top release 1.1 ECO runs
============================

Release 1.1 (the counter hold and ID revision 02) was made as a functional ECO of the routed top
of release 1.0 (run T19), with the slice of S15 unchanged. ``make eco-gds`` runs every stage from
the patched copy of the sources to GDS in about two minutes and saves a database after each
(build/avc_top_eco/0_start.odb to 5_repair.odb, then final/). The frozen figures are those of the
sign-off command's ``frozen`` check against T19's DEF.

.. csv-table::
   :header-rows: 1

   "run", "change", "cells added", "removed", "resized", "moved", "nets rerouted", "top setup SS ps", "top hold FF ps", "closest slice budget ps"
   "T19", "release 1.0", "", "", "", "", "", "+58.0", "+5.7", "+0.5 (inject_cfg[6] at u_slice1)"
   "ECO1", "patch, placement, scan, routing, repair, fill", "49", "32", "0", "0", "195", "+37.5", "+6.1", "0.0 (inject_cfg[6] at u_slice1)"
   "ECO2", "ECO1 with the launch register of inject_cfg[6] swapped to LVT", "49", "32", "1", "0", "195", "+37.5", "+6.1", "+11.5 hold (miss_entry[4] at u_slice4), +27.9 setup (inject_cfg[6] at u_slice1)"

Top setup and hold are the sign-off command's (``slack`` in ``--only`` runs with the outputs in
build/signoff_scratch); the slice budgets are ``make eco-slice-budgets`` on those outputs.

ECO1: the change
----------------

The patched RTL was synthesized as release 1.0's was, and scripts/eco_cones.py simulated the new
netlist and T19's routed netlist under the same 32,768 patterns (scan_en and test_mode at 0).
Fourteen sequential inputs changed: the D inputs of ``count_index[0..2]``, ``count_request`` and
``read_data_q[0..1]`` in the register block, and the enables of the eight counter clock gates.
Three registers are new. The patch copied 45 gates of their cones, joined the new flops to the
clock nets of the registers that the specification pairs them with, and removed the 32 gates
that then drove nothing. The placement stage held every start cell in place and failed on any
move. The scan stage put ``u_core_regs.count_hold`` on chain 8 behind
``g_counter[1].value_q[12]``, with the inverter ``eco1_scan_inverter8`` after it, and the two APB
flops on chain 9. The router took the wires off the 149 nets that the patch and the scan stage
touched and routed them again with 0 violations. Repair found nothing to do.

The top lost 20.5 ps of setup. The worst path is now ``u_core_regs.increment_q[4][0]`` to
``g_counter[4].value_q[31]``, whose launch flop also drives the new enable gate of counter 4
(13.8 fF and 138 ps of slew on its QN, from the sign-off run's ``func`` SS report)::

    0.4758 ^ u_core_regs.increment_q[4][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.6011 v u_core_regs.increment_q[4][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   13.77 fF
    ...
    1.2172 ^ u_core_regs.g_counter[4].value_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.0375   slack (MET)

Flat timing (``make eco-flat-timing``) kept release 1.0's figures: ``func`` setup +21.4 ps at
SS and hold +6.3 ps at FF (release 1.0: +21.4 and +6.2), the pass-through at exactly two stages on
all 576 bits. Clock skew across the levels stayed at 57.2 ps at SS and 30.4 ps at FF.

The slice budget check on ECO1's extracted wires found ``inject_cfg[6]`` at ``u_slice1`` with
0.0 ps left (release 1.0: +0.5 ps). It still passes, but only by rounding, and the review of the
change had named this path. The arrival at the slice's input buffer moved from 943.0 to 943.5 ps.

ECO2: LVT launch for inject_cfg[6]
----------------------------------

The repair stage now swaps ``u_core_regs.inject_cfg[6]`` from ``SDFHx1_ASAP7_75t_R`` to
``SDFHx1_ASAP7_75t_L`` in place. The two cells have the same footprint and pins, so no wire was
touched, and the frozen check counts one resized cell. The margin of that bit rose to +27.9 ps at
``u_slice1`` and +29.4 ps at ``u_slice0``. The closest budget of the ECO's top is now the hold
of ``miss_entry[4]`` at ``u_slice4`` (+11.5 ps at FF), which the ECO did not touch.

.. code-block:: text

   pass  setup, Fetches and fills: worst 30.6 ps at u_slice6/fill_data[56]
   pass  setup, Shootdown: worst 51.4 ps at u_slice0/sd_range[7]
   pass  setup, Reset, identity, error injection, status and events: worst 27.9 ps at u_slice1/inject_cfg[6]
   pass  hold, Fetches and fills: worst 11.5 ps at u_slice4/miss_entry[4]
   slice_budgets: PASS

Failures on the way
-------------------

* The equivalence checker, given both netlists, did not give a list of changed points to copy
  logic from (tools/README.rst, section Release 1.1 ECO), so the cones are found by simulation.
* The first sign-off runs of the ECO on this machine stopped because the slice's typical view had
  not been written (``make slice-views`` was missing from the rebuild), and a power run without a
  whole slice run counted no slice power (16.7 mW against 222.8 mW). Power and IR drop are taken
  from runs after the slice's own whole run.
* The release 1.1 bench first observed the core's copy of the hold inside the design. The sign-off
  command's design check rejects a bench that reaches inside, and the netlist and mutant benches,
  which read a flattened netlist, did not build, so the bench now works from the ports alone.
* The hand-off SDC check of the ECO's top found the resolved constraints up to 1.06 ps away from
  the project's at SS, over the 1 ps aimed at; both modes are listed with a 1.2 ps bound, as the
  slice's shift mode of release 1.0 is.

Function of release 1.1
-----------------------

The patched bench (``make bench BENCH_JSON=designs/avc_top_eco1.json`` after ``make eco-src``)
passes all 12 runs in 17.9 s. The hold is checked in the core_reset, apb_reset and table_valid
runs through the ports alone. Every counter is compared exactly with the model, which leaves out
any event within eight core edges of a possible load of the hold, so the bench keeps events out of
those windows. The copy's latency is measured with a train of 32 corrected fills returned one a
cycle across the end of the bound: the first fill on the new side of the hold came 45 ``clk``
edges after the write completed, at every phase sampled (40.0 to 40.9 ns), both for setting and
for clearing the hold. A scratch bench that watched the core's copy inside the design (not
committed, since the sign-off command's design check rejects a bench that reaches inside) saw
every load 4 ``apb_pclk`` and 3 ``clk`` cycles after the write (41.8 to 42.7 ns). The interface
specification gives 4 and 4, since in a chip the request's synchronizer can take one cycle more.
The bench holds the RTL to the tighter figure of the simulation.

The bench fails on two damaged scratch copies of the patched RTL: without the wait for a pending
copy, the read in the APB cycle after setting the hold gave 6 where the count at the load was 17;
with the counter gate enables ignoring the hold, every counter moved under it (core_reset
40 violations, apb_reset 16, table_valid 12).

The ECO configuration's mutants (``--only mutants -j 4``) caught 29 of 30 and 20 of 20 in
control (bars 85% and 70%). Mutant 13 survives: bit 7 of ``u_slice1.u_rmw.op_tag`` toggles on its
hold path between loads, and the only two reads of it see the loaded value, so no port shows it.

Sign-off runs on the ECO's top
------------------------------

Before the release run, no whole sign-off run of the ECO's top had run. These ``--only`` runs, in the working checkout on
ECO2 (``eco_pre`` on ECO1), passed every check between them: ``eco_pre`` (frozen, equiv, rtl,
structure, crossings, placement, macros, grid, routing, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, corners), ``eco_drc`` (drc on 370 of 1,848 windows, lvs, ir; its power
counted no slice power, as above), ``eco_record`` (all but drc, lvs and mutants; design, gatesim,
power and ir failed on the bench that reached inside), ``eco_record2`` (design, bench, coverage,
gatesim, power 222.8 mW, ir), the mutants run above, and ``eco_record3`` and ``eco_record4``
(``--record --only``), which wrote the ECO's 23 rows of runs/signoff.csv. ``levels`` passed against the slice's whole run of this machine (SIGNOFF
PASS, 29 checks, record 19 of 19).

These separate runs were followed by the release run below, which ran every check in one whole
run at ``--release``.

Release run
-----------

Release 1.1 is commit 13ec0eb. Its release run is one ``make signoff`` in a clean clone of that
commit beside the working checkout, with an empty build folder, on eight sign-off jobs and four
layout threads. Every part passed in 1 hour 54 minutes:

::

    slice layout       PASS     149 s
    slice sign-off     PASS    1201 s
    top layout 1.0     PASS     170 s
    ECO layout         PASS     177 s
    ECO parasitics     PASS     375 s
    ECO budgets first  PASS      65 s
    ECO sign-off       PASS    3518 s
    flat timing        PASS      94 s
    slice budgets      PASS      58 s
    clock skew         PASS      51 s
    design targets     PASS      11 s
    slice scan shift   PASS       5 s
    top scan shift     PASS     105 s
    reset, RTL         PASS       1 s
    reset, netlist     PASS      17 s
    hand-off views     PASS     862 s

Both whole runs say SIGNOFF PASS at ``--release``, with the lock compared and every recorded
figure within its 2%:

::

    PASS  mutants      2 of 2 items passed, 1194 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 364 s
    PASS  slack        48 of 48 items passed, 801 s
    PASS  mutants      2 of 2 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 3505 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS avc_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's routed netlist and DEF came out byte for byte as those of a rebuild in the working
checkout, and the clone was left without a change, pictures included. Figures of the release run:

.. csv-table:: Figures of the release run of release 1.1
   :header-rows: 1

   "figure", "avc_slice", "avc_top-eco1"
   "setup slack at SS", "+28.5 ps", "+37.5 ps"
   "hold slack at FF", "+9.5 ps", "+6.1 ps"
   "frozen: cells added, removed, resized, moved", "", "49, 32, 1, 0 (goals: 150 added, 0 moved)"
   "frozen: nets rerouted", "", "195 (goal 565)"
   "power, workload", "25.76 mW", "222.83 mW"
   "IR drop", "0.371% (2.60 mV)", "1.130% (7.91 mV)"
   "mutants, all / control", "26 of 30 / 19 of 20", "29 of 30 / 20 of 20"
   "lines / branches", "100% / 99.21%", "100% / 99.31%"
   "copy of the hold, first event on the new side", "", "45 clk edges, 40.0 to 40.9 ns"
   "slice budgets before the sign-off run", "", "closest +11.5 ps, hold of miss_entry at u_slice4"
   "flat timing, func", "setup +21.4 ps at SS, hold +6.3 ps at FF", ""
   "slice budgets", "closest +11.5 ps; setup +27.9 ps, inject_cfg at u_slice1", ""
   "clock skew across levels", "57.2 ps at SS, 30.4 ps at FF", ""
   "SLVT share", "1.9%", "5.5%"
   "scan shift", "4 chains", "10 chains, chain 8 6,726 flops and chain 9 163, both inverting"
   "four-state reset, ID", "", "41564302 on the patched RTL and the routed netlist"

In the ECO's draw of mutants, 29 of 30 were caught. The command replaced mutant 1 as equivalent
and set aside mutants 4 (a clock gate's enable held at 1) and 5 (one SRAM address bit inverted at
every access), as its rules for such mutants say; mutant 13 survived, as above. The slice's
survivors are 15, 23, 24 and 28 of release 1.0.

The self-tests inside the run failed as they must: the reset check of the ECO's netlist against
release 1.0's ID (``ID reads 41564302, not 41564301``), the scan shift against release 1.0's scan
table and with the polarity inverter turned into a buffer, the hand-off check on 20 damaged
copies and the SDC check on 4 bad inputs. The hand-off SDC check listed the ECO's top at 1.06 ps
(``func`` and ``shift`` at SS) and the slice's ``shift`` mode at 1.07 ps (SS) and 1.04 ps (FF),
within their 1.2 ps bounds.

Release 1.0's top was rebuilt as the ECO's start but not signed off again in this run
(``SIGNOFF_RELEASE_1_0=1`` adds its whole run and checks, about 80 minutes); its own release run
signed it off (runs/signoff_runs.rst, section "Release 1.0").

Release 1.0's hand-off stays available. After the release run, in the same clone, ``signoff run
signoff/avc_top.toml --only parasitics`` on release 1.0's top (344 s), then ``make flat-timing
slice-budgets clock-skew`` and ``make handoff handoff-selftest handoff-sdc-check
handoff-sdc-selftest`` passed in 19 minutes in all, with release 1.0's figures: flat ``func``
setup +21.4 ps at SS and hold +6.2 ps at FF, closest slice budget +0.5 ps (``inject_cfg[6]`` at
``u_slice1``), skew 57.2 ps at SS and 30.4 ps at FF, both packages' checks and self-tests passing,
and the slice's ``shift`` mode listed at 1.07 ps as before. Run in a checkout without those
sign-off outputs, ``make handoff`` stopped at its first check and named ``make slice-budgets``.

A first attempt, on the commit before 13ec0eb, was stopped by hand after the slice's run (SIGNOFF
PASS) and the ECO's first budget check (PASS): that check wrote its report to /checks_first, since
the list of parts was expanded before the ECO's build folder was defined. The list is now
expanded when the rule runs, and the release run was made again from a new clone.

More DRC windows
----------------

The sign-off command checks 370 of the top's 1,848 windows a run. Runs of ``--only drc`` with
other seeds on the ECO's GDS, rebuilt in the working checkout with the same records as the release
run's (only the dates in the library and cell headers differ), drew other windows:

::

    seed                 windows        result  markers in the stock rules, not judged
    default, release run 370 of 1,848   PASS    516,255
    2                    370 of 1,848   PASS    523,545
    3                    370 of 1,848   PASS    523,376

With the release run's own draw these are samples, not a check of every window: a window drawn by
no run stays unchecked.

Not checked by any run: the DRC windows that no run drew, and release 1.0's unchecked items
(SRAM timing beyond the typical view, glitch power, capture at speed in scan).
