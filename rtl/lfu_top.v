// Link fence unit top

module lfu_top (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [18:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [18:0]  scan_out,

    input          ing0_valid,
    input  [63:0]  ing0_data,
    output         ing0_ready,
    input          ing1_valid,
    input  [63:0]  ing1_data,
    output         ing1_ready,
    input          ing2_valid,
    input  [63:0]  ing2_data,
    output         ing2_ready,
    input          ing3_valid,
    input  [63:0]  ing3_data,
    output         ing3_ready,

    output         crd0_valid,
    output [15:0]  crd0_data,
    input          crd0_ready,
    output         crd1_valid,
    output [15:0]  crd1_data,
    input          crd1_ready,
    output         crd2_valid,
    output [15:0]  crd2_data,
    input          crd2_ready,
    output         crd3_valid,
    output [15:0]  crd3_data,
    input          crd3_ready,

    input          sch0_req_valid,
    input  [5:0]   sch0_req_voq,
    output         sch0_rsp_valid,
    output [33:0]  sch0_rsp_data,
    input          sch1_req_valid,
    input  [5:0]   sch1_req_voq,
    output         sch1_rsp_valid,
    output [33:0]  sch1_rsp_data,
    input          sch2_req_valid,
    input  [5:0]   sch2_req_voq,
    output         sch2_rsp_valid,
    output [33:0]  sch2_rsp_data,
    input          sch3_req_valid,
    input  [5:0]   sch3_req_voq,
    output         sch3_rsp_valid,
    output [33:0]  sch3_rsp_data,

    input  [31:0]  link_up,

    input          apb_sel,
    input          apb_enable,
    input          apb_write,
    input  [11:0]  apb_addr,
    input  [31:0]  apb_wdata,
    output [31:0]  apb_rdata,
    output         apb_ready,
    output         apb_slverr
);

    wire         core_rst_n;
    wire         apb_rst_n;

    wire [31:0]  freeze;
    wire [31:0]  live;
    wire [127:0] walked;
    wire [31:0]  link_up_seen;
    wire [63:0]  link_state;
    wire [31:0]  event_valid;
    wire [20:0]  cycle_count;
    wire [19:0]  holdoff_cycles;

    wire [3:0]   dequeue_valid;
    wire [3:0]   dequeue_tc;
    wire [27:0]  dequeue_units;
    wire [3:0]   purge_valid;
    wire [3:0]   purge_tc;
    wire [27:0]  purge_units;
    wire [3:0]   pcount_valid;
    wire [23:0]  pcount_voq;

    wire         request;
    wire [9:0]   request_address;
    wire [31:0]  request_data;
    wire         request_write;
    wire         acknowledge;
    wire [31:0]  response_data;
    wire         response_error;

    wire         log_read_request;
    wire [5:0]   log_read_index;
    wire         log_read_done;
    wire [27:0]  log_read_data;
    wire [5:0]   log_write_index;
    wire         log_wrapped;
    wire         pcount_read_request;
    wire [7:0]   pcount_read_index;
    wire         pcount_read_done;
    wire [63:0]  pcount_read_value;

    // Synchronize each domain's reset
    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk         (pclk),
        .reset_in_n  (presetn),
        .reset_out_n (apb_rst_n)
    );

    lfu_port u_port0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0]),
        .sch_req_valid (sch0_req_valid),
        .sch_req_voq   (sch0_req_voq),
        .sch_rsp_valid (sch0_rsp_valid),
        .sch_rsp_data  (sch0_rsp_data),
        .ing_valid     (ing0_valid),
        .ing_data      (ing0_data),
        .ing_ready     (ing0_ready),
        .crd_deq_valid (dequeue_valid[0]),
        .crd_deq_tc    (dequeue_tc[0]),
        .crd_deq_units (dequeue_units[6:0]),
        .crd_pg_valid  (purge_valid[0]),
        .crd_pg_tc     (purge_tc[0]),
        .crd_pg_units  (purge_units[6:0]),
        .fence_freeze  (freeze),
        .fence_live    (live),
        .fence_walked  (walked[31:0]),
        .pcnt_valid    (pcount_valid[0]),
        .pcnt_voq      (pcount_voq[5:0])
    );

    lfu_port u_port1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4]),
        .sch_req_valid (sch1_req_valid),
        .sch_req_voq   (sch1_req_voq),
        .sch_rsp_valid (sch1_rsp_valid),
        .sch_rsp_data  (sch1_rsp_data),
        .ing_valid     (ing1_valid),
        .ing_data      (ing1_data),
        .ing_ready     (ing1_ready),
        .crd_deq_valid (dequeue_valid[1]),
        .crd_deq_tc    (dequeue_tc[1]),
        .crd_deq_units (dequeue_units[13:7]),
        .crd_pg_valid  (purge_valid[1]),
        .crd_pg_tc     (purge_tc[1]),
        .crd_pg_units  (purge_units[13:7]),
        .fence_freeze  (freeze),
        .fence_live    (live),
        .fence_walked  (walked[63:32]),
        .pcnt_valid    (pcount_valid[1]),
        .pcnt_voq      (pcount_voq[11:6])
    );

    lfu_port u_port2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8]),
        .sch_req_valid (sch2_req_valid),
        .sch_req_voq   (sch2_req_voq),
        .sch_rsp_valid (sch2_rsp_valid),
        .sch_rsp_data  (sch2_rsp_data),
        .ing_valid     (ing2_valid),
        .ing_data      (ing2_data),
        .ing_ready     (ing2_ready),
        .crd_deq_valid (dequeue_valid[2]),
        .crd_deq_tc    (dequeue_tc[2]),
        .crd_deq_units (dequeue_units[20:14]),
        .crd_pg_valid  (purge_valid[2]),
        .crd_pg_tc     (purge_tc[2]),
        .crd_pg_units  (purge_units[20:14]),
        .fence_freeze  (freeze),
        .fence_live    (live),
        .fence_walked  (walked[95:64]),
        .pcnt_valid    (pcount_valid[2]),
        .pcnt_voq      (pcount_voq[17:12])
    );

    lfu_port u_port3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12]),
        .sch_req_valid (sch3_req_valid),
        .sch_req_voq   (sch3_req_voq),
        .sch_rsp_valid (sch3_rsp_valid),
        .sch_rsp_data  (sch3_rsp_data),
        .ing_valid     (ing3_valid),
        .ing_data      (ing3_data),
        .ing_ready     (ing3_ready),
        .crd_deq_valid (dequeue_valid[3]),
        .crd_deq_tc    (dequeue_tc[3]),
        .crd_deq_units (dequeue_units[27:21]),
        .crd_pg_valid  (purge_valid[3]),
        .crd_pg_tc     (purge_tc[3]),
        .crd_pg_units  (purge_units[27:21]),
        .fence_freeze  (freeze),
        .fence_live    (live),
        .fence_walked  (walked[127:96]),
        .pcnt_valid    (pcount_valid[3]),
        .pcnt_voq      (pcount_voq[23:18])
    );

    // Tie off the top's own chains until scan insertion
    assign scan_out[18:16] = 3'd0;

    fence_sequencer u_fence_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .link_up        (link_up),
        .holdoff_cycles (holdoff_cycles),
        .walked         (walked),
        .link_up_seen   (link_up_seen),
        .freeze         (freeze),
        .live           (live),
        .link_state     (link_state),
        .event_valid    (event_valid),
        .cycle_count    (cycle_count)
    );

    credit_merge u_credit0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .dequeue_valid (dequeue_valid[0]),
        .dequeue_tc    (dequeue_tc[0]),
        .dequeue_units (dequeue_units[6:0]),
        .purge_valid   (purge_valid[0]),
        .purge_tc      (purge_tc[0]),
        .purge_units   (purge_units[6:0]),
        .credit_valid  (crd0_valid),
        .credit_data   (crd0_data),
        .credit_ready  (crd0_ready)
    );

    credit_merge u_credit1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .dequeue_valid (dequeue_valid[1]),
        .dequeue_tc    (dequeue_tc[1]),
        .dequeue_units (dequeue_units[13:7]),
        .purge_valid   (purge_valid[1]),
        .purge_tc      (purge_tc[1]),
        .purge_units   (purge_units[13:7]),
        .credit_valid  (crd1_valid),
        .credit_data   (crd1_data),
        .credit_ready  (crd1_ready)
    );

    credit_merge u_credit2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .dequeue_valid (dequeue_valid[2]),
        .dequeue_tc    (dequeue_tc[2]),
        .dequeue_units (dequeue_units[20:14]),
        .purge_valid   (purge_valid[2]),
        .purge_tc      (purge_tc[2]),
        .purge_units   (purge_units[20:14]),
        .credit_valid  (crd2_valid),
        .credit_data   (crd2_data),
        .credit_ready  (crd2_ready)
    );

    credit_merge u_credit3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .dequeue_valid (dequeue_valid[3]),
        .dequeue_tc    (dequeue_tc[3]),
        .dequeue_units (dequeue_units[27:21]),
        .purge_valid   (purge_valid[3]),
        .purge_tc      (purge_tc[3]),
        .purge_units   (purge_units[27:21]),
        .credit_valid  (crd3_valid),
        .credit_data   (crd3_data),
        .credit_ready  (crd3_ready)
    );

    purge_counters u_purge_counters (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .event_valid  (pcount_valid),
        .event_voq    (pcount_voq),
        .read_request (pcount_read_request),
        .read_index   (pcount_read_index),
        .read_done    (pcount_read_done),
        .read_value   (pcount_read_value)
    );

    event_log u_event_log (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .event_valid  (event_valid),
        .link_state   (link_state),
        .cycle_count  (cycle_count),
        .read_request (log_read_request),
        .read_index   (log_read_index),
        .read_done    (log_read_done),
        .read_data    (log_read_data),
        .write_index  (log_write_index),
        .wrapped      (log_wrapped)
    );

    core_regs u_core_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .request             (request),
        .request_address     (request_address),
        .request_data        (request_data),
        .request_write       (request_write),
        .acknowledge         (acknowledge),
        .response_data       (response_data),
        .response_error      (response_error),
        .link_up_seen        (link_up_seen),
        .live                (live),
        .freeze              (freeze),
        .link_state          (link_state),
        .holdoff_cycles      (holdoff_cycles),
        .log_write_index     (log_write_index),
        .log_wrapped         (log_wrapped),
        .log_read_request    (log_read_request),
        .log_read_index      (log_read_index),
        .log_read_done       (log_read_done),
        .log_read_data       (log_read_data),
        .pcount_read_request (pcount_read_request),
        .pcount_read_index   (pcount_read_index),
        .pcount_read_done    (pcount_read_done),
        .pcount_read_value   (pcount_read_value)
    );

    apb_regs u_apb_regs (
        .pclk            (pclk),
        .reset_n         (apb_rst_n),
        .presetn         (presetn),
        .apb_sel         (apb_sel),
        .apb_enable      (apb_enable),
        .apb_write       (apb_write),
        .apb_addr        (apb_addr),
        .apb_wdata       (apb_wdata),
        .apb_rdata       (apb_rdata),
        .apb_ready       (apb_ready),
        .apb_slverr      (apb_slverr),
        .core_reset_n    (rst_n),
        .request         (request),
        .request_address (request_address),
        .request_data    (request_data),
        .request_write   (request_write),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error)
    );

endmodule
