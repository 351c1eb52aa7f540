Release run at 9a8f1d9 (no release made)
========================================

``make signoff`` ran once from a clean clone of 9a8f1d9, with an empty ``build/``, from 14:43 to 19:41 UTC on
2026-12-24, when it was stopped: the top's ECO stage had failed, and every later step of the top could only
fail on it or run it again. No release was made and no tag was set.

The top's ECO stage stopped on its own check::

    [INFO RSZ-0051] Resized 76 instances: 3 up, 0 up match, 0 down, 73 VT
    [INFO RSZ-0043] Swapped pins on 11 instances.
    Error: tislit_srx_eco.tcl, 75 u_units/u_merger/_19094_ changed from OR3x1_ASAP7_75t_L to OR3x2_ASAP7_75t_L, whose pins differ

``repair_timing -sequence vt_swap`` still sized cells and swapped pins in its last phases, which the trial on
route_3 (16 swaps) had not shown. The stage now switches every other move off and also fails when a cell's
pins reach other nets after repair (ed7a4e0).

Steps
-----

From ``build/release/summary.txt`` of that run (21 of 22 steps reported; ``signoff-tislit_srx`` was the one
stopped):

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
     - 127
     - synthesis to GDS and the three timing views, at 6 threads
   * - eco-srx_port
     - pass
     - 7
     - nothing to repair, the routed database kept
   * - signoff-srx_port
     - pass
     - 38
     - SIGNOFF PASS srx_port: 28 passed (``-j 4``, beside the top's layout)
   * - deskew-latency
     - pass
     - 0
     - 6 cycles at worst over 15 deskews (limit 7)
   * - gray-buses
     - pass
     - 8
     - all 96 bits measured; at FF in shift 123.7 ps delay, 43.9 ps spread
   * - clocks-srx_port
     - FAIL
     - 4
     - core insertion in shift, partition share, 261.9 ps against 241.5 ps (listed miss); core skew in shift
       58.7 ps, lane figures pass
   * - ir-drop-srx_port
     - pass
     - 4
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
     - 54.4% free
   * - scan-shift-srx_port
     - pass
     - 5
     - SCAN SHIFT PASS on the final netlist
   * - final-tislit_srx
     - FAIL
     - 145
     - synthesis to the detailed route passed; the ECO stage stopped (above)
   * - eco-tislit_srx
     - FAIL
     - 5
     - the same ECO stage, run again by make
   * - clocks-tislit_srx, ir-drop-tislit_srx, flat-timing, slvt-share-tislit_srx, channels,
       scan-shift-tislit_srx, handoff
     - FAIL
     - 0 to 5
     - no final top database
   * - signoff-tislit_srx
     - not reported
     -
     - stopped while make ran the ECO stage again

Had it ended, the script's own count would have failed the run too: its pattern left out step names with an
underscore (``runs/checks.rst``; fixed in 038193e).

What the run showed
-------------------

* The partition rebuilt from a clean checkout to route_5 once more: ``6_final.def``, ``6_final.v`` and
  ``srx_port.lef`` are byte for byte those of route_5's build, and sign-off gives route_5's figures (setup
  +16.9 ps, hold +11.3 ps, 70.1 mW, 51,666 placed cells, IR 0.771%).
* The top's flow at 9a8f1d9 runs from synthesis to a routed database on its own: global route with no
  overflow (640,323 um), the hold repair on the global routes 117 buffers, and the detailed route 1 h 12 min at
  14 threads, 27.1 GB peak, with no violation. Its stages repeat the build of the same commit made beside it
  exactly (same overflow, wire length and repair counts).
* Times: the partition to its ECO 2 h 14 min; the top from synthesis to its routed database 2 h 19 min (the
  stages before detailed routing took 1 h 8 min). With the top's ECO, final stage and sign-off run (about
  1 h) a whole run should take about 5 h 45 min.

Not run: the top's final stage, GDS, ``signoff`` run, its target scripts, its scan shift and the hand-off views.
