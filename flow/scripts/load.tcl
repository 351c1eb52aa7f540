source $::env(SCRIPTS_DIR)/util.tcl

proc load_stage {odb} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db [file join $::env(RESULTS_DIR) $odb]
    read_sdc $::env(STAGE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The platform's clock wire estimate is 51 ohm/um; the tree is built on M5 (19 ohm/um).
    set_wire_rc -clock -layer M5
}

proc save_stage {odb} {
    write_db $::env(RESULTS_DIR)/$odb
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The lane whose clock port reaches a buffer's write clock.
proc lane_of {inst} {
    set seen {}
    set nets [list [[$inst findITerm wclk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[regexp {^lane([0-7])_clk$} [$bterm getName] -> lane]} { return $lane }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} { lappend nets [$input getNet] }
            }
        }
    }
    error "no lane clock reaches [$inst getName]/wclk"
}
