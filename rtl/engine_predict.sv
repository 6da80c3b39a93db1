module engine_predict #(
    parameter int PREDICTORS = 4,
    localparam int ERROR_BITS = 48 / PREDICTORS,
    localparam int SUM_BITS = ERROR_BITS + 2,
    localparam int CANDIDATES = PREDICTORS == 5 ? 4 : 3
) (
    input  logic        pipeline_clk,

    input  logic [15:0] west_4,
    input  logic [15:0] north_4,
    input  logic [15:0] northwest_4,
    input  logic [15:0] northeast_4,
    input  logic [PREDICTORS-1:0][ERROR_BITS-1:0] north_errors_4,
    input  logic [PREDICTORS-1:0][ERROR_BITS-1:0] northwest_errors_4,
    input  logic [PREDICTORS-1:0][ERROR_BITS-1:0] northeast_errors_4,
    input  logic [PREDICTORS-1:0][ERROR_BITS-1:0] west_errors_4,

    output logic [CANDIDATES-1:0][15:0]           candidates_5,
    output logic [1:0]                            median_choice_5,
    output logic [2:0][16:0]                      gradients_5,
    output logic [PREDICTORS-1:0][SUM_BITS-1:0]   error_sums_5
);

    logic [2:0][16:0] gradients;
    logic        west_not_below_north;
    logic        corner_above_west;
    logic        corner_above_north;
    logic [17:0] plane_sum;
    logic [17:0] plane_carry;
    logic [17:0] plane;
    logic [15:0] plane_clamped;
    logic [1:0]  median_choice;

    // gradients d - b, b - c and c - a, shared with the context
    assign gradients[0] = 17'(northeast_4) - 17'(north_4);
    assign gradients[1] = 17'(north_4) - 17'(northwest_4);
    assign gradients[2] = 17'(northwest_4) - 17'(west_4);

    // median edge detector as a choice among a, b and the plane; with c > b in place of
    // c >= b the choice differs only where the plane equals the chosen edge
    assign west_not_below_north = west_4 >= north_4;
    assign corner_above_west = !gradients[2][16];
    assign corner_above_north = gradients[1][16];

    always_comb begin
        if (corner_above_west && corner_above_north) begin
            median_choice = west_not_below_north ? 2'd1 : 2'd0;
        end else if (!corner_above_west && !corner_above_north) begin
            median_choice = west_not_below_north ? 2'd0 : 2'd1;
        end else begin
            median_choice = 2'd2;
        end
    end

    // a + b - c as a + b + ~c + 1, the increment in the free low bit of the carries
    assign plane_sum = 18'(west_4) ^ 18'(north_4) ^ ~18'(northwest_4);
    assign plane_carry = ((18'(west_4) & 18'(north_4)) | (18'(west_4) & ~18'(northwest_4)) | (18'(north_4) & ~18'(northwest_4))) << 1;
    assign plane = plane_sum + (plane_carry | 18'd1);
    assign plane_clamped = plane[17] ? 16'd0 : (plane[16] ? 16'hffff : plane[15:0]);

    always_ff @(posedge pipeline_clk) begin
        candidates_5[0] <= west_4;
        candidates_5[1] <= north_4;
        candidates_5[2] <= plane_clamped;
        median_choice_5 <= median_choice;
        gradients_5 <= gradients;
    end

    if (CANDIDATES == 4) begin : g_average
        logic [16:0] north_pair;

        assign north_pair = 17'(north_4) + 17'(northeast_4) + 17'd1;

        always_ff @(posedge pipeline_clk) begin
            candidates_5[3] <= north_pair[16:1];
        end
    end

    // error sums plus one, ready for the reciprocal, in three carry-save levels; the west
    // error comes last, through the stripe select
    for (genvar i = 0; i < PREDICTORS; i++) begin : g_predictor
        logic [SUM_BITS-1:0] north;
        logic [SUM_BITS-1:0] northwest;
        logic [SUM_BITS-1:0] northeast;
        logic [SUM_BITS-1:0] west;
        logic [SUM_BITS-1:0] first_sum;
        logic [SUM_BITS-1:0] first_carry;
        logic [SUM_BITS-1:0] second_sum;
        logic [SUM_BITS-1:0] second_carry;
        logic [SUM_BITS-1:0] third_sum;
        logic [SUM_BITS-1:0] third_carry;

        assign north = SUM_BITS'(north_errors_4[i]);
        assign northwest = SUM_BITS'(northwest_errors_4[i]);
        assign northeast = SUM_BITS'(northeast_errors_4[i]);
        assign west = SUM_BITS'(west_errors_4[i]);

        assign first_sum = north ^ northwest ^ SUM_BITS'(1);
        assign first_carry = ((north & northwest) | ((north | northwest) & SUM_BITS'(1))) << 1;
        assign second_sum = first_sum ^ first_carry ^ northeast;
        assign second_carry = ((first_sum & first_carry) | (first_sum & northeast) | (first_carry & northeast)) << 1;
        assign third_sum = second_sum ^ second_carry ^ west;
        assign third_carry = ((second_sum & second_carry) | (second_sum & west) | (second_carry & west)) << 1;

        always_ff @(posedge pipeline_clk) begin
            error_sums_5[i] <= third_sum + third_carry;
        end
    end

endmodule
