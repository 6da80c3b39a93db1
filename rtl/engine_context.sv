module engine_context (
    input  logic        pipeline_clk,

    input  logic [2:0][16:0] gradients_5,

    output logic [6:0]  context_7
);

    logic [2:0]  signs_5;
    logic [17:0] magnitudes [3];
    logic [17:0] signs_count;
    logic [17:0] first_sum;
    logic [17:0] first_carry;
    logic [17:0] activity_sum;
    logic [17:0] activity_carry;
    logic [17:0] activity_sum_6;
    logic [17:0] activity_carry_6;
    logic [17:0] total;
    logic [2:0]  signs_6;
    logic [3:0]  level;

    // stage 5: activity in carry-save form; |g| = (g xor sign) + sign
    assign signs_5 = {gradients_5[0][16], gradients_5[1][16], gradients_5[2][16]};

    for (genvar g = 0; g < 3; g++) begin : g_gradient
        assign magnitudes[g] = 18'(gradients_5[g][15:0] ^ {16{gradients_5[g][16]}});
    end

    assign signs_count = 18'(signs_5[0]) + 18'(signs_5[1]) + 18'(signs_5[2]);
    assign first_sum = magnitudes[0] ^ magnitudes[1] ^ magnitudes[2];
    assign first_carry = ((magnitudes[0] & magnitudes[1]) | (magnitudes[0] & magnitudes[2]) | (magnitudes[1] & magnitudes[2])) << 1;
    assign activity_sum = first_sum ^ first_carry ^ signs_count;
    assign activity_carry = ((first_sum & first_carry) | (first_sum & signs_count) | (first_carry & signs_count)) << 1;

    always_ff @(posedge pipeline_clk) begin
        activity_sum_6 <= activity_sum;
        activity_carry_6 <= activity_carry;
        signs_6 <= signs_5;
    end

    assign total = activity_sum_6 + activity_carry_6;

    // stage 6: level is the bit length of the activity, at most 15
    always_comb begin
        level = 4'd0;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            if (total[bit_index]) begin
                level = bit_index < 15 ? 4'(bit_index + 1) : 4'd15;
            end
        end
    end

    always_ff @(posedge pipeline_clk) begin
        context_7 <= {level, signs_6};
    end

endmodule
