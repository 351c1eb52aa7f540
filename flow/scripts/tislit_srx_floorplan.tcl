source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# SIZE
# Four partitions in a row on the south edge with 12 um channels, and a band
# above them for the output FIFOs, the merger, the monitor and the register block.
set ports [masters_of srx_port]
set port_width [microns [[[lindex $ports 0] getMaster] getWidth]]
set port_height [microns [[[lindex $ports 0] getMaster] getHeight]]
set channel 12.0
set margin 2.16
set band 43.2
set core_width [expr {0.432 * ceil((4 * $port_width + 3 * $channel) / 0.432)}]
set core_height [expr {1.08 * ceil(($port_height + $band) / 1.08)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
    -site asap7sc7p5t
source $::env(MAKE_TRACKS)

# PARTITIONS
# u_port0 at the west end, flush with the south core edge.
foreach inst $ports {
    regexp {u_port([0-3])} [$inst getName] -> index
    set x [expr {$margin + $index * ($port_width + $channel)}]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $margin]
}

# OUTPUT FIFOS
# Each port's two 128x64 files stand side by side above their own partition,
# pins facing west into the packing logic.
set fifo_bottom [expr {$margin + $port_height + 4.32}]
foreach inst [masters_of fakeregfile_128x64] {
    regexp {g_fifo\[([0-3])\]} [$inst getName] -> index
    set column [string match *u_ram_high* [$inst getName]]
    set x [expr {$margin + $index * ($port_width + $channel) + $port_width / 2 + $column * 12.0}]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $fifo_bottom]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PINS
# Lane pins below their partition's own lane pins, the stream at the north edge
# with the clock root at its centre, the register interface and test pins west.
set m5_pitch 0.048
set centre [expr {0.012 + $m5_pitch * round(($die_width / 2 - 0.012) / $m5_pitch)}]
place_pin -pin_name clk_core -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$centre + 4 * $m5_pitch}] $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
foreach inst $ports {
    regexp {u_port([0-3])} [$inst getName] -> index
    set start [expr {$margin + $index * ($port_width + $channel)}]
    set_io_pin_constraint -region bottom:$start-[expr {$start + $port_width}] -pin_names [get_ports p${index}_lane*]
}
set_io_pin_constraint -region top:* -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region left:* -pin_names [get_ports {s_axil_* irq rst_n scan_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.08 -halo_width_y 1.08

save_stage 2_floorplan.odb
