# Pipestone-AVC

Pipestone-AVC is the access-vector cache of a CXL fabric-attached memory device. Every request to
shared memory carries a source port and a segment, and the block permits it only if the segment's
permission bitmap allows it. It caches the bitmaps in 64-bit chunks and checks two requests a cycle
at 1.1 GHz in ASAP7. The design has two levels: eight copies of one hardened slice (`avc_slice`,
three 256x128 SRAMs each) in four mirrored pairs around a spine, under the top `avc_top`.

![The routed top: eight slices in four mirrored pairs around the spine](doc/images/avc_top_routed.png)

## Targets and results

The layout figures come from the sign-off runs of the routed slice and top built from the RTL of
commit 8ef8d7b (slice) and 27c1b6a (top), the bench figures from `make bench` on the same RTL.
The records are in runs/.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2.0 checks a cycle, 2.2 G checks/s | 2.000 a cycle, 2.200 G/s | bench, workload run |
| one hot chunk on both channels | 2.0 checks a cycle | 2.000 | bench, hot_chunk run |
| hit latency | 12 cycles at most | 9 (rsp_valid at 8) | bench, latency run |
| full-range shootdown | 600 cycles at most | 529 | bench, shootdown run |
| clock at SS, slice | 909 ps | setup +23.5 ps, hold at FF +5.8 ps | slice sign-off |
| clock at SS, top | 909 ps | setup +19.0 ps, hold at FF +8.8 ps, both modes at every corner | top sign-off, slack check after the shift constraint fix |
| flat timing, both levels | setup and hold met | func SS setup -2.6 ps (scan_out[1]), hold +8.8 ps at FF | `make flat-timing` |
| pass-through latency | exactly 2 cycles | 2 stages on all 576 bits | `make flat-timing` |
| clock skew across levels | 100 ps | 56.2 ps at SS, 28.4 ps at FF | `make clock-skew` |
| slice utilization | 53% | 52.78% placed, 54.07% routed | slice flow reports |
| SLVT share | 28% of cells at most | slice 3.8%, top 6.5% | `make design-targets` |
| IR drop | 0.5% slice, 2.5% top | 0.475%, 1.10% | sign-off ir |
| slice size | about 26,000 cells | 23,533 after synthesis (MERGE_ENTRIES 24), 27,358 routed | slice sign-off |
| top size | about 15,000 cells | 16,361 after synthesis, 26,277 routed | top sign-off |
| outline | about 1.7 to 1 | top 326.160 x 557.820 um (1.71), slice 127.872 x 128.520 um | layout |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | top sign-off |
| mutants | 85% of 30, 70% of 20 in control | top 83%, 85%; slice 60%, 80% | sign-off mutants |

**The design is not signed off.** Neither level gives SIGNOFF PASS yet. Every open item stands in
signoff/pending with its figure and cause: the mutants that the bench does not catch (the top's
whole run passed every other check but DRC, whose M9 bump pads were then redrawn in legal widths,
and the shift timing, since fixed in the constraints), the run record, the slice budget misses on
three interfaces and one flat-timing path at a scan output. The RTL is not frozen.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): the sign-off command's lock, design, bench and mutant checks at both levels, the slice flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels and the floorplan checks |
| `make bench` | every testbench run in Verilator, as the sign-off command runs them |
| `make slice-place`, `make top-place` | synthesis to placement of one level |
| `make slice-gds`, `make top-gds` | the routed level and its GDS |
| `make signoff` | both levels from the RTL to GDS, the sign-off command at each level and the project's own checks |
| `make model` | the protocol models in Murphi (outside CI) |

The sign-off command `signoff` is the project's sign-off, configured in signoff/ for each level. The
tools that the flow calls, their versions and what each step uses are in tools/README.rst. The
documents are in doc/: the specification, the interface, the integration notes, the design review
and the protocol model check.
