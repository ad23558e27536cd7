Top placement on the partition's placed views
=============================================

The top was synthesized and placed again with the partition's own abstract
and slow and fast views, written from its placed database. Those views
have ideal clocks inside the partition, so the figures remain estimates.

.. code-block:: text

   Note: [FLOW-040] 20126 cells, 4599 of them registers, area 19661.4; the clock
   of 1176 ps is met with 1 ps to spare, by an estimate of the layout
   worst slack max 83.69
   worst slack min -4.05
   tns max 0.00

The worst path is now the purge counters' flush. The stored count is read
from the 256x64 and the pending count is added to it in one cycle, and the
64-bit sum ripples through 22 cells:

.. code-block:: text

   u_purge_counters.data_count[2]/CLK  ->  u_purge_counters.ram_write_data[63]/D
   arrival 1015.0 ps, required 1098.7 ps, slack +83.7 ps
   (INV, AO32, OA33, AO331, AO221, then OR2, OR3 and OR4 cells along the carry,
    XOR2 and AO32 at the end)

Next come the fence sequencer's 21-bit cycle counter (``cycle_count[20]``,
+112 ps) and the pending counts' increment (``count[9]``, +120 ps). The
ingress paths to ``u_port3``, the worst on the provisional view, are no
longer among the worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Provisional view
     - Partition's views
   * - Setup, slow corner, derates in
     - +120.8 ps
     - +83.7 ps
   * - Worst path
     - ``ing3_data`` to ``u_port3``
     - purge counter flush sum
   * - Synthesized cells
     - 20,155
     - 20,126
   * - Placed cells (taps aside)
     - 23,072
     - 22,139
   * - Cell area
     - 3,424 um2
     - 3,379 um2

The early sign-off check passed on this placement (lock, taps, sdc,
constrained, exceptions), and so did the macros, grid and crossings checks
on its DEF. The partition has no typical view yet. One was written for these
runs with the shared view script, and the partition's flow should write its
own. Hold, the clock tree and routing were not run here.
