f02: dmm_950 with its spare groups 36 um apart
==============================================

Run f01 met every target of the grade but the spare cells: with ``dmm``'s 40 um between groups,
its 561 spares were 0.99% of its 56,807 cells, and one cell lay 25.1 um from a group, where the
plan allows 1 to 2% and 25 um. The grade ends with about 4% more cells than ``dmm`` after repair,
so the same plan falls just short of both. Run f02 gives the grade 36 um between groups
(``DMM_SPARE_COLUMN_UM``), which brings a cell at the south core edge within 18 + 5 um of a group
and adds about a tenth of the groups. Everything else is f01's flow at commit 1ba135b, from
placement on, on a development build at 8 threads, with f01's synthesis and floorplan.

The spares at placement::

    SPARES 38 groups, 6 dropped, 646 spare cells and 38 ties, 80.3 um2, 1.24% of 55164 standard cells

Every stage then differed from f01, since the groups take other places and global placement
starts from them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f01
     - f02
   * - VT plan: swaps, setup before and after, SS
     - 2,779 (5.0%), -305.4 to -157.7 ps
     - 2,870 (5.2%), -280.9 to -156.6 ps
   * - Setup after the clock tree's repair, hold
     - -0.8 ps, +3.7 ps
     - -1.1 ps, +5.4 ps
   * - Setup after global route's repair, overflow
     - +0.01 ps, 0
     - +0.03 ps, 0
   * - Detailed route
     - 6 passes, 62.1 min
     - 6 passes (24,867, 5,738, 4,622, 305, 40, 0), 51.4 min
   * - Routed skew, after the clock balance
     - 95.3, 54.9 ps (16 swaps)
     - 75.4, 47.1 ps (30 swaps)
   * - Hold stage
     - nothing to repair
     - 7 delay cells, held route in two sessions, then +2.2 ps at FF
   * - Setup ECO
     - 5 swaps and one clock leaf, -7.2 to +1.2 ps
     - 3 swaps, -9.3 to +1.8 ps

The hold stage's held route ran with the count check of ``flow/route_markers.py`` in each of its
sessions::

    HOLD routing_markers 0
    PASS HOLD route_markers: 0 markers after 3 passes
    HOLD drc_tiles 7 markers_on_routed_nets 11
    HOLD routing_markers 0
    PASS HOLD route_markers: 0 markers after 3 passes
    HOLD drc_tiles 7 markers_on_routed_nets 0

Sign-off and own checks
-----------------------

``signoff run signoff/dmm_950.toml`` on the final database, in a copy of the repository as for
f01, ended in ``SIGNOFF FAIL dmm_950 (not signed off): 27 passed; failed: electrical`` after 18
minutes at 8 jobs::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 31 pins over; worst _58289_/A1 0.332 ns (at most 0.32), _58287_/C 0.332 ns (at most 0.32)
            fail slew/shift/FF: 31 pins over; worst _58289_/A1 0.332 ns (at most 0.32), _58287_/C 0.332 ns (at most 0.32)

All 31 pins are loads of ``net25848``, which the BUFx10 ``place25849`` drives to 94 loads. The slow
and typical corners have no pin over the limit. The flow's repair keeps slews 10% under the limit
on estimated wires, and this net's extracted slew at FF ends 4% over it, so a repair of the
routed database's slew at FF is still missing from the grade's flow. Every other check passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f01
     - f02
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL on slew at FF, 27 passed
   * - Setup at SS
     - +1.16 ps
     - +1.85 ps
   * - Hold at FF, TT and SS
     - +3.6, +11.3, +3.2 ps
     - +2.2, +10.5, +10.9 ps
   * - Skew over every register, SS and FF (``make skew-950``)
     - 54.9, 53.6 ps
     - 47.1, 46.6 ps
   * - Clock slew at the register pins, TT
     - 34.8 ps
     - 51.7 ps
   * - Static IR drop, VDD and VSS
     - 2.37%, 2.07%
     - 2.37%, 2.07%
   * - Power at the workload, TT, 1.052 ns (estimate)
     - 110.3 mW
     - 110.1 mW
   * - Standard cells, SLVT share
     - 56,807, 5.5%
     - 56,701, 6.0%
   * - Spares (``make spares-950``)
     - FAIL: 561, 0.99%, 25.1 um
     - PASS: 646, 1.14%, 24.1 um
   * - Utilization, final
     - 54.2%
     - 54.1%
   * - Scan shift, four-state reset, floorplan rules
     - pass
     - pass: 8 chains, no unknown control output, 0 rules failed

The run shows that 36 um between groups meets the spare plan at the grade's size, and that the
grade's timing closes with it too, but it is not signed off. Both misses stand in
``signoff/pending``: the spares of f01, the signed-off build, and the slew at FF of f02, the build
of the flow as committed.

Not run
-------

The hand-off views of f02 were not written (those of f01 were). The slew at FF was not repaired,
and no third build was made.
