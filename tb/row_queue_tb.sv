`include "tb/models/kit_cells.v"

module row_queue_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "tb/directed_common.svh"

    localparam realtime REG_PHASE = 4.817;
    localparam int BURST_FRAMES = 20;
    localparam int FINISH_CYCLES = 3000;
    localparam int QUIET_CYCLES = 5000;

    int image = 0;

    // a frame start every spacing cycles, with beats pixel beats and then idle cycles. Each frame start
    // after the first cuts row 0 of the frame before it.
    task automatic burst(int spacing, int beats);
        for (int f = 0; f < BURST_FRAMES; f++) begin
            for (int t = 0; t < beats; t++) begin
                pix_beat(smooth_beat(image, 0, t), t == 0, t == 0);
            end
            pix_idle(spacing - beats);
        end
    endtask

    task automatic whole_frame();
        for (int row = 0; row < 2; row++) begin
            send_row(image, row, row == 0);
        end
        pix_idle(1);
    endtask

    // the stream of one stripe: a dropped packet (or a joined run) for each cut row, then both rows of
    // the whole frame, coded and with the epoch flag on row 0 (STATS_RESET is 1)
    task automatic check_stripe(int stripe, int first, int beats, bit frame_after, string label);
        int lost [$];
        int kept [$];
        int place;
        int position;
        bit pending;
        int cut_frames;
        logic [63:0] header;

        cut_frames = frame_after ? BURST_FRAMES : BURST_FRAMES - 1;
        if (beats > stripe % 2) begin
            for (int f = 0; f < cut_frames; f++) begin
                lost.push_back(2 * f);
            end
        end
        if (frame_after) begin
            kept.push_back(2 * BURST_FRAMES);
            kept.push_back(2 * BURST_FRAMES + 1);
        end

        position = 0;
        pending = 1'b0;
        for (int i = first; i < packet_header.size(); i++) begin
            int row;
            int frame;
            bit is_lost;
            bit is_kept;
            header = packet_header[i];
            if (int'(header[63:61]) != stripe) begin
                continue;
            end
            frame = int'(header[60:45]);
            row = int'(header[44:33]);
            place = 2 * frame + row;

            // rows up to this packet join the dropped packet before it
            if (pending) begin
                while (position < lost.size() + kept.size()) begin
                    int next;
                    next = position < lost.size() ? lost[position] : kept[position - lost.size()];
                    if (next >= place) begin
                        break;
                    end
                    check(position < lost.size(),
                          $sformatf("%s: stripe %0d frame %0d row %0d, sent whole, is joined to a dropped run before %s",
                                    label, stripe, next / 2, next % 2, describe(header)));
                    position++;
                end
                pending = 1'b0;
            end

            is_lost = position < lost.size() && lost[position] == place;
            is_kept = position >= lost.size() && position < lost.size() + kept.size()
                      && kept[position - lost.size()] == place;
            if (!is_lost && !is_kept) begin
                if (position < lost.size()) begin
                    check(1'b0, $sformatf("%s: stripe %0d expected the dropped packet of frame %0d row 0 (cut), got %s",
                                          label, stripe, lost[position] / 2, describe(header)));
                end else if (position < lost.size() + kept.size()) begin
                    check(1'b0, $sformatf("%s: stripe %0d expected frame %0d row %0d of the whole frame, got %s",
                                          label, stripe, kept[position - lost.size()] / 2,
                                          kept[position - lost.size()] % 2, describe(header)));
                end else begin
                    check(1'b0, $sformatf("%s: stripe %0d sent %s after its last expected packet, for a row that no framing error cut",
                                          label, stripe, describe(header)));
                end
                return;
            end
            position++;

            if (is_lost) begin
                check(header[24] && header[32:27] == 6'd0 && !header[26] && header[25] && header[23:0] == 24'd0,
                      $sformatf("%s: stripe %0d frame %0d row 0 was cut and must be a dropped packet with the epoch flag, got %s",
                                label, stripe, frame, describe(header)));
                pending = header[24];
            end else begin
                check(!header[24] && !header[26] && header[25] == (row == 0) && header[23:0] == 24'd0,
                      $sformatf("%s: stripe %0d frame %0d row %0d was sent whole and must be coded, with the epoch flag on row 0 only, got %s",
                                label, stripe, frame, row, describe(header)));
            end
        end

        // a dropped run still open at the end may cover the cut rows left
        if (pending && position < lost.size()) begin
            position = lost.size();
        end
        if (position < lost.size()) begin
            check(1'b0, $sformatf("%s: stripe %0d sent no dropped packet for frame %0d row 0 (cut) nor anything later",
                                  label, stripe, lost[position] / 2));
        end else if (position < lost.size() + kept.size()) begin
            check(1'b0, $sformatf("%s: stripe %0d did not send frame %0d row %0d of the whole frame within %0d cycles",
                                  label, stripe, kept[position - lost.size()] / 2, kept[position - lost.size()] % 2,
                                  frame_after ? FINISH_CYCLES : QUIET_CYCLES));
        end
    endtask

    // one run from a pixel-domain reset: the burst, then a whole frame or nothing
    task automatic run_case(int spacing, int beats, bit frame_after);
        int first;
        int waited;
        logic [31:0] status;
        realtime ack_time;
        string label;

        label = $sformatf("spacing %0d, beats %0d", spacing, beats);
        if (frame_after) begin
            label = {label, ", then a whole frame"};
        end else begin
            label = {label, ", no frame after"};
        end
        pixel_reset(4);
        repeat (200) @(posedge clk_pix);
        forget_partial_packets();
        first = packet_header.size();
        reg_write_word(ADDRESS_STATUS, 32'h3, ack_time);

        burst(spacing, beats);
        if (frame_after) begin
            whole_frame();
            image++;
        end
        waited = 0;
        while (waited < (frame_after ? FINISH_CYCLES : QUIET_CYCLES)) begin
            @(negedge clk_pix);
            waited++;
        end
        for (int stripe = 0; stripe < 8; stripe++) begin
            check_stripe(stripe, first, beats, frame_after, label);
        end

        // every drop here comes from a framing error, so OVERFLOW stays clear
        reg_read_word(ADDRESS_STATUS, status, ack_time);
        check(status == 32'h2, $sformatf("%s: STATUS reads %08h, not 00000002 (FRAMING_ERROR without OVERFLOW)", label,
                                         status));
        note($sformatf("%s: %0d packets", label, packet_header.size() - first));
    endtask

    initial begin
        start_watchdog(200000.0);
        start_up(REG_PHASE);
        ready_level = 1'b1;

        run_case(2, 1, 1'b1);
        run_case(2, 1, 1'b0);
        for (int spacing = 3; spacing <= 9; spacing++) begin
            run_case(spacing, 1, 1'b1);
        end
        for (int spacing = 3; spacing <= 9; spacing++) begin
            run_case(spacing, spacing - 1, 1'b1);
        end

        finish_bench();
    end

endmodule
