srx_port clock tree and global route on the fanout fixes
========================================================

This run repeated the clock tree and global route of ``cts_1`` on the placement ``place_2`` of commit 4adbc23,
whose RTL gives every core unit its own registered reset and removes the read multiplexer of the correction
queue. It was made with ``make global-route-srx_port NUM_CORES=4``, which redid only the two new stages.

Clock tree
----------

The tree has 651 buffers, five levels on ``clk_core`` and three on each lane. The mean ``clk_core`` arrival at
the registers is 215.1 ps at SS, against the 230 ps budget of the partition. The macros' read clocks arrive up to
262 ps (280 ps after global route), 75 ps after the earliest register. Every lane tree stays within 40 ps of
skew and 180 ps of insertion.

Hold repair inserted 370 buffers. After it, setup was +1.8 ps and hold +29.0 ps at SS and +15.0 ps at FF.

Global route
------------

There is no overflow (23.5% of the derated capacity, 310,750 um of wire), and none of the 345 M6 guides lies
inside a stripe kept for the top.

::

    slow: setup -56.05 tns -2305.4, hold 29.46 tns 0.0
    fast: setup 259.72 tns 0.0, hold 13.89 tns 0.0
    u_remap/transport_bytes[233]$_DFFE_PP_/D            1070.53 1126.58  -56.05 (VIOLATED)
    u_rs_decoder/u_correct/queue[1][149]$_DFFE_PP_/D    1079.05 1130.08  -51.02 (VIOLATED)

========================= =========== =========== ===========
stage                     WNS (ps)    TNS (ps)    hold FF (ps)
========================= =========== =========== ===========
clock tree, cts_1b        +5.5        0           +15.0
global route, cts_1b      -55.0       -1,839      +11.7
clock tree, this run      +1.8        0           +15.0
global route, this run    -56.0       -2,305      +13.9
========================= =========== =========== ===========

The reset and the read multiplexer are gone from the failing paths, but two enables still load about 300 flops
each: the load enable of the transport register in ``u_remap`` and the shift enable of ``queue[1]`` in the
correction queue, which comes from a decode of ``queue_count``. Both are buffered as long chains at placement
and lose about 50 ps once routed. Each needs registered copies per group of bits in the RTL. The static
``scan_mode`` net still breaks the 320 ps slew limit at the lane clock muxes (771 ps), because repair skips a net
under case analysis, and 788 pins in all are over the slew limit after routing, most by under 3 ps.

Not run: repair after global route, detailed routing, extraction, the shift mode and ``signoff``.
