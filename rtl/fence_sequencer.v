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
    output reg  [31:0] event_valid,
    output reg  [20:0] cycle_count
);

    // State codes, equal to the event kinds of the log
    localparam [1:0] FENCED  = 2'd0;
    localparam [1:0] DOWN    = 2'd1;
    localparam [1:0] HOLDOFF = 2'd2;
    localparam [1:0] UP      = 2'd3;

    // Cycles in fenced before the walked reports are trusted. The partitions
    // lower fence_walked a few cycles after they see the freeze, so a report
    // left over from an earlier fence must not end this one.
    localparam [19:0] WALK_GUARD = 20'd6;

    reg  [19:0] guard_end;
    reg  [19:0] holdoff_step;
    reg  [19:0] holdoff_end;
    reg  [19:0] deadline [0:31];
    reg  [31:0] guard_done;
    reg  [1:0]  state_next [0:31];

    // Register link-up at the pin
    // It samples the pin during reset too, so the first cycle after reset
    // sees the real link state instead of a reset value.
    always @(posedge clk) begin
        link_up_seen <= link_up;
    end

    // Count cycles and form the deadlines of a wait that starts now
    always @(posedge clk) begin
        if (!rst_n) begin
            cycle_count  <= 21'd0;
            guard_end    <= WALK_GUARD;
            holdoff_step <= 20'd4097;
            holdoff_end  <= 20'd4096;
        end else begin
            cycle_count  <= cycle_count + 21'd1;
            guard_end    <= cycle_count[19:0] + WALK_GUARD + 20'd1;
            holdoff_step <= holdoff_cycles + 20'd1;
            holdoff_end  <= cycle_count[19:0] + holdoff_step;
        end
    end

    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : g_link
            wire [1:0] state      = link_state[2*p+1:2*p];
            wire       time_up    = (deadline[p] == cycle_count[19:0]);
            wire       all_walked = walked[p] & walked[32+p] & walked[64+p] & walked[96+p];

            // Step the link state
            always @(*) begin
                state_next[p] = state;
                case (state)
                    UP: begin
                        if (!link_up_seen[p]) begin
                            state_next[p] = FENCED;
                        end
                    end
                    FENCED: begin
                        if (guard_done[p] && all_walked) begin
                            state_next[p] = DOWN;
                        end
                    end
                    DOWN: begin
                        if (link_up_seen[p]) begin
                            state_next[p] = HOLDOFF;
                        end
                    end
                    default: begin
                        if (!link_up_seen[p]) begin
                            state_next[p] = DOWN;
                        end else if (time_up) begin
                            state_next[p] = UP;
                        end
                    end
                endcase
            end

            // Start the guard on a fence and the hold-off on a return
            wire start_guard   = (state == UP) & !link_up_seen[p];
            wire start_holdoff = (state == DOWN) & link_up_seen[p];

            always @(posedge clk) begin
                if (start_guard) begin
                    deadline[p] <= guard_end;
                end else if (start_holdoff) begin
                    deadline[p] <= holdoff_end;
                end
            end

            // Update state, masks and event
            always @(posedge clk) begin
                if (!rst_n) begin
                    link_state[2*p+1:2*p] <= UP;
                    guard_done[p]         <= 1'b0;
                    freeze[p]             <= 1'b0;
                    live[p]               <= 1'b1;
                    event_valid[p]        <= 1'b0;
                end else begin
                    link_state[2*p+1:2*p] <= state_next[p];
                    guard_done[p]         <= (state == FENCED) & (guard_done[p] | time_up);
                    freeze[p]             <= (state_next[p] != UP);
                    live[p]               <= (state_next[p] == UP);
                    event_valid[p]        <= (state_next[p] != state);
                end
            end
        end
    endgenerate

endmodule
