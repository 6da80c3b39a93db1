// included inside a bench module after its timeunit; the bench includes tb/models/kit_cells.v at
// file scope, because scripts/directed.sh passes no model of the kit cells that the RTL instantiates

localparam realtime PIX_HIGH = 0.556;
localparam realtime PIX_LOW = 0.555;
localparam realtime PIX_PERIOD = PIX_HIGH + PIX_LOW;
localparam realtime REG_HALF = 5.0;
localparam realtime REG_PERIOD = 2.0 * REG_HALF;
localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
localparam int ROW_BEATS = 256;
localparam int ACK_LIMIT = 64;

// ports
logic         clk_pix = 1'b0;
logic         rst_pix_n = 1'b1;
logic         pix_valid = 1'b0;
logic         pix_frame_start = 1'b0;
logic         pix_row_start = 1'b0;
logic [63:0]  pix_data = '0;
logic         axis_tvalid;
logic         axis_tready = 1'b0;
logic [127:0] axis_tdata;
logic [15:0]  axis_tkeep;
logic         axis_tlast;
logic [2:0]   axis_tid;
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

// results
int checks = 0;
int failures = 0;
bit bench_done = 1'b0;
bit pix_clock_on = 1'b0;
bit reg_clock_on = 1'b0;

function automatic void check(bit ok, string text);
    checks++;
    if (!ok) begin
        failures++;
        $display("FAIL [%0.3f ns] %s", $realtime, text);
    end
endfunction

function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
endfunction

// a passing run stops the clocks and ends when its events run out, because Verilator prints a line
// of its own after $finish and the runner reads PASS on the last line (with +verilator+quiet)
task automatic finish_bench();
    bench_done = 1'b1;
    pix_clock_on = 1'b0;
    reg_clock_on = 1'b0;
    if (failures == 0 && checks > 0) begin
        $display("%0d checks passed", checks);
        $display("PASS");
    end else begin
        $display("%0d of %0d checks failed", failures, checks);
        $finish;
    end
endtask

task automatic start_watchdog(realtime limit);
    fork
        begin
            #(limit);
            if (!bench_done) begin
                check(1'b0, $sformatf("watchdog: the bench did not end within %0.0f ns", limit));
                finish_bench();
            end
        end
    join_none
endtask

// clocks, each stopped at its present level while its flag is low
longint  pix_cycle = 0;
longint  reg_cycle = 0;
longint  clock_edges = 0;

initial begin
    forever begin
        wait (pix_clock_on);
        #(PIX_LOW);
        wait (pix_clock_on);
        clk_pix = 1'b1;
        #(PIX_HIGH);
        wait (pix_clock_on);
        clk_pix = 1'b0;
    end
end

initial begin
    forever begin
        wait (reg_clock_on);
        #(REG_HALF);
        wait (reg_clock_on);
        clk_reg = 1'b1;
        #(REG_HALF);
        wait (reg_clock_on);
        clk_reg = 1'b0;
    end
end

always @(posedge clk_pix) pix_cycle++;
always @(posedge clk_reg) reg_cycle++;
always @(clk_pix or clk_reg) clock_edges++;

// the first clk_reg rising edge comes reg_phase plus half a period after the call
task automatic start_clocks(realtime reg_phase);
    pix_clock_on = 1'b1;
    #(reg_phase);
    reg_clock_on = 1'b1;
endtask

task automatic stop_clocks();
    pix_clock_on = 1'b0;
    reg_clock_on = 1'b0;
endtask

task automatic resume_clocks();
    pix_clock_on = 1'b1;
    reg_clock_on = 1'b1;
endtask

// resets
task automatic power_up_resets();
    // the kit's flip-flop model clears on a pin edge only, so the pins fall just after time 0
    #1ps;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
endtask

task automatic release_register_reset();
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b1;
endtask

task automatic release_pixel_reset();
    @(posedge clk_pix);
    #0.1;
    rst_pix_n = 1'b1;
endtask

task automatic pixel_reset(int cycles);
    @(posedge clk_pix);
    #0.1;
    rst_pix_n = 1'b0;
    repeat (cycles) @(posedge clk_pix);
    #0.1;
    rst_pix_n = 1'b1;
endtask

// resets at time 0, both released, and the fresh CONTROL copy given time to arrive
task automatic start_up(realtime reg_phase);
    power_up_resets();
    fork
        start_clocks(reg_phase);
    join_none
    #(reg_phase + 4.0 * REG_PERIOD);
    release_register_reset();
    repeat (8) @(posedge clk_pix);
    #0.1;
    rst_pix_n = 1'b1;
    repeat (200) @(posedge clk_pix);
endtask

// register port
task automatic reg_request(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
endtask

// returns 1 ps after the clk_reg rising edge at which reg_ack is high, with that edge's time
task automatic reg_wait_ack(output logic [31:0] data, output realtime edge_time);
    int waited;
    waited = 0;
    data = '0;
    edge_time = 0.0;
    forever begin
        @(posedge clk_reg);
        edge_time = $realtime;
        #1ps;
        if (reg_ack === 1'b1) begin
            data = reg_rdata;
            return;
        end
        waited++;
        if (waited > ACK_LIMIT) begin
            check(1'b0, $sformatf("no reg_ack for address %04h within %0d clk_reg cycles", reg_addr, ACK_LIMIT));
            return;
        end
    end
endtask

task automatic reg_idle();
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
endtask

task automatic reg_write_word(logic [15:0] address, logic [31:0] data, output realtime ack_time);
    logic [31:0] unused;
    reg_request(1'b1, address, data);
    reg_wait_ack(unused, ack_time);
    reg_idle();
endtask

task automatic reg_read_word(logic [15:0] address, output logic [31:0] data, output realtime ack_time);
    reg_request(1'b0, address, 32'h0);
    reg_wait_ack(data, ack_time);
    reg_idle();
endtask

// pixel input
function automatic logic [15:0] smooth_pixel(int image, int row, int column);
    return 16'(1200 + 40 * image + 3 * column / 2 + 5 * row + ((column * 7 + row * 3 + image) % 5));
endfunction

// beat t of a row: lane e carries column t/2 of stripe 2e + (t mod 2)
function automatic logic [63:0] smooth_beat(int image, int row, int beat);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
        data[16 * lane +: 16] = smooth_pixel(image, row, 128 * (2 * lane + beat % 2) + beat / 2);
    end
    return data;
endfunction

task automatic pix_beat(logic [63:0] data, bit frame_start, bit row_start);
    @(negedge clk_pix);
    pix_valid = 1'b1;
    pix_frame_start = frame_start;
    pix_row_start = row_start;
    pix_data = data;
endtask

task automatic pix_idle(int cycles);
    repeat (cycles) begin
        @(negedge clk_pix);
        pix_valid = 1'b0;
        pix_frame_start = 1'b0;
        pix_row_start = 1'b0;
        pix_data = '0;
    end
endtask

task automatic send_row(int image, int row, bit frame_start);
    for (int t = 0; t < ROW_BEATS; t++) begin
        pix_beat(smooth_beat(image, row, t), frame_start && t == 0, t == 0);
    end
endtask

task automatic send_frame(int image, int rows);
    for (int row = 0; row < rows; row++) begin
        send_row(image, row, row == 0);
    end
    pix_idle(1);
endtask

// stream capture: axis_tready is driven and the transfer taken at the falling edge of clk_pix
bit          ready_level = 1'b1;
int          idle_cycles = 0;
bit          collecting [8];
int          packet_need [8];
logic [63:0] partial [8][$];
logic [63:0] packet_header [$];
int          packet_start [$];
realtime     packet_time [$];
logic [63:0] stream_words [$];

initial begin
    for (int s = 0; s < 8; s++) begin
        collecting[s] = 1'b0;
        packet_need[s] = 0;
    end
end

function automatic string describe(logic [63:0] header);
    return $sformatf("stripe %0d frame %0d row %0d length %0d raw %0d epoch %0d dropped %0d",
                     header[63:61], header[60:45], header[44:33], header[32:27], header[26], header[25], header[24]);
endfunction

function automatic void capture_beat();
    int stripe;
    bit half;
    int count;

    stripe = int'(axis_tid);
    half = axis_tkeep == 16'h00FF;
    check(axis_tkeep == 16'hFFFF || half, $sformatf("stream: axis_tkeep %04h on stripe %0d", axis_tkeep, stripe));
    if (!collecting[stripe]) begin
        partial[stripe].delete();
        packet_need[stripe] = 1 + int'(axis_tdata[32:27]);
        collecting[stripe] = 1'b1;
    end
    partial[stripe].push_back(axis_tdata[63:0]);
    if (!half) begin
        partial[stripe].push_back(axis_tdata[127:64]);
    end
    count = partial[stripe].size();
    if (axis_tlast || count >= packet_need[stripe]) begin
        check(axis_tlast && count == packet_need[stripe],
              $sformatf("stream: stripe %0d packet of %0d words ends at word %0d, axis_tlast %0d (%s)", stripe,
                        packet_need[stripe], count, axis_tlast, describe(partial[stripe][0])));
        check(int'(partial[stripe][0][63:61]) == stripe,
              $sformatf("stream: axis_tid %0d carries %s", stripe, describe(partial[stripe][0])));
        packet_header.push_back(partial[stripe][0]);
        packet_start.push_back(stream_words.size());
        packet_time.push_back($realtime);
        foreach (partial[stripe][w]) begin
            stream_words.push_back(partial[stripe][w]);
        end
        collecting[stripe] = 1'b0;
    end
endfunction

// the beat shown now is taken at the next rising edge with the ready set here
always @(negedge clk_pix) begin
    axis_tready = ready_level;
    if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        capture_beat();
    end
    idle_cycles = (axis_tvalid === 1'b1) ? 0 : idle_cycles + 1;
end

// packets in flight when a pixel-domain reset falls are ended without axis_tlast
task automatic forget_partial_packets();
    for (int s = 0; s < 8; s++) begin
        collecting[s] = 1'b0;
        partial[s].delete();
    end
endtask

task automatic wait_stream_idle(int cycles);
    ready_level = 1'b1;
    @(negedge clk_pix);
    while (idle_cycles < cycles) begin
        @(negedge clk_pix);
    end
endtask
