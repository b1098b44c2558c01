Runs
====

Every run of the flow that decided something has a record in this folder. ``signoff.csv`` holds
the main figures of the last whole sign-off run of each level: for ``dmm``, ``dmm_meco`` and
``dmm_eco`` those that the release run of 1.2 wrote with ``SIGNOFF_FLAGS=--record``, the first two
equal to those of r09 and m02. ``dmm_final.png`` is the routed layout of r07, ``dmm_eco_final.png``
that of the ECO revision of run e08 (release 1.1), ``dmm_clock_r06.png`` the clock tree of r06 and
r07, ``dmm_route_r08.png`` the routed trial of r08 with spares and the clock rule,
``dmm_final_r09.png`` the final layout of r09 (and of ``dmm`` in release 1.2),
``dmm_meco_change_m02.png`` the cells and wires of m02's metal-only change on it (and of
``dmm_meco`` in release 1.2), ``dmm_eco_final_1.2.png`` the final layout of ``dmm_eco`` in
release 1.2, ``dmm_950_final_f01.png`` and ``dmm_950_final_f02.png`` the final layouts of runs f01
and f02 of the 950 MHz grade, ``dmm_950_final_1.3.png`` that of ``dmm_950`` in release 1.3 (= f03).
``dmm_lp_change_l02.png`` and ``dmm_lp_change_l03.png`` show the cells and wires of l02's and l03's
changes (gates, ties and delay cells). ``dmm_eco_units_e12.png`` and ``dmm_eco_final_e12.png`` show ``dmm_eco`` of run e12, built on
``dmm``, by RTL unit and routed; its rows of ``signoff.csv`` are those that e12's sign-off run
wrote. ``dmm_units_r09.png`` and ``dmm_950_units_f03.png`` show the same final databases of ``dmm`` and
``dmm_950`` with the cells coloured by RTL unit and without the power grid, drawn by ``make
unit-picture``. The rows of ``dmm``, ``dmm_meco`` and ``dmm_950`` in ``signoff.csv`` are those that the release run of 1.3 wrote
(``runs/release-1.3.rst``). Its ``dmm_lp`` rows are those that l03's sign-off run wrote. Slack is at the slow corner (setup) and the fast corner (hold) in
mode ``func``, from the flow's own reports unless the record says that a sign-off run gave it.
Overflow is the global router's total. DRC is the detailed router's final count. Area is the
standard-cell area without macros, taps or fill.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 10 10 10 12

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01-trial-placement.rst>`_
     - d1b6806
     - placement
     - -17.9
     - -34.4
     - -7.9 (ideal clock)
     - 246
     - not routed
     - 6,702
   * - `r02 <r02-clock-tree-and-route.rst>`_
     - 5edf2c1
     - detailed routing, first pass
     - -58.9 after global route repair (-203.7 in the report after hold repair)
     - -106,037
     - 9.8 after the clock tree
     - 0
     - 38,669 after the first pass
     - not measured
   * - `r03 <r03-first-route.rst>`_
     - 6e4aded
     - GDS and whole sign-off run
     - -248.2 (sign-off)
     - -28,090 (sign-off)
     - 3.0 (sign-off)
     - 0
     - 6,343 after two passes
     - 6,784 after placement
   * - `r04 <r04-rtl-freeze.rst>`_
     - fb00677
     - global route, stopped: not converging (frozen RTL 33407f4)
     - -31.5 after placement
     - -761
     - 9.9 after the clock tree
     - not converged (15 in the first start)
     - not routed
     - 6,796 after placement
   * - `r05 <r05-centre-gap.rst>`_
     - e7139c0
     - GDS and whole sign-off run (frozen RTL 33407f4)
     - +8.9 (sign-off)
     - 0 (sign-off)
     - -18.0 at SS (sign-off)
     - 0
     - 14 after five passes
     - 6,943 after placement
   * - `r05b <r05b-final-database.rst>`_
     - dae1b30
     - finish again on r05's routes, whole sign-off run
     - +8.9 (sign-off)
     - 0 (sign-off)
     - -18.0 at SS (sign-off)
     - 0
     - 13 in the sign-off read (38,134 in r05's)
     - as r05
   * - `r06 <r06-own-clock-tree.rst>`_
     - 30d105a
     - GDS and whole sign-off run, the project's clock tree
     - +1.9 (sign-off)
     - 0 (sign-off)
     - +1.9 at FF (sign-off)
     - 0
     - 1 after five passes (a short)
     - 6,972 after placement
   * - `r07 <r07-ten-route-passes.rst>`_
     - 5f4c96c
     - r06 routed again with up to ten passes, whole sign-off run: SIGNOFF PASS
     - +1.9 (sign-off)
     - 0 (sign-off)
     - +1.9 at FF (sign-off)
     - 0
     - 0 after eight passes
     - as r06
   * - `r08 <r08-spares-and-clock-trials.rst>`_
     - see record
     - trials: spare cells through global route, the clock rule through two detailed passes, the
       balance on r07's routed database, and the three together through detailed routing
     - +11.5 after the balance (the three together)
     -
     - -4.8 at FF (the three together, no post-route hold repair)
     - 0
     - 0 after six passes (the three together)
     - 7,042 after placement (spares)
   * - `r09 <r09-base-with-spares.rst>`_
     - 5d33eb3
     - the next release's base from an empty folder: spares, clock rule and balance, post-route
       hold stage at 2 ps; whole sign-off run: SIGNOFF PASS
     - +11.5 (sign-off)
     - 0 (sign-off)
     - +4.5 at FF (sign-off)
     - 0
     - 0 after six passes; the hold stage's held route none
     - 7,272 final (sign-off, spares included)
   * - `release 1.2 <release-1.2.rst>`_
     - a940326
     - ``dmm`` in the release run of 1.2, from an empty folder, byte for byte r09's; whole
       sign-off run: SIGNOFF PASS
     - +11.5 (sign-off)
     - 0 (sign-off)
     - +4.5 at FF (sign-off)
     - 0
     - 0; the hold stage's held route none
     - 7,272 final (sign-off, spares included)

The I/O ECO revision (``dmm_eco``) has runs of its own, named e01 and on, each from the final
database of a base run. Slack here is from the ECO script's log at global route, or from the
final report's extraction where the run got that far, and the last column counts the instances
changed against the base (at most 1,077).

.. list-table::
   :header-rows: 1
   :widths: 10 10 28 16 12 12 12

   * - Run
     - Base
     - Stage
     - Response slack (ps)
     - Worst setup (ps)
     - Markers
     - Changed
   * - `e01 <e01-io-eco-trial.rst>`_
     - r05
     - global route, then stopped
     - +58.5
     -
     - not routed
     - 544
   * - `e02 <e02-io-eco-on-r07.rst>`_
     - r07
     - detailed routing, stopped at a pin without an access point
     - -160.0
     -
     - not routed
     -
   * - `e03 <e03-response-drivers.rst>`_
     - r07
     - GDS with markers (incremental route, M4 and above)
     - -31.5 (extracted)
     - -31.5
     - 2,467
     - 546
   * - `e04 <e05-stalled-detailed-routes.rst>`_
     - r07
     - detailed routing, stopped after three passes
     - +68.2
     -
     - 2,625 after pass 2
     - 546
   * - `e05 <e05-stalled-detailed-routes.rst>`_
     - r07
     - detailed routing, stopped after three passes
     - +42.1
     -
     - 3,204 after pass 2
     - 546
   * - `e06 <e06-every-signal-net.rst>`_
     - r07
     - GDS, every signal net routed again
     - +169.0 (extracted)
     - -12.7 (sign-off)
     - 0
     - 546
   * - `e07 <e07-repairs-at-global-route.rst>`_
     - r07
     - GDS and whole sign-off run: hold misses at one endpoint (-10.0 ps at SS)
     - +169.0 (extracted)
     - +2.6 (sign-off)
     - 0
     - 624
   * - `e08 <e08-post-route-hold.rst>`_
     - r07, from e07's route
     - GDS and whole sign-off run, hold stage after detailed routing (seven routing trials)
     - +168.3 (extracted)
     - +0.4 (sign-off)
     - 0
     - 675
   * - `e09 <e09-io-eco-on-meco-trial.rst>`_
     - m01's last try, on r08's database
     - global route, then stopped in detailed routing
     - +184.5 (global route)
     - +1.2 (global route)
     - not routed
     -
   * - `release 1.2 <release-1.2.rst>`_
     - ``dmm_meco`` of release 1.2
     - GDS and whole sign-off run, SIGNOFF PASS; the route stopped once at a pin without an
       access point (DRT-1231), and its retry, on the stopped attempt's wires, reported 3,049
       markers
     - +171.3 (final report)
     - +1.8 (sign-off)
     - 3,049 in the router's report, by its log carried over from the stopped attempt; 0 in
       sign-off's routing check
     - 663
   * - `e10 <e10-eco-route-retry.rst>`_
     - m02's ``dmm_meco``, byte for byte that of release 1.2
     - detailed routing, stopped in the retry's first pass: the stopped attempt leaves no signal
       wire, and the retry's count starts with the 3,049 markers carried over
     - +186.6 (global route)
     - -0.1 (global route)
     - 3,049 carried into the retry
     - 
   * - `e11 <e11-eco-route-at-cause.rst>`_
     - m02's ``dmm_meco``, byte for byte that of release 1.2
     - GDS and whole sign-off run, SIGNOFF PASS; two kept clock wires split on a grid line over a
       pin routed again before the route, which ran once
     - +170.8 (final report)
     - +1.7 (sign-off)
     - 0 after eight passes (router and sign-off)
     - 663
   * - `e12 <e12-io-eco-on-dmm.rst>`_
     - ``dmm`` rebuilt on a new machine, the same hold-stage lines and figures as release 1.3's
     - GDS and whole sign-off run against the frozen RTL, SIGNOFF PASS; the same sign-off fails
       on the ECO built from ``dmm_meco`` (equivalence and six gate-level cases, on
       ``stat_overrun``)
     - +183.2 (final report)
     - +2.1 (sign-off)
     - 0 after eight passes (router and sign-off)
     - 705

The 950 MHz grade (``dmm_950``) has runs named f00 and on, with the columns of the base's table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 10 10 10 12

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `f00 <f00-path-plan-950.rst>`_
     - f0ed2be
     - r09's routed database timed at 1052 ps, no build
     - -112.5 (sign-off parasitics)
     - -34,067
     - +4.5 at FF
     - 
     - 
     - 
   * - `f01 <f01-first-build-950.rst>`_
     - 291f3ae and the setup ECO's clock leaf step
     - GDS and whole sign-off run on a development build: SIGNOFF PASS; the spare check misses
       (0.99% of the cells, one cell 25.1 um from a group)
     - +1.2 (sign-off)
     - 0 (sign-off)
     - +3.6 at FF (sign-off)
     - 0
     - 0 after six passes
     - 7,526 final (sign-off)
   * - `f02 <f02-spares-at-36um.rst>`_
     - 1ba135b
     - GDS and whole sign-off run on a development build, spare groups 36 um apart: the spare
       check passes (1.14%, 24.1 um); SIGNOFF FAIL on slew at FF (31 pins of one net, 0.332 ns)
     - +1.8 (setup ECO)
     - 0
     - +2.2 at FF (hold plans)
     - 0
     - 0 after six passes; the hold stage's held route 0 in two sessions
     - 
   * - `f03 <f03-slew-repair.rst>`_
     - 35fd6c0
     - f02's routed database from the clock balance on, with the slew step in the hold stage (one
       net buffered); whole sign-off run: every check passes but the stale pending row of f02
     - +1.9 (sign-off)
     - 0 (sign-off)
     - +2.2 at FF (sign-off)
     - 0 (f02's)
     - 0 (sign-off); the hold stage's held route 0 in two sessions
     - 7,518 final (sign-off)

The metal-only revision (``dmm_meco``) has runs named m01 and on. The last columns give the
touched nets, the layers of their new wires and the markers of the rule check on the copied wires
in each attempt.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 12 18 16

   * - Run
     - Base
     - Stage
     - Nets
     - Layers
     - Markers
   * - `m01 <m01-metal-only-trial.rst>`_
     - r08's routed database
     - trials of the script: the whole database routed (stopped), then every other net held;
       mappings ``aoi21`` and ``oa21``, one and two repeaters; partial sign-off
     - 7 to 9
     - M1 to M4, VIA12 to VIA34 (``oa21``)
     - 8, 1, 0 (``oa21``, two repeaters)
   * - `m02 <m02-metal-only-on-r09.rst>`_
     - r09
     - the change on the signed-off base: released neighbours did not converge in four attempts;
       keep-outs alone converged in two
     - 9
     - M1 to M4, VIA12 to VIA34
     - 6, 0

The low-power revision (``dmm_lp``) has runs named l01 and on.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 18 18

   * - Run
     - Base
     - Stage
     - Setup, hold (ps)
     - Markers
   * - `l01 <l01-gate-plan.rst>`_
     - r09
     - plan of the gates at SS and FF on the sign-off parasitics, six gate sizes: ICGx8DC, 16 ps
       later at SS, 15 macro inputs under 10 ps of hold at FF
     - +11.5 (unchanged), -0.5 at FF before repair
     - not routed
   * - `l02 <l02-power-eco.rst>`_
     - r09
     - the power ECO: 34 cells, 64 nets held-routed in three sessions; hold stage 12 delay cells,
       held route not converging, every signal net routed again (8 passes); sign-off
     - +16.5, +1.8 at FF (hold plans)
     - 8, 2, 0 (held); 0 after 8 passes (whole)
   * - `l03 <l03-whole-die-check.rst>`_
     - r09 (rebuilt, same bytes)
     - the hold stage's whole-die check after its fallback route of every signal net: one M4
       marker against VDD found and routed again with a keep-out; sign-off, SIGNOFF PASS
     - +18.0, +1.1 at FF (sign-off)
     - 0 after the whole route; 1 against VDD in the check, 0 after its repair; 0 in sign-off

`release-1.0 <release-1.0.rst>`_ records the ``make signoff`` of both revisions at commit 6415610. `release-1.1
<release-1.1.rst>`_ records the clean ``make signoff`` of both revisions at commit 1ffab6a, from
an empty build folder, which ended in SIGNOFF PASS for both. `release-1.2 <release-1.2.rst>`_
records the clean ``make signoff`` of the three revisions at commit a940326, from an empty build
folder, which ended in SIGNOFF PASS for all three, and the I/O ECO router's report of 3,049
markers in it.
`release-1.3 <release-1.3.rst>`_ records the clean ``make signoff`` of the four levels at commit
eb6f7b3. `Releases <releases.rst>`_ lists every release with its commit, date, outcome and record,
and keeps what the README said of each.
