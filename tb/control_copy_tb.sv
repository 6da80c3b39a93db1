`include "tb/models/kit_cells.v"

module control_copy_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "tb/directed_common.svh"

    localparam realtime REG_PHASE = 1.187;
    localparam logic [8:0] CONTROL_FORMER = 9'h0AA;
    localparam logic [8:0] CONTROL_OVERWRITTEN = 9'h055;
    localparam logic [8:0] CONTROL_NEWEST = 9'h0A5;
    localparam int FRAMES = 2;

    // the interface's bounds: a write applies 6 clk_reg plus 10 clk_pix after its acknowledge, and after
    // a pixel reset the copy arrives 3 clk_reg plus 6 clk_pix after the third clk_pix edge
    localparam realtime WRITE_BOUND = 6.0 * REG_PERIOD + 10.0 * PIX_PERIOD;
    localparam realtime COPY_BOUND = 3.0 * PIX_PERIOD + 3.0 * REG_PERIOD + 6.0 * PIX_PERIOD;

    int image = 0;
    int periods_list [2] = '{2, 5};
    realtime release_list [8] = '{100.0, 270.0, 290.0, 292.0, 294.0, 296.0, 298.0, 300.0};

    function automatic string stripes_of(logic [7:0] enable);
        string text;
        text = "";
        for (int s = 0; s < 8; s++) begin
            if (enable[s]) begin
                text = {text, $sformatf(" %0d", s)};
            end
        end
        return text;
    endfunction

    function automatic string control_name(logic [7:0] enable);
        if (enable == CONTROL_FORMER[7:0]) return "the former 0x0AA";
        if (enable == CONTROL_OVERWRITTEN[7:0]) return "the overwritten 0x055";
        if (enable == CONTROL_NEWEST[7:0]) return "the newest 0x0A5";
        return "no written value";
    endfunction

    function automatic logic [7:0] stripes_since(int first);
        logic [7:0] sent;
        sent = '0;
        for (int i = first; i < packet_header.size(); i++) begin
            sent[packet_header[i][63:61]] = 1'b1;
        end
        return sent;
    endfunction

    task automatic check_frames(int first, logic [8:0] control, string label);
        int rows [8][FRAMES];
        int frames;
        int other;

        for (int s = 0; s < 8; s++) begin
            for (int f = 0; f < FRAMES; f++) begin
                rows[s][f] = 0;
            end
        end
        frames = 0;
        other = 0;
        for (int i = first; i < packet_header.size(); i++) begin
            int frame;
            frame = int'(packet_header[i][60:45]);
            if (frame < FRAMES && !packet_header[i][24]) begin
                rows[int'(packet_header[i][63:61])][frame]++;
                frames = frame + 1 > frames ? frame + 1 : frames;
            end else begin
                other++;
                note($sformatf("%s: packet %s", label, describe(packet_header[i])));
            end
        end
        check(other == 0, $sformatf("%s: %0d packets beyond frame %0d or dropped", label, other, FRAMES - 1));
        check(frames == FRAMES, $sformatf("%s: %0d frames coded after the reset, not %0d, so the first frame start was not accepted",
                                          label, frames, FRAMES));
        for (int f = 0; f < frames; f++) begin
            logic [7:0] sent;
            bit whole;
            sent = '0;
            whole = 1'b1;
            for (int s = 0; s < 8; s++) begin
                sent[s] = rows[s][f] > 0;
                whole = whole && rows[s][f] == (control[s] ? 2 : 0);
            end
            check(sent == control[7:0] && whole,
                  $sformatf("%s: frame %0d coded with stripes%s (%s), not%s of CONTROL %03h", label, f,
                            stripes_of(sent), control_name(sent), stripes_of(control[7:0]), control));
        end
    endtask

    task automatic send_frames(int count);
        repeat (count) begin
            send_frame(image, 2);
            image++;
            pix_idle(20);
        end
        wait_stream_idle(300);
    endtask

    // frame_delay counts from the acknowledge of the newest write, or from the earliest arrival of the
    // fresh copy that the interface allows when it is 0
    task automatic run_case(int periods, realtime release_delay, realtime frame_delay);
        realtime ack_former;
        realtime ack_overwritten;
        realtime ack_newest;
        realtime release_time;
        realtime frame_time;
        logic [31:0] unused;
        int first;
        string label;

        if (frame_delay > 0.0) begin
            label = $sformatf("second write %0d clk_reg later, release %0.0f ns, frame start %0.0f ns after its acknowledge",
                              periods, release_delay, frame_delay);
        end else begin
            label = $sformatf("second write %0d clk_reg later, release %0.0f ns, frame start at the copy's bound",
                              periods, release_delay);
        end

        // the former value in force
        reg_write_word(ADDRESS_CONTROL, 32'(CONTROL_FORMER), ack_former);
        repeat (200) @(posedge clk_pix);
        first = packet_header.size();
        send_frames(1);
        check(stripes_since(first) == CONTROL_FORMER[7:0],
              $sformatf("stimulus, %s: the frame before the writes is coded with stripes%s, not those of %03h", label,
                        stripes_of(stripes_since(first)), CONTROL_FORMER));

        // a write, the pixel reset 1 clk_pix after its acknowledge, and a newer write during the reset
        reg_request(1'b1, ADDRESS_CONTROL, 32'(CONTROL_OVERWRITTEN));
        reg_wait_ack(unused, ack_overwritten);
        #(PIX_PERIOD - ($realtime - ack_overwritten));
        rst_pix_n = 1'b0;
        forget_partial_packets();
        reg_idle();
        repeat (periods - 2) @(negedge clk_reg);
        reg_request(1'b1, ADDRESS_CONTROL, 32'(CONTROL_NEWEST));
        reg_wait_ack(unused, ack_newest);
        reg_idle();
        check(ack_newest - ack_overwritten > (real'(periods) - 0.5) * REG_PERIOD
              && ack_newest - ack_overwritten < (real'(periods) + 0.5) * REG_PERIOD,
              $sformatf("stimulus, %s: the writes are acknowledged %0.3f ns apart", label, ack_newest - ack_overwritten));

        #(ack_newest + release_delay - $realtime);
        rst_pix_n = 1'b1;
        release_time = $realtime;

        if (frame_delay > 0.0) begin
            #(ack_newest + frame_delay - $realtime);
        end else begin
            #(COPY_BOUND);
        end
        first = packet_header.size();
        pix_beat(smooth_beat(image, 0, 0), 1'b1, 1'b1);
        frame_time = $realtime;
        note($sformatf("%s: frame start on the pins %0.3f ns after the acknowledge of %03h, %0.3f ns after rst_pix_n rose",
                       label, frame_time - ack_newest, CONTROL_NEWEST, frame_time - release_time));
        check(frame_time - release_time >= COPY_BOUND,
              $sformatf("stimulus, %s: frame start %0.3f ns after rst_pix_n rose, before the fresh copy's bound of %0.3f ns",
                        label, frame_time - release_time, COPY_BOUND));
        check(frame_time - ack_newest >= WRITE_BOUND,
              $sformatf("stimulus, %s: frame start %0.3f ns after the acknowledge, within the write's %0.3f ns",
                        label, frame_time - ack_newest, WRITE_BOUND));
        for (int t = 1; t < ROW_BEATS; t++) begin
            pix_beat(smooth_beat(image, 0, t), 1'b0, 1'b0);
        end
        send_row(image, 1, 1'b0);
        pix_idle(20);
        image++;
        send_frames(FRAMES - 1);
        check_frames(first, CONTROL_NEWEST, label);
    endtask

    initial begin
        start_watchdog(150000.0);
        start_up(REG_PHASE);

        // the range of the release, with the last 10 ns in 2 ns steps, where the frame start falls close to
        // the arrival of the newest copy
        foreach (periods_list[p]) begin
            foreach (release_list[r]) begin
                run_case(periods_list[p], release_list[r], 361.0);
            end
        end
        foreach (periods_list[p]) begin
            run_case(periods_list[p], 100.0, 0.0);
            run_case(periods_list[p], 270.0, 0.0);
        end

        finish_bench();
    end

endmodule
