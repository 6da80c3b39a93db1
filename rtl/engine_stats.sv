module engine_stats (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        pipeline_clk,

    input  logic        valid_17,
    input  logic        abort_17,
    input  logic        stripe_17,
    input  logic [15:0] value_17,
    input  logic [15:0] prediction_17,
    input  logic [6:0]  context_17,
    input  logic [6:0]  column_17,
    input  logic        row_first_17,
    input  logic        frame_first_17,
    input  logic        epoch_request_17,

    input  logic [1:0]  drop_valid,
    input  logic [1:0]  drop_epoch [2],

    output logic [1:0]  stat_read_enable,
    output logic [6:0]  stat_read_address,
    input  logic [63:0] stat_read_data0,
    input  logic [63:0] stat_read_data1,
    output logic [1:0]  stat_write_enable,
    output logic [6:0]  stat_write_address,
    output logic [63:0] stat_write_data,

    output logic        valid_21,
    output logic        abort_21,
    output logic        stripe_21,
    output logic [15:0] value_21,
    output logic [6:0]  column_21,
    output logic        row_first_21,
    output logic [1:0]  epoch_21,
    output logic        epoch_first_21,
    output logic [4:0]  k_21,
    output logic [15:0] mapped_21
);

    localparam logic [21:0] A_INIT = 22'd1024;

    typedef struct packed {
        logic [21:0] a;
        logic [7:0]  b;
        logic [7:0]  c;
        logic [6:0]  n;
    } stats_t;

    localparam stats_t STATS_INIT = '{a: A_INIT, b: 8'd0, c: 8'd0, n: 7'd1};

    logic [1:0]   epochs [2];
    logic [1:0]   owed;
    logic [1:0]   in_row;
    logic [127:0] context_valid [2];

    logic         epoch_start_17;
    logic [1:0]   epoch_17;
    logic         known_17;
    logic         match_update_17;
    logic         match_late_17;
    logic         write_now;

    logic         valid_18;
    logic         abort_18;
    logic         stripe_18;
    logic [15:0]  value_18;
    logic [15:0]  prediction_18;
    logic [6:0]   context_18;
    logic [6:0]   column_18;
    logic         row_first_18;
    logic [1:0]   epoch_18;
    logic         epoch_first_18;
    logic         known_18;
    logic         match_update_18;
    logic         match_late_18;
    stats_t       memory_18;
    stats_t       stats_18;
    logic         match_next_18;

    logic         valid_19;
    logic         abort_19;
    logic         stripe_19;
    logic [15:0]  value_19;
    logic [15:0]  prediction_19;
    logic [15:0]  difference_19;
    logic [6:0]   context_19;
    logic [6:0]   column_19;
    logic         row_first_19;
    logic [1:0]   epoch_19;
    logic         epoch_first_19;
    stats_t       stats_19;
    logic         match_update_19;
    stats_t       selected_19;
    logic [17:0]  corrected_19;
    logic [15:0]  error_19;

    logic         valid_20;
    logic         abort_20;
    logic         stripe_20;
    logic [15:0]  value_20;
    logic [6:0]   context_20;
    logic [6:0]   column_20;
    logic         row_first_20;
    logic [1:0]   epoch_20;
    logic         epoch_first_20;
    stats_t       stats_20;
    logic [15:0]  error_20;
    stats_t       next_20;
    logic [4:0]   k_20;
    logic [15:0]  mapped_20;

    logic         update_valid;
    logic         update_stripe;
    logic [6:0]   update_context;
    logic [1:0]   update_epoch;
    stats_t       update;
    stats_t       late;

    // stage 17: epoch, valid bit and the read issued ahead of the loop
    assign epoch_start_17 = valid_17 && frame_first_17 && (epoch_request_17 || owed[stripe_17]);
    assign epoch_17 = epochs[stripe_17] + 2'(epoch_start_17);
    assign known_17 = context_valid[stripe_17][context_17] && !epoch_start_17;

    // the update written in this cycle is not in the read data, so it is forwarded from the late copy
    assign write_now = update_valid;
    assign stat_read_address = context_17;
    for (genvar s = 0; s < 2; s++) begin : g_read
        assign stat_read_enable[s] = valid_17 && stripe_17 == 1'(s)
                                     && !(write_now && update_stripe == 1'(s) && update_context == context_17);
    end

    assign match_update_17 = valid_20 && stripe_20 == stripe_17 && context_20 == context_17 && epoch_20 == epoch_17;
    assign match_late_17 = update_valid && update_stripe == stripe_17 && update_context == context_17
                           && update_epoch == epoch_17;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_18 <= 1'b0;
            abort_18 <= 1'b0;
            valid_19 <= 1'b0;
            abort_19 <= 1'b0;
            valid_20 <= 1'b0;
            abort_20 <= 1'b0;
            valid_21 <= 1'b0;
            abort_21 <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            valid_18 <= valid_17;
            abort_18 <= abort_17;
            valid_19 <= valid_18;
            abort_19 <= abort_18;
            valid_20 <= valid_19;
            abort_20 <= abort_19;
            valid_21 <= valid_20;
            abort_21 <= abort_20;
            update_valid <= valid_20;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        stripe_18 <= stripe_17;
        value_18 <= value_17;
        prediction_18 <= prediction_17;
        context_18 <= context_17;
        column_18 <= column_17;
        row_first_18 <= row_first_17;
        epoch_18 <= epoch_17;
        epoch_first_18 <= epoch_start_17;
        known_18 <= known_17;
        match_update_18 <= match_update_17;
        match_late_18 <= match_late_17;
    end

    // stage 18: memory word, initial values, older updates forwarded
    assign memory_18 = stats_t'(stripe_18 ? stat_read_data1[44:0] : stat_read_data0[44:0]);

    always_comb begin
        stats_18 = known_18 ? memory_18 : STATS_INIT;
        if (match_late_18) begin
            stats_18 = late;
        end
        if (match_update_18) begin
            stats_18 = update;
        end
    end

    assign match_next_18 = valid_20 && stripe_20 == stripe_18 && context_20 == context_18 && epoch_20 == epoch_18;

    always_ff @(posedge pipeline_clk) begin
        stripe_19 <= stripe_18;
        value_19 <= value_18;
        prediction_19 <= prediction_18;
        difference_19 <= value_18 - prediction_18;
        context_19 <= context_18;
        column_19 <= column_18;
        row_first_19 <= row_first_18;
        epoch_19 <= epoch_18;
        epoch_first_19 <= epoch_first_18;
        stats_19 <= stats_18;
        match_update_19 <= match_next_18;
    end

    // stage 19: corrected prediction and residual; the previous pixel's update comes straight from its register
    assign selected_19 = match_update_19 ? update : stats_19;
    assign corrected_19 = {2'b00, prediction_19} + {{10{selected_19.c[7]}}, selected_19.c};

    always_comb begin
        if (corrected_19[17]) begin
            error_19 = value_19;
        end else if (corrected_19[16]) begin
            error_19 = value_19 + 16'd1;
        end else begin
            error_19 = difference_19 - {{8{selected_19.c[7]}}, selected_19.c};
        end
    end

    always_ff @(posedge pipeline_clk) begin
        stripe_20 <= stripe_19;
        value_20 <= value_19;
        context_20 <= context_19;
        column_20 <= column_19;
        row_first_20 <= row_first_19;
        epoch_20 <= epoch_19;
        epoch_first_20 <= epoch_first_19;
        stats_20 <= selected_19;
        error_20 <= error_19;
    end

    // stage 20: context update, Golomb parameter and mapping
    engine_update u_update (
        .stats_a  (stats_20.a),
        .stats_b  (stats_20.b),
        .stats_c  (stats_20.c),
        .stats_n  (stats_20.n),
        .error    (error_20),
        .next_a   (next_20.a),
        .next_b   (next_20.b),
        .next_c   (next_20.c),
        .next_n   (next_20.n),
        .k        (k_20),
        .mapped   (mapped_20)
    );

    always_ff @(posedge pipeline_clk) begin
        update_stripe <= stripe_20;
        update_context <= context_20;
        update_epoch <= epoch_20;
        update <= next_20;
        late <= update;
        stripe_21 <= stripe_20;
        value_21 <= value_20;
        column_21 <= column_20;
        row_first_21 <= row_first_20;
        epoch_21 <= epoch_20;
        epoch_first_21 <= epoch_first_20;
        k_21 <= k_20;
        mapped_21 <= mapped_20;
    end

    // stage 21: write-back
    assign stat_write_address = update_context;
    assign stat_write_data = {19'd0, update};
    for (genvar s = 0; s < 2; s++) begin : g_write
        assign stat_write_enable[s] = update_valid && update_stripe == 1'(s);
    end

    // epochs, owed resets and context valid bits, one bank per stripe
    for (genvar s = 0; s < 2; s++) begin : g_stripe
        logic         start;
        logic [1:0]   epoch_next;
        logic         owed_next;
        logic         set_valid;
        logic         bank_clk;
        logic [127:0] valid_bits;

        assign start = epoch_start_17 && stripe_17 == 1'(s);
        assign epoch_next = epochs[s] + 2'(start);

        // a drop owes a reset only while its epoch is current, and so does a row cut by a framing error
        always_comb begin
            owed_next = owed[s];
            if (drop_valid[s] && drop_epoch[s] == epoch_next) begin
                owed_next = 1'b1;
            end
            if (abort_17 && in_row[s]) begin
                owed_next = 1'b1;
            end
            if (start) begin
                owed_next = 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                epochs[s] <= 2'd0;
                owed[s] <= 1'b0;
                in_row[s] <= 1'b0;
            end else begin
                epochs[s] <= epoch_next;
                owed[s] <= owed_next;
                if (abort_17) begin
                    in_row[s] <= 1'b0;
                end else if (valid_17 && stripe_17 == 1'(s)) begin
                    in_row[s] <= column_17 != 7'd127;
                end
            end
        end

        // an update of an older epoch never marks its context valid
        assign set_valid = update_valid && update_stripe == 1'(s) && update_epoch == epoch_next;

        clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (reset || start || set_valid),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            if (reset || start) begin
                valid_bits <= '0;
            end else if (set_valid) begin
                valid_bits[update_context] <= 1'b1;
            end
        end

        assign context_valid[s] = valid_bits;
    end

`ifndef SYNTHESIS
    // a stripe's pixel enters the residual stage at least two cycles after the previous one
    loop_spacing : assert property (@(posedge clk) disable iff (reset)
        !(valid_18 && valid_17 && stripe_18 == stripe_17));
`endif

endmodule
