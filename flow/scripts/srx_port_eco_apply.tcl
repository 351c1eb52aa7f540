# Applies the setup session's threshold-voltage swaps to 9_eco.odb in a session
# of its own. Extraction rewrites the wires of the database that it reads and
# drops the router's patches: written from the setup session, route_6's
# partition failed routing, drc and lvs with 23,403 router markers.
source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_eco_vt.tcl
read_db [file join $::env(RESULTS_DIR) 9_eco.odb]
set ::eco_db [ord::get_db]
set block [ord::get_db_block]

proc wire_shapes {block} {
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { incr count [$wire count] }
    }
    return $count
}
set before [wire_shapes $block]
set swaps [read_swaps $::env(ECO_SWAPS)]
apply_swaps $swaps
if {[wire_shapes $block] != $before} { error "ECO setup: the swaps changed the routed wires" }
puts "ECO setup: [llength $swaps] swaps applied, $before wire entries kept"
write_db [file join $::env(RESULTS_DIR) 9_eco.odb]
