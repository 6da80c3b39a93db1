`include "tb/models/kit_cells.v"

module reset_outputs_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "tb/directed_common.svh"

    localparam realtime REG_PHASE = 3.373;
    localparam realtime STOP_SPAN = 50.0;

    // left without an initial value, so it shows how the run started the model's variables
    logic [31:0] start_value;

    // samples the three outputs every 10 ps and reports the first nonzero value of each
    task automatic watch_outputs(realtime span, realtime reference, string phase);
        realtime stop;
        realtime tvalid_at;
        realtime ack_at;
        realtime rdata_at;
        logic [31:0] rdata_seen;
        logic tvalid_seen;

        stop = $realtime + span;
        tvalid_at = -1.0;
        ack_at = -1.0;
        rdata_at = -1.0;
        rdata_seen = '0;
        tvalid_seen = 1'b0;
        while ($realtime <= stop) begin
            if (axis_tvalid !== 1'b0 && tvalid_at < 0.0) begin
                tvalid_at = $realtime;
                tvalid_seen = axis_tvalid;
            end
            if (reg_ack !== 1'b0 && ack_at < 0.0) begin
                ack_at = $realtime;
            end
            if (reg_rdata !== 32'h0 && rdata_at < 0.0) begin
                rdata_at = $realtime;
                rdata_seen = reg_rdata;
            end
            #0.01;
        end
        check(tvalid_at < 0.0, $sformatf("%s: axis_tvalid is %b at %0.3f ns, %0.3f ns after the reset pins fell",
                                         phase, tvalid_seen, tvalid_at, tvalid_at - reference));
        check(ack_at < 0.0, $sformatf("%s: reg_ack is high at %0.3f ns, %0.3f ns after the reset pins fell",
                                      phase, ack_at, ack_at - reference));
        check(rdata_at < 0.0, $sformatf("%s: reg_rdata is %08h at %0.3f ns, %0.3f ns after the reset pins fell",
                                        phase, rdata_seen, rdata_at, rdata_at - reference));
    endtask

    initial begin
        realtime fall;
        realtime ack_edge;
        longint edges_before;
        logic [31:0] data;
        int waited;
        int first;

        start_watchdog(20000.0);

        // power-up: pins low, no clock yet
        check(start_value === 32'hFFFF_FFFF,
              $sformatf("power-up: variables start at %08h, not all ones, so the start value of the output flip-flops is not exercised (run with +verilator+rand+reset+1)",
                        start_value));
        power_up_resets();
        fall = $realtime;
        edges_before = clock_edges;
        #0.005;
        watch_outputs(20.0, fall, "power-up, clocks not started");
        check(clock_edges == edges_before,
              $sformatf("stimulus: %0d clock edges before the clocks were started", clock_edges - edges_before));

        fork
            start_clocks(REG_PHASE);
        join_none
        watch_outputs(REG_PHASE + 4.0 * REG_PERIOD, fall, "power-up, clocks running");
        release_register_reset();
        repeat (8) @(posedge clk_pix);
        #0.1;
        rst_pix_n = 1'b1;
        repeat (200) @(posedge clk_pix);

        // a beat stalled at the output and a read of CONTROL in its acknowledge cycle
        ready_level = 1'b0;
        send_frame(1, 2);
        waited = 0;
        while (axis_tvalid !== 1'b1 && waited < 4000) begin
            @(negedge clk_pix);
            waited++;
        end
        repeat (20) @(negedge clk_pix);
        reg_request(1'b0, ADDRESS_CONTROL, 32'h0);
        reg_wait_ack(data, ack_edge);
        #(REG_PERIOD / 3.0 - ($realtime - ack_edge));
        check(axis_tvalid === 1'b1 && axis_tready === 1'b0,
              $sformatf("stimulus: no stalled output beat when the resets fall (axis_tvalid %b)", axis_tvalid));
        check(reg_ack === 1'b1 && reg_rdata === 32'h0000_01FF,
              $sformatf("stimulus: CONTROL read not in its acknowledge cycle when the resets fall (reg_ack %b, reg_rdata %08h)",
                        reg_ack, reg_rdata));

        // both pins fall between clock edges, and both clocks stop
        stop_clocks();
        rst_pix_n = 1'b0;
        rst_reg_n = 1'b0;
        fall = $realtime;
        edges_before = clock_edges;
        note($sformatf("reset pins fall %0.3f ns after the clk_reg edge of reg_ack, clocks stopped with clk_pix %b and clk_reg %b",
                      fall - ack_edge, clk_pix, clk_reg));
        #0.005;
        watch_outputs(STOP_SPAN - 0.005, fall, "reset pins low, clocks stopped");
        check(clock_edges == edges_before,
              $sformatf("stimulus: %0d clock edges while the clocks were stopped", clock_edges - edges_before));

        resume_clocks();
        fork
            watch_outputs(10.0 * REG_PERIOD, fall, "reset pins low, clocks running");
            reg_idle();
        join

        // both domains work again after the reset
        release_register_reset();
        repeat (8) @(posedge clk_pix);
        #0.1;
        rst_pix_n = 1'b1;
        repeat (200) @(posedge clk_pix);
        reg_read_word(ADDRESS_CONTROL, data, ack_edge);
        check(data == 32'h0000_01FF, $sformatf("after the reset: CONTROL reads %08h, not 000001ff", data));
        first = packet_header.size();
        check(first == 0, $sformatf("after the reset: %0d packets were taken while axis_tready was low", first));
        ready_level = 1'b1;
        send_frame(2, 2);
        wait_stream_idle(300);
        check(packet_header.size() - first == 16,
              $sformatf("after the reset: %0d packets for a frame of 2 rows, not 16", packet_header.size() - first));
        for (int i = first; i < packet_header.size(); i++) begin
            check(packet_header[i][60:45] == 16'd0 && !packet_header[i][24],
                  $sformatf("after the reset: unexpected packet %s", describe(packet_header[i])));
        end

        finish_bench();
    end

endmodule
