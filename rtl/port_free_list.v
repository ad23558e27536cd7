// Free slot list

module port_free_list (
    input  wire        clk,
    input  wire        reset,
    input  wire        rst_n,

    input  wire        promise,
    input  wire        allocate,
    output wire [8:0]  allocate_slot,

    input  wire        dequeue_return,
    input  wire [8:0]  dequeue_slot,
    input  wire        purge_return,
    input  wire [8:0]  purge_slot,

    output reg         ready,

    output wire        memory_write,
    output wire [6:0]  memory_write_address,
    output wire [63:0] memory_write_data,
    output wire        memory_read,
    output wire [6:0]  memory_read_address,
    input  wire [63:0] memory_read_data
);

    localparam [9:0] POOL = 10'd512;
    localparam [9:0] READY_MARGIN = 10'd8;

    // Hand out every slot once after reset
    reg  [9:0] hand_out;
    wire       handing = ~hand_out[9];

    always @(posedge clk) begin
        if (reset) begin
            hand_out <= 10'd0;
        end else if (allocate & handing) begin
            hand_out <= hand_out + 10'd1;
        end
    end

    // Prefetch register, filled four slots at a time into its free half
    reg [8:0]  prefetch [0:7];
    reg [2:0]  prefetch_head;
    reg        prefetch_half;
    reg [3:0]  prefetch_count;
    reg        read_pending;

    wire       pop = allocate & ~handing;
    wire [3:0] after_pop = prefetch_count - {3'd0, pop};

    assign allocate_slot = handing ? hand_out[8:0] : prefetch[prefetch_head];

    // Gather returns behind the held ones
    reg  [8:0] staging [0:2];
    reg  [1:0] staging_count;

    wire [8:0] arrival_first = dequeue_return ? dequeue_slot : purge_slot;
    wire [8:0] arrival_second = purge_slot;
    wire [1:0] arrival_count = {1'b0, dequeue_return} + {1'b0, purge_return};
    wire [2:0] total = {1'b0, staging_count} + {1'b0, arrival_count};
    wire       word_full = total[2];

    reg  [8:0] merged [0:4];

    always @(*) begin
        case (staging_count)
            2'd0: begin
                merged[0] = arrival_first;
                merged[1] = arrival_second;
                merged[2] = arrival_second;
                merged[3] = arrival_second;
            end
            2'd1: begin
                merged[0] = staging[0];
                merged[1] = arrival_first;
                merged[2] = arrival_second;
                merged[3] = arrival_second;
            end
            2'd2: begin
                merged[0] = staging[0];
                merged[1] = staging[1];
                merged[2] = arrival_first;
                merged[3] = arrival_second;
            end
            default: begin
                merged[0] = staging[0];
                merged[1] = staging[1];
                merged[2] = staging[2];
                merged[3] = arrival_first;
            end
        endcase
        merged[4] = arrival_second;
    end

    always @(posedge clk) begin
        if (reset) begin
            staging_count <= 2'd0;
        end else begin
            staging_count <= total[1:0];
        end
        if (word_full) begin
            staging[0] <= merged[4];
        end else begin
            staging[0] <= merged[0];
            staging[1] <= merged[1];
            staging[2] <= merged[2];
        end
    end

    // Move words between staging, memory and prefetch
    reg  [6:0] write_pointer;
    reg  [6:0] read_pointer;
    reg  [7:0] stored_words;

    wire       memory_holds = stored_words != 8'd0;
    wire       read_room = read_pending ? (after_pop == 4'd0) : (after_pop <= 4'd4);
    wire       issue_read = memory_holds & read_room;
    wire       direct = word_full & ~memory_holds & ~read_pending & (after_pop <= 4'd4);
    wire       store = word_full & ~direct;
    wire       push = read_pending | direct;

    wire [8:0] push_slot [0:3];
    wire       unused_upper = ^{memory_read_data[63:57], memory_read_data[47:41], memory_read_data[31:25], memory_read_data[15:9]};

    assign push_slot[0] = read_pending ? memory_read_data[8:0] : merged[0];
    assign push_slot[1] = read_pending ? memory_read_data[24:16] : merged[1];
    assign push_slot[2] = read_pending ? memory_read_data[40:32] : merged[2];
    assign push_slot[3] = read_pending ? memory_read_data[56:48] : merged[3];

    assign memory_write = store;
    assign memory_write_address = write_pointer;
    assign memory_write_data = {7'd0, merged[3], 7'd0, merged[2], 7'd0, merged[1], 7'd0, merged[0]};
    assign memory_read = issue_read;
    assign memory_read_address = read_pointer;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            stored_words <= 8'd0;
            read_pending <= 1'b0;
            prefetch_head <= 3'd0;
            prefetch_half <= 1'b0;
            prefetch_count <= 4'd0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (issue_read) begin
                read_pointer <= read_pointer + 7'd1;
            end
            stored_words <= stored_words + {7'd0, store} - {7'd0, issue_read};
            read_pending <= issue_read;
            if (pop) begin
                prefetch_head <= prefetch_head + 3'd1;
            end
            if (push) begin
                prefetch_half <= ~prefetch_half;
            end
            prefetch_count <= after_pop + {1'b0, push, 2'd0};
        end
    end

    always @(posedge clk) begin
        if (push) begin
            prefetch[{prefetch_half, 2'd0}] <= push_slot[0];
            prefetch[{prefetch_half, 2'd1}] <= push_slot[1];
            prefetch[{prefetch_half, 2'd2}] <= push_slot[2];
            prefetch[{prefetch_half, 2'd3}] <= push_slot[3];
        end
    end

    // Count free slots and decide ready
    reg  [9:0] free_count;
    wire [1:0] promised = {1'b0, promise} + {1'b0, allocate};
    wire [2:0] pending = {1'b0, promised} + {2'd0, ready};

    always @(posedge clk) begin
        if (reset) begin
            free_count <= POOL;
            ready <= 1'b0;
        end else begin
            free_count <= free_count - {9'd0, allocate} + {8'd0, arrival_count};
            ready <= free_count >= READY_MARGIN + {7'd0, pending};
        end
    end

    // Check the pool accounting
    // The reset register starts unknown, so the checks also wait for the pin
    always @(posedge clk) begin
        if (rst_n && !reset) begin
            assert (!allocate || handing || prefetch_count != 4'd0);
            assert (prefetch_count <= 4'd8);
            assert (free_count <= POOL);
            assert (stored_words <= 8'd128);
        end
    end

endmodule
