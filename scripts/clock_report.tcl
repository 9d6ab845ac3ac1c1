# Clock insertion, skew, slew and stage delays at every sink, one mode and one corner a session
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

foreach name {CLOCK_DB CLOCK_MODE CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        error "clock_report: set $name"
    }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {$mode ni {n30 n15 shift}} {
    error "clock_report: unknown mode $mode"
}
if {$corner ni {SS FF TT}} {
    error "clock_report: unknown corner $corner"
}

# One corner loaded, as at sign-off
suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
# A clock gate whose test enable is held at 1 passes no rising edge in the timer, which would drop the gated
# registers from the shift figures. Arrivals are therefore taken with scan_en free, and slack with it held.
set ::scan_enable_free 1
read_constraints $mode
set_wire_parasitics
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics $mode $corner spef"
} else {
    estimate_parasitics -placement
    puts "parasitics $mode $corner placement"
}

# Late arrival of the rising clock edge at a sink, less the edge time
proc sink_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    set edge [lindex [sta::Clock_waveform $clock] 0]
    return [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $edge]}]
}

# Register clock pins of a clock, clock gates left out, and the SRAM clock pins for clk_core
proc clock_sinks {name} {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        error "clock_report: clock $name is not defined in mode $::mode"
    }
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            lappend sinks $pin
        }
    }
    if {$name eq "clk_core"} {
        foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
            lappend sinks [get_pins [get_full_name $cell]/clk]
        }
    }
    if {[llength $sinks] == 0} {
        error "clock_report: clock $name has no sinks in mode $::mode"
    }
    return [list $clock $sinks]
}

# Clock gate above a sink, through buffers and inverters, or an empty string
proc gate_above {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Stages of the path to one sink, from the clock's first pin: the path as the timer reports it, then one line for
# each cell with its delay and that of the wire into it
proc report_stages {name kind pin} {
    close [file tempfile file]
    report_path -max -format full_clock_expanded -fields {cap slew fanout} -digits 1 $pin rise > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    puts "path $name $::mode $::corner $kind [get_full_name $pin]"
    puts $text
    set lines {}
    set edge ""
    set previous ""
    set index 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[\d.]+\s+[\d.]+\s+clock \S+ \(rise edge\)} $line]} {
            regexp {([\d.]+)\s+clock} $line -> edge
            set previous $edge
            continue
        }
        if {![regexp {^\s*(\d+)?\s+(\S+)?\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} \
                $line -> fanout cap slew delay time where master]} {
            continue
        }
        if {$fanout eq "" && ![string match */CLK $where] && ![string match */clk $where]} {
            continue
        }
        if {$edge eq ""} {
            error "clock_report: no clock edge ahead of $where in the path to [get_full_name $pin]"
        }
        lappend lines [format "stage %s %s %s %s %d %s %s %.1f %.1f" $name $::mode $::corner $kind [incr index] \
            $where $master [expr {$time - $previous}] [expr {$time - $edge}]]
        set previous $time
    }
    if {$index < 2} {
        error "clock_report: no stages read for [get_full_name $pin]"
    }
    return $lines
}

# Each clock from its pin: clk_core through divider and rate mux, and in shift every tree from clk_scan
# The slack query brings every arrival up to date first.
sta::worst_slack_cmd max
set lines {}
set stage_lines {}
foreach name {clk_core clk_dfe clk_ring} {
    lassign [clock_sinks $name] clock sinks
    set low 1e30
    set high -1e30
    set low_pin ""
    set high_pin ""
    set free_high -1e30
    set free_pin ""
    set slew_high -1e30
    set slew_pin ""
    foreach pin $sinks {
        set latency [sink_latency $pin $clock]
        if {$latency < $low} {
            set low $latency
            set low_pin $pin
        }
        if {$latency > $high} {
            set high $latency
            set high_pin $pin
        }
        if {$latency > $free_high && [get_property [$pin instance] ref_name] ni $::macro_masters && \
                [gate_above $pin] eq ""} {
            set free_high $latency
            set free_pin $pin
        }
        set slew [get_property $pin slew_max]
        if {$slew > $slew_high} {
            set slew_high $slew
            set slew_pin $pin
        }
    }
    lappend lines [format "sinks %s %s %s %d" $name $mode $corner [llength $sinks]]
    lappend lines [format "insertion %s %s %s min %.3f %s" $name $mode $corner [expr {$low / 1000.0}] \
        [get_full_name $low_pin]]
    lappend lines [format "insertion %s %s %s max %.3f %s" $name $mode $corner [expr {$high / 1000.0}] \
        [get_full_name $high_pin]]
    lappend lines [format "skew %s %s %s %.3f" $name $mode $corner [expr {($high - $low) / 1000.0}]]
    lappend lines [format "clock_slew %s %s %s max %.4f %s" $name $mode $corner [expr {$slew_high / 1000.0}] \
        [get_full_name $slew_pin]]
    lappend stage_lines {*}[report_stages $name latest $high_pin]
    if {$free_pin ne "" && $free_pin ne $high_pin} {
        lappend stage_lines {*}[report_stages $name ungated $free_pin]
    }
}
foreach line $stage_lines {
    puts $line
}

# Slack with the mode's own scan_en
set ::scan_enable_free 0
read_constraints $mode
set setup_wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}]
set hold_wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]
lappend lines [format "slack %s %s setup_wns %.3f" $mode $corner $setup_wns]
lappend lines [format "slack %s %s hold_wns %.3f" $mode $corner $hold_wns]

foreach line $lines {
    puts $line
}
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
puts "end $mode $corner"
