module merger_lane #(
    parameter logic [2:0] STRIPE = 3'd0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        push,
    input  logic [36:0] push_descriptor,
    output logic        read_want,
    input  logic        read_grant,
    output logic        read_last,
    output logic [6:0]  read_pointer,
    input  logic [6:0]  commit_pointer,
    input  logic        arrive,
    input  logic        arrive_last,
    input  logic [63:0] arrive_data,
    output logic        release_entry,
    output logic        beat_ready,
    output logic [63:0] beat_low,
    output logic [63:0] beat_high,
    output logic        beat_half,
    output logic        beat_last,
    input  logic        beat_take
);

    logic        lane_clk;
    logic [3:0]  entry_clk;
    logic        low_clk;
    logic        high_clk;

    logic [3:0][36:0] entry;
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [2:0]  count;
    logic [36:0] head;
    logic [5:0]  head_length;

    logic        header_done;
    logic [5:0]  remaining;
    logic [1:0]  reserve;
    logic        committed;
    logic [6:0]  behind;
    logic [6:0]  behind_next;

    logic        header_write;
    logic        header_last;
    logic        issue;
    logic        issue_last;
    logic        finish;
    logic [1:0]  reserve_step;

    logic        incoming;
    logic        incoming_last;
    logic [63:0] incoming_data;

    logic [63:0] low;
    logic [63:0] high;
    logic        low_valid;
    logic        high_valid;
    logic        packet_end;

    // control state is clocked while the lane holds a descriptor or a word
    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (reset || push || count != 3'd0 || reserve != 2'd0),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // descriptor queue, each entry clocked only when it is written
    for (genvar k = 0; k < 4; k++) begin : gen_entry
        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && write_index == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[k])
        );

        always_ff @(posedge entry_clk[k]) begin
            entry[k] <= push_descriptor;
        end
    end

    assign head        = entry[read_index];
    assign head_length = head[8:3];

    // fetch: the header is made here, the payload words are read from the FIFO
    assign header_write = !header_done && count != 3'd0 && reserve == 2'd0;
    assign header_last  = head_length == 6'd0;
    assign read_want    = header_done && !reserve[1] && committed;
    assign read_last    = remaining == 6'd1;
    assign issue        = header_write || read_grant;
    assign issue_last   = header_write ? header_last : read_last;
    assign finish       = (header_write && header_last) || (read_grant && read_last);

    // a packet's last word in the low slot also reserves the high slot
    assign reserve_step = !issue ? 2'd0 : (issue_last && !reserve[0]) ? 2'd2 : 2'd1;

    assign release_entry = finish;

    // the word at the read pointer has been written when the commit pointer lies 1 to 64 words ahead;
    // the flag is registered for the pointer after this cycle's grant, off the grant path
    assign behind      = commit_pointer + ~read_pointer;
    assign behind_next = commit_pointer + ~(read_pointer + 7'd1);

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            write_index  <= 2'd0;
            read_index   <= 2'd0;
            count        <= 3'd0;
            header_done  <= 1'b0;
            remaining    <= 6'd0;
            read_pointer <= 7'd0;
            reserve      <= 2'd0;
            committed    <= 1'b0;
        end else begin
            if (push) begin
                write_index <= write_index + 2'd1;
            end
            if (finish) begin
                read_index <= read_index + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, finish};

            if (header_write) begin
                header_done <= !header_last;
                remaining   <= head_length;
            end else if (read_grant) begin
                header_done <= !read_last;
                remaining   <= remaining - 6'd1;
            end

            if (read_grant) begin
                read_pointer <= read_pointer + 7'd1;
            end
            committed <= read_grant ? !behind_next[6] : !behind[6];

            // a beat is taken only when both slots are reserved, so a take never meets an issue
            reserve <= beat_take ? 2'd0 : reserve + reserve_step;
        end
    end

    // beat buffer; words arrive in order, the low slot first
    assign incoming      = arrive || header_write;
    assign incoming_last = arrive ? arrive_last : header_last;
    assign incoming_data = arrive ? arrive_data : {STRIPE, head, 24'h0};

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (incoming && !low_valid),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (incoming && low_valid),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        low <= incoming_data;
    end

    always_ff @(posedge high_clk) begin
        high <= incoming_data;
    end

    always_ff @(posedge lane_clk) begin
        if (reset || beat_take) begin
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
            packet_end <= 1'b0;
        end else if (incoming) begin
            low_valid  <= 1'b1;
            high_valid <= low_valid;
            packet_end <= incoming_last;
        end
    end

    assign beat_ready = high_valid || (low_valid && packet_end);
    assign beat_low   = low;
    assign beat_high  = high;
    assign beat_half  = !high_valid;
    assign beat_last  = packet_end;

`ifndef SYNTHESIS
    queue_room : assert property (@(posedge clk) disable iff (reset) push |-> count != 3'd4);
    take_ready : assert property (@(posedge clk) disable iff (reset) beat_take |-> beat_ready && !incoming && !issue);
    slot_free : assert property (@(posedge clk) disable iff (reset) incoming |-> !high_valid && !(low_valid && packet_end));
    lane_clocked : assert property (@(posedge clk) disable iff (reset) (arrive || beat_take) |-> reserve != 2'd0);
    commit_ahead : assert property (@(posedge clk) disable iff (reset) 7'(commit_pointer - read_pointer) <= 7'd64);
    read_committed : assert property (@(posedge clk) disable iff (reset) read_grant |-> 7'(commit_pointer - read_pointer) != 7'd0);
`endif

endmodule
