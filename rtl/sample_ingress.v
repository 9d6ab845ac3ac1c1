// Sample ingress: clk_dfe input stage and an 8-entry Gray-pointer FIFO into clk_core
//
// Each accepted sample is written as {spacing, wrap_phase, frame_start, data}. The
// core side keeps the head entry in its own register, loaded under the
// synchronized write pointer, so the correlator reads a stable word. The
// crossing is reset as a unit. A writer reset first marks the writer down and
// one clk_dfe cycle later clears the write pointer; the core side discards
// everything while it sees the writer down, so it follows the cleared pointer
// before it reads again and no entry is replayed. A core reset makes the core
// side step its read pointer up to the write pointer, discarding entries, and
// the writer accepts samples again once the core's reset-done has crossed back.
module sample_ingress (
    input  wire        clk_dfe,
    input  wire        rst_dfe_n,
    input  wire [63:0] sample_data,
    input  wire        sample_valid,
    input  wire        frame_start,

    input  wire        clk_core,
    input  wire        rst_core_n,
    output wire        smp_avail,
    output wire [63:0] smp_data,
    output wire        smp_frame_start,
    output wire [4:0]  smp_wrap_phase,
    output wire [5:0]  smp_spacing,
    input  wire        smp_pop,
    output reg  [31:0] drop_count,
    output reg         drop_overflow
);

    // Input register
    reg [63:0] data_in;
    reg        valid_in;
    reg        wrap_in;

    always @(posedge clk_dfe) begin
        data_in <= sample_data;
        valid_in <= sample_valid;
        wrap_in <= frame_start;
    end

    // Writer state
    reg [3:0]  write_binary;
    reg [3:0]  write_gray;
    reg        writer_alive;
    reg        writer_ready;
    reg [75:0] storage [0:7];

    // Reader state
    reg [3:0]  read_binary;
    reg [3:0]  read_gray;
    reg        reader_up;
    reg [75:0] head;
    reg        head_valid;

    // Synchronizers into clk_dfe
    wire [3:0] read_gray_sync;
    wire       reader_up_sync;

    sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
        .clk (clk_dfe),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    sync_2ff u_reader_up_sync (
        .clk (clk_dfe),
        .d   (reader_up),
        .q   (reader_up_sync)
    );

    // Synchronizers into clk_core
    wire [3:0] write_gray_sync;
    wire       alive_sync;

    sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
        .clk (clk_core),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    sync_2ff u_alive_sync (
        .clk (clk_core),
        .d   (writer_alive),
        .q   (alive_sync)
    );

    // Writer acceptance
    wire writer_link = writer_alive & writer_ready & reader_up_sync;
    wire fifo_full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    wire sample_offered = valid_in & rst_dfe_n & writer_link;
    wire sample_write = sample_offered & ~fifo_full;
    wire sample_drop = sample_offered & fifo_full;

    // Frame marking
    reg [4:0] phase_count;
    reg       wrap_pending;

    wire       mark_frame = wrap_in | wrap_pending;
    wire [4:0] wrap_phase = (wrap_in || !wrap_pending) ? 5'd0 : phase_count;

    always @(posedge clk_dfe) begin
        if (!rst_dfe_n) begin
            phase_count <= 5'd31;
        end else if (wrap_in) begin
            phase_count <= 5'd1;
        end else if (phase_count != 5'd31) begin
            phase_count <= phase_count + 5'd1;
        end
    end

    // The mark stays pending until a sample is actually written, so a dropped
    // sample does not lose the frame start. While the link is down the mark is
    // cleared instead, because a frame start from inside a core reset must not
    // reach the loop on the first sample after the release.
    always @(posedge clk_dfe) begin
        if (!rst_dfe_n) begin
            wrap_pending <= 1'b0;
        end else begin
            wrap_pending <= mark_frame & ~sample_write & writer_link;
        end
    end

    // Sample spacing
    reg [5:0] gap_count;

    always @(posedge clk_dfe) begin
        if (!rst_dfe_n) begin
            gap_count <= 6'd63;
        end else if (sample_write) begin
            gap_count <= 6'd1;
        end else if (gap_count != 6'd63) begin
            gap_count <= gap_count + 6'd1;
        end
    end

    // Storage write
    always @(posedge clk_dfe) begin
        if (sample_write) begin
            storage[write_binary[2:0]] <= {gap_count, wrap_phase, mark_frame, data_in};
        end
    end

    // Writer link state
    always @(posedge clk_dfe) begin
        writer_alive <= rst_dfe_n;
    end

    // After a writer reset the full flag is trusted again only once the read
    // pointer seen here has followed the cleared write pointer.
    always @(posedge clk_dfe) begin
        if (!rst_dfe_n) begin
            writer_ready <= 1'b0;
        end else if (read_gray_sync == write_gray) begin
            writer_ready <= 1'b1;
        end
    end

    // Write pointer
    // The pointer is cleared at the second reset edge, one clk_dfe cycle after
    // the writer went down. The core side, at least four times faster, has by
    // then seen the writer down and discards whatever the jump looks like.
    always @(posedge clk_dfe) begin
        if (!rst_dfe_n && !writer_alive) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (sample_write) begin
            write_binary <= write_binary + 4'd1;
            write_gray <= binary_to_gray(write_binary + 4'd1);
        end
    end

    // Reader link state
    always @(posedge clk_core) begin
        reader_up <= rst_core_n;
    end

    wire storage_ready = (read_gray != write_gray_sync);
    wire head_load = rst_core_n & alive_sync & storage_ready & (~head_valid | smp_pop);

    // Read pointer
    // Behind a writer reset the pointer follows the write pointer at once.
    // During a core reset it steps one entry per cycle, so the copy synchronized
    // into clk_dfe stays a valid Gray value.
    always @(posedge clk_core) begin
        if (!alive_sync) begin
            read_gray <= write_gray_sync;
            read_binary <= gray_to_binary(write_gray_sync);
        end else if (head_load || (!rst_core_n && storage_ready)) begin
            read_gray <= binary_to_gray(read_binary + 4'd1);
            read_binary <= read_binary + 4'd1;
        end
    end

    // Head register
    always @(posedge clk_core) begin
        if (!rst_core_n || !alive_sync) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (smp_pop) begin
            head_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (head_load) begin
            head <= storage[read_binary[2:0]];
        end
    end

    assign smp_avail = head_valid;
    assign smp_data = head[63:0];
    assign smp_frame_start = head[64];
    assign smp_wrap_phase = head[69:65];
    assign smp_spacing = head[75:70];

    // Drop counter
    reg [31:0] drop_total;
    reg        drop_dirty;
    reg        drop_resend;

    wire        drop_ready;
    wire        drop_link;
    wire        drop_valid;
    wire [32:0] drop_report;
    wire        drop_send = drop_ready & (drop_dirty | drop_resend);

    always @(posedge clk_dfe) begin
        if (!rst_dfe_n) begin
            drop_total <= 32'd0;
        end else if (sample_drop) begin
            drop_total <= drop_total + 32'd1;
        end
    end

    always @(posedge clk_dfe) begin
        if (!rst_dfe_n) begin
            drop_dirty <= 1'b0;
        end else if (sample_drop) begin
            drop_dirty <= 1'b1;
        end else if (drop_send) begin
            drop_dirty <= 1'b0;
        end
    end

    // The count is sent again after any break of the link, so a core reset
    // gets the current total back.
    always @(posedge clk_dfe) begin
        if (!rst_dfe_n || !drop_link) begin
            drop_resend <= 1'b1;
        end else if (drop_send) begin
            drop_resend <= 1'b0;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    toggle_handshake #(
        .REQUEST_WIDTH  (33),
        .RESPONSE_WIDTH (1)
    ) u_drop_handshake (
        .src_clk      (clk_dfe),
        .src_rst_n    (rst_dfe_n),
        .src_start    (drop_send),
        .src_request  ({drop_dirty, drop_total}),
        .src_ready    (drop_ready),
        .src_link     (drop_link),
        .src_done     (),
        .src_response (),
        .dst_clk      (clk_core),
        .dst_rst_n    (rst_core_n),
        .dst_valid    (drop_valid),
        .dst_request  (drop_report),
        .dst_done     (drop_valid),
        .dst_response (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            drop_count <= 32'd0;
        end else if (drop_valid) begin
            drop_count <= drop_report[31:0];
        end
    end

    always @(posedge clk_core) begin
        drop_overflow <= rst_core_n & drop_valid & drop_report[32];
    end

    // Gray code conversion
    function [3:0] binary_to_gray;
        input [3:0] value;
        begin
            binary_to_gray = value ^ {1'b0, value[3:1]};
        end
    endfunction

    function [3:0] gray_to_binary;
        input [3:0] value;
        begin
            gray_to_binary[3] = value[3];
            gray_to_binary[2] = value[3] ^ value[2];
            gray_to_binary[1] = value[3] ^ value[2] ^ value[1];
            gray_to_binary[0] = value[3] ^ value[2] ^ value[1] ^ value[0];
        end
    endfunction

endmodule
