Port partition placement: core size
===================================

The first placement used a 63.18 um by 127.98 um die, sized from the plan's
first numbers. It met the clock at the slow corner (worst slack +83 ps on the
free list count), but its utilization was too low for the target of 56% on
the final layout:

.. code-block:: text

   utilization: 51.77% (cells 2675 um2, macros 1404 um2, core 7880 um2)

The cell area still grows after placement. The expected growth is about
80 um2: some 200 clock buffers (30 um2), hold buffers on the register file
inputs (25 um2 for about 300 buffers, since only 6 to 9 inputs missed hold at
the fast corner with ideal clocks, by 3 ps at most) and repair after the tree
(25 um2). At 2755 um2 of cells the first core would end at 55.7%.

The core was sized so that the final layout lands at about 56.5%: cells of
2755 um2 and register files of 1404 um2 over 7362 um2, with the height kept
at 470 rows (126.9 um). That gives a core 58.05 um wide and a die of
59.13 um by 127.98 um with the core 0.54 um inside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core (um2)
     - Placed utilization
     - Final, expected
     - Worst setup slack
   * - before
     - 63.18 x 127.98
     - 7880
     - 51.8%
     - 55.7%
     - +83 ps
   * - after
     - 59.13 x 127.98
     - 7367
     - 55.3%
     - 56.4%
     - +87 ps

A trial clock tree on the second placement, with the flow's stock tree and
repair at the slow and fast corners, bounds the growth from above. Its
constraints were not read again after the tree, so the port delays stayed on
the ideal clock and hold on the input ports is overstated:

.. code-block:: text

   [INFO CTS-0018]     Created 245 clock buffers.
   [INFO RSZ-0046] Found 701 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1135 hold buffers.
   Design area 4235 um^2 57% utilization.

The final layout therefore lands between 56.4% and 57.5%, and the core
stays as it is. The trial's database was not kept.
