Top stage trials on route_3's databases
=======================================

Each change below was tried on one stage of the top's route_3 build (on route_5's views), in a session of
its own, before it went into the flow. None of them has been through a detailed route yet. The figures are
those of the trial sessions, with the parasitics of the stage named (placement estimate or global routes),
not extracted ones.

ECO on the routed database
--------------------------

The first ECO stage (repair, legalization, rewiring of every changed net and of the nets beside each moved
cell) stopped its detailed route with 417,585 violations a fifth of the way through the first pass. To see
whether the router or the edits caused it, 22 signal nets were rewired on the unchanged routed database and
routed again at 4 threads::

    Completing 10% with 0 violations.   elapsed time = 00:12:07
    Completing 20% with 8 violations.   elapsed time = 00:19:25

So the router is sound on this database, but any change costs a pass over the whole die, about as long as
the stage's full route. The blow-up came from the edits (6,610 rewired nets after 66 changed cells), which
was not pursued further. The ECO stage now swaps threshold voltages only, which keeps every pin shape (the
kit's Vt flavours differ only in their implant layer), so no route follows. A swap needs the global router
open (``global_route -start_incremental``): without it ``swapMaster`` stopped in
``GlobalRouter::addDirtyNet`` with signal 11.

.. list-table::
   :header-rows: 1

   * - ECO session, route_3
     - setup WNS, SS
     - setup TNS, SS
     - cells swapped
   * - before
     - -228.4 ps
     - -45.6 ns
     -
   * - after Vt swaps
     - -228.4 ps
     - -3.4 ns
     - 16

The session's worst path (``u_port2/scan_in[4]``) is one that only the flow's constraints time.

Port buffers
------------

``buffer_ports -inputs -outputs``, as in the partition, on route_3's global placement: 1,090 buffers, legal,
and the worst setup after placement repair 0.0 ps against -6.2 ps. Repair leaves a net that a port drives
unbuffered, which is why ``scan_en`` reached 785 ps of slew at global route.

Built from synthesis with every change of this record, the top overflowed at global route: 1,514
overflows (929 on M7, 364 on M5) and 869 mm of wire, against none and 634 mm in route_3. The lane ports'
buffers had been placed above the partitions, whose pins stand right under the ports on the south edge, and
their nets ran over the partitions and back. The build was stopped in its repair, and the stage now takes the
buffers of the 680 ports that reach only partition pins out again.

Rebuilt with the lane ports direct, the top reached global route with no overflow (6 min 38 s, every layer
at 0), and 721 buffers in 423 nets from the slew repair. The setup repair that follows started at -991.7 ps
into SE pins, a bound that only the flow's constraints set on the test enables, and its incremental routing
stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1164, 177) usage=65535 limit=3300

That repair now leaves the test enables' bound out (they are held by case analysis in every signed-off
mode). Repeated at 9a8f1d9, the global route again ended with no overflow (640,323 um of wire), the slew
repair added 721 buffers in 423 nets and the setup repair ended at -233.8 ps, on the chain step into
``u_port2/scan_in[4]``, which only the flow's constraints time. The stage's last report read -5,532 ps of
setup: lifting the repair's false path had also lifted the SDC's own 5 ns bound on ``scan_en``, so the SE
pins were timed against the core clock's half period. The stage now gives the bound again after the repair.
The path itself was real: ``scan_en`` reached its last SE pin 5.9 ns after the pin through a chain of 70
buffers. The hold repair on the global routes then added 117 buffers; what it left at FF (-149.6 ps at the
register reset synchronizer, -33.8 ps into the register block) starts at ``rst_n`` through the
synchronizers' scan bypass, which only the flow leaves free beside the functional clocks.

Scan enable tree
----------------

Repair strung the scan enable's 10,606 loads (the top's SE pins and other test-mode logic) on one chain of
buffers along its Steiner tree. The detailed placement stage now builds a two-level tree below the port
buffer before repair (``build_fanout_tree``: loads grouped on 25 um tiles, at most 48 to a leaf buffer, the
leaves grouped on 100 um tiles under a branch buffer, the partitions' ``scan_en`` pins left on the root net
for repair to buffer). On the global placement of the build at 9a8f1d9, up to repair and legalization (no
timing repair), at the slow corner:

.. list-table::
   :header-rows: 1

   * - placement trial
     - tree buffers
     - repair buffers
     - last SE pin
     - partition ``scan_en`` pins
     - slew and capacitance violations after repair
     - worst setup, all paths
   * - as 9a8f1d9
     - none
     - 3,034 in 914 nets
     - 5,314.4 ps
     - 4,840.9 ps (``u_port3``)
     - none
     - -379.8 ps, TNS -168.3 ns
   * - with the tree
     - 276 leaves, 16 branches
     - 2,828 in 914 nets
     - 241.7 ps
     - 881.5 ps (``u_port3``)
     - none
     - -363.3 ps, TNS -63.1 ns

Core reset synchronizer
-----------------------

On route_3's placement, with the synchronizer on a delayed branch of its own (four BUFx4 steps):

.. list-table::
   :header-rows: 1

   * - clock tree trial, SS, estimated
     - synchronizer arrival
     - clusters' arrival
     - setup into the divider
   * - clocked from the nodes
     - 271.4 to 310.1 ps
     - 363.9 to 478.8 ps
     - +296.4 ps
   * - delayed branch
     - 364.7 to 414.7 ps
     - 363.9 to 478.8 ps
     - +192.6 ps

The two middle clusters (about 4,000 registers each) get a sixth buffer level below their taps where the
outer ones have five, and end 20 to 25 ps later than the partitions behind the same nodes. Cutting each into
two taps of about 2,000 registers left the top's range at 358.3 to 473.7 ps, and was not kept. Balancing
every cluster and partition to the latest of their mean arrivals (428.5 ps, with delay buffers at the
partitions' clock pins and the early taps) left the clusters at 380.3 to 495.2 ps, since one BUFx4 step
(about 25 ps) overshot, and was not kept either. The arrival spread of one register alone between the early
and the late derate is about 60 ps at this latency, which the skew figure counts in full, so the clusters'
own spread of 70 to 95 ps, not their means, now sets the top's part of the skew.

Shift hold into the lockup latches
----------------------------------

The views' lane arcs start at the lane pins, where the shift SDC's generated clocks have no latency, because
the timer finds no path from a partition's scan_clk pin to its lane pins. With scan_clk's arrival at that pin
set as the generated clocks' source latency, the worst shift hold into the lockup latches at FF (sta with the
views on route_3's final netlist) went from -223.1 ps to -93.9 ps. ``signoff`` refuses such a latency
(``no_help/shift``: a source latency on a generated clock replaces the measured one), so it is not used. A
hold stage with the shift SDC pads these steps instead:

.. list-table::
   :header-rows: 1

   * - shift hold stage, FF, estimated
     - endpoints under 15 ps
     - worst before
     - buffers
     - worst after
   * - route_3's hold database
     - 14
     - -224.4 ps
     - 132
     - +15.0 ps

Hold on the global routes
-------------------------

route_3's worst FF hold at sign-off, ``captured_row_data[486]`` SI, a scan step between two clusters, read
+15 ps after the hold stages and -9.8 ps on the global routes. In the two-corner session of the global route
stage, repair found 7,676 endpoints under a 25 ps margin, most of them on the mixed clk_reg latency, and was
stopped. A session with the fast corner alone, at the hold stages' 15 ps:

.. list-table::
   :header-rows: 1

   * - hold on global routes, FF
     - endpoints under 15 ps
     - buffers
     - checks
   * - route_3's global route
     - 121
     - 123
     - passed

Long nets into the partitions
-----------------------------

Flat timing's worst setup path on route_3 (-94.8 ps, ``u_units/remap_map[89]`` into port 3's
``apply_map[17]``) crosses the band on one net. The partition views carry no slew limit, so repair never saw
its far end. On route_3's placement:

.. list-table::
   :header-rows: 1

   * - placement trial
     - repair buffers
     - slew at ``u_port3/remap_map[17]``
     - arrival there
   * - as route_3
     - 3,076 in 679 nets
     - 977.3 ps
     - 491.8 ps
   * - 320 ps on every pin, nets cut at 150 um
     - 3,000 in 914 nets
     - 86.1 ps
     - 378.2 ps

Lane port buffers in a strip of rows
------------------------------------

``signoff`` fails ``electrical`` on every port that meets logic with no buffer between (695 in route_3, the 672
lane data and valid ports among them). Their buffers could only stand above the partitions while no row lay
between the partitions and the die edge. The core's south edge now lies 1.62 um below the partitions, inside
the die's 2.16 um margin: the partitions keep their place and the die its size (870.48 x 118.8 um), and the
partitions' keep-out of 1.08 um leaves two rows under them. The horizontal straps' offsets move with the core
edge, so the grid over the band and the partitions stands where it stood. Built from synthesis with the scan
enable tree, to detailed placement:

.. list-table::
   :header-rows: 1

   * - build
     - lane port buffers
     - ports that reach more than one cell or a cell other than a buffer
     - worst setup after placement repair
     - design area
   * - 9a8f1d9 (lane ports direct)
     - none
     - 728, the 672 lane data and valid ports among them
     - -2.6 ps
     - 69,125 um2
   * - with the strip
     - 672, all in the strip (rows at 0.54 and 0.81 um)
     - 48: the 33 clock inputs, ``rst_n`` (its chain and the synchronizers' buffer), 12 register interface
       bits that nothing reads or drives (``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axil_wstrb``,
       ``s_axil_bresp``, ``s_axil_rresp``), VDD and VSS
     - 0.0 ps
     - 69,141 um2

The port count is the trial's own query on the placed database, not ``signoff``'s check.

The same build went on through the tree and hold stages to global route: no overflow on any layer, and
649,343 um of wire against 640,323 um at 9a8f1d9. The fast hold stage added 3,740 hold buffers (3,688 at
9a8f1d9). The slew repair on the global routes added 666 buffers in 388 nets (721 in 423 before), and the
setup repair ended at -231.8 ps on the same flow-only chain step into ``u_port2/scan_in[4]``; with the
``scan_en`` bound given again, the stage's last report reads that figure too. The hold repair on the global
routes added 113 buffers, and what it left at FF again starts at ``rst_n`` through the scan bypass (-147.9 ps).

The first try cut the rows around the partitions by a keep-out of one row only, for five strip rows; the tap
cells that this left inside the other macros' 1.08 um keep-outs failed the placement check (88 cells), so the
rows keep the full keep-out.

Not run
-------

No trial was extracted or signed off on its own. The release run at 9a8f1d9 built the top with every change
of this record but the strip rows and the scan enable tree to a routed database with no violation
(``runs/release_run_9a8f1d9.rst``); the build with the strip rows and the tree was taken to global route only.
