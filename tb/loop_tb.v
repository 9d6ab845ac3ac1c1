// Closed-loop, false-alarm and fade runs of wetzlar_otas, with the donor placed by the bench
`timescale 1ns/1ps

module loop_tb;

    // Register map
    localparam [7:0] NODE_ID            = 8'h5A;
    localparam [7:0] REG_CONTROL        = 8'h01;
    localparam [7:0] REG_STATUS         = 8'h02;
    localparam [7:0] REG_FRAME_CYCLES   = 8'h03;
    localparam [7:0] REG_SSB_PERIOD     = 8'h04;
    localparam [7:0] REG_PEAK_THRESHOLD = 8'h05;
    localparam [7:0] REG_HOLDOVER       = 8'h06;
    localparam [7:0] REG_DEADBAND       = 8'h07;
    localparam [7:0] REG_STORE_RATIO    = 8'h0B;
    localparam [7:0] REG_DROP_COUNT     = 8'h12;
    localparam [7:0] REG_DRIFT          = 8'h13;
    localparam [7:0] REG_OSC_CORR       = 8'h14;
    localparam [7:0] REG_FRAME_ERROR    = 8'h15;
    localparam [7:0] REG_RECORD_COUNT   = 8'h16;
    localparam [7:0] REG_SSB_COUNT      = 8'h17;
    localparam [7:0] REG_LAST_CELL      = 8'h18;

    // Frame layout of the first four runs: one SSB (index 0, case A) per frame at 7.68 Msps, one every second frame
    // at 3.84 Msps
    localparam integer FRAME       = 20736;
    localparam integer PEAK_FAST   = 11152;     // 16 x (274 x 2 + 4 + 145)
    localparam integer PEAK_SLOW   = 22240;     // 32 x (274 x 2 + 2 + 145)
    localparam integer DEADBAND    = 8;

    // False-alarm sweep: four levels of noise bursts
    localparam integer LEVELS = 4;
    localparam integer BURSTS_PER_LEVEL = 8;
    localparam integer CAPTURES_PER_LEVEL = 2;

    // FRAME_CYCLES of the run and the half frame that the loop takes from it
    integer    frame_cycles = FRAME;
    integer    half_cycles = FRAME / 2;

    // Template: samples 150 before to 960 after the PSS peak cover every symbol that the FFT reads
    localparam integer TEMPLATE_BEFORE = 150;
    localparam integer TEMPLATE_LENGTH = 1110;
    localparam integer CASE_SAMPLES    = 8192;

    // timing_frame_start seen at a clk_dfe edge was high in the cycle before it, the frame-start cycle
    localparam integer WRAP_SKEW = 1;

    // Clocks and resets
    reg clk_pll = 1'b0;
    reg clk_dfe = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_dfe_n = 1'b0;
    reg rst_ring_n = 1'b0;
    real pll_period_ns;

    reg  [63:0] sample_data = 64'd0;
    reg         sample_valid = 1'b0;
    wire        timing_frame_start;
    wire [31:0] timing_frame_corr;
    wire [23:0] timing_osc_corr;
    wire        timing_corr_valid;
    wire [63:0] report_data;
    wire        report_valid;
    reg         report_ready = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    reg         ring_in_frame = 1'b0;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire        clk_core_out;
    wire [15:0] scan_out;

    wetzlar_otas dut (
        .clk_pll            (clk_pll),
        .clk_scan           (1'b0),
        .clk_dfe            (clk_dfe),
        .clk_ring           (clk_ring),
        .rst_core_n         (rst_core_n),
        .rst_dfe_n          (rst_dfe_n),
        .rst_ring_n         (rst_ring_n),
        .sample_data        (sample_data),
        .sample_valid       (sample_valid),
        .timing_frame_start (timing_frame_start),
        .timing_frame_corr  (timing_frame_corr),
        .timing_osc_corr    (timing_osc_corr),
        .timing_corr_valid  (timing_corr_valid),
        .report_data        (report_data),
        .report_valid       (report_valid),
        .report_ready       (report_ready),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .clk_core_out       (clk_core_out),
        .scan_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (16'd0),
        .scan_out           (scan_out)
    );

    // Errors and the end of a run
    integer errors = 0;
    reg [8*32-1:0] test_name;

    task fail;
        input [8*160-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
            if (errors == 20) begin
                $display("BENCH FAIL %0s: stopped after %0d errors", test_name, errors);
                $finish;
            end
        end
    endtask

    task finish_test;
        begin
            if (errors == 0) begin
                $display("%0s: all checks passed at %0t", test_name, $time);
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0s: %0d errors", test_name, errors);
            end
            $finish;
        end
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", pll_period_ns)) begin
            pll_period_ns = 0.941176;
        end
        fork
            forever #(pll_period_ns / 2.0) clk_pll = ~clk_pll;
            forever #(8.138021 / 2.0) clk_dfe = ~clk_dfe;
            forever #10.0 clk_ring = ~clk_ring;
        join_none
    end

    // Every run ends within 9 ms of simulated time
    real watchdog_us;
    initial begin
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
            watchdog_us = 12000.0;
        end
        #(watchdog_us * 1000.0);
        $display("ERROR %0t: watchdog expired", $time);
        $display("BENCH FAIL %0s: watchdog", test_name);
        $finish;
    end

    // ------------------------------------------------------------------
    // Ring master, one access at a time
    // ------------------------------------------------------------------
    reg ring_busy = 1'b0;

    task ring_access;
        input         write;
        input  [7:0]  address;
        input  [31:0] data;
        output [31:0] read_data;
        reg    [63:0] bytes;
        reg    [63:0] answer;
        integer i;
        begin
            while (ring_busy) @(posedge clk_ring);
            ring_busy = 1'b1;
            bytes = {8'd0, data, address, write, 7'd0, NODE_ID};
            bytes[63:56] = bytes[7:0] ^ bytes[15:8] ^ bytes[23:16] ^ bytes[31:24] ^ bytes[39:32] ^ bytes[47:40] ^
                           bytes[55:48];
            for (i = 0; i < 8; i = i + 1) begin
                @(posedge clk_ring);
                ring_in_frame <= (i == 0);
                ring_in_data <= bytes[8*i +: 8];
            end
            @(posedge clk_ring);
            ring_in_frame <= 1'b0;
            ring_in_data <= 8'd0;
            while (ring_out_frame !== 1'b1) @(posedge clk_ring);
            for (i = 0; i < 8; i = i + 1) begin
                answer[8*i +: 8] = ring_out_data;
                @(posedge clk_ring);
            end
            ring_busy = 1'b0;
            read_data = answer[55:24];
            if (answer[9:8] !== 2'b01) begin
                $display("  %0s of register %02h answered with status %b", write ? "write" : "read", address,
                         answer[9:8]);
                fail("ring access not answered 01");
            end
        end
    endtask

    task ring_write;
        input [7:0]  address;
        input [31:0] data;
        reg   [31:0] unused;
        begin
            ring_access(1'b1, address, data, unused);
        end
    endtask

    task ring_read;
        input  [7:0]  address;
        output [31:0] data;
        begin
            ring_access(1'b0, address, 32'd0, data);
        end
    endtask

    // ------------------------------------------------------------------
    // Templates from the rate_switch case: one SSB at each rate of one donor
    // ------------------------------------------------------------------
    reg  [63:0] case_word [0:CASE_SAMPLES-1];
    reg  [63:0] template_word [0:2*TEMPLATE_LENGTH-1];   // fast template, then slow
    integer     template_half [0:1];
    integer     template_peak [0:1];
    integer     donor_nid1 = -1;
    integer     donor_nid2 = -1;
    reg  [31:0] case_threshold = 32'd0;
    real        template_noise;        // RMS of one component where the donor is silent
    real        template_signal;       // RMS of one component of the SSB itself
    real        template_snr = 0.0;    // the model's SNR of the case, dB

    function real component;
        input [63:0] word;
        input integer index;
        reg signed [7:0] value;
        begin
            value = word[8*index +: 8];
            component = value;
        end
    endfunction

    task load_templates;
        integer fd;
        integer count;
        integer i;
        integer k;
        integer slow_from;
        integer fast_from;
        integer value;
        integer burst;
        integer index;
        integer half;
        integer capture;
        integer f_index;
        integer peak;
        integer rate;
        reg [63:0] word;
        reg [31:0] address;
        reg [31:0] data;
        string line;
        string key;
        real sum;
        begin
            slow_from = -1;
            fast_from = -1;
            template_half[0] = -1;
            template_half[1] = -1;
            fd = $fopen("tests/cases/rate_switch/meta.txt", "r");
            if (fd == 0) begin
                $display("BENCH FAIL %0s: cannot open tests/cases/rate_switch/meta.txt", test_name);
                $finish;
            end
            while (!$feof(fd)) begin
                line = "";
                count = $fgets(line, fd);
                if ($sscanf(line, "%s %d", key, value) == 2) begin
                    if (key == "slow_from") slow_from = value;
                    if (key == "fast_from") fast_from = value;
                end
                if ($sscanf(line, "# SNR %f dB", sum) == 1) begin
                    template_snr = sum;
                end
                if ($sscanf(line, "# donor: NID1 %d, NID2 %d", value, i) == 2) begin
                    donor_nid1 = value;
                    donor_nid2 = i;
                end
                if ($sscanf(line, "#   burst %d, SSB %d, half frame %d, capture from sample %d, f_idx %d, peak at sample %d",
                            burst, index, half, capture, f_index, peak) == 6) begin
                    rate = (peak >= slow_from && peak < fast_from) ? 1 : 0;
                    if (index == 0 && template_half[rate] < 0) begin
                        template_half[rate] = half;
                        template_peak[rate] = peak;
                    end
                end
            end
            $fclose(fd);

            fd = $fopen("tests/cases/rate_switch/samples.hex", "r");
            if (fd == 0) begin
                $display("BENCH FAIL %0s: cannot open tests/cases/rate_switch/samples.hex", test_name);
                $finish;
            end
            count = 0;
            while (!$feof(fd) && count < CASE_SAMPLES) begin
                line = "";
                value = $fgets(line, fd);
                if ($sscanf(line, "%h", word) == 1) begin
                    case_word[count] = word;
                    count = count + 1;
                end
            end
            $fclose(fd);

            fd = $fopen("tests/cases/rate_switch/config.hex", "r");
            while (fd != 0 && !$feof(fd) && case_threshold == 32'd0) begin
                line = "";
                value = $fgets(line, fd);
                if ($sscanf(line, "%h %h", address, data) == 2 && address == REG_PEAK_THRESHOLD) begin
                    case_threshold = data;
                end
            end
            if (fd != 0) $fclose(fd);

            if (template_half[0] < 0 || template_half[1] < 0 || donor_nid1 < 0 || case_threshold == 0 ||
                template_snr == 0.0 || template_peak[0] < 600 ||
                count < template_peak[0] - TEMPLATE_BEFORE + TEMPLATE_LENGTH ||
                count < template_peak[1] - TEMPLATE_BEFORE + TEMPLATE_LENGTH) begin
                $display("BENCH FAIL %0s: rate_switch case lacks an SSB at each rate or its threshold", test_name);
                $finish;
            end
            for (k = 0; k < 2; k = k + 1) begin
                for (i = 0; i < TEMPLATE_LENGTH; i = i + 1) begin
                    template_word[k * TEMPLATE_LENGTH + i] = case_word[template_peak[k] - TEMPLATE_BEFORE + i];
                end
            end

            // Levels of the fast template: noise before the PSS, SSB from the PSS cyclic prefix on
            sum = 0.0;
            for (i = template_peak[0] - 600; i < template_peak[0] - 150; i = i + 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    sum = sum + component(case_word[i], k) ** 2;
                end
            end
            template_noise = $sqrt(sum / (450.0 * 8.0));
            sum = 0.0;
            for (i = template_peak[0] - 145; i < template_peak[0] + 951; i = i + 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    sum = sum + component(case_word[i], k) ** 2;
                end
            end
            template_signal = $sqrt(sum / (1096.0 * 8.0) - template_noise ** 2);
            $display("templates: NID1 %0d NID2 %0d, peak at sample %0d (7.68 Msps, half frame %0d) and %0d (3.84 Msps, half frame %0d), signal %0.2f and noise %0.2f LSB RMS, SNR %0.1f dB",
                     donor_nid1, donor_nid2, template_peak[0], template_half[0], template_peak[1], template_half[1],
                     template_signal, template_noise, template_snr);
        end
    endtask

    // ------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------
    localparam integer MAX_REPORTS = 256;
    integer    ssb_reports = 0;
    reg [63:0] ssb_head [0:MAX_REPORTS-1];
    reg [63:0] ssb_tail [0:MAX_REPORTS-1];
    real       ssb_time [0:MAX_REPORTS-1];
    integer    corr_reports = 0;
    reg [63:0] corr_word [0:MAX_REPORTS-1];
    integer    report_left = 0;
    reg [63:0] report_head;

    always @(posedge clk_core_out) begin
        report_ready <= rst_core_n;
        if (rst_core_n && report_valid && report_ready) begin
            if (report_left > 0) begin
                report_left = report_left - 1;
                if (report_left == 0) begin
                    ssb_head[ssb_reports % MAX_REPORTS] = report_head;
                    ssb_tail[ssb_reports % MAX_REPORTS] = report_data;
                    ssb_reports = ssb_reports + 1;
                end
            end else begin
                case (report_data[63:60])
                    4'h1: begin
                        report_head = report_data;
                        report_left = 1;
                        ssb_time[ssb_reports % MAX_REPORTS] = $realtime;
                        if (report_data[27:16] != 12'd0) begin
                            fail("SSB report word 0 bits 27:16 are not zero");
                        end
                    end
                    4'h3: begin
                        corr_word[corr_reports % MAX_REPORTS] = report_data;
                        corr_reports = corr_reports + 1;
                        $display("correction report %0d at %0t: state %0d, frame %0d, osc %0d", corr_reports,
                                 $time, report_data[59:58], $signed(report_data[31:0]), $signed(report_data[55:32]));
                        if (report_data[59:58] == 2'd3 || report_data[57:56] != 2'd0) begin
                            fail("correction report with loop state 3 or reserved bits set");
                        end
                    end
                    default: begin
                        $display("  report word %016h", report_data);
                        fail("report of a type that a Lmax 4 donor never gives");
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // DFE: the sample stream, the local wraps and the steered oscillator
    // ------------------------------------------------------------------
    // Oscillator error of the free-running clk_dfe against the donor, ppb (positive runs fast)
    integer    osc_error = 0;
    integer    osc_applied = 0;          // timing_osc_corr as the DFE applies it
    integer    loop_osc = 0;             // the loop's applied value, which changes after the wrap sample
    integer    loop_osc_next = 0;
    reg        loop_osc_change = 1'b0;

    integer    cycle = 0;
    reg        streaming = 1'b0;
    integer    spacing = 16;
    integer    next_spacing = 16;
    integer    first_cycle = 0;          // cycle at which sample 0 was driven
    integer    next_cycle = 0;
    integer    samples_sent = 0;
    integer    last_time = 0;            // timeline time of the last sample
    real       donor_time = 0.0;         // donor time of the last sample, nominal cycles

    // Local wraps as the loop sees them
    localparam integer MAX_WRAPS = 4096;
    integer    wraps = 0;
    integer    wrap_time [0:MAX_WRAPS-1];
    real       wrap_seen [0:MAX_WRAPS-1];
    reg        wrap_sample_due = 1'b0;
    integer    corrections_applied = 0;
    integer    applied_frame [0:MAX_REPORTS-1];
    integer    applied_osc [0:MAX_REPORTS-1];

    // Steering phase of the loop, in units of 1e-9 cycle, and its value after each recent sample
    localparam integer RECENT = 8192;
    reg signed [63:0] steering = 64'sd0;
    reg signed [63:0] steering_at [0:RECENT-1];
    integer           time_at [0:RECENT-1];

    // Donor bursts: the next boundary and the bursts placed but not yet played
    localparam integer MAX_BURSTS = 4;
    real       boundary_first = 0.0;     // donor time of boundary 0
    integer    boundary_next = 0;
    real       boundary_local [0:MAX_WRAPS-1];   // timeline position of each donor boundary
    real       donor_gain = 1.0;
    real       donor_noise = 0.0;        // bench noise added over the template
    real       background = 0.0;         // noise where no template plays
    integer    burst_start [0:MAX_BURSTS-1];
    integer    burst_rate [0:MAX_BURSTS-1];
    real       burst_gain [0:MAX_BURSTS-1];
    real       burst_noise [0:MAX_BURSTS-1];
    integer    bursts_placed = 0;
    // Timeline position of each placed PSS peak, kept longer than the bursts to tell a record's measured peak
    localparam integer MAX_PEAKS = 64;
    real       burst_peak [0:MAX_PEAKS-1];
    integer    bursts_played = 0;

    // Noise bursts, repeated every period from a first sample
    real       noise_level = 0.0;
    integer    noise_first = 0;
    integer    noise_length = 0;
    integer    noise_period = 1296;

    // Near-Gaussian noise, the sum of four uniform values, bounded at 3.5 sigma
    function real gaussian;
        input real sigma;
        real sum;
        integer i;
        begin
            sum = 0.0;
            for (i = 0; i < 4; i = i + 1) begin
                sum = sum + $urandom / 4294967296.0;
            end
            gaussian = (sum - 2.0) * 1.7320508 * sigma;
        end
    endfunction

    function [7:0] to_byte;
        input real value;
        integer rounded;
        begin
            rounded = $rtoi(value + (value < 0.0 ? -0.5 : 0.5));
            if (rounded > 127) rounded = 127;
            if (rounded < -128) rounded = -128;
            to_byte = rounded[7:0];
        end
    endfunction

    function [63:0] compose;
        input integer index;
        integer b;
        integer offset;
        integer k;
        real value;
        reg in_template;
        reg [63:0] tone;
        real gain;
        real noise;
        begin
            in_template = 1'b0;
            tone = 64'd0;
            gain = 0.0;
            noise = 0.0;
            for (b = bursts_played; b < bursts_placed; b = b + 1) begin
                offset = index - burst_start[b % MAX_BURSTS];
                if (offset >= 0 && offset < TEMPLATE_LENGTH) begin
                    in_template = 1'b1;
                    tone = template_word[burst_rate[b % MAX_BURSTS] * TEMPLATE_LENGTH + offset];
                    gain = burst_gain[b % MAX_BURSTS];
                    noise = burst_noise[b % MAX_BURSTS];
                end
            end
            for (k = 0; k < 8; k = k + 1) begin
                if (in_template) begin
                    value = gain * component(tone, k) + gaussian(noise);
                end else begin
                    value = gaussian(background);
                end
                if (noise_level > 0.0 && index >= noise_first && (index - noise_first) % noise_period < noise_length) begin
                    value = value + gaussian(noise_level);
                end
                compose[8*k +: 8] = to_byte(value);
            end
        end
    endfunction

    // Place the burst of a donor boundary that the stream has just passed. The donor sends at 7.68 Msps from
    // boundary fast_first to fast_last, every fast_interval-th boundary, and at 3.84 Msps from slow_first to
    // slow_last, every second boundary.
    integer    fast_first = 0;
    integer    fast_interval = 1;
    integer    fast_last = 1000000;
    integer    slow_first = 1000000;
    integer    slow_last = 1000000;

    task place_burst;
        input real position;
        input integer boundary;
        integer rate;
        integer peak_sample;
        real peak;
        begin
            rate = -1;
            if (boundary >= fast_first && boundary <= fast_last && (boundary - fast_first) % fast_interval == 0) begin
                rate = 0;
            end
            if (boundary >= slow_first && boundary <= slow_last && (boundary - slow_first) % 2 == 0) rate = 1;
            if (rate >= 0 && (spacing >= 24) != rate) begin
                fail("a donor burst would straddle the rate switch");
            end
            if (rate >= 0) begin
                // The SSB sits at its offset in donor time, which the steered oscillator scales
                peak = position + ((rate ? PEAK_SLOW : PEAK_FAST) + template_half[rate] * half_cycles) *
                                  (1.0 + (osc_error + osc_applied) * 1.0e-9);
                peak_sample = samples_sent - 1 + $rtoi((peak - last_time) / spacing + 0.5);
                burst_start[bursts_placed % MAX_BURSTS] = peak_sample - TEMPLATE_BEFORE;
                burst_peak[bursts_placed % MAX_PEAKS] = peak;
                burst_rate[bursts_placed % MAX_BURSTS] = rate;
                burst_gain[bursts_placed % MAX_BURSTS] = donor_gain;
                burst_noise[bursts_placed % MAX_BURSTS] = donor_noise;
                bursts_placed = bursts_placed + 1;
            end
        end
    endtask

    task steering_step;
        input integer step;
        begin
            steering = steering + loop_osc * step;
        end
    endtask

    // Phase rounded to the nearest cycle, half up
    function integer whole_cycles;
        input reg signed [63:0] phase;
        reg signed [63:0] whole;
        reg signed [63:0] rest;
        begin
            whole = phase / 64'sd1000000000;
            rest = phase - whole * 64'sd1000000000;
            if (rest < 0) begin
                whole = whole - 1;
                rest = rest + 64'sd1000000000;
            end
            whole_cycles = whole + (rest >= 64'sd500000000 ? 1 : 0);
        end
    endfunction

    task wrap_sample_taken;
        begin
            wrap_seen[(wraps - 1) % MAX_WRAPS] = $realtime;
            wrap_sample_due = 1'b0;
            if (loop_osc_change) begin
                loop_osc = loop_osc_next;
                loop_osc_change = 1'b0;
            end
        end
    endtask

    integer frame_start_cycle = -1;
    integer frame_expected = 0;

    always @(posedge clk_dfe) begin : dfe_side
        integer time_now;
        real local_rate;
        real position;
        cycle = cycle + 1;

        // Timing outputs
        if (timing_corr_valid && !timing_frame_start) begin
            fail("timing_corr_valid without timing_frame_start");
        end
        if (timing_frame_start === 1'b1) begin
            if (streaming && frame_start_cycle >= 0 && frame_expected > 0 && cycle - frame_start_cycle != frame_expected) begin
                $display("  frame of %0d cycles, expected %0d", cycle - frame_start_cycle, frame_expected);
                fail("frame length differs from FRAME_CYCLES plus the applied correction");
            end
            frame_start_cycle = cycle;
            frame_expected = streaming ? frame_cycles : 0;
            if (streaming && samples_sent > 0) begin
                wrap_time[wraps % MAX_WRAPS] = 63 + cycle - first_cycle - WRAP_SKEW;
                wrap_seen[wraps % MAX_WRAPS] = 1.0e30;
                wraps = wraps + 1;
                wrap_sample_due = 1'b1;
            end
            if (timing_corr_valid) begin
                osc_applied = $signed(timing_osc_corr);
                loop_osc_next = osc_applied;
                loop_osc_change = 1'b1;
                frame_expected = frame_expected + $signed(timing_frame_corr);
                applied_frame[corrections_applied % MAX_REPORTS] = $signed(timing_frame_corr);
                applied_osc[corrections_applied % MAX_REPORTS] = osc_applied;
                corrections_applied = corrections_applied + 1;
                $display("correction applied at %0t: frame %0d, osc %0d", $time, $signed(timing_frame_corr),
                         osc_applied);
            end
            // The sample taken at the wrap itself was driven in the cycle before
            if (streaming && samples_sent > 0 && last_time >= wrap_time[(wraps - 1) % MAX_WRAPS]) begin
                wrap_sample_taken;
            end
        end

        // Samples, driven 1 ns after the edge as the DFE's input delay
        sample_valid <= #1.0 1'b0;
        if (streaming && cycle >= next_cycle) begin
            if (samples_sent == 0) begin
                first_cycle = cycle;
            end
            spacing = (samples_sent == 0) ? spacing : next_spacing;
            time_now = 63 + cycle - first_cycle;

            // Donor time on the steered oscillator, and the boundaries that it passes
            local_rate = 1.0 + (osc_error + osc_applied) * 1.0e-9;
            while (samples_sent > 0 && donor_time + (time_now - last_time) / local_rate >=
                   boundary_first + boundary_next * frame_cycles) begin
                position = last_time + (boundary_first + boundary_next * frame_cycles - donor_time) * local_rate;
                boundary_local[boundary_next % MAX_WRAPS] = position;
                place_burst(position + ((boundary_next % 2) ? straddle_cycles : 0), boundary_next);
                boundary_next = boundary_next + 1;
            end
            if (samples_sent > 0) begin
                donor_time = donor_time + (time_now - last_time) / local_rate;
            end
            while (bursts_played < bursts_placed &&
                   samples_sent >= burst_start[bursts_played % MAX_BURSTS] + TEMPLATE_LENGTH) begin
                bursts_played = bursts_played + 1;
            end

            sample_valid <= #1.0 1'b1;
            sample_data <= #1.0 compose(samples_sent);
            steering_step(samples_sent == 0 ? 63 : time_now - last_time);
            steering_at[samples_sent % RECENT] = steering;
            time_at[samples_sent % RECENT] = time_now;
            last_time = time_now;
            samples_sent = samples_sent + 1;
            next_cycle = cycle + next_spacing;
            if (wrap_sample_due) begin
                wrap_sample_taken;
            end
        end
    end

    // Wait until the sample with this index has been driven
    task wait_sample;
        input integer index;
        begin
            while (samples_sent <= index) @(posedge clk_dfe);
        end
    endtask

    // ------------------------------------------------------------------
    // Record checks from the interface and timing loop specifications
    // ------------------------------------------------------------------
    localparam integer MAX_HISTORY = 256;
    integer    history = 0;
    reg [15:0] history_frame [0:MAX_HISTORY-1];
    reg [31:0] history_position [0:MAX_HISTORY-1];
    integer    history_spacing [0:MAX_HISTORY-1];
    reg        history_used [0:MAX_HISTORY-1];
    integer    records_checked = 0;
    integer    record_count = 0;          // RECORD_COUNT as last read
    integer    loop_state = 0;
    integer    drift = 0;
    integer    osc_corr = 0;
    integer    frame_error = 0;
    integer    expect_drift = 0;
    integer    corrections_seen = 0;
    reg        donor_report = 1'b0;       // the last report decoded to the donor
    integer    donor_burst = -1;          // burst of the last donor report
    integer    donor_boundary = -1;       // donor boundary of the last donor report
    reg        burst_names_ssb = 1'b1;    // no window holds two of the donor's SSBs
    integer    straddle_cycles = 0;       // odd frames' donor bursts this much later (straddle)

    // First symbol of SSB index i in case A, and its peak offset in cycles
    function integer offset_of;
        input integer index;
        input integer rate;
        integer symbol;
        integer extra;
        begin
            symbol = (index % 2 == 0 ? 2 : 8) + 14 * (index / 2);
            extra = rate ? 2 * ((symbol + 6) / 7) : 4 * ((symbol + 13) / 14);
            offset_of = (274 * symbol + extra + 145) * (rate ? 32 : 16);
        end
    endfunction

    // The specified fit over the history, and the bound that the sample grid puts on its slope
    task spec_fit;
        output integer updated;
        output integer value;
        output real bound;
        integer i;
        integer n;
        reg signed [15:0] u;
        reg signed [31:0] step;
        reg signed [31:0] y;
        reg signed [63:0] sum_u;
        reg signed [63:0] sum_uu;
        reg signed [63:0] sum_y;
        reg signed [63:0] sum_uy;
        reg signed [127:0] big_m;
        reg signed [127:0] big_d;
        reg [127:0] q1;
        reg [127:0] s;
        reg [127:0] q2;
        reg [127:0] magnitude;
        reg [31:0] newest;
        real mean;
        real spread;
        begin
            n = 0;
            sum_u = 0;
            sum_uu = 0;
            sum_y = 0;
            sum_uy = 0;
            newest = history_position[(history - 1) % MAX_HISTORY];
            for (i = history - 1; i >= 0 && i >= history - MAX_HISTORY; i = i - 1) begin
                u = history_frame[i % MAX_HISTORY] - history_frame[(history - 1) % MAX_HISTORY];
                step = u * frame_cycles;
                y = history_position[i % MAX_HISTORY] - newest - step;
                history_used[i % MAX_HISTORY] = u >= -16'sd1023 && u <= 16'sd0 && y >= -32'sd8388608 && y < 32'sd8388608;
                if (history_used[i % MAX_HISTORY]) begin
                    n = n + 1;
                    sum_u = sum_u + u;
                    sum_uu = sum_uu + u * u;
                    sum_y = sum_y + y;
                    sum_uy = sum_uy + u * y;
                end
            end
            big_d = n * sum_uu - sum_u * sum_u;
            big_m = n * sum_uy - sum_u * sum_y;
            updated = (n >= 4 && big_d != 0);
            value = 0;
            bound = 0.0;
            if (updated) begin
                q1 = ((big_m < 0 ? -big_m : big_m) << 22) / big_d;
                if (q1 > 128'h7_FFFF_FFFF) q1 = 128'h7_FFFF_FFFF;
                s = (q1 + 1) >> 1;
                if (s > 128'h3_FFFF_FFFF) s = 128'h3_FFFF_FFFF;
                q2 = ((s * 1953125) >> 11) / frame_cycles;
                if (q2 > 128'h7_FFFF_FFFF) q2 = 128'h7_FFFF_FFFF;
                magnitude = (q2 + 1) >> 1;
                if (magnitude > 128'h7F_FFFF) magnitude = 128'h7F_FFFF;
                value = big_m < 0 ? -magnitude : magnitude;

                // A position is off its boundary by at most half a sample, plus a cycle of rounding
                mean = 1.0 * sum_u / n;
                spread = 1.0 * sum_uu - mean * sum_u;
                bound = 0.0;
                for (i = history - 1; i >= 0 && i >= history - MAX_HISTORY; i = i - 1) begin
                    if (history_used[i % MAX_HISTORY]) begin
                        u = history_frame[i % MAX_HISTORY] - history_frame[(history - 1) % MAX_HISTORY];
                        bound = bound + (u > mean ? u - mean : mean - u) * (history_spacing[i % MAX_HISTORY] / 2 + 1);
                    end
                end
                bound = bound / spread * 1.0e9 / frame_cycles + 1.0;
            end
        end
    endtask

    // Registers after each report, against what the specification makes of it
    integer    record_wrap = 0;           // latest wrap at the arrival of the last stored record
    integer    fitted = 0;
    real       bound = 0.0;
    integer    ssb_period = FRAME;
    integer    window_first = 0;
    reg        fit_updated = 1'b0;
    integer    donor_records = 0;
    integer    weak_records = 0;

    // What each run expects of the records
    reg        donor_expected = 1'b1;
    reg        hold_expected = 1'b0;
    reg        judge_overshoot = 1'b0;
    integer    weak_window = 256;
    reg        sweep_active = 1'b0;
    integer    sweep_window = 1000;
    // HOLDOVER_FRAMES of false_alarm and fade, +holdover_frames=N to change it (tb/README.rst, section loop_tb)
    integer    fade_holdover = 4;
    integer    level_captures [0:LEVELS-1];
    integer    level_power [0:LEVELS-1];

    task check_record;
        input integer index;
        reg [63:0] head;
        reg [31:0] peak_time;
        reg [31:0] boundary;
        reg [31:0] data;
        reg signed [31:0] d;
        integer rate;
        integer count_read;
        integer state_read;
        integer error_read;
        integer drift_read;
        integer osc_read;
        integer stored;
        integer choices;
        integer best;
        integer error_spec [0:1];
        integer frame_spec [0:1];
        integer wrap_spec [0:1];
        integer nearest;
        integer measured;
        reg [31:0] predicted_boundary;
        real       predicted_real;
        real       distance;
        real       distance_one;
        real       distance_two;
        reg late;
        integer updated;
        integer value;
        integer w;
        integer k;
        integer i;
        real truth_error;
        begin
            fitted = 0;
            head = ssb_head[index % MAX_REPORTS];
            peak_time = ssb_tail[index % MAX_REPORTS][63:32];
            rate = head[29];

            // The measured peak lies one SSB period before the predicted peak of the report, or two for a capture
            // two periods ahead, and the report does not tell them apart. The bench takes the one nearer to a peak
            // that it placed, and on a tie a peak predicted within the first 200 samples of its window for two
            // periods ahead. A tie needs a donor that does not move between the two, and misjudging it then moves
            // the record by one period along the fit without changing its residual.
            late = (peak_time - window_first) % ssb_period < 200 * (rate ? 32 : 16);
            predicted_real = peak_time;
            distance_one = 1.0e12;
            distance_two = 1.0e12;
            for (i = (bursts_placed > MAX_PEAKS ? bursts_placed - MAX_PEAKS : 0); i < bursts_placed; i = i + 1) begin
                distance = burst_peak[i % MAX_PEAKS] - (predicted_real - ssb_period);
                if (distance < 0.0) distance = -distance;
                if (distance < distance_one) distance_one = distance;
                distance = burst_peak[i % MAX_PEAKS] - (predicted_real - 2.0 * ssb_period);
                if (distance < 0.0) distance = -distance;
                if (distance < distance_two) distance_two = distance;
            end
            if (distance_one < distance_two - 4.0) late = 1'b0;
            if (distance_two < distance_one - 4.0) late = 1'b1;
            measured = peak_time - (late ? 2 : 1) * ssb_period;
            predicted_boundary = peak_time - offset_of(head[40:35], rate) - (head[34] ? half_cycles : 0);
            boundary = predicted_boundary - (late ? ssb_period : 0);
            donor_report = head[49:41] == donor_nid1 && head[51:50] == donor_nid2 && head[40:35] == 0 &&
                           head[33] && head[34] == template_half[rate];

            // Processing of a record takes a few microseconds, the next one comes after more than a hundred
            #10000;
            ring_read(REG_RECORD_COUNT, data);
            count_read = data;
            ring_read(REG_STATUS, data);
            state_read = data[2:1];
            ring_read(REG_FRAME_ERROR, data);
            error_read = $signed(data);
            ring_read(REG_DRIFT, data);
            drift_read = $signed(data);
            ring_read(REG_OSC_CORR, data);
            osc_read = $signed(data);

            stored = count_read - record_count;
            if (stored != 0 && stored != 1) begin
                $display("  RECORD_COUNT %0d after %0d", count_read, record_count);
                fail("RECORD_COUNT moved by more than one record");
            end
            if (stored != head[28]) begin
                fail("the stored bit of the SSB report disagrees with RECORD_COUNT");
            end
            if (!stored && (error_read != frame_error || drift_read != drift || osc_read != osc_corr)) begin
                fail("FRAME_ERROR, DRIFT or OSC_CORR changed without a stored record");
            end

            // The loop measures against the latest wrap seen when the record arrives. A wrap within a
            // microsecond of the report could fall either way, so both are tried.
            choices = 0;
            for (w = wraps - 1; w >= 0 && w >= wraps - 3 && choices < 2; w = w - 1) begin
                if (wrap_seen[w % MAX_WRAPS] < ssb_time[index % MAX_REPORTS] + 1000.0) begin
                    d = boundary - wrap_time[w % MAX_WRAPS];
                    k = 0;
                    for (i = 0; i < 8 && (d >= frame_cycles - half_cycles || d < -half_cycles); i = i + 1) begin
                        if (d >= frame_cycles - half_cycles) begin
                            d = d - frame_cycles;
                            k = k + 1;
                        end else begin
                            d = d + frame_cycles;
                            k = k - 1;
                        end
                    end
                    error_spec[choices] = d;
                    frame_spec[choices] = w + k;
                    wrap_spec[choices] = w;
                    choices = choices + 1;
                    if (wrap_seen[w % MAX_WRAPS] < ssb_time[index % MAX_REPORTS] - 1000.0) begin
                        w = -1;
                    end
                end
            end
            best = (choices == 2 && error_spec[1] == error_read) ? 1 : 0;

            // A stored record: frame error and fit as specified
            if (stored) begin
                if (choices == 0 || error_read != error_spec[best]) begin
                    $display("  FRAME_ERROR %0d, specified %0d", error_read, error_spec[best]);
                    fail("FRAME_ERROR differs from the frame error of the record's report");
                end
                record_wrap = wrap_spec[best];
                history_frame[history % MAX_HISTORY] = frame_spec[best];
                history_spacing[history % MAX_HISTORY] = rate ? 32 : 16;

                // Steering phase at the measured peak
                i = samples_sent - 1;
                while (i > samples_sent - RECENT && $signed(time_at[i % RECENT] - measured) > 0) begin
                    i = i - 1;
                end
                if (time_at[i % RECENT] != measured) begin
                    fail("the measured peak of the record falls on no sample");
                end
                history_position[history % MAX_HISTORY] = boundary - whole_cycles(steering_at[i % RECENT]);
                history = history + 1;

                spec_fit(updated, value, bound);
                fitted = updated;
                if (updated) begin
                    expect_drift = value;
                    fit_updated = 1'b1;
                end
                if (drift_read != expect_drift || osc_read != -expect_drift) begin
                    $display("  DRIFT %0d and OSC_CORR %0d, specified fit %0d over %0d records", drift_read, osc_read,
                             expect_drift, history);
                    fail("DRIFT or OSC_CORR differs from the specified fit over the stored records");
                end
            end

            // The donor boundary nearest to the record, against the same wrap
            nearest = 0;
            for (i = 1; i < boundary_next; i = i + 1) begin
                if ((boundary_local[i % MAX_WRAPS] - $signed(predicted_boundary)) ** 2 <
                    (boundary_local[nearest % MAX_WRAPS] - $signed(predicted_boundary)) ** 2) begin
                    nearest = i;
                end
            end
            truth_error = 0.0;
            if (choices > 0 && boundary_next > 0) begin
                truth_error = boundary_local[nearest % MAX_WRAPS] - $signed(wrap_time[wrap_spec[best] % MAX_WRAPS]);
                while (truth_error >= half_cycles) truth_error = truth_error - frame_cycles;
                while (truth_error < -half_cycles) truth_error = truth_error + frame_cycles;
            end

            $display("report %0d at %0t: burst %0d nid1 %0d index %0d hf %0d freq %0d rate %0d quality %0d power %0d %0s, RECORD_COUNT %0d LOOP %0d FRAME_ERROR %0d DRIFT %0d OSC_CORR %0d, true error %0.1f",
                     index, $time, head[59:52], head[49:41], head[40:35], head[34], head[32:30], rate, head[15:0],
                     ssb_tail[index % MAX_REPORTS][31:0], donor_report ? "donor" : "other", count_read, state_read,
                     error_read, drift_read, osc_read, truth_error);
            if (fitted) begin
                $display("  DRIFT %0d from the oscillator error, sample-grid bound %0.0f", drift_read - osc_error, bound);
            end

            // Only a capture of the donor may enter the history, and while the donor is heard each one must
            if (stored && !donor_report) begin
                fail("a capture that did not decode to the donor was stored");
            end
            if (!stored && donor_report && donor_expected) begin
                fail("a capture of the donor was not stored");
            end
            // One capture of each of the donor's SSBs. The burst number names the SSB only while each window holds
            // one, so the SSB is also found from the donor boundary nearest to the report.
            if (donor_report && burst_names_ssb && head[59:52] == donor_burst) begin
                fail("the donor's SSB of one window was reported twice");
            end
            if (donor_report && nearest == donor_boundary) begin
                $display("  donor boundary %0d again", nearest);
                fail("the donor's SSB of one frame was reported twice");
            end
            if (donor_report) begin
                donor_burst = head[59:52];
                donor_boundary = nearest;
            end
            if (stored && donor_report) begin
                donor_records = donor_records + 1;
                if (head[59:52] >= weak_window) weak_records = weak_records + 1;
            end
            if (stored && state_read != (fit_updated ? 1 : 0)) begin
                fail("loop state after a stored record is not search before the first fit and locked after it");
            end
            if (state_read != 1 && hold_expected) begin
                fail("the loop left lock while the donor was heard");
            end

            // Captures of the false-alarm sweep, counted by the level of the burst that they hold
            i = $signed({1'b0, head[59:52]}) - sweep_window;
            if (sweep_active && i >= 0 && i < LEVELS * BURSTS_PER_LEVEL) begin
                level_captures[i / BURSTS_PER_LEVEL] = level_captures[i / BURSTS_PER_LEVEL] + 1;
                if (ssb_tail[index % MAX_REPORTS][31:0] > level_power[i / BURSTS_PER_LEVEL]) begin
                    level_power[i / BURSTS_PER_LEVEL] = ssb_tail[index % MAX_REPORTS][31:0];
                end
            end
            if (sweep_active && state_read != 2) begin
                fail("the loop left holdover during the false-alarm sweep");
            end

            // A correction that this record asked for carries its frame error and the fit after it
            while (corrections_seen < corr_reports) begin
                if ($signed(corr_word[corrections_seen % MAX_REPORTS][31:0]) != error_read ||
                    $signed(corr_word[corrections_seen % MAX_REPORTS][55:32]) != osc_read) begin
                    fail("correction report differs from FRAME_ERROR and OSC_CORR of its record");
                end
                if (corr_word[corrections_seen % MAX_REPORTS][59:58] != state_read || state_read == 2 ||
                    error_read <= DEADBAND && error_read >= -DEADBAND) begin
                    fail("correction requested in holdover, inside the deadband or with the wrong loop state");
                end
                corrections_seen = corrections_seen + 1;
            end

            record_count = count_read;
            loop_state = state_read;
            frame_error = error_read;
            drift = drift_read;
            osc_corr = osc_read;
            if (stored && judge_overshoot) check_no_overshoot;
            records_checked = records_checked + 1;
        end
    endtask

    // Check every SSB report as it comes
    reg checking = 1'b0;
    initial begin : record_thread
        integer next;
        next = 0;
        forever begin
            wait (ssb_reports > next);
            checking = 1'b1;
            check_record(next);
            next = next + 1;
            checking = 1'b0;
        end
    end

    // Each applied correction must be a reported one, in order, and no sample may have been dropped
    task check_applied;
        integer i;
        reg [31:0] dropped;
        begin
            ring_read(REG_DROP_COUNT, dropped);
            if (dropped != 0) fail("samples were dropped");
            if (corrections_applied != corr_reports) begin
                $display("  %0d corrections reported, %0d applied", corr_reports, corrections_applied);
                fail("the timing outputs did not apply every reported correction once");
            end
            for (i = 0; i < corrections_applied && i < corr_reports; i = i + 1) begin
                if (applied_frame[i % MAX_REPORTS] != $signed(corr_word[i % MAX_REPORTS][31:0]) ||
                    applied_osc[i % MAX_REPORTS] != $signed(corr_word[i % MAX_REPORTS][55:32])) begin
                    fail("an applied correction differs from its report");
                end
            end
        end
    endtask

    // Every SSB result must have been reported, the last one with the cell that LAST_CELL shows
    task check_counts;
        reg [31:0] count;
        reg [31:0] last_cell;
        reg [63:0] head;
        begin
            wait (!checking);
            ring_read(REG_SSB_COUNT, count);
            ring_read(REG_LAST_CELL, last_cell);
            head = ssb_head[(ssb_reports - 1) % MAX_REPORTS];
            $display("SSB_COUNT %0d, %0d SSB reports, LAST_CELL %08h", count, ssb_reports, last_cell);
            if (count != ssb_reports || report_left != 0) begin
                fail("SSB_COUNT differs from the number of SSB reports");
            end
            if (ssb_reports > 0 && last_cell != {21'd0, head[49:41], head[51:50]}) begin
                fail("LAST_CELL differs from the cell of the last SSB report");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------
    reg [31:0] control = 32'd0;
    reg [31:0] start_control = 32'h41;    // CONTROL at the start: ENABLE and CORR_ENABLE
    integer    store_ratio = -1;

    // HOLDOVER_FRAMES of false_alarm and fade from +holdover_frames=N
    task read_fade_holdover;
        begin
            if ($value$plusargs("holdover_frames=%d", fade_holdover)) begin
                $display("HOLDOVER_FRAMES %0d instead of 4", fade_holdover);
            end
        end
    endtask

    task start;
        input integer holdover_frames;
        input [31:0] threshold;
        begin
            @(posedge clk_ring);
            #2.3;
            rst_core_n = 1'b0;
            rst_dfe_n = 1'b0;
            rst_ring_n = 1'b0;
            repeat (4) @(posedge clk_ring);
            #3.7;
            rst_ring_n = 1'b1;
            rst_dfe_n = 1'b1;
            #3.1;
            rst_core_n = 1'b1;
            repeat (6) @(posedge clk_ring);
            ring_write(REG_FRAME_CYCLES, frame_cycles);
            ring_write(REG_SSB_PERIOD, ssb_period);
            ring_write(REG_PEAK_THRESHOLD, threshold);
            ring_write(REG_HOLDOVER, holdover_frames);
            ring_write(REG_DEADBAND, DEADBAND);
            if (store_ratio >= 0) ring_write(REG_STORE_RATIO, store_ratio);

            // Samples start a few cycles after a frame start, so the frames are FRAME_CYCLES long from the first
            @(posedge clk_dfe);
            while (timing_frame_start !== 1'b1) @(posedge clk_dfe);
            @(posedge clk_dfe);
            while (timing_frame_start !== 1'b1) @(posedge clk_dfe);
            next_cycle = cycle + 2;
            streaming = 1'b1;
            wait_sample(20);
            control = start_control;
            ring_write(REG_CONTROL, control);

            // The first window starts with the first sample after ENABLE rises, about three before the answer
            window_first = time_at[(samples_sent - 3) % RECENT];
        end
    endtask

    // Rate switch in the specified order: the DFE slows first, then CONTROL.RATE, then STATUS.RATE_ACTIVE
    task slow_down;
        reg [31:0] status;
        integer polls;
        begin
            next_spacing = 32;
            wait_sample(samples_sent + 2);
            control[1] = 1'b1;
            ring_write(REG_CONTROL, control);
            status = 32'd0;
            polls = 0;
            while (!status[0] && polls < 50) begin
                ring_read(REG_STATUS, status);
                polls = polls + 1;
            end
            if (!status[0]) fail("STATUS.RATE_ACTIVE did not follow CONTROL.RATE");
            $display("n15 active after %0d polls at sample %0d", polls, samples_sent);
        end
    endtask

    // Wait until the loop has seen the wrap with this index, and a few samples more
    task wait_wrap;
        input integer index;
        begin
            while (wraps <= index || wrap_seen[index % MAX_WRAPS] > 1.0e29) @(posedge clk_dfe);
            wait_sample(samples_sent + 4);
        end
    endtask

    task expect_state;
        input integer want;
        reg [31:0] status;
        begin
            ring_read(REG_STATUS, status);
            if (status[2:1] != want) begin
                $display("  STATUS.LOOP %0d, expected %0d", status[2:1], want);
                fail("loop in the wrong state");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------
    // The specification has the oscillator correction neither overshoot nor withdraw once it applies, so from then
    // on OSC_CORR must lie within the fit's sample-grid bound of the oscillator error
    task check_no_overshoot;
        begin
            if (fitted && (osc_corr + osc_error > bound || osc_corr + osc_error < -bound)) begin
                $display("  OSC_CORR %0d against an oscillator error of %0d ppb, bound %0.0f", osc_corr, osc_error,
                         bound);
                fail("oscillator correction outside the sample-grid bound of the oscillator error");
            end
        end
    endtask

    // Closed loop: acquisition and lock at 7.68 Msps, a switch to n15, then the donor lost
    localparam integer SWITCH_WINDOW = 9;
    task run_closed_loop;
        integer origin;
        integer reports_before;
        integer seen;
        integer count;
        integer last_drift;
        real last_bound;
        reg [31:0] data;
        begin
            load_templates;
            // A 1 ppm error moves the donor by one 16-cycle sample only after 16 million cycles (about 770 frames of
            // 20,736 cycles), far more than a run can simulate. 1000 ppm moves it by 20.7 cycles per frame, as
            // 16.9 ppm would with 10 ms frames.
            if (!$value$plusargs("osc_ppb=%d", osc_error)) osc_error = 1000000;
            background = template_noise;
            donor_gain = 1.0;
            donor_noise = 0.0;
            judge_overshoot = 1'b1;
            boundary_first = -4352.0;
            fast_last = SWITCH_WINDOW - 1;
            slow_first = SWITCH_WINDOW + 1;
            slow_last = SWITCH_WINDOW + 7;
            start(2, case_threshold);
            origin = samples_sent - 2;

            // The window before the switch enters no peak, so no capture is predicted across it
            wait_sample(origin + (SWITCH_WINDOW - 1) * 1296 + 100);
            ring_write(REG_PEAK_THRESHOLD, 32'hFFFF_FFFF);
            wait_sample(origin + SWITCH_WINDOW * 1296 + 300);
            slow_down;
            ssb_period = 2 * frame_cycles;
            ring_write(REG_SSB_PERIOD, 2 * frame_cycles);
            ring_write(REG_PEAK_THRESHOLD, case_threshold);
            wait (donor_records >= SWITCH_WINDOW - 1 && !checking);
            if (donor_records != SWITCH_WINDOW - 1) fail("a donor capture at 7.68 Msps was lost");
            last_drift = drift;
            last_bound = bound;

            // n15: three records; the drift must carry on across the switch
            wait (records_checked >= SWITCH_WINDOW && !checking);
            $display("DRIFT %0d before the switch and %0d after it, bounds %0.0f and %0.0f", last_drift, drift,
                     last_bound, bound);
            if (drift - last_drift > last_bound + bound || last_drift - drift > last_bound + bound) begin
                fail("DRIFT jumps across the rate switch by more than the two fits' bounds");
            end
            wait (donor_records >= SWITCH_WINDOW + 2 && !checking);
            donor_expected = 1'b0;

            // The donor is gone: holdover at the second wrap after the last stored record
            reports_before = corr_reports;
            seen = record_wrap;
            wait_wrap(seen + 1);
            expect_state(1);
            wait_wrap(seen + 2);
            expect_state(2);
            ring_read(REG_OSC_CORR, data);
            count = $signed(data);
            wait_wrap(seen + 4);
            wait (!checking);
            expect_state(2);
            ring_read(REG_OSC_CORR, data);
            if ($signed(data) != count || corr_reports != reports_before || corrections_applied != reports_before) begin
                fail("OSC_CORR changed or a correction was requested or applied in holdover");
            end
            ring_read(REG_RECORD_COUNT, data);
            if (data != donor_records) fail("RECORD_COUNT changed in holdover");
            $display("holdover: OSC_CORR %0d held, timing_osc_corr %0d applied, %0d records, the donor moves by %0.2f cycles per frame",
                     count, osc_applied, data, (osc_error + osc_applied) * 1.0e-9 * frame_cycles);
            check_applied;
            check_counts;
        end
    endtask


    // False alarms in holdover. The weakest donor that the loop must hold is at 0 dB per antenna. Its signal is
    // 1.27 LSB RMS per component, so a burst 40 dB above it reaches the converter's full scale.
    localparam real WEAKEST_SNR_DB = 0.0;
    localparam integer NOMINAL_LAST = 7;
    localparam integer WEAK_LAST = 12;

    // PEAK_THRESHOLD lies below the weakest donor's peaks (33,040 to 37,157 in this run) and well above those of the
    // background, which schedule no capture
    localparam integer WEAKEST_THRESHOLD = 15000;

    task run_false_alarm;
        integer origin;
        integer level;
        integer corrections_before;
        integer applied_before;
        real snr;
        real weak_signal;
        real weak_gain;
        reg [31:0] data;
        reg [31:0] threshold;
        begin
            load_templates;
            osc_error = 0;

            // Donor gain and background: the template's own noise scales with the gain
            snr = 10.0 ** (WEAKEST_SNR_DB / 10.0);
            weak_signal = 1.27;
            weak_gain = weak_signal / template_signal;
            background = weak_gain * template_noise * $sqrt((10.0 ** (template_snr / 10.0) - snr) / snr);
            donor_noise = background;
            donor_gain = weak_gain * $sqrt(10.0);
            threshold = WEAKEST_THRESHOLD;
            $display("weakest donor: signal %0.2f LSB RMS at %0.1f dB SNR, background %0.2f LSB RMS, PEAK_THRESHOLD %0d",
                     weak_signal, WEAKEST_SNR_DB, background, threshold);
            boundary_first = -4352.0;
            fast_last = WEAK_LAST;
            if ($value$plusargs("store_ratio=%d", store_ratio)) begin
                $display("STORE_RATIO %0d instead of its reset value", store_ratio);
            end
            weak_window = NOMINAL_LAST + 1;
            sweep_window = WEAK_LAST + 2;
            read_fade_holdover;
            start(fade_holdover, threshold);
            origin = samples_sent - 2;
            ring_read(REG_STORE_RATIO, data);
            $display("STORE_RATIO %0d, K = %0d", data[1:0], 1 << data[1:0]);

            // Locked on a donor 10 dB above the weakest. Its PBCH crosses the threshold too, and those captures
            // alternate with the donor's own.
            wait (boundary_next > NOMINAL_LAST);
            donor_gain = weak_gain;
            wait_sample(origin + (NOMINAL_LAST + 1) * 1296 + 700);
            wait (!checking);
            if (donor_records < 4 || loop_state != 1) begin
                $display("  %0d donor records, LOOP %0d", donor_records, loop_state);
                fail("the loop did not lock on the donor before it faded");
            end
            hold_expected = 1'b1;

            // The donor fades to the weakest level. Most of its SSBs must still be stored, and a capture that
            // overlaps the one before is skipped, so two stored records of the five bursts suffice.
            donor_expected = 1'b0;
            wait_sample(origin + (WEAK_LAST + 1) * 1296 + 700);
            wait (!checking);
            $display("%0d records of the weakest donor stored", weak_records);
            if (weak_records < 2) begin
                fail("the donor faded to the weakest level stopped storing records");
            end
            hold_expected = 1'b0;

            // The donor is gone. Noise bursts of 950 samples start in every window, eight windows per level.
            corrections_before = corr_reports;
            applied_before = corrections_applied;
            noise_period = 1296;
            noise_first = origin + sweep_window * 1296 + 200;
            noise_length = 950;
            for (level = 0; level < LEVELS; level = level + 1) begin
                level_captures[level] = 0;
                level_power[level] = 0;
            end
            wait_wrap(record_wrap + fade_holdover);
            expect_state(2);
            sweep_active = 1'b1;
            for (level = 0; level < LEVELS; level = level + 1) begin
                wait_sample(origin + (sweep_window + level * BURSTS_PER_LEVEL) * 1296);
                noise_level = weak_signal * 10.0 ** ((level + 1) * 10.0 / 20.0);
                $display("noise bursts at +%0d dB, %0.1f LSB RMS, windows %0d to %0d", (level + 1) * 10, noise_level,
                         sweep_window + level * BURSTS_PER_LEVEL, sweep_window + level * BURSTS_PER_LEVEL + BURSTS_PER_LEVEL - 1);
            end
            wait_sample(origin + (sweep_window + LEVELS * BURSTS_PER_LEVEL) * 1296);
            noise_level = 0.0;
            wait_sample(origin + (sweep_window + LEVELS * BURSTS_PER_LEVEL + 1) * 1296 + 700);
            wait (!checking);

            expect_state(2);
            ring_read(REG_RECORD_COUNT, data);
            if (data != donor_records || corr_reports != corrections_before || corrections_applied != applied_before) begin
                $display("  RECORD_COUNT %0d after %0d donor records, %0d corrections", data, donor_records,
                         corr_reports - corrections_before);
                fail("a noise burst was stored or asked for a correction");
            end
            for (level = 0; level < LEVELS; level = level + 1) begin
                $display("+%0d dB: %0d captures, strongest peak power %0d", (level + 1) * 10, level_captures[level],
                         level_power[level]);
                if (level_captures[level] < CAPTURES_PER_LEVEL) begin
                    fail("too few noise bursts of this level crossed PEAK_THRESHOLD to test it");
                end
            end
            check_applied;
            check_counts;
        end
    endtask

    // Fade: a donor at the case's 10 dB SNR fades by 10 dB to 0 dB, the weakest that the loop must hold. The
    // background stays at the case's noise, and PEAK_THRESHOLD is the case's value scaled to the faded donor from
    // the start. Before the fade the donor's PBCH crosses it too, and those captures alternate with the donor's own,
    // so the loop locks on every second window.
    localparam integer FADE_FIRST = 10;
    localparam integer FADE_LAST = 21;
    localparam integer FADED_MIN = 9;

    task run_fade;
        integer origin;
        real fade_gain;
        begin
            load_templates;
            osc_error = 0;
            background = template_noise;
            donor_gain = 1.0;
            donor_noise = 0.0;
            fade_gain = $sqrt(0.1);
            boundary_first = -4352.0;
            fast_last = FADE_LAST;
            weak_window = FADE_FIRST;
            $display("fade: PEAK_THRESHOLD %0d, the donor at %0.1f dB and then %0.1f dB SNR", case_threshold / 10,
                     template_snr, template_snr - 10.0);
            read_fade_holdover;
            start(fade_holdover, case_threshold / 10);
            origin = samples_sent - 2;

            wait (boundary_next >= FADE_FIRST);
            donor_gain = fade_gain;
            donor_noise = template_noise * $sqrt(1.0 - fade_gain * fade_gain);
            wait (records_checked > 0 && donor_records >= 4 && !checking);
            if (loop_state != 1) fail("the loop did not lock on the donor before it faded");
            hold_expected = 1'b1;
            donor_expected = 1'b0;

            wait_sample(origin + (FADE_LAST + 1) * 1296 + 700);
            wait (!checking);
            $display("%0d records of the faded donor stored in windows %0d to %0d", weak_records, FADE_FIRST,
                     FADE_LAST);
            if (weak_records < FADED_MIN) begin
                fail("the faded donor stored too few records");
            end
            expect_state(1);
            check_applied;
            check_counts;
        end
    endtask

    // Straddle: the donor's peak lies about 198 samples into its search window in even frames and 8 samples later in
    // odd ones, across the point where the window's tables come too late for a capture one period ahead. The beam
    // sequencer must then capture it two periods ahead in every window, once.
    localparam integer STRADDLE_WINDOWS = 10;

    task run_straddle;
        integer origin;
        begin
            load_templates;
            osc_error = 0;
            background = template_noise;
            donor_gain = 1.0;
            donor_noise = 0.0;
            // -4,352 cycles put the peak 402 samples into its window; 204 samples earlier it lies at 198
            boundary_first = -4352.0 - 204 * 16;
            straddle_cycles = 8 * 16;
            // The jump of 128 cycles between frames reads as frame error and drift. Without corrections the loop
            // never steers, so the steering phase of a record two periods ahead, which this bench takes one period
            // before the predicted peak, stays 0 as the block's does.
            start_control = 32'h01;
            start(4, case_threshold);
            origin = samples_sent - 2;
            wait_sample(origin + (STRADDLE_WINDOWS + 1) * 1296 + 700);
            wait (!checking);
            $display("%0d donor records in %0d windows, the last of burst %0d", donor_records, STRADDLE_WINDOWS,
                     donor_burst);
            if (donor_records < STRADDLE_WINDOWS - 2) begin
                fail("the donor was not captured in every window from window 2 on");
            end
            check_applied;
            check_counts;
        end
    endtask

    // Crossing: the donor starts about 16 samples into window 1 and moves 43 cycles earlier per SSB period, so its
    // SSB crosses the start of window 7, whose table then holds it near both ends. The entry near the start is too
    // late for a capture one period ahead, and two periods ahead it would take the SSB that the entry near the end
    // captures one period ahead. Frames of 23,908 cycles with a burst in every second one.
    localparam integer CROSSING_FRAME = 23908;
    localparam integer CROSSING_WINDOWS = 12;
    localparam integer CROSSING_RECORDS = 10;

    task run_crossing;
        integer origin;
        begin
            load_templates;
            frame_cycles = CROSSING_FRAME;
            half_cycles = CROSSING_FRAME / 2;
            ssb_period = 2 * CROSSING_FRAME;
            osc_error = -900000;
            background = template_noise;
            donor_gain = 1.0;
            donor_noise = 0.0;
            judge_overshoot = 1'b1;
            store_ratio = 1;

            // Window 0 holds no burst. -4,352 cycles would put the first peak 402 samples into window 1, and the
            // oscillator error takes 53 cycles off by then.
            fast_first = 2;
            fast_interval = 2;
            boundary_first = -4352.0 - (402 - 15) * 16 + 53;

            // Window 6's table captures the SSB that moves to the end of window 7 two periods ahead, under burst 8,
            // and window 7's table the next one under burst 8 again
            burst_names_ssb = 1'b0;
            start_control = 32'h01;
            start(8, case_threshold);
            origin = samples_sent - 2;
            wait_sample(origin + CROSSING_WINDOWS * ssb_period / 16 + 2000);
            wait (!checking);

            // Window 1's table reaches window 3 two periods ahead. Windows 3 to 11 hold ten SSBs, two of them in
            // window 7, and each must give one stored record.
            $display("%0d donor records in %0d windows, the last of burst %0d", donor_records, CROSSING_WINDOWS,
                     donor_burst);
            if (donor_records < CROSSING_RECORDS) begin
                fail("the donor was not captured in every window from window 3 on");
            end
            check_applied;
            check_counts;
        end
    endtask

    // Early drift: the donor lies 111 samples into its window and moves 3.5 samples earlier per SSB period, so every
    // capture is two periods ahead and has to follow the move between two tables. Frames of 21,660 cycles with a
    // burst in every second one, and corrections on.
    localparam integer EARLY_FRAME = 21660;
    localparam integer EARLY_PERIODS = 10;

    task run_early_drift;
        integer origin;
        reg [31:0] data;
        begin
            load_templates;
            frame_cycles = EARLY_FRAME;
            half_cycles = EARLY_FRAME / 2;
            ssb_period = 2 * EARLY_FRAME;
            osc_error = -1292705;
            background = template_noise;
            donor_gain = 1.0;
            donor_noise = 0.0;
            judge_overshoot = 1'b1;
            store_ratio = 1;
            fast_first = 2;
            fast_interval = 2;
            boundary_first = -4352.0 - (402 - 110) * 16 + 70;

            // The first capture of the beam two periods ahead still lies twice the move (seven samples) off its SSB
            // and fails the storage rule. Every later one must be stored.
            donor_expected = 1'b0;
            start(8, case_threshold);
            origin = samples_sent - 2;
            wait_sample(origin + 4 * ssb_period / 16);
            wait (!checking);
            donor_expected = 1'b1;

            wait_sample(origin + EARLY_PERIODS * ssb_period / 16 + 700);
            wait (!checking);
            ring_read(REG_RECORD_COUNT, data);
            $display("%0d donor records in %0d periods, RECORD_COUNT %0d", donor_records, EARLY_PERIODS, data);
            if (data == 0 || !fit_updated) begin
                fail("the loop did not lock on the drifting donor");
            end
            expect_state(1);
            check_applied;
            check_counts;
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "closed_loop";
        end
        #1;
        case (test_name)
            "closed_loop": run_closed_loop;
            "false_alarm": run_false_alarm;
            "fade": run_fade;
            "straddle": run_straddle;
            "crossing": run_crossing;
            "early_drift": run_early_drift;
            default: begin
                $display("BENCH FAIL unknown test %0s", test_name);
                $finish;
            end
        endcase
        finish_test;
    end

endmodule
