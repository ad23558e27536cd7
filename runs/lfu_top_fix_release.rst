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
0.7 ps on the interface revision. The path did not change. Its input
budget counts from another register (see Hold on the link-up inputs
below).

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

Correction of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^

The timing script took the first path that each search returned, and the
search returns one path for each path group. The crossing group of the
APB paths came first, so the figures above are that group's. The script
now takes the worst of every group (release 1.4), and the clean clone of
release 1.4 (``make fix-timing`` and ``make eco-fix-timing`` inside ``make
final-checks``) gives, on both revisions alike:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup into ``holdoff_cycles[19:0]`` and ``response_data[1:0]``
     - +236.5 ps, into ``holdoff_cycles[5]``
     - +195.3 ps, into ``holdoff_cycles[5]``
   * - Setup through ``fix_holdoff_10`` and ``fix_holdoff_11``
     -
     - +219.0 and +219.5 ps, from ``u_core_reset.stage2``
   * - Setup through ``fix_response_0`` and ``fix_response_1``
     -
     - +344.9 and +328.3 ps, from ``request_address[9]``
   * - Hold through the four new nets
     -
     - +130.0 to +180.8 ps

The worst path through the changed logic is therefore the core reset's
synchronizer through the floor's select and the spare ``NOR2x1`` into
``HOLDOFF``, on the core clock, with 195.3 ps to spare at the register.
No figure of sign-off changes, since sign-off times every group.

Hold on the link-up inputs
--------------------------

The port budgets count from the register whose clock arrival, midway
between early and late, lies nearest the mean of all the top's registers
(``at_mean_arrival`` in the constraints). The link-up inputs have a
minimum input delay of 0 ps, so their hold slack at FF starts at that
register's early arrival. The path's lines in sign-off's hold reports of
the base and the changed base (``timing/func/FF/hold.rpt`` of both runs,
on the rebuild of release 1.2) differ in that register and its clock
branch, and elsewhere only in the load of three capture clock nets, by
0.01 fF at most, which moves no delay at 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Part of the path at FF
     - Base
     - Base changed
   * - Reference register of the port budgets
     - ``u_purge_counters.g_group[20].g_counter[163].count[3]``
     - ``u_purge_counters.g_group[2].g_counter[16].count[3]``
   * - Its early clock arrival, the input's launch
     - 178.5 ps
     - 177.2 ps
   * - ``link_up[10]`` pin, wire to ``input308`` (14.30 fF load)
     - 18.8 ps
     - 18.8 ps
   * - ``input308`` (``BUFx2``), net ``net308`` (2.91 fF load)
     - 25.4 ps
     - 25.4 ps
   * - Wire to ``link_up_seen[10]/D``
     - 0.9 ps
     - 0.9 ps
   * - Capture clock at ``link_up_seen[10]/CLK``, late
     - 202.8 ps
     - 202.8 ps
   * - Uncertainty and hold time
     - 8.0 and 4.2 ps
     - 8.0 and 4.2 ps
   * - Hold slack
     - +8.8 ps
     - +7.5 ps

Sign-off's extraction (``parasitics/FF.spef`` of both runs) gives the two
data nets exactly the same parasitics before and after. ``link_up[10]`` has
13.862 fF (6.230 fF to ground, 7.631 fF coupled, most of it to
``link_up[11]``) and 2,635 ohm, and ``net308`` has 2.372 fF and 509 ohm.
Of the capture clock's nets, three gained a little capacitance next to the
change's new nets, with no change of resistance or delay at 0.1 ps:

.. code-block:: text

   clknet_5_1_0_clk     7.3955 -> 7.3993 fF   now coupled to fix_response_0
   clknet_6_5__f_clk    9.2283 -> 9.2387 fF   now coupled to fix_response_1
   clknet_leaf_51_clk   3.4334 -> 3.4376 fF   now coupled to fix_holdoff_10

The change rerouted 17 nets, and 1,205 other nets changed in capacitance
alone. 20 of those are clock or gated clock nets that run next to a
rerouted net, the largest ``clknet_leaf_46_clk`` (+0.194 fF) and
``clknet_6_4__f_clk`` (+0.156 fF, of which 0.115 fF to ``fix_response_0``).
They move the arrival of the registers below them by hundredths of a ps,
and the mean at FF by +0.0032 ps. Timed as sign-off times it (its
parasitics and libraries, partitions and SRAMs left out of the mean), the
registers nearest the mean lie within a few thousandths of a ps of it, while
their early arrivals spread over 1.6 ps:

.. code-block:: text

   base     mean 192.2230 ps
            g_group[20].g_counter[163].count[3]  0.0001 ps off  early 178.52 ps   chosen
            g_group[2].g_counter[21].count[1]    0.0003 ps off  early 177.22 ps
            g_group[2].g_counter[16].count[3]    0.0029 ps off  early 177.21 ps
   changed  mean 192.2262 ps
            g_group[2].g_counter[16].count[3]    0.0003 ps off  early 177.21 ps   chosen
            g_group[0].g_counter[7].count[2]     0.0011 ps off  early 178.14 ps

So the change moved no part of the path. The coupling of its new wires to
clock nets nearby shifted the register mean by 0.003 ps, which handed the
reference to a register clocked 1.3 ps earlier at FF. Every input budget
counts from it, and over sign-off's hold checks at FF the 479 paths from
input ports lost 1.23 ps on average (1.51 ps at most), the 265 paths to
output ports gained 1.14 ps, and register paths outside the change kept
their slack. On the interface revision the reference moved from
``u_fence_sequencer.holdoff_step[1]`` to
``u_purge_counters.g_group[0].g_counter[7].count[2]``, 0.68 ps earlier,
and the input ports lost 0.63 ps on average (9.1 to 8.4 ps on
``link_up[10]``).

A shift of about a picosecond in every port's hold between two layouts
can therefore come from the reference register alone, so compare that
register first.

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
