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

# n30 path arcs
# The delay calculator keeps one slew per pin, the worst over every arc into it, and case analysis does not change
# that. The static side inputs of the two mux gates (enables, functional_mode, the n15 and scan legs) then set the
# slew on n30_leg, 130 ps rising in the max column at SS against 20 ps from clk_pll, and the output gate's clock arc
# came out 3 ps too slow. In n30 those inputs stay high while clk_pll runs, so the gates' A to Y arcs and the wires
# into their A pins are taken from a second SDF written with the side arcs disabled.
set n30_path "all arcs as timed"
if {$::pll_ramp} {
    set mux_gates {u_clock_gen.u_mux_n30_nand u_clock_gen.u_mux_out_nand}
    foreach gate $mux_gates {
        foreach side {B C} {
            set_disable_timing -from $side -to Y [get_cells $gate]
        }
    }
    write_sdf -divider / -digits 3 -no_timestamp -no_version $out/n30_path.sdf

    # Lines taken over: the arc in each gate's cell entry and the wire ending on its A pin
    proc n30_key {line instance} {
        if {[regexp {^\s*\(INTERCONNECT \S+ (\S+) } $line -> load]} {
            return "wire $load"
        }
        if {$instance ne "" && [regexp {^\s*\(IOPATH A Y } $line]} {
            return "arc $instance"
        }
        return ""
    }
    proc n30_lines {file keys} {
        set lines {}
        set lines_all {}
        set instance ""
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*\(INSTANCE ([^)]*)\)} $line -> name]} {
                set instance $name
            }
            set key [n30_key $line $instance]
            if {$key in $keys} {
                dict set lines $key $line
            }
            lappend lines_all $line
        }
        close $handle
        return [list $lines $lines_all]
    }
    set keys {}
    foreach gate $mux_gates {
        set escaped [string map {. \\.} $gate]
        lappend keys "arc $escaped" "wire $escaped/A"
    }
    lassign [n30_lines $out/n30_path.sdf $keys] steady
    lassign [n30_lines $out/delays.sdf $keys] timed lines
    if {[dict size $steady] != [llength $keys] || [dict size $timed] != [llength $keys]} {
        error "write_sdf: n30 path arcs missing, found [dict keys $steady] and [dict keys $timed] of $keys"
    }
    set handle [open $out/delays.sdf w]
    set instance ""
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*\(INSTANCE ([^)]*)\)} $line -> name]} {
            set instance $name
        }
        set key [n30_key $line $instance]
        if {$key in $keys} {
            puts "write_sdf: $key [string trim $line] -> [string trim [dict get $steady $key]]"
            set line [dict get $steady $key]
            incr replaced
        }
        puts $handle $line
    }
    close $handle
    if {$replaced != [llength $keys]} {
        error "write_sdf: $replaced n30 path lines replaced, [llength $keys] expected"
    }
    set n30_path "mux A to Y arcs and A wires without the side arcs"
}

set handle [open $out/delays.info w]
puts $handle "database [file normalize $::env(SDF_DB)]"
puts $handle "corner [string toupper $corner]"
puts $handle "parasitics $parasitics"
puts $handle "clk_pll_transition $pll_transition"
puts $handle "n30_path $n30_path"
close $handle
puts "write_sdf: $out/netlist.v and $out/delays.sdf, [string toupper $corner], parasitics $parasitics,\
    clk_pll transition $pll_transition"
