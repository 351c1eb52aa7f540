Top global route: the extracted slews and the flat shift hold of route_4
========================================================================

route_4 left two misses that its flow had read as met: 14 pins over the 320 ps slew limit at SS (27 at FF,
10 at TT) in ``signoff``'s ``electrical``, and -6.1 ps of hold at FF in shift in flat timing, at the D pins of
the top's ``captured_*`` registers. This record finds the cause of each on route_4's databases and judges the
flow's changes at global route, on a copy of the strip build (the flow at af36baa through
``8_global_route.odb``, on route_5's views), at 4 threads. The changes are on branch ``grfix`` (667bfc4 for
the trial; a later commit corrects two comments only, which changes the global-route stage's key). No
detailed route, extraction or sign-off was run.

Slew: what the global routes priced short
-----------------------------------------

route_4's 41 pins over the limit in any corner lie on seven nets. The global-route stage had repaired them
to the 256 ps that its 20% margin aims at, on both corners loaded (``repair_design -slew_margin 20``), and
the detailed route followed the guides: the same length and the same layers. The estimate
(``estimate_parasitics -global_routing``, written out with ``-spef_file``) and ``signoff``'s extraction
(``parasitics/SS.spef``; ASAP7 has one rule set, so FF.spef is the same file) differ in two ways.

.. list-table::
   :header-rows: 1

   * - net (route_4)
     - driver, loads
     - routed
     - estimate
     - extracted
     - slew at the worst load, estimate / extracted
   * - ``u_units/u_merger/_11736_``
     - AO21x1, 1
     - 81.2 um, 80.8 on M6 (guides: 80.9 on M6)
     - 14.5 fF, 1,184 ohm
     - 22.7 fF (18.4 coupling), 1,124 ohm
     - SS 233.0 / 368.6 ps (``_22718_/A2``); FF 102.5 / 167.4 ps
   * - ``_11718_``, ``_11995_``, ``_12635_`` (merger), ``u_reg_bus/_0211_``, ``reg_write[3]``
     - x1 cells and a register, 1 to 4
     - 72 to 89 um, mostly M6
     - 13.1 to 15.7 fF
     - 17.9 to 22.8 fF, the same resistance
     - SS 224 to 242 / 320.1 to 352.2 ps
   * - ``u_units/u_merger/net1939``
     - BUFx24 ``wire1939``, 77 (51 AOI21x1, 13 NAND2x1, 13 OA21x2) in 17 x 12 um
     - 74.7 um on M2, M3, M4 (guides: 71.2 on M2, M3)
     - 14.5 fF of wire; 1,887 ohm from the driver to the far pins
     - 11.6 fF; 2,774 ohm to the far pins
     - SS 240.4 / 313.2 ps; FF 255.9 / 345.3 ps (``_18135_/A1``)

* Long single loads: the platform's M6 capacitance (0.176 fF/um) against 0.25 to 0.28 fF/um extracted, most of
  it coupling to the neighbours of a bundle of parallel M6 runs; the resistance agrees within 5%. It is a tail,
  not an offset: over route_4's nets routed mostly on M6 the extracted wire capacitance was 1.07 times the
  estimate (median), 1.32 at the 90th percentile. Behind an x1 driver the slew follows the capacitance.
* Wide fanout: the estimate attaches a cluster's pins at a few routing cells, where the detailed route strings
  77 pins on M2 and M3 with a via each; the path resistance to the far pins is 47% higher, the Elmore delay
  99 ps estimated and 141 ps extracted (1 fF a pin).
* FF worse than SS on net1939: the FF corner reads the FF libraries (``timing/func/FF/sta.tcl``) with the same
  parasitics, and the FF input pins are 18 to 20% larger (NAND2x1 A 0.92 to 1.08 fF, AO21x1 A1 0.51 to 0.62 fF):
  61.2 to 84.9 fF of pins on net1939 against 51.6 to 70.8 fF at SS. The driver's own slew is 14.6 ps at FF
  (45.2 ps at SS), so the slew at the far pins is the wire's resistance times that capacitance, and it is larger
  at FF. The flow's repair saw this (255.9 ps at FF against 240.4 ps at SS), only short.

Over all pins of route_4 that the estimate put over 100 ps, the extracted-to-estimated slew by the net's
loads (estimate from ``8_global_route.odb``, extracted from ``6_final.odb`` with SS.spef, one corner a session):

.. list-table::
   :header-rows: 1

   * - loads
     - SS: median, 99th percentile, largest
     - FF: median, 99th percentile, largest
     - largest for pins estimated at 150 ps or more, SS / FF
   * - 1
     - 1.07, 1.47, 1.58
     - 1.09, 1.50, 1.63
     - 1.58 / 0.96
   * - 2 to 8
     - 0.97, 1.22, 1.39
     - 1.00, 1.37, 1.40
     - 1.39 / 0.88
   * - 9 to 32
     - 0.94, 1.08, 1.80
     - 0.96, 1.11, 1.95
     - 1.11 / 1.10
   * - 33 to 48
     - 0.97, 1.24, 1.29
     - 1.03, 1.32, 1.42
     - 1.27 / 1.35
   * - 49 to 64
     - 0.99, 1.44, 1.68
     - 1.05, 1.56, 2.00
     - 1.40 / 1.51
   * - over 64
     - 1.12, 1.77, 1.81
     - 1.21, 2.16, 2.24
     - 1.72 / 1.91

On nets of up to 48 loads no pin estimated at 150 ps or more came out above 1.58 times its estimate, and
none estimated under 150 ps above 268 ps. The partition's 20% had been set from 97 pins of its route_2 that
ended at up to 345 ps (a ratio of 1.08); the top's long M6 runs and the merger's wide selects need more.
A design-wide fanout limit (``set_max_fanout 48`` or 32 before the repair) was tried on the strip build's
global routes and left 444 pins over 320 ps: the repair's own fanout buffering does not keep the slew.

Changes in ``flow/scripts/tislit_srx_global_route.tcl``:

* Before global routing, every signal net of the top's own logic with more than 48 loads gets a level of leaf
  buffers (``split_fanout``, on the placement stage's ``fanout_level``: at most 32 loads a leaf, 25 um tiles,
  ``BUFx12f_ASAP7_75t_R``), then legalization. Partition pins, ports, tie cells and don't-touch nets stay.
* The repair on the global routes aims at 60% of the limit (``-slew_margin 40``, 192 ps): 1.58 times that
  is 303 ps.

Shift hold: what the views credit
---------------------------------

Flat timing (``sta``, both netlists, route_4's and route_5's SPEF, FF, shift) against the same path on the
views (``6_final.odb`` with ``signoff``'s SPEF, FF, shift as sign-off reads it):

.. list-table::
   :header-rows: 1

   * - ``u_units/captured_overflow[17]`` D, FF, shift
     - flat
     - views
   * - launch
     - scan_clk port, ``scan_trunk_root``, ``scan_trunk_east_1..3``, ``scan_trunk_port2_1..2``,
       ``u_port2/u_core_clock_mux``, the partition's core tree: 262.6 ps at
       ``u_port2/health_overflow[1]`` CLK, data at D 309.9 ps
     - ``u_port2/clk_core`` at 152.6 ps (the top's clk trunk), the view's arc 159.8 ps: 312.4 ps
   * - capture
     - scan_clk port, ``u_clock_root/u_core_mux``, ``clk_trunk_*``, ``clk_tap2_1``: 302.7 ps
     - 303.0 ps
   * - clock reconvergence credit
     - 0.0 ps
     - 22.9 ps
   * - slack
     - -6.1 ps
     - +19.0 ps

In shift a partition's core registers run on its ``scan_clk`` pin through its own clock mux, fed by the scan
trunk, which leaves the clk trunk at the port. The views hang every core output on ``clk_core``, so on the
views these paths share the clk trunk with the top's capture and get its derate spread back as credit. The
rest of the gap, 2.2 ps, is the usual difference between a block alone and flat. Among the 752 ``captured_*``
D pins flat timing has 5 under 0, 65 between 0 and 15 ps and 505 between 15 and 30 ps. The same endpoints are
found by the flow's views with the credit switched off (``sta_crpr_enabled 0``): on the strip build's global
routes, ``captured_overflow[17]`` read -4.6 ps so.

Change in ``flow/scripts/tislit_srx_hold_shift.tcl``: after the stage's repair, the endpoints reached from a
partition's ``clk_core`` pin that read under 21 ps without the credit get, at their register's clock pin, a
hold uncertainty of 8 ps, their own credit and 6 ps for the flat-versus-alone gap, while hold is repaired
again at the 15 ps margin. A pin's uncertainty replaces the clock's, and one with only a hold value leaves
setup without any, so setup gets scan_clk's 130 ps there; the registers' other inputs (the scan chain, which
shares the trunk with its launch) get a hold false path meanwhile. Both are removed after the repair. The
stage reports these paths without the credit.

Results at global route
-----------------------

Before: the strip build as copied (af36baa). After: the trial from ``7_3_hold_shift`` on (23:49 to 00:34 UTC,
45 minutes at 4 threads; the first two hold stages were unchanged and kept). Setup and hold are one corner a
session on ``8_global_route.odb`` with the global-route estimate and the flow's func SDC; shift with the shift
SDC as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - global route, first pass: overflow, wire
     - 0, 649,343 um
     - 0, 653,538 um (after the split)
   * - reroute after the repairs
     - no congestion report
     - no congestion report
   * - nets split, leaf buffers
     - -
     - 68, 262
   * - slew repair on the global routes
     - 382 slew, 1 capacitance misses; 666 buffers in 388 nets, 151 resized
     - 982 slew misses; 1,399 buffers in 662 nets, 489 resized
   * - setup repair: endpoints, removed / inserted buffers, resized
     - 416; 42 / 21; 88
     - 106; 41 / 8; 92
   * - setup SS, WNS / TNS
     - -231.8 / -3,695.1 ps
     - -231.8 / -3,698.8 ps
   * - setup FF, WNS / TNS
     - -147.9 / -1,952.1 ps
     - -148.7 / -1,963.3 ps
   * - hold FF (func flow SDC), WNS / TNS
     - -147.9 / -8,440.9 ps
     - -185.3 / -1,237.7 ps
   * - hold SS (func flow SDC), WNS / TNS
     - -228.5 / -3,043.1 ps
     - -311.2 / -717.5 ps
   * - hold FF, shift: all / from partition cores / the latter without the credit
     - +15.0 / +17.7 / -4.6 ps (4 under 0, 157 under 15)
     - +15.0 / +36.5 / +20.3 ps (none under 15)
   * - hold SS, shift: all / from partition cores / the latter without the credit
     - +36.2 / +37.0 / +3.2 ps
     - +36.0 / +70.6 / none under 21 ps
   * - pins over 320 / 256 / 224 / 192 ps, SS
     - 0 / 1 / 1,465 / 3,471
     - 0 / 0 / 1 / 2
   * - pins over 320 / 256 / 224 / 192 ps, FF
     - 0 / 0 / 72 / 181
     - 0 / 0 / 0 / 1
   * - capacitance violators
     - 0
     - 0
   * - nets over 48 loads; pins on them over 150 ps at SS / FF
     - 74; 731 / 512
     - 0
   * - pins whose estimate times the table's largest ratio passes 320 ps, SS / FF
     - 2,882 / 515
     - 2 / 1
   * - hold buffers: shift stage, its partition-core pass, on the global routes
     - 254 (277 cells), -, 113
     - 254 (277 cells), 444, 140
   * - instances, design area at the end of the global-route stage
     - 59,125, 69,832 um2 (69%)
     - 60,579, 70,007 um2 (70%)

The four route_4 misses at SS are AO21x2 now: ``_22718_/A2`` 117.1 ps (221.5 before), ``_23660_/A3`` 121.0
(224.3), ``_22992_/A2`` 127.6 (254.5), ``_22699_/A2`` 127.3 (237.3); ``u_port3/reg_write`` 166.5 ps (unchanged,
INVx2 in both builds); the strip build's widest merger select, ``net1931`` (118 loads, 246.5 ps at FF), is
split. Pins still over 192 ps: ``u_units/g_fifo[0].u_fifo/u_ram_high/_393_/Y`` (225.4 ps at SS), an INVx1
that drives a register file's ``wdata_in[29]`` 56 um away, which the repair left as it was, and
``u_units/u_merger/wire3861/A`` (203.3 ps at SS, 201.9 ps at FF), a BUFx16f repeater 132 um from the one before
it. At 1.58 times, the second would reach 321 ps.

The worst setup path is the flow-only chain step into ``u_port2/scan_in[4]`` in both. The worst hold in the
func sessions is the removal of ``u_reg_reset`` from ``rst_n`` through the synchronizers' scan bypass, which
only the flow times on ``clk_core`` (sign-off's func SDC gives ``rst_n`` a hold false path, and shift times it
on scan_clk, where it passes: +15.0 ps at FF and +36.0 ps at SS over all shift paths). It is 37 to 83 ps worse
because that branch lost three of its hold buffers in the repairs on the global routes (``hold7622``,
``hold7635`` and ``hold4136`` are no longer on the path). The ``clk_reg`` misses into ``u_axil_regs`` went from -90.6 ps to
-37.7 ps at FF.

Not run
-------

* No detailed route, extraction, ``signoff`` or flat timing: whether the slews end under 320 ps and the shift
  hold at 0 or more is predicted from route_4's ratios and from the views without the credit, not measured.
* The slew ratios come from one layout (route_4, without the strip rows and the scan enable tree).
* The 444 buffers of the partition-core pass also pad func paths into those registers; their setup was not
  read separately. The registers of output ports and latches reached from ``clk_core`` arcs are not covered
  (none was under 21 ps).
* The hold stage on the global routes (``tislit_srx_route_hold.tcl``) still reads these paths with the credit.
