Top equivalence of the placed netlist
=====================================

The placed top, with its scan flops, chains, scan enable tree and repair
buffers, was proved against the RTL with ``scan_en`` held low and the scan
outputs left out. The partitions and both SRAMs were compared at their pins.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
   control_rule: off (glitches on clocks and resets are not looked for);
   boxes, compared at their pins alone: 6

It took 12 s. To see the rule fail, one NAND2 of the placed netlist was made
a NOR2 in a copy. The proof found no relation between the registers and
ended without a verdict after 10 minutes, which the rule takes as a failure:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Exit
   * - placed top
     - equivalent
     - 0
   * - placed top, one gate changed
     - inconclusive
     - 2

Glitches and crossings are not checked with two clocks, and the scan paths
are not checked with ``scan_en`` low. The chains are for the scan shift
simulation.
