// Single-port 64x28 SRAM model

module fakeram7_64x28 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [5:0]  addr_in,
    input      [27:0] wd_in,
    output reg [27:0] rd_out
);

    reg [27:0] memory [0:63];

    // Read the old word, then write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
