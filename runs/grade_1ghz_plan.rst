1 GHz grade plan: release 1.2's layouts at 1.000 ns
===================================================

Release 1.2's final partition and base top, as ``make signoff`` rebuilt
them at main 1a6e582, were timed with the 1 GHz grade's constraints before
any new layout. ``make grade-plan`` runs twelve sessions of
``scripts/grade_timing.tcl`` (partition alone, top alone with the
partition's Liberty views, and flat, each in both modes, setup at SS and
hold at FF) and the four flat sessions of ``scripts/flat_timing.tcl`` with
the grade's constraints, four sessions at a time on one thread each. It then
sorts the failing endpoints by unit and class with
``scripts/grade_paths.py``. The whole rule takes about 25 s. The layouts'
netlists, parasitics and views had the same SHA-256 sums before the first
session and after the last.

Setup fails in the functional mode at SS on both levels, and nothing else
fails. The partition's classes and worst paths, the top's and the flat
ones, and the SRAM paths are tabled in the specification's section on the
speed grade.

.. code-block:: text

   timing: port.func.slow, setup worst slack -89.8 ps, total negative -2973.5 ps
   timing: top.func.slow, setup worst slack -84.4 ps, total negative -10504.1 ps
   timing: flat.func.slow, setup worst slack -89.8 ps, total negative -22135.6 ps
   grade: port func slow setup, worst -89.8 ps, 130 failing endpoints, in build/grade_plan/paths/port.func.slow.rpt
   grade:     sram            24 endpoints  18.5%, worst   -57.2 ps
   grade:     ready            6 endpoints   4.6%, worst   -89.8 ps
   grade:     walker          60 endpoints  46.2%, worst   -53.9 ps
   grade:     partition       40 endpoints  30.8%, worst   -72.6 ps
   grade: top func slow setup, worst -84.4 ps, 481 failing endpoints, in build/grade_plan/paths/top.func.slow.rpt
   grade:     fence           10 endpoints   2.1%, worst   -84.4 ps
   grade:     credit          26 endpoints   5.4%, worst   -69.2 ps
   grade:     ready            1 endpoints   0.2%, worst    -2.1 ps
   grade:     top            444 endpoints  92.3%, worst   -71.3 ps
   flat: u_port0 registers 3327, clock mean 356.0 ps, +7.5 ps from the top's
   flat: u_port2 registers 3327, clock mean 342.4 ps, -6.0 ps from the top's
   flat: FAIL, func slow: setup slack -89.78396606445312 ps
   flat: PASS func fast

.. code-block:: text

   path ready          -89.8 ps u_enqueue.choice_valid$_DFF_P_/QN -> u_free_list.stored_words[7]$_DFF_P_/D
       launch 242.8, SDFHx1_ASAP7_75t_R 116.5, 16 stages, logic and wire 876.7, slowest OA21x2_ASAP7_75t_R 95.1,
       INVx1_ASAP7_75t_R 76.4, FAx1_ASAP7_75t_R 62.1, capture 204.1, setup 32.2
   sram u_link_dq.u_macro   write worst   -57.2 ps, first stage 97.6, logic and wire 847.3, capture 204.3,
       setup 50.0, clock -27.7 with pessimism removed, period needed 1057.2 ps
   sram u_link_dq.u_macro   read  worst   116.9 ps, first stage 239.8, logic and wire 557.7, capture 200.4,
       setup 21.9, clock -29.0 with pessimism removed, period needed 883.1 ps
   group pin u_port3/crd_deq_tc    output    -27.9 ps credit    u_port3/u_credit.crd_deq_tc$_DFF_P_/QN -> u_credit3.arriving_tc0[6]$_SDFF_PP0_/D
   group port ing3_ready           output     -9.9 ps ready     u_core_reset.stage2$_DFF_PN0_/QN -> ing3_ready

The same sessions with the 850 MHz constraints give the figures before.
Against sign-off's recorded figures for release 1.2 they read 9 to 10 ps
less setup slack and, at the top, 2.8 ps more hold slack. Sign-off extracts
its own parasitics and reads its own copy of the flops' Liberty, and the
difference was not traced further.
The flat figures at 850 MHz are those of ``make top-flat`` in the same
rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, 850 MHz
     - These sessions, 850 MHz
     - These sessions, 1.000 ns
   * - Partition setup, SS
     - +51.7 ps
     - +42.6 ps
     - -89.8 ps, 130 endpoints
   * - Partition hold, FF
     - +8.7 ps
     - +8.9 ps
     - +8.9 ps
   * - Top setup, SS
     - +101.4 ps
     - +91.6 ps
     - -84.4 ps, 481 endpoints
   * - Top hold, FF
     - +8.8 ps
     - +11.6 ps
     - +11.6 ps
   * - Flat setup, SS
     -
     - +86.2 ps
     - -89.8 ps, 997 endpoints
   * - Flat hold, FF
     -
     - +11.6 ps
     - +11.6 ps
   * - Partition setup, FF
     -
     - +108.3 ps
     - +2.3 ps (``rst_n`` to ``ing_ready``)
   * - Top setup in shift, SS
     -
     -
     - +28.8 ps (APB-to-core bound of 1,000 ps)

A first version classified the paths inside the timer from its path
objects. In the flat session, whose 997 failing endpoints and 44 SRAM
searches came to over 1,024 objects, every object after the 1,024th came
back empty, so the script failed on the walk of a path. The timing session
now writes the timer's reports in JSON (the failing paths, each SRAM's worst
read and write path, and the worst path of each port and partition pin
group), and the Python script classifies them. The reports give times to
four significant digits, so arrivals near 1 ns are read to 1 ps. OpenROAD
was tried for the flat session and left 1,152 loaded drivers of the
partitions without parasitics, so the flat sessions stay on the router's
timer, as ``make top-flat`` does.

The checks were seen to fail on bad inputs:

.. code-block:: text

   $ python3 scripts/grade_paths.py build/grade_plan/bad/cut.json --out build/grade_plan/bad/out
   grade: FAIL, build/grade_plan/bad/cut.json is not readable JSON: Unterminated string starting at: line 4069 column 7 (char 99998)
   $ python3 scripts/grade_paths.py build/grade_plan/timing/port.func.slow.json build/grade_plan/timing/nothing.json --out ...
   grade: FAIL, no file build/grade_plan/timing/nothing.json
   $ python3 scripts/grade_paths.py build/grade_plan/bad/no_points.json --out build/grade_plan/bad/out
   grade: FAIL, port func slow setup: a path lacks source_path
   $ make grade-plan GRADE_PLAN_TOP=build/top_flow/final/lfu_top_missing
   grade-plan: no file build/top_flow/final/lfu_top_missing.v
   timing: FAIL, port func slow: no file build/lfu_port/views/lfu_port_medium.spef

The first file was a session report cut at 100,000 bytes, the third one
with a path's points removed, and the last line a timing session given a
parasitics file that does not exist. Each stopped with a non-zero exit
status.

Not run: sign-off at 1 GHz, which needs the grade's own layouts, and the
typical corner. The figures are not sign-off's, and the SRAM paths rest on
the macros' typical views with the 10% derate, so they are estimates.
