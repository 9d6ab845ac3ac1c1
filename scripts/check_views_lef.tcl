# Abstract against the routed database: outline, obstructions, and every pin's layer, position and edge
# Environment: VIEWS_DB (routed database), VIEWS_LEF (the abstract)
foreach name {VIEWS_DB VIEWS_LEF} {
    if {![info exists ::env($name)]} {
        error "check_views_lef: set $name"
    }
}
read_db $::env(VIEWS_DB)
read_lef -library $::env(VIEWS_LEF)
set block [ord::get_db_block]
set top [$block getName]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "check_views_lef: no macro $top in $::env(VIEWS_LEF)"
}
set failures 0
proc fail {text} {
    incr ::failures
    puts "check_views_lef: FAIL $text"
}
proc box_rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}
}
proc area {rect} {
    lassign $rect x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}

# Outline: the die less the floorplan's hard placement blockage at a corner of the die
set die [box_rect [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set notch {}
foreach blockage [$block getBlockages] {
    set rect [box_rect [$blockage getBBox]]
    lassign $rect x0 y0 x1 y1
    if {![$blockage isSoft] && ($x0 == $die_x0 || $x1 == $die_x1) && ($y0 == $die_y0 || $y1 == $die_y1)} {
        set notch $rect
    }
}
if {$notch eq ""} {
    error "check_views_lef: no notch blockage at a corner of the die"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
# The L as two rectangles, the notch being at the lower right
if {$notch_x1 != $die_x1 || $notch_y0 != $die_y0} {
    error "check_views_lef: the notch is not at the lower right"
}
set outline [list [list $die_x0 $die_y0 $notch_x0 $notch_y1] [list $die_x0 $notch_y1 $die_x1 $die_y1]]
set outline_area [expr {[area [lindex $outline 0]] + [area [lindex $outline 1]]}]
set microns [$block getDbUnitsPerMicron]
puts [format "check_views_lef: die %.3f x %.3f um, notch %.3f x %.3f um" [expr {($die_x1 - $die_x0) / double($microns)}] \
    [expr {($die_y1 - $die_y0) / double($microns)}] [expr {($notch_x1 - $notch_x0) / double($microns)}] \
    [expr {($notch_y1 - $notch_y0) / double($microns)}]]

lassign [$master getOrigin] origin_x origin_y
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0 || $origin_x != 0 || $origin_y != 0} {
    fail "size [$master getWidth] x [$master getHeight] origin $origin_x $origin_y, die $die"
}

# Edge of the L that a pin shape lies on
proc edge_of {rect} {
    global die_x0 die_y0 die_x1 die_y1 notch_x0 notch_y1
    lassign $rect x0 y0 x1 y1
    set edges {}
    if {$x0 == $die_x0} { lappend edges left }
    if {$x1 == $die_x1 && $y0 >= $notch_y1} { lappend edges right }
    if {$y1 == $die_y1} { lappend edges top }
    if {$y0 == $die_y0 && $x1 <= $notch_x0} { lappend edges bottom }
    if {$x1 == $notch_x0 && $y1 <= $notch_y1} { lappend edges notch_vertical }
    if {$y0 == $notch_y1 && $x0 >= $notch_x0} { lappend edges notch_horizontal }
    if {![llength $edges]} {
        return inside
    }
    join $edges +
}

# Obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [box_rect $box]
}

# Pins: the same names, directions, layers and shapes as the database's
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_rect $box]]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set checked 0
set edges [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_rect $box]]
        }
    }
    set shapes [lsort $shapes]
    if {![dict exists $lef_pins $name]} {
        fail "pin $name missing"
        continue
    }
    lassign [dict get $lef_pins $name] direction use lef_shapes
    dict unset lef_pins $name
    if {$direction ne [$bterm getIoType] || $use ne [$bterm getSigType]} {
        fail "pin $name is $direction $use, the database has [$bterm getIoType] [$bterm getSigType]"
    }
    if {$lef_shapes ne $shapes} {
        fail "pin $name shapes {$lef_shapes}, the database has {$shapes}"
        continue
    }
    foreach shape $shapes {
        set layer [lindex $shape 0]
        set rect [lrange $shape 1 end]
        set edge [edge_of $rect]
        dict incr edges "$layer $edge"
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne "M7"} {
                fail "supply pin $name on $layer"
            }
        } elseif {$edge eq "inside"} {
            fail "pin $name on $layer at {$rect} is on no edge of the L"
        }
        if {[dict exists $obstructions $layer]} {
            foreach obstruction [dict get $obstructions $layer] {
                if {[overlaps $rect $obstruction]} {
                    fail "pin $name on $layer at {$rect} is covered by the obstruction {$obstruction}"
                    break
                }
            }
        }
    }
    incr checked
}
foreach name [dict keys $lef_pins] {
    fail "pin $name is not in the database"
}

# Obstructions: M1 to M7 cover the L except around the pins, and nothing lies in the notch or above M7
set tech [ord::get_db_tech]
set routing {}
foreach level {1 2 3 4 5 6 7} {
    lappend routing [[$tech findRoutingLayer $level] getName]
}
dict for {layer rects} $obstructions {
    if {$layer ni $routing} {
        fail "obstruction on $layer"
    }
}
foreach layer $routing {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
        continue
    }
    set covered 0.0
    foreach rect [dict get $obstructions $layer] {
        if {![inside $rect [lindex $outline 0]] && ![inside $rect [lindex $outline 1]]} {
            fail "obstruction on $layer at {$rect} leaves the L"
        }
        set covered [expr {$covered + [area $rect]}]
    }
    # Room left open: at most each pin on this layer with its spacing all round
    set space [[$tech findLayer $layer] getSpacing]
    set allowed 0.0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    set allowed [expr {$allowed + ([$box getDX] + 2 * $space) * ([$box getDY] + 2 * $space)}]
                }
            }
        }
    }
    set open [expr {$outline_area - $covered}]
    puts [format "check_views_lef: %s open %.3f um2, allowed %.3f um2" $layer [expr {$open / $microns / $microns}] \
        [expr {$allowed / $microns / $microns}]]
    if {$open < 0 || $open > $allowed} {
        fail [format "%s obstructions leave %.3f um2 of the L open, pins allow %.3f um2" $layer \
            [expr {$open / $microns / $microns}] [expr {$allowed / $microns / $microns}]]
    }
}

dict for {key count} $edges {
    puts "check_views_lef: shapes on $key: $count"
}
puts "check_views_lef: $checked pins checked, $failures failures"
if {$failures} {
    exit 1
}
