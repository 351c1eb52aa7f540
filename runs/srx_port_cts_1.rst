srx_port first clock tree and global route
==========================================

This was the first run of the partition through a clock tree and global
routing. It shows what timing closure has to fix before detailed routing.

The input was a detailed placement that we made in our own work area with
``flow/scripts/detail_place.tcl`` from the global placement of 21:55 (WNS
-1.1 ps, 47,226 cells). Its netlist was synthesized before the last two
changes to ``rtl/port/srx_port.sv``, which touch only a few cells around the
no-word timer.

Stages
------

``flow/scripts/srx_port_clock_tree.tcl`` turns ``6_place.odb`` into
``7_clock_tree.odb``.

* Clock wires are estimated on M5, and the tree uses ``BUFx12_ASAP7_75t_L``
  only.
* The nine register file clock pins are taken off their nets before the tree
  is built. Each one is then put on the leaf net of the nearest register of its
  own wrapper, so the macros sit on the register tree.
* The SDC is read again with ``::clock_tree_built`` set, so the port budgets
  count from the mean register arrival.
* Setup is repaired first, then hold with the 15 ps margin of the
  configuration at both corners, and the cells are legalized.

``flow/scripts/srx_port_global_route.tcl`` turns ``7_clock_tree.odb`` into
``8_global_route.odb``. Signals route on M2 to M6 and clocks on M4 to M6, with
the platform's 0.25 adjustment. M1 carries the rails and the cell pins and is
left to them. The M6 stripes of the top are routing obstructions from the
floorplan, and the stage fails if an M6 guide lies inside one. No repair is run
after routing, so the figures show the raw effect of the routed wires.

Clock tree
----------

The tree has 640 buffers. Every ``clk_core`` sink (4,467 registers and 10
macro pins) is five buffers from its mux, and every lane sink (298 registers
and one macro pin per lane) is three. The builder also added 525 inverters as
dummy loads for balance. Insertion is
given at SS without derates, on the rising edge, over registers only.

============ ============== ====== ====== ====== ====== =========
clock        parasitics     min    mean   max    skew   budget
============ ============== ====== ====== ====== ====== =========
clk_core     placement      200.6  213.7  240.4  39.8   230
clk_core     global route   209.7  224.5  253.4  43.7   230
lane clocks  placement      123.3         161.3  20.3   350 / 80
lane clocks  global route   126.6         171.9  23.7   350 / 80
============ ============== ====== ====== ====== ====== =========

The mean ``clk_core`` insertion is within the 230 ps budget, and the latest
register is 23 ps over it. All eight lane trees are far inside their budget
(lane 4 is the slowest). The register file pins on ``clk_core``
arrive at 222 to 257 ps, so they stay with the registers around them.

Timing
------

Slack is in ps at SS with propagated clocks, and hold is also given at FF.

=============================== ====== ======= ========= ====== ======
stage                           WNS    TNS     failing   hold   hold
                                                         SS     FF
=============================== ====== ======= ========= ====== ======
detailed placement, ideal       -1.1   -3.8              n/a    -3.1
clock tree, before repair       -20.1  -439.4  44        -32.2  -24.1
clock tree, after repair        +0.7   0       0         +31.7  +14.9
global route                    -84.9  -3687.5 86        +33.9  +9.5
=============================== ====== ======= ========= ====== ======

Hold repair inserted 377 buffers (``BUFx2``). At least 163 of them sit in
chains on the ``reg_`` and ``remap_`` inputs, whose hold budget is 0 ps
against the mean arrival. Setup repair added 4 buffers and resized 10 cells.

Global routing found no overflow. Use of the derated capacity was M2 50.2%,
M3 30.8%, M4 14.6%, M5 3.6% and M6 10.9%, with 319,861 um of wire. M6 kept
31.6% of its capacity out for the top, and none of its 299 guides lies inside a
reserved stripe.

What limits it
--------------

The 86 failing endpoints after global routing start at five registers. Their
worst paths run through high-fanout nets that ``repair_design`` buffered as long
chains during placement, which held at placement estimates and lost up to
85 ps once the wires were routed.

::

    u_core_reset_sync/_5_/Y (AO21x2_ASAP7_75t_SL)        407.0
    wire2450/Y (BUFx16f_ASAP7_75t_R)                     474.7
    ... four more buffers and an inverter ...
    u_regs/load_slew2149/Y (BUFx16f_ASAP7_75t_R)         885.3
    u_regs/corrected[7]$_SDFF_PN0_/D                    1162.6  -83.6 (VIOLATED)

=========================================== ================================== ===== ======
start                                       endpoints                          count  worst
=========================================== ================================== ===== ======
``u_core_reset_sync/stage2``                ``u_regs`` corrected, read_value    37    -83.6
``u_core_reset_sync/stage2``                ``u_packet/assembly``               2     -1.3
``u_rs_decoder/u_correct/_7200_``           ``stage_hit1``, ``stage_hit2``      16    -84.9
``u_rs_decoder/u_segment/write_index``      ``u_remap`` transport_bytes, _k     29    -51.7
``u_regs/lane_code[1]``                     ``u_remap/transport_k``             2     -63.5
=========================================== ================================== ===== ======

* The synchronized core reset reaches the core registers through up to seven
  buffers in series. A registered copy of the reset in each unit would take it
  off these paths.
* The flop ``_7200_`` of ``u_correct`` drives about 300 loads through eight
  buffers in series and needs duplicating in the RTL.
* ``write_index`` enables the transport registers of ``u_remap`` through nine
  buffers.

On these paths the launching clock arrives 30 to 40 ps after the capturing one,
derates included.

The static ``scan_mode`` net reaches the nine clock muxes, the reset
synchronizers and the lane reset chains at up to 855 ps of slew against the
320 ps limit (53 pins). The placement repair leaves it alone because the input
is under case analysis, and it needs an ``insert_buffer`` there. The other 887
pins in the slew check after global routing are less than 35 ps over.

Current netlist
---------------

Synthesis and global placement were rebuilt from the current RTL during this
work (core 204.8 x 69.1 um), and we ran the same three stages on them. The
figures are close, and the same nets limit timing.

==================================== ================ ================
figure                               older netlist    current netlist
==================================== ================ ================
cells after the tree                 48,772           48,135
hold buffers                         377              399
clk_core mean / max at global route  224.5 / 253.4    225.9 / 252.2
clk_core skew at global route        43.7             37.9
lane max / skew at global route      171.9 / 23.7     162.4 / 22.2
setup WNS after the tree             +0.7             +5.5
setup WNS / TNS at global route      -84.9 / -3687.5  -55.0 / -1839.2
failing endpoints at global route    86               51
hold FF at global route              +9.5             +11.7
global route overflow                0                0
==================================== ================ ================

On the current netlist ``write_index`` fails 28 ``u_remap`` transport bits
(worst -55.0 ps), ``_7200_`` fails 17 endpoints in ``u_correct`` (-50.3 ps) and
the core reset fails 6 in ``u_packet`` (-15.3 ps). The ``u_regs`` paths pass
with this placement.

Not run
-------

No repair was run after global routing, and detailed routing, extraction and
the ``signoff`` timing were not started. Only the ``func`` SDC was applied,
so the ``shift`` mode and its ``scan_clk`` tree are unchecked. Scan chains are
not inserted yet. The tree was not tried with SLVT buffers or without dummy
loads, and the Gray bus spread was not measured.
