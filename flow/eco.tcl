# Timing, slew and skew ECO on the routed database, one mode and one corner a session, in rounds (ECO_ROUND)
# ECO_STEP skew (slow corner, first round): the leaves of the earliest clk_core sinks swap from SLVT to LVT.
# ECO_STEP swap (slow corner): cells on paths that miss setup, and drivers of nets whose slew is near the limit, swap
# from LVT to SLVT. Both flavours have the same footprint, pins and metal, so no wire changes. A slew driver that is
# SLVT already is sized up; it then moves in legalisation and its nets are routed again.
# ECO_STEP hold (fast corner): the endpoints that miss hold by less than the round's trigger are listed.
# ECO_STEP buffer (fast corner): a delay buffer sized to its shortfall goes ahead of each listed endpoint, and the
# design is routed again if anything was inserted or sized up; the file rerouted then asks for another round.
# The whole-design route moves other paths by a few ps (r5c: one hold endpoint from over +5 ps to -1.5 ps, and a
# slew driver that was swapped to SLVT went from under 300 ps to 343 ps), so each round after the first extracts
# the routed wires again and acts only where a path is within a small trigger of its limit, fixing it to the first
# round's margin.
# ECO_STEP extract: the wires of the last route to the round's SPEF, in a session of its own that writes no database.
# Corners are loaded one at a time, because with both loaded the fast corner gets the slow latency up to the clock
# divider and sees hold misses that sign-off does not.
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir eco]
set_thread_count $threads
set step $::env(ECO_STEP)
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)

suppress_message STA 1212
foreach lib $slow_libs {
    if {$step in {extract skew swap}} {
        read_liberty $lib
    } else {
        read_liberty [string map {_SS_ _FF_} $lib]
    }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted once a round and read in every session of that round.
# extract_parasitics drops the router's wire patches (the M2 and M3 shapes that meet minimum area and via
# enclosure) from the database in memory, so a session that extracted and then wrote its database lost them. r8's
# third round routed nothing and passed such a database to the final stage, where sign-off's routing check found
# 28,572 M2 minimum-area markers and its DRC 40,151 V1 enclosures by M2. Extraction is therefore a session of its
# own, and every session that writes the database reads the wires as routed.
set spef $out/round$round.spef
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit 0
}
read_spef $spef

# The port budgets count from the mean clock arrival, so the parasitics come first, as in sign-off.
set ::clock_tree_built 1
read_constraints $mode

# Sign-off extracts on its own, so the ECO works to margins above its limits. The first round acts on every path
# within the margin. Later rounds act only on paths within the trigger of the limit (sign-off's hold limit is 0 ps and
# its slew limit 320 ps), and fix them to the first round's margin. r5c's final figures showed 16 hold endpoints
# under 5 ps at FF in n30, 122 under 10 and 1,237 under 15 ps.
set setup_margin_ps 20.0
set hold_margin_ps 10.0
set slew_target_ps 300.0
if {$round == 1} {
    set hold_trigger_ps $hold_margin_ps
    set slew_trigger_ps $slew_target_ps
} else {
    set hold_trigger_ps 2.0
    set slew_trigger_ps 310.0
}
set report stdout

proc swap_faster {name} {
    set master [get_property [get_cells $name] ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        return 0
    }
    replace_cell $name $faster
    puts $::report "$name $master $faster"
    return 1
}

# Drive strength from an ASAP7 cell name: xp5 is 0.5, x1p5 is 1.5, x12f is 12
proc drive_of {master} {
    if {![regexp {^([^x]+)x(p?)([0-9]+)(p([0-9]+))?(f?)_ASAP7_75t_(L|SL)$} $master -> base point whole - fraction]} {
        return ""
    }
    if {$point eq "p"} {
        return [list $base [expr {double("0.$whole")}]]
    }
    if {$fraction ne ""} {
        return [list $base [expr {double("$whole.$fraction")}]]
    }
    return [list $base [expr {double($whole)}]]
}

# The SLVT cell of the same function with the smallest drive of at least twice the present one, else the strongest;
# the cell keeps its place until legalisation and carries the property eco_resized until the buffer step
proc size_up {name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set own [drive_of $master]
    if {$own eq ""} {
        return 0
    }
    lassign $own base drive
    set best ""
    set strongest ""
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_SL] {
        set candidate [get_name $cell]
        set other [drive_of $candidate]
        if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] <= $drive} {
            continue
        }
        set other_drive [lindex $other 1]
        if {$strongest eq "" || $other_drive > [lindex $strongest 1]} {
            set strongest [list $candidate $other_drive]
        }
        if {$other_drive >= 2 * $drive && ($best eq "" || $other_drive < [lindex $best 1])} {
            set best [list $candidate $other_drive]
        }
    }
    if {$best eq ""} {
        set best $strongest
    }
    if {$best eq ""} {
        return 0
    }
    replace_cell [get_cells $name] [lindex $best 0]
    if {[odb::dbBoolProperty_find $inst eco_resized] eq "NULL"} {
        odb::dbBoolProperty_create $inst eco_resized 1
    }
    puts $::report "$name $master [lindex $best 0] sized up"
    return 1
}

# A database pin from its timing name; the database escapes the brackets in instance names
proc find_iterm {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $name"
    }
    return [sta::sta_to_db_pin $pin]
}

# Drivers of the nets with a pin over the max transition that is set
proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set lines [split [sta::redirect_string_end] "\n"]
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set driver [[[find_iterm $pin_name] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [[$driver getInst] getName]
        }
    }
    return [lsort -unique $drivers]
}

proc hold_ends {margin} {
    return [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
}

# Late arrival of the rising edge at each clk_core sink, SRAM clock pins included, as {latency pin}
proc core_sink_latencies {} {
    sta::worst_slack_cmd max
    set clock [get_clocks clk_core]
    set edge [sta::time_sta_ui [lindex [sta::Clock_waveform $clock] 0]]
    set sinks {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        lappend sinks [get_pins [get_full_name $cell]/clk]
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            lappend sinks $pin
        }
    }
    set latencies {}
    foreach pin $sinks {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        lappend latencies [list [expr {[sta::time_sta_ui [$path arrival]] - $edge}] $pin]
    }
    return [lsort -real -index 0 $latencies]
}

switch $step {
    skew {
        # The earliest clk_core leaves swap from SLVT to LVT, which delays their sinks by a few ps and keeps the
        # skew under the 80 ps target with room for sign-off's extraction.
        set skew_target_ps 74.0
        set report [open $out/skew_$mode.rpt w]
        set latencies [core_sink_latencies]
        set latest [lindex $latencies end 0]
        puts $report [format "clk_core skew_ps %.1f before, earliest %.1f latest %.1f" \
            [expr {$latest - [lindex $latencies 0 0]}] [lindex $latencies 0 0] $latest]
        set leaves {}
        foreach item $latencies {
            if {[lindex $item 0] >= $latest - $skew_target_ps} {
                break
            }
            set driver [[[sta::sta_to_db_pin [lindex $item 1]] getNet] getFirstOutput]
            lappend leaves [[$driver getInst] getName]
        }
        foreach name [lsort -unique $leaves] {
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            if {[regsub {^(BUF.*)_ASAP7_75t_SL$} $master {\1_ASAP7_75t_L} slower]} {
                replace_cell [get_cells -quiet $name] $slower
                puts $report "$name $master $slower"
            }
        }
        set latencies [core_sink_latencies]
        puts $report [format "clk_core skew_ps %.1f after, earliest %.1f latest %.1f" \
            [expr {[lindex $latencies end 0] - [lindex $latencies 0 0]}] [lindex $latencies 0 0] \
            [lindex $latencies end 0]]
        close $report
        write_db $out/eco.odb
    }

    swap {
        set report [open $out/swap_${mode}_round$round.rpt w]
        puts $report [format "mode %s setup_wns_ps %.1f before" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]

        # Setup
        for {set round 1} {$round <= 6} {incr round} {
            set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $setup_margin_ps]
            set names {}
            foreach end $ends {
                # Pins run from the endpoint back to the clock source; the data path begins at the launching clock pin
                foreach pin [lrange [[$end path] pins] 1 end] {
                    if {[$pin is_top_level_port] || [get_property $pin is_clock]} {
                        break
                    }
                    if {[get_property $pin direction] eq "output"} {
                        lappend names [get_full_name [$pin instance]]
                    }
                }
            }
            set count 0
            foreach name [lsort -unique $names] {
                incr count [swap_faster $name]
            }
            puts $report [format "setup round %d endpoints %d swapped %d setup_wns_ps %.1f" $round [llength $ends] \
                $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
            if {$count == 0} {
                break
            }
        }

        # Slew: drivers of the pins over the trigger swap to SLVT; those that are SLVT already, or still over the
        # trigger after the swaps, are sized up
        set_max_transition $slew_trigger_ps [current_design]
        set drivers [slew_drivers]
        set count 0
        foreach name $drivers {
            incr count [swap_faster $name]
        }
        set left [slew_drivers]
        set sized 0
        foreach name $left {
            incr sized [size_up $name]
        }
        puts $report [format "slew trigger_ps %.0f drivers %d swapped %d still over %d sized up %d" $slew_trigger_ps \
            [llength $drivers] $count [llength $left] $sized]
        if {[llength [slew_drivers]]} {
            puts $report "slew drivers still over the trigger: [slew_drivers]"
        }
        puts $report [format "mode %s setup_wns_ps %.1f after" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        close $report
        write_db $out/eco.odb
    }

    hold {
        set handle [open $out/hold_$mode.pins w]
        foreach end [hold_ends $hold_trigger_ps] {
            puts $handle [format "%s %.2f" [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}]]
        }
        close $handle
    }

    buffer {
        set report [open $out/buffer_round$round.rpt w]
        # Worst listed slack of each endpoint over the modes
        set listed [dict create]
        foreach file [glob -nocomplain $out/hold_*.pins] {
            set handle [open $file]
            foreach line [split [read $handle] "\n"] {
                if {[llength $line] == 2} {
                    lassign $line pin_name slack
                    if {![dict exists $listed $pin_name] || $slack < [dict get $listed $pin_name]} {
                        dict set listed $pin_name $slack
                    }
                }
            }
            close $handle
        }
        set pins [lsort [dict keys $listed]]
        set resized {}
        foreach inst [$block getInsts] {
            set property [odb::dbBoolProperty_find $inst eco_resized]
            if {$property ne "NULL"} {
                lappend resized $inst
                odb::dbProperty_destroy $property
            }
        }
        puts $report [format "round %d hold trigger_ps %.1f margin_ps %.1f endpoints %d, sized-up cells %d" $round \
            $hold_trigger_ps $hold_margin_ps [llength $pins] [llength $resized]]
        if {[llength $pins] == 0 && [llength $resized] == 0} {
            # Nothing moves, so the wires stay as they are and no further round is needed. The step runs at the
            # script's top level, where return is an error (r8's third round stopped on it), so the session ends here.
            puts $report "no change, no route"
            close $report
            write_db $out/eco.odb
            exit 0
        }

        # Only the new buffers and the sized-up cells may move in legalisation
        set fixed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend fixed $inst
            }
        }

        set_routing_layers -signal $signal_layers -clock $clock_layers
        set index 0
        foreach pin_name $pins {
            set load [find_iterm $pin_name]
            if {$load eq "NULL"} {
                error "eco: no pin $pin_name"
            }
            set shortfall [expr {$hold_margin_ps - [dict get $listed $pin_name]}]
            set name hold_eco_r${round}_$index
            set buffer [insert_delay_cell $load $shortfall $name ${name}_net]
            puts $report [format "%s %s %s shortfall_ps %.2f" $pin_name $name [[$buffer getMaster] getName] $shortfall]
            incr index
        }
        global_connect
        detailed_placement
        foreach inst $fixed {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        # The whole design is routed again, as in the global-route and route stages. The router reads every net's
        # guides and routes every net in any case (r5c: pin access and track assignment over all 134,934 cells),
        # and with the route stage's saved guides patched by an incremental global route it found pins outside
        # the guides of untouched nets and stopped on a broken clk_ring (checkConnectivity). The clock mux's M6
        # guides are laid again after the global route, as in the global-route stage.
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        # Layer adjustments as in the global-route stage
        set_global_routing_layer_adjustment M2 0.40
        set_global_routing_layer_adjustment M3 0.30
        set_global_routing_layer_adjustment M4-M7 0.20
        global_route -congestion_iterations 100 -congestion_report_file $out/congestion_round$round.rpt
        source [file join $flow_dir clock_mux.tcl]

        # Capped like the main route, so that markers left from it cannot hold the stage for hours
        detailed_route -droute_end_iter 40 -drc_report_iter_step 10 -output_drc $out/eco_drc_round$round.rpt \
            -verbose 1
        puts $report "routed again; the next round extracts the new wires"
        close $report
        write_db $out/eco.odb
        # The next round's sessions find this file and run
        close [open $out/rerouted w]
    }

    default {
        error "eco: unknown step $step"
    }
}
