module engine_context (
    input  logic        pipeline_clk,

    input  logic [2:0][16:0] gradients_5,

    output logic [6:0]  context_7
);

    logic [2:0]  signs_5;
    logic [17:0] rows [4];
    logic [17:0] activity [2];
    logic [17:0] activity_6 [2];
    logic [17:0] total;
    logic [2:0]  signs_6;
    logic [3:0]  level;

    // stage 5: activity in carry-save form; |g| = (g xor sign) + sign
    assign signs_5 = {gradients_5[0][16], gradients_5[1][16], gradients_5[2][16]};

    for (genvar g = 0; g < 3; g++) begin : g_gradient
        assign rows[g] = 18'(gradients_5[g][15:0] ^ {16{gradients_5[g][16]}});
    end

    assign rows[3] = 18'(signs_5[0]) + 18'(signs_5[1]) + 18'(signs_5[2]);

    engine_carry_save #(
        .WIDTH   (18),
        .INPUTS  (4),
        .OUTPUTS (2)
    ) u_activity (
        .rows_in  (rows),
        .rows_out (activity)
    );

    always_ff @(posedge pipeline_clk) begin
        activity_6[0] <= activity[0];
        activity_6[1] <= activity[1];
        signs_6 <= signs_5;
    end

    assign total = activity_6[0] + activity_6[1];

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
