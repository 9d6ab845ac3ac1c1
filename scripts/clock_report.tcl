# Clock insertion and skew at every sink, one mode and one corner a session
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
if {$corner ni {SS FF}} {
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

# Each clock from its pin: clk_core through divider and rate mux, and in shift every tree from clk_scan
# The slack query brings every arrival up to date first.
sta::worst_slack_cmd max
set lines {}
foreach name {clk_core clk_dfe clk_ring} {
    lassign [clock_sinks $name] clock sinks
    set low 1e30
    set high -1e30
    set low_pin ""
    set high_pin ""
    foreach pin $sinks {
        set latency [sink_latency $pin $clock]
        if {$latency < $low} {
            set low $latency
            set low_pin [get_full_name $pin]
        }
        if {$latency > $high} {
            set high $latency
            set high_pin [get_full_name $pin]
        }
    }
    lappend lines [format "sinks %s %s %s %d" $name $mode $corner [llength $sinks]]
    lappend lines [format "insertion %s %s %s min %.3f %s" $name $mode $corner [expr {$low / 1000.0}] $low_pin]
    lappend lines [format "insertion %s %s %s max %.3f %s" $name $mode $corner [expr {$high / 1000.0}] $high_pin]
    lappend lines [format "skew %s %s %s %.3f" $name $mode $corner [expr {($high - $low) / 1000.0}]]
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
