Link fence unit integration notes
=================================

The link fence unit is delivered as one hard block, ``lfu_top``, in ASAP7.
It is 298.08 by 149.04 um, contains four placements of the hardened port
partition ``lfu_port`` (64.962 by 116.37 um each) and routes on M1 to M7. You feed it from your M8 straps. Its ports and registers
are described in the interface specification, and its structure in the
specification.

Two revisions are delivered. The base revision has the scheduler bus on the
north edge. The ECO revision moves that bus to the east edge, for the chip
floorplan in which the egress scheduler stands east of the block. Use the
revision that matches your floorplan. Both have the same cell name,
``lfu_top``, so either one fits the same instance.

Speed grades
------------

The base revision is also delivered as a 1 GHz grade, ``lfu_top_1ghz``
with four placements of ``lfu_port_1ghz``, for a clock of 1.000 ns at
SS 0.63 V 100 C. It implements the same RTL, so every port behaves the
same at every cycle, and its cells keep their names (``lfu_top`` and
``lfu_port``), so either grade fits the same instance. The grade has the
same revisions as 850 MHz: the ECO revision ``lfu_top_1ghz_eco``, whose
scheduler pins have exactly the layers and places of ``lfu_top_eco``, and
the late change on each of them (``lfu_top_1ghz_fix`` and
``lfu_top_1ghz_eco_fix``). Both grades' ECO revisions use the same
partition layout as their base.

.. list-table::
   :header-rows: 1

   * - View
     - 850 MHz base
     - 1 GHz grade
   * - LEF footprint and signal pins
     - 298.08 by 149.04 um, 660 signal pins
     - The same size, and every signal pin on the same layer and at the
       same place
   * - LEF supply pins
     - M7 straps, 30 shapes on VDD and 29 on VSS
     - M7 straps, 54 on VDD and 49 on VSS. Over each partition a strap of
       each rail stands between the base's straps, for the grade's macro
       power. The base's straps are all there, so your M8 straps land on
       either grade.
   * - Partition LEF
     - 64.962 by 116.37 um, 242 pins
     - The same, pin for pin
   * - Port budgets of ``clk``, in and out
     - West edge 530 and 470 ps, scheduler bus 470 ps each way,
       ``link_up`` 410 ps
     - West edge 451 and 400 ps, scheduler bus 400 ps each way,
       ``link_up`` 349 ps. APB stays 4 ns each way on ``pclk``
   * - Liberty, SS: the model's minimum period of ``clk``
     - 1,020 ps
     - 919 ps
   * - Liberty, SS: clock to output, with the insertion delay
     - 458 to 1,307 ps
     - 429 to 1,001 ps
   * - Liberty, SS: setup and hold of the inputs on ``clk``
     - up to 572 ps and 340 ps
     - up to 574 ps and 299 ps
   * - Liberty, FF: clock to output
     - 242 to 814 ps
     - 223 to 540 ps
   * - Power at the workload, sign-off's figure
     - 184.4 mW (see Power)
     - 216.2 mW; the macro powers are the 850 MHz figures times 1.176

Each arc's figures come from the grade's own layout, with its own clock
tree, so the two grades' models differ in every arc and you should time the
chip with the views of the grade that you place. The constraints of each
grade (``LEVEL_func.sdc``) carry their own period and budgets.

Register values by configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``HOLDOFF`` and the event log's time field count core cycles, so their
times differ by grade. The late change raises the ``HOLDOFF`` floor and
the ``ID`` in both grades and both revisions alike. Each top with the late
change is built from the patched RTL and keeps the outline, pins and pin
order of the same top without it, so it fits the same instance. Its layout
and timing models are its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Clock
     - ``ID``
     - ``HOLDOFF`` floor
     - ``HOLDOFF`` after a core reset
   * - ``lfu_top``, ``lfu_top_eco``
     - 1.176 ns
     - 0x4C465501
     - 1,024 cycles, 1.20 us
     - 4,096 cycles, 4.82 us
   * - ``lfu_top_fix``, ``lfu_top_eco_fix``
     - 1.176 ns
     - 0x4C465502
     - 2,048 cycles, 2.41 us
     - 4,096 cycles, 4.82 us
   * - ``lfu_top_1ghz``, ``lfu_top_1ghz_eco``
     - 1.000 ns
     - 0x4C465501
     - 1,024 cycles, 1.02 us
     - 4,096 cycles, 4.10 us
   * - ``lfu_top_1ghz_fix``, ``lfu_top_1ghz_eco_fix``
     - 1.000 ns
     - 0x4C465502
     - 2,048 cycles, 2.05 us
     - 4,096 cycles, 4.10 us
   * - ``lfu_top_lp``
     - 1.176 ns
     - 0x4C465501
     - 1,024 cycles, 1.20 us
     - 4,096 cycles, 4.82 us
   * - ``lfu_top_lp_fix``
     - 1.176 ns
     - 0x4C465502
     - 2,048 cycles, 2.41 us
     - 4,096 cycles, 4.82 us
   * - ``lfu_top_1tc``, ``lfu_top_1tc_eco``
     - 1.176 ns
     - 0x4C465512
     - 2,048 cycles, 2.41 us
     - 4,096 cycles, 4.82 us

The largest ``HOLDOFF``, 2^20 - 1 cycles, is 1.23 ms at 850 MHz and
1.05 ms at 1 GHz. The log's time field is the 21-bit cycle counter, so it
wraps every 2^21 cycles: every 2.47 ms at 850 MHz and every 2.10 ms at
1 GHz. Software that turns these values into time must know the grade, and
the ``ID`` does not tell it.

Low-power revision
------------------

The 850 MHz base is also delivered as a low-power revision, ``lfu_top_lp``
with four placements of ``lfu_port_lp``. It has the base's function, cycles,
register map and ``ID``, and its cells keep the names ``lfu_top`` and
``lfu_port``, so it fits the same instance as the base. Its top is the base
top's layout, so its LEF, signal pins, supply pins, constraints and port
budgets are the base's. Its partition has the base's outline and pins, checked
pin by pin. Each register file port is clocked only in the cycles its enable
is high, which takes the block from 184.4 to 100.7 mW at the workload (see
Power). Its timing models differ from the base's in every arc, because the
partition was laid out again. Time the chip with the views of the revision
that you place. Its partition's clock insertion was matched to the base's
within 0.2 ps (placement estimate at SS), so the top's tree clocks it as it
clocked the base.

The late change on the low-power top, ``lfu_top_lp_fix``, reads ``ID``
0x4C465502 and floors ``HOLDOFF`` at 2,048 cycles. It keeps the netlist,
placement, clock tree and routes of ``lfu_top_fix`` with the low-power
partition, as ``lfu_top_lp`` keeps the base's, and its pins and outline are
the base's.

One-class derivative
--------------------

``lfu_top_1tc`` is a block of its own for a switch with one traffic class
per egress port: four placements of ``lfu_port_1tc`` with the low-power
revision's memory clock gates, 32 VOQs a partition, 128 purge counters, and
the late change in its RTL. Its signal ports, their widths, clocks, resets,
budgets and cycles are the base's, and its register map and behaviour differ
only as the interface specification's One-class derivative section gives.
Read ``ID`` to tell it apart: 0x4C465512, bits 7:4 one class.

Its outline is its own, 272.16 by 136.08 um (the base's is 298.08 by
149.04 um), with the same pin edges and pin order. Its partition is 54.216
by 102.06 um. The chip floorplan must therefore give it a site of its own:
the pins stand at other coordinates than the base's, and the chip's M8
straps cross its M7 straps at the same pitch and offsets from the die's
south edge as the base's (21.6 um for each rail, VDD from 5.4 um and VSS
from 16.2 um). Its interface ECO, ``lfu_top_1tc_eco``, moves the 168
scheduler pins to the north end of the east edge in the same order, with
the ECO's budgets of 645 ps in and 590 ps out.

The derivative's partition views carry the partition's derates in their
setup and hold checks from its first layout on, and its top's sign-off
reads them (see Timing models). The partition's budgets come from its own
top, with the top's routes measured on its final layout. Its power at the
workload is 94.9 mW for the block and 20.6 mW a partition, against the
low-power revision's 100.7 and 21.7 mW, and its static drop is 1.27% in the
block's own share; the specification's One-class derivative section gives
power by class.

Views
-----

``make handoff`` writes the views of each level from its final routed
database into ``build/handoff/LEVEL/``, where ``LEVEL`` is ``lfu_port``,
``lfu_top`` (the base revision), ``lfu_top_eco`` (the ECO revision),
``lfu_top_fix`` and ``lfu_top_eco_fix`` (the late change on each), or
``lfu_port_1ghz`` and ``lfu_top_1ghz`` (the 1 GHz grade). Every file is
named after its level.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Full layout. The top's contains the four partitions. The kit's SRAMs
       (``fakeregfile_128x64``, ``fakeram_256x64`` and ``fakeram7_64x28``)
       are abstract models with no layout, so their cells in the GDS are
       empty.
   * - ``LEVEL.lef``
     - Abstract: size, signal pins, supply pins and obstructions over the
       whole block on every layer the block uses. The top's supply pins are
       its M7 straps, which run north to south across the die, and it blocks
       M1 to M7. The partition's supply pins are its M6 straps, and it
       blocks M1 to M6.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing model at the slow corner (SS, 0.63 V, 100 C) and at the fast
       corner (FF), described below.
   * - ``LEVEL.v``
     - Netlist of the level without filler, tap and decap cells. The top's
       netlist instantiates ``lfu_port`` four times, and the partition's
       netlist is in its own folder.
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed wires, extracted with the kit's rules. The
       kit has one set of rules, so both files describe the same wires. The
       top's files cover its own nets. For timing across the hierarchy, read
       the partition's file under each instance (``read_spef -path
       u_port0``, and so on).
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode, described
       below.

Two kinds of figure in these views rest on assumptions and are estimates.
The SRAMs have typical-only timing views, which every mode's constraints
derate by 10% either way, so the timing of paths through an SRAM is an
estimate when you time the netlist. No port path of either level passes
through an SRAM, so the arcs of the timing models don't rest on those views.
The views carry no power data. The block's IR drop was computed with an
assumed power for each macro (see Power below), so its drop figures are
estimates as well.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own corner, from the
routed layout with its clock tree and extracted wires. The functional
constraints are used without their port drivers, because a driving cell
would count into every arc. The models' setup and hold checks include the
block's own on-chip variation derates (5% on cells and wires, 10% on the
SRAMs), and each model says so in a note. Apply your ``-cell_delay``
derates to the model as to any hard macro. They scale its clock-to-output
and clock tree arcs. Apply no ``-cell_check`` derate to it. A top's model is
written with its partitions' hand-off models, so the partitions' derates
reach it too. Scan enable is
left free, so the model holds the arcs of both modes, and you choose the
mode with your own case analysis on ``scan_en``. The clock insertion delay
to the registers is given as clock tree path arcs of ``clk`` and ``pclk``.

The top's model times ``presetn`` as an input of ``pclk`` with setup and
hold. In the constraints its path to the APB reset synchronizer is bounded
by one ``pclk`` period with no hold check, an exception that a timing model
can't carry, so the model is tighter than the block needs. ``presetn`` may
be asserted at any time.

The models of release 1.4 and earlier left the block's derates out of
their checks. A derate applied by the chip reaches only a model's delay
arcs, so those models read the input groups up to 22.0 ps more optimistic
than flat timing at the partition and up to 54.0 ps at a top (run record
``handoff_model_correlation``). The tables below time every port group
flat at sign-off's derates and through the model as these notes tell you
to use it. No group of the models as now written reads more than 3.2 ps
above flat timing, against a limit of 5 ps. Output groups read less slack
through the model, by up to 12.6 ps, because flat timing removes the clock
reconvergence pessimism between launching and reference registers, which a
model can't. The reset groups of a top (``rst_n``, ``presetn``) are tabled
only. Their constraints bound them with ``set_max_delay
-ignore_clock_latency`` and cut their hold, which no model carries. Through
the model, ``rst_n`` reads 321 ps optimistic at SS, so time it from the
constraints, not from the model.

The same correlation is run in the shift mode under each level's shift
constraints (``make handoff-correlation-shift``, and for the derivative
``make handoff-correlation-1tc`` in both modes). Scan enable is held high
there, as the shift constraints hold it, and only the scan enable group is
timed with it free. A top's chain 18 shifts on ``pclk``, so ``scan_in[18]``
and ``scan_out[18]`` are tabled as the APB scan groups. No group of the
levels above reads more than 3.2 ps above flat timing in the shift mode
either, and no group of the derivative's levels more than 3.5 ps in
either mode (run record ``handoff_model_correlation_shift``). Scan enable
reaches a top's ``pclk`` registers only through the clock crossing, which
the constraints bound with ``set_max_delay -ignore_clock_latency``, and
through the model those paths read 73 to 119 ps optimistic at SS. Time
them from the constraints, not from the model.

The block's own sign-off reads each partition through timing views written
as these models are, with the partition's derates in their setup and hold
checks and none in their delay and clock tree arcs (``make
port-signoff-views``, into the partition's ``signoff_views`` folder). The
top's derates scale only the delay arcs: ``u_port0`` clock to
``sch_rsp_data[19]`` goes from 350.04 to 367.54 ps under them. These views
differ from the partition views that the top's layout reads in their check
arcs alone, which the rule checks arc by arc, and every top passes its
sign-off timing on them. Paths into a partition read 14.6 to 16.5 ps less
setup at SS and 7.5 to 8.7 ps less hold at FF than on the layout's views,
which leave the partition's inner derate out (run record
``q1_partition_check_derates``). Flat timing across both levels (``make
top-flat`` and the revisions' ``-flat`` rules), which passes on every top,
times the same paths through the partition's netlist.

.. include:: handoff_correlation.rst

.. include:: handoff_correlation_lp.rst

.. include:: handoff_correlation_shift.rst

.. include:: handoff_correlation_1tc.rst

Constraints
~~~~~~~~~~~

Each mode's SDC is written by the timer from the routed layout, after the
clock tree, from the constraints that sign-off reads. It stands alone. It
sources nothing and needs no helper, and every clock in it is propagated.
The timer writes no comments, so the reasons for its exceptions stand in the
original constraints in ``constraints/LEVEL/``.

Every port budget counts from the mean clock arrival at the block's
registers. The SDC gives that reference as one register's clock pin
(``-reference_pin``) chosen nearest the mean. A plain number can't serve,
because the mean arrival is not the same at the two corners, and a number
would be right at one of them only. The clock is set at the slow corner and
hold is checked at the fast corner as well, so the late (``-max``) port
delays count from the register nearest the mean at the slow corner, and the
early (``-min``) ones from the register nearest the mean at the fast corner,
each picked as sign-off picks it.

Time the netlist and its parasitics with the SDC at one corner a session.
``make handoff`` checks every SDC that way, without the sign-off
installation. Setup at the slow corner and hold at the fast corner read the
same slacks at every endpoint as the original constraints read the same way,
within 0.5 ps.
Hold at the slow corner and setup at the fast corner count from the other
corner's register, so port paths there read apart from sign-off's, by up to
34.5 ps of hold at the slow corner and 17.5 ps of setup at the fast one on
the base top.
``make handoff-tests`` shows the check failing on constraints that
source the sign-off helper, drop the reference registers, move one budget,
lose the case analysis or lose the input delays.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - You provide
   * - ``clk``
     - 850 MHz (1.176 ns). In scan shift, 100 MHz.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, with a period of more than 5
       ``clk`` periods.
   * - ``rst_n``
     - Active low, asserted at any time and for any length of 100 ps or
       more. It is synchronized inside, by one synchronizer for the core and
       one for the APB slave. Their reset flops need about 40 ps low at the
       slow corner, so a shorter pulse can reset one and not the other and
       leave an APB access hanging until ``presetn``.
   * - ``presetn``
     - Active low, asserted at any time. It is synchronized inside.

Each reset may be used alone, in the middle of traffic, and the interface
specification states what each does. The block's clock tree balances the
partitions' registers to its own, so you balance ``clk`` only to the block's
pin.

Pins
----

In both revisions the west edge carries the ingress and credit streams, and
the south edge the link-up bits, APB, clocks, resets and scan. The
scheduler bus is on the north edge in the base revision and at the north end
of the east edge in the ECO revision. Every other pin is the same in both.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - West
     - From north to south, port 0 to port 3, each as ``ingN_valid``,
       ``ingN_data[0]`` to ``[63]``, ``ingN_ready``, ``crdN_valid``,
       ``crdN_data[0]`` to ``[15]``, ``crdN_ready``. They stand below the
       partitions, on M4 and M6.
   * - North, base
     - From west to east, ``sch0`` to ``sch3``, each as ``schN_rsp_data[0]``
       to ``[16]``, ``schN_rsp_valid``, ``schN_req_valid``,
       ``schN_req_voq[0]`` to ``[5]``, ``schN_rsp_data[17]`` to ``[33]``.
       Each pin stands straight above the partition pin that it serves.
   * - East, ECO
     - The same 168 pins in the same order, continued round the north-east
       corner. ``sch0_rsp_data[0]`` is the northernmost and
       ``sch3_rsp_data[33]`` the southernmost.
   * - South
     - From west to east, the partitions' scan pins under their partitions
       (``scan_in[4N]`` to ``[4N+3]``, then ``scan_out[4N]`` to ``[4N+3]``
       under ``u_portN``). Near the middle ``scan_en``, ``scan_in[16]``,
       ``scan_out[16]``, ``scan_in[17]``, ``scan_out[17]``, ``rst_n``,
       ``clk`` and ``link_up[0]`` to ``[31]``. Toward the east ``pclk``,
       ``presetn``, ``scan_in[18]``, ``scan_out[18]``, ``apb_sel``,
       ``apb_enable``, ``apb_write``, ``apb_ready``, ``apb_slverr``,
       ``apb_addr[0]`` to ``[11]``, then ``apb_wdata[n]`` and
       ``apb_rdata[n]`` for n from 0 to 31.

The north and south pins are on M5, or on M3 or M7 where a supply strap
stands in the way. The LEF gives every pin's layer and place.

Budgets
-------

Each budget is the delay that you may use outside the block, counted from
the block's mean clock arrival at its registers. The two revisions differ
only in the scheduler bus.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``ingN_*``, ``crdN_*``
     - 530 ps
     - 470 ps
   * - ``schN_*``, base revision
     - 470 ps
     - 470 ps
   * - ``schN_*``, ECO revision
     - 645 ps
     - 590 ps
   * - ``schN_*``, 1 GHz base revision
     - 400 ps
     - 400 ps
   * - ``schN_*``, 1 GHz ECO revision
     - 549 ps
     - 502 ps
   * - ``link_up``
     - 410 ps
     -
   * - ``apb_*``
     - 4 ns against ``pclk``
     - 4 ns against ``pclk``
   * - ``rst_n``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 471 ps
     - 471 ps
   * - ``presetn``, ``scan_in[18]``, ``scan_out[18]``
     - 4 ns against ``pclk``
     - 4 ns against ``pclk``

The table gives the 850 MHz budgets. The 1 GHz grade keeps each budget's
share of the period (see `Speed grades`_), and its scheduler rows are given
above.

Setup uncertainty is 35 ps and hold uncertainty 8 ps. The budgets were timed
with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. In
scan shift every port has 40% of the 10 ns period. The response leaves 3
cycles after its request in both revisions.

Power
-----

The block's supply pins are its M7 straps. Connect them with horizontal M8
straps that cross them. The block's drop was computed with M8 straps
21.6 um apart for each rail, VDD from 5.4 um and VSS from 16.2 um above the
south edge, taking every crossing with an M7 strap of the same rail as a
source. Your M8 straps of each rail must be no farther apart.

The statement of work limits static IR drop to 2% of the supply on each
rail, counted from those crossings. The drops of the two levels add, so the
limit is shared out between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
     - Counted from
     - Loads
   * - Partition
     - 0.5%
     - The crossings of its M6 straps with the top's M7 straps
     - Its cells and 3 mW for each ``fakeregfile_128x64``
   * - Top
     - 1.5%
     - The crossings of its M7 straps with the M8 straps above
     - Its cells, the partitions at their M6 pins, 4 mW for the
       ``fakeram_256x64`` and 1 mW for the ``fakeram7_64x28``

The macro powers are assumed values, not characterized ones, so every drop
figure of the block is an estimate. The drop in your own M8 and above comes
on top of the block's 2%.


Power for your budget
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power at the workload, in mW, with the statement of work's fixed
macro powers included. At the top, each partition counts at its own figure.
Eight copies of the block take 1.48 W at 850 MHz, 1.73 W at 1 GHz and 0.81 W
in the low-power revision.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock network
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - ``lfu_port``
     - 42.598
     - 1.345
     - 1.920
     - 0.804
     - 38.529
     - 0.651
   * - ``lfu_top`` (all 850 MHz revisions within 0.1 mW)
     - 184.418
     - 1.340
     - 1.854
     - 0.978
     - 180.245
     - 0.262
   * - ``lfu_port_1ghz``
     - 49.961
     - 1.573
     - 2.263
     - 0.919
     - 45.206
     - 0.657
   * - ``lfu_top_1ghz``
     - 216.20
     - 1.434
     - 2.177
     - 1.195
     - 211.397
     - 0.283
   * - ``lfu_port_lp``
     - 21.656
     - 1.085
     - 1.916
     - 0.832
     - 17.824
     - 0.650
   * - ``lfu_top_lp``
     - 100.661
     - 1.339
     - 1.854
     - 0.988
     - 96.480
     - 0.262

The workload is idle for most of its length. At the rated load, with an
enqueue and a dequeue every cycle on all four ports, the base's figure
changes little (43.0 mW a partition in the steady phase), because its
memories are clocked every cycle anyway. The low-power partition rises to
about 30.9 mW in the steady phase, so its top is about 138 mW with four
partitions at that load. Those are estimates from the breakdown's phases,
not a power run. Budget the low-power block at its rated-load figure.

The pages below break each level down by class, unit and cell kind, with
the workload's phases. ``make power-breakdown`` generates them from each
sign-off run.

.. include:: power/lfu_port.rst

.. include:: power/lfu_top.rst

.. include:: power/lfu_port_1ghz.rst

.. include:: power/lfu_top_1ghz.rst

.. include:: power/lfu_port_lp.rst

.. include:: power/lfu_top_lp.rst

Scan
----

The block has 19 chains, ``scan_in[18:0]`` to ``scan_out[18:0]``, enabled by
``scan_en``. Chains 0 to 17 are on ``clk``, and chain 18 on ``pclk``. Shift
both clocks at 100 MHz, and hold ``scan_en`` low in functional mode. A chain
can invert its data, because the kit's scan flop has only an inverted output.

The scheduler
-------------

The block chooses the plane of each packet and reports no choice. Your
scheduler must track arrivals per destination and traffic class, and try
the other planes after a request returns ``EMPTY`` or ``FENCED``, as the
interface specification states.

ECO revision
------------

The ECO revision differs from the base only in the scheduler bus. Its pins
stand at the north end of the east edge in the same order, its budgets are
input 645 ps and output 590 ps, and its latency is unchanged. The
partitions, every other pin and the clock tree are the base's. Its views
are in ``build/handoff/lfu_top_eco/``, and they differ from the base's in the
scheduler pins of the LEF, in those pins' arcs in the timing models and in
their budgets in the constraints. The partition's views serve both
revisions.

The east-edge pins are not electrically the base's north pins. A request
pin carries the wire to its first repeater, up to about 133 um inside the
block, so your driver sees 11 to 27 fF where a north pin of the base shows
under 1 fF, and a response reaches its pin with up to 100 ps of slew at SS
into 5 fF (47 ps on the base). These figures were read on the 1 GHz
revision. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input,
so drive the requests at least as strongly, and check the pins' capacitance
in the Liberty view against your driver.

The 1 GHz grade's ECO revision, ``lfu_top_1ghz_eco``, moves the same pins
to the same layers and places, and its budgets are input 549 ps and
output 502 ps, the 850 MHz revision's share of the period. Its views are in
``build/handoff/lfu_top_1ghz_eco/``, and those of the late change on each
grade's revisions in ``build/handoff/lfu_top_fix/``,
``lfu_top_eco_fix/``, ``lfu_top_1ghz_fix/`` and ``lfu_top_1ghz_eco_fix/``.

Partition budgets of the 1 GHz grade
------------------------------------

If you time a 1 GHz partition alone from its own views and constraints
(``lfu_port_1ghz_func.sdc``), note that some of its input budgets are
smaller than what the top's routes take. Those budgets were set before the
grade's top was laid out, and the partition was not laid out again. Every
such input is registered next to its partition pin, so the flat timing of
the top with the partitions' netlists covers the excess, and the top's
figures below are what you should rely on.

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Budget in the partition's constraints
     - Top's route, as the budget takes it
     - Top's measured route
     - Slack in flat timing at SS
   * - ``ing_*``, ``fence_*`` into ``u_port3``
     - 646 ps
     - ``S`` = 165 ps
     - up to 222 ps
     - 92.9 ps or more
   * - ``rst_n`` into ``u_port0``
     - 260 ps
     - 60 ps of synchronizer and ``S`` = 165 ps
     - 198 ps from the synchronizer's output
     - 134.9 ps or more through the gates on ``ingN_ready``
   * - ``sch_req_*``, base revision
     - 530 ps
     - ``R`` = 100 ps
     - 35 ps to the partition's input buffer
     - see the base top's sign-off
   * - ``sch_req_*``, ECO revision
     - 530 ps (754 ps in ``constraints/lfu_port_1ghz_eco``)
     - ``R`` = 175 ps
     - up to 166.1 ps
     - 54.8 ps or more
   * - ``sch_rsp_*``, ECO revision (outputs)
     - 530 ps (707 ps in ``constraints/lfu_port_1ghz_eco``)
     - ``R`` = 175 ps
     - up to 167.9 ps
     - 110.1 ps or more

The ECO revision's partition constraints (``constraints/lfu_port_1ghz_eco``)
give the scheduler budgets that the ECO's top needs, and the frozen
partition passes them alone by 6.7 ps (requests) and 37.5 ps (responses)
at SS (``make grade-eco-port-slack``). Use them when you time the partition
alone for the ECO revision.
