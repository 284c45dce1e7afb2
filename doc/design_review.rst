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
