Pipestone-AVC design review
===========================

Before design work started, the plan was reviewed by engineers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
fixed as the table states, and a second review of the fixed plan found R12
to R14.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both channels stream one chunk, so every request reaches one slice
       and is looked up once a cycle, one check a cycle against two. A
       four-cycle credit loop with four credits also lost throughput on
       spread traffic.
     - high
     - The two oldest requests of a slice are looked up together when they
       share a set. Queue and credits are 16 per slice. The specification
       states that two requests to different sets of one slice take two
       cycles.
     - Runs workload and hot_chunk
   * - R2
     - The shootdown is accepted at the north port register and closes the
       ingress two cycles later, so up to four requests accepted after it
       go ahead of the barrier and can hit a revoked chunk. A second range
       could also be accepted during the walk.
     - high
     - The sequencer closes the ingress before it raises
       ``shootdown_ready``, which stays low until ``shootdown_done``.
     - Run shootdown_race
   * - R3
     - Four requests for one cold chunk arrive in consecutive cycles. Each
       sees no entry yet and owns a fetch, the first fill frees all four,
       and a later return lands on a reused entry. A request can also park
       on an entry whose fill has just answered and wait forever.
     - high
     - Park or own is decided where the entry is written, against live
       entries and older lookups in the pipeline. An owner is freed only by
       its own return, and a fill stays matchable until it is installed and
       has answered.
     - ``formal/avc_slice_pipe.m``, run merge
   * - R4
     - A fill returns just before the barrier and waits to install. The
       walk clears its set first, and the install then puts the revoked
       chunk back after ``shootdown_done``.
     - high
     - At the barrier every entry in the range that is not installed is
       stale. A fetch in flight is repeated, and a returned fill answers
       its requests and is never installed.
     - ``formal/avc_messages.m``, run shootdown_race
   * - R5
     - A core reset with a fetch outstanding lets its return be matched to
       the first new fetch, which installs one chunk's bitmap as another's.
       The core copy of ``TABLE_BASE`` also returns to 0 while the register
       still reads the programmed value.
     - high
     - The memory controller's fetch front end is reset with ``rst_n``.
       The core reloads its configuration before the request ports open.
     - Run core_reset
   * - R6
     - A hard-failed tag bit gives a correctable syndrome on every read, so
       scrub and second look repeat without end, and no shootdown can
       complete.
     - high
     - One second look at most. An error that is uncorrectable or still
       present then clears the affected ways, the request misses, and a
       hard error is counted.
     - Run errors
   * - R7
     - An upset flips a tag bit of a chunk in the range, its rebuilt key
       falls outside, and the walk keeps it. A later lookup scrubs the word
       back and hits on the revoked bitmap.
     - high
     - The walk also clears every way word with a nonzero syndrome.
     - Run errors
   * - R8
     - A merge-entry valid flop behind a clock gate with an unknown enable
       stays unknown through a synchronous reset, and in mid-traffic a live
       entry survives reset and waits for a fill that never comes.
     - high
     - The clock-gate wrapper enables the clock while its local reset is
       asserted. The specification gives the shortest ``rst_n`` pulse.
     - Four-state reset simulation, run core_reset
   * - R9
     - Read-modify-write data taken straight from the SRAM misses timing at
       SS by about 50 ps, and a later write makes the walk three cycles a
       set (768 cycles), above the 600-cycle bound.
     - medium
     - Write data always comes from a registered copy of the row. The walk
       interleaves two sets and keeps 512 cycles, and a fill may take a
       third cycle.
     - Routed timing at SS by path class (``make slice-paths``, worst +20.4 ps on the row
       update to the SRAM pins), run shootdown (529 cycles)
   * - R10
     - Three SRAMs at 4 mW in 65 by 84 um with single feed points 50 um
       apart drop about 3.7% at the top, above the whole 3% limit, while
       the slice drops about 0.2%.
     - medium
     - Bumps are modelled as pad-sized strap segments on M9. The limit is
       split as 0.5% to the slice and 2.5% to the top.
     - Sign-off IR-drop figure of each level (slice 0.371%, top 1.130%)
   * - R11
     - Up to nine error and event pulses a core cycle cannot be counted by
       registers clocked at 100 MHz.
     - low
     - The counters count in the core domain and are read through the
       configuration handshake.
     - Run errors
   * - R12
     - A request accepted after a shootdown matches an in-range fill that
       returned before the barrier. That fill is stale, but its parked
       answers are held back by response back-pressure until after the
       walk, so the new request is answered from the revoked bitmap.
     - high
     - Lookups behind the barrier wait for the walk and for every request
       ahead of the barrier to be answered.
     - Run shootdown_race
   * - R13
     - A fill comes back uncorrectable while one chunk is streamed. It
       stays matchable, every new lookup of that chunk parks on it, and
       the chunk answers table error without end.
     - high
     - An uncorrectable fill is never matched. The next miss owns a new
       fetch, and each parked entry records its owner, so a fill answers
       only its own requests.
     - Run merge
   * - R14
     - The request ports open after reset with ``TABLE_BASE`` not yet
       programmed, and chunks fetched from the wrong table stay cached
       after the base is written.
     - high
     - ``CTRL.TABLE_VALID``, reset by ``apb_presetn``, keeps the request
       ports closed until it is set. Base writes are refused while it is
       set, and a rise runs a full clear before the ports open. After a
       core reset the initialization walk stands in for the clear.
     - Runs table_valid and apb_reset

The first review also checked these points and found them sound: the hit
path (``rsp_valid`` at edge 8), the fetch address arithmetic, the 27-bit way
word, an all-zero word as a valid codeword, the area and outline estimate,
the pin counts on the west, east and north edges against their tracks, M6
crossings over the tag SRAM, the wire from the spine to the farthest pair
(about 350 ps), the compare and select path (about 580 of 840 ps), the
pass-through segments, and the skew between corners across the levels
(about 30 ps). The measured outlines of the specification, section
Floorplan and clocking, have since replaced the area and outline estimate.

Release 1.1 change
------------------

The plan of the release 1.1 change (the counter hold and the new ID, as a
functional ECO of the routed top of release 1.0) was reviewed in the same
way, against the interface specification, the register RTL, the top's
sign-off configuration, the scan scripts and the margins record. The plan
was fixed as the table states.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``CTRL`` = 0x3 completes at an APB edge and a read of
       ``CNT_MISSES`` starts in the next cycle. The counter request reaches
       the core before the new configuration copy does, so the first value
       is sampled about 20 ns before the counters stop and the other seven
       are held values.
     - high
     - The register block raises a counter request only when no
       configuration write waits to be offered and the core has
       acknowledged the offered copy. The interface specification states
       that a counter read after a configuration write waits for the load.
     - Run core_reset of release 1.1's bench (a read in the APB cycle
       after setting the hold, equal to a later read and to the model),
       seen to fail on RTL without the wait
   * - E2
     - The core's copy of the hold joins the tree of the core
       configuration gate, which also launches ``inject_cfg[6]`` to
       ``u_slice1`` with 0.5 ps of its 500 ps budget left. Only the slice
       budget check sees that path.
     - high
     - The slice budget check runs on the ECO's extracted wires before its
       whole sign-off run. The margin fell to 0.0 ps, so the ECO's repair
       stage swaps that launch register to its LVT twin in place.
     - ``make eco-slice-budgets``, all eight placements, before and after
       the whole sign-off run (+27.9 ps after the swap)
   * - E3
     - The hold changes no counter flop's D input, only the enables of the
       eight counter clock gates, so copying D cones copies nothing there,
       and copying whole next-state cones brings eight 32-bit adders.
     - medium
     - The ECO copies the cone of every sequential input pin whose
       function changed, clock-gate enables included, and the hold enters
       the counters through those enables only.
     - The ECO's sign-off checks ``equiv`` and ``rtl``, and its
       ``cells_added`` goal (49 of at most 150)
   * - E4
     - Three new flip-flops lengthen chains 8 and 9, and one more flop on
       chain 8 flips its scan output against the release 1.0 scan table.
     - medium
     - The three flops and their clocks are named in the plan. One
       inverter after the new flop of chain 8 keeps its polarity, and the
       scan table gives the new lengths.
     - ``make eco-scan-shift`` against the table of release 1.1, and
       ``make eco-scan-selftest``
   * - E5
     - The four-state reset check fails any ID other than 0x41564301, so it
       fails on the ECO's RTL and netlist.
     - medium
     - The expected ID is a setting of the check, 0x41564301 for release
       1.0 and 0x41564302 for release 1.1.
     - ``make eco-reset-x-rtl`` and ``eco-reset-x-netlist``, and ``make
       eco-reset-x-selftest``, in which the ECO's netlist fails against
       release 1.0's ID

Release 1.2 change
------------------

The plan of the release 1.2 change (clock gates for the slice's memories
and data registers, and a clock tree built for power) was reviewed in the
same way, against the interface specification, the slice's RTL, its
clock-tree stage and make rules, and the power, activity and timing reports
of the release 1.1 slice. The plan was fixed as the table states.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A memory gate enabled by ``ce`` misses setup at SS. ``ce`` reaches
       the tag memory's ``ce_in`` with +91.1 ps, and a gate in the place of
       the memory's clock buffer has its clock pin about 72 ps earlier and
       a setup of its own, which leaves about -10 ps.
     - high
     - The gate's enable is an OR of register outputs (initialization,
       walk, sequencer busy, queue candidate, retry waiting), settled early
       in the cycle, and covers every access. ``ce`` stays on ``ce_in``.
     - The slice's sign-off timing with the gates placed (the enable paths
       in runs/release12.rst), and ``make pwr1-memory-gates``, in
       which every access kind of the testbench's runs meets a gated memory
       with its clock enabled (``make pwr1-memory-gates-selftest`` fails an
       enable without the sequencer's term)
   * - P2
     - The clock-tree stage of release 1.0 hangs each memory's clock pin on
       a buffer found by climbing from an ungated leaf. With the gate in
       the wrapper that net is the gate's output, so the stage stops, or
       the gate drives nothing. Editing the stage would also change the
       rebuild of release 1.0's slice.
     - high
     - The release 1.2 slice has its own build folder, settings and
       clock-tree stage, which hangs each memory gate where release 1.0's
       buffer hangs. Release 1.0's scripts and build folder are unchanged.
     - A clean ``make signoff`` that rebuilds release 1.0's slice and top
       and release 1.1's ECO with the routed files of release 1.1's release
       run (digests in the run record), and the release 1.2 slice's clock
       report, with each memory clock pin behind its gate
   * - P3
     - Gating ``out_rsp`` changes a slice port while ``out_valid`` is low.
       The testbench never looks at it then, and with the testbench locked
       a mutant there cannot get a test.
     - high
     - No register that drives a slice port is gated. Each new enable is a
       plain function of its stage's valid, so that an enable held at 1
       changes nothing the ports show.
     - The mutant check of ``avc_slice-pwr1`` at the release bars with the
       locked testbench, and the list of new enables and the mutants drawn
       on them in runs/release12.rst
   * - P4
     - The power target rested on the memory model, which charges its clock
       pin at every edge whether ``ce_in`` is high or not. Gating the
       memories gave most of the planned saving while the 4 mW estimate of
       a memory does not move.
     - high
     - The target is the slice's power outside the memories (at most
       3.97 mW against 4.41 mW) and the top's power (at most 219.3 mW). The
       memory model's power and the gates' share of it are reported on
       their own lines as the model's figures.
     - The goals of ``avc_slice-pwr1`` and ``avc_top-pwr1``, and the
       before-and-after table by part in runs/release12.rst
