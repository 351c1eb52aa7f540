source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_eco_vt.tcl

# The ECO reads the functional SDC as sign-off does, with the test inputs held
# and the flow's own shift paths left out. With the flow's reading, the chain
# steps into u_port2/scan_in[4] (-228.0 ps in release 1.0) led this repair.
unset ::flow_stage
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 9_detail_route.odb]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::eco_db [ord::get_db]
separate_net_names
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The routed wires are extracted here with the kit's rules, as the final stage
# does, so that repair sees the slews and hold of the routed layout. They are
# read for each corner, and ahead of the SDC, whose port delays follow the
# mean clock arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/9_eco_input.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_checked_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Hold is read in the sessions at FF alone below. With both corners loaded,
# this session read -189.4 ps of hold at FF on release 1.0's routed database,
# where sign-off and the session at FF alone read -0.1 ps.
proc report_scenes {} {
    foreach scene {slow fast} {
        puts "$scene: setup [sta::worst_slack -max -scene $scene] tns [sta::total_negative_slack -max -scene $scene]"
    }
}
puts "before the ECO"
report_scenes
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Setup and hold are repaired by threshold-voltage swaps only. The kit's Vt
# flavours of a cell differ only in their implant layer, so the routed wires
# stand and no detailed route follows. A detailed route on this database passes
# over the whole die for any change, and its first ECO attempt stopped with
# 417,585 violations a fifth of the way through its first pass, so repairs that
# add cells (hold buffers, slew buffers) are left to the stages before routing.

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

# Setup
# The sequence alone still let repair's last phases size 3 cells up and swap
# the pins of 11 (release run at 9a8f1d9), so every other move is switched off.
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
set setup_swaps [file join $::env(RESULTS_DIR) 9_eco_setup_swaps.txt]
write_swaps $setup_swaps $masters

# Hold
# Each mode's hold is repaired at FF in a session of its own, func first, then
# shift on func's swaps. Both take cells whose pins all have more than the
# setup floor of functional slack at SS here, written out for them.
set hold_margin 5.0
set setup_floor 40.0
set setup_slack [file join $::env(RESULTS_DIR) 9_eco_setup_slack.txt]
set handle [open $setup_slack w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [slower_master $master] eq ""} continue
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} { error "ECO: no timing pin for [$iterm getName]" }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    puts $handle [list [$inst getName] $worst]
}
close $handle

set ::env(ECO_SPEF) $spef
set ::env(ECO_SETUP_SLACK) $setup_slack
set ::env(ECO_HOLD_MARGIN) $hold_margin
set ::env(ECO_SETUP_FLOOR) $setup_floor
set swaps_in $setup_swaps
set hold_swaps {}
foreach mode {func shift} {
    set ::env(ECO_MODE) $mode
    set ::env(ECO_SWAPS_IN) $swaps_in
    set ::env(ECO_SWAPS_OUT) [file join $::env(RESULTS_DIR) 9_eco_${mode}_swaps.txt]
    puts [exec [info nameofexecutable] -exit -no_init -threads 1 $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_eco_hold.tcl 2>@1]
    set lines [read_swaps $::env(ECO_SWAPS_OUT)]
    apply_swaps $lines
    lappend hold_swaps {*}$lines
    set swaps_in [file join $::env(RESULTS_DIR) 9_eco_after_${mode}.txt]
    write_swaps $swaps_in $masters
}

# A hold swap that leaves a functional setup miss at SS here is taken back,
# path by path, so that hold never costs setup.
set setup_masters [dict create]
foreach line [read_swaps $setup_swaps] {
    dict set setup_masters [lindex $line 0] [lindex $line 1]
}
set hold_cells [dict create]
foreach line $hold_swaps {
    dict set hold_cells [lindex $line 0] 1
}
set taken_back 0
for {set round 0} {$round < 4} {incr round} {
    set outputs {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path points] {
            lappend outputs [get_property $point pin]
        }
    }
    set changed 0
    foreach pin $outputs {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $hold_cells $name]} continue
        set master [expr {[dict exists $setup_masters $name] ? [$::eco_db findMaster [dict get $setup_masters $name]] \
            : [dict get $masters $name]}]
        if {[$inst getMaster] eq $master} continue
        $inst swapMaster $master
        incr changed
    }
    incr taken_back $changed
    if {!$changed} break
}
puts "hold: [llength $hold_swaps] swaps in both modes, $taken_back taken back for setup at SS"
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

# The swaps go onto the routed database in a session of its own, because the
# router's incremental pass above dropped the wires of the nets it marked.
set swaps [file join $::env(RESULTS_DIR) 9_eco_swaps.txt]
write_swaps $swaps $masters
set ::env(ECO_SWAPS) $swaps
puts [exec [info nameofexecutable] -exit -no_init -threads 1 $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_eco_apply.tcl 2>@1]
