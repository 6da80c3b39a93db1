module engine_errors #(
    parameter int PREDICTORS = 4,
    localparam int ERROR_BITS = 48 / PREDICTORS,
    localparam int CANDIDATES = PREDICTORS == 5 ? 4 : 3
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        pipeline_clk,

    input  logic        stripe_4,
    input  logic        row_first_4,
    output logic [PREDICTORS-1:0][ERROR_BITS-1:0] west_errors_4,

    input  logic        valid_5,
    input  logic        stripe_5,
    input  logic        row_first_5,
    input  logic [15:0] value_5,
    input  logic [CANDIDATES-1:0][15:0] candidates_5,
    input  logic [1:0]  median_choice_5,

    output logic        error_write,
    output logic        error_write_stripe,
    output logic [6:0]  error_write_column,
    output logic [47:0] error_write_data
);

    localparam int USED_BITS = PREDICTORS * ERROR_BITS;

    logic [ERROR_BITS-1:0] candidate_errors [CANDIDATES];
    logic [ERROR_BITS-1:0] median_error;
    logic [USED_BITS-1:0]  errors_5;
    logic [USED_BITS-1:0]  west_words [2];
    logic [6:0]            next_columns [2];
    logic [6:0]            column_5;

    // saturated error magnitude of each distinct prediction
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
        logic [16:0] difference;
        logic [15:0] reverse;
        logic        negative;

        assign difference = 17'(value_5) - 17'(candidates_5[j]);
        assign reverse = candidates_5[j] - value_5;
        assign negative = difference[16];

        if (ERROR_BITS < 16) begin : g_saturate
            logic saturated;

            assign saturated = negative ? reverse[15:ERROR_BITS] != '0 : difference[15:ERROR_BITS] != '0;
            assign candidate_errors[j] = (negative ? reverse[ERROR_BITS-1:0] : difference[ERROR_BITS-1:0]) | {ERROR_BITS{saturated}};
        end else begin : g_full
            assign candidate_errors[j] = negative ? reverse : difference[15:0];
        end
    end

    // the median predictor's error is that of the candidate it chose
    assign median_error = median_choice_5 == 2'd0 ? candidate_errors[0] : (median_choice_5 == 2'd1 ? candidate_errors[1] : candidate_errors[2]);

    assign errors_5[ERROR_BITS-1:0] = median_error;

    for (genvar i = 1; i < PREDICTORS; i++) begin : g_predictor
        assign errors_5[i * ERROR_BITS +: ERROR_BITS] = candidate_errors[i - 1];
    end

    for (genvar i = 0; i < PREDICTORS; i++) begin : g_west
        assign west_errors_4[i] = row_first_4 ? '0 : west_words[stripe_4][i * ERROR_BITS +: ERROR_BITS];
    end

    assign column_5 = row_first_5 ? 7'd0 : next_columns[stripe_5];

    // row memory error write
    always_ff @(posedge clk) begin
        if (reset) begin
            error_write <= 1'b0;
        end else begin
            error_write <= valid_5;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        error_write_stripe <= stripe_5;
        error_write_column <= column_5;
        error_write_data <= 48'(errors_5);
    end

    // errors of the west pixel, read by the next pixel of the stripe in stage 4
    for (genvar s = 0; s < 2; s++) begin : g_stripe
        logic                 stripe_clk;
        logic [USED_BITS-1:0] west_word;
        logic [6:0]           next_column;

        clock_gate u_stripe_gate (
            .clk         (clk),
            .enable      (valid_5 && stripe_5 == 1'(s)),
            .test_enable (scan_en),
            .gated_clk   (stripe_clk)
        );

        always_ff @(posedge stripe_clk) begin
            west_word <= errors_5;
            next_column <= column_5 + 7'd1;
        end

        assign west_words[s] = west_word;
        assign next_columns[s] = next_column;
    end

endmodule
