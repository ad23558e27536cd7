// Scan shift through the top's chains
`timescale 1ns / 1ps

module scan_shift_top_tb;

    logic        clk = 1'b0;
    wire  [18:0] scan_in;
    wire  [18:0] scan_out;

    // Both clocks shift at the tester's rate, in phase
    always #5 clk = !clk;

    lfu_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .pclk           (clk),
        .presetn        (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ing0_valid     (1'b0),
        .ing0_data      (64'd0),
        .ing0_ready     (),
        .ing1_valid     (1'b0),
        .ing1_data      (64'd0),
        .ing1_ready     (),
        .ing2_valid     (1'b0),
        .ing2_data      (64'd0),
        .ing2_ready     (),
        .ing3_valid     (1'b0),
        .ing3_data      (64'd0),
        .ing3_ready     (),
        .crd0_valid     (),
        .crd0_data      (),
        .crd0_ready     (1'b1),
        .crd1_valid     (),
        .crd1_data      (),
        .crd1_ready     (1'b1),
        .crd2_valid     (),
        .crd2_data      (),
        .crd2_ready     (1'b1),
        .crd3_valid     (),
        .crd3_data      (),
        .crd3_ready     (1'b1),
        .sch0_req_valid (1'b0),
        .sch0_req_voq   (6'd0),
        .sch0_rsp_valid (),
        .sch0_rsp_data  (),
        .sch1_req_valid (1'b0),
        .sch1_req_voq   (6'd0),
        .sch1_rsp_valid (),
        .sch1_rsp_data  (),
        .sch2_req_valid (1'b0),
        .sch2_req_voq   (6'd0),
        .sch2_rsp_valid (),
        .sch2_rsp_data  (),
        .sch3_req_valid (1'b0),
        .sch3_req_voq   (6'd0),
        .sch3_rsp_valid (),
        .sch3_rsp_data  (),
        .link_up        (32'hffff_ffff),
        .apb_sel        (1'b0),
        .apb_enable     (1'b0),
        .apb_write      (1'b0),
        .apb_addr       (12'd0),
        .apb_wdata      (32'd0),
        .apb_rdata      (),
        .apb_ready      (),
        .apb_slverr     ()
    );

    scan_shift_check #(.CHAINS(19)) check (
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
