// VOQ table

module port_voq_table #(
    parameter NUM_TC = 2
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire [31:0]             freeze,
    input  wire [31:0]             walk_freeze,

    input  wire                    enqueue_valid,
    input  wire [32*NUM_TC-1:0]    enqueue_select,
    input  wire [8:0]              enqueue_slot,
    input  wire [6:0]              enqueue_length,
    output reg  [8:0]              enqueue_tail,
    output wire                    enqueue_direct,

    input  wire                    dequeue_valid,
    input  wire [32*NUM_TC-1:0]    dequeue_select,
    output reg  [8:0]              dequeue_head,
    output reg  [6:0]              dequeue_length,
    output reg                     dequeue_fenced,
    output reg                     dequeue_empty,
    output reg                     dequeue_single,

    input  wire                    dequeue_head_write,
    input  wire [NUM_TC+3:0]       dequeue_head_voq,
    input  wire [8:0]              dequeue_head_slot,
    input  wire [6:0]              dequeue_head_length,

    input  wire                    walk_valid,
    input  wire                    walk_continue,
    input  wire [32*NUM_TC-1:0]    walk_select,
    output reg  [8:0]              walk_head,
    output reg  [6:0]              walk_length,
    output reg  [9:0]              walk_count,
    output reg                     walk_frozen,
    output reg                     walk_empty,
    output reg                     walk_single,

    input  wire                    purge_head_write,
    input  wire [NUM_TC+3:0]       purge_head_voq,
    input  wire [8:0]              purge_head_slot,
    input  wire [6:0]              purge_head_length,

    output wire [32*NUM_TC-1:0]    empty_vector,
    output wire [32*NUM_TC-1:0]    frozen_vector
);

    localparam NUM_VOQ = 32 * NUM_TC;

    integer index;

    // Rows
    wire [8:0]         head_slot [0:NUM_VOQ-1];
    wire [6:0]         head_length [0:NUM_VOQ-1];
    wire [8:0]         tail_slot [0:NUM_VOQ-1];
    reg  [9:0]         count [0:NUM_VOQ-1];
    reg  [NUM_VOQ-1:0] empty;
    reg  [NUM_VOQ-1:0] single;
    reg  [NUM_VOQ-1:0] walked_last;

    wire [NUM_VOQ-1:0] fenced;
    wire [NUM_VOQ-1:0] enqueue_hit;
    wire [NUM_VOQ-1:0] dequeue_take;
    wire [NUM_VOQ-1:0] walk_take;
    wire [NUM_VOQ-1:0] take;
    wire [NUM_VOQ-1:0] grow;
    wire [NUM_VOQ-1:0] shrink;
    wire [NUM_VOQ-1:0] double;
    wire [NUM_VOQ-1:0] direct;
    wire [NUM_VOQ-1:0] dequeue_head_hit;
    wire [NUM_VOQ-1:0] purge_head_hit;
    wire [NUM_VOQ-1:0] row_write;

    genvar voq;
    genvar port;

    generate
        for (voq = 0; voq < NUM_VOQ; voq = voq + 1) begin : row
            localparam [NUM_TC+3:0] NUMBER = voq;

            assign frozen_vector[voq] = walk_freeze[voq / NUM_TC];

            // The walker's VOQ stays fenced for one more cycle, until its head write lands
            assign fenced[voq] = freeze[voq / NUM_TC] | walk_freeze[voq / NUM_TC] | walked_last[voq];

            // Decide removals and appends
            assign enqueue_hit[voq] = enqueue_valid & enqueue_select[voq];
            assign dequeue_take[voq] = dequeue_valid & dequeue_select[voq] & ~fenced[voq] & ~empty[voq];
            assign walk_take[voq] = walk_valid & walk_select[voq] & ~empty[voq] & (walk_continue | frozen_vector[voq]);
            assign take[voq] = dequeue_take[voq] | walk_take[voq];
            assign grow[voq] = enqueue_hit[voq] & ~take[voq];
            assign shrink[voq] = take[voq] & ~enqueue_hit[voq];
            assign double[voq] = count[voq] == 10'd2;

            // An enqueue into a VOQ that is or becomes empty in this cycle writes the head itself
            assign direct[voq] = enqueue_hit[voq] & (empty[voq] | (single[voq] & take[voq]));

            assign dequeue_head_hit[voq] = dequeue_head_write & (dequeue_head_voq == NUMBER);
            assign purge_head_hit[voq] = purge_head_write & (purge_head_voq == NUMBER);
            assign row_write[voq] = direct[voq] | dequeue_head_hit[voq] | purge_head_hit[voq] | enqueue_hit[voq];
        end

        // Clock head, length and tail rows per egress port
        for (port = 0; port < 32; port = port + 1) begin : bank
            wire gated_clk;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (|row_write[port*NUM_TC +: NUM_TC]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            for (voq = port * NUM_TC; voq < (port + 1) * NUM_TC; voq = voq + 1) begin : entry
                reg [8:0] head_slot_row;
                reg [6:0] head_length_row;
                reg [8:0] tail_slot_row;

                // An enqueue's own head write overrides any older pending one
                always @(posedge gated_clk) begin
                    if (direct[voq]) begin
                        head_slot_row <= enqueue_slot;
                        head_length_row <= enqueue_length;
                    end else if (dequeue_head_hit[voq]) begin
                        head_slot_row <= dequeue_head_slot;
                        head_length_row <= dequeue_head_length;
                    end else if (purge_head_hit[voq]) begin
                        head_slot_row <= purge_head_slot;
                        head_length_row <= purge_head_length;
                    end
                    if (enqueue_hit[voq]) begin
                        tail_slot_row <= enqueue_slot;
                    end
                end

                assign head_slot[voq] = head_slot_row;
                assign head_length[voq] = head_length_row;
                assign tail_slot[voq] = tail_slot_row;
            end
        end
    endgenerate

    // Update counts and their flags
    always @(posedge clk) begin
        for (index = 0; index < NUM_VOQ; index = index + 1) begin
            if (reset) begin
                count[index] <= 10'd0;
            end else if (grow[index]) begin
                count[index] <= count[index] + 10'd1;
            end else if (shrink[index]) begin
                count[index] <= count[index] - 10'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            empty <= {NUM_VOQ{1'b1}};
            single <= {NUM_VOQ{1'b0}};
            walked_last <= {NUM_VOQ{1'b0}};
        end else begin
            empty <= (empty & ~grow) | (single & shrink);
            single <= (single & ~grow & ~shrink) | (empty & grow) | (double & shrink);
            walked_last <= walk_take;
        end
    end

    assign empty_vector = empty;
    assign enqueue_direct = |direct;

    // Read the enqueue VOQ
    always @(*) begin
        enqueue_tail = 9'd0;
        for (index = 0; index < NUM_VOQ; index = index + 1) begin
            enqueue_tail = enqueue_tail | ({9{enqueue_select[index]}} & tail_slot[index]);
        end
    end

    // Read the dequeue VOQ
    always @(*) begin
        dequeue_head = 9'd0;
        dequeue_length = 7'd0;
        dequeue_fenced = 1'b0;
        dequeue_empty = 1'b0;
        dequeue_single = 1'b0;
        for (index = 0; index < NUM_VOQ; index = index + 1) begin
            dequeue_head = dequeue_head | ({9{dequeue_select[index]}} & head_slot[index]);
            dequeue_length = dequeue_length | ({7{dequeue_select[index]}} & head_length[index]);
            dequeue_fenced = dequeue_fenced | (dequeue_select[index] & fenced[index]);
            dequeue_empty = dequeue_empty | (dequeue_select[index] & empty[index]);
            dequeue_single = dequeue_single | (dequeue_select[index] & single[index]);
        end
    end

    // Read the walker's VOQ
    always @(*) begin
        walk_head = 9'd0;
        walk_length = 7'd0;
        walk_count = 10'd0;
        walk_frozen = 1'b0;
        walk_empty = 1'b0;
        walk_single = 1'b0;
        for (index = 0; index < NUM_VOQ; index = index + 1) begin
            walk_head = walk_head | ({9{walk_select[index]}} & head_slot[index]);
            walk_length = walk_length | ({7{walk_select[index]}} & head_length[index]);
            walk_count = walk_count | ({10{walk_select[index]}} & count[index]);
            walk_frozen = walk_frozen | (walk_select[index] & frozen_vector[index]);
            walk_empty = walk_empty | (walk_select[index] & empty[index]);
            walk_single = walk_single | (walk_select[index] & single[index]);
        end
    end

    // Check the table invariants
    // The reset register starts unknown, so the checks also wait for the pin
    always @(posedge clk) begin
        if (rst_n && !reset) begin
            assert ((dequeue_take & walk_take) == {NUM_VOQ{1'b0}});
            assert ((dequeue_head_hit & purge_head_hit) == {NUM_VOQ{1'b0}});
        end
    end

endmodule
