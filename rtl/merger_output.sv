module merger_output (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [7:0]       ready,
    input  logic [7:0][63:0] low,
    input  logic [7:0][63:0] high,
    input  logic [7:0]       half,
    input  logic [7:0]       last,
    output logic [7:0]       take,
    output logic             axis_tvalid,
    output logic             axis_tlast,
    output logic [127:0]     axis_tdata,
    output logic [15:0]      axis_tkeep,
    output logic [2:0]       axis_tid,
    input  logic             axis_tready
);

    logic [7:0]   priority_mask;
    logic [7:0]   grant;
    logic [7:0]   others;
    logic [7:0]   next_after_load;
    logic [7:0]   next_when_idle;
    logic [7:0]   mask_after_load;
    logic [7:0]   mask_when_idle;
    logic         output_load;
    logic         output_clk;
    logic         output_valid;

    logic [127:0] beat_data;
    logic         beat_half;
    logic         beat_last;
    logic [2:0]   beat_stripe;

    function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] mask);
        logic [7:0] masked;
        logic [7:0] candidates;
        masked     = request & mask;
        candidates = (masked != 8'h00) ? masked : request;
        return candidates & (~candidates + 8'd1);
    endfunction

    // the lane for the next beat is chosen a cycle ahead, so a granted lane always holds a ready beat
    assign others          = ready & ~grant;
    assign next_after_load = round_robin(others, priority_mask);
    assign next_when_idle  = round_robin(ready, priority_mask);
    assign mask_after_load = ~((next_after_load << 1) - 8'd1);
    assign mask_when_idle  = ~((next_when_idle << 1) - 8'd1);

    // axis_tready reaches the output gate, the lane takes and the grant register
    assign output_load = !output_valid || axis_tready;
    assign take        = output_load ? grant : 8'h00;

    always_ff @(posedge clk) begin
        if (reset) begin
            grant         <= 8'h00;
            priority_mask <= 8'h00;
        end else if (output_load) begin
            grant <= next_after_load;
            if (next_after_load != 8'h00) begin
                priority_mask <= mask_after_load;
            end
        end else if (grant == 8'h00) begin
            grant <= next_when_idle;
            if (next_when_idle != 8'h00) begin
                priority_mask <= mask_when_idle;
            end
        end
    end

    // beat of the granted lane
    always_comb begin
        beat_data   = 128'h0;
        beat_half   = 1'b0;
        beat_last   = 1'b0;
        beat_stripe = 3'd0;
        for (int l = 0; l < 8; l++) begin
            beat_data[63:0]   |= grant[l] ? low[l] : 64'h0;
            beat_data[127:64] |= (grant[l] && !half[l]) ? high[l] : 64'h0;
            beat_half         |= grant[l] && half[l];
            beat_last         |= grant[l] && last[l];
            beat_stripe       |= grant[l] ? 3'(l) : 3'd0;
        end
    end

    // output register slice, clocked when it is empty or its beat is accepted
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load || reset),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (reset) begin
            output_valid <= 1'b0;
            axis_tlast   <= 1'b0;
            axis_tkeep   <= 16'h0;
            axis_tid     <= 3'd0;
        end else begin
            output_valid <= grant != 8'h00;
            axis_tlast   <= beat_last;
            axis_tkeep   <= {{8{!beat_half}}, 8'hFF};
            axis_tid     <= beat_stripe;
        end
    end

    // the gate drops axis_tvalid as soon as rst_pix_n falls, without waiting for a clock
    // edge, as long as its reset is the synchronizer's own output and not a registered copy
    assign axis_tvalid = output_valid && !reset;

    always_ff @(posedge output_clk) begin
        axis_tdata <= beat_data;
    end

`ifndef SYNTHESIS
    held_beat : assert property (@(posedge clk) disable iff (reset)
        (axis_tvalid && !axis_tready) |=> axis_tvalid && $stable(axis_tdata) && $stable(axis_tlast) && $stable(axis_tkeep) && $stable(axis_tid));
    one_grant : assert property (@(posedge clk) disable iff (reset) $onehot0(grant));
    granted_ready : assert property (@(posedge clk) disable iff (reset) (grant & ~ready) == 8'h00);
`endif

endmodule
