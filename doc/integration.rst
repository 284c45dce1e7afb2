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

``make handoff`` writes the views of both levels from their routed
databases, one folder per level under ``build/handoff`` (``avc_top`` and
``avc_slice``), and holds them to one another. The slice's views are the ones
that the top was built and signed off with.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``avc_top.gds`` with the eight slice layouts merged in; ``avc_slice.gds``.
       The SRAMs are black boxes, drawn as their LEF pins.
   * - LEF
     - Abstracts of both levels: the outline, every pin, ``VDD`` and ``VSS``,
       and each used layer blocked over the die
   * - Liberty
     - Timing models of both levels at SS (0.63 V, 100 C), TT and FF, one file
       per corner, each written in a session that loads that corner alone,
       from the functional constraints without their port drivers, on the
       extracted wires and the clock trees as built
   * - Netlist
     - Routed Verilog netlists of both levels, fill and tap cells left out
       of the slice's
   * - SPEF
     - Extracted parasitics with couplings, one file per level, since one set
       of RC rules serves every corner. The top's file holds the top's own
       nets; each slice copy takes the slice's file under its instance name
       (``u_slice0`` to ``u_slice7``).
   * - SDC
     - The constraints of each level for the ``func`` and ``shift`` modes, as
       in ``constraints/``, with the port budgets above

The check (``scripts/check_handoff.py``) reads every file of a level and
fails unless the netlist's port bits are exactly the LEF's signal pins, each
Liberty cell's pins and the SPEF's ports; the LEF has ``VDD`` and ``VSS``; each
Liberty library names its corner; the GDS has the level as its one top cell,
spanning the LEF outline, with eight ``avc_slice`` instances in the top's; and
each SDC creates every clock of the level. It writes ``MANIFEST.txt`` with the
size and SHA-256 of each file. ``make handoff-selftest`` damages one file at a
time in copies of the slice's folder (a LEF pin removed, a Liberty cell
renamed, the SPEF design renamed, the GDS top cell renamed, a clock removed
from an SDC, the netlist deleted), and passes only when the check fails on
each.

Limits of the views:

- The timing models leave out exceptions with ``-through`` or ``-to``. The
  top's are the crossings between ``clk`` and ``apb_pclk``. In the top's SS
  model each port's checks and arcs refer to its own clock alone (the
  ``apb_`` ports and one scan chain's ports to ``apb_pclk``, the rest to
  ``clk``), besides the combinational arcs from ``rst_n`` to the ready
  outputs, so no port arc crosses from one clock to the other.
- The slice's SRAM paths rest on the SRAM's own timing view, which is typical
  only; the slice's sign-off notes them as estimates.
- The slice number inputs of each slice copy are tied at the top. The model
  writer notes that gates behind tied pins may switch as one; their arcs are
  those of the slice's own view.
