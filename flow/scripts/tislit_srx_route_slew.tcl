source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl

# Slew and capacitance are repaired once more, on the resistance-aware global
# routes that the setup repair left. The global route stage repairs them on
# plain routes, because its reroutes stopped with GRT-0183 on resistance-aware
# ones, and its second, resistance-aware route then moved some of those nets:
# at its end (make signoff at 0e812d6, trial at 8 threads) five pins read 339
# to 406 ps at SS against the 320 ps limit, the worst u_units/u_reg_bus/_8050_/B2.
# This session reads the routes from the database, so its reroutes are plain,
# as in the hold stage that follows. Both corners are loaded, since the limit
# binds at SS; hold is left to the stage after, which reads FF alone.
set ::clock_tree_built 1
load_stage 8_0_global_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
estimate_parasitics -global_routing

proc report_scenes {} {
    foreach scene {slow fast} {
        puts "$scene: setup [sta::worst_slack -max -scene $scene] tns [sta::total_negative_slack -max -scene $scene]"
    }
}
puts "before slew repair"
report_scenes
report_check_types -max_slew -max_capacitance -violators

# SLEW REPAIR
# The margins are the global route stage's (60% of the limit, see there).
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 10 -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/tislit_srx_congestion_slew.rpt
puts "slew repair on the resistance-aware routes added [expr {[llength [$block getInsts]] - $before}] cells"

# REPORTS
estimate_parasitics -global_routing
puts "after slew repair"
report_scenes
report_check_types -max_slew -max_capacitance -violators

# CHECKS
check_top_endpoints
check_supplies

save_stage 8_1_slew.odb
