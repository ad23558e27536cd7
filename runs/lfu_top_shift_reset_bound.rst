Top shift mode: reset bound
===========================

Timing the placed top in shift mode showed the core reset missing its bound
by about 3 ns. The bound of ``set_max_delay -ignore_clock_latency`` counts
from the port's input delay, and in shift mode every port takes 40% of the
10 ns clock, so ``rst_n`` started 4 ns late against a bound of one
functional period:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.stage2$_DFF_PN0_ (recovery check against rising-edge clock clk)
                        4000.0 4010.7 ^ input external delay
                               1193.0   data required time
                              -4173.5   data arrival time
                              -2980.5   slack (VIOLATED)

The early check passed the same constraints, since it does not judge slack.
The shift constraints now bound ``rst_n`` by the shift period, as they
already did ``presetn``. In functional mode the bound stays at 1176 ps, of
which the 471 ps input delay and the path to the synchronizer take 621 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before
     - After
   * - shift, worst setup or recovery
     - -2980.5 ps (``rst_n``)
     - +348.3 ps (APB response crossing)
   * - func, worst setup
     - +83.7 ps
     - +83.7 ps
