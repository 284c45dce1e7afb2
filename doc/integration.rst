Pipestone-AVC integration notes
===============================

``avc_top`` is delivered as a hard macro of 326.160 by 557.820 um that
holds eight ``avc_slice`` macros of 127.872 by 128.520 um.
You connect it to the CXL port transaction layers on the west, to the
memory controller's fetch front end on the east, to the fabric manager and
the APB bus on the north, and it carries the memory controller's 576-bit
read-return bus from south to north. The ports and their behaviour are
given in the interface specification.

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

Pin plan
--------

The slices block M1 to M6 over their area, so top signals reach the spine
only through the channels between slice rows or over the spine itself. The
request and response pins and the clock therefore sit on the west edge in
the middle channel, and the fetch pins on the east edge in the same
channel. The pin sites below count every second track of an edge's two pin
layers over its span. Each pass-through bus must lie on one layer, so it
takes every M5 track, 576 pins in about 28 um.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 16 20

   * - Edge and span
     - Ports
     - Pins
     - Layers
     - Pin sites
   * - West, middle channel (11.8 um)
     - ``req*``, ``rsp*``, ``clk``, ``rst_n``
     - 146
     - M4, M6
     - 215
   * - East, middle channel (11.8 um)
     - ``fetch_req_*``, ``fetch_rtn_*``
     - 116
     - M4, M6
     - 215
   * - North, over the spine (70.4 um)
     - ``pass_out``, ``shootdown_*``, ``apb_*``, ``scan_*``,
       ``test_mode``
     - 716
     - M5, M7
     - 1,283
   * - South, over the spine (70.4 um)
     - ``pass_in``
     - 576
     - M5, M7
     - 1,283

The pass-through bits keep the same order on both edges, so ``pass_in[i]``
and ``pass_out[i]`` stand at the same horizontal position.

Port budgets
------------

Each budget is the part of the 909 ps period that lies outside the block,
counted from the mean clock arrival at the block's port registers. Every
budget has a minimum of 0 ns, every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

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
   * - ``apb_*``
     - 5 ns
     - 3 ns
   * - ``scan_*``, ``test_mode``
     - 30% of the period
     - 3 ns

The fetch budget is larger because the memory controller sits across the
die, and the pass-through budget is smaller because its neighbours abut the
block.

Clocks and resets
-----------------

``clk`` runs at 1,100 MHz and ``apb_pclk`` at 100 MHz, asynchronous to
each other. In scan shift both run at 100 MHz. ``clk`` enters on the west
edge in the middle channel, and ``apb_pclk`` on the north edge. Both clocks
must run for the configuration to reach the core and for counter reads to
complete.

Both resets are active low and may be asserted asynchronously. The block
synchronizes their release. Each must be held for at least one period of
its own clock, with that clock running. Either reset may be applied alone,
and the interface specification, section Resets, gives the effect of each.
In test mode the block takes both resets straight from their pins.
``test_mode`` is static and must be held at 0 in functional operation.

Pass-through
------------

``pass_out`` is ``pass_in`` delayed by exactly two ``clk`` cycles. The two
register rows stand inside the block at about 27% and 73% of its height.
They have no reset and no clock gate, so ``pass_out`` is unknown for two
cycles after ``clk`` starts, and they are on the top's ``clk`` scan chain.
The logic belongs to the memory controller, and this block places and
times it.

Layers and power
----------------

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

The block uses M1 to M9, so no chip signal can cross it.

The block is fed on M9 through 16 um pad-sized strap segments at a 40 um
pitch, 56 for VDD and 56 for VSS, which stand for the chip's bumps. The chip
must provide bumps at those places (``make top-bumps`` writes their
positions). The 3% IR-drop limit per rail, measured from the block's M9
pins, is shared as 2.5% to the top and 0.5% to each slice. The chip's own
drop above those pins is not part of it. The figure uses 4 mW per SRAM
macro, an estimate.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases of both
levels into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``avc_top`` with the eight slice layouts merged in
   * - LEF
     - Abstracts of ``avc_top`` and ``avc_slice``
   * - Liberty
     - Timing models of ``avc_top`` and ``avc_slice``, one file per
       corner
   * - Netlist
     - Routed Verilog netlists of both levels
   * - SPEF
     - Extracted parasitics of both levels, one file per corner
   * - SDC
     - Constraints of ``avc_top`` for the ``func`` and ``shift`` modes,
       with the port budgets above
