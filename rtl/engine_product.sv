module engine_product #(
    parameter int PREDICTORS = 4,
    localparam int NUMERATOR_BITS = $clog2(255 * PREDICTORS * 65536),
    localparam int DIVISOR_BITS = $clog2(255 * PREDICTORS + 1)
) (
    input  logic        pipeline_clk,

    input  logic [PREDICTORS-1:0][7:0]  weights_7,
    input  logic [PREDICTORS-1:0][15:0] predictions_7,

    output logic [NUMERATOR_BITS-1:0]   numerator_9,
    output logic [DIVISOR_BITS-1:0]     divisor_9
);

    localparam int PRODUCTS = 8 * PREDICTORS;
    localparam int PARTIAL = 4;

    logic [NUMERATOR_BITS-1:0] products [PRODUCTS];
    logic [NUMERATOR_BITS-1:0] partial_7 [PARTIAL];
    logic [NUMERATOR_BITS-1:0] partial_8 [PARTIAL];
    logic [NUMERATOR_BITS-1:0] final_rows_8 [PARTIAL + 1];
    logic [NUMERATOR_BITS-1:0] sum_rows_8 [2];
    logic [DIVISOR_BITS-1:0]   divisor;
    logic [DIVISOR_BITS-1:0]   divisor_8;

    // stage 7: one row per weight bit, reduced to four rows
    for (genvar i = 0; i < PREDICTORS; i++) begin : g_predictor
        for (genvar j = 0; j < 8; j++) begin : g_bit
            assign products[8 * i + j] = weights_7[i][j] ? NUMERATOR_BITS'(predictions_7[i]) << j : '0;
        end
    end

    engine_carry_save #(
        .WIDTH   (NUMERATOR_BITS),
        .INPUTS  (PRODUCTS),
        .OUTPUTS (PARTIAL)
    ) u_products (
        .rows_in  (products),
        .rows_out (partial_7)
    );

    always_comb begin
        divisor = '0;
        for (int i = 0; i < PREDICTORS; i++) begin
            divisor = divisor + DIVISOR_BITS'(weights_7[i]);
        end
    end

    always_ff @(posedge pipeline_clk) begin
        for (int r = 0; r < PARTIAL; r++) begin
            partial_8[r] <= partial_7[r];
        end
        divisor_8 <= divisor;
    end

    // stage 8: add floor(D / 2) for rounding and resolve the carries
    for (genvar r = 0; r < PARTIAL; r++) begin : g_final
        assign final_rows_8[r] = partial_8[r];
    end

    assign final_rows_8[PARTIAL] = NUMERATOR_BITS'(divisor_8 >> 1);

    engine_carry_save #(
        .WIDTH   (NUMERATOR_BITS),
        .INPUTS  (PARTIAL + 1),
        .OUTPUTS (2)
    ) u_rounding (
        .rows_in  (final_rows_8),
        .rows_out (sum_rows_8)
    );

    always_ff @(posedge pipeline_clk) begin
        numerator_9 <= sum_rows_8[0] + sum_rows_8[1];
        divisor_9 <= divisor_8;
    end

endmodule
