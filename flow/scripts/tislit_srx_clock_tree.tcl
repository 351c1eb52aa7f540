source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl
load_stage 6_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# The trunk runs on SLVT buffers in steps of up to 100 um. BUFx12 in LVT every
# 60 um took about 37 ps a stage and reached the partitions 65 ps over budget.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step 100.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc report_scenes {} {
    foreach scene {slow fast} {
        puts "$scene: setup [sta::worst_slack -max -scene $scene] tns [sta::total_negative_slack -max -scene $scene],\
            hold [sta::worst_slack -min -scene $scene] tns [sta::total_negative_slack -min -scene $scene]"
    }
}

# TRUNK CELLS
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# A chain of trunk buffers along an L-shaped route, first across and then up
# or down, in equal steps of at most one trunk step. Equal routes get equal chains.
proc add_chain {name input from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set travel [expr {$length * $i / $count}]
        if {$travel <= $across} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $travel}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($travel - $across)}]
        }
        set net [add_buffer $::trunk_master ${name}_$i $net $x $y]
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc inputs_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc centre_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

# Placement repair buffers scan_clk, which is no clock in this mode. Those
# buffers are taken out so that the scan trunk starts from the pin.
proc unbuffer {net} {
    foreach iterm [inputs_of $net] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [output_net $inst]
        unbuffer $output
        foreach sink [inputs_of $output] {
            $sink disconnect
            $sink connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# ROOTS
# clk_core and scan_clk each drive the core multiplexer, whose output is the
# core root. scan_clk also reaches the partitions and the register multiplexer.
set core_mux [[lindex [inputs_of [[$block findBTerm clk_core] getNet]] 0] getInst]
set core_root [output_net $core_mux]
set scan_root [[$block findBTerm scan_clk] getNet]
unbuffer $scan_root
unbuffer $core_root
set reg_mux [[lindex [inputs_of [output_net [$block findInst u_clock_root/u_reg_buffer/u_buffer]]] 0] getInst]
set reg_root [output_net $reg_mux]
set divider [$block findInst {u_clock_root/divide$_SDFF_PN0_}]
if {$divider eq "NULL"} { error "no clk_reg divider flop" }
puts "core root [$core_root getName] from [$core_mux getName], register root [$reg_root getName]"

set die [$block getDieArea]
set centre [expr {[microns [$die xMax]] / 2}]
set trunk_y [expr {[microns [$die yMax]] - 4.32}]
set node_y [expr {[microns [[[lindex [masters_of srx_port] 0] getBBox] yMax]] + 2.16}]

# SINKS
# Partition clock pins and the divider hang on the trunk. The register files
# are taken off the tree and hung on the leaf of their nearest wrapper register
# afterwards, so that the tree builder does not give them a macro tree of their
# own. Every other register joins the cluster of the nearest partition.
set ports {}
foreach inst [masters_of srx_port] {
    regexp {u_port([0-3])} [$inst getName] -> index
    dict set ports $index $inst
}
set port_x {}
foreach index {0 1 2 3} {
    lappend port_x [lindex [centre_of [[dict get $ports $index] findITerm clk_core]] 0]
}

set macro_pins {}
set early_pins {}
set clusters {0 {} 1 {} 2 {} 3 {}}
foreach iterm [inputs_of $core_root] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "srx_port" || $inst eq $divider} {
        $iterm disconnect
        continue
    }
    if {[string match u_core_reset/* [$inst getName]]} {
        lappend early_pins $iterm
        $iterm disconnect
        continue
    }
    if {[$master isBlock]} {
        lappend macro_pins $iterm
        continue
    }
    lassign [centre_of $iterm] x y
    set nearest 0
    foreach index {1 2 3} {
        if {abs($x - [lindex $port_x $index]) < abs($x - [lindex $port_x $nearest])} { set nearest $index }
    }
    dict lappend clusters $nearest $iterm
}

set macro_leaves {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    set wrapper [string range [$inst getName] 0 [string last / [$inst getName]]]
    lassign [centre_of $iterm] x y
    set nearest ""
    foreach sink [inputs_of $core_root] {
        set register [$sink getInst]
        if {![[$register getMaster] isSequential] || [[$register getMaster] isBlock]} continue
        if {[string first $wrapper [$register getName]] != 0} continue
        lassign [centre_of $sink] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $sink
            set best $distance
        }
    }
    if {$nearest eq ""} { error "no wrapper register beside [$iterm getName]" }
    lappend macro_leaves [list $iterm $nearest]
    $iterm disconnect
}

# CORE TRUNK
# An H-tree from the root at the north centre to a node above each
# partition's clock pin. The two halves and the four branches are mirror
# images, so every node is reached through the same number of equal steps.
set root_net [add_buffer $trunk_master clk_trunk_root $core_root $centre $trunk_y]
set nodes {}
foreach {side first} {west 0 east 2} {
    set half_x [expr {([lindex $port_x $first] + [lindex $port_x [expr {$first + 1}]]) / 2}]
    set half_net [add_chain clk_trunk_$side $root_net [list $centre $trunk_y] [list $half_x $trunk_y]]
    foreach index [list $first [expr {$first + 1}]] {
        set x [lindex $port_x $index]
        dict set nodes $index [add_chain clk_trunk_port$index $half_net [list $half_x $trunk_y] [list $x $node_y]]
    }
}

foreach index {0 1 2 3} {
    [[dict get $ports $index] findITerm clk_core] connect [dict get $nodes $index]
}

# The divider is clocked from the node nearest to it, ahead of the clusters,
# because clk_reg passes the divider, its buffer and the register multiplexer
# before its own tree. The core reset synchronizer, whose output gates the
# divider, gets a branch of its own from the nodes, delayed below. On a
# cluster it launched the reset about 200 ps after the divider's edge, and the
# divider missed setup by 293 ps.
proc nearest_node {iterm} {
    lassign [centre_of $iterm] x y
    set nearest 0
    foreach index {1 2 3} {
        if {abs($x - [lindex $::port_x $index]) < abs($x - [lindex $::port_x $nearest])} { set nearest $index }
    }
    return [dict get $::nodes $nearest]
}

[$divider findITerm CLK] connect [nearest_node [$divider findITerm CLK]]
set reset_clock [add_buffer $delay_master clk_core_reset_sync [nearest_node [lindex $early_pins 0]] \
    {*}[centre_of [lindex $early_pins 0]]]
foreach iterm $early_pins {
    $iterm connect $reset_clock
}

# CLUSTER TAPS
# Each node feeds its partition and a tap chain to the middle of its cluster.
set taps {}
set member_names {}
foreach index {0 1 2 3} {
    set members [dict get $clusters $index]
    if {![llength $members]} continue
    dict set member_names $index [lmap iterm $members {$iterm getName}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
        lassign [centre_of $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set tap_y [expr {$sum_y / [llength $members]}]
    set tap [add_chain clk_tap$index [dict get $nodes $index] [list [lindex $port_x $index] $node_y] [list $tap_x $tap_y]]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap
    }
    dict set taps $index $tap
    puts "cluster $index: [llength $members] registers, tap at ($tap_x, $tap_y)"
}

# SCAN TRUNK
# The scan clock follows the same H-tree one row pair lower, so that in shift
# the partitions see the same trunk as the top's registers behind the core
# multiplexer. The register multiplexer takes the node nearest to it.
set scan_pins {}
foreach iterm [inputs_of $scan_root] {
    if {[[$iterm getInst] getMaster] eq [[dict get $ports 0] getMaster]} {
        regexp {u_port([0-3])} [[$iterm getInst] getName] -> index
        dict set scan_pins $index $iterm
        $iterm disconnect
    } elseif {[string match u_clock_root/u_reg_mux/* [[$iterm getInst] getName]]} {
        set reg_mux_pin $iterm
        $iterm disconnect
    }
}

set scan_y [expr {$trunk_y - 2.16}]
set scan_node_y [expr {$node_y + 1.08}]
set scan_net [add_buffer $trunk_master scan_trunk_root $scan_root [expr {$centre + 1.08}] $scan_y]
set scan_nodes {}
foreach {side first} {west 0 east 2} {
    set half_x [expr {([lindex $port_x $first] + [lindex $port_x [expr {$first + 1}]]) / 2 + 1.08}]
    set half_net [add_chain scan_trunk_$side $scan_net [list [expr {$centre + 1.08}] $scan_y] [list $half_x $scan_y]]
    foreach index [list $first [expr {$first + 1}]] {
        set x [expr {[lindex $port_x $index] + 1.08}]
        dict set scan_nodes $index [add_chain scan_trunk_port$index $half_net [list $half_x $scan_y] [list $x $scan_node_y]]
        [dict get $scan_pins $index] connect [dict get $scan_nodes $index]
    }
}

lassign [centre_of $reg_mux_pin] mux_x mux_y
set nearest 0
foreach index {1 2 3} {
    if {abs($mux_x - [lindex $port_x $index]) < abs($mux_x - [lindex $port_x $nearest])} { set nearest $index }
}
$reg_mux_pin connect [dict get $scan_nodes $nearest]

# LEAF TREES
# The builder works below the taps and the register root only, so the trunk
# is not buffered again.
set leaf_nets [list [$reg_root getName]]
dict for {index tap} $taps { lappend leaf_nets [$tap getName] }
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
    -clk_nets $leaf_nets -repair_clock_nets

# Register file clock pins onto the leaves
# A leaf that takes a register file's clock pin is driven one size up, loses
# its dummy loads, and takes one such pin at most, the nearest free leaf of the
# same tap taking the next. In route_2 the ten write-enable flops of the FIFO
# wrappers, which shared leaves with the files' clock pins, read up to 68.9 ps
# of clock slew at TT (limit 60). The partition met the same limit this way.
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set taken {}
foreach pair $macro_leaves {
    lassign $pair iterm sink
    set leaf [$sink getNet]
    if {[dict exists $taken [$leaf getName]]} {
        lassign [centre_of $iterm] x y
        regsub {^clknet_leaf_\d+_} [$leaf getName] {} root
        set best ""
        foreach other [$block getNets] {
            if {[dict exists $taken [$other getName]] || ![regsub {^clknet_leaf_\d+_} [$other getName] {} other_root]} continue
            if {$other_root ne $root} continue
            set driver [$other getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [centre_of $driver] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set leaf $other
            }
        }
    }
    dict set taken [$leaf getName] 1
    $iterm connect $leaf
    foreach load [$leaf getITerms] {
        set inst [$load getInst]
        if {[string match clkload* [$inst getName]] && [$load isInputSignal]} {
            puts "removed dummy load [$inst getName] from [$leaf getName]"
            odb::dbInst_destroy $inst
        }
    }
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] ne $leaf_master} {
        puts "[$iterm getName] on [$leaf getName], whose [[$driver getInst] getName] becomes [$leaf_master getName]"
        [$driver getInst] swapMaster $leaf_master
    }
}

# FORWARDED REGISTER CLOCK
# s_axil_aclk is taken off the register root and driven by a twin of the leaf
# buffer nearest to its pin, so that it leaves with the registers it times.
# From the root it left about 250 ps ahead of them and the AXI4-Lite inputs
# missed hold by that much.
set aclk [$block findBTerm s_axil_aclk]
set box [$aclk getBBox]
set aclk_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set aclk_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set leaf ""
set nets [list $reg_root]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [inputs_of $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq "" || $net eq $reg_root} continue
            lassign [centre_of $driver] x y
            set distance [expr {abs($x - $aclk_x) + abs($y - $aclk_y)}]
            if {$leaf eq "" || $distance < $leaf_distance} {
                set leaf [$driver getInst]
                set leaf_distance $distance
            }
        } elseif {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
            lappend nets [output_net $inst]
        }
    }
}
if {$leaf eq ""} { error "no leaf buffer on the clk_reg tree" }
$aclk disconnect
if {[$reg_root getName] eq "s_axil_aclk"} { $reg_root rename clk_reg_tree_root }

# The port buffer that placement put in front of s_axil_aclk goes with the
# port's old net, since the twin drives the port from here on.
set port_net [$block findNet s_axil_aclk]
if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { error "s_axil_aclk's old net reaches [$inst getName]" }
        puts "removed port buffer [$inst getName] from s_axil_aclk"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $port_net
}
set aclk_net [odb::dbNet_create $block s_axil_aclk]
$aclk_net setSigType CLOCK
$aclk connect $aclk_net
set twin [odb::dbInst_create $block [$leaf getMaster] s_axil_aclk_buffer]
[$twin findITerm A] connect [[$leaf findITerm A] getNet]
[$twin findITerm Y] connect $aclk_net
$twin setLocation {*}[$leaf getLocation]
$twin setPlacementStatus PLACED
puts "s_axil_aclk from a twin of [$leaf getName] ([[$leaf getMaster] getName] at [format %.1f $leaf_distance] um from the pin)"

set_placement_padding -global -left 1 -right 1
detailed_placement

# PORT BUDGETS
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLUSTER DELAY
# The partition registers sit one partition insertion behind their clock pin.
# Each cluster is delayed at its tap by buffers until its registers' mean
# arrival meets that, which keeps hold at the partition inputs without repair.
set liberty [open [lsearch -inline $::env(SLOW_LIB_FILES) *srx_port_slow.lib]]
set text [read $liberty]
close $liberty
regexp {pin\("clk_core"\)(.*?)pin\(} $text -> clock_pin
set paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin]
set port_latency [expr {([lindex $paths 1] + [lindex $paths 3]) / 2}]
puts "partition insertion [format %.1f $port_latency] ps"

proc pin_arrival {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core slow]}]
}

# Pins are matched by their database names, as the members were kept. With
# the timer's names no register of cluster 3 was found on the second data run,
# after the top's synthesis began to keep register names.
proc cluster_arrival {members} {
    set latencies [dict get [::clock_arrival::latencies] clk_core]
    set arrivals {}
    dict for {pin corners} $latencies {
        dict set arrivals [[sta::sta_to_db_pin $pin] getName] [dict get $corners slow]
    }
    set sum 0.0
    set count 0
    foreach name $members {
        if {![dict exists $arrivals $name]} continue
        set sum [expr {$sum + [dict get $arrivals $name]}]
        incr count
    }
    if {$count < 0.95 * [llength $members]} {
        error "clk_core arrival found at $count of [llength $members] cluster registers"
    }
    return [expr {1e12 * $sum / $count}]
}

set tolerance 8.0
dict for {index tap} $taps {
    set target [expr {[pin_arrival u_port$index/clk_core] + $port_latency}]
    set members [dict get $member_names $index]
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} { lassign [centre_of $iterm] x y }
    }
    for {set count 0} {$count < 20} {incr count} {
        set early [expr {$target - [cluster_arrival $members]}]
        if {$early < $tolerance} break
        set loads [inputs_of $tap]
        set delayed [add_buffer $delay_master clk_tap${index}_delay$count $tap $x $y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delayed
        }
        set tap $delayed
        estimate_parasitics -placement
    }
    dict set taps $index $tap
    puts "cluster $index: $count delay buffers, mean arrival [format %.1f [cluster_arrival $members]] ps against [format %.1f $target] ps"
}

# RESET SYNCHRONIZER DELAY
# The synchronizer's own branch is delayed until it is clocked no earlier than
# the earliest cluster register, so that it no longer sets the core skew
# (214.5 ps against 329 ps in route_3), while it stays ahead of the clusters
# for its path into the divider.
proc arrival_range {names} {
    set wanted {}
    foreach name $names { dict set wanted $name 1 }
    set early ""
    set late ""
    foreach pin [sta::all_registers -clock_pins] {
        if {![dict exists $wanted [[sta::sta_to_db_pin $pin] getName]]} continue
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key clock corner edge
                if {$clock ne "clk_core" || $corner ne "slow" || $edge ne "rise"} continue
                set time [expr {1e12 * $time}]
                if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
                if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
            }
        }
    }
    return [list $early $late]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set cluster_names {}
dict for {index names} $member_names { lappend cluster_names {*}$names }
set earliest [lindex [arrival_range $cluster_names] 0]
set reset_names [lmap iterm $early_pins {$iterm getName}]
for {set count 0} {$count < 20} {incr count} {
    if {[lindex [arrival_range $reset_names] 0] >= $earliest - $tolerance} break
    set loads [inputs_of $reset_clock]
    lassign [centre_of [lindex $loads 0]] x y
    set reset_clock [add_buffer $delay_master clk_core_reset_sync_delay$count $reset_clock $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $reset_clock
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
puts "reset synchronizer: $count delay buffers, earliest arrival [format %.1f [lindex [arrival_range $reset_names] 0]] ps against [format %.1f $earliest] ps"

detailed_placement
estimate_parasitics -placement

puts "tree before repair"
report_scenes

# HOLD MISSES BY CLOCK
# Counted per scene and pair of clocks ahead of repair, to show where the hold
# buffers go.
proc hold_misses {scene} {
    set counts {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 20000 \
        -endpoint_path_count 1] {
        set key ""
        foreach side {startpoint_clock endpoint_clock} {
            if {[catch {get_name [get_property $path $side]} name]} { set name none }
            lappend key $name
        }
        set key [join $key " -> "]
        dict incr counts $key
    }
    dict for {key count} $counts { puts "hold misses $scene: $count $key" }
}
hold_misses slow
hold_misses fast

# TIMING REPAIR
# Setup only. With both corners in one session the divided clk_reg takes the
# slow latency up to its divider at the fast corner too, so hold is repaired in
# two sessions of one corner each, after this stage.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_latency -scenes slow
puts "mean clk_core arrival [mean_clock_arrival clk_core slow]"
puts "mean clk_reg arrival [mean_clock_arrival clk_reg slow]"
sta::worst_slack_cmd max
puts "s_axil_aclk arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin s_axil_aclk] vertices] 0] rise]"
foreach index {0 1 2 3} {
    puts "u_port$index/clk_core arrival [format %.1f [pin_arrival u_port$index/clk_core]] ps"
}
sta::worst_slack_cmd max
dict for {index names} $member_names {
    lassign [arrival_range $names] early late
    puts [format "cluster %d: clk_core arrival %.1f to %.1f ps" $index $early $late]
}
lassign [arrival_range $reset_names] early late
puts [format "reset synchronizer: clk_core arrival %.1f to %.1f ps" $early $late]
report_checks -path_delay max -scenes slow -to [get_pins {u_clock_root/divide$_SDFF_PN0_/D}]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scenes
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -digits 1

# CHECKS
check_top_endpoints
check_macros
check_supplies

save_stage 7_clock_tree.odb

# NOMINAL TREE
# The trunk budget is nominal, so the partition pins are read once more
# without the derates, after the database is saved.
unset_timing_derate
foreach index {0 1 2 3} {
    puts "nominal u_port$index/clk_core arrival [format %.1f [pin_arrival u_port$index/clk_core]] ps"
}
