// Self-checking top-level testbench for wetzlar_otas
`timescale 1ns/1ps

module wetzlar_otas_tb;

    // Register map
    localparam [7:0] NODE_ID            = 8'h5A;
    localparam [7:0] REG_ID             = 8'h00;
    localparam [7:0] REG_CONTROL        = 8'h01;
    localparam [7:0] REG_STATUS         = 8'h02;
    localparam [7:0] REG_FRAME_CYCLES   = 8'h03;
    localparam [7:0] REG_SSB_PERIOD     = 8'h04;
    localparam [7:0] REG_PEAK_THRESHOLD = 8'h05;
    localparam [7:0] REG_HOLDOVER       = 8'h06;
    localparam [7:0] REG_DEADBAND       = 8'h07;
    localparam [7:0] REG_HALF_FRAME     = 8'h08;
    localparam [7:0] REG_HF_TIMEOUT     = 8'h09;
    localparam [7:0] REG_STORE_RATIO    = 8'h0B;
    localparam [7:0] REG_SAMPLE_COUNT   = 8'h10;
    localparam [7:0] REG_BUSY_CYCLES    = 8'h11;
    localparam [7:0] REG_DROP_COUNT     = 8'h12;
    localparam [7:0] REG_DRIFT          = 8'h13;
    localparam [7:0] REG_OSC_CORR       = 8'h14;
    localparam [7:0] REG_FRAME_ERROR    = 8'h15;
    localparam [7:0] REG_RECORD_COUNT   = 8'h16;
    localparam [7:0] REG_SSB_COUNT      = 8'h17;
    localparam [7:0] REG_LAST_CELL      = 8'h18;
    localparam [7:0] REG_HF_DISCARDS    = 8'h19;
    localparam [7:0] REG_RING_STATUS    = 8'hF0;

    localparam [1:0] ST_REQUEST  = 2'b00;
    localparam [1:0] ST_DONE     = 2'b01;
    localparam [1:0] ST_CHECK    = 2'b10;
    localparam [1:0] ST_REFUSED  = 2'b11;

    localparam integer RING_LATENCY = 20;
    // Frame length while a case is set up; its own FRAME_CYCLES must reach the frame timer within one such frame
    localparam integer SETUP_FRAME_CYCLES = 2048;
    localparam integer MAX_SAMPLES  = 262144;
    localparam integer MAX_CONFIG   = 64;

    // Clocks and resets
    reg clk_pll = 1'b0;
    reg clk_dfe = 1'b0;
    reg clk_ring = 1'b0;
    reg clk_scan = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_dfe_n = 1'b0;
    reg rst_ring_n = 1'b0;

    real pll_period_ns;
    reg  pll_running = 1'b1;
    reg  ring_running = 1'b1;
    real dfe_period_ns;
    real ring_period_ns;

    // Port signals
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
    reg         scan_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    wetzlar_otas dut (
        .clk_pll            (clk_pll),
        .clk_scan           (clk_scan),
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
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // Error accounting
    integer errors = 0;
    string  run_name;
    string  test_name;

    task fail;
        input [8*160-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
            if (errors >= 20) begin
                $display("BENCH FAIL %0s: stopped after %0d errors", test_name, errors);
                $finish;
            end
        end
    endtask

    task finish_test;
        begin
            $display("shortest clk_core_out phase %0.3f ns", core_min_phase);
            if (low_power_reports > 1) begin
                $display("%0d SSB reports with power not above PEAK_THRESHOLD", low_power_reports);
            end
            if (errors == 0) begin
                $display("%0s: all checks passed at %0t", run_name, $time);
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0s: %0d errors", run_name, errors);
            end
            $finish;
        end
    endtask

    // Clock generation
    initial begin
        if (!$value$plusargs("period_ns=%f", pll_period_ns)) begin
            pll_period_ns = 0.941176;
        end
        dfe_period_ns = 8.138021;
        ring_period_ns = 20.0;
        // A held clk_pll must not wake the simulator every half period, or holding it would save little
        fork
            forever begin
                #(pll_period_ns / 2.0);
                if (pll_running) begin
                    clk_pll = ~clk_pll;
                end else begin
                    wait (pll_running);
                end
            end
            forever begin
                #(dfe_period_ns / 2.0);
                clk_dfe = ~clk_dfe;
            end
            forever begin
                #(ring_period_ns / 2.0);
                if (ring_running) begin
                    clk_ring = ~clk_ring;
                end else begin
                    wait (ring_running);
                end
            end
        join_none
    end

    // Watchdog: every case of a run gets the base time from its start, and extends the deadline by its own length
    real watchdog_base_ns = 200000.0;
    real watchdog_deadline_ns = 200000.0;
    real watchdog_extra_us = 0.0;
    initial begin
        if ($value$plusargs("watchdog_us=%f", watchdog_extra_us)) begin
            watchdog_base_ns = watchdog_extra_us * 1000.0;
            watchdog_deadline_ns = watchdog_base_ns;
        end
        while ($realtime < watchdog_deadline_ns) begin
            #10000;
        end
        $display("ERROR %0t: watchdog expired", $time);
        $display("BENCH FAIL %0s: watchdog", test_name);
        $finish;
    end

    task extend_watchdog;
        input real more_ns;
        begin
            if ($realtime + more_ns > watchdog_deadline_ns) begin
                watchdog_deadline_ns = $realtime + more_ns;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Reset windows seen from each domain
    // A domain's registers take their reset values at the third clock edge after
    // its pin falls and run again from the fifth edge after it rises. Edges are
    // numbered from the first one that sees the pin low (assert) or high
    // (release), so the registers are held at edges assert + 2 to release + 3.
    // The core domain waits for the clock generator's own synchronizer. In a
    // zero-delay simulation it runs again from the ninth clk_core edge after the
    // rise, so it is held at edges release to release + 7.
    // ------------------------------------------------------------------
    localparam integer CORE_RUN_EDGE = 9;
    integer ring_cycle = 0;
    integer dfe_cycle = 0;
    integer core_cycle = 0;

    integer ring_assert_edge = -1000;
    integer ring_release_edge = -1000;
    reg     ring_pin_seen = 1'b0;
    integer dfe_assert_edge = -1000;
    integer dfe_release_edge = -1000;
    reg     dfe_pin_seen = 1'b0;
    integer core_assert_edge = -1000;
    integer core_release_edge = -1000;
    reg     core_pin_seen = 1'b0;
    real    core_assert_time = -1.0e9;
    real    core_release_time = -1.0e9;
    real    dfe_assert_time = -1.0e9;
    real    dfe_release_time = -1.0e9;

    // Monitor arming
    // A netlist starts from arbitrary register and memory contents, so its outputs mean nothing until the power-up
    // reset has reached the registers. Each domain's monitors are therefore armed at the first edge that sees the
    // domain held in reset (assert + 3) and stay armed. Before that they neither judge nor count what the domain
    // drives, and reset_all fails if a domain was not armed by its reset.
    reg     ring_armed = 1'b0;
    reg     dfe_armed = 1'b0;
    reg     core_armed = 1'b0;

    always @(negedge rst_core_n) core_assert_time = $realtime;
    always @(posedge rst_core_n) core_release_time = $realtime;

    // Core reset as the ring node can see it, from the pin with margins for the crossing
    function core_reset_near;
        input real from_time;
        input real to_time;
        begin
            core_reset_near = (core_assert_time <= to_time + 20.0) && (core_release_time + 200.0 >= from_time);
            if (!rst_core_n && core_assert_time <= to_time + 20.0) begin
                core_reset_near = 1'b1;
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Ring master and monitor
    // ------------------------------------------------------------------
    reg  [7:0]  tx_data  [0:4095];
    reg         tx_flag  [0:4095];
    integer     tx_sent  [0:4095];
    integer     tx_head = 0;
    integer     tx_tail = 0;

    reg  [7:0]  rin_data  [0:4095];
    reg         rin_flag  [0:4095];
    reg  [7:0]  rout_data [0:4095];
    reg         rout_flag [0:4095];
    real        rin_time  [0:4095];

    integer core_release_ring_edge = -1;   // first clk_ring edge that sees rst_core_n high
    reg     core_pin_ring = 1'b0;
    integer ring_frames_passed = 0;
    reg     quiet_ring = 1'b0;
    initial quiet_ring = $test$plusargs("quiet_ring");
    integer ring_frames_answered = 0;
    integer ring_bytes_checked = 0;

    // Working variables of the byte check
    integer rm_offset;
    reg     rm_complete;
    reg     rm_ours;
    reg     rm_check_ok;
    reg [7:0] rm_xor;
    reg [7:0] rm_out_xor;
    reg [1:0] rm_status;

    always @(posedge clk_ring) begin : ring_side
        integer slot;
        integer in_edge;
        integer in_slot;
        integer start_slot;
        ring_cycle = ring_cycle + 1;
        slot = ring_cycle % 4096;

        // Record what the node samples at this edge
        rin_data[slot] = ring_in_data;
        rin_flag[slot] = ring_in_frame;
        rin_time[slot] = $realtime;
        rout_data[slot] = ring_out_data;
        rout_flag[slot] = ring_out_frame;

        if (!rst_ring_n && !ring_pin_seen) begin
            ring_assert_edge = ring_cycle;
        end
        if (rst_ring_n && ring_pin_seen) begin
            ring_release_edge = ring_cycle;
        end
        ring_pin_seen = !rst_ring_n;
        if (ring_cycle >= ring_assert_edge + 3 && (ring_pin_seen || ring_cycle <= ring_release_edge + 3)) begin
            ring_armed = 1'b1;
        end
        if (rst_core_n && core_pin_ring) begin
            core_release_ring_edge = ring_cycle;
        end
        core_pin_ring = !rst_core_n;

        // Output check, one edge at a time
        in_edge = ring_cycle - RING_LATENCY;
        in_slot = in_edge % 4096;
        if (in_edge > 8 && ring_armed) begin
            if (ring_cycle >= ring_assert_edge + 3 && (ring_pin_seen || ring_cycle <= ring_release_edge + 23)) begin
                if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0) begin
                    fail("ring_out not zero while the ring node is in reset or refilling");
                end
            end else if (in_edge >= ring_release_edge + 4 || ring_cycle <= ring_assert_edge + 2) begin
                if (ring_out_frame !== rin_flag[in_slot]) begin
                    $display("  ring edge %0d: out frame %b, in frame 20 edges before %b (19: %b, 21: %b)",
                             ring_cycle, ring_out_frame, rin_flag[in_slot], rin_flag[(in_edge + 1) % 4096],
                             rin_flag[(in_edge - 1) % 4096]);
                    fail("ring_out_frame is not ring_in_frame 20 clk_ring cycles earlier");
                end
                ring_check_byte(in_edge);
            end
        end

        // Drive the next byte
        if (tx_head != tx_tail) begin
            ring_in_frame <= tx_flag[tx_head % 4096];
            ring_in_data <= tx_data[tx_head % 4096];
            tx_sent[tx_head % 4096] = ring_cycle + 1;
            tx_head = tx_head + 1;
        end else begin
            ring_in_frame <= 1'b0;
            ring_in_data <= quiet_ring ? 8'h00 : $urandom;
        end
    end

    // Check the byte that left for the input at in_edge
    task ring_check_byte;
        input integer in_edge;
        integer f;
        integer back;
        integer b;
        reg [7:0] expected;
        reg       known;
        reg       response_check;
        begin
            // Find the frame start within the last eight edges
            f = -1;
            for (back = 0; back < 8 && f < 0; back = back + 1) begin
                if (rin_flag[(in_edge - back) % 4096]) begin
                    f = in_edge - back;
                end
            end
            if (f < 0 || f < ring_release_edge + 4 && f + 8 + RING_LATENCY >= ring_assert_edge) begin
                // Bytes outside frames pass unchanged
                if (in_edge >= ring_release_edge + 4 && ring_out_data !== rin_data[in_edge % 4096]) begin
                    $display("  byte outside a frame from edge %0d: expected %02h, seen %02h", in_edge,
                             rin_data[in_edge % 4096], ring_out_data);
                    fail("ring_out byte outside a frame differs from ring_in 20 cycles earlier");
                end
            end else begin
                rm_offset = in_edge - f;
                rm_complete = 1'b1;
                for (b = 1; b < 8; b = b + 1) begin
                    if (rin_flag[(f + b) % 4096]) begin
                        rm_complete = 1'b0;
                    end
                end
                rm_xor = 8'd0;
                for (b = 0; b < 7; b = b + 1) begin
                    rm_xor = rm_xor ^ rin_data[(f + b) % 4096];
                end
                rm_check_ok = (rm_xor == rin_data[(f + 7) % 4096]);
                rm_ours = rm_complete && rin_data[f % 4096] == NODE_ID && rin_data[(f + 1) % 4096][1:0] == ST_REQUEST;
                // A frame that met a ring reset is not judged byte by byte
                response_check = !(f <= ring_release_edge + 4 && f + 8 + RING_LATENCY >= ring_assert_edge);
                expected = rin_data[in_edge % 4096];
                known = 1'b1;
                if (rm_ours) begin
                    rm_status = rout_data[(f + 1 + RING_LATENCY) % 4096][1:0];
                    case (rm_offset)
                        0, 2: known = 1'b1;
                        1: begin
                            expected = {rin_data[(f + 1) % 4096][7:2], rm_status};
                            if (response_check && in_edge + RING_LATENCY == ring_cycle) begin
                                if (!rm_check_ok && rm_status != ST_CHECK) begin
                                    fail("frame with a bad check byte not answered with status 10");
                                end
                                if (rm_check_ok && rm_status == ST_CHECK) begin
                                    fail("frame with a good check byte answered with status 10");
                                end
                                if (rm_check_ok && rm_status == ST_REQUEST) begin
                                    fail("frame for this node left with status 00");
                                end
                                if (rm_check_ok && rm_status == ST_REFUSED &&
                                    rin_data[(f + 2) % 4096] != REG_RING_STATUS &&
                                    !core_reset_near(rin_time[f % 4096], rin_time[(f + 7) % 4096] + 20.0 * RING_LATENCY)) begin
                                    fail("frame answered 11 while the core was not in reset");
                                end
                                if (rm_check_ok && rm_status == ST_REFUSED && rin_data[(f + 2) % 4096] == REG_RING_STATUS) begin
                                    fail("RING_STATUS access refused; it must work while the core is in reset");
                                end
                                if (rm_check_ok && rm_status == ST_DONE && !rst_core_n && rin_data[(f + 2) % 4096] != REG_RING_STATUS &&
                                    core_assert_time + 200.0 < rin_time[f % 4096]) begin
                                    fail("frame answered 01 while the core was in reset");
                                end
                            end
                        end
                        3, 4, 5, 6: begin
                            // Read data, or the written data, or unchanged when refused
                            known = rin_data[(f + 1) % 4096][7] || rm_status != ST_DONE;
                        end
                        7: begin
                            rm_out_xor = 8'd0;
                            for (b = 0; b < 7; b = b + 1) begin
                                rm_out_xor = rm_out_xor ^ rout_data[(f + b + RING_LATENCY) % 4096];
                            end
                            expected = rm_out_xor;
                        end
                        default: known = 1'b1;
                    endcase
                    if (!response_check) begin
                        known = 1'b0;
                    end
                end
                if (known && ring_out_data !== expected) begin
                    $display("  ring frame from edge %0d byte %0d: expected %02h, seen %02h (frame %0s, ours %b, check %b)",
                             f, rm_offset, expected, ring_out_data, rm_complete ? "complete" : "cut", rm_ours, rm_check_ok);
                    fail("ring_out byte differs from the specified response or pass-through");
                end
                ring_bytes_checked = ring_bytes_checked + 1;
                if (rm_offset == 7) begin
                    if (rm_ours) begin
                        ring_frames_answered = ring_frames_answered + 1;
                    end else begin
                        ring_frames_passed = ring_frames_passed + 1;
                    end
                end
            end
        end
    endtask

    // Queue one frame; length below 8 sends a frame cut short.
    // Returns the queue index of its first byte.
    task ring_queue_frame;
        input [63:0] bytes;
        input integer length;
        output integer index;
        integer i;
        begin
            index = tx_tail;
            for (i = 0; i < length; i = i + 1) begin
                tx_data[(tx_tail + i) % 4096] = bytes[8*i +: 8];
                tx_flag[(tx_tail + i) % 4096] = (i == 0);
                tx_sent[(tx_tail + i) % 4096] = -1;
            end
            tx_tail = tx_tail + length;
        end
    endtask

    function [63:0] ring_frame_bytes;
        input [7:0] node;
        input       write;
        input [7:0] address;
        input [31:0] data;
        reg [63:0] bytes;
        begin
            bytes[7:0] = node;
            bytes[15:8] = {write, 7'd0};
            bytes[23:16] = address;
            bytes[55:24] = data;
            bytes[63:56] = bytes[7:0] ^ bytes[15:8] ^ bytes[23:16] ^ bytes[31:24] ^ bytes[39:32] ^ bytes[47:40] ^ bytes[55:48];
            ring_frame_bytes = bytes;
        end
    endfunction

    // Wait for the answer of the frame queued at index; returns its eight output bytes
    task ring_wait_answer;
        input integer index;
        output [63:0] answer;
        integer start;
        integer i;
        begin
            while (tx_sent[index % 4096] < 0) begin
                @(posedge clk_ring);
            end
            start = tx_sent[index % 4096];
            while (ring_cycle < start + RING_LATENCY + 8) begin
                @(posedge clk_ring);
            end
            for (i = 0; i < 8; i = i + 1) begin
                answer[8*i +: 8] = rout_data[(start + RING_LATENCY + i) % 4096];
            end
            if (rout_flag[(start + RING_LATENCY) % 4096] !== 1'b1) begin
                fail("no frame on ring_out 20 cycles after the request");
            end
        end
    endtask

    // One register access with a required status
    task ring_access;
        input        write;
        input [7:0]  address;
        input [31:0] data;
        input [1:0]  want_status;
        output [31:0] read_data;
        integer index;
        reg [63:0] answer;
        begin
            ring_queue_frame(ring_frame_bytes(NODE_ID, write, address, data), 8, index);
            ring_wait_answer(index, answer);
            read_data = answer[55:24];
            if (answer[9:8] !== want_status) begin
                $display("  %0s of address %02h: status %b, expected %b", write ? "write" : "read", address, answer[9:8], want_status);
                fail("ring access returned the wrong status");
            end
            if (write && want_status == ST_DONE && answer[55:24] !== data) begin
                fail("ring write answer does not carry the written data");
            end
        end
    endtask

    task ring_write;
        input [7:0] address;
        input [31:0] data;
        reg [31:0] unused;
        begin
            ring_access(1'b1, address, data, ST_DONE, unused);
        end
    endtask

    task ring_read;
        input [7:0] address;
        output [31:0] data;
        begin
            ring_access(1'b0, address, 32'd0, ST_DONE, data);
        end
    endtask

    task ring_expect;
        input [7:0] address;
        input [31:0] want;
        input [31:0] mask;
        reg [31:0] data;
        begin
            ring_read(address, data);
            if ((data & mask) !== (want & mask)) begin
                $display("  register %02h: read %08h, expected %08h (mask %08h)", address, data, want, mask);
                fail("register read differs from the expected value");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Core clock: phase check and cycle count
    // ------------------------------------------------------------------
    real core_last_edge = 0.0;
    real core_phase;
    real core_min_phase = 1.0e9;
    always @(clk_core_out) begin
        core_phase = $realtime - core_last_edge;
        if (core_last_edge > 0.0 && core_phase < 0.4695) begin
            $display("  clk_core_out phase of %0.3f ns", core_phase);
            fail("clk_core_out phase shorter than 470 ps");
        end
        if (core_last_edge > 0.0 && core_phase < core_min_phase) begin
            core_min_phase = core_phase;
        end
        // Only phases that start after the arming edge are judged
        core_last_edge = core_armed ? $realtime : 0.0;
    end


    // ------------------------------------------------------------------
    // DFE model
    // ------------------------------------------------------------------
    reg  [63:0] samples [0:MAX_SAMPLES-1];
    integer     sample_gap [0:MAX_SAMPLES-1];
    integer sample_total = 0;
    integer samples_sent = 0;
    reg [63:0] idle_pattern = 64'h0123_4567_89AB_CDEF;

    // The port changes an input delay after each clk_dfe edge, so that the block takes the value at the next edge and
    // the bench knows the frame counter's value at every sample
    localparam real DFE_INPUT_DELAY_NS = 1.0;



    // Idle cycles on the sample port
    task dfe_idle;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1) begin
                play_idle_cycle;
            end
        end
    endtask

    integer dfe_next = 0;

    // ------------------------------------------------------------------
    // Report sink
    // ------------------------------------------------------------------
    integer ready_mode = 0;        // 0 always, 1 random half, 2 long stalls, 3 never
    integer ready_count = 0;
    reg     stall_seen = 1'b0;
    reg [63:0] stall_data = 64'd0;

    integer got_count = 0;
    integer got_reports = 0;
    integer report_left = 0;       // words still owed by the report being received
    integer ssb_reports = 0;
    integer pbch_reports = 0;
    integer corr_reports = 0;

    // Corrections reported, to be matched against the timing outputs
    reg [31:0] corr_frame_q [0:255];
    reg [23:0] corr_osc_q   [0:255];
    integer corr_reported = 0;
    integer corr_applied = 0;
    integer corr_lost_allowed = 0;

    real core_edge_time [0:4095];

    always @(posedge clk_core_out) begin : report_side
        reg core_held;
        core_cycle = core_cycle + 1;
        core_edge_time[core_cycle % 4096] = $realtime;
        if (!rst_core_n && !core_pin_seen) begin
            core_assert_edge = core_cycle;
        end
        if (rst_core_n && core_pin_seen) begin
            core_release_edge = core_cycle;
        end
        core_pin_seen = !rst_core_n;
        core_held = core_cycle >= core_assert_edge + 3 &&
                    (core_pin_seen || core_cycle <= core_release_edge + CORE_RUN_EDGE - 2);
        if (core_held) begin
            core_armed = 1'b1;
        end

        // Handshake rules
        if (core_armed) begin
            if (stall_seen && rst_core_n && core_cycle > core_release_edge + CORE_RUN_EDGE - 1) begin
                if (!report_valid) begin
                    fail("report_valid fell before the word was taken");
                end else if (report_data !== stall_data) begin
                    fail("report_data changed while report_valid was held without report_ready");
                end
            end
            if (report_valid && core_held) begin
                fail("report_valid high while the core is in reset");
            end
            stall_seen = report_valid && !report_ready;
            stall_data = report_data;

            if (report_valid && report_ready) begin
                report_word(report_data);
            end
        end

        // Ready pattern for the next edge
        ready_count = ready_count + 1;
        case (ready_mode)
            0: report_ready <= 1'b1;
            1: report_ready <= $urandom % 2;
            2: report_ready <= (ready_count % 700) >= 600 ? ($urandom % 4 != 0) : 1'b0;
            default: report_ready <= 1'b0;
        endcase
    end

    // CRC-32 as zlib computes it, over the bytes of a word least significant first
    function [31:0] crc32_word;
        input [31:0] crc;
        input [63:0] word;
        integer i;
        reg [31:0] next;
        begin
            next = crc;
            for (i = 0; i < 64; i = i + 1) begin
                next = (next >> 1) ^ ((next[0] ^ word[i]) ? 32'hEDB8_8320 : 32'd0);
            end
            crc32_word = next;
        end
    endfunction

    task report_word;
        input [63:0] word;
        integer slot;
        begin
            got_count = got_count + 1;
            slot = got_reports % MAX_RECORDS;
            if (report_left == 0) begin
                got_type[slot] = word[63:60];
                got_head[slot] = word;
                got_second[slot] = 64'd0;
                got_length[slot] = 1;
                got_crc[slot] = 32'hFFFF_FFFF;
                case (word[63:60])
                    4'h1: begin
                        report_left = 1;
                        ssb_reports = ssb_reports + 1;
                        if (word[27:16] != 12'd0) begin
                            fail("SSB report word 0 bits 27:16 are not zero");
                        end
                    end
                    4'h2: begin
                        report_left = 576;
                        pbch_reports = pbch_reports + 1;
                        if (word[15:0] != 16'd576 || word[34:16] != 19'd0) begin
                            fail("PBCH report header is not reserved 0 and count 576");
                        end
                    end
                    4'h3: begin
                        report_left = 0;
                        corr_reports = corr_reports + 1;
                        corr_frame_q[corr_reported % 256] = word[31:0];
                        corr_osc_q[corr_reported % 256] = word[55:32];
                        corr_reported = corr_reported + 1;
                        if (word[59:58] == 2'd3 || word[57:56] != 2'd0) begin
                            fail("correction report with loop state 3 or reserved bits set");
                        end
                    end
                    default: begin
                        $display("  report word %016h", word);
                        fail("report word of unknown type at the start of a report");
                    end
                endcase
            end else begin
                report_left = report_left - 1;
                got_length[slot] = got_length[slot] + 1;
                if (got_type[slot] == 4'h1) begin
                    got_second[slot] = word;
                end
                if (got_type[slot] == 4'h2) begin
                    got_crc[slot] = crc32_word(got_crc[slot], word);
                end
            end
            if (report_left == 0) begin
                if (got_type[slot] == 4'h2) begin
                    $display("report %0d at %0t: %016h (%0d words, CRC %08h)", got_reports, $time, got_head[slot],
                             got_length[slot], ~got_crc[slot]);
                end else begin
                    $display("report %0d at %0t: %016h %016h (%0d words)", got_reports, $time, got_head[slot],
                             got_second[slot], got_length[slot]);
                end
                if (got_type[slot] == 4'h1 && got_second[slot][31:0] <= case_threshold) begin
                    low_power_reports = low_power_reports + 1;
                    if (low_power_reports == 1) begin
                        $display("  SSB report power %0d, PEAK_THRESHOLD %0d", got_second[slot][31:0], case_threshold);
                        fail("SSB report power not above PEAK_THRESHOLD");
                    end
                end
                if (got_type[slot] == 4'h2) begin
                    pbch_done = pbch_done + 1;
                    pbch_burst = got_head[slot][59:52];
                end
                got_reports = got_reports + 1;
            end
        end
    endtask

    integer pbch_done = 0;
    integer low_power_reports = 0;
    reg [7:0] pbch_burst = 8'd0;

    // ------------------------------------------------------------------
    // Timing outputs
    // ------------------------------------------------------------------
    integer frame_cycles = 1228800;      // what the frame timer should use for the next frame
    integer last_wrap = -1;
    integer next_length = 0;
    integer next_length_alt = 0;
    integer frames_seen = 0;
    integer frames_judged = 0;
    reg [31:0] held_frame_corr = 32'd0;
    reg [23:0] held_osc_corr = 24'd0;
    reg        timing_outputs_known = 1'b0;
    real       corr_frame_time = -1.0;     // start and length of the last frame that began with a correction
    integer    corr_frame_length = 0;

    // A new FRAME_CYCLES takes effect in the frame under way. While a write is in flight, and shortly after its
    // answer, that frame may end anywhere between the new length and the one expected before the write, and
    // afterwards it must end at the new length.
    reg     frame_write_pending = 1'b0;
    integer frame_write_value = 0;
    integer frame_write_limit = 0;
    integer frame_write_window_end = -1;
    integer frame_start_corr = 0;

    function frame_write_window;
        input integer unused;
        begin
            frame_write_window = frame_write_pending || dfe_cycle <= frame_write_window_end;
        end
    endfunction

    task frame_cycles_announce;
        input integer value;
        begin
            frame_write_pending = 1'b1;
            frame_write_value = value;
            frame_write_limit = next_length > next_length_alt ? next_length : next_length_alt;
        end
    endtask

    // Called by the bench when its FRAME_CYCLES write has been answered
    task frame_cycles_written;
        input integer value;
        begin
            frame_cycles = value;
            frame_write_pending = 1'b0;
            frame_write_value = value;
            frame_write_window_end = dfe_cycle + 64;
            if (last_wrap >= 0) begin
                next_length = value + frame_start_corr;
                next_length_alt = next_length;
            end
        end
    endtask

    real    dfe_edge_time [0:1023];
    integer frame_start_edge [0:15];

    always @(posedge clk_dfe) begin : timing_side
        reg in_reset;
        dfe_cycle = dfe_cycle + 1;
        dfe_edge_time[dfe_cycle % 1024] = $realtime;
        if (!rst_dfe_n && !dfe_pin_seen) begin
            dfe_assert_edge = dfe_cycle;
        end
        if (rst_dfe_n && dfe_pin_seen) begin
            dfe_release_edge = dfe_cycle;
        end
        dfe_pin_seen = !rst_dfe_n;
        in_reset = dfe_cycle >= dfe_assert_edge + 3 && (dfe_pin_seen || dfe_cycle <= dfe_release_edge + 3);
        if (in_reset) begin
            dfe_armed = 1'b1;
        end
        if (!dfe_armed) begin
            last_wrap = -1;
            timing_outputs_known = 1'b0;
        end else if (in_reset) begin
            if (timing_frame_start || timing_corr_valid) begin
                fail("timing pulse while the DFE domain is in reset");
            end
            if (dfe_cycle > dfe_assert_edge + 3 && (timing_frame_corr !== 32'd0 || timing_osc_corr !== 24'd0)) begin
                fail("timing correction outputs not 0 in a DFE reset");
            end
            last_wrap = -1;
            timing_outputs_known = 1'b0;
        end else begin
            // Out of reset the counter reads 0 and restarts with the reset length
            if (dfe_cycle == dfe_release_edge + 4 && dfe_release_edge > 0) begin
                last_wrap = dfe_cycle;
                next_length = 1228800;
                next_length_alt = frame_cycles;
                frame_start_corr = 0;
            end
            if (timing_corr_valid && !timing_frame_start) begin
                fail("timing_corr_valid without timing_frame_start");
            end
            if (timing_frame_start) begin
                frames_seen = frames_seen + 1;
                frame_start_edge[frames_seen % 16] = dfe_cycle;
                if (last_wrap >= 0) begin
                    if (dfe_cycle - last_wrap != next_length && dfe_cycle - last_wrap != next_length_alt &&
                        !(frame_write_window(0) &&
                          dfe_cycle - last_wrap >= frame_write_value + frame_start_corr &&
                          dfe_cycle - last_wrap <= frame_write_limit)) begin
                        $display("  frame of %0d clk_dfe cycles, expected %0d", dfe_cycle - last_wrap, next_length);
                        fail("frame length differs from FRAME_CYCLES plus the applied correction");
                    end else begin
                        frames_judged = frames_judged + 1;
                    end
                end
                last_wrap = dfe_cycle;
                next_length = frame_cycles;
                next_length_alt = frame_write_pending ? frame_write_value : frame_cycles;
                frame_write_limit = frame_cycles;
                frame_start_corr = timing_corr_valid ? $signed(timing_frame_corr) : 0;
                if (timing_corr_valid) begin
                    next_length = next_length + $signed(timing_frame_corr);
                    next_length_alt = next_length_alt + $signed(timing_frame_corr);
                    frame_write_limit = frame_write_limit + $signed(timing_frame_corr);
                    timing_correction_seen(timing_frame_corr, timing_osc_corr);
                    corr_frame_time = $realtime;
                    corr_frame_length = next_length;
                end
            end else if (last_wrap >= 0 && dfe_cycle - last_wrap > next_length && dfe_cycle - last_wrap > next_length_alt &&
                         !(frame_write_window(0) && dfe_cycle - last_wrap <= frame_write_limit)) begin
                $display("  no frame start %0d clk_dfe cycles after the last", dfe_cycle - last_wrap);
                fail("timing_frame_start missing");
                last_wrap = -1;
            end
            if (timing_outputs_known && !timing_corr_valid &&
                (timing_frame_corr !== held_frame_corr || timing_osc_corr !== held_osc_corr)) begin
                fail("timing correction outputs changed without timing_corr_valid");
            end
            held_frame_corr = timing_frame_corr;
            held_osc_corr = timing_osc_corr;
            timing_outputs_known = 1'b1;
        end
    end

    // Applied corrections, matched against the reported ones at the end of a case
    reg [31:0] applied_frame_q [0:255];
    reg [23:0] applied_osc_q   [0:255];
    integer corr_unreported_allowed = 0;

    task timing_correction_seen;
        input [31:0] frame_corr;
        input [23:0] osc_corr;
        begin
            applied_frame_q[corr_applied % 256] = frame_corr;
            applied_osc_q[corr_applied % 256] = osc_corr;
            corr_applied = corr_applied + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // Test cases from the reference model
    // ------------------------------------------------------------------
    localparam integer WAIT_SAMPLE = 32'h100;
    localparam integer ANSWER_HALF_FRAME = 32'h101;
    localparam [31:0] AT_END = 32'hFFFF_FFFF;
    localparam integer MAX_RECORDS = 256;
    // Frame errors and frame corrections are integers from the same sample times in block and model, so they must
    // match exactly, whatever tolerance the case file gives
    localparam integer FRAME_TOLERANCE = 0;

    // Register writes: before the first sample, then at given samples
    reg  [7:0]  config_address [0:MAX_CONFIG-1];
    reg  [31:0] config_data    [0:MAX_CONFIG-1];
    integer     config_sample  [0:MAX_CONFIG-1];
    integer config_count = 0;
    integer answer_half_frame = -1;      // bit to write after each PBCH report, -1 none

    // Expected records: type then 11 fields
    reg  [3:0]  expect_type  [0:MAX_RECORDS-1];
    reg  [31:0] expect_field [0:MAX_RECORDS*11-1];
    integer expect_count = 0;

    integer hf_timeout_setting = -1;     // replaces the case's HF_TIMEOUT when set
    integer case_spacing = 16;
    reg [31:0] case_threshold = 32'h0001_0000;
    integer case_lead = 2;
    integer case_slow_from = -1;
    integer case_fast_from = -1;

    // DRIFT after a given record (meta.txt line "drift_target record ppb distance"), -1 none
    integer drift_record = -1;
    integer drift_target = 0;
    integer drift_distance = 0;

    task open_or_fail;
        input [8*160-1:0] path;
        output integer fd;
        begin
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("ERROR: cannot open %0s", path);
                $display("BENCH FAIL %0s: missing test case file", test_name);
                $finish;
            end
        end
    endtask

    task load_case;
        input [8*64-1:0] name;
        reg [8*160-1:0] path;
        string line;
        string key;
        integer value;
        integer record_number;
        integer target;
        integer distance;
        integer fd;
        integer count;
        integer fields;
        integer pending_sample;
        integer k;
        reg [31:0] address;
        reg [31:0] data;
        reg [63:0] word;
        reg [31:0] f [0:11];
        begin
            sample_total = 0;
            expect_count = 0;
            config_count = 0;
            answer_half_frame = -1;
            case_slow_from = -1;
            case_fast_from = -1;
            drift_record = -1;

            $sformat(path, "tests/cases/%0s/meta.txt", name);
            open_or_fail(path, fd);
            while (!$feof(fd)) begin
                line = "";
                count = $fgets(line, fd);
                key = "";
                value = 0;
                count = $sscanf(line, "%s %d", key, value);
                if (count == 2) begin
                    if (key == "samples") sample_total = value;
                    if (key == "spacing") case_spacing = value;
                    if (key == "lead") case_lead = value;
                    if (key == "slow_from") case_slow_from = value;
                    if (key == "fast_from") case_fast_from = value;
                end
                if ($sscanf(line, "%s %d %d %d", key, record_number, target, distance) == 4 &&
                    key == "drift_target") begin
                    drift_record = record_number;
                    drift_target = target;
                    drift_distance = distance;
                end
            end
            $fclose(fd);

            // One sample word per line; its spacing follows from the rate segments
            $sformat(path, "tests/cases/%0s/samples.hex", name);
            open_or_fail(path, fd);
            count = 0;
            while (!$feof(fd) && count < MAX_SAMPLES) begin
                line = "";
                value = $fgets(line, fd);
                if ($sscanf(line, "%h", word) == 1) begin
                    samples[count] = word;
                    sample_gap[count] = case_spacing;
                    if (case_slow_from >= 0 && count >= case_slow_from) sample_gap[count] = 32;
                    if (case_fast_from >= 0 && count >= case_fast_from) sample_gap[count] = 16;
                    count = count + 1;
                end
            end
            $fclose(fd);
            if (count != sample_total) begin
                $display("  %0d sample words, meta.txt gives %0d", count, sample_total);
                fail("sample file does not match its meta.txt");
            end
            sample_total = count;

            $sformat(path, "tests/cases/%0s/config.hex", name);
            open_or_fail(path, fd);
            pending_sample = -1;
            while (!$feof(fd) && config_count < MAX_CONFIG) begin
                line = "";
                value = $fgets(line, fd);
                if ($sscanf(line, "%h %h", address, data) == 2) begin
                    if (address == WAIT_SAMPLE) begin
                        pending_sample = data;
                    end else if (address == ANSWER_HALF_FRAME) begin
                        answer_half_frame = data;
                    end else begin
                        config_address[config_count] = address[7:0];
                        config_data[config_count] = data;
                        config_sample[config_count] = pending_sample;
                        if (address == REG_HF_TIMEOUT && hf_timeout_setting >= 0) begin
                            config_data[config_count] = hf_timeout_setting;
                        end
                        config_count = config_count + 1;
                        pending_sample = -1;
                    end
                end
            end
            $fclose(fd);

            $sformat(path, "tests/cases/%0s/expected.hex", name);
            open_or_fail(path, fd);
            while (!$feof(fd) && expect_count < MAX_RECORDS) begin
                line = "";
                value = $fgets(line, fd);
                fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5],
                                 f[6], f[7], f[8], f[9], f[10], f[11]);
                if (fields == 12) begin
                    expect_type[expect_count] = f[0][3:0];
                    for (k = 0; k < 11; k = k + 1) begin
                        expect_field[expect_count * 11 + k] = f[k + 1];
                    end
                    expect_count = expect_count + 1;
                end
            end
            $fclose(fd);
            // The first frame after a DFE reset, the samples, and the reports after them
            value = 0;
            for (k = 1; k < sample_total; k = k + 1) begin
                value = value + sample_gap[k];
            end
            extend_watchdog((1228800.0 + 1.3 * value) * dfe_period_ns + 400000.0);
            expected_reports = -1;
            case_threshold = 32'h0001_0000;
            for (k = 0; k < expect_count; k = k + 1) begin
                if (expect_type[k] == 4'h5) begin
                    expected_reports = expect_field[k * 11] + expect_field[k * 11 + 1] + expect_field[k * 11 + 2];
                end
            end
            for (k = config_count - 1; k >= 0; k = k - 1) begin
                if (config_address[k] == REG_PEAK_THRESHOLD && config_sample[k] < 0) begin
                    case_threshold = config_data[k];
                end
            end
            $display("case %0s: %0d samples, %0d register writes, %0d expected records, first sample %0d cycles after a frame start",
                     name, sample_total, config_count, expect_count, case_lead);
        end
    endtask

    function [31:0] field_of;
        input integer record;
        input integer index;
        begin
            field_of = expect_field[record * 11 + index];
        end
    endfunction

    // Received reports, one entry per report
    reg  [3:0]  got_type [0:MAX_RECORDS-1];
    reg  [63:0] got_head [0:MAX_RECORDS-1];
    reg  [63:0] got_second [0:MAX_RECORDS-1];
    reg  [31:0] got_crc [0:MAX_RECORDS-1];
    integer got_length [0:MAX_RECORDS-1];

    function integer close_to;
        input [31:0] seen;
        input [31:0] want;
        input [31:0] tolerance;
        integer difference;
        begin
            difference = $signed(seen) - $signed(want);
            if (difference < 0) begin
                difference = -difference;
            end
            close_to = (difference <= $signed(tolerance));
        end
    endfunction

    // SSB and PBCH reports in SSB order, corrections in their own order; a run
    // that plays only the start of a case checks the reports it got as a prefix
    reg partial_case = 1'b0;
    task check_reports;
        integer r;
        integer e;
        integer g;
        integer want_ssb;
        integer want_pbch;
        integer want_corr;
        integer seen_ssb;
        integer seen_pbch;
        integer seen_corr;
        integer bad;
        reg [63:0] head;
        reg [63:0] second;
        begin
            want_ssb = 0;
            want_pbch = 0;
            want_corr = 0;
            seen_ssb = 0;
            seen_pbch = 0;
            seen_corr = 0;
            for (e = 0; e < expect_count; e = e + 1) begin
                if (expect_type[e] == 4'h5) begin
                    want_ssb = field_of(e, 0);
                    want_pbch = field_of(e, 1);
                    want_corr = field_of(e, 2);
                end
            end
            for (r = 0; r < got_reports && r < MAX_RECORDS; r = r + 1) begin
                if (got_type[r] == 4'h1) seen_ssb = seen_ssb + 1;
                if (got_type[r] == 4'h2) seen_pbch = seen_pbch + 1;
                if (got_type[r] == 4'h3) seen_corr = seen_corr + 1;
            end
            $display("reports: SSB %0d (expected %0d), PBCH %0d (%0d), correction %0d (%0d)",
                     seen_ssb, want_ssb, seen_pbch, want_pbch, seen_corr, want_corr);
            if (partial_case) begin
                if (seen_ssb > want_ssb || seen_pbch > want_pbch || seen_corr > want_corr) begin
                    fail("more reports than the reference model gives for the whole case");
                end
            end else if (seen_ssb != want_ssb || seen_pbch != want_pbch || seen_corr != want_corr) begin
                fail("number of reports differs from the reference model");
            end

            // SSB and PBCH records against the reports of those types, in order
            g = 0;
            for (e = 0; e < expect_count; e = e + 1) begin
                if (expect_type[e] == 4'h1 || expect_type[e] == 4'h2) begin
                    while (g < got_reports && g < MAX_RECORDS && got_type[g] != 4'h1 && got_type[g] != 4'h2) begin
                        g = g + 1;
                    end
                    if (g < got_reports && g < MAX_RECORDS) begin
                        head = got_head[g];
                        second = got_second[g];
                        bad = 0;
                        if (got_type[g] != expect_type[e]) bad = 1;
                        if (field_of(e, 0) != 32'hFF && head[59:52] != field_of(e, 0)) bad = bad | 2;
                        if (head[51:50] != field_of(e, 1)) bad = bad | 4;
                        if (head[49:41] != field_of(e, 2)) bad = bad | 8;
                        if (head[40:35] != field_of(e, 3)) bad = bad | 16;
                        if (expect_type[e] == 4'h1) begin
                            if (field_of(e, 4) != 2 && head[34] != field_of(e, 4)) bad = bad | 32;
                            if (head[33] != field_of(e, 5)) bad = bad | 64;
                            if (!head[33] && head[34]) bad = bad | 32;
                            if (head[32:30] < field_of(e, 6) || head[32:30] > field_of(e, 7)) bad = bad | 128;
                            if (head[29] != field_of(e, 8)) bad = bad | 256;
                            if (!close_to(second[63:32], field_of(e, 9), field_of(e, 10))) bad = bad | 512;
                            if (e + 1 < expect_count && expect_type[e + 1] == 4'h6 && second[31:0] != field_of(e + 1, 0)) begin
                                bad = bad | 4096;
                            end
                            if (e + 1 < expect_count && expect_type[e + 1] == 4'h6 && head[15:0] != field_of(e + 1, 1)) begin
                                bad = bad | 8192;
                            end
                            if (e + 1 < expect_count && expect_type[e + 1] == 4'h6 && head[28] != field_of(e + 1, 2)) begin
                                bad = bad | 32768;
                            end
                        end else begin
                            if (head[34:16] != 0 || head[15:0] != field_of(e, 4)) bad = bad | 1024;
                            if (got_length[g] != 577) bad = bad | 2048;
                            if (~got_crc[g] != field_of(e, 5)) bad = bad | 16384;
                        end
                        if (bad != 0) begin
                            $display("  record %0d (type %0h): report %016h %016h, mismatch mask %0h", e, expect_type[e],
                                     head, second, bad);
                            if (expect_type[e] == 4'h1) begin
                                $display("    expected burst %0d nid2 %0d nid1 %0d ssb %0d hf %0d known %0d freq %0d..%0d rate %0d time %0d +- %0d power %0d quality %0d stored %0d",
                                         field_of(e, 0), field_of(e, 1), field_of(e, 2), field_of(e, 3), field_of(e, 4),
                                         field_of(e, 5), field_of(e, 6), field_of(e, 7), field_of(e, 8), field_of(e, 9),
                                         field_of(e, 10), expect_type[e + 1] == 4'h6 ? field_of(e + 1, 0) : 0,
                                         expect_type[e + 1] == 4'h6 ? field_of(e + 1, 1) : 0,
                                         expect_type[e + 1] == 4'h6 ? field_of(e + 1, 2) : 0);
                            end else begin
                                $display("    expected burst %0d nid2 %0d nid1 %0d ssb %0d count %0d word CRC %08h, received %0d words with CRC %08h",
                                         field_of(e, 0), field_of(e, 1), field_of(e, 2), field_of(e, 3), field_of(e, 4),
                                         field_of(e, 5), got_length[g] - 1, ~got_crc[g]);
                            end
                            fail("SSB or PBCH report differs from the reference model");
                        end
                        g = g + 1;
                    end
                end
            end

            // Corrections in order
            g = 0;
            for (e = 0; e < expect_count; e = e + 1) begin
                if (expect_type[e] == 4'h3) begin
                    while (g < got_reports && g < MAX_RECORDS && got_type[g] != 4'h3) begin
                        g = g + 1;
                    end
                    if (g < got_reports && g < MAX_RECORDS) begin
                        head = got_head[g];
                        bad = 0;
                        if (field_of(e, 0) != 32'hF && head[59:58] != field_of(e, 0)) bad = bad | 1;
                        if (!close_to(head[31:0], field_of(e, 1), FRAME_TOLERANCE)) bad = bad | 2;
                        if (!close_to({{8{head[55]}}, head[55:32]}, field_of(e, 3), field_of(e, 4))) bad = bad | 4;
                        if (head[57:56] != 0) bad = bad | 8;
                        if (bad != 0) begin
                            $display("  record %0d: correction report %016h (frame %0d, osc %0d), expected frame %0d +- %0d, osc %0d +- %0d, mismatch mask %0h",
                                     e, head, $signed(head[31:0]), $signed(head[55:32]), $signed(field_of(e, 1)), FRAME_TOLERANCE,
                                     $signed(field_of(e, 3)), field_of(e, 4), bad);
                            fail("correction report differs from the reference model");
                        end
                        g = g + 1;
                    end
                end
            end
        end
    endtask

    // Register checks of the case (type 4) at a sample or at the end
    task check_register_record;
        input integer e;
        reg [31:0] data;
        reg [31:0] mask;
        reg [31:0] value;
        reg [31:0] tolerance;
        integer shift;
        integer width;
        begin
            mask = field_of(e, 2);
            tolerance = field_of(e, 1) == REG_FRAME_ERROR ? FRAME_TOLERANCE : field_of(e, 5);
            ring_read(field_of(e, 1), data);
            shift = 0;
            while (shift < 31 && !mask[shift]) shift = shift + 1;
            value = (data & mask) >> shift;
            width = 0;
            while (width + shift < 32 && mask[width + shift]) width = width + 1;
            if (field_of(e, 3) != 0 && width < 32 && value[width - 1]) begin
                value = value | (32'hFFFF_FFFF << width);
            end
            $display("register %02h at %0t: field %0d, expected %0d +- %0d", field_of(e, 1), $time, $signed(value),
                     $signed(field_of(e, 4)), tolerance);
            if (!close_to(value, field_of(e, 4), tolerance)) begin
                $display("  register %02h at %0s: field %0d (raw %08h), expected %0d +- %0d", field_of(e, 1),
                         field_of(e, 0) == AT_END ? "the end" : "a sample", $signed(value), data,
                         $signed(field_of(e, 4)), tolerance);
                fail("register differs from the reference model");
            end
        end
    endtask

    task check_registers_at_end;
        integer e;
        begin
            for (e = 0; e < expect_count; e = e + 1) begin
                if (expect_type[e] == 4'h4 && field_of(e, 0) == AT_END) begin
                    check_register_record(e);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------
    // Resets fall and rise between clock edges, so the bench and the design agree on the edges
    task reset_all;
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
            frame_cycles = 1228800;
            if (!ring_armed || !dfe_armed || !core_armed) begin
                fail("monitors not armed by the reset of their domain");
            end
        end
    endtask

    // Reset values of the register map
    task check_reset_values;
        begin
            ring_expect(REG_ID, 32'h5A7A_0001, 32'hFFFF_FFFF);
            ring_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_FRAME_CYCLES, 32'd1228800, 32'hFFFF_FFFF);
            ring_expect(REG_SSB_PERIOD, 32'd2457600, 32'hFFFF_FFFF);
            ring_expect(REG_PEAK_THRESHOLD, 32'h0001_0000, 32'hFFFF_FFFF);
            ring_expect(REG_HOLDOVER, 32'd8, 32'hFFFF_FFFF);
            ring_expect(REG_DEADBAND, 32'd8, 32'hFFFF_FFFF);
            ring_expect(REG_HALF_FRAME, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_HF_TIMEOUT, 32'd4, 32'hFFFF_FFFF);
            ring_expect(REG_STORE_RATIO, 32'd1, 32'hFFFF_FFFF);
            ring_expect(REG_SAMPLE_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_BUSY_CYCLES, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_DRIFT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_OSC_CORR, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_FRAME_ERROR, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_SSB_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_LAST_CELL, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_HF_DISCARDS, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_RING_STATUS, 32'd0, 32'hFFFF_FFFF);
        end
    endtask

    // One register write of the case, with what the bench must follow
    reg [31:0] control_value = 32'd0;
    task case_write;
        input [7:0] address;
        input [31:0] data;
        begin
            if (address == REG_FRAME_CYCLES) begin
                frame_cycles_announce(data);
            end
            ring_write(address, data);
            if (address == REG_FRAME_CYCLES) begin
                frame_cycles_written(data);
            end
            if (address == REG_CONTROL) begin
                control_value = data;
            end
        end
    endtask

    // The case's writes before its first sample
    task configure_case;
        input skip_frame_cycles;
        integer i;
        begin
            for (i = 0; i < config_count; i = i + 1) begin
                if (config_sample[i] < 0 && !(skip_frame_cycles && config_address[i] == REG_FRAME_CYCLES)) begin
                    case_write(config_address[i], config_data[i]);
                end
            end
        end
    endtask

    function [31:0] case_frame_cycles;
        input integer unused;
        integer i;
        begin
            case_frame_cycles = 32'd1228800;
            for (i = 0; i < config_count; i = i + 1) begin
                if (config_sample[i] < 0 && config_address[i] == REG_FRAME_CYCLES) begin
                    case_frame_cycles = config_data[i];
                end
            end
        end
    endfunction

    task set_rate;
        input rate;
        integer polls;
        reg [31:0] status;
        begin
            control_value[1] = rate;
            ring_write(REG_CONTROL, control_value);
            polls = 0;
            status = 32'd0;
            status[0] = !rate;
            while (status[0] !== rate && polls < 50) begin
                ring_read(REG_STATUS, status);
                polls = polls + 1;
            end
            if (status[0] !== rate) begin
                fail("STATUS.RATE_ACTIVE did not follow CONTROL.RATE");
            end
        end
    endtask

    // Wait until the core has counted the samples and finished its pass
    task wait_samples_processed;
        input integer want;
        input integer timeout_us;
        reg [31:0] count;
        real started;
        begin
            started = $realtime;
            ring_read(REG_SAMPLE_COUNT, count);
            while (count < want && $realtime - started < timeout_us * 1000.0) begin
                ring_read(REG_SAMPLE_COUNT, count);
            end
            #300;
        end
    endtask

    // Throughput from the core's own counters
    task throughput_figure;
        input integer want_samples;
        reg [31:0] sample_count;
        reg [31:0] busy_cycles;
        reg [31:0] drop_count;
        begin
            ring_read(REG_SAMPLE_COUNT, sample_count);
            ring_read(REG_BUSY_CYCLES, busy_cycles);
            ring_read(REG_DROP_COUNT, drop_count);
            $display("SAMPLE_COUNT %0d (%0d sent), BUSY_CYCLES %0d, DROP_COUNT %0d", sample_count, want_samples,
                     busy_cycles, drop_count);
            if (sample_count != want_samples) begin
                fail("SAMPLE_COUNT differs from the samples sent");
            end
            if (drop_count != 0) begin
                fail("samples were dropped at the sustained rate");
            end
            if (sample_count == 0) begin
                fail("no sample was processed");
            end else begin
                if (busy_cycles % sample_count == 0) begin
                    $display("FIGURE core_cycles_per_sample %0d", busy_cycles / sample_count);
                end else begin
                    $display("FIGURE core_cycles_per_sample %0.3f", (1.0 * busy_cycles) / sample_count);
                end
                if (busy_cycles != 128 * sample_count) begin
                    fail("a pass is not exactly 128 core cycles");
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sample playback with the specified rate-switch order
    // ------------------------------------------------------------------
    integer core_rate = 0;          // CONTROL.RATE as last confirmed by STATUS.RATE_ACTIVE
    reg     rate_busy = 1'b0;
    integer rate_switches = 0;
    localparam integer LOOKAHEAD = 24;

    task rate_thread;
        input integer target;
        begin
            rate_busy = 1'b1;
            $display("rate switch to %0s from sample %0d at %0t", target ? "n15" : "n30", dfe_next, $time);
            set_rate(target);
            core_rate = target;
            rate_switches = rate_switches + 1;
            $display("rate switch to %0s done at %0t", target ? "n15" : "n30", $time);
            rate_busy = 1'b0;
        end
    endtask

    // Cycles since the last presented sample, so that spacing holds across calls
    integer since_sample = 1000;

    task play_idle_cycle;
        begin
            @(posedge clk_dfe);
            #(DFE_INPUT_DELAY_NS);
            sample_valid <= 1'b0;
            idle_pattern = {idle_pattern[62:0], idle_pattern[63] ^ idle_pattern[62] ^ idle_pattern[60] ^ idle_pattern[59]};
            sample_data <= idle_pattern;
            since_sample = since_sample + 1;
        end
    endtask

    task present_sample;
        input [63:0] data;
        begin
            @(posedge clk_dfe);
            #(DFE_INPUT_DELAY_NS);
            sample_valid <= 1'b1;
            sample_data <= data;
            samples_sent = samples_sent + 1;
            since_sample = 0;
        end
    endtask

    // Timed work of the case at sample i: register writes and register checks
    task timed_writes;
        input integer index;
        integer i;
        begin
            for (i = 0; i < config_count; i = i + 1) begin
                if (config_sample[i] == index) begin
                    case_write(config_address[i], config_data[i]);
                end
            end
        end
    endtask

    task sample_events;
        input integer index;
        integer i;
        begin
            for (i = 0; i < config_count; i = i + 1) begin
                if (config_sample[i] == index && (i == 0 || config_sample[i - 1] != index)) begin
                    fork
                        timed_writes(index);
                    join_none
                    #0;
                end
            end
            for (i = 0; i < expect_count; i = i + 1) begin
                if (expect_type[i] == 4'h4 && field_of(i, 0) == index) begin
                    fork
                        check_register_record(i);
                    join_none
                    #0;
                end
            end
        end
    endtask

    // Samples first..last-1, each sample_gap cycles after the one before; the
    // first is taken by the design two clk_dfe edges after the call starts.
    task play_samples;
        input integer first;
        input integer last;
        integer i;
        integer k;
        integer gap;
        reg     fast_ahead;
        begin
            for (i = first; i < last; i = i + 1) begin
                gap = (i == 0) ? 1 : sample_gap[i];
                while (since_sample + 1 < gap) begin
                    play_idle_cycle;
                end

                // Speeding up: RATE = 0 and RATE_ACTIVE = 0 before the first fast sample
                if (core_rate == 1 && !rate_busy) begin
                    fast_ahead = 1'b0;
                    for (k = i + 1; k < i + LOOKAHEAD && k < last; k = k + 1) begin
                        if (sample_gap[k] < 24 && sample_gap[k - 1] >= 24) begin
                            fast_ahead = 1'b1;
                        end
                    end
                    if (fast_ahead) begin
                        fork
                            rate_thread(0);
                        join_none
                        #0;
                    end
                end
                if (gap < 24 && i > first && (core_rate == 1 || rate_busy)) begin
                    fail("7.68 Msps sample sent before STATUS.RATE_ACTIVE fell");
                end

                sample_events(i);
                present_sample(samples[i % MAX_SAMPLES]);
                dfe_next = i + 1;

                // Slowing down: the DFE is at 3.84 Msps first, then RATE = 1
                if (gap >= 24 && i > 1 && sample_gap[i - 1] < 24 && core_rate == 0 && !rate_busy) begin
                    fork
                        rate_thread(1);
                    join_none
                    #0;
                end
            end
            play_idle_cycle;
        end
    endtask

    // Wait for a frame start and place the next sample lead edges after the
    // edge at which the bench saw timing_frame_start high (lead >= 2). The case's
    // FRAME_CYCLES is written at that frame start, so the frame that starts there
    // takes it, and the frames before are short. While the core has nothing to
    // do, clk_pll and clk_ring are held, which keeps the run short.
    task align_to_frame;
        input integer lead;
        input [31:0] length;
        integer k;
        begin
            #200;
            pll_running = 1'b0;
            ring_running = 1'b0;
            @(posedge clk_dfe);
            while (timing_frame_start !== 1'b1) begin
                @(posedge clk_dfe);
            end
            pll_running = 1'b1;
            ring_running = 1'b1;
            fork
                case_write(REG_FRAME_CYCLES, length);
            join_none
            for (k = 2; k < lead; k = k + 1) begin
                play_idle_cycle;
            end
        end
    endtask

    // Wait for the reports the case predicts, or for a quiet stream when the
    // count is unknown; an SSB report follows its capture by tens of microseconds
    integer expected_reports = -1;
    task drain_reports;
        input real quiet_ns;
        integer last_count;
        real last_change;
        real started;
        begin
            started = $realtime;
            extend_watchdog(600000.0);
            if (expected_reports >= 0) begin
                while (got_reports < expected_reports && $realtime - started < 400000.0) begin
                    #1000;
                end
            end
            last_count = got_count;
            last_change = $realtime;
            while ($realtime - last_change < quiet_ns) begin
                #500;
                if (got_count != last_count || report_valid) begin
                    last_count = got_count;
                    last_change = $realtime;
                end
            end
            if (report_left != 0) begin
                fail("report stream stopped inside a report");
            end
        end
    endtask

    // Each applied correction must be a reported one, in order and once. Only a
    // reset run may lose a reported correction or apply one whose report the
    // reset discarded. A correction reported last may still wait for its wrap.
    task check_corrections_applied;
        integer r;
        integer a;
        integer k;
        integer found;
        integer lost;
        integer unreported;
        integer seen;
        begin
            if (corr_applied < corr_reported) begin
                seen = frames_seen;
                pll_running = 1'b0;
                ring_running = 1'b0;
                extend_watchdog(2.5 * frame_cycles * dfe_period_ns);
                while (frames_seen < seen + 2 && corr_applied < corr_reported) begin
                    @(posedge clk_dfe);
                end
                pll_running = 1'b1;
                ring_running = 1'b1;
            end
            r = 0;
            lost = 0;
            unreported = 0;
            for (a = 0; a < corr_applied; a = a + 1) begin
                found = -1;
                for (k = r; k < corr_reported && found < 0; k = k + 1) begin
                    if (corr_frame_q[k % 256] === applied_frame_q[a % 256] && corr_osc_q[k % 256] === applied_osc_q[a % 256]) begin
                        found = k;
                    end
                end
                if (found < 0) begin
                    $display("  applied correction %0d (%0d cycles, %0d ppb) matches no report", a,
                             $signed(applied_frame_q[a % 256]), $signed(applied_osc_q[a % 256]));
                    unreported = unreported + 1;
                end else begin
                    lost = lost + found - r;
                    r = found + 1;
                end
            end
            lost = lost + corr_reported - r;
            $display("corrections: %0d reported, %0d applied, %0d not applied, %0d without report; %0d frames judged",
                     corr_reported, corr_applied, lost, unreported, frames_judged);
            if (unreported > corr_unreported_allowed) begin
                fail("timing correction applied without a matching report (phantom, repeated or altered)");
            end
            if (lost > corr_lost_allowed) begin
                fail("a reported correction never reached the timing outputs");
            end
        end
    endtask

    // A record is acted on only if no correction was pending when its processing started. The pending time ends at
    // the second wrap after an applied correction, which the loop sees through the first sample after it. With
    // hold_settling set, the HALF_FRAME answer after that correction is held so that the record it releases starts
    // RECORD_AIM_NS before the loop sees that wrap, and is processed across the end of the pending time. It must
    // still ask for nothing, and its error is the one against the wrap before. The ring frame takes about
    // RECORD_DELAY_NS from byte 0 to the record, and the loop sees a wrap about WRAP_SEEN_NS after the sample.
    localparam real RECORD_DELAY_NS = 185.0;
    localparam real WRAP_SEEN_NS = 14.5;
    localparam real RECORD_AIM_NS = 42.0;
    reg     hold_settling = 1'b0;
    real    sample_taken_time = 0.0;
    real    settling_wrap_time;
    real    settling_seen_time;
    real    sample_period_ns;

    always @(posedge clk_dfe) begin
        if (sample_valid) begin
            sample_taken_time = $realtime;
        end
    end

    task hold_until_settling;
        begin
            if (corr_frame_time > 0.0) begin
                settling_wrap_time = corr_frame_time + corr_frame_length * dfe_period_ns;
                sample_period_ns = case_spacing * dfe_period_ns;
                settling_seen_time = sample_taken_time;
                while (settling_seen_time < settling_wrap_time - 1.0) begin
                    settling_seen_time = settling_seen_time + sample_period_ns;
                end
                settling_seen_time = settling_seen_time + WRAP_SEEN_NS;
                if ($realtime < settling_seen_time - RECORD_AIM_NS - RECORD_DELAY_NS - ring_period_ns) begin
                    extend_watchdog(settling_seen_time - $realtime + 100000.0);
                    while ($realtime + ring_period_ns < settling_seen_time - RECORD_AIM_NS - RECORD_DELAY_NS) begin
                        @(posedge clk_ring);
                    end
                    $display("HALF_FRAME answer at %0.1f ns, the wrap at %0.1f ns seen at about %0.1f ns", $realtime,
                             settling_wrap_time, settling_seen_time);
                end
            end
        end
    endtask

    // The DSP's answer to each PBCH report: HALF_FRAME with its burst number
    reg     wrong_burst_first = 1'b0;
    integer pbch_answered = 0;
    initial begin : half_frame_answers
        reg [31:0] before_count;
        reg [31:0] after_count;
        reg [7:0]  burst;
        integer tries;
        forever begin
            @(posedge clk_ring);
            if (pbch_done > pbch_answered && answer_half_frame >= 0) begin
                pbch_answered = pbch_answered + 1;
                burst = pbch_burst;
                if (wrong_burst_first) begin
                    // A wrong burst number releases nothing
                    ring_read(REG_RECORD_COUNT, before_count);
                    ring_write(REG_HALF_FRAME, {16'd0, burst + 8'd128, 7'd0, answer_half_frame[0]});
                    repeat (20) @(posedge clk_ring);
                    ring_expect(REG_RECORD_COUNT, before_count, 32'hFFFF_FFFF);
                    ring_expect(REG_HF_DISCARDS, 32'd0, 32'hFFFF_FFFF);
                end
                if (hold_settling && corr_applied > 0) begin
                    hold_until_settling;
                end
                ring_write(REG_HALF_FRAME, {16'd0, burst, 7'd0, answer_half_frame[0]});
                if (wrong_burst_first) begin
                    after_count = before_count;
                    tries = 0;
                    while (after_count == before_count && tries < 40) begin
                        ring_read(REG_RECORD_COUNT, after_count);
                        tries = tries + 1;
                    end
                    if (after_count == before_count) begin
                        fail("HALF_FRAME write with the right burst number released no record");
                    end
                end
            end
        end
    end

    // Start a case from reset: registers, rate, alignment
    task start_case;
        input [8*64-1:0] name;
        begin
            load_case(name);
            reset_all;
            check_reset_values;
            control_value = 32'd0;
            case_write(REG_FRAME_CYCLES, SETUP_FRAME_CYCLES);
            configure_case(1'b1);
            core_rate = 0;
            if (control_value[1]) begin
                set_rate(1);
                core_rate = 1;
            end
            align_to_frame(case_lead, case_frame_cycles(0));
            $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
        end
    endtask

    // A FRAME_CYCLES write early in a frame that started without a correction must end that frame at the new
    // length, however long ago the last correction was applied, and the frames after it too. Only the runs with
    // short frames make it, because the bench waits for a frame start first.
    localparam integer SHORT_FRAME_CYCLES = 4096;
    reg frame_write_at_end = 1'b0;
    task check_frame_cycles_write;
        integer seen;
        integer applied;
        begin
            applied = corr_applied;
            seen = frames_seen;
            extend_watchdog(2.5 * frame_cycles * dfe_period_ns + 100000.0);
            pll_running = 1'b0;
            ring_running = 1'b0;
            while (frames_seen < seen + 1 || (corr_applied != applied && frames_seen < seen + 2)) begin
                @(posedge clk_dfe);
            end
            pll_running = 1'b1;
            ring_running = 1'b1;
            case_write(REG_FRAME_CYCLES, SHORT_FRAME_CYCLES);
            seen = frames_seen;
            pll_running = 1'b0;
            ring_running = 1'b0;
            while (frames_seen < seen + 3) begin
                @(posedge clk_dfe);
            end
            pll_running = 1'b1;
            ring_running = 1'b1;
            $display("FRAME_CYCLES %0d written after %0d applied corrections; %0d frames judged", SHORT_FRAME_CYCLES,
                     corr_applied, frames_judged);
        end
    endtask

    // Compare everything the case predicts, draining the reports with the ready pattern of the run
    task finish_case;
        begin
            wait_samples_processed(sample_total, 200);
            drain_reports(5000.0);
            $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
            throughput_figure(sample_total);
            check_reports;
            check_registers_at_end;
            check_corrections_applied;
            if (frame_write_at_end) begin
                check_frame_cycles_write;
            end
        end
    endtask

    // DRIFT after one record of a whole case. RECORD_COUNT is polled while the case plays, and once it reaches the
    // record, DRIFT is read after the fit has had ample time and before the next record can arrive. RECORD_COUNT is
    // read again afterwards, so that a DRIFT of a later record is never taken for it.
    localparam real DRIFT_POLL_NS = 10000.0;
    localparam real FIT_SETTLE_NS = 50000.0;
    reg drift_watching = 1'b0;
    reg drift_busy = 1'b0;
    reg drift_judged = 1'b0;

    task watch_drift;
        reg [31:0] count;
        reg [31:0] again;
        reg [31:0] drift;
        begin
            drift_busy = 1'b1;
            count = 32'd0;
            while (drift_watching && count < drift_record) begin
                #(DRIFT_POLL_NS);
                ring_read(REG_RECORD_COUNT, count);
            end
            if (count == drift_record) begin
                #(FIT_SETTLE_NS);
                ring_read(REG_DRIFT, drift);
                ring_read(REG_RECORD_COUNT, again);
                $display("DRIFT after record %0d at %0t: %0d ppb, target %0d +- %0d (RECORD_COUNT %0d)", drift_record,
                         $time, $signed(drift), drift_target, drift_distance, again);
                if (again != count) begin
                    fail("a later record was stored before DRIFT was read");
                end else begin
                    drift_judged = 1'b1;
                    if (!close_to(drift, drift_target, drift_distance)) begin
                        fail("DRIFT after the given record is off its target");
                    end
                end
            end else if (count > drift_record) begin
                $display("  RECORD_COUNT read %0d, the DRIFT check waits for record %0d", count, drift_record);
                fail("RECORD_COUNT passed the record of the DRIFT check between two reads");
            end
            drift_watching = 1'b0;
            drift_busy = 1'b0;
        end
    endtask

    task check_drift_target;
        begin
            if (drift_record >= 0) begin
                drift_watching = 1'b0;
                wait (!drift_busy);
                if (!drift_judged) begin
                    $display("  meta.txt asks for DRIFT after record %0d", drift_record);
                    fail("DRIFT check not made, the record was never reached");
                end
            end
        end
    endtask

    task run_whole_case;
        input [8*64-1:0] name;
        input integer mode;
        begin
            ready_mode = mode;
            start_case(name);
            drift_judged = 1'b0;
            if (drift_record >= 0) begin
                drift_watching = 1'b1;
                fork
                    watch_drift;
                join_none
                #0;
            end
            play_samples(0, sample_total);
            finish_case;
            check_drift_target;
        end
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------
    // +test= names one case or a comma-separated list of them. The cases of a list run one after another, each from
    // its own reset and with the bench's counters and settings cleared, and the run fails if any case fails.
    localparam integer MAX_LIST = 8;
    string  list_names [0:MAX_LIST-1];
    integer list_count = 0;
    integer list_errors [0:MAX_LIST-1];

    function known_case;
        input string name;
        begin
            case (name)
                "workload_n30", "workload_n15", "backpressure", "reset_core", "reset_dfe", "reset_ring",
                "ring_errors", "holdover", "lmax8", "freq_offsets", "wrap_phase", "rate_switch", "hf_timeout",
                "peak_table", "metric_tie", "reset_record", "frame_limit", "reset_release", "interferer",
                "reset_frame_start", "early_beam", "nid2_choice", "beam_pair",
                "drift_crossing": known_case = 1'b1;
                default: known_case = 1'b0;
            endcase
        end
    endfunction

    task run_case;
        input string name;
        begin
            case (name)
                "workload_n30": run_whole_case("workload_n30", 0);
                "workload_n15": run_whole_case("workload_n15", 0);
                "backpressure": run_backpressure;
                "reset_core":   run_reset_core;
                "reset_dfe":    run_reset_dfe;
                "reset_ring":   run_reset_ring;
                "ring_errors":  run_ring_errors;
                "holdover":     run_holdover;
                "lmax8":        run_lmax8;
                "freq_offsets": run_freq_offsets;
                "wrap_phase":   run_wrap_phase;
                "rate_switch":  run_rate_switch;
                "hf_timeout":   run_hf_timeout;
                "peak_table":   run_peak_table;
                "metric_tie":   run_metric_tie;
                "reset_record": run_reset_record;
                "frame_limit":  run_frame_limit;
                "reset_release": run_reset_release;
                "interferer":   run_whole_case("interferer", 0);
                "early_beam":   run_whole_case("early_beam", 0);
                "nid2_choice":  run_whole_case("nid2_choice", 0);
                "beam_pair":    run_whole_case("beam_pair", 0);
                "drift_crossing": run_whole_case("drift_crossing", 0);
                "reset_frame_start": run_reset_frame_start;
                default: fail("unknown case in the run list");
            endcase
        end
    endtask

    task split_run_name;
        integer k;
        integer from;
        begin
            from = 0;
            for (k = 0; k <= run_name.len(); k = k + 1) begin
                if (k == run_name.len() || run_name.getc(k) == ",") begin
                    if (list_count < MAX_LIST) begin
                        list_names[list_count] = k > from ? run_name.substr(from, k - 1) : "";
                    end
                    list_count = list_count + 1;
                    from = k + 1;
                end
            end
        end
    endtask

    initial begin : runs
        integer k;
        integer errors_before;
        reg     bad_list;
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", run_name)) begin
            run_name = "workload_n30";
        end
        test_name = run_name;
        split_run_name;

        // Every name is checked before the first case runs
        bad_list = list_count > MAX_LIST;
        if (bad_list) begin
            $display("BENCH FAIL %0s: more than %0d cases in one run", run_name, MAX_LIST);
        end
        for (k = 0; k < list_count && k < MAX_LIST; k = k + 1) begin
            if (!known_case(list_names[k])) begin
                $display("BENCH FAIL unknown test \"%0s\" in %0s", list_names[k], run_name);
                bad_list = 1'b1;
            end
        end
        if (bad_list) begin
            $finish;
        end else begin
            #1;
            for (k = 0; k < list_count; k = k + 1) begin
                test_name = list_names[k];
                if (k > 0) begin
                    clear_case_state;
                    extend_watchdog(watchdog_base_ns);
                    $display("case %0s from %0t", test_name, $time);
                end
                errors_before = errors;
                run_case(test_name);
                list_errors[k] = errors - errors_before;
            end
            if (list_count > 1) begin
                for (k = 0; k < list_count; k = k + 1) begin
                    $display("case %0s: %0s (%0d errors)", list_names[k], list_errors[k] == 0 ? "passed" : "FAILED",
                             list_errors[k]);
                end
            end
            finish_test;
        end
    end

    // Bench counters back to zero between two cases of one run
    task clear_bench_counts;
        begin
            got_count = 0;
            got_reports = 0;
            ssb_reports = 0;
            pbch_reports = 0;
            corr_reports = 0;
            corr_reported = 0;
            corr_applied = 0;
            corr_lost_allowed = 0;
            corr_unreported_allowed = 0;
            samples_sent = 0;
            pbch_done = 0;
            pbch_answered = 0;
            rate_switches = 0;
        end
    endtask

    // Counters and settings as a fresh run has them, before the next case of a list
    task clear_case_state;
        begin
            clear_bench_counts;
            report_left = 0;
            low_power_reports = 0;
            ready_mode = 0;
            partial_case = 1'b0;
            expected_reports = -1;
            wrong_burst_first = 1'b0;
            hold_settling = 1'b0;
            frame_write_at_end = 1'b0;
            hf_timeout_setting = -1;
            answer_half_frame = -1;
            control_value = 32'd0;
            core_rate = 0;
            corr_frame_time = -1.0;
            corr_frame_length = 0;
            frames_judged = 0;
            since_sample = 1000;
            dfe_next = 0;
            case_spacing = 16;
            case_lead = 2;
            case_threshold = 32'h0001_0000;
            drift_record = -1;
            drift_watching = 1'b0;
            drift_judged = 1'b0;
            release_failures = 0;
            ring_frames_passed = 0;
            ring_frames_answered = 0;
            ring_bytes_checked = 0;
        end
    endtask

    // Queue a frame and return once the design has sampled its byte 7
    task ring_frame_until_check;
        input [63:0] bytes;
        output integer index;
        begin
            ring_queue_frame(bytes, 8, index);
            while (tx_sent[(index + 7) % 4096] < 0 || ring_cycle < tx_sent[(index + 7) % 4096]) begin
                @(posedge clk_ring);
            end
        end
    endtask

    // A burst of back-to-back samples from the case
    task sample_burst;
        input integer first;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                present_sample(samples[(first + k) % MAX_SAMPLES]);
            end
            play_idle_cycle;
        end
    endtask

    // Play the case until the given number of reports has arrived, then let the
    // captures in progress finish and compare what arrived with the model
    task play_until_reports;
        input integer first;
        input integer count;
        output integer next;
        begin
            next = first;
            while (got_reports < count && next < sample_total) begin
                play_samples(next, next + 64 < sample_total ? next + 64 : sample_total);
                next = next + 64;
            end
        end
    endtask

    task finish_partial_case;
        input integer played;
        begin
            partial_case = 1'b1;
            wait_samples_processed(played, 100);
            expected_reports = -1;
            drain_reports(10000.0);
            ring_expect(REG_SAMPLE_COUNT, played, 32'hFFFF_FFFF);
            ring_expect(REG_BUSY_CYCLES, 128 * played, 32'hFFFF_FFFF);
            ring_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
            check_reports;
            check_corrections_applied;
        end
    endtask

    // Play the case until a report word waits at the port
    task play_until_report_waits;
        input integer first;
        output integer next;
        begin
            next = first;
            while (!report_valid && next < sample_total) begin
                play_samples(next, next + 64 < sample_total ? next + 64 : sample_total);
                next = next + 64;
            end
            if (!report_valid) begin
                fail("no report waited at the port");
            end
        end
    endtask

    // A full stop with reports waiting, random stalls, then long stalls to the end of the case
    task run_backpressure;
        integer next;
        begin
            ready_mode = 3;
            start_case("lmax8");
            play_until_report_waits(0, next);
            play_samples(next, next + 150);
            next = next + 150;
            ready_mode = 1;
            play_until_reports(next, 2, next);
            ready_mode = 2;
            play_samples(next, sample_total);
            finish_case;
        end
    endtask

    // Reset of clk_dfe alone: a burst in the FIFO and a FRAME_CYCLES write crossing when it hits
    task run_reset_dfe;
        integer part;
        integer index;
        integer sent_before;
        integer sent_after;
        integer count_before;
        integer seen;
        reg [31:0] data;
        reg [63:0] answer;
        begin
            start_case("workload_n30");
            part = 300;
            play_samples(0, part);
            dfe_idle(48);
            ring_read(REG_SAMPLE_COUNT, data);
            count_before = data;
            if (count_before != part) begin
                fail("SAMPLE_COUNT differs from the samples sent before the reset");
            end

            // The reset falls with five samples queued and FRAME_CYCLES crossing
            frame_cycles_announce(frame_cycles + 64);
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_FRAME_CYCLES, frame_cycles + 64), 8, index);
            while (tx_sent[(index + 5) % 4096] < 0 || ring_cycle < tx_sent[(index + 5) % 4096]) begin
                @(posedge clk_ring);
            end
            sample_burst(part, 6);
            while (ring_cycle < tx_sent[(index + 7) % 4096] + 1) begin
                @(posedge clk_ring);
            end
            #3.3;
            rst_dfe_n = 1'b0;
            corr_lost_allowed = 1;
            ring_wait_answer(index, answer);
            if (answer[9:8] !== ST_DONE) begin
                fail("FRAME_CYCLES write not done during a DFE reset");
            end
            frame_cycles_written(frame_cycles + 64);

            // The core and the ring carry on, with one sample of the burst taken
            ring_expect(REG_SAMPLE_COUNT, count_before + 1, 32'hFFFF_FFFF);
            ring_expect(REG_FRAME_CYCLES, frame_cycles, 32'hFFFF_FFFF);
            dfe_idle(10);

            // A sample in the first cycle after the reset is not taken
            present_sample(samples[(part + 6) % MAX_SAMPLES]);
            #1.7;
            rst_dfe_n = 1'b1;
            play_idle_cycle;
            dfe_idle(24);
            sent_before = samples_sent;
            play_samples(part + 7, part + 107);
            sent_after = samples_sent - sent_before;
            dfe_idle(64);
            wait_samples_processed(count_before + 1 + sent_after, 100);
            ring_expect(REG_SAMPLE_COUNT, count_before + 1 + sent_after, 32'hFFFF_FFFF);
            ring_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_STATUS, 32'd0, 32'h8);
            expected_reports = -1;
            drain_reports(10000.0);
            if (report_left != 0) begin
                fail("report cut without a core reset");
            end

            // The first frame after the reset has the reset length, the next the register's
            seen = frames_seen;
            extend_watchdog((1228800.0 + 2.0 * frame_cycles) * dfe_period_ns + 100000.0);
            pll_running = 1'b0;
            ring_running = 1'b0;
            while (frames_seen < seen + 2) begin
                @(posedge clk_dfe);
            end
            pll_running = 1'b1;
            ring_running = 1'b1;
            check_corrections_applied;
        end
    endtask

    // Reset of clk_core alone in n15: reports waiting, a burst in the FIFO and a ring write in flight
    task run_reset_core;
        integer next;
        integer index;
        integer sent_before;
        integer sent_after;
        integer reports_before;
        integer cycles_at_reset;
        reg [31:0] data;
        reg [63:0] answer;
        begin
            ready_mode = 3;
            start_case("workload_n15");
            play_until_report_waits(0, next);
            dfe_idle(40);

            // The reset falls just after byte 7 of a write, with samples queued
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_PEAK_THRESHOLD, 32'h0000_7777), 8, index);
            while (tx_sent[(index + 5) % 4096] < 0 || ring_cycle < tx_sent[(index + 5) % 4096]) begin
                @(posedge clk_ring);
            end
            sample_burst(next, 5);
            while (ring_cycle < tx_sent[(index + 7) % 4096]) begin
                @(posedge clk_ring);
            end
            reports_before = got_count;
            #2.0;
            rst_core_n = 1'b0;
            cycles_at_reset = core_cycle;
            corr_lost_allowed = 1;
            corr_unreported_allowed = 1;
            ring_wait_answer(index, answer);
            if (answer[9:8] !== ST_REFUSED) begin
                $display("  status %b", answer[9:8]);
                fail("ring write in flight at a core reset not answered 11");
            end

            // Samples during the reset are dropped, uncounted; the ring answers 11 and RING_STATUS 01
            sample_burst(next + 5, 1);
            dfe_idle(31);
            sample_burst(next + 6, 1);
            ring_access(1'b0, REG_SAMPLE_COUNT, 32'd0, ST_REFUSED, data);
            ring_expect(REG_RING_STATUS, 32'd0, 32'hFFFF_FFFF);
            ready_mode = 0;

            // First cycle after the reset: a ring write, a sample, report_ready high
            @(posedge clk_ring);
            #5;
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_PEAK_THRESHOLD, 32'h0000_5555), 8, index);
            @(posedge clk_ring);
            present_sample(samples[(next + 7) % MAX_SAMPLES]);
            #1.0;
            if (core_cycle < cycles_at_reset + 500) begin
                fail("clk_core_out did not keep running through the core reset");
            end
            rst_core_n = 1'b1;
            play_idle_cycle;
            ring_wait_answer(index, answer);
            if (answer[9:8] !== ST_DONE) begin
                $display("  status %b", answer[9:8]);
                fail("ring write in the first cycle after the core reset not answered 01");
            end
            if (tx_sent[index % 4096] != core_release_ring_edge) begin
                $display("  frame at ring edge %0d, first edge after the release %0d", tx_sent[index % 4096],
                         core_release_ring_edge);
                fail("bench did not place the frame in the first clk_ring cycle after the core reset");
            end
            ring_expect(REG_PEAK_THRESHOLD, 32'h0000_5555, 32'hFFFF_FFFF);
            ring_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_STATUS, 32'd0, 32'h7);
            ring_expect(REG_SAMPLE_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
            if (got_count != reports_before) begin
                fail("report words left the port after the core reset");
            end

            // Restart in n15 and count only what is sent now
            configure_case(1'b0);
            set_rate(1);
            core_rate = 1;
            sent_before = samples_sent;
            play_samples(next + 8, next + 108);
            sent_after = samples_sent - sent_before;
            wait_samples_processed(sent_after, 100);
            ring_expect(REG_SAMPLE_COUNT, sent_after, 32'hFFFF_FFFF);
            ring_expect(REG_BUSY_CYCLES, 128 * sent_after, 32'hFFFF_FFFF);
            ring_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
            expected_reports = -1;
            drain_reports(10000.0);
            check_corrections_applied;
        end
    endtask

    // Reset of clk_ring alone: an access in flight, then one in the first cycle after
    task run_reset_ring;
        integer index;
        integer lost;
        integer k;
        integer next;
        reg [31:0] data;
        reg [31:0] old_value;
        begin
            start_case("workload_n30");
            fork
                play_until_reports(0, 1, next);
                begin
                    repeat (400) @(posedge clk_ring);
                    ring_read(REG_HF_TIMEOUT, old_value);
                    ring_write(REG_HOLDOVER, 32'd9);
                    ring_read(REG_HOLDOVER, data);

                    // In flight at the reset
                    ring_frame_until_check(ring_frame_bytes(NODE_ID, 1'b1, REG_HF_TIMEOUT, 32'd5), index);
                    @(posedge clk_ring);
                    #3.3;
                    rst_ring_n = 1'b0;

                    // First cycle after the reset: lost with the node still in reset
                    repeat (5) @(posedge clk_ring);
                    #5;
                    ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_HF_TIMEOUT, 32'd6), 8, lost);
                    @(posedge clk_ring);
                    #7.1;
                    rst_ring_n = 1'b1;
                    repeat (12) @(posedge clk_ring);
                    if (tx_sent[lost % 4096] != ring_release_edge) begin
                        $display("  frame at edge %0d, release edge %0d", tx_sent[lost % 4096], ring_release_edge);
                        fail("bench did not place the frame in the first cycle after the ring reset");
                    end

                    ring_read(REG_HF_TIMEOUT, data);
                    if (data !== old_value && data !== 32'd5) begin
                        $display("  HF_TIMEOUT %0d, before %0d", data, old_value);
                        fail("access lost at the ring reset left a wrong value");
                    end
                    ring_expect(REG_RING_STATUS, 32'd0, 32'hFFFF_FFFF);

                    // Alternating accesses catch a repeated or phantom access
                    for (k = 0; k < 3; k = k + 1) begin
                        ring_write(REG_HF_TIMEOUT, 32'd10 + k);
                        ring_write(REG_HOLDOVER, 32'd20 + k);
                        ring_expect(REG_HF_TIMEOUT, 32'd10 + k, 32'hFFFF_FFFF);
                        ring_expect(REG_HOLDOVER, 32'd20 + k, 32'hFFFF_FFFF);
                    end
                    ring_write(REG_HOLDOVER, 32'd8);
                    ring_write(REG_HF_TIMEOUT, old_value);
                end
            join
            finish_partial_case(next);
        end
    endtask

    // Ring protocol errors and register access rules
    task run_ring_errors;
        integer index;
        integer cut;
        integer dropped;
        reg [63:0] bytes;
        reg [63:0] answer;
        reg [31:0] data;
        begin
            reset_all;
            check_reset_values;

            // Frames for other nodes, answers and bad checks of others pass unchanged, back to back with ours
            ring_queue_frame(ring_frame_bytes(8'h11, 1'b0, REG_ID, 32'hDEAD_BEEF), 8, index);
            ring_queue_frame(ring_frame_bytes(8'h5B, 1'b1, REG_CONTROL, 32'h0000_0001), 8, index);
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b0, REG_ID, 32'd0), 8, index);
            bytes = ring_frame_bytes(NODE_ID, 1'b1, REG_CONTROL, 32'h0000_0001);
            bytes[9:8] = ST_DONE;
            ring_queue_frame(bytes, 8, index);
            bytes = ring_frame_bytes(NODE_ID, 1'b1, REG_CONTROL, 32'h0000_0001);
            bytes[9:8] = ST_REFUSED;
            bytes[63:56] = ~bytes[63:56];
            ring_queue_frame(bytes, 8, index);
            bytes = ring_frame_bytes(8'hA5, 1'b1, REG_CONTROL, 32'h0000_0001);
            bytes[63:56] = ~bytes[63:56];
            ring_queue_frame(bytes, 8, index);
            ring_queue_frame(ring_frame_bytes(8'h00, 1'b0, 8'hF0, 32'h1234_5678), 8, index);
            ring_wait_answer(index, answer);
            ring_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_RING_STATUS, 32'd0, 32'hFFFF_FFFF);

            // Write then read back to back: the read sees the write
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_SSB_PERIOD, 32'h0001_2340), 8, index);
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b0, REG_SSB_PERIOD, 32'd0), 8, index);
            ring_wait_answer(index, answer);
            if (answer[9:8] !== ST_DONE || answer[55:24] !== 32'h0001_2340) begin
                fail("read in the frame after a write does not return the written value");
            end

            // Bad check byte: status 10, no access, counted
            bytes = ring_frame_bytes(NODE_ID, 1'b1, REG_PEAK_THRESHOLD, 32'h0000_0123);
            bytes[63:56] = bytes[63:56] ^ 8'h40;
            ring_queue_frame(bytes, 8, index);
            ring_wait_answer(index, answer);
            if (answer[9:8] !== ST_CHECK || answer[55:24] !== 32'h0000_0123) begin
                fail("bad check byte not answered with status 10 and unchanged data");
            end
            ring_expect(REG_PEAK_THRESHOLD, 32'h0001_0000, 32'hFFFF_FFFF);
            ring_expect(REG_RING_STATUS, 32'd1, 32'hFFFF_FFFF);

            // Frames cut short, ours and another node's: no access, counted; the next one is served
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_HOLDOVER, 32'd3), 5, cut);
            ring_queue_frame(ring_frame_bytes(8'h21, 1'b1, REG_HOLDOVER, 32'd3), 7, cut);
            ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_DEADBAND, 32'd12), 8, index);
            ring_wait_answer(index, answer);
            if (answer[9:8] !== ST_DONE) begin
                fail("frame after a cut frame not served");
            end
            ring_expect(REG_HOLDOVER, 32'd8, 32'hFFFF_FFFF);
            ring_expect(REG_DEADBAND, 32'd12, 32'hFFFF_FFFF);
            ring_expect(REG_RING_STATUS, 32'd3, 32'hFFFF_FFFF);

            // Read-only, write-only, unmapped and reserved bits
            ring_write(REG_ID, 32'h1111_1111);
            ring_expect(REG_ID, 32'h5A7A_0001, 32'hFFFF_FFFF);
            ring_write(REG_SAMPLE_COUNT, 32'h1111_1111);
            ring_expect(REG_SAMPLE_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_write(8'h7F, 32'h2222_2222);
            ring_expect(8'h7F, 32'd0, 32'hFFFF_FFFF);
            ring_expect(8'h0A, 32'd0, 32'hFFFF_FFFF);
            ring_write(8'h0C, 32'h3333_3333);
            ring_expect(8'h0C, 32'd0, 32'hFFFF_FFFF);
            ring_expect(8'h1A, 32'd0, 32'hFFFF_FFFF);
            ring_expect(8'hF1, 32'd0, 32'hFFFF_FFFF);
            ring_write(REG_CONTROL, 32'hFFFF_FF80);
            ring_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF);
            ring_write(REG_HOLDOVER, 32'hABCD_0008);
            ring_expect(REG_HOLDOVER, 32'hABCD_0008, 32'hFFFF_FFFF);
            ring_write(REG_HALF_FRAME, 32'h0000_0301);
            ring_expect(REG_HALF_FRAME, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_HF_DISCARDS, 32'd0, 32'hFFFF_FFFF);
            ring_write(REG_STORE_RATIO, 32'hFFFF_FFFC);
            ring_expect(REG_STORE_RATIO, 32'd0, 32'hFFFF_FFFF);
            ring_write(REG_STORE_RATIO, 32'h8000_0003);
            ring_expect(REG_STORE_RATIO, 32'd3, 32'hFFFF_FFFF);

            // Core in reset: 11 and no access, RING_STATUS still 01, other nodes' frames pass
            #3.1;
            rst_core_n = 1'b0;
            repeat (4) @(posedge clk_ring);
            ring_access(1'b1, REG_DEADBAND, 32'd30, ST_REFUSED, data);
            ring_access(1'b0, REG_ID, 32'd0, ST_REFUSED, data);
            ring_expect(REG_RING_STATUS, 32'd3, 32'hFFFF_FFFF);
            bytes = ring_frame_bytes(NODE_ID, 1'b0, REG_ID, 32'd0);
            bytes[63:56] = ~bytes[63:56];
            ring_queue_frame(bytes, 8, index);
            ring_wait_answer(index, answer);
            if (answer[9:8] !== ST_CHECK) begin
                fail("bad check byte during a core reset not answered 10");
            end
            ring_queue_frame(ring_frame_bytes(8'h33, 1'b1, REG_DEADBAND, 32'd30), 8, index);
            ring_wait_answer(index, answer);
            #5.5;
            rst_core_n = 1'b1;
            repeat (8) @(posedge clk_ring);
            ring_expect(REG_DEADBAND, 32'd8, 32'hFFFF_FFFF);
            ring_expect(REG_HOLDOVER, 32'd8, 32'hFFFF_FFFF);
            ring_expect(REG_STORE_RATIO, 32'd1, 32'hFFFF_FFFF);
            ring_expect(REG_RING_STATUS, 32'd4, 32'hFFFF_FFFF);

            // FIFO overflow: counted drops, sticky STATUS bit cleared by writing 1
            ring_write(REG_CONTROL, 32'h0000_0001);
            sample_burst(0, 20);
            dfe_idle(16);
            ring_read(REG_DROP_COUNT, data);
            dropped = data;
            if (dropped < 9 || dropped > 11) begin
                $display("  %0d of 20 dropped", dropped);
                fail("DROP_COUNT does not match an 8-entry FIFO");
            end
            ring_expect(REG_STATUS, 32'h8, 32'h8);
            #3000;
            ring_expect(REG_SAMPLE_COUNT, 20 - dropped, 32'hFFFF_FFFF);
            ring_write(REG_STATUS, 32'h8);
            ring_expect(REG_STATUS, 32'h0, 32'h8);
            ring_expect(REG_DROP_COUNT, dropped, 32'hFFFF_FFFF);
            $display("ring frames passed %0d, answered %0d, bytes checked %0d", ring_frames_passed,
                     ring_frames_answered, ring_bytes_checked);
        end
    endtask

    task run_holdover;
        begin
            run_whole_case("holdover", 0);
        end
    endtask

    task run_lmax8;
        begin
            wrong_burst_first = 1'b1;
            hold_settling = 1'b1;
            frame_write_at_end = 1'b1;
            run_whole_case("lmax8", 1);
        end
    endtask

    task run_freq_offsets;
        begin
            run_whole_case("freq_n30", 0);
            clear_bench_counts;
            run_whole_case("freq_n15", 0);
        end
    endtask

    task run_wrap_phase;
        begin
            frame_write_at_end = 1'b1;
            run_whole_case("wrap_phase", 0);
        end
    endtask

    task run_rate_switch;
        begin
            run_whole_case("rate_switch", 0);
            if (rate_switches != 2) begin
                $display("  %0d rate switches", rate_switches);
                fail("the case did not switch the rate down and up again");
            end
        end
    endtask

    // Lmax 8 records left without a HALF_FRAME answer. With HF_TIMEOUT 1 the record of burst 1 is discarded as the
    // tables of window 2 come out, about 65 samples after sample 3,888, while the record of burst 2 is still
    // waiting when the samples end. A late answer for burst 1 then releases nothing, and the answer for burst 2
    // releases its record, which asks for the model's correction.
    localparam integer HF_BEFORE_DISCARD = 3800;
    localparam integer HF_AFTER_DISCARD = 4150;
    task run_hf_timeout;
        integer e;
        integer tries;
        reg [7:0] bit_written;
        reg [31:0] data;
        begin
            hf_timeout_setting = 1;
            start_case("lmax8");
            bit_written = answer_half_frame[7:0];
            answer_half_frame = -1;
            fork
                play_samples(0, sample_total);
                begin
                    wait (dfe_next >= HF_BEFORE_DISCARD);
                    if (pbch_done != 1) begin
                        fail("PBCH report of burst 1 missing before its record can time out");
                    end
                    ring_expect(REG_HF_TIMEOUT, 32'd1, 32'hFFFF_FFFF);
                    ring_expect(REG_HF_DISCARDS, 32'd0, 32'hFFFF_FFFF);
                    ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
                    wait (dfe_next >= HF_AFTER_DISCARD);
                    ring_expect(REG_HF_DISCARDS, 32'd1, 32'hFFFF_FFFF);
                    ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
                end
            join
            wait_samples_processed(sample_total, 200);
            drain_reports(5000.0);
            if (pbch_done != 2 || corr_reported != 0) begin
                $display("  %0d PBCH reports, %0d corrections", pbch_done, corr_reported);
                fail("Lmax 8 case without HALF_FRAME answers gave the wrong reports");
            end
            ring_expect(REG_HF_DISCARDS, 32'd1, 32'hFFFF_FFFF);
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);

            // Burst 1 is gone, burst 2 still waits
            ring_write(REG_HALF_FRAME, {16'd0, 8'd1, 7'd0, bit_written[0]});
            repeat (20) @(posedge clk_ring);
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_HF_DISCARDS, 32'd1, 32'hFFFF_FFFF);
            ring_write(REG_HALF_FRAME, {16'd0, 8'd2, 7'd0, bit_written[0]});
            data = 32'd0;
            tries = 0;
            while (data == 32'd0 && tries < 40) begin
                ring_read(REG_RECORD_COUNT, data);
                tries = tries + 1;
            end
            if (data != 32'd1) begin
                $display("  RECORD_COUNT %0d", data);
                fail("HALF_FRAME answer for the waiting record did not release exactly one record");
            end
            drain_reports(5000.0);
            throughput_figure(sample_total);
            check_reports;

            // The model's registers at the end, except the record counts that the missing answers change
            for (e = 0; e < expect_count; e = e + 1) begin
                if (expect_type[e] == 4'h4 && field_of(e, 0) == AT_END && field_of(e, 1) != REG_RECORD_COUNT &&
                    field_of(e, 1) != REG_HF_DISCARDS) begin
                    check_register_record(e);
                end
            end
            ring_expect(REG_HF_DISCARDS, 32'd1, 32'hFFFF_FFFF);
            check_corrections_applied;
        end
    endtask

    // ------------------------------------------------------------------
    // Stimulus built from a case
    // ------------------------------------------------------------------
    // A PSS block is BLOCK_LENGTH samples of wrap_phase around the peak of its first window, which lies BLOCK_PEAK
    // samples into the block. The correlator sees the same 128 samples before the peak as in the case, so the
    // block's peak power is the power word of the case's first SSB report.
    localparam integer BLOCK_LENGTH = 530;
    localparam integer BLOCK_PEAK = 300;
    localparam integer CAPTURE_LEAD = 135;
    localparam integer CAPTURE_LENGTH = 1280;
    reg  [63:0] block_words [0:BLOCK_LENGTH-1];
    reg  [31:0] block_power;

    task load_pss_block;
        integer e;
        integer k;
        integer peak;
        reg [31:0] period;
        begin
            load_case("wrap_phase");
            period = 32'd2457600;
            for (k = 0; k < config_count; k = k + 1) begin
                if (config_address[k] == REG_SSB_PERIOD && config_sample[k] < 0) begin
                    period = config_data[k];
                end
            end

            // The first report's capture was scheduled by the peak one SSB period earlier
            e = 0;
            while (e < expect_count && expect_type[e] != 4'h1) begin
                e = e + 1;
            end
            peak = ($signed(field_of(e, 9)) - 63 - $signed(period)) / case_spacing;
            block_power = field_of(e + 1, 0);
            for (k = 0; k < BLOCK_LENGTH; k = k + 1) begin
                block_words[k] = samples[peak - BLOCK_PEAK + k];
            end
            $display("PSS block from wrap_phase sample %0d, peak %0d samples in, power %0d", peak - BLOCK_PEAK,
                     BLOCK_PEAK, block_power);
            expect_count = 0;
            expected_reports = -1;
        end
    endtask

    // I and Q of every antenna times 3/4, rounded toward zero
    function [63:0] scaled_word;
        input [63:0] word;
        integer k;
        integer part;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                part = $signed(word[8*k +: 8]) * 3;
                part = part / 4;
                scaled_word[8*k +: 8] = part[7:0];
            end
        end
    endfunction

    task clear_samples;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                samples[k] = 64'd0;
                sample_gap[k] = 16;
            end
            sample_total = count;
            extend_watchdog((1.3 * 16.0 * count) * dfe_period_ns + 400000.0);
        end
    endtask

    // Registers of a built stimulus: the case's frame length and threshold, no corrections, Lmax 4 and case C
    task start_built;
        input [31:0] ssb_period;
        begin
            reset_all;
            control_value = 32'd0;
            case_write(REG_FRAME_CYCLES, SETUP_FRAME_CYCLES);
            case_write(REG_SSB_PERIOD, ssb_period);
            case_write(REG_PEAK_THRESHOLD, case_threshold);
            case_write(REG_CONTROL, 32'h0000_0021);
            core_rate = 0;
            align_to_frame(case_lead, case_frame_cycles(0));
        end
    endtask

    // The first SSB report after the samples, or none within the time that its FFT job takes
    task wait_first_ssb_report;
        output integer slot;
        real started;
        begin
            started = $realtime;
            extend_watchdog(300000.0);
            while (ssb_reports == 0 && $realtime - started < 150000.0) begin
                #1000;
            end
            slot = 0;
            while (slot < got_reports && got_type[slot] != 4'h1) begin
                slot = slot + 1;
            end
            if (ssb_reports == 0) begin
                fail("no SSB report from the capture");
                slot = -1;
            end else begin
                $display("first SSB report: burst %0d, nid2 %0d, nid1 %0d, SSB index %0d, half frame %0d (known %0d), freq %0d, rate %0d, quality %0d, peak time %0d, power %0d",
                         got_head[slot][59:52], got_head[slot][51:50], got_head[slot][49:41], got_head[slot][40:35],
                         got_head[slot][34], got_head[slot][33], got_head[slot][32:30], got_head[slot][29],
                         got_head[slot][15:0], got_second[slot][63:32], got_second[slot][31:0]);
            end
        end
    endtask

    // Nine NID2 0 peaks in one window, 530 samples apart so that none merges with another. The first is 3/4 of the
    // others' amplitude. The ninth finds the table full and, being stronger than the weakest entry, replaces the
    // first, so the first capture of the next window is the second peak's, one SSB period later.
    localparam integer TABLE_PEAKS = 9;
    localparam integer TABLE_WINDOW = 4640;
    task run_peak_table;
        integer k;
        integer j;
        integer slot;
        reg [31:0] want_time;
        begin
            load_pss_block;
            clear_samples(TABLE_WINDOW + BLOCK_LENGTH + BLOCK_PEAK - CAPTURE_LEAD + CAPTURE_LENGTH + 32);
            for (j = 0; j < TABLE_PEAKS; j = j + 1) begin
                for (k = 0; k < BLOCK_LENGTH; k = k + 1) begin
                    samples[j * BLOCK_LENGTH + k] = (j == 0) ? scaled_word(block_words[k]) : block_words[k];
                end
            end
            want_time = 63 + 16 * (BLOCK_LENGTH + BLOCK_PEAK) + 16 * TABLE_WINDOW;
            start_built(16 * TABLE_WINDOW);
            play_samples(0, sample_total);
            wait_first_ssb_report(slot);
            if (slot >= 0) begin
                if (got_head[slot][59:52] != 8'd1 || got_head[slot][51:50] != 2'd0) begin
                    fail("first SSB report is not of burst 1 and NID2 0");
                end
                if (!close_to(got_second[slot][63:32], want_time, 16)) begin
                    $display("  peak time %0d, expected %0d (second peak), the first peak would give %0d",
                             got_second[slot][63:32], want_time, want_time - 16 * BLOCK_LENGTH);
                    fail("full NID2 0 table: the stronger ninth peak did not replace the weakest entry");
                end
                if (got_second[slot][31:0] != block_power) begin
                    fail("SSB report power is not the strongest peak of the window");
                end
            end
            drain_reports(5000.0);
            if (corr_reports != 0) begin
                fail("correction report with CONTROL.CORR_ENABLE at 0");
            end
        end
    endtask

    // One PSS block, then a constant I = Q = 9 on every antenna over the whole capture. Every FFT output but bin 0
    // is exactly zero, and bin 0 (k = 120) saturates at 127 in I and Q. It is SSS element 64 and, for NID mod 4 = 0,
    // a DMRS element of symbols 1 and 3, so every NID1 and every i_bar scores the same. The first hypothesis must
    // win both searches: NID1 0, then i_bar 0, with a quality of 0. No best metric exceeds K times the second, so the
    // SSB is reported unstored and gives no record.
    localparam integer TIE_WINDOW = 600;
    localparam integer TIE_LEVEL_FROM = 700;
    localparam [63:0] TIE_WORD = 64'h0909_0909_0909_0909;
    task run_metric_tie;
        integer k;
        integer slot;
        reg [31:0] want_time;
        begin
            load_pss_block;
            clear_samples(TIE_WINDOW + BLOCK_PEAK - CAPTURE_LEAD + CAPTURE_LENGTH + 32);
            for (k = 0; k < sample_total; k = k + 1) begin
                if (k < BLOCK_LENGTH) begin
                    samples[k] = block_words[k];
                end else if (k >= TIE_LEVEL_FROM) begin
                    samples[k] = TIE_WORD;
                end
            end
            want_time = 63 + 16 * BLOCK_PEAK + 16 * TIE_WINDOW;
            start_built(16 * TIE_WINDOW);
            play_samples(0, sample_total);
            wait_first_ssb_report(slot);
            if (slot >= 0) begin
                if (got_head[slot][32:30] != 3'd1) begin
                    fail("PSS block did not give the 0 kHz offset that the equal metrics need");
                end
                if (got_head[slot][59:52] != 8'd1 || got_head[slot][51:50] != 2'd0 ||
                    !close_to(got_second[slot][63:32], want_time, 16) || got_second[slot][31:0] != block_power) begin
                    fail("SSB report of the capture has the wrong burst, NID2, peak time or power");
                end
                if (got_head[slot][49:41] != 9'd0 || got_head[slot][15:0] != 16'd0) begin
                    fail("equal SSS metrics: NID1 is not the first hypothesis or the quality is not 0");
                end
                if (got_head[slot][40:35] != 6'd0 || got_head[slot][34] != 1'b0 || got_head[slot][33] != 1'b1) begin
                    fail("equal DMRS metrics: the SSB index and half frame are not those of i_bar 0");
                end
                if (got_head[slot][28] !== 1'b0) begin
                    fail("equal metrics: the SSB is reported as stored, although no best metric exceeds K times the second");
                end
            end
            drain_reports(5000.0);
            ring_expect(REG_SSB_COUNT, 32'd1, 32'hFFFF_FFFF);
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
        end
    endtask

    // Core reset alone after the loop has seen a wrap, held for a ring read. The frame under way is first stretched
    // to 1,228,800 cycles, the reset value, so that no frame start comes before the record whether or not the reset
    // sends the reset value to the frame timer. The case is played again from sample 0, and the record of its first
    // capture arrives before the next frame start, so the loop must drop it: RECORD_COUNT, FRAME_ERROR, DRIFT and
    // OSC_CORR stay 0, the loop stays in search and no correction is requested.
    task run_reset_record;
        integer played;
        integer slot;
        integer frames_at_release;
        reg [31:0] data;
        begin
            start_case("workload_n30");
            play_samples(0, 16);
            dfe_idle(40);
            case_write(REG_FRAME_CYCLES, 32'd1228800);

            @(posedge clk_ring);
            #2.3;
            rst_core_n = 1'b0;
            repeat (6) @(posedge clk_ring);
            ring_access(1'b0, REG_RECORD_COUNT, 32'd0, ST_REFUSED, data);
            #3.1;
            rst_core_n = 1'b1;
            frames_at_release = frames_seen;
            repeat (8) @(posedge clk_ring);
            ring_expect(REG_FRAME_CYCLES, 32'd1228800, 32'hFFFF_FFFF);
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);

            // The case again from its first sample, without its FRAME_CYCLES
            partial_case = 1'b1;
            clear_bench_counts;
            configure_case(1'b1);
            played = 1401 + CAPTURE_LENGTH + 16;
            play_samples(0, played);
            wait_first_ssb_report(slot);
            #2000;
            if (frames_seen != frames_at_release) begin
                fail("bench did not place the record before the first frame start after the core reset");
            end
            if (slot >= 0 && got_head[slot][28] !== 1'b1) begin
                fail("SSB of the replayed case did not meet the storage rule, so the run tests nothing");
            end
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_FRAME_ERROR, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_DRIFT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_OSC_CORR, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_STATUS, 32'd0, 32'h6);
            ring_expect(REG_SSB_COUNT, 32'd1, 32'hFFFF_FFFF);

            // The replay ends after the first capture, so we drain to a quiet port rather than wait out the
            // 400 us allowed for the case's full report count with the core clock running
            expected_reports = -1;
            drain_reports(5000.0);
            if (corr_reports != 0) begin
                fail("correction requested before the first frame start after a core reset");
            end
            ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_SAMPLE_COUNT, played, 32'hFFFF_FFFF);
            check_reports;
            check_corrections_applied;
        end
    endtask

    // Core reset across a frame start. The writer side of the FIFO must lose that frame start, so the loop has no
    // wrap until the first frame start after the release. After the reset the frame under way is stretched to
    // 1,228,800 cycles and workload_n30 is played from sample 0 without alignment, so its first record arrives
    // before any frame start and must be dropped. The case's FRAME_CYCLES is then written, which ends the long
    // frame at once. The second record is measured against that frame start and asks for a correction of its
    // error, which the bench derives from the model's error against the case's own wrap.
    real last_frame_start_time = -1.0;
    real first_sample_time = -1.0;

    always @(posedge clk_dfe) begin
        if (timing_frame_start) begin
            last_frame_start_time = $realtime;
        end
    end

    task run_reset_frame_start;
        integer seen;
        integer in_reset;
        integer released;
        integer wrap_offset;
        integer model_error;
        integer expected_error;
        integer e;
        integer case_length;
        begin
            load_case("workload_n30");
            case_length = case_frame_cycles(0);
            reset_all;
            control_value = 32'd0;
            case_write(REG_FRAME_CYCLES, SETUP_FRAME_CYCLES);
            configure_case(1'b1);
            seen = frames_seen;
            while (frames_seen == seen) begin
                @(posedge clk_dfe);
            end

            // Reset from early in a setup frame until just after the next frame start
            @(posedge clk_ring);
            #2.3;
            rst_core_n = 1'b0;
            in_reset = frames_seen;
            while (frames_seen == in_reset) begin
                @(posedge clk_dfe);
            end
            repeat (6) @(posedge clk_ring);
            #3.1;
            rst_core_n = 1'b1;
            released = frames_seen;
            if (released != in_reset + 1) begin
                fail("bench did not place exactly one frame start inside the core reset");
            end
            repeat (8) @(posedge clk_ring);
            case_write(REG_FRAME_CYCLES, 32'd1228800);
            configure_case(1'b1);

            fork
                play_samples(0, sample_total);
                begin
                    @(posedge clk_dfe);
                    while (sample_valid !== 1'b1) begin
                        @(posedge clk_dfe);
                    end
                    first_sample_time = $realtime;
                end
                begin
                    while (ssb_reports == 0) begin
                        #1000;
                    end
                    #2000;
                    if (frames_seen != released) begin
                        fail("bench did not place the first record before the first frame start after the release");
                    end
                    ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
                    ring_expect(REG_FRAME_ERROR, 32'd0, 32'hFFFF_FFFF);
                    if (corr_reports != 0) begin
                        fail("correction requested before the first frame start after a core reset");
                    end
                    case_write(REG_FRAME_CYCLES, case_length);
                    while (frames_seen == released) begin
                        @(posedge clk_dfe);
                    end
                    if (corr_reports != 0) begin
                        fail("correction requested before the first frame start after a core reset");
                    end
                    ring_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF);
                end
            join

            // The model's error is against the wrap lead cycles before sample 0, and this frame start lies wrap_offset after it
            wrap_offset = $rtoi((last_frame_start_time - first_sample_time) / dfe_period_ns + 0.5);
            model_error = 0;
            for (e = 0; e < expect_count; e = e + 1) begin
                if (expect_type[e] == 4'h3) begin
                    model_error = $signed(field_of(e, 1));
                end
            end
            expected_error = (model_error - case_lead - wrap_offset) % case_length;
            if (expected_error < 0) begin
                expected_error = expected_error + case_length;
            end
            if (expected_error >= case_length / 2) begin
                expected_error = expected_error - case_length;
            end
            $display("first frame start after the release %0d cycles after sample 0, expected frame error %0d",
                     wrap_offset, expected_error);
            for (e = 0; e < expect_count; e = e + 1) begin
                if (expect_type[e] == 4'h3) begin
                    expect_field[e * 11 + 1] = expected_error;
                end
            end

            wait_samples_processed(sample_total, 200);
            drain_reports(5000.0);
            check_reports;
            ring_expect(REG_RECORD_COUNT, 32'd1, 32'hFFFF_FFFF);
            ring_expect(REG_FRAME_ERROR, expected_error, 32'hFFFF_FFFF);
            ring_expect(REG_SSB_COUNT, 32'd2, 32'hFFFF_FFFF);
            ring_expect(REG_SAMPLE_COUNT, sample_total, 32'hFFFF_FFFF);
            ring_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
            ring_expect(REG_STATUS, 32'd0, 32'h6);
            check_corrections_applied;
        end
    endtask

    // FRAME_CYCLES write to the frame timer's limit. Counted from the clk_core edge at which the write takes effect
    // (W), the frame timer must use the new length from the fifth or the sixth clk_dfe edge on in a zero-delay
    // simulation, and between one clk_core cycle plus four and plus six clk_dfe cycles after W. A frame that is
    // already longer ends at that edge, and the bench sees timing_frame_start two edges later. The ports do not show W, so the run takes it from the ring access path of the RTL: byte 7 of the write
    // arrives at ring edge R0, the node starts the request at R0 + 2, and the write is made at the fourth clk_core
    // edge after that. Each write resumes clk_pll and clk_ring LIMIT_STEP_NS later against clk_dfe than the one
    // before, which moves W across a whole clk_dfe period, so that some writes find a clk_dfe edge within one
    // clk_core cycle after W and others do not.
    localparam integer LIMIT_TRIALS = 17;
    localparam real    LIMIT_STEP_NS = 0.5;
    localparam integer LIMIT_LONG = 2048;
    localparam integer LIMIT_SHORT = 64;
    localparam integer LIMIT_RING_WAIT = 26;
    localparam integer RING_EDGES_TO_REQUEST = 2;
    localparam integer CORE_EDGES_TO_WRITE = 4;
    localparam integer LIMIT_FIRST_EDGE = 5;
    localparam integer LIMIT_LAST_EDGE = 6;

    // Number of the first edge of a clock after a time, from the edges kept
    function integer core_edge_after;
        input real at;
        integer c;
        begin
            core_edge_after = -1;
            for (c = core_cycle; c > core_cycle - 4095 && c > 0; c = c - 1) begin
                if (core_edge_time[c % 4096] > at) begin
                    core_edge_after = c;
                end
            end
        end
    endfunction

    function integer dfe_edge_after;
        input real at;
        integer d;
        begin
            dfe_edge_after = -1;
            for (d = dfe_cycle; d > dfe_cycle - 1023 && d > 0; d = d - 1) begin
                if (dfe_edge_time[d % 1024] > at) begin
                    dfe_edge_after = d;
                end
            end
        end
    endfunction

    task run_frame_limit;
        integer trial;
        integer index;
        integer seen;
        integer write_edge;
        integer first_dfe;
        integer cut;
        integer used;
        integer near;
        integer far;
        integer counts [0:15];
        reg [63:0] answer;
        real request_time;
        real write_time;
        real core_period;
        real used_time;
        begin
            reset_all;
            extend_watchdog(LIMIT_TRIALS * (LIMIT_LONG + 400) * dfe_period_ns + 200000.0);
            case_write(REG_FRAME_CYCLES, LIMIT_LONG);
            near = 0;
            far = 0;
            for (used = 0; used < 16; used = used + 1) begin
                counts[used] = 0;
            end
            for (trial = 0; trial < LIMIT_TRIALS; trial = trial + 1) begin
                seen = frames_seen;
                pll_running = 1'b0;
                ring_running = 1'b0;
                while (frames_seen == seen) begin
                    @(posedge clk_dfe);
                end
                #(trial * LIMIT_STEP_NS);
                pll_running = 1'b1;
                ring_running = 1'b1;
                repeat (LIMIT_RING_WAIT) @(posedge clk_ring);

                // A write that finds the frame under way already longer than the new value
                frame_cycles_announce(LIMIT_SHORT);
                seen = frames_seen;
                ring_queue_frame(ring_frame_bytes(NODE_ID, 1'b1, REG_FRAME_CYCLES, LIMIT_SHORT), 8, index);
                ring_wait_answer(index, answer);
                if (answer[9:8] !== ST_DONE) begin
                    fail("FRAME_CYCLES write not answered 01");
                end
                frame_cycles_written(LIMIT_SHORT);
                while (frames_seen == seen) begin
                    @(posedge clk_dfe);
                end
                cut = frame_start_edge[(seen + 1) % 16];

                request_time = rin_time[(tx_sent[(index + 7) % 4096] + RING_EDGES_TO_REQUEST) % 4096];
                write_edge = core_edge_after(request_time) + CORE_EDGES_TO_WRITE - 1;
                write_time = core_edge_time[write_edge % 4096];
                core_period = core_edge_time[(write_edge + 1) % 4096] - write_time;
                first_dfe = dfe_edge_after(write_time);
                used = cut - 1 - first_dfe;
                if (dfe_edge_time[first_dfe % 1024] - write_time <= core_period) begin
                    near = near + 1;
                end else begin
                    far = far + 1;
                end
                $display("FRAME_CYCLES write %0d: first clk_dfe edge %0.3f ns after the write, new length used from clk_dfe edge %0d after it",
                         trial, dfe_edge_time[first_dfe % 1024] - write_time, used);
                if (used >= 0 && used < 16) begin
                    counts[used] = counts[used] + 1;
                end
                if (used < LIMIT_FIRST_EDGE || used > LIMIT_LAST_EDGE) begin
                    fail("FRAME_CYCLES write not used from the fifth or sixth clk_dfe edge after it");
                end
                used_time = used >= 1 && used < 64 ? dfe_edge_time[(first_dfe + used - 1) % 1024] - write_time : 0.0;
                if (used_time < core_period + 4.0 * dfe_period_ns - 0.001 ||
                    used_time > core_period + 6.0 * dfe_period_ns + 0.001) begin
                    $display("  new length used %0.3f ns after the write", used_time);
                    fail("FRAME_CYCLES write not used between one clk_core cycle plus four and plus six clk_dfe cycles after it");
                end
                case_write(REG_FRAME_CYCLES, LIMIT_LONG);
            end
            $display("FRAME_CYCLES latency: %0d writes, %0d from the fifth clk_dfe edge, %0d from the sixth, %0d with a clk_dfe edge within a clk_core cycle of the write; %0d frames judged",
                     LIMIT_TRIALS, counts[5], counts[6], near, frames_judged);
            if (near == 0 || far == 0) begin
                fail("bench did not place writes both near and far from a clk_dfe edge");
            end
        end
    endtask

    // Core reset release, one sample access per reset. The core's state at clk_core edge `access` (counted from the
    // rise of rst_core_n) reaches the writer side of the FIFO at the next two clk_dfe edges, and the sample taken at
    // the second of them is the access. The first lies between clk_core edges access and access + 1. The sample is
    // processed only if the core runs at edge access, which in a zero-delay simulation means from the ninth edge on,
    // and the sample one clk_dfe cycle later must be processed in every case. The rise is placed at
    // RELEASE_POSITIONS points of a clk_pll period, with the block in n30 or n15 before the reset.
    localparam integer RELEASE_POSITIONS = 4;
    localparam real    RELEASE_MARGIN_NS = 0.1;
    integer release_failures = 0;

    task core_release_access;
        input integer rate;
        input integer position;
        input integer access;
        real    fraction;
        real    pll_period;
        real    dfe_period;
        real    last_pll;
        real    target;
        real    pll_edge;
        real    rise_time;
        real    slack;
        integer steps;
        integer edges;
        integer c;
        reg [31:0] count;
        reg [31:0] drops;
        begin
            fraction = 0.15 + 0.7 * position / (RELEASE_POSITIONS - 1);
            control_value = 32'd0;
            if (rate) begin
                set_rate(1);
            end
            @(posedge clk_ring);
            #2.3;
            rst_core_n = 1'b0;
            repeat (6) @(posedge clk_ring);

            // Edge times from the free-running clocks
            @(posedge clk_pll);
            last_pll = $realtime;
            @(posedge clk_pll);
            pll_period = $realtime - last_pll;
            last_pll = $realtime;
            @(posedge clk_dfe);
            target = $realtime;
            @(posedge clk_dfe);
            dfe_period = $realtime - target;
            target = $realtime + 2.0 * dfe_period;
            steps = 0;
            slack = 0.0;
            while (steps == 0) begin
                target = target + dfe_period;
                pll_edge = last_pll;
                while (pll_edge + (access + 1) * pll_period <= target) begin
                    pll_edge = pll_edge + pll_period;
                end
                slack = target - (pll_edge + access * pll_period);
                if (pll_edge > $realtime + 0.5 && slack > RELEASE_MARGIN_NS && slack < pll_period - RELEASE_MARGIN_NS) begin
                    steps = 1;
                end
            end
            rise_time = pll_edge + fraction * pll_period;

            fork
                begin
                    #(rise_time - $realtime);
                    rst_core_n = 1'b1;
                end
                // The port changes an input delay after each clk_dfe edge, so that the edge after it takes the value
                begin
                    while ($realtime < target - 0.01) begin
                        @(posedge clk_dfe);
                    end
                    #(DFE_INPUT_DELAY_NS);
                    sample_valid <= 1'b1;
                    sample_data <= samples[0];
                    @(posedge clk_dfe);
                    #(DFE_INPUT_DELAY_NS);
                    sample_data <= samples[1];
                    @(posedge clk_dfe);
                    #(DFE_INPUT_DELAY_NS);
                    sample_valid <= 1'b0;
                end
            join

            // The placement: clk_core edges between the rise and the first clk_dfe edge
            edges = 0;
            for (c = core_cycle; c > core_cycle - 4095 && c > 0; c = c - 1) begin
                if (core_edge_time[c % 4096] > rise_time && core_edge_time[c % 4096] < target) begin
                    edges = edges + 1;
                end
            end
            if (edges != access) begin
                $display("  %0d clk_core edges between the rise and the clk_dfe edge, wanted %0d", edges, access);
                fail("bench did not place the sample access at the intended clk_core edge");
            end

            dfe_idle(64);
            ring_read(REG_SAMPLE_COUNT, count);
            ring_read(REG_DROP_COUNT, drops);
            $display("core release in %0s, rise %0.2f into a clk_pll period, access at clk_core edge %0d: %0s (%0d processed)",
                     rate ? "n15" : "n30", fraction, access, count == 2 ? "taken" : "dropped", count);
            if (drops != 0) begin
                fail("sample dropped at a core reset counted in DROP_COUNT");
            end
            if (count == 0) begin
                fail("sample one clk_dfe cycle after the access was not processed");
            end
            if (access < CORE_RUN_EDGE && count != 1) begin
                release_failures = release_failures + 1;
                fail("sample taken while the core domain is still in reset");
            end
            if (access >= CORE_RUN_EDGE && count != 2) begin
                release_failures = release_failures + 1;
                fail("sample after the core domain's release was dropped");
            end
        end
    endtask

    task run_reset_release;
        integer rate;
        integer position;
        begin
            reset_all;
            extend_watchdog(200000.0);
            samples[0] = 64'h0102_0304_0506_0708;
            samples[1] = 64'hF1F2_F3F4_F5F6_F7F8;
            for (rate = 0; rate < 2; rate = rate + 1) begin
                for (position = 0; position < RELEASE_POSITIONS; position = position + 1) begin
                    core_release_access(rate, position, 5);
                    core_release_access(rate, position, CORE_RUN_EDGE - 1);
                    core_release_access(rate, position, CORE_RUN_EDGE);
                end
            end
        end
    endtask

endmodule
