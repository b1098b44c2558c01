e12: the I/O ECO on dmm's final database, held to the frozen RTL
================================================================

``dmm_eco`` of releases 1.2 and 1.3 was made on ``dmm_meco``'s final database and carried its held
``stat_overrun``, and its sign-off compared it with the patched copy. Run e12 makes the I/O ECO on
``dmm``'s final database and signs it off against the frozen RTL: its bench, cases and macro
models, the frozen RTL's synthesis for the equivalence and gate-level runs, and ``dmm``'s final
database for the [frozen] table and the instance count (``signoff/dmm_eco.toml``, ``ECO_BASE`` in
``eco/eco.mk``).

Both were built from an empty build folder on a new machine. ``make finish`` built the base
(02:46 to 04:34 UTC); then, side by side, ``make eco`` at commit 82bf7a7 (the ECO on ``dmm``,
7 threads, ``ECO_CORES``) and, in a clone at commit fa3e88c (the new sign-off configuration with
the ECO still started from ``dmm_meco``), ``make eco ROUTE_CORES=8`` with the same base linked in,
to see the new sign-off fail on the ECO as released.

The base
--------

The base's flow reproduced ``dmm`` of release 1.3: the same hold-stage lines (one delay cell at
``u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]``, held route in two sessions), setup
+11.5 ps at SS and hold +4.5 ps at FF, 0 setup swaps. MD5 sums, kept here for the next comparison::

    5dc27eaee56772594bb875dfb1e3cfcc  6_final.v
    04e732fd5b42ef4aab4cd934ddeaf715  6_final.def

The check seen failing on the ECO built from dmm_meco
-----------------------------------------------------

The ECO on ``dmm_meco`` (meco at 8 threads here, against 12 in the release) ended with the
figures of release 1.3's ``dmm_eco``: 663 instances changed, setup +1.7 ps at SS, hold +2.3 ps at
FF after the hold stage, 0 markers after 8 passes. ``signoff run signoff/dmm_eco.toml --only
gatesim,equiv`` on it::

    FAIL  equiv        5 of 6 items passed, 123 s
            fail registers: 1 of 4558 registers' next states differ from the synthesised netlist: u_hit_check.stat_overrun
    FAIL  gatesim      18 of 24 items passed, 288 s
            fail final/test=boundary: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 118 stat_overrun expected 0000000000000000 got 0000000000000001 ...
            fail final/test=range: ... MISMATCH cycle 107 stat_overrun ...
            fail final/test=drain_bound: ... MISMATCH cycle 1170 stat_overrun ...
            fail final/test=short_cycle: ... MISMATCH cycle 478 stat_overrun ...
            fail final/test=reset_traffic: ... MISMATCH cycle 138 stat_overrun ...
            fail final/test=random: ... MISMATCH cycle 201 stat_overrun ...
    SIGNOFF FAIL dmm_eco (not signed off): 0 passed; failed: gatesim, equiv

These are the six locked cases that expect ``stat_overrun`` to fall in the clock after a pulse.

The ECO on dmm
--------------

The script's lines are those of e11 on ``dmm_meco``, since it reads nothing of the held flag::

    ECO pins 130 on M5 from x 254.844 to 304.380 um, pitch 0.384 um
    ECO repeaters 277 of BUFx12f_ASAP7_75t_L at about 80.0 um
    ECO nets_changed 674
    ECO nets_rerouted 54050
    ECO global route response_slack_ps 185.7 setup_wns_ps 0.2 hold_wns_fast_ps 10.0
    ECO clock_nets_rerouted 2
    ECO routing_markers 0
    PASS ECO route_markers: 0 markers after 8 passes

The hold stage found one endpoint below its 2 ps margin at FF, ``u_step_port.write_offset_s0[4]``
(-0.5 ps), added one delay cell, and routed it with every other net held, in one session
(``PASS HOLD route_markers: 0 markers after 2 passes``). After it the worst hold at FF in the
stage's own timing is +0.4 ps, still below the margin and not failing; the setup plan made no
swap. The final report: setup +2.1 ps at SS; responses +183.2 ps at SS and +106.0 ps at FF,
step bus +187.4 ps, status +405.8 ps against the ECO's budgets.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Stage (beside the old chain)
     - Minutes
     - Notes
   * - I/O ECO script, through detailed route
     - 93
     - 04:35 to 06:08 UTC, 7 threads
   * - Hold stage, setup plan, final report and GDS
     - 19
     - to 06:27

Instance count (``make eco-count`` against ``dmm``'s final database)::

    eco_cells_added 356
    eco_cells_removed 0
    eco_cells_resized 343
    eco_cells_moved 268
    eco_cells_changed 705 of 1091 allowed (1.29%)
    PASS eco_spares: 561 spare cells in place, the 495 unused logic spares still tied with outputs open
    PASS eco_pins: 130 response pins moved by 181.632 um in their order, every other pin unchanged

A changed instance may be in two of the lines (356 + 343 + 268 = 967 against 705 changed). The
ECO on ``dmm_meco`` changed 663. The difference was not traced; both are within the 1,091
allowed.

Sign-off and own checks
-----------------------

``make signoff-dmm-eco SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` (07:01 to about 07:37 UTC), whose
figures are now ``dmm_eco``'s rows of ``runs/signoff.csv``::

    SIGNOFF PASS dmm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=48034 cell_area_um2=7369.7 wire_length_um=7.8139e+05 power_mw=99.276
             setup_slack_ns=0.002109 hold_slack_ns=0.000376 timed_endpoints=21666

Lock passed here, in the project's folder. The bench, coverage (100% of lines and branches) and
mutants (30 of 30, 20 of 20 control) ran on the frozen RTL; gatesim passed 24 of 24 on the frozen
RTL's synthesis and the final netlist; equiv proved 137 of 137 outputs and 4,558 of 4,558
registers equal to the frozen RTL's synthesis; frozen found 0 changes in logic, clock tree,
outline and pins against ``dmm``'s final database. Setup at SS +2.1 ps
(``u_commit.pick_live`` to ``u_commit.address_bit[1].column[3]``); hold +0.4 ps at FF, +7.6 ps
at TT and +17.6 ps at SS, the worst at FF and TT from the input ``step_wr_offset[7]`` to
``u_step_port.write_offset_s0[7]``; worst data slew 0.292 ns at FF; clock slew 39.7 ps at TT; IR
drop 2.12% on VDD and 1.86% on VSS; 99.3 mW at the workload (estimate); routing 0 violations,
DRC and LVS pass.

Power by group (``scripts/power_breakdown.py build/signoff/dmm_eco``): macros 47.79 mW, clock
network 3.30, registers 2.48, other logic 12.71, total 66.28 (``dmm`` 65.37; the other logic is
0.91 mW higher, in the ECO's buffers and resized cells).

Own checks: ``make eco-count`` (above) and ``eco-count-selftest`` pass; ``make
eco-skew``: 36.4 ps at SS and 40.0 ps at FF over every register in both modes, insertion delay
409.5 and 266.1 ps; ``eco-scan-shift``: ``SCAN PASS: 8 chains shift 1164 bits each at 100 MHz``;
``eco-xstate-gates``: ``XSTATE PASS: no unknown control in 64 clocks after a reset of 4 clocks``;
``eco-utilization``: 53.6%, every floorplan rule with the responses on the east third;
``eco-vt-share``: SLVT 0.7% of 54,900 cells.

Pictures: ``dmm_eco_units_e12.png`` (cells by RTL unit, no grid) and ``dmm_eco_final_e12.png``
(routed view).

Not done in this run
--------------------

This is a development build, not a release: ``make signoff`` of every level has not run at a
commit with this ECO, and ``dmm``, ``dmm_meco`` and ``dmm_950`` were not signed off again (they are
unchanged). The views of ``dmm_eco`` were written by ``make eco-views`` (GDS, LEF, Liberty of both modes at three
corners, netlist, SPEF, SDC, pin table, SRAM power), and were not compared with release 1.3's.
