source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl
load_stage 5_global_place.odb
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR
# Every data port gets its own buffer, as in the partition, because repair
# leaves a net that a port drives unbuffered (the scan enable reached 785 ps
# of slew at global route). The reset chain is kept as distribute_reset builds it.
estimate_parasitics -placement
remove_buffers
distribute_reset
set block [ord::get_db_block]
buffer_ports -inputs -outputs

# The lane ports' buffers stand in the strip of rows between the die edge and
# the partitions, under the partition pins that they feed.

# The scan enable gets a two-level tree below its port buffer before repair,
# which otherwise strung its 10,600 loads on a chain of 70 buffers (5.3 ns at
# placement, 5.9 ns on the global routes). In the placement trial on the same
# placed database it reached the last SE pin in 0.24 ns and the partition pins
# in 0.88 ns, with no slew or capacitance violation left after repair.
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set scan_en_net [[[$iterm getInst] findITerm Y] getNet] }
}
if {$scan_en_net eq "" || [$scan_en_net getName] eq [[[$block findBTerm scan_en] getNet] getName]} {
    error "scan_en has no port buffer to build its tree from"
}
build_fanout_tree $scan_en_net scan_en_tree
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose

# Buffers from repair have no supply connections until this.
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
check_setup -verbose

# CHECKS
check_top_endpoints
check_macros
check_supplies

save_stage 6_place.odb
