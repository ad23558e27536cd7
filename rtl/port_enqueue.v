// Ingress enqueue pipeline

module port_enqueue #(
    parameter NUM_TC = 2
) (
    input  wire                    clk,
    input  wire                    reset,

    input  wire                    ing_valid,
    input  wire [63:0]             ing_data,
    input  wire                    ready,
    input  wire [31:0]             live,

    output wire                    promise,
    output wire                    allocate,
    input  wire [8:0]              allocate_slot,

    output wire                    enqueue_valid,
    output wire [32*NUM_TC-1:0]    enqueue_select,
    output wire [8:0]              enqueue_slot,
    output wire [6:0]              enqueue_length,
    input  wire [8:0]              table_tail,
    input  wire                    table_direct,

    output wire [32*NUM_TC-1:0]    live_inflight,

    output wire                    descriptor_write_low,
    output wire                    descriptor_write_high,
    output wire [6:0]              descriptor_address,
    output wire [63:0]             descriptor_data,
    output wire [63:0]             descriptor_mask,

    output wire                    link_write,
    output wire [6:0]              link_address,
    output wire [63:0]             link_data,
    output wire [63:0]             link_mask
);

    localparam NUM_VOQ = 32 * NUM_TC;
    localparam VOQ_BITS = NUM_TC + 4;

    // Port register; bits 63:51 are reserved
    reg         port_valid;
    reg  [50:0] port_data;
    reg         port_ready;

    always @(posedge clk) begin
        port_valid <= ing_valid;
        port_data <= ing_data[50:0];
        if (reset) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= ready;
        end
    end

    wire unused_reserved = ^ing_data[63:51];

    wire        accepted = port_valid & port_ready;
    wire [7:0]  flow_hash = port_data[50:43];
    wire [2:0]  destination = port_data[42:40];
    wire        traffic_class = port_data[39];
    wire [6:0]  length = port_data[38:32];
    wire [31:0] descriptor = port_data[31:0];

    assign promise = accepted;

    // Choose the plane: the first live one from the hashed plane upward
    wire [1:0] hashed = flow_hash[1:0] ^ flow_hash[3:2] ^ flow_hash[5:4] ^ flow_hash[7:6];
    wire [3:0] planes = live[{destination, 2'd0} +: 4];
    wire [7:0] doubled = {planes, planes};
    wire [3:0] rotated = doubled[{1'b0, hashed} +: 4];
    wire       any_live = |planes;

    reg  [1:0] offset;

    always @(*) begin
        casez (rotated)
            4'b???1: offset = 2'd0;
            4'b??10: offset = 2'd1;
            4'b?100: offset = 2'd2;
            4'b1000: offset = 2'd3;
            default: offset = 2'd0;
        endcase
    end

    wire [1:0] plane = hashed + offset;
    wire [4:0] egress = {destination, plane};

    wire [VOQ_BITS-1:0] voq;

    generate
        if (NUM_TC == 2) begin : two_classes
            assign voq = {egress, traffic_class};
        end else begin : one_class
            wire unused_class = traffic_class;
            assign voq = egress;
        end
    endgenerate

    // Plane choice register
    reg                 choice_valid;
    reg                 choice_live;
    reg [VOQ_BITS-1:0]  choice_voq;
    reg [6:0]           choice_length;
    reg [31:0]          choice_descriptor;

    always @(posedge clk) begin
        if (reset) begin
            choice_valid <= 1'b0;
        end else begin
            choice_valid <= accepted;
        end
        choice_live <= any_live;
        choice_voq <= voq;
        choice_length <= length;
        choice_descriptor <= descriptor;
    end

    assign allocate = choice_valid;

    // Allocation register
    reg                 write_valid;
    reg                 write_live;
    reg [NUM_VOQ-1:0]   write_select;
    reg [8:0]           write_slot;
    reg [6:0]           write_length;
    reg [31:0]          write_descriptor;

    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= choice_valid;
        end
        write_live <= choice_live;
        write_select <= choice_decode;
        write_slot <= allocate_slot;
        write_length <= choice_length;
        write_descriptor <= choice_descriptor;
    end

    // Enqueues toward a live plane that have not landed in the table
    wire [NUM_VOQ-1:0] choice_decode = {{(NUM_VOQ-1){1'b0}}, 1'b1} << choice_voq;
    wire [NUM_VOQ-1:0] choice_hit = {NUM_VOQ{choice_valid & choice_live}} & choice_decode;

    assign live_inflight = choice_hit | ({NUM_VOQ{write_valid & write_live}} & write_select);

    // Table update
    assign enqueue_valid = write_valid;
    assign enqueue_select = write_select;
    assign enqueue_slot = write_slot;
    assign enqueue_length = write_length;

    // Write the descriptor into its lane
    assign descriptor_write_low = write_valid & ~write_slot[8];
    assign descriptor_write_high = write_valid & write_slot[8];
    assign descriptor_address = write_slot[7:1];
    assign descriptor_data = {write_descriptor, write_descriptor};
    assign descriptor_mask = write_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // Append at the old tail unless the enqueue wrote the head itself
    assign link_write = write_valid & ~table_direct;
    assign link_address = table_tail[8:2];
    assign link_data = {4{write_slot, write_length}};
    assign link_mask = {48'd0, {16{1'b1}}} << {table_tail[1:0], 4'd0};

endmodule
