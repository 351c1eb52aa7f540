source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl

# The port budgets follow the tree from the first read of the SDC on.
set ::clock_tree_built 1
load_stage 7_3_hold_shift.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Signals route on M2 to M7. M8 and M9 carry only the power meshes.
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE
# Overflow is allowed so that a congested run still gives its map. The router
# takes its most critical nets onto the low resistance layers, because each
# stage of the reset chain to u_port3 that it left on M4 cost 12 to 15 ps.
set congestion_report $::env(REPORTS_DIR)/tislit_srx_congestion.rpt
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion_report \
    -congestion_report_iter_step 5 -allow_congestion -resistance_aware -verbose

# REPAIR ON ROUTED ESTIMATES
# route_2 ended with 457 pins over the 320 ps slew limit at SS once extracted,
# most of them long nets in the band that the placement estimate priced short.
# Slew, capacitance and setup are repaired again on the global routes,
# with the partition's margins, and the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
# The test enables are static and held by case analysis in every signed-off
# mode, so their flow-only bound is left out of this repair. With the enables
# buffered at their ports it read -991.7 ps into the SE pins, and the repair's
# incremental routing then stopped with GRT-0228 (edge usage 65535).
set test_enables [get_ports {scan_en scan_mode}]
set_false_path -setup -from $test_enables
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_path_exceptions -setup -from $test_enables
# The unset also takes the SDC's own flow-only setup exceptions on these ports,
# so they are given again for the reports below (tislit_srx_func.sdc, the test
# ports' block): without them the stage ended reading the scan enable against
# the core clock's half period (-5,532 ps).
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_mode]
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
# The repair's reroute is allowed to end congested, as the first pass is, so
# that its overflow is reported below instead of stopping the stage (GRT-0116
# on the first run with this repair).
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/tislit_srx_congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {slow fast} {
    puts "$scene: setup [sta::worst_slack -max -scene $scene] tns [sta::total_negative_slack -max -scene $scene],\
        hold [sta::worst_slack -min -scene $scene] tns [sta::total_negative_slack -min -scene $scene]"
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_clock_latency -scenes slow

# CHECKS
check_top_endpoints
check_macros
check_supplies

save_stage 8_0_global_route.odb
