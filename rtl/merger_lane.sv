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

    logic [36:0] entry [4];
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [2:0]  count;
    logic [36:0] head;
    logic [5:0]  head_length;

    logic        header_done;
    logic [5:0]  remaining;
    logic [2:0]  reserve;
    logic [1:0]  in_flight;

    logic        header_write;
    logic        header_last;
    logic [63:0] header_word;
    logic        issue;
    logic        issue_last;
    logic        finish;
    logic [2:0]  reserve_step;

    logic        incoming;
    logic        incoming_last;
    logic [63:0] incoming_data;

    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] stage;
    logic        low_valid;
    logic        high_valid;
    logic        stage_valid;
    logic        packet_end;
    logic        stage_last;
    logic        closed;

    // lane clock runs while the lane holds a descriptor or a word
    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (reset || push || count != 3'd0 || reserve != 3'd0),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // descriptor queue
    assign head        = entry[read_index];
    assign head_length = head[8:3];

    always_ff @(posedge lane_clk) begin
        if (push) begin
            entry[write_index] <= push_descriptor;
        end
    end

    // fetch: the header is made here, the payload words are read from the FIFO
    assign header_write = !header_done && count != 3'd0 && in_flight == 2'd0 && reserve < 3'd3;
    assign header_last  = head_length == 6'd0;
    assign header_word  = {STRIPE, head, 24'h0};
    assign read_want    = header_done && reserve < 3'd3;
    assign read_last    = remaining == 6'd1;
    assign issue        = header_write || read_grant;
    assign issue_last   = header_write ? header_last : read_last;
    assign finish       = (header_write && header_last) || (read_grant && read_last);

    // a packet's last word in a low slot also reserves the empty high slot
    assign reserve_step = !issue ? 3'd0 : (issue_last && !reserve[0]) ? 3'd2 : 3'd1;

    assign release_entry = finish;

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            write_index  <= 2'd0;
            read_index   <= 2'd0;
            count        <= 3'd0;
            header_done  <= 1'b0;
            remaining    <= 6'd0;
            read_pointer <= 7'd0;
            reserve      <= 3'd0;
            in_flight    <= 2'd0;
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

            reserve   <= reserve + reserve_step - (beat_take ? 3'd2 : 3'd0);
            in_flight <= in_flight + {1'b0, read_grant} - {1'b0, arrive};
        end
    end

    // beat buffer: one beat and a staged low word of the next
    assign incoming      = arrive || header_write;
    assign incoming_last = arrive ? arrive_last : header_last;
    assign incoming_data = arrive ? arrive_data : header_word;
    assign closed        = high_valid || (low_valid && packet_end);

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            low_valid   <= 1'b0;
            high_valid  <= 1'b0;
            stage_valid <= 1'b0;
            packet_end  <= 1'b0;
            stage_last  <= 1'b0;
        end else if (beat_take) begin
            if (stage_valid) begin
                low_valid   <= 1'b1;
                high_valid  <= incoming && !stage_last;
                stage_valid <= incoming && stage_last;
                packet_end  <= (incoming && !stage_last) ? incoming_last : stage_last;
                if (incoming) begin
                    stage_last <= incoming_last;
                end
            end else begin
                low_valid   <= incoming;
                high_valid  <= 1'b0;
                stage_valid <= 1'b0;
                packet_end  <= incoming_last;
            end
        end else if (incoming) begin
            if (!low_valid) begin
                low_valid  <= 1'b1;
                packet_end <= incoming_last;
            end else if (!closed) begin
                high_valid <= 1'b1;
                packet_end <= incoming_last;
            end else begin
                stage_valid <= 1'b1;
                stage_last  <= incoming_last;
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        if (beat_take) begin
            low <= stage_valid ? stage : incoming_data;
            if (stage_valid && !stage_last) begin
                high <= incoming_data;
            end
            if (stage_valid && stage_last) begin
                stage <= incoming_data;
            end
        end else if (incoming) begin
            if (!low_valid) begin
                low <= incoming_data;
            end else if (!closed) begin
                high <= incoming_data;
            end else begin
                stage <= incoming_data;
            end
        end
    end

    assign beat_ready = closed;
    assign beat_low   = low;
    assign beat_high  = high;
    assign beat_half  = !high_valid;
    assign beat_last  = packet_end;

`ifndef SYNTHESIS
    queue_room : assert property (@(posedge clk) disable iff (reset) push |-> count != 3'd4 || finish);
    take_ready : assert property (@(posedge clk) disable iff (reset) beat_take |-> closed);
    stage_room : assert property (@(posedge clk) disable iff (reset) (incoming && !beat_take && closed) |-> !stage_valid);
    arrival_expected : assert property (@(posedge clk) disable iff (reset) arrive |-> in_flight != 2'd0);
`endif

endmodule
