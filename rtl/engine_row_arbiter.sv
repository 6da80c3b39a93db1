module engine_row_arbiter (
    input  logic        clk,
    input  logic        reset,

    input  logic        front_read,
    input  logic        front_read_stripe,
    input  logic [6:0]  front_read_column,
    output logic [63:0] front_read_data,
    input  logic [1:0]  replay_read,
    input  logic [6:0]  replay_read_column [2],

    input  logic        error_write,
    input  logic        error_write_stripe,
    input  logic [6:0]  error_write_column,
    input  logic [47:0] error_write_data,
    input  logic        pixel_write,
    input  logic        pixel_write_stripe,
    input  logic [6:0]  pixel_write_column,
    input  logic [15:0] pixel_write_value,

    output logic [1:0]  port_busy,
    output logic [1:0]  error_written,
    output logic [6:0]  error_written_column [2],

    output logic [1:0]  read_enable,
    output logic [6:0]  read_address [2],
    input  logic [63:0] read_data [2],
    output logic [1:0]  write_enable,
    output logic [6:0]  write_address [2],
    output logic [63:0] write_data [2],
    output logic [63:0] write_mask [2]
);

    localparam logic [63:0] PIXEL_MASK = {16'hFFFF, 48'd0};
    localparam logic [63:0] ERROR_MASK = {16'd0, {48{1'b1}}};

    logic        held;
    logic        held_stripe;
    logic [6:0]  held_column;
    logic [47:0] held_data;
    logic        front_stripe_data;
    logic        clash;

    // the pixel write wins, and the error write of the same cycle waits one cycle
    assign clash = error_write && pixel_write && error_write_stripe == pixel_write_stripe;

    always_ff @(posedge clk) begin
        if (reset) begin
            held <= 1'b0;
        end else begin
            held <= clash;
        end
    end

    always_ff @(posedge clk) begin
        if (clash) begin
            held_stripe <= error_write_stripe;
            held_column <= error_write_column;
            held_data <= error_write_data;
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_memory
        logic        pixel_here;
        logic        error_here;
        logic        held_here;

        assign pixel_here = pixel_write && pixel_write_stripe == 1'(s);
        assign error_here = error_write && error_write_stripe == 1'(s) && !pixel_here;
        assign held_here = held && held_stripe == 1'(s);

        // front reads first, the replay takes the free cycles
        assign port_busy[s] = front_read && front_read_stripe == 1'(s);
        assign read_enable[s] = port_busy[s] || replay_read[s];
        assign read_address[s] = port_busy[s] ? front_read_column : replay_read_column[s];

        assign error_written[s] = error_here || held_here;
        assign error_written_column[s] = held_here ? held_column : error_write_column;

        assign write_enable[s] = pixel_here || error_here || held_here;
        assign write_address[s] = pixel_here ? pixel_write_column : error_written_column[s];
        assign write_data[s] = pixel_here ? {pixel_write_value, 48'd0} : {16'd0, held_here ? held_data : error_write_data};
        assign write_mask[s] = pixel_here ? PIXEL_MASK : ERROR_MASK;

`ifndef SYNTHESIS
        held_alone : assert property (@(posedge clk) disable iff (reset)
            !(held_here && (pixel_here || (error_write && error_write_stripe == 1'(s)))));
        read_write_apart : assert property (@(posedge clk) disable iff (reset)
            !(read_enable[s] && write_enable[s] && read_address[s] == write_address[s]));
        replay_free : assert property (@(posedge clk) disable iff (reset) !(replay_read[s] && port_busy[s]));
`endif
    end

    always_ff @(posedge clk) begin
        front_stripe_data <= front_read_stripe;
    end

    assign front_read_data = front_stripe_data ? read_data[1] : read_data[0];

endmodule
