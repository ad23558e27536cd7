Interface ECO and late change on the 1 GHz grade: plan
======================================================

The specification said that an interface ECO at 1 GHz would need a new
partition layout, because the partition's scheduler budgets of 530 ps
were derived with a route share of R = 100 ps and the 850 MHz plan took
R = 220 ps. That figure was never measured at 1 GHz. This record measures
it on the grade's final base, before any layout of the grade changes, and
decides whether the frozen ``lfu_port_1ghz`` can take the ECO's budgets.

Inputs
------

- Start: ``build/top_1ghz_flow/route/routed.odb`` of release 1.3 (the
  grade's final routed top, whose whole sign-off run with ``--record`` gave
  SIGNOFF PASS), with ``lfu_port_1ghz``'s final views.
- ECO: release 1.2's script (``flow/lfu_top_eco/eco.tcl`` and
  ``route.tcl``) unchanged, run by hand into a trial folder
  (``build/grade_eco_trial``) and then by ``make eco-1ghz-final``, which
  gave the same figures line for line.
- Budgets: 645 and 590 ps of 1.176 ns keep 54.8% and 50.2% of the period,
  which is 548.5 and 501.7 ps at 1.000 ns, rounded toward the tighter
  budget to 549 ps in and 502 ps out (``constraints/lfu_top_1ghz_eco``).

The top's share
---------------

``bus:`` lines of the ECO's stages, worst route of each partition, from the
outside driver's input to the partition pin (request) and from the
partition pin to the port with its load (response):

.. list-table::
   :header-rows: 1

   * - Partition
     - Request, global route
     - Request, final
     - Response, global route
     - Response, final
   * - ``u_port0``
     - 182.9 ps
     - 166.1 ps
     - 190.0 ps
     - 167.9 ps
   * - ``u_port1``
     - 167.1 ps
     - 130.9 ps
     - 184.5 ps
     - 150.2 ps
   * - ``u_port2``
     - 145.6 ps
     - 137.0 ps
     - 155.5 ps
     - 128.9 ps
   * - ``u_port3``
     - 91.4 ps
     - 82.1 ps
     - 105.5 ps
     - 88.1 ps

The final share is 166.1 ps for a request and 167.9 ps for a response,
against release 1.2's 159.6 and 169.0 ps on the 850 MHz base. The plan's
R = 220 ps overstated it by 52 ps. These figures are the router's timer's.
Sign-off's timer gave the partition's request and response slack at 530 ps
as 236.1 and 240.2 ps (run ``grade_1ghz_review``), 5.4 and 25.7 ps more
than the router's 230.7 and 214.5 ps used below.

Does the frozen partition take it
---------------------------------

The partition was timed alone against its own constraints
(``flow/lfu_top_1ghz_eco/port_slack.tcl``, worst path of each port group):
requests pass by 230.7 ps at SS and responses by 214.5 ps, so they allow
760.7 and 744.5 ps outside. The ECO needs 549 + 166.1 + 30 = 745.1 ps on a
request and 502 + 167.9 + 30 = 699.9 ps on a response. Both fit, by 15.6
and 44.6 ps. With R = 175 ps (the measured share and 5%),
``constraints/lfu_port_1ghz_eco/func.sdc`` gives the partition 754 and
707 ps, and ``make grade-eco-port-slack`` passes:

.. code-block:: text

   slack: slow max request 6.7 ps at sch_req_voq[4]
   slack: slow max response 37.5 ps at sch_rsp_data[29]
   slack: fast min request 18.1 ps at sch_req_voq[1]
   slack: fast min response 40.1 ps at sch_rsp_data[5]

The same script fails with a negative group: with R = 200 ps (779 ps on
the requests) it printed ``slack: FAIL, request below zero``.

Decision: the partition is not rebuilt. ``lfu_port_1ghz`` keeps release
1.3's layout and sign-off, and the ECO runs on release 1.3's top.

Scheduler slack
---------------

``make eco-1ghz-bus-paths`` times every one of the 168 scheduler ports on
the ECO's final layout, the top alone with the partitions' Liberty views
and both levels flat, at SS and FF. Worst port of each partition, in ps:

.. list-table::
   :header-rows: 1

   * - Partition, side
     - Setup SS alone
     - Setup SS flat
     - Setup FF flat
     - Hold FF alone
     - Hold FF flat
     - Hold SS flat
   * - ``u_port0`` request
     - 72.4
     - 54.8
     - 221.5
     - 91.9
     - 87.8
     - 183.0
   * - ``u_port0`` response
     - 90.9
     - 110.1
     - 244.1
     - 115.9
     - 113.0
     - 209.7
   * - ``u_port1`` request
     - 104.1
     - 85.0
     - 243.5
     - 75.0
     - 72.1
     - 153.0
   * - ``u_port1`` response
     - 106.4
     - 111.0
     - 266.6
     - 102.6
     - 99.1
     - 181.1
   * - ``u_port2`` request
     - 96.6
     - 79.7
     - 242.9
     - 72.6
     - 68.2
     - 150.5
   * - ``u_port2`` response
     - 139.3
     - 142.6
     - 285.7
     - 74.1
     - 71.4
     - 140.3
   * - ``u_port3`` request
     - 146.5
     - 126.9
     - 272.7
     - 47.5
     - 45.0
     - 113.1
   * - ``u_port3`` response
     - 163.9
     - 169.0
     - 328.0
     - 65.9
     - 75.4
     - 131.3

The westmost request, ``sch0_req_voq[0]`` into ``u_port0``'s
``u_dequeue.request_voq[0]``, is the worst scheduler path at 54.8 ps
flat. The whole top's worst setup stays the base's 38.4 ps flat (47.2 ps
in sign-off), which is not on the bus. Hold on the moved pins is 45.0 ps
or more at FF. The 14 request routes of ``u_port2`` and ``u_port3`` are
short enough to have no repeater, and the worst of them,
``sch3_req_voq[0]``, gets most of its hold margin from the partition's
own hold buffers behind its pin.

Two readings of this table need care. The flat sessions count the budgets
from a register of ``u_port0``, so that partition's responses get 23.5 ps
of clock reconvergence credit: without it ``u_port0``'s worst response is
+86.5 ps flat rather than +110.1 ps. The alone figures time the partition
through its Liberty view, and on the requests they read 17 to 20 ps better
than flat on every partition. The view's arcs were written without the
5% derate of the data and clock paths, which accounts for about 16 ps of
it; that cause is inferred and was not confirmed by a view written with
the derate. Flat timing is therefore the binding check of the scheduler
paths, and ``make eco-1ghz-flat`` passes it.

Repeaters
---------

Release 1.2's repeater plan was kept: ``BUFx12f_ASAP7_75t_L`` (LVT), one
every 150 um or less from the partition pin to the east edge and one
beside each response's driver, 231 in all in the north free rows. The
routes take M4 and M6 as the ECO's settings steer them (38% and 47% of
the bus's wire on the final layout, M2 9%). Two other plans were run in
trial folders from the same start to detailed route:

.. list-table::
   :header-rows: 1

   * - Plan
     - Repeaters
     - Request, u_port0
     - Response, u_port0
     - Worst setup, top alone
   * - LVT, 150 um (kept)
     - 231
     - 166.1 ps
     - 167.9 ps
     - 38.4 ps
   * - SLVT, 150 um
     - 231
     - 162.6 ps
     - 181.2 ps
     - 38.4 ps
   * - LVT, 100 um
     - 329
     - 177.2 ps at global route
     - 185.5 ps at global route
     - 28.2 ps at global route

SLVT gained 3.5 ps on the request and lost 13 ps on the response, and a
100 um pitch added 98 cells and was slower at global route, so neither
was taken further. Of the westmost request's 166 ps, 123 ps is cell
delay, 48.9 ps of it in the top's own input buffer ``input359`` (a
``BUFx2``) driven by the last repeater at 63.8 ps of slew, and 43 ps is
wire.

ECO counts and clock
--------------------

``make eco-1ghz-targets`` on the final layout: 231 cells added, none
resized, moved or removed (bar 1,500), 2,195 physical cells added apart
(1,936 decaps and 259 fillers, which carry the repeaters' n-wells to the
rows' taps), the
420 spare cells unchanged, the clock tree equal to the base's cell by
cell, sink by sink and in the wiring of all 299 clock nets, every pin but
the scheduler's equal to the base's, and all 660 signal pins equal to
release 1.2's interface revision (``lfu_top_eco``) in name, layer, place
and shape. Equivalence to the base's final netlist was proved
(``make eco-1ghz-equiv``).

Late change
-----------

Release 1.2's script finds the logic that the change rewires by the 850
MHz synthesis's structure, and the grade's synthesis built it otherwise:
run on the grade's base it stopped with ``fix: _22077_ is
AND5x1_ASAP7_75t_R, not AO21``. ``flow/lfu_top_1ghz_fix/fix.tcl`` finds the
grade's gates by function and connection: the zero test is a chain of an
AND3 and an AND5 over ``request_data[19:10]``, HOLDOFF bit 10 comes from
an AO221 and bit 11 from an AO32. It uses four of the grade's spares, the
nearest free one of each function, and moves six cell pins:

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - Joins
     - Drives
     - Farthest gate
     - Reach at 1.000 ns
   * - ``spare_c12_AO21x1_0``
     - 263.36, 13.77
     - zero test, write, reset
     - ``holdoff_cycles[10]``'s AO221
     - 12.9 um
     - 108.8 um
   * - ``spare_c12_OR2x2_0``
     - 263.03, 13.77
     - ``request_data[11]``, zero test
     - ``holdoff_cycles[11]``'s AO32
     - 14.4 um
     - 89.3 um
   * - ``spare_c14_NAND2x1_0``
     - 276.59, 30.24
     - phase, ID select
     - ``response_data[0]``'s OR4
     - 15.6 um
     - 99.4 um
   * - ``spare_c14_AND2x2_1``
     - 276.59, 29.97
     - read term, ID select
     - ``response_data[1]``'s AND3
     - 12.7 um
     - 98.7 um

The reach is the specification's sum with each changed register's setup
slack before the change. No tie cell is used. The same script on the ECO's
trial database made the same edits. On the base the result was proved
equivalent to the patched RTL's synthesis, and the compare points that
differ from the start are exactly the 14 of the late change's list.
Setup at SS and hold at FF of the whole top stayed +38.4 and +12.1 ps
(+12.2 ps after), the changed registers went from +290.4 to +290.3 ps of
setup and stayed at +44.5 ps of hold, and the paths through the new nets pass by 293.6 ps
(``fix_response_0``, from the phase register through the ID select) or
more. ``fix_holdoff_11`` has no hold check, since its only paths are the
APB crossing.

Drop at the 64x28
-----------------

The top's worst drop is at the event log's ``fakeram7_64x28``
(``u_event_log.u_log_ram.u_macro``). ``scripts/macro_drop.py`` on the
sign-off runs' voltage tables:

.. list-table::
   :header-rows: 1

   * - Configuration
     - VDD
     - VSS
   * - ``lfu_top_1ghz``
     - 10.24 mV, 1.463%
     - 10.32 mV, 1.474%
   * - ``lfu_top_1ghz_eco``
     - 10.24 mV, 1.463%
     - 10.32 mV, 1.474%

The ECO leaves it to the microvolt. Its 231 repeaters draw 0.129 mW in
all, in the north rows 130 um away, and its fill cells carry no current in
the static run; the largest change anywhere on the die is 0.40 mV, at tap
cells of the north rows. What sets the figure is the SRAM itself: the run
gives it 4.00 mW (2.82 mW from its Liberty view at the workload's activity
and the 1.18 mW of ``macro_mw``) over 14.63 by 6 um, about nine times the
die's mean power density, fed through its thin M4 supply pins and its own
M5 and M6 grid at 1.35 um. The nearest supply points stand 2.3 to 2.5 um
from its south and north edges, and the event log's registers beside it
read 3.2 mV, so about two thirds of the drop lies between the top's grid
and the SRAM's pins. The margin is 0.18 mV on VSS, which 0.07 mW more in
the SRAM would use. Neither revision lays the top again, so the margin is
not changed here.

Review
------

An independent review worked six cases through this plan on the layouts
and found nine faults, E1 to E9, which stand with their fixes in the
design review (Review of the 1 GHz grade's ECO and late change plan).
Every timing figure that it timed again agreed.

Left open
---------

- The trial's timing of the late change ran in scratch sessions. The
  recorded figures of each revision come from ``make fix-1ghz-timing`` and
  ``make eco-fix-1ghz-timing`` on the final layouts.
- Release 1.2's late change timing script reported the first path group's
  path rather than the worst, and stopped on a change net without a hold
  path. It now takes the worst of every group, and release 1.2's recorded
  timing figures of the change are rewritten by the next run.
