// Fence sequencer

module fence_sequencer (
    input              clk,
    input              rst_n,

    input       [31:0] link_up,
    input       [19:0] holdoff_cycles,
    input      [127:0] walked,

    output reg  [31:0] link_up_seen,
    output reg  [31:0] freeze,
    output reg  [31:0] live,
    output reg  [63:0] link_state,
    output reg  [31:0] event_valid
);

    // State codes, equal to the event kinds of the log
    localparam [1:0] FENCED  = 2'd0;
    localparam [1:0] DOWN    = 2'd1;
    localparam [1:0] HOLDOFF = 2'd2;
    localparam [1:0] UP      = 2'd3;

    // Cycles in fenced before the walked reports are trusted. The partitions
    // lower fence_walked a few cycles after they see the freeze, so a report
    // left over from an earlier fence must not end this one.
    localparam [19:0] WALK_GUARD = 20'd7;

    reg  [19:0] holdoff_load;
    reg  [19:0] timer [0:31];
    reg  [1:0]  state_next [0:31];
    reg  [19:0] timer_next [0:31];

    // Register link-up at the pin
    // It samples the pin during reset too, so the first cycle after reset
    // sees the real link state instead of a reset value.
    always @(posedge clk) begin
        link_up_seen <= link_up;
    end

    // Register the hold-off start value
    always @(posedge clk) begin
        if (!rst_n) begin
            holdoff_load <= 20'd4095;
        end else begin
            holdoff_load <= holdoff_cycles - 20'd1;
        end
    end

    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : g_link
            wire [1:0] state         = link_state[2*p+1:2*p];
            wire       timer_expired = (timer[p] == 20'd0);
            wire       all_walked    = walked[p] & walked[32+p] & walked[64+p] & walked[96+p];

            // Step the link state
            always @(*) begin
                state_next[p] = state;
                timer_next[p] = timer[p] - {19'd0, !timer_expired};
                case (state)
                    UP: begin
                        if (!link_up_seen[p]) begin
                            state_next[p] = FENCED;
                            timer_next[p] = WALK_GUARD;
                        end
                    end
                    FENCED: begin
                        if (timer_expired && all_walked) begin
                            state_next[p] = DOWN;
                        end
                    end
                    DOWN: begin
                        if (link_up_seen[p]) begin
                            state_next[p] = HOLDOFF;
                            timer_next[p] = holdoff_load;
                        end
                    end
                    default: begin
                        if (!link_up_seen[p]) begin
                            state_next[p] = DOWN;
                        end else if (timer_expired) begin
                            state_next[p] = UP;
                        end
                    end
                endcase
            end

            // Update state, timer, masks and event
            always @(posedge clk) begin
                if (!rst_n) begin
                    link_state[2*p+1:2*p] <= UP;
                    timer[p]              <= 20'd0;
                    freeze[p]             <= 1'b0;
                    live[p]               <= 1'b1;
                    event_valid[p]        <= 1'b0;
                end else begin
                    link_state[2*p+1:2*p] <= state_next[p];
                    timer[p]              <= timer_next[p];
                    freeze[p]             <= (state_next[p] != UP);
                    live[p]               <= (state_next[p] == UP);
                    event_valid[p]        <= (state_next[p] != state);
                end
            end
        end
    endgenerate

endmodule
