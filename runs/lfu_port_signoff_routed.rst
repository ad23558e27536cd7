Port partition sign-off: routed layout
======================================

The routed partition was signed off whole twice, with the partition's
settings and its supply sources (``signoff/lfu_port_sources.toml``, where the
top's M7 straps cross the partition's M6 supply pins). Each run took about
17 minutes on 8 threads. The routed partition's views for the top
(``make port-views``: ``build/lfu_port/views/lfu_port.lef``,
``lfu_port_slow.lib``, ``lfu_port_typical.lib``, ``lfu_port_fast.lib``, the
netlist ``lfu_port.v`` and ``lfu_port_CORNER.spef``) come from the routed
database since commit 77d145e.

The first run failed two checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 56 s
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ing_data[51], ing_data[52], ing_data[53], ing_data[54], ing_data[55] and 8 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lfu_port: run once with --record, and commit it

Bits 63 to 51 of the ingress word are reserved by the interface and ignored
by the partition, so they are listed as unread inputs in the partition's
settings with that reason. The record had never been written. The layout
was then rebuilt with the tree builder's own register file clocks (see the
clock tree record), and the second run, with ``--record``, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 166 s
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 235 points of power.sources; VSS at the 235 points of power.sources
   PASS  drc          3 of 3 items passed, 944 s
   SIGNOFF PASS lfu_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A third run on the same layout, rebuilt from the committed flow, held the
figures to that record as well and passed all 28 checks that apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL (structure, record)
     - PASS
   * - Setup slack, functional, slow corner
     - +53 ps
     - +50 ps
   * - Hold slack, fast corner
     - +11 ps
     - +6 ps
   * - Clock skew at the registers
     - 31 ps
     - 19 ps
   * - Port skew
     - 16 ps
     - 9 ps
   * - Utilization
     - 57.1%
     - 56.8%
   * - Cell area
     - 2767 um2
     - 2742 um2
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Static drop, worst rail
     - 0.36%
     - 0.42%
   * - Power on the workload
     - 42.3 mW
     - 42.4 mW

The bench checks ran the top's testbench around the partition (as
``lfu_tb.dut.u_port0`` to ``u_port3``): all 14 runs passed on the RTL and
all 22 netlist runs in gate simulation, coverage reached 100% of lines and
branches, and the mutants were caught at 96.7% overall and 95% in control
logic. Two mutants survive, both in the walker's pick in
``rtl/port_voq_table.v`` (bit 4 of ``walk_count`` stuck at 1, and
``empty[3]`` stuck at 0 in ``walk_empty``).

Not judged or estimated: antennas (ASAP7 has no antenna rules), levels,
goals and faults (none listed for the partition). DRC runs on 36 of the
die's 78 windows a run. Two more runs of it alone, drawing other windows
(``--only drc --seed 2`` and ``--seed 3``), passed too. Markers in the 12
rules that stock blocks also break (16,485 to 16,785 a run) are not counted. Timing through the register files rests on their typical view
with a 10% derate, and their power is the 3 mW set for each, so slack on
those paths, power and the drop are estimates. The shift mode was timed but
not searched for crossings.

The partition's GDS carries its signal pins on the pin datatype (M5, 50/251).
Every connected pin is also covered by its wire on the drawing datatype, but
the 13 reserved ingress pins, which nothing inside reads, have no drawn metal
under the pin shape. Whether the top's wires to them are traced to the
partition is for the top's LVS to show.
