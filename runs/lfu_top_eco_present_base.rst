Interface ECO on the present base
=================================

The ECO's scripts were run on the routed database of the present base
(324 by 162 um, layout of ``5fa0f1b``), whose north channel and free rows
are those of the outline that the ECO is planned for, with routes about
20 um longer. ``make eco-final`` took the base from
``build/top_flow/route/routed.odb`` to a merged GDS in under a minute: the
pins, repeaters and incremental global route, the detailed route and fill,
and the flow's own final stages.

.. code-block:: text

   eco: north channel M4, 214 tracks, 214 clear of straps
   eco: north channel M6, 160 tracks, 136 clear of straps
   eco: 63 blockages removed from the free rows
   eco: 168 pins on the east edge on M4, 159.804 to 143.772 um
   eco: 279 repeaters on 168 routes
   eco: 447 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The present routes run up to 320 um, so the rule of 150 um segments gave
279 repeaters, against 237 on the planned outline. All of them stand in
the free rows, and the detailed route ended with no violation.

Layers of the bus
-----------------

The first trial routed the bus globally with no layer adjustment at all.
The router put most of it on M2, where the free rows' cells have their
pins, at 2.3 times M4's resistance per um. The guides of one request's
first segment held 112 um of M2 and 34 um of M4. The script now sets the
base's layers and adjustment (0.25 on M2 to M7) and keeps the north
channel's M2 to a tenth of its capacity during the ECO's global route, and
the same segment took 67 um of M4 and 78 um of M6. After the detailed route
and extraction:

.. list-table::
   :header-rows: 1

   * - Top's share, ``u_port0``
     - M2 free
     - M2 kept to a tenth
   * - Longest request, from the outside driver's input
     - about 183 ps
     - 168.0 ps
   * - Longest response, to the pin with its 5 fF
     - 219.3 ps
     - 212.4 ps

Route against R
---------------

``make eco-bus`` times the top's share of every scheduler route on the
final parasitics, with the partitions as their views:

.. code-block:: text

   bus: final, u_port0 request 168.0 ps at sch0_req_valid
   bus: final, u_port0 response 212.4 ps at sch0_rsp_data[0]
   bus: final, u_port1 response 201.8 ps at sch1_rsp_data[5]
   bus: final, u_port2 response 199.3 ps at sch2_rsp_data[28]
   bus: final, u_port3 response 133.7 ps at sch3_rsp_data[4]

The partition on this base was budgeted with R = 170 ps, timed on the bare
route. Every request fits it, and the responses of three partitions exceed
it by up to 42 ps, because the port buffer and the hold buffer of the base
(29.2 and 34.2 ps on ``sch0_rsp_data[0]``) and the repeater beside them lie
on the route too. The target check fails on it:

.. code-block:: text

   FAIL  route: u_port0 request 168.0 ps and response 212.4 ps, R 170 and 170 ps from the partition's budgets;
         over R: u_port0 response 212.4 ps, u_port1 response 201.8 ps, u_port2 response 199.3 ps

This is the case that the specification's ECO revision section derives: by
its estimate R must be at least about 226 ps, and 230 ps is planned. The partition built
on the new outline must take its scheduler budgets from that R. The top's
own timing is not at risk, as the flat figures below show, since the
partition registers its scheduler ports at the pins.

Frozen design
-------------

Sign-off's frozen check compares the final DEF with the base's routed DEF.
Its first run failed only because the table excepted the repeaters and fill
cells as well as the scheduler pins, and added cells are no change to
logic or placement. With ``sch*`` alone excepted it passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 124 s
           pass ports, logic, clock_tree, placement, outline, pins, pin_order: 0 changes
           note: pins: frozen.except allows 168 changes
   figures: cells_added=279 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=447

The 447 rerouted nets are exactly the nets whose pins the ECO changed, so
no clock net and no other net was routed again. The first netlist named
each repeater and its output net alike, which Yosys refused in sign-off's
netlist read. The nets are now named ``eco_NAME_netN``.

The project's own target check, ``make eco-targets``, counts the same cells
and compares the clock tree with the base's, cell by cell with places,
drivers and sinks:

.. code-block:: text

   PASS  pin order: 168 scheduler pins, 0 out of the base order
   PASS  other pins: 494 pins besides the scheduler's, 0 differ from the base
   PASS  disturbed cells: 279 added, 0 resized, 0 moved, 279 in all, bar 1500; 0 removed
   PASS  clock tree: 457 buffers, inverters and gates, 4605 sinks (4599 in cells), 0 cells and 0 sinks differ from the base
   PASS  budgets: 168 scheduler ports, input 645 ps and output 590 ps wanted

Each of these checks fails on a bad small layout in
``scripts/test_check_targets.sh``: a clock buffer or a flop moved by one
site, another pin moved, a cell removed, 1,501 added cells, a response on
the base's 470 ps budget and a route over R.

Equivalence
-----------

``make eco-equiv`` proves the ECO's final netlist equal to the base's final
netlist, register by register from the first frame, with the partitions and
SRAMs as boxes and ``scan_en`` free. The equivalence check passed, its
certificate checked, with six boxes compared at their pins. With one
repeater of ``sch0_rsp_data[0]`` turned into an inverter, the same job
failed at that output. Sign-off's own equiv and rtl checks prove the
netlist equal to the synthesized netlist and to the RTL, with 4,599 of
4,599 registers.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Flat setup, slow corner, worst
     - +68.1 ps
     - +68.1 ps (not on the bus)
   * - Flat hold, fast corner, worst
     - +8.8 ps
     - +8.8 ps (not on the bus)
   * - Flat setup from the requests, slow corner
     - +438.6 ps at 470 ps
     - +144.4 ps at 645 ps
   * - Flat setup to the responses, slow corner
     - +389.8 ps at 470 ps
     - +156.6 ps at 590 ps
   * - Flat hold from the requests, fast corner
     - +15.1 ps
     - +46.7 ps
   * - Flat hold to the responses, fast corner
     - +48.3 ps
     - +74.7 ps
   * - Partitions against the top's register mean
     - -24.0 to -1.5 ps
     - the same
   * - Sign-off setup (SS) and hold (FF)
     - +123.3 and +12.5 ps
     - +123.3 and +12.5 ps

The flat figures of the whole design come from ``make eco-flat``, in both
modes at both corners, and those of the scheduler paths from
``make eco-bus-flat`` on the same files. The base's scheduler figures come
from the same script (``flow/lfu_top_eco/bus_flat.tcl``) on the base's
final layout with the base's constraints. The hold slack of the
scheduler paths grew, as planned, since the ECO only lengthens them. The
scan shift through all 19 chains and the four-state run both passed on the
ECO's netlist.

Sign-off
--------

Sign-off was run on the ECO's final layout by groups. With
``--only timing,logic`` (``build/eco_signoff_timing_logic``) size,
structure, frozen, equiv, rtl, crossings, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions all passed, and the
scheduler's tighter budgets bind (``unmatched: 0 tighter limits bind
nothing``). With ``--only layout`` (``build/eco_signoff_layout``)
placement, grid, routing, macros, power and ir passed, and antenna has
nothing to judge on ASAP7:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 315 s
   PASS  ir           2 of 2 items passed, 859 s
           pass drop/VDD: 1.2331 % (at most 1.5), 8.63 mV at u_event_log.u_log_ram.u_macro
           pass drop/VSS: 1.2429 % (at most 1.5), 8.7 mV at u_event_log.u_log_ram.u_macro
   figures: placed_cells=26940 cell_area_um2=3864.6 router_violations=0 power_mw=183.61

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Placed cells
     - 26,661
     - 26,940
   * - Cell area
     - 3,791 um2
     - 3,865 um2
   * - Power
     - 183.5 mW
     - 183.6 mW
   * - Drop, VDD and VSS
     - 1.23%, 1.24%
     - 1.23%, 1.24%
   * - Router violations
     - 0
     - 0

With ``--only drc,lvs`` (``build/eco_signoff_decks``) both passed on the
merged GDS: the deck's 258 rules left no marker beyond a stock block's, and
every pin of the 27,933 nets was traced with no open or short.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 490 s
   PASS  drc          3 of 3 items passed, 3343 s
   figures: drc_violations=0 drc_stock_markers=49976

With ``--only gatesim`` (``build/eco_signoff_gatesim``) every testbench
run passed on the ECO's final netlist, and on the synthesized one, from
three random starts and from all ones.

Not run here: lock, design, bench, coverage and mutants, which read the
RTL and testbench that the ECO does not change, and rebuilt, levels,
goals, faults and record, and a whole run. The die of this base is
52,488 um2, over the outline goal of 48,000 um2, so goals would fail on
it, as on the base. The whole run belongs to the ECO on the new base.
