Row update paths and IR drop
============================

These are the two measurements that the design review asks for in findings R9 and R10, taken on
the routed slice of run 15 and the routed top of run 19.

Row update, walk and fill paths (R9)
------------------------------------

The review found that an update written straight from the SRAM's read data would miss the clock
at SS by about 50 ps. The slice writes from a registered copy of the row instead (the
``u_lookup`` row registers), and the walk interleaves two sets. ``make slice-paths`` times the
routed slice in ``func`` at SS on the flow's own extraction, with the sign-off derates and
uncertainty, and reports the worst path of each class. It stops when a class finds no path; its
first version did, since no SRAM output reaches a ``u_rmw`` register directly, and the class was
then drawn from the row registers.

.. csv-table:: Worst path of each class, run 15
   :header-rows: 1

   "class", "slack ps", "arrival ps", "worst path"
   "SRAM read to the registered row copy", "+552.5", "458.8", "u_data_ram0 to u_lookup.data0_row[114]"
   "row copy through the update to the SRAM pins", "+20.4", "996.7", "u_lookup.tag_row[6] to u_tag_ram"
   "read-modify-write registers to any endpoint", "+56.9", "970.6", "u_rmw.op_install to u_merge.valid[9]"
   "walk registers to any endpoint", "+49.9", "981.8", "u_walk.walk_count[8] to u_tag_ram"
   "any startpoint to the walk registers", "+113.4", "903.1", "rst_n to u_walk.walk_count[0]"
   "fill ports to any register", "+25.3", "981.5", "fill_slice[2] to u_merge.fill_hit_error[21]"
   "merge buffer to the read-modify-write registers", "+50.9", "970.2", "u_merge.owner[3] to u_rmw.port_set[0]"

The SRAM read now ends at a register with more than half the period to spare, and the update
from the row copy to the SRAM's write pins, the path that the review feared, meets with 20 ps.
The fill compare is the slice's worst path overall (+28.5 ps in the sign-off command's own
timing). The full-range shootdown takes 529 cycles in the bench (shootdown run), under the bound
of 600.

IR drop (R10)
-------------

The review split the 3% drop limit as 0.5% for the slice and 2.5% for the top, with the top fed
from pad-sized strap segments on M9. The figures are the sign-off command's static drop at the
workload's power.

.. csv-table:: Worst static drop
   :header-rows: 1

   "level", "run", "VDD", "VSS", "share", "where"
   "slice", "15", "0.371%", "0.304%", "0.5%", "VDD at the clock buffer of u_data_ram1; VSS at a leaf clock buffer"
   "top", "19", "1.130%", "1.103%", "2.5%", "VDD over u_slice0, VSS over u_slice1, with each slice at the 25.8 mW of its own run"

The slice's drop was 0.475% in run 14. Both levels together stay below the whole 3%.
