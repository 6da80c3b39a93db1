`timescale 1ns / 1ps

module xcheck_tb;

    localparam int RESET_CYCLES_REG = 6;
    localparam int RESET_HOLD_CYCLES = 4;
    localparam int SETTLE_CYCLES = 8;
    localparam int IDLE_CYCLES_REG = 100;
    localparam int ROWS = 4;
    localparam int PACKETS = 8 * ROWS;
    localparam int DRAIN_LIMIT = 6000;
    localparam int TAIL_CYCLES = 200;
    localparam int ACK_LIMIT = 64;
    localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;

    // ports
    logic         clk_pix = 1'b0;
    logic         rst_pix_n = 1'b1;
    logic         pix_valid = 1'b0;
    logic         pix_frame_start = 1'b0;
    logic         pix_row_start = 1'b0;
    logic [63:0]  pix_data = '0;
    logic         axis_tvalid;
    logic         axis_tlast;
    logic [127:0] axis_tdata;
    logic [15:0]  axis_tkeep;
    logic [2:0]   axis_tid;
    logic         axis_tready = 1'b1;
    logic         clk_reg = 1'b0;
    logic         rst_reg_n = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    snipefly_enc dut (.*);

    // clocks, asynchronous to each other
    always begin
        #0.555 clk_pix = 1'b1;
        #0.556 clk_pix = 1'b0;
    end

    initial begin
        #3.3;
        forever begin
            #5 clk_reg = 1'b1;
            #5 clk_reg = 1'b0;
        end
    end

    // check state
    localparam int PHASE_OFF = 0;
    localparam int PHASE_RESET = 1;
    localparam int PHASE_RUN = 2;

    int     phase_pix = PHASE_OFF;
    int     phase_reg = PHASE_OFF;
    bit     failed = 1'b0;
    string  first_failure = "";
    int     checked_pix = 0;
    int     checked_reg = 0;
    int     idle_unknown_rdata = 0;
    int     idle_unknown_tdata = 0;
    int     beats = 0;
    int     packets = 0;
    bit     stimulus = 1'b0;

    function automatic bit unknown(logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    function automatic string phase_name(int phase);
        return phase == PHASE_RESET ? "in reset" : (stimulus ? "under stimulus" : "idle after reset");
    endfunction

    task automatic fail(string text);
        if (!failed) begin
            failed = 1'b1;
            first_failure = text;
            $display("XCHECK FIRST FAILURE: %s", text);
        end
    endtask

    task automatic judge(string name, logic [127:0] value, int width, int phase);
        if (unknown(value & ((128'd1 << width) - 128'd1))) begin
            fail($sformatf("%s = %0h at %0.3f ns (%s)", name, value & ((128'd1 << width) - 128'd1), $realtime, phase_name(phase)));
        end
    endtask

    // pixel-clock outputs, sampled mid-cycle
    always @(negedge clk_pix) begin
        if (phase_pix != PHASE_OFF) begin
            checked_pix++;
            judge("axis_tvalid", axis_tvalid, 1, phase_pix);
            judge("axis_tlast", axis_tlast, 1, phase_pix);
            judge("axis_tkeep", axis_tkeep, 16, phase_pix);
            judge("axis_tid", axis_tid, 3, phase_pix);
            judge("scan_out", scan_out, 8, phase_pix);
            if (axis_tvalid === 1'b1) begin
                judge("axis_tdata (axis_tvalid high)", axis_tdata, 128, phase_pix);
            end else if (unknown(axis_tdata)) begin
                idle_unknown_tdata++;
            end
            if (phase_pix == PHASE_RESET && axis_tvalid !== 1'b0) begin
                fail($sformatf("axis_tvalid = %b at %0.3f ns (in reset, must be 0)", axis_tvalid, $realtime));
            end
        end
    end

    always @(posedge clk_pix) begin
        if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
            beats++;
            if (axis_tlast === 1'b1) begin
                packets++;
            end
        end
    end

    // register-clock outputs, sampled mid-cycle
    always @(negedge clk_reg) begin
        if (phase_reg != PHASE_OFF) begin
            checked_reg++;
            judge("reg_ack", reg_ack, 1, phase_reg);
            judge("scan_out", scan_out, 8, phase_reg);
            if (reg_ack === 1'b1) begin
                judge("reg_rdata (reg_ack high)", reg_rdata, 32, phase_reg);
            end else if (unknown(reg_rdata)) begin
                idle_unknown_rdata++;
            end
            if (phase_reg == PHASE_RESET && reg_ack !== 1'b0) begin
                fail($sformatf("reg_ack = %b at %0.3f ns (in reset, must be 0)", reg_ack, $realtime));
            end
        end
    end

    // register access, driven mid-cycle
    task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
        int waited;

        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack within %0d clk_reg cycles at %0.3f ns", ACK_LIMIT, $realtime));
        end
        read_data = reg_rdata;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
    endtask

    // ramp frame, one beat per cycle
    task automatic send_frame();
        for (int row = 0; row < ROWS; row++) begin
            for (int beat = 0; beat < 256; beat++) begin
                @(negedge clk_pix);
                pix_valid = 1'b1;
                pix_frame_start = row == 0 && beat == 0;
                pix_row_start = beat == 0;
                for (int lane = 0; lane < 4; lane++) begin
                    pix_data[16 * lane +: 16] = 16'(1000 * (2 * lane + beat % 2) + 64 * row + 3 * (beat / 2));
                end
            end
        end
        @(negedge clk_pix);
        pix_valid = 1'b0;
        pix_frame_start = 1'b0;
        pix_row_start = 1'b0;
        pix_data = '0;
    endtask

    // sink readiness, toggled by a 16-bit LFSR during the stimulus
    logic [15:0] lfsr = 16'hACE1;

    always @(negedge clk_pix) begin
        if (stimulus) begin
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            axis_tready = lfsr[0] | lfsr[1];
        end else begin
            axis_tready = 1'b1;
        end
    end

    // resets, settling and windows
    initial begin
        logic [31:0] control_read;
        logic [31:0] control_back;
        int          drained;

        #1;
        rst_pix_n = 1'b0;
        rst_reg_n = 1'b0;

        fork
            begin
                repeat (RESET_HOLD_CYCLES) @(posedge clk_pix);
                phase_pix = PHASE_RESET;
            end
            begin
                repeat (RESET_HOLD_CYCLES) @(posedge clk_reg);
                phase_reg = PHASE_RESET;
            end
        join
        repeat (RESET_CYCLES_REG) @(posedge clk_reg);
        #0.3;
        rst_pix_n = 1'b1;
        rst_reg_n = 1'b1;
        $display("XCHECK resets released at %0.3f ns", $realtime);

        phase_pix = PHASE_OFF;
        phase_reg = PHASE_OFF;
        fork
            begin
                repeat (SETTLE_CYCLES) @(posedge clk_pix);
                phase_pix = PHASE_RUN;
            end
            begin
                repeat (SETTLE_CYCLES) @(posedge clk_reg);
                phase_reg = PHASE_RUN;
            end
        join
        $display("XCHECK checking every cycle from %0.3f ns", $realtime);

        repeat (IDLE_CYCLES_REG) @(posedge clk_reg);

        stimulus = 1'b1;
        $display("XCHECK stimulus from %0.3f ns", $realtime);
        reg_access(1'b0, CONTROL_ADDRESS, '0, control_read);
        reg_access(1'b1, CONTROL_ADDRESS, 32'h0000_01FF, control_back);
        reg_access(1'b0, CONTROL_ADDRESS, '0, control_back);
        $display("XCHECK CONTROL read %h, written 000001ff, read back %h", control_read, control_back);
        repeat (16) @(posedge clk_reg);

        send_frame();
        drained = 0;
        while (packets < PACKETS && drained < DRAIN_LIMIT) begin
            @(posedge clk_pix);
            drained++;
        end
        repeat (TAIL_CYCLES) @(posedge clk_pix);

        $display("XCHECK checked %0d clk_pix and %0d clk_reg cycles, %0d beats, %0d packets of %0d", checked_pix, checked_reg,
                 beats, packets, PACKETS);
        $display("XCHECK unknown data outside valid (reported, not judged): axis_tdata in %0d clk_pix cycles, reg_rdata in %0d clk_reg cycles",
                 idle_unknown_tdata, idle_unknown_rdata);
        if (packets != PACKETS) begin
            fail($sformatf("%0d packets of %0d left the stream, so the stimulus did not reach the output", packets, PACKETS));
        end
        if (failed) begin
            $display("XCHECK FAIL: %s", first_failure);
        end else begin
            $display("XCHECK PASS: no control output unknown after reset");
        end
        $finish;
    end

endmodule
