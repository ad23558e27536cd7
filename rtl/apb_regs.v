// APB slave

module apb_regs (
    input             pclk,
    input             reset_n,
    input             presetn,

    input             apb_sel,
    input             apb_enable,
    input             apb_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0] apb_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0] apb_wdata,
    output     [31:0] apb_rdata,
    output            apb_ready,
    output            apb_slverr,

    input             core_reset_n,
    output reg        request,
    output reg [9:0]  request_address,
    output reg [31:0] request_data,
    output reg        request_write,
    input             acknowledge,
    input      [31:0] response_data,
    input             response_error
);

    reg         open;
    reg         answered;
    reg         aborted;
    reg  [31:0] read_data;
    reg         read_error;
    reg         core_was_up;

    wire        acknowledge_seen;
    wire        core_up;

    sync_2ff u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // Core reset status, low at once and high on the second edge after release
    reset_sync u_core_reset_sync (
        .clk         (pclk),
        .reset_in_n  (core_reset_n),
        .reset_out_n (core_up)
    );

    // The status falls between edges, so it is sampled directly only by the
    // request and the answered flag, one flop each. Every other decision
    // takes it one edge later, from this register.
    always @(posedge pclk) begin
        core_was_up <= core_up;
    end

    // An access is open from the edge that samples its setup phase
    wire ready   = answered | aborted;
    wire start   = apb_sel & !ready & !open;
    wire waiting = (start | (open & !request & !ready)) & !acknowledge_seen;
    wire stop    = open & !core_was_up & !ready;
    wire launch  = waiting & core_up & !stop;
    wire taken   = open & request & acknowledge_seen & !ready;
    wire finish  = ready & apb_sel & apb_enable;

    // End with the core's answer, or with an error once a core reset is seen
    always @(posedge pclk) begin
        if (!reset_n) begin
            open     <= 1'b0;
            request  <= 1'b0;
            answered <= 1'b0;
            aborted  <= 1'b0;
        end else begin
            open     <= start | (open & !ready);
            request  <= launch | (request & !ready & !taken);
            answered <= (taken & core_up & core_was_up) | (answered & !finish);
            aborted  <= stop | (aborted & !finish);
        end
    end

    // Load the crossing while an access waits to launch; it has no reset
    always @(posedge pclk) begin
        if (waiting) begin
            request_address <= apb_addr[11:2];
            request_data    <= apb_wdata;
            request_write   <= apb_write;
        end
    end

    // Take the core's response while its acknowledge is seen
    always @(posedge pclk) begin
        if (!reset_n) begin
            read_data  <= 32'd0;
            read_error <= 1'b0;
        end else if (taken) begin
            read_data  <= response_data;
            read_error <= response_error;
        end
    end

    // Hold ready low by the reset pin itself, before any clock edge
    assign apb_ready  = ready & presetn;
    assign apb_slverr = aborted | (answered & read_error);
    assign apb_rdata  = read_data & {32{answered}};

endmodule
