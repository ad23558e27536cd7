// Scan shift through the partition's chains
`timescale 1ns / 1ps

module scan_shift_port_tb;

    logic       clk = 1'b0;
    wire  [3:0] scan_in;
    wire  [3:0] scan_out;

    always #5 clk = !clk;

    lfu_port dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .sch_req_valid (1'b0),
        .sch_req_voq   (6'd0),
        .sch_rsp_valid (),
        .sch_rsp_data  (),
        .ing_valid     (1'b0),
        .ing_data      (64'd0),
        .ing_ready     (),
        .crd_deq_valid (),
        .crd_deq_tc    (),
        .crd_deq_units (),
        .crd_pg_valid  (),
        .crd_pg_tc     (),
        .crd_pg_units  (),
        .fence_freeze  (32'd0),
        .fence_live    (32'hffff_ffff),
        .fence_walked  (),
        .pcnt_valid    (),
        .pcnt_voq      ()
    );

    scan_shift_check #(.CHAINS(4)) check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        check.run();
        if (check.failures == 0) begin
            $display("SCAN-SHIFT PASS");
        end else begin
            $error("SCAN-SHIFT FAIL: %0d faults", check.failures);
        end
        $finish;
    end

endmodule
