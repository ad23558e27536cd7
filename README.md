# Lysekil link fence unit

The link fence unit (LFU) serves four ingress ports of a 32-port scale-up
switch. Each of its four port partitions buffers one port's packet
descriptors in 64 virtual output queues and hands them to the egress
scheduler. When an egress link drops, the unit freezes the queues bound to
it, purges their packets, returns their credits upstream and steers new
traffic over the surviving planes of the destination. It is built in ASAP7
at 850 MHz as a top (`lfu_top`) with four placements of one hardened
partition (`lfu_port`) and 22 SRAMs, in two revisions: the base, with the
scheduler bus on the north edge, and the interface ECO (`lfu_top_eco`),
which moves that bus to the east edge. Release 1.3 adds a 1 GHz speed
grade of the base (`lfu_top_1ghz` with four placements of `lfu_port_1ghz`),
a drop-in part with the same function, cycles, outline and pins.

![Routed base top of release 1.7, four partitions in a row](doc/images/lfu_top_routed.png)

Release 1.2 adds a fourth and fifth configuration. The top is built again
as a new base with 220 spare cells in 11 clusters (the last change of the
top in every layer), and a late change of the core registers (the `HOLDOFF`
floor raised from 1,024 to 2,048 cycles, `ID` read as 0x4C465502) is then
made in metal alone on the final layouts of both revisions: `lfu_top_fix`
on the base and `lfu_top_eco_fix` on the interface revision.

Release 1.3 builds both levels of the base again at 1.000 ns, from the
same frozen RTL, as a new implementation with spare cells at both levels
(see The 1 GHz grade).

Release 1.4 brings the grade up to the four top configurations of 850 MHz:
the interface ECO on the grade's final top (`lfu_top_1ghz_eco`, with
exactly the east-edge pins of `lfu_top_eco`, so the revised chip floorplan
takes either grade) and the late change in metal on both of the grade's
revisions (`lfu_top_1ghz_fix` and `lfu_top_1ghz_eco_fix`). The ECO's routes
were measured before any layout changed (166.1 ps to the partition, 167.9
ps back), and the frozen `lfu_port_1ghz` takes its budgets, so the grade's
partition and base top stay those of release 1.3 (see The interface ECO).

Release 1.5 adds a low-power revision of the 850 MHz base (`lfu_port_lp`
and `lfu_top_lp`), with the base's function, cycles, register map, outline
and pins. Each register file port is clocked only in the cycles its enable
is high, which takes the partition from 42.6 to 21.7 mW and the top from
184.4 to 100.7 mW at the workload (see The low-power revision).

Release 1.6 adds a one-class derivative for a switch that carries one
traffic class per egress port (`lfu_port_1tc`, `lfu_top_1tc` and its
interface ECO `lfu_top_1tc_eco`): 32 VOQs a partition, 128 purge counters
in a 128x64, the low-power revision's memory clock gates and the late
change in its RTL, on an outline of its own of 272.16 by 136.08 um (see
The one-class derivative). It also makes the late change in metal on the
low-power top (`lfu_top_lp_fix`), and every top's sign-off now reads its
partitions through views whose setup and hold checks hold the partition's
derates (run record `q1_partition_check_derates`).

Release 1.7 repairs the APB crossing under a core reset in every top's
RTL. The APB side now learns of every core reset of 100 ps or more, through
a synchronizer whose status falls at once, launches no request while it is
low and ends an open access with `apb_slverr`; the core side neither
performs nor acknowledges a request from before its reset and holds its
response while the APB side may take it (run record `apb_crossing_reset`,
specification's APB crossing section). The project's own test `make
apb-core-reset` sweeps a core reset across queued and fresh writes on the
base, the late change and the one-class derivative, and fails on the RTL
before the repair. Every top was laid out again from the repaired RTL, the
partitions keep their layouts, and the late change's tops are now laid out
from their patched RTL instead of in metal (see Late change).

All sixteen configurations pass sign-off on the layouts of release 1.7:
`signoff` gives SIGNOFF PASS for `lfu_port`, `lfu_top`, `lfu_top_eco`,
`lfu_top_fix`, `lfu_top_eco_fix`, `lfu_port_1ghz`, `lfu_top_1ghz`,
`lfu_top_1ghz_eco`, `lfu_top_1ghz_fix`, `lfu_top_1ghz_eco_fix`,
`lfu_port_lp`, `lfu_top_lp`, `lfu_top_lp_fix`, `lfu_port_1tc`,
`lfu_top_1tc` and `lfu_top_1tc_eco`. Each ran whole with `--record` in the
project's workspace with the inputs of `0eac293`, whose excerpts in
`signoff/reports/` name it, and the matrix below gives each configuration's
figures. The project's own checks on every final layout pass (`make
final-checks grade-final-checks lp-final-checks tc1-final-checks`), but for
the targets that stay missed and are listed in `signoff/pending`. Release
1.7 has no clean-clone `make signoff` run, and no `signoff run --release`
(see Closed and open).

## Configurations

Every configuration's figures, from its whole sign-off run with `--record`
(slack at each corner, drop, and the frozen check's counts; excerpts in
`signoff/reports/`, each naming its commit) and from flat timing of both
levels (`make top-flat` and the revisions' `-flat` rules). Setup is at SS
0.63 V 100 C and hold at FF unless a corner is named. The partitions have
no flat figure and no ECO count.

| Configuration | Grade | Revision | Function: `ID`, `HOLDOFF` floor | Verdict | Setup SS, FF | Hold FF, SS | Flat setup SS, hold FF | Cells added, resized, moved; nets rerouted | Drop VDD, VSS | Inputs of |
|---|---|---|---|---|---|---|---|---|---|---|
| `lfu_port` | 850 MHz | partition | two classes | PASS, 28 checks | +51.7, +127.4 ps | +8.7, +30.9 ps |  |  | 0.43%, 0.33% | `0eac293` |
| `lfu_top` | 850 MHz | base | 0x4C465501, 1,024 | PASS, 29 checks | +111.1, +330.4 ps | +7.9, +28.6 ps | +86.2, +1.0 ps |  | 1.26%, 1.34% | `0eac293` |
| `lfu_top_eco` | 850 MHz | interface ECO | 0x4C465501, 1,024 | PASS, 30 checks | +104.0, +280.7 ps | +8.4, +28.5 ps | +86.2, +1.0 ps | 232, 0, 0; 400 | 1.26%, 1.34% | `0eac293` |
| `lfu_top_fix` | 850 MHz | base | 0x4C465502, 2,048 | PASS, 30 checks | +71.2, +342.8 ps | +5.4, +21.8 ps | +63.1, +6.4 ps | new layout | 1.26%, 1.34% | `0eac293` |
| `lfu_top_eco_fix` | 850 MHz | interface ECO | 0x4C465502, 2,048 | PASS, 30 checks | +71.1, +286.4 ps | +5.6, +21.8 ps | +63.1, +6.4 ps | 231, 0, 0; 399 | 1.26%, 1.34% | `0eac293` |
| `lfu_port_1ghz` | 1 GHz | partition | two classes | PASS, 28 checks | +50.8, +76.3 ps | +10.9, +30.0 ps |  |  | 0.29%, 0.39% | `0eac293` |
| `lfu_top_1ghz` | 1 GHz | base | 0x4C465501, 1,024 | PASS, 29 checks | +110.8, +283.0 ps | +9.8, +29.9 ps | +53.0, +11.6 ps |  | 1.46%, 1.47% | `0eac293` |
| `lfu_top_1ghz_eco` | 1 GHz | interface ECO | 0x4C465501, 1,024 | PASS, 30 checks | +1.9, +186.0 ps | +9.8, +29.9 ps | +29.4, +11.6 ps | 231, 0, 0; 399 | 1.46%, 1.47% | `0eac293` |
| `lfu_top_1ghz_fix` | 1 GHz | base | 0x4C465502, 2,048 | PASS, 30 checks | +79.4, +275.2 ps | +8.8, +8.3 ps | +53.0, +9.6 ps | new layout | 1.46%, 1.48% | `0eac293` |
| `lfu_top_1ghz_eco_fix` | 1 GHz | interface ECO | 0x4C465502, 2,048 | PASS, 30 checks | +40.3, +212.3 ps | +8.8, +8.3 ps | +53.0, +9.6 ps | 231, 0, 0; 399 | 1.46%, 1.48% | `0eac293` |
| `lfu_port_lp` | 850 MHz | partition, low power | two classes | PASS, 28 checks | +46.4, +125.3 ps | +13.9, +38.6 ps |  |  | 0.21%, 0.18% | `0eac293` |
| `lfu_top_lp` | 850 MHz | base, low power | 0x4C465501, 1,024 | PASS, 29 checks | +104.5, +322.5 ps | +7.9, +28.6 ps | +76.2, +2.4 ps |  | 1.26%, 1.26% | `0eac293` |
| `lfu_top_lp_fix` | 850 MHz | base, low power | 0x4C465502, 2,048 | PASS, 30 checks | +71.2, +327.1 ps | +5.4, +21.8 ps | +63.1, +7.3 ps | new layout | 1.26%, 1.26% | `0eac293` |
| `lfu_port_1tc` | 850 MHz | partition, one class | one class | PASS, 28 checks | +59.0, +118.6 ps | +12.2, +45.4 ps |  |  | 0.49%, 0.16% | `0eac293` |
| `lfu_top_1tc` | 850 MHz | base, one class | 0x4C465512, 2,048 | PASS, 29 checks | +90.0, +380.9 ps | +9.3, +23.2 ps | +79.5, +14.2 ps |  | 1.25%, 1.27% | `0eac293` |
| `lfu_top_1tc_eco` | 850 MHz | interface ECO, one class | 0x4C465512, 2,048 | PASS, 30 checks | +90.0, +310.7 ps | +9.3, +23.2 ps | +79.5, +14.2 ps | 228, 0, 0; 396 | 1.25%, 1.27% | `0eac293` |

The function column gives the block identifier and the `HOLDOFF` floor in
cycles; the partitions have no register file and carry the traffic classes
of their tops. Release 1.7 laid every top out again from the repaired APB
crossing and signed every level off again with `--record`; the partitions'
layouts are unchanged, and their figures equal their earlier records. The
ECO's counts are against its base's routed layout. A late change's top is a
new layout, whose frozen check keeps the base's ports, pins, pin order and
outline. Both grades' interface revisions have the same 168 scheduler pins
on the east edge. The sections below describe each revision as it was
introduced, with the figures of the release that they name; this matrix
holds the present figures of every configuration.

## The 1 GHz grade

![Routed top of the 1 GHz grade](doc/images/lfu_top_1ghz_routed.png)

The grade implements the frozen RTL with no change, at 1.000 ns at
SS 0.63 V 100 C, with the port budgets of the locked limits (west edge 451
and 400 ps, scheduler bus 400 ps, `link_up` 349 ps) and the macro powers
scaled with the clock. Release 1.2's layouts timed at 1.000 ns missed by
89.8 ps on 997 endpoints flat, all in logic mapped for 1.176 ns. Synthesis
and repair at 1.000 ns with SLVT cells allowed at both levels closed them
on the same floorplan. The partition's reset budget became 260 ps, since
the reset reaches `ing_ready` through one gate, and the top's M7 straps
over each partition stand twice as dense for the scaled power. The
specification's Speed grade section gives the plan, its decisions and the
independent review of it (cases G1 to G10 in `doc/design_review.rst`), and
the run records `lfu_port_1ghz_layout` and `lfu_top_1ghz_layout` give each
layout.

The figures come from the whole sign-off runs with `--record` of each level
(`signoff/reports/`), the target checks, flat timing (`make top-flat` and
`make top-1ghz-flat`) and the layout logs. The 850 MHz partition is release
1.0's and the 850 MHz top is release 1.2's base. SRAM timing and the power
and drop figures rest on typical-only SRAM views and assumed macro powers,
so they are estimates.

| Figure | Partition 850 MHz | Partition 1 GHz | Top 850 MHz | Top 1 GHz |
|---|---|---|---|---|
| Period | 1.176 ns | 1.000 ns | 1.176 ns | 1.000 ns |
| Setup at SS | +51.7 ps | +50.8 ps | +101.4 ps; flat +86.2 ps | +47.2 ps; flat +38.4 ps |
| Hold at FF | +8.7 ps | +10.9 ps | +8.8 ps; flat +11.6 ps | +7.6 ps; flat +12.1 ps |
| Setup at FF | +127.4 ps | +76.3 ps | +344.1 ps | +283.1 ps; flat +258.4 ps |
| Hold at SS | +30.9 ps | +30.0 ps | +17.2 ps | +9.8 ps; flat +20.5 ps |
| Partition registers to the top's register mean, flat | | | within 10.8 ps | within 8.2 ps (`u_port0`, FF) |
| LVT, RVT and SLVT share of the level's own cells | 1.5%, 97.9%, 0.5% | 5.4%, 92.1%, 2.5% | 2.3%, 97.7%, 0% | 8.2%, 87.0%, 4.8% |
| Cells placed, spares apart | 18,543 | 18,439 and 286 spares | 22,636 and 220 spares | 22,500 and 420 spares |
| Cell area, spares included | 2,771 um2 | 2,782 um2 | 3,530 um2 | 3,511 um2 |
| Utilization of the partition, spares apart | 57.2% | 56.9% | | |
| Power at the workload, of it leakage | 42.6 mW, 0.651 mW | 50.0 mW, 0.657 mW | 184.4 mW, 0.262 mW | 216.2 mW, 0.283 mW |
| Static IR drop, VDD and VSS | 0.43% worst | 0.29%, 0.39% | 1.26%, 1.34% | 1.46%, 1.47% |
| Clock tree buffers on `clk` | 323 | 276 | 367 | 259 |
| Clock skew and latency at SS, sign-off | 15.1 ps, 221.4 ps | 9.5 ps, 222.1 ps | 24.6 ps, 354.1 ps | 27.2 ps, 314.9 ps |
| Hold buffers | 894 | 883 | 473 | 449 |
| Load, slew and repair buffers | 945 by name | 864 by name | 853, against 450 | 830, against 386 (floor 322 on its own routes) |
| Last global route, gcell edges over | 0 | 0 | 30 | 18 (aim 30) |
| Router and DRC violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Wire length | 123.1 mm | 123.8 mm | 270.2 mm | 270.6 mm |
| Spares | none | 13 clusters of 20 gates, pitched for 25 um | 11 clusters of 18 gates, 35 um | 21 clusters of 18 gates, 24.5 um |
| Signal pins | 240 | the same, checked pin by pin | 660 | the same, checked pin by pin |

The partition's repair buffers are counted by their names (`rebuffer`,
`split`, `wire` and the like), since the class report covers the top
alone. The grade's global route aim is release 1.2's 30 edges, and the
floor of its repair buffers is derived again on its own routes by the rule
of the specification's Sizes section, which rests on the slew limit and
does not change with the period. Both targets of none and of 1.2 times the
floor stay missed, as at 850 MHz, and are listed in `signoff/pending`.

At the next grade above 1 GHz the logic limits first: the credit merges'
16-bit accumulation at the top (`u_credit2.pending_tc1[14]`, +47.2 ps at
sign-off) and the VOQ count update in the partition (+62.2 ps). Every SRAM
path passes by 112.5 ps or more.

## Targets and results

The 850 MHz figures of this section are those of release 1.2, commit
`effcefa`, beside release 1.1, commit `a0ca88c`; the clean clones of
releases 1.3 and 1.4 gave them again (see Releases).
The figures come from the whole sign-off runs of each level (`signoff run
--record`, kept in `runs/signoff.csv` and `signoff/reports/`), from the
project's own checks on the same layouts (flat timing, target checks), and
from the testbench's workload run. The partition's layout is release 1.0's,
unchanged in every release. Timing through the SRAMs rests on their
typical-only views with a 10% derate, and power and IR drop on the macro
powers of the statement of work, so all three are estimates. The SLVT
shares and cell counts are those of the target checks, which count the
top's own cells apart from the partitions' and from the spare cells.

| Target | Specification | Partition | Top 1.1 | Top 1.2 | ECO 1.1 | ECO 1.2 |
|---|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.176 ns | >= 0 | +51.7 ps | +122.6 ps; flat +86.2 ps | +101.4 ps; flat +86.2 ps | +122.6 ps; flat +86.2 ps | +101.4 ps; flat +86.2 ps |
| Hold at FF | >= 0 | +8.7 ps | +8.4 ps; flat +10.8 ps | +8.8 ps; flat +11.6 ps | +8.4 ps; flat +11.3 ps | +9.1 ps; flat +11.6 ps |
| Hold at SS | >= 0 | | +13.4 ps | +17.2 ps | | +17.2 ps |
| Scheduler budgets, in and out | 470 ps (base), 645 and 590 ps (ECO) | 895 and 840 ps, with R = 220 ps | met | met | met; top's share 154.9 and 166.4 ps against R | met; top's share 159.6 and 169.0 ps against R |
| Partition registers to the top's register mean | <= 30 ps | | 14.0 ps (SS, flat) | 10.8 ps (`u_port0`, FF, flat) | unchanged tree | unchanged tree |
| Enqueue and dequeue rate | 1 per cycle each | 1.000, 1.000 | | | | |
| Request to response | <= 7 cycles | 3 | | | | |
| Link down to last dequeue | <= 6 cycles | 4 | | | | |
| Purge of a full pool | < 600 cycles | 514 | | | | |
| Utilization | 56% | 57.2% | | | | |
| Outline | 2:1 | 64.962 x 116.37 um | 298.08 x 149.04 um, 2.000 | same | same | same |
| Die area | <= 7,700 / 48,000 um2 | 7,560 um2 | 44,426 um2 | 44,426 um2 | 44,426 um2 | 44,426 um2 |
| Channels between partitions | <= 8 um | | 1.854 um | same | same | same |
| Routing layers | M6 / M7 | M6 | M7 | M7 | M7 | M7 |
| SLVT share | <= 25% | 0.52% (97 of 18,543) | 0% of its own cells | 0% | 0% | 0% |
| Static IR drop, VDD and VSS | 0.5% / 1.5% | 0.43% worst | 1.26%, 1.34% | 1.26%, 1.34% | 1.26%, 1.34% | 1.26%, 1.34% |
| Router and DRC violations | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| ECO cells added, resized, moved | <= 1,500 | | | | 232, 0, 0 | 232, 0, 0 |
| Top's own cells placed | aim 24,000 (release 1.1) | 18,543 | 22,615 | 22,636, and 220 spare cells | 22,847 | 22,868, and 220 spare cells |
| Top's load, slew and repair buffers | <= 1.2 x floor of 375 = 450; release 1.2: <= 1,039 | | 1,039 (missed) | 853 (450 missed, 1,039 met) | | |
| Last global route's overflow | 0 gcell edges; release 1.2: <= 46 | 0 | 46 (missed) | 30 (0 missed, 46 met) | | |
| Cell area, wire length, power | reported | 2,771 um2, 123.1 mm, 42.6 mW | 3,491 um2, 268.2 mm, 184.3 mW | 3,530 um2, 270.2 mm, 184.4 mW | 3,552 um2, 296.7 mm, 184.4 mW | 3,591 um2, 298.6 mm, 184.5 mW |
| Mutants caught | 85% all, 70% control | 100%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |

## Spare cells

The 850 MHz base carries 11 clusters of 18 gates and their own `TIEHIx1`
and `TIELOx1`: seven along the south strip and four in the east column, each
added after detailed placement in free sites, so that no placed cell moves.
The planner is the one the 1 GHz grade uses (`flow/common/spare_cells.tcl`):
it spreads the clusters evenly along each area, spreads a cluster's cells
over the free gaps nearby where no block of rows fits, and fails when a
point of the rows stays beyond the reach.
Their mix follows the top's own logic (inverters, AND-OR and OR-AND gates,
AND, OR, NAND, NOR and XOR gates), their inputs are tied to the level of
lower leakage, their outputs are left open, and they are dont_touch. Every
point of the two areas has a cluster within 35 um, the reach of a spare at
the slow corner derived in the specification's Spare cells section. They
cost 20 um2 (0.6% of the top's cell area). The 850 MHz partition has no
spares; the 1 GHz, low-power and one-class partitions have their own. An
independent review of the plan (cases S1 to S6 in
`doc/design_review.rst`) led to the derated reach per unit, a second
`AND2x2` and an `AO332x1` in each cluster, and a count of free tracks by
cluster (`make top-spares`).

## Late change

The late change raises the `HOLDOFF` floor from 1,024 to 2,048 cycles and
makes `ID` read 0x4C465502. Its RTL and bench changes are patches in `eco/`
that make applies to copies (`make fix-rtl fix-tb fix-design`), so `rtl/`
and `tb/` stay those of the base. Each late-change top is laid out from the
patched copies by the top's own flow, with the base's floorplan, settings
and constraints, and is a drop-in for the top without the change: its
frozen table keeps that top's ports, pins, pin order and outline.

| Configuration | Built by | Folder |
|---|---|---|
| `lfu_top_fix` | the top's flow on the patched RTL (`make fix-final`), with a hold repair at the end of its route (`flow/lfu_top/hold_eco.tcl`) | `build/top_fix_flow/` |
| `lfu_top_eco_fix` | the interface ECO on `lfu_top_fix`'s routed layout (`make eco-fix-final`) | `build/top_eco_fix/` |
| `lfu_top_1ghz_fix`, `lfu_top_1ghz_eco_fix` | the same on the 1 GHz grade (`make fix-1ghz-final`, `make eco-fix-1ghz-final`) | `build/top_1ghz_fix_flow/`, `build/top_1ghz_eco_fix/` |
| `lfu_top_lp_fix` | `lfu_top_fix`'s netlist, placement, tree and route with the low-power partition (`make fix-lp-final`) | `build/top_lp_fix_flow/` |

`make fix-checks` and `make eco-fix-checks` run the top's and the ECO's own
checks on them, and the compare points of each against the same top without
the change, which must be exactly the 14 of `eco/changed_points.txt`
(`holdoff_cycles[11:0]`, `response_data[1:0]`).

Releases 1.2 to 1.6 made the change in metal alone on the final tops, by
reconnecting spare gates, and kept every base layer (run records
`lfu_top_fix_release`, `lfu_top_1ghz_revisions` and `lfu_top_lp_fix`). The
repaired APB crossing gave every top a new synthesis, which has none of the
nets that those scripts look for, so the late change is now laid out from
its RTL. The scripts stay in the tree, out of the build and CI:
`flow/lfu_top_fix/fix.tcl`, `flow/lfu_top_1ghz_fix/fix.tcl`,
`flow/lfu_top_fix/timing.tcl` and the equivalence job in `tools/`, which run with
the rules of `tools/fix.mk` at commit `2530aa0`. The tops keep their spare
cells for a later change in metal.

The patched bench keeps the base's twelve runs: the floor's checks (writes
of 0, 1,023, 1,024, 2,047, 2,048, 2,049 and the largest value, and a link
held off for exactly 2,048 cycles from its link-up to its return) run
inside the `registers` run, since sign-off allows twelve runs at most. On
the base RTL the patched bench fails `registers`, `core_reset` and
`apb_reset` on the floor and the identifier, as it must (run record
`lfu_top_fix_bench`).

## The interface ECO

The ECO is a script on the base top's routed database (`make eco-final`).
It opens the 8 free rows of the north channel, moves the 168 scheduler pins
to the north end of the east edge in the base's order, places `BUFx12f`
repeaters in the free rows with every other cell locked, and reroutes the
touched nets. It ran unchanged on the base of release 1.2 and used no spare
cell. Its own checks on that layout (figures of release 1.1's run in
brackets) are:

| Check | Result |
|---|---|
| Equivalence to the base's final netlist | proved, register by register (`make eco-equiv`) |
| Disturbed cells, bound 1,500 | 232 added, 0 resized, 0 moved, 0 removed, by the target check and by sign-off's frozen check (400 nets rerouted); 2,194 fill cells added apart; the 220 spare cells unchanged (232, 0, 0, 400, 2,194) |
| Clock tree against the base | 414 buffers, inverters and gates, 4,605 sinks and the wiring of all 416 clock nets unchanged (312 and 314) |
| Pins | 168 scheduler pins on the east edge in the base's order; the other 494 pins unchanged |
| Top's share of the longest scheduler path, against `R` = 220 ps | request 159.6 ps, response 169.0 ps (154.9, 166.4) |
| Scheduler paths in flat timing, ECO budgets (645 ps in, 590 ps out) | setup +134.6 ps and +201.8 ps at SS, hold +46.5 ps and +65.3 ps at FF (+141.1, +198.0, +47.2, +50.8) |

Sign-off binds the first `timing.port` entry that matches a port, and the
locked limits' `sch*` entry of 470 ps comes before the ECO's own 645 and
590 ps. Its sdc check therefore holds the ECO's constraints to 470 ps only:
a copy that set 600 ps on the scheduler inputs passed it, and one at 460 ps
failed against 0.47 ns. The ECO's budgets are held by the project's target
check (`make eco-targets`, and `make eco-fix-targets` for the changed
interface revision), which failed on the 600 ps copy with 28 scheduler
inputs short of 645 ps.

![Routed 1 GHz interface revision: the scheduler bus along the north rows to the east edge](doc/images/lfu_top_1ghz_eco_routed.png)

The same script made the 1 GHz grade's interface revision on release 1.3's
final top of the grade (`make eco-1ghz-final`), with the budgets scaled to
1.000 ns: 549 ps in and 502 ps out. The plan measured its routes on that
top before any layout changed, and the frozen `lfu_port_1ghz` takes them,
so the grade's partition was not laid out again (run record
`grade_1ghz_eco_plan`, reviewed in cases E1 to E9):

| Check | `lfu_top_1ghz_eco` |
|---|---|
| Top's share of the longest scheduler path | request 166.1 ps, response 167.9 ps; the partition allows 760.7 and 744.5 ps outside, the ECO needs 745.1 and 699.9 ps |
| Frozen partition at the ECO's budgets (`R` = 175 ps: 754 ps in, 707 ps out) | passes by 6.7 ps and 37.5 ps at SS (`make grade-eco-port-slack`) |
| Scheduler paths in flat timing, 549 ps in and 502 ps out | setup +54.8 ps (requests) and +110.1 ps (responses) at SS, hold +45.0 ps and +71.4 ps at FF (`make eco-1ghz-bus-flat`) |
| Disturbed cells, bound 1,500 | 231 added, 0 resized, 0 moved, 0 removed (399 nets rerouted); 2,195 physical cells added apart; the 420 spare cells unchanged |
| Clock tree against the grade's base | 297 buffers, inverters and gates, 4,605 sinks and the wiring of all 299 clock nets unchanged |
| Pins | all 660 signal pins equal to `lfu_top_eco`'s in name, layer, place and shape; the 494 other pins unchanged against the grade's base |
| Equivalence to the grade base's final netlist | proved (`make eco-1ghz-equiv`) |
| Repeaters | `BUFx12f_ASAP7_75t_L` (LVT) every 150 um or less, on M4 and M6; SLVT repeaters and a 100 um pitch were tried and not taken |

The locked limits of the grade bind the scheduler ports at 400 ps, so
sign-off's sdc check holds the ECO's constraints to 400 ps, and the
target check (`make eco-1ghz-targets`) holds them to 549 and 502 ps.

## The low-power revision

The base's power at the workload goes mostly into the register files' clock
pins. Each macro's view charges 1.345 pJ on every edge of `rclk` and `wclk`,
whatever the enables do, which is 22.9 mW of the partition's 42.6 mW. The
ports act in one cycle of ten on average. The revision puts the project's
`clock_gate` on each port's clock, enabled by that port's own enable, with
its test enable on `scan_en`. It lives in files of its own (`rtl/lp/`), so
the frozen RTL and the ten released configurations are unchanged. The
partition's tree takes one buffer ahead of its root, so that its insertion
delay is the base's and the base top's tree serves it. The top is the base
top's layout through the detailed route, with the new partitions (run
records `lfu_lp_plan` and `lfu_lp_release`). The specification's section
Power at the workload breaks every level down by class, unit and cell kind.

Power at the workload, in mW, from the whole sign-off runs with `--record`
(`lfu_port` and `lfu_top` from release 1.4's clean clone at `f3caf86`, the
low-power levels at `eec88bf` and `b429300`):

| Class | `lfu_port` | `lfu_port_lp` | `lfu_top` | `lfu_top_lp` |
|---|---|---|---|---|
| Total (goal) | 42.598 | 21.656 (38.3) | 184.418 | 100.661 (166.0) |
| Clock network | 1.345 | 1.085 | 1.340 | 1.339 |
| Sequential | 1.920 | 1.916 | 1.854 | 1.854 |
| Combinational | 0.804 | 0.832 | 0.978 | 0.988 |
| Macro (the top's: its two SRAMs and four partitions) | 38.529 | 17.824 | 180.245 | 96.480 |
| of it, fixed by the statement of work | 15.000 | 15.000 | 5.000 + 4 x 42.598 | 5.000 + 4 x 21.656 |
| Internal, switching, leakage | 25.507, 1.439, 0.651 | 4.656, 1.349, 0.650 | 7.177, 1.588, 0.262 | 7.177, 1.596, 0.262 |

The goals are judged on the workload, as sign-off measures them. That run is
idle for most of its length. At the rated load, with an enqueue and a dequeue
every cycle, a partition enables 4.7 of its 10 ports a cycle, and the gates
recover 12.0 to 12.2 mW a partition rather than 20.9 mW (review case LP1).

| Figure | `lfu_port` | `lfu_port_lp` | `lfu_top` | `lfu_top_lp` |
|---|---|---|---|---|
| Setup at SS, FF | +51.7, +127.4 ps | +46.4, +125.3 ps | +101.4, +344.1 ps | +100.8, +336.5 ps |
| Hold at FF, SS | +8.7, +30.9 ps | +13.9, +38.6 ps | +8.8, +17.2 ps | +8.8, +17.2 ps |
| Flat setup at SS, hold at FF and SS | | | +86.2, +11.6, +24.5 ps | +66.6, +11.6, +25.6 ps |
| Partition registers to the top's mean, flat | | | -6.0 to +10.8 ps | -3.3 to +13.1 ps |
| Static IR drop, worst rail | 0.43% | 0.21% | 1.34% | 1.26% |
| Clock tree buffers, hold buffers | 323, 894 | 270, 875 | 367, 473 | 367, 473 |
| Last global route, edges over; load, slew and repair buffers | 0 | 0 | 30; 853 | 30; 853 |
| Signal pins | 240 | the same, checked pin by pin | 660 | the same, checked pin by pin |
| Spares | none | 13 clusters, the 1 GHz plan | 11 clusters | the same |

The power cost 5.3 ps of the partition's setup at SS and 19.6 ps of the top's
flat setup. Three other top layouts on the new views were tried and missed
release 1.2's 30 edges or 853 buffers (44 and 1,020; 61 and 828; 35 and 851),
so the top keeps the base's layout and the base's two listed misses.

## The one-class derivative

![Routed top of the one-class derivative](doc/images/lfu_top_1tc_routed.png)

The derivative is the design at `NUM_TC = 1`, the other end of the
parameter's range: a partition holds 32 VOQs, one per egress port, the
class bits of the ingress word and the request are ignored, and the top
keeps 128 purge counters in one `fakeram7_128x64`. It carries the
low-power revision's memory clock gates, and the late change in its RTL
(`ID` 0x4C465512, bits 7:4 one class; `HOLDOFF` floored at 2,048). Its RTL
stands in `rtl/tc1/` beside the frozen and low-power RTL, and the
partition's class count is its parameter's default in a copy that `make
check-lp-rtl` holds to the low-power file (see the specification's
One-class derivative). It has a bench of its own (`tb/tc1/`), held to the
locked bench by `make check-tc1-bench`, with the locked bench's runs and
`FIGURE` lines. The interface specification gives its register map.

Its outline is designed for it (run records `lfu_1tc_plan` and
`lfu_1tc_layout`, review cases D1 to D8): the partition's core is sized by
the 56% rule, and the east column's three register files set its height.
The top is the smallest 2:1 outline for four of them in one row. Against
the base's two layout causes the top has M5 at twice the base's pitch, a
taller strip and a wider east column, and its repair sizes a driver up
once before it buffers (run record `lfu_top_1tc_aims`). The partition's
budgets come from the derivative's own top, measured with extracted wires,
and `make tc1-port-routes` holds the final top to them.

| Figure | `lfu_port_1tc` | `lfu_port_lp` | `lfu_top_1tc` | `lfu_top_lp` |
|---|---|---|---|---|
| Die | 54.216 x 102.06 um (5,533 um2) | 64.962 x 116.37 um (7,560 um2) | 272.16 x 136.08 um (37,036 um2) | 298.08 x 149.04 um (44,426 um2) |
| Cells placed, spares apart; cell area | 10,564 and 176 spares; 1,616 um2 | 18,440 and 286; 2,797 um2 | 16,226 and 240 spares; 2,507 um2 | 22,636 and 220; 3,563 um2 |
| Utilization of the partition | 56.64% | 57.43% | | |
| Setup at SS, FF | +59.0, +118.6 ps | +46.4, +125.3 ps | +86.5, +386.9 ps | +95.2, +326.2 ps |
| Hold at FF, SS | +12.2, +45.4 ps | +13.9, +38.6 ps | +11.9, +36.6 ps | +8.8, +17.2 ps |
| Flat setup at SS, hold at FF | | | +77.7, +12.7 ps | +66.6, +11.6 ps |
| Partition registers to the top's mean, flat | | | -10.1 to +2.0 ps | -3.3 to +13.1 ps |
| Static IR drop, VDD and VSS | 0.49%, 0.16% (share 0.5%) | 0.21%, 0.18% | 1.24%, 1.27% (share 1.5%) | 1.26%, 1.26% |
| Power at the workload (goal) | 20.601 mW (38.3) | 21.656 mW | 94.907 mW (166.0) | 100.661 mW |
| Last global route, edges over; load, slew and repair buffers | 0 | 0 | 4; 333 against a bar of 98.4 | 30; 853 |

Its interface ECO (`lfu_top_1tc_eco`, `make eco-1tc-final`) moves the 168
scheduler pins to the north end of the east edge in the same order with
the base's script. It adds 227 top cells and resizes and moves none, keeps
the partitions, the other pins and the clock tree's cells, sinks and
wiring, and is proved equivalent to the derivative's frozen netlist. Its
scheduler routes take 150.6 ps for `u_port0`'s request and 170.0 ps for
its response, against the partition's `R` of 215 ps, and flat timing gives
the bus +152.9 ps (requests) and +214.6 ps (responses) of setup at SS. Its
budgets of 645 and 590 ps are held by `make eco-1tc-targets`.

## Closed and open

Closed: the specification and interface specification, the two protocol
models, the RTL (frozen at `43ff817`, with the APB crossing repaired at
`aed46f9`), the reference model and testbench,
constraints of both modes for both revisions, scan chains with their shift
simulation, the clock trees, routing and GDS of every level, the interface
ECO with its proofs, the spare cells of the top, the late change on both
revisions with its proofs, the hand-off views of every level, flat
timing across the hierarchy, and the whole sign-off of every level. Release
1.3 closes the 1 GHz grade of the base: its plan and review, both levels
laid out again with their spares, flat timing, scan shift, the four-state
run and the target checks on its final layouts, its hand-off views, and
the whole sign-off of both levels. The missed targets below stand in
`signoff/pending`, the project's one list of open items. Release 1.4 closes the grade's
interface ECO and its late change on both revisions: the measured plan
and its review, the three layouts on the frozen partition, flat timing,
scan shift, the four-state run, the target checks with the ECO's budgets
and pins, equivalence, the compare points, the hand-off views and the
whole sign-off of all three. Release 1.5 closes the low-power revision of
the 850 MHz base: the power breakdown of every level, the plan and its
review, the partition laid out again with its clock gates and spares, the
top on the base's layout, flat timing, scan shift, the four-state run, the
target checks with the base's pins, equivalence, the RTL held to the frozen
RTL, the hand-off views and the whole sign-off of both levels. Release
1.6 closes the one-class derivative at both levels and its interface ECO:
the plan and its review, the RTL and its own bench with coverage and
mutants, both outlines, the layouts with their spares, the budgets measured
on its own top and held on the final top, flat timing, scan shift, the
four-state run, the gated clock edges, the target checks, the ECO's pins,
count, tree, budgets and equivalence, the hand-off views with their
correlation in both modes, and the whole sign-off of all three. It also
closes the late change on the low-power top with its checks, the shift mode
in the hand-off model correlation, and the tops' sign-off on partition
views whose checks hold the partition's derates.

Open, or met with a weakness that is written down:

- Release 1.7 has no clean-clone run of `make signoff`. Its figures come
  from whole runs with `--record` in the project's workspace, each named
  in the matrix with its commit, on layouts that the same rules built
  there; `make signoff` was changed to lay every top out before the first
  top sign-off and to run at most `SIGNOFF_JOBS` sign-offs at once, and has
  not run whole since. `make handoff` wrote every level's views from the
  new layouts with its SDC checks passing, and `make power-breakdown` wrote
  `doc/power` from the new runs; the hand-off model correlation was not run
  again and is release 1.6's.
- The APB core reset test is a zero-delay simulation: it shows no
  metastability, reaches no phase inside a flop's setup or recovery window
  and sweeps the pulse against `pclk` only, not against `clk`. Every access
  set up at the first or second `pclk` edge after `rst_n` rises is refused
  there, so the served outcome that the interface also allows at those
  edges is never seen; a read refused there has no visible effect, so only
  the write shows a refused access that was performed. It has no slow read
  (log or counter) across a reset and no APB reset together with a core
  reset. The response held through a reset rests on the RTL's structure;
  no test shows a response changing under the APB side.
- An independent review of the repaired crossing (cases C1 to C5 in
  `doc/design_review.rst`) changed the documents: the launch rule as the
  RTL has it, a minimum `rst_n` pulse of 100 ps, since the core's and the
  APB side's reset flops need about 40 ps low at SS and a shorter pulse can
  reset one and not the other, and the error figures of an access set up
  in reset. Open from it: `apb_ready` is gated by the `presetn` pin, so a
  `presetn` pulse of about 2 ns after an answered read leaves it high at
  the edge where the slave resets (the read completes with the right
  data), case C5.
- The late change's tops are new layouts, so their own checks now include
  the top's global route and repair buffer targets, which they miss like
  the bases: 20 edges and 827 buffers at 850 MHz, and 40 edges (against
  release 1.2's 30 as well) and 883 buffers on the 1 GHz grade. Listed as
  `targets.lfu_top_fix.*`, `targets.lfu_top_lp_fix.*` and
  `targets.lfu_top_1ghz_fix.*`.
- Flat timing reads hold at FF on the base top and its interface ECO at
  +1.0 ps, and on the low-power top at +2.4 ps (release 1.2's base read
  +11.6 ps); sign-off on the partition views reads +7.9 and +8.4 ps.
- The hold repair on the routed database runs on the late change's tops
  alone, where the route had left a scan input 1.2 ps short of hold at SS.
  The other tops' routes leave no end under 0 ps in the flow's final
  report and were not run through it.
- On the 1 GHz interface ECO, u_port0's response route reads 175.6 ps
  against the 175 ps that the frozen partition's budgets leave the top; it
  read 167.9 ps on release 1.4's base. One attempt with shorter repeater
  spacing made it slower. Listed as `targets.lfu_top_1ghz_eco.route`.
- The interface specification's bound on how long a link stays fenced
  (64,004 cycles of walker sweeps, 31,748 with one class) is derived by
  hand, and the testbench checks the walk at 800 cycles only; the event
  log's latency of 129 cycles under its stated condition has no
  derivation, and the rule that only a walker visit fences a request from
  edge u+1 after a link returns is not tested, since the testbench's model
  accepts `FENCED` within a cycle of any frozen edge.

- Release 1.6's clean clone is incomplete. `make signoff` on a clean
  clone of `2530aa0` rebuilt every level and gave SIGNOFF PASS for
  fourteen of the sixteen configurations, each with its recorded figures.
  The sign-off runs of `lfu_top_lp` and `lfu_top_1ghz_fix` were then killed
  by the kernel for want of memory, while a CI run shared the machine
  with seven top sign-offs, and the run exited 2 after 307 minutes without
  reaching the own checks of its last step. Those two configurations and
  those own checks have no clean-clone result at this release. Their
  results are the workspace's whole runs with `--record` (see Releases).
  Fourteen of sixteen is not the one uninterrupted pass that a release
  needs.
- Missed targets of the one-class top, open: its last global route leaves
  19 gcell edges over the adjusted capacity against none (4 on release
  1.6's layout), and it carries 347 load, slew and repair buffers against a
  bar of 127.2, 1.2 times the floor of 106 on its own routes. Three
  attempts each, judged over six placement draws, are in run record
  `lfu_top_1tc_aims`; the kept settings size drivers up once before the
  repair. Listed as
  `targets.lfu_top_1tc.global_route` and `.repair_buffers`.
- The one-class partition's drop is 0.493% on VDD against its share of
  0.5%, at the rows beside the east register file column, with the top's
  dense M7 plan over it. The figure rests on the statement of work's
  3 mW a register file and typical-only views, so it is an estimate.
- The one-class top holds the partitions' reset buffer with
  `set_dont_touch`, so the repairs leave it as placed; the top's share of the
  reset (178.9 ps at `u_port3`) is held by `make tc1-port-routes`, not by a
  constraint of the layout flow.
- The two-class tops are laid out on the partitions' layout views, whose
  checks carry no derate. Only their sign-off reads the derated views,
  which took 14.6 to 16.5 ps of setup at SS off the paths into a partition
  on release 1.6's layouts (run record `q1_partition_check_derates`).
- The one-class bench's counters never reach a high half above zero in runs
  this short, so a refused read that latched a zero would pass; its
  purge-time check holds while `crdN_ready` stays high (run record
  `lfu_top_1tc_bench`).
- CI runs the derivative's bench, coverage and mutants, its gate-edge
  check and the APB core reset test as well, and takes longer than the 20
  minutes it aims at (23.7 minutes alone on the machine for `5f2e0a2`).

- Missed targets of the low-power top, open: it keeps the base top's
  layout, so its last global route leaves the base's 30 gcell edges over the
  adjusted capacity and it carries the base's 898 load, slew and repair
  buffers, against none and 450. Release 1.2's 30 edges are met, and its
  853 buffers are missed, since the base laid out again carries 45 more.
  Three layouts of its own were tried in release 1.5 and missed the first
  two (run record `lfu_lp_release`). Listed as
  `targets.lfu_top_lp.global_route`, `.repair_buffers` and
  `.repair_buffers_1.2`.
- The low-power goals are met on the workload, which is idle for most of
  its length. At the rated load the gates recover about 12 mW a partition
  rather than 20.9 mW, estimated from the memory ports' enables (review case
  LP1). No power run was made at the rated load alone.
- `rtl/lp/lfu_port.v` repeats the frozen partition but for its five memory
  instances. `make check-lp-rtl` makes it again from the frozen file and
  fails on any other difference, so a fix landed in one file alone fails.
- The low-power top's mutant run left a clock gate's enable stuck at 1,
  which no output of the locked bench shows, since the memory ignores an
  edge with its enable low. The project's own check `make lp-gate-edges`
  catches it: it runs the bench on the low-power RTL and fails on any gated
  memory clock edge whose port was not enabled, and it is seen failing on
  that mutant. It checks no edge with `scan_en` high, since the bench never
  raises it.
- Proving the low-power RTL equivalent to the frozen RTL takes a
  sequential argument, which the low-power plan gives. No tool here decides
  it, because the combinational check holds the memories as boxes whose
  clock pins now have other drivers. The evidence is the bench, coverage and
  mutants on the low-power RTL and netlists, a trace of every memory port
  that matched the base's in nine tests (review), and each netlist's proof
  against its own RTL.
- The low-power partition's spares leave 3 of its 3,327 register endpoints
  beyond their reach (`u_dequeue.request_voq`), as on the 1 GHz partition.

- Missed target of release 1.1, still open: the top's last global route
  leaves 30 gcell edges over the router's adjusted capacity (46 on 1.1),
  each with free tracks, against a target of none, so the second review's
  finding R5 stays open. At the strip's busiest points its M4 is full at
  that capacity, and the edges stand at the M5 straps, whose via stacks
  take M4 tracks. The detailed route has no violation. The target check
  prints it as open, listed as `targets.lfu_top.global_route`, and holds
  the base to release 1.1's 46 edges, which it meets.
- Missed target of release 1.1, still open: the top carries 898 load, slew
  and repair buffers (853 on release 1.2's base, 1,039 on 1.1) against a bar of 450, 1.2 times the
  floor of 375. Most of those above the floor stand on routes that their
  driver, sized up once, would reach. Listed as
  `targets.lfu_top.repair_buffers`; release 1.1's 1,039 is met.
- Missed targets of the 1 GHz top, carried from 850 MHz and open: its
  last global route leaves 15 gcell edges over the adjusted capacity
  against none (release 1.2's 30 met), and it carries 821 load, slew and
  repair buffers against 369.6, 1.2 times the floor of 308 on its own
  routes. Listed as `targets.lfu_top_1ghz.global_route` and
  `.repair_buffers`. The grade's top layouts have read 1 to 19 edges, and
  its late change 40, with no change aimed at them.
- The 1 GHz top's drop is 1.474% on VSS and 1.463% on VDD against 1.5% in
  all four of the grade's top configurations, worst at the event log's
  64x28 SRAM, whose 1.18 mW the straps over the partitions don't serve:
  0.026 points, or 0.18 mV, to spare, on an assumed macro power. The top
  was not laid again, so the margin stays (cases G7, Z4 and E1). Gating
  that SRAM's clock, ranked second in the low-power plan, would lower it.
- The grade's spares' reach rests on endpoint slack that moved between 68
  and 123 ps at the 1% point over the top's four layouts. On the final
  layouts 3 of the top's 4,597 register endpoints and 2 of the partition's
  3,327 lie beyond the reach that their own slack allows (credit merges
  and VOQ counts), so a change there needs a cluster next to the flop or
  all layers (case G8).
- The grade's partition budgets take the south strip's route as
  `S` = 165 ps, and the final top measures 222 ps to `u_port3`'s ingress
  pins. Flat timing passes (+92.9 ps), since each input is registered next
  to its partition pin, and a larger `S` is for the partition's next layout
  (case G9). The integration notes name these inputs, their budgets, the
  top's routes and the flat slack that covers them (case Z3).
- The 1 GHz grade's tree has 259 buffers on `clk` with its spares and
  without them (run record `lfu_top_1ghz_cts_spares`), so its spares don't
  grow it. Why the builder makes one tree or another on a placement is not
  explained.
- The hand-off timing models of release 1.4 and earlier left the block's
  derates out of their setup and hold checks, and read input groups up to
  22.0 ps (partition) and 54.0 ps (top) more optimistic than flat timing;
  the scheduler requests' 17 to 20 ps of case E5 is that derate (18.6 ps).
  The hand-off models are now written with the derates in their checks, and
  no port group of the twelve levels reads more than 3.2 ps above flat
  timing (run record `handoff_model_correlation`, integration notes). In
  the shift mode no group held to the limit reads more than 3.2 ps above
  flat on the released levels, and the derivative's three levels stay
  within 4.4 ps in both modes (run record
  `handoff_model_correlation_shift`); scan enable into the APB clock's
  registers, which a crossing bound times, is tabled only (73 to 119 ps).
  The late change on the low-power top reads +3.2 ps (scan in) and
  +2.1 ps (link-up) in the shift mode
  (`make handoff-correlation-shift-lfu_top_lp_fix`). The tops' sign-off now reads partition views written the
  same way (`make port-signoff-views`), which differ from the views of the
  tops' layouts only in their checks. Every top passes its whole sign-off
  on them, with 14.6 to 16.5 ps less setup at SS into a partition (run
  record `q1_partition_check_derates`), and the matrix above gives the
  figures recorded again on them.
- On both grades' interface revisions a request pin carries the wire to
  its first repeater, up to 27 fF for the chip's driver, and a response
  leaves with up to 100 ps of slew; the integration notes give both
  (case E2).
- The worst-path lists are timed by OpenSTA rather than the router's timer, which put
  a path first that sign-off times 8.4 ps better (`tools/README.rst`).
- The target check fails on any miss that `signoff/pending` does not list.
  `make signoff` ends by listing the open items and each level's sign-off
  verdict (`make open-items`).
- Release 1.2's base had 367 clock tree buffers on `clk` where release 1.1's
  had 266, with the same sinks. The spare cells cause it. One clock tree
  run of the new base's placement with the spares removed made 266 buffers,
  with a largest slew at a register of 45.1 ps against the new tree's
  37.6 ps (run record `lfu_top_cts_spares`). With the spares the leaves
  meet their slew aim of 37.5 ps with fewer sinks each, all over the
  strip and column. Spares that only took free room from the leaves would
  do the opposite, so what the tree builder follows in them is not
  isolated. Hold buffers rose from 373 to 473.
- The spares' reach rests on the base's endpoint slack: 1% of the top's
  register endpoints allow less than the 35 um pitch, and the fence
  sequencer's worst endpoint allows 22.6 um, so a change there needs a
  nearer cluster or stays in one gate. A change repeated on all 32 links
  beyond one gate a link is an all-layer change.
- Setup at SS on release 1.2's base was +101.4 ps against 1.1's +122.6 ps; hold
  at SS is +17.2 ps against 1.1's +13.4 ps, where 1.1 had lost the link-up
  inputs' buffers (run record `lfu_top_hold_margin_1_1`).
- The top's crosstalk repair is off, so no buffers stand against crosstalk,
  which neither the specification nor sign-off asks for, and which no tool
  here times.
- Two mutants of the top change no output, and the test plan gives the
  argument for each. One branch of the top (`rtl/core_regs.v`, a read cut
  short by an APB reset) is not covered.
- The ECO adds 2,194 fill cells in the free rows beside its 232 repeaters,
  which the repeaters' wells need to reach the rows' taps. They are
  physical cells outside the netlist and are counted apart from the bound.
- Flat timing reports drivers without parasitics, none of them with
  loads: the spare gates' open outputs and 172 others, 370 on the base
  (198 spare gates) and 388 on the late change's top (216).
- The changed bench runs inside sign-off's limit of twelve runs only by
  folding the floor's checks into `registers`; the patched bench doubles
  the hold-off values of the other runs that lay between the two floors,
  so that each exercises the same behaviour on both revisions.
- Timing through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the statement of work's macro powers, so they are estimates.

## Using it

| Command | What it does |
|---|---|
| `make` | every level and revision to its hand-off views in `build/handoff/` |
| `make ci` | the landing checks (`scripts/ci_steps.txt`): testbench, coverage and mutants of both base levels under sign-off, the changed revision's patched bench, the lock, design and bench checks of the 1 GHz grade's levels and of the low-power levels, the partition's flow through placement with its layout check, target check, equivalence proof and early sign-off, the low-power partition's equivalence proof, its RTL held to the frozen RTL and its gated memory clocks checked against their enables, the late change's patched bench on the low-power top, the one-class derivative's bench, coverage and mutants at both levels with its bench held to the locked bench and its gated clocks checked, the top's early sign-off on its netlist, the own checks' tests, the four-state run and the APB core reset test |
| `make signoff` | all sixteen configurations from a clean checkout to GDS: the sign-off of the four partitions side by side, then every top laid out in three makes side by side (850 MHz with its revisions and the low-power tops, the 1 GHz grade, the one-class derivative), then the twelve top sign-offs `SIGNOFF_JOBS` (4) at a time; then `make final-checks grade-final-checks lp-final-checks tc1-final-checks` and the list of open items |
| `make handoff` | the hand-off views of every level and revision: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at both corners and the SDC of each mode, each SDC read back alone and checked against the original constraints |
| `make eco-final` | the interface ECO on the base top's routed database, to GDS |
| `make fix-final`, `make eco-fix-final` | the late change's top laid out from its patched RTL, and the interface ECO on it, to GDS (`make fix-RULE` and `make eco-fix-RULE` run any rule of the top or the ECO on them) |
| `make apb-core-reset` | the APB core reset test on the base RTL, the late change's patched copies and the one-class derivative |
| `make fix-points`, `make fix-points-eco` | the compare points at which each changed netlist differs from its start, held to `eco/changed_points.txt` |
| `make top-spares` | the spare clusters' reach, endpoint slack by unit and free tracks by cluster on the final top |
| `make final-checks` | the project's own checks on the final layouts of the 850 MHz partition and its four top revisions: target checks, flat timing, scan shift, four-state runs, the ECO's equivalence and scheduler paths, the late change's checks (`make fix-checks`, `make eco-fix-checks`) with its compare points, and the own checks' tests |
| `make grade-final-checks` | the same checks on the 1 GHz grade's partition, base top and its three revisions (`lfu_top_1ghz_eco`, `lfu_top_1ghz_fix`, `lfu_top_1ghz_eco_fix`), its signal pins held to the 850 MHz layouts', the reach of its spares at both levels, and the frozen partition timed against the ECO's budgets |
| `make lp-gate-edges` | the low-power RTL's gated memory clocks against their ports' enables, edge by edge, through the workload and core reset tests |
| `make lp-final-checks` | the low-power revision's own checks: target checks with its pins held to the base's, flat timing, scan shift, the four-state run, the partition's spares and equivalence, and its RTL held to the frozen RTL |
| `make port-lp-RULE`, `make top-lp-RULE` | any rule of the partition or the top on the low-power revision's RTL, settings and folders (`port-lp-final`, `top-lp-flat`, `top-lp-signoff` and the rest) |
| `make port-1tc-RULE`, `make top-1tc-RULE`, `make eco-1tc-RULE`, `make fix-lp-RULE` | any rule of the one-class derivative's partition, top or interface ECO, or of the late change on the low-power top (`port-1tc-final`, `top-1tc-flat`, `eco-1tc-targets`, `fix-lp-signoff` and the rest) |
| `make tc1-final-checks` | the derivative's own checks: target checks, flat timing, scan shift, four-state runs, the spares' reach, equivalence, the ECO's pins, count, tree, budgets and equivalence, the top's routes held to the partition's budgets (`make tc1-port-routes`) and the gated memory clocks (`make tc1-gate-edges`) |
| `make power-breakdown` | the power of every signed-off level by class, unit and cell kind, with the workload's phases, into `doc/power/` |
| `make port-1ghz-RULE`, `make top-1ghz-RULE` | any rule of the partition or the top (`port-final`, `top-flat`, `top-signoff` and the rest) on the 1 GHz grade's constraints, settings and folders |
| `make grade-plan` | release 1.2's layouts timed at the grade's constraints, alone and flat, with the failing endpoints by unit and class |
| `make port-worst-paths`, `make top-worst-paths` | the five worst setup paths at SS and hold paths at FF of a final layout, with unit and limit, after its sign-off run (`port-1ghz-` and `top-1ghz-` for the grade) |
| `make open-items` | the listed misses in `signoff/pending` and each level's sign-off verdict |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |

`make ci` is the test command that CI runs. The project needs the installed
sign-off command `signoff`, which judges each level from its configuration
in `signoff/`; only its `SIGNOFF PASS` counts as signed off. The hand-off
views land in `build/handoff/LEVEL/` for all sixteen: `lfu_port`, `lfu_top`,
`lfu_top_eco`, `lfu_top_fix`, `lfu_top_eco_fix`, `lfu_port_1ghz`,
`lfu_top_1ghz`, `lfu_top_1ghz_eco`, `lfu_top_1ghz_fix`,
`lfu_top_1ghz_eco_fix`, `lfu_port_lp`, `lfu_top_lp`, `lfu_top_lp_fix`,
`lfu_port_1tc`, `lfu_top_1tc` and `lfu_top_1tc_eco`, each file named after its level (for example
`lfu_top_slow.lib`), and `doc/integration.rst` says what each holds. The
synthesis, layout, simulation and equivalence tools, and which step each
runs, are described in `tools/README.rst`. Make `build/` a link to a folder
outside the checkout (for example under `/var/cache`) before a long run.

## Releases

A release is named by its commit, since the repository holds no tags. To
rebuild one, clone the repository, check out the commit, link `build/` to a
folder outside the checkout and run `make signoff`, which rebuilds every
level to GDS, signs off every configuration of that release and runs the
own checks. `make` then writes the hand-off views from the same layouts.
Release 1.1's `make signoff` ends with an error on its two target misses
after every other check has passed, since it had no list of open items. For
release 1.1:

```
git checkout a0ca88c
mkdir -p /var/cache/lfu-1.1 && ln -s /var/cache/lfu-1.1 build
make signoff
make
```

| Release | Commit | `make signoff` from a clean clone, with the Makefile's defaults |
|---|---|---|
| 1.0 | `6565ccb` | exit 0 after 95 minutes, SIGNOFF PASS for `lfu_port`, `lfu_top` and `lfu_top_eco` (29, 30 and 31 checks), every own check of `make final-checks` passing, and the figures of the tables above |
| 1.1 | `a0ca88c` | exit 2 after 104 minutes, with other runs sharing the machine: SIGNOFF PASS for `lfu_port`, `lfu_top` and `lfu_top_eco` (28, 29 and 30 checks, the lock check not applicable outside the project's workspace) with the recorded figures, and every own check passing but the top's target check. That check failed on the last global route's 46 edges and, since the commit did not yet write the class report before it (fixed in `e406139`), on the missing report. Run again on the clone after that fix, it failed on the two listed misses alone (46 edges, 1,039 buffers against 450). |
| 1.2 | `effcefa` | exit 0 after 45 minutes, with the four top revisions side by side: SIGNOFF PASS for `lfu_port`, `lfu_top`, `lfu_top_eco`, `lfu_top_fix` and `lfu_top_eco_fix` (28, 29, 30, 30 and 30 checks, the lock check not applicable outside the project's workspace), every own check of `make final-checks` passing, and the two listed misses printed as open with the figures of the tables above (30 edges, 853 buffers). The whole runs with `--record` on that build wrote the figures of `runs/signoff.csv` unchanged. At `eda0aaa` the same command stopped in the top's floorplan: the layout flow's own makefile ran under make's parallel jobs and its rules raced; `effcefa` runs it one job at a time and changes no layout. |
| 1.3 | `cc92d57` | exit 0 after 81 minutes (4,843 s), with the five top configurations four at a time: SIGNOFF PASS for `lfu_port`, `lfu_port_1ghz`, `lfu_top`, `lfu_top_eco`, `lfu_top_fix`, `lfu_top_eco_fix` and `lfu_top_1ghz` (28, 28, 29, 30, 30, 30 and 29 checks, the lock check not applicable outside the project's workspace), their slacks at each corner, cells, cell area, power, drop and wire length equal to those of the workspace's runs with `--record`, every own check of `make final-checks` and `make grade-final-checks` passing, and the four listed misses printed as open (30 and 18 edges, 853 and 830 buffers). An earlier clone, of `a2c63cd`, stopped at the late change's synthesis, which did not yet pass the top's constraints to the synthesis script; `cc92d57` mends it and changes no layout. |
| 1.4 | `f3caf86` | in two parts on one clean clone, with the machine shared by other sign-off runs. `make signoff` on the clone at `8530615` exited 2 after 120 minutes (7,206 s): SIGNOFF PASS for the seven configurations of release 1.3 with their recorded figures, and 29 of 30 checks passed for each of `lfu_top_1ghz_eco`, `lfu_top_1ghz_fix` and `lfu_top_1ghz_eco_fix`, whose record check failed because their rows of `runs/signoff.csv` were committed after that commit, so the own checks did not run. The clone was then brought to `f3caf86`, which adds those rows and changes no input of a layout (every stamp held), and the rest of `make signoff` ran in 37 minutes (2,190 s): the three sign-offs gave SIGNOFF PASS with 30 checks each and the recorded figures, `make final-checks grade-final-checks` exited 0 with every own check passing, and `make open-items` printed the four listed misses as open (30 and 18 edges, 853 and 830 buffers) and SIGNOFF PASS for all ten configurations. The figures of the matrix above are those of both parts. Commits after `f3caf86` change documents and report excerpts only. |
| 1.5 | `8d939ce` | exit 0 after 140 minutes (8,387 s) in one uninterrupted `make signoff` on a clean clone, with the Makefile's defaults and a CI run sharing the machine for its first 20 minutes: SIGNOFF PASS for all twelve configurations (28 checks for each partition, 29 for `lfu_top`, `lfu_top_1ghz` and `lfu_top_lp`, 30 for each ECO and late change; the lock check not applicable outside the project's workspace), each with its recorded figures; `make final-checks grade-final-checks lp-final-checks` passing every own check; and `make open-items` printing the six listed misses as open (30, 18 and 30 edges; 853, 830 and 853 buffers). Commits after `8d939ce` change documents only. |
| 1.6 | `2530aa0`, incomplete | exit 2 after 307 minutes (18,439 s) in one `make signoff` on a clean clone, with the Makefile's defaults. A CI run (69 minutes) shared the machine for the last two and a half hours. Every level was rebuilt to GDS. SIGNOFF PASS for fourteen configurations, each with its recorded figures and the lock check not applicable outside the project's workspace: the four partitions with 28 checks each, `lfu_top`, `lfu_top_1ghz` and `lfu_top_1tc` with 29, and `lfu_top_eco`, `lfu_top_fix`, `lfu_top_eco_fix`, `lfu_top_1ghz_eco`, `lfu_top_1ghz_eco_fix`, `lfu_top_lp_fix` and `lfu_top_1tc_eco` with 30; the slacks of each at every corner equal the matrix above. The sign-off runs of `lfu_top_lp` and `lfu_top_1ghz_fix` were killed when memory ran out, with seven top sign-offs and the CI run side by side on 47 GB. The own checks of the last step (`make final-checks grade-final-checks lp-final-checks tc1-final-checks` and `make open-items`) did not run. Those two configurations keep their workspace records. |
| 1.7 | `0eac293` for its layouts | not run: no `make signoff` from a clean clone. Every level was rebuilt and signed off in the project's workspace with the inputs of `0eac293` (see Configurations and Closed and open). |

Releases 1.4 and 1.5 side by side:

| | Release 1.4 | Release 1.5 |
|---|---|---|
| Commit | `f3caf86` | `8d939ce` |
| Configurations | 10 | 12: release 1.4's ten, and the low-power revision's partition and top |
| Layouts of release 1.4 | | all kept, with their recorded figures |
| Power at the workload, 850 MHz | partition 42.6 mW, top 184.4 mW | low-power partition 21.7 mW, top 100.7 mW (base unchanged) |
| Hand-off timing models | checks without the block's derates, up to 54.0 ps optimistic against flat timing | checks with the block's derates, within 3.2 ps of flat timing on every port group |
| Listed misses | 4 | 6: release 1.4's four, and the low-power top's two, with the base's figures |
| Clean clone | two parts, 120 and 37 minutes | one run, 140 minutes |

Releases 1.5 and 1.6 side by side:

| | Release 1.5 | Release 1.6 |
|---|---|---|
| Configurations | 12 | 16: release 1.5's twelve, the late change on the low-power top, and the one-class derivative's partition, top and interface ECO |
| Layouts of release 1.5 | | all kept |
| Tops' sign-off reads the partitions' | layout views, checks without derates | views whose checks hold the partition's derates; every top recorded again (setup at SS lower by up to 11.9 ps where a path into a partition binds) |
| Functions shipped (`ID`) | 0x4C465501 and 0x4C465502; the low-power top only 0x4C465501 | every two-class top in both; the derivative 0x4C465512 |
| Hand-off model correlation | functional mode | functional and shift modes |
| Listed misses | 6 | 8: release 1.5's six, and the derivative top's two |
| Clean clone | one run, 140 minutes | one run cut short after 307 minutes: fourteen of sixteen signed off, two sign-offs killed when memory ran out, own checks not run |

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, power, budgets, spare cells, the ECO revision and the late change
- `doc/interface.rst`: ports, registers and outcomes, for verification
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `model/README.rst`: the protocol models and their counterexamples
- `runs/`: the table of runs and a record of each run that decided something
