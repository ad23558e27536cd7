Late change: bench on the base and the changed RTL
==================================================

The bench patch ``eco/testbench.patch`` was applied with ``patch -p1`` to
copies of ``rtl/``, ``tb/`` and ``macros/`` in the build folder. The bench
then ran on each copy through ``signoff run CONFIG --only design,bench``, with
a temporary configuration and design description that name the copies and add
``+test=holdoff_floor`` to the twelve runs of ``designs/lfu_top.json``.

.. list-table::
   :header-rows: 1

   * - RTL of the copy
     - Runs passed
     - Runs failed
   * - Base, ``rtl/`` unchanged
     - 9 of 13
     - ``holdoff_floor``, ``registers``, ``core_reset``, ``apb_reset``
   * - Changed, ``eco/core_regs.patch`` of commit 9347506
     - 13 of 13
     - none
   * - Changed by a local edit of the same two lines, made before the RTL
       patch existed and not kept
     - 13 of 13
     - none

Failures on the base RTL
------------------------

The base must fail every check of the identifier and of the floor, and
nothing else. These are all the errors that its runs printed:

.. code-block:: text

   holdoff_floor
   ERROR cycle 122: ID reads 4c465501
   ERROR cycle 275: HOLDOFF reads 1024 after a write of 0
   ERROR cycle 377: HOLDOFF reads 1024 after a write of 1023
   ERROR cycle 479: HOLDOFF reads 1024 after a write of 1024
   ERROR cycle 581: HOLDOFF reads 2047 after a write of 2047
   ERROR cycle 1091: HOLDOFF reads 1024 after a write of 1048576
   ERROR cycle 1193: HOLDOFF reads 2047 after a write of 4293920767
   ERROR cycle 4323: HOLDOFF reads 1024 after a write of 1023
   ERROR cycle 7104: port 0: link 29 returned at edge 6371 or before, 2044 cycles after its link-up edge, expected 2049
   (the same for ports 1, 2 and 3)

   registers
   ERROR cycle 122: ID reads 4c465501
   ERROR cycle 173: ID at 003 reads 4c465501
   ERROR cycle 428: HOLDOFF reads 1024 after a write of 100
   ERROR cycle 632: HOLDOFF reads 1024 after a write of 0
   ERROR cycle 734: HOLDOFF reads 1025 after a write of 1025
   ERROR cycle 836: HOLDOFF reads 1024 after a write of 1024
   ERROR cycle 1959: ID reads 4c465501 after writes

   core_reset
   ERROR cycle 42894: first APB read after the core reset: 4c465501 slverr 0

   apb_reset
   ERROR cycle 470: first APB read after the APB reset: 4c465501 slverr 0

The base reads 0x4C465501 at every identifier check. Its floor is 1,024, so
writes of 0, 1,023, 1,024, 100 and 0x00100000 leave 1,024, and writes of
1,025, 2,047 and 0xFFF007FF leave their own low 20 bits, where the changed
rule leaves 2,048. The second timed hold-off is written as 1,023, so the base
holds link 29 for 1,024 cycles and every probe descriptor has already gone to
the returned plane. The first timed hold-off is written as 2,048 and passes
on the base too. ``registers`` fails on the floor as well as on the
identifier, because its write list (unchanged) holds four values below the
new floor. ``core_reset`` and ``apb_reset`` fail on the identifier alone, and
the other eight runs pass.

Timing the return
-----------------

The run ``holdoff_floor`` writes 0, 1,023, 1,024, 2,047, 2,048, 2,049,
0x000FFFFF, 0xFFFFFFFF, 0x00100000 and 0xFFF007FF, and reads each back. The
bench takes bits 31:20 of a write as ignored and reading zero, as
``registers`` already did, because the interface gives the field as bits
19:0 alone.

It then holds link 29 off twice, with ``HOLDOFF`` written as 2,048 and as
1,023. Planes 0, 2 and 3 of destination 7 stay down, and each port sends one
descriptor an edge to plane 0 of destination 7, from four edges before the
expected return to four after. A descriptor goes to plane 1 only from the
edge after the return, when the partition has registered link 29 live.
Otherwise it goes to its hashed plane 0. Requests to VOQ 58 then take out
those that went to plane 1, and the first of them dates the return exactly.
On the changed RTL both hold-offs gave:

.. code-block:: text

   [1346] holdoff_floor: HOLDOFF written 2048, link 29 up at edge 1350, return expected at edge 3399
   [4127] holdoff_floor: port 0: link 29 returned at edge 3399, 2049 cycles after its link-up edge
   [4323] holdoff_floor: HOLDOFF written 1023, link 29 up at edge 4327, return expected at edge 6376
   [7104] holdoff_floor: port 0: link 29 returned at edge 6376, 2049 cycles after its link-up edge

Ports 1 to 3 gave the same edges. The link-up edge is the one that registers
``link_up[29]`` high, so the return comes 2,048 cycles after the hold-off
begins, as the interface states.

Changes to the existing runs
----------------------------

Nine runs wrote 1,024 before their traffic, ``flaps`` changed it to 1,300
during a hold-off, ``core_reset`` wrote 1,500, and ``apb_reset`` cut writes
of 2,000 to 2,144 with the APB reset. On the changed RTL all of these read
2,048, so ``flaps`` would no longer change the hold-off and ``apb_reset``
could no longer tell an old value from a new one. Each value is doubled to
2,048, 2,600, 3,000 and 4,000 to 4,144, which keeps every run at the same
place against its floor and reads back the same on both revisions. The floor
rule now lives in the model, and the bench's write check takes it from there.

The doubled hold-offs make the runs longer. ``dead_destination`` reached its
watchdog of 40,000 cycles, so the watchdog was raised to 70,000.

.. list-table:: Core cycles per run
   :header-rows: 1

   * - Run
     - Base bench, base RTL
     - Patched bench, changed RTL
   * - ``dead_destination``
     - 35,581
     - 53,183
   * - ``all_links``
     - 46,355
     - 48,319
   * - ``thaw``
     - 21,865
     - 29,025
   * - ``holdoff_floor``
     -
     - 12,537
   * - all runs, simulation time
     - 14.7 s
     - 16.6 s

What failed or was not run
--------------------------

The design check failed on every copy, because sign-off allows twelve bench
runs and the description held thirteen:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 13 runs (at most 12)

A configuration that lists ``holdoff_floor`` beside the twelve runs will fail
the same way until the runs fit in twelve entries. This is not resolved here.

Only the RTL simulation was run. Gate-level simulation, coverage, mutants and
the four-state run were not run on the patched bench.
