module engine_context (
    input  logic        pipeline_clk,

    input  logic [2:0][16:0] gradients_5,

    output logic [6:0]  context_7
);

    logic [2:0]  signs_5;
    logic [17:0] activity;
    logic [17:0] activity_6;
    logic [2:0]  signs_6;
    logic [3:0]  level;

    // stage 5: activity; |g| = (g xor sign) + sign, the signs added as carries
    assign signs_5 = {gradients_5[0][16], gradients_5[1][16], gradients_5[2][16]};
    assign activity = 18'(gradients_5[0][15:0] ^ {16{gradients_5[0][16]}})
                    + 18'(gradients_5[1][15:0] ^ {16{gradients_5[1][16]}})
                    + 18'(gradients_5[2][15:0] ^ {16{gradients_5[2][16]}})
                    + 18'(signs_5[0]) + 18'(signs_5[1]) + 18'(signs_5[2]);

    always_ff @(posedge pipeline_clk) begin
        activity_6 <= activity;
        signs_6 <= signs_5;
    end

    // stage 6: level is the bit length of the activity, at most 15
    always_comb begin
        level = 4'd0;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            if (activity_6[bit_index]) begin
                level = bit_index < 15 ? 4'(bit_index + 1) : 4'd15;
            end
        end
    end

    always_ff @(posedge pipeline_clk) begin
        context_7 <= {level, signs_6};
    end

endmodule
