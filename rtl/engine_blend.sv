module engine_blend #(
    parameter int PREDICTORS = 4,
    localparam int ERROR_BITS = 48 / PREDICTORS,
    localparam int SUM_BITS = ERROR_BITS + 2,
    localparam int CANDIDATES = PREDICTORS == 5 ? 4 : 3
) (
    input  logic        pipeline_clk,

    input  logic [CANDIDATES-1:0][15:0]         candidates_5,
    input  logic [1:0]                          median_choice_5,
    input  logic [PREDICTORS-1:0][SUM_BITS-1:0] error_sums_5,

    output logic [15:0] prediction_17
);

    localparam int NUMERATOR_BITS = $clog2(255 * PREDICTORS * 65536);
    localparam int DIVISOR_BITS = $clog2(255 * PREDICTORS + 1);

    logic [CANDIDATES-1:0][15:0] candidates_6;
    logic [CANDIDATES-1:0][15:0] candidates_7;
    logic [1:0]                  median_choice_6;
    logic [1:0]                  median_choice_7;
    logic [PREDICTORS-1:0][7:0]  weights_7;
    logic [NUMERATOR_BITS-1:0]   numerator_9;
    logic [DIVISOR_BITS-1:0]     divisor_9;

    engine_weights #(
        .PREDICTORS (PREDICTORS)
    ) u_weights (
        .pipeline_clk (pipeline_clk),
        .error_sums_5 (error_sums_5),
        .weights_7    (weights_7)
    );

    // predictions wait for their weights, inverted in stage 6 so that no inverter sits between
    // the kit's inverting flip-flops
    always_ff @(posedge pipeline_clk) begin
        candidates_6 <= ~candidates_5;
        candidates_7 <= ~candidates_6;
        median_choice_6 <= ~median_choice_5;
        median_choice_7 <= ~median_choice_6;
    end

    engine_product #(
        .PREDICTORS (PREDICTORS)
    ) u_product (
        .pipeline_clk    (pipeline_clk),
        .weights_7       (weights_7),
        .candidates_7    (candidates_7),
        .median_choice_7 (median_choice_7),
        .numerator_9     (numerator_9),
        .divisor_9       (divisor_9)
    );

    engine_divider #(
        .PREDICTORS (PREDICTORS)
    ) u_divider (
        .pipeline_clk (pipeline_clk),
        .numerator_9  (numerator_9),
        .divisor_9    (divisor_9),
        .quotient_17  (prediction_17)
    );

endmodule
