Port partition synthesis: reset budget
======================================

The first synthesis of the partition at ``NUM_TC = 2`` missed the 1176 ps
clock by its own layout estimate, on a path that holds no logic of the
partition's own:

.. code-block:: text

   [FLOW-040] 15984 cells, 3328 of them registers, area 3645.8; the clock of
   1176 ps is missed by 22 ps
   [FLOW-046] the latest path runs from rst_n to ing_ready

The reset gate on ``ing_ready`` makes ``rst_n`` to ``ing_ready`` a
combinational path between two ports. ``rst_n`` had been given the 40% tester
budget (471 ps) and ``ing_ready`` has the south output budget (665 ps), so the
two budgets alone took 1136 ps of the 1141 ps left after uncertainty.

The 40% figure does not describe this port. ``rst_n`` comes from the top's
reset synchronizer in the south strip, so its budget was derived like the
others: 60 ps from the synchronizer's clock to its output, the 165 ps route
from the south strip and the 30 ps of skew between the levels, taken as
300 ps. No exception was needed, and the path keeps its timing check.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rst_n`` budget
     - Estimate after synthesis
     - ``rst_n`` to ``ing_ready`` after placement
   * - before
     - 471 ps
     - missed by 22 ps
     - not placed
   * - after
     - 300 ps
     - met, 8 ps to spare
     - 91 ps of slack

The top must deliver ``rst_n`` to each partition within 300 ps of its own
register mean. Flat timing of the top is where this is checked, and it was
not run.
