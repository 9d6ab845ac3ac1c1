# clk_core_out at its pin against the mean clk_core arrival at the registers, one mode and one corner
# Usage: FORWARD_DB=... FORWARD_SPEF=... FORWARD_MODE=n30|n15 FORWARD_CORNER=SS|FF openroad -no_init -exit scripts/forwarded_clock.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

foreach name {FORWARD_DB FORWARD_SPEF FORWARD_MODE FORWARD_CORNER} {
    if {![info exists ::env($name)]} {
        error "forwarded_clock: set $name"
    }
}
set mode $::env(FORWARD_MODE)
set corner $::env(FORWARD_CORNER)
if {$mode ni {n30 n15}} {
    error "forwarded_clock: unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
    error "forwarded_clock: unknown corner $corner"
}

# One corner, parasitics before the SDC as at sign-off
suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(FORWARD_DB)
read_spef $::env(FORWARD_SPEF)
set ::clock_tree_built 1
read_constraints $mode

# Rising edge of clk_core at a pin, midway between its early and late arrival as in the mean below, less the edge time
set clock [get_clocks clk_core]
set edge [sta::time_sta_ui [lindex [sta::Clock_waveform $clock] 0]]
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "forwarded_clock: no $side clock arrival at [get_full_name $pin]"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $::edge}]
}

# The port budgets count from this mean (the sign-off helper that the SDC sources)
set mean [mean_clock_arrival clk_core]

set port [sta::find_pin clk_core_out]
if {$port eq "NULL" || $port eq ""} {
    error "forwarded_clock: no port clk_core_out"
}
set out [latency $port]
puts [format "forwarded_clock %s %s clk_core_out_ps %.1f mean_register_ps %.1f difference_ps %+.1f" \
    $mode $corner $out $mean [expr {$out - $mean}]]
