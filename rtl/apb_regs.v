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

    reg         ready;
    reg         error;
    reg  [31:0] read_data;
    reg         core_was_running;

    wire        acknowledge_seen;
    wire        core_running;

    sync_2ff u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    sync_2ff u_core_reset_sync (
        .clk (pclk),
        .d   (core_reset_n),
        .q   (core_running)
    );

    // Launch once the last handshake has closed
    // The core-reset status lags a release by two edges, so a launch is not
    // refused on it. A core that stays in reset for two samples ends the
    // access with an error instead.
    wire launch  = apb_sel & !ready & !request & !acknowledge_seen;
    wire answer  = request & acknowledge_seen;
    wire abort   = request & !acknowledge_seen & !core_running & !core_was_running;
    wire finish  = ready & apb_sel & apb_enable;

    always @(posedge pclk) begin
        core_was_running <= core_running;
    end

    always @(posedge pclk) begin
        if (!reset_n) begin
            request <= 1'b0;
            ready   <= 1'b0;
            error   <= 1'b0;
        end else begin
            request <= launch | (request & !answer & !abort);
            ready   <= answer | abort | (ready & !finish);
            error   <= abort | (answer & response_error) | (error & !finish);
        end
    end

    // Load the crossing only at a launch; it has no reset
    always @(posedge pclk) begin
        if (launch) begin
            request_address <= apb_addr[11:2];
            request_data    <= apb_wdata;
            request_write   <= apb_write;
        end
    end

    // Take the core's response with the acknowledge
    always @(posedge pclk) begin
        if (!reset_n) begin
            read_data <= 32'd0;
        end else if (answer) begin
            read_data <= response_data;
        end else if (abort) begin
            read_data <= 32'd0;
        end
    end

    // Hold ready low by the reset pin itself, before any clock edge
    assign apb_ready  = ready & presetn;
    assign apb_slverr = error;
    assign apb_rdata  = read_data;

endmodule
