module engine_weights #(
    parameter int PREDICTORS = 4,
    localparam int ERROR_BITS = 48 / PREDICTORS,
    localparam int SUM_BITS = ERROR_BITS + 2
) (
    input  logic        pipeline_clk,

    input  logic [PREDICTORS-1:0][SUM_BITS-1:0] error_sums_5,

    output logic [PREDICTORS-1:0][7:0]          weights_7
);

    localparam int EXPONENT_BITS = $clog2(SUM_BITS);

    logic [SUM_BITS-1:1]      reaches [PREDICTORS];
    logic [SUM_BITS-1:1]      common;
    logic [EXPONENT_BITS-1:0] minimum;
    logic [EXPONENT_BITS-1:0] exponents_6 [PREDICTORS];
    logic [3:0]               fractions_6 [PREDICTORS];
    logic [EXPONENT_BITS-1:0] minimum_6;

    // stage 5: leading one, the four bits below it, and the least exponent;
    // bit k of common is set when every sum reaches 2^k
    always_comb begin
        common = '1;
        for (int i = 0; i < PREDICTORS; i++) begin
            common = common & reaches[i];
        end
    end

    always_comb begin
        minimum = '0;
        for (int k = 1; k < SUM_BITS; k++) begin
            if (common[k]) begin
                minimum = EXPONENT_BITS'(k);
            end
        end
    end

    for (genvar i = 0; i < PREDICTORS; i++) begin : g_normalize
        logic [EXPONENT_BITS-1:0] exponent;

        assign reaches[i][SUM_BITS-1] = error_sums_5[i][SUM_BITS-1];

        for (genvar k = 1; k < SUM_BITS - 1; k++) begin : g_reach
            assign reaches[i][k] = reaches[i][k + 1] || error_sums_5[i][k];
        end

        always_comb begin
            exponent = '0;
            for (int bit_index = 1; bit_index < SUM_BITS; bit_index++) begin
                if (error_sums_5[i][bit_index]) begin
                    exponent = EXPONENT_BITS'(bit_index);
                end
            end
        end

        always_ff @(posedge pipeline_clk) begin
            exponents_6[i] <= exponent;
            fractions_6[i] <= 4'({error_sums_5[i], 4'd0} >> exponent);
        end
    end

    always_ff @(posedge pipeline_clk) begin
        minimum_6 <= minimum;
    end

    // stage 6: reciprocal, scaled to the largest weight
    for (genvar i = 0; i < PREDICTORS; i++) begin : g_weight
        logic [7:0]               reciprocal;
        logic [EXPONENT_BITS-1:0] shift;

        // floor(4095 / (16 + f))
        always_comb begin
            case (fractions_6[i])
                4'd0:    reciprocal = 8'd255;
                4'd1:    reciprocal = 8'd240;
                4'd2:    reciprocal = 8'd227;
                4'd3:    reciprocal = 8'd215;
                4'd4:    reciprocal = 8'd204;
                4'd5:    reciprocal = 8'd195;
                4'd6:    reciprocal = 8'd186;
                4'd7:    reciprocal = 8'd178;
                4'd8:    reciprocal = 8'd170;
                4'd9:    reciprocal = 8'd163;
                4'd10:   reciprocal = 8'd157;
                4'd11:   reciprocal = 8'd151;
                4'd12:   reciprocal = 8'd146;
                4'd13:   reciprocal = 8'd141;
                4'd14:   reciprocal = 8'd136;
                default: reciprocal = 8'd132;
            endcase
        end

        assign shift = exponents_6[i] - minimum_6;

        always_ff @(posedge pipeline_clk) begin
            weights_7[i] <= shift >= EXPONENT_BITS'(8) ? 8'd0 : reciprocal >> shift;
        end
    end

endmodule
