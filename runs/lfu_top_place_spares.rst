Top placement: spare cells
==========================

Release 1.2 makes a new base of the top with spare gates for late changes
of its logic in the metal layers, as the specification's section on spare
cells plans them. Two placements of the spares were built through the
final layout, on the synthesized netlist and partition views of release
1.1, with 4 threads.

The first trial added the clusters after global placement, next to the scan
stitching, and let detailed placement legalize them with the other cells.
Placement kept every spare and the same 815 repair buffers, but legalization
moved its neighbours (total displacement 3,585.5 um against 3,543.3 um), and
the clock tree builder then made a different tree:

.. code-block:: text

   [INFO CTS-0018]     Created 381 clock buffers.
   [INFO CTS-0018]     Created 8 clock buffers.

against 266 and 11 on the base. The repair after the tree and after global
route followed it, and the final top carried 807 load and slew and 236
timing repair buffers, 1,043 in all, over the bar of 1,039. Setup at
sign-off's slow corner fell from 122.6 ps to 80.7 ps.

To tell the spares from the moved cells, the spares were removed from that
first placement and the tree built again. It made the same 381 and 8
buffers, so the tree follows the moved cells, and the spares
themselves play no part in it. A rebuild of the base placement without
spares in the same build folder made 266 and 11 again, with the base's
displacement and wire length.

The second trial adds the spares after detailed placement, each cluster in
free sites of one to four rows nearest its place, so that no placed cell
moves. The free sites lie up to 11 um from the places, and the script adds
clusters until no point of the strip or column is farther than the 35 um
reach from one, which took 8 clusters in the strip where 7 had served
before. The tree is then the base's, and the repair needs fewer buffers
than the base did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Spares after global placement
     - Spares after detailed placement
     - New base, 18 gates a cluster
   * - Spare clusters and cells (gates and ties)
     -
     - 10, 180 (160 and 20)
     - 11, 198 (176 and 22)
     - 11, 220 (198 and 22)
   * - Spare cells in the final database, dont_touch, outputs unconnected
     -
     - 180, 180, 180
     - 198, 198, 198
     - 220, 220, 220
   * - Clock tree buffers
     - 277
     - 389
     - 277
     - 378
   * - Load and slew, timing repair buffers
     - 796 and 243, 1,039
     - 807 and 236, 1,043
     - 808 and 157, 965
     - 853 and 0, 853, and 74 cells rebuilt by repair
   * - Hold and port buffers
     - 373 and 641
     - 354 and 637
     - 365 and 642
     - 473 and 644
   * - Last global route, edges over the adjusted capacity
     - 46
     - 33
     - 39 (by 40 tracks)
     - 30 (by 30 tracks)
   * - Setup at global route, flow's estimate
     - 97.97 ps
     - 41.09 ps
     - 68.77 ps
     - 76.07 ps
   * - Detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - Setup at SS and hold at FF, sign-off's slack check
     - +122.6 ps, +8.4 ps
     - +80.7 ps, +11.5 ps
     - +88.9 ps, +9.3 ps
     - not run
   * - Setup and hold in the flow's final report
     -
     -
     -
     - +91.4 ps, +11.6 ps

On the second trial's final layout and parasitics,
``flow/lfu_top/endpoint_slack.tcl`` times 5,313 register endpoints at the
slow corner. The specification's reach of a spare rests on these figures.

.. code-block:: text

   slack: 5313 register endpoints
   slack:   0.0% of endpoints at or below 85.0 ps
   slack:   1.0% of endpoints at or below 131.9 ps
   slack:  50.0% of endpoints at or below 262.9 ps
   slack: 9 endpoints below 100 ps

The worst endpoint moved from an ingress input (``ing3_data[24]``, 122.6 ps)
on release 1.1 to a credit merge register (``u_credit3``, 88.9 ps), with 86
fewer timing repair buffers. The placement was built once more from the
committed scripts and came out the same, so the later stages were not
redone. The final database of the second trial is
``build/top_flow/final/lfu_top.odb``.

The release 1.1 figures are those of its sign-off run and of its class
report on its final layout. The trials' timing comes from sign-off runs
with ``--only slack,electrical,structure`` (and ``placement`` on the second),
which passed every check they ran. The second trial's ECO ran unchanged on
its routed base (``make eco-final``): 232 repeaters on 168 routes, 400 nets
routed again, and every spare cell in the same place with its outputs
unconnected. Not run on either trial: the whole sign-off, flat timing, the
IR drop and the target check, which does not yet count the spare cells
apart.

New base with the present mix
-----------------------------

After the review of the spare cells each cluster was given an ``AO332x1``
and a second ``AND2x2``, and ``XOR2x1`` took the place of ``XOR2x2``, so a
cluster is 18 gates and 2 ties. The new base was built from the committed
scripts with this mix through the final layout and the class report, with 4
threads. Its placement log places the same 11 clusters as the second trial,
each 1.82 um2:

.. code-block:: text

   spares: strip 8 clusters 36.72 um apart, farthest point 33.86 um from the nearest, reach 35.0 um
   spares: column 3 clusters 39.51 um apart, farthest point 34.83 um from the nearest, reach 35.0 um
   spares: 11 clusters, 220 cells, 198 gates and 22 ties, 20.05 um2

Before the spares were added, the other cells were placed exactly as on
the second trial (the same displacement of 3,543.3 um and the same wire
length after detailed placement), yet the clock tree builder made 367 and 11 buffers where it had
made 266 and 11. Repair then needed no timing repair buffer, and 473 hold
buffers against 365. The tree builder's log gives a likely cause, though
no run isolated it. Its leaves aim at a slew of 37.5 ps at the registers
where the rows have room for their buffers. On the second trial the leaves
ended at 45.1 ps with 266 buffers, and on this base at 37.6 ps with 367,
so the two spare mixes, which fill different free sites, left the builder
different room near the registers:

.. code-block:: text

   second trial  CTS-0018  Created 266 clock buffers.
                 CTS-0901  Latency 120.9 - 348.3 ps, skew 227.4 ps, largest slew at a register 45.1 ps, wire 9718 um
   new base      CTS-0018  Created 367 clock buffers.
                 CTS-0901  Latency 131.8 - 361.6 ps, skew 229.7 ps, largest slew at a register 37.6 ps, wire 9939 um

Sign-off of this base gave setup +101.4 ps at SS and hold +8.8 ps at FF
(whole run with ``--record``), against the flow's +91.4 and +11.6 ps below. The figures in the last column come from the
class report (``final/buffer_classes.txt``), the judge of the last global
route (``route/judge.log``) and the flow's final report (``6_finish.rpt``),
which is the flow's own timing and not sign-off.

``make top-spares`` on this base times 5,309 register endpoints and counts
the free tracks at each cluster:

.. code-block:: text

   slack:   1.0% of endpoints at or below 124.0 ps
   slack:  50.0% of endpoints at or below 269.5 ps
   slack: unit u_fence_sequencer       945 endpoints, worst   91.6 ps at u_fence_sequencer.holdoff_end[19]$_SDFF_PP0_/D, reach 22.6 um, c09 at 9.3 um
   slack: 0 of 5309 endpoints (0.00%) lie beyond their reach from the nearest of 11 clusters
   spares: c05 at 207.50 10.39, window x 172.50 to 242.50, y 2.16 to 45.40 um, M4 901 tracks, 3 free west, 2 east, 2 across, M6 676 tracks, 35 free west, 35 east, 24 across
   row use: strip rows 5948.2 um2, cells 2602.5 um2 (43.75%), of which spares 14.58 um2, 43.51% without them

The track count failed as it should on release 1.1's final layout, which
has no spares, and on the second trial's placement, which has no routing
(the folders cut from the paths):

.. code-block:: text

   spares: no spare cell in .../final/lfu_top.odb
   spares: no routed wire on M4 in .../place/placed.odb

Not run on the new base: any sign-off check, flat timing, the IR drop, the
target check and the ECO. The reach rests on the wire figures of the
specification, and no change was timed with its added wires.


Endpoint count on flops alone
-----------------------------

The slack script took every pin named ``D`` for a flop's data pin, so its
counts above also hold the fourth inputs of ``AND4x1``, ``AND5x1``,
``OR4x1`` and ``OR5x1`` gates, with the slack of the worst path through
them. It now skips any pin whose cell is not sequential. Run by hand with
the commands of ``make top-spares`` on a copy of the new base's final
layout and parasitics, as ``make signoff`` rebuilt them from release 1.2,
it times 4,597 flops, and 712 gate inputs drop out:

.. code-block:: text

   slack: 4597 register endpoints
   slack:   1.0% of endpoints at or below 120.4 ps
   slack:  50.0% of endpoints at or below 266.6 ps
   slack: 0 of 4597 endpoints (0.00%) lie beyond their reach from the nearest of 11 clusters

The worst endpoint of every unit is a flop and keeps its slack, reach and
nearest cluster. The reach at the 1% slack falls from 33.9 to 32.6 um,
against the clusters' pitch for 35 um, and no endpoint lies beyond its own
reach.
