# Carnallite-DMM

Carnallite-DMM is the design-memory model engine of an emulation chip. One engine sits beside each
processor cluster, holds up to 16 emulated memories in eight 256x64 SRAM banks, and makes them act
as if every write of an emulated cycle lands at the cycle's boundary: writes collect in a filling
epoch, a boundary strobe swaps it to a draining epoch, and a commit sequencer copies it into the
banks while reads of the next cycle see the old contents. It is one flat ASAP7 block, `dmm`, at
850 MHz, with 14 SRAM macros (8 banks, 6 two-port write buffers), taken from SystemVerilog through
OpenROAD-flow-scripts.

![Routed block](runs/dmm_final.png)

The block is not signed off. The RTL is frozen at commit c8ed5d9 (see the specification, RTL
freeze). The first full pass has reached a routed database and a GDS (run r03), with detailed
routing bounded to two passes, so the layout still has routing markers. Every check of the first
whole sign-off run that failed stands in `signoff/pending` with its figure and cause, and the run
records give the diagnosis.

The design is flat, so the flat-timing check across a hierarchy does not apply.

## Targets and results

Figures name the run and the commit of the flow that made them. Sign-off figures come from the
whole sign-off run on the GDS of r03.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
@@TABLE@@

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
