# The chain steps out of the partitions into the top's lockup latches are timed
# only in shift, where the partitions' lane pins carry scan_clk, so hold is
# repaired once more with the shift constraints. The views' lane arcs start
# with no scan trunk latency there, so these paths are padded by about that
# much more than flat timing asks, which the shift period leaves room for.
set hold_corner fast
set hold_source 7_2_hold.odb
set ::env(STAGE_SDC) $::env(PROJECT_ROOT)/constraints/tislit_srx_shift.sdc
source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_hold.tcl

# PARTITION CORE OUTPUTS UNDER THE SCAN CLOCK
# The views hang every core output of a partition on its clk_core pin. In shift
# the partition's core registers run on its scan_clk pin, through its own clock
# mux behind the scan trunk, which leaves the top's clk trunk at the scan_clk
# port. On the views these paths still get the reconvergence credit of the clk
# trunk up to the partition pin, which flat timing, with nothing shared, does
# not give: route_4's u_units/captured_overflow[17] read +19.0 ps at FF in shift
# on the views, 22.9 ps of it that credit, and -6.1 ps flat. While hold is
# repaired, each top register reached from a clk_core arc gets its own credit
# back as hold uncertainty at its clock pin, and 14 ps more for the gap between
# this stage's reading and flat timing of the routed top. That was 6 ps up to
# route_10, where these endpoints read +21.0 ps here and u_units/beat_data[138]
# read -4.1 ps flat at FF after routing (four more under 0). A pin's
# uncertainty replaces the clock's (8 ps for hold in both SDCs), and a pin with
# only a hold value has none for setup, so setup is given the clock's value
# again (setup_uncertainty).

# Endpoint D pin -> the credit of its worst path from a partition's clk_core
# pin, for endpoints under $limit ps with the credit taken away.
proc partition_core_credits {limit} {
    set from [get_pins u_port*/clk_core]
    set with [dict create]
    foreach path [find_timing_paths -path_delay min -from $from -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$limit + 40.0}]] {
        dict set with [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set ::sta_crpr_enabled 0
    set credits {}
    foreach path [find_timing_paths -path_delay min -from $from -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        if {[dict exists $with $name]} {
            lappend credits [list $end [expr {max(0.0, [dict get $with $name] - [get_property $path slack])}]]
        }
    }
    set ::sta_crpr_enabled 1
    return $credits
}

# Sets the uncertainty on the clock pins of the endpoints that would read under
# $margin without the credit and the flat allowance. The clock pin's
# uncertainty holds for the register's other inputs too, whose paths (the scan
# chain) share the clk trunk with their launch, so they get a hold false path
# while it is set.
# Returns the clock pins and the other inputs.
proc set_partition_core_uncertainty {margin setup_uncertainty {hold_uncertainty 8.0} {flat 14.0}} {
    set clocks {}
    set others {}
    set worst 0.0
    foreach item [partition_core_credits [expr {$margin + $flat}]] {
        lassign $item end credit
        set cell [get_cells -of_objects $end]
        set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
        if {[llength $clock] != 1} continue
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $credit + $flat}] $clock
        set_clock_uncertainty -setup $setup_uncertainty $clock
        lappend clocks $clock
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {$pin ne $end && $pin ne $clock} { lappend others $pin }
        }
        set worst [expr {max($worst, $credit)}]
    }
    if {[llength $others]} { set_false_path -hold -to $others }
    puts "partition cores: [llength $clocks] endpoints under [expr {$margin + $flat}] ps without the credit,\
        the largest credit [format %.1f $worst] ps"
    return [list $clocks $others]
}

proc unset_partition_core_uncertainty {pins} {
    lassign $pins clocks others
    if {[llength $clocks]} {
        unset_clock_uncertainty -hold $clocks
        unset_clock_uncertainty -setup $clocks
    }
    if {[llength $others]} { unset_path_exceptions -hold -to $others }
}

# LOCKUP LATCHES BEHIND THE PARTITIONS
# The chain steps from a partition's scan_out pin into the top's lockup latch
# lose hold between this stage's estimate and the routed views: 26 ps on the
# padded step from u_port1/scan_out[0] in route_5, and 62 ps on the long wire
# from u_port3/scan_out[7] in route_6 (+52.0 ps on the global routes, -9.9 ps
# routed), whose extracted delay came out a fifth below the estimate. No later
# stage repairs hold in shift, so these steps are padded by lockup_extra ps
# more than the margin, as hold uncertainty on the latches' clock pins. A
# latch's only data input is that step, so nothing else is padded. Setup keeps
# the clock's 130 ps, against the 5 ns scan period.
set lockup_extra 80.0
proc set_lockup_uncertainty {extra setup_uncertainty skip {hold_uncertainty 8.0}} {
    set clocks {}
    foreach cell [get_cells -quiet u_scan_lockup_port*] {
        if {![regexp {^D[HL]Lx} [get_property $cell ref_name]]} continue
        set clock [get_pins -quiet -of_objects $cell -filter "direction == input && is_register_clock == 1"]
        if {[llength $clock] != 1 || $clock in $skip} continue
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $clock
        set_clock_uncertainty -setup $setup_uncertainty $clock
        lappend clocks $clock
    }
    puts "lockup latches: [llength $clocks] clock pins with [expr {$hold_uncertainty + $extra}] ps of hold uncertainty"
    if {[llength $clocks] == 0} { error "no lockup latch found behind the partitions" }
    return $clocks
}

set before [llength [$block getInsts]]
set pins [set_partition_core_uncertainty $::env(HOLD_SLACK_MARGIN) 130.0]
set lockups [set_lockup_uncertainty $lockup_extra 130.0 [lindex $pins 0]]
set_false_path -hold -from [get_ports m_axis_tready]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_path_exceptions -hold -from [get_ports m_axis_tready]
unset_partition_core_uncertainty $pins
unset_clock_uncertainty -hold $lockups
unset_clock_uncertainty -setup $lockups
puts "partition cores: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "after the partition cores' repair"
report_scene
check_top_endpoints
check_supplies
# The same paths as flat timing reads them, with no credit from the clk trunk.
set ::sta_crpr_enabled 0
report_checks -path_delay min -from [get_pins u_port*/clk_core] -group_path_count 5 -format end
set ::sta_crpr_enabled 1
report_scene
save_stage 7_3_hold_shift.odb
