`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int REG_CHAIN = 7;
    localparam int BURST = 128;
    localparam int TAIL = 16;
    localparam int DEPTH = 65536;
    localparam int REPORT_LIMIT = 8;

    // ports
    logic         clk_pix;
    logic         clk_reg;
    logic         rst_pix_n = 1'b1;
    logic         rst_reg_n = 1'b1;
    logic         pix_valid = 1'b0;
    logic         pix_frame_start = 1'b0;
    logic         pix_row_start = 1'b0;
    logic [63:0]  pix_data = '0;
    logic         axis_tvalid;
    logic         axis_tlast;
    logic [127:0] axis_tdata;
    logic [15:0]  axis_tkeep;
    logic [2:0]   axis_tid;
    logic         axis_tready = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    snipefly_enc dut (.*);

    // shift clocks at 100 MHz, clk_reg 2.5 ns behind clk_pix. Each is driven low
    // at time 0, so that the cells see a 0 before the first rising edge.
    initial begin
        clk_pix = 1'b0;
        forever begin
            #5 clk_pix = 1'b1;
            #5 clk_pix = 1'b0;
        end
    end

    initial begin
        clk_reg = 1'b0;
        #2.5;
        forever begin
            #5 clk_reg = 1'b1;
            #5 clk_reg = 1'b0;
        end
    end

    // chain lengths and polarities from the netlist trace
    int  length [CHAINS];
    bit  invert [CHAINS];
    int  cycles = 0;

    initial begin
        int value;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN FLUSH FAIL: no +length%0d", chain);
                $finish;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $display("SCAN FLUSH FAIL: no +invert%0d", chain);
                $finish;
            end
            invert[chain] = value[0];
            if (length[chain] < 1 || length[chain] + BURST + TAIL > DEPTH) begin
                $display("SCAN FLUSH FAIL: chain %0d length %0d out of range", chain, length[chain]);
                $finish;
            end
            if (length[chain] + BURST + TAIL > cycles) begin
                cycles = length[chain] + BURST + TAIL;
            end
        end
        $display("SCAN FLUSH shifting %0d cycles, %0d random bits per chain, then zeros", cycles, BURST);
    end

    // stimulus and check, per chain on its own clock
    bit  driven [CHAINS][DEPTH];
    int  edges [CHAINS];
    int  compared [CHAINS];
    int  mismatched [CHAINS];
    int  unknown [CHAINS];
    bit  done [CHAINS];
    int  reported = 0;

    task automatic step(int chain);
        logic expected;
        logic observed;

        // after rising edge n the chain's last flop holds the bit taken at edge n - length + 1
        if (edges[chain] >= length[chain]) begin
            expected = driven[chain][edges[chain] - length[chain] + 1] ^ invert[chain];
            observed = scan_out[chain];
            compared[chain]++;
            if (observed !== expected) begin
                mismatched[chain]++;
                if (observed !== 1'b0 && observed !== 1'b1) begin
                    unknown[chain]++;
                end
                if (reported < REPORT_LIMIT) begin
                    $display("SCAN FLUSH MISMATCH chain %0d after edge %0d: scan_out %b, expected %b (bit %0d)",
                             chain, edges[chain], observed, expected, edges[chain] - length[chain] + 1);
                    reported++;
                end
            end
        end

        if (edges[chain] >= cycles) begin
            done[chain] = 1'b1;
        end else begin
            driven[chain][edges[chain] + 1] = edges[chain] < BURST ? 1'($urandom) : 1'b0;
            scan_in[chain] = driven[chain][edges[chain] + 1];
        end
    endtask

    always @(negedge clk_pix) begin
        if (cycles > 0) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (chain != REG_CHAIN && !done[chain]) begin
                    step(chain);
                end
            end
        end
    end

    always @(negedge clk_reg) begin
        if (cycles > 0 && !done[REG_CHAIN]) begin
            step(REG_CHAIN);
        end
    end

    always @(posedge clk_pix) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain != REG_CHAIN) begin
                edges[chain]++;
            end
        end
    end

    always @(posedge clk_reg) begin
        edges[REG_CHAIN]++;
    end

    // verdict
    initial begin
        bit failed;
        string polarity;
        wait (cycles > 0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            wait (done[chain]);
        end
        failed = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            polarity = invert[chain] ? "inverted" : "not inverted";
            $display("SCAN FLUSH chain %0d length %0d %s: %0d bits compared, %0d mismatched, %0d unknown",
                     chain, length[chain], polarity, compared[chain], mismatched[chain], unknown[chain]);
            if (mismatched[chain] != 0 || compared[chain] < BURST) begin
                failed = 1'b1;
            end
        end
        if (failed) begin
            $display("SCAN FLUSH FAIL: a chain did not return its pattern");
        end else begin
            $display("SCAN FLUSH PASS: %0d chains returned their patterns", CHAINS);
        end
        $finish;
    end

endmodule
