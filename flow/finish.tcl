# Fill, supply connections and the final views: database, DEF, netlist and SPEF
source [file join [file dirname [info script]] settings.tcl]
set out [stage_dir final]
set_thread_count $threads

read_libs
read_db $build_dir/eco/eco.odb
set block [ord::get_db_block]

# Every free site filled, decaps first, in both threshold flavours so that each implant has its own fill
set fillers {}
foreach vt {L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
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
