module engine_product #(
    parameter int PREDICTORS = 4,
    localparam int NUMERATOR_BITS = $clog2(255 * PREDICTORS * 65536),
    localparam int DIVISOR_BITS = $clog2(255 * PREDICTORS + 1),
    localparam int CANDIDATES = PREDICTORS == 5 ? 4 : 3
) (
    input  logic        pipeline_clk,

    input  logic [PREDICTORS-1:0][7:0]  weights_7,
    input  logic [CANDIDATES-1:0][15:0] candidates_7,
    input  logic [1:0]                  median_choice_7,

    output logic [NUMERATOR_BITS-1:0]   numerator_9,
    output logic [DIVISOR_BITS-1:0]     divisor_9
);

    localparam int ROWS = 5 * PREDICTORS;
    localparam int PARTIAL = 5;

    // each negative Booth row is written as its inverted magnitude with an inverted
    // sign bit at bit 17, which leaves -2^(17+2j) per row for this one constant
    localparam logic [NUMERATOR_BITS-1:0] SIGN_CORRECTION = '0 - NUMERATOR_BITS'(85 * PREDICTORS * 131072);

    logic [15:0]               predictions [PREDICTORS];
    logic [NUMERATOR_BITS-1:0] rows [ROWS];
    logic [NUMERATOR_BITS-1:0] partial_7 [PARTIAL];
    logic [NUMERATOR_BITS-1:0] partial_8 [PARTIAL];
    logic [NUMERATOR_BITS-1:0] final_rows_8 [PARTIAL + 1];
    logic [NUMERATOR_BITS-1:0] sum_rows_8 [2];
    logic [DIVISOR_BITS-1:0]   divisor;
    logic [DIVISOR_BITS-1:0]   divisor_8;

    // stage 7: the median predictor takes its chosen candidate
    assign predictions[0] = median_choice_7 == 2'd0 ? candidates_7[0] : (median_choice_7 == 2'd1 ? candidates_7[1] : candidates_7[2]);

    for (genvar i = 1; i < PREDICTORS; i++) begin : g_prediction
        assign predictions[i] = candidates_7[i - 1];
    end

    // radix-4 Booth rows of W_i * p_i: four signed digits, then the top weight bit
    for (genvar i = 0; i < PREDICTORS; i++) begin : g_predictor
        logic [8:0] weight;
        logic [3:0] negative;

        assign weight = {weights_7[i], 1'b0};

        for (genvar j = 0; j < 4; j++) begin : g_digit
            logic [2:0]  triplet;
            logic        one;
            logic        two;
            logic [16:0] magnitude;

            assign triplet = weight[2 * j +: 3];
            assign one = triplet[1] ^ triplet[0];
            assign two = triplet == 3'b100 || triplet == 3'b011;
            assign negative[j] = triplet[2];
            assign magnitude = (one ? {1'b0, predictions[i]} : 17'd0) | (two ? {predictions[i], 1'b0} : 17'd0);
            assign rows[5 * i + j] = NUMERATOR_BITS'({!negative[j], magnitude ^ {17{negative[j]}}}) << (2 * j);
        end

        // the increments of the negative rows sit in the free low bits of the last row
        assign rows[5 * i + 4] = (weights_7[i][7] ? NUMERATOR_BITS'(predictions[i]) << 8 : '0) | NUMERATOR_BITS'({negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]});
    end

    engine_carry_save #(
        .WIDTH   (NUMERATOR_BITS),
        .INPUTS  (ROWS),
        .OUTPUTS (PARTIAL)
    ) u_products (
        .rows_in  (rows),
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

    // stage 8: add floor(D / 2) for rounding, which fits below the sign correction
    for (genvar r = 0; r < PARTIAL; r++) begin : g_final
        assign final_rows_8[r] = partial_8[r];
    end

    assign final_rows_8[PARTIAL] = SIGN_CORRECTION | NUMERATOR_BITS'(divisor_8 >> 1);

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
