e10: the I/O ECO's route retry, and where the 3,049 markers came from
=====================================================================

Run e10 is ``make eco`` with a changed retry in ``eco/io_eco.tcl``, on the development build's
``dmm_meco`` database, whose ``6_final.v`` and ``6_final.def`` are byte for byte those of
``dmm_meco`` in the release run of 1.2 (run m02's). It started at 21:10 UTC, after the release
run's I/O ECO script had ended, at the flow's 12 threads, and was stopped at 22:13 after its
first attempt, once its log had answered the question it was run for. The change was not kept.

The question
------------

In the release run the router stopped in its first attempt at a clock gate's pin without an
access point (DRT-1231). The script removed that clock net's wires and ran the router again in
the same session, and the second attempt's report ended with 3,049 markers, the count at which
the first attempt had stopped, unchanged for six passes (release record, section I/O ECO
revision). One explanation was that the stopped attempt had left its wires in the database and
the router kept them, as in runs e03 to e05. The changed retry removed the wires of every signal
net again before the second attempt and printed how many it found.

What the log showed
-------------------

The first attempt took the release run's course to the same stop::

    [INFO DRT-0199]   Number of violations = 26548.
    [INFO DRT-0199]   Number of violations = 4101.
    [ERROR DRT-1231] Pin u_write_stage.epoch\[0\].u_tags.entry\[72\].u_gate.u_icg/CLK does not have access point
        Completing 90% with 3049 violations.
    ECO no access point at u_write_stage.epoch\[0\].u_tags.entry\[72\].u_gate.u_icg/CLK: clock_sub_tap_3_clk is routed again
    ECO attempt 2: wires of 0 signal nets removed again
        Completing 10% with 3049 violations.

The stopped attempt had left no signal wire in the database, so the explanation was wrong and
the change does nothing; it was taken back. The second attempt's count starts at 3,049 before it
has routed anything, here and in the release run's log::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 3049 violations.
    [INFO DRT-0199]   Number of violations = 29583.

The log reads as the router keeping the markers of the stopped attempt in the session and adding
them to the second attempt's own. The second attempt's first pass then had 29,583 - 3,049 =
26,534 markers of its own, against 26,548 in the first attempt's first pass, and its count ending
at 3,049 fits its own markers going to 0 while the carried ones, which lie on no wire that it
routes, stayed. That reading agrees with the rule count on the release's final database (release
record: no short, 398 markers of the five kinds that the same engine finds on the base when run
alone, 286 there) and with sign-off's routing and LVS checks. By it the release's ``dmm_eco``
was routed to 0 markers of its own, and the line ``ECO routing_markers 3049`` of the script is
wrong after a retry. The router's internal list of markers was not read, so the reading rests on
the log's counts.

What follows
------------

The script's count after a retry must not include the stopped attempt's markers: the retry is to
run in a session of its own, from a database written after the failing net's wires are removed,
and the flow is to stop when the router's own count is not 0. Neither is done yet.
