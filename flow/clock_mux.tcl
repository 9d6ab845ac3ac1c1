# Rate mux n30 path: kept out of repair, and clk_pll guided onto M6 once global routing exists
set block [ord::get_db_block]

# Cells and nets of the n30 path
set mux_nets {}
foreach name {clk_pll u_clock_gen.n30_leg} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock_mux: no net $name"
    }
    lappend mux_nets $net
}
set mux_out [$block findInst u_clock_gen.u_mux_out_nand]
set core_net [[$mux_out findITerm Y] getNet]
lappend mux_nets $core_net

# The mux output must drive exactly one small buffer. A trunk buffer there loads the output gate more than the
# n30 leg gate is loaded, which costs about 1.5 ps of duty cycle at SS.
set core_loads {}
foreach load [$core_net getITerms] {
    if {[$load isInputSignal]} {
        lappend core_loads $load
    }
}
if {[llength $core_loads] != 1} {
    error "clock_mux: [$core_net getName] has [llength $core_loads] loads, the root buffer alone expected"
}
set root_inst [[lindex $core_loads 0] getInst]
set root_master [[$root_inst getMaster] getName]
if {![regexp {^BUFx[234]_} $root_master]} {
    error "clock_mux: [$root_inst getName] is $root_master, a BUFx2 to BUFx4 expected on the mux output"
}

# Supplies go on before dont_touch, which global_connect skips (the root buffer was left without VDD and VSS)
global_connect
set mux_insts [list [$block findInst u_clock_gen.u_mux_n30_nand] $mux_out $root_inst]
foreach inst $mux_insts {
    $inst setDoNotTouch 1
}
foreach net $mux_nets {
    $net setDoNotTouch 1
}
puts "clock_mux: dont_touch on [llength $mux_insts] cells and [llength $mux_nets] nets, root buffer $root_master"

# clk_pll on M6
# The global router ran clk_pll 22 um along M2 from its M5 pin to the mux, about 930 ohm, which slowed its edges
# at the mux by 8 ps and moved the n30 duty cycle by about 1 ps. The route is replaced by an M6 trunk in the row
# of the n30 leg gate, with stacks down to each load, before detailed routing. Guides exist only after global
# routing, so in the clock-tree stage this part does nothing.
set pll_net [lindex $mux_nets 0]
set old_guides [$pll_net getGuides]
if {[llength $old_guides]} {
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    lappend grid_x [$die xMax]
    lappend grid_y [$die yMax]

    proc gcell_span {lines position} {
        set index [lsearch -sorted -integer -bisect $lines $position]
        return [list [lindex $lines $index] [lindex $lines [expr {$index + 1}]]]
    }

    # Pin and load cells, and the trunk row
    set pin_box [[lindex [[$block findBTerm clk_pll] getBPins] 0] getBBox]
    set pin_layer [[[lindex [[lindex [[$block findBTerm clk_pll] getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set ends [list [list [$pin_box xMin] [$pin_box yMax] $pin_layer]]
    set trunk_y ""
    foreach load [$pll_net getITerms] {
        lassign [$load getAvgXY] found x y
        if {!$found} {
            set box [$load getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend ends [list $x $y M1]
        if {[[$load getInst] getName] eq "u_clock_gen.u_mux_n30_nand"} {
            set trunk_y $y
        }
    }
    if {$trunk_y eq ""} {
        error "clock_mux: clk_pll does not reach u_clock_gen.u_mux_n30_nand"
    }
    lassign [gcell_span $grid_y $trunk_y] trunk_bottom trunk_top

    foreach guide $old_guides {
        odb::dbGuide_destroy $guide
    }
    set layer_order {M1 M2 M3 M4 M5 M6}
    set left ""
    set right ""
    foreach end $ends {
        lassign $end x y layer
        lassign [gcell_span $grid_x $x] column_left column_right
        lassign [gcell_span $grid_y $y] row_bottom row_top
        set left [expr {$left eq "" ? $column_left : min($left, $column_left)}]
        set right [expr {$right eq "" ? $column_right : max($right, $column_right)}]
        # Stack from the pin's own layer up to M5 in its cell, and M5 from its row to the trunk row
        foreach name [lrange $layer_order [lsearch $layer_order $layer] 4] {
            set tech_layer [$tech findLayer $name]
            odb::dbGuide_create $pll_net $tech_layer $tech_layer \
                [odb::new_Rect $column_left $row_bottom $column_right $row_top] 0
        }
        set tech_layer [$tech findLayer M5]
        odb::dbGuide_create $pll_net $tech_layer $tech_layer [odb::new_Rect $column_left \
            [expr {min($row_bottom, $trunk_bottom)}] $column_right [expr {max($row_top, $trunk_top)}]] 0
    }
    set tech_layer [$tech findLayer M6]
    odb::dbGuide_create $pll_net $tech_layer $tech_layer [odb::new_Rect $left $trunk_bottom $right $trunk_top] 0
    puts [format "clock_mux: clk_pll guided on M6 from %.2f to %.2f um, %d guides" \
        [expr {$left / double([$block getDbUnitsPerMicron])}] [expr {$right / double([$block getDbUnitsPerMicron])}] \
        [llength [$pll_net getGuides]]]
}
