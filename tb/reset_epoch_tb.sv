`include "tb/models/kit_cells.v"

module reset_epoch_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "tb/directed_common.svh"

    localparam realtime REG_PHASE = 6.173;
    localparam int WHOLE_IMAGE = 100;
    localparam int WHOLE_FRAME = 1;

    int image = 0;
    int reference [8][2];

    task automatic smooth_frames(int count);
        repeat (count) begin
            send_frame(image, 2);
            image++;
            pix_idle(20);
        end
        wait_stream_idle(300);
    endtask

    task automatic write_control(logic [8:0] value);
        realtime ack_time;
        reg_write_word(ADDRESS_CONTROL, 32'(value), ack_time);
        repeat (200) @(posedge clk_pix);
    endtask

    // the first frame after the reset feeds the even stripes one pixel and the odd stripes none, and
    // the whole frame after it is the reference image
    task automatic cut_then_whole_frame(bit by_frame_start);
        pix_beat(smooth_beat(image, 0, 0), 1'b1, 1'b1);
        if (!by_frame_start) begin
            pix_beat(smooth_beat(image, 0, 1), 1'b0, 1'b1);
            pix_idle(8);
        end
        image++;
        send_frame(WHOLE_IMAGE, 2);
        pix_idle(20);
        wait_stream_idle(300);
    endtask

    function automatic int find_row(int first, int last, int stripe, int frame, int row);
        for (int i = first; i < last; i++) begin
            if (int'(packet_header[i][63:61]) == stripe && int'(packet_header[i][60:45]) == frame
                    && int'(packet_header[i][44:33]) == row && !packet_header[i][24]) begin
                return i;
            end
        end
        return -1;
    endfunction

    // flags, length and payload, all but the frame number
    function automatic string coding_difference(int got, int wanted);
        logic [63:0] header;
        string payload;
        header = packet_header[got];
        payload = "";
        if (header[32:27] != packet_header[wanted][32:27]) begin
            payload = "payload of another length";
        end else begin
            for (int w = 1; w <= int'(header[32:27]) && payload == ""; w++) begin
                if (stream_words[packet_start[got] + w] != stream_words[packet_start[wanted] + w]) begin
                    payload = $sformatf("payload word %0d is %016h, from a fresh epoch %016h", w - 1,
                                        stream_words[packet_start[got] + w], stream_words[packet_start[wanted] + w]);
                end
            end
        end
        if (header[32:24] != packet_header[wanted][32:24]) begin
            return $sformatf("got %s, from a fresh epoch %s, %s", describe(header), describe(packet_header[wanted]),
                             payload == "" ? "with the same payload" : payload);
        end
        return payload;
    endfunction

    // each stripe's first packet after the reset starts an epoch, whichever frame it belongs to, and
    // the whole frame is coded as the same image is from a fresh epoch
    task automatic check_segment(int first, int last, string label);
        for (int stripe = 0; stripe < 8; stripe++) begin
            int found;
            logic [63:0] header;

            found = -1;
            for (int i = first; i < last && found < 0; i++) begin
                if (int'(packet_header[i][63:61]) == stripe) begin
                    found = i;
                end
            end
            check(found >= 0, $sformatf("%s: stripe %0d sent no packet after the reset", label, stripe));
            if (found < 0) begin
                continue;
            end
            header = packet_header[found];
            note($sformatf("%s: first packet %s", label, describe(header)));
            check(header[25], $sformatf("%s: stripe %0d's first row after the reset has no epoch flag: %s", label,
                                        stripe, describe(header)));
            if (stripe % 2 == 0) begin
                check(header[60:45] == 16'd0 && header[44:33] == 12'd0 && header[24],
                      $sformatf("stimulus, %s: stripe %0d's first packet is not the dropped row 0 of frame 0: %s",
                                label, stripe, describe(header)));
            end else begin
                check(int'(header[60:45]) == WHOLE_FRAME,
                      $sformatf("stimulus, %s: stripe %0d's first packet is not in frame %0d: %s", label, stripe,
                                WHOLE_FRAME, describe(header)));
            end

            for (int row = 0; row < 2; row++) begin
                int got;
                string difference;
                got = find_row(first, last, stripe, WHOLE_FRAME, row);
                check(got >= 0, $sformatf("%s: stripe %0d sent no packet for frame %0d row %0d", label, stripe,
                                          WHOLE_FRAME, row));
                if (got < 0 || reference[stripe][row] < 0) begin
                    continue;
                end
                difference = coding_difference(got, reference[stripe][row]);
                check(difference == "", $sformatf("%s: stripe %0d frame %0d row %0d not coded as from a fresh epoch: %s",
                                                  label, stripe, WHOLE_FRAME, row, difference));
            end
        end
    endtask

    // the frame after the whole one has no cause for an epoch
    task automatic check_next_frame(int first, int last, string label);
        check(last - first == 16, $sformatf("%s, next frame: %0d packets, not 16", label, last - first));
        for (int i = first; i < last; i++) begin
            check(!packet_header[i][25] && !packet_header[i][24],
                  $sformatf("%s, next frame: epoch flag or drop without a cause: %s", label, describe(packet_header[i])));
        end
    endtask

    initial begin
        int first [3];
        int last [3];
        int next [3];
        int reference_first;

        start_watchdog(40000.0);
        start_up(REG_PHASE);
        write_control(9'h0FF);

        // first frame after power-up cut after beat 0 by a row start
        first[0] = packet_header.size();
        cut_then_whole_frame(1'b0);
        last[0] = packet_header.size();
        smooth_frames(1);
        next[0] = packet_header.size();
        smooth_frames(1);

        // the reference image coded from a fresh epoch, with STATS_RESET 1
        write_control(9'h1FF);
        reference_first = packet_header.size();
        send_frame(WHOLE_IMAGE, 2);
        pix_idle(20);
        wait_stream_idle(300);
        write_control(9'h0FF);
        for (int stripe = 0; stripe < 8; stripe++) begin
            for (int row = 0; row < 2; row++) begin
                reference[stripe][row] = -1;
                for (int i = reference_first; i < packet_header.size(); i++) begin
                    if (int'(packet_header[i][63:61]) == stripe && int'(packet_header[i][44:33]) == row) begin
                        reference[stripe][row] = i;
                    end
                end
                check(reference[stripe][row] >= 0,
                      $sformatf("stimulus: no packet of stripe %0d row %0d of the reference frame", stripe, row));
                if (reference[stripe][row] >= 0) begin
                    check(packet_header[reference[stripe][row]][25] == (row == 0)
                          && !packet_header[reference[stripe][row]][24],
                          $sformatf("stimulus: reference packet %s", describe(packet_header[reference[stripe][row]])));
                end
            end
        end

        // statistics trained, then a pixel-domain reset and the same cut
        smooth_frames(2);
        pixel_reset(20);
        forget_partial_packets();
        repeat (200) @(posedge clk_pix);
        first[1] = packet_header.size();
        cut_then_whole_frame(1'b0);
        last[1] = packet_header.size();
        smooth_frames(1);
        next[1] = packet_header.size();

        // the cut made by a second frame start, whose beat is beat 0 of the whole frame
        smooth_frames(2);
        pixel_reset(20);
        forget_partial_packets();
        repeat (200) @(posedge clk_pix);
        first[2] = packet_header.size();
        cut_then_whole_frame(1'b1);
        last[2] = packet_header.size();
        smooth_frames(1);
        next[2] = packet_header.size();

        check_segment(first[0], last[0], "power-up, frame cut by a row start");
        check_segment(first[1], last[1], "pixel reset, frame cut by a row start");
        check_segment(first[2], last[2], "pixel reset, frame cut by a frame start");
        check_next_frame(last[0], next[0], "power-up, frame cut by a row start");
        check_next_frame(last[1], next[1], "pixel reset, frame cut by a row start");
        check_next_frame(last[2], next[2], "pixel reset, frame cut by a frame start");
        finish_bench();
    end

endmodule
