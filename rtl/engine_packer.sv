module engine_packer (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        pack_valid,
    input  logic        pack_stripe,
    input  logic [5:0]  pack_fill,
    input  logic [6:0]  pack_length,
    input  logic [16:0] pack_code,
    input  logic [6:0]  pack_address,
    input  logic        pack_last,
    input  logic        pack_word,
    input  logic        pack_flush,
    input  logic [2:0]  pack_tag,

    output logic        word_valid,
    output logic [63:0] word_data,
    output logic [6:0]  word_address,
    output logic        word_stripe,
    output logic [2:0]  word_tag,
    output logic        word_seal,
    output logic        flush_valid,
    output logic [63:0] flush_data,
    output logic [6:0]  flush_address
);

    logic [63:0] partials [2];
    logic [63:0] partial;
    logic [6:0]  finish;
    logic [5:0]  offset;
    logic [79:0] placed;
    logic        upper;
    logic [63:0] high_word;
    logic [63:0] low_word;
    logic        complete;
    logic        tail;
    logic [63:0] remainder;
    logic        fresh;
    logic [63:0] fresh_data;
    logic        fresh_seal;

    // a row starts on a fresh word, so an empty partial word reads as zero
    assign partial = pack_fill == 6'd0 ? 64'd0 : partials[pack_stripe];
    assign finish = 7'(pack_fill) + pack_length;
    assign offset = 6'(7'd64 - 7'(finish[5:0]));
    assign placed = 80'(pack_code) << offset;

    // the code ends in the current word, or spills its upper bits into it from the next
    assign upper = finish <= 7'd64;
    assign high_word = partial | (upper ? placed[63:0] : {48'd0, placed[79:64]});
    assign low_word = upper ? 64'd0 : placed[63:0];
    assign complete = finish >= 7'd64;
    assign remainder = complete ? low_word : high_word;
    assign tail = pack_last && finish[5:0] != 6'd0;

    // the first port takes the finished word, or the flushed last word of a row when no word finished; the
    // decision stage has worked out both from the bit count
    assign fresh = pack_valid && pack_word;
    assign fresh_data = complete ? high_word : remainder;
    assign fresh_seal = pack_last && !(complete && tail);

    assign word_valid = fresh;
    assign word_data = fresh_data;
    assign word_address = pack_address;
    assign word_tag = pack_tag;
    assign word_seal = fresh_seal;
    assign word_stripe = pack_stripe;

    // the second port takes the flushed last word after a finished one
    assign flush_valid = pack_valid && pack_flush;
    assign flush_data = remainder;
    assign flush_address = pack_address + 7'd1;

    for (genvar s = 0; s < 2; s++) begin : g_stripe
        logic stripe_clk;

        clock_gate u_stripe_gate (
            .clk         (clk),
            .enable      (pack_valid && pack_stripe == 1'(s)),
            .test_enable (scan_en),
            .gated_clk   (stripe_clk)
        );

        logic [63:0] stored;

        always_ff @(posedge stripe_clk) begin
            stored <= remainder;
        end

        assign partials[s] = stored;
    end

endmodule
