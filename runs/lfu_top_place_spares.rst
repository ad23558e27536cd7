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
   * - Spare clusters and cells (gates and ties)
     -
     - 10, 180 (160 and 20)
     - 11, 198 (176 and 22)
   * - Spare cells in the final database, dont_touch, outputs unconnected
     -
     - 180, 180, 180
     - 198, 198, 198
   * - Clock tree buffers
     - 277
     - 389
     - 277
   * - Load and slew, timing repair buffers
     - 796 and 243, 1,039
     - 807 and 236, 1,043
     - 808 and 157, 965
   * - Hold and port buffers
     - 373 and 641
     - 354 and 637
     - 365 and 642
   * - Last global route, edges over the adjusted capacity
     - 46
     - 33
     - 39 (by 40 tracks)
   * - Setup at global route, flow's estimate
     - 97.97 ps
     - 41.09 ps
     - 68.77 ps
   * - Detailed route violations
     - 0
     - 0
     - 0
   * - Setup at SS and hold at FF, sign-off's slack check
     - +122.6 ps, +8.4 ps
     - +80.7 ps, +11.5 ps
     - +88.9 ps, +9.3 ps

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
