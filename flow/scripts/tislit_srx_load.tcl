source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# s_axil_aclk carries the forwarded register clock, not data, so it is left
# out of the endpoint check, which would list it as unconstrained. The lockup
# latches between partitions are left out too while the partition views have
# no arc to scan_out, which holds until the partition has its own chains, and
# so are the chain heads, whose scan_in ports are false paths in this mode.
# True when the SI pin is fed from a scan_in port through buffers only.
proc chain_head {pin} {
    set name [string map {[ \\[ ] \\]} $pin]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} { return 0 }
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} { return 1 }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# With scan_clk beside the functional clocks after the tree, every register has
# two clocks by design, so that check is left to the stages before it.
proc check_top_endpoints {} {
    set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
    if {![info exists ::flow_shift] || !$::flow_shift} { lappend checks -multiple_clock }
    sta::redirect_string_begin
    check_setup -verbose {*}$checks
    set report [sta::redirect_string_end]
    set lines {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "s_axil_aclk" || [regexp {^Warning: There (are \d+ unconstrained endpoints|is 1 unconstrained endpoint)\.$} $line]} continue
        if {[regexp {^u_scan_lockup_port\d/\S+/D$} $line]} continue
        if {[string match */SI $line] && [chain_head $line]} continue
        lappend lines $line
    }
    if {[llength $lines]} { error "check_setup:\n[join [lrange $lines 0 20] \n]" }
}

# RESET DISTRIBUTION
# The partition pins get a buffer chain of their own from the rst_n pin, so
# that they no longer share repair's tree with the top's synchronizers. u_port3
# lies 745 um from the pin, and its crossing bound counts from the mean core
# clock arrival and ends at the view's lane clock setup. The chain nets are
# typed CLOCK, which keeps them on M4 to M7 in global routing, and dont_touch
# keeps repair off them, because placement parasitics price them far slower.
# At 110 um steps route_2 reached u_port3/rst_n 741 ps after the pin, which
# with the partition's share behind the pin missed the 889 ps bound by 114 ps.
# The wire delay of a step grows with its square, so the steps are 70 um.
proc distribute_reset {{step 70.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set root [[$block findBTerm rst_n] getNet]

    # Port pins off the shared tree
    set pins {}
    set loose {}
    foreach index {0 1 2 3} {
        set iterm [[$block findInst u_port$index] findITerm rst_n]
        lappend loose [$iterm getNet]
        $iterm disconnect
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [microns $x] [microns $y] $iterm]
    }

    # Buffers left driving nothing
    set removed 0
    while {[llength $loose]} {
        set net [lindex $loose 0]
        set loose [lrange $loose 1 end]
        if {$net eq "NULL" || $net eq $root} continue
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend loose $input
        incr removed
    }

    # Chain along the partitions' north edge
    # A buffer stands at the pin and at every partition pin but the last, with
    # equal steps of at most one step between them. The last pin takes the end
    # of the chain.
    set y [expr {[lindex $pins 0 1] + 2.0}]
    set x [expr {[microns [[$block getCoreArea] xMin]] + 1.0}]
    set stops [list [list $x ""]]
    foreach pin $pins {
        lassign $pin port_x port_y iterm
        set steps [expr {max(1, int(ceil(($port_x - $x) / $step)))}]
        set last [expr {$pin eq [lindex $pins end]}]
        for {set i 1} {$i < $steps + !$last} {incr i} {
            lappend stops [list [expr {$x + ($port_x - $x) * $i / $steps}] [expr {$i == $steps ? $iterm : ""}]]
        }
        set x $port_x
    }

    # The synchronizers keep the shared tree behind a buffer of their own, so
    # that the pin drives two buffer inputs alone.
    set local [odb::dbNet_create $block rst_n_local]
    foreach iterm [$root getITerms] {
        $iterm disconnect
        $iterm connect $local
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] rst_n_local_buffer]
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $local
    $inst setLocation [dbu [lindex $stops 0 0]] [dbu [expr {$y + 1.08}]]
    $inst setPlacementStatus PLACED

    set net $root
    set count 0
    set chain {}
    foreach stop $stops {
        lassign $stop x iterm
        set name rst_n_chain_$count
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $inst setLocation [dbu [expr {$x - 0.5}]] [dbu $y]
        $inst setPlacementStatus PLACED
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        if {$iterm ne ""} { $iterm connect $output }
        lappend chain $inst $output
        set net $output
        incr count
    }
    [lindex $pins end 2] connect $net
    foreach object $chain { $object setDoNotTouch 1 }
    puts "reset: $removed shared buffers removed, $count chain buffers to the partition pins"
}

# FANOUT TREE
# The scan enable reaches some 8,400 scan flops spread over the whole band.
# Left to repair, its net became a chain of 70 buffers along one Steiner tree,
# 5.9 ns from the pin to the last SE pin on the global routes, beyond the 5 ns
# scan clock period that bounds it. Here the cell loads of a net are grouped on
# a grid of square tiles, each group of at most leaf_loads loads gets a leaf
# buffer at its centroid, and the leaves are grouped again on tiles of
# branch_tiles by branch_tiles under a branch buffer each. The branch buffers
# and the block pins (the partitions' own scan_en pins) stay on the root net,
# which repair then buffers for its length. Locations are legalized later.
proc build_fanout_tree {net prefix {tile 25.0} {leaf_loads 48} {branch_tiles 4} \
        {leaf_cell BUFx6f_ASAP7_75t_R} {branch_cell BUFx12f_ASAP7_75t_R}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list [microns $x] [microns $y] $iterm]
    }
    set leaves [fanout_level $block $net $loads $tile $leaf_loads [$db findMaster $leaf_cell] ${prefix}_leaf]
    set span [expr {$tile * $branch_tiles}]
    set branches [fanout_level $block $net $leaves $span 1000000 [$db findMaster $branch_cell] ${prefix}_branch]
    puts "$prefix: [llength $loads] loads under [llength $leaves] leaf and [llength $branches] branch buffers"
    return [list [llength $leaves] [llength $branches]]
}

# One level of the tree: loads are {x y iterm}; returns the new buffers' inputs
# in the same form.
proc fanout_level {block root loads tile most master prefix} {
    set bins [dict create]
    foreach load $loads {
        lassign $load x y
        dict lappend bins [list [expr {int(floor($x / $tile))}] [expr {int(floor($y / $tile))}]] $load
    }
    set made {}
    set index 0
    foreach key [lsort [dict keys $bins]] {
        set members [lsort -real -index 0 [dict get $bins $key]]
        set groups [expr {int(ceil([llength $members] / double($most)))}]
        set size [expr {int(ceil([llength $members] / double($groups)))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set group [lrange $members $first [expr {$first + $size - 1}]]
            set sx 0.0
            set sy 0.0
            foreach load $group {
                set sx [expr {$sx + [lindex $load 0]}]
                set sy [expr {$sy + [lindex $load 1]}]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            set name ${prefix}_$index
            incr index
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block $name]
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$inst findITerm A] connect $root
            [$inst findITerm Y] connect $output
            [$inst findITerm VDD] connect [$block findNet VDD]
            [$inst findITerm VSS] connect [$block findNet VSS]
            $inst setLocation [dbu [expr {$cx - [microns [$master getWidth]] / 2}]] \
                [dbu [expr {$cy - [microns [$master getHeight]] / 2}]]
            $inst setPlacementStatus PLACED
            lappend made [list $cx $cy [$inst findITerm A]]
        }
    }
    return $made
}

# HOLD REPAIR
# m_axis_tready drives the stream registers' 256-load enable, which has little
# setup slack, and short paths into the keep and status registers, which miss
# hold at FF. Hold repair pads the first net of a failing path, here the port
# net, for all its failing loads, and keeps a buffer unless the design's worst
# setup slack drops. The two-corner session holds that at the clk_reg SI path,
# so repair put 123 ps in front of the enable. The endpoints from m_axis_tready
# that have setup room are padded here at their own D pins instead. Repair then
# runs with a hold false path from the port, which is removed again before the
# reports, so that these paths are timed as usual there.
proc repair_hold {margin {buffer_delay 30.0}} {
    set master BUFx2_ASAP7_75t_R
    # The paths go stale at the first slack query, so their endpoints are taken first.
    set pins [lmap path [find_timing_paths -path_delay min -from [get_ports m_axis_tready] \
        -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {get_property $path endpoint}]
    set ends {}
    foreach pin $pins {
        set need [expr {$margin - [get_property $pin slack_min]}]
        if {[get_property $pin slack_max] > $need + $buffer_delay} { lappend ends $pin }
    }
    set added 0
    set block [ord::get_db_block]
    set index 0
    for {set round 0} {$round < 4 && [llength $ends]} {incr round} {
        set short {}
        foreach pin $ends {
            if {[get_property $pin slack_min] < $margin} { lappend short $pin }
        }
        if {![llength $short]} break
        foreach pin $short {
            while {[$block findInst m_axis_tready_pad$index] ne "NULL" || [$block findNet m_axis_tready_pad$index] ne "NULL"} {
                incr index
            }
            insert_buffer -buffer_cell $master -load_pins [list $pin] \
                -buffer_name m_axis_tready_pad$index -net_name m_axis_tready_pad$index
            incr added
        }
        estimate_parasitics -placement
        set ends $short
    }
    puts "m_axis_tready: $added pad buffers, [llength $ends] endpoints padded in the last round"

    set_false_path -hold -from [get_ports m_axis_tready]
    repair_timing -hold -hold_margin $margin
    unset_path_exceptions -hold -from [get_ports m_axis_tready]
}
