Release 1.2: make signoff of three revisions from an empty build folder
=======================================================================

Release 1.2 is commit a940326. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clone of the
repository at that commit, whose ``build/`` was a link to an empty folder under ``/var/cache``,
with the flow's pinned thread counts (8 for the flow's stages, 12 for detailed routing, the hold
stages, the metal-only change and the I/O ECO). Nothing else ran on the machine until the I/O
ECO's detailed route had ended; after that, a trial of the ECO's next script (run e10) and the
rule count below ran beside its last steps. It built the base revision to GDS from the frozen
RTL, the metal-only revision ``dmm_meco`` on the base's final database, the patched copy's
synthesis and the I/O ECO revision ``dmm_eco`` on ``dmm_meco``'s final database, with the views
of each, and ran ``signoff run`` and the own checks of each level beside the next level's flow.
It started at 17:33:43 UTC and ended at 21:43:20 after 249 minutes (4 h 10 min, against 5 hours
allowed), and make exited with 0::

    --- signoff-flow-base: passed
    --- signoff-flow-meco: passed
    --- signoff-flow-eco: passed
    SIGNOFF PASS dmm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmm_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    28 passed, 0 failed

The 28 steps are the three levels' views and sign-off runs and the own checks: for ``dmm``
floorplan-check, utilization, xstate-rtl, xstate-gates, scan-shift, skew and vt-share; for
``dmm_meco`` meco-scan-shift, meco-xstate-gates, meco-skew, meco-utilization and meco-vt-share;
for ``dmm_eco`` eco-count, eco-count-selftest, eco-skew, eco-scan-shift, eco-xstate-gates,
eco-utilization and eco-vt-share. Every one passed.

The sign-off runs had ``--record``, so record wrote its 16 figures of each level to
``runs/signoff.csv`` instead of comparing them (``N/A record: 16 figures were written to
runs/signoff.csv, not compared``); the file that the run wrote is the one committed with this
record. Lock is not applicable in a clone outside the project's folder, as in releases 1.0 and
1.1, and ``signoff lock`` passes in the project.

The I/O ECO's detailed router reported 3,049 markers at the end of its second attempt, and the
flow does not stop on that count. What is known of it is in the ECO's section below.

Stage times
-----------

The times come from the modification times of each stage's logs and results in the release
run's build folder, each stage counted from the end of the one before it. The sign-off of
``dmm`` (17.3 minutes with its views and own checks) ran beside the metal-only change, and that
of ``dmm_meco`` (22.6) beside the I/O ECO.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Stage
     - Minutes
     - Includes
   * - Synthesis
     - 3.3
     -
   * - Floorplan
     - 2.6
     - Macros, pins, scan swap, taps, grid
   * - Placement
     - 10.1
     - Global placement, spares, detailed placement, scan stitch, report and picture
   * - Clock tree
     - 8.4
     - The project's tree, repair, report
   * - Global route
     - 12.4
     - With repair
   * - Detailed route
     - 35.9
     - Passes to 0 markers, fill
   * - Clock balance and hold stage
     - 11.9
     - 37 clock swaps, extraction and four plans, one delay cell, held route in two sessions,
       timing again
   * - Finish
     - 7.6
     - Setup plan (no swap), final report, GDS
   * - Metal-only change
     - 16.7
     - Two attempts of the held route, splice, final report, GDS, pictures
   * - Synthesis of the patched copy
     - 3.1
     -
   * - I/O ECO script
     - 100.5
     - Pins, drivers, repeaters, global route and repair (16), detailed route in two attempts
       (41 and 44)
   * - ECO hold stage
     - 5.9
     - Extraction and four plans, nothing to repair, timing again
   * - ECO finish
     - 7.6
     - Setup plan (2 swaps), final report, GDS, picture
   * - Views, sign-off and own checks of ``dmm_eco``
     - 23.8
     - Views, ``signoff run`` and the 7 own checks, side by side
   * - Total
     - 249.6
     -

Base ``dmm``
------------

The base's final netlist and DEF are byte for byte those of run r09 (same MD5 sums of
``6_final.v`` and ``6_final.def``), so every figure of r09 holds for the release. Its post-route
hold stage gave the lines of r09: one endpoint below the 2 ps margin (``entry_tag[3]`` of tag entry
30 at -3.8 ps), one delay cell, a held route that released ``entry_clk`` of that entry in its first
session and ended with ``HOLD routing_markers 0`` and ``HOLD drc_tiles 2 markers_on_routed_nets
0`` in the second, and on the repaired database::

    HOLD 6_1_fill func fast hold_worst_ps 4.5 below_margin 0 failing 0 setup_worst_ps 323.6
    HOLD 6_1_fill func slow hold_worst_ps 16.2 below_margin 0 failing 0 setup_worst_ps 11.5
    HOLD 6_1_fill shift fast hold_worst_ps 4.5 below_margin 0 failing 0 setup_worst_ps 562.6
    HOLD 6_1_fill shift slow hold_worst_ps 17.2 below_margin 0 failing 0 setup_worst_ps 542.0

Sign-off: ``SIGNOFF PASS dmm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``, with setup +11.5 ps at SS, hold +4.5 ps at FF, +11.0 ps at TT and +17.2 ps at
SS, clock slew 40.0 ps, static IR drop 2.12%, 98.4 mW at the workload, 754,167 um of wire, 54,544
cells placed and 53.2% utilization. Own checks: ``PASS clock_skew slow: 29.9 ps over every
register`` (37.1 ps at FF, both modes; insertion delay 406.4 ps at SS and 263.7 ps at FF),
``SCAN PASS: 8 chains shift 1164 bits each at 100 MHz``, ``XSTATE PASS`` on the RTL and on the
final netlist, ``PASS vt_share: SLVT 0.5% of 54544 cells``, the scan netlist at 49.8% of the core
and the database at 53.2%, and 0 floorplan rules failed.

Metal-only revision ``dmm_meco``
--------------------------------

``6_final.v`` and ``6_final.def`` of ``dmm_meco`` are byte for byte those of run m02, and the
picture of the change equals ``dmm_meco_change_m02.png``. The change took the same course as in
m02: mapping ``oa21`` (the QN net of ``config_valid_s0`` climbs to M5 and M6, so ``aoi21`` was not
taken), spares ``spare_3_oa21_0``, ``spare_24_buf_0`` and ``spare_23_buf_0``, nine nets routed
with every other net held; the first attempt had ``MECO routing_markers 0`` and ``MECO drc_tiles
3 markers_on_routed_nets 6``, and the second, with six keep-outs, ended with ``MECO drc_tiles 3
markers_on_routed_nets 0``. Every wire of the change is on M1 to M4 and VIA12 to VIA34::

    MECO layers_of_the_change M1 M2 M3 M4 VIA12 VIA23 VIA34

Sign-off: ``SIGNOFF PASS dmm_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record``, with equivalence against the patched RTL's synthesis (6 of 6 items), the
patched copy's bench, coverage (100% of lines and branches) and mutants (100%), and [frozen] on
the base's final database (15 of 15 items: base layers, clock tree, outline, pins, pin order and
the layers V4 to M9 unchanged). Setup +11.5 ps at SS, hold +4.7 ps at FF and +17.3 ps at SS,
754,398 um of wire. Own checks on its netlist and database: skew 29.9 ps at SS and 37.1 ps at FF
in both modes, ``SCAN PASS: 8 chains shift 1164 bits each at 100 MHz``, ``XSTATE PASS``, 53.2%
utilization, SLVT 0.5% of 54,544 cells.

I/O ECO revision ``dmm_eco``
----------------------------

The I/O ECO script placed the 130 response pins on M5 from x = 254.844 to 304.380 um, moved their
drivers, placed 277 repeaters and removed the wires of every signal net, as in release 1.1::

    ECO base response_slack_ps 177.3 setup_wns_ps -16.0 hold_wns_fast_ps 7.8
    ECO repeaters 277 of BUFx12f_ASAP7_75t_L at about 80.0 um
    ECO nets_changed 674
    ECO nets_rerouted 54053
    ECO global route before repair response_slack_ps 186.6 setup_wns_ps -39.3 hold_wns_fast_ps 4.5
    ECO global route response_slack_ps 186.6 setup_wns_ps -0.1 hold_wns_fast_ps 10.0

The detailed route's first attempt had 26,548 markers after its first pass and 4,101 after its
second, and stopped 90% into its third pass, at 3,049 markers, on a pin of a clock net that the
ECO had not touched::

    [ERROR DRT-1231] Pin u_write_stage.epoch\[0\].u_tags.entry\[72\].u_gate.u_icg/CLK does not have access point
    ECO no access point at u_write_stage.epoch\[0\].u_tags.entry\[72\].u_gate.u_icg/CLK: clock_sub_tap_3_clk is routed again

The script then removed that clock net's wires, as it was written to, and ran the router again
on the database as the stopped attempt had left it. The second attempt's passes read 29,583,
7,214, 5,903, 3,391, 3,062 and then 3,049 markers in each of the passes 6 to 11, and it ended
there::

    ECO routing_markers 3049

Its markers: 1,539 end-of-line keep-outs, 567 metal spacing, 444 shorts, 358 end-of-line
spacing, 84 cut spacing, 56 rechecks and 1 cut short; 2,052 on M2, 425 on M3, 471 on M4, 16 on
M1 and 85 on the vias; 758 of them against VDD or VSS. They lie over the whole width (x = 0.3 to
354.6 um), most between x = 160 and 280 um. Release 1.1's ECO on r07, with the same route, read
26,440, 4,095, 2,607, 263, 25 and 0 markers.

The count at which the second attempt ended is the count at which the first had stopped, and
its first pass began with it: ``Completing 10% with 3049 violations`` before it had routed
anything, then 29,583 after the pass, which is the first attempt's 26,548 plus about 3,049. By
the log's counts the router carried the stopped attempt's markers over into the second attempt,
whose own markers went to 0. Run e10 showed that the stopped attempt had left no signal wire in
the database, so the second attempt did start from the state of the first.

The rest of the ECO ran on the database that this route wrote. Its hold stage found nothing to repair
at its 2 ps margin::

    HOLD 6_0_io_eco func fast hold_worst_ps 2.3 below_margin 0 failing 0 setup_worst_ps 297.6
    HOLD 6_0_io_eco func slow hold_worst_ps 17.0 below_margin 0 failing 0 setup_worst_ps -1.5
    HOLD nothing to repair: no endpoint below the margin of 2 ps, database unchanged

and the setup plan swapped two cells to SLVT (``ECO before setup_wns_ps -1.5 tns_ps -2.1 failing
2``, ``ECO after setup_wns_ps 1.8 tns_ps 0.0 failing 0``).

Sign-off: ``SIGNOFF PASS dmm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record``, with equivalence against the patched RTL's synthesis (137 of 137 outputs and
4,558 of 4,558 registers' next states proved equal), [frozen] on ``dmm_meco``'s final database
(logic, clock tree, outline and pins: 0 changes; 358 cells added, 299 resized, 267 moved, 45,144
nets routed again), setup +1.8 ps at SS, hold +2.3 ps at FF, +12.6 ps at TT and +17.0 ps at SS
in both modes, clock slew 39.7 ps, static IR drop 2.12%, 99.3 mW, 779,926 um of wire, 54,902
cells placed. Its routing check reads ``opens 0 of 55431 signal nets open``, ``rules 0
violations`` and ``shorts 0 shorts``, its LVS ``shorts 0 shorts`` and ``opens 0 of 55433 nets
open``, and its DRC passes (60,405 markers in the 16 rules that stock blocks break too, not
judged; the deck ran on 63 of the 312 windows). The final report gives the ports::

    ECO final responses slow_slack_ps 171.3
    ECO final status slow_slack_ps 383.0
    ECO final step_bus slow_slack_ps 186.7
    ECO final responses fast_slack_ps 102.4

Own checks: ``PASS eco_cells: 663 instances changed, within 2% of 54558`` (1,091 allowed,
1.22%), ``PASS eco_macros: 14 macros unchanged``, ``PASS eco_spares: 561 spare cells in place,
the 492 unused logic spares still tied with outputs open``, ``PASS eco_pins: 130 response pins
moved by 181.632 um in their order, every other pin unchanged``, the self-test of eco-count
failing as it should on its bad inputs, skew 39.9 ps at SS and 37.4 ps at FF in both modes
(insertion delay 408.1 and 265.1 ps), ``SCAN PASS: 8 chains shift 1164 bits each at 100 MHz``,
``XSTATE PASS``, 53.6% utilization with 0 floorplan rules failed and ``SLVT 0.6% of 54902
cells``.

The router's report against the signed-off database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's final report, with its 444 shorts, did not agree with sign-off's routing and LVS
checks on the same database, so the router's own rule engine was run alone over the whole die of
the ECO's and the base's final databases after the run (``eco/rule_count.tcl``, by hand, in
strips 40 um wide, two threads each)::

    dmm       FULL total 286 types {Corner Spacing} 60 {Min Width} 5 Lef58EolKeepOut 160 {Metal Spacing} 33 Lef58SpacingEndOfLine 28
    dmm_eco   FULL total 398 types {Corner Spacing} 56 Lef58SpacingEndOfLine 40 Lef58EolKeepOut 246 {Metal Spacing} 50 {Min Width} 6

Neither has a short. The base's router had reported 0 markers, so the engine run alone finds
markers of these five kinds on a database that its router called clean, and it finds 112 more of
them on the ECO's. The 3,049 markers of the router's report, and its shorts, are not in the
database that was signed off, which fits the reading of the log above (run e10). The script's
line ``ECO routing_markers 3049`` is therefore wrong after a retry, and the flow does not stop
on that count, so this went on to sign-off unremarked until the log was read. Open for the next
run: the retry is to run in a session of its own, and the flow is to stop on a router count that
is not 0.
