// Purge counters

module purge_counters (
    input         clk,
    input         rst_n,
    input         scan_en,

    input  [3:0]  event_valid,
    input  [23:0] event_voq,

    input         read_request,
    input  [7:0]  read_index,
    output        read_done,
    output [63:0] read_value
);

    // Pending counts and written flags, 8 counters to a gated group
    wire [2559:0] pending;
    wire [255:0]  written;
    wire [31:0]   group_clock;

    // Registered purge events
    reg  [3:0]   hit_valid;
    reg  [23:0]  hit_voq;

    // Flush pipeline: issue, capture, data
    reg          issue_slot;
    reg  [7:0]   sweep_index;
    reg          apb_waiting;
    reg  [7:0]   apb_index;
    reg          issue_valid;
    reg          issue_apb;
    reg  [7:0]   issue_index;
    reg          capture_valid;
    reg          capture_apb;
    reg  [7:0]   capture_index;
    reg  [9:0]   capture_count;
    reg          capture_written;
    reg          data_valid;
    reg          data_apb;
    reg  [7:0]   data_index;
    reg  [9:0]   data_count;
    reg          data_written;
    reg  [63:0]  data_word;
    reg          done;

    // Memory port registers
    reg          ram_enable;
    reg          ram_write;
    reg  [7:0]   ram_address;
    reg  [63:0]  ram_write_data;
    wire [63:0]  ram_read_data;

    // Register the events at the top
    always @(posedge clk) begin
        if (!rst_n) begin
            hit_valid <= 4'd0;
        end else begin
            hit_valid <= event_valid;
        end
    end

    always @(posedge clk) begin
        hit_voq <= event_voq;
    end

    // Hold an APB read until a slot takes it
    wire apb_blocked   = capture_valid & (capture_index == apb_index);
    wire sweep_blocked = capture_valid & (capture_index == sweep_index);
    wire take_apb      = issue_slot & apb_waiting & !apb_blocked;
    wire take_sweep    = issue_slot & !take_apb & !sweep_blocked;

    always @(posedge clk) begin
        if (!rst_n) begin
            apb_waiting <= 1'b0;
        end else begin
            apb_waiting <= read_request | (apb_waiting & !take_apb);
        end
    end

    always @(posedge clk) begin
        if (read_request) begin
            apb_index <= read_index;
        end
    end

    // Issue a read every other cycle, APB first, else the next in the sweep
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_slot  <= 1'b0;
            sweep_index <= 8'd0;
            issue_valid <= 1'b0;
            issue_apb   <= 1'b0;
        end else begin
            issue_slot  <= !issue_slot;
            sweep_index <= sweep_index + {7'd0, take_sweep};
            issue_valid <= take_apb | take_sweep;
            issue_apb   <= take_apb;
        end
    end

    always @(posedge clk) begin
        issue_index <= take_apb ? apb_index : sweep_index;
    end

    // Capture and clear the pending count while the memory reads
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

    // Add the pending count; a word never written counts from zero
    wire [63:0] total = (data_word & {64{data_written}}) + {54'd0, data_count};
    wire        dirty = data_valid & (data_count != 10'd0);

    // Drive the memory: reads in issue slots, write-backs between them
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= take_apb | take_sweep | dirty;
            ram_write  <= !issue_slot;
        end
    end

    always @(posedge clk) begin
        ram_address <= issue_slot ? (take_apb ? apb_index : sweep_index) : data_index;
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

    ram_1p_256x64 u_pcount_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // Gate each group's clock to the cycles that change it
    genvar g;
    genvar k;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_group
            localparam integer GROUP = g;
            wire [2:0] group_voq = hit_voq[(g/8)*6+5:(g/8)*6+3];
            wire       hit_here  = hit_valid[g/8] & (group_voq == GROUP[2:0]);
            wire       take_here = issue_valid & (issue_index[7:3] == GROUP[4:0]);
            wire       mark_here = dirty & (data_index[7:3] == GROUP[4:0]);

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (!rst_n | hit_here | take_here | mark_here),
                .test_enable (scan_en),
                .gated_clk   (group_clock[g])
            );

            for (k = 8 * g; k < 8 * g + 8; k = k + 1) begin : g_counter
                localparam integer INDEX = k;
                wire [5:0] voq   = hit_voq[(k/64)*6+5:(k/64)*6];
                wire       hit   = hit_valid[k/64] & (voq == INDEX[5:0]);
                wire       take  = issue_valid & (issue_index == INDEX[7:0]);
                wire       mark  = dirty & (data_index == INDEX[7:0]);
                reg  [9:0] count;
                reg        stored;

                // Count one purge, after clearing what the flush took
                always @(posedge group_clock[g]) begin
                    if (!rst_n) begin
                        count  <= 10'd0;
                        stored <= 1'b0;
                    end else begin
                        count  <= (count & {10{!take}}) + {9'd0, hit};
                        stored <= stored | mark;
                    end
                end

                assign pending[10*k+9:10*k] = count;
                assign written[k]           = stored;
            end
        end
    endgenerate

    assign read_done  = done;
    assign read_value = ram_write_data;

endmodule
