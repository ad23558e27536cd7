Outline for die cost: reshaping the partition
=============================================

The first outline took the partition's height (127.98 um) from the plan's
first estimate. The top's 2:1 outline then came to 324 by 162 um, with a
73 um east column that was mostly empty. The specification's goals on
``die_area_um2`` (7,700 um2 for the partition, 48,000 um2 for the top) left
that outline 4,488 um2 over. The partition was reshaped twice at the same
core area, with no change to the RTL, and every stage was rerun on each
shape.

First shape, 63.83 by 118.53 um
-------------------------------

A core of 62.748 by 117.45 um gave a 302.4 by 151.2 um top with 4.14 um
channels. Three runs stopped:

- The north register files' origins, rounded up onto the M4 track grid, lay
  above the core (MPL-0034). They are now rounded down at the north edge.
- The clock tree put ``u_link_pg``'s two clock pins under a branch of
  register file leaves alone, and the step after the tree stopped on it,
  although the pins were clocked 3.2 and 2.4 ps ahead of the registers'
  mean. The step now checks the arrival against a window of half the skew
  bound (12.5 ps). With the window set to 2 ps it stopped on
  ``u_desc_hi``'s read clock (+5.7 ps), as it must.
- The top's detailed route ended with 112 cut spacing violations on V6 of
  VSS at x = 282.58 um, where an east column M7 strap stood on the
  256x64's west edge and both the core's and the memory's M6 straps dropped
  vias to it. The east column's straps now start 4 um east of the last
  partition, which puts the second pair 1.3 um inside the memory.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0199]   Number of violations = 112.
   violation type: Cut Spacing
           srcs: net:VSS
           bbox = (282.5800, 24.1690) - (282.6120, 24.1770) on Layer V6

The outline review then showed that the 4 um least channel had no reason,
since no pin faces a channel, and that the south strip was 0.24 um short of
its least size.

Second shape, 64.96 by 116.37 um
--------------------------------

A core of 63.882 by 115.29 um, channels of 1.854 um and the partitions on
the row at 24.03 um give a 298.08 by 149.04 um top. The partition's first
route left 876 violations on M4 along the west register file column, where
its pins lay under an M5 track. The east column now steps 24 nm west of the
core's edge so that its pins lie 10 nm clear of a track, and the west column
follows it. The route then had no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - First shape
     - Second shape
   * - Partition die
     - 59.13 x 127.98 um, 7,568 um2
     - 63.83 x 118.53 um, 7,566 um2
     - 64.96 x 116.37 um, 7,560 um2
   * - Partition utilization, routed
     - 56.75%
     - 56.98%
     - 57.19%
   * - Partition hold buffers
     - 625
     - 749
     - 849
   * - Top die
     - 324 x 162 um, 52,488 um2
     - 302.4 x 151.2 um, 45,723 um2
     - 298.08 x 149.04 um, 44,426 um2
   * - Channels, east column
     - 4.04 um, 73.06 um
     - 4.14 um, 32.36 um
     - 1.854 um, 30.37 um
   * - Top global route, first and last route
     - 46 edges
     - 38, then 55 with the strap fix
     - 31, and 54 on the last incremental route
   * - Top detailed route
     - 0
     - 112 on V6, then not run
     - 0

Both shapes put the purge counters' pending counts along the whole south
strip, about 100 um2 of them in every 20 um, because the east column no
longer holds them. The top's global route overflows at a few edges of that
strip (0.1% of the die over 100%), each with free tracks. A trial at a
placement density of 0.50 in place of 0.55 left 29 such edges on the first
shape and was not taken.

The partition's scheduler budgets were recomputed for the new routes before
the partition was built again (``R`` = 220 ps, ``S`` = 165 ps), as the
specification's timing budgets section derives.
