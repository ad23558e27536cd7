One-class derivative: layouts
=============================

This record gives the runs that decided the derivative's partition and top
layouts after its plan (run ``lfu_1tc_plan``): two router faults, the
partition's budgets and the reset to the partitions. The derivative's top
aims for overflow and repair buffers have a record of their own
(``lfu_top_1tc_aims``). All runs are on this machine's build, the partition
with ``make port-1tc-final`` and the top with ``make top-1tc-final``.

Partition route at the east column
----------------------------------

The first detailed route of the partition left 9 violations, all on M4 at
``u_link_dq``'s pins in the east column, shorts and spacing faults between
signal nets and VSS:

.. code-block:: text

   violation type: Short
           srcs: net:_01962_ net:VSS
           bbox = (45.3340, 36.6720) - (45.3700, 36.6960) on Layer M4

The pins lie 10 nm east of an M5 track, as in the base, and the next M5
track runs 14 nm east of them, over the 24 nm between the pins and the ends
of the register file's M4 supply straps. A via dropped there has an M4
enclosure that reaches a strap end. The router's own mending
(``finish_route``) gave up on all nine. The narrower partition has 34 um
between its macro columns against the base's 45 um, so more routes reach
the east column's pins. The fix keeps M5 off that track beside each east
column macro (an obstruction from 30 to 46 nm past the macro's edge,
``flow/lfu_port_1tc/macros.tcl``); the track west of the pins stays free.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Detailed route
   * - First layout
     - no overflow, setup +20.7 ps
     - 9 violations
   * - M5 kept off the track past the east column's pins
     - no overflow
     - 0 violations

Top route at the 128x64
-----------------------

The first detailed route of the top left 70 cut spacing faults on V6, all
on VDD at x = 251.6 um beside the 128x64:

.. code-block:: text

   violation type: Cut Spacing
           srcs: net:VDD
           bbox = (251.6000, 24.5530) - (251.6320, 24.5610) on Layer V6

The east column's M7 pairs started 4.0 um east of the partitions, as in the
base, which put a VDD strap 1.2 um west of the memory's edge, where the
memory's own M6 straps drop vias beside the core's. The base's column is
narrower and put its pair inside its memory. The derivative's pairs now
start where the third stands 1.3 um inside the 128x64
(``flow/lfu_top_1tc/straps.tcl``), and the detailed route has no violation.
After the review (case D4) a fourth pair stands over the memory's east half.

Partition budgets
-----------------

The partition was first laid out with the base's budgets. The top's shares
were then measured on the derivative's own tops at the slow corner
(``flow/lfu_top_1tc/port_routes.tcl``).

.. list-table::
   :header-rows: 1

   * - Top layout
     - Wires
     - West edge into ``u_port3``
     - ``u_port3``'s ready out
     - Reset to ``u_port0``
   * - First
     - global route estimate
     - 306.9 ps
     - 219.9 ps
     - 397.1 ps
   * - First
     - extracted
     - 261.5 ps
     - 157.8 ps
     - 340.0 ps
   * - Second, on the partition with budgets of 830, 660 and 370 ps
     - extracted
     - 278.6 ps
     - 103.9 ps
     - 365.8 ps
   * - Reset on its own buffer
     - extracted
     - 236.0 ps
     - 98.7 ps
     - 250.5 ps (``u_port3``; ``u_port0`` 244.5 ps)
   * - Kept: driver sizing, the synchronizer's inverter moved with it
     - extracted
     - 225.2 ps
     - 92.9 ps
     - 178.9 ps (``u_port3``; ``u_port0`` 177.7 ps)

The global route's estimates read 40 to 60 ps higher than extraction.
Budgets taken from them (870, 720 and 430 ps) left the path from ``rst_n``
through the reset gate to ``ing_ready`` -9 ps, and the partition missed
setup there by 91 ps at its clock tree stage. With budgets from the first
extracted layout (830, 660 and 370 ps) the partition closed, with that path
+52.6 ps at sign-off's slow corner, but the second top read 278.6 ps and
365.8 ps, over the shares taken. The top's own checks leave these routes
slack, so they move from layout to layout.

The reset was the one that could not be given a safe share: a budget of 410
ps left the reset gate's path 71 ps, and the partition missed setup there by
21 ps. Its cause was at the top. The placer put the core reset
synchronizer under ``u_port3`` beside the sequencer, which holds most of its
loads, and the four partitions' reset pins were leaves of the top's reset
tree, ``u_port0``'s 120 ps later than ``u_port3``'s. Moving the
synchronizer between the partitions alone made ``u_port0``'s reset 459.5 ps
at global route. A buffer of their own for the four pins was rebuilt into
the reset tree by the repairs (326.3 ps), and kept from them with
``set_dont_touch`` it holds every partition within 244 to 251 ps of the
registers' mean (``flow/lfu_top_1tc/global_place.tcl``). With the driver
sizing of run ``lfu_top_1tc_aims`` the reset rose again to 326 ps: the
synchronizer's output inverter stood 52 um east of it, and the reset went
there and back before the partitions' buffer. The inverter now moves with
the synchronizer. The budgets are 860 ps in, 660 ps out and 300 ps for the
reset, and ``make tc1-port-routes`` holds the final top to shares of 300,
160 and 270 ps: the kept layout passes with 225.2, 92.9 and 178.9 ps.

Flat timing of the final top
----------------------------

``make top-1tc-flat`` on the kept layouts:

.. code-block:: text

   flat: func setup worst slack 77.7 ps, total negative slack 0.0 ps
   flat: func hold worst slack 32.4 ps, total negative slack 0.0 ps
   flat: u_port0 registers 1945, clock mean 278.6 ps, -10.1 ps from the top's
   flat: func hold worst slack 12.7 ps, total negative slack 0.0 ps

The first line pair is the slow corner and the last line the fast one. The
partitions' registers stand -10.1 to +2.0 ps from the top's register mean at
both corners, within the 30 ps that the budgets allow. The interface ECO on
this top adds 227 cells, keeps the clock tree's cells, sinks and wiring, and
reads the scheduler routes at 150.6 ps (request) and 170.0 ps (response)
against ``R`` of 215 ps; flat timing of the ECO gives the scheduler bus
+152.9 ps (requests) and +214.6 ps (responses) of setup at SS. The review
(case D2) had found them 34.3 to 40.1 ps early on a top built before the
partition's last layout, whose tree had been balanced to older views.

What was not run
----------------

The reset buffer's protection was not tried without moving the
synchronizer. Neither the partition's nor the top's budgets were swept:
each change above follows a measured route.
