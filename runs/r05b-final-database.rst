r05b: final database with the router's patches
==============================================

Run r05's routed database (flow commit e7139c0, frozen RTL 33407f4) through the finish stage again,
with the setup ECO split into two sessions, and a whole sign-off run on the new final database.

Cause
-----

In r05 the ECO stage extracted parasitics in the session that then wrote ``6_final.odb``.
Extraction rewrites the wires of the database it runs on and drops the patches that detailed
routing adds for minimum area and end-of-line rules. The sign-off read of r05's final database
noted that no wire had a patch and counted 26,962 minimum-area and 11,172 spacing, end-of-line and
short markers against the router's 14, the kit's deck broke V1.M2.EN.2 18,143 times (with M3.S.6,
M2.S.6, V1.S.3 and M4.S.2), and 4 M2 wires of the database were missing from the GDS.

Fix
---

``flow/eco_plan.tcl`` extracts the routed database in a session of its own, finds the LVT to SLVT
swaps and writes them to a list, and writes no database. ``flow/eco.tcl`` applies the list before
the final report, on the database that was never extracted. As in r05, the list is empty: the
extracted setup slack is +8.9 ps before any swap.

Result
------

``make signoff SIGNOFF_FLAGS=--record``::

    FAIL  lvs          6 of 8 items passed, 535 s
            fail pending/gds/wires: nothing fails under the pending row dmm:lvs:gds/wires: remove the row
    OPEN  routing      4 of 11 items passed, 1574 s
            fail shorts: 3 shorts: _33467_ to net15429 on M2 at 194.526 54.081 um, ...
    FAIL  drc          3 of 4 items passed, 1643 s
            fail pending/*: nothing fails under the pending row dmm:drc: remove the row
    SIGNOFF FAIL dmm (not signed off): 22 passed; failed: drc, lvs; open: routing, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off item
     - r05
     - r05b
   * - Routing markers (final database)
     - 38,134
     - 13 (3 shorts), the router's own
   * - DRC rules broken beyond a stock block's
     - 5 (V1.M2.EN.2 18,143)
     - none
   * - Database wires missing from the GDS
     - 4
     - none
   * - LVS shorts
     - 2
     - 2 (the same, at router markers)

The DRC and GDS-wire rows of signoff/pending are removed. Timing, slew, port buffers, clock skew
and the LVS shorts are as in r05 and stay open. The 2 shorts sit where detailed routing left its
markers (194.5, 54.1 um on M2 and 175.1, 35.8 um on M5).
