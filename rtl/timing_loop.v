// Frame-timing and frequency loop.
// Each SSB record gives the donor frame boundary on the timeline, which is
// compared with the latest local wrap to give the frame error and, after the
// loop's own oscillator steering up to the measured peak is taken out, stored
// as a position in the 256-record history. The steering phase at the measured
// peak is worked out by a small serial unit while the record is taken in, so a
// waiting record keeps only that phase. A least-squares fit over the history
// gives the drift of the free-running oscillator, and frame corrections with
// the matching oscillator correction go to the frame timer through the
// correction handshake.
module timing_loop (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  pattern,
    input  wire [31:0] frame_cycles,
    input  wire [31:0] ssb_period,
    input  wire [15:0] holdover_frames,
    input  wire [15:0] corr_deadband,
    input  wire [7:0]  hf_timeout,
    input  wire        hf_write,
    input  wire        hf_bit,
    input  wire [7:0]  hf_burst,
    input  wire        corr_enable,
    input  wire [7:0]  window_number,

    input  wire        pass_strobe,
    input  wire [31:0] pass_time,
    input  wire [5:0]  pass_spacing,
    input  wire        pass_frame_start,
    input  wire [4:0]  pass_wrap_phase,

    input  wire        ssb_valid,
    input  wire [5:0]  ssb_index,
    input  wire        ssb_half_frame,
    input  wire        ssb_hf_known,
    input  wire        ssb_rate,
    input  wire [31:0] ssb_peak_time,
    input  wire [15:0] ssb_quality,
    input  wire [7:0]  ssb_burst,
    input  wire        ssb_late,
    input  wire        ssb_stored,

    output reg         corr_request,
    output reg  [31:0] corr_frame,
    output reg  [23:0] corr_osc,
    input  wire        corr_busy,

    output reg         corr_report_valid,
    input  wire        corr_report_ready,
    output reg  [1:0]  corr_report_state,
    output wire [23:0] corr_report_osc,
    output wire [31:0] corr_report_frame,

    output reg  [1:0]  loop_state,
    output wire [31:0] status_drift,
    output wire [31:0] status_osc_corr,
    output reg  [31:0] status_frame_error,
    output reg  [8:0]  status_record_count,
    output reg  [15:0] status_hf_discards
);

    localparam [1:0]  LOOP_SEARCH   = 2'd0;
    localparam [1:0]  LOOP_LOCKED   = 2'd1;
    localparam [1:0]  LOOP_HOLDOVER = 2'd2;

    localparam [1:0]  CORR_IDLE   = 2'd0;
    localparam [1:0]  CORR_ISSUED = 2'd1;
    localparam [1:0]  CORR_WAIT   = 2'd2;
    localparam [1:0]  CORR_SETTLE = 2'd3;

    localparam [31:0] ONE_BILLION   = 32'd1000000000;
    localparam [31:0] HALF_BILLION  = 32'd500000000;
    localparam [21:0] FIVE_POW_NINE = 22'd1953125;

    localparam [1:0] PHASE_STEPS    = 2'd0;
    localparam [1:0] PHASE_SIGN     = 2'd1;
    localparam [1:0] PHASE_SUM      = 2'd2;
    localparam [1:0] PHASE_SUM_HIGH = 2'd3;

    localparam [5:0] ENGINE_IDLE            = 6'd0;
    localparam [5:0] ENGINE_TIME            = 6'd1;
    localparam [5:0] ENGINE_TIME_HIGH       = 6'd2;
    localparam [5:0] ENGINE_DIFFERENCE      = 6'd3;
    localparam [5:0] ENGINE_DIFFERENCE_HIGH = 6'd4;
    localparam [5:0] ENGINE_RANGE           = 6'd5;
    localparam [5:0] ENGINE_RANGE_HIGH      = 6'd6;
    localparam [5:0] ENGINE_STEP            = 6'd7;
    localparam [5:0] ENGINE_STEP_HIGH       = 6'd8;
    localparam [5:0] ENGINE_POSITION        = 6'd9;
    localparam [5:0] ENGINE_POSITION_HIGH   = 6'd10;
    localparam [5:0] ENGINE_STORE           = 6'd11;
    localparam [5:0] ENGINE_READ            = 6'd12;
    localparam [5:0] ENGINE_READ_WAIT       = 6'd13;
    localparam [5:0] ENGINE_CAPTURE         = 6'd14;
    localparam [5:0] ENGINE_FORWARD         = 6'd15;
    localparam [5:0] ENGINE_OFFSET          = 6'd16;
    localparam [5:0] ENGINE_OFFSET_HIGH     = 6'd17;
    localparam [5:0] ENGINE_RESIDUAL        = 6'd18;
    localparam [5:0] ENGINE_SUM_UY          = 6'd19;
    localparam [5:0] ENGINE_SUM_UU          = 6'd20;
    localparam [5:0] ENGINE_SUMS            = 6'd21;
    localparam [5:0] ENGINE_SUMS_HIGH       = 6'd22;
    localparam [5:0] ENGINE_NEXT            = 6'd23;
    localparam [5:0] ENGINE_DEN_FIRST       = 6'd24;
    localparam [5:0] ENGINE_DEN_SECOND      = 6'd25;
    localparam [5:0] ENGINE_NUM_FIRST       = 6'd26;
    localparam [5:0] ENGINE_NUM_SECOND      = 6'd27;
    localparam [5:0] ENGINE_SIGN            = 6'd28;
    localparam [5:0] ENGINE_DIV_SLOPE       = 6'd29;
    localparam [5:0] ENGINE_ROUND_SLOPE     = 6'd30;
    localparam [5:0] ENGINE_SCALE           = 6'd31;
    localparam [5:0] ENGINE_DIV_DRIFT       = 6'd32;
    localparam [5:0] ENGINE_ROUND_DRIFT     = 6'd33;
    localparam [5:0] ENGINE_NEGATE          = 6'd34;
    localparam [5:0] ENGINE_APPLY           = 6'd35;
    localparam [5:0] ENGINE_DECIDE          = 6'd36;
    localparam [5:0] ENGINE_PHASE           = 6'd37;

    // Local copies of the configuration
    reg  [31:0] frame_length;
    reg  [31:0] period_length;
    reg  [31:0] frame_upper;
    reg  [31:0] frame_lower;
    reg         frame_upper_carry;
    reg         frame_lower_carry;
    reg  [15:0] deadband;
    reg  [15:0] holdover_limit;
    reg         holdover_zero;
    wire [31:0] frame_half;
    wire        holdover_reached;

    // Local wraps and steering phase
    reg  [3:0]  phase_step;
    reg  [5:0]  spacing_shift;
    reg  [31:0] osc_shift;
    reg  [15:0] steer_low;
    reg  [15:0] steer_high;
    reg         steer_pending;
    reg  [15:0] steer_minus_low;
    reg         steer_minus_borrow;
    reg  [15:0] steer_plus_low;
    // A remainder candidate fits in 30 bits, so the top bits of its upper half only carry the sign.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [15:0] steer_minus_high;
    reg  [15:0] steer_plus_high;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         steer_plus_carry;
    reg  [29:0] steer_remainder;
    reg  [31:0] steer_cycles;
    reg         steer_cycles_carry;
    reg         steer_up;
    reg         steer_down;
    reg         strobe_wrap;
    reg  [31:0] strobe_time;
    reg  [4:0]  strobe_phase;
    reg         strobe_borrow;
    reg  [31:0] strobe_wrap_time;
    reg         wrap_event;
    reg         wrap_seen;
    reg  [31:0] wrap_time;
    reg  [15:0] wrap_count;
    reg  [23:0] osc_applied;
    reg  [23:0] osc_sent;
    reg         apply_pending;
    reg  [15:0] quiet_frames;
    wire [31:0] steer_step;
    wire [16:0] steer_low_sum;
    wire [15:0] steer_cycles_step;

    // Steering log, newest segment first
    reg  [3:0]  log_valid;
    reg  [3:0]  log_open;
    reg  [31:0] log_start [0:3];
    reg  [31:0] log_time [0:3];
    reg  [31:0] log_cycles [0:3];
    reg  [29:0] log_rest [0:3];
    reg  [23:0] log_osc [0:3];

    // Record intake pipeline
    reg  [4:0]  intake_valid;
    reg  [31:0] intake_peak;
    reg         intake_late;
    wire [31:0] intake_back;
    wire [31:0] intake_ahead;
    reg  [31:0] intake_placed;
    reg         intake_placed_borrow;
    reg  [2:0]  intake_index;
    reg         intake_accepted;
    reg         intake_half_frame;
    reg         intake_hf_known;
    reg         intake_rate;
    reg  [15:0] intake_quality;
    reg  [7:0]  intake_burst;
    reg  [31:0] intake_measured;
    reg         intake_measured_borrow;
    reg  [2:0]  select_step;
    reg  [3:0]  select_borrow;
    reg  [3:0]  select_after;
    reg         intake_found;
    reg  [1:0]  select_index;
    reg         select_found;
    wire [3:0]  select_sign;
    reg  [31:0] intake_cycles;
    reg  [29:0] intake_rest;
    reg  [23:0] intake_osc;
    reg  [15:0] intake_reference_high;
    reg  [31:0] intake_delta;
    reg         intake_delta_borrow;
    reg  [1:0]  intake_pattern;
    reg  [5:0]  intake_symbol;
    reg  [13:0] intake_symbol_span;
    reg  [4:0]  intake_prefix_extra;
    reg  [14:0] intake_span;
    reg  [31:0] intake_boundary;
    reg         intake_borrow;
    wire [19:0] intake_offset;
    wire        intake_store;

    // Phase unit
    reg         phase_busy;
    reg  [1:0]  phase_stage;
    reg  [4:0]  phase_bit;
    reg  [2:0]  phase_slot;
    reg  [31:0] phase_quotient_minus;
    reg  [15:0] phase_low;
    reg  [15:0] phase_high;
    reg  [1:0]  phase_carry;
    reg         phase_below_zero;
    reg         phase_sum_carry;
    reg         phase_negate;
    reg  [31:0] phase_addend;
    wire        phase_up;
    wire        phase_down;
    wire        phase_carry_in;
    wire [31:0] phase_constant;
    wire [17:0] phase_low_sum;
    wire [15:0] phase_high_sum;
    wire [31:0] phase_quotient;
    wire [15:0] phase_result_high;
    wire        phase_write;

    // Record slots
    reg  [7:0]  slot_valid;
    reg  [7:0]  slot_resolved;
    reg  [7:0]  slot_half_frame;
    reg  [31:0] slot_boundary [0:7];
    reg  [31:0] slot_phase [0:7];
    reg  [15:0] slot_quality [0:7];
    reg  [7:0]  slot_burst [0:7];
    reg  [7:0]  window_seen;
    reg         timeout_check;
    reg  [7:0]  timeout_mask;
    reg  [2:0]  free_slot;
    reg         free_found;
    reg  [2:0]  ready_slot;
    reg         ready_found;
    reg  [3:0]  discard_total;
    reg  [3:0]  discard_count;
    wire        intake_drop;
    wire [7:0]  timeout_clear;
    wire        engine_take;

    // Engine
    reg  [5:0]  engine_state;
    reg         operation_started;
    reg  [31:0] record_boundary;
    reg  [31:0] record_phase;
    reg         record_phase_wait;
    reg  [15:0] record_quality;
    reg         record_half_frame;
    reg  [15:0] record_frame;
    reg  [31:0] record_error;
    reg  [31:0] record_error_magnitude;
    reg  [15:0] record_wrap_high;
    reg  [15:0] record_position_low;
    reg  [15:0] record_frame_number;
    reg         record_borrow;
    reg         magnitude_carry;
    reg         magnitude_low_above;
    reg         magnitude_low_below;
    reg         magnitude_above_deadband;
    reg         magnitude_below_upper;
    reg  [3:0]  reduce_steps;
    reg  [4:0]  reduce_frames;
    reg         reduce_high;
    reg         reduce_low;
    reg         upper_borrow;
    reg         lower_borrow;
    reg         error_actionable;
    wire [31:0] half_operand;
    wire [31:0] reduce_operand;

    // History memory
    reg         history_enable;
    reg         history_write;
    reg  [7:0]  history_address;
    reg  [63:0] history_write_data;
    // The quality field is stored with each record but the fit does not weight by it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] history_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [47:0] history_read_register;
    reg  [47:0] history_record;
    reg  [7:0]  write_pointer;
    reg  [8:0]  record_count;

    // Fit
    reg  [8:0]  fit_index;
    reg  [31:0] reference_position;
    reg  [15:0] reference_frame;
    reg  [15:0] fit_u;
    reg  [31:0] fit_position_delta;
    reg         fit_borrow;
    reg  [23:0] fit_y;
    reg  [8:0]  fit_count;
    reg  [19:0] sum_u;
    reg  [27:0] sum_uu;
    reg  [31:0] sum_y;
    reg  [41:0] sum_uy;
    reg         sum_u_carry;
    reg         sum_y_carry;
    // N <= 256, -1023 <= u <= 0 and |y| <= 2^23 bound D below 2^36 and |M| below 2^50
    reg  [35:0] fit_denominator;
    reg  [50:0] fit_numerator;
    reg         numerator_flipped;
    reg  [33:0] slope_magnitude;
    reg  [43:0] scaled_slope;
    reg  [22:0] drift_magnitude;
    reg  [11:0] drift_negative_low;
    reg         drift_negative_carry;
    reg  [23:0] drift_ppb;
    reg  [23:0] osc_corr;
    wire [11:0] drift_negative_high;

    // Arithmetic units
    reg         mac_start;
    reg         mac_negate;
    reg  [55:0] mac_addend;
    reg  [41:0] mac_a;
    reg  [21:0] mac_b;
    wire        mac_done;
    wire [55:0] mac_result;
    reg         divider_start;
    reg  [71:0] divider_dividend;
    reg  [35:0] divider_divisor;
    wire        divider_done;
    wire [34:0] divider_quotient;
    wire        divider_overflow;

    // Correction control
    reg  [1:0]  corr_phase;
    reg  [1:0]  settle_wraps;
    wire        corr_pending;

    integer     search;
    integer     count_slot;
    integer     slot;
    integer     entry;
    integer     search_entry;
    integer     select_entry;

    assign corr_pending    = (corr_phase != CORR_IDLE);

    // The request registers hold until the next request, which waits for the report to leave
    assign corr_report_osc   = corr_osc;
    assign corr_report_frame = corr_frame;
    assign status_drift    = {{8{drift_ppb[23]}}, drift_ppb};
    assign status_osc_corr = {{8{osc_corr[23]}}, osc_corr};

    // Configuration, registered here and split into halves
    assign frame_half = {1'b0, frame_length[31:1]};

    always @(posedge clk) begin
        frame_length                          <= frame_cycles;
        period_length                         <= ssb_period;
        {frame_upper_carry, frame_upper[15:0]} <= {1'b0, frame_half[15:0]} + {16'd0, frame_length[0]};
        frame_upper[31:16]                    <= frame_half[31:16] + {15'd0, frame_upper_carry};
        {frame_lower_carry, frame_lower[15:0]} <= {1'b0, ~frame_half[15:0]} + 17'd1;
        frame_lower[31:16]                    <= ~frame_half[31:16] + {15'd0, frame_lower_carry};
        deadband                              <= corr_deadband;
        holdover_limit                        <= holdover_frames - 16'd1;
        holdover_zero                         <= (holdover_frames == 16'd0);
    end

    // Same as quiet_frames + 1 >= HOLDOVER_FRAMES in 16 bits
    assign holdover_reached = holdover_zero || (quiet_frames != 16'hFFFF && quiet_frames >= holdover_limit);

    // Steering phase, one step sequence per pass sample.
    // The sum R + c * spacing is built in two halves whose carry is registered,
    // and the pending carry is added in step 7.
    assign steer_step        = spacing_shift[0] ? osc_shift : 32'd0;
    assign steer_low_sum     = {1'b0, steer_low} + {1'b0, steer_step[15:0]};
    assign steer_cycles_step = steer_down ? 16'hFFFF : {15'd0, steer_up};

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_step      <= 4'd0;
            steer_remainder <= 30'd0;
            steer_cycles    <= 32'd0;
            steer_up        <= 1'b0;
            steer_down      <= 1'b0;
            wrap_event      <= 1'b0;
            strobe_wrap     <= 1'b0;
        end else begin
            wrap_event <= 1'b0;
            if (pass_strobe) begin
                phase_step    <= 4'd1;
                spacing_shift <= pass_spacing;
                osc_shift     <= {{8{osc_applied[23]}}, osc_applied};
                steer_low     <= steer_remainder[15:0];
                steer_high    <= {2'b00, steer_remainder[29:16]};
                steer_pending <= 1'b0;
                strobe_wrap   <= pass_frame_start;
                strobe_time   <= pass_time;
                strobe_phase  <= pass_wrap_phase;
            end else if (phase_step != 4'd0) begin
                phase_step <= phase_step + 4'd1;

                // Product c * spacing, one spacing bit per step
                if (phase_step <= 4'd6) begin
                    steer_low     <= steer_low_sum[15:0];
                    steer_pending <= steer_low_sum[16];
                    steer_high    <= steer_high + steer_step[31:16] + {15'd0, steer_pending};
                    spacing_shift <= {1'b0, spacing_shift[5:1]};
                    osc_shift     <= {osc_shift[30:0], 1'b0};
                end

                // Wrap time
                if (phase_step == 4'd1) begin
                    {strobe_borrow, strobe_wrap_time[15:0]} <= {1'b0, strobe_time[15:0]} - {12'd0, strobe_phase};
                end
                if (phase_step == 4'd2) begin
                    strobe_wrap_time[31:16] <= strobe_time[31:16] - {15'd0, strobe_borrow};
                end

                // Candidates R + c * spacing -/+ 10^9
                if (phase_step == 4'd7) begin
                    steer_high    <= steer_high + {15'd0, steer_pending};
                    steer_pending <= 1'b0;
                    {steer_minus_borrow, steer_minus_low} <= {1'b0, steer_low} - {1'b0, ONE_BILLION[15:0]};
                    {steer_plus_carry, steer_plus_low}    <= {1'b0, steer_low} + {1'b0, ONE_BILLION[15:0]};
                end
                if (phase_step == 4'd8) begin
                    steer_minus_high <= steer_high - ONE_BILLION[31:16] - {15'd0, steer_minus_borrow};
                    steer_plus_high  <= steer_high + ONE_BILLION[31:16] + {15'd0, steer_plus_carry};
                end

                // Carry into the integer part
                if (phase_step == 4'd9) begin
                    if (!steer_minus_high[15]) begin
                        steer_remainder <= {steer_minus_high[13:0], steer_minus_low};
                        steer_up        <= 1'b1;
                        steer_down      <= 1'b0;
                    end else if (steer_high[15]) begin
                        steer_remainder <= {steer_plus_high[13:0], steer_plus_low};
                        steer_up        <= 1'b0;
                        steer_down      <= 1'b1;
                    end else begin
                        steer_remainder <= {steer_high[13:0], steer_low};
                        steer_up        <= 1'b0;
                        steer_down      <= 1'b0;
                    end
                end
                if (phase_step == 4'd10) begin
                    {steer_cycles_carry, steer_cycles[15:0]} <= {1'b0, steer_cycles[15:0]} +
                                                                {1'b0, steer_cycles_step};
                end
                if (phase_step == 4'd11) begin
                    steer_cycles[31:16] <= steer_cycles[31:16] + {16{steer_down}} + {15'd0, steer_cycles_carry};
                    wrap_event          <= strobe_wrap;
                    phase_step          <= 4'd0;
                end
            end
        end
    end

    // Local wraps
    always @(posedge clk) begin
        if (!rst_n) begin
            wrap_seen     <= 1'b0;
            wrap_time     <= 32'd0;
            wrap_count    <= 16'd0;
            osc_applied   <= 24'd0;
        end else if (wrap_event) begin
            wrap_seen  <= 1'b1;
            wrap_time  <= strobe_wrap_time;
            wrap_count <= wrap_count + 16'd1;
            if (apply_pending) begin
                osc_applied <= osc_sent;
            end
        end
    end

    // Steering log. Every wrap takes the newest segment's reference again, so that the distance from a
    // reference to a measured peak stays within a few frames. A wrap that applies a correction starts a new
    // segment and drops the oldest. The segment after reset has no start and reaches back to the release.
    always @(posedge clk) begin
        if (!rst_n) begin
            log_valid     <= 4'b0001;
            log_open      <= 4'b0001;
            log_time[0]   <= 32'd0;
            log_cycles[0] <= 32'd0;
            log_rest[0]   <= 30'd0;
            log_osc[0]    <= 24'd0;
        end else if (wrap_event) begin
            if (apply_pending) begin
                log_valid <= {log_valid[2:0], 1'b1};
                log_open  <= {log_open[2:0], 1'b0};
                for (entry = 3; entry > 0; entry = entry - 1) begin
                    log_start[entry]  <= log_start[entry - 1];
                    log_time[entry]   <= log_time[entry - 1];
                    log_cycles[entry] <= log_cycles[entry - 1];
                    log_rest[entry]   <= log_rest[entry - 1];
                    log_osc[entry]    <= log_osc[entry - 1];
                end
                log_start[0] <= strobe_time;
                log_osc[0]   <= osc_sent;
            end
            log_time[0]   <= strobe_time;
            log_cycles[0] <= steer_cycles;
            log_rest[0]   <= steer_remainder;
        end
    end

    // Record intake
    always @(posedge clk) begin
        if (!rst_n) begin
            intake_valid <= 5'd0;
        end else begin
            intake_valid <= {intake_valid[3:0], ssb_valid};
        end
    end

    assign intake_offset = intake_rate ? {intake_span, 5'd0} : {1'b0, intake_span, 4'd0};
    assign intake_back   = intake_late ? {period_length[30:0], 1'b0} : period_length;
    assign intake_ahead  = intake_late ? period_length : 32'd0;

    always @(posedge clk) begin
        if (ssb_valid) begin
            intake_peak       <= ssb_peak_time;
            intake_index      <= ssb_index[2:0];
            intake_accepted   <= ssb_stored && (ssb_index[5:3] == 3'd0);
            intake_half_frame <= ssb_half_frame;
            intake_hf_known   <= ssb_hf_known;
            intake_rate       <= ssb_rate;
            intake_quality    <= ssb_quality;
            intake_burst      <= ssb_burst;
            intake_late       <= ssb_late;
            intake_pattern    <= pattern;
        end

        // Measured peak, one SSB period before the predicted one, or two for a capture two periods ahead
        if (intake_valid[0]) begin
            {intake_measured_borrow, intake_measured[15:0]} <= {1'b0, intake_peak[15:0]} -
                                                               {1'b0, intake_back[15:0]};
        end
        if (intake_valid[1]) begin
            intake_measured[31:16] <= intake_peak[31:16] - intake_back[31:16] -
                                      {15'd0, intake_measured_borrow};
        end

        // Every record is placed one SSB period after its measured peak, also a capture two periods ahead, so that
        // the history holds all records on one scale
        if (intake_valid[0]) begin
            {intake_placed_borrow, intake_placed[15:0]} <= {1'b0, intake_peak[15:0]} - {1'b0, intake_ahead[15:0]};
        end
        if (intake_valid[1]) begin
            intake_placed[31:16] <= intake_peak[31:16] - intake_ahead[31:16] - {15'd0, intake_placed_borrow};
        end

        // First symbol of the SSB
        if (intake_valid[0]) begin
            if (intake_pattern == 2'd1) begin
                case (intake_index)
                    3'd0: intake_symbol <= 6'd4;
                    3'd1: intake_symbol <= 6'd8;
                    3'd2: intake_symbol <= 6'd16;
                    3'd3: intake_symbol <= 6'd20;
                    3'd4: intake_symbol <= 6'd32;
                    3'd5: intake_symbol <= 6'd36;
                    3'd6: intake_symbol <= 6'd44;
                    default: intake_symbol <= 6'd48;
                endcase
            end else begin
                case (intake_index)
                    3'd0: intake_symbol <= 6'd2;
                    3'd1: intake_symbol <= 6'd8;
                    3'd2: intake_symbol <= 6'd16;
                    3'd3: intake_symbol <= 6'd22;
                    3'd4: intake_symbol <= 6'd30;
                    3'd5: intake_symbol <= 6'd36;
                    3'd6: intake_symbol <= 6'd44;
                    default: intake_symbol <= 6'd50;
                endcase
            end
        end

        // Symbol start, long cyclic prefixes counted separately
        if (intake_valid[1]) begin
            intake_symbol_span <= {intake_symbol, 8'd0} + {4'd0, intake_symbol, 4'd0} + {7'd0, intake_symbol, 1'b0};
            if (intake_rate) begin
                if (intake_symbol == 6'd0) begin
                    intake_prefix_extra <= 5'd0;
                end else if (intake_symbol <= 6'd7) begin
                    intake_prefix_extra <= 5'd2;
                end else if (intake_symbol <= 6'd14) begin
                    intake_prefix_extra <= 5'd4;
                end else if (intake_symbol <= 6'd21) begin
                    intake_prefix_extra <= 5'd6;
                end else if (intake_symbol <= 6'd28) begin
                    intake_prefix_extra <= 5'd8;
                end else if (intake_symbol <= 6'd35) begin
                    intake_prefix_extra <= 5'd10;
                end else if (intake_symbol <= 6'd42) begin
                    intake_prefix_extra <= 5'd12;
                end else if (intake_symbol <= 6'd49) begin
                    intake_prefix_extra <= 5'd14;
                end else begin
                    intake_prefix_extra <= 5'd16;
                end
            end else begin
                if (intake_symbol == 6'd0) begin
                    intake_prefix_extra <= 5'd0;
                end else if (intake_symbol <= 6'd14) begin
                    intake_prefix_extra <= 5'd4;
                end else if (intake_symbol <= 6'd28) begin
                    intake_prefix_extra <= 5'd8;
                end else if (intake_symbol <= 6'd42) begin
                    intake_prefix_extra <= 5'd12;
                end else begin
                    intake_prefix_extra <= 5'd16;
                end
            end
        end

        // Peak offset in samples: symbol start, cyclic prefix and 127 samples into the PSS
        if (intake_valid[2]) begin
            intake_span <= {1'b0, intake_symbol_span} + {10'd0, intake_prefix_extra} + 15'd145;
        end

        // Donor frame boundary for half-frame 0, in two halves
        if (intake_valid[3]) begin
            {intake_borrow, intake_boundary[15:0]} <= {1'b0, intake_placed[15:0]} - {1'b0, intake_offset[15:0]};
        end
        if (intake_valid[4]) begin
            intake_boundary[31:16] <= intake_placed[31:16] - {12'd0, intake_offset[19:16]} -
                                      {15'd0, intake_borrow};
        end
    end

    // Steering segment of the measured peak: the newest one that starts at or before it. A wrap in the
    // first two steps changes the log under the compare, so the selection starts again.
    always @(posedge clk) begin
        if (!rst_n) begin
            select_step <= 3'd0;
        end else if (intake_valid[1]) begin
            select_step <= 3'd1;
        end else if (wrap_event && (select_step == 3'd1 || select_step == 3'd2)) begin
            select_step <= 3'd1;
        end else if (select_step == 3'd5) begin
            select_step <= 3'd0;
        end else if (select_step != 3'd0) begin
            select_step <= select_step + 3'd1;
        end
    end

    always @(*) begin
        select_index = 2'd0;
        select_found = 1'b0;
        for (search_entry = 3; search_entry >= 0; search_entry = search_entry - 1) begin
            if (select_after[search_entry]) begin
                select_index = search_entry[1:0];
                select_found = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (select_step == 3'd1) begin
            for (select_entry = 0; select_entry < 4; select_entry = select_entry + 1) begin
                select_borrow[select_entry] <= (intake_measured[15:0] < log_start[select_entry][15:0]);
            end
        end
        if (select_step == 3'd2) begin
            for (select_entry = 0; select_entry < 4; select_entry = select_entry + 1) begin
                select_after[select_entry] <= log_valid[select_entry] &&
                                              (log_open[select_entry] || !select_sign[select_entry]);
            end
        end
    end

    // Sign of the measured peak minus each segment's start, from the upper half
    genvar segment;
    generate
        for (segment = 0; segment < 4; segment = segment + 1) begin : start_sign
            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] difference_high = intake_measured[31:16] - log_start[segment][31:16] -
                                          {15'd0, select_borrow[segment]};
            /* verilator lint_on UNUSEDSIGNAL */
            assign select_sign[segment] = difference_high[15];
        end
    endgenerate

    // Phase unit. The phase at the measured peak, P_r + floor((R_r + 5 * 10^8 + c * delta) / 10^9), is built
    // MSB first over the 32 bits of delta, one bit a cycle, as a quotient with digits -1, 0 and 1 and a
    // remainder that stays within +-6 * 10^8. The remainder leaves the carry out of its lower half pending for
    // the next step, and the digit is picked from the top bits of the upper half alone (+-2^28), so no step
    // needs more than a 16-bit add. The thresholds leave room for that carry, the lower half and c. The bits of
    // R_r and of 5 * 10^8 enter at their own weight, through bit 0 of the doubled remainder and the carry
    // input. The quotient shifts into delta's register as delta shifts out, beside a copy that holds the
    // quotient minus one, so a digit of -1 needs no carry. The floor is the quotient, or one less if the
    // remainder ends below 0. The addend c or -c of the next step is registered one step ahead.
    assign phase_up       = !phase_high[15] && phase_high[14:12] != 3'b000;
    assign phase_down     = phase_high[15] && phase_high[14:12] != 3'b111;
    assign phase_constant = phase_up ? ~ONE_BILLION + 32'd1 : phase_down ? ONE_BILLION : 32'd0;
    assign phase_carry_in = phase_negate || HALF_BILLION[phase_bit];
    assign phase_low_sum  = {2'b00, phase_low[14:0], intake_rest[29] && phase_bit < 5'd30} +
                            {2'b00, phase_addend[15:0]} + {2'b00, phase_constant[15:0]} + {17'd0, phase_carry_in};
    assign phase_high_sum = {phase_high[14:0], phase_low[15]} + {13'd0, phase_carry, 1'b0} +
                            phase_addend[31:16] + phase_constant[31:16];

    assign phase_quotient    = phase_below_zero ? phase_quotient_minus : intake_delta;
    assign phase_result_high = intake_cycles[31:16] + phase_quotient[31:16] + {15'd0, phase_sum_carry};
    assign phase_write       = phase_busy && phase_stage == PHASE_SUM_HIGH;

    // Segment of the record, then its phase
    always @(posedge clk) begin
        if (select_step == 3'd3) begin
            intake_found          <= select_found;
            intake_cycles         <= log_cycles[select_index];
            intake_rest           <= log_rest[select_index];
            intake_osc            <= log_osc[select_index];
            intake_reference_high <= log_time[select_index][31:16];
            {intake_delta_borrow, intake_delta[15:0]} <= {1'b0, intake_measured[15:0]} -
                                                         {1'b0, log_time[select_index][15:0]};
        end
        if (select_step == 3'd4) begin
            intake_delta[31:16] <= intake_measured[31:16] - intake_reference_high -
                                   {15'd0, intake_delta_borrow};
        end

        // The sign bit of delta weighs -2^31, so the first step subtracts c
        if (intake_store) begin
            phase_quotient_minus <= intake_delta;
            phase_low            <= 16'd0;
            phase_high           <= 16'd0;
            phase_carry          <= 2'd0;
            phase_negate         <= intake_delta[31];
            phase_addend         <= {32{intake_delta[31]}} & ~{{8{intake_osc[23]}}, intake_osc};
        end else if (phase_busy && phase_stage == PHASE_STEPS) begin
            phase_low    <= phase_low_sum[15:0];
            phase_carry  <= phase_low_sum[17:16];
            phase_high   <= phase_high_sum;
            phase_negate <= 1'b0;
            phase_addend <= {32{intake_delta[30]}} & {{8{intake_osc[23]}}, intake_osc};
            if (phase_bit < 5'd30) begin
                intake_rest <= {intake_rest[28:0], 1'b0};
            end
            if (phase_up) begin
                intake_delta         <= {intake_delta[30:0], 1'b1};
                phase_quotient_minus <= {intake_delta[30:0], 1'b0};
            end else if (phase_down) begin
                intake_delta         <= {phase_quotient_minus[30:0], 1'b1};
                phase_quotient_minus <= {phase_quotient_minus[30:0], 1'b0};
            end else begin
                intake_delta         <= {intake_delta[30:0], 1'b0};
                phase_quotient_minus <= {phase_quotient_minus[30:0], 1'b1};
            end
        end

        // Carry resolved into the upper half, whose sign is the remainder's
        if (phase_busy && phase_stage == PHASE_SIGN) begin
            {phase_below_zero, phase_high} <= {phase_high[15], phase_high} + {15'd0, phase_carry};
        end
        if (phase_busy && phase_stage == PHASE_SUM) begin
            {phase_sum_carry, intake_cycles[15:0]} <= {1'b0, intake_cycles[15:0]} + {1'b0, phase_quotient[15:0]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_busy  <= 1'b0;
            phase_stage <= PHASE_STEPS;
        end else if (intake_store) begin
            phase_busy  <= 1'b1;
            phase_stage <= PHASE_STEPS;
            phase_bit   <= 5'd31;
            phase_slot  <= free_slot;
        end else if (phase_busy) begin
            phase_bit <= phase_bit - 5'd1;
            if (phase_stage != PHASE_STEPS || phase_bit == 5'd0) begin
                phase_stage <= phase_stage + 2'd1;
            end
            if (phase_write) begin
                phase_busy <= 1'b0;
            end
        end
    end

    // Slot selection
    always @(*) begin
        free_found = 1'b0;
        free_slot  = 3'd0;
        ready_found = 1'b0;
        ready_slot  = 3'd0;
        for (search = 7; search >= 0; search = search - 1) begin
            if (!slot_valid[search]) begin
                free_found = 1'b1;
                free_slot  = search[2:0];
            end
            if (slot_valid[search] && slot_resolved[search]) begin
                ready_found = 1'b1;
                ready_slot  = search[2:0];
            end
        end
    end

    assign intake_store  = (select_step == 3'd5) && intake_accepted && intake_found && free_found;
    assign intake_drop   = (select_step == 3'd5) && intake_accepted && intake_found && !free_found;
    assign timeout_clear = timeout_check ? (timeout_mask & slot_valid & ~slot_resolved) : 8'd0;
    assign engine_take   = (engine_state == ENGINE_IDLE) && ready_found;

    always @(*) begin
        discard_total = {3'd0, intake_drop};
        for (count_slot = 0; count_slot < 8; count_slot = count_slot + 1) begin
            discard_total = discard_total + {3'd0, timeout_clear[count_slot]};
        end
    end

    // Slot bookkeeping. Discards are counted one cycle after they happen.
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid         <= 8'd0;
            slot_resolved      <= 8'd0;
            slot_half_frame    <= 8'd0;
            window_seen        <= 8'd0;
            timeout_check      <= 1'b0;
            timeout_mask       <= 8'd0;
            discard_count      <= 4'd0;
            status_hf_discards <= 16'd0;
        end else begin
            window_seen   <= window_number;
            timeout_check <= (window_number != window_seen);
            for (slot = 0; slot < 8; slot = slot + 1) begin
                timeout_mask[slot] <= ((window_number - slot_burst[slot]) > hf_timeout);
            end

            for (slot = 0; slot < 8; slot = slot + 1) begin
                if (hf_write && slot_valid[slot] && !slot_resolved[slot] && slot_burst[slot] == hf_burst) begin
                    slot_resolved[slot]   <= 1'b1;
                    slot_half_frame[slot] <= hf_bit;
                end
                if (timeout_clear[slot]) begin
                    slot_valid[slot] <= 1'b0;
                end
            end

            if (engine_take) begin
                slot_valid[ready_slot] <= 1'b0;
            end

            if (intake_store) begin
                slot_valid[free_slot]      <= 1'b1;
                slot_resolved[free_slot]   <= intake_hf_known;
                slot_half_frame[free_slot] <= intake_half_frame;
            end

            discard_count      <= discard_total;
            status_hf_discards <= status_hf_discards + {12'd0, discard_count};
        end
    end

    always @(posedge clk) begin
        if (intake_store) begin
            slot_boundary[free_slot] <= intake_boundary;
            slot_quality[free_slot]  <= intake_quality;
            slot_burst[free_slot]    <= intake_burst;
        end
        if (phase_write) begin
            slot_phase[phase_slot] <= {phase_result_high, intake_cycles[15:0]};
        end
    end

    // History memory
    sram_256x64 u_history (
        .clk   (clk),
        .ce    (history_enable),
        .we    (history_write),
        .addr  (history_address),
        .wdata (history_write_data),
        .rdata (history_read_data)
    );

    // Arithmetic units
    timing_multiplier #(
        .AW (42),
        .BW (22),
        .PW (56)
    ) u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (mac_start),
        .negate       (mac_negate),
        .addend       (mac_addend),
        .multiplicand (mac_a),
        .multiplier   (mac_b),
        .done         (mac_done),
        .result       (mac_result)
    );

    timing_divider #(
        .DW (72),
        .VW (36),
        .QW (35)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divider_start),
        .dividend (divider_dividend),
        .divisor  (divider_divisor),
        .done     (divider_done),
        .quotient (divider_quotient),
        .overflow (divider_overflow)
    );

    // Operand selection for the multiplier and divider
    always @(*) begin
        mac_negate       = 1'b0;
        mac_addend       = 56'd0;
        mac_a            = 42'd1;
        mac_b            = 22'd1;
        divider_dividend = {fit_numerator[49:0], 22'd0};
        divider_divisor  = fit_denominator;
        case (engine_state)
            ENGINE_RESIDUAL: begin
                mac_negate = 1'b1;
                mac_addend = {{24{fit_position_delta[31]}}, fit_position_delta};
                mac_a      = {10'd0, frame_length};
                mac_b      = {{6{fit_u[15]}}, fit_u};
            end
            ENGINE_SUM_UY: begin
                mac_addend = {{14{sum_uy[41]}}, sum_uy};
                mac_a      = {{18{fit_y[23]}}, fit_y};
                mac_b      = {{6{fit_u[15]}}, fit_u};
            end
            ENGINE_SUM_UU: begin
                mac_addend = {28'd0, sum_uu};
                mac_a      = {{26{fit_u[15]}}, fit_u};
                mac_b      = {{6{fit_u[15]}}, fit_u};
            end
            ENGINE_DEN_FIRST: begin
                mac_a = {14'd0, sum_uu};
                mac_b = {13'd0, fit_count};
            end
            ENGINE_DEN_SECOND: begin
                mac_negate = 1'b1;
                mac_addend = {20'd0, fit_denominator};
                mac_a      = {{22{sum_u[19]}}, sum_u};
                mac_b      = {{2{sum_u[19]}}, sum_u};
            end
            ENGINE_NUM_FIRST: begin
                mac_negate = numerator_flipped;
                mac_a      = sum_uy;
                mac_b      = {13'd0, fit_count};
            end
            ENGINE_NUM_SECOND: begin
                mac_negate = !numerator_flipped;
                mac_addend = {{5{fit_numerator[50]}}, fit_numerator};
                mac_a      = {{10{sum_y[31]}}, sum_y};
                mac_b      = {{2{sum_u[19]}}, sum_u};
            end
            ENGINE_ROUND_SLOPE: begin
                mac_addend = {21'd0, divider_quotient};
            end
            ENGINE_SCALE: begin
                mac_a = {8'd0, slope_magnitude};
                mac_b = FIVE_POW_NINE;
            end
            ENGINE_ROUND_DRIFT: begin
                mac_addend = {21'd0, divider_quotient};
            end
            ENGINE_DIV_DRIFT: begin
                divider_dividend = {28'd0, scaled_slope};
                divider_divisor  = {4'd0, frame_length};
            end
            default: begin
                mac_negate = 1'b0;
            end
        endcase
    end

    // Engine half-width operands
    assign half_operand        = record_half_frame ? frame_half : 32'd0;
    assign reduce_operand      = reduce_high ? ~frame_length : frame_length;
    assign drift_negative_high = ~{1'b0, drift_magnitude[22:12]} + {11'd0, drift_negative_carry};

    // Correction thresholds, two cycles behind the magnitude.
    // The magnitude is written in ENGINE_POSITION_HIGH and read in ENGINE_DECIDE
    // at least six cycles later, so the flags have settled.
    always @(posedge clk) begin
        magnitude_low_above      <= (record_error_magnitude[15:0] > deadband);
        magnitude_low_below      <= (record_error_magnitude[15:0] < frame_upper[15:0]);
        magnitude_above_deadband <= (record_error_magnitude[31:16] != 16'd0) || magnitude_low_above;
        magnitude_below_upper    <= (record_error_magnitude[31:16] < frame_upper[31:16]) ||
                                    (record_error_magnitude[31:16] == frame_upper[31:16] && magnitude_low_below);
    end

    // SRAM read data passes two plain registers before any logic, the first one next to the macro
    always @(posedge clk) begin
        history_read_register <= history_read_data[63:16];
        if (engine_state == ENGINE_FORWARD) begin
            history_record <= history_read_register;
        end
    end

    // Record engine and fit
    always @(posedge clk) begin
        if (!rst_n) begin
            engine_state        <= ENGINE_IDLE;
            operation_started   <= 1'b0;
            mac_start           <= 1'b0;
            divider_start       <= 1'b0;
            history_enable      <= 1'b0;
            history_write       <= 1'b0;
            history_address     <= 8'd0;
            write_pointer       <= 8'd0;
            record_count        <= 9'd0;
            status_record_count <= 9'd0;
            status_frame_error  <= 32'd0;
            drift_ppb           <= 24'd0;
            osc_corr            <= 24'd0;
            loop_state          <= LOOP_SEARCH;
            quiet_frames        <= 16'd0;
            corr_phase          <= CORR_IDLE;
            settle_wraps        <= 2'd0;
            apply_pending       <= 1'b0;
            osc_sent            <= 24'd0;
            corr_request        <= 1'b0;
            corr_frame          <= 32'd0;
            corr_osc            <= 24'd0;
            corr_report_valid   <= 1'b0;
            corr_report_state   <= 2'd0;
            error_actionable    <= 1'b0;
            record_phase_wait   <= 1'b0;
        end else begin
            mac_start      <= 1'b0;
            divider_start  <= 1'b0;
            history_enable <= 1'b0;
            history_write  <= 1'b0;
            corr_request   <= 1'b0;

            if (corr_report_valid && corr_report_ready) begin
                corr_report_valid <= 1'b0;
            end

            // Correction handshake and settling
            case (corr_phase)
                CORR_ISSUED: begin
                    corr_phase <= CORR_WAIT;
                end
                CORR_WAIT: begin
                    if (!corr_busy) begin
                        corr_phase    <= CORR_SETTLE;
                        settle_wraps  <= 2'd2;
                        apply_pending <= 1'b1;
                    end
                end
                CORR_SETTLE: begin
                    if (wrap_event) begin
                        apply_pending <= 1'b0;
                        settle_wraps  <= settle_wraps - 2'd1;
                        if (settle_wraps == 2'd1) begin
                            corr_phase <= CORR_IDLE;
                        end
                    end
                end
                default: begin
                    corr_phase <= CORR_IDLE;
                end
            endcase

            // Holdover watch
            if (wrap_event && quiet_frames != 16'hFFFF) begin
                quiet_frames <= quiet_frames + 16'd1;
            end
            if (wrap_event && loop_state == LOOP_LOCKED && engine_state != ENGINE_STORE && holdover_reached) begin
                loop_state <= LOOP_HOLDOVER;
            end

            case (engine_state)
                ENGINE_IDLE: begin
                    if (ready_found) begin
                        record_boundary   <= slot_boundary[ready_slot];
                        record_phase      <= slot_phase[ready_slot];
                        record_phase_wait <= phase_busy && phase_slot == ready_slot && !phase_write;
                        record_quality    <= slot_quality[ready_slot];
                        record_half_frame <= slot_half_frame[ready_slot];
                        engine_state      <= ENGINE_TIME;
                    end
                end

                // Boundary of the record's half-frame
                ENGINE_TIME: begin
                    {record_borrow, record_boundary[15:0]} <= {1'b0, record_boundary[15:0]} -
                                                              {1'b0, half_operand[15:0]};
                    error_actionable <= !corr_pending;
                    if (wrap_seen) begin
                        engine_state <= ENGINE_TIME_HIGH;
                    end else begin
                        engine_state <= ENGINE_IDLE;
                    end
                end

                ENGINE_TIME_HIGH: begin
                    record_boundary[31:16] <= record_boundary[31:16] - half_operand[31:16] - {15'd0, record_borrow};
                    engine_state           <= ENGINE_DIFFERENCE;
                end

                // Frame error against the latest wrap, whose upper half is held for the next cycle
                ENGINE_DIFFERENCE: begin
                    {record_borrow, record_error[15:0]} <= {1'b0, record_boundary[15:0]} - {1'b0, wrap_time[15:0]};
                    record_wrap_high <= wrap_time[31:16];
                    record_frame     <= wrap_count;
                    reduce_steps     <= 4'd0;
                    reduce_frames    <= 5'd0;
                    engine_state     <= ENGINE_DIFFERENCE_HIGH;
                end

                ENGINE_DIFFERENCE_HIGH: begin
                    record_error[31:16] <= record_boundary[31:16] - record_wrap_high - {15'd0, record_borrow};
                    engine_state        <= ENGINE_RANGE;
                end

                // Range checks as signed compares, low halves first
                ENGINE_RANGE: begin
                    upper_borrow <= (record_error[15:0] < frame_upper[15:0]);
                    lower_borrow <= (record_error[15:0] < frame_lower[15:0]);
                    engine_state <= ENGINE_RANGE_HIGH;
                end

                ENGINE_RANGE_HIGH: begin
                    reduce_high  <= !(($signed(record_error[31:16]) < $signed(frame_upper[31:16])) ||
                                      (record_error[31:16] == frame_upper[31:16] && upper_borrow));
                    reduce_low   <= ($signed(record_error[31:16]) < $signed(frame_lower[31:16])) ||
                                    (record_error[31:16] == frame_lower[31:16] && lower_borrow);
                    engine_state <= ENGINE_STEP;
                end

                ENGINE_STEP: begin
                    if (!reduce_high && !reduce_low) begin
                        engine_state <= ENGINE_PHASE;
                    end else if (reduce_steps == 4'd8) begin
                        engine_state <= ENGINE_IDLE;
                    end else begin
                        {record_borrow, record_error[15:0]} <= {1'b0, record_error[15:0]} +
                                                               {1'b0, reduce_operand[15:0]} + {16'd0, reduce_high};
                        reduce_steps <= reduce_steps + 4'd1;
                        engine_state <= ENGINE_STEP_HIGH;
                        if (reduce_high) begin
                            reduce_frames <= reduce_frames + 5'd1;
                        end else begin
                            reduce_frames <= reduce_frames - 5'd1;
                        end
                    end
                end

                ENGINE_STEP_HIGH: begin
                    record_error[31:16] <= record_error[31:16] + reduce_operand[31:16] + {15'd0, record_borrow};
                    engine_state        <= ENGINE_RANGE;
                end

                // The phase of a record taken in just before may still be on its way
                ENGINE_PHASE: begin
                    if (!record_phase_wait) begin
                        engine_state <= ENGINE_POSITION;
                    end
                end

                // Position x = T - phase
                ENGINE_POSITION: begin
                    {record_borrow, record_position_low} <= {1'b0, record_boundary[15:0]} -
                                                            {1'b0, record_phase[15:0]};
                    record_frame_number <= record_frame + {{11{reduce_frames[4]}}, reduce_frames};
                    if (record_error[31]) begin
                        {magnitude_carry, record_error_magnitude[15:0]} <= {1'b0, ~record_error[15:0]} + 17'd1;
                    end else begin
                        {magnitude_carry, record_error_magnitude[15:0]} <= {1'b0, record_error[15:0]};
                    end
                    status_frame_error <= record_error;
                    engine_state       <= ENGINE_POSITION_HIGH;
                end

                ENGINE_POSITION_HIGH: begin
                    history_enable     <= 1'b1;
                    history_write      <= 1'b1;
                    history_address    <= write_pointer;
                    history_write_data <= {record_boundary[31:16] - record_phase[31:16] - {15'd0, record_borrow},
                                           record_position_low, record_frame_number, record_quality};
                    if (record_error[31]) begin
                        record_error_magnitude[31:16] <= ~record_error[31:16] + {15'd0, magnitude_carry};
                    end else begin
                        record_error_magnitude[31:16] <= record_error[31:16];
                    end
                    engine_state <= ENGINE_STORE;
                end

                ENGINE_STORE: begin
                    write_pointer       <= write_pointer + 8'd1;
                    if (!record_count[8]) begin
                        record_count        <= record_count + 9'd1;
                        status_record_count <= record_count + 9'd1;
                    end
                    quiet_frames <= 16'd0;
                    if (loop_state == LOOP_HOLDOVER) begin
                        loop_state <= LOOP_LOCKED;
                    end
                    fit_index    <= 9'd0;
                    fit_count    <= 9'd0;
                    sum_u        <= 20'd0;
                    sum_uu       <= 28'd0;
                    sum_y        <= 32'd0;
                    sum_uy       <= 42'd0;
                    engine_state <= ENGINE_READ;
                end

                // Pass over the history, newest record first
                ENGINE_READ: begin
                    history_enable  <= 1'b1;
                    history_address <= write_pointer - 8'd1 - fit_index[7:0];
                    engine_state    <= ENGINE_READ_WAIT;
                end

                ENGINE_READ_WAIT: begin
                    engine_state <= ENGINE_CAPTURE;
                end

                ENGINE_CAPTURE: begin
                    engine_state <= ENGINE_FORWARD;
                end

                ENGINE_FORWARD: begin
                    engine_state <= ENGINE_OFFSET;
                end

                ENGINE_OFFSET: begin
                    if (fit_index == 9'd0) begin
                        reference_position       <= history_record[47:16];
                        reference_frame          <= history_record[15:0];
                        fit_u                    <= 16'd0;
                        fit_position_delta[15:0] <= 16'd0;
                        fit_borrow               <= 1'b0;
                    end else begin
                        fit_u <= history_record[15:0] - reference_frame;
                        {fit_borrow, fit_position_delta[15:0]} <= {1'b0, history_record[31:16]} -
                                                                  {1'b0, reference_position[15:0]};
                    end
                    engine_state <= ENGINE_OFFSET_HIGH;
                end

                // The newest record is its own reference, so its upper half is zero here too
                ENGINE_OFFSET_HIGH: begin
                    fit_position_delta[31:16] <= history_record[47:32] - reference_position[31:16] -
                                                 {15'd0, fit_borrow};
                    if (fit_u == 16'd0 || (fit_u[15:10] == 6'b111111 && fit_u[9:0] != 10'd0)) begin
                        engine_state <= ENGINE_RESIDUAL;
                    end else begin
                        engine_state <= ENGINE_NEXT;
                    end
                end

                ENGINE_RESIDUAL: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        fit_y             <= mac_result[23:0];
                        if (mac_result[31:23] == 9'd0 || mac_result[31:23] == 9'h1FF) begin
                            engine_state <= ENGINE_SUM_UY;
                        end else begin
                            engine_state <= ENGINE_NEXT;
                        end
                    end
                end

                ENGINE_SUM_UY: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        sum_uy            <= mac_result[41:0];
                        engine_state      <= ENGINE_SUM_UU;
                    end
                end

                ENGINE_SUM_UU: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        sum_uu            <= mac_result[27:0];
                        engine_state      <= ENGINE_SUMS;
                    end
                end

                ENGINE_SUMS: begin
                    {sum_u_carry, sum_u[9:0]}  <= {1'b0, sum_u[9:0]} + {1'b0, fit_u[9:0]};
                    {sum_y_carry, sum_y[15:0]} <= {1'b0, sum_y[15:0]} + {1'b0, fit_y[15:0]};
                    fit_count    <= fit_count + 9'd1;
                    engine_state <= ENGINE_SUMS_HIGH;
                end

                ENGINE_SUMS_HIGH: begin
                    sum_u[19:10] <= sum_u[19:10] + {{4{fit_u[15]}}, fit_u[15:10]} + {9'd0, sum_u_carry};
                    sum_y[31:16] <= sum_y[31:16] + {{8{fit_y[23]}}, fit_y[23:16]} + {15'd0, sum_y_carry};
                    engine_state <= ENGINE_NEXT;
                end

                ENGINE_NEXT: begin
                    fit_index <= fit_index + 9'd1;
                    if (fit_index + 9'd1 == record_count) begin
                        numerator_flipped <= 1'b0;
                        if (fit_count < 9'd4) begin
                            engine_state <= ENGINE_DECIDE;
                        end else begin
                            engine_state <= ENGINE_DEN_FIRST;
                        end
                    end else begin
                        engine_state <= ENGINE_READ;
                    end
                end

                // Normal equations
                ENGINE_DEN_FIRST: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        fit_denominator   <= mac_result[35:0];
                        engine_state      <= ENGINE_DEN_SECOND;
                    end
                end

                ENGINE_DEN_SECOND: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        fit_denominator   <= mac_result[35:0];
                        if (mac_result == 56'd0) begin
                            engine_state <= ENGINE_DECIDE;
                        end else begin
                            engine_state <= ENGINE_NUM_FIRST;
                        end
                    end
                end

                ENGINE_NUM_FIRST: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        fit_numerator     <= mac_result[50:0];
                        engine_state      <= ENGINE_NUM_SECOND;
                    end
                end

                ENGINE_NUM_SECOND: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        fit_numerator     <= mac_result[50:0];
                        engine_state      <= ENGINE_SIGN;
                    end
                end

                // A negative numerator is formed again with the signs swapped
                // rather than negated, which would need a full-width adder.
                ENGINE_SIGN: begin
                    if (fit_numerator[50]) begin
                        numerator_flipped <= 1'b1;
                        engine_state      <= ENGINE_NUM_FIRST;
                    end else begin
                        engine_state <= ENGINE_DIV_SLOPE;
                    end
                end

                ENGINE_DIV_SLOPE: begin
                    if (!operation_started) begin
                        divider_start     <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (divider_done) begin
                        operation_started <= 1'b0;
                        engine_state      <= ENGINE_ROUND_SLOPE;
                    end
                end

                ENGINE_ROUND_SLOPE: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        if (divider_overflow || mac_result[35]) begin
                            slope_magnitude <= 34'h3_FFFF_FFFF;
                        end else begin
                            slope_magnitude <= mac_result[34:1];
                        end
                        engine_state <= ENGINE_SCALE;
                    end
                end

                ENGINE_SCALE: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        scaled_slope      <= mac_result[54:11];
                        engine_state      <= ENGINE_DIV_DRIFT;
                    end
                end

                ENGINE_DIV_DRIFT: begin
                    if (!operation_started) begin
                        divider_start     <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (divider_done) begin
                        operation_started <= 1'b0;
                        engine_state      <= ENGINE_ROUND_DRIFT;
                    end
                end

                ENGINE_ROUND_DRIFT: begin
                    if (!operation_started) begin
                        mac_start         <= 1'b1;
                        operation_started <= 1'b1;
                    end else if (mac_done) begin
                        operation_started <= 1'b0;
                        if (divider_overflow || mac_result[35:24] != 12'd0) begin
                            drift_magnitude <= 23'h7F_FFFF;
                        end else begin
                            drift_magnitude <= mac_result[23:1];
                        end
                        engine_state <= ENGINE_NEGATE;
                    end
                end

                // Negated drift in two halves
                ENGINE_NEGATE: begin
                    {drift_negative_carry, drift_negative_low} <= {1'b0, ~drift_magnitude[11:0]} + 13'd1;
                    engine_state <= ENGINE_APPLY;
                end

                ENGINE_APPLY: begin
                    if (numerator_flipped) begin
                        drift_ppb <= {drift_negative_high, drift_negative_low};
                        osc_corr  <= {1'b0, drift_magnitude};
                    end else begin
                        drift_ppb <= {1'b0, drift_magnitude};
                        osc_corr  <= {drift_negative_high, drift_negative_low};
                    end
                    if (loop_state == LOOP_SEARCH) begin
                        loop_state <= LOOP_LOCKED;
                    end
                    engine_state <= ENGINE_DECIDE;
                end

                // Frame correction request
                ENGINE_DECIDE: begin
                    if (error_actionable && !corr_pending && corr_enable && loop_state != LOOP_HOLDOVER &&
                        !corr_report_valid && magnitude_above_deadband && magnitude_below_upper) begin
                        corr_request      <= 1'b1;
                        corr_frame        <= record_error;
                        corr_osc          <= osc_corr;
                        osc_sent          <= osc_corr;
                        corr_phase        <= CORR_ISSUED;
                        corr_report_valid <= 1'b1;
                        corr_report_state <= loop_state;
                    end
                    engine_state <= ENGINE_IDLE;
                end

                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase

            // Phase that the unit finishes for the record in hand
            if (phase_write && (engine_take ? (phase_slot == ready_slot) : record_phase_wait)) begin
                record_phase      <= {phase_result_high, intake_cycles[15:0]};
                record_phase_wait <= 1'b0;
            end
        end
    end

endmodule
