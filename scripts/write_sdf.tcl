# Netlist and SDF at the slow or fast corner of a placed or routed database for the netlist simulations
# Environment: SDF_DB (database), SDF_DIR (output folder), SDF_SPEF (optional, extracted parasitics),
# SDF_CORNER (ss or ff, ss when unset), SDF_PLL_TRANSITION (clk_pll transition in ps, the SDC's range when unset)
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {SDF_DB SDF_DIR} {
    if {![info exists ::env($name)]} {
        error "write_sdf: set $name"
    }
}
set out $::env(SDF_DIR)
file mkdir $out
set_thread_count $threads

# Corner
set corner [expr {[info exists ::env(SDF_CORNER)] ? $::env(SDF_CORNER) : "ss"}]
if {$corner eq "ss"} {
    read_libs
} elseif {$corner eq "ff"} {
    suppress_message STA 1212
    foreach lib $slow_libs {
        read_liberty [string map {_SS_ _FF_} $lib]
    }
} else {
    error "write_sdf: SDF_CORNER must be ss or ff"
}
read_db $::env(SDF_DB)

# Clock tree present, so both rate legs stay timed
set ::clock_tree_built 1
set ::pll_ramp [expr {[info exists ::env(SDF_PLL_TRANSITION)] && $::env(SDF_PLL_TRANSITION) ne ""}]
read_constraints func

# One clk_pll transition for both columns replaces the SDC's range, so each end of the range gets its own SDF.
if {[info exists ::env(SDF_PLL_TRANSITION)] && $::env(SDF_PLL_TRANSITION) ne ""} {
    set pll_transition $::env(SDF_PLL_TRANSITION)
    if {![string is double -strict $pll_transition] || $pll_transition <= 0} {
        error "write_sdf: SDF_PLL_TRANSITION must be a positive number of ps"
    }
    set_input_transition $pll_transition [get_ports clk_pll]
    set pll_transition "$pll_transition ps"
} else {
    set pll_transition "sdc range"
}

# Parasitics
if {[info exists ::env(SDF_SPEF)] && $::env(SDF_SPEF) ne ""} {
    read_spef $::env(SDF_SPEF)
    set parasitics "spef $::env(SDF_SPEF)"
} else {
    set_wire_parasitics
    # Same clock wire estimate as the clock-tree stage
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
}

# The flat instance names carry dots, so the SDF uses the slash divider to keep them apart from the hierarchy.
write_verilog $out/netlist.v
write_sdf -divider / -digits 3 -no_timestamp -no_version $out/delays.sdf

set handle [open $out/delays.info w]
puts $handle "database [file normalize $::env(SDF_DB)]"
puts $handle "corner [string toupper $corner]"
puts $handle "parasitics $parasitics"
puts $handle "clk_pll_transition $pll_transition"
close $handle
puts "write_sdf: $out/netlist.v and $out/delays.sdf, [string toupper $corner], parasitics $parasitics,\
    clk_pll transition $pll_transition"
