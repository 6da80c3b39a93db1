module engine_front #(
    parameter int PREDICTORS = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        feed_valid,
    input  logic        feed_stripe,
    input  logic [15:0] feed_pixel,
    input  logic        feed_row_first,
    input  logic        feed_frame_first,
    input  logic        feed_epoch,
    input  logic        feed_abort,

    output logic        row_read,
    output logic        row_read_stripe,
    output logic [6:0]  row_read_column,
    input  logic [63:0] row_read_data,

    output logic        error_write,
    output logic        error_write_stripe,
    output logic [6:0]  error_write_column,
    output logic [47:0] error_write_data,

    output logic        pixel_valid,
    output logic        pixel_stripe,
    output logic [15:0] pixel_value,
    output logic [15:0] pixel_prediction,
    output logic [6:0]  pixel_context,
    output logic [6:0]  pixel_column,
    output logic        pixel_row_first,
    output logic        pixel_frame_first,
    output logic        pixel_epoch,
    output logic        pixel_abort
);

    localparam int ERROR_BITS = 48 / PREDICTORS;
    localparam int SUM_BITS = ERROR_BITS + 2;
    localparam int CANDIDATES = PREDICTORS == 5 ? 4 : 3;
    localparam int LAST = 17;

    logic              pipeline_clk;
    logic [LAST:1]     valid;
    logic [LAST:1]     abort;
    logic              stripe_held [1:LAST];
    logic [15:0]       value_held [1:LAST];
    logic              row_first_held [1:LAST];
    logic              frame_first_held [1:LAST];
    logic              epoch_held [1:LAST];
    logic [6:0]        contexts_held [8:LAST];
    logic              stripe [1:LAST];
    logic [15:0]       value [1:LAST];
    logic              row_first [1:LAST];
    logic              frame_first [1:LAST];
    logic              epoch [1:LAST];
    logic [6:0]        context_7;
    logic [6:0]        contexts [8:LAST];

    logic [15:0] west_4;
    logic [15:0] north_4;
    logic [15:0] northwest_4;
    logic [15:0] northeast_4;
    logic [PREDICTORS-1:0][ERROR_BITS-1:0] north_errors_4;
    logic [PREDICTORS-1:0][ERROR_BITS-1:0] northwest_errors_4;
    logic [PREDICTORS-1:0][ERROR_BITS-1:0] northeast_errors_4;
    logic [PREDICTORS-1:0][ERROR_BITS-1:0] west_errors_4;
    logic [CANDIDATES-1:0][15:0]           candidates_5;
    logic [1:0]                            median_choice_5;
    logic [2:0][16:0]                      gradients_5;
    logic [PREDICTORS-1:0][SUM_BITS-1:0]   error_sums_5;

    logic [6:0]  next_columns [2];
    logic [6:0]  column_16;

    // pipeline registers run while a pixel is in flight
    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (feed_valid || valid[LAST-1:1] != '0),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // valid and abort travel ungated
    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
            abort <= '0;
        end else begin
            valid <= {valid[LAST-1:1], feed_valid};
            abort <= {abort[LAST-1:1], feed_abort};
        end
    end

    // feed registered on entry, then carried beside the datapath; the kit's flip-flop has only an
    // inverted output, so even stages hold the fields inverted and no inverter sits between stages
    always_ff @(posedge pipeline_clk) begin
        stripe_held[1] <= feed_stripe;
        value_held[1] <= feed_pixel;
        row_first_held[1] <= feed_row_first;
        frame_first_held[1] <= feed_frame_first;
        epoch_held[1] <= feed_epoch;
        for (int stage = 2; stage <= LAST; stage++) begin
            stripe_held[stage] <= ~stripe_held[stage - 1];
            value_held[stage] <= ~value_held[stage - 1];
            row_first_held[stage] <= ~row_first_held[stage - 1];
            frame_first_held[stage] <= ~frame_first_held[stage - 1];
            epoch_held[stage] <= ~epoch_held[stage - 1];
        end
        contexts_held[8] <= ~context_7;
        for (int stage = 9; stage <= LAST; stage++) begin
            contexts_held[stage] <= ~contexts_held[stage - 1];
        end
    end

    for (genvar stage = 1; stage <= LAST; stage++) begin : g_carried
        if (stage % 2 == 1) begin : g_odd
            assign stripe[stage] = stripe_held[stage];
            assign value[stage] = value_held[stage];
            assign row_first[stage] = row_first_held[stage];
            assign frame_first[stage] = frame_first_held[stage];
            assign epoch[stage] = epoch_held[stage];
        end else begin : g_even
            assign stripe[stage] = ~stripe_held[stage];
            assign value[stage] = ~value_held[stage];
            assign row_first[stage] = ~row_first_held[stage];
            assign frame_first[stage] = ~frame_first_held[stage];
            assign epoch[stage] = ~epoch_held[stage];
        end

        if (stage >= 8) begin : g_context
            assign contexts[stage] = stage % 2 == 1 ? contexts_held[stage] : ~contexts_held[stage];
        end
    end

    // stages 1 to 3: row memory and neighbours
    engine_neighbours #(
        .PREDICTORS (PREDICTORS)
    ) u_neighbours (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .pipeline_clk       (pipeline_clk),
        .valid_1            (valid[1]),
        .stripe_1           (stripe[1]),
        .row_first_1        (row_first[1]),
        .frame_first_1      (frame_first[1]),
        .valid_3            (valid[3]),
        .stripe_3           (stripe[3]),
        .row_first_3        (row_first[3]),
        .value_3            (value[3]),
        .row_read           (row_read),
        .row_read_stripe    (row_read_stripe),
        .row_read_column    (row_read_column),
        .row_read_data      (row_read_data),
        .west_4             (west_4),
        .north_4            (north_4),
        .northwest_4        (northwest_4),
        .northeast_4        (northeast_4),
        .north_errors_4     (north_errors_4),
        .northwest_errors_4 (northwest_errors_4),
        .northeast_errors_4 (northeast_errors_4)
    );

    // stage 4: predictors and error sums
    engine_predict #(
        .PREDICTORS (PREDICTORS)
    ) u_predict (
        .pipeline_clk       (pipeline_clk),
        .west_4             (west_4),
        .north_4            (north_4),
        .northwest_4        (northwest_4),
        .northeast_4        (northeast_4),
        .north_errors_4     (north_errors_4),
        .northwest_errors_4 (northwest_errors_4),
        .northeast_errors_4 (northeast_errors_4),
        .west_errors_4      (west_errors_4),
        .candidates_5       (candidates_5),
        .median_choice_5    (median_choice_5),
        .gradients_5        (gradients_5),
        .error_sums_5       (error_sums_5)
    );

    // stage 5: predictor errors to the row memory and to the next pixel
    engine_errors #(
        .PREDICTORS (PREDICTORS)
    ) u_errors (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .pipeline_clk       (pipeline_clk),
        .stripe_4           (stripe[4]),
        .row_first_4        (row_first[4]),
        .west_errors_4      (west_errors_4),
        .valid_5            (valid[5]),
        .stripe_5           (stripe[5]),
        .row_first_5        (row_first[5]),
        .value_5            (value[5]),
        .candidates_5       (candidates_5),
        .median_choice_5    (median_choice_5),
        .error_write        (error_write),
        .error_write_stripe (error_write_stripe),
        .error_write_column (error_write_column),
        .error_write_data   (error_write_data)
    );

    // stages 5 and 6: context
    engine_context u_context (
        .pipeline_clk (pipeline_clk),
        .gradients_5  (gradients_5),
        .context_7    (context_7)
    );

    // stages 5 to 16: weights, weighted sum and division
    engine_blend #(
        .PREDICTORS (PREDICTORS)
    ) u_blend (
        .pipeline_clk    (pipeline_clk),
        .candidates_5    (candidates_5),
        .median_choice_5 (median_choice_5),
        .error_sums_5    (error_sums_5),
        .prediction_17   (pixel_prediction)
    );

    // output column, counted again per stripe rather than carried
    assign column_16 = row_first[LAST-1] ? 7'd0 : next_columns[stripe[LAST-1]];

    for (genvar s = 0; s < 2; s++) begin : g_stripe
        logic       stripe_clk;
        logic [6:0] next_column;

        clock_gate u_stripe_gate (
            .clk         (clk),
            .enable      (valid[LAST-1] && stripe[LAST-1] == 1'(s)),
            .test_enable (scan_en),
            .gated_clk   (stripe_clk)
        );

        always_ff @(posedge stripe_clk) begin
            next_column <= column_16 + 7'd1;
        end

        assign next_columns[s] = next_column;
    end

    always_ff @(posedge pipeline_clk) begin
        pixel_column <= column_16;
    end

    // flags are qualified so that they read 0 between pixels
    assign pixel_valid = valid[LAST];
    assign pixel_abort = abort[LAST];
    assign pixel_stripe = stripe[LAST];
    assign pixel_value = value[LAST];
    assign pixel_context = contexts[LAST];
    assign pixel_row_first = valid[LAST] && row_first[LAST];
    assign pixel_frame_first = valid[LAST] && frame_first[LAST];
    assign pixel_epoch = valid[LAST] && epoch[LAST];

`ifndef SYNTHESIS
    logic       held_write;
    logic       held_stripe;
    logic [6:0] held_column;

    // an error write may be held back one cycle by the write port arbiter
    always @(posedge clk) begin
        held_write <= error_write && !reset;
        held_stripe <= error_write_stripe;
        held_column <= error_write_column;
    end

    // a stripe's pixels come at least two cycles apart, and no column is read while its errors are written
    always @(posedge clk) begin
        if (!reset) begin
            stripe_spacing: assert (!(feed_valid && valid[1] && feed_stripe == stripe[1]));
            abort_alone: assert (!(feed_valid && feed_abort));
            read_write_apart: assert (!(row_read && error_write && row_read_stripe == error_write_stripe && row_read_column == error_write_column));
            read_held_write_apart: assert (!(row_read && held_write && row_read_stripe == held_stripe && row_read_column == held_column));
        end
    end
`endif

endmodule
