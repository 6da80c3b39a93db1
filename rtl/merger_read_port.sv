module merger_read_port (
    input  logic            clk,
    input  logic            reset,
    input  logic [1:0]      want,
    input  logic [1:0]      last,
    input  logic [1:0][6:0] pointer,
    output logic [1:0]      grant,
    output logic            read_enable,
    output logic [6:0]      read_address,
    output logic [1:0]      arrive,
    output logic            arrive_last
);

    logic turn;
    logic read_lane;
    logic read_word_last;
    logic data_valid;
    logic data_lane;
    logic data_last;

    // the two lanes take the port in turn, and either takes it alone when the other has nothing to read
    assign grant[0] = want[0] && (!turn || !want[1]);
    assign grant[1] = want[1] && (turn || !want[0]);

    always_ff @(posedge clk) begin
        if (reset) begin
            turn        <= 1'b0;
            read_enable <= 1'b0;
            data_valid  <= 1'b0;
        end else begin
            turn        <= !turn;
            read_enable <= grant[0] || grant[1];
            data_valid  <= read_enable;
        end
    end

    // address register feeds the memory directly; data follows one cycle after the read
    always_ff @(posedge clk) begin
        read_address   <= grant[1] ? {1'b1, pointer[1][5:0]} : {1'b0, pointer[0][5:0]};
        read_lane      <= grant[1];
        read_word_last <= grant[1] ? last[1] : last[0];
        data_lane      <= read_lane;
        data_last      <= read_word_last;
    end

    assign arrive[0]   = data_valid && !data_lane;
    assign arrive[1]   = data_valid && data_lane;
    assign arrive_last = data_last;

endmodule
