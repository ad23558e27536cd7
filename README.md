# Lysekil link fence unit

The link fence unit (LFU) serves four ingress ports of a 32-port scale-up
switch. Each of its four port partitions buffers one port's packet
descriptors in 64 virtual output queues and hands them to the egress
scheduler. When an egress link drops, the unit freezes the queues bound to
it, purges their packets, returns their credits upstream and steers new
traffic over the surviving planes of the destination. It is built in ASAP7
at 850 MHz as a top (`lfu_top`) with four placements of one hardened
partition (`lfu_port`) and 22 SRAMs.

![Routed top, four partitions in a row](doc/images/lfu_top_routed.png)

**The design is not signed off.** The partition passes sign-off
(`SIGNOFF PASS`). The top is routed and its timing passes, flat across both
levels too, but its sign-off fails on the items listed in `signoff/pending`
and `tb/pending`. The RTL is frozen at `43ff817`.

## Targets and results

Figures come from the sign-off runs recorded in `runs/` (partition: run
`lfu_port_signoff_routed`, on the RTL of `43ff817`; top: run
`lfu_top_route_flat`, layout of `9994721`), and from the testbench's
workload run. Timing through the SRAMs rests on their typical-only views
with a 10% derate, so it is an estimate, as are power and IR drop.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.176 ns | >= 0 | +50 ps | +143 ps; flat across levels +68 ps |
| Hold at FF | >= 0 | +6.5 ps | +12 ps; flat +10.9 ps |
| Skew of partition registers to the top's mean | <= 30 ps | | 7.2 ps (flat timing) |
| Enqueue and dequeue rate | 1 per cycle each | 1.000, 1.000 | |
| Request to response | <= 7 cycles | 3 | |
| Link down to last dequeue | <= 6 cycles | 4 | |
| Purge of a full pool | < 600 cycles | 514 | |
| Utilization | 56% | 56.75% | |
| Outline | 2:1 | 59.13 x 127.98 um | 324 x 162 um |
| Channels between partitions | <= 8 um | | 4.04 um |
| Routing layers | M6 / M7 | M6 | M7 |
| SLVT share | <= 25% | 0.26% | 0% |
| Static IR drop | 0.5% / 1.5% | 0.42% | **3.42%** (VSS at the 64x28) |
| Router and DRC violations | 0 | 0, 0 | 0, 0 |
| Placed cells | 24,000 / 14,000 + 6,000 | 18,307 | 27,052 |
| Mutants caught | 85% all, 70% control | 100%, 95% | 93.3%, 90% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |

## Closed and open

Closed: the specification and interface specification, the two protocol
models, the RTL (frozen), the reference model and testbench, constraints of
both modes, scan chains with their shift simulation, both clock trees,
routing and GDS of both levels, the partition's views, flat timing across
the hierarchy, and the partition's sign-off.

Open, each listed with its figure in `signoff/pending` or `tb/pending`:

- the top's static IR drop at its two SRAMs;
- the top's gate-level runs and its levels and record checks, which need a
  new whole run after the last RTL and testbench commits;
- the interface ECO that moves the scheduler bus to the east edge, which is
  not started.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks: testbench, coverage and mutants of both levels under sign-off, the partition's flow through placement with its layout check, target check, equivalence proof and early sign-off, the top's early sign-off on its netlist, the target check's own tests and the four-state run |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of both levels, then the project's own checks on the final layouts |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |

`make ci` is the test command that CI runs. The project needs the installed
sign-off command `signoff`, which judges each level from its configuration
in `signoff/`; only its `SIGNOFF PASS` counts as signed off. The synthesis,
layout, simulation and equivalence tools, and which step each runs, are
described in `tools/README.rst`. Make `build/` a link to a folder outside
the checkout (for example under `/var/cache`) before a long run.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, registers and outcomes, for verification
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `model/README.rst`: the protocol models and their counterexamples
- `runs/`: the table of runs and a record of each run that decided something
