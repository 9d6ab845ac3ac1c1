// Unit testbench for beam_sequencer: beams near the start of their window, whose capture one period ahead starts
// before the window's table arrives, are captured two periods ahead, after the other beams of the table.
// Tables come 65 samples after each window end, as the peak tracker emits them. Two beams per window: one at
// +OFFSET samples (a plusarg, default 150) and one at +1,600 samples, which is served one period ahead, with
// +spacing=16 (n30, default) or 32 (n15) clk_dfe cycles per sample. The
// table of a window reaches the sequencer about 67 samples into the next window, so a beam up to 195 samples into
// its window must be captured two periods ahead and a beam from 216 samples on one period ahead; in between
// either is right, as long as the beam is captured. +wobble=N moves the beam N samples later in odd windows (a
// sample or two, as the rounding of an SSB_PERIOD that is not a whole number of samples does), so that it can
// straddle the two, and no beam may then be captured twice in one window.
`timescale 1ns/1ps
module beam_sequencer_late_tb;

    localparam WINDOWS = 6;
    localparam OTHER_BEAM = 1600;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;
    reg rst_n = 1'b0;

    reg         enable = 1'b0;
    reg  [31:0] ssb_period = 32'd44536;
    reg         peak_out_valid = 1'b0;
    reg  [1:0]  peak_out_nid2 = 2'd0;
    reg  [31:0] peak_out_time = 32'd0;
    reg  [31:0] peak_out_power = 32'd0;
    reg  [2:0]  peak_out_freq = 3'd0;
    reg         peak_out_last = 1'b0;
    reg         pass_strobe = 1'b0;
    reg  [31:0] pass_time = 32'd0;
    reg  [5:0]  pass_spacing = 6'd16;
    reg  [1:0]  buffer_busy = 2'b00;
    wire        cap_start;
    wire        cap_buffer;
    wire [31:0] cap_time;
    wire [1:0]  cap_nid2;
    wire [2:0]  cap_freq;
    wire [31:0] cap_power;
    wire [31:0] cap_peak_time;
    wire [7:0]  cap_burst;
    wire [2:0]  cap_beam;
    wire        cap_late;
    wire [7:0]  burst_number;

    beam_sequencer dut (
        .clk (clk), .rst_n (rst_n), .enable (enable), .ssb_period (ssb_period),
        .peak_out_valid (peak_out_valid), .peak_out_nid2 (peak_out_nid2), .peak_out_time (peak_out_time),
        .peak_out_power (peak_out_power), .peak_out_freq (peak_out_freq), .peak_out_last (peak_out_last),
        .pass_strobe (pass_strobe), .pass_time (pass_time), .pass_spacing (pass_spacing),
        .buffer_busy (buffer_busy),
        .cap_start (cap_start), .cap_buffer (cap_buffer), .cap_time (cap_time), .cap_nid2 (cap_nid2),
        .cap_freq (cap_freq), .cap_power (cap_power), .cap_peak_time (cap_peak_time), .cap_burst (cap_burst),
        .cap_beam (cap_beam), .cap_late (cap_late), .burst_number (burst_number)
    );

    integer offset;
    integer wobble;
    integer window_offset;
    integer table_window;
    reg     captured [0:1][0:15];
    integer k;
    integer SPACING;
    integer STROBE;
    integer PERIOD;
    integer window;
    integer window_start;
    integer table_due;
    integer errors = 0;
    integer early_captures = 0;
    integer late_captures = 0;
    integer peak;
    integer expected_late;
    integer first_start;

    initial begin
        if (!$value$plusargs("offset=%d", offset)) begin
            offset = 150;
        end
        if (!$value$plusargs("wobble=%d", wobble)) begin
            wobble = 0;
        end
        if (!$value$plusargs("spacing=%d", SPACING)) begin
            SPACING = 16;
        end
        pass_spacing = SPACING;
        // The core runs 128 cycles per sample in n30 and 256 in n15; the period is 2,783.5 samples in both
        STROBE = 8 * SPACING;
        PERIOD = 44536 * SPACING / 16;
        ssb_period = PERIOD;
        first_start = 1000;
        for (k = 0; k < 16; k = k + 1) begin
            captured[0][k] = 1'b0;
            captured[1][k] = 1'b0;
        end
    end

    // One table: the beam near the window start and the later one, both NID2 0
    task emit_table;
        input integer start;
        input integer number;
        begin
            @(posedge clk);
            peak_out_valid <= 1'b1;
            peak_out_last  <= 1'b0;
            peak_out_nid2  <= 2'd0;
            peak_out_time  <= start + (offset + (number % 2) * wobble) * SPACING;
            peak_out_power <= 32'd5000;
            peak_out_freq  <= 3'd2;
            @(posedge clk);
            peak_out_last  <= 1'b1;
            peak_out_time  <= start + OTHER_BEAM * SPACING;
            peak_out_power <= 32'd4000;
            peak_out_freq  <= 3'd3;
            @(posedge clk);
            peak_out_valid <= 1'b0;
            peak_out_last  <= 1'b0;
        end
    endtask

    // Pass strobes every 16 cycles; each table 65 samples after its window end
    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        enable = 1'b1;
        window_start = first_start;
        pass_time = window_start;
        table_due = -1;
        table_window = 0;
        for (window = 0; window <= WINDOWS; window = window + 1) begin
            while (pass_time < window_start + PERIOD) begin
                repeat (STROBE - 1) @(posedge clk);
                pass_strobe <= 1'b1;
                pass_time   <= pass_time + SPACING;
                @(posedge clk);
                pass_strobe <= 1'b0;
                if (table_due >= 0 && pass_time >= table_due + PERIOD + 65 * SPACING) begin
                    emit_table(table_due, table_window);
                    table_due = -1;
                end
            end
            if (window < WINDOWS) begin
                table_due = window_start;
                table_window = window;
            end
            window_start = window_start + PERIOD;
        end
        repeat (100) @(posedge clk);
        // Tables of windows 0 to 4 are served before the bench ends, and each gives both beams
        if (early_captures < 4 || late_captures < 4) begin
            $display("ERROR: %0d captures of the beam at %0d samples and %0d of the beam at %0d, expected 4 or more each",
                     early_captures, offset, late_captures, OTHER_BEAM);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS beam_sequencer_late");
        end else begin
            $display("FAIL beam_sequencer_late errors=%0d", errors);
        end
        $finish;
    end

    // Capture checks: the entry time is that of the table's window, burst number cap_burst - 1 - cap_late
    always @(posedge clk) begin
        if (cap_start) begin
            $display("burst %0d: capture beam %0d start %0d peak %0d (pass %0d) late %0d",
                     cap_burst, cap_beam, cap_time, cap_peak_time, pass_time, cap_late);
            window_offset = offset + ((cap_burst - 1 - cap_late) % 2) * wobble;
            expected_late = (cap_beam == 0) && (window_offset <= 195);
            peak = first_start + (cap_burst - 1 - cap_late) * PERIOD +
                   (cap_beam == 0 ? window_offset : OTHER_BEAM) * SPACING + (1 + cap_late) * PERIOD;
            // One capture of each beam per window: a second one takes the same SSB again
            if (captured[cap_beam == 0 ? 0 : 1][cap_burst[3:0]]) begin
                $display("ERROR: beam %0d is captured a second time in window %0d", cap_beam, cap_burst);
                errors = errors + 1;
            end
            captured[cap_beam == 0 ? 0 : 1][cap_burst[3:0]] = 1'b1;
            if (cap_late != expected_late && !(cap_beam == 0 && window_offset > 195 && window_offset < 216)) begin
                $display("ERROR: capture two periods ahead is %0d, expected %0d", cap_late, expected_late);
                errors = errors + 1;
            end
            // A capture two periods ahead that follows one of the previous table starts earlier or later by the
            // beam's move between the two tables, here 0 or the wobble
            if (cap_peak_time != peak ||
                (cap_time != peak - 135 * SPACING &&
                 !(cap_late && (cap_time == peak - (135 + wobble) * SPACING ||
                                cap_time == peak - (135 - wobble) * SPACING)))) begin
                $display("ERROR: capture times %0d %0d, expected peak %0d", cap_time, cap_peak_time, peak);
                errors = errors + 1;
            end
            if (pass_time >= cap_time || pass_time + 16 * SPACING < cap_time) begin
                $display("ERROR: capture started outside the lead");
                errors = errors + 1;
            end
            if (cap_freq != (cap_beam == 0 ? 3'd2 : 3'd3) || cap_power != 32'd5000) begin
                $display("ERROR: capture fields");
                errors = errors + 1;
            end
            if (cap_beam == 0) begin
                early_captures = early_captures + 1;
            end else begin
                late_captures = late_captures + 1;
            end
            if (cap_beam > 1) begin
                $display("ERROR: beam number %0d", cap_beam);
                errors = errors + 1;
            end
        end
    end

endmodule
