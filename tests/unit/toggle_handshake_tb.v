// Lone resets on either side of toggle_handshake with transfers in flight
`timescale 1ns/1ps
module toggle_handshake_tb;
    parameter real SRC_HALF = 0.5;
    parameter real DST_HALF = 4.069;
    parameter integer SEED = 1;

    reg src_clk = 0, dst_clk = 0;
    reg src_rst_async = 0, dst_rst_async = 0;
    always #(SRC_HALF) src_clk = ~src_clk;
    always #(DST_HALF) dst_clk = ~dst_clk;

    wire src_rst_n, dst_rst_n;
    reset_sync u_src_reset (.clk(src_clk), .rst_n_async(src_rst_async), .rst_n(src_rst_n));
    reset_sync u_dst_reset (.clk(dst_clk), .rst_n_async(dst_rst_async), .rst_n(dst_rst_n));

    reg         src_start = 0;
    reg  [31:0] src_request = 0;
    wire        src_ready, src_link, src_done;
    wire [31:0] src_response;
    wire        dst_valid;
    wire [31:0] dst_request;
    reg         dst_done = 0;
    reg  [31:0] dst_response = 0;

    toggle_handshake #(.REQUEST_WIDTH(32), .RESPONSE_WIDTH(32)) dut (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_start(src_start), .src_request(src_request),
        .src_ready(src_ready), .src_link(src_link), .src_done(src_done), .src_response(src_response),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_valid(dst_valid), .dst_request(dst_request),
        .dst_done(dst_done), .dst_response(dst_response));

    integer seed = SEED;
    integer errors = 0;

    // Source: accepts numbered transfers, each one only once
    reg [31:0] next_seq = 1;
    reg [31:0] outstanding = 0;
    realtime   accept_time [0:65535];
    reg        traffic = 0;
    integer    accepted = 0;
    always @(posedge src_clk) begin
        if (src_start && src_ready) begin
            accept_time[src_request[15:0]] = $realtime;
            outstanding <= src_request;
            next_seq <= next_seq + 1;
            accepted = accepted + 1;
        end
    end
    always @(negedge src_clk) begin
        src_start <= traffic && ($unsigned($random(seed)) % 4 != 0);
        src_request <= next_seq;
    end

    // Reset log
    realtime last_reset = -1.0;
    always @(posedge src_clk) if (!src_rst_n) last_reset = $realtime;
    always @(posedge dst_clk) if (!dst_rst_n) last_reset = $realtime;

    // Destination: takes each request once, answers after 0 to 3 cycles
    reg [31:0] last_received = 0;
    integer    delivered = 0, lost = 0, done_count = 0;
    integer    pending_delay = -1;
    reg [31:0] pending_value;
    integer    k;
    always @(posedge dst_clk) begin
        if (dst_valid) begin
            if (dst_request <= last_received || dst_request >= next_seq) begin
                errors = errors + 1;
                $display("ERROR %0t: destination got %0d after %0d (next %0d)", $realtime, dst_request, last_received, next_seq);
            end else begin
                for (k = last_received + 1; k < dst_request; k = k + 1) begin
                    lost = lost + 1;
                    if (last_reset < accept_time[k[15:0]]) begin
                        errors = errors + 1;
                        $display("ERROR %0t: transfer %0d lost with no reset since its start", $realtime, k);
                    end
                end
            end
            last_received = dst_request;
            delivered = delivered + 1;
            pending_delay = $unsigned($random(seed)) % 4;
            pending_value = dst_request;
        end
    end
    always @(negedge dst_clk) begin
        dst_done <= 0;
        if (pending_delay == 0) begin
            dst_done <= 1;
            dst_response <= pending_value ^ 32'hA5A5_0000;
            pending_delay = -1;
        end else if (pending_delay > 0) begin
            pending_delay = pending_delay - 1;
        end
    end

    // Responses belong to the outstanding transfer
    always @(posedge src_clk) begin
        if (src_done) begin
            done_count = done_count + 1;
            if (src_response !== (outstanding ^ 32'hA5A5_0000)) begin
                errors = errors + 1;
                $display("ERROR %0t: response %h for transfer %0d", $realtime, src_response, outstanding);
            end
        end
    end

    // No unknown control outputs once both resets have been through
    reg settled = 0;
    always @(posedge src_clk) if (settled && (src_ready === 1'bx || src_done === 1'bx || src_link === 1'bx)) begin
        errors = errors + 1; $display("ERROR %0t: unknown source control", $realtime);
    end
    always @(posedge dst_clk) if (settled && dst_valid === 1'bx) begin
        errors = errors + 1; $display("ERROR %0t: unknown destination control", $realtime);
    end

    integer round, odd_in_flight = 0, resets = 0;
    real hold;
    initial begin
        #200;
        src_rst_async = 1;
        dst_rst_async = 1;
        #400;
        settled = 1;
        traffic = 1;
        for (round = 0; round < 400; round = round + 1) begin
            #(50 + $unsigned($random(seed)) % 400);
            // Reset while a transfer is in flight after an odd number of toggles
            if (dut.request_toggle == 1'b0 && dut.request_toggle != dut.ack_sync) odd_in_flight = odd_in_flight + 1;
            hold = 2 + ($unsigned($random(seed)) % 80);
            resets = resets + 1;
            if (round % 2 == 0) begin
                src_rst_async = 0; #(hold); src_rst_async = 1;
            end else begin
                dst_rst_async = 0; #(hold); dst_rst_async = 1;
            end
        end
        #2000;
        traffic = 0;
        #2000;
        $display("accepted %0d delivered %0d lost %0d done %0d resets %0d (%0d with an odd count and one in flight)",
                 accepted, delivered, lost, done_count, resets, odd_in_flight);
        if (delivered < accepted / 2 || odd_in_flight == 0) begin
            errors = errors + 1;
            $display("ERROR: too little traffic to judge");
        end
        if (errors == 0) $display("PASS toggle_handshake_tb");
        else $display("FAIL toggle_handshake_tb errors=%0d", errors);
        $finish;
    end
endmodule
