// Closed-loop unit testbench for timing_loop
`timescale 1ns/1ps
module timing_loop_tb;

    // Run options (plusargs): +frame=N +drift=PPB +expect=PPB +tolerance=PPB +settle=RECORDS +last=FRAME
    // +period=CYCLES
    reg  [31:0] frame_length;
    integer     drift_ppb;
    integer     expect_ppb;
    integer     tolerance_ppb;
    integer     settle_records;
    integer     last_frame;

    localparam STROBE_CYCLES   = 13;
    localparam RECORD_LATENCY  = 40000;
    localparam HOLDOVER_START  = 44;
    localparam HOLDOVER_END    = 58;
    localparam LMAX8_START     = 62;
    localparam UNANSWERED      = 72;
    localparam RATE_SWITCH     = 82;
    localparam BILLION         = 64'sd1000000000;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;
    reg rst_n = 1'b0;

    // Configuration
    reg  [1:0]  pattern = 2'd0;
    reg  [31:0] ssb_period = 32'd0;
    reg  [15:0] holdover_frames = 16'd8;
    reg  [15:0] corr_deadband = 16'd8;
    reg  [7:0]  hf_timeout = 8'd4;
    reg         hf_write = 1'b0;
    reg         hf_bit = 1'b0;
    reg  [7:0]  hf_burst = 8'd0;
    reg         corr_enable = 1'b1;
    reg  [7:0]  window_number = 8'd0;

    // Pass broadcast
    reg         pass_strobe = 1'b0;
    reg  [31:0] pass_time = 32'd0;
    reg  [5:0]  pass_spacing = 6'd32;
    reg         pass_frame_start = 1'b0;
    reg  [4:0]  pass_wrap_phase = 5'd0;

    // SSB records
    reg         ssb_valid = 1'b0;
    reg  [5:0]  ssb_index = 6'd0;
    reg         ssb_half_frame = 1'b0;
    reg         ssb_hf_known = 1'b1;
    reg         ssb_rate = 1'b1;
    reg  [31:0] ssb_peak_time = 32'd0;
    reg  [15:0] ssb_quality = 16'd100;
    reg  [7:0]  ssb_burst = 8'd0;
    reg         ssb_stored = 1'b1;

    wire        corr_request;
    wire [31:0] corr_frame;
    wire [23:0] corr_osc;
    reg         corr_busy = 1'b0;
    wire        corr_report_valid;
    reg         corr_report_ready = 1'b1;
    wire [1:0]  corr_report_state;
    wire [23:0] corr_report_osc;
    wire [31:0] corr_report_frame;
    wire [1:0]  loop_state;
    wire [31:0] status_drift;
    wire [31:0] status_osc_corr;
    wire [31:0] status_frame_error;
    wire [8:0]  status_record_count;
    wire [15:0] status_hf_discards;

    timing_loop dut (
        .clk (clk), .rst_n (rst_n),
        .pattern (pattern), .frame_cycles (frame_length), .ssb_period (ssb_period),
        .holdover_frames (holdover_frames), .corr_deadband (corr_deadband), .hf_timeout (hf_timeout),
        .hf_write (hf_write), .hf_bit (hf_bit), .hf_burst (hf_burst), .corr_enable (corr_enable),
        .window_number (window_number),
        .pass_strobe (pass_strobe), .pass_time (pass_time), .pass_spacing (pass_spacing),
        .pass_frame_start (pass_frame_start), .pass_wrap_phase (pass_wrap_phase),
        .ssb_valid (ssb_valid), .ssb_index (ssb_index), .ssb_half_frame (ssb_half_frame),
        .ssb_hf_known (ssb_hf_known), .ssb_rate (ssb_rate), .ssb_peak_time (ssb_peak_time),
        .ssb_quality (ssb_quality), .ssb_burst (ssb_burst), .ssb_late (1'b0), .ssb_stored (ssb_stored),
        .corr_request (corr_request), .corr_frame (corr_frame), .corr_osc (corr_osc), .corr_busy (corr_busy),
        .corr_report_valid (corr_report_valid), .corr_report_ready (corr_report_ready),
        .corr_report_state (corr_report_state), .corr_report_osc (corr_report_osc),
        .corr_report_frame (corr_report_frame),
        .loop_state (loop_state), .status_drift (status_drift), .status_osc_corr (status_osc_corr),
        .status_frame_error (status_frame_error), .status_record_count (status_record_count),
        .status_hf_discards (status_hf_discards)
    );

    // Timeline, local frame timer and donor
    reg  signed [63:0] timeline;
    reg  signed [63:0] next_wrap;
    reg  signed [63:0] local_frames;
    integer            spacing;
    real               donor_phase;
    real               rate;
    real               boundary;
    integer            donor_frame;
    integer            applied_osc;
    reg                corr_received;
    integer            received_frame;
    integer            received_osc;
    integer            busy_count;

    // Pending record deliveries
    reg  signed [63:0] queue_due [0:15];
    reg  signed [63:0] queue_peak [0:15];
    integer            queue_index [0:15];
    integer            queue_half [0:15];
    integer            queue_known [0:15];
    integer            queue_rate [0:15];
    integer            queue_burst [0:15];
    integer            queue_stored [0:15];
    real               queue_offset [0:15];
    integer            queue_used;
    reg  signed [63:0] answer_due [0:7];
    integer            answer_burst [0:7];
    integer            answer_used;

    // Previous burst of each beam, for records that carry a predicted peak time
    reg  signed [63:0] previous_peak [0:1];
    integer            previous_frame;
    integer            previous_half;
    integer            previous_rate;

    integer errors = 0;
    integer requests = 0;
    integer records_seen = 0;
    integer first_fit_frame = -1;
    integer holdover_entered = -1;
    integer previous_count = 0;
    integer previous_state = 0;
    integer discards_before = 0;
    integer unanswered_burst = -1;
    integer last_record_frame = 0;
    integer unstored_sent = 0;
    integer final_error;
    integer band;
    integer i;
    integer delivered;
    integer cycle = 0;
    integer half_frame;
    integer known;

    // Reference model of the specification: steering phase and its log
    reg  signed [63:0] steer_total;
    reg                segment_valid [0:3];
    reg                segment_open [0:3];
    reg  signed [63:0] segment_start [0:3];
    reg  signed [63:0] segment_phase [0:3];
    integer            segment_osc [0:3];

    // Reference model: local wraps
    reg                model_wrap_seen;
    reg  signed [63:0] model_wrap_time;
    integer            model_wrap_count;
    integer            wrap_strobe;

    // Reference model: records waiting for their half-frame
    integer            waiting_used;
    reg  signed [63:0] waiting_boundary [0:7];
    reg  signed [63:0] waiting_phase [0:7];
    integer            waiting_burst [0:7];
    real               waiting_offset [0:7];
    integer            model_discards;

    // Reference model: history and fit
    reg  signed [63:0] history_x [0:255];
    integer            history_n [0:255];
    real               history_offset [0:255];
    integer            history_pointer;
    integer            history_count;
    reg                model_fitted;
    integer            model_drift;
    real               model_bound;

    // Reference model: processed records in order, as the loop must show them after each one
    integer            expected_used;
    integer            expected_count [0:15];
    integer            expected_error [0:15];
    integer            expected_drift [0:15];
    integer            expected_fitted [0:15];
    real               expected_bound [0:15];
    integer            expected_wraps [0:15];
    integer            decided_error;
    integer            decided_osc;
    real               decided_bound;
    real               request_bound;

    function integer peak_samples;
        input integer index;
        input integer slow;
        integer symbol;
        integer extra;
        begin
            symbol = (index % 2 == 0) ? 2 : 8;
            symbol = symbol + 14 * (index / 2);
            if (slow) begin
                extra = 2 * ((symbol + 6) / 7);
            end else begin
                extra = 4 * ((symbol + 13) / 14);
            end
            peak_samples = 274 * symbol + extra + 18 + 127;
        end
    endfunction

    // First symbol and peak offset from the tables of the specification
    function integer first_symbol;
        input integer case_b;
        input integer index;
        begin
            case (index)
                0: first_symbol = case_b ? 4 : 2;
                1: first_symbol = 8;
                2: first_symbol = 16;
                3: first_symbol = case_b ? 20 : 22;
                4: first_symbol = case_b ? 32 : 30;
                5: first_symbol = 36;
                6: first_symbol = 44;
                default: first_symbol = case_b ? 48 : 50;
            endcase
        end
    endfunction

    function integer offset_cycles;
        input integer case_b;
        input integer index;
        input integer slow;
        integer symbol;
        begin
            symbol = first_symbol(case_b, index);
            if (slow) begin
                offset_cycles = 32 * (274 * symbol + 2 * ((symbol + 6) / 7) + 145);
            end else begin
                offset_cycles = 16 * (274 * symbol + 4 * ((symbol + 13) / 14) + 145);
            end
        end
    endfunction

    function signed [63:0] floor_div;
        input signed [63:0] dividend;
        input signed [63:0] divisor;
        begin
            floor_div = dividend / divisor;
            if (dividend % divisor != 0 && dividend < 0) begin
                floor_div = floor_div - 1;
            end
        end
    endfunction

    function signed [63:0] signed32;
        input [63:0] value;
        begin
            signed32 = {{32{value[31]}}, value[31:0]};
        end
    endfunction

    function signed [63:0] signed16;
        input [63:0] value;
        begin
            signed16 = {{48{value[15]}}, value[15:0]};
        end
    endfunction

    function real magnitude;
        input real value;
        begin
            magnitude = (value < 0.0) ? -value : value;
        end
    endfunction

    task schedule_burst;
        input real frame_boundary;
        integer beam;
        integer slow;
        real peak;
        real measured;
        begin
            slow = (spacing == 32);
            for (beam = 0; beam < 2; beam = beam + 1) begin
                measured = frame_boundary +
                           rate * (half_frame * (frame_length / 2) + peak_samples(beam, slow) * spacing);
                peak = measured;
                if (ssb_period != 0) begin
                    peak = previous_peak[beam] + $signed({32'd0, ssb_period});
                end
                previous_peak[beam] = measured;
                if (ssb_period == 0 || (previous_frame == donor_frame - 2 && previous_half == half_frame &&
                                        previous_rate == slow)) begin
                    queue_peak[queue_used]   = peak;
                    queue_due[queue_used]    = measured + RECORD_LATENCY + beam * 3000;
                    queue_index[queue_used]  = beam;
                    queue_half[queue_used]   = half_frame;
                    queue_known[queue_used]  = known;
                    queue_rate[queue_used]   = slow;
                    queue_burst[queue_used]  = window_number;
                    queue_stored[queue_used] = 1;
                    queue_offset[queue_used] = half_frame * (frame_length / 2) + peak_samples(beam, slow) * spacing;
                    queue_used = queue_used + 1;
                end
            end
            previous_frame = donor_frame;
            previous_half  = half_frame;
            previous_rate  = slow;
        end
    endtask

    // A record that fails the storage rule, placed a quarter frame off so that it would move FRAME_ERROR and ask
    // for a correction if the loop took it
    task schedule_unstored;
        input real frame_boundary;
        integer slow;
        real peak;
        begin
            slow = (spacing == 32);
            peak = frame_boundary + rate * (half_frame * (frame_length / 2) + peak_samples(0, slow) * spacing);
            queue_peak[queue_used]   = peak + frame_length / 4 + $signed({32'd0, ssb_period});
            queue_due[queue_used]    = peak + RECORD_LATENCY + 6000;
            queue_index[queue_used]  = 0;
            queue_half[queue_used]   = half_frame;
            queue_known[queue_used]  = known;
            queue_rate[queue_used]   = slow;
            queue_burst[queue_used]  = window_number;
            queue_stored[queue_used] = 0;
            queue_offset[queue_used] = 0.0;
            queue_used = queue_used + 1;
        end
    endtask

    // Drift fit of the specification over the model's history, with the bound on its distance from the donor
    task model_fit;
        integer record;
        integer newest;
        integer used;
        reg signed [63:0]  u;
        reg signed [63:0]  y;
        reg signed [127:0] sum_u;
        reg signed [127:0] sum_uu;
        reg signed [127:0] sum_y;
        reg signed [127:0] sum_uy;
        reg signed [127:0] denominator;
        reg signed [127:0] numerator;
        reg        [127:0] quotient;
        reg        [127:0] slope;
        reg        [127:0] scaled;
        reg        [127:0] drift_magnitude;
        real               mean_u;
        real               spread;
        real               absolute;
        real               offset_term;
        begin
            newest = (history_pointer + 255) % 256;
            used   = 0;
            sum_u  = 0;
            sum_uu = 0;
            sum_y  = 0;
            sum_uy = 0;
            for (record = 0; record < history_count; record = record + 1) begin
                u = signed16(history_n[record] - history_n[newest]);
                y = signed32(history_x[record] - history_x[newest] - u * $signed({32'd0, frame_length}));
                if (u >= -1023 && u <= 0 && y >= -(64'sd1 << 23) && y < (64'sd1 << 23)) begin
                    used   = used + 1;
                    sum_u  = sum_u + u;
                    sum_uu = sum_uu + u * u;
                    sum_y  = sum_y + y;
                    sum_uy = sum_uy + u * y;
                end
            end
            denominator = used * sum_uu - sum_u * sum_u;
            numerator   = used * sum_uy - sum_u * sum_y;
            if (used >= 4 && denominator != 0) begin
                quotient = ((numerator < 0 ? -numerator : numerator) << 22) / denominator;
                if (quotient > (128'd1 << 35) - 1) quotient = (128'd1 << 35) - 1;
                slope = (quotient + 1) / 2;
                if (slope > (128'd1 << 34) - 1) slope = (128'd1 << 34) - 1;
                if (frame_length == 0) begin
                    scaled = (128'd1 << 35) - 1;
                end else begin
                    scaled = ((slope * 1953125) >> 11) / frame_length;
                    if (scaled > (128'd1 << 35) - 1) scaled = (128'd1 << 35) - 1;
                end
                drift_magnitude = (scaled + 1) / 2;
                if (drift_magnitude > (128'd1 << 23) - 1) drift_magnitude = (128'd1 << 23) - 1;
                model_drift  = (numerator < 0) ? -drift_magnitude[31:0] : drift_magnitude[31:0];
                model_fitted = 1'b1;

                // Each position sits (h + o) drift 10^-9 cycles off the donor's boundary, and the peak time and
                // the phase rounding add at most one cycle more
                mean_u      = 1.0 * sum_u / used;
                spread      = 0.0;
                absolute    = 0.0;
                offset_term = 0.0;
                for (record = 0; record < history_count; record = record + 1) begin
                    u = signed16(history_n[record] - history_n[newest]);
                    y = signed32(history_x[record] - history_x[newest] - u * $signed({32'd0, frame_length}));
                    if (u >= -1023 && u <= 0 && y >= -(64'sd1 << 23) && y < (64'sd1 << 23)) begin
                        spread      = spread + (u - mean_u) * (u - mean_u);
                        absolute    = absolute + magnitude(u - mean_u);
                        offset_term = offset_term + (u - mean_u) * history_offset[record] * drift_ppb * 1.0e-9;
                    end
                end
                model_bound = 1.0e9 / frame_length * (magnitude(offset_term) + absolute) / spread + 1.0;
            end
        end
    endtask

    // Steering phase of a log segment at time t, rounded half up
    function signed [63:0] segment_value;
        input integer entry;
        input signed [63:0] time_point;
        begin
            segment_value = floor_div(segment_phase[entry] + BILLION / 2 +
                                      segment_osc[entry] * (time_point - segment_start[entry]), BILLION);
        end
    endfunction

    // The loop sees a wrap some core cycles after its sample, so a record that arrives or is released within
    // a few samples of one could be measured against either wrap
    task check_wrap_distance;
        begin
            if (cycle - wrap_strobe < 3 * STROBE_CYCLES) begin
                $display("ERROR: record at %0d next to a wrap, so the reference model cannot place it", timeline);
                errors = errors + 1;
            end
        end
    endtask

    // Record arrival: the newest segment that starts at or before the measured peak gives its phase
    task model_arrival;
        input integer entry;
        integer search;
        integer found;
        reg signed [63:0] measured;
        reg signed [63:0] record_boundary;
        reg signed [63:0] phase;
        begin
            measured = queue_peak[entry] - $signed({32'd0, ssb_period});
            found = -1;
            for (search = 3; search >= 0; search = search - 1) begin
                if (segment_valid[search] && (segment_open[search] || measured >= segment_start[search])) begin
                    found = search;
                end
            end
            check_wrap_distance;
            record_boundary = queue_peak[entry] - offset_cycles(pattern == 2'd1, queue_index[entry],
                                                                queue_rate[entry]);
            if (queue_stored[entry] && queue_index[entry] < 8 && found >= 0) begin
                phase = segment_value(found, measured);
                if (queue_known[entry]) begin
                    model_process(record_boundary, queue_half[entry], phase, queue_offset[entry]);
                end else if (waiting_used < 8) begin
                    waiting_boundary[waiting_used] = record_boundary;
                    waiting_phase[waiting_used]    = phase;
                    waiting_burst[waiting_used]    = queue_burst[entry];
                    waiting_offset[waiting_used]   = queue_offset[entry];
                    waiting_used = waiting_used + 1;
                end else begin
                    $display("ERROR: more than eight records waiting, which the reference model does not follow");
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Record processing against the latest wrap
    task model_process;
        input signed [63:0] record_boundary;
        input integer       record_half;
        input signed [63:0] phase;
        input real          offset;
        reg signed [63:0] position;
        reg signed [63:0] difference;
        integer frame;
        integer frames;
        integer steps;
        integer half;
        begin
            check_wrap_distance;
            frame = frame_length;
            half = frame / 2;
            position = record_boundary - (record_half ? half : 0);
            difference = signed32(position - model_wrap_time);
            frames = 0;
            steps = 0;
            while (steps < 8 && (difference >= frame - half || difference < -half)) begin
                if (difference >= frame - half) begin
                    difference = difference - frame;
                    frames = frames + 1;
                end else begin
                    difference = difference + frame;
                    frames = frames - 1;
                end
                steps = steps + 1;
            end
            if (model_wrap_seen && difference < frame - half && difference >= -half) begin
                history_x[history_pointer]      = (position - phase) & 64'hFFFFFFFF;
                history_n[history_pointer]      = (model_wrap_count + frames) & 16'hFFFF;
                history_offset[history_pointer] = offset;
                history_pointer = (history_pointer + 1) % 256;
                if (history_count < 256) history_count = history_count + 1;
                model_fit;
                if (expected_used < 16) begin
                    expected_count[expected_used]  = history_count;
                    expected_error[expected_used]  = difference;
                    expected_drift[expected_used]  = model_drift;
                    expected_fitted[expected_used] = model_fitted;
                    expected_bound[expected_used]  = model_bound;
                    expected_wraps[expected_used]  = model_wrap_count;
                    expected_used = expected_used + 1;
                end else begin
                    $display("ERROR: more than sixteen records awaiting processing");
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Half-frame answer: every waiting record of the burst is released in arrival order
    task model_release;
        input integer burst;
        input integer bit_value;
        integer entry;
        integer kept;
        begin
            kept = 0;
            for (entry = 0; entry < waiting_used; entry = entry + 1) begin
                if (waiting_burst[entry] == burst) begin
                    model_process(waiting_boundary[entry], bit_value, waiting_phase[entry], waiting_offset[entry]);
                end else begin
                    waiting_boundary[kept] = waiting_boundary[entry];
                    waiting_phase[kept]    = waiting_phase[entry];
                    waiting_burst[kept]    = waiting_burst[entry];
                    waiting_offset[kept]   = waiting_offset[entry];
                    kept = kept + 1;
                end
            end
            waiting_used = kept;
        end
    endtask

    // New search window: records waiting longer than HF_TIMEOUT windows are discarded
    task model_window;
        input integer window;
        integer entry;
        integer kept;
        begin
            kept = 0;
            for (entry = 0; entry < waiting_used; entry = entry + 1) begin
                if (((window - waiting_burst[entry]) & 8'hFF) > hf_timeout) begin
                    model_discards = model_discards + 1;
                end else begin
                    waiting_boundary[kept] = waiting_boundary[entry];
                    waiting_phase[kept]    = waiting_phase[entry];
                    waiting_burst[kept]    = waiting_burst[entry];
                    waiting_offset[kept]   = waiting_offset[entry];
                    kept = kept + 1;
                end
            end
            waiting_used = kept;
        end
    endtask

    initial begin
        if (!$value$plusargs("frame=%d", frame_length)) frame_length = 32'd1000000;
        if (!$value$plusargs("drift=%d", drift_ppb)) drift_ppb = 1000;
        if (!$value$plusargs("expect=%d", expect_ppb)) expect_ppb = -drift_ppb;
        if (!$value$plusargs("tolerance=%d", tolerance_ppb)) tolerance_ppb = 0;
        if (!$value$plusargs("settle=%d", settle_records)) settle_records = 0;
        if (!$value$plusargs("last=%d", last_frame)) last_frame = 90;
        if (!$value$plusargs("period=%d", ssb_period)) ssb_period = 32'd0;
        timeline      = 64'sd4294967296 - 64'sd20000000;
        next_wrap     = timeline + 300000;
        local_frames  = 0;
        spacing       = 32;
        donor_phase   = frame_length - 100000.0;
        donor_frame   = 0;
        applied_osc   = 0;
        corr_received = 1'b0;
        busy_count    = 0;
        queue_used    = 0;
        answer_used   = 0;
        half_frame    = 0;
        known         = 1;
        previous_frame = -10;
        previous_half  = 0;
        previous_rate  = 1;

        steer_total      = 0;
        segment_valid[0] = 1'b1;
        segment_open[0]  = 1'b1;
        segment_start[0] = 0;
        segment_phase[0] = 0;
        segment_osc[0]   = 0;
        for (i = 1; i < 4; i = i + 1) begin
            segment_valid[i] = 1'b0;
            segment_open[i]  = 1'b0;
            segment_start[i] = 0;
            segment_phase[i] = 0;
            segment_osc[i]   = 0;
        end
        previous_peak[0] = 0;
        previous_peak[1] = 0;
        model_wrap_seen  = 1'b0;
        model_wrap_time  = 0;
        model_wrap_count = 0;
        wrap_strobe      = -1000;
        waiting_used     = 0;
        model_discards   = 0;
        history_pointer  = 0;
        history_count    = 0;
        model_fitted     = 1'b0;
        model_drift      = 0;
        model_bound      = 0.0;
        expected_used    = 0;
        decided_error    = 0;
        decided_osc      = 0;
        decided_bound    = 0.0;
        request_bound    = 0.0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
    end

    // Correction handshake and frame timer model
    always @(posedge clk) begin
        if (corr_request) begin
            corr_busy      <= 1'b1;
            busy_count      = 40;
            received_frame  = $signed(corr_frame);
            received_osc    = $signed(corr_osc);
            requests        = requests + 1;
            request_bound   = decided_bound;
            $display("frame %0d: request corr_frame=%0d corr_osc=%0d state=%0d", local_frames,
                     $signed(corr_frame), $signed(corr_osc), loop_state);
            if (local_frames >= HOLDOVER_START && local_frames < HOLDOVER_END && loop_state == 2'd2) begin
                $display("ERROR: correction during holdover");
                errors = errors + 1;
            end
            if (local_frames >= LMAX8_START + 4) begin
                $display("ERROR: correction after lock (frame error %0d)", $signed(corr_frame));
                errors = errors + 1;
            end
            if (corr_report_osc !== corr_osc || corr_report_frame !== corr_frame) begin
                $display("ERROR: report does not match request");
                errors = errors + 1;
            end
            if ($signed(corr_frame) != decided_error || $signed(corr_osc) != decided_osc) begin
                $display("ERROR: request %0d cycles, %0d ppb, expected the record's %0d cycles, %0d ppb",
                         $signed(corr_frame), $signed(corr_osc), decided_error, decided_osc);
                errors = errors + 1;
            end
        end else if (busy_count > 0) begin
            busy_count = busy_count - 1;
            if (busy_count == 0) begin
                corr_busy     <= 1'b0;
                corr_received  = 1'b1;
            end
        end
    end

    // Sample stream
    always @(posedge clk) begin
        pass_strobe <= 1'b0;
        ssb_valid   <= 1'b0;
        hf_write    <= 1'b0;
        if (rst_n) begin
            cycle = cycle + 1;
        end
        if (rst_n && cycle % STROBE_CYCLES == 0) begin
            timeline = timeline + spacing;
            steer_total = steer_total + applied_osc * spacing;
            rate = 1.0 + (drift_ppb + applied_osc) * 1.0e-9;
            donor_phase = donor_phase + spacing / rate;
            if (donor_phase >= frame_length) begin
                donor_phase = donor_phase - frame_length;
                boundary = timeline - donor_phase * rate;
                donor_frame = donor_frame + 1;
                if (donor_frame % 2 == 0) begin
                    window_number <= window_number + 8'd1;
                    model_window(window_number + 1);
                    if (local_frames < HOLDOVER_START || local_frames >= HOLDOVER_END) begin
                        schedule_burst(boundary);
                    end
                    schedule_unstored(boundary);
                end
            end

            pass_strobe      <= 1'b1;
            pass_time        <= timeline[31:0];
            pass_spacing     <= spacing;
            pass_frame_start <= 1'b0;
            if (timeline >= next_wrap) begin
                pass_frame_start <= 1'b1;
                pass_wrap_phase  <= timeline - next_wrap;
                model_wrap_seen  = 1'b1;
                model_wrap_time  = next_wrap;
                model_wrap_count = (model_wrap_count + 1) & 16'hFFFF;
                wrap_strobe      = cycle;
                local_frames = local_frames + 1;
                if (corr_received) begin
                    next_wrap = next_wrap + $signed({32'd0, frame_length}) + received_frame;
                    applied_osc = received_osc;
                    corr_received = 1'b0;
                    for (i = 3; i > 0; i = i - 1) begin
                        segment_valid[i] = segment_valid[i - 1];
                        segment_open[i]  = segment_open[i - 1];
                        segment_start[i] = segment_start[i - 1];
                        segment_phase[i] = segment_phase[i - 1];
                        segment_osc[i]   = segment_osc[i - 1];
                    end
                    segment_valid[0] = 1'b1;
                    segment_open[0]  = 1'b0;
                    segment_start[0] = timeline;
                    segment_phase[0] = steer_total;
                    segment_osc[0]   = received_osc;
                    $display("frame %0d: frame timer applies %0d cycles, osc %0d ppb", local_frames,
                             received_frame, received_osc);
                end else begin
                    next_wrap = next_wrap + $signed({32'd0, frame_length});
                end

                // Phase switches
                if (local_frames == LMAX8_START) begin
                    half_frame = 1;
                    known = 0;
                end
                if (local_frames == RATE_SWITCH) begin
                    spacing = 16;
                end
                if (local_frames == last_frame) begin
                    if (holdover_entered < 0) begin
                        $display("ERROR: holdover never entered");
                        errors = errors + 1;
                    end
                    final_error = $signed(status_frame_error);
                    band = corr_deadband + 2;
                    if (final_error > band || final_error < -band) begin
                        $display("ERROR: final frame error %0d", $signed(status_frame_error));
                        errors = errors + 1;
                    end
                    if (applied_osc > expect_ppb + request_bound + tolerance_ppb ||
                        applied_osc < expect_ppb - request_bound - tolerance_ppb) begin
                        $display("ERROR: applied osc %0d, expected %0d +- %0.1f", applied_osc, expect_ppb,
                                 request_bound + tolerance_ppb);
                        errors = errors + 1;
                    end
                    if (status_hf_discards != discards_before + 2 || status_hf_discards != model_discards) begin
                        $display("ERROR: HF_DISCARDS %0d, expected %0d (model %0d)", status_hf_discards,
                                 discards_before + 2, model_discards);
                        errors = errors + 1;
                    end
                    if (status_record_count != history_count || expected_used != 0) begin
                        $display("ERROR: RECORD_COUNT %0d, model %0d with %0d records not processed",
                                 status_record_count, history_count, expected_used);
                        errors = errors + 1;
                    end
                    $write("records %0d, requests %0d, drift %0d ppb, osc %0d ppb (bound %0.1f), ",
                           status_record_count, requests, $signed(status_drift), $signed(status_osc_corr),
                           model_bound);
                    $display("discards %0d, %0d records with ssb_stored 0", status_hf_discards, unstored_sent);
                    if (errors == 0) begin
                        $display("PASS timing_loop");
                    end else begin
                        $display("FAIL timing_loop errors=%0d", errors);
                    end
                    $finish;
                end
            end

            // Record delivery, at most one per sample
            delivered = 0;
            for (i = 0; i < queue_used; i = i + 1) begin
                if (queue_due[i] <= timeline && !delivered) begin
                    delivered = 1;
                    ssb_valid      <= 1'b1;
                    ssb_peak_time  <= queue_peak[i][31:0];
                    ssb_index      <= queue_index[i];
                    ssb_half_frame <= queue_known[i] ? queue_half[i] : 1'b0;
                    ssb_hf_known   <= queue_known[i];
                    ssb_rate       <= queue_rate[i];
                    ssb_burst      <= queue_burst[i];
                    ssb_stored     <= queue_stored[i];
                    model_arrival(i);
                    if (!queue_stored[i]) begin
                        unstored_sent = unstored_sent + 1;
                    end
                    if (!queue_known[i] && queue_stored[i] && local_frames >= UNANSWERED && unanswered_burst < 0) begin
                        unanswered_burst = queue_burst[i];
                        discards_before  = status_hf_discards;
                    end
                    if (!queue_known[i] && queue_stored[i] && queue_burst[i] != unanswered_burst) begin
                        answer_due[answer_used]   = timeline + 20000;
                        answer_burst[answer_used] = queue_burst[i];
                        answer_used = answer_used + 1;
                    end
                    queue_due[i] = 64'sh7FFFFFFFFFFFFFFF;
                end
            end
            delivered = 1;
            for (i = 0; i < queue_used; i = i + 1) begin
                if (queue_due[i] != 64'sh7FFFFFFFFFFFFFFF) delivered = 0;
            end
            if (delivered) begin
                queue_used = 0;
            end

            // Half-frame answers from the DSP
            delivered = 0;
            for (i = 0; i < answer_used; i = i + 1) begin
                if (answer_due[i] <= timeline && !delivered) begin
                    delivered = 1;
                    hf_write <= 1'b1;
                    hf_bit   <= 1'b1;
                    hf_burst <= answer_burst[i];
                    model_release(answer_burst[i], 1);
                    answer_due[i] = 64'sh7FFFFFFFFFFFFFFF;
                end
            end
            if (answer_used > 0 && answer_due[answer_used - 1] == 64'sh7FFFFFFFFFFFFFFF) begin
                answer_used = 0;
            end
        end
    end

    // Monitor
    always @(posedge clk) begin
        if (rst_n && status_record_count != previous_count) begin
            previous_count = status_record_count;
        end
        if (rst_n && loop_state != previous_state) begin
            $display("frame %0d: loop state %0d -> %0d", local_frames, previous_state, loop_state);
            if (loop_state == 2'd1 && first_fit_frame < 0) begin
                first_fit_frame = local_frames;
            end
            if (loop_state == 2'd2) begin
                holdover_entered = local_frames;
                if (local_frames != last_record_frame + holdover_frames) begin
                    $display("ERROR: holdover entered at frame %0d, last record at frame %0d", local_frames,
                             last_record_frame);
                    errors = errors + 1;
                end
            end
            if (previous_state == 2 && loop_state == 1 && local_frames < HOLDOVER_END) begin
                $display("ERROR: holdover left without a record");
                errors = errors + 1;
            end
            previous_state = loop_state;
        end
        if (rst_n && dut.engine_state == dut.ENGINE_DECIDE) begin
            records_seen = records_seen + 1;
            last_record_frame = local_frames;
            $display("frame %0d: record %0d e=%0d drift=%0d osc=%0d state=%0d", local_frames, status_record_count,
                     $signed(status_frame_error), $signed(status_drift), $signed(status_osc_corr), loop_state);

            // Against the reference model's next record
            if (expected_used == 0) begin
                $display("ERROR: a record was stored that the specification ignores");
                errors = errors + 1;
            end else begin
                if (status_record_count != expected_count[0] || $signed(status_frame_error) != expected_error[0] ||
                    $signed(status_drift) != expected_drift[0] || $signed(status_osc_corr) != -expected_drift[0] ||
                    loop_state != expected_fitted[0]) begin
                    $write("ERROR: record %0d e=%0d drift=%0d osc=%0d state=%0d, ", status_record_count,
                           $signed(status_frame_error), $signed(status_drift), $signed(status_osc_corr), loop_state);
                    $display("expected record %0d e=%0d drift=%0d osc=%0d state=%0d", expected_count[0],
                             expected_error[0], expected_drift[0], -expected_drift[0], expected_fitted[0]);
                    errors = errors + 1;
                end
                if (model_wrap_count != expected_wraps[0]) begin
                    $display("ERROR: a wrap came between the record's release and its processing");
                    errors = errors + 1;
                end
                decided_error = expected_error[0];
                decided_osc   = -expected_drift[0];
                decided_bound = expected_bound[0];
                if (loop_state != 2'd0 && status_record_count > settle_records &&
                    ($signed(status_osc_corr) > expect_ppb + expected_bound[0] + tolerance_ppb ||
                     $signed(status_osc_corr) < expect_ppb - expected_bound[0] - tolerance_ppb)) begin
                    $display("ERROR: osc_corr %0d outside %0d +- %0.1f", $signed(status_osc_corr), expect_ppb,
                             expected_bound[0] + tolerance_ppb);
                    errors = errors + 1;
                end
                for (i = 0; i < 15; i = i + 1) begin
                    expected_count[i]  = expected_count[i + 1];
                    expected_error[i]  = expected_error[i + 1];
                    expected_drift[i]  = expected_drift[i + 1];
                    expected_fitted[i] = expected_fitted[i + 1];
                    expected_bound[i]  = expected_bound[i + 1];
                    expected_wraps[i]  = expected_wraps[i + 1];
                end
                expected_used = expected_used - 1;
            end
        end
    end

endmodule
