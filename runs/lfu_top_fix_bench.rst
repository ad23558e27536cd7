Late change: bench on the base and the changed RTL
==================================================

The bench patch ``eco/testbench.patch`` was applied with ``patch -p1`` to
copies of ``rtl/`` and ``tb/`` in the build folder. One copy kept the base
RTL, and the other also took ``eco/core_regs.patch`` of commit 9347506. The
bench then ran on each copy through
``signoff run CONFIG --only lock,design,bench --out FOLDER``, with a
temporary configuration and a design description that name the copies. The
description keeps the twelve runs of ``designs/lfu_top.json`` exactly as they
are. The floor checks run inside ``registers`` because the bench is limited
to twelve runs.

.. list-table::
   :header-rows: 1

   * - RTL of the copy
     - Output folder
     - Design check
     - Runs passed
     - Runs failed
   * - Base, ``rtl/`` unchanged
     - ``build/so3_bench_base``
     - pass, 14 of 14
     - 9 of 12
     - ``registers``, ``core_reset``, ``apb_reset``
   * - Changed, ``eco/core_regs.patch``
     - ``build/so3_bench_fix``
     - pass, 14 of 14
     - 12 of 12
     - none

The lock check found no lock file for this checkout and reported N/A.

The patched bench still accepts ``+test=holdoff_floor``, which reads the
identifier and the reset value of ``HOLDOFF`` and then runs the floor checks
alone. It is not in the design description. It was run once by hand on the
bench binary of each output folder: it passed on the changed RTL and failed
on the base with the same floor and identifier errors as ``registers``.

Failures on the base RTL
------------------------

The base must fail every check of the identifier and of the floor, and
nothing else. These are all the errors that its runs printed:

.. code-block:: text

   registers
   ERROR cycle 122: ID reads 4c465501
   ERROR cycle 173: ID at 003 reads 4c465501
   ERROR cycle 428: HOLDOFF reads 1024 after a write of 100
   ERROR cycle 632: HOLDOFF reads 1024 after a write of 0
   ERROR cycle 734: HOLDOFF reads 1025 after a write of 1025
   ERROR cycle 836: HOLDOFF reads 1024 after a write of 1024
   ERROR cycle 1959: ID reads 4c465501 after writes
   ERROR cycle 16151: HOLDOFF reads 1024 after a write of 0
   ERROR cycle 16253: HOLDOFF reads 1024 after a write of 1023
   ERROR cycle 16355: HOLDOFF reads 1024 after a write of 1024
   ERROR cycle 16457: HOLDOFF reads 2047 after a write of 2047
   ERROR cycle 16967: HOLDOFF reads 1024 after a write of 1048576
   ERROR cycle 17069: HOLDOFF reads 2047 after a write of 4293920767
   ERROR cycle 20198: HOLDOFF reads 1024 after a write of 1023
   ERROR cycle 22979: port 0: link 29 returned at edge 22246 or before, 2044 cycles after its link-up edge, expected 2049
   (the same for ports 1, 2 and 3)

   core_reset
   ERROR cycle 42894: first APB read after the core reset: 4c465501 slverr 0

   apb_reset
   ERROR cycle 470: first APB read after the APB reset: 4c465501 slverr 0

The base reads 0x4C465501 at every identifier check. Its floor is 1,024, so
writes of 0, 100, 1,023, 1,024 and 0x00100000 leave 1,024, and writes of
1,025, 2,047 and 0xFFF007FF leave their own low 20 bits, where the changed
rule leaves 2,048. The errors up to cycle 1959 come from the existing steps
of ``registers``, whose write list is unchanged and holds four values below
the new floor. The later ones come from the floor checks. Their second timed
hold-off is written as 1,023, so the base holds link 29 for 1,024 cycles and
every probe descriptor has already gone to the returned plane. The first
timed hold-off is written as 2,048 and passes on the base too.
``core_reset`` and ``apb_reset`` fail on the identifier alone, and the other
nine runs pass.

Timing the return
-----------------

The floor checks write 0, 1,023, 1,024, 2,047, 2,048, 2,049, 0x000FFFFF,
0xFFFFFFFF, 0x00100000 and 0xFFF007FF to ``HOLDOFF``, and read each back. The
bench takes bits 31:20 of a write as ignored and reading zero, as
``registers`` already did, because the interface gives the field as bits
19:0 alone.

They then hold link 29 off twice, with ``HOLDOFF`` written as 2,048 and as
1,023. Planes 0, 2 and 3 of destination 7 stay down, and each port sends one
descriptor an edge to plane 0 of destination 7, from four edges before the
expected return to four after. A descriptor goes to plane 1 only from the
edge after the return, when the partition has registered link 29 live.
Otherwise it goes to its hashed plane 0. Requests to VOQ 58 then take out
those that went to plane 1, and the first of them dates the return exactly.
In ``registers`` the floor checks start after its own final checks, from a
drained unit with every link live, and are followed by a second final drain
and check. On the changed RTL both hold-offs gave:

.. code-block:: text

   [19246] registers: HOLDOFF written 2048, link 29 up at edge 19250, return expected at edge 21299
   [22027] registers: port 0: link 29 returned at edge 21299, 2049 cycles after its link-up edge
   [22222] registers: HOLDOFF written 1023, link 29 up at edge 22226, return expected at edge 24275
   [25003] registers: port 0: link 29 returned at edge 24275, 2049 cycles after its link-up edge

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
``registers`` now ends at cycle 33,855, close to its watchdog of 40,000, so
that watchdog was raised to 50,000.

.. list-table:: Core cycles per run
   :header-rows: 1

   * - Run
     - Base bench, base RTL
     - Patched bench, changed RTL
   * - ``registers``
     - 16,049
     - 33,855
   * - ``dead_destination``
     - 35,581
     - 53,183
   * - ``all_links``
     - 46,355
     - 48,319
   * - ``thaw``
     - 21,865
     - 29,025
   * - all twelve runs
     - 269,797
     - 320,163
   * - all twelve runs, simulator CPU time
     - 14.7 s
     - 13.0 s

The base column comes from ``signoff/lfu_top.toml`` run with
``--only design,bench`` into ``build/so_base``, and the patched column from
``build/so3_bench_fix``. The machine was
shared with other jobs, so the times vary from run to run. The wall times of
the twelve runs of ``build/so3_bench_fix`` add up to 19.8 s.

What was not run
----------------

Only the RTL simulation was run. Gate-level simulation, coverage, mutants and
the four-state run were not run on the patched bench.
