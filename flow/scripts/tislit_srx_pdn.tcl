source $::env(PROJECT_ROOT)/flow/scripts/tislit_srx_load.tcl
load_stage 2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
# These are the kit's extraction values in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# The band and channels repeat the partition's lower grid. M7 straps run over
# the whole die and take the partitions' M6 supply pins. M8 and M9 carry only
# power. The M9 straps are the supply pins of the block, on a third of the
# 40 um bump pitch with VSS 6.67 um east of VDD, so that every VDD bump column
# (x = 20 + 40i) and every VSS bump column (x = 40 + 40i) has a strap of its
# own rail under it. On the 40 um pitch alone the M7 straps carried each
# partition's current 20 um to the next M8 strap, and a placed trial gave a
# static drop of 14.8% with the partitions' power and 2.5% without it. M7 at
# 5.4 um, M8 at 5 um and M9 at 13.3 um gave 2.7% and 0.7%.
# The horizontal straps' offsets count from the core's south edge, which lies
# 1.62 um below the partitions' (the strip of the lane port buffers), so they
# are moved by as much to stand where they stood over the band and the
# partitions before the strip.
set strip [expr {2.16 - [microns [[[ord::get_db_block] getCoreArea] yMin]]}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset [expr {3.0 + $strip}]
# The strip's M5 straps end below the partition keepout, where no core M6 strap
# runs. One M6 pair centred between the core edge and the keepout (y 0.76 to
# 1.44 um) takes them up to M7. Without it channel repair laid M6 straps of its
# own, in the lane pin band and over the partitions.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 0.368 \
    -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset [expr {1.0 + $strip}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 5.066 -pitch 13.332 -offset 17.04
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the 45 nm spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the spacing rule in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partition grid ends in M6 straps, which are its supply pins. The core M7
# straps cross every one of them.
define_pdn_grid -name ports -voltage_domains CORE -macro -cells srx_port
add_pdn_connect -grid ports -layers {M6 M7} -cut_pitch {0.34 0.08}

# OUTPUT FIFOS
# The register files have horizontal M4 supply rails only. M5 straps across
# each one carry them up to the core M6 straps. They are wide and dense
# because each macro draws 4 mW and was the worst spot of the band.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid fifos -layer M5 -width 0.216 -spacing 0.144 -pitch 1.2 -offset 0.4
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}

# PARTITION KEEPOUT
# The partition abstract obstructs M4 to M6 only where it has metal, so the core
# M5 and M6 straps ran on into the footprints, and the stubs they left drew
# channel repair straps on M6 across the lane pins (route_9's south edge
# violations). Blockages over each partition and 0.5 um south of it keep the top
# grid out. They are removed after pdngen so that the router still reaches the
# lane pins.
set block [ord::get_db_block]
set keepout {}
foreach inst [masters_of srx_port] {
    set box [$inst getBBox]
    set south [expr {[$box yMin] - [dbu 0.5]}]
    foreach name {M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $name]
        lappend keepout [odb::dbObstruction_create $block $layer [$box xMin] $south [$box xMax] [$box yMax]]
    }
}

pdngen
foreach obstruction $keepout { odb::dbObstruction_destroy $obstruction }

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage 3_pdn.odb
