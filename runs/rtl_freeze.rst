RTL freeze
==========

The RTL is frozen at commit 5dc8398. Its ``rtl`` tree is 862ab29d45f7e0cc6f2079e16b81ac636e6160d0, and
``git diff 5dc8398 -- rtl models designs`` shows every later change. A later RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that reason.

Last changes before the freeze
------------------------------

The top's global route on the partition's views missed by about 200 ps on the buses between port 3 and the
shared units (``runs/tislit_srx_place_2.rst``). Reading the paths showed two causes, a long run with no register
and one shared stage reset that reached every stage across the die.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cause in the reports
   * - e3bce55
     - capture stage at each port for the ``health_`` events
     - ``event_deskew[27]`` -209 ps at global route
   * - d342cea
     - second stage at each port for the remap order
     - ``remap_map`` to port 3 -228 ps, the top's copies placed 130 to 580 um from port 3
   * - 5b72234
     - capture stage at each FIFO for rows, and credits a stage back, with three credits
     - ``beat_keep[29]`` -210 ps
   * - e81a2c1, 58e9510
     - port stages reset only their valid and hold bits
     - worst paths started at the shared stage reset (966 ps to ``beat_keep[29]``)
   * - 5dc8398
     - each port has its own kept copy of the stage reset
     - synthesis had merged the stage reset into one register

What was run on the frozen RTL
------------------------------

* The partition's RTL has not changed since route_2. The whole sign-off run of route_3 (at f2a4051) passed
  its bench, coverage (100% of lines and branches) and mutant checks.
* The top: sign-off bench 46 of 46 (``delivered_pct`` 100), the top units' unit bench (0.994 beats per
  cycle with four full ports), the four-state run, and coverage at 99.38% of lines and 99.07% of branches.
* The top's mutant check was last run on the commit before 58e9510 (27 of 30, control 16 of 20). The two
  later changes add no control logic. The test command runs the check again on every landing.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cause in the reports
   * - 9e3f2f6
     - the 32 scan lockup latches at the partition boundaries are in the top's RTL (``srx_scan_lockup``)
     - ``equiv`` of the top's route_2: 24 of 2,200 macro inputs differ, all ``u_port*/scan_in``, which chain
       stitching rewired after synthesis
   * - e3bf0fe
     - the health monitor loads a new threshold in the window's restart cycle
     - top units unit bench: a lane marked after a window whose two events were under its own threshold of 8
   * - 8acc034
     - the lane read side masks the overflow pulse while it is flushed
     - lane unit bench, case ``reset overflow``: two overflow pulses after a lane reset that dropped no word
   * - 07eea3a
     - the lane front end sets the code-error bit of a K byte other than K23.7 in a data position
     - srx_port bench run ``test=generated``: no code event for K28.0 and four other K codes in idle and data
       words
   * - 8ccff31, 356359d, 0872dd9
     - lane ready 7 lane clocks after the release, the pass-over of a sync word after a deskew error, and the
       first search after the last lane is ready restarting without a no-word charge
     - srx_port bench runs ``test=resets`` and ``test=syncloss``: no-word events on the reset lane and on
       healthy lanes after a lane reset near a sync word and after a one-word slip
   * - f01c211, fb5acd7
     - the segmenter writes one buffer row per step, taking the rest from the next input row, and registers its
       credit flag from the next entry count
     - srx_port bench run ``test=saturate`` at ``CW_LENGTH`` = 9: three back-to-back 16,384-byte packets at line
       rate lost, and the decoder unit bench: 3.13 symbols per cycle at n = 9
   * - bbeb99c
     - a lane's pass-over after a deskew error ends after 32 words read
     - srx_port bench run ``test=syncloss`` (``test_damaged_sync``): a leading lane whose sync word was damaged
       passed over the next sync code, and the packet behind it was lost
   * - 5c540a3
     - a lane without the sync word of a failed read lets its held sync word go only once a lane with that sync
       word has read more words without one
     - srx_port bench run ``test=syncloss`` (``test_false_sync``): after a false sync word from one flipped bit
       on a late lane, the other lanes passed over the next sync code, and the packet behind it was lost
   * - 851dba9
     - the pass-over compares with the lowest-numbered reference lane only, with counts of 5 bits
     - partition ``signoff`` of 5c540a3, ``goals``: die area 15,223 um2 against the frozen outline's 15,000, from
       the 68 um2 that the pass-over's comparison tree added in synthesis

On the RTL of 851dba9 with the bench of b621e72, ``signoff run --only design,bench,coverage,mutants`` passes on
the partition (coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20) and ``--only
design,bench,mutants`` on the top (26 of 30, 16 of 20). Two of the top's survivors lie in the deskew unit (11, the
tie's lane count at N = 2, and 110, the clear of the pass-over candidates), which the top bench does not reach;
each of them, put into the RTL by hand, fails the partition bench run ``test=syncloss +seed=4``. Earlier changes'
own branches passed ``design``, ``bench``, ``coverage`` and the partition's ``mutants`` with each change. The merged
RTL's coverage and mutant checks run in the test command.
