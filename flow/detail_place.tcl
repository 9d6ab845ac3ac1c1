# Design repair, timing repair and detailed placement
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir place]
set_thread_count $threads

read_libs
read_db $build_dir/gpl/gpl.odb
# The scan enable stays free in the flow, so that shift paths are repaired too.
set ::scan_enable_free 1
read_constraints n30
set_wire_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
detailed_placement
# The wirelength optimization once pulled the ring cells, seeded at 40% by the ring pins, together at those pins:
# a 10 um window there held 87% of its free area, where r4d's detailed router had left 340 markers. The seeded
# ring cells are held in place while it runs.
set seeded {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst seed_ring] ne "NULL"} {
        lappend seeded $inst
        $inst setPlacementStatus FIRM
    }
}
if {[llength $seeded] == 0} {
    error "detail_place: no cell carries the ring seed property"
}
puts "detail_place: [llength $seeded] seeded ring cells held through improve_placement"
improve_placement
foreach inst $seeded {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
check_placement -verbose

write_db $out/place.odb
