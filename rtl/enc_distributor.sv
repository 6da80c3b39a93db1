module enc_distributor (
    input  logic             clk,
    input  logic             reset,
    input  logic             pix_valid,
    input  logic             pix_frame_start,
    input  logic             pix_row_start,
    input  logic [63:0]      pix_data,
    input  logic [7:0]       stripe_enable,
    input  logic             stats_reset,
    input  logic             control_arrived,
    output logic [3:0]       feed_valid,
    output logic [3:0]       feed_stripe,
    output logic [3:0][15:0] feed_pixel,
    output logic [3:0]       feed_row_first,
    output logic [3:0]       feed_frame_first,
    output logic [3:0]       feed_epoch,
    output logic [3:0]       feed_abort,
    output logic [11:0]      row_number,
    output logic [15:0]      frame_number,
    output logic             framing_event
);

    logic        beat_valid;
    logic        beat_frame;
    logic        beat_row;
    logic [63:0] beat_data;

    logic        in_frame;
    logic [8:0]  position;
    logic        first_row;
    logic [11:0] row_count;
    logic [15:0] frame_count;
    logic        frame_seen;
    logic [7:0]  enabled;
    logic [7:0]  epoch_due;
    logic [7:0]  reset_owed;

    logic        marked;
    logic        row_complete;
    logic        short_row;
    logic        long_row;
    logic        error;
    logic        restart;
    logic        frame_go;
    logic        row_go;
    logic        pixel_go;
    logic        beat_go;
    logic        parity;
    logic        first_column;
    logic        first_frame_row;
    logic [7:0]  enable_now;
    logic [7:0]  epoch_now;
    logic [7:0]  epoch_select;
    logic [11:0] row_next;
    logic [15:0] frame_next;
    logic [3:0]  word_valid;
    logic [3:0]  word_row_first;
    logic [3:0]  word_frame_first;
    logic [3:0]  word_epoch;
    logic [7:0]  frame_fed;

    logic        skid_full;
    logic        skid_beat;
    logic        skid_abort;
    logic [3:0]  skid_valid;
    logic        skid_stripe;
    logic [63:0] skid_data;
    logic [3:0]  skid_row_first;
    logic [3:0]  skid_frame_first;
    logic [3:0]  skid_epoch;
    logic [11:0] skid_row;
    logic [15:0] skid_frame;

    // input port registers, loaded straight from the pins without reset
    always_ff @(posedge clk) begin
        beat_valid <= pix_valid;
        beat_frame <= pix_frame_start;
        beat_row   <= pix_row_start;
        beat_data  <= pix_data;
    end

    // framing check
    assign marked       = beat_frame || beat_row;
    assign row_complete = position[8];
    assign short_row    = in_frame && beat_valid && marked && !row_complete;
    assign long_row     = in_frame && beat_valid && !marked && row_complete;
    assign error        = short_row || long_row;

    // a short row ended by a frame start needs an abort slot ahead of beat 0, which the skid register gives once
    assign restart  = short_row && beat_frame && !skid_full;
    assign frame_go = beat_valid && beat_frame && control_arrived && (!error || restart);
    assign row_go   = in_frame && beat_valid && beat_row && !beat_frame && row_complete;
    assign pixel_go = in_frame && beat_valid && !marked && !row_complete;
    assign beat_go  = frame_go || row_go || pixel_go;

    // beat fields
    assign parity          = pixel_go && position[0];
    assign first_column    = frame_go || row_go || (pixel_go && position == 9'd1);
    assign first_frame_row = frame_go || (pixel_go && position == 9'd1 && first_row);

    assign epoch_now    = stripe_enable & ({8{stats_reset}} | ~enabled | reset_owed);
    assign enable_now   = frame_go ? stripe_enable : enabled;
    assign epoch_select = frame_go ? epoch_now : epoch_due;

    // qualifiers are set only on a pixel that is fed
    always_comb begin
        for (int e = 0; e < 4; e++) begin
            word_valid[e]       = beat_go && enable_now[2 * e + int'(parity)];
            word_row_first[e]   = word_valid[e] && first_column;
            word_frame_first[e] = word_valid[e] && first_frame_row;
            word_epoch[e]       = word_frame_first[e] && epoch_select[2 * e + int'(parity)];
            frame_fed[2 * e]     = word_frame_first[e] && !parity;
            frame_fed[2 * e + 1] = word_frame_first[e] && parity;
        end
    end

    assign frame_next = frame_seen ? frame_count + 16'd1 : 16'd0;

    // the reset emptied every stripe's statistics, so its epoch stays owed until the stripe's first pixel of a
    // frame, even across frames that give the stripe none
    always_ff @(posedge clk) begin
        if (reset) begin
            reset_owed <= 8'hFF;
        end else begin
            reset_owed <= reset_owed & ~frame_fed;
        end
    end

    always_comb begin
        row_next = row_count;
        if (frame_go) begin
            row_next = 12'd0;
        end else if (row_go) begin
            row_next = row_count + 12'd1;
        end
    end

    // row and frame control
    always_ff @(posedge clk) begin
        if (reset) begin
            in_frame      <= 1'b0;
            position      <= 9'd0;
            first_row     <= 1'b0;
            row_count     <= 12'd0;
            frame_count   <= 16'd0;
            frame_seen    <= 1'b0;
            enabled       <= 8'h00;
            epoch_due     <= 8'h00;
            framing_event <= 1'b0;
        end else begin
            if (frame_go) begin
                in_frame    <= 1'b1;
                position    <= 9'd1;
                first_row   <= 1'b1;
                frame_count <= frame_next;
                frame_seen  <= 1'b1;
                enabled     <= stripe_enable;
                epoch_due   <= epoch_now;
            end else if (row_go) begin
                position  <= 9'd1;
                first_row <= 1'b0;
            end else if (pixel_go) begin
                position <= position + 9'd1;
            end else if (error) begin
                in_frame <= 1'b0;
            end

            row_count     <= row_next;
            framing_event <= error;
        end
    end

    // skid register
    always_ff @(posedge clk) begin
        if (reset) begin
            skid_full  <= 1'b0;
            skid_beat  <= 1'b0;
            skid_abort <= 1'b0;
        end else begin
            skid_full  <= skid_full ? (error || beat_go) : restart;
            skid_beat  <= beat_go;
            skid_abort <= skid_full && error;
        end
    end

    always_ff @(posedge clk) begin
        skid_valid       <= word_valid;
        skid_stripe      <= parity;
        skid_data        <= beat_data;
        skid_row_first   <= word_row_first;
        skid_frame_first <= word_frame_first;
        skid_epoch       <= word_epoch;
        skid_row         <= row_next;
        skid_frame       <= frame_go ? frame_next : frame_count;
    end

    // pixel feed, one register set per engine
    always_ff @(posedge clk) begin
        if (reset) begin
            feed_valid       <= 4'h0;
            feed_abort       <= 4'h0;
            feed_stripe      <= 4'h0;
            feed_row_first   <= 4'h0;
            feed_frame_first <= 4'h0;
            feed_epoch       <= 4'h0;
            row_number       <= 12'd0;
            frame_number     <= 16'd0;
        end else if (skid_full) begin
            feed_valid       <= skid_valid;
            feed_abort       <= {4{skid_abort}};
            feed_stripe      <= {4{skid_stripe}};
            feed_row_first   <= skid_row_first;
            feed_frame_first <= skid_frame_first;
            feed_epoch       <= skid_epoch;
            if (skid_beat) begin
                row_number   <= skid_row;
                frame_number <= skid_frame;
            end
        end else begin
            feed_valid       <= error ? 4'h0 : word_valid;
            feed_abort       <= {4{error}};
            feed_stripe      <= {4{parity}};
            feed_row_first   <= error ? 4'h0 : word_row_first;
            feed_frame_first <= error ? 4'h0 : word_frame_first;
            feed_epoch       <= error ? 4'h0 : word_epoch;
            if (beat_go && !error) begin
                row_number   <= row_next;
                frame_number <= frame_go ? frame_next : frame_count;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            feed_pixel[e] <= skid_full ? skid_data[16 * e +: 16] : beat_data[16 * e +: 16];
        end
    end

`ifndef SYNTHESIS
    abort_alone : assert property (@(posedge clk) disable iff (reset) |feed_abort |-> feed_valid == 4'h0);
    position_range : assert property (@(posedge clk) disable iff (reset) in_frame |-> position >= 9'd1 && position <= 9'd256);
`endif

endmodule
