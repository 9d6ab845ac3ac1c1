# Stage reports: timing for one mode and corner, and area, utilization and cell counts
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
set out [stage_dir $stage]
set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]

suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $out/$stage.odb
set block [ord::get_db_block]

# Extracted parasitics go in ahead of the SDC, as in sign-off, because its port budgets count from the mean clock
# arrival. Estimated ones need the SDC's clocks, so they follow it.
set parasitics none
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set parasitics extracted
}
if {$stage in {cts grt route final}} {
    set ::clock_tree_built 1
}
read_constraints $mode
set_wire_parasitics

set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {$parasitics eq "none" && $placed} {
    estimate_parasitics -placement
    set parasitics placement
}

# Timing
set handle [open $out/timing_$mode$suffix.rpt w]
puts $handle "stage $stage mode $mode corner $corner parasitics $parasitics"
puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $out/timing_$mode$suffix.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $out/timing_$mode$suffix.rpt
check_setup -verbose >> $out/timing_$mode$suffix.rpt

if {$mode ne "n30" || $corner ne "SS"} {
    exit
}

# Area and cell counts, once per stage
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set l_area [expr {0.75 * [$core dx] * [$core dy] / double($units) / $units}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
set cells 0
set slvt 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr counts $name
    if {[string match TAPCELL* $name] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDF* $name]} {
        incr scan_flops
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    }
}
set handle [open $out/design.rpt w]
puts $handle "stage $stage"
puts $handle [format "cells %d" $cells]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "l_area_um2 %.1f" $l_area]
puts $handle [format "utilization %.4f" [expr {($cell_area + $macro_area) / $l_area}]]
puts $handle [format "flops %d" $flops]
puts $handle [format "scan_flops %d" $scan_flops]
puts $handle [format "slvt_cells %d" $slvt]
puts $handle [format "slvt_fraction %.4f" [expr {$cells ? double($slvt) / $cells : 0}]]
puts $handle "masters"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]] {
    puts $handle [format "  %-28s %7d" $name $count]
}
close $handle
