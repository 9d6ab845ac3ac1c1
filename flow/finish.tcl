# Fill, supply connections and the final views: database, DEF, netlist and SPEF
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir final]
set_thread_count $threads

read_libs
read_db $build_dir/route/route.odb
set block [ord::get_db_block]

# Every free site filled, decaps first
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# Parasitics with the kit's extraction rules, for the stage reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
