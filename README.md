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

Both levels of the base revision pass sign-off (`SIGNOFF PASS` for
`lfu_port` and for `lfu_top`), and the project's own checks on the final
layouts pass: flat timing across the hierarchy, the scan shift through all
19 chains, the four-state run on the netlists and the floorplan targets.
The RTL is frozen at `43ff817`. The interface ECO revision, which moves the
scheduler bus to the east edge, is not built yet, so the delivery as a whole
is not signed off.

## Targets and results

Figures come from the whole sign-off runs recorded in `runs/` (partition:
`lfu_port_signoff_routed`, rerun on the frozen RTL of `43ff817`; top:
`lfu_top_signoff_ir_free_rows`, layout of `5fa0f1b`), from the top's flat
timing run of the same layout, and from the testbench's workload run. Timing through the SRAMs rests on their typical-only views
with a 10% derate, so it is an estimate, as are power and IR drop.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.176 ns | >= 0 | +50 ps | +123 ps; flat across levels +68 ps |
| Hold at FF | >= 0 | +6.5 ps | +12.5 ps; flat +8.8 ps |
| Skew of partition registers to the top's mean | <= 30 ps | | 24.0 ps (`u_port2`, flat timing) |
| Enqueue and dequeue rate | 1 per cycle each | 1.000, 1.000 | |
| Request to response | <= 7 cycles | 3 | |
| Link down to last dequeue | <= 6 cycles | 4 | |
| Purge of a full pool | < 600 cycles | 514 | |
| Utilization | 56% | 56.75% | |
| Outline | 2:1 | 59.13 x 127.98 um | 324 x 162 um |
| Channels between partitions | <= 8 um | | 4.04 um |
| Routing layers | M6 / M7 | M6 | M7 |
| SLVT share | <= 25% | 0.26% | 0% |
| Static IR drop | 0.5% / 1.5% | 0.42% | 1.24% |
| Router and DRC violations | 0 | 0, 0 | 0, 0 |
| Placed cells | 24,000 / 14,000 + 6,000 | 18,307 | 26,661 |
| Mutants caught | 85% all, 70% control | 100%, 95% | 93.3%, 90% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% |

## Closed and open

Closed: the specification and interface specification, the two protocol
models, the RTL (frozen), the reference model and testbench, constraints of
both modes, scan chains with their shift simulation, both clock trees,
routing and GDS of both levels, the partition's views, flat timing across
the hierarchy, and the whole sign-off of both levels. No item is pending.

Open:

- the interface ECO revision (`lfu_top_eco`), which is not started;
- the hand-off views of the top (LEF, Liberty) in `make`, of which only the
  partition's are written;
- `u_port2`'s registers are clocked 24 ps before the top's register mean,
  inside the 30 ps bound but with little room, and the ECO can't touch the
  tree;
- the east column is wider than its logic needs; a shorter, wider partition
  would give a die about 8% smaller (see the specification's RTL freeze
  section).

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
