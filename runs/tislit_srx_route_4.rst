Top route_4: the release run's routed top, with the ECO applied in a session of its own
=======================================================================================

route_4 is the top that the release run at 9a8f1d9 routed (``runs/release_run_9a8f1d9.rst``): synthesis to
the detailed route from the files of 9a8f1d9 on the partition's route_5 views, at 8 threads and the detailed
route at 14, in that run's clean clone. That run's ECO stage stopped on its own check. The ECO stage was then
fixed and run again on the same routed database, in the same clone, with the ECO scripts of 21e5472 (the
only files changed there), followed by the final stage, the GDS, a whole ``signoff`` run (``-j 9``) and the
top's target scripts. route_4 does not have the strip rows under the partitions nor the scan enable tree,
which came later (``runs/tislit_srx_stage_trials.rst``).

.. image:: tislit_srx_route_4.png

The ECO stage
-------------

The first ECO on this database swapped 131 cells' threshold voltage with its repair, which needs the global
router open, and the router's incremental pass dropped the detailed wires of the 243 nets it had marked. The
stage's own check compared masters and pins but not wires; ``signoff`` found the nets open (``lvs`` and
``routing``: 243 of 53,142 nets open, ``parasitics``: 243 nets with none), and our target scripts' parasitics
check failed on the same 243 drivers. The stage now writes its swaps and applies them to the routed database
in a second session with no router, which fails if any net loses its wire: 131 swaps, all 53,127 routed nets
kept. The ECO's repair also runs with every move but the Vt swap switched off, after the release run's first
try sized 3 cells up and swapped the pins of 11.

Sign-off
--------

``signoff run signoff/tislit_srx.toml -j 9`` on the final database, from 20:45 UTC:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - every timing item passes in both modes at SS, TT and FF. The check fails only because the pending row
       for it (route_3's misses) has nothing left to cover; the row is removed
   * - electrical
     - open: 14 pins over the 320 ps slew limit at SS (worst 368.6 ps, ``u_units/u_merger/_22718_/A2``), 27 at
       FF; 678 ports meet logic with no buffer between, the lane ports (the strip rows, built since, give them
       buffers)
   * - ir
     - open on the command's fault (``tool:`` row): 2.74% VDD, 3.93% VSS, as in route_3
   * - routing, lvs, parasitics, placement, grid, design, size, structure, equiv, corners, crossings, macros,
       bench, rtl, gatesim, coverage, power
     - pass
   * - drc
     - pass (212 of 1,056 windows, as the command draws them; 315,115 markers in 19 rules that stock blocks break
       too are not judged)
   * - mutants, levels, goals, sdc, clocks, constrained, exceptions
     - pass
   * - record
     - failed on ``runs/signoff.csv``, which still held route_3's setup and hold. The file was then written from
       this run's report by ``runs/signoff_figures.py``, whose first form also listed ``ir_drop_pct`` and
       ``placed_cells``, two figures that ``signoff`` measures but does not record, so ``record`` would still
       have failed (seen in the release run at af36baa). The script now writes the figures that the report
       marks as recorded.

Verdict::

    SIGNOFF FAIL tislit_srx (not signed off): 25 passed; failed: slack, record; open: ir, electrical

Both failures are records: the stale pending row for slack and the figures file. With them brought in line
the open items are ``electrical`` and ``ir``. Figures: setup slack 0.0 ps (no path fails), hold +3.1 ps,
388.5 mW at SS, 51,878 placed cells, 8,150.8 um2 of cells.

Target scripts
--------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make clocks-tislit_srx``
     - core insertion 501.5 ps (func) and 530.5 ps (shift), within 600 ps; core skew 135.4 ps (func) and 271.0 ps
       (shift) against 100 ps, from 251.1 ps and 278.4 ps in route_3; lane insertion 153.7 ps, skew 36.4 ps
   * - ``make ir-drop-tislit_srx``
     - 0.763% VDD, 1.103% VSS against the 2.2% share
   * - ``make flat-timing``
     - setup passes in both modes; hold at SS +30.1 ps (func) and +4.7 ps (shift), at FF +3.1 ps (func) and
       -6.1 ps (shift), at the D pins of the top's ``captured_*`` health registers, which the views read as
       passing (route_3: setup -94.8 ps, hold -24.1 ps)
