// Simulation model of the kit's integrated clock gate, which its Liberty view gives only as a state table
// The enable latch is open while CLK is low, so the gated clock never takes a change of ENA or SE inside a high phase.
module ICGx1_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// The clock-tree stage sizes the gates up to ICGx3 of the same flavour, with the same pins and function
module ICGx3_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_SL gate (
        .CLK(CLK),
        .ENA(ENA),
        .SE(SE),
        .GCLK(GCLK)
    );

endmodule
