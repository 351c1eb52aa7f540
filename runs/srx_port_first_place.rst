srx_port first placement
========================

This was the first run of the full partition RTL through our own stages, from
ORFS synthesis at the WC corner to detailed placement with repair. It sized the
floorplan and showed where timing is short.

Synthesis
---------

Synthesis gave 51,712 cells (7,231 um2 including 1,051 um2 of macros), 6,730 of
them flops and 27.6% SLVT. The plan estimated 24,200 cells. The largest units
are listed below. The Reed-Solomon decoder alone is about 15,300 cells, against
6,200 planned.

========================== ======= =========
unit                        cells   um2
========================== ======= =========
u_rs_decoder (all parts)    15,300  2,123
8 lane front ends           13,700  1,640
u_remap                     5,914   634
u_packet                    4,590   626
u_regs                      2,153   291
8 lane read sides           2,344   291
========================== ======= =========

Floorplan and placement
-----------------------

At 52% the core came out at 206.9 x 69.1 um (die 209.1 x 71.3 um), so a lane
column is 25.9 um and the 14 um row rule beside the buffer pairs holds without
moving them. The lanes' pins, the buffer pairs, the codeword buffer and the M6
stripes are shown in ``srx_port_placed.png``.

Placement gave 50,617 instances with 2,110 taps and end caps. Repair added
1,033 buffers for slew and 415 for setup. The timing below is at the slow
corner with derates and uncertainties, before the clock tree, and without scan
flops (not inserted yet).

::

    worst slack max -41.53
    worst slack min -4.86
    tns max -559.11
    u_packet/crc_ok$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_L)  847.64  889.16  -41.53 (VIOLATED)
    u_packet/crc_term[20]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  855.44  885.49  -30.05 (VIOLATED)

All 29 failing endpoints are in ``u_packet``: the CRC-32 update from
``crc_state`` to ``crc_ok`` and ``crc_term[*]`` runs through 27 cells, mostly
XOR and XNOR. It needs another pipeline stage in the RTL. The lane capture
paths against the pin have 220 ps or more, and every crossing meets its 889 ps
bound with over 600 ps to spare.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` failed this database on three counts:

::

    FAIL  macro u_rs_decoder/u_buffer/u_macro legal: inside core 0, on grid 1, status FIRM
    FAIL  M6 reservation: 12 stripes, 32.3% of the height, widest gap 4.92 um
    FAIL  supply pins: 2870 unconnected

* The codeword buffer was snapped 16 nm above the core by ``place_macro``. It
  is now placed on a row boundary below the north core edge.
* The last M6 stripe did not fit under the die edge and was left out. It is
  now clipped at the edge.
* Buffers added by repair had no supply connection. Both placement stages now
  run ``global_connect`` after repair.

Not checked
-----------

Hold is not repaired before the tree. Global routing was not run, so there is
no overflow figure. Scan chains are not inserted, so the scan part of the
check reports them as missing.
