Link fence unit integration notes
=================================

The link fence unit is delivered as one hard block, ``lfu_top``, in ASAP7.
It contains four placements of the hardened port partition ``lfu_port`` and
routes on M1 to M7. The block is 324 by 162 um with the present partition
(an *estimate* until the base is signed off). You feed it from your M8
straps. Its ports and registers are described in the interface
specification, and its structure in the specification.

Two revisions are delivered. The base revision has the scheduler bus on the
north edge. The ECO revision moves that bus to the east edge, for the chip
floorplan in which the egress scheduler stands east of the block. Use the
revision that matches your floorplan.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full layout, partitions and macros merged
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and the M7 supply pins
   * - Liberty
     - Timing model at the slow (SS, 0.63 V, 100 C) and fast (FF) corners
   * - Netlist
     - Final Verilog netlist of the top and the partition
   * - SPEF
     - Parasitics at each corner, the top's and the partition's
   * - SDC
     - One file for each mode, ``func`` and ``shift``

Timing through the SRAMs rests on their typical-only views with a 10%
derate, so the Liberty arcs that reach them are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - You provide
   * - ``clk``
     - 850 MHz (1.176 ns). In scan shift, 100 MHz.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Active low, asserted at any time. It is synchronized inside.
   * - ``presetn``
     - Active low, asserted at any time. It is synchronized inside.

Each reset may be used alone, in the middle of traffic, and the interface
specification states what each does. The block's clock tree balances the
partitions' registers to its own, so you balance ``clk`` only to the block's
pin.

Pins and budgets
----------------

Each budget is the delay that you may use outside the block, counted from
the block's mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input
     - Output
   * - ``ingN_*``, ``crdN_*``
     - West, lowest 21 um, port 0 highest
     - 530 ps
     - 470 ps
   * - ``schN_*``, base
     - North, above each partition
     - 470 ps
     - 470 ps
   * - ``schN_*``, ECO
     - East, north end, in the base's order
     - 645 ps
     - 590 ps
   * - ``link_up``
     - South, middle
     - 410 ps
     -
   * - ``apb_*``
     - South, east half
     - 4 ns against ``pclk``
     - 4 ns against ``pclk``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_*``
     - South
     -
     -

Setup uncertainty is 35 ps and hold uncertainty 8 ps. The budgets were timed
with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. The
response leaves 3 cycles after its request in both revisions.

Power
-----

The block's supply pins are its M7 straps, which run north to south across
the whole die. Connect them with horizontal M8 straps that cross them. The
block's own static IR drop is 1.5% of the supply at the top and 0.5% inside
the partitions. It was computed with M8 straps 21.6 um apart for each rail
(VDD from 5.4 um and VSS from 16.2 um above the south edge), so your M8
straps of each rail must be no farther apart.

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
input 645 ps and output 590 ps, and its latency is unchanged. The partitions,
every other pin and the clock tree are the base's, so the LEF differs in the
scheduler pins alone and the Liberty in their arcs.
