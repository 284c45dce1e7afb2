Pipestone-AVC interface specification
=====================================

You send permission checks on two request channels and receive one
response for each on the matching response channel. The block fetches the
chunks that it does not hold from the table in DRAM through the fetch port,
and the fabric manager invalidates changed bitmaps through the shootdown
port. You configure the block and read its counters over APB. This document
gives everything that you can see at these ports, and it is the basis of the
testbench.

Ports
-----

Every port except the APB group and ``apb_presetn`` is timed to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - Request valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - Request ready, from a register, low while the ports are closed
   * - ``req0_data``, ``req1_data``
     - in
     - 48
     - Request
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - Response valid
   * - ``rsp0_ready``, ``rsp1_ready``
     - in
     - 1
     - Response ready
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 20
     - Response, from a register
   * - ``fetch_req_valid``
     - out
     - 1
     - Fetch request valid
   * - ``fetch_req_ready``
     - in
     - 1
     - Fetch request ready
   * - ``fetch_req_data``
     - out
     - 40
     - Byte address of the chunk
   * - ``fetch_rtn_valid``
     - in
     - 1
     - Fetch return valid
   * - ``fetch_rtn_ready``
     - out
     - 1
     - Fetch return ready
   * - ``fetch_rtn_data``
     - in
     - 72
     - Chunk and check bits
   * - ``shootdown_valid``
     - in
     - 1
     - Shootdown command valid
   * - ``shootdown_ready``
     - out
     - 1
     - Shootdown command ready
   * - ``shootdown_range``
     - in
     - 32
     - Segment range
   * - ``shootdown_done``
     - out
     - 1
     - One-cycle pulse when a shootdown completes
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - Transfer done, error
   * - ``pass_in``
     - in
     - 576
     - Read-return bus of the memory controller, south edge
   * - ``pass_out``
     - out
     - 576
     - ``pass_in`` delayed by exactly two ``clk`` cycles, north edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - Scan chains. Chain ``k`` (0 to 7) runs through the four chains of
       ``u_slice<k>``, chain 8 through the top's ``clk`` domain and chain 9
       through its ``apb_pclk`` domain

Handshakes
----------

Every channel uses valid and ready. A transfer takes place at a rising edge
of ``clk`` at which both are high. The sender must not wait for ready before
it raises valid, and it must hold valid and the data unchanged until the
transfer. ``req*_ready`` comes from a register and does not depend on
``req*_valid`` in the same cycle.

The shootdown port follows the same rule. ``shootdown_ready`` is high for
exactly one cycle per command, and ``shootdown_done`` pulses once for each
accepted command.

The APB port follows the AMBA APB protocol without ``PSTRB`` and
``PPROT``. It adds wait states only to counter reads and while the APB
domain is in reset.

Formats
-------

.. list-table:: Request ``req*_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[47:30]``
     - Transaction tag, returned in the response
   * - ``[29]``
     - Write check
   * - ``[28]``
     - Read check
   * - ``[27:16]``
     - Source port
   * - ``[15:0]``
     - Segment

.. list-table:: Response ``rsp*_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[19:2]``
     - Transaction tag of the request
   * - ``[1:0]``
     - Status: 00 deny, 01 permit, 10 table error, 11 malformed

A request is permitted only if every bit that it asks for is set in the
bitmap. A request with both check bits clear is answered malformed (11) and
never reaches the table. Table error (10) means that the chunk came back
from the table with an uncorrectable error. The block does not check
transaction tags for uniqueness and answers every accepted request exactly
once, on the response channel with the same number.

The chunk key is ``K[22:0] = {segment[15:0], group[6:0]}`` with
``group = port[11:5]``. Port ``q = port[4:0]`` of the group has its read
permission in bit ``2q`` of the chunk and its write permission in bit
``2q+1``.

.. list-table:: Fetch
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - ``fetch_req_data[39:0]``
     - ``TABLE_BASE + segment * 1024 + group * 8``, a 40-bit sum, bits
       ``[2:0]`` zero
   * - ``fetch_rtn_data[63:0]``
     - The chunk
   * - ``fetch_rtn_data[71:64]``
     - Check bits of the (72,64) code of the specification, section
       Memories

Returns come in the order of the fetch requests, one for each, and carry no
identifier. At most 32 fetches are outstanding. A return that arrives with
no fetch outstanding is dropped.

.. list-table:: Shootdown range ``shootdown_range``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[15:0]``
     - First segment
   * - ``[31:16]``
     - Last segment, inclusive

A range whose first segment is greater than its last is empty. It is
handled like any other shootdown and clears no chunk by its range.

Registers
---------

The registers sit in the ``apb_pclk`` domain at word-aligned byte offsets.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` TABLE_VALID, opens the request ports after a full clear;
       ``[1]`` COUNT_HOLD, stops all eight counters (release 1.1)
   * - 0x004
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - ``[31:3]`` TABLE_BASE[31:3], ``[2:0]`` read as 0
   * - 0x008
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - ``[7:0]`` TABLE_BASE[39:32]
   * - 0x00C
     - ``STATUS``
     - RO
     - n/a
     - ``[0]`` ports open, ``[1]`` shootdown or clear running or
       pending, ``[2]`` drained (no request between acceptance and
       response, no fetch in flight), ``[3]`` core in reset or
       initializing
   * - 0x010
     - ``ERR_INJECT``
     - RW
     - 0
     - ``[13:0]``, see Error injection
   * - 0x020
     - ``CNT_TAG_CORRECTED``
     - RO
     - 0
     - Correctable way-word errors found by lookups
   * - 0x024
     - ``CNT_TAG_HARD``
     - RO
     - 0
     - Uncorrectable or stuck way-word errors
   * - 0x028
     - ``CNT_DATA_PARITY``
     - RO
     - 0
     - Parity errors in a selected way
   * - 0x02C
     - ``CNT_FILL_CORRECTED``
     - RO
     - 0
     - Fetch returns with a corrected error, dropped returns included
   * - 0x030
     - ``CNT_FILL_UNCORRECTABLE``
     - RO
     - 0
     - Fetch returns with an uncorrectable error, dropped returns included
   * - 0x034
     - ``CNT_MISSES``
     - RO
     - 0
     - Fetches issued by all slices, refetches included
   * - 0x038
     - ``CNT_MERGES``
     - RO
     - 0
     - Requests parked behind an existing owner
   * - 0x03C
     - ``CNT_SHOOTDOWNS``
     - RO
     - 0
     - Completed shootdown commands
   * - 0x040
     - ``ID``
     - RO
     - 0x41564302
     - Constant. The low byte is the revision: 02 from release 1.1, 01 in
       release 1.0.

Unlisted bits read as 0 and ignore writes. An access to an unmapped offset
or with ``apb_paddr[1:0]`` nonzero, and a write to a read-only register,
completes with ``apb_pslverr`` and read data 0 and changes nothing.

The counters are 32 bits wide and wrap. They count in the core domain, are
reset by ``rst_n`` only, and add the events of every slice, several in one
cycle included. A way-word or parity error counts once for each lookup that
finds it, even when that lookup serves two requests. A counter read holds
``apb_pready`` low until the value has crossed from the core. A counter
read that starts while ``STATUS[3]`` reads 1 completes at once with
``apb_pslverr`` and data 0, and so does a counter read that is waiting when
``STATUS[3]`` turns to 1. ``STATUS[3]`` turns to 1 two to three
``apb_pclk`` cycles after a core reset begins and reads 1 until two to three
``apb_pclk`` cycles after the initialization walk has ended, so every core
reset shows, the shortest included. A counter read that starts while a configuration write is still on
its way to the core also waits, as described below. Every other access
completes without wait states.

While the core's copy of ``COUNT_HOLD`` is 1, no counter changes. Events in
that time are not counted and are not kept for later. Counter reads work as
usual and return the held values, so eight reads under the hold give one
consistent set. A counter adds each cycle's events whole or not at all: the
events of the last cycle before the core loads a set hold are still
counted, and those of the cycle in which it loads a cleared hold are not.
Release 1.0 has no ``COUNT_HOLD``, and bit 1 of ``CTRL`` reads 0 there.

Each ``STATUS`` bit crosses from the core through its own synchronizer, so
the bits lag the core by two to three ``apb_pclk`` cycles and are not
coherent with each other. Bit 0 shows that the core holds the ports open,
and ``req*_ready`` can still drop while a skid buffer is full.

Every write of ``CTRL``, ``TABLE_BASE_LO``, ``TABLE_BASE_HI`` or
``ERR_INJECT`` is copied to the core by a request and acknowledge
handshake, and the core requests a copy of all of them after every core
reset. When several writes follow each other faster than the handshake, the
core acts on the last value. The core loads a write at most four
``apb_pclk`` cycles and four ``clk`` cycles after the ``apb_pclk`` edge at
which its transfer completes (about 43.6 ns). The fourth ``clk`` cycle
allows for the synchronizer of the copy's request, which can take one cycle
more when the request changes close to a ``clk`` edge. In simulation, where
it never does, every load came three ``clk`` cycles after the fourth
``apb_pclk`` edge. A counter read that starts
after such a write has completed waits until the core has loaded it, so its
value is sampled after the load. For a read in the cycle after setting
``COUNT_HOLD``, this adds about four ``apb_pclk`` cycles of wait states, and
the value read is already held.

A write of ``CTRL`` that changes only ``COUNT_HOLD`` starts no full clear
and leaves ``TABLE_VALID`` as it is. It is never refused, also while
``TABLE_VALID`` is 1. A write to ``TABLE_BASE_LO`` or
``TABLE_BASE_HI`` while ``TABLE_VALID`` is 1 is refused with
``apb_pslverr`` and changes nothing.

Latency and throughput
----------------------

Counting the acceptance edge as 0, a hit raises ``rsp_valid`` at edge 8,
and with ``rsp_ready`` high and nothing else contending its response
handshake takes place at edge 9. The hit latency is 9 cycles counted this
way, against a bound of 12. A malformed request takes the same time. A
miss is answered after its fetch return, and a correctable tag error adds a
scrub and a second lookup to the time of a hit.

At full hit rate both channels together sustain two checks a cycle,
unless two requests need different sets of one slice at the same time.
Such a pair takes two cycles in its slice. Two channels that stream one
chunk keep two checks a cycle. Each response channel delivers at most one
response a cycle.

A full-range shootdown with no misses outstanding takes at most 600
cycles, counted from the first cycle of ``shootdown_valid`` to the
``shootdown_done`` pulse.

Back-pressure
-------------

Requests of one channel are distributed in the order of acceptance. A
request that waits for a credit of its slice holds back the later requests
of its channel. A slice takes its requests from both channels in one queue,
and it issues a lookup only while a response slot is free for the
request's channel. A held ``rsp0_ready`` therefore fills the slice queues
and can in time stop channel 1 as well. Nothing is lost, and every request
is answered once ``rsp_ready`` returns.

A held ``fetch_req_ready`` stops new fetches. Hits and requests to chunks
already being fetched go on until the merge buffer of a slice is full, and
that slice then stops issuing lookups. ``fetch_rtn_ready`` is high whenever
the core is out of reset and initialized.

Ordering and collisions
-----------------------

Responses on one channel can come in any order, and you match them by
transaction tag. The table gives the outcome wherever requests meet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Hit under miss
     - A hit behind a miss to another chunk is answered without waiting for
       the fetch and can pass the miss's response.
   * - Requests to a chunk whose fetch is out
     - They park behind the owner and count in ``CNT_MERGES``. No other
       fetch is issued. The fill answers them one a cycle, in a free order.
   * - Two channels, one cold chunk, one cycle
     - One fetch, owned by the request of channel 0. The other counts as a
       merge.
   * - Request to a chunk whose fill has returned but is not yet installed
     - Answered from that fill, counted as a merge. A lookup of the set
       while the install writes it waits for the write and then hits.
   * - Two misses to different chunks of one set
     - Each owns a fetch and is installed. In a full set the later install
       can evict the earlier chunk. Answers are unaffected.
   * - Two requests to one set of one slice
     - Looked up together if they are the two oldest in the queue and came
       on different channels, else one after the other. The outcome is the
       same.
   * - Two requests to different sets of one slice
     - Looked up in two cycles. The outcome is the same.
   * - Two channels to one slice in one cycle
     - Both are queued, channel 0 first. When the slice has one queue
       credit left, the channels take it in turn. A request that cannot be
       looked up holds back the requests behind it in that slice.
   * - Request accepted before the shootdown handshake
     - Answered from the old or the new bitmap, which is free, and always
       before ``shootdown_done``.
   * - Request accepted after the shootdown handshake
     - Answered from a bitmap fetched after the handshake for every segment
       in the range. Its lookup waits for the walk, so it is not answered
       before the slice has finished the shootdown.
   * - Fetch in flight for a chunk in the range
     - Its data is dropped and the chunk is fetched again, which counts as
       a miss. The requests parked on it are answered from the new data.
       A request accepted before the handshake that misses on the chunk
       after the barrier owns a fetch of its own, so two fetches of the
       chunk can be out at once. Both return the new bitmap.
   * - Fill returned for a chunk in the range, not yet installed
     - It answers the requests parked on it, which were all accepted before
       the handshake, and is never installed.
   * - Shootdown while another shootdown or a ``TABLE_VALID`` clear runs
     - ``shootdown_ready`` stays low until the earlier one is done.
   * - Shootdown while ``rsp_ready`` is held low
     - ``shootdown_done`` waits until every response of a request accepted
       before the handshake has left its port.

The fabric manager must finish its table writes, as the memory controller
sees them, before it raises ``shootdown_valid``.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 24 32 24 20

   * - Event
     - Response
     - Cache
     - Counter
   * - Correctable error in a way word of the looked-up set
     - Normal, after a scrub and a second lookup
     - Word corrected
     - ``CNT_TAG_CORRECTED``
   * - Uncorrectable way-word error
     - As a miss
     - Affected ways cleared
     - ``CNT_TAG_HARD``
   * - Error still present at the second lookup (stuck bit)
     - As a miss
     - Affected ways cleared
     - ``CNT_TAG_CORRECTED`` at the first lookup, ``CNT_TAG_HARD`` at
       the second
   * - Parity error in the selected way
     - As a miss
     - Way cleared
     - ``CNT_DATA_PARITY``
   * - Fetch return with one flipped data or check bit
     - From the corrected chunk
     - Corrected chunk installed
     - ``CNT_FILL_CORRECTED``
   * - Fetch return with an uncorrectable error
     - Table error for every request parked on it
     - Not installed, never matched
     - ``CNT_FILL_UNCORRECTABLE``

A miss that follows an error is handled like any other miss. It fetches
the chunk, or parks if a fetch of that chunk is already out, and
``CNT_MISSES`` counts the fetch. After an uncorrectable return, the next
request to that chunk owns a new fetch. A stuck bit costs a miss on every
lookup of its set, but no request is lost or loops.

Error injection
~~~~~~~~~~~~~~~

``ERR_INJECT`` acts in the slice whose number matches its slice field.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[2:0]``
     - Slice
   * - ``[4:3]``
     - Way, used by the stuck mode
   * - ``[5]``
     - Array: 0 way word, 1 chunk
   * - ``[11:6]``
     - Bit, 0 to 26 in a way word (other values have no effect), 0 to 63
       in a chunk
   * - ``[12]``
     - Mode: 0 single, 1 stuck
   * - ``[13]``
     - Enable

In single mode, the next fill install in that slice after the new value
has reached the core flips the chosen bit of the installed way's word or
chunk. Only a write of ``ERR_INJECT`` arms it, never the reload after a
core reset. In stuck mode, every write of the chosen way's word or chunk forces
the bit to 1 while the enable is set, the writes of scrubs and of the
shootdown walk included. After a core reset the initialization walk may
force the bit into some, all or none of the sets. Every later lookup of a set written in that time
then misses and is answered from a fetch. Clearing the enable stops both
modes.

Configuration
-------------

After reset ``TABLE_VALID`` is 0 and the request ports are closed. You
write ``TABLE_BASE_LO`` and ``TABLE_BASE_HI`` and then set ``TABLE_VALID``.
When the core sees the rise, it clears every cached chunk with an internal
full-range shootdown, which neither pulses ``shootdown_done`` nor counts in
``CNT_SHOOTDOWNS``, and then opens the request ports. A rise during a clear
runs another clear after it, and the ports open only when the last one has
completed. A pending clear goes ahead of a waiting shootdown. Writing 1
while ``TABLE_VALID`` is already 1 has no effect.

Clearing ``TABLE_VALID`` closes the request ports once the value reaches the
core. Requests already accepted are answered and fetches in flight
complete. To change the base, you clear ``TABLE_VALID``, wait until
``STATUS`` shows drained, write the base and set ``TABLE_VALID`` again. A
request still in flight when the base changes may be answered from either
table.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``req*_ready``, ``rsp*_valid``, ``fetch_req_valid``,
       ``fetch_rtn_ready``, ``shootdown_ready`` and ``shootdown_done`` are
       low from the first cycle of ``rst_n``, forced by a reset
       synchronizer beside the ports of each edge. Accepted requests are
       never answered, outstanding fetches are abandoned, and a shootdown
       in progress gets no ``shootdown_done``, so the fabric manager must
       issue it again. The counters restart from 0, and ``STATUS[3]``
       reads 1 until the initialization walk has ended. The APB registers keep their values, and the core
       reloads ``COUNT_HOLD`` with the rest of the configuration, so a hold
       that was set stays set and the counters stay at 0 under it.
   * - ``apb_presetn`` alone
     - The registers return to their reset values. The core keeps its
       copy until the APB domain leaves reset and then loads
       ``TABLE_VALID`` 0 and closes the request ports. It loads
       ``COUNT_HOLD`` 0 at the same time, so the counters count again.
       It also loads ``ERR_INJECT`` 0, so an injection stops. It keeps its
       ``TABLE_BASE`` until a copy that sets ``TABLE_VALID`` arrives, so
       every accepted request is fetched from the table it was accepted
       under. Accepted requests are answered, shootdowns complete, and the
       counters keep their values.
       A counter read in progress is abandoned.

The shortest reset pulse is one period of its clock, with the clock
running. No port accepts a transfer while the logic behind it is in reset
or initializing. After ``rst_n`` is released the slices clear their arrays
(256 cycles) and the core reloads the configuration. The request ports open
once both are done and ``TABLE_VALID`` is 1. The reload runs no full clear,
because the walk has already zeroed every way. ``fetch_rtn_ready`` and
``shootdown_ready`` follow the end of initialization. A request offered in
the first cycle of ``req*_ready`` is accepted, misses and is fetched from
the programmed base.

``apb_pready`` comes from a register, which the synchronized APB reset
clears, and not from the reset synchronizer. A transfer can therefore still
complete up to the second ``apb_pclk`` edge after ``apb_presetn`` is
asserted, and the registers are reset after it. A transfer whose setup
phase falls in the synchronized reset is held with ``apb_pready`` low until
the reset has ended, and then completes normally. The request ports stay
closed until you program the base and set ``TABLE_VALID`` again.

The memory controller's fetch front end must be reset with ``rst_n``,
because a return of a fetch issued before the reset would otherwise be
taken for the first new fetch.

Slice ports
-----------

The slice ``avc_slice`` has every port on the east edge of its own frame.
Lane ``c`` carries channel ``c``. A lane's request word is
``{txn[17:0], write, read, portbit[4:0], tag[11:0], set[7:0]}``, 45 bits with
the set in ``[7:0]``, and a lane's response is ``{txn, status}`` as in the
response format. Every output is registered.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset tree
   * - ``slice_id``
     - in
     - 3
     - Slice number, tied at the top
   * - ``in_valid``
     - in
     - 2
     - Request valid per lane, from the distributor register
   * - ``in_req``
     - in
     - 90
     - Lane 0 in ``[44:0]``, lane 1 in ``[89:45]``
   * - ``credit_return``
     - out
     - 2
     - Each bit returns one queue credit
   * - ``init_done``
     - out
     - 1
     - High once the initialization walk has finished
   * - ``sd_valid``
     - in
     - 1
     - One-cycle pulse, a shootdown barrier with ``sd_range``, never
       again before ``sd_done``
   * - ``sd_range``
     - in
     - 32
     - Shootdown range
   * - ``sd_done``
     - out
     - 1
     - One-cycle pulse, once per barrier
   * - ``out_valid``
     - out
     - 2
     - Response valid per lane
   * - ``out_rsp``
     - out
     - 40
     - Lane 0 in ``[19:0]``, lane 1 in ``[39:20]``
   * - ``out_credit``
     - in
     - 2
     - One response credit returned per channel
   * - ``miss_valid``
     - out
     - 1
     - One-cycle pulse per fetch request
   * - ``miss_key``
     - out
     - 23
     - Chunk key to fetch
   * - ``miss_entry``
     - out
     - 5
     - Owner merge entry
   * - ``miss_credit``
     - in
     - 1
     - One miss credit returned
   * - ``fill_valid``
     - in
     - 1
     - Fill broadcast to all slices
   * - ``fill_slice``
     - in
     - 3
     - Slice that owns the fill
   * - ``fill_entry``
     - in
     - 5
     - Owner entry
   * - ``fill_data``
     - in
     - 64
     - Corrected chunk
   * - ``fill_error``
     - in
     - 1
     - Uncorrectable return
   * - ``inject_arm``
     - in
     - 1
     - One-cycle pulse when a new ``ERR_INJECT`` value reaches the core
   * - ``inject_cfg``
     - in
     - 14
     - ``ERR_INJECT[13:0]`` as held in the core
   * - ``event_out``
     - out
     - 5
     - One-cycle pulses: ``[0]`` tag corrected, ``[1]`` tag hard error,
       ``[2]`` data parity, ``[3]`` fetch issued, ``[4]`` merge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains

The slice starts with 8 response credits per channel and 2 miss credits,
and the top starts with no queue credits. After its walk the slice returns
its 16 queue credits, at most two a cycle, and then one for each request
that leaves its queue.

From release 1.2 the slice gates the clocks of its memories and of its
internal data registers (specification, section Slice clock gating from
release 1.2). No port, register or timing of this specification changes:
every slice output is driven by the same registers as in release 1.1, none
of them behind a new gate, and ``out_rsp`` still changes in cycles without
``out_valid`` as it did before. The slice's pins, pin order and outline are
those of release 1.0. During scan shift every gate is open, so the memories
are clocked at the shift clock and their contents are lost, as in earlier
releases.
