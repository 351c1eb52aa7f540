source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 6_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_scenes {} {
    foreach scene {slow fast} {
        puts "$scene: setup [sta::worst_slack -max -scene $scene] tns [sta::total_negative_slack -max -scene $scene],\
            hold [sta::worst_slack -min -scene $scene] tns [sta::total_negative_slack -min -scene $scene]"
    }
}

# MACRO CLOCK PINS
# The tree builder puts the register files on a macro tree of their own, which
# clocks them well ahead of their wrapper's registers. Each clock pin is taken
# off its net here and hung on the leaf of the wrapper register nearest to it
# once the tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [string range [$inst getName] 0 [string last / [$inst getName]]]
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best 0
        foreach sink [[$iterm getNet] getITerms] {
            set register [$sink getInst]
            if {![[$register getMaster] isSequential] || [[$register getMaster] isBlock]} continue
            lassign [$register getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {[string first $wrapper [$register getName]] != 0} { incr distance 1000000000 }
            if {$nearest eq "" || $distance < $best} {
                set nearest $sink
                set best $distance
            }
        }
        puts "[$iterm getName]: [[$iterm getNet] getName], beside [[$nearest getInst] getName]"
        lappend macro_pins [list $iterm $nearest]
        $iterm disconnect
    }
}

# SCAN CLOCK AT THE CORE MULTIPLEXER
# scan_clk is no clock before the tree, so placement gives it a port buffer and
# repair buffers on its way to the nine clock multiplexers. In route_4 the core
# insertion in shift, counted from the scan_clk pin, was 80.6 ps longer than in
# func (311.9 against 231.3 ps). The core multiplexer's scan input is moved onto
# the pin's own net, as its clk_core input is, so that both modes reach the
# core tree alike. The lane multiplexers keep the buffered net, because their
# insertion counts from the multiplexer.
set scan_net [[$block findBTerm scan_clk] getNet]
set core_scan_input ""
set nets [list $scan_net]
while {[llength $nets] && $core_scan_input eq ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match u_core_clock_mux/* [$inst getName]]} {
            set core_scan_input $iterm
            break
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
}
if {$core_scan_input eq ""} { error "scan_clk reaches no cell of u_core_clock_mux" }
set old_net [$core_scan_input getNet]
$core_scan_input disconnect
$core_scan_input connect $scan_net
puts "[$core_scan_input getName] moved from [$old_net getName] onto [$scan_net getName]"

# A repair buffer left driving nothing goes too.
while {$old_net ne $scan_net && ![llength [$old_net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    puts "removed [$driver getName], which drove nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
}

# ONE GATE FOR BOTH CLOCKS
# Synthesis maps the multiplexer to an AND gate on the scan clock ahead of the
# AO21 that clk_core enters. The tree builder then moves the AO21 to the root
# buffer and leaves the AND gate at the pins driving that wire, so shift took
# 32 ps more than func in route_5 (261.9 against 229.8 ps). One AO22 takes both
# clocks through one gate.
set scan_gate [$core_scan_input getInst]
set scan_product [[$scan_gate findITerm Y] getNet]
set output_gate ""
foreach iterm [$scan_product getITerms] {
    if {[$iterm isInputSignal]} { set output_gate [$iterm getInst] }
}
if {![string match AND2x* [[$scan_gate getMaster] getName]] || $output_gate eq ""
    || ![string match AO21x* [[$output_gate getMaster] getName]] || [[$output_gate findITerm B] getNet] ne $scan_product} {
    error "the core multiplexer is no AND2 into an AO21"
}
set select [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL] u_core_clock_mux/select]
foreach {pin gate gate_pin} [list A1 $output_gate A1 A2 $output_gate A2 B1 $scan_gate A B2 $scan_gate B Y $output_gate Y] {
    [$select findITerm $pin] connect [[$gate findITerm $gate_pin] getNet]
}
$select setLocation {*}[$output_gate getLocation]
$select setPlacementStatus PLACED
puts "[$scan_gate getName] and [$output_gate getName] replaced by [$select getName]"
odb::dbInst_destroy $scan_gate
odb::dbInst_destroy $output_gate
odb::dbNet_destroy $scan_product

# CLOCK TREE
# SLVT buffers: the LVT tree was about 20 ps over the 230 ps insertion budget.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -repair_clock_nets

# Macro clock pins onto the leaves
# A leaf that takes a register file's clock pin is driven one size up, because
# the pin and its wire put one such leaf at 66 ps of slew at TT (limit 60). Its
# dummy loads go, and each leaf takes one macro pin at most: in route_3 two
# register files shared a leaf with a dummy load and read 61 ps.
set leaf_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set taken {}
foreach pair $macro_pins {
    lassign $pair iterm sink
    set leaf [$sink getNet]
    if {[dict exists $taken [$leaf getName]]} {
        lassign [$iterm getAvgXY] found x y
        regsub {^clknet_leaf_\d+_} [$leaf getName] {} root
        set best ""
        foreach other [$block getNets] {
            if {[dict exists $taken [$other getName]] || ![regsub {^clknet_leaf_\d+_} [$other getName] {} other_root]} continue
            if {$other_root ne $root} continue
            set driver [$other getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [[$driver getInst] getLocation] leaf_x leaf_y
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
    if {$driver ne "NULL" && [[$driver getInst] getMaster] ne $leaf_buffer
        && [[[$driver getInst] getMaster] getName] eq $clock_buffer} {
        [$driver getInst] swapMaster $leaf_buffer
    }
}

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement

# PORT BUDGETS
# The port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# The loads that the SDC sets after the parasitics are timed wrongly until the
# parasitics are estimated again.
estimate_parasitics -placement

puts "tree before repair"
report_clock_latency -clocks clk_core -scenes slow
report_scenes

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cts
report_clock_latency -scenes slow
puts "mean clk_core arrival [mean_clock_arrival clk_core slow]"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scenes
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -digits 1

# CHECKS
check_endpoints
check_macros
check_supplies

save_stage 7_clock_tree.odb

# NOMINAL TREE
# The tree budgets are nominal, so the latencies are read once more without
# the derates, after the database is saved.
unset_timing_derate
report_clock_latency -scenes slow
