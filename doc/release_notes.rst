Release notes
=============

Release 1.4
-----------

Release 1.4 repairs one defect at the block's ports, which release 1.3
has, and adds nothing else:

- Each slice answers its ready requests in round-robin order of its merge
  entries, so a request whose chunk has returned has at most
  ``MERGE_ENTRIES`` - 1 answers of its slice ahead of it. Release 1.3
  answered the lowest ready entry first, and under a steady load a request
  could wait as long as the load lasted, and a shootdown with it.
- Each slice installs its filled chunks in round-robin order as well, so a
  filled chunk has at most ``MERGE_ENTRIES`` - 1 installs of its slice
  ahead of it.

The slice is hardened again inside release 1.0's abstract, and release
1.3's routed top takes it without a change of its own cells or wires
(runs/release14.rst). The new answer_fairness runs of both testbenches fail
on release 1.3 and pass on release 1.4.

Release 1.4 is commit d4c67bf. One ``make signoff`` in a clean clone of
that commit passed every part in 1 hour 34 minutes: both levels say SIGNOFF
PASS at ``--release``, the top's frozen check against release 1.2's top and
its goals included, and the project's checks and the hand-off passed
(runs/release14.rst, section Release run).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4
   * - Registers
     - No register, field or reset value changes, and ``ID`` reads
       0x41564302.
   * - Layout
     - Slice LEF equal to release 1.0's; 27,229 cells. The top's DEF and
       netlist equal release 1.3's.
   * - Scan
     - Chains 0 to 7 have 5,642 flops; chains 8 and 9 are release 1.3's;
       polarities are kept.
   * - Timing
     - Slice setup +22.2 ps and hold +7.7 ps; top +36.8 and +7.3 ps;
       flat setup +30.8 ps and hold +7.2 ps; closest slice budget +15.4 ps;
       skew across levels 55.9 ps at SS
   * - Power
     - Slice 18.71 mW on the workload, 3.80 mW outside the memories; top
       166.46 mW
   * - Views
     - ``make fix2-handoff`` writes the package of release 1.4 in
       build/handoff_fix2
   * - Open
     - Slice mutants 15, 22 and 25 and control 99, and top mutant 15; the
       top's listed hand-off constraint difference of 1.34 ps; the
       testbench's apb_reset race (runs/release12.rst)
   * - Not checked
     - As for release 1.2; the second-look order is bounded by reading the
       RTL, not by a run

Release 1.3
-----------

Release 1.3 repairs four defects at the block's ports, which releases 1.0
to 1.2 share, and adds nothing else:

- After an APB reset alone the core keeps its table base until a copy
  that sets ``TABLE_VALID`` arrives, so requests accepted before the reset
  are fetched from the programmed table, not from address 0.
- Each slice sends its waiting fetches in round-robin order of its merge
  entries, so no fetch waits while more than ``MERGE_ENTRIES`` - 1 later
  ones of its slice go out.
- ``STATUS[3]`` reads 1 from every core reset, the shortest included, to
  the end of the initialization walk, and a counter read that starts or
  waits in that time completes with ``apb_pslverr`` and data 0.
- A fetch return with no fetch request transfer outstanding is dropped.

The slice is hardened again inside release 1.0's abstract, and the top's
repairs are a functional ECO of release 1.2's routed top, so no cell of the
top moved (runs/release13.rst). Each repair has a run of the testbench that
fails on release 1.2 and passes on release 1.3.

Release 1.3 is commit a78a740. One ``make signoff`` in a clean clone of
that commit passed every part in 1 hour 19 minutes: both levels say SIGNOFF
PASS at ``--release``, the top's frozen check against release 1.2's top and
its goals included, and the project's checks and the hand-off passed
(runs/release13.rst, section Release run).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3
   * - Registers
     - ``STATUS[3]`` means core in reset or initializing. No register,
       field or reset value changes, and ``ID`` reads 0x41564302.
   * - Layout
     - Slice LEF equal to release 1.0's; 27,306 cells. The top's ECO
       added 184 cells, removed 67 and moved none, and routed 431 nets
       again.
   * - Scan
     - Chains 0 to 7 have 5,594 flops and chain 8 has 6,733; polarities
       are kept.
   * - Timing
     - Slice setup +28.5 ps and hold +6.7 ps; top +36.8 and +7.3 ps; flat
       setup +24.7 ps and hold +7.2 ps; closest slice budget +10.6 ps;
       skew across levels 54.3 ps at SS
   * - Power
     - Slice 18.81 mW on the workload, 3.91 mW outside the memories; top
       167.28 mW
   * - Views
     - ``make fix1-handoff`` writes the package of release 1.3 in
       build/handoff_fix1
   * - Open
     - Slice mutants 15, 22 and 30 and control 99, and top mutant 15;
       the hand-off constraints' listed differences of 1.34 ps (top) and
       1.08 ps (slice); the testbench's apb_reset race
       (runs/release12.rst)
   * - Not checked
     - As for release 1.2

Release 1.2
-----------

Release 1.2 lowers the slice's power. Each SRAM wrapper gates its
macro's clock, and the data registers of the lane pipeline and of the
install operands load behind clock gates, with enables formed from
register outputs and from the stages' valid signals, and the leaf
buffers of the slice's clock tree are sized for their loads. No port, register or
timing of the interface specification changes. The slice is hardened again
inside release 1.0's abstract, and release 1.1's routed top takes it in
all eight places without a change of its own cells or wires
(runs/release12.rst).

Release 1.2 is not signed off, and no commit is named as its release. The
slice's whole sign-off run says SIGNOFF PASS. The top's passes every check
but ``frozen``, which the sign-off command cannot run when the final layout
equals its start, and the two goals that it measures. These stand in
signoff/pending with the reason, and a byte comparison of the top's DEF and
netlist with release 1.1's stands in for them. One ``make signoff`` in a
clean clone of commit 9abbc20 passed every other part, the slice's run at
``--release`` and the hand-off included (runs/release12.rst, section
Release run).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2
   * - Power
     - Slice 18.71 mW on the workload, 3.81 mW outside the memories
       (release 1.1: 25.76 and 4.41 mW); top 166.45 mW (222.83 mW). Of the
       slice's 6.97 mW saving, 6.45 mW is the memory model's clock pin,
       which the model charges at every edge; it is the model's figure,
       and the 4 mW estimate of a memory does not move.
   * - Layout
     - Slice LEF equal to release 1.0's; 27,192 cells; the top's DEF and
       netlist equal release 1.1's, GDS with the new slice
   * - Scan
     - Chain lengths and polarity unchanged; release 1.1's scan table
       stands. The memories are clocked during shift and lose their
       contents, as before.
   * - Timing
     - Slice setup +26.2 ps and hold +9.3 ps; top +37.5 and +6.1 ps; flat
       setup +28.6 ps and hold +6.3 ps; closest slice budget +14.1 ps; skew
       across levels 54.1 ps at SS
   * - Views
     - ``make pwr1-handoff`` writes the package of release 1.2 in
       build/handoff_pwr1, with new slice Liberty and power and the
       unchanged abstract
   * - Open
     - The top's frozen check and goals ``cells_moved`` and
       ``nets_rerouted`` (the command's); slice mutants 15, 22 and 30 and
       top mutant 15; the testbench's apb_reset race (runs/release12.rst)
   * - Not checked
     - As for release 1.1, and a memory's real power with its clock gated

Release 1.1
-----------

Release 1.1 of Pipestone-AVC is commit 13ec0eb. It adds ``CTRL[1]``
(``COUNT_HOLD``), which stops all eight counters together so that one
consistent set can be read, and raises the revision in ``ID`` to
0x41564302. The slice is release 1.0's. The top is a functional ECO of the
routed top of release 1.0 (run T19): the RTL, model and testbench changes
are patches in eco/ on the frozen sources, and the ECO stages copy the
changed cones into T19's database, place the new cells without moving any
cell, stitch the three new flops into their scan chains and route the
touched nets again (runs/top_eco.rst).

One ``make signoff`` in a clean clone of commit 13ec0eb, with an empty build
folder, rebuilt the slice and release 1.0's top from the frozen RTL, made
the ECO to GDS, and ran the sign-off command at the release bars on the
slice and on the ECO's top, the project's checks and the hand-off of the
ECO's top. Every part passed in 1 hour 54 minutes, and both runs say SIGNOFF
PASS at ``--release`` (runs/top_eco.rst, section "Release run"). Release
1.0's top was rebuilt in that run but not signed off again; its own release
run signed it off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1
   * - Registers
     - ``CTRL[1]`` ``COUNT_HOLD``; ``ID`` 0x41564302; a counter read after a
       configuration write waits until the core has loaded it
   * - Layout
     - 49 cells added, 32 removed, 1 resized, 0 moved, 195 nets rerouted
   * - Scan
     - Chain 8 has 6,726 flops and chain 9 has 163, both still inverting
   * - Timing
     - Top setup +37.5 ps at SS and hold +6.1 ps at FF; flat setup
       +21.4 ps and hold +6.3 ps; closest slice budget +11.5 ps
   * - Function
     - Bench of 12 runs, 2.000 checks a cycle; the hold takes effect 45
       ``clk`` edges (at most 40.9 ns) after the write; ECO mutants 29 of 30
       and 20 of 20 in control
   * - Hand-off
     - ``make eco-handoff`` writes the package of release 1.1 in
       build/handoff_eco1; the release run built and checked it
   * - Open
     - ECO mutant 13 and the slice's mutants 15, 23, 24 and 28; hand-off SDC
       offsets of 1.06 ps (top) and 1.07 ps (slice shift), listed with a
       1.2 ps bound
   * - Not checked
     - The top's DRC windows that no run drew (three draws of 370 of
       1,848), and release 1.0's unchecked items below

Release 1.0
-----------

Release 1.0 of Pipestone-AVC is commit 6f7ba2b. It delivers the
access-vector cache as a signed-off hard macro in ASAP7 at 1.1 GHz: eight
copies of the hardened slice ``avc_slice`` in four mirrored pairs around
the spine of ``avc_top``. The RTL is the one frozen at commit 8ef8d7b, and
the layouts are those of the routed runs S15 (slice) and T19 (top).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Content
   * - RTL and model
     - Both levels in rtl/, and the reference model that the testbench
       checks against in model/
   * - Testbenches
     - The top-level testbench (twelve runs), the slice testbench (two
       runs), the four-state reset bench and the scan shift simulation
   * - Constraints
     - The ``func`` and ``shift`` modes of both levels in constraints/
   * - Layout flow
     - The scripts in flow/ that rebuild the routed slice and top from the
       RTL
   * - Sign-off
     - The configuration and locked limits of each level in signoff/
   * - Hand-off
     - ``make handoff`` writes, for both levels, GDS, LEF, Liberty at SS,
       TT and FF, the routed netlist, SPEF, resolved SDC of both modes, the
       pin plan, the slice port budgets, and for the top the supply pads,
       flat timing by path class and clock skew, each folder with a
       MANIFEST. The integration notes describe every file.
   * - Documents
     - The specification, the interface, the integration notes, the design
       review and the protocol model check in doc/, and the run records in
       runs/

Build and checks
~~~~~~~~~~~~~~~~

The release was built by one ``make signoff`` in a clean clone of commit
6f7ba2b with an empty build folder, in 2 hours 10 minutes. It rebuilt both levels
from the RTL to GDS, ran the sign-off command at the release bars on each
level with the locked limits compared, and ran the project's own checks and
the hand-off. Every part passed, and the routed netlists and DEFs equal
those of S15 and T19.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Result
   * - Slice sign-off
     - SIGNOFF PASS at ``--release``, 29 checks, setup +28.5 ps at SS, hold
       +9.5 ps at FF, IR drop 0.371%, mutants 26 of 30
   * - Top sign-off
     - SIGNOFF PASS at ``--release``, 30 checks with the level check, setup
       +58.0 ps, hold +5.7 ps, IR drop 1.130%, 222.8 mW, mutants 28 of 30
   * - Flat timing
     - Setup +21.4 ps at SS and hold +6.2 ps at FF in ``func``, ``shift``
       met, the pass-through exactly two cycles on all 576 bits
   * - Slice budgets, skew
     - Met in all eight placements (closest +0.5 ps); skew across levels
       57.2 ps at SS and 30.4 ps at FF
   * - Design targets
     - Slice utilization 54.13% routed, SLVT 1.9% (slice) and 5.5% (top)
   * - Scan and reset
     - Shift through all ten chains; no control output unknown after reset,
       on the RTL and the netlist
   * - Hand-off
     - Both folders pass their check, which fails on each of 20 damaged
       copies; the resolved SDC give the project's slack within 1 ps, but
       for the slice's ``shift`` mode (1.07 ps)

The record of the run, with the report lines that decide, is in the
sign-off run record, section "Release 1.0".

Limits
~~~~~~

* No item is pending in signoff/pending.
* Mutants 15, 23, 24 and 28 of the slice's draw and 12 and 21 of the top's
  survive the release bars, which count each level's design bench alone.
  23 is equivalent, and 15, 24, 12 and 21 change nothing that the
  specification fixes at the ports. 28 does change such an outcome at the
  slice's ports. When channel 1's request is the older of a same-set pair,
  ``miss_entry`` names lane 0's entry, where the specification (section
  "Merge buffer") gives the older lane's. The slice testbench catches it in
  its ``ownership`` run, as the slice's mutant check with every bench shows
  (sign-off run record, section "Slice mutant 28 at the slice's ports").
* The sign-off command checks DRC on sampled windows: 36 of 169 at the slice
  and 370 of 1,848 at the top in the release run. Runs with other seeds
  checked more, and windows that no run drew are unchecked.
* The SRAM has a typical timing view only, derated by 10% at every corner.
* Power and IR drop use activity from a simulation without cell delays, so
  glitch power is left out, and an estimate of 4 mW for each SRAM.
* Capture at speed in scan mode is not timed.
* The smallest margins (slice budget +0.5 ps, hold +5.7 ps at the top) are
  met, and their paths and remedies are in the margins record.
