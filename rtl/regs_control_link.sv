module regs_control_link (
    input  logic       clk_reg,
    input  logic       reset_reg,
    input  logic [8:0] control,
    input  logic       control_written,
    input  logic       clk_pix,
    input  logic       reset_pix,
    output logic [8:0] copy,
    output logic       arrived
);

    logic       request;
    logic [8:0] held_control;
    logic       pending;
    logic [1:0] settle;
    logic       acknowledge_seen;
    logic       ask_seen;
    logic       start;

    logic       request_seen;
    logic       acknowledge;
    logic       ask;
    logic       capture;
    logic [1:0] pixel_settle;

    // register side
    sync_cell u_acknowledge_sync (
        .clk      (clk_reg),
        .reset    (reset_reg),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    sync_cell u_ask_sync (
        .clk      (clk_reg),
        .reset    (reset_reg),
        .async_in (ask),
        .sync_out (ask_seen)
    );

    // the synchronizers read 0 for two cycles after a reset, so no copy starts before they show the pixel side
    assign start = settle[1] && !request && !acknowledge_seen && (pending || ask_seen);

    always_ff @(posedge clk_reg) begin
        if (reset_reg) begin
            settle  <= 2'b00;
            request <= 1'b0;
            pending <= 1'b1;
        end else begin
            settle <= {settle[0], 1'b1};

            if (start) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end

            pending <= (pending && !start) || control_written;
        end
    end

    // held bus, kept through a register reset so that a capture in flight never sees it change
    always_ff @(posedge clk_reg) begin
        if (start) begin
            held_control <= control;
        end
    end

    // pixel side
    sync_cell u_request_sync (
        .clk      (clk_pix),
        .reset    (reset_pix),
        .async_in (request),
        .sync_out (request_seen)
    );

    assign capture = request_seen && !acknowledge;

    // the pixel side resets into the acknowledged phase and holds it until the synchronizer shows the request,
    // so a copy started before the pixel logic left reset is retired without a capture
    always_ff @(posedge clk_pix) begin
        if (reset_pix) begin
            pixel_settle <= 2'b00;
            acknowledge  <= 1'b1;
            arrived      <= 1'b0;
            ask          <= 1'b0;
            copy         <= 9'h1FF;
        end else begin
            pixel_settle <= {pixel_settle[0], 1'b1};
            acknowledge  <= request_seen || !pixel_settle[1];

            if (capture) begin
                copy    <= held_control;
                arrived <= 1'b1;
            end

            ask <= !arrived && !capture;
        end
    end

endmodule
