// Two-port 128x64 memory, each port clocked only in the cycles it is enabled

module ram_2p_128x64_gated (
    input  wire        clk,
    input  wire        test_enable,

    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,

    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    wire read_clk;
    wire write_clk;

    // The macro does nothing at an edge whose enable is low, so those edges
    // are gated off; scan shift passes every edge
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

    fakeregfile_128x64 u_macro (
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
