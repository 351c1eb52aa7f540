Top route_5: slews, setup and func hold closed; shift hold open on the views
==========================================================================

Release 1.0 (``make signoff`` at af36baa) left the top with setup -26.9 ps at SS in func into the merger's
``select_user`` registers, hold -0.1 ps (func) and -0.5 ps (shift) at FF, 16 pins over the 320 ps slew limit,
and flat timing at -10.3 ps of hold at FF in shift. route_5 is the top built again from the shift hold stage on,
on the partition's route_5 views, with the flow of 62c596b:

* the global-route changes judged in ``runs/tislit_srx_gr_slew.rst`` (nets over 48 loads split under leaf
  buffers, slew repaired to 60% of the limit; the shift hold stage without the views' credit on partition core
  outputs);
* the repair on the global routes aiming 30 ps above the setup margin, with the chain steps into the
  partitions' ``scan_in`` pins held out as the sign-off SDC holds them out (9004df1);
* an ECO stage that reads the sign-off SDC and repairs hold at FF alone in each mode by slower threshold
  voltages (99cd7a9, 62c596b).

The stages before the shift hold stage are those of the global-route trial (built at 4 threads); the global
routes and hold repair ran at 8 threads, the detailed route at 14. Sign-off and the project's scripts ran on
the working build with the flow of 62c596b, 08:36 to 09:43 UTC on 2026-12-25.

Setup at the global routes
--------------------------

Release 1.0's global routes, timed with the functional sign-off SDC at SS (one corner a session, the global
route estimate), had ``select_user[0]`` at +2.0 ps; sign-off read it at -26.9 ps. The path is SLVT from end to
end but its launch register, and its 144-load inverter and long M6 selects gained the extracted coupling that
``runs/tislit_srx_gr_slew.rst`` describes. A threshold-voltage ECO cannot reach it (run on release 1.0's
database: 60 swaps, -26.9 ps unchanged). The global-route repair now aims 30 ps above the margin:

.. code-block:: text

   [INFO RSZ-0094] Found 351 endpoints with setup violations.
       final |       3 |     313 |       33 |      0 |    13 |    +0.0% | -130.136 |   -11225.6 |     -582.4 |     12 | u_units/u_health_monitor/window_left\[26\]$_SDFF_PN0_/SI

The -130.1 ps left is a flow-only scan path (the flow leaves ``scan_en`` free). With the sign-off SDC the
same global routes read the worst ``clk_core`` register at +25.6 ps (``m_axis_tdata[138]``) and
``select_user[0]`` at +31.0 ps. Overflow stayed 0, and hold repair on the global routes added 141 buffers.

ECO stage
---------

The old ECO session read the flow's SDC, where the chain steps into ``u_port2/scan_in[4]`` (-228.0 ps) led its
repair, and read both corners in one session, where hold at FF read -189.4 ps on release 1.0's database against
sign-off's -0.1 ps. It also lost the parasitics of the 473 nets (735 in route_5) that share their name with an
instance, the leaves of the fanout trees: ``read_spef`` took ``NAME:N`` for a pin of that instance
(STA-1652). The stage now renames those nets in its own sessions, reads each corner's parasitics before the
functional sign-off SDC, repairs setup by threshold-voltage swaps, and repairs hold in one session per mode at
FF alone, swapping cells whose pins all have more than 40 ps of functional setup slack at SS to a slower
flavour.

.. code-block:: text

   slow: setup 0.0 tns 0.0
   func at FF before: hold -1.4819256991911418 tns -1.4819256991911418
   hold: 13 cells swapped to slower flavours, 0 endpoints left under 5.0 ps
   func at FF after: hold 5.14754907424313 tns 0.0
   shift at FF before: hold -6.924683076861695 tns -11.623396736031031
   hold, round 5: 3 endpoints under 5.0 ps, 0 cells swapped
   shift at FF after: hold -1.9899637572896334 tns -2.873506999392413
   hold: 17 swaps in both modes, 0 taken back for setup at SS
   ECO: 17 swaps applied to the routed database, 55478 routed nets kept

The two shift paths left run from ``u_port1/scan_out[0]`` through 23 hold buffers and from
``u_port3/scan_out[7]`` through 5 repeaters into the top's lockup latches, every cell of both RVT after the
swaps. In shift the views start these paths at the
partition's lane clock pins with no latency inside the partition, since the views have no arc from its
``scan_clk`` pin. Flat timing of the same layout (both final netlists and SPEF, FF, shift) reads them at
+218.4 ps and +200.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - route_5
   * - detailed route: time at 14 threads, violations, wire, vias
     - 69 min, 0, 548,798 um, -
     - 62 min, 0, 555,247 um, 594,121
   * - placed cells, cell area, utilization
     - 52,712, 8,161.3 um2, 69.5%
     - 54,230, 8,347.4 um2, 69.6%
   * - ``signoff`` setup, SS (func and shift)
     - -26.9 ps, 24 endpoints
     - no miss (0.0 ps, the lockup latches' borrowing)
   * - ``signoff`` hold at FF, func / shift
     - -0.1 / -0.5 ps
     - +5.1 / -2.0 ps (2 endpoints)
   * - ``signoff`` slew, worst at SS
     - 16 pins over 320 ps, worst 346.2 ps
     - none over, worst 274.8 ps (``u_units/u_merger/_21942_/C``)
   * - flat timing (``make flat-timing``): setup SS func / shift
     - -26.8 / 0.0 ps
     - 0.0 / 0.0 ps
   * - flat timing: hold SS func / shift, FF func / shift
     - +26.5 / -5.1, -0.1 / -10.3 ps
     - +34.0 / +26.5, +5.1 / +3.4 ps
   * - core clock through the hierarchy (``make clocks-tislit_srx``): insertion, skew, func / shift
     - 497.9 / 526.7 ps, 136.4 / 279.3 ps
     - 508.6 / 537.4 ps, 141.2 / 286.5 ps
   * - IR drop: ``signoff`` / project script (VDD, VSS)
     - 2.73, 3.93% / 0.862, 1.043%
     - 2.73, 3.93% / 0.859, 1.035%
   * - power (``signoff``, TT)
     - 388.5 mW
     - 388.7 mW
   * - SLVT share, channels, scan shift
     - 13.4%, 11.66 um, pass
     - 13.5%, 11.66 um, pass
   * - ``signoff`` verdict
     - FAIL: slack, levels, record; open ir, electrical
     - FAIL: electrical (a pending row that covers nothing now), record (new figures); open ir, slack

``levels`` passes because the partition's own run on the same build gave SIGNOFF PASS (29 checks) with the
recorded figures corrected after release 1.0. With the electrical and flat-timing rows removed, the slack row
rewritten and ``runs/signoff.csv`` written from this run (76464a8), ``signoff`` ran again on the same
databases, 09:43 to 10:51 UTC:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 480 s
   OPEN  ir           0 of 2 items passed, 1700 s
   SIGNOFF OPEN tislit_srx (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults
 DRC, LVS, routing, equivalence, the gate-level benches,
crossings and mutants pass.

What failed or went unchecked
-----------------------------

* Shift hold on the views at the two lockup latch steps (above): open, with flat timing passing. A partition
  view with arcs from ``scan_clk`` is not built.
* Core skew through the hierarchy misses in both modes, a little worse than in release 1.0.
* ``signoff`` ir reads the command's fault as before (tried again at 1.6d).
* The stages up to the hold stages come from the trial build at 4 threads, so a clean build at 8 threads may
  place differently. This route is not a ``make signoff`` run from a clean checkout.
* The take-back of hold swaps for setup took none back here, so it has not acted on a real layout.
