# Global placement, timing driven against n30, and scan stitching by location
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir gpl]
set_thread_count $threads

read_libs
read_db $build_dir/pdn/pdn.odb

# The scan enable stays free in the flow, so that shift paths are seen as well.
set ::scan_enable_free 1
read_constraints n30
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Ring domain
# Left to itself the placer stretched the ring node's delay line from the ring pins on the left edge to the
# register file at the inner corner, 200 um, and one clk_ring leaf then spanned 146 um. The clk_ring registers and
# the logic fed only by them and the ring pins are kept together by those pins. The ring clock's scan mux stays
# free: at the ring pins it drew the generator's scan_mode inverter 80 um away, and the slew of that static net
# (520 ps) then entered the rate mux's delay at SS.
proc sequential {inst} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

set ring_root [[[$block findInst u_clock_gen.u_ring_mux_out_nand] findITerm Y] getNet]
set ring_insts [dict create]
foreach inst [$block getInsts] {
    if {[sequential $inst] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL" && \
            [clock_root $inst] eq $ring_root} {
        dict set ring_insts [$inst getName] $inst
    }
}
set ring_registers [dict size $ring_insts]
if {$ring_registers == 0} {
    error "global_place: no register on clk_ring"
}
set ring_ports {}
foreach bterm [$block getBTerms] {
    if {[string match ring_* [$bterm getName]]} {
        lappend ring_ports [$bterm getName]
    }
}

# Logic whose every input comes from ring registers, ring pins or other such logic: the forward cone of those,
# swept until nothing changes
set cone [dict create]
set front {}
dict for {name inst} $ring_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
}
foreach name $ring_ports {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
        lappend front $net
    }
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cone [$inst getName]] || [sequential $inst] || \
                    [[$inst getMaster] isBlock]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
set candidates [dict values $cone]
set changed 1
while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
        set inputs 0
        set inside 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            incr inputs
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                if {![dict exists $ring_insts [[$driver getInst] getName]]} {
                    set inside 0
                    break
                }
            } elseif {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ni $ring_ports} {
                set inside 0
                break
            }
        }
        if {$inside && $inputs > 0} {
            dict set ring_insts [$inst getName] $inst
            set changed 1
        } else {
            lappend remaining $inst
        }
    }
    set candidates $remaining
}

# Seeded cells
# A placement region would keep a group of cells in place, but the placer's region mode counts every macro halo and
# pin channel against the region's free area and diverged (GPL-0304). Such groups are instead laid out row by row
# in data-flow order at 40% density, held fixed while the rest is placed, and released for legalization.
set seed_density 0.4

proc cell_area {cells} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    dict for {name inst} $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
    return $area
}

# Cell names by their distance in cells from the given ports, unreached cells last
proc data_flow_order {cells ports} {
    set block [ord::get_db_block]
    set rank [dict create]
    set front {}
    foreach name $ports {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            lappend front $net
        }
    }
    set depth 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {![$iterm isInputSignal] || ![dict exists $cells $name] || [dict exists $rank $name]} {
                    continue
                }
                dict set rank $name $depth
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
        incr depth
    }
    set keyed [lmap name [dict keys $cells] {
        list [expr {[dict exists $rank $name] ? [dict get $rank $name] : $depth}] $name
    }]
    return [lmap entry [lsort -index 1 [lsort -integer -index 0 [lsort -index 1 $keyed]]] {lindex $entry 1}]
}

# Lays the cells out in rows from (left, bottom) within the given width, skipping fixed cells; returns the top row
proc seed_cells {cells order left bottom width density} {
    global site_width row_height
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round($site_width * $units)}]
    set row [expr {round($row_height * $units)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$box xMax] > $left && [$box xMin] < $left + $width && [$box yMax] > $bottom} {
                lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set rows [dict create]
    foreach db_row [$block getRows] {
        set box [$db_row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$db_row getOrient]]
    }
    set y [expr {[$core yMin] + int(ceil(($bottom - [$core yMin]) / double($row))) * $row}]
    set x $left
    foreach name $order {
        set inst [dict get $cells $name]
        set cell_width [[$inst getMaster] getWidth]
        set slot [expr {int(ceil($cell_width / $density / $site)) * $site}]
        while 1 {
            if {$x + $cell_width > $left + $width} {
                set x $left
                incr y $row
            }
            if {$y >= [$core yMax]} {
                error "global_place: no room for $name above [expr {$bottom / double($units)}] um"
            }
            set orient ""
            if {[dict exists $rows $y]} {
                foreach span [dict get $rows $y] {
                    lassign $span x1 x2 row_orient
                    if {$x >= $x1 && $x + $cell_width <= $x2} {
                        set orient $row_orient
                    }
                }
            }
            if {$orient eq ""} {
                set x [expr {$left + $width}]
                continue
            }
            set blocked 0
            foreach box $fixed {
                lassign $box x1 y1 x2 y2
                if {$x < $x2 && $x + $cell_width > $x1 && $y < $y2 && $y + $row > $y1} {
                    set blocked 1
                    set x $x2
                    break
                }
            }
            if {!$blocked} {
                break
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x $slot
    }
    return $y
}

proc pin_box {name} {
    return [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

# Ring cells from the ring pins' centre, above the window 1 row
set pin_low 1e30
set pin_high -1e30
foreach name $ring_ports {
    set pin_low [expr {min($pin_low, [[pin_box $name] yMin])}]
    set pin_high [expr {max($pin_high, [[pin_box $name] yMax])}]
}
set ring_area [cell_area $ring_insts]
set side [expr {round(sqrt($ring_area / $seed_density) * $units)}]
set window_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_window1* [$inst getName]]} {
        set window_top [expr {max($window_top, [[$inst getBBox] yMax] + round($macro_halo * $units))}]
    }
}
set ring_left [[$block getCoreArea] xMin]
set ring_bottom [expr {max($window_top, ($pin_low + $pin_high - $side) / 2)}]
set top [seed_cells $ring_insts [data_flow_order $ring_insts $ring_ports] $ring_left $ring_bottom $side $seed_density]
puts [format "global_place: %d ring cells (%d registers, %.1f um2) in %.1f um from %.1f %.1f um, top row %.1f um" \
    [dict size $ring_insts] $ring_registers $ring_area [expr {$side / double($units)}] \
    [expr {$ring_left / double($units)}] [expr {$ring_bottom / double($units)}] [expr {$top / double($units)}]]

# The seeded block is closed to every other cell while they are placed. Left open, the placer filled the 60% that
# the seed leaves free to its own density, and with the ring clock's leaf buffers and repair's buffers the window
# at the ring pins reached about 85% of its free area against 53% for the design: the detailed router then left
# some 340 spacing and short markers there at its tenth pass. The blockage is removed before the seeded cells are
# released, so that legalization, the clock tree and repair still use the room that the seed leaves.
set ring_blockage [odb::dbBlockage_create $block $ring_left $ring_bottom [expr {$ring_left + $side}] \
    [expr {$top + round($row_height * $units)}]]

# Clock generator at clk_pll
# Left free, the generator was once placed 65 um from clk_pll, which put that wire ahead of the divider and both
# rate mux legs. Its own cells, without the ring and clk_dfe scan muxes, start in the first row above the pin.
set generator [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clock_gen.* $name] && ![string match u_clock_gen.u_ring_mux_* $name] && \
            ![string match u_clock_gen.u_dfe_mux_* $name]} {
        dict set generator $name $inst
    }
}
set generator_area [cell_area $generator]
set side [expr {round(sqrt($generator_area / $seed_density) * $units)}]
set pll_box [pin_box clk_pll]
set generator_left [expr {([$pll_box xMin] + [$pll_box xMax]) / 2 - $side / 2}]
set top [seed_cells $generator [data_flow_order $generator {clk_pll clk_scan}] $generator_left [$pll_box yMax] \
    $side $seed_density]
puts [format "global_place: %d clock generator cells (%.1f um2) in %.1f um from %.1f um, top row %.1f um" \
    [dict size $generator] $generator_area [expr {$side / double($units)}] \
    [expr {$generator_left / double($units)}] [expr {$top / double($units)}]]

# One timing-driven pass, at 64% overflow. Each pass rebuffers every net, about 15 minutes at 130,000 cells.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
    -timing_driven_net_reweight_overflow {64}

odb::dbBlockage_destroy $ring_blockage
dict for {name inst} [dict merge $ring_insts $generator] {
    $inst setPlacementStatus PLACED
}
# The ring cells carry the property seed_ring, so that the placement stage can hold them through its wirelength
# optimization.
dict for {name inst} $ring_insts {
    odb::dbBoolProperty_create $inst seed_ring 1
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage must never end a chain, where the tester would sample it
proc first_stage {inst} {
    return [regexp -nocase {stage1|sync1|_meta} [$inst getName]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [[clock_root $inst] getName] $inst
    }
}

# Chains per domain in proportion to its flops, at least one each
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}
set order [lsort -decreasing -command {apply {{a b} {expr {[lindex $a 1] - [lindex $b 1]}}}} \
    [lmap root [dict keys $domains] {list $root [llength [dict get $domains $root]]}]]
if {[llength $order] > $scan_chains} {
    error "scan: [llength $order] clock domains for $scan_chains chains"
}
set counts [dict create]
set left $scan_chains
foreach entry [lreverse $order] {
    lassign $entry root size
    if {$root eq [lindex $order 0 0]} {
        continue
    }
    set share [expr {max(1, int(round(double($scan_chains) * $size / $total)))}]
    dict set counts $root $share
    incr left -$share
}
dict set counts [lindex $order 0 0] $left

# Each domain's flops in bands of equal count from bottom to top, each band one chain, snaking in x
set chains {}
foreach entry $order {
    set root [lindex $entry 0]
    set flops [lsort -command {apply {{a b} {expr {[lindex [center $a] 1] - [lindex [center $b] 1]}}}} \
        [dict get $domains $root]]
    set bands [dict get $counts $root]
    set size [llength $flops]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $size / $bands}]
        set last [expr {($band + 1) * $size / $bands - 1}]
        set members [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} \
            [lrange $flops $first $last]]
        if {$band % 2 == 1} {
            set members [lreverse $members]
        }
        if {[first_stage [lindex $members end]]} {
            set pick [llength $members]
            while {[incr pick -1] >= 0 && [first_stage [lindex $members $pick]]} {}
            if {$pick < 0} {
                error "scan: a chain of $root holds only synchronizer first stages"
            }
            set members [concat [lreplace $members $pick $pick] [list [lindex $members $pick]]]
        }
        lappend chains [list $root $members]
    }
}

# Stitch: scan_en to every SE, scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set enable [port_net scan_en]
set index 0
set handle [open $out/scan_chains.rpt w]
foreach chain $chains {
    lassign $chain root members
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tie [$bterm getNet]
    if {$tie ne "NULL"} {
        $bterm disconnect
        if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
    }
    $bterm connect $previous
    puts $handle [format "chain %2d domain %s length %d first %s last %s" $index $root [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
}
close $handle

global_connect

write_db $out/gpl.odb
