// Link fence unit reference model, one traffic class

package lfu_model_pkg;

  localparam int PORTS = 4;
  localparam int LINKS = 32;
  localparam int VOQS = 32;
  localparam int SLOTS = 512;
  localparam int HISTORY = 16;
  localparam int LOG_DEPTH = 64;

  // A walk of a full pool ends well inside the minimum hold-off, and the
  // walker leaves a VOQ within one visit of a full pool after the link is up.
  // A link stays fenced for the guard time at least.
  localparam int WALK_BOUND = 800;
  localparam int THAW_BOUND = 700;
  localparam int GUARD_CYCLES = 7;

  // HOLDOFF after a core reset, and the least value that a write leaves
  localparam int HOLDOFF_RESET = 4096;
  localparam int HOLDOFF_FLOOR = 2048;

  localparam bit [1:0] STATUS_DESC = 2'd0;
  localparam bit [1:0] STATUS_EMPTY = 2'd1;
  localparam bit [1:0] STATUS_FENCED = 2'd2;

  localparam int REQUEST_REQUIRED = 0;
  localparam int REQUEST_OPTIONAL = 1;
  localparam int REQUEST_DROPPED = 2;

  localparam int KIND_FENCED = 0;
  localparam int KIND_DOWN = 1;
  localparam int KIND_HOLD = 2;
  localparam int KIND_UP = 3;

  typedef enum int {
    LINK_UP,
    LINK_FENCED,
    LINK_DOWN,
    LINK_HOLD
  } link_state_e;

  typedef enum int {
    PACKET_QUEUED,
    PACKET_SENT,
    PACKET_PURGED,
    PACKET_LOST
  } packet_state_e;

  typedef struct {
    longint cycle;
    int kind;
    int holdoff;
  } link_event_t;

  typedef struct {
    bit [31:0] descriptor;
    int length;
    int tc;
    int destination;
    int hashed_plane;
    longint accepted;
    bit [3:0] planes;
    bit class_bit;
    bit resolved;
    bit must_send;
    packet_state_e state;
    int voq;
    int epoch;
  } packet_t;

  typedef struct {
    longint cycle;
    int voq;
    int kind;
    int epoch;
  } request_t;

  typedef struct {
    longint cycle;
    int units;
    int tc;
  } due_t;

  // Descriptor fields used by the bench: port, serial number and a tag
  function automatic bit [31:0] make_descriptor(int port, int serial, bit [7:0] tag);
    bit [31:0] value;
    value[31:30] = port[1:0];
    value[29:8] = serial[21:0];
    value[7:0] = tag;
    return value;
  endfunction

  function automatic int descriptor_serial(bit [31:0] descriptor);
    return int'(descriptor[29:8]);
  endfunction

  function automatic bit [63:0] make_word(bit [31:0] descriptor, int length, int tc,
                                          int destination, bit [7:0] hash, bit [12:0] reserved);
    bit [63:0] word;
    word[31:0] = descriptor;
    word[38:32] = length[6:0];
    word[39] = tc[0];
    word[42:40] = destination[2:0];
    word[50:43] = hash;
    word[63:51] = reserved;
    return word;
  endfunction

  // HOLDOFF keeps bits 19:0 of a write, raised to the floor
  function automatic int holdoff_written(bit [31:0] value);
    return value[19:0] < HOLDOFF_FLOOR ? HOLDOFF_FLOOR : int'(value[19:0]);
  endfunction

  function automatic int hashed_plane(bit [7:0] hash);
    return int'(hash[1:0] ^ hash[3:2] ^ hash[5:4] ^ hash[7:6]);
  endfunction

  // Pick a hash whose plane is the one asked for
  function automatic bit [7:0] hash_for_plane(int plane, bit [7:0] seed);
    bit [7:0] hash;
    hash = seed;
    hash[1:0] = 2'(plane) ^ hash[3:2] ^ hash[5:4] ^ hash[7:6];
    return hash;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_FENCED: return "fenced";
      KIND_DOWN: return "down";
      KIND_HOLD: return "hold-off";
      default: return "up";
    endcase
  endfunction

  // One copy of the per-link state machine
  class link_sequencer;
    link_state_e state;
    int timer;
    int walk_cycles;
    int holdoff_latched;
    longint hold_edge;
    longint up_edge;
    link_event_t events[$];

    function new(int walk);
      walk_cycles = walk;
      reset();
    endfunction

    function void reset();
      state = LINK_UP;
      timer = 0;
      hold_edge = -1;
      up_edge = 0;
      events.delete();
    endfunction

    function void post(longint cycle, int kind);
      link_event_t entry;
      entry.cycle = cycle;
      entry.kind = kind;
      entry.holdoff = holdoff_latched;
      events.push_back(entry);
    endfunction

    function void step(bit pin, int holdoff, longint cycle);
      case (state)
        LINK_UP: begin
          if (!pin) begin
            state = LINK_FENCED;
            timer = 0;
            post(cycle, KIND_FENCED);
          end
        end
        LINK_FENCED: begin
          timer++;
          if (timer >= walk_cycles) begin
            state = LINK_DOWN;
            post(cycle, KIND_DOWN);
          end
        end
        LINK_DOWN: begin
          if (pin) begin
            state = LINK_HOLD;
            timer = 0;
            hold_edge = cycle;
            holdoff_latched = holdoff;
            post(cycle, KIND_HOLD);
          end
        end
        default: begin
          if (!pin) begin
            state = LINK_DOWN;
            post(cycle, KIND_DOWN);
          end else begin
            timer++;
            if (timer >= holdoff_latched) begin
              state = LINK_UP;
              up_edge = cycle;
              post(cycle, KIND_UP);
            end
          end
        end
      endcase
    endfunction
  endclass

  // One partition: its packets, VOQs and credit totals
  class port_model;
    int index;
    packet_t packets[int];
    int voq_queue[VOQS][$];
    bit thawed[VOQS];
    bit purge_open[VOQS];
    longint purge_from[VOQS];
    int purgeable_upto[VOQS];
    int last_departed[VOQS];
    longint purged[VOQS];
    int uncertain_purges[VOQS];
    bit must_send[int];
    int outstanding[VOQS];
    longint last_empty[VOQS];
    longint sent_voq[VOQS];
    int held;
    longint accepted_units[2];
    longint departed_units[2];
    longint received_units[2];
    longint due_units[2];
    due_t due[$];
    int pending[$];
    request_t requests[$];
    int max_serial;
    longint accepted_count;
    longint sent_count;
    longint purged_count;
    longint empty_count;
    longint fenced_count;
    bit credit_valid_before;
    bit credit_ready_before;
    bit [15:0] credit_data_before;

    function new(int number);
      index = number;
      foreach (outstanding[v])
        outstanding[v] = 0;
      max_serial = 0;
      accepted_count = 0;
      sent_count = 0;
      purged_count = 0;
      empty_count = 0;
      fenced_count = 0;
      clear();
    endfunction

    function void clear();
      foreach (voq_queue[v]) begin
        voq_queue[v].delete();
        thawed[v] = 1;
        purge_open[v] = 0;
        purge_from[v] = 0;
        purgeable_upto[v] = -1;
        last_departed[v] = -1;
        purged[v] = 0;
        uncertain_purges[v] = 0;
        last_empty[v] = -1;
        sent_voq[v] = 0;
      end
      held = 0;
      for (int tc = 0; tc < 2; tc++) begin
        accepted_units[tc] = 0;
        departed_units[tc] = 0;
        received_units[tc] = 0;
        due_units[tc] = 0;
      end
      due.delete();
      pending.delete();
      must_send.delete();
      credit_valid_before = 0;
      credit_ready_before = 0;
    endfunction
  endclass

  class lfu_model;
    port_model ports[PORTS];
    link_sequencer fast[LINKS];
    link_sequencer slow[LINKS];
    bit [31:0] frozen_fast[HISTORY];
    bit [31:0] frozen_slow[HISTORY];
    bit [31:0] pins_before;
    longint freeze_edge[LINKS];
    longint now;
    int holdoff;
    int epoch;
    bit in_reset;
    longint fast_start;
    longint release_edge;
    longint slow_start;
    bit credit_ready_always[PORTS];
    int errors;
    int error_limit;
    longint response_cycles_max;
    longint fence_fall[LINKS];
    longint fence_last_desc[LINKS];
    longint fence_cycles_max;
    int fence_measured;
    longint ingress_class_bits[2];
    longint request_class_bits[2];

    function new();
      for (int n = 0; n < PORTS; n++) begin
        ports[n] = new(n);
        credit_ready_always[n] = 1;
      end
      for (int p = 0; p < LINKS; p++) begin
        fast[p] = new(GUARD_CYCLES);
        slow[p] = new(WALK_BOUND);
      end
      errors = 0;
      error_limit = 30;
      response_cycles_max = 0;
      fence_cycles_max = 0;
      fence_measured = 0;
      ingress_class_bits = '{0, 0};
      request_class_bits = '{0, 0};
      epoch = 0;
      now = 0;
      fast_start = 0;
      release_edge = 0;
      slow_start = 0;
      holdoff = HOLDOFF_RESET;
      restart(0);
      in_reset = 1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // Start a new epoch, as a core reset does
    function void restart(longint cycle);
      epoch++;
      holdoff = HOLDOFF_RESET;
      for (int n = 0; n < PORTS; n++) begin
        foreach (ports[n].packets[serial])
          if (ports[n].packets[serial].state == PACKET_QUEUED)
            ports[n].packets[serial].state = PACKET_LOST;
        ports[n].clear();
      end
      for (int p = 0; p < LINKS; p++) begin
        fast[p].reset();
        slow[p].reset();
        freeze_edge[p] = -1;
        fence_fall[p] = -1;
        fence_last_desc[p] = -1;
      end
      for (int i = 0; i < HISTORY; i++) begin
        frozen_fast[i] = '0;
        frozen_slow[i] = '0;
      end
      pins_before = '1;
    endfunction

    // Answers still due when the reset comes may be lost
    function void core_reset_fall(longint cycle);
      now = cycle;
      in_reset = 1;
      for (int n = 0; n < PORTS; n++)
        foreach (ports[n].requests[i])
          ports[n].requests[i].kind = REQUEST_OPTIONAL;
      restart(cycle);
    endfunction

    // The core leaves reset at this edge, and the sequencer acts from the next ones
    function void core_reset_release(longint cycle);
      in_reset = 0;
      release_edge = cycle;
      fast_start = cycle + 1;
      slow_start = cycle + 3;
    endfunction

    function int voq_link(int voq);
      return voq;
    endfunction

    function bit link_frozen_any(int link, longint first, longint last);
      for (longint e = first; e <= last; e++)
        if (frozen_fast[e % HISTORY][link] || frozen_slow[e % HISTORY][link])
          return 1;
      return 0;
    endfunction

    function bit link_frozen_all(int link, longint first, longint last);
      for (longint e = first; e <= last; e++)
        if (!(frozen_fast[e % HISTORY][link] && frozen_slow[e % HISTORY][link]))
          return 0;
      return 1;
    endfunction

    function bit link_frozen_now(int link);
      return fast[link].state != LINK_UP || slow[link].state != LINK_UP;
    endfunction

    function bit link_settled(int link);
      return fast[link].state == slow[link].state;
    endfunction

    // The state leaves hold-off exactly HOLDOFF cycles after it entered it
    function longint up_edge_expected(int link);
      if (fast[link].state != LINK_HOLD || slow[link].state != LINK_HOLD ||
          fast[link].hold_edge != slow[link].hold_edge) begin
        fail($sformatf("link %0d: up edge asked for outside a settled hold-off", link));
        return -1;
      end
      return fast[link].hold_edge + fast[link].holdoff_latched;
    endfunction

    // The bench will take these packets out by requests, with no purge
    function void expect_sent(int port, int serial);
      ports[port].must_send[serial] = 1;
    endfunction

    // Step both sequencer copies and close purge windows that ran out
    function void clock(longint cycle, bit [31:0] pins);
      bit [31:0] was_frozen;
      now = cycle;
      if (in_reset) begin
        frozen_fast[cycle % HISTORY] = '0;
        frozen_slow[cycle % HISTORY] = '0;
        pins_before = pins;
        return;
      end
      for (int p = 0; p < LINKS; p++) begin
        was_frozen[p] = fast[p].state != LINK_UP;
        if (cycle >= fast_start)
          fast[p].step(pins_before[p], holdoff, cycle);
        if (cycle >= slow_start)
          slow[p].step(pins_before[p], holdoff, cycle);
        frozen_fast[cycle % HISTORY][p] = fast[p].state != LINK_UP;
        frozen_slow[cycle % HISTORY][p] = slow[p].state != LINK_UP;
        if (!was_frozen[p] && frozen_fast[cycle % HISTORY][p])
          begin_freeze(p, cycle);
        if (slow[p].state == LINK_UP && slow[p].up_edge > 0 && cycle == slow[p].up_edge + THAW_BOUND)
          end_thaw_wait(p);
      end
      pins_before = pins;
      resolve_pending(cycle - 5);
    endfunction

    function void begin_freeze(int link, longint cycle);
      freeze_edge[link] = cycle;
      for (int n = 0; n < PORTS; n++) begin
        ports[n].thawed[link] = 0;
        if (!ports[n].purge_open[link])
          ports[n].purge_from[link] = cycle;
        ports[n].purge_open[link] = 1;
      end
    endfunction

    // The walker has left every VOQ of the link by now
    function void end_thaw_wait(int link);
      for (int n = 0; n < PORTS; n++)
        close_window(n, link);
    endfunction

    function void close_window(int port, int voq);
      port_model pm = ports[port];
      if (pm.purge_open[voq]) begin
        pm.purge_open[voq] = 0;
        pm.purgeable_upto[voq] = pm.max_serial;
      end
      pm.thawed[voq] = 1;
    endfunction

    // Plane choice: the planes that a packet may have taken
    function void resolve_pending(longint upto);
      for (int n = 0; n < PORTS; n++) begin
        port_model pm = ports[n];
        while (pm.pending.size() > 0 && pm.packets[pm.pending[0]].accepted <= upto) begin
          int serial = pm.pending.pop_front();
          resolve_packet(n, serial);
        end
      end
    endfunction

    function void resolve_packet(int port, int serial);
      port_model pm = ports[port];
      packet_t packet = pm.packets[serial];
      bit [3:0] live_sure;
      bit [3:0] live_maybe;
      bit [3:0] planes;
      bit [3:0] uncertain;
      if (packet.state != PACKET_QUEUED)
        return;
      for (int plane = 0; plane < 4; plane++) begin
        int link = 4 * packet.destination + plane;
        live_sure[plane] = !link_frozen_any(link, packet.accepted - 3, packet.accepted + 1);
        live_maybe[plane] = !link_frozen_all(link, packet.accepted - 3, packet.accepted + 1);
      end
      uncertain = live_maybe & ~live_sure;
      planes = '0;
      for (int combination = 0; combination < 16; combination++) begin
        bit [3:0] live;
        bit chosen;
        if ((4'(combination) & ~uncertain) != 0)
          continue;
        live = live_sure | 4'(combination);
        chosen = 0;
        for (int step = 0; step < 4 && !chosen; step++) begin
          int plane = (packet.hashed_plane + step) % 4;
          if (live[plane]) begin
            planes[plane] = 1;
            chosen = 1;
          end
        end
        if (!chosen)
          planes[packet.hashed_plane] = 1;
      end
      packet.planes = planes;
      packet.resolved = 1;
      pm.packets[serial] = packet;
      for (int plane = 0; plane < 4; plane++)
        if (planes[plane])
          pm.voq_queue[voq_of(packet.destination, plane)].push_back(serial);
    endfunction

    function int voq_of(int destination, int plane);
      return 4 * destination + plane;
    endfunction

    function bit single_plane(bit [3:0] planes);
      return $countones(planes) == 1;
    endfunction

    // The walker may have taken a packet before the request at edge r
    function bit purgeable(int port, int voq, int serial, longint r);
      return (ports[port].purge_open[voq] && r > ports[port].purge_from[voq]) ||
             serial <= ports[port].purgeable_upto[voq];
    endfunction

    // Ingress transfer
    function void accept(int port, bit [63:0] word, longint cycle);
      port_model pm = ports[port];
      packet_t packet;
      int serial;
      if (in_reset) begin
        fail($sformatf("port %0d accepted a descriptor during a core reset", port));
        return;
      end
      serial = descriptor_serial(word[31:0]);
      if (word[31:30] != port[1:0] || pm.packets.exists(serial)) begin
        fail($sformatf("port %0d: bench descriptor %08h reused", port, word[31:0]));
        return;
      end
      packet.descriptor = word[31:0];
      packet.length = int'(word[38:32]);
      packet.tc = 0;
      packet.class_bit = word[39];
      packet.destination = int'(word[42:40]);
      packet.hashed_plane = hashed_plane(word[50:43]);
      packet.accepted = cycle;
      packet.planes = '0;
      packet.resolved = 0;
      packet.must_send = pm.must_send.exists(serial);
      packet.state = PACKET_QUEUED;
      packet.voq = -1;
      packet.epoch = epoch;
      pm.packets[serial] = packet;
      pm.pending.push_back(serial);
      if (serial > pm.max_serial)
        pm.max_serial = serial;
      pm.accepted_units[packet.tc] += packet.length;
      pm.accepted_count++;
      ingress_class_bits[word[39]]++;
      pm.held++;
    endfunction

    // Scheduler request, whose class bit selects nothing
    function void request(int port, bit [5:0] code, longint cycle, int kind);
      request_t entry;
      int voq = int'(code[5:1]);
      request_class_bits[code[0]]++;
      entry.cycle = cycle;
      entry.voq = voq;
      entry.kind = kind;
      entry.epoch = epoch;
      ports[port].requests.push_back(entry);
      ports[port].outstanding[voq]++;
    endfunction

    // Response sampled at this edge, answering the request taken 4 edges before
    function void response(int port, bit valid, bit [33:0] data, longint cycle);
      port_model pm = ports[port];
      request_t entry;
      bit have;
      have = 0;
      while (pm.requests.size() > 0 && pm.requests[0].cycle < cycle - 4) begin
        entry = pm.requests.pop_front();
        pm.outstanding[entry.voq]--;
        if (entry.kind == REQUEST_REQUIRED)
          fail($sformatf("port %0d: request of VOQ %0d taken at %0d got no response", port, entry.voq, entry.cycle));
      end
      if (pm.requests.size() > 0 && pm.requests[0].cycle == cycle - 4) begin
        entry = pm.requests.pop_front();
        pm.outstanding[entry.voq]--;
        have = 1;
      end
      if (!valid) begin
        if (have && entry.kind == REQUEST_REQUIRED)
          fail($sformatf("port %0d: no response 3 cycles after the request of VOQ %0d at %0d", port, entry.voq, entry.cycle));
        return;
      end
      if (!have) begin
        if (pm.requests.size() > 0 && pm.requests[0].cycle < cycle - 4 + 7)
          fail($sformatf("port %0d: response out of step with the request of VOQ %0d at %0d", port,
                         pm.requests[0].voq, pm.requests[0].cycle));
        else
          fail($sformatf("port %0d: response with no request", port));
        return;
      end
      if (entry.kind == REQUEST_DROPPED) begin
        fail($sformatf("port %0d: response to a request taken at %0d during a core reset", port, entry.cycle));
        return;
      end
      if (cycle - 1 - entry.cycle > response_cycles_max)
        response_cycles_max = cycle - 1 - entry.cycle;
      if (in_reset || entry.epoch != epoch)
        return;
      judge_response(port, entry, data);
    endfunction

    function void judge_response(int port, request_t entry, bit [33:0] data);
      port_model pm = ports[port];
      int voq = entry.voq;
      int link = voq_link(voq);
      longint r = entry.cycle;
      bit [1:0] status = data[33:32];
      bit must_fence;
      bit may_fence;
      // D1 sees the mask of edge r and the walker's copy of edge r - 1, so a
      // request taken at the edge where the link comes up is still fenced
      must_fence = link_frozen_all(link, r, r) || link_frozen_all(link, r - 1, r - 1);
      may_fence = link_frozen_any(link, r - 1, r + 1) || !pm.thawed[voq];
      if (status == 2'd3) begin
        fail($sformatf("port %0d VOQ %0d: status code 3", port, voq));
        return;
      end
      if (status != STATUS_DESC && data[31:0] != 0)
        fail($sformatf("port %0d VOQ %0d: status %0d with descriptor %08h", port, voq, status, data[31:0]));
      if (status == STATUS_FENCED) begin
        pm.fenced_count++;
        if (!may_fence)
          fail($sformatf("port %0d VOQ %0d: FENCED for a request at %0d while the link is up", port, voq, r));
        return;
      end
      if (must_fence) begin
        fail($sformatf("port %0d VOQ %0d: %s for a request at %0d while the link is fenced",
                       port, voq, status == STATUS_DESC ? "DESC" : "EMPTY", r));
        return;
      end
      if (!pm.thawed[voq] && r > freeze_edge[link])
        close_window(port, voq);
      if (status == STATUS_EMPTY) begin
        pm.empty_count++;
        pm.last_empty[voq] = r;
        judge_empty(port, voq, r);
      end else begin
        judge_descriptor(port, voq, r, data[31:0]);
      end
    endfunction

    // Drop plane from an uncertain packet, or take it as purged here
    function void settle_skipped(int port, int voq, int serial, longint r, string reason);
      port_model pm = ports[port];
      packet_t packet = pm.packets[serial];
      int plane = voq & 3;
      if (packet.must_send) begin
        fail($sformatf("port %0d VOQ %0d: %s, but descriptor %08h (accepted at %0d) came after the last visit and must be sent",
                       port, voq, reason, packet.descriptor, packet.accepted));
        return;
      end
      if (single_plane(packet.planes)) begin
        if (!purgeable(port, voq, serial, r)) begin
          fail($sformatf("port %0d VOQ %0d: %s, but descriptor %08h (accepted at %0d) is still queued",
                         port, voq, reason, packet.descriptor, packet.accepted));
          return;
        end
        depart(port, voq, serial, PACKET_PURGED);
      end else if (!purgeable(port, voq, serial, r)) begin
        packet.planes[plane] = 0;
        pm.packets[serial] = packet;
        remove_from_queue(port, voq, serial);
      end
    endfunction

    function void remove_from_queue(int port, int voq, int serial);
      port_model pm = ports[port];
      foreach (pm.voq_queue[voq][i])
        if (pm.voq_queue[voq][i] == serial) begin
          pm.voq_queue[voq].delete(i);
          return;
        end
    endfunction

    function void depart(int port, int voq, int serial, packet_state_e how);
      port_model pm = ports[port];
      packet_t packet = pm.packets[serial];
      for (int plane = 0; plane < 4; plane++)
        if (packet.planes[plane])
          remove_from_queue(port, voq_of(packet.destination, plane), serial);
      packet.state = how;
      packet.voq = voq;
      pm.packets[serial] = packet;
      pm.departed_units[packet.tc] += packet.length;
      if (how == PACKET_PURGED) begin
        pm.purged[voq]++;
        pm.purged_count++;
      end else begin
        pm.sent_count++;
        pm.sent_voq[voq]++;
        pm.last_departed[voq] = serial;
      end
      pm.held--;
    endfunction

    function void judge_empty(int port, int voq, longint r);
      port_model pm = ports[port];
      int visible[$];
      foreach (pm.voq_queue[voq][i])
        if (pm.packets[pm.voq_queue[voq][i]].accepted <= r - 2)
          visible.push_back(pm.voq_queue[voq][i]);
      foreach (visible[i])
        settle_skipped(port, voq, visible[i], r, $sformatf("EMPTY for a request at %0d", r));
    endfunction

    function void judge_descriptor(int port, int voq, longint r, bit [31:0] descriptor);
      port_model pm = ports[port];
      int serial = descriptor_serial(descriptor);
      packet_t packet;
      due_t credit_due;
      int ahead[$];
      int plane = voq & 3;
      if (descriptor[31:30] != port[1:0] || !pm.packets.exists(serial)) begin
        fail($sformatf("port %0d VOQ %0d: descriptor %08h was never accepted by this port", port, voq, descriptor));
        return;
      end
      packet = pm.packets[serial];
      if (packet.descriptor != descriptor) begin
        fail($sformatf("port %0d VOQ %0d: descriptor %08h differs from the one accepted, %08h",
                       port, voq, descriptor, packet.descriptor));
        return;
      end
      if (packet.state != PACKET_QUEUED) begin
        fail($sformatf("port %0d VOQ %0d: descriptor %08h left again (%s)", port, voq, descriptor,
                       packet.state == PACKET_SENT ? "already sent" :
                       packet.state == PACKET_PURGED ? "already purged" : "lost in a reset"));
        return;
      end
      if (packet.accepted > r - 2) begin
        fail($sformatf("port %0d VOQ %0d: descriptor %08h accepted at %0d answered a request at %0d",
                       port, voq, descriptor, packet.accepted, r));
        return;
      end
      if (packet.destination != (voq >> 2) || !packet.planes[plane]) begin
        fail($sformatf("port %0d VOQ %0d: descriptor %08h (destination %0d, class bit %0d, planes %b) is not in this VOQ",
                       port, voq, descriptor, packet.destination, packet.class_bit, packet.planes));
        return;
      end
      if (serial < pm.last_departed[voq])
        fail($sformatf("port %0d VOQ %0d: descriptor %08h out of order", port, voq, descriptor));
      foreach (pm.voq_queue[voq][i])
        if (pm.voq_queue[voq][i] < serial)
          ahead.push_back(pm.voq_queue[voq][i]);
      foreach (ahead[i])
        settle_skipped(port, voq, ahead[i], r, $sformatf("descriptor %08h sent", descriptor));
      depart(port, voq, serial, PACKET_SENT);
      credit_due.cycle = now;
      credit_due.units = packet.length;
      credit_due.tc = packet.tc;
      pm.due.push_back(credit_due);
      if (fence_fall[voq_link(voq)] >= 0 && now - fence_fall[voq_link(voq)] > fence_last_desc[voq_link(voq)])
        fence_last_desc[voq_link(voq)] = now - fence_fall[voq_link(voq)];
    endfunction

    // Fence time, from the edge that first samples link_up low to the last DESC of the link
    function void fence_measure_start(int link, longint cycle);
      fence_fall[link] = cycle;
      fence_last_desc[link] = 0;
    endfunction

    function void fence_measure_end(int link);
      if (fence_fall[link] < 0)
        return;
      if (fence_last_desc[link] > fence_cycles_max)
        fence_cycles_max = fence_last_desc[link];
      if (fence_last_desc[link] > 0)
        fence_measured++;
      fence_fall[link] = -1;
    endfunction

    // Every packet accepted while the link was live is gone once it is down.
    // The late copy of the sequencer takes the walk as done now.
    function void link_down_seen(int link);
      longint live_until;
      if (slow[link].state == LINK_FENCED) begin
        slow[link].state = LINK_DOWN;
        slow[link].post(now, KIND_DOWN);
      end
      if (freeze_edge[link] < 0)
        return;
      // The partition chooses a plane with the mask that it registered at the
      // edge after the transfer, so a descriptor taken up to the freeze edge was
      // taken while the link was live.
      live_until = freeze_edge[link];
      for (int n = 0; n < PORTS; n++) begin
        int settled[$];
        foreach (ports[n].voq_queue[link][i]) begin
          int serial = ports[n].voq_queue[link][i];
          if (ports[n].packets[serial].accepted <= live_until && single_plane(ports[n].packets[serial].planes))
            settled.push_back(serial);
        end
        foreach (settled[i])
          settle_skipped(n, link, settled[i], now, $sformatf("link %0d is down", link));
      end
    endfunction

    // The link is seen live: the late copy of the sequencer catches up
    function void link_live_seen(int link);
      if (fast[link].state != LINK_UP) begin
        fail($sformatf("link %0d live before its hold-off can have passed", link));
        return;
      end
      if (slow[link].state == LINK_UP)
        return;
      if (slow[link].state == LINK_FENCED)
        slow[link].post(now, KIND_DOWN);
      if (slow[link].state != LINK_HOLD)
        slow[link].post(now, KIND_HOLD);
      slow[link].post(now, KIND_UP);
      slow[link].state = LINK_UP;
      slow[link].up_edge = now;
    endfunction

    // Credit word transferred
    function void credit(int port, bit [15:0] data, longint cycle);
      port_model pm = ports[port];
      if (in_reset) begin
        fail($sformatf("port %0d: credit word during a core reset", port));
        return;
      end
      pm.received_units[0] += data[7:0];
      pm.received_units[1] += data[15:8];
      for (int tc = 0; tc < 2; tc++)
        if (pm.received_units[tc] > pm.accepted_units[tc])
          fail($sformatf("port %0d class %0d: %0d credit units returned for %0d accepted", port, tc,
                         pm.received_units[tc], pm.accepted_units[tc]));
    endfunction

    // Credit stream rules, at every edge
    function void credit_edge(int port, bit valid, bit ready, bit [15:0] data, longint cycle);
      port_model pm = ports[port];
      if (!in_reset && pm.credit_valid_before && !pm.credit_ready_before) begin
        if (!valid)
          fail($sformatf("port %0d: credit valid fell before its transfer", port));
        else if (data != pm.credit_data_before)
          fail($sformatf("port %0d: credit word changed from %04h to %04h before its transfer", port,
                         pm.credit_data_before, data));
      end
      if (!in_reset && valid && data[15:8] != 0)
        fail($sformatf("port %0d: credit word %04h offered with class 1 units", port, data));
      if (!ready)
        credit_ready_always[port] = 0;
      pm.credit_valid_before = valid;
      pm.credit_ready_before = ready;
      pm.credit_data_before = data;
      while (pm.due.size() > 0 && pm.due[0].cycle <= cycle - 6) begin
        due_t entry = pm.due.pop_front();
        pm.due_units[entry.tc] += entry.units;
      end
      if (credit_ready_always[port] && !in_reset)
        for (int tc = 0; tc < 2; tc++)
          if (pm.received_units[tc] < pm.due_units[tc])
            fail($sformatf("port %0d class %0d: credits of a dequeue not returned within 4 cycles (%0d of %0d)",
                           port, tc, pm.received_units[tc], pm.due_units[tc]));
    endfunction

    // Ready against the slots that the model holds: an upper bound on the
    // slots in use, and a lower one while no walker can free any.
    function void check_ready(int port, bit ready);
      port_model pm = ports[port];
      int in_flight = 0;
      bit purging = 0;
      foreach (pm.requests[i])
        in_flight++;
      for (int v = 0; v < VOQS; v++)
        if (pm.purge_open[v] || !pm.thawed[v])
          purging = 1;
      if (!ready && SLOTS - pm.held >= 20)
        fail($sformatf("port %0d: ready low with %0d of %0d slots held", port, pm.held, SLOTS));
      if (ready && !purging && SLOTS - pm.held + in_flight < 4)
        fail($sformatf("port %0d: ready high with %0d of %0d slots held", port, pm.held, SLOTS));
    endfunction

    // Queries for the bench's scheduler
    function int visible(int port, int voq, longint r);
      port_model pm = ports[port];
      int count = pm.voq_queue[voq].size();
      for (int i = count - 1; i >= 0 && i >= count - 3; i--)
        if (pm.packets[pm.voq_queue[voq][i]].accepted > r - 2)
          count--;
      return count;
    endfunction

    function int queued(int port);
      int count = 0;
      foreach (ports[port].packets[serial])
        if (ports[port].packets[serial].state == PACKET_QUEUED)
          count++;
      return count;
    endfunction

    function int voq_depth(int port, int voq);
      return ports[port].voq_queue[voq].size();
    endfunction

    // Settle every packet that the drain did not send
    function void finish_drain();
      for (int n = 0; n < PORTS; n++) begin
        port_model pm = ports[n];
        foreach (pm.packets[serial]) begin
          packet_t packet = pm.packets[serial];
          if (packet.state != PACKET_QUEUED)
            continue;
          if (single_plane(packet.planes) || packet.must_send) begin
            fail($sformatf("port %0d: descriptor %08h (accepted at %0d) neither sent nor taken as purged",
                           n, packet.descriptor, packet.accepted));
            continue;
          end
          packet.state = PACKET_PURGED;
          pm.packets[serial] = packet;
          pm.departed_units[packet.tc] += packet.length;
          pm.purged_count++;
          pm.held--;
          for (int plane = 0; plane < 4; plane++)
            if (packet.planes[plane]) begin
              int voq = voq_of(packet.destination, plane);
              pm.uncertain_purges[voq]++;
              remove_from_queue(n, voq, serial);
            end
        end
      end
    endfunction

    // After a drain: every credit back, per class and port
    function void check_credits();
      for (int n = 0; n < PORTS; n++)
        for (int tc = 0; tc < 2; tc++) begin
          port_model pm = ports[n];
          if (pm.received_units[tc] != pm.accepted_units[tc])
            fail($sformatf("port %0d class %0d: %0d credit units returned, %0d accepted", n, tc,
                           pm.received_units[tc], pm.accepted_units[tc]));
          if (pm.departed_units[tc] != pm.accepted_units[tc])
            fail($sformatf("port %0d class %0d: %0d units of packets left, %0d accepted", n, tc,
                           pm.departed_units[tc], pm.accepted_units[tc]));
        end
    endfunction

    // Purge counter c, as read over APB: the purges taken as certain, plus
    // those that may have happened to packets the model still holds
    function void check_counter(int counter, longint value);
      int n = counter >> 5;
      int voq = counter & 31;
      longint low = ports[n].purged[voq];
      longint high = low + ports[n].uncertain_purges[voq];
      foreach (ports[n].voq_queue[voq][i])
        if (purgeable(n, voq, ports[n].voq_queue[voq][i], now))
          high++;
      if (value < low || value > high)
        fail($sformatf("purge counter %0d (port %0d VOQ %0d) reads %0d, expected %0d%s", counter, n, voq, value,
                       low, high != low ? $sformatf(" to %0d", high) : ""));
    endfunction

    function longint counter_expected(int counter);
      return ports[counter >> 5].purged[counter & 31] + ports[counter >> 5].uncertain_purges[counter & 31] +
             ports[counter >> 5].voq_queue[counter & 31].size();
    endfunction

    // Event log: expected kinds per link, from the sequencer copies
    function bit link_log_settled(int link);
      if (fast[link].events.size() != slow[link].events.size())
        return 0;
      foreach (fast[link].events[i])
        if (fast[link].events[i].kind != slow[link].events[i].kind)
          return 0;
      return 1;
    endfunction

    function bit log_settled();
      for (int p = 0; p < LINKS; p++)
        if (!link_log_settled(p))
          return 0;
      return 1;
    endfunction

    function int log_total();
      int total = 0;
      for (int p = 0; p < LINKS; p++)
        total += fast[p].events.size();
      return total;
    endfunction

    // Compare the log, oldest entry first, with the events of every link
    function void check_log(bit [31:0] status, bit [27:0] entries[$]);
      int total;
      int count[LINKS];
      int seen[LINKS];
      for (int p = 0; p < LINKS; p++)
        if (!link_log_settled(p)) begin
          fail($sformatf("event log check asked for while the state of link %0d is uncertain", p));
          return;
        end
      total = log_total();
      if (status[5:0] != 6'(total % LOG_DEPTH) || status[8] != (total >= LOG_DEPTH))
        fail($sformatf("LOG_STATUS %03h after %0d events", status & 32'h1ff, total));
      if (entries.size() != (total < LOG_DEPTH ? total : LOG_DEPTH))
        return;
      for (int p = 0; p < LINKS; p++) begin
        count[p] = 0;
        seen[p] = 0;
      end
      foreach (entries[i])
        count[entries[i][4:0]]++;
      foreach (entries[i]) begin
        int link = entries[i][4:0];
        int kind = entries[i][6:5];
        longint time_field = entries[i][27:7];
        int index = fast[link].events.size() - count[link] + seen[link];
        seen[link]++;
        if (index < 0 || fast[link].events[index].kind != kind) begin
          fail($sformatf("log entry %0d: link %0d %s, expected %s", i, link, kind_name(kind),
                         index < 0 ? "no entry" : kind_name(fast[link].events[index].kind)));
          continue;
        end
        if (i > 0 && time_field < longint'(entries[i - 1][27:7]))
          fail($sformatf("log entry %0d: time %0d before the previous entry's %0d", i, time_field,
                         entries[i - 1][27:7]));
        // The cycle counter starts when the core leaves reset
        if (kind == KIND_FENCED) begin
          longint delay = time_field - (fast[link].events[index].cycle - release_edge);
          if (delay < -8 || delay > 137)
            fail($sformatf("log entry %0d: link %0d fenced at cycle %0d of the core, written with time %0d", i, link,
                           fast[link].events[index].cycle - release_edge, time_field));
        end
        if (kind == KIND_UP && index > 0 && fast[link].events[index - 1].kind == KIND_HOLD && i > 0) begin
          int hold_entry = -1;
          for (int j = i - 1; j >= 0; j--)
            if (entries[j][4:0] == link) begin
              hold_entry = j;
              break;
            end
          if (hold_entry >= 0 && entries[hold_entry][6:5] == KIND_HOLD) begin
            longint gap = time_field - longint'(entries[hold_entry][27:7]);
            int expected = fast[link].events[index].holdoff;
            if (gap < expected - 130 || gap > expected + 130)
              fail($sformatf("log: link %0d up %0d cycles after hold-off, HOLDOFF is %0d", link, gap, expected));
          end
        end
      end
    endfunction

    // Registers LIVE, FROZEN, DOWN and HOLDING where both copies agree
    function void check_masks(bit [31:0] live, bit [31:0] frozen, bit [31:0] down, bit [31:0] holding,
                              bit [31:0] settled);
      for (int p = 0; p < LINKS; p++) begin
        link_state_e state = fast[p].state;
        if (!settled[p] || !link_settled(p))
          continue;
        if (live[p] != (state == LINK_UP) || frozen[p] != (state != LINK_UP) || down[p] != (state == LINK_DOWN) ||
            holding[p] != (state == LINK_HOLD))
          fail($sformatf("link %0d: registers live %0d frozen %0d down %0d holding %0d, expected state %s", p,
                         live[p], frozen[p], down[p], holding[p], state.name()));
      end
    endfunction

    function bit [31:0] settled_mask();
      bit [31:0] mask;
      for (int p = 0; p < LINKS; p++)
        mask[p] = link_settled(p);
      return mask;
    endfunction

    function void summary();
      for (int n = 0; n < PORTS; n++)
        $display("model: port %0d accepted %0d, sent %0d, purged %0d, EMPTY %0d, FENCED %0d", n,
                 ports[n].accepted_count, ports[n].sent_count, ports[n].purged_count, ports[n].empty_count,
                 ports[n].fenced_count);
      $display("model: class bit 0 and 1 on %0d and %0d descriptors, %0d and %0d requests", ingress_class_bits[0],
               ingress_class_bits[1], request_class_bits[0], request_class_bits[1]);
      if (ingress_class_bits[0] == 0 || ingress_class_bits[1] == 0 || request_class_bits[0] == 0 ||
          request_class_bits[1] == 0)
        fail("the run did not drive the class bits of descriptors and requests both ways");
    endfunction
  endclass

endpackage
