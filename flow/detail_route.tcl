# Detailed routing on the global route's guides
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir route]
set_thread_count $threads

read_db $build_dir/grt/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -save_guide_updates \
    -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt
write_db $out/route.odb
