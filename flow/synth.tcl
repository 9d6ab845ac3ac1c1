# Synthesis: hierarchical mapping to ASAP7 LVT, then a flat netlist
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(STAGE_DIR)
set top wetzlar_otas
file mkdir $out/lib

# Uncompressed run-time copies of the SS libraries
proc unpacked {name} {
    global lib_dir out
    set target $out/lib/[file rootname [file tail $name]]
    if {[file extension $name] ne ".gz"} { return $lib_dir/$name }
    exec gzip -dc $lib_dir/$name > $target
    return $target
}
set lvt_libs {}
set slvt_libs {}
foreach family {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    lappend lvt_libs [unpacked asap7sc7p5t_$family.lib.gz]
}
set seq_lvt $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach family {AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 OA_SLVT_SS_nldm_211120 SIMPLE_SLVT_SS_nldm_211120} {
    lappend slvt_libs [unpacked asap7sc7p5t_$family.lib.gz]
}
set seq_slvt $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# Kit cells instantiated in RTL and the SRAM macros stay black boxes
foreach lib [concat $lvt_libs $slvt_libs [list $seq_lvt $seq_slvt] $macro_libs] {
    read_liberty -lib $lib
}

foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $top
# State machines keep the RTL's encoding, so that every register of the netlist has its partner in the RTL.
synth -top $top -booth -noabc -nofsm

# Registers keep the names of their outputs, for equivalence and for the scan stitcher
splitnets
yosys rename -wire t:*DFF*

# Flops: every functional register gets DFFHQNx1, whose scan twin is SDFHx1.
# DFFHQx4 has no scan twin, and the reset synchronizers' asynchronous pair takes DFFASRHQNx1.
dfflibmap -liberty $seq_lvt -dont_use DFFHQx* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
    -dont_use DFFL* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
opt -purge

# Logic for delay, LVT only; the resizer may swap to SLVT later
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_args [list -D $::env(ABC_DELAY_PS) -constr $constr -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*]
foreach lib $lvt_libs { lappend abc_args -liberty $lib }
abc {*}$abc_args
opt_clean -purge

# Constants from tie cells
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets
opt_clean -purge

# Cell count per unit before flattening
set stat_args {}
foreach lib [concat $lvt_libs $slvt_libs [list $seq_lvt $seq_slvt] $macro_libs] { lappend stat_args -liberty $lib }
tee -q -o $out/cells_by_module.rpt stat {*}$stat_args -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/synth_hier.v

flatten
opt_clean -purge
tee -q -o $out/cells.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
