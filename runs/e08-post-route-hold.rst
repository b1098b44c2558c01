e08: hold repair after detailed routing
=======================================

Run e07 left ``dmm_eco`` open on one hold endpoint, ``scan_in[2]`` into the scan input of
``u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]``, at -10.0 ps at SS, -5.8 ps at TT and
-6.1 ps at FF in both modes. Run e08 adds a hold stage to ``make eco`` after detailed routing and
tries it on e07's routed database (``6_1_fill.odb`` of e07, taken as the stage's input).

Cause
-----

The path is the same in both modes. The port has no port buffer and drives the hold buffer
``hold23173`` (BUFx2) 66 um away, in the lowest rows of the core, which drives the SI pin through
``net23164`` over another 66 um. The input budget counts from the register nearest the mean clock
arrival, and the capturing flop is clocked 58.8 ps after that register at SS and 33.1 ps after it
at FF. Sign-off's path at SS, e07 against r07::

    e07                                        r07
    0.4005   input external delay              0.3917   input external delay
    0.4131 v scan_in[2] (in)                   0.4053 v scan_in[2] (in)
    0.4536 v hold23173/Y (BUFx2_ASAP7_75t_L)   0.4525 v hold23173/Y (BUFx2_ASAP7_75t_L)
    0.4663 v .../SI (SDFHx1_ASAP7_75t_L)       0.4696 v .../SI (SDFHx1_ASAP7_75t_L)
    -0.0100   slack (VIOLATED)                 0.0070   slack (MET)

The e07 record put the miss down to a detailed route that came out shorter than its global-route
estimate. The lengths say otherwise. Both nets lie inside their guides, which span 66.7 um, and
route to 67.5 and 68.2 um, as long as in r07. What changed is the capacitance. The e07 global
route moved the last 41 um of ``net23164`` from M4 to M2, where it lost the two long neighbours
that had given it 10.5 fF of coupling in r07, so its extracted load fell from 16.8 to 10.9 fF.
At SS the data path then ran 12.1 ps faster, the capture clock came 4.0 ps later against the
reference, and the faster slew at SI cost 1.0 ps of hold time: 17.0 ps from +7.0 to -10.0.

Hold repair at global route could not see this. The flow's estimate scales the layer capacitance
by 1.25 on every net, about 0.23 fF/um on M2 and M4, while these two nets extract at 0.093 and
0.16 fF/um, against a median of 0.20 fF/um for signal nets of 10 um or more. Both run in the
lowest 3.2 um of the core, west of x = 132 um, where the cell density is 12% (44% at y = 10 to
40 um). That the low capacitance comes from the lack of neighbours there is our reading of the
coupling and the density, and the extraction was not broken down further. Rebuilt from e07's
stored guides, the estimate reads this endpoint at +20.3 ps at the fast corner, where the SPEF
gives -3.9 ps in the same session, so the repair, working to its 10 ps margin, left it alone.
Most of the 24.2 ps lies in the port net (16.05 fF estimated, 6.16 fF extracted).

Input-port paths lose more between estimate and extraction than register paths. Over the
endpoints below +10 ps at FF, extracted minus estimated slack is:

=====  ==========  =========  ===================
Level  Startpoint  Endpoints  Mean (range), ps
=====  ==========  =========  ===================
r07    input port  11         -9.6 (-5.6 to -18.1)
r07    register    41         -3.5 (-1.3 to -11.1)
e07    input port  9          -12.3 (-4.2 to -24.2)
e07    register    38         -3.8 (+1.2 to -10.8)
=====  ==========  =========  ===================

The base can be caught by the same gap. Its worst endpoint at FF is also an input-port path
(``step_wr_data[6]``, +1.9 ps in sign-off), which global route read at +17.1 ps. r07 is signed off
on extracted parasitics, so this does not reopen it, but a new route of the base can move such a
path as far as e07 moved ``scan_in[2]``.

Near misses
-----------

Hold endpoints below +5.0 ps in sign-off's per-endpoint tables. Func and shift give the same list
at every corner, and SS and TT have no endpoint below +5.0 ps other than the miss.

=====  ======  ====================================================  ===================  ==========
Level  Corner  Endpoint                                              Startpoint           Slack (ps)
=====  ======  ====================================================  ===================  ==========
e07    SS      ``...entry[30].entry_tag[3]$_DFF_P_/SI``              ``scan_in[2]``       -10.0
e07    TT      ``...entry[30].entry_tag[3]$_DFF_P_/SI``              ``scan_in[2]``       -5.8
e07    FF      ``...entry[30].entry_tag[3]$_DFF_P_/SI``              ``scan_in[2]``       -6.1
e07    FF      ``u_step_port.write_data_s0[9]$_DFF_P_/D``            ``step_wr_data[9]``  +1.7
r07    FF      ``u_step_port.write_data_s0[6]$_DFF_P_/D``            ``step_wr_data[6]``  +1.9
r07    FF      ``u_banks.bank[2].u_bank.u_ram/ce_in``                ``drain_write[2]``   +3.8
=====  ======  ====================================================  ===================  ==========

Below the flow's margin of +10 ps, e07 has 2 endpoints at SS, 1 at TT and 47 at FF, and r07 has
1, 1 and 52. At FF they are scan inputs fed from the previous flop (30 on e07, 38 on r07), macro
input pins (8, 3), ``step_wr_data`` inputs (5, 7), two ``scan_in`` inputs, ``step_wr_offset[1]``
and ``step_rd0_valid``.

The hold stage
--------------

``make eco`` now writes the routed ECO database as ``6_0_io_eco.odb`` and runs the stage on it
before the setup ECO and the final report. ``eco/hold_extract.tcl`` extracts it once, and
``eco/hold_plan.tcl`` times hold in modes ``func`` and ``shift`` at the slow and the fast corner,
four sessions side by side, and lists every endpoint below the flow's margin
(``HOLD_SLACK_MARGIN``, 10 ps). Two details were needed before the plans agreed with sign-off:

- Each corner is timed in a session of its own. With both corners loaded, the SDC's
  ``at_mean_arrival`` picks one reference register for both, and ``scan_in[2]`` read -10.7 ps at
  SS and -6.7 ps at FF in mode ``func``.
- The stock Liberty conditions the clock gates' clock arc on ENA or SE. With ``scan_en`` held at 1
  in mode ``shift``, OpenSTA then passes no clock through a gate, and the gated registers go
  untimed: the first shift plan read a worst hold of +5.5 ps at FF, where sign-off reads -6.1 ps.
  The plans read session copies of the libraries without that condition, as sign-off does.

With both, the plans read exactly sign-off's figures on e07's database::

    HOLD 6_0_io_eco func slow hold_worst_ps -10.0 below_margin 2 failing 1 setup_worst_ps 2.6
    HOLD 6_0_io_eco func fast hold_worst_ps -6.1 below_margin 49 failing 1 setup_worst_ps 295.1
    HOLD 6_0_io_eco shift slow hold_worst_ps -10.0 below_margin 2 failing 1 setup_worst_ps 542.1
    HOLD 6_0_io_eco shift fast hold_worst_ps -6.1 below_margin 47 failing 1 setup_worst_ps 562.6

``eco/hold_fix.tcl`` reads the lists (50 endpoints in all) and puts a chain of BUFx2 cells on each
endpoint's input net, next to its pin, with ``insert_buffer -load_pins``. The flow bars the
``*xp*`` cells, the kit's HB delay cells among them, so the chain uses the buffer of the flow's own
hold repair. Its length follows from the first cell's own delay at each corner, since the slack
that a session with both corners loaded reads is not the plans'. The miss got two cells (30.0 ps
at SS and 15.0 ps at FF each), every other endpoint one, 51 cells in all::

    HOLD u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_/SI cells 2 hold_ps -10.0/-6.1 cell_delay_ps 30.0/15.0 setup_slow_ps 358.5
    HOLD u_step_port.write_data_s0[9]$_DFF_P_/D cells 1 ...
    HOLD cells_added 51

Only the new cells are legalized, with every other cell locked, and the fill is placed again
afterwards. The stage then routes the nets whose pins changed, and ``make eco`` times the result
again as before and fails if any endpoint misses hold.

Routing trials
--------------

Routing after the new cells took seven trials on 12 threads, all on e07's database:

=====  =====================================================================  ===================
Trial  Nets routed again                                                      Markers left
=====  =====================================================================  ===================
1      the 100 changed nets, incremental global route                         14 after 10 passes
2      and every net with a pin within 1.5 um of a new cell (2,995 nets)      7,471 after pass 1,
                                                                              stopped
3      the 100 nets, then both nets of each marker, twice                     14, 14
4      the 100 nets and the 1,512 nets within 1.0 um, a free site beside      1,204 after 10
       each new cell                                                          passes, stopped
5      the 100 nets, a free site beside each new cell                         14 after 10 passes
6      the 100 nets, guides from a plain global route of those nets           30 after 7 passes
7      guides as in 6, then every signal net routed again in its guides       0 after 8 passes
=====  =====================================================================  ===================

The 14 markers of trials 1, 3 and 5 were the same whatever the placement of the new cells and
however often their nets were routed again. Four of them are shorts to VSS on M6 at y = 56.54 um,
between x = 247 and 259 um, of ``net20446``, the data net ``wdata_in[34]`` of the three regfile
copies of epoch 1, whose copy-2 pin got a delay cell. Its incremental guide ran over the macros on
M6, across their VSS straps. The detailed router keeps the wires that it finds, and a new route
that has to cross an old one keeps its short. Trials 2 and 4, which freed the neighbours' nets
too, stalled as the ECO's own incremental routes did in runs e03 to e05.

So the stage routes the changed nets globally, then destroys the wires of every signal net
(clock nets keep theirs) and runs the detailed router from the guides, as the ECO's route does.
This is not the incremental route that was planned, and it means that every signal net's wires
are new again, on the same guides. Detailed routing took 45.5 minutes, with CI running beside it,
and eight passes::

    HOLD nets_with_new_guides 100
    HOLD nets_routed_again 54165
    [INFO DRT-0199]   Number of violations = 25988.
    [INFO DRT-0199]   Number of violations = 3967.
    [INFO DRT-0199]   Number of violations = 2749.
    [INFO DRT-0199]   Number of violations = 335.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    HOLD routing_markers 0

Trial 7 is the script of commit 201785e, and its stage took 51 minutes with the plans of the
repaired database.

Results
-------

The repaired database, timed again by the same four plans::

    HOLD 6_1_fill func slow hold_worst_ps 26.1 below_margin 0 failing 0 setup_worst_ps 0.4
    HOLD 6_1_fill func fast hold_worst_ps 8.2 below_margin 8 failing 0 setup_worst_ps 295.6
    HOLD 6_1_fill shift slow hold_worst_ps 26.1 below_margin 0 failing 0 setup_worst_ps 542.1
    HOLD 6_1_fill shift fast hold_worst_ps 8.2 below_margin 8 failing 0 setup_worst_ps 562.6

=========================================  =======================  =======================
Figure                                     e07                      e08
=========================================  =======================  =======================
Worst hold, SS / FF, both modes (plans)    -10.0 / -6.1 ps          +26.1 / +8.2 ps
``scan_in[2]``, SS / FF (sign-off)         -10.0 / -6.1 ps          +39.1 / +18.4 ps
Endpoints below +10 ps at FF               49 (func), 47 (shift)    8, both modes
Setup worst at SS (plans, mode func)       +2.6 ps                  +0.4 ps
Delay cells added by the stage                                      51 BUFx2
Routing markers                            0                        0
=========================================  =======================  =======================

The eight endpoints still below the margin, at +8.2 to +9.7 ps at FF, were above it before. Six
are copy-0 and copy-1 pins of the regfile data nets whose copy-2 pin took a delay cell. Their net
lost that load and got faster.

Sign-off
--------

The repaired database went through the setup ECO (no swap, since no endpoint failed), the final
report and the GDS, and then a whole sign-off run with ``SIGNOFF_FLAGS=--record``::

    ECO final responses slow_slack_ps 168.3
    ECO final status slow_slack_ps 386.6
    ECO final step_bus slow_slack_ps 147.9
    ECO final responses fast_slack_ps 103.4
    ECO final setup_wns_ps 0.4 hold_wns_fast_ps 3.6
    SIGNOFF PASS dmm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst hold is +26.1 ps at SS, +16.8 ps at TT and +8.2 ps at FF, the same in both
modes, and no endpoint is below +5 ps. Setup is +0.4 ps at SS, down from +2.6 ps, because every
signal net was routed again. The final report's +3.6 ps for hold at FF is read with both corners
loaded, which puts the port budgets on another reference register.

=================================  ===========================  ===========================
Check                              e07                          e08
=================================  ===========================  ===========================
``make eco-count``                 624 (1.16%)                  675 (1.25%): 387 added,
                                                                279 resized, 270 moved
``make eco-scan-shift``            not run                      SCAN PASS, 8 chains, 382
                                                                buffers traced
``make eco-xstate-gates``          not run                      XSTATE PASS
``make eco-utilization``           not run                      53.3%, 0 rules failed
``make eco-vt-share``              0.4% (flow's count)          0.4% of 54,245 cells
``make eco-skew``, SS / FF         72.5 / 50.3 ps (func)        71.7 / 49.8 ps, both modes
Clock slew at TT (sign-off)        41.1 ps                      41.9 ps
IR drop (sign-off)                 2.12%                        2.12%
Power (sign-off, estimate)         99.0 mW                      99.0 mW
=================================  ===========================  ===========================

Not run on e08: the hand-off views (``make views-eco``) and a clean ``make signoff``. Run e08
starts from e07's routed database, which the ECO's script of commit 201785e rebuilds unchanged
(the script differs only in the name of the database that it writes), but that was not shown by
a run at that commit.

The ECO's own checks were seen to fail on bad inputs before they ran on e08: a missing netlist or
database stops each of the four, an ECO netlist with two scan inputs swapped in chain 3 does not
trace (``scan_bench: FAIL``), one flop's scan enable tied low gives ``SCAN FAIL: 1 of 8 chains do
not shift``, ``u_commit.drain_busy`` fed from its own output gives ``XSTATE FAIL``, a netlist with
26 of 100 cells SLVT gives ``FAIL vt_share: SLVT 26.0%``, and the base's database fails the
floorplan rules with the responses expected in the east third (``pins_south_east_third``).
