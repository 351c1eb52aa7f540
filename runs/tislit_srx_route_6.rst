Top route_6: make signoff at 6919387, electrical and shift hold open on the lockup steps
==========================================================================================

route_6 is the top built by ``make signoff`` from a clone of 6919387, from 11:51 to 15:22 UTC on 2026-12-25
(3 h 31 min). The clone's ``build/`` held only the partition's stages of route_5 (its key files and results),
which release 1.0 had rebuilt byte for byte from a clean checkout. Make kept them, ran the partition's ECO
stage, its ``signoff`` run and its target scripts, and rebuilt the top from synthesis at the pinned thread
counts (8, and 14 in detailed routing). route_5 was built partly in a trial at 4 threads, so route_6 is the
first routed top of this flow that ``make`` repeats. Its shift hold stage started from route_5's figures
exactly (-230.4 ps of hold before repair and 277 cells in its first repair, as in route_5's trial).

The one flow change against route_5 is in the shift hold stage (6919387): the steps from each partition's
``scan_out`` pin into the top's lockup latches are padded 40 ps above the 15 ps margin. route_5 had read
-2.0 ps there at FF in shift. The stage gave every such step +55.7 ps or more at its placement estimate, with
472 hold cells against 444.

Verdicts
--------

* ``srx_port``: ``SIGNOFF PASS srx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults`` (``lock`` is not applicable in a clone outside the project's folder).
* ``tislit_srx``: ``SIGNOFF FAIL tislit_srx (not signed off): 26 passed; failed: electrical; open: ir, slack;
  not applicable: lock, frozen, antenna, rebuilt, faults``.

.. code-block:: text

   fail slew/func/SS 2 pins over; worst u_scan_lockup_port3/g_chain[1].g_low.u_latch/D 0.325 ns (at most 0.32),
        u_scan_lockup_port3/g_chain[5].g_low.u_latch/D 0.3222 ns (at most 0.32)
   fail hold/shift/FF -0.019113 ns (at least 0), u_port1/scan_out[7] to
        u_scan_lockup_port1/g_chain[7].g_low.u_latch/D; 2 of 22860 endpoints miss, by 0.029 ns in all

The second endpoint is ``u_scan_lockup_port3/g_chain[7].g_low.u_latch/D`` at -9.9 ps. Every project target
script of the top passes but ``clocks-tislit_srx`` (core skew through the hierarchy, a listed miss), and so do
the scan shift runs and the hand-off views. The partition's ``clocks-srx_port`` fails on its listed shift
share, as before.

Cause
-----

In func the lockup latches borrow, and the step after them into the next partition is a false path, so the
steps into them read 0.0 ps of setup. The global-route stage repairs setup 30 ps above the margin with
``unbuffer`` first in its sequence, so it took cells off these steps: 7 of the 39 cells of the step from
``u_port1/scan_out[7]`` (75 ps of hold padding), and the repeaters of port 3's long steps of chains 1 and 5,
whose D pins were left at the end of a long unbuffered wire. route_5 had the same repair, but its steps had
less padding to lose and its long steps kept their repeaters.

The step from ``u_port3/scan_out[7]`` is a 5-repeater wire with no hold cell. It read +52.0 ps on the global
routes and -9.9 ps routed. Its data delay after the partition pin came out at 190 ps against 235 ps estimated,
and its capture clock 12 ps later.

.. list-table::
   :header-rows: 1

   * - step (FF, shift, views)
     - shift hold stage estimate
     - global routes
     - routed
   * - ``u_port1/scan_out[7]``, chain 7
     - +61.2 ps, 39 cells
     - -0.6 ps, 32 cells
     - -19.1 ps
   * - ``u_port3/scan_out[7]``, chain 7
     - above +61 ps, 5 repeaters
     - +52.0 ps
     - -9.9 ps

Fix
---

91f218e holds the latches' D pins out of the global-route setup repair, as the steps into the partitions were
held out before, and raises the extra padding of the shift hold stage to 80 ps. A global-route trial on
route_6's ``7_3_hold_shift.odb`` (8 threads) with the first change:

.. list-table::
   :header-rows: 1

   * - figure on the global routes
     - route_6
     - trial
   * - buffers removed by the setup repair
     - 18
     - 0
   * - worst lockup step, hold at FF in shift
     - -0.6 ps
     - +52.0 ps
   * - slew at port 3's chain 1 and 5 D pins, SS
     - 315.7 ps and 250.0 ps
     - 53.7 ps and 55.1 ps
   * - setup repair's worst (flow SDC, a flow-only scan path)
     - -128.7 ps
     - -128.7 ps

With the 80 ps padding the shift hold stage on route_6's ``7_2_hold.odb`` added 540 hold cells (472 at 40 ps).

``make`` at 91f218e, from route_6's ``7_2_hold.odb`` on, built the global routes of the next top build
(route_7, 16:01 UTC). There the setup repair removed no cell, the steps from ``u_port1/scan_out[7]`` and
``u_port3/scan_out[7]`` read +124.7 ps and +118.8 ps of hold at FF in shift, the worst lockup step
(``u_port1/scan_out[4]``) +51.6 ps, and port 3's chain 1 and 5 D pins 53.7 and 55.0 ps of slew at SS. The same make
then routed it (0 violations, 555,140 um, 594,120 vias, 16:01 to 16:58 UTC) and ran the ECO stage, whose own
sessions read the sign-off SDC with the extracted parasitics, one corner each:

.. code-block:: text

   func at FF before: hold -1.533995159254121 tns -1.533995159254121
   func at FF after: hold 5.139361179403801 tns 0.0
   shift at FF before: hold 5.1393334238280755 tns 0.0
   hold: 7 swaps in both modes, 0 taken back for setup at SS
   ECO: 111 cells swapped to another threshold voltage
   slow: setup 0.0 tns 0.0

A session of our own on that ECO database and its parasitics, at SS with the functional SDC, found no pin over
the slew or capacitance limits, and port 3's chain 1 and 5 D pins at 71.6 and 76.3 ps. route_7's final stage,
its ``signoff`` run and its target scripts were not run in this session.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_6
   * - detailed route at 14 threads
     - 1 h 06 min, 0 violations, 555,430 um, 593,583 vias
   * - placed cells, cell area, utilization
     - 54,245, 8,349.6 um2, 69.6%
   * - ECO
     - 11 threshold-voltage swaps (4 setup, 7 hold); func hold at FF from +0.4 to +5.1 ps, shift -19.1 ps
       unchanged (no candidate with setup room)
   * - setup, every mode and corner
     - no miss (0.0 ps, the lockup latches' borrowing)
   * - hold at FF (views)
     - +5.1 ps (func), -19.1 ps (shift)
   * - slew at SS
     - 2 pins over 320 ps (325.0 and 322.2 ps), above
   * - flat timing (``make flat-timing``)
     - passes: no setup miss at SS, hold +34.2 ps at SS and +5.2 ps at FF in both modes
   * - core clock through the hierarchy (``make clocks-tislit_srx``)
     - insertion 510.6 ps (func) and 539.6 ps (shift), skew 138.9 ps and 285.1 ps (limit 100 ps)
   * - lane clocks
     - 154.4 ps and 36.4 ps (func), 113.7 ps and 32.2 ps (shift)
   * - static IR drop
     - ``signoff`` 2.73% (VDD) and 3.93% (VSS), the command's fault as before; project script 0.832% and 1.041%
   * - SLVT share, channels
     - 13.6%, 11.66 um
   * - power (``signoff``, TT)
     - 388.7 mW

.. image:: tislit_srx_route_6.png

What failed or went unchecked
-----------------------------

* ``electrical`` and ``slack`` on the lockup steps, above. Flat timing of the same layout passes; the fixes of
  91f218e were judged at global route only.
* ``ir`` stays open as a fault of the command (tried again at 1.6d on route_6 with the same figures).
* The partition's stages were not rebuilt from RTL in this run; release 1.0 showed that they repeat.
