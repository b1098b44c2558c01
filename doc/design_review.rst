Carnallite-DMM design review
============================

The plan was reviewed against the requirements before any design work. Every finding comes with
a concrete case, worked through step by step, in which the plan fails, and the plan was fixed
before design began. Rows R1 to R7 are from the review of the architecture, rows S1 to S3 from
a second review of the plan, which found gaps in the ordering rules, and rows M1 to M3 from the
model checking of the pipeline. Rows C1 to C5 are from the review of the clock structure that
replaced the stock tree after run r05, rows V1 to V7 from the review of r05's sign-off
results, rows E1 to E7 from the review of the plan of the I/O ECO, on the base revision of
run r07, rows F1 to F5 from the review of release 1.0, and rows N1 to N12 from the review of the
spare plan and the plan of the metal-only change of ``dmm_meco``, made before its ECO script was
written, on the spare trial of run r08. Rows N13 to N17 are what the script's trial (run m01)
found, and rows B1 to B3 the base margins that release 1.1 left open. Each fix now stands in the interface document or the
specification, or for rows F1 to F5 in the ECO's flow and the integration notes. Rows N1 to N12
were first covered by checks of runs still to be made; each now names the run that covered it,
or says what is still to be run.
Rows L1 to L4 are from the review of the plan of ``dmm_lp``'s macro clock gates (run l01), and
rows H1 to H4 the findings on release 1.3. The last column names the testbench case or the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An epoch holds 128 writes, all in bank 0, and in the next emulated cycle read port 0 reads
       bank 0 in every clock. The reads never share a bank, yet nothing can drain and all 128
       writes are lost at the next swap.
     - High
     - The 256-clock drain holds under the drain rule that the compiler keeps (interface, Drain),
       with a picker that never idles while a free bank has work.
     - Bench runs ``drain_bound`` and ``drain_sweep``, and ``workload`` with its skewed
       epochs (``drain_clocks``).
   * - R2
     - A 128-way drain pick from the S1 bank bits to the copy-2 address sums to 1300 to 1500 ps at
       SS, more than the whole period.
     - High
     - One registered candidate per bank, prepared a clock ahead, so the critical cycle masks only
       eight candidates (about 820 ps).
     - Run r01: the path from the ``step_rd*_mem`` S0 registers to the copy-2 address pins has
       about 149 ps of slack after placement.
   * - R3
     - After power-up, valid and pending bits behind closed clock gates never see the reset, so
       the drain writes random words into the banks.
     - High
     - The internal reset and the swap clear are ORed into every gate's enable. Since the
       refill and coalescing change of the RTL freeze, a tag entry's valid and pending bits sit
       outside its gate, with the reset and the swap clear in their next-state logic.
     - The four-state reset check (``make xstate-rtl``, in CI). Bench run ``reset_pending``.
   * - R4
     - A buffered M5 clock trunk from the west edge gives taps at 20 um and 345 um about 165 ps
       apart, against 80 ps of skew.
     - High
     - No trunk. The tree builder makes the whole tree from the clock pin. Since run r06 a trunk
       only carries the clock to the middle, and a spine of equal branches splits it from there
       (rows C1 to C5).
     - ``make skew`` after clock tree synthesis, with each register's arrival against its x
       position.
   * - R5
     - ``rst_n`` rises just before an edge and the synchronizer adds a clock. A configuration
       packet in the nominal first clock is lost without any sign.
     - Medium
     - The worst case, the third full clock after the rise, is the first accepted clock
       (interface, Reset).
     - Bench run ``reset_traffic``: release at random phases, requests 1 to 4 clocks after the
       rise.
   * - R6
     - Four banks side by side draw 12 mW in 83 x 42 um, and the static drop is about 5.8% with
       point feeds and 3.0% with pad-wide feeds, against 3%.
     - Medium
     - No more than two banks side by side, pad-wide feeds at the bumps, sparse M7 joins, the mesh
       densest over the banks. Since run r05 the two pairs of each side stand 16 um apart, to
       widen the centre gap for routing (specification, Power grid and IR drop).
     - The sign-off IR check with the bump feeds and the estimated macro powers.
   * - R7
     - With banks flush with the north edge, a clock pin at mid height faces a bank and has no
       buffer sites over 166 um at each end.
     - Medium
     - The clock pin at about 15 um, in the cell band. Macro clocks reached through the pin
       channels.
     - ``check_floorplan.py`` (clock pin height, pin sides, in CI). Macro clock arrivals at FF and
       SS in the clock tree report.
   * - S1
     - An epoch of E = 100 entries is closed and the next strobe comes 20 clocks later. The old
       rule allowed this, because it spaced strobes only after a full epoch and counted free
       clocks over 256 clocks, and most of the committed writes were lost at the early swap.
     - High
     - The drain window ends at the next strobe + 1 (interface, Drain).
     - Bench run ``short_cycle``.
   * - S2
     - Whether an out-of-range read occupies its bank was undefined, for conflicts and for the
       drain rule.
     - Medium
     - It never causes a conflict, but counts as a read of its computed bank for the drain rule
       (interface, Bank conflicts and Drain).
     - Bench runs ``conflict`` and ``range``.
   * - S3
     - The set of writes lost in an overrun depended on a pick order that was not defined, so no
       test could predict it.
     - Medium
     - Fixed order: lowest free bank, lowest entry within the bank, first pick two clocks after
       the swap (interface, Pick order).
     - Bench runs ``drain_bound``, ``short_cycle`` and ``boundary``, which compare the exact set of
       lost writes at the ports.

   * - M1
     - Model checking: the pending clear of the last pick before a swap lands one edge after the
       swap, when the same entry number may just have been allocated in the new filling epoch.
       That write is then never drained.
     - High
     - The pending clear acts only while the pick's epoch is still draining (specification,
       Drain picker).
     - ``pipeline.m`` variant P4. Bench run ``boundary``, segment P4.
   * - M2
     - Model checking: excluding the previous pick from the refill across a swap delays the
       first pick of the new epoch by a clock.
     - Medium
     - The exclusion is held to the pick's own epoch (specification, Drain picker).
     - ``pipeline.m`` variant P5. Bench run ``boundary``, segment P5.
   * - M3
     - Model checking: with the epoch select taken in S3 rather than carried from S2, a read
       presented with the strobe misses the write of the previous emulated cycle.
     - High
     - The select is registered with the read and travels with it (specification, Pipeline).
     - ``pipeline.m`` variant P3. Bench run ``boundary``, segments P3 and E2.

   * - C1
     - The 16 address map entries' gates each drive 23 flops over 112 to 117 um, and the 64-flop
       gates span up to 86 um. Even on ICGx8DC, 586 to 599 flop clock pins see 62 to 98 ps of
       slew at TT, and these flops arrive last (493 ps at SS against 446 ps for tag entries).
     - High
     - A gate whose flops do not fit one leaf group (12 flops within 15 um) is cloned, one clone
       a group, on the same enable and test enable (specification, Clock tree).
     - Sign-off clocks group (slew at TT) and ``make skew`` on the final database of r07.
   * - C2
     - A macro clock built one stage ahead of the flops leads them by 14 to 20 ps at FF but by 31
       to 44 ps at SS, because the lead comes from gate delay. A 30 ps lead at FF costs 120 ps
       of skew at SS, and at SS it takes 35 to 74 ps of setup from the address paths into the
       buffer macros, the closest paths of r05.
     - High
     - No early macro clock. The macro pins are balanced to the flops' median, and hold at the
       macro inputs is repaired on the data side, where the write data has over 950 ps of setup
       slack.
     - Sign-off slack (setup and hold at SS and FF) and ``make skew`` on the final database of
       r07.
   * - C3
     - The copy 0 and copy 1 buffer macros share a pin channel, and one BUFx24 driving their four
       25 fF clock pins over 45 um gives 80 ps of slew at TT.
     - Medium
     - One buffer a macro at the top of its channel, beside its pins.
     - Sign-off clocks group (slew at TT) on the final database of r07.
   * - C4
     - Equal stage counts do not give equal delay. Stage delays range from 25 to 63 ps at SS and
       the region taps drive 2 to 16 loads, so the spread over every register is 67 to 106 ps
       from the choice of sizes alone.
     - Medium
     - Sizing balances every tap, mid-tap, sub-tap and leaf against its parent's mean arrival at
       SS, and a sub-tree still early at the smallest size gets a delay buffer.
     - The balance passes of the clock tree log, and ``make skew`` on the final database of r07.
   * - C5
     - The scan chains are stitched before the tree, so neighbours on a chain hang on different
       leaves, and 83 hold endpoints fail at FF with the tree (none with ideal clocks), in both
       modes.
     - Low
     - Hold repair after the tree and at global route pads the scan inputs, which have a whole
       shift period of setup. The chains are not restitched.
     - Sign-off slack (hold, mode shift) on the final database of r07.
   * - V1
     - The final database of r05 had lost the router's patches to the ECO stage's extraction:
       38,134 routing markers against the router's 14, 5 DRC rules broken, 4 wires missing from
       the GDS.
     - High
     - The ECO's swaps are found on an extracted copy and applied to the database that was never
       extracted.
     - Run r05b: sign-off groups routing and DRC, 13 markers, no DRC rule beyond a stock block's.
   * - V2
     - The stock tree spread the registers by 193.3 ps at SS, the macros 70 ps or more ahead of
       the flops, and 10 flop clock pins saw 69.6 ps of slew at TT.
     - High
     - The project's own tree (rows C1 to C5).
     - ``make skew`` and the sign-off clocks group on the final database of r07.
   * - V3
     - ``scan_in[3]`` missed hold at a tag entry's scan input by 18.0 ps at SS, and ``scan_in[2]``
       had lost its input buffer to setup repair.
     - Medium
     - Repair removes no buffer after placement, and hold is repaired with the new tree.
     - Sign-off slack and electrical port_buffers on the final database of r07.
   * - V4
     - 8 data pins saw 345 ps of slew at SS against 320 ps. All were far loads of one net, a BUFx6f
       driving 32 XOR inputs of the tag compares over 100 um, which the estimate kept under the
       limit.
     - Medium
     - Design repair at global route keeps slews 10% under the limit.
     - Sign-off electrical slew on the final database of r07.
   * - V5
     - The wire estimate scaled resistance and capacitance by 1.35, so global route read -61.6 ps
       where extraction read +8.9 ps.
     - Medium
     - Capacitance times 1.25 and the platform's resistance, from r05's extraction by net length
       and layer (specification, Wire estimate).
     - The before-and-after table of the record of run r06.
   * - V6
     - The logic gathered in the middle, the first detailed-routing pass left 28,403 markers and
       routing took 4 h 6 min on 8 threads.
     - Medium
     - Placement density 0.55, which spreads the logic over the strip.
     - Stage times of the record of run r06 and the marker count after the first pass.
   * - V7
     - The locked cells figure was listed as a miss against the planned size.
     - Low
     - It is the size check's ceiling, not the planned size, and the row went.
     - Sign-off size check.
   * - E1
     - Repeaters of BUFx4 every 50 um, after the register's INVx1, cost about 78 ps a stage on M4,
       so the 376 ps left after clock-to-output covers only about 240 um. At 305 um (a register at
       x = 51 um, y = 63 um, to the pin at x = 304.4 um) the path misses by 138 ps. The first
       trial read -91.0 ps after placement.
     - High
     - The inverter and any buffer between the register and the long net move next to the
       register, and the cell that drives the long net takes INVx6 or BUFx6f. BUFx12f repeaters
       every 80 um follow it.
     - Response slack after placement, global route and extraction in the record of run e03.
   * - E2
     - The budget closes on M4 or M6 only. On M2 the same repeaters leave about 0 ps at 305 um,
       and nothing in the plan keeps the long nets off M2 and M3.
     - High
     - The global router assigns layers by resistance to the most critical nets, and the response
       budget is tightened while it runs so that the response nets are the most critical. Setting
       M4 as the lowest layer for an incremental route (run e03) misled the estimate and left
       detailed routing stalled.
     - Response slack at global route and extracted in the record of run e06.
   * - E3
     - The trial's segments carried 31 to 33 fF, about 130 um of wire for a spacing of 50 um,
       because the spacing was counted along the band and the inverter stayed near the old pin,
       up to 60 um below its register.
     - Medium
     - Repeaters are spaced along the whole path from the register's driver to the port buffer,
       and the driver stands next to the register. Each net runs east at its register's height
       and then down to its pin, so that the nets do not gather in the lowest rows.
     - Segment loads in the worst response path of run e06.
   * - E4
     - Detailed routing on the routed base can stop at a pin without an access point, and a
       router pass over the whole block can move clock wires, which would change the tree's
       arrivals.
     - Medium
     - Changed cells are legalized with the flow's padding and all others locked. The router is
       run again after destroying the wires of the net at such a pin. The detailed router keeps
       the wires that it finds, and the changed nets alone stalled it (runs e03 to e05), so every
       signal net is routed again while the clock nets keep their wires. The skew check runs on
       the ECO database too.
     - The record of run e06 and ``make eco-skew``. In release 1.2 the router stopped once at
       such a pin and its retry in the same session carried the stopped attempt's 3,049 markers
       over (release record and run e10). Row H1 removes the stop at its cause, and the route
       runs once (run e11).
   * - E5
     - The [frozen] table keeps no macro and, with the response pins excepted and the pin order
       not kept, a script that sorted the bus by name would pass.
     - Medium
     - The ECO's own check fails on any moved macro, on any other pin that changed, and unless
       all 130 response pins moved by one offset on their own layer and size, in their order.
     - ``make eco-count`` and its self-test, which swaps two response pins.
   * - E6
     - 130 port buffers 0.378 um wide under pins 0.384 um apart leave no room for a tap or a
       larger buffer in one row.
     - Low
     - The port buffers stay BUFx4 and take the three lowest rows in turn under their pins.
     - Legal placement after the ECO in run e06.
   * - E7
     - Fill is removed and placed again over the whole die, so a count over every instance sees
       all 113,018 physical-only cells as changed.
     - Low
     - The count covers cells with signal pins only (53,872 in the base), and fill is counted
       apart.
     - ``make eco-count``.
   * - F1
     - Release 1.0 ran the scan shift, four-state reset, utilization and SLVT checks on the base's
       final netlist only. The ECO adds 336 cells, buffers on scan paths among them, and routes
       every signal net again, so a broken chain or an unknown control output in ``dmm_eco`` would
       ship unseen, and its SLVT share (0.4%) was only the flow's count.
     - Medium
     - ``make signoff`` runs the four checks on the ECO's final netlist and database. The chain
       list is the base's, traced through the buffers that the ECO added.
     - Steps ``eco-scan-shift``, ``eco-xstate-gates``, ``eco-utilization`` and ``eco-vt-share``
       of ``make signoff``. They pass on run e08 and in the release run of 1.1 (1ffab6a): SCAN
       PASS for 8 chains, XSTATE PASS, 53.3% with 0 floorplan rules failed, SLVT 0.4%.
   * - F2
     - The integration notes said that the clock tree, macros, outline and every other pin stay
       the same, which reads as a metal-only change. ``dmm_eco`` adds 336 cells, resizes 279 and
       moves 270, places fill again and routes every signal net again on M2 to M7, so every mask
       up to M7 changes (run e07).
     - Medium
     - The integration notes give the layers that the ECO changes and what it keeps, and state
       that every signal path was signed off again.
     - Integration notes, section Masks of the ECO revision, with the figures of
       ``make eco-count`` in run e07.
   * - F3
     - The results of release 1.0 gave 98.1 mW at the workload (r07) as one figure. Sign-off's
       power of each instance sums to 65.1 mW, and the 98.1 mW adds the 33.0 mW of SRAM power
       assumed for IR. The 14 macros draw 47.8 mW of the 65.1 mW, because the typical-only models
       charge 1.345 pJ on every clock edge whether or not the macro is enabled, so every bank
       reads 2.43 to 2.45 mW at any access rate.
     - Low
     - The integration notes give the power of each revision by group (macros, clock network,
       registers, other logic, leakage) and mark the macro share as an estimate that rests on the
       model.
     - ``scripts/power_breakdown.py`` on the sign-off outputs of r07 and e07 (integration notes,
       section Power).
   * - F4
     - The ``make signoff`` of release 1.0 ran on a clone whose base had been built at commit
       3850e64, so it did not show that the release's inputs build both revisions from a clean
       checkout.
     - Medium
     - A clean ``make signoff`` at 1b6e130, which has the design inputs of 6415610, took
       1 h 52 min: 53 min for the base, 40 min for the ECO and 19 min for the views, sign-off
       and own checks. It ended in 14 passed and 1 failed, SIGNOFF PASS for ``dmm`` (29 passed,
       lock and record included) and SIGNOFF OPEN for ``dmm_eco`` (open: slack, the listed hold
       row), as release 1.0 states. The release run of 1.1 starts from an empty build folder at
       the release commit.
     - The clean run at 1b6e130, and the release run of 1.1: ``make signoff`` from an empty build
       folder at 1ffab6a, 266 minutes, 19 passed and 0 failed, SIGNOFF PASS for ``dmm`` and
       ``dmm_eco`` (Releases, section Release 1.1).
   * - F5
     - ``scan_in[2]`` to the scan input of
       ``u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_`` misses hold by 10.0 ps
       at SS, 5.8 ps at TT and 6.1 ps at FF in both modes (run e07). Hold repair at global route
       read it at +20 ps, because the estimate gives every wire about 0.23 fF/um while this
       input's two nets, in the sparse lowest rows, extract at 0.09 and 0.16 fF/um. The flop is
       clocked 59 ps after the register from which the port budget counts.
     - Medium
     - A hold stage after detailed routing in ``make eco``. Hold is timed on extracted parasitics
       in both modes at both corners, each in a session of its own, and each endpoint below the
       flow's margin gets one or two delay cells next to its pin. Only the new cells are
       legalized. Every signal net is then routed again in its guides, since the changed nets
       alone left markers that the router did not remove, and the stage fails if an endpoint
       still misses when it is timed again.
     - Run e08: SIGNOFF PASS, hold +8.2 ps at FF and +26.1 ps at SS in both modes, 51 delay
       cells.
   * - N1
     - The [frozen] start of ``dmm_meco`` is the base's final database. In r07 it holds no spare
       cell, and the spares exist only in the r08 trial up to global route. ``dmm_eco`` names the
       same start, so a base rebuilt with spares also moves its reference.
     - High
     - The next base revision, with spares, is signed off first and ``dmm_meco`` starts from its
       final database. In release 1.2 ``dmm_eco`` starts from ``dmm_meco``'s final database and
       its [frozen] table names that.
     - Run m02: ``dmm_meco`` starts from r09's final database; sign-off frozen 15 of 15, 0 cells
       added, removed, resized or moved. ``dmm_eco``'s start is set to ``dmm_meco``'s, not yet
       run to sign-off.
   * - N2
     - The 131.5 um branch from the QN of ``config_valid_s0`` to the AOI21 breaks the 320 ps slew
       limit at SS without a buffer: 392.5 ps at the AOI21's A2 and about 366 ps at the QN and at
       the QN's other loads (placement estimate on the r08 trial). Setup alone passes with
       698.7 ps.
     - High
     - A spare BUFx2 of the group nearest the register's QN (5.1 um away on the trial) is part of
       the change. A2's slew is then 195 ps, setup slack 735.8 ps at SS.
     - Specification, Held overrun flag in revision dmm_meco. Run m02: sign-off electrical and
       slack pass, with two repeaters (row N17).
   * - N3
     - The first plan added a spare NOR2 with a new reset tap and left the old NOR2 with an
       unloaded output.
     - Medium
     - The old NOR2 stays the register's D driver and keeps its reset input. Only its other input
       moves to the AOI21's output, 17.9 um away, so the reset and D nets are not touched and one
       spare is saved.
     - Specification, Held overrun flag in revision dmm_meco.
   * - N4
     - Nothing checks that the change stays on M1 to M4, since [frozen] lists no ``layers``. In
       r07 the QN net of ``config_valid_s0`` already uses M5.
     - Medium
     - Only the touched nets are routed again, through the centre gap on M3 and M4 where no
       macro stands. [frozen] lists the layers that stay, M6 to M9 and their vias, and M5 if the
       router keeps that net's M5 wire.
     - Run m02: frozen with ``layers`` V4 to M9 passed; the change uses M1 to M4 and VIA12 to
       VIA34 only.
   * - N5
     - The base's final database already holds the clock balance swaps, the setup swaps and the
       fill. A finish step run again in the ECO could change a cell and break the base layers or
       the clock tree.
     - Medium
     - The ECO starts from the final database as it is and runs no repair, clock balance, hold
       stage or fill.
     - Run m02: frozen passed (base layers and clock tree unchanged), no setup swap.
   * - N6
     - The requirements keep the I/O ECO equivalent to the frozen RTL, while the revision for
       release 1.2 gives ``dmm_eco`` the held flag too.
     - Medium
     - In release 1.2 ``dmm_eco`` is built on ``dmm_meco`` and is equivalent to the patched RTL,
       which differs from the frozen RTL only in ``stat_overrun``. This is a departure that the
       README and the integration notes state with release 1.2.
     - Equivalence of ``dmm_eco`` with the patched RTL's synthesis, not yet run (the I/O ECO on
       ``dmm_meco`` has not reached sign-off; run e09 stopped in detailed routing).
   * - N7
     - Hold on the new nets. The shortest new path (QN of ``overrun_s3``, INV, AOI21, NOR2, D) has
       116.4 ps at SS and 54.2 ps at FF, against 56.8 and 23.9 ps today, and the flag's own loop
       116.2 ps at SS. The two registers' clocks differ by 3.5 ps (SS) and 1.6 ps (FF).
     - Low
     - None needed.
     - Run m02: sign-off slack passed in both modes at SS, TT and FF (setup +11.5 ps at SS, hold
       +4.7 ps at FF).
   * - N8
     - With the buffer, the ``stat_overrun`` port's slack falls from 508.0 to 473.4 ps and the
       address map's clock gate enable from 605.3 to 597.9 ps.
     - Low
     - None needed.
     - Run m02: sign-off slack passed in both modes at SS, TT and FF (setup +11.5 ps at SS, hold
       +4.7 ps at FF).
   * - N9
     - The specification gave two cell sets for the change and placed the register and the wire
       roughly (x = 123 um, 150 um; 124.2 um and about 131 um on the trial).
     - Low
     - One description, in the section Held overrun flag in revision dmm_meco.
     - Specification.
   * - N10
     - The patched RTL's synthesis may rename the flag register, and no rule yet builds it.
     - Low
     - A synthesis rule for the patched copy that keeps the flops' names, and a read of the
       equivalence check's points.txt.
     - Run m02: ``make meco-synth`` synthesizes the patched copy with the base's settings (the
       flops keep their names), and sign-off equivalence passed against it.
   * - N11
     - Scan. The flag register keeps its SI and SE, no spare flop is used, and the chains keep
       574 flops. The 66 unused spare flops always capture 0.
     - Low
     - The chain list stays as it is. The spare flops' faults count as tied in any fault figure.
     - Run m02: ``make meco-scan-shift``, 8 chains shift.
   * - N12
     - The checks of ``dmm_meco`` in make did not include the four-state and scan shift checks.
     - Low
     - Four-state and scan shift on ``dmm_meco``'s final netlist join its steps of ``make
       signoff``, with its skew, utilization and SLVT checks.
     - Run m02: all five passed (``make meco-scan-shift meco-xstate-gates meco-skew
       meco-utilization meco-vt-share``).

   * - N13
     - Run on the routed database with only the touched nets unrouted, the detailed router took
       every net's guides (31,831 and 61,365 wires in track assignment against 31,953 and
       61,544 in the base's own route), and its first pass had reached 20% after 4 minutes on 4
       threads, the pace of a full route. It would route the whole block again, and the tool's
       notes say that it moves the neighbours' wires on an ECO.
     - High
     - The touched nets are routed in a session of their own on the changed database's DEF, in
       which every other routed net is a special net whose wires are fixed shapes
       (``flow/route_held.tcl``), and their wires are copied back (``flow/route_splice.tcl``).
     - Run m01: 7 to 9 nets routed on M1 to M4 and VIA12 to VIA34 only; sign-off frozen with
       ``layers`` V4 to M9 passed (15 of 15) on the trial.
   * - N14
     - A tapped net is routed again whole. The QN net of ``config_valid_s0`` ran 30 um to its
       inverter over M5 and M6, so the first plan (INV, BUFx2, AOI21) took a via stack off M5
       and M6 and failed the frozen ``layers``.
     - Medium
     - A second mapping (OA21x2 with the true ``config_valid_s0``, the flag's QN and
       ``~overrun_s3``) taps other nets, and the script takes the first mapping whose tapped nets
       lie on M1 to M4 in the base.
     - Run m01: frozen 11 of 15 with the first plan, 15 of 15 with ``oa21``.
   * - N15
     - A held wire can run over a spare's pin: ``spare_30_buf_0``'s output pin lay under a gated
       clock net's M2 wire, and the router left a short there.
     - Medium
     - The spares at a router marker are set aside and the change is made again with the next
       nearest ones (``eco/meco.mk``, at most four attempts).
     - Run m01, try 1 and 2.
   * - N16
     - The router keeps its spacing from the held shapes but not the corner spacing of M2 and M3
       from their convex corners, held as vias or as rectangles: sign-off's routing check found
       7 corner spacing markers on the trial's new wires, and the hold stage's route of 99 nets
       left 16.
     - High
     - After the copy, the database is checked in tiles along the new wires with the same rule
       check (``drt::check_drc``), and each marker on a routed net becomes a keep-out for the
       next routing session, or, where the held net there may be routed again, that net joins
       the next session. The hold stage repairs at a 2 ps margin, which keeps its new nets to a
       few; with 99 nets it did not converge.
     - Run m01: 8, 1 and 0 markers in three attempts of the ``oa21`` mapping, then sign-off
       routing and drc passed on the trial. Run r09: 16, then 17 markers in the hold stage's
       held route.
   * - N17
     - One BUFx2 beside the tap drives 147 um of M2 to M4: 393 ps of slew at the OA21's A2 at
       SS in sign-off, over the 320 ps limit.
     - High
     - Spare BUFx2 repeaters, at least one for every 80 um of distance along x and y.
     - Run m01 with two repeaters (sign-off electrical on the trial, see the run record).
   * - B1
     - Base margin: skew 76.6 of 80 ps at SS in release 1.1, the routed tree 24 to 48 ps later
       than the estimate that balanced it.
     - Medium
     - The trunk and spine on a double-spacing rule, and a post-route balance of the tree's cells
       by LVT to SLVT swaps on the extracted clock nets (specification, Clocking).
     - Run r08: 65.9 ps routed and 29.9 ps after 37 swaps at SS, 49.8 and 37.1 ps at FF. Run
       r09: ``make skew`` on the final database 29.9 ps at SS and 37.1 ps at FF, in both modes,
       and SIGNOFF PASS.
   * - B2
     - Base margin: clock nets on the default routing rule. ``create_ndr`` took no value form in
       r06, and the rule built through the database was never routed.
     - Medium
     - A bare number in ``create_ndr`` is read as microns; the multiplier form
       ``-spacing {M2:M7 *2} -width {M2:M7 *1}`` builds the rule, and ``assign_ndr`` puts it on
       the ten trunk and spine nets before global routing (``flow/clock_ndr.tcl``). The
       database-built rule of r06 had only been checked on a placed database. Routed for two
       passes on r07's clock tree database it kept every straight segment of those nets at least
       72 nm from its neighbour too, so either rule is honoured.
     - Run r08: 36 segments of the ruled nets, all at least 72 nm from their neighbours after the
       full route (24 to 32 nm in r07).
   * - B3
     - Base margin: hold +1.9 ps at FF in release 1.1, and -3.7 to -4.8 ps at FF on the routed
       base with spares and the balanced tree, which had no hold stage after routing.
     - High
     - The hold stage of ``dmm_eco`` runs on the base too, after the clock swaps, at a margin of
       its own, 2 ps in plans that time hold as sign-off does, with the held route of rows N13
       and N16 and the route of every signal net as its fallback (specification, Hold after
       detailed routing).
     - On r08's database at the flow's 10 ps: 46 delay cells, hold +5.6 ps at FF and +16.5 ps at
       SS in the stage's own timing, but a held route that did not converge. Run r09 at 2 ps: one
       delay cell, a held route with no marker, and in sign-off hold +4.5 ps at FF and +17.2 ps
       at SS, setup +11.5 ps at SS, SIGNOFF PASS.

Two smaller points went into the plan without a row. The review estimated the synthesized size at
ENTRIES = 128 at about 28,000 cells, so the planned size is corrected after the first synthesis
rather than padded, and the core is sized from the scan netlist (specification, Size and
Floorplan).

Any later change to the architecture gets the same review before it is made, and its findings are
added to this table.

Findings on release 1.2
-----------------------

Release 1.2 was reviewed as shipped, from its release record, its logs and its run records.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The I/O ECO's detailed route stopped with DRT-1231 at
       ``u_write_stage.epoch[0].u_tags.entry[72].u_gate.u_icg/CLK``, a pin of the net
       ``clock_sub_tap_3_clk`` whose wires the ECO keeps, and needed a second attempt. Nothing
       placed around the gate had changed. The base's router had split the kept clock wire
       exactly on a global-route grid line over the pin, with the pin's only access point beyond
       the line, and a routing box that ended on that line in pass 3 stopped.
     - Medium
     - Before its route, the I/O ECO finds every kept clock wire that ends on a pin on a grid line
       with the pin's access points beyond it (two nets in ``dmm_meco``) and routes those nets
       again from their guides. The route runs once.
     - Run e11: one route, 0 markers after 8 passes, SIGNOFF PASS for ``dmm_eco``. The release
       run of 1.3 is to show the same.
   * - H2
     - ``ECO routing_markers 3049`` was printed and the flow went on to sign-off, because the
       count of a retry in the same session started from the stopped attempt's markers and no
       stage checked the router's own count.
     - Medium
     - ``flow/route_markers.py`` fails unless a session's log holds one finished detailed route
       whose last count is 0 and equals its report. The base's route, every session of the hold
       stages, ``dmm_meco``'s held route and the I/O ECO are judged by it, and a retry that is
       kept (the hold stage's fallback) runs in a session of its own from the database written
       before it.
     - The check's failures on the release's retry, on two routes in one session, on a report
       that disagrees and on a missing log (run e11), ``make selftest-route-count``, and the
       count of each route in the release run of 1.3.
   * - H3
     - The router's rule engine run alone (``eco/rule_count.tcl``) found 286 markers on the base
       and 398 on ``dmm_eco`` where the routers and sign-off found none, and they were not
       classified.
     - Low
     - None needed. They follow the tiles of the global-route grid: the same databases on the
       grid shifted by 285 and 1,710 nm give other markers, and none is found on all three. They
       are a net's shape checked against its own metal or end-of-line keep-outs of no area.
     - Run e11's counts on three grids and ``eco/rule_classes.py``.
   * - H4
     - The integration notes did not say which ECO revision keeps the frozen function:
       ``dmm_eco`` of 1.2 is equivalent to the patched RTL, that of 1.1 (1ffab6a) to the frozen
       RTL.
     - Low
     - The integration notes name release 1.1's ``dmm_eco`` for a chip without the held flag
       and place ``dmm_950`` with the frozen function.
     - Integration notes, introduction.

Review of the 950 MHz grade
---------------------------

The plan of the 950 MHz grade ``dmm_950`` was reviewed against the requirements, the
specification (section 950 MHz budgets) and the record of run f00 alone. Each case is worked at
1052 ps at SS with 5% OCV and 35 ps of setup uncertainty, or at FF for hold, and nominal clock
arrivals are f00's late launch divided by 1.05 and its early capture divided by 0.95.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Clocking the S0 and S1 registers 50 ps earlier than in f00 breaks the 80 ps skew rule at
       SS. At nominal, the S1 registers arrive between 366 ps (the address map's capture at
       x = 51 um, 348 ps early) and 392 ps (``write_phys_s1``, 412 ps late), and the launch
       register of the bank read mux's worst path at 398 ps (418 ps late). The earliest S1
       register then comes at 316 ps, and the skew is 82 ps. Without the lead these arrivals
       already span 34 ps (364 to 398 ps), more than the 29.9 ps of r09 that the plan starts from.
     - Medium
     - The led registers are balanced to one target arrival rather than shifted, no earlier than
       the latest register less 80 ps less a margin for the routed tree (24 to 48 ps late in
       r07). The clock balance after routing leaves them out of its earliest register and of its
       30 ps stop, which a 50 ps lead can never meet.
     - Not taken: run f01 closed without a lead. ``make skew-950`` reads 54.9 ps at SS and
       53.6 ps at FF on f01.
   * - G2
     - The lead takes hold from every path that leaves an S0 or S1 register for one on the normal
       clock, and the plan counts none. A lead of 50 ps at SS is 23 to 29 ps at FF (0.45 times
       in row C2, 0.55 to 0.58 for BUFx2 in the tables). The write data into two buffer macros,
       launched by S1 registers and sampled at edge 3 against the macro's 50 ps hold, goes from
       +7.1 ps to -16 to -22 ps at FF. A scan hop from a led register to a normal one loses the
       same, against +6.0 ps for the worst of f00's 41 scan inputs. At SS the whole 50 ps is
       lost, against +17.2 ps for r09's worst hold there.
     - High
     - Only the registers that launch the failing families are led (memory, offset and bank bits
       at S0, the physical addresses at S1). The write data and the configuration registers stay
       on the normal clock. The lead is built at clock tree synthesis, so that the flow's hold
       repair before routing pads the rest, because the hold stage after routing did not
       converge at 46 delay cells in r08. The endpoints below 2 ps plus the lead at FF and SS are
       counted on f01 before the lead is fixed.
     - Not taken: no register is led in f01, whose hold is +3.6 ps at FF and +3.2 ps at SS in
       both modes (sign-off), with no delay cell from the hold stage.
   * - G3
     - The plan keeps flops LVT, but the flow's repair already swaps them. The launch register of
       the worst coalescing path, ``write_phys_s1[8]``, is SDFHx1_ASAP7_75t_SL in r09. In f00 the
       failing paths start at 24 flops, and an SLVT SDFHx1 has 15 to 17 ps less clock-to-output
       at SS (77.5 against 62.1 ps at 40 ps of slew and 2.88 fF). At FF the same swap launches
       6.0 to 6.6 ps earlier and needs 2.8 to 4.4 ps more hold at SI and 1.1 to 4.4 ps more at
       D. A scan hop at +6.0 ps from such a flop goes to about -0.6 ps, and ``step_wr_offset``
       into S0 (+4.5 ps, the block's worst hold) to +0.1 ps if its S0 register is swapped.
     - Medium
     - The grade's flow bars the SLVT scan flops from repair and from the setup swaps, as it
       bars every SDF cell from sizing. The SLVT step swaps logic cells only.
     - Open in part. The VT plan and the setup ECO of the grade keep flops LVT, but repair
       after the tree and at global route still swapped or sized 19 scan flops to SLVT in f01
       (16 in ``dmm``), since barring SDF cells from its choices does not stop it sizing the
       flops in place. ``make vt-share-950`` prints 20 SLVT flops, latches and clock gates;
       hold in mode shift is +3.6 ps at FF (sign-off of f01).
   * - G4
     - The budgets read the skew of every path (13 to 47 ps) as OCV. From f00's arrivals and
       clock reconvergence pessimism, launch and capture share 172 to 332 ps of the tree, so OCV
       is only 5 ps (refill) to 20 ps (entry counters, address map). The other 8 to 34 ps is
       nominal skew, with the S0 and S1 launch registers 15 to 27 ps after their captures (392
       against 371 ps on the coalescing loop). Branches that part after 130 ps of a 410 ps tree
       give at most 28 ps of OCV.
     - Low
     - The budgets give the split. A shallower tree gains at most the OCV part. Bringing the S0
       and S1 registers to their captures' arrival recovers 15 to 27 ps before any lead, so the
       lead of row G1 is counted from nominal arrivals.
     - The specification, section 950 MHz budgets, gives the split for f00 and for the grade's
       routed database of run f03 (``scripts/path_families.py``, columns ``nom`` and ``OCV``):
       OCV 7.6 to 21.6 ps, nominal skew -11.3 to -35.5 ps on the families' worst paths at SS.
       Neither the lead nor a shallower tree was needed.
   * - G5
     - Lever 5 puts the copy-2 macros beside the drain picker, 73 um east of copy 2 of epoch 0
       at x = 134 um, so at about x = 207 um in the centre gap. A pair with its pin channel is
       24.7 um wide. It would narrow the 111 um gap, which holds the step bus pins that the grade
       keeps, towards the 30 um gap of r04 that did not route. By the plan's own figures the
       drain pick does not need it, since it closes with +66 ps after SLVT and +116 ps with the
       S0 lead.
     - Low
     - Lever 5 is dropped unless the drain pick still misses after levers 1 to 3. If it is
       taken, the macro row is checked again against the step pins and the centre gap's
       congestion.
     - Not taken: f01 met setup at SS with the macro row of ``dmm`` (sign-off).
   * - G6
     - The limits of dmm_950 carry neither the 25% SLVT share nor the 80 ps skew over every
       register, which the sign-off command does not measure, and the 950 MHz budgets name no
       check of them for the grade, nor the scan shift and four-state checks. A dmm_950 with 26%
       SLVT, or 85 ps of skew after the lead of row G1, would pass its sign-off. Rows F1 and N12
       found the same gap for ``dmm_eco`` and ``dmm_meco``.
     - Medium
     - The grade's steps of ``make signoff`` run the skew, SLVT share, utilization, scan shift
       and four-state checks on the final database and netlist of dmm_950, and the 950 MHz
       budgets name them.
     - The steps of ``dmm_950`` in ``make signoff`` (``flow/dmm_950.mk``), run by hand on f01:
       skew, SLVT share, utilization, scan shift, four-state, floorplan and spare checks.

The rest of the plan held when worked through. At SS the Liberty tables give the SLVT twins 0.77 to
0.87 times the LVT delay by arc and 0.81 to 0.85 by cell over both edges (NAND2x1, NOR2x1, XOR2x2,
AO21x1, OA21x2, OR4x1, INVx1, BUFx2, BUFx6f and BUFx24), and the savings of f00 imply 0.82 over each
worst path's LVT logic with the launch flop left out. The SLVT share is about 3,470 of 54,544 cells
(6.4%). The port budgets are 45%, 40% and 45% of 1052 ps, and with a 50 ps lead the step inputs keep
+126 ps of setup while their hold at FF gains. On the specification's estimate of 550 ps, the bank
read keeps over 300 ps even if the macros slowed from TT to SS as BUFx2 does (1.33 to 1.38 times,
294 ps for 240 ps). f00 gives no slack for the buffer read, so its margin rests on the typical macro
model alone. Scaled by 950/850, the 2.13% IR drop of r05 is about 2.4%. Read latency and the drain
rule are set in clocks and do not change.

Review of the macro clock gates
-------------------------------

The plan of revision ``dmm_lp`` (run l01, and the specification's section on macro clock gating)
was reviewed against the requirements and the specification alone. Each case is worked at SS for
setup and at FF for hold, from the plan's tables, the RTL and the kit's Liberty, and a small
netlist of the gate, a tie cell and a bank in OpenSTA.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Each enable net still ends at the macro's own enable pin too, which the macro still
       times. At FF, ``ce_in`` of bank 2 has -0.5 ps of hold with the gate, bank 3 +3.4 and
       bank 5 +4.9, while the plan's enable column shows only the gates' side (84.8, 83.8 and
       89.7 ps), and the specification said the enables end at the gates.
     - Low
     - The specification names both endpoints. The hold stage repairs the macro's side next to
       its pin, after the branch to the gate, which keeps the gate's 84.8 ps.
     - The hold stage of run l02: one delay cell each on ``ce_in`` and ``we_in`` of bank 2.
   * - L2
     - The plan gives 31.3 ps of skew at FF from its own arrivals, where ``make skew`` on r09
       reads 37.1 ps. The macros stay within the flops' range at FF, so the skew stays about
       37.1 ps.
     - Low
     - Skew is quoted from ``make skew`` on the ECO's database, in both modes at both corners.
     - ``make lp-skew`` on run l02.
   * - L3
     - The specification's Scan section said that every ``dmm_clock_gate`` has its test enable
       on ``scan_en``; the 20 new gates have it tied low, so in shift a bank is clocked only on
       cycles whose enable, decoded from the shifted flops, is 1.
     - Low
     - The Scan section names the exception. The tie stays: with SE held at 1 OpenSTA passes no
       clock to the macro at all, and with SE on a tie cell the enable's checks remain.
     - Specification, Scan; ``make lp-scan-shift`` on run l02.
   * - L4
     - The text's "16.4 ps later at SS, 6.3 ps at FF" holds for the banks only; the buffer macros
       move 10.9 to 11.8 ps and 1.6 to 3.3 ps. The leaf buffers are faster by 17.6 ps (banks) and
       23.4 ps (buffers), not 8; the least setup out of a macro is 333.9 ps, not 336.
     - Low
     - The specification gives the figures by macro kind.
     - Specification, Macro clock gating in revision dmm_lp.

The rest of the plan held. Every register that reads macro data loads only after an edge on
which that macro was enabled, a buffer macro's read and write ports are never enabled on the same
edge (reads go to the draining epoch and writes to the filling one, opposite in every cycle), and
during reset the gate and the macro see the same enable on every edge. Hold at SS was not timed by
the plan. Recomputed from the Liberty energies and the workload's enables, the power is about
69.5 mW against the 78.0 mW goal, with at most 0.28 mW in the gates themselves.

Findings on release 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``make signoff`` started every level's steps at once. Release 1.3's step phase peaked at
       47.6 GB of memory and 9.1 GB of swap, on a swap file added by hand, so a clean run on the
       machine as it comes would run out of memory.
     - High
     - Each level's steps start when its own flow ends, within 40 GB and 15 threads of declared
       needs measured on release 1.3's build (``flow/signoff_schedule.sh``,
       ``flow/signoff_steps.txt``). The swap file is removed.
     - ``make signoff-schedule-selftest`` (own checks) and the dry run. Open: no release has run
       with it, and its five-level timeline is about 463 minutes (README, open items).
   * - H2
     - The README was about 31,000 characters with three pictures, the release histories inline
       and a ``dmm_950`` column of run f01 while the release was f03's.
     - Medium
     - A short README with one picture and one targets table, a column a level; the histories
       move to the Releases record.
     - README. Its columns are from release 1.3 and runs e12 and l03 until release 1.4 has run.
   * - H3
     - The layout pictures showed the M8 and M9 straps over the whole die, hiding the macro row,
       the centre gap, the tag arrays and the pins.
     - Low
     - ``make unit-picture`` draws the macros, the cells by RTL unit and the pins, without grid,
       fill or routing.
     - ``runs/dmm_units_r09.png`` and ``runs/dmm_950_units_f03.png``.
   * - H4
     - ``dmm_950`` has +1.9 ps of setup at SS and +2.2 ps of hold at FF, and repair takes 24
       sequential cells to SLVT (row G3).
     - Low
     - None asked; listed.
     - README, open items.
   * - H5
     - ``dmm_eco`` of releases 1.2 and 1.3 is not equivalent to the frozen RTL: built on
       ``dmm_meco``'s final database, it holds ``stat_overrun`` until a configuration packet where
       the frozen RTL pulses it for one clock, which the requirements' I/O ECO may not change.
       Its sign-off compared it with the patched copy's synthesis and bench, and its frozen table
       and instance count with ``dmm_meco``'s database, so no check held it to the frozen RTL.
     - High
     - The I/O ECO starts from ``dmm``'s final database. ``dmm_eco``'s sign-off takes the frozen
       RTL's bench, cases and synthesis, and ``dmm``'s database for its frozen table and its
       instance count.
     - Run e12: that sign-off fails on the ECO built from ``dmm_meco`` and passes (SIGNOFF PASS, 29 checks) on the ECO built
       from ``dmm``.
