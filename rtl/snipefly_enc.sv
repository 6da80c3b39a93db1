module snipefly_enc #(
    parameter int PREDICTORS = 3
) (
    input  logic         clk_pix,
    input  logic         rst_pix_n,
    input  logic         pix_valid,
    input  logic         pix_frame_start,
    input  logic         pix_row_start,
    input  logic [63:0]  pix_data,
    output logic         axis_tvalid,
    output logic         axis_tlast,
    output logic [127:0] axis_tdata,
    output logic [15:0]  axis_tkeep,
    output logic [2:0]   axis_tid,
    input  logic         axis_tready,
    input  logic         clk_reg,
    input  logic         rst_reg_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic             reset_pix;
    logic             reset_reg;

    logic [7:0]       stripe_enable;
    logic             stats_reset;
    logic             control_arrived;
    logic             framing_event;
    logic [3:0]       overflow_event;

    logic [3:0]       feed_valid;
    logic [3:0]       feed_stripe;
    logic [3:0][15:0] feed_pixel;
    logic [3:0]       feed_row_first;
    logic [3:0]       feed_frame_first;
    logic [3:0]       feed_epoch;
    logic [3:0]       feed_abort;
    logic [11:0]      row_number;
    logic [15:0]      frame_number;

    logic [3:0]       fifo_write;
    logic [3:0][6:0]  fifo_address;
    logic [3:0][63:0] fifo_data;
    logic [3:0]       desc_valid;
    logic [3:0]       desc_stripe;
    logic [3:0][15:0] desc_frame;
    logic [3:0][11:0] desc_row;
    logic [3:0][5:0]  desc_length;
    logic [3:0]       desc_raw;
    logic [3:0]       desc_epoch;
    logic [3:0]       desc_dropped;
    logic [3:0][6:0]  commit_pointer0;
    logic [3:0][6:0]  commit_pointer1;
    logic [3:0][6:0]  read_pointer0;
    logic [3:0][6:0]  read_pointer1;
    logic [3:0][1:0]  desc_release;

    // scan chains are stitched after synthesis
    assign scan_out = 8'h00;

    reset_sync u_reset_pix (
        .clk        (clk_pix),
        .reset_in_n (rst_pix_n),
        .test_mode  (test_mode),
        .reset_out  (reset_pix)
    );

    reset_sync u_reset_reg (
        .clk        (clk_reg),
        .reset_in_n (rst_reg_n),
        .test_mode  (test_mode),
        .reset_out  (reset_reg)
    );

    enc_regs u_regs (
        .clk_reg         (clk_reg),
        .reset_reg       (reset_reg),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk_pix         (clk_pix),
        .reset_pix       (reset_pix),
        .stripe_enable   (stripe_enable),
        .stats_reset     (stats_reset),
        .control_arrived (control_arrived),
        .overflow_event  (overflow_event),
        .framing_event   (framing_event)
    );

    enc_distributor u_distributor (
        .clk              (clk_pix),
        .reset            (reset_pix),
        .pix_valid        (pix_valid),
        .pix_frame_start  (pix_frame_start),
        .pix_row_start    (pix_row_start),
        .pix_data         (pix_data),
        .stripe_enable    (stripe_enable),
        .stats_reset      (stats_reset),
        .control_arrived  (control_arrived),
        .feed_valid       (feed_valid),
        .feed_stripe      (feed_stripe),
        .feed_pixel       (feed_pixel),
        .feed_row_first   (feed_row_first),
        .feed_frame_first (feed_frame_first),
        .feed_epoch       (feed_epoch),
        .feed_abort       (feed_abort),
        .row_number       (row_number),
        .frame_number     (frame_number),
        .framing_event    (framing_event)
    );

    enc_engine #(
        .PREDICTORS (PREDICTORS)
    ) u_engine0 (
        .clk              (clk_pix),
        .reset            (reset_pix),
        .scan_en          (scan_en),
        .feed_valid       (feed_valid[0]),
        .feed_stripe      (feed_stripe[0]),
        .feed_pixel       (feed_pixel[0]),
        .feed_row_first   (feed_row_first[0]),
        .feed_frame_first (feed_frame_first[0]),
        .feed_epoch       (feed_epoch[0]),
        .feed_abort       (feed_abort[0]),
        .row_number       (row_number),
        .frame_number     (frame_number),
        .fifo_write       (fifo_write[0]),
        .fifo_address     (fifo_address[0]),
        .fifo_data        (fifo_data[0]),
        .desc_valid       (desc_valid[0]),
        .desc_stripe      (desc_stripe[0]),
        .desc_frame       (desc_frame[0]),
        .desc_row         (desc_row[0]),
        .desc_length      (desc_length[0]),
        .desc_raw         (desc_raw[0]),
        .desc_epoch       (desc_epoch[0]),
        .desc_dropped     (desc_dropped[0]),
        .commit_pointer0  (commit_pointer0[0]),
        .commit_pointer1  (commit_pointer1[0]),
        .read_pointer0    (read_pointer0[0]),
        .read_pointer1    (read_pointer1[0]),
        .desc_release     (desc_release[0]),
        .overflow_event   (overflow_event[0])
    );

    enc_engine #(
        .PREDICTORS (PREDICTORS)
    ) u_engine1 (
        .clk              (clk_pix),
        .reset            (reset_pix),
        .scan_en          (scan_en),
        .feed_valid       (feed_valid[1]),
        .feed_stripe      (feed_stripe[1]),
        .feed_pixel       (feed_pixel[1]),
        .feed_row_first   (feed_row_first[1]),
        .feed_frame_first (feed_frame_first[1]),
        .feed_epoch       (feed_epoch[1]),
        .feed_abort       (feed_abort[1]),
        .row_number       (row_number),
        .frame_number     (frame_number),
        .fifo_write       (fifo_write[1]),
        .fifo_address     (fifo_address[1]),
        .fifo_data        (fifo_data[1]),
        .desc_valid       (desc_valid[1]),
        .desc_stripe      (desc_stripe[1]),
        .desc_frame       (desc_frame[1]),
        .desc_row         (desc_row[1]),
        .desc_length      (desc_length[1]),
        .desc_raw         (desc_raw[1]),
        .desc_epoch       (desc_epoch[1]),
        .desc_dropped     (desc_dropped[1]),
        .commit_pointer0  (commit_pointer0[1]),
        .commit_pointer1  (commit_pointer1[1]),
        .read_pointer0    (read_pointer0[1]),
        .read_pointer1    (read_pointer1[1]),
        .desc_release     (desc_release[1]),
        .overflow_event   (overflow_event[1])
    );

    enc_engine #(
        .PREDICTORS (PREDICTORS)
    ) u_engine2 (
        .clk              (clk_pix),
        .reset            (reset_pix),
        .scan_en          (scan_en),
        .feed_valid       (feed_valid[2]),
        .feed_stripe      (feed_stripe[2]),
        .feed_pixel       (feed_pixel[2]),
        .feed_row_first   (feed_row_first[2]),
        .feed_frame_first (feed_frame_first[2]),
        .feed_epoch       (feed_epoch[2]),
        .feed_abort       (feed_abort[2]),
        .row_number       (row_number),
        .frame_number     (frame_number),
        .fifo_write       (fifo_write[2]),
        .fifo_address     (fifo_address[2]),
        .fifo_data        (fifo_data[2]),
        .desc_valid       (desc_valid[2]),
        .desc_stripe      (desc_stripe[2]),
        .desc_frame       (desc_frame[2]),
        .desc_row         (desc_row[2]),
        .desc_length      (desc_length[2]),
        .desc_raw         (desc_raw[2]),
        .desc_epoch       (desc_epoch[2]),
        .desc_dropped     (desc_dropped[2]),
        .commit_pointer0  (commit_pointer0[2]),
        .commit_pointer1  (commit_pointer1[2]),
        .read_pointer0    (read_pointer0[2]),
        .read_pointer1    (read_pointer1[2]),
        .desc_release     (desc_release[2]),
        .overflow_event   (overflow_event[2])
    );

    enc_engine #(
        .PREDICTORS (PREDICTORS)
    ) u_engine3 (
        .clk              (clk_pix),
        .reset            (reset_pix),
        .scan_en          (scan_en),
        .feed_valid       (feed_valid[3]),
        .feed_stripe      (feed_stripe[3]),
        .feed_pixel       (feed_pixel[3]),
        .feed_row_first   (feed_row_first[3]),
        .feed_frame_first (feed_frame_first[3]),
        .feed_epoch       (feed_epoch[3]),
        .feed_abort       (feed_abort[3]),
        .row_number       (row_number),
        .frame_number     (frame_number),
        .fifo_write       (fifo_write[3]),
        .fifo_address     (fifo_address[3]),
        .fifo_data        (fifo_data[3]),
        .desc_valid       (desc_valid[3]),
        .desc_stripe      (desc_stripe[3]),
        .desc_frame       (desc_frame[3]),
        .desc_row         (desc_row[3]),
        .desc_length      (desc_length[3]),
        .desc_raw         (desc_raw[3]),
        .desc_epoch       (desc_epoch[3]),
        .desc_dropped     (desc_dropped[3]),
        .commit_pointer0  (commit_pointer0[3]),
        .commit_pointer1  (commit_pointer1[3]),
        .read_pointer0    (read_pointer0[3]),
        .read_pointer1    (read_pointer1[3]),
        .desc_release     (desc_release[3]),
        .overflow_event   (overflow_event[3])
    );

    enc_merger u_merger (
        .clk             (clk_pix),
        .reset           (reset_pix),
        .scan_en         (scan_en),
        .fifo_write      (fifo_write),
        .fifo_address    (fifo_address),
        .fifo_data       (fifo_data),
        .desc_valid      (desc_valid),
        .desc_stripe     (desc_stripe),
        .desc_frame      (desc_frame),
        .desc_row        (desc_row),
        .desc_length     (desc_length),
        .desc_raw        (desc_raw),
        .desc_epoch      (desc_epoch),
        .desc_dropped    (desc_dropped),
        .commit_pointer0 (commit_pointer0),
        .commit_pointer1 (commit_pointer1),
        .read_pointer0   (read_pointer0),
        .read_pointer1   (read_pointer1),
        .desc_release    (desc_release),
        .axis_tvalid     (axis_tvalid),
        .axis_tlast      (axis_tlast),
        .axis_tdata      (axis_tdata),
        .axis_tkeep      (axis_tkeep),
        .axis_tid        (axis_tid),
        .axis_tready     (axis_tready)
    );

endmodule
