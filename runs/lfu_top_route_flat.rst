Top clock tree, route and flat timing
=====================================

The placed top was taken through the clock tree, global and detailed route
and the merged GDS on the partition's routed views, and then timed flat
with both netlists and each level's parasitics. The constraints are read
again after the tree, and a flow-only constraint file cuts the paths from
``scan_en``, which both sign-off modes hold constant, so that repair no
longer chases them.

Clock tree between the levels
-----------------------------

The tree builder balances each partition's clock pin by the clock tree
paths of its view. The flow then measures each partition against the top's
register mean at both corners, with the view's internal delay read at the
pin's slew, and puts a delay buffer ahead of a pin whose registers lie over
10 ps early. The first trials measured with the M5 wire values that built
the tree, and those read the register mean 26 ps later than extraction at
the slow corner and the partition pins 13 ps later. The buffers that this
chose left two partitions 44 ps late in flat timing:

.. code-block:: text

   flat: u_port2 registers 3327, clock mean 403.8 ps, +44.8 ps from the top's
   flat: u_port3 registers 3327, clock mean 403.3 ps, +44.3 ps from the top's
   flat: FAIL, func slow: u_port2 skew +44.8 ps, u_port3 skew +44.3 ps

The measure after the tree now estimates wires from the extraction rules,
and reads the view's delay at the pin's slew. Its figures then came within
4 ps of flat timing. In the kept run the partitions' pins sat 9 to 15 ps
early, and three of them got a buffer:

.. code-block:: text

   cts: u_port0/clk     -15.4 ps slow,  -12.1 ps fast from the register mean
   cts: u_port0 clock delayed by BUFx6f_ASAP7_75t_L, +4.5 ps slow, -2.9 ps fast
   [INFO RSZ-0032] Inserted 593 hold buffers.

The tree builder gave the 256x64 a branch of its own in some runs. Its clock
pin is then moved to the register leaf nearby whose arrival lies nearest the
register mean.

Global route
------------

Every run reported a few hundred gcell edges over the capacity that is left
after the platform's layer adjustment, all in the horizontal layers of the
south strip, where the west edge's buses run over the top's logic. The
router reported free tracks left on every one of them, and the detailed
route ended with no violation each time. A density of 0.35 with padding
brought the count down to a few edges, but it spread 2,500 cells and 2,500
nets into the north channel and added 2,100 repair buffers, so it was
dropped. The global route check now fails only on an edge without a free
track.

.. code-block:: text

   grt: overflow 470 over the adjusted capacity, worst setup slack 126.31 ps, 0 hold violations
   grt: Tightest area (144.8, 17.1) (147.1, 19.4) um: 106% of what detailed routing can fill; 0.3% of the die is above 100%.
   grt: every overflowing edge keeps a free track
   [INFO DRT-0199]   Number of violations = 0.

Flat timing
-----------

``make top-flat`` reads the top's final netlist and the partition's, links
the top with the partitions as modules, reads the partition's parasitics
under each instance and then the top's own, and times each mode at each
corner in a session of its own. It fails on a missing file, a driver with
loads and no parasitics, a negative slack, or a partition over 30 ps from
the top's register mean.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Partition skew, least to most
   * - func, slow
     - +68.1 ps
     - +37.3 ps
     - -6.9 to +7.2 ps
   * - func, fast
     - +381.2 ps
     - +10.9 ps
     - -3.2 to +1.4 ps
   * - shift, slow
     - +334.2 ps
     - +37.3 ps
     - -6.9 to +7.2 ps
   * - shift, fast
     - +776.8 ps
     - +10.9 ps
     - -3.2 to +1.4 ps

It failed on each of three bad inputs: a wrong instance path
(``no instance u_port9``), a missing parasitics file (``no file ...``), and
constraints that slowed the clock tree inside ``u_port2`` by a quarter
(``u_port2 skew +46.5 ps``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Density 0.35, padding 4
     - Kept run
   * - Setup, slow corner
     - +104 ps (ideal clocks)
     - +54.4 ps flat
     - +68.1 ps flat
   * - Hold, fast corner
     -
     - +12.2 ps flat
     - +10.9 ps flat
   * - Partition skew, worst
     -
     - -8.9 ps
     - +7.2 ps
   * - Edges over the adjusted capacity
     - 7 (before the tree)
     - 3
     - 470
   * - Router violations
     -
     - 0
     - 0
   * - Cells, fill and taps aside
     - 22,334
     - 29,198
     - 27,052
   * - Cells in the north channel west of the east column
     -
     - 2,500
     - 611 (168 port buffers, 443 hold buffers)

The 8 free rows of the north channel hold 367 hold buffers in the kept run,
on the scheduler request inputs, since hold repair and legalization do not
heed their soft blockage. They are not yet free for the ECO's repeaters.
Sign-off's own checks are recorded apart.
