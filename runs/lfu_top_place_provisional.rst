Top placement on a provisional partition view
=============================================

The top's RTL was synthesized with each partition as a black box, timed by
a view written from the partition's placed database with ideal clocks, and
placed through detailed placement at 1176 ps. The partition's final views
did not exist yet, so every figure here is an estimate.

Synthesis gave 20,155 cells, 4,598 of them registers. The flow added port
buffers, repair buffers and the scan enable tree, and swapped 4,592 flops
for scan flops. Three synchronizer first stages stayed plain.

.. code-block:: text

   scan: 4523 flops on clk and 69 on pclk swapped
   scan: chain 16, 2261 flops
   scan: chain 17, 2262 flops
   scan: chain 18, 69 flops
   pins: 336 ingress and credit pins on the west edge, in 354 slots
   worst slack max 120.75
   worst slack min -4.36
   tns max 0.00

The worst setup paths run from the west edge pins of ``ing3_data`` to
``u_port3``, about 250 um, and end 121 ps early against the view's setup
at the partition pin. The worst register path is the credit merge's pending
count (``u_credit0.pending_tc0[14]``, +137 ps). Hold is timed with ideal
clocks and is not repaired before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 324 x 162 um
   * - Setup, slow corner, derates in
     - +120.8 ps
   * - Placed cells (port, repair and scan enable buffers in)
     - 23,072
   * - Cell area
     - 3,424 um2

The partition is 59.13 um wide, so the die is set by its height and the east
column is 73 um wide. The early sign-off check passed on this placement
(sdc, constrained, exceptions and taps), and the crossings check passed on
its DEF. The partition views, hold, the clock tree and routing were not run.
