r04: RTL freeze, dense power mesh and the setup ECO
===================================================

The second run of the block from synthesis, on the RTL of the freeze (commit 33407f4), with the
flow of commits 39bbc96 to fb00677. It decided the RTL freeze and its outline, the power mesh
over M8 and M9, the clock tree's clustering and the reserve on M4 and M6, and it tried the setup
ECO on the routed database of r03. It did not reach detailed routing: global routing of both
starts ended over capacity or did not converge, and the run was stopped there.

Cause and fix
-------------

Run r03 ended at -248.2 ps of setup at SS in the sign-off run, 469 endpoints failing. Its worst
paths ran from ``u_commit.fill_epoch``, through the epoch select of the draining view, the
decode of the previous pick and the per-bank refill tree, to the candidate registers of the drain
picker; the others ended at the enables of the tag entries' clock gates. Three RTL changes went
into this run:

- Each group of eight entries selects its draining view with a register of its own, a copy of
  the draining epoch number, instead of one net from ``fill_epoch`` across the strip.
- Whether the previous pick is still live is registered with the pick (``pick_live``), from the
  pick and the swap of the same clock, instead of being compared with the epoch after the edge.
- A tag entry's clock gate opens for every write at the next free entry, hit or not, and the
  valid bit joins the pending bit on the free-running clock, so the gate enable no longer waits
  for the compare of all 128 entries and the any-match.

A first start of this run elaborated the draining view as ``pending[view_epoch[g]][i]``, which
Icarus does not accept (``make xstate-rtl`` in CI, 768 elaboration errors); the select was
written as a conditional (commit 33407f4) and the run started again from synthesis. The figures
below are of the second start unless they say otherwise.

The power mesh was made dense over the whole strip: r03 dropped 7.46% (VDD) at a buffer macro
and 2.9% on average, with M9 straps every 21.6 um, M8 every 10.8 um, and only 15 of the bump
positions of each rail landing on a strap. M8 and M9 now carry a VDD and a VSS strap in every
5.4 um and M7 straps run every 10.8 um; 94 feed points lie under the bump pads and no bump
misses its rail.

Synthesis and floorplan
-----------------------

Synthesis gave 48,048 cells with 4,525 flops (17 more than r03: the 16 view registers and
``pick_live``) and 279 clock gates. The scan netlist has 6,452.0 um2 of cells, which with the
macros at 50% fixes the outline of the freeze::

    scan_netlist_cell_area_um2 6452.0
    core_um 375.840 x 73.440
    die_um 380.160 x 77.760
    utilization 0.498

Placement
---------

The first start placed with the global placer's routability mode, as in r03, and reached
-26.5 ps after detailed placement. The second start, on the floorplan of commit 33407f4, went
the other way: the routability mode again never reached its target, fell back to its least
congested snapshot, and left 18% more wire (685.6 against 578.5 million HPWL units)::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    REPORT setup_wns_ps -166.1
    REPORT setup_tns_ps -30292.7
    REPORT path   -166.1  u_commit.pick_live$_DFF_P_/QN -> u_commit.candidate_row[14]$_DFFE_PP_/D

That is beyond the rule of -59 ps before routing. The same floorplan was placed again without
the routability mode (commit fb00677); the cell padding and the reserves of global routing give
the routing room instead::

    [WARNING GPL-0999] Revert to iter:  430 overflow: 0.135 HPWL: 608478987
    REPORT setup_wns_ps -31.5
    REPORT setup_tns_ps -760.6
    REPORT hold_wns_fast_ps -11.4
    REPORT path    -31.5  u_commit.drained_index[0]$_DFF_P_/QN -> u_commit.candidate_row[14]$_DFFE_PP_/D
    REPORT path    -27.1  u_addr_map.write_phys_s1[0]$_DFF_P_/QN -> u_write_stage.epoch[1].u_tags.entry[5].entry_valid$_DFF_P_/D

Legalization moved cells 0.2 um on average and 13.2 um at most. ``dmm_place_r04.png`` shows this
placement: at the target density of 0.60 the cells gather in one block under the buffer macros
and the inner banks, about 320 um long, and leave the ends of the strip under the outer bank pairs
empty. The tag-entry gate enables,
which r03's placement had among its worst paths, no longer appear; the worst paths now end at
the candidate registers (from the previous pick's index) and at the tag entries' valid and
pending bits (the coalescing loop).

Clock tree
----------

The first start tried tighter clustering in the tree builder (clock gates by up to eight within
25 um, flops by up to ten within 25 um) with the levels below the gates balanced. After the tree
the register arrivals spread further than with the builder's own clustering, so the defaults
were kept. Both trees were built from the same placed database of the first start::

    tight clustering and balanced levels
    REPORT slow registers 4525 arrival min 337.6 mean 405.3 max 450.9 ps, spread 113.3 ps
    REPORT fast registers 4525 arrival min 208.8 mean 248.7 max 274.8 ps, spread 66.0 ps
    tree builder's own clustering
    REPORT slow registers 4525 arrival min 363.6 mean 407.2 max 444.4 ps, spread 80.8 ps
    REPORT fast registers 4525 arrival min 226.1 mean 249.6 max 269.7 ps, spread 43.6 ps

With tight clustering the tag entries' own gates arrived between 361 and 480 ps at SS, up to
97 ps apart within one 50 um column, so the spread came from the level of the gates, not from
the flops below them.

On the placement of the second start, with the builder's own clustering and the repair at both
corners::

    REPORT slow registers 4525 arrival min 379.1 mean 422.6 max 468.3 ps, spread 89.1 ps
    REPORT fast registers 4525 arrival min 235.2 mean 259.2 max 281.6 ps, spread 46.4 ps
    REPORT setup_wns_slow_ps -1.0 tns -1.0
    REPORT hold_wns_fast_ps 9.9 slow 16.5

Global route
------------

The first start's global route, with 10% of M4 and M6 in reserve, ended over capacity after its
30 extra iterations, in 32 minutes::

    M2              461639        240778           52.16%             1 /  0 /  2
    M4              660156        338898           51.34%             1 /  0 /  6
    M6              620695        281242           45.31%             1 /  0 /  7
    Total          3771352       1343720           35.63%             3 /  0 / 15
    [ERROR GRT-0116] Global routing finished with congestion.

M4 and M6 now keep 5%.

The second start's global route (placement without the routability mode, 5% on M4 and M6) ran
its 30 extra iterations without reaching zero overflow, then took non-default rules off clock
nets one at a time (``GRT-0273 Disabled NDR (to reduce congestion) for net: clknet_0_clk``) and
started 30 more, twice. It was stopped after 50 minutes as not converging. A copy of the same
clock-tree database routed with 35% of M2 and 20% of M3 in reserve (instead of 40% and 25%) did
no better: its first 30 iterations ended over capacity too, and it was stopped in its second
round.

Two more trials started from the same floorplan, placed, built the tree and routed globally:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Placement
     - Setup after placement
     - Global route
   * - routability mode on, target density 0.60
     - -166.1 ps, TNS -30.3 ns
     - stopped in its first 30 extra iterations at the end of the session
   * - routability mode off, target density 0.52
     - -154.3 ps, TNS -30.4 ns
     - not converged in its first 30 extra iterations; took non-default rules off clock nets
   * - routability mode off, target density 0.60 (this run)
     - -31.5 ps, TNS -0.76 ns
     - not converged in two rounds of 30

So spreading the cells more costs about 120 ps at placement and does not by itself bring the
global route to zero overflow.

Against r03, whose global route reached zero overflow after 13 extra iterations, the first
start's demand was 5% higher in all (901,680 against 857,000 um of wire), 8% on M3 and 24% on
M5, with 1,339 clock nets against 1,383. The overflow stayed on the horizontal layers (M2, M4,
M6), at most one track over in any cell of the grid.


Setup ECO
---------

``flow/eco.tcl`` runs before the flow's final report on the routed database: it extracts the
parasitics, and for each failing endpoint, worst first, swaps the LVT cells of its worst path to
their SLVT twins (same footprint and pins, so placement and routing stay), the largest cell delay
first, until the swaps are expected to cover the miss. After each pass the swaps on the worst
hold path of any endpoint that then misses hold are taken back. The resizer's own
``repair_timing -match_cell_footprint`` could not be used: it crashed in the global router's
callback on the routed database (``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``).

On the routed database of r03 (not of this run, which did not reach routing)::

    ECO before setup_wns_ps -248.2 tns_ps -28088.2 failing 469 hold_wns_fast_ps 2.7
    ECO cells 55644 slvt 1366 budget 9762
    ECO pass 1 (1111 swaps) setup_wns_ps -142.0 tns_ps -11567.7 failing 298 hold_wns_fast_ps 2.7
    ECO pass 2 (385 swaps) setup_wns_ps -142.0 tns_ps -9977.6 failing 275 hold_wns_fast_ps 2.7
    ECO pass 3 (192 swaps) setup_wns_ps -142.0 tns_ps -9365.3 failing 259 hold_wns_fast_ps 2.7
    ECO pass 4 (87 swaps) setup_wns_ps -142.0 tns_ps -9126.2 failing 248 hold_wns_fast_ps 2.7
    ECO swaps 1775 taken_back_for_hold 0 slvt_cells 3141 of 55644 (5.6%)

The worst path stays at -142.0 ps once its cells are all SLVT: the rest of it is wire (see
below). The ECO took 287 seconds with the extraction.

Wire parasitics: estimate against extraction
--------------------------------------------

The repair after global route reported -52.4 ps in r03 and the final report -248.2 ps. On the
routed database of r03, the nets' wire capacitance from the flow's extraction was compared with
the placement estimate that the flow's timing-driven stages use (the kit's wire RC), net by net:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Estimated wire cap
     - Nets
     - Extracted / estimated, sum
     - Median
   * - 1 to 2 fF
     - 5,731
     - 1.19
     - 1.19
   * - 2 to 5 fF
     - 4,882
     - 1.23
     - 1.21
   * - 5 to 10 fF
     - 2,857
     - 1.26
     - 1.21
   * - 10 to 20 fF
     - 2,765
     - 1.39
     - 1.35
   * - 20 to 40 fF
     - 558
     - 1.40
     - 1.42

With the estimate the r03 database met setup (+6.9 ps); with the extraction it missed by
248.2 ps. The worst nets are the long ones of the refill and the hit-index paths: the net from
``place19159`` to ``place19158`` runs from x = 145 um to x = 270 um, has 53.0 fF and 9.2 kOhm
extracted against 22.4 fF estimated, and its wire alone takes 192 ps. So the flow's stages size
and buffer against wires that are about a third lighter than routed, and more on the longest
nets.

A trial placement of this run's floorplan with the kit's wire resistance and capacitance scaled
by 1.35 on every layer (outside the flow, not committed) gave::

    REPORT setup_wns_ps -199.4
    REPORT setup_tns_ps -33393.1
    REPORT path   -199.4  u_addr_map.read0_phys_s1[0]$_DFF_P_/QN -> u_write_stage.epoch[1].u_copy0.u_regfile/raddr_in[0]
    REPORT path   -171.0  u_commit.drained_index[1]$_DFF_P_/QN -> u_commit.candidate_row[41]$_DFFE_PP_/D
    REPORT path   -105.7  u_addr_map.write_phys_s1[1]$_DFF_P_/QN -> u_write_stage.epoch[0].u_tags.entry[24].entry_pending$_DFF_P_/D

against -26.5 ps with the kit's values. That is beyond the rule of -59 ps at placement. The
flow still estimates with the kit's values in this run. The next run should calibrate the
estimate against the extraction, and the paths that then miss (the read-hit address into the
buffer copies, the refill, the coalescing loop) may call for RTL changes after the freeze, each
with this report as its reason.

Sign-off
--------

No whole sign-off run was made on this run, which stopped before detailed routing. The last whole
run is that of r03, on the RTL before the freeze, and ``signoff/pending`` keeps its figures. On
the frozen RTL, CI on a clean clone of commit abae5b3 passed all seven steps: the lock, the test
cases, bench, coverage and mutants (100% of lines and branches, 100% of mutants and of control
mutants), the flow through global placement, the early sign-off run on that database, the
floorplan rules and the four-state reset simulation.

The power mesh of this run, the setup ECO inside the flow and the placement without the
routability mode have not yet reached a routed database, so their effect on IR drop, slack and
routing is not measured.
