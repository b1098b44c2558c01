m01: the metal-only change on the r08 trial database
====================================================

``make meco`` (``eco/meco.tcl``, ``flow/route_held.tcl``, ``flow/route_splice.tcl``) run on the
routed trial database of run r08, with its clock swaps applied (``5_4_clock.odb``, spares and
clock rule in, no hold stage), in a work folder outside the flow's, on 4 threads. The trial tests
the script; ``dmm_meco`` of a release starts from the signed-off base's final database instead.

The first script routed on the whole database
---------------------------------------------

The first version removed the touched nets' wires, gave them guides from the incremental global
router on M2 to M4 and ran the detailed router on the whole database. Global routing rerouted 8
nets with 279 um of wire. The detailed router then assigned tracks to 31,831 vertical and 61,365
horizontal wires, against 31,953 and 61,544 in r08's own detailed route, so it took every net's
guides, and its first pass had reached 20% after 4 minutes 11 seconds with memory at 11 GB. The
tool's own notes say that the router moves neighbours' wires on an ECO. The run was stopped.

Every other net held
--------------------

The script now writes the changed database's DEF, and a scratch session reads it and turns every
routed net that the change does not touch into a special net whose wires are fixed shapes: 55,064
nets and 1,498,812 shapes. The global and detailed routers then route the touched nets alone, on
M2 to M4, and a third session copies their wires into the changed database opcode by opcode.

======  ==========  =====================================================================  ========
Try     Mapping     Result                                                                 Markers
======  ==========  =====================================================================  ========
1       ``aoi21``   ``spare_30_buf_0``'s output pin lies under the M2 wire of              1
                    ``u_write_stage.epoch[0].u_tags.entry[102].entry_clk``: one short
2       ``aoi21``   ``spare_30_buf_1`` (the first set aside): 8 nets routed on M1 to M4    0
3       ``oa21``    ``spare_3_oa21_0`` and ``spare_24_buf_0``: 7 nets on M1 to M4          0
4       ``oa21``    two repeaters, ``spare_24_buf_0`` and ``spare_23_buf_0``, and the      8, 1, 0
                    rule check after each copy: three attempts (held vias as rectangles)
======  ==========  =====================================================================  ========

The markers of tries 1 to 3 are the detailed router's own. Those of try 4 are the rule check's on
the copied wires (below).

Each routing session took about 4 minutes on 4 threads with the base's detailed route running
beside it, its first pass reaching 10% in one second. The marker of try 1 made the script set that
spare aside and make the change again (``eco/meco.mk``, at most three attempts).

A partial sign-off of try 2's final database (``signoff run`` with its [frozen] start on the
trial database; structure, equiv, frozen, lvs, electrical, parasitics, slack, clocks) read::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  frozen       11 of 15 items passed
        fail layer/V4: 1 changes: _03767_ (VIA45 gone from 207.516 69.42)
        fail layer/M5: 1 changes: _03767_ (VIA45 gone from 207.516 69.42)
        fail layer/V5: 1 changes: _03767_ (VIA56 gone from 207.516 69.392)
        fail layer/M6: 1 changes: _03767_ (VIA56 gone from 207.516 69.392)
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        30 of 36 items passed
        fail hold/func/FF: -0.003791 ns (at least 0), scan_in[2] to u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_/SI

The change is equivalent to the patched RTL's synthesis. The hold miss is the trial base's own
(it has no hold stage). The frozen failure is the tapped net ``_03767_``, the QN net of
``config_valid_s0``, which the base had routed 30 um to its inverter over M5 and M6: routed again
whole on M1 to M4, it takes its upper via stack away. The drc check was stopped before it ended
when the mapping changed.

The script therefore chooses between two mappings of the same next state (specification, Held
overrun flag in revision dmm_meco): ``oa21`` taps the flag's QN, the true ``config_valid_s0`` at
its inverter's output and ``~overrun_s3``; ``aoi21`` taps ``~overrun_s3``, the QN of
``config_valid_s0`` and the true flag. It takes the first whose three tapped nets lie on M1 to M4
in the base. On the trial that is ``oa21``, whose taps lie on M1 to M3 (try 3)::

    MECO mapping oa21 taps _03761_ _39220_ _03738_ upper_layers none
    MECO mapping aoi21 taps _03738_ _03767_ net641 upper_layers _03767_:M5 _03767_:M6
    MECO wire _03738_ 21.2 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire _03761_ 23.6 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire _39220_ 32.9 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire meco_config_valid_s0 147.2 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire meco_stat_overrun_next_n 20.7 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire spare_24_tie_low 9.8 um on M1 M2 M3 VIA12 VIA23
    MECO wire spare_3_tie_low 12.3 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO layers_of_the_change M1 M2 M3 M4 VIA12 VIA23 VIA34

One buffer is not enough, and the router misses a rule
------------------------------------------------------

A partial sign-off of try 3 (frozen, equiv, lvs, electrical, slack, routing) passed the frozen
check, 15 of 15 with ``layers`` V4 to M9, and equivalence, and failed on two counts besides the
trial base's hold miss::

    fail slew/func/SS: 1 pins over; worst spare_3_oa21_0/A2 0.3934 ns (at most 0.32)
    fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _01556_ and meco_config_valid_s0
        at 142.695 16.441 um, _03761_ and net19015 at 130.527 7.428 um, _23199_ and
        meco_config_valid_s0 at 190.287 50.016 um and 4 more

The 147.2 um wire from one BUFx2 on M2 to M4 is too long, so the script now puts a BUFx2 at
least every 80 um of distance (``MECO_REPEATER_UM``). The corner spacing markers lie between a new
wire and a held net's convex corner, a via enclosure in each case that was looked at (net19015's
VIA23 at 130.495 to 130.523 um, for one). The detailed router kept its ordinary spacing from the
held shapes but not this rule, and it did not either when every held via was made the rectangles
of its enclosures and cut (8 markers, against 6 with the vias held as vias). The reconstruction of
the held wires was compared with the database's own shapes on 3,000 nets: every segment matched,
and only the patches were extra.

The copy session therefore runs the rule check that sign-off's routing check uses
(``drt::check_drc``) in 60 um tiles along the new wires, and writes each marker on a routed net
as a keep-out, an obstruction on its layer 20 nm larger on each side, for the next routing
session. Try 4, with two repeaters and the held vias as rectangles (3,018,902 held shapes; the
script now holds them as vias again, 1,498,714 shapes, since that made no difference to the rule
and doubled the shapes)::

    MECO attempt 1
    MECO drc_tiles 3 markers_on_routed_nets 8
    MECO attempt 2
    MECO keepouts 8
    MECO drc_tiles 3 markers_on_routed_nets 1
    MECO attempt 3
    MECO keepouts 9
    MECO drc_tiles 3 markers_on_routed_nets 0
    MECO wire meco_config_valid_s0 96.7 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire meco_config_valid_s0_0 54.9 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO layers_of_the_change M1 M2 M3 M4 VIA12 VIA23 VIA34

The same check on the hold stage's route of 99 nets on this database found 16 corner spacing
markers, which the hold stage now handles the same way.

The partial sign-off of try 4's final database (the same eight checks as before) then read::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       15 of 15 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        30 of 36 items passed
        fail hold/func/FF: -0.003586 ns (at least 0), scan_in[2] to u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_/SI; 1 of 10687 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed

The one miss is the trial base's own hold miss at ``scan_in[2]``, which the base's hold stage
repairs before ``dmm_meco`` starts in the flow; setup passes in both modes at every corner. Not
run on the trial: the function checks (the patched copy's bench passes on its own, 15 of 15), gate
simulation, power, IR, timing views and the rest of a whole sign-off run, which ``dmm_meco`` gets
on the signed-off base.
