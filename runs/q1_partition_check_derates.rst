Partition views with derated checks in the tops' sign-off
========================================================

Each top's sign-off read its partitions through the views that the top's
layout reads (``build/lfu_port/views``, ``build/lfu_port_1ghz/views`` and
``build/lfu_port_lp/views``). Those views are written from the partition's
constraints without their ``set_timing_derate`` lines, so their setup and
hold checks leave out the 5% derate of the clock and data paths inside the
partition. The top's own derates reach only the views' delay arcs, so every
path into a partition was timed without the partition's inner derate.

Change
------

``make port-signoff-views`` writes a second set of views into the
partition's ``signoff_views`` folder, one corner a session, with
``flow/common/write_handoff_views.tcl`` from the partition's constraints
with only ``set_driving_cell`` taken out. The setup and hold checks then hold the
partition's derates, and the delay and clock tree arcs hold none, as in the
layout's views. ``scripts/compare_view_arcs.py`` then compares each corner's
view with the layout's arc by arc. Every group and attribute must be equal,
and every delay and clock tree table equal to the last digit. Only the
check tables may differ, and only upward. The rule fails otherwise, and the
tops' sign-off rules depend on it. On the three released partitions all
nine comparisons pass with 198 delay arcs and 260 check arcs each, every
check arc changed:

.. code-block:: text

   view-arcs: build/lfu_port/views/lfu_port_slow.lib against build/q1/views/lfu_port/lfu_port_slow.lib
   view-arcs: 198 delay arcs, 260 check arcs, 260 check arcs changed
   view-arcs: hold checks rose by 12.38 to 23.50
   view-arcs: setup checks rose by 11.81 to 26.35
   view-arcs: PASS

At SS the setup checks rose by 11.7 to 29.4 ps over the three partitions,
and at FF the hold checks by 6.9 to 13.2 ps. ``make signoff-views-tests``
fails the comparison on eight bad views made from a good pair (the old view
against itself, the two swapped, a clock to output delay or a clock tree
arc moved by 1 ps, a hold arc dropped, a pin capacitance doubled, a file
cut short, a missing file), 9 passed and 0 failed.

Every top was then timed with the new views, by the timing groups of its
own configuration on the committed layouts:

.. code-block:: text

   signoff run signoff/lfu_top.toml --only timing -j 4 -D port_timing=build/q1/views/lfu_port --out build/q1/signoff/lfu_top

The views were made by ``port-signoff-views`` of commit e58bf3e in a build
folder of their own, and the configurations were those of commit afc6fe5
with the folder given by ``-D``. The figures before the change are the last
whole sign-off run of each top in the build folder, whose layouts and views
have the hashes of these runs' inputs. The two 1 GHz late changes had no
such run, and were timed on the layout's views the same way (``-D`` left
out). Every figure before the change equals the recorded one in the README's
matrix.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Worst setup into a partition at SS (ps)
     - Worst hold into a partition at FF (ps)
   * - ``lfu_top``
     - +101.4, +101.4
     - +344.1, +334.2
     - +8.8, +8.8
     - +17.2, +17.2
     - +116.1, +101.5
     - +19.4, +11.9
   * - ``lfu_top_eco``
     - +101.4, +101.4
     - +294.6, +286.0
     - +9.1, +9.1
     - +17.2, +17.2
     - +116.1, +101.5
     - +19.7, +12.2
   * - ``lfu_top_fix``
     - +101.4, +101.4
     - +342.8, +332.9
     - +7.5, +7.5
     - +17.1, +17.1
     - +116.1, +101.5
     - +18.0, +10.5
   * - ``lfu_top_eco_fix``
     - +101.4, +101.4
     - +293.9, +285.3
     - +8.4, +8.4
     - +17.1, +17.1
     - +116.1, +101.5
     - +19.0, +11.5
   * - ``lfu_top_1ghz``
     - +47.2, +47.2
     - +283.1, +276.2
     - +7.6, +7.6
     - +9.8, +9.8
     - +101.2, +84.7
     - +25.4, +17.1
   * - ``lfu_top_1ghz_eco``
     - +47.2, +35.3
     - +213.4, +205.1
     - +7.6, +7.6
     - +9.6, +9.6
     - +51.2, +35.3
     - +25.4, +17.1
   * - ``lfu_top_1ghz_fix``
     - +47.2, +47.2
     - +283.1, +276.3
     - +7.6, +7.6
     - +11.4, +11.4
     - +102.8, +86.3
     - +25.4, +17.1
   * - ``lfu_top_1ghz_eco_fix``
     - +47.2, +37.2
     - +212.9, +204.5
     - +7.0, +7.0
     - +11.4, +11.4
     - +53.0, +37.2
     - +24.8, +16.5
   * - ``lfu_top_lp``
     - +100.8, +95.2
     - +336.5, +326.2
     - +8.8, +8.8
     - +17.2, +17.2
     - +111.2, +95.2
     - +19.7, +11.0

Each cell gives the figure on the layout's views, then on the new views.
The first four columns are sign-off's worst slack over both modes at that
corner. The last two are the worst endpoint on a partition's pin in the
same runs. For setup that is an ingress data pin of ``u_port3`` on every
top but the 1 GHz interface revisions, where it is
``u_port0/sch_req_voq[3]``.

Every top passes all eight timing checks on the new views, so every top's
configuration now reads them, and ``-D port_timing=build/NAME/views`` gives
the layout's views back. The worst path into a partition lost 14.6 to 16.5
ps of setup at SS and 7.5 to 8.7 ps of hold at FF. Setup at FF, which a
path into a partition sets on every top, lost 6.8 to 10.3 ps. The top's
worst setup at SS moved only where a path into a partition became the top's
worst, on the 1 GHz interface revisions and the low-power top. On the
interface revisions the scheduler request ``sch0_req_voq[3]`` now sets it,
and the view's setup time at ``u_port0/sch_req_voq[3]`` went from -53.7 ps
to -37.9 ps (``lfu_top_1ghz_eco``, SS, layout's views and then the new
ones):

.. code-block:: text

                                 0.0537    1.1245   library setup time
                                           0.0512   slack (MET)

                                 0.0379    1.1087   library setup time
                                           0.0353   slack (MET)

Hold at either corner, the worst of which lies in the top's own logic
(``link_up``), did not move on any top.

Recorded again
--------------

Each of the nine tops was then signed off whole with ``--record`` on these
views, in the project's workspace, and each gave SIGNOFF PASS with the
figures of the timing runs above (excerpts in ``signoff/reports/``, each
naming its commit). Power and drop came out as recorded before, since the
views differ only in their check tables. The late change on the low-power
top, added in this release, reads the same views, and its record gives
+95.2 ps of setup at SS against +100.8 ps on the layout's views.

Not run
-------

- The timing runs above were of the timing groups alone. ``setup_slack_ns``
  moved by more than the record's 2% on ``lfu_top_1ghz_eco`` (+47.2 to
  +35.3 ps), ``lfu_top_1ghz_eco_fix`` (+47.2 to +37.2 ps) and
  ``lfu_top_lp`` (+100.8 to +95.2 ps), which the whole runs recorded again.
- No top was built from a clean clone on these views.
- The layouts were not changed. Each top's layout was built and repaired
  against the layout's views, and keeps them.
- The partitions' own sign-off is unchanged, since it times the partition's
  netlist.
