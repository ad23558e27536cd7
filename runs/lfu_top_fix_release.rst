Late change in metal on release 1.2
===================================

The late change (``HOLDOFF`` floor 2,048, ``ID`` 0x4C465502) was made by
``flow/lfu_top_fix/fix.tcl`` on the final routed databases of release 1.2's
new base (``make fix-final``) and of the interface ECO on it (``make
eco-fix-final``). Both were built by ``make`` in the release's build folder
and signed off in whole runs with ``--record``, recorded in ``eda0aaa``. The trial before it is
the run record ``lfu_top_fix_trial``.

Edits
-----

The stage made the same edits on both revisions. It moved 7 pins of the
core registers' cells, took four spares and no tie cell, and rerouted only
the nets it touched:

.. code-block:: text

   fix: spare NOR2x1_ASAP7_75t_R used 1: spare_c07_NOR2x1_0
   fix: spare OR2x2_ASAP7_75t_R used 1: spare_c07_OR2x2_0
   fix: spare NAND2x1_ASAP7_75t_R used 1: spare_c07_NAND2x1_0
   fix: spare AND2x2_ASAP7_75t_R used 1: spare_c08_AND2x2_0
   fix: tie cells used: none
   fix: 17 nets rerouted: _00241_, _00242_, _05340_, _05341_, _05360_, _05463_, _05792_, _05793_, _05824_, _05827_, spare_c07_high, spare_c07_low, spare_c08_low, fix_holdoff_10, fix_holdoff_11, fix_response_0, fix_response_1
   fix: 0 nets that the fix did not touch were rerouted
   fix: layer M2 changed on 17 nets
   fix: layer M7 changed on 2 nets

Wires changed on M2 to M7 and on the vias between them, and nowhere on M1.
The trial's release had moved two neighbouring nets as well. Here the
detailed route left no violation on either revision, and the route
reproduced the same database when run again on the trial.

Cluster c07 stands beside the core registers, within 24 um of the
registers it feeds, and c08 is the next cluster north. On the trial layout
the change had taken all four gates from the one cluster then nearest.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - ``lfu_top_fix``
     - ``lfu_top_eco_fix``
   * - Sign-off's frozen check against the start's final DEF
     - ports, pins, pin order, outline, clock tree, placement and base
       layers: 0 changes each; cells added, removed, resized, moved 0;
       nets rerouted 17
     - the same
   * - Equivalence to the changed RTL's synthesis
     - sign-off's equiv and rtl pass; ``make fix-equiv`` EQUIVALENT
     - the same, ``make eco-fix-equiv``
   * - Compare points against the start's netlist
     - 14, exactly ``eco/changed_points.txt`` (``make fix-points``)
     - 14, the same (``make fix-points-eco``)
   * - Flat timing, scan shift, four-state, target check
     - pass
     - pass
   * - Whole sign-off with ``--record``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

Timing and drop
---------------

The start's figures are those of its own sign-off run (``lfu_top`` and
``lfu_top_eco``), in the functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Base changed
     - Interface
     - Interface changed
   * - Setup at SS
     - +101.4 ps
     - +101.4 ps
     - +101.4 ps
     - +101.4 ps
   * - Hold at SS
     - +17.2 ps
     - +17.1 ps
     - +17.2 ps
     - +17.1 ps
   * - Setup at FF
     - +344.1 ps
     - +342.8 ps
     - +294.6 ps
     - +293.9 ps
   * - Hold at FF
     - +8.8 ps
     - +7.5 ps
     - +9.1 ps
     - +8.4 ps
   * - Drop, VDD and VSS
     - 1.26%, 1.34%
     - 1.26%, 1.34%
     - 1.26%, 1.34%
     - 1.26%, 1.34%

The worst paths keep their start and end points in every column. The
worst hold, ``link_up[10]`` to ``u_fence_sequencer.link_up_seen[10]``, is
not on a net that the change touched, and lost 1.3 ps on the base and
0.7 ps on the interface revision. The cause was not traced.

The changed registers alone, timed by ``make fix-timing`` on the top with
the partitions as their views (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup into ``holdoff_cycles[19:0]`` and ``response_data[1:0]``
     - +419.2 ps, into ``holdoff_cycles[5]``
     - +328.3 ps, into ``response_data[1]``
   * - Hold into the same registers
     - +48.8 ps
     - +48.8 ps
   * - Setup through the four new nets
     -
     - +328.3 to +402.7 ps
   * - Hold through the four new nets
     -
     - +130.0 to +180.8 ps

The worst path through the changed logic starts at the APB side's
``request_address[9]`` and runs through the ID's read select, an ``OR4x2``
that now drives 11 loads, into the spare ``AND2x2`` 12.9 ps of wire away
and on to ``response_data[1]``. It is an APB-to-core crossing under its
one-period bound of 1,176 ps:

.. code-block:: text

   11   21.7  143.5  155.6  561.3 v _21098_/Y (OR4x2_ASAP7_75t_R)
             147.0   12.9  574.2 v spare_c08_AND2x2_0/B (AND2x2_ASAP7_75t_R)
    1    3.1   29.3   74.2  648.5 v spare_c08_AND2x2_0/Y (AND2x2_ASAP7_75t_R)
                           814.4   data arrival time
                          1142.7   data required time
                           328.3   slack (MET)

Not run: a timing run of the changed layouts with crosstalk, which no tool
here gives.

Clean rebuild
-------------

``make signoff`` from a clean clone of ``effcefa`` (which runs the layout
flow's own makefile one job at a time, and otherwise builds as
``eda0aaa``) rebuilt the partition, the new base, the ECO and both changed
revisions in 45 minutes, and the change stage printed the same edits, nets
and layers as above on both revisions. Whole runs with ``--record`` on that
build wrote the figures of ``runs/signoff.csv`` unchanged, and release runs
(``signoff run --release``) compared them:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``--record`` run
     - ``--release`` run
   * - ``lfu_port``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``lfu_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``lfu_top_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``lfu_top_fix``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``lfu_top_eco_fix``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

Both kinds ran in the project's workspace on the clone's build, where the
lock check passed. A ``--record`` run's record check only writes, and the
release runs compared every recorded figure. Whole ``--record`` runs in the
clone itself, where the lock check is not applicable, had written the same
figures before. Their verdict lines stand in
``signoff/reports/``.

``make handoff`` on the same build then wrote the hand-off views of all
five levels, and each mode's constraints, read back alone, passed their
check against the original at both corners (20 checks) in 3 minutes.
