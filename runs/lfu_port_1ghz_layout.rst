Partition of the 1 GHz grade
============================

The grade's partition was laid out three times with ``make port-1ghz-final``
on the frozen RTL, at 8 threads, each from synthesis or placement. Each run
changed one decision of the plan (specification, Plan of the grade).

First run: the reset budget
---------------------------

The first run kept the 850 MHz reset budget of 300 ps. Placement met, and
the clock tree stage and global route missed on one endpoint alone:

.. code-block:: text

   worst slack max -25.92                       (after the clock tree)
   grt: FAIL, setup slack -26.78 ps is below -10 ps
   tns max -26.78
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: ing_ready (output port clocked by clk)
     300.00  542.46 v input external delay
     input220 BUFx6f_SL 17.72, _16926_ AND2x4_SL 19.68, output279 BUFx6f_SL 19.53
    -595.00  577.20   output external delay

``rst_n`` reaches ``ing_ready`` through the reset gate on the ready output,
so the path takes both port budgets. At 850 MHz they left it
1,176 - 35 - 300 - 665 = 176 ps, at 1.000 ns only 70 ps, and the path's
three SLVT cells take 61.5 ps with another 35 ps lost to the derate on the
clock path. The reset budget was derived again: the top's synchronizer's
60 ps, ``S`` = 165 ps and the 30 ps of skew come to 255 ps, taken as 260 ps,
which leaves the gate 110 ps.

Second run: closed
------------------

With 260 ps the run met at every stage and routed clean. Its whole
sign-off run (not recorded, since it ran outside the project's workspace)
passed every check but ``record``, which has no figures for a new
configuration, and read a drop of 0.499% on VDD against the 0.5% share.

Third run: spares and denser straps
-----------------------------------

The drop is worst at the register files' supply pins, which draw 3.53 mW
each at 1 GHz against 3 mW at 850 MHz. The top's M7 straps over each
partition, where the partition takes its supply, were put every 5.44 um in
place of 10.88 um (12 on VDD, 11 on VSS), which doubles the partition's
sources. On the second run's layout sign-off's drop check then read 0.29% on
VDD and 0.39% on VSS (``signoff run --only ir``). The third run added the
spare cells after detailed placement (13 clusters, 286 cells, section Spare
cells of the grade) and is the grade's final partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run, final
   * - Reset budget
     - 300 ps
     - 260 ps
     - 260 ps
   * - Setup after the clock tree, flow
     - -25.9 ps
     - +14.3 ps
     - +12.6 ps
   * - Setup at global route, flow
     - -26.8 ps (stopped)
     - +14.0 ps
     - +12.0 ps
   * - Hold buffers of the tree stage
     - 773 and 18
     - 717
     - 720
   * - Tree latency and skew at SS, flow
     - 218.1 to 227.5 ps, 9.3 ps
     - 202.7 to 222.4 ps, 19.6 ps
     - 237.1 to 244.4 ps, 7.3 ps
   * - Router violations
     -
     - 0
     - 0
   * - Utilization, spares apart
     -
     - 56.85%
     - 56.93% (57.31% with spares)
   * - SLVT cells
     -
     - 413 of 18,387, 2.25%
     - 459 of 18,439, 2.49%
   * - Drop, VDD and VSS
     -
     - 0.499% and 0.39%, straps every 10.88 um
     - see the sign-off table below

The third run's figures at sign-off are those of the whole run with
``--record`` (``signoff/reports/lfu_port_1ghz.txt``).
