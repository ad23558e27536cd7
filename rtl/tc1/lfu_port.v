// Port partition, one-class derivative: one traffic class per egress port,
// with the low-power revision's memory clock gates

module lfu_port #(
    parameter NUM_TC = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        sch_req_valid,
    input  wire [5:0]  sch_req_voq,
    output wire        sch_rsp_valid,
    output wire [33:0] sch_rsp_data,

    input  wire        ing_valid,
    input  wire [63:0] ing_data,
    output wire        ing_ready,

    output wire        crd_deq_valid,
    output wire        crd_deq_tc,
    output wire [6:0]  crd_deq_units,
    output wire        crd_pg_valid,
    output wire        crd_pg_tc,
    output wire [6:0]  crd_pg_units,

    input  wire [31:0] fence_freeze,
    input  wire [31:0] fence_live,
    output wire [31:0] fence_walked,

    output wire        pcnt_valid,
    output wire [5:0]  pcnt_voq
);

    localparam NUM_VOQ = 32 * NUM_TC;
    localparam VOQ_BITS = NUM_TC + 4;

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    wire unused_scan = ^scan_in;

    // Reset register tree, one branch per unit
    reg reset_enqueue;
    reg reset_dequeue;
    reg reset_table;
    reg reset_purge;
    reg reset_free_list;
    reg reset_credit;
    reg reset_fence;

    always @(posedge clk) begin
        reset_enqueue <= ~rst_n;
        reset_dequeue <= ~rst_n;
        reset_table <= ~rst_n;
        reset_purge <= ~rst_n;
        reset_free_list <= ~rst_n;
        reset_credit <= ~rst_n;
        reset_fence <= ~rst_n;
    end

    // Fence masks at the pins, and the walker's copy one cycle later
    reg [31:0] freeze_mask;
    reg [31:0] live_mask;
    reg [31:0] walk_freeze;

    always @(posedge clk) begin
        freeze_mask <= fence_freeze;
        live_mask <= fence_live;
        if (reset_fence) begin
            walk_freeze <= 32'd0;
        end else begin
            walk_freeze <= freeze_mask;
        end
    end

    // Ready is forced low as soon as the reset asserts
    wire ready;

    assign ing_ready = ready & rst_n;

    // Enqueue to table and free list
    wire                 promise;
    wire                 allocate;
    wire [8:0]           allocate_slot;
    wire                 enqueue_valid;
    wire [NUM_VOQ-1:0]   enqueue_select;
    wire [8:0]           enqueue_slot;
    wire [6:0]           enqueue_length;
    wire [8:0]           enqueue_tail;
    wire                 enqueue_direct;
    wire [NUM_VOQ-1:0]   live_inflight;

    // Dequeue to table
    wire                 lookup_valid;
    wire [NUM_VOQ-1:0]   lookup_select;
    wire [8:0]           dequeue_head;
    wire [6:0]           dequeue_length;
    wire                 dequeue_fenced;
    wire                 dequeue_empty;
    wire                 dequeue_single;
    wire                 dequeue_head_write;
    wire [VOQ_BITS-1:0]  dequeue_head_voq;
    wire [8:0]           dequeue_head_slot;
    wire [6:0]           dequeue_head_length;
    wire                 dequeue_release;
    wire [8:0]           dequeue_release_slot;
    wire [6:0]           dequeue_release_length;
    wire                 dequeue_release_tc;

    // Walker to table
    wire                 walk_valid;
    wire                 walk_continue;
    wire [NUM_VOQ-1:0]   walk_select;
    wire [8:0]           walk_head;
    wire [6:0]           walk_length;
    wire [9:0]           walk_count;
    wire                 walk_frozen;
    wire                 walk_empty;
    wire                 walk_single;
    wire [NUM_VOQ-1:0]   empty_vector;
    wire [NUM_VOQ-1:0]   frozen_vector;
    wire                 purge_head_write;
    wire [VOQ_BITS-1:0]  purge_head_voq;
    wire [8:0]           purge_head_slot;
    wire [6:0]           purge_head_length;
    wire                 purge_release;
    wire [8:0]           purge_release_slot;
    wire [6:0]           purge_release_length;
    wire [5:0]           purge_release_voq;

    // Memory ports
    wire                 descriptor_write_low;
    wire                 descriptor_write_high;
    wire [6:0]           descriptor_write_address;
    wire [63:0]          descriptor_write_data;
    wire [63:0]          descriptor_write_mask;
    wire                 descriptor_read_low;
    wire                 descriptor_read_high;
    wire [6:0]           descriptor_read_address;
    wire [63:0]          descriptor_low_data;
    wire [63:0]          descriptor_high_data;
    wire                 link_write;
    wire [6:0]           link_write_address;
    wire [63:0]          link_write_data;
    wire [63:0]          link_write_mask;
    wire                 dequeue_link_read;
    wire [6:0]           dequeue_link_address;
    wire [63:0]          dequeue_link_data;
    wire                 purge_link_read;
    wire [6:0]           purge_link_address;
    wire [63:0]          purge_link_data;
    wire                 free_write;
    wire [6:0]           free_write_address;
    wire [63:0]          free_write_data;
    wire                 free_read;
    wire [6:0]           free_read_address;
    wire [63:0]          free_read_data;

    port_enqueue #(
        .NUM_TC (NUM_TC)
    ) u_enqueue (
        .clk                   (clk),
        .reset                 (reset_enqueue),
        .ing_valid             (ing_valid),
        .ing_data              (ing_data),
        .ready                 (ready),
        .live                  (live_mask),
        .promise               (promise),
        .allocate              (allocate),
        .allocate_slot         (allocate_slot),
        .enqueue_valid         (enqueue_valid),
        .enqueue_select        (enqueue_select),
        .enqueue_slot          (enqueue_slot),
        .enqueue_length        (enqueue_length),
        .table_tail            (enqueue_tail),
        .table_direct          (enqueue_direct),
        .live_inflight         (live_inflight),
        .descriptor_write_low  (descriptor_write_low),
        .descriptor_write_high (descriptor_write_high),
        .descriptor_address    (descriptor_write_address),
        .descriptor_data       (descriptor_write_data),
        .descriptor_mask       (descriptor_write_mask),
        .link_write            (link_write),
        .link_address          (link_write_address),
        .link_data             (link_write_data),
        .link_mask             (link_write_mask)
    );

    port_voq_table #(
        .NUM_TC (NUM_TC)
    ) u_table (
        .clk                 (clk),
        .reset               (reset_table),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .freeze              (freeze_mask),
        .walk_freeze         (walk_freeze),
        .enqueue_valid       (enqueue_valid),
        .enqueue_select      (enqueue_select),
        .enqueue_slot        (enqueue_slot),
        .enqueue_length      (enqueue_length),
        .enqueue_tail        (enqueue_tail),
        .enqueue_direct      (enqueue_direct),
        .dequeue_valid       (lookup_valid),
        .dequeue_select      (lookup_select),
        .dequeue_head        (dequeue_head),
        .dequeue_length      (dequeue_length),
        .dequeue_fenced      (dequeue_fenced),
        .dequeue_empty       (dequeue_empty),
        .dequeue_single      (dequeue_single),
        .dequeue_head_write  (dequeue_head_write),
        .dequeue_head_voq    (dequeue_head_voq),
        .dequeue_head_slot   (dequeue_head_slot),
        .dequeue_head_length (dequeue_head_length),
        .walk_valid          (walk_valid),
        .walk_continue       (walk_continue),
        .walk_select         (walk_select),
        .walk_head           (walk_head),
        .walk_length         (walk_length),
        .walk_count          (walk_count),
        .walk_frozen         (walk_frozen),
        .walk_empty          (walk_empty),
        .walk_single         (walk_single),
        .purge_head_write    (purge_head_write),
        .purge_head_voq      (purge_head_voq),
        .purge_head_slot     (purge_head_slot),
        .purge_head_length   (purge_head_length),
        .empty_vector        (empty_vector),
        .frozen_vector       (frozen_vector)
    );

    port_dequeue #(
        .NUM_TC (NUM_TC)
    ) u_dequeue (
        .clk                  (clk),
        .reset                (reset_dequeue),
        .sch_req_valid        (sch_req_valid),
        .sch_req_voq          (sch_req_voq),
        .sch_rsp_valid        (sch_rsp_valid),
        .sch_rsp_data         (sch_rsp_data),
        .lookup_valid         (lookup_valid),
        .lookup_select        (lookup_select),
        .table_head           (dequeue_head),
        .table_length         (dequeue_length),
        .table_fenced         (dequeue_fenced),
        .table_empty          (dequeue_empty),
        .table_single         (dequeue_single),
        .head_write           (dequeue_head_write),
        .head_voq             (dequeue_head_voq),
        .head_slot            (dequeue_head_slot),
        .head_length          (dequeue_head_length),
        .descriptor_read_low  (descriptor_read_low),
        .descriptor_read_high (descriptor_read_high),
        .descriptor_address   (descriptor_read_address),
        .descriptor_low_data  (descriptor_low_data),
        .descriptor_high_data (descriptor_high_data),
        .link_read            (dequeue_link_read),
        .link_address         (dequeue_link_address),
        .link_data            (dequeue_link_data),
        .release_valid        (dequeue_release),
        .release_slot         (dequeue_release_slot),
        .release_length       (dequeue_release_length),
        .release_tc           (dequeue_release_tc)
    );

    port_purge #(
        .NUM_TC (NUM_TC)
    ) u_purge (
        .clk            (clk),
        .reset          (reset_purge),
        .rst_n          (rst_n),
        .walk_valid     (walk_valid),
        .walk_continue  (walk_continue),
        .walk_select    (walk_select),
        .table_head     (walk_head),
        .table_length   (walk_length),
        .table_count    (walk_count),
        .table_frozen   (walk_frozen),
        .table_empty    (walk_empty),
        .table_single   (walk_single),
        .empty_vector   (empty_vector),
        .frozen_vector  (frozen_vector),
        .live_inflight  (live_inflight),
        .head_write     (purge_head_write),
        .head_voq       (purge_head_voq),
        .head_slot      (purge_head_slot),
        .head_length    (purge_head_length),
        .link_read      (purge_link_read),
        .link_address   (purge_link_address),
        .link_data      (purge_link_data),
        .release_valid  (purge_release),
        .release_slot   (purge_release_slot),
        .release_length (purge_release_length),
        .release_voq    (purge_release_voq),
        .fence_walked   (fence_walked)
    );

    port_free_list u_free_list (
        .clk                  (clk),
        .reset                (reset_free_list),
        .rst_n                (rst_n),
        .promise              (promise),
        .allocate             (allocate),
        .allocate_slot        (allocate_slot),
        .dequeue_return       (dequeue_release),
        .dequeue_slot         (dequeue_release_slot),
        .purge_return         (purge_release),
        .purge_slot           (purge_release_slot),
        .ready                (ready),
        .memory_write         (free_write),
        .memory_write_address (free_write_address),
        .memory_write_data    (free_write_data),
        .memory_read          (free_read),
        .memory_read_address  (free_read_address),
        .memory_read_data     (free_read_data)
    );

    port_credit u_credit (
        .clk            (clk),
        .reset          (reset_credit),
        .dequeue_valid  (dequeue_release),
        .dequeue_tc     (dequeue_release_tc),
        .dequeue_length (dequeue_release_length),
        .purge_valid    (purge_release),
        .purge_voq      (purge_release_voq),
        .purge_length   (purge_release_length),
        .crd_deq_valid  (crd_deq_valid),
        .crd_deq_tc     (crd_deq_tc),
        .crd_deq_units  (crd_deq_units),
        .crd_pg_valid   (crd_pg_valid),
        .crd_pg_tc      (crd_pg_tc),
        .crd_pg_units   (crd_pg_units),
        .pcnt_valid     (pcnt_valid),
        .pcnt_voq       (pcnt_voq)
    );

    // Descriptor memories, slots 0 to 255 and 256 to 511
    ram_2p_128x64_gated u_desc_lo (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (descriptor_read_low),
        .read_address  (descriptor_read_address),
        .read_data     (descriptor_low_data),
        .write_enable  (descriptor_write_low),
        .write_address (descriptor_write_address),
        .write_data    (descriptor_write_data),
        .write_mask    (descriptor_write_mask)
    );

    ram_2p_128x64_gated u_desc_hi (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (descriptor_read_high),
        .read_address  (descriptor_read_address),
        .read_data     (descriptor_high_data),
        .write_enable  (descriptor_write_high),
        .write_address (descriptor_write_address),
        .write_data    (descriptor_write_data),
        .write_mask    (descriptor_write_mask)
    );

    // Link memories, dequeue and purge copies of the same appends
    ram_2p_128x64_gated u_link_dq (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (dequeue_link_read),
        .read_address  (dequeue_link_address),
        .read_data     (dequeue_link_data),
        .write_enable  (link_write),
        .write_address (link_write_address),
        .write_data    (link_write_data),
        .write_mask    (link_write_mask)
    );

    ram_2p_128x64_gated u_link_pg (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (purge_link_read),
        .read_address  (purge_link_address),
        .read_data     (purge_link_data),
        .write_enable  (link_write),
        .write_address (link_write_address),
        .write_data    (link_write_data),
        .write_mask    (link_write_mask)
    );

    // Free slot FIFO
    ram_2p_128x64_gated u_free (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (free_read),
        .read_address  (free_read_address),
        .read_data     (free_read_data),
        .write_enable  (free_write),
        .write_address (free_write_address),
        .write_data    (free_write_data),
        .write_mask    ({64{1'b1}})
    );

endmodule
