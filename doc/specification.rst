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
is built, clocked, placed, powered, budgeted and verified. It is written in
ASAP7 for 850 MHz at the slow corner.

Figures marked *estimate* rest on the plan or on a run that has not been
made yet. They are collected in the table of first estimates under
`Floorplan`_, and each derivation below names the row it uses, so you can
update a figure in one place.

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
     - 14,000 of its own
     - ``fakeram_256x64``, ``fakeram7_64x28``

The planned sizes count placed cells, with the 14,000 of the top before the
pending purge counts are added (see `Purge counters`_). Synthesis gives a
smaller count, since hold, clock and repair buffers come later. Compare the
synthesized count plus the expected buffers with the plan, and report both.
The inputs of the 128x64 macros alone need about 50 ps of hold each, which
costs about 15% of a partition.

The parameter ``NUM_TC`` sets the traffic classes per egress port, 1 or 2.
It is the parameter that moves the size most, because every VOQ holds its own
head, tail, count and head length in flops. The delivered value is 2, which
gives 64 VOQs per partition and 256 purge counters. With ``NUM_TC = 1`` the
class bit is ignored everywhere and half the VOQ state and counters are unused
but the port widths stay the same.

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
     - Head, tail, count, head length and frozen bit of each VOQ, in flops.
   * - ``port_dequeue``
     - Request register, table lookup, memory reads and response register.
   * - ``port_purge``
     - Purge walker over the frozen VOQs, one slot a cycle, and the walked
       report.
   * - ``port_free_list``
     - Free-slot FIFO with write staging and read prefetch, free count and
       ingress ready.
   * - ``port_credit``
     - Credit events of dequeue and purge toward the top's merge.

Memories
~~~~~~~~

Every memory is a ``fakeregfile_128x64`` behind the wrapper
``ram_2p_128x64``. The macro has one read port and one masked write port,
both clocked by ``clk``. The read is synchronous, so the data of an address
registered at edge ``t`` can be used in the cycle that follows ``t``.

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
       holds the next slot (bits 8:0) and the length of that next packet
       (bits 15:9).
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
     - 4 lanes of 16 bits, each a slot number in bits 8:0
     - Allocation
     - Slot returns

A link entry holds the length of the packet it points to, so an append is one
masked write at the old tail, and the length of a head packet is known without
reading its descriptor. The length of each head packet is kept in flops
beside the head. Lengths are in 64-byte units, 1 to 127.

The wrapper's model returns the old word when a word is read at the edge
where it is written. The design relies on such a read only for lanes that the
write does not touch, and takes a written lane from the write data.

Enqueue
~~~~~~~

Stages are counted from the port register, which is stage 0, in all three
pipelines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - ``ing_valid`` and ``ing_data`` are registered when ``ing_ready`` is
       high.
   * - E1
     - The plane is chosen from the registered live mask and the VOQ index is
       formed. A slot is taken from the free FIFO.
   * - E2
     - The VOQ's tail, count and, for an empty VOQ, head and head length are
       written in the table. The descriptor is written to ``u_desc_lo`` or
       ``u_desc_hi``, and the new slot and its length are appended at the old
       tail in ``u_link_dq`` and ``u_link_pg``.

The plane choice follows the interface specification. A packet whose
destination has no live plane goes to its hashed plane, whose VOQ is frozen,
and is purged there like any other packet. The table update at E2 becomes
visible to a dequeue whose request is registered in the same cycle, which
gives the interface specification's visibility of two cycles after
acceptance.

Dequeue
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - D0
     - ``sch_req_valid`` and ``sch_req_voq`` are registered. A request during
       a core reset is dropped.
   * - D1
     - The VOQ is looked up and the outcome decided. ``FENCED`` if its frozen
       bit is set or the walker is on it, ``EMPTY`` if its count is zero,
       otherwise the head is removed. For a removal, the count falls by one,
       the head slot is returned to the free FIFO, its credit event is raised,
       and the descriptor and the dequeue link entry of the head slot are
       read.
   * - D2
     - The read data arrive. The link entry gives the new head and head
       length, which are written in the table at the end of the cycle.
   * - D3
     - The response register takes the status and the descriptor lane of the
       head slot.

A response leaves exactly 3 cycles after its request is registered, against
the bound of 7. A second dequeue of the same VOQ in the next cycle is in D1
while the first is in D2, before the new head has reached the table. It takes
the new head and head length from the link memory's read data by a bypass,
so consecutive dequeues of one VOQ run at one a cycle.

Purge walker
~~~~~~~~~~~~

The walker takes one frozen, non-empty VOQ at a time in round-robin order.
When it takes a VOQ, it records the VOQ's count, and then frees exactly that
many packets, one a cycle, by following the purge copy of the links. Each
step returns the slot to the free FIFO, raises a purge credit event with the
packet's class and length, and posts one purge event with the VOQ number on
``pcnt_valid`` and ``pcnt_voq``. The walker writes the new head back to the
table as the dequeue does, with the same bypass for its next step, and moves
to the next such VOQ without a bubble.

A visit begins only while the VOQ's registered freeze bit from the top is
set. Packets appended after a visit began wait for a later visit. A steady
flow into a frozen VOQ therefore can't hold the walker, and once the top
unfreezes a link the walker finishes its current visit and takes no new one.

``fence_walked[p]`` rises when each VOQ of egress port ``p`` has had one
complete visit that began after the freeze, or was empty, and no enqueue to
it that was steered while ``p`` was live is still in flight. It falls when
the freeze is removed. Enqueues that reach the frozen VOQ because the
destination has no live plane do not hold the report, and the packets they
leave are dequeued normally after the unfreeze.

Free FIFO
~~~~~~~~~

The FIFO takes up to two returns a cycle (one from the dequeue and one from
the walker) and gives one slot a cycle to allocation. The memory is read and
written a whole word of four slots at a time.

Returns gather in a staging register and are written to ``u_free`` four at a
time. Allocation takes slots from a prefetch register of eight slots, which
is refilled four at a time from the memory. While the memory holds no
complete word, a full staging word goes straight into the prefetch register,
and allocation may take a slot from the staging register itself. A slot just
returned is therefore never out of reach behind the memory's read latency.

After a core reset the pool is handed out from a counter, slots 0 to 511,
until every slot has been used once. The FIFO memory therefore needs no
initialization pass, and its contents are used only after they have been
written.

``ing_ready`` is a register. In each cycle it folds the allocation and the
two returns of that cycle into the free count and compares the result, less
the slots promised to descriptors already accepted but not yet allocated,
with a threshold of 8. The threshold covers the two accepted descriptors in
E0 and E1 and the memory's read latency, so an accepted descriptor always
finds a slot. The outcome seen at the port is stated in the interface
specification.

The count-1 rule
~~~~~~~~~~~~~~~~

A VOQ's last packet is never followed through the link memory. When a dequeue
or a walker step removes the packet at count 1, the VOQ becomes empty, and
the removal's pending head write is dropped. An enqueue to that VOQ in the
same or the next cycle writes head, tail and head length itself, and no link
entry has to be read back. An enqueue's direct head write also overrides
every older head write still pending for that VOQ.

Freeze visibility
~~~~~~~~~~~~~~~~~

The freeze and live masks are registered at the partition's input. D1 sees
the registered freeze first, and the walker sees it one cycle later. A
removal that D1 decided before the freeze has therefore written its new head
before the walker reads the head.

D1 treats the VOQ that the walker is on as frozen. A VOQ's frozen bit clears
only when its registered freeze bit is clear, the walker is not on it and the
walker's last head write to it has landed. Dequeue and purge therefore never
work on one VOQ at the same time. Enqueue can meet either of them on one VOQ
in the same cycle, and the count-1 rule covers that meeting.

Hazards
~~~~~~~

The hazards below were found by working cases through the pipelines. Each is
handled by a rule above. The design review lists the tests that cover them.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Hazard
     - Case
     - Handling
   * - Stale link at the last packet (DR-1)
     - A dequeue takes a VOQ's only packet while an enqueue appends to it, and
       the head is taken from the old content of the link entry.
     - The count-1 rule.
   * - Head taken twice at a freeze (DR-2)
     - The walker reads a head that D1 removed in the cycle before the freeze,
       before its head write lands.
     - The walker sees the freeze one cycle after D1.
   * - Head taken twice at an unfreeze (DR-3)
     - D1 sees the VOQ unfrozen while the walker's last head write is still
       pending, and sends a packet the walker has freed.
     - D1 treats the walker's VOQ as frozen, and the frozen bit clears only
       after the walker's last head write.
   * - Returned slot out of reach (DR-5)
     - Near a full pool a returned word has just gone to the memory when the
       next accepted descriptor needs a slot.
     - Staging goes straight to prefetch while the memory holds no complete
       word, and the ready threshold covers the read latency.
   * - Walker held by steady traffic (DR-6)
     - A frozen VOQ gains a packet every cycle, so walking it to zero never
       ends.
     - A visit frees the count recorded when it began.
   * - Ready high in the first reset cycle (DR-7)
     - The reset reaches the ready register one cycle late, and a descriptor
       is handed over as the logic behind the port resets.
     - ``ing_ready`` is forced low by the asynchronously asserted reset.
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
     - A visit begins only while the registered freeze bit is set.
   * - Older head write wins (second review, case 3)
     - A dequeue at count 2 is followed by one at count 1 and an enqueue. The
       first dequeue's head write lands after the enqueue's direct write.
     - The enqueue's direct head write overrides every older pending head
       write of that VOQ.

These races were model-checked before the RTL was written (see
`Verification`_).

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
     - State and hold-off timer of each link, freeze and live masks, walked
       collection and events.
   * - ``credit_merge``
     - Merges each partition's dequeue and purge credits into its 16-bit
       return stream.
   * - ``purge_counters``
     - Per-VOQ counts of purged packets, pending in flops and flushed into
       the ``fakeram_256x64``.
   * - ``event_log``
     - Circular fence event log in the ``fakeram7_64x28``.
   * - ``apb_regs``
     - APB slave in the ``pclk`` domain, the crossing and the core-side
       register file.

Fence sequencer
~~~~~~~~~~~~~~~

Each link has a 2-bit state (up, fenced, down, hold-off) and a 20-bit hold-off
timer. The states and their visible effect are given in the interface
specification. ``link_up`` is registered at the pin, the sequencer's state
and masks are registers, and the partitions register the masks again at
their inputs.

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
     - ``fence_walked[p]`` is high from all four partitions.
   * - down
     - hold-off
     - The registered ``link_up[p]`` is high. The timer loads ``HOLDOFF``.
   * - hold-off
     - down
     - The registered ``link_up[p]`` is low.
   * - hold-off
     - up
     - The timer reaches zero.

Every transition is an event for the log. The fence bound follows from the
three registers in the path. A request registered in the same cycle as the
partition's freeze register is answered ``FENCED``, so the last response with
a descriptor of a dropped link leaves 4 cycles after ``link_up`` falls at the
pin, within the bound of 6.

``HOLDOFF`` has a minimum of 1,024 cycles. A full pool of 512 slots is purged
in under 600 cycles, and the pipeline adds a few, so 1,024 covers the walk
with a margin of about 400 cycles.

Credit merge
~~~~~~~~~~~~

Each partition raises at most two credit events a cycle, one from the dequeue
and one from the walker, each with a class and up to 127 units. The merge
adds them into one accumulator per class. A word leaves with up to 255 units
of each class, and the remainder stays in the accumulator. The word is held
in the output register, unchanged, until ``crdN_ready`` takes it. The two
events of one cycle add at most 254 units to a class, so a word can carry a
whole cycle's credits. An accumulator holds at most the credits of a whole
pool, 512 times 127 units, so 16 bits are enough.

Purge counters
~~~~~~~~~~~~~~

Counter ``c = {N[1:0], voq[5:0]}`` is a 64-bit word of the single-port
``fakeram_256x64``. The memory can take one read-modify-write every two
cycles, while the four partitions post up to four purge events a cycle. Each
counter therefore keeps a 10-bit pending count in flops, and a round-robin
flush adds the pending count into the memory word and subtracts the flushed
amount from the pending count, so events that arrive during the flush are
kept.

The pending count can't overflow. One counter belongs to one partition, which
posts at most one event a cycle, so a counter gains at most one count a cycle.
A flush of every counter takes 256 read-modify-writes, or 512 cycles. An APB
read takes one memory read, and the crossing completes at most one access in
about 5 ``pclk`` cycles (more than 40 core cycles), so APB reads stretch the
round by less than 1/20. Each counter is flushed at least every 540 cycles,
well within the 1,023 that 10 bits hold.

The memory's content is undefined at power-up, and a core reset can't clear
it. Each counter therefore has a written bit, cleared by the core reset. The
first flush after the reset writes the pending count instead of adding it,
and an unwritten counter reads as its pending count.

An APB read of ``PCOUNT_LO[c]`` returns the memory word plus the pending
count, and latches the high half of that sum for ``PCOUNT_HI``.

Event log
~~~~~~~~~

The sequencer's events are held as pending bits, one for each link and kind,
128 in all. The log writes one entry a cycle into the ``fakeram7_64x28``,
lowest link first and, for one link, in the order of the kind codes. A write
pointer of 6 bits and a wrapped bit form ``LOG_STATUS``. The time field is
taken from a free-running 21-bit cycle counter. With 128 pending bits and one
write a cycle, an entry is written within 129 cycles of its event.

APB crossing
~~~~~~~~~~~~

The APB slave runs on ``pclk``. It reaches the core registers, the counters
and the log through a four-phase request and acknowledge handshake with
two-flop synchronizers in both directions. The address, write data and
direction are held stable while the request is open.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Reset
     - Rule
   * - Request
     - ``pclk``
     - ``presetn``
     - Raised only while the synchronized acknowledge is low.
   * - Address, write data, direction
     - ``pclk``
     - None
     - Loaded only when a request is launched.
   * - Acknowledge
     - ``clk``
     - ``rst_n``
     - Follows the synchronized request once the access is done.
   * - Read data
     - ``clk``
     - None
     - Qualified by the acknowledge alone.
   * - Core in reset
     - ``pclk``
     - ``presetn``
     - The core reset synchronized into ``pclk``. Ends every access with
       ``apb_slverr``.

The address, write data and direction have no reset because an APB reset
alone can come while the core still sees an open request. Were they reset,
the core could take a zero address or data, or a read turned into a write,
and write a wrong value into a core register. The read data register has no
reset for the mirror reason, since a core reset during a read must not
complete it with zero data.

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

Each domain has its own active-low reset, ``rst_n`` and ``presetn``. Each is
synchronized in its own domain by ``reset_sync``, asserted at once and
released on the clock. Every other flop resets synchronously from the
synchronizer's output. ASAP7 has no scan flop with an asynchronous reset, so
this keeps every functional flop scannable.

The top's core synchronizer drives the reset pins of all four partitions, so
they leave reset in the same cycle. Each partition buffers the reset through
its own register tree. Every ready output (``ingN_ready`` and ``apb_ready``)
is forced low by its domain's asynchronously asserted reset, so it is low
before the first edge at which the logic behind it resets.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the unit
   * - Core
     - Every VOQ, the free pool and the free counter, the sequencer, credit
       accumulators, pending purge counts and written bits, the event log's
       pointers and the core side of the crossing return to their reset
       values. The APB side sees the core's reset through a synchronizer and
       answers with ``apb_slverr``. The memories keep their contents, which
       are unused until written again.
   * - APB
     - The APB slave and its request return to idle. The address, write data
       and direction registers keep their values. A request is launched again
       only once the synchronized acknowledge is low, so the core completes
       or drops the cut-short access on its own and writes nothing new.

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

Scan chains are built per clock domain. The partition has 4 chains on
``clk``. The top has 2 chains of its own on ``clk`` and 1 on ``pclk``, and
passes the 16 partition chains through, so it has ``scan_in[18:0]`` and
``scan_out[18:0]``. Chain ``4N + k`` is chain ``k`` of ``u_portN``, chains 16
and 17 are the top's ``clk`` chains and chain 18 is its ``pclk`` chain. No
chain ends on the first stage of a synchronizer, and the flops of the reset
synchronizers stay off the chains.

Clock gates use the kit's ``ICGx1`` behind the wrapper ``clock_gate``, with
its ``SE`` pin driven by ``scan_en``, so every gated flop shifts in scan mode.

Floorplan
---------

The floorplan follows the data flow. Ingress and credits enter from the west
edge, the scheduler bus leaves at the north edge, and link-up, APB, clock,
reset and scan come from the south edge. The four partitions stand in one
row, ``u_port0`` at the west end, all in the same orientation.

First estimates
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - Partition cells, placed
     - 24,000
     - Plan, *estimate*
   * - Partition cell area, ``A_port``
     - 3,300 um2
     - Plan, *estimate*
   * - Top cells, placed, with pending purge counts
     - 20,000
     - Plan (14,000 and 6,000), *estimate*
   * - Top cell area
     - 2,750 um2
     - Partition's area per cell, *estimate*
   * - Longest scheduler route in the ECO, ``R``
     - 120 ps
     - About 290 um of M4 and M6 with repeaters, *estimate*
   * - South strip route to ``u_port3``, ``S``
     - 120 ps
     - About 290 um with repeaters, *estimate*
   * - Chip M8 strap pitch per rail
     - 20 um
     - Assumed for the top's IR run, to be confirmed by the chip

Partition
~~~~~~~~~

The five macros take 5 x 8.36 x 33.6 um = 1,405 um2. At 56% utilization,
counted as cells and macros over the core, a partition needs
(3,300 + 1,405) / 0.56 = 8,400 um2.

Its aspect ratio comes from the top's 2:1 outline. With a partition ``w``
wide and ``h`` tall, the die is 4w + 56 um wide and h + 32 um tall (see the
top below), and twice as wide as tall when 2h + 64 = 4w + 56. With
w x h = 8,400 um2 this gives h = 127.6 um and w = 65.8 um, which are rounded
up to 128 um and 66 um (8,448 um2, or 55.7% utilization before the buffers
that placement adds).

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - East edge
     - ``u_desc_lo``, ``u_desc_hi`` and ``u_free``, from north to south, flush
       with the edge, R0 with their pins facing west. The stack is
       3 x 33.6 = 100.8 um of the 128 um.
   * - West edge
     - ``u_link_dq`` and ``u_link_pg``, from north to south, flush with the
       edge, MY with their pins facing east. The stack is 67.2 um.
   * - Middle
     - The VOQ table, 49.3 um wide between the macro columns, with the
       dequeue and response registers toward the north and allocation toward
       the south.
   * - North edge
     - Scheduler pins, in port order, under the top's pins for the port.
   * - South edge
     - Every other pin.

The descriptor memories stand toward the north, near the response register,
and the free FIFO toward the south, near allocation. The partition routes on
M1 to M6.

The south edge carries 198 signal pins (66 ingress, 18 credit, 96 fence, 7
purge and 11 clock, reset and scan), or one every 0.33 um, and the north edge
42. Both fit on one layer's tracks.

Top
~~~

The die is 320 by 160 um, or 51,200 um2 (*estimate*, from the partition
size).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Content
   * - West margin
     - 2 um
     - Pin access
   * - Partition row
     - 4 x 66 + 3 x 8 = 288 um by 128 um
     - ``u_port0`` to ``u_port3`` with channels of 8 um
   * - East channel
     - 8 um
     - Between ``u_port3`` and the east column
   * - East column
     - 20 um by 128 um
     - ``fakeram_256x64`` and the purge counter logic
   * - East margin
     - 2 um
     - Pin access
   * - North channel
     - 320 by 7 um
     - Scheduler bus, port buffers and, in the ECO, its repeaters
   * - South strip
     - 320 by 25 um
     - Most of the top's logic and the ``fakeram7_64x28``

The width is 2 + 288 + 8 + 20 + 2 = 320 um, and the height 7 + 128 + 25 =
160 um. The channels take the 8 um that the statement of work allows at
most.

The ``fakeram_256x64`` is 16.72 by 42 um and can't be turned, because its
pins and supply straps are on M4, which runs horizontally. It stands in the
east column at the height of the partition row, with the purge counter logic
above and below it.

The south strip holds the sequencer, credit merge, event log and APB logic,
takes the ingress and credit buses from the west edge and link-up, APB,
clock, reset and scan from the south edge. The ``fakeram7_64x28``
(14.63 by 6 um) fits in its height. The top's own logic of about 2,750 um2
(*estimate*) and its two macros of 790 um2 fill about a fifth of the top's
17,400 um2 outside the partitions, which leaves room for the buffers that the
long buses need.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Signals
     - Count
     - Length
   * - West
     - Ingress and credit return
     - 4 x (66 + 18) = 336
     - 160 um
   * - North
     - Scheduler bus
     - 4 x 42 = 168
     - 320 um
   * - South
     - Link-up, APB, clocks, resets and scan
     - 32 + 81 + 43 = 156
     - 320 um

Over a partition the top has only M7, which runs vertically. The scheduler
bus therefore crosses the north channel straight from each partition's north
pins to the top's pins above them, and the top adds nothing on it but port
buffers. In the ECO the bus runs east along the north channel. Its 168 wires
need 168 horizontal tracks, and 7 um of M4 and M6 give 145 + 109 = 254, so
the channel is two-thirds full and keeps free rows for the ECO's repeaters.

Power grid
----------

The partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps. The top adds M5 and M6 in its own regions and M7
straps across the whole die, joined to the partitions' M6 pins. The chip
feeds the unit from M8 straps that cross the top's M7 straps.

The M7 straps over each partition have the same pitch and offset relative to
the partition's origin, so one set of crossings serves all four placements. A
VDD and a VSS strap stand over each macro column. With the macro columns
57.64 um apart, pairs every 57.64 / 4 = 14.41 um put one pair over each column
and three between them (*estimate*, until the partition's width is fixed).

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
     - The crossings of its M7 straps with the chip's M8 straps, modeled at
       the pitch in the first estimates
     - Its cells, the partitions as loads at their M6 pins, 4 mW for the
       256x64 and 1 mW for the 64x28

Because the partition's sources are the real M7 crossings, its share includes
the current that flows along its M6 straps to them, which the top's run can't
see.

Timing budgets
--------------

The top's port budgets are those of the statement of work, and the
integration notes list them by edge. Each is the delay outside the unit.

Setup uncertainty is 35 ps and hold uncertainty 8 ps. Hold is checked at the
fast corner as well.

The partition is frozen in the ECO, so its scheduler ports are budgeted for
the ECO's east-edge route. A partition budget is the top's budget plus the
top's route to the partition plus 30 ps. The 30 ps is the allowance for clock
skew between the levels. The top's tree must clock each partition's registers
(the clock pin's latency plus the partition's insertion delay) within 30 ps of
the mean of the top's own registers at both corners.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input
     - Output
     - With the first estimates
   * - ``sch_*``
     - 645 + R + 30 ps
     - 590 + R + 30 ps
     - 795 ps, 740 ps
   * - ``ing_*`` and the other south ports
     - 530 + S + 30 ps
     - 470 + S + 30 ps
     - 680 ps, 620 ps

``R`` is the top's longest route from the east edge to ``u_port0``, and ``S``
the south strip's route from the west edge to ``u_port3``. The base meets the
scheduler budgets with room to spare, because its own budget is 175 ps looser
on input and 120 ps on output and its route only crosses the north channel.
In the ECO the route to ``u_port0`` must stay within ``R``, so the figure in
the first estimates is a limit for the ECO as well.

Every partition data port is registered at the pin, so the partition needs
little of the period inside. An output of 740 ps leaves
1,176 - 740 - 35 = 401 ps for clock-to-output and the wire to the pin.

Flat timing, with each partition's netlist and parasitics in the top, checks
the skew allowance and the budgets before the base is frozen, because the ECO
can't touch the clock tree. Timing through the SRAMs rests on their
typical-only views with a 10% derate, and is an *estimate*.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models came before the RTL, run by ``make model`` outside CI. The
message model has one partition, two links, two VOQs and three slots. It
checks that each slot has exactly one owner, that credits are returned
exactly once, that a VOQ keeps its order, that nothing is dequeued toward a
fenced link after the fence point, and that nothing deadlocks. The pipeline
model follows the partition cycle by cycle, with its table, the link memory's
read latency and the stated bypasses. Each counterexample became a testbench
run.

Testbench
~~~~~~~~~

The self-checking testbench runs the whole top against a reference model
written from the interface specification. The partition is tested where it
stands, as ``dut.u_port0``. Runs are selected with ``+test=NAME``. The
workload run measures the throughput and gives the activity for power.

.. list-table:: Figures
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
     - Every run on the synthesized and the final netlist
   * - Scan shift simulation
     - A pattern shifted through every chain of both levels
   * - Four-state simulation
     - No control output is unknown after reset
   * - Flat timing
     - Both levels together, with the 30 ps skew allowance and the budgets

ECO revision
------------

A chip floorplan revision moves the egress scheduler east of the unit. The
ECO revision moves every scheduler pin to the north end of the east edge, in
the same order, and the bus then runs east along the north channel. Its
budgets are input 645 ps and output 590 ps, and the latency is unchanged.

The partitions' databases, every other pin and the clock tree stay frozen.
No clock buffer or clock gate is added, moved or resized, no flop is added or
moved, and at most 1,500 top cells are added, resized or moved. The ECO is a
script on the base top's routed database. It is proved equivalent to the
frozen netlist, its disturbed cells are counted, and its clock tree is shown
identical to the base. Its sign-off configuration has the same limits with
its own port budgets and a table of what is frozen.
