// Purge counters, one traffic class

module purge_counters (
    input         clk,
    input         rst_n,
    input         scan_en,

    input  [3:0]  event_valid,
    // The class bit (bit 0 of each partition's VOQ) is always zero here
    /* verilator lint_off UNUSEDSIGNAL */
    input  [23:0] event_voq,
    /* verilator lint_on UNUSEDSIGNAL */

    // Indexes 128 to 255 are refused by the register file, so bit 7 is zero
    input         read_request,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]  read_index,
    /* verilator lint_on UNUSEDSIGNAL */
    output        read_done,
    output [63:0] read_value
);

    // Pending counts run free modulo 1024. The memory word keeps the total as
    // of its last flush, and its low 10 bits equal the pending count then, so
    // a flush adds the difference and never has to clear the count.
    wire [1279:0] pending;
    wire [127:0]  written;
    wire [15:0]   group_clock;

    // Registered purge events, the egress port of each partition's VOQ
    reg  [3:0]    hit_valid;
    reg  [19:0]   hit_port;
    wire [39:0]   hit_next;

    // Flush pipeline: issue, capture, data
    reg           issue_slot;
    reg  [6:0]    sweep_index;
    reg           apb_waiting;
    reg  [6:0]    apb_index;
    reg           issue_valid;
    reg           issue_apb;
    reg  [6:0]    issue_index;
    reg           capture_valid;
    reg           capture_apb;
    reg  [6:0]    capture_index;
    reg  [9:0]    capture_count;
    reg           capture_written;
    reg           data_valid;
    reg           data_apb;
    reg  [6:0]    data_index;
    reg  [9:0]    data_count;
    reg           data_written;
    reg  [63:0]   data_word;
    reg           done;

    // Memory port registers
    reg           ram_enable;
    reg           ram_write;
    reg  [6:0]    ram_address;
    reg  [63:0]   ram_write_data;
    wire [63:0]   ram_read_data;

    // Register the events at the top
    always @(posedge clk) begin
        if (!rst_n) begin
            hit_valid <= 4'd0;
        end else begin
            hit_valid <= event_valid;
        end
    end

    always @(posedge clk) begin
        hit_port <= {event_voq[23:19], event_voq[17:13], event_voq[11:7], event_voq[5:1]};
    end

    // Hold an APB read until the next issue slot
    wire take_apb   = issue_slot & apb_waiting;
    wire take_sweep = issue_slot & !apb_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            apb_waiting <= 1'b0;
        end else begin
            apb_waiting <= read_request | (apb_waiting & !issue_slot);
        end
    end

    always @(posedge clk) begin
        if (read_request) begin
            apb_index <= read_index[6:0];
        end
    end

    // Issue a read every other cycle, APB first, else the next in the sweep
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_slot  <= 1'b0;
            sweep_index <= 7'd0;
            issue_valid <= 1'b0;
            issue_apb   <= 1'b0;
        end else begin
            issue_slot  <= !issue_slot;
            sweep_index <= sweep_index + {6'd0, take_sweep};
            issue_valid <= issue_slot;
            issue_apb   <= take_apb;
        end
    end

    wire [6:0] issue_next = take_apb ? apb_index : sweep_index;

    always @(posedge clk) begin
        issue_index <= issue_next;
    end

    // Capture the pending count while the memory reads
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        capture_apb     <= issue_apb;
        capture_index   <= issue_index;
        capture_count   <= pending[10*issue_index+:10];
        capture_written <= written[issue_index];
    end

    // Register the memory word
    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= capture_valid;
        end
    end

    always @(posedge clk) begin
        data_apb     <= capture_apb;
        data_index   <= capture_index;
        data_count   <= capture_count;
        data_written <= capture_written;
        data_word    <= ram_read_data;
    end

    // Add what was counted since the last flush; a word never written is zero
    wire [63:0] stored  = data_word & {64{data_written}};
    wire        wrap    = (data_count < stored[9:0]);
    wire [63:0] total   = {stored[63:10] + {53'd0, wrap}, data_count};
    wire        changed = data_valid & (data_count != stored[9:0]);

    // Drive the memory: reads in issue slots, write-backs between them
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= issue_slot | changed;
            ram_write  <= !issue_slot;
        end
    end

    always @(posedge clk) begin
        ram_address <= issue_slot ? issue_next : data_index;
    end

    always @(posedge clk) begin
        if (data_valid) begin
            ram_write_data <= total;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= data_valid & data_apb;
        end
    end

    ram_1p_128x64 u_pcount_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // Count each partition's event with one incrementer
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_partition
            wire [4:0] port    = hit_port[5*n+4:5*n];
            wire [9:0] current = pending[320*n+10*port+:10];

            // Load zero into every count while in reset
            assign hit_next[10*n+9:10*n] = (current + 10'd1) & {10{rst_n}};
        end
    endgenerate

    // Gate each group of 8 counts to the cycles that change it
    genvar g;
    genvar k;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            localparam integer GROUP = g;
            wire [1:0] group_port = hit_port[(g/4)*5+4:(g/4)*5+3];
            wire       hit_here   = hit_valid[g/4] & (group_port == GROUP[1:0]);
            wire       mark_here  = changed & (data_index[6:3] == GROUP[3:0]);

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (!rst_n | hit_here | mark_here),
                .test_enable (scan_en),
                .gated_clk   (group_clock[g])
            );

            for (k = 8 * g; k < 8 * g + 8; k = k + 1) begin : g_counter
                localparam integer INDEX = k;
                wire [4:0] port = hit_port[(k/32)*5+4:(k/32)*5];
                wire       load = !rst_n | (hit_valid[k/32] & (port == INDEX[4:0]));
                wire       mark = changed & (data_index == INDEX[6:0]);
                reg  [9:0] count;
                reg        stored_once;

                always @(posedge group_clock[g]) begin
                    count <= load ? hit_next[(k/32)*10+9:(k/32)*10] : count;
                end

                always @(posedge group_clock[g]) begin
                    if (!rst_n) begin
                        stored_once <= 1'b0;
                    end else begin
                        stored_once <= stored_once | mark;
                    end
                end

                assign pending[10*k+9:10*k] = count;
                assign written[k]           = stored_once;
            end
        end
    endgenerate

    assign read_done  = done;
    assign read_value = ram_write_data;

endmodule
