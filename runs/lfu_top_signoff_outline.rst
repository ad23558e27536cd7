Both levels signed off on the reshaped outline
==============================================

The base revision was taken through the whole flow again on the outline of
the outline runs (partition 64.962 by 116.37 um, top 298.08 by 149.04 um),
with the clock balance between the levels and the hold repair limited to
ends under the margin. Two faults stopped it on the way.

The partition's first whole sign-off failed on drop alone:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.53243 % (at most 0.5), 3.73 mV at _18429_ (53.73, 79.92)

The cell lay 4.4 um east of the nearest VSS strap on M5. The core's 5.4 um
pitch had put the next pair on the east register file column's halo, where
the grid generator drops it, so 6.5 um of rows beside the column fed their
current along the 18 nm M2 rails. A seventh pair of M7 straps over the
partition was tried first and left the same cell at 0.538%, since the fault
lay below M6. An M5 pair 0.3 um west of that halo took the worst VSS drop
to 0.33%, and the M7 plan went back to six pairs.

The top's detailed route on the first shape had stopped on V6 cut spacing
where an east column strap stood on the 256x64's edge, as the outline runs
describe. On the final outline the route had no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline, signed off
     - Final outline, signed off
   * - Partition die
     - 59.13 x 127.98 um, 7,568 um2
     - 64.962 x 116.37 um, 7,560 um2
   * - Partition setup, SS and FF
     - +50 ps
     - +51.7 and +127.4 ps
   * - Partition hold, SS and FF
     - +6.5 ps at FF
     - +30.9 and +8.7 ps
   * - Partition drop, VDD and VSS
     - 0.42% worst
     - 0.43% and 0.33%
   * - Partition placed cells, clock and hold buffers
     - 18,307, 276 and 752
     - 18,543, 323 and 894
   * - Top die
     - 324 x 162 um, 52,488 um2
     - 298.08 x 149.04 um, 44,426 um2
   * - Top setup, SS and FF
     - +123 ps at SS
     - +112.1 and +345.2 ps
   * - Top hold, SS and FF
     - +12.5 ps at FF
     - +37.1 and +10.6 ps
   * - Flat timing, setup at SS and hold at FF
     - +68.1 and +8.8 ps
     - +86.2 and +7.4 ps
   * - Partitions against the top's register mean, SS and FF, flat
     - -24.0 and -22.3 ps worst (``u_port2``)
     - -12.0 and -9.9 ps worst (``u_port1``)
   * - Top drop, VDD and VSS
     - 1.23% and 1.24%
     - 1.26% and 1.34%
   * - Top placed cells, clock and hold buffers
     - 26,661, 425 and 790
     - 27,187, 355 and 430
   * - Top global route, edges over the adjusted capacity
     - 46 on the first route
     - 28 on the last incremental route (30 by the router's note), each
       with free tracks
   * - Router and DRC violations
     - 0 and 0 at both levels
     - 0 and 0 at both levels

Both whole runs gave SIGNOFF PASS with ``--record``: the partition's with
28 checks passing and the top's with 29, the levels check reading the
partition's report. The partition's release run (``--release``) then passed
with every recorded figure compared. The own checks on the final layouts
(``make final-checks``) passed: flat timing in both modes at both corners,
the scan shift through all 19 chains, the four-state runs on RTL and
netlist, and the target checks of both levels.

The partition carries more hold buffers than on the first outline. Most of
them drive the scan input of the next flop, and a chain stitched on the
wider, shorter partition has more short hops. The top's count fell because
its repairs no longer pad ends that meet the margin.

Release 1.0
-----------

These layouts and runs are those of release 1.0, commit ``6565ccb``.
``make signoff`` from a clean clone of that commit, with the Makefile's
defaults, rebuilt every level to GDS and exited 0 after 95 minutes. It gave
SIGNOFF PASS for ``lfu_port`` (29 checks), ``lfu_top`` (30) and
``lfu_top_eco`` (31), and every own check of ``make final-checks`` passed.
Its sign-off figures, flat timing, ECO checks and bus timing equal the
recorded ones. Its partition target check gives the SLVT share as 97 of
18,543 cells (0.52%), where the README had 0.17% with no run behind it. The
line below is from the same check run again with the Makefile's arguments
on the release's final partition layout:

.. code-block:: text

   PASS  slvt: 97 of 18543 cells, 0.52%, bar 25%
