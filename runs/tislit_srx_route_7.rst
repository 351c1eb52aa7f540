Top route_7: timing and electrical clean, ``ir`` open on the command's fault
============================================================================

route_7 is the top of the flow at 91f218e, on partition route_5. ``make`` at 91f218e built its shift hold stage,
global routes, detailed route (14 threads, 16:01 to 16:53 UTC) and ECO stage from route_6's ``7_2_hold.odb``
(15:31 to 17:00 UTC on 2026-12-25). ``make signoff`` at 1a3dad1, whose flow files equal those of 91f218e, then ran on the same
``build/`` from 18:01 to 19:27 UTC (1 h 26 min): the top's final stage, both levels' ``signoff`` runs, every
target script, the scan shift runs and the hand-off views. The partition's stages and the top's stages up to
``7_2_hold.odb`` were kept by their keys.

The two fixes of 91f218e are recorded with route_6 (``runs/tislit_srx_route_6.rst``): the global-route setup
repair holds the lockup latches' D pins out, and the shift hold stage pads the steps into them 80 ps above the
margin.

Verdicts
--------

* ``srx_port``: ``SIGNOFF PASS srx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
* ``tislit_srx``: ``SIGNOFF FAIL tislit_srx (not signed off): 27 passed; failed: slack, record; open: ir; not
  applicable: frozen, antenna, rebuilt, faults``.

Both failures were the project's own stale records of route_6, not misses of this layout:

.. code-block:: text

   fail pending/*: nothing fails under the pending row tislit_srx:slack: remove the row
   fail hold_slack_ns: 0.005139, recorded as -0.019113 (within 0.0178)

The row is removed and ``runs/signoff.csv`` is written again from this run's reports by
``runs/signoff_figures.py``. ``signoff run --only slack,record`` on the same build then passed both (45 of 45
and 4 of 4 items). A whole ``signoff`` run of the top on the same build with the new records (8 cores, 19:36
to 20:32 UTC) gave:

.. code-block:: text

   SIGNOFF OPEN tislit_srx (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

``ir`` stays open on its ``tool:`` row, tried again at 1.6d with the same figures (2.7344% on VDD, 3.9305% on
VSS, at the same places). The top cannot give SIGNOFF PASS while that row stands.

Target scripts
--------------

``make signoff`` reported 3 of its 22 steps failed: ``signoff-tislit_srx`` (above), ``clocks-srx_port`` (the
partition's listed shift share, 261.9 ps against 241.5 ps, since the partition is route_5) and
``clocks-tislit_srx`` (core skew through the hierarchy, listed). Every other step passed, among them the
Gray-bus and deskew-latency scripts, flat timing in both modes at SS and FF, both scan shift runs and the
hand-off views.

Core skew in shift. The skew script reads 287.1 ps in ``shift`` against 142.2 ps in ``func``. A flat session
at SS that listed every core sink's arrival shows the earliest in ``shift`` at the ``clk_reg`` divider::

   SPREAD rise: latest 503.5 (u_units/u_merger/m_axis_tdata[135]$_DFFE_PP_/CLK)
                earliest 216.4 (u_clock_root/divide$_SDFF_PN0_/CLK) skew 287.1
   without the divider, rise: earliest 356.5 (u_units/g_fifo[0].u_fifo/write_data[63]$_DFF_P_/CLK) skew 147.0
                        fall: latest 535.8 (u_scan_lockup_port1/g_chain[5].g_low.u_latch/CLK)
                              earliest 391.7 (u_units/g_fifo[0].u_fifo/u_ram_high/write_data_fall[63]$_DFF_N_/CLK) skew 144.1

The tree clocks the divider from the trunk node ahead of the clusters, for the ``clk_reg`` path (see the clock
tree stage). In ``func`` its clock pin is the root of ``clk_reg`` and is no sink; in ``shift`` ``clk_reg`` is
not generated and the divider is an ordinary scan flop, so the script counts it. Without it both modes read
about 145 ps, set by the spread of the top's own clusters (the FIFO write data registers against the merger's
output registers). The partition's registers lie inside that spread (372.7 to 500.1 ps in ``shift``).

ECO and the lockup steps in func. On the extracted routes, before the ECO, six endpoints missed setup at SS
in func, the worst at a lockup latch's D pin, and every cell that the repair swapped lies on a step into a
lockup latch::

   slow: setup -242.8897093167228 tns -1034.448086881891
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -242.890 |   -10778.5 |    -1034.4 |      6 | u_scan_lockup_port1/g_chain\[0\].g_high.u_latch/D
   final |       0 |     104 |        0 |      0 |     0 |    +0.0% |    0.000 |   -10778.5 |        0.0 |      0 | u_scan_lockup_port3/g_chain\[1\].g_low.u_latch/D

The global-route stage holds these pins out of its setup repair and the shift hold stage pads their steps
80 ps above the margin (91f218e), so in func the padded steps reached the latches after they close. The ECO's
setup repair swapped 104 of the padding buffers to SLVT, after which the latches borrow within their window
(0.0 ps) and hold at FF in shift stays +5.1 ps. A run of the ECO stage on the same routes with the latches held
out of its setup repair too ended at -242.9 ps, so those swaps are needed, and that change was not kept. The
steps are held between hold at FF in shift and the latch window at SS in func; the global routes do not see
the second.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_6
     - route_7
   * - detailed route at 14 threads
     - 1 h 06 min, 0 violations, 555,430 um, 593,583 vias
     - 52 min, 0 violations, 555,141 um, 594,120 vias
   * - placed cells, cell area, utilization
     - 54,245, 8,349.6 um2, 69.6%
     - 54,333, 8,353.7 um2, 69.6%
   * - ECO
     - 11 threshold-voltage swaps (4 setup, 7 hold)
     - 111 threshold-voltage swaps (104 setup on the lockup steps, 7 hold)
   * - setup, every mode and corner
     - no miss
     - no miss
   * - hold at SS, TT and FF (views), both modes
     - +5.1 ps (func FF), -19.1 ps (shift FF)
     - +34.3 ps, +16.3 ps and +5.1 ps in both modes
   * - slew and capacitance at SS
     - 2 pins over 320 ps (325.0 and 322.2 ps)
     - none over (``electrical`` passes)
   * - flat timing (``make flat-timing``)
     - no setup miss; hold +34.2 ps (SS) and +5.2 ps (FF), both modes
     - no setup miss; hold +34.3 ps (SS) and +5.2 ps (FF), both modes
   * - core clock through the hierarchy
     - insertion 510.6 / 539.6 ps, skew 138.9 / 285.1 ps (func / shift)
     - insertion 506.9 / 535.8 ps, skew 142.2 / 287.1 ps (func / shift)
   * - lane clocks
     - 154.4 ps and 36.4 ps (func), 113.7 ps and 32.2 ps (shift)
     - the same
   * - static IR drop
     - ``signoff`` 2.73% / 3.93%; script 0.832% / 1.041%
     - ``signoff`` 2.73% / 3.93%; script 0.898% / 1.070%
   * - SLVT share, channels
     - 13.6%, 11.66 um
     - 13.7%, 11.66 um
   * - power (``signoff``, TT)
     - 388.7 mW
     - 388.6 mW

.. image:: tislit_srx_route_7.png

What failed or went unchecked
-----------------------------

* ``ir`` (the command's fault) and the core skew through the hierarchy stay open.
* Setup margin is thin: the lockup latches borrow to 0.0 ps and the merger's ``select_data[58]`` reads +0.1 ps
  at SS in the ECO stage's own report.
* route_7 is not one run from a clean checkout: its stages up to ``7_2_hold.odb`` come from route_6, and the
  partition's from route_5.
