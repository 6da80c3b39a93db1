module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out
);

    logic stage1_n;
    logic held_reset;

    // the kit's scan flip-flop has no asynchronous reset, so these two stay plain and unscanned
    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK    (clk),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (reset_in_n),
        .QN     (stage1_n)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2 (
        .CLK    (clk),
        .D      (stage1_n),
        .RESETN (reset_in_n),
        .SETN   (1'b1),
        .QN     (held_reset)
    );

    assign reset_out = test_mode ? ~reset_in_n : held_reset;

endmodule
