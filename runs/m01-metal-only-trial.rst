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
======  ==========  =====================================================================  ========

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
