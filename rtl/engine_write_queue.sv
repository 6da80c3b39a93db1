module engine_write_queue #(
    parameter int DEPTH = 20,
    parameter int SPARE = 6
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic [1:0]  push_valid,
    input  logic [63:0] push_data [2],
    input  logic [1:0]  push_stripe,
    input  logic [6:0]  push_address [2],
    input  logic [1:0]  push_replay,
    input  logic [2:0]  push_tag [2],
    input  logic [1:0]  push_seal,

    input  logic [1:0]  purge_code,
    input  logic [1:0]  purge_replay,
    input  logic [2:0]  purge_tag [2],
    input  logic [6:0]  read_pointer0,
    input  logic [6:0]  read_pointer1,
    output logic [1:0]  force_drop,

    input  logic        start_valid,
    input  logic        start_stripe,
    input  logic [6:0]  start_base,
    input  logic [1:0]  cancel,
    output logic [1:0]  replay_opened,

    output logic        fifo_write,
    output logic [6:0]  fifo_address,
    output logic [63:0] fifo_data,
    output logic        sealed_valid,
    output logic        sealed_stripe,
    output logic [6:0]  commit_pointer0,
    output logic [6:0]  commit_pointer1
);

    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    typedef struct packed {
        logic [63:0] data;
        logic        stripe;
        logic [6:0]  address;
        logic        replay;
        logic [2:0]  tag;
        logic        seal;
    } entry_t;

    entry_t                  entries [DEPTH];
    logic [DEPTH-1:0]        live;
    logic [INDEX_BITS-1:0]   head;
    logic [INDEX_BITS-1:0]   tail;
    logic [COUNT_BITS-1:0]   count;

    entry_t                  incoming [2];
    entry_t                  banks [2];
    logic [1:0]              push_live;
    logic [INDEX_BITS-1:0]   second;
    logic [DEPTH-1:0]        written;
    logic [DEPTH-1:0]        purged;
    logic [DEPTH-1:0]        upper;
    logic [DEPTH-1:0]        blocked;
    logic [DEPTH-1:0]        eligible;
    logic [6:0]              read_pointers [2];
    logic [1:0]              crowded;
    logic [DEPTH-1:0]        candidates;
    logic [DEPTH-1:0]        select;
    logic                    found;
    logic [DEPTH-1:0]        remaining;
    logic [DEPTH-1:0]        later;
    logic [DEPTH-1:0]        first;
    logic [INDEX_BITS-1:0]   next_position;
    logic [INDEX_BITS-1:0]   head_next;
    logic [COUNT_BITS-1:0]   popped;
    logic [1:0]              pushes;
    entry_t                  chosen;

    logic [6:0]              written_address;
    logic                    written_replay;
    logic                    written_seal;
    logic [6:0]              frontier [2];
    logic [6:0]              replay_next [2];
    logic [1:0]              replay_open [2];
    logic [1:0]              opened_early;
    logic [6:0]              commit [2];

    function automatic logic [INDEX_BITS-1:0] advance(logic [INDEX_BITS-1:0] index, int step);
        int sum;
        sum = int'(index) + step;
        return INDEX_BITS'(sum >= DEPTH ? sum - DEPTH : sum);
    endfunction

    function automatic logic purge_hit(entry_t entry, logic [1:0] code, logic [1:0] replay, logic [2:0] tag0, logic [2:0] tag1);
        logic stripe;
        stripe = entry.stripe;
        return (entry.replay ? replay[stripe] : code[stripe]) && entry.tag == (stripe ? tag1 : tag0);
    endfunction

    // two pushes a cycle: the first port fills the tail, the second the entry after it, so each bank has one input
    for (genvar p = 0; p < 2; p++) begin : g_port
        assign incoming[p] = '{data: push_data[p], stripe: push_stripe[p], address: push_address[p], replay: push_replay[p],
                               tag: push_tag[p], seal: push_seal[p]};
        assign push_live[p] = !purge_hit(incoming[p], purge_code, purge_replay, purge_tag[0], purge_tag[1]);
    end

    assign second = push_valid[0] ? advance(tail, 1) : tail;
    assign pushes = 2'(push_valid[0]) + 2'(push_valid[1]);

    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign banks[b] = (push_valid[0] && tail[0] == 1'(b)) ? incoming[0] : incoming[1];
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic   entry_clk;
        entry_t stored;

        assign written[i] = (push_valid[0] && tail == INDEX_BITS'(i)) || (push_valid[1] && second == INDEX_BITS'(i));
        assign purged[i] = purge_hit(entries[i], purge_code, purge_replay, purge_tag[0], purge_tag[1]);

        // a code word beyond the unread region waits; only the current row's first words can. The flag is
        // a cycle old, which is safe because the read pointers only grow.
        entry_t next_entry;
        logic   beyond;

        assign next_entry = written[i] ? banks[i % 2] : stored;

        always_ff @(posedge clk) begin
            beyond <= !next_entry.replay && 7'(next_entry.address - read_pointers[next_entry.stripe]) >= 7'd64;
        end

        assign blocked[i] = beyond;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (written[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= banks[i % 2];
        end

        assign entries[i] = stored;
    end

    assign read_pointers[0] = read_pointer0;
    assign read_pointers[1] = read_pointer1;
    assign eligible = live & ~blocked;

    // the oldest eligible entry is written; dead and waiting entries before it are passed over
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            upper[i] = i >= int'(head);
        end
        candidates = (eligible & upper) != '0 ? eligible & upper : eligible;
        select = candidates & (~candidates + DEPTH'(1));
        found = eligible != '0;
        chosen = '0;
        for (int i = 0; i < DEPTH; i++) begin
            chosen = entry_t'(chosen | (entries[i] & {$bits(entry_t){select[i]}}));
        end
        // the head moves up to the first entry still live after this write
        remaining = live & ~select;
        later = (remaining & upper) != '0 ? remaining & upper : remaining;
        first = later & (~later + DEPTH'(1));
        next_position = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (first[i]) begin
                next_position = INDEX_BITS'(i);
            end
        end
        head_next = remaining != '0 ? next_position : tail;
        if (remaining == '0) begin
            popped = count;
        end else if (next_position >= head) begin
            popped = COUNT_BITS'(next_position - head);
        end else begin
            popped = COUNT_BITS'(int'(next_position) + DEPTH - int'(head));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            live <= '0;
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push_valid[0] && tail == INDEX_BITS'(i)) begin
                    live[i] <= push_live[0];
                end else if (push_valid[1] && second == INDEX_BITS'(i)) begin
                    live[i] <= push_live[1];
                end else if (select[i] || purged[i]) begin
                    live[i] <= 1'b0;
                end
            end
            head <= head_next;
            tail <= advance(tail, int'(pushes));
            count <= count - popped + COUNT_BITS'(pushes);
        end
    end

    // FIFO write port, registered at the engine output
    always_ff @(posedge clk) begin
        if (reset) begin
            fifo_write <= 1'b0;
        end else begin
            fifo_write <= found;
        end
    end

    always_ff @(posedge clk) begin
        fifo_address <= {chosen.stripe, chosen.address[5:0]};
        fifo_data <= chosen.data;
    end

    // waiting words may not crowd out a burst: near full, the row they belong to is dropped
    for (genvar s = 0; s < 2; s++) begin : g_crowded
        logic [DEPTH-1:0] mine;
        for (genvar i = 0; i < DEPTH; i++) begin : g_entry
            assign mine[i] = entries[i].stripe == 1'(s);
        end
        assign crowded[s] = (live & blocked & mine) != '0 && count >= COUNT_BITS'(DEPTH - SPARE);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            force_drop <= '0;
        end else begin
            force_drop <= crowded;
        end
    end

    // a coded packet's last word is announced with its write, so its descriptor follows two cycles later
    always_ff @(posedge clk) begin
        if (reset) begin
            sealed_valid <= 1'b0;
        end else begin
            sealed_valid <= found && chosen.seal && !chosen.replay;
        end
    end

    always_ff @(posedge clk) begin
        sealed_stripe <= chosen.stripe;
        written_address <= chosen.address;
        written_replay <= chosen.replay;
        written_seal <= chosen.seal;
    end

    // commit pointers: the frontier follows the furthest word written, and an open replay holds the
    // pointer at its next word. Both count from the registered write, so at the merger's entry
    // registers the pointer passes a word two cycles after the word's write.
    for (genvar s = 0; s < 2; s++) begin : g_commit
        logic       mine;
        logic       ahead;
        logic       replay_mine;
        logic       closing;
        logic       starting;
        logic [6:0] distance;

        assign mine = fifo_write && sealed_stripe == 1'(s);
        assign distance = written_address - frontier[s];
        assign ahead = !distance[6];
        assign replay_mine = mine && written_replay && replay_open[s] != 2'd0;
        assign closing = replay_mine && written_seal;
        assign starting = start_valid && start_stripe == 1'(s);

        always_ff @(posedge clk) begin
            if (reset) begin
                frontier[s] <= '0;
                replay_next[s] <= '0;
                replay_open[s] <= '0;
                opened_early[s] <= 1'b0;
                replay_opened[s] <= 1'b0;
                commit[s] <= '0;
            end else begin
                if (mine && ahead) begin
                    frontier[s] <= written_address + 7'd1;
                end

                // a queued raw block starts where the open one ends, so only an idle replay takes the base
                if (starting && replay_open[s] == 2'd0) begin
                    replay_next[s] <= start_base;
                end else if (replay_mine) begin
                    replay_next[s] <= written_address + 7'd1;
                end

                // a cancel always closes the newest raw row
                replay_open[s] <= replay_open[s] + 2'(starting) - 2'(closing) - 2'(cancel[s]);

                // a raw descriptor may leave once the pointer has stepped back to its block
                opened_early[s] <= starting;
                replay_opened[s] <= opened_early[s];

                commit[s] <= replay_open[s] != 2'd0 ? replay_next[s] : frontier[s];
            end
        end
    end

    assign commit_pointer0 = commit[0];
    assign commit_pointer1 = commit[1];

`ifndef SYNTHESIS
    queue_room : assert property (@(posedge clk) disable iff (reset)
        count - popped + COUNT_BITS'(pushes) <= COUNT_BITS'(DEPTH));

    // a purge names only a row still in progress, never one whose last word has come
    for (genvar i = 0; i < DEPTH; i++) begin : g_purge_check
        purge_unsealed : assert property (@(posedge clk) disable iff (reset)
            live[i] && purged[i] && !select[i] |-> !entries[i].seal);
    end

    // at most two raw rows per stripe owe replay words, and only a cancelled row's last word comes late
    for (genvar s = 0; s < 2; s++) begin : g_commit_check
        open_range : assert property (@(posedge clk) disable iff (reset)
            replay_open[s] <= 2'd2);
        open_start : assert property (@(posedge clk) disable iff (reset)
            start_valid && start_stripe == 1'(s) |-> replay_open[s] != 2'd2);
        open_cancel : assert property (@(posedge clk) disable iff (reset)
            cancel[s] |-> replay_open[s] != 2'd0);
        replay_owed : assert property (@(posedge clk) disable iff (reset)
            fifo_write && sealed_stripe == 1'(s) && written_replay |-> replay_open[s] != 2'd0 || $past(cancel[s]));
        commit_window : assert property (@(posedge clk) disable iff (reset)
            7'(frontier[s] - commit[s]) <= 7'd64);
    end
`endif

endmodule
