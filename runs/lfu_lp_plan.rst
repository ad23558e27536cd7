Low-power revision: plan
========================

The 850 MHz base signs off at 42.6 mW per partition and 184.4 mW for the
top with its four partitions. This record ranks what can be recovered, by
cause, from the base's own power figures, and plans each fix at its cause.
The revision keeps the base's function, cycles, register map, outline and
pins. The power goals are at most 38.3 mW for the partition and 166.0 mW for
the top, which is 90% of each base figure.

Inputs
------

- Power figures: sign-off's power check on the final layouts of
  ``lfu_port`` and ``lfu_top`` at release 1.4 (clean clone of f3caf86, runs
  ``build/port_flow/signoff`` and ``build/top_flow/signoff``). Their class
  figures, ``power/instances.tsv`` and the activity that the check
  annotated (``activity/activity.tcl``, from the workload run on the final
  netlist), were read.
- Macro power: the statement of work fixes 3 mW for each 128x64, 4 mW for
  the 256x64 and 1 mW for the 64x28 (``macro_mw``). Each macro's Liberty
  view adds its own figure at the workload's activity. The register file's
  view puts 1.345 pJ on every edge of ``rclk`` and ``wclk``, whatever the
  enables do. That is 2.29 mW a pin at 850 MHz, or 4.58 mW a macro.

Where the power goes
--------------------

Partition, 42.6 mW: the five register files take 38.5 mW, which is 15.0 mW
of ``macro_mw`` and 23.5 mW from their views, of which 22.9 mW is clock pin
power. The rest is 4.1 mW: flops 1.92 mW, clock tree 1.31 mW, repair
buffers 0.34 mW, logic 0.29 mW, hold buffers 0.14 mW.

Top, 184.4 mW: the four partitions take 170.4 mW. The two SRAMs take 9.85
mW, which is 5.0 mW of ``macro_mw`` and 4.85 mW from their views. The top's
own cells take 4.2 mW.

The full breakdown by class, unit and cell kind is in the specification,
section Power at the workload.

Enables against clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each value below is the fraction of cycles in which the port's enable is high
during the workload. It is the annotated static probability of the macro's
enable pin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read enable
     - Write enable
   * - ``u_desc_lo``
     - 9.6%
     - 11.0%
   * - ``u_desc_hi``
     - 9.0%
     - 10.4%
   * - ``u_link_dq``
     - 12.3%
     - 14.9%
   * - ``u_link_pg``
     - 2.6%
     - 14.9%
   * - ``u_free``
     - 4.7%
     - 5.3%
   * - ``u_purge_counters.u_pcount_ram`` (top)
     - 50.3% (chip enable)
     - 
   * - ``u_event_log.u_log_ram`` (top)
     - 0.7% (chip enable)
     - 

Every register file port is clocked at every edge, but it acts in one cycle
of ten on average.

Ranking
-------

The savings below are estimates at 850 MHz, from the base's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 22 12 25 36

   * - Rank
     - Cause
     - Expected saving
     - Fix at the cause
     - Timing cost and risk
   * - 1
     - Register file ports clocked in cycles whose enable is low (the macro
       does nothing at such an edge)
     - 20.7 mW a partition (90.5% of 22.9 mW), 82.8 mW at the top
     - A clock gate (the project's ``clock_gate``, test enable on
       ``scan_en``) on each port's clock, enabled by the port's own enable.
       There are ten gates a partition.
     - The enables gain a clock-gating setup check at the gate. The tree
       builder takes each gate's clock input as a sink, so the macro pin
       comes one gate delay after it. On the first layout the pins stood 4.9
       to 10.8 ps after the registers' mean, inside the tree script's
       12.5 ps window.
       Hold on the macro inputs is no worse. Scan: with ``scan_en`` high the
       gate passes every edge, as the base clocks the macros in shift. The
       RTL is not combinationally equivalent to the frozen RTL, because the
       macros' clock pins change; see below. The drop falls with the current.
   * - 2
     - The top's two SRAMs clocked in idle cycles
     - 3.41 mW at the top in the clock pins (2.27 mW of the event log,
       1.14 mW of the purge counters); each SRAM's 0.13 mW of leakage stays
     - The same gate on each SRAM's clock, enabled by its chip enable
     - The top's RTL (``lfu_top``, purge counters, event log and both
       wrappers) and its tree script need low-power copies, and the SRAM
       clock pins come one gate later at the top. **Not taken in this
       release.** The top goal is met by rank 1 alone, with a wide margin.
       It is planned for a later release. It would also lower the drop at
       the 64x28, which is the top's worst point.
   * - 3
     - Registers clocked in cycles where they hold (flops outside the VOQ
       table's gated banks)
     - 0.5 to 0.8 mW a partition, estimated as 30 to 40% of the flops' 1.92
       mW
     - More enable-driven clock gates on register banks that hold
     - Each new gate adds skew between gated and free branches, plus
       clock-gating checks. The saving is under 2% of the partition.
       **Not taken.**
   * - 4
     - Clock tree: buffers, leaf wire and sinks per leaf
     - 0.2 to 0.3 mW a partition, out of 1.31 mW
     - Larger clusters at the leaves
     - Skew and clock slew at the registers, and the partition registers'
       skew to the top's mean. **Not taken.**
   * - 5
     - Cell sizes and the threshold mix off the critical paths (leakage
       0.65 mW a partition at TT)
     - 0.1 to 0.3 mW a partition
     - A Vt swap by slack on the routed database
     - Setup margin and the SLVT share. Hold is unchanged. **Not taken.**
   * - 6
     - Buses that toggle while their valid is low
     - 0.1 to 0.3 mW a partition, out of 1.44 mW of switching
     - Hold the data registers when their valid is low
     - RTL on the data paths, and the bench's data checks. **Not taken.**
   * - 7
     - Load, slew and repair buffers at the top (853 against a floor of
       375)
     - About 0.17 mW at the top, out of 0.31 mW
     - Drivers sized up in place of buffers on the 389 routes that one size
       step would reach
     - Each step moves timing and needs a new route. The breakdown does not
       motivate it (0.2% of the top), so it is **not** a further attempt on
       the listed miss.
   * - 8
     - Hold buffers (894 in the partition, 473 at the top)
     - At most 0.14 mW a partition and 0.01 mW at the top
     - Less hold margin, or useful skew at the register files
     - Hold at FF, which sign-off holds to 0 ps. **Not taken.**

Rank 1 alone takes the partition from 42.6 to about 22 mW and the top from
184.4 to about 102 mW. These figures hold for the workload's mix, on which
sign-off judges the goal. In that run a partition is idle for most cycles:
from cycle 4,169 to 18,780 of 19,413 it enables 0.1 of its ten memory ports a
cycle. At the rated load (the workload's measuring window, cycles 524 to
2,524, with one enqueue and one dequeue a cycle) it enables 4.65 to 4.77 ports
a cycle, and rank 1 recovers 12.0 to 12.2 mW a partition. While full pools are
purged under traffic (cycles 3,380 to 3,894) it recovers 13.0 to 13.1 mW.
The goals still hold at the rated load: 42.6 - 12.0 = 30.6 mW against
38.3 mW a partition, if the base's figure at that load is no higher than its
workload figure. That bound is an estimate from the port counts, and no
power run was made at the rated load alone. Both goals are met with margin. The other ranks total
under 2 mW a partition and carry timing or hold risk, so this revision takes
rank 1 only.

How the low-power RTL stands beside the frozen RTL
---------------------------------------------------

The low-power RTL is in files of its own, in ``rtl/lp/``:

- ``lfu_port.v``: the frozen ``lfu_port`` with each memory wrapper changed
  and ``scan_en`` passed down;
- ``ram_2p_128x64_gated.v``: the wrapper with its two gates.

The frozen files stay byte for byte as released. The ten released
configurations, their stamps and their netlists are therefore unchanged. A
parameter inside the frozen files would have changed their text and hashes,
so every released configuration would have had to be rebuilt and signed off
again.

The module keeps the name ``lfu_port``, so the base top instantiates the
low-power partition as it is. The top's RTL is the base's.

There is a cost. ``rtl/lp/lfu_port.v`` repeats the frozen file apart from
five instantiations, so a later fix to one must also be made in the other.

Equivalence to the frozen RTL
-----------------------------

The low-power netlist is proved equivalent to the low-power RTL by the
project's equivalence check and by sign-off. No tool here proves the
low-power RTL equivalent to the frozen RTL. The combinational check matches
registers, and it holds the register files as black boxes whose clock pins
now have different drivers. The sequential argument is short:

- A gate's output rises at a clock edge exactly when its enable was high
  before that edge. It passes every edge while ``scan_en`` is high.
- The register file model acts at an edge only when the port's enable is
  high: it reads into ``rdata_out`` or writes the masked word. With the
  enable low it holds both its output and its content.

So the edges that are removed are exactly those at which the macro did
nothing. The evidence is the locked bench, its coverage and its mutants on
the low-power RTL and netlists in sign-off, and the netlist's equivalence to
its own RTL.

Drop-in
-------

- The partition keeps the base's outline, floorplan, pins (checked pin by
  pin against the base's layout), constraints and port budgets. It carries
  spares by the 1 GHz partition's plan.
- The top is the base top's RTL, constraints and layout scripts (north
  channel's free rows, release 1.2's spare plan), built on the low-power
  partition's views. Its pins are checked pin by pin against the base's
  layout.
