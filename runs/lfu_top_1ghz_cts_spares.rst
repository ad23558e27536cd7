1 GHz top clock tree without the spare cells
============================================

Release 1.2's base built 367 clock buffers on ``clk`` with its spare cells
and 266 without them (run record ``lfu_top_cts_spares``). The 1 GHz top
builds 362 with its 13 spare clusters. This run builds the grade's tree
once more on the same placement with the spares taken out, so that the
spares are the only difference.

Run
---

The grade's placement after detailed placement
(``build/top_1ghz_flow/place/placed.odb`` at commit ``9491947``, with 260
spare cells in 13 clusters and the 26 tie nets ``spare_c*_high`` and
``spare_c*_low``) was copied to a work folder of its own. The lines given
in run record ``lfu_top_cts_spares``, between reading and writing the
database in the layout tool, removed the spares:

.. code-block:: text

   spares: removed 260 cells and 26 nets, 23559 cells left

The clock tree stage then ran on that database as the grade's rule for the
tree runs it (``top-1ghz-cts``, the top's rule in ``tools/top.mk`` with the
grade's variables): the settings of ``flow/lfu_top/config.mk`` and
``flow/lfu_top_1ghz/config.mk``, the same hooks, constraints and partition
views (``build/lfu_port_1ghz/views``), ``M7_STRAP_PITCH=5.44`` and
``M7_STRAP_COUNT=12``, with 4 threads, in 23 s. No other cell was moved.

The same stage run on the copy with the spares in place gave the grade's
own log line for line, run times aside, so the tree builder is repeatable
on this placement.

Result
------

.. code-block:: text

   with spares  CTS-0018  Created 362 clock buffers.
                CTS-0100  Leaf buffers 307
   no spares    CTS-0018  Created 384 clock buffers.
                CTS-0100  Leaf buffers 298

.. list-table::
   :header-rows: 1

   * - Figure, clock tree stage
     - 1 GHz top
     - Spares removed
   * - Clock buffers on ``clk``, of them leaf buffers
     - 362, 307
     - 384, 298
   * - Levels of the ``clk`` tree
     - 7
     - 8
   * - Clock buffers on ``pclk``
     - 6
     - 6
   * - Largest slew at a register on ``clk``
     - 37.8 ps
     - 37.5 ps
   * - Latency and skew on ``clk``, builder's estimate
     - 118.8 to 348.7 ps, 229.9 ps
     - 125.9 to 348.6 ps, 222.7 ps
   * - Wire of the ``clk`` tree
     - 10,271 um
     - 10,131 um
   * - Sinks a leaf buffer drives, within 10 um of a cluster
     - 14.6
     - 15.5
   * - The same, 10 to 20 um from a cluster
     - 15.2
     - 15.5
   * - The same, 20 to 33 um from a cluster
     - 14.3
     - 14.5
   * - Setup repair: endpoints, buffers inserted, cells resized
     - 1,388, 0, 6,435
     - 1,527, 0, 6,019
   * - Hold repair: endpoints, hold buffers inserted
     - 326, 350
     - 315, 337
   * - Worst setup and hold slack after repair, flow's estimate
     - +64.3 ps, +15.0 ps
     - +46.5 ps, +15.0 ps
   * - Partitions' and SRAMs' clock pins from the register mean, slow and
       fast, trial global route after repair
     - -5.7 to +11.7 ps
     - -9.2 to +10.7 ps

The grade's figures are those of ``build/top_1ghz_flow/cts/flow.log``. The
sinks per leaf buffer were counted on both databases after the tree, by the
distance of each leaf buffer from the nearest of the 13 cluster centres.
Every row of the strip and column lies within the 33 um reach of a
cluster, so no leaf is farther. Both trees drive the same 4,572 sinks from
their leaves.

Cause
-----

The spares do not grow the grade's tree. Without them the builder makes 22
more buffers, one level deeper, with nine fewer leaves. Both trees meet the
leaf slew aim of 37.5 ps, and the leaves drive about 15 sinks each in both,
near the clusters and at the reach alike. Release 1.2's base, by contrast,
stopped at 45.1 ps and about 20 sinks a leaf without its spares.

The builder makes one of two trees on this placement. Further runs of the
stage, each on a copy from which the same lines removed only the spare
cells of some clusters or kinds (and kept the tie nets), show what selects
it:

.. list-table::
   :header-rows: 1

   * - Spare cells left in the placement
     - Clock buffers on ``clk``
     - Margin that the builder keeps back
   * - 400 in 20 clusters, pitched for a reach of 24.5 um
     - 362
     - 53 ps
   * - 260, all (the grade)
     - 362
     - 53 ps
   * - 247, the 13 ``XOR2x1`` removed
     - 362
     - 53 ps
   * - 240 and 220, clusters c12, then c11 and c12, removed
     - 362
     - 53 ps
   * - 200, clusters c10 to c12 removed
     - 384
     - 49 ps
   * - 169, every AND-OR, OR-AND and ``XOR2x1`` removed
     - 384
     - 49 ps
   * - 120 and 117, clusters c00 to c06, or every inverter, NAND, NOR,
       AND and OR, removed
     - 384
     - 49 ps
   * - 39, only the 13 ``XOR2x1`` and the ties left
     - 384
     - 49 ps
   * - None
     - 384
     - 49 ps

The 400-cell placement came from the same flow with the spare hook at a
reach of 24.5 um. Its other 23,559 cells stand exactly where they stand in
the grade's placement, and its tree (in the build's own log) has the same
buffers with the same sinks as the grade's. Only five leaves legalized up
to two rows away, two buffer sizes and the partition that takes the delay
buffer (``u_port2`` for ``u_port3``) differ. The choice therefore follows
how many spare cells the design holds, switching between 220 and 200 left,
and neither where they stand nor which kinds they are. Their count and
their area rise together in these copies, so which of the two counts is
not separated. Between
those two copies the only line of the log before the tree that differs is
the margin that the builder keeps back. The timer warning on the fast
library's ``XOR2x1`` arc, which release 1.2's record left as the other
candidate, comes with the spare ``XOR2x1`` cells but does not decide the
tree.

With the spares, setup repair ends 18 ps better and hold repair inserts 13
more buffers. Release 1.2's base moved the same way, by 18 ps and 58
buffers.

Not run: the stages after the tree on the databases without spares, any
sign-off check on them, and the same partial copies of release 1.2's base,
whose tree grew with its spares where the grade's does not.

Final layout
------------

The grade's final layout differs from the placements above in its M7
straps, whose extra VSS straps stand off the half pitch to keep the base's
pins, and carries 21 clusters (420 spare cells). Its tree stage built a
smaller tree, 259 buffers on ``clk``. The same stage on a copy of its
placement, run with the same settings and 4 threads, built it again, and
on the copy with the 420 spare cells and 42 tie nets removed built the
same tree.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, final placement
     - With the spares
     - Spares removed
   * - Buffers on ``clk`` and on ``pclk``
     - 259 and 6
     - 259 and 6
   * - Latency, skew, largest slew at a register
     - 114.9 to 333.8 ps, 218.9 ps, 45.5 ps
     - the same
   * - Wire of the ``clk`` tree
     - 9,712 um
     - 9,715 um
   * - Hold buffers, worst setup after repair (flow's estimate)
     - 400, +33.0 ps
     - 393, +41.7 ps

So on the final layout too the spares do not grow the grade's tree. Which
of two trees the builder makes on a placement is not explained by these
runs.
