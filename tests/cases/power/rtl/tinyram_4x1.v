// Memory model of the small level

module tinyram_4x1 (
    input  wire clk,
    input  wire ce_in,
    output reg  rd_out
);

    always @(posedge clk)
        if (ce_in)
            rd_out <= ~rd_out;

    initial rd_out = 1'b0;

endmodule
