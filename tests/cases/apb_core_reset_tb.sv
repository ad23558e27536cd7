// APB accesses across a core reset
`timescale 1ns / 1ps

module apb_core_reset_tb;

    localparam real CLK_NS  = 1.176;
    localparam real PCLK_NS = 10.0;
    localparam int  PCLK_PS = 10000;

    // Start pclk off any simple ratio of the core clock
    localparam real PCLK_START_NS = 3.719;

    localparam logic [11:0] ID_ADDRESS      = 12'h000;
    localparam logic [11:0] HOLDOFF_ADDRESS = 12'h004;
    localparam logic [31:0] HOLDOFF_RESET   = 32'd4096;
    localparam logic [31:0] HOLDOFF_WRITTEN = 32'd5000;
    localparam int          ACCESS_CYCLES   = 32;
    localparam int          PHASES          = 97;
    localparam int          WIDTHS          = 10;

    // Pulse widths in ps, from one clk edge pair up to several pclk cycles
    localparam int WIDTH_PS [WIDTHS] = '{100, 300, 866, 1500, 2500, 5000, 7500, 12000, 25000, 40000};

    // Pulses and edges for the accesses set up after a rise
    localparam int RISE_PHASES = 25;
    localparam int RISE_WIDTHS = 4;
    localparam int RISE_WIDTH_PS [RISE_WIDTHS] = '{100, 1000, 15000, 35000};
    localparam int EDGES = 5;
    localparam int FIRST_SERVED_EDGE = 3;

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

    initial begin
        #(PCLK_START_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_NS / 2);
            pclk = 1'b0;
            #(PCLK_NS / 2);
        end
    end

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

    // Follow the core reset as specified: the core leaves reset on
    // the second rising clk edge after rst_n rises
    int  core_edges = 0;
    wire core_in_reset = (core_edges < 2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_edges <= 0;
        end else if (core_edges < 2) begin
            core_edges <= core_edges + 1;
        end
    end

    // Note a fall of rst_n while an access is open
    bit  access_open = 1'b0;
    bit  fell_while_open = 1'b0;
    real fall_ns = 0.0;
    real rise_ns = 0.0;

    always @(negedge rst_n) begin
        fall_ns = $realtime;
        if (access_open) begin
            fell_while_open = 1'b1;
        end
    end

    always @(posedge rst_n) begin
        rise_ns = $realtime;
    end

    typedef struct {
        bit          ended;
        bit          error;
        logic [31:0] data;
        real         setup_ns;
        real         end_ns;
        bit          started_in_reset;
        bit          reset_while_open;
    } access_t;

    // Run one access from just after a pclk edge: setup phase at the next
    // edge, access phase until apb_ready. apb_sel stays high, so the caller
    // either starts the next access at once or drops it.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output access_t result);
        apb_sel <= 1'b1;
        apb_enable <= 1'b0;
        apb_write <= write;
        apb_addr <= address;
        apb_wdata <= data;
        @(posedge pclk);
        result.setup_ns = $realtime;
        result.started_in_reset = core_in_reset || !rst_n;
        result.ended = 1'b0;
        result.error = 1'b0;
        result.data = 'x;
        result.end_ns = 0.0;
        access_open = 1'b1;
        fell_while_open = 1'b0;
        apb_enable <= 1'b1;
        for (int cycles = 0; cycles < ACCESS_CYCLES; cycles++) begin
            @(posedge pclk);
            if (apb_ready === 1'b1) begin
                result.ended = 1'b1;
                result.error = apb_slverr;
                result.data = apb_rdata;
                result.end_ns = $realtime;
                break;
            end
        end
        access_open = 1'b0;
        result.reset_while_open = fell_while_open;
        apb_enable <= 1'b0;
    endtask

    task automatic apb_idle();
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        apb_write <= 1'b0;
    endtask

    // Reset the core long enough to make each case independent
    task automatic long_reset();
        @(posedge clk);
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        for (int cycles = 0; cycles < 40 && ing_ready !== 4'hF; cycles++) begin
            @(posedge clk);
        end
    endtask

    // Wait until an access set up at the next edge starts 4 pclk cycles or
    // more after rst_n rose
    task automatic settle_after_rise();
        @(posedge pclk);
        while ($realtime < rise_ns + 4 * PCLK_NS) begin
            @(posedge pclk);
        end
    endtask

    // Describe one access for a failure line
    function automatic string describe(input string name, input access_t access);
        if (!access.ended) begin
            return $sformatf("%s set up at %.3f ns not ended in %0d cycles", name, access.setup_ns, ACCESS_CYCLES);
        end
        return $sformatf("%s ended at %.3f ns (%.3f ns after the fall), slverr %b, rdata 0x%h", name,
                         access.end_ns, access.end_ns - fall_ns, access.error, access.data);
    endfunction

    logic [31:0] expected_id;
    bit          check_id = 1'b0;
    int          failed [1:3] = '{0, 0, 0};
    int          cases [1:3] = '{0, 0, 0};
    int          served_writes = 0;
    int          free_outcomes = 0;
    int          timeouts = 0;

    // One case: a read of ID ends at P0 with apb_sel held, the write of
    // HOLDOFF set up back to back is sampled at P1 = P0 + 10 ns, and rst_n
    // falls at P0 + fall_after_ps for width_ps. HOLDOFF is read back once
    // the write has ended and rst_n has been high for 4 pclk cycles.
    task automatic run_case(input int kind, input int offset_ps, input int fall_after_ps, input int width_ps);
        access_t id_read;
        access_t write;
        access_t holdoff_read;
        string   seen = "";
        bit      must_fail;

        long_reset();
        settle_after_rise();
        apb_access(1'b0, ID_ADDRESS, '0, id_read);

        fork
            begin
                #(fall_after_ps * 1ps);
                rst_n = 1'b0;
                #(width_ps * 1ps);
                rst_n = 1'b1;
            end
        join_none
        apb_access(1'b1, HOLDOFF_ADDRESS, HOLDOFF_WRITTEN, write);
        apb_idle();
        wait fork;

        settle_after_rise();
        apb_access(1'b0, HOLDOFF_ADDRESS, '0, holdoff_read);
        apb_idle();

        // Check the read before the reset
        if (!id_read.ended || id_read.error || (check_id && id_read.data !== expected_id)) begin
            seen = {seen, describe("ID read", id_read), "; "};
        end

        // Check the write: open at the fall, or set up in reset, so refused
        must_fail = write.reset_while_open || write.started_in_reset;
        if (!write.ended) begin
            seen = {seen, describe("write", write), "; "};
        end else if (must_fail && !write.error) begin
            seen = {seen, describe("write", write), " (expected apb_slverr); "};
        end else if (write.error && write.data !== '0) begin
            seen = {seen, describe("write", write), " (data under apb_slverr); "};
        end else if (write.started_in_reset && write.end_ns - write.setup_ns > 4 * PCLK_NS + 0.001) begin
            seen = {seen, describe("write", write), " (more than 4 cycles in reset); "};
        end
        served_writes += int'(write.ended && !write.error);
        free_outcomes += int'(!must_fail);

        // Check HOLDOFF: untouched by a refused write, written by a served one
        if (!holdoff_read.ended || holdoff_read.error) begin
            seen = {seen, describe("HOLDOFF read", holdoff_read), "; "};
        end else if (write.ended && holdoff_read.data !== (write.error ? HOLDOFF_RESET : HOLDOFF_WRITTEN)) begin
            seen = {seen, $sformatf("HOLDOFF reads %0d after a write that ended with apb_slverr %b; ",
                                    holdoff_read.data, write.error)};
        end else if (seen != "") begin
            seen = {seen, $sformatf("HOLDOFF reads %0d; ", holdoff_read.data)};
        end

        timeouts += int'(!id_read.ended) + int'(!write.ended) + int'(!holdoff_read.ended);
        cases[kind]++;
        if (seen != "") begin
            failed[kind]++;
            $display("apb-core-reset: FAIL case %0d, %s %.3f ns, width %.3f ns: %s", kind,
                     kind == 1 ? "phase after P1" : "fall before P1", offset_ps / 1000.0, width_ps / 1000.0,
                     seen.substr(0, seen.len() - 3));
        end

        // Return a slave stuck in an access to idle
        if (!id_read.ended || !write.ended || !holdoff_read.ended) begin
            presetn = 1'b0;
            repeat (3) @(posedge pclk);
            presetn = 1'b1;
        end
    endtask

    int writes_served [1:EDGES] = '{default: 0};
    int writes_refused [1:EDGES] = '{default: 0};
    int reads_served [1:EDGES] = '{default: 0};
    int reads_refused [1:EDGES] = '{default: 0};
    int rise_timeouts = 0;

    // One case 3 access: with the slave idle, rst_n pulses low for width_ps
    // and rises rise_ps after a pclk edge. The write of HOLDOFF or the read
    // of ID is set up at edge edge_count after the rise, and HOLDOFF is read
    // back once rst_n has been high for 4 pclk cycles.
    task automatic run_after_rise(input bit write, input int edge_count, input int rise_ps, input int width_ps);
        access_t access;
        access_t holdoff_read;
        string   name = write ? "write" : "ID read";
        string   seen = "";
        bit      must_serve = edge_count >= FIRST_SERVED_EDGE;
        int      lead_ps = (width_ps / PCLK_PS + 1) * PCLK_PS + rise_ps - width_ps;

        long_reset();
        settle_after_rise();

        // Pulse rst_n from a pclk edge
        #(lead_ps * 1ps);
        rst_n = 1'b0;
        #(width_ps * 1ps);
        rst_n = 1'b1;

        // Set up the access at the chosen edge
        repeat (edge_count - 1) @(posedge pclk);
        if (write) begin
            apb_access(1'b1, HOLDOFF_ADDRESS, HOLDOFF_WRITTEN, access);
        end else begin
            apb_access(1'b0, ID_ADDRESS, '0, access);
        end
        apb_idle();

        settle_after_rise();
        apb_access(1'b0, HOLDOFF_ADDRESS, '0, holdoff_read);
        apb_idle();

        // Check the access: served from edge 3 on, either outcome before
        if (!access.ended) begin
            seen = {seen, describe(name, access), "; "};
        end else if (access.error && access.data !== '0) begin
            seen = {seen, name, " ended with apb_slverr and data nonzero; "};
        end else if (access.error && must_serve) begin
            seen = {seen, name, " ended with apb_slverr (expected served); "};
        end else if (!write && !access.error && check_id && access.data !== expected_id) begin
            seen = {seen, $sformatf("ID read served with 0x%h; ", access.data)};
        end

        // Check HOLDOFF: reset by the pulse, then written by a served write alone
        if (!holdoff_read.ended || holdoff_read.error) begin
            seen = {seen, describe("HOLDOFF read", holdoff_read), "; "};
        end else if (access.ended && holdoff_read.data !== (write && !access.error ? HOLDOFF_WRITTEN : HOLDOFF_RESET)) begin
            seen = {seen, $sformatf("HOLDOFF reads %0d after the %s ended with apb_slverr %b; ",
                                    holdoff_read.data, name, access.error)};
        end

        if (access.ended && write) begin
            writes_served[edge_count] += int'(!access.error);
            writes_refused[edge_count] += int'(access.error);
        end else if (access.ended) begin
            reads_served[edge_count] += int'(!access.error);
            reads_refused[edge_count] += int'(access.error);
        end
        rise_timeouts += int'(!access.ended) + int'(!holdoff_read.ended);
        cases[3]++;
        if (seen != "") begin
            failed[3]++;
            $display("apb-core-reset: FAIL case 3, %s at edge %0d, rise %.3f ns after a pclk edge, width %.3f ns, set up %.3f ns after the rise: %s",
                     name, edge_count, rise_ps / 1000.0, width_ps / 1000.0, access.setup_ns - rise_ns,
                     seen.substr(0, seen.len() - 3));
        end

        // Return a slave stuck in an access to idle
        if (!access.ended || !holdoff_read.ended) begin
            presetn = 1'b0;
            repeat (3) @(posedge pclk);
            presetn = 1'b1;
        end
    endtask

    // The write and read back with no reset between them, so that a write
    // refused for another cause is not taken for the expected error
    bit control_failed = 1'b0;

    task automatic control();
        access_t write;
        access_t holdoff_read;

        long_reset();
        settle_after_rise();
        apb_access(1'b1, HOLDOFF_ADDRESS, HOLDOFF_WRITTEN, write);
        apb_access(1'b0, HOLDOFF_ADDRESS, '0, holdoff_read);
        apb_idle();
        control_failed = !write.ended || write.error || !holdoff_read.ended || holdoff_read.error
                         || holdoff_read.data !== HOLDOFF_WRITTEN;
        $display("apb-core-reset: control write without a reset: slverr %b, HOLDOFF read slverr %b, reads %0d%s",
                 write.error, holdoff_read.error, holdoff_read.data, control_failed ? ", FAIL" : "");
    endtask

    initial begin
        int offset_ps;

        $timeformat(-9, 3, " ns", 0);
        check_id = $value$plusargs("block_id=%h", expected_id);
        if (check_id) begin
            $display("apb-core-reset: ID expected 0x%h", expected_id);
        end else begin
            $display("apb-core-reset: no +block_id given, ID value not checked");
        end

        #40;
        presetn = 1'b1;
        rst_n = 1'b1;

        // Check that the same write is served without a reset
        control();

        // Case 1: rst_n falls while the write is open, set up behind the read
        for (int phase = 0; phase < PHASES; phase++) begin
            offset_ps = 300 + phase * 9408 / (PHASES - 1);
            for (int width = 0; width < WIDTHS; width++) begin
                run_case(1, offset_ps, 10000 + offset_ps, WIDTH_PS[width]);
            end
            $display("apb-core-reset: case 1, phase %.3f ns done at %t, %0d failed so far",
                     offset_ps / 1000.0, $realtime, failed[1]);
        end

        // Case 2: rst_n falls before the write's setup phase is sampled
        for (int phase = 0; phase < PHASES; phase++) begin
            offset_ps = 500 + phase * 9000 / (PHASES - 1);
            for (int width = 0; width < WIDTHS; width++) begin
                run_case(2, offset_ps, 10000 - offset_ps, WIDTH_PS[width]);
            end
            $display("apb-core-reset: case 2, fall %.3f ns before P1 done at %t, %0d failed so far",
                     offset_ps / 1000.0, $realtime, failed[2]);
        end

        // Case 3: the write or the ID read set up at edges 1 to 5 after the rise
        for (int phase = 0; phase < RISE_PHASES; phase++) begin
            offset_ps = 1 + phase * (PCLK_PS - 2) / (RISE_PHASES - 1);
            for (int width = 0; width < RISE_WIDTHS; width++) begin
                for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
                    run_after_rise(1'b1, edge_count, offset_ps, RISE_WIDTH_PS[width]);
                    run_after_rise(1'b0, edge_count, offset_ps, RISE_WIDTH_PS[width]);
                end
            end
            $display("apb-core-reset: case 3, rise %.3f ns after a pclk edge done at %t, %0d failed so far",
                     offset_ps / 1000.0, $realtime, failed[3]);
        end

        $display("apb-core-reset: case 1: %0d of %0d failed; case 2: %0d of %0d failed; %0d accesses timed out, %0d writes served",
                 failed[1], cases[1], failed[2], cases[2], timeouts, served_writes);
        $display("apb-core-reset: %0d writes set up after the core left reset, where either outcome may be right",
                 free_outcomes);
        $display("apb-core-reset: case 3: %0d of %0d failed; %0d accesses timed out", failed[3], cases[3], rise_timeouts);
        for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
            $display("apb-core-reset: edge %0d after the rise: writes %0d served, %0d refused; ID reads %0d served, %0d refused",
                     edge_count, writes_served[edge_count], writes_refused[edge_count],
                     reads_served[edge_count], reads_refused[edge_count]);
        end
        if (control_failed) begin
            $error("APB-CORE-RESET FAIL: the write without a reset was not served");
        end else if (failed[1] + failed[2] + failed[3] > 0) begin
            $error("APB-CORE-RESET FAIL: %0d of %0d cases", failed[1] + failed[2] + failed[3],
                   cases[1] + cases[2] + cases[3]);
        end else begin
            $display("APB-CORE-RESET PASS");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #4ms;
        $error("APB-CORE-RESET FAIL: watchdog");
        $finish;
    end

endmodule
