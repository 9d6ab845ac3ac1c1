// Unit testbench for beam_sequencer: one beam whose SSB moves by +move=N clk_dfe cycles per SSB period against the
// search windows (default -43, about 2.7 samples earlier per period at 16 cycles per sample), starting +offset=N
// samples into window 0 (default 15). Tables come 65 samples after each window end and hold every SSB of the window,
// so a beam that crosses a window start appears twice in one table, once near its start and once near its end.
// Checks, over +windows=N windows (default 12):
// - each SSB is captured at most once;
// - every SSB from window 3 on is captured;
// - every capture starts 135 samples before its SSB within the move of one period (and a sample of rounding),
//   except the first capture two periods ahead of the beam, which may lie off by twice the move, and from the third
//   capture two periods ahead in a row on within a sample;
// - the reported peak is the table's entry time plus one period, or two for a capture two periods ahead.
`timescale 1ns/1ps
module beam_sequencer_drift_tb;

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
    integer move;
    integer windows;
    integer SPACING;
    integer STROBE;
    integer PERIOD;
    integer first_start;
    integer window;
    integer window_start;
    integer table_due;
    integer errors = 0;
    integer captures = 0;
    integer wide_late = 0;
    integer late_run = 0;
    integer n;
    integer ssb;
    integer nearest;
    integer error_cycles;
    integer bound;
    integer entries;
    integer entry_time [0:1];
    integer taken [0:63];

    // Time of SSB n; SSB 0 lies offset samples into window 0
    function integer ssb_time;
        input integer number;
        begin
            ssb_time = first_start + offset * SPACING + number * (PERIOD + move);
        end
    endfunction

    function integer magnitude;
        input integer value;
        begin
            magnitude = value < 0 ? -value : value;
        end
    endfunction

    initial begin
        if (!$value$plusargs("offset=%d", offset)) begin
            offset = 15;
        end
        if (!$value$plusargs("move=%d", move)) begin
            move = -43;
        end
        if (!$value$plusargs("windows=%d", windows)) begin
            windows = 12;
        end
        if (!$value$plusargs("spacing=%d", SPACING)) begin
            SPACING = 16;
        end
        pass_spacing = SPACING;
        STROBE = 8 * SPACING;
        PERIOD = 47816 * SPACING / 16;
        ssb_period = PERIOD;
        first_start = 1000;
        for (n = 0; n < 64; n = n + 1) begin
            taken[n] = 0;
        end
    end

    // The table of the window that starts at start: every SSB inside it, in time order
    task emit_table;
        input integer start;
        integer number;
        begin
            entries = 0;
            for (number = 0; number < 64; number = number + 1) begin
                if (ssb_time(number) >= start && ssb_time(number) < start + PERIOD && entries < 2) begin
                    entry_time[entries] = ssb_time(number);
                    entries = entries + 1;
                end
            end
            if (entries == 0) begin
                @(posedge clk);
                peak_out_valid <= 1'b0;
                peak_out_last  <= 1'b1;
                @(posedge clk);
                peak_out_last  <= 1'b0;
            end else begin
                for (number = 0; number < entries; number = number + 1) begin
                    @(posedge clk);
                    peak_out_valid <= 1'b1;
                    peak_out_last  <= (number == entries - 1);
                    peak_out_nid2  <= 2'd1;
                    peak_out_time  <= entry_time[number];
                    peak_out_power <= 32'd5000;
                    peak_out_freq  <= 3'd2;
                end
                @(posedge clk);
                peak_out_valid <= 1'b0;
                peak_out_last  <= 1'b0;
            end
        end
    endtask

    // Pass strobes every 8 samples; each table 65 samples after its window end
    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        enable = 1'b1;
        window_start = first_start;
        pass_time = window_start;
        table_due = -1;
        for (window = 0; window <= windows; window = window + 1) begin
            while (pass_time < window_start + PERIOD) begin
                repeat (STROBE - 1) @(posedge clk);
                pass_strobe <= 1'b1;
                pass_time   <= pass_time + SPACING;
                @(posedge clk);
                pass_strobe <= 1'b0;
                if (table_due >= 0 && pass_time >= table_due + PERIOD + 65 * SPACING) begin
                    emit_table(table_due);
                    table_due = -1;
                end
            end
            if (window < windows) begin
                table_due = window_start;
            end
            window_start = window_start + PERIOD;
        end
        repeat (100) @(posedge clk);
        // Every SSB in windows 3 to windows - 1 is captured
        for (n = 0; n < 64; n = n + 1) begin
            if (ssb_time(n) >= first_start + 3 * PERIOD && ssb_time(n) < first_start + windows * PERIOD &&
                taken[n] != 1) begin
                $display("ERROR: SSB %0d at %0d is captured %0d times, expected once", n, ssb_time(n), taken[n]);
                errors = errors + 1;
            end
        end
        if (wide_late > 1) begin
            $display("ERROR: %0d captures lie off their SSB by more than their bound", wide_late);
            errors = errors + 1;
        end
        $display("%0d captures, %0d off by more than their bound", captures, wide_late);
        if (errors == 0) begin
            $display("PASS beam_sequencer_drift");
        end else begin
            $display("FAIL beam_sequencer_drift errors=%0d", errors);
        end
        $finish;
    end

    always @(posedge clk) begin
        if (cap_start) begin
            captures = captures + 1;
            // The SSB that the capture takes: the one nearest to its start plus 135 samples
            nearest = 0;
            for (n = 1; n < 64; n = n + 1) begin
                if (magnitude(ssb_time(n) - (cap_time + 135 * SPACING)) <
                    magnitude(ssb_time(nearest) - (cap_time + 135 * SPACING))) begin
                    nearest = n;
                end
            end
            ssb = nearest;
            error_cycles = cap_time + 135 * SPACING - ssb_time(ssb);
            $display("burst %0d: start %0d peak %0d late %0d takes SSB %0d at %0d, %0d cycles off",
                     cap_burst, cap_time, cap_peak_time, cap_late, ssb, ssb_time(ssb), error_cycles);
            taken[ssb] = taken[ssb] + 1;
            if (taken[ssb] > 1) begin
                $display("ERROR: SSB %0d is captured a second time", ssb);
                errors = errors + 1;
            end
            // Captures two periods ahead in a row: from the third on the shift spans the move over two periods
            late_run = cap_late ? late_run + 1 : 0;
            bound = (late_run >= 3) ? SPACING : magnitude(move) + SPACING;
            if (magnitude(error_cycles) > bound) begin
                if (cap_late && magnitude(error_cycles) <= 2 * magnitude(move) + SPACING) begin
                    wide_late = wide_late + 1;
                end else begin
                    $display("ERROR: capture lies %0d cycles off its SSB", error_cycles);
                    errors = errors + 1;
                end
            end
            // Entry time of the table is the SSB one or two periods before, moved by the beam
            if (cap_peak_time != ssb_time(ssb) - (1 + cap_late) * move) begin
                $display("ERROR: peak time %0d, expected %0d", cap_peak_time, ssb_time(ssb) - (1 + cap_late) * move);
                errors = errors + 1;
            end
        end
    end

endmodule
