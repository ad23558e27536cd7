Port partition placement: free list count path
==============================================

With the partition RTL as committed in 9e9ab3b, the placed partition meets the
clock at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV
and 35 ps of uncertainty. The worst path is inside the RTL's free list
count, so it is left to the RTL:

.. code-block:: text

   Startpoint: u_purge.pending_take$_DFF_P_
   Endpoint: u_free_list.stored_words[7]$_DFF_P_
     130.8  u_purge.pending_take$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     420.9  _19267_/Y (INVx2_ASAP7_75t_R)        fanout 27
     493.6  _19268_/Y (INVx3_ASAP7_75t_R)        fanout 26
     638.7  _26750_/CON (FAx1_ASAP7_75t_R)       first of seven full adders
     969.7  _26765_/CON (FAx1_ASAP7_75t_R)
    1060.2  u_free_list.stored_words[7]$_DFF_P_/D
    1100.2  data required time
      40.0  slack (MET)

The path has 17 cells and 1060 ps of arrival. Seven full adders in a ripple
carry take 422 ps of it, and the two inverters that spread the purge's take
signal to 53 loads take 145 ps. The next endpoints are the same count's
bit 6 (+66 ps) and the walker's ``walk_left`` (+75 ps).
After the clock tree the 5% derate on the clock paths takes some of this
slack. A carry-lookahead form of the count, or a copy of the take register
beside the count, would give the path room in the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, synthesized
     - 16,103 (3,327 registers), 2284 um2 of cells
   * - Cells, placed
     - 17,421 and 1,178 taps, 2669 um2
   * - Cells after a trial tree and hold repair
     - about 18,800 (245 clock and at most 1,135 hold buffers)
   * - Worst setup slack, slow corner
     - +40 ps, TNS 0
   * - Worst hold slack, slow corner
     - +41 ps
   * - Worst hold slack, fast corner
     - -3 ps, TNS -13 ps, 7 register file inputs by 3 ps at most
   * - SLVT share
     - 16 of 17,421 cells
   * - Utilization
     - 55.3%, about 56.4% expected on the final layout

Hold is repaired after the clock tree, which was not built in this run. The
fast corner was timed on the placed database in a session of its own.
