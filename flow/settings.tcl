# Shared settings of the OpenROAD stages

set top wetzlar_otas
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build"}]
set sdc_file $root_dir/constraints/wetzlar_otas.sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128}

# Slow corner only up to placement; the fast corner joins at the clock tree
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    lappend slow_libs $lib_dir/$master.lib
}

# Floorplan
set aspect_ratio 1.6
set die_size_x 335.232
set die_size_y 210.600
# The core's outer edges sit 0.81 um inside the die; the notch and the pins keep the frozen outline's 1.08 um
set core_margin 0.81
set pin_margin 1.08
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set macro_halo 2.0
set pin_channel 8.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement
set place_density 0.60

# Routing layers and scan
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chains 16

# Cells the tools must not pick: DFFHQx4 has no scan twin, x1p/xp cells and scan flops as in the kit's setup
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFL* DHL* DLL*}

proc read_lefs {} {
    global tech_lef cell_lefs lef_dir macro_masters
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
}

proc read_libs {} {
    global slow_libs
    suppress_message STA 1212
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_constraints {mode} {
    global sdc_file
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
}

proc set_wire_parasitics {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Clock root of a register: its clock pin followed back through buffers, inverters and clock gates.
# Returns the root net; a root driven by a port means the register has no scan clock.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            error "no clock on [$inst getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return $net
        }
    }
    error "no clock root found for [$inst getName]"
}

# Delay cell for hold ahead of a load pin, the smallest that covers the shortfall below the margin. A delay cell
# costs about two to three times its fast-corner delay in setup at the slow corner, so an HB4xp67 on a pin that lacks
# a fraction of a ps can take 135 ps of setup. Fast-corner hold gained after routing, at least: BUFx2 9.5 ps, HB2xp67
# 16 ps, HB3xp67 24 ps, HB4xp67 33 ps.
proc insert_delay_cell {load shortfall cell_name net_name} {
    set master_name HB4xp67_ASAP7_75t_L
    foreach {covered candidate} {8.0 BUFx2_ASAP7_75t_L 14.0 HB2xp67_ASAP7_75t_L 22.0 HB3xp67_ASAP7_75t_L} {
        if {$shortfall <= $covered} {
            set master_name $candidate
            break
        }
    }
    set block [ord::get_db_block]
    set outer [$load getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $cell_name]
    set inner [odb::dbNet_create $block $net_name]
    $load disconnect
    $load connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    set box [$load getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Delay cells at the scan inputs
# The hold repair mends one endpoint at a time, and on global-route estimates it routes again after every buffer,
# about a second each. Most hold endpoints are scan SI pins (shift paths, timed in func with scan_en free), so each
# one below the margin gets a delay cell in a single pass and the repair handles the rest. A pin with less than
# 150 ps of setup slack is left to the repair. The database is edited directly, so a resizer command must have run
# since the last estimate_parasitics, or the next repair stops with EST-0104. Returns the number of cells placed.
proc delay_scan_inputs {margin prefix} {
    set shortfalls [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        set pin [[$end path] pin]
        set name [get_full_name $pin]
        set shortfall [expr {$margin - [$end slack] * 1e12}]
        if {[string match */SI $name] && (![dict exists $shortfalls $name] ||
                $shortfall > [lindex [dict get $shortfalls $name] 1])} {
            dict set shortfalls $name [list $pin $shortfall]
        }
    }

    # A setup query frees the hold paths above, so setup slack is read only after they are done with.
    dict for {name item} $shortfalls {
        lassign $item pin shortfall
        if {[get_property $pin slack_max] < 150.0} {
            dict unset shortfalls $name
        } else {
            dict set shortfalls $name [list [sta::sta_to_db_pin $pin] $shortfall]
        }
    }

    set index 0
    dict for {name item} $shortfalls {
        lassign $item load shortfall
        insert_delay_cell $load $shortfall ${prefix}_$index ${prefix}_net_$index
        incr index
    }
    return $index
}

proc stage_dir {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage
}
