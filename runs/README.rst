Runs
====

This folder keeps the table of layout runs and a record of each run that
decided something. Setup WNS and TNS are at SS (0.63 V, 100 C) with 5% OCV
and 27 ps uncertainty. Hold is at FF after the clock tree and at SS before
it, where clocks are still ideal. Area is the standard-cell area without
fill, taps and macros. Each run that decided something has its record in
this folder, in the slice layout runs, the top layout runs, the sign-off runs,
and the row update paths and IR drop, the release 1.1 ECO runs, the power by part of release 1.1
(power_record.rst), the release 1.2 runs (release12.rst), the release 1.3 runs (release13.rst) and the release 1.4 runs (release14.rst). The file signoff.csv holds the main figures
of the last recorded whole sign-off run of each level; those of release 1.1's top (``avc_top-eco1``)
come from two recorded runs of some checks each; the release run's record check found every
figure that it records among them (the release 1.1 ECO runs). It is written by the sign-off command
(``signoff run ... --record``, or ``make signoff SIGNOFF_BARS=--record``) and is not edited by
hand. A release run (``make signoff``) holds its figures to it within 2% and may not write it. The
smallest timing margins and their paths are in the margins record.

.. csv-table::
   :header-rows: 1

   "run", "level", "stage reached", "WNS ps", "TNS ps", "hold ps", "overflow", "DRC", "area um2", "what it decided"
   "S2", "slice", "place", "-12.0", "-258", "+18.9", "", "", "3,324", "first RTL (16 entries); dont-use of the weak cells in every stage"
   "S6", "slice", "place", "-36.6", "-9,753", "+20.7", "", "", "4,229", "MERGE_ENTRIES 24; every failing path starts at slice_id"
   "S7", "slice", "place", "+13.4", "0", "+30.6", "", "", "4,226", "repair may use SLVT (7.2% of cells)"
   "S9", "slice", "place", "+47.3", "0", "+28.1", "", "", "4,244", "slice number match registered in the RTL"
   "S10", "slice", "clock tree", "+7.8", "0", "+5.3", "", "", "4,571", "SRAMs on one leaf net: 2,577 hold buffers"
   "S11", "slice", "clock tree", "+16.0", "0", "+5.2", "", "", "4,402", "one clock buffer per SRAM: 564 hold buffers"
   "S12", "slice", "global route", "", "", "", "7 edges", "", "", "slack-driven global route fails"
   "S13", "slice", "global route", "+13.1", "0", "+5.2", "0 (1 after repair)", "", "4,453", "plain global route"
   "S14", "slice", "GDS", "+20.4", "0", "+6.0", "0", "0", "4,453", "routed slice; sign-off: every layout and timing check passes"
   "T2", "top", "place", "-104.1", "-104.1", "-8.3", "", "", "3,717", "apb_presetn reaches apb_pready through logic"
   "T7", "top", "place", "-26.3", "-133.6", "-17.6", "", "", "4,047", "slice views of the 24-entry slice"
   "T9", "top", "place", "-6.8", "-6.8", "+6.6", "", "", "4,136", "apb_pready from a register"
   "T11", "top", "clock tree", "-99.4", "-218.3", "+7.1", "", "", "4,390", "trunk balanced to the slice insertion delay"
   "T13", "top", "global route", "-5.3", "-5.3", "+8.4", "0", "", "", "hold repair with delay cells; cells under the limit"
   "T15", "top", "GDS", "-14.9", "-14.9", "+7.8", "0", "0", "4,271", "routed slice views; scan_out[1] is the one miss"
   "S15", "slice", "GDS", "+16.1", "0", "+9.8", "2 edges, 1 track each", "0", "4,463", "budgets of the fill, shootdown and scan chain ports from the routed top"
   "T18", "top", "GDS", "+56.8", "0", "+9.3", "0", "0", "", "slice of S15; a delay cell on each outer slice's clock raised the skew across levels to 82 ps"
   "T19", "top", "GDS", "+51.1", "0", "+9.5", "0", "0", "4,259", "slice clock delays priced apart; skew across levels 61 ps, flat timing met"
   "ECO1", "top", "GDS", "+28.2", "0", "+9.5", "0", "0", "4,261", "release 1.1 as an ECO of T19: 49 cells added, 0 moved; slice budget of inject_cfg[6] at u_slice1 0.0 ps"
   "ECO2", "top", "GDS", "+28.2", "0", "+9.5", "0", "0", "4,261", "launch register of inject_cfg[6] swapped to LVT in place: that budget +27.9 ps"
   "PWR1", "slice", "GDS", "+23.1", "0", "+8.2", "0", "0", "4,422", "gated slice: memory and data register gates, memory gates where S15's memory buffers were; 3.88 mW outside the memories; replaced by PWR2"
   "PWR1-T", "top", "GDS", "+28.2", "0", "+9.5", "0", "0", "4,263", "release 1.1's top with the PWR1 views: nothing to repair, DEF and netlist equal to ECO2's"
   "PWR-A", "slice", "GDS", "+21.1", "0", "+2.3", "3", "0", "", "tree builder given leaves from BUFx2 up, routed with three overflows allowed: registers 7.5 ps later on average than PWR1's, hold +2.3 ps; not kept"
   "PWR2", "slice", "GDS", "+22.0", "0", "+7.7", "3", "0", "4,426", "release 1.2 slice: PWR1 with the clock tree's leaf buffers sized for their loads; 3.81 mW outside the memories"
   "PWR2-T", "top", "GDS", "+28.2", "0", "+9.5", "0", "0", "4,263", "release 1.1's top with the PWR2 views: nothing to repair, DEF and netlist equal to ECO2's"
   "FIX1", "slice", "GDS", "+18.7", "0", "+6.6", "4", "0", "4,442", "release 1.3 slice: release 1.2's flow on the repaired RTL (round-robin fetch order), four one-track overflows allowed"
   "FIX1-T", "top", "GDS", "+21.6", "0", "+9.5", "0", "0", "4,272", "release 1.3 top: the repairs as an ECO of PWR2-T, 151 cells added, 67 removed, 0 moved"
   "FIX2-A", "slice", "GDS", "+22.8", "0", "+4.3", "1", "0", "4,485", "two memory gates on the root net: enables -88 ps before repair, registers' mean clock 16 ps later than release 1.3's; not kept"
   "FIX2", "slice", "GDS", "+20.8", "0", "+8.0", "1", "0", "4,457", "release 1.4 slice: release 1.2's flow on the repaired RTL (round-robin answers and installs), memory gates at most one net above the leaf's parent"
   "FIX2-T", "top", "GDS", "+21.6", "0", "+9.5", "0", "0", "4,272", "release 1.4 top: FIX1-T with the FIX2 slice views, nothing to repair, DEF and netlist equal FIX1-T's"

RTL freeze
----------

The RTL is frozen at commit 8ef8d7b, the last commit that changed rtl/. The runs S15 and T19,
and the sign-off runs on them, are built from it. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.

.. csv-table:: Outlines at the freeze
   :header-rows: 1

   "level", "die width um", "die height um", "die area um2", "utilization"
   "avc_slice", "127.872", "128.520", "16,434", "52.85% placed (target 53%), 54.13% routed, of the 16,186 um2 core"
   "avc_top", "326.160", "557.820", "181,939", "eight slice outlines in four mirrored pairs, a 70.4 um spine and 11.8 um channels"

Rebuild from a clean checkout
-----------------------------

A clean clone of commit 5579d17, with an empty build folder and an empty HOME, rebuilt both levels
with ``make slice-gds slice-views slice-image slice-paths top-gds top-images`` in about 7 minutes. The
slice netlist, both DEFs, the top netlist, the slice's LEF and Liberty views, the path report and
the pictures came out byte for byte as in the runs S15 and T19. The two GDS files have the same
records, and differ only in the dates of the library and cell headers.

A second clean clone, of commit 2f26ebc, ran ``make signoff`` as one command: both levels from the
RTL to GDS, both whole sign-off runs and the project's own checks, in 2 hours 7 minutes. Every part
passed, both levels say SIGNOFF PASS, and the layouts again equal those of S15 and T19 (the sign-off
runs, under "Slice testbench and the signed-off pair").
