# Standalone SDC of one mode and corner, generated from the sign-off SDC on the routed layout
# Environment: VIEWS_MODE, VIEWS_CORNER (SS, TT or FF), VIEWS_DB, VIEWS_SPEF, VIEWS_SDC (the file written)
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_DB VIEWS_SPEF VIEWS_SDC} {
    if {![info exists ::env($name)]} {
        error "gen_views_sdc: set $name"
    }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set_thread_count $threads

# Routed layout at one corner
suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Every SDC command is recorded with its evaluated arguments and the SDC line it came from, then run.
# The sign-off SDC reads its mode and flow variables and picks reference registers by timing the layout,
# so the standalone file is the trace of one such reading, with the source's comments kept as reasons.
set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis set_logic_zero
    set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive set_input_transition set_load
    set_fanout_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_data_check set_max_time_borrow set_min_pulse_width set_clock_gating_check set_ideal_network
    set_ideal_latency set_ideal_transition set_operating_conditions set_wire_load_model set_wire_load_mode
    set_resistance set_disable_inferred_clock_gating set_assigned_delay set_assigned_check
    set_assigned_transition unset_path_exceptions unset_case_analysis unset_input_delay unset_output_delay
    unset_clock_latency unset_propagated_clock unset_timing_derate unset_disable_timing unset_clock_groups
}
set sdc_file [file normalize $sdc_file]
set trace {}

proc sdc_line {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc_file} {
            return [dict get $frame line]
        }
    }
    return 0
}

foreach command $sdc_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::traced_$command
    proc ::$command {args} [format {
        lappend ::trace [list %1$s [sdc_line] $args]
        uplevel 1 [linsert $args 0 ::traced_%1$s]
    } $command]
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
source $sdc_file

foreach command $sdc_commands {
    if {[info commands ::traced_$command] ne ""} {
        rename ::$command {}
        rename ::traced_$command ::$command
    }
}

# Object lists back to names
proc object_kind {word} {
    if {![llength $word]} {
        return ""
    }
    set kind ""
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} {
            return ""
        }
        if {$kind ne "" && $type ne $kind} {
            error "gen_views_sdc: mixed object list $word"
        }
        set kind $type
    }
    return $kind
}

proc same_objects {first second} {
    expr {[lsort [lmap item $first { get_full_name $item }]] eq [lsort [lmap item $second { get_full_name $item }]]}
}

# Whole buses as name[*], so that the file stays readable
proc port_patterns {ports} {
    set bits [dict create]
    set names {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
            dict lappend bits $base $name
        } else {
            lappend names $name
        }
    }
    dict for {base members} $bits {
        if {[llength $members] == [llength [get_ports -quiet "$base\[*\]"]]} {
            lappend names "$base\[*\]"
        } else {
            lappend names {*}[lsort -dictionary $members]
        }
    }
    return $names
}

# Names go inside braces, so none may hold a space or a brace
proc name_list {names} {
    foreach name $names {
        if {[regexp {[\s{}\\]} $name]} {
            error "gen_views_sdc: cannot write the name $name"
        }
    }
    return "{[join $names " "]}"
}

proc render_objects {kind objects} {
    switch $kind {
        Port {
            if {[same_objects $objects [all_inputs]]} {
                return {[all_inputs]}
            }
            if {[same_objects $objects [all_outputs]]} {
                return {[all_outputs]}
            }
            set text "\[get_ports [name_list [port_patterns $objects]]\]"
        }
        Pin {
            set text "\[get_pins [name_list [lsort [lmap pin $objects { get_full_name $pin }]]]\]"
        }
        Clock {
            if {[llength $objects] > 1 && [same_objects $objects [all_clocks]]} {
                return {[all_clocks]}
            }
            set text "\[get_clocks [name_list [lsort [lmap clock $objects { get_name $clock }]]]\]"
        }
        LibertyCell {
            set text "\[get_lib_cells [name_list [lsort [lmap cell $objects { string cat */ [get_name $cell] }]]]\]"
        }
        Instance {
            set text "\[get_cells [name_list [lsort [lmap inst $objects { get_full_name $inst }]]]\]"
        }
        Net {
            set text "\[get_nets [name_list [lsort [lmap net $objects { get_full_name $net }]]]\]"
        }
        default {
            error "gen_views_sdc: no rendering for $kind objects"
        }
    }
    # The text must find exactly the objects that the sign-off SDC named
    if {![same_objects [eval [string range $text 1 end-1]] $objects]} {
        error "gen_views_sdc: $text does not give back the same objects"
    }
    return $text
}

proc render_word {word} {
    set kind [object_kind $word]
    if {$kind ne ""} {
        return [render_objects $kind $word]
    }
    if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $word]} {
        return $word
    }
    return [list $word]
}

# Reason of a line: the nearest comment above it in its block, else the label that opens its paragraph
set source_lines [split [read [set handle [open $sdc_file]]] \n]
close $handle

proc comment_block {last} {
    set block {}
    for {set index $last} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {![string match #* $text]} {
            break
        }
        set block [linsert $block 0 $text]
    }
    return $block
}

proc reason_of {line} {
    # Up through the code lines of the same block to the nearest comment
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {$text eq "" || [string match "\}*" $text]} {
            break
        }
        if {[string match #* $text]} {
            return [comment_block $index]
        }
    }
    # Else the label that opens the paragraph
    set first [expr {$line - 1}]
    while {$first > 0 && [string trim [lindex $::source_lines [expr {$first - 1}]]] ne ""} {
        incr first -1
    }
    set block {}
    for {set index $first} {[string match #* [string trim [lindex $::source_lines $index]]]} {incr index} {
        lappend block [string trim [lindex $::source_lines $index]]
    }
    return $block
}

# Standalone file
set role [dict get {SS slow TT typical FF fast} $corner]
set handle [open $::env(VIEWS_SDC) w]
puts $handle "# WETZLAR-OTAS constraints, mode $mode at the $role corner ($corner), standalone (ps, fF)"
puts $handle "# Generated by scripts/gen_views_sdc.tcl from constraints/wetzlar_otas.sdc on the routed layout; do not edit"
puts $handle "# Port budgets count from the clock arrival at the named reference registers, which the sign-off SDC"
puts $handle "# picks at this corner as the registers nearest the mean arrival."
set last_reason {}
foreach entry $trace {
    lassign $entry command line words
    if {$line == 0} {
        error "gen_views_sdc: $command was called from outside $sdc_file"
    }
    set reason [reason_of $line]
    if {$reason ne $last_reason} {
        puts $handle ""
        if {[llength $reason]} {
            puts $handle [join $reason \n]
        }
        set last_reason $reason
    }
    puts $handle [join [concat $command [lmap word $words { render_word $word }]] " "]
}
close $handle
puts "gen_views_sdc: [llength $trace] commands of mode $mode at $corner written to $::env(VIEWS_SDC)"
