# Detailed routing on the global route's guides
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir route]
set_thread_count $threads

read_db $build_dir/grt/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
# The router's count falls to a handful by the 40th iteration, and the stubborn-tile iterations after it ran for
# hours on the same few markers (r4c), so routing stops there and the marker report is written every ten iterations.
detailed_route -save_guide_updates -droute_end_iter 40 -drc_report_iter_step 10 \
    -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt
write_db $out/route.odb
