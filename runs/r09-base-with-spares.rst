r09: the base with spares, the clock rule and balance, and the post-route hold stage
======================================================================================

The base flow of the next release, built from an empty build folder on the project's own
checkout (``make route``, then ``make finish``), at 8 threads and 12 for routing, with trial runs
and CI sharing the machine for most of it. The flow's stages up to detailed routing are those of
commit 9c8959d, unchanged since; the hold stage is that of commit 779a67d. It is a build for the
scripts, not the release run.

Up to detailed routing
----------------------

=========================================  =============================================
Figure                                     r09
=========================================  =============================================
Spare cells                                561 in 33 groups (7 grid points dropped over
                                           banks), 33 ties, 69.8 um2, 1.12% of 52,996
                                           standard cells after placement
Placed setup at SS, after the placement    -74.6 ps (11,905 ps in all)
stage's repair
Detailed route                             6 passes, 24,015, 5,384, 4,580, 259, 11, 0
                                           markers, 47.0 minutes on 12 threads
=========================================  =============================================

Every figure up to here that was compared equals that of the combined trial of run r08, built
from the same scripts at the same thread counts: the clock balance found the same 37 swaps and the
same skew, 65.9 ps routed and 29.9 ps balanced at SS, with setup +11.5 ps at SS and hold
-4.8 ps at FF before the hold stage::

    CLOCK before arrival 388.4 to 454.3 ps skew 65.9 ps setup_wns_ps 14.4 hold_wns_fast_ps -4.8
    CLOCK after arrival 388.5 to 418.4 ps skew 29.9 ps setup_wns_ps 11.5 hold_wns_fast_ps -4.8
    CLOCK swaps 37

The hold stage
--------------

With the clock swaps applied (``5_4_clock.odb``), the four hold plans read::

    HOLD 5_4_clock func fast hold_worst_ps -3.7 below_margin 46 failing 1 setup_worst_ps 323.6
    HOLD 5_4_clock func slow hold_worst_ps -3.7 below_margin 1 failing 1 setup_worst_ps 11.5

and the repair put 46 BUFx2 delay cells at the 46 endpoints below the 10 ps margin, 92 nets
touched. Its route, with every other net held (specification, Hold after detailed routing):

=======  =============================================================  =====================
Session  What it routed                                                 Markers
=======  =============================================================  =====================
1        the 92 touched nets                                            7 (router): held
                                                                        wires over the new
                                                                        cells' pins
2        and the 7 held nets at those markers                           0 (router), then 16
                                                                        corner spacing
                                                                        (rule check)
3        the same, with the 16 markers as keep-outs                     8 (router): keep-outs
                                                                        against the released
                                                                        nets' own paths
4        and the 3 held nets at those markers                           6 (router)
=======  =============================================================  =====================

Session 4 ended with markers, so the stage fell back to the route of release 1.1, every one of
the 54,003 signal nets routed again from its guides; that route was stopped after its third pass
(24,341, 3,725 markers) when the stage's margin changed (below). The keep-outs of session 3 stood in the way of the
nets that the check had flagged, so the script now releases the held net at a rule-check marker
instead, and keeps a keep-out only where that net may not be routed again (``dmm_meco``'s nets
above M4). Tried on r08's database, which is this run's, at 4 threads:

=======  =============================================================  =====================
Session  What it routed                                                 Markers
=======  =============================================================  =====================
1        the 92 touched nets and the 7 held nets of the first           0 (router), 16 corner
         session's router markers                                       spacing (rule check)
2        and the 15 held nets at those 16 markers                       0 (router), 17 corner
                                                                        spacing (rule check)
=======  =============================================================  =====================

Every released net's new route met other held convex corners, so releasing does not converge
with 99 nets either, and the trial was stopped. The metal-only change, with nine nets, had
converged with keep-outs (run m01), so the number of new wires decides it.

The stage's plans time hold as sign-off does, one corner a session with the clock gates' arcs as
sign-off reads them, and they agreed with sign-off within 0.2 ps where both were read (the
``scan_in[2]`` hold of this database: -3.7 ps at FF in the plans, -3.586 ps in m01's sign-off of
the same base). The flow's 10 ps margin is for the estimates of placement and global routing. The
stage's margin is therefore its own (``HOLD_STAGE_MARGIN``, 2 ps). On this database at 2 ps, at 4
threads::

    HOLD 5_4_clock func fast hold_worst_ps -3.7 below_margin 1 failing 1 setup_worst_ps 323.6
    HOLD u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_/SI cells 1 hold_ps -3.8/-3.8 cell_delay_ps 30.8/15.5
    HOLD nets_to_release 1: {u_write_stage.epoch\[0\].u_tags.entry\[30\].entry_clk}
    HOLD routing_markers 1
    HOLD released_nets 1
    HOLD routing_markers 0
    HOLD wires_copied 3 of which released 1
    HOLD layers_of_the_change M1 M2 M3 M4 VIA12 VIA23 VIA34
    HOLD drc_tiles 2 markers_on_routed_nets 0

One delay cell, and its two nets and the gated clock net over the cell's pin routed in two
sessions with no marker, in about 12 minutes. The held route at 2 ps is the stage's default from
here on (``HOLD_ROUTE = held``), with the route of every signal net as its fallback.

A first attempt of the stage stopped at the end of its second routing session with an incomplete
command: ``flow/route_held.tcl`` was being edited while the session read it. The stage was run
again from the repair.

Results of the stage at 2 ps
----------------------------

On the base itself, at 12 threads, the stage went as on the copy: one delay cell at the scan input
of ``u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]``, one router marker in the first
session (the gated clock net ``u_write_stage.epoch[0].u_tags.entry[30].entry_clk`` over the new
cell's pin), that net released, and no marker of the router or the rule check in the second. The
stage took about 10 minutes. Timed again by its four plans::

    HOLD 6_1_fill func fast hold_worst_ps 4.5 below_margin 0 failing 0 setup_worst_ps 323.6
    HOLD 6_1_fill func slow hold_worst_ps 16.2 below_margin 0 failing 0 setup_worst_ps 11.5
    HOLD 6_1_fill shift fast hold_worst_ps 4.5 below_margin 0 failing 0 setup_worst_ps 562.6
    HOLD 6_1_fill shift slow hold_worst_ps 17.2 below_margin 0 failing 0 setup_worst_ps 542.0

The setup ECO found nothing to swap (setup +11.5 ps at SS), and the final report, GDS and views
followed.

Sign-off
--------

``signoff run signoff/dmm.toml`` on r09's final database::

    SIGNOFF PASS dmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================================  ========================  ========================
Figure (sign-off unless named)             release 1.1 (r07)         r09
=========================================  ========================  ========================
Setup at SS                                +1.9 ps                   +11.5 ps
Hold at FF / TT / SS                       +1.9 / not listed / +7.0  +4.5 / +11.0 / +17.2 ps
Clock skew, sign-off's clocks check        not recorded              33.0 ps
Clock skew over every register,            76.6 / 53.3 ps            29.9 / 37.1 ps
``make skew``, SS / FF
Clock slew at register pins, TT            41.7 ps                   40.0 ps
Static IR drop                             2.12%                     2.12%
Power at the workload                      98.1 mW                   98.4 mW
Cells placed (final netlist)               53,858                    54,544, of them 561
                                                                     spares and 33 ties
Utilization (``make utilization``)         53.0%                     53.2%
SLVT share (``make vt-share``)             0.3%                      0.5%
Scan shift (``make scan-shift``)           8 chains                  8 chains of 573 to 574
                                                                     flops, SCAN PASS
Four-state reset                           pass                      pass, RTL and gates
=========================================  ========================  ========================

Every own check passed: floorplan-check, utilization, xstate-rtl, xstate-gates, scan-shift, skew
and vt-share. The base's three open margins of release 1.1 are closed on this build: setup from
+1.9 to +11.5 ps, hold at FF from +1.9 to +4.5 ps, and skew from 76.6 to 29.9 ps at SS. The picture
of the final layout is ``dmm_final_r09.png``.
