source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl

# Hold is repaired once more on the global routes, at FF alone, since with both
# corners loaded clk_reg takes the slow latency up to its divider at FF too. In
# route_3 a scan step between two clusters (captured_row_data[486] SI) read
# +15 ps after the hold stages, -9.8 ps on the global routes and -24.2 ps at
# sign-off.
set ::env(CORNERS) fast
set ::clock_tree_built 1
load_stage 8_1_slew.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
estimate_parasitics -global_routing

proc report_scene {} {
    puts "fast: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max],\
        hold [sta::worst_slack -min] tns [sta::total_negative_slack -min]"
}
puts "before hold repair"
report_scene

# HOLD REPAIR
# rst_n and m_axis_tready are left out as in the hold stages: the flow times
# rst_n into the reset synchronizers only for the shift bypass, and
# m_axis_tready's endpoints were padded at their own pins there.
set before [llength [$block getInsts]]
global_route -start_incremental
set_false_path -hold -from [get_ports {rst_n m_axis_tready}]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
unset_path_exceptions -hold -from [get_ports {rst_n m_axis_tready}]
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/tislit_srx_congestion_hold.rpt
puts "hold repair on the global routes added [expr {[llength [$block getInsts]] - $before}] cells"

# REPORTS
estimate_parasitics -global_routing
puts "after hold repair"
report_scene
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators

# CHECKS
check_top_endpoints
check_supplies

save_stage 8_global_route.odb
