Hand-off timing models against flat timing in the shift mode
============================================================

The correlation of release 1.5 (run ``handoff_model_correlation``) read the
functional constraints only. The scan groups were timed there with scan
enable free at the functional period, and the shift constraints, which time
the chains at 10 ns with scan enable held high, were never read against the
models. This record gives the shift mode's correlation of the twelve
released levels, and both modes' of the one-class derivative's three
levels.

Change
------

Each timer session now names its mode and reads that mode's constraints
(``constraints/LEVEL/func.sdc`` or ``shift.sdc``), and the shift tables
stand in a ``shift`` folder below the level's (``make
handoff-correlation-shift-LEVEL``). In the shift mode every group is timed
with scan enable held high, as the shift constraints hold it, and scan
enable itself is timed with it free. The models are written with scan
enable free and their arcs don't follow a case on it, so both readings of
scan enable reach the same arcs.

A top's scan ports are split by clock in the shift mode. Chain 18 shifts on
``pclk``, so ``scan_in[18]`` and ``scan_out[18]`` are tabled as the APB scan
groups. Scan enable is a core input, and its paths into the ``pclk``
registers cross the clock domains. The first shift run on ``lfu_top_lp``
showed that crossing as the scan enable group's worst path. The lines
below are the flat and model tables at SS after the split (slack, start,
end, port arrival, data delay and clock insertion):

.. code-block:: text

   group derated scan enable to pclk in -3696.87 scan_en 1 clk u_apb_regs.read_data[11]$_DFFE_PP_/SE 0 pclk 4376.16 433.50 138.17
   group derated scan enable to pclk in -3577.70 scan_en 1 clk u_block/scan_en 0 pclk 4000.00 5.22 21.28

The constraints bound every ``clk`` to ``pclk`` path with ``set_max_delay
1176 -ignore_clock_latency`` and no hold, so flat timing leaves the
``pclk`` register's clock insertion (138 ps) out of the required time. The
model's setup arc has already taken that insertion off, so the model reads
119 ps more slack. The reset groups are left out of the 5 ps limit for the
same reason, and scan enable's paths into ``pclk`` are now tabled apart
like them (group ``scan enable to pclk``). Its
paths into ``clk`` registers stay in the ``scan enable`` group and are held
to it. Scan enable is constant in the shift mode, so neither path is one
that the shift constraints time.

The functional mode keeps its groups, and its tables come out byte for byte
as before on ``lfu_port_lp`` and ``lfu_top_lp``. A fragment of the
functional mode alone is written as before, which the low-power fragment
shows (regenerated from the same tables, no difference). The functional
tables of the ten levels of ``doc/handoff_correlation.rst``, timed again
with the changed scripts on the layouts in the project's workspace, match
that fragment in every one of its 282 rows (flat slack, model slack and
difference).

Released levels
---------------

The hand-off views of the ten levels in the workspace's ``build/handoff``
were written before the models took the derates (their models carry no
note), so the views were written again by the current rules into a folder
of their own, from the workspace's final layouts, and timed there:

.. code-block:: text

   make HANDOFF=build/handoff_released -o build/lfu_port/final/final.odb -o build/lfu_port/views/lfu_port.lef \
     -o build/top_flow/final/lfu_top.odb ... handoff-correlation-shift-LEVEL handoff-correlation-LEVEL
   make HANDOFF=build/handoff_released HANDOFF_CORRELATION_APART="lfu_top_lp_fix lfu_port_1tc lfu_top_1tc lfu_top_1tc_eco" \
     -o ... handoff-correlation-shift

The ``-o`` options keep the final layouts and the partition views as they
are, and ``lfu_top_lp_fix``, which has no final layout in the workspace, is
left out of the fragment. Every level passes in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional, setup at SS (ps)
     - Functional, hold at FF (ps)
     - Shift, setup at SS (ps)
     - Shift, hold at FF (ps)
   * - ``lfu_port``
     - +2.0 (scheduler requests)
     - +0.6 (ingress)
     - +2.0 (scheduler requests)
     - +0.6 (ingress)
   * - ``lfu_top``, ``lfu_top_eco``, ``lfu_top_fix``, ``lfu_top_eco_fix``
     - +3.2 (scan in)
     - +2.1 (link-up)
     - +3.2 (scan in)
     - +2.1 (link-up)
   * - ``lfu_port_1ghz``
     - +2.6 (scan in)
     - +0.0 (ingress ready)
     - +2.6 (scan in)
     - +0.0 (ingress ready)
   * - ``lfu_top_1ghz``, ``lfu_top_1ghz_eco``, ``lfu_top_1ghz_fix``, ``lfu_top_1ghz_eco_fix``
     - +2.0 (scan enable)
     - +3.1 (link-up)
     - +3.1 (APB scan in)
     - +3.1 (link-up)
   * - ``lfu_port_lp``
     - +2.0 (scheduler requests)
     - +2.1 (ingress)
     - +2.0 (fence masks)
     - +2.1 (ingress)
   * - ``lfu_top_lp``
     - +3.2 (scan in)
     - +2.1 (link-up)
     - +3.2 (scan in)
     - +2.1 (link-up)

Each figure is the most optimistic group held to the limit, model minus
flat. The shift mode reads the same arcs as the functional mode at a longer
period. Every group that both modes have keeps its functional difference
within 0.05 ps, except a top's scan-in group at FF, which lost chain 18 to
the APB scan-in group (1.1 ps on the 1 GHz tops). Scan enable into
``pclk`` reads +119.2 ps on the 850 MHz tops and the low-power top and
+96.7 ps on the 1 GHz tops, whose ``pclk`` insertion is 116 ps. The
generated tables stand in ``doc/handoff_correlation_shift.rst``.

Derivative
----------

The derivative's three hand-off levels (``tools/tc1_views.mk``) were
written from its final layouts in the workspace and timed in both modes by
``make handoff-correlation-1tc``, with ``-o`` on the three final
databases. Their SHA-256 begin 3721cd0a (``lfu_port_1tc``), 86ac0a5f
(``lfu_top_1tc``) and ff00c38f (``lfu_top_1tc_eco``), and they were the
same after the run. The constraint check of every level and mode passed.
The partition's views for the derivative's tops already hold the
partition's derates in their checks, and the top's models are written from
the partition's hand-off model, which holds the same.

.. code-block:: text

   correlation: lfu_port_1tc, most optimistic group: setup +3.3 (scheduler requests), hold +0.0 (ingress ready)
   correlation: lfu_port_1tc shift, most optimistic group: setup +3.3 (scheduler requests), hold +0.0 (ingress ready)
   correlation: lfu_top_1tc, most optimistic group: setup +3.5 (scheduler requests), hold +1.2 (link-up)
   correlation: lfu_top_1tc shift, most optimistic group: setup +3.5 (scheduler requests), hold +1.2 (link-up)
   correlation: lfu_top_1tc_eco, most optimistic group: setup +3.3 (scan enable), hold +1.4 (scheduler requests)
   correlation: lfu_top_1tc_eco shift, most optimistic group: setup +3.3 (scan enable), hold +1.4 (scheduler requests)
   correlation: PASS, every group within 5.0 ps of flat timing

Every group that both modes have reads the same difference in both. Scan
enable into ``pclk`` reads +73.2 ps at SS on both tops, whose ``pclk``
insertion is 85 ps, and ``rst_n`` reads +280.5 ps, both tabled only. The
most pessimistic group is the APB reset's hold at FF, 57.3 ps below flat
timing, and among the groups held to the limit the partition's credits at
SS, 21.0 ps below. In the arc check, the top's derates scale ``u_port0``'s
clock to ``sch_rsp_data[19]`` arc by 1.0500 in both timers and leave the
setup check of ``sch_req_voq[4]`` at 13.61 ps, which holds the partition's
own derate. The tables stand in ``doc/handoff_correlation_1tc.rst``.

Test
----

``make handoff-correlation-tests HANDOFF_CORRELATION_TEST_LEVEL=lfu_port_lp``
ran 14 cases, all as expected: the eight of release 1.5 on the functional
tables, a shift group 10 ps optimistic, a missing shift table, a functional
table in the shift folder and a shift table in the functional one, and two
timer sessions whose mode doesn't fit (the shift mode on ``func.sdc``, and
a mode ``scan``), which stop before reading any file.

Not covered
-----------

- The released levels' common fragment was not regenerated. Its figures
  are those of the release and are matched above.
- ``lfu_top_lp_fix`` was timed later, once its final layout was built in
  the workspace (``make handoff-correlation-shift-lfu_top_lp_fix``): setup
  +3.2 ps (scan in) and hold +2.1 ps (link-up), within the limit. Its table
  is not in a committed fragment.
- Scan enable's change between shift and capture is timed free at the
  shift period only. At the functional period it is timed by the
  functional tables, where a top's scan enable misses by 264 to 369 ps
  flat (``lfu_top`` and ``lfu_top_lp``), a path that the functional
  constraints hold constant.
- The ``scan enable to pclk`` group and the reset groups are tabled only.
- The rules were run with ``-o`` on the final layouts of other folders, so
  the rules that bring those layouts up to date did not run here. The
  derivative's partition was being signed off again during the run. Its
  report (verdict PASS) came after the run, and the three final databases
  were still the ones timed. If they change, run ``make
  handoff-correlation-1tc`` again.
- A failed arc check leaves the level's functional table in place, so the
  next make skips the sessions. The table writer still fails then, on the
  arc log that has no arc line.
