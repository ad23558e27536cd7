Top clock tree trial: buffer counts
===================================

To count the clock and hold buffers that the placed top will take, the
placement was copied and run through the stock clock tree step at the slow
and fast corners, with a hold margin of 10 ps. This trial is not part of the
flow, and its layout was not kept.

The first trial repaired hold against the constraints as read before the
tree. Port budgets then still counted from an ideal clock, so every input
port missed hold by the tree's latency, and repair stopped at its limit:

.. code-block:: text

   [INFO CTS-0901]  Latency 477.5 - 620.9 ps, skew 143.4 ps
   [INFO RSZ-0046] Found 5482 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5069 buffers

The later trials skipped the step's own repair and, after the tree, set the
tree as built, read the functional constraints again, so that port budgets
count from the registers' mean arrival, and then repaired.

.. code-block:: text

   [INFO CTS-0018]     Created 315 clock buffers.
   [INFO RSZ-0046] Found 518 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1617 hold buffers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock buffers
     - Hold endpoints
     - Hold buffers
     - Cells after the tree (taps aside)
   * - provisional view, constraints from before the tree
     - 352
     - 5,482
     - 5,069 (limit)
     - 28,158
   * - provisional view, constraints read again
     - 352
     - 703
     - 1,917
     - 24,947
   * - partition's placed views, constraints read again
     - 318
     - 518
     - 1,617
     - 24,053
   * - partition's routed views, constraints read again
     - 272
     - 228
     - 281
     - 22,779

On the partition's placed views each ``clk`` pin loaded the tree with all
of the partition's flops, its slew read 925 to 949 ps, and hold repair went
after the skew that this made. The partition's routed views, which have its
own tree behind the pin, gave a tree of 37.5 ps largest register slew, 281
hold buffers, and setup met by 46 ps after repair at the slow corner:

.. code-block:: text

   [INFO CTS-0901]  Latency 100.5 - 343.0 ps, skew 242.5 ps, largest slew at a register 37.5 ps
   [INFO RSZ-0046] Found 228 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 281 hold buffers.

The skew that the tree builder reports counts the partitions' ``clk`` pins
(about 90 ps) against the top's registers (up to 343 ps), not the partitions'
own registers behind their trees, which the clock tree step must bring within
30 ps of the top's register mean. The flow also leaves ``scan_en`` free, so
repair chases setup from ``scan_en`` to the partitions' ``scan_en`` pins and
the APB flops' scan enables (-166 ps on the placed views), paths that case
analysis holds constant in both sign-off modes.
