r03: first route to GDS
=======================

The first run of the block from synthesis to GDS, with the flow of commit a14db3e. It decided
the placement padding and the routing layer reserve, gave the first routed database and GDS, and
was the base of the first whole sign-off run. The RTL is that of commit c8ed5d9, as in r01 and
r02.

Cause and fix
-------------

The first detailed-routing pass of r02 ended with 38,669 markers, 10,809 of them M2 end-of-line
keep-out and 4,110 M2 shorts, and its second pass ran at about 10% in 10 minutes. Global routing
had put 46.5% of the M2 capacity to use (the highest of all layers), while M5 and M7 carried 16%
and 2%. The cells sit tightly under the centre and the strip's traffic runs east to west on M2,
M4 and M6, so M2 was short of room for both the pin access and the through wires.

Two changes went into this run. Every cell is padded by one site on both sides in global and
detailed placement, and global routing keeps 40% of M2 and 25% of M3 in reserve while M4 and M6
give up 10%. Three reserves were tried by global routing the same clock-tree database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reserve (M2, M3, M4, M5, M6, M7)
     - Overflow
     - M2 demand
     - M4 and M6 demand
   * - 0.25, 0.25, 0.15, 0.15, 0.15, 0.15 (r02)
     - 0
     - 300,637
     - 309,605 and 239,890
   * - 0.45, 0.30, 0.15, 0.15, 0.15, 0.15
     - not finished after 30 min (stopped)
     -
     -
   * - 0.40, 0.25, 0.10, 0.15, 0.10, 0.15 (taken)
     - 0
     - 238,390
     - 330,673 and 280,150

The flow's own branch of the functional SDC now gives ``scan_en`` no input delay instead of half a
period. In r02 the flow timed ``scan_en`` at the core clock against the clock-gate enables and
spent most of its post-route repair there. Sign-off reads the file without that branch.

Placement and clock tree
------------------------

Global placement did not reach its routability target and reverted to its least congested
iteration (routing congestion 1.135, target density 0.67), then stopped on a divergence at an
overflow of 0.15. Legalization moved cells 0.2 um on average and 11.6 um at most. The padding
cost about 18 ps of placed setup against r01::

    detailed place report_wns    wns max -36.20
    detailed place report_tns    tns max -158.86

After the clock tree and its repair at both corners::

    REPORT slow registers 4508 arrival min 361.9 mean 402.2 max 447.1 ps, spread 85.2 ps
    REPORT fast registers 4508 arrival min 224.3 mean 247.3 max 274.4 ps, spread 50.1 ps
    REPORT setup_wns_slow_ps 0.3 tns 0.0
    REPORT hold_wns_fast_ps 9.3 slow 21.9
    REPORT cells 55182 slvt_pct 0.6

The register arrivals spread 15 ps more than in r02.

Global route
------------

Global routing ended with no overflow in 18 minutes, with 857 mm of wire::

    M2              461634        238123           51.58%             0 /  0 /  0
    M4              660156        329411           49.90%             0 /  0 /  0
    M6              620695        282118           45.45%             0 /  0 /  0

The repair after global route took 40 minutes and ended at -52.4 ps with 139 failing endpoints
in its own session. The flow's report written after the repair is worse, as in r02, and the
cause of the difference is not yet diagnosed::

    global route report_wns    wns max -202.85
    global route report_tns    tns max -22565.68

Its worst path runs from ``u_commit.fill_epoch`` through the refill tree to the candidate index
of bank 4, and 318 ps of it is one ``BUFx2`` (``place19158``, from timing-driven placement)
driving 14.6 fF of wire. The other failing paths end at the candidate registers and at
the enables of the tag-entry clock gates of both epochs.

Detailed route
--------------

The first pass ended with 28,874 markers in 39 minutes on 8 threads, against 38,669 in 51
minutes in r02. M2 end-of-line keep-out fell from 10,809 to 7,866 and M2 shorts from 4,110 to
1,892. A run bounded to six passes was stopped in its second pass, which advanced about 10% in
5.6 minutes, because six passes would not have ended within the session. The database was routed
again from the global route with the bound at two passes (iterations 0 and 1), which took 66
minutes and left 6,343 markers::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    178      0     67      0     14      0      3      0
    EOL                  0    411      0     95      0    162      0      6      0      7      0      0
    Metal Spacing       32    150      0    866      0    275      0     13      0      7      0      0
    Recheck              2    153      0     96      0     13      0      0      0      0      0      0
    Short                0    364      7    198      4    280      1      4      0      6      1      1
    eolKeepOut           0   1779      0    329      0    765      0     33      0     21      0      0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Detailed route
     - r02
     - r03
     - Change
   * - Markers after the first pass
     - 38,669
     - 28,874
     - -25%
   * - Time of the first pass (8 threads)
     - 51 min
     - 39 min
     - -24%
   * - Markers after the second pass
     - not reached
     - 6,343
     -
   * - Wire after the second pass
     -
     - 745 mm
     -

The second pass removed 78% of the markers, so the next run should be given more passes and the
time for them. The markers left are spread over the dense logic, most on M2 and M3.

Timing after routing
--------------------

The flow's final report, with its own extraction at the slow corner, gives::

    finish report_wns    wns max -248.21
    finish report_tns    tns max -28088.22
    core_clk period_min = 1424.21 fmax = 702.14

The worst path is the one of the global route, from ``u_commit.fill_epoch`` through the refill
tree to the candidate index of bank 4. It has 20 gates between the two registers, and it takes
1,268 ps from the clock-to-output to the D pin, of which 126 ps is ``place19158`` (a BUFx2 driving
16.9 fF). The refill of the drain picker does not fit the period at this spread of the cells, so
this run calls for an RTL change on that path (a shallower refill, or per-bank copies of the epoch
select and of the candidate compare), and RTL freeze is not declared.

Clock skew
----------

``make skew`` on the final database with the flow's SPEF::

    flops   4508 pins, arrival 380.7 to 481.8 ps, skew 101.1 ps
    macros    20 pins, arrival 348.8 to 381.4 ps, skew 32.6 ps
    FAIL clock_skew slow: 133.0 ps over every register (at most 80 ps)
    FAIL clock_skew fast: 93.3 ps over every register (at most 80 ps)

The register arrivals against x (R4), at SS, in 50 um columns:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - x (um)
     - Flops
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - 0 to 50
     - 209
     - 405.0
     - 435.5
     - 477.2
   * - 50 to 100
     - 865
     - 384.8
     - 435.7
     - 476.9
   * - 100 to 150
     - 593
     - 380.7
     - 422.8
     - 477.5
   * - 150 to 200
     - 1,121
     - 384.8
     - 441.1
     - 481.8
   * - 200 to 250
     - 504
     - 417.3
     - 450.6
     - 481.5
   * - 250 to 300
     - 594
     - 397.3
     - 439.7
     - 479.7
   * - 300 to 350
     - 622
     - 401.6
     - 428.6
     - 474.0

The column means differ by 28 ps, while each column spreads over 60 to 100 ps, so the skew comes
from the leaf levels and the gated branches in every part of the strip, not from the trunk along
it. The skew grew from 74.8 ps over the flops after the clock tree in r02 to 101.1 ps after
routing in r03.

Own checks
----------

From ``make signoff``: floorplan and utilization rules pass (the scan netlist fills 49.8% of the
core, the final database 53.6%), SLVT is 2.4% of 56,028 cells, and the four-state reset passes on
the RTL and on the final netlist. Skew fails at both corners, as above.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran the flow (up to date), the views, the whole sign-off
run and the own checks on the GDS of this run, and ended with ``8 passed, 2 failed`` (the sign-off
command and the skew check). The sign-off command took 17 minutes with 12 jobs::

    SIGNOFF FAIL dmm (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Miss
   * - slack
     - setup/func/SS -248.2 ps, 469 of 10,367 endpoints, -28.09 ns in all. Hold is met in every
       mode and corner, worst +3.0 ps.
   * - electrical
     - 174 pins over the 320 ps slew limit at SS, 84 at FF, worst 586 ps at ``place19158/A``
   * - clocks
     - 67.4 ps of slew at TT (at most 60 ps) at 9 register clock pins
   * - routing
     - the router's markers, 786 shorts among them
   * - lvs
     - 404 shorts traced in the GDS, one of them VDD to VSS
   * - drc
     - 11 rules broken in the 61 windows that the deck ran on (M4.AUX.3 184, M4.S.1 158, M4.S.2
       141 and 8 more), at the router's markers
   * - ir
     - VDD 7.46% and VSS 6.03% at buffer macro ``u_write_stage.epoch[0].u_copy2``, with the bumps
       as the only feeds

Everything else passed: lock, design, bench, coverage (137 of 137 lines, 32 of 32 branches),
mutants (30 of 30 and 20 of 20), gatesim (24 runs), size, equiv, rtl, structure, crossings,
placement, macros, grid, power (97.4 mW at the workload), corners, parasitics, sdc, constrained
and exceptions. The figures are in ``signoff.csv``. Every miss stands in ``signoff/pending``.

Not checked
-----------

The IR drop is not confined to the buffer macros. Over the whole strip VDD drops 20.3 mV (2.9%)
on average and more than 3% somewhere in every 25 um column, so the mesh and its feeds fall short
everywhere at the 97.4 mW that the power check gives, and the buffer macros, which have no M9
straps of their own, most. A change of the grid was not tried in this run.

The deck ran on 61 of the die's 304 windows, so the DRC count is a sample. The timing of the ECO
revision was not run.

Next
----

The refill of the drain picker needs an RTL change before RTL freeze. Detailed routing needs more
passes, which the second pass's 78% reduction suggests will converge. The clock tree needs its
leaf levels balanced against the gated branches, and the buffer macros need a look at their
supply straps.
