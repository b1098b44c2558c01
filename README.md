# Carnallite-DMM

Carnallite-DMM is the design-memory model engine of an emulation chip. One engine sits beside each
processor cluster, holds up to 16 emulated memories in eight 256x64 SRAM banks, and makes them act
as if every write of an emulated cycle lands at the cycle's boundary: writes collect in a filling
epoch, a boundary strobe swaps it to a draining epoch, and a commit sequencer copies it into the
banks while reads of the next cycle see the old contents. It is one flat ASAP7 block, `dmm`, at
850 MHz, with 14 SRAM macros (8 banks, 6 two-port write buffers), taken from SystemVerilog through
OpenROAD-flow-scripts.

![Routed block](runs/dmm_final.png)

The block is signed off: `make signoff` ends in SIGNOFF PASS for `dmm` with every own check
passing (run r07, `runs/r07-ten-route-passes.rst`). RTL freeze is declared at commit 33407f4
(specification, section RTL freeze), with the outline of its scan netlist: core 375.84 x 73.44 um
(27,602 um2), die 380.16 x 77.76 um (29,561 um2). The frozen RTL goes through the project's own
clock tree (run r06) and detailed routing with up to ten passes (run r07) to the GDS. Setup and
hold are met at every corner and mode with 1.9 ps to spare, and the skew over every register is
76.6 ps at SS against 80. The I/O ECO revision is a draft that has not been routed (run e01).

The design is flat, so the flat-timing check across a hierarchy does not apply.

## Targets and results

Figures name the run and the commit of the flow that made them. Sign-off figures come from the
whole sign-off run on the GDS of r07, of the frozen RTL.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1176 ps, WNS >= 0 | +1.9 ps (sign-off), met in both modes at every corner | r07 (5f4c96c) |
| Placed setup before routing | WNS no worse than -59 ps | -75.0 ps, TNS -12.0 ns, with the wire estimate calibrated to r05's extraction; +0.1 ps after the clock tree's repair | r06 (30d105a) |
| Hold, every mode and corner | no violation | +1.9 ps at FF, +7.0 ps at SS (sign-off) | r07 (5f4c96c) |
| Read latency | 6 clocks or fewer | 5 clocks | bench, r07 (5f4c96c) |
| Sustained rate | 2 reads and 1 write per clock | 2.0 and 1.0 | bench `workload`, r07 (5f4c96c) |
| Drain of a full epoch | within 256 clocks | 178 clocks (workload), 256 at the rule's bound | bench `workload`, `drain_bound`, r07 (5f4c96c) |
| Standard cells | about 48,000 (estimate) | 48,034 synthesized; 53,858 in the final netlist (taps, fillers and ties aside) | r07 (5f4c96c) |
| Starting utilization | 50% | 49.8% (scan netlist of the frozen RTL over the core); 53% final | r07 (5f4c96c) |
| Core outline | 5:1 strip | 375.84 x 73.44 um (27,602 um2), die 380.16 x 77.76 um (29,561 um2), fixed at RTL freeze | r04 (fb00677) |
| SLVT share | at most 25% of cells | 0.3% | r07 (5f4c96c) |
| Clock skew over every register | at most 80 ps | 76.6 ps at SS, 53.3 ps at FF (mode func) | r07 (5f4c96c) |
| Clock slew at register pins | at most 60 ps at TT | 41.7 ps (sign-off) | r07 (5f4c96c) |
| Static IR drop | 3% per rail | 2.12% (sign-off) | r07 (5f4c96c) |
| Power at the workload | | 98.1 mW (sign-off estimate) | r07 (5f4c96c) |
| Global route overflow | none | 0 | r07 (5f4c96c) |
| Detailed route | no marker | none after eight passes in 35.9 min on 12 threads | r07 (5f4c96c) |
| DRC, LVS | clean | both pass (sign-off) | r07 (5f4c96c) |
| Scan shift | every chain | 8 chains of 565 to 566 flops shift and match the chain list | r07 (5f4c96c) |
| Four-state reset | no unknown control output | none on the RTL and on the final netlist | r07 (5f4c96c) |
| Mutants, coverage | 85% / 70%, 90% lines and branches | 100% of mutants and 100% of control mutants caught, 100% of lines and branches (frozen RTL); one survivor in another draw, listed in the verification document | r07 (5f4c96c), CI on 01f8cf0 |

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
| `make synth floorplan place cts global-route route finish` | The flow, stage by stage, under `build/flow` |
| `make own-checks` | The project's own checks on the final database |
| `make own-checks-selftest` | Each own check run on a planted bad input, which it must fail |
| `make views` | Hand-off views of the final database under `build/views/dmm` |
| `make route-repair` | The repair of the routed database's shorts tried in run r06b, which is not part of the flow |
| `make eco`, `make eco-count`, `make signoff-dmm-eco` | The I/O ECO revision from the base's final database, its instance count against 2% and its sign-off (a draft, tried only to global routing in run e01) |
| `make signoff` | The flow to GDS, the views, the whole sign-off run and the own checks, ending in a count of passed and failed steps |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets, power grid and scan
- `doc/interface.rst`: ports, timing, ordering and reset, complete enough to verify from
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/verification.rst`: the bench runs and the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
