e04 and e05: the changed nets alone do not route on the base's wires
=====================================================================

Both runs started from the signed-off base of run r07 and were stopped in detailed routing, so
neither has an ECO database.

e04
---

In e04 the incremental global route of e03 gave way to a plain ``global_route`` with
resistance-aware layer assignment for every net that it routes. On a routed database the router
routes only the nets without wires and takes the others' wires as blockages::

    ECO repeaters placed response_slack_ps 125.0 setup_wns_ps 0.5
    ECO nets_rerouted 676
    ECO global route response_slack_ps 68.2 setup_wns_ps 68.2

The response slack at global route rose from -93.8 ps (e03) to +68.2 ps, but detailed routing
followed the course of e03 (9,091, 2,827 and 2,625 markers after the first three passes, against
10,201, 2,773 and 2,622), and the run was stopped there.

e05
---

The e03 markers gathered in the lowest rows east of x = 200 um, where the lines from the
registers to the pins met. In e05 each long net runs east at its register's height and then down
to its pin, and the port buffers take the three lowest rows in turn (design review, E6)::

    ECO repeaters placed response_slack_ps 123.2 setup_wns_ps 0.5
    ECO global route response_slack_ps 42.1 setup_wns_ps 42.1
    [INFO DRT-0199]   Number of violations = 11237.
    [INFO DRT-0199]   Number of violations = 3474.
    [INFO DRT-0199]   Number of violations = 3204.

It did worse than e03 and was stopped after the third pass.

Diagnosis
---------

The detailed router keeps the wires that it finds. In e03, 1,977 of 2,000 signal nets sampled at
random and all 1,001 clock nets came out with the wires they had, and passes 5 to 10 did not move
the count at all. With the base's wires fixed around them, the 676 changed nets find no room in
the dense logic, wherever their paths go. The next run (e06) routes every signal net again, as
the flow's own detailed route does, and keeps only the clock nets' wires.
