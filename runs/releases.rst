Releases
========

Every release of Carnallite-DMM is one commit on which ``make signoff`` ran from a clean clone,
and each has a record in this folder with the run's own lines and stage times. The table gives
the commit, its date (the commit's own), the outcome and the record. The sections below keep what
the README said of each release when it was current, newest first.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 48 20

   * - Release
     - Commit
     - Date
     - Outcome
     - Record
   * - 1.3
     - eb6f7b3
     - 2026-12-28
     - Four levels, 39 of 39 steps passed in about 280 minutes; SIGNOFF PASS for ``dmm``,
       ``dmm_meco``, ``dmm_eco`` and ``dmm_950``
     - `release-1.3 <release-1.3.rst>`_
   * - 1.2
     - a940326
     - 2026-12-27
     - Three revisions, 28 of 28 steps passed in 249 minutes; SIGNOFF PASS for ``dmm``,
       ``dmm_meco`` and ``dmm_eco``; the I/O ECO router's report ended at 3,049 markers carried
       over from a stopped attempt
     - `release-1.2 <release-1.2.rst>`_
   * - 1.1
     - 1ffab6a
     - 2026-12-27
     - Two revisions, 19 of 19 steps passed in 266 minutes; SIGNOFF PASS for ``dmm`` and
       ``dmm_eco``
     - `release-1.1 <release-1.1.rst>`_
   * - 1.0
     - 6415610
     - 2026-12-26
     - Two revisions, 14 steps passed and 1 failed in 96 minutes; SIGNOFF PASS for ``dmm``,
       ``dmm_eco`` failed on its hold miss and its missing recorded figures
     - `release-1.0 <release-1.0.rst>`_

Release 1.3
-----------

Release 1.3 is commit eb6f7b3, with four levels. ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone at that commit, with ``build/`` a link to an empty folder, built the base to GDS, then
``dmm_950`` beside ``dmm_meco`` and the I/O ECO, and the views, sign-off run and own checks of all
four, in about 280 minutes (against 5 hours allowed): 39 steps passed, 0 failed, SIGNOFF PASS for
``dmm`` (27 checks passed), ``dmm_meco`` (28), ``dmm_eco`` (28) and ``dmm_950`` (28). ``dmm`` and
``dmm_meco`` are byte for byte those of release 1.2, so their figures in the release 1.2 table
below stand. ``dmm_eco`` was routed once by the fixed I/O ECO (0 markers after 8 passes): setup
+1.7 ps at SS, hold +2.3 ps at FF, 663 instances changed, skew 39.9 and 37.4 ps. The rows of
``runs/signoff.csv`` are those that run recorded, and stage times and the run's memory are in the
record.

``dmm_950`` in release 1.3: SIGNOFF PASS dmm_950 (28 passed), setup +1.9 ps at SS, hold +2.2 ps
at FF, +10.5 at TT and +10.9 at SS, worst slew at FF 0.304 ns, skew 47.1 ps at SS and 46.6 ps at
FF, 56,702 cells with 6.0% SLVT, utilization 54.1%, IR drop 2.37%, 110.1 mW at the workload
(estimate), spares 646 (1.14%, 24.1 um), its final netlist and DEF byte for byte those of f03.
``signoff/pending`` is empty. The picture of release 1.3's ``dmm_950`` is
``dmm_950_final_1.3.png``.

Changes in release 1.3:

- The I/O ECO's route stop is removed at its cause (run e11, design review row H1). The base's
  router had split two clock wires that the ECO keeps exactly on a global-route grid line over a
  clock gate's pin, so a routing box that ended on that line found no access point. The ECO now
  routes such clock nets again before its route, which runs once: 0 markers after eight passes,
  SIGNOFF PASS for ``dmm_eco``, 663 instances changed, on 7 threads (``ECO_CORES``).
- Every detailed route stops on the router's own final count (row H2). ``flow/route_markers.py``
  fails unless a session's log holds one finished route whose last count is 0 and agrees with its
  report. It judges the base's route, each session of the hold stages, ``dmm_meco``'s held route
  and the I/O ECO, and it failed as it should on the release's carried-over 3,049 markers, on two
  routes in one session, on a report that disagrees and on a missing log (``make
  selftest-route-count`` plants a count of 3). The hold stage's fallback route retries in a
  session of its own from the database written before it.
- The 286 and 398 markers of the router's rule engine run alone are tile-edge effects of the
  global-route grid, since none is found on all of three grid offsets (row H3).
- ``make spares`` checks the spare cells on the final database (reach of 25 um and 1 to 2% of the
  cells). It is one of the own checks.
- ``make signoff`` also builds ``dmm_950``, whose flow runs beside ``dmm_meco`` and ``dmm_eco``
  once the base's flow has ended, and starts every level's views, sign-off and own checks when all
  flows have ended, at 4 jobs each.
- The hold stage of ``dmm_950`` also repairs slew on the routed database (run f03). Every signal
  net with a pin over 0.310 ns of extracted slew, the worst of both corners, gets a buffer at the
  mean place of those pins, routed with the delay cells. On f02's routed database it buffered the
  one net that failed sign-off (0.332 to 0.177 ns at FF), the held route converged in two
  sessions, and sign-off passed every check. At 0.288 ns it took two more nets and the held route
  did not converge, so the figure keeps 3% of the 0.32 ns limit. ``dmm``, ``dmm_meco`` and
  ``dmm_eco`` do not set it.
- ``scripts/path_families.py`` splits each family's skew into the tree's nominal skew and what
  OCV takes, and the specification's 950 MHz budgets give the split for f00 and f03 (review row
  G4).

Weaknesses and open items of release 1.3:

- The step phase starts every level's steps at once. It peaked at 47.6 GB of memory and 9.1 GB of
  swap, on a swap file added to the machine for the run, and without swap it does not fit the
  machine's 47 GB. The steps need a bound on how many run at once.
- Margins of ``dmm_950`` are thin: setup +1.9 ps at SS, hold +2.2 ps at FF.
- Review row G3 is open in part: repair still takes 24 flops, latches or clock gates of
  ``dmm_950`` to SLVT.
- The SRAMs have typical-only views, so timing and power through them are estimates.
- ``dmm_eco`` is equivalent to the patched RTL. A chip that keeps the frozen function with the
  responses on the east third takes release 1.1's ``dmm_eco`` (integration notes).

The grade dmm_950 before the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dmm_950`` is selected by level in the same scripts (``DMM_LEVEL = dmm_950``, ``make STAGE-950``
for any target) and builds in ``build/flow_950``. Its limits are ``signoff/dmm_950.limits.toml``,
its functional constraints ``constraints/dmm_950_func.sdc``, and its sign-off configuration holds a
[frozen] table against ``dmm``'s final database for ports, pins, pin order and outline. The plan
came from ``dmm``'s routed database timed at 1052 ps (run f00: -112.5 ps at SS in 706 endpoints,
by path family in the specification, section 950 MHz budgets). Run f01 took the plan's first two
levers: the whole flow at 1052 ps, and SLVT on the logic of the critical paths after the clock
tree (``flow/vt_plan.tcl``, 2,779 cells). The setup ECO of the grade may also swap a failing
path's launch clock leaf to SLVT, which closed its last path. The frozen RTL is unchanged.

Until release 1.3 the README gave the figures of run f01 (``f01-first-build-950.rst``, flow of
291f3ae with the clock leaf step of the setup ECO) on a development build, with sign-off's
figures from its own ``signoff run``, beside ``dmm`` of release 1.2 (= r09). Its picture is
``dmm_950_final_f01.png``.

.. list-table::
   :header-rows: 1
   :widths: 20 24 26 30

   * - Target
     - Specification
     - ``dmm`` (release 1.2, = r09)
     - ``dmm_950`` (f01)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed; the lock read N/A in the copy it ran in)
   * - Core clock, setup at SS 0.63 V 100 C
     - 1176 ps (``dmm``), 1052 ps (``dmm_950``), WNS >= 0
     - +11.5 ps
     - +1.16 ps
   * - Hold, every mode and corner
     - no violation
     - +4.5 ps at FF, +11.0 at TT, +17.2 at SS
     - +3.6 ps at FF, +11.3 at TT, +3.2 at SS
   * - Port budgets
     - 45%, 40% and 45% of the period outside (step bus, responses, status)
     - met (sign-off)
     - met (sign-off): 473, 421 and 473 ps
   * - Outline, pins, pin order
     - ``dmm``'s exactly
     - die 380.16 x 77.76 um
     - unchanged (sign-off frozen: 0 changes)
   * - Equivalence
     - frozen RTL
     - pass
     - pass with the frozen RTL's synthesis
   * - Read latency, rate, drain
     - 5 clocks, 2 reads and 1 write per clock, within 256 clocks
     - 5, 2.0 and 1.0, 178 clocks
     - the same bench and RTL: 5, 2.0 and 1.0, 178 clocks
   * - Standard cells
     - about 48,000 of the function, within 96,000
     - 54,544 in the final netlist
     - 56,807 in the final netlist (48,048 synthesized, the same netlist as ``dmm``'s)
   * - VT mix
     - SLVT at most 25%
     - 99.5% LVT, 0.5% SLVT
     - 94.5% LVT, 5.5% SLVT (``make vt-share-950``)
   * - Utilization
     - stated against ``dmm``'s 53.2% final
     - 53.2%
     - 54.2% (``make utilization-950``)
   * - Clock skew over every register
     - at most 80 ps
     - 29.9 ps at SS, 37.1 at FF
     - 54.9 ps at SS, 53.6 at FF, both modes (``make skew-950``)
   * - Clock slew at register pins
     - at most 60 ps at TT
     - 40.0 ps
     - 34.8 ps
   * - Static IR drop
     - 3% per rail, 3.36 and 1.68 mW per bank and buffer (``dmm_950``)
     - 2.12%
     - 2.37% VDD, 2.07% VSS
   * - Power at the workload
     -
     - 98.4 mW at 1.176 ns (estimate)
     - 110.3 mW at 1.052 ns (estimate)
   * - Spare cells
     - the base's plan, 1 to 2%
     - 561 (1.03%), farthest cell 24.8 um
     - 561 (0.99%), farthest cell 25.1 um: missed, listed in ``signoff/pending`` (f02: 646, 1.14%, 24.1 um)
   * - Detailed route
     - no marker
     - 0 after six passes
     - 0 after six passes (router), 0 (sign-off)
   * - DRC, LVS
     - clean
     - pass
     - pass
   * - Scan shift, four-state reset
     - every chain, no unknown control output
     - pass
     - pass (8 chains of 573 to 574 flops)

The setup margin of ``dmm_950`` was thin in f01 (+1.16 ps at SS), as was its hold at FF
(+3.6 ps), and its routed tree spread by 55 ps against 30 ps in ``dmm``. The spare check missed
on f01: with the base's 40 um between groups the 561 spares were 0.99% of the grade's larger
netlist, and the miss stood in ``signoff/pending``. The flow now spaces the grade's groups 36 um
apart (``DMM_SPARE_COLUMN_UM``), and run f02 (``f02-spares-at-36um.rst``, flow of 1ba135b) built
the grade so. Its spare check passed (646 spares, 1.14%, farthest cell 24.1 um), setup was +1.8 ps
at SS after the setup ECO and the own checks passed, but sign-off failed its slew check at FF,
with 31 pins of one net at up to 0.332 ns against 0.32 ns. The slew step of run f03
(``f03-slew-repair.rst``) closed that miss, and release 1.3 signs the grade off.

Release 1.2
-----------

Release 1.2 is commit a940326, with three revisions. ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone at that commit, with ``build/`` a link to an empty folder and nothing else on the
machine until the I/O ECO's detailed route had ended, built the base to GDS with its hold stage,
``dmm_meco`` on its final database, the patched copy's synthesis, the I/O ECO with its hold stage
on ``dmm_meco``, and the views of all three. It ran ``signoff run`` on each level and every own
check in 249 minutes, against 5 hours allowed: 28 steps passed, 0 failed, SIGNOFF PASS for
``dmm`` (27 checks passed), ``dmm_meco`` (28) and ``dmm_eco`` (28). The rows of
``runs/signoff.csv`` were those that run recorded for the three levels until release 1.3, and
``signoff/pending`` was empty. The stage times, from the record, in minutes: synthesis 3.3,
floorplan 2.6, placement 10.1, clock tree 8.4, global route 12.4, detailed route 35.9, clock
balance and hold stage 11.9, finish 7.6, metal-only change 16.7, the patched copy's synthesis 3.1,
I/O ECO script 100.5 (two route attempts), ECO hold stage 5.9, ECO finish 7.6, and the last
views, sign-off and own checks 23.8. The base's and ``dmm_meco``'s sign-off ran beside the next
level's flow.

The pictures of release 1.2 are ``dmm_final_r09.png`` (``dmm``, = r09),
``dmm_meco_change_m02.png`` (``dmm_meco``, = m02) and ``dmm_eco_final_1.2.png``. The picture of
``dmm_meco`` shows the change alone, highlighted over the cells of the whole block: the cells on
its new nets (the three spare cells and the NOR2 that drives the flag) and the wires of those
nets, with every other net hidden (``eco/meco_image.tcl``).

What each revision changes, against release 1.1:

- ``dmm``, rebuilt from the frozen RTL, whose function, pins and outline are those of 1.1 while
  every cell and wire may differ:

  - Spare cells (specification, section Spare cells), placed after global placement by
    ``flow/spares.tcl``: 561 spares in 33 groups with 33 ties, inputs tied low, outputs open,
    logic spares and ties dont_touch, and the 66 spare flops in the scan chains on the core
    clock, so the chains grow from 565 or 566 to 573 or 574 flops. They are counted apart from
    the function's 53,950 cells.
  - The clock trunk and spine on a double-spacing rule, and a balance of the routed tree by 37
    LVT to SLVT swaps (specification, Clocking): skew 29.9 ps at SS and 37.1 ps at FF, against
    76.6 and 53.3 ps in 1.1 (design review, rows B1 and B2).
  - A hold stage after detailed routing (specification, Hold after detailed routing), at a
    margin of its own of 2 ps in plans that time hold as sign-off does. It added one delay cell,
    and its nets were routed with every other net held, as the metal-only change's are, in two
    sessions. Release 1.1's route of every signal net is its fallback and was not needed. Setup
    +11.5 ps at SS and hold +4.5 ps at FF, against +1.9 and +1.9 ps in 1.1 (row B3).

- ``dmm_meco``, new: the held ``stat_overrun`` (specification, Held overrun flag in revision
  dmm_meco; interface document, Status outputs) by ``make meco`` on ``dmm``'s final database. The
  script chose the ``oa21`` mapping, since every net it taps lies on M1 to M4: OA21x2
  ``spare_3_oa21_0``, 19.2 um from the flag's register, with BUFx2 repeaters ``spare_24_buf_0``
  and ``spare_23_buf_0`` on the 147 um of new wire from the configuration packet's valid
  (``config_valid_s0``), and the NOR2 ``_86017_`` that already drove the flag's D. That is 3 of
  the 561 spares. No cell is added, removed, resized or moved, and fill and taps are unchanged.
  Nine nets were routed again with every other net held, all on M1 to M4 with VIA12 to VIA34, in
  two attempts (the rule check's six corner-spacing markers of the first became keep-outs). The
  masks that change are therefore M1 to M4 and the via masks V1 to V3. The base layers and M5 to
  M9 with V4 to V8 are those of ``dmm``, which sign-off's frozen check confirms layer by layer.
- ``dmm_eco``, now built on ``dmm_meco`` (``ECO_BASE``): the responses on the east third, as in
  1.1, with the held flag. Its 2% is counted against ``dmm_meco``'s instances: 663 of 1,091
  (1.22%). It keeps the unused spares intact because every logic spare and tie is dont_touch,
  which repair and buffering respect, and because its legalization locks every cell but the new
  ones. ``make eco-count`` checks it (561 spares in place with their masters, the 492 unused
  logic spares still tied with outputs open), and fails as it should on the bad input of ``make
  eco-count-selftest``, which moves cells, takes a spare into use and swaps pins. Its hold stage
  (2 ps margin, held route) found nothing to repair, and the setup plan swapped 2 cells to SLVT
  (-1.5 to +1.8 ps at SS).

RTL freeze is declared at commit 33407f4 (specification, section RTL freeze), with the outline
of its scan netlist: core 375.84 x 73.44 um (27,602 um2), die 380.16 x 77.76 um (29,561 um2).
The frozen RTL is not edited for the held flag: ``make meco-source`` patches a copy (``eco/overrun``), and
``dmm_meco`` and ``dmm_eco`` are checked against that copy's synthesis, bench, coverage and
mutants, while ``dmm`` is still checked against the frozen RTL and its bench.

Every figure in the table is from the release run of 1.2: sign-off figures from that run's
``signoff run`` of each level, the others from its own checks and the flow's logs, as named. The
final netlists and DEFs of ``dmm`` and ``dmm_meco`` in that run are byte for byte those of runs
r09 (flow of 5d33eb3) and m02 (script of 0a1e65c), so their figures are those runs' too.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 20 22

   * - Target
     - Specification
     - ``dmm`` (release 1.2, = r09)
     - ``dmm_meco`` (release 1.2, = m02)
     - ``dmm_eco`` (release 1.2)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (28 passed)
   * - Core clock, setup at SS 0.63 V 100 C
     - 1176 ps, WNS >= 0
     - +11.5 ps
     - +11.5 ps
     - +1.8 ps, after 2 SLVT swaps of the setup plan
   * - Hold, every mode and corner
     - no violation
     - +4.5 ps at FF, +11.0 at TT, +17.2 at SS
     - +4.7 ps at FF, +10.7 at TT, +17.3 at SS
     - +2.3 ps at FF, +12.6 at TT, +17.0 at SS, both modes
   * - Step bus input budget
     - 530 ps (``dmm``, ``dmm_meco``), 590 ps (``dmm_eco``) outside
     - met (sign-off)
     - met (sign-off)
     - met, +186.7 ps at SS (final report)
   * - Read-response output budget
     - 470 ps (``dmm``, ``dmm_meco``), 650 ps (``dmm_eco``) outside
     - met (sign-off)
     - met (sign-off)
     - met, +171.3 ps at SS; hold +102.4 ps at FF (final report)
   * - Response pins
     - west third (``dmm``, ``dmm_meco``), east third (``dmm_eco``) of the south edge
     - x = 73.212 to 122.748 um
     - unchanged (sign-off frozen)
     - x = 254.844 to 304.380 um, order kept (``make eco-count``)
   * - Instances changed
     - none (``dmm_meco``), at most 2% of ``dmm_meco``'s instances (``dmm_eco``)
     -
     - 0 added, removed, resized or moved; 9 nets routed again (sign-off frozen)
     - 663 of 1,091 allowed (1.22% of ``dmm_meco``'s 54,558): 358 added, 299 resized, 267 moved, none removed, no macro (``make eco-count``)
   * - Spare cells used
     -
     - 561 spares and 33 ties, none used
     - 3 of 561: OA21x2 ``spare_3_oa21_0``, BUFx2 ``spare_24_buf_0`` and ``spare_23_buf_0``
     - the 3 of ``dmm_meco``; all 561 in place, the 492 unused logic spares still tied with outputs open (``make eco-count``)
   * - Masks changed against ``dmm``
     - M1 to M4 and vias only (``dmm_meco``, aim)
     -
     - M1 to M4 and V1 to V3; base layers, M5 to M9 and V4 to V8 unchanged (sign-off frozen)
     - every layer from the base layers to M7 and their vias; M8, M9 unchanged
   * - Equivalence
     - frozen RTL (``dmm``), patched RTL (``dmm_meco``, ``dmm_eco``)
     - pass with the frozen RTL's synthesis
     - pass with the patched RTL's synthesis
     - pass with the patched RTL's synthesis
   * - Frozen clock tree, macros, outline, other pins
     - unchanged
     -
     - pass (sign-off frozen on ``dmm``)
     - pass (sign-off frozen on ``dmm_meco``: logic, clock tree, outline, pins)
   * - Read latency
     - 6 clocks or fewer
     - 5 clocks
     - 5 clocks
     - 5 clocks
   * - Sustained rate
     - 2 reads and 1 write per clock
     - 2.0 and 1.0 (bench ``workload``)
     - 2.0 and 1.0 (patched bench)
     - 2.0 and 1.0 (patched bench)
   * - Drain of a full epoch
     - within 256 clocks
     - 178 clocks (workload), 256 at the rule's bound
     - 178 clocks (workload)
     - 178 clocks (workload)
   * - Standard cells
     - about 48,000 (estimate)
     - 48,034 synthesized; 54,544 in the final netlist: 53,950 of the function, 561 spares, 33 ties
     - 54,544 (the same cells)
     - 54,902 in the final netlist
   * - Utilization
     - 50% at the start
     - 49.8% (scan netlist over the core); 53.2% final (``make utilization``)
     - 53.2% (``make meco-utilization``)
     - 53.6% (``make eco-utilization``)
   * - Core outline
     - 5:1 strip
     - 375.84 x 73.44 um, die 380.16 x 77.76 um (r04, fb00677)
     - unchanged
     - unchanged
   * - SLVT share
     - at most 25% of cells
     - 0.5% (``make vt-share``)
     - 0.5% (``make meco-vt-share``)
     - 0.6% (``make eco-vt-share``)
   * - Clock skew over every register
     - at most 80 ps
     - 29.9 ps at SS, 37.1 ps at FF, both modes (``make skew``)
     - 29.9 / 37.1 ps (``make meco-skew``)
     - 39.9 ps at SS, 37.4 ps at FF, both modes (``make eco-skew``)
   * - Clock slew at register pins
     - at most 60 ps at TT
     - 40.0 ps (sign-off)
     - 40.0 ps (sign-off)
     - 39.7 ps (sign-off)
   * - Static IR drop
     - 3% per rail
     - 2.12% (sign-off)
     - 2.12% (sign-off)
     - 2.12% (sign-off)
   * - Power at the workload
     -
     - 98.4 mW (sign-off estimate)
     - 98.4 mW (sign-off estimate)
     - 99.3 mW (sign-off estimate)
   * - Global route overflow
     - none
     - 0
     - not run: the held route of the nine nets left 0 markers
     - 0
   * - Detailed route
     - no marker
     - none after the route's passes; 0 markers on the hold stage's held route
     - 0 markers in the held route, 0 on the copied wires (rule check in 3 tiles)
     - 3,049 in the router's report after a retry, by the log carried over from the stopped first attempt (section Release 1.2); sign-off's routing check: 0 violations, 0 shorts, 0 opens
   * - DRC, LVS
     - clean
     - both pass (sign-off)
     - both pass (sign-off)
     - both pass (sign-off)
   * - Scan shift
     - every chain
     - 8 chains of 573 to 574 flops shift and match the chain list (``make scan-shift``)
     - the same 8 chains shift (``make meco-scan-shift``)
     - the same 8 chains shift (``make eco-scan-shift``)
   * - Four-state reset
     - no unknown control output
     - none on the RTL and on the final netlist
     - none on the final netlist (``make meco-xstate-gates``)
     - none on the final netlist (``make eco-xstate-gates``)
   * - Mutants, coverage
     - 85% / 70%, 90% lines and branches
     - 100% of mutants and of control mutants caught, 100% of lines and branches
     - 100% and 100% on the patched copy
     - same patched copy and bench

Weaknesses and open items of release 1.2, with their state in release 1.3:

- The I/O ECO's detailed route stopped in its first attempt, 90% into the third pass at 3,049
  markers, on a clock gate's pin without an access point (DRT-1231 at
  ``u_write_stage.epoch[0].u_tags.entry[72].u_gate.u_icg/CLK``, net ``clock_sub_tap_3_clk``,
  which the ECO had not touched). The script removed that net's wires and ran the router again in
  the same session. The second attempt's report ended at 3,049 markers (444 shorts among them),
  unchanged from its sixth pass to its eleventh, and the flow did not stop on that count, so the
  run went on. By the log, the second attempt's count starts at 3,049 before it has routed
  anything, and its first pass reads 29,583, the first attempt's 26,548 plus about 3,049. The
  router carried the stopped attempt's markers over, and its own went to 0 (run e10, which also
  showed that the stopped attempt leaves no signal wire in the database; the router's list of
  markers itself was not read). On the final database, sign-off's LVS traced 0 shorts and 0
  opens over 55,433 nets of the GDS, its routing check found 0 violations and its DRC no class of
  error beyond a stock block's. The router's rule engine run alone over the whole die
  (``eco/rule_count.tcl``, by hand after the run) found no short and 398 markers: 246 end-of-line
  keep-outs, 56 corner spacing, 50 spacing, 40 end-of-line spacing and 6 minimum width. On the
  base's final database, whose router had reported none, it found 286 of the same five kinds
  (160, 60, 33, 28 and 5). So the ECO's database carries 112 more markers of the kinds that the
  engine finds on the base when it is run alone, and the script's line ``ECO routing_markers
  3049`` is wrong after a retry. Open at 1.2: the retry is to run in a session of its own and the
  flow is to stop on a router count that is not 0. Closed in 1.3 (rows H1 and H2).
- Setup on ``dmm_eco`` is +1.8 ps at SS, after two SLVT swaps (-1.5 ps before), and hold +2.3 ps
  at FF. Its skew at SS is 39.9 ps, against 29.9 ps in ``dmm_meco``, since the clock net
  ``clock_sub_tap_3_clk`` was routed again after the stop and the script kept every other clock
  net's wires. In 1.3 ``dmm_eco`` has setup +1.7 ps, hold +2.3 ps at FF and the same skew.
- The SRAMs have typical-only timing views, so every timing and power figure through them is an
  estimate. Unchanged in 1.3.

``dmm_eco`` is equivalent to the patched RTL, not to the frozen one. That is a departure from the
requirements' I/O ECO, which keeps the frozen function. The one difference is ``stat_overrun``,
and the integration notes state it.

CI passed on b8e7c82 (11 of 11 steps, 1,333 s) and on 3d069a6 (11 of 11, 1,160 s), on clean
clones with an empty HOME. With the grade's steps, CI passed on 1ba135b and e5b08b0 (13 of 13,
1,250 and 1,276 s).

Release 1.1
-----------

Release 1.1 is commit 1ffab6a, with both revisions. ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone at that commit, with ``build/`` a link to an empty folder, built the base to GDS, the
ECO with its hold stage on it and the views of both, and ran ``signoff run`` on each level and
every own check in 266 minutes, against 5 hours allowed: 19 passed, 0 failed, SIGNOFF PASS for
``dmm`` (27 passed) and for ``dmm_eco`` (28 passed). The ``dmm`` and ``dmm_eco`` rows of
``runs/signoff.csv`` were those that run recorded until release 1.2, and ``signoff/pending`` was
empty. The stage times, from the record, in minutes: synthesis 4.6, floorplan 2.8, placement
12.0, clock tree 10.6, global route 11.4, detailed route 53.3, finish 10.2, ECO 134.3 (I/O ECO
script 66.2, hold stage 58.5, finish 9.6), and views, sign-off and own checks 27.3. Trial runs
shared the machine during most of it, so the routing stages ran slower than on a quiet machine.
Four earlier release runs, at e569896, fb72f0d, 99f8ba0 and 201785e, were stopped before they
ended.

Against 1.0, release 1.1 changes ``dmm_eco`` only. Its hold stage adds 51 delay cells and routes
every signal net again, which closes the hold miss of 1.0. The base's RTL, flow, database and
views are those of 1.0. The integration notes list what changes for the chip.

The targets table of release 1.1 is in the README at 1ffab6a and in the record: setup +1.9 ps and
hold +1.9 ps for ``dmm``, setup +0.4 ps and hold +8.2 ps for ``dmm_eco``, skew 76.6 and 71.7 ps
at SS. Release 1.1 stays buildable at 1ffab6a. Its ``dmm_eco``, pictured in
``dmm_eco_final.png`` (run e08), is the one to take for a chip that keeps the frozen function
with the responses on the east third.

Release 1.0
-----------

Release 1.0 is commit 6415610, with both revisions. ``make signoff`` at that commit, on a clone
whose base had been built from a clean checkout, built the ECO revision on it and ran every step
in 96 minutes: 14 passed and 1 failed. ``dmm`` ended in SIGNOFF PASS. ``dmm_eco`` failed on its
hold miss, which commit a01f02b listed in ``signoff/pending`` until run e08 closed it, and on its
missing recorded figures. CI passed on 6415610 (7 of 7 steps) and on 3ad056b, which adds the
early sign-off of ``dmm_eco`` (8 of 8).
