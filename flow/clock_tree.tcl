# Clock trees, SRAM clock pins on leaves of their own, timing repair at both corners
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir cts]
set_thread_count $threads

# Slow and fast corners
define_corners slow fast
suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build_dir/place/place.odb
set block [ord::get_db_block]
set ::scan_enable_free 1
read_constraints func
set_wire_parasitics
# The platform's clock wire estimate is near 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# SRAM clock pins off the tree builder's nets
# Left on, they get a macro tree of their own and arrive far from the registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        lappend sram_pins $pin [$net getName]
        $pin disconnect
    }
}
puts "clock_tree: [expr {[llength $sram_pins] / 2}] SRAM clock pins taken off"

# Clock gates
# An ICGx1 took 36 ps into its gated tree's first buffer. The gates are sized up in SLVT before the tree is built
# around them. The divider flop stays x1: the x3 flop took 67 ps from clock to QN against 60 at this light load.
set db [ord::get_db]
set gate_master ICGx3_ASAP7_75t_SL
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $gate_master]
        incr gates
    }
}
puts "clock_tree: $gates clock gates on $gate_master"

# Root buffer beside the rate mux
# The mux's NAND3x1 drove the first tree buffers 20 um away, 7 fF in all, and gave them 100 ps of slew at SS.
# One small buffer next to it keeps that gate's load close to the n30 leg gate's, which the duty cycle needs too.
# Its master is chosen with the rate mux's duty cycle in view and is set here only.
set mux_buffer_master BUFx4_ASAP7_75t_SL
set mux [$block findInst u_clock_gen.u_mux_out_nand]
set core_net [[$mux findITerm Y] getNet]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
foreach load [$core_net getITerms] {
    if {[$load isInputSignal]} {
        $load disconnect
        $load connect $root_net
    }
}
set root_buffer [odb::dbInst_create $block [$db findMaster $mux_buffer_master] clkroot_clk_core]
[$root_buffer findITerm A] connect $core_net
[$root_buffer findITerm Y] connect $root_net
set mux_box [$mux getBBox]
$root_buffer setLocation [$mux_box xMax] [$mux_box yMin]
$root_buffer setPlacementStatus PLACED

# Generator cells held in place
# The builder moves the cell that drives a tree's root to the tree's centre. It took the clk_dfe mux's output gate
# 60 um from the gate ahead of it, which then drove that wire at 282 ps of slew (clk_dfe 358 ps). The generator's
# cells are put back after the tree, and each one that drives a tree gets a BUFx12 beside it for the wire to the
# tree's first buffer. With that first buffer moved beside the gate instead, the clk_dfe skew went from 29 to 65 ps.
set generator_places [dict create]
foreach inst [$block getInsts] {
    if {[string match u_clock_gen.* [$inst getName]]} {
        dict set generator_places [$inst getName] [$inst getLocation]
    }
}

# Trees
# Clusters of 20 registers within 40 um and a buffer every 80 um gave the fewest levels at the same skew. The
# clock gates count as macros here, and clusters of two within 40 um keep their leaves off 40 fF of wire.
# The builder's obstruction awareness is off. With it, the branch points of the NE arm were moved off the window 0
# macro row to its left edge: every clk_core tree buffer above the leaves sat at x 176 to 232 um, and the ones
# that fed the leaves above the row drove them over up to 118 um of wire (141 ps). clk_core then read 398 / 458 ps
# in n30 / n15 at SS with 117 ps of skew (r5b); without it, 327 / 387 ps with 63 ps (exp2, same placement). A
# buffer that lands on a macro is legalized beside it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set leaf_diameter 40
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter $leaf_diameter -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
    -distance_between_buffers 80 -macro_clustering_size 2 -macro_clustering_max_diameter 40 -balance_levels \
    -repair_clock_nets -apply_ndr none -no_obstruction_aware

# Generator cells put back
set restored 0
dict for {name place} $generator_places {
    set inst [$block findInst $name]
    if {[$inst getLocation] eq $place} {
        continue
    }
    $inst setLocation {*}$place
    incr restored
    set tree_net [[$inst getFirstOutput] getNet]
    if {[$tree_net getSigType] ne "CLOCK"} {
        continue
    }
    set gate_net [odb::dbNet_create $block [$tree_net getName]_gate]
    $gate_net setSigType CLOCK
    [$inst getFirstOutput] disconnect
    [$inst getFirstOutput] connect $gate_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clkroot_[$tree_net getName]]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $tree_net
    set box [$inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "clock_tree: [$inst getName] put back, [$buffer getName] beside it"
}
puts "clock_tree: $restored generator cells put back"

# Delay buffers ahead of the register tree
# The builder pads the register branch until it matches its estimate for the clock-gate branch, and overshoots:
# with the pad the gated registers were 30 ps earlier than the rest. The pad and the register tree's own root
# buffer, which sits next to the tree's first buffer and only adds a stage, are taken out.
proc bypass_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach load [$output_net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    odb::dbInst_destroy $inst
    foreach load $loads {
        $load disconnect
        $load connect $input_net
    }
    odb::dbNet_destroy $output_net
}

set pads 0
foreach load [$root_net getITerms] {
    if {![$load isInputSignal]} {
        continue
    }
    set chain {}
    set inst [$load getInst]
    while {[string match delaybuf_* [$inst getName]]} {
        lappend chain $inst
        set next {}
        foreach sink [[[$inst findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend next [$sink getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
    }
    if {[string match clkbuf_regs_* [$inst getName]]} {
        lappend chain $inst
    }
    if {[llength $chain] && [string match clkbuf_regs_* [$inst getName]]} {
        foreach pad $chain {
            bypass_buffer $pad
            incr pads
        }
    }
}
puts "clock_tree: $pads delay buffers taken off the register branch"

# Delay buffers ahead of the forwarded clock
# The builder also balances the forwarded clock's buffer as a sink. On r7 it put 19 BUFx24 delay buffers (390 ps at
# SS) between a clk_core leaf and u_clock_gen.u_core_out_buf, so clk_core_out left its pin 412 ps after the mean
# clk_core arrival at the registers, where r6a had it 47 ps ahead. The DSP takes the edge from the integration notes,
# and nothing in the block is timed against it, so the chain only moves the edge and burns power: it is taken out.
set core_out [$block findInst u_clock_gen.u_core_out_buf]
if {$core_out eq "NULL"} {
    error "clock_tree: no u_clock_gen.u_core_out_buf"
}
set out_pads 0
while {1} {
    set feed [[$core_out findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] || \
            [llength [$feed getITerms]] != 2} {
        break
    }
    bypass_buffer [$driver getInst]
    incr out_pads
}
puts "clock_tree: $out_pads delay buffers taken off the forwarded clock's branch"

# First buffers beside the root buffer
# The builder puts the first buffer of each branch at that branch's centre, up to 55 um from the mux, and the
# small root buffer then drove 14 fF. Moved next to it, each first buffer drives its own long wire. This follows
# the bypass above, whose register-tree buffer had stayed 27 um away.
set root_box [$root_buffer getBBox]
set offset 0
foreach load [$root_net getITerms] {
    if {![$load isInputSignal]} {
        continue
    }
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$root_box xMax] + $offset}] [$root_box yMin]
        incr offset [[$inst getMaster] getWidth]
    }
}

# clk_pll unbuffered
# The builder gives clk_pll's eleven synchronizer and divider flops a register tree, and its first two buffers
# then also lie ahead of the rate mux and the divider, 46 ps of every clk_core path. The pin drives them directly.
set pll_net [$block findNet clk_pll]
set pll_buffers 0
while 1 {
    set buffer ""
    foreach load [$pll_net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && \
                [string match clk* [$inst getName]]} {
            set buffer $inst
            break
        }
    }
    if {$buffer eq ""} {
        break
    }
    set output_net [[$buffer findITerm Y] getNet]
    if {[regexp {^INV} [[$buffer getMaster] getName]] && $output_net ne "NULL"} {
        error "clock_tree: inverter [$buffer getName] on clk_pll"
    }
    set moved {}
    if {$output_net ne "NULL"} {
        foreach load [$output_net getITerms] {
            if {[$load isInputSignal]} {
                lappend moved $load
            }
        }
    }
    odb::dbInst_destroy $buffer
    foreach load $moved {
        $load disconnect
        $load connect $pll_net
    }
    if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
    }
    incr pll_buffers
}
puts "clock_tree: $pll_buffers buffers taken off clk_pll"

# The pin drives only the divider and the n30 leg, and one buffer drives the synchronizers and leg enables.
set pll_sync_net [odb::dbNet_create $block clk_pll_sync]
$pll_sync_net setSigType CLOCK
set pll_sync_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clkbuf_pll_sync]
set direct {u_clock_gen.u_div_flop/CLK u_clock_gen.u_mux_n30_nand/A}
set found {}
foreach load [$pll_net getITerms] {
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    if {$name in $direct} {
        lappend found $name
    } elseif {[$load isInputSignal]} {
        $load disconnect
        $load connect $pll_sync_net
    }
}
if {[llength $found] != 2} {
    error "clock_tree: clk_pll reaches only $found of $direct"
}
[$pll_sync_buffer findITerm A] connect $pll_net
[$pll_sync_buffer findITerm Y] connect $pll_sync_net
set pll_pin [lindex [[$block findBTerm clk_pll] getBPins] 0]
$pll_sync_buffer setLocation [[$pll_pin getBBox] xMin] [[$pll_pin getBBox] yMax]
$pll_sync_buffer setPlacementStatus PLACED
puts "clock_tree: clk_pll drives $found and clkbuf_pll_sync, which drives [llength [$pll_sync_net getITerms]] pins"

# Leaf diameter
# The builder's cluster diameter is only a target. It put ring-node flops up to 156 um apart on one leaf, whose
# slew at TT reached 104 ps. A leaf whose register sinks lie further apart than 90% of the diameter is split by
# halving along its longer side, and each part after the largest gets a buffer of the leaf's own master, fed from
# the leaf's input net and placed by the sink nearest the part's centre. The margin leaves room for legalization
# before the check at the end of this stage.
proc leaf_sinks {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $iterm $x $y]
    }
    return $points
}

proc leaf_span {points} {
    set span 0
    foreach a $points {
        foreach b $points {
            set span [expr {max($span, abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]))}]
        }
    }
    return $span
}

proc halve {points limit} {
    if {[llength $points] < 2 || [leaf_span $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$middle - 1}]] $limit] [halve [lrange $sorted $middle end] $limit]]
}

proc wide_leaves {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set span [leaf_span [leaf_sinks $net]]
        if {$span > $limit} {
            lappend found [list $inst $span]
        }
    }
    return $found
}

# Location of the sink nearest the sinks' centre, which is clear of macros and their halos
proc leaf_spot {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set best ""
    foreach point $points {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set spot [lrange $point 1 2]
        }
    }
    return $spot
}

set units [$block getDbUnitsPerMicron]
set split_limit [expr {round(0.9 * $leaf_diameter * $units)}]
set splits 0
foreach entry [wide_leaves $split_limit] {
    lassign $entry leaf span
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
        [halve [leaf_sinks [[$leaf findITerm Y] getNet]] $split_limit]]
    set feed [[$leaf findITerm A] getNet]
    lassign [leaf_spot [lindex $groups 0]] x y
    $leaf setLocation $x $y
    foreach group [lrange $groups 1 end] {
        set name clkbuf_split_[incr splits]
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [leaf_spot $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts [format "clock_tree: %s split in %d, sinks %.1f um apart" [$leaf getName] [llength $groups] \
        [expr {$span / double($units)}]]
}
puts "clock_tree: $splits leaf buffers added for the leaf diameter"

# Where the centre of a cluster falls on a macro or its halo, the builder puts the leaf buffer outside, and one
# such leaf at the NE macro row drove sinks 31 to 62 um away (64 ps of slew at TT). A leaf buffer further than
# half the diameter from its nearest sink moves to the sink nearest the centre.
set moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set points [leaf_sinks $net]
    if {[llength $points] == 0} {
        continue
    }
    lassign [$inst getLocation] bx by
    set nearest [tcl::mathfunc::min {*}[lmap point $points {
        expr {abs([lindex $point 1] - $bx) + abs([lindex $point 2] - $by)}
    }]]
    if {$nearest > $leaf_diameter * $units / 2} {
        lassign [leaf_spot $points] x y
        $inst setLocation $x $y
        incr moved
    }
}
puts "clock_tree: $moved leaf buffers moved to their sinks"

# Leaf buffers of each register tree, by the root net reached through buffers only
proc buffer_root {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set gate [$driver getInst]
        if {![string match BUF* [[$gate getMaster] getName]]} {
            return $net
        }
        set net [[$gate findITerm A] getNet]
    }
    error "no root above [$inst getName]"
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF*_SL [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set drives_register 0
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [[buffer_root $inst] getName] [list $inst $x $y]
}

# SRAM clock pins on leaves of their own
# An SRAM clock pin is 25 fF, as much as 50 flops, and two of them on one register leaf gave the latest arrival of
# the tree. Each pin gets a BUFx24 at the macro edge, fed from the net that feeds the nearest leaf, so that it
# arrives with the leaves. A BUFx12 there took 48 ps and made the SRAMs the latest sinks.
set sram_leaf 0
foreach {pin root} $sram_pins {
    if {![dict exists $leaves $root]} {
        error "no leaf buffer on the tree of $root for [[$pin getInst] getName]"
    }
    lassign [$pin getAvgXY] found px py
    set macro_box [[$pin getInst] getBBox]
    if {!$found} {
        set px [$macro_box xMin]
        set py [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    }
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $root] {
        lassign $leaf inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set name clkbuf_sram_[incr sram_leaf]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    set width [[$buffer getMaster] getWidth]
    set clearance [expr {3 * [$block getDbUnitsPerMicron]}]
    if {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set bx [expr {[$macro_box xMin] - $clearance - $width}]
    } else {
        set bx [expr {[$macro_box xMax] + $clearance}]
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    puts [format "clock_tree: %s on %s beside %s, %.1f um" [[$pin getInst] getName] $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Divider output on the n15 leg alone
# QN also fed the divider's own feedback and the n15 enable logic, 3.7 fF in all, and 65 ps at SS. One small buffer
# takes those two loads, which saves about 15 ps of every n15 arrival.
set divider_net [[[$block findInst u_clock_gen.u_div_flop] findITerm QN] getNet]
set divider_copy [odb::dbNet_create $block divider_qn_logic]
set divider_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] u_clock_gen.divider_qn_buf]
foreach load [$divider_net getITerms] {
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    if {[$load isInputSignal] && $name ne "u_clock_gen.u_mux_n15_nand/A"} {
        $load disconnect
        $load connect $divider_copy
    }
}
[$divider_buffer findITerm A] connect $divider_net
[$divider_buffer findITerm Y] connect $divider_copy
set divider_box [[$block findInst u_clock_gen.u_div_flop] getBBox]
$divider_buffer setLocation [$divider_box xMax] [$divider_box yMin]
$divider_buffer setPlacementStatus PLACED

# Static inputs of the rate mux
# The timer takes a pin's slew as the worst over every arc into it, so a slow static input of a mux gate slows the
# clock arc through it as well. One INVx1 drove functional_mode from the middle of the die to the rate, clk_dfe and
# clk_ring muxes (397 ps of slew at SS on r4), and scan_mode came 170 um from its pin. The scan leg then reached the
# output gate at 141 ps, and together they added about 20 ps to every clk_core arrival. The rate mux gets its own
# scan_mode buffer and inverter beside it, and its scan gate moves next to the output gate.
set mux_box [[$block findInst u_clock_gen.u_mux_out_nand] getBBox]
set scan_gate [$block findInst u_clock_gen.u_mux_scan_nand]
$scan_gate setLocation [$mux_box xMax] [$mux_box yMin]
set scan_mode_net [$block findNet scan_mode]
set rate_scan_net [odb::dbNet_create $block u_clock_gen.scan_mode_rate]
set rate_scan_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] u_clock_gen.scan_mode_rate_buf]
[$rate_scan_buffer findITerm A] connect $scan_mode_net
[$rate_scan_buffer findITerm Y] connect $rate_scan_net
[$scan_gate findITerm B] disconnect
[$scan_gate findITerm B] connect $rate_scan_net
set rate_functional_net [odb::dbNet_create $block u_clock_gen.functional_mode_rate]
set rate_inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_SL] u_clock_gen.functional_mode_rate_inv]
[$rate_inverter findITerm A] connect $rate_scan_net
[$rate_inverter findITerm Y] connect $rate_functional_net
foreach gate {u_clock_gen.u_mux_n30_nand u_clock_gen.u_mux_n15_nand} {
    set pin [[$block findInst $gate] findITerm C]
    $pin disconnect
    $pin connect $rate_functional_net
}
set offset [[$scan_gate getMaster] getWidth]
foreach inst [list $rate_scan_buffer $rate_inverter] {
    $inst setLocation [expr {[$mux_box xMax] + $offset}] [$mux_box yMin]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
}
puts "clock_tree: rate mux on its own scan_mode buffer and inverter"

# Late gated trees
# The builder places each gated tree's first buffer at that tree's centre, so an ICGx1 drove up to 7 fF of wire
# (50 ps at SS). Where a gated tree's latest register arrives after the register tree's latest, that buffer is
# moved next to the clock gate, which takes about 25 ps off, and the delay buffers that the builder put ahead of
# the gate for balance are taken out (24 ps in r3a). Earlier gated trees are left as built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
proc clock_gate_above {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            return $gate
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$gate findITerm A] getNet]
    }
    return ""
}
set core_clock [get_clocks clk_core]
set core_edge [sta::time_sta_ui [lindex [sta::Clock_waveform $core_clock] 0]]
set latest [dict create]
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$db_pin getInst] getMaster] getName]]} {
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        continue
    }
    set arrival [expr {[sta::time_sta_ui [$path arrival]] - $core_edge}]
    set gate [clock_gate_above $db_pin]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
        dict set latest $key $arrival
    }
}
if {![dict exists $latest ""]} {
    error "clock_tree: no arrival on the clk_core register tree"
}
set tree_latest [dict get $latest ""]
set late_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![dict exists $latest [$gate getName]]} {
        continue
    }
    set gate_latest [dict get $latest [$gate getName]]
    if {$gate_latest <= $tree_latest} {
        continue
    }
    lappend late_gates $gate
    set feed [[$gate findITerm CLK] getNet]
    set driver [$feed getFirstOutput]
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] && \
            [llength [$feed getITerms]] == 2} {
        bypass_buffer [$driver getInst]
        set feed [[$gate findITerm CLK] getNet]
        set driver [$feed getFirstOutput]
    }
    set gate_box [$gate getBBox]
    set offset 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setLocation [expr {[$gate_box xMax] + $offset}] [$gate_box yMin]
            incr offset [[$inst getMaster] getWidth]
        }
    }
    puts [format "clock_tree: %s first buffer moved, latest %.1f ps against %.1f" [$gate getName] $gate_latest \
        $tree_latest]
}

# Delay buffers above the late gates
# The builder also pads the gate level of the tree, above several clock gates at once. On r4exp two such buffers
# (30 and 34 ps) lay on the path to the latest sink, behind a peak-tracker ring gate. Above each late gate, the delay
# buffer nearest the root is taken out. In a probe on r4exp that brought the latest sink 12 ps earlier and left
# the skew at 65 ps.
set padding {}
foreach gate $late_gates {
    set top ""
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {[string match delaybuf_* [[$driver getInst] getName]]} {
            set top [[$driver getInst] getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$top ne "" && $top ni $padding} {
        lappend padding $top
    }
}
foreach name $padding {
    bypass_buffer [$block findInst $name]
}
puts "clock_tree: [llength $padding] delay buffers above late clock gates taken out: $padding"

# Early leaves held back
# The register tree alone spreads over about 70 ps. A leaf whose registers all arrive more than 60 ps before the
# latest sink gets a BUFx4 ahead of it, about 18 ps at SS, which keeps the skew inside 80 ps.
estimate_parasitics -placement
sta::worst_slack_cmd max
set sink_latest -1e30
set leaf_earliest [dict create]
set leaf_insts [dict create]
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$db_pin getInst] getMaster] getName]]} {
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        continue
    }
    set arrival [expr {[sta::time_sta_ui [$path arrival]] - $core_edge}]
    set sink_latest [expr {max($sink_latest, $arrival)}]
    set driver [[$db_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set leaf [[$driver getInst] getName]
    dict set leaf_insts $leaf [$driver getInst]
    if {![dict exists $leaf_earliest $leaf] || $arrival < [dict get $leaf_earliest $leaf]} {
        dict set leaf_earliest $leaf $arrival
    }
}
set held 0
dict for {leaf arrival} $leaf_earliest {
    if {$arrival >= $sink_latest - 60} {
        continue
    }
    set inst [dict get $leaf_insts $leaf]
    set feed [[$inst findITerm A] getNet]
    set hold_net [odb::dbNet_create $block ${leaf}_held]
    $hold_net setSigType CLOCK
    set hold_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] ${leaf}_hold]
    [$hold_buffer findITerm A] connect $feed
    [$hold_buffer findITerm Y] connect $hold_net
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $hold_net
    set leaf_box [$inst getBBox]
    $hold_buffer setLocation [$leaf_box xMin] [$leaf_box yMax]
    $hold_buffer setPlacementStatus PLACED
    incr held
}
puts [format "clock_tree: %d leaves held back, latest sink %.1f ps" $held $sink_latest]

# Constraints after the tree
# The leg enables were held by case analysis for the tree builder. After the tree both legs are timed as two clocks.
unset_case_analysis [get_pins u_clock_gen.u_mux_n30_nand/B]
unset_case_analysis [get_pins u_clock_gen.u_mux_n15_nand/B]
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# The rate mux's n30 path stays out of every repair from here on
source [file join $flow_dir clock_mux.tcl]

# Repair at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
puts "clock_tree: [delay_scan_inputs 10.0 cts_hold_scan] delay cells at scan inputs"
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
puts [format "clock_tree: setup_wns_ps %.1f hold_wns_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_clock_skew -setup
report_clock_skew -hold

# Leaf diameter after legalization
set wide [wide_leaves [expr {$leaf_diameter * $units}]]
foreach entry $wide {
    lassign $entry leaf span
    puts [format "clock_tree: leaf %s has sinks %.1f um apart" [$leaf getName] [expr {$span / double($units)}]]
}
if {[llength $wide]} {
    error "clock_tree: [llength $wide] leaves wider than $leaf_diameter um"
}

write_db $out/cts.odb
