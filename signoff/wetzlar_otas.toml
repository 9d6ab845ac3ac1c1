# Sign-off of the flat wetzlar_otas block
# The feed points are generated from the power grid by scripts/feed_points.tcl
include = ["signoff/wetzlar_otas.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# The flow's build folder; another one is given with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/synth.v"
odb = "$build/final/final.odb"
gds = "$build/gds/wetzlar_otas.gds"

# One SDC serves every mode; it reads SIGNOFF_MODE
[[mode]]
name = "n30"
sdc = ["constraints/wetzlar_otas.sdc"]

[[mode]]
name = "n15"
sdc = ["constraints/wetzlar_otas.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wetzlar_otas.sdc"]

# Scan ports in shift: the specification leaves their budget to us, and we give them half the scan period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan stage swaps every flop on a muxed clock for SDFHx1 and global placement stitches 16 chains by location, so SI, SE, scan_in and scan_out are wired only in the layout. With scan_en low every scan flop takes D, as in the RTL."

# Reset pins in function
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.clear_stage1", "u_core_reset_sync.clear_stage2", "u_clock_gen.u_pll_reset_sync.clear_stage1", "u_clock_gen.u_pll_reset_sync.clear_stage2"]
modes = ["n30", "n15"]
reason = "rst_core_n clears the first pair of the clk_core reset_sync and of the generator's own reset_sync on the free-running clk_pll. Two plain flops follow each pair."

[[crossing]]
scheme = "reset"
from = ["rst_dfe_n"]
to = ["u_dfe_reset_sync.clear_stage1", "u_dfe_reset_sync.clear_stage2"]
modes = ["n30", "n15"]
reason = "rst_dfe_n clears the first pair of the reset_sync on the clk_dfe tree."

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.clear_stage1", "u_ring_reset_sync.clear_stage2"]
modes = ["n30", "n15"]
reason = "rst_ring_n clears the first pair of the reset_sync on the clk_ring tree."

# Reset pins in shift
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dfe_n", "rst_ring_n", "u_clock_gen.u_pll_reset_sync.hold_stage2"]
modes = ["shift"]
reason = "The tester holds every reset pin released while the chains shift, so the generator's released reset, which also gates the clear of the core reset_sync, stays high on clk_pll. The cleared pairs are DFFASRHQNx1 cells, which have no scan twin and stay off the chains, and every other flop takes its reset synchronously."

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray"]
reason = "Gray write and read pointers of the 8-entry sample FIFO, each bit through a sync_2ff into the other side."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.writer_alive", "u_ingress.reader_up"]
reason = "Reset-done of each side of the sample FIFO, through a sync_2ff into the partner, so that the crossing is reset as a unit."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
to = ["u_ingress.head"]
reason = "FIFO words are written on clk_dfe and loaded into the head register only once the synchronized write pointer shows the entry written."

# Toggle handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_corr_handshake.request_toggle", "u_corr_handshake.src_alive", "u_corr_handshake.ack_toggle", "u_corr_handshake.dst_open", "u_corr_handshake.dst_echo"]
reason = "Request and acknowledge toggles of the correction handshake (clk_core to clk_dfe) and the link state of both sides, each through a sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["u_corr_handshake.request_held"]
to = ["u_corr_handshake.dst_request"]
reason = "Frame and oscillator correction, held on clk_core until acknowledged and taken on clk_dfe when the synchronized request toggle changes."

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_cycles_handshake.request_toggle", "u_frame_cycles_handshake.src_alive", "u_frame_cycles_handshake.ack_toggle", "u_frame_cycles_handshake.dst_open", "u_frame_cycles_handshake.dst_echo"]
reason = "Toggles and link state of the FRAME_CYCLES handshake (clk_core to clk_dfe), each through a sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["u_frame_cycles_handshake.request_held"]
to = ["u_frame_cycles_handshake.dst_request"]
reason = "FRAME_CYCLES value, held on clk_core and taken on clk_dfe when the synchronized request toggle changes."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_drop_handshake.request_toggle", "u_ingress.u_drop_handshake.src_alive", "u_ingress.u_drop_handshake.ack_toggle", "u_ingress.u_drop_handshake.dst_open", "u_ingress.u_drop_handshake.dst_echo"]
reason = "Toggles and link state of the drop count handshake (clk_dfe to clk_core), each through a sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_drop_handshake.request_held"]
to = ["u_ingress.u_drop_handshake.dst_request"]
reason = "Drop total and overflow flag, held on clk_dfe and taken on clk_core when the synchronized request toggle changes."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_access.request_toggle", "u_ring_access.src_alive", "u_ring_access.ack_toggle", "u_ring_access.dst_open", "u_ring_access.dst_echo"]
reason = "Toggles and link state of the register access handshake (clk_ring to clk_core and back), each through a sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["u_ring_access.request_held"]
to = ["u_ring_access.dst_request"]
reason = "Write flag, address and write data of a ring access, held on clk_ring and taken on clk_core when the synchronized request toggle changes."

[[crossing]]
scheme = "qualified"
from = ["u_ring_access.response_held", "u_ring_access.response_tag"]
to = ["u_ring_access.src_response", "u_ring_access.src_done"]
reason = "Read data and its tag, held on clk_core with the acknowledge and taken on clk_ring only once the synchronized acknowledge toggle matches the request."

# Registers that synthesis removes
[[retimed]]
registers = ["u_timing_loop.intake_span[0]", "u_fft.extract_jump[3]", "u_fft.extract_jump[1]", "u_fft.extract_jump[0]", "u_fft.symbol_address[3]", "u_fft.u_butterfly.parts[1].sum_s3[1]", "u_fft.u_butterfly.parts[1].sum_s3[0]"]
reason = "Synthesis folds these bits into equal registers or constants, so the netlist keeps no register of their names."

# Registers that synthesis merges with an equal register, such as corr_osc with the newest oscillator log entry.
[[retimed]]
registers = [
    "u_ring_node.job_address",
    "u_ring_node.job_command[7]",
    "u_ring_node.job_write",
    "corr_osc",
    "u_timing_loop.log_osc[0][0]",
    "u_timing_loop.log_osc[0][1]",
    "u_timing_loop.log_osc[0][2]",
    "u_timing_loop.log_osc[0][3]",
    "u_timing_loop.log_osc[0][4]",
    "u_timing_loop.log_osc[0][5]",
    "u_timing_loop.log_osc[0][6]",
    "u_timing_loop.log_osc[0][7]",
    "u_timing_loop.log_osc[0][8]",
    "u_timing_loop.log_osc[0][9]",
    "u_timing_loop.log_osc[0][10]",
    "u_timing_loop.log_osc[0][11]",
    "u_timing_loop.log_osc[0][12]",
    "u_timing_loop.log_osc[0][13]",
    "u_timing_loop.log_osc[0][14]",
    "u_timing_loop.log_osc[0][15]",
    "u_timing_loop.log_osc[0][16]",
    "u_timing_loop.log_osc[0][17]",
    "u_timing_loop.log_osc[0][18]",
    "u_timing_loop.log_osc[0][19]",
    "u_timing_loop.log_osc[0][20]",
    "u_timing_loop.log_osc[0][21]",
    "u_timing_loop.log_osc[0][22]",
    "u_timing_loop.log_osc[0][23]",
    "u_timing_loop.record_count[0]",
    "u_timing_loop.record_count[1]",
    "u_timing_loop.record_count[2]",
    "u_timing_loop.record_count[3]",
    "u_timing_loop.record_count[4]",
    "u_timing_loop.record_count[5]",
    "u_timing_loop.record_count[6]",
    "u_timing_loop.record_count[7]",
    "u_timing_loop.phase_addend[23]",
    "u_timing_loop.phase_addend[24]",
    "u_timing_loop.phase_addend[25]",
    "u_timing_loop.phase_addend[26]",
    "u_timing_loop.phase_addend[27]",
    "u_timing_loop.phase_addend[28]",
    "u_timing_loop.phase_addend[29]",
    "u_timing_loop.phase_addend[31]",
    "u_timing_loop.steer_minus_low[0]",
    "u_timing_loop.steer_minus_low[1]",
    "u_timing_loop.steer_minus_low[2]",
    "u_timing_loop.steer_minus_low[3]",
    "u_timing_loop.steer_minus_low[4]",
    "u_timing_loop.steer_minus_low[5]",
    "u_timing_loop.steer_minus_low[6]",
    "u_timing_loop.steer_minus_low[7]",
    "u_timing_loop.steer_minus_low[8]",
    "u_timing_loop.steer_minus_low[9]",
    "u_fft.extract_jump[2]",
    "u_fft.extract_jump[4]",
    "u_fft.extract_jump[7]",
    "u_fft.symbol_address[1]",
    "u_fft.symbol_address[2]",
    "u_fft.symbol_address[4]",
    "u_fft.symbol_address[9]",
    "u_fft.step[15]",
    "u_fft.step[16]",
    "u_fft.step[17]",
    "u_fft.step[19]",
    "u_correlator.u_peak_tracker.g_nid2[1].slot_index[0]",
    "u_correlator.u_peak_tracker.g_nid2[1].slot_index[1]",
    "u_correlator.u_peak_tracker.g_nid2[1].slot_index[2]",
    "u_correlator.u_peak_tracker.g_nid2[2].slot_index[0]",
    "u_correlator.u_peak_tracker.g_nid2[2].slot_index[1]",
    "u_correlator.u_peak_tracker.g_nid2[2].slot_index[2]",
    "u_correlator.g_lane[0].u_lane.take_new",
    "u_ingress.read_binary[3]",
    "u_ingress.write_binary[3]",
]
reason = "Synthesis merges each of these with another register of the same next state and keeps one name. The rtl check paired them with the survivors on two runs of the same netlist and left them unpaired on a third, where 806 registers that they feed then read as different; listed here, what they feed rests on the random runs."

# SRAM macros: the kit's views, with the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Power from the sustained n30 workload, over the window in which samples flow
[power]
workload = "test=workload_n30"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Directed runs of the top-level testbench beyond the twelve that design.json holds
[[extra_bench]]
top = "wetzlar_otas_tb"
files = ["tb/wetzlar_otas_tb.v"]
plusargs = ["+test=hf_timeout"]

# Closed loop, false alarms in holdover and a fading donor, with the donor placed by the bench (WETZLAR-OTAS testbench, section loop_tb)
[[extra_bench]]
top = "loop_tb"
files = ["tb/loop_tb.v"]
plusargs = ["+test=closed_loop"]

[[extra_bench]]
top = "loop_tb"
files = ["tb/loop_tb.v"]
plusargs = ["+test=false_alarm"]

[[extra_bench]]
top = "loop_tb"
files = ["tb/loop_tb.v"]
plusargs = ["+test=fade"]

# Register map through the ring ports (WETZLAR-OTAS testbench, section register_tb)
[[extra_bench]]
top = "register_tb"
files = ["tb/register_tb.v"]
plusargs = ["+test=registers"]

# A beam 150 samples into its windows, captured two SSB periods ahead (WETZLAR-OTAS testbench, section Runs)
[[extra_bench]]
top = "wetzlar_otas_tb"
files = ["tb/wetzlar_otas_tb.v"]
plusargs = ["+test=early_beam"]

# A donor straddling the point where a capture one period ahead comes too late (WETZLAR-OTAS testbench, section loop_tb)
[[extra_bench]]
top = "loop_tb"
files = ["tb/loop_tb.v"]
plusargs = ["+test=straddle"]

# A donor that moves earlier across its window start, each SSB captured once (WETZLAR-OTAS testbench, section loop_tb)
[[extra_bench]]
top = "loop_tb"
files = ["tb/loop_tb.v"]
plusargs = ["+test=crossing"]

# A donor early in its window moving 3.5 samples per SSB period, acquired within ten periods (WETZLAR-OTAS testbench,
# section loop_tb)
[[extra_bench]]
top = "loop_tb"
files = ["tb/loop_tb.v"]
plusargs = ["+test=early_drift"]
