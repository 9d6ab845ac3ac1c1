# Local placement density: standard-cell area over the free row area in square windows, to find the spots that the
# design's average hides. Free row area is the rows less the macros and hard placement blockages; windows with
# less free area than half their own are skipped (macro channels, die corners). Prints the densest windows and
# fails when any window is above DENSITY_LIMIT.
#
# Environment: DENSITY_DB (database), DENSITY_LIMIT (fraction), DENSITY_WINDOW (um, default 10),
# DENSITY_STEP (um, default 2)
foreach name {DENSITY_DB DENSITY_LIMIT} {
    if {![info exists ::env($name)]} {
        error "local_density: $name is not set"
    }
}
set window [expr {[info exists ::env(DENSITY_WINDOW)] ? double($::env(DENSITY_WINDOW)) : 10.0}]
set step [expr {[info exists ::env(DENSITY_STEP)] ? double($::env(DENSITY_STEP)) : 2.0}]
set limit [expr {double($::env(DENSITY_LIMIT))}]
if {$window <= 0 || $step <= 0 || abs($window / $step - round($window / $step)) > 1e-6} {
    error "local_density: the window ($window um) must be a whole number of steps ($step um)"
}

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $units}]
set y0 [expr {[$core yMin] / $units}]
set columns [expr {int(ceil(([$core xMax] / $units - $x0) / $step))}]
set lines [expr {int(ceil(([$core yMax] / $units - $y0) / $step))}]

# Boxes in um that no cell may use: macros and hard placement blockages
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend blocked [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
}

# Adds an x interval of the given height, at bin line j, to the array named by var
proc spread {var j from to height} {
    upvar $var bins
    global x0 step columns
    set first [expr {max(0, int(floor(($from - $x0) / $step)))}]
    set last [expr {min($columns - 1, int(floor(($to - $x0) / $step)))}]
    for {set i $first} {$i <= $last} {incr i} {
        set left [expr {max($from, $x0 + $i * $step)}]
        set right [expr {min($to, $x0 + ($i + 1) * $step)}]
        if {$right > $left} {
            set key $i,$j
            set bins($key) [expr {([info exists bins($key)] ? $bins($key) : 0.0) + ($right - $left) * $height}]
        }
    }
}

# Free row area per bin: each row's span less the blocked boxes that overlap it
array set free {}
set rows 0
foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set ry1 [expr {[$box yMin] / $units}]
    set ry2 [expr {[$box yMax] / $units}]
    set spans [list [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]]
    foreach cut $blocked {
        lassign $cut bx1 by1 bx2 by2
        if {$by2 <= $ry1 || $by1 >= $ry2} {
            continue
        }
        set kept {}
        foreach span $spans {
            lassign $span sx1 sx2
            if {$bx2 <= $sx1 || $bx1 >= $sx2} {
                lappend kept $span
                continue
            }
            if {$bx1 > $sx1} {
                lappend kept [list $sx1 $bx1]
            }
            if {$bx2 < $sx2} {
                lappend kept [list $bx2 $sx2]
            }
        }
        set spans $kept
    }
    set j [expr {int(floor((($ry1 + $ry2) / 2 - $y0) / $step))}]
    foreach span $spans {
        spread free $j {*}$span [expr {$ry2 - $ry1}]
    }
}
if {$rows == 0} {
    error "local_density: the database has no rows"
}

# Standard-cell area per bin, each cell split over the columns that it spans
array set used {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    set cy [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    set j [expr {int(floor(($cy - $y0) / $step))}]
    spread used $j [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box getDY] / $units}]
}
if {$cells == 0} {
    error "local_density: no placed standard cell"
}

# Windows of span x span bins, at every bin
set span [expr {int(round($window / $step))}]
set results {}
set skipped 0
for {set j 0} {$j + $span <= $lines} {incr j} {
    for {set i 0} {$i + $span <= $columns} {incr i} {
        set area 0.0
        set cell_area 0.0
        for {set b $j} {$b < $j + $span} {incr b} {
            for {set a $i} {$a < $i + $span} {incr a} {
                if {[info exists free($a,$b)]} {
                    set area [expr {$area + $free($a,$b)}]
                }
                if {[info exists used($a,$b)]} {
                    set cell_area [expr {$cell_area + $used($a,$b)}]
                }
            }
        }
        if {$area < 0.5 * $window * $window} {
            incr skipped
            continue
        }
        lappend results [list [expr {$cell_area / $area}] [expr {$x0 + $i * $step}] [expr {$y0 + $j * $step}] \
            $cell_area $area]
    }
}
if {[llength $results] == 0} {
    error "local_density: no window with enough free area"
}
set results [lsort -real -decreasing -index 0 $results]
puts [format "local_density: %s, %d cells, %d windows of %.1f um at %.1f um steps (%d mostly blocked, skipped)" \
    [file tail $::env(DENSITY_DB)] $cells [llength $results] $window $step $skipped]
puts "density    x (um)    y (um)   cells (um2)   free (um2)"
foreach entry [lrange $results 0 9] {
    lassign $entry density x y cell_area area
    puts [format "%7.3f %9.1f %9.1f %13.1f %12.1f" $density $x $y $cell_area $area]
}
set worst [lindex $results 0 0]
if {$worst > $limit} {
    puts [format "local_density: FAIL, densest window %.3f above the limit %.3f" $worst $limit]
    exit 1
}
puts [format "local_density: PASS, densest window %.3f within the limit %.3f" $worst $limit]
