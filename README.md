# Pipestone-AVC

Pipestone-AVC is the access-vector cache of a CXL fabric-attached memory device. Every request to
shared memory carries a source port and a segment, and the block permits it only if the segment's
permission bitmap allows it. It caches the bitmaps in 64-bit chunks and checks two requests a cycle
at 1.1 GHz in ASAP7. The design has two levels: eight copies of one hardened slice (`avc_slice`,
three 256x128 SRAMs each) in four mirrored pairs around a spine, under the top `avc_top`.

![The routed top: eight slices in four mirrored pairs around the spine](doc/images/avc_top_routed.png)

## Targets and results

The RTL is frozen at commit 8ef8d7b. The layout figures come from the routed slice of run S15 and
the routed top of run T19 (runs/), and from the whole sign-off runs on them. `make signoff` rebuilt
both layouts from a clean clone of commit 2f26ebc, byte for byte as in those runs but for GDS header
dates, and ran both whole sign-off runs and the project's own checks on them (runs/signoff_runs.rst).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2.0 checks a cycle, 2.2 G checks/s | 2.000 a cycle, 2.200 G/s | bench, workload run |
| one hot chunk on both channels | 2.0 checks a cycle | 2.000 | bench, hot_chunk run |
| hit latency | 12 cycles at most | 9 (rsp_valid at 8) | bench, latency run |
| full-range shootdown | 600 cycles at most | 529 | bench, shootdown run |
| clock at SS, slice | 909 ps | setup +28.5 ps, hold at FF +9.5 ps, both modes at every corner | slice sign-off |
| clock at SS, top | 909 ps | setup +58.0 ps, hold at FF +5.7 ps, both modes at every corner | top sign-off |
| flat timing, both levels | setup and hold met | func setup +21.4 ps at SS, hold +6.2 ps at FF; shift met | `make flat-timing` |
| slice port budgets | met in all eight placements | closest +0.5 ps (inject_cfg at u_slice1) | `make slice-budgets` |
| pass-through latency | exactly 2 cycles | 2 stages on all 576 bits | `make flat-timing` |
| clock skew across levels | 100 ps | 57.2 ps at SS, 30.4 ps at FF | `make clock-skew` |
| slice utilization | 53% | 52.85% placed, 54.13% routed | slice flow reports |
| SLVT share | 28% of cells at most | slice 1.9%, top 5.5% | `make design-targets` |
| IR drop | 0.5% slice, 2.5% top | 0.371%, 1.130% | sign-off ir |
| slice size | about 26,000 cells | 23,783 after synthesis (MERGE_ENTRIES 24), 27,750 routed | slice sign-off |
| top size | about 15,000 cells | 16,364 after synthesis, 26,636 routed | top sign-off |
| outline | about 1.7 to 1 | top 326.160 x 557.820 um (1.71), slice 127.872 x 128.520 um | layout |
| coverage | 90% of lines and branches | 100% lines at both levels, branches 99.2% (slice), 99.3% (top) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | top 93% and 100%; slice 87% and 95% with the slice bench, 83% and 95% with the top-level bench alone | sign-off mutants |

**Both levels are signed off.** The whole runs that `make signoff` made say SIGNOFF PASS at the
slice (26 checks pass, the rest not applicable) and at the top (29 checks pass, the level check among
them), with nothing pending. The slice reaches its mutant bar only with its own testbench
(tb/avc_slice_tb.sv), which the sign-off command counts as an extra bench and leaves out at a
release. At `--release` the top says SIGNOFF PASS (30 checks), and the slice fails at the mutant bar
alone: the top-level bench, which is the slice's own because the specification takes the power
activity from its workload, catches 25 of the slice's 30 mutants (83.3%, 85% needed). The survivors
of both draws, why no test reaches them, and the release runs are in runs/signoff_runs.rst.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the slice flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels and the floorplan checks |
| `make bench` | every run of the top-level testbench in Verilator, as the sign-off command runs them |
| `make bench-slice` | the runs of the slice's own testbench |
| `make slice-place`, `make top-place` | synthesis to placement of one level |
| `make slice-gds`, `make top-gds` | the routed level and its GDS |
| `make signoff` | both levels from the RTL to GDS, a whole sign-off run at each level that renews runs/signoff.csv, and the project's own checks (flat timing, slice budgets, skew, design targets, scan shift, four-state reset, hand-off views) |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, SDC of each mode), held to one another by a check that `make handoff-selftest` sees fail on damaged copies |
| `make slice-paths` | the read-modify-write, walk and fill paths of the routed slice at SS |
| `make model` | the protocol models in Murphi (outside CI) |

The sign-off command `signoff` is the project's sign-off, configured in signoff/ for each level. The
tools that the flow calls, their versions and what each step uses are in tools/README.rst. The
documents are in doc/: the specification, the interface, the integration notes, the design review
and the protocol model check.
