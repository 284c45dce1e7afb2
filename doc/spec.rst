Pipestone-AVC specification
===========================

Pipestone-AVC is the access-vector cache of the fabric-attached memory
device. Every shared-memory request carries a 12-bit source port and a
16-bit segment index, and the device permits it only if the permission
bitmap of that segment allows it. The bitmaps live in a table in DRAM, and
this block caches them in 64-bit chunks of 32 ports. It checks two requests
a cycle at 1.1 GHz in ASAP7.

The design has two levels. The top (``avc_top``) holds the spine logic and
places eight copies of one hardened slice (``avc_slice``) in four mirrored
pairs along a vertical spine. The ports, registers and the behaviour that
you see at them are given in the interface specification. The integration
notes give the pin plan, the port budgets and the hand-off views.

Function
--------

A segment's bitmap holds a read bit and a write bit for each of the 4,096
source ports, 8 Kbit (1 KiB) in all. The block splits it into 128 chunks of
64 bits, each covering one port group of 32 ports. A request names the port
and asks for a read check, a write check or both, and it is permitted only
if every bit that it asks for is set. A request that asks for neither is
answered as malformed.

A request is mapped to a chunk key, and a missing chunk is fetched from
the table. The interface specification, section Formats, defines the key,
the bit positions in a chunk and the fetch address.

A fabric-manager shootdown names a range of segments whose bitmaps have
changed. It completes only after every request accepted before it has been
answered, and every request accepted after it sees the new table.

Pipeline
--------

The distributor hashes the chunk key into a slice, a set and a tag. With the
tag ``t = K[22:11]``:

.. code-block:: text

   set[7:0]   = K[10:3] ^ t[7:0] ^ {t[11:8], t[11:8]}
   slice[2:0] = K[2:0] ^ K[9:7] ^ fold(t)
   fold(t)    = {t3^t5^t9^t11, t1^t4^t7^t10, t0^t2^t6^t8}

Every increment of the group number, and every increment of the segment
number, moves a chunk to a different slice, so a linear scan spreads over
all eight. The key can be rebuilt from slice, set and tag by reversing the
two equations, and its segment from set and tag alone, which the shootdown
walk relies on.

A hit passes the following registers. Edge 0 is the edge at which the
request is accepted at its port.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Place
     - Work
   * - 0
     - top, ingress
     - Two-entry skid buffer per channel, ``ready`` from a register
   * - 1
     - top, distributor
     - Hash, per-slice credit check, distributor output register
   * - 2
     - slice, input
     - Input register, after one cycle of wire to the farthest pair
   * - 3
     - slice, SRAM
     - Queue (bypassed when empty), set index to all three SRAMs, read
   * - 4
     - slice, read register
     - SRAM outputs registered
   * - 5
     - slice, result
     - Tag compare, syndromes, way select, parity, bit select, for one or
       two requests
   * - 6
     - slice, output
     - Up to two responses, or the miss parks or owns a fetch
   * - 7
     - top, collector
     - One cycle of wire back, per-slice response buffer
   * - 8
     - top, egress
     - Per-channel round robin over the eight slices, ``rsp_valid``

An uncontended hit raises ``rsp_valid`` 8 cycles after its acceptance edge,
and with ``rsp_ready`` high its response handshake takes place at edge 9.
The testbench measures exactly this (``hit_latency_cycles`` = 9 in the
latency run of ``make bench``). That leaves three cycles to spare against
the 12-cycle bound of the block implementation specification, section
Function, and they are kept for timing repair inside the slice. The spine
paths cannot be pipelined deeper, because the bound allows only one cycle
each way to the farthest pair.

Flow control between the spine and the slices uses credits, because a ready
signal cannot cross a cycle of wire and return within the cycle. The credit
loop is about five cycles long (distributor register, slice input, dequeue,
credit register, wire back), and the counter update adds a sixth, so two
requests a cycle need at least twelve credits. Each slice has 16 queue
entries (``QUEUE_DEPTH``) and returns one credit for each request that
leaves its queue.

Memories
--------

Each slice contains three ``fakeram_256x128`` macros behind the ``avc_sram``
wrapper. ``u_tag_ram`` holds the four way words of a set in one row,
``u_data_ram0`` holds ways 0 and 1, and ``u_data_ram1`` holds ways 2 and 3.
All three are indexed by the set and read in the same cycle.

.. list-table:: Rows
   :header-rows: 1
   :widths: 25 25 50

   * - Macro
     - Bits
     - Content
   * - ``u_tag_ram``
     - ``[32w+31:32w]``
     - Way word of way ``w``
   * - ``u_data_ram0``
     - ``[63:0]``, ``[127:64]``
     - Chunk of way 0, chunk of way 1
   * - ``u_data_ram1``
     - ``[63:0]``, ``[127:64]``
     - Chunk of way 2, chunk of way 3

.. list-table:: Way word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[0]``
     - Valid
   * - ``[12:1]``
     - Tag ``t = K[22:11]``
   * - ``[20:13]``
     - Data parity. Bit ``13+b`` is the XOR of byte ``b`` of the way's
       chunk
   * - ``[26:21]``
     - Six check bits over bits ``[20:0]``
   * - ``[31:27]``
     - Zero

An all-zero word is a valid codeword and marks an invalid way. The macro has
no write mask, so every write of a row (fill, scrub, invalidation, walk) is
a read-modify-write. Its write data always comes from a registered copy of
the row, never straight from the SRAM outputs, because the SRAM access,
the update logic, hold buffers and the SRAM setup do not fit in one cycle at
SS. No other write reaches the set between the read and the write.

Both error codes are single-error-correcting, double-error-detecting codes
with odd-weight columns. The way word uses a (27,21) code with 6 check
bits, and a fetch return uses a (72,64) code with 8 check bits. Each check
matrix is built by one rule. Take the subsets of the check-bit indices
(``0..5`` or ``0..7``) with three members in lexicographic order
(``{0,1,2}``, ``{0,1,3}``, and so on to the last), followed by those with five
members in the same order. Data bit ``j`` is covered by the check bits of
the ``j``-th subset, so check bit ``i`` is the XOR of every data bit whose
subset contains ``i``. The (27,21) code uses the 20 subsets of three and the
first subset of five. The (72,64) code uses the 56 subsets of three and the
first eight subsets of five. The resulting masks are the constants
``WAY_MASK`` and ``ECC72_MASK`` of the package ``avc_pkg``.

A word is decoded from its syndrome, the stored check bits XOR the check
bits recomputed from the stored data:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndrome
     - Result
   * - Zero
     - No error
   * - Equal to the column of data bit ``j``
     - Data bit ``j`` is flipped, correctable
   * - A single bit
     - A check bit is flipped, data correct, correctable
   * - Anything else
     - Uncorrectable

Slice
-----

Queue and pair issue
~~~~~~~~~~~~~~~~~~~~

The slice writes up to two requests a cycle, one for each channel, into its
16-entry queue, channel 0 first when both arrive together. A request is a
45-bit word that carries the transaction tag, the two check bits, the port
bit ``q``, the tag and the set. The slice issues one lookup a cycle from the
head of the queue. When the two oldest requests share a set and came on
different channels, they are issued together. One row read then serves two
tag compares and two bit selects, and the slice answers both in the same
cycle. Without pair issue, two channels streaming one chunk would reach one
slice and get one check a cycle. Two requests to different sets of one slice
are always issued in two cycles. Issue is in order, so a request that cannot
issue holds back every request behind it, on both channels. A request that
is looked up again after a scrub is issued alone, ahead of the queue.

A lookup is issued only while a merge entry and a response slot for its
channel are reserved for it. A miss is therefore never replayed, and a
response is never dropped. A hit or a malformed request gives its entry
back at the output stage.

The SRAMs have one port, which goes first to the initialization walk, then
to the shootdown walk, then to the read-modify-write sequencer, then to a
second look, and last to lookups from the queue.

Lookup and errors
~~~~~~~~~~~~~~~~~

A lookup compares the raw tags of the four ways with the request's tag and
computes the four syndromes in parallel. If every syndrome is zero, a valid
way with a matching tag is a hit, and the parity of its chunk is checked
before the bit select answers the request. A hit answers permit or deny
(the response codes are listed in the interface specification, section
Formats). A malformed request goes through the same stages and is answered
at the result stage. It never parks, fetches or counts as a hit or a miss.

A nonzero syndrome on any way of the set stops the result:

* A correctable error is scrubbed by a read-modify-write, and the request is
  looked up once more.
* An uncorrectable error, or an error still present at the second look (a
  stuck bit), invalidates the affected ways. The request is handled as a
  miss and a hard error is counted, so no request can loop.
* A parity error in the selected way invalidates that way, and the request
  misses.

New lookups wait while a repair is queued or running.

Merge buffer
~~~~~~~~~~~~

The merge buffer has ``MERGE_ENTRIES`` entries. Each holds one parked
request (transaction tag, checks, port bit, channel) with its chunk key, an
owner flag, the index of its owner, a stale flag and the fill state. The
first entry for a chunk owns the fetch and holds the returned chunk.

The park-or-own decision is taken at edge 6, where the entry is written,
against every entry as it stands at that edge. The key compare is made a
stage earlier and registered. An entry that the lookup ahead writes while
that compare is made is compared with the key of that lookup instead. A
compare made when the lookup is issued would be several cycles old by then,
and it would create a second owner or strand a request behind a fill that
has already answered. A miss, or a lookup that waits for a repair, takes
the free entry with the lowest index, and in a pair lane 0 takes the lower
of the two. In a pair the older lane decides first. When both miss on a
chunk that has no live owner, the older one owns the fetch and the younger
parks on the entry that the older one writes at the same edge, so
``miss_entry`` names the older lane's entry. A parked entry records its owner's index, and a fill answers exactly the
entries that point at its owner. An owner is freed only after its own
return, and never at an edge at which a lookup parks on it. A slice sends
its waiting fetches in round-robin order of their entries. Each fetch goes
to the lowest waiting entry above the entry sent last. In a cycle in which
no entry above it waits, no fetch is sent, and from the next cycle the
slice starts again from the lowest waiting entry. A waiting fetch therefore
has at most ``MERGE_ENTRIES`` - 1 fetches of its slice sent ahead of it.
Answers go in round-robin order as well: each goes to the lowest ready
entry above the entry answered last, or in the same cycle to the lowest
ready entry when none above it is ready, so a request whose chunk has
returned has at most ``MERGE_ENTRIES`` - 1 answers of its slice ahead of
it.

A fill is checked and corrected in the top by the (72,64) code and broadcast
to all slices. The owning slice answers the requests parked on it one a
cycle, in the round-robin order above. An answer takes its channel's output lane in
a cycle in which no lookup response uses that lane, and an answer that has
waited a cycle holds lookups from the queue back for one cycle. The fill
stays matchable until its install and its answers are done, so a request
that misses in that window is answered from it. An uncorrectable fill
answers every parked request with table error, is never installed and is
never matched by a new lookup. The next miss to that chunk owns a new
fetch.

Fill install
~~~~~~~~~~~~

A fill is installed by a read-modify-write of its set. It overwrites the
chunk's own way if the chunk is already present, else the invalid way with
the lowest index, else the round-robin victim. The victim comes from a
2-bit counter per slice, advanced on each use.

The read-modify-write sequencer serves repairs before installs and takes
four cycles for each (read, wait for the read register, modify into the row
copy registers, write). Filled owners are installed in round-robin
order of their merge entries. Each install goes to the lowest filled owner
above the entry installed last. In a cycle in which none above it waits,
no install starts, and from the next cycle the sequencer starts again from
the lowest filled owner, so a filled owner has at most ``MERGE_ENTRIES`` - 1
installs of its slice ahead of it. Lookups to other sets use the two middle cycles,
and a lookup to the set being written waits until the write is done. The
sequencer starts no install while the shootdown walk is ready to start or
running.

Initialization walk
~~~~~~~~~~~~~~~~~~~

After a core reset each slice writes zero rows to all 256 sets of its three
SRAMs, which takes 256 cycles. It then raises ``init_done`` and returns its
16 queue credits, at most two a cycle.

Shootdown
---------

The sequencer takes one range at a time. When it sees ``shootdown_valid`` it
first closes the request ingress. Once every request accepted so far has
reached its slice, it raises ``shootdown_ready`` for the handshake and sends
the range to all eight slices at once. The ingress then reopens,
and ``shootdown_ready`` stays low until ``shootdown_done``. Every request
accepted before the handshake is ahead of the shootdown, and every request
accepted after it is behind.

Each slice places the range in its queue as a barrier behind the requests
that it already holds. A request that reaches the slice in the same cycle as
the range is behind it. In the cycle after the range arrives, every owner
whose segment lies in the range and that is not yet installed is marked
stale. An owner counts as installed once its install has written the set.
An install still under way for an owner that is marked writes nothing, and
a way written in the marking cycle itself is cleared by the walk. A stale
owner is never matched by a new lookup and never installed. If its fetch is
still out, the returned data is dropped and the chunk is fetched again, and
the second fetch answers the requests parked on it. A stale fill that has
already returned answers its parked requests, all of which are ahead of the
barrier.

A lookup ahead of the barrier that misses on a chunk with only a stale
owner therefore owns a new fetch, and two fetches of one chunk can be out
at once in one slice. Both answers are correct. The stale owner answers
only requests ahead of the barrier, and the new owner is never marked,
because its fetch leaves after the barrier and returns the new bitmap.

Once the requests ahead of the barrier have been issued, the lookup pipeline
is empty, no repair or second look is pending and the sequencer is idle,
the slice walks all 256 sets of its tag SRAM. It clears every way whose
segment lies in the range, and every way whose word has a nonzero syndrome,
because a corrupted tag cannot be tested against the range. The segment
``K[22:7]`` follows from the tag and the set alone, with
``K[10:7] = set[7:4] ^ t[7:4] ^ t[11:8]``. The walk interleaves two sets
(read ``s``, read ``s+1``, write ``s``, write ``s+1``), so it takes 512
cycles with write data from the read register.

The slice pulses ``sd_done`` once the walk is over, the lookup pipeline is
empty and every request ahead of the barrier has been answered, including
those parked on stale fills. Its first lookup behind the barrier waits for
the same three conditions and can be issued from the cycle of the pulse.
Merge entries can still be live then, but none of them holds the old bitmap
of a chunk in the range that a lookup can match. The top pulses
``shootdown_done`` for one cycle after all eight slices are done and every
response to a request accepted before the handshake has left the response
ports. With no misses outstanding a full-range shootdown takes about 530
cycles from the first cycle of ``shootdown_valid`` to ``shootdown_done``, of
which about 520 pass between the barrier and ``sd_done``, against the
600-cycle bound.

A rise of ``TABLE_VALID`` runs the same sequence as an internal clear of
segments 0 to ``0xFFFF``. The clear waits for no response, gives no
``shootdown_done`` and is not counted, and a pending clear goes ahead of a
waiting shootdown. The request ports stay closed from the rise until the
clear has completed. A rise that the core sees after the clear's barrier
has gone out runs another clear after it, and the ports stay closed until
the last one completes. A rise before that barrier is covered by it. The
first load of the configuration after a core reset runs no clear (section
Clocks, resets and test).

A range whose first segment is greater than its last is empty. It is still
a barrier, walks and completes normally.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Unit
     - Place
     - Content
   * - Ingress, distributor
     - spine centre
     - Two skid buffers, hash, eight queue-credit counters, the ingress
       gate for shootdown, reset and ``TABLE_VALID``
   * - Collector, egress
     - spine centre
     - An 8-entry response buffer per slice and channel, filled from two
       lanes, and an 8-to-1 round-robin arbiter per channel
   * - Miss arbiter, table reader
     - spine centre, east
     - A 2-entry miss FIFO per slice, round robin, ``TABLE_BASE`` address
       add, fetch request FIFO, in-order owner FIFO of 32 entries (slice,
       entry), registered (72,64) check of returns, fill broadcast
   * - Shootdown sequencer
     - spine centre
     - Port register at the north edge and one cycle to the centre
   * - APB register block
     - north end of the spine
     - Registers in the ``apb_pclk`` domain, core copies through a request
       and acknowledge handshake, core-domain counters
   * - Pass-through
     - spine, two register rows
     - 576 bits, two stages, no reset, no clock gate
   * - Reset synchronizers
     - beside each clock root and port group
     - One for each domain, two stages each, then a registered reset tree,
       and one more core synchronizer for each of the west, east and north
       port groups

The owner FIFO bounds the outstanding fetches to 32. Each slice may have two
fetch requests waiting in the miss arbiter, and it starts with two miss
credits after reset. The table reader counts fetch request transfers at the
port that have not returned, and a return that finds the count at 0 is
dropped without taking an owner.

Counters of errors and events count in the core domain, because events
arrive in consecutive core cycles, up to eight at once for one counter. They
are read through the same handshake as the configuration.

From release 1.1, ``CTRL[1]`` (``COUNT_HOLD``) stops all eight counters
together. It travels to the core in the configuration copy, and the core's
copy closes the clock gates of the counters, which a nonzero increment
otherwise opens, so a cycle's increment is added whole or not at all and
the adders are unchanged. The register block raises a counter request only
when no configuration write is waiting to be offered and the core has
acknowledged the offered copy, so a counter read that follows a
configuration write samples the counters after the core has loaded it.
The three flip-flops of the hold are the live bit on ``apb_pclk``, its bit
of the held copy under the copy's clock gate and the core's copy under the
core configuration gate.

Slice clock gating from release 1.2
-----------------------------------

Release 1.2 lowers the slice's power and changes nothing that a port or a
register of the interface specification shows. The slice is hardened again
inside release 1.0's abstract, so its pins, pin order and outline stay.

Each ``avc_sram`` wrapper clocks its macro through a clock gate of its own.
The gate's enable is formed from register outputs only, so it is settled
early in the cycle, and it is high in every cycle in which the macro's
``ce`` can be high:

.. list-table:: SRAM clock enables
   :header-rows: 1
   :widths: 25 75

   * - Macro
     - Clock enabled while
   * - ``u_tag_ram``
     - initialization, a shootdown walk, the read-modify-write sequencer is
       busy, the queue holds a candidate or a retry is waiting
   * - ``u_data_ram0``, ``u_data_ram1``
     - initialization, the sequencer is busy, the queue holds a candidate
       or a retry is waiting

``ce`` itself still drives ``ce_in``, so the macro sees exactly the accesses
of release 1.1. Its read data stays on ``rd_out`` while the clock is
stopped, as the RTL expects when it registers the read data in the next
cycle. ``ce`` is not used as the enable, because it settles late in the
cycle and the gate's clock pin is about 70 ps ahead of the macro's.

The data registers of the lane pipeline and of the read-modify-write
sequencer load through clock gates whose enables are their stages' valid
signals:

.. list-table:: Data register gates
   :header-rows: 1
   :widths: 30 35 35

   * - Gate
     - Registers
     - Enable
   * - ``u_queue.u_lane0_gate``, ``u_lane1_gate``
     - ``lane0_q``, ``lane1_q``
     - ``in_valid[0]``, ``in_valid[1]``
   * - ``u_issue.u_lane_gate``
     - ``l0_lane0``, ``l0_lane1``, ``l0_set``, ``l0_entry``,
       ``l0_relook``, ``l0_lane1_first``
     - a queue candidate or a retry is waiting (the registers still load
       only on ``lookup_read``)
   * - ``u_lookup.u_l1_gate``
     - ``l1_lane0``, ``l1_lane1``, ``l1_set``, ``l1_entry``, ``l1_relook``,
       ``l1_lane1_first``
     - ``l0_valid`` is nonzero
   * - ``u_lookup.u_l2_gate``
     - ``l2_lane0``, ``l2_lane1``, ``l2_set``, ``l2_status``, ``l2_entry``,
       ``l2_relook``, ``l2_lane1_first``, ``l2_repair_hard``,
       ``l2_repair_clear``
     - ``l1_valid`` is nonzero
   * - ``u_rmw.u_install_gate``
     - ``op_data``, ``op_tag``, ``entry``
     - an install starts

Apart from the queue's input registers, these registers already loaded only
under the same condition, so their contents are those of release 1.1 in
every cycle. The queue's input registers loaded every cycle; they now keep
their last request while their ``in_valid`` is low, and are read only when
it was high. No register that drives a slice port is gated, so
``out_rsp``, ``miss_key`` and the other port registers change exactly as in
release 1.1.

Like every other gate, the new ones are ``ICGx1_ASAP7_75t_R`` cells behind
``avc_clock_gate``, with the test enable on ``scan_en`` and the clock
enabled while the slice's reset is asserted. In scan shift every gate is
open, so the memories' clocks run at the shift clock and each macro sees
whatever ``ce``, ``we`` and address the shifting flops form, as in release
1.1. Memory contents are not preserved across scan. The gates add no flop,
so the slice's chains keep their lengths and polarity.

In the layout each memory gate stands where release 1.0's memory clock
buffer stood, sized so that the macro's clock pin keeps its arrival within
about 12 ps, and the leaf buffers of the register tree are sized for their
loads, which keeps every register within the tree's latest arrival. The
mean register arrival of the routed release 1.2 slice is 171.8 ps at SS and
104.6 ps at FF by the sign-off command (release 1.1: 168.2 and 102.9 ps).

Clocks, resets and test
-----------------------

The core runs on ``clk`` at 909 ps and the register block on ``apb_pclk``
at 10 ns, asynchronous to ``clk``. Both resets (``rst_n``, ``apb_presetn``)
are active low, asserted asynchronously and released through a
two-stage synchronizer (``avc_reset_sync``) in their own domain. Behind the
synchronizer the core reset is distributed as a registered synchronous
reset, and every other flop is a scan flop with a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset.

The port handshake outputs of the core domain are forced low from the first
cycle of ``rst_n``. Each edge has its own core-reset synchronizer beside its
ports for this, so that the path from the synchronizer to the port stays
short.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Outputs forced low
   * - West
     - ``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``
   * - East
     - ``fetch_req_valid``, ``fetch_rtn_ready``
   * - North
     - ``shootdown_ready``, ``shootdown_done``

``apb_pready`` comes from a register alone and is not gated by the APB
reset synchronizer, so no path runs from ``apb_presetn`` to ``apb_pready``.
The register is cleared by the synchronized APB reset. A transfer whose
setup phase falls in the synchronized reset is held with ``apb_pready`` low
and taken up in its access phase once the reset has ended, and then
completes normally.

The shortest ``rst_n`` pulse is one ``clk`` period, with ``clk`` running.
The synchronizer output falls at once and rises two edges after the release.
Two register stages then carry the reset to the spine and to each slice,
which leave reset together three edges after the synchronizer output
rises, so even the shortest pulse holds them in reset for at least two
edges. The APB domain has the same synchronizer on ``apb_presetn`` with
``apb_pclk``, followed by one register stage, because the APB registers
stand beside it. They leave reset one edge after the synchronizer output
rises.

A reset of one domain alone has these effects:

* ``rst_n`` clears all core state. Requests in flight are not answered,
  outstanding fetches are abandoned, and a shootdown in progress ends
  without ``shootdown_done``. The slices run their initialization walk, and
  the core reloads ``CTRL``, ``TABLE_BASE`` and ``ERR_INJECT`` from the APB
  domain. The counters restart from zero. The APB registers keep their
  values.
* ``apb_presetn`` returns the APB registers to their reset values. The new
  ``TABLE_VALID`` of 0 reaches the core and closes the ingress. Requests
  already accepted are answered, and the counters keep their values.

No port accepts a transfer while the logic behind it is in reset or
initializing. The request ports open once the core is out of reset, the
initialization walk is over, the configuration has been loaded and
``TABLE_VALID`` is 1. The first load after a core reset runs no full clear,
because the walk has already zeroed every way. ``fetch_rtn_ready`` and
``shootdown_ready`` stay low until the core is out of reset and
initialized.

Every flop except those of the reset synchronizers is on a scan chain, and
every clock gate is an ``ICGx*_ASAP7_75t_R`` behind the ``avc_clock_gate``
wrapper, with its test enable on ``scan_en``. The wrapper also enables the
clock while its local synchronous reset is asserted, or a gated register
would keep its power-up X through reset. ``test_mode`` bypasses every reset
synchronizer. Each slice has four chains, and the top has ten, with no
chain crossing between clock domains. In the ``shift`` mode both clocks run
at 10 ns.

Throughput
----------

At full hit rate the block answers two checks a cycle (2.2 G checks/s)
unless two requests need different sets of one slice at the same time.
Such a pair takes two cycles in its slice. Two channels streaming one chunk
keep two checks a cycle through pair issue. The response ports give at most
one response a cycle per channel, and a held ``rsp_ready`` fills the
collector and then the slice queues behind it.

Misses lower the rate only when they fill the merge buffer, because a slice
issues no lookup, a hit included, without a free merge entry. A slice that
looks up a pair every cycle keeps eight entries reserved, so one chunk
streamed on both channels keeps two checks a cycle while no more than
``MERGE_ENTRIES`` - 8 entries of its slice are in use, owners included.
``MERGE_ENTRIES`` therefore sets how long a burst of misses a slice can
absorb while it keeps answering hits, and no other figure of the block
depends on it. It may be set from 8 to 24. A trial synthesis of the slice
gave 13,638 cells with 8 entries, 18,129 with 16 and 23,229 with 24, and the
RTL uses 24, the setting nearest the estimate of 26,000 cells a slice. The
final RTL gives 23,533 cells (section Slice outline).

Floorplan and clocking
----------------------

The sizes in this section are measured. Each names the make target or stage
report that produced it.

Slice outline
~~~~~~~~~~~~~

The slice is a rectangle with every signal pin and its clock pin on the
east edge, which faces the spine. The three SRAMs stand in a row along the
west edge, mirrored so that their M4 pins face east, with ``u_data_ram1``
outermost and ``u_tag_ram`` nearest the logic. Each has about 5 um in
front of its pin edge for access and hold buffers, and wires cross the
inner macros on M5 and M6. The queue, lookup pipeline and merge buffer fill
the eastern part. The slice is placed R0 in the west column and MY in the
east column, where the same abstract faces west, so pin heights and budgets
are the same in both orientations.

The outline is derived from the synthesized netlist at 53% utilization
(floorplan report of ``make slice-floorplan``):

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Size
     - Rule
   * - Standard cells after synthesis
     - 3,645 um2
     - 23,533 cells
   * - Scan flops
     - 406 um2
     - Added area of the scan versions of 5,570 flops
   * - Placement growth
     - 162 um2
     - 4%
   * - Taps
     - 97 um2
     - Estimate (86 um2 placed)
   * - Macros
     - 4,213 um2
     - 3 x 16.72 x 84 um
   * - Core area
     - 16,081 um2
     - Sum / 0.53
   * - Core
     - 127.008 x 127.440 um
     - Square, snapped to 0.432 and 2.16 um
   * - Slice outline
     - 127.872 x 128.520 um
     - Margins of 0.432 and 0.540 um
   * - SRAM column
     - 66.1 x 84 um
     - 3 x (16.72 + 5.31) um wide

Placed, the cells, taps and macros fill 52.78% of the core (``make
slice-place``), and 54.07% after routing (final stage report of the slice).

.. list-table:: Cells
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Estimate
     - Synthesis
     - Placed
     - Routed
   * - ``avc_slice``
     - 26,000
     - 23,533
     - 25,783
     - 27,358
   * - ``avc_top``
     - 15,000
     - 16,361
     - 23,043
     - 26,322

The counts come from ``make slice-synth`` and ``make top-synth``, ``make
slice-place`` and ``make top-place``, and the final stage report of each
level. They count standard cells without taps and fill, and the top's
counts exclude the slices. The placed counts include the buffers of
placement repair, and the routed counts also the clock trees and hold
cells. The routed slice exceeds its estimate by 5%, mostly through hold
buffers in front of the SRAM inputs. The top is over its estimate at every
stage and stays below the sign-off limit of 30,000 cells. Its 6,896
registers include the 2,560 flops of the response buffers (8 entries of 20
bits for each slice and channel) and the 1,152 of the pass-through, and
placement repair adds buffers on the long spine and pass-through nets.

Top outline
~~~~~~~~~~~

The top is two slice columns and the spine, and four slice rows with three
channels between them and a strip at the north and south edges. The
floorplan report of ``make top-floorplan`` gives these sizes:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Quantity
     - Size
     - Rule
   * - Width
     - 326.160 um
     - 2 x 127.872 + 70.416 um
   * - Height
     - 557.820 um
     - 4 x 128.520 + 3 x 11.832 + 4.032 + 4.212 um
   * - Area
     - 181,939 um2
     - Height over width 1.710
   * - Spine
     - 70.416 um
     - From the wire count below, on a 0.432 um step
   * - Channels
     - 11.832 um
     - At most 12 um, pairs stacked on the M4 and M6 track grid
   * - Edge strips
     - 4.032 um south, 4.212 um north
     - Room for the bus pins

The spine width is set by the vertical wires it carries rather than by its
cells. About 1,400 wires cross its centre on M5 and M7: the 576-bit
pass-through, the request and response lanes of four slices, the fill
return and the shootdown broadcast. Those layers give 36 tracks a
micrometre, and with 60% of them usable beside the power grid and the
spine's cells the wires need about 64 um. The rest of the 70 um holds the
pass-through register rows.

Routing layers M1 to M7 are vertical on odd and horizontal on even numbers.
The slices block M1 to M6, so no top signal can cross a slice horizontally.
The request, response and clock pins therefore sit on the west edge inside
the middle channel, and the fetch pins on the east edge in the same
channel. The pass-through, shootdown, APB and scan pins sit on the north
and south edges over the spine. The integration notes, section Pin plan,
give the pin counts against the tracks.

The pass-through registers stand in two bands 7.3 um tall, centred at 27.0%
and 73.0% of the height (147.2 to 154.4 um and 403.7 to 410.9 um from the
south edge, ``make top-place``). An edge segment loses the 320 ps budget of
the neighbour outside it, which leaves about 520 ps for its wire
(909 - 320 - 27 ps, less about 40 ps of setup or clock-to-output), against
about 800 ps for the middle segment. Repeated wire delay grows in proportion to
length, so the rows belong where an edge segment is 0.65 times as long as
the middle one, at 0.65 / (1 + 2 x 0.65) = 28% of the height from each
edge. At 27% the edge segments are about 151 um long and the middle one
257 um, about 230 ps and 390 ps of wire, so every segment keeps about
290 ps of slack or more.

Power
~~~~~

Slices route M1 to M6 and carry their grid up to M6 straps, which are their
supply pins. The top routes signals on M1 to M7, and its grid rises from
M7 straps to M8 and M9 (``make top-pdn``):

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - Straps
     - Use
   * - M7
     - 0.544 um wide, one VDD and one VSS strap every 5.4 um
     - Cross the slices and join their M6 straps
   * - M8
     - 1.6 um wide, one VDD and one VSS strap every 5.4 um
     - Spread the current over the die
   * - M9
     - Pads of 16 um at a 40 um pitch, 56 VDD and 56 VSS
     - Stand for the chip's bumps

The three SRAMs of a slice draw about 12 mW (4 mW each, an estimate) in 66
by 84 um, over 2 W/mm2, so single feed points would drop more than the
whole limit over the SRAM columns. The 3% IR-drop limit is therefore shared
as 0.5% to the slice, whose own drop from its M6 pins is estimated at
about 0.2%, and 2.5% to the top. At placement the top's drop is estimated
at 1.87% of 0.63 V on each rail (``make top-place``). The estimate assumes
26 mW a slice, three SRAMs at 4 mW and about 14 mW of logic.

Clock
~~~~~

The top's clock trunk enters at the west edge in the middle channel, runs
to the spine centre and up and down the spine, and taps each pair at the
height of its slices' clock pins, y = 85.5, 225.9, 366.2 and 506.6 um. It
reaches a slice's clock pin earlier than the top's own registers by the
slice's insertion delay, so that the registers of both levels are clocked
together. The mean register arrival inside the routed slice is about 173 ps
at SS and 102 ps at FF (final clock report of the slice).

.. list-table:: Skew budget
   :header-rows: 1
   :widths: 60 40

   * - Share
     - Budget
   * - Top tree, among top registers and slice clock pins
     - 40 ps
   * - Slice tree, inside one slice
     - 30 ps
   * - Insertion delay of the slice against the top's offset, across
       corners
     - 30 ps
   * - Total across both levels
     - 100 ps

Over the registers of both levels the routed top measures 65.6 ps of skew
at SS and 32.9 ps at FF (final stage report of the top).

Port budgets
~~~~~~~~~~~~

The top's port budgets are listed in the integration notes, section Port
budgets. Each leaves the rest of the 909 ps period, less the 27 ps setup
uncertainty, for the path between the pin and its register inside the top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Outside
     - Left inside
   * - Requests and responses
     - 410 ps
     - 472 ps
   * - Fetch and shootdown
     - 455 ps
     - 427 ps
   * - Pass-through
     - 320 ps
     - 562 ps

The request and response pins sit in the middle channel, about 160 um from
the ingress and egress registers at the spine centre, so 472 ps is ample.

The slice's own budgets follow from the farthest pair. Every slice port
meets a register on each side, at most behind a compare, and the spine
register at the other end is one cycle of wire away, about 350 ps of
repeated wire at SS for the farthest pair. The top keeps 500 ps of each
cycle outside the slice on the spine interfaces: about 60 ps of
clock-to-output (or 30 ps of setup) at its register, the 350 ps of wire,
and about 90 ps for repeater sizing and the skew between the levels. The
slice keeps the other 909 - 500 - 27 = 382 ps for its port buffer, the wire
to its register and that register's own setup or clock-to-output.

Two kinds of port need more outside. The fill and shootdown buses fan out
from one spine register to all eight slices. On the routed top of run T15,
from which the budget was set, they reached the far pairs 531 and 534 ps
after the mean clock arrival, so they keep 545 ps outside. On the signed-off
top of run T19 the latest arrivals are 514.5 ps (fill) and 493.6 ps
(shootdown), as the record of the smallest timing margins gives. The fill
compare inside the slice fits in the 337 ps that are left. In ``func`` the
scan chain ports carry the top's own scan port budget of 30% of the period
plus up to 335 ps of spine wire, so they keep 70% outside.
The scan enable and ``test_mode`` fan out to every flop and keep 30%.
Every budget has a minimum of 0 ns, and the budgets must hold in all eight
placements, which ``make slice-budgets`` measures.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside
     - Left inside
   * - Every input and output except ``clk``, scan and the two below, ``func``
     - 500 ps
     - 382 ps
   * - Fill and shootdown inputs (``fill_*``, ``miss_credit``, ``sd_valid``, ``sd_range``), ``func``
     - 545 ps
     - 337 ps
   * - ``scan_in`` and ``scan_out``, ``func``
     - 70% of the period
     - 246 ps
   * - ``scan_en`` and ``test_mode``, ``func``
     - 30% of the period
     - 609 ps
   * - Every port, ``shift``
     - 30% of 10 ns
     - about 7 ns
