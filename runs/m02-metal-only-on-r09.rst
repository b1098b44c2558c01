m02: the metal-only change on the signed-off base of r09
=========================================================

``make meco`` on r09's final database, at 12 threads, after r09's sign-off. The change's sessions
are those of eco/meco.tcl, flow/route_held.tcl and flow/route_splice.tcl.

First attempt, with released neighbours
---------------------------------------

The first run released the held nets at the rule check's markers where their wires lay on M1 to
M4 (so that no upper layer would change), and kept out of the others. It did not converge in four
attempts::

    MECO drc_tiles 3 markers_on_routed_nets 1
    MECO drc_marker M3 180954 18964 180972 18967 {net:_31082_ net:net16917}: release net16917
    MECO attempt 3
    MECO drc_tiles 3 markers_on_routed_nets 3
    MECO drc_marker M2 180455 20412 180458 20430 {net:_31079_ net:net16917}: keep-out
    MECO drc_marker M2 180568 20412 180571 20430 {net:_19113_ net:net16917}: keep-out
    MECO drc_marker M3 180486 20458 180504 20461 {net:net16917 net:net17220}: release net17220
    MECO attempt 4
    MECO routing_markers 1
    MECO: the route of the touched nets left markers

Each released net's new route met other held convex corners, as in r09's hold stage with 99 nets.
The script now keeps out of every rule-check marker and releases nothing (up to six attempts).

The change
----------

The second run took the ``oa21`` mapping, as on the trial, since the QN net of
``config_valid_s0`` climbs to M5 and M6 in this base too::

    MECO mapping oa21 taps _03761_ _39220_ _03738_ upper_layers none
    MECO mapping aoi21 taps _03738_ _03767_ net641 upper_layers _03767_:M5 _03767_:M6
    MECO spare spare_3_oa21_0 (OA21x2_ASAP7_75t_L) from group 3, 19.18 um from u_hit_check.stat_overrun$_DFF_P_
    MECO spare spare_24_buf_0 (BUFx2_ASAP7_75t_L) from group 24, 19.80 um from _83943_, repeater 1 of 2
    MECO spare spare_23_buf_0 (BUFx2_ASAP7_75t_L) from group 23, 16.13 um from _83943_, repeater 2 of 2

The mapping, in the base netlist's names:

=====================  ==================================  ====================================
Cell                   Inputs                              Output
=====================  ==================================  ====================================
``spare_24_buf_0``     ``_39220_`` (``config_valid_s0``,   ``meco_config_valid_s0_0``
                       output of inverter ``_83943_``)
``spare_23_buf_0``     ``meco_config_valid_s0_0``          ``meco_config_valid_s0``
``spare_3_oa21_0``     A1 ``_03761_`` (``~stat_overrun``,  ``meco_stat_overrun_next_n``
                       the flag's QN), A2
                       ``meco_config_valid_s0``, B
                       ``_03738_`` (``~overrun_s3``)
``_86017_`` (NOR2,     A ``reset`` (kept), B               ``_05030_``, the flag's D (kept)
existing)              ``meco_stat_overrun_next_n``
                       (was ``_03738_``)
=====================  ==================================  ====================================

Three of the 561 spares are used, from groups 3, 23 and 24, and no cell is added, moved or
resized. Its two attempts::

    MECO attempt 1
    MECO drc_tiles 3 markers_on_routed_nets 6        (corner spacing, M2 and M3, kept out)
    MECO attempt 2
    MECO keepouts 6
    MECO routing_markers 0
    MECO wire _03738_ 21.2 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire _03761_ 23.6 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire _39220_ 32.9 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire meco_config_valid_s0 98.2 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire meco_config_valid_s0_0 48.9 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire meco_stat_overrun_next_n 20.7 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO wire spare_23_tie_low 10.7 um on M1 M2 M3 VIA12 VIA23
    MECO wire spare_24_tie_low 9.8 um on M1 M2 M3 VIA12 VIA23
    MECO wire spare_3_tie_low 12.3 um on M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO layers_of_the_change M1 M2 M3 M4 VIA12 VIA23 VIA34
    MECO drc_tiles 3 markers_on_routed_nets 0

The masks that change are M1 to M4 and the via masks V1 to V3 (VIA12, VIA23, VIA34); the base
layers and M5 to M9 with V4 to V8 are those of r09.

Sign-off
--------

``signoff run signoff/dmm_meco.toml`` on m02's final database::

    SIGNOFF FAIL dmm_meco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
        error run: runs/signoff.csv has no row for dmm_meco: run once with --record, and commit it

Every check but the record passed: equivalence with the patched RTL's synthesis (48,308 cells),
the patched copy's bench (15 of 15), coverage and mutants, gate simulation, frozen (15 of 15:
0 cells added, removed, resized or moved, 9 nets routed again, the base layers, clock tree, pins,
pin order, outline and the layers V4 to M9 unchanged), slack in both modes at SS, TT and FF
(setup +11.5 ps at SS, hold +4.7 ps at FF and +17.3 ps at SS), electrical, routing, DRC and LVS.
The project's own checks on its netlist and database all passed: scan shift (8 chains), four-state
reset on the gates, skew 29.9 ps at SS and 37.1 ps at FF in both modes, utilization 53.2% and SLVT
0.5%. The picture of the change is ``dmm_meco_change_m02.png``.

A second run, ``signoff run signoff/dmm_meco.toml --record``, wrote the level's 16 figures to
``signoff.csv``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmm_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
