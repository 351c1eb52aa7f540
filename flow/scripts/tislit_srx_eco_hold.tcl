# Hold of the ECO in one mode (ECO_MODE) at FF alone, called from
# tislit_srx_eco.tcl. Reads the routed database with the swaps so far
# (ECO_SWAPS_IN), the ECO's parasitics (ECO_SPEF) and the functional setup
# slack of each cell output at SS (ECO_SETUP_SLACK), and writes its own swaps
# (ECO_SWAPS_OUT). FF is read alone, as sign-off reads it, because with both
# corners loaded clk_reg takes the slow latency up to its divider at FF too.
# No router runs here.
source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_eco_vt.tcl
unset ::flow_stage
set ::clock_tree_built 1
set ::env(CORNERS) fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 9_detail_route.odb]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::eco_db [ord::get_db]
separate_net_names
apply_swaps [read_swaps $::env(ECO_SWAPS_IN)]

read_spef $::env(ECO_SPEF)
read_checked_sdc $::env(PROJECT_ROOT)/constraints/tislit_srx_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

set handle [open $::env(ECO_SETUP_SLACK)]
set ::eco_setup_slack [dict create {*}[read $handle]]
close $handle

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
puts "$::env(ECO_MODE) at FF before: hold [sta::worst_slack -min] tns [sta::total_negative_slack -min]"
repair_hold_by_vt $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)
puts "$::env(ECO_MODE) at FF after: hold [sta::worst_slack -min] tns [sta::total_negative_slack -min]"
report_checks -path_delay min -group_path_count 5 -format end
write_swaps $::env(ECO_SWAPS_OUT) $masters
