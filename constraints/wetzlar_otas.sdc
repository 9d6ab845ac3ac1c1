# WETZLAR-OTAS constraints for the modes n30, n15 and shift (ps, fF)

if {![info exists ::env(SIGNOFF_MODE)]} {
    error "wetzlar_otas.sdc: set SIGNOFF_MODE to n30, n15, shift or func"
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {n30 n15 shift func}} {
    error "wetzlar_otas.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock generator pins
set n30_enable   u_clock_gen.u_mux_n30_nand/B
set n15_enable   u_clock_gen.u_mux_n15_nand/B
set n15_leg      u_clock_gen.u_mux_n15_nand/Y
set rate_mux     u_clock_gen.u_mux_out_nand/Y
set dfe_mux      u_clock_gen.u_dfe_mux_out_nand/Y
set ring_mux     u_clock_gen.u_ring_mux_out_nand/Y

set pll_period   941.176
set dfe_period   8138.021
set ring_period  20000.0
set scan_period  10000.0
set core_period  [dict get [dict create n30 $pll_period n15 [expr {2 * $pll_period}] shift $scan_period func $pll_period] $mode]

# Operating mode
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
# Functional modes hold the scan muxes on their functional legs, and shift holds them on clk_scan.
set_case_analysis $scan_level [get_ports scan_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Flops take D in functional modes and SI in shift. The flow leaves this free, so that both paths get repaired.
    set_case_analysis $scan_level [get_ports scan_en]
}

# Rate mux legs
set n30_level [expr {$mode in {n30 func} ? 1 : 0}]
set n15_level [expr {$mode eq "n15" ? 1 : 0}]
if {!($mode eq "func" && $tree_built)} {
    # The leg enables come from synchronizers, so the timer cannot tell which leg drives clk_core.
    # Each mode holds its own leg on and the other off, and shift holds both off as scan_mode clears them.
    set_case_analysis $n30_level [get_pins $n30_enable]
    # Same reason, for the n15 leg.
    set_case_analysis $n15_level [get_pins $n15_enable]
}

# clk_pll and clk_div2
# Both run in shift too, so the divider and the leg enables stay clocked while scan_mode holds the legs off.
create_clock -name clk_pll -period $pll_period [get_ports clk_pll]
# Defined on the n15 leg's gate and not on the divider flop, whose own output stops the tree builder.
create_generated_clock -name clk_div2 -source [get_ports clk_pll] -master_clock clk_pll \
    -divide_by 2 [get_pins $n15_leg]

# clk_core
if {$mode eq "n30" || ($mode eq "func" && !$tree_built)} {
    # Rate mux output on the n30 leg, two inverting stages from clk_pll.
    create_generated_clock -name clk_core -source [get_ports clk_pll] -master_clock clk_pll \
        -divide_by 1 [get_pins $rate_mux]
} elseif {$mode eq "n15"} {
    # Rate mux output on the n15 leg, one inverting stage after clk_div2.
    create_generated_clock -name clk_core -source [get_pins $n15_leg] -master_clock clk_div2 \
        -divide_by 1 -invert [get_pins $rate_mux]
} elseif {$mode eq "func"} {
    # Both legs on one pin for repair after the tree. Two clocks on this pin stop the tree builder (CTS-0114).
    create_generated_clock -name clk_core -source [get_ports clk_pll] -master_clock clk_pll \
        -divide_by 1 [get_pins $rate_mux]
    # The n15 leg on the same pin, as a second clock.
    create_generated_clock -name clk_core_n15 -source [get_pins $n15_leg] -master_clock clk_div2 \
        -divide_by 1 -invert -add [get_pins $rate_mux]
    # The rate mux passes exactly one leg at a time.
    set_clock_groups -logically_exclusive -group clk_core -group clk_core_n15
} else {
    create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
    # In shift the scan leg drives clk_core, and a clock of its own keeps the tree a separate domain.
    create_generated_clock -name clk_core -source [get_ports clk_scan] -master_clock clk_scan \
        -divide_by 1 [get_pins $rate_mux]
}

# Forwarded clk_core
create_generated_clock -name clk_core_out -source [get_pins $rate_mux] -master_clock clk_core \
    -divide_by 1 [get_ports clk_core_out]

# clk_dfe and clk_ring
if {$mode eq "shift"} {
    # clk_scan reaches both trees through their scan muxes, and each tree stays a separate domain.
    create_generated_clock -name clk_dfe -source [get_ports clk_scan] -master_clock clk_scan \
        -divide_by 1 [get_pins $dfe_mux]
    # Same for the ring tree.
    create_generated_clock -name clk_ring -source [get_ports clk_scan] -master_clock clk_scan \
        -divide_by 1 [get_pins $ring_mux]
} else {
    create_clock -name clk_dfe -period $dfe_period [get_ports clk_dfe]
    create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
}

# Uncertainty
# Shift judges every clock against the scan period, clk_pll included.
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    if {$mode eq "shift"} {
        set period $scan_period
    } elseif {$name eq "clk_pll"} {
        set period $pll_period
    } elseif {$name in {clk_div2 clk_core_n15}} {
        set period [expr {2 * $pll_period}]
    } elseif {$name in {clk_core clk_core_out}} {
        set period $core_period
    } else {
        set period [dict get [dict create clk_dfe $dfe_period clk_ring $ring_period] $name]
    }
    set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
    set_clock_uncertainty -hold 8 $clock
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128}]
# Same reason as above.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128}]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Port environment
# The rate-switch check drives clk_pll with ideal ramps at the ends of its stated transition range instead, since
# set_input_transition does not replace a driving cell.
if {[info exists ::pll_ramp] && $::pll_ramp} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_pll]]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Functional ports
set functional_inputs [get_ports {sample_data* sample_valid report_ready ring_in_data* ring_in_frame}]
set functional_outputs [get_ports {timing_* report_data* report_valid ring_out_data* ring_out_frame}]
if {$mode eq "shift"} {
    # Functional pins are static while the chains shift and have no budget in this mode, so they are bounded
    # like asynchronous pins, by one scan period.
    set_max_delay $scan_period -ignore_clock_latency -from $functional_inputs
    # Same reason, for the outputs.
    set_max_delay $scan_period -ignore_clock_latency -to $functional_outputs
    # Static pins have no hold relation to the scan clock.
    set_false_path -hold -from $functional_inputs
    # Same reason, for the outputs.
    set_false_path -hold -to $functional_outputs
} else {
    # Sample input
    set sample_inputs [get_ports {sample_data* sample_valid}]
    set dfe_outside [at_mean_arrival clk_dfe]
    set_input_delay {*}$dfe_outside -max 3260 $sample_inputs
    set_input_delay {*}$dfe_outside -min 0 $sample_inputs

    # Timing outputs
    set timing_outputs [get_ports {timing_frame_start timing_frame_corr* timing_osc_corr* timing_corr_valid}]
    set_output_delay {*}$dfe_outside -max 4070 $timing_outputs
    set_output_delay {*}$dfe_outside -min 0 $timing_outputs

    # Report stream
    set report_budget [expr {0.45 * $core_period}]
    set core_outside [at_mean_arrival clk_core]
    set_input_delay {*}$core_outside -max $report_budget [get_ports report_ready]
    set_input_delay {*}$core_outside -min 0 [get_ports report_ready]
    set_output_delay {*}$core_outside -max $report_budget [get_ports {report_data* report_valid}]
    set_output_delay {*}$core_outside -min 0 [get_ports {report_data* report_valid}]
    if {$mode eq "func" && $tree_built} {
        set n15_outside [at_mean_arrival clk_core_n15]
        set n15_budget [expr {0.9 * $pll_period}]
        set_input_delay {*}$n15_outside -max $n15_budget -add_delay [get_ports report_ready]
        set_input_delay {*}$n15_outside -min 0 -add_delay [get_ports report_ready]
        set_output_delay {*}$n15_outside -max $n15_budget -add_delay [get_ports {report_data* report_valid}]
        set_output_delay {*}$n15_outside -min 0 -add_delay [get_ports {report_data* report_valid}]
    }

    # Register ring
    set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
    set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
    set ring_outside [at_mean_arrival clk_ring]
    set_input_delay {*}$ring_outside -max 9000 $ring_inputs
    set_input_delay {*}$ring_outside -min 0 $ring_inputs
    set_output_delay {*}$ring_outside -max 9000 $ring_outputs
    set_output_delay {*}$ring_outside -min 0 $ring_outputs
}

# Scan ports
# Placement stitches the largest domain first, so chains 14 and 15 are the clk_dfe and clk_ring chains and the
# others clk_core. Each chain port counts from the mean arrival of its own chain's tree, as the functional ports do.
set chain_inputs [dict create clk_core {} clk_dfe {} clk_ring {}]
set chain_outputs [dict create clk_core {} clk_dfe {} clk_ring {}]
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]$} $name -> index
    set clock [expr {$index == 14 ? "clk_dfe" : ($index == 15 ? "clk_ring" : "clk_core")}]
    if {[string match scan_in* $name]} {
        dict lappend chain_inputs $clock $port
    } else {
        dict lappend chain_outputs $clock $port
    }
}
if {$mode eq "shift"} {
    foreach clock {clk_core clk_dfe clk_ring} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 5000 [dict get $chain_inputs $clock]
        set_input_delay {*}$outside -min 0 [dict get $chain_inputs $clock]
        set_output_delay {*}$outside -max 5000 [dict get $chain_outputs $clock]
        set_output_delay {*}$outside -min 0 [dict get $chain_outputs $clock]
    }
    set core_outside [at_mean_arrival clk_core]
    set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
} else {
    # Chain ports carry data only while scan_en shifts. In functional modes scan_in reaches only the first SI pins
    # and scan_out follows the last flop of each chain, so both are bounded like static pins, by one scan period.
    set_max_delay $scan_period -ignore_clock_latency -from [get_ports {scan_in*}]
    # Same reason, for the chain outputs.
    set_max_delay $scan_period -ignore_clock_latency -to [get_ports {scan_out*}]
    # Same reason, no hold relation at the chain outputs.
    set_false_path -hold -to [get_ports {scan_out*}]
    if {$mode eq "func"} {
        # The flow repairs hold in func alone, so there the chain inputs keep their hold budget from shift.
        foreach clock {clk_core clk_dfe clk_ring} {
            set_input_delay {*}[at_mean_arrival $clock] -min 0 [dict get $chain_inputs $clock]
        }
    } else {
        # Same reason, none at the chain inputs.
        set_false_path -hold -from [get_ports {scan_in*}]
    }
}

# Asynchronous resets
# Each reset goes straight to the asynchronous pair of its synchronizer. The bound keeps assertion within a core cycle.
set_max_delay $pll_period -ignore_clock_latency -from [get_ports {rst_core_n rst_dfe_n rst_ring_n}]
# Release is resynchronized in every domain, so no hold relation exists at the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_dfe_n rst_ring_n}]

# Generator reset into the core synchronizer
# pll_rst_n clears the core synchronizer's first pair through u_core_reset_gate. On the routed layout its release
# comes about 0.09 ns after a clk_pll edge and the clk_core edge made from that edge about 0.38 ns (n30) or 0.44 ns
# (n15) after it, so removal fails by about 0.3 ns and hold repair would pad the reset net. The pair is itself a
# synchronizer and may take the release at either edge, so only the removal check of this path is dropped, and
# recovery stays timed to the next clk_core edge. Shift drops every clk_pll to clk_core hold check already.
if {$mode ne "shift"} {
    set_false_path -hold -from [get_pins {u_clock_gen.u_pll_reset_sync.hold_stage2$_DFF_P_/CLK}] \
        -to [get_pins {u_core_reset_sync.clear_stage1$_DFF_PN0_/RESETN u_core_reset_sync.clear_stage2$_DFF_PN0_/RESETN}]
}

# Clock domain crossings
if {$mode eq "shift"} {
    # In shift clk_core comes from clk_scan and is asynchronous to clk_pll. The rate request and the n15 enable
    # cross through synchronizers, so both directions are bounded by one clk_pll period.
    set_max_delay $pll_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pll]
    # Same reason, the n15 enable into the rate_active synchronizer.
    set_max_delay $pll_period -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks clk_core]
    # The synchronizers absorb any hold relation between the two.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pll]
    # Same reason, the other way.
    set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_core]
}

# clk_core, clk_dfe and clk_ring are asynchronous outside shift. Every crossing is a synchronizer, a Gray pointer
# or held data, so each path is bounded by the faster clock's period to keep pointer bits within one cycle.
# In shift all three come from clk_scan, but each tree stays a domain of its own with the same bounds, since
# scan_en keeps D out of every flop and the crossings carry nothing.
set core_clocks [get_clocks clk_core]
if {$mode eq "func" && $tree_built} {
    set core_clocks [get_clocks {clk_core clk_core_n15}]
}
set bound_dfe [expr {$mode eq "shift" ? $scan_period : min($core_period, $dfe_period)}]
set bound_ring [expr {$mode eq "shift" ? $scan_period : min($core_period, $ring_period)}]
# Samples and reset-done from the radio domain into the core.
set_max_delay $bound_dfe -ignore_clock_latency -from [get_clocks clk_dfe] -to $core_clocks
# Corrections and reset-done from the core into the frame timer.
set_max_delay $bound_dfe -ignore_clock_latency -from $core_clocks -to [get_clocks clk_dfe]
# Ring accesses into the register file.
set_max_delay $bound_ring -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
# Register read data and reset-done back to the ring node.
set_max_delay $bound_ring -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
# The synchronizers absorb any hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dfe] -to $core_clocks
# Same reason, core to radio.
set_false_path -hold -from $core_clocks -to [get_clocks clk_dfe]
# Same reason, ring to core.
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
# Same reason, core to ring.
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]
