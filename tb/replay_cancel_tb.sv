`include "tb/models/kit_cells.v"

module replay_cancel_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "tb/directed_common.svh"

    localparam realtime REG_PHASE = 6.131;
    localparam int FLAT_ROWS = 6;
    localparam int LAST_ROW = 9;
    localparam int ESCAPE_PAIRS = 10;
    localparam int SETTLE_CYCLES = 4000;
    localparam int FAIL_LINES = 100;

    function automatic int unsigned mix(int x, int y, int s, int salt);
        int unsigned v;
        v = 32'(x) * 32'd1103515245 + 32'(y) * 32'd12345 + 32'(s) * 32'd2654435761 + 32'(salt) * 32'd40503
            + 32'h5bd1e995;
        v = v ^ (v >> 13);
        v = v * 32'h5bd1e995;
        v = v ^ (v >> 15);
        return v;
    endfunction

    // Frame 0 has flat rows of two words, then noise. Row 0 of frame 1 opens with large steps whose left
    // neighbours take a new bit length each time, so that every second pixel meets a fresh context and codes
    // as an escape, and goes on flat in one more fresh context, so that the row stays coded.
    function automatic logic [15:0] pixel(int frame, int stripe, int row, int column);
        if (frame == 0) begin
            if (row < FLAT_ROWS) begin
                return 16'(500 + 10 * stripe);
            end
            return 16'(mix(column, row, stripe, 11));
        end
        if (row == 0 && column < 2 * ESCAPE_PAIRS + 1) begin
            return column % 2 == 0 ? 16'd32000 : 16'(1 << (column / 2));
        end
        return 16'(3000 + stripe);
    endfunction

    function automatic logic [63:0] beat_data(int frame, int row, int beat);
        logic [63:0] data;
        for (int lane = 0; lane < 4; lane++) begin
            data[16 * lane +: 16] = pixel(frame, 2 * lane + beat % 2, row, beat / 2);
        end
        return data;
    endfunction

    function automatic logic [63:0] raw_word(int frame, int stripe, int row, int word);
        logic [63:0] value;
        for (int i = 0; i < 4; i++) begin
            value[63 - 16 * i -: 16] = pixel(frame, stripe, row, 4 * word + i);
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

    // payload of every coded row, from both frames sent whole with the output never stalled
    logic [63:0] reference_words [$];
    int          reference_first [2][8][LAST_ROW + 1];
    int          reference_length [2][8][LAST_ROW + 1];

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

    task automatic send_beats(int frame, int row, int beats);
        for (int t = 0; t < beats; t++) begin
            pix_beat(beat_data(frame, row, t), row == 0 && t == 0, t == 0);
        end
    endtask

    // frame 0 under a stall from its first beat, its last row cut by a short row, then frame 1
    task automatic send_case(int stall, int cut_row, int cut, int gap);
        ready_level = 1'b0;
        stall_left = stall;
        for (int row = 0; row < cut_row; row++) begin
            send_beats(0, row, ROW_BEATS);
        end
        send_beats(0, cut_row, cut);
        pix_beat(beat_data(0, cut_row + 1, 0), 1'b0, 1'b1);
        pix_idle(gap);
        for (int row = 0; row < 2; row++) begin
            send_beats(1, row, ROW_BEATS);
        end
        pix_idle(1);
    endtask

    task automatic send_reference();
        for (int row = 0; row <= LAST_ROW; row++) begin
            send_beats(0, row, ROW_BEATS);
        end
        for (int row = 0; row < 2; row++) begin
            send_beats(1, row, ROW_BEATS);
        end
        pix_idle(1);
    endtask

    // Every stripe sends its rows in order. A dropped packet covers its row and any rows up to the next
    // packet. A coded row repeats the reference, and a raw row carries its own pixels.
    task automatic check_stream(int first, int last_row, bit record, string label);
        int next_place [8];
        bit lost [8];
        logic [63:0] header;
        int stripe;
        int frame;
        int row;
        int place;
        int length;
        bit same;
        string name;

        for (int s = 0; s < 8; s++) begin
            next_place[s] = 0;
            lost[s] = 1'b0;
        end
        for (int i = first; i < packet_header.size(); i++) begin
            header = packet_header[i];
            stripe = int'(header[63:61]);
            frame = int'(header[60:45]);
            row = int'(header[44:33]);
            length = int'(header[32:27]);
            name = describe(header);
            place = frame == 0 ? row : last_row + 1 + row;
            if (frame > 1 || (frame == 0 && row > last_row) || row > LAST_ROW || place < next_place[stripe]
                || (place > next_place[stripe] && !lost[stripe])) begin
                expect_true(1'b0, $sformatf("%s: stripe %0d got %s out of order", label, stripe, name));
                next_place[stripe] = last_row + 3;
                continue;
            end
            next_place[stripe] = place + 1;
            lost[stripe] = 1'b0;
            if (header[24]) begin
                expect_true(!record, $sformatf("%s: stripe %0d dropped %s", label, stripe, name));
                expect_true(length == 0 && !header[26], $sformatf("%s: stripe %0d malformed dropped packet %s",
                                                                  label, stripe, name));
                lost[stripe] = 1'b1;
                dropped_seen++;
                continue;
            end
            if (header[26]) begin
                same = length == 32;
                for (int w = 0; w < 32 && same; w++) begin
                    same = stream_words[packet_start[i] + 1 + w] == raw_word(frame, stripe, row, w);
                end
                expect_true(same, $sformatf("%s: stripe %0d raw payload of %s differs from the row's pixels", label,
                                            stripe, name));
                raw_checked++;
                continue;
            end
            if (record) begin
                reference_first[frame][stripe][row] = reference_words.size();
                reference_length[frame][stripe][row] = length;
                for (int w = 1; w <= length; w++) begin
                    reference_words.push_back(stream_words[packet_start[i] + w]);
                end
                continue;
            end
            same = reference_length[frame][stripe][row] == length;
            for (int w = 0; w < length && same; w++) begin
                same = stream_words[packet_start[i] + 1 + w]
                       == reference_words[reference_first[frame][stripe][row] + w];
            end
            expect_true(same, $sformatf("%s: stripe %0d coded payload of %s differs from the same row sent whole",
                                        label, stripe, name));
            coded_checked++;
        end
        for (int s = 0; s < 8; s++) begin
            expect_true(next_place[s] == last_row + 3, $sformatf("%s: stripe %0d stream ends before frame 1 row 1",
                                                                 label, s));
        end
    endtask

    task automatic run_case(int stall, int cut_row, int cut, int gap);
        int first;
        string label;

        label = $sformatf("stall %0d, row %0d cut at beat %0d, gap %0d", stall, cut_row, cut, gap);
        pixel_reset(4);
        repeat (200) @(posedge clk_pix);
        forget_partial_packets();
        first = packet_header.size();
        send_case(stall, cut_row, cut, gap);
        repeat (SETTLE_CYCLES) @(posedge clk_pix);
        check_stream(first, cut_row, 1'b0, label);
    endtask

    initial begin
        int first;

        start_watchdog(1000000.0);
        for (int f = 0; f < 2; f++) begin
            for (int s = 0; s < 8; s++) begin
                for (int r = 0; r <= LAST_ROW; r++) begin
                    reference_length[f][s][r] = -1;
                end
            end
        end
        start_up(REG_PHASE);
        ready_level = 1'b1;

        forget_partial_packets();
        first = packet_header.size();
        send_reference();
        repeat (SETTLE_CYCLES) @(posedge clk_pix);
        check_stream(first, LAST_ROW, 1'b1, "reference");

        // Rows after the drop are raw from their first pixel. Where the cut row starts in the cycle that the
        // previous row's replay finishes, its replay takes over at that finish with a few columns read.
        for (int cut_row = 7; cut_row <= LAST_ROW; cut_row++) begin
            for (int stall = 1300; stall <= 1700; stall += 200) begin
                for (int cut = 24; cut <= 32; cut += 4) begin
                    run_case(stall, cut_row, cut, 4);
                end
            end
        end
        note($sformatf("%0d coded and %0d raw payloads compared, %0d dropped packets", coded_checked, raw_checked,
                       dropped_seen));

        finish_bench();
    end

endmodule
