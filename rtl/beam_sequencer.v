// Beam-window sequencer.
// At each search-window end the peak tables arrive and the NID2 with the
// strongest entry becomes the beam table, sorted into time order. A plan step
// then picks the beams whose capture windows do not overlap, beams starved in
// the previous window first, and the run step starts each capture on the pass
// sample just ahead of its start time when a capture buffer is free. A beam
// whose start one period ahead has passed before the table arrived is captured
// two periods ahead, in a second run pass after the others, unless it would
// take the SSB of the table's last capture one period ahead. The next table
// then takes the same beam two periods ahead too, so that no SSB is captured
// twice and none is left out, and starts that capture earlier or later by the
// beam's move over the two periods before it. Where a starved beam's capture
// two periods ahead overlaps another beam's capture one period ahead, the
// starved beam is served and the other one waits for the next table.
module beam_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        enable,
    input  wire [31:0] ssb_period,

    input  wire        peak_out_valid,
    input  wire [1:0]  peak_out_nid2,
    input  wire [31:0] peak_out_time,
    input  wire [31:0] peak_out_power,
    input  wire [2:0]  peak_out_freq,
    input  wire        peak_out_last,

    input  wire        pass_strobe,
    input  wire [31:0] pass_time,
    input  wire [5:0]  pass_spacing,

    input  wire [1:0]  buffer_busy,

    output reg         cap_start,
    output reg         cap_buffer,
    output reg  [31:0] cap_time,
    output reg  [1:0]  cap_nid2,
    output reg  [2:0]  cap_freq,
    output reg  [31:0] cap_peak_time,
    output reg  [31:0] cap_power,
    output reg  [7:0]  cap_burst,
    output reg  [2:0]  cap_beam,
    output reg         cap_late,

    output reg  [7:0]  burst_number
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_RECEIVE = 3'd1;
    localparam [2:0] STATE_CHOOSE  = 3'd2;
    localparam [2:0] STATE_SORT    = 3'd3;
    localparam [2:0] STATE_PLAN    = 3'd4;
    localparam [2:0] STATE_RUN     = 3'd5;

    localparam [1:0] PLAN_CANDIDATE = 2'd0;
    localparam [1:0] PLAN_SCAN      = 2'd1;
    localparam [1:0] PLAN_DRAIN     = 2'd2;
    localparam [1:0] PLAN_DECIDE    = 2'd3;

    localparam [3:0] RUN_LOAD       = 4'd0;
    localparam [3:0] RUN_SUM        = 4'd1;
    localparam [3:0] RUN_SUM_HIGH   = 4'd2;
    localparam [3:0] RUN_WAIT       = 4'd3;
    localparam [3:0] RUN_MARGIN     = 4'd4;
    localparam [3:0] RUN_CHECK      = 4'd5;
    localparam [3:0] RUN_ADVANCE    = 4'd6;
    localparam [3:0] RUN_SHIFT      = 4'd7;
    localparam [3:0] RUN_SHIFT_HIGH = 4'd8;

    reg  [2:0]  state;

    // Peak banks, one per NID2
    reg  [31:0] bank_time [0:23];
    reg  [2:0]  bank_freq [0:23];
    reg  [3:0]  bank_count [0:2];
    reg  [31:0] bank_power [0:2];

    // Sorted beam table
    reg  [31:0] beam_time [0:7];
    reg  [2:0]  beam_freq [0:7];
    reg  [3:0]  beam_count;
    reg  [1:0]  beam_nid2;
    reg  [7:0]  beam_accepted;
    reg  [7:0]  beam_issued;
    reg  [7:0]  beam_starved;
    reg  [7:0]  beam_late;

    // Window constants
    reg         pass_slow;
    reg         table_slow;
    reg  [31:0] period;
    reg  [31:0] start_offset;
    reg         start_offset_borrow;
    wire [15:0] capture_span;
    wire [15:0] capture_span_complement;
    wire [15:0] capture_back;
    wire [31:0] issue_lead;

    // Choose step
    reg  [1:0]  choose_index;
    reg         best_found;
    reg  [1:0]  best_nid2;
    reg  [31:0] best_power;

    // Sort step
    reg  [2:0]  sort_rank;
    reg  [2:0]  sort_index;
    reg  [1:0]  sort_phase;
    reg  [7:0]  sort_taken;
    reg  [31:0] candidate_time;
    reg  [2:0]  candidate_freq;
    reg         candidate_ok;
    reg  [31:0] select_time;
    reg  [2:0]  select_freq;
    reg  [2:0]  select_index;
    reg         select_ok;
    wire        candidate_below;
    wire        candidate_earlier;

    // Plan step
    reg         plan_pass;
    reg  [1:0]  plan_phase;
    reg  [2:0]  plan_rank;
    reg  [2:0]  plan_other;
    reg  [1:0]  plan_drain;
    reg  [31:0] plan_time;
    reg         plan_overlap;
    wire        plan_eligible;

    // Overlap pipeline: fetch, low half, high half, compare
    reg         scan_valid;
    reg         scan_ok;
    reg  [31:0] scan_time;
    reg         difference_valid;
    reg         difference_ok;
    reg         difference_borrow;
    reg  [15:0] difference_low;
    reg  [15:0] difference_time_high;
    reg         compare_valid;
    reg         compare_ok;
    reg  [15:0] compare_low;
    reg  [15:0] compare_high;
    wire        compare_overlap;

    // Run step
    reg  [3:0]  run_phase;
    reg  [3:0]  run_rank;
    reg         run_late;
    reg         run_advanced;
    reg  [31:0] run_repeat;
    reg         run_repeat_borrow;
    wire        run_repeat_near;
    wire        run_repeat_overlap;
    wire        run_repeat_same;
    wire [31:0] run_repeat_base;

    // NID2 and predicted peak of the last capture two periods ahead, kept for the table after the one that
    // issued it
    reg         late_issued;
    reg  [1:0]  late_nid2;
    reg  [31:0] late_peak;
    reg         guard_valid;
    reg  [1:0]  guard_nid2;
    reg  [31:0] guard_peak;
    // Predicted peak of the table's last capture one period ahead
    reg         first_issued;
    reg  [31:0] first_peak;
    // Peak one period ahead of the table's first starved beam that waits for the second pass, and the distance of
    // the entry under test from it
    reg         pending_valid;
    reg  [31:0] pending_peak;
    reg  [31:0] run_pending;
    reg         run_pending_borrow;
    wire        run_pending_overlap;
    // Rank deferred by the guard, its move since the guarded capture and the shift of its capture start
    reg         shift_valid;
    reg  [2:0]  shift_rank;
    reg  [15:0] shift_move;
    reg  [15:0] shift_cycles;
    reg         run_shift_carry;
    wire        run_repeat_small;
    // Move of the last capture two periods ahead, kept for the next table as the guard is
    reg         late_moved;
    reg  [15:0] late_move;
    reg         guard_moved;
    reg  [15:0] guard_move;
    reg  [31:0] run_time;
    reg  [31:0] run_start;
    reg  [31:0] run_peak;
    reg         run_start_carry;
    reg         run_peak_carry;
    reg  [2:0]  run_freq;
    reg  [31:0] run_margin;
    reg         run_margin_borrow;
    reg  [15:0] run_pass_high;
    reg         pass_pending;
    reg  [31:0] pass_latched;
    reg         next_buffer;
    wire        preferred_free;
    wire        other_free;

    // Reception, inputs registered first
    reg         enable_held;
    reg         peak_valid;
    reg         peak_last;
    reg  [1:0]  peak_nid2;
    reg  [31:0] peak_time;
    reg  [31:0] peak_power;
    reg  [2:0]  peak_freq;
    reg         bank_write;
    reg  [4:0]  bank_write_address;
    reg  [31:0] bank_write_time;
    reg  [2:0]  bank_write_freq;
    wire        table_event;
    wire        table_first;
    wire        entry_write;
    wire [3:0]  entry_count;
    wire [4:0]  entry_address;
    wire        entry_stronger;
    wire [31:0] bank_power_entry;
    wire [31:0] bank_power_choice;

    integer     slot;

    assign capture_span            = table_slow ? 16'd40960 : 16'd20480;
    assign capture_span_complement = table_slow ? 16'd24576 : 16'd45056;
    assign capture_back            = table_slow ? 16'd4320 : 16'd2160;
    assign issue_lead              = table_slow ? 32'd512 : 32'd256;

    assign table_event    = enable_held && (peak_valid || peak_last);
    assign table_first    = table_event && (state != STATE_RECEIVE);
    assign entry_count    = table_first ? 4'd0 : bank_count[peak_nid2];
    assign entry_write    = enable_held && peak_valid && (peak_nid2 != 2'd3) && !entry_count[3];
    assign entry_address  = {peak_nid2, entry_count[2:0]};

    // Wide compares are formed from two half-width compares side by side
    assign bank_power_entry  = bank_power[peak_nid2];
    assign bank_power_choice = bank_power[choose_index];
    assign entry_stronger    = (entry_count == 4'd0) || (peak_power[31:16] > bank_power_entry[31:16]) ||
                               (peak_power[31:16] == bank_power_entry[31:16] &&
                                peak_power[15:0] > bank_power_entry[15:0]);

    // Sign of the wrapping difference candidate_time - select_time
    assign candidate_below   = (candidate_time[30:16] < select_time[30:16]) ||
                               (candidate_time[30:16] == select_time[30:16] &&
                                candidate_time[15:0] < select_time[15:0]);
    assign candidate_earlier = candidate_time[31] ^ select_time[31] ^ candidate_below;

    // Overlap when the signed difference d has -L < d < L, or d = -2^31, whose negation wraps to itself
    assign compare_overlap = (compare_high == 16'h0000 && compare_low < capture_span) ||
                             (compare_high == 16'hFFFF && compare_low > capture_span_complement) ||
                             (compare_high == 16'h8000 && compare_low == 16'h0000);

    assign plan_eligible  = ({1'b0, plan_rank} < beam_count) && !beam_accepted[plan_rank] &&
                            (beam_starved[plan_rank] != plan_pass);

    // The same SSB as the guarded capture: the same NID2 and the predicted peak within 2^13 cycles, less than
    // the 512 samples that keep two entries of one NID2 apart
    assign run_repeat_near = (guard_nid2 == beam_nid2) &&
                             ((run_repeat[31:13] == 19'h00000) || (run_repeat[31:13] == 19'h7FFFF));

    // The first pass compares the predicted peak with the guarded capture, the second with the table's last capture
    // one period ahead
    assign run_repeat_base = run_late ? first_peak : guard_peak;

    // A capture two periods ahead takes the SSB of the last capture one period ahead when their predicted peaks lie
    // less than a capture span apart, the overlap of the plan step
    assign run_repeat_overlap = first_issued &&
                                ((run_repeat[31:16] == 16'h0000 && run_repeat[15:0] < capture_span) ||
                                 (run_repeat[31:16] == 16'hFFFF && run_repeat[15:0] > capture_span_complement) ||
                                 (run_repeat[31:16] == 16'h8000 && run_repeat[15:0] == 16'h0000));

    // The same SSB as the table's last capture one period ahead, as in run_repeat_near
    assign run_repeat_same = (run_repeat[31:13] == 19'h00000) || (run_repeat[31:13] == 19'h7FFFF);

    // A capture one period ahead overlaps the pending capture two periods ahead when the entry lies less than a
    // capture span from the pending beam's peak one period ahead
    assign run_pending_overlap = pending_valid &&
                                 ((run_pending[31:16] == 16'h0000 && run_pending[15:0] < capture_span) ||
                                  (run_pending[31:16] == 16'hFFFF && run_pending[15:0] > capture_span_complement) ||
                                  (run_pending[31:16] == 16'h8000 && run_pending[15:0] == 16'h0000));

    // A move of less than 4 samples, the range in which the loop acquires; a larger one is not extrapolated
    assign run_repeat_small = table_slow ? (run_repeat[15:7] == 9'h000 || run_repeat[15:7] == 9'h1FF) :
                                           (run_repeat[15:6] == 10'h000 || run_repeat[15:6] == 10'h3FF);

    assign preferred_free = !buffer_busy[next_buffer];
    assign other_free     = !buffer_busy[!next_buffer];

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_held <= 1'b0;
            peak_valid  <= 1'b0;
            peak_last   <= 1'b0;
        end else begin
            enable_held <= enable;
            peak_valid  <= peak_out_valid;
            peak_last   <= peak_out_last;
        end
    end

    always @(posedge clk) begin
        peak_nid2  <= peak_out_nid2;
        peak_time  <= peak_out_time;
        peak_power <= peak_out_power;
        peak_freq  <= peak_out_freq;
    end

    // Bank writes, one cycle after the entry is counted to keep the decode off the wide enables
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_write <= 1'b0;
        end else begin
            bank_write <= entry_write;
        end
    end

    always @(posedge clk) begin
        bank_write_address <= entry_address;
        bank_write_time    <= peak_time;
        bank_write_freq    <= peak_freq;
        if (bank_write) begin
            bank_time[bank_write_address] <= bank_write_time;
            bank_freq[bank_write_address] <= bank_write_freq;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_count[0] <= 4'd0;
            bank_count[1] <= 4'd0;
            bank_count[2] <= 4'd0;
            bank_power[0] <= 32'd0;
            bank_power[1] <= 32'd0;
            bank_power[2] <= 32'd0;
        end else begin
            if (table_first) begin
                bank_count[0] <= 4'd0;
                bank_count[1] <= 4'd0;
                bank_count[2] <= 4'd0;
            end
            if (entry_write) begin
                bank_count[peak_nid2] <= entry_count + 4'd1;
                if (entry_stronger) begin
                    bank_power[peak_nid2] <= peak_power;
                end
            end
        end
    end

    // Pass sample tracking
    always @(posedge clk) begin
        if (!rst_n) begin
            pass_slow    <= 1'b0;
            pass_pending <= 1'b0;
            pass_latched <= 32'd0;
        end else begin
            if (pass_strobe) begin
                pass_slow    <= (pass_spacing >= 6'd24);
                pass_latched <= pass_time;
            end
            if (pass_strobe) begin
                pass_pending <= 1'b1;
            end else if (state == STATE_RUN && run_phase == RUN_WAIT) begin
                pass_pending <= 1'b0;
            end
        end
    end

    // SSB period registered here, capture start offset in two halves
    always @(posedge clk) begin
        period                                    <= ssb_period;
        {start_offset_borrow, start_offset[15:0]} <= {1'b0, period[15:0]} - {1'b0, capture_back};
        start_offset[31:16]                       <= period[31:16] - {15'd0, start_offset_borrow};
    end

    // Overlap pipeline behind the plan scan
    always @(posedge clk) begin
        if (!rst_n || !enable_held) begin
            scan_valid       <= 1'b0;
            difference_valid <= 1'b0;
            compare_valid    <= 1'b0;
        end else begin
            scan_valid       <= (state == STATE_PLAN) && (plan_phase == PLAN_SCAN);
            difference_valid <= scan_valid;
            compare_valid    <= difference_valid;
        end
    end

    always @(posedge clk) begin
        scan_time                           <= beam_time[plan_other];
        scan_ok                             <= beam_accepted[plan_other];
        {difference_borrow, difference_low} <= {1'b0, plan_time[15:0]} - {1'b0, scan_time[15:0]};
        difference_time_high                <= scan_time[31:16];
        difference_ok                       <= scan_ok;
        compare_high                        <= plan_time[31:16] - difference_time_high -
                                               {15'd0, difference_borrow};
        compare_low                         <= difference_low;
        compare_ok                          <= difference_ok;
    end

    // Sequencer
    always @(posedge clk) begin
        if (!rst_n || !enable_held) begin
            state         <= STATE_IDLE;
            burst_number  <= 8'd0;
            beam_count    <= 4'd0;
            beam_nid2     <= 2'd0;
            beam_accepted <= 8'd0;
            beam_issued   <= 8'd0;
            beam_starved  <= 8'd0;
            beam_late     <= 8'd0;
            table_slow    <= 1'b0;
            choose_index  <= 2'd0;
            best_found    <= 1'b0;
            best_nid2     <= 2'd0;
            best_power    <= 32'd0;
            sort_rank     <= 3'd0;
            sort_index    <= 3'd0;
            sort_phase    <= 2'd0;
            sort_taken    <= 8'd0;
            candidate_ok  <= 1'b0;
            select_ok     <= 1'b0;
            select_index  <= 3'd0;
            plan_pass     <= 1'b0;
            plan_phase    <= PLAN_CANDIDATE;
            plan_rank     <= 3'd0;
            plan_other    <= 3'd0;
            plan_drain    <= 2'd0;
            plan_overlap  <= 1'b0;
            run_phase     <= RUN_LOAD;
            run_rank      <= 4'd0;
            run_late      <= 1'b0;
            run_advanced  <= 1'b0;
            late_issued   <= 1'b0;
            guard_valid   <= 1'b0;
            first_issued  <= 1'b0;
            pending_valid <= 1'b0;
            shift_valid   <= 1'b0;
            late_moved    <= 1'b0;
            guard_moved   <= 1'b0;
            next_buffer   <= 1'b0;
            cap_start     <= 1'b0;
            cap_buffer    <= 1'b0;
            cap_nid2      <= 2'd0;
            cap_freq      <= 3'd0;
            cap_burst     <= 8'd0;
            cap_beam      <= 3'd0;
            cap_late      <= 1'b0;
        end else begin
            cap_start <= 1'b0;

            if (table_first) begin
                // Beams of the finished table that never started are served first next time
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    beam_starved[slot] <= (slot < beam_count) && !beam_issued[slot];
                end
                beam_count  <= 4'd0;
                beam_issued <= 8'd0;
                beam_late   <= 8'd0;
                // A capture two periods ahead lies in the window that this table predicts
                guard_valid <= late_issued;
                guard_nid2  <= late_nid2;
                guard_peak  <= late_peak;
                guard_moved <= late_issued && late_moved;
                guard_move  <= late_move;
                late_issued <= 1'b0;
                first_issued <= 1'b0;
                pending_valid <= 1'b0;
                shift_valid  <= 1'b0;
            end

            if (table_event && peak_last) begin
                state        <= STATE_CHOOSE;
                burst_number <= burst_number + 8'd1;
                table_slow   <= pass_slow;
                choose_index <= 2'd0;
                best_found   <= 1'b0;
            end else if (table_event) begin
                state <= STATE_RECEIVE;
            end else begin
                case (state)
                    STATE_CHOOSE: begin
                        // Strongest NID2, lowest number on a tie
                        if (bank_count[choose_index] != 4'd0 &&
                            (!best_found || bank_power_choice[31:16] > best_power[31:16] ||
                             (bank_power_choice[31:16] == best_power[31:16] &&
                              bank_power_choice[15:0] > best_power[15:0]))) begin
                            best_found <= 1'b1;
                            best_nid2  <= choose_index;
                            best_power <= bank_power_choice;
                        end
                        if (choose_index == 2'd2) begin
                            choose_index <= 2'd0;
                            state        <= STATE_SORT;
                            sort_rank    <= 3'd0;
                            sort_index   <= 3'd0;
                            sort_phase   <= 2'd0;
                            sort_taken   <= 8'd0;
                            select_ok    <= 1'b0;
                        end else begin
                            choose_index <= choose_index + 2'd1;
                        end
                    end

                    STATE_SORT: begin
                        if (!best_found) begin
                            state <= STATE_IDLE;
                        end else begin
                            beam_nid2 <= best_nid2;
                            case (sort_phase)
                                2'd0: begin
                                    candidate_time <= bank_time[{best_nid2, sort_index}];
                                    candidate_freq <= bank_freq[{best_nid2, sort_index}];
                                    candidate_ok   <= ({1'b0, sort_index} < bank_count[best_nid2]) &&
                                                      !sort_taken[sort_index];
                                    sort_phase     <= 2'd1;
                                end
                                2'd1: begin
                                    if (candidate_ok && (!select_ok || candidate_earlier)) begin
                                        select_time  <= candidate_time;
                                        select_freq  <= candidate_freq;
                                        select_index <= sort_index;
                                        select_ok    <= 1'b1;
                                    end
                                    sort_index <= sort_index + 3'd1;
                                    if (sort_index == 3'd7) begin
                                        sort_phase <= 2'd2;
                                    end else begin
                                        sort_phase <= 2'd0;
                                    end
                                end
                                default: begin
                                    beam_time[sort_rank]     <= select_time;
                                    beam_freq[sort_rank]     <= select_freq;
                                    sort_taken[select_index] <= 1'b1;
                                    select_ok                <= 1'b0;
                                    sort_phase               <= 2'd0;
                                    sort_rank                <= sort_rank + 3'd1;
                                    if ({1'b0, sort_rank} + 4'd1 == bank_count[best_nid2]) begin
                                        beam_count    <= bank_count[best_nid2];
                                        beam_accepted <= 8'd0;
                                        state         <= STATE_PLAN;
                                        plan_pass     <= 1'b0;
                                        plan_phase    <= PLAN_CANDIDATE;
                                        plan_rank     <= 3'd0;
                                    end
                                end
                            endcase
                        end
                    end

                    STATE_PLAN: begin
                        if (compare_valid && compare_ok && compare_overlap) begin
                            plan_overlap <= 1'b1;
                        end
                        case (plan_phase)
                            PLAN_CANDIDATE: begin
                                if (plan_eligible) begin
                                    plan_time    <= beam_time[plan_rank];
                                    plan_overlap <= 1'b0;
                                    plan_other   <= 3'd0;
                                    plan_phase   <= PLAN_SCAN;
                                end else begin
                                    plan_phase <= PLAN_DECIDE;
                                end
                            end
                            // One rank enters the overlap pipeline per cycle
                            PLAN_SCAN: begin
                                plan_other <= plan_other + 3'd1;
                                plan_drain <= 2'd0;
                                if (plan_other == 3'd7) begin
                                    plan_phase <= PLAN_DRAIN;
                                end
                            end
                            PLAN_DRAIN: begin
                                plan_drain <= plan_drain + 2'd1;
                                if (plan_drain == 2'd2) begin
                                    plan_phase <= PLAN_DECIDE;
                                end
                            end
                            default: begin
                                if (plan_eligible && !plan_overlap) begin
                                    beam_accepted[plan_rank] <= 1'b1;
                                end
                                plan_rank  <= plan_rank + 3'd1;
                                plan_phase <= PLAN_CANDIDATE;
                                if (plan_rank == 3'd7) begin
                                    if (plan_pass) begin
                                        state     <= STATE_RUN;
                                        run_phase <= RUN_LOAD;
                                        run_rank  <= 4'd0;
                                        run_late  <= 1'b0;
                                    end else begin
                                        plan_pass <= 1'b1;
                                    end
                                end
                            end
                        endcase
                    end

                    STATE_RUN: begin
                        case (run_phase)
                            // The first pass serves the accepted ranks one period ahead, the second pass
                            // the ranks that the first found passed, two periods ahead
                            RUN_LOAD: begin
                                if (run_rank >= beam_count) begin
                                    if (!run_late && (beam_late != 8'd0)) begin
                                        run_late <= 1'b1;
                                        run_rank <= 4'd0;
                                    end else begin
                                        state <= STATE_IDLE;
                                    end
                                end else if (!beam_accepted[run_rank[2:0]] ||
                                             (run_late && !beam_late[run_rank[2:0]])) begin
                                    run_rank <= run_rank + 4'd1;
                                end else begin
                                    run_time     <= beam_time[run_rank[2:0]];
                                    run_freq     <= beam_freq[run_rank[2:0]];
                                    run_advanced <= 1'b0;
                                    run_phase    <= RUN_SUM;
                                end
                            end
                            // Capture start and predicted peak, low halves first
                            RUN_SUM: begin
                                {run_start_carry, run_start[15:0]} <= {1'b0, run_time[15:0]} +
                                                                      {1'b0, start_offset[15:0]};
                                {run_peak_carry, run_peak[15:0]}   <= {1'b0, run_time[15:0]} + {1'b0, period[15:0]};
                                run_phase <= RUN_SUM_HIGH;
                            end
                            RUN_SUM_HIGH: begin
                                run_start[31:16] <= run_time[31:16] + start_offset[31:16] +
                                                    {15'd0, run_start_carry};
                                run_peak[31:16]  <= run_time[31:16] + period[31:16] + {15'd0, run_peak_carry};
                                if (run_late && !run_advanced) begin
                                    run_phase <= RUN_ADVANCE;
                                end else if (run_late && shift_valid && shift_rank == run_rank[2:0]) begin
                                    run_phase <= RUN_SHIFT;
                                end else begin
                                    run_phase <= RUN_WAIT;
                                end
                            end
                            // A rank deferred by the guard starts by its move since the guarded capture earlier or
                            // later; its predicted peak stays one period after the entry time
                            RUN_SHIFT: begin
                                {run_shift_carry, run_start[15:0]} <= {1'b0, run_start[15:0]} + {1'b0, shift_cycles};
                                run_phase <= RUN_SHIFT_HIGH;
                            end
                            RUN_SHIFT_HIGH: begin
                                run_start[31:16] <= run_start[31:16] + {16{shift_cycles[15]}} +
                                                    {15'd0, run_shift_carry};
                                run_phase        <= RUN_WAIT;
                            end
                            // Second pass: the entry time moves one period ahead and the sums are formed again
                            RUN_ADVANCE: begin
                                run_time     <= run_peak;
                                run_advanced <= 1'b1;
                                run_phase    <= RUN_SUM;
                            end
                            // The upper half of the pass time is held, as the next pass sample may replace it
                            RUN_WAIT: begin
                                if (pass_pending) begin
                                    {run_margin_borrow, run_margin[15:0]} <= {1'b0, run_start[15:0]} -
                                                                             {1'b0, pass_latched[15:0]};
                                    run_pass_high <= pass_latched[31:16];
                                    run_phase     <= RUN_MARGIN;
                                end
                                {run_repeat_borrow, run_repeat[15:0]} <= {1'b0, run_peak[15:0]} -
                                                                         {1'b0, run_repeat_base[15:0]};
                                {run_pending_borrow, run_pending[15:0]} <= {1'b0, run_time[15:0]} -
                                                                           {1'b0, pending_peak[15:0]};
                            end
                            RUN_MARGIN: begin
                                run_margin[31:16] <= run_start[31:16] - run_pass_high - {15'd0, run_margin_borrow};
                                run_repeat[31:16] <= run_peak[31:16] - run_repeat_base[31:16] -
                                                     {15'd0, run_repeat_borrow};
                                run_pending[31:16] <= run_time[31:16] - pending_peak[31:16] -
                                                      {15'd0, run_pending_borrow};
                                run_phase         <= RUN_CHECK;
                            end
                            default: begin
                                if (run_margin[31] || run_margin == 32'd0 ||
                                    (!run_late && guard_valid && run_repeat_near) ||
                                    (run_late && run_repeat_overlap)) begin
                                    // Start already passed, or the SSB captured already by the previous table two
                                    // periods ahead: left to the second pass. In the second pass, start passed or the
                                    // SSB taken by the table's last capture one period ahead: skipped.
                                    if (!run_late) begin
                                        beam_late[run_rank[2:0]] <= 1'b1;
                                        if (beam_starved[run_rank[2:0]] && !pending_valid) begin
                                            pending_valid <= 1'b1;
                                            pending_peak  <= run_peak;
                                        end
                                        // The shift is the move over two periods when the guarded capture had a
                                        // move of its own, else the move over one period if small. Summing two
                                        // periods cancels the wobble of a peak that alternates between windows.
                                        if (guard_valid && run_repeat_near) begin
                                            shift_valid <= 1'b1;
                                            shift_rank  <= run_rank[2:0];
                                            shift_move  <= run_repeat[15:0];
                                            if (guard_moved) begin
                                                shift_cycles <= run_repeat[15:0] + guard_move;
                                            end else if (run_repeat_small) begin
                                                shift_cycles <= run_repeat[15:0];
                                            end else begin
                                                shift_cycles <= 16'd0;
                                            end
                                        end
                                    end else if (run_repeat_overlap && run_repeat_same) begin
                                        // Its SSB is captured already, so the beam counts as served
                                        beam_issued[run_rank[2:0]] <= 1'b1;
                                    end
                                    run_rank  <= run_rank + 4'd1;
                                    run_phase <= RUN_LOAD;
                                end else if (!run_late && run_pending_overlap && !beam_starved[run_rank[2:0]]) begin
                                    // Left for a starved beam whose capture two periods ahead it would overlap, and
                                    // served first in the next table
                                    run_rank  <= run_rank + 4'd1;
                                    run_phase <= RUN_LOAD;
                                end else if (run_margin <= issue_lead) begin
                                    if (preferred_free || other_free) begin
                                        cap_start     <= 1'b1;
                                        cap_buffer    <= preferred_free ? next_buffer : !next_buffer;
                                        next_buffer   <= preferred_free ? !next_buffer : next_buffer;
                                        cap_time      <= run_start;
                                        cap_peak_time <= run_peak;
                                        cap_power     <= best_power;
                                        cap_nid2      <= beam_nid2;
                                        cap_freq      <= run_freq;
                                        cap_burst     <= burst_number + {7'd0, run_late};
                                        cap_beam      <= run_rank[2:0];
                                        cap_late      <= run_late;
                                        if (run_late) begin
                                            late_issued <= 1'b1;
                                            late_nid2   <= beam_nid2;
                                            late_peak   <= run_peak;
                                            late_moved  <= shift_valid && shift_rank == run_rank[2:0];
                                            late_move   <= shift_move;
                                        end else begin
                                            first_issued <= 1'b1;
                                            first_peak   <= run_peak;
                                        end
                                        beam_issued[run_rank[2:0]] <= 1'b1;
                                    end
                                    run_rank  <= run_rank + 4'd1;
                                    run_phase <= RUN_LOAD;
                                end else begin
                                    run_phase <= RUN_WAIT;
                                end
                            end
                        endcase
                    end

                    default: begin
                        state <= state;
                    end
                endcase
            end
        end
    end

endmodule
