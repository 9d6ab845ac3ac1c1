# Floorplan: L-shaped outline, tracks, macros, pins and taps
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir floorplan]
set_thread_count $threads

read_lefs
read_libs
read_verilog $build_dir/synth/synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]
set square [expr {pow([$block getDbUnitsPerMicron], 2)}]

# Synthesis buffers
# ABC buffers fanout against a load that it guesses (the set_load of the synthesis script): the netlist of RTL
# 24fb7b7 held 8,878 of them, 649 um2, which put the starting utilization at 54.26% over the frozen L. They are
# taken off here, so that the floorplan starts from the logic alone and placement's repair buffers each net
# against the load it sees. Only ABC's cells carry numbered names (_123_); the kit cells that the RTL instantiates,
# the forwarded clock's buffer among them, keep theirs and stay.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]] && [regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
        lappend synthesis_buffers [$inst getName]
    }
}
set removed 0
if {[llength $synthesis_buffers] > 0} {
    # remove_buffers with an empty or unmatched list would strip every buffer, so each name must match
    set found [get_cells $synthesis_buffers]
    if {[llength $found] != [llength $synthesis_buffers]} {
        error "floorplan: [llength $found] of [llength $synthesis_buffers] synthesis buffers found"
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$found
    set removed [expr {$before - [llength [$block getInsts]]}]
}
set kept 0
foreach name $synthesis_buffers {
    if {[$block findInst $name] ne "NULL"} {
        incr kept
    }
}
if {$removed + $kept != [llength $synthesis_buffers]} {
    error "floorplan: removing [llength $synthesis_buffers] synthesis buffers took $removed cells and kept $kept"
}
puts "floorplan: $removed of [llength $synthesis_buffers] synthesis buffers removed, $kept kept (ports or constants)"

# Cell and macro area, counting each flop as its scan twin
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $square}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq "DFFHQNx1_ASAP7_75t_L"} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline frozen at the RTL freeze, where the L held 53% of cells and macros. Later RTL fixes raise the
# starting utilization over the same L rather than move the edges and pins that the SoC floorplan counts on.
set m $core_margin
set die_width $die_size_x
set die_height $die_size_y
set half_width [expr {round(($die_width - 2 * $m) / 2 / $site_width) * $site_width}]
set half_height [expr {round(($die_height - 2 * $m) / 2 / $row_height) * $row_height}]
if {abs(2 * $half_width + 2 * $m - $die_width) > 1e-6 || abs(2 * $half_height + 2 * $m - $die_height) > 1e-6} {
    error "floorplan: die $die_width x $die_height is off the site and row grid"
}
set core_width [expr {2 * $half_width}]
set core_height [expr {2 * $half_height}]

set core_polygon [list $m $m [expr {$m + $half_width}] $m [expr {$m + $half_width}] [expr {$m + $half_height}] \
    [expr {$m + $core_width}] [expr {$m + $half_height}] [expr {$m + $core_width}] [expr {$m + $core_height}] \
    $m [expr {$m + $core_height}]]

# The notch and the pins stay where the frozen outline put them, pin_margin from the core's inner corner and edges
set notch_x [expr {$m + $half_width + $pin_margin}]
set notch_y [expr {$m + $half_height - $pin_margin}]
set die_polygon [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name

source $platform/openRoad/make_tracks.tcl

# Regions in core coordinates
set core_left $m
set core_bottom $m
set core_right [expr {$m + $core_width}]
set core_top [expr {$m + $core_height}]
set inner_x [expr {$m + $half_width}]
set inner_y [expr {$m + $half_height}]

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc require {insts count what} {
    if {[llength $insts] != $count} {
        error "floorplan: expected $count $what, found [llength $insts]"
    }
}

# The SRAM pins sit at multiples of 48 nm from the macro's origin, offset like the M4 tracks, so the origin is
# raised onto the 48 nm grid. Off that grid no M4 track passes through a pin and detailed routing fails on them.
proc place_at {inst x y orient} {
    set y [expr {ceil(round($y * 1000) / 48.0) * 0.048}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# A row of macros along a horizontal edge. Pins sit on each macro's west edge, so neighbours pair up
# as MY then R0 with their pins facing one channel, and the backs of the pairs abut.
proc place_row {insts x y channel} {
    set index 0
    foreach inst $insts {
        set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$index % 2 == 0} {
            place_at $inst $x $y MY
            set x [expr {$x + $width + $channel}]
        } else {
            place_at $inst $x $y R0
            set x [expr {$x + $width}]
        }
        incr index
    }
    return $x
}

proc row_width {insts channel} {
    set width 0.0
    set index 0
    foreach inst $insts {
        set width [expr {$width + [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$index % 2 == 0} {
            set width [expr {$width + $channel}]
        }
        incr index
    }
    return $width
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set delay_line {}
foreach inst [macros_named *] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend delay_line $inst
    }
}
set window1 [macros_named *u_window1*]
set window0 [macros_named *u_window0*]
set stores [concat [macros_named *u_fft_store*] [macros_named *u_bins_store*]]
set history [macros_named *u_history*]
require $delay_line 1 "delay-line macro"
require $window1 5 "window 1 macros"
require $window0 5 "window 0 macros"
require $stores 2 "FFT and bins stores"
require $history 1 "history macro"

# Capture window 1 along the bottom edge of the SW arm, from the left edge
set window1_end [place_row $window1 $core_left $core_bottom $pin_channel]
if {$window1_end > $inner_x - $macro_halo} {
    error "floorplan: window 1 row ends at $window1_end, beyond the SW arm's right edge $inner_x"
}

# Capture window 0 and the history along the notch's horizontal edge in the NE arm, flush right.
# The space left at the inner corner keeps the clock generator and its pins clear of the row.
set ne_row [concat $window0 $history]
set ne_start [expr {floor(($core_right - [row_width $ne_row $pin_channel]) / $site_width) * $site_width}]
if {$ne_start < $inner_x + 2 * $macro_halo} {
    error "floorplan: the NE row starts at $ne_start and leaves no room at the inner corner $inner_x"
}
place_row $ne_row $ne_start $inner_y $pin_channel

# FFT and bins stores upright by the left edge at the elbow, pins east
set store_height [expr {[[[lindex $stores 0] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
set store_width [expr {[[[lindex $stores 0] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set store_y [snap [expr {min($core_top - $store_height, 0.75 * $core_height + $m - $store_height / 2)}] $row_height]
set x $core_left
foreach store $stores {
    place_at $store $x $store_y MY
    set x [expr {$x + $store_width + $pin_channel}]
}

# Delay line in the middle of the correlator lanes, between the window 1 row and the elbow
set line_master [[lindex $delay_line 0] getMaster]
set line_width [expr {[$line_master getWidth] / double([$block getDbUnitsPerMicron])}]
set line_height [expr {[$line_master getHeight] / double([$block getDbUnitsPerMicron])}]
set window_top [expr {$core_bottom + [[[lindex $window1 0] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
set line_x [snap [expr {$core_left + $half_width / 2 - $line_width / 2}] $site_width]
set line_y [snap [expr {($window_top + $inner_y) / 2 - $line_height / 2}] $row_height]
place_at [lindex $delay_line 0] $line_x $line_y R0

# Halos as hard blockages, pin channels as soft ones
proc blockage {x1 y1 x2 y2 soft} {
    set block [ord::get_db_block]
    set item [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    if {$soft} {
        $item setSoft
    }
    return $item
}
set units [$block getDbUnitsPerMicron]
foreach inst [macros_named *] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($units)}]
    set y1 [expr {[$box yMin] / double($units)}]
    set x2 [expr {[$box xMax] / double($units)}]
    set y2 [expr {[$box yMax] / double($units)}]
    blockage [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}] 0
    if {[$inst getOrient] eq "MY"} {
        blockage $x2 $y1 [expr {$x2 + $pin_channel}] $y2 1
    } else {
        blockage [expr {$x1 - $pin_channel}] $y1 $x1 $y2 1
    }
}

# Pins, spread evenly over a span of one edge, on the tracks and just inside the die
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc place_edge_pins {ports edge from to} {
    global die_width die_height notch_x notch_y
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set pitch [expr {($to - $from) / ($count + 1.0)}]
    if {$pitch < 0.2} {
        error "floorplan: [llength $ports] pins do not fit on the $edge edge between $from and $to"
    }
    set inset 0.048
    set position $from
    foreach port $ports {
        set position [expr {$position + $pitch}]
        switch $edge {
            left {
                set layer M4; set size {0.096 0.024}
                set x $inset; set y [on_track $position]
            }
            notch_vertical {
                set layer M4; set size {0.096 0.024}
                set x [expr {$notch_x - $inset}]; set y [on_track $position]
            }
            top {
                set layer M5; set size {0.024 0.096}
                set x [on_track $position]; set y [expr {$die_height - $inset}]
            }
            notch_horizontal {
                set layer M5; set size {0.024 0.096}
                set x [on_track $position]; set y [expr {$notch_y + $inset}]
            }
            bottom {
                set layer M5; set size {0.024 0.096}
                set x [on_track $position]; set y $inset
            }
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -placed_status
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -unique -dictionary $names]
}

# Sample input and clk_dfe on the notch's vertical edge, the clock in the middle of its samples
set sample_pins [port_names {sample_data* sample_valid}]
set middle [expr {[llength $sample_pins] / 2}]
set sample_pins [linsert $sample_pins $middle clk_dfe]
place_edge_pins $sample_pins notch_vertical [expr {$pin_margin + 1.0}] [expr {$notch_y - 1.0}]

# Report stream and forwarded clock over the NE arm, timing outputs over the elbow, on the top edge
set report_pins [port_names {report_*}]
set middle [expr {[llength $report_pins] / 2}]
set report_pins [linsert $report_pins $middle clk_core_out]
place_edge_pins $report_pins top [expr {$inner_x + 2.0}] [expr {$die_width - $pin_margin - 2.0}]
place_edge_pins [port_names {timing_*}] top [expr {$pin_margin + $store_width * 2 + 2 * $pin_channel}] [expr {$inner_x - 2.0}]

# clk_pll and clk_scan on the notch's horizontal edge beside the inner corner
place_edge_pins {clk_pll clk_scan} notch_horizontal $notch_x [expr {min($inner_x + 10.0, $ne_start - $macro_halo)}]

# Ring, resets, clk_ring and scan on the left edge, between the window 1 row and the stores
set left_pins [concat [port_names {ring_in*}] clk_ring [port_names {ring_out* rst_*}] \
    [port_names {scan_mode scan_en scan_in* scan_out*}]]
set pin_low [expr {$pin_margin + $window_top - $core_bottom + $macro_halo}]
set pin_high [expr {[snap [expr {min($die_height - $pin_margin - $store_height, \
    0.75 * ($die_height - 2 * $pin_margin) + $pin_margin - $store_height / 2)}] $row_height] - $macro_halo}]
place_edge_pins $left_pins left $pin_low $pin_high

# Taps and end caps; the halo keeps rows off the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
set handle [open $out/floorplan.rpt w]
puts $handle "synthesis_buffers_removed $removed kept $kept"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "l_area_um2 %.1f" [expr {0.75 * $core_width * $core_height}]]
puts $handle [format "utilization %.4f" [expr {($cell_area + $macro_area) / (0.75 * $core_width * $core_height)}]]
puts $handle [format "core_bbox_um %.3f %.3f" $core_width $core_height]
puts $handle [format "die_bbox_um %.3f %.3f aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $handle "core_polygon $core_polygon"
puts $handle "die_polygon $die_polygon"
foreach inst [macros_named *] {
    set box [$inst getBBox]
    puts $handle [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
close $handle

write_db $out/floorplan.odb
