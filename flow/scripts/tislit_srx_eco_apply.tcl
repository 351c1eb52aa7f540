# Applies the ECO's threshold-voltage swaps to the routed database in a session
# of its own. The ECO session swaps through repair, which needs the global
# router open, and the router's incremental pass then drops the detailed wires
# of every net it marked: 243 nets were left open in the first build of the
# top with this stage (signoff lvs). Here no router runs, so every wire stands.
# Reads ECO_SWAPS and any named swaps (lines of "instance master"); writes
# 9_eco.odb.
source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_eco_vt.tcl
read_db [file join $::env(RESULTS_DIR) 9_detail_route.odb]
set block [ord::get_db_block]
set db [ord::get_db]

proc routed_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { lappend names [$net getName] }
    }
    return $names
}
set before [routed_nets $block]

# NAMED SWAPS
# ECO_NAMED_SWAPS, when set, names a list of swaps read off sign-off's own
# reports of one layout, which repair can't make: scan flops are dont_use, and
# it swaps no clock buffer. Each must keep its pins, and a name that the layout
# doesn't hold stops the stage. Such a list fits only the layout that it was
# read off.
set count 0
set lists [list $::env(ECO_SWAPS)]
if {[info exists ::env(ECO_NAMED_SWAPS)] && $::env(ECO_NAMED_SWAPS) ne ""} {
    lappend lists $::env(ECO_NAMED_SWAPS)
}
foreach list $lists {
    set handle [open $list]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "ECO swap: no $name or no $master_name" }
        if {![same_layout [$inst getMaster] $master]} {
            error "ECO swap: $name from [[$inst getMaster] getName] to $master_name changes its pins"
        }
        if {![$inst swapMaster $master]} { error "ECO swap: $name to $master_name refused" }
        incr count
    }
    close $handle
}

set after [routed_nets $block]
if {$after ne $before} {
    error "ECO swap: [expr {[llength $before] - [llength $after]}] nets lost their wires"
}
puts "ECO: $count swaps applied to the routed database, [llength $after] routed nets kept"
write_db [file join $::env(RESULTS_DIR) 9_eco.odb]
