Link fence unit specification
=============================

The link fence unit (LFU) sits between the ingress side and the egress
scheduler of a 32-port scale-up switch. Each of its four partitions holds the
packet descriptors of one ingress port in 64 virtual output queues (VOQs) and
hands them to the scheduler on request. The 32 egress ports are 8
destinations reached over 4 planes, so egress port ``p`` is
``{destination[2:0], plane[1:0]}``. When an egress link drops, the unit
freezes the VOQs bound to it, purges their packets, returns their credits
upstream and steers new traffic over the surviving planes of the same
destination. Eight copies of the unit serve the switch.

You will find the ports, the registers and every outcome that a testbench
checks in the interface specification. This document describes how the unit
is built, clocked, placed, powered, budgeted and verified, in ASAP7 at
850 MHz at the slow corner.

Figures marked *estimate* rest on the plan or on a run that has not been
made yet. They are collected in the table under `Sizes`_, and each
derivation below names the figure it uses, so you can update a figure in one
place.

Levels
------

The unit is built in two levels. The port partition is hardened once and
placed four times in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Partition
     - ``lfu_port``
     - ``u_port0`` to ``u_port3``
     - 24,000
     - 5 ``fakeregfile_128x64``
   * - Top
     - ``lfu_top``
     - 1
     - 14,000 of its own, and about 6,000 for the pending purge counts
     - ``fakeram_256x64``, ``fakeram7_64x28``

The planned sizes count placed cells. Synthesis gives a smaller count, since
scan, hold, clock and repair buffers come later, so both counts are reported
and the synthesized count plus the expected buffers is compared with the
plan. The inputs of the 128x64 macros alone need about 50 ps of hold each,
which costs about 15% of a partition.

The parameter ``NUM_TC`` sets the traffic classes per egress port, 1 or 2.
It moves the size most, because every VOQ keeps its own head, tail, count and
head length in flops. The delivered value is 2, which gives 64 VOQs per
partition and 256 purge counters. With ``NUM_TC = 1`` the class bit is
ignored, a partition has 32 VOQs and the port widths stay the same.

Partition
---------

A partition takes one enqueue, one dequeue and one purge step in every
cycle. Its buffer pool has 512 slots, each holding one packet descriptor.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``port_enqueue``
     - Ingress register, plane choice, slot allocation, descriptor write and
       link append.
   * - ``port_voq_table``
     - Head, tail, count and head length of each VOQ in flops, and the
       fenced test.
   * - ``port_dequeue``
     - Request register, table lookup, memory reads and response register.
   * - ``port_purge``
     - Purge walker over the frozen VOQs, one slot a cycle, and the walked
       report.
   * - ``port_free_list``
     - Free-slot FIFO with write staging and read prefetch, free count and
       ingress ready.
   * - ``port_credit``
     - Credit and purge events toward the top, registered at the pins.

Memories
~~~~~~~~

Every memory is a ``fakeregfile_128x64`` behind the wrapper
``ram_2p_128x64``. The macro has one read port and one write port with a bit
mask, both on ``clk``. A read address is registered at a clock edge and its
data can be used in the cycle that follows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Content
     - Word layout
     - Read by
     - Written by
   * - ``u_link_dq``
     - Next pointer and next length, dequeue copy
     - 4 lanes of 16 bits, lane ``slot[1:0]`` of word ``slot[8:2]``. A lane
       holds the next slot in bits 15:7 and the length of that next packet
       in bits 6:0.
     - Dequeue
     - Enqueue append
   * - ``u_link_pg``
     - The same, purge copy
     - As ``u_link_dq``
     - Purge walker
     - Enqueue append
   * - ``u_desc_lo``
     - Descriptors of slots 0 to 255
     - 2 lanes of 32 bits, lane ``slot[0]`` of word ``slot[7:1]``
     - Dequeue
     - Enqueue
   * - ``u_desc_hi``
     - Descriptors of slots 256 to 511
     - As ``u_desc_lo``
     - Dequeue
     - Enqueue
   * - ``u_free``
     - Free-slot FIFO, 512 entries
     - 4 lanes of 16 bits, each with a slot number in bits 8:0
     - Allocation
     - Slot returns

A link entry holds the length of the packet it points to, so an append is one
masked write at the old tail and the length of a new head is known without a
descriptor read. The head length of each VOQ is kept in flops beside the
head. Lengths are in 64-byte units, 1 to 127.

The wrapper's model returns the old word when a word is read at the edge
where it is written. The design relies on such a read only for lanes that the
write does not touch, and takes a written lane from the write data.

Pipelines
~~~~~~~~~

Stages are counted from the port register, which is stage 0. Stage ``k`` of
an operation that enters at edge ``t`` is the register loaded at edge
``t+k`` and the logic that follows it, so the work of a stage ends at edge
``t+k+1``.

.. list-table:: Enqueue
   :header-rows: 1

   * - Stage
     - Register
     - Work
   * - E0
     - ``ing_valid``, ``ing_data`` and the ready value that the pins showed
     - The descriptor is accepted when valid and ready were both high. The
       plane is chosen from the registered live mask.
   * - E1
     - VOQ, length, descriptor, and whether a plane of the destination was
       live
     - A slot is taken from the free FIFO.
   * - E2
     - VOQ, slot, length, descriptor
     - The table takes the new tail and count, and also head and head length
       when the enqueue writes the head itself. The descriptor is written to
       ``u_desc_lo`` or ``u_desc_hi``. The new slot and its length are
       appended at the old tail in ``u_link_dq`` and ``u_link_pg``, except
       when the enqueue writes the head itself.

The plane choice follows the interface specification. A packet whose
destination has no live plane goes to its hashed plane, whose VOQ is frozen,
and is purged there like any other packet. The table is updated at edge
``t+3``, where D1 of a request registered at ``t+2`` first reads it. That is
the interface specification's visibility of two cycles.

.. list-table:: Dequeue
   :header-rows: 1

   * - Stage
     - Register
     - Work
   * - D0
     - ``sch_req_valid``, ``sch_req_voq``
     - None
   * - D1
     - The VOQ, decoded
     - The VOQ is looked up and the outcome decided. ``FENCED`` if the VOQ
       is fenced (see `Freeze visibility`_), ``EMPTY`` if its count is zero,
       otherwise the head is removed. A removal lowers the count and reads
       the descriptor and the dequeue link entry of the head slot.
   * - D2
     - Status, slot, length
     - The read data arrive. The link entry gives the new head and head
       length, which the table takes at the end of the cycle. The slot goes
       back to the free FIFO and the credit event is raised.
   * - D3
     - ``sch_rsp_valid``, ``sch_rsp_data``
     - None

A response leaves exactly 3 cycles after its request is registered, against
the bound of 7. A second dequeue of the same VOQ in the next cycle is in D1
while the first is in D2, before the new head has reached the table. It takes
the new head and head length from the link memory's read data by a bypass,
so back-to-back dequeues of one VOQ run at one a cycle. D0 has no reset, and
a request registered during a core reset is dropped at D1.

Purge walker
~~~~~~~~~~~~

The walker has two stages of its own. Its select register holds the VOQ it
is on, whether it is in the middle of a visit, and the packets left in the
visit. In the cycle after it, one packet is removed from that VOQ and its
purge link entry is read. The read register holds the step's slot, length and
VOQ. In its cycle the link entry gives the new head, which the table takes at
the end of the cycle, and the slot, the purge credit event and the purge
counter event go out. A step that follows another on the same VOQ takes its
head from the link memory's read data by the same bypass as the dequeue.

A visit begins only on a VOQ that is not empty and whose freeze bit, in the
walker's copy of the mask, is set. Its first step records the VOQ's count,
and the visit then removes exactly that many packets, one a cycle. Packets
appended after a visit began wait for a later visit, so a steady flow into a
frozen VOQ can't hold the walker. Once the top unfreezes a link, the walker
finishes the visit it is in and starts no new one on that link.

The walker takes its VOQs in sweeps. At the start of a sweep it takes the set
of frozen, non-empty VOQs other than the one it is on, and visits them in
rising order. When the set is used up, the next sweep begins. The next visit
begins in the cycle after the last step of the previous one, without a
bubble, unless the only candidate is the VOQ just visited.

``fence_walked[p]`` reports that every VOQ of egress port ``p`` has been
walked since the freeze. A VOQ counts as walked while its port is frozen in
the walker's copy of the mask, no enqueue toward it that was steered while
``p`` was live is in E1 or E2, and either it was empty or a visit that
ran entirely while it was frozen, with no such enqueue in flight, has ended.
Enqueues that reach the frozen VOQ because the destination has no live plane
don't hold the report, and the packets they leave are dequeued normally after
the unfreeze. The report clears when the freeze is removed.

Free FIFO
~~~~~~~~~

After a core reset the pool is handed out from a counter, slots 0 to 511,
until every slot has been used once. The FIFO memory therefore needs no
initialization pass, and only words that have been written are read.

The FIFO takes up to two returns a cycle (one from the dequeue and one from
the walker). Returns gather in a staging register of three slots. When the
held and arriving slots reach four, they form a word and a fifth is kept. The
word is written to ``u_free``, or goes straight to the prefetch register
while the memory holds no word, no read is in flight and the prefetch
register has room for four. A slot just returned is therefore never out of
reach behind the memory's read latency.

Allocation takes one slot a cycle from a prefetch register of eight slots in
two halves. A half is refilled with a word from the memory when the memory
holds a word and the half will be free by the time the data arrive.

``ing_ready`` is a register. Its next value is true when the free count is at
least 8 more than the slots that are promised but not yet counted: the
descriptor accepted in E0, the allocation in E1, and one more that the
present ready may accept. The free count itself takes the allocation and the
two returns of each cycle. The margin of 8 covers the slots that are free but
not yet in the prefetch register (up to three in staging and a word in a
memory read), so an accepted descriptor always finds a slot. The outcome at
the port is given in the interface specification.

Credit and purge events
~~~~~~~~~~~~~~~~~~~~~~~

Each removal raises one event at the partition's pins, registered one cycle
after its D2 or walker read stage. A dequeue raises ``crd_deq_valid`` with the
class and length of the packet, in the cycle its response leaves. A walker
step raises ``crd_pg_valid`` with the class and length and ``pcnt_valid`` with
the VOQ. Between events the fields are held at zero.

The count-1 rule
~~~~~~~~~~~~~~~~

A VOQ's last packet is never followed through the link memory. When a dequeue
or a walker step removes the packet at count 1, the VOQ becomes empty, and no
head write is made for that removal. An enqueue that reaches the VOQ in E2 in
the same cycle, or later, finds it empty and writes head, tail and head
length itself, without a link append. An enqueue's own head write also
overrides every older head write still pending for that VOQ, from the
dequeue or from the walker.

Freeze visibility
~~~~~~~~~~~~~~~~~

The partition registers the top's freeze and live masks at its pins, and the
walker uses a copy of the freeze mask one cycle later. D1 answers ``FENCED``
for a VOQ whose port is frozen in either copy, or that the walker removed a
packet from in the previous cycle.

The walker's copy lags, so a removal that D1 decided in the last cycle
before the freeze has written its new head before the walker reads it. At an
unfreeze D1 stays fenced for one more cycle, and while the walker finishes a
visit each of its steps keeps the VOQ fenced until its head write has landed.
Dequeue and purge therefore never work on one VOQ at the same time, and the
RTL asserts it. Enqueue can meet either of them on one VOQ in the same cycle,
and the count-1 rule covers that meeting. The walker can still begin a
visit of a VOQ of the link at edge ``u+1``, one edge after the sequencer
unfreezes the link at edge ``u``, because its copy of the mask lags. The
outcome at the port is given in the interface specification's Fenced
requests.

Hazards
~~~~~~~

The hazards below were found by working cases through the pipelines, in the
design review and in the pipeline model. Each is handled by a rule above, and
the design review names the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Hazard
     - Case
     - Handling
   * - Stale link at the last packet (DR-1)
     - A dequeue takes a VOQ's only packet while an enqueue appends to it, and
       the new head comes from the old content of the link entry.
     - The count-1 rule.
   * - Head taken twice at a freeze (DR-2)
     - The walker reads a head that D1 removed in the cycle before the freeze,
       before its head write lands.
     - The walker's copy of the freeze mask lags D1's by one cycle.
   * - Head taken twice at an unfreeze (DR-3)
     - D1 sees the VOQ unfrozen while the walker's last head write is still
       pending, and sends a packet the walker has freed.
     - The walker's last step keeps the VOQ fenced until its head write
       lands.
   * - Returned slot out of reach (DR-5)
     - Near a full pool a returned word has just gone to the memory when the
       next accepted descriptor needs a slot.
     - A full staging word goes straight to prefetch while the memory holds
       none, and the ready margin covers the read latency.
   * - Walker held by steady traffic (DR-6)
     - A frozen VOQ gains a packet every cycle, so walking it to zero never
       ends.
     - A visit removes the count recorded when it began.
   * - Ready high in the first reset cycle (DR-7)
     - The reset reaches the ready register one cycle late, and a descriptor
       is handed over as the logic behind the port resets.
     - ``ing_ready`` is gated by ``rst_n`` at the pin.
   * - Late append after the walk (DR-13)
     - A packet steered before the freeze lands after the visit, and the link
       is declared down with it still queued.
     - The walked report waits for enqueues steered while the plane was live.
   * - Walked never reported (second review, case 1)
     - No plane of a destination is live and traffic keeps arriving, so an
       enqueue to the frozen VOQ is always in flight.
     - Only enqueues steered while the plane was live hold the report.
   * - Walker keeps a recovered VOQ frozen (second review, case 2)
     - The walker takes the VOQ again after the top has unfrozen it, and
       purges good packets.
     - A visit begins only while the walker's copy of the freeze bit is set.
   * - Older head write wins (second review, case 3)
     - A dequeue at count 2 is followed by one at count 1 and an enqueue. The
       first dequeue's head write lands after the enqueue's own.
     - The enqueue's head write overrides every older pending head write of
       that VOQ.

Partition ports
~~~~~~~~~~~~~~~

The scheduler ports stand on the partition's north edge and every other port
on its south edge. Every data port is registered at the pin with no logic
between, except the reset gate on ``ing_ready``. Clock, reset and scan ports
are exempt.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - Width
   * - North
     - ``sch_req_valid``, ``sch_req_voq``
     - in
     - 1, 6
   * - North
     - ``sch_rsp_valid``, ``sch_rsp_data``
     - out
     - 1, 34
   * - South
     - ``ing_valid``, ``ing_data`` / ``ing_ready``
     - in / out
     - 1, 64 / 1
   * - South
     - ``crd_deq_valid``, ``crd_deq_tc``, ``crd_deq_units``,
       ``crd_pg_valid``, ``crd_pg_tc``, ``crd_pg_units``
     - out
     - 1, 1, 7 each
   * - South
     - ``fence_freeze``, ``fence_live`` / ``fence_walked``
     - in / out
     - 32, 32 / 32
   * - South
     - ``pcnt_valid``, ``pcnt_voq``
     - out
     - 1, 6
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` / ``scan_out``
     - in / out
     - 1, 1, 1, 4 / 4

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fence_sequencer``
     - State and deadline of each link, freeze and live masks, walked
       collection, events and the cycle counter.
   * - ``credit_merge``
     - One per partition. Merges its dequeue and purge credits into the
       16-bit return stream.
   * - ``purge_counters``
     - Per-VOQ counts of purged packets, pending in flops and flushed into
       the ``fakeram_256x64``.
   * - ``event_log``
     - Circular fence event log in the ``fakeram7_64x28``.
   * - ``apb_regs``, ``core_regs``
     - APB slave in the ``pclk`` domain, the crossing and the core-side
       register file.

Fence sequencer
~~~~~~~~~~~~~~~

Each link has a 2-bit state whose codes equal the event kinds of the log:
fenced 0, down 1, hold-off 2, up 3. The visible effect of each state is given
in the interface specification.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - up
     - fenced
     - The registered ``link_up[p]`` is low.
   * - fenced
     - down
     - The guard time has passed and ``fence_walked[p]`` is high from all
       four partitions.
   * - down
     - hold-off
     - The registered ``link_up[p]`` is high.
   * - hold-off
     - down
     - The registered ``link_up[p]`` is low.
   * - hold-off
     - up
     - The hold-off deadline is reached.

The sequencer keeps one free-running 21-bit cycle counter, which also gives
the log's time field, and a 20-bit deadline for each link instead of a timer.
Entering hold-off sets the deadline to the count plus ``HOLDOFF`` plus one,
and the link returns to up when the low 20 bits of the count reach it.

Entering fenced sets a guard deadline 6 cycles ahead. A link that returns to
up leaves ``fence_walked`` high in the partitions for a few cycles, until they
see the freeze removed, so a drop in that time must not end the new fence with
the old report. The walked reports are trusted only after the guard, so a
link stays fenced for at least 7 cycles.

``link_up`` is registered at the pin at edge ``f``. The state and masks change
at ``f+1``, and the partitions register the masks at ``f+2``. D1 of a request
registered at ``f+1`` sees the freeze, so the last response with a descriptor
of the link is the one to a request registered at ``f``. It leaves after edge
``f+3``, 4 cycles after ``link_up`` falls at the pin, within the bound of 6.

``HOLDOFF`` has a floor of 1,024 cycles in the base and 2,048 in the changed
revision (see `Late change`_). A full pool of 512 slots is purged in under 600
cycles and the pipeline adds a few, so the base's floor covers a walk with a
margin of about 400 cycles, and the changed revision's with about 1,400. The
walk itself needs no more than the base's floor, so the higher floor only
widens the margin. The sequencer is the same in both revisions.

These figures hold while no packet enters a frozen VOQ. While packets of
destinations with no live plane keep entering their frozen VOQs, a visit
can find up to a full pool of 512 packets in every VOQ that it takes,
because the slots that one visit frees are refilled in the VOQs that later
visits take. A visit lasts one cycle for each packet, and at least one, so
a sweep lasts up to 512 cycles for each of its VOQs. The walker can first
choose the link's VOQs at edge ``f+4``, after its copy of the freeze mask
has changed at ``f+3``. The sweep that is running then began without them,
so it holds at most the 62 other VOQs, and the next sweep holds both of
them among at most 63, all but the VOQ just visited. No enqueue steered
while the link was live is in flight from edge ``f+4`` on, so their first
visits are complete walks. They end by edge ``f+3`` plus 125 x 512 cycles,
the partition's walked report is registered one edge later, and the
sequencer moves to down at the next edge, ``f+64,005``. A link therefore
reaches down, and every packet queued when it froze is purged, within
2 + 125 x 512 + 2 = 64,004 cycles of ``f+1``. With one class a partition
has 32 VOQs, the sweeps hold at most 31 each, and the bound is
2 + 62 x 512 + 2 = 31,748 cycles.

Credit merge
~~~~~~~~~~~~

Each partition raises at most two credit events a cycle, one from the dequeue
and one from the walker, each with a class and up to 127 units. The merge
registers their sum for each class, at most 254 units, and adds it into a
16-bit accumulator for the class. When the output register is empty or being
taken, it loads a word with up to 255 units of each class, and the remainder
stays in the accumulator. The word is held unchanged until ``crdN_ready``
takes it. An accumulator holds at most the credits of a whole pool, 512 times
127 units, which fits in 16 bits.

Purge counters
~~~~~~~~~~~~~~

Counter ``c = {N[1:0], voq[5:0]}`` is word ``c`` of the single-port
``fakeram_256x64``. The memory can take one read-modify-write every two
cycles, while the four partitions post up to four purge events a cycle, so
each counter keeps a 10-bit pending count in flops (DR-4).

The pending count runs free, modulo 1,024, and is never cleared. The memory
word holds the total as of its last flush, and its low 10 bits equal the
pending count at that flush. A flush reads the word, takes the pending count
at the same time, and writes back the word with the pending count as its low
10 bits, carrying one into the upper bits when the count has wrapped below
the stored low bits. Events that arrive during the flush stay in the
pending count. A flush that reads a word before the previous write-back of
that counter has landed computes the same total, so flushes need no
interlock.

Each partition's events go through one incrementer, since a partition posts
at most one event a cycle. The counters are clock-gated in groups of 8.

.. list-table:: Flush pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - Read
     - Every other cycle, the counter of a waiting APB read, otherwise the
       next counter in the sweep, is read from the memory.
   * - Capture
     - The pending count and the written bit of that counter are taken.
   * - Data
     - The memory word arrives and the new total is formed.
   * - Write-back
     - In the cycle between two reads, the total is written if it changed.
       An APB read returns the total.

The pending count can't overflow, because a counter sees fewer than 1,024
events between two flushes. One counter belongs to one partition, which posts
at most one event a cycle, so a counter gains at most one a cycle. The sweep
flushes every counter once in 256 read slots, or 512 cycles. An APB access
takes at least 5 ``pclk`` cycles, which is more than 42 core cycles, so APB
reads take at most one slot in 21. Each counter is therefore flushed at least
every 512 / (1 - 2/42), or about 540 cycles.

The memory's content is undefined at power-up, and a core reset can't clear it
(second review, case 5). Each counter therefore has a written bit, cleared by
the core reset. A flush treats the word of a counter whose bit is clear as
zero, so the first flush writes the pending count instead of adding to the old
content, and an APB read of such a counter returns its pending count.

An APB read of ``PCOUNT_LO[c]`` returns the low half of the total and latches
the high half for ``PCOUNT_HI``.

Event log
~~~~~~~~~

The sequencer's events are held as pending bits, one for each link and kind,
128 in all. Each cycle the log writes the lowest pending bit, together with
any event arriving in that cycle, into the ``fakeram7_64x28``. An entry holds
the link in bits 4:0, the kind in bits 6:5 and the time in bits 27:7. A
6-bit write index and a wrapped bit give ``LOG_STATUS``. An APB read of the
log takes the memory for one cycle, and the write waits.

APB crossing
~~~~~~~~~~~~

The APB slave runs on ``pclk``. It reaches the core registers, the counters
and the log through a four-phase request and acknowledge handshake with
two-flop synchronizers in both directions. The APB side also takes
``rst_n`` through a reset synchronizer of its own (``u_core_reset_sync``),
whose output is the core status. The status falls at once when ``rst_n``
falls, with no clock, and rises on the second ``pclk`` edge after ``rst_n``
rises. It falls between edges, so only the request flop and the answered
flag sample it directly, and every other decision takes it from a register
one edge later.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Reset
     - Rule
   * - Request
     - ``pclk``
     - ``presetn``
     - Launched for an open access once the synchronized acknowledge is low,
       and only while the status is high and the registered status does not
       end the access at that edge. Lowered at the edge that takes the
       answer, or once the access has ended with an error.
   * - Address, write data, direction
     - ``pclk``
     - None
     - Loaded while an access waits to launch, held while the request is
       high.
   * - Core status
     - ``pclk``
     - ``rst_n``, asynchronous
     - Low at once, high on the second ``pclk`` edge after ``rst_n`` rises.
   * - Registered status
     - ``pclk``
     - None
     - The status one edge later.
   * - Answered
     - ``pclk``
     - ``presetn``
     - Set when the synchronized acknowledge arrives, only at an edge where
       the status and the registered status are both high.
   * - Aborted
     - ``pclk``
     - ``presetn``
     - Set while an open access is not answered and the registered status
       is low.
   * - Read data
     - ``pclk``
     - ``presetn``
     - Loaded when the synchronized acknowledge arrives. ``apb_rdata``
       shows it only for an answered access.
   * - Acknowledge
     - ``clk``
     - ``rst_n``
     - Raised when the access is done, lowered after the request falls.
   * - Response data and error
     - ``clk``
     - None
     - Loaded only while the acknowledge is low, and held while it is high
       and through a core reset.

An access is open from the ``pclk`` edge that samples its setup phase. It
ends with the core's answer, or with an error once the registered status is
low. No request is launched after ``rst_n`` falls, and an open access that
has not been answered by then ends with an error. The error is set at the
second ``pclk`` edge after the fall, or at the third when the fall comes
close to the first, and an access answered at an edge before the fall
completes normally. While the core is in reset an access ends with an error
2 ``pclk`` cycles after its setup phase is sampled, once ``rst_n`` has been
low for a ``pclk`` period and the APB side is out of its own reset, and
within 4 cycles otherwise. The first access served
after the reset is one whose setup phase is sampled at the third ``pclk``
edge after ``rst_n`` rises. Where ``rst_n`` rises within the synchronizer's
recovery window of an edge, an access set up at the second edge may also be
served.

The core side serves one access per handshake. A register read is answered in
the cycle the request is seen. A read of the log or of a ``PCOUNT_LO`` waits
for the memory. A ``HOLDOFF`` write whose bits 19:0 are below the floor
writes the floor, and a write anywhere else, or a read outside the map, is
answered with an error and zero data and changes nothing.

Out of reset the core side stays in a stale state for two cycles, then until
its synchronized request is low, and only then goes idle. With ``R`` the
``clk`` edge at which the core leaves reset, a request launched before the APB
side saw the reset is in the core's synchronizer by edge ``R+1``, which the
core side's first decision at edge ``R+3`` reads. The request is then either
still high, and the core side waits for it to fall, or already low. The core
side neither performs nor acknowledges such a request, and the APB side ends
its access with an error, so a write refused by the APB side is never
performed after the reset. A write that the core performed before the reset is
undone by it. After the old request falls, the master's next access is set up
at least one ``pclk`` period later, long enough for the core side to see the
request low.

The response registers are loaded only in the idle and busy states, while
the acknowledge is low, and have no reset. A core reset therefore never
rewrites a response that the APB side may still take through an
acknowledge already in its synchronizer.

The argument relies on a ``pclk`` period of more than about 5 ``clk``
periods. A request is launched only after the status has risen, more than
one ``pclk`` period after ``rst_n`` rises, and the core side's first
decision at edge ``R+3`` comes at most 5 ``clk`` periods after ``rst_n``
rises. A fresh request therefore can't be seen at that
decision and taken for one from before the reset, which the core side would
hold forever. The block's 10 ns ``pclk`` meets this against a ``clk`` of
1.176 ns, and of 1.000 ns in the 1 GHz grade.

The address, write data and direction have no reset (second review, case 6),
because an APB reset alone can come while the core still sees an open request.
Were they reset, the core could take a zero address or data, or a read turned
into a write, and write a wrong value into a core register.

The APB core reset test (``make apb-core-reset``) exercises the crossing at
the block's ports on the two-class RTL, the late change's register file and
the one-class derivative. With ``clk`` at 1.176 ns and ``pclk`` at 10 ns,
started off any simple ratio, a read of ``ID`` is followed at once by a
write of 5,000 to ``HOLDOFF``. ``rst_n`` falls either while the write is
open or before its setup phase is sampled, at 97 phases each, with 10 pulse
widths from 0.1 to 40 ns. ``HOLDOFF`` is read back afterwards. A write open
at the fall or set up in reset must end with ``apb_slverr`` and zero data
and leave 4,096, a served write must set 5,000, the read must end without
an error, and every access must end. The test is a zero-delay simulation,
so it can't show metastability in the synchronizers, and it doesn't reach
phases within a flop's setup or recovery window of a clock edge, where the
interface specification allows either outcome.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz), SS 0.63 V 100 C
     - Everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - APB slave

Clock trees
~~~~~~~~~~~

The partition's tree is built with a skew bound of 25 ps and its wires are
estimated on M5. The register files read and write on ``clk``, and a tree of
their own would clock them well ahead of the registers, so that every
register file input would need hold buffers on top of its 50 ps of hold. The
tree builder gives each register file clock pin a leaf buffer of its own
under a branch that also clocks registers, and the step after the tree checks
that every register file is clocked that way. It measured them within 3 ps
before and 8 ps after the registers' mean. The constraints are then read
again, so that the port budgets count from that mean through the built tree,
and setup and hold are repaired at the slow and fast corners with margins of
10 and 15 ps.

.. list-table:: Partition clock
   :header-rows: 1

   * - Figure
     - Stage
     - Value
   * - Latency at the registers, and skew
     - Clock tree, the tree builder's estimate
     - 234.7 to 245.0 ps, 10.3 ps
   * - Register file clock pins against the registers' mean (250.9 ps)
     - After the tree, the timer on the placement's wires
     - -3.4 to +1.1 ps
   * - Hold buffers
     - Clock tree and global route repairs
     - 749 and 145, 894 in all

Most hold buffers drive the scan input of the next flop in a chain, whose
data leaves the previous flop with no logic between, and the rest drive
register file inputs and flops' data inputs from the input ports, whose
minimum input delay is 0.

The top's tree clocks its own registers, its two SRAMs and the four
partitions' clock pins. It must place each partition's registers (the pin's
latency plus the partition's insertion delay) within 30 ps of the top's own
register mean at both corners, and it is built on partition views written
after the partition's own tree, since an earlier view loads each ``clk`` pin
with every flop of the partition.

The placement's wire estimate reads the routed clock too fast, by about
14 ps on the top's register mean at the slow corner, so a partition pin
whose leaf buffer stands beside the root buffer seems balanced when it is
not. The clock tree stage therefore measures each partition on a trial
global route and adds a delay buffer ahead of a pin more than 5 ps early,
where that gains at least 3 ps. The global route stage measures again on its
own route and resizes or adds these buffers before its repair. Both repairs
hold the tree in place and repair hold only at ends under the 15 ps margin,
since padding ends that already meet it put 157 buffers on the scheduler
response outputs. On the final layout of release 1.1 the global route stage
reads each partition 2.5 to 5.2 ps later than flat timing does at the slow
corner, and within 2.1 ps at the fast corner.

.. list-table:: Partitions against the top's register mean, flat timing of release 1.1 (release 1.0)
   :header-rows: 1

   * - Partition
     - Slow corner
     - Fast corner
   * - ``u_port0``
     - +14.0 ps (-9.6 ps)
     - +10.2 ps (-2.0 ps)
   * - ``u_port1``
     - +6.7 ps (-12.0 ps)
     - +5.3 ps (-9.9 ps)
   * - ``u_port2``
     - +3.5 ps (-10.4 ps)
     - -0.1 ps (-8.1 ps)
   * - ``u_port3``
     - -7.2 ps (-11.5 ps)
     - -0.5 ps (-3.6 ps)

The top's final layout of release 1.1 has 373 hold buffers (318 after the
tree and 55 after global route), none of them on the scheduler response
outputs (430 in release 1.0).

Resets
~~~~~~

Each domain has its own active-low reset, ``rst_n`` and ``presetn``. Each is
synchronized in its own domain by ``reset_sync``, asserted at once and
released on the second clock edge. Every other flop resets synchronously.
ASAP7 has no scan flop with an asynchronous reset, so this keeps every
functional flop scannable. The APB side also takes ``rst_n`` through a
``reset_sync`` of its own on ``pclk``, whose output is the core status of
the APB crossing.

The top's core synchronizer drives the reset pins of all four partitions, so
they leave reset in the same cycle. Each partition registers its reset once
for each unit, a tree of seven flops. Every ready output is gated by its
domain's reset, so it falls as soon as the reset asserts, before the first
edge at which the logic behind it resets. ``ingN_ready`` is gated by the
partition's reset pin, which the core synchronizer's asynchronous clear
drives low as soon as ``rst_n`` falls, and ``apb_ready`` by the ``presetn``
pin itself.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the unit
   * - Core
     - The VOQ table, the pipelines, the free pool and its hand-out counter,
       the sequencer, the credit accumulators, the pending purge counts and
       written bits, the log's pending bits and index, and the core side of
       the crossing but its response registers return to their reset
       values. The memories keep their contents, which are unused until
       written again. The APB side's core status falls at once, so no
       request is launched, and an open access that the core has not
       answered ends with an error. Out of reset the core side waits for a
       request from before the reset to fall and doesn't perform it (see
       `APB crossing`_).
   * - APB
     - The APB slave and its request return to idle. The address, write data
       and direction keep their values, and a new request waits for the
       synchronized acknowledge to fall. The core completes the access it has
       seen, with the values that were launched, or sees none.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Held
     - Clocks
   * - ``func``
     - ``func.sdc``
     - ``scan_en = 0``
     - ``clk`` at 1.176 ns, ``pclk`` at 10 ns
   * - ``shift``
     - ``shift.sdc``
     - ``scan_en = 1``
     - ``clk`` and ``pclk`` at 10 ns

Flops become scan flops after the floorplan, and the chains are stitched by
location after the first global placement, with a buffer tree on
``scan_en``. Chains are built per clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Length
   * - ``4N`` to ``4N+3``
     - ``clk``
     - The four chains of ``u_portN``, one for each column of the partition
     - 830
   * - 16, 17
     - ``clk``
     - The top's core flops, west half and east half
     - 2,261 and 2,262
   * - 18
     - ``pclk``
     - The APB slave
     - 69

The lengths are those of the first placements. The first stages of the
synchronizers stay plain flops off the chains, and so do the seven flops of
each partition's reset tree, which take the synchronizer's output.

Clock gates use the kit's ``ICGx1`` behind the wrapper ``clock_gate``, with
``SE`` driven by ``scan_en``, so every gated flop shifts. The partition has
32, one for the head, length and tail rows of each egress port, and the top
has 32, one for each group of 8 purge counters.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - Value
     - Source
   * - Partition cells, planned
     - 18,500
     - Measured, corrected from the first estimate of 24,000
   * - Partition cells, synthesized
     - 16,079 (3,327 registers)
     - Synthesis, ``NUM_TC = 2``
   * - Partition cells, placed
     - 18,543, 2,771 um2, 57.2% utilization
     - Final layout, at sign-off
   * - Partition cell area on the final layout, ``A``
     - 2,755 um2
     - *Estimate* used for the core, placement plus about 80 um2 of clock,
       hold and repair buffers
   * - Top's own cells, planned
     - 22,600
     - Measured, corrected from the first estimate of 20,000 (14,000 and
       6,000 for the pending counts), within the aim of 24,000
   * - Top's own cells, synthesized
     - 20,152 (4,599 registers)
     - Synthesis, partitions as black boxes
   * - Top's own cells, placed
     - 22,615, 3,491 um2
     - Final layout of the base of release 1.1, at sign-off (27,187 and
       3,843 um2 in release 1.0)
   * - Unit, placed
     - 96,787
     - The top's own cells and four partitions
   * - Top's share of the longest scheduler path in the ECO, ``R``
     - 220 ps
     - *Estimate*, about 300 um on M4 with a repeater (163 ps) and the
       base's port and hold buffers, at the slow corner
   * - South strip route to ``u_port3``, ``S``
     - 165 ps
     - *Estimate*, 291 um on M4 with repeaters at the slow corner (156 ps)

The planned sizes are the measured ones. The first estimates (24,000 cells
a partition and 20,000 for the top, about 110,000 for the unit) came before
any unit was written, and no logic is added to reach them. With
``NUM_TC = 2``, the top of the accepted range, the partition's 3,327
registers and their logic synthesize to 16,079 cells and place at 18,543
with the tree, hold and repair buffers, so ``NUM_TC = 1`` would only take it
further from the estimate. The top's 4,599 registers (2,816 of them the
pending purge counts and their written bits) synthesize to 20,152 cells.
The routes were timed with a chain of repeaters from a port driver to a flop
at the far end, and the best repeater count was taken.

Top's added cells
~~~~~~~~~~~~~~~~~

In the base of release 1.0 the layout added to the top's synthesized
20,152 cells 4,039 load and slew buffers, 1,452 timing repair buffers, 644
port buffers, 430 hold buffers, 355 clock cells and 119 scan enable
buffers, and timing repair rebuilt 53 gates. Two steps placed the repair
buffers without a limit asking for them. The design repair after global route put 4,001 buffers on 3,800
nets, all of which met every slew, capacitance and fanout limit before it:
these came from the router's crosstalk repair, which buffers nets against
crosstalk.
Neither the specification nor sign-off asks for them, and sign-off does not
time crosstalk. Timing-driven global placement kept 1,488 buffers that it
had inserted at overflows of 0.3 and 0.18, while the cells were still far
from their places. The top now turns the crosstalk repair off and keeps none of
the placement's repairs, so repair buffers stand where a limit, a near miss
of one or a path needs them.

The floor is the count of repeaters that the top's routes need at the slow
corner. Each driver reaches a length of M4 and a load of flop inputs within
the 320 ps slew limit, and the netlist's drivers are mostly flops and gates
of the smallest size, which repair may size up. Once upsized, a flop
(``SDFHx2``) reaches 150 um or 33.6 fF, a gate about as far as a ``BUFx2``
(175 um or 33.6 fF), a ``BUFx3`` or a partition's output 200 um or 50.4 fF,
and a ``BUFx4``, a port's driving cell and the ``BUFx4f`` repeater 225 um or
84 fF. The delay-optimal chain of ``S`` and ``R``, with ``BUFx12f``
repeaters, first gains from a repeater between 150 and 225 um. A route whose length ``L`` and pin load ``C``, as
shares of its driver's reach, add to no more than 1 needs no repeater.
Else it needs ``max(1, ceil(L / 225 + C / 84) - 1)``, the ``BUFx4f`` stages
beyond the driver's own. Summed over the base's routes this gives 375: 106
on the sequencer's and credit merges' routes, 70 on the ingress and credit
routes, 152 on high-fanout selects, decodes and increments, 38 on scan
enable leaves and 9 on the counters' and capture's other routes. The target
for the load, slew and repair buffers is at most 1.2 times the floor.

A first derivation took every driver at a repeater's strength and gave 141.
The review of the release 1.1 placement (case W2) found that no layout
could come near it, since an ``SDFHx1`` reaches only 100 um, and the floor
was derived again as above. On release 1.1's own routes the rule gives
306; repair put 605 buffers on the 293 routes to which it gives repeaters,
and 432 on 389 routes that a once-upsized driver reaches, 134 of them over
100 um long. Release 1.1 carries 1,039 such buffers, above the bar of 450,
and the README lists the miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Reach on M4 within the slew limit, slow corner
     - ``SDFHx1`` 100 um, ``SDFHx2`` 150 um, ``BUFx2`` 175 um, ``BUFx3``
       200 um, ``BUFx4`` and ``BUFx4f`` 225 um
     - ``flow/common/route_reach.tcl``
   * - Load reach, flop inputs next to the driver, slow corner
     - ``SDFHx1`` 16.8 fF, ``SDFHx2`` and ``BUFx2`` 33.6 fF, ``BUFx3``
       50.4 fF, ``BUFx4`` and ``BUFx4f`` 84 fF
     - ``flow/common/load_reach.tcl``
   * - Floor of the top's load, slew and repair buffers
     - 375
     - The base's routes, ``flow/lfu_top/buffer_classes.tcl``
   * - Bar for them
     - 450
     - 1.2 times the floor

RTL freeze
----------

The RTL is frozen at commit ``43ff817``. From then on a change to ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test,
named in its commit message.

The outline joined the specification's limits after the freeze, as a die
area of at most 7,700 um2 for the partition and 48,000 um2 for the top. The
first outline (partition 59.13 x 127.98 um, top 324 x 162 um, 52,488 um2)
took its partition height from the plan's first estimate, which left an east
column of 73 um, mostly empty. The partition was then reshaped to the same
area, shorter and wider, with no change to the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Area
   * - Partition
     - 64.962 x 116.37 um
     - 7,560 um2
   * - Top
     - 298.08 x 149.04 um, twice as wide as tall
     - 44,426 um2, channels of 1.854 um between the partitions

Floorplan
---------

The floorplan follows the data flow. Ingress and credits enter at the west
edge, the scheduler bus leaves at the north edge, and link-up, APB, clock,
reset and scan come from the south edge. The four partitions stand in one
row, ``u_port0`` at the west end, all in R0.

Partition
~~~~~~~~~

The five macros take 5 x 8.36 x 33.6 um = 1,405 um2. Utilization is counted
as cells and macros over the core and must be at least 56% on the final
layout. The core is sized for 56.5%, which leaves half a point for an
estimate of ``A`` that comes out high, so it needs
(A + 1,405) / 0.565 = 7,362 um2. The routed partition on a core of that area
read 56.8%, so the core keeps its area of 7,370 um2.

The partition's shape is chosen for the smallest die, not for itself. The top
is twice as wide as tall, its height is the partition's height plus the north
channel and the south strip (33.75 um with the partition's margins), and its
width is four partitions and their channels plus an east column of at least
30 um. With a core of area ``C`` = 7,365 um2 and width ``w``, and channels of
about 1.9 um, equal demands on both sides give
2 (C / w + 33.75) = 12.3 + 4 w + 30, or w = 63.7 um and a height of 115.6 um.
The top's height then rounds up to 149.04 um, which takes a partition core of
at most 115.29 um (427 rows), and the core is 63.882 um wide (1,183 sites).
The east column's three register files (100.8 um) stand in that height with
14.5 um to spare. The die adds 0.54 um on every side, for 64.962 by
116.37 um (7,560 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - East edge
     - ``u_desc_hi``, ``u_link_dq`` and ``u_link_pg``, from the north
       corner down, against the core's edge, R0 with their pins facing west.
   * - West edge
     - ``u_desc_lo`` in the north corner and ``u_free`` in the south corner,
       against the core's edge, MY with their pins facing east.
   * - Macro halo
     - 1.08 um on every side.
   * - Middle
     - The VOQ table and the pipelines, 45.00 um wide between the halos.
   * - North edge
     - The 42 scheduler pins between the macro columns, the request in the
       middle, on M5.
   * - South edge
     - The other 198 signal pins from the west column to the east edge, in
       the order of the top's logic below (ingress, live and freeze masks,
       clock, reset and scan, walked reports, credit and purge events), on
       M5.

The descriptor memories stand in the two north corners, next to the response
register, and the free FIFO in the south-west corner, next to allocation and
the ingress pins. A register file's pins are on M4 and meet the M4 tracks only
when its origin lies on a multiple of 0.048 um, so each macro's y is moved
onto that grid, up at the south edge and down at the north edge (the
south-west one stands at 0.576 um and the north ones at 82.224 um). The east
column also steps 24 nm west of the core's edge, so that its pins lie 10 nm
clear of an M5 track, and the west column is shifted to match. With the pins
under an M5 track the router left 876 violations on M4 along the west
column. The mirrored west
column stands 26 nm east of the core's edge, so that an M5 track no longer
runs over its pins, which had drawn vias that crowd the ends of its M4 supply
straps. Every macro stays within 0.1 um of the core's edge.

The partition routes on M1 to M6. The placement with scan flops fills the
core to 55.3%, and the routed partition reads 57.0%.

Top
~~~

The die is sized from the partition's LEF and is the smallest 2:1 outline
that four partitions at 56% in one row, their channels, the north channel,
the south strip and the east column allow.

.. list-table::
   :header-rows: 1

   * - Part
     - Least size
     - Reason
   * - Channels
     - 1.8 um, rounded up so that the step is a multiple of 0.192 um
     - Every partition pin is on a north or south edge, so no wire crosses
       a channel and no cell stands in one. The step keeps the partitions'
       M5 pins and the M7 straps over them on the top's tracks.
   * - North channel
     - 8.64 um with the core margin
     - The base's port buffers, and the ECO's 168 scheduler wires and their
       repeaters in the top 8 rows, which stay free
   * - South strip
     - 24 um with the core margin
     - The west edge's 336 ingress and credit pins on M4 and M6 clear of
       the straps, and the sequencer, credit merge, event log and APB slave
   * - East column
     - 30 um with the core margin
     - The ``fakeram_256x64`` (16.72 um) with its halo and about 9 um of the
       counter logic that drives its pins

The partitions step by 66.816 um, the partition's width of 64.962 um plus a
channel of at least 1.8 um rounded up to the 0.192 um grid, so the channels
are 1.854 um, within the 8 um limit. The row is 2.304 + 3 x 66.816 + 64.962 =
267.71 um wide. The height is the partition's 116.37 um plus the north
channel and the south strip, rounded up to whole 2.16 um steps, which gives
149.04 um. The partitions stand on a row boundary at 24.03 um, so the south
strip is 24.03 um and the north channel 8.64 um. The width is twice the
height, 298.08 um, which leaves an east column of 30.37 um, and the die is
44,426 um2. A die one step lower (146.88 um) would take a partition core of
at most 113.13 um, hence 65.1 um wide, and would leave an east column of
23.5 um, narrower than the memory and its logic need. With the first
outline's 4 um channels the same partition area gives 302.4 by 151.2 um
(45,723 um2).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Content
   * - Core margin
     - 2.16 um
     - Between die and core on every side
   * - Partition row
     - 3 x 66.816 + 64.962 = 265.41 um by 116.37 um
     - ``u_port0`` to ``u_port3``, from 2.304 um, south edge at 24.03 um
   * - Channels
     - 1.854 um
     - No cells and no wires
   * - North channel
     - 8.64 um, with the core margin
     - Scheduler bus and port buffers, top 8 rows kept free for the ECO
   * - South strip
     - 24.03 um, with the core margin
     - The purge counters' four banks and the flush's capture logic, the
       credit merges, and the ``fakeram7_64x28`` at the west end of the
       east column
   * - East column
     - 30.37 um, with the core margin
     - ``fakeram_256x64`` against the east edge, level with the partitions'
       south edge, the flush pipeline, the fence sequencer, the event log
       and the APB slave

The ``fakeram_256x64`` is 16.72 by 42 um and can't be turned, because its pins
and supply straps are on M4, which runs horizontally. Its pins face west
toward the counter logic. The ``fakeram7_64x28`` (14.63 by 6 um) stands in
the south strip at the west end of the east column, where the M7 pitch is
the top's own. There two VDD and VSS strap pairs cross it, midway between
the first VDD and VSS M8 straps, so each rail reaches it over short runs.
Under a partition the M7 pitch is fixed by the strap plan, and the same
memory placed there read 1.85% of drop on one rail by the project's
estimate.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Signals
     - Count
     - Placement
   * - West
     - Ingress and credit return
     - 4 x (66 + 18) = 336
     - Along the south strip, port 0 highest, in 354 slots on M4 and M6
       clear of the straps
   * - North
     - Scheduler bus
     - 4 x 42 = 168
     - Straight above the partition pin each one serves
   * - South
     - Link-up, APB, clocks, resets and scan
     - 32 + 81 + 43 = 156
     - Partition scan pins under their partitions, core clock, reset and
       link-up in the middle, APB toward the east

Over a partition the top has only M7, which runs vertically. The scheduler
bus therefore crosses the north channel straight from each partition's north
pins to the top's pins above them, and the top adds nothing on it but port
buffers. In the ECO the bus runs east along the north channel. Its 168 wires
need 168 horizontal tracks, and the 6.48 um of rows between the partitions
and the core margin give 135 M4 and 101 M6 tracks, 236 in all. The top 8 rows (2.16 um) are kept
free for the ECO's repeaters by hard placement blockages between their taps,
which stay in place. Timing repair ignored the soft blockage that stood
there first. The ECO removes these blockages before it places its
repeaters.

Placement of the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's logic is left to the placer, at a target density of 0.45, in the
south strip and the east column. The north channel's rows hold only the
168 scheduler port buffers. The table
gives where each unit stands on the final layout of release 1.1
(``flow/lfu_top/unit_places.tcl``), as the 10th to 90th percentile of its
cells' x.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, area
     - Place
   * - Bank of ``u_port0`` (64 pending counts, written bits, incrementer)
     - 2,670 cells, 442 um2
     - Strip, x 40 to 84 um, under ``u_port0`` and ``u_port1``
   * - Bank of ``u_port1``
     - 2,663 cells, 440 um2
     - Strip, x 92 to 135 um, under ``u_port1``
   * - Bank of ``u_port2``
     - 2,672 cells, 441 um2
     - Strip, x 214 to 258 um, under ``u_port3``
   * - Bank of ``u_port3``
     - 2,660 cells, 441 um2
     - Strip, x 162 to 206 um, under ``u_port2``
   * - Flush pipeline and capture registers
     - 237 registers, 89 um2, and 1,843 cells of capture logic, 237 um2
     - Registers in the east column by the memory; capture logic along the strip, x 68 to 281 um, beside the banks it reads
   * - Fence sequencer
     - 3,741 cells, 444 um2
     - East column, y 39 to 131 um
   * - Event log, APB slave and core registers
     - 1,673 cells, 254 um2
     - East column and the strip's east end, x 266 to 288 um
   * - Credit merges
     - 1,483 cells, 216 um2
     - Strip's west end, x 6 to 27 um (registers)

The strip's rows (5,521 um2, ending 1.08 um below the partitions) hold
2,449 um2 of cells (44.4%), and the east column's rows beside the memories
(2,647 um2) hold 1,030 um2 (38.9%), as counted in the review of the
release 1.1 placement (case W8). Every route between the units is a
single-cycle path of 1,176 ps at the slow corner. The longest are the fence
sequencer's masks and walked reports between the east column and the four
partitions (up to 291 um, with one to four buffers), the ingress and credit
routes between the west edge and ``u_port3`` (up to 250 um), the flush's
capture of the banks' counts into the registers by the ``fakeram_256x64``
(up to 218 um through the capture logic), and the partitions' purge events,
which reach their banks within 93 um. None is near its cycle: the top's
worst setup slack at sign-off is +122.6 ps, and the review's timing of
these paths (case W11) found 146 ps or more.

The strip's 21.87 um hold 567 M2, 456 M4 and 342 M6 tracks (317 on M6
clear of its straps), and the router keeps a quarter of each layer back,
which leaves about 342 on M4 and 238 on M6. On the final global route, the
routes that run across a point of the strip number 273 on M4 at the median
point and 351 at the busiest, and 176 and 205 on M6
(``flow/lfu_top/route_guides.tcl`` and ``scripts/strip_tracks.py``). M4 is
therefore at the router's adjusted capacity at the busiest points, and the
last route leaves 46 gcell edges one track over it, each with free tracks.
Every horizontal one of them has an M5 strap in its gcell or the next gcell
east, where the via stacks from the straps down to the M2 rails take M3 and
M4 tracks every 5.4 um. The detailed route has no violation.

Regions that hold a unit's cells were tried in global placement, with
every combinational cell given the unit of most of the cells it drives or
reads. The router's regions keep every other cell out of their boxes, so
each layout also moved the units that had no region, onto longer routes.
The region that cleared the most edges (the banks of ``u_port0`` and
``u_port1`` above the ``fakeram_256x64``, at a density of 0.40 to 0.45)
left 13 to 27 edges and cost 1,700 to 2,160 load, slew and repair buffers,
against 46 edges and 1,039 buffers without it. The top is placed without
regions, and the run record ``lfu_top_place_repair_buffers`` gives every
trial.

Spare cells
~~~~~~~~~~~

The top carries spare gates, so that a later change of its logic can be made
in the metal layers alone. A cluster holds 18 gates with its own ``TIEHIx1``
and ``TIELOx1``, and the base has 11 clusters, 198 gates and 22 tie cells,
220 cells in all. They are added after detailed placement
(``flow/lfu_top/spares.tcl``), each cluster in free sites, so that no placed
cell moves. Every input is tied to its own cluster's tie cells, every output
is left unconnected, and the gates, the ties and the tie nets are
dont_touch, so that repair neither sizes, buffers nor removes them. A spare
instance is named ``spare_c07_NAND2x1_0`` (cluster, cell, index), its ties
``spare_c07_tiehi`` and ``spare_c07_tielo`` and their nets
``spare_c07_high`` and ``spare_c07_low``. The report of the top's added
cells by class (``flow/lfu_top/buffer_classes.tcl``) counts the ``spare_``
instances apart from the added cells and leaves their tie nets out of the
repeater floor.

The mix follows the top's own logic on the final netlist of release 1.1,
which has 15,519 combinational cells besides its flops, clock gates and ties,
with the clock tree, repair, port and scan enable buffers left out. The
gates are RVT, as the top's logic is, and of the smallest size of each
function that the flow may use, with one ``INVx2`` for a heavier load. Each
kind of gate that a change of decode, compare or constant logic needs is
present at least once, so the small shares come out larger than in the
logic. The second ``AND2x2`` is there for changes that are repeated across
the links.

.. list-table::
   :header-rows: 1

   * - Function
     - Share of the top's logic
     - Cells of a cluster
     - Inputs tied
   * - Inverter
     - 33.5% (5,205)
     - ``INVx1`` x 3, ``INVx2``
     - low
   * - AND-OR and OR-AND
     - 48.4% (7,518, of them 3,571 ``AO32x1``, 1,683 ``OA332x1`` and 718
       ``AO332x1``)
     - ``AO32x1`` x 2, ``AO332x1``, ``AO21x1``, ``OA211x2``, ``OA332x1``
     - high
   * - AND
     - 9.6% (1,483)
     - ``AND2x2`` x 2, ``AND3x1``
     - low
   * - OR
     - 4.1% (637)
     - ``OR2x2``, ``OR3x1``
     - high
   * - NAND and NOR
     - 2.2% (342)
     - ``NAND2x1``, ``NOR2x1``
     - low, high
   * - Exclusive OR
     - 0.4% (67)
     - ``XOR2x1``
     - low
   * - Ties
     -
     - ``TIEHIx1``, ``TIELOx1``
     -

All inputs of a gate are tied to one level, the one at which the kit's
Liberty gives the lower leakage at the slow corner. A cluster of 18 gates
then leaks 20.5 nW, against 25.2 nW with every input low (the
``AO332x1`` alone 1,060 pW with its inputs high and 1,374 pW with them low).
A cluster ties 55 inputs, 40 high and 15 low, and is 1.82 um2.

Spare flops are left out. A flop needs a clock. Hung on the clock net
before the tree is built, it becomes a sink of the tree, and the tree
builder stops on a dont_touch flop. Left unclocked, it could later be used
only by joining its clock pin to a leaf net of the tree. The statement of
work freezes the clock tree for the interface ECO, and the ECO's sign-off
configurations keep the tree's cells, places and sinks, so a spare flop
joined to a clock net there would fail that check. A new sink also loads
its leaf net and moves the skew of every flop on it, which would then have
to be signed off again. The changes that this block expects are in decode,
compare and constant logic, which the gates cover.

Reach of a spare
^^^^^^^^^^^^^^^^

The reach for which the clusters are planned follows from how far a spare
can stand from the logic it joins at the slow corner. An x1 gate pays about
1.2 ps per um of M2 that it drives and 1.0 ps per um of M3. An ``INVx1``
into a flop arrives at 45.7 ps over 25 um and 80.9 ps over 50 um of M2, and
at 40.1 and 68.5 ps on M3, about 14 ps of it the gates
(``flow/common/route_reach.tcl`` with ``REACH_LAYER`` set to M2 and M3 and
``REACH_DRIVERS`` to ``INVx1``). A spare joins a path by two such wires,
from the driver to the spare and from the spare to the load, and adds its
own delay, about 20 ps for an ``AO32x1`` at a light load (*estimate*). A
wire of length ``d`` on M2 costs ``w(d) = 1.22 d + 0.0026 d^2`` ps. Sign-off
times every late delay 5% slower, and 10 ps is kept for repair, so a spare
at ``d`` fits on a path of setup slack ``s`` when

.. code-block:: text

   1.05 (2 w(d) + 20) <= s - 10

The slack below is that of release 1.2's base with spares at the slow
corner, from ``flow/common/endpoint_slack.tcl`` on its final layout and
parasitics (``make top-spares``, run record ``lfu_top_place_spares``). Its
4,597 register endpoints have at least 91.6 ps, 1% of them 120.4 ps or less
and half of them more than 266.6 ps. At 120.4 ps the sum allows 32.6 um,
where the slew stays under 120 ps against the limit of 320 ps. The clusters
are planned for a reach of 35 um, so the reach at the 1% slack is 2.4 um
short of it, and the units whose worst endpoint has less slack allow less.

.. list-table:: Reach at each unit's worst register endpoint
   :header-rows: 1

   * - Unit
     - Worst slack
     - Reach
     - Nearest cluster to that endpoint
   * - Fence sequencer (``holdoff_end[19]``)
     - 91.6 ps
     - 22.6 um
     - ``c09``, 9.3 um
   * - Purge counters
     - 104.7 ps
     - 27.2 um
     - ``c02``, 7.9 um
   * - Credit merges (``u_credit0`` to ``u_credit3``)
     - 105.5 to 121.4 ps
     - 27.5 to 33.0 um
     - ``c00``, 9.6 to 17.6 um
   * - The top's own registers
     - 114.1 ps
     - 30.5 um
     - ``c01``, 15.1 um
   * - Event log
     - 124.0 ps
     - 33.9 um
     - ``c09``, 28.1 um
   * - Core registers
     - 204.8 ps
     - 60.1 um
     - ``c07``, 12.0 um

The same script compares every register endpoint with its nearest cluster,
with the flop's place standing in for both ends of the change. On release
1.2's base none of the 4,597 lies farther from it than its own slack allows,
so the clusters cover every endpoint. Coverage is thinnest in the fence
sequencer, the purge counters and the credit merges, where the reach at the
worst endpoint is 22.6 to 27.9 um against the strip's and column's farthest
points of 33.9 and 34.8 um. A one-gate change at such an endpoint must take
its spare from the nearest cluster. Where that cluster's gate of the kind is
already used and the next cluster is out of reach, the change needs a nearer
cluster, which only an all-layer change can add. A change of two gates in
series needs its spares within about half the reach, 11.3 um at the fence
sequencer's worst endpoint. The slack moves by tens of ps from one layout to
the next (sign-off's worst setup slack was 122.6 ps on release 1.1, and 80.7
and 88.9 ps on the two trials of the run record ``lfu_top_place_spares``),
so the comparison holds only for the layout that it was run on, and ``make
top-spares`` runs it on any final top.

Placement of the clusters
^^^^^^^^^^^^^^^^^^^^^^^^^

The clusters stand in the top's two standard-cell areas, so that every cell
of the top's logic has a cluster within 35 um. The north channel holds only
the scheduler bus's port buffers and, in its top 8 rows, the interface
ECO's repeaters, and the channels between partitions hold no cells, so
neither gets spares.

.. list-table::
   :header-rows: 1

   * - Area
     - Rows
   * - South strip
     - 293.76 um wide, 20.79 um high (y 2.16 to 22.95 um)
   * - East column
     - 26.03 um wide (x 269.89 to 295.92 um), 118.53 um high (y 22.95 to
       141.48 um)

``flow/lfu_top/spares.tcl`` finds the rows of both areas from the core and
the partitions and plans each area with the procedures of
``flow/common/spare_cells.tcl``, which the 1 GHz grade's levels use too
(see `Cluster layout at the grade's reach`_). The clusters are spread
evenly along each area. A cluster stands as a block of adjacent rows in
the free sites near its place, and where no such block fits, its cells are
spread over the free gaps nearby. While a point of the rows lies beyond the
reach, a cluster is added at the farthest point, and a point whose nearest
free sites lie beyond the reach makes the stage fail. The count follows the
placement, and the base's final layout holds 11. The clusters are numbered
from ``c00``, first along the strip and then up the column.

The clusters are added after detailed placement, in free sites, so that
every other cell stays where it was. Added after global placement and
legalized with the other cells, they moved enough flops for the clock tree
builder to make 389 buffers where it had made 277, and the repair that
followed left 1,043 load, slew and repair buffers, over the bar of 1,039.
Spares added in free sites still change the tree. On release 1.2's base
the builder made 378 buffers with them and 277 without, from the same
placement of the other cells, and with them the leaves drive fewer sinks
all over the strip and column. What the builder follows in the spares is
not isolated. The run records ``lfu_top_place_spares`` and
``lfu_top_cts_spares`` give every build.

Changes that the clusters serve
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A change in the fence sequencer's per-link logic is repeated for each of the
32 links, so it comes 32 gates at a time. A cluster can make 11 two-input
ANDs: two ``AND2x2``, the ``AND3x1``, ``AO21x1``, both ``AO32x1``,
``AO332x1``, ``OA211x2`` and ``OA332x1`` with spare inputs tied, a
``NAND2x1`` with an inverter and a ``NOR2x1`` with two. On release 1.2's
base the 64 ``link_state`` flops stand at x 270.8 to 285.3 um and y 18.0 to
93.6 um, and the strip's easternmost cluster and the column's three have 11,
32, 38 and 4 of them within 35 um. Matched flop by flop, these clusters give
one AND to 37 links, so the clusters by the column serve a change of one
gate on every link. Their paths have at least 280.6 ps, so timing does not
limit it. A change of more than one gate repeated over all 32 links is an
all-layer change.

Tracks for a change
^^^^^^^^^^^^^^^^^^^

A spare's own routes within its cluster's reach run on M2 and M3, as the
reach assumes. Longer horizontal routes run on M4 or M6.
``flow/lfu_top/spare_tracks.tcl`` counts, on the routed top, the M4 and
M6 tracks in each cluster's reach window (35 um each way, clipped to the
core) that no wire, strap, via or blocking macro uses from the cluster to
the window's west edge, to its east edge, and across. It fails on a layout
without spares or without routing.

.. list-table:: Free tracks over the whole 35 um on release 1.2's base
   :header-rows: 1

   * - Cluster
     - M4 west, east
     - M6 west, east
   * - ``c00``
     - 61, 9
     - 114, 38
   * - ``c01`` to ``c06``
     - 2 to 9, 0 to 9
     - 24 to 37, 27 to 35
   * - ``c07``
     - 1, 193
     - 46, 430
   * - ``c08``
     - 0, 40
     - 20, 297
   * - ``c09``
     - 0, 418
     - 0, 746
   * - ``c10``
     - 107, 327
     - 93, 661

In the strip M4 has 9 free tracks or fewer over a whole 35 um run on either
side of ``c01`` to ``c06``, and M6 has 24 or more, so a change's longer
horizontal routes take M6. The delay of the via stacks to M6 is not in the
reach and must be timed with the change. West of the column clusters lie the
partitions and the ``fakeram_256x64``, which is why ``c08`` and ``c09`` have
few or no tracks that way. On the last global route of release 1.2's base,
30 gcell edges are over the adjusted capacity by 30 tracks in all, each with
free tracks. Those listed are horizontal, at x 55.9 to 57.0, 77.5 to 78.1,
120.8 to 121.4, 126.5 to 127.1 and 191.0 to 191.5 um. No cluster stands on
one. ``c01``, ``c02``, ``c03`` and ``c05`` have one within 16 um, which a
route on M4 from them toward it must cross.

.. list-table::
   :header-rows: 1

   * - Cost
     - Value
   * - Cells
     - 220 (198 gates, 22 ties), 1.0% of release 1.1's 22,615 cells of the
       top's own
   * - Area
     - 20.1 um2, 0.6% of release 1.1's 3,491 um2 of cells
   * - Utilization of the rows, as ``spares.tcl`` splits them
     - South strip 43.5% to 43.8% (14.6 um2 on 5,948 um2), east column
       42.6% to 42.9% (5.5 um2 on 2,248 um2), ``flow/lfu_top/row_use.tcl``
       on release 1.2's base
   * - Leakage and IR drop
     - 226 nW at the slow corner, against 184 mW in release 1.1's sign-off
       power figure, so the drop is unchanged
   * - Routing tracks
     - Two tie nets a cluster, on M1 to M3 within the cluster's rows. The
       outputs are not routed.

Power grid
----------

The partition's grid is M1 and M2 rails every 0.54 um, M5 straps every
5.4 um and M6 straps every 2.7 um, and its supply pins are its M6 straps.
The macros have M5 straps of their own every 1.35 um, which take their M4
supply pins up to M6. The register files draw most of the partition's
current, and with the core's M5 straps alone some of them had a single VDD
strap above them, so their current climbed to M6 through one column of vias.
The core's 5.4 um pitch also puts a pair on the east column's halo, where
it is dropped, so an extra pair stands 0.3 um west of that halo. Without it
6.5 um of rows beside the column fed their current along the M2 rails, and
the routed partition read 0.54% of drop on VSS there, over its share.

The top has the same rails and M5 and M6 mesh in its own areas, and M7
straps across the whole die. Each SRAM of the top has a grid of its own,
M5 straps 0.216 um wide and M6 straps 0.288 um wide, both every 1.35 um,
joined to the M7 straps that cross it, because its M4 supply pins reached
the top's 0.12 um M5 straps alone and read 3.4% of drop. Over each
partition the M7 straps stand at the
same offsets from the partition's origin, so one set of crossings serves all
four placements. Both levels read the offsets from one strap plan.

.. list-table:: M7 straps over a partition
   :header-rows: 1

   * - Net
     - Centres from the partition's west edge
   * - VDD
     - 2.704 um, then every 10.88 um, 6 straps
   * - VSS
     - 6.736 um, then every 10.88 um, 6 straps

The straps are 0.544 um wide. The first and last pair stand over the west
and east macro columns (0.57 to 8.93 um and 56.04 to 64.40 um), and the
pitch, 170 M7 tracks, puts four pairs between them. The first outline's
five pairs stood 12.4 um apart. The east column has
M7 straps every 10.8 um.

The chip feeds the unit from horizontal M8 straps that cross the top's M7
straps. The top's IR run models them 21.6 um apart for each rail, VDD from
5.4 um and VSS from 16.2 um above the die's south edge, and takes every
crossing with an M7 strap of the same rail as a source.

Static IR drop is limited to 2% per rail. The drops of the levels add, so the
limit is split.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Sources
     - Loads
   * - Partition
     - 0.5%
     - The crossings of its M6 straps with the top's M7 straps
     - Its cells and 3 mW for each 128x64
   * - Top
     - 1.5%
     - The crossings of its M7 straps with the modeled M8 straps
     - Its cells, the partitions at their M6 pins, 4 mW for the 256x64 and
       1 mW for the 64x28

Because the partition's sources are the real M7 crossings, its share includes
the current that flows along its M6 straps to them, which the top's run
can't see. An estimate on the placed partition, at the typical corner with
an activity of 0.2 on every net, gave 0.33% on VDD and 0.30% on VSS (0.85% and
0.67% with the platform's straps alone). The sign-off run on the routed
partition, with the workload's activity (42.4 mW), gave 0.42% on the worst
rail. The register files' power is the 3 mW set for each, so the figure is an
*estimate*. The top's sign-off runs of releases 1.1 and 1.2 gave 1.26% on
VDD and 1.34% on VSS, worst at the 64x28, an *estimate* for the same reason
(1.26% and 1.34% on release 1.0's base). The spare cells leak 226 nW and
change neither figure.

Power at the workload
---------------------

Sign-off's power check takes each level's final netlist with its extracted
wires at the typical corner and the activity of the workload test run on that
netlist, and adds the fixed power that the statement of work sets for each
macro (3 mW a 128x64, 4 mW the 256x64, 1 mW the 64x28) to what the macro's
Liberty view gives. At the top each partition counts as a macro at its own
sign-off figure.

.. list-table:: Power at the workload by class, in mW (whole sign-off runs)
   :header-rows: 1

   * - Level
     - Total
     - Clock network
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - ``lfu_port``
     - 42.598
     - 1.345
     - 1.920
     - 0.804
     - 38.529
     - 0.651
   * - ``lfu_top``
     - 184.418
     - 1.340
     - 1.854
     - 0.978
     - 180.245
     - 0.262
   * - ``lfu_port_1ghz``
     - 49.961
     - 1.573
     - 2.263
     - 0.919
     - 45.206
     - 0.657
   * - ``lfu_top_1ghz``
     - 216.20
     - 1.434
     - 2.177
     - 1.195
     - 211.397
     - 0.283
   * - ``lfu_port_lp``
     - 21.656
     - 1.085
     - 1.916
     - 0.832
     - 17.824
     - 0.650
   * - ``lfu_top_lp``
     - 100.661
     - 1.339
     - 1.854
     - 0.988
     - 96.480
     - 0.262

The base and grade figures come from release 1.4's clean clone (commit
``f3caf86``). The low-power figures come from the runs with ``--record``
at ``eec88bf`` and ``b429300``. The register files dominate the partition. Of
each one's 7.71 mW at 850 MHz, 3.0 mW is the fixed figure and 4.58 mW is the
view's clock pin power. The view charges 1.345 pJ on every edge of ``rclk``
and ``wclk`` whatever the enables do, and the ports act in 2.6% to 14.9% of
the cycles. The low-power revision gates those clocks (see Low-power
revision). A chip with eight copies budgets 1.48 W for the base at 850 MHz,
1.73 W at 1 GHz and 0.81 W for the low-power revision.

``make power-breakdown`` writes the pages below from each level's sign-off
folder (``scripts/power_breakdown.py``). They break each level down by unit
and by cell kind, split each memory into its fixed and Liberty power against
its accesses, and give each group of flops clocked against changed. They
also weigh the workload's phases, an estimate from the project's own
workload run by window.

.. include:: power/lfu_port.rst

.. include:: power/lfu_top.rst

.. include:: power/lfu_port_1ghz.rst

.. include:: power/lfu_top_1ghz.rst

.. include:: power/lfu_port_lp.rst

.. include:: power/lfu_top_lp.rst

Timing budgets
--------------

The top's port budgets are those of the statement of work, and the
integration notes list them by edge. Each is the delay outside the unit.
Setup uncertainty is 35 ps and hold uncertainty 8 ps, hold is checked at the
fast corner as well, and on-chip variation is 5% on cells and wires. Timing
through the SRAMs rests on their typical-only views with a 10% derate, and is
an *estimate*.

The partition is frozen in the ECO, so its scheduler ports are budgeted for
the ECO's east-edge route. A partition budget is the top's budget plus the
top's route to the partition plus 30 ps. The 30 ps is the allowance for clock
skew between the levels. The top's tree must clock each partition's registers
(the clock pin's latency plus the partition's insertion delay) within 30 ps of
the mean of the top's own registers at both corners. The partition's own
insertion delay, which its timing views carry (about 190 to 245 ps at the
slow corner and 100 to 135 ps at the fast one, with the pin's slew), must
therefore be matched by the top's registers reaching their mean that much
later than the partitions' clock pins, within 30 ps at each corner. Every
budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input
     - Output
   * - ``sch_*``
     - 645 + R + 30 = 895 ps
     - 590 + R + 30 = 840 ps
   * - ``ing_*``, ``fence_*``, ``crd_*``, ``pcnt_*``
     - 530 + S + 30 = 725 ps
     - 470 + S + 30 = 665 ps
   * - ``rst_n``
     - 300 ps
     -
   * - ``scan_*``
     - 471 ps
     - 471 ps

``R`` is the top's share of the longest scheduler path in the ECO, from
``u_port0``'s westmost response pin to the north end of the east edge, and
``S`` the south strip's route from the west edge to ``u_port3``. ``R`` holds
the route of about 300 um (163 ps with a repeater beside its driver, on M4
at the slow corner) and the base's port and hold buffers ahead of it, about
217 ps in all as the ECO revision section derives, and is taken as 220 ps.
``S`` runs 267 um east to ``u_port3``'s last south pin and 24 um across the
strip, 156 ps over 291 um with repeaters, and is taken as 165 ps. The first
outline's ``R`` of 170 ps timed the bare route alone. Every south port
takes the ingress budget, since the top's own registers in the south strip
are no farther away than the west edge. The reset comes from the top's
synchronizer in the south strip, with about 60 ps from its clock to its
output, the route ``S`` and the 30 ps, which 300 ps covers. Scan ports take
40% of the period, as at the top.

The base meets the scheduler budgets with room to spare, because its own
budgets are 175 ps looser on input and 120 ps on output and its route only
crosses the north channel. In the ECO the route to ``u_port0`` must stay
within ``R``, so ``R`` is a limit for the ECO as well as an estimate.

Every partition data port is registered at the pin, so the partition needs
little of the period inside. An output budget of 840 ps leaves
1,176 - 840 - 35 = 301 ps for clock-to-output and the wire to the pin, and
an input budget of 895 ps leaves 246 ps from the pin to the register's
setup.

Flat timing, with each partition's netlist and parasitics in the top, checks
the skew allowance and the budgets before the base is frozen, because the ECO
can't touch the clock tree.

Worst paths
~~~~~~~~~~~

On release 1.2's signed-off layouts the partition's slack is set by its port
budgets and the top's by the fence sequencer's hold-off arithmetic, as the
table shows. ``make port-worst-paths`` and ``make top-worst-paths`` list the
five worst paths of each kind with their units and limits, and the run
record ``worst_paths`` gives them for release 1.2. Paths through the SRAMs
are *estimates*, since the SRAMs have typical-only views.

.. list-table::
   :header-rows: 1

   * - Level and check
     - Worst path
     - Slack
     - What limits it
   * - Partition, setup at SS
     - ``sch_req_voq`` to ``u_dequeue.request_voq``
     - +51.7 ps
     - the 895 ps input budget, and three hold buffers on each input
   * - Partition, hold at FF
     - ``ing_data`` to ``u_enqueue.port_data``, ``fence_freeze`` to
       ``freeze_mask``
     - +8.7 ps
     - the 0 ps minimum input delay against the bare input route
   * - Top, setup at SS
     - ``u_fence_sequencer.cycle_count`` to ``holdoff_end`` and to itself
     - +101.4 ps
     - logic depth, a 20-bit add of 26 cells
   * - Top, hold at FF
     - ``link_up`` to ``u_fence_sequencer.link_up_seen``, then the SRAMs'
       data and address inputs
     - +8.8 ps
     - the 0 ps minimum input delay, then the SRAMs' 50 ps hold time

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models came before the RTL. ``make model`` runs them outside CI,
in about 9 minutes, with each run stopped after five. Every rule that a
review or a counterexample brought in is a switch at the head of its model,
and ``make model`` also flips each switch alone and requires a
counterexample, so each earlier rule is seen to fail. The models' own notes
give every trace.

The message model has one partition, one destination reached over two
links, one VOQ per link, three slots and a sender with four credits. Links,
the sequencer, the mask messages to the partition, enqueue, dequeue, the
walker, the walked report and the credit merge are separate rules that
interleave freely, and a message that its receiver does not expect is an
error. It checks slot ownership, credits returned exactly once, order, that
no descriptor leaves after the fence point, that a link is down only when no
packet steered to it while it was live is left, that a visit is bounded, and
that every link can return to up with all slots free and all credits
returned, also after traffic has stopped.

The pipeline model follows the partition cycle by cycle with two VOQs and
four slots: its table, the link memory with its read latency and old-data
read, the E1, E2 and D2 registers, the walker's registers and its copy of the
freeze mask. The freeze mask may change in any cycle. It checks slot
ownership, credits, that no head comes from a stale link entry, order, the
fence point, that dequeue and walker never meet on one VOQ, that a VOQ thaws
within 5 cycles of its unfreeze, and that the partition can always drain.
With three slots it could not show the walker held by a steady flow, because
a freed slot takes four cycles to come back into the VOQ.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 1,266,816
     - 95 s
     - No error
   * - Pipeline model
     - 73,976
     - 61 s
     - No error
   * - Pipeline model with the RTL's fence rule
     - 88,280
     - 90 s
     - No error

.. list-table:: Switches
   :header-rows: 1

   * - Model
     - Switch
     - Rule
   * - Message
     - ``WALK_RECORDS_COUNT``
     - A visit removes the count recorded when it began.
   * - Message
     - ``WALK_WAITS_ENQUEUE``
     - The walked report waits for an enqueue steered while the link was
       live.
   * - Message
     - ``WALK_AFTER_APPENDS``
     - Such an enqueue that lands after the freeze needs a visit begun after
       it.
   * - Message
     - ``WALKER_HOLDS_FREEZE``
     - The frozen bit clears only once the walker is off the VOQ.
   * - Message
     - ``EMPTY_IS_WALKED``
     - An empty VOQ counts as walked.
   * - Pipeline
     - ``WALKER_LATE``
     - The walker sees the freeze one cycle after D1.
   * - Pipeline
     - ``COUNT1_EMPTY``
     - The count-1 rule.
   * - Pipeline
     - ``FROZEN_HOLD``
     - D1 treats the walker's VOQ as frozen.
   * - Pipeline
     - ``DIRECT_WINS``
     - An enqueue's own head write overrides older pending head writes.
   * - Pipeline
     - ``WALK_ON_MASK``
     - A visit begins only while the walker's copy of the freeze bit is set.
   * - Pipeline
     - ``WALK_NEEDS_FROZEN``
     - A visit also needs the VOQ's frozen bit.
   * - Pipeline
     - ``WALK_RETAKE_BYPASS``
     - A visit that retakes the VOQ just walked takes its head from the
       walker's own link read.

Two more switches put in easy RTL slips (a frozen bit set one cycle late, a
head write marked pending at count 1), so that the fence point and the thaw
bound are also seen to fail.

The models left these points of the plan open, and the design takes them as
follows. A visit needs the walker's copy of the freeze bit, and either the
frozen bit or the RTL's fence rule, which fences D1 on the walker's copy and
on the walker's last step and begins a visit on the walker's copy alone. The
model checks that rule with the switch ``FENCE_BY_WALKER``, and a VOQ then
stays fenced for up to 5 cycles after its unfreeze, one more than with the
model's own rule. The walked report waits for a visit begun after the last
append of a packet steered while the link was live. An empty VOQ counts as
walked. D2 offers the bypass only for a removal at count 2 or more. A slot
returned in one cycle may be allocated in the next.

The pipeline model folds E0, D0 and D3 into its inputs and outputs, leaves
out the descriptor memories, which never meet a read in the same cycle, and
keeps one link memory for both copies. Its free FIFO is a set of free slots
from which a slot returned one cycle earlier may be taken, sooner than the
real FIFO can, and staging, prefetch, the ready threshold, the credit merge,
the purge counters and the walked report are left to the message model and
the testbench. The message model has no timing, one enqueue in flight where
the partition has two stages, one partition where the top waits for four,
and one traffic class. Neither model has resets.

Testbench
~~~~~~~~~

The self-checking testbench runs the whole top against a reference model
written from the interface specification. The partition is tested where it
stands, as ``dut.u_port0``, and all four copies are checked. A run is
selected with ``+test=NAME``. Each counterexample of the models is a directed
test at the block's ports in one of the runs, sweeping the offset between its
two events over several cycles, since the internal cycle of a collision
depends on the registers at the pins.

The model follows the fence sequence cycle by cycle. A link enters hold-off
at the edge after ``link_up`` is registered high and returns to up exactly
``HOLDOFF`` cycles later, so the bench knows each up edge and drives pins and
requests at chosen edges around it. Only the walk is bracketed, between the
guard time of 7 cycles and 800 cycles, until a register read shows the link
down. A request taken at the edge where a link returns to up must still get
``FENCED``, because the walker's copy of the mask lags one cycle (see
`Freeze visibility`_).

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Steady enqueue and dequeue on all four ports, the purge of four full
       pools under traffic, and the fence time on four links. It prints the
       figures and gives the activity for power.
   * - ``flaps``
     - Drops, returns while fenced, a drop during hold-off, a ``HOLDOFF``
       write during a hold-off, and fast flaps while down.
   * - ``all_links``
     - All 32 links drop at once, return at once, and drop and return while
       fenced. While all are down, one counter of each group of eight is
       driven past 1,023 purges in bursts clear of its group's flushes, and
       random flows then run through every VOQ of the dead destinations.
   * - ``dead_destination``
     - Every plane of a destination drops under a steady flow, returns while
       the flow goes on, and drops and returns one plane at a time. A flow
       to the only live plane of a destination meets its drop at four
       offsets, for appends that land after the freeze, including one
       behind a walker busy with a long visit on another link. Packets
       arrive at 19 offsets around the end of a hold-off.
   * - ``pool``
     - Empty and full pools, enqueue and dequeue of an empty VOQ in every
       alignment, and returns near a full pool.
   * - ``races``
     - Last-packet and back-to-back dequeues meeting an enqueue in every
       alignment, a freeze landing in a run of dequeues, four walkers with a
       counter read, and enqueues meeting the walker.
   * - ``core_reset``
     - Core reset alone in mid-traffic, with an APB access open, ending on a
       ``HOLDOFF`` write, and with an access in the first cycle after it.
       Every VOQ holds two purged packets before the reset, so that every
       counter word is stale, and every VOQ is purged after the reset and
       every counter read.
   * - ``apb_reset``
     - APB reset alone during a read and at each step of a write, and an
       access in the first cycle after it.
   * - ``registers``
     - Every register, the write rules, the counters in 64-bit pairs and the
       event log.
   * - ``random``
     - Random traffic, links, credit stalls and register reads, run with
       ``+seed=1`` and ``+seed=2``.
   * - ``thaw``
     - Every link returns in turn, and each port requests a VOQ of the link
       at the edges around its up edge, both classes over two rounds. Every
       link drops again in one of the rounds, 0 to 7 cycles after its up
       edge, and the log must show each fence lasting the guard time. A
       walker sweep holds VOQs that are emptied once their links are up and
       frozen again before the walker reaches them. A walker visit runs
       through an unfreeze while packets arrive behind it, and those packets
       must leave by requests.

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``enqueue_rate``
     - Lowest sustained enqueue rate of any partition, operations a cycle
     - at least 1.0
   * - ``dequeue_rate``
     - Lowest sustained dequeue rate of any partition
     - at least 1.0
   * - ``response_cycles``
     - Longest request to response
     - at most 7
   * - ``fence_cycles``
     - Longest ``link_up`` fall to the last response with a descriptor of
       that link
     - at most 6
   * - ``purge_cycles``
     - Cycles to purge a full pool of 512 slots while traffic goes on
     - at most 599

Two mutants that sign-off has drawn change no output under any input at the
stated clocks, so no run can catch them:

- ``walk_valid`` stuck at 1 where the VOQ table gates the walker's select
  with it. The walker loads its valid bit with whether any VOQ is a
  candidate, and its select register with the lowest candidate, at the same
  edge. It holds both through a visit, and a reset clears both. The valid
  bit is therefore set exactly when the select register holds a VOQ, and the
  gate changes nothing.
- ``request_seen`` inverted where the core-side register file clears its
  abandoned flag while idle. The flag is set when the request falls during a
  log or counter read, which only an APB reset causes, and the mutant
  differs only if the request is high again in the first idle cycle after
  that read. The APB reset holds the request register low from the first
  ``pclk`` edge that it reaches until two edges later at least, 20 ns or 17
  core cycles, while such a read keeps the core side busy for at most 7
  cycles. That idle cycle therefore always sees the request low.

One-class bench
^^^^^^^^^^^^^^^

Both levels of the one-class derivative run their own bench,
``tb/tc1/lfu_tb.sv`` with the model ``tb/tc1/lfu_model.sv``, with the twelve
runs above. It is the locked bench with the late change's bench patch and
then ``tb/tc1/one_class.patch`` applied, so the floor checks run inside
``registers`` as on the changed revision. ``make check-tc1-bench`` applies
both patches to the locked files and fails unless the result equals the
derivative's files, so a fix to the locked bench must be carried over. After
you change the derivative's bench, ``scripts/check_tc1_bench.py
--write-patch`` writes its patch again.

A request is driven as the code ``{p, tc}`` and a descriptor with its class
bit, and the model takes both to VOQ ``p``. The bench's scheduler sets the
class bit of each request at random, and the directed tests keep the codes
of the locked bench, so every VOQ is requested with both class bits and
holds descriptors of both. A run fails unless it drove both values of both
bits. A design that used either bit would answer from the wrong queue, send
a packet out of order or return credits in ``units_tc1``.

.. list-table:: Checks that change with one class
   :header-rows: 1

   * - Check
     - Two classes
     - One class
   * - VOQ of a response
     - ``{p, tc}`` of the request, holding packets of that class
     - ``p`` for both class bits, with one order over the packets of both
   * - Credit word
     - Units of each class against the packets of that class
     - Every unit in ``units_tc0``, and ``units_tc1`` zero in every word
       offered
   * - Purge counters
     - 256, ``c = {N, p, tc}``
     - 128, ``c = {N, p}``. A read at 0xC00 to 0xFFF ends with
       ``apb_slverr`` and zero data, and ``PCOUNT_HI`` still reads the half
       latched before it.
   * - Reads outside the map
     - ``apb_slverr``, and the data is not checked
     - ``apb_slverr`` and zero data, the outcome that the interface
       specification gives for every build
   * - Purge of a full pool (``workload``)
     - Class 1 fills the pool while class 0 traffic goes on, and the
       class 1 credits time the purge
     - Packets of 127 units fill the pool while traffic of 1 to 16 units
       goes on, and the purged units are told from the dequeued ones by
       their sum
   * - Pending counts past 1,023 (``all_links``)
     - One counter in each of 32 groups, flushed every 512 cycles
     - One counter in each of 16 groups, flushed every 256 cycles
   * - Late appends (``dead_destination``)
     - Until the flow's class 1 credits are back
     - Until every credit of the port is back
   * - ``ID`` and ``HOLDOFF``
     - 0x4C465501, floor 1,024
     - 0x4C465512, floor 2,048, 4,096 after a core reset

None of these is weaker than the check it replaces. Where the two builds
behave alike, each gives the locked check's outcome, and the checks of the
credit fields, of the counter map and of the driven class bits are new. The
purge time stays exact, because the dequeues of the last 6 cycles, whose
credits may still be in flight, carry at most 96 units, less than one
packet of the fill. The late appends wait for more credits than before,
which can only make their bound harder to meet. Every group of counters
still has one counter driven past 1,023.

``thaw`` also runs a sweep that the locked bench lacks. Links 1 to 30 end
their hold-offs at one edge while each walker is held on a visit of VOQ 0,
and VOQs 1 to 30 join its sweep with two packets each while every
destination is dead. The walker must pass them by once their links are up,
and every packet must leave by a request.

The bench of commit 29ff905 gave these results with ``signoff run CONFIG
--only lock,design,bench,coverage,mutants -j 4`` on each level's
configuration.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - ``lfu_port_1tc``
     - 12 of 12
     - 100%
     - 100%
     - 30 of 30
     - 20 of 20
   * - ``lfu_top_1tc``
     - 12 of 12
     - 100%
     - 99.1%
     - 27 of 30
     - 20 of 20

Both levels print ``enqueue_rate`` 1.000, ``dequeue_rate`` 1.000,
``purge_cycles`` 514, ``response_cycles`` 3 and ``fence_cycles`` 4. The top's
survivors are the two mutants above and the read clock gate's enable of
``u_desc_hi`` stuck at 1, which changes only power. The run record
``lfu_top_1tc_bench`` gives the runs on two-class RTL and on a faulty
decode, which fail. Gate-level simulation has not been run on the
derivative.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - Coverage
     - 90% of lines and branches over all runs
   * - Mutants
     - The runs catch 26 of 30 mutants drawn over all modules and 14 of 20
       more in control logic
   * - Gate-level simulation
     - Every run on the synthesized and the final netlist, from random start
       states and memory contents
   * - Equivalence
     - The synthesized and placed netlists against the RTL, with
       ``scan_en`` held low
   * - Scan shift simulation
     - A pattern shifted through every chain of both levels, on the stitched
       netlists
   * - Four-state simulation
     - No control output is unknown after reset, with each APB access
       printed with its answer
   * - Flat timing
     - Both levels together, with the 30 ps skew allowance and the budgets
   * - Floorplan and scan targets
     - Utilization, channels, outline, pin edges and order, macro
       orientation, layers, SLVT share and chains, on the placed design

ECO revision
------------

A chip floorplan revision moves the egress scheduler east of the unit. The
ECO revision moves every scheduler pin (``sch0`` to ``sch3``, request and
response, 168 pins) to the north end of the east edge, in the same order,
and the bus then runs east along the north channel to them. Its budgets are
input 645 ps and output 590 ps. The request still enters D0 of its partition
and the response still leaves D3, and the top adds only buffers between
them and the pins, so no register is added and a response still leaves 3
cycles after its request is registered.

The ECO is a script on the base top's routed database. The partitions, every
other pin and the clock tree stay as the base has them, and the ECO adds
cells only in the 8 free rows at the top of the north channel. The figures
below are those of the final outline (298.08 by 149.04 um), where the rows
of the north channel run from the partitions' north edge at 140.40 um to the
core's at 146.88 um, and the free rows from 144.72 um up. Every band is found
by query in the database, not from these numbers.

Pins
~~~~

The base's north edge carries only the scheduler pins, ordered west to east.
The ECO continues that order around the north-east corner, so the
westernmost pin of ``u_port0`` becomes the northernmost pin of the east edge
and the easternmost pin of ``u_port3`` the southernmost. The bus then stays
planar: ``u_port0``'s wires take the highest tracks of the channel and each
partition's wires pass under those of the partitions west of it.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO revision
   * - Edge
     - East, x = 298.08 um
   * - Layer
     - M4, horizontal, the layer of the base's west edge pins
   * - Pitch
     - 0.096 um, every second M4 track, as on the base's north edge
   * - Span
     - 167 x 0.096 = 16.03 um, from the first M4 track below the core's
       north edge, 146.844 um, down to 130.812 um
   * - Order, north to south
     - The base's north edge order, west to east

The top's grid has no M4 straps, and the 256x64's M4 pins lie more than
60 um further south, so every M4 track of the span is free. 68 pins face the
north channel and 100 the east column, where the lowest wires turn south
over about 10 um.

Route
~~~~~

Over a partition the top has only M7, so the bus runs in the north channel.
Its wires rise from the partition pins and the port buffers above them to a
horizontal track, run east and end at the east edge. The horizontal layers
there are M4 and M6 (M2 serves the cells' pins and rails). The ECO's script
counts the tracks from the partitions' north edge to the die's edge that
no supply strap covers: 180 on M4 and 123 of 135 on M6, 303 in all, of
which the bus needs 168 (55%). The rows alone hold about 135 on M4 and 89
clear on M6, 224 in all, so the bus takes 75% of them, which the router's
quarter held back leaves exactly. The ECO's detailed route on both bases
ended with no violation. During the ECO's global
route the channel's M2 keeps a tenth of its capacity, because the router
otherwise put most of the bus on M2 among the cells' pins, at 2.3 times
M4's resistance per um.

The longest routes belong to ``u_port0``. Its westernmost response runs
about 285 um east and up to 16 um up and down, about 300 um in all, and its
westernmost request about 280 um.

Repeaters
~~~~~~~~~

``flow/common/route_delay.tcl`` times a route driven by a ``BUFx4`` into a
flop, with the repeaters spaced evenly, at the slow corner with the
platform's wire values. With ``BUFx12f_ASAP7_75t_L`` on M4 it gave:

.. list-table::
   :header-rows: 1

   * - Route
     - No repeater
     - 1 repeater
     - 2 repeaters
   * - 100 um
     - 48.9 ps
     - 61.2 ps
     - 74.9 ps
   * - 150 um
     - 78.9 ps
     - 83.1 ps
     - 92.8 ps
   * - 200 um
     - 114.9 ps
     - 106.6 ps
     - 113.2 ps
   * - 250 um
     - 157.2 ps
     - 133.5 ps
     - 135.2 ps
   * - 300 um
     - 206.3 ps
     - 163.2 ps
     - 159.1 ps

A repeater pays only on a segment longer than about 150 um, so each route
is cut into equal segments of at most 150 um. ``BUFx6f``, ``BUFx8``,
``BUFx16f`` and ``BUFx24`` were 7 to 21 ps slower at 300 um on M4. A
request is driven by the chip's own driver. A response is driven by the
base's port buffer, a ``BUFx2``, so every response route also gets a
repeater beside its driver, in the free row above it. The runs on the bases
of releases 1.1 and 1.2 placed 232 repeaters on the 168 routes (231 on
release 1.0's base), each at its point on the route,
and legalized them with every other cell locked, so that only the
repeaters moved. They take about 10% of the free rows' 2,350 um, and the
densest 20 um (where ``u_port0``'s mid-route repeaters meet ``u_port2``'s
driver-side ones) is about 36% full.

Budgets
~~~~~~~

The ECO's own constraints (``constraints/lfu_top_eco/func.sdc`` and
``shift.sdc``) are the base's with the scheduler budgets changed. The shift
mode keeps 40% of its period on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - ECO
   * - ``sch*_req_valid``, ``sch*_req_voq``
     - input 470 ps
     - input 645 ps
   * - ``sch*_rsp_valid``, ``sch*_rsp_data``
     - output 470 ps
     - output 590 ps

The top's share of a scheduler path is everything between the pin and the
partition's pin. The partition's scheduler budgets are 645 + R + 30 and
590 + R + 30 with ``R`` = 220 ps, so the top's share must stay within
220 ps. Before the route was built it was estimated, for the longest
response, as the port buffer (29 ps into its load), the repeater beside it
and the route of about 300 um (163 ps with one repeater), with 5% late
derate about 200 ps. A hold buffer after the port buffer, as the base had
on every response before its hold repair was limited to ends under its
margin, would add about 35 ps and take the share over ``R``. The final base
has none there.

The ECO on the base of release 1.2 measures the top's share on its
extracted parasitics at the slow corner (``make eco-bus``), with release
1.1's figures in brackets:

.. list-table::
   :header-rows: 1

   * - Partition
     - Longest request
     - Longest response
   * - ``u_port0``
     - 159.6 ps (154.9)
     - 169.0 ps (166.4)
   * - ``u_port1``
     - 128.1 ps (125.0)
     - 161.1 ps (151.4)
   * - ``u_port2``
     - 109.5 ps (102.9)
     - 129.4 ps (136.4)
   * - ``u_port3``
     - 80.8 ps (83.6)
     - 90.9 ps (90.2)

The longest is 51 ps within ``R`` (on release 1.0's base the longest were
151.2 and 171.7 ps). In flat timing with the ECO's budgets the scheduler
paths keep 134.6 ps of setup slack on the requests and 201.8 ps on the
responses at the slow corner on release 1.2 (141.1 and 198.0 ps on 1.1).

Hold
~~~~

The ECO adds only buffers and wire between the pins and the partitions, so
every scheduler path becomes longer at the fast corner too, and its hold
slack can only grow. In flat timing of the ECO at the fast corner the worst
request reaches its D0 register with 47.2 ps of hold slack and the worst
response its pin with 50.8 ps. The budgets' minimum delays stay 0, so the
partition's own hold at its pins is unchanged. No other path passes through
a repeater.

What stays frozen
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Partitions
     - Their databases, views and GDS are the base's, and the ECO reads
       them unchanged.
   * - Clock tree
     - No clock buffer or clock gate is added, moved or resized, and no
       clock net is rerouted.
   * - Flops
     - None is added or moved.
   * - Other pins
     - Every pin but the scheduler's keeps its layer, place and shape.
   * - Cells
     - At most 1,500 top cells are added, resized or moved.
   * - Outline and grid
     - Die, core, rows, taps and supply straps are the base's.

The run on the base of release 1.2 added 232 repeaters and resized, moved
and removed none, 15% of the bound, as on release 1.1, and left the 220
spare cells as they were. The free rows' gaps are then filled with
the base's fill cells (2,194 of them), because a repeater's n-well reaches the
row's taps only through its neighbours: with the gaps left empty, sign-off
found 144 repeaters whose wells reached no tap. Fill cells have no
connection and are not in the netlist, so the target check counts only the
netlist's cells, as the placed cell count does, and gives the fill apart. The clock tree is compared with the base's cell by cell, with places
and sinks, and the wiring of each of its 416 nets (314 on release 1.1):
none differs.

How it is built and checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO reads the base top's routed database, removes the free rows'
blockages, moves the scheduler pins, inserts and places the repeaters,
reroutes the 400 touched nets by an incremental global route and a detailed
route, fills, and writes the final database, DEF, netlist, parasitics at
both corners and the GDS merged with the partition's. Its netlist is proved
equivalent to the base's by the equivalence check and by sign-off's own
checks. Its sign-off configuration has the same limits as the base, its own
modes and constraints, and a table of what is frozen. Flat timing across
the levels in both modes at both corners, the scan shift through all 19
chains and the four-state run are repeated on its netlist, and the real
route to ``u_port0`` is timed against ``R``.

Late change
-----------

The late change raises the floor of ``HOLDOFF`` from 1,024 to 2,048 cycles
and makes ``ID`` read 0x4C465502, whose bits 3:0 count the block's
revisions. Both are constants of ``core_regs``, the floor's compare and value
in ``holdoff_new`` and ``BLOCK_ID``, and nothing else at a port or register
changes. The partitions are not touched.

The frozen design's RTL and bench stay as they are. The RTL change is
``eco/core_regs.patch`` and the bench's is ``eco/testbench.patch``, and make
applies them to copies. Each top with the change is then laid out from the
patched copies beside the same top without it.

.. list-table::
   :header-rows: 1

   * - Top
     - Layout
     - Target and folder
   * - ``lfu_top_fix``
     - The top's own flow (synthesis, floorplan, placement, clock tree and
       route) on the patched copies, with the base's floorplan, settings and
       constraints, and a hold repair at the end of the route
       (``flow/lfu_top/hold_eco.tcl``)
     - ``fix-final``, ``build/top_fix_flow/``
   * - ``lfu_top_eco_fix``
     - The interface ECO's script on ``lfu_top_fix``'s routed layout, as
       ``lfu_top_eco`` is made on ``lfu_top``'s
     - ``eco-fix-final``, ``build/top_eco_fix/``
   * - ``lfu_top_lp_fix``
     - ``lfu_top_fix``'s netlist, placement, clock tree and routes with the
       low-power partition, as ``lfu_top_lp`` keeps ``lfu_top``'s. Only
       the final stage (fill, final report and GDS merge) runs again.
     - ``fix-lp-final``, ``build/top_lp_fix_flow/``

The hold repair times both corners on the extracted wires, puts a
``BUFx2`` before each register or macro pin whose hold slack lies under
5 ps, the most by which flat timing has read hold below the top's own
timing, routes the touched nets again and fails on any end still short. On
``lfu_top_fix`` it buffers two ends: a scan chain's head, clocked from a
late leaf, and a link-up input's register. The 1 GHz grade's two tops with the change are built the same
way (see `Revisions of the grade`_). Each top plans its spare cells on its own
placement (see `Placement of the clusters`_). ``make fix-checks`` runs the
top's own checks on ``lfu_top_fix`` (targets, flat timing, scan shift and
the four-state run), and ``make eco-fix-checks`` the ECO's on
``lfu_top_eco_fix``, each with the compare points against the revision
without the change.

``flow/lfu_top_fix/fix.tcl`` and ``flow/lfu_top_1ghz_fix/fix.tcl`` make
the same change in metal alone, by rewiring spare gates of a routed top,
with ``flow/lfu_top_fix/timing.tcl`` for the timing before and after. They
find the logic by nets that the present synthesis does not make, so they
are not part of the build or of CI. They run with the build of commit
``2530aa0``, as the Tools document's section Late change layouts describes.

The rules below make the patched copies and their compare points.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``fix-rtl``
     - ``build/top_fix/rtl/``, every RTL file of the top, with
       ``core_regs.v`` patched
   * - ``fix-tb``
     - ``build/top_fix/tb/``, the bench and the model, patched
   * - ``fix-synth``
     - ``build/top_fix/synth/lfu_top.v``, the patched RTL synthesized with
       the base's script and settings
   * - ``fix-design``
     - ``build/top_fix/lfu_top.json``, the design description with the
       patched files and the base's twelve bench runs, written by
       ``scripts/patched_design.py``. The floor's checks run inside the
       ``registers`` run, since the bench holds twelve runs at most.
   * - ``fix-points-synth``
     - Compare points of the base's synthesized netlist against the patched
       one
   * - ``fix-points``, ``fix-points-eco``
     - Compare points of each revision's final netlist against the same
       revision with the change (``lfu_top`` against ``lfu_top_fix``, and
       ``lfu_top_eco`` against ``lfu_top_eco_fix``)

A missing patch, or one that does not apply exactly, fails its rule.

Compare points
~~~~~~~~~~~~~~

The equivalence check pairs the registers of a changed netlist and its start
by name and lists every compare point, the next state of a register or an
output, at which the two differ. That list must equal ``eco/changed_points.txt``, which holds the 14
points that the change can alter.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - ``u_core_regs.holdoff_cycles[11:0]``
     - A write whose bits 19:11 are clear loads 2,048, where the base loaded
       1,024 or kept bits 10:0.
   * - ``u_core_regs.response_data[1:0]``
     - A read of ``ID`` returns 0x4C465502 instead of 0x4C465501, which
       differ in bits 1:0 alone.

``holdoff_cycles[19:12]`` is zero after such a write in both revisions, and
every other register reads ``holdoff_cycles`` itself, so its logic is
unchanged.

On release 1.1, the patched RTL synthesized to 20,203 cells against the
base's 20,158, with the same 4,599 registers (``make fix-synth``), and the
unchanged RTL synthesized again in the same tree gave the base's netlist byte
for byte. Between the two synthesized netlists the check found exactly the
14 listed points, none undecided (``make fix-points-synth``). The base's final
netlist against itself gave no point (``make fix-points-same``), and a list
without ``response_data[1]`` was refused (``make fix-points-bad``). ``make
fix-points`` and ``make fix-points-eco`` hold each changed top's final
netlist to the same 14 points against the final netlist of the top without
the change.

Sign-off
~~~~~~~~

``signoff/lfu_top_fix.toml`` signs off ``lfu_top_fix`` with the top's
limits, the generated design description and the synthesis of the patched
copies. Its frozen table holds ports, pins, pin order and outline to
``lfu_top``'s final DEF, so the changed top is a drop-in for the base.
``signoff/lfu_top_eco_fix.toml`` signs off ``lfu_top_eco_fix`` with the
ECO's east-edge budgets, and freezes what the interface ECO's configuration
freezes (ports, logic, clock tree, placement, outline, pins and pin order,
the scheduler pins excepted) against ``lfu_top_fix``'s routed layout.
``signoff/lfu_top_lp_fix.toml`` includes the low-power top's limits, reads
the patched copies beside the low-power partition's RTL, and freezes ports,
pins, pin order and outline against ``lfu_top_lp``'s final DEF.

Speed grade
-----------

The 1 GHz grade implements the frozen RTL of the base revision again, with
the scheduler bus on the north edge, as ``lfu_port_1ghz`` and
``lfu_top_1ghz``. It keeps the outline, pins and pin order of the 850 MHz
base and the same function and cycle behaviour at every port, so the chip's
floorplan takes either grade.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The locked limits of the grade change only what follows from the period.

.. list-table::
   :header-rows: 1

   * - Target
     - 850 MHz
     - 1 GHz grade
     - Derivation
   * - ``clk`` period at SS 0.63 V 100 C, hold also at FF
     - 1.176 ns
     - 1.000 ns
     - The grade
   * - Setup and hold uncertainty
     - 35 ps and 8 ps
     - 35 ps and 8 ps
     - Kept in ps, since jitter and the tree's variation don't shrink with
       the period
   * - ``pclk``, and both clocks in scan shift
     - 10 ns
     - 10 ns
     - Unchanged
   * - West edge, input and output
     - 530 ps and 470 ps
     - 451 ps and 400 ps
     - Same share of the period
   * - North edge, scheduler bus, input and output
     - 470 ps each
     - 400 ps each
     - Same share of the period
   * - South edge, ``link_up`` input
     - 410 ps
     - 349 ps
     - Same share of the period
   * - APB, each way
     - 4 ns
     - 4 ns
     - Unchanged, on ``pclk``
   * - Reset and scan ports on ``clk`` in the functional mode
     - 471 ps
     - 400 ps
     - 40% of the period
   * - Macro power, 128x64, 256x64 and 64x28
     - 3, 4 and 1 mW
     - 3.53, 4.71 and 1.18 mW
     - Scaled with the clock
   * - Static IR drop per rail, partition and top
     - 0.5% and 1.5%
     - 0.5% and 1.5%
     - Unchanged, 2% in all

A budget of the grade is the 850 MHz budget times 1.000/1.176, rounded to
the ps: 530 ps becomes 450.7 ps, 470 ps becomes 399.7 ps and 410 ps becomes
348.6 ps. A macro's power is taken as proportional to its clock, so each
850 MHz figure is multiplied by 1.176 and rounded up to the next 0.01 mW
(3.528, 4.704 and 1.176 mW). Everything else is as at 850 MHz: the outline
and pins, 56% utilization in each partition, channels of 8 um at most, M6
for the partition and M7 for the top, at most 25% SLVT cells, the cell
ceilings, the die area goals, the workload's goals and the locked
testbench.

The partition's budgets follow the rule of `Timing budgets`_, with the top's
budgets of the grade. The partition was laid out for the base revision,
so the scheduler route ``R`` is the base's: a port buffer, under 20 um of wire
across the north channel and the partition pin, taken as 100 ps. On the
grade's final top a request takes 35 ps from its pin to the partition's
input buffer, and a response 48 ps from the partition's output buffer to
its pin. The south strip's route ``S`` stays 165 ps in the budgets, but the
grade's top takes up to 222 ps from the west edge to ``u_port3``'s ingress
pins and 198 ps from the reset synchronizer's output to ``u_port0``
(release 1.2's top took up to 296 ps to ``u_port3``). Every such input is
registered next to its partition pin, so flat timing covers the excess:
the ingress paths into ``u_port3`` pass by 92.9 ps or more and the reset
paths through the gates on ``ingN_ready`` by 134.9 ps or more.

The grade's partition was laid out with the base's ``R``, and the grade's
interface ECO (``lfu_top_1ghz_eco``) keeps that layout. Its budgets keep
the 850 MHz revision's share of the period, 549 ps in and 502 ps out, and
on the grade's final top its routes take 166.1 ps from the east edge to
``u_port0``'s request pins and 167.9 ps from its response pins to the edge
(run ``grade_1ghz_eco_plan``). A request then needs 549 + 166.1 + 30 =
745.1 ps of the partition and a response 699.9 ps. Timed alone, the
partition's requests pass by 230.7 ps at 530 ps and its responses by
214.5 ps, so they allow 760.7 and 744.5 ps, and the ECO fits without a new
partition layout. Under the ECO's top the partition is timed with
``R`` = 175 ps, the measured share and 5%: 754 ps in and 707 ps out
(``constraints/lfu_port_1ghz_eco``), which it passes by 6.7 and 37.5 ps at
SS. An earlier estimate of 798 ps on the request inputs took the 850 MHz
plan's ``R`` of 220 ps, which no route measured.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input
     - Output
   * - ``sch_*``
     - 400 + R + 30 = 530 ps
     - 400 + R + 30 = 530 ps
   * - ``ing_*``, ``fence_*``, ``crd_*``, ``pcnt_*``
     - 451 + S + 30 = 646 ps
     - 400 + S + 30 = 595 ps
   * - ``rst_n``
     - 260 ps
     -
   * - ``scan_*``
     - 400 ps
     - 400 ps

The reset budget is 260 ps, which covers the synchronizer's 60 ps, ``S`` and
the 30 ps. Note that ``rst_n`` to ``ing_ready`` is a path through the
partition's reset gate, so its two budgets and the setup uncertainty leave
it 1,000 - 260 - 595 - 35 = 110 ps inside the partition, and the 850 MHz
budget of 300 ps would leave 70 ps, against 176 ps at 850 MHz. Sign-off and
OpenSTA time the path this way. The layout flow's timer leaves less, because
it derates the clock arrival of the budgets' reference register late at the
input and early at the output, with no common path to give back. On the
final partition that costs 39 ps at SS (245.4 against 206.2 ps) and 20 ps of
hold at FF. The flow therefore saw 31 ps at 300 ps, which the first
partition's gate of three SLVT cells (about 60 ps) missed by 26.8 ps at
global route, and 71 ps at 260 ps. On the final partition the path passes
setup by 50.8 ps and hold at FF by 21.0 ps in sign-off, where the flow's
timer reads 11.4 and 1.2 ps. The timing of the 850 MHz layouts below was run
with 300 ps.

The grade keeps every cycle count of the base, so what is counted in core
cycles takes 15% less time. ``HOLDOFF`` is in core cycles, so a hold-off
set for a time needs 1.176 times the cycles of the 850 MHz grade, and the
floor of 1,024 cycles is 1.02 us against 1.20 us. The walk that the floor
covers is counted in cycles too, so the floor still covers it. The event
log's time field, the 21-bit cycle counter, wraps every 2.10 ms against
2.47 ms.

Timing of the 850 MHz layouts at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's final partition and base top were timed with the grade's
constraints before any new layout (``make grade-plan``, run
``grade_1ghz_plan``). The partition was timed alone with its own netlist and
parasitics, the top alone with the partition's Liberty views, and both
levels flat with each partition's netlist and parasitics, in both modes,
with setup at the slow corner and hold at the fast corner, one mode and
corner a session. ``scripts/grade_paths.py`` sorts every failing endpoint by
the unit of its endpoint and by class. Paths through the SRAMs rest on their
typical-only views with a 10% derate, so their figures are *estimates*.

These are the project's own timing sessions, not sign-off. With the
850 MHz constraints the same sessions read +42.6 ps of setup on the
partition and +91.6 ps on the top, against sign-off's +51.7 ps and
+101.4 ps, and +8.9 ps and +11.6 ps of hold, against +8.7 ps and +8.8 ps.
You should therefore read the setup figures below as about 10 ps
pessimistic and the top's hold as about 3 ps optimistic.

.. list-table:: Worst slack at 1.000 ns
   :header-rows: 1

   * - Level, mode
     - Setup, SS
     - Failing endpoints
     - Total negative slack
     - Setup, FF
     - Hold, FF
   * - Partition, func
     - -89.8 ps
     - 130
     - -2,973.5 ps
     - +2.3 ps
     - +8.9 ps
   * - Partition, shift
     - +1,831.6 ps
     - 0
     - 0
     - +1,897.3 ps
     - +8.9 ps
   * - Top, func
     - -84.4 ps
     - 481
     - -10,504.1 ps
     - +233.6 ps
     - +11.6 ps
   * - Top, shift
     - +28.8 ps
     - 0
     - 0
     - +525.4 ps
     - +11.6 ps
   * - Flat, func
     - -89.8 ps
     - 997
     - -22,135.6 ps
     - +218.7 ps
     - +11.6 ps
   * - Flat, shift
     - +28.8 ps
     - 0
     - 0
     - +525.4 ps
     - +11.6 ps

No hold check fails. Hold does not depend on the period and the hold
budgets are unchanged, so the worst hold paths are those of the 850 MHz
grade: the ingress port register (``ing_data[24]``, +8.9 ps) in the
partition, and the 64x28's write data (+11.6 ps, against its 50 ps hold)
at the top. The shift mode's worst setup path at the top is the
APB-to-core crossing, whose bound of one core period is 1,000 ps in both
modes (``u_apb_regs.request_address[9]`` to
``u_core_regs.response_data[21]``, +28.8 ps). The partitions' register
clock means lie -6.0 to +7.5 ps from the top's at the slow corner and -4.3
to +10.8 ps at the fast corner, within the 30 ps allowance.

A failing endpoint takes the first class that its worst path matches, in
the order of the table below. A path is through an SRAM when it starts at a
macro's output or ends at a macro's input. The scheduler, fence and credit
classes take paths that start or end at their ports or pins, the fence
class also those that end in the sequencer or start or end at the
partition's mask registers, and the credit class those that start or end in
a credit unit. The enqueue ready class takes paths that start or end in the
free list, or end at ``ing_ready``. The walker class takes paths that start
or end in ``u_purge``.

.. list-table:: Failing setup endpoints at SS in the functional mode, count, share and worst slack
   :header-rows: 1

   * - Class
     - Partition alone
     - Top alone
     - Flat
   * - Through an SRAM
     - 24, 18.5%, -57.2 ps
     - 0
     - 96, 9.6%, -57.2 ps
   * - Scheduler bus
     - 0
     - 0
     - 0
   * - Fence path
     - 0
     - 10, 2.1%, -84.4 ps
     - 10, 1.0%, -84.4 ps
   * - Credit merge
     - 0
     - 26, 5.4%, -69.2 ps
     - 26, 2.6%, -69.2 ps
   * - Enqueue ready and free count
     - 6, 4.6%, -89.8 ps
     - 1, 0.2%, -2.1 ps
     - 21, 2.1%, -89.8 ps
   * - Purge walker
     - 60, 46.2%, -53.9 ps
     - 0
     - 240, 24.1%, -53.9 ps
   * - Top's own registers
     - 0
     - 444, 92.3%, -71.3 ps
     - 444, 44.5%, -71.3 ps
   * - Other partition logic
     - 40, 30.8%, -72.6 ps
     - 0
     - 160, 16.0%, -72.6 ps
   * - All
     - 130
     - 481
     - 997

Flat timing gives the sum of the two levels alone, less the partition's
``rst_n`` to ``ing_ready`` budget path, which becomes a real path: each
partition has the same 129 failing endpoints, and the top the same 481. Two
of the flat endpoints cross the partition boundary, one in the credit
class and one in the enqueue ready class.

.. list-table:: Failing setup endpoints by unit, levels alone
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack
     - Total negative slack
   * - ``u_purge`` (walker)
     - 60
     - -53.9 ps
     - -1,146.8 ps
   * - ``u_table`` (VOQ table)
     - 40
     - -72.6 ps
     - -976.0 ps
   * - ``u_link_pg``, ``u_link_dq`` (link memories)
     - 23, 1
     - -56.8 ps, -57.2 ps
     - -568.3 ps
   * - ``u_free_list``
     - 5
     - -89.8 ps
     - -219.0 ps
   * - ``ing_ready`` port
     - 1
     - -63.4 ps
     - -63.4 ps
   * - ``u_purge_counters``
     - 435
     - -71.3 ps
     - -8,743.5 ps
   * - ``u_credit0`` to ``u_credit3``
     - 6, 5, 8, 7
     - -50.2 to -69.2 ps
     - -1,032.6 ps
   * - ``u_fence_sequencer``
     - 10
     - -84.4 ps
     - -439.7 ps
   * - ``u_event_log``
     - 9
     - -52.0 ps
     - -286.3 ps
   * - ``ing3_ready`` port
     - 1
     - -2.1 ps
     - -2.1 ps

The partition's rows come from the partition alone and the others from the
top alone. The worst paths below start at registers clocked about 240 ps
(partition) or 365 to 385 ps (top) after the clock's source at the slow
corner, and lose 8 to 36 ps to the derate on the clock paths between launch
and capture.

.. list-table:: Worst path of each failing class
   :header-rows: 1

   * - Class
     - Start, end
     - Slack
     - What the path does
   * - Enqueue ready and free count
     - ``u_enqueue.choice_valid`` to ``u_free_list.stored_words[7]``
     - -89.8 ps
     - The allocation's pop decides the free FIFO's read, which moves the
       count of stored words. 16 stages, six full adders in a ripple carry
       take 330 ps.
   * - Fence path
     - ``u_fence_sequencer.cycle_count[0]`` to ``holdoff_end[19]``
     - -84.4 ps
     - The hold-off end, the cycle count plus the hold-off, in 26 stages,
       13 of them full adders.
   * - Other partition logic
     - ``u_enqueue.write_valid`` to ``u_table.count[60][9]``
     - -72.6 ps
     - E2's count update of a VOQ with the same cycle's removals, 15
       stages.
   * - Top's own registers
     - ``u_purge_counters.hit_voq[8]`` to a pending count's bit 9
     - -71.3 ps
     - The event's VOQ decode and the 10-bit increment of 256 pending
       counts, 15 stages.
   * - Credit merge
     - ``u_credit3.arriving_tc1[0]`` to ``pending_tc1[14]``
     - -69.2 ps
     - The 16-bit accumulation of credits while ``ready`` is low, seven
       full adders in a ripple carry.
   * - Through an SRAM
     - ``u_purge.walk_valid`` to ``u_link_dq`` write enable
     - -57.2 ps
     - Under the count-1 rule, a walker step that empties a VOQ has the
       same cycle's enqueue write the head itself and drop its link write.
       12 stages.
   * - Purge walker
     - ``u_purge.walk_select[2]`` to ``u_purge.sweep[59]``
     - -53.9 ps
     - The round-robin pick of the next frozen, non-empty VOQ over 64
       candidates, 23 stages of wide AND and OR gates.
   * - Enqueue ready, at the ports
     - ``rst_n`` to ``ing_ready``, partition alone
     - -63.4 ps
     - The reset gate on the ready output: 93 ps of input buffer, AND gate
       and output buffer against the 70 ps that the budgets leave. Flat,
       from the top's reset synchronizer to ``ing3_ready``, it misses by
       9.9 ps.

Across the partition boundary, the flat run times the worst path of every
port and partition pin group. The scheduler bus passes by +317.6 ps or more
in both directions and ``link_up`` by +378.1 ps, and the masks into the
partitions by +175.4 ps or more. What fails or comes close runs along the
south strip between the west edge, where the credit merges stand, and
``u_port3``, the partition farthest from it.

.. list-table:: Flat paths across the boundary, worst first
   :header-rows: 1

   * - Group
     - Worst slack
     - Path
   * - ``u_port3`` credit events (``crd_deq_tc``, ``crd_deq_valid``,
       ``crd_pg_tc``)
     - -27.9, -10.5, -5.6 ps
     - ``u_port3/u_credit`` to ``u_credit3.arriving_tc0[6]``
   * - ``ing3_ready``
     - -9.9 ps
     - The top's reset synchronizer through ``u_port3``'s reset gate
   * - ``crd0_ready``
     - -1.5 ps
     - West edge input to ``u_credit0``'s pending credits
   * - ``ing3_data``, ``ing3_valid``
     - +12.7, +52.3 ps
     - West edge to ``u_port3``'s ingress register
   * - ``crd3_ready``, ``crd2_ready``
     - +22.1, +30.7 ps
     - West edge input to the pending credits
   * - ``ing2_ready``
     - +32.9 ps
     - Reset synchronizer through ``u_port2``'s reset gate
   * - ``u_port0`` ``fence_walked``
     - +36.7 ps
     - Walked report to the sequencer's freeze mask

The SRAMs' own timing does not improve, so the table below gives the worst
read path (from the macro's output) and write path (to its inputs) of each
macro in the partition alone and the top alone, passing or not, with the
period each needs as laid out. A read path spends 239.8 ps in the macro
(218 ps with the 10% derate) and a write path ends at the macro's 50 ps
setup.

.. list-table:: SRAM paths at SS, *estimate*
   :header-rows: 1

   * - Macro
     - Read slack, period needed
     - Write slack, period needed
     - Worst write path
   * - ``u_link_dq``
     - +116.9 ps, 883 ps
     - -57.2 ps, 1,057 ps
     - ``u_purge.walk_valid`` to ``wen_in``
   * - ``u_link_pg``
     - +123.5 ps, 877 ps
     - -56.8 ps, 1,057 ps
     - ``u_purge.walk_valid`` to ``wen_in``
   * - ``u_desc_hi``
     - +470.2 ps, 530 ps
     - +7.0 ps, 993 ps
     - ``u_dequeue.lookup_select[54]`` to ``ren_in``
   * - ``u_desc_lo``
     - +432.7 ps, 567 ps
     - +42.6 ps, 957 ps
     - ``u_dequeue.read_slot[0]`` to ``raddr_in[4]``
   * - ``u_free``
     - +560.6 ps, 439 ps
     - +296.7 ps, 703 ps
     - ``u_free_list.staging_count[1]`` to ``wdata_in[33]``
   * - ``u_event_log`` 64x28
     - +475.2 ps, 525 ps
     - +622.6 ps, 377 ps
     - ``u_event_log.ram_write_data[12]`` to ``wd_in[12]``
   * - ``u_purge_counters`` 256x64
     - +659.6 ps, 340 ps
     - +602.5 ps, 398 ps
     - ``u_purge_counters.ram_write_data[16]`` to ``wd_in[16]``

The SRAM paths that limit the grade are the inputs of the two link
memories, 24 endpoints in each partition. Their write enable comes from the
walker through the count-1 test (-57.2 and -56.8 ps, 847 ps of logic and
wire in 12 stages), the purge copy's read address from the walker's select
(-39.0 ps), and its write mask from the enqueue's select (-15.2 ps). The
macro's part of these paths is its 50 ps setup, so the whole miss must come
out of the logic. The descriptor memories' read enable and address from D1
pass by 7.0 and 42.6 ps and need 993 and 957 ps. On the output side the
link memories' reads into the VOQ table's head registers pass at 1.000 ns
by 117 and 124 ps. They need 883 and 877 ps as laid out, of which 240 ps is
the macro, so they bound the next grade near 1.13 GHz unless the head
update after the read is shortened. Every other SRAM path needs 703 ps or
less.

Plan of the grade
~~~~~~~~~~~~~~~~~

Every failing class of the 850 MHz layouts at 1.000 ns is logic that
synthesis and repair had mapped for 1.176 ns: ripple-carry adders (the free
count, the hold-off end, the credit accumulation, the pending counts) and
wide select and decode trees (the walker's round robin, the VOQ count
update, the count-1 test ahead of the link memories). None of them is a
wire that the floorplan makes long, and no SRAM's own delay is more than a
quarter of its path. The grade therefore keeps the floorplan, the RTL and
the flow, and changes what the period sets: synthesis and repair at
1.000 ns, the threshold voltages that repair may use, the partition's port
budgets, the M7 straps that the scaled power needs and the spares' pitch.
The table gives each decision, and the grade's layouts show its outcome
(run records ``lfu_port_1ghz_layout`` and ``lfu_top_1ghz_layout``).

.. list-table::
   :header-rows: 1

   * - Subject
     - Decision
     - Why
   * - Threshold voltage, partition
     - LVT, RVT and SLVT, as at 850 MHz. Synthesis and repair at
       1.000 ns choose the mix.
     - The first layout met with 2.25% SLVT cells and 5.54% LVT, and the
       final one has 2.49% and 5.40% (850 MHz: 0.52% and 1.53%), far under
       the 25% ceiling.
   * - Threshold voltage, top
     - SLVT joins LVT and RVT in the layout flow's libraries. Synthesis
       keeps RVT and LVT.
     - The top's failing classes need 70 to 85 ps. Repair with SLVT met
       them with 5.61% SLVT cells and 8.6% LVT on the first layout, and
       4.76% and 8.22% on the final one (850 MHz: none and 2.3%).
   * - Hold at FF with faster cells
     - LVT stays the first flavour, so the tree's, tie and hold buffers
       are as at 850 MHz. Hold repair runs at FF with the partition's own
       fast view, with the same 15 ps margin at both levels.
     - The hold budgets do not change with the period, and the hold
       repair sees each cell at FF. On the final layouts no SLVT cell
       stands on the shortest scan or APB paths. The shortest scan hops
       join two RVT flops with little or no cell between (+13.9 ps in the
       partition, +9.1 ps at the top), and the APB inputs pass by
       20.8 ps. SLVT cells reach hold paths in the partition's reset gate
       (+21.0 ps) and in the event log's write data flops ahead of the
       64x28's 50 ps hold (+11.5 ps).
   * - Sizing, restructuring and the RTL
     - No RTL change. Synthesis maps each unit again at 1.000 ns, and
       repair sizes after the tree and after global route.
     - At 1.000 ns synthesis built the hold-off add as a carry skip, and
       kept the free list's counts as ripple carries of full adders, which
       meet with faster cells (free count +130.2 ps, stored words
       +149.0 ps). The partition met at global route with +14.0 ps and
       the top with +94.7 ps in the flow's timing.
   * - The partition's reset budget
     - 260 ps in place of 300 ps.
     - ``rst_n`` reaches ``ing_ready`` through one gate, and 300 ps left
       that path 70 ps, 31 ps in the flow's timer, which it missed by
       26.8 ps at global route. 260 ps still covers the synchronizer's
       60 ps, ``S`` and the 30 ps.
   * - Floorplan
     - The same outline, pins, macro places, channels, north channel and
       south strip.
     - The failing paths along the strip (``u_port3``'s credit events to
       ``u_credit3``, -27.9 ps) met in flat timing after the top's
       synthesis and repair at 1.000 ns, so no unit or macro must move.
   * - Clock tree
     - The partition's tree keeps its 25 ps skew bound. The top keeps its
       balancing of each partition's registers to the top's register
       mean, aimed at 15 ps and bounded at 30 ps.
     - Skew and latency do not scale with the period. The partition's
       latency, about 200 ps at SS, is a fifth of the period, and its
       skew of 20 ps leaves the 35 ps uncertainty for jitter.
   * - Power grid
     - Over each partition the top's M7 straps stand about every 5.44 um
       in place of 10.88 um, 12 on VDD and 11 on VSS. The added VSS straps
       stand off the half pitch (11.536, 22.224, 32.848, 45.392 and
       55.056 um from the partition's west edge), clear of the base's M7
       pins at the die's edges, and the partition's sources follow them.
     - With the scaled macro powers and the workload at 1 GHz, the
       first partition read 0.499% on VDD and the first top 1.56% on VSS
       at ``u_port0``, over its 1.5%. The denser straps double the
       partition's sources and shorten the top's M7 path. On the final
       layouts the partition reads 0.288% on VDD and 0.386% on VSS, and
       the top 0.987% and 0.763% at the partitions, so the levels add to
       1.28% and 1.15%. The top's worst point is now the 64x28, at 1.463%
       and 1.474%, 0.026 points under the top's share.
   * - Spares
     - Both levels, pitched for the reach at their 1% register endpoint
       slack at 1.000 ns, as the section "Spare cells of the grade" derives.
     - The partition is laid out again, so its spares come with it.

The SRAMs' timing does not improve. On the 850 MHz layout the paths that
limited the grade were the inputs of the two link memories, whose write
enable, read address and write mask come from the walker and the enqueue
through the count-1 test, and the descriptor memories' read enable from
D1. Each ends at the macro's 50 ps setup, so the miss came out of the
logic. On the grade's final partition, timed by OpenSTA with sign-off's
parasitics, every SRAM path passes by 112.5 ps or more. The link memories'
write enables, now from D1's ``lookup_valid``, need 888 ps, and their reads
into the VOQ table's head registers 823 ps, of which 240 ps is the derated
macro. The next grade is bound first by logic: the credit merges'
accumulation at the top (``u_credit2.pending_tc1[14]``, +47.2 ps in
sign-off, 953 ps) and the VOQ count update in the partition (+62.2 ps,
938 ps), ahead of the link memories' write enables near 1.13 GHz.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels of the 1 GHz grade carry spare gates, so that a later change of
their logic can be made in the metal layers alone. The partition has its
own, and the top's clusters are pitched for 1.000 ns. They are built as the
850 MHz top's are. Each cluster has its own ``TIEHIx1`` and ``TIELOx1``,
every input is tied to one of them, every output is left unconnected, and
the gates, ties and tie nets are dont_touch. The spares are added after
detailed placement in free sites, so no placed cell moves. Their names
follow the top's (``spare_c04_FAx1_0``, ``spare_c04_tiehi``,
``spare_c04_high``), and the target check counts them apart.

``flow/lfu_port_1ghz/detail_place.tcl`` adds the partition's spares
(``flow/lfu_port_1ghz/spares.tcl``) before it writes the placement's DEF,
so ``3_5_place_dp.def`` and every later view hold them.
``flow/lfu_top_1ghz/spares.tcl`` adds the top's. Both take their reach from
``SPARE_REACH_UM`` in their level's ``config.mk`` and share the procedures
of ``flow/common/spare_cells.tcl`` with the 850 MHz top's
``flow/lfu_top/spares.tcl``, which plans for 35 um.

Reach at 1.000 ns
^^^^^^^^^^^^^^^^^

The sum of the section "Reach of a spare" holds at 1.000 ns as it stands:

.. code-block:: text

   1.05 (2 w(d) + 20) <= s - 10,   w(d) = 1.22 d + 0.0026 d^2 ps

The wire term and the gate's 20 ps are delays at the slow corner, which the
period does not change, and the 5% late derate and the 10 ps kept for
repair are the same at both grades. Only the slack ``s`` moves with the
period. Each level is pitched, as release 1.2's top was, for the reach at
the 1% register endpoint slack, from ``flow/common/endpoint_slack.tcl`` at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Slack basis
     - 1% register endpoint slack
     - Reach at it
     - Pitched for
   * - Partition
     - The grade's first partition layout, built without spares by
       ``make port-1ghz-final``, with its functional constraints and the
       flow's parasitics: 3,327 flops, the worst at 73.5 ps and half above
       298.0 ps
     - 99.1 ps
     - 25.2 um
     - 25 um
   * - Top
     - The grade's top with clusters pitched for 33 um, the reach at the
       1% slack of its first layout (123.0 ps), with its functional
       constraints and parasitics: 4,597 flops
     - 97.8 ps
     - 24.7 um
     - 24.5 um

The top's pitch took three layouts. The first, with release 1.2's
pitch of 35 um, read 123.0 ps at its 1%, and the second, pitched for
33 um, read 97.8 ps, since the top's endpoint slack moves by tens of ps
from one layout to the next. The third, pitched for 24.5 um, read 68.2 ps,
and the final layout, which differs from it in its M7 straps alone, reads
96.3 ps (24.2 um), so the pitch of 24.5 um stands. An aim taken before any
top of the grade, 70 ps from the partition's loss of 50.6 ps at its 1%
applied to release 1.2's top, would have pitched the clusters for 15 um
(51 clusters).

.. list-table:: Reach at each slack aim
   :header-rows: 1

   * - 1% slack
     - 60 ps
     - 70 ps
     - 80 ps
     - 90 ps
     - 99.1 ps
     - 120.4 ps
   * - Reach
     - 11.1 um
     - 14.8 um
     - 18.4 um
     - 22.0 um
     - 25.2 um
     - 32.6 um

Cluster layout at the grade's reach
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the grade's reach one line of clusters does not serve every area, so
the script lays out each area in one to four lines of clusters along its
long side, straight or staggered by half a pitch. Each layout starts at the
fewest clusters a line that meet the reach at their exact places and is
tried with up to three more. The clusters go to the free sites nearest
their places, and a cluster is added at the point farthest from any while
that point lies beyond the reach. The layout with the fewest clusters in
all is kept. The script fails if the free sites nearest to a point lie
beyond the reach.

A cluster stands as a block of one to four adjacent rows where such a block
lies within a quarter of the reach of its place. Detailed placement spreads
the partition's cells evenly, so that 54% of its row length is free but in
gaps of a few sites. A cluster there takes, cell by cell from the widest,
the free gap nearest to its place. On release 1.2's top placement the
strip's rows under ``u_port3`` have no free block of four rows within
23.6 um of some points, which cells placed one by one cover.

Spares of the partition
^^^^^^^^^^^^^^^^^^^^^^^

The partition's spares stand in the rows between the register files: the
column x 10.04 to 54.92 um over the whole height, with the rows between the
two west files (x 0.54 to 10.04 um, y 35.37 to 80.73 um) and below the east
column (x 54.92 to 64.42 um, y 0.54 to 13.77 um). The script finds them as
the core's row segments clear of the macros.

The mix follows the partition's own logic on the grade's first final
layout (``make port-spares``, ``flow/common/logic_mix.tcl``). It has 12,676
logic cells besides its flops, clock gates and ties, with 1,743 repair, 226
port, 220 clock tree and 71 scan enable buffers left out. Of them 92% are
RVT, and the spares are RVT of the smallest size that the flow may use, with
one ``INVx2``. Beside the top's kinds, the partition's cluster has a
``FAx1`` for its counters, an ``AND4x1`` for its VOQ decoding and an
``XNOR2x1`` for its compares.

.. list-table::
   :header-rows: 1

   * - Function
     - Share of the partition's logic
     - Cells of a cluster
     - Inputs tied
   * - AND-OR and OR-AND
     - 44.7% (5,670, of them 2,942 ``AO32``, 1,196 ``OA332`` and 883
       ``AO332``)
     - ``AO32x1`` x 2, ``AO332x1``, ``AO21x1``, ``OA211x2``, ``OA332x1``
     - high
   * - Inverter
     - 30.8% (3,908)
     - ``INVx1`` x 3, ``INVx2``
     - low
   * - AND
     - 13.3% (1,692, of them 713 ``AND2``, 418 ``AND4`` and 353 ``AND3``)
     - ``AND2x2`` x 2, ``AND3x1``, ``AND4x1``
     - low
   * - Full adder
     - 4.3% (541)
     - ``FAx1``
     - low
   * - OR
     - 3.5% (449)
     - ``OR2x2``, ``OR3x1``
     - high
   * - NAND and NOR
     - 2.2% (280)
     - ``NAND2x1``, ``NOR2x1``
     - low, high
   * - Exclusive OR
     - 0.6% (75, of them 39 ``XNOR2``)
     - ``XNOR2x1``
     - low
   * - AND-OR-invert
     - 0.5% (60)
     - none, an AND-OR with an inverter serves
     -
   * - Ties
     -
     - ``TIEHIx1``, ``TIELOx1``
     -

Each gate's inputs are tied to the level of the lower leakage at the slow
corner, as the kit's Liberty gives it (``FAx1`` 1,856 pW low against
3,841 pW high, ``AND4x1`` 1,048 against 4,298, ``XNOR2x1`` 1,929 against
2,835). A cluster of 20 gates ties 62 inputs, 40 high and 22 low, and leaks
22.5 nW, against 27.2 nW with every input low. It is 2.13 um2, and its
``TIEHIx1`` drives 19.5 fF of pin capacitance against its limit of
46.1 fF.

On a copy of the grade's first detailed placement, the hook placed 13
clusters: 12 in three lines at x 11.2, 32.5 and 53.8 um, 28.82 um apart,
and one added at 43.3, 29.4 um. Seven stand as blocks of one to four rows,
and six spread over 8 to 11 rows (2.2 to 3.0 um). The farthest point of
the rows is 24.98 um from its nearest cluster.

.. list-table::
   :header-rows: 1

   * - Cost
     - Value
   * - Cells
     - 286 (260 gates, 26 ties), 1.5% of the 19,568 cells of the grade's
       first final layout
   * - Area
     - 27.7 um2, 1.0% of that layout's 2,782 um2 of cells, and 0.38
       points of utilization on the 7,365 um2 core (56.85% without them),
       counted apart
   * - Leakage
     - 293 nW at the slow corner
   * - Routing tracks
     - Two tie nets a cluster, within the cluster's rows. The outputs are
       not routed.

The endpoint script compares every flop of the final layout with the
nearest of these clusters, with the flow's parasitics (``make
port-1ghz-spares``). The 1% lies at 114.0 ps (reach 30.4 um), above the
99.1 ps that set the pitch, and two of the 3,327 flops lie beyond their
reach, both counts of VOQ 5 (``u_table.count[5][9]``, 53.0 ps, reach
8.4 um, ``c05`` at 14.6 um, and ``count[5][8]``, 68.9 ps, reach 14.4 um,
``c01`` at 14.7 um). Sign-off's parasitics give ``count[5][9]`` 62.2 ps,
a reach of 11.9 um, so it stays beyond. A change there needs a spare next
to the flop, which no cluster offers, and is an all-layer change.

.. list-table:: Reach at each unit's worst register endpoint, final layout
   :header-rows: 1

   * - Unit
     - Worst slack
     - Reach
     - Nearest cluster to that endpoint
   * - VOQ table (``count[5][9]``)
     - 53.0 ps
     - 8.4 um
     - ``c05``, 14.6 um
   * - Purge walker (``walk_left[9]``)
     - 108.3 ps
     - 28.4 um
     - ``c06``, 11.8 um
   * - Dequeue (``read_chain``)
     - 114.0 ps
     - 30.4 um
     - ``c06``, 2.8 um
   * - The partition's own registers (``freeze_mask[29]``)
     - 117.8 ps
     - 31.7 um
     - ``c05``, 4.0 um
   * - Free list (``free_count[8]``)
     - 124.4 ps
     - 34.0 um
     - ``c04``, 12.1 um
   * - Enqueue (``port_data[21]``)
     - 127.2 ps
     - 34.9 um
     - ``c03``, 14.0 um
   * - Credit events
     - 565.0 ps
     - 156.3 um
     - ``c08``, 14.3 um

The clusters serve changes of decode, compare and constant logic, as the
top's do: the enqueue-ready threshold of the free list, the plane choice
and VOQ index of enqueue, the dequeue decision and the walker's conditions,
and a carry in a count with the full adder. The VOQ counts have the least
slack, so a change there must take its spare from the nearest cluster, and
two gates in series need their spares within about half the reach. A change
repeated for each of the 64 VOQs comes 64 gates at a time. With sign-off's
parasitics the per-VOQ flops have these worst slacks: the counts 62.2 ps
(reach 11.9 um), the heads 126.7 ps and the walker's sweep and select
125.3 ps (about 34 um), and the table's single, tail, empty and last-walk
bits 322.2 ps or more, which puts every cluster within their reach. A
cluster makes 13 two-input ANDs (the top's 11, the ``AND4x1``, and the
``FAx1``'s inverted carry with the fourth inverter), so the 13 clusters
serve a change of up to two gates on every VOQ in the logic of those bits.
A repeated change of the heads or the walker's select takes its gates from
the clusters within about 34 um of each VOQ's flops, and a change repeated
over the counts is an all-layer change. Spare flops are left out for the
reasons given for the top.

Spares of the top
^^^^^^^^^^^^^^^^^

The top has the 850 MHz top's cluster of 18 gates and two ties and its two
areas, the south strip and the east column, and is pitched for 24.5 um
(``SPARE_REACH_UM`` in ``flow/lfu_top_1ghz/config.mk``). On the final
layout the hook placed 21 clusters: 14 in one line along the strip,
20.98 um apart, and 7 in one line up the column, 16.93 um apart. The
farthest point of the strip's rows lies 23.52 um from its nearest cluster
and of the column's 24.43 um. Along the strip the pitch can be at most
2 (24.5 - 20.79 / 2) = 28.2 um on the middle row, and the clusters' moves
to free sites take the rest.

.. list-table::
   :header-rows: 1

   * - Cost
     - Value
   * - Cells
     - 420 (378 gates, 42 ties), counted apart from the top's 22,500 own
       cells
   * - Area
     - 38.3 um2, 1.1% of the top's cell area
   * - Leakage
     - 0.43 uW at the slow corner, 21 clusters of 20.5 nW

On the final layout ``make top-1ghz-spares`` compares every register
endpoint with its nearest cluster. Its 1% lies at 96.3 ps, and 3 of the
4,597 endpoints lie beyond the reach that their own slack allows, all in
the credit merges, whose worst endpoint (``u_credit2.pending_tc1[14]``,
38.4 ps) allows 2.9 um. A change there must use a cluster next to the
flop or be made in all layers. The clusters serve the changes named in the
section "Changes that the clusters serve", each within the shorter reach.

Revisions of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade has the same four top configurations as 850 MHz. The interface
ECO (``lfu_top_1ghz_eco``) runs release 1.2's ECO script unchanged on the
grade's final routed top, with the budgets of `Targets of the grade`_ for
the scheduler bus on the east edge: 549 ps in and 502 ps out. Its pins take
exactly the layers and places of ``lfu_top_eco``, so either grade fits the
chip floorplan that moves the scheduler east, and the target check holds
all 660 signal pins to ``lfu_top_eco``'s final layout. ``make eco-1ghz-final``
builds it, and ``make eco-1ghz-targets``, ``eco-1ghz-flat``,
``eco-1ghz-equiv`` and ``eco-1ghz-bus-paths`` check it.

The late change is laid out on the grade as on 850 MHz (see `Late
change`_). ``lfu_top_1ghz_fix`` is the grade's top flow on the patched
copies, with the grade's floorplan, settings and constraints (``make
fix-1ghz-final``, ``build/top_1ghz_fix_flow/``), and
``lfu_top_1ghz_eco_fix`` is the interface ECO's script on its routed layout
(``make eco-fix-1ghz-final``, ``build/top_1ghz_eco_fix/``).
``signoff/lfu_top_1ghz_fix.toml`` freezes ports, pins, pin order and outline
against ``lfu_top_1ghz``'s final DEF, and
``signoff/lfu_top_1ghz_eco_fix.toml`` freezes what the grade's interface
ECO freezes, against ``lfu_top_1ghz_fix``'s routed layout. Run
``grade_1ghz_eco_plan`` gives the plan of the grade's interface ECO and its
review.

Low-power revision
------------------

The low-power revision (``lfu_port_lp``, ``lfu_top_lp``) keeps the 850 MHz
base's function, cycles, register map (``ID`` included), outline, pins,
constraints and port budgets, so the chip takes it in place of the base. The
plan (run ``lfu_lp_plan``) ranks the recoverable power by cause and takes
one: the register file ports clocked in cycles whose enable is low.

RTL
~~~

Each memory wrapper of the partition is replaced by
``ram_2p_128x64_gated``. It clocks the macro's ``rclk`` through one
``clock_gate`` enabled by ``read_enable``, and ``wclk`` through another
enabled by ``write_enable``. Both gates take ``scan_en`` as their test
enable, so scan shift passes every edge as the base does. The macro acts at
an edge only when that port's enable is high and holds its output and
content otherwise. The removed edges are therefore exactly those at which it
did nothing. The files stand in ``rtl/lp/``, beside the frozen RTL, which
stays as released. ``rtl/lp/lfu_port.v`` is the frozen partition with its
five memory instances changed, and ``make check-lp-rtl`` holds it to that.
``make lp-gate-edges`` runs the bench on the low-power RTL and fails on any
gated memory clock edge whose port was not enabled. The top's RTL is the
base's.

No tool here proves the low-power RTL equivalent to the frozen RTL. The
combinational check holds the memories as boxes whose clock pins now have
other drivers. The argument above is the proof, and the evidence is the
bench, coverage and mutants on the low-power RTL and netlists, and each
netlist's equivalence to its own RTL.

Layout
~~~~~~

The partition is laid out again from its own synthesis, with the base's
floorplan, pins and strap plan and with spares by the 1 GHz partition's
plan. The tree builder takes each gate's clock input as a sink, and the tree
script stops the flow if a gated memory clock pin lies more than 12.5 ps
from the registers' mean. The pins stand 4.9 to 10.8 ps after it.

The tree's insertion came out 23 ps shorter than the base's, with 269
buffers against 323. The spares and the gates change both the placement and
the sinks, and which of them sets the difference was not isolated. The tree script therefore puts one buffer ahead of
the root (``BUFx4f_ASAP7_75t_R``) and brings the registers' mean to the
base's 250.9 ps. The base top's tree, balanced to the base's views, then
clocks the new partitions -3.3 to +13.1 ps from its own registers' mean in
flat timing.

The top keeps the base top's netlist, placement, tree and route. Only its
final stage (fill, final report and GDS merge) is run again, on the new
partition's views and GDS. Three layouts of its own on the new views missed
release 1.2's 30 edges or 853 buffers (run ``lfu_lp_release``). The top
therefore keeps the base's spares, free north rows and routes, and the
interface ECO can follow on it unchanged. Its late change,
``lfu_top_lp_fix``, keeps ``lfu_top_fix``'s layout in the same way (see
`Late change`_).

Figures
~~~~~~~

The partition's power at the workload is 21.656 mW against 42.598 mW, of
which 17.824 mW is macro power against 38.529 mW. The top's is 100.661 mW
against 184.418 mW. Setup at SS is +46.4 ps in the partition (base +51.7 ps)
and +100.8 ps at the top (+101.4 ps). Hold at FF is +13.9 ps and +8.8 ps
(+8.7 ps and +8.8 ps). Flat setup at SS across both levels is +66.6 ps
against +86.2 ps, and flat hold at FF is +11.6 ps, as on the base. The drop
falls to 0.21% in the partition and 1.26% at the top.

The workload is idle for most of its length. At the rated load (an enqueue
and a dequeue every cycle) a partition enables about 4.7 of its ten ports a
cycle, and the gates recover about 12 mW a partition rather than 20.9 mW.

One-class derivative
--------------------

The one-class derivative (``lfu_port_1tc``, ``lfu_top_1tc`` and its
interface ECO ``lfu_top_1tc_eco``) serves a switch that carries one traffic
class per egress port. It is the design at ``NUM_TC = 1``, the other end of
the parameter's range, with the base's signal ports, widths, clocks, port
budgets and cycles. The interface specification's One-class derivative
section gives what changes at the ports and registers.

Function
~~~~~~~~

A partition holds 32 VOQs, one per egress port, so the VOQ number is the
egress port itself. The ingress class bit and the class bit of a scheduler
request are ignored, every packet is class 0, and the class 1 credit field
stays zero. The purge walker, the freeze rules, the count-1 rule and the
free FIFO are those of the base with half the VOQs. A partition's purge
event carries ``{p, 0}`` on ``pcnt_voq``.

The top keeps 128 purge counters, ``c = {N[1:0], p[4:0]}``, in one
``fakeram7_128x64`` behind the wrapper ``ram_1p_128x64``. The flush works as
in the base (see Purge counters). The sweep now visits every counter in 128
read slots, or 256 cycles, and with APB reads taking at most one slot in 21
each counter is flushed at least every 256 / (1 - 2/42), or about 269
cycles, far below the 1,024 events that a pending count holds. The counters
are clock-gated in 16 groups of 8. A read of a counter index from 128 to 255
ends with ``apb_slverr`` and zero data, as a read outside the map does in
every build.

The derivative carries the late change in its RTL: ``HOLDOFF`` is
floored at 2,048 cycles, and ``ID`` reads 0x4C465512. Bits 7:4 of ``ID``
give the traffic classes (0 for two, 1 for one) and bits 3:0 the block's
revision.

RTL
~~~

The derivative's files stand in ``rtl/tc1/``, beside the frozen RTL and the
low-power RTL, which stay as released.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl/tc1/lfu_port.v``
     - The low-power partition with ``NUM_TC`` defaulting to 1
   * - ``rtl/tc1/purge_counters.v``
     - 128 counters, 16 clock-gated groups, 7-bit flush index
   * - ``rtl/tc1/ram_1p_128x64.v``
     - Wrapper of the ``fakeram7_128x64``
   * - ``rtl/tc1/core_regs.v``
     - The late change's register file, the derivative's ``ID``, and
       counter indexes 128 to 255 refused

The top's other files (``rtl/lfu_top.v`` included) and the partition's
units are the frozen ones. ``rtl/lfu_top.v`` instantiates ``lfu_port`` with
no parameter override, and the derivative's partition module keeps the name
``lfu_port``, so the top's RTL, the flows, the checks and the hand-off views
use it unchanged.

The class count is set as the partition's parameter default, in a copy of
the low-power partition, and not by a thin wrapper. A hardened block is
instantiated with no override, and sign-off reads a design's RTL without
parameters, so the value must be the module's own. A wrapper would need a
module name of its own, since it can't share ``lfu_port`` with the module it
wraps, and would add a level of hierarchy to every instance path that the
constraints, the layout scripts and the checks use. ``make check-lp-rtl``
holds the copy to the low-power file, which it may differ from only in its
opening comment and that default.

Sizes
~~~~~

The derivative's planned sizes are corrected from its first synthesis, as
the base's were. The figures of the final layouts come from the target
check (``make port-1tc-final-targets``, ``make top-1tc-final-targets``) on
the build of the kept layouts (run ``lfu_1tc_layout``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One class
     - Low-power revision, two classes
   * - Partition cells, planned
     - 11,000, corrected from an estimate of 14,000
     - 18,500
   * - Partition cells, synthesized
     - 9,471 (1,945 registers)
     - 16,055 (3,327 registers)
   * - Partition cells, placed
     - 10,564 and 176 spares, 1,616 um2
     - 18,440 and 286 spares, 2,797 um2
   * - Partition die and utilization
     - 54.216 by 102.06 um (5,533 um2), 56.64%
     - 64.962 by 116.37 um (7,560 um2), 57.43%
   * - Top's own cells, planned
     - 16,000, corrected from an estimate of 14,000
     - 22,600
   * - Top's own cells, synthesized
     - 14,244 (3,181 registers)
     - 20,152 (4,599 registers)
   * - Top's own cells, placed
     - 16,226 and 240 spares, 2,507 um2
     - 22,636 and 220 spares
   * - Top die
     - 272.16 by 136.08 um (37,036 um2)
     - 298.08 by 149.04 um (44,426 um2)
   * - Unit, placed
     - 58,482 cells
     - 96,396 cells

Both levels stand under the ceiling of 28,000 cells. One class halves the
VOQ table, whose head, tail, count and head length are flops, and halves
the top's pending purge counts, so both levels shrink by about 40%. No
logic is added to reach a size.

Floorplan
~~~~~~~~~

The outline is designed for the derivative (run ``lfu_1tc_plan`` gives the
arithmetic). The partition's core is sized by the 56% rule on its own cell
area with half a point in hand, (1,600 + 28 + 1,405) / 0.565 = 5,367 um2.
The east column's three register files (100.8 um) are taller than the
height that would make the top smallest, so they set the core's height at
374 rows (100.98 um), and its width is 984 sites (53.136 um). The macros
and pins stand as in the base. The register files' east column keeps M5 off
the first track past its pins, where a via's M4 enclosure would reach the
ends of the memories' M4 supply straps (``flow/lfu_port_1tc/macros.tcl``).

The top is the smallest 2:1 outline for four such partitions in one row:
the partition's 102.06 um with the north channel (8.64 um) and a south
strip of at least 24 um, rounded up to whole 2.16 um steps, gives a height
of 136.08 um and a width of 272.16 um. The channels are 1.848 um, the south
strip 25.38 um and the east column 47.45 um. The ``fakeram7_128x64`` stands
against the east edge level with the partitions' south edge, and the
``fakeram7_64x28`` in the strip at the west end of the east column.

.. list-table::
   :header-rows: 1

   * - Grid element
     - Derivative
     - Base
   * - M5 in the top's own areas
     - 10.8 um pitch
     - 5.4 um pitch
   * - M7 over a partition
     - the 1 GHz grade's dense plan, 10 VDD and 9 VSS straps inside the
       partition
     - 6 pairs
   * - M7 over the east column
     - 4 pairs from 8.268 um east of the partitions, the third 1.3 um inside
       the 128x64 and the fourth over it
     - 2 pairs from 4.0 um
   * - Core reset
     - synchronizer and its output inverter between the partitions' reset
       pins, which have a buffer of their own
     - placed by the placer
   * - Repair after global placement
     - each driver of a net under 20% of its slew or load limit first sized
       up one step where that alone clears the net
       (``flow/lfu_top_1tc/presize.tcl``)
     - the repair alone

The M5 pitch halves the via stacks that took M4 tracks in the base's strip,
and the east column's pairs keep clear of the memory's west edge, where
the memory's own M6 straps drop vias (70 cut spacing faults on the first
route).

Budgets
~~~~~~~

The partition's budgets come from its own top. The top's shares of the
routes were measured with extracted wires on the derivative's final layouts
(``flow/lfu_top_1tc/port_routes.tcl``), and ``R`` on the interface ECO's
global route. ``make tc1-port-routes`` holds the final top to the shares.

.. list-table::
   :header-rows: 1

   * - Route
     - Share taken
     - Partition budget
     - Final top
   * - West edge into a partition, ``S``
     - 300 ps
     - 860 ps in
     - 225.2 ps (``u_port3``)
   * - A partition's ready to the west edge
     - 160 ps
     - 660 ps out
     - 92.9 ps (``u_port3``)
   * - Reset to a partition, from the registers' mean
     - 270 ps
     - 300 ps
     - 178.9 ps (``u_port3``)
   * - ECO, ``u_port0``'s westmost response, ``R``
     - 215 ps
     - 890 ps in, 835 ps out
     - 170.0 ps after the ECO's detailed route

Each share adds 30 ps of clock skew between the levels to the top's own
budget. The partitions' reset pins hung at the leaves of the top's reset
tree on the first layouts (340 to 366 ps at ``u_port0``), and the reset
also forces ``ing_ready`` low through one gate, so a budget taken from them
left that path 71 ps and the partition missed setup there. The top now
drives the four reset pins from one buffer beside a synchronizer placed
between them (``flow/lfu_top_1tc/global_place.tcl``), and the reset gate's
path keeps 1,176 - 35 - 300 - 660 = 181 ps.

Power
~~~~~

The derivative's power at the workload, by class, from the whole sign-off
runs with ``--record`` (the pages ``doc/power/lfu_port_1tc.rst`` and
``doc/power/lfu_top_1tc.rst`` break it down by unit and cell kind), beside
the low-power revision's. Figures are in mW and rest on typical-only memory
views and the statement of work's macro powers, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - ``lfu_port_1tc``
     - ``lfu_port_lp``
     - ``lfu_top_1tc``
     - ``lfu_top_lp``
   * - Total (goal)
     - 20.601 (38.3)
     - 21.656 (38.3)
     - 94.907 (166.0)
     - 100.661 (166.0)
   * - Clock network
     - 0.816
     - 1.085
     - 1.170
     - 1.339
   * - Sequential
     - 1.323
     - 1.916
     - 1.822
     - 1.854
   * - Combinational
     - 0.602
     - 0.832
     - 0.655
     - 0.988
   * - Macro (a top's: its SRAMs and four partitions)
     - 17.860
     - 17.824
     - 91.260
     - 96.480
   * - Internal, switching, leakage
     - 3.933, 1.018, 0.650
     - 4.656, 1.349, 0.650
     - 7.003, 1.238, 0.261
     - 7.177, 1.596, 0.262

Half the VOQs take 0.6 mW of flops and 0.3 mW of the clock tree from each
partition. The register files' power is the same, since the gates clock
them in the cycles their ports work and the traffic is the workload's. The
128x64 takes about 1 mW less than the 256x64 at the top.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the derivative's three levels' views as it does the
other levels' (``tools/tc1_views.mk``): GDS, LEF, Liberty at each corner,
netlist, parasitics and constraints of both modes. The partition's timing
views hold its derates in their setup and hold checks from its first
layout, and its top's layout and sign-off read them. ``make
handoff-correlation-1tc`` times every port group of the three levels through
their models and flat in both modes (``doc/handoff_correlation_1tc.rst``):
no group held to the limit reads more than 4.4 ps above flat timing, against
5 ps.
