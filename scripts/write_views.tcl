# Hand-off views from the routed database: abstract and netlist, parasitics, or one timing model
# Environment: VIEWS_STEP (abstract, parasitics or model), VIEWS_DB, VIEWS_DIR; VIEWS_MODE and VIEWS_CORNER for model
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {VIEWS_STEP VIEWS_DB VIEWS_DIR} {
    if {![info exists ::env($name)]} {
        error "write_views: set $name"
    }
}
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
file mkdir $out
set_thread_count $threads

# Rectangles {x0 y0 x1 y1} less one rectangle
proc subtract_rect {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend pieces $rect
            continue
        }
        set low [expr {max($y0, $cy0)}]
        set high [expr {min($y1, $cy1)}]
        if {$cy0 > $y0} {
            lappend pieces [list $x0 $y0 $x1 $cy0]
        }
        if {$cy1 < $y1} {
            lappend pieces [list $x0 $cy1 $x1 $y1]
        }
        if {$cx0 > $x0} {
            lappend pieces [list $x0 $low $cx0 $high]
        }
        if {$cx1 < $x1} {
            lappend pieces [list $cx1 $low $x1 $high]
        }
    }
    return $pieces
}

proc microns {value} {
    global units
    format %.3f [expr {double($value) / $units}]
}

proc lef_rect {rect} {
    join [lmap value $rect { microns $value }] " "
}

# The block's outline: the die less the notch, which the floorplan fills with an obstruction on every layer up to M9
proc outline_rects {block} {
    set die [$block getDieArea]
    set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M9"} {
            set rects [subtract_rect $rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $rects
}

if {$step eq "abstract"} {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [outline_rects $block]

    # Pins, with their shapes by layer for the obstruction cut-outs
    set pins {}
    set cuts [dict create]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set name [$bterm getName]
        set use [$bterm getSigType]
        set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict lappend shapes $layer $rect
                set space [[$box getTechLayer] getSpacing]
                dict lappend cuts $layer [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
            }
        }
        lappend pins [list $name $direction $use $shapes]
    }

    # Obstructions on M1 to M7 over the L, cut back around each pin by the layer's spacing. M8 and M9 stay
    # free for the SoC's grid, and the notch stays free on every layer.
    set handle [open $out/wetzlar_otas.lef w]
    puts $handle "# WETZLAR-OTAS abstract, written by scripts/write_views.tcl from the routed database"
    puts $handle "VERSION 5.8 ;"
    puts $handle "BUSBITCHARS \"\[\]\" ;"
    puts $handle "DIVIDERCHAR \"/\" ;"
    puts $handle ""
    puts $handle "MACRO $top"
    puts $handle "  CLASS BLOCK ;"
    puts $handle "  ORIGIN 0 0 ;"
    puts $handle "  FOREIGN $top 0 0 ;"
    puts $handle "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
    foreach pin $pins {
        lassign $pin name direction use shapes
        puts $handle "  PIN $name"
        puts $handle "    DIRECTION $direction ;"
        puts $handle "    USE $use ;"
        puts $handle "    PORT"
        dict for {layer rects} $shapes {
            puts $handle "      LAYER $layer ;"
            foreach rect $rects {
                puts $handle "        RECT [lef_rect $rect] ;"
            }
        }
        puts $handle "    END"
        puts $handle "  END $name"
    }
    puts $handle "  OBS"
    foreach level {1 2 3 4 5 6 7} {
        set layer [$tech findRoutingLayer $level]
        set name [$layer getName]
        set rects $outline
        if {[dict exists $cuts $name]} {
            foreach cut [dict get $cuts $name] {
                set rects [subtract_rect $rects $cut]
            }
        }
        puts $handle "    LAYER $name ;"
        foreach rect [lsort -command {apply {{a b} {
            expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}
        }}} $rects] {
            puts $handle "      RECT [lef_rect $rect] ;"
        }
    }
    puts $handle "  END"
    puts $handle "END $top"
    puts $handle ""
    puts $handle "END LIBRARY"
    close $handle

    write_verilog $out/wetzlar_otas.v
    write_verilog -include_pwr_gnd $out/wetzlar_otas_pg.v
    exit
}

# Parasitics with the kit's extraction rules, as the final stage extracts them. The rules hold a single
# process corner, so the one extraction serves SS, TT and FF alike.
if {$step eq "parasitics"} {
    read_db $::env(VIEWS_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/wetzlar_otas_SS.spef
    foreach corner {TT FF} {
        file copy -force $out/wetzlar_otas_SS.spef $out/wetzlar_otas_$corner.spef
    }
    exit
}

if {$step ne "model"} {
    error "write_views: unknown step $step"
}

# Timing model of one mode at one corner, with only that corner's libraries loaded
foreach name {VIEWS_MODE VIEWS_CORNER} {
    if {![info exists ::env($name)]} {
        error "write_views: set $name"
    }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(VIEWS_DB)
read_spef $out/wetzlar_otas_$corner.spef

# write_timing_model makes arcs only to clocks whose pins are ports. A divide-by-1 clock made from a port clock
# (clk_core in n30) is folded into its master, which then reaches the same registers through the rate mux.
# A clock on an output port (clk_core_out) is left out, because the model would relate arcs to an output.
set port_clocks {}
set aliases [dict create]
set dropped {}
set forwarded {}
set lines {}
set handle [open $out/wetzlar_otas_${mode}_$corner.sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports } $line -> name]} {
        lappend port_clocks $name
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock (\S+) -divide_by (\S+) (.*)$} $line \
            -> name master divide rest]} {
        set root [expr {[dict exists $aliases $master] ? [dict get $aliases $master] : $master}]
        if {[regexp {^\[get_ports \{(\S+)\}\]$} $rest -> port]} {
            lappend dropped $name
            lappend forwarded $port
            continue
        }
        if {$divide == 1 && ![string match *-invert* $rest] && $root in $port_clocks} {
            dict set aliases $name $root
            continue
        }
    }
    lappend lines $line
}
close $handle
set model_sdc $out/model/wetzlar_otas_${mode}_$corner.sdc
file mkdir [file dirname $model_sdc]
set handle [open $model_sdc w]
foreach line $lines {
    set keep 1
    foreach name $dropped {
        if {[string first "\[get_clocks {$name}\]" $line] >= 0} {
            set keep 0
        }
    }
    dict for {name root} $aliases {
        if {[string match "set_clock_uncertainty * \\\[get_clocks {$name}\\\]" $line]} {
            set keep 0
        }
        set line [string map [list "\[get_clocks {$name}\]" "\[get_clocks {$root}\]" "-clock $name " "-clock $root "] $line]
    }
    if {$keep} {
        puts $handle $line
    }
}
close $handle
puts "write_views: clocks folded [dict get $aliases], left out $dropped"

# The clock ports lose their driving cell, because write_timing_model would count its delay into every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $model_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name wetzlar_otas_${mode}_$corner -cell_name $top $out/wetzlar_otas_${mode}_$corner.lib

# Index of the brace that closes the group opened by the first brace at or after start
proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return $index
            }
        }
    }
    error "write_views: unbalanced group in the timing model"
}

proc subgroup {group name} {
    set start [string first "$name\(" $group]
    if {$start < 0} {
        error "write_views: no $name in a timing group of the model"
    }
    return "        [string range $group $start [group_end $group $start]]\n"
}

# write_timing_model gives a forwarded clock a rising_edge and a falling_edge arc, each with both output edges,
# and only the rise of the first and the fall of the second are real (the other halves hold arrivals that were
# never found). The pin gets the positive-unate arc that a forwarded clock is, built from those two halves,
# so that the SoC's timer can carry clk_pll through it.
set lib_file $out/wetzlar_otas_${mode}_$corner.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
foreach port $forwarded {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        continue
    }
    set finish [group_end $text $start]
    set pin [string range $text $start $finish]
    set arcs [dict create]
    set position 0
    while {[set found [string first "timing()" $pin $position]] >= 0} {
        set close [group_end $pin $found]
        set group [string range $pin $found $close]
        if {[regexp {timing_type : (rising_edge|falling_edge);} $group -> type]} {
            dict set arcs $type $group
        }
        set position [expr {$close + 1}]
    }
    if {[dict size $arcs] != 2} {
        continue
    }
    regexp {related_pin : "([^"]+)";} [dict get $arcs rising_edge] -> related
    set arc "      timing() \{\n        related_pin : \"$related\";\n        timing_sense : positive_unate;\n"
    append arc "        timing_type : combinational;\n"
    append arc [subgroup [dict get $arcs rising_edge] cell_rise] [subgroup [dict get $arcs rising_edge] rise_transition]
    append arc [subgroup [dict get $arcs falling_edge] cell_fall] [subgroup [dict get $arcs falling_edge] fall_transition]
    append arc "      \}\n    \}"
    set header [string range $pin 0 [expr {[string first "timing()" $pin] - 1}]]
    set text [string replace $text $start $finish "[string trimright $header " "]$arc"]
    puts "write_views: $port written as one positive-unate arc from $related"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle

# Provenance line ahead of the library group
set handle [open $lib_file]
set text [read $handle]
close $handle
set handle [open $lib_file w]
puts $handle "/* WETZLAR-OTAS timing model, mode $mode at $corner, written by scripts/write_views.tcl (write_timing_model)\n\
   from the routed database. Arcs through the SRAMs rest on their typical-only views and are estimates. */"
puts -nonewline $handle $text
close $handle
