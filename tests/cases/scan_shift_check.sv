// Scan shift pattern and compare
`timescale 1ns / 1ps

module scan_shift_check #(
    parameter int CHAINS = 4
) (
    input                     clk,
    output logic [CHAINS-1:0] scan_in,
    input        [CHAINS-1:0] scan_out
);

    localparam int PATTERN = 256;

    int max_length = 4096;
    int failures = 0;
    logic [PATTERN-1:0] pattern [CHAINS];
    logic [CHAINS-1:0]  level;
    int                 length [CHAINS];

    task automatic run;
        logic [CHAINS-1:0] value;

        // Give every chain its own pattern, each starting with a one
        void'($value$plusargs("max_length=%d", max_length));
        for (int c = 0; c < CHAINS; c++) begin
            logic [31:0] state = 32'h1234_5678 + 32'(c) * 32'h9e37_79b9;
            for (int i = 0; i < PATTERN; i++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[c][i] = state[0];
            end
            pattern[c][0] = 1'b1;
            length[c] = 0;
        end
        scan_in = '0;

        // Flush with zeros, so every chain settles at its own polarity
        $display("scan-shift: flushing %0d chains for %0d cycles", CHAINS, max_length);
        repeat (max_length) begin
            @(negedge clk);
            scan_in = '0;
        end
        @(negedge clk);
        level = scan_out;
        for (int c = 0; c < CHAINS; c++) begin
            if ($isunknown(level[c])) begin
                $display("scan-shift: chain %0d: scan_out is unknown after the flush", c);
                failures++;
            end
        end

        // Send the patterns, one bit a cycle, and find each chain's length at its first change
        $display("scan-shift: shifting the patterns");
        for (int cycle = 0; cycle < max_length + PATTERN; cycle++) begin
            for (int c = 0; c < CHAINS; c++) begin
                value[c] = cycle < PATTERN ? pattern[c][cycle] : 1'b0;
            end
            scan_in = value;
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                logic expected;
                if ($isunknown(level[c])) continue;
                if (length[c] == 0 && scan_out[c] !== level[c]) begin
                    length[c] = cycle + 1;
                end
                if (length[c] > 0 && cycle - length[c] + 1 < PATTERN) begin
                    expected = pattern[c][cycle - length[c] + 1] ^ level[c];
                    if (scan_out[c] !== expected) begin
                        if (failures < 20) begin
                            $display("scan-shift: chain %0d: bit %0d of the pattern came out %b, %b expected",
                                     c, cycle - length[c] + 1, scan_out[c], expected);
                        end
                        failures++;
                        length[c] = -1;
                    end
                end
            end
        end

        // Report each chain
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] > 0) begin
                $display("scan-shift: chain %0d: %0d flops, %s", c, length[c],
                         level[c] ? "inverting" : "not inverting");
            end else if (length[c] == 0 && !$isunknown(level[c])) begin
                $display("scan-shift: chain %0d: the pattern never arrived", c);
                failures++;
            end
        end
    endtask

endmodule
