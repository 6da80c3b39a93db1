module engine_predict #(
    parameter int PREDICTORS = 4,
    localparam int ERROR_BITS = 48 / PREDICTORS,
    localparam int SUM_BITS = ERROR_BITS + 2
) (
    input  logic        pipeline_clk,

    input  logic [15:0] west_4,
    input  logic [15:0] north_4,
    input  logic [15:0] northwest_4,
    input  logic [15:0] northeast_4,
    input  logic [PREDICTORS-1:0][ERROR_BITS-1:0] northeast_errors_4,
    input  logic [PREDICTORS-1:0][ERROR_BITS:0]   north_error_sums_4,
    input  logic [PREDICTORS-1:0][ERROR_BITS-1:0] west_errors_4,

    output logic [PREDICTORS-1:0][15:0]           predictions_5,
    output logic [PREDICTORS-1:0][SUM_BITS-1:0]   error_sums_5
);

    logic        north_west_order;
    logic        corner_above_west;
    logic        corner_above_north;
    logic [17:0] plane;
    logic [15:0] plane_clamped;
    logic [15:0] smaller;
    logic [15:0] larger;
    logic [15:0] median;
    logic [16:0] north_pair;
    logic [15:0] candidates [5];

    // median edge detector; at c = min or c = max the plane equals the selected edge
    assign north_west_order = west_4 >= north_4;
    assign corner_above_west = northwest_4 >= west_4;
    assign corner_above_north = northwest_4 >= north_4;
    assign smaller = north_west_order ? north_4 : west_4;
    assign larger = north_west_order ? west_4 : north_4;

    assign plane = 18'(west_4) + 18'(north_4) - 18'(northwest_4);
    assign plane_clamped = plane[17] ? 16'd0 : (plane[16] ? 16'hffff : plane[15:0]);

    always_comb begin
        if (corner_above_west && corner_above_north) begin
            median = smaller;
        end else if (!corner_above_west && !corner_above_north) begin
            median = larger;
        end else begin
            median = plane_clamped;
        end
    end

    assign north_pair = 17'(north_4) + 17'(northeast_4) + 17'd1;

    assign candidates[0] = median;
    assign candidates[1] = west_4;
    assign candidates[2] = north_4;
    assign candidates[3] = plane_clamped;
    assign candidates[4] = north_pair[16:1];

    // error sums plus one, ready for the reciprocal
    for (genvar i = 0; i < PREDICTORS; i++) begin : g_predictor
        always_ff @(posedge pipeline_clk) begin
            predictions_5[i] <= candidates[i];
            error_sums_5[i] <= SUM_BITS'(north_error_sums_4[i]) + SUM_BITS'(northeast_errors_4[i]) + SUM_BITS'(west_errors_4[i]) + SUM_BITS'(1);
        end
    end

endmodule
