module merger_output (
    input  logic             clk,
    input  logic             reset,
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
    logic [7:0]   masked;
    logic [7:0]   candidates;
    logic [7:0]   grant;
    logic         push;
    logic [127:0] beat_data;
    logic         beat_half;
    logic         beat_last;
    logic [2:0]   beat_stripe;

    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_half;
    logic         skid_last;
    logic [2:0]   skid_stripe;
    logic         output_load;

    // round robin over the lanes with a beat, starting after the last lane served
    assign masked     = ready & priority_mask;
    assign candidates = (masked != 8'h00) ? masked : ready;
    assign grant      = candidates & (~candidates + 8'd1);

    // the arbiter sees only the skid state, so axis_tready drives the output registers alone
    assign push = !skid_valid && ready != 8'h00;
    assign take = push ? grant : 8'h00;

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

    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= 8'h00;
        end else if (push) begin
            priority_mask <= ~((grant << 1) - 8'd1);
        end
    end

    // output register slice with one skid entry
    assign output_load = !axis_tvalid || axis_tready;

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            skid_valid <= !output_load;
        end else begin
            skid_valid <= push && !output_load;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            skid_data   <= beat_data;
            skid_half   <= beat_half;
            skid_last   <= beat_last;
            skid_stripe <= beat_stripe;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            axis_tvalid <= 1'b0;
            axis_tlast  <= 1'b0;
            axis_tkeep  <= 16'h0;
            axis_tid    <= 3'd0;
        end else if (output_load) begin
            axis_tvalid <= skid_valid || push;
            axis_tlast  <= skid_valid ? skid_last : beat_last;
            axis_tkeep  <= {{8{!(skid_valid ? skid_half : beat_half)}}, 8'hFF};
            axis_tid    <= skid_valid ? skid_stripe : beat_stripe;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            axis_tdata <= skid_valid ? skid_data : beat_data;
        end
    end

`ifndef SYNTHESIS
    held_beat : assert property (@(posedge clk) disable iff (reset)
        (axis_tvalid && !axis_tready) |=> axis_tvalid && $stable(axis_tdata) && $stable(axis_tlast) && $stable(axis_tkeep) && $stable(axis_tid));
    one_grant : assert property (@(posedge clk) disable iff (reset) $onehot0(grant));
`endif

endmodule
