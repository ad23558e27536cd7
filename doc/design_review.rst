Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and worked only from the statement of work and the plan. They worked
concrete cases through it and reported only the faults they could show, each
with its failing case. The plan was fixed for every finding, and no target
was relaxed. Findings are recorded by case alone, and no people or meetings
are named.

You will find each fix described in the specification and, where a port or
register shows it, in the interface specification. The last column names the
testbench run (``+test=NAME``) or the model that checks it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A dequeue takes a VOQ's only packet while an enqueue appends to it.
       The new head is read from the old content of the link entry, so a
       stale slot is sent and the appended packet is lost.
     - Serious
     - A removal at count 1 empties the VOQ and drops its head write. An
       enqueue in the same or the next cycle writes head, tail and head
       length itself.
     - ``races``, and the pipeline model's rule ``COUNT1_EMPTY``
   * - DR-2
     - In the cycle after a freeze the walker reads a head that D1 removed
       one cycle earlier, before its new head is written. The packet is sent
       and purged, and its slot is freed twice.
     - Serious
     - The walker sees a freeze one cycle after D1.
     - ``races``, and the pipeline model's rule ``WALKER_LATE``
   * - DR-3
     - An unfreeze lands while the walker's last head write is pending. D1
       sends the packet the walker has just freed, and the next packet is
       lost.
     - Serious
     - D1 treats the walker's VOQ as frozen, and a frozen bit clears only
       after the walker has left the VOQ and its head write has landed.
     - ``all_links``, ``dead_destination``, the pipeline model's rule
       ``FROZEN_HOLD`` and the message model's rule
       ``WALKER_HOLDS_FREEZE``
   * - DR-4
     - One link drop with full VOQs in four partitions gives four purge
       events a cycle, against one read-modify-write every two cycles in the
       counter memory.
     - Serious
     - A 10-bit pending count per counter in flops, flushed round robin. The
       specification shows it can't overflow.
     - ``workload`` and ``races``
   * - DR-5
     - Near a full pool with an empty FIFO memory, a word of four returned
       slots has just been written when the next accepted descriptor needs a
       slot. Its read data come a cycle late and a used slot is allocated.
     - Serious
     - A full staging word goes straight to an eight-slot prefetch register
       while the memory holds no complete word. The ready threshold covers
       the read latency.
     - ``pool``
   * - DR-6
     - All planes of a destination are down and one flow keeps sending to
       it. Walking its VOQ to zero never ends, and other frozen VOQs are
       never purged.
     - Serious
     - A visit frees the count recorded when it began, and the walker moves
       on round robin.
     - ``dead_destination``, and the message model's rule
       ``WALK_RECORDS_COUNT``
   * - DR-7
     - The reset reaches the ready register a cycle late, so a descriptor is
       handed over as the logic behind the port resets.
     - Serious
     - Every ready output is forced low by its domain's asynchronous reset,
       and the partitions take the top's synchronizer output directly.
     - ``core_reset``
   * - DR-8
     - The partition's budgets left no room for clock skew between the
       levels. At 85 ps of skew the responses miss the ECO's 590 ps, and the
       ECO may not touch the clock tree.
     - Serious
     - 30 ps of skew between the levels in every partition budget, held by
       the top's tree at both corners.
     - Flat timing (not built yet)
   * - DR-9
     - The partition's IR run fed its M6 straps along their whole length. A
       3 mW macro 10 um from the nearest M7 strap drops about 1.4% along M6,
       unseen by either run.
     - Serious
     - M7 straps over the partitions at a fixed pitch and offset, with a
       pair over each macro column, and the partition's sources at those
       crossings.
     - The partition's sign-off drop run, with its sources at the M7
       crossings (0.42% on the routed partition)
   * - DR-10
     - Several links change state in one cycle against one log write port,
       and events are lost.
     - Minor
     - Pending bits per link and kind, one write a cycle.
     - ``all_links`` and ``registers``
   * - DR-11
     - A carry lands between the two APB reads of a 64-bit counter, and the
       halves are torn.
     - Minor
     - Reading the low half latches the high half.
     - ``registers``
   * - DR-12
     - A core reset during an APB read completes it with zero data and no
       error. An APB reset alone during a long core access leaves the
       handshake out of step.
     - Minor
     - The read data register has no reset, core registers answer with an
       error while the core is in reset, and a new request waits for the
       synchronized acknowledge to be low.
     - ``core_reset`` and ``apb_reset``
   * - DR-13
     - A packet steered before the freeze is appended after the walk, and
       the link is declared down with it still queued.
     - Minor
     - The walked report waits for enqueues in flight, and the hold-off has
       a minimum of 1,024 cycles.
     - ``dead_destination`` (late appends at a drop), ``flaps`` and
       ``all_links``, with the reference model's check at each down state,
       and the message model's rules ``WALK_WAITS_ENQUEUE`` and
       ``WALK_AFTER_APPENDS``
   * - DR-14
     - A registered ``scan_en`` would lag the tester by one cycle.
     - Minor
     - Clock, reset and scan ports are exempt from registering at the pin.
     - Scan shift simulation
   * - DR-15
     - The plan counts placed cells and the first count is from synthesis.
       Hold buffers on the SRAM inputs alone are about 15% of a partition.
     - Minor
     - Both counts are reported, and the synthesized count plus the expected
       buffers is compared with the plan.
     - The sizes table of the specification, from the synthesis,
       placement and sign-off runs

The fence bound, the credit word width, the free FIFO's capacity, the dequeue
bypass and walker loops, the 2:1 outline and pin counts, the macro stacks and
orientation, the response latency and the ECO's cell count were checked
without a fault.

Second review
-------------

The fixed plan was read again for faults of its own. These cases were found
by reading alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - No plane of a destination is live and traffic keeps arriving. An
       enqueue to the frozen VOQ is always in flight, so ``fence_walked``
       never rises and the link never reaches down.
     - Serious
     - The walked report waits only for enqueues steered while the plane was
       live.
     - ``dead_destination``
   * - 2
     - After the link recovers, the walker takes the VOQ again because its
       frozen bit is still set for the current visit. The VOQ stays frozen
       and good packets are purged.
     - Serious
     - A visit begins only while the VOQ's registered freeze bit is set.
     - ``dead_destination``, and the pipeline model's rule
       ``WALK_ON_MASK``
   * - 3
     - A dequeue at count 2 is followed by one at count 1 and an enqueue
       that writes the head directly. The first dequeue's head write lands
       later and overwrites it.
     - Serious
     - An enqueue's direct head write overrides every older pending head
       write of that VOQ.
     - ``races``, and the pipeline model's rule ``DIRECT_WINS``
   * - 4
     - The partition chooses the plane and no port reports it, so the
       scheduler can't know which VOQ received a steered packet.
     - Serious
     - The scheduler tracks arrivals per destination and class, and tries
       the other planes after ``EMPTY`` or ``FENCED``, as the interface
       specification states.
     - None in the unit. It is the scheduler's duty, stated in the
       interface specification and the integration notes.
   * - 5
     - The purge counter memory is never initialized, so a counter reads
       garbage after power-up.
     - Serious
     - The first flush after a core reset writes instead of adding, and an
       unwritten word reads as its pending count.
     - ``core_reset``, ``registers``, and gate-level simulation, which
       starts from random memory contents
   * - 6
     - An APB reset alone resets the crossing's address and data while the
       core still sees the request, and a wrong value is written into a core
       register.
     - Serious
     - The crossing's address, write data and direction registers have no
       reset and load only when a request is launched.
     - ``apb_reset``

Found by the protocol models
----------------------------

The models of the fixed plan found three more faults of the plan. Their
traces are in the models' notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7
     - A VOQ is frozen and empty when a packet arrives, and the unfreeze
       clears its frozen bit. In the next cycle D1 takes the packet while
       the walker, whose copy of the mask lags, begins a visit and takes it
       too.
     - Serious
     - D1 stays fenced while the walker's copy of the freeze bit is set and
       for one cycle after each walker step, and a visit begins on the
       walker's copy.
     - ``dead_destination``, and the pipeline model's rule
       ``FENCE_BY_WALKER``
   * - 8
     - The walker takes the VOQ it has just left again, in the cycle its
       last head write is due, and reads the old head. That packet is freed
       and credited twice.
     - Serious
     - A step on the VOQ of the previous step takes its head from the
       walker's own link read, as the dequeue bypass does.
     - ``dead_destination``, and the pipeline model's rule
       ``WALK_RETAKE_BYPASS``
   * - 9
     - A packet steered to a link while it was live is appended after the
       freeze, while a visit of smaller count is under way. The visit ends,
       nothing is in flight, and the link goes down with the packet queued.
     - Serious
     - The walked report counts only a visit that ran with no such enqueue
       in flight.
     - ``dead_destination`` (late appends at a drop), and the message
       model's rule ``WALK_AFTER_APPENDS``

Review of the reshaped outline
------------------------------

The partition was reshaped after the RTL freeze to bring the die within the
specification's area goals. The statement of work and the specification's
sections on clock trees, sizes, floorplan, power grid, timing budgets and
the ECO revision were read by a reviewer who had no part in them, for an
outline of 302.4 by 151.2 um with 4 um channels. Its findings were fixed
before the whole flow ran on the final outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - ``R`` was timed over 320 um of bare route (169.1 ps). With the climb
       from ``u_port0``'s pin to the channel's top track and its westmost
       pin the route is about 327 um, 172.5 ps on M4, over the 170 ps that
       the frozen partition's budgets assume.
     - Minor
     - ``R`` is the top's share of the longest ECO path, route and the
       base's port and hold buffers, taken as 220 ps. The partition's
       scheduler budgets are 895 ps in and 840 ps out.
     - The partition's sign-off at those budgets, and the ECO's flat timing
   * - 11
     - The plan's 4 um least channel had no reason. No pin faces a channel,
       and 1.854 um channels give a 298.08 by 149.04 um die (44,426 um2),
       2.8% smaller, with an east column of 30.37 um.
     - Minor
     - The channels are the least gap that the 0.192 um step allows above
       1.8 um, and the outline is 298.08 by 149.04 um.
     - The top's floorplan target check (outline, channels)
   * - 12
     - The partitions stood at 23.76 um, so the south strip was 0.24 um
       short of its stated least size of 24 um.
     - Minor
     - The partitions stand on the row boundary at 24.03 um, and the north
       channel is exactly its least 8.64 um.
     - The top's floorplan target check
   * - 13
     - The routed partition's cells (2,742 um2) and macros over its core
       give 56.26%, not the 56.8% stated, and the headroom over 56% is
       19 um2, not about 60.
     - Minor
     - The figures are taken from the final layout's target check, and the
       specification states the cell area below which 56% is lost.
     - The partition's final target check
   * - 14
     - The partition's mean register arrival (229 ps) exceeded the stated
       range of latencies (209 to 225 ps), since the two came from
       different stages.
     - Minor
     - Each clock figure names its stage, and the range and mean come from
       the same one.
     - The specification's clock tree table
   * - 15
     - 111 of the 752 hold buffers were not accounted for, and the widest
       five-pair M7 pitch was given as 212 tracks where 219 fits.
     - Minor
     - Both figures are corrected.
     - None needed

The reviewer also checked without a fault the partition's rows, sites and
macro stack, the top's row, step and height, the pin counts of every edge,
the north channel's tracks against the ECO's 168 wires and its repeaters,
the east column against the 256x64, the budget sums, the reset and scan
budgets, ``S``, the M7 strap plan over both macro columns and the IR split.

Review of the signed-off base
-----------------------------

The base revision that first passed sign-off, on the first outline, was read
again as built. Each finding below was fixed or answered before the base was
built on its final outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The clock tree stage measured ``u_port2`` 6.2 ps early and added no
       delay buffer. Flat timing put it 24.0 ps early at the slow corner
       and 22.3 ps at the fast one, against the 30 ps bound, with a tree
       that the ECO can't change. The stage read the clock wires from the
       placement's estimate, which made the top's register mean 14 ps
       early, and ``u_port2``'s leaf buffer stands 7 um from the root.
     - Serious
     - The clock tree stage balances the partitions on a trial global
       route, the global route stage balances them again on its own route,
       and both repairs hold the tree in place. The stage reads within
       about 5 ps of flat timing. The view writer fails on a clock port
       that has a driving cell.
     - ``make top-flat``, run ``lfu_top_cts_skew_levels``
   * - R2
     - The top's repair put one or two hold buffers on the scheduler
       response outputs (157 in all), which met hold by 25 to 52 ps without
       them, and each spends the ECO's 590 ps output budget.
     - Minor
     - Both of the top's repairs fix hold only at ends under the 15 ps
       margin. The partition's buffers serve its own ends, whose slack is
       the same in flat timing, and stay.
     - Flat timing and sign-off's slack check, run ``lfu_top_hold_padding``
   * - R3
     - Five mutants survived the runs: the partition's ``walk_count`` bit 4
       stuck at 1 and ``empty[3]`` stuck at 0 in ``walk_empty``, and the
       top's walk freeze in the fenced term, fence guard stuck at 1,
       ``request_seen`` inverted in the abandoned flag and ``walk_valid``
       stuck at 1 in ``walk_take``. The reference model knew the end of a
       hold-off only to 7 cycles.
     - Minor
     - The model times the hold-off exactly, and a new run drives requests
       and drops at every link's up edge and walker visits across an
       unfreeze. It kills the first four. The last two change no output,
       and the test plan gives the argument for each.
     - ``thaw``, and the mutant checks of both levels
   * - R4
     - The planned sizes (24,000 cells a partition, 20,000 for the top,
       about 110,000 in all) were first estimates that the design came
       nowhere near, in either direction.
     - Minor
     - The specification's Sizes table and the README give the measured
       sizes as the planned ones, with the reason. No logic was added.
     - The specification's Sizes section
   * - R5
     - The top's global route gate judged edges without a physical track,
       and read the first route's overflow, not that of the last
       incremental route, which the detailed router starts from.
     - Minor
     - The gate reports the router's overflow on its last route and lists
       every overflowing edge with its capacity and usage. On the final
       outline a few edges of the south strip remain, each with free
       tracks, and the detailed route ends with no violation.
     - ``make top-grt`` (``judge.log``), run ``lfu_top_floorplan_outline``
   * - R6
     - The top's synthesis stamp held the layout's thread count, so a make
       call with another count resynthesized the top and everything below,
       and two such calls raced on the same files.
     - Minor
     - Synthesis runs at a fixed thread count of its own, which the stamp
       holds.
     - None needed

Review of the ECO plan
----------------------

The specification's ECO revision section, written before the ECO was built
on the final base, was read with the statement of work by a reviewer who had
no part in it, against the final outline. A trial of the ECO's scripts on
the first outline's base had already shown the first case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The top's share of the longest response, the base's port buffer,
       its hold buffer, a repeater and about 292 um of route, came to
       215.5 ps, 226.3 ps with the 5% late derate, over the frozen
       partition's ``R`` of 220 ps. The trial on the first outline measured
       212.4 ps against the ``R`` of 170 ps it had then.
     - Serious
     - The base keeps no hold buffer on the responses, which met hold
       without one (R2). On the final base the longest response's share is
       171.7 ps and the longest request's 151.2 ps.
     - The ECO's target check (``route``), ``make eco-bus``
   * - 17
     - The response hold buffers were not needed: with the ECO's route the
       response's minimum delay at the fast corner grows from 32.6 to about
       140 ps.
     - Minor
     - As for case 16.
     - Flat timing of the ECO (hold +57.1 ps on the responses)
   * - 18
     - The plan's pin span, free rows and row length were those of an older
       outline, and on the final one its free rows would have been the core
       margin, with no rows.
     - Minor
     - The scripts find every band by query, and the section gives the
       final base's figures.
     - The ECO's run on the final base
   * - 19
     - The plan counted 350 clear tracks, ignoring the M6 straps of the
       final channel, so the bus would fill 76% of it, not 48%.
     - Minor
     - The script counts the clear tracks on the final base: 180 on M4 and
       123 on M6, 55% used by the bus.
     - ``build/top_eco/grt/grt.log``
   * - 20
     - The densest stretch of repeaters was about 36% full, not 22%.
     - Minor
     - The figure is corrected. Only the repeaters move in legalization.
     - The ECO's target check (``disturbed cells``)
   * - 21
     - Filling the free rows after the repeaters adds about 2,200 fill
       cells, which the 1,500-cell bound does not exempt.
     - Minor
     - Fill can't be left out, because the repeaters' n-wells reach the
       rows' taps only through it (sign-off's well check failed on 144 of
       them without). The 231 repeaters are the only netlist cells the ECO
       adds, and its 2,191 fill cells are reported apart.
     - The ECO's target check, sign-off's frozen and lvs checks
   * - 22
     - The clock tree comparison covered cells, places and sinks, and an
       incremental detailed route could still reroute a clock net.
     - Minor
     - The target check compares the wiring of every clock tree net with
       the base's, and a rerouted clock net fails it.
     - ``make check-tests`` (``top_eco_clockwire``), ``make eco-targets``

The reviewer also checked without a fault the pins' count, layer, pitch and
order, the request's share, the budgets' sums, the repeater count, request
hold at the fast corner, the latency, and that the frozen items can't be
broken while every other cell is locked.


Review of release 1.0
---------------------

A review of release 1.0, commit ``6565ccb``, found the three cases below in
its README and run records. Each was answered on the release's own layouts,
and no design file changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The README named the release by a tag, ``release-1.0``, which the
       repository does not hold, so you could not check the release out by
       that name.
     - Minor
     - Each release is named by its commit in the README and the run
       records. The README says how release 1.0 is rebuilt: check out
       ``6565ccb``, link ``build/``, then ``make signoff`` and ``make``.
     - The clean-clone rebuild of V3
   * - V2
     - The README gave the partition's SLVT share as 0.17%. The target check
       on the final partition layout gives 97 of 18,543 cells, 0.52%. The
       figure entered the README when it was rewritten for both revisions
       (``303895e``), and no run record gives it.
     - Minor
     - The README gives 0.52%, within the 25% bar, from the target check.
       Every other figure of the README was checked against its run, as
       listed below, and one more was corrected.
     - ``make port-final-targets`` on the final layout of ``6565ccb``, run
       ``lfu_top_signoff_outline``
   * - V3
     - The README's open item said that ``make signoff`` had run whole only
       from a clean clone of ``bb0cab2``, where the ECO's record check
       failed, and not since. For release 1.0 that was stale.
     - Minor
     - ``make signoff`` from a clean clone of ``6565ccb``, with the
       Makefile's defaults, exited 0 after 95 minutes. It gave SIGNOFF PASS
       for ``lfu_port``, ``lfu_top`` and ``lfu_top_eco`` (29, 30 and 31
       checks), and every own check of ``make final-checks`` passed. Its
       sign-off figures, flat timing, ECO checks and bus timing equal the
       README's, the SLVT share of V2 aside. The open item is removed, and
       the README keeps the run's wall time under Releases.
     - That run, recorded in ``lfu_top_signoff_outline``

For V2 the README's figures were compared with their sources as follows.
The sign-off figures were read from each level's recorded report and
``runs/signoff.csv``. The scripts of ``make final-checks`` that give the
other figures were run again from ``6565ccb``, with the Makefile's
arguments, on the release's final layouts:

- Setup and hold, workload figures, utilization, outline, die area, IR drop,
  router and DRC counts, placed cells, the ECO's cell counts, mutants and
  coverage match the recorded sign-off runs of all three levels.
- Flat timing of both revisions in both modes at both corners was run
  again. It repeated the recorded lines exactly: setup +86.2 ps, hold
  +7.4 ps, ``u_port1`` 12.0 ps from the register mean, 172 drivers without
  parasitics, and the ECO's scheduler paths at +136.1, +192.3, +40.6 and
  +57.1 ps.
- The target checks of all three levels were run again. They gave the
  outline (298.08 by 149.04 um, ratio 2.000), the channels, the layers, the
  19 chains, the SLVT shares, and the ECO's pins (168 in the base's order,
  494 others unchanged), disturbed cells (231 added, 2,191 fill cells
  apart) and clock tree (387 cells, 4,605 sinks, 389 nets unchanged).
- The ECO's bus report was run again and gave the top's share of 151.2 and
  171.7 ps.
- The hold buffers (894 and 430), the global route's 28 edges and the
  uncovered branch match the flow's and the coverage check's output on the
  same layouts.

The open item on the clock balance named the clock tree stage, but its 2.7
to 7.6 ps is the global route stage's last measure against flat timing, and
at the slow corner alone. At the fast corner the stage reads from 1.0 ps
earlier to 3.6 ps later than flat timing. The README now says so. Sign-off,
the scan shift, the four-state runs and the equivalence proof were not run
again here, and their results are those of the recorded runs and the
clean-clone rebuild.

Review of the release 1.1 placement
-----------------------------------

The change of release 1.1 (the top's crosstalk repair off, no early placement
repairs kept, a placement density of 0.45, and the floor of the repair
buffers) was read with the statement of work, in the specification's Sizes
and Floorplan sections, before the top's sign-off, by a reviewer who had no
part in it. The reviewer timed and measured the trial and final layouts of
1.1 and the base of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The base of 1.1 fails both new targets of the target check, the
       overflow of the last global route (46 edges) and the repair buffers
       against 1.2 times the floor, and no document listed the misses.
     - Serious
     - The README, the specification and the run record list both misses
       with their figures. The target check keeps failing on them, so
       ``make final-checks`` and ``make signoff`` exit with an error on
       this check alone, as the README says.
     - ``make top-final-targets``
   * - W2
     - The floor (141) took every driver at a ``BUFx4f``'s strength. An
       ``SDFHx1`` reaches 100 um and a ``BUFx2`` 175 um, 546 of the 678
       buffered routes of 1.1 had a floor of 0, and length and load were
       counted apart.
     - Serious
     - The floor is counted from each route's own driver once sized up,
       with length and load as shares of its reach, and comes to 375 on
       the base of 1.0 (bar 450). On 1.1's routes it gives 306, and repair
       put 605 buffers on the routes it gives repeaters and 432 on 389
       routes that a once-upsized driver reaches.
     - ``make top-classes``, run ``lfu_top_route_added_cells``
   * - W3
     - The strip's track counts were wrong (M6's pitch is 0.064 um): the
       strip holds 567 M2, 456 M4 and 342 M6 tracks, 317 on M6 clear of
       its straps, so M6 is about 86% full at its busiest point, not full.
     - Medium
     - The specification and both run records give the database's track
       counts, and the busiest points from ``scripts/strip_tracks.py``.
     - ``flow/lfu_top/route_guides.tcl`` and ``scripts/strip_tracks.py``
   * - W4
     - The claim that the M5 straps' via stacks cost 63 edges (17 left
       without them, 80 with) came from an uncommitted run on a trial at
       another density.
     - Medium
     - The figures are taken out. The alignment stands, checked on 1.1:
       every horizontal overflowing edge has an M5 strap in its gcell or
       the next one east.
     - Run ``lfu_top_place_repair_buffers``
   * - W5
     - The table of placement trials named no run, left out the trials
       with fewer edges (13 and 14), and mixed two counts of the overflow.
     - Medium
     - The run record gives every trial with its command and the router's
       own count, and says why the trials with the fewest edges were not
       taken: their regions were chosen with votes of nets of any fanout
       and cost 700 to 850 more buffers.
     - Run ``lfu_top_place_repair_buffers``
   * - W6
     - The Floorplan tables put the sequencer in the strip and the counter
       logic in the east column. On 1.1 the four banks stand in the strip,
       those of ``u_port2`` and ``u_port3`` in each other's places, and the
       sequencer in the east column.
     - Minor
     - The tables give the units where the placer put them, and the new
       subsection gives each unit's place on the final layout.
     - ``flow/lfu_top/unit_places.tcl``
   * - W7
     - The masks and walked reports run up to 291 um with one to four
       buffers, not 270 um with one, and the purge events reach their banks
       within 93 um, not 70.
     - Minor
     - Corrected in the specification.
     - ``make top-classes`` (route lines)
   * - W8
     - The strip's and east column's areas counted the space under the
       macro halos: their rows hold 5,521 and 2,647 um2, filled 44.4% and
       38.9% on 1.1.
     - Minor
     - Corrected in the specification from the review's count.
     - The review's count of rows and cells on 1.1
   * - W9
     - The run record gave the placement repair's violations of a trial
       (399 and 22), not of 1.1 (440 and 44), and said that repair buffers
       stand only where a limit or a path needs them, though repair also
       buffers nets that it judges too close to their limits.
     - Minor
     - Corrected in the run record.
     - The placement log of 1.1
   * - W10
     - The ECO section counted the north channel's tracks to the die's edge
       and said that the margin adds more. The rows alone hold about 224,
       of which the bus takes 75%.
     - Minor
     - Corrected in the specification. The ECO's detailed route on 1.1 has
       no violation.
     - ``make eco-final`` on 1.1
   * - W11
     - Timed on the top with the partitions' views at the fast corner, the
       link-up inputs kept only 4.8 ps of hold, against 10.8 ps in flat
       timing.
     - Minor
     - Sign-off's own timing of 1.1 is the judge: its hold at the fast
       corner is given in the README, and flat timing keeps 10.8 ps. The
       capture, events, masks and walked reports kept 146 ps of setup or
       more and 15 ps of hold or more in the same timing.
     - Sign-off of ``lfu_top``, ``make top-flat``
   * - W12
     - The Sizes table, the README and the Power grid section gave 1.0's
       figures, and the added cells were summed as 7,035 where the kinds
       add to 7,039.
     - Minor
     - Every figure of 1.1 comes from its own sign-off and runs; the added
       cells are given by kind.
     - Sign-off of ``lfu_top`` with ``--record``
   * - W13
     - The reader of the router's last route took a log without an
       overflow note for zero overflow.
     - Minor
     - The route judge takes that zero only where the last route's
       congestion report lists no edge either, and fails otherwise.
     - ``scripts/test_check_targets.sh`` (a silent log with a one-edge
       report)

The reviewer also checked that the testbench, the runs, the RTL, the
constraints and the limits are those of release 1.0, that the lock check
passes, that the target check's tests show each new check failing, that
flat timing of 1.1 passes in both modes at both corners, that the ECO on
1.1 keeps the clock tree and meets ``R`` (154.9 and 166.4 ps), and that
sign-off's drop on 1.1 stays within 1.5% near the ``fakeram_256x64``. DRC
and LVS of 1.1 and the ECO's sign-off were not checked in the review.

The second review's finding R5, no overflow on the route that the detailed
router starts from, stays open: release 1.1's last global route leaves 46
edges, each with free tracks.

Review of release 1.1
---------------------

A review of release 1.1, commit ``a0ca88c``, found the four cases below in
its open items, its documents and the ECO's sign-off configuration. Each
was answered on the release's own layouts, and no layout changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Release 1.1 misses two of its own targets (46 overflowing gcell
       edges on the last global route against none, and 1,039 load, slew
       and repair buffers against 450), and neither stood in
       ``signoff/pending``, where the statement of work's verification
       rules put every miss of an own check with its figure.
     - Medium
     - Both misses are listed in ``signoff/pending`` under the keys
       ``targets.lfu_top.global_route`` and
       ``targets.lfu_top.repair_buffers``, each with its best figure, cause
       and the attempts made. Neither target is relaxed. The target check
       prints a listed miss as open, and fails on any miss that is not
       listed and on any check that cannot measure. ``make signoff`` ends
       with the open items and each level's sign-off verdict. The empty
       ``tb/pending`` is removed, because sign-off refuses to run beside
       two lists.
     - ``scripts/test_check_targets.sh`` (a listed miss open, an unlisted
       one failing, a listed check that cannot read its input failing),
       ``make top-final-targets`` on 1.1 (11 passed, 2 open)
   * - X2
     - The README, the specification, the design review, two run records,
       the table of runs and the top's floorplan script called the router's
       buffering against crosstalk by the tool's own name for it.
     - Minor
     - Outside ``tools/`` it is now called the crosstalk repair. The
       floorplan script's commands are unchanged.
     - A search of the repository outside ``tools/``
   * - X3
     - The ECO's configuration lists the scheduler budgets of 645 and
       590 ps after the locked ``sch*`` entry of 470 ps, and sign-off binds
       the first entry that matches. A copy of the ECO's functional SDC
       with 600 ps on the scheduler inputs passed sign-off's sdc check
       (``input_delay/func holds at 3 corners``), so sign-off holds the
       ECO's SDC to 470 ps alone.
     - Medium
     - The ECO's own target check holds the budgets: on the same 600 ps
       constraints it failed with 28 scheduler inputs short of 645 ps. The
       configuration's comment says so. Sign-off does what its help
       says, and its sdc check fails on nothing in the real design, so no
       row is listed for it in ``signoff/pending``.
     - ``make eco-targets``, and the copies' runs below
   * - X4
     - Release 1.1's top keeps +13.4 ps of hold at the slow corner in
       sign-off, where 1.0 kept +37.1 ps, and no record said which paths
       lost it.
     - Minor
     - The link-up inputs now bind at both corners (``link_up[26]``, +13.4
       and +8.4 ps). Their routes lost the 40 load and slew buffers that
       1.0 placed on them, and 5 of them keep a hold buffer against 23 on
       1.0, while their capture clocks are unchanged. The new base's hold is judged against
       these paths.
     - Run ``lfu_top_hold_margin_1_1``

For X3 the ECO's functional constraints and configuration were copied into
the build folder, uncommitted, with the copy's scheduler inputs set to
600 ps and, in a second copy, to 460 ps. Each copy was run alone through
sign-off's sdc check (``signoff run COPY --only sdc`` with an output folder
of its own) on release 1.1's final ECO layout:

.. code-block:: text

   600 ps  PASS  sdc          21 of 21 items passed, 471 s
   460 ps  FAIL  sdc          20 of 21 items passed, 481 s
           fail input_delay/func: sch0_req_valid, sch0_req_voq[0], sch0_req_voq[1] and 25 more:
           [0, 0.46] ns against the mean clock arrival at SS (min at most 0, max at least 0.47)

The bar that the 460 ps copy misses is 0.47 ns, the locked entry's. The ECO
target check was run on the same layout with the constraints of the 600 ps
copy as the layout tool writes them (``write_sdc`` after reading the copy),
and on the ECO's own final SDC:

.. code-block:: text

   600 ps  FAIL  budgets: 168 scheduler ports, input 645 ps and output 590 ps wanted, 28 short:
                 sch0_req_valid input {'min': [0.0], 'max': [600.0]}; ...
           13 passed, 1 failed, 0 open as listed in signoff/pending
   final   14 passed, 0 failed, 0 open as listed in signoff/pending

Sign-off's help says that the first matching entry binds, and the
configuration includes the locked limits first, so this is not a fault of
the command. The ECO's
budgets are the project's own targets, held by its own check.

The changed interface revision (``signoff/lfu_top_eco_fix.toml``) has the
same entries in the same order, and was tried the same way on release
1.2's layouts. A copy of its configuration whose functional SDC sets 600 ps
on the scheduler inputs passed sign-off's sdc check, and the revision's own
target check (``make eco-fix-targets``) failed on its final SDC with the
inputs set to 600 ps:

.. code-block:: text

   600 ps  PASS  sdc          21 of 21 items passed, 332 s
   600 ps  FAIL  budgets: 168 scheduler ports, input 645 ps and output 590 ps wanted, 28 short:
                 sch0_req_valid input {'min': [0.0], 'max': [600.0]}; ...
           12 passed, 1 failed, 0 open as listed in signoff/pending

Review of the spare cells of release 1.2
----------------------------------------

An independent review of the spare cell plan, made on the trial layout with
spares and on release 1.1, found the six cases below. The mix was changed
after it (an ``AO332x1`` and a second ``AND2x2`` in each cluster, and
``XOR2x1`` for ``XOR2x2``), and each case is answered on the new base built
with that mix. The review ran no timing with added wires, and neither did
the answers, so the reach rests on the plan's wire figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reach of 35 um came from release 1.1's slack and left out the
       5% late derate. On the trial's worst path of 67.8 ps (flow's
       report) the plan's sum allows 15 um, and even on 1.1's 122.6 ps the
       derate halves the 10 ps margin.
     - High
     - The sum is now 1.05 (2 w(d) + 20) <= s - 10, with the slack of the
       new base's own endpoints. At the 1% slack of 120.4 ps it allows
       32.6 um, and at each unit's worst endpoint 22.6 um (fence
       sequencer) to 60.1 um (core registers). No endpoint lies farther
       from its nearest cluster than its own slack allows, so the pitch
       stays. The plan says where the reach is short and what a change
       there needs.
     - ``make top-spares`` on the new base (``endpoint_slack.tcl``),
       run ``lfu_top_place_spares``
   * - S2
     - A per-link change in the fence sequencer comes 32 gates at a time,
       and the column's clusters could make about 27 ANDs within reach of
       the ``link_state`` flops after the late change.
     - Medium
     - A cluster now makes 11 ANDs. Matched flop by flop, ``c07`` to
       ``c10`` give one AND to 37 links within 35 um, 34 after the late
       change. The plan states that one gate on every link is served and
       that a larger change repeated over the 32 links is an all-layer
       change.
     - The count on the new base in the specification, section on spare
       cells
   * - S3
     - The plan counted the strip's M4 and M6 only before any change, gave
       no tracks for a change's own routes, and one trial cluster sat on an
       overflowing gcell edge.
     - Medium
     - A change routes on M2 and M3 within reach and on M4 or M6 beyond.
       ``flow/lfu_top/spare_tracks.tcl`` counts the free tracks at each
       cluster on the routed top. In the strip M4 has 9 or fewer over a
       35 um run and M6 24 or more, so longer routes take M6. No cluster
       of the new base stands on an overflowing edge.
     - ``make top-spares``, which failed on release 1.1 (no spares) and on
       an unrouted placement
   * - S4
     - The late change fitted in one cluster only, with no second one in
       reach of its registers.
     - Low
     - On the new base the change takes four gates of ``c07`` (at most
       23.8 um from its loads), and ``c08`` holds the same gates at most
       24.3 um away, within the 60.1 um that those paths allow.
     - Query of the new base's layout, in the specification
   * - S5
     - The mix left out ``AO332x1``, the top's third most common AND-OR
       gate, and took ``XOR2x2`` as the smallest exclusive OR.
     - Low
     - Answered by the new mix.
     - The class report's spare count (220)
   * - S6
     - The reason given for no spare flops, a frozen clock tree in every
       metal-only change, was wider than the statement of work, which
       freezes the tree for the interface ECO only.
     - Low
     - The plan now says that the ECO's tree is frozen by the statement of
       work and this release's metal-only changes by their own sign-off
       configurations, whose frozen tables keep the tree's sinks, and that
       a new sink would also need its skew signed off again.
     - None, no layout changed

Review of release 1.2
---------------------

A review of release 1.2, commit ``effcefa``, found the four cases below in
its documents, run records and sign-off excerpts. Each was answered on the
release's own layouts, rebuilt unchanged, and no layout changed. The 1 GHz
grade meets Y1 and Y3 again on its own layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The README gave as a fact that the new base's clock tree grew from
       266 to 367 buffers because the tree builder sizes its leaves by the
       free room in the rows and the spare clusters take some of it, while
       the commit and the run record called this likely and not isolated.
     - Minor
     - One clock tree run of the new base's placement with its 220 spare
       cells removed made 266 buffers with a largest slew at a register of
       45.1 ps, against 367 and 37.6 ps with them, so the spares cause the
       larger tree. With the spares the leaves drive fewer sinks all over
       the strip and column, the opposite of spares that only take room,
       so the README now gives the cause and leaves the builder's mechanism
       open. On the 1 GHz top's earlier placement the stage made 384
       buffers without its 260 spare cells against 362 with them, and on
       its final placement 259 with and without its 420 spare cells, so
       the grade's spares do not grow its tree. Which tree the builder
       makes on a placement is not explained by these runs.
     - Runs ``lfu_top_cts_spares`` and ``lfu_top_1ghz_cts_spares``
   * - Y2
     - After the metal-only change, hold at FF on ``lfu_top_fix`` went from
       +8.8 to +7.5 ps on ``link_up[10]``, a path that the change does not
       touch, and the cause was not traced.
     - Minor
     - The path's cells, nets and parasitics are unchanged. The port
       budgets count from the register nearest the clock mean, and the new
       wires' coupling to nearby clock nets moved the mean at FF by
       0.003 ps, to a register clocked 1.3 ps earlier. Every input port's
       hold at FF moved with it (1.23 ps on average over 479 paths), and
       no layout change is needed.
     - Run ``lfu_top_fix_release``, section on the link-up inputs
   * - Y3
     - No run record or README table gave the signed-off worst paths of
       either level, only their slack.
     - Minor
     - ``scripts/worst_paths.tcl`` lists the five worst setup paths at SS
       and hold paths at FF of a final layout with start, end, arrival,
       slack, unit and limit, from the constraints, libraries, netlist and
       parasitics that it is given (``make port-worst-paths`` and ``make
       top-worst-paths``, and the 1 GHz grade's rules through its
       variables). The 850 MHz tables stand in the run record and a short
       one in the specification.
     - Run ``worst_paths``, which also shows the script failing on a
       missing parasitics file
   * - Y4
     - The committed sign-off excerpts in ``signoff/reports/`` kept the
       tool's log line with the clean clone's absolute scratch folder.
     - Minor
     - The log folders and the one file path in the excerpts are given from
       the build link, and each header says so. No figure or verdict
       changed.
     - A search of ``signoff/reports/`` for absolute paths

Review of the 1 GHz grade's plan
--------------------------------

An independent review of the speed grade's plan, the specification's
section Speed grade, worked six cases through it on the grade's final
partition and top: the enqueue-ready decision, a scheduler request and its
response, link-down to the last dequeue, hold at FF with the faster cells,
the drop with the scaled macro powers, and a spare's reach. Each case was
timed or measured on the layouts (run ``grade_1ghz_review``). Every case
holds at 1.000 ns with the cycles of the base. The ten cases below are
faults of the plan's figures and reasons, a pin change that no check would
have caught, and margins that the plan did not give. Where the fix is a
correction of the specification it is made. The rest is left to the team,
as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The enqueue-ready decision closes (free count +130.2 ps, stored
       words +149.0 ps, ready +447.5 ps), but not for the plan's reason
       that synthesis builds the adders with faster structures. Both
       counts are still ripple carries of ``FAx1`` (eight after the
       walker's return, five after the pop decode) and meet with SLVT and
       LVT cells. The hold-off add was the one rebuilt as a carry skip.
     - Low
     - The plan's sizing row gives what synthesis built and the slacks.
       The cycle behaviour is unchanged: the RTL is the frozen one, the
       netlist passed sign-off's equivalence check, and the bench at 1 ns
       gives one enqueue and one dequeue a cycle and 514 purge cycles.
     - Run ``grade_1ghz_review``, case 1, and the partition's sign-off
       run
   * - G2
     - The scheduler path holds: the top takes 35 ps in and 48 ps out
       against ``R`` = 100 ps, and flat timing passes by 312.2 ps on the
       request and 292.7 ps on the response, 3 cycles apart. The plan did
       not say that a partition budgeted with the base's ``R`` can't take
       the interface ECO: scaled to 1 GHz, the ECO's request budget of
       548 + 220 + 30 = 798 ps exceeds the 766 ps that the partition's
       request inputs allow.
     - Low
     - The specification says that the grade's partition serves the base
       alone, and that an ECO at 1 GHz needs a new partition layout.
     - Run ``grade_1ghz_review``, case 2
   * - G3
     - Link-down reaches the last dequeue in 4 cycles, and the fence path
       passes by 119.8 ps or more (hold-off end +158.0 ps). The plan
       promised the same cycle behaviour but did not say what that does
       to times: ``HOLDOFF`` and the log's time field count core cycles,
       so a hold-off set for a time needs 1.176 times the cycles, the
       floor of 1,024 cycles is 1.02 us against 1.20 us, and the time
       field wraps after 2.10 ms against 2.47 ms.
     - Low
     - The specification states it. The integration notes' section on
       the grades must say it too, and are left to the team.
     - The fence sequencer's RTL (21-bit counter, 20-bit deadlines) and
       run ``grade_1ghz_review``, case 3
   * - G4
     - The plan gave the shortest scan and APB paths as the ones that lose
       hold to SLVT cells. On the final layouts none of them has one: the
       shortest scan hops join two RVT flops (+13.9 ps in the partition,
       +9.1 ps at the top) and the APB inputs pass by 20.8 ps. SLVT cells
       stand on the partition's reset gate (+21.0 ps) and on the event
       log's write data flops into the 64x28's 50 ps hold (+11.5 ps).
     - Low
     - The plan's hold row names the paths and their slacks. Hold passes
       at FF in both modes at both levels (+10.9 and +7.6 ps).
     - Sign-off's timing of both levels, and run ``grade_1ghz_review``,
       case 4
   * - G5
     - The reset budget's arithmetic did not add up: 300 ps left the reset
       gate 70 ps and the gate needs about 60 ps, yet the first partition
       missed by 26.8 ps. The flow's timer derates the clock arrival of
       the budgets' reference register late at the input and early at the
       output, which costs this path 39 ps at SS and 20 ps of hold at FF.
       Sign-off and OpenSTA do not, and read +50.8 and +21.0 ps where the
       flow reads +11.4 and +1.2 ps.
     - Low
     - The specification gives both timers' figures and the cause. The
       260 ps budget stays, since it still covers the route.
     - Run ``grade_1ghz_review``, case 4
   * - G6
     - A top built with every added M7 strap at the half pitch put six of
       the base's M7 pins at the die's edges on M3, up to 37 nm off their
       places (three scheduler pins of ``u_port2``, ``apb_addr[6]``,
       ``link_up[16]`` and ``link_up[27]``), which breaks the drop-in
       promise. No check compares the grade's pins with release 1.2's:
       the target check holds the scheduler pins over their partition in
       its order, every pin to its edge and the wires to M7, and all of
       these passed on that top.
     - Medium
     - The final top stands its added VSS straps off the half pitch, and
       all 662 pins have release 1.2's layer and place. The plan's power
       grid row gives the offsets. The target check already holds the
       ECO's pins, but the scheduler bus, to the base's layers and places.
       The same comparison of every pin with release 1.2's final top, in
       the grade's target check, is left to the team.
     - The DEF comparison in run ``grade_1ghz_review``, case 5: six pins
       differ on the earlier top and none on the final one
   * - G7
     - The plan's strap change holds where it was aimed: the top reads
       0.987% on VDD and 0.763% on VSS at the partitions (1.56% before),
       and the levels add to 1.28% and 1.15%. The top's worst point moved
       to the 64x28, at 1.463% and 1.474%, 0.026 points (0.18 mV) under
       the top's share of 1.5%, which the plan did not mention.
     - Medium
     - The plan's power grid row gives the final figures at both levels.
       More margin at the 64x28, from its own grid or straps, is a layout
       change left to the team.
     - ``signoff run --only ir`` on the final top, and the partition's
       sign-off run
   * - G8
     - A spare's reach: the sum holds at 1.000 ns, since only the slack
       moves with the period, but the slack basis did not. The top's 1%
       moved from 123.0 to 97.8, 68.2 and 96.3 ps over four layouts, the
       last two differing in their M7 straps alone, and at 68.2 ps 36
       endpoints lay beyond reach. The final top's 1% allows 24.2 um,
       0.2 um short of the column's farthest point (24.43 um). On the
       final layouts the worst endpoint
       of each level has no cluster within its reach:
       ``u_table.count[5][9]`` (62.2 ps, 11.9 um, ``c05`` at 14.6 um) and
       ``u_credit2.pending_tc1[14]`` (47.2 ps, 6.2 um, ``c01`` at 9.3 um).
       The specification named a first-layout endpoint for the partition
       and gave its per-VOQ flops 318 ps or more, where the counts have
       62.2 ps.
     - Medium
     - The partition's coverage is given from its final layout, with the
       changes that need all layers, as the top's section now gives its
       own. Since the basis moves by tens of ps from one layout to the
       next, ``port-1ghz-spares`` and ``top-1ghz-spares`` belong in the
       grade's final checks, so that every rebuild reports its coverage.
       That is left to the team.
     - ``flow/common/endpoint_slack.tcl`` on both final layouts, run
       ``grade_1ghz_review``, case 6
   * - G9
     - The plan kept the south strip's route ``S`` at 165 ps. The grade's
       top takes up to 222 ps from the west edge to ``u_port3``'s ingress
       pins and 198 ps from the reset synchronizer to ``u_port0``, and
       release 1.2's up to 296 ps. Flat timing covers it, because each
       input is registered next to its partition pin (+92.9 and +134.9 ps).
     - Low
     - The specification gives the measured routes and what covers them.
       A larger ``S`` at the partition's next layout is left to the team.
     - Run ``grade_1ghz_review``, strip routes
   * - G10
     - The plan said that the link memories' reads (883 ps) bound the next
       grade, and cited runs ``lfu_port_1ghz_first`` and
       ``lfu_top_1ghz_first`` and a section Sign-off of the grade, none of
       which exist. On the final partition every SRAM path passes by
       112.5 ps or more, and the next grade is bound first by logic: the
       credit merges' accumulation (+47.2 ps) and the VOQ count update
       (+62.2 ps).
     - Low
     - The specification gives the final SRAM paths, the limiting logic
       and the partition's run record. The top's layouts have no run
       record yet, which is left to the team.
     - Run ``grade_1ghz_review``, and sign-off's timing of both levels

The review ran no typical corner, DRC, LVS or testbench of its own. The
bench figures are those of the partition's sign-off run, and the top's
sign-off figures come from its timing and drop checks, which had passed
while its whole run was still going. Flat figures rest on the flow's
parasitics and every SRAM path on the macros' typical views, so they are
estimates.

Review of the 1 GHz grade's ECO and late change plan
----------------------------------------------------

The plan of the grade's interface ECO and late change (run
``grade_1ghz_eco_plan``) was reviewed on the ECO's final layout and both
late change layouts by working six cases through it: ``u_port0``'s
westmost request from the east edge at SS with 549 ps, its response back
at 502 ps, hold at FF on the moved pins, the ECO's added cells and the drop
at the 64x28, the ``ID`` read and the floor's compare through the spares,
and the cell bound and the clock tree. Each case was timed again in the
router's timer or read from the sign-off runs, and every figure that was
timed again agreed with the plan. The decision holds: the frozen
``lfu_port_1ghz`` takes the ECO's budgets, by 6.7 ps alone at 754 ps and
by 54.8 ps flat on the worst request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan gave no drop. The ECO reads 1.4739% on VSS at the 64x28
       against 1.5%, 0.18 mV of margin, which 0.07 mW more in the SRAM's
       4.00 mW would use.
     - Medium
     - The plan gives the drop at the 64x28 of each configuration, what
       sets it and why the repeaters and fill cannot move it. The figure is
       read by ``scripts/macro_drop.py`` from every revision's sign-off
       run. The top is not laid again, so the margin stays.
     - Sign-off's ``ir`` check of ``lfu_top_1ghz_eco``,
       ``lfu_top_1ghz_fix`` and ``lfu_top_1ghz_eco_fix``, and
       ``scripts/macro_drop.py`` on each, seen failing on a missing
       instance
   * - E2
     - The east-edge pins changed electrically, and nothing said so. A
       request pin loads your driver with 11 to 27 fF of wire to its first
       repeater (under 1 fF on the base's north pins), and a response
       reaches its pin with up to 100 ps of slew at SS (47 ps on the base).
     - Medium
     - The integration notes give both, and say that the budgets assume a
       ``BUFx4_ASAP7_75t_R`` driving each input, which your driver must
       match or better. A repeater at each east pin would take the load
       off your driver at the cost of up to 168 more cells; it is not made,
       since the budgets are met with the assumed driver.
     - Load and slew report of the review's session on the ECO's final
       layout
   * - E3
     - The plan said that each route holds at least one repeater and
       150 um of wire. The 14 request routes of ``u_port2`` and
       ``u_port3`` have no repeater.
     - Low
     - The plan now says so, and that the worst hold path
       (``sch3_req_voq[0]``, +45.0 ps) takes most of its margin from the
       partition's hold buffers.
     - ``make eco-1ghz-bus-paths``, flat FF
   * - E4
     - Flat and alone figures count from different references. The flat
       sessions take a register of ``u_port0`` as the budgets' reference,
       which gives ``u_port0``'s responses 23.5 ps of reconvergence
       credit.
     - Low
     - The plan gives ``u_port0``'s worst response without that credit,
       +86.5 ps.
     - The review's flat session with the credit off
   * - E5
     - The alone figures read 17 to 20 ps better than flat on every
       partition's requests. The views' constraints carry no derate, and
       the 5% derate of the data and clock paths accounts for about 16 ps.
       The cause is inferred, and no view was written with the derate.
     - Medium
     - The plan names flat timing as the binding check of the scheduler
       paths, and ``make eco-1ghz-flat`` passes it. Release 1.5 confirmed
       the cause: the derate inside the partition takes 17.1 ps of the
       requests' 18.6 ps (run ``handoff_model_correlation``). The hand-off
       models are now written with the derates in their checks and read no
       group more than 3.2 ps above flat timing. The layout views that the
       tops read are unchanged, so that no released layout moves, and flat
       timing stays the binding check across the levels.
     - ``make eco-1ghz-bus-paths``, alone against flat;
       ``make handoff-correlation``
   * - E6
     - The frozen partition's request and response slack at 530 ps stands
       in two records with two values (+230.7 and +214.5 ps here, +236.1
       and +240.2 ps in run ``grade_1ghz_review``).
     - Low
     - The plan names both timers: its figures are the router's timer's,
       the earlier ones sign-off's.
     - ``flow/lfu_top_1ghz_eco/port_slack.tcl`` at 530 ps
   * - E7
     - Wording: the response share of 167.9 ps is below release 1.2's
       169.0 ps, not above it, and the changed registers' setup went from
       290.4 to 290.3 ps. The timing script's worst changed register,
       ``holdoff_cycles[15]``, is not one of the 14 compare points.
     - Low
     - The plan is corrected. The script times the 22 registers of
       ``HOLDOFF`` and the two response bits, whose next state takes the
       write select that the change reroutes, a superset of the compare
       points, and keeps that set.
     - ``make fix-1ghz-timing`` at commit ``2530aa0``
   * - E8
     - The plan said that the wire, not the buffer, sets the top's share.
       Of the westmost request's 166 ps, 123 ps is cell delay, 48.9 ps of
       it in the top's input buffer ``input359``.
     - Low
     - The claim is replaced by the path's split. Resizing the input
       buffer is a change of the base's cells, which the ECO may not make.
     - The review's path report of ``sch0_req_voq[0]``
   * - E9
     - The plan counted 2,195 fill cells apart without saying that 1,936
       of them are decaps.
     - Low
     - The plan says so.
     - ``make eco-1ghz-targets``, physical cells

The review ran no DRC, LVS or testbench of its own. Its timing rests on the
flow's parasitics and the SRAMs' typical views, so its figures are
estimates.

Review of release 1.3
---------------------

A review of release 1.3, commit ``cc92d57``, found four cases in its
documents. Each is answered on the layouts of release 1.4, and no layout
of release 1.3 changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The specification and the README stated that an ECO at 1 GHz needs
       a new partition layout, from the plan's ``R`` of 220 ps rather than
       a measured route.
     - Medium
     - The ECO's routes were measured on the grade's final top (166.1 and
       167.9 ps), the frozen partition takes them, and the specification
       and README give the measured figures. The partition was not laid
       out again.
     - Run ``grade_1ghz_eco_plan``, ``make grade-eco-port-slack``
   * - Z2
     - The integration notes did not say that ``HOLDOFF`` and the event
       log's time field count core cycles, so their times differ by grade
       (review case G3).
     - Low
     - The integration notes give the ``ID``, the ``HOLDOFF`` floor and
       reset value of all eight top configurations in cycles and time, and
       the time field's wrap of each grade (2.47 and 2.10 ms).
     - Section Register values by configuration of the integration notes
   * - Z3
     - The grade's partition hand-off constraints take ``S`` = 165 ps,
       where the top takes up to 222 ps to ``u_port3`` and 198 ps to
       ``u_port0``'s reset, so a partition timed alone from its views sees
       budgets that the top does not keep.
     - Medium
     - The integration notes name those inputs, their budgets, the top's
       measured routes and the flat slack that covers them, and give the
       ECO revision's partition budgets. The partition was not laid out
       again, so ``S`` stays in its constraints.
     - Section Partition budgets of the 1 GHz grade of the integration
       notes, ``make top-1ghz-flat``
   * - Z4
     - The top's drop at the 64x28 has 0.03 points of margin on an assumed
       macro power, and nothing said what sets it.
     - Medium
     - Run ``grade_1ghz_eco_plan`` gives what sets it (the SRAM's 4.00 mW
       over 88 um2 through its own pins and grid, two thirds of the drop
       between the top's grid and its pins) and the figure of each new
       revision. The grade's top is not laid again, so its margin stays
       0.18 mV.
     - ``scripts/macro_drop.py`` on each revision's sign-off run

Review of the low-power revision's plan
---------------------------------------

The low-power revision's plan (run ``lfu_lp_plan``) was reviewed on the
partition built from commit ``a120a6d`` and on that layout's sign-off run,
which passed every check but the run record and measured 21.65 mW against
the goal of 38.3 mW. Six cases were worked through it: one partition's steady
phase at each memory port, scan shift through the new gates, hold at the fast
corner, the enqueue-ready decision, a purge that meets a dequeue, and core
reset and ``scan_en`` changes in mid-traffic. For most of them the simulator
ran the testbench on the base RTL and on the low-power RTL and wrote, for the
five memories of all four partitions, every read and write (address, masked
data and mask) and every change of read data, and for each partition its free
count, prefetch count, stored words and ready in every cycle. The two traces
are identical in nine tests (``workload``, ``pool``, ``races``,
``core_reset``, ``dead_destination``, ``all_links``, ``flaps``, ``thaw`` and
``random``), so the plan's equivalence argument holds on the bench. The
faults below are in the plan's figures, its scope and its checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP1
     - The plan's 20.7 mW a partition holds for the workload's mix alone,
       and the partition is idle for most of that run: cycles 4,169 to
       18,780 of its 19,413 (the drain and the register reads that end the
       test) enable 0.1 of the ten memory ports a cycle. In the workload's
       measuring window (cycles 524 to 2,524, one enqueue and one dequeue a
       cycle on every port) a partition enables 4.65 to 4.77 ports a cycle,
       so the gated clock pins take 10.6 to 10.9 mW and rank 1 recovers
       12.0 to 12.2 mW. While full pools are purged with traffic going on
       (cycles 3,380 to 3,894) it recovers 13.0 to 13.1 mW. The four
       partitions are alike within 0.12 ports a cycle, so the top's 82.8 mW
       rests on the same mix.
     - Medium
     - The plan now gives the recovery at the rated load (12.0 to 12.2 mW a
       partition) and under purges (13.0 to 13.1 mW) beside the workload's,
       and says that the goal is judged on the workload's mix, as the locked
       limits state. The specification's power section gives the figure of
       each of the workload's phases.
     - Run record ``lfu_lp_plan``; the power breakdown's phases
       (``make power-breakdown``); the partition's sign-off power check
       (21.66 mW on ``test=workload``)
   * - LP2
     - Nothing checks the low-power revision on a landing, and nothing holds
       its copy of the partition to the frozen file. The landing checks
       (``scripts/ci_steps.txt``) run the bench, equivalence and early
       sign-off on the base configurations alone, and ``make signoff`` and
       ``final-checks`` hold no low-power level and none of its scan shift,
       four-state or flat runs. The plan names the cost that
       ``rtl/lp/lfu_port.v`` repeats the frozen file, yet a fix landed in
       ``rtl/lfu_port.v`` alone passes every landing check while the
       low-power partition keeps the old logic. The project's own
       equivalence run of the low-power netlist, which the plan cites, has
       no result.
     - Medium
     - The landing checks run the bench of both low-power levels
       (``make function-lp``), the placed partition's equivalence to its RTL
       (``make port-lp-equiv``) and ``scripts/check_lp_rtl.py``, which makes
       the low-power copy again from the frozen file by its five memory
       changes and fails on any other difference. ``make signoff`` signs off
       both low-power levels and runs ``make lp-final-checks``: targets,
       flat timing, scan shift, four-state, spares and equivalence.
     - ``scripts/test_check_lp_rtl.sh`` (fails on a frozen file changed
       alone, a memory left ungated, a test enable tied off and a missing
       file); ``make lp-final-checks``, all passing on the final layouts
   * - LP3
     - The partition's clock insertion moved, and the plan does not say so.
       Its registers' mean arrival is 202.4 ps at the slow corner against
       the base's 221.4 ps, 19.0 ps earlier, and 12.0 ps earlier at the
       typical and 8.1 ps at the fast corner, from a tree of 269 buffers
       against 323. The plan offers the partition as a drop-in under the base
       top's constraints and scripts, whose budgets rest on the top clocking
       each partition's registers within 30 ps of its own register mean, but
       it plans no flat timing of the low-power top.
     - Medium
     - The partition's tree script now puts one buffer ahead of the root,
       chosen among eight by the registers' mean (``BUFx4f`` RVT, 250.7 ps
       against the base's 250.9 ps on the placement's estimates). On the
       final views the base top's tree clocks the low-power partitions'
       registers -3.3 to +10.3 ps from its own mean at SS and -2.0 to
       +13.1 ps at FF, against -6.0 to +7.5 and -4.3 to +10.8 ps with the
       base's partitions.
     - ``make top-lp-flat`` (run record ``lfu_lp_release``)
   * - LP4
     - Rank 2's 3.6 mW scales each SRAM's whole view power by its idle
       fraction, leakage included. The clock pins alone give 2.27 mW at the
       event log (chip enable high 0.74% of the time) and 1.14 mW at the
       purge counters (50.3%), 3.41 mW in all, and no gate removes the
       0.13 mW of leakage of each.
     - Low
     - The plan gives 3.41 mW in the clock pins and says that the leakage
       stays. Rank 2 is not taken, so no decision changes.
     - The top's sign-off power check of release 1.4, instances and
       activity
   * - LP5
     - The plan sends you to the specification's section Power for the
       breakdown by class, unit and cell kind. The specification has no such
       section.
     - Low
     - The specification has a section Power at the workload, with the
       breakdown of every level of both grades and of the low-power
       revision.
     - ``make power-breakdown``
   * - LP6
     - The plan says that the tree builder balances the gate delay. It
       balances the gates' clock inputs, and the register file pins stand
       4.9 to 10.8 ps after the registers' mean (the base's stand from
       3.4 ps before to 1.1 ps after it). The latest, the write clock of
       ``u_desc_lo``, is 1.7 ps inside the 12.5 ps window beyond which the
       tree script moves a gate up one level or stops the flow, and no
       layout has taken that move.
     - Low
     - The plan states the offset. The move up one level was run once, with
       the window at 5 ps: it took ``u_desc_hi``'s read clock from +9.1 to
       -34.4 ps, so the script no longer moves a gate and stops the flow on
       a pin outside the window. The layout did not change (same DEF).
       Hold and setup are met (see the hold case below).
     - The tree script's lines in the log of the partition's clock tree
       stage

The cases worked without a fault:

- Steady phase. In the workload's measuring window each gated clock rises in
  exactly the cycles whose enable is high, and every memory reads, writes and
  returns what the base's does at every edge. Over the whole run each gate
  gives one edge per enabled cycle, plus two at power-up while its enable is
  unknown, at which the model does nothing.
- Scan. With ``scan_en`` high every gate passes every edge. The scan shift
  simulation of the low-power partition's netlist passes through its four
  chains of 830 flops. Capture was not simulated with the scan flops, and
  the equivalence check holds ``scan_en`` low.
- Hold at the fast corner. The worst hold at a register file input is
  +19.0 ps (``u_free`` write data) against the base's +14.0 ps, the gates'
  enables hold by +121.9 ps or more, and their setup at the slow corner is
  +177.2 ps or more. The layout has 866 hold buffers against 894, and 76 on
  buffer chains into the register file inputs against 125, because it pads
  the descriptor write data once ahead of the split to both memories (61
  buffers shared) where the base padded each branch.
- Enqueue-ready decision. The free count, ready, prefetch count, stored words
  and read pending are the base's in every cycle of ``workload``, ``pool``,
  ``races`` and ``core_reset``. Gating ``u_free`` hides nothing from the
  count or the prefetch, which takes read data only in the cycle after an
  enabled read. At the slow corner the free count passes by +194.7 ps (base
  +161.5 ps), the stored words by +107.1 ps (+93.0 ps) and ready by
  +631.6 ps (+560.0 ps).
- A purge that meets a dequeue. Dequeue and purge never work on one VOQ, so
  the nearest case is a read and a write of one word at the same edge, which
  now come from two gates. It occurs at each memory but ``u_free``, 63 times
  at ``u_link_pg`` in ``races`` and 522 times in ``dead_destination``, and
  each read returns the old word, as in the base.
- Reset and ``scan_en`` in mid-traffic. ``core_reset`` gives the base's
  traces. With ``scan_en`` raised for three cycles in every hundred, in the
  clock's high phase, and lowered in its low phase, the gates give extra
  edges (2,391 read edges for 1,859 reads at ``u_port0.u_desc_lo`` in
  ``workload``), the memories act exactly as in the base and the bench
  passes. The four-state check passes on the low-power RTL, and on the base
  top's final netlist with the low-power partition's.
- Figures. The enables' duties, the 1.345 pJ on each rise and each fall of a
  register file clock pin (2.29 mW a pin), the 22.9 mW of clock pin power
  and the 20.7 mW of rank 1 agree with the base's activity and power
  reports. The low-power sign-off measures 17.82 mW in the register files
  against 38.53 mW.

The review ran no DRC, LVS or drop check of its own and did not time the
layouts again. Its timing and power figures are read from sign-off's
reports. Timing through the SRAMs rests on their typical views, so those
figures are estimates. The layouts reviewed are those of commit ``a120a6d``,
and a later rebuild of the partition was not reviewed. It adds the
buffer ahead of the clock root (LP3), and its layout follows from that.

Review of release 1.5
---------------------

A review of release 1.5, commit ``8d939ce``, found the four cases below in
the released tops' timing, the low-power top's function, the pictures and
the hand-off models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Each top's sign-off read its partitions through layout views whose
       setup and hold checks carry no derate, so it timed paths into a
       partition 18 to 22 ps optimistic at SS, which flat timing alone
       covered.
     - Medium
     - Every released top's sign-off reads partition views written with
       the partition's derates kept (``make port-signoff-views``), checked
       arc by arc against the layout views. All nine tops pass on them:
       paths into a partition lose 14.6 to 16.5 ps of setup at SS, and the
       figures are recorded again. The derivative's partition views carry
       the derates from its first layout.
     - Run ``q1_partition_check_derates``, ``make signoff-views-tests``,
       each top's sign-off
   * - Q2
     - ``lfu_top_lp`` reads ``ID`` 0x4C465501 and floors ``HOLDOFF`` at
       1,024, the function before release 1.2's late change, which every
       other shipped top has a revision with.
     - Medium
     - The late change was made in metal on the low-power top as
       ``lfu_top_lp_fix`` by release 1.2's script, and the README gives
       each configuration's ``ID`` and floor.
     - Run ``lfu_top_lp_fix``, ``make lp-final-checks``, its sign-off
   * - Q3
     - The low-power partition had no layout picture in ``doc/images``.
     - Low
     - Its routed picture is committed, with the derivative's placed and
       routed pictures at both levels and its ECO's.
     - ``make port-lp-routed-image``
   * - Q4
     - The hand-off model correlation left out the shift mode.
     - Low
     - The correlation covers the shift mode for every new level's models,
       and for the released levels' models. Every group held to the 5 ps
       limit passes in both modes. ``lfu_top_lp_fix`` reads +3.2 ps of
       setup (scan in) and +2.1 ps of hold (link-up) in the shift mode.
     - ``make handoff-correlation-1tc``, ``make handoff-correlation-shift``
       (run ``handoff_model_correlation_shift``)

Review of the one-class derivative's plan
-----------------------------------------

The derivative's plan (run ``lfu_1tc_plan``) was reviewed with the
specification's and the interface specification's One-class derivative
sections on commit ``e571ba8``. The review read the RTL in ``rtl/tc1/`` with
the frozen units it reuses, the partition's final layout and views, the
final top built on that partition, and the global route of the interface
ECO on that top. Six cases were worked through it: a link drop with all 32
VOQs frozen and purged, an APB read outside the derivative's counter map,
the enqueue-ready decision on the new partition, scan shift through the
memory clock gates and the new top SRAM, the ECO's scheduler routes against
``R``, and the drop at the top's two SRAMs. The derivative has no testbench
of its own yet, so the first two cases ran in the simulator on a directed
bench of the top's RTL, which is not in the repository. Timing was read with
OpenSTA on the partition's views and with the router's timer on the top, at
the slow corner unless a row says otherwise. The drop was estimated with
OpenROAD's grid analysis. The function, the counter map and the budgets'
sums hold. The faults below are in the plan's margins, its checks and its
drop plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan rounds every measured share up, but it takes the reset's
       340.0 ps as 340 ps, with nothing in hand where the other shares keep
       2.2 to 8.5 ps. Its own repeat check then fails on the layouts it was
       measured on. The route shares script of ``make tc1-port-routes``,
       run on the final top with the partition's current views, reads
       340.2 ps to ``u_port0`` and ends with ``reset 340.2 ps over 340 ps``.
       The core reset synchronizer stands at x = 195.5 um under
       ``u_port3``, so its output reaches ``u_port3`` in 190.5 ps and
       ``u_port0`` in 340.2 ps.
     - Low
     - The top moves ``u_core_reset`` between the partitions' reset pins
       and drives the four pins from one buffer of their own, kept from the
       repairs (run ``lfu_1tc_layout``). The reset budget is 300 ps on a
       share of 270 ps, and the final top reads 244.5 to 250.5 ps. Moving
       the synchronizer alone made it worse (459.5 ps at global route).
     - ``make tc1-port-routes`` on the final top
   * - D2
     - Every partition budget keeps 30 ps for the clock skew between the
       levels, which only flat timing checks. The plan unexports the
       partition's insertion target (``REGISTER_MEAN_PS``) and names no
       flat run. The project's flat timing script, run with the variables
       of the rule ``top-1tc-flat`` on the final top and the partition's
       current netlist and parasitics, fails. At SS the partitions'
       registers stand 34.3 to 40.1 ps before the top's register mean, and
       at FF 19.5 to 26.0 ps. The flat session's hold at FF misses by
       4.7 ps at ``link_up[16]``, because its port budgets count from the
       mean of both levels, which the early partitions pull 16.4 ps
       forward. The top's clock stage had read the
       partitions at -0.7 to +5.2 ps with views that gave the partition
       about 191 ps of insertion at SS (332.8 - 0.7 - 141.0 ps on its
       global route). The partition now in the build gives 152.9 ps at the
       same pin slew, and the older view script gives the same figure on
       it, so the partition's tree changed between two builds of the
       commit while the top kept the older balance.
     - Medium
     - The top was built again on the final partition's views. Flat
       timing puts the partitions' registers -12.7 to +2.0 ps from the
       top's mean, with setup +77.9 ps at SS and hold +11.0 ps at FF, and
       ``make top-1tc-flat`` is in the derivative's final checks, which run
       before its ECO. No insertion target was given to the partition:
       its top is built on its views after it in every run of
       ``make signoff``.
     - ``make top-1tc-flat`` (flat timing script, four runs)
   * - D3
     - The partition takes the low-power revision's ten gated memory ports.
       On the low-power top a gate's enable stuck at 1 survived every
       mutant run, and only ``make lp-gate-edges`` caught it. That script
       reads ``designs/lfu_top_lp.json`` and ``macros/fakeram_256x64.v``,
       so it can't run the derivative, and ``tools/tc1.mk`` holds no gate
       edge, scan shift or four-state rule. The directed bench of this
       review passes unchanged with the read enable of all 20 read gates
       tied to 1.
     - Medium
     - The gate edge script takes the design file and reads the macro
       models that it names (``--design``). ``make tc1-gate-edges`` runs
       it on the derivative, and the derivative's final checks hold it
       with the scan shift and four-state runs of both levels and the ECO.
     - ``make tc1-gate-edges``, ``make tc1-final-checks``
   * - D4
     - The plan gives the 128x64 3 mW over 361 um2. Sign-off adds those
       3 mW to the macro's own Liberty power, and the wrapper has no clock
       gate, so the clock pin alone takes 1.345 pJ at each edge, 2.29 mW
       at 850 MHz, and leakage adds 0.13 mW. The memory draws about
       5.4 mW, or 15 uW/um2. Only the east column's third M7 pair crosses
       it, 1.3 and 2.8 um inside its west edge, and its east 13.9 um reach
       M7 through its own M6 straps. An estimate on the final top (typical
       corner, activity 0.2, 20 mW a partition, sources at every crossing
       of an M7 strap with the chip's M8 straps) makes the 128x64 the
       top's worst point at 1.245% on VDD and 1.105% on VSS, against the
       top's share of 1.5%. With 3 mW alone it reads 0.690% and 0.621%.
       The same kind of estimate read the base's kept layout 0.29 points
       under sign-off (0.94% against 1.23% at the 64x28).
     - Medium
     - The east column runs every pair whose VDD strap stays in the core,
       so a fourth pair stands 12.1 um inside the memory. The plan gives
       the memory's whole load.
     - The top's sign-off drop check
   * - D5
     - The plan says that sign-off's drop check judges the 128x64 with the
       top's share, but ``signoff/lfu_top_1tc_impl.toml`` has the include
       of its sources commented out, and ``signoff/lfu_top_1tc_sources.toml``
       is not in the repository. The check would then feed each net over
       its block pins, which are the M7 straps along their whole length.
       The estimate of D4 fed that way reads 0.421% and 0.498% at the
       128x64, a third to a half of the drop with the chip's M8 crossings
       as sources, so the check could pass without judging the drop that
       the plan names. The ECO's configuration includes the missing file,
       and ``signoff validate`` stops on it with ``SIGNOFF ERROR``.
     - Serious
     - The file is written by ``make top-1tc-sources``, committed and
       included in the top's configuration.
     - ``signoff validate`` of both configurations, and the top's drop
       check
   * - D6
     - The plan judges the top's repair buffers against the floor that the
       specification's rule gives on the derivative's own routes, but the
       derivative's target rule passes only ``--level lfu_top_1tc``. The
       check therefore takes the base's floor of 375 (bar 450) and release
       1.2's bars. On the final top it fails both aims. It holds 527 load,
       slew and repair buffers, against a bar of 139.2 on its own floor of
       116, and its last global route leaves 23 gcell edges over the
       adjusted capacity. 11 of the 19 edges that the router lists lie in
       a gcell that holds a pair of the 10.8 um M5 straps (x 121, 132, 154
       and 164 um), where about one in 19 would by chance, so halving the
       via stacks did not clear them. Neither miss stands in
       ``signoff/pending``, and the run record ``lfu_top_1tc_aims`` that the
       plan cites is not in ``runs/``.
     - Low
     - The derivative's target check takes ``--repair-floor classes`` and
       the aim of no overflow. Both aims are judged in run
       ``lfu_top_1tc_aims``, and a miss stands in ``signoff/pending``.
     - ``make top-1tc-final-targets``
   * - D7
     - The class bits that one class ignores are not listed as unread
       inputs. The partition's sign-off run on this commit fails its
       structure check with ``2 unread inputs not listed under [[allow]]
       what = "unread_input": ing_data[39], sch_req_voq[0]``.
     - Low
     - Both are listed under ``[[allow]]`` in
       ``signoff/lfu_port_1tc_impl.toml``, with the reason that the
       derivative has one traffic class.
     - The partition's sign-off structure check
   * - D8
     - The plan's width rule, w = (25.2 + sqrt(635 + 32 C)) / 8, gives
       55.05 um and a height of 97.5 um for C = 5,367 um2, not 54.7 and
       98.1 um, which follow from C = 5,295 um2. The 984 sites round 984.2
       down, so the core of 5,365.7 um2 lies under the plan's own 5,367.
       Neither changes the outline, since the east column sets the height,
       and the final partition measures 56.74% against the bar of 56%.
     - Low
     - The plan's figures are corrected.
     - ``make port-1tc-final-targets``

The cases worked without a fault:

- Link drop. All 32 links of the directed bench drop at once with 1 to 5
  packets in every VOQ of every partition (93 a partition). Each walker
  visits the egress ports in rising order and posts 93 purge events with
  ``pcnt_voq`` = ``{p, 0}``. Each ``fence_walked[p]`` rises in the cycle in
  which its port's last purge event leaves the partition, ``DOWN`` reads
  all ones, every free count returns to 512, and each of the 128 counters
  ``c = {N, p}`` reads its port's packets. No credit word carries class 1
  units. A second phase sends random traffic and scheduler requests with
  random class bits, drops link 5 and destination 3 and restores them. In
  three seeds every descriptor of every partition is delivered or purged
  exactly once (2,004 to 2,068 sent), each response matches its request's
  destination, and the counters equal the purge events. The bench fails
  with the base's counter decode in ``core_regs`` and with the class bit
  set in the walker's events.
- Counters outside the map. Reads of 0xC00, 0xC04, 0xE40, 0xFF8 and 0xFFC
  end with ``apb_slverr`` and zero data. With 0xA5A55A5A written into the
  high half of counter 5's memory word, ``PCOUNT_HI[5]`` returns it after
  ``PCOUNT_LO[5]`` and again after the read of 0xC00, and ``PCOUNT_HI[9]``
  returns it after the other refused reads, so the latch holds. Counter 127
  (0xBF8 and 0xBFC) is served. ``ID`` reads 0x4C465512, and a ``HOLDOFF``
  write of 0 reads 2,048.
- Enqueue-ready decision. On the final partition the reset gate path uses
  59.0 ps of its 111 ps (+52.0 ps, the partition's worst setup, which the
  flow's own report reads as +16.0 ps). Ready to ``ing_ready`` passes by
  306.8 ps, the free count by 236.8 ps (its worst path is the dequeue's
  return through eight full-adder carries), and ready itself by 440.8 ps.
  At FF the reset gate keeps 21.1 ps of hold. At the top the reset through
  each partition's view to ``ingN_ready`` passes by 190.0 ps or more.
- Scan shift. The project's scan shift simulation passes through all 19
  chains of the final top with its partitions (484 or 485 flops in each
  partition chain, and 1,552, 1,553 and 69 in the top's). The memory gates
  pass every edge while ``scan_en`` is high. The 128x64 has no gate, and in
  shift its enable and write come from shifting flops, so it writes at
  random, as the base's 256x64 did. Both modes' constraints derate it, and
  the top's hold at FF is +9.7 ps in both modes on the partitions' views.
- ECO routes. The ECO's global route of the final top reads the requests at
  91.4 to 189.5 ps and the responses at 116.5 to 211.2 ps, under ``R`` of
  215 ps, with setup +22.3 ps and hold +38.0 ps. The four class bits have
  no check in the partition and are left out of the bus report. With the
  partitions 40.1 ps early (D2) the longest request still fits its budget,
  since 645 + 189.5 + 40.1 = 874.6 ps against 890 ps.

The review ran no sign-off of its own, no DRC or LVS, no typical corner and
no four-state run. The drop figures are estimates with an assumed activity
and partition power, and timing through the SRAMs rests on their typical
views, so those figures are estimates too. The partition's layout and views
were written again after the final top was built, so the top's figures
above are those of the top as built (D2). The directed bench is not in the
repository, and the derivative's own bench must carry its cases.

Review of the APB crossing repair
---------------------------------

The repaired APB crossing was reviewed on commit ``03f6dce`` by reviewers
who had no part in it. They worked from the statement of work and the plan
alone: the specification's APB crossing section and reset tables, the
interface specification's APB slave section and Clocks and resets table, and
the integration notes' rows for ``rst_n`` and ``pclk``. Each case below was
found from those documents, and only then checked against ``apb_regs`` and
``core_regs``. ``make apb-core-reset`` passes on all three configurations. A
directed bench of the top's RTL, which is not in the repository, ran the
cases marked as simulated. It is a zero-delay simulation like the project's
own, with ``clk`` at 1.176 ns and ``pclk`` at 10 ns. Edges ``E1``, ``E2``
and ``E3`` are the first three rising edges of ``pclk`` after the named
reset rises.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan lets a request launch at the same edge that aborts its
       access, because the launch rule asks only for a high status.
       ``rst_n`` rises between ``P0`` and ``E1``, and a write of 5,000 to
       ``HOLDOFF`` has its setup phase sampled at ``E2``. The status rises
       at ``E2`` and the registered status at ``E3``. At ``E3`` the access
       is open, the synchronized acknowledge is low and the status is high,
       so the request launches, while the registered status is still low,
       so the access is aborted. The master gets ``apb_slverr`` at ``E4``.
       The core side has been idle since about 5 ns after the rise, so it
       performs the write about 3.5 ns after ``E3``. The interface
       specification allows only service or an error that changes nothing
       for a setup at ``E2``. The RTL avoids it, because its launch also
       requires that the access is not being aborted at that edge. A copy
       of ``apb_regs`` with that term removed, which follows the plan's rule
       as written, ends the write with ``apb_slverr`` and leaves
       ``HOLDOFF`` at 5,000 at every one of ten rise phases (simulated).
     - Medium
     - The specification's launch rule names the term that the RTL has: no
       launch at an edge where the registered status ends the access. No
       design change.
     - ``make apb-core-reset``, case 3
   * - C2
     - The core reset test never sets up an access at ``E2`` or ``E3`` after
       ``rst_n`` rises. A write set up at ``P1`` after a fall up to 9.5 ns
       before ``P1`` is always set up at ``E1`` or in reset, and its own
       summary reads ``0 writes served`` in 1,940 cases. The check that a
       served write sets 5,000, which the specification describes, never
       fires, and the rule for the first served access is not exercised.
       The copy of C1 passes ``make apb-core-reset`` with no failed case.
     - Medium
     - The test's case 3 sets up a write of 5,000 to ``HOLDOFF``, or a
       read of ``ID``, at edges 1 to 5 after the rise, over 4 pulse widths
       and 25 rise phases, and fails on an error with 5,000 or a served
       access with 4,096; the copy of C1 fails it on all 100 writes at
       ``E2``.
     - ``make apb-core-reset``, case 3
   * - C3
     - ``rst_n`` is promised to work for any length, but the core and the
       APB side take it through separate synchronizers, ``u_core_reset``
       and ``u_core_reset_sync``, on separate branches of the net. Their
       flops (``DFFASRHQNx1``) need a low pulse of about 35 to 81 ps on the reset
       pin at the slow corner, for input slews of 5 to 80 ps. A write of
       ``HOLDOFF`` launches at ``P0``, and ``rst_n`` is low for 30 ps at
       ``P0`` + 1 ns. The pulse clears ``u_core_reset`` but not
       ``u_core_reset_sync``. The core leaves reset at ``R`` within 2.4 ns,
       reads the request high at ``R+3`` and waits for it to fall. The APB
       status never falls, so the access is neither answered nor aborted,
       the request stays high, and ``apb_ready`` stays low until
       ``presetn``. Where the pulse clears only the APB side, the write ends
       with ``apb_slverr`` but takes effect and is not undone. The test's
       shortest pulse is 100 ps. Found by reading the RTL and the
       synthesized top, and not simulated, since a zero-delay simulation
       can't show it.
     - Medium
     - The interface specification and the integration notes ask for a
       pulse of 100 ps or more, above the flops' 40 ps at the 12 ps slew
       that the base top's final layout gives their reset pins at SS. No
       design change.
     - None
   * - C4
     - An access set up while ``rst_n`` is low is said to end with
       ``apb_slverr`` 2 ``pclk`` cycles after its setup phase, but the APB
       slave can't open an access while its own synchronizer holds it.
       Both resets are low, ``presetn`` rises 5 ns after ``P0``, and
       ``rst_n`` stays low. The slave resets at ``E1`` and ``E2`` and opens
       the access at ``E3``, aborts it at ``E4``, and the master gets
       ``apb_slverr`` at ``E5``. A write set up at ``E1`` ends 4 cycles
       after its setup phase, one set up at ``E2`` after 3 (simulated).
       The plan's own words give a second case. A fall close to the next
       edge sets the error at the third edge after the fall, so an access
       set up at that edge ends 3 cycles later.
     - Low
     - The interface specification and the specification give 2 cycles
       once ``rst_n`` has been low for a ``pclk`` period and the APB side
       is out of its own reset, and at most 4 otherwise.
     - None
   * - C5
     - ``apb_ready`` is gated by the ``presetn`` pin, which can rise again
       before the first edge at which the slave resets. A read of ``ID``
       is answered at ``P0``, and ``presetn`` is low from ``P0`` + 2 ns to
       ``P0`` + 4 ns. At ``P1`` the slave's synchronizer output is low and
       every flop of the slave resets, while ``apb_ready`` is high and the
       master completes the read with 0x4C465501 (simulated). The data is
       right, but the port accepts a transfer at an edge where the logic
       behind it is in reset, and the reset section's statement that the
       ready output falls before that edge doesn't hold for this pulse.
     - Low
     - Open
     - None

The cases worked without a fault:

- Core reset pulses from 0.1 to 40 ns, falling between edges or across
  them, while a request is in flight, while the acknowledge is in the APB
  synchronizer, and after the answer but before the access ends. The
  status falls at once and rises at ``E2``. An open access that is not
  answered ends with an error set at the second edge after the fall, and
  within 4 ``pclk`` cycles of it. An answered access completes normally,
  and a write it made is undone by the reset as the reset table says.
  ``make apb-core-reset`` covers these.
- A core reset of 0.3 ns at 60 offsets across a read of ``PCOUNT_LO[3]``,
  followed at once by a read of ``ID`` (simulated). Every access ends. The
  counter read ends with zero data when refused, and the ``ID`` read is
  served unless it is set up at ``E1`` or ``E2``, which the interface
  allows. Read in the RTL, the core side's response registers hold while
  the acknowledge is high, and a slow read abandoned by an APB reset is
  not acknowledged.
- The first access after each reset. After ``rst_n``, a write set up at
  ``E1`` or ``E2`` ends with an error and changes nothing, and one set up
  at ``E3`` is served in 4 cycles, at ten rise phases. After ``presetn``
  alone, a write set up at ``E1``, ``E2`` or ``E3`` is served and reads
  back 5,000 (simulated). The acknowledge synchronizer has no reset, so a
  new request waits for an old acknowledge to fall.
- Back-to-back accesses. A launched access ends 4 cycles after its setup
  phase, and one set up behind it waits a cycle for the acknowledge to
  fall and ends after 5. Setup phases are therefore at least 5 ``pclk``
  cycles apart, as the specification's counter sweep assumes (42 core
  cycles).
- The clock ratio. A fresh request launches at ``E3`` at the earliest,
  more than 2 ``pclk`` periods after ``rst_n`` rises, and must reach the
  core's synchronizer by ``R+1``, at most 3 ``clk`` periods after the rise
  to be taken for an old one. The stated ratio of more than 5 ``clk``
  periods is therefore sufficient with margin, at 1.176 ns and at
  1.000 ns. The figures ``R+3``, "at most 5 ``clk`` periods" and the
  status edges agree with the worked cases.

The review ran no metastability, gate-level or timed simulation, so phases
within a flop's setup or recovery window were worked by hand only. The
directed bench and the copy of C1 are not in the repository.
