Top route_10: the top on partition route_8's views, clean routes and a named-swap ECO
=====================================================================================

route_10 is the top of ``make signoff`` in a clean clone at fdc8784, on the views of partition route_8
(``runs/srx_port_route_8.rst``), so both levels are laid out on the RTL of bbeb99c. Against route_9 it has two
flow changes: the top grid keeps M4 to M6 power off the partitions and their lane pin band (1cdf78c), and hold
on the global routes is repaired to 25 ps at FF instead of 15 ps (9c84546). Phase 2 of the run built the top
from 22:01 to 00:01 UTC (119 minutes, detailed route 52 minutes on 14 threads).

Power grid
----------

In route_9 the partition abstract blocked M4 to M6 only where the partition has metal, so the core M5 and M6
straps ran into the partition footprints, and pdngen's channel repair joined the stubs with M6 straps at
irregular heights across the lane pins. One of them, VSS on M6 from y = 2.304 to 2.592 um over ``u_port1``,
shorted to ``p1_lane1_clk``. The grid script now blocks M4 to M6 over each partition and 0.5 um south of it
while pdngen runs, and one M6 pair along the strip of lane buffers (y 0.764 to 1.436 um) takes the strip's
M5 straps up to M7. On the floorplan of an earlier top build (on route_7's partition views) this took the top
M4 to M6 power shapes over a partition from 369 to 0 and those in the lane pin band from 242 to 0, and the six
PDN-0195 via removals went away.

Global and detailed routes
--------------------------

No overflow on any layer. Slew repair inserted 1,544 buffers in 738 nets. The hold stage on the global routes,
at its new 25 ps margin, inserted 7,470 hold buffers where route_9's 15 ps inserted 130, and left the
flow-only endpoints that it does not repair (-79.4 ps, as before). The router went from 20,098 violations after
its first pass to 2,204, 1,159, 55, 10, 2, 1, 1 and 0::

   Total wire length = 564787 um.
   Total number of vias = 630579.
   detailed route: 0 violations left

``signoff`` confirms it: ``routing`` and ``lvs`` find no violation and no short, and ask for their pending rows
to be removed.

ECO and first sign-off
----------------------

The ECO stage read hold at FF at -8.7 ps and left -2.0 ps on one endpoint after 5 swaps to slower flavours.
Its setup swaps (103 cells) took setup at SS from -221.8 ps (the lockup latch steps that only its session
times this way) to -25.5 ps at ``u_health_monitor/lane_events[82]``, and could go no further::

   0*  |  -221.772 | ... | u_scan_lockup_port1/g_chain\[0\].g_high.u_latch/D
   final | -25.509 | ... | u_units/u_health_monitor/lane_events\[82\]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The top's ``signoff`` run of that ``make signoff`` read the same figures (the run was stopped after 28 of its
checks, before ``drc``, ``mutants``, ``levels`` and ``record``, when a second ``make signoff`` was started by
mistake in the same clone and removed the partition's report)::

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_units/_6108_/B 0.325 ns (at most 0.32)
   OPEN  slack        42 of 45 items passed
        fail setup/func/SS: -0.025509 ns (at least 0), u_units/u_health_monitor/unit_rst_n$_DFF_P_/QN to
             u_units/u_health_monitor/lane_events[82]$_SDFF_PN0_/D; 2 of 22838 endpoints miss
        fail hold/func/FF: -0.002017 ns (at least 0), u_units/g_fifo[3].u_fifo/tag_user[2]$_SDFF_PN0_/QN to
             u_units/g_fifo[3].u_fifo/row_user[0]$_SDFF_PN0_/D; 1 of 22834 endpoints miss
   FAIL  lvs          fail pending/*: nothing fails under the pending row tislit_srx:lvs: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row tislit_srx:routing: remove the row

The setup path starts at the health monitor's registered reset, whose QN (an LVT scan flop, 91 ps at SS) feeds a
buffer tree across the health monitor; the last stages are long wires to the capture flop (slew 151 ps at
its D). Every data cell on it is already SLVT. The ECO's repair could not swap the two flops, because scan
flops are dont_use in the flow, and it swaps no clock buffer. The hold path runs from a register of port 3's
cluster into one of port 2's, whose clock comes 77 ps later, through a hold buffer and a NOR2, all RVT.

The slew miss is at an AND2 input driven straight from ``u_port2/reg_rdata[11]``. The partition's output
driver and the top's wire set it, and no swap at the top can mend it.

Named swaps
-----------

Five swaps were timed in sessions of our own with sign-off's libraries, parasitics and SDC on the final
database, each corner and mode alone:

.. list-table::
   :header-rows: 1

   * - cell
     - swap
     - for
   * - ``u_health_monitor/unit_rst_n`` (launch)
     - SDFHx1 LVT to SLVT
     - setup
   * - ``u_health_monitor/lane_events[82]``, ``lane_events[79]`` (capture)
     - SDFHx1 LVT to SLVT
     - setup
   * - ``clkbuf_leaf_74_clk_tap1_1_out`` (the launch flop's leaf, 16 sinks)
     - BUFx12 LVT to SLVT
     - setup
   * - ``g_fifo[3].u_fifo/row_user[0]`` (capture)
     - SDFHx1 LVT to RVT
     - hold

.. code-block:: text

   before SS func: setup -25.51 hold 26.55      after SS func: setup 0.00 hold 26.55
   before SS shift: setup 0.00 hold 33.50       after SS shift: setup 0.00 hold 35.54
   before FF func: setup 0.00 hold -2.02        after FF func: setup 0.00 hold 0.98
   before FF shift: setup 0.00 hold -2.02       after FF shift: setup 0.00 hold 0.98

(A swap of the capture flop to SLVT instead made hold -4.17 ps, and the flop swaps alone left setup at
-1.86 ps, so the leaf buffer is needed.) The list is ``flow/tislit_srx/eco_swaps.txt``, which the ECO stage
applies with its own swaps since fc6d15d. A swap must keep the cell's pins, and a name that the layout does not
hold stops the stage, since the list belongs to this layout. Both stops were seen on a scratch copy, with an
unknown instance and with a swap from BUFx12 to BUFx16f.

Sign-off with the swaps
-----------------------

The swap list first stopped the ECO stage at fc6d15d, on a name written without the database's escaped
brackets; 968ed91 writes the names as the database holds them. ``make signoff`` then ran again in the same clone
(at 968ed91, with the pending rows of 2becb84 pulled in before phase 3). Every partition and top layout stage
before the ECO found its key current, the ECO stage applied 113 swaps (its own 108 and the five named), and the
final stage wrote the top again (phase 2 from 00:50, phase 3 from 01:16 to 02:01 UTC). The partition's
``signoff`` gave SIGNOFF PASS again (28 checks). The top's ``signoff`` (``-j 9``)::

   PASS  slack        45 of 45 items passed
   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_units/_6108_/B 0.325 ns (at most 0.32) [open: ...]
   OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.8241 % (at most 2.2), 17.8 mV at u_port1 (328.125, 30.152) [open: tool: ...]
        fail drop/VSS: 2.8789 % (at most 2.2), 18.1 mV at u_port3 (770.472, 37.92) [open: tool: ...]
   PASS  mutants      2 of 2 items passed
   FAIL  record       15 of 16 items passed
        fail cell_area_um2: 8944.5, recorded as 8353.7 (within 167)
   SIGNOFF FAIL tislit_srx (not signed off): 26 passed; failed: record; open: ir, electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults

- ``slack``: setup and hold pass at SS, TT and FF in both modes; the worst hold is +0.98 ps.
- ``record``: the cell area grew by the 7,470 hold buffers of the global-route stage. ``runs/signoff.csv`` is
  written again from this run's two reports, so the next run compares against route_10.
- ``electrical``: the slew miss above, listed in ``signoff/pending``.
- ``ir``: the listed fault of the command, tried again. VSS reads 2.88% against route_9's 3.84%, with the grid
  change; the project's script reads 0.765% (VDD) and 1.243% (VSS).
- ``routing``, ``lvs`` and ``drc`` pass, as do ``bench`` (``delivered_pct`` 100), ``gatesim``, ``equiv``,
  ``coverage``, ``crossings``, ``clocks``, ``power`` (390.4 mW) and ``levels``. ``mutants`` passes with 26 of 30
  (survivors 11, 18, 23 and 28) and 17 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - figure
     - route_9
     - route_10
   * - router violations, shorts
     - 4, 1
     - 0, 0
   * - setup, hold (``signoff``)
     - 0.0 ps, -0.109 ps (FF)
     - 0.0 ps, +0.98 ps (FF)
   * - placed cells, cell area, utilization
     - 54,643, 8,427.8 um2
     - 61,744, 8,944.5 um2, 70.2%
   * - wire, vias
     - 559,739 um, 609,895
     - 564,787 um, 630,579
   * - power
     - 390.1 mW
     - 390.4 mW
   * - core insertion and skew, func / shift (``make clocks-tislit_srx``)
     - 512.9 ps and 148.5 ps / 542.1 ps and 290.6 ps
     - 517.6 ps and 145.7 ps / 546.8 ps and 295.4 ps
   * - lane insertion and skew, func / shift
     - 176.4 ps and 59.5 ps / 139.4 ps and 54.9 ps
     - 164.4 ps and 51.9 ps / 128.8 ps and 47.4 ps
   * - flat timing (``make flat-timing``)
     - hold at FF -7.9 ps (shift), -0.2 ps (func)
     - hold at FF -4.1 ps (shift, ``u_units/beat_data[138]`` and four more), +1.0 ps (func); setup 0.0 ps
   * - SLVT share, channels
     - 12.9%, 11.66 um
     - 11.4%, 11.66 um

``scan-shift-srx_port``, ``scan-shift-tislit_srx``, ``handoff`` and every partition target script pass in the
same run; ``clocks-tislit_srx`` and ``flat-timing`` fail on the listed misses.

What was not run: a routing ECO for the slew miss, a crosstalk analysis, and a ``signoff`` run with the
regenerated record.

.. image:: tislit_srx_route_10.png
