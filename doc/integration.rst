Carnallite-DMM integration notes
================================

The engine is delivered as a hard block, level ``dmm``, one beside each processor cluster. It is a
strip of aspect ratio 5:1 with the cluster on its north edge and the operand network on its south
edge. The outline is fixed at RTL freeze: the die is 380.16 x 77.76 um (29,561 um2) with a core
of 375.84 x 73.44 um (run r04), and the LEF gives it.

Two revisions ship. The base revision ``dmm`` has the read responses on the west third of the
south edge. The ECO revision ``dmm_eco`` moves them to the east third, where the relocated port of
the operand network lands, and is timed to tighter port budgets. The clock tree, the macros, the
outline, the read latency and every other pin are the same in both, and ``dmm_eco`` is equivalent
to the frozen RTL. Its cells and signal wires differ on every layer up to M7, though (see
`Masks of the ECO revision`_). Which one is used depends on the operand network's floorplan.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 46 44

   * - Edge
     - Ports
     - Position
   * - North
     - Step bus: ``step_rd0_*``, ``step_rd1_*``, ``step_wr_*``, ``step_boundary`` (114 inputs)
     - Centred
   * - South
     - ``resp0_valid``, ``resp0_data[63:0]``, ``resp1_valid``, ``resp1_data[63:0]`` (130 outputs)
     - West third in ``dmm``, east third in ``dmm_eco``
   * - South
     - ``stat_*`` (7 outputs)
     - West third in both revisions
   * - West
     - ``clk``
     - About 15 um above the south-west corner
   * - West
     - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Near ``clk``

The exact positions and the pin order of each revision are in its LEF. Inside the block, signals
route on M1 to M7, and M8 and M9 carry the power grid.

Boundary of the ECO revision
----------------------------

``dmm_eco`` is made from the final database of ``dmm`` by a script, not by a new run of the flow,
so everything that the chip sees at the boundary is the same except the 130 response pins and the
two port budgets. The response pins keep their layer (M5), their size, their pitch of 0.384 um and
their order. Only the bus moves along the south edge, by whole pitches, so each pin stays on the
track it had.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``dmm``
     - ``dmm_eco``
   * - Response pins, west to east
     - x = 73.212 to 122.748 um
     - x = 254.844 to 304.380 um
   * - ``stat_*`` pins
     - West third, east of the responses
     - Unchanged
   * - Step bus input delay
     - 530 ps
     - 590 ps
   * - Response output delay
     - 470 ps
     - 650 ps

The pin order of the bus is the same in both revisions, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Position
     - Ports
     - Note
   * - 1 to 64
     - ``resp0_data[0]`` to ``resp0_data[63]``
     - Ascending bit order
   * - 65
     - ``resp0_valid``
     -
   * - 66 to 129
     - ``resp1_data[0]`` to ``resp1_data[63]``
     - Ascending bit order
   * - 130
     - ``resp1_valid``
     -

In ``dmm_eco`` the bus starts 2 um inside the east third of the core, as it ends 2 um inside the
west third in ``dmm``. The response registers, the clock tree, the macros, the outline and every
other pin do not move, and the read latency stays at 5 clocks. Each response net gets its driver
next to its register, strong repeaters about every 80 um and its port buffer under the new pin,
and runs east at its register's height before it turns down to the pin. The exact positions of
each revision are in its pin table and its LEF (``make views`` and ``make views-eco``).

Masks of the ECO revision
-------------------------

Although the boundary changes only at the response pins, ``dmm_eco`` is a full-mask revision of
``dmm`` and not a metal fix. The ECO changes cells in the base layers and routes every signal net
again, so every layer from the base layers to M7 differs from ``dmm``. The figures below are from
``make eco-count`` in run e08 and in the release run of 1.1, which gave the same.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layers
     - ``dmm_eco`` against ``dmm``
   * - Base layers
     - 387 cells added (51 of them the hold stage's delay cells), 279 resized and 270 moved. Fill is removed and placed again over the
       whole die.
   * - M1
     - The pins of the added, resized and moved cells, and the vias by which every signal net
       reaches its cell pins
   * - M2 to M7 and their vias
     - Every signal net routed again, on the flow's signal layers (up to M7 in the flow settings,
       from the kit's lowest signal layer, M2)
   * - M8, M9
     - Unchanged. The power grid is the same as in ``dmm`` on every layer

The clock tree's cells and their placement, the 14 macros, the outline and every pin other than
the 130 response pins are unchanged (sign-off frozen check and ``make eco-count``). The clock nets
were not routed again, but the detailed router made short detours on eight of the 1,001 clock
nets, 1.3 um of wire in all against 12,683 um of clock wire (a comparison of the clock nets in the
final DEFs of r07 and e07).

No signal path of ``dmm_eco`` keeps the wires of ``dmm``, so none keeps its timing either. Every
signal path was timed and signed off again on the ECO's own extraction. In run e07 setup was met
at SS and hold missed at one of 10,620 endpoints. The hold stage that follows the ECO's route
(run e08) adds 51 delay cells, one or two at each of 50 endpoints, and routes every signal net
again in its guides, because the detailed router could not route the changed nets alone on the
routed database without markers. With it, the ECO changes 675 instances against the base
(387 added, 279 resized, 270 moved), of 1,077 allowed.

Port timing
-----------

Every input goes straight into a flip-flop and every output comes straight from one. The budgets
below are the delay outside the block, counted from the mean clock arrival at the block's port
registers, with a minimum of 0 ps. Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and
outputs to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Mode
     - ``dmm`` (ps)
     - ``dmm_eco`` (ps)
   * - Step bus inputs
     - func
     - 530 (45%)
     - 590 (50%)
   * - ``resp0_*``, ``resp1_*``
     - func
     - 470 (40%)
     - 650 (55%)
   * - ``stat_*``
     - func
     - 530 (45%)
     - 530 (45%)
   * - Every port
     - shift
     - 4000 (40%)
     - 4000 (40%)

``clk`` runs at 850 MHz (``core_clk``) in operation and at 100 MHz (``scan_clk``) in scan shift.
``rst_n`` is asynchronous and is synchronized inside the block, and ``scan_en`` is static in
operation. The clock tree is the same in both revisions (see `Masks of the ECO revision`_).

Measured at the boundary
------------------------

Clock figures are the mean arrival over every register and the spread of arrivals over every
register (``make skew`` and ``make eco-skew``, extracted parasitics). Port slack is the worst over
the group against the revision's own budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm`` (release 1.1, = r07)
     - ``dmm_eco`` (release 1.1, = e08)
   * - Insertion delay, SS / FF (ps)
     - 449.4 / 288.0
     - 460.0 / 296.1
   * - Skew over every register, SS / FF (ps)
     - 76.6 / 53.3
     - 71.7 / 49.8
   * - Response output setup slack at SS (ps)
     - met (sign-off)
     - +168.3
   * - Response output hold slack at FF (ps)
     - met (sign-off)
     - +103.4
   * - Step bus input setup slack at SS (ps)
     - met (sign-off)
     - +147.9
   * - Status output setup slack at SS (ps)
     - met (sign-off)
     - +386.6
   * - Worst hold slack, SS / FF (ps)
     - +7.0 / +1.9 (sign-off)
     - +26.1 / +8.2 (sign-off)
   * - Power at the workload, TT (mW, estimate)
     - 98.1 (sign-off, see `Power`_)
     - 99.0 (sign-off)
   * - Static IR drop, worst rail
     - 2.12%
     - 2.12%

Both columns are the release run of 1.1 (commit 1ffab6a), whose final netlists equal those of
runs r07 and e08. In release 1.0 the ECO's column was run e07, with hold at -10.0 ps at SS and
-6.1 ps at FF at one endpoint, the responses at +169.0 ps and skew 72.5 ps at SS.

Open items
----------

The items below were open at release 1.0. The third column gives their state in release 1.1,
from its release run.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Release 1.0
     - Release 1.1
   * - Hold at ``scan_in[2]`` in ``dmm_eco``
     - Open. The path into the scan input of a tag flop misses by 10.0 ps at SS, 5.8 ps at TT and
       6.1 ps at FF in both modes (run e07). In operation ``scan_en`` is 0 and the scan input is
       not selected, but in scan shift the first flop of chain 2 can take the new bit. With the
       views of 1.0 the chip must give ``scan_in[2]`` at least 10.0 ps of delay outside the
       block, where the budget's minimum is 0 ps.
     - Closed by the ECO's hold stage. Worst hold +26.1 ps at SS, +16.8 ps at TT and +8.2 ps at
       FF in both modes, ``scan_in[2]`` +39.1 ps at SS and +18.4 ps at FF
   * - Sign-off of ``dmm_eco``
     - SIGNOFF OPEN, with the hold miss as its one pending row
     - SIGNOFF PASS, with no pending row. Setup is down to +0.4 ps at SS (+2.6 ps in e07),
       since the hold stage routes every signal net again
   * - Scan shift, four-state reset, utilization and SLVT share of ``dmm_eco``
     - Checked on the base only. The ECO's SLVT share (0.4%) is the flow's count.
     - Checked on the ECO's final netlist and database in ``make signoff``. All pass: 8 chains
       shift, no unknown control output, 53.3% utilization, 0.4% SLVT
   * - Margins of ``dmm``
     - Setup +1.9 ps at SS, hold +1.9 ps at FF, skew 76.6 ps of 80 ps at SS, clock nets on the
       default routing rule (run r07)
     - Unchanged, since the base does not change. They are left to the next revision of the base
   * - SRAM models
     - Typical views only, so every timing and power figure through the macros is an estimate,
       and so are the Liberty models of both revisions
     - Unchanged
   * - Mode ``shift`` timing models
     - Written with ``scan_en`` free (see `Hand-off views`_)
     - Unchanged

Changes in release 1.1
----------------------

Release 1.1 changes ``dmm_eco`` only. A hold stage now follows the ECO's detailed route. It times
hold on extracted parasitics in both modes at both corners, puts 51 delay cells next to the pins
of the 50 endpoints below the flow's 10 ps margin, legalizes only the new cells and routes every
signal net again in its guides. This closes the hold miss of 1.0 at ``scan_in[2]``, and the chip
no longer needs to delay that input.

The base revision ``dmm`` does not change. Its RTL, flow and settings are those of 1.0, and the
release run rebuilt its database from an empty folder with a final netlist equal to r07's, so
its views are those of 1.0. The views of the two revisions change as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - View
     - ``dmm``
     - ``dmm_eco``
   * - ``dmm.gds``
     - Unchanged
     - Changes, with the delay cells and every signal net's new route
   * - ``dmm.v``
     - Unchanged
     - Changes, with the delay cells
   * - ``dmm_slow.spef`` and the like
     - Unchanged
     - Changes, extracted again
   * - ``dmm_func_slow.lib`` and the like
     - Unchanged
     - Changes, timed again on the new parasitics, with the delay cells on the path of
       ``scan_in[2]`` among others
   * - ``dmm_func.sdc``, ``dmm_shift.sdc``
     - Unchanged
     - Same constraints. The reference register for the port budgets is chosen again from the
       new extraction and can differ from 1.0's
   * - ``dmm.lef``, ``dmm_pins.txt``
     - Unchanged
     - Unchanged, since the outline and the pins do not move again
   * - ``dmm_sram_power.txt``
     - Unchanged
     - Unchanged

Release 1.2, in progress
------------------------

Release 1.2 is not made yet; this section says what it changes, so that the chip can plan for
it. The new base has been built and signed off once (run r09: setup +11.5 ps at SS, hold +4.5 ps
at FF, skew 29.9 ps at SS), and ``dmm_meco`` made on it (run m02, every sign-off check passed but
the record of the level's first run), but not in a release run, so their views are not handed
off, and the I/O ECO on ``dmm_meco`` has not been run to the end. It ships three revisions:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - What it changes against ``dmm``
   * - ``dmm``
     - The base itself, rebuilt from the frozen RTL: 561 spare cells and 33 ties in 33 groups
       (specification, Spare cells), the clock trunk and spine on a double-spacing rule, a
       balance of the routed clock tree by LVT to SLVT swaps, and a hold stage after detailed
       routing. The pins, the outline and the function are those of release 1.1; every cell
       and wire may differ. The 66 spare flops are in the scan chains, which grow from 565 or
       566 to 573 or 574 flops each (run r08).
   * - ``dmm_meco``
     - ``stat_overrun`` holds (below). Made of three spare cells (an OA21x2 and two BUFx2
       repeaters) and metal only: every cell, fill and tap keeps its place and master, and only
       M1 to M4 and the vias V1 to V3 change (run m02). Pins, outline, clock tree and every other
       output are those of ``dmm``.
   * - ``dmm_eco``
     - The responses on the east third, as in release 1.1, and the held ``stat_overrun`` of
       ``dmm_meco``, on whose final database it is built. Its unused spares stay in place and
       tied. It is equivalent to the patched RTL of ``dmm_meco``, not to the frozen RTL, which
       departs from the requirements' statement that the I/O ECO keeps the frozen function:
       the one difference is ``stat_overrun``.

The held flag. In ``dmm`` ``stat_overrun`` is a one-clock pulse. In ``dmm_meco`` and ``dmm_eco``,
once set it stays 1 until a configuration packet clears it; it reads 0 from the second clock
after the packet's cycle, an overrun reported in the clearing clock keeps it at 1, and a reset
clears it (interface document, Status outputs). Every other output is the same, cycle by cycle.
Logic that counts pulses of ``stat_overrun`` must instead read it as a sticky flag with those
revisions and clear it with a configuration packet.

Reset
-----

The reset rules are in the interface document, section Reset. Every register in the block is
reset synchronously, so ``clk`` must run while ``rst_n`` is low. The bank and buffer memories keep
their contents through a reset.

Power
-----

The block's supply pins are VDD and VSS on M9. They are pad-wide and sit at the chip's bump
positions, a bump of each rail about every 50 um, and the block's static IR drop is analysed with
those pins as the only feed points. The block is held to 3% per rail from its own pins, so the
drop of the chip's grid between the bumps and these pins comes on top of it and must be budgeted
at the chip level.

The SRAM power assumed for the IR analysis is given below. Both figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 26 12 14 14

   * - Use
     - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - Bank, 256x64 single port
     - ``fakeram_256x64``
     - 8
     - 3.0
     - 24.0
   * - Buffer, 128x64 two port
     - ``fakeregfile_128x64``
     - 6
     - 1.5
     - 9.0

The macros have only a typical timing view, which is timed with a 10% derate. Every timing and
power figure that rests on the macros is therefore an estimate, and the hand-off Liberty of the
block carries the same limitation.

The power at the workload is given below by group, from sign-off's power of each instance at TT
in mode ``func`` (``scripts/power_breakdown.py`` on the sign-off outputs of runs r07 and e08). The
clock network is every cell between ``clk`` and the clock pins, traced in the final netlist, which
gives the 501 clock tree buffers and the 499 clock gates. Registers are the 4,525 scan flops, and
other logic is every other standard cell. Fill, decap and tap cells draw nothing in these models.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group
     - ``dmm``, r07 (mW)
     - Leakage (mW)
     - ``dmm_eco``, e08 (mW)
     - Leakage (mW)
   * - Macros (14)
     - 47.80
     - 1.805
     - 47.79
     - 1.805
   * - of which banks (8)
     - 19.50
     - 1.031
     - 19.50
     - 1.031
   * - of which buffer macros (6)
     - 28.29
     - 0.773
     - 28.30
     - 0.773
   * - Clock network (1,000 cells)
     - 3.12
     - 0.003
     - 3.12
     - 0.003
   * - Registers (4,525)
     - 2.41
     - 0.013
     - 2.41
     - 0.013
   * - Other logic
     - 11.76
     - 0.054
     - 12.69
     - 0.056
   * - Total
     - 65.08
     - 1.874
     - 66.01
     - 1.876

Sign-off's power figure (98.1 mW for r07 and 99.0 mW for e08) is 33.0 mW higher in both
revisions, because sign-off adds the SRAM power assumed for the IR analysis (above) to each
macro's own figure. The ECO's extra 0.93 mW is in the other logic, in the buffers and inverters
that it added or resized.

The macro share, 73% of the table for r07 and 72% for e08, rests on the typical-only SRAM models
and is an estimate. Their clock pins are charged 1.345 pJ on every edge whether or not the macro
is enabled, so each bank draws 2.43 to 2.45 mW and each buffer macro, which has two clock pins,
4.71 to 4.73 mW, whatever its access rate. Each macro also leaks 0.129 mW, which makes 1.81 of the
block's 1.87 mW of leakage.

Scan
----

The block has full scan in 8 chains, from ``scan_in[N]`` to ``scan_out[N]``, shifted at
100 MHz with ``scan_en`` high. Every clock gate passes the clock while ``scan_en`` is high, and
the memories are not in the chains. The scan flops have only an inverting output, so every stage
inverts the data, and a chain with an odd number of flops delivers the complement of what was
shifted in. The length and parity of each chain are given in the run records.

Hand-off views
--------------

``make views`` builds the following for the base revision under ``build/views/dmm``, and
``make views-eco`` the same for the ECO revision under ``build/views/dmm_eco``, each from its own
routed database. The cell is named ``dmm`` in both.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - ``dmm.gds``
     - Layout of the block
   * - ``dmm.lef``
     - Abstract with outline, pins and obstructions
   * - ``dmm_func_slow.lib`` and the like
     - Timing model of the block for each mode (``func``, ``shift``) at SS, TT and FF, each
       written in a session of its own corner. The mode ``shift`` models are written with
       ``scan_en`` free, since OpenSTA passes no clock through a clock gate whose SE pin is held
       at 1, so they carry the functional paths too, timed at the scan clock. All of them rest on
       the typical-only SRAM views (see `Power`_).
   * - ``dmm.v``
     - Verilog netlist of the routed block, with the scan chains stitched
   * - ``dmm_slow.spef`` and the like
     - Extracted parasitics of the routed block at SS, TT and FF
   * - ``dmm_func.sdc``, ``dmm_shift.sdc``
     - Constraints of the modes ``func`` and ``shift``, with the revision's port budgets. Each
       file stands alone: its port delays count from the clock pin of one named register, the
       one nearest the block's mean clock arrival, and the clock is propagated
   * - ``dmm_pins.txt``
     - Pin order of the revision (name, direction, edge, layer and position), written from its
       database by ``flow/views_layout.tcl``
   * - ``dmm_sram_power.txt``
     - The SRAM power assumed for the IR analysis: 3.0 mW a bank and 1.5 mW a buffer macro, both
       estimates

The routed databases and the GDS are build products and are not kept in the repository.

What the chip must keep
-----------------------

The engine has no handshake and never stalls, so its results are correct only while the traffic
keeps the rules in the interface document, section Schedule rules, which cover bank conflicts and
the drain. The cluster's compiler keeps them. A break is reported on the status outputs and is not
recovered. The chip's reset sequence must keep the rules in the interface document, section Reset,
and ``scan_en`` must be held at 0 in operation.
