Top clock tree without the spare cells
======================================

Release 1.2's new base builds a clock tree of 367 buffers on ``clk``, where
release 1.1 and the second trial of the spare cells (run record
``lfu_top_place_spares``) built 266 on the same registers. That record gave
the tree builder's leaf slew as a likely cause, without a run that
isolated it. This run builds the tree once more on the new base's placement
with the spare cells taken out, so that the spares are the only difference.

Run
---

The new base's placement after detailed placement
(``build/top_flow/place/placed.odb`` of the rebuild of release 1.2, with
its 220 spare cells and the 22 tie nets ``spare_c*_high`` and
``spare_c*_low``) was copied to a work folder of its own, and
these lines, between reading and writing the database in the layout tool,
removed the spares:

.. code-block:: tcl

   set block [ord::get_db_block]
   set cells 0
   set nets [lmap net [$block getNets] {
       if {![string match spare_* [$net getName]]} continue
       $net setDoNotTouch 0
       set net
   }]
   foreach inst [$block getInsts] {
       if {![string match spare_* [$inst getName]]} continue
       $inst setDoNotTouch 0
       odb::dbInst_destroy $inst
       incr cells
   }
   foreach net $nets {
       odb::dbNet_destroy $net
   }
   puts "spares: removed $cells cells and [llength $nets] nets, [llength [$block getInsts]] cells left"

.. code-block:: text

   spares: removed 220 cells and 22 nets, 23570 cells left

The clock tree stage then ran on that database as the rule for the tree in
``tools/top.mk`` runs it: the same settings (``flow/lfu_top/config.mk``),
hooks (``cts_wires.tcl``, ``cts.tcl``), constraints and partition views,
with 4 threads, in 19 s. No other cell was moved, so every register, clock
gate, macro and partition pin stood where it stands in the base.

Result
------

Without the spares the tree builder makes the second trial's tree again:
266 buffers, the same latency and skew, and the same largest slew at a
register.

.. code-block:: text

   new base   CTS-0018  Created 367 clock buffers.
              CTS-0100  Leaf buffers 301
              CTS-0901  Latency 131.8 - 361.6 ps, skew 229.7 ps, largest slew at a register 37.6 ps, wire 9939 um
   no spares  CTS-0018  Created 266 clock buffers.
              CTS-0100  Leaf buffers 223
              CTS-0901  Latency 120.9 - 348.3 ps, skew 227.4 ps, largest slew at a register 45.1 ps, wire 9720 um

.. list-table::
   :header-rows: 1

   * - Figure, clock tree stage
     - New base
     - Spares removed
   * - Clock buffers on ``clk``, of them leaf buffers
     - 367, 301
     - 266, 223
   * - Clock buffers on ``pclk``
     - 11
     - 11
   * - Largest slew at a register on ``clk``
     - 37.6 ps
     - 45.1 ps
   * - Sinks a leaf buffer drives, within 10 um of a cluster
     - 14.5
     - 22.5
   * - The same, 10 to 20 um from a cluster
     - 15.3
     - 20.1
   * - The same, 20 to 35 um from a cluster
     - 15.6
     - 19.4
   * - Setup repair: endpoints, buffers inserted, cells resized
     - 444, 0, 3,065
     - 383, 243, 4,005
   * - Hold repair: endpoints, hold buffers inserted
     - 330, 376
     - 300, 318
   * - Worst setup and hold slack after repair, flow's estimate
     - +62.3 ps, +15.0 ps
     - +44.1 ps, +15.0 ps

The new base's figures are those of ``build/top_flow/cts/flow.log``. The
sinks per leaf buffer were counted on both databases after the tree, by
the distance of each leaf buffer from the nearest of the 11 cluster
centres. Every row of the strip and column lies within the 35 um reach of
a cluster, so no leaf is farther.

Cause
-----

The spare cells cause the larger tree. On the same placement the builder
makes 367 buffers with them and 266 without them. The effect is not local
to the clusters. Leaves drive fewer sinks over the whole strip and column,
a third fewer next to a cluster and a fifth fewer at the reach.

The run does not confirm the mechanism that the README gave. The builder's
message says that leaves aim at a slew of 37.5 ps where the rows have
room. With the spares taking free sites the new base meets that aim
(37.6 ps) with more and smaller leaves. Without them the builder stops at
45.1 ps with fewer leaves. Spares that only took room from the leaves would
move the tree the other way. The second trial's spares (198 cells of an
older mix, in other free sites) left the 266-buffer tree, so the builder
reacts to the present mix or its sites and not to spare cells as such. The
only other difference in the stage's log before the tree is built is a
timer warning on the fast library's ``XOR2x1`` arc, which the
spare ``XOR2x1`` cells bring. Which of these the builder follows is not
isolated.

The larger tree is cheaper for the rest of the stage. With it setup
repair resizes cells and inserts no buffer, and holds 18 ps more setup
slack. Without it repair inserts 243 buffers, the count of timing repair buffers
that release 1.1 carried, and 58 fewer hold buffers.

Not run: the stages after the tree on the database without spares, any
sign-off check on it, and a tree on the present mix with ``XOR2x1``
replaced. The 1 GHz grade's tree meets the same question and needs its own
run.
