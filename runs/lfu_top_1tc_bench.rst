One-class derivative: bench, coverage and mutants
=================================================

The one-class bench ``tb/tc1/lfu_tb.sv`` and its model ``tb/tc1/lfu_model.sv``
of commit 29ff905 ran on both levels of the derivative through

.. code-block:: text

   signoff run signoff/lfu_port_1tc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/bench_port
   signoff run signoff/lfu_top_1tc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/bench_top

The lock check found no lock folder beside this checkout and reported N/A.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passed
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``lfu_port_1tc``
     - 12 of 12
     - 300 of 300
     - 112 of 112
     - 30 of 30 (3 equivalent)
     - 20 of 20 (1 equivalent)
   * - ``lfu_top_1tc``
     - 12 of 12
     - 582 of 582
     - 231 of 233
     - 27 of 30 (1 equivalent)
     - 20 of 20

The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20 in
control logic. The top's design check failed on one item, the flow
configuration ``flow/lfu_top_1tc/config.mk`` that its design description
names and that does not exist yet. The partition's design check passed.

The workload printed the same figures on both levels:

.. code-block:: text

   [3347] workload: port 0 holds 505 packets, 64135 units
   [3862] workload: full pools purged in 514 cycles
   FIGURE enqueue_rate 1.000
   FIGURE dequeue_rate 1.000
   FIGURE purge_cycles 514
   FIGURE response_cycles 3
   FIGURE fence_cycles 4

The twelve runs of the top took 5.4 s of simulator wall time together, and
those of the partition 6.0 s, against the bench's budget of 40 s.

A survivor at the partition
---------------------------

The first run of the partition used the bench without the sweep of
``kept_sweep`` and with the watchdog of ``thaw`` at 40,000 cycles. That bench
was not committed. It caught 29 of 30 mutants, and this one survived:

.. code-block:: text

   survivor 21 (all): rtl/port_voq_table.v:94: 'walk_continue | frozen_vector[voq]' stuck at 1
   in 'walk_valid & walk_select[voq] & ~empty[voq] & (walk_continue | frozen_vector[voq])',
   in the logic of u_table.walk_take

The mutant acts on VOQ 20 alone. The walker's sweep holds the VOQs that were
candidates when its round began, and it steps through them once its current
visit ends. If a VOQ of the sweep has been unfrozen and still holds packets
when the walker reaches it, the walker itself takes nothing, but the mutated
table removes one packet from the count, and the VOQ's last packet is never
sent. No run reached that case. ``stale_sweep`` empties its VOQs by requests
and freezes them again before the walker arrives, and ``visit_across_thaw``
begins its visit before the unfreeze.

``thaw`` now also runs ``kept_sweep``. Links 1 to 30 end their hold-offs at
one edge while each walker is held, first by 100 packets of VOQ 31 and then
by a visit of 300 packets of VOQ 0. Two packets reach each of VOQs 1 to 30
while every destination is dead, so those VOQs join the sweep behind VOQ 0
and are up when the walker reaches them. Every one of those packets must
leave by a request. On the bench rebuilt with the first run's mutated design,
``thaw`` passed with no mutant on and failed with mutant 21:

.. code-block:: text

   ERROR cycle 21538: port 0 VOQ 20: EMPTY for a request at 21534, but descriptor 0002a4c9
   (accepted at 20997) came after the last visit and must be sent

The run of 29ff905 above caught all 30. ``thaw`` now ends at cycle 34,536,
so its watchdog was raised to 50,000.

Survivors at the top
--------------------

The top's three survivors are those of the base top and of the low-power top.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output shows it
   * - ``request_seen`` inverted where ``core_regs`` clears ``abandoned``
     - The specification's Testbench section shows that the idle cycle after
       such a read always sees the request low.
   * - ``walk_valid`` stuck at 1 in the table's ``walk_take`` (``u_port2``)
     - The same section shows that the valid bit is set exactly when the
       select register holds a VOQ.
   * - ``enable`` of ``u_port2.u_desc_hi``'s read clock gate stuck at 1
     - The memory ignores an edge while its read enable is low, so only
       power changes. ``make lp-gate-edges`` catches it on the low-power RTL,
       whose partition the derivative's repeats but for ``NUM_TC``. It has not
       been run on the derivative.

The two branches that no run reaches are ``large_tc1`` in
``rtl/credit_merge.v``, which needs more than 255 class 1 units and so can't
occur with one class, and the ``IDLE`` arm of the register file's ``BUSY``
phase after an abandoned read (``rtl/tc1/core_regs.v:128``), which the base
top leaves unreached as well.

Bad inputs
----------

The bench of 29ff905 ran with ``--only lock,design,bench`` on three changed
designs, each with a temporary configuration and design description in the
build folder that keep the twelve runs of the derivative.

.. list-table::
   :header-rows: 1

   * - Design
     - Output folder
     - Runs failed
   * - Top on the low-power RTL, two classes (the file list of
       ``designs/lfu_top_lp.json``)
     - ``build/bad_two_class_top``
     - 12 of 12
   * - Partition ``rtl/lp/lfu_port.v``, two classes, in the derivative's top
     - ``build/bad_two_class_port``
     - 12 of 12
   * - Derivative's top with the base's counter decode in
       ``rtl/tc1/core_regs.v`` (``in_pcount = request_address[9]``)
     - ``build/bad_decode_fault_top``
     - ``registers`` alone

With two classes every run failed and printed the bench's limit of 30
errors, and ``dead_destination`` also reached its watchdog. Over the twelve
runs of the top the errors were of these kinds:

.. code-block:: text

   113  port N VOQ p: EMPTY for a request at r, but descriptor ... is still queued
    92  port N class 1: ... credit units returned for 0 accepted
    65  port N: credit word ... offered with class 1 units
    51  port N VOQ p: descriptor ... sent, but descriptor ... is still queued
    32  port N class 0: credits of a dequeue not returned within 4 cycles
     4  HOLDOFF reads ... after a write of ...
     3  ID reads 4c465501 ...
     1  watchdog, test dead_destination did not finish

The two-class partition answers a request from the VOQ of its class bit
alone, so packets of the other class bit are missing or out of order, and it
returns the credits of class 1 packets in ``units_tc1``. The register file
of the low-power top keeps the base's identifier and floor. The partition
alone in the derivative's top gave the same kinds but for the identifier and
the floor, since its register file is the derivative's.

With the base's decode the counter addresses 0xC00 to 0xFFF are served as
counters 0 to 127 again. Every read there ended without ``apb_slverr``, and
the four that alias counters with purges returned their counts:

.. code-block:: text

   ERROR cycle 7860: read of c00, outside the map, ended with 00000000 and slverr 0
   ERROR cycle 8073: read of c08, outside the map, ended with 0000000a and slverr 0
   ERROR cycle 8506: read of d08, outside the map, ended with 00000011 and slverr 0
   ERROR cycle 8727: read of ef0, outside the map, ended with 00000005 and slverr 0
   ERROR cycle 9144: read of f08, outside the map, ended with 0000001f and slverr 0

Each check that the derivative's bench adds was seen to fail. The two-class
top failed the credit field check (``credit word ... offered with class 1
units``), and its workload found the full pools not purged and printed
``FIGURE purge_cycles 99999``, because the purged units came back in two
fields. The decode fault failed the reads outside the map. A copy of the
model that counted every request as class bit 0 failed ``pool`` with

.. code-block:: text

   model: class bit 0 and 1 on 6651 and 6570 descriptors, 12469 and 0 requests
   ERROR cycle 9296: the run did not drive the class bits of descriptors and requests both ways

What was not run
----------------

Gate-level simulation was not run, since the derivative has no netlist yet.
The bench can't show that a read outside the map leaves the latched high
half, because every high half is zero in a simulation of this length: a
read that latched a zero would pass. The check of late appends in
``dead_destination`` waits for every credit of the port, since all credits
are class 0, and stays exact only because the busy walker's visit ends
before its walker takes VOQ 24.
