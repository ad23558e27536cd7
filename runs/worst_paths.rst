Worst paths of release 1.2
==========================

Sign-off gives each level's worst slack, and its reports hold the full
paths, but no table said which paths set the slack, in which unit, and what
limits them. ``scripts/worst_paths.tcl`` lists the five worst setup paths at
SS and the five worst hold paths at FF of a final layout, one endpoint
each, in the functional mode. ``make port-worst-paths`` and ``make
top-worst-paths`` run it in OpenSTA on the level's final netlist, its
functional constraints and the parasitics that the level's last whole
sign-off run extracted. The top is timed with the partitions as their slow
and fast timing views, as sign-off times it, so the tables hold no path
inside a partition. The same rules run on the 1 GHz grade's layouts as
``port-1ghz-worst-paths`` and ``top-1ghz-worst-paths``, with that grade's
constraints, views and sign-off folders.

The script names a path's unit by the first level of the endpoint's
instance name (the start's for an output port, and the level itself for its
own port registers). It names what limits the path by these rules, in this
order:

- a path from an input port or to an output port: the port budget, with the
  hold buffers on the path;
- a path from an SRAM or a partition view: its clock-to-output time;
- a path into an SRAM or a partition view: its setup or hold time;
- any other setup path: wire, where the wires take at least as long as the
  cells, else logic depth;
- any other hold path: the clock skew or the hold time, whichever is
  larger, against a short path, marked as a scan hop where it ends at a
  scan input.

Run
---

Both rules ran on the rebuild of release 1.2 (the layouts of ``effcefa``,
built from ``1a6e582``) in the build folder, once its sign-off runs had
extracted their parasitics, each in about a minute. Every endpoint and its
order agree with sign-off's own lists (``sta.tsv`` of ``timing/func/SS``
and ``timing/func/FF``), and every slack agrees to 0.1 ps but for three
port paths of the top, 0.2 to 0.3 ps apart. The constraints take the port
budgets' reference register as the one nearest the mean clock arrival, and
from a netlist the timer cannot tell the partitions and SRAMs from
registers, so it counts their clock pins into the mean and picks a
neighbouring register. The late change's run record
(``lfu_top_fix_release``) shows how that choice moves port paths.

Partition
---------

``lfu_port``, setup at SS (sign-off's worst +51.7 ps):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - ``sch_req_voq[1]``
     - ``request_voq[1]``
     - 1,274.5 ps
     - +51.7 ps
     - ``u_dequeue``
     - input budget 895 ps, 3 hold buffers
   * - ``sch_req_voq[3]``
     - ``request_voq[3]``
     - 1,274.5 ps
     - +51.8 ps
     - ``u_dequeue``
     - input budget 895 ps, 3 hold buffers
   * - ``sch_req_voq[4]``
     - ``request_voq[4]``
     - 1,274.4 ps
     - +51.9 ps
     - ``u_dequeue``
     - input budget 895 ps, 3 hold buffers
   * - ``sch_req_voq[5]``
     - ``request_voq[5]``
     - 1,274.2 ps
     - +52.1 ps
     - ``u_dequeue``
     - input budget 895 ps, 3 hold buffers
   * - ``sch_req_voq[2]``
     - ``request_voq[2]``
     - 1,273.8 ps
     - +52.3 ps
     - ``u_dequeue``
     - input budget 895 ps, 3 hold buffers

``lfu_port``, hold at FF (sign-off's worst +8.7 ps):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - ``ing_data[24]``
     - ``port_data[24]``
     - 154.6 ps
     - +8.7 ps
     - ``u_enqueue``
     - input budget 0 ps
   * - ``ing_data[12]``
     - ``port_data[12]``
     - 148.3 ps
     - +11.0 ps
     - ``u_enqueue``
     - input budget 0 ps, 1 hold buffer
   * - ``ing_data[15]``
     - ``port_data[15]``
     - 148.2 ps
     - +11.1 ps
     - ``u_enqueue``
     - input budget 0 ps, 1 hold buffer
   * - ``fence_freeze[28]``
     - ``freeze_mask[28]``
     - 151.0 ps
     - +11.6 ps
     - partition's mask register
     - input budget 0 ps, 1 hold buffer
   * - ``fence_freeze[23]``
     - ``freeze_mask[23]``
     - 151.3 ps
     - +11.7 ps
     - partition's mask register
     - input budget 0 ps, 1 hold buffer

Every worst path of the partition is a port path, so its budgets, not its
logic, set both slacks. The scheduler request inputs arrive 895 ps after
the register mean and carry three hold buffers each (139 ps of cells),
which hold at FF needs under the request register's 0 ps minimum input
delay. The worst hold path, ``ing_data[24]``, has no hold buffer: its input
buffer and a wire of 17 ps from the pin make up the whole path, against a
capture clock 24 ps after the reference register's.

.. code-block:: text

   238.59  238.59   clock network delay (propagated)
   895.00 1133.59 v input external delay
     1.24 1134.83 v sch_req_voq[1] (in)
    29.77 1164.59 v input233/Y (BUFx2_ASAP7_75t_R)
    39.25 1203.84 v hold1823/Y (BUFx4_ASAP7_75t_R)
    40.79 1244.63 v hold1824/Y (BUFx4_ASAP7_75t_R)
    29.81 1274.44 v hold1825/Y (BUFx2_ASAP7_75t_R)

Top
---

``lfu_top`` with the partitions as views, setup at SS (sign-off's worst
+101.4 ps):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - ``cycle_count[0]``
     - ``holdoff_end[19]``
     - 1,368.7 ps
     - +101.4 ps
     - ``u_fence_sequencer``
     - logic depth, 26 cells, 855.8 ps
   * - ``cycle_count[1]``
     - ``cycle_count[20]``
     - 1,361.4 ps
     - +103.6 ps
     - ``u_fence_sequencer``
     - logic depth, 22 cells, 855.1 ps
   * - ``crd0_ready``
     - ``u_credit0.pending_tc0[14]``
     - 1,337.3 ps
     - +108.3 ps
     - ``u_credit0``
     - input budget 530 ps, 1 hold buffer
   * - ``crd0_ready``
     - ``u_credit0.pending_tc0[2]``
     - 1,333.7 ps
     - +110.4 ps
     - ``u_credit0``
     - input budget 530 ps, 1 hold buffer
   * - ``cycle_count[1]``
     - ``cycle_count[19]``
     - 1,354.3 ps
     - +110.8 ps
     - ``u_fence_sequencer``
     - logic depth, 22 cells, 847.9 ps

``lfu_top``, hold at FF (sign-off's worst +8.8 ps):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - ``link_up[10]``
     - ``link_up_seen[10]``
     - 223.9 ps
     - +9.0 ps
     - ``u_fence_sequencer``
     - input budget 0 ps
   * - ``u_event_log.ram_write_data[27]``
     - ``u_log_ram`` ``wd_in[27]``
     - 256.8 ps
     - +11.3 ps
     - ``u_event_log``
     - SRAM hold time 50.0 ps
   * - ``u_purge_counters.ram_address[4]``
     - ``u_pcount_ram`` ``addr_in[4]``
     - 255.0 ps
     - +12.3 ps
     - ``u_purge_counters``
     - SRAM hold time 50.0 ps
   * - ``g_group[5].g_counter[44].count[7]``
     - ``g_group[4].g_counter[34].count[5]`` (SI)
     - 222.4 ps
     - +13.2 ps
     - ``u_purge_counters``
     - scan hop, clock skew 31.6 ps
   * - ``g_group[30].g_counter[241].stored_once``
     - ``g_group[7].g_counter[59].stored_once`` (SI)
     - 225.1 ps
     - +13.5 ps
     - ``u_purge_counters``
     - scan hop, clock skew 26.0 ps

The top's setup is set by the fence sequencer's hold-off arithmetic. The
register ``holdoff_end`` takes the free-running ``cycle_count`` plus the
registered hold-off step in one cycle, a 20-bit add of 26 cells and 856 ps
of cell delay after a clock-to-output of 125 ps. The 21-bit counter's own
increment follows at +103.6 ps. The credit merge's ``ready`` input then
follows at +108 ps, with the 530 ps of the west edge's budget and 417 ps of
logic behind it. Hold is set by the link-up inputs' bare route, by the
SRAMs' 50 ps hold time on their data and address inputs (an *estimate*,
from their typical-only views), and by scan hops between purge counters
whose clock gates put 26 to 32 ps of skew between neighbours in a chain.

.. code-block:: text

   paths: setup 1 +101.4 ps, u_fence_sequencer.cycle_count[0]$_SDFF_PP0_/QN to u_fence_sequencer.holdoff_end[19]$_SDFF_PP0_/D, u_fence_sequencer, logic depth 26 cells, 855.8 ps
   paths: hold 1 +9.0 ps, link_up[10] to u_fence_sequencer.link_up_seen[10]$_DFF_P_/D, u_fence_sequencer, input budget 0 ps

A failure
---------

With the parasitics taken from a folder that holds none, the rule stopped
before reading the design, with exit 2 from ``make``:

.. code-block:: text

   paths: FAIL, lfu_port setup slow: no file build/findings/no_parasitics/SS.spef

Not run: the paths inside the partitions seen from the top (flat timing
reports them, ``make top-flat``), the shift mode, the other corners, and
the interface ECO and the changed revisions. The 1 GHz grade's layouts did
not exist yet.

1 GHz grade
-----------

Both rules ran on the grade's final layouts at ``b307d6a``, on the
parasitics of their whole sign-off runs with ``--record``. The worst setup
paths of the partition are no longer its port paths: after the reset gate
(``rst_n`` to ``ing_ready``, at the 260 ps budget) come the VOQ count
updates of ``u_table``. The top's are the credit merges' 16-bit
accumulations, 19 to 22 cells deep. Every worst hold path of both levels
is a port input at its zero budget or a scan hop against the clock skew,
as at 850 MHz.

.. list-table:: Partition of the 1 GHz grade, setup at ss
   :header-rows: 1

   * - #
     - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - 1
     - ``rst_n``
     - ``ing_ready``
     - 559.3 ps
     - +50.8 ps
     - ``lfu_port``
     - input budget 260 ps
   * - 2
     - ``u_enqueue.write_select[5]$_DFF_P_/QN``
     - ``u_table.count[5][9]$_SDFFE_PP0P_/D``
     - 1,101.1 ps
     - +62.2 ps
     - ``u_table``
     - logic depth 13 cells, 749.1 ps
   * - 3
     - ``u_enqueue.write_select[5]$_DFF_P_/QN``
     - ``u_table.count[5][8]$_SDFFE_PP0P_/D``
     - 1,072.5 ps
     - +78.1 ps
     - ``u_table``
     - logic depth 13 cells, 718.2 ps
   * - 4
     - ``u_enqueue.write_select[30]$_DFF_P_/QN``
     - ``u_table.count[30][9]$_SDFFE_PP0P_/D``
     - 1,095.7 ps
     - +79.2 ps
     - ``u_table``
     - logic depth 14 cells, 697.0 ps
   * - 5
     - ``u_enqueue.write_valid$_DFF_P_/QN``
     - ``u_table.count[35][9]$_SDFFE_PP0P_/D``
     - 1,087.2 ps
     - +81.6 ps
     - ``u_table``
     - logic depth 15 cells, 777.8 ps

.. list-table:: Partition of the 1 GHz grade, hold at ff
   :header-rows: 1

   * - #
     - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - 1
     - ``ing_data[17]``
     - ``u_enqueue.port_data[17]$_DFF_P_/D``
     - 157.8 ps
     - +11.2 ps
     - ``u_enqueue``
     - input budget 0 ps, 2 hold buffers
   * - 2
     - ``ing_data[13]``
     - ``u_enqueue.port_data[13]$_DFF_P_/D``
     - 157.6 ps
     - +11.4 ps
     - ``u_enqueue``
     - input budget 0 ps, 2 hold buffers
   * - 3
     - ``ing_data[7]``
     - ``u_enqueue.port_data[7]$_DFF_P_/D``
     - 158.1 ps
     - +11.6 ps
     - ``u_enqueue``
     - input budget 0 ps, 2 hold buffers
   * - 4
     - ``ing_data[6]``
     - ``u_enqueue.port_data[6]$_DFF_P_/D``
     - 156.8 ps
     - +12.0 ps
     - ``u_enqueue``
     - input budget 0 ps, 2 hold buffers
   * - 5
     - ``ing_data[11]``
     - ``u_enqueue.port_data[11]$_DFF_P_/D``
     - 157.5 ps
     - +12.2 ps
     - ``u_enqueue``
     - input budget 0 ps, 2 hold buffers

.. list-table:: Top of the 1 GHz grade, setup at ss
   :header-rows: 1

   * - #
     - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - 1
     - ``u_credit2.pending_tc1[0]$_SDFF_PP0_/QN``
     - ``u_credit2.pending_tc1[14]$_SDFF_PP0_/D``
     - 1,223.6 ps
     - +47.2 ps
     - ``u_credit2``
     - logic depth 21 cells, 759.3 ps
   * - 2
     - ``u_credit2.pending_tc1[0]$_SDFF_PP0_/QN``
     - ``u_credit2.pending_tc1[15]$_SDFF_PP0_/D``
     - 1,231.2 ps
     - +55.8 ps
     - ``u_credit2``
     - logic depth 20 cells, 767.0 ps
   * - 3
     - ``crd0_ready``
     - ``u_credit0.pending_tc0[9]$_SDFF_PP0_/D``
     - 1,154.3 ps
     - +75.6 ps
     - ``u_credit0``
     - input budget 451 ps, 1 hold buffer
   * - 4
     - ``u_credit1.pending_tc1[0]$_SDFF_PP0_/QN``
     - ``u_credit1.pending_tc1[15]$_SDFF_PP0_/D``
     - 1,199.4 ps
     - +78.7 ps
     - ``u_credit1``
     - logic depth 22 cells, 744.1 ps
   * - 5
     - ``u_credit2.pending_tc1[0]$_SDFF_PP0_/QN``
     - ``u_credit2.pending_tc1[13]$_SDFF_PP0_/D``
     - 1,195.5 ps
     - +80.2 ps
     - ``u_credit2``
     - logic depth 19 cells, 731.4 ps

.. list-table:: Top of the 1 GHz grade, hold at ff
   :header-rows: 1

   * - #
     - Start
     - End
     - Arrival
     - Slack
     - Unit
     - Limit
   * - 1
     - ``link_up[26]``
     - ``u_fence_sequencer.link_up_seen[26]$_DFF_P_/D``
     - 205.3 ps
     - +7.5 ps
     - ``u_fence_sequencer``
     - input budget 0 ps
   * - 2
     - ``u_purge_counters.capture_index[6]$_DFF_P_/QN``
     - ``u_purge_counters.g_group[24].g_counter[192].stored_once$_SDFF_PP0_/SI``
     - 212.1 ps
     - +9.1 ps
     - ``u_purge_counters``
     - scan hop, short path against clock skew 32.2 ps
   * - 3
     - ``u_purge_counters.g_group[23].g_counter[186].count[9]$_SDFFE_PP0P_/QN``
     - ``u_purge_counters.g_group[20].g_counter[164].count[3]$_SDFFE_PP0P_/SI``
     - 208.4 ps
     - +9.4 ps
     - ``u_purge_counters``
     - scan hop, short path against clock skew 31.6 ps
   * - 4
     - ``u_purge_counters.g_group[23].g_counter[186].count[8]$_SDFFE_PP0P_/QN``
     - ``u_purge_counters.g_group[20].g_counter[164].count[2]$_SDFFE_PP0P_/SI``
     - 209.1 ps
     - +10.5 ps
     - ``u_purge_counters``
     - scan hop, short path against clock skew 31.3 ps
   * - 5
     - ``u_purge_counters.g_group[7].g_counter[56].count[1]$_SDFFE_PP0P_/QN``
     - ``u_purge_counters.hit_voq[3]$_DFF_P_/SI``
     - 204.6 ps
     - +10.7 ps
     - ``u_purge_counters``
     - scan hop, short path against clock skew 34.9 ps
