// Core-side register file, one traffic class

module core_regs (
    input             clk,
    input             rst_n,

    input             request,
    input      [9:0]  request_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] request_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input             request_write,
    output reg        acknowledge,
    output reg [31:0] response_data,
    output reg        response_error,

    input      [31:0] link_up_seen,
    input      [31:0] live,
    input      [31:0] freeze,
    input      [63:0] link_state,
    output reg [19:0] holdoff_cycles,

    input      [5:0]  log_write_index,
    input             log_wrapped,
    output reg        log_read_request,
    output     [5:0]  log_read_index,
    input             log_read_done,
    input      [27:0] log_read_data,

    output reg        pcount_read_request,
    output     [7:0]  pcount_read_index,
    input             pcount_read_done,
    input      [63:0] pcount_read_value
);

    localparam [31:0] BLOCK_ID = 32'h4C465512;

    localparam [1:0] STALE = 2'd0;
    localparam [1:0] IDLE  = 2'd1;
    localparam [1:0] BUSY  = 2'd2;
    localparam [1:0] CLOSE = 2'd3;

    reg  [1:0]  phase;
    reg  [1:0]  settle;
    reg         abandoned;
    reg  [31:0] count_high;
    reg  [31:0] register_value;

    wire        request_seen;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // Decode the word address
    wire        in_registers = (request_address[9:3] == 7'd0);
    wire        in_log       = (request_address[9:6] == 4'd1);
    wire        in_pcount    = (request_address[9:8] == 2'b10);
    wire        pcount_low   = in_pcount & !request_address[0];
    wire        holdoff_hit  = (request_address == 10'd1);
    wire        bad_write    = request_write & !holdoff_hit;
    wire        bad_read     = !request_write & !(in_registers | in_log | in_pcount);
    wire        refused      = bad_write | bad_read;
    wire        slow_read    = !request_write & (in_log | pcount_low);
    wire [19:0] holdoff_new  = (request_data[19:11] == 9'd0) ? 20'd2048 : request_data[19:0];

    // Select a register
    integer p;
    reg [31:0] down_mask;
    reg [31:0] holding_mask;

    always @(*) begin
        for (p = 0; p < 32; p = p + 1) begin
            down_mask[p]    = (link_state[2*p+1 -: 2] == 2'd1);
            holding_mask[p] = (link_state[2*p+1 -: 2] == 2'd2);
        end
    end

    always @(*) begin
        case (request_address[2:0])
            3'd0:    register_value = BLOCK_ID;
            3'd1:    register_value = {12'd0, holdoff_cycles};
            3'd2:    register_value = link_up_seen;
            3'd3:    register_value = live;
            3'd4:    register_value = freeze;
            3'd5:    register_value = down_mask;
            3'd6:    register_value = holding_mask;
            default: register_value = {23'd0, log_wrapped, 2'd0, log_write_index};
        endcase
    end

    wire [31:0] quick_value = in_pcount ? count_high : register_value;
    wire        slow_done   = log_read_done | pcount_read_done;
    wire [31:0] slow_value  = log_read_done ? {4'd0, log_read_data} : pcount_read_value[31:0];

    // Serve one request per handshake
    // A request launched before the APB side saw a core reset reaches the
    // synchronizer by the second cycle out of reset. The core therefore waits
    // two cycles, then until the request is low, and neither performs nor
    // acknowledges that request; the APB side ends it with an error.
    always @(posedge clk) begin
        if (!rst_n) begin
            phase               <= STALE;
            settle              <= 2'd2;
            acknowledge         <= 1'b0;
            abandoned           <= 1'b0;
            log_read_request    <= 1'b0;
            pcount_read_request <= 1'b0;
        end else begin
            log_read_request    <= 1'b0;
            pcount_read_request <= 1'b0;
            case (phase)
                STALE: begin
                    if (settle != 2'd0) begin
                        settle <= settle - 2'd1;
                    end else if (!request_seen) begin
                        phase <= IDLE;
                    end
                end
                IDLE: begin
                    if (request_seen) begin
                        acknowledge         <= !slow_read;
                        abandoned           <= 1'b0;
                        log_read_request    <= !request_write & in_log;
                        pcount_read_request <= !request_write & pcount_low;
                        phase               <= slow_read ? BUSY : CLOSE;
                    end
                end
                BUSY: begin
                    abandoned <= abandoned | !request_seen;
                    if (slow_done) begin
                        acknowledge <= !abandoned & request_seen;
                        phase       <= (!abandoned & request_seen) ? CLOSE : IDLE;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        phase       <= IDLE;
                    end
                end
            endcase
        end
    end

    // Load the response only while the acknowledge is low; it has no reset,
    // so a core reset leaves an answer that the APB side may still take
    always @(posedge clk) begin
        if (phase == IDLE) begin
            response_data  <= (refused | request_write) ? 32'd0 : quick_value;
            response_error <= refused;
        end else if (phase == BUSY) begin
            response_data  <= slow_value;
            response_error <= 1'b0;
        end
    end

    // Write the hold-off time
    always @(posedge clk) begin
        if (!rst_n) begin
            holdoff_cycles <= 20'd4096;
        end else if ((phase == IDLE) & request_seen & request_write & holdoff_hit) begin
            holdoff_cycles <= holdoff_new;
        end
    end

    // Latch the high half on a low-half read
    always @(posedge clk) begin
        if (!rst_n) begin
            count_high <= 32'd0;
        end else if ((phase == BUSY) & pcount_read_done) begin
            count_high <= pcount_read_value[63:32];
        end
    end

    assign log_read_index    = request_address[5:0];
    assign pcount_read_index = {1'b0, request_address[7:1]};

endmodule
