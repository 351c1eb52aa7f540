Top route_8: the top on partition route_6, one short left by the router
========================================================================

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

Not yet run
-----------

The top's ``signoff`` run, its target scripts and the hand-off views of this ``make signoff`` (phase 3, from
06:01 UTC) were still running when this was written, and no figure of them is recorded here. The partition's
scan shift run passed.
