module enc_merger (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [3:0]       fifo_write,
    input  logic [3:0][6:0]  fifo_address,
    input  logic [3:0][63:0] fifo_data,
    input  logic [3:0]       desc_valid,
    input  logic [3:0]       desc_stripe,
    input  logic [3:0][15:0] desc_frame,
    input  logic [3:0][11:0] desc_row,
    input  logic [3:0][5:0]  desc_length,
    input  logic [3:0]       desc_raw,
    input  logic [3:0]       desc_epoch,
    input  logic [3:0]       desc_dropped,
    input  logic [3:0][6:0]  commit_pointer0,
    input  logic [3:0][6:0]  commit_pointer1,
    output logic [3:0][6:0]  read_pointer0,
    output logic [3:0][6:0]  read_pointer1,
    output logic [3:0][1:0]  desc_release,
    output logic             axis_tvalid,
    output logic             axis_tlast,
    output logic [127:0]     axis_tdata,
    output logic [15:0]      axis_tkeep,
    output logic [2:0]       axis_tid,
    input  logic             axis_tready
);

    logic [3:0]        write_enable;
    logic [3:0][6:0]   write_address;
    logic [3:0][63:0]  write_data;
    logic [3:0]        descriptor_valid;
    logic [3:0]        descriptor_stripe;
    logic [3:0][36:0]  descriptor;
    logic [7:0][6:0]   commit;

    logic [3:0]        read_enable;
    logic [3:0][6:0]   read_address;
    logic [3:0][63:0]  read_data;
    logic [3:0][1:0]   arrive;
    logic [3:0]        arrive_last;

    logic [7:0]        push;
    logic [7:0]        read_want;
    logic [7:0]        read_grant;
    logic [7:0]        read_last;
    logic [7:0][6:0]   read_pointer;
    logic [7:0]        release_entry;
    logic [7:0]        beat_ready;
    logic [7:0][63:0]  beat_low;
    logic [7:0][63:0]  beat_high;
    logic [7:0]        beat_half;
    logic [7:0]        beat_last;
    logic [7:0]        beat_take;

    // engine inputs, registered on entry after the long crossing
    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable     <= 4'h0;
            descriptor_valid <= 4'h0;
            commit           <= '0;
        end else begin
            write_enable     <= fifo_write;
            descriptor_valid <= desc_valid;
            for (int e = 0; e < 4; e++) begin
                commit[2 * e]     <= commit_pointer0[e];
                commit[2 * e + 1] <= commit_pointer1[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        write_address     <= fifo_address;
        write_data        <= fifo_data;
        descriptor_stripe <= desc_stripe;
        for (int e = 0; e < 4; e++) begin
            descriptor[e] <= {desc_frame[e], desc_row[e], desc_length[e], desc_raw[e], desc_epoch[e], desc_dropped[e]};
        end
    end

    // output FIFO memories, one per engine
    sram_1r1w_128x64 u_fifo_mem0 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[0]),
        .read_data     (read_data[0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_fifo_mem1 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[1]),
        .read_data     (read_data[1]),
        .write_enable  (write_enable[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_fifo_mem2 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (read_enable[2]),
        .read_address  (read_address[2]),
        .read_data     (read_data[2]),
        .write_enable  (write_enable[2]),
        .write_address (write_address[2]),
        .write_data    (write_data[2]),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_fifo_mem3 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (read_enable[3]),
        .read_address  (read_address[3]),
        .read_data     (read_data[3]),
        .write_enable  (write_enable[3]),
        .write_address (write_address[3]),
        .write_data    (write_data[3]),
        .write_mask    ({64{1'b1}})
    );

    // read ports and lanes; lane 2e + s is stripe s of engine e
    for (genvar e = 0; e < 4; e++) begin : gen_engine
        merger_read_port u_read_port (
            .clk          (clk),
            .reset        (reset),
            .want         (read_want[2 * e +: 2]),
            .last         (read_last[2 * e +: 2]),
            .pointer      (read_pointer[2 * e +: 2]),
            .grant        (read_grant[2 * e +: 2]),
            .read_enable  (read_enable[e]),
            .read_address (read_address[e]),
            .arrive       (arrive[e]),
            .arrive_last  (arrive_last[e])
        );

        for (genvar s = 0; s < 2; s++) begin : gen_stripe
            assign push[2 * e + s] = descriptor_valid[e] && descriptor_stripe[e] == 1'(s);

            merger_lane #(
                .STRIPE (3'(2 * e + s))
            ) u_lane (
                .clk             (clk),
                .reset           (reset),
                .scan_en         (scan_en),
                .push            (push[2 * e + s]),
                .push_descriptor (descriptor[e]),
                .read_want       (read_want[2 * e + s]),
                .read_grant      (read_grant[2 * e + s]),
                .read_last       (read_last[2 * e + s]),
                .read_pointer    (read_pointer[2 * e + s]),
                .commit_pointer  (commit[2 * e + s]),
                .arrive          (arrive[e][s]),
                .arrive_last     (arrive_last[e]),
                .arrive_data     (read_data[e]),
                .release_entry   (release_entry[2 * e + s]),
                .beat_ready      (beat_ready[2 * e + s]),
                .beat_low        (beat_low[2 * e + s]),
                .beat_high       (beat_high[2 * e + s]),
                .beat_half       (beat_half[2 * e + s]),
                .beat_last       (beat_last[2 * e + s]),
                .beat_take       (beat_take[2 * e + s])
            );
        end
    end

    // outputs to the engines, registered before the long crossing
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer0 <= '0;
            read_pointer1 <= '0;
            desc_release  <= '0;
        end else begin
            for (int e = 0; e < 4; e++) begin
                read_pointer0[e] <= read_pointer[2 * e];
                read_pointer1[e] <= read_pointer[2 * e + 1];
                desc_release[e]  <= release_entry[2 * e +: 2];
            end
        end
    end

    merger_output u_output (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .ready       (beat_ready),
        .low         (beat_low),
        .high        (beat_high),
        .half        (beat_half),
        .last        (beat_last),
        .take        (beat_take),
        .axis_tvalid (axis_tvalid),
        .axis_tlast  (axis_tlast),
        .axis_tdata  (axis_tdata),
        .axis_tkeep  (axis_tkeep),
        .axis_tid    (axis_tid),
        .axis_tready (axis_tready)
    );

`ifndef SYNTHESIS
    // every read finds a word written in an earlier cycle and not read since
    for (genvar e = 0; e < 4; e++) begin : gen_check
        logic [127:0] unread;

        always_ff @(posedge clk) begin
            if (reset) begin
                unread <= '0;
            end else begin
                if (read_enable[e]) begin
                    unread[read_address[e]] <= 1'b0;
                end
                if (write_enable[e]) begin
                    unread[write_address[e]] <= 1'b1;
                end
            end
        end

        // every word from a lane's read pointer up to its commit pointer is written and unread
        for (genvar s = 0; s < 2; s++) begin : gen_stripe
            logic [6:0] ahead;
            logic       covered;

            assign ahead = commit[2 * e + s] - read_pointer[2 * e + s];

            always_comb begin
                covered = 1'b1;
                for (int i = 0; i < 64; i++) begin
                    if (7'(i) < ahead && !unread[{1'(s), 6'(read_pointer[2 * e + s] + 7'(i))}]) begin
                        covered = 1'b0;
                    end
                end
            end

            commit_written : assert property (@(posedge clk) disable iff (reset) covered);
        end

        read_after_write : assert property (@(posedge clk) disable iff (reset)
            !(read_enable[e] && write_enable[e] && read_address[e] == write_address[e]));
        read_written : assert property (@(posedge clk) disable iff (reset)
            read_enable[e] |-> unread[read_address[e]]);
    end
`endif

endmodule
