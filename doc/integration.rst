Pipestone-AVC integration notes
===============================

``avc_top`` is delivered as a hard macro of 326.160 by 557.820 um that
holds eight ``avc_slice`` macros of 127.872 by 128.520 um (floorplan
reports of the runs T19 and S15). You connect it to the CXL port
transaction layers on the west, to the memory controller's fetch front end
on the east, and to the fabric manager, the APB bus and the test controller
on the north. It also carries the memory controller's 576-bit read-return
bus from south to north. The ports and their behaviour are given in the
interface specification.

Release 1.4
-----------

Release 1.4 repairs the answer order of the slices' merge buffers and
keeps the block's abstract. The outline, ports, pins, pin order, bump pads
and the top's own cells and wires are release 1.3's, and the slice's LEF
is release 1.0's byte for byte. What changes for the chip is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.4 against release 1.3
   * - Behaviour
     - Each slice answers ready requests and installs filled chunks in
       round-robin order of its merge entries, so no request whose chunk
       has returned waits while more than ``MERGE_ENTRIES`` - 1 others of
       its slice are answered. Answers still come one a cycle in a free
       order (interface specification, section Ordering and collisions).
   * - Liberty and power
     - New slice and top timing views. The block draws 166.46 mW on the
       workload (release 1.3: 167.28 mW).
   * - Clocks
     - The slice's registers are clocked 178.1 ps after its clock pin at SS
       and 107.2 ps at FF on average (release 1.3: 172.5 and 103.2 ps).
       Skew across levels is 55.9 ps at SS and 30.4 ps at FF, and the
       block's clock latency at its pin is unchanged.
   * - Scan
     - Chains 0 to 7 have 5,642 flops (section Scan chains). Every chain
       keeps its polarity.
   * - Views
     - ``make fix2-handoff`` writes the package of release 1.4 in
       ``build/handoff_fix2``.

Release 1.3
-----------

Release 1.3 repairs four defects at the block's ports and keeps the
block's abstract. The outline, ports, pins, pin order and bump pads are
release 1.2's, the slice's LEF is release 1.0's byte for byte, and no cell
of the top moved. What changes for the chip is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.3 against release 1.2
   * - Behaviour
     - An APB reset alone no longer loads a table base of 0 into the core,
       so requests accepted before it are fetched from the programmed
       table. Each slice sends its fetches in round-robin order. A fetch
       return with no fetch request transfer outstanding is dropped.
   * - Status and counter reads
     - ``STATUS[3]`` reads 1 from every core reset to the end of the
       initialization walk (section Resets). A counter read that starts in
       that time completes at once with ``apb_pslverr`` and data 0, where
       release 1.2 held it with wait states until the walk had ended.
   * - Liberty and power
     - New slice and top timing views. The block draws 167.28 mW on the
       workload (release 1.2: 166.45 mW).
   * - Clocks
     - Skew across levels is 54.3 ps at SS and 30.8 ps at FF (release 1.2:
       54.1 and 27.3 ps), and the block's clock latency at its pin is
       unchanged.
   * - Scan
     - Chains 0 to 7 have 5,594 flops and chain 8 has 6,733 (section Scan
       chains). Every chain keeps its polarity.
   * - Views
     - ``make fix1-handoff`` writes the package of release 1.3 in
       ``build/handoff_fix1``.

Release 1.2
-----------

Release 1.2 lowers the slice's power and keeps the block's abstract. The
outline, ports, pins, pin order, bump pads and the top's own cells and
wires are release 1.1's, and the slice's LEF is release 1.0's byte for
byte. What changes for the chip is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.2 against release 1.1
   * - Liberty and power
     - New slice and top timing views. The block draws 166.45 mW on the
       workload instead of 222.83 mW. Most of the saving rests on the
       memory model, which charges its clock pin at every edge, while a
       compiled memory draws most of its energy on enabled cycles. Keep
       the power feed sized for release 1.1's figure until the memories'
       real power with a gated clock is known.
   * - Clocks
     - The slice's register clock arrives at 171.8 ps at SS and 104.6 ps at
       FF (release 1.1: 168.2 and 102.9 ps), behind a tree whose leaf
       buffers are sized for their loads. Skew across levels is 54.1 ps
       at SS and 27.3 ps at FF, and the block's clock latency at its pin
       is unchanged.
   * - Scan
     - Release 1.1's scan table stands. During shift every clock gate is
       open, so the memories are clocked and lose their contents.
   * - Views
     - ``make pwr1-handoff`` writes the package of release 1.2 in
       ``build/handoff_pwr1``. Its slice folder holds the release 1.2
       slice.

Release 1.1
-----------

Release 1.1 adds the counter hold (``CTRL[1]``, ``COUNT_HOLD``) and reads
0x41564302 from ``ID``. It was made as a functional ECO of the routed top of
release 1.0, so the block's outline, ports, pins, pin order, bump pads and
the eight slices are those of release 1.0, and no cell of release 1.0 moved.
What changes for the chip is listed below. Every other section of these
notes holds for both releases unless it names one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.1 against release 1.0
   * - Registers
     - ``CTRL[1]`` is ``COUNT_HOLD`` (section Reading the counters).
       ``ID`` reads 0x41564302. Firmware that writes ``CTRL`` must give
       bit 1 the value it wants, since release 1.0 ignored it.
   * - Counter reads
     - A counter read that starts after a configuration write has
       completed waits until the core has loaded that write, up to about
       four more ``apb_pclk`` cycles of wait states.
   * - Scan chains
     - Chain 8 has 6,726 flops and chain 9 has 163 (section Scan chains).
       Both still invert, so release 1.0's patterns keep their polarity,
       but their lengths change.
   * - Layout
     - 49 cells added, 32 removed, one resized to LVT in place, 195 nets
       routed again, no cell moved. The outline, ``LEF`` pins and GDS of
       the slice are unchanged.
   * - Views
     - ``make eco-handoff`` writes the package of release 1.1 in
       ``build/handoff_eco1`` (section Hand-off views). Its slice folder is
       release 1.0's slice.

Instantiation
-------------

You instantiate the module ``avc_top``. It has no parameters, because every
choice of the design (eight slices, 24 merge entries a slice, the scan
chains) is fixed in the delivered layout. The interface specification,
section Ports, lists the ports, and each group stands on one edge:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Connected to
   * - West
     - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``, ``clk``, ``rst_n``
     - CXL port transaction layers, core clock and core reset
   * - East
     - ``fetch_req_*``, ``fetch_rtn_*``
     - Memory controller's fetch front end
   * - North
     - ``shootdown_*``
     - Fabric manager
   * - North
     - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - APB bus
   * - North
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - Test controller
   * - North
     - ``pass_out``
     - Read-return bus, onward to the northern neighbour
   * - South
     - ``pass_in``
     - Read-return bus from the memory controller

Read the block from its hand-off views (section Hand-off views). The LEF
serves placement and routing, the Liberty models serve timing, the routed
netlist and its SPEF serve flat timing and gate-level simulation, and the GDS
is merged into the chip. The scan chains, clock trees and repair buffers
exist only in the layout, so the views describe the delivered block and the
RTL does not.

Placement
---------

Place the block in R0, north up, so that each edge faces the neighbour
given in section Instantiation. The pin positions and the bump pads below
are given for this orientation. Inside, the slices stand in two columns against the
west and east edges, four rows high, around a spine of 70.416 um. The three
channels between the slice rows are 11.832 um wide, and the middle one holds
the west and east pins.

The abstract blocks M1 to M9 and the threshold-voltage implant layers over
exactly the outline. No chip wire can cross the block, and the abstract
has no halo. The block's own checks saw it alone, so the spacing between
its edge shapes and the chip's cells and wires is checked only by the chip's
DRC of the merged layout.

The pass-through neighbours abut the north and south edges. Their pins must
meet ``pass_in`` and ``pass_out`` bit for bit on M5, at the positions of the
pin plan (section Pass-through). On the west and east edges the chip routes
to the pins in the middle channel, and the chip's bump grid must meet the
block's M9 pads (section Power).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Layers
   * - ``avc_slice``
     - Signals M1 to M6, supply pins on M6 straps
   * - ``avc_top``
     - Signals M1 to M7, power grid on M8 and M9 joined to the slices
       through M7 straps, supply pins on M9

Pin plan
--------

The slices block M1 to M6 over their area, so top signals reach the spine
only through the channels between slice rows or over the spine itself. The
request and response pins and the clock therefore sit on the west edge in
the middle channel, and the fetch pins on the east edge in the same
channel. The pin sites below count every second track of an edge's two pin
layers over its span. Each pass-through bus must lie on one layer, so it
takes every M5 track, 576 pins in 27.6 um. The pin counts and positions are
those of the top's LEF in the hand-off views of T19.

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 10 10 24

   * - Edge and span
     - Ports
     - Pins
     - Layers
     - Pin sites
     - Pins placed at
   * - West, middle channel (11.8 um)
     - ``req*``, ``rsp*``, ``clk``, ``rst_n``
     - 146
     - M4, M6
     - 215
     - y = 273.4 to 284.2 um
   * - East, middle channel (11.8 um)
     - ``fetch_req_*``, ``fetch_rtn_*``
     - 116
     - M4, M6
     - 215
     - y = 273.4 to 284.2 um
   * - North, over the spine (70.4 um)
     - ``pass_out``, ``shootdown_*``, ``apb_*``, ``scan_*``,
       ``test_mode``
     - 716
     - M5, M7
     - 1,283
     - x = 128.4 to 195.4 um
   * - South, over the spine (70.4 um)
     - ``pass_in``
     - 576
     - M5, M7
     - 1,283
     - x = 147.1 to 174.7 um, all on M5

On the north edge the APB and scan pins take the western part of the span,
``pass_out`` the middle and ``shootdown_*`` the eastern part. Both
pass-through buses keep their bit order from west to east, and
``pass_out[i]`` stands 2.064 um east of ``pass_in[i]``.

Clocks
------

``clk`` runs at 1,100 MHz (909 ps) and ``apb_pclk`` at 100 MHz, asynchronous
to each other. ``clk`` enters on the west edge in the middle channel (M4,
y = 279.23 um) and ``apb_pclk`` on the north edge (M7, x = 133.78 um). Both
clocks must run for the configuration to reach the core and for counter
reads to complete.

The block's own trees insert the delays below between each clock pin and
the block's registers. The mean arrival at the port registers and their
distance from it come from the top's sign-off at the release bars on T19.
The range over every register of both levels comes from ``make
clock-skew`` on the routed levels of S15 and T19, which measures SS and FF
only.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - Clock
     - Corner
     - Mean arrival at the port registers
     - Port registers from the mean, at most
     - Every register of both levels (skew)
   * - ``clk``
     - SS
     - 434.5 ps
     - 12.9 ps
     - 393.2 to 450.4 ps (57.2 ps)
   * - ``clk``
     - TT
     - 324.4 ps
     - 12.4 ps
     - not measured
   * - ``clk``
     - FF
     - 263.0 ps
     - 12.4 ps
     - 245.6 to 276.1 ps (30.4 ps)
   * - ``apb_pclk``
     - SS
     - 210.2 ps
     - 0.7 ps
     - 209.4 to 210.9 ps (1.4 ps)
   * - ``apb_pclk``
     - TT
     - 154.1 ps
     - 1.5 ps
     - not measured
   * - ``apb_pclk``
     - FF
     - 123.9 ps
     - 1.7 ps
     - 121.4 to 125.7 ps (4.2 ps)

The port budgets count from the mean arrival at the port registers, not from
the clock pin. They therefore assume that the chip's registers at the other
end of each port path are clocked at the same moment as the block's port
registers. Build the chip's tree so that it reaches each clock pin of the
block earlier than those registers by the mean arrival above, for example
by giving the pin an insertion delay of 434.5 ps (``clk``) and 210.2 ps
(``apb_pclk``) when the tree is balanced at SS. The block's delay falls to
263.0 ps at FF, so check the balance at FF as well, where the chip's own
tree may scale differently.

Skew between the chip's registers and the block's mean arrival is not
covered by the budgets. The chip must count it in its own part, for setup
against the budget and for hold against the minimum of 0 ns. The block's
side already carries 27 ps of setup and 8 ps of hold uncertainty and 5%
OCV. The Liberty models hold the block's trees in their arcs, which count
from the clock pins, so the chip's static timing needs no latency of its
own for the block, and only the chip's tree needs the figures above. They
were measured with a ``BUFx4_ASAP7_75t_R`` driving each clock pin, as it
drives every input.

In scan shift both clocks run at 100 MHz and must come in phase from the
tester's one shift clock, because the shift constraints time the paths
between them over the full period.

Port budgets
------------

Each budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's port registers (section Clocks).
Every budget has a minimum of 0 ns, every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF. Every port is
timed against ``clk`` except ``apb_*``, ``scan_in[9]`` and ``scan_out[9]``,
which are timed against ``apb_pclk``. The budgets are those of the
functional and shift constraints of the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func``
     - ``shift``
   * - ``req*``, ``rsp*``
     - 410 ps
     - 3 ns
   * - ``fetch_*``
     - 455 ps
     - 3 ns
   * - ``shootdown_*``
     - 455 ps
     - 3 ns
   * - ``pass_*``
     - 320 ps
     - 3 ns
   * - ``apb_*``, ``apb_presetn`` included
     - 5 ns
     - 3 ns
   * - ``scan_in[0:8]``, ``scan_out[0:8]``, ``scan_en``, ``test_mode``
     - 272.7 ps (30% of 909 ps)
     - 3 ns, ``scan_en`` against both clocks
   * - ``scan_in[9]``, ``scan_out[9]``
     - 3 ns (30% of 10 ns)
     - 3 ns
   * - ``rst_n``
     - None (see below)
     - 3 ns

The fetch budget is larger because the memory controller sits across the
die, and the pass-through budget is smaller because its neighbours abut the
block. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 and
``rst_n`` is taken as asynchronous. The block bounds its own path from the
``rst_n`` pin to the reset synchronizers to one ``clk`` period and does not
check hold on it, so the chip may drive ``rst_n`` from any source. The
top's whole sign-off run on T19 meets every budget at SS, TT and FF in both
modes, with +58.0 ps of setup slack at SS and +5.7 ps of hold slack at FF in
``func``.

Pass-through
------------

``pass_out`` is ``pass_in`` delayed by exactly two ``clk`` cycles. The two
register rows stand inside the block at about 27% and 73% of its height.
They have no reset and no clock gate, so ``pass_out`` is unknown for two
cycles after ``clk`` starts, and they are on the top's ``clk`` scan chain.
The logic belongs to the memory controller, and this block places and
times it.

The southern neighbour launches ``pass_in`` from a register clocked at the
block's mean clock arrival, and its clock-to-output and wire must fit in
320 ps. The northern neighbour must take ``pass_out`` within 320 ps of the
same moment, its wire and setup included. For hold, the block assumes that
``pass_in`` changes no earlier than that moment, and ``pass_out`` may
change right after it, so the northern neighbour's wire must cover its own
hold time. Flat timing of both levels (``make flat-timing`` on S15 and T19)
finds all 576 bits passing exactly two registers, with these worst slacks
inside the block:

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 15 15

   * - Segment
     - Outside the block
     - Inside
     - Setup, SS
     - Hold, FF
   * - ``pass_in`` to the southern row
     - 320 ps, southern neighbour
     - 562 ps
     - +160.6 ps
     - +6.2 ps
   * - Southern row to northern row
     - None
     - 882 ps
     - +247.7 ps
     - +113.0 ps
   * - Northern row to ``pass_out``
     - 320 ps, northern neighbour
     - 562 ps
     - +176.7 ps
     - +57.8 ps

The buses lie on M5 at every track, 0.048 um apart. ``pass_in[0]`` stands at
x = 147.132 um on the south edge and ``pass_in[575]`` at x = 174.732 um.
``pass_out[0]`` stands at x = 149.196 um on the north edge and
``pass_out[575]`` at x = 176.796 um. A neighbour that abuts the block must
place its pins on the same tracks.

Fetch front end
---------------

The memory controller's fetch front end must be reset with ``rst_n``.
Fetch returns carry no identifier and are matched to requests by order, so
a return of a fetch issued before a core reset would be taken for the
first fetch after it and would install one chunk's bitmap as another's. The
front end must also:

* return exactly one 72-bit word for each fetch request, in request order,
* accept up to 32 outstanding fetches, or hold back further ones with
  ``fetch_req_ready``,
* deliver the check bits of the (72,64) code that the specification gives
  in section Memories,
* make every table write that precedes a shootdown command visible to the
  fetches that follow it.

Resets
------

Both resets are active low and may be asserted asynchronously. The block
synchronizes their release with two stages in each domain, so you need not
time the release. Each reset must be held for at least one period of its own
clock with that clock running, 909 ps for ``rst_n`` and 10 ns for
``apb_presetn``. After ``rst_n`` rises, the core leaves reset five ``clk``
edges later and the slices then clear their arrays for 256 cycles. The
request ports open only after that, once the configuration has been loaded
and ``TABLE_VALID`` is 1.

At power-up, assert both resets while the clocks start and release them
once each clock has run for a period. Either may be released first, because
the request ports stay closed until you set ``TABLE_VALID``. Either reset
may also be applied alone, in mid-traffic:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Effect
     - What you must do afterwards
   * - ``rst_n`` alone
     - Clears all core state, the counters included. The handshake outputs
       fall from the first cycle. Accepted requests are never answered,
       outstanding fetches are abandoned, and a shootdown in progress ends
       without ``shootdown_done``. The APB registers keep their values, and
       the core reloads ``CTRL``, ``TABLE_BASE`` and ``ERR_INJECT`` from
       them with no full clear.
     - Reset the fetch front end with the same pulse. Send again every
       request that was not answered, and have the fabric manager issue an
       unfinished shootdown again. Write ``ERR_INJECT`` again to arm a
       single injection. Note that the counters restart from 0.
   * - ``apb_presetn`` alone
     - Returns ``CTRL``, ``TABLE_BASE`` and ``ERR_INJECT`` to 0. Once the
       APB domain leaves reset, the core loads ``TABLE_VALID`` 0 and closes
       the request ports. It also loads ``ERR_INJECT`` 0, so an injection
       stops, and keeps the table base until you set ``TABLE_VALID`` again,
       so accepted requests are fetched from the programmed table. Accepted
       requests are answered, shootdowns
       complete, and the counters keep their values. A counter read in
       progress is abandoned.
     - Program the table again (section Table programming), which runs a
       full clear before the ports open. Repeat an abandoned counter read.
   * - Both
     - Both of the above, as at power-up.
     - Reset the fetch front end with ``rst_n`` and program the table.

While the core is in reset or initializing, ``STATUS[3]`` reads 1 and a
counter read completes at once with ``apb_pslverr`` and data 0. Every core
reset shows there, the shortest included, so a 1 tells you that the
counters restarted. The interface
specification, section Resets, gives the behaviour at the ports in full.
In test mode the block takes both resets straight from their pins.

Table programming
-----------------

The request ports stay closed after reset until ``CTRL.TABLE_VALID`` is
set, so the block never fetches from a base that has not been written.
Program the table in this order:

#. Write ``TABLE_BASE_LO`` (0x004) and ``TABLE_BASE_HI`` (0x008), in either
   order. The base is the byte address of the bitmap of segment 0, and its
   bits [2:0] read as 0. The table spans 64 MiB from it, 1 KiB for each of
   the 65,536 segments.
#. Leave ``ERR_INJECT`` (0x010) at 0, except in error tests.
#. Write 1 to ``CTRL`` (0x000). The core sees the rise, clears every cached
   chunk with an internal full-range shootdown, and then opens the request
   ports. The clear gives no ``shootdown_done`` and is not counted in
   ``CNT_SHOOTDOWNS``. ``STATUS[1]`` reads 1 while it runs, and
   ``STATUS[0]`` reads 1 once the ports are open.

With no misses outstanding, the clear takes about as long as a full-range
shootdown, which took 529 cycles in the shootdown run of the top's whole
sign-off on T19.

While ``TABLE_VALID`` is 1, a write to ``TABLE_BASE_LO`` or
``TABLE_BASE_HI`` completes with ``apb_pslverr`` and changes nothing, and a
second write of 1 to ``CTRL`` has no effect. To move the table, write 0 to
``CTRL``, wait until ``STATUS[2]`` shows the block drained, write the base
and set ``TABLE_VALID`` again. Every rise runs its own full clear, so no
chunk of the old table survives it. A rise runs its clear only if the core
has loaded the 0 before it, so write 1 no sooner than four ``apb_pclk`` and
four ``clk`` cycles after the transfer that wrote 0. A request still in flight when the base
changes may be answered from either table. A core reset alone needs none of
this, because the core reloads the programmed values and its
initialization walk stands in for the clear.

Reading the counters
--------------------

The eight counters count in the core and are read one at a time over APB.
In release 1.0 traffic goes on counting between the reads, so the eight
values belong to different instants. From release 1.1 you read one
consistent set as follows:

#. Write ``CTRL`` with ``COUNT_HOLD`` (bit 1) set and ``TABLE_VALID``
   (bit 0) at its present value, for example 0x3 while the ports are
   open. This write starts no full clear and is never refused.
#. Read the eight counters (0x020 to 0x03C). The first read waits until the
   core has loaded the hold, so every value is sampled under it.
#. Write ``CTRL`` again with bit 1 clear. Counting resumes once the core
   has loaded the write.

Events that occur while the hold is set are not counted and are not kept
for later, so keep the hold short if you want rates. A core reset alone
keeps the hold as it was programmed and restarts the counters from 0, and
an APB reset alone clears the hold. The interface specification, section
Registers, gives the latency of the copy and which events count in the
cycle it arrives.

Scan chains
-----------

The block has ten scan chains, each with its own ``scan_in`` and
``scan_out`` bit on the north edge, and one ``scan_en`` for all. Every flop
is on a chain except the ten flops of the five reset synchronizers, and no
chain crosses between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 48 16

   * - Chain
     - Clock
     - Flops
     - Content
     - ``scan_out``
   * - 0 to 7
     - ``clk``
     - 5,642 each (5,594 in release 1.3, 5,570 before)
     - Chain ``k`` runs through the four chains of ``u_slice<k>`` in
       series (1,410, 1,411, 1,410 and 1,411 flops)
     - As shifted in
   * - 8
     - ``clk``
     - 6,733 (6,726 in releases 1.1 and 1.2, 6,725 in release 1.0)
     - The top's ``clk`` domain, the two pass-through rows included
     - Inverted
   * - 9
     - ``apb_pclk``
     - 163 (161 in release 1.0)
     - The APB register block
     - Inverted

The lengths were measured by the scan shift simulation on the routed
netlists (``make scan-shift-top`` on S15 and T19 for release 1.0, ``make
eco-scan-shift`` on the ECO's top for release 1.1, ``make fix1-scan-shift``
for release 1.3, ``make fix2-scan-shift`` for release 1.4). It shifts a
random stream through every chain and found each stream at ``scan_out``
after exactly the chain's length in cycles, 51,446 scan flops in all in
release 1.0, 51,449 in releases 1.1 and 1.2, 51,648 in release 1.3 and
52,032 in release 1.4. Chains 8 and 9 have an odd number of
inverting links, so their ``scan_out`` gives the complement of the bits
shifted in. Each scan flop passes the chain on from its inverting output,
so a chain's polarity follows the number of flops and inverters on it. In
release 1.1 the core's copy of ``COUNT_HOLD`` joins chain 8 with one
inverter after it, and the two APB flops of the hold join chain 9, so both
chains keep release 1.0's polarity. In release 1.3 each slice adds 24 flops
to its chains, and the table reader's seven new flops join chain 8 with one
more inverter after them, so every chain keeps its polarity. In release
1.4 each slice adds 48 flops to its chains, 12 to each of the four, and the
top's chains 8 and 9 stay as they are. ``make fix2-scan-shift`` holds
every chain to this table, and its self-test (``make fix2-scan-selftest``)
sees it fail against release 1.3's lengths and on a slice with one flop of
a chain out of shift.

To shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``apb_presetn`` at
1, and run ``clk`` and ``apb_pclk`` in phase at 100 MHz from the tester's
shift clock. The longest chain takes 6,733 cycles (6,726 in releases 1.1
and 1.2), 67.3 us for each load.
The shift constraints do not hold ``scan_en``, so they time the capture
paths at 10 ns as well as the shift. No capture at speed was timed.
``test_mode`` is static and must be held at 0 in functional operation.

Power
-----

The block is fed on M9 through 112 pads of 16 by 16 um at a 40 um pitch,
which stand for the chip's bumps. They are the ``VDD`` and ``VSS`` pins of
the block's LEF, and the chip must place a bump on each. They stand in
eight columns of 14 pads, VDD and VSS in turn (``make top-bumps`` in the
power grid of T19):

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Rail
     - Column centres
     - Row centres
   * - VDD
     - x = 23.08, 103.08, 183.08 and 263.08 um
     - y = 18.91 um and every 40 um up to 538.91 um
   * - VSS
     - x = 63.08, 143.08, 223.08 and 303.08 um
     - The same rows

Each pad is drawn as six M9 straps 1.0 um wide and 2.0 um apart, because M9
may be at most 2 um wide. The drop analysis feeds each strap at three
points.

The 3% IR-drop limit per rail, measured from the block's M9 pins, is shared
as 2.5% to the top and 0.5% to each slice, because the drops of the two
levels add. The chip's own drop above those pins is not part of it. The
whole sign-off runs measure the static drop at the power of the testbench's
sustained workload at TT:

.. list-table::
   :header-rows: 1
   :widths: 20 28 18 18 16

   * - Level
     - Run
     - VDD
     - VSS
     - Share
   * - ``avc_top``
     - T19, whole sign-off run
     - 1.130% (7.91 mV)
     - 1.103% (7.72 mV)
     - 2.5%
   * - ``avc_slice``
     - S15, whole sign-off run
     - 0.371% (2.60 mV)
     - 0.304% (2.13 mV)
     - 0.5%
   * - Both levels
     - Sum of the two
     - 1.50%
     - 1.41%
     - 3%

In that workload the block draws 222.8 mW, and each slice 25.8 mW of it
(the same runs). Both figures, and the drop, use an estimate of 4 mW for
each of the 24 SRAM macros, which the sign-off adds to what the SRAM's own
view gives.

Hand-off views
--------------

``make eco-handoff`` writes the views of release 1.1 from the routed
databases of S15 and of the ECO's top, one folder per level under
``build/handoff_eco1`` (``avc_top`` and ``avc_slice``), and holds them to
one another. The release run of release 1.1 (commit 13ec0eb) built this
package and its checks passed. ``make handoff`` writes those of release 1.0, from S15 and
T19, under ``build/handoff`` in the same way. The slice's views are the
ones that the top was built and signed off with, and they are the same in
both releases. In the names below, ``<level>`` is
``avc_top`` or ``avc_slice``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Levels
     - Content
   * - ``<level>.gds``
     - Both
     - Layout. The top's holds the eight slice layouts merged in. The SRAMs
       are black boxes, drawn as their LEF pins.
   * - ``<level>.lef``
     - Both
     - Abstract with the outline, every pin, ``VDD`` and ``VSS``, and each
       used layer blocked over the die
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - Both
     - Timing models at SS (0.63 V, 100 C), TT and FF, each written in a
       session that loads that corner alone, from the functional
       constraints without their port drivers, on the extracted wires and
       the clock trees as built
   * - ``<level>.v``
     - Both
     - Routed netlist. The slice's leaves out fill and tap cells.
   * - ``<level>.spef``
     - Both
     - Extracted parasitics with couplings, one file for every corner,
       since one set of RC rules serves them all. The top's file holds the
       top's own nets, and each slice copy takes the slice's file under its
       instance name (``u_slice0`` to ``u_slice7``).
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Both
     - Constraints of each mode, resolved so that they source no other
       file and hold no variable or expression: the clocks, uncertainty,
       derates, case analysis, exceptions and port delays as numbers, each
       group under its reason. The port delays count from the clock pin of
       one named register whose early and late arrival lie nearest the
       mean clock arrival at SS, TT and FF.
   * - ``<level>_pins.csv``
     - Both
     - Pin plan: direction, edge, layer, centre and box in um of every
       signal pin, read from the routed DEF
   * - ``avc_top_bumps.csv``
     - ``avc_top``
     - The 112 M9 supply pads (56 ``VDD``, 56 ``VSS``) with their
       positions, size and feed points
   * - ``avc_slice_budgets.csv``, ``avc_slice_budgets.txt``
     - Both
     - Every slice port with its direction, interface, budget outside and
       inside the slice, and the worst slack against the outside budget in
       each of the eight placements, setup at SS and hold at FF
   * - ``avc_top_flat_timing.txt``, ``avc_top_flat_timing_paths.txt``
     - ``avc_top``
     - Flat timing of the top with its eight slice copies on extracted
       parasitics, setup at SS and hold at FF in both modes: the worst path
       of each class (inside a slice, slice to spine, spine to slice,
       spine, top inputs, top outputs, the three pass-through stages) with
       its slack by slice copy, the pass-through latency, and each class's
       worst paths in full
   * - ``avc_top_clock_skew.txt``
     - ``avc_top``
     - Clock skew and latency across both levels at SS and FF
   * - ``check.txt``, ``MANIFEST.txt``
     - Both
     - The check's report, and the size and SHA-256 of every other file of
       the folder

The check (``scripts/check_handoff.py``) reads the files of a level and
holds them to one another. It fails unless the port bits of the netlist are
exactly the signal pins of the LEF, of each Liberty cell, of the SPEF, of
the pin plan and, at the slice, of the budget table. It also fails unless
the LEF has ``VDD`` and ``VSS``, each Liberty library names its corner, the
GDS has the level as its one top cell spanning the LEF outline, with eight
``avc_slice`` instances in the top's, each SDC creates every clock of the
level and sources nothing, the budget table has eight placements with no
negative slack and equals the copy in the other folder, every pin and pad
lies inside the outline on a layer of the LEF, the flat timing has a path
of every class in both modes with the pass-through at two cycles, the skew
is within 100 ps, and every file is in the MANIFEST with its size and hash.
``make handoff-selftest`` damages one file at a time in copies of both
folders (20 cases) and passes only when the check fails on each, with the
miss that the damage was made for. In the release run of release 1.0 both
folders passed, and the self-test saw the check fail on all 20 copies.

``make handoff-sdc-check`` times the hand-off netlist and SPEF of each level
in fresh sessions at SS and FF, one corner a session, once with the
project's constraints and once with the resolved SDC, and compares the
worst setup and hold slack of every port and register input. They agree
within 1 ps everywhere but in the slice's ``shift`` mode, where they differ
by up to 1.07 ps at SS and 1.04 ps at FF: no single register's early and
late arrival lies within 1 ps of the mean-arrival pick at every corner. The
check lists that mode with a bound of 1.2 ps, against a setup slack of
6.6 ns in that mode. ``make handoff-sdc-selftest`` shows the check failing
on a port delay raised by 20 ps, on a dropped clock uncertainty, and on
session reports that are cut short or hold a value that is not a time.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The timing models leave out exceptions with ``-through`` or ``-to``. The
  top's are the crossings between ``clk`` and ``apb_pclk``. In the top's SS
  model each port's checks and arcs refer to its own clock alone (the
  ``apb_`` ports and the ports of chain 9 to ``apb_pclk``, the rest to
  ``clk``), besides the combinational arcs from ``rst_n`` to the ready
  outputs, so no port arc crosses from one clock to the other.
* The SRAM has a typical timing view only. Its paths are timed at every
  corner from that view with 10% more derate, and the slice's sign-off
  notes them as estimates. Its power is an estimate too (section Power).
* The slice number inputs of each slice copy are tied at the top. The
  model writer notes that gates behind tied pins may switch as one. Their
  arcs are those of the slice's own view.
* The power figures rest on activity from a simulation without cell
  delays, so glitch power is left out.
* The sign-off command checks DRC on sampled windows. Each whole run of the
  top drew 370 of its 1,848 windows, and each run of the slice 36 of its
  169. Runs with other seeds (2 and 3 at the top, 2 to 5 at the slice) drew
  more and passed, but a window that no run drew was not checked. Markers
  in the rules that stock blocks also break are not judged.
