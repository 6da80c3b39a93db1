`include "tb/models/kit_cells.v"

module reset_release_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "tb/directed_common.svh"

    localparam int RESETS = 24;

    // The synchronized pixel reset gates axis_tvalid, and the I/O ECO's
    // constraints give the path from its release two clk_pix cycles. That holds
    // only while the output stage's valid flip-flop reads 0 in both cycles
    // after the release, which is checked at every release.
    logic reset_before = 1'b1;
    int   quiet_left = 0;
    int   releases = 0;
    int   held = 0;
    bit   break_valid;

    always @(posedge clk_pix) begin
        if (quiet_left > 0) begin
            check(dut.u_merger.u_output.output_valid === 1'b0,
                  $sformatf("release %0d: output_valid is %b in the second cycle after the reset's release",
                            releases, dut.u_merger.u_output.output_valid));
            quiet_left--;
        end
        if (reset_before === 1'b1 && dut.reset_pix === 1'b0) begin
            releases++;
            check(dut.u_merger.u_output.output_valid === 1'b0,
                  $sformatf("release %0d: output_valid is %b in the first cycle after the reset's release",
                            releases, dut.u_merger.u_output.output_valid));
            quiet_left = 1;
        end
        reset_before = dut.reset_pix;
    end

    // bad input for the check: +break_valid sets output_valid at the third release
    always @(negedge dut.reset_pix) begin
        if (break_valid && releases == 2) begin
            force dut.u_merger.u_output.output_valid = 1'b1;
            @(posedge clk_pix);
            #0.1;
            release dut.u_merger.u_output.output_valid;
        end
    end

    initial begin
        int waited;

        break_valid = $test$plusargs("break_valid");
        start_watchdog(200000.0);
        start_up(3.373);
        check(releases == 1, $sformatf("stimulus: %0d releases after the start, not 1", releases));

        // a pixel reset at a different cycle and phase during each frame,
        // with the output stalled in every other one
        for (int i = 0; i < RESETS; i++) begin
            ready_level = i[0];
            fork
                send_frame(i + 1, 2);
                begin
                    waited = 0;
                    while (axis_tvalid !== 1'b1 && waited < 4000) begin
                        @(negedge clk_pix);
                        waited++;
                    end
                    repeat (i % 5) @(negedge clk_pix);
                    #((i % 8) * 0.13);
                    if (dut.u_merger.u_output.output_valid === 1'b1) begin
                        held++;
                    end
                    rst_pix_n = 1'b0;
                    repeat (2 + i % 3) @(posedge clk_pix);
                    #((i % 5) * 0.2);
                    rst_pix_n = 1'b1;
                end
            join
            ready_level = 1'b1;
            repeat (400) @(posedge clk_pix);
            forget_partial_packets();
        end

        check(releases == RESETS + 1, $sformatf("stimulus: %0d releases, not %0d", releases, RESETS + 1));
        check(held >= RESETS / 2,
              $sformatf("stimulus: output_valid was high when the reset fell in %0d of %0d resets", held, RESETS));
        note($sformatf("%0d releases, %0d with output_valid high when the reset fell", releases, held));
        finish_bench();
    end

endmodule
