// Four-state check of the control outputs
`timescale 1ns / 1ps

module four_state_tb;

    localparam real CLK_NS  = 1.176;
    localparam real PCLK_NS = 10.0;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         scan_en = 1'b0;
    logic [18:0]  scan_in = '0;
    logic [3:0]   ing_valid = '0;
    logic [63:0]  ing_data [4];
    logic [3:0]   crd_ready = '1;
    logic [3:0]   sch_req_valid = '0;
    logic [5:0]   sch_req_voq [4];
    logic [31:0]  link_up = '1;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic         apb_write = 1'b0;
    logic [11:0]  apb_addr = '0;
    logic [31:0]  apb_wdata = '0;

    wire  [18:0]  scan_out;
    wire  [3:0]   ing_ready;
    wire  [3:0]   crd_valid;
    wire  [15:0]  crd_data [4];
    wire  [3:0]   sch_rsp_valid;
    wire  [33:0]  sch_rsp_data [4];
    wire  [31:0]  apb_rdata;
    wire          apb_ready;
    wire          apb_slverr;

    always #(CLK_NS / 2) clk = !clk;
    always #(PCLK_NS / 2) pclk = !pclk;

    initial begin
        for (int n = 0; n < 4; n++) begin
            ing_data[n] = '0;
            sch_req_voq[n] = '0;
        end
    end

    lfu_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ing0_valid     (ing_valid[0]),
        .ing0_data      (ing_data[0]),
        .ing0_ready     (ing_ready[0]),
        .ing1_valid     (ing_valid[1]),
        .ing1_data      (ing_data[1]),
        .ing1_ready     (ing_ready[1]),
        .ing2_valid     (ing_valid[2]),
        .ing2_data      (ing_data[2]),
        .ing2_ready     (ing_ready[2]),
        .ing3_valid     (ing_valid[3]),
        .ing3_data      (ing_data[3]),
        .ing3_ready     (ing_ready[3]),
        .crd0_valid     (crd_valid[0]),
        .crd0_data      (crd_data[0]),
        .crd0_ready     (crd_ready[0]),
        .crd1_valid     (crd_valid[1]),
        .crd1_data      (crd_data[1]),
        .crd1_ready     (crd_ready[1]),
        .crd2_valid     (crd_valid[2]),
        .crd2_data      (crd_data[2]),
        .crd2_ready     (crd_ready[2]),
        .crd3_valid     (crd_valid[3]),
        .crd3_data      (crd_data[3]),
        .crd3_ready     (crd_ready[3]),
        .sch0_req_valid (sch_req_valid[0]),
        .sch0_req_voq   (sch_req_voq[0]),
        .sch0_rsp_valid (sch_rsp_valid[0]),
        .sch0_rsp_data  (sch_rsp_data[0]),
        .sch1_req_valid (sch_req_valid[1]),
        .sch1_req_voq   (sch_req_voq[1]),
        .sch1_rsp_valid (sch_rsp_valid[1]),
        .sch1_rsp_data  (sch_rsp_data[1]),
        .sch2_req_valid (sch_req_valid[2]),
        .sch2_req_voq   (sch_req_voq[2]),
        .sch2_rsp_valid (sch_rsp_valid[2]),
        .sch2_rsp_data  (sch_rsp_data[2]),
        .sch3_req_valid (sch_req_valid[3]),
        .sch3_req_voq   (sch_req_voq[3]),
        .sch3_rsp_valid (sch_rsp_valid[3]),
        .sch3_rsp_data  (sch_rsp_data[3]),
        .link_up        (link_up),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_addr       (apb_addr),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr)
    );

    // Watch the control outputs once both resets have acted
    bit     watching = 1'b0;
    int     unknown_core = 0;
    int     unknown_apb = 0;
    int     unknown_data = 0;

    always @(negedge clk) begin
        if (watching && $isunknown({ing_ready, crd_valid, sch_rsp_valid})) begin
            if (unknown_core < 5) begin
                $display("%t: unknown core control output: ing_ready %b crd_valid %b sch_rsp_valid %b",
                         $realtime, ing_ready, crd_valid, sch_rsp_valid);
            end
            unknown_core++;
        end
        for (int n = 0; n < 4; n++) begin
            if (watching && ((crd_valid[n] === 1'b1 && $isunknown(crd_data[n]))
                             || (sch_rsp_valid[n] === 1'b1 && $isunknown(sch_rsp_data[n][33:32])))) begin
                unknown_data++;
            end
        end
    end

    // Count the traffic, so that a quiet run is not taken for a pass
    int accepted = 0;
    int responses = 0;
    int credits = 0;
    int accesses = 0;

    always @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            accepted += int'(ing_valid[n] === 1'b1 && ing_ready[n] === 1'b1);
            responses += int'(sch_rsp_valid[n] === 1'b1);
            credits += int'(crd_valid[n] === 1'b1 && crd_ready[n] === 1'b1);
        end
    end

    always @(negedge pclk) begin
        if (watching && $isunknown({apb_ready, apb_slverr})) begin
            if (unknown_apb < 5) begin
                $display("%t: unknown APB control output: apb_ready %b apb_slverr %b",
                         $realtime, apb_ready, apb_slverr);
            end
            unknown_apb++;
        end
    end

    // Drive one APB access and wait for its end
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        apb_sel <= 1'b1;
        apb_write <= write;
        apb_addr <= address;
        apb_wdata <= data;
        @(posedge pclk);
        apb_enable <= 1'b1;
        for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
            @(posedge pclk);
            if (apb_ready === 1'b1) begin
                accesses++;
                $display("four-state: APB %s 0x%h after %0d cycles, slverr %b, rdata 0x%h",
                         write ? "write" : "read", address, wait_cycles + 1, apb_slverr, apb_rdata);
                if (!write && $isunknown(apb_rdata)) begin
                    unknown_data++;
                end
                break;
            end
            if (wait_cycles == 63) begin
                $display("four-state: APB %s 0x%h not answered", write ? "write" : "read", address);
            end
        end
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        apb_write <= 1'b0;
    endtask

    // Send packets to every port, each with a known descriptor
    task automatic enqueue(input int count);
        for (int k = 0; k < count; k++) begin
            @(posedge clk);
            for (int n = 0; n < 4; n++) begin
                ing_valid[n] <= 1'b1;
                ing_data[n] <= {13'd0, 8'(k * 37 + n), 3'(k), 1'(k >> 3), 7'(k % 5 + 1), 32'(k + 1000 * n)};
            end
        end
        @(posedge clk);
        ing_valid <= '0;
    endtask

    // Request the VOQs of every plane of the destinations just used
    task automatic request(input int count);
        for (int k = 0; k < count; k++) begin
            @(posedge clk);
            for (int n = 0; n < 4; n++) begin
                sch_req_valid[n] <= 1'b1;
                sch_req_voq[n] <= 6'(k);
            end
        end
        @(posedge clk);
        sch_req_valid <= '0;
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("four-state: resets low, every input known");
        #40;
        watching = 1'b1;
        #20;
        rst_n = 1'b1;
        presetn = 1'b1;
        $display("four-state: resets released at %t", $realtime);
        repeat (40) @(posedge clk);

        $display("four-state: idle APB reads");
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b0, 12'h800, '0);

        $display("four-state: traffic on every port");
        enqueue(32);
        request(64);
        repeat (20) @(posedge clk);

        $display("four-state: link 1 drops and returns");
        link_up[1] = 1'b0;
        enqueue(8);
        repeat (200) @(posedge clk);
        link_up[1] = 1'b1;
        apb_access(1'b1, 12'h004, 32'd1024);
        apb_access(1'b0, 12'h014, '0);
        apb_access(1'b0, 12'h100, '0);
        repeat (1200) @(posedge clk);
        request(64);
        repeat (40) @(posedge clk);

        $display("four-state: core reset alone");
        rst_n = 1'b0;
        apb_access(1'b0, 12'h000, '0);
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);
        apb_access(1'b0, 12'h808, '0);
        enqueue(8);
        request(16);
        repeat (40) @(posedge clk);

        $display("four-state: %0d descriptors accepted, %0d responses, %0d credit words, %0d APB accesses",
                 accepted, responses, credits, accesses);
        if (unknown_data > 0) begin
            $display("four-state: note: %0d cycles of unknown data under a valid", unknown_data);
        end
        if (unknown_core > 0 || unknown_apb > 0) begin
            $error("FOUR-STATE FAIL: %0d core and %0d APB cycles with an unknown control output",
                   unknown_core, unknown_apb);
        end else if (accepted == 0 || responses == 0 || credits == 0 || accesses == 0) begin
            $error("FOUR-STATE FAIL: the traffic did not run");
        end else begin
            $display("FOUR-STATE PASS");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #100000;
        $error("FOUR-STATE FAIL: watchdog");
        $finish;
    end

endmodule
