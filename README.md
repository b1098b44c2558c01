# Carnallite-DMM

Carnallite-DMM is the design-memory model engine of an emulation chip. One engine sits beside each
processor cluster and holds up to 16 emulated memories in eight 256x64 SRAM banks. It makes every
write of an emulated cycle land at the cycle's boundary: writes collect in a filling epoch, a
boundary strobe swaps it to a draining epoch, and a commit sequencer copies that epoch into the
banks while reads of the next cycle still see the old contents. The block is flat, built in ASAP7
from SystemVerilog through OpenROAD-flow-scripts, with 14 SRAM macros (8 banks and 6 two-port
write buffers) in a 5:1 strip of 380.16 x 77.76 um.

![dmm by RTL unit](runs/dmm_units_r09.png)

The picture (`make unit-picture`) shows `dmm` of release 1.3 (= run r09): the macro row along
the north edge with the step bus entering the centre gap, the two tag arrays spread along the
strip under it, and the responses on the west third of the south edge.

The tree builds four levels. `dmm`, `dmm_meco` and `dmm_950` are those of release 1.3 (commit
eb6f7b3), each signed off by one `make signoff` from an empty build folder. `dmm_eco` is run
e12's ([record](runs/e12-io-eco-on-dmm.rst)), signed off on a development build and not yet in a
release. Release 1.3's `dmm_eco` was built on `dmm_meco`'s final database and, like it, holds
`stat_overrun` until a configuration packet.

| Level | Built from | What it is |
|---|---|---|
| `dmm` | the frozen RTL (33407f4) | the base at 850 MHz, with 561 spare cells and the responses on the west third |
| `dmm_meco` | `dmm`'s final database (`make meco`) | `stat_overrun` held until a configuration packet, from 3 spare cells and metal only (M1 to M4, V1 to V3) |
| `dmm_eco` | `dmm`'s final database (`make eco`) | the I/O ECO: responses on the east third, with tighter port budgets |
| `dmm_950` | the frozen RTL, at 1052 ps (`make finish-950`) | the grade for 950 MHz clusters, a drop-in with `dmm`'s outline, pins and pin order |

`dmm_meco` is checked against a patched copy of the frozen RTL (`make meco-source`), which
differs only in `stat_overrun`: of the four, it alone holds the flag. `dmm`, `dmm_eco` and
`dmm_950` are equivalent to the frozen RTL, whose `stat_overrun` is a one-clock pulse.

The I/O ECO of the requirements may not change `stat_overrun`, so `make eco` builds it on `dmm`'s
final database; commit 6837105 is the last at which it starts on `dmm_meco`'s.

## Targets and results

Figures are from the release run of 1.3 ([record](runs/release-1.3.rst)) for `dmm`, `dmm_meco`
and `dmm_950`, from run e12 for `dmm_eco` and from run l03 for `dmm_lp`: skew, SLVT share, spare
cells, instance count, scan shift and four-state reset from the own checks, the rest from
`signoff run`. Each released column names the run whose netlist and DEF the release reproduced
byte for byte.

| Target | Specification | `dmm` (r09) | `dmm_meco` (m02) | `dmm_eco` (e12, not released) | `dmm_950` (f03) | `dmm_lp` (l03, not released) |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks | PASS, 29 checks | PASS, 28 checks | PASS, 29 checks |
| Setup at SS 0.63 V 100 C | WNS >= 0 at 1176 ps (`dmm_950`: 1052 ps) | +11.5 ps | +11.5 ps | +2.1 ps | +1.9 ps | +18.0 ps |
| Hold at FF, TT, SS | no violation | +4.5, +11.0, +17.2 ps | +4.7, +10.7, +17.3 ps | +0.4, +7.6, +17.6 ps | +2.2, +10.5, +10.9 ps | +1.1, +13.8, +17.9 ps |
| Port budgets outside | step 530, responses 470, status 530 ps (`dmm_eco`: step 590, responses 650 ps; `dmm_950`: 45%, 40%, 45%) | met | met | met | met | met |
| Response pins | west third (`dmm_eco`: east third) | x = 73.2 to 122.7 um | unchanged | x = 254.8 to 304.4 um, order kept | unchanged | unchanged |
| Instances changed | none (`dmm_meco`), at most 2% (`dmm_eco`) | | 0, 9 nets routed again, 3 spares used | 705 of 1,091 | | 46 added, 0 removed, resized or moved (0.08%) |
| Read latency, rate, drain | 6 clocks, 2 reads and 1 write per clock, 256 clocks | 5, 2.0 and 1.0, 178 | 5, 2.0 and 1.0, 178 | 5, 2.0 and 1.0, 178 | 5, 2.0 and 1.0, 178 | 5, 2.0 and 1.0, 178 |
| Standard cells | about 48,000 (estimate) | 48,034 synthesized, 54,544 placed | 54,544 | 54,900 | 56,702 | 54,590 |
| Utilization | 50% at the start | 49.8% start, 53.2% final | 53.2% | 53.6% | 54.1% | 53.3% |
| SLVT share | at most 25% | 0.5% | 0.5% | 0.7% | 6.0% | 0.5% |
| Clock skew at SS, FF | at most 80 ps | 29.9, 37.1 ps | 29.9, 37.1 ps | 36.4, 40.0 ps | 47.1, 46.6 ps | 40.2, 37.1 ps |
| Clock slew at TT | at most 60 ps | 40.0 ps | 40.0 ps | 39.7 ps | 51.7 ps | 40.8 ps |
| Static IR drop | 3% per rail | 2.12% | 2.12% | 2.12% | 2.37% | 1.32% |
| Power at the workload (estimate) | | 98.4 mW | 98.4 mW | 99.3 mW | 110.1 mW | 69.1 mW (goal at most 78.0) |
| Spare cells | 1 to 2%, within 25 um | 561, 1.03%, 24.8 um | 3 of 561 used | 561 in place, unused | 646, 1.14%, 24.1 um | 561 in place, unused |
| Global route overflow | none | 0 | not run (held route of nine nets) | 0 | 0 | 0 |
| Detailed route | no marker | 0 | 0 | 0 after 8 passes | 0 | 0 |
| DRC, LVS | clean | pass | pass | pass | pass | pass |
| Equivalence | with the RTL it is built from | frozen RTL | patched copy | frozen RTL | frozen RTL | patched copy (gated wrappers) |
| Scan shift, four-state reset | every chain, no unknown control | 8 chains of 573 to 574 flops, pass | pass | pass | pass | pass |
| Mutants, control mutants, lines and branches | 85%, 70%, 90% | 100% each | 100% each | 100% each | 100% each | 100% each |

Release 1.2's table is kept in [Releases](runs/releases.rst).

## Sign-off and what is open

`signoff` judges every check of the table. In the release run it read these checks as not
applicable: lock (the run was in a clone outside the project's folder, and `signoff lock` passes
in the project), frozen for `dmm`, antenna, rebuilt, levels, faults and record (`--record` wrote
the figures instead of comparing them). The project's own checks cover the targets that the
command doesn't measure: skew over every register, SLVT share, utilization and the floorplan
rules, scan shift, four-state reset, spare cells, the ECO's instance count and the router's final
count. The design is flat, so the flat-timing check across a hierarchy does not apply.
`signoff/pending` is empty and holds no `tool:` row.

`dmm_lp`, the low-power revision, gates each of the 20 macro clock pins by its port's own enable
(specification, Macro clock gating in revision dmm_lp). Its column is from run l03 on a
development build and is not a release: SIGNOFF PASS with 29 checks, its figures the `dmm_lp` rows
of `runs/signoff.csv`. The hold stage's fallback route of every signal net is checked again over
the whole die for markers against a supply net's shapes, which the router's own count leaves out,
and the nets at such a marker are routed again (`flow/route_check.tcl`); in l03 it found and
repaired one M4 marker between VDD and a signal net. `make route-check-selftest` shows the check
failing on a database with two nets laid over VDD and its repair clearing them; it needs a routed
database, so it is run by hand and is neither in `make signoff` nor in CI. The power goal is met:
69.1 mW against 78.0 (`dmm` 98.4 mW), an estimate that rests on the SRAM model's clock-pin
energy. Its hand-off views were written by `make lp-views` on l03's database.

Open items and weaknesses:

- Release 1.4 has not been run. `make signoff` now builds five levels with `dmm_lp`, and the
  steps are bounded to 40 GB and 15 threads (`flow/signoff_schedule.sh`, own check
  `signoff-schedule-selftest`); its dry run from measured needs takes about 463 minutes, over the
  5 hours asked, because `dmm_lp`'s flow took about 197 minutes in l03. Its hold stage's held
  route did not converge and every signal net was routed again, twice. Keeping the copy-2 gates
  next to their pins should remove most of its hold repairs.
- The step phase of release 1.3 started every level's steps at once and peaked at 47.6 GB of
  memory and 9.1 GB of swap; the bound above replaces that, and has not yet run a whole release.
- Margins of `dmm_950` are thin: setup +1.9 ps at SS, hold +2.2 ps at FF.
- Margins of `dmm_eco` are thin: hold +0.4 ps at FF at the input `step_wr_offset[7]`, below
  the hold stage's 2 ps margin, which its one delay cell did not reach; setup +2.1 ps at SS
  (run e12).
- Margins of `dmm_lp` are thin: hold +1.1 ps at FF at `wdata_in[12]` of epoch 1's copy 2 of the
  write buffer, with four endpoints of that macro below the hold stage's 2 ps margin (run l03).
- The whole-die check after the hold stage's fallback route counts only markers against a supply
  net's shapes. The rules between two routed nets are still judged by the router's own count, so
  a marker there that the router misses would reach sign-off (run l03: 294 such markers from the
  bare checker, which sign-off's routing check does not report).
- Design review row G3 is open in part: repair still takes 24 flops, latches or clock gates of
  `dmm_950` to SLVT.
- The SRAMs have typical-only views, so timing and power through them are estimates.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off tool), OpenROAD-flow-scripts
at `$FLOW_HOME` with `openroad` and `yosys`, Verilator, Icarus Verilog, Python 3, the Debian
package `patch`, KLayout's Python module in `openroad -python` (for `make unit-picture`),
SymbiYosys (`sby`) with Yices for the wrapper proofs, and, for `make model` only, rumur (Debian package `rumur`).

The test command, which CI runs on every landing, is:

    bash .ci/run

It checks the lock and the test cases, runs the bench with coverage and mutants, the benches of
both patched copies and the proofs of `dmm_lp`'s gated wrappers (each also on a wrong enable), the flow through global placement, `signoff run --early` of every level (`dmm_950`
on its synthesized netlist), the floorplan and scan rules on the placed design and the four-state
reset on the RTL.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the sign-off and own
checks of each. Release 1.3's run of four levels took about 280 minutes; with `dmm_lp` and the
memory bound, the dry run (`make signoff-schedule-dry-run`) gives about 463. Make `build/` a link to an empty folder outside the
checkout before you start, since a release run fills about 17 GB.

| Command | What it does |
|---|---|
| `make cases`, `make model` | The test cases from the reference model, and the Murphi models (outside CI) |
| `make bench`, `make function` | The bench, and the bench with mutants, through `signoff run` |
| `make synth floorplan place cts global-route route finish` | The base's flow, stage by stage, under `build/flow` |
| `make meco`, `make eco` | `dmm_meco` on the base, and the I/O ECO on the base |
| `make lp`, `make lp-proof` | `dmm_lp` on the base, and the proofs of its gated macro wrappers |
| `make STAGE-950` | Any target at the level `dmm_950`, such as `make finish-950` |
| `make views`, `make own-checks` | Hand-off views and the own checks of the base |
| `make unit-picture` | The layout picture by RTL unit (`UNIT_PICTURE_DATABASE`, `UNIT_PICTURE_OUT`) |
| `make signoff` | Every level, with a count of passed and failed steps |

## Releases

| Release | Commit | Outcome |
|---|---|---|
| 1.3 | eb6f7b3 | four levels, SIGNOFF PASS for each, 39 of 39 steps |
| 1.2 | a940326 | three revisions, SIGNOFF PASS for each, 28 of 28 steps |
| 1.1 | 1ffab6a | two revisions, SIGNOFF PASS for both, 19 of 19 steps |
| 1.0 | 6415610 | two revisions, 14 of 15 steps: `dmm_eco` failed on a hold miss |

[Releases](runs/releases.rst) gives each release's run, changes and open items, and links its
record.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets, power grid and scan
- `doc/interface.rst`: ports, timing, ordering and reset, complete enough to verify from
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/verification.rst`: the bench runs and the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs, a record of each run that decided something, and the releases
