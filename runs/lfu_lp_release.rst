Low-power revision: layouts and sign-off
========================================

The plan (run ``lfu_lp_plan``) took one cause: the register file ports are
clocked in cycles whose enable is low. This record gives the layouts that
were built on it, the decisions taken on the way and the figures of both new
configurations beside the base's.

Builds
------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Rule
     - What it builds
   * - ``lfu_port_lp``
     - ``make port-lp-final``
     - The low-power RTL (``rtl/lp/``) from synthesis to GDS. It uses the
       base partition's constraints, floorplan, pins and strap plan, spares by
       the 1 GHz partition's plan, and its own tree script
       (``flow/lfu_port_lp/cts.tcl``).
   * - ``lfu_top_lp``
     - ``make top-lp-final``
     - The base top's netlist, placement and route, copied from
       ``build/top_flow``. The final stage (fill, final report and GDS merge)
       is run on the low-power partition's views and GDS.

Partition: clock gates and the tree
-----------------------------------

Each register file port has its own clock gate, ten in all. The tree builder
takes each gate's clock input as a sink. The first layout put the gated
clock pins 4.9 to 10.8 ps after the registers' mean, inside the tree
script's 12.5 ps window.

On that first layout, the registers' mean arrival came 23.0 ps earlier than
the base partition's at the same stage (227.9 ps against 250.9 ps, on the
placement's estimates at SS). The tree has 269 buffers against the base's
323, partly because the spares change the placement. Timed flat in the base
top's layout (``scripts/flat_timing.tcl``, base top of release 1.4's clean
clone), the final views put the four partitions' registers 19.0 ps earlier
than the base's did at SS and 8.0 ps earlier at FF: -11.4 to -25.0 ps from
the top's mean at SS, against the 30 ps that the budgets allow.

Decision: the low-power partition's insertion is brought to the base's. The
base top's tree, which is balanced to the base's views, then clocks the new
partition as it clocked the old one. The tree script inserts one buffer ahead
of the root, tries each candidate and keeps the nearest:

.. list-table::
   :header-rows: 1

   * - Buffer ahead of the root
     - Registers' mean against the base's 250.9 ps
   * - none
     - -23.0 ps
   * - ``BUFx2_ASAP7_75t_L``
     - -5.8 ps
   * - ``BUFx3_ASAP7_75t_L``
     - -10.1 ps
   * - ``BUFx4f_ASAP7_75t_L``
     - -11.2 ps
   * - ``BUFx6f_ASAP7_75t_L``
     - -13.3 ps
   * - ``BUFx2_ASAP7_75t_R``
     - +6.6 ps
   * - ``BUFx3_ASAP7_75t_R``
     - +1.3 ps
   * - ``BUFx4f_ASAP7_75t_R`` (kept)
     - -0.2 ps
   * - ``BUFx6f_ASAP7_75t_R``
     - -3.0 ps

Flat timing of the top with the final partitions, base top's layout
(``make top-lp-flat``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base partitions
     - Low-power, first layout
     - Low-power, insertion matched
   * - Setup at SS
     - +86.2 ps
     - +69.4 ps
     - +66.6 ps
   * - Hold at FF
     - +11.6 ps
     - +7.2 ps
     - +11.6 ps
   * - Hold at SS
     - +24.5 ps
     - +8.6 ps
     - +25.6 ps
   * - Partitions from the top's mean, SS
     - -6.0 to +7.5 ps
     - -25.0 to -11.4 ps
     - -3.3 to +10.3 ps
   * - Partitions from the top's mean, FF
     - -4.3 to +10.8 ps
     - -12.3 to +2.7 ps
     - -2.0 to +13.1 ps

The flat setup at SS falls from +86.2 to +66.6 ps. The worst path lies in
the partition, whose own setup at SS is +46.4 ps against +51.7 ps (see
below).

Top: which layout
-----------------

The top's RTL, constraints and scripts are the base's. Four layouts were run
on the low-power partition's views, each judged at global route by the
router's last report and the buffer classes (``make top-lp-final-targets``).
The bars are release 1.2's 30 edges and 853 buffers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over the adjusted capacity
     - Load, slew and repair buffers
     - Note
   * - The whole top flow with its own synthesis
     - 44
     - 1,020 (755 load and slew, 265 repair)
     - Synthesis read the new views and mapped the sequencer differently.
       Placement ended at -180 ps against the base's -95 ps, and repair
       added 265 buffers.
   * - The base's netlist, its own placement
     - 61
     - 828
     - 
   * - The base's netlist and placement, its own tree, repair and route
     - 35
     - 851
     - Balanced to the first low-power views
   * - The base's layout through the detailed route (kept)
     - 30
     - 853
     - The same edges and buffers as the base

The edges stand at the same M5 straps of the south strip in every layout
(x = 56, 77.5, 126 and 191 um), as on the base. The base's layout is kept. It
is the only one of the four that meets both bars. It keeps the top's netlist,
spares, free north rows and routes the same as the base's, so the interface
ECO and the late change apply to it unchanged. With the partitions' insertion
matched, its tree serves them. The aims (no overflow, 450 buffers) stay
missed, and they are listed as ``targets.lfu_top_lp.global_route`` and
``.repair_buffers``.

Sign-off
--------

Whole runs with ``--record`` and ``--release``, verdict lines in
``signoff/reports/lfu_port_lp*.txt`` and ``lfu_top_lp*.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lfu_port``
     - ``lfu_port_lp``
     - ``lfu_top``
     - ``lfu_top_lp``
   * - Power at the workload
     - 42.598 mW
     - 21.656 mW (goal 38.3)
     - 184.418 mW
     - 100.661 mW (goal 166.0)
   * - Clock, sequential, combinational
     - 1.345, 1.920, 0.804 mW
     - 1.085, 1.916, 0.832 mW
     - 1.340, 1.854, 0.978 mW
     - 1.339, 1.854, 0.988 mW
   * - Macro
     - 38.529 mW
     - 17.824 mW
     - 180.245 mW
     - 96.480 mW
   * - Internal, switching, leakage
     - 25.507, 1.439, 0.651 mW
     - 4.656, 1.349, 0.650 mW
     - 7.177, 1.588, 0.262 mW
     - 7.177, 1.596, 0.262 mW
   * - Setup SS, FF
     - +51.7, +127.4 ps
     - +46.4, +125.3 ps
     - +101.4, +344.1 ps
     - +100.8, +336.5 ps
   * - Hold FF, SS
     - +8.7, +30.9 ps
     - +13.9, +38.6 ps
     - +8.8, +17.2 ps
     - +8.8, +17.2 ps
   * - Static IR drop, worst rail
     - 0.43%
     - 0.21%
     - 1.34%
     - 1.26%
   * - Cell area
     - 2,771 um2
     - 2,791 um2
     - 3,530 um2
     - 3,530 um2
   * - Hold buffers
     - 894
     - 875
     - 473
     - 473
   * - Clock tree buffers
     - 323
     - 269, and one ahead of the root
     - 367
     - 367
   * - Mutants caught, all
     - 100%
     - 100%
     - 93.3%
     - 90.0% (27 of 30)

The partition gave up 5.3 ps of setup at SS (+51.7 to +46.4 ps) and gained
5.2 ps of hold at FF. The top's setup at SS moved by 0.6 ps, and flat setup
at SS by 19.6 ps (+86.2 to +66.6 ps). In return the partition saves 20.94 mW
and the top 83.76 mW at the workload.

The top's mutant run left one mutant that the base's runs never drew: a
clock gate's enable stuck at 1 (``u_port2.u_desc_hi.u_read_gate``). The
memory model ignores an edge whose enable is low, so no output of the locked
bench shows it. The project's own check ``make lp-gate-edges`` was added for
it. It runs the bench on the low-power RTL with a probe that fails on any
gated memory clock edge whose port was not enabled. On the workload it
counted 74,461 edges and none without its enable, and with that gate's
enable tied to 1 it failed (17,679 edges without enable at
``u_port2.u_desc_hi``'s read port).
