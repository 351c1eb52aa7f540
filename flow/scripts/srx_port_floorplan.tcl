source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# SIZE
# The core holds the synthesized cells and the nine macros at the starting
# utilization, as a 3:1 rectangle with its long side on the PHY edge.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {0.432 * ceil(sqrt(3.0 * $core_area) / 0.432)}]
set core_height [expr {1.08 * ceil($core_area / $core_width / 1.08)}]
set margin 1.08
puts "core $core_width x $core_height um for $cell_area um2 of cells and $macro_area um2 of macros"

initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
    -site asap7sc7p5t
source $::env(MAKE_TRACKS)

# LANE COLUMNS
# Lane i owns column i from the west end. Its buffer stands at the column
# boundary it shares with its pair partner, pins facing its own column.
set column [expr {$core_width / 8}]
set lane_buffers [masters_of fakeregfile_32x46]
set buffer_width [microns [[[lindex $lane_buffers 0] getMaster] getWidth]]
set halo 1.08
set min_segment 14.2

set buffer_bottom [expr {$margin + 4.32}]
foreach inst $lane_buffers {
    set lane [lane_of $inst]
    set pair [expr {$lane / 2}]
    set boundary [expr {(2 * $pair + 1) * $column}]
    set lowest [expr {$min_segment + $halo + $buffer_width}]
    set boundary [expr {max($lowest, min($core_width - $lowest, $boundary))}]
    set boundary [expr {$margin + 0.216 * round($boundary / 0.216)}]
    if {$lane % 2 == 0} {
        place_macro -macro_name [$inst getName] -orientation R0 \
            -location [list [expr {$boundary - $buffer_width}] $buffer_bottom]
    } else {
        place_macro -macro_name [$inst getName] -orientation MY \
            -location [list $boundary $buffer_bottom]
    }
    puts "lane $lane buffer [$inst getName] at boundary $boundary"
}

# CODEWORD BUFFER
# North band at the centre, pins facing west towards the decoder.
foreach inst [masters_of fakeregfile_64x64] {
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$margin + 0.216 * round($core_width / 2 / 0.216)}]
    set y [expr {$margin + 0.27 * floor(($core_height - $height) / 0.27)}]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set keepout [odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
}

# M6 RESERVATION
# One track in three is left to the top: 30 of every 90 M6 tracks, as
# horizontal stripes over the whole height.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch 0.064
set stripe_period [expr {90 * $m6_pitch}]
set stripe_height [expr {30 * $m6_pitch}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
for {set y $margin} {$y < $die_height} {set y [expr {$y + $stripe_period}]} {
    set top [expr {min($y + $stripe_height, $die_height)}]
    odb::dbObstruction_create $block $m6 0 [dbu $y] [dbu $die_width] [dbu $top]
}

# PINS
# Each lane's pins sit on M5 at its column centre on the south edge.
set m5_pitch 0.048
set pin_step [expr {2 * $m5_pitch}]
for {set lane 0} {$lane < 8} {incr lane} {
    set names [list lane${lane}_clk lane${lane}_valid]
    for {set bit 0} {$bit < 20} {incr bit} { lappend names "lane${lane}_data\[$bit\]" }
    set centre [expr {$margin + ($lane + 0.5) * $column}]
    set x [expr {$centre - ([llength $names] - 1) * $pin_step / 2}]
    foreach name $names {
        set track [expr {0.012 + $m5_pitch * round(($x - 0.012) / $m5_pitch)}]
        place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $pin_step}]
    }
}

# The core and scan clocks enter side by side at the north centre, under the top's clock root.
set centre [expr {$die_width / 2}]
set track [expr {0.012 + $m5_pitch * round(($centre - 0.012) / $m5_pitch)}]
place_pin -pin_name clk_core -layer M5 -location [list $track $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$track + 4 * $m5_pitch}] $die_height] -pin_size {0.024 0.192} -force_to_die_boundary

# The register block and lane monitor sit west of the stream path at the top,
# and the output FIFO above the decoder.
set west_end [expr {0.45 * $die_width}]
set east_start [expr {0.55 * $die_width}]
set_io_pin_constraint -region top:0-$west_end -pin_names \
    [get_ports {reg_* remap_* health_* rst_n scan_mode scan_en}]
set_io_pin_constraint -region top:$east_start-$die_width -pin_names [get_ports out_*]
set_io_pin_constraint -region left:* -pin_names [get_ports scan_in*]
set_io_pin_constraint -region right:* -pin_names [get_ports scan_out*]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

check_macros

save_stage 2_floorplan.odb
