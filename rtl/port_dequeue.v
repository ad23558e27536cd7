// Scheduler dequeue pipeline

module port_dequeue #(
    parameter NUM_TC = 2
) (
    input  wire                    clk,
    input  wire                    reset,

    input  wire                    sch_req_valid,
    input  wire [5:0]              sch_req_voq,
    output reg                     sch_rsp_valid,
    output reg  [33:0]             sch_rsp_data,

    output reg                     lookup_valid,
    output reg  [32*NUM_TC-1:0]    lookup_select,
    input  wire [8:0]              table_head,
    input  wire [6:0]              table_length,
    input  wire                    table_fenced,
    input  wire                    table_empty,
    input  wire                    table_single,

    output wire                    head_write,
    output wire [NUM_TC+3:0]       head_voq,
    output wire [8:0]              head_slot,
    output wire [6:0]              head_length,

    output wire                    descriptor_read_low,
    output wire                    descriptor_read_high,
    output wire [6:0]              descriptor_address,
    input  wire [63:0]             descriptor_low_data,
    input  wire [63:0]             descriptor_high_data,

    output wire                    link_read,
    output wire [6:0]              link_address,
    input  wire [63:0]             link_data,

    output wire                    release_valid,
    output wire [8:0]              release_slot,
    output wire [6:0]              release_length,
    output wire                    release_tc
);

    localparam NUM_VOQ = 32 * NUM_TC;
    localparam VOQ_BITS = NUM_TC + 4;

    localparam [1:0] STATUS_DESC = 2'd0;
    localparam [1:0] STATUS_EMPTY = 2'd1;
    localparam [1:0] STATUS_FENCED = 2'd2;

    // Request register at the pins
    reg                 request_valid;
    reg [5:0]           request_voq;

    always @(posedge clk) begin
        request_valid <= sch_req_valid;
        request_voq <= sch_req_voq;
    end

    // Decode the VOQ, so that the lookup sees the registered freeze mask
    wire [VOQ_BITS-1:0] request_index = request_voq[5 -: VOQ_BITS];
    reg  [VOQ_BITS-1:0] lookup_voq;

    generate
        if (NUM_TC == 1) begin : one_class
            wire unused_class = request_voq[0];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= request_valid;
        end
        lookup_voq <= request_index;
        lookup_select <= {{(NUM_VOQ-1){1'b0}}, 1'b1} << request_index;
    end

    // Read stage registers
    reg                 read_valid;
    reg                 read_take;
    reg                 read_chain;
    reg [1:0]           read_status;
    reg [8:0]           read_slot;
    reg [6:0]           read_length;
    reg [VOQ_BITS-1:0]  read_voq;

    // Take the new head from the link read of the previous removal
    wire [15:0] link_entry = link_data[16*read_slot[1:0] +: 16];
    wire        bypass = read_chain & (read_voq == lookup_voq);
    wire [8:0]  head = bypass ? link_entry[15:7] : table_head;
    wire [6:0]  length = bypass ? link_entry[6:0] : table_length;

    // Decide the outcome
    wire        take = lookup_valid & ~table_fenced & ~table_empty;
    wire        chain = take & ~table_single;
    wire [1:0]  status = table_fenced ? STATUS_FENCED : (table_empty ? STATUS_EMPTY : STATUS_DESC);

    assign descriptor_read_low = take & ~head[8];
    assign descriptor_read_high = take & head[8];
    assign descriptor_address = head[7:1];
    assign link_read = chain;
    assign link_address = head[8:2];

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_take <= 1'b0;
            read_chain <= 1'b0;
        end else begin
            read_valid <= lookup_valid;
            read_take <= take;
            read_chain <= chain;
        end
        read_status <= status;
        read_slot <= head;
        read_length <= length;
        read_voq <= lookup_voq;
    end

    // Write the new head unless the removal emptied the VOQ
    assign head_write = read_chain;
    assign head_voq = read_voq;
    assign head_slot = link_entry[15:7];
    assign head_length = link_entry[6:0];

    assign release_valid = read_take;
    assign release_slot = read_slot;
    assign release_length = read_length;
    assign release_tc = (NUM_TC == 2) ? read_voq[0] : 1'b0;

    // Select the descriptor lane
    wire [63:0] descriptor_word = read_slot[8] ? descriptor_high_data : descriptor_low_data;
    wire [31:0] descriptor = read_slot[0] ? descriptor_word[63:32] : descriptor_word[31:0];

    // Response register at the pins
    always @(posedge clk) begin
        if (reset) begin
            sch_rsp_valid <= 1'b0;
            sch_rsp_data <= 34'd0;
        end else begin
            sch_rsp_valid <= read_valid;
            sch_rsp_data <= read_valid ? {read_status, read_take ? descriptor : 32'd0} : 34'd0;
        end
    end

endmodule
