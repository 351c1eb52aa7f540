srx_port route_6: the AO22 core multiplexer routed, shift share met, signed off after an ECO fix
===============================================================================================

route_6 is the partition built by ``make signoff`` from a clean clone of eaf494c, started at 19:09 UTC on
2026-12-25 at the pinned thread counts. Its only change against route_5 is the clock-tree stage's AO22 at the
core multiplexer (``runs/srx_port_cts_3.rst``). The partition's stages, its ECO and its ``signoff`` run ended at
22:00 UTC (detailed route 1 h 04 min at 6 threads); the top of the same run was still being built when this was
written.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_5
     - route_6
   * - core insertion, partition share (``make clocks-srx_port``), func / shift
     - 229.8 ps / 261.9 ps (shift misses 241.5 ps)
     - 229.0 ps / 238.5 ps (both pass)
   * - core skew, func / shift
     - 51.8 ps / 58.7 ps
     - 56.2 ps / 59.3 ps
   * - lane insertion and skew, func
     - 153.1 ps, 36.3 ps
     - 153.4 ps, 37.0 ps
   * - placed cells, cell area, utilization
     - 51,666, 7,096 um2, 57.8%
     - 51,726, 7,099.9 um2, 57.8%
   * - setup at SS (``signoff``)
     - +16.9 ps
     - -26.6 ps, one endpoint
   * - hold (``signoff``), worst
     - +11.3 ps
     - +11.2 ps (FF, both modes)
   * - static IR drop, power
     - 0.77%, 70.1 mW
     - 0.77%, 70.1 mW

Every other target script of the partition passed in that run (Gray buses, deskew latency, SLVT share, starting
utilization, M6 reservation, IR drop). The ECO stage found one slew violation, added one buffer and rerouted
247 nets around it in 23 minutes with no violation left.

``signoff`` failed
------------------

.. code-block:: text

   SIGNOFF FAIL srx_port (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.026615 ns (at least 0), scan_in[1] to g_lane[0].u_lane_rx/window[13]$_SDFFE_PN0P_/SI;
   1 of 14256 endpoints miss, by 0.02661 ns in all
   fail setup_slack_ns: -0.026615, recorded as 0.016856 (within 0.0178)

``record`` fails on the new layout's setup figure. ``lock`` is not applicable in a clone outside the
project's folder.

Cause
-----

Sign-off bounds the step from ``scan_in[1]`` into the lane 0 flops as a core-to-lane crossing of 889 ps from
the mean core arrival, which leaves 289 ps after the port's 400 ps input delay. The layout flow holds the scan
inputs' setup paths false, so only its shift hold repair acts on them, with their delays counted from the
mean ``scan_clk`` arrival. The AO22 brings that clock to the core registers earlier, which moves the mean, and
the flow's hold repair gave this step six buffers more than in route_5 (the tree stage added 2,083 hold cells
against 1,999). The path at SS in func::

      0.4000    0.6001 v input external delay
      0.0031    0.6032 v scan_in[1] (in)
      0.0304    0.6336 v hold6497/Y (BUFx2_ASAP7_75t_R)
      ...
      0.0405    0.8990 v g_lane[0].u_lane_rx/hold6390/Y (BUFx2_ASAP7_75t_R)
                0.8996   data arrival time
      0.8890    0.8890   max_delay
                -0.0266   slack (VIOLATED)

At FF in shift the same step had 58.2 ps of hold to spare in a session of our own with the sign-off SDC.

Fix
---

The partition's ECO stage gets a second session (``flow/scripts/srx_port_eco_setup.tcl``). It reads the ECO's
database with the sign-off reading of the SDC and its own extraction, and moves every combinational cell on a
path under 5 ps of setup at SS one threshold-voltage flavour faster, a round at a time. A swap keeps the cell's
size and pins, so the routed wires stand, which the session checks. Run on route_6's ``9_eco.odb``:

.. code-block:: text

   before the setup swaps
   slow: setup -26.485203025531227 tns -26.485203025531227, hold 34.89814007284971 tns 0.0
   fast: setup 214.03867652741317 tns 0.0, hold 10.491219046569952 tns 0.0
   setup, round 1: 2 endpoints under 5.0 ps, 7 cells swapped
   after the setup swaps
   slow: setup 12.341461235652211 tns 0.0, hold 34.89814007284971 tns 0.0
   fast: setup 226.60751143941718 tns 0.0, hold 10.491219046569952 tns 0.0

Sessions of our own on the swapped database, one corner and mode each, with the project's target session and
the sign-off SDC:

.. list-table::
   :header-rows: 1

   * - reading
     - before the swaps
     - after
   * - setup at SS, func, worst
     - -29.3 ps (this session reads 2.7 ps under ``signoff``)
     - +12.3 ps (``u_remap/row_data[4]``); the scan input's step +15.9 ps
   * - hold at FF, func, worst
     - +11.2 ps
     - +11.2 ps
   * - hold at FF, shift, worst
     - +6.7 ps (an output port, read 4.5 ps under ``signoff``)
     - +6.7 ps, the same port
   * - hold at FF, shift, the scan input's step
     - +58.2 ps
     - +47.2 ps

The stage as first written (87a50e6) saved the database of that session. ``make eco-srx_port`` at 87a50e6 on
route_6's routed database, then ``signoff`` (12 cores), gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 158 s
   FAIL  lvs          6 of 7 items passed, 313 s
   FAIL  drc          2 of 7 items passed, 609 s
   FAIL  routing      5 of 21 items passed, 676 s
   SIGNOFF FAIL srx_port (not signed off): 25 passed; failed: routing, drc, lvs

with 23,403 router markers (corner spacing on M2 to M5 all over the die). The extraction in that session
rewrites the wires of the database it reads and drops the router's patches: the DEF of route_6's ECO database
has 1,142,834 lines of nets, the same database after the session 274,799. The session now writes its swaps
to a file and a fresh session applies them to the ECO's own database (``srx_port_eco_apply.tcl``), which stops
if the count of wire entries changes. Run again on route_6's ``9_eco.odb``: the same 7 swaps, 2,504,581 wire
entries kept, and its DEF differs from the ECO's only in the 7 cells' masters. The count check fails on a bad
input: extraction in a test session took the same database from 2,504,581 entries to 465,178.

``make clocks-srx_port`` on that run again read 229.0 ps in ``func`` and 238.5 ps in ``shift``.

Sign-off with the swaps
-----------------------

The ECO script is unchanged since eaf494c, so route_6's ``9_eco.odb`` is what ``make`` gives ahead of the
setup session. That database with the 7 swaps applied as above went through the final stage
(``FINAL_SOURCE=9_eco.odb``) and the GDS step by hand in the same clone at 4b2a339, and then ``signoff``
(14 cores, 23:28 to 23:41 UTC):

.. code-block:: text

   SIGNOFF PASS srx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +12.3 ps and hold +11.2 ps, 51,726 cells, 276,871 um of wire. ``lock`` is not applicable in a clone
outside the project's folder.

Rebuilt by one ``make signoff``
-------------------------------

``make signoff`` from a clean clone of 23c7696 (started 00:08 UTC on 2026-12-26, pinned thread counts) rebuilt
the partition from synthesis. Its logs from synthesis to the hold ECO equal those of the eaf494c run line for
line, apart from paths and run times, so the routed database is route_6's. Synthesis to GDS took 94 minutes
and the ECO stage 33 minutes, which applied the same 7 setup swaps in its own session::

   ECO setup: 7 cells swapped to faster flavours
   ECO setup: 7 swaps applied, 2504581 wire entries kept

and wrote the final stage, the GDS and the three timing views (one session a corner) again from
``9_eco.odb``. The partition's ``signoff`` run (4 cores, 29 minutes) beside the top's layout gave:

.. code-block:: text

   SIGNOFF PASS srx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - route_6, rebuilt by ``make signoff`` at 23c7696
   * - setup, worst (``signoff``)
     - +12.3 ps (func, SS); shift +998.4 ps
   * - hold, worst (``signoff``)
     - +11.2 ps (FF, both modes); SS +34.9 ps (func) and +13.8 ps (shift)
   * - placed cells, cell area, utilization
     - 51,726, 7,099.9 um2, 57.8%
   * - wire, vias, router violations
     - 276,871 um, 557,779, 0
   * - power, static IR drop (``signoff``)
     - 70.1 mW, 0.77%
   * - core insertion, partition share, func / shift (``make clocks-srx_port``)
     - 229.0 ps / 238.5 ps (share 241.5 ps), skew 56.2 ps / 59.3 ps
   * - lane insertion and skew, func / shift
     - 153.4 ps and 37.0 ps / 114.1 ps and 32.9 ps
   * - Gray buses, delay and spread, SS / FF
     - 300.5 ps and 101.0 ps / 148.1 ps and 49.4 ps (limits 889 ps and 300 ps)
   * - deskew latency, SLVT share, starting utilization, M6 free
     - 6 cycles, 20.1%, 51.44%, 53.1%
   * - IR drop, project script
     - 0.746% (VSS)

.. image:: srx_port_route_6.png

Every target script of the partition passed in that run. ``lock`` is not applicable in a clone outside the
project's folder; it passes in the project's own checkout.
