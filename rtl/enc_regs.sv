module enc_regs (
    input  logic        clk_reg,
    input  logic        reset_reg,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk_pix,
    input  logic        reset_pix,
    output logic [7:0]  stripe_enable,
    output logic        stats_reset,
    output logic        control_arrived,
    input  logic [3:0]  overflow_event,
    input  logic        framing_event
);

    localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
    localparam logic [15:0] STATUS_ADDRESS  = 16'h0004;

    logic       access;
    logic       control_selected;
    logic       status_selected;
    logic       control_written;
    logic [1:0] status_clear;
    logic [8:0] control;
    logic [1:0] status;
    logic [1:0] status_event;
    logic [31:0] read_value;
    logic        acknowledge;
    logic [31:0] read_data;

    logic [3:0] overflow_seen;
    logic [8:0] control_copy;

    // register port
    assign access           = reg_req && !acknowledge;
    assign control_selected = reg_addr == CONTROL_ADDRESS;
    assign status_selected  = reg_addr == STATUS_ADDRESS;
    assign control_written  = access && reg_write && control_selected;
    assign status_clear     = (access && reg_write && status_selected) ? reg_wdata[1:0] : 2'b00;

    always_comb begin
        read_value = 32'h0;
        if (control_selected) begin
            read_value[8:0] = control;
        end
        if (status_selected) begin
            read_value[1:0] = status;
        end
    end

    always_ff @(posedge clk_reg) begin
        if (reset_reg) begin
            acknowledge <= 1'b0;
            read_data   <= 32'h0;
        end else begin
            acknowledge <= access;
            read_data   <= (access && !reg_write) ? read_value : 32'h0;
        end
    end

    // the gates drop reg_ack and reg_rdata as soon as rst_reg_n falls, without waiting for
    // a clock edge, as long as their reset is the synchronizer's own output
    assign reg_ack   = acknowledge && !reset_reg;
    assign reg_rdata = reset_reg ? 32'h0 : read_data;

    // control and status
    always_ff @(posedge clk_reg) begin
        if (reset_reg) begin
            control <= 9'h1FF;
            status  <= 2'b00;
        end else begin
            if (control_written) begin
                control <= reg_wdata[8:0];
            end

            // an event wins over a clear in the same cycle
            status <= (status & ~status_clear) | status_event;
        end
    end

    // crossings
    regs_control_link u_control_link (
        .clk_reg         (clk_reg),
        .reset_reg       (reset_reg),
        .control         (control),
        .control_written (control_written),
        .clk_pix         (clk_pix),
        .reset_pix       (reset_pix),
        .copy            (control_copy),
        .arrived         (control_arrived)
    );

    assign stripe_enable = control_copy[7:0];
    assign stats_reset   = control_copy[8];

    // overflow events, registered on arrival from the engines
    always_ff @(posedge clk_pix) begin
        if (reset_pix) begin
            overflow_seen <= 4'h0;
        end else begin
            overflow_seen <= overflow_event;
        end
    end

    regs_status_link u_status_link (
        .clk_pix   (clk_pix),
        .reset_pix (reset_pix),
        .event_in  ({framing_event, |overflow_seen}),
        .clk_reg   (clk_reg),
        .reset_reg (reset_reg),
        .event_out (status_event)
    );

`ifndef SYNTHESIS
    single_ack : assert property (@(posedge clk_reg) disable iff (reset_reg) reg_ack |=> !reg_ack);
    idle_read_data : assert property (@(posedge clk_reg) disable iff (reset_reg) !reg_ack |-> reg_rdata == 32'h0);
`endif

endmodule
