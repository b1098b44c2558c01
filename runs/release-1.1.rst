Release 1.1: make signoff of both revisions from an empty build folder
======================================================================

Release 1.1 is commit 1ffab6a. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clone of the
repository at that commit, whose ``build/`` was a link to an empty folder under ``/var/cache``,
with the flow's pinned thread counts (8 for the flow's stages, 12 for detailed routing and the
ECO). It built the base revision to GDS from the frozen RTL, the ECO revision on the base's final
database with the hold stage, and the views of both, then ran ``signoff run`` on ``dmm`` and
``dmm_eco`` and every own check. It started at 05:46:48 UTC, ended at 10:13:22 after 266 minutes
(4 h 26 min, against 5 hours allowed), and make exited with 0::

    --- signoff-flow: passed
    --- signoff-views: passed
    SIGNOFF PASS dmm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    --- signoff-dmm: passed
    --- eco-views: passed
    SIGNOFF PASS dmm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    --- signoff-dmm-eco: passed
    --- eco-count: passed
    --- eco-count-selftest: passed
    --- eco-skew: passed
    --- eco-scan-shift: passed
    --- eco-xstate-gates: passed
    --- eco-utilization: passed
    --- eco-vt-share: passed
    --- floorplan-check: passed
    --- utilization: passed
    --- xstate-rtl: passed
    --- xstate-gates: passed
    --- scan-shift: passed
    --- skew: passed
    --- vt-share: passed
    19 passed, 0 failed

Both sign-off runs had ``--record``, so record wrote its 16 figures of each level to
``runs/signoff.csv`` instead of comparing them (``N/A record: 16 figures were written to
runs/signoff.csv, not compared``). The file it wrote is byte for byte the one committed at
1ffab6a, from runs r07 and e08. Lock is not applicable in a clone outside the project's folder,
as in release 1.0, and ``signoff lock`` passes in the project.

Stage times
-----------

The times come from the logs of each stage. Trial runs of the next base revision ran on the same
machine at 4 to 12 threads during most of this run, and the load average stood near 20 on the 15
cores during both detailed routes. They were paused during the last passes of the ECO's route and
during sign-off. Detailed routing therefore took 53 minutes for the base and 54 minutes in the
hold stage, against 36 minutes in r07 and 45.5 minutes in e08 on a quieter machine.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Stage
     - Minutes
     - Includes
   * - Synthesis
     - 4.6
     -
   * - Floorplan
     - 2.8
     - Macros, pins, scan swap, taps, grid
   * - Placement
     - 12.0
     - Global and detailed placement, scan stitch, report and picture
   * - Clock tree
     - 10.6
     - The project's tree, repair, report
   * - Global route
     - 11.4
     - With repair
   * - Detailed route
     - 53.3
     - Ten passes at most (eight run), fill
   * - Finish
     - 10.2
     - Setup ECO plan (no swap), final report, GDS
   * - ECO: I/O ECO script
     - 66.2
     - Pins, drivers, repeaters, global route and repair, detailed route of every signal net
   * - ECO: hold stage
     - 58.5
     - Extraction and four plans (2.6), delay cells and routing (53.9), timing again (2.1)
   * - ECO: finish
     - 9.6
     - Setup ECO plan, final report, GDS, picture
   * - Views, sign-off and own checks
     - 27.3
     - Views of both revisions, ``signoff run`` on both and the 14 own checks, side by side
   * - Total
     - 266.5
     -

Results
-------

Both revisions came out the same as the runs whose figures the README gives. The final netlist
of ``dmm`` is byte for byte that of run r07, and the final netlist of ``dmm_eco`` that of run
e08, so every figure of those runs holds for release 1.1. The main figures of the two sign-off
runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm``
     - ``dmm_eco``
   * - Setup slack at SS
     - +1.9 ps
     - +0.4 ps
   * - Hold slack (worst corner)
     - +1.9 ps
     - +8.2 ps
   * - Power at the workload (estimate)
     - 98.1 mW
     - 99.0 mW
   * - Wire length
     - 749,298 um
     - 779,311 um
   * - Cell area
     - 7,189.5 um2
     - 7,289.2 um2

The ECO's log lines of the hold stage are those of e08: 50 endpoints below the 10 ps margin on
the I/O ECO's routed database (worst -10.0 ps at SS and -6.1 ps at FF, the one failing endpoint
``scan_in[2]``), 51 delay cells added, ``HOLD routing_markers 0``, and on the repaired database::

    HOLD 6_1_fill func fast hold_worst_ps 8.2 below_margin 8 failing 0 setup_worst_ps 295.6
    HOLD 6_1_fill func slow hold_worst_ps 26.1 below_margin 0 failing 0 setup_worst_ps 0.4
    HOLD 6_1_fill shift fast hold_worst_ps 8.2 below_margin 8 failing 0 setup_worst_ps 562.6
    HOLD 6_1_fill shift slow hold_worst_ps 26.1 below_margin 0 failing 0 setup_worst_ps 542.1

The own checks on ``dmm_eco`` gave ``PASS eco_cells: 675 instances changed, within 2% of
53872``, ``PASS clock_skew slow: 71.7 ps over every register`` (49.8 ps at FF, both modes),
``SCAN PASS: 8 chains shift 1148 bits each at 100 MHz``, ``XSTATE PASS``, 53.3% utilization with
0 floorplan rules failed and ``SLVT 0.4% of 54245 cells``. Those on ``dmm`` gave skew 76.6 ps at
SS and 53.3 ps at FF, the same scan and four-state results, 53.0% and ``SLVT 0.3% of 53858
cells``.

Earlier attempts
----------------

Four release runs from an empty build folder were started before this one and stopped, so none
of them ended. Those at e569896, fb72f0d and 99f8ba0 were stopped during the base's flow, each
time because a trial of the hold stage on e07's database showed that the stage at that commit
would fail. The one at 201785e, whose design inputs are those of 1ffab6a, was stopped because it
could not end within the working session.
