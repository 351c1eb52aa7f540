srx_port route_9: the pass-over after any deskew error, and a clock leaf split by the ECO
==========================================================================================

route_9 is the partition on the RTL of 851dba9, whose deskew lets a lane without the sync word of a failed read
pass over its held sync word only once the lowest-numbered lane with that sync word has read more words without
one (design review S18). Flow and constraints are those of route_8, with the top's shift hold allowance changed
(af55165), which no partition stage reads.

Area and outline
----------------

The first build of the mended RTL (5c540a3, ``make signoff`` in a clean clone at af55165) compared the largest
count of all reference lanes through a tree of seven comparisons. That took ``srx_deskew`` from 88.2 to 156.5 um2
in synthesis, the floorplan sized the die at 52% of the larger area, and the partition's ``signoff`` failed
``goals``::

   fail die_area_um2: 15223 (at most 15000)

851dba9 compares with one reference lane and counts to 31: ``srx_deskew`` came out at 118.0 um2, the core at
14,362.6 um2 and the die at 14,965.4 um2, with a starting utilization of 52.00% (``make start-utilization``).

Layout and first sign-off
-------------------------

``make signoff`` in a clean clone at b621e72 built the partition from 05:09 to 06:11 UTC on 2026-12-27 (52 minutes
to the final stage, 9 minutes of ECO). Detailed routing left no violation. Its ECO repaired nothing on the routed
database, and its flavour swaps took setup at SS from +2.4 ps to +27.9 ps (9 cells) and shift hold at SS from
-6.6 ps to +19.4 ps (2 cells). The partition's ``signoff`` run in that build (``-j 4``, 21 minutes)::

   FAIL  clocks       32 of 34 items passed
           fail slew/func/TT: 69.87 ps (at most 60), g_lane[4].u_buffer/write_data_fall[22]$_DFF_N_/CLK; 2 of 7087 pins over
   SIGNOFF FAIL srx_port (not signed off): 27 passed; failed: clocks

Both pins sit at the far end of ``clknet_leaf_25_lane_clk[4]``, a BUFx16f leaf at (138.3, 14.6) that also takes
the clock pin of lane 4's register file at (124.8, 5.4). The flops are 16 um from the driver, beside the macro.
An STA session on the sign-off parasitics read 75.1 ps there at SS, and 59.7 ps at the next clock pin.

Clock leaf split
----------------

The partition ECO (b24b334) now moves every clock pin over 60 ps at SS, with the macro pins of its leaf, onto a
new BUFx6f at their centroid, fed from the leaf::

   clock leaf clknet_leaf_25_lane_clk[4]: 2 pins over 60.0 ps and 1 macro pins moved onto g_lane\[4\].u_buffer/clock_split6981 at (123.0, 7.9)
   ECO: 1 cells new or moved
   ECO: 133 scan enable nets rewired
   ECO: 283 nets rewired, 148 of them beside a new or moved cell
   ECO route: 0 violations left

Its first detailed route stopped with DRT-1231 on the SE pin of ``g_lane[2].u_lane_rx/ram_wdata[11]``, 60 um from
the new cell, whose routed wire stood. With the scan enable nets rewired whenever a cell changes, the route
ended clean. The ECO ran on a copy of this build's routed partition (07:09 to 07:39 UTC), with setup +27.7 ps at
SS and hold +12.0 ps at FF after the flavour swaps.

The split changed the timing views and the abstract (the rerouted scan enable nets move boundary delays by
tenths of a picosecond), so the top of this session (route_11) was built on the views from before the split
and has to be built again on these.

Sign-off after the split
------------------------

The same clone, moved to 8618bca (the split buffer's net named apart from the buffer, after a first try whose
netlist Yosys refused in ``equiv``), ran the ECO again from 07:42 to 08:09 UTC and then the partition's
``signoff`` (``-j 4``, 20 minutes) and every partition target script (``make targets-srx_port``), all of which
pass::

   PASS  clocks       34 of 34 items passed
   SIGNOFF PASS srx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder. The worst clock pin at TT is now 53.7 ps
(lane 3's ``write_data_fall[45]``). The split buffer puts lane 4's far flops and register file about 15 ps after
the rest of that lane's tree, so the lane skew rose from 37.2 ps to 51.9 ps in func (limit 80 ps). The
partition's mutant check passed at 28 of 30 and 18 of 20 (survivors 11, 18, 97 and 108, as on route_8).

.. list-table::
   :header-rows: 1

   * - figure
     - route_8 (RTL of bbeb99c)
     - route_9, before the split
     - route_9 with the split
   * - setup, worst (``signoff``)
     - +36.6 ps
     - +27.9 ps (func, SS)
     - +27.7 ps (func, SS)
   * - hold, worst (``signoff``)
     - +6.8 ps (func, FF)
     - +12.5 ps (shift, FF)
     - +12.5 ps (shift, FF); +12.6 ps (func, FF), +19.3 ps (shift, SS), +32.9 ps (func, SS)
   * - clock slew at TT, worst
     - under 60 ps
     - 69.87 ps (2 pins over)
     - 53.7 ps
   * - synthesized cells, cell area
     - 51,155, 7,249 um2
     - 51,529, 7,289 um2
     - 51,529, 7,289 um2 (52,815 placed)
   * - die area
     - 14,934.6 um2
     - 14,965.4 um2
     - 14,965.4 um2
   * - wire, vias, router violations
     - 270,816 um, 562,014, 0
     - 271,290 um, 568,143, 0
     - 271,308 um, 567,794, 0
   * - power, static IR drop (``signoff``)
     - 70.5 mW, 0.77%
     - 70.6 mW, 0.77%
     - 70.6 mW, 0.77%
   * - core insertion, partition share, func / shift (``make clocks-srx_port``)
     - 223.5 ps / 227.7 ps, skew 49.2 ps / 51.7 ps
     - 225.9 ps / 233.8 ps (share 241.5 ps), skew 53.1 ps / 53.7 ps
     - 226.2 ps / 234.1 ps, skew 53.2 ps / 53.9 ps
   * - lane insertion and skew, func / shift
     - 163.6 ps and 51.8 ps / 128.8 ps and 47.4 ps
     - 152.5 ps and 37.2 ps / 113.2 ps and 32.3 ps
     - 162.9 ps and 51.9 ps / 122.1 ps and 47.6 ps
   * - Gray buses, delay and spread, SS / FF
     - 319.2 ps and 94.9 ps / 157.6 ps and 46.8 ps
     - 318.7 ps and 96.0 ps / 156.1 ps and 48.2 ps
     - 318.7 ps and 96.2 ps / 156.1 ps and 48.2 ps
   * - SLVT share, starting utilization, M6 free
     - 21.8%, 51.79%, 52.8%
     - 22.6%, 52.00%, 52.4%
     - 22.6%, 52.00%, 52.3%
   * - IR drop, project script, VDD / VSS
     - 0.768% / 0.748%
     - 0.659% / 0.687%
     - 0.659% / 0.687%
   * - deskew latency (``make deskew-latency``)
     - 6 cycles
     - 6 cycles at worst over 15 deskews at N = 8, 4, 2 and 1
     - 6 cycles (RTL unchanged by the split)

Rebuilt from an empty build folder
----------------------------------

``make signoff`` in a clean clone at 0e812d6, on a machine with an empty build folder, built the partition
again from synthesis (final stage 38 minutes, ECO 16 minutes at 6 and 14 threads). The ECO split the same leaf
(``g_lane[4].u_buffer/clock_split6981`` at (123.0, 7.9)), and the partition's ``signoff`` run gave SIGNOFF PASS,
28 checks, with the figures above to the last digit: setup +27.687 ps, hold +12.466 ps, cell area 7,289 um2,
70.644 mW. Every partition target script passed with the same figures. The same build at 606c514 and e8cc06f
(flow changes of the top only) ran the partition's ``signoff`` again; its results are given in
``runs/tislit_srx_route_12.rst``.

