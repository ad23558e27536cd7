Metal-only change on a trial top with spares
============================================

Release 1.2 raises the HOLDOFF floor from 1,024 to 2,048 and reads the block
ID as 0x4C465502. The change was made with ``make fix-route fix-final`` and
``make eco-fix-route eco-fix-final`` on a trial build of the top with its
spare clusters, and on the interface ECO, which ``make eco-final`` ran on
that trial's routed database in the same build folder (232 repeaters, no
router violation). It was the first
run of ``flow/lfu_top_fix/fix.tcl`` on real spares. Earlier runs placed a few
spare gates on decap sites of release 1.1's top, in a scratch copy only.

Gate-level patch
----------------

The request data reach the core from the scan flops' inverted outputs, so
the floor's zero test over bits 19 to 10 is a tree of AND gates. Bits 9 to 0
load through the test's complement and follow it unchanged. Bit 11 loaded
plain data before, since the old floor leaves it low, and the block ID's bit
0 was high by the absence of any read term.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Gate
   * - Zero test, bits 19 to 11
     - the AND3 input from request_data[10] moves to the net of its
       request_data[11] input
     - none
   * - ``holdoff_cycles[10]``
     - the OA331's select input moves to the no-write term, and its two data
       inputs take the NOR of request_data[10]'s inverted output and the
       floor's select
     - NOR2
   * - ``holdoff_cycles[11]``
     - the AO32's data input takes the OR of the data and the floor's select
     - OR2
   * - ``response_data[0]``
     - the OR4 of inverted read terms takes the NAND of the idle phase and
       the ID read's select in place of the phase term
     - NAND2
   * - ``response_data[1]``
     - one input of the AND3 of inverted read terms takes the AND of its old
       net and the ID read's select
     - AND2

All four gates came from one cluster, nearest the core registers:

.. code-block:: text

   fix: spare NOR2x1_ASAP7_75t_R used 1: spare_c06_NOR2x1_0
   fix: spare OR2x2_ASAP7_75t_R used 1: spare_c06_OR2x2_0
   fix: spare NAND2x1_ASAP7_75t_R used 1: spare_c06_NAND2x1_0
   fix: spare AND2x2_ASAP7_75t_R used 1: spare_c06_AND2x2_0
   fix: tie cells used: none

A first version built bit 11 on a NAND2. A cluster holds one NAND2, so the
two NAND2s came from two clusters, and the OR2 form was taken instead.

Route
-----

The script destroyed the wires of the 16 touched nets: the ten logic nets,
the cluster's two tie nets and the four new nets. The router moved two
neighbours as well, and left no violation. The interface revision gave the
same lines.

.. code-block:: text

   fix: other net _05783_ changed on M2, M3, VIA12, VIA23
   fix: other net net8544 changed on M2, M3, VIA12, VIA23
   fix: 2 nets that the fix did not touch were rerouted
   fix: layer M2 changed on 18 nets
   fix: layer M5 changed on 7 nets
   fix: layer M6 changed on 2 nets
   fix: layer M7 changed on 1 nets
   [INFO DRT-0199]   Number of violations = 0.

Wires changed on M2 to M7 and on their vias. M1 and the base layers did not
change.

Proofs
------

``make fix-equiv`` and ``make eco-fix-equiv`` proved each fixed netlist
equal to the changed RTL's synthesis, register by register, with scan enable
held low. On the trial top's unfixed netlist the same job failed, naming the
14 registers whose next state the change alters (``response_data[1:0]`` and
``holdoff_cycles[11:0]``). Sign-off's frozen and equiv checks alone, in a
configuration kept in the build folder with ports, pins, pin order, outline,
clock tree, placement and base layers frozen against the start's final DEF,
passed on both revisions:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 18

On the base revision, sign-off's placement, routing, lvs, electrical, slack
and drc checks passed too, with setup at 81.2 ps and hold at 11.5 ps. The
drc check ran its deck on 90 of the die's 450 windows, and whether these
hold the changed wires was not looked at.

The script's own checks were seen to fail: on release 1.1's top, which has
no spares (``fix: no free spare NOR2``), on its own output, whose zero test
no longer takes request_data[10], and with one spare moved by a test copy of
the script (``fix: 1 cells differ from the start``).

Timing
------

Flat timing across both levels, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Base, trial top
     - 67.8
     - 9.4
     - 319.0
     - 8.8
   * - Base, fixed
     - 68.3
     - 8.0
     - 319.3
     - 8.9
   * - Interface revision, trial
     - 67.8
     - 8.1
     - 303.4
     - 9.0
   * - Interface revision, fixed
     - 68.3
     - 8.0
     - 303.4
     - 8.9

The base's hold at SS fell by 1.4 ps on ``link_up[1]``, a path that the
change does not touch. Its input delay, which counts from the registers' mean
clock arrival, came out 1.3 ps earlier. The cause was not traced.

``make fix-timing`` times the top alone, the partitions as their views, and
gives the worst path into the 22 changed registers:

.. list-table::
   :header-rows: 1

   * - Changed registers
     - Before
     - After
   * - Setup, SS
     - 417.0 ps (``holdoff_cycles[1]``)
     - 328.9 ps (``response_data[1]``, through the AND2)
   * - Hold, FF
     - 47.5 ps (``response_data[0]``)
     - 47.5 ps (``response_data[0]``)

The worst setup path after the change starts at ``request_address[9]``, an
APB register, and runs through the ID read's select (an OR4 that now drives
11 inputs, two more than before), the AND2 and the read terms, under the
crossing's bound of one core period. Through the new nets the worst setup was
328.9 ps and the worst hold 124.6 ps. Scan shift through all 19 chains and
the four-state run passed on both fixed netlists.

A second run of the script, after an edit of one of its messages, wrote the
same routed database byte for byte. ``make handoff-lfu_top_fix`` and
``make handoff-lfu_top_eco_fix`` wrote both revisions' views, and the check
of their constraints passed in both modes at both corners.

Not run
-------

The whole sign-off was not run, and on the interface revision only frozen
and equiv were. The changed RTL's synthesis was made in the build folder from a
copy of ``rtl/core_regs.v`` edited by hand, and the trial top is not the
release base, so every figure here is to be taken again on the release
base.
