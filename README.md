# Carnallite-DMM

Carnallite-DMM is the design-memory model engine of an emulation chip. One engine sits beside each
processor cluster, holds up to 16 emulated memories in eight 256x64 SRAM banks, and makes them act
as if every write of an emulated cycle lands at the cycle's boundary: writes collect in a filling
epoch, a boundary strobe swaps it to a draining epoch, and a commit sequencer copies it into the
banks while reads of the next cycle see the old contents. It is one flat ASAP7 block, `dmm`, at
850 MHz, with 14 SRAM macros (8 banks, 6 two-port write buffers), taken from SystemVerilog through
OpenROAD-flow-scripts.

![Routed block](runs/dmm_final.png)

The block is not signed off. The first full pass reached a routed database, a GDS and a whole
sign-off run (run r03); every check that failed stands in `signoff/pending` with its figure and
cause. The RTL changes that this pass called for (the drain picker's refill and the tag entries'
clock gate enables) are in, and RTL freeze is declared at commit 33407f4 (specification, section
RTL freeze), with the outline of its scan netlist: core 375.84 x 73.44 um (27,602 um2), die
380.16 x 77.76 um (29,561 um2). The second pass on the frozen RTL (run r04) placed the block at
-31.5 ps of setup, within the rule of -59 ps, but its global route did not converge to zero
overflow, so the flow as committed does not yet reach a GDS of the frozen RTL and `make signoff`
stops at global routing. The record of r04 gives the trials and the diagnosis: the flow's wire
estimate is about a third lighter than the routed extraction, and placements that spread the
cells more miss the placement rule by about 120 ps without routing either.

The design is flat, so the flat-timing check across a hierarchy does not apply.

## Targets and results

Figures name the run and the commit of the flow that made them. Sign-off figures come from the
whole sign-off run on the GDS of r03, whose RTL was that before the freeze.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1176 ps, WNS >= 0 | -248.2 ps, 469 of 10,367 endpoints, -28.09 ns in all (sign-off); open | r03 (6e4aded) |
| Placed setup before routing | WNS no worse than -59 ps | -31.5 ps, TNS -0.76 ns (frozen RTL) | r04 (fb00677) |
| Hold, every mode and corner | no violation | +3.0 ps worst (sign-off) | r03 (6e4aded) |
| Read latency | 6 clocks or fewer | 5 clocks | bench, r03 (6e4aded) |
| Sustained rate | 2 reads and 1 write per clock | 2.0 and 1.0 | bench `workload`, r03 (6e4aded) |
| Drain of a full epoch | within 256 clocks | 178 clocks (workload), 256 at the rule's bound | bench `workload`, `drain_bound`, r03 (6e4aded) |
| Standard cells | about 48,000 (estimate) | 48,048 synthesized (frozen RTL); 56,028 in the final netlist of r03 (taps and fillers aside) | r04 (fb00677), r03 (6e4aded) |
| Starting utilization | 50% | 49.8% (scan netlist of the frozen RTL over the core); 53.6% final in r03 | r04 (fb00677), r03 (6e4aded) |
| Core outline | 5:1 strip | 375.84 x 73.44 um (27,602 um2), die 380.16 x 77.76 um (29,561 um2), fixed at RTL freeze | r04 (fb00677) |
| SLVT share | at most 25% of cells | 2.4% | r03 (6e4aded) |
| Clock skew over every register | at most 80 ps | 133.0 ps at SS, 93.3 ps at FF (101.1 ps over the flops alone at SS); open | r03 (6e4aded) |
| Clock slew at register pins | at most 60 ps | 67.4 ps at TT at 9 pins; open | r03 (6e4aded) |
| Static IR drop | 3% per rail | 7.46% VDD, 6.03% VSS at a buffer macro; open | r03 (6e4aded) |
| Power at the workload | | 97.4 mW (sign-off estimate) | r03 (6e4aded) |
| Global route overflow | none | 0 on the RTL before the freeze; on the frozen RTL not converged (15 tracks over in r04's first start); open | r03 (6e4aded), r04 (fb00677) |
| Detailed route | no marker | 6,343 markers after two passes; open | r03 (6e4aded) |
| DRC, LVS | clean | 11 rules broken in 61 of 304 windows, 404 shorts; open | r03 (6e4aded) |
| Scan shift | every chain | 8 chains of 563 to 564 flops shift and match the chain list | r03 (6e4aded) |
| Four-state reset | no unknown control output | none on the RTL and on the final netlist | r03 (6e4aded) |
| Mutants, coverage | 85% / 70%, 90% lines and branches | 100% of mutants and 100% of control mutants caught, 100% of lines and branches (frozen RTL); one survivor in another draw, listed in the verification document | CI on 33407f4 |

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
| `make own-checks-selftest` | Each own check run on a planted bad input, which it must fail |
| `make views` | Hand-off views of the final database under `build/views/dmm` |
| `make signoff` | The flow to GDS, the views, the whole sign-off run and the own checks, ending in a count of passed and failed steps |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets, power grid and scan
- `doc/interface.rst`: ports, timing, ordering and reset, complete enough to verify from
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/verification.rst`: the bench runs and the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
