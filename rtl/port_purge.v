// Purge walker

module port_purge #(
    parameter NUM_TC = 2
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    rst_n,

    output reg                     walk_valid,
    output reg                     walk_continue,
    output reg  [32*NUM_TC-1:0]    walk_select,
    input  wire [8:0]              table_head,
    input  wire [6:0]              table_length,
    input  wire [9:0]              table_count,
    input  wire                    table_frozen,
    input  wire                    table_empty,
    input  wire                    table_single,
    input  wire [32*NUM_TC-1:0]    empty_vector,
    input  wire [32*NUM_TC-1:0]    frozen_vector,
    input  wire [32*NUM_TC-1:0]    live_inflight,

    output wire                    head_write,
    output wire [NUM_TC+3:0]       head_voq,
    output wire [8:0]              head_slot,
    output wire [6:0]              head_length,

    output wire                    link_read,
    output wire [6:0]              link_address,
    input  wire [63:0]             link_data,

    output wire                    release_valid,
    output wire [8:0]              release_slot,
    output wire [6:0]              release_length,
    output wire [5:0]              release_voq,

    output reg  [31:0]             fence_walked
);

    localparam NUM_VOQ = 32 * NUM_TC;
    localparam VOQ_BITS = NUM_TC + 4;

    integer index;
    genvar level;

    // Visit state
    reg [9:0]           walk_left;
    reg                 walk_clean;
    reg [NUM_VOQ-1:1]   sweep;
    reg [NUM_VOQ-1:0]   walked;

    // Last step, whose link read is in flight
    reg                 pending_take;
    reg                 pending_chain;
    reg [8:0]           pending_slot;
    reg [6:0]           pending_length;
    reg [VOQ_BITS-1:0]  pending_voq;

    // Encode the walker's VOQ
    reg [VOQ_BITS-1:0]  walk_voq;

    always @(*) begin
        walk_voq = {VOQ_BITS{1'b0}};
        for (index = 0; index < NUM_VOQ; index = index + 1) begin
            walk_voq = walk_voq | ({VOQ_BITS{walk_select[index]}} & index[VOQ_BITS-1:0]);
        end
    end

    // Take the head from the link read of the previous step on the same VOQ
    wire [15:0] link_entry = link_data[16*pending_slot[1:0] +: 16];
    wire        bypass = pending_chain & (pending_voq == walk_voq);
    wire [8:0]  head = bypass ? link_entry[15:7] : table_head;
    wire [6:0]  length = bypass ? link_entry[6:0] : table_length;

    // A visit starts only on a frozen VOQ and then runs for the count it found
    wire        take = walk_valid & ~table_empty & (walk_continue | table_frozen);
    wire        chain = take & ~table_single;
    wire        last = walk_continue ? (walk_left == 10'd1) : table_single;
    wire        carry_on = take & ~last;
    wire [9:0]  left_after = (walk_continue ? walk_left : table_count) - 10'd1;

    // Track whether the visit covers every packet taken while the port was live
    wire        live_hit = |(live_inflight & walk_select);
    wire        clean_now = (walk_continue ? walk_clean : 1'b1) & table_frozen & ~live_hit;
    wire        finish_clean = take & last & clean_now;

    assign link_read = chain;
    assign link_address = head[8:2];

    // Pick the next VOQ, sweeping upward through the candidates of one round
    wire [NUM_VOQ-1:0] candidates = frozen_vector & ~empty_vector & ~walk_select;
    wire               sweep_any = |sweep;
    wire [NUM_VOQ-1:0] source = sweep_any ? {sweep, 1'b0} : candidates;
    wire [NUM_VOQ-1:0] covered [0:6];

    assign covered[0] = source;

    generate
        for (level = 0; level < 6; level = level + 1) begin : prefix
            assign covered[level + 1] = covered[level] | (covered[level] << (1 << level));
        end
    endgenerate

    wire [NUM_VOQ-1:0] pick = source & ~{covered[6][NUM_VOQ-2:0], 1'b0};

    always @(posedge clk) begin
        if (reset) begin
            walk_valid <= 1'b0;
            walk_continue <= 1'b0;
            walk_select <= {NUM_VOQ{1'b0}};
            sweep <= {(NUM_VOQ-1){1'b0}};
        end else if (carry_on) begin
            walk_continue <= 1'b1;
        end else begin
            walk_valid <= |source;
            walk_continue <= 1'b0;
            walk_select <= pick;
            sweep <= source[NUM_VOQ-1:1] & ~pick[NUM_VOQ-1:1];
        end
        walk_left <= left_after;
        walk_clean <= clean_now;
    end

    // Register the step for the head write, the free list and the credits
    always @(posedge clk) begin
        if (reset) begin
            pending_take <= 1'b0;
            pending_chain <= 1'b0;
        end else begin
            pending_take <= take;
            pending_chain <= chain;
        end
        pending_slot <= head;
        pending_length <= length;
        pending_voq <= walk_voq;
    end

    assign head_write = pending_chain;
    assign head_voq = pending_voq;
    assign head_slot = link_entry[15:7];
    assign head_length = link_entry[6:0];

    assign release_valid = pending_take;
    assign release_slot = pending_slot;
    assign release_length = pending_length;

    generate
        if (NUM_TC == 2) begin : two_classes
            assign release_voq = pending_voq;
        end else begin : one_class
            assign release_voq = {pending_voq, 1'b0};
        end
    endgenerate

    // Report walked VOQs
    always @(posedge clk) begin
        if (reset) begin
            walked <= {NUM_VOQ{1'b0}};
        end else begin
            walked <= frozen_vector & ~live_inflight & (walked | empty_vector | ({NUM_VOQ{finish_clean}} & walk_select));
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < 32; index = index + 1) begin
            if (reset) begin
                fence_walked[index] <= 1'b0;
            end else begin
                fence_walked[index] <= &walked[index*NUM_TC +: NUM_TC];
            end
        end
    end

    // Check that a visit never outruns its VOQ
    // The reset register starts unknown, so the checks also wait for the pin
    always @(posedge clk) begin
        if (rst_n && !reset) begin
            assert (!(walk_valid && walk_continue && table_empty));
        end
    end

endmodule
