`include "tb/models/kit_cells.v"

module waiting_words_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "tb/directed_common.svh"

    localparam realtime REG_PHASE = 7.219;
    localparam int ROWS = 6;
    localparam int IMAGES = 8;
    localparam int SETTLE_CYCLES = 4000;
    localparam int FAIL_LINES = 100;

    // rows of about 22 words, so that a stall fills each FIFO region within three rows and the next row's
    // first words wait in the write queue
    function automatic int unsigned mix(int x, int y, int s, int salt);
        int unsigned v;
        v = 32'(x) * 32'd1103515245 + 32'(y) * 32'd12345 + 32'(s) * 32'd2654435761 + 32'(salt) * 32'd40503
            + 32'h5bd1e995;
        v = v ^ (v >> 13);
        v = v * 32'h5bd1e995;
        v = v ^ (v >> 15);
        return v;
    endfunction

    function automatic logic [15:0] pixel(int image, int stripe, int row, int column);
        return 16'(2000 + 100 * stripe + 7 * row + int'(mix(column, row, stripe, image) % 1000));
    endfunction

    function automatic logic [63:0] beat_data(int image, int row, int beat);
        logic [63:0] data;
        for (int lane = 0; lane < 4; lane++) begin
            data[16 * lane +: 16] = pixel(image, 2 * lane + beat % 2, row, beat / 2);
        end
        return data;
    endfunction

    function automatic logic [63:0] raw_word(int image, int stripe, int row, int word);
        logic [63:0] value;
        for (int i = 0; i < 4; i++) begin
            value[63 - 16 * i -: 16] = pixel(image, stripe, row, 4 * word + i);
        end
        return value;
    endfunction

    function automatic void expect_true(bit ok, string text);
        if (ok || failures < FAIL_LINES) begin
            check(ok, text);
        end else begin
            checks++;
            failures++;
        end
    endfunction

    // payload of every coded row, from the frame sent with the output never stalled
    logic [63:0] reference_words [$];
    int          reference_first [IMAGES * 8 * ROWS];
    int          reference_length [IMAGES * 8 * ROWS];

    int stall_left = 0;
    int coded_checked = 0;
    int raw_checked = 0;
    int dropped_seen = 0;

    always @(negedge clk_pix) begin
        if (stall_left > 0) begin
            stall_left--;
            ready_level = stall_left == 0;
        end
    end

    task automatic send_stalled(int image, int offset, int stall);
        for (int row = 0; row < ROWS; row++) begin
            for (int t = 0; t < ROW_BEATS; t++) begin
                pix_beat(beat_data(image, row, t), row == 0 && t == 0, t == 0);
                if (ROW_BEATS * row + t == offset && stall > 0) begin
                    ready_level = 1'b0;
                    stall_left = stall;
                end
            end
        end
        pix_idle(1);
    endtask

    // Every stripe sends its rows in order. A dropped packet covers its row and any rows up to the next
    // packet, and a row after a drop is raw. A coded row repeats the unstalled frame, and a raw row carries
    // its own pixels.
    task automatic check_frame(int first, int image, bit record, string label);
        int next_row [8];
        bit lost [8];
        logic [63:0] header;
        int stripe;
        int row;
        int length;
        int key;
        bit same;
        string name;

        for (int s = 0; s < 8; s++) begin
            next_row[s] = 0;
            lost[s] = 1'b0;
        end
        for (int i = first; i < packet_header.size(); i++) begin
            header = packet_header[i];
            stripe = int'(header[63:61]);
            row = int'(header[44:33]);
            length = int'(header[32:27]);
            name = describe(header);
            if (row >= ROWS || row < next_row[stripe] || (row > next_row[stripe] && !lost[stripe])) begin
                expect_true(1'b0, $sformatf("%s: stripe %0d expected row %0d, got %s", label, stripe,
                                            next_row[stripe], name));
                next_row[stripe] = ROWS;
                continue;
            end
            next_row[stripe] = row + 1;
            if (header[24]) begin
                expect_true(!record, $sformatf("%s: stripe %0d dropped a row with the output never stalled: %s",
                                               label, stripe, name));
                expect_true(length == 0 && !header[26], $sformatf("%s: stripe %0d malformed dropped packet %s",
                                                                  label, stripe, name));
                lost[stripe] = 1'b1;
                dropped_seen++;
                continue;
            end
            if (header[26]) begin
                same = length == 32;
                for (int w = 0; w < 32 && same; w++) begin
                    same = stream_words[packet_start[i] + 1 + w] == raw_word(image, stripe, row, w);
                end
                expect_true(same, $sformatf("%s: stripe %0d raw payload of %s differs from the row's pixels", label,
                                            stripe, name));
                raw_checked++;
                continue;
            end
            expect_true(!lost[stripe], $sformatf("%s: stripe %0d coded %s after a drop in its epoch", label, stripe,
                                                 name));
            key = (8 * image + stripe) * ROWS + row;
            if (record) begin
                reference_first[key] = reference_words.size();
                reference_length[key] = length;
                for (int w = 1; w <= length; w++) begin
                    reference_words.push_back(stream_words[packet_start[i] + w]);
                end
                continue;
            end
            if (reference_length[key] < 0) begin
                expect_true(1'b0, $sformatf("%s: stripe %0d coded %s was raw with the output never stalled", label,
                                            stripe, name));
                continue;
            end
            same = reference_length[key] == length;
            for (int w = 0; w < length && same; w++) begin
                same = stream_words[packet_start[i] + 1 + w] == reference_words[reference_first[key] + w];
            end
            expect_true(same, $sformatf("%s: stripe %0d coded payload of %s differs from the unstalled frame", label,
                                        stripe, name));
            coded_checked++;
        end
        for (int s = 0; s < 8; s++) begin
            expect_true(next_row[s] == ROWS || lost[s],
                        $sformatf("%s: stripe %0d sent nothing for row %0d", label, s, next_row[s]));
        end
    endtask

    // each frame from a pixel-domain reset, so the write queue starts empty
    task automatic run_frame(int image, int offset, int stall);
        int first;
        string label;

        label = $sformatf("image %0d, stall of %0d cycles from beat %0d", image, stall, offset);
        pixel_reset(4);
        repeat (200) @(posedge clk_pix);
        forget_partial_packets();
        first = packet_header.size();
        send_stalled(image, offset, stall);
        repeat (SETTLE_CYCLES) @(posedge clk_pix);
        check_frame(first, image, stall == 0, label);
    endtask

    initial begin
        logic [31:0] status;
        realtime ack_time;

        start_watchdog(5000000.0);
        for (int key = 0; key < IMAGES * 8 * ROWS; key++) begin
            reference_length[key] = -1;
        end
        start_up(REG_PHASE);
        ready_level = 1'b1;

        // stalls from different beats leave the read pointers, and so the waiting words' addresses and queue
        // entries, at different places
        for (int image = 0; image < IMAGES; image++) begin
            run_frame(image, 0, 0);
            for (int offset = 0; offset < 3 * ROW_BEATS; offset += 64) begin
                run_frame(image, offset + 8 * image, 700);
            end
        end
        note($sformatf("%0d coded and %0d raw payloads compared, %0d dropped packets", coded_checked, raw_checked,
                       dropped_seen));

        finish_bench();
    end

endmodule
