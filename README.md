# Pipestone-AVC

Pipestone-AVC is the access-vector cache of a CXL fabric-attached memory device. Every request to
shared memory carries a source port and a segment, and the block permits it only if the segment's
permission bitmap allows it. It caches the bitmaps in 64-bit chunks and checks two requests a cycle
at 1.1 GHz in ASAP7. The design has two levels: eight copies of one hardened slice (`avc_slice`,
three 256x128 SRAMs each) in four mirrored pairs around a spine, under the top `avc_top`.

![The routed top: eight slices in four mirrored pairs around the spine](doc/images/avc_top_routed.png)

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
package with its checks. signoff/pending is empty, so no item is pending.

**Open:** mutants that no test catches, slice 15, 23, 24 and 28 and top 12 and 21 (both levels pass
their bars, slice 26 of 30 and top 28 of 30; runs/signoff_runs.rst gives the reason for each); the
hand-off SDC of the slice's shift mode differs from the project's constraints by up to 1.07 ps, over
the 1 ps aimed at (doc/integration.rst). **Not checked by any run:** DRC windows that no run drew
(the sign-off command checks a sample: 36 of 169 slice windows and 370 of 1,848 top windows a run,
with more seeds in runs/signoff_runs.rst), SRAM timing beyond the typical-only view (derated 10%
at every corner), glitch power (the activity comes from a run without cell delays, and SRAM power
rests on a 4 mW estimate), and capture at speed in scan.

## Targets and results

Every figure comes from the release run unless its source names another. "Slice run" and "top run"
are the two whole sign-off runs inside it; "bench" is the top-level testbench as they ran it.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2.0 checks a cycle, 2.2 G checks/s | 2.000 a cycle, 2.200 G/s | top run, bench, workload run |
| one hot chunk on both channels | 2.0 checks a cycle | 2.000 | top run, bench, hot_chunk run |
| hit latency | 12 cycles at most | 9 (rsp_valid at 8) | top run, bench, latency run |
| full-range shootdown | 600 cycles at most | 529 | top run, bench, shootdown run |
| clock at SS, slice | 909 ps | setup +28.5 ps, hold at FF +9.5 ps, both modes at every corner | slice run |
| clock at SS, top | 909 ps | setup +58.0 ps, hold at FF +5.7 ps, both modes at every corner | top run |
| flat timing, both levels | setup and hold met | func setup +21.4 ps at SS, hold +6.2 ps at FF; shift met | release run, `make flat-timing` |
| slice port budgets | met in all eight placements | closest +0.5 ps (inject_cfg at u_slice1) | release run, `make slice-budgets` |
| pass-through latency | exactly 2 cycles | 2 stages on all 576 bits | release run, `make flat-timing` |
| clock skew across levels | 100 ps | 57.2 ps at SS, 30.4 ps at FF | release run, `make clock-skew` |
| slice utilization | 53% | 52.85% placed, 54.13% routed | release run, slice flow report (placed) and `make design-targets` (routed) |
| SLVT share | 28% of cells at most | slice 1.9%, top 5.5% | release run, `make design-targets` |
| IR drop | 0.5% slice, 2.5% top | 0.371%, 1.130% | slice run, top run |
| slice size | about 26,000 cells | 23,783 after synthesis (MERGE_ENTRIES 24), 27,750 routed | slice run |
| top size | about 15,000 cells | 16,364 after synthesis, 26,636 routed | top run |
| outline | about 1.7 to 1; lock: slice 16,435 um2, top 181,939 um2 | top 326.160 x 557.820 um (1.71), slice 127.872 x 128.520 um | slice run, top run (goals) |
| coverage | 90% of lines and branches | 100% lines at both levels, branches 99.2% (slice), 99.3% (top) | slice run, top run |
| mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 (87%) and 19 of 20 in control, top 28 of 30 (93%) and 20 of 20, with each level's design bench alone | slice run, top run |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the slice flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels and the floorplan checks |
| `make bench` | every run of the top-level testbench in Verilator, as the sign-off command runs them |
| `make bench-slice` | the runs of the slice's own testbench |
| `make slice-place`, `make top-place` | synthesis to placement of one level |
| `make slice-gds`, `make top-gds` | the routed level and its GDS |
| `make signoff` | the release run: both levels from the RTL to GDS, a whole sign-off run at the release bars at each level, the project's own checks (flat timing, slice budgets, skew, design targets, scan shift, four-state reset) and the hand-off with its checks; `SIGNOFF_BARS=--record` runs the levels without the release bars and renews runs/signoff.csv |
| `make handoff` | the hand-off package of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, resolved SDC, pin plan and supply pads, slice port budgets, flat timing by path class, clock skew, MANIFEST), held to one another by a check that `make handoff-selftest` sees fail on 20 damaged copies |
| `make handoff-sdc-check` | the resolved SDC against the project's constraints in fresh timing sessions at SS and FF; `make handoff-sdc-selftest` sees it fail on bad inputs |
| `make margin-paths` | the paths behind the smallest timing margins (a report, runs/margins.rst) |
| `make slice-paths` | the read-modify-write, walk and fill paths of the routed slice at SS |
| `make model` | the protocol models in Murphi (outside CI) |

The sign-off command `signoff` is the project's sign-off, configured in signoff/ for each level. The
tools that the flow calls, their versions and what each step uses are in tools/README.rst. The
documents are in doc/: the specification, the interface, the integration notes, the design review
and the protocol model check.
