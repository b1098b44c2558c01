r07: detailed routing with up to ten passes
===========================================

Run r06 again from its global route (flow of commit 5f4c96c), with detailed routing allowed up to
ten passes in place of five. The frozen RTL, the placement, the clock tree and the global route are
r06's.

Cause
-----

After five passes r06's detailed routing left one short on M3 (``_38395_`` to ``net18151`` at
174.74, 24.40 um), which sign-off found as a routing marker and as an LVS short. Three repairs on
the routed database left more markers than that (60 with hold buffers, 7 with the two shorted
nets alone after 5 and after 20 passes, run r06b).

Fix
---

``DETAILED_ROUTE_END_ITERATION`` is 10. The router stops as soon as no marker is left.

Detailed route
--------------

Passes 0 to 4 repeated r06's exactly at 12 threads. The guides-tiles passes 5 and 6 left the short,
and the stubborn-tiles pass 7 cleared it::

    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 6th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 35.9 minutes (r06: 34.6), 37.4 minutes with its start and the fill cells.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the final database, with no pending row::

    PASS  routing      6 of 6 items passed, 758 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  drc          3 of 3 items passed, 1171 s
    SIGNOFF PASS dmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    10 passed, 0 failed

Every other figure is r06's: setup +1.9 ps and hold +1.9 ps (FF) and +7.0 ps (SS) in both modes,
clock slew 41.7 ps at TT, IR drop 2.12%, power 98.1 mW, SLVT 0.3% of 53,858 cells, and ``make
skew`` 76.6 ps at SS and 53.3 ps at FF over every register.

Clean rebuild
-------------

The database above was built stage by stage (synthesis of r04, floorplan to global route of r06,
detailed routing and finish of r07). A clean ``make signoff`` on a fresh clone of commit 3850e64
then rebuilt everything from the committed files in 1 h 47 min (13:59 to 15:46 on this machine,
with the I/O ECO trial e02 running beside it for part of the time). Its placement and clock-tree
reports equal r06's, its global-route database has the same checksum, detailed routing again
left no marker after the eighth pass, and it ended in::

    SIGNOFF PASS dmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    10 passed, 0 failed

with the record check passing (18 of 18 figures within 2% of runs/signoff.csv). The lock check was
not applicable there, because the clone stands outside the project's folder.

Not checked
-----------

The skew has 3.4 ps left of its 80 at SS, and setup 1.9 ps.