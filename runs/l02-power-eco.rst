Run l02: the power ECO of dmm_lp
================================

The first run of the revision's stage (``eco/lp.mk``) on release 1.3's final database of ``dmm``
(run r09, the same bytes), with the gate of the plan (run l01), at 7 threads, in a development
build, with the stage's scripts as committed in 0bf1f56.

The gate session found the 20 macro clock pins and their enables, added 20 ICGx8DC gates and 14
tie cells, and legalized them alone. 64 nets were touched: 14 leaf nets, 20 gated clock nets,
16 enable nets and 14 tie nets (three write enables are shared by the three copies of an epoch).
Their held route converged in three sessions (the rule check after the copy found 8 markers, then
2, then none, each time on a held neighbour that was released into the next session). The
change's wires lie on M1 to M7.

::

    LP cells_added 34 gates 20 ties 14
    LP nets_with_new_guides 64
    LP drc_tiles 10 markers_on_routed_nets 0

Most gates landed within a site row of their pin. The legalizer moved four of them farther, all
at the copy-2 macros beside the drain picker, where the pin channels are full: epoch 0's read
gate to 9.7 um below its pin, and epoch 1's read and write gates 14 um and 10 um to the west. Those
two macros' clocks arrive latest (below), and eight of the 12 hold repairs are at epoch 1's copy 2.

Hold stage
----------

The later macro clocks left 12 endpoints under the stage's 2 ps margin at FF, the worst -9.1 ps
at ``wdata_in[63]`` of epoch 1's copy 2, and one delay cell each repaired them. Setup at SS stayed
at +11.5 ps, on a path that no macro is on.

::

    HOLD 6_0_lp_routed func fast hold_worst_ps -9.1 below_margin 12 failing 5 setup_worst_ps 323.5
    HOLD 6_0_lp_routed func slow hold_worst_ps 13.6 below_margin 0 failing 0 setup_worst_ps 11.5
    HOLD cells_added 12

The held route of the 24 touched nets did not converge: its first session left 4 markers in the
router, and the next three left 1, 1 and 2 corner-spacing markers on M3 against held wires in the
rule check after the copy, each on another neighbour. The stage then fell back to routing every
signal net again from its guides, as designed. Its first session stopped in the third pass at a
clock gate pin without an access point (DRT-1231), and the second routed clean in 8 passes and
about 70 minutes, at 13.2 GB. The repaired database then had no hold miss, and the setup ECO
found nothing to swap.

::

    HOLD 6_1_fill func fast hold_worst_ps 1.8 below_margin 1 failing 0 setup_worst_ps 324.7
    HOLD 6_1_fill func slow hold_worst_ps 16.1 below_margin 0 failing 0 setup_worst_ps 16.5
    ECO swaps 0 taken_back_for_hold 0 slvt_cells 289 of 54159 (0.5%)

The stage took about 190 minutes, most of it in the two sessions of the whole route. That is too
long for the release run (see the Releases record and the README's open items): the next attempt
should keep the copy-2 gates next to their pins, which takes most of the hold repairs and
their held route away.

Clock latency at the macros
---------------------------

From ``make lp-skew`` on the final database and ``make skew`` on ``dmm``'s, mode ``func``, in ps.
The routed gates arrive 15 to 21 ps later at SS than in ``dmm`` where the gate sits at its pin,
and up to 28 ps at the displaced copy-2 gates, against the plan's 11 to 16 ps, which had no wire
on the gated nets. The skew over every register is 39.8 ps at SS and 35.7 ps at FF (``dmm``: 29.9
and 37.1), and 20 macro pins arrive from 411.2 to 429.4 ps at SS, after the flops' 389.6 to 420.2.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Clock pin
     - SS, dmm
     - SS, dmm_lp
     - FF, dmm
     - FF, dmm_lp
   * - ``bank[0]/clk``
     - 390.2
     - 411.3
     - 247.0
     - 259.6
   * - ``bank[1]/clk``
     - 390.5
     - 411.2
     - 247.1
     - 259.4
   * - ``bank[2]/clk``
     - 405.3
     - 425.8
     - 258.5
     - 270.5
   * - ``bank[3]/clk``
     - 404.9
     - 424.9
     - 258.3
     - 269.6
   * - ``bank[4]/clk``
     - 409.7
     - 429.4
     - 267.9
     - 279.0
   * - ``bank[5]/clk``
     - 409.4
     - 429.0
     - 267.7
     - 278.7
   * - ``bank[6]/clk``
     - 400.5
     - 420.6
     - 254.1
     - 265.8
   * - ``bank[7]/clk``
     - 401.0
     - 420.2
     - 254.5
     - 265.2
   * - ``buffer[0].u_copy0/rclk``
     - 396.7
     - 414.3
     - 257.4
     - 268.1
   * - ``buffer[0].u_copy0/wclk``
     - 397.6
     - 415.3
     - 258.2
     - 269.1
   * - ``buffer[0].u_copy1/rclk``
     - 396.8
     - 413.3
     - 257.5
     - 267.1
   * - ``buffer[0].u_copy1/wclk``
     - 397.4
     - 413.4
     - 258.1
     - 267.2
   * - ``buffer[0].u_copy2/rclk``
     - 400.7
     - 420.9
     - 260.8
     - 274.2
   * - ``buffer[0].u_copy2/wclk``
     - 399.8
     - 417.2
     - 259.9
     - 269.2
   * - ``buffer[1].u_copy0/rclk``
     - 398.0
     - 413.1
     - 263.8
     - 272.3
   * - ``buffer[1].u_copy0/wclk``
     - 397.1
     - 413.4
     - 262.9
     - 272.6
   * - ``buffer[1].u_copy1/rclk``
     - 397.9
     - 413.2
     - 264.0
     - 272.4
   * - ``buffer[1].u_copy1/wclk``
     - 397.8
     - 413.3
     - 263.9
     - 272.4
   * - ``buffer[1].u_copy2/rclk``
     - 396.9
     - 425.0
     - 262.8
     - 285.3
   * - ``buffer[1].u_copy2/wclk``
     - 396.0
     - 420.0
     - 261.9
     - 279.1


Own checks
----------

``make lp-count`` against ``dmm``'s final database: 46 instances added (20 gates, 14 ties and 12
delay cells), none removed, resized or moved, 0.08% of 54,558; the 14 macros, the 561 spare cells
and all 272 pins unchanged. ``lp-count-selftest`` fails the count on a copy with 3% of the cells
moved, a spare in use and two pins swapped. The four-state reset, utilization (53.3% final),
floorplan rules, SLVT share (0.5%) and spare checks pass, and the scan shift is listed below.

Sign-off
--------

``make signoff-dmm-lp SIGNOFF_JOBS=10`` on the final database: every check passes but two, and
the run ends in SIGNOFF FAIL.

::

    figures: ... power_mw=69.058 period_ns=1.176 setup_slack_ns=0.016462 hold_slack_ns=0.001837 ...
    FAIL  routing      5 of 7 items passed, 884 s
        fail rules/Lef58EolKeepOut/M4: 1 ... VDD and net22334 at 202.503 5.649 um
        fail rules/Metal_Spacing/M4: 1 ... VDD and net22334 at 202.503 5.649 um
    SIGNOFF FAIL dmm_lp (not signed off): 28 passed; failed: routing, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm`` (release 1.3)
     - ``dmm_lp`` (l02)
   * - Power at the workload (goal at most 78.0 mW)
     - 98.4 mW
     - 69.1 mW
   * - Setup at SS
     - +11.5 ps
     - +16.5 ps
   * - Hold at FF, TT, SS
     - +4.5, +11.0, +17.2 ps
     - +1.8, +13.8, +17.9 ps
   * - Clock slew at TT
     - 40.0 ps
     - 40.8 ps
   * - Static IR drop
     - 2.12%
     - 1.32%
   * - Frozen (placement, outline, pins, pin order)
     - 
     - pass
   * - Equivalence with the patched copy's synthesis, RTL check
     - 
     - pass
   * - Mutants on the patched copy
     - 
     - pass, 7 set aside by rule (idle RAM pins, unused reads, scan mode)

The routing marker is an M4 end-of-line keep-out and spacing fault between a VDD shape and the
signal net ``net22334``, 5.6 um above the south edge, far from every gate. It comes from the hold
stage's whole route, which the router itself ended with no violation; sign-off's rule check finds
it. It is not repaired in this run. The record check fails because ``runs/signoff.csv`` has no row
for a first run of the level, which the release run writes with ``--record``.

By group, the 29.3 mW saved is almost all in the macros (banks 19.50 to 6.40 mW, buffer macros
28.29 to 12.43 mW), as the plan estimated (28.9 mW); the table is in the integration notes,
section Low-power revision dmm_lp.

Not run here: the hand-off views of the revision (``make lp-views``) and the release run.
