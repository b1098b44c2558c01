# Carnallite-DMM

Carnallite-DMM is the design-memory model engine of an emulation chip. One engine sits beside each
processor cluster, holds up to 16 emulated memories in eight 256x64 SRAM banks, and makes them act
as if every write of an emulated cycle lands at the cycle's boundary: writes collect in a filling
epoch, a boundary strobe swaps it to a draining epoch, and a commit sequencer copies it into the
banks while reads of the next cycle see the old contents. It is one flat ASAP7 block, `dmm`, at
850 MHz, with 14 SRAM macros (8 banks, 6 two-port write buffers), taken from SystemVerilog through
OpenROAD-flow-scripts.

![Placed block](runs/dmm_place.png)

The block is not signed off. The RTL, its bench and the flow through the clock tree and global
route are in place; detailed routing, the GDS and the first whole sign-off run are still to come.
The status is below, and every open item is in `signoff/pending` and the run records.

The design is flat, so the flat-timing check across a hierarchy does not apply.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1176 ps, WNS >= 0 | -17.9 ps after placement (ideal clock), 0.0 ps after the clock tree, -58.9 ps after global route; not yet routed | r01, r02 |
| Placed setup before routing | WNS no worse than -59 ps | -17.9 ps | r01 |
| Read latency | 6 clocks or fewer | 5 clocks | bench, all runs |
| Sustained rate | 2 reads and 1 write per clock | 2.0 and 1.0 | bench `workload` |
| Drain of a full epoch | within 256 clocks | 178 clocks (workload), 256 at the rule's bound | bench `workload`, `drain_bound` |
| Standard cells | about 48,000 (estimate) | 50,767 placed | r01 |
| Starting utilization | 50% | 49.8% (scan netlist over the core) | r01 |
| Core outline | 5:1 strip | 373.68 x 73.44 um (27,443 um2), die 378.00 x 77.76 um | r01 |
| SLVT share | at most 25% of cells | 0% after placement | r01 |
| Clock skew | at most 80 ps | 74.8 ps over the flops, 118.5 ps with the macro clock pins (SS, clock-tree database); open | r02 |
| Static IR drop | 3% per rail | not measured yet (no routed database) | |
| Hold at FF | no violation | +9.8 ps after the clock tree | r02 |
| Global route overflow | none | 0 | r02 |
| Mutants, coverage | 85% / 70%, 90% lines and branches | 30/30, 20/20, 100% lines and branches | CI |

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command, which judges every
check below), OpenROAD-flow-scripts at `$FLOW_HOME` with `openroad` and `yosys`, Verilator, Icarus
Verilog, Python 3 and, for `make model` only, rumur (Debian package `rumur`).

The test command, which CI runs on every landing, is:

    bash .ci/run

It checks the lock, regenerates the test cases and compares them, runs the bench, coverage and
mutants, runs the flow through global placement, runs `signoff run --early` on that database, and
holds the placed design to the floorplan and scan rules.

Other targets:

| Command | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the two Murphi models (outside CI) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place cts route finish` | The flow, stage by stage, under `build/flow` |
| `make own-checks` | The project's own checks on the final database |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets, power grid and scan
- `doc/interface.rst`: ports, timing, ordering and reset, complete enough to verify from
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/verification.rst`: the bench runs and the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
