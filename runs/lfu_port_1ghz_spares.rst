1 GHz grade: spare cells of both levels
=======================================

The spares of the 1 GHz grade were planned on the grade's first partition
layout and on release 1.2's top, and the new hooks were run on copies of
their detailed placements. Every session ran by hand in laypnr with the
committed scripts, on copies in a scratch folder, with at most 4 threads,
so that no layout in the build folder was touched.

Slack basis
-----------

``flow/common/endpoint_slack.tcl`` timed the grade's first partition
layout (built by ``make port-1ghz-final`` without spares) with
``constraints/lfu_port_1ghz/func.sdc`` and the flow's parasitics, and
release 1.2's final partition with its own constraints:

.. code-block:: text

   1 GHz     slack: 3327 register endpoints
             slack:   0.0% of endpoints at or below 73.5 ps
             slack:   1.0% of endpoints at or below 99.1 ps
             slack:  50.0% of endpoints at or below 298.0 ps
   850 MHz   slack:   1.0% of endpoints at or below 149.7 ps
             slack:  50.0% of endpoints at or below 335.3 ps

Release 1.2's final top, timed with the grade's constraints and the 850 MHz
partition views, has its worst register endpoint at -84.4 ps, as the grade
plan's timing of that top alone found, and 1% at -51.3 ps. The first run
of the script counted 4,119 endpoints on the partition, of which 792 were
the ``D`` inputs of ``AND4x1``, ``AND5x1``, ``OR4x1`` and ``OR5x1`` gates.
The script now skips pins of cells that are not sequential, and the run
record ``lfu_top_place_spares`` gives release 1.2's corrected figures.

Hook trials
-----------

The first version of the shared procedures kept release 1.2's rules (a
whole cluster as a block of one to four rows, the count raised by one a
line while a point lay beyond the reach), with one to four lines an area.
At 35 um on release 1.2's top placement with its spares removed, it chose
one line and placed the same 220 cells at the same places with the same
connections as release 1.2 (0 of 220 records differed). At the grade's
reach the block rule failed, first with the count raised and then with
clusters added at the farthest point:

.. code-block:: text

   spares: strip with 116 clusters in 2 lines leaves a point of its rows 21.98 um from the nearest
   spares: no layout of clusters meets the reach in the logic: the free rows nearest to 29.00 73.03 um in the logic lie 25.68 um away, beyond the reach

On the top at 14.8 and 18.4 um, more clusters did not cover the strip's
rows under ``u_port3`` and the count ran past 100. In the partition, the
middle rows held no free block of one to four rows within 25 um of their
centre, since detailed placement leaves the free sites in gaps of a few
sites (54% of the row length free, few gaps over 1.7 um). The procedures now
try one to four lines, straight or staggered, with up to three more
clusters a line than meet the reach at the clusters' exact places, add a
cluster at the farthest point while it lies beyond the reach, and place a
cluster cell by cell in the nearest free gaps where no block lies within a
quarter of the reach.

Test on copies
--------------

A test script (not committed) read a copy of each detail-placed database,
sourced the hook, and compared every cell's master, place, orientation and
status before and after. It checked that every added cell is a
``spare_`` cell, placed and dont_touch, with each input on its cluster's
tie net and each output open, that the tie nets are dont_touch, and ran
``check_placement``. The partition's run sourced
``flow/lfu_port_1ghz/detail_place.tcl`` with ``SPARE_REACH_UM`` at 25, as
the grade's settings give it:

.. code-block:: text

   spares: logic 13 clusters, 12 in 3 straight lines 28.82 um apart and 1 added, farthest point 24.98 um from the nearest, reach 25.0 um
   spares: 13 clusters, 286 cells, 260 gates and 26 ties, 27.67 um2
   test: 18726 cells after, 286 added, 0 of the 18440 cells before moved or changed, 26 nets added
   test: 0 faults among the added cells

``check_placement`` found no violation, and the DEF that the hook wrote
has 18,726 components against the flow's 18,440. A hook that moved one
buffer by a site and put a spare onto another cell failed the same test:

.. code-block:: text

   test: changed rebuffer97: 41904 81000 MY PLACED INVx1_ASAP7_75t_R -> 41958 81000 MY PLACED INVx1_ASAP7_75t_R
   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The top's hook ran on release 1.2's placement with its spares removed:

.. list-table::
   :header-rows: 1

   * - Reach
     - Clusters
     - Cells, area
     - Cells moved, faults, placement violations
   * - 35 um
     - 11 (8 strip, 3 column)
     - 220, 20.1 um2
     - 0, 0, 0
   * - 25 um
     - 19 (13, 6)
     - 380, 34.6 um2
     - 0, 0, 0
   * - 22 um
     - 27 (18, 9)
     - 540, 49.2 um2
     - 0, 0, 0
   * - 18.4 um
     - 36 (23, 13)
     - 720, 65.6 um2
     - 0, 0, 0
   * - 15 um
     - 51 (35, 16)
     - 1,020, 93.0 um2
     - 0, 0, 0

With the partition's 13 clusters from its copy and the flops of its first
final layout, the endpoint script finds one endpoint beyond its reach:

.. code-block:: text

   slack: 1 of 3327 endpoints (0.03%) lie beyond their reach from the nearest of 13 clusters
   slack: beyond   89.8 ps, reach 21.9 um, c07 at 22.1 um, u_table.count[61][9]$_SDFFE_PP0P_/D

Not run: a layout of either level with its spares through the clock tree,
routing and sign-off, the hooks inside the flow's own detailed placement
step, the equivalence check of a netlist with spares, and the track count
at the spares. The top's counts rest on release 1.2's placement, which
stands in for the grade's own.
