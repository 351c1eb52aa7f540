source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# SIZE
# Four partitions in a row on the south edge, and a band above them for the
# output FIFOs, the merger, the monitor and the register block. Every x origin
# is a multiple of 0.432 um, the common step of the sites and the M5 tracks, so
# the partitions' M5 pins stay on the top's tracks.
set ports [masters_of srx_port]
set port_width [microns [[[lindex $ports 0] getMaster] getWidth]]
set port_height [microns [[[lindex $ports 0] getMaster] getHeight]]
set step 0.432
set channel [expr {$step * floor(12.0 / $step)}]
set margin 2.16
set band 43.2
set core_width [expr {4 * $port_width + 3 * $channel}]
set core_height [expr {1.08 * ceil(($port_height + $band) / 1.08)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "core $core_width x $core_height um, channels $channel um"

# The rows start 1.62 um below the partitions, inside the die's south margin,
# so that every lane port gets its buffer in the strip between the die edge
# and the partition pin that it feeds: two rows, below the partitions' keep-out
# of 1.08 um. The partitions keep their place and the die its size. Six rows
# keep the orientation of every row above.
set strip 1.62
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin [expr {$margin - $strip}] [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
    -site asap7sc7p5t
source $::env(MAKE_TRACKS)

# PARTITIONS
# u_port0 at the west end, flush with the south core edge.
proc port_origin {index} {
    global margin port_width channel
    return [expr {$margin + $index * ($port_width + $channel)}]
}

foreach inst $ports {
    regexp {u_port([0-3])} [$inst getName] -> index
    place_macro -macro_name [$inst getName] -orientation R0 -location [list [port_origin $index] $margin]
}

# OUTPUT FIFOS
# Each port's two 128x64 files stand above the east half of their partition,
# where its out_ pins are. Both face west, and the 14 um gap between them holds
# the logic at the second file's pins.
set fifo_bottom [expr {$margin + $port_height + 4.32}]
set fifo_offset 130.032
set fifo_pitch 22.464
foreach inst [masters_of fakeregfile_128x64] {
    regexp {g_fifo\\?\[([0-3])\\?\]} [$inst getName] -> index
    set column [string match *u_ram_high* [$inst getName]]
    set x [expr {[port_origin $index] + $fifo_offset + $column * $fifo_pitch}]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $fifo_bottom]
}

# KEEP-OUTS
set halo 1.08
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# LANE PINS
# Every lane pin sits on the die edge straight below the partition pin that it feeds.
set pin_size {0.024 0.192}
foreach inst $ports {
    regexp {u_port([0-3])} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match lane* $name]} continue
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name p${index}_$name -layer M5 -location [list $x 0] -pin_size $pin_size \
            -force_to_die_boundary
    }
}

# CLOCK PINS
# The core and scan clocks enter side by side at the north centre, the root of both trunks.
set m5_pitch 0.048
set centre [expr {0.012 + $m5_pitch * round(($die_width / 2 - 0.012) / $m5_pitch)}]
place_pin -pin_name clk_core -layer M5 -location [list $centre $die_height] -pin_size $pin_size \
    -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$centre + 4 * $m5_pitch}] $die_height] \
    -pin_size $pin_size -force_to_die_boundary

# OTHER PINS
# The stream leaves north over the merger, the register interface and test pins west.
set stream_start [expr {$die_width / 2 - 40}]
set stream_end [expr {$die_width / 2 + 40}]
set_io_pin_constraint -region top:$stream_start-$stream_end -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region left:* -pin_names [get_ports {s_axil_* irq rst_n scan_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

check_macros

save_stage 2_floorplan.odb
