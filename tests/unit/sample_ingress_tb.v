// sample_ingress: overflow counting, then lone resets of either side with entries in flight
`timescale 1ns/1ps
module sample_ingress_tb;
    parameter real CORE_HALF = 0.470588;
    parameter integer SAMPLE_EVERY = 16;
    parameter integer SEED = 5;

    reg clk_dfe = 0, clk_core = 0;
    always #4.0690105 clk_dfe = ~clk_dfe;
    always #(CORE_HALF) clk_core = ~clk_core;
    reg rst_dfe_async = 0, rst_core_async = 0;
    wire rst_dfe_n, rst_core_n;
    reset_sync u_dfe_reset (.clk(clk_dfe), .rst_n_async(rst_dfe_async), .rst_n(rst_dfe_n));
    reset_sync u_core_reset (.clk(clk_core), .rst_n_async(rst_core_async), .rst_n(rst_core_n));

    reg  [63:0] sample_data = 0;
    reg         sample_valid = 0;
    reg         frame_start = 0;
    wire        smp_avail, smp_frame_start;
    wire [63:0] smp_data;
    wire [4:0]  smp_wrap_phase;
    wire [5:0]  smp_spacing;
    reg         smp_pop = 0;
    wire [31:0] drop_count;
    wire        drop_overflow;

    sample_ingress dut (
        .clk_dfe(clk_dfe), .rst_dfe_n(rst_dfe_n), .sample_data(sample_data), .sample_valid(sample_valid),
        .frame_start(frame_start), .clk_core(clk_core), .rst_core_n(rst_core_n), .smp_avail(smp_avail),
        .smp_data(smp_data), .smp_frame_start(smp_frame_start), .smp_wrap_phase(smp_wrap_phase),
        .smp_spacing(smp_spacing), .smp_pop(smp_pop), .drop_count(drop_count), .drop_overflow(drop_overflow));

    integer seed = SEED;
    integer drops_before = -1;
    real reopen_loss = 0.0;
    integer errors = 0;

    // Port side: samples numbered from 1, frame start every 700 cycles
    integer cycle = 0;
    integer frame_count = 0;
    reg [31:0] next_seq = 1;
    reg traffic = 0;
    integer spacing_jitter = 0;
    integer since_sample = 0;
    integer port_cycle [0:65535];
    always @(negedge clk_dfe) begin
        cycle = cycle + 1;
        frame_count = (frame_count == 699) ? 0 : frame_count + 1;
        frame_start <= (frame_count == 0);
        since_sample = since_sample + 1;
        if (traffic && since_sample >= SAMPLE_EVERY + spacing_jitter) begin
            sample_valid <= 1;
            sample_data <= {~next_seq, next_seq};
            port_cycle[next_seq[15:0]] = cycle;
            next_seq = next_seq + 1;
            since_sample = 0;
            spacing_jitter = ($unsigned($random(seed)) % 8 == 0) ? ($unsigned($random(seed)) % 40) : 0;
        end else begin
            sample_valid <= 0;
        end
    end

    // Expected word of every written sample, from the port cycle and the write strobe
    reg [11:0] expected [0:65535];
    integer last_write_cycle = -1000;
    integer last_wrap_cycle = -1000;
    reg     wrap_open = 0;
    integer in_cycle = 0;
    integer gap, phase;
    reg [31:0] seq_in;
    always @(posedge clk_dfe) begin
        // values at the input register belong to the port cycle before
        if (!rst_dfe_n) begin
            last_write_cycle = -1000;
            wrap_open = 0;
            last_wrap_cycle = -1000;
        end else begin
            if (dut.wrap_in) begin
                wrap_open = 1;
                last_wrap_cycle = cycle - 1;
            end
            if (dut.sample_write) begin
                seq_in = dut.data_in[31:0];
                gap = cycle - 1 - last_write_cycle;
                if (gap > 63) gap = 63;
                phase = cycle - 1 - last_wrap_cycle;
                if (phase > 31) phase = 31;
                expected[seq_in[15:0]] = {gap[5:0], wrap_open ? phase[4:0] : 5'd0, wrap_open};
                wrap_open = 0;
                last_write_cycle = cycle - 1;
            end

            // A frame start that the writer cannot take with a sample is lost, and so is one still waiting for
            // a sample when a core reset reaches the writer, because the loop must see only frame starts that
            // come after the release
            if (!dut.writer_link) wrap_open = 0;
        end
    end

    // Core side
    reg  [31:0] last_received = 0;
    integer received = 0, lost = 0, lost_full = 0;
    realtime last_reset = -1.0;
    realtime arrival [0:65535];
    reg stall = 0;
    integer k;
    always @(posedge clk_dfe) if (!rst_dfe_n) last_reset = $realtime;
    always @(posedge clk_core) if (!rst_core_n) last_reset = $realtime;
    always @(posedge clk_dfe) if (sample_valid) arrival[sample_data[15:0]] = $realtime;

    always @(posedge clk_core) begin
        if (smp_pop && smp_avail) begin
            if (smp_data[31:0] !== ~smp_data[63:32] || smp_data[31:0] <= last_received || smp_data[31:0] >= next_seq) begin
                errors = errors + 1;
                $display("ERROR %0t: core got %0d after %0d", $realtime, smp_data[31:0], last_received);
            end else begin
                for (k = last_received + 1; k < smp_data[31:0]; k = k + 1) begin
                    lost = lost + 1;
                    if (last_reset < arrival[k[15:0]]) begin
                        if (drops_before >= 0 && arrival[k[15:0]] - last_reset < 32.6) begin
                            // dropped while the crossing reopens, at most four clk_dfe cycles after a reset
                            if (arrival[k[15:0]] - last_reset > reopen_loss) reopen_loss = arrival[k[15:0]] - last_reset;
                        end else begin
                            lost_full = lost_full + 1;
                        end
                    end
                end
                if ({smp_spacing, smp_wrap_phase, smp_frame_start} !== expected[smp_data[15:0]]) begin
                    errors = errors + 1;
                    $display("ERROR %0t: sample %0d spacing %0d phase %0d start %b, expected %h", $realtime,
                             smp_data[31:0], smp_spacing, smp_wrap_phase, smp_frame_start, expected[smp_data[15:0]]);
                end
            end
            last_received = smp_data[31:0];
            received = received + 1;
        end
    end
    always @(negedge clk_core) smp_pop <= smp_avail && !stall && ($unsigned($random(seed)) % 3 == 0);

    reg settled = 0;
    always @(posedge clk_core) if (settled && (smp_avail === 1'bx || drop_overflow === 1'bx)) begin
        errors = errors + 1; $display("ERROR %0t: unknown core control", $realtime);
    end

    integer round, resets_in_flight = 0, overflow_events = 0;
    always @(posedge clk_core) if (drop_overflow) overflow_events = overflow_events + 1;
    real hold;
    initial begin
        #100 rst_dfe_async = 1; rst_core_async = 1;
        #200 settled = 1;
        traffic = 1;

        // Overflow: long stalls of the core side, every loss must be counted
        repeat (6) begin
            #(2000 + $unsigned($random(seed)) % 2000);
            stall = 1;
            #(3000 + $unsigned($random(seed)) % 3000);
            stall = 0;
        end
        #3000;
        if (drop_count != lost_full || lost != lost_full || drop_count == 0 || overflow_events == 0) begin
            errors = errors + 1;
            $display("ERROR: drop count %0d, lost %0d (%0d while full), overflow events %0d", drop_count, lost, lost_full, overflow_events);
        end
        $display("overflow phase: received %0d lost %0d drop count %0d", received, lost, drop_count);

        // Lone resets, entries in flight
        drops_before = lost_full;
        for (round = 0; round < 200; round = round + 1) begin
            #(300 + $unsigned($random(seed)) % 600);
            // fill the FIFO part way without overflowing it
            stall = 1;
            #(100 + $unsigned($random(seed)) % (SAMPLE_EVERY * 50));
            stall = 0;
            if (dut.write_gray != dut.read_gray_sync || dut.head_valid) resets_in_flight = resets_in_flight + 1;
            hold = 5 + $unsigned($random(seed)) % 150;
            if (round % 2 == 0) begin
                rst_dfe_async = 0; #(hold); rst_dfe_async = 1;
            end else begin
                rst_core_async = 0; #(hold); rst_core_async = 1;
            end
            #(100);
        end
        #3000;
        traffic = 0;
        #3000;
        $display("reset phase: received %0d lost %0d, %0d resets with entries in flight, drop count %0d, latest loss %0.1f ns after a reset",
                 received, lost, resets_in_flight, drop_count, reopen_loss);
        if (lost_full != drops_before) begin
            errors = errors + 1;
            $display("ERROR: %0d samples lost with no reset or overflow", lost_full - drops_before);
        end
        if (resets_in_flight < 100) begin
            errors = errors + 1;
            $display("ERROR: too few resets with entries in flight");
        end
        if (errors == 0) $display("PASS sample_ingress_tb");
        else $display("FAIL sample_ingress_tb errors=%0d", errors);
        $finish;
    end
endmodule
