module engine_carry_save #(
    parameter int WIDTH = 26,
    parameter int INPUTS = 32,
    parameter int OUTPUTS = 4
) (
    input  logic [WIDTH-1:0] rows_in [INPUTS],
    output logic [WIDTH-1:0] rows_out [OUTPUTS]
);

    function automatic int rows_at(input int level);
        int count;
        count = INPUTS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels();
        int level;
        level = 0;
        while (rows_at(level) > OUTPUTS) begin
            level++;
        end
        return level;
    endfunction

    function automatic int offset(input int level);
        int total;
        total = 0;
        for (int step = 0; step < level; step++) begin
            total += rows_at(step);
        end
        return total;
    endfunction

    localparam int LEVELS = levels();
    localparam int FINAL = rows_at(LEVELS);

    // rows of every level side by side; level l starts at offset(l)
    logic [WIDTH-1:0] rows [offset(LEVELS + 1)];

    for (genvar r = 0; r < INPUTS; r++) begin : g_input
        assign rows[r] = rows_in[r];
    end

    // 3:2 compression of whole rows; carries out of the top bit are dropped, as the sum fits WIDTH
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int BASE = offset(level);
        localparam int NEXT = offset(level + 1);
        localparam int GROUPS = rows_at(level) / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;

            assign first = rows[BASE + 3 * g];
            assign second = rows[BASE + 3 * g + 1];
            assign third = rows[BASE + 3 * g + 2];
            assign rows[NEXT + 2 * g] = first ^ second ^ third;
            assign rows[NEXT + 2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < rows_at(level); r++) begin : g_pass
            assign rows[NEXT + r - GROUPS] = rows[BASE + r];
        end
    end

    for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
        if (r < FINAL) begin : g_row
            assign rows_out[r] = rows[offset(LEVELS) + r];
        end else begin : g_zero
            assign rows_out[r] = '0;
        end
    end

endmodule
