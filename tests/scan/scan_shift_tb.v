// Scan shift testbench: random words into all 16 chains at once, both ends written to a stream file
`timescale 1ns/1ps

module scan_shift_tb;

    reg         clk_pll;
    reg         clk_scan;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;
    wire [63:0] report_data;
    wire [7:0]  ring_out_data;
    wire [31:0] timing_frame_corr;
    wire [23:0] timing_osc_corr;
    wire        report_valid;
    wire        ring_out_frame;
    wire        timing_frame_start;
    wire        timing_corr_valid;
    wire        clk_core_out;

    wetzlar_otas dut (
        .clk_pll            (clk_pll),
        .clk_scan           (clk_scan),
        .clk_dfe            (1'b0),
        .clk_ring           (1'b0),
        .rst_core_n         (1'b1),
        .rst_dfe_n          (1'b1),
        .rst_ring_n         (1'b1),
        .sample_data        (64'd0),
        .sample_valid       (1'b0),
        .timing_frame_start (timing_frame_start),
        .timing_frame_corr  (timing_frame_corr),
        .timing_osc_corr    (timing_osc_corr),
        .timing_corr_valid  (timing_corr_valid),
        .report_data        (report_data),
        .report_valid       (report_valid),
        .report_ready       (1'b0),
        .ring_in_data       (8'd0),
        .ring_in_frame      (1'b0),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .clk_core_out       (clk_core_out),
        .scan_mode          (1'b1),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // Clocks
    // clk_pll keeps running in shift, as on the tester, and clk_dfe and clk_ring are held.
    initial begin
        clk_pll = 1'b0;
        forever #0.470588 clk_pll = ~clk_pll;
    end

    initial begin
        clk_scan = 1'b0;
        forever #5.0 clk_scan = ~clk_scan;
    end

    // Shift
    // Each falling clk_scan edge applies the word for the next rising edge and records it with scan_out,
    // so a chain of length L returns on line n the word of line n - L. Random words go in for the first
    // random_cycles cycles and a fixed word after them, which keeps the switching of the data logic down.
    integer cycles;
    integer random_cycles;
    integer seed;
    integer stream;
    integer cycle;

    // scan_in starts unknown, so that no known value enters a chain before the first recorded word.
    initial begin
        scan_in = 16'bx;
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 2000;
        end
        if (!$value$plusargs("random_cycles=%d", random_cycles)) begin
            random_cycles = 256;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        stream = $fopen("scan_stream.txt", "w");
        if (stream == 0) begin
            $display("scan_shift_tb: cannot open scan_stream.txt");
            $finish;
        end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk_scan);
            if (cycle < random_cycles) begin
                scan_in = $random(seed);
            end else begin
                scan_in = 16'hA5C3;
            end
            $fwrite(stream, "%b %b\n", scan_in, scan_out);
        end
        $fclose(stream);
        $display("scan_shift_tb: %0d cycles done", cycles);
        $finish;
    end

endmodule
