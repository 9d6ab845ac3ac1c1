# Timing, slew and skew ECO on the routed database, one mode and one corner a session
# ECO_STEP skew (slow corner): the leaves of the earliest clk_core sinks swap from SLVT to LVT.
# ECO_STEP swap (slow corner): cells on paths that miss setup, and drivers of nets whose slew is near the limit, swap
# from LVT to SLVT. Both flavours have the same footprint, pins and metal, so no wire changes.
# ECO_STEP hold (fast corner): the endpoints that miss hold by less than the margin are listed.
# ECO_STEP buffer (fast corner): a delay buffer sized to its shortfall goes ahead of each listed endpoint, and the
# design is routed again.
# Corners are loaded one at a time, because with both loaded the fast corner gets the slow latency up to the clock
# divider and sees hold misses that sign-off does not.
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir eco]
set_thread_count $threads
set step $::env(ECO_STEP)
set mode $::env(ECO_MODE)

suppress_message STA 1212
foreach lib $slow_libs {
    if {$step in {skew swap}} {
        read_liberty $lib
    } else {
        read_liberty [string map {_SS_ _FF_} $lib]
    }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted once and read in every session
if {$::env(ECO_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/route.spef
}
read_spef $out/route.spef

# The port budgets count from the mean clock arrival, so the parasitics come first, as in sign-off.
set ::clock_tree_built 1
read_constraints $mode

# Sign-off extracts on its own, so the ECO works to margins above its limits.
set setup_margin_ps 20.0
set hold_margin_ps 5.0
set slew_target_ps 300.0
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

# A database pin from its timing name; the database escapes the brackets in instance names
proc find_iterm {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $name"
    }
    return [sta::sta_to_db_pin $pin]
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
        set report [open $out/swap_$mode.rpt w]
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

        # Slew
        set_max_transition $slew_target_ps [current_design]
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
        set count 0
        foreach name [lsort -unique $drivers] {
            incr count [swap_faster $name]
        }
        puts $report [format "slew drivers %d swapped %d" [llength [lsort -unique $drivers]] $count]
        puts $report [format "mode %s setup_wns_ps %.1f after" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        close $report
        write_db $out/eco.odb
    }

    hold {
        set handle [open $out/hold_$mode.pins w]
        foreach end [hold_ends $hold_margin_ps] {
            puts $handle [format "%s %.2f" [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}]]
        }
        close $handle
    }

    buffer {
        set report [open $out/buffer.rpt w]
        # Worst listed slack of each endpoint over the modes
        set listed [dict create]
        foreach file [glob $out/hold_*.pins] {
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
        puts $report "endpoints [llength $pins]"

        # Only the new buffers may move in legalisation
        set fixed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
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
            set buffer [insert_delay_cell $load $shortfall hold_eco_$index hold_eco_net_$index]
            puts $report [format "%s hold_eco_%d %s shortfall_ps %.2f" $pin_name $index [[$buffer getMaster] getName] \
                $shortfall]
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
        global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt
        source [file join $flow_dir clock_mux.tcl]

        # Capped like the main route, so that markers left from it cannot hold the stage for hours
        detailed_route -droute_end_iter 40 -drc_report_iter_step 10 -output_drc $out/eco_drc.rpt -verbose 1

        foreach end [hold_ends $hold_margin_ps] {
            puts $report [format "left %s %.2f" [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}]]
        }
        close $report
        write_db $out/eco.odb
    }

    default {
        error "eco: unknown step $step"
    }
}
