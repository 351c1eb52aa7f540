source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage 9_detail_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The sign-off run's own extraction, one file a corner, so that repair sees
# the slews and hold that sign-off reported.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

proc report_scenes {} {
    foreach scene {slow fast} {
        puts "$scene: setup [sta::worst_slack -max -scene $scene] tns [sta::total_negative_slack -max -scene $scene],\
            hold [sta::worst_slack -min -scene $scene] tns [sta::total_negative_slack -min -scene $scene]"
    }
}
puts "before the ECO"
report_scenes
report_check_types -max_slew -violators

# NET SIGNATURES
# A net whose pins change gets its wires taken off, so the router lays it anew.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins "[$iterm getName]@$x,$y"
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set locations {}
set masters {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# Sign-off holds the slew at clock pins to 60 ps at TT, which the flow does not
# load. On route_9 two flops beside lane 4's buffer macro read 69.9 ps at TT
# and 75.1 ps at SS, at the far end of a leaf that also takes the macro's
# clock pin, and no other clock pin read over 59.7 ps at SS. Pins over 60 ps
# at SS are moved, with the macro pins of their leaf, onto a new buffer at
# their centroid, fed from the leaf.
set clock_slew_limit 60.0
set split_buffer BUFx6f_ASAP7_75t_SL
set splits 0
foreach net [get_nets -quiet clknet_leaf_*] {
    set slow {}
    set macros {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } elseif {[get_property $pin slew_max] > $clock_slew_limit} {
            lappend slow $pin
        }
    }
    if {![llength $slow]} continue
    set loads [concat $slow $macros]
    set x 0.0
    set y 0.0
    foreach pin $loads {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
        set x [expr {$x + $px / 1000.0 / [llength $loads]}]
        set y [expr {$y + $py / 1000.0 / [llength $loads]}]
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $split_buffer \
        -load_pins $loads -location [list $x $y] -buffer_name clock_split -net_name clock_split_net]]
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} { error "clock split on [get_full_name $net]: the new buffer drives no net" }
    $output setSigType CLOCK
    puts "clock leaf [get_full_name $net]: [llength $slow] pins over $clock_slew_limit ps and\
        [llength $macros] macro pins moved onto [$buffer getName] at ([format %.1f $x], [format %.1f $y])"
    incr splits
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5

# LEGALIZATION
# Only new and resized cells move: the others are locked while the placer
# runs. The padding is the flow's own, because abutted cells left a scan flop's
# SE pin without an access point (DRT-1231) in the first ECO attempts.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Nets whose pins changed are rewired. So are the nets of every cell within
# about 2 um of a new or moved cell: a new neighbour can take the only access
# point of an untouched pin, and the router then stops (DRT-1231).
set after [net_signatures]
set rewire {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    dict set rewire $name 1
}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]} {
        dict set changed_cells $name 1
    }
}
puts "ECO: [dict size $changed_cells] cells new or moved"
set bin 2000
set bins {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
set neighbours 0
foreach cell [dict keys $changed_cells] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $bins $key]} continue
            foreach other [dict get $bins $key] {
                foreach iterm [$other getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    if {![dict exists $rewire [$net getName]]} { incr neighbours }
                    dict set rewire [$net getName] 1
                }
            }
        }
    }
}
# The scan enable nets are rewired too whenever a cell changed. The router
# recomputes every pin's access, and on route_9 it stopped with DRT-1231 on
# the untouched SE pin of g_lane[2].u_lane_rx/ram_wdata[11], 60 um from the
# only new cell, while that pin's routed wire stood.
if {[dict size $changed_cells]} {
    set scan_enables 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {![dict exists $rewire $name]} {
            dict set rewire $name 1
            incr scan_enables
        }
    }
    puts "ECO: $scan_enables scan enable nets rewired"
}
foreach name [dict keys $rewire] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $rewire] nets rewired, $neighbours of them beside a new or moved cell"

# NOTHING REPAIRED
# When repair changed no cell and no net, the routed database is kept with its
# fillers put back, and no repair mark is written, so the final files and views
# of the routed database stand. A detailed route of an unchanged database
# stopped in its first pass with DRT-1231 on a scan enable pin that no repair
# had touched.
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
if {![dict size $changed_cells] && ![dict size $rewire] && !$resized} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    check_supplies
    puts "ECO: nothing repaired, the routed database is kept"
    save_stage 9_eco.odb
    exit
}
global_route -end_incremental

# ROUTE
# With nothing changed the routed database passes on as it is. On route_5,
# which needed no repair, the router's passes over the unchanged layout ran
# for over 15 minutes before this rule.
if {[dict size $rewire]} {
    set drc_report $::env(REPORTS_DIR)/srx_port_eco_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "ECO route: $violations violations left"
    if {$violations} { error "$violations routing violations after the ECO" }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# CHECKS
if {![design_is_routed]} { error "unrouted nets after the ECO route" }
check_supplies

save_stage 9_eco.odb
close [open $::env(RESULTS_DIR)/9_eco.repaired w]
