// Credit return merge

module credit_merge (
    input         clk,
    input         rst_n,

    input         dequeue_valid,
    input         dequeue_tc,
    input  [6:0]  dequeue_units,
    input         purge_valid,
    input         purge_tc,
    input  [6:0]  purge_units,

    output        credit_valid,
    output [15:0] credit_data,
    input         credit_ready
);

    reg  [7:0]  arriving_tc0;
    reg  [7:0]  arriving_tc1;
    reg  [15:0] pending_tc0;
    reg  [15:0] pending_tc1;
    reg         word_valid;
    reg  [15:0] word_data;

    // Sort the arriving credits by class
    wire [6:0]  dequeue_tc0 = dequeue_units & {7{dequeue_valid & !dequeue_tc}};
    wire [6:0]  dequeue_tc1 = dequeue_units & {7{dequeue_valid & dequeue_tc}};
    wire [6:0]  purge_tc0   = purge_units & {7{purge_valid & !purge_tc}};
    wire [6:0]  purge_tc1   = purge_units & {7{purge_valid & purge_tc}};

    always @(posedge clk) begin
        if (!rst_n) begin
            arriving_tc0 <= 8'd0;
            arriving_tc1 <= 8'd0;
        end else begin
            arriving_tc0 <= {1'b0, dequeue_tc0} + {1'b0, purge_tc0};
            arriving_tc1 <= {1'b0, dequeue_tc1} + {1'b0, purge_tc1};
        end
    end

    // Take at most 255 units of each class into a word
    wire        large_tc0 = |pending_tc0[15:8];
    wire        large_tc1 = |pending_tc1[15:8];
    wire [7:0]  take_tc0  = pending_tc0[7:0] | {8{large_tc0}};
    wire [7:0]  take_tc1  = pending_tc1[7:0] | {8{large_tc1}};

    // Add the arrivals, with and without the part a new word takes
    wire [15:0] kept_tc0  = pending_tc0 + {8'd0, arriving_tc0};
    wire [15:0] kept_tc1  = pending_tc1 + {8'd0, arriving_tc1};
    wire [15:0] over_tc0  = pending_tc0 + {8'd0, arriving_tc0} - 16'd255;
    wire [15:0] over_tc1  = pending_tc1 + {8'd0, arriving_tc1} - 16'd255;
    wire [15:0] sent_tc0  = large_tc0 ? over_tc0 : {8'd0, arriving_tc0};
    wire [15:0] sent_tc1  = large_tc1 ? over_tc1 : {8'd0, arriving_tc1};

    // Load a new word when the output register is free or being taken
    wire        load = !word_valid | credit_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_tc0 <= 16'd0;
            pending_tc1 <= 16'd0;
            word_valid  <= 1'b0;
            word_data   <= 16'd0;
        end else if (load) begin
            pending_tc0 <= sent_tc0;
            pending_tc1 <= sent_tc1;
            word_valid  <= |{pending_tc0, pending_tc1};
            word_data   <= {take_tc1, take_tc0};
        end else begin
            pending_tc0 <= kept_tc0;
            pending_tc1 <= kept_tc1;
        end
    end

    assign credit_valid = word_valid;
    assign credit_data  = word_data;

endmodule
