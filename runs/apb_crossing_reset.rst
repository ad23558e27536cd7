APB crossing under a core reset
===============================

Directed simulations with ``clk`` at 1.176 ns and ``pclk`` at 10 ns showed
three faults of the APB crossing when ``rst_n`` pulses while an access is
open or queued. A reset shorter than a ``pclk`` period could pass the APB
side's plain two-flop sample of ``rst_n`` unseen, so a write queued behind a
read was launched and performed after the reset, and ended without
``apb_slverr``. A write that the APB side ended with an error, from a status
two to three edges old, could still reach the core after it left reset and
be performed. On a reset the core dropped its acknowledge and rewrote its
response at once, while an acknowledge already in the ``pclk`` side's
synchronizer still completed, so the APB side could take a mix of old and
new bits.

Fix
---

``apb_regs`` takes ``rst_n`` through a reset synchronizer of its own, whose
status falls at once and rises on the second ``pclk`` edge. No request is
launched while it is low, and an open access that is not answered ends with
an error once its registered copy is low; an answer is taken only at an edge
where both are high. ``core_regs`` (the base's, the one-class derivative's,
and the late change's patched copy) stays in its stale state for two cycles
after a reset and then until its synchronized request is low, so it neither
performs nor acknowledges a request from before the reset, and it loads its
response only while the acknowledge is low, with no reset on it. The crossing
declarations of the twelve tops' sign-off configurations, the comment on the
top's clock-to-clock bounds and the specification's APB crossing section
describe this crossing.

The first form of the fix held the request one ``pclk`` edge past the
answer. Each access then took a ``pclk`` cycle more, and at 1.000 ns the
locked bench's ``dead_destination`` test, which reads the purge counters at
its end, ran into its 40,000-cycle watchdog in the 1 GHz partition's
sign-off:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 772 s
           fail run/test=dead_destination: BENCH FAIL, after: ERROR cycle 40001: watchdog, test dead_destination did not finish
   SIGNOFF FAIL lfu_port_1ghz (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

The request now falls at the edge that takes the answer, as before the fix,
and the bench passes at both periods.

Test
----

``make apb-core-reset`` runs ``tests/cases/apb_core_reset_tb.sv`` on the
base RTL, the late change's patched copies and the one-class derivative. It
sweeps a ``rst_n`` pulse of 100 ps to a few ``pclk`` cycles, at 97 phases,
across a write of 5,000 to ``HOLDOFF`` queued behind a read of ``ID`` (case
1), and across a write set up just after the pulse (case 2), and reads
``HOLDOFF`` after each. Case 3, added after the review of the repaired
crossing (case C2), sets up a write of 5,000 or a read of ``ID`` at the
first to fifth ``pclk`` edge after ``rst_n`` rises, for pulses of 100 ps,
1 ns, 15 ns and 35 ns at 25 rise phases, and holds each outcome to the
interface specification's rule for that edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - Case 1 failed
     - Case 2 failed
   * - ``f57a407``, before the fix (base)
     - 475 of 970
     - 354 of 970
   * - ``aed46f9`` and later, base, late change, one class
     - 0 of 970
     - 0 of 970

Case 3 on the present RTL of all three configurations: at the first and
second edge all 100 writes and 100 reads are refused, and from the third
edge on all are served, with no failure. A copy of ``apb_regs`` whose
launch ignores the stop term, the plan's rule before the review corrected
it, fails case 3 on all 100 writes at the second edge and on nothing else:

.. code-block:: text

   apb-core-reset: FAIL case 3, write at edge 2, rise 0.001 ns after a pclk edge, width 0.100 ns, set up 19.999 ns after the rise: HOLDOFF reads 5000 after the write ended with apb_slverr 1
   ERROR: ... APB-CORE-RESET FAIL: 100 of 2940 cases

The before run took the test into a checkout of ``f57a407``; its first
failure reads ``write ended at 6483.719 ns (49.504 ns after the fall),
slverr 0 ... HOLDOFF reads 5000``. The test is a zero-delay simulation, so
it shows no metastability and reaches no phase inside a flop's setup or
recovery window, and case 2 accepts either outcome for a write set up after
the core left reset but less than three ``pclk`` edges after ``rst_n``
rose. Case 3, the response taken while it changes, needs delays that the
simulation does not model; the fix removes it by construction (the response
is loaded only while the acknowledge is low), and no test shows it.

Layouts
-------

Every top carries the crossing, so all twelve were laid out again from the
repaired RTL; the four partitions do not contain it and keep their layouts.
Three faults of the layout flow showed on the new netlists and were fixed:

- The 850 MHz base's own spare planner looped without end: a narrow run of
  rows beside the purge counters' SRAM had no free block of a cluster's
  width, and no added cluster brought its farthest point within the 35 um
  reach (``spares: column with 227 clusters leaves a point of its rows
  66.61 um from the nearest``). The base now uses the planner that the
  1 GHz grade already used, which spreads a cluster over free gaps; it gives
  11 clusters, 220 cells, as before.
- The one-class top's clock tree stage stopped on ``no rising clk arrival at
  clkbuf_leaf_4_pclk/Y``: an SRAM clock pin may move to one of the ten
  nearest leaves, and a pclk leaf stood among them. Only clk leaves are
  taken now.
- The late change's top left ``scan_in[16]`` 1.16 ps short of hold at SS in
  the flow's final report, and flat timing read -0.6 ps. A hold repair
  stage at the end of its route (``flow/lfu_top/hold_eco.tcl``) added two
  ``BUFx2`` and routed four nets again with no violation; flat hold then
  read 25.5 ps at SS and 6.4 ps at FF.

The late change is no longer made in metal. Run on the new final tops, the
metal scripts stop where the new synthesis built the floor's logic
otherwise:

.. code-block:: text

   flow/lfu_top_fix/fix.tcl on lfu_top:           fix: HOLDOFF bits 10 and 11 are not built as expected
   flow/lfu_top_1ghz_fix/fix.tcl on lfu_top_1ghz: fix: the zero test has 2 loads

The late-change tops are laid out from the patched RTL with the base's
floorplan instead. Those scripts stay in the tree and run at ``2530aa0``.

.. list-table:: Global route and detailed route of the new layouts
   :header-rows: 1

   * - Top
     - Overflowing edges, last global route
     - Setup at global route
     - Router violations
   * - ``lfu_top``
     - 30
     - +97.4 ps
     - 0
   * - ``lfu_top_fix``
     - 20
     - +53.2 ps
     - 0
   * - ``lfu_top_1ghz``
     - 15
     - +100.1 ps
     - 0
   * - ``lfu_top_1ghz_fix``
     - 40
     - +49.8 ps
     - 0
   * - ``lfu_top_1tc``
     - 19
     - +76.3 ps
     - 0

The low-power tops keep the routes of ``lfu_top`` and ``lfu_top_fix``, and
the ECO tops are the interface ECO on each base.

Sign-off
--------

.. list-table:: Whole sign-off runs with ``--record``, inputs of ``0eac293``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS, FF
     - Hold FF, SS
     - Flat setup SS, hold FF
     - Drop VDD, VSS
   * - ``lfu_port``
     - PASS, 28 checks
     - +51.7, +127.4 ps
     - +8.7, +30.9 ps
     - none
     - 0.43%, 0.33%
   * - ``lfu_top``
     - PASS, 29 checks
     - +111.1, +330.4 ps
     - +7.9, +28.6 ps
     - +86.2, +1.0 ps
     - 1.26%, 1.34%
   * - ``lfu_top_eco``
     - PASS, 30 checks
     - +104.0, +280.7 ps
     - +8.4, +28.5 ps
     - +86.2, +1.0 ps
     - 1.26%, 1.34%
   * - ``lfu_top_fix``
     - PASS, 30 checks
     - +71.2, +342.8 ps
     - +5.4, +21.8 ps
     - +63.1, +6.4 ps
     - 1.26%, 1.34%
   * - ``lfu_top_eco_fix``
     - PASS, 30 checks
     - +71.1, +286.4 ps
     - +5.6, +21.8 ps
     - +63.1, +6.4 ps
     - 1.26%, 1.34%
   * - ``lfu_port_1ghz``
     - PASS, 28 checks
     - +50.8, +76.3 ps
     - +10.9, +30.0 ps
     - none
     - 0.29%, 0.39%
   * - ``lfu_top_1ghz``
     - PASS, 29 checks
     - +110.8, +283.0 ps
     - +9.8, +29.9 ps
     - +53.0, +11.6 ps
     - 1.46%, 1.47%
   * - ``lfu_top_1ghz_eco``
     - PASS, 30 checks
     - +1.9, +186.0 ps
     - +9.8, +29.9 ps
     - +29.4, +11.6 ps
     - 1.46%, 1.47%
   * - ``lfu_top_1ghz_fix``
     - PASS, 30 checks
     - +79.4, +275.2 ps
     - +8.8, +8.3 ps
     - +53.0, +9.6 ps
     - 1.46%, 1.48%
   * - ``lfu_top_1ghz_eco_fix``
     - PASS, 30 checks
     - +40.3, +212.3 ps
     - +8.8, +8.3 ps
     - +53.0, +9.6 ps
     - 1.46%, 1.48%
   * - ``lfu_port_lp``
     - PASS, 28 checks
     - +46.4, +125.3 ps
     - +13.9, +38.6 ps
     - none
     - 0.21%, 0.18%
   * - ``lfu_top_lp``
     - PASS, 29 checks
     - +104.5, +322.5 ps
     - +7.9, +28.6 ps
     - +76.2, +2.4 ps
     - 1.26%, 1.26%
   * - ``lfu_top_lp_fix``
     - PASS, 30 checks
     - +71.2, +327.1 ps
     - +5.4, +21.8 ps
     - +63.1, +7.3 ps
     - 1.26%, 1.26%
   * - ``lfu_port_1tc``
     - PASS, 28 checks
     - +59.0, +118.6 ps
     - +12.2, +45.4 ps
     - none
     - 0.49%, 0.16%
   * - ``lfu_top_1tc``
     - PASS, 29 checks
     - +90.0, +380.9 ps
     - +9.3, +23.2 ps
     - +79.5, +14.2 ps
     - 1.25%, 1.27%
   * - ``lfu_top_1tc_eco``
     - PASS, 30 checks
     - +90.0, +310.7 ps
     - +9.3, +23.2 ps
     - +79.5, +14.2 ps
     - 1.25%, 1.27%

``lfu_top`` and ``lfu_top_eco`` ran twice: their first runs were killed by
the kernel when memory ran out, after 1,131 and 1,046 s, with six top
sign-offs side by side (``Out of memory: Killed process ... (python3)``).
Against release 1.6's records, setup at SS rose on the 850 MHz base (+111.1
against +101.4 ps) and fell on its late change (+71.2 against +101.4 ps),
and the 1 GHz interface ECO keeps +1.9 ps at SS on ``sch0_req_voq[5]`` into
``u_port0`` (+35.3 ps before). Flat hold at FF on the 850 MHz base reads
+1.0 ps, against +11.6 ps on release 1.2's base. The partitions' figures
equal their earlier records.

Not checked
-----------

- No ``make signoff`` ran from a clean clone; every run above is a whole
  run with ``--record`` in the project's workspace, and two of them
  (``lfu_top``, ``lfu_top_eco``) ran twice, since their first runs were
  killed when memory ran out with six top sign-offs side by side.
- No ``signoff run --release`` ran on the new layouts.
- ``make handoff`` wrote the views of all sixteen levels from the new
  layouts, and each SDC read back alone matched the original constraints
  (64 checks), and ``make power-breakdown`` wrote ``doc/power`` from the
  new runs. The correlation of the hand-off models with flat timing
  (record ``handoff_model_correlation``) was not run again, so that record
  is release 1.6's layouts'.
- ``make top-spares`` ran on the 1 GHz and one-class tops (their own
  checks) and not on the 850 MHz base, whose spare reach figures in the
  specification are release 1.2's.
- The layout pictures of the 1 GHz, low-power, one-class and ECO tops were
  not drawn again; the base top's was.

CI (``.ci/run`` on a clean clone of ``5f2e0a2``, alone on the machine)
passed its 20 steps in 23.7 minutes, the APB core reset test among them.
