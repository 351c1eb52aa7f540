source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_pdn.odb

# SCAN FLOPS
# Every DFFHQN and DFFLQN becomes its scan twin (SDFH, SDFL) here, before
# placement, and the chains are stitched by location after global placement.
# Until the swap is written the stage counts the candidates and passes the
# database on unchanged.
set candidates 0
set others {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^DFF[HL]QN} $master]} {
        incr candidates
    } else {
        dict incr others $master
    }
}
puts "scan: $candidates flops to swap, chains not inserted yet"
dict for {master count} $others { puts "scan: $count $master without a scan twin" }

save_stage 4_scan.odb
