Late change in metal on the low-power top
=========================================

The late change of release 1.2 (``HOLDOFF`` floor 2,048, ``ID``
0x4C465502) was made on the low-power top's final layout as
``lfu_top_lp_fix``. The low-power top keeps the base top's netlist,
placement, tree and route, and its final database, DEF, netlist and
parasitics equal the base top's byte for byte. Only its GDS differs, by
the merged low-power partition. ``make fix-lp-final`` therefore runs
``flow/lfu_top_fix/fix.tcl`` unchanged on ``lfu_top_lp``'s final database.

The stage and the own checks ran with the rules of ``1b8f877``, and the
whole sign-off run at ``8b5f649``. ``FIX_START_RULES`` and
``TOP_PORT_RULES`` were given empty, so the start and the low-power
partition's views were taken as built for release 1.5 and not made again.

Edits
-----

The stage made the edits of ``lfu_top_fix`` with the same spares. It moved
7 pins of the core registers' cells, used no tie cell and left no router
violation:

.. code-block:: text

   fix: spare NOR2x1_ASAP7_75t_R used 1: spare_c07_NOR2x1_0
   fix: spare OR2x2_ASAP7_75t_R used 1: spare_c07_OR2x2_0
   fix: spare NAND2x1_ASAP7_75t_R used 1: spare_c07_NAND2x1_0
   fix: spare AND2x2_ASAP7_75t_R used 1: spare_c08_AND2x2_0
   fix: tie cells used: none
   fix: 17 nets rerouted: _00241_, _00242_, _05340_, _05341_, _05360_, _05463_, _05792_, _05793_, _05824_, _05827_, spare_c07_high, spare_c07_low, spare_c08_low, fix_holdoff_10, fix_holdoff_11, fix_response_0, fix_response_1
   fix: 0 nets that the fix did not touch were rerouted
   [INFO DRT-0199]   Number of violations = 0.

Wires changed on M2 to M7 and on the vias between them, and nowhere on M1.
The routed database and the final DEF, netlist and parasitics equal those
of ``lfu_top_fix`` byte for byte, and the GDS differs from it by the
partition.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off's frozen check against ``lfu_top_lp``'s final DEF
     - ports, pins, pin order, outline, clock tree, placement and base
       layers: 0 changes each; cells added, removed, resized and moved 0;
       nets rerouted 17
   * - Equivalence to the changed RTL's synthesis
     - sign-off's equiv and rtl pass; ``make fix-lp-equiv`` EQUIVALENT
   * - Compare points against ``lfu_top_lp``'s final netlist
     - 14, exactly ``eco/changed_points.txt`` (``make fix-lp-points``)
   * - Patched bench on the patched copies
     - 16 of 16 items (``make function-fix-lp``, and the whole run)
   * - Patched bench on the unpatched low-power RTL
     - fails ``registers``, ``core_reset`` and ``apb_reset``, as below
   * - Flat timing, scan shift through 19 chains, four-state run
     - pass (``make fix-lp-flat``, ``fix-lp-scan-shift``,
       ``fix-lp-four-state``), and the four-state run reads ``ID`` as
       0x4c465502
   * - Target check
     - 10 of 10, with all 660 signal pins as on the base top
       (``make fix-lp-targets``)
   * - Hand-off views
     - ``make handoff-lfu_top_lp_fix``, with ``HANDOFF`` naming a folder of
       its own, wrote them, and the check of their constraints passed in
       both modes at both corners
   * - Whole sign-off, without ``--record``
     - 29 checks pass, and record fails, since ``runs/signoff.csv`` has
       no row for ``lfu_top_lp_fix``

The patched bench was run on the unpatched low-power RTL through sign-off's
lock, design and bench checks, with a configuration and a design
description in the build folder that name the patched bench and model and
the unchanged RTL. It failed every check of the identifier and the floor,
and nothing else. The ``registers`` run printed 18 errors, among them:

.. code-block:: text

   ERROR cycle 122: ID reads 4c465501
   ERROR cycle 428: HOLDOFF reads 1024 after a write of 100
   ERROR cycle 16457: HOLDOFF reads 2047 after a write of 2047
   ERROR cycle 22979: port 0: link 29 returned at edge 22246 or before, 2044 cycles after its link-up edge, expected 2049

The two reset runs each failed on their first read of ``ID``:

.. code-block:: text

   ERROR cycle 42894: first APB read after the core reset: 4c465501 slverr 0
   ERROR cycle 470: first APB read after the APB reset: 4c465501 slverr 0

Timing and drop
---------------

The start's figures are those of ``lfu_top_lp``'s recorded sign-off run, in
the functional mode, and the changed top's those of the whole run above
(``signoff run signoff/lfu_top_lp_fix.toml -j 4``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lfu_top_lp``
     - ``lfu_top_lp_fix``
   * - Setup at SS
     - +100.8 ps
     - +100.8 ps
   * - Hold at SS
     - +17.2 ps
     - +17.1 ps
   * - Setup at FF
     - +336.5 ps
     - +335.2 ps
   * - Hold at FF
     - +8.8 ps
     - +7.5 ps
   * - Drop, VDD and VSS
     - 1.26%, 1.26%
     - 1.26%, 1.26%
   * - Power at the workload
     - 100.661 mW
     - 100.657 mW

The worst paths keep their start and end points. Hold at FF lost 1.3 ps on
``link_up[10]`` to ``u_fence_sequencer.link_up_seen[10]``, as on the base,
where run ``lfu_top_fix_release`` traces it to the register from which the
link-up budgets count.

Flat timing across both levels (``make fix-lp-flat``, functional mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lfu_top_lp``
     - ``lfu_top_lp_fix``
   * - Setup at SS
     - +66.6 ps
     - +65.4 ps
   * - Hold at SS
     - +25.6 ps
     - +24.0 ps
   * - Setup at FF
     - +306.8 ps
     - +307.1 ps
   * - Hold at FF
     - +11.6 ps
     - +11.5 ps

The worst setup path (``u_core_reset.stage2`` to ``ing3_ready``) and the
worst hold path (``link_up[5]``) at SS are port paths, whose budgets count
from the clock arrival of the register nearest the top's mean. After the
change that origin stands 1.2 ps later for setup and 1.3 ps earlier for
hold, which gives the setup loss and most of the hold loss. The capturing
register of ``link_up[5]`` is clocked 0.4 ps later. The partitions'
registers stand -3.3 to +13.0 ps from the top's mean, against -3.3 to
+13.1 ps before.

``make fix-lp-timing`` gives the changed registers the figures of
``lfu_top_fix``: setup into them at SS falls from +236.5 ps to +195.3 ps
(``holdoff_cycles[5]``), the four new nets have +219.0 to +344.9 ps of setup
and +130.0 to +180.8 ps of hold, and hold into the changed registers at FF
stays +48.8 ps.

Recorded run
------------

The trial's record check failed only because ``lfu_top_lp_fix`` had no row
in ``runs/signoff.csv``. The stage was then built in the project's
workspace (``make fix-lp-final``, which brought the start up to date), and
the configuration was changed to read the partition views whose checks hold
the partition's derates, as every top's sign-off now does. Its whole run
with ``--record`` gave SIGNOFF PASS with 30 checks: setup +95.2 ps at SS and
+324.9 ps at FF, hold +7.5 ps at FF and +17.1 ps at SS, drop 1.26% on both
rails (excerpt ``signoff/reports/lfu_top_lp_fix.txt``).

Not run
-------

The drc check ran its deck on 90 of the die's 450 windows in the trial.
``make signoff`` and ``make lp-final-checks`` as a whole were not run.
