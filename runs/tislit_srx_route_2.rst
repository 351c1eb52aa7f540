Second routed top: frozen RTL on route_4's partition views
==========================================================

This run took the top from synthesis to GDS with ``make FLOW=build/top_r3 PORT_VIEWS=<route_4 views>
final-tislit_srx``, to global route at 8 threads and through detailed route at 14, from the files of commit
a3c1363 (the frozen RTL, the top flow and SDC of the third placed run). Detailed routing took 1 h 12 min
and 27 GB at 14 threads and ended with no violation and no antenna violation. The final stage was then run
again on the routed database at commit e3fc1c5, which only renames 154 nets (see below), and the GDS was
merged again. The grid is the one before commit e4a5232. The whole ``signoff run`` was made with ``-D
views=<route_4 views> -D results=build/top_r3/...`` and ``--record``, which wrote the top's figures to
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, with ``record`` failing only on its stale pending row,
which is removed.

.. image:: tislit_srx_route_2.png

Net names
---------

The first sign-off run on this layout stopped in every check that reads the netlist::

    ERROR: Cannot add cell `\u_units/u_merger/m_axis_tready_pad04009' because a signal with the same
    name was already created

The hold padding behind ``m_axis_tready`` gives each buffer and its output net the same base name, and
OpenROAD numbers both alike. A Verilog netlist can't hold a wire and a cell of one name, and 150 of these
nets also lost their parasitics. The final stage now renames any net that is named like a cell before it
writes the results.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - route_1 (pre-freeze RTL, route_2 views)
     - route_2 (frozen RTL, route_4 views)
   * - setup, func, SS
     - -238.7 ps, 376 endpoints
     - -45.5 ps, 55 endpoints (``stage_rst_n`` to ``event_realign[3]``)
   * - hold, func, FF
     - -26.0 ps at SS
     - -1.3 ps, 1 endpoint
   * - hold, shift, SS
     - not separated
     - -295.7 ps, 7 endpoints (``u_port1/scan_out[0]`` to ``scan_lockup_0_u_port1``)
   * - clock slew at TT, limit 60 ps
     - 103.8 ps, 18 pins
     - 68.9 ps, 10 pins (FIFO wrapper write-enable flops)
   * - slew at SS, limit 320 ps
     - 577 pins
     - 457 pins, worst 498.6 ps in ``u_units``
   * - static IR drop, sign-off, limit 2.2%
     - 6.7% / 4.7% (partitions' power left out)
     - 15.4% / 14.9% at the partition centres (partitions' own power included)
   * - ``structure``, ``crossings``
     - open
     - pass
   * - ``rtl``
     - 4,170 next states differ
     - 297 next states differ, all through 19 top registers that synthesis renamed
   * - ``equiv``
     - 24 macro inputs
     - 24 macro inputs (``u_port*/scan_in`` rewired by chain stitching)
   * - ``gatesim``
     - benches skip packets
     - benches skip packets from random start states (see below)
   * - routing, DRC, LVS, parasitics, power, SDC
     - pass
     - pass (DRC on 212 of 1,056 windows, as the check draws them)
   * - ``levels``
     - open
     - open in the whole run, because the partition's last whole report still said FAIL from two removed
       pending rows; pass in ``--only levels`` after the partition's whole run at d4deeeb gave SIGNOFF PASS

Flat timing across the hierarchy (``make flat-timing`` with both netlists and each copy's parasitics):
setup -114.3 ps at SS in func and 0.0 ps in shift, hold +18.5 ps and +5.9 ps at SS, -1.4 ps and -5.6 ps at
FF. The worst flat setup path is the ``rst_n`` bound of 889 ps into port 3's lane reset cells: the top uses
741 ps of it to the partition pin, and the partition adds about 260 ps behind the pin, which the views'
budgets do not show. Core clock through the hierarchy (``make clocks-tislit_srx``): insertion 494.8 ps
(func) and 540.4 ps (shift) against 600 ps, skew 287.2 ps and 313.3 ps against 100 ps. Lane clocks 152.3
ps and 38.0 ps (func), 115.3 ps and 33.9 ps (shift). The project IR script, which feeds the top at the
stated bumps and draws each partition's 70.2 mW, reads 25.2% on VDD and 31.9% on VSS. SLVT 13.8%, channels
11.66 um.

Random start states
-------------------

``gatesim`` fails on the synthesized netlist and on the final one alike, and the failing runs are exactly
those that start from random register values; the runs from all ones pass. The RTL bench fails the same
way when it is run with ``+verilator+rand+reset+2 +verilator+seed+1`` (port 3 skips packets 1 to 3 in
``workload``). The sign-off bench on RTL starts from zeros, which hid it.

The cause is in the benches, not the RTL. Both benches declare ``rst_n`` low at time 0, so its first
assertion makes no falling edge. Two groups of flops have an asynchronous clear and a clock that is stopped
during reset, so in an event-driven simulation only a falling edge of the clear moves them off their start
value:

* ``release_chain`` in ``srx_lane_reset`` (32 lanes): the sensor model starts the lane clocks after reset,
  and ``clear_n`` also depends on the core's ``lane_reset`` request, which itself starts random and can
  hold ``clear_n`` low before ``rst_n`` falls. A lane whose chain starts at ones never resets its receiver.
* ``stage1`` and ``stage2`` of ``u_reg_reset``: ``clk_reg`` is held by the divider while the core is in
  reset, so ``srx_axil_regs`` can miss its reset and make a phantom access.

In silicon the clear is level-sensitive and clears both groups. We confirmed the cause in a copy of the RTL
and benches outside the repository: zeroing these flops at the start makes the top tests pass on seeds 1
to 8, and an extra reset pulse at the start of the bench, after which ``rst_n`` makes a real edge once the
core reset has cleared ``lane_reset``, does the same. The fix is that bench change in both benches, then a
new ``gatesim`` run; neither is made in this run. A separate miss was seen in that copy and not followed
up: ``errors`` with ``+seed=1`` fails even from zero start values on the unchanged RTL bench binary.

Grid
----

The IR drop of this layout sits in the top's grid. With the partitions' power included, each partition's
current reaches its M6 pins over M7 straps that ran up to 20 um to the next M8 strap, because M8 and M9
were on the 40 um bump pitch. We judged grid changes on this run's placed database with the grid script
run again on it (``make pdn-trial-tislit_srx``, a new target). Cells draw default activity there, the
output FIFOs 4 mW each and the partitions 70.2 mW each, and the block is fed over its M9 pins.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD / VSS, partitions included
     - VDD / VSS, partitions left out
   * - this run: M7 10.8 um, M8 and M9 40 um
     - 14.8% / 14.3%
     - 2.5% / 1.8%
   * - M8 10 um
     - not run
     - 1.1% / 1.1%
   * - M8 10 um, M9 20 um
     - not run
     - 0.9% / 0.9%
   * - M7 5.4 um, M8 10 um, M9 20 um, FIFO straps 0.216 um at 1.2 um
     - 3.6% / 4.5%
     - 0.7% / 0.8%
   * - M7 5.4 um, M8 5 um, M9 10 um
     - 2.7% / 3.8%
     - 0.7% / 0.8%
   * - M7 5.4 um, M8 5 um, M9 at 13.3 um (commit e4a5232)
     - 2.7% / 3.9%
     - 0.7% / 0.8%

The M9 pitch of 13.3 um is a third of the bump pitch, so that a strap of each rail lies under every bump
column of its rail. Doubling the M7 strap width took a further 0.6 points off, and was left out because
it would cost 40% of the top's M7 tracks. The chosen grid is not yet routed. The first trial rows were run
with a copy of the trial script outside the repository, which gives the same figures as the committed one
on the last row.

Open
----

* The benches' reset from time 0, which random start values expose (``gatesim``).
* ``rtl``: the top's synthesis renames 19 registers, so the proof of 297 next states rests on them. The
  partition's synthesis hook that keeps register names is not yet used at the top.
* ``equiv``: the 24 partition scan inputs that chain stitching rewires.
* Setup -45.5 ps from ``stage_rst_n``, hold -1.3 ps at FF, and the shift-mode hold of the chain step out
  of each partition's lane domain into the next lockup latch (-295.7 ps), which the layout flow does not
  repair because it times the func SDC only.
* IR drop: the new grid is judged at placement only; at 2.7% / 3.9% it still misses the 2.2% share.
* Core skew through the hierarchy, 287.2 ps against 100 ps. Its spread between the top's own sinks and the
  partitions' registers has not been analysed yet.
* Slews at SS in ``u_units`` and clock slew at the FIFO wrappers' write-enable flops.
