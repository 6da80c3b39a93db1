`include "tb/models/kit_cells.v"

module drop_epoch_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime PIX_HIGH = 0.556;
    localparam realtime PIX_LOW = 0.555;
    localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
    localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
    localparam int ROW_BEATS = 256;
    localparam int ACK_LIMIT = 64;
    localparam realtime REG_PHASE = 3.373;
    localparam int ROWS = 2;
    localparam int FRAME_LIMIT = 400;
    localparam int BLOCK_LIMIT = 48;
    localparam int SETTLE_FRAMES = 4;
    localparam int FAIL_LINES = 200;

    localparam int SMOOTH = 0;
    localparam int FLAT = 1;
    localparam int NOISE = 2;

    // ports
    logic         clk_pix = 1'b0;
    logic         rst_pix_n = 1'b1;
    logic         pix_valid = 1'b0;
    logic         pix_frame_start = 1'b0;
    logic         pix_row_start = 1'b0;
    logic [63:0]  pix_data = '0;
    logic         axis_tvalid;
    logic         axis_tready = 1'b0;
    logic [127:0] axis_tdata;
    logic [15:0]  axis_tkeep;
    logic         axis_tlast;
    logic [2:0]   axis_tid;
    logic         clk_reg = 1'b0;
    logic         rst_reg_n = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [7:0]   scan_out;

    snipefly_enc dut (
        .clk_pix         (clk_pix),
        .rst_pix_n       (rst_pix_n),
        .pix_valid       (pix_valid),
        .pix_frame_start (pix_frame_start),
        .pix_row_start   (pix_row_start),
        .pix_data        (pix_data),
        .axis_tvalid     (axis_tvalid),
        .axis_tready     (axis_tready),
        .axis_tdata      (axis_tdata),
        .axis_tkeep      (axis_tkeep),
        .axis_tlast      (axis_tlast),
        .axis_tid        (axis_tid),
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    int checks = 0;
    int failures = 0;
    bit clocks_on = 1'b1;
    bit bench_done = 1'b0;

    function automatic void check(bit ok, string text);
        checks++;
        if (!ok) begin
            failures++;
            $display("FAIL [%0.3f ns] %s", $realtime, text);
        end
    endfunction

    function automatic void note(string text);
        $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    // a passing run stops the clocks and ends when its events run out, so that PASS is the last line
    task automatic finish_bench();
        bench_done = 1'b1;
        clocks_on = 1'b0;
        if (failures == 0 && checks > 0) begin
            $display("%0d checks passed", checks);
            $display("PASS");
        end else begin
            $display("FAIL: %0d of %0d checks failed", failures, checks);
            $finish;
        end
    endtask

    // clocks
    initial begin
        while (clocks_on) begin
            #(PIX_LOW) clk_pix = 1'b1;
            #(PIX_HIGH) clk_pix = 1'b0;
        end
    end

    initial begin
        #(REG_PHASE);
        while (clocks_on) begin
            #5.0 clk_reg = 1'b1;
            #5.0 clk_reg = 1'b0;
        end
    end

    // resets, released in turn. The kit's flip-flop model clears on a pin edge only, so the pins fall after time 0.
    task automatic start_up();
        #1ps;
        rst_pix_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (4) @(posedge clk_reg);
        #1.0 rst_reg_n = 1'b1;
        repeat (8) @(posedge clk_pix);
        #0.1 rst_pix_n = 1'b1;
        repeat (200) @(posedge clk_pix);
    endtask

    // register port
    task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
        int waited;
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        read_data = '0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited <= ACK_LIMIT);
        check(reg_ack === 1'b1, $sformatf("no reg_ack for address %04h within %0d clk_reg cycles", address, ACK_LIMIT));
        read_data = reg_rdata;
        reg_req = 1'b0;
        reg_write = 1'b0;
    endtask

    // pixel input
    task automatic pix_beat(logic [63:0] data, bit frame_start, bit row_start);
        @(negedge clk_pix);
        pix_valid = 1'b1;
        pix_frame_start = frame_start;
        pix_row_start = row_start;
        pix_data = data;
    endtask

    task automatic pix_idle(int cycles);
        repeat (cycles) begin
            @(negedge clk_pix);
            pix_valid = 1'b0;
            pix_frame_start = 1'b0;
            pix_row_start = 1'b0;
            pix_data = '0;
        end
    endtask

    // axis_tready is set at the falling edge for the next rising edge, and the beat on the outputs at that
    // falling edge is the one that the rising edge transfers
    int          stall_left = 0;
    int          idle_cycles = 0;
    bit          collecting [8];
    int          packet_need [8];
    logic [63:0] partial [8][$];
    logic [63:0] packet_header [$];
    int          packet_start [$];
    realtime     packet_time [$];
    logic [63:0] stream_words [$];

    function automatic string describe(logic [63:0] header);
        return $sformatf("stripe %0d frame %0d row %0d length %0d raw %0d epoch %0d dropped %0d",
                         header[63:61], header[60:45], header[44:33], header[32:27], header[26], header[25],
                         header[24]);
    endfunction

    function automatic void capture_beat();
        int stripe;
        bit half;
        int count;

        stripe = int'(axis_tid);
        half = axis_tkeep == 16'h00FF;
        check(axis_tkeep == 16'hFFFF || half, $sformatf("stream: axis_tkeep %04h on stripe %0d", axis_tkeep, stripe));
        if (!collecting[stripe]) begin
            partial[stripe].delete();
            packet_need[stripe] = 1 + int'(axis_tdata[32:27]);
            collecting[stripe] = 1'b1;
        end
        partial[stripe].push_back(axis_tdata[63:0]);
        if (!half) begin
            partial[stripe].push_back(axis_tdata[127:64]);
        end
        count = partial[stripe].size();
        if (axis_tlast || count >= packet_need[stripe]) begin
            check(axis_tlast && count == packet_need[stripe],
                  $sformatf("stream: stripe %0d packet of %0d words ends at word %0d, axis_tlast %0d (%s)", stripe,
                            packet_need[stripe], count, axis_tlast, describe(partial[stripe][0])));
            check(int'(partial[stripe][0][63:61]) == stripe,
                  $sformatf("stream: axis_tid %0d carries %s", stripe, describe(partial[stripe][0])));
            packet_header.push_back(partial[stripe][0]);
            packet_start.push_back(stream_words.size());
            packet_time.push_back($realtime);
            foreach (partial[stripe][w]) begin
                stream_words.push_back(partial[stripe][w]);
            end
            collecting[stripe] = 1'b0;
        end
    endfunction

    always @(negedge clk_pix) begin
        bit ready;
        ready = stall_left == 0;
        if (stall_left > 0) begin
            stall_left--;
        end
        axis_tready = ready;
        if (rst_pix_n && axis_tvalid === 1'b1 && ready) begin
            capture_beat();
        end
        idle_cycles = axis_tvalid === 1'b1 ? 0 : idle_cycles + 1;
    end

    task automatic wait_stream_idle(int cycles);
        @(negedge clk_pix);
        while (idle_cycles < cycles || stall_left > 0) begin
            @(negedge clk_pix);
        end
    endtask

    // frame plan
    int      frame_count = 0;
    int      noisy_stripe [FRAME_LIMIT];
    int      stall_beat [FRAME_LIMIT];
    int      stall_cycles [FRAME_LIMIT];
    int      block_of [FRAME_LIMIT];
    realtime frame_time [FRAME_LIMIT];

    // stall blocks, in part a on smooth stripes and in part b on one noise stripe
    int      block_count = 0;
    int      block_part [BLOCK_LIMIT];
    int      block_noisy [BLOCK_LIMIT];
    int      block_length [BLOCK_LIMIT];
    int      lost_rows [BLOCK_LIMIT][8];

    // stream checker state per stripe
    int          next_place [8];
    bit          pending [8];
    int          pending_place [8];
    bit          tainted [8];
    int          first_lost [8];
    realtime     first_lost_time [8];
    int          epoch_frame [8];
    bit          epoch_row_coded [8];
    int          processed = 0;
    int          epochs_seen = 0;
    int          late_epochs = 0;
    int          raw_checked = 0;
    int          replicas_checked = 0;
    int          dropped_seen = 0;

    // coded rows of the first epoch of each image kind, per stripe and row
    bit          reference_valid [2][8][ROWS];
    logic [63:0] reference_words [2][8][ROWS][$];

    function automatic void expect_true(bit ok, string text);
        if (ok || failures < FAIL_LINES) begin
            check(ok, text);
        end else begin
            checks++;
            failures++;
        end
    endfunction

    function automatic int place(int frame, int row);
        return frame * ROWS + row;
    endfunction

    function automatic string where(int at);
        return $sformatf("frame %0d row %0d", at / ROWS, at % ROWS);
    endfunction

    // pixel data
    function automatic int unsigned mix(int x, int y, int s, int salt);
        int unsigned v;
        v = 32'(x) * 32'd1103515245 + 32'(y) * 32'd12345 + 32'(s) * 32'd2654435761 + 32'(salt) * 32'd40503
            + 32'h5bd1e995;
        v = v ^ (v >> 13);
        v = v * 32'h5bd1e995;
        v = v ^ (v >> 15);
        return v;
    endfunction

    function automatic int kind_of(int frame, int stripe);
        if (noisy_stripe[frame] < 0) begin
            return SMOOTH;
        end
        return stripe == noisy_stripe[frame] ? NOISE : FLAT;
    endfunction

    // both stripes of an engine carry the same smooth rows, so that they fill their FIFO regions in step
    // and can be dropped in the same cycle
    function automatic logic [15:0] pixel(int frame, int stripe, int row, int column);
        case (kind_of(frame, stripe))
            SMOOTH: return 16'(1000 + 64 * (stripe / 2) + 3 * column + 5 * row
                               + int'(mix(column, row, stripe / 2, 0) & 255));
            FLAT: return 16'd500;
            default: return 16'(mix(column, row, stripe, 1 + frame));
        endcase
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

    // plan
    function automatic void add_frame(int noisy, int block);
        noisy_stripe[frame_count] = noisy;
        stall_beat[frame_count] = -1;
        stall_cycles[frame_count] = 0;
        block_of[frame_count] = block;
        frame_count++;
    endfunction

    // the stall starts in row 1, and every frame that it reaches carries the same image
    function automatic void add_block(int part, int noisy, int length, int offset);
        int stall_frame;
        int reach;
        block_part[block_count] = part;
        block_noisy[block_count] = noisy;
        block_length[block_count] = length;
        if (part == 1) begin
            repeat (2) add_frame(noisy, block_count);
        end
        stall_frame = frame_count;
        add_frame(noisy, block_count);
        stall_beat[stall_frame] = 256 + offset;
        stall_cycles[stall_frame] = length;
        reach = (256 + offset + length + 511) / 512 - 1;
        repeat (reach) add_frame(noisy, block_count);
        repeat (SETTLE_FRAMES) add_frame(-1, block_count);
        block_count++;
    endfunction

    // stalls a little longer than the shortest that drops a row also drop both stripes of an engine in one cycle
    function automatic void build_plan();
        repeat (3) add_frame(-1, -1);
        for (int length = 300; length <= 1000; length += 100) begin
            add_block(0, -1, length, 64);
        end
        for (int length = 780; length <= 860; length += 10) begin
            for (int offset = 32; offset <= 96; offset += 32) begin
                add_block(0, -1, length, offset);
            end
        end
        add_block(1, 0, 600, 60);
        add_block(1, 1, 700, 150);
        add_block(1, 2, 800, 20);
        add_block(1, 3, 900, 100);
        add_block(1, 4, 1000, 200);
        add_block(1, 5, 1100, 60);
        add_block(1, 6, 1200, 120);
        add_block(1, 7, 650, 180);
        for (int b = 0; b < block_count; b++) begin
            for (int s = 0; s < 8; s++) begin
                lost_rows[b][s] = 0;
            end
        end
    endfunction

    // stimulus
    task automatic send_frames();
        for (int f = 0; f < frame_count; f++) begin
            for (int row = 0; row < ROWS; row++) begin
                for (int t = 0; t < ROW_BEATS; t++) begin
                    pix_beat(beat_data(f, row, t), row == 0 && t == 0, t == 0);
                    if (row == 0 && t == 0) begin
                        frame_time[f] = $realtime;
                    end
                    if (stall_beat[f] == row * ROW_BEATS + t) begin
                        stall_left = stall_cycles[f];
                    end
                end
            end
        end
        pix_idle(1);
    endtask

    // stream checks
    function automatic void note_lost(int from, int to, int stripe);
        for (int at = from; at <= to; at++) begin
            if (at / ROWS < frame_count && block_of[at / ROWS] >= 0) begin
                lost_rows[block_of[at / ROWS]][stripe]++;
            end
        end
    endfunction

    function automatic void check_packet(int index);
        logic [63:0] header;
        int first;
        int stripe;
        int frame;
        int row;
        int length;
        int at;
        int image;
        bit raw;
        bit epoch;
        bit dropped;
        bit required;
        bit allowed;
        bit same;
        string name;

        header = packet_header[index];
        first = packet_start[index];
        stripe = int'(header[63:61]);
        frame = int'(header[60:45]);
        row = int'(header[44:33]);
        length = int'(header[32:27]);
        raw = header[26];
        epoch = header[25];
        dropped = header[24];
        name = describe(header);
        if (frame >= frame_count || row >= ROWS || header[23:0] != 24'd0) begin
            expect_true(1'b0, $sformatf("stripe %0d: packet %s names no row that was sent", stripe, name));
            return;
        end
        at = place(frame, row);

        // order, and rows joined to a dropped packet
        if (pending[stripe]) begin
            if (at <= pending_place[stripe]) begin
                expect_true(1'b0, $sformatf("stripe %0d: %s does not follow the dropped packet of %s", stripe, name,
                                            where(pending_place[stripe])));
                return;
            end
            note_lost(pending_place[stripe] + 1, at - 1, stripe);
            pending[stripe] = 1'b0;
        end else if (at != next_place[stripe]) begin
            expect_true(1'b0, $sformatf("stripe %0d: expected the packet of %s, got %s", stripe,
                                        where(next_place[stripe]), name));
            if (at < next_place[stripe]) begin
                return;
            end
            tainted[stripe] = 1'b1;
            first_lost[stripe] = next_place[stripe];
            first_lost_time[stripe] = $realtime;
        end
        next_place[stripe] = at + 1;

        // a frame's first row starts an epoch after a drop in the current epoch. A drop of the previous frame's
        // last row may be found after this frame has started, and the epoch then comes a frame later.
        if (row == 0) begin
            if (frame == 0) begin
                required = 1'b1;
                allowed = 1'b1;
            end else if (tainted[stripe]) begin
                allowed = 1'b1;
                required = first_lost[stripe] < place(frame - 1, ROWS - 1)
                           || first_lost_time[stripe] < frame_time[frame];
            end else begin
                required = 1'b0;
                allowed = 1'b0;
            end
            if (required) begin
                expect_true(epoch, $sformatf("stripe %0d: no epoch at frame %0d after a drop of %s: %s", stripe, frame,
                                             where(first_lost[stripe]), name));
            end
            if (!allowed) begin
                expect_true(!epoch, $sformatf("stripe %0d: epoch at frame %0d where the stripe lost no row: %s", stripe,
                                              frame, name));
            end
            if (tainted[stripe] && !epoch && !required) begin
                late_epochs++;
                note($sformatf("stripe %0d frame %0d: no epoch after the drop of %s, taken as found late", stripe, frame,
                               where(first_lost[stripe])));
            end
            if (epoch) begin
                epochs_seen++;
                tainted[stripe] = 1'b0;
                epoch_frame[stripe] = frame;
                epoch_row_coded[stripe] = 1'b1;
            end else begin
                epoch_frame[stripe] = -1;
            end
        end else begin
            expect_true(!epoch, $sformatf("stripe %0d: epoch flag on %s", stripe, name));
        end

        if (dropped) begin
            dropped_seen++;
            expect_true(length == 0 && !raw, $sformatf("stripe %0d: malformed dropped packet %s", stripe, name));
            note_lost(at, at, stripe);
            if (!tainted[stripe]) begin
                tainted[stripe] = 1'b1;
                first_lost[stripe] = at;
                first_lost_time[stripe] = packet_time[index];
            end
            pending[stripe] = 1'b1;
            pending_place[stripe] = at;
            epoch_row_coded[stripe] = 1'b0;
            return;
        end

        // raw after a drop in the epoch, coded where the image codes small
        image = kind_of(frame, stripe);
        if (tainted[stripe]) begin
            expect_true(raw, $sformatf("stripe %0d: %s is not raw after a drop of %s in its epoch", stripe, name,
                                       where(first_lost[stripe])));
        end else if (image != NOISE) begin
            expect_true(!raw, $sformatf("stripe %0d: %s is raw, though its image codes small and no row of its epoch was lost",
                                        stripe, name));
        end
        if (raw) begin
            same = length == 32;
            for (int w = 0; w < 32 && same; w++) begin
                same = stream_words[first + 1 + w] == raw_word(frame, stripe, row, w);
            end
            expect_true(same, $sformatf("stripe %0d: raw payload of %s differs from the row's pixels", stripe, name));
            raw_checked++;
            epoch_row_coded[stripe] = 1'b0;
            return;
        end

        // a coded row of an epoch begun at this frame repeats the first epoch of the same image
        if (epoch_frame[stripe] == frame && epoch_row_coded[stripe] && image != NOISE) begin
            if (!reference_valid[image][stripe][row]) begin
                reference_valid[image][stripe][row] = 1'b1;
                for (int w = 0; w <= length; w++) begin
                    reference_words[image][stripe][row].push_back(stream_words[first + w]);
                end
            end else begin
                same = reference_words[image][stripe][row].size() == length + 1
                       && {reference_words[image][stripe][row][0][63:61], reference_words[image][stripe][row][0][44:0]}
                          == {header[63:61], header[44:0]};
                for (int w = 1; w <= length && same; w++) begin
                    same = stream_words[first + w] == reference_words[image][stripe][row][w];
                end
                expect_true(same, $sformatf("stripe %0d: %s differs from the same row of the first epoch (%s)", stripe,
                                            name, describe(reference_words[image][stripe][row][0])));
                replicas_checked++;
            end
        end
    endfunction

    task automatic check_stream();
        forever begin
            @(posedge clk_pix);
            while (processed < packet_header.size()) begin
                check_packet(processed);
                processed++;
            end
        end
    endtask

    task automatic final_checks();
        logic [31:0] status;
        bit covered;
        string list;

        while (processed < packet_header.size()) begin
            check_packet(processed);
            processed++;
        end
        for (int s = 0; s < 8; s++) begin
            expect_true(!pending[s] && next_place[s] == place(frame_count, 0),
                        $sformatf("stripe %0d: stream ends at %s (dropped run open %0d), not after frame %0d", s,
                                  where(next_place[s]), pending[s], frame_count - 1));
            expect_true(!tainted[s], $sformatf("stripe %0d: still raw at the end after a drop of %s", s,
                                               where(first_lost[s])));
        end

        for (int b = 0; b < block_count; b++) begin
            list = "";
            for (int s = 0; s < 8; s++) begin
                if (lost_rows[b][s] > 0) begin
                    list = {list, $sformatf(" %0d:%0d", s, lost_rows[b][s])};
                end
            end
            if (list == "") begin
                list = " none";
            end
            if (block_part[b] == 0) begin
                note($sformatf("block %0d (part a, stall %0d cycles): rows lost per stripe%s", b, block_length[b], list));
            end else begin
                note($sformatf("block %0d (part b, stall %0d cycles, noise in stripe %0d): rows lost per stripe%s", b,
                               block_length[b], block_noisy[b], list));
            end
        end
        covered = 1'b0;
        for (int b = 0; b < block_count; b++) begin
            for (int e = 0; e < 4; e++) begin
                covered |= block_part[b] == 0 && lost_rows[b][2 * e] > 0 && lost_rows[b][2 * e + 1] > 0;
            end
        end
        expect_true(covered, "stimulus: no stall of part a dropped rows of both stripes of an engine");
        covered = 1'b0;
        for (int b = 0; b < block_count; b++) begin
            covered |= block_part[b] == 1 && lost_rows[b][block_noisy[b]] > 0 && lost_rows[b][block_noisy[b] ^ 1] == 0;
        end
        expect_true(covered, "stimulus: no stall of part b dropped rows of the noise stripe alone in its engine");

        reg_access(1'b0, ADDRESS_STATUS, 32'h0, status);
        expect_true(status == 32'h1, $sformatf("STATUS reads %08h after the drops, not 00000001 (OVERFLOW alone)",
                                               status));
        note($sformatf("%0d frames, %0d packets, %0d dropped packets, %0d epochs, %0d taken as late, %0d raw payloads and %0d repeated epoch rows compared",
                       frame_count, processed, dropped_seen, epochs_seen, late_epochs, raw_checked, replicas_checked));
    endtask

    initial begin
        logic [31:0] unused;

        fork
            begin
                #400000.0;
                if (!bench_done) begin
                    check(1'b0, "watchdog: the bench did not end within 400 us");
                    finish_bench();
                end
            end
        join_none
        build_plan();
        for (int s = 0; s < 8; s++) begin
            collecting[s] = 1'b0;
            next_place[s] = 0;
            pending[s] = 1'b0;
            tainted[s] = 1'b0;
            first_lost[s] = 0;
            epoch_frame[s] = -1;
            epoch_row_coded[s] = 1'b0;
        end
        start_up();
        reg_access(1'b1, ADDRESS_CONTROL, 32'h0000_00FF, unused);
        repeat (100) @(posedge clk_pix);

        fork
            check_stream();
        join_none
        send_frames();
        wait_stream_idle(2000);
        final_checks();
        finish_bench();
    end

endmodule
