// Register map testbench for wetzlar_otas, driven through the ring port
`timescale 1ns/1ps

module register_tb;

    localparam [7:0] NODE_ID = 8'h5A;
    localparam [1:0] STATUS_DONE = 2'b01;
    localparam [1:0] STATUS_CHECK_ERROR = 2'b10;
    localparam [1:0] STATUS_NOT_ACCEPTED = 2'b11;
    localparam integer RING_LATENCY = 20;
    localparam integer QUEUE = 4096;

    // Register map
    localparam [7:0] REG_ID = 8'h00;
    localparam [7:0] REG_CONTROL = 8'h01;
    localparam [7:0] REG_STATUS = 8'h02;
    localparam [7:0] REG_FRAME_CYCLES = 8'h03;
    localparam [7:0] REG_SSB_PERIOD = 8'h04;
    localparam [7:0] REG_PEAK_THRESHOLD = 8'h05;
    localparam [7:0] REG_HOLDOVER_FRAMES = 8'h06;
    localparam [7:0] REG_CORR_DEADBAND = 8'h07;
    localparam [7:0] REG_HALF_FRAME = 8'h08;
    localparam [7:0] REG_HF_TIMEOUT = 8'h09;
    localparam [7:0] REG_STORE_RATIO = 8'h0B;
    localparam [7:0] REG_SAMPLE_COUNT = 8'h10;
    localparam [7:0] REG_BUSY_CYCLES = 8'h11;
    localparam [7:0] REG_DROP_COUNT = 8'h12;
    localparam [7:0] REG_HF_DISCARDS = 8'h19;
    localparam [7:0] REG_RING_STATUS = 8'hF0;

    localparam [2:0] KIND_UNUSED = 3'd0;
    localparam [2:0] KIND_RW = 3'd1;
    localparam [2:0] KIND_RO = 3'd2;
    localparam [2:0] KIND_WO = 3'd3;

    function [2:0] register_kind;
        input [7:0] address;
        begin
            case (address)
                REG_CONTROL, REG_FRAME_CYCLES, REG_SSB_PERIOD, REG_PEAK_THRESHOLD, REG_HOLDOVER_FRAMES,
                REG_CORR_DEADBAND, REG_HF_TIMEOUT, REG_STORE_RATIO: register_kind = KIND_RW;
                REG_HALF_FRAME: register_kind = KIND_WO;
                default: register_kind = (address == REG_ID || address == REG_STATUS || address == REG_RING_STATUS ||
                                          (address >= REG_SAMPLE_COUNT && address <= REG_HF_DISCARDS)) ? KIND_RO : KIND_UNUSED;
            endcase
        end
    endfunction

    function [31:0] reset_value;
        input [7:0] address;
        begin
            case (address)
                REG_ID: reset_value = 32'h5A7A_0001;
                REG_FRAME_CYCLES: reset_value = 32'd1228800;
                REG_SSB_PERIOD: reset_value = 32'd2457600;
                REG_PEAK_THRESHOLD: reset_value = 32'h0001_0000;
                REG_HOLDOVER_FRAMES: reset_value = 32'd8;
                REG_CORR_DEADBAND: reset_value = 32'd8;
                REG_HF_TIMEOUT: reset_value = 32'd4;
                REG_STORE_RATIO: reset_value = 32'd1;
                default: reset_value = 32'd0;
            endcase
        end
    endfunction

    // Bits that a write stores and a read returns
    function [31:0] stored_bits;
        input [7:0] address;
        begin
            case (address)
                REG_CONTROL: stored_bits = 32'h0000_007F;
                REG_STORE_RATIO: stored_bits = 32'h0000_0003;
                default: stored_bits = 32'hFFFF_FFFF;
            endcase
        end
    endfunction

    // Clocks and resets
    reg clk_pll = 1'b0;
    reg clk_dfe = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_dfe_n = 1'b0;
    reg rst_ring_n = 1'b0;
    real pll_period_ns;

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

    // Ports
    reg  [63:0] sample_data = 64'd0;
    reg         sample_valid = 1'b0;
    wire        timing_frame_start;
    wire [31:0] timing_frame_corr;
    wire [23:0] timing_osc_corr;
    wire        timing_corr_valid;
    wire [63:0] report_data;
    wire        report_valid;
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

    // Error accounting
    integer errors = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
            if (errors >= 20) begin
                $display("BENCH FAIL registers: stopped after %0d errors", errors);
                $finish;
            end
        end
    endtask

    initial begin
        #3000000;
        $display("ERROR %0t: watchdog expired", $time);
        $display("BENCH FAIL registers: watchdog");
        $finish;
    end

    // Ring master
    // Each frame's expected answer is queued as it is sent and judged by the monitor below, so frames can go
    // back to back and a read in the frame after a write sees the written value.
    reg        expect_write [0:QUEUE-1];
    reg [7:0]  expect_address [0:QUEUE-1];
    reg [31:0] expect_request [0:QUEUE-1];
    reg [1:0]  expect_status [0:QUEUE-1];
    reg [31:0] expect_data [0:QUEUE-1];
    reg [31:0] expect_mask [0:QUEUE-1];
    reg [31:0] answer_data [0:QUEUE-1];
    integer    frames_sent = 0;
    integer    frames_answered = 0;

    task ring_send;
        input        write;
        input [7:0]  address;
        input [31:0] data;
        input        bad_check;
        input [1:0]  status;
        input [31:0] read_value;
        input [31:0] read_mask;
        reg   [63:0] bytes;
        integer      position;
        begin
            bytes[7:0] = NODE_ID;
            bytes[15:8] = {write, 7'd0};
            bytes[23:16] = address;
            bytes[55:24] = data;
            bytes[63:56] = bytes[7:0] ^ bytes[15:8] ^ bytes[23:16] ^ bytes[31:24] ^ bytes[39:32] ^ bytes[47:40] ^
                           bytes[55:48] ^ {7'd0, bad_check};
            expect_write[frames_sent % QUEUE] = write;
            expect_address[frames_sent % QUEUE] = address;
            expect_request[frames_sent % QUEUE] = data;
            expect_status[frames_sent % QUEUE] = status;
            expect_data[frames_sent % QUEUE] = (write || status != STATUS_DONE) ? data : read_value;
            expect_mask[frames_sent % QUEUE] = (write || status != STATUS_DONE) ? 32'hFFFF_FFFF : read_mask;
            frames_sent = frames_sent + 1;
            for (position = 0; position < 8; position = position + 1) begin
                @(posedge clk_ring);
                #2;
                ring_in_frame = (position == 0);
                ring_in_data = bytes[8*position +: 8];
            end
            @(posedge clk_ring);
            #2;
            ring_in_frame = 1'b0;
            ring_in_data = 8'd0;
        end
    endtask

    task ring_wait;
        begin
            while (frames_answered < frames_sent) begin
                @(negedge clk_ring);
            end
        end
    endtask

    task write_register;
        input [7:0]  address;
        input [31:0] data;
        begin
            ring_send(1'b1, address, data, 1'b0, STATUS_DONE, 32'd0, 32'd0);
        end
    endtask

    task expect_register;
        input [7:0]  address;
        input [31:0] value;
        input [31:0] mask;
        begin
            ring_send(1'b0, address, 32'd0, 1'b0, STATUS_DONE, value, mask);
        end
    endtask

    task read_register;
        input  [7:0]  address;
        output [31:0] value;
        integer       index;
        begin
            index = frames_sent;
            ring_send(1'b0, address, 32'd0, 1'b0, STATUS_DONE, 32'd0, 32'd0);
            ring_wait;
            value = answer_data[index % QUEUE];
        end
    endtask

    // Ring monitor
    // Every frame that enters must leave exactly 20 clk_ring cycles later with the queued answer.
    reg        monitor_armed = 1'b0;
    integer    ring_cycle = 0;
    integer    entry_cycle [0:QUEUE-1];
    integer    frames_entered = 0;
    integer    out_position = 8;
    reg [63:0] out_bytes;
    reg [7:0]  out_check;
    integer    index;

    always @(negedge clk_ring) begin
        ring_cycle = ring_cycle + 1;
        if (monitor_armed) begin
            if (ring_in_frame) begin
                entry_cycle[frames_entered % QUEUE] = ring_cycle;
                frames_entered = frames_entered + 1;
            end
            if (ring_out_frame) begin
                if (frames_answered >= frames_entered || ring_cycle != entry_cycle[frames_answered % QUEUE] + RING_LATENCY) begin
                    fail("ring_out_frame not 20 cycles after a frame entered");
                end
                if (out_position != 8) begin
                    fail("ring_out_frame inside a frame");
                end
                out_position = 0;
            end
            if (out_position < 8) begin
                out_bytes[8*out_position +: 8] = ring_out_data;
                out_position = out_position + 1;
                if (out_position == 8) begin
                    index = frames_answered % QUEUE;
                    out_check = out_bytes[7:0] ^ out_bytes[15:8] ^ out_bytes[23:16] ^ out_bytes[31:24] ^
                                out_bytes[39:32] ^ out_bytes[47:40] ^ out_bytes[55:48];
                    answer_data[index] = out_bytes[55:24];
                    if (out_bytes[23:0] !== {expect_address[index], expect_write[index], 5'd0, expect_status[index], NODE_ID}) begin
                        $display("  address %02h %0s: bytes 0 to 2 %06h, status expected %b", expect_address[index],
                                 expect_write[index] ? "write" : "read", out_bytes[23:0], expect_status[index]);
                        fail("answer header or status wrong");
                    end
                    if ((out_bytes[55:24] & expect_mask[index]) !== (expect_data[index] & expect_mask[index])) begin
                        $display("  address %02h %0s: data %08h, expected %08h under mask %08h", expect_address[index],
                                 expect_write[index] ? "write" : "read", out_bytes[55:24], expect_data[index],
                                 expect_mask[index]);
                        fail("answer data wrong");
                    end
                    if (out_bytes[63:56] !== out_check) begin
                        fail("answer check byte wrong");
                    end
                    frames_answered = frames_answered + 1;
                end
            end
        end
    end

    // Longest low phase of clk_core_out, which covers every change of leg
    realtime core_fall_time = 0.0;
    realtime core_low_longest = 0.0;

    always @(clk_core_out) begin
        if (monitor_armed) begin
            if (!clk_core_out) begin
                core_fall_time = $realtime;
            end else if (core_fall_time > 0.0 && $realtime - core_fall_time > core_low_longest) begin
                core_low_longest = $realtime - core_fall_time;
            end
        end
    end

    // Samples on clk_dfe, changed after the edge as the DFE does
    integer samples_sent = 0;

    task send_samples;
        input integer count;
        input integer spacing;
        integer sample;
        integer gap;
        begin
            for (sample = 0; sample < count; sample = sample + 1) begin
                @(posedge clk_dfe);
                #1;
                sample_valid = 1'b1;
                sample_data = {16'h0102, 16'h0304, 16'h0506, sample[15:0]};
                samples_sent = samples_sent + 1;
                for (gap = 1; gap < spacing; gap = gap + 1) begin
                    @(posedge clk_dfe);
                    #1;
                    sample_valid = 1'b0;
                end
            end
            @(posedge clk_dfe);
            #1;
            sample_valid = 1'b0;
        end
    endtask

    // Reset value of every address after a core reset, with DROP_COUNT and RING_STATUS given
    task expect_core_reset_values;
        input [31:0] drop_count;
        input [31:0] ring_errors;
        integer reg_address;
        begin
            for (reg_address = 0; reg_address < 256; reg_address = reg_address + 1) begin
                if (reg_address == REG_DROP_COUNT) begin
                    expect_register(reg_address, drop_count, 32'hFFFF_FFFF);
                end else if (reg_address == REG_RING_STATUS) begin
                    expect_register(reg_address, ring_errors, 32'hFFFF_FFFF);
                end else begin
                    expect_register(reg_address, reset_value(reg_address), 32'hFFFF_FFFF);
                end
            end
        end
    endtask

    // A burst of one sample per clk_dfe cycle overruns the 8-entry FIFO
    task overrun;
        output [31:0] dropped;
        reg    [31:0] dropped_before;
        reg    [31:0] processed_before;
        reg    [31:0] processed;
        begin
            read_register(REG_DROP_COUNT, dropped_before);
            read_register(REG_SAMPLE_COUNT, processed_before);
            send_samples(24, 1);
            #4000;
            read_register(REG_DROP_COUNT, dropped);
            read_register(REG_SAMPLE_COUNT, processed);
            if (dropped == dropped_before || (dropped - dropped_before) + (processed - processed_before) != 32'd24) begin
                $display("  %0d dropped and %0d processed of 24", dropped - dropped_before, processed - processed_before);
                fail("DROP_COUNT and SAMPLE_COUNT do not add up to the samples sent");
            end
            expect_register(REG_BUSY_CYCLES, processed * 32'd128, 32'hFFFF_FFFF);
            expect_register(REG_STATUS, 32'h0000_0008, 32'hFFFF_FFFF);
            ring_wait;
        end
    endtask

    // Test
    reg [8*16-1:0] test_name;
    integer        address;
    integer        bit_index;
    reg [31:0]     pattern;
    reg [31:0]     value;
    reg [31:0]     last_count;
    reg [31:0]     samples_before;
    reg [31:0]     drops;
    reg            sampling_done;
    integer        count_reads = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name) || test_name != "registers") begin
            $display("BENCH FAIL: unknown test, expected +test=registers");
            $finish;
        end

        // Power-up reset, all domains
        #200;
        rst_dfe_n = 1'b1;
        rst_ring_n = 1'b1;
        rst_core_n = 1'b1;
        #1000;
        monitor_armed = 1'b1;

        // Reset values, unmapped addresses included
        for (address = 0; address < 256; address = address + 1) begin
            expect_register(address, reset_value(address), 32'hFFFF_FFFF);
        end
        ring_wait;
        $display("reset values: 256 addresses read");

        // Writes of all ones and all zeros to read-only, write-only and unmapped addresses.
        // STATUS bit 3 is write-one-to-clear and is left out of the all-ones pass.
        for (address = 0; address < 256; address = address + 1) begin
            if (register_kind(address) != KIND_RW) begin
                write_register(address, address == REG_STATUS ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF);
            end
        end
        for (address = 0; address < 256; address = address + 1) begin
            expect_register(address, reset_value(address), 32'hFFFF_FFFF);
        end
        for (address = 0; address < 256; address = address + 1) begin
            if (register_kind(address) != KIND_RW) begin
                write_register(address, 32'd0);
            end
        end
        for (address = 0; address < 256; address = address + 1) begin
            expect_register(address, reset_value(address), 32'hFFFF_FFFF);
        end
        ring_wait;
        $display("read-only, write-only and unmapped addresses: writes ignored");

        // Walking ones and zeros through every writable register, each restored afterwards
        for (address = 0; address < 256; address = address + 1) begin
            if (register_kind(address) == KIND_RW) begin
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                    pattern = 32'd1 << bit_index;
                    write_register(address, pattern);
                    expect_register(address, pattern & stored_bits(address), 32'hFFFF_FFFF);
                    write_register(address, ~pattern);
                    expect_register(address, ~pattern & stored_bits(address), 32'hFFFF_FFFF);
                end
                write_register(address, reset_value(address));
            end
        end
        for (address = 0; address < 256; address = address + 1) begin
            expect_register(address, reset_value(address), 32'hFFFF_FFFF);
        end
        ring_wait;
        $display("walking ones and zeros: read back, every register restored");

        // RATE_ACTIVE follows CONTROL.RATE by the next frame, and an access right after the switch is made
        write_register(REG_CONTROL, 32'h0000_0002);
        expect_register(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
        write_register(REG_PEAK_THRESHOLD, 32'h0000_0400);
        expect_register(REG_PEAK_THRESHOLD, 32'h0000_0400, 32'hFFFF_FFFF);
        write_register(REG_CONTROL, 32'h0000_0000);
        expect_register(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF);
        write_register(REG_PEAK_THRESHOLD, reset_value(REG_PEAK_THRESHOLD));
        expect_register(REG_PEAK_THRESHOLD, reset_value(REG_PEAK_THRESHOLD), 32'hFFFF_FFFF);
        ring_wait;
        $display("rate switch: RATE_ACTIVE shown in the next frame both ways");

        // A bad check byte makes no access and counts in RING_STATUS, which ignores writes
        ring_send(1'b1, REG_PEAK_THRESHOLD, 32'h1234_5678, 1'b1, STATUS_CHECK_ERROR, 32'd0, 32'd0);
        expect_register(REG_PEAK_THRESHOLD, reset_value(REG_PEAK_THRESHOLD), 32'hFFFF_FFFF);
        expect_register(REG_RING_STATUS, 32'd1, 32'hFFFF_FFFF);
        write_register(REG_RING_STATUS, 32'd0);
        expect_register(REG_RING_STATUS, 32'd1, 32'hFFFF_FFFF);
        ring_wait;
        $display("bad check byte: status 10, no access, RING_STATUS 1");

        // Counters read and written while they change: a read never goes backwards or ahead of the samples
        // sent, and a write does not disturb the count.
        // Forks here end in join_none, because Verilator 5.046 with line coverage fails to compile a fork that
        // ends in join inside this block (__Vfork_2__sync not declared).
        sampling_done = 1'b0;
        last_count = 32'd0;
        fork
            begin
                send_samples(40, 16);
                sampling_done = 1'b1;
            end
        join_none
        while (!sampling_done) begin
            read_register(REG_SAMPLE_COUNT, value);
            if (value < last_count || value > samples_sent) begin
                $display("  SAMPLE_COUNT %0d after %0d, %0d samples sent", value, last_count, samples_sent);
                fail("SAMPLE_COUNT read while counting is out of order");
            end
            last_count = value;
            count_reads = count_reads + 1;
            write_register(REG_SAMPLE_COUNT, 32'd0);
            write_register(REG_BUSY_CYCLES, 32'hFFFF_FFFF);
        end
        #2000;
        expect_register(REG_SAMPLE_COUNT, 32'd40, 32'hFFFF_FFFF);
        expect_register(REG_BUSY_CYCLES, 32'd40 * 32'd128, 32'hFFFF_FFFF);
        expect_register(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
        expect_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
        ring_wait;
        $display("counters: SAMPLE_COUNT read %0d times while counting, writes ignored", count_reads);

        // Overflow sets the sticky STATUS.OVERFLOW, which only a written 1 clears
        overrun(drops);
        write_register(REG_STATUS, 32'hFFFF_FFF7);
        expect_register(REG_STATUS, 32'h0000_0008, 32'hFFFF_FFFF);
        write_register(REG_DROP_COUNT, 32'd0);
        expect_register(REG_DROP_COUNT, drops, 32'hFFFF_FFFF);
        write_register(REG_STATUS, 32'h0000_0008);
        expect_register(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF);
        ring_wait;
        $display("overflow: %0d of 24 dropped, STATUS.OVERFLOW set and cleared by writing 1", drops);

        // DFE reset clears DROP_COUNT alone
        overrun(drops);
        read_register(REG_SAMPLE_COUNT, samples_before);
        write_register(REG_HOLDOVER_FRAMES, 32'h0000_0015);
        ring_wait;
        rst_dfe_n = 1'b0;
        #100;
        rst_dfe_n = 1'b1;
        #1000;
        expect_register(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);
        expect_register(REG_STATUS, 32'h0000_0008, 32'hFFFF_FFFF);
        expect_register(REG_SAMPLE_COUNT, samples_before, 32'hFFFF_FFFF);
        expect_register(REG_HOLDOVER_FRAMES, 32'h0000_0015, 32'hFFFF_FFFF);
        expect_register(REG_RING_STATUS, 32'd1, 32'hFFFF_FFFF);
        ring_wait;
        $display("DFE reset: DROP_COUNT cleared from %0d, STATUS.OVERFLOW and the other registers kept", drops);

        // Core reset: every stored bit inverted first, accesses refused during the reset except RING_STATUS,
        // a write whose byte 0 arrives in the first clk_ring cycle after the release made, and every core
        // register at its reset value afterwards, DROP_COUNT back at the DFE side's total
        overrun(drops);
        for (address = 0; address < 256; address = address + 1) begin
            if (register_kind(address) == KIND_RW) begin
                write_register(address, reset_value(address) ^ stored_bits(address));
                expect_register(address, (reset_value(address) ^ stored_bits(address)) & stored_bits(address),
                                32'hFFFF_FFFF);
            end
        end
        ring_wait;
        rst_core_n = 1'b0;
        #100;
        ring_send(1'b1, REG_PEAK_THRESHOLD, 32'h0000_0077, 1'b0, STATUS_NOT_ACCEPTED, 32'd0, 32'd0);
        ring_send(1'b0, REG_ID, 32'd0, 1'b0, STATUS_NOT_ACCEPTED, 32'd0, 32'd0);
        expect_register(REG_RING_STATUS, 32'd1, 32'hFFFF_FFFF);
        #400;
        fork
            begin
                @(posedge clk_ring);
                #10;
                rst_core_n = 1'b1;
            end
        join_none
        write_register(REG_CORR_DEADBAND, 32'h0000_0033);
        expect_register(REG_CORR_DEADBAND, 32'h0000_0033, 32'hFFFF_FFFF);
        write_register(REG_CORR_DEADBAND, reset_value(REG_CORR_DEADBAND));
        #1000;
        expect_core_reset_values(drops, 32'd1);
        ring_wait;
        $display("core reset: accesses answered 11 during it, reset values after it, DROP_COUNT %0d again", drops);

        // Ring reset clears RING_STATUS alone
        write_register(REG_SSB_PERIOD, 32'h0000_4000);
        ring_wait;
        rst_ring_n = 1'b0;
        #100;
        rst_ring_n = 1'b1;
        repeat (6) @(posedge clk_ring);
        expect_register(REG_RING_STATUS, 32'd0, 32'hFFFF_FFFF);
        expect_register(REG_SSB_PERIOD, 32'h0000_4000, 32'hFFFF_FFFF);
        expect_register(REG_DROP_COUNT, drops, 32'hFFFF_FFFF);
        write_register(REG_SSB_PERIOD, reset_value(REG_SSB_PERIOD));
        expect_core_reset_values(drops, 32'd0);
        ring_wait;
        $display("ring reset: RING_STATUS cleared, core registers kept");

        $display("clk_core_out: longest low phase %0.3f ns", core_low_longest);
        if (core_low_longest > 4.0 * pll_period_ns + 0.001) begin
            fail("clk_core_out low for more than four clk_pll cycles");
        end
        if (frames_entered != frames_sent || frames_answered != frames_sent) begin
            fail("frames sent, entered and answered differ");
        end
        if (errors == 0) begin
            $display("registers: %0d frames answered, all checks passed at %0t", frames_answered, $time);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL registers: %0d errors", errors);
        end
        $finish;
    end

endmodule
