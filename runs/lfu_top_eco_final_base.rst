Interface ECO on the final base
===============================

The ECO's script ran on the routed database of the base signed off on the
final outline (layout of ``2580adc``). It found every band by query, so
nothing in it changed from the trial on the first outline's base
(``lfu_top_eco_present_base``) but the fill, and it reached GDS in under two
minutes:

.. code-block:: text

   eco: north channel M4, 180 tracks, 180 clear of straps
   eco: north channel M6, 135 tracks, 123 clear of straps
   eco: 59 blockages removed from the free rows
   eco: 168 pins on the east edge on M4, 146.844 to 130.812 um
   eco: 231 repeaters on 168 routes
   eco: 399 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Fill
----

The ECO was first run with the free rows' gaps left unfilled after the
repeaters, so that they would be the only cells it adds. Sign-off's well
check then failed, because a repeater's n-well reaches the row's taps only
through its neighbours:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail wells: 144 n-wells reach no tap (fill every row): 222.912,146.61 um, ...

The gaps are filled again with the base's fill cells, 2,191 of them. They
have no connection, and the target check gives them apart from the netlist's
cells.

Proofs
------

.. code-block:: text

   PASS  pin order: 168 scheduler pins, 0 out of the base order
   PASS  other pins: 494 pins besides the scheduler's, 0 differ from the base
   PASS  disturbed cells: 231 added, 0 resized, 0 moved, 231 in all, bar 1500; 0 removed;
         physical cells apart: 2191 added, 0 removed
   PASS  clock tree: 387 buffers, inverters and gates, 4605 sinks (4599 in cells), 389 nets,
         0 cells, 0 sinks and 0 nets' wiring differ from the base
   PASS  budgets: 168 scheduler ports, input 645 ps and output 590 ps wanted
   PASS  route: u_port0 request 151.2 ps and response 171.7 ps, R 220 and 220 ps from the partition's budgets

The equivalence check proved the ECO's final netlist equal to the base's
final netlist, register by register. Sign-off's frozen check against the
base's routed DEF found no change in ports, logic, clock tree, placement,
outline, pins or pin order, with the scheduler pins excepted, and counted
231 cells added, none removed, resized or moved, and 399 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial, first outline's base
     - Final base
   * - Repeaters added, cells resized and moved
     - 279, 0, 0
     - 231, 0, 0
   * - Top's share, longest request and response
     - 168.0 and 212.4 ps, against R of 170 ps
     - 151.2 and 171.7 ps, against R of 220 ps
   * - Scheduler paths in flat timing, setup at SS
     - +144.4 and +156.6 ps
     - +136.1 and +192.3 ps
   * - Scheduler paths in flat timing, hold at FF
     - +46.7 and +74.7 ps
     - +40.6 and +57.1 ps
   * - Flat timing, setup at SS and hold at FF
     - +68.1 and +8.8 ps
     - +86.2 and +7.4 ps
   * - Sign-off
     - groups only
     - SIGNOFF PASS, 30 checks, with ``--record``

The responses' share fell by about 40 ps because the final base carries no
hold buffer on them. The scan shift through all 19 chains and the four-state
run passed on the ECO's netlist. Setup and hold in sign-off equal the
base's (+112.1 and +10.6 ps), since the worst paths don't touch the bus, and
the drop is the base's (1.26% and 1.34%).

This layout is the ECO revision of release 1.0, commit ``6565ccb``. The
clean-clone rebuild of that commit (``lfu_top_signoff_outline``) gave the
same ECO checks and bus timing, and SIGNOFF PASS with 31 checks.
