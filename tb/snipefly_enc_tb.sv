module snipefly_enc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int BEAT_DEPTH = 1 << 16;
    localparam int OP_DEPTH = 4096;
    localparam int EXPECT_DEPTH = 1 << 18;
    localparam int STREAM_DEPTH = 1 << 15;
    localparam int ROW_DEPTH = 1 << 13;
    localparam int SEGMENTS = 16;
    localparam int ERROR_LIMIT = 20;
    localparam int ACK_TIMEOUT = 64;
    localparam int DRAIN_CYCLES = 1000;

    // pixel program
    localparam logic [7:0] PIX_TREADY = 8'h01;
    localparam logic [7:0] PIX_SIGNAL = 8'h02;
    localparam logic [7:0] PIX_WAIT_REG = 8'h03;
    localparam logic [7:0] PIX_IDLE = 8'h04;
    localparam logic [7:0] PIX_RESET = 8'h05;
    localparam logic [7:0] PIX_DRAIN = 8'h06;
    localparam logic [7:0] PIX_TEST_MODE = 8'h07;
    localparam logic [7:0] PIX_DROPS = 8'h08;
    localparam logic [7:0] PIX_ARM = 8'h09;

    // register program
    localparam logic [7:0] REG_WRITE = 8'h01;
    localparam logic [7:0] REG_READ = 8'h02;
    localparam logic [7:0] REG_SIGNAL = 8'h03;
    localparam logic [7:0] REG_WAIT_PIX = 8'h04;
    localparam logic [7:0] REG_IDLE = 8'h05;
    localparam logic [7:0] REG_RESET = 8'h06;
    localparam logic [7:0] REG_STATUS = 8'h07;

    // tready modes
    localparam int READY_ALWAYS = 0;
    localparam int READY_BURSTS = 1;
    localparam int READY_STALL = 2;
    localparam int READY_PERIODIC = 3;

    localparam logic [15:0] ADDRESS_STATUS = 16'h0004;

    // ports
    logic clk_pix = 1'b0;
    logic rst_pix_n = 1'b0;
    logic pix_valid = 1'b0;
    logic pix_frame_start = 1'b0;
    logic pix_row_start = 1'b0;
    logic [63:0] pix_data = '0;
    logic axis_tvalid;
    logic axis_tready = 1'b0;
    logic [127:0] axis_tdata;
    logic [15:0] axis_tkeep;
    logic axis_tlast;
    logic [2:0] axis_tid;
    logic clk_reg = 1'b0;
    logic rst_reg_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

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
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // run files
    string test_name;
    string case_folder;
    real period_ns;
    realtime pix_high;
    realtime pix_low;
    int max_burst_override;
    int window_override;
    bit trace;

    logic [63:0] run_info [0:15];
    logic [63:0] beat_mem [0:BEAT_DEPTH-1];
    logic [15:0] beat_mark [0:BEAT_DEPTH-1];
    logic [47:0] mark_mem [0:BEAT_DEPTH-1];
    logic [95:0] pix_op_mem [0:OP_DEPTH-1];
    logic [95:0] reg_op_mem [0:OP_DEPTH-1];
    logic [63:0] expect_mem [0:EXPECT_DEPTH-1];
    logic [63:0] stream_mem [0:STREAM_DEPTH-1];
    logic [63:0] row_mem [0:ROW_DEPTH-1];

    int beat_count;
    int mark_count;
    int pix_op_count;
    int reg_op_count;
    int stream_count;
    int row_count;
    longint watchdog_cycles;
    int reg_phase_ps;

    int main_order [SEGMENTS*8][$];
    int override_offset [longint];
    int row_beat [longint];

    // progress shared between processes
    int errors = 0;
    longint pix_cycle = 0;
    longint reg_cycle = 0;
    int pix_mark = 0;
    int reg_mark = 0;
    longint reg_mark_cycle = 0;
    bit pixel_done = 1'b0;
    bit register_done = 1'b0;
    bit finishing = 1'b0;
    int beats_driven = 0;

    // checker state
    int segment = 0;
    int reset_count = 0;
    int ignored_segment = -1;
    bit pix_in_reset = 1'b1;
    int pix_reset_edges = 0;
    bit quiet_after_reset = 1'b0;
    bit drops_allowed = 1'b0;
    bit observed_overflow = 1'b0;
    int idle_cycles = 0;
    bit collecting [8];
    int packet_need [8];
    logic [63:0] packet_words [8][$];
    int position [8];
    bit tainted [8];
    bit pending_drop [8];
    longint last_lost [8];
    int stream_start [8];
    int packets_checked = 0;
    int packets_exact = 0;
    int packets_exact_raw = 0;
    int packets_exact_dropped = 0;
    int packets_raw_checked = 0;
    int packets_dropped = 0;
    int late_drops = 0;
    int rows_delivered = 0;

    // output handshake
    int ready_mode = READY_ALWAYS;
    int ready_max_burst = 1;
    int ready_min_high = 1;
    int ready_start_chance = 0;
    int ready_window_limit = 0;
    int ready_period = 1;
    int ready_low_cycles = 0;
    longint ready_mode_start = 0;
    int burst_left = 0;
    int high_run = 0;
    bit low_history [256];
    int history_index = 0;
    int history_lows = 0;
    int stall_run = 0;
    int longest_stall = 0;
    int transfer_run = 0;
    int longest_transfers = 0;
    int transfers = 0;
    bit stalled_before = 1'b0;
    logic [127:0] held_tdata;
    logic [15:0] held_tkeep;
    logic held_tlast;
    logic [2:0] held_tid;

    // register side monitor
    int reg_reset_edges = 0;
    bit req_at_edge = 1'b0;
    bit ack_before = 1'b0;

    function automatic void fail(string text);
        errors++;
        $display("ERROR [%0t] %s: %s", $time, test_name, text);
        if (errors >= ERROR_LIMIT) begin
            $display("%s: stopping after %0d errors", test_name, errors);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic longint place(int frame, int row);
        return longint'(frame) * 4096 + longint'(row);
    endfunction

    function automatic longint override_key(int seg, int start, int stripe, int frame, int row);
        return {21'd0, seg[3:0], start[7:0], stripe[2:0], frame[15:0], row[11:0]};
    endfunction

    function automatic longint row_key(int seg, int frame, int row);
        return {32'd0, seg[3:0], frame[15:0], row[11:0]};
    endfunction

    // setup

    task automatic load_files();
        int expect_words;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("ERROR no +test=NAME given");
            $display("BENCH FAIL");
            $finish;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        trace = $test$plusargs("trace");
        if (!$value$plusargs("max_burst=%d", max_burst_override)) begin
            max_burst_override = 0;
        end
        if (!$value$plusargs("window=%d", window_override)) begin
            window_override = 0;
        end
        pix_high = realtime'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
        pix_low = realtime'(period_ns) - pix_high;

        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases";
        end
        case_folder = {case_folder, "/", test_name, "/"};
        $readmemh({case_folder, "run.hex"}, run_info);
        beat_count = int'(run_info[0]);
        pix_op_count = int'(run_info[1]);
        reg_op_count = int'(run_info[2]);
        expect_words = int'(run_info[3]);
        stream_count = int'(run_info[4]);
        row_count = int'(run_info[5]);
        watchdog_cycles = longint'(run_info[6]);
        reg_phase_ps = int'(run_info[7]);
        test_mode = run_info[8][0];
        void'($urandom(int'(run_info[9])));
        mark_count = int'(run_info[10]);
        if (beat_count > BEAT_DEPTH || pix_op_count > OP_DEPTH || reg_op_count > OP_DEPTH
                || expect_words > EXPECT_DEPTH || stream_count > STREAM_DEPTH || row_count > ROW_DEPTH
                || mark_count > BEAT_DEPTH
                || beat_count == 0 || stream_count == 0) begin
            $display("ERROR %s: run files missing or too large", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({case_folder, "beats.hex"}, beat_mem, 0, beat_count - 1);
        for (int i = 0; i < beat_count; i++) begin
            beat_mark[i] = '0;
        end
        if (mark_count > 0) begin
            $readmemh({case_folder, "marks.hex"}, mark_mem, 0, mark_count - 1);
        end
        for (int i = 0; i < mark_count; i++) begin
            beat_mark[int'(mark_mem[i][47:16])] = mark_mem[i][15:0];
        end
        if (pix_op_count > 0) begin
            $readmemh({case_folder, "pixel_ops.hex"}, pix_op_mem, 0, pix_op_count - 1);
        end
        if (reg_op_count > 0) begin
            $readmemh({case_folder, "register_ops.hex"}, reg_op_mem, 0, reg_op_count - 1);
        end
        $readmemh({case_folder, "expect.hex"}, expect_mem, 0, expect_words - 1);
        $readmemh({case_folder, "streams.hex"}, stream_mem, 0, stream_count - 1);
        if (row_count > 0) begin
            $readmemh({case_folder, "rows.hex"}, row_mem, 0, row_count - 1);
        end

        for (int i = 0; i < stream_count; i++) begin
            logic [63:0] entry;
            int seg;
            int start;
            entry = stream_mem[i];
            seg = int'(entry[63:60]);
            start = int'(entry[59:52]);
            if (start == 255) begin
                main_order[seg*8 + int'(entry[51:49])].push_back(i);
            end else begin
                override_offset[override_key(seg, start, int'(entry[51:49]), int'(entry[48:33]),
                                             int'(entry[32:21]))] = int'(entry[20:0]);
            end
        end
        for (int i = 0; i < row_count; i++) begin
            row_beat[row_key(int'(row_mem[i][63:60]), int'(row_mem[i][59:44]), int'(row_mem[i][43:32]))] =
                int'(row_mem[i][31:0]);
        end
        for (int s = 0; s < 8; s++) begin
            collecting[s] = 1'b0;
            packet_need[s] = 0;
            position[s] = 0;
            tainted[s] = 1'b0;
            pending_drop[s] = 1'b0;
            last_lost[s] = -1;
            stream_start[s] = -1;
        end
        for (int i = 0; i < 256; i++) begin
            low_history[i] = 1'b0;
        end
        $display("%s: %0d beats, %0d pixel ops, %0d register ops, %0d expected words, %0d packets",
                 test_name, beat_count, pix_op_count, reg_op_count, expect_words, stream_count);
    endtask

    // clocks

    task automatic pixel_clock();
        forever begin
            #(pix_low);
            clk_pix = 1'b1;
            #(pix_high);
            clk_pix = 1'b0;
        end
    endtask

    task automatic register_clock();
        #(realtime'(reg_phase_ps) / 1000.0);
        forever begin
            clk_reg = 1'b1;
            #5.0;
            clk_reg = 1'b0;
            #5.0;
        end
    endtask

    task automatic watchdog();
        #(realtime'(watchdog_cycles) * realtime'(period_ns));
        fail($sformatf("watchdog after %0d clk_pix cycles (pixel program done %0d, register program done %0d)",
                       watchdog_cycles, pixel_done, register_done));
        $display("BENCH FAIL");
        $finish;
    endtask

    // packet checks

    function automatic string describe(logic [63:0] header);
        return $sformatf("stripe %0d frame %0d row %0d length %0d raw %0d epoch %0d dropped %0d",
                         header[63:61], header[60:45], header[44:33], header[32:27], header[26], header[25],
                         header[24]);
    endfunction

    function automatic logic [63:0] raw_word(int beat, int stripe, int word);
        logic [63:0] value;
        for (int i = 0; i < 4; i++) begin
            int column;
            column = 4 * word + i;
            value[63 - 16*i -: 16] = beat_mem[beat + 2*column + (stripe & 1)][16*(stripe >> 1) +: 16];
        end
        return value;
    endfunction

    function automatic bit same_packet(int stripe, int offset);
        int length;
        length = int'(expect_mem[offset][32:27]);
        if (packet_words[stripe].size() != length + 1) begin
            return 1'b0;
        end
        for (int w = 0; w <= length; w++) begin
            if (packet_words[stripe][w] != expect_mem[offset + w]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // the first packet after a pixel-domain reset shows whether the frame start sent shortly
    // after it was accepted (and must be coded exactly) or ignored.
    function automatic void choose_outcome(int stripe);
        int list;
        bit accepted;
        list = segment * 8 + stripe;
        accepted = main_order[list].size() > 0 && same_packet(stripe, int'(stream_mem[main_order[list][0]][20:0]));
        $display("%s: the frame start sent shortly after pixel-domain reset %0d was %0s", test_name, reset_count,
                 accepted ? "accepted" : "ignored");
        if (!accepted) begin
            segment = ignored_segment;
        end
        ignored_segment = -1;
    endfunction

    function automatic void compare_exact(int stripe, int offset);
        logic [63:0] header;
        logic [63:0] wanted;
        int length;
        header = packet_words[stripe][0];
        wanted = expect_mem[offset];
        if (header != wanted) begin
            fail($sformatf("header mismatch: expected %s (%016h), got %s (%016h)",
                           describe(wanted), wanted, describe(header), header));
            return;
        end
        length = int'(wanted[32:27]);
        for (int w = 1; w <= length; w++) begin
            if (packet_words[stripe][w] != expect_mem[offset + w]) begin
                fail($sformatf("stripe %0d frame %0d row %0d word %0d of %0d: expected %016h got %016h",
                               stripe, header[60:45], header[44:33], w - 1, length, expect_mem[offset + w],
                               packet_words[stripe][w]));
                return;
            end
        end
        packets_exact++;
        packets_exact_raw += int'(header[26]);
        if (header[24]) begin
            packets_exact_dropped++;
            $display("%s: stripe %0d frame %0d row %0d dropped as expected, epoch flag %0d", test_name, stripe,
                     header[60:45], header[44:33], header[25]);
        end
    endfunction

    function automatic void compare_raw(int stripe, int frame, int row);
        logic [63:0] header;
        longint key;
        int beat;
        header = packet_words[stripe][0];
        if (header[32:27] != 6'd32 || !header[26] || header[25] || header[24] || header[23:0] != 24'd0) begin
            fail($sformatf("row after a drop in its epoch must be raw: got %s (%016h)", describe(header), header));
            return;
        end
        key = row_key(segment, frame, row);
        if (!row_beat.exists(key)) begin
            fail($sformatf("no pixels known for segment %0d frame %0d row %0d", segment, frame, row));
            return;
        end
        beat = row_beat[key];
        for (int w = 0; w < 32; w++) begin
            logic [63:0] wanted;
            wanted = raw_word(beat, stripe, w);
            if (packet_words[stripe][w + 1] != wanted) begin
                fail($sformatf("raw stripe %0d frame %0d row %0d word %0d: expected %016h got %016h",
                               stripe, frame, row, w, wanted, packet_words[stripe][w + 1]));
                return;
            end
        end
        packets_raw_checked++;
    endfunction

    function automatic void check_packet(int stripe);
        logic [63:0] header;
        logic [63:0] entry;
        logic [63:0] main_header;
        int list;
        int frame;
        int row;
        int offset;
        longint got;
        longint key;
        bit lost_just_before;
        bit covered;

        if (ignored_segment >= 0) begin
            choose_outcome(stripe);
        end
        header = packet_words[stripe][0];
        if (trace) begin
            $display("%s: cycle %0d beat %0d packet %s", test_name, pix_cycle, beats_driven, describe(header));
        end
        lost_just_before = 1'b0;
        covered = pending_drop[stripe];
        frame = int'(header[60:45]);
        row = int'(header[44:33]);
        got = place(frame, row);
        list = segment * 8 + stripe;
        packets_checked++;

        if (int'(header[63:61]) != stripe) begin
            fail($sformatf("packet on axis_tid %0d carries %s", stripe, describe(header)));
            return;
        end
        if (position[stripe] >= main_order[list].size()) begin
            fail($sformatf("unexpected packet %s after the last expected row", describe(header)));
            return;
        end

        // rows lost under a dropped packet end at the next packet's row
        if (pending_drop[stripe]) begin
            while (position[stripe] < main_order[list].size()) begin
                entry = stream_mem[main_order[list][position[stripe]]];
                if (place(int'(entry[48:33]), int'(entry[32:21])) >= got) begin
                    break;
                end
                position[stripe]++;
            end
            if (position[stripe] >= main_order[list].size()) begin
                fail($sformatf("packet %s after a dropped run matches no expected row", describe(header)));
                return;
            end
            pending_drop[stripe] = 1'b0;
        end
        if (tainted[stripe] && position[stripe] > 0) begin
            logic [63:0] previous;
            previous = stream_mem[main_order[list][position[stripe] - 1]];
            if (covered) begin
                last_lost[stripe] = place(int'(previous[48:33]), int'(previous[32:21]));
            end
            lost_just_before = (place(int'(previous[48:33]), int'(previous[32:21])) == last_lost[stripe]);
        end
        entry = stream_mem[main_order[list][position[stripe]]];
        if (place(int'(entry[48:33]), int'(entry[32:21])) != got) begin
            int found;
            found = -1;
            for (int i = position[stripe]; i < main_order[list].size(); i++) begin
                logic [63:0] later;
                later = stream_mem[main_order[list][i]];
                if (place(int'(later[48:33]), int'(later[32:21])) == got) begin
                    found = i;
                    break;
                end
            end
            fail($sformatf("stripe %0d: expected the packet of frame %0d row %0d, got %s%s", stripe, entry[48:33],
                           entry[32:21], describe(header), found >= 0 ? " (rows between lost without a dropped packet)"
                                                                      : ""));
            if (found < 0) begin
                return;
            end
            position[stripe] = found;
            entry = stream_mem[main_order[list][found]];
        end
        position[stripe]++;
        offset = int'(entry[20:0]);
        main_header = expect_mem[offset];

        if (header[24] && !main_header[24]) begin
            if (!drops_allowed) begin
                fail($sformatf("row dropped where no drop may happen: %s", describe(header)));
                return;
            end
            if (header[32:27] != 6'd0 || header[26] || header[23:0] != 24'd0 || (header[25] && row != 0)) begin
                fail($sformatf("malformed dropped packet %s (%016h)", describe(header), header));
                return;
            end
            if (row == 0 && !header[25] && (main_header[25] || (tainted[stripe] && !lost_just_before))) begin
                fail($sformatf("dropped first row of an epoch without the epoch flag: %s", describe(header)));
                return;
            end
            if (row == 0 && header[25] && !main_header[25] && !tainted[stripe]) begin
                fail($sformatf("epoch flag on a dropped row where no epoch starts: %s", describe(header)));
                return;
            end
            $display("%s: stripe %0d frame %0d row %0d dropped", test_name, stripe, frame, row);
            packets_dropped++;
            last_lost[stripe] = got;
            observed_overflow = 1'b1;
            tainted[stripe] = 1'b1;
            pending_drop[stripe] = 1'b1;
            return;
        end

        // a frame start after a drop begins a new epoch, unless the drop was of the row just
        // before it and so may have been found after that frame started.
        if (tainted[stripe] && !header[25]) begin
            if (row == 0 && main_header[25]) begin
                fail($sformatf("no epoch flag where the statistics reset: %s", describe(header)));
                return;
            end
            if (row == 0 && !lost_just_before) begin
                fail($sformatf("no new epoch after a drop found in the previous frame: %s", describe(header)));
                return;
            end
            if (row == 0) begin
                late_drops++;
                $display("%s: stripe %0d frame %0d stays tainted by a drop of the previous frame's last row",
                         test_name, stripe, frame);
            end
            compare_raw(stripe, frame, row);
            rows_delivered++;
            return;
        end
        if (tainted[stripe]) begin
            if (row != 0) begin
                fail($sformatf("epoch flag on a row other than 0: %s", describe(header)));
                return;
            end
            tainted[stripe] = 1'b0;
            stream_start[stripe] = frame;
            $display("%s: stripe %0d exact again from frame %0d", test_name, stripe, frame);
        end
        if (stream_start[stripe] >= 0) begin
            key = override_key(segment, stream_start[stripe], stripe, frame, row);
            if (override_offset.exists(key)) begin
                offset = override_offset[key];
            end
        end
        compare_exact(stripe, offset);
        if (!header[24]) begin
            rows_delivered++;
        end
    endfunction

    function automatic void capture_beat();
        int stripe;
        logic [63:0] low_word;
        logic [63:0] high_word;
        bit half;
        int count;

        stripe = int'(axis_tid);
        low_word = axis_tdata[63:0];
        high_word = axis_tdata[127:64];
        half = (axis_tkeep == 16'h00FF);
        if (axis_tkeep != 16'hFFFF && !half) begin
            fail($sformatf("axis_tkeep %04h on stripe %0d", axis_tkeep, stripe));
        end
        if (!collecting[stripe]) begin
            packet_words[stripe].delete();
            packet_need[stripe] = 1 + int'(low_word[32:27]);
            collecting[stripe] = 1'b1;
            if (low_word[32:27] > 6'd32) begin
                fail($sformatf("payload length over 32 in %s", describe(low_word)));
            end
        end
        packet_words[stripe].push_back(low_word);
        if (!half) begin
            packet_words[stripe].push_back(high_word);
        end else if (high_word != 64'd0) begin
            fail($sformatf("upper word %016h of a half beat on stripe %0d is not zero", high_word, stripe));
        end
        count = packet_words[stripe].size();
        if (half && count != packet_need[stripe]) begin
            fail($sformatf("half beat at word %0d of %0d on stripe %0d", count, packet_need[stripe], stripe));
        end
        if (count > packet_need[stripe]) begin
            fail($sformatf("full final beat for %0d words on stripe %0d (%s)", packet_need[stripe], stripe,
                           describe(packet_words[stripe][0])));
        end
        if (axis_tlast != (count >= packet_need[stripe])) begin
            fail($sformatf("axis_tlast %0d at word %0d of %0d on stripe %0d (%s)", axis_tlast, count,
                           packet_need[stripe], stripe, describe(packet_words[stripe][0])));
        end
        if (axis_tlast || count >= packet_need[stripe]) begin
            collecting[stripe] = 1'b0;
            if (axis_tlast && count >= packet_need[stripe]) begin
                check_packet(stripe);
            end
        end
    endfunction

    function automatic void start_segment();
        logic [7:0] outcomes;
        reset_count++;
        if (reset_count > 4) begin
            fail("more pixel-domain resets than the run expects");
            reset_count = 4;
        end
        outcomes = run_info[11 + reset_count][7:0];
        segment = int'(outcomes[3:0]);
        ignored_segment = outcomes[7:4] == 4'hF ? -1 : int'(outcomes[7:4]);
        for (int s = 0; s < 8; s++) begin
            collecting[s] = 1'b0;
            packet_words[s].delete();
            position[s] = 0;
            tainted[s] = 1'b0;
            pending_drop[s] = 1'b0;
            last_lost[s] = -1;
            stream_start[s] = -1;
        end
        quiet_after_reset = 1'b1;
    endfunction

    // output handshake

    function automatic bit next_ready();
        bit ready;
        bit outgoing;
        int limit;

        case (ready_mode)
            READY_ALWAYS: ready = 1'b1;
            READY_STALL: ready = 1'b0;
            READY_PERIODIC: ready = ((pix_cycle - ready_mode_start) % longint'(ready_period)) >= ready_low_cycles;
            default: begin
                if (burst_left > 0) begin
                    burst_left--;
                    ready = 1'b0;
                end else if (high_run < ready_min_high) begin
                    ready = 1'b1;
                end else if (int'($urandom_range(65535, 0)) < ready_start_chance) begin
                    limit = max_burst_override > 0 ? max_burst_override : ready_max_burst;
                    burst_left = int'($urandom_range(limit, 1)) - 1;
                    ready = 1'b0;
                end else begin
                    ready = 1'b1;
                end
                outgoing = low_history[history_index];
                if (!ready && ready_window_limit > 0 && history_lows - int'(outgoing) + 1 > ready_window_limit) begin
                    ready = 1'b1;
                    burst_left = 0;
                end
            end
        endcase

        outgoing = low_history[history_index];
        history_lows = history_lows - int'(outgoing) + int'(!ready);
        low_history[history_index] = !ready;
        history_index = (history_index + 1) % 256;
        high_run = ready ? high_run + 1 : 0;
        return ready;
    endfunction

    always @(negedge clk_pix) begin
        bit ready;

        pix_cycle++;
        if (!rst_pix_n) begin
            if (!pix_in_reset) begin
                start_segment();
            end
            pix_in_reset = 1'b1;
            pix_reset_edges++;
            if (pix_reset_edges >= 2 && axis_tvalid !== 1'b0) begin
                fail("axis_tvalid not low during the pixel-domain reset");
            end
            axis_tready = 1'($urandom);
            stalled_before = 1'b0;
            idle_cycles = 0;
        end else begin
            pix_in_reset = 1'b0;
            pix_reset_edges = 0;
            if ($isunknown(axis_tvalid)) begin
                fail("axis_tvalid unknown after reset");
            end
            ready = next_ready();
            axis_tready = ready;
            if (stalled_before && (axis_tvalid !== 1'b1 || axis_tdata != held_tdata || axis_tkeep != held_tkeep
                                   || axis_tlast != held_tlast || axis_tid != held_tid)) begin
                fail($sformatf("output beat changed while stalled: tvalid %0d tid %0d->%0d tkeep %04h->%04h", axis_tvalid,
                               held_tid, axis_tid, held_tkeep, axis_tkeep));
            end
            if (axis_tvalid && quiet_after_reset) begin
                fail("axis_tvalid high after a pixel-domain reset before any frame was sent");
            end
            if (axis_tvalid && ready) begin
                capture_beat();
                transfers++;
            end
            transfer_run = axis_tvalid && ready ? transfer_run + 1 : 0;
            if (transfer_run > longest_transfers) begin
                longest_transfers = transfer_run;
            end
            stalled_before = axis_tvalid && !ready;
            held_tdata = axis_tdata;
            held_tkeep = axis_tkeep;
            held_tlast = axis_tlast;
            held_tid = axis_tid;
            idle_cycles = axis_tvalid ? 0 : idle_cycles + 1;
            stall_run = ready ? 0 : stall_run + 1;
            if (stall_run > longest_stall) begin
                longest_stall = stall_run;
            end
        end
    end

    // pixel program

    task automatic drive_idle();
        @(negedge clk_pix);
        pix_valid = 1'b0;
        pix_frame_start = 1'($urandom);
        pix_row_start = 1'($urandom);
        pix_data = {$urandom, $urandom};
    endtask

    task automatic drive_beat(int index);
        @(negedge clk_pix);
        pix_valid = 1'b1;
        pix_frame_start = beat_mark[index][15];
        pix_row_start = beat_mark[index][14];
        pix_data = beat_mem[index];
        beats_driven++;
        if (trace && beat_mark[index][15]) begin
            $display("%s: cycle %0d beat %0d frame start", test_name, pix_cycle, beats_driven);
        end
    endtask

    task automatic set_ready_mode(logic [55:0] argument);
        ready_mode = int'(argument[55:48]);
        ready_mode_start = pix_cycle;
        burst_left = 0;
        if (ready_mode == READY_PERIODIC) begin
            ready_period = int'(argument[47:32]);
            ready_low_cycles = int'(argument[31:16]);
        end else begin
            ready_max_burst = int'(argument[47:40]);
            ready_min_high = int'(argument[39:32]);
            ready_start_chance = int'(argument[31:16]);
            ready_window_limit = window_override > 0 ? window_override : int'(argument[15:0]);
        end
    endtask

    task automatic pixel_reset(logic [55:0] argument);
        int cycles;
        cycles = int'(argument[31:0]);
        @(posedge clk_pix);
        #0.1;
        rst_pix_n = 1'b0;
        // the bus carries random beats during the reset, and all must be ignored
        repeat (cycles) begin
            @(negedge clk_pix);
            pix_valid = 1'($urandom);
            pix_frame_start = 1'($urandom);
            pix_row_start = 1'($urandom);
            pix_data = {$urandom, $urandom};
        end
        @(posedge clk_pix);
        #0.1;
        rst_pix_n = 1'b1;
    endtask

    task automatic run_pixel_op(logic [95:0] op);
        logic [55:0] argument;
        argument = op[55:0];
        case (op[63:56])
            PIX_TREADY: set_ready_mode(argument);
            PIX_SIGNAL: pix_mark = int'(argument[31:0]);
            PIX_WAIT_REG: begin
                while (reg_mark < int'(argument[31:0]) || pix_cycle - reg_mark_cycle < longint'(argument[55:32])) begin
                    drive_idle();
                end
            end
            PIX_IDLE: repeat (int'(argument[31:0])) drive_idle();
            PIX_RESET: pixel_reset(argument);
            PIX_DRAIN: begin
                drive_idle();
                while (idle_cycles < int'(argument[31:0]) || !rst_pix_n) begin
                    drive_idle();
                end
            end
            PIX_TEST_MODE: test_mode = argument[0];
            PIX_DROPS: drops_allowed = argument[0];
            PIX_ARM: quiet_after_reset = 1'b0;
            default: fail($sformatf("unknown pixel op %02h", op[63:56]));
        endcase
    endtask

    task automatic pixel_program();
        int op_index;
        op_index = 0;
        for (int i = 0; i <= beat_count; i++) begin
            while (op_index < pix_op_count && int'(pix_op_mem[op_index][95:64]) == i) begin
                run_pixel_op(pix_op_mem[op_index]);
                op_index++;
            end
            if (i == beat_count) begin
                break;
            end
            repeat (int'(beat_mark[i][13:0])) drive_idle();
            drive_beat(i);
        end
        drive_idle();
        pixel_done = 1'b1;
        forever drive_idle();
    endtask

    // register program

    always @(posedge clk_reg) begin
        req_at_edge <= reg_req;
    end

    always @(negedge clk_reg) begin
        reg_cycle++;
        if (!rst_reg_n) begin
            reg_reset_edges++;
            if (reg_reset_edges >= 2 && reg_ack !== 1'b0) begin
                fail("reg_ack not low during the register-domain reset");
            end
            ack_before = 1'b0;
        end else begin
            reg_reset_edges = 0;
            if ($isunknown(reg_ack)) begin
                fail("reg_ack unknown after reset");
            end else if (reg_ack && !req_at_edge) begin
                fail("reg_ack without a request");
            end else if (reg_ack && ack_before) begin
                fail("reg_ack high for two cycles");
            end else if (!reg_ack && reg_rdata != 32'd0) begin
                fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
            end
            ack_before = reg_ack;
        end
    end

    task automatic reg_idle();
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_write = 1'($urandom);
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
    endtask

    task automatic wait_ack(output logic [31:0] data);
        int waited;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
            if (waited > ACK_TIMEOUT) begin
                fail($sformatf("no reg_ack for address %04h within %0d cycles", reg_addr, ACK_TIMEOUT));
                data = '0;
                return;
            end
        end while (reg_ack !== 1'b1);
        data = reg_rdata;
    endtask

    task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, bit back_to_back,
                              output logic [31:0] read_data);
        if (!back_to_back) begin
            repeat ($urandom_range(2, 0)) reg_idle();
        end
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : $urandom;
        wait_ack(read_data);
        if (write && address == ADDRESS_STATUS && data[0]) begin
            observed_overflow = 1'b0;
        end
    endtask

    task automatic register_reset(logic [87:0] op);
        int cycles;
        int variant;
        logic [31:0] data;
        cycles = int'(op[15:0]);
        variant = int'(op[23:16]);
        @(posedge clk_reg);
        #1.0;
        rst_reg_n = 1'b0;
        if (variant == 1) begin
            // a request held through the reset must wait for its end
            reg_req = 1'b1;
            reg_write = 1'b0;
            reg_addr = op[79:64];
        end
        repeat (cycles) @(posedge clk_reg);
        #1.0;
        rst_reg_n = 1'b1;
        if (variant == 2) begin
            reg_req = 1'b1;
            reg_write = 1'b0;
            reg_addr = op[79:64];
        end
        if (variant != 0) begin
            wait_ack(data);
            if (data != op[63:32]) begin
                fail($sformatf("read of %04h after the register-domain reset: expected %08h got %08h", op[79:64],
                               op[63:32], data));
            end
        end
    endtask

    task automatic register_program();
        logic [31:0] data;
        logic [31:0] wanted;
        for (int i = 0; i < reg_op_count; i++) begin
            logic [95:0] op;
            op = reg_op_mem[i];
            case (op[95:88])
                REG_WRITE: reg_access(1'b1, op[79:64], op[63:32], op[80], data);
                REG_READ: begin
                    reg_access(1'b0, op[79:64], 32'd0, op[80], data);
                    if ((data & op[31:0]) != (op[63:32] & op[31:0])) begin
                        fail($sformatf("read of %04h: expected %08h (mask %08h) got %08h", op[79:64], op[63:32],
                                       op[31:0], data));
                    end
                end
                REG_STATUS: begin
                    reg_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, data);
                    wanted = {30'd0, op[33], op[36] ? observed_overflow : op[32]};
                    if (data != wanted) begin
                        fail($sformatf("STATUS: expected %08h got %08h", wanted, data));
                    end
                end
                REG_SIGNAL: begin
                    reg_idle();
                    reg_mark_cycle = pix_cycle;
                    reg_mark = int'(op[31:0]);
                end
                REG_WAIT_PIX: begin
                    do reg_idle(); while (pix_mark < int'(op[31:0]));
                end
                REG_IDLE: repeat (int'(op[31:0])) reg_idle();
                REG_RESET: register_reset(op[87:0]);
                default: fail($sformatf("unknown register op %02h", op[95:88]));
            endcase
        end
        reg_idle();
        register_done = 1'b1;
        forever reg_idle();
    endtask

    // end of run

    task automatic finish_run();
        wait (pixel_done);
        finishing = 1'b1;
        ready_mode = READY_ALWAYS;
        while (idle_cycles < DRAIN_CYCLES) @(negedge clk_pix);
        wait (register_done);
        for (int s = 0; s < 8; s++) begin
            int list;
            list = segment * 8 + s;
            if (collecting[s]) begin
                fail($sformatf("stripe %0d: packet %s incomplete at the end", s, describe(packet_words[s][0])));
            end
            if (pending_drop[s]) begin
                position[s] = main_order[list].size();
            end
            if (position[s] < main_order[list].size()) begin
                logic [63:0] entry;
                entry = stream_mem[main_order[list][position[s]]];
                fail($sformatf("stripe %0d: %0d packets missing from frame %0d row %0d on", s,
                               main_order[list].size() - position[s], entry[48:33], entry[32:21]));
            end
        end
        $display("%s: %0d packets checked, %0d exact (%0d raw, %0d dropped), %0d raw after a drop, %0d dropped, %0d late drops, longest stall %0d cycles",
                 test_name, packets_checked, packets_exact, packets_exact_raw, packets_exact_dropped,
                 packets_raw_checked, packets_dropped, late_drops, longest_stall);
        $display("%s: %0d beats in %0d cycles, at most %0d in consecutive cycles", test_name, transfers, pix_cycle,
                 longest_transfers);
        $display("FIGURE cycles %0d", pix_cycle);
        if (test_name == "workload") begin
            $display("FIGURE pixels_per_cycle %0.4f", real'(rows_delivered) * 128.0 / real'(beats_driven));
        end
        if (errors > 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    initial begin
        load_files();
        fork
            pixel_clock();
            register_clock();
            watchdog();
        join_none
        rst_pix_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (4) @(posedge clk_reg);
        #1.0;
        rst_reg_n = 1'b1;
        repeat (8) @(posedge clk_pix);
        #0.1;
        rst_pix_n = 1'b1;
        fork
            pixel_program();
            register_program();
            finish_run();
        join_none
    end

endmodule
