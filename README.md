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
`lfu_port`, `lfu_top` and `lfu_top_eco` in whole runs with `--record`, and
the project's own checks on the final layouts of both revisions pass (flat
timing across the hierarchy in both modes at both corners, the scan shift
through all 19 chains, the four-state runs and the target checks). The release runs (`signoff run --release`, every recorded
figure compared) give SIGNOFF PASS at every level, and their verdict lines
are kept in `signoff/reports/`. The figures below are those of release 1.0,
commit `6565ccb` (see Releases).

## Targets and results

The figures come from the whole sign-off runs of each level (`signoff run
--record`, kept in `runs/signoff.csv` and `signoff/reports/`), from the
project's own checks on the same layouts (flat timing, target checks), and
from the testbench's workload run. The partition's layout is that of
`2580adc` and its runs were made on `2049a93`; the base top's layout is that
of `2580adc` and its run was made on `22472ef`; the ECO's layout is that of
`340c1d7`, run on `340c1d7`. Timing through the SRAMs rests on their
typical-only views with a 10% derate, and power and IR drop on the macro
powers of the statement of work, so all three are estimates. The SLVT
shares are those of the target checks on the final layouts (`make
final-checks` on a clean clone of `6565ccb`), which count the top's own
cells apart from the partitions'.

| Target | Specification | Partition | Top, base | Top, ECO |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.176 ns | >= 0 | +51.7 ps | +112.1 ps; flat across levels +86.2 ps | +112.1 ps; flat +86.2 ps |
| Hold at FF | >= 0 | +8.7 ps | +10.6 ps; flat +7.4 ps | +10.6 ps; flat +7.4 ps |
| Scheduler budgets, in and out | 470 ps (base), 645 and 590 ps (ECO) | 895 and 840 ps, with R = 220 ps | met | met; top's share 151.2 and 171.7 ps against R |
| Partition registers to the top's register mean | <= 30 ps | | 12.0 ps (`u_port1`, SS, flat) | unchanged tree |
| Enqueue and dequeue rate | 1 per cycle each | 1.000, 1.000 | | |
| Request to response | <= 7 cycles | 3 | | |
| Link down to last dequeue | <= 6 cycles | 4 | | |
| Purge of a full pool | < 600 cycles | 514 | | |
| Utilization | 56% | 57.2% | | |
| Outline | 2:1 | 64.962 x 116.37 um | 298.08 x 149.04 um, 2.000 | same |
| Die area | <= 7,700 / 48,000 um2 | 7,560 um2 | 44,426 um2 | 44,426 um2 |
| Channels between partitions | <= 8 um | | 1.854 um | same |
| Routing layers | M6 / M7 | M6 | M7 | M7 |
| SLVT share | <= 25% | 0.52% (97 of 18,543) | 0% of its own cells | 0% of its own cells |
| Static IR drop, worst rail | 0.5% / 1.5% | 0.43% | 1.34% | 1.34% |
| Router and DRC violations | 0 | 0, 0 | 0, 0 | 0, 0 |
| ECO cells added, resized, moved | <= 1,500 | | | 231, 0, 0 |
| Placed cells | measured, see the specification's Sizes | 18,543 | 27,187 | 27,418 (231 added) |
| Mutants caught | 85% all, 70% control | 100%, 100% | 93.3%, 100% | 93.3%, 100% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | 100%, 99.6% |

## The interface ECO

The ECO is a script on the base top's routed database (`make eco-final`).
It opens the 8 free rows of the north channel, moves the 168 scheduler pins
to the north end of the east edge in the base's order, places 231
`BUFx12f` repeaters in the free rows with every other cell locked, and
reroutes the 399 touched nets. Its own checks, on the layout of `340c1d7`:

| Check | Result |
|---|---|
| Equivalence to the base's final netlist | proved, register by register (`make eco-equiv`) |
| Disturbed cells, bound 1,500 | 231 added, 0 resized, 0 moved, 0 removed, by the target check and by sign-off's frozen check (399 nets rerouted); 2,191 fill cells added apart |
| Clock tree against the base | 387 buffers, inverters and gates, 4,605 sinks and the wiring of all 389 clock nets unchanged |
| Pins | 168 scheduler pins on the east edge in the base's order; the other 494 pins unchanged |
| Top's share of the longest scheduler path, against `R` = 220 ps | request 151.2 ps, response 171.7 ps |
| Scheduler paths in flat timing, ECO budgets (645 ps in, 590 ps out) | setup +136.1 ps and +192.3 ps at SS, hold +40.6 ps and +57.1 ps at FF |

## Closed and open

Closed: the specification and interface specification, the two protocol
models, the RTL (frozen at `43ff817`), the reference model and testbench,
constraints of both modes for both revisions, scan chains with their shift
simulation, the clock trees, routing and GDS of every level, the reshaped
outline within the die area goals, the interface ECO with its proofs, the
hand-off views of every level, flat timing across the hierarchy, and the
whole sign-off of every level. No item is pending in `signoff/pending` or
`tb/pending`.

Open, or met with a weakness that is written down:

- The top's global route leaves 28 gcell edges over the capacity that the
  layer adjustment leaves (30 by the router's note), each with free tracks,
  in the south strip, where the pending purge counts spread. The detailed
  route then has no violation. A lower placement density reduced but did
  not clear them.
- The global route stage's last measure of each partition against the
  top's register mean reads 2.7 to 7.6 ps later than flat timing on the
  final layout at the slow corner, and from 1.0 ps earlier to 3.6 ps later
  at the fast corner, against the review's aim of about 5 ps. Every
  partition is within 12.0 ps of the mean in flat timing, against the bound
  of 30 ps.
- The partition carries 894 hold buffers, most of them on the scan inputs
  of chained flops, which its own sign-off needs. The top's repair no
  longer pads ends that meet the margin (430 hold buffers, none on the
  scheduler outputs).
- Two mutants of the top change no output, and the test plan gives the
  argument for each. One branch of the top (`rtl/core_regs.v`, a read cut
  short by an APB reset) is not covered.
- The ECO adds 2,191 fill cells in the free rows beside its 231 repeaters,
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
writes the hand-off views from the same layouts. For release 1.0:

```
git checkout 6565ccb
mkdir -p /var/cache/lfu-1.0 && ln -s /var/cache/lfu-1.0 build
make signoff
make
```

| Release | Commit | `make signoff` from a clean clone, with the Makefile's defaults |
|---|---|---|
| 1.0 | `6565ccb` | exit 0 after 95 minutes, SIGNOFF PASS for `lfu_port`, `lfu_top` and `lfu_top_eco` (29, 30 and 31 checks), every own check of `make final-checks` passing, and the figures of the tables above |

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, power, budgets and the ECO revision
- `doc/interface.rst`: ports, registers and outcomes, for verification
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `model/README.rst`: the protocol models and their counterexamples
- `runs/`: the table of runs and a record of each run that decided something
