module engine_neighbours #(
    parameter int PREDICTORS = 4,
    localparam int ERROR_BITS = 48 / PREDICTORS
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        pipeline_clk,

    input  logic        valid_1,
    input  logic        stripe_1,
    input  logic        row_first_1,
    input  logic        frame_first_1,

    input  logic        valid_3,
    input  logic        stripe_3,
    input  logic        row_first_3,
    input  logic [15:0] value_3,

    output logic        row_read,
    output logic        row_read_stripe,
    output logic [6:0]  row_read_column,
    input  logic [63:0] row_read_data,

    output logic [15:0] west_4,
    output logic [15:0] north_4,
    output logic [15:0] northwest_4,
    output logic [15:0] northeast_4,
    output logic [PREDICTORS-1:0][ERROR_BITS-1:0] north_errors_4,
    output logic [PREDICTORS-1:0][ERROR_BITS-1:0] northwest_errors_4,
    output logic [PREDICTORS-1:0][ERROR_BITS-1:0] northeast_errors_4
);

    logic [6:0]  next_columns [2];
    logic        top_rows [2];
    logic [63:0] north_words [2];
    logic [63:0] northwest_words [2];
    logic [15:0] west_values [2];

    logic [6:0]  column_1;
    logic        top_1;
    logic        last_1;
    logic        top_2;
    logic        last_2;
    logic        top_3;
    logic        last_3;

    logic [63:0] north_3;
    logic [63:0] northwest_3;
    logic [63:0] northeast_3;
    logic [15:0] west_3;

    // stage 1: column and row above
    assign column_1 = row_first_1 ? 7'd0 : next_columns[stripe_1];
    assign top_1 = row_first_1 ? frame_first_1 : top_rows[stripe_1];
    assign last_1 = column_1 == 7'd127;

    // stage 2: read column x + 1, or column 0 of the next row at x = 127; row 0 of a frame reads only that
    always_ff @(posedge clk) begin
        if (reset) begin
            row_read <= 1'b0;
        end else begin
            row_read <= valid_1 && (!top_1 || last_1);
        end
    end

    always_ff @(posedge pipeline_clk) begin
        row_read_stripe <= stripe_1;
        row_read_column <= column_1 + 7'd1;
        top_2 <= top_1;
        last_2 <= last_1;
        top_3 <= top_2;
        last_3 <= last_2;
    end

    // stage 3: neighbours with the edge and row 0 substitutions
    assign north_3 = top_3 ? 64'd0 : north_words[stripe_3];
    assign northwest_3 = top_3 || row_first_3 ? north_3 : ~northwest_words[stripe_3];
    assign northeast_3 = top_3 || last_3 ? north_3 : row_read_data;
    assign west_3 = row_first_3 ? north_3[63:48] : ~west_values[stripe_3];

    always_ff @(posedge pipeline_clk) begin
        west_4 <= west_3;
        north_4 <= north_3[63:48];
        northwest_4 <= northwest_3[63:48];
        northeast_4 <= northeast_3[63:48];
    end

    for (genvar i = 0; i < PREDICTORS; i++) begin : g_predictor
        always_ff @(posedge pipeline_clk) begin
            north_errors_4[i] <= north_3[i * ERROR_BITS +: ERROR_BITS];
            northwest_errors_4[i] <= northwest_3[i * ERROR_BITS +: ERROR_BITS];
            northeast_errors_4[i] <= northeast_3[i * ERROR_BITS +: ERROR_BITS];
        end
    end

    // per-stripe state, each bank clocked only by its own stripe's pixels
    for (genvar s = 0; s < 2; s++) begin : g_stripe
        logic        column_clk;
        logic        neighbour_clk;
        logic [6:0]  next_column;
        logic        top_row;
        logic [63:0] north_word;
        logic [63:0] northwest_word;
        logic [15:0] west_value;

        clock_gate u_column_gate (
            .clk         (clk),
            .enable      (valid_1 && stripe_1 == 1'(s)),
            .test_enable (scan_en),
            .gated_clk   (column_clk)
        );

        clock_gate u_neighbour_gate (
            .clk         (clk),
            .enable      (valid_3 && stripe_3 == 1'(s)),
            .test_enable (scan_en),
            .gated_clk   (neighbour_clk)
        );

        always_ff @(posedge column_clk) begin
            next_column <= column_1 + 7'd1;
            top_row <= top_1;
        end

        // at x = 127 the read returns column 0 for the next row; the copies are held inverted,
        // as the kit's flip-flop has only an inverted output
        always_ff @(posedge neighbour_clk) begin
            north_word <= row_read_data;
            northwest_word <= ~north_word;
            west_value <= ~value_3;
        end

        assign next_columns[s] = next_column;
        assign top_rows[s] = top_row;
        assign north_words[s] = north_word;
        assign northwest_words[s] = northwest_word;
        assign west_values[s] = west_value;
    end

endmodule
