One-class derivative: plan
==========================

The derivative serves a switch that carries one traffic class per egress
port. It is the design at ``NUM_TC = 1`` with the low-power revision's memory
clock gates, the late change in its RTL, and an outline of its own. Its
limits add a cell ceiling of 28,000 at each level, a die of at most
6,800 um2 for the partition and 42,000 um2 for the top, 3 mW for the top's
128x64 and 1 mW for the 64x28, and the low-power revision's power goals of
38.3 and 166.0 mW. This record gives the sizes from the first synthesis,
both outlines with their arithmetic, the macros, the strap and strip plan,
the partition's budgets and the top memory's timing and drop. Figures from
a layout name the run that gave them.

Sizes from the first synthesis
------------------------------

The partition was synthesized from ``rtl/tc1/`` (``make port-1tc-synth``)
and the top from the derivative's top files with the partition as its view
(``make top-1tc-synth``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Against two classes
   * - Partition
     - 9,471
     - 1,945
     - 16,055 and 3,327 in the low-power partition
   * - Top's own logic
     - 14,244
     - 3,181
     - 20,152 and 4,599 in the base top

Half the VOQs take the partition's registers from 3,327 to 1,945, since
each VOQ keeps head, tail, count and head length in flops. The top loses
half its pending purge counts (1,280 count bits and 128 written bits
against 2,560 and 256). The base placed 1.15 times its synthesized cells in
the partition and 1.12 times at the top, so the planned sizes are 11,000
cells for the partition and 16,000 for the top, spares apart. Both stand
well under the ceiling of 28,000.

Partition outline
-----------------

The core is sized by the specification's rule of 56% utilization, counted
as cells and macros over the core, with half a point in hand. The
low-power partition placed 1.24 times its synthesized cell area, so the
derivative's 1,290 um2 of synthesized cells come to about 1,600 um2 placed,
and its spares to about 28 um2. With the five register files' 1,405 um2 the
core needs (1,600 + 28 + 1,405) / 0.565 = 5,367 um2.

Its shape is chosen for the smallest top. The top is twice as wide as
tall, its height is the partition's plus the north channel and the south
strip (at least 32.64 um), and its width is four partitions with their
channels and an east column. The width that equal demands on both sides
give is w = (25.2 + sqrt(635 + 32 C)) / 8 = 55.05 um for C = 5,367 um2, with
a height of 97.5 um. The east column's three register files stand 100.8 um
tall, so the height is bound by them and not by the top: the core takes
374 rows (100.98 um), the least that holds the column on the M4 track
grid, and 984 sites (53.136 um) for its area, which rounds 984.2 sites down
to a core of 5,366 um2. The die adds 0.54 um on every
side, for 54.216 by 102.06 um (5,533 um2), under the ceiling of 6,800 um2.
A taller partition would not lower the top, since its height is already
the least, and a shorter one can't hold the column.

The macros stand as in the base: ``u_desc_hi``, ``u_link_dq`` and
``u_link_pg`` against the east edge from the north corner down (R0, pins
west), ``u_desc_lo`` and ``u_free`` against the west edge (MY, pins east).
The pins keep the base's order, 42 scheduler pins on the north edge
between the columns and 198 others on the south edge.

Top outline
-----------

``flow/lfu_top/outline.tcl`` sizes the top from the partition's LEF. The
partitions step by 56.064 um (54.216 um and a channel of at least 1.8 um
rounded up to the 0.192 um grid), so the channels are 1.848 um. The row is
2.304 + 3 x 56.064 + 54.216 = 224.712 um wide. The height is the
partition's 102.06 um with the north channel (8.64 um) and the south strip
(at least 24 um), 134.70 um, rounded up to whole 2.16 um steps: 136.08 um.
The width is twice that, 272.16 um, and the die is 37,036 um2, under the
ceiling of 42,000 um2 and 7,390 um2 under the base's 44,426 um2. A die one
step lower (133.92 um) would leave a strip of 23.2 um, under the 24 um that
the west edge's 336 ingress and credit pins need. The partitions stand on a
row at 25.38 um, so the strip is 25.38 um, 1.35 um more than the base's,
and the east column is 47.45 um wide against the base's 30.37 um.

The top's memories:

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Place
   * - ``fakeram7_128x64`` (purge counters)
     - 16.72 by 21.6 um
     - Against the east edge, level with the partitions' south edge, pins
       facing west toward the flush logic
   * - ``fakeram7_64x28`` (event log)
     - 14.63 by 6 um
     - In the strip at the west end of the east column, centred between
       the column's first two M7 pairs and midway between the chip's first
       VDD and VSS M8 straps

The 128x64 can't be turned, since its pins and supply straps are on M4.

Strap and strip plan
--------------------

The base's top missed its two layout aims at the same places: its last
global route left 30 gcell edges over the router's adjusted capacity at
the M5 straps of the south strip, whose via stacks to the rails take M4
tracks that the crossing routes need, and repair buffered 389 routes that
their driver, sized up once, would reach. The derivative's plan against
the first cause, from its first run:

- The top's own M5 straps stand 10.8 um apart, twice the base's pitch, so
  the strip holds half the via stacks. The rails then carry a row's
  current at most 5.4 um to a strap.
- The strip is 25.38 um tall, 1.35 um more than the base's, at the same die
  height, because the partition's height sets the die.
- The east column is 47.45 um wide, so the sequencer and the event log sit
  there beside the 128x64 and the strip keeps fewer of the top's cells
  (``flow/lfu_top/unit_places.tcl`` on the first placement).
- The M7 straps over each partition follow the 1 GHz grade's dense plan,
  clipped to the partition's width: 10 VDD and 9 VSS straps. The narrower
  partition holds the same five register files, so each strap would
  otherwise carry a fifth more current than in the base.
- The east column's M7 pairs start 8.268 um east of the partitions, so
  that the third pair stands 1.3 um inside the 128x64. The first route,
  with the base's 4.0 um, put a VDD strap 1.2 um west of the memory and
  left 70 V6 cut spacing faults where the memory's own M6 straps drop vias
  beside it.

Against the second cause the layout is judged at global route, with the
buffers counted by class against the floor that the specification's rule
gives on the derivative's own routes. The attempts and their figures are
in the run record ``lfu_top_1tc_aims``.

Partition budgets
-----------------

The base's partition took ``S`` and ``R`` as estimates, and the 1 GHz
grade's top then measured 222 ps where its partition had taken 165 ps
(review case Z3). The derivative's are measured on its own top at the slow
corner, with extracted wires on its final layouts
(``flow/lfu_top_1tc/port_routes.tcl``), and ``R`` by the interface ECO's
bus report on the global route of the ECO run on the first of them. The
top's own checks leave these routes slack, since each partition input is
registered at its pin, so they moved by some 20 ps from one layout to the
next, and each share is taken above the larger measure.

.. list-table::
   :header-rows: 1

   * - Route
     - Measured
     - Taken
     - Partition budget
   * - West edge into ``u_port3``, ``S``
     - 261.5 and 278.6 ps
     - 300 ps
     - 530 + 300 + 30 = 860 ps in
   * - ``u_port3``'s ready to the west edge
     - 157.8 and 103.9 ps
     - 160 ps
     - 470 + 160 + 30 = 660 ps out
   * - ECO, ``u_port0``'s westmost response, ``R``
     - 211.2 ps
     - 215 ps
     - 645 + 215 + 30 = 890 ps in, 590 + 215 + 30 = 835 ps out
   * - Reset to a partition, from the registers' mean
     - 340.0 and 365.8 ps to ``u_port0``
     - 270 ps, with the top's fix below
     - 270 + 30 = 300 ps

``S`` is larger than the base's estimate of 165 ps, and the larger input
budgets cost the partition nothing. The reset is the exception. On the
first layouts the partitions' reset pins hung at the leaves of the top's
reset tree, whose synchronizer the placer put under ``u_port3`` beside the
sequencer, so the reset reached ``u_port0`` 120 ps later than ``u_port3``.
The reset also forces ``ing_ready`` low through one gate, and that path
takes both the reset's and the output's budget. Budgets of 410 and 660 ps
left it 71 ps, and the partition's layout missed setup there by 21 ps at
its clock tree stage. The top therefore moves the synchronizer between the
partitions' reset pins after global placement and drives those four pins
from one buffer of their own, which the repairs leave alone
(``flow/lfu_top_1tc/global_place.tcl``). Moving the synchronizer alone gave
460 ps at global route, and the buffer without protection was rebuilt into
the reset tree (326 ps). The budget keeps the base's 300 ps, which leaves
the reset gate's path 1,176 - 35 - 300 - 660 = 181 ps, and
``make tc1-port-routes`` holds the final top to the shares of 300, 160 and
270 ps. The base's ECO read 219.5 ps at global route and 169.0 ps after its
detailed route, so ``R`` keeps a margin for the final routes.

The top's memory
----------------

The 128x64 has a typical view only, which takes 10% either way, like the
other SRAMs. Its paths are those of the base's 256x64 with one address bit
less, and the flush pipeline registers each side of it. Its power is 3 mW
over 361 um2, 8.3 uW/um2 against the 256x64's 5.7 uW/um2 (4 mW over 702 um2),
so its drop per strap is higher. The third M7 pair over it and its own M5
and M6 grid (``flow/lfu_top_1tc/pdn.tcl``) feed it, and sign-off's drop
check judges it with the top's share of 1.5%.

What was not run
----------------

The outline arithmetic above rests on an estimate of the placed cell area
(1.24 times the synthesized), which the partition's final layout replaces
(the specification's Sizes section gives the figures). The budgets rest on
the first layout's global route and are measured again on the final top.
