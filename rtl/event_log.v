// Fence event log

module event_log (
    input         clk,
    input         rst_n,

    input  [31:0] event_valid,
    input  [63:0] link_state,
    input  [20:0] cycle_count,

    input         read_request,
    input  [5:0]  read_index,
    output        read_done,
    output [27:0] read_data,

    output [5:0]  write_index,
    output        wrapped
);

    reg  [127:0] pending;
    reg  [5:0]   next_entry;
    reg          full_once;
    reg          read_issued;
    reg          read_returned;

    // Memory port registers
    reg          ram_enable;
    reg          ram_write;
    reg  [5:0]   ram_address;
    reg  [27:0]  ram_write_data;

    // Expand new events to one bit per link and kind
    wire [127:0] arriving;

    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : g_link
            wire [1:0] kind = link_state[2*p+1:2*p];

            assign arriving[4*p]   = event_valid[p] & (kind == 2'd0);
            assign arriving[4*p+1] = event_valid[p] & (kind == 2'd1);
            assign arriving[4*p+2] = event_valid[p] & (kind == 2'd2);
            assign arriving[4*p+3] = event_valid[p] & (kind == 2'd3);
        end
    endgenerate

    // Pick the lowest link, then the lowest kind
    wire [127:0] candidates = pending | arriving;
    wire [127:0] lowest     = candidates & (~candidates + 128'd1);
    wire         any        = |candidates;
    wire         write_now  = any & !read_request;
    reg  [6:0]   pick;

    integer i;
    always @(*) begin
        pick = 7'd0;
        for (i = 0; i < 128; i = i + 1) begin
            pick = pick | ({7{lowest[i]}} & i[6:0]);
        end
    end

    // Keep events until written; an APB read takes the memory first
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 128'd0;
        end else if (write_now) begin
            pending <= candidates & ~lowest;
        end else begin
            pending <= candidates;
        end
    end

    // Advance the write index around the log
    always @(posedge clk) begin
        if (!rst_n) begin
            next_entry <= 6'd0;
            full_once  <= 1'b0;
        end else if (write_now) begin
            next_entry <= next_entry + 6'd1;
            full_once  <= full_once | (next_entry == 6'd63);
        end
    end

    // Drive the memory
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= read_request | any;
            ram_write  <= !read_request;
        end
    end

    always @(posedge clk) begin
        ram_address    <= read_request ? read_index : next_entry;
        ram_write_data <= {cycle_count, pick[1:0], pick[6:2]};
    end

    // Return read data two cycles after the request
    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued   <= 1'b0;
            read_returned <= 1'b0;
        end else begin
            read_issued   <= read_request;
            read_returned <= read_issued;
        end
    end

    ram_1p_64x28 u_log_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (read_data)
    );

    assign read_done   = read_returned;
    assign write_index = next_entry;
    assign wrapped     = full_once;

endmodule
