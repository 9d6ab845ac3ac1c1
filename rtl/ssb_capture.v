// SSB capture buffers
// Two windows of 1280 samples, five 256x64 macros each, are filled from the correlator's sample broadcast
// after a capture command from the beam sequencer and handed to the FFT with their metadata. A window stays
// busy until the FFT releases it. FFT reads return three cycles after the request, registered once at each
// macro and again at the window, so that the data crossing to the FFT leaves a register.
module ssb_capture (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pass_strobe,
    input  wire [63:0] pass_data,
    input  wire [31:0] pass_time,
    input  wire [5:0]  pass_spacing,

    input  wire        cap_start,
    input  wire        cap_buffer,
    input  wire [31:0] cap_time,
    input  wire [1:0]  cap_nid2,
    input  wire [2:0]  cap_freq,
    input  wire [31:0] cap_peak_time,
    input  wire [31:0] cap_power,
    input  wire [7:0]  cap_burst,
    input  wire [2:0]  cap_beam,
    input  wire        cap_late,
    output wire [1:0]  buffer_busy,

    output reg         capture_done,
    output reg         capture_buffer,
    output reg  [1:0]  capture_nid2,
    output reg  [2:0]  capture_freq,
    output reg         capture_rate,
    output reg  [31:0] capture_peak_time,
    output reg  [31:0] capture_power,
    output reg  [7:0]  capture_burst,
    output reg  [2:0]  capture_beam,
    output reg         capture_late,

    input  wire        cap_rd_en,
    input  wire        cap_rd_buffer,
    input  wire [10:0] cap_rd_addr,
    output wire [63:0] cap_rd_data,

    input  wire [1:0]  fft_release
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_ARMED   = 2'd1;
    localparam [1:0] STATE_WRITING = 2'd2;
    localparam [1:0] STATE_FULL    = 2'd3;

    localparam [10:0] LAST_SAMPLE = 11'd1279;
    localparam [5:0]  SLOW_SPACING = 6'd24;

    // Broadcast sample held for the whole pass
    reg         strobe_d1;
    reg         strobe_d2;
    reg  [63:0] sample_hold;
    reg  [31:0] time_hold;
    reg         rate_hold;

    // Per-window control
    reg  [1:0]  state0;
    reg  [1:0]  state1;
    reg  [31:0] start_time0;
    reg  [31:0] start_time1;
    reg         borrow0;
    reg         borrow1;
    reg         check0;
    reg         check1;
    reg         write_now0;
    reg         write_now1;
    reg  [10:0] count0;
    reg  [10:0] count1;
    reg         done_pending0;
    reg         done_pending1;

    // Metadata per window
    reg  [1:0]  nid2_0;
    reg  [1:0]  nid2_1;
    reg  [2:0]  freq0;
    reg  [2:0]  freq1;
    reg         rate0;
    reg         rate1;
    reg  [31:0] peak_time0;
    reg  [31:0] peak_time1;
    reg  [31:0] power0;
    reg  [31:0] power1;
    reg  [7:0]  burst0;
    reg  [7:0]  burst1;
    reg         late0;
    reg         late1;
    reg  [2:0]  beam0;
    reg  [2:0]  beam1;

    wire        start0;
    wire        start1;
    // Only the sign of the upper half difference is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] high_difference0;
    wire [15:0] high_difference1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        reached0;
    wire        reached1;
    wire        last0;
    wire        last1;

    wire        issue0;
    wire        issue1;

    // Macro access
    wire        read0;
    wire        read1;
    wire [2:0]  write_macro0;
    wire [2:0]  write_macro1;
    wire [2:0]  read_macro;
    wire [7:0]  address0;
    wire [7:0]  address1;
    wire [4:0]  enable0;
    wire [4:0]  enable1;
    wire [319:0] macro_data0;
    wire [319:0] macro_data1;

    // Read return
    reg         read_buffer_d1;
    reg         read_buffer_d2;
    reg         read_buffer_d3;
    reg  [2:0]  read_macro_d1;
    reg  [2:0]  read_macro_d2;
    reg  [319:0] macro_hold0;
    reg  [319:0] macro_hold1;
    reg  [63:0] window_select0;
    reg  [63:0] window_select1;
    reg  [63:0] window_data0;
    reg  [63:0] window_data1;

    assign buffer_busy = {state1 != STATE_IDLE, state0 != STATE_IDLE};

    assign start0 = cap_start && !cap_buffer && (state0 == STATE_IDLE);
    assign start1 = cap_start && cap_buffer && (state1 == STATE_IDLE);

    // Sample hold
    always @(posedge clk) begin
        if (!rst_n) begin
            strobe_d1 <= 1'b0;
            strobe_d2 <= 1'b0;
        end else begin
            strobe_d1 <= pass_strobe;
            strobe_d2 <= strobe_d1;
        end
    end

    always @(posedge clk) begin
        if (pass_strobe) begin
            sample_hold <= pass_data;
            time_hold <= pass_time;
            rate_hold <= (pass_spacing >= SLOW_SPACING);
        end
    end

    // Start comparison split into two 16-bit halves over two cycles
    assign high_difference0 = time_hold[31:16] - start_time0[31:16] - {15'd0, borrow0};
    assign high_difference1 = time_hold[31:16] - start_time1[31:16] - {15'd0, borrow1};
    assign reached0 = !high_difference0[15];
    assign reached1 = !high_difference1[15];

    // A window armed in the cycle before the comparison waits for the next sample
    always @(posedge clk) begin
        if (strobe_d1) begin
            borrow0 <= (time_hold[15:0] < start_time0[15:0]);
            borrow1 <= (time_hold[15:0] < start_time1[15:0]);
            check0 <= (state0 == STATE_ARMED);
            check1 <= (state1 == STATE_ARMED);
        end
    end

    assign last0 = (count0 == LAST_SAMPLE);
    assign last1 = (count1 == LAST_SAMPLE);

    // Window 0 control
    always @(posedge clk) begin
        if (!rst_n) begin
            state0 <= STATE_IDLE;
            write_now0 <= 1'b0;
            count0 <= 11'd0;
            done_pending0 <= 1'b0;
        end else begin
            write_now0 <= 1'b0;
            if (start0) begin
                state0 <= STATE_ARMED;
                count0 <= 11'd0;
            end
            if (strobe_d2) begin
                if ((state0 == STATE_WRITING) || ((state0 == STATE_ARMED) && check0 && reached0)) begin
                    write_now0 <= 1'b1;
                end
                if ((state0 == STATE_ARMED) && check0 && reached0) begin
                    state0 <= STATE_WRITING;
                end
            end
            if (write_now0) begin
                count0 <= count0 + 11'd1;
                if (last0) begin
                    state0 <= STATE_FULL;
                    done_pending0 <= 1'b1;
                end
            end
            if (issue0) begin
                done_pending0 <= 1'b0;
            end
            if (fft_release[0] && (state0 == STATE_FULL)) begin
                state0 <= STATE_IDLE;
            end
        end
    end

    // Window 1 control
    always @(posedge clk) begin
        if (!rst_n) begin
            state1 <= STATE_IDLE;
            write_now1 <= 1'b0;
            count1 <= 11'd0;
            done_pending1 <= 1'b0;
        end else begin
            write_now1 <= 1'b0;
            if (start1) begin
                state1 <= STATE_ARMED;
                count1 <= 11'd0;
            end
            if (strobe_d2) begin
                if ((state1 == STATE_WRITING) || ((state1 == STATE_ARMED) && check1 && reached1)) begin
                    write_now1 <= 1'b1;
                end
                if ((state1 == STATE_ARMED) && check1 && reached1) begin
                    state1 <= STATE_WRITING;
                end
            end
            if (write_now1) begin
                count1 <= count1 + 11'd1;
                if (last1) begin
                    state1 <= STATE_FULL;
                    done_pending1 <= 1'b1;
                end
            end
            if (issue1) begin
                done_pending1 <= 1'b0;
            end
            if (fft_release[1] && (state1 == STATE_FULL)) begin
                state1 <= STATE_IDLE;
            end
        end
    end

    // Metadata
    always @(posedge clk) begin
        if (start0) begin
            start_time0 <= cap_time;
            nid2_0 <= cap_nid2;
            freq0 <= cap_freq;
            peak_time0 <= cap_peak_time;
            power0 <= cap_power;
            burst0 <= cap_burst;
            late0 <= cap_late;
            beam0 <= cap_beam;
        end
        if (write_now0 && (count0 == 11'd0)) begin
            rate0 <= rate_hold;
        end
        if (start1) begin
            start_time1 <= cap_time;
            nid2_1 <= cap_nid2;
            freq1 <= cap_freq;
            peak_time1 <= cap_peak_time;
            power1 <= cap_power;
            burst1 <= cap_burst;
            late1 <= cap_late;
            beam1 <= cap_beam;
        end
        if (write_now1 && (count1 == 11'd0)) begin
            rate1 <= rate_hold;
        end
    end

    // Completion, window 0 first when both finish together
    assign issue0 = done_pending0;
    assign issue1 = done_pending1 && !done_pending0;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_done <= 1'b0;
        end else begin
            capture_done <= issue0 || issue1;
        end
    end

    always @(posedge clk) begin
        if (issue0) begin
            capture_buffer <= 1'b0;
            capture_nid2 <= nid2_0;
            capture_freq <= freq0;
            capture_rate <= rate0;
            capture_peak_time <= peak_time0;
            capture_power <= power0;
            capture_burst <= burst0;
            capture_late <= late0;
            capture_beam <= beam0;
        end else if (issue1) begin
            capture_buffer <= 1'b1;
            capture_nid2 <= nid2_1;
            capture_freq <= freq1;
            capture_rate <= rate1;
            capture_peak_time <= peak_time1;
            capture_power <= power1;
            capture_burst <= burst1;
            capture_late <= late1;
            capture_beam <= beam1;
        end
    end

    // Macro enables, a write owns the macro in its cycle
    assign read0 = cap_rd_en && !cap_rd_buffer;
    assign read1 = cap_rd_en && cap_rd_buffer;
    assign write_macro0 = count0[10:8];
    assign write_macro1 = count1[10:8];
    assign read_macro = cap_rd_addr[10:8];
    assign address0 = write_now0 ? count0[7:0] : cap_rd_addr[7:0];
    assign address1 = write_now1 ? count1[7:0] : cap_rd_addr[7:0];

    assign enable0[0] = (write_now0 && (write_macro0 == 3'd0)) || (read0 && (read_macro == 3'd0));
    assign enable0[1] = (write_now0 && (write_macro0 == 3'd1)) || (read0 && (read_macro == 3'd1));
    assign enable0[2] = (write_now0 && (write_macro0 == 3'd2)) || (read0 && (read_macro == 3'd2));
    assign enable0[3] = (write_now0 && (write_macro0 == 3'd3)) || (read0 && (read_macro == 3'd3));
    assign enable0[4] = (write_now0 && (write_macro0 == 3'd4)) || (read0 && (read_macro == 3'd4));
    assign enable1[0] = (write_now1 && (write_macro1 == 3'd0)) || (read1 && (read_macro == 3'd0));
    assign enable1[1] = (write_now1 && (write_macro1 == 3'd1)) || (read1 && (read_macro == 3'd1));
    assign enable1[2] = (write_now1 && (write_macro1 == 3'd2)) || (read1 && (read_macro == 3'd2));
    assign enable1[3] = (write_now1 && (write_macro1 == 3'd3)) || (read1 && (read_macro == 3'd3));
    assign enable1[4] = (write_now1 && (write_macro1 == 3'd4)) || (read1 && (read_macro == 3'd4));

    // Window 0 macros
    sram_256x64 u_window0_0 (
        .clk   (clk),
        .ce    (enable0[0]),
        .we    (write_now0),
        .addr  (address0),
        .wdata (sample_hold),
        .rdata (macro_data0[63:0])
    );

    sram_256x64 u_window0_1 (
        .clk   (clk),
        .ce    (enable0[1]),
        .we    (write_now0),
        .addr  (address0),
        .wdata (sample_hold),
        .rdata (macro_data0[127:64])
    );

    sram_256x64 u_window0_2 (
        .clk   (clk),
        .ce    (enable0[2]),
        .we    (write_now0),
        .addr  (address0),
        .wdata (sample_hold),
        .rdata (macro_data0[191:128])
    );

    sram_256x64 u_window0_3 (
        .clk   (clk),
        .ce    (enable0[3]),
        .we    (write_now0),
        .addr  (address0),
        .wdata (sample_hold),
        .rdata (macro_data0[255:192])
    );

    sram_256x64 u_window0_4 (
        .clk   (clk),
        .ce    (enable0[4]),
        .we    (write_now0),
        .addr  (address0),
        .wdata (sample_hold),
        .rdata (macro_data0[319:256])
    );


    // Window 1 macros
    sram_256x64 u_window1_0 (
        .clk   (clk),
        .ce    (enable1[0]),
        .we    (write_now1),
        .addr  (address1),
        .wdata (sample_hold),
        .rdata (macro_data1[63:0])
    );

    sram_256x64 u_window1_1 (
        .clk   (clk),
        .ce    (enable1[1]),
        .we    (write_now1),
        .addr  (address1),
        .wdata (sample_hold),
        .rdata (macro_data1[127:64])
    );

    sram_256x64 u_window1_2 (
        .clk   (clk),
        .ce    (enable1[2]),
        .we    (write_now1),
        .addr  (address1),
        .wdata (sample_hold),
        .rdata (macro_data1[191:128])
    );

    sram_256x64 u_window1_3 (
        .clk   (clk),
        .ce    (enable1[3]),
        .we    (write_now1),
        .addr  (address1),
        .wdata (sample_hold),
        .rdata (macro_data1[255:192])
    );

    sram_256x64 u_window1_4 (
        .clk   (clk),
        .ce    (enable1[4]),
        .we    (write_now1),
        .addr  (address1),
        .wdata (sample_hold),
        .rdata (macro_data1[319:256])
    );

    // Read data registered at each macro, then selected and registered at the window
    always @(posedge clk) begin
        read_buffer_d1 <= cap_rd_buffer;
        read_buffer_d2 <= read_buffer_d1;
        read_buffer_d3 <= read_buffer_d2;
        read_macro_d1 <= read_macro;
        read_macro_d2 <= read_macro_d1;
        macro_hold0 <= macro_data0;
        macro_hold1 <= macro_data1;
    end

    always @(*) begin
        case (read_macro_d2)
            3'd0: begin
                window_select0 = macro_hold0[63:0];
                window_select1 = macro_hold1[63:0];
            end
            3'd1: begin
                window_select0 = macro_hold0[127:64];
                window_select1 = macro_hold1[127:64];
            end
            3'd2: begin
                window_select0 = macro_hold0[191:128];
                window_select1 = macro_hold1[191:128];
            end
            3'd3: begin
                window_select0 = macro_hold0[255:192];
                window_select1 = macro_hold1[255:192];
            end
            default: begin
                window_select0 = macro_hold0[319:256];
                window_select1 = macro_hold1[319:256];
            end
        endcase
    end

    always @(posedge clk) begin
        window_data0 <= window_select0;
        window_data1 <= window_select1;
    end

    assign cap_rd_data = read_buffer_d3 ? window_data1 : window_data0;

endmodule
