# Carnallite-DMM

Carnallite-DMM is the design-memory model engine of an emulation chip. One engine sits beside each
processor cluster, holds up to 16 emulated memories in eight 256x64 SRAM banks, and makes them act
as if every write of an emulated cycle lands at the cycle's boundary: writes collect in a filling
epoch, a boundary strobe swaps it to a draining epoch, and a commit sequencer copies it into the
banks while reads of the next cycle see the old contents. It is one flat ASAP7 block, `dmm`, at
850 MHz, with 14 SRAM macros (8 banks, 6 two-port write buffers), taken from SystemVerilog through
OpenROAD-flow-scripts.

Two revisions ship in release 1.1. The base revision `dmm` has the read responses on the west
third of the south edge. The ECO revision `dmm_eco` moves them to the east third and meets tighter
port budgets; it is made by a script from the base's final database, with the same RTL, clock
tree, macros, outline and other pins. Release 1.2, not yet made, gives the base spare cells and
adds a metal-only revision `dmm_meco` between them, which holds `stat_overrun` until a
configuration packet (section Release 1.2 in progress).

| Base revision `dmm` (run r07) | ECO revision `dmm_eco` (run e08) |
|---|---|
| ![Base revision](runs/dmm_final.png) | ![ECO revision](runs/dmm_eco_final.png) |

Both revisions are signed off in release 1.1 (commit 1ffab6a): one clean `make signoff` from an
empty build folder built both and ended in SIGNOFF PASS for `dmm` and for `dmm_eco`, with every
own check passing (`runs/release-1.1.rst`). RTL freeze is declared at commit 33407f4
(specification, section RTL freeze), with the outline of its scan netlist: core 375.84 x 73.44 um
(27,602 um2), die 380.16 x 77.76 um (29,561 um2).

Run e07, the ECO of release 1.0, had left `dmm_eco` open on one scan input, 10.0 ps short of
hold at SS. `make eco` now has a hold
stage after detailed routing, which times hold on the extraction in both modes at both corners,
puts delay cells at the 50 endpoints below the flow's 10 ps margin and routes every signal net
again in its guides. Run e08 is that stage on e07's routed database
(`runs/e08-post-route-hold.rst`), and the release run built the same database from scratch. Hold is now +8.2 ps at FF and +26.1 ps at SS,
setup +0.4 ps at SS, the responses meet their 650 ps budget with 168.3 ps to spare, the ECO
changes 675 instances (1.25% of the base's 53,872, against 2%), and it is equivalent to the
frozen RTL.

The design is flat, so the flat-timing check across a hierarchy does not apply.

## Targets and results

Figures name the run and the commit of the flow or script that made them. The release run of
1.1 at 1ffab6a rebuilt both revisions from an empty build folder, and its final netlists are byte
for byte those of runs r07 (`dmm`, flow of 5f4c96c) and e08 (`dmm_eco`, script of 201785e), so
each figure below is that of the release run and of the named run alike. Sign-off figures come
from the release run's sign-off of each GDS.

| Target | Specification | `dmm` (release 1.1 at 1ffab6a, = r07) | `dmm_eco` (release 1.1 at 1ffab6a, = e08) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Core clock, setup at SS 0.63 V 100 C | 1176 ps, WNS >= 0 | +1.9 ps (sign-off) | +0.4 ps (sign-off) |
| Hold, every mode and corner | no violation | +1.9 ps at FF, +7.0 ps at SS (sign-off) | +8.2 ps at FF, +16.8 at TT, +26.1 at SS, both modes (sign-off); `scan_in[2]` +18.4 at FF, +39.1 at SS (-6.1 and -10.0 in e07) |
| Step bus input budget | 530 ps (`dmm`), 590 ps (`dmm_eco`) outside | met (sign-off) | met, +147.9 ps at SS (final report) |
| Read-response output budget | 470 ps (`dmm`), 650 ps (`dmm_eco`) outside | met (sign-off) | met, +168.3 ps at SS (final report) |
| Response pins | west third (`dmm`), east third (`dmm_eco`) of the south edge | x = 73.212 to 122.748 um | x = 254.844 to 304.380 um, order kept (`make eco-count`) |
| ECO instances added, removed, resized or moved | at most 2% of the base's 53,872 (1,077) | | 675 (1.25%): 387 added (51 of them delay cells of the hold stage), 279 resized, 270 moved, no macro (`make eco-count`) |
| Equivalence to the frozen RTL | equivalent | pass (sign-off) | pass (sign-off, with the base's synthesis) |
| Frozen clock tree, macros, outline, other pins | unchanged | | pass (sign-off frozen; `make eco-count`) |
| Read latency | 6 clocks or fewer | 5 clocks | 5 clocks (equivalent netlist) |
| Sustained rate | 2 reads and 1 write per clock | 2.0 and 1.0 (bench `workload`) | same RTL |
| Drain of a full epoch | within 256 clocks | 178 clocks (workload), 256 at the rule's bound | same RTL |
| Standard cells | about 48,000 (estimate) | 48,034 synthesized; 53,858 in the final netlist | 54,245 in the final netlist |
| Starting utilization | 50% | 49.8% (scan netlist of the frozen RTL over the core); 53% final | 53.3% final (`make eco-utilization`) |
| Core outline | 5:1 strip | 375.84 x 73.44 um, die 380.16 x 77.76 um (r04, fb00677) | unchanged |
| SLVT share | at most 25% of cells | 0.3% | 0.4% (`make eco-vt-share`) |
| Clock skew over every register | at most 80 ps | 76.6 ps at SS, 53.3 ps at FF, both modes | 71.7 ps at SS, 49.8 ps at FF, both modes (`make eco-skew`) |
| Clock slew at register pins | at most 60 ps at TT | 41.7 ps (sign-off) | 41.9 ps (sign-off) |
| Static IR drop | 3% per rail | 2.12% (sign-off) | 2.12% (sign-off) |
| Power at the workload | | 98.1 mW (sign-off estimate) | 99.0 mW (sign-off estimate) |
| Global route overflow | none | 0 | 0 |
| Detailed route | no marker | none after eight passes | none after eight passes of the hold stage's route |
| DRC, LVS | clean | both pass (sign-off) | both pass (sign-off) |
| Placed setup before routing | WNS no worse than -59 ps | -75.0 ps (r06, 30d105a); +0.1 ps after the clock tree's repair | |
| Scan shift | every chain | 8 chains of 565 to 566 flops shift and match the chain list | the same 8 chains, traced through 382 buffers, shift (`make eco-scan-shift`) |
| Four-state reset | no unknown control output | none on the RTL and on the final netlist | none on the final netlist (`make eco-xstate-gates`) |
| Mutants, coverage | 85% / 70%, 90% lines and branches | 100% of mutants and of control mutants caught, 100% of lines and branches | same RTL and bench |

Both revisions pass in one clean `make signoff`, the release run of 1.1. The ECO's setup
margin is thin (+0.4 ps at SS, after +2.6 ps in e07), because the hold stage routes every signal
net again. The detailed router left 14 to 30 markers between new and old wires whenever only the
changed nets were routed on the routed database, so the stage does not route incrementally as
planned (`runs/e08-post-route-hold.rst`). The scan shift, four-state reset, utilization and SLVT
checks run on both revisions in `make signoff`. The base's margins stay thin in 1.1, as in 1.0:
setup +1.9 ps at SS, hold +1.9 ps at FF, skew 76.6 of 80 ps at SS, and the clock nets on the
default routing rule. They are open items of the next revision of the base.

## Release 1.0

Release 1.0 is commit 6415610, with both revisions. `make signoff` at that commit, on a clone
whose base had been built from a clean checkout, built the ECO revision on it and ran every step
in 96 minutes: 14 passed and 1 failed. `dmm` ended in SIGNOFF PASS. `dmm_eco` failed on its hold
miss, which commit a01f02b listed in `signoff/pending` until run e08 closed it, and on its
missing recorded figures (`runs/release-1.0.rst`). CI passed on 6415610 (7 of 7 steps) and on 3ad056b,
which adds the early sign-off of `dmm_eco` (8 of 8).

## Release 1.1

Release 1.1 is commit 1ffab6a, with both revisions. `make signoff SIGNOFF_FLAGS=--record` on a
clean clone at that commit, with `build/` a link to an empty folder, built the base to GDS, the
ECO with its hold stage on it and the views of both, and ran `signoff run` on each level and every
own check in 266 minutes, against 5 hours allowed: 19 passed, 0 failed, SIGNOFF PASS for `dmm`
(27 passed) and for `dmm_eco` (28 passed). The `dmm` and `dmm_eco` rows of `runs/signoff.csv` are those that run recorded, and
`signoff/pending` is empty. The stage times are in `runs/release-1.1.rst`: synthesis 4.6 min,
floorplan 2.8, placement 12.0, clock tree 10.6, global route 11.4, detailed route 53.3, finish
10.2, ECO 134.3 (I/O ECO script 66.2, hold stage 58.5, finish 9.6), and views, sign-off and own
checks 27.3. Trial runs shared the machine during most of it, so the routing stages ran slower
than on a quiet machine. Four earlier release runs, at e569896, fb72f0d, 99f8ba0 and 201785e,
were stopped before they ended.

Against 1.0, release 1.1 changes `dmm_eco` only: its hold stage adds 51 delay cells and routes
every signal net again, which closes the hold miss of 1.0. The base's RTL, flow, database and
views are those of 1.0. The integration notes list what changes for the chip.

## Release 1.2 in progress

Release 1.2 is not made yet. It adds a third revision and rebuilds the base:

| Level | Built from | What it is |
|---|---|---|
| `dmm` | the frozen RTL (33407f4), by the flow | the base, now with 561 spare cells in 33 groups, the clock trunk and spine on a double-spacing rule, a post-route clock balance and a post-route hold stage |
| `dmm_meco` | `dmm`'s final database, by the metal-only script `make meco` | the base with `stat_overrun` held until a configuration packet (interface document, Status outputs), made of spare cells and metal only |
| `dmm_eco` | `dmm_meco`'s final database, by `make eco` | responses on the east third, with the held flag |

`dmm` is still checked against the frozen RTL and its bench. `dmm_meco` and `dmm_eco` are checked
against a copy of the sources that `make meco-source` patches (`eco/overrun`), with its own bench,
coverage and mutants; the frozen RTL is not edited. That `dmm_eco` is equivalent to the patched RTL,
not to the frozen one, is a departure from the requirements' I/O ECO, which release 1.2 states in
the integration notes.

What stands at the head of the repository, and what it was run on:

- Spare cells (specification, section Spare cells): placed after global placement by
  `flow/spares.tcl`, inputs tied low, outputs open, logic spares and ties dont_touch, the 66
  spare flops in the scan chains on the core clock. They are counted apart from the function's
  cells: 561 spare cells and 33 ties (run r08).
- The clock rule and balance (specification, Clocking; runs r08 and r09): skew 65.9 ps routed and
  29.9 ps after 37 swaps at SS, 49.8 and 37.1 ps at FF.
- The base's hold stage after detailed routing (specification, Hold after detailed routing), at a
  margin of its own, 2 ps in plans that time hold as sign-off does. Its delay cells' nets are
  routed with every other net held, as the metal-only change's are, and release 1.1's route of
  every signal net is the fallback. At the flow's 10 ps margin run r09 needed 46 delay cells,
  whose held route did not converge; at 2 ps it needed one, routed in two sessions.
- The metal-only change (specification, Held overrun flag in revision dmm_meco), run on r08's
  routed database (run m01): OA21x2 `spare_3_oa21_0` and BUFx2 repeaters `spare_24_buf_0` and
  `spare_23_buf_0`, 3 of the 561 spares, with the NOR2 that drives the flag's D; nine touched
  nets routed on M1 to M4 and VIA12 to VIA34 only, so the masks that change are M1 to M4 and V1 to
  V3 and the base layers, M5 to M9 and V4 to V8 stay; equivalent to the patched RTL's synthesis,
  and the sign-off frozen check with those layers passed on the trial.
- `dmm_eco` is built on `dmm_meco` (`ECO_BASE`), its 2% is counted against `dmm_meco`'s instances,
  and `make eco-count` also checks that every spare keeps its place and master and that the
  unused ones stay tied with open outputs. The I/O ECO is meant to leave them so because every
  logic spare and tie is dont_touch, which repair and buffering respect, and because its
  legalization locks every cell but the new ones. The check failed as it should on the bad input
  of `make eco-count-selftest`, which now also takes one unused spare into use (its scripts run by
  hand on r08's database), and has not yet run on an I/O ECO of `dmm_meco`.

The new base, built from an empty build folder as run r09 (not the release run), signs off:

| Figure | Specification | `dmm`, release 1.1 (r07) | `dmm`, run r09 (flow of 5d33eb3) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (29 passed) |
| Setup at SS | WNS >= 0 | +1.9 ps | +11.5 ps |
| Hold at FF, SS | no violation | +1.9, +7.0 ps | +4.5, +17.2 ps |
| Clock skew over every register, SS / FF (`make skew`) | at most 80 ps | 76.6 / 53.3 ps | 29.9 / 37.1 ps |
| Clock slew at register pins, TT | at most 60 ps | 41.7 ps | 40.0 ps |
| Static IR drop | 3% per rail | 2.12% | 2.12% |
| Power at the workload | | 98.1 mW | 98.4 mW (estimate) |
| Cells in the final netlist | about 48,000 | 53,858 | 54,544: 53,950 of the function, 561 spares, 33 ties |
| Utilization (`make utilization`) | 50% at the start | 53.0% final | 53.2% final |
| SLVT share (`make vt-share`) | at most 25% | 0.3% | 0.5% |
| Scan shift (`make scan-shift`) | every chain | 8 chains | 8 chains of 573 to 574 flops |
| Four-state reset | no unknown control output | none | none, RTL and gates |
| Equivalence to the frozen RTL | equivalent | pass | pass (sign-off) |

Every own check passed on r09 as well, and its layout is `runs/dmm_final_r09.png`.

`dmm_meco` was then made on r09's final database by `make meco` (run m02, script of 0a1e65c): the
`oa21` mapping, with OA21x2 `spare_3_oa21_0` and BUFx2 repeaters `spare_24_buf_0` and
`spare_23_buf_0`, 3 of the 561 spares, and the NOR2 `_86017_` that already drove the flag's D.
Nine nets were routed again, all on M1 to M4, in two attempts, so the masks that change are M1 to
M4 and the via masks V1 to V3 (VIA12, VIA23, VIA34); the base layers and M5 to M9 with V4 to V8
are those of r09, which sign-off's frozen check with those layers confirms. Its change:

![dmm_meco change](runs/dmm_meco_change_m02.png)

`signoff run signoff/dmm_meco.toml` on m02's database passed 29 checks and failed one: the record
check, because `runs/signoff.csv` had no row for the new level yet. Against the patched RTL's
synthesis it is equivalent, the patched copy's bench passes on it (15 of 15 runs), and [frozen]
reads 0 cells added, removed, resized or moved and 9 nets routed again, with the base layers,
clock tree, pins, pin order, outline and M5 to M9 unchanged.

| Figure | Specification | `dmm_meco`, run m02 |
|---|---|---|
| Setup at SS | WNS >= 0 | +11.5 ps (sign-off) |
| Hold at FF, SS | no violation | +4.7, +17.3 ps (sign-off) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass (sign-off electrical) |
| Clock skew over every register, SS / FF (`make meco-skew`) | at most 80 ps | 29.9 / 37.1 ps |
| Static IR drop, power | 3% per rail | 2.12%, 98.4 mW |
| DRC, LVS | clean | both pass (sign-off) |
| Scan shift, four-state reset, utilization, SLVT | as for `dmm` | 8 chains shift, no unknown control output, 53.2%, 0.5% |

A second run of it with `--record` wrote the level's 16 figures to `runs/signoff.csv` and ended
in SIGNOFF PASS dmm_meco (29 passed; N/A antenna, rebuilt, levels, faults, and record, which
that run writes and does not compare).

Not done yet: the I/O ECO on `dmm_meco` (run e09 went through its global route on the trial and
was stopped), and the release run. From the stage times of r09, m02 and e08 the release run of
three levels should take about 4.6 to 4.9 hours on a quiet machine, against the 5 hours allowed. Release 1.1 stays buildable at 1ffab6a, and the figures above
the release sections are those of that commit.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command, which judges every
check below), OpenROAD-flow-scripts at `$FLOW_HOME` with `openroad` and `yosys`, Verilator, Icarus
Verilog, Python 3 and, for `make model` only, rumur (Debian package `rumur`).

The test command, which CI runs on every landing, is:

    bash .ci/run

It checks the lock, regenerates the test cases and compares them, runs the bench, coverage and
mutants, makes the patched copy of the sources and runs its bench, runs the flow through global
placement, runs `signoff run --early` of `dmm`, `dmm_meco` and `dmm_eco` on that database, and
holds the placed design to the floorplan and scan rules. It needs the Debian package `patch`,
which it installs where missing.

Other targets:

| Command | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the two Murphi models (outside CI) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place cts global-route route finish` | The flow, stage by stage, under `build/flow` |
| `make own-checks` | The project's own checks on the final database |
| `make own-checks-selftest` | Each own check run on a planted bad input, which it must fail |
| `make views` | Hand-off views of the base's final database under `build/views/dmm` |
| `make route-repair` | The repair of the routed database's shorts tried in run r06b, which is not part of the flow |
| `make eco` | The I/O ECO revision `dmm_eco` from `dmm_meco`'s final database, under `build/eco`: pins, drivers and routing, the hold stage after detailed routing, and its instance and spare count |
| `make views-eco`, `make signoff-dmm-eco`, `make eco-skew` | The ECO revision's hand-off views under `build/views/dmm_eco`, its sign-off run and its skew check |
| `make eco-scan-shift eco-xstate-gates eco-utilization eco-vt-share` | The scan shift, four-state reset, floorplan and utilization, and SLVT checks on the ECO revision |
| `make meco-source`, `make meco-bench`, `make meco-function` | The patched copy of the frozen sources for `dmm_meco` under `build/meco/source`, its bench, and its bench, coverage and mutants through `signoff run` |
| `make meco-synth` | Synthesis of the patched copy, which equivalence compares `dmm_meco` and `dmm_eco` with |
| `make meco` | The metal-only revision `dmm_meco` from the base's final database, under `build/meco`, with its layout pictures |
| `make views-meco`, `make signoff-dmm-meco`, `make meco-scan-shift meco-xstate-gates meco-skew meco-utilization meco-vt-share` | Its hand-off views under `build/views/dmm_meco`, its sign-off run and its own checks |
| `make signoff` | Every revision from a clean checkout: the base to GDS, `dmm_meco` on it, the I/O ECO on that, the views of each, `signoff run` on `dmm`, `dmm_meco` and `dmm_eco` and the own checks, ending in a count of passed and failed steps |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets, power grid and scan
- `doc/interface.rst`: ports, timing, ordering and reset, complete enough to verify from
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/verification.rst`: the bench runs and the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
