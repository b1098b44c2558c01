Release 1.3: make signoff of four levels from an empty build folder
===================================================================

Release 1.3 is commit eb6f7b3. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clone of the
repository at that commit, whose ``build/`` was a link to an empty folder under ``/var/cache``,
with the flow's pinned thread counts (8 for the flow's stages, 12 for the base's detailed route
and hold stage, 8 for ``dmm_950``'s routes, 7 for the metal-only change and the I/O ECO). It built
the base to GDS, then ``dmm_950`` in the background beside ``dmm_meco`` and the I/O ECO
``dmm_eco``, and, once every flow had ended, the views, ``signoff run`` and own checks of all four
levels. It started at 07:09:09 UTC and ended at about 11:49 after about 280 minutes (4 h 40 min,
against 5 hours allowed), and make exited with 0::

    SIGNOFF PASS dmm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmm_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmm_950: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    39 passed, 0 failed

The 39 steps are the four flows, each level's views and sign-off run, and the own checks of each
level; every one passed. ``record`` wrote each level's figures to ``runs/signoff.csv``, the file
committed with this record. Lock is not applicable in a clone outside the project's folder, as in
earlier releases, and ``signoff lock`` passes in the project.

During the first 40 minutes, the whole sign-off run of run f03 (4 jobs) ran beside the base's
flow, which therefore took 96.5 minutes against 92 in release 1.2. A release run of eb6f7b3's
parent, 35fd6c0, had been started and stopped after 16 minutes, because f03 showed that its
pending row for the slew, then stale, would fail sign-off.

Stage times
-----------

From the modification times of each stage's logs in the release's build folder, each stage
counted from the end of the one before it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Minutes
     - Notes
   * - ``dmm``: synthesis, floorplan, placement, clock tree
     - 4.0, 2.8, 10.6, 9.3
     -
   * - ``dmm``: global route, detailed route
     - 11.4, 39.5
     -
   * - ``dmm``: clock balance and hold stage, finish
     - 11.9, 7.2
     - one delay cell, held route in two sessions, as in 1.2
   * - ``dmm_950``: synthesis, floorplan, placement, clock tree with the VT plan
     - 4.0, 2.6, 11.2, 11.7
     - beside ``dmm_meco`` and the I/O ECO from here on
   * - ``dmm_950``: global route, detailed route
     - 19.4, 57.5
     -
   * - ``dmm_950``: clock balance and hold stage with the slew step, finish
     - 17.9, 9.2
     - 30 clock swaps; 7 delay cells and 1 slew buffer, held route in two sessions; 3 setup swaps
   * - ``dmm_meco``: the change, its held route, final report and pictures
     - 16.4
     -
   * - Synthesis of the patched copy
     - 3.7
     -
   * - I/O ECO script, hold stage, finish
     - 85.2, 4.6, 8.6
     - one route, 0 markers after 8 passes
   * - Views, sign-off and own checks of all four levels, side by side
     - about 50
     - from 10:59 to about 11:49
   * - Total
     - about 280
     -

Every level's steps started at once. Memory and swap in use were sampled every 10 seconds over
the whole run: the peak was 47.6 GB of memory and 9.1 GB of swap (11:09, in the step phase). A
32 GB swap file had been added to the machine before the steps began, after the whole sign-off
run of f03 alone was measured at up to 15.1 GB. Without swap, the step phase of four levels at
once does not fit in this machine's 47 GB: that is open for the next release (the steps need a
bound on how many run at once).

Results
-------

- ``dmm``: ``6_final.v`` and ``6_final.def`` are byte for byte those of release 1.2 (same MD5
  sums), so every figure of release 1.2 (= r09) holds: setup +11.5 ps at SS, hold +4.5 ps at FF.
- ``dmm_meco``: ``6_final.v`` and ``6_final.def`` byte for byte those of release 1.2 (= m02).
- ``dmm_eco``: the I/O ECO of e11's script routed once (``ECO clock_nets_rerouted 2``, ``ECO
  routing_markers 0``, ``PASS ECO route_markers: 0 markers after 8 passes``), so it differs from
  release 1.2's: setup +1.7 ps at SS, hold +2.3 ps at FF, +12.0 at TT, +17.0 at SS; 663 instances
  changed (``PASS eco_cells``); skew 39.9 ps at SS and 37.4 ps at FF; 779,976 um of wire; 54,902
  cells; SLVT 0.6%; IR drop 2.12%; 99.3 mW.
- ``dmm_950``: ``6_final.v`` and ``6_final.def`` byte for byte those of run f03, with the same
  hold-stage lines (``HOLD slew net net25848 loads 93 moved 40``). Setup +1.9 ps at SS, hold
  +2.2 ps at FF, +10.5 at TT, +10.9 at SS; clock slew 51.7 ps at TT; IR drop 2.37%; 110.1 mW at the
  workload at 1.052 ns (estimate); 56,702 cells, 6.0% SLVT; utilization 54.1%; skew 47.1 ps at SS
  and 46.6 ps at FF in both modes; ``SCAN PASS: 8 chains shift 1168 bits each at 100 MHz``; spares
  646, 1.14%, farthest cell 24.1 um; frozen ports, pins, pin order and outline against ``dmm``.

The layout picture of ``dmm_950`` is ``runs/dmm_950_final_1.3.png``.

Not done in this run
--------------------

The step phase's memory bound above. Review row G3 stays open in part: the flow's repair still
takes some scan flops to SLVT (24 SLVT flops, latches or clock gates in ``dmm_950``; its hold at
FF in mode shift is +2.2 ps at sign-off).
