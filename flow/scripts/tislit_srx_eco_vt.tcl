# THRESHOLD-VOLTAGE SWAPS
# Used by the ECO sessions. A swap keeps the routed wires only where the other
# flavour has the same size and pin shapes, which same_layout checks.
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

# The next slower flavour of a cell (SLVT, LVT, RVT), or "" for none.
proc slower_master {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} { return "" }
    set next [$::eco_db findMaster ${stem}[dict get {SL L L R} $flavour]]
    if {$next eq "NULL" || ![same_layout $master $next]} { return "" }
    return $next
}

# Lines of "instance master", one per cell whose master differs from the
# masters dictionary taken before the ECO.
proc write_swaps {file masters} {
    set handle [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
            puts $handle [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    close $handle
}

proc read_swaps {file} {
    set swaps {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} { lappend swaps $line }
    }
    close $handle
    return $swaps
}

proc apply_swaps {swaps} {
    set block [ord::get_db_block]
    foreach line $swaps {
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [$::eco_db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "ECO swap: no $name or no $master_name" }
        if {![same_layout [$inst getMaster] $master]} { error "ECO swap: $name and $master_name differ in layout" }
        if {![$inst swapMaster $master]} { error "ECO swap: $name to $master_name refused" }
    }
}

# HOLD BY SLOWER FLAVOURS
# Endpoints under $margin ps of hold get, one cell a round, a slower flavour on
# their worst path. A cell qualifies when each of its pins had more than
# $setup_floor ps of functional setup slack at SS (::eco_setup_slack, by
# instance, taken in the session that loads SS), and it is not a block, a clock
# buffer or a don't-touch cell. The launching register counts too, since a
# slower flavour delays its output. A swap adds a few ps to a cell, so a path
# that needs more gets another cell in the next round, up to twelve on one
# path. The scan steps into the lockup latches of the routed top of 9004df1
# still missed by 2.0 ps after four rounds, each swap there taking back about
# a picosecond. Any swap that leaves a functional setup miss is taken back by
# the calling session.
# Outputs with more than 120 ps of slew at FF are left, because the slower
# flavour's weaker drive would take them towards the 320 ps limit at SS.
set ::eco_slew_ceiling 120.0
proc repair_hold_by_vt {margin setup_floor {rounds 12}} {
    set block [ord::get_db_block]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $margin]
        if {![llength $paths]} break
        # The paths go stale at the first slack query or swap, so their
        # output pins after the startpoint (the data path) are taken first.
        set outputs {}
        foreach path $paths {
            set start [get_property $path startpoint]
            set data 0
            set pins {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {$pin eq $start} { set data 1 }
                if {$data && [get_property $pin direction] eq "output"} { lappend pins $pin }
            }
            lappend outputs $pins
        }
        set changed 0
        set tried {}
        foreach pins $outputs {
            set candidates {}
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$inst isDoNotTouch]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                if {[dict exists $tried [$inst getName]]} continue
                set next [slower_master $master]
                if {$next eq ""} continue
                # A slower flavour drives a weaker edge, so loaded outputs stay.
                if {[get_property $pin slew_max] > $::eco_slew_ceiling} continue
                set name [$inst getName]
                if {![dict exists $::eco_setup_slack $name]} { error "ECO hold: no setup slack for $name" }
                set setup [dict get $::eco_setup_slack $name]
                if {$setup < $setup_floor} continue
                lappend candidates [list $setup $inst $next]
            }
            if {![llength $candidates]} continue
            lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] setup inst next
            dict set tried [$inst getName] 1
            $inst swapMaster $next
            incr changed
        }
        incr swapped $changed
        puts "hold, round [expr {$round + 1}]: [llength $paths] endpoints under $margin ps, $changed cells swapped"
        if {!$changed} break
    }
    set left [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    puts "hold: $swapped cells swapped to slower flavours, [llength $left] endpoints left under $margin ps"
    return $swapped
}

# NET NAMES
# read_spef takes NAME:N on a net that shares its name with an instance (the
# fanout trees' leaves) for a pin of that instance, and drops the net's
# parasitics with STA-1652. The ECO sessions rename such nets before they
# extract or read parasitics. The routed database keeps its names.
proc separate_net_names {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        if {[$block findNet ${name}_net] ne "NULL"} { error "ECO: ${name}_net exists already" }
        $net rename ${name}_net
        incr count
    }
    puts "ECO: $count nets renamed apart from instances of the same name"
}
