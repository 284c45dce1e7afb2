# Pipestone-AVC

Pipestone-AVC is the access-vector cache of a CXL fabric-attached memory device. Every request to
shared memory carries a source port and a segment, and the block permits it only if the segment's
permission bitmap allows it. It caches the bitmaps in 64-bit chunks and checks two requests a cycle
at 1.1 GHz in ASAP7. The design has two levels: eight copies of one hardened slice (`avc_slice`,
three 256x128 SRAMs each) in four mirrored pairs around a spine, under the top `avc_top`.

![The routed top: eight slices in four mirrored pairs around the spine](doc/images/avc_top_routed.png)

## Release 1.4

Release 1.4 repairs one defect that tests at the block's ports found in release 1.3, and adds
nothing else. Each slice's merge buffer answers its ready requests in round-robin order of its
entries, so a request whose chunk has returned has at most `MERGE_ENTRIES` - 1 answers of its slice
ahead of it, and installs its filled chunks in the same kind of order (specification, sections
Merge buffer and Fill install). Release 1.3 answered the lowest ready entry first, and under a
steady load a request could wait for as long as the load lasted. The RTL change and the new runs
are patches in fix2/, which make applies after those of releases 1.1 to 1.3 (`make fix2-src`).
`make fix2-tests` runs the new answer_fairness runs of the top and slice testbenches on release
1.3's RTL, where they fail, and on release 1.4's, where they pass. `make fix2-install-order` holds
the install order to its bound with a monitor in every merge buffer and fails on release 1.3's RTL.

The slice is hardened again with release 1.2's flow in build/avc_slice_fix2, with its memory clock
gates kept at the leaf level of the tree, and its LEF equals release 1.0's. Release 1.3's routed top
takes it in all eight places with nothing to repair, so the top's DEF and netlist are release
1.3's (`make top-fix2-compare`). That top is release 1.3's functional ECO of release 1.2's top,
which is release 1.1's ECO of release 1.0's top, so the scripts and patches of every earlier ECO
are still part of the build and none was retired. The runs are in runs/release14.rst.

![The routed release 1.4 slice](doc/images/avc_slice_fix2_routed.png)

Release 1.4 is commit d4c67bf. One `make signoff` in a clean clone of that commit, with an empty
build folder (runs/release14.rst, section "Release run"), rebuilt releases 1.0 to 1.3 and held
them to their routed files, hardened the release 1.4 slice, took release 1.3's top with it to
GDS, ran the sign-off command at the release bars on both levels with the locked limits compared,
and ran the project's checks and the hand-off. Every part passed in 1 hour 34 minutes, and both
the slice (`avc_slice-fix2`, 30 checks) and the top (`avc_top-fix2`, 31 checks) say **SIGNOFF
PASS** at `--release`, their figures equal to those of the recorded runs. The layouts came out
byte for byte as the working checkout's, and the clone was left unchanged, pictures included.

**Signed off:** every check of the sign-off command at both levels, among them the top's `frozen`
against release 1.2's top (the start of the ECO that the top still is), `levels` and all eight
goals, and the slice's `frozen` against release 1.0's slice and its power goal; the new runs
against both releases (`make fix2-tests`); the install order check; flat timing across both
levels; the slice budgets in all eight placements, judged before and after the top's run; clock
skew across levels; the design targets; scan shift through the slice's four and the top's ten
chains against release 1.4's table; the four-state reset check on RTL and netlist; the memory
gate check; the gate enable paths; and the hand-off package with its checks. A second DRC draw on
the top's GDS (`--only drc --seed 2`) passed on 370 other windows.

**Open and listed:** the top's hand-off constraints differ from the project's by up to 1.34 ps at
SS in both modes, as in release 1.3, listed with a bound of 1.4 ps (the slice's are within 1 ps
again). Mutants that the design benches do not catch: the slice's 15 (`install_upper[0]` stuck at
0, which only reorders installs), 22 (as in releases 1.2 and 1.3) and 25 (a parked-entry term of
the owner release inverted for one entry, caught by the merge run in release 1.3's draw) and
control 99, and the top's 15 (as in release 1.3). The second-look choice keeps its lowest-index
priority, bounded by the reading in runs/release14.rst and measured by no run. The locked
testbench's apb_reset race and its APB reset runs stay as in release 1.3. Release 1.2 stays
unsigned (signoff/pending). **Not checked by any run:** as for release 1.2.

| target | specification | release 1.4 | source | release 1.3 |
|---|---|---|---|---|
| clock at SS, slice | 909 ps | setup +22.2 ps, hold at FF +7.7 ps | slice run | +28.5 ps, +6.7 ps |
| clock at SS, top | 909 ps | setup +36.8 ps, hold at FF +7.3 ps | top run | +36.8 ps, +7.3 ps |
| flat timing | setup and hold met | setup +30.8 ps at SS, hold +7.2 ps at FF | `make fix2-flat-timing` | +24.7 ps, +7.2 ps |
| slice port budgets | met in all eight placements | closest +15.4 ps (hold, miss_entry at u_slice4); setup +23.8 ps (fill_data at u_slice6) | `make fix2-slice-budgets` | +10.6 ps; +20.4 ps |
| clock skew across levels | 100 ps | 55.9 ps at SS, 30.4 ps at FF | `make fix2-clock-skew` | 54.3, 30.8 ps |
| IR drop | 0.5% slice, 2.5% top | 0.289%, 0.821% | slice run, top run | 0.230%, 0.826% |
| slice power outside the memories | at most 3.97 mW | 3.80 mW | slice run, goals | 3.91 mW |
| top power on the workload | at most 219.3 mW | 166.46 mW | top run, goals | 167.28 mW |
| slice abstract | release 1.0's LEF | equal byte for byte, frozen passes | `make slice-fix2-lef-check`, slice run | same |
| top | no cell moved, clock tree kept, at most 565 nets rerouted | DEF and netlist equal release 1.3's; against release 1.2's top 184 cells added, 67 removed, 12 resized, 0 moved, 431 nets rerouted (release 1.3's ECO) | `make top-fix2-compare`, top run, frozen and goals | 0 moved, 431 rerouted |
| slice utilization | 53% | 54.10% routed | `make fix2-design-targets` | 54.00% |
| mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice run, top run | same |
| coverage | 90% of lines and branches | 100% lines, branches 99.2% and 99.3% | slice run, top run | 100%, 99.2% and 99.3% |

Throughput (2.000 checks a cycle), hit latency (9 cycles), shootdown (529 cycles), pass-through (2
stages on all 576 bits) and the counter hold latency (45 edges) are release 1.3's figures again,
measured in the same runs. The scan chains are longer: 5,642 flops in chains 0 to 7, 52,032 in
all, with every polarity kept.

## Release 1.3

Release 1.3 repairs four defects that tests at the block's ports found in releases 1.0 to 1.2, and
adds nothing else. After an APB reset alone the core keeps the table base that its accepted
requests were accepted under until a copy that sets `TABLE_VALID` arrives. Each slice sends its
waiting fetches in round-robin order of its merge entries (specification, section Merge buffer).
`STATUS[3]` reads 1 from every core reset, the shortest included, until the initialization walk
ends, and a counter read that starts or waits in that time completes with `apb_pslverr` and data 0.
A fetch return with no fetch request transfer outstanding is dropped. The RTL changes and one new
testbench run for each defect are patches in fix1/, which make applies after those of releases
1.1 and 1.2 (`make fix1-src`). `make fix1-tests` runs each new run on release 1.2's RTL, where it
fails with its own message, and on release 1.3's, where it passes.

The slice is hardened again with release 1.2's flow in build/avc_slice_fix1, and its LEF equals
release 1.0's. The top's repairs are a functional ECO of release 1.2's routed top in
build/avc_top_fix1, made by release 1.1's ECO stages: 184 cells added (151 by the patch, one scan
inverter and 32 buffers of the repair), 67 dead gates removed, 12 resized, none moved and 431 nets
rerouted. The scripts and patches of releases 1.1 and 1.2 stay part of that build, because each
release starts from the layout of the one before. The runs are in runs/release13.rst.

![The release 1.3 ECO's new cells on the routed top](doc/images/avc_top_fix1_cells.png)

Release 1.3 is commit a78a740. One `make signoff` in a clean clone of that commit, with an empty
build folder (runs/release13.rst, section "Release run"), rebuilt releases 1.0 to 1.2 and held
them to their routed files, hardened the release 1.3 slice, made the top's ECO to GDS, ran the
sign-off command at the release bars on both levels with the locked limits compared, and ran the
project's checks and the hand-off. Every part passed in 1 hour 19 minutes, and both the slice
(`avc_slice-fix1`, 30 checks) and the top (`avc_top-fix1`, 31 checks) say **SIGNOFF PASS** at
`--release`, their figures equal to those of the recorded runs. The layouts came out byte for byte
as the working checkout's, and the clone was left unchanged, pictures included.

**Signed off:** every check of the sign-off command at both levels, among them the top's `frozen`
against release 1.2's top, `levels` and all eight goals, and the slice's `frozen` against release
1.0's slice and its power goal; the new runs against both releases (`make fix1-tests`); flat timing
across both levels; the slice budgets in all eight placements, judged before and after the top's
run; clock skew across levels; the design targets; scan shift through the slice's four and the
top's ten chains against release 1.3's table; the four-state reset check on RTL and netlist; the
memory gate check; the gate enable paths; and the hand-off package with its checks. A second DRC
draw on the top's GDS (`--only drc --seed 2`) passed on 370 other windows.

**Open and listed:** the hand-off's resolved constraints differ from the project's by up to 1.34 ps
at the top (SS, both modes) and 1.08 ps in the slice's func mode, because no one register's clock
arrival matches the sign-off procedure's pick within 1 ps at every corner; they are listed with
bounds of 1.4 and 1.2 ps. Mutants that the design benches do not catch: the slice's 15, 22 and 30
and control 99, as in release 1.2, and the top's 15 (`walk_active` stuck at 0 where
`u_slice1` starts an install). The locked testbench's apb_reset run still
releases `apb_presetn` on an `apb_pclk` edge (runs/release12.rst), and its APB reset runs still let
the scoreboard accept fetches from base 0; the new apb_reset_base run holds the repaired rule.
Release 1.2 stays unsigned: its top equals release 1.1's, and the sign-off command's frozen check
still refuses such a top (signoff/pending). **Not checked by any run:** as for release 1.2.

| target | specification | release 1.3 | source | release 1.2 |
|---|---|---|---|---|
| clock at SS, slice | 909 ps | setup +28.5 ps, hold at FF +6.7 ps | slice run | +26.2 ps, +9.3 ps |
| clock at SS, top | 909 ps | setup +36.8 ps, hold at FF +7.3 ps | top run | +37.5 ps, +6.1 ps |
| flat timing | setup and hold met | setup +24.7 ps at SS, hold +7.2 ps at FF | `make fix1-flat-timing` | +28.6 ps, +6.3 ps |
| slice port budgets | met in all eight placements | closest +10.6 ps (hold, miss_entry at u_slice4); setup +20.4 ps (inject_cfg at u_slice1) | `make fix1-slice-budgets` | +14.1 ps; +37.2 ps |
| clock skew across levels | 100 ps | 54.3 ps at SS, 30.8 ps at FF | `make fix1-clock-skew` | 54.1, 27.3 ps |
| IR drop | 0.5% slice, 2.5% top | 0.230%, 0.826% | slice run, top run | 0.198%, 0.821% |
| slice power outside the memories | at most 3.97 mW | 3.91 mW | slice run, goals | 3.81 mW |
| top power on the workload | at most 219.3 mW | 167.28 mW | top run, goals | 166.45 mW |
| slice abstract | release 1.0's LEF | equal byte for byte, frozen passes | `make slice-fix1-lef-check`, slice run | same |
| top | no cell moved, clock tree kept, at most 565 nets rerouted | 0 moved, 431 rerouted, clock tree kept but for the 7 new flops | top run, frozen and goals | not measured |
| slice utilization | 53% | 54.00% routed | `make fix1-design-targets` | 53.91% |
| mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice run, top run | same |
| coverage | 90% of lines and branches | 100% lines, branches 99.2% and 99.3% | slice run, top run | same |

Throughput (2.000 checks a cycle), hit latency (9 cycles), shootdown (529 cycles), pass-through (2
stages on all 576 bits) and the counter hold latency (45 edges) are release 1.2's figures again,
measured in the same runs. The scan chains are longer: 5,594 flops in chains 0 to 7 and 6,733 in
chain 8, with every polarity kept.

## Release 1.2

Release 1.2 lowers the slice's power without changing what any port or register shows. Each SRAM
wrapper gates its macro's clock on an enable formed from register outputs, and the data registers
of the lane pipeline and of the install operands load behind clock gates on their stages' valid
(specification, section Slice clock gating from release 1.2). The changes are patches in pwr1/ that
make applies, after release 1.1's, to a copy of the frozen sources. The slice is hardened again in
build/avc_slice_pwr1 with release 1.0's floorplan, memory places, pin plan and grid and its own
clock-tree stage, which hangs each memory gate where release 1.0's memory buffer hung and sizes
the tree's leaf buffers for their loads, and its LEF equals release 1.0's. Release 1.1's routed top takes it in all eight
places with nothing to repair, so the top's DEF and netlist are release 1.1's. The runs are in
runs/release12.rst, and the power by part in runs/power_record.rst (release 1.1) and
runs/release12.rst (both).

![The routed release 1.2 slice](doc/images/avc_slice_pwr1_routed.png)

On the workload the slice draws 18.71 mW, of which 3.81 mW is outside the memories (target at most
3.97 mW, release 1.1 4.41 mW), and the top draws 166.45 mW (at most 219.3 mW). Most of the drop is
the memory model's, 6.45 mW a slice: the model charges 1.345 pJ at every edge of its clock pin, and
the gates stop that pin in about two thirds of the cycles, while the 4 mW estimate of a memory does
not move. The slice's own cells save 0.60 mW, 0.49 mW of it in flip-flops and 0.10 mW in clock
buffers, of which the leaf sizing gives 0.07 mW.

**Release 1.2 is not signed off.** The slice's whole sign-off run (`avc_slice-pwr1`) says **SIGNOFF
PASS** with 29 checks, among them `frozen` against release 1.0's slice and its power goal. The top's
whole run (`avc_top-pwr1`) passes 28 checks and ends SIGNOFF OPEN, because its frozen check cannot run: the command stops with
"frozen.start is the final layout itself", because the top's DEF equals release 1.1's routed DEF
byte for byte. The goals `cells_moved` and `nets_rerouted` are then not measured. These three items
stand in signoff/pending as the command's ('tool:'), and `make top-pwr1-compare` stands in for them
(DEF and netlist equal, so no cell added, moved or removed and no net rerouted; its self-test fails a
DEF with one cell moved). At `--release` an open item fails, so no `make signoff` of release 1.2 can
pass every part while the command refuses that comparison, and no commit is named as release 1.2.
One `make signoff` in a clean clone of commit 9abbc20 with an empty build folder (runs/release12.rst,
section "Release run", 2 hours 39 minutes) passed every part but the top's sign-off run. It rebuilt
S15, T19 and release 1.1's ECO with the routed files of release 1.1's release run, and the release
1.2 slice equal to the working checkout's. The slice said SIGNOFF PASS at `--release` (30 checks,
record 25 of 25), the top passed 29 checks at `--release` and failed only on the three open items,
and the project's checks and the hand-off of release 1.2 passed. The same run on 50c89f5, before
the clock tree's leaves were sized, had ended the same way.

**Passed in those runs:** every other check of the sign-off command at both levels, flat timing
across both levels, the slice budgets in all eight placements, clock skew across levels, the design
targets, scan shift of the slice and of the top's ten chains against release 1.1's table (the gates
add no flop), the four-state reset check on the patched RTL and on the routed top with ID
0x41564302, the memory gate check (`make pwr1-memory-gates`: every access kind of the testbench's
runs met a gated memory with its clock enabled), the enable paths of the gates (`make
slice-pwr1-gate-paths`, least +51.5 ps at SS) and the hand-off package of release 1.2 (`make
pwr1-handoff`) with its checks.

**Open:** the top's frozen check and its two goals, as above; the slice's mutants 15, 22
and 30 and the top's 15 of these draws, which the locked testbench does not catch (a second draw of
the slice catches 21 of 30 on release 1.2 and on release 1.1 alike); a fault of the locked testbench,
whose apb_reset run releases `apb_presetn` on an `apb_pclk` edge, so that it fails in the four-state
simulator and in Verilator with bench seed 17 (runs/release12.rst); the top's hand-off SDC differs
from the project's constraints by 1.06 ps at SS, as in release 1.1, listed with a 1.2 ps bound (the
release 1.2 slice's is within 1.0 ps). **Not checked by any run:** as for release 1.1, and the memory's real power
under clock gating, which the 4 mW estimate stands for.

| target | specification | release 1.2 | source | release 1.1 |
|---|---|---|---|---|
| slice power outside the memories | at most 3.97 mW | 3.81 mW | slice run, goals | 4.41 mW |
| slice power on the workload | reported | 18.71 mW, memory model 2.90 mW | slice run | 25.76 mW, 9.35 mW |
| top power on the workload | at most 219.3 mW | 166.45 mW | top run, goals | 222.83 mW |
| clock at SS, slice | 909 ps | setup +26.2 ps, hold at FF +9.3 ps | slice run | +28.5 ps, +9.5 ps |
| clock at SS, top | 909 ps | setup +37.5 ps, hold at FF +6.1 ps | top run | same |
| flat timing | setup and hold met | setup +28.6 ps at SS, hold +6.3 ps at FF | `make pwr1-flat-timing` | setup +21.4 ps |
| slice port budgets | met in all eight placements | closest +14.1 ps (hold, miss_key at u_slice4) | `make pwr1-slice-budgets` | +11.5 ps |
| clock skew across levels | 100 ps | 54.1 ps at SS, 27.3 ps at FF | `make pwr1-clock-skew` | 57.2, 30.4 ps |
| IR drop | 0.5% slice, 2.5% top | 0.198%, 0.821% | slice run, top run | 0.371%, 1.130% |
| slice abstract | release 1.0's LEF, pins, pin order and outline | LEF equal byte for byte, frozen passes | `make slice-pwr1-lef-check`, slice run | |
| top | no cell moved, clock tree kept, at most 565 nets rerouted | DEF and netlist equal to release 1.1's; the command's frozen check does not run | `make top-pwr1-compare` | |
| slice utilization | 53% | 53.91% routed | `make pwr1-design-targets` | 54.13% |
| mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice run, top run | slice 26 of 30 |
| coverage | 90% of lines and branches | 100% lines, branches 99.2% and 99.3% | slice run, top run | same |

Throughput (2.000 a cycle), hit latency (9 cycles), shootdown (529 cycles), pass-through (2 stages
on all 576 bits) and the counter hold latency (45 edges) are release 1.1's figures again, measured
in the same runs. The SLVT share is 1.5% in the slice (release 1.1 1.9%), 5.5% at the top and 1.9%
over both levels (`make pwr1-design-targets`).

## Release 1.1

Release 1.1 adds the counter hold (`CTRL[1]`, `COUNT_HOLD`) and reads 0x41564302 from `ID`. It is
made as a functional ECO of the routed top of release 1.0, with the slice unchanged: the RTL, model
and testbench changes are patches in eco/ that make applies to a copy of the frozen sources, and
`make eco-gds` runs the ECO stages on the database of T19 (runs/top_eco.rst). The ECO added 49
cells, removed 32, resized one in place and moved none, and routed 195 nets again (the goals are
at most 150 added, none moved and at most 565 nets). The picture shows the new cells highlighted
on the routed top.

![The ECO's new cells on the routed top of release 1.0](doc/images/avc_top_eco1_cells.png)

Release 1.1 is commit 13ec0eb. One `make signoff` in a clean clone of that commit, with an empty
build folder (the release run of release 1.1, runs/top_eco.rst, section "Release run"), rebuilt
the slice and release 1.0's top from the frozen RTL (commit 8ef8d7b), made the ECO on that top to
GDS, ran the sign-off command at the release bars on the slice and on the ECO's top with the
locked limits compared, and ran the project's own checks and the hand-off on the ECO's top. Every
part passed in 1 hour 54 minutes, and both the slice and the ECO's top (`avc_top-eco1`) say
**SIGNOFF PASS** at `--release`. The ECO's figures equal those of the recorded runs, and the
checkout was left unchanged, pictures included. The run rebuilt release 1.0's top as the ECO's
start but did not sign it off again (`SIGNOFF_RELEASE_1_0=1` would add about 80 minutes); release
1.0's own release run signed it off.

**Signed off:** every check of the sign-off command on the slice (29 checks) and on the ECO's top
(31 checks, among them `frozen` against release 1.0's top, `levels` and the ECO's goals), flat
timing across both levels, the slice port budgets in all eight placements (judged on the ECO's
extracted wires before its sign-off run and again after it), clock skew across levels, the design
targets, scan shift through all ten chains against release 1.1's scan table, the four-state reset
check on the patched RTL and on the ECO's routed netlist with ID 0x41564302, and the hand-off
package of release 1.1 (`make eco-handoff`) with its checks. signoff/pending held no row for release 1.1.

**Open:** mutants that the design benches do not catch: the slice's 15, 23, 24 and 28, as in
release 1.0 below, and mutant 13 of the ECO's draw (one bit of `op_tag` in u_slice1 inverted on a
hold path that no read sees; runs/top_eco.rst); the hand-off SDC of the ECO's top
differs from the project's constraints by up to 1.06 ps at SS in both modes, and the slice's
shift mode by up to 1.07 ps, each listed with a 1.2 ps bound (doc/integration.rst). **Not checked
by any run:** the top's DRC windows that no run drew (the release run drew 370 of 1,848; two more
seeds on the same GDS drew 370 each, runs/top_eco.rst), and release 1.0's unchecked items below,
which still hold.

## Release 1.0

Release 1.0 is commit 6f7ba2b. One `make signoff` in a clean clone of that commit, with an empty
build folder (the release run, runs/signoff_runs.rst, section "Release 1.0"), built both levels from
the frozen RTL (commit 8ef8d7b) to GDS in 2 hours 10 minutes, ran the sign-off command at the release bars on
each level with the locked limits compared, and ran the project's own checks and the hand-off. Every
part passed, and both levels say **SIGNOFF PASS** at `--release`. The layouts came out as those of
the routed runs S15 (slice) and T19 (top). The release notes are in doc/release_notes.rst.

**Signed off:** every check of the sign-off command at both levels (slice 29 checks, top
30 with the level check), the outline goals of the lock, flat timing across both levels,
the slice port budgets in all eight placements, clock skew across levels, the design targets, scan
shift through all ten chains, the four-state reset check on RTL and netlist, and the hand-off
package with its checks. signoff/pending held no row, so no item was pending.

**Open:** mutants that the top-level bench does not catch, slice 15, 23, 24 and 28 (the slice testbench catches 28; runs/signoff_runs.rst, section "Slice mutant 28 at the slice's ports") and top 12 and 21 (both levels pass
their bars, slice 26 of 30 and top 28 of 30; runs/signoff_runs.rst gives the reason for each); the
hand-off SDC of the slice's shift mode differs from the project's constraints by up to 1.07 ps, over
the 1 ps aimed at (doc/integration.rst). **Not checked by any run:** DRC windows that no run drew
(the sign-off command checks a sample: 36 of 169 slice windows and 370 of 1,848 top windows a run,
with more seeds in runs/signoff_runs.rst), SRAM timing beyond the typical-only view (derated 10%
at every corner), glitch power (the activity comes from a run without cell delays, and SRAM power
rests on a 4 mW estimate), and capture at speed in scan.

## Targets and results

The table gives release 1.1. Every figure comes from the release run of release 1.1 unless its
source names another. "Slice run" and "ECO run" are the two whole sign-off runs inside it; "bench"
is the top-level testbench of release 1.1 as the ECO run ran it. The last column gives release
1.0's figure (runs/signoff_runs.rst, section "Release 1.0") where it differs.

| target | specification | measured, release 1.1 | source | release 1.0 |
|---|---|---|---|---|
| throughput | 2.0 checks a cycle, 2.2 G checks/s | 2.000 a cycle, 2.200 G/s | ECO run, bench, workload run | same |
| one hot chunk on both channels | 2.0 checks a cycle | 2.000 | ECO run, bench, hot_chunk run | same |
| hit latency | 12 cycles at most | 9 (rsp_valid at 8) | ECO run, bench, latency run | same |
| full-range shootdown | 600 cycles at most | 529 | ECO run, bench, shootdown run | same |
| counter hold takes effect | within 4 `apb_pclk` and 4 `clk` cycles of the write's end (about 43.6 ns) | first event on the new side 45 `clk` edges after the write, 40.0 to 40.9 ns, setting and clearing | ECO run, bench, table_valid and core_reset runs | no hold |
| `ID` | 0x41564302 | 0x41564302 out of reset, RTL and routed netlist | release run, `make eco-reset-x-rtl eco-reset-x-netlist` | 0x41564301 |
| clock at SS, slice | 909 ps | setup +28.5 ps, hold at FF +9.5 ps, both modes at every corner | slice run | same |
| clock at SS, top | 909 ps | setup +37.5 ps, hold at FF +6.1 ps, both modes at every corner | ECO run | +58.0 ps, +5.7 ps |
| flat timing, both levels | setup and hold met | func setup +21.4 ps at SS, hold +6.3 ps at FF; shift met | release run, `make eco-flat-timing` | hold +6.2 ps |
| slice port budgets | met in all eight placements | closest +11.5 ps (hold, miss_entry at u_slice4); setup closest +27.9 ps (inject_cfg at u_slice1) | release run, `make eco-slice-budgets` | +0.5 ps (inject_cfg at u_slice1) |
| pass-through latency | exactly 2 cycles | 2 stages on all 576 bits | release run, `make eco-flat-timing` | same |
| clock skew across levels | 100 ps | 57.2 ps at SS, 30.4 ps at FF | release run, `make eco-clock-skew` | same |
| slice utilization | 53% | 52.85% placed, 54.13% routed | release run, slice flow report (placed) and `make eco-design-targets` (routed) | same |
| SLVT share | 28% of cells at most | slice 1.9%, top 5.5% | release run, `make eco-design-targets` | same |
| IR drop | 0.5% slice, 2.5% top | 0.371%, 1.130% | slice run, ECO run | same |
| slice size | about 26,000 cells | 23,783 after synthesis (MERGE_ENTRIES 24), 27,750 routed | slice run | same |
| top size | about 15,000 cells | 16,389 after synthesis, 26,653 routed | ECO run | 16,364 and 26,636 |
| outline | about 1.7 to 1; lock: slice 16,435 um2, top 181,939 um2 | top 326.160 x 557.820 um (1.71), slice 127.872 x 128.520 um | slice run, ECO run (goals, frozen) | same |
| ECO size | at most 150 cells added, none moved, at most 2% of the top's nets rerouted (565) | 49 added, 32 removed, 1 resized, 0 moved, 195 nets rerouted | ECO run (frozen, goals) | |
| ECO's slices | release 1.0's `avc_slice`: same LEF, GDS cell and placement | same in all eight instances | ECO run (frozen, macros, levels) | |
| coverage | 90% of lines and branches | 100% lines at both levels, branches 99.2% (slice), 99.3% (top) | slice run, ECO run | same |
| mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 (87%) and 19 of 20 in control, top 29 of 30 (97%) and 20 of 20, with each level's design bench alone | slice run, ECO run | top 28 of 30 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks at both levels of release 1.0 and of release 1.4, the new runs of releases 1.3 and 1.4 against the RTL of the release before and their own (`make fix1-tests fix2-tests`), the install order check with its self-test, the slice flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels and the floorplan checks. The function checks of releases 1.1 and 1.2 (`make ci-eco-function ci-pwr1-slice-function ci-pwr1-top-function`) left CI after commit 83e22c5, and those of release 1.3 (`make ci-fix1-slice-function ci-fix1-top-function`) after commit f71e783, where they last passed |
| `make bench` | every run of the top-level testbench in Verilator, as the sign-off command runs them; `BENCH_JSON=designs/avc_top_eco1.json` runs release 1.1's patched bench after `make eco-src` |
| `make bench-slice` | the runs of the slice's own testbench |
| `make slice-place`, `make top-place` | synthesis to placement of one level |
| `make slice-gds`, `make top-gds` | the routed level and its GDS |
| `make signoff` | the release run of release 1.4: release 1.0's slice and top, release 1.1's ECO, release 1.2's slice and top and release 1.3's slice and top to GDS, held to their routed files (`make rebuild-digests-13`), the release 1.4 slice to GDS with its LEF check, the new runs against both releases and the install order check, the memory gate check, a whole sign-off run at the release bars on the release 1.4 slice, the release 1.4 top to GDS with its comparison against release 1.3's and its whole sign-off run, the project's own checks on that top and the hand-off with its checks; `SIGNOFF_RELEASE=1.3`, `1.2` or `1.1` runs that release's release run instead, and `SIGNOFF_RELEASE_1_0=1` adds release 1.0's top sign-off and checks; `SIGNOFF_BARS=--record` runs the levels without the release bars and renews runs/signoff.csv |
| `make slice-fix2-gds`, `make top-fix2-gds` | release 1.4: the patched copy of the sources (`make fix2-src`: eco/, pwr1/, fix1/ and fix2/ patches in turn), the slice in build/avc_slice_fix2 and release 1.3's top with it in build/avc_top_fix2 to GDS; `make top-fix2-compare` holds that top's DEF and netlist to release 1.3's |
| `make fix2-tests`, `make fix2-install-order` | each run that release 1.4 adds, on release 1.3's RTL with the new testbench (it must fail) and on release 1.4's (it must pass); the install order of every merge buffer in both testbenches against its bound, and `fix2-install-order-selftest` on release 1.3's RTL |
| `make fix2-flat-timing`, `fix2-slice-budgets`, `fix2-clock-skew`, `fix2-design-targets`, `fix2-scan-shift`, `fix2-scan-shift-slice`, `fix2-reset-x-rtl`, `fix2-reset-x-netlist`, `fix2-memory-gates`, `slice-fix2-gate-paths`, `fix2-handoff` | the project's checks and the hand-off of release 1.4, from the sign-off outputs of both release 1.4 levels |
| `make slice-fix1-gds`, `make top-fix1-gds` | release 1.3: the patched copy of the sources (`make fix1-src`: eco/, pwr1/ and fix1/ patches in turn), the slice in build/avc_slice_fix1 and the top's ECO on release 1.2's routed top in build/avc_top_fix1 to GDS |
| `make fix1-tests` | each run that release 1.3 adds, on release 1.2's RTL with the new testbench (it must fail) and on release 1.3's (it must pass) |
| `make fix1-flat-timing`, `fix1-slice-budgets`, `fix1-clock-skew`, `fix1-design-targets`, `fix1-scan-shift`, `fix1-scan-shift-slice`, `fix1-reset-x-rtl`, `fix1-reset-x-netlist`, `fix1-memory-gates`, `slice-fix1-gate-paths`, `fix1-handoff` | the project's checks and the hand-off of release 1.3, from the sign-off outputs of both release 1.3 levels |
| `make slice-pwr1-gds`, `make top-pwr1-gds` | release 1.2: the patched copy of the sources (`make pwr1-src`), the slice in build/avc_slice_pwr1 and the top in build/avc_top_pwr1 to GDS |
| `make pwr1-flat-timing`, `pwr1-slice-budgets`, `pwr1-clock-skew`, `pwr1-design-targets`, `pwr1-scan-shift`, `pwr1-reset-x-rtl`, `pwr1-reset-x-netlist`, `pwr1-handoff` | the project's checks and the hand-off of release 1.2, from the sign-off outputs of both release 1.2 levels |
| `make pwr1-memory-gates` | the top-level testbench's runs with a monitor in each slice that fails an access with its memory's clock gated |
| `make power-record`, `make power-release12` | the power of sign-off runs by part, and release 1.2 against release 1.1 |
| `make eco-gds` | release 1.1: the patched copy of the sources (`eco/*.patch` on the frozen `rtl/`, `model/` and `tb/`), its synthesis, and the ECO stages on the routed top of release 1.0 (patch, placement, scan, routing, repair, fill) to GDS, each stage saved as a database in build/avc_top_eco |
| `make eco-flat-timing`, `eco-slice-budgets`, `eco-clock-skew`, `eco-design-targets` | the project's timing and target checks on the ECO's top, from its sign-off outputs |
| `make eco-scan-shift`, `eco-reset-x-rtl`, `eco-reset-x-netlist` | scan shift through every chain against the release 1.1 scan table, and the four-state reset check with the expected ID 0x41564302; `eco-scan-selftest` and `eco-reset-x-selftest` see them fail on bad inputs |
| `make eco-handoff` | the hand-off package of release 1.1 in build/handoff_eco1, built and checked as `make handoff` does |
| `make handoff` | release 1.0's hand-off package of both levels in build/handoff, to run after the sign-off command's runs on the slice and on release 1.0's top (at least `--only parasitics`, as `make signoff SIGNOFF_RELEASE_1_0=1` leaves them) and `make flat-timing slice-budgets clock-skew`, whose outputs it reads; without them it stops with a message naming the step (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, resolved SDC, pin plan and supply pads, slice port budgets, flat timing by path class, clock skew, MANIFEST), held to one another by a check that `make handoff-selftest` sees fail on 20 damaged copies |
| `make handoff-sdc-check` | the resolved SDC against the project's constraints in fresh timing sessions at SS and FF; `make handoff-sdc-selftest` sees it fail on bad inputs |
| `make margin-paths` | the paths behind the smallest timing margins (a report, runs/margins.rst) |
| `make slice-paths` | the read-modify-write, walk and fill paths of the routed slice at SS |
| `make model` | the protocol models in Murphi (outside CI) |

The sign-off command `signoff` is the project's sign-off, configured in signoff/ for each level. The
tools that the flow calls, their versions and what each step uses are in tools/README.rst. The
documents are in doc/: the specification, the interface, the integration notes, the design review
and the protocol model check.
