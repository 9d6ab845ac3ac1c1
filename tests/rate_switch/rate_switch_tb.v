// Rate switch n30 -> n15 -> n30 and core resets in n15 on the layout netlist
`timescale 1ns/1fs

module rate_switch_tb;

    localparam [7:0] NODE_ID          = 8'h5A;
    localparam [7:0] REG_CONTROL      = 8'h01;
    localparam [7:0] REG_STATUS       = 8'h02;
    localparam [7:0] REG_FRAME_CYCLES = 8'h03;
    localparam [7:0] REG_SAMPLE_COUNT = 8'h10;
    localparam [7:0] REG_DROP_COUNT   = 8'h12;
    localparam integer FRAME_LENGTH   = 64;
    localparam real MIN_PHASE_NS      = 0.470;

    // Clocks
    reg clk_pll = 1'b0;
    reg clk_dfe = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_dfe_n = 1'b0;
    reg rst_ring_n = 1'b0;

    always #0.470588 clk_pll = ~clk_pll;
    always #4.0690105 clk_dfe = ~clk_dfe;
    always #10.0 clk_ring = ~clk_ring;

    reg  [63:0] sample_data = 64'd0;
    reg         sample_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    reg         ring_in_frame = 1'b0;
    wire        timing_frame_start;
    wire [31:0] timing_frame_corr;
    wire [23:0] timing_osc_corr;
    wire        timing_corr_valid;
    wire [63:0] report_data;
    wire        report_valid;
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
        .report_ready       (1'b1),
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

    // Generator nets of the layout netlist
    wire rate_mux = dut.u_clock_gen_D_u_mux_out_nand.Y;
    wire divider_qn = dut.u_clock_gen_D_u_div_flop.QN;
    wire n15_enable = dut.u_clock_gen_D_u_mux_n15_nand.B;
    wire core_clear1 = ~dut.u_core_reset_sync_D_clear_stage1_S__DFF_PN0_.QN;
    wire core_clear2 = ~dut.u_core_reset_sync_D_clear_stage2_S__DFF_PN0_.QN;
    wire core_hold1 = ~dut.u_core_reset_sync_D_hold_stage1_S__DFF_P_.QN;
    wire core_hold2 = ~dut.u_core_reset_sync_D_hold_stage2_S__DFF_P_.QN;
    wire pll_hold2 = ~dut.u_clock_gen_D_u_pll_reset_sync_D_hold_stage2_S__DFF_P_.QN;

    integer errors = 0;

    task fail;
        input [8*100-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // Phases at the rate mux output
    reg     phase_watch = 1'b0;
    real    last_edge = 0.0;
    real    phase;
    real    shortest_high = 1.0e9;
    real    shortest_low = 1.0e9;
    real    longest_phase = 0.0;
    integer phases = 0;

    always @(rate_mux) begin
        if (phase_watch) begin
            if (rate_mux !== 1'b0 && rate_mux !== 1'b1) begin
                fail("rate mux output unknown");
            end
            phase = $realtime - last_edge;
            phases = phases + 1;
            if (rate_mux === 1'b0 && phase < shortest_high) begin
                shortest_high = phase;
            end
            if (rate_mux === 1'b1 && phase < shortest_low) begin
                shortest_low = phase;
            end
            if (phase > longest_phase) begin
                longest_phase = phase;
            end
        end
        last_edge = $realtime;
    end

    // Insertion from the clk_pll pin to the mux output, proof that the generator delays are annotated
    real pll_rise = 0.0;
    real insertion = -1.0;
    always @(posedge clk_pll) pll_rise = $realtime;
    always @(posedge rate_mux) begin
        if (phase_watch && !n15_enable && insertion < 0.0) begin
            insertion = $realtime - pll_rise;
        end
    end

    // Frame timer: every frame lasts exactly FRAME_LENGTH clk_dfe cycles once the length is written
    reg     frame_watch = 1'b0;
    integer dfe_cycle = 0;
    integer last_start = -1;
    integer frames = 0;
    integer frame_errors = 0;

    always @(posedge clk_dfe) begin
        dfe_cycle = dfe_cycle + 1;
        if (rst_dfe_n && timing_frame_start !== 1'b0 && timing_frame_start !== 1'b1) begin
            fail("timing_frame_start unknown");
        end
        if (timing_frame_start === 1'b1) begin
            if (frame_watch && last_start >= 0) begin
                frames = frames + 1;
                if (dfe_cycle - last_start != FRAME_LENGTH) begin
                    frame_errors = frame_errors + 1;
                    $display("  frame of %0d clk_dfe cycles at %0t", dfe_cycle - last_start, $time);
                end
            end
            last_start = dfe_cycle;
        end
    end

    // DFE: one sample every spacing cycles
    integer spacing = 16;
    reg     dfe_on = 1'b0;
    integer since_sample = 0;
    integer samples_sent = 0;
    integer samples_fast = 0;
    integer samples_slow = 0;

    always @(negedge clk_dfe) begin
        sample_valid <= 1'b0;
        since_sample = since_sample + 1;
        if (dfe_on && since_sample >= spacing) begin
            sample_valid <= 1'b1;
            // Low-activity data keeps the datapath quiet, because only the count matters here.
            sample_data <= {56'd0, samples_sent[7:0]};
            samples_sent = samples_sent + 1;
            if (spacing < 24) begin
                samples_fast = samples_fast + 1;
            end else begin
                samples_slow = samples_slow + 1;
            end
            since_sample = 0;
        end
    end

    // Ring master: one frame, answer 20 cycles later
    task ring_access;
        input        write;
        input [7:0]  address;
        input [31:0] data;
        output [1:0] status;
        output [31:0] read_data;
        reg [63:0] bytes;
        reg [63:0] answer;
        integer i;
        integer wait_cycles;
        begin
            bytes[7:0] = NODE_ID;
            bytes[15:8] = {write, 7'd0};
            bytes[23:16] = address;
            bytes[55:24] = data;
            bytes[63:56] = bytes[7:0] ^ bytes[15:8] ^ bytes[23:16] ^ bytes[31:24] ^ bytes[39:32] ^ bytes[47:40] ^ bytes[55:48];
            for (i = 0; i < 8; i = i + 1) begin
                @(negedge clk_ring);
                ring_in_frame = (i == 0);
                ring_in_data = bytes[8*i +: 8];
            end
            @(negedge clk_ring);
            ring_in_frame = 1'b0;
            ring_in_data = 8'd0;
            wait_cycles = 0;
            while (ring_out_frame !== 1'b1 && wait_cycles < 40) begin
                @(negedge clk_ring);
                wait_cycles = wait_cycles + 1;
            end
            for (i = 0; i < 8; i = i + 1) begin
                answer[8*i +: 8] = ring_out_data;
                @(negedge clk_ring);
            end
            status = answer[9:8];
            read_data = answer[55:24];
        end
    endtask

    task ring_write;
        input [7:0] address;
        input [31:0] data;
        reg [1:0] status;
        reg [31:0] unused;
        integer tries;
        begin
            status = 2'b11;
            tries = 0;
            // The core refuses accesses until its reset-done has reached the ring node.
            while (status == 2'b11 && tries < 8) begin
                ring_access(1'b1, address, data, status, unused);
                tries = tries + 1;
            end
            if (status !== 2'b01) begin
                fail("ring write not answered 01");
            end
        end
    endtask

    task ring_read;
        input [7:0] address;
        output [31:0] data;
        reg [1:0] status;
        begin
            ring_access(1'b0, address, 32'd0, status, data);
            if (status !== 2'b01) begin
                fail("ring read not answered 01");
            end
        end
    endtask

    // Rate switch through CONTROL.RATE with STATUS.RATE_ACTIVE polled
    task set_rate;
        input rate;
        reg [31:0] status;
        integer polls;
        begin
            ring_write(REG_CONTROL, {30'd0, rate, 1'b0});
            status = {31'd0, ~rate};
            polls = 0;
            while (status[0] !== rate && polls < 10) begin
                ring_read(REG_STATUS, status);
                polls = polls + 1;
            end
            if (status[0] !== rate) begin
                fail("STATUS.RATE_ACTIVE did not follow CONTROL.RATE");
            end
            $display("rate %0s active at %0.1f ns after %0d status reads", rate ? "n15" : "n30", $realtime, polls);
            $fflush;
        end
    endtask

    task dfe_samples;
        input integer count;
        integer target;
        begin
            target = samples_sent + count;
            while (samples_sent < target) begin
                @(negedge clk_dfe);
            end
        end
    endtask

    // Core reset at a chosen point of a clk_div2 period, with the release order of both synchronizers
    integer resets_clean = 0;

    task core_reset_at;
        input real offset_ns;
        real released;
        real core_times [0:3];
        real pll_time;
        reg clean;
        integer i;
        begin
            @(posedge divider_qn);
            #(offset_ns);
            rst_core_n = 1'b0;
            #12.0;
            rst_core_n = 1'b1;
            released = $realtime;
            for (i = 0; i < 4; i = i + 1) begin
                core_times[i] = -1.0;
            end
            pll_time = -1.0;
            fork
                begin
                    wait (core_clear1 === 1'b1);
                    core_times[0] = $realtime;
                end
                begin
                    wait (core_clear2 === 1'b1);
                    core_times[1] = $realtime;
                end
                begin
                    wait (core_hold1 === 1'b1);
                    core_times[2] = $realtime;
                end
                begin
                    wait (core_hold2 === 1'b1);
                    core_times[3] = $realtime;
                end
                begin
                    wait (pll_hold2 === 1'b1);
                    pll_time = $realtime;
                end
                #40.0;
            join
            $display("core reset at %0.1f ns into clk_div2, released at %0.1f ns", offset_ns, released);
            clean = core_times[0] > released && core_times[1] > core_times[0] && core_times[2] > core_times[1] &&
                    core_times[3] > core_times[2] && pll_time > released && pll_time < core_times[3] &&
                    n15_enable === 1'b0 && ^report_data !== 1'bx && report_valid === 1'b0;
            // Times of -1 - released mean the stage never released within the 40 ns looked at.
            $display("reset point %0.1f ns: %0s, generator %0.3f ns, core stages %0.3f %0.3f %0.3f %0.3f ns after the release",
                     offset_ns, clean ? "clean" : "FAIL", pll_time - released, core_times[0] - released,
                     core_times[1] - released, core_times[2] - released, core_times[3] - released);
            $fflush;
            if (clean) begin
                resets_clean = resets_clean + 1;
            end else begin
                fail("core reset did not release cleanly and in order");
            end
        end
    endtask

    // Run
    reg [31:0] sample_count;
    reg [31:0] drop_count;
    reg [31:0] unused_read;
    integer i;
    integer reset_first;
    integer reset_count;

    initial begin
        $sdf_annotate(`SDF_FILE, dut);

        // Every domain sees its reset for several of its own clock cycles
        #200.0;
        rst_core_n = 1'b1;
        rst_dfe_n = 1'b1;
        rst_ring_n = 1'b1;
        #150.0;
        phase_watch = 1'b1;

        // Short frames and samples at 7.68 Msps in n30
        ring_write(REG_FRAME_CYCLES, FRAME_LENGTH);
        dfe_on = 1'b1;
        @(posedge timing_frame_start);
        @(posedge timing_frame_start);
        frame_watch = 1'b1;
        dfe_samples(4);

        // Slowing down: the DFE first, then RATE = 1 and RATE_ACTIVE = 1
        if ($test$plusargs("wrong_order")) begin
            set_rate(1'b1);
            spacing = 32;
        end else begin
            spacing = 32;
            dfe_samples(1);
            set_rate(1'b1);
        end
        dfe_samples(3);

        // Speeding up: RATE = 0, RATE_ACTIVE = 0, then the DFE
        if ($test$plusargs("wrong_order")) begin
            spacing = 16;
            set_rate(1'b0);
        end else begin
            set_rate(1'b0);
            spacing = 16;
        end
        dfe_samples(4);
        dfe_on = 1'b0;
        #400.0;

        ring_read(REG_SAMPLE_COUNT, sample_count);
        ring_read(REG_DROP_COUNT, drop_count);
        frame_watch = 1'b0;

        // Core resets in n15 at 100 ps steps through a clk_div2 period
        if (!$value$plusargs("reset_first=%d", reset_first)) begin
            reset_first = 0;
        end
        // Each point costs about 1 us of simulated time, so a run within 15 minutes takes one or two of the 19.
        if (!$value$plusargs("reset_count=%d", reset_count)) begin
            reset_count = 1;
        end
        for (i = reset_first; i < reset_first + reset_count; i = i + 1) begin
            ring_write(REG_CONTROL, 32'd2);
            wait (n15_enable === 1'b1);
            #20.0;
            core_reset_at(0.1 * i);
        end
        #50.0;
        ring_read(REG_STATUS, unused_read);

        // Results
        $display("annotation: clk_pll pin to rate mux output %0.3f ps in n30", insertion * 1000.0);
        // A delay in ns read as ps, or none at all, shows here.
        if (insertion < 0.010 || insertion > 1.0) begin
            fail("generator delay out of range, SDF not annotated as written");
        end
        $display("phases: %0d measured, shortest high %0.3f ps, shortest low %0.3f ps, longest %0.3f ps",
                 phases, shortest_high * 1000.0, shortest_low * 1000.0, longest_phase * 1000.0);
        if (shortest_high < MIN_PHASE_NS || shortest_low < MIN_PHASE_NS) begin
            $display("check phase: FAIL shortest %0.3f ps < 470 ps", (shortest_high < shortest_low ? shortest_high : shortest_low) * 1000.0);
            errors = errors + 1;
        end else begin
            $display("check phase: PASS shortest %0.3f ps", (shortest_high < shortest_low ? shortest_high : shortest_low) * 1000.0);
        end
        if (longest_phase > 3.0) begin
            $display("  clk_core stopped for %0.3f ns", longest_phase);
            fail("rate mux output stopped");
        end

        if (sample_count == samples_sent && drop_count == 0 && samples_slow > 0 && samples_fast > 0) begin
            $display("check samples: PASS %0d sent (%0d at 7.68 Msps, %0d at 3.84 Msps), SAMPLE_COUNT %0d, DROP_COUNT %0d",
                     samples_sent, samples_fast, samples_slow, sample_count, drop_count);
        end else begin
            $display("check samples: FAIL %0d sent (%0d at 7.68 Msps, %0d at 3.84 Msps), SAMPLE_COUNT %0d, DROP_COUNT %0d",
                     samples_sent, samples_fast, samples_slow, sample_count, drop_count);
            errors = errors + 1;
        end

        if (frame_errors == 0 && frames >= 4) begin
            $display("check frame timer: PASS %0d frames of %0d clk_dfe cycles", frames, FRAME_LENGTH);
        end else begin
            $display("check frame timer: FAIL %0d of %0d frames not %0d cycles", frame_errors, frames, FRAME_LENGTH);
            errors = errors + 1;
        end

        if (resets_clean == reset_count && reset_count > 0) begin
            $display("check core reset: PASS %0d resets in n15 from %0.1f to %0.1f ns into clk_div2, released in order",
                     reset_count, 0.1 * reset_first, 0.1 * (reset_first + reset_count - 1));
        end else begin
            $display("check core reset: FAIL %0d of %0d resets clean", resets_clean, reset_count);
            errors = errors + 1;
        end

        $display("rate_switch: %0s (%0d errors) at %0t", errors == 0 ? "PASS" : "FAIL", errors, $time);
        $finish;
    end

    // Watchdog
    initial begin
        #(`WATCHDOG_NS);
        $display("ERROR %0t: watchdog", $time);
        $display("rate_switch: FAIL (watchdog)");
        $finish;
    end

endmodule
