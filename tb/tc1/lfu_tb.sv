// Link fence unit testbench, one traffic class

`timescale 1ns / 1ps

module lfu_tb;
  import lfu_model_pkg::*;

  localparam int SCHED_OFF = 0;
  localparam int SCHED_BUSY = 1;
  localparam int SCHED_DRAIN = 2;
  localparam int SCHED_RANDOM = 3;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_HOLDOFF = 12'h004;
  localparam bit [11:0] ADDR_LINK_UP = 12'h008;
  localparam bit [11:0] ADDR_LIVE = 12'h00c;
  localparam bit [11:0] ADDR_FROZEN = 12'h010;
  localparam bit [11:0] ADDR_DOWN = 12'h014;
  localparam bit [11:0] ADDR_HOLDING = 12'h018;
  localparam bit [11:0] ADDR_LOG_STATUS = 12'h01c;
  localparam bit [11:0] ADDR_LOG = 12'h100;
  localparam bit [11:0] ADDR_PCOUNT = 12'h800;
  localparam bit [31:0] ID_VALUE = 32'h4C465512;

  // Registers start at random in gate-level runs, so the first edges of the
  // reset at time zero are not judged.
  localparam int STARTUP_CYCLES = 8;

  // Clocks and resets
  real period_ns;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  // Ports of the unit
  logic [3:0] ing_valid;
  logic [63:0] ing_data[PORTS];
  wire [3:0] ing_ready;
  wire [3:0] crd_valid;
  wire [15:0] crd_data[PORTS];
  logic [3:0] crd_ready;
  logic [3:0] req_valid;
  logic [5:0] req_voq[PORTS];
  wire [3:0] rsp_valid;
  wire [33:0] rsp_data[PORTS];
  logic [31:0] link_up;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [11:0] apb_addr = 0;
  logic [31:0] apb_wdata = 0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 0;
  logic [18:0] scan_in = 0;
  wire [18:0] scan_out;

  lfu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing0_valid(ing_valid[0]),
    .ing0_data(ing_data[0]),
    .ing0_ready(ing_ready[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_data(ing_data[1]),
    .ing1_ready(ing_ready[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_data(ing_data[2]),
    .ing2_ready(ing_ready[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_data(ing_data[3]),
    .ing3_ready(ing_ready[3]),
    .crd0_valid(crd_valid[0]),
    .crd0_data(crd_data[0]),
    .crd0_ready(crd_ready[0]),
    .crd1_valid(crd_valid[1]),
    .crd1_data(crd_data[1]),
    .crd1_ready(crd_ready[1]),
    .crd2_valid(crd_valid[2]),
    .crd2_data(crd_data[2]),
    .crd2_ready(crd_ready[2]),
    .crd3_valid(crd_valid[3]),
    .crd3_data(crd_data[3]),
    .crd3_ready(crd_ready[3]),
    .sch0_req_valid(req_valid[0]),
    .sch0_req_voq(req_voq[0]),
    .sch0_rsp_valid(rsp_valid[0]),
    .sch0_rsp_data(rsp_data[0]),
    .sch1_req_valid(req_valid[1]),
    .sch1_req_voq(req_voq[1]),
    .sch1_rsp_valid(rsp_valid[1]),
    .sch1_rsp_data(rsp_data[1]),
    .sch2_req_valid(req_valid[2]),
    .sch2_req_voq(req_voq[2]),
    .sch2_rsp_valid(rsp_valid[2]),
    .sch2_rsp_data(rsp_data[2]),
    .sch3_req_valid(req_valid[3]),
    .sch3_req_voq(req_voq[3]),
    .sch3_rsp_valid(rsp_valid[3]),
    .sch3_rsp_data(rsp_data[3]),
    .link_up(link_up),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  // Bench state
  lfu_model model;
  longint cycle = 0;
  string test_name;
  int seed;
  longint watchdog_cycles = 200000;
  bit [63:0] ing_queue[PORTS][$];

  // Requests as codes {p, class bit}, where -1 leaves a cycle idle
  int req_queue[PORTS][$];
  int req_at[PORTS][longint];
  int pin_plan[longint][$];
  int serial[PORTS];
  longint accepted_total[PORTS];
  longint desc_total[PORTS];

  // Traffic profiles
  bit gen_on[PORTS];
  bit [7:0] gen_destinations[PORTS];
  int gen_plane[PORTS];
  int gen_tc[PORTS];
  int gen_rate[PORTS];
  int length_min = 1;
  int length_max = 127;
  int sched_mode[PORTS];
  bit [63:0] sched_voqs[PORTS];
  int sched_rate[PORTS];
  int sched_pointer[PORTS];
  bit sched_fenced[PORTS];
  longint drain_start;
  int crd_ready_pct[PORTS];

  // Core reset tracking
  bit core_in_reset = 1;
  int release_edges = 0;
  longint reset_fall_cycle = 0;
  longint reset_end_cycle = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

  // Monitor: every transfer at the rising edge goes to the model
  always @(posedge clk) begin
    bit reset_begins;
    int kind;
    cycle++;
    reset_begins = !rst_n && !core_in_reset;
    model.clock(cycle, link_up);

    // Judge no output before the first reset has reached every register
    if (cycle > STARTUP_CYCLES)
      observe();
    else if (ing_valid != 0 || req_valid != 0)
      model.fail("bench drove a transfer before the unit was reset");

    if (reset_begins) begin
      core_in_reset = 1;
      release_edges = 0;
      reset_fall_cycle = cycle;
      model.core_reset_fall(cycle);
    end else if (core_in_reset && rst_n) begin
      release_edges++;
      if (release_edges == 2) begin
        core_in_reset = 0;
        reset_end_cycle = cycle;
        model.core_reset_release(cycle);
      end
    end

    if (core_in_reset)
      kind = cycle <= reset_fall_cycle + 2 ? REQUEST_OPTIONAL : REQUEST_DROPPED;
    else if (cycle == reset_end_cycle)
      kind = REQUEST_OPTIONAL;
    else
      kind = REQUEST_REQUIRED;
    for (int n = 0; n < PORTS; n++)
      if (req_valid[n])
        model.request(n, req_voq[n], cycle, kind);
  end

  function automatic void observe();
    for (int n = 0; n < PORTS; n++) begin
      if (ing_valid[n] && ing_ready[n]) begin
        if (!rst_n)
          model.fail($sformatf("port %0d accepted a descriptor while rst_n is low", n));
        model.accept(n, ing_data[n], cycle);
        void'(ing_queue[n].pop_front());
        accepted_total[n]++;
      end
      if (!rst_n && ing_ready[n])
        model.fail($sformatf("port %0d: ingress ready high while rst_n is low", n));
      if (rsp_valid[n] && rsp_data[n][33:32] == STATUS_DESC && !core_in_reset)
        desc_total[n]++;
      model.response(n, rsp_valid[n], rsp_data[n], cycle);
      if (crd_valid[n] && crd_ready[n])
        model.credit(n, crd_data[n], cycle);
      model.credit_edge(n, crd_valid[n], crd_ready[n], crd_data[n], cycle);
      if (rst_n && !core_in_reset && cycle > reset_end_cycle + 16)
        model.check_ready(n, ing_ready[n]);
    end
  endfunction

  // Drivers: inputs change at the falling edge
  always @(negedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      drive_ingress(n);
      drive_request(n);
      crd_ready[n] = crd_ready_pct[n] >= 100 || $urandom_range(99) < crd_ready_pct[n];
    end
  end

  function automatic bit [63:0] new_word(int n, int destination, int plane, int tc, int length);
    bit [7:0] hash;
    hash = 8'($urandom);
    if (plane >= 0)
      hash = hash_for_plane(plane, hash);
    if (tc < 0)
      tc = $urandom_range(1);
    if (length <= 0)
      length = $urandom_range(length_max, length_min);
    serial[n]++;
    return make_word(make_descriptor(n, serial[n], 8'($urandom)), length, tc, destination, hash, 13'($urandom));
  endfunction

  function automatic void send(int n, int destination, int plane, int tc, int length);
    ing_queue[n].push_back(new_word(n, destination, plane, tc, length));
  endfunction

  function automatic void drive_ingress(int n);
    if (ing_queue[n].size() == 0 && gen_on[n] && $urandom_range(99) < gen_rate[n]) begin
      int destination;
      do
        destination = $urandom_range(7);
      while (!gen_destinations[n][destination]);
      send(n, destination, gen_plane[n], gen_tc[n], 0);
    end
    ing_valid[n] = ing_queue[n].size() > 0;
    if (ing_queue[n].size() > 0)
      ing_data[n] = ing_queue[n][0];
    else
      ing_data[n] = {$urandom, $urandom};
  endfunction

  // Pick a VOQ and return its request code, {p, class bit}, with the
  // class bit at random
  function automatic int scheduler_pick(int n);
    longint r = cycle + 1;
    if (sched_mode[n] == SCHED_OFF)
      return -1;
    if ($urandom_range(99) >= sched_rate[n])
      return -1;
    if (sched_mode[n] == SCHED_RANDOM) begin
      int voq;
      do
        voq = $urandom_range(VOQS - 1);
      while (!sched_voqs[n][voq]);
      return 2 * voq + $urandom_range(1);
    end
    for (int i = 0; i < VOQS; i++) begin
      int voq = (sched_pointer[n] + i) % VOQS;
      int have;
      if (!sched_voqs[n][voq])
        continue;
      if (sched_mode[n] == SCHED_DRAIN) begin
        if (model.ports[n].last_empty[voq] > drain_start)
          continue;
        have = model.voq_depth(n, voq);
      end else begin
        if (!sched_fenced[n] && model.link_frozen_now(voq))
          continue;
        have = model.visible(n, voq, r);
      end
      if (have > model.ports[n].outstanding[voq]) begin
        sched_pointer[n] = (voq + 1) % VOQS;
        return 2 * voq + $urandom_range(1);
      end
    end
    return -1;
  endfunction

  function automatic void drive_request(int n);
    int voq;
    if (req_at[n].exists(cycle + 1)) begin
      voq = req_at[n][cycle + 1];
      req_at[n].delete(cycle + 1);
    end else if (req_queue[n].size() > 0)
      voq = req_queue[n].pop_front();
    else
      voq = scheduler_pick(n);
    req_valid[n] = voq >= 0;
    req_voq[n] = voq >= 0 ? 6'(voq) : 6'($urandom);
  endfunction

  // Steps of the tests run just after a rising edge
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Link-up changes planned for the edge that registers them: link in bits
  // 4:0, level in bit 5
  function automatic void plan_pin(longint at, int link, bit level);
    pin_plan[at].push_back(link | (int'(level) << 5));
  endfunction

  task automatic run_until(longint last);
    while (cycle < last) begin
      if (pin_plan.exists(cycle + 1)) begin
        foreach (pin_plan[cycle + 1][i])
          link_up[pin_plan[cycle + 1][i] & 31] = pin_plan[cycle + 1][i][5];
        pin_plan.delete(cycle + 1);
      end
      tick();
    end
  endtask

  function automatic void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void traffic(int n, bit on, bit [7:0] destinations = 8'hff, int plane = -1, int tc = -1,
                                  int rate = 100);
    gen_on[n] = on;
    gen_destinations[n] = destinations;
    gen_plane[n] = plane;
    gen_tc[n] = tc;
    gen_rate[n] = rate;
  endfunction

  function automatic void schedule(int n, int mode, bit [63:0] voqs = '1, int rate = 100, bit fenced = 0);
    sched_mode[n] = mode;
    sched_voqs[n] = voqs;
    sched_rate[n] = rate;
    sched_fenced[n] = fenced;
  endfunction

  function automatic void all_traffic(bit on, bit [7:0] destinations = 8'hff, int plane = -1, int tc = -1,
                                      int rate = 100);
    for (int n = 0; n < PORTS; n++)
      traffic(n, on, destinations, plane, tc, rate);
  endfunction

  function automatic void all_schedule(int mode, bit [63:0] voqs = '1, int rate = 100, bit fenced = 0);
    for (int n = 0; n < PORTS; n++)
      schedule(n, mode, voqs, rate, fenced);
  endfunction

  function automatic bit [63:0] destination_voqs(bit [7:0] destinations);
    bit [63:0] voqs = '0;
    for (int voq = 0; voq < VOQS; voq++)
      if (destinations[voq >> 2])
        voqs[voq] = 1;
    return voqs;
  endfunction

  task automatic wait_sent(int limit = 4000);
    int waited = 0;
    while (waited < limit && (ing_queue[0].size() + ing_queue[1].size() + ing_queue[2].size() +
                              ing_queue[3].size()) > 0) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      model.fail("ingress queues did not empty");
  endtask

  // Core reset, asserted between edges so that ready must fall before the next one
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    #(period_ns * 0.05);
    if (ing_ready !== 4'b0)
      model.fail($sformatf("ingress ready %b just after rst_n fell", ing_ready));
    tick(cycles);
    #(period_ns * 0.15);
    rst_n = 1;
    tick();
  endtask

  task automatic wait_core_ready(int limit = 100);
    int waited = 0;
    while (ing_ready != 4'hf && waited < limit) begin
      tick();
      waited++;
    end
    if (ing_ready != 4'hf)
      model.fail("ingress ready did not rise after the core reset");
  endtask

  // APB master: inputs change at the falling edge of pclk, the reply is sampled at the rising one
  bit apb_busy = 0;
  bit apb_seen_ready;
  bit apb_seen_slverr;
  bit [31:0] apb_seen_rdata;
  longint apb_accesses = 0;

  always @(posedge pclk) begin
    apb_seen_ready = apb_ready;
    apb_seen_slverr = apb_slverr;
    apb_seen_rdata = apb_rdata;
    if (!presetn && apb_ready)
      model.fail("apb_ready high while presetn is low");
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit done);
    int waits = 0;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;
    done = 0;
    rdata = 0;
    slverr = 0;
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1;
    while (presetn && waits < 400) begin
      @(negedge pclk);
      waits++;
      if (apb_seen_ready && presetn) begin
        done = 1;
        break;
      end
    end
    if (done) begin
      rdata = apb_seen_rdata;
      slverr = apb_seen_slverr;
      apb_accesses++;
    end else if (presetn) begin
      model.fail($sformatf("APB access to %03h never ended", address));
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = 12'($urandom);
    apb_wdata = $urandom;
    apb_busy = 0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    bit done;
    apb_access(0, address, 0, data, slverr, done);
    if (done && slverr)
      model.fail($sformatf("APB read of %03h ended with slverr", address));
  endtask

  task automatic apb_write_expect(input bit [11:0] address, input bit [31:0] data, input bit error_expected);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1, address, data, rdata, slverr, done);
    if (done && slverr != error_expected)
      model.fail($sformatf("APB write of %08h to %03h: slverr %0d, expected %0d", data, address, slverr,
                           error_expected));
  endtask

  task automatic write_holdoff(input bit [31:0] value);
    bit [31:0] data;
    bit [31:0] expected;
    expected = holdoff_written(value);
    apb_write_expect(ADDR_HOLDOFF, value, 0);
    apb_read(ADDR_HOLDOFF, data);
    if (data != expected)
      model.fail($sformatf("HOLDOFF reads %0d after a write of %0d", data, value));
    model.holdoff = data;
  endtask

  task automatic read_counter(input int counter, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    apb_read(ADDR_PCOUNT + 12'(8 * counter), low);
    apb_read(ADDR_PCOUNT + 12'(8 * counter + 4), high);
    value = {high, low};
  endtask

  task automatic wait_register(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value,
                               input int limit, input string what);
    bit [31:0] data;
    longint start = cycle;
    do begin
      apb_read(address, data);
    end while ((data & mask) != value && cycle - start < limit);
    if ((data & mask) != value)
      model.fail($sformatf("%s: register %03h reads %08h, waited for %08h under mask %08h", what, address, data,
                           value, mask));
    tick();
  endtask

  // Confirm the down state of links over APB and tell the model
  task automatic wait_down(input bit [31:0] links, input int limit = 1500);
    wait_register(ADDR_DOWN, links, links, limit, "links down");
    for (int p = 0; p < LINKS; p++)
      if (links[p])
        model.link_down_seen(p);
  endtask

  task automatic wait_live(input bit [31:0] links, input int limit = 6000);
    wait_register(ADDR_LIVE, links, links, limit, "links live");
    for (int p = 0; p < LINKS; p++)
      if (links[p])
        model.link_live_seen(p);
  endtask

  task automatic check_masks();
    bit [31:0] live;
    bit [31:0] frozen;
    bit [31:0] down;
    bit [31:0] holding;
    bit [31:0] settled;
    bit [31:0] pins;
    settled = model.settled_mask();
    apb_read(ADDR_LINK_UP, pins);
    apb_read(ADDR_LIVE, live);
    apb_read(ADDR_FROZEN, frozen);
    apb_read(ADDR_DOWN, down);
    apb_read(ADDR_HOLDING, holding);
    tick();
    settled &= model.settled_mask();
    if (pins != link_up)
      model.fail($sformatf("LINK_UP reads %08h, pins are %08h", pins, link_up));
    model.check_masks(live, frozen, down, holding, settled);
  endtask

  task automatic check_event_log();
    bit [31:0] status;
    bit [31:0] data;
    bit [27:0] entries[$];
    int total;
    int first;
    apb_read(ADDR_LOG_STATUS, status);
    total = status[8] ? LOG_DEPTH : int'(status[5:0]);
    first = status[8] ? int'(status[5:0]) : 0;
    for (int i = 0; i < total; i++) begin
      apb_read(ADDR_LOG + 12'(4 * ((first + i) % LOG_DEPTH)), data);
      entries.push_back(data[27:0]);
    end
    tick();
    progress($sformatf("event log holds %0d entries, %0d events seen", total, model.log_total()));
    model.check_log(status, entries);
  endtask

  // Empty every VOQ through the scheduler, with every link up and live
  task automatic drain(int limit = 6000);
    longint start;
    bit busy;
    all_traffic(0);
    if (link_up != '1)
      link_up = '1;
    wait_live('1);
    all_schedule(SCHED_BUSY);
    wait_sent();
    tick(THAW_BOUND / 4);
    drain_start = cycle;
    all_schedule(SCHED_DRAIN);
    start = cycle;
    do begin
      tick(8);
      busy = 0;
      for (int n = 0; n < PORTS; n++)
        for (int voq = 0; voq < VOQS; voq++)
          if ((model.voq_depth(n, voq) > 0 && model.ports[n].last_empty[voq] <= drain_start) || model.ports[n].outstanding[voq] > 0)
            busy = 1;
    end while (busy && cycle - start < limit);
    all_schedule(SCHED_OFF);
    if (busy)
      model.fail("drain did not finish");
    for (int voq = 0; voq < VOQS; voq++)
      for (int n = 0; n < PORTS; n++)
        req_queue[n].push_back(2 * voq + ((voq + n) & 1));
    tick(VOQS + 8);
    model.finish_drain();
  endtask

  task automatic settle_credits();
    int quiet = 0;
    int waited = 0;
    for (int n = 0; n < PORTS; n++)
      crd_ready_pct[n] = 100;
    while (quiet < 16 && waited < 2000) begin
      tick();
      waited++;
      quiet = crd_valid == 4'b0 ? quiet + 1 : 0;
    end
  endtask

  task automatic check_counters(input int extra);
    longint value;
    int checked = 0;
    for (int counter = 0; counter < PORTS * VOQS; counter++)
      if (model.counter_expected(counter) > 0) begin
        read_counter(counter, value);
        model.check_counter(counter, value);
        checked++;
      end
    repeat (extra) begin
      int counter = $urandom_range(PORTS * VOQS - 1);
      read_counter(counter, value);
      model.check_counter(counter, value);
      checked++;
    end
    tick();
    progress($sformatf("%0d purge counters read", checked));
  endtask

  // Every counter, as 64-bit pairs or low halves alone
  task automatic check_all_counters(input bit pairs, input bit zero);
    bit [31:0] low;
    longint value;
    for (int counter = 0; counter < PORTS * VOQS; counter++) begin
      if (pairs) begin
        read_counter(counter, value);
      end else begin
        apb_read(ADDR_PCOUNT + 12'(8 * counter), low);
        value = low;
      end
      if (zero && value != 0)
        model.fail($sformatf("purge counter %0d reads %0d after a core reset", counter, value));
      else if (!zero)
        model.check_counter(counter, value);
    end
    tick();
    progress($sformatf("all %0d purge counters read", PORTS * VOQS));
  endtask

  // Fill every pool until ready falls, then empty it again
  task automatic pool_check();
    longint start_count[PORTS];
    int low_for;
    int waited;
    for (int n = 0; n < PORTS; n++)
      start_count[n] = accepted_total[n];
    all_schedule(SCHED_OFF);
    all_traffic(1);
    low_for = 0;
    waited = 0;
    while (low_for < 24 && waited < 2000) begin
      tick();
      waited++;
      low_for = ing_ready == 4'b0 ? low_for + 1 : 0;
    end
    all_traffic(0);
    for (int n = 0; n < PORTS; n++) begin
      longint taken = accepted_total[n] - start_count[n];
      ing_queue[n].delete();
      if (taken < SLOTS - 15 || taken > SLOTS - 3)
        model.fail($sformatf("port %0d took %0d descriptors into an empty pool before ready fell", n, taken));
      else
        progress($sformatf("port %0d pool took %0d descriptors", n, taken));
    end
    drain();
  endtask

  task automatic final_checks(bit log_entries, int extra_counters = 8);
    progress("final drain");
    drain();
    settle_credits();
    model.check_credits();
    check_counters(extra_counters);
    check_masks();
    if (log_entries)
      check_event_log();
  endtask

  task automatic finish_bench();
    model.summary();
    $display("FIGURE response_cycles %0d", model.response_cycles_max);
    if (model.fence_measured > 0)
      $display("FIGURE fence_cycles %0d", model.fence_cycles_max);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Bring the unit out of reset with every link up
  task automatic start_unit();
    link_up = '1;

    // Assert both resets after time 0, so that their synchronizers see a falling edge
    #(period_ns * 0.1);
    rst_n = 0;
    presetn = 0;
    for (int n = 0; n < PORTS; n++) begin
      traffic(n, 0);
      schedule(n, SCHED_OFF);
      crd_ready_pct[n] = 100;
    end
    repeat (4) @(posedge pclk);
    presetn = 1;
    tick(6);
    rst_n = 1;
    tick(2);
    wait_core_ready();
    repeat (4) @(posedge pclk);
    tick();
  endtask

  // Fence time of one link: requests to its VOQ run on every port across the drop
  task automatic measure_fence(int link);
    bit [63:0] masks[PORTS];
    for (int n = 0; n < PORTS; n++) begin
      masks[n] = sched_voqs[n];
      sched_voqs[n] &= ~(64'h1 << link);
      repeat (6)
        send(n, link >> 2, link & 3, 0, 0);
    end
    wait_sent();
    tick(8);
    for (int n = 0; n < PORTS; n++)
      repeat (8)
        req_queue[n].push_back(2 * link);
    tick(2);
    link_up[link] = 0;
    model.fence_measure_start(link, cycle + 1);
    tick(16);
    model.fence_measure_end(link);
    for (int n = 0; n < PORTS; n++)
      sched_voqs[n] = masks[n];
  endtask

  task automatic wait_pools_full();
    int low_for = 0;
    int waited = 0;
    while (low_for < 24 && waited < 3000) begin
      tick();
      waited++;
      low_for = ing_ready == 4'b0 ? low_for + 1 : 0;
    end
    if (low_for < 24)
      model.fail("the pools did not fill");
  endtask

  // Every credit comes in one class, so the purged packets are told from the
  // dequeued ones by their length. The pool is filled with packets of
  // FILL_LENGTH units, and the traffic that goes on meanwhile carries
  // TRAFFIC_LENGTH units at most. The dequeues whose credits may still be in
  // flight, those of the last 6 cycles, hold less than FILL_LENGTH units
  // together, so exactly one count of them fits the purged units.
  localparam int FILL_LENGTH = 127;
  localparam int TRAFFIC_LENGTH = 16;

  function automatic bit purge_returned(int n, longint purged_before, longint target);
    port_model pm = model.ports[n];
    longint dequeued = pm.due_units[0];
    for (int i = 0; i <= pm.due.size(); i++) begin
      if (pm.received_units[0] - dequeued - purged_before == target)
        return 1;
      if (i < pm.due.size())
        dequeued += pm.due[i].units;
    end
    return 0;
  endfunction

  // Purge of a full pool while traffic goes on
  task automatic measure_purge(output longint purge_cycles);
    longint target[PORTS];
    longint purged_before[PORTS];
    longint fall;
    bit done[PORTS];
    int finished = 0;
    drain();
    settle_credits();
    progress($sformatf("fill every pool with packets of %0d units toward destinations 0 to 3", FILL_LENGTH));
    all_schedule(SCHED_OFF);
    length_min = FILL_LENGTH;
    length_max = FILL_LENGTH;
    all_traffic(1, 8'h0f);
    wait_pools_full();
    all_traffic(0);
    for (int n = 0; n < PORTS; n++)
      ing_queue[n].delete();
    tick(8);
    for (int n = 0; n < PORTS; n++) begin
      port_model pm = model.ports[n];
      if (pm.due.size() != 0)
        model.fail($sformatf("port %0d: dequeue credits due while the pool is full", n));
      purged_before[n] = pm.received_units[0] - pm.due_units[0];
      target[n] = pm.accepted_units[0] - pm.received_units[0];
      done[n] = 0;
      if (target[n] != FILL_LENGTH * pm.held)
        model.fail($sformatf("port %0d holds %0d packets of %0d units, but %0d units are out", n, pm.held,
                             FILL_LENGTH, target[n]));
      progress($sformatf("port %0d holds %0d packets, %0d units", n, pm.held, target[n]));
    end
    length_min = 1;
    length_max = TRAFFIC_LENGTH;
    all_traffic(1, 8'hf0);
    all_schedule(SCHED_BUSY, destination_voqs(8'hf0));
    progress($sformatf("links of destinations 0 to 3 drop while traffic of up to %0d units a packet goes on",
                       TRAFFIC_LENGTH));
    link_up[15:0] = '0;
    fall = cycle + 1;
    purge_cycles = 0;
    while (finished < PORTS && cycle - fall < 3000) begin
      tick();
      for (int n = 0; n < PORTS; n++)
        if (!done[n] && purge_returned(n, purged_before[n], target[n])) begin
          done[n] = 1;
          finished++;
          if (cycle - fall > purge_cycles)
            purge_cycles = cycle - fall;
        end
    end
    if (finished < PORTS) begin
      model.fail("the full pools were not purged");
      purge_cycles = 99999;
    end
    progress($sformatf("full pools purged in %0d cycles", purge_cycles));
    length_max = 127;
    wait_down(32'h0000ffff);
  endtask

  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint accepted_start[PORTS];
    longint desc_start[PORTS];
    real enqueue_rate;
    real dequeue_rate;
    longint purge_cycles;
    int fence_links[4] = '{17, 22, 25, 31};
    watchdog_cycles = 60000;
    write_holdoff(2048);
    tick();
    progress("prefill");
    all_traffic(1);
    tick(150);
    progress("steady enqueue and dequeue on all four ports");
    all_schedule(SCHED_BUSY);
    tick(200);
    window_start = cycle;
    for (int n = 0; n < PORTS; n++) begin
      accepted_start[n] = accepted_total[n];
      desc_start[n] = desc_total[n];
    end
    tick(2000);
    window_cycles = cycle - window_start;
    enqueue_rate = 10.0;
    dequeue_rate = 10.0;
    for (int n = 0; n < PORTS; n++) begin
      real enqueued = real'(accepted_total[n] - accepted_start[n]) / real'(window_cycles);
      real dequeued = real'(desc_total[n] - desc_start[n]) / real'(window_cycles);
      progress($sformatf("port %0d: %.3f enqueues and %.3f dequeues a cycle", n, enqueued, dequeued));
      if (enqueued < enqueue_rate)
        enqueue_rate = enqueued;
      if (dequeued < dequeue_rate)
        dequeue_rate = dequeued;
    end
    measure_purge(purge_cycles);
    progress("fence time on four links while traffic goes on");
    foreach (fence_links[i])
      measure_fence(fence_links[i]);
    tick(100);
    link_up = '1;
    final_checks(1);
    pool_check();
    $display("FIGURE enqueue_rate %.3f", enqueue_rate);
    $display("FIGURE dequeue_rate %.3f", dequeue_rate);
    $display("FIGURE purge_cycles %0d", purge_cycles);
  endtask

  // Drops, returns while fenced, a drop during hold-off and fast flaps
  task automatic test_flaps();
    bit [63:0] flapping;
    int links[4] = '{3, 9, 14, 20};
    watchdog_cycles = 40000;
    write_holdoff(2048);
    flapping = '0;
    foreach (links[i])
      flapping |= 64'h1 << links[i];
    all_traffic(1, 8'hff, -1, -1, 60);
    for (int n = 0; n < 3; n++)
      schedule(n, SCHED_BUSY, '1, 80, 1);
    schedule(3, SCHED_RANDOM, flapping, 60);
    tick(300);
    progress("link 3 drops and stays down, link 9 drops and returns while fenced, link 14 drops");
    link_up[3] = 0;
    link_up[9] = 0;
    link_up[14] = 0;
    tick(20);
    link_up[9] = 1;
    wait_down(32'h4008);
    check_masks();
    progress("link 3 returns, HOLDOFF changes during its hold-off");
    link_up[3] = 1;
    tick(200);
    write_holdoff(2600);
    progress("link 14 returns and drops again during its hold-off");
    link_up[14] = 1;
    tick(300);
    link_up[14] = 0;
    tick(60);
    link_up[14] = 1;
    progress("link 20 drops, then flaps while down");
    link_up[20] = 0;
    wait_down(32'h100000);
    for (int i = 0; i < 6; i++) begin
      link_up[20] = 1;
      tick(4 + i);
      link_up[20] = 0;
      tick(6 + 2 * i);
    end
    link_up[20] = 1;
    tick(200);
    check_masks();
    wait_live(32'h00104208);
    progress("every link up");
    final_checks(1);
  endtask

  // Purges toward dead destinations that keep clear of their group's flushes.
  // Counters are clock-gated in groups of eight, and plane 0 of destination
  // 2 * g counts in the first counter of group 4 * port + g. The sweep
  // flushes counter c at a fixed offset of 2 * c cycles in every 256 while no
  // counter is read. Each port sends to a group only while that group's
  // flushes are at least FLUSH_MARGIN cycles from its purge events, so a
  // group's counters must carry their stored words past 1023 without help
  // from a purge event in the same cycle.
  localparam int FLUSH_PERIOD = 256;
  localparam int FLUSH_OFFSET = 4;
  localparam int PURGE_LATENCY = 14;
  localparam int FLUSH_MARGIN = 32;

  function automatic bit flush_clear(longint accept_cycle, int group);
    longint phase;
    phase = accept_cycle + PURGE_LATENCY - reset_end_cycle - FLUSH_OFFSET - 16 * group;
    phase = ((phase % FLUSH_PERIOD) + FLUSH_PERIOD) % FLUSH_PERIOD;
    return phase >= 16 + FLUSH_MARGIN && phase < FLUSH_PERIOD - FLUSH_MARGIN;
  endfunction

  task automatic spaced_purges(int packets);
    int sent[PORTS][4];
    int next[PORTS];
    int left;
    left = PORTS * 4 * packets;
    for (int n = 0; n < PORTS; n++) begin
      next[n] = 0;
      foreach (sent[n][d])
        sent[n][d] = 0;
    end
    while (left > 0) begin
      for (int n = 0; n < PORTS; n++)
        if (ing_queue[n].size() == 0 && ing_ready[n])
          for (int i = 0; i < 4; i++) begin
            int group = (next[n] + i) % 4;
            if (sent[n][group] < packets && flush_clear(cycle + 1, 4 * n + group)) begin
              send(n, 2 * group, 0, sent[n][group] & 1, 0);
              sent[n][group]++;
              next[n] = (group + 1) % 4;
              left--;
              break;
            end
          end
      tick();
    end
    wait_sent();
    tick(FLUSH_PERIOD + 100);

    // Run flows through every VOQ of the dead destinations, to random
    // destinations so that appends meet the walker's steps at every offset
    progress("random flows through every VOQ of the dead destinations");
    for (int offset = 0; offset < 8; offset++) begin
      for (int step = 0; step < 8 * 32; step++) begin
        for (int n = 0; n < PORTS; n++)
          send(n, $urandom_range(7), offset >> 1, offset & 1, 0);
        tick();
      end
      wait_sent();
    end
    tick(100);
  endtask

  // Every link at once
  task automatic test_all_links();
    watchdog_cycles = 70000;
    write_holdoff(2048);
    all_traffic(1);
    all_schedule(SCHED_BUSY, '1, 100, 1);
    for (int n = 0; n < PORTS; n++)
      crd_ready_pct[n] = 70;
    tick(400);
    progress("all 32 links drop at once");
    link_up = '0;
    wait_down('1);
    check_masks();
    progress("one counter of every group of eight counts past its 10-bit pending width");
    all_traffic(0);
    spaced_purges(1030);
    all_traffic(1);
    progress("all 32 links return at once");
    link_up = '1;
    wait_live('1);
    tick(300);
    progress("all 32 links drop and return while fenced");
    link_up = '0;
    tick(30);
    link_up = '1;
    wait_live('1);
    tick(200);
    final_checks(1);
  endtask

  // A destination with every plane down under a steady flow
  // The flow of port n to link 24 stops one edge after the freeze edge, so its
  // last packets are in flight. The link may be down only once their credits
  // can be back, timed by the log against the fenced entry.
  // With count zero, an empty VOQ 24 takes descriptors at the edges up
  // to one after the freeze edge instead. Every credit is in class 0, so the
  // port's credits are all back only once both the flow's and the busy
  // walker's are. The busy walker's visit ends before the walker takes VOQ
  // 24, so this still times the flow's last credits.
  task automatic late_append(int n, int count);
    longint fall;
    longint settled_at;
    bit [31:0] status;
    bit [31:0] fenced_entry;
    bit [31:0] down_entry;
    longint down_at;
    if (count == 0) begin
      link_up[24] = 0;
      fall = cycle + 1;
      tick();
      traffic(n, 0);
    end else if (count == 1) begin
      link_up[24] = 0;
      fall = cycle + 1;
      tick();
      send(n, 6, 0, 1, 0);
    end else begin
      repeat (count)
        send(n, 6, 0, 1, 0);
      tick(count - 2);
      link_up[24] = 0;
      fall = cycle + 1;
    end
    settled_at = -1;
    while (settled_at < 0 && cycle - fall < 2000) begin
      tick();
      if (model.ports[n].received_units[0] == model.ports[n].accepted_units[0])
        settled_at = cycle;
    end
    wait_down(32'h01000000);

    // Find the last fenced and down entries of link 24 among the newest four
    apb_read(ADDR_LOG_STATUS, status);
    fenced_entry = '0;
    down_entry = '0;
    for (int back = 1; back <= 4; back++) begin
      bit [31:0] entry;
      apb_read(ADDR_LOG + 12'(4 * ((status[5:0] + LOG_DEPTH - back) % LOG_DEPTH)), entry);
      if (entry[6:0] == {2'(KIND_DOWN), 5'd24} && down_entry == 0)
        down_entry = entry;
      else if (entry[6:0] == {2'(KIND_FENCED), 5'd24} && down_entry != 0 && fenced_entry == 0)
        fenced_entry = entry;
    end
    tick();
    if (fenced_entry[6:0] != {2'(KIND_FENCED), 5'd24} || down_entry[6:0] != {2'(KIND_DOWN), 5'd24}) begin
      model.fail($sformatf("log holds %07h and %07h, expected link 24 fenced and down", fenced_entry,
                           down_entry));
      return;
    end
    down_at = fall + 1 + longint'(down_entry[27:7]) - longint'(fenced_entry[27:7]);
    if (settled_at < 0 || settled_at > down_at + 4)
      model.fail($sformatf("port %0d: link 24 down at cycle %0d, its last credits back at %0d", n, down_at,
                           settled_at));
    else
      progress($sformatf("port %0d: link 24 down at cycle %0d, its last credits back at %0d", n, down_at,
                         settled_at));
  endtask

  // Hold the walker of port n in one long visit on a link of its own, so
  // that a late append elsewhere waits and the walked report must wait too.
  task automatic busy_walker(int n, int link, int packets);
    repeat (packets)
      send(n, link >> 2, link & 3, 0, 0);
    wait_sent();
    tick(8);
    progress($sformatf("port %0d: link %0d drops with %0d packets queued, so its walker is busy", n, link, packets));
    link_up[link] = 0;
    tick(10);
  endtask

  // Destination 3 is dead and plane 1 returns. Each port requests VOQ 13
  // every cycle and sends packets to it around the end of the hold-off, so
  // that the walker starts visits as the freeze lifts. Ports 0 and 1 send
  // single packets at twelve offsets, ports 2 and 3 a short flow that starts
  // on either parity.
  task automatic packets_at_thaw();
    longint back;
    progress("packets to plane 1 of a dead destination around the end of its hold-off");
    all_traffic(0);
    link_up[15:12] = '0;
    wait_down(32'h0000f000);
    for (int n = 0; n < PORTS; n++)
      schedule(n, SCHED_RANDOM, 64'h1 << 13, 100, 1);
    tick(20);
    link_up[13] = 1;
    back = cycle;
    for (int offset = -6; offset <= 12; offset++) begin
      while (cycle < back + model.holdoff + offset - 1)
        tick();
      if (offset >= -2 && offset <= 9)
        send(offset & 1, 3, 1, 0, 0);
      if (offset > -6)
        send(2, 3, 1, 0, 0);
      if (offset < 12)
        send(3, 3, 1, 0, 0);
    end
    wait_live(32'h00002000);
    tick(THAW_BOUND / 4);
    link_up[15:12] = '1;
    wait_live(32'h0000f000);
  endtask

  task automatic test_dead_destination();
    longint sent_before;
    watchdog_cycles = 70000;
    write_holdoff(2048);
    traffic(0, 1, 8'h01, 0, 0, 100);
    schedule(0, SCHED_RANDOM, 64'h1, 100);
    traffic(2, 1, 8'h01, 0, 0, 70);
    schedule(2, SCHED_BUSY, '1, 100, 0);
    for (int n = 1; n < PORTS; n += 2) begin
      traffic(n, 1, 8'hfe, -1, -1, 50);
      schedule(n, SCHED_BUSY, '1, 100, 0);
    end
    repeat (40) begin
      send(0, 2, 1, 1, 0);
      send(1, 2, 1, 1, 0);
    end
    tick(200);
    progress("every plane of destination 0 drops under a flow hashed to plane 0, and link 9 drops with 40 packets queued");
    link_up[3:0] = '0;
    link_up[9] = 0;
    tick(100);
    wait_down(32'h20f);
    tick(300);
    progress("destination 0 returns while the flow goes on");
    sent_before = model.ports[0].sent_voq[0];
    link_up[3:0] = '1;
    link_up[9] = 1;
    wait_live(32'h20f);
    tick(THAW_BOUND + 100);
    if (model.ports[0].sent_voq[0] - sent_before < 100)
      model.fail($sformatf("VOQ 0 of port 0 sent %0d packets after the unfreeze", model.ports[0].sent_voq[0] - sent_before));
    else
      progress($sformatf("VOQ 0 of port 0 sent %0d packets after the unfreeze", model.ports[0].sent_voq[0] - sent_before));
    progress("planes of destination 0 drop and return one at a time");
    for (int plane = 0; plane < 4; plane++) begin
      link_up[plane] = 0;
      tick(150);
    end
    wait_down(32'hf);
    for (int plane = 3; plane >= 0; plane--) begin
      link_up[plane] = 1;
      tick(150);
    end
    wait_live(32'hf);
    packets_at_thaw();
    progress("late appends: a flow to the only live plane of destination 6 meets its drop");
    link_up[27:25] = '0;
    wait_down(32'h0e000000);
    all_traffic(0);
    all_schedule(SCHED_BUSY);
    tick(800);
    for (int n = 0; n < PORTS; n++) begin
      all_traffic(0);
      all_schedule(SCHED_OFF);
      traffic(n, 1, 8'h40, 0, 1, 100);
      schedule(n, SCHED_RANDOM, 64'h1 << 24, 100);
      tick(40 + n);
      late_append(n, 0);
      link_up[24] = 1;
      wait_live(32'h01000000);
      all_traffic(0);
      all_schedule(SCHED_OFF);
      for (int count = 1; count <= 2; count++) begin
        if (count == 1)
          busy_walker(n, 20 + n, 200);
        tick(20);
        late_append(n, count);
        if (count == 1)
          wait_down(1 << (20 + n));
        link_up[24] = 1;
        wait_live(32'h01000000);
      end
    end
    for (int n = 0; n < PORTS; n++)
      traffic(n, 0);
    link_up[27:20] = '1;
    wait_live(32'h0ff00000);
    tick(THAW_BOUND);
    final_checks(1);
  endtask

  // Empty and full pools, and slot returns near a full pool
  task automatic test_pool();
    watchdog_cycles = 40000;
    write_holdoff(2048);
    progress("empty pool: every VOQ answers EMPTY to both class bits");
    for (int code = 0; code < 2 * VOQS; code++)
      for (int n = 0; n < PORTS; n++)
        req_queue[n].push_back(code);
    tick(2 * VOQS + 8);
    progress("enqueue and dequeue of an empty VOQ meet");
    for (int offset = -2; offset <= 3; offset++) begin
      for (int n = 0; n < PORTS; n++) begin
        int voq = 2 * (8 * n + offset + 2);
        if (offset >= 0) begin
          send(n, voq >> 3, (voq >> 1) & 3, 0, 0);
          repeat (offset)
            req_queue[n].push_back(-1);
          req_queue[n].push_back(voq);
        end else begin
          req_queue[n].push_back(voq);
          tick(-offset);
          send(n, voq >> 3, (voq >> 1) & 3, 0, 0);
        end
      end
      tick(4);
      for (int n = 0; n < PORTS; n++)
        repeat (3)
          req_queue[n].push_back(2 * (8 * n + offset + 2));
      tick(8);
    end
    progress("full pool from reset");
    all_traffic(1);
    wait_pools_full();
    tick(100);
    progress("slots return by dequeue and purge while the pool is near full");
    all_schedule(SCHED_BUSY, ~destination_voqs(8'h01));
    link_up[3:0] = '0;
    tick(1200);
    link_up[3:0] = '1;
    progress("pool held at its ready threshold");
    all_schedule(SCHED_BUSY, '1, 50);
    tick(1500);
    final_checks(1);
    pool_check();
  endtask

  // Requests that meet on one VOQ, in every alignment
  task automatic test_races();
    longint value;
    longint last;
    watchdog_cycles = 40000;
    write_holdoff(2048);
    progress("last packet dequeued by two requests in a row while another is enqueued");
    for (int offset = -3; offset <= 3; offset++) begin
      for (int n = 0; n < PORTS; n++)
        send(n, n, offset + 3 & 3, n & 1, 0);
      tick(10);
      for (int step = 0; step < 7; step++) begin
        for (int n = 0; n < PORTS; n++) begin
          int voq = 8 * n + 2 * (offset + 3 & 3) + (n & 1);
          req_queue[n].push_back(step == 3 || step == 4 ? voq : -1);
          if (step == 3 + offset)
            send(n, n, offset + 3 & 3, n & 1, 0);
        end
        tick();
      end
      for (int n = 0; n < PORTS; n++)
        repeat (4)
          req_queue[n].push_back(8 * n + 2 * (offset + 3 & 3) + (n & 1));
      tick(10);
    end
    progress("two packets dequeued back to back while a third is enqueued");
    for (int offset = -3; offset <= 3; offset++) begin
      for (int n = 0; n < PORTS; n++)
        repeat (2)
          send(n, 4 + n, offset + 3 & 3, 0, 0);
      tick(10);
      for (int step = 0; step < 8; step++) begin
        for (int n = 0; n < PORTS; n++) begin
          int voq = 8 * (4 + n) + 2 * (offset + 3 & 3);
          req_queue[n].push_back(step == 3 || step == 4 ? voq : -1);
          if (step == 4 + offset)
            send(n, 4 + n, offset + 3 & 3, 0, 0);
        end
        tick();
      end
      for (int n = 0; n < PORTS; n++)
        repeat (4)
          req_queue[n].push_back(8 * (4 + n) + 2 * (offset + 3 & 3));
      tick(10);
    end
    progress("freeze lands during a run of dequeues, in every alignment");
    for (int offset = 0; offset < 8; offset++) begin
      int link = 16 + offset;
      for (int n = 0; n < PORTS; n++)
        repeat (6)
          send(n, link >> 2, link & 3, 0, 0);
      wait_sent();
      tick(8);
      for (int n = 0; n < PORTS; n++)
        repeat (10)
          req_queue[n].push_back(2 * link);
      tick(offset);
      link_up[link] = 0;
      tick(14);
    end
    progress("four walkers purge at once while a counter is read");
    for (int n = 0; n < PORTS; n++)
      repeat (60)
        send(n, 7, 0, 1, 0);
    wait_sent();
    tick(8);
    link_up[28] = 0;
    last = 0;
    repeat (6) begin
      read_counter(28, value);
      if (value < last || value > model.counter_expected(28) + 60)
        model.fail($sformatf("purge counter 28 reads %0d after %0d", value, last));
      last = value;
    end
    tick();
    wait_down(32'h10ff0000);
    progress("enqueue meets the walker emptying a VOQ");
    traffic(0, 1, 8'h02, 0, 0, 30);
    traffic(1, 1, 8'h02, 0, 1, 50);
    traffic(2, 1, 8'h02, 0, 0, 25);
    traffic(3, 1, 8'h02, 0, 1, 100);
    link_up[7:4] = '0;
    tick(400);
    all_traffic(0);
    wait_down(32'h000000f0);
    link_up = '1;
    wait_live('1);
    final_checks(1);
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_core_reset();
    bit [31:0] data;
    bit slverr;
    bit done;
    watchdog_cycles = 120000;
    write_holdoff(3000);
    all_traffic(1);
    all_schedule(SCHED_BUSY, '1, 100, 1);
    tick(200);
    progress("link 6 drops and is purged");
    link_up[6] = 0;
    wait_down(32'h40);
    tick(100);
    // Two packets each, so that every stored word is above the single purge
    // each counter gets after the next reset, and a stale word shows.
    progress("two packets in every VOQ of every port, one of each class bit, then every link drops");
    all_traffic(0);
    all_schedule(SCHED_OFF);
    for (int n = 0; n < PORTS; n++)
      for (int voq = 0; voq < VOQS; voq++)
        for (int class_bit = 0; class_bit < 2; class_bit++)
          send(n, voq >> 2, voq & 3, class_bit, 0);
    wait_sent();
    tick(8);
    link_up = '0;
    wait_down('1);
    check_all_counters(1, 0);
    all_traffic(1);
    link_up = 32'hffffffbf;
    tick(100);
    progress("core reset in mid-traffic, with an APB read open");
    all_schedule(SCHED_RANDOM, '1, 100);
    fork
      begin
        apb_access(0, ADDR_PCOUNT + 12'(8 * 12), 0, data, slverr, done);
        if (!done || !slverr)
          model.fail($sformatf("APB read open at the core reset ended with slverr %0d", slverr));
      end
      begin
        @(posedge pclk);
        #(12.0);
        core_reset(24);
      end
    join
    progress("core out of reset, APB access in its first cycle");
    while (cycle <= reset_end_cycle)
      tick();
    apb_access(0, ADDR_HOLDOFF, 0, data, slverr, done);
    if (!done || (!slverr && data != 4096) || (slverr && data != 0))
      model.fail($sformatf("first APB read after the core reset: %08h slverr %0d", data, slverr));
    apb_access(0, ADDR_HOLDOFF, 0, data, slverr, done);
    if (slverr || data != 4096)
      model.fail($sformatf("HOLDOFF reads %0d after a core reset, slverr %0d", data, slverr));
    tick();
    wait_core_ready();
    all_schedule(SCHED_BUSY, '1, 100, 1);
    apb_read(ADDR_LOG_STATUS, data);
    if (data[8:0] > 2)
      model.fail($sformatf("LOG_STATUS %03h just after the core reset", data & 32'h1ff));
    check_all_counters(0, 1);
    progress("link 6, low through the reset, is fenced and returns");
    wait_down(32'h40);
    link_up[6] = 1;
    tick(300);
    progress("core reset held while requests and descriptors are offered, after a HOLDOFF write");
    apb_write_expect(ADDR_HOLDOFF, 3000, 0);
    core_reset(60);
    while (cycle <= reset_end_cycle + 1)
      tick();
    apb_access(0, ADDR_ID, 0, data, slverr, done);
    if (!done || (!slverr && data != ID_VALUE))
      model.fail($sformatf("first APB read after the core reset: %08h slverr %0d", data, slverr));
    repeat (4)
      @(posedge pclk);
    apb_read(ADDR_HOLDOFF, data);
    if (data != 4096)
      model.fail($sformatf("HOLDOFF reads %0d after a core reset that followed a write", data));
    wait_core_ready();
    progress("a packet in every VOQ of every port after the reset, then every link drops");
    all_traffic(0);
    all_schedule(SCHED_OFF);
    for (int n = 0; n < PORTS; n++)
      for (int voq = 0; voq < VOQS; voq++)
        send(n, voq >> 2, voq & 3, voq & 1, 0);
    wait_sent();
    tick(8);
    link_up = '0;
    wait_down('1);
    check_all_counters(0, 0);
    link_up = '1;
    wait_live('1);
    all_traffic(1);
    all_schedule(SCHED_BUSY, '1, 100, 1);
    tick(500);
    progress("core reset during the APB read of a counter");
    fork
      begin
        apb_access(0, ADDR_PCOUNT, 0, data, slverr, done);
        if (done && !slverr && data != 0)
          model.fail($sformatf("counter read across a core reset gave %0d", data));
      end
      begin
        @(posedge pclk);
        #(27.0);
        core_reset(8);
      end
    join
    apb_access(0, ADDR_LIVE, 0, data, slverr, done);
    wait_core_ready();
    tick(300);
    final_checks(1);
  endtask

  // APB reset alone, in mid-traffic
  task automatic test_apb_reset();
    bit [31:0] data;
    bit slverr;
    bit done;
    int old_value;
    int new_value;
    watchdog_cycles = 40000;
    write_holdoff(2048);
    all_traffic(1);
    all_schedule(SCHED_BUSY, '1, 100, 1);
    link_up[11] = 0;
    tick(200);
    progress("APB reset during an open read");
    fork
      apb_access(0, ADDR_PCOUNT + 12'(8 * 22), 0, data, slverr, done);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #(1.0);
        presetn = 0;
        #(0.05);
        if (apb_ready)
          model.fail("apb_ready high just after presetn fell");
        repeat (3)
          @(posedge pclk);
        #(2.0);
        presetn = 1;
      end
    join
    progress("APB access in the first cycle after the APB reset");
    apb_access(0, ADDR_ID, 0, data, slverr, done);
    if (!done || slverr || data != ID_VALUE)
      model.fail($sformatf("first APB read after the APB reset: %08h slverr %0d", data, slverr));
    progress("APB reset at each step of a HOLDOFF write");
    old_value = 2048;
    for (int step = 0; step < 10; step++) begin
      new_value = 4000 + 16 * step;
      fork
        apb_access(1, ADDR_HOLDOFF, new_value, data, slverr, done);
        begin
          repeat (1 + step / 2)
            @(negedge pclk);
          #(step % 2 == 0 ? 0.5 : 5.5);
          presetn = 0;
          repeat (2)
            @(posedge pclk);
          #(2.0);
          presetn = 1;
        end
      join
      apb_access(0, ADDR_HOLDOFF, 0, data, slverr, done);
      if (slverr || (data != old_value && data != new_value))
        model.fail($sformatf("HOLDOFF reads %0d after a write of %0d cut by the APB reset, was %0d", data, new_value,
                             old_value));
      else
        old_value = data;
      model.holdoff = old_value;
    end
    tick();
    progress("traffic and link 11 go on across the APB resets");
    link_up[11] = 1;
    wait_live(32'h800, 8000);
    final_checks(1);
  endtask

  // Counter addresses 0xC00 to 0xFFF lie outside the map. A read there ends
  // with slverr and zero data and leaves the high half latched by the last
  // low-half read. Besides the ends of the range, the addresses alias
  // counters 1, 33, 94 and 97, which hold purges at this point, were the
  // index's top bit dropped.
  task automatic counters_outside_map();
    bit [31:0] data;
    bit slverr;
    bit done;
    bit [11:0] outside[9] = '{12'hc00, 12'hc08, 12'hc0c, 12'hd08, 12'hef0, 12'hef4, 12'hf08, 12'hf0c, 12'hffc};
    progress("counter addresses outside the map");
    foreach (outside[i]) begin
      apb_read(ADDR_PCOUNT + 12'(8 * 94), data);
      apb_access(0, outside[i], 0, data, slverr, done);
      if (!done || !slverr || data != 0)
        model.fail($sformatf("read of %03h, outside the map, ended with %08h and slverr %0d", outside[i], data,
                             slverr));
      apb_read(ADDR_PCOUNT + 12'(8 * 94 + 4), data);
      if (data != 0)
        model.fail($sformatf("PCOUNT_HI after a read of %03h reads %08h", outside[i], data));
      apb_write_expect(outside[i], 32'hffffffff, 1);
    end
  endtask

  // Registers, counters and the event log
  task automatic test_registers();
    bit [31:0] data;
    bit slverr;
    bit done;
    longint values[4];
    bit [31:0] holdoff_writes[6] = '{5000, 100, 32'hfff12345, 0, 1025, 1024};
    bit [11:0] read_only[11] = '{ADDR_ID, ADDR_LINK_UP, ADDR_LIVE, ADDR_FROZEN, ADDR_DOWN, ADDR_HOLDING,
                                 ADDR_LOG_STATUS, 12'h100, 12'h800, 12'h804, 12'hffc};
    bit [11:0] unmapped[5] = '{12'h020, 12'h0fc, 12'h200, 12'h400, 12'h7fc};
    watchdog_cycles = 50000;
    progress("identifier and hold-off");
    apb_read(ADDR_ID, data);
    if (data != ID_VALUE)
      model.fail($sformatf("ID reads %08h", data));
    apb_read(ADDR_ID | 12'h3, data);
    if (data != ID_VALUE)
      model.fail($sformatf("ID at 003 reads %08h", data));
    apb_read(ADDR_HOLDOFF, data);
    if (data != 4096)
      model.fail($sformatf("HOLDOFF reads %0d after reset", data));
    foreach (holdoff_writes[i])
      write_holdoff(holdoff_writes[i]);
    progress("writes to read-only registers and unmapped addresses");
    foreach (read_only[i])
      apb_write_expect(read_only[i], 32'h0, 1);
    foreach (unmapped[i]) begin
      bit [11:0] address = unmapped[i];
      apb_access(0, address, 0, data, slverr, done);
      if (!slverr || data != 0)
        model.fail($sformatf("read of unmapped address %03h ended with %08h and slverr %0d", address, data, slverr));
      apb_write_expect(address, 32'hffffffff, 1);
    end
    apb_read(ADDR_ID, data);
    if (data != ID_VALUE)
      model.fail($sformatf("ID reads %08h after writes", data));
    apb_read(ADDR_HOLDOFF, data);
    if (data != model.holdoff)
      model.fail($sformatf("HOLDOFF reads %0d after writes elsewhere, was %0d", data, model.holdoff));
    progress("link masks");
    tick();
    check_masks();
    link_up[1] = 0;
    link_up[30] = 0;
    tick(20);
    check_masks();
    link_up = '1;
    wait_live('1);
    progress("purge counters in 64-bit pairs");
    all_traffic(0);
    for (int n = 0; n < PORTS; n++)
      repeat (10 + 7 * n)
        send(n, 0, 1, n & 1, 0);
    repeat (5)
      send(2, 7, 2, 1, 0);
    wait_sent();
    tick(8);
    link_up[1] = 0;
    link_up[30] = 0;
    wait_down(32'h40000002);
    check_counters(16);
    read_counter(1, values[0]);
    read_counter(32 + 1, values[1]);
    apb_read(ADDR_PCOUNT + 12'(8 * 1), data);
    apb_read(ADDR_PCOUNT + 12'(8 * 94), data);
    apb_read(ADDR_PCOUNT + 12'(8 * 1 + 4), data);
    if (data != 0)
      model.fail($sformatf("PCOUNT_HI after a read of another low half reads %08h", data));
    counters_outside_map();
    progress("counter read while its VOQ is purged");
    traffic(0, 1, 8'h01, 1, 0, 100);
    link_up[7:4] = '0;
    link_up[3:0] = '0;
    values[2] = 0;
    repeat (8) begin
      read_counter(1, values[3]);
      if (values[3] < values[2])
        model.fail($sformatf("purge counter 1 went back from %0d to %0d", values[2], values[3]));
      values[2] = values[3];
    end
    tick();
    traffic(0, 0);
    wait_down(32'h400000ff);
    link_up = '1;
    wait_live('1);
    final_checks(1, 32);

    // Run the floor checks here too, because the bench is limited to twelve runs
    floor_checks();
    final_checks(1);
  endtask

  // Random traffic, links, credit stalls and register reads
  task automatic test_random();
    longint stop;
    watchdog_cycles = 60000;
    write_holdoff(2048);
    for (int n = 0; n < PORTS; n++) begin
      traffic(n, 1, 8'hff, -1, -1, $urandom_range(100, 40));
      schedule(n, $urandom_range(1) ? SCHED_BUSY : SCHED_RANDOM, '1, $urandom_range(100, 50), $urandom_range(1));
      crd_ready_pct[n] = $urandom_range(100, 40);
    end
    stop = cycle + 9000;
    fork
      while (cycle < stop) begin
        int link = $urandom_range(31);
        int action = $urandom_range(3);
        progress($sformatf("link %0d, action %0d", link, action));
        link_up[link] = 0;
        if (action == 0) begin
          tick($urandom_range(30, 3));
          link_up[link] = 1;
          wait_live(1 << link, 5000);
        end else begin
          wait_down(1 << link);
          tick($urandom_range(200));
          link_up[link] = 1;
          if (action == 1) begin
            tick($urandom_range(600, 10));
            link_up[link] = 0;
            tick($urandom_range(100, 4));
            link_up[link] = 1;
          end
          if (action != 3)
            wait_live(1 << link, 5000);
        end
        tick($urandom_range(300));
      end
      while (cycle < stop) begin
        tick($urandom_range(700, 200));
        for (int n = 0; n < PORTS; n++) begin
          schedule(n, $urandom_range(1) ? SCHED_BUSY : SCHED_RANDOM, '1, $urandom_range(100, 30), $urandom_range(1));
          crd_ready_pct[n] = $urandom_range(100, 30);
          gen_rate[n] = $urandom_range(100, 20);
        end
      end
    join
    link_up = '1;
    final_checks(model.log_settled());
  endtask

  // Fenced and down entries of the given links among the newest log entries,
  // each pair following an up entry, are at least the guard time apart. The
  // log writes an event in the cycle it arrives while no lower link has one
  // pending, so both entries carry the same delay.
  task automatic check_fence_times(input bit [31:0] links, input int newest, input int expected);
    bit [31:0] status;
    bit [31:0] entry;
    int total;
    int first;
    int checked = 0;
    int last_kind[LINKS];
    longint fenced_time[LINKS];
    apb_read(ADDR_LOG_STATUS, status);
    total = status[8] ? LOG_DEPTH : int'(status[5:0]);
    if (newest < total)
      total = newest;
    first = int'(status[5:0]) + LOG_DEPTH - total;
    for (int p = 0; p < LINKS; p++) begin
      last_kind[p] = -1;
      fenced_time[p] = -1;
    end
    for (int i = 0; i < total; i++) begin
      int link;
      int kind;
      longint time_field;
      apb_read(ADDR_LOG + 12'(4 * ((first + i) % LOG_DEPTH)), entry);
      link = int'(entry[4:0]);
      kind = int'(entry[6:5]);
      time_field = longint'(entry[27:7]);
      if (links[link] && kind == KIND_FENCED && last_kind[link] == KIND_UP)
        fenced_time[link] = time_field;
      if (links[link] && kind == KIND_DOWN && last_kind[link] == KIND_FENCED && fenced_time[link] >= 0) begin
        longint gap = (time_field - fenced_time[link] + (1 << 21)) % (1 << 21);
        checked++;
        if (gap < GUARD_CYCLES)
          model.fail($sformatf("link %0d down %0d cycles after its fence, within the guard time", link, gap));
      end
      if (kind != KIND_FENCED)
        fenced_time[link] = -1;
      last_kind[link] = kind;
    end
    tick();
    if (checked != expected)
      model.fail($sformatf("log holds %0d fences after an up entry, expected %0d", checked, expected));
    else
      progress($sformatf("%0d fences after an up entry last the guard time at least", checked));
  endtask

  // Every link returns, one every 12 cycles, and its up edge follows exactly
  // from HOLDOFF. Each port requests a VOQ of the link at the edges around
  // its up edge, which the walker's copy of the mask still fences. Every
  // other link drops again 0 to 7 cycles after its up edge, while the walked
  // reports of the last fence may still be high, and its log entries must
  // show the guard time. A round's 64 entries fill the log.
  localparam int THAW_SPACING = 12;

  task automatic thaw_round(int round);
    longint start;
    longint up_edge[LINKS];
    bit [31:0] swept;
    progress($sformatf("every link returns in turn, and the %0s links drop again", round == 0 ? "even" : "odd"));
    start = cycle + 2;
    for (int p = 0; p < LINKS; p++)
      plan_pin(start + THAW_SPACING * p, p, 1);
    run_until(start + THAW_SPACING * (LINKS - 1) + 1);
    swept = '0;
    for (int p = 0; p < LINKS; p++) begin
      up_edge[p] = model.up_edge_expected(p);
      for (int n = 0; n < PORTS; n++)
        for (int offset = -1; offset <= 1; offset++)
          req_at[n][up_edge[p] + offset] = 2 * p + ((n + p + round) & 1);
      if (p % 2 == round) begin
        swept[p] = 1;
        plan_pin(up_edge[p] + (p / 2) % 8, p, 0);
      end
    end
    run_until(up_edge[LINKS - 1] + 40);
    wait_down(swept);
    check_fence_times(swept, LOG_DEPTH, LINKS / 2);
  endtask

  // Each walker makes a long visit of VOQ 0 while planes 1 to 3 of
  // destination 0 end their hold-offs. Their VOQs joined the walker's sweep
  // with two packets each, are emptied by requests once their links are up,
  // and are frozen again before the walker reaches them, so it must pass
  // them by without a step.
  task automatic stale_sweep();
    longint start;
    longint up_edge[4];
    progress("a walker's sweep holds VOQs that are emptied and frozen again before it reaches them");
    link_up[3:1] = '0;
    wait_down(32'he);
    for (int n = 0; n < PORTS; n++) begin
      repeat (200)
        send(n, 0, 0, 0, 0);
      repeat (30)
        send(n, 5, 0, 0, 0);
    end
    wait_sent();
    tick(8);
    start = cycle + 2;
    for (int p = 1; p < 4; p++)
      plan_pin(start + 8 * (p - 1), p, 1);
    run_until(start + 17);
    for (int p = 1; p < 4; p++)
      up_edge[p] = model.up_edge_expected(p);

    // Link 20 holds the walker while link 0 freezes and the three VOQs fill,
    // one packet of each class bit in each
    plan_pin(up_edge[1] - 150, 20, 0);
    plan_pin(up_edge[1] - 145, 0, 0);
    run_until(up_edge[1] - 137);
    for (int n = 0; n < PORTS; n++)
      for (int voq = 2; voq < 8; voq++)
        send(n, 0, voq >> 1, voq & 1, 0);
    for (int p = 1; p < 4; p++) begin
      for (int n = 0; n < PORTS; n++) begin
        req_at[n][up_edge[p] - 1] = 2 * p;
        req_at[n][up_edge[p]] = 2 * p;
        req_at[n][up_edge[p] + 1] = 2 * p;
        req_at[n][up_edge[p] + 2] = 2 * p + 1;
        req_at[n][up_edge[p] + 3] = 2 * p;
        req_at[n][up_edge[p] + 4] = 2 * p + 1;
      end
      plan_pin(up_edge[p] + 6, p, 0);
    end
    run_until(up_edge[3] + 20);
    wait_down(32'h0010000f);
    link_up = '1;
    wait_live(32'h0010000f);
  endtask

  // A sweep of VOQs that are up and still hold packets when the walker
  // reaches them. Links 1 to 30 end their hold-offs at one edge while each
  // walker is held first on VOQ 31 and then on a long visit of VOQ 0. Two
  // packets reach each of VOQs 1 to 30 while every destination is dead, so
  // those VOQs join the sweep behind VOQ 0. The walker must pass them by
  // without a step once their links are up, and every packet leaves by a
  // request.
  localparam int KEPT_HOLD = 100;
  localparam int KEPT_VISIT = 300;

  task automatic kept_sweep();
    longint start;
    longint up_edge;
    progress("a walker's sweep holds VOQs that are up and still hold packets when it reaches them");
    link_up[30:1] = '0;
    wait_down(32'h7ffffffe);
    for (int n = 0; n < PORTS; n++) begin
      repeat (KEPT_VISIT)
        send(n, 0, 0, 0, 0);
      repeat (KEPT_HOLD)
        send(n, 7, 3, 0, 0);
    end
    wait_sent();
    tick(8);
    start = cycle + 2;
    for (int p = 1; p < 31; p++)
      plan_pin(start, p, 1);
    run_until(start + 1);
    up_edge = model.up_edge_expected(1);

    // Link 31 holds the walker while link 0 freezes and the thirty VOQs fill
    plan_pin(up_edge - 150, 31, 0);
    plan_pin(up_edge - 145, 0, 0);
    run_until(up_edge - 137);
    for (int n = 0; n < PORTS; n++) begin
      for (int i = 1; i <= 60; i++)
        model.expect_sent(n, serial[n] + i);
      for (int p = 1; p < 31; p++)
        for (int class_bit = 0; class_bit < 2; class_bit++)
          send(n, p >> 2, p & 3, class_bit, 0);
    end

    // Take the packets out once the walker has passed the VOQs
    run_until(up_edge + KEPT_VISIT + 100);
    for (int n = 0; n < PORTS; n++)
      for (int code = 2; code < 62; code++)
        req_queue[n].push_back(code);
    tick(80);
    wait_down(32'h80000001);
    link_up = '1;
    wait_live('1);
  endtask

  // A walker visit that runs through an unfreeze. Destination 2 is dead and
  // each walker is held on VOQ 20 while 40 packets gather in VOQ 9 (link 9).
  // The visit of VOQ 9 then begins about 20 cycles before link 9 comes up
  // and takes those 40. Packets that arrive after it began must wait for a
  // later visit, which the unfreeze forbids, so they leave by requests.
  localparam int HOLD_VISIT = 70;

  task automatic visit_across_thaw();
    longint start;
    longint up_edge;
    longint fence_edge;
    progress("a walker visit of VOQ 9 runs through the unfreeze of link 9");
    link_up[11:8] = '0;
    wait_down(32'hf00);
    for (int n = 0; n < PORTS; n++)
      repeat (HOLD_VISIT)
        send(n, 5, 0, 0, 0);
    wait_sent();
    tick(8);
    start = cycle + 2;
    plan_pin(start, 9, 1);
    run_until(start + 1);
    up_edge = model.up_edge_expected(9);

    // The walker takes VOQ 20 four edges after link 20 is registered low
    // and VOQ 9 right after its last step
    fence_edge = up_edge - 20 - 4 - HOLD_VISIT;
    plan_pin(fence_edge, 20, 0);
    run_until(fence_edge + 6);
    for (int n = 0; n < PORTS; n++)
      repeat (40)
        send(n, 2, 1, 0, 0);
    run_until(fence_edge + 4 + HOLD_VISIT + 8);
    for (int n = 0; n < PORTS; n++) begin
      for (int i = 1; i <= 40; i++)
        model.expect_sent(n, serial[n] + i);
      repeat (40)
        send(n, 2, 1, 0, 0);
      schedule(n, SCHED_RANDOM, 64'h1 << 9, 100, 1);
    end
    wait_sent();
    tick(100);
    all_schedule(SCHED_OFF);
    wait_down(32'h00100000);
    link_up = '1;
    wait_live(32'h00100f00);
  endtask

  task automatic test_thaw();
    watchdog_cycles = 50000;
    write_holdoff(2048);
    tick();
    link_up = '0;
    wait_down('1);
    thaw_round(0);
    link_up = '0;
    wait_down('1);
    thaw_round(1);
    link_up = '1;
    wait_live('1);
    stale_sweep();
    kept_sweep();
    visit_across_thaw();
    final_checks(1);
  endtask

  // HOLDOFF writes around the floor, then hold-offs of exactly the floor.
  // Link 29 returns while the other planes of destination 7 stay down, and
  // every port sends one descriptor an edge to plane 0 of destination 7
  // around the expected return. A descriptor goes to plane 1 (VOQ 29) only
  // if the partition registered link 29 live at its edge, which is one edge
  // after the sequencer's return, so the first one in VOQ 29 times the return.
  localparam int FLOOR_LINK = 29;
  localparam int FLOOR_VOQ = FLOOR_LINK;
  localparam int PROBE_SPAN = 4;

  task automatic floor_hold(input bit [31:0] written);
    longint link_edge;
    longint up_edge;
    int first_serial[PORTS];
    write_holdoff(written);

    // Register link 29 high at link_edge, and send across its expected return
    link_edge = cycle + 4;
    up_edge = link_edge + 1 + HOLDOFF_FLOOR;
    progress($sformatf("HOLDOFF written %0d, link %0d up at edge %0d, return expected at edge %0d", written,
                       FLOOR_LINK, link_edge, up_edge));
    plan_pin(link_edge, FLOOR_LINK, 1);
    run_until(up_edge - PROBE_SPAN - 1);
    for (int n = 0; n < PORTS; n++) begin
      first_serial[n] = serial[n] + 1;
      repeat (2 * PROBE_SPAN + 1)
        send(n, 7, 0, 0, 0);
    end
    wait_sent();

    // Take VOQ 29 out by requests once the walker has left it
    tick(THAW_BOUND);
    for (int n = 0; n < PORTS; n++)
      for (int i = 0; i < 2 * PROBE_SPAN + 4; i++)
        req_queue[n].push_back(2 * FLOOR_VOQ + (i & 1));
    tick(2 * PROBE_SPAN + 16);

    // Judge each port by its first descriptor steered to the returned link
    for (int n = 0; n < PORTS; n++) begin
      longint first_edge = model.ports[n].packets[first_serial[n]].accepted;
      longint first_live = -1;
      bit ordered = 1;
      for (int i = 0; i < 2 * PROBE_SPAN + 1; i++) begin
        packet_t packet = model.ports[n].packets[first_serial[n] + i];
        bit live = packet.state == PACKET_SENT && packet.voq == FLOOR_VOQ;
        if (live && first_live < 0)
          first_live = packet.accepted;
        else if (!live && first_live >= 0)
          ordered = 0;
      end
      if (first_live < 0)
        model.fail($sformatf("port %0d: link %0d not live by edge %0d, HOLDOFF written %0d", n, FLOOR_LINK,
                             up_edge + PROBE_SPAN, written));
      else if (!ordered)
        model.fail($sformatf("port %0d: descriptors to link %0d not steered in order of their edges", n, FLOOR_LINK));
      else if (first_live != up_edge + 1)
        model.fail($sformatf("port %0d: link %0d returned at edge %0d%s, %0d cycles after its link-up edge, expected %0d",
                             n, FLOOR_LINK, first_live - 1, first_live == first_edge ? " or before" : "",
                             first_live - 1 - link_edge, up_edge - link_edge));
      else
        progress($sformatf("port %0d: link %0d returned at edge %0d, %0d cycles after its link-up edge", n,
                           FLOOR_LINK, first_live - 1, first_live - 1 - link_edge));
    end
  endtask

  // Writes around the floor, then hold-offs of the floor written as the
  // floor and below it
  task automatic floor_checks();
    bit [31:0] floor_writes[10] = '{0, 1023, 1024, 2047, 2048, 2049, 32'h000fffff, 32'hffffffff, 32'h00100000,
                                    32'hfff007ff};
    progress("writes around the floor");
    foreach (floor_writes[i]) begin
      write_holdoff(floor_writes[i]);
      progress($sformatf("write of %08h reads %0d", floor_writes[i], model.holdoff));
    end
    tick();

    // Planes 0, 2 and 3 of destination 7 stay down throughout
    progress("hold-off of the floor, written as the floor");
    link_up[31:28] = '0;
    wait_down(32'hf0000000);
    floor_hold(HOLDOFF_FLOOR);
    progress("hold-off of the floor, written below it");
    link_up[FLOOR_LINK] = 0;
    wait_down(1 << FLOOR_LINK);
    floor_hold(1023);
    link_up = '1;
    wait_live('1);
  endtask

  task automatic test_holdoff_floor();
    bit [31:0] data;
    watchdog_cycles = 40000;
    progress("identifier and hold-off after reset");
    apb_read(ADDR_ID, data);
    if (data != ID_VALUE)
      model.fail($sformatf("ID reads %08h", data));
    apb_read(ADDR_HOLDOFF, data);
    if (data != HOLDOFF_RESET)
      model.fail($sformatf("HOLDOFF reads %0d after reset", data));
    floor_checks();
    final_checks(1);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "flaps": test_flaps();
      "all_links": test_all_links();
      "dead_destination": test_dead_destination();
      "pool": test_pool();
      "races": test_races();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "random": test_random();
      "thaw": test_thaw();
      "holdoff_floor": test_holdoff_floor();
      default: model.fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    model = new();
    ing_valid = 0;
    req_valid = 0;
    crd_ready = '1;
    link_up = '1;
    for (int n = 0; n < PORTS; n++) begin
      ing_data[n] = 0;
      req_voq[n] = 0;
      serial[n] = 0;
      accepted_total[n] = 0;
      desc_total[n] = 0;
      sched_pointer[n] = 0;
      traffic(n, 0);
      schedule(n, SCHED_OFF);
      crd_ready_pct[n] = 100;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("[0] %s: seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    start_unit();
    run_test(test_name);
    finish_bench();
  end

endmodule
