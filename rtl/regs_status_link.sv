module regs_status_link (
    input  logic       clk_pix,
    input  logic       reset_pix,
    input  logic [1:0] event_in,
    input  logic       clk_reg,
    input  logic       reset_reg,
    output logic [1:0] event_out
);

    logic       request;
    logic [1:0] held_events;
    logic [1:0] pending;
    logic [1:0] settle;
    logic       acknowledge_seen;
    logic       start;

    logic       request_seen;
    logic       acknowledge;

    // pixel side
    sync_cell u_acknowledge_sync (
        .clk      (clk_pix),
        .reset    (reset_pix),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    // the synchronizer reads 0 for two cycles after a reset, so no request starts before it shows the register side
    assign start = settle[1] && !request && !acknowledge_seen && (pending != 2'b00);

    always_ff @(posedge clk_pix) begin
        if (reset_pix) begin
            settle  <= 2'b00;
            request <= 1'b0;
            pending <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};

            if (start) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end

            if (start) begin
                pending <= event_in;
            end else begin
                pending <= pending | event_in;
            end
        end
    end

    // held bus, kept through a pixel reset so that a capture in flight never sees it change
    always_ff @(posedge clk_pix) begin
        if (start) begin
            held_events <= pending;
        end
    end

    // register side
    sync_cell u_request_sync (
        .clk      (clk_reg),
        .reset    (reset_reg),
        .async_in (request),
        .sync_out (request_seen)
    );

    always_ff @(posedge clk_reg) begin
        if (reset_reg) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_seen;
        end
    end

    assign event_out = (request_seen && !acknowledge) ? held_events : 2'b00;

endmodule
