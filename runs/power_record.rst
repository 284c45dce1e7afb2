Power by part, release 1.1
==========================

On the workload, release 1.1's slice draws 25.76 mW, and 21.35 mW of it is counted at its three
memories. Each memory counts twice: once with the fixed 4 mW estimate that the locked slice limits
add for IR drop (``power.macro_mw``), and once with the power of the memory model's Liberty. The
memory model charges 1.345 pJ at every transition of its clock pin, with no condition on
``ce_in``, and the pin toggles at every clock edge, so 8.88 mW of the model's 9.35 mW is clock
energy. The slice's own cells draw the remaining 4.41 mW (``power_mw - macro_power_mw``). The
top counts each of its eight slices with the 25.76 mW of the slice's own run and adds 16.74 mW
for its own cells, 222.83 mW in all.

The tables below are the baseline for release 1.2. You can make them again for any pair of
sign-off runs with ``make power-record``, which runs scripts/power_record.py on the folders
``POWER_RECORD_SLICE`` and ``POWER_RECORD_TOP`` (by default build/signoff/avc_slice and
build/signoff/avc_top_eco1, where ``make signoff`` leaves them) and writes the tables to
``POWER_RECORD_RST`` and the parts to ``POWER_RECORD_JSON``. The top's slice copies are checked
against the slice run that you give.

Runs
----

The figures come from the power check of release 1.1's release run (``make signoff`` of commit
13ec0eb in a clean clone, 2026-12-22): ``signoff run signoff/avc_slice.toml --release`` (name
``avc_slice``) and ``signoff run signoff/avc_top_eco1.toml --release`` (name ``avc_top-eco1``).
That clone's build folder was kept, and the tables were made on 2026-12-23 from it with::

    make power-record POWER_RECORD_SLICE=/var/cache/pipestone/release11/signoff/avc_slice \
        POWER_RECORD_TOP=/var/cache/pipestone/release11/signoff/avc_top_eco1

Both checks ran in the functional mode at the typical corner (TT), on the testbench's
``test=workload`` run with the clock at 0.909 ns. The figures rest on three things. The activity
comes from a simulation without cell delays, so glitch power is left out. A memory's real power
is stood for by the 4 mW estimate alone, and the memory model's figure is only what its Liberty
states. The top takes each slice's power from the slice's own run, not from its Liberty, which
states no power.

How the parts are found
-----------------------

The script reads the power of every instance from the run's power/instances.tsv, adds
``power.macro_mw`` of the configuration for each memory copy and the block run's ``power_mw`` for
each slice copy, as the sign-off command does, and compares the sum with the command's
``power_mw``. It fails if they differ by more than 0.01 mW. Each instance goes to the first part
whose rule it meets, in this order:

.. csv-table:: Rules of the parts
   :header-rows: 1

   "part", "instances"
   "hardened blocks", "cells given with ``--block`` (``avc_slice`` at the top)"
   "memory estimate, memory model", "cells with a Liberty in the run's power/macro*.lib or a ``power.macro_mw`` entry (``fakeram_256x128``)"
   "clock gates", "cells named ``ICG*``"
   "flip-flops", "cells named ``DFF*``, ``SDF*``, ``ASYNC_DFF*``, ``DHL*`` or ``DLL*`` (latches included, none placed)"
   "clock buffers", "any other cell that the command's timer lists as driving a clock (``GROUP clock`` in power/clocks.log), in the slice exactly the 331 ``clkbuf_*`` instances"
   "fill, decap and tap cells", "``DECAP*``, ``FILLER*`` and ``TAPCELL*``, which draw nothing"
   "other logic", "the rest"

The clock-pin share of each memory is the energy of its clock pin in the memory's Liberty (the
mean of ``rise_power`` and ``fall_power``, which must not depend on the slew and must have no
``when``) times the pin's transitions per second in the workload's activity. A flop's clock pin
takes every edge when its transitions per second are within 0.1% of the clock's. Register groups
are taken by the longest matching prefix of the instance name, as ``POWER_RECORD_GROUPS`` lists
them.

Results
-------

The parts add up to the command's ``power_mw`` at both levels with no residue, and the clock
buffers and gates, the flip-flops and the other logic equal the command's own ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw``. The memory model's clock energy is the
largest single part after the estimate. Standard-cell leakage is 0.020 mW in the slice, so there
is nothing to recover by threshold voltage.

Of the slice's 5,637 clock pins on flops and gates, 1,554 take every edge: 1,487 of the 5,570
flops and all 67 clock gates. The 379 lane and read-modify-write data flops (``u_queue.lane*_q``,
``u_issue.l0_lane*``, ``u_lookup.l1_lane*``, ``u_lookup.l2_lane*``, ``u_rmw.op_data``) all take
every edge and draw 0.508 mW. The 40 ``u_output.out_rsp`` flops drive a slice port and draw
0.059 mW. Behind the clock gates, the queue entries, the lookup rows and the write data of the
read-modify-write stage see on average between 1.4% and 25% of the edges.

At the top, the eight slices make up 206.09 mW, of which 96.00 mW is the memories' estimate and
74.82 mW the memory model. The top's own 6,899 flops, 845 clock buffers, 208 clock gates and the
rest of its logic draw 16.74 mW.

.. include:: power_release11.rst

Power-only runs of 2026-12-23
-----------------------------

Two ``--only power`` runs were made on the working checkout. The slice's, in build/signoff/avc_slice,
gave the same power/instances.tsv, power/clocks.log and activity, byte for byte, and the same
25.76 mW. The top's (``signoff run signoff/avc_top_eco1.toml --only power --out
build/signoff_scratch/power_eco1``, about 9 minutes) gave the same instances.tsv and activity but
only 16.74 mW, with the note::

    the power of avc_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The command takes a slice's power from an earlier run whose report lists the slice's GDS among
its inputs, and a power-only run of the slice reads no GDS. The script shows such blocks on a
line of their own ("not counted by the command") and adds them back in a second total, which
gives 222.83 mW here too. To compare release 1.2's top with the 222.83 mW above, take its power
from a run that found the slice's whole run.

``make power-record-selftest`` runs the script on copies of the slice run in
build/power_record_selftest. The intact copy passed, and each damaged copy failed with its own
message: instances.tsv cut at a line (39,999 instances against the layout's 76,163), a column
renamed, a number that does not parse, the activity file missing, the activity of one memory's
clock pin missing, report.json without ``power_mw``, and ``power_mw`` moved by 0.02 mW.

Not checked here: the power at other corners, glitch power, and any power of a compiled memory
beyond the 4 mW estimate.
