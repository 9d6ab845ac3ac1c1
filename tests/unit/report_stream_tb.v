// Unit testbench for report_stream: random sources and random back-pressure
`timescale 1ns/1ps
module report_stream_tb;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;
    reg rst_n = 1'b0;

    reg         ssb_valid = 1'b0;
    wire        ssb_ready;
    reg  [1:0]  ssb_nid2;
    reg  [8:0]  ssb_nid1;
    reg  [5:0]  ssb_index;
    reg         ssb_half_frame;
    reg         ssb_hf_known;
    reg  [2:0]  ssb_freq;
    reg         ssb_rate;
    reg  [31:0] ssb_peak_time;
    reg  [31:0] ssb_power;
    reg  [15:0] ssb_quality;
    reg         ssb_stored;
    reg  [7:0]  ssb_burst;
    reg         pbch_valid = 1'b0;
    wire        pbch_ready;
    reg         pbch_last = 1'b0;
    reg  [63:0] pbch_data;
    reg  [7:0]  pbch_burst;
    reg  [1:0]  pbch_nid2;
    reg  [8:0]  pbch_nid1;
    reg  [5:0]  pbch_index;
    reg         corr_report_valid = 1'b0;
    wire        corr_report_ready;
    reg  [1:0]  corr_report_state;
    reg  [23:0] corr_report_osc;
    reg  [31:0] corr_report_frame;
    wire [63:0] report_data;
    wire        report_valid;
    reg         report_ready = 1'b0;

    report_stream dut (
        .clk (clk), .rst_n (rst_n),
        .ssb_valid (ssb_valid), .ssb_ready (ssb_ready), .ssb_nid2 (ssb_nid2), .ssb_nid1 (ssb_nid1),
        .ssb_index (ssb_index), .ssb_half_frame (ssb_half_frame), .ssb_hf_known (ssb_hf_known),
        .ssb_freq (ssb_freq), .ssb_rate (ssb_rate), .ssb_peak_time (ssb_peak_time), .ssb_power (ssb_power),
        .ssb_quality (ssb_quality), .ssb_stored (ssb_stored), .ssb_burst (ssb_burst),
        .pbch_valid (pbch_valid), .pbch_ready (pbch_ready), .pbch_last (pbch_last), .pbch_data (pbch_data),
        .pbch_burst (pbch_burst), .pbch_nid2 (pbch_nid2), .pbch_nid1 (pbch_nid1), .pbch_index (pbch_index),
        .corr_report_valid (corr_report_valid), .corr_report_ready (corr_report_ready),
        .corr_report_state (corr_report_state), .corr_report_osc (corr_report_osc),
        .corr_report_frame (corr_report_frame),
        .report_data (report_data), .report_valid (report_valid), .report_ready (report_ready)
    );

    reg  [63:0] expected [0:65535];
    integer     expect_write = 0;
    integer     expect_read = 0;
    integer     errors = 0;
    integer     pbch_count = 0;
    integer     ssb_reports = 0;
    integer     pbch_reports = 0;
    integer     corr_reports = 0;
    integer     stall_mode = 0;
    integer     cycle = 0;
    reg  [63:0] held_data;
    reg         held_valid = 1'b0;
    integer     seed = 7;
    integer     source_word = 0;
    integer     source_active = 0;

    // Scoreboard from the accepted source transfers
    always @(posedge clk) begin
        if (rst_n) begin
            if (corr_report_valid && corr_report_ready) begin
                expected[expect_write] = {4'h3, corr_report_state, 2'b00, corr_report_osc, corr_report_frame};
                expect_write = expect_write + 1;
                corr_reports = corr_reports + 1;
            end
            if (ssb_valid && ssb_ready) begin
                expected[expect_write] = {4'h1, ssb_burst, ssb_nid2, ssb_nid1, ssb_index, ssb_half_frame,
                                          ssb_hf_known, ssb_freq, ssb_rate, ssb_stored, 12'd0, ssb_quality};
                expected[expect_write + 1] = {ssb_peak_time, ssb_power};
                expect_write = expect_write + 2;
                ssb_reports = ssb_reports + 1;
            end
            if (pbch_valid && pbch_ready) begin
                if (pbch_count == 0) begin
                    expected[expect_write] = {4'h2, pbch_burst, pbch_nid2, pbch_nid1, pbch_index, 19'd0, 16'd576};
                    expect_write = expect_write + 1;
                end
                expected[expect_write] = pbch_data;
                expect_write = expect_write + 1;
                pbch_count = pbch_count + 1;
                if (pbch_last) begin
                    pbch_count = 0;
                    pbch_reports = pbch_reports + 1;
                end
            end
        end
    end

    // Port checks
    always @(posedge clk) begin
        if (rst_n) begin
            if (held_valid && (!report_valid || report_data !== held_data)) begin
                $display("ERROR: port changed while stalled at cycle %0d", cycle);
                errors = errors + 1;
            end
            held_valid = report_valid && !report_ready;
            held_data  = report_data;
            if (report_valid && report_ready) begin
                if (expect_read >= expect_write) begin
                    $display("ERROR: word without a source transfer: %h", report_data);
                    errors = errors + 1;
                end else if (report_data !== expected[expect_read]) begin
                    if (errors < 10) begin
                        $display("ERROR: word %0d is %h, expected %h", expect_read, report_data, expected[expect_read]);
                    end
                    errors = errors + 1;
                end
                expect_read = expect_read + 1;
            end
        end
    end

    // Sources and sink
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle % 5000 == 0) begin
            stall_mode = (stall_mode + 1) % 4;
        end
        case (stall_mode)
            0: report_ready <= 1'b1;
            1: report_ready <= ($random(seed) & 3) != 0;
            2: report_ready <= ($random(seed) & 7) == 0;
            default: report_ready <= ($random(seed) & 1);
        endcase

        if (!ssb_valid || ssb_ready) begin
            ssb_valid <= (($random(seed) & 63) == 0);
            ssb_nid2 <= $random(seed);
            ssb_nid1 <= $random(seed);
            ssb_index <= $random(seed);
            ssb_half_frame <= $random(seed);
            ssb_hf_known <= $random(seed);
            ssb_freq <= $random(seed);
            ssb_rate <= $random(seed);
            ssb_peak_time <= $random(seed);
            ssb_power <= $random(seed);
            ssb_quality <= $random(seed);
            ssb_stored <= $random(seed);
            ssb_burst <= $random(seed);
        end
        if (!corr_report_valid || corr_report_ready) begin
            corr_report_valid <= (($random(seed) & 255) == 0);
            corr_report_state <= $random(seed);
            corr_report_osc <= $random(seed);
            corr_report_frame <= $random(seed);
        end
        // PBCH source: 576 words per stream, gaps inside the stream
        if (pbch_valid && pbch_ready) begin
            source_word = source_word + 1;
            if (pbch_last) begin
                source_word   = 0;
                source_active = 0;
            end
        end
        if (!pbch_valid || pbch_ready) begin
            if (!source_active && (($random(seed) & 1023) == 0)) begin
                source_active = 1;
                pbch_burst <= $random(seed);
                pbch_nid2  <= $random(seed);
                pbch_nid1  <= $random(seed);
                pbch_index <= $random(seed);
            end
            pbch_valid <= source_active && (($random(seed) & 3) != 0);
            pbch_data  <= {$random(seed), $random(seed)};
            pbch_last  <= (source_word == 575);
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (200000) @(posedge clk);
        if (expect_write - expect_read > 17) begin
            $display("ERROR: %0d words still pending", expect_write - expect_read);
            errors = errors + 1;
        end
        $display("reports: %0d SSB, %0d PBCH, %0d correction; %0d words checked", ssb_reports, pbch_reports,
                 corr_reports, expect_read);
        if (errors == 0 && ssb_reports > 10 && pbch_reports > 2 && corr_reports > 10) begin
            $display("PASS report_stream");
        end else begin
            $display("FAIL report_stream errors=%0d", errors);
        end
        $finish;
    end

endmodule
