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
   * - partition's views, constraints read again
     - 318
     - 518
     - 1,617
     - 24,053

Two faults remain for the clock tree step. The partitions' views were
written before the partition's own tree, so each ``clk`` pin loads the tree
with all of its flops, and its slew reads 925 to 949 ps: the tree must be
built on views written after the partition's tree. The flow also leaves
``scan_en`` free, so repair chases setup from ``scan_en`` to the partitions'
``scan_en`` pins and to the APB flops' scan enables (-166 ps), paths that
case analysis holds constant in both sign-off modes.
