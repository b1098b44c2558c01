f03: slew repair on f02's routed database
=========================================

Run f02 failed sign-off on one check only: at FF, 31 pins of ``net25848``, which the BUFx10
``place25849`` at (309, 32) drives to 93 loads at x = 322 to 329 um and y = 43 to 53 um, read up
to 0.332 ns of slew against the kit's 0.32 ns. The net carries a read-port bank select of the hit
check to 93 AND-OR cells. Design repair at global route keeps slews 10% under the limit on the
estimated wires, and this one ended 4% over it after detailed routing.

Diagnosis
---------

The net was timed alone on f02's final database with sign-off's FF libraries and its own
parasitics, and again with the flow's extraction of the clock-balanced database (the hold
stage's input). Both read the same worst slew at ``_58289_/A1``, 331.99 ps, with 19 fF of wire
and 41 to 51 fF of pins, so the flow's extraction sees the miss before the setup ECO, the only
step after it. At SS the worst pin of the block reads 312.8 ps, under the limit.

Swapping the driver to SLVT in place (the same footprint, no routing) was timed the same way: the
worst pin went from 331.99 to 329.79 ps, so the drive is not the cause; the wire to the far
cluster is. The loads have to be split from the driver's long wire.

The repair
----------

The hold stage on the routed database (``flow/hold_fix.tcl``) now takes, for ``dmm_950`` only
(``DMM_SLEW_REPAIR_PS`` in ``flow/config.mk``), every input pin whose extracted slew, the worst
over the slow and the fast corner, is above a figure, groups them by net (clock nets are printed
and left alone), and puts one buffer (``DMM_SLEW_REPAIR_CELL``, BUFx10) at the mean location of
the net's pins over the figure, driving those pins. The buffers are legalized and routed with the
stage's delay cells, by the same held route and its checks. ``dmm``, ``dmm_meco`` and ``dmm_eco``
do not set the figure, and their hold stages run as before.

Both trials ran on a copy of f02's build folder from its clock-balanced database on, with the
flow of 35fd6c0 (the first at 288 ps in place of 310), at 8 threads, the second beside the first
hour of the release run of 1.3.

At 288 ps (10% under the limit, as at global route) the stage found 82 pins on three nets::

    HOLD slew_over_ps 288 pins 82 nets 3
    HOLD slew net net25848 loads 93 moved 69 to post_route_slew_27900 post_route_slew_net_27891 at 326.2 46.8
    HOLD slew net _14544_ loads 1 moved 1 to post_route_slew_27901 post_route_slew_net_27892 at 224.8 44.4
    HOLD slew net net23414 loads 27 moved 12 to post_route_slew_27902 post_route_slew_net_27893 at 239.4 23.4

``net23414`` (worst 304.2 ps at FF) lies in dense logic at x = 240 to 255 um, and the held route
did not converge there: every session's own route ended at 0 markers, but the check of the
copied wires found 14, 5, 6 and 7 markers on the routed nets in the four sessions, each on a net
released by the session before, so the stage fell back to routing every signal net again. That
trial was stopped there. ``_14544_`` drives one load and reads over 288 ps at SS only; a buffer at
its load does not shorten its wire, so it was not a useful repair either.

At 310 ps (3% under the limit, committed in 35fd6c0) only the failing net is buffered::

    HOLD endpoints_below_margin 7
    HOLD slew_over_ps 310 pins 40 nets 1
    HOLD slew net net25848 loads 93 moved 40 to post_route_slew_27900 post_route_slew_net_27891 at 327.6 44.5
    HOLD cells_added 8

With f02's seven delay cells, the held route converged in two sessions, as f02's had::

    HOLD routing_markers 0
    PASS HOLD route_markers: 0 markers after 3 passes
    HOLD drc_tiles 8 markers_on_routed_nets 11
    HOLD routing_markers 0
    PASS HOLD route_markers: 0 markers after 3 passes
    HOLD drc_tiles 8 markers_on_routed_nets 0
    HOLD 6_1_fill func fast hold_worst_ps 2.2 below_margin 0 failing 0 setup_worst_ps 262.6
    HOLD 6_1_fill func slow hold_worst_ps 10.9 below_margin 0 failing 0 setup_worst_ps -9.3

The setup ECO then made f02's three swaps::

    ECO before setup_wns_ps -9.3 tns_ps -57.8 failing 10 hold_wns_fast_ps 0.5
    ECO after setup_wns_ps 1.9 tns_ps 0.0 failing 0 hold_wns_fast_ps 0.5

Sign-off
--------

``signoff run signoff/dmm_950.toml`` on the final database, in the copy of the repository that
ran the trial (which still held f02's pending row for the slew), ended after 27 minutes at 4 jobs
with 28 checks passed and one failed::

    FAIL  electrical   13 of 14 items passed, 454 s
            fail pending/slew/*: nothing fails under the pending row dmm_950:electrical:slew/*: remove the row

So nothing in the layout failed: the row named a miss that is gone. With the row removed,
``signoff run ... --only electrical,slack`` passed both groups (13 of 13 and 36 of 36 items), and
a whole ``signoff run`` of the same database in its own folder ended in ``SIGNOFF PASS dmm_950: 29
passed; not applicable: lock, antenna, rebuilt, levels, faults`` (the lock is not applicable in a
copy) after 37 minutes at 4 jobs, beside the release run. Its memory was sampled every 5 seconds:
the sign-off command and its tools held at most 15.1 GB together. At
FF the repaired net's worst pin went from 0.332 to 0.177 ns, the buffer's net of 40 loads reads
0.030 ns, and the block's worst pin is 0.304 ns on ``net23414``, which the 0.310 ns figure left
alone. The row was removed from ``signoff/pending`` (eb6f7b3), since a stale row fails sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f02
     - f03
   * - Sign-off
     - FAIL on slew at FF (31 pins, 0.332 ns)
     - SIGNOFF PASS, 29 passed (with the stale pending row removed)
   * - Setup at SS, hold at FF, TT and SS
     - +1.85 ps; +2.2, +10.5, +10.9 ps
     - +1.9 ps; +2.2, +10.5, +10.9 ps
   * - Worst slew at FF
     - 0.332 ns
     - 0.304 ns
   * - Standard cells, SLVT share
     - 56,701, 6.0%
     - 56,702, 6.0% (``make vt-share-950``; 24 SLVT flops, latches or clock gates)
   * - Spares (``make spares-950``)
     - 646, 1.14%, 24.1 um
     - the same
   * - Utilization, final
     - 54.1%
     - 54.1% (``make utilization-950``)
   * - Static IR drop, power at the workload
     - 2.37%, 110.1 mW
     - 2.37%, 110.1 mW
   * - Wire, router markers, DRC (sign-off)
     - not in its record
     - 765,695 um, 0, 0

Skew, scan shift and four-state reset were not run on f03; they run in the release.
The release run of 1.3 builds the same flow from an empty folder, so its ``dmm_950`` should take
this course from the clock balance on; its record says whether it did.
