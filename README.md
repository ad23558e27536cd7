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
which moves that bus to the east edge.

![Routed top, four partitions in a row](doc/images/lfu_top_routed.png)

All three levels pass sign-off: `signoff` gives SIGNOFF PASS for
`lfu_port`, `lfu_top` and `lfu_top_eco` in whole runs with `--record` and
in release runs (`signoff run --release`, every recorded figure compared),
whose verdict lines are kept in `signoff/reports/`. The figures below are
those of release 1.1, commit `a0ca88c`, beside release 1.0, commit
`6565ccb` (see Releases). Later commits add the release runs' verdict
lines, documents and two fixes to make rules, and change no layout. Release 1.1 changes only the top's placement and repair
settings: the partitions, the outline, the pins, the RTL and the constraints
are those of 1.0. The project's own checks on the final layouts of both
revisions pass, but for the two new targets of release 1.1, which are
missed and listed under Closed and open.

## Targets and results

The figures come from the whole sign-off runs of each level (`signoff run
--record`, kept in `runs/signoff.csv` and `signoff/reports/`), from the
project's own checks on the same layouts (flat timing, target checks), and
from the testbench's workload run. Release 1.1's layouts are those that
`make` builds from `a0ca88c`, and a clean clone rebuilt them with the same
figures; the partition's layout is release 1.0's, unchanged.
Release 1.0's figures are those of its own runs on `6565ccb`. Timing
through the SRAMs rests on their typical-only views with a 10% derate, and
power and IR drop on the macro powers of the statement of work, so all
three are estimates. The SLVT shares are those of the target checks on the
final layouts, which count the top's own cells apart from the partitions'.

| Target | Specification | Partition (1.0 and 1.1) | Top 1.0 | Top 1.1 | ECO 1.1 |
|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.176 ns | >= 0 | +51.7 ps | +112.1 ps; flat +86.2 ps | +122.6 ps; flat +86.2 ps | +122.6 ps; flat +86.2 ps |
| Hold at FF | >= 0 | +8.7 ps | +10.6 ps; flat +7.4 ps | +8.4 ps; flat +10.8 ps | +8.4 ps; flat +11.3 ps |
| Scheduler budgets, in and out | 470 ps (base), 645 and 590 ps (ECO) | 895 and 840 ps, with R = 220 ps | met | met | met; top's share 154.9 and 166.4 ps against R |
| Partition registers to the top's register mean | <= 30 ps | | 12.0 ps (SS, flat) | 14.0 ps (`u_port0`, SS, flat) | unchanged tree |
| Enqueue and dequeue rate | 1 per cycle each | 1.000, 1.000 | | | |
| Request to response | <= 7 cycles | 3 | | | |
| Link down to last dequeue | <= 6 cycles | 4 | | | |
| Purge of a full pool | < 600 cycles | 514 | | | |
| Utilization | 56% | 57.2% | | | |
| Outline | 2:1 | 64.962 x 116.37 um | 298.08 x 149.04 um, 2.000 | same | same |
| Die area | <= 7,700 / 48,000 um2 | 7,560 um2 | 44,426 um2 | 44,426 um2 | 44,426 um2 |
| Channels between partitions | <= 8 um | | 1.854 um | same | same |
| Routing layers | M6 / M7 | M6 | M7 | M7 | M7 |
| SLVT share | <= 25% | 0.52% (97 of 18,543) | 0% of its own cells | 0% | 0% |
| Static IR drop, VDD and VSS | 0.5% / 1.5% | 0.43% worst | 1.26%, 1.34% | 1.26%, 1.34% | 1.26%, 1.34% |
| Router and DRC violations | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| ECO cells added, resized, moved | <= 1,500 | | | | 232, 0, 0 |
| Top's own cells placed | aim 24,000 (release 1.1) | 18,543 | 27,187 | 22,615 | 22,847 (232 added) |
| Top's load, slew and repair buffers | <= 1.2 x floor of 375 = 450 | | 5,491 | 1,039 (missed) | |
| Last global route's overflow | 0 gcell edges | 0 | 30 | 46 (missed) | |
| Cell area, wire length, power | reported | 2,771 um2, 123.1 mm, 42.6 mW | 3,843 um2, 259.2 mm, 184.8 mW | 3,491 um2, 268.2 mm, 184.3 mW | 3,552 um2, 296.7 mm, 184.4 mW |
| Mutants caught | 85% all, 70% control | 100%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |

## Release 1.1

Release 1.0's top placed 7,035 more cells than synthesis gave it, among
them 4,039 load and slew and 1,452 timing repair buffers. Most of these were
placed without a limit asking for them: the router's crosstalk repair
buffered 3,800 nets after global route that met every slew, capacitance and fanout
limit, and timing-driven placement kept 1,488 buffers that it had inserted
while the cells were still far from their places. Release 1.1 turns the
crosstalk repair off, keeps none of the placement's early repairs and places the
top at a density of 0.45, which left the fewest overflowing edges of the
layouts tried. The load, slew and repair buffers fall from 5,491 to 1,039
and the top's own cells from 27,187 to 22,615, below the aim of
24,000. The floor of these buffers, the repeaters that the base's routes
need with their own drivers sized up once, is 375, and 1,039 is above its
bar of 450: repair buffers many routes that a larger driver would reach.
The last global route still leaves 46 gcell edges one track over the
router's adjusted capacity, where the strip's M4 is full at its busiest
points. The specification's Sizes and Floorplan sections give the
derivations, and the run records `lfu_top_route_added_cells` and
`lfu_top_place_repair_buffers` the analysis, the trials and the table of
figures before and after.

## The interface ECO

The ECO is a script on the base top's routed database (`make eco-final`).
It opens the 8 free rows of the north channel, moves the 168 scheduler pins
to the north end of the east edge in the base's order, places `BUFx12f`
repeaters in the free rows with every other cell locked, and reroutes the
touched nets. It ran unchanged on the base of release 1.1, and its own
checks on that layout (figures of release 1.0's run in brackets) are:

| Check | Result |
|---|---|
| Equivalence to the base's final netlist | proved, register by register (`make eco-equiv`) |
| Disturbed cells, bound 1,500 | 232 added, 0 resized, 0 moved, 0 removed, by the target check and by sign-off's frozen check (400 nets rerouted); 2,194 fill cells added apart (231 added, 399 nets, 2,191 fill) |
| Clock tree against the base | 312 buffers, inverters and gates, 4,605 sinks and the wiring of all 314 clock nets unchanged (387 and 389 on release 1.0's base) |
| Pins | 168 scheduler pins on the east edge in the base's order; the other 494 pins unchanged |
| Top's share of the longest scheduler path, against `R` = 220 ps | request 154.9 ps, response 166.4 ps (151.2, 171.7) |
| Scheduler paths in flat timing, ECO budgets (645 ps in, 590 ps out) | setup +141.1 ps and +198.0 ps at SS, hold +47.2 ps and +50.8 ps at FF (+136.1, +192.3, +40.6, +57.1) |

## Closed and open

Closed: the specification and interface specification, the two protocol
models, the RTL (frozen at `43ff817`), the reference model and testbench,
constraints of both modes for both revisions, scan chains with their shift
simulation, the clock trees, routing and GDS of every level, the reshaped
outline within the die area goals, the interface ECO with its proofs, the
hand-off views of every level, flat timing across the hierarchy, the
whole sign-off of every level, and release 1.1's recovery of the top's
buffers and cells (27,187 to 22,615). The two missed targets below stand
in `signoff/pending`, the project's one list of open items.

Open, or met with a weakness that is written down:

- Missed target of release 1.1: the top's last global route leaves 46
  gcell edges one track over the router's adjusted capacity (30 on 1.0),
  each with free tracks, against a target of none, so the second review's
  finding R5 stays open. At the strip's busiest points its M4 is full at
  that capacity, and the edges stand at the M5 straps, whose via stacks
  take M4 tracks. The detailed route has no violation. The target check
  (`make top-final-targets`) prints it as open, listed in `signoff/pending`
  as `targets.lfu_top.global_route`.
- Missed target of release 1.1: the top carries 1,039 load, slew and
  repair buffers against a bar of 450, 1.2 times the floor of 375. Most of
  those above the floor stand on routes that their driver, sized up once,
  would reach. The target check prints it as open, listed as
  `targets.lfu_top.repair_buffers`.
- The target check fails on any miss that `signoff/pending` does not list,
  and holds a new base to release 1.1's figures (46 edges and 1,039
  buffers) beside these two targets. `make signoff` ends by listing the
  open items and each level's sign-off verdict (`make open-items`).
- The global route stage's last measure of each partition against the
  top's register mean reads 2.5 to 5.2 ps later than flat timing on the
  final layout at the slow corner, and from 0.1 ps earlier to 2.1 ps later
  at the fast corner, against the review's aim of about 5 ps. Every
  partition is within 14.0 ps of the mean in flat timing, against the bound
  of 30 ps.
- The partition carries 894 hold buffers, most of them on the scan inputs
  of chained flops, which its own sign-off needs. The top's repair pads
  only ends under the margin (373 hold buffers, none on the scheduler
  outputs).
- Release 1.1's top keeps less hold margin at sign-off than 1.0's: +8.4 ps
  at the fast corner (1.0: +10.6 ps) and +13.4 ps at the slow one (1.0:
  +37.1 ps). Flat timing across both levels reads +10.8 ps at the fast
  corner (1.0: +7.4 ps).
- The top's crosstalk repair is off, so no buffers stand against crosstalk,
  which neither the specification nor sign-off asks for, and which no tool here
  times.
- Two mutants of the top change no output, and the test plan gives the
  argument for each. One branch of the top (`rtl/core_regs.v`, a read cut
  short by an APB reset) is not covered.
- The ECO adds 2,194 fill cells in the free rows beside its 232 repeaters,
  which the repeaters' wells need to reach the rows' taps. They are
  physical cells outside the netlist and are counted apart from the bound.
- Flat timing reports 172 drivers without parasitics, none of them with
  loads.
- Timing through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the statement of work's macro powers, so they are estimates.

## Using it

| Command | What it does |
|---|---|
| `make` | every level and revision to its hand-off views in `build/handoff/` |
| `make ci` | the landing checks: testbench, coverage and mutants of both levels under sign-off, the partition's flow through placement with its layout check, target check, equivalence proof and early sign-off, the top's early sign-off on its netlist, the target check's own tests and the four-state run |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, the sign-off of `lfu_port`, `lfu_top` and `lfu_top_eco`, then the project's own checks on the final layouts of both revisions |
| `make handoff` | the hand-off views of every level and revision: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at both corners and the SDC of each mode, each SDC read back alone and checked against the original constraints |
| `make eco-final` | the interface ECO on the base top's routed database, to GDS |
| `make final-checks` | the project's own checks on the final layouts of both revisions |
| `make open-items` | the listed misses in `signoff/pending` and each level's sign-off verdict |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |

`make ci` is the test command that CI runs. The project needs the installed
sign-off command `signoff`, which judges each level from its configuration
in `signoff/`; only its `SIGNOFF PASS` counts as signed off. The hand-off
views land in `build/handoff/lfu_port/`, `build/handoff/lfu_top/` and
`build/handoff/lfu_top_eco/`, each file named after its level (for example
`lfu_top_slow.lib`), and `doc/integration.rst` says what each holds. The
synthesis, layout, simulation and equivalence tools, and which step each
runs, are described in `tools/README.rst`. Make `build/` a link to a folder
outside the checkout (for example under `/var/cache`) before a long run.

## Releases

A release is named by its commit, since the repository holds no tags. To
rebuild one, clone the repository, check out the commit, link `build/` to a
folder outside the checkout and run `make signoff`, which rebuilds every
level to GDS, signs off all three and runs the own checks. `make` then
writes the hand-off views from the same layouts. Release 1.1's `make
signoff` ends with an error on its two listed target misses after every
other check has passed. For release 1.0:

```
git checkout 6565ccb
mkdir -p /var/cache/lfu-1.0 && ln -s /var/cache/lfu-1.0 build
make signoff
make
```

| Release | Commit | `make signoff` from a clean clone, with the Makefile's defaults |
|---|---|---|
| 1.0 | `6565ccb` | exit 0 after 95 minutes, SIGNOFF PASS for `lfu_port`, `lfu_top` and `lfu_top_eco` (29, 30 and 31 checks), every own check of `make final-checks` passing, and the figures of the tables above |
| 1.1 | `a0ca88c` | exit 2 after 104 minutes, with other runs sharing the machine: SIGNOFF PASS for `lfu_port`, `lfu_top` and `lfu_top_eco` (28, 29 and 30 checks, the lock check not applicable outside the project's workspace) with the recorded figures, and every own check passing but the top's target check. That check failed on the last global route's 46 edges and, since the commit did not yet write the class report before it (fixed in `e406139`), on the missing report. Run again on the clone after that fix, it failed on the two listed misses alone (46 edges, 1,039 buffers against 450). |

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, power, budgets and the ECO revision
- `doc/interface.rst`: ports, registers and outcomes, for verification
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `model/README.rst`: the protocol models and their counterexamples
- `runs/`: the table of runs and a record of each run that decided something
