// Configuration and status registers on clk_core, reached from the ring access handshake
module register_file (
    input  wire        clk,
    input  wire        rst_n,

    // Ring access
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [31:0] access_wdata,
    output reg         access_done,
    output reg  [31:0] access_rdata,

    // Configuration
    output reg         control_enable,
    output reg         control_rate,
    output reg  [1:0]  control_lmax,
    output reg  [1:0]  control_pattern,
    output reg         control_corr_enable,
    output reg  [31:0] frame_cycles,
    output wire        frame_cycles_start,
    input  wire        frame_cycles_ready,
    input  wire        frame_cycles_link,
    output reg  [31:0] ssb_period,
    output reg  [31:0] peak_threshold,
    output wire [15:0] holdover_frames,
    output wire [15:0] corr_deadband,
    output wire [7:0]  hf_timeout,
    output wire [1:0]  ratio_shift,
    output reg         half_frame_write,
    output reg         half_frame_bit,
    output reg  [7:0]  half_frame_burst,

    // Status
    input  wire        rate_active,
    input  wire [1:0]  loop_state,
    input  wire        drop_overflow,
    input  wire [31:0] drop_count,
    input  wire [31:0] sample_count,
    input  wire [31:0] busy_cycles,
    input  wire [31:0] drift,
    input  wire [31:0] osc_corr,
    input  wire [31:0] frame_error,
    input  wire [8:0]  record_count,
    input  wire [15:0] hf_discards,
    input  wire        ssb_result,
    input  wire [8:0]  ssb_nid1,
    input  wire [1:0]  ssb_nid2
);

    // Register addresses
    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CONTROL = 8'h01;
    localparam [7:0] ADDRESS_STATUS = 8'h02;
    localparam [7:0] ADDRESS_FRAME_CYCLES = 8'h03;
    localparam [7:0] ADDRESS_SSB_PERIOD = 8'h04;
    localparam [7:0] ADDRESS_PEAK_THRESHOLD = 8'h05;
    localparam [7:0] ADDRESS_HOLDOVER_FRAMES = 8'h06;
    localparam [7:0] ADDRESS_CORR_DEADBAND = 8'h07;
    localparam [7:0] ADDRESS_HALF_FRAME = 8'h08;
    localparam [7:0] ADDRESS_HF_TIMEOUT = 8'h09;
    localparam [7:0] ADDRESS_STORE_RATIO = 8'h0B;
    localparam [7:0] ADDRESS_SAMPLE_COUNT = 8'h10;
    localparam [7:0] ADDRESS_BUSY_CYCLES = 8'h11;
    localparam [7:0] ADDRESS_DROP_COUNT = 8'h12;
    localparam [7:0] ADDRESS_DRIFT = 8'h13;
    localparam [7:0] ADDRESS_OSC_CORR = 8'h14;
    localparam [7:0] ADDRESS_FRAME_ERROR = 8'h15;
    localparam [7:0] ADDRESS_RECORD_COUNT = 8'h16;
    localparam [7:0] ADDRESS_SSB_COUNT = 8'h17;
    localparam [7:0] ADDRESS_LAST_CELL = 8'h18;
    localparam [7:0] ADDRESS_HF_DISCARDS = 8'h19;

    localparam [31:0] ID_VALUE = 32'h5A7A_0001;

    wire write_strobe = access_valid & access_write;

    // CONTROL
    always @(posedge clk) begin
        if (!rst_n) begin
            control_enable <= 1'b0;
            control_rate <= 1'b0;
            control_lmax <= 2'd0;
            control_pattern <= 2'd0;
            control_corr_enable <= 1'b0;
        end else if (write_strobe && access_address == ADDRESS_CONTROL) begin
            control_enable <= access_wdata[0];
            control_rate <= access_wdata[1];
            control_lmax <= access_wdata[3:2];
            control_pattern <= access_wdata[5:4];
            control_corr_enable <= access_wdata[6];
        end
    end

    // STATUS overflow flag, a new overflow wins over a clear in the same cycle
    reg overflow_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_seen <= 1'b0;
        end else if (drop_overflow) begin
            overflow_seen <= 1'b1;
        end else if (write_strobe && access_address == ADDRESS_STATUS && access_wdata[3]) begin
            overflow_seen <= 1'b0;
        end
    end

    // Timing settings
    // The narrow fields keep all 32 bits, which read back unchanged, except STORE_RATIO.
    reg [31:0] holdover_register;
    reg [31:0] deadband_register;
    reg [31:0] timeout_register;
    reg [1:0]  ratio_register;

    assign holdover_frames = holdover_register[15:0];
    assign corr_deadband = deadband_register[15:0];
    assign hf_timeout = timeout_register[7:0];
    assign ratio_shift = ratio_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_cycles <= 32'd1228800;
            ssb_period <= 32'd2457600;
            peak_threshold <= 32'h0001_0000;
            holdover_register <= 32'd8;
            deadband_register <= 32'd8;
            timeout_register <= 32'd4;
            ratio_register <= 2'd1;
        end else if (write_strobe) begin
            case (access_address)
                ADDRESS_FRAME_CYCLES: frame_cycles <= access_wdata;
                ADDRESS_SSB_PERIOD: ssb_period <= access_wdata;
                ADDRESS_PEAK_THRESHOLD: peak_threshold <= access_wdata;
                ADDRESS_HOLDOVER_FRAMES: holdover_register <= access_wdata;
                ADDRESS_CORR_DEADBAND: deadband_register <= access_wdata;
                ADDRESS_HF_TIMEOUT: timeout_register <= access_wdata;
                ADDRESS_STORE_RATIO: ratio_register <= access_wdata[1:0];
                default: ;
            endcase
        end
    end

    // FRAME_CYCLES copy on clk_dfe
    // The value is sent after every write and again after any break of the
    // crossing, so a lone clk_dfe reset gets the current setting back.
    reg frame_cycles_pending;

    assign frame_cycles_start = frame_cycles_ready & frame_cycles_pending;

    always @(posedge clk) begin
        if (!rst_n || !frame_cycles_link) begin
            frame_cycles_pending <= 1'b1;
        end else if (write_strobe && access_address == ADDRESS_FRAME_CYCLES) begin
            frame_cycles_pending <= 1'b1;
        end else if (frame_cycles_start) begin
            frame_cycles_pending <= 1'b0;
        end
    end

    // HALF_FRAME
    always @(posedge clk) begin
        if (!rst_n) begin
            half_frame_write <= 1'b0;
        end else begin
            half_frame_write <= write_strobe & (access_address == ADDRESS_HALF_FRAME);
        end
    end

    always @(posedge clk) begin
        if (write_strobe && access_address == ADDRESS_HALF_FRAME) begin
            half_frame_bit <= access_wdata[0];
            half_frame_burst <= access_wdata[15:8];
        end
    end

    // Resolved SSBs
    reg [31:0] ssb_count;
    reg [10:0] last_cell;

    always @(posedge clk) begin
        if (!rst_n) begin
            ssb_count <= 32'd0;
        end else if (ssb_result) begin
            ssb_count <= ssb_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_cell <= 11'd0;
        end else if (ssb_result) begin
            last_cell <= {ssb_nid1, ssb_nid2};
        end
    end

    // Read data
    always @(posedge clk) begin
        if (access_valid) begin
            case (access_address)
                ADDRESS_ID: access_rdata <= ID_VALUE;
                ADDRESS_CONTROL: access_rdata <= {25'd0, control_corr_enable, control_pattern, control_lmax, control_rate, control_enable};
                ADDRESS_STATUS: access_rdata <= {28'd0, overflow_seen, loop_state, rate_active};
                ADDRESS_FRAME_CYCLES: access_rdata <= frame_cycles;
                ADDRESS_SSB_PERIOD: access_rdata <= ssb_period;
                ADDRESS_PEAK_THRESHOLD: access_rdata <= peak_threshold;
                ADDRESS_HOLDOVER_FRAMES: access_rdata <= holdover_register;
                ADDRESS_CORR_DEADBAND: access_rdata <= deadband_register;
                ADDRESS_HF_TIMEOUT: access_rdata <= timeout_register;
                ADDRESS_STORE_RATIO: access_rdata <= {30'd0, ratio_register};
                ADDRESS_SAMPLE_COUNT: access_rdata <= sample_count;
                ADDRESS_BUSY_CYCLES: access_rdata <= busy_cycles;
                ADDRESS_DROP_COUNT: access_rdata <= drop_count;
                ADDRESS_DRIFT: access_rdata <= drift;
                ADDRESS_OSC_CORR: access_rdata <= osc_corr;
                ADDRESS_FRAME_ERROR: access_rdata <= frame_error;
                ADDRESS_RECORD_COUNT: access_rdata <= {23'd0, record_count};
                ADDRESS_SSB_COUNT: access_rdata <= ssb_count;
                ADDRESS_LAST_CELL: access_rdata <= {21'd0, last_cell};
                ADDRESS_HF_DISCARDS: access_rdata <= {16'd0, hf_discards};
                default: access_rdata <= 32'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_valid;
        end
    end

endmodule
