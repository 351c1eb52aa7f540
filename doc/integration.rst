Tislit-SRX integration notes
============================

Tislit-SRX is delivered as one hard block, ``tislit_srx``. It holds four placed copies of the hard partition
``srx_port``, one per sensor port, in a row along its south edge, and a band above them with the output FIFOs,
the merger, the lane-health monitor and the register block. The block routes signals on M1 to M7 and carries
power alone on M8 and M9. It has one supply, ``VDD``, and one ground, ``VSS``.

These notes give what chip integration needs to place, connect, time and power the block. Ports, registers and
their behaviour are in the Tislit-SRX interface notes. The block is not signed off, and the misses that remain
are listed at the end. Every figure names the run record that it comes from. A figure that rests on the
partition's abstract views or on the typical-only register file models is marked as an estimate.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final databases of both levels and then
reads each of them back once, as an integrator would (``scripts/handoff/check.sh``). The views are build
results and are not committed. ``make signoff`` runs ``make handoff`` as its last step.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - how it is made
   * - GDS
     - ``tislit_srx.gds``
     - the top's final GDS, streamed by the flow with the four partitions and the register file cells merged in
       (``GDS_ALLOW_EMPTY`` only for the register files, whose kit GDS is empty)
   * - abstract
     - ``tislit_srx.lef``
     - ``write_abstract_lef`` on the top's final database, with pins, obstructions and supply pins
   * - Liberty
     - ``tislit_srx_slow.lib``, ``tislit_srx_typical.lib``, ``tislit_srx_fast.lib``
     - ``write_timing_model`` on the top's final database and SPEF, one corner a session, with each partition
       read by its own view of that corner
   * - netlists
     - ``tislit_srx.v``, ``srx_port.v``
     - the final netlists of both levels, scan chains included. The top instantiates ``srx_port`` four times
   * - parasitics
     - ``tislit_srx.spef``, ``srx_port.spef``
     - the final stage's extraction of each level. The kit has one set of extraction rules, so one SPEF per
       level serves every corner. The partition's is read under each of ``u_port0`` to ``u_port3``
   * - constraints
     - ``tislit_srx_<mode>_<corner>.sdc``
     - the sign-off SDC of each mode (``func``, ``shift``) reduced to the block's ports, one file per corner
       (see below)

The timing views are written without the SDC's driving cell, because ``write_timing_model`` would count it into
every arc, and without derates, which the chip applies itself. A session with several corners loaded gives
every view the slow corner's clock-to-output, so each corner has a session of its own. Every Liberty figure is
an estimate, because it rests on the partitions' own timing views and, through the output FIFOs, on the
typical-only ``fakeregfile_128x64`` model.

The SDC at the boundary keeps the clocks on ports, the case analysis of the mode, the uncertainties and the
exceptions between ports. ``s_axil_aclk`` becomes a clock generated from ``clk_core`` divided by two in
``func`` and from ``scan_clk`` in ``shift``. The project's SDC counts port delays from the mean register clock
arrival, a pin inside the block, so each delay is moved onto its clock port by that pin's latency. The latency
differs by corner, so each mode has one SDC per corner, each written in a session with that corner alone, and
each goes with the Liberty view of its corner. Drivers, loads and derates are left to the chip. One SDC for
all corners would have to take the harder figure of each delay: on the partition's views that gave -21.6 ps of
hold at FF, where the SDC of the FF corner gives +35.5 ps (hand-off view checks, partition views).

The Liberty views are written in ``func``, so they hold no arc of ``scan_clk``. With the ``shift`` SDC no path
of a view is timed. Nor do the views hold any arc at the AXI4-Lite ports and ``irq``, whose registers run on
``clk_reg``, a clock generated inside the block: ``write_timing_model`` writes arcs only against clocks on
input ports, and gives ``s_axil_aclk`` an arc related to itself, which OpenSTA reads with a warning. Shift
timing and the register interface at the chip therefore need the block's netlists and parasitics, with the
boundary SDC of the mode.

Placement and pins
------------------

The die of the release build is 870.480 x 118.800 um (hand-off view checks, top pins). The four partitions of
207.792 x 71.28 um sit on the south core edge, 2.16 um in from the die edge, ``u_port0`` at the west end, with
channels of 11.664 um. The LEF of the build is the reference for every position.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - layer
     - pins, in order from west to east or from south to north
   * - south
     - M5
     - the lane pins of ports 0 to 3, each below its own partition. Under each partition the eight lanes run in
       PHY lane order, lane 0 at the west end, about 25.7 um apart. A lane's 22 pins are two M5 tracks
       (0.096 um) apart, in the order ``p<k>_lane<i>_clk``, ``p<k>_lane<i>_valid``, ``p<k>_lane<i>_data[0]``
       to ``[19]``
   * - north
     - M5
     - 297 pins from 417.66 to 446.08 um: the ``m_axis_*`` pins in the order that the pin placer chose, with
       ``clk_core`` at 435.23 um and ``scan_clk`` at 435.42 um among the data bits
   * - west
     - M4
     - 135 pins from 49.79 to 118.04 um above the south edge: ``s_axil_*``, ``irq``, ``rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``, interleaved as the pin placer chose
   * - east
     -
     - none

Each top lane pin lies straight below the partition pin that it feeds, so the lane order is fixed by the
partition. In the release build ``p<k>_lane0_clk`` lies 15.084 + 219.456 k um from the die's west edge, and
each further lane of a port about 25.7 um east of the one before, up to ``p3_lane7_data[19]`` at 855.420 um
(hand-off view checks, top pins). The PHY of port k must drive lane i of its sensor onto ``p<k>_lane<i>_*``. The map after reset is
the identity with eight lanes, and any other order needs a remap through ``REMAP_MAP`` and ``REMAP_CONFIRM``.
The ISP sits across the die, so the stream buses on the north edge should run straight to it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - clock
     - pin
     - period
     - insertion from the pin to the registers, SS
   * - ``clk_core``
     - north, input
     - 888.88 ps
     - 501.9 ps in ``func`` and 530.7 ps in ``shift`` through the hierarchy, skew 133.6 ps and 285.9 ps (top
       route_12, ``make clocks-tislit_srx``)
   * - ``p<k>_lane<i>_clk``
     - south, input
     - 4.3394 ns at the fastest
     - 163.7 ps, skew 51.9 ps, in ``func``; 122.1 ps and 47.6 ps in ``shift`` (top route_12)
   * - ``scan_clk``
     - north, input
     - 5.0 ns
     - ``shift`` only. It reaches every domain through the clock multiplexers, with the ``clk_core`` figure of
       ``shift`` above
   * - ``s_axil_aclk``
     - west, output
     - 1.7778 ns
     - ``clk_reg`` forwarded. No run record gives its delay from ``clk_core``; the Liberty view holds it as an
       arc, which is an estimate

In the release build the mean arrival at the block's registers, by which the boundary SDC moves the port
delays, is 398.7, 312.6 and 260.4 ps for ``clk_core`` at SS, TT and FF, and 441.9, 322.7 and 280.3 ps for
``scan_clk`` in ``shift`` (hand-off view checks). The chip tree should balance its other ``clk_core`` leaves to
the block's insertion. The 600 ps target holds in
both modes, and the skew misses its 100 ps target (see open misses).

``clk_reg`` is ``clk_core`` divided by two at the top's clock root and is forwarded on ``s_axil_aclk``. The
AXI4-Lite master must run on ``s_axil_aclk``, since the block has no register clock input, and the AXI4-Lite
budgets count from the clock at that pin. The divider is held at 0 while the core domain is in reset, so
``s_axil_aclk`` stops during reset and starts again after it. In ``shift`` it carries ``scan_clk``.

The 32 lane clocks are asynchronous to ``clk_core`` and to each other. Each partition captures its PHY bus
on the falling lane clock edge, so the recovered clock must keep a high time of at least 45% of its period
(1.953 ns at 4.3394 ns). Both levels' SDC time the capture and every other half-cycle lane path at that high
and low time. A lane clock need not run during reset.
A lane whose clock starts later stays out of its port until it is ready, and the port then deskews on the next
sync code. While it is not ready and other active lanes of its port deliver words, it raises a no-word event
every 160 core cycles, so at the reset threshold it is marked failed after eight such events and the port is held
until software confirms a map.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - reset
     - minimum length
     - condition
   * - ``rst_n``
     - 16 ``clk_core`` cycles (14.2 ns)
     - asynchronous and active low. ``clk_core`` must run during it. In ``shift`` it must stay high, because it
       bypasses the reset synchronizers there
   * - lane reset, ``LANE_RESET`` bit
     - held 16 ``clk_core`` cycles by the port, then at least 2 lane clocks in the lane
     - written by software. It resets one lane and makes its port deskew again

Test
----

``shift`` is the only test mode. In ``func``, ``scan_mode`` and ``scan_en`` must be tied or driven to 0. In
``shift`` both are 1, every domain runs on ``scan_clk``, and ``rst_n`` is held high. ``scan_mode`` is static
and must not change while a clock runs.

* There are 12 chains. Chain i (0 to 7) runs from ``scan_in[i]`` through chain i of ``u_port0`` to ``u_port3``
  in series to ``scan_out[i]``, with a lockup latch at each partition boundary. Chains 8 to 11 are the top's own.
* In each partition, chain 0 holds the falling-edge flops alone and chains 1 to 7 the rising-edge ones.
* The scan flops have an inverting output, so a chain inverts the data once per flop. The length and the
  inversion of every chain are traced by ``make scan-shift-tislit_srx``, which shifts every chain of the final
  netlists.
* The partition's routed netlist shifted all 8 chains in 709 to 890 cycles with no wrong bit (partition
  route_2). A trial of the whole top on placed netlists shifted 2,839 cycles on chain 0, 3,540 to 3,544 on
  chains 1 to 7 and 2,096 to 2,097 on chains 8 to 11 (partition scan_1, top trial). The final netlists of top
  route_5, route_6 and route_7 shifted 2,839 cycles on chain 0, 3,496 to 3,500 on chains 1 to 7 and 2,650 to
  2,652 on chains 8 to 11, with no wrong bit.
* The 34 flops of each partition with an asynchronous reset (the reset synchronizers and the lane reset
  chains) are on no chain.

Port budgets
------------

The budgets are those that sign-off holds at the block's ports. In the project's SDC the external delays count
from the mean arrival of the clock at the block's registers, and the hand-off SDC gives the same budgets moved
onto the clock ports of the build.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - ports
     - mode
     - budget
   * - ``p<k>_lane<i>_data``, ``p<k>_lane<i>_valid``
     - ``func``
     - valid from 1.75 ns to 0.15 ns after the rising lane clock at the pin
   * - ``m_axis_*``
     - ``func``
     - 445 ps of external delay on inputs and outputs, against ``clk_core``; 10 fF load
   * - ``s_axil_*``, ``irq``
     - ``func``
     - 800 ps of external delay on inputs and outputs, against ``s_axil_aclk``
   * - ``rst_n``
     - ``func``
     - asynchronous, bounded to 889 ps inside the block with no hold check
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - ``func``
     - static, not timed
   * - every data port
     - ``shift``
     - 1.0 ns of external delay on inputs and outputs, against ``scan_clk``

Sign-off assumes a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 5 fF on every output other than the
stream.

Power
-----

``VDD`` and ``VSS`` are pins of the LEF on the M9 straps. The M8 and M9 meshes are fed from bumps, which we
assume on a 40 um pitch for each rail, at these positions from the block's south-west corner:

* ``VDD`` at (20 + 40 i, 20 + 40 j) um, every such point inside the die (22 columns by 3 rows).
* ``VSS`` at (40 + 40 i, 40 + 40 j) um, every such point inside the die (21 columns by 2 rows).

These positions are an assumption of the block, to be confirmed by chip integration. The M9 straps stand at a
third of the bump pitch, so that a strap of each rail lies under every bump column of its rail.

The static drop budget of 3% per rail at SS is split between the levels, because their drops add. The chip
grid above the bumps is not part of it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - level
     - budget
     - measured
     - run
   * - ``srx_port``
     - 0.8%
     - 0.77%
     - partition route_9, sign-off
   * - ``tislit_srx``
     - 2.2%
     - 0.930% on ``VDD`` and 1.333% on ``VSS``
     - top route_12, ``make ir-drop-tislit_srx``, with the partitions' power drawn along their pins
   * - ``tislit_srx``
     - 2.2%
     - 2.77% and 3.42%
     - top route_12, sign-off, which draws each partition's power on one column (see below)

Power figures rest on the typical-only register file models and are estimates. Sign-off gives 70.6 mW for one
partition and 391.2 mW for the top at SS on the sign-off workload (partition route_9, top route_12).

Open misses
-----------

The figures are those of top route_12 (``make signoff`` at 606c514, ``runs/tislit_srx_route_12.rst``) on
partition route_9, which signs off at its own level. Setup, hold, slew and capacitance pass at the top. Each of
the first three is listed in ``signoff/pending``.

* Core clock skew through the hierarchy, 133.6 ps in ``func`` and 285.9 ps in ``shift`` against 100 ps. In
  ``shift`` the ``clk_reg`` divider, an ordinary scan flop there, is clocked about 140 ps ahead of the other
  sinks.
* Flat hold at FF in ``shift``, -3.9 ps at five top registers behind ``m_axis_tready``: in ``shift`` the port's
  input delay follows ``scan_clk``'s mean register arrival, which flat timing takes 9.7 ps earlier than the
  top's own reading.
* Top static drop in ``signoff`` above the 2.2% share (2.77% on VDD, 3.42% on VSS), where the command draws
  each partition's power on one column of the top's grid. The project's script reads 0.930% and 1.333%.
* The timing views have no arc from the partition's ``scan_clk`` pin, so in ``shift`` the top times the steps
  from each partition's ``scan_out`` pins into its lockup latches from the lane clock pins, with no latency
  inside the partition.
* The Liberty views give no timing at the AXI4-Lite ports, ``irq`` or in ``shift`` (hand-off view checks).
* The top's ECO swaps threshold voltages only, with no routing, since a detailed route on the routed top
  passes over the whole die for any change. Route_12 meets setup and hold with the ECO's own swaps; the named
  list that route_10 needed (``flow/tislit_srx/route_10_eco_swaps.txt``) fits that layout alone and is not read
  by the build. The partition's ECO does add cells: on route_9 it split one clock leaf and routed 283 nets
  again with no violation left.
