// Four-state reset testbench: every register starts unknown, the three resets are held and released,
// and the control outputs are sampled for X or Z at every edge of their clocks from the release on
`timescale 1ns/1ps

module reset_x_tb;

    reg         clk_pll;
    reg         clk_dfe;
    reg         clk_ring;
    reg         rst_core_n;
    reg         rst_dfe_n;
    reg         rst_ring_n;
    reg  [7:0]  ring_in_data;
    reg         ring_in_frame;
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

    // Idle inputs: no samples, the DSP always ready, scan off
    wetzlar_otas dut (
        .clk_pll            (clk_pll),
        .clk_scan           (1'b0),
        .clk_dfe            (clk_dfe),
        .clk_ring           (clk_ring),
        .rst_core_n         (rst_core_n),
        .rst_dfe_n          (rst_dfe_n),
        .rst_ring_n         (rst_ring_n),
        .sample_data        (64'd0),
        .sample_valid       (1'b0),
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

    // Clocks
    initial begin
        clk_pll = 1'b0;
        forever #0.470588 clk_pll = ~clk_pll;
    end

    initial begin
        clk_dfe = 1'b0;
        forever #4.0690105 clk_dfe = ~clk_dfe;
    end

    initial begin
        clk_ring = 1'b0;
        forever #10.0 clk_ring = ~clk_ring;
    end

    // Checked outputs
    // Every valid, pulse, frame and clock output, and the timing words, whose reset value (0) is specified.
    // Not judged, only counted: report_data, which carries meaning only with report_valid and sits in a skid
    // register without reset, and scan_out, the QN of each chain's last flop, a data register without reset
    // that the RTL ties low.
    // Index: 0 timing_frame_start, 1 timing_corr_valid, 2 timing_frame_corr, 3 timing_osc_corr, 4 report_valid,
    // 5 ring_out_frame, 6 ring_out_data, 7 clk_core_out
    localparam SIGNALS = 8;
    reg [8*24-1:0] signal_name [0:SIGNALS-1];
    integer samples [0:SIGNALS-1];
    integer unknown [0:SIGNALS-1];
    real first_unknown [0:SIGNALS-1];
    integer wrong_value;
    reg checking;
    integer index;

    initial begin
        signal_name[0] = "timing_frame_start";
        signal_name[1] = "timing_corr_valid";
        signal_name[2] = "timing_frame_corr";
        signal_name[3] = "timing_osc_corr";
        signal_name[4] = "report_valid";
        signal_name[5] = "ring_out_frame";
        signal_name[6] = "ring_out_data";
        signal_name[7] = "clk_core_out";
        for (index = 0; index < SIGNALS; index = index + 1) begin
            samples[index] = 0;
            unknown[index] = 0;
            first_unknown[index] = 0.0;
        end
        wrong_value = 0;
        checking = 1'b0;
    end

    task sample;
        input integer which;
        input is_unknown;
        begin
            samples[which] = samples[which] + 1;
            if (is_unknown) begin
                if (unknown[which] == 0) begin
                    first_unknown[which] = $realtime;
                    $display("reset_x: %0s is X or Z at %0.3f ns", signal_name[which], $realtime);
                end
                unknown[which] = unknown[which] + 1;
            end
        end
    endtask

    // clk_dfe outputs
    // No frame starts within the run, because the first comes FRAME_CYCLES after the release.
    always @(posedge clk_dfe) begin
        if (checking) begin
            sample(0, ^timing_frame_start === 1'bx);
            sample(1, ^timing_corr_valid === 1'bx);
            sample(2, ^timing_frame_corr === 1'bx);
            sample(3, ^timing_osc_corr === 1'bx);
            if (timing_frame_start !== 1'b0 || timing_corr_valid !== 1'b0 || timing_frame_corr !== 32'd0
                    || timing_osc_corr !== 24'd0) begin
                wrong_value = wrong_value + 1;
                if (wrong_value == 1) begin
                    $display("reset_x: timing outputs not at their reset values at %0.3f ns", $realtime);
                end
            end
        end
    end

    // clk_core outputs, on the forwarded clock, and the forwarded clock itself shortly after each clk_pll edge
    integer data_samples;
    integer report_data_unknown;
    integer scan_out_unknown;

    initial begin
        data_samples = 0;
        report_data_unknown = 0;
        scan_out_unknown = 0;
    end

    always @(posedge clk_core_out) begin
        if (checking) begin
            sample(4, ^report_valid === 1'bx);
            if (report_valid !== 1'b0) begin
                wrong_value = wrong_value + 1;
                if (wrong_value == 1) begin
                    $display("reset_x: report_valid high with no report at %0.3f ns", $realtime);
                end
            end
            data_samples = data_samples + 1;
            report_data_unknown = report_data_unknown + (^report_data === 1'bx);
            scan_out_unknown = scan_out_unknown + (^scan_out === 1'bx);
        end
    end

    always @(clk_pll) begin
        #0.2;
        if (checking) begin
            sample(7, ^clk_core_out === 1'bx);
        end
    end

    // Ring outputs
    always @(posedge clk_ring) begin
        if (checking) begin
            sample(5, ^ring_out_frame === 1'bx);
            sample(6, ^ring_out_data === 1'bx);
        end
    end

    // Ring master: one byte per clk_ring cycle, driven on the falling edge
    task ring_frame;
        input [7:0] command;
        input [7:0] address;
        input [31:0] data;
        reg [7:0] bytes [0:7];
        integer position;
        begin
            bytes[0] = 8'h5A;
            bytes[1] = command;
            bytes[2] = address;
            bytes[3] = data[7:0];
            bytes[4] = data[15:8];
            bytes[5] = data[23:16];
            bytes[6] = data[31:24];
            bytes[7] = bytes[0] ^ bytes[1] ^ bytes[2] ^ bytes[3] ^ bytes[4] ^ bytes[5] ^ bytes[6];
            for (position = 0; position < 8; position = position + 1) begin
                @(negedge clk_ring);
                ring_in_frame = (position == 0);
                ring_in_data = bytes[position];
            end
            @(negedge clk_ring);
            ring_in_frame = 1'b0;
            ring_in_data = 8'd0;
        end
    endtask

    // Ring answers
    reg [7:0] answer [0:7];
    integer answer_position;
    integer answers;
    reg [31:0] answer_data [0:3];
    reg [7:0] answer_status [0:3];

    initial begin
        answer_position = 8;
        answers = 0;
    end

    always @(posedge clk_ring) begin
        if (checking && ring_out_frame === 1'b1) begin
            answer_position = 0;
        end
        if (checking && answer_position < 8) begin
            answer[answer_position] = ring_out_data;
            answer_position = answer_position + 1;
            if (answer_position == 8 && answers < 4) begin
                answer_status[answers] = answer[1];
                answer_data[answers] = {answer[6], answer[5], answer[4], answer[3]};
                answers = answers + 1;
            end
        end
    end

    // Sequence
    real reset_ns;
    real idle_us;
    integer failed;

    initial begin
        if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
            reset_ns = 100.0;
        end
        if (!$value$plusargs("idle_us=%f", idle_us)) begin
            idle_us = 3.0;
        end
        rst_core_n = 1'b0;
        rst_dfe_n = 1'b0;
        rst_ring_n = 1'b0;
        ring_in_data = 8'd0;
        ring_in_frame = 1'b0;

        // The documented power-up reset: all three held for 100 ns with the clocks running
        #(reset_ns);
        rst_core_n = 1'b1;
        rst_dfe_n = 1'b1;
        rst_ring_n = 1'b1;
        checking = 1'b1;
        $display("reset_x: resets released at %0.3f ns", $realtime);

        // Idle, then a register write and two reads through the ring
        #(idle_us * 1000.0);
        ring_frame(8'h80, 8'h05, 32'h1234_5678);
        ring_frame(8'h00, 8'h05, 32'd0);
        ring_frame(8'h00, 8'h00, 32'd0);
        repeat (40) @(posedge clk_ring);
        #500.0;

        // Verdict
        failed = 0;
        for (index = 0; index < SIGNALS; index = index + 1) begin
            if (unknown[index] != 0) begin
                $display("signal %-20s samples %7d unknown %7d first at %0.3f ns FAIL", signal_name[index],
                         samples[index], unknown[index], first_unknown[index]);
                failed = 1;
            end else if (samples[index] == 0) begin
                $display("signal %-20s never sampled FAIL", signal_name[index]);
                failed = 1;
            end else begin
                $display("signal %-20s samples %7d unknown       0 PASS", signal_name[index], samples[index]);
            end
        end
        $display("not judged: report_data unknown at %0d and scan_out at %0d of %0d clk_core_out edges",
                 report_data_unknown, scan_out_unknown, data_samples);
        if (wrong_value != 0) begin
            $display("reset_x: %0d samples away from the reset values FAIL", wrong_value);
            failed = 1;
        end
        if (answers != 3) begin
            $display("reset_x: %0d of 3 ring answers seen FAIL", answers);
            failed = 1;
        end else begin
            $display("ring write 0x05: status %b, read 0x05: status %b data %h, read 0x00: status %b data %h",
                     answer_status[0][1:0], answer_status[1][1:0], answer_data[1], answer_status[2][1:0],
                     answer_data[2]);
            if (answer_status[0][1:0] !== 2'b01 || answer_status[1][1:0] !== 2'b01 || answer_status[2][1:0] !== 2'b01
                    || answer_data[1] !== 32'h1234_5678 || answer_data[2] !== 32'h5A7A_0001) begin
                $display("reset_x: ring answers differ from the register map FAIL");
                failed = 1;
            end
        end
        $display("reset_x: %0s", failed ? "FAIL" : "PASS");
        $finish;
    end

endmodule
