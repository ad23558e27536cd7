Hand-off timing models against flat timing
==========================================

``make handoff-correlation`` was run on the final layouts of release 1.4
(f3caf86, its clean clone), for all ten hand-off levels. Every port group
was timed flat at sign-off's derates (setup at SS, hold at FF) and through
the level's timing model in a wrapper, with the constraints' derates applied
to the model as to any hard macro. Both count each budget from the flat
timing's reference register. The tables stand in the fragment for the
integration notes that the rule writes.

Models as released
------------------

The models of release 1.4 leave the derate inside the level out of their
setup and hold checks. The chip's derates scale only the models' delay
arcs, so every input group read more slack through the model than flat
timing, by about 5% of the clock insertion and data path inside the level.
The top's models also took the partition's checks without the partition's
derate. The limit of 5 ps failed on 128 rows:

.. code-block:: text

   correlation: FAIL, lfu_port scheduler requests setup at SS: model +18.6 ps from flat timing
   correlation: FAIL, lfu_port ingress hold at FF: model +8.1 ps from flat timing
   correlation: lfu_top, most optimistic group: setup +50.9 (scan enable), hold +14.3 (scan enable)
   correlation: FAIL, 128 findings

On the partition, the scheduler requests' setup path from ``sch_req_voq[1]``
has 204 ps of clock insertion and 140 ps of data path inside the level, and
flat timing loses 17.1 ps to their derates. The model's setup arc holds
none of it, and the chip's derate of the model's clock pin gives back
0.9 ps. The rest, +2.5 ps, comes from the model's tables. On the top the
same requests lost 25 ps (317 ps of insertion, 172 ps of data), and the
credit ready inputs 38.7 ps (334 ps and 443 ps). The scheduler's
requests agree with the 17 to 20 ps that had been suspected.

Output groups read less slack through the model, by up to 12.6 ps at SS,
since flat timing takes off the clock reconvergence pessimism between the
launching register and the reference register, which a model can't.

Change
------

The hand-off rule now writes the models with ``write_handoff_views.tcl``,
which keeps the constraints' derates in the writing session, so that the
setup and hold checks hold them, and writes a note of it into each
model. Delay and clock tree arcs are written without derates, as before,
and the chip's derates still scale them as any macro's. A top's model is
written with its partition's hand-off model in place of the layout's
partition view, so that the partition's checks carry the partition's
derate into the top's. The partition views in ``build/lfu_port/views``,
which the tops' layouts and sign-off read, are written as before, and no
layout stamp moved.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, released (ps)
     - Hold at FF, released (ps)
     - Setup at SS, hand-off (ps)
     - Hold at FF, hand-off (ps)
   * - ``lfu_port``
     - +22.0 (scan enable)
     - +8.1 (ingress)
     - +2.0 (scheduler requests)
     - +0.6 (ingress)
   * - ``lfu_top``, ``lfu_top_eco``, ``lfu_top_fix``, ``lfu_top_eco_fix``
     - +50.9 (scan enable)
     - +14.3 (scan enable)
     - +3.2 (scan in)
     - +2.1 (link-up)
   * - ``lfu_port_1ghz``
     - +26.4 (scan enable)
     - +7.3 (scan enable)
     - +2.6 (scan in)
     - +0.0 (ingress ready)
   * - ``lfu_top_1ghz``, ``lfu_top_1ghz_fix``
     - +54.0 (scan enable)
     - +13.6 (link-up)
     - +2.0 (scan enable)
     - +3.1 (link-up)
   * - ``lfu_top_1ghz_eco``, ``lfu_top_1ghz_eco_fix``
     - +54.0 (scan enable)
     - +13.7 (scheduler requests)
     - +2.0 (scan enable)
     - +3.1 (link-up)

Each figure is the most optimistic group of the level, model minus flat.
``make handoff-correlation-tests`` shows the table writer failing on eight
bad tables (a group 10 ps optimistic, a group with no path in the model, a
missing group, a table cut short, an unreadable line, a missing file, a
table of the other corner) and passing on the good ones.

Partition models in the top's timing
------------------------------------

A top's layout and sign-off read its partitions as the views of
``build/lfu_port/views``. In the layout's timer and in sign-off's, the top's
derates scale ``u_port0``'s clock to ``sch_rsp_data[19]`` arc from
350.04 ps to 367.54 ps (1.0500) and leave the setup check of
``sch_req_voq[4]`` at 42.99 ps on every 850 MHz top, and likewise
(341.45 to 358.52 ps) on the 1 GHz tops. So the tops' own sign-off derates
the partitions' delay arcs, and times paths into a partition without the
partition's derate, 17.7 to 22.0 ps of setup at SS by the partition's
released figures above. The flat timing of every top (``make top-flat``) times those paths
with the partition's netlist at its derates, and is the check that covers
them.

Not covered
-----------

- The top's reset groups are tabled only. Their constraints bound
  ``rst_n`` and ``presetn`` with ``set_max_delay -ignore_clock_latency``
  and cut their hold. The model reads ``rst_n`` 321 ps above flat timing
  (the model's setup arc is -310 ps at SS), and ``presetn`` 64 ps below
  it at hold.
- Only the functional mode was correlated. The scan groups were timed with
  scan enable free at the functional period, where the top's scan enable
  misses by 264 ps flat, a path that the functional constraints hold
  constant and the shift mode times at 10 ns.
- Flat timing read the hand-off parasitics, extracted with the kit's rules,
  and not sign-off's own extraction.
- After the derates are taken off, the timer can't read a path's points
  back, so each port's arrival is read from its pin (the later edge at
  setup, the earlier at hold). The clock and data figures in the causes
  rest on that reading.
- A top's partition is found by its view folder: ``build/NAME/views`` stands
  for the hand-off level ``NAME``, which must be defined before the top.
