// Report stream toward the baseband DSP.
// A formatter turns SSB records, PBCH bin streams and loop corrections into
// 64-bit report words and writes them into a 16-entry FIFO, one report at a
// time, so reports never interleave. The port side is a skid buffer whose
// output registers drive report_data and report_valid directly, and
// report_ready only reaches the skid control.
module report_stream (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ssb_valid,
    output wire        ssb_ready,
    input  wire [1:0]  ssb_nid2,
    input  wire [8:0]  ssb_nid1,
    input  wire [5:0]  ssb_index,
    input  wire        ssb_half_frame,
    input  wire        ssb_hf_known,
    input  wire [2:0]  ssb_freq,
    input  wire        ssb_rate,
    input  wire [31:0] ssb_peak_time,
    input  wire [31:0] ssb_power,
    input  wire [15:0] ssb_quality,
    input  wire        ssb_stored,
    input  wire [7:0]  ssb_burst,

    input  wire        pbch_valid,
    output wire        pbch_ready,
    input  wire        pbch_last,
    input  wire [63:0] pbch_data,
    input  wire [7:0]  pbch_burst,
    input  wire [1:0]  pbch_nid2,
    input  wire [8:0]  pbch_nid1,
    input  wire [5:0]  pbch_index,

    input  wire        corr_report_valid,
    output wire        corr_report_ready,
    input  wire [1:0]  corr_report_state,
    input  wire [23:0] corr_report_osc,
    input  wire [31:0] corr_report_frame,

    output reg  [63:0] report_data,
    output reg         report_valid,
    input  wire        report_ready
);

    localparam [1:0] FORMAT_IDLE = 2'd0;
    localparam [1:0] FORMAT_SSB  = 2'd1;
    localparam [1:0] FORMAT_PBCH = 2'd2;

    localparam [15:0] PBCH_WORDS = 16'd576;

    reg  [1:0]  format_state;
    reg  [63:0] ssb_second_word;

    reg  [63:0] fifo_memory [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  fifo_count;

    reg  [63:0] skid_data;
    reg         skid_valid;

    wire        fifo_full;
    wire        fifo_empty;
    wire        fifo_push;
    wire        fifo_pop;
    reg  [63:0] fifo_write_data;
    wire [63:0] fifo_head;

    wire        idle_slot;
    wire        take_correction;
    wire        take_ssb;
    wire        take_pbch_header;
    wire        take_pbch_bin;
    wire        write_ssb_second;

    wire        output_free;

    // Source selection
    assign fifo_full  = fifo_count[4];
    assign fifo_empty = (fifo_count == 5'd0);

    // No source is taken while the unit is in reset
    assign idle_slot        = rst_n && (format_state == FORMAT_IDLE) && !fifo_full;
    assign take_correction  = idle_slot && corr_report_valid;
    assign take_ssb         = idle_slot && !corr_report_valid && ssb_valid;
    assign take_pbch_header = idle_slot && !corr_report_valid && !ssb_valid && pbch_valid;
    assign take_pbch_bin    = rst_n && (format_state == FORMAT_PBCH) && !fifo_full && pbch_valid;
    assign write_ssb_second = (format_state == FORMAT_SSB) && !fifo_full;

    assign corr_report_ready = take_correction;
    assign ssb_ready         = take_ssb;
    assign pbch_ready        = rst_n && (format_state == FORMAT_PBCH) && !fifo_full;

    assign fifo_push = take_correction || take_ssb || take_pbch_header || take_pbch_bin || write_ssb_second;

    // Word formats
    always @(*) begin
        fifo_write_data = pbch_data;
        if (take_correction) begin
            fifo_write_data = {4'h3, corr_report_state, 2'b00, corr_report_osc, corr_report_frame};
        end else if (take_ssb) begin
            fifo_write_data = {4'h1, ssb_burst, ssb_nid2, ssb_nid1, ssb_index, ssb_half_frame, ssb_hf_known,
                               ssb_freq, ssb_rate, ssb_stored, 12'd0, ssb_quality};
        end else if (take_pbch_header) begin
            fifo_write_data = {4'h2, pbch_burst, pbch_nid2, pbch_nid1, pbch_index, 19'd0, PBCH_WORDS};
        end else if (write_ssb_second) begin
            fifo_write_data = ssb_second_word;
        end
    end

    // Formatter state
    always @(posedge clk) begin
        if (!rst_n) begin
            format_state <= FORMAT_IDLE;
        end else begin
            case (format_state)
                FORMAT_IDLE: begin
                    if (take_ssb) begin
                        format_state <= FORMAT_SSB;
                    end else if (take_pbch_header) begin
                        format_state <= FORMAT_PBCH;
                    end
                end
                FORMAT_SSB: begin
                    if (write_ssb_second) begin
                        format_state <= FORMAT_IDLE;
                    end
                end
                FORMAT_PBCH: begin
                    if (take_pbch_bin && pbch_last) begin
                        format_state <= FORMAT_IDLE;
                    end
                end
                default: begin
                    format_state <= FORMAT_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (take_ssb) begin
            ssb_second_word <= {ssb_peak_time, ssb_power};
        end
    end

    // FIFO storage
    always @(posedge clk) begin
        if (fifo_push) begin
            fifo_memory[write_pointer] <= fifo_write_data;
        end
    end

    assign fifo_head = fifo_memory[read_pointer];

    // The FIFO pops only into an empty skid register, so the pop never waits
    // on report_ready in the same cycle.
    assign fifo_pop = !fifo_empty && !skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            fifo_count    <= 5'd0;
        end else begin
            if (fifo_push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (fifo_pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (fifo_push && !fifo_pop) begin
                fifo_count <= fifo_count + 5'd1;
            end else if (fifo_pop && !fifo_push) begin
                fifo_count <= fifo_count - 5'd1;
            end
        end
    end

    // Skid buffer and port registers
    assign output_free = !report_valid || report_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            report_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else begin
            if (output_free) begin
                report_valid <= skid_valid || fifo_pop;
            end
            if (skid_valid) begin
                skid_valid <= !output_free;
            end else begin
                skid_valid <= fifo_pop && !output_free;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            report_data <= 64'd0;
        end else if (output_free) begin
            if (skid_valid) begin
                report_data <= skid_data;
            end else if (fifo_pop) begin
                report_data <= fifo_head;
            end
        end
    end

    always @(posedge clk) begin
        if (fifo_pop) begin
            skid_data <= fifo_head;
        end
    end

endmodule
