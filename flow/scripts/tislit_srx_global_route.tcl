source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl

# The port budgets follow the tree from the first read of the SDC on.
set ::clock_tree_built 1
load_stage 7_3_hold_shift.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# FANOUT
# Extracted, route_4's nets of more than 48 loads read up to 1.8 times the slew
# that the global routes had given them at SS and 2.2 times at FF (over 64
# loads the median was 1.12 and 1.21), against at most 1.42 for 33 to 48 loads
# and a p99 of 1.11 for 9 to 32: the estimate lumps a cluster's pins at a few
# routing cells, where the detailed route strings them on M2 and M3
# (u_units/u_merger/net1939, 77 loads: 1.9 kohm from the driver to the far pins
# estimated, 2.8 kohm extracted, and 345 ps at FF for 256). Such nets of the
# top's own logic get a level of leaf buffers first, at most 32 loads each on
# 25 um tiles, which repair then sizes. The partitions' pins, ports, tie cells
# and the don't-touch reset chain are left alone.
proc split_fanout {most leaf_loads tile cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set count 0
    set leaves 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $most} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$net isDoNotTouch]} continue
        if {[string match TIE* [[$inst getMaster] getName]]} continue
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend points [list [microns $x] [microns $y] $iterm]
        }
        set made [fanout_level $block $net $points $tile $leaf_loads $master fanout_split${count}]
        incr count
        incr leaves [llength $made]
    }
    puts "fanout: $count nets over $most loads split under $leaves leaf buffers"
}
split_fanout 48 32 25.0 BUFx12f_ASAP7_75t_R
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# Signals route on M2 to M7. M8 and M9 carry only the power meshes.
source $::env(FASTROUTE_TCL)

# CLOCK ROOT RULES
# The tree builder gives its root nets non-default rules (double spacing).
# With them on, the setup repair's incremental routing stopped with GRT-0183
# (heap underflow in 3D maze routing) on a signal net of the band in the run
# at 23c7696. The rules are taken off before the first pass, and the root nets
# route at the default spacing.
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rule_nets
    }
}
puts "clock root rules: taken off $rule_nets nets"

# GLOBAL ROUTE
# Overflow is allowed so that a congested run still gives its map. The nets
# are routed twice: once for the slew repair below and once more, resistance
# aware, for the setup repair after it. With resistance awareness the router
# takes its most critical nets onto the low resistance layers, because each
# stage of the reset chain to u_port3 that it left on M4 cost 12 to 15 ps.
# The slew repair's reroutes on such routes stopped with GRT-0183 (heap
# underflow in 3D maze routing) on the first net that it buffered, a 57 um
# repeater net in g_fifo[0]'s register file wrapper that ends beside
# g_fifo[1]'s macro (make signoff at 0e812d6); on plain routes the same repair
# ran through. What the second route moves above the slew target is repaired
# in the stage after this one (tislit_srx_route_slew.tcl).
set congestion_report $::env(REPORTS_DIR)/tislit_srx_congestion.rpt
pin_access
proc route_all {resistance_aware} {
    global congestion_report
    global_route -congestion_iterations 30 -congestion_report_file $congestion_report \
        -congestion_report_iter_step 5 -allow_congestion -verbose {*}[expr {$resistance_aware ? "-resistance_aware" : ""}]
}
route_all 0

# REPAIR ON ROUTED ESTIMATES
# route_2 ended with 457 pins over the 320 ps slew limit at SS once extracted,
# most of them long nets in the band that the placement estimate priced short.
# Slew, capacitance and setup are repaired again on the global routes, and the
# touched nets are routed again. The partition's 20% of slew margin left
# route_4 with 14 pins over the limit at SS and 27 at FF: single loads on 50 to
# 130 um of M6 behind x1 and x2 drivers, which the estimate prices at the
# platform's 0.176 fF/um where the extracted wire between its neighbours has up
# to 0.28 (u_units/u_merger/_11736_: 14.5 fF estimated, 22.7 fF extracted,
# 233.0 ps at the global routes and 368.6 ps at SS). On nets of up to 48 loads,
# no pin of route_4 that the estimate put at 150 ps or more was extracted at
# over 1.58 times its estimate (those under 150 ps ended at 268 ps at most), so
# the repair aims at 60% of the limit, 192 ps, which leaves at most 303 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 10 -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion

# The setup repair runs on resistance-aware routes of the repaired netlist.
route_all 1
estimate_parasitics -global_routing
global_route -start_incremental
# The test enables are static and held by case analysis in every signed-off
# mode, so their flow-only bound is left out of this repair. With the enables
# buffered at their ports it read -991.7 ps into the SE pins, and the repair's
# incremental routing then stopped with GRT-0228 (edge usage 65535).
set test_enables [get_ports {scan_en scan_mode}]
set_false_path -setup -from $test_enables

# The core-clock chain steps into the partitions' scan_in pins are false paths
# in the functional sign-off SDC and are timed on scan_clk in shift. Here they
# read -231.8 ps, so they are held out of this repair too.
set chain_steps {}
foreach pin [get_pins u_port*/scan_in*] {
    if {![regexp {scan_in\[[01]\]$} [get_full_name $pin]]} { lappend chain_steps $pin }
}
set_false_path -setup -to $chain_steps

# The steps out of the partitions end on the top's lockup latches, which borrow
# in func and read 0.0 ps there, since the step after them is one of the false
# paths above. Under the margin below, the repair unbuffered their shift hold
# padding: 7 of the 39 cells of u_port1/scan_out[7]'s step went, 75 ps, and
# sign-off read -19.1 ps of hold at FF in shift (route_6). They are held out too.
set lockup_inputs {}
foreach cell [get_cells -quiet u_scan_lockup_port*] {
    if {[regexp {^D[HL]Lx} [get_property $cell ref_name]]} {
        lappend lockup_inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
    }
}
if {![llength $lockup_inputs]} { error "no lockup latch found behind the partitions" }
set_false_path -setup -to $lockup_inputs

# Release 1.0 read select_user[0] in the merger at +2.0 ps on these routes and
# -26.9 ps at sign-off, where the extracted coupling of its long M6 selects
# came on top. The repair here aims 30 ps above the flow's setup margin.
set route_setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 30}]
repair_timing -setup -setup_margin $route_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_path_exceptions -setup -to $chain_steps
unset_path_exceptions -setup -to $lockup_inputs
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
