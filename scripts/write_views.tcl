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
set generated [dict create]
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
        dict set generated $name [list $master $divide [string match *-invert* $rest]]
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

# Port delays, loads, derates and uncertainty are no part of an arc. The clock ports lose their driving cell,
# because the model would count its delay into every arc.
set skipped {set_input_delay set_output_delay set_load set_timing_derate set_clock_uncertainty}
foreach command $skipped {
    rename $command skipped_$command
    proc $command {args} {}
}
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
foreach command $skipped {
    rename $command {}
    rename skipped_$command $command
}

set lib_file $out/wetzlar_otas_${mode}_$corner.lib
write_timing_model -library_name wetzlar_otas_${mode}_$corner -cell_name $top $lib_file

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

# Start and end of a pin's group
proc pin_span {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        error "write_views: no pin $name in the timing model"
    }
    return [list $start [group_end $text $start]]
}

# The timing groups of a pin's group, each as {start end text}, offsets within the pin
proc timing_groups {pin} {
    set groups {}
    set position 0
    while {[set found [string first "timing()" $pin $position]] >= 0} {
        set close [group_end $pin $found]
        lappend groups [list $found $close [string range $pin $found $close]]
        set position [expr {$close + 1}]
    }
    return $groups
}

proc in_ps {seconds} {
    expr {$seconds * 1e12}
}

# Every clock of the model stands for an edge of a port clock. A divide-by-1 clock keeps the edge, or takes the
# other one when inverted, and a divided clock comes from the rising edge that its divider counts.
proc root_edge {clock edge} {
    global port_clocks generated
    if {$clock in $port_clocks} {
        return [list $clock $edge]
    }
    if {![dict exists $generated $clock]} {
        return {}
    }
    lassign [dict get $generated $clock] master divide invert
    if {$divide != 1} {
        set edge rise
    } elseif {$invert} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    return [root_edge $master $edge]
}

proc path_clock_edge {path} {
    if {[regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
        return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
    }
    return {}
}

sta::update_generated_clks
set edge_times [dict create]
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set edge_times [get_name $clock] [dict create rise $rise fall $fall]
}

set handle [open $lib_file]
set text [read $handle]
close $handle

# Clock-to-output arcs, late and early, replace the late-only arcs of write_timing_model and reach the outputs of
# divided clocks too. Each table is the flat arrival at the port's own load plus the change of the port driver's
# delay with load, which write_timing_model's table of the same port gives. A port that this mode's model leaves
# without a table takes that change from VIEWS_SHAPES, the n30 model at the same corner.
proc at_load {index numbers load} {
    set segment 1
    while {$segment < [llength $index] - 1 && [lindex $index $segment] < $load} {
        incr segment
    }
    set low [lindex $index $segment-1]
    set high [lindex $index $segment]
    set first [lindex $numbers $segment-1]
    return [expr {$first + ([lindex $numbers $segment] - $first) * ($load - $low) / ($high - $low)}]
}

proc table_numbers {body name} {
    set pattern {\([^)]*\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}
    if {![regexp $name$pattern $body -> index numbers]} {
        return {}
    }
    set index [split [string map {" " ""} $index] ,]
    set numbers [split [string map {" " ""} $numbers] ,]
    foreach number $numbers {
        if {![string is double -strict $number] || abs($number) > 1e6} {
            return {}
        }
    }
    return [list $index $numbers]
}

# Delay change and slew over load for each output edge, preferring the arc of the edge's own clock edge, on
# which write_timing_model found a real arrival
proc load_shapes {text port} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        return {}
    }
    set pin [string range $text $start [group_end $text $start]]
    regexp {capacitance : ([0-9.eE+-]+);} $pin -> own
    set shapes [dict create]
    foreach edge {rise fall} {
        set preferred [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
        set candidates {}
        foreach group [timing_groups $pin] {
            set body [lindex $group 2]
            if {[regexp "timing_type : $preferred;" $body]} {
                set candidates [linsert $candidates 0 $body]
            } elseif {[regexp {timing_type : (rising_edge|falling_edge|combinational);} $body]} {
                lappend candidates $body
            }
        }
        foreach body $candidates {
            set delay [table_numbers $body cell_$edge]
            set slew [table_numbers $body ${edge}_transition]
            if {$delay ne {} && $slew ne {}} {
                lassign $delay index numbers
                set base [at_load $index $numbers $own]
                dict set shapes $edge [list $index [lmap number $numbers { expr {$number - $base} }] [lindex $slew 1]]
                break
            }
        }
    }
    return $shapes
}

proc number_list {numbers} {
    join [lmap number $numbers { format %.5f $number }] ,
}

proc table_group {name index numbers} {
    return "        $name\(model_load) \{\n          index_1(\"[number_list $index]\");\n          values(\"[number_list $numbers]\");\n        \}\n"
}

proc output_group {related type sense tables} {
    set group "      timing() \{\n        related_pin : \"$related\";\n"
    if {$sense ne ""} {
        append group "        timing_sense : $sense;\n"
    }
    append group "        timing_type : $type;\n$tables      \}\n"
}

# Delay and slew tables of the output edges that an arc holds, at the given arrivals
proc tables {shapes edges} {
    set tables ""
    foreach edge {rise fall} {
        if {![dict exists $edges $edge]} {
            continue
        }
        if {![dict exists $shapes $edge]} {
            return {}
        }
        lassign [dict get $shapes $edge] index change slew
        append tables [table_group cell_$edge $index [lmap number $change { expr {$number + [dict get $edges $edge]} }]]
        append tables [table_group ${edge}_transition $index $slew]
    }
    return $tables
}

# Flat arrivals at each output's own load, latest and earliest, by port clock and edge
set shape_text ""
if {[info exists ::env(VIEWS_SHAPES)] && $::env(VIEWS_SHAPES) ne ""} {
    set handle [open $::env(VIEWS_SHAPES)]
    set shape_text [read $handle]
    close $handle
}
sta::find_timing
set output_arcs 0
set output_groups [dict create]
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set arcs [dict create]
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set clock_edge [path_clock_edge $path]
                if {$clock_edge eq {}} {
                    continue
                }
                set root [root_edge {*}$clock_edge]
                if {$root eq {}} {
                    error "write_views: $port is reached by [join $clock_edge " "], which no port clock drives"
                }
                set delay [in_ps [expr {[$path arrival] - [dict get $edge_times {*}$clock_edge]}]]
                if {[dict exists $arcs $root $side $edge]} {
                    set held [dict get $arcs $root $side $edge]
                    set delay [expr {$side eq "max" ? max($held, $delay) : min($held, $delay)}]
                }
                dict set arcs $root $side $edge $delay
            }
            $paths finish
        }
    }
    if {[dict size $arcs] == 0} {
        continue
    }

    set shapes [load_shapes $text $port]
    foreach edge {rise fall} {
        if {![dict exists $shapes $edge]} {
            set shapes [load_shapes $shape_text $port]
            break
        }
    }

    # A forwarded clock that follows each edge of its port clock is one positive-unate arc, late and early, so that
    # the SoC's timer carries the clock through it
    set roots [lsort -unique [lmap key [dict keys $arcs] { lindex $key 0 }]]
    set follows [expr {$port in $forwarded && [llength $roots] == 1 && [dict size $arcs] == 2}]
    dict for {source sides} $arcs {
        dict for {side edges} $sides {
            if {[dict keys $edges] ne [lindex $source 1]} {
                set follows 0
            }
        }
    }
    set groups [dict create max "" min ""]
    if {$follows} {
        set root [lindex $roots 0]
        foreach side {max min} {
            set edges [dict create]
            foreach edge {rise fall} {
                dict set edges $edge [dict get $arcs [list $root $edge] $side $edge]
            }
            set tables [tables $shapes $edges]
            if {$tables eq ""} {
                error "write_views: no load table for $port"
            }
            dict append groups $side [output_group $root combinational positive_unate $tables]
            incr output_arcs
        }
    } else {
        dict for {source sides} $arcs {
            lassign $source root root_edge
            foreach side {max min} {
                set tables [tables $shapes [dict get $sides $side]]
                if {$tables eq ""} {
                    error "write_views: no load table for $port"
                }
                dict append groups $side \
                    [output_group $root [expr {$root_edge eq "rise" ? "rising_edge" : "falling_edge"}] "" $tables]
                incr output_arcs
            }
        }
    }

    dict set output_groups $port $groups
}

# Setup and hold at inputs that registers of a divided clock take. write_timing_model relates only port clocks,
# so these are found here from each port clock at time 0, as it finds the others from an unclocked input.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
set roots {}
dict for {name info} $generated {
    set root [root_edge $name rise]
    if {$root ne {} && [lindex $root 0] ni $roots && [llength [all_registers -clock [get_clocks $name]]] > 0} {
        lappend roots [lindex $root 0]
    }
}
set checks [dict create]
foreach launch $roots {
    set_input_delay 0 -clock [get_clocks $launch] $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000000 \
                        -endpoint_path_count 1] {
                    set clock_edge [$end target_clk_edge]
                    if {$clock_edge eq "NULL"} {
                        continue
                    }
                    set target [get_name [$end target_clk]]
                    if {$target in $port_clocks} {
                        continue
                    }
                    set root [root_edge $target [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]]
                    if {[lindex $root 0] ne $launch} {
                        continue
                    }
                    set data [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [$end margin]
                    set value [in_ps [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]]
                    set key [list {*}$root $check $edge]
                    if {![dict exists $checks $name $key] || [dict get $checks $name $key] < $value} {
                        dict set checks $name $key $value
                    }
                }
            }
        }
    }
    unset_input_delay -clock [get_clocks $launch] $inputs
}
set input_arcs 0
dict for {port keys} $checks {
    set arcs [dict create]
    dict for {key value} $keys {
        lassign $key root root_edge check edge
        dict set arcs [list $root $root_edge $check] $edge $value
    }
    set groups ""
    dict for {arc edges} $arcs {
        lassign $arc root root_edge check
        append groups "      timing() \{\n        related_pin : \"$root\";\n"
        append groups "        timing_type : ${check}_[expr {$root_edge eq "rise" ? "rising" : "falling"}];\n"
        dict for {edge value} $edges {
            append groups "        ${edge}_constraint(scalar) \{\n          values(\"[number_list $value]\");\n        \}\n"
        }
        append groups "      \}\n"
        incr input_arcs
    }
    lassign [pin_span $text $port] start finish
    set pin [string trimright [string range $text $start [expr {$finish - 1}]]]
    set text [string replace $text $start $finish "$pin\n$groups    \}"]
}

# Clock insertion of the divided clocks' registers, from the port clock's edge, joins the port's clock tree path
foreach port $port_clocks {
    set rise_latency [dict create]
    dict for {name info} $generated {
        if {[root_edge $name rise] ne [list $port rise]} {
            continue
        }
        foreach pin [all_registers -rise_clock [get_clocks $name] -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            foreach side {max min} {
                set paths [$vertex path_iterator rise $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[path_clock_edge $path] ne [list $name rise]} {
                        continue
                    }
                    set latency [in_ps [expr {[$path arrival] - [dict get $edge_times $name rise]}]]
                    if {![dict exists $rise_latency $side] || ($side eq "max" ? $latency > [dict get $rise_latency $side] \
                            : $latency < [dict get $rise_latency $side])} {
                        dict set rise_latency $side $latency
                    }
                }
                $paths finish
            }
        }
    }
    if {[dict size $rise_latency] == 0} {
        continue
    }
    lassign [pin_span $text $port] start finish
    set pin [string range $text $start $finish]
    foreach group [lreverse [timing_groups $pin]] {
        lassign $group first last body
        if {![regexp {timing_type : (min|max)_clock_tree_path;} $body -> side]} {
            continue
        }
        if {![regexp -indices {cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $body -> span]} {
            error "write_views: no rise insertion in the clock tree path of $port"
        }
        set held [string range $body {*}$span]
        set latency [dict get $rise_latency $side]
        set latency [expr {$side eq "max" ? max($held, $latency) : min($held, $latency)}]
        set body [string replace $body {*}$span [number_list $latency]]
        set pin [string replace $pin $first $last $body]
    }
    set text [string replace $text $start $finish $pin]
    puts "write_views: $port insertion [join [lmap {side value} $rise_latency {format "%s %.3f ps" $side $value}] ", "] \
        through its divided clocks"
}

# The index of the new tables goes after the last template
set start [string last "lu_table_template(" $text]
if {$start < 0} {
    set start [string first "cell (" $text]
    set finish [expr {$start - 1}]
} else {
    set finish [group_end $text $start]
}
set template "\n  lu_table_template(model_load) \{\n    variable_1 : total_output_net_capacitance;\n"
append template "    index_1(\"[number_list {0.72 1.44 2.88 5.76 11.52 23.04 46.08}]\");\n  \}"
set text [string replace $text $finish $finish "[string index $text $finish]$template"]

# The late model, and the early model for the SoC's minimum-delay analysis (read_liberty -min). They differ only
# in the clock-to-output arcs.
foreach {side file} [list max $lib_file min [file rootname $lib_file]_early.lib] {
    set model $text
    dict for {port groups} $output_groups {
        lassign [pin_span $model $port] start finish
        set pin [string range $model $start $finish]
        foreach group [lreverse [timing_groups $pin]] {
            lassign $group first last body
            if {[regexp {timing_type : (rising_edge|falling_edge|combinational);} $body]} {
                set pin [string replace $pin $first [expr {$last + 1}] ""]
            }
        }
        set pin [string trimright [string range $pin 0 end-1]]
        set model [string replace $model $start $finish "$pin\n[dict get $groups $side]    \}"]
    }
    set name wetzlar_otas_${mode}_$corner
    if {$side eq "min"} {
        set model [string map [list "library ($name)" "library (${name}_early)"] $model]
    }
    set handle [open $file w]
    puts $handle "/* WETZLAR-OTAS timing model, mode $mode at $corner, [expr {$side eq "max" ? "late" : "early"}] arcs,\
        written by scripts/write_views.tcl\n   (write_timing_model) from the routed database. Arcs through the\
        SRAMs rest on their typical-only views\n   and are estimates. */"
    puts -nonewline $handle $model
    close $handle
}
puts "write_views: $output_arcs clock-to-output arcs, late and early, $input_arcs checks of divided clocks"
