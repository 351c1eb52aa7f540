Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and failed, before it was trusted. The bad
inputs below were planted in scratch copies and are not committed, except where a real fault was found.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``tb/unit/run_lane_rx.sh``
     - a wrong alignment offset expected, and separately a wrong full-buffer count
     - ``BENCH FAIL: alignment: bus bit 0 aligned 1 at offset 0``, and ``BENCH FAIL: full: ...`` with exit 1
   * - ``runs/signoff_figures.py``
     - a report whose figures are all marked as not recorded, one with a recorded figure without a value, and a
       missing report
     - ``no recorded figure`` and ``recorded figure x has no value``, each with exit 1, and Python's
       ``FileNotFoundError`` with exit 1
   * - ``tb/unit/run_decoder.sh``
     - a wrong byte count expected on the first beat
     - ``BENCH FAIL beat 1 keep 00011111, expected 6 bytes``
   * - ``tb/unit/run_srx_top_units.sh``
     - a wrong remap proposal expected for port 1
     - ``BENCH FAIL REMAP_MAP proposal port 1 at 0x204: read 0x2000688, expected 0x2000689``
   * - ``tb/unit/run_srx_port_core.sh``
     - the RTL at commit ad835ee, whose no-word timer stopped during the search (a real change)
     - ``ERROR no-word events of a stopped lane: 4`` against at least 5, then the bench was brought in line with
       the specification
   * - ``srx_port`` sign-off bench
     - a wrong MAP reset value expected, and the lane front end before commit 8763d5b (a real fault)
     - the registers run failed on MAP, and ``test=resets,seed=9`` printed ``packet 88 of 283 bytes was
       skipped``
   * - ``srx_port`` bench, clock absent through reset
     - the port with the no-word timer stopped for a lane that is not ready (the RTL before commit 63eb9df)
     - ``lanefail: clock absent through reset on lane 7 raised no health_noword``
   * - ``srx_port`` bench, sync lost during deskew
     - the deskew unit with its hold limit taken out
     - ``syncloss: packet 9 of 154 bytes was skipped``
   * - ``tislit_srx`` sign-off bench
     - a wrong ID expected, and the port before commit ad835ee (a real fault)
     - the registers run failed on ID, and ``test=resets,seed=1`` printed ``port 2 gave no 2 clean packets within
       8.0 us``
   * - ``model/test_model.py``
     - the A7 rule of the 8b/10b encoder moved from D20 to D19, and an off-by-one in the RS locator range
     - ``test_commas_only_at_symbol_boundaries`` failed, and three RS tests failed
   * - ``scripts/check_floorplan.tcl``
     - the first partition placement
     - three failures: the codeword buffer 16 nm outside the core, a missing top M6 stripe (4.92 um gap), and
       2,870 supply pins of repair buffers left unconnected (see the record of that run)
   * - ``scripts/check_chains.tcl``
     - a placed partition with chain 3 cut and the first lockup latch of chain 1 bypassed
     - three failed items: the cut chain, the missing latch, and 400 flops on no chain
   * - ``scripts/scan_shift.sh``
     - a netlist with one ``SE`` tied low, a database with chain 3 cut, and a missing netlist
     - chain 7 with 271 of 512 bits wrong, the trace stopping at ``g_lane[2].u_lane_read/noword_timer[3]``,
       and an error naming the missing file
   * - ``scripts/fourstate.sh``
     - a copy of ``srx_port_regs.sv`` without one reset, a copy of ``srx_merger.sv`` without the
       ``m_axis_tvalid`` reset, and the top before the fix of review item S8 (a real fault)
     - ``FOURSTATE FAIL core cycle 7 after release: health_code = xxxxxxxx``, ``FOURSTATE FAIL end of reset:
       m_axis_tvalid = x``, and six register-side outputs unknown at the first ``s_axil_aclk`` edge
   * - parasitics check of the target scripts (``scripts/targets/session.tcl``)
     - the final SPEF of ``route_2`` with three nets removed; before, the same check had failed on the
       complete SPEF, on the tree's 520 dummy loads, which drive nothing and have no wire, and was then
       made to leave out drivers without loads
     - ``FAIL  parasitics: 3 drivers without parasitics in /var/cache/tislit/bad.spef``
   * - ``scripts/targets/*``
     - the bad inputs listed in the record of the target scripts
     - each printed FAIL or stopped with an error, as that record shows
   * - step count of ``scripts/signoff_all.sh``
     - the script run with a stand-in for make that passes every step (the good input), one that kills the
       group running ``handoff`` before that step reports, and one that fails ``signoff-tislit_srx``. The
       good input first failed: the count's pattern left out step names with an underscore, so 22 reported
       steps read as 8 (a real fault, in the script of the release run at 9a8f1d9 too; fixed in the
       commit after 33f44a2)
     - before the fix ``8 steps reported, 22 expected``; after it ``0 of 22 steps failed`` (exit 0),
       ``21 steps reported, 22 expected`` (exit 1) and ``1 of 22 steps failed`` (exit 1)
   * - ``make test``, the flow part and the simulation part in makes of their own
     - a goal that does not exist in each part (``CI_FLOW`` or ``CI_VERIF`` given on the command line), the
       other part given an empty goal
     - ``test: flow part exit 2, simulation part exit 0`` and ``test: flow part exit 0, simulation part exit
       2``, each with make's error; with both goals empty ``exit 0, ... exit 0`` and no error
   * - lockup latches found by the top's shift hold stage and global-route stage (``no lockup latch found
       behind the partitions``)
     - copies of both scripts matching ``u_scan_lockup_portX*``, run on route_6's ``7_2_hold.odb`` and
       ``7_3_hold_shift.odb`` (2026-12-25, 4 threads)
     - ``lockup latches: 0 clock pins`` then ``Error: tislit_srx_hold_shift.tcl, 113 no lockup latch found
       behind the partitions``, and the same error from ``tislit_srx_global_route.tcl``, each with exit 2

The top's ECO stage
-------------------

We ran the checks of ``flow/scripts/tislit_srx_eco.tcl`` and ``flow/scripts/tislit_srx_eco_apply.tcl`` on the
routed top of route_4 (the ``9_detail_route.odb`` of the release run at 9a8f1d9), at 23:00 to 23:41 UTC on
2026-12-24, through the flow's ``run`` target, on one thread and with
a results folder of our own. The bad inputs were swaps files edited by hand and faults planted in copies of the
two scripts. None of them is committed.

On the good input both scripts pass. The release's swaps file gives ``ECO: 131 swaps applied to the routed
database, 53127 routed nets kept`` and a ``9_eco.odb`` identical to the release's. The committed ECO session,
run again here, prints ``ECO: 131 cells swapped to another threshold voltage``, writes the release's 131 swaps
and again ends with a ``9_eco.odb`` identical to the release's.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - swap names an instance and a master (``tislit_srx_eco_apply.tcl``)
     - the release's swaps file with its first instance renamed ``wire4114_gone``, and separately with its first
       master changed to ``BUFx24_ASAP7_75t_SLVT``, which the kit does not have
     - ``ECO swap: no wire4114_gone or no BUFx24_ASAP7_75t_SL`` and ``ECO swap: no wire4114 or no
       BUFx24_ASAP7_75t_SLVT``, each with exit 2 and no ``9_eco.odb``
   * - swap refused (same script)
     - the first swap to ``AND2x2_ASAP7_75t_SL``, whose pins are not a buffer's
     - ``ECO swap: wire4114 to AND2x2_ASAP7_75t_SL refused``, after ODB-0045
   * - no net loses its wire (same script)
     - the wire of ``net4114``, on the first swapped buffer, destroyed after the swaps, and separately the swaps
       made between ``global_route -start_incremental`` and ``-end_incremental``, as in the first ECO of the top
     - ``ECO swap: 1 nets lost their wires``, and ``ECO swap: 243 nets lost their wires``, the 243 open nets that
       signoff's lvs found in that first build
   * - the apply session's failure stops the stage (``tislit_srx_eco.tcl``)
     - the ECO session calling the copy of the apply script that destroys the wire of ``net4114``
     - the apply session's ``ECO swap: 1 nets lost their wires`` and ``child process exited abnormally``, and
       no ``9_eco.odb``
   * - every pin keeps its net (same script)
     - repair with pin swaps and its last phase allowed, its three size-ups then put back, and separately the
       nets of pins A and B of ``u_clock_root/_3_`` exchanged after repair
     - ``the ECO rewired the pins of u_units/u_merger/_23089_``, one of repair's 11 pin swaps, and ``the ECO
       rewired the pins of u_clock_root/_3_``
   * - a changed master keeps its pin layout (same script)
     - repair with pin swaps and its last phase allowed, as in the release run at 9a8f1d9, and separately one
       OR3x1 made OR3x2 after repair
     - ``u_units/u_merger/_19094_ changed from OR3x1_ASAP7_75t_L to OR3x2_ASAP7_75t_L, whose pins differ``, and
       the same for ``u_units/g_fifo\[0\].u_fifo/_1507_`` (``_SL``)
   * - no cell added or removed (same script)
     - a ``BUFx2_ASAP7_75t_R`` added after repair, and separately one tap cell removed
     - ``the ECO added eco_extra_buffer, which would need routing`` and ``the ECO removed cells``

Every bad input above ended with exit 2 from make. Two copies that we expected to fail passed instead, because
repair made no other move on this database:

- with ``-skip_pin_swap`` dropped alone, repair swapped no pins
- with ``-skip_size_down`` dropped and ``sizeup`` in the sequence, it sized no cell

Both gave the release's 131 swaps. On this database the pin swaps and size-ups came only from repair's last
phase, which the stage skips. With that phase allowed, repair swapped the pins of 11 cells, sized 3 up and
left 73 threshold-voltage swaps, the figures of the release run at 9a8f1d9.

What the checks leave out:

- the apply script's error names the instance and the master together, not which of them is missing
- the wire check asks only that each routed net still has a wire, so a net routed again differently would pass
- the layout comparison covers pin shapes and the cell's size, not its obstructions

The mutant check of ``signoff`` also found a fault that the benches had passed: the remap proposal of the
lane-health monitor read as zeros once Yosys had read the RTL (``0x02000000`` for ``0x02000888``), fixed in
commit 63eb9df.

The top's ECO hold sessions
---------------------------

The hold sessions of the top's ECO stage (``flow/scripts/tislit_srx_eco_hold.tcl`` with the procedures of
``flow/scripts/tislit_srx_eco_vt.tcl``) were run on release 1.0's routed top (``9_detail_route.odb`` of the
release run at af36baa) at 07:25 to 07:40 UTC on 2026-12-25, in func mode at FF, through the flow's ``run``
target on one thread, with the parasitics, swaps and setup slack table of a full ECO run of 99cd7a9's scripts on
that database. The bad inputs were files edited by hand and one planted fault in a copy of the hold script.
None of them is committed.

On the good input the full ECO run printed ``hold: 15 cells swapped to slower flavours, 0 endpoints left under
5.0 ps`` in func, ``ECO: 74 cells swapped to another threshold voltage`` and ``ECO: 74 swaps applied to the
routed database, 53960 routed nets kept``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - a swap names an instance and a master (``apply_swaps``)
     - the setup swaps with their first instance renamed ``u_units/load_slew1966_gone``
     - ``ECO swap: no u_units/load_slew1966_gone or no BUFx16f_ASAP7_75t_SL``
   * - a swap keeps the pin layout (same procedure)
     - the first setup swap to ``BUFx24_ASAP7_75t_SL`` in place of ``BUFx16f_ASAP7_75t_SL``
     - ``ECO swap: u_units/load_slew1966 and BUFx24_ASAP7_75t_SL differ in layout``
   * - a renamed net takes a free name (``separate_net_names``)
     - a net ``scan_en_tree_leaf_169_net`` created ahead of the renaming
     - ``ECO: scan_en_tree_leaf_169_net exists already``
   * - every candidate has its setup slack (``repair_hold_by_vt``)
     - the setup slack table without the line of ``u_units/load_slew8734``, a cell that the good run swapped
     - ``ECO hold: no setup slack for u_units/load_slew8734``
   * - the hold session's failure stops the stage (``tislit_srx_eco.tcl``)
     - the first version of the hold procedure, which read path points after a slack query and crashed
       (signal 11 in ``PathExpanded::expand``)
     - ``child killed: segmentation violation`` and make's error, with no ``9_eco.odb``

The four edited inputs each ended with exit 2 from make; the crash ended the stage with make's error, whose
exit code was not kept.

The take-back and the slew ceiling
----------------------------------

The take-back of hold swaps that leave a setup miss at SS, and the ceiling of 120 ps of output slew at FF, were
run on bad inputs on 2026-12-25 between 11:56 and 12:46 UTC. Each run was the whole ECO stage of 6919387 on
route_5's routed top (``9_detail_route.odb``) at 2 threads, from a clone with one or two values changed. All
four runs ended with status 0 and kept every routed net.

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - what it printed
   * - take-back
     - ``setup_floor`` at -1000.0
     - ``hold: 17 swaps in both modes, 0 taken back for setup at SS``, the good run's swaps byte for byte
   * - take-back
     - ``setup_floor`` at -1000.0 and ``hold_margin`` at 40.0
     - ``hold: 9774 cells swapped to slower flavours, 5138 endpoints left under 40.0 ps`` (func), then
       ``hold: 9745 swaps in both modes, 127 taken back for setup at SS`` and ``slow: setup 0.0 tns 0.0``
   * - slew ceiling
     - ``::eco_slew_ceiling`` at 0.0
     - ``hold, round 1: 13 endpoints under 5.0 ps, 0 cells swapped`` (func), 16 in shift, and
       ``hold: 0 swaps in both modes``
   * - slew ceiling
     - ``::eco_slew_ceiling`` at 1000.0
     - the good run's 17 swaps byte for byte

A lower floor alone changes nothing, because on each failing path the hold repair takes the cell with the
most setup slack at SS, and the 17 cells taken had 54 to 708 ps. With the 40 ps margin as well, the 127 cells
put back had 2.2 to 53.4 ps of setup slack before hold, and after the take-back setup at SS has no miss (the
lockup latches borrow, then ``u_units/u_merger/select_data[87]`` at +2.3 ps).

What these runs leave out:

- the stage prints no setup figure between the hold sessions and the take-back, nor the take-back's rounds, so
  the size of the miss the 127 swaps made was not seen
- the slew ceiling has acted only at 0.0. On route_5 the 17 swapped outputs read at most 24.6 ps at FF before
  the swap and 28.0 ps after, so no real candidate over 120 ps has been turned away
- none of the four ``9_eco.odb`` went on to the final stage or to ``signoff``

Partition ECO setup swaps
-------------------------

``flow/scripts/srx_port_eco_apply.tcl`` stops when the count of wire entries of the ECO's database changes
while the swaps are applied. A test session that ran extraction on route_6's ``9_eco.odb`` in place of the
swaps took the count from 2,504,581 to 465,178, so the check fails there; the swaps alone keep it at 2,504,581.
