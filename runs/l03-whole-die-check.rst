Run l03: dmm_lp with the whole-die check of the hold stage's fallback route
===========================================================================

The detailed router's own count does not cover every rule against a supply net's shapes. The hold
stage therefore checks its fallback route of every signal net again over the whole die
(``flow/route_check.tcl``, ``ROUTE_CHECK`` in ``flow/flow.mk``): the signal nets at a marker
against a supply net's shapes are routed again with every other net held and a keep-out at the
marker, their wires are copied back, and the stage fails unless the last check has no such
marker. In the runs so far only ``dmm_lp``'s hold stage has taken that fallback; the other
levels' hold stages converged in the held route.

Run l03 rebuilt ``dmm`` and ``dmm_lp`` from an empty build folder on a new machine at commit
0f60f0f, ``dmm_lp`` at 7 threads (``LP_CORES``), in a development build.

The base
--------

``make finish`` (2026-12-30, 02:17 to 03:54 UTC) reproduced ``dmm`` of release 1.3 byte for byte::

    5dc27eaee56772594bb875dfb1e3cfcc  6_final.v
    04e732fd5b42ef4aab4cd934ddeaf715  6_final.def

The check on a good and a bad input
-----------------------------------

``make route-check-selftest`` (about 10 minutes at 8 threads) runs the check and its repair on
the base's final database and on a copy in which two routed signal nets each get an extra M4 wire
over a VDD via-stack pad (``flow/route_check_bad.tcl``)::

    BAD net _06096_: an M4 wire over the VDD shape at 62.052 38.640 um
    BAD net net22798: an M4 wire over the VDD shape at 191.652 39.150 um
    good: CHECK check_read 290 markers, of which between supply nets 0, without a supply net 290
    good: CHECK check_whole_die markers 0
    bad:  CHECK check_whole_die markers 2
    bad:  CHECK check_marker Short M4 60.988 38.628 63.116 38.652 net:VDD net:_06096_: route again _06096_
    bad:  CHECK check_marker Short M4 191.600 39.138 191.704 39.162 net:VDD net:net22798: route again net22798
    bad:  CHECK routing_markers 0 (held route of the two nets, keep-outs 2)
    bad:  CHECK drc_tiles 3 markers_on_routed_nets 0
    bad:  CHECK check_whole_die markers 0 (second check)
    PASS selftest route-check: no marker on the final database; markers on the two bad nets, which the repair routed again clean

The checker run bare on the whole die reports 290 markers on ``dmm``'s final database, which
sign-off's routing check passes with none; all 290 are between signal or clock nets, none on a
supply net. A check that counted every marker would fail on that good input, so the check counts
only markers against a supply net's shapes and leaves the rules between routed nets to the
router's own count. That is a weakness: a marker between two routed nets that the router misses
and sign-off finds would still reach sign-off.

dmm_lp
------

``make lp`` on that base, at 7 threads. The gate session and the held route of the gated nets
took 23 minutes, as in l02 (34 cells, 64 nets). The hold stage added 12 delay cells and took 173
minutes: the held route of their nets did not converge (4 router markers, then three rule-check
markers on M3 against held neighbours), so every signal net was routed again. Its first session
stopped at a clock gate pin without an access point (DRT-1231, 62 minutes), and the second ended
with no router violation (69 minutes). The whole-die check then found one marker against VDD,
where sign-off's routing check had reported one on l02's database (M4, ``net22334`` at 202.503,
5.649 um)::

    CHECK check_whole_die markers 1
    CHECK check_marker Lef58EolKeepOut M4 202.503 5.640 202.504 5.658 net:VDD net:net22334: route again net22334
    CHECK keepouts 1
    CHECK routing_markers 0
    CHECK drc_marker M3 239346 6029 239364 6029 {net:net22334 net:net22016}: release net22016
    CHECK drc_marker M3 228582 5603 228600 5606 {net:net22016 net:net18938}: release net18938
    CHECK drc_tiles 2 markers_on_routed_nets 0
    CHECK check_read 294 markers, of which between supply nets 0, without a supply net 294
    CHECK check_whole_die markers 0

The held route of ``net22334`` with a keep-out at the marker converged in three sessions, each
releasing the held neighbour at the last M3 marker of the rule check after the copy. The second
whole-die check had no marker against a supply net; its 294 other markers are between routed
nets, left to the router's count as on the base. The check and its repair took about 15 minutes
(06:52 to 07:07 UTC). The repaired database had no hold miss and the setup ECO found nothing to
swap::

    HOLD 6_1_fill func fast hold_worst_ps 1.1 below_margin 4 failing 0 setup_worst_ps 323.8
    HOLD 6_1_fill func slow hold_worst_ps 16.5 below_margin 0 failing 0 setup_worst_ps 18.0
    ECO swaps 0 taken_back_for_hold 0 slvt_cells 289 of 54159 (0.5%)

The whole flow of the level took about 197 minutes (l02: about 190).

Sign-off
--------

``make signoff-dmm-lp SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on the final database, 24 minutes::

    PASS  routing      6 of 6 items passed, 876 s
    PASS  drc          3 of 3 items passed, 1434 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=69.059 period_ns=1.176 setup_slack_ns=0.018044 hold_slack_ns=0.00109 ...
    SIGNOFF PASS dmm_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 16 figures are the ``dmm_lp`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm_lp`` (l02)
     - ``dmm_lp`` (l03)
   * - Sign-off
     - SIGNOFF FAIL: routing (the M4 marker), record
     - SIGNOFF PASS, 29 checks
   * - Power at the workload (goal at most 78.0 mW)
     - 69.1 mW
     - 69.1 mW
   * - Setup at SS
     - +16.5 ps
     - +18.0 ps
   * - Hold at FF, TT, SS
     - +1.8, +13.8, +17.9 ps
     - +1.1, +13.8, +17.9 ps
   * - Clock slew at TT
     - 40.8 ps
     - 40.8 ps
   * - Static IR drop
     - 1.32%
     - 1.32%

Hold at FF is +1.1 ps, at ``wdata_in[12]`` of epoch 1's copy 2 of the write buffer, from
``write_data_s1[12]``; four endpoints of that macro are under the hold stage's 2 ps margin
(+1.09 to +1.82 ps), none failing.

Own checks
----------

On the final database (``make lp-count lp-skew lp-utilization lp-vt-share lp-spares
lp-scan-shift lp-xstate-gates``), all pass:

- ``lp-count``: 46 instances added (20 gates, 14 ties, 12 delay cells), none removed, resized or
  moved, within 2% of 54,558; the 14 macros, the 561 spare cells and all 272 pins unchanged.
- ``lp-skew``: 40.2 ps at SS and 37.1 ps at FF over every register, the same in mode ``shift``.
  The 20 macro clock pins arrive from 411.4 to 431.3 ps at SS and 259.5 to 287.0 ps at FF.
- ``lp-utilization``: 53.3% final; the floorplan rules pass. ``lp-vt-share``: SLVT 0.5% of
  54,590 cells. ``lp-spares``: 561 spare logic cells, 1.03%, the farthest logic cell 24.8 um from
  a group.
- ``lp-scan-shift``: 8 chains shift 1,164 bits each at 100 MHz. ``lp-xstate-gates``: no unknown
  control in 64 clocks after a reset of 4 clocks.

Also run on the final database: ``make lp-views`` wrote the hand-off views under
``build/views/dmm_lp`` (GDS, LEF, netlist, pins, three SPEF files, the Liberty views of both modes
at three corners and the two SDC files), ``make lp-count-selftest`` failed the count on its bad
copy as expected, and ``make lp-proof`` proved both gated wrappers (k-induction, yices).

Not run here: the release run of the five levels.
