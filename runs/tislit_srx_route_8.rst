Top route_8: the top on partition route_6, one router short and a flat hold miss in shift
==========================================================================================

route_8 is the top of ``make signoff`` at c556a4e on the ``build/`` of the clean run at 23c7696
(``runs/release_run_23c7696.rst``), which holds partition route_6 and the top's stages up to the shift hold
stage. ``make`` kept those stages by their keys and built the top's global route stage (04:26 to 04:53 UTC on
2026-12-26), its hold repair on the global routes (141 cells) and the detailed route (04:55 to 05:52 UTC,
14 threads).

Global routes
-------------

The global route stage gave the trial's results exactly (its log differs from the trial's only in paths and
run times): no overflow, 1,414 slew buffers, setup repaired from -541.8 ps to -127.8 ps with 9 flow-only
endpoints left, and the flow's reading of ``rst_n`` into ``u_port3`` at -115.2 ps against its 700 ps bound
(route_6: -117.9 ps). Hold at FF on the global routes, after their repair, is -95.6 ps at the same flow-only
endpoints as in route_6 (-95.8 ps).

Detailed route
--------------

The router went from 17,399 violations after its first pass to 1,974, 1,025 and 32, and then left one for
its remaining passes (53 min 28 s, 554,464 um of wire, 595,797 vias; route_7 routed clean)::

   violation type: Short
       srcs: inst:u_port3 net:p3_lane1_clk
       bbox = (699.1200, 2.3520) - (699.1440, 2.3870) on Layer M5

The partition's ``lane1_clk`` pin is a 24 nm by 192 nm M5 shape at its south edge (``RECT 38.592 0 38.616
0.192`` in its abstract), and the abstract's M5 obstruction ``RECT 38.592 0.144 40.632 0.227`` covers its top
end, where the partition's own wire of that net leaves the pin. The top's wire runs 35 nm past the pin's end
into that obstruction. In the merged layout both shapes belong to the same net, so it is a short only against
the abstract; route_5's abstract has the same pin and obstruction, and route_7 was routed without it.

ECO and final stages
--------------------

The ECO stage (05:52 to 05:58 UTC) read setup at SS on the extracted routes with the sign-off SDC at
-241.5 ps on 10 endpoints, the steps into the top's lockup latches as in route_7 (-242.9 ps there), and hold at
FF in func at -2.1 ps. It swapped 117 cells to other threshold voltages (105 for setup, 12 for hold), which left
setup at 0.0 ps at SS and FF and hold at FF at +4.4 ps in both modes in its own sessions, and applied them to the
routed database with its 55,540 routed nets kept. It does not route, so the short stays in the final database.
Repairing it needs an ECO step that takes the net's wires off and routes it again, as the partition's ECO
stage does. The final stage and the merged GDS were written at 06:01 UTC.

.. image:: tislit_srx_route_8.png

Sign-off and target scripts
---------------------------

Phase 3 of the run ended at 06:53 UTC (``make signoff`` reported 3 of its 22 steps failed). The top's
``signoff`` run (``-j 9``, 52 minutes):

.. code-block:: text

   SIGNOFF FAIL tislit_srx (not signed off): 27 passed; failed: routing; open: ir; not applicable: lock, frozen,
   antenna, rebuilt, faults
   fail rules/Short/M5: 1 in build/signoff/tislit_srx/routing/violations.txt: inst:u_port3 and p3_lane1_clk at
   699.132 2.369 um
   fail drop/VDD: 2.7344 % (at most 2.2), 17.2 mV at u_port0 (106.125, 30.152) [open: tool: ...]
   fail drop/VSS: 3.9306 % (at most 2.2), 24.8 mV at u_port1 (325.512, 37.92) [open: tool: ...]

``slack`` (45 of 45 items: setup 0.0 ps, hold +4.4 ps at FF), ``electrical``, ``drc``, ``lvs`` and ``record``
pass, with 54,292 placed cells, 8,353.0 um2 of cells (69.6%) and 388.6 mW. ``ir`` was tried again on its ``tool:`` row and reads the same figures at the same places.

.. list-table::
   :header-rows: 1

   * - script
     - route_8
   * - ``clocks-tislit_srx``
     - fails on the listed core skew: insertion 508.3 ps (func) and 537.4 ps (shift), skew 142.0 ps and
       288.3 ps; lane clocks 154.9 ps and 37.1 ps (func), 114.2 ps and 32.9 ps (shift)
   * - ``flat-timing``
     - fails: hold at FF in shift -6.5 ps at ``u_units/captured_realign[18]`` D (five top registers fed from
       the partitions miss); setup 0.0 ps, hold at SS +34.9 ps (func) and +3.3 ps (shift), at FF +4.4 ps (func)
   * - ``ir-drop-tislit_srx``
     - 0.813% (VDD) and 1.037% (VSS) against the 2.2% share
   * - ``slvt-share-tislit_srx``, ``channels``
     - 13.7%, 11.66 um
   * - ``scan-shift-srx_port``, ``scan-shift-tislit_srx``, ``handoff``
     - pass

The flat hold miss is new against route_7 (+5.2 ps). ``signoff`` times the top on the partitions' views,
which are written from the func SDC and have no ``scan_clk`` arc, and reads +4.4 ps. Partition route_6
reaches its core registers 23.4 ps earlier in shift than route_5 (238.5 ps against 261.9 ps), so its outputs
launch earlier in shift than the views say, and the top's shift hold repair does not see it. The miss is
listed in ``signoff/pending``.

What is open
------------

* The short at ``u_port3/lane1_clk``: an ECO step that takes the net's wires off and routes it again.
* Flat hold at FF in shift: partition views with ``scan_clk`` arcs, or a shift hold margin at the top
  registers fed from the partitions.
* ``ir`` (the command's fault) and the core skew through the hierarchy, as in route_7.
