Hold repair beyond the margin
=============================

The signed-off top carried 790 hold buffers, 412 from the clock tree stage
and 378 from the global route stage, and 157 of them stood on the scheduler
response outputs (one on 91 outputs, two on 33). Flat timing showed those
outputs meeting hold without them. Each buffer there also spends the ECO's
output budget of 590 ps. The partition carries 752, 625 from its clock tree
stage and 127 from its global route stage.

The global route stage was run again from the same clock tree with a report
just before its repair, and the repair's view was compared with flat timing
and sign-off for the reference register, the margins and the views.

Padding beyond the margin
-------------------------

Before the global route stage's repair, every response output met hold by
more than the 15 ps margin. The repair buffered them anyway, and its other
endpoints likewise:

.. code-block:: text

   response outputs before the repair   24.9 to 52.4 ps at the fast corner, 0 of 140 under 15 ps
   response outputs after the repair    45.1 to 55.8 ps, 157 hold buffers
   [INFO RSZ-0046] Found 79 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 378 hold buffers.

The repair keeps slack in hand at ends that meet the margin narrowly, unless
it is told to repair only the ends under it. With that setting the same run
inserted 77 buffers, none on the response outputs, and still left 15.0 ps at
the worst end. Both stages of the top now repair hold so. The clock tree
stage inserted 412 buffers either way.

Reference register
------------------

The repair and sign-off count the top's port budgets from its own register
mean. Flat timing reads the same constraints with every register of both
levels, so its reference register is clocked at the mean of all 17,834. With
the partitions up to 22 ps early, that was 4 ps earlier at the fast corner
than sign-off's, so flat timing read the response outputs' hold 3 to 4 ps
better and the inputs' hold 3 to 4 ps worse (``crd2_ready``, +8.8 ps flat). With the
partitions balanced (``lfu_top_cts_skew_levels``) the two means lie 1.8 ps
apart at the slow corner and 0.5 ps at the fast one, and flat timing now
prints the difference.

Views and margins
-----------------

The fast view's arc from ``clk`` to ``sch_rsp_data[7]`` lies within 0.3 ps of
the same path in flat timing. The views are written from constraints without
the driving cell (``grep -v "^set_driving_cell\|^set_timing_derate"`` in the
partition's view rule), one corner a session, and the view writer now fails
on a clock port with a driver.

Against extraction, the global route stage's estimate of hold at each
endpoint of the top was off by 9.6 ps at worst, and by 2.9 ps on scan inputs
and 4.1 ps on data inputs at the first percentile. The margin of 15 ps stays.

Partition
---------

In flat timing every endpoint inside a partition has the hold slack that the
partition has alone, to 0.01 ps, except the data inputs behind its ports,
which the top's registers drive (from 0.8 ps worse to far better, 7.8 ps
better on average).
Those inputs take a minimum input delay of 0 from the partition's budgets,
which its own sign-off holds. Repairing only the ends under the margin gave
620 buffers at its clock tree stage instead of 625, and with the extraction
rules as well, 735 through global route instead of 752, so the partition's
flow was left as it is.

Most of its buffers are set by the one margin that all ends share. Before
repair, on the extraction rules' estimate, 345 scan inputs were under 15 ps
and 97 under 10 ps. Against
extraction, the partition's global route estimate, which uses the platform's
wire values, was off by 5.5 ps at worst on scan inputs, 9.1 ps on data
inputs and 11.1 ps on register file write data, which keeps the margin at
15 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top hold buffers, clock tree and global route stages
     - 412 and 378
     - 412 and 75
   * - Top hold buffers in the final layout
     - 790
     - 487
   * - Hold buffers on the response outputs
     - 157
     - 0
   * - Response outputs, flat hold at the fast corner
     - 45 to 56 ps, with the buffers
     - 30.1 to 58.1 ps, without
   * - Response outputs, flat setup at the slow corner
     -
     - +413.8 ps or more
   * - Flat setup, slow corner
     - +68.1 ps
     - +68.1 ps
   * - Flat hold, fast corner
     - +8.8 ps
     - +11.0 ps
   * - Sign-off setup and hold (``--only timing``)
     - +123 ps, +12.5 ps
     - +124.5 ps, +12.7 ps
   * - Placed cells of the top
     - 26,661
     - 26,320
   * - Partition hold buffers
     - 752
     - 752, unchanged

The figures after come from the layout of ``lfu_top_cts_skew_levels``, which
also balanced the partitions. The counts of 77 and 378 come from the global
route stage run again on the base tree, with and without the setting. The
whole sign-off, the drop and the gate simulation were not run again.
