Release 1.0: make signoff at af36baa
====================================

``make signoff`` ran once from a clean clone of af36baa, with an empty ``build/``, from 22:51 UTC on 2026-12-24
to 04:38 UTC on 2026-12-25 (5 h 47 min). It rebuilt both levels from RTL to GDS, ran both ECO stages, the
``signoff`` command at both levels, every project target script, the scan shift runs, the four-state run and the
hand-off views. Release 1.0 is this run. Its figures are recorded in the commit that follows af36baa and
changes only the README and ``runs/``.

The block is not signed off. Neither level gives SIGNOFF PASS:

* ``srx_port``: ``SIGNOFF FAIL srx_port (not signed off): 27 passed; failed: record``. Every check passes but ``record``, which compared the run with a
  ``runs/signoff.csv`` that also listed ``ir_drop_pct`` and ``placed_cells``, two figures that ``signoff``
  measures but does not record. The file is now written from the figures that the report marks as recorded.
  The partition is route_5 once more: its ``6_final.def``, ``6_final.v`` and ``srx_port.lef`` are byte for
  byte those of route_5's build, and its timing views differ only in the order of two arcs.
* ``tislit_srx``: ``SIGNOFF FAIL tislit_srx (not signed off): 24 passed; failed: slack, levels, record;
  open: ir, electrical``. ``levels`` fails because the partition's report says FAIL, and ``record`` for the
  same stale figure list and for the setup slack, which moved from route_4's 0.0 ps. The timing and
  electrical misses are below.

Steps
-----

From ``build/release/summary.txt`` of the run, in the order in which the steps ended within each phase. Phase 1
started at 22:51, phase 2 at 01:12 and phase 3 at 03:32.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
     - note
   * - fourstate
     - pass
     - 0
     - FOURSTATE PASS at both levels
   * - final-srx_port
     - pass
     - 134
     - synthesis to GDS and the three timing views, at 6 threads
   * - eco-srx_port
     - pass
     - 6
     - nothing to repair, the routed database kept
   * - deskew-latency
     - pass
     - 0
     - 6 cycles at worst over 15 deskews at N = 8, 4, 2 and 1 (limit 7)
   * - gray-buses
     - pass
     - 8
     - all 96 bits measured, at FF in shift 123.7 ps delay and 43.9 ps spread (limits 889 and 300 ps)
   * - clocks-srx_port
     - FAIL
     - 4
     - core insertion in shift, partition share, 261.9 ps against 241.5 ps (listed miss); lane figures pass
   * - ir-drop-srx_port
     - pass
     - 6
     - 0.703% VDD, 0.746% VSS (share 0.8%)
   * - slvt-share-srx_port
     - pass
     - 0
     - 20.1% (10,396 of 51,666 cells)
   * - start-utilization
     - pass
     - 0
     - 51.44%
   * - m6-reservation
     - pass
     - 0
     - 54.4% of the tracks free
   * - signoff-srx_port
     - FAIL
     - 38
     - 27 passed, failed ``record`` only: ``2 recorded figures were not measured: ir_drop_pct, placed_cells``
   * - final-tislit_srx
     - pass
     - 140
     - synthesis to GDS with the ECO stage, at 8 threads (14 in detailed routing)
   * - eco-tislit_srx
     - pass
     - 0
     - already built by the step before
   * - scan-shift-srx_port
     - pass
     - 3
     - SCAN SHIFT PASS on the final netlist
   * - clocks-tislit_srx
     - FAIL
     - 10
     - core skew through the hierarchy 136.4 ps (func) and 279.3 ps (shift) against 100 ps (listed miss);
       insertion 497.9 and 526.7 ps, lane insertion and skew pass
   * - ir-drop-tislit_srx
     - pass
     - 11
     - 0.862% VDD, 1.043% VSS (share 2.2%)
   * - scan-shift-tislit_srx
     - pass
     - 19
     - SCAN SHIFT PASS, 12 chains of the top with the partitions' chains in series
   * - handoff
     - pass
     - 16
     - views written and every check of them passes (below)
   * - flat-timing
     - FAIL
     - 20
     - setup -26.8 ps at SS in func, hold -5.1 ps at SS in shift, -0.1 ps at FF in func and -10.3 ps at FF in
       shift
   * - slvt-share-tislit_srx
     - pass
     - 0
     - 13.4% (7,059 of 52,712 cells)
   * - channels
     - pass
     - 0
     - widest 11.66 um (limit 12 um)
   * - signoff-tislit_srx
     - FAIL
     - 65
     - 24 passed; failed: slack, levels, record; open: ir, electrical

The top's layout
----------------

This is the first routed top with the two rows under the partitions for the lane port buffers and the scan
enable's buffer tree. Its stages repeat the strip build of the same scripts exactly up to global routing
(649,343 um, no overflow, 666 slew buffers).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 745 input and 345 output port buffers; the scan enable's 10,606 loads under 276 leaf and 16 branch
       buffers
   * - hold repair
     - 3,740 buffers at the fast corner after the tree, 254 in shift, 113 on the global routes
   * - detailed route
     - 1 h 03 min at 14 threads, 27.9 GB peak, no violation left, 548,797 um
   * - ECO
     - 54 cells swapped to another threshold voltage, 53,960 routed nets kept
   * - final
     - GDS with the partitions and register files merged; design area 69,841 um2 (69%)

Sign-off of the top
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, design, structure, grid, equiv, parasitics, corners, macros, crossings, coverage,
       bench, rtl, gatesim, power, lvs, routing, exceptions, clocks, constrained, sdc, mutants, goals
     - pass
   * - drc
     - pass, on 212 of the die's 1,056 windows; 315,376 markers in 19 rules that stock blocks break too are
       not judged
   * - slack
     - fail: setup -26.9 ps at SS in func, from ``u_units/u_merger/g_port[0].entry_read[0]`` to
       ``select_user[0]`` (24 of 22,838 endpoints, 233.8 ps in all); hold -0.1 ps at FF in func into
       ``u_units/captured_row_data[110]`` and -0.5 ps at FF in shift from ``u_port1/scan_out[0]`` into its
       lockup latch (2 endpoints)
   * - electrical
     - open: 16 pins over the 320 ps slew limit at SS (worst 346.2 ps at ``u_units/u_merger/_20696_/A2``), and
       one at FF (320.1 ps at ``u_units/_6582_/B``); capacitance passes. The lane ports' buffers, which route_4
       lacked, now pass
   * - ir
     - open (a fault of the command): 2.73% VDD and 3.93% VSS, as on route_4
   * - levels
     - fail: the partition's report says FAIL
   * - record
     - fail: ``ir_drop_pct`` and ``placed_cells`` listed but not recorded, and the setup slack

Figures: setup -26.9 ps, hold -0.5 ps, 388.5 mW, 52,712 placed cells, 8,161 um2 of the top's own cells,
548,798 um of wire.

Against route_4 (the release run at 9a8f1d9 with the ECO stage of 21e5472), the rows under the partitions and
the scan enable's tree removed the port buffer miss and the scan enable's long chain, and left the slew misses
at the same kind of merger nets (16 at SS, 346.2 ps, against 14 and 368.6 ps). Setup at SS, passing on route_4,
now misses on the merger's select registers, and the flat shift hold into the ``captured_*`` registers stays
(-10.3 ps at FF). Both kinds of slew miss and that hold are the cases of ``runs/tislit_srx_gr_slew.rst``.

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff`` and checked them: the LEF and the GDS agree on the size
(870.48 x 118.80 um) and on all 1,138 pins, Yosys and OpenSTA read the Liberty at SS, TT and FF, the SDC of both
modes matches every query at each corner, and the netlists link with four copies of ``srx_port`` and read the
SPEF with no warning and no unannotated net that has loads.

What failed or went unchecked
-----------------------------

* ``signoff`` at both levels: ``record``, from the stale figure list of ``runs/signoff.csv`` described above.
* The top's timing and electrical misses above, and flat timing. The top's ECO stage repairs setup by threshold
  voltage only, and its session reads the flow's SDC, whose flow-only paths into ``u_port2/scan_in[4]``
  (-228.0 ps) lead its repair.
* Core skew through the hierarchy and the partition's shift insertion share (``signoff/pending``).
* Static IR drop of the top in ``signoff``, a fault of the command (``signoff/pending``); the project's script
  passes.
* The flow's changes judged at global route after af36baa (slew repair on the global routes and the shift hold
  of the partitions' core outputs, ``runs/tislit_srx_gr_slew.rst``) are not in this release.
