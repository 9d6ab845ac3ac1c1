# Holds the final layout to the SLVT share and the floorplan to its starting utilization
source [file join [file dirname [file normalize [info script]]] utilization.tcl]

set slvt_limit 0.35

set failures 0
proc fail {message} {
    global failures
    puts "check_layout FAIL $message"
    incr failures
}

foreach name {LAYOUT_DB FLOORPLAN_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "check_layout: set $name to an existing database"
    }
}

# Starting utilization, after the scan swap
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set start_utilization [core_utilization [[$floorplan_db getChip] getBlock]]
odb::dbDatabase_destroy $floorplan_db
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%%, target %.0f%% +-%.1f point" [expr {100 * $start_utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# SLVT share of the standard cells, taps, fill and decaps aside
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
if {$cells == 0} {
    error "check_layout: $::env(LAYOUT_DB) holds no standard cells"
}
set slvt_share [expr {double($slvt) / $cells}]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT is %.2f%% of the standard cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
set final_utilization [core_utilization $block]

puts [format "check_layout: SLVT %d of %d standard cells (%.2f%%), utilization %.2f%% at the start and %.2f%% final, %d failures" \
    $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $start_utilization}] [expr {100 * $final_utilization}] $failures]
if {$failures > 0} {
    exit 1
}
