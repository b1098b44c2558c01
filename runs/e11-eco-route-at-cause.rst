e11: the I/O ECO's route stop at a clock gate, removed at its cause
====================================================================

Run e11 is ``make eco`` on the development build's ``dmm_meco``, whose final database is byte for
byte that of release 1.2, with the changed ``eco/io_eco.tcl``, ``eco/eco.mk`` and the new
count check, on 7 threads (``ECO_CORES``). The check ran as ``eco/route_markers.py`` and has since
moved unchanged to ``flow/route_markers.py``, where every detailed route of the flow uses it. It
ran in a copy of the repository with
``-o`` for the base's and ``dmm_meco``'s final databases, so neither was built again, and
``signoff run signoff/dmm_eco.toml -j 7`` followed on its result. The committed ``eco/io_eco.tcl``
differs from the one that ran only in the wording of one comment.

Cause
-----

In the release run the router stopped in pass 3 at the clock pin of a tag entry's clock gate::

        Completing 70% with 3317 violations.
    [ERROR DRT-1231] Pin u_write_stage.epoch\[0\].u_tags.entry\[72\].u_gate.u_icg/CLK does not have access point
        Completing 80% with 3049 violations.

The ECO changed nothing placed around that gate. Every instance within 3 um of it has the master,
orientation and location that it has in ``dmm_meco``, fill included, except ``_51310_`` 2 um away,
resized from OR5x1 to OR5x2. The pin's access point is the same in both databases, on M1 at
(29.457, 17.973) um.

What the ECO keeps there is the pin's clock wire. The CLK pin of the ICGx3 has an M2 shape from
x = 29.065 to 29.471 um, and the base's router reached it on M2 from a via at x = 28.989 um,
splitting the wire at x = 29.070 um, which is line 51 of the global-route grid::

    SEG M2 [28989, 17973] -> [29070, 17973]
    SEG M2 [29070, 17973] -> [29097, 17973]

The detailed router works in boxes of 7 by 7 grid cells, shifted from pass to pass, and line 51
is a box edge in pass 3. Since the ECO's clock nets keep their wires, the box west of that line
found a wire of ``clock_sub_tap_3_clk`` ending on the pin inside it, while the pin's only access
point lay 0.39 um east of the line. That box held a marker (metal spacing on M2 at x = 25.19 um,
``clock_spine_3_clk`` against VDD), so it was routed, and it stopped. The base's own route did not
stop there, which fits the split being made by its pass 3 itself.

That such a box needs one of the pin's access points inside it is our reading of the message and
the geometry, as the router's source was not at hand. Two facts back it. A query of every kept
clock wire for a point on a pin that lies on a grid line, with all of the pin's access points on
the far side, finds exactly two nets in ``dmm_meco``: ``clock_sub_tap_3_clk`` at this gate and
``clock_delay_14_clk`` at ``u_addr_map.entry[0].u_gate.u_icg_4/CLK`` (x = 240.54 um, another pass 3
edge). The same query over the signal nets of release 1.1's base, with r07's routes, lists
``u_write_stage.epoch[0].u_tags.entry[3].entry_tag[6]$_DFF_P_/SE`` among its 24 pins, and that is
the pin at which runs e02 and r06b, which routed that base with its wires kept, both stopped with
DRT-1231.

Fix
---

Before the detailed route, ``eco/io_eco.tcl`` runs that query on the clock nets and removes the
wires of the nets that it finds, and the router routes them from their guides with the signal
nets. Every other clock net keeps its wires. The retry in the same session is gone: the route runs
once, and a stop or a marker stops the ECO. In e11::

    ECO clock wire split on a grid line over a pin: clock_delay_14_clk, u_addr_map.entry\[0\].u_gate.u_icg_4/CLK at 240.54 67.113 um on M2
    ECO clock wire split on a grid line over a pin: clock_sub_tap_3_clk, u_write_stage.epoch\[0\].u_tags.entry\[72\].u_gate.u_icg/CLK at 29.07 17.973 um on M2
    ECO clock_nets_rerouted 2
    [INFO DRT-0199]   Number of violations = 26535.
    [INFO DRT-0199]   Number of violations = 4144.
    [INFO DRT-0199]   Number of violations = 2858.
    [INFO DRT-0199]   Number of violations = 349.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO routing_markers 0
    PASS ECO route_markers: 0 markers after 8 passes

The pins, drivers, repeaters and repairs at global route read as in the release run, up to
``ECO global route response_slack_ps 186.6 setup_wns_ps -0.1 hold_wns_fast_ps 10.0``. The route
took 65 minutes and the whole script 81, against 100.5 minutes with the two attempts on 12
threads in the release run. The hold stage found nothing to repair at its 2 ps margin, and the
setup plan swapped two cells, as in the release run (``ECO after setup_wns_ps 1.7 tns_ps 0.0
failing 0``).

The count check
---------------

``flow/route_markers.py`` reads one openroad session's log and fails unless it holds exactly one
detailed route, run to its end without an error, whose last ``Number of violations`` is 0 and
agrees with the router's report. ``eco/eco.mk`` runs it after the I/O ECO's session, and
``eco/meco.mk`` after each held route of ``dmm_meco``, in place of the script's own count, with the
held route's report removed before each attempt so that no attempt is judged on an older report.
It failed on the bad inputs and passed on a good one::

    $ python3 flow/route_markers.py ECO retry_session.log 6_0_io_eco_drc.rpt
    FAIL ECO route_markers: the router ended with 3049 markers after 11 passes (retry_session.log)
    $ python3 flow/route_markers.py ECO 6_0_io_eco.log 6_0_io_eco_drc.rpt
    FAIL ECO route_markers: 2 detailed routes in one session in 6_0_io_eco.log, so the last count is not its own
    $ python3 flow/route_markers.py MECO 6_0_route_held.log 6_0_io_eco_drc.rpt
    FAIL MECO route_markers: the router's last count is 0 and its report 6_0_io_eco_drc.rpt has 3049 markers
    $ python3 flow/route_markers.py ECO missing.log
    FAIL ECO route_markers: cannot read missing.log: No such file or directory
    $ python3 flow/route_markers.py MECO 6_0_route_held.log 6_0_meco_drc.rpt
    PASS MECO route_markers: 0 markers after 6 passes

``6_0_io_eco.log`` and its report are the release run's, ``retry_session.log`` is that log from the
retry on, as a session of its own would have logged it, and ``6_0_route_held.log`` and
``6_0_meco_drc.rpt`` are from ``dmm_meco``'s last held route in the release run.

Markers of the rule engine run alone
------------------------------------

The release record counted 286 markers on the base and 398 on ``dmm_eco`` with
``eco/rule_count.tcl``, where the routers had reported none. They are not rule breaks of the
layout. The engine run alone checks the die in tiles that follow the database's global-route grid,
and its markers move with that grid. The script now runs it on the database's own grid and on that
grid shifted by 285 and 1,710 nm, and counts the markers that are found on all three:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Database
     - Own grid
     - Shifted 285 nm
     - Shifted 1,710 nm
     - On all three
   * - ``dmm`` (r09, release 1.2)
     - 286
     - 921
     - 315
     - 0
   * - ``dmm_eco``, release 1.2
     - 398
     - 819
     - 321
     - 0
   * - ``dmm_eco``, e11
     - 390
     - 829
     - 339
     - 0

On the database's own grid every marker lies within 0.1 um of a centre line of the grid's 7-cell
boxes (x or y at 1.995 + 3.99 k um), where real defects would fall about one time in ten. None is
more than 42 nm across, all are on M2 to M6, and every one names signal or clock nets only, never
VDD, VSS or an instance. ``eco/rule_classes.py`` sorts them against the metal of the nets that
they name, rebuilt from the wires:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class (own grid)
     - ``dmm``
     - ``dmm_eco`` 1.2
     - ``dmm_eco`` e11
   * - One net's shape checked against that net's own metal
     - 181
     - 237
     - 232
   * - End-of-line keep-out of no area, only touched
     - 103
     - 157
     - 154
   * - Other (corner spacing on ``dmm``, end-of-line keep-out on ``dmm_eco``)
     - 2
     - 4
     - 4

A marker of the first class lies inside its net's own metal, or is a corner spacing whose corner
the same net's metal fills, so the merged shape has no gap, end or corner there. The six others
are not found on the shifted grids either. The 112 more markers of the ECO on its own grid are
therefore not real (on the grid shifted by 285 nm it has 102 fewer than the base), and nothing was
changed for them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm_eco``, release 1.2
     - ``dmm_eco``, e11
   * - Detailed route attempts
     - 2 (the first stopped by DRT-1231 in pass 3)
     - 1
   * - Router's final count
     - 3,049 after 11 passes, carried over from the stopped attempt
     - 0 after 8 passes
   * - Clock nets routed again
     - 1, after the stop
     - 2, before the route
   * - ``eco/rule_count.tcl``, own grid / all three grids
     - 398 / 0
     - 390 / 0
   * - Setup slack at SS (sign-off)
     - +1.8 ps
     - +1.7 ps
   * - Hold slack at FF, TT and SS (sign-off)
     - +2.3, +12.6, +17.0 ps
     - +2.3, +12.0, +17.0 ps
   * - Response slack at SS (final report)
     - +171.3 ps
     - +170.8 ps
   * - Skew at SS and FF (``make eco-skew``, both modes)
     - 39.9, 37.4 ps
     - 39.9, 37.4 ps
   * - Instances changed (``make eco-count``)
     - 663 (1.22%)
     - 663 (1.22%): 358 added, 299 resized, 267 moved
   * - Wire, power (sign-off)
     - 779,926 um, 99.3 mW
     - 779,980 um, 99.25 mW
   * - Sign-off
     - SIGNOFF PASS, 28 passed (with ``--record``)
     - SIGNOFF PASS, 29 passed

The sign-off run of e11 ended with ``SIGNOFF PASS dmm_eco: 29 passed; not applicable: lock,
antenna, rebuilt, levels, faults``. Its routing check reads ``0 of 55431 signal nets open``, ``0
violations`` and ``0 shorts``, its LVS ``0 shorts`` and ``0 of 55433 nets open``, [frozen] ``0
changes`` for logic, clock tree, outline and pins, and equivalence proved 137 of 137 outputs and
4,558 of 4,558 registers' next states. The IR drop is 2.12% on VDD and the clock slew 39.7 ps at
TT. Of the own checks, ``eco-count`` and ``eco-skew`` were run, and both passed.

Not run
-------

- ``dmm_meco`` was not built again, so the held route's count check ran on the release run's logs
  only (above), not inside ``make``. ``make -n`` shows it in the stage's recipe.
- No ``make signoff`` from an empty folder. The hand-off views of ``dmm_eco`` and its scan shift,
  four-state, utilization and SLVT checks and ``eco-count-selftest`` were not run on e11.
- The hold stage had nothing to repair, so its held route, whose count check ``flow/flow.mk``
  keeps, did not run.
- The router's source was not read. The rule that a box stops at a pin whose access points all lie
  outside it is inferred from the three stops above, and the query catches the kept wires that it
  describes, not other ways to reach DRT-1231.
