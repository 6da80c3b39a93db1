module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
    output QN,
    input  D,
    input  RESETN,
    input  SETN,
    input  CLK
);

    reg state;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            state <= 1'b1;
        end else if (!RESETN) begin
            state <= 1'b0;
        end else begin
            state <= D;
        end
    end

    assign QN = ~state;

endmodule

module SDFHx1_ASAP7_75t_L (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

    reg state;

    // an edge to an unknown clock level gives an unknown state, so that a clock
    // gate with an unknown enable is not taken for a working shift
    always @(posedge CLK) begin
        state <= (SE ? SI : D) ^ (CLK ^ CLK);
    end

    assign QN = ~state;

endmodule
