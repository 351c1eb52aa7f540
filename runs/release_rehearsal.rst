Release rehearsal at f5c7984
============================

``make signoff`` ran once from a clean clone of f5c7984, with an empty ``build/``, from 05:01 to 07:36 UTC on
2026-12-24. Its top was stopped at 07:08, as soon as its layout step began, because a parallel build of the top
from the same scripts had stopped in the tree stage: ``buffer_ports`` at placement had put a buffer in front of
``s_axil_aclk``, whose old net then kept the name that the tree stage gives the forwarded clock's new net::

    Error: tislit_srx_clock_tree.tcl, 372 invalid command name "NULL"

The run itself was stopped at the start of its third phase, once every partition step had ended. The fault is
fixed in the tree stage (the port buffer is removed with the port's old net). No release was made.

Steps
-----

From ``build/release/summary.txt`` of that run:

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
     - 120
     - synthesis to GDS and the three timing views, at 6 threads
   * - eco-srx_port
     - pass
     - 6
     - nothing to repair, the routed database kept
   * - signoff-srx_port
     - pass
     - 28
     - SIGNOFF PASS srx_port: 28 passed (``-j 4``, beside the other steps)
   * - deskew-latency
     - pass
     - 0
     - 6 cycles in every case
   * - gray-buses
     - pass
     - 6
     - 250.5 ps and 82.9 ps (SS func), 87.5 ps spread in shift, 123.7 ps and 43.9 ps at FF
   * - clocks-srx_port
     - FAIL
     - 3
     - core insertion in shift 261.9 ps against the 241.5 ps share (listed miss); func 229.8 ps, skew 51.8 ps
   * - ir-drop-srx_port
     - pass
     - 4
     - 0.703% VDD, 0.746% VSS
   * - slvt-share-srx_port
     - pass
     - 0
     - 20.1%
   * - start-utilization
     - pass
     - 0
     - 51.44%
   * - m6-reservation
     - pass
     - 0
     - 54.4% free
   * - final-tislit_srx, eco-tislit_srx
     - FAIL
     - 0
     - stopped, see above

Not run: the top's layout, its ECO and sign-off, the top's target scripts, flat timing, the scan shift runs and
the hand-off views.

Reproduction
------------

The clean build repeats the partition's route_5 (6 threads, the detailed route on the same count): its
``6_final.def``, ``6_final.v`` and ``srx_port.lef`` are byte for byte those of route_5's build. The three
Liberty views hold the same lines with some timing groups in another order, and the GDS files differ in 1,800
of 83,059,018 bytes, the structures' time stamps. Sign-off gives route_5's figures: setup +16.9 ps, hold
+11.3 ps, 70.1 mW, 51,666 placed cells.

Time
----

The partition's part of the run took 2 h 7 min to its ECO and 2 h 35 min with its sign-off run and target
scripts beside the top's steps. The top's route_3 took about 3 h 15 min from synthesis to GDS and its
sign-off run 53 min, so a whole release run takes about 6.5 h.
