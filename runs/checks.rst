Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and failed, before it was trusted. The bad
inputs below were planted in scratch copies and are not committed, except where a real fault was found.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``tb/unit/run_lane_rx.sh``
     - a wrong alignment offset expected, and separately a wrong full-buffer count
     - ``BENCH FAIL: alignment: bus bit 0 aligned 1 at offset 0``, and ``BENCH FAIL: full: ...`` with exit 1
   * - ``tb/unit/run_decoder.sh``
     - a wrong byte count expected on the first beat
     - ``BENCH FAIL beat 1 keep 00011111, expected 6 bytes``
   * - ``tb/unit/run_srx_top_units.sh``
     - a wrong remap proposal expected for port 1
     - ``BENCH FAIL REMAP_MAP proposal port 1 at 0x204: read 0x2000688, expected 0x2000689``
   * - ``tb/unit/run_srx_port_core.sh``
     - the RTL at commit ad835ee, whose no-word timer stopped during the search (a real change)
     - ``ERROR no-word events of a stopped lane: 4`` against at least 5, then the bench was brought in line with
       the specification
   * - ``srx_port`` sign-off bench
     - a wrong MAP reset value expected, and the lane front end before commit 8763d5b (a real fault)
     - the registers run failed on MAP, and ``test=resets,seed=9`` printed ``packet 88 of 283 bytes was
       skipped``
   * - ``srx_port`` bench, clock absent through reset
     - the port with the no-word timer stopped for a lane that is not ready (the RTL before commit 63eb9df)
     - ``lanefail: clock absent through reset on lane 7 raised no health_noword``
   * - ``srx_port`` bench, sync lost during deskew
     - the deskew unit with its hold limit taken out
     - ``syncloss: packet 9 of 154 bytes was skipped``
   * - ``tislit_srx`` sign-off bench
     - a wrong ID expected, and the port before commit ad835ee (a real fault)
     - the registers run failed on ID, and ``test=resets,seed=1`` printed ``port 2 gave no 2 clean packets within
       8.0 us``
   * - ``model/test_model.py``
     - the A7 rule of the 8b/10b encoder moved from D20 to D19, and an off-by-one in the RS locator range
     - ``test_commas_only_at_symbol_boundaries`` failed, and three RS tests failed
   * - ``scripts/check_floorplan.tcl``
     - the first partition placement
     - three failures: the codeword buffer 16 nm outside the core, a missing top M6 stripe (4.92 um gap), and
       2,870 supply pins of repair buffers left unconnected (see the record of that run)

The mutant check of ``signoff`` also found a fault that the benches had passed: the remap proposal of the
lane-health monitor read as zeros once Yosys had read the RTL (``0x02000000`` for ``0x02000888``), fixed in
commit 63eb9df.
