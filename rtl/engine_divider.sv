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
    localparam int WIDE = DIVISOR_BITS + 3;

    logic [DIVISOR_BITS-1:0] remainders [1:STAGES-1];
    logic [DIVISOR_BITS-1:0] divisors [1:STAGES-1];
    logic [15:0]             bits [1:STAGES];

    // radix-4 restoring division, two quotient bits a stage from three trial subtractions
    // in parallel; bits shifts the dividend out and the quotient in
    // the kit's flip-flop has only an inverted output, so the carried divisor and bits are
    // held inverted in every other stage and pass between stages without an inverter
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        logic [DIVISOR_BITS-1:0] remainder;
        logic [15:0]             shifted;
        logic [DIVISOR_BITS-1:0] divisor;
        logic [WIDE-1:0]         trial;
        logic [WIDE-1:0]         single;
        logic [WIDE-1:0]         double;
        logic [WIDE-1:0]         triple;
        logic [1:0]              digit;
        logic [DIVISOR_BITS-1:0] next_remainder;

        // the quotient fits 16 bits, so the numerator's upper part starts below the divisor
        if (stage == 0) begin : g_first
            assign remainder = DIVISOR_BITS'(numerator_9[NUMERATOR_BITS-1:16]);
            assign shifted = numerator_9[15:0];
            assign divisor = divisor_9;
        end else if (stage % 2 == 1) begin : g_odd
            assign remainder = remainders[stage];
            assign shifted = ~bits[stage];
            assign divisor = divisors[stage];
        end else begin : g_even
            assign remainder = remainders[stage];
            assign shifted = bits[stage];
            assign divisor = ~divisors[stage];
        end

        assign trial = WIDE'({remainder, shifted[15:14]});
        assign single = trial - WIDE'(divisor);
        assign double = trial - WIDE'({divisor, 1'b0});
        assign triple = trial - WIDE'(divisor) - WIDE'({divisor, 1'b0});

        assign digit = !triple[WIDE-1] ? 2'd3 : (!double[WIDE-1] ? 2'd2 : (!single[WIDE-1] ? 2'd1 : 2'd0));
        assign next_remainder = DIVISOR_BITS'(!triple[WIDE-1] ? triple : (!double[WIDE-1] ? double : (!single[WIDE-1] ? single : trial)));

        always_ff @(posedge pipeline_clk) begin
            bits[stage + 1] <= stage % 2 == 0 ? ~{shifted[13:0], digit} : {shifted[13:0], digit};
        end

        if (stage < STAGES - 1) begin : g_carry
            always_ff @(posedge pipeline_clk) begin
                remainders[stage + 1] <= next_remainder;
                divisors[stage + 1] <= stage % 2 == 0 ? divisor : ~divisor;
            end
        end
    end

    assign quotient_17 = bits[STAGES];

endmodule
