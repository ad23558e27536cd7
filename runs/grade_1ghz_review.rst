Review of the 1 GHz grade's plan
================================

The specification's section on the speed grade was reviewed on the grade's
final layouts by working six cases through it. This record gives the
sessions that made the review's figures and what they read. The findings,
G1 to G10, stand in the design review.

Layouts
-------

The partition is the final one of ``lfu_port_1ghz``, whose whole sign-off
run with ``--record`` gave SIGNOFF PASS (setup +50.8 ps at SS, hold
+10.9 ps at FF). The top is the grade's final one, with 21 spare clusters
pitched for 24.5 um and its added VSS straps off the half pitch, whose
whole sign-off run with ``--record`` was under way during the review and
had passed its slack and drop checks. One earlier top, pitched for the same
reach but with every added strap at the half pitch, was timed too, and is
named below where it differs.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 12 digits
   * - ``build/lfu_port_1ghz/final/final.odb``
     - ``3dbd4c457e79``
   * - ``build/lfu_port_1ghz/views/lfu_port.v``
     - ``d6132d74c2b5``
   * - ``build/top_1ghz_flow/final/lfu_top.odb``, final
     - ``654da05f5564``
   * - ``build/top_1ghz_flow/final/lfu_top.def``, final
     - ``817f3defed4a``
   * - ``build/top_1ghz_flow/final/lfu_top.odb``, earlier top
     - ``37852a792bfc``

Sessions
--------

- Flat, in the router's timer: both levels loaded as
  ``scripts/flat_timing.tcl`` loads them (the grade's netlists, the flow's
  parasitics, the grade's functional and shift constraints, setup at SS and
  hold at FF), followed by path queries. Each session took about 8 s on one
  thread.
- The partition alone, in OpenSTA: loaded as ``scripts/worst_paths.tcl``
  loads it, with the parasitics of the partition's sign-off run, in both
  modes. Its worst paths agree with sign-off's to 0.1 ps.
- ``flow/common/endpoint_slack.tcl`` on both final layouts, with the inputs
  of ``make port-1ghz-spares`` and ``make top-1ghz-spares``.
- ``signoff run signoff/lfu_top_1ghz.toml --only ir`` on the final top, with
  an output folder of its own.
- A comparison of the PINS sections of release 1.2's top DEF and the
  grade's, and a query of the top's M7 supply straps over each partition.

A path query takes the worst path into one group of registers, by name:

.. code-block:: tcl

   set pins [get_pins -of_objects [get_cells u_port0/u_free_list.free_count*] \
       -filter "lib_pin_name == D"]
   report_checks -to $pins -path_delay max -group_path_count 1 \
       -format full_clock_expanded -fields {fanout cap slew}

The top's route on a path is the arrival at the first cell inside the
partition less the arrival at the port, or the arrival at the port less
that at the last cell inside the partition, read from the path's points.

Results
-------

Case 1, the enqueue-ready decision. The free count takes the allocation and
both returns in one add, a ripple carry of eight ``FAx1`` after the
walker's return (``u_purge.pending_take``, an SLVT flop). The stored-word
count is five ``FAx1`` after the pop decode. The first three figures are
the partition's alone in OpenSTA, the last is flat.

.. code-block:: text

   free_list.free_count   +130.2 ps  u_purge.pending_take -> u_free_list.free_count[8]
   free_list.stored_words +149.0 ps  u_free_list.hand_out[9] -> u_free_list.stored_words[7]
   free_list.ready        +447.5 ps  u_free_list.free_count[0] -> u_free_list.ready
   ingN_ready, flat       +134.9 ps  u_core_reset.stage2 -> ing2_ready

Case 2, a scheduler request and its response, flat at SS:

.. list-table::
   :header-rows: 1

   * - Port
     - Request slack
     - Top's route in
     - Response slack
     - Top's route out
   * - 0
     - +319.8 ps
     - 35.1 ps
     - +313.0 ps
     - 47.5 ps
   * - 1
     - +323.9 ps
     - 35.0 ps
     - +292.7 ps
     - 47.5 ps
   * - 2
     - +312.2 ps
     - 34.8 ps
     - +307.2 ps
     - 47.6 ps
   * - 3
     - +319.4 ps
     - 34.9 ps
     - +298.3 ps
     - 47.5 ps

Alone, the partition's request inputs pass by 236.1 ps and its responses by
240.2 ps. Each request input has three hold buffers in the partition
(109 ps at SS).

Case 3, link-down to the last dequeue. Sign-off's bench gives 4 cycles at
1 ns. The path of the fence, at SS:

.. code-block:: text

   link_up -> link_up_seen                   +360.5 ps  flat
   u_port0 fence_walked -> sequencer freeze  +119.8 ps  sign-off
   sequencer live -> u_port0 live_mask       +181.9 ps  flat
   D1 decision, read_take                    +170.4 ps  flat
   cycle_count -> holdoff_end[19]            +158.0 ps  sign-off, 18 cells with a carry skip

Case 4, hold at FF. No SLVT cell lies on the shortest scan or APB paths.

.. code-block:: text

   partition, scan hop       +13.9 ps  u_enqueue.choice_length[5] -> u_enqueue.port_data[34]/SI, two RVT flops
   partition, ingress input  +10.9 ps  ing_data[17], sign-off's worst
   partition, reset gate     +21.0 ps  rst_n -> ing_ready, three SLVT cells (flow's timer +1.2 ps)
   top, link_up input         +7.6 ps  link_up[26], sign-off's worst
   top, scan hop              +9.1 ps  u_purge_counters ... capture_index[6] -> stored_once/SI
   top, event log write data +11.5 ps  SLVT flop into the 64x28's 50 ps hold
   top, APB input            +20.8 ps  apb_wdata[19] -> u_apb_regs.request_data[19]

The shift mode gives the same hold figures at FF. The crossings between
``clk`` and ``pclk`` have no hold check, and their bound of 1,000 ps passes
by 232.4 ps in both modes.

Case 5, the drop. Sign-off's runs, per rail:

.. list-table::
   :header-rows: 1

   * - Level, place
     - VDD
     - VSS
   * - Partition, its own run
     - 0.288% at ``u_link_dq``
     - 0.386% at ``u_desc_lo``
   * - Top, at the partitions
     - 0.987%
     - 0.763%
   * - Top, worst
     - 1.463% at the 64x28
     - 1.474% at the 64x28

The earlier top had six pins off release 1.2's: ``apb_addr[6]``,
``link_up[16]``, ``link_up[27]``, ``sch2_req_voq[3]``,
``sch2_rsp_data[12]`` and ``sch2_rsp_data[24]`` were on M3 in place of M7,
up to 37 nm from their places. On the final top all 662 pins have the
layer and place of release 1.2's.

Case 6, a spare's reach:

.. list-table::
   :header-rows: 1

   * - Level
     - 1% register slack
     - Reach
     - Beyond reach
     - Worst endpoint
   * - Partition
     - 114.0 ps
     - 30.4 um
     - 2 of 3,327
     - ``u_table.count[5][9]``, 53.0 ps, reach 8.4 um, ``c05`` at 14.6 um
   * - Earlier top
     - 68.2 ps
     - 14.1 um
     - 36 of 4,597
     - a purge count, 55.0 ps, reach 9.2 um, ``c06`` at 20.0 um
   * - Final top
     - 96.3 ps
     - 24.2 um
     - 3 of 4,597
     - ``u_credit2.pending_tc1[14]``, 38.4 ps, reach 2.9 um, ``c01`` at 9.3 um

These use the flow's parasitics, as ``make port-1ghz-spares`` does.
Sign-off's parasitics give ``count[5][9]`` 62.2 ps (reach 11.9 um) and
``pending_tc1[14]`` 47.2 ps (reach 6.2 um), both still short of their
nearest cluster.

The strip's routes. The top takes up to 221.8 ps from ``ing3_data[25]`` to
``u_port3``'s input buffer, 223.5 ps on ``ing2_data`` and 197.5 ps from
the reset synchronizer's output to ``u_port0``. Release 1.2's top takes up
to 296.3 ps on ``ing3_data[22]``.

Not run
-------

The typical corner, DRC, LVS and the testbench were not run for the
review; the bench figures are those of the partition's sign-off run.
Sign-off's whole run of the final top had not ended when this record was
written, so the top's figures marked as sign-off's come from its timing and
drop checks, which had passed. The flat figures rest on the flow's
parasitics, and every SRAM path on the macros' typical views, so they are
estimates.
