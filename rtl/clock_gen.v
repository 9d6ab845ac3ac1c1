// Clock generator: divide-by-2, glitch-free rate mux with the scan leg, scan muxes for clk_dfe and clk_ring
//
// clk_core is a NAND-NAND mux of clk_pll (n30 leg), the divider's QN (n15 leg)
// and clk_scan (scan leg, static). Each functional leg has an arm flop on the
// rising clk_pll edge that waits for the other leg's enable to drop, and an
// enable flop on the falling edge that changes only while that leg's clock is
// low: the n30 enable at any falling edge, the n15 enable only at a falling
// edge inside a low phase of the divider. A core reset, taken through our own
// synchronizer on the free-running clk_pll, requests the n30 leg through the
// same path and holds the divider with QN low, which can only lengthen a
// clk_div2 phase. No enable is ever cleared asynchronously, so clk_core keeps
// running through a core reset. The released reset (pll_rst_n) also holds the
// core's synchronizer, so the generator always leaves reset first.
module clock_gen (
    input  wire clk_pll,
    input  wire clk_scan,
    input  wire clk_dfe,
    input  wire clk_ring,
    input  wire scan_mode,
    input  wire rst_core_n,
    input  wire rate_select,
    output wire clk_core,
    output wire clk_dfe_tree,
    output wire clk_ring_tree,
    output wire clk_core_out,
    output wire rate_active,
    output wire pll_rst_n
);

    // Reset on clk_pll
    reset_sync u_pll_reset_sync (
        .clk         (clk_pll),
        .rst_n_async (rst_core_n),
        .rst_n       (pll_rst_n)
    );

    // Mode
    wire functional_mode;

    INVx1_ASAP7_75t_SL u_scan_mode_inv (
        .A (scan_mode),
        .Y (functional_mode)
    );

    // Divider
    // A held divider sits with QN low, the n15 leg's off state, so the hold
    // never cuts a clk_div2 phase short.
    wire divider_qn;
    wire divider_d;
    wire divider_hold = ~pll_rst_n;

    OR2x2_ASAP7_75t_SL u_div_hold (
        .A (divider_qn),
        .B (divider_hold),
        .Y (divider_d)
    );

    DFFHQNx1_ASAP7_75t_SL u_div_flop (
        .CLK (clk_pll),
        .D   (divider_d),
        .QN  (divider_qn)
    );

    // Rate request
    wire rate_pll;

    sync_2ff u_rate_sync (
        .clk (clk_pll),
        .d   (rate_select),
        .q   (rate_pll)
    );

    wire n15_request = rate_pll & pll_rst_n;

    // Leg arming, break before make
    wire n30_enable;
    wire n15_enable;
    reg  n30_arm;
    reg  n15_arm;

    always @(posedge clk_pll) begin
        n30_arm <= ~n15_request & ~n15_enable;
        n15_arm <= n15_request & ~n30_enable;
    end

    // Leg enables on the falling clk_pll edge
    // The n15 enable loads only while QN is low, which it stays until the next
    // rising edge, so the enable settles inside a clk_div2 low phase.
    wire n30_enable_d = ~n30_arm;
    wire n15_enable_d = divider_qn ? ~n15_enable : ~n15_arm;

    DFFLQNx1_ASAP7_75t_SL u_en_n30_flop (
        .CLK (clk_pll),
        .D   (n30_enable_d),
        .QN  (n30_enable)
    );

    DFFLQNx1_ASAP7_75t_SL u_en_n15_flop (
        .CLK (clk_pll),
        .D   (n15_enable_d),
        .QN  (n15_enable)
    );

    // Rate mux
    // The n30 path is two NAND3x1 stages entered on pin A with the other pins
    // high, so the rise and fall delays of the two stages cancel in the duty
    // cycle when their loads are matched.
    wire n30_leg;
    wire n15_leg;
    wire scan_leg;

    NAND3x1_ASAP7_75t_SL u_mux_n30_nand (
        .A (clk_pll),
        .B (n30_enable),
        .C (functional_mode),
        .Y (n30_leg)
    );

    NAND3x1_ASAP7_75t_SL u_mux_n15_nand (
        .A (divider_qn),
        .B (n15_enable),
        .C (functional_mode),
        .Y (n15_leg)
    );

    NAND2x1_ASAP7_75t_SL u_mux_scan_nand (
        .A (clk_scan),
        .B (scan_mode),
        .Y (scan_leg)
    );

    NAND3x1_ASAP7_75t_SL u_mux_out_nand (
        .A (n30_leg),
        .B (n15_leg),
        .C (scan_leg),
        .Y (clk_core)
    );

    // clk_dfe scan mux
    wire dfe_leg;
    wire dfe_scan_leg;

    NAND2xp5_ASAP7_75t_SL u_dfe_mux_func_nand (
        .A (clk_dfe),
        .B (functional_mode),
        .Y (dfe_leg)
    );

    NAND2xp5_ASAP7_75t_SL u_dfe_mux_scan_nand (
        .A (clk_scan),
        .B (scan_mode),
        .Y (dfe_scan_leg)
    );

    NAND2x1_ASAP7_75t_SL u_dfe_mux_out_nand (
        .A (dfe_leg),
        .B (dfe_scan_leg),
        .Y (clk_dfe_tree)
    );

    // clk_ring scan mux
    wire ring_leg;
    wire ring_scan_leg;

    NAND2xp5_ASAP7_75t_SL u_ring_mux_func_nand (
        .A (clk_ring),
        .B (functional_mode),
        .Y (ring_leg)
    );

    NAND2xp5_ASAP7_75t_SL u_ring_mux_scan_nand (
        .A (clk_scan),
        .B (scan_mode),
        .Y (ring_scan_leg)
    );

    NAND2x1_ASAP7_75t_SL u_ring_mux_out_nand (
        .A (ring_leg),
        .B (ring_scan_leg),
        .Y (clk_ring_tree)
    );

    // Forwarded clock
    BUFx4_ASAP7_75t_SL u_core_out_buf (
        .A (clk_core),
        .Y (clk_core_out)
    );

    // Active leg into clk_core
    sync_2ff u_rate_active_sync (
        .clk (clk_core),
        .d   (n15_enable),
        .q   (rate_active)
    );

endmodule
