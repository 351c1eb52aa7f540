# The chain steps out of the partitions into the top's lockup latches are timed
# only in shift, where the partitions' lane pins carry scan_clk, so hold is
# repaired once more with the shift constraints. The views' lane arcs start
# with no scan trunk latency there, so these paths are padded by about that
# much more than flat timing asks, which the shift period leaves room for.
set hold_corner fast
set hold_source 7_2_hold.odb
set ::env(STAGE_SDC) $::env(PROJECT_ROOT)/constraints/tislit_srx_shift.sdc
source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_hold.tcl
save_stage 7_3_hold_shift.odb
