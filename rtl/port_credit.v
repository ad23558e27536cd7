// Credit and purge events

module port_credit (
    input  wire       clk,
    input  wire       reset,

    input  wire       dequeue_valid,
    input  wire       dequeue_tc,
    input  wire [6:0] dequeue_length,

    input  wire       purge_valid,
    input  wire [5:0] purge_voq,
    input  wire [6:0] purge_length,

    output reg        crd_deq_valid,
    output reg        crd_deq_tc,
    output reg  [6:0] crd_deq_units,
    output reg        crd_pg_valid,
    output reg        crd_pg_tc,
    output reg  [6:0] crd_pg_units,
    output reg        pcnt_valid,
    output reg  [5:0] pcnt_voq
);

    // Hold fields at zero between events
    always @(posedge clk) begin
        if (reset) begin
            crd_deq_valid <= 1'b0;
            crd_deq_tc <= 1'b0;
            crd_deq_units <= 7'd0;
            crd_pg_valid <= 1'b0;
            crd_pg_tc <= 1'b0;
            crd_pg_units <= 7'd0;
            pcnt_valid <= 1'b0;
            pcnt_voq <= 6'd0;
        end else begin
            crd_deq_valid <= dequeue_valid;
            crd_deq_tc <= dequeue_valid & dequeue_tc;
            crd_deq_units <= {7{dequeue_valid}} & dequeue_length;
            crd_pg_valid <= purge_valid;
            crd_pg_tc <= purge_valid & purge_voq[0];
            crd_pg_units <= {7{purge_valid}} & purge_length;
            pcnt_valid <= purge_valid;
            pcnt_voq <= {6{purge_valid}} & purge_voq;
        end
    end

endmodule
