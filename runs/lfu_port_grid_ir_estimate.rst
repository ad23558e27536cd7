Port partition: power grid against the partition's drop
=======================================================

The partition's share of the static drop is 0.5% of each rail, with its
sources where the top's M7 straps cross its M6 supply pins. The straps follow
the shared M7 strap plan: a VDD and a VSS strap over each register file
column and three pairs between them, 12.416 um apart.

The drop was estimated on the placed partition, before any workload exists,
at the typical corner with a switching activity of 0.2 on every net and
3 mW for each register file, and sources of 0.3 um at every crossing. This
is an estimate: the sign-off run takes its power from the workload and its
resistances from the kit.

With the platform's grid (M5 and M6 straps every 5.4 um) the three register
files of the east column dropped most:

.. code-block:: text

   u_link_dq.u_macro,VDD,M1,54.4100,77.1840,0.696143
   Worstcase IR drop: 5.94e-03 V
   Percentage drop  : 0.85 %

The core's M5 straps leave one VDD strap over each east register file, so
all of its current reached M6 through one column of vias. The register files
got M5 straps of their own every 1.35 um, which brought the drop to 0.55%
(VDD) and 0.51% (VSS). The rest went through the M5 to M6 vias and along the
M5 straps between M6 crossings, so M6 was made twice as dense (2.7 um).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - platform straps, 5.4 um on M5 and M6
     - 0.85%
     - 0.67%
   * - register file M5 straps every 1.35 um
     - 0.55%
     - 0.51%
   * - and M6 every 2.7 um
     - 0.33%
     - 0.30%

Placement still meets the clock (worst setup slack +35 ps), and the M6 supply
pins still span the whole core, over both register file columns. Current
density was not judged.
