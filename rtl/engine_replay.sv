module engine_replay (
    input  logic        clk,
    input  logic        reset,

    input  logic        start_valid,
    input  logic [6:0]  start_base,
    input  logic [1:0]  start_tag,
    input  logic        start_written,
    input  logic        cancel,
    input  logic [1:0]  cancel_tag,

    input  logic        pixel_write,
    input  logic [6:0]  pixel_column,
    input  logic        error_write,
    input  logic [6:0]  error_column,
    input  logic        port_busy,

    output logic        read_enable,
    output logic [6:0]  read_column,
    input  logic [63:0] read_data,

    output logic        word_valid,
    output logic [63:0] word_data,
    output logic [6:0]  word_address,
    output logic [1:0]  word_tag,
    output logic        word_seal,
    input  logic        word_taken
);

    logic        active;
    logic [6:0]  base;
    logic [1:0]  row_tag;
    logic        passed;
    logic [7:0]  column;
    logic        queued;
    logic [6:0]  queued_base;
    logic [1:0]  queued_tag;
    logic        queued_passed;

    logic [7:0]  written;
    logic        row_begins;

    logic        arriving;
    logic [1:0]  arriving_tag;
    logic [6:0]  arriving_base;
    logic [1:0]  gathered;
    logic [1:0]  pending;
    logic [47:0] pixels;
    logic [4:0]  word;
    logic        hold;
    logic [1:0]  hold_tag;

    logic        run;
    logic [7:0]  run_column;
    logic [1:0]  run_tag;
    logic [6:0]  run_base;
    logic        current_row;
    logic        next_row;
    logic        available;
    logic        collides;
    logic        room;
    logic        finish;
    logic        cancel_active;
    logic        cancel_queued;
    logic        keep;
    logic        complete;

    // how many columns of the row being written hold the new pixel
    always_ff @(posedge clk) begin
        if (reset) begin
            written <= 8'd0;
        end else if (pixel_write) begin
            written <= {1'b0, pixel_column} + 8'd1;
        end
    end

    // A raw row starts with one of its own pixel writes, so a later write to column 0 belongs to a later row.
    // Rows are told apart this way rather than by tag, since any number of rows cut by framing errors may be
    // written during one replay.
    assign row_begins = pixel_write && pixel_column == 7'd0;

    // a start is served in its own cycle, since a row that overflows at its last column has no slot to spare
    assign run = active || start_valid;
    assign run_column = active ? column : 8'd0;
    assign run_tag = active ? row_tag : start_tag;
    assign run_base = active ? base : start_base;

    // a column is read after this row's pixel write and before the next row's
    assign current_row = active ? !passed : start_written;
    assign next_row = active && passed;
    assign available = current_row ? run_column < written : next_row;
    assign collides = (pixel_write && pixel_column == run_column[6:0]) || (error_write && error_column == run_column[6:0]);
    assign pending = gathered + 2'(arriving);
    assign room = !(pending == 2'd3 && hold && !word_taken);

    assign read_enable = run && !cancel_active && run_column[7] == 1'b0 && available && !port_busy && !collides && room;
    assign read_column = run_column[6:0];
    assign finish = read_enable && run_column == 8'd127;

    assign cancel_queued = cancel && queued && queued_tag == cancel_tag;
    assign cancel_active = cancel && run && run_tag == cancel_tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            queued <= 1'b0;
            passed <= 1'b0;
            column <= 8'd0;
        end else if (!active) begin
            // idle: a start runs from this cycle on
            active <= start_valid && !cancel_active;
            column <= 8'(read_enable);
            passed <= 1'b0;
            base <= start_base;
            row_tag <= start_tag;
        end else if (cancel_active || finish) begin
            active <= (queued && !cancel_queued) || start_valid;
            queued <= 1'b0;
            column <= 8'd0;
            passed <= queued && (queued_passed || row_begins);
            base <= queued ? queued_base : start_base;
            row_tag <= queued ? queued_tag : start_tag;
        end else begin
            if (read_enable) begin
                column <= column + 8'd1;
            end
            if (row_begins) begin
                passed <= 1'b1;
            end
            if (start_valid) begin
                queued <= 1'b1;
            end else if (cancel_queued) begin
                queued <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_valid) begin
            queued_base <= start_base;
            queued_tag <= start_tag;
            queued_passed <= 1'b0;
        end else if (row_begins) begin
            queued_passed <= 1'b1;
        end
    end

    // four pixels to a word, pixel 4j in bits 63 to 48; data of a cancelled row is dropped on arrival
    assign keep = arriving && !(cancel && arriving_tag == cancel_tag);
    assign complete = keep && gathered == 2'd3;

    always_ff @(posedge clk) begin
        if (reset) begin
            arriving <= 1'b0;
            gathered <= 2'd0;
            word <= 5'd0;
            hold <= 1'b0;
        end else begin
            arriving <= read_enable;
            if (cancel_active || (arriving && !keep)) begin
                gathered <= 2'd0;
                word <= 5'd0;
            end else if (keep) begin
                gathered <= gathered + 2'd1;
                word <= word + 5'(complete);
            end
            if (complete) begin
                hold <= 1'b1;
            end else if (word_taken || (cancel && hold_tag == cancel_tag)) begin
                hold <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            arriving_tag <= run_tag;
            arriving_base <= run_base;
        end
        if (keep) begin
            pixels <= {pixels[31:0], read_data[63:48]};
        end
        if (complete) begin
            word_data <= {pixels, read_data[63:48]};
            word_address <= arriving_base + 7'(word);
            word_seal <= word == 5'd31;
            hold_tag <= arriving_tag;
        end
    end

    assign word_valid = hold;
    assign word_tag = hold_tag;

`ifndef SYNTHESIS
    // replay order, and no column read after the next row has written it
    replay_before_next_row : assert property (@(posedge clk) disable iff (reset)
        read_enable && next_row |-> run_column[6:0] >= written[6:0] && !written[7]);
    replay_after_own_row : assert property (@(posedge clk) disable iff (reset)
        read_enable && current_row |-> run_column < written);
    hold_free : assert property (@(posedge clk) disable iff (reset)
        complete |-> !hold || word_taken);
`endif

endmodule
