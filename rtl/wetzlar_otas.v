// WETZLAR-OTAS top level
module wetzlar_otas #(
    parameter FREQ_OFFSETS = 3
) (
    input  wire        clk_pll,
    input  wire        clk_scan,
    input  wire        clk_dfe,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_dfe_n,
    input  wire        rst_ring_n,

    input  wire [63:0] sample_data,
    input  wire        sample_valid,

    output wire        timing_frame_start,
    output wire [31:0] timing_frame_corr,
    output wire [23:0] timing_osc_corr,
    output wire        timing_corr_valid,

    output wire [63:0] report_data,
    output wire        report_valid,
    input  wire        report_ready,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,

    output wire        clk_core_out,

    input  wire        scan_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Chain inputs reach the flops at stitching
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // Clocks
    wire clk_core;
    wire clk_dfe_tree;
    wire clk_ring_tree;
    wire control_rate;
    wire rate_active;
    wire pll_rst_n;

    clock_gen u_clock_gen (
        .clk_pll       (clk_pll),
        .clk_scan      (clk_scan),
        .clk_dfe       (clk_dfe),
        .clk_ring      (clk_ring),
        .scan_mode     (scan_mode),
        .rst_core_n    (rst_core_n),
        .rate_select   (control_rate),
        .clk_core      (clk_core),
        .clk_dfe_tree  (clk_dfe_tree),
        .clk_ring_tree (clk_ring_tree),
        .clk_core_out  (clk_core_out),
        .rate_active   (rate_active),
        .pll_rst_n     (pll_rst_n)
    );

    // Resets
    wire core_rst_n;
    wire dfe_rst_n;
    wire ring_rst_n;

    // Core reset gate
    // The core synchronizer stays cleared until the generator's reset has released, so the generator leaves reset
    // first. The gate is one kit AND2 fed by the pin and a flop that falls two or three clk_pll edges after the pin
    // falls and rises four or five edges after it rises, so with the pin's minimum low and high times of 6 ns its
    // inputs never switch against each other and the cleared pair sees no low-high-low glitch.
    wire core_rst_n_async;

    AND2x2_ASAP7_75t_SL u_core_reset_gate (
        .A (rst_core_n),
        .B (pll_rst_n),
        .Y (core_rst_n_async)
    );

    reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .rst_n_async (core_rst_n_async),
        .rst_n       (core_rst_n)
    );

    reset_sync u_dfe_reset_sync (
        .clk         (clk_dfe_tree),
        .rst_n_async (rst_dfe_n),
        .rst_n       (dfe_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk         (clk_ring_tree),
        .rst_n_async (rst_ring_n),
        .rst_n       (ring_rst_n)
    );

    // Register file outputs
    wire        control_enable;
    wire [1:0]  control_lmax;
    wire [1:0]  control_pattern;
    wire        control_corr_enable;
    wire [31:0] frame_cycles;
    wire        frame_cycles_start;
    wire        frame_cycles_ready;
    wire        frame_cycles_link;
    wire [31:0] ssb_period;
    wire [31:0] peak_threshold;
    wire [15:0] holdover_frames;
    wire [15:0] corr_deadband;
    wire [7:0]  hf_timeout;
    wire [1:0]  ratio_shift;
    wire        half_frame_write;
    wire        half_frame_bit;
    wire [7:0]  half_frame_burst;

    // Sample ingress
    wire        smp_avail;
    wire [63:0] smp_data;
    wire        smp_frame_start;
    wire [4:0]  smp_wrap_phase;
    wire [5:0]  smp_spacing;
    wire        smp_pop;
    wire [31:0] drop_count;
    wire        drop_overflow;

    sample_ingress u_ingress (
        .clk_dfe         (clk_dfe_tree),
        .rst_dfe_n       (dfe_rst_n),
        .sample_data     (sample_data),
        .sample_valid    (sample_valid),
        .frame_start     (timing_frame_start),
        .clk_core        (clk_core),
        .rst_core_n      (core_rst_n),
        .smp_avail       (smp_avail),
        .smp_data        (smp_data),
        .smp_frame_start (smp_frame_start),
        .smp_wrap_phase  (smp_wrap_phase),
        .smp_spacing     (smp_spacing),
        .smp_pop         (smp_pop),
        .drop_count      (drop_count),
        .drop_overflow   (drop_overflow)
    );

    // Correlator
    wire        pass_strobe;
    wire [63:0] pass_data;
    wire [31:0] pass_time;
    wire        pass_frame_start;
    wire [4:0]  pass_wrap_phase;
    wire [5:0]  pass_spacing;
    wire        peak_out_valid;
    wire [1:0]  peak_out_nid2;
    wire [31:0] peak_out_time;
    wire [31:0] peak_out_power;
    wire [2:0]  peak_out_freq;
    wire        peak_out_last;
    /* verilator lint_off UNUSEDSIGNAL */
    // Integration: the burst number of the peak tables has no reader yet
    wire [7:0]  peak_out_burst;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] sample_count;
    wire [31:0] busy_cycles;

    pss_correlator #(
        .FREQ_OFFSETS (FREQ_OFFSETS)
    ) u_correlator (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .smp_avail        (smp_avail),
        .smp_data         (smp_data),
        .smp_frame_start  (smp_frame_start),
        .smp_wrap_phase   (smp_wrap_phase),
        .smp_spacing      (smp_spacing),
        .smp_pop          (smp_pop),
        .enable           (control_enable),
        .ssb_period       (ssb_period),
        .peak_threshold   (peak_threshold),
        .pass_strobe      (pass_strobe),
        .pass_data        (pass_data),
        .pass_time        (pass_time),
        .pass_frame_start (pass_frame_start),
        .pass_wrap_phase  (pass_wrap_phase),
        .pass_spacing     (pass_spacing),
        .peak_out_valid   (peak_out_valid),
        .peak_out_nid2    (peak_out_nid2),
        .peak_out_time    (peak_out_time),
        .peak_out_power   (peak_out_power),
        .peak_out_freq    (peak_out_freq),
        .peak_out_last    (peak_out_last),
        .peak_out_burst   (peak_out_burst),
        .sample_count     (sample_count),
        .busy_cycles      (busy_cycles)
    );

    // Beam sequencer
    wire        cap_start;
    wire        cap_buffer;
    wire [31:0] cap_time;
    wire [1:0]  cap_nid2;
    wire [2:0]  cap_freq;
    wire [31:0] cap_peak_time;
    wire [7:0]  cap_burst;
    wire [2:0]  cap_beam;
    wire        cap_late;
    wire [31:0] cap_power;
    wire [1:0]  buffer_busy;
    wire [7:0]  burst_number;

    beam_sequencer u_beam_sequencer (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .enable         (control_enable),
        .ssb_period     (ssb_period),
        .peak_out_valid (peak_out_valid),
        .peak_out_nid2  (peak_out_nid2),
        .peak_out_time  (peak_out_time),
        .peak_out_power (peak_out_power),
        .peak_out_freq  (peak_out_freq),
        .peak_out_last  (peak_out_last),
        .pass_strobe    (pass_strobe),
        .pass_time      (pass_time),
        .pass_spacing   (pass_spacing),
        .buffer_busy    (buffer_busy),
        .cap_start      (cap_start),
        .cap_buffer     (cap_buffer),
        .cap_time       (cap_time),
        .cap_nid2       (cap_nid2),
        .cap_freq       (cap_freq),
        .cap_peak_time  (cap_peak_time),
        .cap_power      (cap_power),
        .cap_burst      (cap_burst),
        .cap_beam       (cap_beam),
        .cap_late       (cap_late),
        .burst_number   (burst_number)
    );

    // Capture
    wire        capture_done;
    wire        capture_buffer;
    wire [1:0]  capture_nid2;
    wire [2:0]  capture_freq;
    wire        capture_rate;
    wire [31:0] capture_peak_time;
    wire [7:0]  capture_burst;
    wire        capture_late;
    wire [31:0] capture_power;
    /* verilator lint_off UNUSEDSIGNAL */
    // Integration: the capture's beam number has no reader yet
    wire [2:0]  capture_beam;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        cap_rd_en;
    wire        cap_rd_buffer;
    wire [10:0] cap_rd_addr;
    wire [63:0] cap_rd_data;
    wire [1:0]  fft_release;

    ssb_capture u_capture (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .pass_strobe       (pass_strobe),
        .pass_data         (pass_data),
        .pass_time         (pass_time),
        .pass_spacing      (pass_spacing),
        .cap_start         (cap_start),
        .cap_buffer        (cap_buffer),
        .cap_time          (cap_time),
        .cap_nid2          (cap_nid2),
        .cap_freq          (cap_freq),
        .cap_peak_time     (cap_peak_time),
        .cap_burst         (cap_burst),
        .cap_beam          (cap_beam),
        .cap_late          (cap_late),
        .cap_power         (cap_power),
        .buffer_busy       (buffer_busy),
        .capture_done      (capture_done),
        .capture_buffer    (capture_buffer),
        .capture_nid2      (capture_nid2),
        .capture_freq      (capture_freq),
        .capture_rate      (capture_rate),
        .capture_peak_time (capture_peak_time),
        .capture_burst     (capture_burst),
        .capture_power     (capture_power),
        .capture_beam      (capture_beam),
        .capture_late      (capture_late),
        .cap_rd_en         (cap_rd_en),
        .cap_rd_buffer     (cap_rd_buffer),
        .cap_rd_addr       (cap_rd_addr),
        .cap_rd_data       (cap_rd_data),
        .fft_release       (fft_release)
    );

    // FFT and detectors
    wire        result_valid;
    wire        ssb_valid;
    wire        ssb_ready;
    wire [1:0]  ssb_nid2;
    wire [8:0]  ssb_nid1;
    wire [5:0]  ssb_index;
    wire        ssb_half_frame;
    wire        ssb_hf_known;
    wire [2:0]  ssb_freq;
    wire        ssb_rate;
    wire [31:0] ssb_peak_time;
    wire [31:0] ssb_power;
    wire [15:0] ssb_quality;
    wire        ssb_stored;
    wire [7:0]  ssb_burst;
    wire        ssb_late;
    wire        pbch_valid;
    wire        pbch_ready;
    wire [63:0] pbch_data;
    wire        pbch_last;

    ssb_fft #(
        .FREQ_OFFSETS (FREQ_OFFSETS)
    ) u_fft (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .lmax              (control_lmax),
        .ratio_shift       (ratio_shift),
        .capture_done      (capture_done),
        .capture_buffer    (capture_buffer),
        .capture_nid2      (capture_nid2),
        .capture_freq      (capture_freq),
        .capture_rate      (capture_rate),
        .capture_peak_time (capture_peak_time),
        .capture_burst     (capture_burst),
        .capture_late      (capture_late),
        .capture_power     (capture_power),
        .cap_rd_en         (cap_rd_en),
        .cap_rd_buffer     (cap_rd_buffer),
        .cap_rd_addr       (cap_rd_addr),
        .cap_rd_data       (cap_rd_data),
        .fft_release       (fft_release),
        .result_valid      (result_valid),
        .ssb_valid         (ssb_valid),
        .ssb_ready         (ssb_ready),
        .ssb_nid2          (ssb_nid2),
        .ssb_nid1          (ssb_nid1),
        .ssb_index         (ssb_index),
        .ssb_half_frame    (ssb_half_frame),
        .ssb_hf_known      (ssb_hf_known),
        .ssb_freq          (ssb_freq),
        .ssb_rate          (ssb_rate),
        .ssb_peak_time     (ssb_peak_time),
        .ssb_power         (ssb_power),
        .ssb_quality       (ssb_quality),
        .ssb_stored        (ssb_stored),
        .ssb_burst         (ssb_burst),
        .ssb_late          (ssb_late),
        .pbch_valid        (pbch_valid),
        .pbch_ready        (pbch_ready),
        .pbch_data         (pbch_data),
        .pbch_last         (pbch_last)
    );

    // Timing loop
    wire        corr_request;
    wire [31:0] corr_frame;
    wire [23:0] corr_osc;
    wire        corr_ready;
    wire        corr_report_valid;
    wire        corr_report_ready;
    wire [1:0]  corr_report_state;
    wire [23:0] corr_report_osc;
    wire [31:0] corr_report_frame;
    wire [1:0]  loop_state;
    wire [31:0] status_drift;
    wire [31:0] status_osc_corr;
    wire [31:0] status_frame_error;
    wire [8:0]  status_record_count;
    wire [15:0] status_hf_discards;

    // Integration: window_number taken from the beam sequencer's burst number
    timing_loop u_timing_loop (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .pattern             (control_pattern),
        .frame_cycles        (frame_cycles),
        .ssb_period          (ssb_period),
        .holdover_frames     (holdover_frames),
        .corr_deadband       (corr_deadband),
        .hf_timeout          (hf_timeout),
        .hf_write            (half_frame_write),
        .hf_bit              (half_frame_bit),
        .hf_burst            (half_frame_burst),
        .corr_enable         (control_corr_enable),
        .window_number       (burst_number),
        .pass_strobe         (pass_strobe),
        .pass_time           (pass_time),
        .pass_spacing        (pass_spacing),
        .pass_frame_start    (pass_frame_start),
        .pass_wrap_phase     (pass_wrap_phase),
        .ssb_valid           (result_valid),
        .ssb_index           (ssb_index),
        .ssb_half_frame      (ssb_half_frame),
        .ssb_hf_known        (ssb_hf_known),
        .ssb_rate            (ssb_rate),
        .ssb_peak_time       (ssb_peak_time),
        .ssb_quality         (ssb_quality),
        .ssb_burst           (ssb_burst),
        .ssb_late            (ssb_late),
        .ssb_stored          (ssb_stored),
        .corr_request        (corr_request),
        .corr_frame          (corr_frame),
        .corr_osc            (corr_osc),
        .corr_busy           (~corr_ready),
        .corr_report_valid   (corr_report_valid),
        .corr_report_ready   (corr_report_ready),
        .corr_report_state   (corr_report_state),
        .corr_report_osc     (corr_report_osc),
        .corr_report_frame   (corr_report_frame),
        .loop_state          (loop_state),
        .status_drift        (status_drift),
        .status_osc_corr     (status_osc_corr),
        .status_frame_error  (status_frame_error),
        .status_record_count (status_record_count),
        .status_hf_discards  (status_hf_discards)
    );

    // Report stream
    // Integration: the PBCH header takes the record of the same SSB
    report_stream u_report_stream (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .ssb_valid         (ssb_valid),
        .ssb_ready         (ssb_ready),
        .ssb_nid2          (ssb_nid2),
        .ssb_nid1          (ssb_nid1),
        .ssb_index         (ssb_index),
        .ssb_half_frame    (ssb_half_frame),
        .ssb_hf_known      (ssb_hf_known),
        .ssb_freq          (ssb_freq),
        .ssb_rate          (ssb_rate),
        .ssb_peak_time     (ssb_peak_time),
        .ssb_power         (ssb_power),
        .ssb_quality       (ssb_quality),
        .ssb_stored        (ssb_stored),
        .ssb_burst         (ssb_burst),
        .pbch_valid        (pbch_valid),
        .pbch_ready        (pbch_ready),
        .pbch_last         (pbch_last),
        .pbch_data         (pbch_data),
        .pbch_burst        (ssb_burst),
        .pbch_nid2         (ssb_nid2),
        .pbch_nid1         (ssb_nid1),
        .pbch_index        (ssb_index),
        .corr_report_valid (corr_report_valid),
        .corr_report_ready (corr_report_ready),
        .corr_report_state (corr_report_state),
        .corr_report_osc   (corr_report_osc),
        .corr_report_frame (corr_report_frame),
        .report_data       (report_data),
        .report_valid      (report_valid),
        .report_ready      (report_ready)
    );

    // Corrections into clk_dfe
    wire        corr_valid_dfe;
    wire [55:0] corr_word_dfe;

    /* verilator lint_off PINCONNECTEMPTY */
    toggle_handshake #(
        .REQUEST_WIDTH  (56),
        .RESPONSE_WIDTH (1)
    ) u_corr_handshake (
        .src_clk      (clk_core),
        .src_rst_n    (core_rst_n),
        .src_start    (corr_request),
        .src_request  ({corr_osc, corr_frame}),
        .src_ready    (corr_ready),
        .src_link     (),
        .src_done     (),
        .src_response (),
        .dst_clk      (clk_dfe_tree),
        .dst_rst_n    (dfe_rst_n),
        .dst_valid    (corr_valid_dfe),
        .dst_request  (corr_word_dfe),
        .dst_done     (corr_valid_dfe),
        .dst_response (1'b0)
    );

    // FRAME_CYCLES into clk_dfe
    wire        frame_cycles_valid_dfe;
    wire [31:0] frame_cycles_dfe;

    toggle_handshake #(
        .REQUEST_WIDTH  (32),
        .RESPONSE_WIDTH (1)
    ) u_frame_cycles_handshake (
        .src_clk      (clk_core),
        .src_rst_n    (core_rst_n),
        .src_start    (frame_cycles_start),
        .src_request  (frame_cycles),
        .src_ready    (frame_cycles_ready),
        .src_link     (frame_cycles_link),
        .src_done     (),
        .src_response (),
        .dst_clk      (clk_dfe_tree),
        .dst_rst_n    (dfe_rst_n),
        .dst_valid    (frame_cycles_valid_dfe),
        .dst_request  (frame_cycles_dfe),
        .dst_done     (frame_cycles_valid_dfe),
        .dst_response (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Frame timer
    frame_timer u_frame_timer (
        .clk                (clk_dfe_tree),
        .rst_n              (dfe_rst_n),
        .frame_cycles_valid (frame_cycles_valid_dfe),
        .frame_cycles       (frame_cycles_dfe),
        .corr_valid         (corr_valid_dfe),
        .corr_frame         (corr_word_dfe[31:0]),
        .corr_osc           (corr_word_dfe[55:32]),
        .timing_frame_start (timing_frame_start),
        .timing_frame_corr  (timing_frame_corr),
        .timing_osc_corr    (timing_osc_corr),
        .timing_corr_valid  (timing_corr_valid)
    );

    // Ring node
    wire        access_start;
    wire        access_write;
    wire [7:0]  access_address;
    wire [31:0] access_wdata;
    wire        access_ready;
    wire        access_done;
    wire [31:0] access_rdata;

    ring_node u_ring_node (
        .clk            (clk_ring_tree),
        .rst_n          (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_ready   (access_ready),
        .access_done    (access_done),
        .access_rdata   (access_rdata)
    );

    // Ring access into clk_core
    wire        register_valid;
    wire [40:0] register_request;
    wire        register_done;
    wire [31:0] register_rdata;

    /* verilator lint_off PINCONNECTEMPTY */
    toggle_handshake #(
        .REQUEST_WIDTH  (41),
        .RESPONSE_WIDTH (32)
    ) u_ring_access (
        .src_clk      (clk_ring_tree),
        .src_rst_n    (ring_rst_n),
        .src_start    (access_start),
        .src_request  ({access_write, access_address, access_wdata}),
        .src_ready    (access_ready),
        .src_link     (),
        .src_done     (access_done),
        .src_response (access_rdata),
        .dst_clk      (clk_core),
        .dst_rst_n    (core_rst_n),
        .dst_valid    (register_valid),
        .dst_request  (register_request),
        .dst_done     (register_done),
        .dst_response (register_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Registers
    register_file u_register_file (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .access_valid        (register_valid),
        .access_write        (register_request[40]),
        .access_address      (register_request[39:32]),
        .access_wdata        (register_request[31:0]),
        .access_done         (register_done),
        .access_rdata        (register_rdata),
        .control_enable      (control_enable),
        .control_rate        (control_rate),
        .control_lmax        (control_lmax),
        .control_pattern     (control_pattern),
        .control_corr_enable (control_corr_enable),
        .frame_cycles        (frame_cycles),
        .frame_cycles_start  (frame_cycles_start),
        .frame_cycles_ready  (frame_cycles_ready),
        .frame_cycles_link   (frame_cycles_link),
        .ssb_period          (ssb_period),
        .peak_threshold      (peak_threshold),
        .holdover_frames     (holdover_frames),
        .corr_deadband       (corr_deadband),
        .hf_timeout          (hf_timeout),
        .ratio_shift         (ratio_shift),
        .half_frame_write    (half_frame_write),
        .half_frame_bit      (half_frame_bit),
        .half_frame_burst    (half_frame_burst),
        .rate_active         (rate_active),
        .loop_state          (loop_state),
        .drop_overflow       (drop_overflow),
        .drop_count          (drop_count),
        .sample_count        (sample_count),
        .busy_cycles         (busy_cycles),
        .drift               (status_drift),
        .osc_corr            (status_osc_corr),
        .frame_error         (status_frame_error),
        .record_count        (status_record_count),
        .hf_discards         (status_hf_discards),
        .ssb_result          (result_valid),
        .ssb_nid1            (ssb_nid1),
        .ssb_nid2            (ssb_nid2)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

endmodule
