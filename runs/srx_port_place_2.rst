srx_port placement 2
====================

We placed the partition again on the RTL of commit 4adbc23 with
``make place-srx_port``, from ORFS synthesis to detailed placement with repair.
The stages are those that CI runs up to global placement. They now stop on an
SDC query that matches nothing, an unconstrained endpoint, an illegal macro or
an unconnected supply pin, and none of these stopped this run.

Results
-------

Timing is at the slow corner for setup and the fast corner for hold, with
derates and uncertainties, before the clock tree (ideal clocks) and without
scan flops. Cell area counts standard cells and taps, and utilization adds the
nine macros (1,051 um2) over the 14,183 um2 core.

============== ============= =========
figure          first_place   place_2
============== ============= =========
WNS             -41.5 ps      -2.0 ps
TNS             -559.1 ps     -11.1 ps
hold WNS        -4.9 ps       -3.0 ps
cell area       6,305 um2     6,133 um2
utilization     51.4%         50.7%
instances       48,507        48,182
============== ============= =========

Global placement removed 4% of the cell area in synthesis buffers, and the
detailed stage put 896 buffers back for slew and capacitance. Repair then took
135 failing endpoints at legalization down to 10.

Worst paths
-----------

::

    worst slack max -1.99
    worst slack min -3.04
    tns max -11.05
    u_rs_decoder/u_correct/queue[1][138]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  855.70  857.69   -1.99 (VIOLATED)
    u_rs_decoder/u_correct/queue[1][78]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  855.74  857.23   -1.49 (VIOLATED)

All 10 failing setup endpoints are ``u_rs_decoder/u_correct/queue[1][*]``. The
path starts at ``queue_count[3]``, goes through three gates of count decode and
then a chain of 18 slew buffers (about 620 ps of the 858 ps) to roughly 300
enable loads. The logic itself is short, so the fix is in the RTL: a registered
copy of the decoded enable per group of queue bits would remove the buffer
chain. The CRC-32 paths of ``u_packet`` that limited the first placement now
have margin.

Hold fails by 3.0 ps on inputs with a zero minimum delay that reach a register
through one gate (``reg_wdata[31]`` to ``u_regs/request_wdata[31]``). Hold is
repaired after the clock tree, so this is expected here.

The remaining slew violations are on the unbuffered clock and reset nets
(``u_core_clock_mux``, ``u_core_reset_sync``, ``scan_mode``) and a few
``u_rs_decoder/u_keyeq`` pins 9 ps over the 320 ps limit.

Floorplan check
---------------

``make floorplan-check`` on ``6_place.odb`` reported ``floorplan check: 0
failed``. On this database the cells in the keep-outs are counted too, and
there were none. The layout is shown in ``srx_port_placed.png`` with the supply
grid and the routing layers hidden, so the placed cells and the macros can be
seen.

Not run
-------

* The clock tree, hold repair, routing and the hand-off views.
* Scan insertion, so the scan part of the floorplan check is not checked.
* The sign-off early run on ``6_place.odb`` (CI runs it on the global
  placement).
