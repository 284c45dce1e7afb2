Smallest timing margins
=======================

The signed-off pair, the slice of run S15 and the top of run T19, meets every timing target, and
five figures lie within about 50 ps of their limit. This record follows each of them to its path
on the routed layouts: where the path runs, what its delay is made of, what sets the margin and
what would raise it. Nothing here changes the layout. Every estimate of a gain below is reasoned
from the delays in these reports and was not tried in a run.

``make margin-paths`` (scripts/margin_paths.tcl) loads both levels' routed netlists with their
extracted parasitics and the top's functional constraints, one corner a session, as ``make
flat-timing`` does, on the netlists, SPEF and DEFs of the two whole sign-off runs. It writes, for
each corner, the reference register of every slice copy, the latest arrival of the fill and
shootdown buses at every copy, the ten least slacks of each check, the chosen paths in full, and
the placement of every cell on them (build/timing/margins/func_SS.* and func_FF.*). It is a
report, not a check. Each session took about 45 seconds on three threads. The excerpts below are
condensed from the path reports (arrival times in ps), with some loads and placements added at the
right.

.. csv-table:: Margins and the runs that measured them
   :header-rows: 1

   "margin", "figure", "path", "measured by"
   "slice port budget, ``inject_*``", "+0.5 ps (499.5 of 500 ps outside)", "``u_core_regs.inject_cfg[6]`` to ``u_slice1/inject_cfg[6]``", "``make slice-budgets`` (build/reports/slice_budgets.rpt), ``make margin-paths`` at SS"
   "top hold, ``func`` at FF", "+5.7 ps", "``pass_in[528]`` to ``u_pass_through.south_q[528]``", "the top's whole sign-off run (its ``func`` FF hold report)"
   "flat hold, ``func`` at FF", "+6.2 ps", "the same path", "``make flat-timing`` (build/reports/flat_timing.rpt), ``make margin-paths`` at FF"
   "fill broadcast, far pairs", "+30.5 ps (514.5 of 545 ps outside)", "``u_table_reader.fill_data[56]`` to ``u_slice6/fill_data[56]``", "``make margin-paths`` at SS, ``make slice-budgets``"
   "shootdown broadcast, far pair", "+51.4 ps (493.6 of 545 ps outside)", "``u_shootdown.barrier_range[7]`` to ``u_slice0/sd_range[7]``", "``make margin-paths`` at SS, ``make slice-budgets``"

Coordinates are in micrometres on the top's die (326.2 by 557.8 um). The spine runs from x = 127.9
to 198.3, the west slices (R0) stand left of it and the east slices (MY) right of it, and pair p
spans y = 4.0 + 140.4p to 132.5 + 140.4p. A slice's pins face the spine in both orientations.

Slice port budget of inject_cfg
-------------------------------

The slice's constraints give every error injection input 500 ps outside, counted from the late
clock arrival at the copy's reference register, the slice register nearest the mean latency (the
specification, section "Port budgets"). At ``u_slice1``, the east slice of the south pair, that is
``u_merge.g_entry[11].chunk_stored[29]`` at 443.6 ps at SS. Bit 6 of ``inject_cfg`` reaches the
slice's input buffer ``u_slice1/input3471`` (207.4, 28.1) at 943.0 ps, so it takes 499.5 ps outside.
Bit 6 at ``u_slice0`` takes 498.0 ps, and every other pair keeps 94 ps or more.

The bit starts at ``u_core_regs.inject_cfg[6]`` (SDFHx1, RVT) at (150.7, 357.8), on the west side
of the spine at the height of pair 2. The top drives it to all eight slices through a tree of
repeaters, and the branch to the south pair runs 330 um down the spine at x = 152 and then 55 um
east to ``u_slice1``'s pin. The flat path to ``u_slice1/u_errors.cfg[6]`` has +176.8 ps of setup
slack, because inside the slice the pin meets only its input buffer and one AND gate (150 ps with
the setup time).

::

    463.3 ^ u_core_regs.inject_cfg[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    555.0 v u_core_regs.inject_cfg[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    555.1 v _17368_/A (INVx1_ASAP7_75t_SL)
    612.9 ^ _17368_/Y (INVx1_ASAP7_75t_SL)             10.6 fF
    622.9 ^ rebuffer4703/A (BUFx5_ASAP7_75t_L)
    703.3 ^ rebuffer4703/Y (BUFx5_ASAP7_75t_L)          42.3 fF, 3 loads
    736.2 ^ rebuffer4700/A (BUFx2_ASAP7_75t_L)
    783.4 ^ rebuffer4700/Y (BUFx2_ASAP7_75t_L)
    785.2 ^ rebuffer4698/A (BUFx6f_ASAP7_75t_SL)
    820.8 ^ rebuffer4698/Y (BUFx6f_ASAP7_75t_SL)        36.2 fF, 3 loads
    850.4 ^ rebuffer4699/A (BUFx2_ASAP7_75t_L)
    885.5 ^ rebuffer4699/Y (BUFx2_ASAP7_75t_L)          0.6 fF
    885.6 ^ rebuffer7478/A (BUFx2_ASAP7_75t_L)
    938.0 ^ rebuffer7478/Y (BUFx2_ASAP7_75t_L)          12.9 fF
    943.0 ^ u_slice1/input3471/A (BUFx2_ASAP7_75t_R)
    1017.2 ^ u_slice1/input3471/Y (BUFx2_ASAP7_75t_R)
    1067.8 ^ u_slice1/u_errors.cfg[6]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
    1244.6   data required time, 176.8 slack (MET)

The table splits the time outside the slice for this path and for the two broadcast paths below.
The launch register here is clocked 19.7 ps after the slice's reference, because it sits behind the
configuration clock gate ``u_core_regs.u_config_gate`` and a delay cell of the balanced tree.

.. csv-table:: Time outside the slice at SS, ps, ``make margin-paths``
   :header-rows: 1

   "part", "inject_cfg[6] to u_slice1", "fill_data[56] to u_slice6", "sd_range[7] to u_slice0"
   "launch clock after the copy's reference", "19.7", "46.5", "11.8"
   "clock to output", "91.7 (SDFHx1, RVT)", "91.3 (SDFHx1, RVT)", "65.5 (SDFHx1, LVT)"
   "inverter and repeaters", "308.6 (1 + 5)", "338.8 (1 + 5)", "342.5 (1 + 8)"
   "wires", "79.4", "37.9", "73.9"
   "arrival at the slice's input buffer", "499.5", "514.5", "493.6"
   "budget", "500", "545", "545"
   "margin", "+0.5", "+30.5", "+51.4"

The margin is small because nothing at the top holds this arrival to the slice's budget. The top
sees each slice through its Liberty view, in which the pin has only the slice's own short inside
path. The path therefore shows a large slack there (+176.8 ps flat), and repair had no reason to
touch its repeaters. The budget check of
``make slice-budgets`` is the only place where the 500 ps split is compared, after the fact.

Two changes would raise it. The slice could give ``inject_*`` the 545 ps of the broadcast buses,
since the inside path uses about 150 of the 337 ps that would remain. That adds 45 ps, and needs
a new slice run and sign-off. At the top, an LVT launch flop saves about 26 ps (the LVT SDFHx1 of
the shootdown register takes 65.5 ps), taking out ``rebuffer4699``, which drives only
``rebuffer7478`` beside it, saves about 35 ps, and an INVx2 or larger in place of the INVx1 that
drives 10.6 fF with a 119 ps slew saves perhaps 20 ps, together about 80 ps.

Top hold at FF
--------------

The least hold slack of the top's whole sign-off run is +5.7 ps in ``func`` at FF, from the
pass-through input ``pass_in[528]`` to the first register of its bit,
``u_pass_through.south_q[528]``. The next bits are 495 (+6.6 ps), 30 (+7.9), 28 (+8.3) and 53
(+9.1), all in the same segment.

The port sits on the south edge at (172.5, 0.0) over the spine. The bit runs north through
``rebuffer532`` (BUFx2, at (175.3, 77.0)) and the hold cell ``hold11837`` (HB1xp67, at (183.7,
147.2)) to the register at (183.1, 149.9) in the south register row at 27% of the height. The
input's minimum delay of 0 ps counts from the early clock arrival at the top's reference register,
``u_collector.g_channel[1].g_slice[6].u_buffer.g_entry[3].value_q[4]`` at (152.4, 287.8), at 244.5
ps. The register row is clocked from the pair 0 tap through six delay cells of the balanced tree.
From the sign-off run's hold report:

::

    0.2418 ^ clkbuf_0__07742_/Y (BUFx8_ASAP7_75t_L)
    0.2445 ^ u_collector.g_channel[1].g_slice[6].u_buffer.g_entry[3].value_q[4]$_DFF_P_/CLK
    0.2445 v input external delay
    0.2560 v pass_in[528] (in)
    0.2800 v rebuffer532/Y (BUFx2_ASAP7_75t_R)
    0.3102 v hold11837/Y (HB1xp67_ASAP7_75t_R)
    0.3103 v u_pass_through.south_q[528]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.3103   data arrival time
    ...
    0.1232 ^ clk_trunk_south_buffer/Y (BUFx12f_ASAP7_75t_L)
    0.1524 ^ clk_tap0_buffer/Y (BUFx12f_ASAP7_75t_L)
    0.2205 ^ clk_delay8572/Y (BUFx2_ASAP7_75t_L)      last of six delay cells
    0.2330 ^ clk_leaf0_buffer/Y (BUFx12f_ASAP7_75t_L)
    0.2861 ^ clkbuf_leaf_10_clk_leaf0/Y (BUFx16f_ASAP7_75t_L)
    0.2902 ^ u_pass_through.south_q[528]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.2982   clock uncertainty
    0.2982   clock reconvergence pessimism
    0.3047   library hold time
    0.0057   slack (MET)

The data take 65.8 ps: the port's driver and its wire 11.5 ps, the buffer 24.0 ps, the hold cell
with its input wire 30.2 ps. Against them stand the capture clock, 45.7 ps later than the
reference's early arrival, the 8 ps hold uncertainty and the flop's 6.5 ps hold time. The flat
session at FF splits the 45 ps: the south row's latency, midway between early and late, is 8.7
ps above the mean of the top's registers, and the rest is the 5% derate taken early on the
reference and late on the capture clock, each on about 265 ps of tree. Part of that spread lies on
the trunk that both clocks share (7.9 ps up to the root buffer here), which no common path
credit returns, because the input's launch is the reference pin, not a register on the tree.

What sets the margin is the flow's hold target. The top repairs hold with 5 ps of margin after the
clock tree and global routing and with 2 ps after detailed routing (``hold_margin`` and
``routed_hold_margin`` in flow/avc_top). Repair adds cells only until a path clears that margin,
so the closest bits end a few picoseconds above zero. One more HB1xp67 on the four or five closest
bits would add about 21 ps at FF (the one in this path takes 21.6 ps) and cost about 49 ps at SS,
where ``pass_in[528]`` has +329.5 ps of setup (``make margin-paths`` at SS). A hold margin of about
20 ps in the top's repair would place it. Taking delay cells off the south band's clock would also
raise it, by about 10 ps a cell at FF, but it moves all 580 registers of the band, and the skew
across levels with them, for one segment's hold.

Flat hold at FF
---------------

Flat timing across both levels gives +6.2 ps in ``func`` at FF, on the same path with the same
cells. The data arrive at 310.8 ps and the capture register is clocked at 290.2 ps late, as in the
top's run. The 0.5 ps between the two figures lie in the reference register. The two sessions
load the slices' clock pins differently (the slice's view in the sign-off run, its own tree in the
flat session), and the register nearest the mean in the flat session is
``u_collector.g_channel[0].g_slice[1].u_buffer.g_entry[6].value_q[15]`` at (146.7, 243.0), reached
early at 244.9 ps, against 244.5 ps for the sign-off run's reference. It hangs from the pair 1 tap,
so the shared trunk now runs through ``clk_trunk_south_buffer``, and the uncredited spread on it is
14.0 ps. From ``make margin-paths`` at FF, with the wire delays on their own lines:

::

    244.9 ^ u_collector.g_channel[0].g_slice[1].u_buffer.g_entry[6].value_q[15]$_DFF_P_/CLK
    244.9 v input external delay
    248.9 v pass_in[528] (in)
    256.5 v rebuffer532/A (BUFx2_ASAP7_75t_R)
    280.5 v rebuffer532/Y (BUFx2_ASAP7_75t_R)
    289.1 v hold11837/A (HB1xp67_ASAP7_75t_R)
    310.7 v hold11837/Y (HB1xp67_ASAP7_75t_R)
    310.8 v u_pass_through.south_q[528]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
    123.2 ^ clk_trunk_south_buffer/Y (BUFx12f_ASAP7_75t_L)     early on the reference: 109.2
    152.4 ^ clk_tap0_buffer/Y (BUFx12f_ASAP7_75t_L)
    165.9 ^ clk_delay8582/Y (BUFx2_ASAP7_75t_L)               first of six delay cells
    220.5 ^ clk_delay8572/Y (BUFx2_ASAP7_75t_L)
    233.1 ^ clk_leaf0_buffer/Y (BUFx12f_ASAP7_75t_L)
    290.2 ^ u_pass_through.south_q[528]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    298.2   clock uncertainty
    298.2   clock reconvergence pessimism
    304.7   library hold time
      6.2   slack (MET)

The four least hold slacks of the flat session are the pass-through bits 528, 495, 30 and 28 (+6.2
to +8.8 ps). After them come scan paths in ``u_miss_arbiter`` and in three slice copies at +9.3 to
+9.5 ps. The cause and the remedy are those of the top's run.

Fill and shootdown broadcast
----------------------------

Each bus leaves one spine register and fans out to all eight slices. The slice's constraints give
``fill_*``, ``miss_credit``, ``sd_valid`` and ``sd_range*`` 545 ps outside. The table gives, for
each copy, the latest arrival at the slice's input buffer behind any pin of the bus, counted from
the copy's reference register (late latency 436.7 to 446.4 ps at SS).

.. csv-table:: Latest arrival outside the slice, ps at SS, ``make margin-paths``
   :header-rows: 1

   "copy", "pair, side", "fill pin", "fill", "shootdown pin", "shootdown"
   "u_slice0", "0, west", "fill_data[57]", "512.2", "sd_range[7]", "493.6"
   "u_slice1", "0, east", "fill_data[57]", "508.8", "sd_range[7]", "490.3"
   "u_slice2", "1, west", "fill_data[11]", "395.1", "sd_range[29]", "436.0"
   "u_slice3", "1, east", "fill_data[55]", "360.7", "sd_range[18]", "421.3"
   "u_slice4", "2, west", "fill_data[63]", "399.6", "sd_range[23]", "362.1"
   "u_slice5", "2, east", "fill_data[55]", "367.4", "sd_range[18]", "343.4"
   "u_slice6", "3, west", "fill_data[56]", "514.5", "sd_range[17]", "276.3"
   "u_slice7", "3, east", "fill_data[51]", "485.9", "sd_range[17]", "268.3"

The fill registers ``u_table_reader.fill_data[*]`` stand on the east side of the spine between
pairs 1 and 2 (``fill_data[56]`` at (185.1, 273.2)), so the outer pairs 0 and 3 are the far ones.
Among the other fill pins ``fill_slice`` is the latest, at 446 ps (``u_slice7``), so ``fill_data``
alone sets the margin. The shootdown registers ``u_shootdown.barrier_range[*]`` stand at the north
end, at the height of pair 3 (``barrier_range[7]`` at (193.9, 450.1)), so pair 0 is the far one and
the arrival falls pair by pair to the north.

The latest fill path climbs the east side of the spine from y = 273 to 499 through five BUFx2
repeaters and then crosses the spine to ``u_slice6``'s pin at (127.0, 489.1), about 290 um in all.
The fill registers are clocked 46.5 ps after the slice's reference, because they sit behind
``u_table_reader.u_fill_gate`` and a delay cell, and each of the five repeaters drives 9.5 to
14.1 fF at about 60 ps (the table of time outside the slice, above).

::

    483.9 ^ u_table_reader.fill_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    575.2 v u_table_reader.fill_data[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    611.6 ^ _17352_/Y (INVx1_ASAP7_75t_SL)
    675.5 ^ rebuffer4580/Y (BUFx2_ASAP7_75t_L)      14.1 fF   (186.2, 274.3)
    745.4 ^ rebuffer4578/Y (BUFx2_ASAP7_75t_L)       9.5 fF   (186.5, 358.3)
    809.2 ^ load_slew7623/Y (BUFx2_ASAP7_75t_L)     14.0 fF   (195.7, 359.1)
    881.4 ^ rebuffer4579/Y (BUFx2_ASAP7_75t_L)      10.8 fF   (195.7, 450.1)
    944.8 ^ rebuffer7476/Y (BUFx2_ASAP7_75t_L)      10.4 fF   (189.3, 499.2)
    951.9 ^ u_slice6/input3345/A (BUFx4_ASAP7_75t_R)          (127.0, 489.1)
    1064.2 ^ u_slice6/u_merge.fill_data_q[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1238.0   data required time, 173.8 slack (MET)

The latest shootdown path runs 360 um down the east side of the spine at x = 195 and 69 um west to
``u_slice0``'s pin at (126.8, 88.5). Three of the repeaters (``rebuffer2436``, ``rebuffer2438`` and ``rebuffer2435``) each drive only
the next repeater, placed beside it, with 0.6 fF, and add 95.6 ps between them.

What sets both margins is the distance from one register to the far pair, covered by BUFx2
repeaters, and for the fill bus the late gated launch and the RVT flop. As with ``inject_cfg``, the
top's own timing does not see the budget, and the flat paths keep +173.8 ps (fill) and +184.3 ps
(shootdown). For the fill bus, BUFx4 repeaters on the loaded stages would save roughly 20 ps each,
about 60 to 80 ps on the five, and an LVT flop about 26 ps. Clocking the fill gate's branch
earlier gains no more than the paths into its registers leave, and the top's worst setup path
(+58.0 ps in its whole run) ends at ``u_table_reader.fill_error``, behind the same gate. For the
shootdown bus, taking out the three lone series repeaters saves about 90 ps, and placing
``u_shootdown`` at the spine centre, where the specification puts the shootdown sequencer, would
shorten the far branch from about 430 to 260 um. With both buses shortened, the slice's broadcast
budget could come back toward the 500 ps of the other ports.

Figures that do not match
-------------------------

* The slice's constraints (the comment above ``broadcast_budget``), the specification (section
  "Port budgets") and the record of slice run 15 said that the fill and shootdown buses reach the far
  pairs 531 and 534 ps after the mean clock arrival on the routed top. The first two now give both
  figures with their runs, and the run record stands as written. Those figures come from
  ``make slice-budgets`` on runs 14 and T15, which missed the former 500 ps by 31.0 ps at
  ``u_slice6/fill_data[17]`` and by 33.6 ps at ``u_slice0/sd_range[25]``. On the signed-off pair the
  far pairs take 514.5 ps (fill, ``u_slice6``) and 493.6 ps (shootdown, ``u_slice0``). The 545 ps
  budget still holds both.
* The same comment allows about 60 ps for the clock to output of the spine register. The spine's
  RVT SDFHx1 flops take 91 to 92 ps at SS, and the registers that launch these buses are clocked
  12 to 47 ps after the slice's reference, which the 500 ps split does not name.
* The sign-off run's and the flat session's hold figures differ by 0.5 ps on one path. The cause is
  the choice of reference register, as shown above, not the path.

Data read and not read
----------------------

The sessions of ``make margin-paths`` read the routed netlists, DEFs and SS and FF parasitics that
the two whole sign-off runs wrote, the ASAP7 Liberty of one corner a session, and the functional
constraints of both levels. Of the top's whole sign-off run, the ``func`` FF hold report and the
reference rows of its timing table were read. The reports of ``make slice-budgets`` and ``make
flat-timing`` were read as they stand from the last whole run, on the same layouts. Neither was run
again, and ``make margin-paths`` reproduced their figures here (+0.5 ps and +6.2 ps). Not read: the
TT corner, the ``shift`` mode, the slice's own sign-off timing reports, the top's setup reports and
the hand-off Liberty views. The estimated gains were not tried in any run.
