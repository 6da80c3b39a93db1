module engine_errors #(
    parameter int PREDICTORS = 4,
    localparam int ERROR_BITS = 48 / PREDICTORS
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
    input  logic [PREDICTORS-1:0][15:0] predictions_5,

    output logic        error_write,
    output logic        error_write_stripe,
    output logic [6:0]  error_write_column,
    output logic [47:0] error_write_data
);

    localparam int USED_BITS = PREDICTORS * ERROR_BITS;
    localparam logic [ERROR_BITS-1:0] SATURATED = '1;

    logic [USED_BITS-1:0] west_errors [2];
    logic [6:0]           next_columns [2];
    logic [USED_BITS-1:0] errors_5;
    logic [6:0]           column_5;

    // saturated error magnitudes
    for (genvar i = 0; i < PREDICTORS; i++) begin : g_predictor
        logic [15:0] magnitude;

        assign magnitude = value_5 >= predictions_5[i] ? value_5 - predictions_5[i] : predictions_5[i] - value_5;
        assign errors_5[i * ERROR_BITS +: ERROR_BITS] = magnitude > 16'(SATURATED) ? SATURATED : ERROR_BITS'(magnitude);
        assign west_errors_4[i] = row_first_4 ? '0 : west_errors[stripe_4][i * ERROR_BITS +: ERROR_BITS];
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
        logic [USED_BITS-1:0] west_error;
        logic [6:0]           next_column;

        clock_gate u_stripe_gate (
            .clk         (clk),
            .enable      (valid_5 && stripe_5 == 1'(s)),
            .test_enable (scan_en),
            .gated_clk   (stripe_clk)
        );

        always_ff @(posedge stripe_clk) begin
            west_error <= errors_5;
            next_column <= column_5 + 7'd1;
        end

        assign west_errors[s] = west_error;
        assign next_columns[s] = next_column;
    end

endmodule
