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

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels();
        int level;
        level = 0;
        while (rows_at(level) > PARTIAL) begin
            level++;
        end
        return level;
    endfunction

    function automatic int offset(input int level);
        int total;
        total = 0;
        for (int step = 0; step < level; step++) begin
            total += rows_at(step);
        end
        return total;
    endfunction

    localparam int LEVELS = levels();
    localparam int REDUCED = rows_at(LEVELS);

    // each negative Booth row is written as its inverted magnitude with an inverted
    // sign bit at bit 17, which leaves -2^(17+2j) per row for this one constant
    localparam logic [NUMERATOR_BITS-1:0] SIGN_CORRECTION = '0 - NUMERATOR_BITS'(85 * PREDICTORS * 131072);

    logic [15:0]               predictions [PREDICTORS];
    logic [NUMERATOR_BITS-1:0] rows [offset(LEVELS + 1)];
    logic [NUMERATOR_BITS-1:0] partial_8 [PARTIAL];
    logic [NUMERATOR_BITS-1:0] rounding;
    logic [NUMERATOR_BITS-1:0] first_sums [2];
    logic [NUMERATOR_BITS-1:0] first_carries [2];
    logic [NUMERATOR_BITS-1:0] second_sum;
    logic [NUMERATOR_BITS-1:0] second_carry;
    logic [NUMERATOR_BITS-1:0] third_sum;
    logic [NUMERATOR_BITS-1:0] third_carry;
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

    // 3:2 compression of whole rows until PARTIAL remain; level l starts at offset(l), and
    // carries out of the top bit are dropped, as the sum fits NUMERATOR_BITS
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int BASE = offset(level);
        localparam int NEXT = offset(level + 1);
        localparam int GROUPS = rows_at(level) / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [NUMERATOR_BITS-1:0] first;
            logic [NUMERATOR_BITS-1:0] second;
            logic [NUMERATOR_BITS-1:0] third;

            assign first = rows[BASE + 3 * g];
            assign second = rows[BASE + 3 * g + 1];
            assign third = rows[BASE + 3 * g + 2];
            assign rows[NEXT + 2 * g] = first ^ second ^ third;
            assign rows[NEXT + 2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < rows_at(level); r++) begin : g_pass
            assign rows[NEXT + r - GROUPS] = rows[BASE + r];
        end
    end

    always_comb begin
        divisor = '0;
        for (int i = 0; i < PREDICTORS; i++) begin
            divisor = divisor + DIVISOR_BITS'(weights_7[i]);
        end
    end

    always_ff @(posedge pipeline_clk) begin
        for (int r = 0; r < PARTIAL; r++) begin
            partial_8[r] <= r < REDUCED ? rows[offset(LEVELS) + r] : '0;
        end
        divisor_8 <= divisor;
    end

    // stage 8: add floor(D / 2) for rounding, which fits below the sign correction, in three
    // carry-save levels
    assign rounding = SIGN_CORRECTION | NUMERATOR_BITS'(divisor_8 >> 1);

    assign first_sums[0] = partial_8[0] ^ partial_8[1] ^ partial_8[2];
    assign first_carries[0] = ((partial_8[0] & partial_8[1]) | (partial_8[0] & partial_8[2]) | (partial_8[1] & partial_8[2])) << 1;
    assign first_sums[1] = partial_8[3] ^ partial_8[4] ^ rounding;
    assign first_carries[1] = ((partial_8[3] & partial_8[4]) | (partial_8[3] & rounding) | (partial_8[4] & rounding)) << 1;
    assign second_sum = first_sums[0] ^ first_carries[0] ^ first_sums[1];
    assign second_carry = ((first_sums[0] & first_carries[0]) | (first_sums[0] & first_sums[1]) | (first_carries[0] & first_sums[1])) << 1;
    assign third_sum = second_sum ^ second_carry ^ first_carries[1];
    assign third_carry = ((second_sum & second_carry) | (second_sum & first_carries[1]) | (second_carry & first_carries[1])) << 1;

    always_ff @(posedge pipeline_clk) begin
        numerator_9 <= third_sum + third_carry;
        divisor_9 <= divisor_8;
    end

endmodule
