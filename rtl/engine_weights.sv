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

    logic [EXPONENT_BITS-1:0] exponents_6 [PREDICTORS];
    logic [3:0]               fractions_6 [PREDICTORS];
    logic [EXPONENT_BITS-1:0] minimum;

    // stage 5: leading one and the four bits below it
    for (genvar i = 0; i < PREDICTORS; i++) begin : g_normalize
        logic [EXPONENT_BITS-1:0] exponent;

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

    // stage 6: reciprocal, scaled to the largest weight
    always_comb begin
        minimum = exponents_6[0];
        for (int i = 1; i < PREDICTORS; i++) begin
            if (exponents_6[i] < minimum) begin
                minimum = exponents_6[i];
            end
        end
    end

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

        assign shift = exponents_6[i] - minimum;

        always_ff @(posedge pipeline_clk) begin
            weights_7[i] <= shift >= EXPONENT_BITS'(8) ? 8'd0 : reciprocal >> shift;
        end
    end

endmodule
