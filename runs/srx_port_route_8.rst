srx_port route_8: the pass-over limit of the deskew, signed off without an ECO change
=====================================================================================

route_8 is the partition on the RTL of bbeb99c, whose deskew ends a lane's pass-over after a deskew error at
the 32nd word read (design review S17), with the flow and constraints of route_7. It was built in a clean clone
by ``make final-srx_port eco-srx_port`` at 9c84546 from 21:04 to 22:01 UTC on 2026-12-26 (57 minutes,
detailed route on 14 threads beside a CI run), and the same clone, moved to fdc8784 with no change to any
partition input, ran ``make signoff`` from 22:01 UTC, in which both partition steps found their keys current.

ECO stage
---------

The ECO found nothing to repair, so the final files, the GDS and the views are those of the routed database::

   slow: setup 36.60816109336152 tns 0.0, hold 17.065265935278333 tns 0.0
   fast: setup 100.45364580329189 tns 0.0, hold 6.032674384162322 tns 0.0
   shift at slow before: hold 26.70497167413393 tns 0.0
   shift at fast before: hold 8.837722256025236 tns 0.0
   ECO hold in shift: 0 cells swapped to slower flavours, 0 taken back for setup
   ECO setup: 0 cells swapped

The shift removal at the lane reset chains, which route_7 missed by 7.8 ps before its ECO, passes here
without one (+26.7 ps in shift at SS in the ECO's reading).

Sign-off
--------

The partition's ``signoff`` run in that ``make signoff`` (``-j 4``, 22 minutes)::

   SIGNOFF PASS srx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder. Every partition target script in the same
``make signoff`` passes.

.. list-table::
   :header-rows: 1

   * - figure
     - route_7 with the ECO of 7b2c0eb
     - route_8
   * - setup, worst (``signoff``)
     - +27.6 ps
     - +36.6 ps (func, SS)
   * - hold, worst (``signoff``)
     - +0.023 ps (shift, FF)
     - +6.8 ps (func, FF); +8.8 ps (shift, FF), +17.1 ps (func, SS), +26.7 ps (shift, SS)
   * - synthesized cells, cell area
     - 50,909, 7,227 um2
     - 51,155, 7,249 um2
   * - wire, vias, router violations
     - 274,252 um, 566,062, 0
     - 270,816 um, 562,014, 0
   * - power, static IR drop (``signoff``)
     - 70.4 mW, 0.77%
     - 70.5 mW, 0.77%
   * - placed cells
     - 52,389
     - 52,502
   * - core insertion, partition share, func / shift (``make clocks-srx_port``)
     - 223.0 ps / 232.8 ps, skew 57.5 ps / 57.6 ps
     - 223.5 ps / 227.7 ps (share 241.5 ps), skew 49.2 ps / 51.7 ps
   * - lane insertion and skew, func / shift
     - 175.6 ps and 59.4 ps / 139.3 ps and 54.9 ps
     - 163.6 ps and 51.8 ps / 128.8 ps and 47.4 ps
   * - Gray buses, delay and spread, SS / FF
     - 328.5 ps and 97.5 ps / 159.1 ps and 48.9 ps
     - 319.2 ps and 94.9 ps / 157.6 ps and 46.8 ps (limits 889 ps and 300 ps)
   * - SLVT share, starting utilization, M6 free
     - 21.5%, 51.69%, 53.0%
     - 21.8%, 51.79%, 52.8%
   * - IR drop, project script, VDD / VSS
     - 0.676% / 0.690%
     - 0.768% / 0.748% (share 0.8%)
   * - deskew latency (``make deskew-latency``)
     - 6 cycles
     - 6 cycles at worst over 15 deskews at N = 8, 4, 2 and 1
   * - mutants, all / control logic
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20 (survivors 11, 18, 97, 108)

The ECO scripts of 7b2c0eb (``srx_port_eco_setup.tcl`` and ``srx_port_eco_hold.tcl``) stay in the flow, where
they ran and changed nothing on this layout.

What was not run: a crosstalk analysis, and the top on these views is in the top's record.

.. image:: srx_port_route_8.png
