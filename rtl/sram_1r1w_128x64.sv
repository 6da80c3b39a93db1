module sram_1r1w_128x64 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic read_clk;
    logic write_clk;

    // each port is clocked only in its access cycles
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_ram (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
