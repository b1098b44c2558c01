f01: the first build of dmm_950
===============================

The first build of the 950 MHz grade: the frozen RTL through the flow of ``dmm`` with
``DMM_LEVEL = dmm_950`` (``make finish-950``), in its own folder, at 8 threads for every stage and
for routing, on a development build. It takes the first two levers of the 950 MHz budgets in the
specification: everything at 1052 ps, and SLVT on the logic of the critical paths, as a stage of
its own after the clock tree (``flow/vt_plan.tcl``). The flow is that of commit f0ed2be with the
VT plan of 291f3ae and the setup ECO's clock leaf step, which was added after the first finish
(below).

Synthesis and floorplan
-----------------------

Synthesis at 1052 ps gave a netlist byte for byte that of ``dmm`` at 1176 ps (48,048 cells,
13,277 um2, the same md5). With the flow's settings the mapping does not depend on the period,
so the grade's gains come from the stages after it. The floorplan, with ``dmm``'s die given to
``flow/floorplan.py``, wrote the same report as ``dmm``'s: core 375.84 x 73.44 um, the same macro
row and the same pins.

Clock tree and the VT plan
--------------------------

Once the tree was built and balanced, before repair, the worst setup slack was -305.4 ps at SS
(placement parasitics, 839 endpoints), where ``dmm``'s tree starts its repair at -123.8 ps. The
first attempt of the VT plan swapped one cell at a time and timed each path after the swaps
before it. That timing was wrong: a swap drops the placement parasitics of the nets at the cell
until they are estimated again, so the paths looked as if their wires had no load. The plan read
+25.1 ps after 784 swaps, and the repair that followed stopped::

    VT pass 4 (1 swaps) setup_wns_ps 25.1 tns_ps 0.0 failing 0
    [ERROR EST-0104] inconsistent parasitics state

With the parasitics estimated again, the same database read -198.2 ps, and repair ground down
to -33 ps in 1,500 moves before we stopped it. The plan now chooses each pass's swaps from one
timing of all the paths, applies them together and estimates the parasitics again::

    VT before setup_wns_ps -305.4 tns_ps -119918.8 failing 839
    VT pass 1 (1794 swaps) setup_wns_ps -216.8 tns_ps -56426.8 failing 718
    VT pass 4 (266 swaps) setup_wns_ps -157.7 tns_ps -23159.0 failing 508
    VT swaps 2779 slvt_cells 2781 of 55443 (5.0%)

Repair then took 333 s (229 cells sized up, 254 VT swaps, 22 buffers) and ended at -0.8 ps setup
and +3.7 ps hold, against -0.1 and +2.2 for ``dmm``'s tree. The register clocks spread over
55.4 ps at SS (48.7 in ``dmm``).

Global and detailed route
-------------------------

Global route had no overflow, and its repair started at -102.3 ps (``dmm``: -87.6) and ended at
+0.01 ps with 153 buffers, 228 sizings and 244 VT swaps in 483 s. With no overflow and timing met
the block was routed: six passes, 25,801, 6,060, 4,999, 282, 15 and 0 markers, in 62.1 minutes on
8 threads (``dmm``: 47.0 minutes on 12). The route's count check passed::

    ROUTE final count 0 in build/flow_950/logs/asap7/dmm/base/5_2_route.log

After routing
-------------

The routed tree spread by 95.3 ps, and the clock balance brought it to 54.9 ps with 16 SLVT
swaps before it found no further swap on the latest register's path::

    CLOCK before arrival 379.0 to 474.3 ps skew 95.3 ps setup_wns_ps -36.5 hold_wns_fast_ps -0.5
    CLOCK after arrival 379.0 to 433.9 ps skew 54.9 ps setup_wns_ps -7.2 hold_wns_fast_ps 0.6

The hold stage found no endpoint below its 2 ps margin (+3.6 ps at FF and +3.3 at SS in both
modes) and left the database as it was. The setup ECO swapped five cells and stopped at -0.8 ps
on one endpoint of the coalescing loop, ``u_addr_map.write_phys_s1[1]`` to
``u_write_stage.epoch[0].u_tags.entry[75].entry_pending``, whose 19 logic cells were all SLVT by
then. Its launch register's clock arrives at 425.7 ps (late, with the derate) against 337.0 ps
(early) at its capture, in the east half of the tree that the balance had not brought down
further. Sign-off agreed::

    FAIL  slack  setup/func/SS: -0.000827 ns (at least 0), u_addr_map.write_phys_s1[1]$_DFF_P_/QN
          to u_write_stage.epoch[0].u_tags.entry[75].entry_pending$_DFF_P_/D; 1 of 10699 endpoints miss

The setup ECO of the grade now also swaps the clock leaf of a failing path's launch register to
SLVT when the path has no LVT logic left, and keeps the swap only if the endpoint gains and hold
at FF stays above its floor. On the same database::

    ECO clock leaf clock_leaf_111 to SLVT for u_write_stage.epoch[0].u_tags.entry[75].entry_pending$_DFF_P_/D: -0.8 to 1.4 ps
    ECO after setup_wns_ps 1.2 tns_ps 0.0 failing 0 hold_wns_fast_ps 1.1

Only the setup ECO and the final report were run again for this, with make's ``-o`` on the
stages before them, whose inputs had not changed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm`` (r09)
     - ``dmm_950`` (f01)
   * - Setup at SS after the clock tree's repair
     - -0.1 ps
     - -0.8 ps
   * - Setup at SS after global route's repair
     - +0.2 ps
     - +0.01 ps
   * - Detailed route
     - 6 passes, 47.0 min on 12 threads
     - 6 passes, 62.1 min on 8 threads
   * - Routed skew, after the clock balance
     - 65.9, 29.9 ps (37 swaps)
     - 95.3, 54.9 ps (16 swaps)
   * - Setup at SS, flow's final figure
     - +11.5 ps
     - +1.2 ps (six swaps, one of them a clock leaf)
   * - Hold at FF, flow's final figure
     - +4.5 ps
     - +3.6 ps (hold plans), +1.1 ps (setup ECO's timing)
   * - SLVT cells, by the setup ECO's count
     - 289 (0.5%)
     - 3,144 of 56,390 (5.6%)

Sign-off
--------

``signoff run signoff/dmm_950.toml --record`` on the final database, in a copy of the repository
whose ``build/flow`` held release 1.2's ``dmm`` for the [frozen] table (so the lock check had no
lock to compare and read N/A), gave ``SIGNOFF PASS dmm_950: 28 passed`` in 19 minutes at 8 jobs.
The own checks ran on the same database and netlist with ``make CHECK-950``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm`` (release 1.2, = r09)
     - ``dmm_950`` (f01)
   * - Setup at SS, func
     - +11.5 ps
     - +1.16 ps, ``u_commit.pick_live`` to ``u_commit.candidate_row[27]``
   * - Hold at FF, TT and SS
     - +4.5, +11.0, +17.2 ps
     - +3.6, +11.3, +3.2 ps
   * - Port skew at SS (limit 52.6 ps for the grade)
     - 
     - 26.7 ps
   * - Skew over every register, SS and FF, both modes (``make skew-950``)
     - 29.9, 37.1 ps
     - 54.9, 53.6 ps
   * - Clock slew at the register pins, TT
     - 40.0 ps
     - 34.8 ps
   * - Static IR drop, VDD and VSS
     - 2.12%
     - 2.37%, 2.07%, with 3.36 and 1.68 mW per macro
   * - Power at the workload, TT, at the level's own period
     - 98.4 mW at 1.176 ns
     - 110.3 mW at 1.052 ns (estimate)
   * - Frozen against ``dmm``: ports, pins, pin order, outline
     - 
     - 0 changes
   * - Equivalence with the frozen RTL's synthesis
     - pass
     - pass, 137 outputs and 4,559 registers
   * - Standard cells in the final netlist (``make vt-share-950``)
     - 54,544
     - 56,807
   * - SLVT share
     - 0.5%
     - 5.5%, 20 of them flops, latches or clock gates
   * - Utilization, final (``make utilization-950``)
     - 53.2%
     - 54.2%
   * - Wire
     - 
     - 766,480 um
   * - Scan shift, four-state reset, floorplan rules
     - pass
     - pass: 8 chains of 573 to 574 flops, no unknown control output, 0 rules failed
   * - Spares (``make spares-950``)
     - 561, 1.03%, farthest cell 24.8 um
     - FAIL: 561, 0.99% of 56,807, farthest cell 25.1 um (at most 25)

``make signoff-views-950`` then wrote the grade's hand-off views from the same database in 9.3
minutes under ``build/views/dmm_950``: GDS, LEF, netlist, pin order, SPEF at three corners,
Liberty for both modes at three corners, both SDCs, and the SRAM power assumed for the IR
analysis (3.36 mW for each of the 8 banks and 1.68 mW for each of the 6 buffers, 36.96 mW).

The sign-off run's power check needs the workload at the level's own period, so
``signoff/dmm_950.toml`` gives the workload ``+period_ns=1.052`` (the first run read 1.176 ns from
``design.json`` and failed power and IR on it).

The spare check fails on f01. With the base's 40 um between groups the 561 spares fall just under
1% of the grade's larger netlist, and one cell sits 25.1 um from a group. Run f02 builds the grade
with 36 um between groups.

Not run, or open
----------------

The lead of the S0 and S1 registers (lever 3) and the placement and repeater levers (4 and 5) were
not needed and were not tried. Repair sized or swapped 19 scan flops to SLVT, as it did 16 in
``dmm``, although the plan keeps flops LVT (review row G3): the resizer sizes the flops that the
scan swap placed even with SDF cells barred from its choices. Their hold is in sign-off's figures.
