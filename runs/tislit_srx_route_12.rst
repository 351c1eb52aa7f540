Top route_12: the top on partition route_9 after its clock leaf split
=====================================================================

route_12 is the top laid out on the final views of partition route_9 (``runs/srx_port_route_9.rst``, after the
partition ECO's clock leaf split), so both levels are built on the RTL of 851dba9. It comes from
``make signoff`` in a clean clone, started at 0e812d6 on a machine with an empty build folder (14:26 UTC on
2026-12-27) and continued at 606c514 in the same clone, whose global route stages it adds. Both levels' sign-off
runs, every target script, the scan shift runs and the hand-off views ran on that build at 606c514; the sign-off
runs were then made again at e8cc06f, which changes only ``signoff/pending`` and ``runs/signoff.csv`` (below).

Partition rebuilt
-----------------

The partition was built again from nothing and came out as route_9: its final stage took 38 minutes and its ECO
16, which split the same clock leaf (two clock pins and one register file clock pin onto
``g_lane[4].u_buffer/clock_split6981`` at (123.0, 7.9)) and routed with no violation left. Its ``signoff`` run
gives SIGNOFF PASS, 28 checks, with the figures of route_9 to the last digit (setup +27.687 ps, hold
+12.466 ps, cell area 7,289 um2, wire 271,310 um, 70.644 mW), and every partition target script passes with
route_9's figures (``make gray-buses``, ``clocks-srx_port``, ``ir-drop-srx_port``, ``slvt-share-srx_port``,
``start-utilization``, ``m6-reservation``, ``deskew-latency``).

Global route stopped, and how it was mended
-------------------------------------------

The top's stages up to the shift hold stage ran from 15:21 UTC. The global route stage then stopped in the slew
repair's first reroute, on the resistance-aware routes::

   [ERROR GRT-0183] Net u_units/g_fifo\[0\].u_fifo/u_ram_low/net10011: heap underflow during 3D maze routing.
   Error: tislit_srx_global_route.tcl, 100 GRT-0183

The net is one that the repair had just made: a 57 um repeater net from ``wire10011`` (BUFx12f at
(306.8, 88.6)) to an AO21 of ``g_fifo[0]``'s register file wrapper at (363.5, 89.9), just east of the placement
blockage round ``g_fifo[1]``'s macro. The same stage had passed on route_11, whose placement differed only by
the partition views before the split. The three trials below ran on the same ``7_3_hold_shift.odb`` in
``FLOW_VARIANT`` folders of the same build, at the level's 8 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - plain routes throughout (``-resistance_aware`` left off)
     - the slew repair ran through (1,619 buffers in 777 nets), but the reset chain lost its low-resistance
       layers: the stage ended at -258.4 ps into ``u_port3/rst_n`` against its 700 ps bound, -176.2 ps at the
       core reset synchronizer
   * - the slew repair on plain routes, then a second, resistance-aware route of the repaired netlist for the
       setup repair
     - ran through. ``u_port3/rst_n`` -120.1 ps, as in earlier tops (-115.2 ps, -117.9 ps), 9 flow-only
       endpoints left at -143.3 ps (``window_left[26]`` SI). The new routes left five pins over the slew limit
       at SS, up to 405.6 ps (``u_units/u_reg_bus/_8050_/B2``), eight once read back from the database
   * - the second trial's database, with a slew repair of its own in a new session (both corners, the routes
       read from the database, so that its reroutes are plain)
     - 224 cells on 157 nets, no pin over the limit after it, setup unchanged

The second and third trials are now the flow (606c514): ``tislit_srx_global_route.tcl`` routes twice, and the
new stage ``8_1_slew`` (``tislit_srx_route_slew.tcl``) stands between it and the hold stage on the global
routes. The trials' two databases were put into the build in place of the stages' own outputs, after the
stages' keys had been written for 606c514, because the scripts ran there as committed at the same thread count;
the global route script of the trial lacked only the comment that names the new stage. ``make signoff`` at
606c514 then ran from the hold stage on the global routes (17:05 UTC). The
``FLOW_VARIANT`` folders were left in the build.

Later, in a copy of the build, both stages were run again through make from the committed scripts at 8 threads
(18:30 to 18:44 UTC). Their logs equal the trials' in every line but the run times, and the hold stage on the
global routes after them gave the same 7,457 buffers and a log equal in every figure. The databases are of the
same size but differ in 3,276 bytes (``8_0_global_route.odb``); what those bytes hold was not looked into.

Routes, ECO and final stage
---------------------------

The hold stage on the global routes inserted 7,457 hold buffers (route_10 7,470, route_11 7,397). Detailed
routing took 27 minutes on 14 threads and ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 567591 um.

The ECO stage read setup at SS in its own session at -229.8 ps on the lockup latch steps, which only that
session times so, and ended at 0.0 ps with no miss after 101 setup swaps; hold at FF went from +2.2 ps to
+5.8 ps in ``func`` and from +3.0 ps to +5.3 ps in ``shift`` with three swaps to slower flavours. No named swap
list was given::

   0*    | ... | -229.811 | ... | u_scan_lockup_port1/g_chain\[0\].g_high.u_latch/D
   final | ... |    0.000 | ... | u_scan_lockup_port3/g_chain\[1\].g_low.u_latch/D
   ECO: 103 cells swapped to another threshold voltage

Sign-off
--------

The top's ``signoff`` run at 606c514::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row tislit_srx:electrical: remove the row
   OPEN  ir           0 of 2 items passed
   SIGNOFF FAIL tislit_srx (not signed off): 27 passed; failed: electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

- ``electrical``: no pin is over the slew limit in either mode at any corner (worst 0.2581 ns at SS at
  ``u_units/u_merger/_22476_/C1``), so route_10's miss at ``u_units/_6108_/B`` is gone and its pending row was
  removed (e8cc06f).
- ``slack`` passes, 45 of 45: setup 0.0 ps (the lockup latch step, which borrows), hold +5.3 ps at FF, recovery
  +396 ps, output setup +154 ps, all without named swaps.
- ``ir``: the listed fault of the command, tried again: 2.7744% on VDD at ``u_port0`` (107.1, 30.2) and
  3.4187% on VSS at ``u_port3`` (772.0, 37.9). The project's script reads 0.930% and 1.333%.
- ``record`` passed against route_10's figures (16 of 16); ``runs/signoff.csv`` was then written again from this
  run's two reports by ``runs/signoff_figures.py`` (e8cc06f).
- ``routing``, ``lvs``, ``drc``, ``clocks``, ``bench`` (``delivered_pct`` 100), ``gatesim``, ``equiv``,
  ``coverage``, ``crossings``, ``power`` (391.2 mW), ``levels`` and ``goals`` pass. ``mutants`` passes with 26
  of 30 and 16 of 20 in control logic (two more proved equivalent); the survivors are 11, 18, 23, 28, 94, 97,
  102 and 110, as on the RTL of 851dba9 before.

The sign-off runs at e8cc06f are given in the section below.

Figures against route_10
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_10 (RTL of bbeb99c, partition route_8)
     - route_12 (RTL of 851dba9, partition route_9)
   * - router violations, shorts
     - 0, 0
     - 0, 0
   * - setup, hold (``signoff``)
     - 0.0 ps, +0.98 ps (FF), with named swaps
     - 0.0 ps, +5.3 ps (FF), without
   * - slew (``signoff``)
     - 0.325 ns at one pin, over 0.32 ns
     - 0.2581 ns at worst
   * - placed cells, cell area
     - 61,744, 8,944.5 um2
     - 62,490, 9,033.8 um2
   * - wire, die
     - 564,787 um, 104,234 um2
     - 567,588 um, 104,439 um2
   * - power
     - 390.4 mW
     - 391.2 mW
   * - core insertion and skew, func / shift (``make clocks-tislit_srx``)
     - 517.6 ps and 145.7 ps / 546.8 ps and 295.4 ps
     - 501.9 ps and 133.6 ps / 530.7 ps and 285.9 ps
   * - lane insertion and skew, func / shift
     - 164.4 ps and 51.9 ps / 128.8 ps and 47.4 ps
     - 163.7 ps and 51.9 ps / 122.1 ps and 47.6 ps
   * - flat timing (``make flat-timing``)
     - hold at FF -4.1 ps (shift), +1.0 ps (func); setup 0.0 ps
     - hold at FF -3.9 ps (shift), +4.7 ps (func); at SS +16.4 ps (func), +11.7 ps (shift); setup 0.0 ps
   * - IR drop, project script, VDD / VSS
     - 0.765% / 1.243%
     - 0.930% / 1.333%
   * - SLVT share, channels
     - 11.4%, 11.66 um
     - 11.2%, 11.66 um

Two figures are worse than route_10's. The cell area grew by 1.0%, of which the new slew stage's 224 cells are
a part; the rest was not broken down. The project's IR script reads 0.17 points more on VDD and 0.09 on VSS;
the partitions' power is the same within 1% (70.6 mW against 70.1 mW), and the script's total here is
0.358 W. Route_10's logs did not survive on this machine, so the two runs' currents and worst points could not
be compared, and the cause was not found. Both stay inside the 2.2% share.

Flat timing
-----------

Flat hold at FF in ``shift`` misses by 3.9 ps at five top registers, all behind the ``m_axis_tready`` port::

   u_units/u_merger/m_axis_tdata[53]$_DFFE_PP_/D   335.56  331.64  -3.92 (VIOLATED)
   u_units/u_merger/m_axis_tkeep[4]$_SDFFE_PN0P_/D 333.74  331.62  -2.11 (VIOLATED)
   u_units/u_merger/m_axis_tdata[59]$_DFFE_PP_/D   337.09  335.34  -1.74 (VIOLATED)
   u_units/u_merger/m_axis_tdata[4]$_DFFE_PP_/D    340.20  338.97  -1.23 (VIOLATED)
   u_units/beat_valid[1]$_SDFF_PN0_/D              312.17  311.25  -0.92 (VIOLATED)

In ``shift`` every data input's delay follows ``scan_clk``'s mean register arrival (``at_mean_arrival`` in the
shift SDC). The flat session takes that mean over the partitions' own registers too and picks a lane register of
``u_port3`` at 253.6 ps at FF as its reference, so the port's data arrives at 331.6 ps, where the top's own
session (the ECO's shift hold reading) has 341.3 ps and +5.3 ps of slack at ``m_axis_tdata[53]``. On that
path the three cells next to the register (an AND2, an AO21 and the hold stage's pad buffer) are RVT already,
the slowest flavour; the three ahead of them (the port buffer, a NOR2 and a rebuffer, SLVT) are shared with the
port's other paths.

A trial on the routed database, in a copy of the build, gave the ECO's shift hold session every data input's
minimum delay 10 ps earlier, against the same reference pin. The session then read -7.0 ps, swapped 8 cells to
slower flavours in two rounds, found no candidate in the third and ended at -2.2 ps with 17 endpoints under its
5 ps margin. Flat timing at FF in ``shift`` on the result read -1.4 ps (``m_axis_tdata[4]``, ``beat_valid[1]``,
``m_axis_tdata[255]``, ``captured_noword[19]``, ``m_axis_tdata[53]``). It does not close the miss, so it was
not kept, and route_12 stands with the ECO of 606c514. Route_10's flat misses at
registers fed from the partitions (``u_units/beat_data[138]`` and four more) are gone on route_12, the first
routed top with the shift hold stage's 14 ps allowance for flat timing (af55165).

Sign-off runs at e8cc06f
------------------------

The same build, at e8cc06f, ran both levels' ``signoff`` again. The first attempt started the two runs at once,
and the top's run read the partition's report while the partition's run had emptied its folder: it gave
``levels`` (no run had judged the partition's GDS) and ``record`` (power 108.59 mW, the top without its
partitions) as failures, and ``ir`` passed with no partition current. That run is not counted. The top's run
was then made again alone, after the partition's had ended, as ``make signoff`` orders them::

   SIGNOFF PASS srx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 574 s
           fail drop/VDD: 2.7744 % (at most 2.2), 17.5 mV at u_port0 (107.103, 30.152) [open: tool: ...]
           fail drop/VSS: 3.4187 % (at most 2.2), 21.5 mV at u_port3 (771.984, 37.92) [open: tool: ...]
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN tislit_srx (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's figures are route_9's (setup +27.687 ps, hold +12.466 ps, 70.644 mW), and the top's are those
of the run at 606c514 above (setup 0.0 ps, hold +5.338 ps, 391.17 mW, cell area 9,033.8 um2).

What was not run
----------------

A crosstalk analysis; a routing ECO with hold buffers for the ``m_axis_tready`` endpoints; a breakdown of the
cell area and IR drop changes against route_10.

.. image:: tislit_srx_route_12.png
