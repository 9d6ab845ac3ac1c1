// SSB FFT and cell detection
// For each captured window we derotate a symbol by the correlator's coarse offset, run a 256-point radix-2
// FFT in place in the working store and keep the SSS or PBCH DMRS bins at 8 bits in the bins store. Symbol 2
// is transformed first for the SSS search over 336 NID1, then symbols 1 to 3 for the DMRS search over eight
// i_bar, since the DMRS positions depend on the cell. The result goes to the timing loop and the report
// stream, and for Lmax 8 the symbols are transformed again to stream the PBCH bins.
module ssb_fft #(
    parameter FREQ_OFFSETS = 5
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  lmax,
    input  wire [1:0]  ratio_shift,

    input  wire        capture_done,
    input  wire        capture_buffer,
    input  wire [1:0]  capture_nid2,
    input  wire [2:0]  capture_freq,
    input  wire        capture_rate,
    input  wire [31:0] capture_peak_time,
    input  wire [31:0] capture_power,
    input  wire [7:0]  capture_burst,
    input  wire        capture_late,

    output reg         cap_rd_en,
    output reg         cap_rd_buffer,
    output reg  [10:0] cap_rd_addr,
    input  wire [63:0] cap_rd_data,
    output reg  [1:0]  fft_release,

    output reg         result_valid,
    output reg         ssb_valid,
    input  wire        ssb_ready,
    output reg  [1:0]  ssb_nid2,
    output reg  [8:0]  ssb_nid1,
    output reg  [5:0]  ssb_index,
    output reg         ssb_half_frame,
    output reg         ssb_hf_known,
    output reg  [2:0]  ssb_freq,
    output reg         ssb_rate,
    output reg  [31:0] ssb_peak_time,
    output reg  [31:0] ssb_power,
    output reg  [15:0] ssb_quality,
    output reg         ssb_stored,
    output reg  [7:0]  ssb_burst,
    output reg         ssb_late,

    output reg         pbch_valid,
    input  wire        pbch_ready,
    output reg  [63:0] pbch_data,
    output reg         pbch_last
);

    // Derotation step per sample at 7.68 Msps in units of 2^-20 cycle, doubled at 3.84 Msps
    function integer rotation_step;
        input integer offset_hz;
        integer magnitude;
        begin
            magnitude = ((offset_hz < 0 ? -offset_hz : offset_hz) * 512 + 1875) / 3750;
            rotation_step = (offset_hz < 0) ? -magnitude : magnitude;
        end
    endfunction

    localparam integer OFFSET_SPACING_HZ = 30000 / (FREQ_OFFSETS - 1);
    localparam integer STEP0_VALUE = rotation_step(-15000);
    localparam integer STEP1_VALUE = rotation_step(-15000 + OFFSET_SPACING_HZ);
    localparam integer STEP2_VALUE = rotation_step(-15000 + 2 * OFFSET_SPACING_HZ);
    localparam integer STEP3_VALUE = rotation_step(-15000 + 3 * OFFSET_SPACING_HZ);
    localparam integer STEP4_VALUE = rotation_step(-15000 + 4 * OFFSET_SPACING_HZ);
    localparam integer STEP5_VALUE = rotation_step(-15000 + 5 * OFFSET_SPACING_HZ);
    localparam integer STEP6_VALUE = rotation_step(-15000 + 6 * OFFSET_SPACING_HZ);
    localparam [19:0] STEP0 = STEP0_VALUE[19:0];
    localparam [19:0] STEP1 = STEP1_VALUE[19:0];
    localparam [19:0] STEP2 = STEP2_VALUE[19:0];
    localparam [19:0] STEP3 = STEP3_VALUE[19:0];
    localparam [19:0] STEP4 = STEP4_VALUE[19:0];
    localparam [19:0] STEP5 = STEP5_VALUE[19:0];
    localparam [19:0] STEP6 = STEP6_VALUE[19:0];

    localparam [3:0] STATE_IDLE       = 4'd0;
    localparam [3:0] STATE_SETUP      = 4'd1;
    localparam [3:0] STATE_NEXT       = 4'd2;
    localparam [3:0] STATE_SYMBOL     = 4'd3;
    localparam [3:0] STATE_DEROTATE   = 4'd4;
    localparam [3:0] STATE_STAGE      = 4'd5;
    localparam [3:0] STATE_EXTRACT    = 4'd6;
    localparam [3:0] STATE_SSS_LOAD   = 4'd7;
    localparam [3:0] STATE_SSS_READ   = 4'd8;
    localparam [3:0] STATE_DMRS_LOAD  = 4'd9;
    localparam [3:0] STATE_DMRS_READ  = 4'd10;
    localparam [3:0] STATE_DETECT_END = 4'd11;
    localparam [3:0] STATE_RESULT     = 4'd12;
    localparam [3:0] STATE_RELEASE    = 4'd13;

    // Task list of one window
    localparam [3:0] TASK_SSS_SYMBOL   = 4'd0;
    localparam [3:0] TASK_SSS_SEARCH   = 4'd1;
    localparam [3:0] TASK_DMRS_SYMBOL1 = 4'd2;
    localparam [3:0] TASK_DMRS_SYMBOL2 = 4'd3;
    localparam [3:0] TASK_DMRS_SYMBOL3 = 4'd4;
    localparam [3:0] TASK_DMRS_SEARCH  = 4'd5;
    localparam [3:0] TASK_RESULT       = 4'd6;
    localparam [3:0] TASK_PBCH_SYMBOL1 = 4'd7;
    localparam [3:0] TASK_PBCH_SYMBOL2 = 4'd8;
    localparam [3:0] TASK_PBCH_SYMBOL3 = 4'd9;
    localparam [3:0] TASK_RELEASE      = 4'd10;

    // Multiplier tag: one-hot kind, one-hot antenna, flag
    localparam [4:0] KIND_DEROTATE  = 5'b00001;
    localparam [4:0] KIND_BUTTERFLY = 5'b00010;
    localparam [4:0] KIND_EXTRACT   = 5'b00100;
    localparam [4:0] KIND_STREAM    = 5'b01000;
    localparam [4:0] KIND_DETECT    = 5'b10000;

    localparam [10:0] DEROTATE_LAST_CYCLE = 11'd1039;
    localparam [10:0] STAGE_LAST_CYCLE    = 11'd523;
    localparam [8:0]  LAST_DEROTATE_ITEM  = 9'd256;
    localparam [8:0]  SSS_HYPOTHESES      = 9'd336;
    localparam [8:0]  DMRS_HYPOTHESES     = 9'd8;
    localparam [8:0]  GOLD_ADVANCES       = 9'd400;
    // An extraction ends four slots after its last issue, when that item has left the multiplier
    localparam [2:0]  DRAIN_SLOTS         = 3'd4;
    localparam [15:0] EXTRACT_SCALE       = 16'd2048;

    // Job queue
    reg  [1:0]   pending;
    reg          older;
    reg          job_buffer;
    reg  [1:0]   nid2_0;
    reg  [1:0]   nid2_1;
    reg  [2:0]   freq_0;
    reg  [2:0]   freq_1;
    reg          rate_0;
    reg          rate_1;
    reg  [31:0]  peak_time_0;
    reg  [31:0]  peak_time_1;
    reg  [31:0]  power_0;
    reg  [31:0]  power_1;
    reg  [7:0]   burst_0;
    reg  [7:0]   burst_1;
    reg          late_0;
    reg          late_1;
    reg          job_lmax8;
    reg  [1:0]   job_ratio_shift;

    wire [1:0]   job_nid2;
    wire [2:0]   job_freq;
    wire         job_rate;
    wire [31:0]  job_peak_time;
    wire [31:0]  job_power;
    wire [7:0]   job_burst;
    wire         job_late;
    wire         start_job;
    wire         pick;

    // Sequencer
    reg  [3:0]   state;
    reg  [3:0]   job_step;
    reg  [10:0]  count;
    reg  [2:0]   stage;
    wire [1:0]   phase;
    wire [8:0]   slot;
    wire         stall;
    reg  [1:0]   symbol;
    reg  [10:0]  symbol_address;
    reg  [2:0]   extract_kind;

    // Derotation phase
    reg  [19:0]  step;
    reg  [19:0]  step274;
    reg  [19:0]  symbol_phase;
    reg  [19:0]  rotation_phase;
    reg  [19:0]  step_selected;

    // Store access
    wire         store_read_b;
    wire         store_read_a;
    wire         store_read;
    wire [7:0]   store_read_address;
    reg          store_read_b_d1;
    reg          store_read_a_d1;
    reg  [3:0]   top_read_delay;
    wire         top_delay_load;
    wire         store_write;
    wire [7:0]   store_write_address;
    wire [127:0] store_write_data;
    wire         store_enable;
    wire [7:0]   store_address;
    wire [127:0] store_read_data;

    // Butterfly addressing
    wire [7:0]   low_mask;
    wire [7:0]   read_item;
    wire [7:0]   read_top;
    wire [7:0]   read_bottom;
    wire [7:0]   twiddle_angle;
    wire [7:0]   write_pair_top;
    wire [7:0]   derotate_address;

    // Operand path
    reg  [127:0] top_word;
    reg  [63:0]  top_delay;
    reg  [127:0] bottom_word;
    reg  [63:0]  sample_word;
    reg  [2:0]   read_enable_delay;
    reg  [7:0]   angle;
    reg          derotating;
    reg  [7:0]   stage_mask;
    reg  [2:0]   stage_shift;
    reg  [15:0]  twiddle_real;
    reg  [15:0]  twiddle_imag;
    wire [15:0]  rom_real;
    wire [15:0]  rom_imag;
    reg          operand_go_d1;
    reg  [1:0]   operand_constant_d1;
    reg  [4:0]   operand_kind_d1;
    reg          operand_active;
    reg          operand_last;
    reg  [1:0]   operand_antenna;
    reg  [4:0]   operand_kind;
    wire         operand_go;
    wire [1:0]   operand_constant;
    wire [4:0]   operand_go_kind;
    reg  [15:0]  operand_real;
    reg  [15:0]  operand_imag;

    // Multiplier
    wire         multiply_valid;
    wire [9:0]   multiply_tag;
    wire [3:0]   feed_antenna_select;
    wire [3:0]   operand_antenna_select;
    wire         multiply_energy;
    wire [15:0]  multiply_data_real;
    wire [15:0]  multiply_data_imag;
    wire [15:0]  multiply_twiddle_real;
    wire [15:0]  multiply_twiddle_imag;
    wire         product_valid;
    wire [9:0]   product_tag;
    // Only the antenna is needed one stage early
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]   stage2_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]   product_kind;
    // The first and last antenna mark the metric boundaries
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   product_antenna;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   stage2_antenna;
    wire         product_flag;
    wire [16:0]  product_real;
    wire [16:0]  product_imag;
    wire [15:0]  sum_real;
    wire [15:0]  sum_imag;
    wire [15:0]  difference_real;
    wire [15:0]  difference_imag;
    wire [28:0]  energy;
    reg  [31:0]  top_slice;

    // Results
    wire [31:0]  transform_result;
    wire         transform_valid;
    reg  [127:0] top_result;
    reg  [127:0] bottom_result;
    reg  [31:0]  bottom_hold;
    reg          write_top_strobe;
    reg          write_bottom_strobe;
    reg          write_top_butterfly;
    wire [7:0]   write_top_address;
    wire [7:0]   write_bottom_address;
    reg  [7:0]   write_item;
    wire [7:0]   saturated_real;
    wire [7:0]   saturated_imag;
    reg  [127:0] bins_word;
    reg          pair_odd;
    reg          bins_write;
    reg  [7:0]   bins_write_address;
    reg          stream_last_item;
    reg          stream_held;
    reg          stream_held_last;
    wire         stream_done;
    wire         stream_free;
    wire [63:0]  stream_word;

    // Extraction
    reg  [7:0]   item;
    reg  [7:0]   subcarrier;
    reg  [1:0]   third;
    reg  [2:0]   drain;
    reg  [7:0]   extract_total;
    reg  [7:0]   extract_jump;
    reg  [7:0]   extract_step;
    wire         extract_issue;
    wire [7:0]   subcarrier_next;

    // Bins store and detection
    wire         bins_read;
    wire [7:0]   bins_read_address;
    wire         bins_enable;
    wire [7:0]   bins_address;
    wire [127:0] bins_read_data;
    reg  [127:0] bins_read_word;
    reg  [1:0]   bins_read_delay;
    reg  [3:0]   chips_d1;
    reg  [3:0]   chips_d2;
    reg  [3:0]   flags_d1;
    reg  [3:0]   flags_d2;
    wire [3:0]   chips;
    wire [3:0]   flags;
    reg          detect_qpsk;
    wire         feed_valid;
    wire [1:0]   feed_antenna;
    wire         feed_flag;
    wire [15:0]  feed_real;
    wire [15:0]  feed_imag;

    // SSS sequences
    reg  [8:0]   hypothesis;
    reg  [3:0]   prepare_steps;
    wire [1:0]   sss_sign;
    wire         sss_initialize;
    wire         sss_step_x0;
    wire         sss_step_x1;
    wire         sss_reset_x1;
    wire         sss_load;
    wire         sss_advance;
    wire [8:0]   hypothesis_next;
    wire         quarter_boundary;

    // DMRS sequences
    reg  [9:0]   cell_id;
    reg  [10:0]  gold_product;
    wire [7:0]   cell_quarter;
    wire [3:0]   ibar_plus_one;
    wire [30:0]  gold_initial;
    wire         gold_load;
    wire         gold_advance;
    wire [3:0]   gold_chips;

    // Metrics
    reg  [14:0]  metric_low;
    reg          metric_carry;
    reg  [13:0]  metric_high;
    reg          metric_done;
    reg  [28:0]  final_metric;
    reg          final_valid;
    reg  [8:0]   compare_index;
    reg          compare_valid;
    reg          compare_first;
    reg          detect_finished;
    reg  [28:0]  compare_metric;
    reg          above_best;
    reg          above_second;
    reg  [28:0]  best_metric;
    reg  [28:0]  second_metric;
    reg  [8:0]   best_index;
    reg  [28:0]  sss_best;
    reg  [28:0]  sss_second;
    reg  [8:0]   nid1;
    wire         metric_restart;
    wire [15:0]  metric_low_next;
    wire [13:0]  metric_high_next;
    // Quality keeps bits 23:8 of the margin
    wire [15:0]  margin_low_next;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [14:0]  margin_low;
    /* verilator lint_on UNUSEDSIGNAL */
    reg          margin_borrow;
    reg  [13:0]  margin_high;
    reg  [31:0]  ratio_second;
    reg          ratio_high_above;
    reg          ratio_high_equal;
    reg          ratio_low_above;
    reg          sss_pass;
    wire         ratio_pass;
    wire [2:0]   ibar;

    // Job queue
    assign job_nid2 = job_buffer ? nid2_1 : nid2_0;
    assign job_freq = job_buffer ? freq_1 : freq_0;
    assign job_rate = job_buffer ? rate_1 : rate_0;
    assign job_peak_time = job_buffer ? peak_time_1 : peak_time_0;
    assign job_power = job_buffer ? power_1 : power_0;
    assign job_burst = job_buffer ? burst_1 : burst_0;
    assign job_late = job_buffer ? late_1 : late_0;
    assign start_job = (state == STATE_IDLE) && (pending != 2'b00);
    assign pick = (pending == 2'b11) ? older : pending[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 2'b00;
            older <= 1'b0;
            job_buffer <= 1'b0;
        end else begin
            if (start_job) begin
                job_buffer <= pick;
            end
            if (capture_done) begin
                older <= pending[!capture_buffer] ? !capture_buffer : capture_buffer;
            end
            if (capture_done && !capture_buffer) begin
                pending[0] <= 1'b1;
            end else if (start_job && !pick) begin
                pending[0] <= 1'b0;
            end
            if (capture_done && capture_buffer) begin
                pending[1] <= 1'b1;
            end else if (start_job && pick) begin
                pending[1] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (capture_done && !capture_buffer) begin
            nid2_0 <= capture_nid2;
            freq_0 <= capture_freq;
            rate_0 <= capture_rate;
            peak_time_0 <= capture_peak_time;
            power_0 <= capture_power;
            burst_0 <= capture_burst;
            late_0 <= capture_late;
        end
        if (capture_done && capture_buffer) begin
            nid2_1 <= capture_nid2;
            freq_1 <= capture_freq;
            rate_1 <= capture_rate;
            peak_time_1 <= capture_peak_time;
            power_1 <= capture_power;
            burst_1 <= capture_burst;
            late_1 <= capture_late;
        end
        if (start_job) begin
            job_lmax8 <= (lmax != 2'd0);
            job_ratio_shift <= ratio_shift;
        end
    end

    // Sequencer
    assign phase = count[1:0];
    assign slot = count[10:2];
    assign stall = pbch_valid && !pbch_ready;

    always @(*) begin
        case (job_freq)
            3'd0: step_selected = STEP0;
            3'd1: step_selected = STEP1;
            3'd2: step_selected = STEP2;
            3'd3: step_selected = STEP3;
            3'd4: step_selected = STEP4;
            3'd5: step_selected = STEP5;
            default: step_selected = STEP6;
        endcase
    end

    assign hypothesis_next = hypothesis + 9'd1;
    assign quarter_boundary = (hypothesis_next == 9'd112) || (hypothesis_next == 9'd224);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            job_step <= TASK_SSS_SYMBOL;
            count <= 11'd0;
            stage <= 3'd0;
            symbol <= 2'd0;
            fft_release <= 2'b00;
            result_valid <= 1'b0;
            ssb_valid <= 1'b0;
        end else begin
            fft_release <= 2'b00;
            result_valid <= 1'b0;
            if (!stall) begin
                count <= count + 11'd1;
            end
            if (ssb_valid && ssb_ready) begin
                ssb_valid <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    if (start_job) begin
                        state <= STATE_SETUP;
                        count <= 11'd0;
                    end
                end
                STATE_SETUP: begin
                    if (count == 11'd3) begin
                        state <= STATE_NEXT;
                        job_step <= TASK_SSS_SYMBOL;
                    end
                end
                STATE_NEXT: begin
                    count <= 11'd0;
                    case (job_step)
                        TASK_SSS_SYMBOL, TASK_DMRS_SYMBOL2, TASK_PBCH_SYMBOL2: begin
                            state <= STATE_SYMBOL;
                            symbol <= 2'd2;
                        end
                        TASK_DMRS_SYMBOL1, TASK_PBCH_SYMBOL1: begin
                            state <= STATE_SYMBOL;
                            symbol <= 2'd1;
                        end
                        TASK_DMRS_SYMBOL3, TASK_PBCH_SYMBOL3: begin
                            state <= STATE_SYMBOL;
                            symbol <= 2'd3;
                        end
                        TASK_SSS_SEARCH: begin
                            state <= STATE_SSS_LOAD;
                        end
                        TASK_DMRS_SEARCH: begin
                            state <= STATE_DMRS_LOAD;
                        end
                        TASK_RESULT: begin
                            state <= STATE_RESULT;
                            result_valid <= 1'b1;
                            ssb_valid <= 1'b1;
                        end
                        default: begin
                            state <= STATE_RELEASE;
                        end
                    endcase
                end
                STATE_SYMBOL: begin
                    if (count == 11'd1) begin
                        state <= STATE_DEROTATE;
                        count <= 11'd0;
                    end
                end
                STATE_DEROTATE: begin
                    if (count == DEROTATE_LAST_CYCLE) begin
                        state <= STATE_STAGE;
                        count <= 11'd0;
                        stage <= 3'd0;
                    end
                end
                STATE_STAGE: begin
                    if (count == STAGE_LAST_CYCLE) begin
                        count <= 11'd0;
                        stage <= stage + 3'd1;
                        if (stage == 3'd7) begin
                            state <= STATE_EXTRACT;
                        end
                    end
                end
                STATE_EXTRACT: begin
                    if ((item == extract_total) && (drain == DRAIN_SLOTS) && !pbch_valid) begin
                        state <= STATE_NEXT;
                        job_step <= job_step + 4'd1;
                    end
                end
                STATE_SSS_LOAD: begin
                    if ((prepare_steps == 4'd0) && (phase == 2'd3)) begin
                        state <= STATE_SSS_READ;
                        count <= 11'd0;
                    end
                end
                STATE_SSS_READ: begin
                    if (count == 11'd63) begin
                        count <= 11'd0;
                        state <= (hypothesis == SSS_HYPOTHESES - 9'd1) ? STATE_DETECT_END : STATE_SSS_LOAD;
                    end
                end
                STATE_DMRS_LOAD: begin
                    if (count == 11'd403) begin
                        state <= STATE_DMRS_READ;
                        count <= 11'd0;
                    end
                end
                STATE_DMRS_READ: begin
                    if (count == 11'd143) begin
                        count <= 11'd0;
                        state <= (hypothesis == DMRS_HYPOTHESES - 9'd1) ? STATE_DETECT_END : STATE_DMRS_LOAD;
                    end
                end
                STATE_DETECT_END: begin
                    if (detect_finished) begin
                        state <= STATE_NEXT;
                        job_step <= job_step + 4'd1;
                    end
                end
                STATE_RESULT: begin
                    if (!ssb_valid || ssb_ready) begin
                        state <= STATE_NEXT;
                        job_step <= job_lmax8 ? TASK_PBCH_SYMBOL1 : TASK_RELEASE;
                    end
                end
                STATE_RELEASE: begin
                    state <= STATE_IDLE;
                    fft_release <= job_buffer ? 2'b10 : 2'b01;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Derotation step and the phase at each symbol's first sample, 8 + 274 * symbol samples into the window
    always @(posedge clk) begin
        if (state == STATE_SETUP) begin
            case (count[1:0])
                2'd0: step <= job_rate ? {step_selected[18:0], 1'b0} : step_selected;
                2'd1: step274 <= {step[11:0], 8'd0} + {step[15:0], 4'd0};
                2'd2: step274 <= step274 + {step[18:0], 1'b0};
                default: ;
            endcase
        end
        if (state == STATE_SYMBOL) begin
            if (count[0] == 1'b0) begin
                symbol_phase <= (symbol[1] ? {step274[18:0], 1'b0} : 20'd0) + (symbol[0] ? step274 : 20'd0);
            end else begin
                rotation_phase <= symbol_phase + {step[16:0], 3'd0} + 20'd2048;
            end
        end else if (operand_go && (state == STATE_DEROTATE)) begin
            rotation_phase <= rotation_phase + step;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_SYMBOL) begin
            case (symbol)
                2'd1: symbol_address <= 11'd282;
                2'd2: symbol_address <= 11'd556;
                default: symbol_address <= 11'd830;
            endcase
        end
    end

    // Capture read request for derotation item slot, one slot ahead of its operands
    always @(posedge clk) begin
        if (!rst_n) begin
            cap_rd_en <= 1'b0;
            read_enable_delay <= 3'd0;
        end else begin
            cap_rd_en <= (state == STATE_DEROTATE) && (phase == 2'd1) && (slot < 9'd256);
            read_enable_delay <= {read_enable_delay[1:0], cap_rd_en};
        end
    end

    always @(posedge clk) begin
        cap_rd_buffer <= job_buffer;
        cap_rd_addr <= symbol_address + {3'd0, slot[7:0]};
        if (read_enable_delay[2]) begin
            sample_word <= cap_rd_data;
        end
    end

    // Butterfly addresses: the item's bit at position stage is split to form the pair
    assign low_mask = (8'd1 << stage) - 8'd1;
    assign read_item = {1'b0, slot[6:0]};
    assign read_top = ((read_item & ~low_mask) << 1) | (read_item & low_mask);
    assign read_bottom = read_top | (8'd1 << stage);
    assign twiddle_angle = (read_item & stage_mask) << stage_shift;
    assign write_pair_top = (({1'b0, write_item[6:0]} & ~low_mask) << 1) | ({1'b0, write_item[6:0]} & low_mask);
    assign write_top_address = write_top_butterfly ? write_pair_top : derotate_address;
    assign write_bottom_address = write_pair_top | (8'd1 << stage);
    assign derotate_address = {write_item[0], write_item[1], write_item[2], write_item[3],
                               write_item[4], write_item[5], write_item[6], write_item[7]};

    // Working store port, writes come from the result side and never meet a read
    assign store_read_b = ((state == STATE_STAGE) && (phase == 2'd0) && (slot < 9'd128)) || extract_issue;
    assign store_read_a = (state == STATE_STAGE) && (phase == 2'd1) && (slot < 9'd128);
    assign store_read = store_read_b || store_read_a;
    assign store_read_address = (state == STATE_EXTRACT) ? subcarrier + 8'd136
                              : (store_read_b ? read_bottom : read_top);
    assign store_write = write_top_strobe || write_bottom_strobe;
    assign store_write_address = write_bottom_strobe ? write_bottom_address : write_top_address;
    assign store_write_data = write_bottom_strobe ? {bottom_result[95:0], bottom_hold} : top_result;
    assign store_enable = store_read || store_write;
    assign store_address = store_write ? store_write_address : store_read_address;

    sram_256x128 u_fft_store (
        .clk   (clk),
        .ce    (store_enable),
        .we    (store_write),
        .addr  (store_address),
        .wdata (store_write_data),
        .rdata (store_read_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            store_read_b_d1 <= 1'b0;
            store_read_a_d1 <= 1'b0;
            top_read_delay <= 4'd0;
        end else begin
            store_read_b_d1 <= store_read_b;
            store_read_a_d1 <= store_read_a;
            top_read_delay <= {top_read_delay[2:0], store_read_a_d1};
        end
    end

    // Antennas 2 and 3 of the top word are kept for the last two butterflies of the item
    assign top_delay_load = top_read_delay[3];

    always @(posedge clk) begin
        if (store_read_b_d1) begin
            bottom_word <= store_read_data;
        end
        if (store_read_a_d1) begin
            top_word <= store_read_data;
        end
        if (top_delay_load) begin
            top_delay <= top_word[127:64];
        end
    end

    // Operand issue: angle at go, twiddle one cycle later, then four antennas
    assign extract_issue = (state == STATE_EXTRACT) && (phase == 2'd0) && (item != extract_total)
                         && ((extract_kind[1] == 1'b0) || (third == 2'd0));
    assign operand_go = (((state == STATE_STAGE) && (slot < 9'd128))
                         || ((state == STATE_DEROTATE) && (slot != 9'd0) && (slot <= LAST_DEROTATE_ITEM))
                         || (state == STATE_EXTRACT)) && (phase == 2'd0)
                        && ((state != STATE_EXTRACT) || extract_issue);
    assign operand_go_kind = (state == STATE_STAGE) ? KIND_BUTTERFLY
                           : (state == STATE_DEROTATE) ? KIND_DEROTATE
                           : (extract_kind[1] ? KIND_STREAM : KIND_EXTRACT);
    // Constant twiddles for extraction: 2048 scales to 1/8, zero blanks the SSS pad element
    assign operand_constant = (state != STATE_EXTRACT) ? 2'b00
                            : (((extract_kind == 3'd0) && (item == 8'd127)) ? 2'b10 : 2'b01);

    // The phase carries half an angle step of offset, so its top bits are the rounded angle
    always @(posedge clk) begin
        derotating <= ((state == STATE_DEROTATE) && (count != DEROTATE_LAST_CYCLE))
                      || ((state == STATE_SYMBOL) && (count == 11'd1));
        stage_mask <= low_mask;
        stage_shift <= 3'd7 - stage;
        if (phase == 2'd0) begin
            angle <= derotating ? rotation_phase[19:12] : twiddle_angle;
        end
    end

    twiddle_rom u_twiddle_rom (
        .angle        (angle),
        .twiddle_real (rom_real),
        .twiddle_imag (rom_imag)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_go_d1 <= 1'b0;
            operand_active <= 1'b0;
            operand_antenna <= 2'd0;
        end else begin
            operand_go_d1 <= operand_go;
            if (operand_go_d1) begin
                operand_active <= 1'b1;
                operand_antenna <= 2'd0;
            end else if (operand_active) begin
                operand_active <= (operand_antenna != 2'd3);
                operand_antenna <= operand_antenna + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        operand_constant_d1 <= operand_constant;
        operand_kind_d1 <= operand_go_kind;
        if (operand_go_d1) begin
            operand_kind <= operand_kind_d1;
            operand_last <= stream_last_item;
            case (operand_constant_d1)
                2'b01: begin
                    twiddle_real <= EXTRACT_SCALE;
                    twiddle_imag <= 16'd0;
                end
                2'b10: begin
                    twiddle_real <= 16'd0;
                    twiddle_imag <= 16'd0;
                end
                default: begin
                    twiddle_real <= rom_real;
                    twiddle_imag <= rom_imag;
                end
            endcase
        end
    end

    // Derotation input is the 8-bit sample at 128 times its value
    always @(*) begin
        if (operand_kind[0]) begin
            case (operand_antenna)
                2'd0: begin
                    operand_real = {sample_word[7], sample_word[7:0], 7'd0};
                    operand_imag = {sample_word[15], sample_word[15:8], 7'd0};
                end
                2'd1: begin
                    operand_real = {sample_word[23], sample_word[23:16], 7'd0};
                    operand_imag = {sample_word[31], sample_word[31:24], 7'd0};
                end
                2'd2: begin
                    operand_real = {sample_word[39], sample_word[39:32], 7'd0};
                    operand_imag = {sample_word[47], sample_word[47:40], 7'd0};
                end
                default: begin
                    operand_real = {sample_word[55], sample_word[55:48], 7'd0};
                    operand_imag = {sample_word[63], sample_word[63:56], 7'd0};
                end
            endcase
        end else begin
            case (operand_antenna)
                2'd0: begin
                    operand_real = bottom_word[15:0];
                    operand_imag = bottom_word[31:16];
                end
                2'd1: begin
                    operand_real = bottom_word[47:32];
                    operand_imag = bottom_word[63:48];
                end
                2'd2: begin
                    operand_real = bottom_word[79:64];
                    operand_imag = bottom_word[95:80];
                end
                default: begin
                    operand_real = bottom_word[111:96];
                    operand_imag = bottom_word[127:112];
                end
            endcase
        end
    end

    // Shared multiplier
    assign multiply_valid = operand_active || feed_valid;
    assign multiply_energy = feed_valid;
    assign feed_antenna_select = 4'b0001 << feed_antenna;
    assign operand_antenna_select = 4'b0001 << operand_antenna;
    assign multiply_tag = feed_valid ? {KIND_DETECT, feed_antenna_select, feed_flag}
                                     : {operand_kind, operand_antenna_select, operand_last};
    assign multiply_data_real = feed_valid ? feed_real : operand_real;
    assign multiply_data_imag = feed_valid ? feed_imag : operand_imag;
    assign multiply_twiddle_real = feed_valid ? feed_real : twiddle_real;
    assign multiply_twiddle_imag = feed_valid ? feed_imag : twiddle_imag;

    // Top operand one cycle ahead of the product
    always @(*) begin
        case (stage2_antenna)
            4'b0001: top_slice = top_word[31:0];
            4'b0010: top_slice = top_word[63:32];
            4'b0100: top_slice = top_delay[31:0];
            default: top_slice = top_delay[63:32];
        endcase
    end

    fft_butterfly #(
        .TAG_WIDTH (10)
    ) u_butterfly (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (multiply_valid),
        .in_tag          (multiply_tag),
        .in_energy       (multiply_energy),
        .in_data_real    (multiply_data_real),
        .in_data_imag    (multiply_data_imag),
        .in_twiddle_real (multiply_twiddle_real),
        .in_twiddle_imag (multiply_twiddle_imag),
        .stage2_tag      (stage2_tag),
        .top_real        (top_slice[15:0]),
        .top_imag        (top_slice[31:16]),
        .out_valid       (product_valid),
        .out_tag         (product_tag),
        .product_real    (product_real),
        .product_imag    (product_imag),
        .sum_real        (sum_real),
        .sum_imag        (sum_imag),
        .difference_real (difference_real),
        .difference_imag (difference_imag),
        .energy          (energy)
    );

    assign product_kind = product_tag[9:5];
    assign product_antenna = product_tag[4:1];
    assign product_flag = product_tag[0];
    assign stage2_antenna = stage2_tag[4:1];

    // Collection of transform results
    assign transform_result = product_kind[0] ? {product_imag[15:0], product_real[15:0]} : {sum_imag, sum_real};
    assign transform_valid = product_valid && (product_kind[0] || product_kind[1]);

    // The four antennas of an item leave the multiplier in consecutive cycles, so the results shift in freely
    always @(posedge clk) begin
        top_result <= {transform_result, top_result[127:32]};
        bottom_result <= {difference_imag, difference_real, bottom_result[127:32]};
        if (write_top_strobe) begin
            bottom_hold <= bottom_result[31:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_top_strobe <= 1'b0;
            write_bottom_strobe <= 1'b0;
            write_top_butterfly <= 1'b0;
            write_item <= 8'd0;
        end else begin
            write_top_strobe <= transform_valid && product_antenna[3];
            write_top_butterfly <= product_kind[1];
            write_bottom_strobe <= write_top_strobe && write_top_butterfly;
            if ((state == STATE_SYMBOL) || ((state == STATE_DEROTATE) && (count == DEROTATE_LAST_CYCLE))
                || ((state == STATE_STAGE) && (count == STAGE_LAST_CYCLE))) begin
                write_item <= 8'd0;
            end else if ((write_top_strobe && !write_top_butterfly) || write_bottom_strobe) begin
                write_item <= write_item + 8'd1;
            end
        end
    end

    // Bins at 8 bits: the product is x/8 rounded half up, saturated here
    assign saturated_real = (product_real[16:7] == {10{product_real[7]}}) ? product_real[7:0]
                          : {product_real[16], {7{!product_real[16]}}};
    assign saturated_imag = (product_imag[16:7] == {10{product_imag[7]}}) ? product_imag[7:0]
                          : {product_imag[16], {7{!product_imag[16]}}};

    always @(posedge clk) begin
        if (product_valid && (product_kind[2] || product_kind[3])) begin
            bins_word <= {saturated_imag, saturated_real, bins_word[127:16]};
        end
    end

    // PBCH words. The next item is issued before the last one leaves the multiplier, so a finished word that
    // finds the port busy waits in bins_word. The stall holds further issues until the port takes the word.
    assign stream_done = product_valid && product_kind[3] && product_antenna[3];
    assign stream_free = !pbch_valid || pbch_ready;
    assign stream_word = {saturated_imag, saturated_real, bins_word[127:80]};

    always @(posedge clk) begin
        if (stream_done && stream_free) begin
            pbch_data <= stream_word;
        end else if (stream_held && stream_free) begin
            pbch_data <= bins_word[127:64];
        end
        if (stream_done) begin
            stream_held_last <= product_flag;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_odd <= 1'b0;
            bins_write <= 1'b0;
            bins_write_address <= 8'd0;
            pbch_valid <= 1'b0;
            pbch_last <= 1'b0;
            stream_held <= 1'b0;
        end else begin
            bins_write <= 1'b0;
            if (start_job) begin
                pair_odd <= 1'b0;
                bins_write_address <= 8'd0;
            end else if (product_valid && product_kind[2] && product_antenna[3]) begin
                pair_odd <= !pair_odd;
                bins_write <= pair_odd;
            end
            if (bins_write) begin
                bins_write_address <= bins_write_address + 8'd1;
            end
            if (stream_done && stream_free) begin
                pbch_valid <= 1'b1;
                pbch_last <= product_flag;
            end else if (stream_done) begin
                stream_held <= 1'b1;
            end else if (stream_held && stream_free) begin
                pbch_valid <= 1'b1;
                pbch_last <= stream_held_last;
                stream_held <= 1'b0;
            end else if (pbch_ready) begin
                pbch_valid <= 1'b0;
                pbch_last <= 1'b0;
            end
        end
    end

    // Extraction lists: SSS k 56..182 plus a zero pad, DMRS k = 4m + v, PBCH every k of the symbol
    always @(posedge clk) begin
        if ((state == STATE_STAGE) && (stage == 3'd7) && (count == STAGE_LAST_CYCLE)) begin
            item <= 8'd0;
            third <= 2'd0;
            drain <= 3'd0;
            case (job_step)
                TASK_SSS_SYMBOL: begin
                    extract_kind <= 3'd0;
                    subcarrier <= 8'd56;
                    extract_step <= 8'd1;
                    extract_total <= 8'd128;
                    extract_jump <= 8'd255;
                end
                TASK_DMRS_SYMBOL2: begin
                    extract_kind <= 3'd1;
                    subcarrier <= {6'd0, cell_id[1:0]};
                    extract_step <= 8'd4;
                    extract_total <= 8'd24;
                    extract_jump <= 8'd11;
                end
                TASK_DMRS_SYMBOL1, TASK_DMRS_SYMBOL3: begin
                    extract_kind <= 3'd1;
                    subcarrier <= {6'd0, cell_id[1:0]};
                    extract_step <= 8'd4;
                    extract_total <= 8'd60;
                    extract_jump <= 8'd255;
                end
                TASK_PBCH_SYMBOL2: begin
                    extract_kind <= 3'd2;
                    subcarrier <= 8'd0;
                    extract_step <= 8'd1;
                    extract_total <= 8'd96;
                    extract_jump <= 8'd47;
                end
                default: begin
                    extract_kind <= 3'd2;
                    subcarrier <= 8'd0;
                    extract_step <= 8'd1;
                    extract_total <= 8'd240;
                    extract_jump <= 8'd255;
                end
            endcase
        end else if ((state == STATE_EXTRACT) && !stall) begin
            if (extract_issue) begin
                item <= item + 8'd1;
                subcarrier <= subcarrier_next;
            end
            if (phase == 2'd3) begin
                third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
                if ((item == extract_total) && (drain != DRAIN_SLOTS)) begin
                    drain <= drain + 3'd1;
                end
            end
        end
    end

    assign subcarrier_next = subcarrier + extract_step + ((item == extract_jump) ? 8'd144 : 8'd0);

    always @(posedge clk) begin
        if (extract_issue) begin
            stream_last_item <= (job_step == TASK_PBCH_SYMBOL3) && (item == extract_total - 8'd1);
        end
    end

    // Bins store: written during extraction, read by the detectors
    assign bins_read = (state == STATE_SSS_READ) || ((state == STATE_DMRS_READ) && !phase[1]);
    assign bins_read_address = (state == STATE_SSS_READ) ? {2'd0, count[5:0]}
                             : 8'd64 + {slot[6:0], phase[0]};
    assign bins_enable = bins_read || bins_write;
    assign bins_address = bins_write ? bins_write_address : bins_read_address;

    sram_256x128 u_bins_store (
        .clk   (clk),
        .ce    (bins_enable),
        .we    (bins_write),
        .addr  (bins_address),
        .wdata (bins_word),
        .rdata (bins_read_data)
    );

    // Chips and group flags travel with the read: group first, group last, hypothesis first, hypothesis last
    assign chips = (state == STATE_SSS_READ) ? {1'b0, sss_sign[1], 1'b0, sss_sign[0]} : gold_chips;
    assign flags = (state == STATE_SSS_READ)
                 ? {slot[3:0] == 4'd15, slot[3:0] == 4'd0, phase == 2'd3, phase == 2'd0}
                 : {slot == 9'd35, slot == 9'd0, phase[0], !phase[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            bins_read_delay <= 2'b00;
        end else begin
            bins_read_delay <= {bins_read_delay[0], bins_read};
        end
    end

    always @(posedge clk) begin
        detect_qpsk <= (job_step == TASK_DMRS_SEARCH);
        chips_d1 <= chips;
        chips_d2 <= chips_d1;
        flags_d1 <= flags;
        flags_d2 <= flags_d1;
        bins_read_word <= bins_read_data;
    end

    group_correlator u_group_correlator (
        .clk              (clk),
        .rst_n            (rst_n),
        .word_valid       (bins_read_delay[1]),
        .word             (bins_read_word),
        .qpsk             (detect_qpsk),
        .chips            (chips_d2),
        .group_first      (flags_d2[0]),
        .group_last       (flags_d2[1]),
        .hypothesis_first (flags_d2[2]),
        .hypothesis_last  (flags_d2[3]),
        .feed_valid       (feed_valid),
        .feed_antenna     (feed_antenna),
        .feed_flag        (feed_flag),
        .feed_real        (feed_real),
        .feed_imag        (feed_imag)
    );

    // SSS hypotheses: m1 = NID1 mod 112 steps by one, m0 = 15 * floor(NID1 / 112) + 5 * NID2
    assign sss_initialize = (state == STATE_NEXT) && (job_step == TASK_SSS_SEARCH);
    assign sss_step_x0 = (state == STATE_SSS_LOAD) && (prepare_steps != 4'd0);
    assign sss_step_x1 = (state == STATE_SSS_READ) && (count == 11'd63);
    assign sss_reset_x1 = sss_step_x1 && quarter_boundary;
    assign sss_load = (state == STATE_SSS_LOAD) && (prepare_steps == 4'd0) && (phase == 2'd3);
    assign sss_advance = (state == STATE_SSS_READ);

    sss_detector u_sss_detector (
        .clk            (clk),
        .initialize     (sss_initialize),
        .step_x0_start  (sss_step_x0),
        .step_x1_start  (sss_step_x1),
        .reset_x1_start (sss_reset_x1),
        .load           (sss_load),
        .advance        (sss_advance),
        .chip_sign      (sss_sign)
    );

    always @(posedge clk) begin
        if (sss_initialize) begin
            hypothesis <= 9'd0;
            prepare_steps <= {job_nid2, 2'd0} + {2'd0, job_nid2};
        end else if ((state == STATE_NEXT) && (job_step == TASK_DMRS_SEARCH)) begin
            hypothesis <= 9'd0;
        end else if (sss_step_x0) begin
            prepare_steps <= prepare_steps - 4'd1;
        end else if (sss_step_x1) begin
            hypothesis <= hypothesis_next;
            prepare_steps <= quarter_boundary ? 4'd15 : 4'd0;
        end else if ((state == STATE_DMRS_READ) && (count == 11'd143)) begin
            hypothesis <= hypothesis_next;
        end
    end

    // DMRS hypotheses: c_init = 2^11 (i_bar + 1)(floor(NID / 4) + 1) + 2^6 (i_bar + 1) + (NID mod 4)
    assign cell_quarter = cell_id[9:2];
    assign ibar_plus_one = hypothesis[3:0] + 4'd1;
    assign gold_initial = {9'd0, gold_product, 1'b0, ibar_plus_one, 4'd0, cell_id[1:0]};
    assign gold_load = (state == STATE_DMRS_LOAD) && (count == 11'd0);
    assign gold_advance = ((state == STATE_DMRS_LOAD) && (count != 11'd0) && (count <= {2'd0, GOLD_ADVANCES}))
                        || ((state == STATE_DMRS_READ) && !phase[1]);

    always @(posedge clk) begin
        if ((state == STATE_NEXT) && (job_step == TASK_DMRS_SYMBOL1)) begin
            cell_id <= {nid1, 1'b0} + {1'b0, nid1} + {8'd0, job_nid2};
        end
        if ((state == STATE_NEXT) && (job_step == TASK_DMRS_SEARCH)) begin
            gold_product <= {3'd0, cell_quarter} + 11'd1;
        end else if ((state == STATE_DMRS_READ) && (count == 11'd143)) begin
            gold_product <= gold_product + {3'd0, cell_quarter} + 11'd1;
        end
    end

    gold_sequence u_gold_sequence (
        .clk           (clk),
        .load          (gold_load),
        .initial_value (gold_initial),
        .advance       (gold_advance),
        .chips         (gold_chips)
    );

    // Metric per hypothesis and the best two; a later hypothesis wins only when strictly larger.
    // The sum is kept in two halves with the carry between them registered, and folded in one cycle after the
    // last energy of the hypothesis.
    assign metric_restart = product_antenna[0] && product_flag;
    assign metric_low_next = {1'b0, metric_restart ? 15'd0 : metric_low} + {1'b0, energy[14:0]};
    assign metric_high_next = metric_high + energy[28:15] + {13'd0, metric_carry};

    always @(posedge clk) begin
        if (!rst_n) begin
            metric_done <= 1'b0;
            final_valid <= 1'b0;
        end else begin
            metric_done <= product_valid && product_kind[4] && product_antenna[3] && product_flag;
            final_valid <= metric_done;
        end
    end

    always @(posedge clk) begin
        if (product_valid && product_kind[4]) begin
            metric_low <= metric_low_next[14:0];
            metric_carry <= metric_low_next[15];
            metric_high <= metric_restart ? energy[28:15] : metric_high_next;
        end
        if (metric_done) begin
            final_metric <= {metric_high + {13'd0, metric_carry}, metric_low};
        end
    end

    // Comparisons are registered before the update; hypotheses end at least 64 cycles apart
    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            detect_finished <= 1'b0;
        end else begin
            compare_valid <= final_valid;
            detect_finished <= (state == STATE_DETECT_END) && !detect_finished && !final_valid && !compare_valid
                               && (compare_index == (detect_qpsk ? DMRS_HYPOTHESES : SSS_HYPOTHESES));
        end
    end

    always @(posedge clk) begin
        if (final_valid) begin
            compare_first <= (compare_index == 9'd0);
            compare_metric <= final_metric;
            above_best <= (final_metric > best_metric);
            above_second <= (final_metric > second_metric);
        end
    end

    always @(posedge clk) begin
        if ((state == STATE_NEXT) && ((job_step == TASK_SSS_SEARCH) || (job_step == TASK_DMRS_SEARCH))) begin
            compare_index <= 9'd0;
        end else if (compare_valid) begin
            compare_index <= compare_index + 9'd1;
            if (compare_first || above_best) begin
                best_metric <= compare_metric;
                best_index <= compare_index;
                second_metric <= compare_first ? 29'd0 : best_metric;
            end else if (above_second) begin
                second_metric <= compare_metric;
            end
        end
    end

    always @(posedge clk) begin
        if (detect_finished && (job_step == TASK_SSS_SEARCH)) begin
            nid1 <= best_index;
            sss_best <= best_metric;
            sss_second <= second_metric;
        end
    end

    // SSS margin in two halves with a registered borrow, settled long before the record
    assign margin_low_next = {1'b0, sss_best[14:0]} - {1'b0, sss_second[14:0]};

    always @(posedge clk) begin
        margin_low <= margin_low_next[14:0];
        margin_borrow <= margin_low_next[15];
        margin_high <= sss_best[28:15] - sss_second[28:15] - {13'd0, margin_borrow};
    end

    // Storage rule, best > 2^n x second
    // The DMRS result is combined as the record is taken, two cycles after its metrics settle. The comparison is
    // strict so that a silent window, with every metric 0, is not stored.
    assign ratio_pass = ratio_high_above || (ratio_high_equal && ratio_low_above);

    always @(*) begin
        case (job_ratio_shift)
            2'd0: ratio_second = {3'd0, second_metric};
            2'd1: ratio_second = {2'd0, second_metric, 1'd0};
            2'd2: ratio_second = {1'd0, second_metric, 2'd0};
            default: ratio_second = {second_metric, 3'd0};
        endcase
    end

    always @(posedge clk) begin
        ratio_high_above <= ({3'd0, best_metric[28:16]} > ratio_second[31:16]);
        ratio_high_equal <= ({3'd0, best_metric[28:16]} == ratio_second[31:16]);
        ratio_low_above <= (best_metric[15:0] > ratio_second[15:0]);
    end

    always @(posedge clk) begin
        if ((state == STATE_NEXT) && (job_step == TASK_DMRS_SEARCH)) begin
            sss_pass <= ratio_pass;
        end
    end

    // Result record, held until the next window's result
    assign ibar = best_index[2:0];

    always @(posedge clk) begin
        if ((state == STATE_NEXT) && (job_step == TASK_RESULT)) begin
            ssb_nid2 <= job_nid2;
            ssb_nid1 <= nid1;
            ssb_index <= job_lmax8 ? {3'd0, ibar} : {4'd0, ibar[1:0]};
            ssb_half_frame <= !job_lmax8 && ibar[2];
            ssb_hf_known <= !job_lmax8;
            ssb_freq <= job_freq;
            ssb_rate <= job_rate;
            ssb_peak_time <= job_peak_time;
            ssb_power <= job_power;
            ssb_quality <= (margin_high[13:9] != 5'd0) ? 16'hFFFF : {margin_high[8:0], margin_low[14:8]};
            ssb_stored <= sss_pass && ratio_pass;
            ssb_burst <= job_burst;
            ssb_late <= job_late;
        end
    end

endmodule
