Top of the 1 GHz grade
======================

The grade's top was laid out four times with ``make top-1ghz-final`` at 8
threads, on the frozen RTL synthesized at 1.000 ns, each from synthesis or
placement. Each run after the first changed what the one before showed.

First run
---------

The first run took the partition's second layout (no spares), the 850 MHz
M7 strap plan and release 1.2's spare pitch of 35 um. It met timing at every
stage and routed clean, and flat timing passed in both modes at both
corners. Its whole sign-off run, outside the project's workspace, passed
every check up to the drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 860 s
           fail drop/VSS: 1.5603 % (at most 1.5), 10.9 mV at u_port0 (34.785, 81.783)

Each partition draws 49.8 mW at 1 GHz against 42.6 mW at 850 MHz, and its
current reaches the chip's M8 straps through the top's M7 straps over it,
six of each rail. The second run put a strap of each rail between those,
which also doubles the partition's own sources.

Second and third runs: the spare pitch
--------------------------------------

The second run took the partition's final layout, the denser straps and a
spare pitch of 33 um, the reach at the first top's 1% register endpoint
slack (123.0 ps). Its own 1% lay at 97.8 ps, so the third run was pitched
for 24.5 um (20 clusters), and read 68.2 ps at its 1%. The top's endpoint
slack moves by tens of ps from one layout to the next, so the pitch was
kept at 24.5 um, which the final layout's 96.3 ps confirms.

The hand-off views of the third run showed six of the top's signal pins on
M3 where release 1.2 has them on M7 (``apb_addr[6]``, ``link_up[16]`` and
``[27]``, ``sch2_req_voq[3]``, ``sch2_rsp_data[12]`` and ``[24]``). The pin
script moves a pin to the next layer when a strap stands in its way, and
the new VSS straps over ``u_port2`` stood on those six. No check compared
the grade's pins with release 1.2's (design review, G6).

Fourth run: final
-----------------

The fourth run stands the extra VSS straps off the half pitch, 0.5 um or
more from every M7 pin of the base (``flow/common/m7_straps.tcl``), and a
trial of the grid and the pin script on the floorplan gave all 660 signal
pins on the base's layers and places. The target check now holds every
signal pin to release 1.2's layout (``--same-pins``), and the final layout
passes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
     - Third
     - Fourth, final
   * - M7 straps over a partition, VDD and VSS
     - 6 and 6
     - 12 and 11
     - 12 and 11
     - 12 and 11, VSS off the half pitch
   * - Spare pitch, clusters
     - 35 um, 13
     - 33 um, 13
     - 24.5 um, 20
     - 24.5 um, 21
   * - Setup after the tree, flow
     - +31.9 ps
     - +64.3 ps
     - +35.5 ps
     - +33.0 ps
   * - Setup at global route, flow
     - +94.7 ps
     - +52.5 ps
     - +31.8 ps
     - +39.6 ps
   * - Last global route, gcell edges over
     - 19
     - 1
     - 4
     - 18
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Flat setup at SS, hold at FF
     - +73.5 ps, +6.9 ps
     - +53.0 ps, +11.2 ps
     - +53.0 ps, +11.8 ps
     - +38.4 ps, +12.1 ps
   * - 1% register endpoint slack
     - 123.0 ps
     - 97.8 ps
     - 68.2 ps
     - 96.3 ps
   * - SLVT cells of the top's own
     - 5.61%
     - 4.04%
     - 3.67%
     - 4.76%
   * - Load, slew and repair buffers
     - 833
     - 784
     - 782
     - 830
   * - Signal pins as in release 1.2
     - not checked
     - not checked
     - 654 of 660
     - 660 of 660

The overflow moved between 1 and 19 edges without a change aimed at it.
Every run meets release 1.2's 30 edges, and none meets the target of none
(``signoff/pending``). The fourth run's figures at sign-off are those of
its whole run with ``--record`` (``signoff/reports/lfu_top_1ghz.txt``).

Not run: sign-off on the second and third runs, and a fifth layout aimed at
the overflow.

Clean rebuild
-------------

A clean clone of release 1.3 (``cc92d57``) ran ``make signoff`` with the
Makefile's defaults and exited 0 after 4,843 s. It built the grade's
partition and top again with the same results (18 edges on the last global
route, +39.6 ps of setup there, no router violation), and their sign-off
runs passed with the figures of the runs with ``--record``: setup +50.8 and
+47.2 ps at SS, hold +10.9 and +7.6 ps at FF, drop 0.39% and 1.47%. The
grade's own checks (``make grade-final-checks``) passed, with the two misses
of ``signoff/pending`` printed as open. A first clone, of ``a2c63cd``,
stopped at the 850 MHz late change's synthesis, whose rule did not pass
the constraints that the synthesis script had come to read from
``TOP_SDC``; ``cc92d57`` mends the rule, and the late change's netlist
synthesized again in the workspace is the same file as before.
