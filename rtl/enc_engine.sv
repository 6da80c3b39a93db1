module enc_engine #(
    parameter int PREDICTORS = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        feed_valid,
    input  logic        feed_stripe,
    input  logic [15:0] feed_pixel,
    input  logic        feed_row_first,
    input  logic        feed_frame_first,
    input  logic        feed_epoch,
    input  logic        feed_abort,
    input  logic [11:0] row_number,
    input  logic [15:0] frame_number,

    output logic        fifo_write,
    output logic [6:0]  fifo_address,
    output logic [63:0] fifo_data,
    output logic        desc_valid,
    output logic        desc_stripe,
    output logic [15:0] desc_frame,
    output logic [11:0] desc_row,
    output logic [5:0]  desc_length,
    output logic        desc_raw,
    output logic        desc_epoch,
    output logic        desc_dropped,
    output logic [6:0]  commit_pointer0,
    output logic [6:0]  commit_pointer1,
    input  logic [6:0]  read_pointer0,
    input  logic [6:0]  read_pointer1,
    input  logic [1:0]  desc_release,
    output logic        overflow_event
);

    localparam int QUEUE_DEPTH = 16;

    logic        row_read;
    logic        row_read_stripe;
    logic [6:0]  row_read_column;
    logic [63:0] row_read_data;
    logic        error_write;
    logic        error_write_stripe;
    logic [6:0]  error_write_column;
    logic [47:0] error_write_data;

    logic        pixel_valid;
    logic        pixel_stripe;
    logic [15:0] pixel_value;
    logic [15:0] pixel_prediction;
    logic [6:0]  pixel_context;
    logic [6:0]  pixel_column;
    logic        pixel_row_first;
    logic        pixel_frame_first;
    logic        pixel_epoch;
    logic        pixel_abort;

    logic [1:0]  row_read_enable;
    logic [6:0]  row_read_address [2];
    logic [63:0] row_data [2];
    logic [1:0]  row_write_enable;
    logic [6:0]  row_write_address [2];
    logic [63:0] row_write_data [2];
    logic [63:0] row_write_mask [2];

    logic [1:0]  stat_read_enable;
    logic [6:0]  stat_read_address;
    logic [63:0] stat_read_data [2];
    logic [1:0]  stat_write_enable;
    logic [6:0]  stat_write_address;
    logic [63:0] stat_write_data;

    logic [4:0]  in_flight;
    logic        pipeline_clk;
    logic [6:0]  read_pointers [2];
    logic [1:0]  releases;

    logic        valid_21;
    logic        abort_21;
    logic        stripe_21;
    logic [15:0] value_21;
    logic [6:0]  column_21;
    logic        row_first_21;
    logic [1:0]  epoch_21;
    logic        epoch_first_21;
    logic [4:0]  k_21;
    logic [15:0] mapped_21;

    logic [6:0]  length_21;
    logic        valid_22;
    logic        abort_22;
    logic        stripe_22;
    logic [15:0] value_22;
    logic [6:0]  column_22;
    logic        row_first_22;
    logic [1:0]  epoch_22;
    logic        epoch_first_22;
    logic [6:0]  length_22;
    logic [16:0] code_22;

    logic [1:0]  drop_valid;
    logic [1:0]  drop_epoch [2];

    logic        pack_valid;
    logic        pack_stripe;
    logic [5:0]  pack_fill;
    logic [6:0]  pack_length;
    logic [16:0] pack_code;
    logic [6:0]  pack_address;
    logic        pack_last;
    logic        pack_word;
    logic        pack_flush;
    logic [2:0]  pack_tag;

    logic        write_valid;
    logic        write_stripe;
    logic [6:0]  write_column;
    logic [15:0] write_value;

    logic        start_valid;
    logic        start_stripe;
    logic [6:0]  start_base;
    logic [1:0]  start_tag;
    logic        start_written;
    logic [1:0]  cancel;
    logic [1:0]  purge_code;
    logic [1:0]  purge_replay;
    logic [2:0]  purge_tag [2];

    logic        word_valid;
    logic [63:0] word_data;
    logic [6:0]  word_address;
    logic        word_seal;
    logic        flush_valid;
    logic [63:0] flush_data;
    logic [6:0]  flush_address;
    logic [1:0]  force_drop;
    logic        word_stripe;
    logic [2:0]  word_tag;

    logic [1:0]  port_busy;
    logic [1:0]  error_written;
    logic [6:0]  error_written_column [2];
    logic [1:0]  replay_read;
    logic [6:0]  replay_read_column [2];
    logic [1:0]  replay_word;
    logic [63:0] replay_data [2];
    logic [6:0]  replay_address [2];
    logic [1:0]  replay_tag [2];
    logic [1:0]  replay_seal;
    logic [1:0]  replay_taken;
    logic        replay_turn;
    logic        replay_pick;
    logic [1:0]  replay_opened;

    logic [1:0]  push_valid;
    logic [1:0]  push_stripe;
    logic [63:0] push_data [2];
    logic [6:0]  push_address [2];
    logic [1:0]  push_replay;
    logic [2:0]  push_tag [2];
    logic [1:0]  push_seal;

    logic        sealed_valid;
    logic        sealed_stripe;

    // front end: predictors, blend and context
    engine_front #(
        .PREDICTORS (PREDICTORS)
    ) u_front (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .feed_valid         (feed_valid),
        .feed_stripe        (feed_stripe),
        .feed_pixel         (feed_pixel),
        .feed_row_first     (feed_row_first),
        .feed_frame_first   (feed_frame_first),
        .feed_epoch         (feed_epoch),
        .feed_abort         (feed_abort),
        .row_read           (row_read),
        .row_read_stripe    (row_read_stripe),
        .row_read_column    (row_read_column),
        .row_read_data      (row_read_data),
        .error_write        (error_write),
        .error_write_stripe (error_write_stripe),
        .error_write_column (error_write_column),
        .error_write_data   (error_write_data),
        .pixel_valid        (pixel_valid),
        .pixel_stripe       (pixel_stripe),
        .pixel_value        (pixel_value),
        .pixel_prediction   (pixel_prediction),
        .pixel_context      (pixel_context),
        .pixel_column       (pixel_column),
        .pixel_row_first    (pixel_row_first),
        .pixel_frame_first  (pixel_frame_first),
        .pixel_epoch        (pixel_epoch),
        .pixel_abort        (pixel_abort)
    );

    // merger inputs, registered on entry after the long crossing
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointers[0] <= '0;
            read_pointers[1] <= '0;
            releases <= '0;
        end else begin
            read_pointers[0] <= read_pointer0;
            read_pointers[1] <= read_pointer1;
            releases <= desc_release;
        end
    end

    // back-end pipeline registers run while a pixel or an abort is in stages 17 to 22
    always_ff @(posedge clk) begin
        if (reset) begin
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[3:0], pixel_valid || pixel_abort};
        end
    end

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (pixel_valid || pixel_abort || in_flight != '0),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // row memories
    engine_row_arbiter u_row_arbiter (
        .clk                  (clk),
        .reset                (reset),
        .front_read           (row_read),
        .front_read_stripe    (row_read_stripe),
        .front_read_column    (row_read_column),
        .front_read_data      (row_read_data),
        .replay_read          (replay_read),
        .replay_read_column   (replay_read_column),
        .error_write          (error_write),
        .error_write_stripe   (error_write_stripe),
        .error_write_column   (error_write_column),
        .error_write_data     (error_write_data),
        .pixel_write          (write_valid),
        .pixel_write_stripe   (write_stripe),
        .pixel_write_column   (write_column),
        .pixel_write_value    (write_value),
        .port_busy            (port_busy),
        .error_written        (error_written),
        .error_written_column (error_written_column),
        .read_enable          (row_read_enable),
        .read_address         (row_read_address),
        .read_data            (row_data),
        .write_enable         (row_write_enable),
        .write_address        (row_write_address),
        .write_data           (row_write_data),
        .write_mask           (row_write_mask)
    );

    sram_1r1w_128x64 u_row_mem0 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (row_read_enable[0]),
        .read_address  (row_read_address[0]),
        .read_data     (row_data[0]),
        .write_enable  (row_write_enable[0]),
        .write_address (row_write_address[0]),
        .write_data    (row_write_data[0]),
        .write_mask    (row_write_mask[0])
    );

    sram_1r1w_128x64 u_row_mem1 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (row_read_enable[1]),
        .read_address  (row_read_address[1]),
        .read_data     (row_data[1]),
        .write_enable  (row_write_enable[1]),
        .write_address (row_write_address[1]),
        .write_data    (row_write_data[1]),
        .write_mask    (row_write_mask[1])
    );

    // statistics loop, stages 17 to 21
    engine_stats u_stats (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .pipeline_clk       (pipeline_clk),
        .valid_17           (pixel_valid),
        .abort_17           (pixel_abort),
        .stripe_17          (pixel_stripe),
        .value_17           (pixel_value),
        .prediction_17      (pixel_prediction),
        .context_17         (pixel_context),
        .column_17          (pixel_column),
        .row_first_17       (pixel_row_first),
        .frame_first_17     (pixel_frame_first),
        .epoch_request_17   (pixel_epoch),
        .drop_valid         (drop_valid),
        .drop_epoch         (drop_epoch),
        .stat_read_enable   (stat_read_enable),
        .stat_read_address  (stat_read_address),
        .stat_read_data0    (stat_read_data[0]),
        .stat_read_data1    (stat_read_data[1]),
        .stat_write_enable  (stat_write_enable),
        .stat_write_address (stat_write_address),
        .stat_write_data    (stat_write_data),
        .valid_21           (valid_21),
        .abort_21           (abort_21),
        .stripe_21          (stripe_21),
        .value_21           (value_21),
        .column_21          (column_21),
        .row_first_21       (row_first_21),
        .epoch_21           (epoch_21),
        .epoch_first_21     (epoch_first_21),
        .k_21               (k_21),
        .mapped_21          (mapped_21)
    );

    sram_1r1w_128x64 u_stat_mem0 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (stat_read_enable[0]),
        .read_address  (stat_read_address),
        .read_data     (stat_read_data[0]),
        .write_enable  (stat_write_enable[0]),
        .write_address (stat_write_address),
        .write_data    (stat_write_data),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_stat_mem1 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (stat_read_enable[1]),
        .read_address  (stat_read_address),
        .read_data     (stat_read_data[1]),
        .write_enable  (stat_write_enable[1]),
        .write_address (stat_write_address),
        .write_data    (stat_write_data),
        .write_mask    ({64{1'b1}})
    );

    // stage 21: code length and bits
    engine_coder u_coder (
        .clk            (clk),
        .reset          (reset),
        .pipeline_clk   (pipeline_clk),
        .valid_21       (valid_21),
        .abort_21       (abort_21),
        .stripe_21      (stripe_21),
        .value_21       (value_21),
        .column_21      (column_21),
        .row_first_21   (row_first_21),
        .epoch_21       (epoch_21),
        .epoch_first_21 (epoch_first_21),
        .k_21           (k_21),
        .mapped_21      (mapped_21),
        .length_21      (length_21),
        .valid_22       (valid_22),
        .abort_22       (abort_22),
        .stripe_22      (stripe_22),
        .value_22       (value_22),
        .column_22      (column_22),
        .row_first_22   (row_first_22),
        .epoch_22       (epoch_22),
        .epoch_first_22 (epoch_first_22),
        .length_22      (length_22),
        .code_22        (code_22)
    );

    // stage 22: row length, raw and drop decisions, descriptors
    engine_packets u_packets (
        .clk               (clk),
        .reset             (reset),
        .pipeline_clk      (pipeline_clk),
        .feed_valid        (feed_valid),
        .feed_stripe       (feed_stripe),
        .feed_row_first    (feed_row_first),
        .feed_frame_first  (feed_frame_first),
        .row_number        (row_number),
        .frame_number      (frame_number),
        .stripe_21         (stripe_21),
        .row_first_21      (row_first_21),
        .column_21         (column_21),
        .length_21         (length_21),
        .valid_22          (valid_22),
        .abort_22          (abort_22),
        .stripe_22         (stripe_22),
        .value_22          (value_22),
        .column_22         (column_22),
        .row_first_22      (row_first_22),
        .epoch_22          (epoch_22),
        .epoch_first_22    (epoch_first_22),
        .length_22         (length_22),
        .code_22           (code_22),
        .read_pointer0     (read_pointers[0]),
        .read_pointer1     (read_pointers[1]),
        .desc_release      (releases),
        .sealed_valid      (sealed_valid),
        .sealed_stripe     (sealed_stripe),
        .replay_opened     (replay_opened),
        .force_drop        (force_drop),
        .pack_valid        (pack_valid),
        .pack_stripe       (pack_stripe),
        .pack_fill         (pack_fill),
        .pack_length       (pack_length),
        .pack_code         (pack_code),
        .pack_address      (pack_address),
        .pack_last         (pack_last),
        .pack_word         (pack_word),
        .pack_flush        (pack_flush),
        .pack_tag          (pack_tag),
        .write_valid       (write_valid),
        .write_stripe      (write_stripe),
        .write_column      (write_column),
        .write_value       (write_value),
        .start_valid       (start_valid),
        .start_stripe      (start_stripe),
        .start_base        (start_base),
        .start_tag         (start_tag),
        .start_written     (start_written),
        .cancel            (cancel),
        .purge_code        (purge_code),
        .purge_replay      (purge_replay),
        .purge_tag         (purge_tag),
        .drop_valid        (drop_valid),
        .drop_epoch        (drop_epoch),
        .overflow_event    (overflow_event),
        .desc_valid        (desc_valid),
        .desc_stripe       (desc_stripe),
        .desc_frame        (desc_frame),
        .desc_row          (desc_row),
        .desc_length       (desc_length),
        .desc_raw          (desc_raw),
        .desc_epoch        (desc_epoch),
        .desc_dropped      (desc_dropped)
    );

    // stage 23: bit packer
    engine_packer u_packer (
        .clk           (clk),
        .scan_en       (scan_en),
        .pack_valid    (pack_valid),
        .pack_stripe   (pack_stripe),
        .pack_fill     (pack_fill),
        .pack_length   (pack_length),
        .pack_code     (pack_code),
        .pack_address  (pack_address),
        .pack_last     (pack_last),
        .pack_word     (pack_word),
        .pack_flush    (pack_flush),
        .pack_tag      (pack_tag),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_address  (word_address),
        .word_stripe   (word_stripe),
        .word_tag      (word_tag),
        .word_seal     (word_seal),
        .flush_valid   (flush_valid),
        .flush_data    (flush_data),
        .flush_address (flush_address)
    );

    // raw replay, one per stripe
    for (genvar s = 0; s < 2; s++) begin : g_replay
        engine_replay u_replay (
            .clk           (clk),
            .reset         (reset),
            .start_valid   (start_valid && start_stripe == 1'(s)),
            .start_base    (start_base),
            .start_tag     (start_tag),
            .start_written (start_written),
            .cancel        (cancel[s]),
            .cancel_tag    (purge_tag[s][1:0]),
            .pixel_write   (write_valid && write_stripe == 1'(s)),
            .pixel_column  (write_column),
            .error_write   (error_written[s]),
            .error_column  (error_written_column[s]),
            .port_busy     (port_busy[s]),
            .read_enable   (replay_read[s]),
            .read_column   (replay_read_column[s]),
            .read_data     (row_data[s]),
            .word_valid    (replay_word[s]),
            .word_data     (replay_data[s]),
            .word_address  (replay_address[s]),
            .word_tag      (replay_tag[s]),
            .word_seal     (replay_seal[s]),
            .word_taken    (replay_taken[s])
        );
    end

    // write queue ports: code words on the first, the flushed last word or a replay word on the second
    assign replay_pick = replay_word[1] && (!replay_word[0] || replay_turn);
    assign replay_taken[0] = !flush_valid && replay_word[0] && !replay_pick;
    assign replay_taken[1] = !flush_valid && replay_pick;

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_turn <= 1'b0;
        end else if (replay_taken != '0) begin
            replay_turn <= !replay_taken[1];
        end
    end

    assign push_valid[0] = word_valid;
    assign push_data[0] = word_data;
    assign push_stripe[0] = word_stripe;
    assign push_address[0] = word_address;
    assign push_replay[0] = 1'b0;
    assign push_tag[0] = word_tag;
    assign push_seal[0] = word_seal;

    assign push_valid[1] = flush_valid || replay_taken != '0;
    assign push_data[1] = flush_valid ? flush_data : replay_data[replay_pick];
    assign push_stripe[1] = flush_valid ? word_stripe : replay_pick;
    assign push_address[1] = flush_valid ? flush_address : replay_address[replay_pick];
    assign push_replay[1] = !flush_valid;
    assign push_tag[1] = flush_valid ? word_tag : {1'b0, replay_tag[replay_pick]};
    assign push_seal[1] = flush_valid || replay_seal[replay_pick];

    engine_write_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) u_write_queue (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .push_valid      (push_valid),
        .push_data       (push_data),
        .push_stripe     (push_stripe),
        .push_address    (push_address),
        .push_replay     (push_replay),
        .push_tag        (push_tag),
        .push_seal       (push_seal),
        .purge_code      (purge_code),
        .purge_replay    (purge_replay),
        .purge_tag       (purge_tag),
        .read_pointer0   (read_pointers[0]),
        .read_pointer1   (read_pointers[1]),
        .force_drop      (force_drop),
        .start_valid     (start_valid),
        .start_stripe    (start_stripe),
        .start_base      (start_base),
        .cancel          (cancel),
        .replay_opened   (replay_opened),
        .fifo_write      (fifo_write),
        .fifo_address    (fifo_address),
        .fifo_data       (fifo_data),
        .sealed_valid    (sealed_valid),
        .sealed_stripe   (sealed_stripe),
        .commit_pointer0 (commit_pointer0),
        .commit_pointer1 (commit_pointer1)
    );

`ifndef SYNTHESIS
    // no memory address is read in the cycle that it is written, and one descriptor at most per cycle
    for (genvar s = 0; s < 2; s++) begin : g_check
        stat_read_write_apart : assert property (@(posedge clk) disable iff (reset)
            !(stat_read_enable[s] && stat_write_enable[s] && stat_read_address == stat_write_address));
    end
`endif

endmodule
