module engine_packets (
    input  logic        clk,
    input  logic        reset,
    input  logic        pipeline_clk,

    input  logic        feed_valid,
    input  logic        feed_stripe,
    input  logic        feed_row_first,
    input  logic        feed_frame_first,
    input  logic [11:0] row_number,
    input  logic [15:0] frame_number,

    input  logic        stripe_21,
    input  logic        row_first_21,
    input  logic [6:0]  column_21,
    input  logic [6:0]  length_21,

    input  logic        valid_22,
    input  logic        abort_22,
    input  logic        stripe_22,
    input  logic [15:0] value_22,
    input  logic [6:0]  column_22,
    input  logic        row_first_22,
    input  logic [1:0]  epoch_22,
    input  logic        epoch_first_22,
    input  logic [6:0]  length_22,
    input  logic [16:0] code_22,

    input  logic [6:0]  read_pointer0,
    input  logic [6:0]  read_pointer1,
    input  logic [1:0]  desc_release,

    input  logic        sealed_valid,
    input  logic        sealed_stripe,
    input  logic [1:0]  replay_opened,
    input  logic [1:0]  force_drop,

    output logic        pack_valid,
    output logic        pack_stripe,
    output logic [5:0]  pack_fill,
    output logic [6:0]  pack_length,
    output logic [16:0] pack_code,
    output logic [6:0]  pack_address,
    output logic        pack_last,
    output logic        pack_word,
    output logic        pack_flush,
    output logic [2:0]  pack_tag,

    output logic        write_valid,
    output logic        write_stripe,
    output logic [6:0]  write_column,
    output logic [15:0] write_value,

    output logic        start_valid,
    output logic        start_stripe,
    output logic [6:0]  start_base,
    output logic [1:0]  start_tag,
    output logic        start_written,
    output logic [1:0]  cancel,
    output logic [1:0]  purge_code,
    output logic [1:0]  purge_replay,
    output logic [2:0]  purge_tag [2],

    output logic [1:0]  drop_valid,
    output logic [1:0]  drop_epoch [2],
    output logic        overflow_event,

    output logic        desc_valid,
    output logic        desc_stripe,
    output logic [15:0] desc_frame,
    output logic [11:0] desc_row,
    output logic [5:0]  desc_length,
    output logic        desc_raw,
    output logic        desc_epoch,
    output logic        desc_dropped
);

    localparam int GRACE = 6;

    // A stripe's rows start at least two cycles apart, so at most 11 of them lie between the first beat and
    // stage 22. After the decision a stripe holds at most four rows with a credit, the row in progress and one
    // dropped row that waits for a credit.
    localparam int STARTS = 12;
    localparam int ROWS = 6;

    localparam logic [1:0] KIND_CODED = 2'd0;
    localparam logic [1:0] KIND_RAW = 2'd1;
    localparam logic [1:0] KIND_DROPPED = 2'd2;

    localparam logic [1:0] MODE_CODED = 2'd0;
    localparam logic [1:0] MODE_RAW = 2'd1;
    localparam logic [1:0] MODE_LOST = 2'd2;

    typedef struct packed {
        logic        epoch;
        logic [1:0]  kind;
        logic [5:0]  length;
        logic        closed;
        logic        credit;
        logic        written;
        logic        done;
    } entry_t;

    // row starts per stripe, from the first beat to stage 22. Fewer than 16 frames start in those 21 cycles,
    // so the low bits of the frame number are enough.
    logic        starts_first [2][STARTS];
    logic [3:0]  starts_frame [2][STARTS];
    logic [3:0]  starts_push [2];
    logic [3:0]  starts_pop [2];
    logic [11:0] later_row [2];
    logic [15:0] newest_frame;
    logic        begins_first;

    // row queue per stripe, from the decision stage to the descriptor
    entry_t      ring [2][ROWS];
    logic [15:0] ring_frame [2][ROWS];
    logic [11:0] ring_row [2][ROWS];
    logic [15:0] issue_frame_n;
    logic [11:0] issue_row_n;
    logic [2:0]  ring_tail [2];
    logic [2:0]  ring_head [2];
    logic [2:0]  ring_count [2];
    logic [15:0] row_frame_22;
    logic [11:0] row_row_22;

    // row state per stripe at the decision stage
    logic [1:0]  in_row;
    logic [1:0]  mode [2];
    logic [11:0] count [2];
    logic [6:0]  start [2];
    logic [6:0]  base [2];
    logic [2:0]  tags [2];
    logic [1:0]  raw_tags [2];
    logic [1:0]  tainted;
    logic [1:0]  row_epoch [2];
    logic [2:0]  current [2];
    logic [2:0]  credits [2];
    logic [1:0]  waiting;
    logic [2:0]  wait_index [2];
    logic [2:0]  seal_code_index [2];
    logic [2:0]  seal_raw_index [2];
    logic        issue_turn;

    entry_t      ring_n [2][ROWS];
    logic [2:0]  ring_tail_n [2];
    logic [2:0]  ring_head_n [2];
    logic [2:0]  ring_count_n [2];
    logic [1:0]  in_row_n;
    logic [1:0]  mode_n [2];
    logic [11:0] count_n [2];
    logic [6:0]  start_n [2];
    logic [6:0]  base_n [2];
    logic [2:0]  tags_n [2];
    logic [1:0]  raw_tags_n [2];
    logic [2:0]  purge_tag_n [2];
    logic [1:0]  tainted_n;
    logic [1:0]  row_epoch_n [2];
    logic [2:0]  current_n [2];
    logic [2:0]  credits_n [2];
    logic [1:0]  waiting_n;
    logic [2:0]  wait_index_n [2];
    logic [2:0]  seal_code_index_n [2];
    logic [2:0]  seal_raw_index_n [2];
    logic        issue_turn_n;

    logic        pack_n;
    logic        pack_last_n;
    logic [6:0]  pack_address_n;
    logic        start_n_valid;
    logic [6:0]  start_base_n;
    logic        start_written_n;
    logic [1:0]  cancel_n;
    logic [1:0]  purge_code_n;
    logic [1:0]  purge_replay_n;
    logic [1:0]  drop_n;
    logic        overflow_n;
    logic        issue_n;
    logic        issue_stripe_n;
    entry_t      issue_entry_n;

    logic [6:0]  read_pointers [2];
    logic        last_22;
    logic [1:0]  row_begins;
    logic [1:0]  allocated;

    logic [11:0] count_21;
    logic [6:0]  low_21;
    logic [5:0]  words_21;
    logic        partial_21;
    logic        last_21;
    logic [11:0] finish_22;
    logic        beyond_22;
    logic        pushes_22;
    logic        spans_22;
    logic [6:0]  high_offset_22;
    logic [5:0]  words_22;

    // stage 21: the stripe's bit count is never updated in the cycle its next pixel is here. A code is at most
    // 64 bits, so it moves the word count by one at most.
    assign count_21 = row_first_21 ? 12'd0 : count[stripe_21];
    assign low_21 = {1'b0, count_21[5:0]} + length_21;
    assign words_21 = count_21[11:6] + 6'(low_21[6]);
    assign partial_21 = low_21[5:0] != 6'd0;
    assign last_21 = column_21 == 7'd127;

    always_ff @(posedge pipeline_clk) begin
        finish_22 <= {words_21, low_21[5:0]};
        beyond_22 <= words_21 > 6'd32 || (words_21 == 6'd32 && partial_21);
        spans_22 <= low_21[6];
        pushes_22 <= low_21[6] || (last_21 && partial_21);
        high_offset_22 <= {1'b0, last_21 && !partial_21 ? words_21 - 6'd1 : last_21 ? words_21 : count_21[11:6]};
        words_22 <= words_21 + 6'(partial_21);
    end

    assign read_pointers[0] = read_pointer0;
    assign read_pointers[1] = read_pointer1;
    assign last_22 = column_22 == 7'd127;

    function automatic logic [2:0] next_row_slot(logic [2:0] index);
        return index == 3'(ROWS - 1) ? 3'd0 : index + 3'd1;
    endfunction

    function automatic logic [3:0] next_start_slot(logic [3:0] index);
        return index == 4'(STARTS - 1) ? 4'd0 : index + 4'd1;
    endfunction

    // the numbers of the row that begins at stage 22
    assign row_frame_22 = newest_frame - 16'(4'(newest_frame[3:0] - starts_frame[stripe_22][starts_pop[stripe_22]]));
    assign row_row_22 = starts_first[stripe_22][starts_pop[stripe_22]] ? 12'd0 : later_row[stripe_22];

    always_comb begin
        logic        pixel;
        logic        drop;
        logic        held;
        logic        joined;
        logic        credit_ok;
        logic        over;
        logic        full;
        logic        reserve_ok;
        logic [1:0]  row_mode;
        logic [11:0] row_count;
        logic [6:0]  row_start;
        logic [2:0]  index;
        logic [11:0] finish;
        logic [5:0]  words;
        logic [1:0]  ready;
        logic [1:0]  pick;
        logic        choose;
        logic        credit_back;
        logic        written_back;
        entry_t      entry;
        logic [11:0] count_22;
        logic [6:0]  start_22;
        logic        over_22;
        logic [6:0]  high_22;
        logic        full_22;
        logic        reserve_ok_22;

        ring_n = ring;
        ring_tail_n = ring_tail;
        ring_head_n = ring_head;
        ring_count_n = ring_count;
        in_row_n = in_row;
        mode_n = mode;
        count_n = count;
        start_n = start;
        base_n = base;
        tags_n = tags;
        raw_tags_n = raw_tags;
        tainted_n = tainted;
        row_epoch_n = row_epoch;
        current_n = current;
        credits_n = credits;
        waiting_n = waiting;
        wait_index_n = wait_index;
        seal_code_index_n = seal_code_index;
        seal_raw_index_n = seal_raw_index;
        issue_turn_n = issue_turn;

        pack_n = 1'b0;
        pack_last_n = 1'b0;
        pack_address_n = '0;
        start_n_valid = 1'b0;
        start_base_n = '0;
        start_written_n = 1'b0;
        cancel_n = '0;
        purge_code_n = '0;
        purge_replay_n = '0;
        drop_n = '0;
        overflow_n = 1'b0;
        issue_n = 1'b0;
        issue_stripe_n = 1'b0;
        issue_entry_n = '0;
        issue_frame_n = '0;
        issue_row_n = '0;
        allocated = '0;

        // the pixel's row arithmetic, once for its stripe; the parts that need only the bit count come from stage 21
        count_22 = row_first_22 ? 12'd0 : count[stripe_22];
        start_22 = row_first_22 ? base[stripe_22] : start[stripe_22];
        over_22 = beyond_22 || (tainted[stripe_22] && !epoch_first_22);
        high_22 = start_22 + high_offset_22;
        // a few words may wait in the write queue for the merger to read, but never the last of a row
        full_22 = pushes_22 && 7'(high_22 - read_pointers[stripe_22]) >= (last_22 ? 7'd64 : 7'(64 + GRACE));
        reserve_ok_22 = 7'(start_22 + 7'd31 - read_pointers[stripe_22]) < 7'd64;

        for (int s = 0; s < 2; s++) begin
            // credits come back; a dropped packet waiting for one takes it first
            credit_back = 1'b0;
            if (desc_release[s]) begin
                if (waiting_n[s]) begin
                    credit_back = 1'b1;
                    waiting_n[s] = 1'b0;
                end else begin
                    credits_n[s] = credits_n[s] + 3'd1;
                end
            end

            // a coded packet's last word has reached the FIFO
            written_back = sealed_valid && sealed_stripe == 1'(s);

            // decision stage, where a row takes its queue entry with its first pixel
            pixel = valid_22 && stripe_22 == 1'(s);
            drop = 1'b0;
            held = 1'b0;
            joined = 1'b0;
            credit_ok = credits_n[s] != 3'd0 && !waiting_n[s];
            row_mode = mode[s];
            row_count = count[s];
            row_start = start[s];
            index = current[s];
            entry = ring[s][index];

            if (pixel && row_first_22) begin
                index = ring_tail[s];
                ring_tail_n[s] = next_row_slot(ring_tail[s]);
                allocated[s] = 1'b1;
                current_n[s] = index;
                row_mode = MODE_CODED;
                row_count = '0;
                row_start = base[s];
                tags_n[s] = tags[s] + 3'd1;
                row_epoch_n[s] = epoch_22;
                in_row_n[s] = 1'b1;
                entry = '0;
                entry.epoch = epoch_first_22;
            end
            if (pixel && epoch_first_22) begin
                tainted_n[s] = 1'b0;
            end

            // the write queue cannot hold this row's waiting words any longer
            if (force_drop[s] && in_row[s] && row_mode == MODE_CODED && !(pixel && row_first_22)) begin
                purge_code_n[s] = 1'b1;
                drop = 1'b1;
                row_mode = MODE_LOST;
            end

            finish = finish_22;
            over = over_22;
            full = full_22;
            reserve_ok = reserve_ok_22;
            words = words_22;

            if (pixel && row_mode == MODE_CODED) begin
                if (over) begin
                    // the row turns raw: 32 words and a descriptor are reserved at the packet start
                    purge_code_n[s] = 1'b1;
                    if (reserve_ok && credit_ok) begin
                        row_mode = MODE_RAW;
                        credits_n[s] = credits_n[s] - 3'd1;
                        entry.kind = KIND_RAW;
                        entry.length = 6'd32;
                        entry.closed = 1'b1;
                        entry.credit = 1'b1;
                        base_n[s] = start_22 + 7'd32;
                        seal_raw_index_n[s] = index;
                        raw_tags_n[s] = raw_tags[s] + 2'd1;
                        start_n_valid = 1'b1;
                        start_base_n = row_start;
                        start_written_n = column_22 != 7'd0;
                    end else begin
                        drop = 1'b1;
                    end
                end else if (full) begin
                    purge_code_n[s] = 1'b1;
                    drop = 1'b1;
                end else if (last_22) begin
                    if (credit_ok) begin
                        credits_n[s] = credits_n[s] - 3'd1;
                        entry.kind = KIND_CODED;
                        entry.length = words;
                        entry.closed = 1'b1;
                        entry.credit = 1'b1;
                        seal_code_index_n[s] = index;
                        base_n[s] = start_22 + 7'(words);
                        pack_n = 1'b1;
                        pack_last_n = 1'b1;
                    end else begin
                        purge_code_n[s] = 1'b1;
                        drop = 1'b1;
                    end
                end else begin
                    pack_n = 1'b1;
                end
                pack_address_n = start_22 + 7'(count_22[11:6]);
                row_count = finish;
            end

            if (pixel && last_22) begin
                in_row_n[s] = 1'b0;
                if (row_mode == MODE_RAW) begin
                    entry.done = 1'b1;
                end
            end

            // a framing error closes the row in progress
            if (abort_22 && in_row[s]) begin
                in_row_n[s] = 1'b0;
                if (row_mode == MODE_CODED) begin
                    purge_code_n[s] = 1'b1;
                    drop = 1'b1;
                end else if (row_mode == MODE_RAW) begin
                    cancel_n[s] = 1'b1;
                    purge_replay_n[s] = 1'b1;
                    raw_tags_n[s] = raw_tags[s] - 2'd1;
                    held = 1'b1;
                    drop = 1'b1;
                end
            end

            // a dropped row becomes a header-only packet, or joins the one still waiting for a descriptor and
            // gives its queue entry back. The row in progress is always the newest entry.
            if (drop) begin
                entry.closed = 1'b1;
                entry.length = 6'd0;
                entry.kind = KIND_DROPPED;
                if (!held) begin
                    if (waiting_n[s]) begin
                        joined = 1'b1;
                        entry = '0;
                        ring_tail_n[s] = index;
                    end else if (credits_n[s] != 3'd0) begin
                        credits_n[s] = credits_n[s] - 3'd1;
                        entry.credit = 1'b1;
                    end else begin
                        waiting_n[s] = 1'b1;
                        wait_index_n[s] = index;
                    end
                end
                row_mode = MODE_LOST;
                base_n[s] = row_start;
                tainted_n[s] = 1'b1;
                if (!abort_22) begin
                    drop_n[s] = 1'b1;
                    overflow_n = 1'b1;
                end
            end

            mode_n[s] = row_mode;
            count_n[s] = row_count;
            start_n[s] = row_start;
            purge_tag_n[s] = purge_replay_n[s] ? {1'b0, raw_tags[s]} : tags_n[s];

            // the row's entry, then the flags that arrive on their own
            for (int i = 0; i < ROWS; i++) begin
                if (index == 3'(i)) begin
                    ring_n[s][i] = entry;
                end
                if (credit_back && wait_index[s] == 3'(i)) begin
                    ring_n[s][i].credit = 1'b1;
                end
                if (written_back && seal_code_index[s] == 3'(i)) begin
                    ring_n[s][i].written = 1'b1;
                end
                // a raw packet may leave once the commit pointer holds at its first word
                if (replay_opened[s] && seal_raw_index[s] == 3'(i)) begin
                    ring_n[s][i].written = 1'b1;
                end
            end
            ring_count_n[s] = ring_count[s] + 3'(allocated[s]) - 3'(joined);
        end

        // descriptors in row order per stripe, one per cycle for the engine
        for (int s = 0; s < 2; s++) begin
            entry_t head;
            head = ring_n[s][ring_head[s]];
            ready[s] = ring_count[s] != 3'd0 && head.closed && head.credit
                       && (head.kind == KIND_DROPPED || (head.written && (head.kind == KIND_CODED || head.done)));
            pick[s] = 1'b0;
        end
        choose = ready[1] && (!ready[0] || issue_turn);
        if (ready[0] || ready[1]) begin
            issue_n = 1'b1;
            issue_stripe_n = choose;
            issue_entry_n = ring_n[choose][ring_head[choose]];
            issue_frame_n = ring_frame[choose][ring_head[choose]];
            issue_row_n = ring_row[choose][ring_head[choose]];
            pick[choose] = 1'b1;
            issue_turn_n = !choose;
        end
        for (int s = 0; s < 2; s++) begin
            if (pick[s]) begin
                ring_head_n[s] = next_row_slot(ring_head[s]);
            end
            ring_count_n[s] = ring_count_n[s] - 3'(pick[s]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < 2; s++) begin
                for (int i = 0; i < ROWS; i++) begin
                    ring[s][i] <= '0;
                end
                ring_tail[s] <= '0;
                ring_head[s] <= '0;
                ring_count[s] <= '0;
                mode[s] <= MODE_LOST;
                count[s] <= '0;
                start[s] <= '0;
                base[s] <= '0;
                row_epoch[s] <= '0;
                current[s] <= '0;
                credits[s] <= 3'd4;
                wait_index[s] <= '0;
                seal_code_index[s] <= '0;
                seal_raw_index[s] <= '0;
                tags[s] <= '0;
                raw_tags[s] <= '0;
            end
            in_row <= '0;
            tainted <= '0;
            waiting <= '0;
            issue_turn <= 1'b0;
        end else begin
            ring <= ring_n;
            ring_tail <= ring_tail_n;
            ring_head <= ring_head_n;
            ring_count <= ring_count_n;
            in_row <= in_row_n;
            mode <= mode_n;
            count <= count_n;
            start <= start_n;
            base <= base_n;
            tags <= tags_n;
            raw_tags <= raw_tags_n;
            tainted <= tainted_n;
            row_epoch <= row_epoch_n;
            current <= current_n;
            credits <= credits_n;
            waiting <= waiting_n;
            wait_index <= wait_index_n;
            seal_code_index <= seal_code_index_n;
            seal_raw_index <= seal_raw_index_n;
            issue_turn <= issue_turn_n;
        end
    end

    // a row's first beat, registered; the row and frame numbers hold until the next row's first beat
    always_ff @(posedge clk) begin
        if (reset) begin
            row_begins <= '0;
        end else begin
            row_begins[0] <= feed_valid && feed_row_first && !feed_stripe;
            row_begins[1] <= feed_valid && feed_row_first && feed_stripe;
        end
    end

    always_ff @(posedge clk) begin
        begins_first <= feed_frame_first;
    end

    // row starts: queued at the first beat, taken when the row's first pixel reaches stage 22
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (reset) begin
                starts_push[s] <= '0;
                starts_pop[s] <= '0;
            end else begin
                if (row_begins[s]) begin
                    starts_push[s] <= next_start_slot(starts_push[s]);
                end
                if (valid_22 && row_first_22 && stripe_22 == 1'(s)) begin
                    starts_pop[s] <= next_start_slot(starts_pop[s]);
                end
            end
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_starts
        for (genvar i = 0; i < STARTS; i++) begin : g_entry
            always_ff @(posedge clk) begin
                if (row_begins[s] && starts_push[s] == 4'(i)) begin
                    starts_first[s][i] <= begins_first;
                    starts_frame[s][i] <= frame_number[3:0];
                end
            end
        end

        // only a frame's first row can follow another row start of the stripe within 21 cycles
        always_ff @(posedge clk) begin
            if (row_begins[s] && !begins_first) begin
                later_row[s] <= row_number;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (row_begins != '0) begin
            newest_frame <= frame_number;
        end
    end

    // row numbers, written once when the row takes its entry
    for (genvar s = 0; s < 2; s++) begin : g_numbers
        for (genvar i = 0; i < ROWS; i++) begin : g_entry
            always_ff @(posedge clk) begin
                if (allocated[s] && ring_tail[s] == 3'(i)) begin
                    ring_frame[s][i] <= row_frame_22;
                    ring_row[s][i] <= row_row_22;
                end
            end
        end
    end

    // stage 23 controls
    always_ff @(posedge clk) begin
        if (reset) begin
            pack_valid <= 1'b0;
            write_valid <= 1'b0;
            start_valid <= 1'b0;
            cancel <= '0;
            purge_code <= '0;
            purge_replay <= '0;
            drop_valid <= '0;
            overflow_event <= 1'b0;
            desc_valid <= 1'b0;
        end else begin
            pack_valid <= pack_n;
            write_valid <= valid_22;
            start_valid <= start_n_valid;
            cancel <= cancel_n;
            purge_code <= purge_code_n;
            purge_replay <= purge_replay_n;
            drop_valid <= drop_n;
            overflow_event <= overflow_n;
            desc_valid <= issue_n;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        pack_stripe <= stripe_22;
        pack_fill <= count[stripe_22][5:0] & {6{!row_first_22}};
        pack_length <= length_22;
        pack_code <= code_22;
        pack_address <= pack_address_n;
        pack_last <= pack_last_n;
        pack_word <= pack_n && pushes_22;
        pack_flush <= pack_last_n && spans_22 && finish_22[5:0] != 6'd0;
        pack_tag <= tags_n[stripe_22];
        write_stripe <= stripe_22;
        write_column <= column_22;
        write_value <= value_22;
        start_stripe <= stripe_22;
        start_base <= start_base_n;
        start_tag <= raw_tags_n[stripe_22];
        start_written <= start_written_n;
    end

    // Each stripe reports its own drop and the epoch of the row it lost, on the free-running clock, since a
    // drop forced by the write queue comes with no pixel in the pipeline.
    always_ff @(posedge clk) begin
        drop_epoch <= row_epoch_n;
    end

    // A purge names its row by the row's tag. The words of a finished row leave the write queue within its
    // 16 entries, while eight rows take at least 16 cycles, so three bits keep the rows apart. A replay is named
    // by its raw row's own tag, which a cancel takes back. At most two raw rows of a stripe are open, and a
    // cancel always closes the newest.
    always_ff @(posedge clk) begin
        purge_tag <= purge_tag_n;
    end

    always_ff @(posedge clk) begin
        if (issue_n) begin
            desc_stripe <= issue_stripe_n;
            desc_frame <= issue_frame_n;
            desc_row <= issue_row_n;
            desc_length <= issue_entry_n.kind == KIND_RAW ? 6'd32 : issue_entry_n.length;
            desc_raw <= issue_entry_n.kind == KIND_RAW;
            desc_epoch <= issue_entry_n.epoch;
            desc_dropped <= issue_entry_n.kind == KIND_DROPPED;
        end
    end

`ifndef SYNTHESIS
    for (genvar s = 0; s < 2; s++) begin : g_check
        logic [3:0] starts_held;

        assign starts_held = starts_push[s] >= starts_pop[s] ? starts_push[s] - starts_pop[s]
                                                             : 4'(STARTS) + starts_push[s] - starts_pop[s];

        // every row start is taken by its first pixel at stage 22, and no queue runs over
        starts_room : assert property (@(posedge clk) disable iff (reset)
            row_begins[s] |-> starts_held != 4'(STARTS - 1));
        start_taken : assert property (@(posedge clk) disable iff (reset)
            (valid_22 && stripe_22 == 1'(s) && row_first_22) |-> starts_held != 4'd0);
        ring_room : assert property (@(posedge clk) disable iff (reset)
            (valid_22 && stripe_22 == 1'(s) && row_first_22) |-> ring_count[s] != 3'(ROWS));
        ring_range : assert property (@(posedge clk) disable iff (reset) ring_count[s] <= 3'(ROWS));
        credit_range : assert property (@(posedge clk) disable iff (reset) credits[s] <= 3'd4);
        // a raw row that a framing error closes has not sent its descriptor
        raw_abort_queued : assert property (@(posedge clk) disable iff (reset)
            abort_22 && in_row[s] && mode[s] == MODE_RAW |->
            (current[s] >= ring_head[s] ? current[s] - ring_head[s] : 3'(ROWS) + current[s] - ring_head[s])
            < ring_count[s]);
    end

    // a raw descriptor leaves after the row's last pixel and after the commit pointer holds at its start
    raw_issue : assert property (@(posedge clk) disable iff (reset)
        issue_n && issue_entry_n.kind == KIND_RAW |-> issue_entry_n.done && issue_entry_n.written);
`endif

endmodule
