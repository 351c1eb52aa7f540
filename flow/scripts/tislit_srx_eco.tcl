source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl
set ::clock_tree_built 1
load_stage 9_detail_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted here with the kit's rules, as the final stage
# does, so that repair sees the slews and hold of the routed layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/9_eco_input.spef
write_spef $spef
read_spef $spef

proc report_scenes {} {
    foreach scene {slow fast} {
        puts "$scene: setup [sta::worst_slack -max -scene $scene] tns [sta::total_negative_slack -max -scene $scene],\
            hold [sta::worst_slack -min -scene $scene] tns [sta::total_negative_slack -min -scene $scene]"
    }
}
puts "before the ECO"
report_scenes
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Setup is repaired by threshold-voltage swaps only. The kit's Vt flavours of a
# cell differ only in their implant layer, so the routed wires stand and no
# detailed route follows. A detailed route on this database passes over the
# whole die for any change, and its first ECO attempt stopped with 417,585
# violations a fifth of the way through its first pass, so repairs that add
# cells (hold buffers, slew buffers) are left to the stages before routing.
proc same_layout {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        set others {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend others [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        if {$shapes ne $others} { return 0 }
    }
    return 1
}

# Every cell's master and the net on each of its pins, to compare after repair.
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}
set masters {}
set connections {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
    dict set connections [$inst getName] [pin_nets $inst]
}
# A swap marks the cell's nets for the global router, which must be open for
# it (the swap otherwise stops in GlobalRouter::addDirtyNet with signal 11).
global_route -start_incremental -allow_congestion
# The sequence alone still let repair's last phases size 3 cells up and swap
# the pins of 11 (release run at 9a8f1d9), so every other move is switched off.
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
global_route -end_incremental -allow_congestion

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { error "the ECO added $name, which would need routing" }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {[pin_nets $inst] ne [dict get $connections $name]} { error "the ECO rewired the pins of $name" }
    if {$old eq $new} continue
    if {![same_layout $old $new]} { error "$name changed from [$old getName] to [$new getName], whose pins differ" }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "the ECO removed cells" }
puts "ECO: $swapped cells swapped to another threshold voltage"

# REPORTS
# The wires are unchanged, so the parasitics read before the swaps still hold.
puts "after the ECO"
report_scenes
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# The swaps go onto the routed database in a session of its own, because the
# router's incremental pass above dropped the wires of the nets it marked.
set swaps [file join $::env(RESULTS_DIR) 9_eco_swaps.txt]
set handle [open $swaps w]
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
        puts $handle [list [$inst getName] [[$inst getMaster] getName]]
    }
}
close $handle
set ::env(ECO_SWAPS) $swaps
puts [exec [info nameofexecutable] -exit -no_init -threads 1 $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_eco_apply.tcl 2>@1]
