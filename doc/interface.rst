Link fence unit interface
=========================

The link fence unit (LFU) serves four ingress ports of the switch. Each port
has its own partition, ``u_port0`` to ``u_port3``, which buffers that port's
packet descriptors in 64 virtual output queues (VOQs) and hands them to the
egress scheduler on request. The top watches the 32 link-up bits, fences the
VOQs of a link that drops, merges the credits that the partitions return,
counts purged packets and keeps a log of fence events. You reach its registers
over APB.

This page gives what you see at the block's ports and registers. Every number
that a testbench needs is stated here once.

Numbering
---------

The 32 egress ports are 8 destinations reached over 4 planes. Egress port
``p`` is ``{destination[2:0], plane[1:0]}``, and link-up bit ``p`` belongs to
egress port ``p``. A VOQ is an egress port and a traffic class,
``voq = {p[4:0], tc}``, so VOQ 11 is egress port 5, class 1.

The design parameter ``NUM_TC`` is the number of traffic classes per egress
port (1 or 2). The delivered value is 2. With ``NUM_TC = 1`` every packet is
taken as class 0, the class bit of a request is ignored, and the class 1
credit field stays zero. The port widths don't change with ``NUM_TC``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 850 MHz. Every port except the APB ports is synchronous
       to it.
   * - ``rst_n``
     - Core reset, active low, asynchronous assertion, held low for at
       least 100 ps. It is synchronized inside the block, so the core leaves
       reset at edge ``R``, the second
       rising edge of ``clk`` after ``rst_n`` rises. Edges ``R+k`` below
       count from it. ``ingN_ready`` is high from edge ``R+3``.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. Its period must be
       more than 5 ``clk`` periods.
   * - ``presetn``
     - APB reset, active low, asynchronous assertion, synchronized to
       ``pclk`` inside the block.
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - Scan shift. Hold ``scan_en`` low in functional mode.

Ingress descriptor streams
--------------------------

Each ingress port ``N`` (0 to 3) has a valid/ready stream. A descriptor is
transferred at a rising edge of ``clk`` where ``ingN_valid`` and
``ingN_ready`` are both high. ``ingN_ready`` doesn't depend on
``ingN_valid``, and a partition takes one descriptor every cycle. While
``ingN_ready`` is low, the source may change or withdraw ``ingN_valid`` and
``ingN_data``.

.. list-table:: Ingress word ``ingN_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``descriptor``
     - Returned unchanged by the dequeue.
   * - 38:32
     - ``length``
     - Packet length in 64-byte units, 1 to 127. It is returned as credit
       when the packet is dequeued or purged.
   * - 39
     - ``tc``
     - Traffic class.
   * - 42:40
     - ``destination``
     - Destination, 0 to 7.
   * - 50:43
     - ``flow_hash``
     - Flow hash for the plane choice.
   * - 63:51
     - reserved
     - Ignored.

Plane choice
~~~~~~~~~~~~

The hashed plane is ``h = hash[1:0] ^ hash[3:2] ^ hash[5:4] ^ hash[7:6]``.
The partition takes the first live plane of the packet's destination in the
order ``h``, ``h+1``, ``h+2``, ``h+3`` (modulo 4). If no plane of the
destination is live, the packet goes to plane ``h``, whose VOQ is frozen, and
is purged like any other packet there. The live mask is the one that the top
broadcasts, registered at the partition's input. A descriptor accepted at
edge ``t`` is steered by the mask that the partition registered at edge
``t``, so a descriptor accepted at edge ``f+1`` or earlier (see the fence
sequence) was steered while link ``p`` was still live.

Ready and the buffer pool
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has 512 buffer slots. A slot is taken when a descriptor is
accepted and freed when the packet is dequeued or purged. ``ingN_ready`` is
high while at least 8 slots are free beyond those already promised to
accepted descriptors, so it falls before the pool runs out and an accepted
descriptor always finds a slot. You may rely on ``ingN_ready`` being high
whenever 16 or more slots are free and no core reset is in progress, and on
it being low whenever fewer than 4 are free.

``ingN_ready`` is low while the core is in reset. It is forced low as soon as
``rst_n`` falls, before the next clock edge.

Scheduler request and response
-------------------------------

Each port ``N`` has a request and a response bus. There is no back-pressure.
A request is taken at every rising edge where ``schN_req_valid`` is high,
and every request gets exactly one response, in order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``schN_req_valid``
     - 1
     - A request this cycle.
   * - ``schN_req_voq``
     - 6
     - The VOQ, ``{p, tc}``.
   * - ``schN_rsp_valid``
     - 1
     - A response this cycle.
   * - ``schN_rsp_data``
     - 34
     - ``{status[1:0], descriptor[31:0]}``.

.. list-table:: Response status ``schN_rsp_data[33:32]``
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``DESC``
     - The VOQ's head packet was removed, and ``descriptor`` holds it.
   * - 1
     - ``EMPTY``
     - The VOQ held no visible packet. ``descriptor`` is zero.
   * - 2
     - ``FENCED``
     - The VOQ is frozen. Nothing was removed, and ``descriptor`` is zero.
   * - 3
     - unused
     - Never sent.

Latency
~~~~~~~

A request taken at edge ``r`` is answered with ``schN_rsp_valid`` high in
the cycle after edge ``r+3``, so the response is 3 cycles after the request.
The bound is 7 cycles.

A descriptor accepted at edge ``t`` is visible to a request taken at edge
``t+2`` or later. An earlier request sees the VOQ without it. Requests to the
same VOQ in consecutive cycles are served in order, each removing the next
packet.

Fenced requests
~~~~~~~~~~~~~~~

A request gets ``FENCED`` while its VOQ is frozen. If ``link_up[p]`` is
first registered low at edge ``f``, every request to a VOQ of ``p`` taken at
edge ``f+1`` or later gets ``FENCED`` (see the fence sequence), until the
link returns to up at edge ``u``. A request taken at edge ``u`` still gets
``FENCED``, because the walker's copy of the mask changes one cycle later.
A request taken at edge ``u+1`` or later gets ``FENCED`` only while a walker
visit of that VOQ that began by edge ``u+1`` still purges it, one cycle for
each packet of the visit. While that visit ends, the order between the
walker's last purges and the first ``DESC`` responses is free, but each
packet leaves exactly once, either by a ``DESC`` response or by a purge, and
the VOQ keeps its order.

The scheduler
~~~~~~~~~~~~~

The partition chooses the plane, and no port reports the choice. The
scheduler must therefore track arrivals per destination and traffic class,
not per plane. After a request returns ``EMPTY`` or ``FENCED``, it requests
the same destination and class on the other planes, until one returns
``DESC`` or all four have returned ``EMPTY`` or ``FENCED`` since the
arrival became visible.

Requests during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request taken while the core is in reset, at edge ``R`` or earlier, is
dropped and gets no response. One taken at edge ``R+1`` or later is
answered. A request taken in the last cycles before ``rst_n`` falls can lose
its response (see `Resets of one domain alone`_).

Credit-return streams
---------------------

Each port ``N`` returns the credits of its dequeued and purged packets on a
valid/ready stream. A word is transferred at a rising edge where
``crdN_valid`` and ``crdN_ready`` are both high. Once ``crdN_valid`` is high,
it stays high and ``crdN_data`` stays unchanged until the transfer. Credits
that arrive meanwhile are kept and sent in later words.

.. list-table:: Credit word ``crdN_data[15:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``units_tc0``
     - Credits of class 0, in 64-byte units.
   * - 15:8
     - ``units_tc1``
     - Credits of class 1, in 64-byte units.

A word carries at most 255 units of each class, and the rest waits for the
next word, so a packet's credits may be split between words. A packet's
credits (its ``length``) are returned exactly once, whether it was dequeued
or purged. While ``crdN_ready`` stays high, the credits of a packet taken
by a request at edge ``r`` are transferred by edge ``r+7``, and those of a
packet purged at edge ``m`` (see the fence sequence) by edge ``m+5``. The
sum over all words equals the sum of the lengths of the packets dequeued
and purged. Each port holds up to 65,535 units of each class while
``crdN_ready`` is low, so the sender upstream must never have more credits
than that outstanding per class.

Link-up bits
------------

``link_up[31:0]`` is synchronous to ``clk``. Bit ``p`` high means the egress
link of port ``p`` is up. After a core reset every link starts in the up
state. A link whose bit is low when the core leaves reset is fenced from
edge ``R+1``, so a request to it taken at ``R+1`` or later gets ``FENCED``.

Fence sequence
--------------

Each link has one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Frozen
     - Live
     - Left when
   * - up
     - no
     - yes
     - ``link_up[p]`` is seen low: fenced.
   * - fenced
     - yes
     - no
     - every partition reports a complete walk of both VOQs of ``p``: down.
   * - down
     - yes
     - no
     - ``link_up[p]`` is seen high: hold-off.
   * - hold-off
     - yes
     - no
     - ``link_up[p]`` is seen low: down. The hold-off time passes with the
       link up: up.

``link_up`` is registered at the block's pin (edge ``f``). The sequencer
moves to fenced at edge ``f+1`` and its freeze and live masks change there.
Each partition registers the masks at edge ``f+2``, and a request taken at
edge ``f+1`` or later gets ``FENCED``. The last response with a descriptor
of that link therefore leaves 4 cycles after ``link_up[p]`` falls at the
pin. The bound is 6 cycles.

A link stays fenced for at least 7 cycles, so that a walk report left
over from an earlier fence can't end a new one. A walk is complete for a
partition when every packet that it accepted for egress port ``p`` while
``p`` was live has been purged. Packets that reach the frozen VOQ later
because their destination has no live plane don't hold the walk. Such
packets, and any others left in the VOQ, are dequeued normally after the
unfreeze.

A link reaches down, and a packet queued when its link froze is purged,
within 64,004 cycles of edge ``f+1``. The bound holds while packets keep
entering frozen VOQs of destinations with no live plane. Without such
packets a full pool is purged in under 600 cycles.

The hold-off time is the register ``HOLDOFF``, in core cycles. Its minimum
is the floor of the revision (see `Revisions`_), 1,024 or 2,048 cycles.
Either covers the purge of a full pool with no such packets, and the
pipeline, so that a link can't return before its walk is over.

A down link whose ``link_up[p]`` is first registered high at edge ``a``
enters hold-off at edge ``a+1`` and returns to up at edge ``a+1+HOLDOFF``,
unless a low is registered before then. A link whose bit is high when it
reaches down at edge ``d`` enters hold-off at edge ``d+1`` and returns to up
at edge ``d+1+HOLDOFF``, on the same condition.

While a link is frozen the purge walker empties both of its VOQs one packet
a cycle in each partition. A packet is purged at the edge ``m`` where the
walker removes it from its VOQ. Each purged packet returns its credits and
posts one purge event to the purge counters.

APB slave
---------

The slave follows the APB protocol with wait states (``apb_ready``) and
error response (``apb_slverr``), 32-bit data and a 12-bit byte address.
Address bits 1:0 are ignored. ``apb_ready`` is low while ``presetn`` is low.

Every register lies in the core domain and is reached through a
request/acknowledge crossing, so an access takes several ``pclk`` cycles.
An access to an address not in the map, and a write to any register except
``HOLDOFF``, ends with ``apb_slverr`` and ``apb_rdata`` zero and changes
nothing. Accesses during a core reset are given under `Accesses around a
core reset`_.

Bits that a register's description does not name read as zero.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C465501 or 0x4C465502
     - Block identifier of the revision (see `Revisions`_). The one-class
       derivative reads 0x4C465512 (see `One-class derivative`_).
   * - 0x004
     - ``HOLDOFF``
     - RW
     - 4096
     - Bits 19:0, hold-off time in core cycles. A write below the floor
       sets the floor (see `HOLDOFF writes`_).
   * - 0x008
     - ``LINK_UP``
     - RO
     - pin
     - ``link_up`` as registered at the pin. The register samples the pin
       during reset too.
   * - 0x00C
     - ``LIVE``
     - RO
     - all ones
     - Live mask, bit ``p`` set in state up.
   * - 0x010
     - ``FROZEN``
     - RO
     - 0
     - Freeze mask, bit ``p`` set in fenced, down and hold-off.
   * - 0x014
     - ``DOWN``
     - RO
     - 0
     - Bit ``p`` set in state down.
   * - 0x018
     - ``HOLDING``
     - RO
     - 0
     - Bit ``p`` set in state hold-off.
   * - 0x01C
     - ``LOG_STATUS``
     - RO
     - 0
     - Bits 5:0, index of the next entry to be written. Bit 8, the log has
       wrapped.
   * - 0x100 + 4i
     - ``LOG[i]``
     - RO
     - undefined
     - Event log entry ``i``, 0 to 63.
   * - 0x800 + 8c
     - ``PCOUNT_LO[c]``
     - RO
     - 0
     - Low half of purge counter ``c``, 0 to 255 (0 to 127 in the one-class
       derivative). Reading it latches the high half.
   * - 0x804 + 8c
     - ``PCOUNT_HI[c]``
     - RO
     - 0
     - High half of purge counter ``c``, as latched by the last read of any
       ``PCOUNT_LO``.

Revisions
~~~~~~~~~

The block has two revisions, which differ only in the ``HOLDOFF`` floor and
in ``ID``. Both are delivered with the scheduler pins on the north edge and
on the east edge. Every other port and register behaves the same in both.
Bits 3:0 of ``ID`` count the block's revisions (1 for the base, 2 for the
changed revision), so a read of ``ID`` tells you which revision you have.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Changed revision
   * - ``ID``
     - 0x4C465501
     - 0x4C465502
   * - ``HOLDOFF`` floor
     - 1,024
     - 2,048
   * - ``HOLDOFF`` after a write below the floor
     - 1,024
     - 2,048
   * - ``HOLDOFF`` after a core reset
     - 4,096
     - 4,096

HOLDOFF writes
~~~~~~~~~~~~~~

A write of ``HOLDOFF`` takes bits 19:0 of ``apb_wdata`` and ignores bits
31:20. If bits 19:0 are below the floor of the revision, the register is set
to the floor, and otherwise to bits 19:0. A read returns the register in bits
19:0, with bits 31:20 zero. The largest value is therefore 1,048,575
(0xFFFFF), and a write of 0x00100000 sets the floor, because its bits 19:0
are zero.

.. list-table:: ``HOLDOFF`` after a write
   :header-rows: 1

   * - Written
     - Base
     - Changed revision
   * - 0
     - 1,024
     - 2,048
   * - 1,023
     - 1,024
     - 2,048
   * - 1,024
     - 1,024
     - 2,048
   * - 2,047
     - 2,047
     - 2,048
   * - 2,048
     - 2,048
     - 2,048
   * - 2,049
     - 2,049
     - 2,049
   * - 1,048,575 (0xFFFFF)
     - 1,048,575
     - 1,048,575
   * - 0x00100000
     - 1,024
     - 2,048

Event log
~~~~~~~~~

Every change of a link's state is an event. Events of one cycle (up to 32
links at once) are held as pending bits per link and kind and written into
the log one per cycle, lowest link first and, for one link, in the order of
the kind codes. The log is circular, 64 entries deep, and an entry overwrites
the oldest once the log has wrapped. An entry is written within 129 cycles
of its event, plus one cycle for each APB read of the log in that time,
while no link has two events of the same kind within 128 cycles. A link
that toggles faster can hold back the events of higher links.

.. list-table:: Log entry ``LOG[i][27:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``link``
     - Egress port ``p``.
   * - 6:5
     - ``kind``
     - 0 fenced, 1 down, 2 hold-off, 3 up.
   * - 27:7
     - ``time``
     - A free-running 21-bit core cycle counter. The entry of a change at
       edge ``k`` is chosen at edge ``k+1`` at the earliest. Its time ``T``
       is the counter at that edge, which reads ``T`` at edge ``R+1+T``
       (modulo 2^21).

If one link changes state twice before the first event is written, the
second event of the same kind is merged with the first.

Purge counters
~~~~~~~~~~~~~~

Counter ``c = {N[1:0], voq[5:0]}`` counts the packets purged from VOQ ``voq``
of port ``N``. It is 64 bits wide, cleared by a core reset and never
wraps in practice. A read of ``PCOUNT_LO`` includes every purge made at or
before the ``pclk`` edge that samples its setup phase. The low and high
halves of one counter are read as a pair: read ``PCOUNT_LO[c]`` first.

Accesses around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access is open from the ``pclk`` edge that samples its setup phase.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Setup phase sampled while ``rst_n`` is low
     - Ends with ``apb_slverr`` and ``apb_rdata`` zero, and changes
       nothing: 2 ``pclk`` cycles later once ``rst_n`` has been low for a
       ``pclk`` period and ``presetn`` high for two rising edges of
       ``pclk``, and within 4 cycles otherwise.
   * - Setup phase sampled at the first or second rising edge of ``pclk``
       after ``rst_n`` rises
     - Served normally, or ends with ``apb_slverr`` and ``apb_rdata`` zero
       and changes nothing.
   * - Setup phase sampled at the third rising edge of ``pclk`` after
       ``rst_n`` rises, or later
     - Served normally.
   * - Open when ``rst_n`` falls
     - Completes normally within 2 ``pclk`` cycles of the fall, or ends
       with ``apb_slverr`` and ``apb_rdata`` zero within 4 ``pclk`` cycles
       of the fall and has no effect after the reset.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core (``rst_n``)
     - Every VOQ is emptied, every slot is free, every link is up with
       nothing frozen, the event log is emptied, purge counters read zero
       and ``HOLDOFF`` returns to 4096. ``ingN_ready`` is low at once.
       Credits and responses not yet given are lost. A response or a
       credit word can still appear at the first two rising edges of
       ``clk`` after ``rst_n`` falls, and none after that. APB accesses
       end as given under `Accesses around a core reset`_.
   * - APB (``presetn``)
     - The APB slave returns to idle, and an open access is abandoned.
       Core state is untouched. A write that the reset cuts short either
       takes effect with its own address and data or not at all. The
       first access after the reset is served normally, even one whose
       setup phase is sampled at the first rising edge of ``pclk`` after
       ``presetn`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Enqueue and dequeue on one VOQ in one cycle
     - Both take effect. A dequeue of an empty VOQ returns ``EMPTY`` even if
       an enqueue to it is accepted in the same cycle.
   * - Enqueue into a VOQ that a dequeue or the walker empties in the same
       or the next cycle
     - The enqueued packet becomes the head and is not lost or duplicated.
   * - Dequeue and purge on one VOQ
     - Never at once: a frozen VOQ answers ``FENCED``.
   * - Dequeue and purge returns to the free pool in one cycle
     - Both are taken.
   * - Four purge events in one cycle (one per partition)
     - All are counted.
   * - APB read of a counter while purges of it are counted
     - The read includes the purges given under `Purge counters`_, and no
       purge is lost.
   * - Several links change state in one cycle
     - All events are logged, one per cycle, in the stated order.
   * - APB write of ``HOLDOFF`` during a hold-off
     - A running hold-off keeps the time it started with. A hold-off that
       starts before the write completes takes the old value or the new
       one, and one that starts later takes the new one.

One-class derivative
--------------------

The one-class derivative (``lfu_top_1tc``, with four placements of
``lfu_port_1tc``) is built with ``NUM_TC = 1`` for a switch that carries one
traffic class on each egress port. Its ports, widths, clocks, resets, budgets
and cycles are those of the base, and the rest of this page holds for it,
but for the items below. Its interface ECO (``lfu_top_1tc_eco``) moves the
scheduler pins to the east edge as the base's does.

.. list-table::
   :header-rows: 1

   * - Item
     - Two classes
     - One class
   * - VOQs per partition
     - 64, ``voq = {p[4:0], tc}``
     - 32, ``voq = p[4:0]``
   * - ``ingN_data[39]`` (``tc``)
     - Selects the VOQ's class
     - Ignored, and every packet is class 0
   * - ``schN_req_voq[0]``
     - Selects the VOQ's class
     - Ignored, so requests ``{p, 0}`` and ``{p, 1}`` both dequeue from VOQ
       ``p``
   * - ``units_tc1`` of ``crdN_data``
     - Credits of class 1
     - Always zero, and every credit comes in ``units_tc0``
   * - Purge counters
     - 256, ``c = {N[1:0], p[4:0], tc}``
     - 128, ``c = {N[1:0], p[4:0]}``
   * - ``PCOUNT_LO[c]``, ``PCOUNT_HI[c]``
     - 0x800 + 8c and 0x804 + 8c, ``c`` from 0 to 255
     - The same addresses, ``c`` from 0 to 127
   * - ``ID``
     - 0x4C465501, or 0x4C465502 after the late change
     - 0x4C465512
   * - ``HOLDOFF`` floor
     - 1,024, or 2,048 after the late change
     - 2,048
   * - Cycles from edge ``f+1`` within which a link reaches down
     - 64,004
     - 31,748

``fence_walked`` and the fence sequence work per egress port as in the base,
with one VOQ to walk for each port in place of two.

Counters outside the map
~~~~~~~~~~~~~~~~~~~~~~~~

Addresses 0xC00 to 0xFFF, which hold ``PCOUNT_LO[c]`` and ``PCOUNT_HI[c]``
for ``c`` from 128 to 255 in the base, are not in the derivative's map. A
read there ends with ``apb_slverr`` and ``apb_rdata`` zero, like any address
outside the map, and leaves the latched high half unchanged, so a following
read of ``PCOUNT_HI`` still returns the half latched by the last read of a
``PCOUNT_LO`` inside the map.

Telling one class from two
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 7:4 of ``ID`` give the build's traffic classes: 0 for two classes and 1
for one class. Bits 3:0 count the block's revisions, as in the two-class
build, and the derivative carries the late change in its RTL, so its ``ID``
is 0x4C465512.
Software reads ``ID`` once after reset and indexes the purge counters by
``{N, p, tc}`` or by ``{N, p}`` accordingly.
