module engine_update (
    input  logic [21:0] stats_a,
    input  logic [7:0]  stats_b,
    input  logic [7:0]  stats_c,
    input  logic [6:0]  stats_n,
    input  logic [15:0] error,

    output logic [21:0] next_a,
    output logic [7:0]  next_b,
    output logic [7:0]  next_c,
    output logic [6:0]  next_n,
    output logic [4:0]  k,
    output logic [15:0] mapped
);

    logic        halve;
    logic [15:0] magnitude;
    logic [21:0] sum_a;
    logic [16:0] sum_b;
    logic [16:0] half_b;
    logic [6:0]  count;
    logic [16:0] count_wide;
    logic [16:0] plus_one;
    logic [16:0] plus_two;
    logic [16:0] minus_one;
    logic        low;
    logic        still_low;
    logic        high;
    logic        still_high;

    logic [4:0]  top_a;
    logic [2:0]  top_n;
    logic [4:0]  guess;
    logic [28:0] scaled;
    logic        zero_k;
    logic        bias_low;

    // accumulators, halved at the reset threshold
    assign halve = stats_n == 7'd64;
    assign magnitude = error[15] ? 16'(-error) : error;
    assign sum_a = stats_a + 22'(magnitude);
    assign sum_b = {{9{stats_b[7]}}, stats_b} + {error[15], error};
    assign half_b = halve ? {sum_b[16], sum_b[16:1]} : sum_b;
    assign count = (halve ? 7'd32 : stats_n) + 7'd1;

    assign next_a = halve ? {1'b0, sum_a[21:1]} : sum_a;
    assign next_n = count;

    // bias correction with the three sums formed side by side
    assign count_wide = {10'd0, count};
    assign plus_one = half_b + count_wide;
    assign plus_two = plus_one + count_wide;
    assign minus_one = half_b - count_wide;
    assign low = plus_one[16] || plus_one == '0;
    assign still_low = plus_two[16] || plus_two == '0;
    assign high = !half_b[16] && half_b != '0;
    assign still_high = !minus_one[16] && minus_one != '0;

    always_comb begin
        next_b = half_b[7:0];
        next_c = stats_c;
        if (low) begin
            next_b = still_low ? 8'(17'd1 - count_wide) : plus_one[7:0];
            next_c = stats_c == 8'h80 ? stats_c : stats_c - 8'd1;
        end else if (high) begin
            next_b = still_high ? 8'd0 : minus_one[7:0];
            next_c = stats_c == 8'h7F ? stats_c : stats_c + 8'd1;
        end
    end

    // k from the leading ones of A and N, then one comparison
    always_comb begin
        top_a = 5'd0;
        for (int i = 0; i < 22; i++) begin
            if (stats_a[i]) begin
                top_a = 5'(i);
            end
        end
        top_n = 3'd0;
        for (int i = 0; i < 7; i++) begin
            if (stats_n[i]) begin
                top_n = 3'(i);
            end
        end
    end

    assign guess = top_a > 5'(top_n) ? top_a - 5'(top_n) : 5'd0;
    assign scaled = 29'(stats_n) << guess;
    assign k = scaled >= 29'(stats_a) ? guess : guess + 5'd1;

    // mapping, with the k = 0 case decided without k itself
    assign zero_k = 22'(stats_n) >= stats_a;
    assign bias_low = $signed({stats_b[7], stats_b, 1'b0}) + $signed({3'b000, stats_n}) <= 10'sd0;
    assign mapped = {error[14:0], zero_k && bias_low} ^ {16{error[15]}};

endmodule
