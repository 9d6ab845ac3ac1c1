// Rate switch and core reset sweep of clock_gen with zero-delay kit cell models
`timescale 1ps/1fs
module clock_gen_tb;
    reg clk_pll = 0;
    reg clk_scan = 0;
    reg clk_dfe = 0;
    reg clk_ring = 0;
    reg scan_mode = 0;
    reg rst_core_n = 0;
    reg rate_request = 0;
    wire clk_core, clk_dfe_tree, clk_ring_tree, clk_core_out, rate_active, pll_rst_n;

    always #470.588 clk_pll = ~clk_pll;
    always #5000 clk_scan = ~clk_scan;
    always #4069.0105 clk_dfe = ~clk_dfe;
    always #10000 clk_ring = ~clk_ring;

    // Core side: reset synchronizer, cleared until the generator has released its own, and the RATE register
    wire core_rst_n;
    wire core_clear_n = rst_core_n & pll_rst_n;
    reset_sync u_core_reset (.clk(clk_core), .rst_n_async(core_clear_n), .rst_n(core_rst_n));
    reg control_rate;
    always @(posedge clk_core) begin
        if (!core_rst_n) control_rate <= 1'b0;
        else control_rate <= rate_request;
    end

    clock_gen dut (
        .clk_pll(clk_pll), .clk_scan(clk_scan), .clk_dfe(clk_dfe), .clk_ring(clk_ring),
        .scan_mode(scan_mode), .rst_core_n(rst_core_n), .rate_select(control_rate),
        .clk_core(clk_core), .clk_dfe_tree(clk_dfe_tree), .clk_ring_tree(clk_ring_tree),
        .clk_core_out(clk_core_out), .rate_active(rate_active), .pll_rst_n(pll_rst_n));

    // The generator leaves reset first, at every release
    realtime pll_release = -1.0;
    integer releases = 0;
    always @(posedge pll_rst_n) pll_release = $realtime;
    always @(posedge core_rst_n) begin
        releases = releases + 1;
        if (pll_rst_n !== 1'b1 || pll_release < 0.0 || pll_release >= $realtime) begin
            errors = errors + 1;
            $display("ERROR %0t: core reset released before the generator's", $realtime);
        end
    end

    // Phase checker at the mux output
    realtime last_edge = 0;
    realtime shortest_high = 1.0e9, shortest_low = 1.0e9, longest_gap = 0;
    integer errors = 0;
    integer edges = 0;
    reg checking = 0;
    always @(clk_core) begin
        if (checking && (clk_core === 1'b0 || clk_core === 1'b1)) begin
            if (clk_core === 1'b0 && ($realtime - last_edge) < shortest_high) shortest_high = $realtime - last_edge;
            if (clk_core === 1'b1 && ($realtime - last_edge) < shortest_low) shortest_low = $realtime - last_edge;
            if (($realtime - last_edge) < 470.0) begin
                errors = errors + 1;
                $display("ERROR %0t: %s phase of %0.3f ps", $realtime, clk_core ? "low" : "high", $realtime - last_edge);
            end
            if (($realtime - last_edge) > longest_gap) longest_gap = $realtime - last_edge;
            edges = edges + 1;
        end
        if (checking && clk_core !== 1'b0 && clk_core !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR %0t: clk_core unknown", $realtime);
        end
        last_edge = $realtime;
    end

    // Both functional legs must never be enabled together
    always @(dut.n30_enable or dut.n15_enable) begin
        if (checking && dut.n30_enable === 1'b1 && dut.n15_enable === 1'b1) begin
            errors = errors + 1;
            $display("ERROR %0t: both leg enables high", $realtime);
        end
    end

    // Clock must keep running: no gap longer than 10 clk_pll periods
    always @(posedge clk_pll) begin
        if (checking && ($realtime - last_edge) > 9412.0) begin
            errors = errors + 1;
            $display("ERROR %0t: clk_core stopped", $realtime);
            last_edge = $realtime;
        end
    end

    task wait_active(input expected);
        integer n;
        begin
            n = 0;
            while (rate_active !== expected && n < 200) begin
                @(posedge clk_pll);
                n = n + 1;
            end
            if (rate_active !== expected) begin
                errors = errors + 1;
                $display("ERROR %0t: rate_active did not reach %b", $realtime, expected);
            end
        end
    endtask

    task measure_period(input real expected);
        realtime t0;
        begin
            @(posedge clk_core);
            t0 = $realtime;
            repeat (8) @(posedge clk_core);
            if (($realtime - t0) / 8.0 > expected + 1.0 || ($realtime - t0) / 8.0 < expected - 1.0) begin
                errors = errors + 1;
                $display("ERROR %0t: clk_core period %0.3f, expected %0.3f", $realtime, ($realtime - t0) / 8.0, expected);
            end
        end
    endtask

    integer step, k, seed;
    realtime div2_edge;
    integer switches = 0;
    initial begin
        seed = 7;
        #20000 rst_core_n = 1;
        #20000;
        checking = 1;
        if (rate_active !== 1'b0) begin errors = errors + 1; $display("ERROR rate_active after reset"); end
        measure_period(941.176);

        // n30 -> n15 -> n30
        rate_request = 1; wait_active(1); measure_period(1882.352); switches = switches + 1;
        rate_request = 0; wait_active(0); measure_period(941.176); switches = switches + 1;

        // Requests at random times, some shorter than a switch
        for (k = 0; k < 200; k = k + 1) begin
            #($unsigned($random(seed)) % 20000);
            rate_request = ~rate_request;
            switches = switches + 1;
        end

        // A request that came shortly before may still be switching while rate_active reads 0, so we give it the
        // 200 clk_pll cycles that wait_active allows before measuring
        rate_request = 0;
        #(200 * 941.176);
        wait_active(0); measure_period(941.176);

        // Core reset at 100 ps steps across a clk_div2 period in n15
        for (step = 0; step < 19; step = step + 1) begin
            rate_request = 1; wait_active(1);
            @(posedge dut.divider_qn);
            div2_edge = $realtime;
            #(step * 100.0);
            rst_core_n = 0;
            rate_request = 0;
            #(5000 + step * 37);
            rst_core_n = 1;
            wait (core_rst_n === 1'b1);
            if (rate_active !== 1'b0 || dut.n30_enable !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0t: core reset at step %0d did not leave the n30 leg", $realtime, step);
            end
            measure_period(941.176);
        end

        // Reset held while a switch is requested
        rate_request = 1; wait_active(1);
        rst_core_n = 0;
        rate_request = 0;
        #3000 rst_core_n = 1;
        wait (core_rst_n === 1'b1);
        measure_period(941.176);

        // Scan mode: every tree on clk_scan
        checking = 0;
        scan_mode = 1;
        #30000;
        for (k = 0; k < 20; k = k + 1) begin
            #1234;
            if (clk_core !== clk_scan || clk_dfe_tree !== clk_scan || clk_ring_tree !== clk_scan || clk_core_out !== clk_scan) begin
                errors = errors + 1;
                $display("ERROR %0t: scan mode tree not on clk_scan", $realtime);
            end
        end
        scan_mode = 0;
        #30000;
        for (k = 0; k < 20; k = k + 1) begin
            #1234;
            if (clk_dfe_tree !== clk_dfe || clk_ring_tree !== clk_ring) begin
                errors = errors + 1;
                $display("ERROR %0t: functional tree not on its clock", $realtime);
            end
        end

        $display("edges %0d switches %0d releases %0d shortest high %0.3f ps shortest low %0.3f ps longest phase %0.3f ps",
                 edges, switches, releases, shortest_high, shortest_low, longest_gap);
        if (errors == 0) $display("PASS clock_gen_tb");
        else $display("FAIL clock_gen_tb errors=%0d", errors);
        $finish;
    end
endmodule
