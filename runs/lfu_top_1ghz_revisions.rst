Revisions of the 1 GHz grade
============================

The interface ECO and the late change were made on the grade's final
layouts of release 1.3 as the plan (run ``grade_1ghz_eco_plan``) decided,
with the partition and the base top unchanged. Each layout was built once
by its make rule and signed off in a whole run with ``--record``.

Builds
------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Rule
     - Start
     - Commit
   * - ``lfu_top_1ghz_eco``
     - ``make eco-1ghz-final``
     - ``build/top_1ghz_flow/route/routed.odb``
     - ``49f4fe7``
   * - ``lfu_top_1ghz_fix``
     - ``make grade-run GRADE_GOALS=fix-final``
     - ``build/top_1ghz_flow/final/lfu_top.odb``
     - ``83b0478``
   * - ``lfu_top_1ghz_eco_fix``
     - ``make grade-run GRADE_GOALS=eco-fix-final``
     - ``build/top_1ghz_eco/final/lfu_top.odb``
     - ``83b0478``

The ECO's stage printed the same lines as the plan's trial, from the
repeater count (231 on 168 routes) to the final bus delays (166.1 ps and
167.9 ps to and from ``u_port0``). Both late changes took the same four
spares and moved the same six pins, and the router left no violation.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - ``lfu_top_1ghz_eco``
     - ``lfu_top_1ghz_fix``
     - ``lfu_top_1ghz_eco_fix``
   * - Target check
     - 15 passed: pins in the base's order on the east edge, the other
       494 pins unchanged, all 660 signal pins equal to ``lfu_top_eco``'s,
       budgets 549 and 502 ps, route within ``R`` = 175 ps, 231 cells
       added, none resized, moved or removed, clock tree unchanged
     - 9 passed
     - 13 passed, the ECO's pins, cells, tree and budgets against the base
   * - Flat timing, func, setup SS and hold FF
     - +38.4 ps, +12.1 ps
     - +38.4 ps, +12.2 ps
     - +38.4 ps, +12.2 ps
   * - Flat timing, func, hold SS and setup FF
     - +20.5 ps, +221.5 ps
     - +21.3 ps, +258.4 ps
     - +21.3 ps, +221.5 ps
   * - Flat timing, shift
     - passes at both corners
     - passes at both corners
     - passes at both corners
   * - Equivalence
     - to the base's final netlist, proved
     - to the patched RTL's synthesis, proved
     - to the patched RTL's synthesis, proved
   * - Compare points differing from the start
     -
     - exactly the 14 of ``eco/changed_points.txt``
     - exactly the 14 of ``eco/changed_points.txt``
   * - Scan shift, 19 chains, and four-state run
     - pass
     - pass
     - pass

``make grade-eco-port-slack`` passes on the frozen partition at the ECO's
budgets (+6.7 ps on the requests and +37.5 ps on the responses at SS,
+18.1 and +40.1 ps of hold at FF).

Late change, before and after
-----------------------------

``make grade-run GRADE_GOALS="fix-timing eco-fix-timing"``, the top with
the partitions' views and the final parasitics. Both revisions gave the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Whole top, setup at SS
     - +38.4 ps
     - +38.4 ps
   * - Whole top, hold at FF
     - +12.1 ps
     - +12.2 ps
   * - Changed registers, setup at SS
     - +290.4 ps
     - +290.3 ps
   * - Changed registers, hold at FF
     - +44.5 ps
     - +44.5 ps
   * - Through ``fix_holdoff_10``, setup and hold
     -
     - +327.6 ps, +147.4 ps
   * - Through ``fix_holdoff_11``, setup and hold
     -
     - +598.1 ps, no hold path (APB crossing only)
   * - Through ``fix_response_0``, setup and hold
     -
     - +293.6 ps, +145.7 ps
   * - Through ``fix_response_1``, setup and hold
     -
     - +303.2 ps, +112.2 ps

The worst path through the changed logic is the ``ID`` read:
``u_core_regs.phase[0]`` through the ID select, whose OR4 now drives 11
loads, and the ``NAND2x1`` spare into ``response_data[0]``, +293.6 ps.

The patched bench on the base RTL at 1.000 ns (``signoff run --only bench``
with a scratch design description that lists ``rtl/core_regs.v`` in place
of the patched copy) failed ``registers``, ``core_reset`` and
``apb_reset`` and passed its other 13 items. Its errors are those of
release 1.2's run on the floor and the identifier, at other cycle numbers:

.. code-block:: text

   ERROR cycle 133: ID reads 4c465501
   ERROR cycle 493: HOLDOFF reads 1024 after a write of 100
   ERROR cycle 18693: HOLDOFF reads 2047 after a write of 2047
   ERROR cycle 25334: port 0: link 29 returned at edge 24601 or before, 2044 cycles after its link-up edge, expected 2049
   ERROR cycle 47943: first APB read after the core reset: 4c465501 slverr 0
   ERROR cycle 503: first APB read after the APB reset: 4c465501 slverr 0

Sign-off
--------

Whole runs with ``--record`` (``signoff/reports/``), against the grade's
base of release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lfu_top_1ghz``
     - ``lfu_top_1ghz_eco``
     - ``lfu_top_1ghz_fix``
     - ``lfu_top_1ghz_eco_fix``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS and FF
     - +47.2 ps, +283.1 ps
     - +47.2 ps, +213.4 ps
     - +47.2 ps, +283.1 ps
     - +47.2 ps, +212.9 ps
   * - Hold at FF and SS
     - +7.6 ps, +9.8 ps
     - +7.6 ps, +9.6 ps
     - +7.6 ps, +11.4 ps
     - +7.0 ps, +11.4 ps
   * - Cells added, resized, moved, removed; nets rerouted
     -
     - 231, 0, 0, 0; 399
     - 0, 0, 0, 0; 16
     - 0, 0, 0, 0; 16
   * - Cell area, wire length, power
     - 3,511 um2, 270.6 mm, 216.2 mW
     - 3,571 um2, 299.0 mm, 216.3 mW
     - 3,511 um2, 270.6 mm, 216.2 mW
     - 3,571 um2, 299.0 mm, 216.3 mW
   * - Drop, VDD and VSS
     - 1.46%, 1.47%
     - 1.46%, 1.47%
     - 1.46%, 1.47%
     - 1.46%, 1.47%

The worst hold at FF of every configuration is the input ``link_up[26]``
into ``u_fence_sequencer.link_up_seen[26]``, a path that neither change
touches. On the late change of the interface revision it reads 0.6 ps
less than on its start, and its output hold 0.6 ps more, as in review case
Y2 of release 1.2, where the budgets' reference register moved. The
register was not traced on this layout.

Drop at the 64x28 (``scripts/macro_drop.py`` on each run's voltage tables):
1.463% on VDD and 1.474% on VSS for all three, the base's figures.

Left open
---------

- The partition's Liberty views read the scheduler requests 17 to 20 ps
  better than flat timing (review case E5). Flat timing passes them, and
  views written with the derate were not tried.
- The east-edge pins load the chip's driver with up to 27 fF (case E2),
  which the integration notes give. No repeater was added at the pins.
