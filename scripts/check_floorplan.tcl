# Holds the placed design and the flow's settings to the floorplan and scan targets
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] utilization.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "check_floorplan FAIL $message"
    incr failures
}

proc microns {value} {
    global units
    return [expr {$value / double($units)}]
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Flow settings: layers up to M7, and the floorplan and scan numbers this script holds the layout to
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $range -] low high
    if {![regexp {^M([1-7])$} $low] || ![regexp {^M([1-7])$} $high]} {
        fail "$name is $range, outside M1..M7"
    }
}

# Floorplan database: the frozen outline
if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
    error "check_floorplan: set FLOORPLAN_DB to the floorplan stage's database"
}
if {![info exists ::env(PLACED_DB)] || ![file exists $::env(PLACED_DB)]} {
    error "check_floorplan: set PLACED_DB to the placed database"
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set mid_x [expr {($core_x1 + $core_x2) / 2}]
set mid_y [expr {($core_y1 + $core_y2) / 2}]
set floorplan_utilization [core_utilization $block]
if {abs($floorplan_utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%%, target %.0f%% +-%.1f point" [expr {100 * $floorplan_utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}
if {abs(($die_x2 - $die_x1) - $die_size_x) > 1e-6 || abs(($die_y2 - $die_y1) - $die_size_y) > 1e-6} {
    fail [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" [expr {$die_x2 - $die_x1}] \
        [expr {$die_y2 - $die_y1}] $die_size_x $die_size_y]
}
if {$die_size_x * $die_size_y > 70600.0} {
    fail [format "frozen outline %.1f um2, more than 70,600 um2" [expr {$die_size_x * $die_size_y}]]
}
set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
if {abs($aspect - $aspect_ratio) > 0.02} {
    fail [format "die aspect ratio %.3f, target %.1f" $aspect $aspect_ratio]
}
set quadrants [dict create]
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    set right [expr {$x2 > $mid_x + 0.01}]
    set lower [expr {$y1 < $mid_y - 0.01}]
    dict incr quadrants "$right$lower"
}
if {[dict exists $quadrants 11]} {
    fail "[dict get $quadrants 11] rows lie in the notch"
}
foreach quadrant {00 01 10} {
    if {![dict exists $quadrants $quadrant]} {
        fail "no rows in quadrant $quadrant of the L"
    }
}
odb::dbDatabase_destroy $floorplan_db

# Placed database
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Macros: orientation, regions, channels on the pin side, keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 14} {
    fail "[llength $macros] macros, expected 14"
}
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_um [$blockage getBBox]]
    } else {
        lappend hard [box_um [$blockage getBBox]]
    }
}
proc covers {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 + 0.001 && $by1 <= $y1 + 0.001 && $bx2 >= $x2 - 0.001 && $by2 >= $y2 - 0.001} {
            return 1
        }
    }
    return 0
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 0.001 && $bx1 < $ax2 - 0.001 && $ay1 < $by2 - 0.001 && $by1 < $ay2 - 0.001}]
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {$orient ni {R0 MY}} {
        fail "$name has orientation $orient, only R0 and MY keep the pins (west, M4) toward the logic"
    }
    if {$x1 < $core_x1 - 0.001 || $y1 < $core_y1 - 0.001 || $x2 > $core_x2 + 0.001 || $y2 > $core_y2 + 0.001} {
        fail "$name lies outside the core"
    }
    if {$x2 > $mid_x + 0.001 && $y1 < $mid_y - 0.001} {
        fail "$name reaches into the notch"
    }
    if {![covers $hard [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]} {
        fail "$name has no hard keep-out of $macro_halo um"
    }
    if {$orient eq "MY"} {
        set channel [list $x2 $y1 [expr {$x2 + $pin_channel}] $y2]
    } else {
        set channel [list [expr {$x1 - $pin_channel}] $y1 $x1 $y2]
    }
    if {![covers $soft {*}$channel]} {
        fail "$name has no soft blockage over its pin channel"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $channel [box_um [$other getBBox]]]} {
            fail "[$other getName] sits in the pin channel of $name"
        }
        if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    # A macro's origin is raised onto the 48 nm M4 track grid, so it may stand up to one grid step above its edge
    switch -glob $name {
        *u_window1* {
            if {$y1 < $core_y1 - 0.001 || $y1 > $core_y1 + 0.048 || $x2 > $mid_x} {
                fail "$name is not on the bottom edge of the SW arm"
            }
        }
        *u_window0* {
            if {$y1 < $mid_y - 0.001 || $y1 > $mid_y + 0.048 || $x1 < $mid_x} {
                fail "$name is not on the notch's horizontal edge in the NE arm"
            }
        }
        *u_fft_store* - *u_bins_store* {
            if {$x1 > $core_x1 + 2 * ($x2 - $x1) + 2 * $pin_channel || $y2 < $mid_y} {
                fail "$name is not by the left edge at the elbow"
            }
        }
        *u_history* {
            if {$x1 < $mid_x || $y1 < $mid_y - 0.001} {
                fail "$name is not in the NE arm"
            }
        }
        default {
            if {[[$inst getMaster] getName] eq "fakeram7_128x64" && ($x2 > $mid_x || $y2 > $mid_y)} {
                fail "$name, the delay line, is not in the SW arm"
            }
        }
    }
}
# Keep-outs hold only once the cells are legal, which shows as cells on the site grid
set row_origin [[lindex [$block getRows] 0] getOrigin]
set site [[lindex [$block getRows] 0] getSite]
set on_grid 0
set movable 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr movable
        lassign [$inst getLocation] x y
        if {($x - [lindex $row_origin 0]) % [$site getWidth] == 0 && ($y - [lindex $row_origin 1]) % [$site getHeight] == 0} {
            incr on_grid
        }
    }
}
set legal [expr {$movable > 0 && $on_grid == $movable}]
set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x1 y1 x2 y2
        if {[overlaps $box [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]]} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells inside a macro keep-out"
}

# Pins: edge and layer by interface
set die_notch_x [expr {$mid_x + $pin_margin}]
set die_notch_y [expr {$mid_y - $pin_margin}]
proc pin_edge {x1 y1 x2 y2} {
    global die_x1 die_y1 die_x2 die_y2 die_notch_x die_notch_y
    if {abs($x1 - $die_x1) < 0.001} { return left }
    if {abs($y2 - $die_y2) < 0.001} { return top }
    if {abs($x2 - $die_x2) < 0.001} { return right }
    if {abs($y1 - $die_y1) < 0.001} { return bottom }
    if {abs($x2 - $die_notch_x) < 0.001 && $y2 <= $die_notch_y + 0.001} { return notch_vertical }
    if {abs($y1 - $die_notch_y) < 0.001 && $x1 >= $die_notch_x - 0.001} { return notch_horizontal }
    return inside
}
set rules {
    {sample_* clk_dfe} {notch_vertical}
    {timing_* report_* clk_core_out} {top}
    {ring_* rst_* clk_ring} {left}
    {clk_pll clk_scan} {notch_horizontal}
    {scan_*} {left bottom}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![regexp {^M([1-7])$} $layer]} {
                fail "port $name has a pin on $layer"
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set edge [pin_edge {*}[box_um $box]]
            set expected {}
            foreach {patterns edges} $rules {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set expected $edges
                    }
                }
            }
            if {$expected ne {} && $edge ni $expected} {
                fail "port $name is on the $edge edge, expected $expected"
            }
            if {$edge in {left notch_vertical right} && $layer ne "M4" || $edge in {top bottom notch_horizontal} && $layer ne "M5"} {
                fail "port $name is on $layer at the $edge edge"
            }
            if {$name in {clk_pll clk_scan} && [lindex [box_um $box] 0] - $die_notch_x > 20} {
                fail "port $name is more than 20 um from the inner corner"
            }
        }
    }
}

# Supply wiring: M1, M2, M5, M6 and M7 only, with M7 carrying the block's supply pins
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {M1 M2 M5 M6 M7}} {
                fail "supply [$net getName] has a wire on $layer"
                break
            }
        }
    }
}

# Scan chains: from each scan_in through SI and QN (buffers allowed) to its scan_out
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {INV} $master] || [string match ICG* $master]} {
            set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
        } else {
            return $driver
        }
    }
    return NULL
}
proc chain_clock {inst} {
    set root [driver_through_buffers [[$inst findITerm CLK] getNet]]
    if {[string match *dbITerm* $root]} {
        return "[[$root getInst] getName]/[[$root getMTerm] getName]"
    }
    return [$root getName]
}

set scan_flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "DFFHQNx1_ASAP7_75t_L" && ![string match *dbNet* [driver_through_buffers [[$inst findITerm CLK] getNet]]]} {
        fail "[$inst getName] is a plain flop on a scan clock"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        set se_net [[$inst findITerm SE] getNet]
        if {$se_net eq "NULL" || [driver_through_buffers $se_net] ne $scan_enable} {
            fail "[$inst getName]/SE does not come from scan_en"
        }
    }
}
set chained 0
set chains 0
for {set index 0} {$index < 64} {incr index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL"} {
        break
    }
    set net [$start getNet]
    set roots {}
    set last NULL
    set length 0
    while {1} {
        if {$net eq "NULL"} {
            fail "chain $index is open after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
            break
        }
        set next {}
        set out_port 0
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set out_port 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$out_port} {
            break
        }
        if {[llength $next] != 1} {
            fail "chain $index branches or ends after $length flops"
            break
        }
        set last [lindex $next 0]
        incr length
        lappend roots [chain_clock $last]
        set net [[$last findITerm QN] getNet]
        if {$length > 100000} {
            fail "chain $index loops"
            break
        }
    }
    incr chains
    incr chained $length
    if {[llength [lsort -unique $roots]] > 1} {
        fail "chain $index spans clock domains [lsort -unique $roots]"
    }
    if {$last ne "NULL" && [regexp -nocase {stage1|sync1|_meta} [$last getName]]} {
        fail "chain $index ends on the synchronizer first stage [$last getName]"
    }
}
if {$chains != $scan_chains} {
    fail "$chains chains, expected $scan_chains"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
}

puts [format "check_floorplan: utilization %.4f, aspect %.3f, %d macros, %d chains of %d flops, keep-outs %s, %d failures" \
    $floorplan_utilization $aspect [llength $macros] $chains $chained [expr {$legal ? "checked" : "not checked before legalization"}] $failures]
if {$failures > 0} {
    exit 1
}
