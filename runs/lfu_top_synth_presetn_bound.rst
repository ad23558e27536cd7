Top synthesis: the presetn bound
================================

The RTL began to force ``apb_ready`` low with the ``presetn`` pin itself, so
``presetn`` reaches an output port through one gate as well as the APB reset
synchronizer. The constraints bounded every ``presetn`` path with
``set_max_delay 10000`` and cut its hold. Synthesis then took ``apb_ready``
as missed and spent cells across the design on it, although the placed top
met that port by 1.9 ns:

.. code-block:: text

   Note: [FLOW-040] 20954 cells, 4599 of them registers, area 19706.2; the clock
   of 1176 ps is missed by 16 ps, at clk, pclk by 15 ps
   Note: [FLOW-046] the latest path runs from u_apb_regs.ready$_DFF_P_/QN to apb_ready

Without the bound the same RTL gave 20,178 cells with the clock met. The
bound and the hold cut now end at the synchronizer's reset pins, and the
gate's path is timed by the port budgets of ``presetn`` (4 ns in) and
``apb_ready`` (4 ns out) against ``pclk``, hold included. A first version
that kept the hold cut on every path failed the early check:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail port_hold: 1 ports are timed against a clock for setup, with hold cut
         (give an asynchronous one a set_max_delay): presetn

.. list-table::
   :header-rows: 1

   * - Constraint on presetn
     - Synthesized cells
     - Early check
     - Placed setup slack
   * - bound and hold cut on every path
     - 20,954
     - pass
     - +77.4 ps
   * - bound and hold cut to the synchronizer
     - 20,178
     - pass
     - +72.3 ps

The placed figures differ by the draw of placement more than by the
constraint. The crossings check passed with the new constraints on the
placed DEF. Slack at sign-off, hold and the fast corner were not run.
