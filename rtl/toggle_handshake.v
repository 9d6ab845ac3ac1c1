// Toggle handshake with held request and response data between two clocks
//
// The source flips a request toggle and holds the request word until the
// destination flips the acknowledge toggle back, and the response word rides on
// that acknowledge. The crossing is reset as a unit. While the destination is in
// reset, or sees the source closed, it absorbs the request toggle without acting
// on it. A source reset that finds its toggle high closes the link, waits until
// the destination has seen it closed and has caught up, returns the toggle to
// zero and opens again once out of reset, so a lone reset never replays,
// repeats or invents a transfer. The transfer in flight at a reset completes or
// is dropped whole.
module toggle_handshake #(
    parameter REQUEST_WIDTH  = 32,
    parameter RESPONSE_WIDTH = 32
) (
    input  wire                      src_clk,
    input  wire                      src_rst_n,
    input  wire                      src_start,
    input  wire [REQUEST_WIDTH-1:0]  src_request,
    output wire                      src_ready,
    output wire                      src_link,
    output reg                       src_done,
    output reg  [RESPONSE_WIDTH-1:0] src_response,

    input  wire                      dst_clk,
    input  wire                      dst_rst_n,
    output reg                       dst_valid,
    output reg  [REQUEST_WIDTH-1:0]  dst_request,
    input  wire                      dst_done,
    input  wire [RESPONSE_WIDTH-1:0] dst_response
);

    // Source registers
    reg                      request_toggle;
    reg [REQUEST_WIDTH-1:0]  request_held;
    reg                      src_alive;
    reg                      src_waiting;

    // Destination registers
    reg                      ack_toggle;
    reg                      dst_open;
    reg                      dst_echo;
    reg                      dst_busy;
    reg [RESPONSE_WIDTH-1:0] response_held;
    reg                      response_tag;

    // Synchronizers into the source
    wire ack_sync;
    wire open_sync;
    wire echo_sync;

    sync_2ff u_ack_sync (
        .clk (src_clk),
        .d   (ack_toggle),
        .q   (ack_sync)
    );

    sync_2ff u_open_sync (
        .clk (src_clk),
        .d   (dst_open),
        .q   (open_sync)
    );

    sync_2ff u_echo_sync (
        .clk (src_clk),
        .d   (dst_echo),
        .q   (echo_sync)
    );

    // Synchronizers into the destination
    wire request_sync;
    wire alive_sync;

    sync_2ff u_request_sync (
        .clk (dst_clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    sync_2ff u_alive_sync (
        .clk (dst_clk),
        .d   (src_alive),
        .q   (alive_sync)
    );

    // Source status
    wire request_pending = request_toggle ^ ack_sync;
    wire start_accepted = src_start & src_ready;

    assign src_link = src_alive & echo_sync & open_sync;
    assign src_ready = src_link & src_rst_n & ~request_pending & ~src_waiting;

    // Source link state
    // Every source reset closes the link. The toggle and the link flag have no
    // reset of their own, and closing on the reset alone brings both to known
    // values from power-up, in four-state simulation too.
    always @(posedge src_clk) begin
        if (!src_rst_n) begin
            src_alive <= 1'b0;
        end else if (!src_alive && !echo_sync && !open_sync && !request_pending && !request_toggle) begin
            src_alive <= 1'b1;
        end
    end

    // Request toggle
    // While closed the toggle returns to zero only after the destination has
    // seen the link closed, so the change is absorbed there and never read as a
    // request. The link opens again only once the acknowledge has caught up.
    always @(posedge src_clk) begin
        if (!src_alive) begin
            if (echo_sync || open_sync) begin
                request_toggle <= request_toggle;
            end else begin
                request_toggle <= 1'b0;
            end
        end else if (start_accepted) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Held request word
    always @(posedge src_clk) begin
        if (start_accepted) begin
            request_held <= src_request;
        end
    end

    // Response return
    always @(posedge src_clk) begin
        if (!src_rst_n || !src_alive) begin
            src_waiting <= 1'b0;
        end else if (start_accepted) begin
            src_waiting <= 1'b1;
        end else if (!request_pending) begin
            src_waiting <= 1'b0;
        end
    end

    // An absorbed request leaves the response tag behind the toggle, so it
    // never reports as done.
    always @(posedge src_clk) begin
        src_done <= src_waiting & src_alive & src_rst_n & ~request_pending & (response_tag == request_toggle);
    end

    always @(posedge src_clk) begin
        if (src_waiting && !request_pending) begin
            src_response <= response_held;
        end
    end

    // Destination link state
    always @(posedge dst_clk) begin
        dst_echo <= alive_sync;
        dst_open <= dst_rst_n & alive_sync;
    end

    wire dst_live = dst_open & dst_rst_n;
    wire request_new = request_sync ^ ack_toggle;

    // Acknowledge toggle
    always @(posedge dst_clk) begin
        if (!dst_live) begin
            ack_toggle <= request_sync;
        end else if (dst_busy && dst_done) begin
            ack_toggle <= request_sync;
        end
    end

    // Request delivery
    always @(posedge dst_clk) begin
        if (!dst_live) begin
            dst_busy <= 1'b0;
        end else if (dst_busy) begin
            dst_busy <= ~dst_done;
        end else begin
            dst_busy <= request_new;
        end
    end

    always @(posedge dst_clk) begin
        dst_valid <= dst_live & ~dst_busy & request_new;
    end

    always @(posedge dst_clk) begin
        if (dst_live && !dst_busy && request_new) begin
            dst_request <= request_held;
        end
    end

    // Held response word
    always @(posedge dst_clk) begin
        if (dst_live && dst_busy && dst_done) begin
            response_held <= dst_response;
        end
    end

    // The tag marks which request the held response belongs to. Whatever the
    // destination absorbs gets the opposite tag, including a response that a
    // destination reset overtakes before the source has read it.
    always @(posedge dst_clk) begin
        if (!dst_live) begin
            response_tag <= ~request_sync;
        end else if (dst_busy && dst_done) begin
            response_tag <= request_sync;
        end
    end

endmodule
