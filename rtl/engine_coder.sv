module engine_coder (
    input  logic        clk,
    input  logic        reset,
    input  logic        pipeline_clk,

    input  logic        valid_21,
    input  logic        abort_21,
    input  logic        stripe_21,
    input  logic [15:0] value_21,
    input  logic [6:0]  column_21,
    input  logic        row_first_21,
    input  logic [1:0]  epoch_21,
    input  logic        epoch_first_21,
    input  logic [4:0]  k_21,
    input  logic [15:0] mapped_21,

    output logic        valid_22,
    output logic        abort_22,
    output logic        stripe_22,
    output logic [15:0] value_22,
    output logic [6:0]  column_22,
    output logic        row_first_22,
    output logic [1:0]  epoch_22,
    output logic        epoch_first_22,
    output logic [6:0]  length_21,
    output logic [6:0]  length_22,
    output logic [16:0] code_22
);

    localparam int ESCAPE_Q = 47;

    logic [15:0] quotient;
    logic        escape;
    logic [6:0]  length;
    logic [16:0] code;

    // length-limited Golomb code: the length and the bits after the leading zeros
    assign quotient = mapped_21 >> k_21;
    assign escape = quotient >= 16'(ESCAPE_Q);
    assign length = escape ? 7'd64 : quotient[6:0] + 7'(k_21) + 7'd1;
    assign length_21 = length;

    always_comb begin
        if (escape) begin
            code = {1'b1, mapped_21 - 16'd1};
        end else begin
            for (int i = 0; i < 17; i++) begin
                code[i] = i < int'(k_21) ? mapped_21[i % 16] : i == int'(k_21);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_22 <= 1'b0;
            abort_22 <= 1'b0;
        end else begin
            valid_22 <= valid_21;
            abort_22 <= abort_21;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        stripe_22 <= stripe_21;
        value_22 <= value_21;
        column_22 <= column_21;
        row_first_22 <= row_first_21;
        epoch_22 <= epoch_21;
        epoch_first_22 <= epoch_first_21;
        length_22 <= length;
        code_22 <= code;
    end

endmodule
