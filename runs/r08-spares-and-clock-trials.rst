Run r08: spare cells, the clock rule and the post-route clock balance, as trials
================================================================================

The next revision of the base carries spare cells, routes the clock trunk and spine on a
double-spacing rule and balances the routed tree against its extraction. Run r08 is the set of
trials that decided those three steps, each on the frozen RTL (33407f4) and the floorplan of
r07, in work folders of their own at 4 threads. None of them went through sign-off.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement, ahead of the scan stitch, and places 33 groups
of 17 cells and a tie on the grid of the specification (section Spare cells)::

    SPARES AO21x1 33, AO22x1 33, AOI21x1 33, BUFx2 66, INVx1 99, NAND2x1 66, NOR2x1 66, OA21x2 33, OAI21x1 33, SDFHx1 66, TIELOx1 33, XOR2x2 33
    SPARES 33 groups, 7 dropped, 561 spare cells and 33 ties, 69.8 um2, 1.12% of 52996 standard cells
    Scan stitch: 4591 flops in 8 chains of 574, 574, 574, 574, 573, 574, 574, 574

A reference run of the same stages without spares, also at 4 threads, gave r07's figures
exactly, so the differences below are the spares' own.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r07
     - With spares
   * - Placement WNS / TNS (ps)
     - -75.0 / -12,049.6
     - -74.6 / -11,905.2
   * - Cells / cell area (um2)
     - 52,467 / 6,971.9
     - 53,061 / 7,041.7
   * - Registers on the clock tree
     - 4,525
     - 4,591
   * - Clock tree spread, estimate at SS / FF (ps)
     - 42.5 / 31.7
     - 48.7 / 37.3
   * - Skew estimate at global route, SS / FF (ps)
     - 47.5 / 34.9
     - 54.5 / 41.1
   * - Global route overflow, wire (um)
     - 0, 854,972
     - 0, 857,531
   * - Setup after global route repair (ps)
     - -0.161
     - -0.714
   * - Hold buffers at global route
     - 110
     - 86

Every logic cell outside the pin channels lies within 24.8 um of a group (99th percentile
21.0 um, median 13.9 um, ``scripts/spare_reach.py`` on the global-route database), and the
register ``stat_overrun`` is 19.1 um from group 3. ``signoff run --only structure,equiv`` on the
global-route database passed with no listing: the open outputs and tied inputs need no [[allow]],
and the 33 extra register points are the spare flops (``4558 of 4558 registers' next states
proved equal``). A first version left the spares' supply pins unconnected, since
``global_connect`` skips dont_touch instances, and failed the placement check; the script now
connects them itself.

The estimated skew grows by 6 to 7 ps with the spares. A trial with the spare logic but no spare
flops gave 55.3 ps, so the growth comes from the tree's response to a small change of placement,
not from the 66 extra sinks. With r07's routed skew at 76.6 ps, the spares alone would likely
break the 80 ps limit, so the clock steps below are needed with them.

Clock tree on the routed database
---------------------------------

The arrivals of every register in r07's routed database (sign-off's SPEF) against the estimate of
the tree step, by region of the spine, at SS:

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 8 8 8 8 8

   * - Region
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Estimate, mean (ps)
     - 396.7
     - 411.8
     - 408.5
     - 410.3
     - 418.0
     - 410.8
     - 407.0
     - 410.3
   * - Routed, mean (ps)
     - 420.5
     - 448.9
     - 445.0
     - 450.8
     - 466.2
     - 458.8
     - 441.3
     - 435.5
   * - Of the gap, trunk and spine (ps)
     - 32.1
     - 32.8
     - 35.0
     - 35.0
     - 39.9
     - 39.8
     - 36.3
     - 35.3

The trunk and spine's lengths match the estimate. Their delay comes from coupling on M6, where
they ran at minimum spacing. The twelve latest registers are single-flop clones of address-map
and write-data clock gates near x = 203 to 241 um, already the latest at the tree step.

``create_ndr -name clock_double_spacing -spacing {M2:M7 *2} -width {M2:M7 *1}`` with
``assign_ndr`` on the ten trunk and spine nets was honoured by global routing, which moved them
from M6 to M4 with no overflow (858,697 um of wire), and by detailed routing, whose first two
passes left every straight segment of those nets at least 72 nm from its neighbour (24 to 32 nm
in r07) and about as many markers as r07 (5,672 after pass 1, against 5,531). The middle spine
net then extracted at 30.0 fF, 12.0 fF of it coupling, and the trunk and spine tracked the
estimate within -0.6 to +5.3 ps. The skew alone fell only to 70.8 ps at SS, because the region
trees keep their own error.

``flow/clock_balance.tcl`` on r07's routed database chose 52 LVT to SLVT swaps of clock tree
cells in 7 minutes::

    CLOCK after arrival 412.7 to 442.7 ps skew 30.0 ps setup_wns_ps 17.8 hold_wns_fast_ps 1.0
    CLOCK swaps 52

Timed in sta with the swaps, one corner a session, with r07's parasitics (extraction after the
swaps gave the same SPEF but for the 168 lines that name the swapped cells):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r07
     - With 52 swaps
   * - Skew over every register, SS / FF (ps)
     - 76.6 / 53.3
     - 30.0 / 37.6
   * - Mode func setup / hold at SS (ps)
     - +1.9 / +7.0
     - +17.8 / +9.2
   * - Mode func hold at FF (ps)
     - +1.9
     - +3.9
   * - Mode shift hold at SS / FF (ps)
     - +27.4 / +3.8
     - +19.6 / +3.9
   * - Register clock pin slew at TT (ps)
     - 41.7
     - 41.6

The three together
------------------

Last, the spare trial's clock tree database was routed with the rule, global routing at 8 threads
and detailed routing at 12, as the flow pins them, and the balance step ran on the result. Global
routing ended with no overflow (860,808 um of wire) after inserting 105 hold buffers, and detailed
routing with no marker after six passes (24,015 markers after the first). The project's skew check
on the routed database, with the balance step's extraction:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Routed
     - After 37 swaps
   * - Skew over every register, SS / FF (ps)
     - 65.9 / 49.8
     - 29.9 / 37.1
   * - Insertion delay, SS / FF (ps)
     - 414.8 / 266.3
     - 406.4 / 263.7
   * - Setup at SS / hold at FF, the balance step's timing (ps)
     - +14.4 / -4.8
     - +11.5 / -4.8

Both modes gave the same skew. The routed layout is ``dmm_route_r08.png``. With the rule, the routed skew of the base with spares is 65.9 ps,
10.7 ps under r07's without spares, and the balance takes it to 29.9 ps. Hold at FF misses by
4.8 ps on this routed database, whose hold was repaired only at global route, so the next base
needs the hold stage after detailed routing that the ECO has.

Not checked in r08: sign-off on any of these databases, the hold stage on the base, and the steps
together to GDS. ``flow/eco_plan.tcl`` wrote its swap list without quoting,
so a name with escaped brackets would have stopped ``flow/eco.tcl``; both lists are now written
as Tcl lists.
