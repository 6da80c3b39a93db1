module engine_divider #(
    parameter int PREDICTORS = 4,
    localparam int NUMERATOR_BITS = $clog2(255 * PREDICTORS * 65536),
    localparam int DIVISOR_BITS = $clog2(255 * PREDICTORS + 1)
) (
    input  logic        pipeline_clk,

    input  logic [NUMERATOR_BITS-1:0] numerator_9,
    input  logic [DIVISOR_BITS-1:0]   divisor_9,

    output logic [15:0] quotient_17
);

    localparam int STAGES = 8;
    localparam int STEPS = 16 / STAGES;

    logic [DIVISOR_BITS-1:0] remainders [1:STAGES-1];
    logic [DIVISOR_BITS-1:0] divisors [1:STAGES-1];
    logic [15:0]             bits [1:STAGES];

    // restoring division, STEPS quotient bits a stage; bits shifts the dividend out and the quotient in
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        logic [DIVISOR_BITS-1:0] remainder [STEPS + 1];
        logic [15:0]             shifted [STEPS + 1];
        logic [DIVISOR_BITS-1:0] divisor;

        // the quotient fits 16 bits, so the numerator's upper part starts below the divisor
        if (stage == 0) begin : g_first
            assign remainder[0] = DIVISOR_BITS'(numerator_9[NUMERATOR_BITS-1:16]);
            assign shifted[0] = numerator_9[15:0];
            assign divisor = divisor_9;
        end else begin : g_next
            assign remainder[0] = remainders[stage];
            assign shifted[0] = bits[stage];
            assign divisor = divisors[stage];
        end

        for (genvar step = 0; step < STEPS; step++) begin : g_step
            logic [DIVISOR_BITS:0]   trial;
            logic [DIVISOR_BITS+1:0] difference;
            logic                    fits;

            assign trial = {remainder[step], shifted[step][15]};
            assign difference = (DIVISOR_BITS + 2)'(trial) - (DIVISOR_BITS + 2)'(divisor);
            assign fits = !difference[DIVISOR_BITS + 1];
            assign remainder[step + 1] = fits ? difference[DIVISOR_BITS-1:0] : trial[DIVISOR_BITS-1:0];
            assign shifted[step + 1] = {shifted[step][14:0], fits};
        end

        always_ff @(posedge pipeline_clk) begin
            bits[stage + 1] <= shifted[STEPS];
        end

        if (stage < STAGES - 1) begin : g_carry
            always_ff @(posedge pipeline_clk) begin
                remainders[stage + 1] <= remainder[STEPS];
                divisors[stage + 1] <= divisor;
            end
        end
    end

    assign quotient_17 = bits[STAGES];

endmodule
