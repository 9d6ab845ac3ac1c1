# A copy of a floorplan database whose starting utilization is moved to UTILIZATION_TARGET, a bad input for the
# utilization tests of scripts/check_floorplan.tcl and scripts/check_layout.tcl
source [file join [file dirname [file normalize [info script]]] .. .. scripts utilization.tcl]

foreach name {UTILIZATION_DB UTILIZATION_TARGET UTILIZATION_OUT} {
    if {![info exists ::env($name)]} {
        error "set_utilization: set $name"
    }
}
read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set target $::env(UTILIZATION_TARGET)
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set l_area [expr {0.75 * [$core dx] * [$core dy] / $square}]
set start [core_utilization $block]

# Cells are removed from the end of the instance list or unplaced buffers added, until the figure is reached
set step [expr {($target > $start ? 1.0 : -1.0) / $l_area}]
set utilization $start
if {$target > $start} {
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    for {set index 0} {$utilization < $target} {incr index} {
        odb::dbInst_create $block $master utilization_pad_$index
        set utilization [expr {$utilization + $area / $l_area}]
    }
} else {
    foreach inst [lreverse [$block getInsts]] {
        if {$utilization <= $target} {
            break
        }
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set utilization [expr {$utilization - [$master getWidth] * [$master getHeight] / $square / $l_area}]
            odb::dbInst_destroy $inst
        }
    }
}

set utilization [core_utilization $block]
if {abs($utilization - $target) > 0.001} {
    error [format "set_utilization: reached %.4f, not %.4f" $utilization $target]
}
write_db $::env(UTILIZATION_OUT)
puts [format "set_utilization: %.4f from %.4f" $utilization $start]
