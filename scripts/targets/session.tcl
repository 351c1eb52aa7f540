source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Sign-off reads the SDC with the test inputs under case analysis.
unset ::flow_stage

set failures 0
proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr failures
    }
}

proc finish {name} {
    global failures
    puts "$name: $failures failed"
    if {$failures} { exit 1 }
    exit 0
}

proc require_file {path what} {
    if {![file readable $path]} {
        puts "FAIL  $what: $path is missing"
        exit 1
    }
}

# One corner per session, so that no clock latency mixes two corners.
proc read_corner {corner {skip_views 0}} {
    # The platform's message filter needs OpenROAD, which the flat runs in sta lack.
    if {[llength [info commands suppress_message]]} {
        source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    }
    set key "[string toupper $corner]_LIB_FILES"
    if {![info exists ::env($key)]} {
        puts "FAIL  corner $corner: no $key in the platform"
        exit 1
    }
    foreach lib $::env($key) {
        # Flat runs read the partition as its netlist, never as its timing view.
        if {$skip_views && [string match *srx_port_* [file tail $lib]]} continue
        read_liberty $lib
    }
}

# Drivers without parasitics, leaving out outputs that drive nothing (the
# tree's dummy loads), which the extractor has no wire for.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        puts "FAIL  parasitics: report_parasitic_annotation gave no count\n$report"
        exit 1
    }
    set missing 0
    set names [lrange [split [string trim $report] "\n"] 1 end]
    foreach name $names {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} continue
        # get_nets takes no port in -of_objects, so a port driver's net is
        # found by the port's name.
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                puts "FAIL  parasitics: no net named after the unannotated port $name"
                exit 1
            }
        } else {
            puts "FAIL  parasitics: unannotated driver $name not found"
            exit 1
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
    }
    if {$listed && ![llength $names]} {
        puts "FAIL  parasitics: $listed unannotated drivers counted but none listed"
        exit 1
    }
    return $missing
}

# TARGET_SPEF names the extracted parasitics. The word global_route takes the
# estimate from the global routes instead, which is only good for development.
proc read_parasitics {spef} {
    if {$spef eq "global_route"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -global_routing
        puts "NOTE  parasitics estimated from the global routes, not extracted"
        return
    }
    require_file $spef "parasitics"
    read_spef $spef
    set missing [unannotated_drivers]
    verdict [expr {$missing == 0}] "parasitics" "$missing drivers without parasitics in $spef"
}

# Both levels' netlists, linked at the top, with each partition copy's
# parasitics read under its instance path.
proc read_flat {top_netlist port_netlist top_spef port_spef} {
    foreach path [list $top_netlist $port_netlist $top_spef $port_spef] {
        require_file $path "flat inputs"
    }
    read_verilog $port_netlist
    read_verilog $top_netlist
    link_design tislit_srx
    read_spef $top_spef
    foreach port {0 1 2 3} {
        read_spef -path u_port$port $port_spef
    }
    set missing [unannotated_drivers]
    verdict [expr {$missing == 0}] "parasitics" "$missing drivers without parasitics"
}

# Opens the partition database, or both levels flat for the top.
proc read_level {level corner mode} {
    read_corner $corner [expr {$level ne "srx_port"}]
    set ::clock_tree_built 1
    if {$level eq "srx_port"} {
        require_file $::env(TARGET_DB) "database"
        read_db $::env(TARGET_DB)
        read_checked_sdc $::env(PROJECT_ROOT)/constraints/srx_port_$mode.sdc
        set_propagated_clock [all_clocks]
        read_parasitics $::env(TARGET_SPEF)
    } else {
        read_flat $::env(TARGET_TOP_NETLIST) $::env(TARGET_PORT_NETLIST) $::env(TARGET_TOP_SPEF) \
            $::env(TARGET_PORT_SPEF)
        read_checked_sdc $::env(PROJECT_ROOT)/constraints/tislit_srx_$mode.sdc
        set_propagated_clock [all_clocks]
    }
}
