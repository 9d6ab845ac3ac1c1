// Flops of the kit for the rate-switch bench, with a start value for flops that have no reset
`timescale 1ns/1fs

// Icarus cannot elaborate the kit's asynchronous set/clear flop (ifnone edge paths), and its UDP stays unknown
// after the clear, so these models stand in for the kit's flops. START is the value a flop holds before its first
// clock edge. It stays unknown unless the netlist preparation is asked to start the flops at 0.
`celldefine
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output QN;
    input  D, RESETN, SETN, CLK;
    parameter START = 1'bx;

    reg state = START;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            state <= 1'b0;
        end else if (!SETN) begin
            state <= 1'b1;
        end else begin
            state <= D;
        end
    end

    not (QN, state);

    specify
        (CLK => QN) = 0;
        (RESETN => QN) = 0;
        (SETN => QN) = 0;
    endspecify
endmodule
`endcelldefine

`celldefine
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output QN;
    input  D, CLK;
    parameter START = 1'bx;

    reg state = START;

    always @(posedge CLK) begin
        state <= D;
    end

    not (QN, state);

    specify
        (posedge CLK => (QN +: !D)) = 0;
    endspecify
endmodule
`endcelldefine

`celldefine
module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
    output QN;
    input  D, CLK;
    parameter START = 1'bx;

    reg state = START;

    always @(negedge CLK) begin
        state <= D;
    end

    not (QN, state);

    specify
        (negedge CLK => (QN +: !D)) = 0;
    endspecify
endmodule
`endcelldefine

`celldefine
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output QN;
    input  D, SE, SI, CLK;
    parameter START = 1'bx;

    reg state = START;

    always @(posedge CLK) begin
        state <= SE ? SI : D;
    end

    not (QN, state);

    specify
        (posedge CLK => (QN +: ((SE && !SI) || (!SE && !D)))) = 0;
    endspecify
endmodule
`endcelldefine
