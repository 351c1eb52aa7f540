srx_port clock tree: one gate for both clocks at the core multiplexer
=====================================================================

The partition's core insertion in ``shift`` was 261.9 ps on route_5 (``make clocks-srx_port``) against its
241.5 ps share, with 229.8 ps in ``func``. A session at SS on route_5's final database and parasitics, with the
shift SDC, gave the clock path to the latest rising sink::

     2    1.5   16.0    3.3    3.3 ^ scan_clk (in)
                16.0    0.0    3.3 ^ u_core_clock_mux/_3_/A (AND2x2_ASAP7_75t_SL)
     1    8.9   55.0   35.4   38.7 ^ u_core_clock_mux/_3_/Y (AND2x2_ASAP7_75t_SL)
                56.9    5.8   44.5 ^ u_core_clock_mux/_4_/B (AO21x2_ASAP7_75t_SL)
     1    1.3   16.5   22.2   66.7 ^ u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_SL)

and in ``func``::

     1    5.4   31.5   13.9   13.9 ^ clk_core (in)
                32.8    0.0   13.9 ^ u_core_clock_mux/_4_/A1 (AO21x2_ASAP7_75t_SL)
     1    1.3   16.5   21.5   35.4 ^ u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_SL)

Synthesis maps the multiplexer to an AND2 on ``scan_clk`` ahead of the AO21 that ``clk_core`` enters. Both sit
at the clock pins after placement, and the tree builder moves the AO21 to the root buffer, 32 um south, so in
``shift`` the AND2 drives that wire and the path takes 31 ps more than in ``func`` at the multiplexer output.

Attempts
--------

Both were run on route_5's ``6_place.odb`` with the clock-tree stage at 4 threads, and judged with the
project's clock script on the stage's database with placement parasitics at SS (routed figures run about 3 ps
higher in ``func``).

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - core insertion, func
     - core insertion, shift
     - hold cells
     - setup SS, hold FF
   * - route_5's
     - 226.6 ps
     - 250.4 ps
     - 1,999
     - +32.6 ps, +12.4 ps
   * - AND2 moved beside the AO21 after the tree
     - 226.7 ps
     - 250.8 ps
     - not counted
     - not read
   * - AND2 and AO21 replaced by one AO22x2 before the tree
     - 226.8 ps
     - 232.6 ps
     - 2,083
     - +32.6 ps, +12.4 ps

Moving the AND2 took the long wire off it, but the pin then drove it and the gate stayed in the path: 4.6 ps
less at the multiplexer output and no gain at the latest sink. The AO22 takes both clocks through one gate,
so ``shift`` comes within 6 ps of ``func``. The stage now makes that replacement (``u_core_clock_mux/select``);
the function of the multiplexer is unchanged. The 84 hold cells more are for scan paths, which the flow times
with ``scan_clk`` beside the functional clocks.

The global routes of a ``make signoff`` run from a clean clone of eaf494c, read the same way, gave 226.9 ps in
``func`` and 230.8 ps in ``shift``.

Routed
------

The same run routed the partition as route_6 (``runs/srx_port_route_6.rst``). There ``make clocks-srx_port``
reads 238.5 ps in ``shift`` and 229.0 ps in ``func``, both within the share. Its ``signoff`` run failed on one
setup path, a scan input's step that the flow's hold repair had padded further, which the ECO stage now mends.
