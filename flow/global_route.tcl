# Global routing, then setup and hold repair on routed estimates at both corners
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir grt]
set_thread_count $threads

define_corners slow fast
suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build_dir/cts/cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_dont_use $dont_use_cells

# A buffer at every port
# buffer_ports leaves out clock inputs and inputs held by case analysis, so clk_dfe and scan_mode get theirs by
# hand. insert_buffer crashes on this flat database, hence the plain database edits.
buffer_ports -inputs -outputs
proc buffer_input {name master_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set outer [$bterm getNet]
    set loads [$outer getITerms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_port_buffer"]
    set inner [odb::dbNet_create $block "${name}_buffered"]
    $inner setSigType [$outer getSigType]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
}
buffer_input clk_dfe BUFx4_ASAP7_75t_SL
buffer_input scan_mode BUFx2_ASAP7_75t_L
global_connect
detailed_placement

# Routing resources
# M2 and M3 carry most pin access, so they give up more of their tracks to the estimate.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
puts [format "global_route: before repair setup_wns_ps %.1f hold_wns_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# Margins for the extracted layout
# Run r2's extracted slews came out up to twice the global-route estimate on long nets of 75 loads, and its SRAM
# data pins missed hold by 6 ps. The flow alone caps fanout at 20 and repairs with margins on slew, load and hold.
set_max_fanout 20 [current_design]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100
global_route -start_incremental
puts "global_route: [delay_scan_inputs 15.0 hold_scan] delay cells at scan inputs"
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
puts [format "global_route: after repair setup_wns_ps %.1f hold_wns_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# clk_pll's guides onto the M6 trunk, after the last incremental route
source [file join $flow_dir clock_mux.tcl]

write_db $out/grt.odb
