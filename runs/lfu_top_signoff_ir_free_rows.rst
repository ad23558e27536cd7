Top sign-off: SRAM supply and free rows
=======================================

The first whole sign-off of the routed top failed the static drop at the
event log SRAM (``fakeram7_64x28``), and its layout held hold buffers in the
8 free rows of the north channel that the ECO needs for its repeaters. Both
were traced to the flow and mended there, and the top was built again from
the floorplan.

SRAM supply
-----------

.. code-block:: text

   fail drop/VDD: 2.2639 % (at most 1.5), 15.8 mV at u_event_log.u_log_ram.u_macro (167.539, 5.28)
   fail drop/VSS: 3.4189 % (at most 1.5), 23.9 mV at u_event_log.u_log_ram.u_macro (167.539, 4.896)

Each SRAM has its supply pins as M4 bars across its width, and the top
joined them only to its own M5 straps, 0.12 um wide at a 5.4 um pitch. Over
the 64x28 that left two M5 straps of each net, and its 3.4 mW (the 1 mW of
the statement of work on top of its Liberty power) ran along them to the
M6 and M7 straps. The SRAM also stood on the south edge, under one VDD and
two VSS M7 straps, and the chip's first VSS M8 strap lies 8 to 14 um above
it, so its VSS current climbed that far on two M7 straps. The 256x64 read
1.48% and 1.68% for the same first reason.

Each SRAM now has a grid of its own: M5 straps 0.216 um wide every 1.35 um
over its M4 pins, and M6 straps 0.288 um wide every 1.35 um over it, joined
to the M7 straps that cross it. The grid takes no halo, so the core's
straps still reach the rails of the rows beside the SRAM. The 64x28 moved to
the west end of the east column, still in the south strip, centred under
the column's first two pairs of M7 straps and midway between the chip's
first VDD and VSS M8 straps (5.4 and 16.2 um), so that each rail reaches it
through two M7 straps and runs of 2 to 8 um. The M8 model (21.6 um per rail)
is unchanged. Under u_port2 the partition's strap plan fixes the M7 pitch,
and two trials there stayed at 1.85% on one rail (centred between the M8
straps) or made the 64x28's grid meet a single M7 strap of each rail.

The trials were judged by an estimate of our own, with sources at the M8
crossings, the kit's layer resistances and the powers of the failed run. It
read 2.33% and 3.57% on the failed layout, a little above sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst
   * - failed run, SRAM grid of M4 to M5 vias only (sign-off)
     - 2.26%
     - 3.42%
     - 64x28
   * - dense M5 and M6 over both SRAMs, 64x28 on the south edge (estimate)
     - 0.78%
     - 2.53%
     - 64x28
   * - the same, 64x28 centred between the M8 straps under u_port2 (estimate)
     - 1.85%
     - 1.03%
     - 64x28
   * - kept: 64x28 under two pairs of the east column's M7 straps (estimate)
     - 0.94%
     - 0.94%
     - 64x28, 256x64 0.78%
   * - kept (sign-off)
     - 1.23%
     - 1.24%
     - 64x28 (8.6 and 8.7 mV), partitions' pins 1.09%

Free rows and the response outputs
----------------------------------

The free rows carried a soft blockage, which only global placement heeds.
The 367 cells in them were hold buffers on the scheduler response outputs
(``sch*_rsp_data``, ``sch*_rsp_valid``), not on the request inputs as the
route record had it. There were up to three on each output, all inserted by
the repair after global route. Flat timing showed that these outputs never needed them:
``sch0_rsp_data[5]`` met hold at the fast corner by 81 ps with three
buffers, about 40 ps without.

At the global route stage the flow estimated wires with the platform's
values, not with the extraction rules that the clock tree stage uses. They
read the top's long clock branches about 25 ps later than extraction does,
against the partitions' short ones. The output budgets count from the
register that the constraints take as the mean (``-reference_pin``), chosen
once when the clock tree stage read them. With the platform's values that
register's clock came 149 ps after u_port0's clock pin, and with the
extraction rules 124 ps:

.. code-block:: text

   platform values   reference count[3]/CLK 212.0:247.5 ps, u_port0/clk 98.2:112.5 ps, sch0_rsp_data[5] hold slack 56.5 ps
   extraction rules  reference count[3]/CLK 172.7:202.9 ps, u_port0/clk 78.9:90.7 ps,  sch0_rsp_data[5] hold slack 80.7 ps

The global route stage now sets the extraction rules and reads the
constraints again just before its repair. The repair still adds one buffer
on most response outputs and two on u_port2's (157 in all, none in the free
rows), against a 15 ps margin. Flat timing leaves about 45 ps on
``sch0_rsp_data[5]`` and 26 ps on ``sch2_rsp_data[7]`` without them, so they
are not needed at sign-off either. The free rows are now also closed to
placement by hard blockages between their taps and end caps (62 in all),
since a hard blockage over the fixed taps stops the placement check
(DPL-0033). No cell stands in them, and the ECO removes these blockages
before it places its repeaters.

The partitions' clock pins came out between 1.5 and 24 ps early against the
top's register mean in flat timing (before, within 7.2 ps). u_port2's clock
pin now hangs on a short branch whose delay the clock tree stage estimated
at 6 ps early and extraction gives 24 ps early. The stage tries a delay
buffer on a pin over 5 ps off (before, 10 ps), and each one it tried made
that pin worse by its own estimate. The 30 ps bound holds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop, VDD and VSS
     - 2.26%, 3.42%
     - 1.23%, 1.24% (sign-off), both at the 64x28
   * - Cells in the free rows
     - 367
     - 0
   * - Hold buffers, clock tree and global route stages
     - 593 and 989
     - 412 and 378
   * - Hold buffers on the response outputs
     - up to 3 each
     - 1 each, 2 on u_port2's
   * - Edges over the adjusted capacity at global route
     - 470
     - 46
   * - Router violations
     - 0
     - 0
   * - Flat setup, slow corner
     - +68.1 ps
     - +68.1 ps
   * - Flat hold, fast corner
     - +10.9 ps
     - +8.8 ps (``crd2_ready`` into the credit merge)
   * - Partition clock against the register mean
     - -6.9 to +7.2 ps
     - -24.0 to -1.5 ps
   * - Placed cells
     - 27,052
     - 26,661

Sign-off
--------

The whole sign-off of the rebuilt top, with ``--record``, passed every
check, and its figures are now in the record table:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1715 s
   PASS  gatesim      22 of 22 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 3655 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +123 ps at the slow corner and hold +12.5 ps at the fast
one, by the partition's Liberty views. Our own estimate read the drop 0.3%
lower than sign-off, mostly at the partitions' pins, so it serves for
comparing trials only. The record check compares nothing on this first
recorded run. The drc check ran on 113 of the 561 windows, and the flow's
global route stage was built before a comment in its script changed, so
``make`` runs that stage again.
