Run at 23c7696: partition signed off, top stopped in global routing
====================================================================

``make signoff`` ran from a clean clone of 23c7696, with an empty ``build/``, from 00:08 UTC on 2026-12-26 at
the pinned thread counts. The partition was rebuilt, passed its ECO stage and gave SIGNOFF PASS
(``runs/srx_port_route_6.rst``). The top's layout stopped in its global route stage at 03:08 UTC, and the run
was stopped at 03:22 UTC, when its ECO step had begun to build the same stage again. No figure of the top
comes from this run.

Steps
-----

From ``build/release/summary.txt`` of that run (14 of 22 steps reported when it was stopped):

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
     - 94
     - synthesis to GDS and the three timing views, at 6 threads
   * - eco-srx_port
     - pass
     - 33
     - one slew repair and 7 setup swaps, final stage, GDS and views written again
   * - signoff-srx_port
     - pass
     - 29
     - SIGNOFF PASS srx_port: 28 passed (``-j 4``, beside the top's layout)
   * - deskew-latency, gray-buses, clocks-srx_port, ir-drop-srx_port, slvt-share-srx_port,
       start-utilization, m6-reservation
     - pass
     - 12 in all
     - every partition target passes, among them the core insertion share in ``shift`` (238.5 ps)
   * - final-tislit_srx
     - FAIL
     - 52
     - synthesis to the shift hold stage passed, the global route stage stopped

The eight steps of phase 3 (the top's ``signoff`` run and target scripts, the scan shift runs and the
hand-off views) did not run.

Global route stopped
--------------------

The stage's first global route and its slew repair passed (1,399 buffers in 657 nets). Its setup repair then
stopped in its first pass::

   Iter | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
      0*|       0 |       0 |        0 |      0 |     0 |    +0.0% | -545.330 |   -12183.4 |    -5198.3 |    340
   [ERROR GRT-0183] Net u_units/u_health_monitor/net2878: heap underflow during 3D maze routing.
   Error: tislit_srx_global_route.tcl, 120 GRT-0183

The same stage had passed in route_6 of the top (``make signoff`` at 6919387) from a placement that differs
only by the partition's views: its setup repair started at -557.3 ps on 338 endpoints and ended at -131.6 ps
on 9 flow-only endpoints. The new views moved a few placements, and the router's 3D maze search then found no
path for one net that the repair rerouted.

Three trials of the stage on the same ``7_3_hold_shift.odb``:

.. list-table::
   :header-rows: 1

   * - trial
     - setup repair on the global routes
     - result
   * - incremental start with ``-resistance_aware`` too (d1cfd1b), ``make signoff`` at d1cfd1b on the same
       ``build/``, 03:25 to 03:56 UTC, 8 threads
     - the same 1,399 slew buffers and -545.3 ps before repair
     - the same stop on the same net: the flag changes nothing in the repair's reroutes, so it is reverted
   * - ``-resistance_aware`` left off both calls, 7 threads
     - -682.2 ps before, -218.4 ps after at ``u_port3/rst_n``, 15 endpoints left
     - no stop, but the reset chain to ``u_port3`` loses what the flag was brought in for (e567bc2), so not
       a fix
   * - the tree's root rules taken off before the first pass (c556a4e), 8 threads
     - -541.8 ps before, -127.8 ps after at ``window_left[26]/SI``, 9 endpoints left
     - no stop. The endpoints left are flow-only steps, as in route_6 (-131.6 ps on 9). The flow's own report
       of ``rst_n`` into ``u_port3`` reads -115.2 ps against its 700 ps bound, route_6 -117.9 ps

The tree builder gives the 16 root nets of the top's tree non-default rules of double spacing (``CTS_NDR_0``
to ``CTS_NDR_5``). Taking them off is the cure that ``signoff help closing`` gives for the same stop on another kit,
and it is the one trial that kept the stage's results. The root nets now route at the default spacing. The
global route stage takes the rules off before its first pass (c556a4e), and ``make signoff`` at c556a4e was
started again on the same ``build/`` at 04:26 UTC, so that the partition's and the top's earlier stages,
whose inputs did not change, are kept by their keys.

What went unchecked
-------------------

* No figure of the top comes from this run.
* Why the rules stop the 3D maze search was not found; the router's source was not read. The cure rests on
  the trials above.
* Without the rules the root nets have single spacing to their neighbours. Crosstalk is not analysed by the
  flow or by ``signoff``.
