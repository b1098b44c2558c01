Carnallite-DMM integration notes
================================

The engine is delivered as a hard block, level ``dmm``, one beside each processor cluster. It is a
strip of aspect ratio 5:1 with the cluster on its north edge and the operand network on its south
edge. The outline is fixed at RTL freeze: the die is 380.16 x 77.76 um (29,561 um2) with a core
of 375.84 x 73.44 um (run r04), and the LEF gives it.

The levels are these. The base revision ``dmm`` has the read responses on the west third of the
south edge. The metal-only revision ``dmm_meco`` is the base with the held ``stat_overrun`` (see
`Release 1.2`_), made of spare cells and metal only: only M1 to M4 and the vias V1 to V3 differ
from ``dmm``. The ECO revision ``dmm_eco`` is built on ``dmm``'s final database: it moves the
responses to the east third, where the relocated port of the operand network lands, and is timed
to tighter port budgets. The clock tree, the macros, the outline, the read latency and every other
pin are the same in all three. ``dmm``, ``dmm_eco`` and the 950 MHz grade ``dmm_950`` are
equivalent to the frozen RTL, with ``stat_overrun`` as a one-clock pulse; ``dmm_meco`` alone is
equivalent to the patched copy, which differs in ``stat_overrun`` alone. The low-power revision
``dmm_lp`` (see `Low-power revision dmm_lp`_) is built on ``dmm`` and is not part of a release.
The cells and signal wires of ``dmm_eco`` differ from ``dmm``'s on every layer up to M7 (see
`Masks of the revisions`_). Which one is used depends on the operand network's floorplan and on
whether the chip wants the held flag.

``dmm_eco`` as described here is that of run e12 (commit 82bf7a7, SIGNOFF PASS on a development build, not yet in a release). The ``dmm_eco`` of releases 1.2 and 1.3
was built on ``dmm_meco`` and holds the flag; that of release 1.1 (commit 1ffab6a) was built on
``dmm`` of that release and is equivalent to the frozen RTL.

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
     - West third in ``dmm`` and ``dmm_meco``, east third in ``dmm_eco``
   * - South
     - ``stat_*`` (7 outputs)
     - West third in every revision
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

``dmm_eco`` is made from the final database of ``dmm`` by a script, not by a new run of the
flow, so everything that the chip sees at the boundary is the same as in ``dmm`` except the 130
response pins and the two port budgets. The response pins keep their layer (M5), their size, their pitch of 0.384 um and
their order. Only the bus moves along the south edge, by whole pitches, so each pin stays on the
track it had.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``dmm`` and ``dmm_meco``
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

The pin order of the bus is the same in every revision, from west to east:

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
each revision are in its pin table and its LEF (``make views``, ``make views-meco`` and
``make views-eco``).

Masks of the revisions
----------------------

``dmm_meco`` is a metal fix of ``dmm``: no cell is added, removed, resized or moved, and only M1
to M4 and V1 to V3 change. Its nine new nets join three spare cells (an OA21x2 and two BUFx2
repeaters) and the NOR2 that drives the flag's register, and their wires lie on M1 to M4 with
VIA12 to VIA34 only (release run of 1.2, = run m02). Sign-off's frozen check on ``dmm``'s final
database finds the base layers, the clock tree, the pins and their order, the outline and every
layer from V4 to M9 unchanged.

Although the boundary changes only at the response pins, ``dmm_eco`` is a full-mask revision of
``dmm``, not a metal fix. The ECO changes cells in the base layers and routes every signal net
again, so every layer from the base layers to M7 differs. The figures below are from ``make
eco-count`` against ``dmm``'s final database in run e12.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layers
     - ``dmm_eco`` against ``dmm``
   * - Base layers
     - 356 cells added, 343 resized and 268 moved, none removed: 705 instances of the 1,091 that
       2% of ``dmm``'s 54,558 allows. The 561 spare cells keep their places and masters, and the 495 unused logic spares stay
       tied with open outputs. Fill is removed and placed again over the whole die.
   * - M1
     - The pins of the added, resized and moved cells, and the vias by which every signal net
       reaches its cell pins
   * - M2 to M7 and their vias
     - Every signal net routed again, on the flow's signal layers (up to M7 in the flow settings,
       from the kit's lowest signal layer, M2)
   * - M8, M9
     - Unchanged. The power grid is the same as in ``dmm`` on every layer

The clock tree's cells and their placement, the 14 macros, the outline and every pin other than
the 130 response pins are unchanged (sign-off frozen check and ``make eco-count``). The script
keeps the clock nets' wires, except those that a kept wire splits on a global-route grid line
over a clock pin, which it routes again (two nets in e12). The skew over every register is
36.4 ps at SS in ``dmm_eco``, against 29.9 ps in ``dmm``.

No signal path of ``dmm_eco`` keeps the wires of ``dmm``, so none keeps its timing either. Every
signal path was timed and signed off again on the ECO's own extraction. Its hold stage, after the detailed
route, added one delay cell; the worst hold at FF is +0.4 ps at sign-off, below the stage's 2 ps
margin but met. Its setup plan made no swap, and setup at SS is +2.1 ps.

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
     - ``dmm``, ``dmm_meco`` (ps)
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
operation. The clock tree's cells are the same in every revision (see `Masks of the revisions`_).

Measured at the boundary
------------------------

Clock figures are the mean arrival over every register and the spread of arrivals over every
register (``make skew``, ``make meco-skew`` and ``make eco-skew``, extracted parasitics). Port
slack is the worst over the group against the revision's own budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``dmm`` (release 1.2, = r09)
     - ``dmm_meco`` (release 1.2, = m02)
     - ``dmm_eco`` (run e12)
   * - Insertion delay, SS / FF (ps)
     - 406.4 / 263.7
     - 406.4 / 263.7
     - 409.5 / 266.1
   * - Skew over every register, SS / FF (ps)
     - 29.9 / 37.1
     - 29.9 / 37.1
     - 36.4 / 40.0
   * - Response output setup slack at SS (ps)
     - met (sign-off)
     - met (sign-off)
     - +183.2
   * - Response output hold slack at FF (ps)
     - met (sign-off)
     - met (sign-off)
     - +106.0
   * - Step bus input setup slack at SS (ps)
     - met (sign-off)
     - met (sign-off)
     - +187.4
   * - Status output setup slack at SS (ps)
     - met (sign-off)
     - met (sign-off)
     - +405.8
   * - Worst setup slack at SS (ps)
     - +11.5 (sign-off)
     - +11.5 (sign-off)
     - +2.1 (sign-off)
   * - Worst hold slack, SS / FF (ps)
     - +17.2 / +4.5 (sign-off)
     - +17.3 / +4.7 (sign-off)
     - +17.6 / +0.4 (sign-off)
   * - Power at the workload, TT (mW, estimate)
     - 98.4 (sign-off, see `Power`_)
     - 98.4 (sign-off)
     - 99.3 (sign-off)
   * - Static IR drop, worst rail
     - 2.12%
     - 2.12%
     - 2.12%

The columns of ``dmm`` and ``dmm_meco`` are the release run of 1.2 (commit a940326), whose final
netlists equal those of runs r09 and m02 and of release 1.3; the column of ``dmm_eco`` is run e12.
The ECO's port figures come from its final report.

Speed grade dmm_950
-------------------

``dmm_950`` is the engine for the chip's 950 MHz processor clusters. It is the frozen RTL built
again by the same flow with a 1052 ps core clock, and it drops into ``dmm``'s place: the die
(380.16 x 77.76 um), the pins, their shapes and the pin order are those of ``dmm`` (sign-off's
frozen check on ``dmm``'s final database), and so are the function, cycle by cycle, the read
latency of 5 clocks and the one-clock ``stat_overrun``. Its views carry the same names as
``dmm``'s, under ``build/views/dmm_950``.

What differs is inside. Its cells, their sizes and their threshold flavours are its own, as are
its clock tree and wiring. The macros stand where ``dmm``'s do. The port budgets keep their share
of the faster period: 473 ps for the step bus, 421 ps for the responses and 473 ps for status,
outside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm`` (release 1.2)
     - ``dmm_950`` (run f01)
   * - Core clock
     - 1176 ps
     - 1052 ps
   * - Standard cells in the final netlist
     - 54,544
     - 56,807
   * - SLVT share
     - 0.5%
     - 5.5%
   * - Clock skew over every register, SS
     - 29.9 ps
     - 54.9 ps
   * - Power at the workload, TT
     - 98.4 mW
     - 110.3 mW
   * - SRAM power for the IR analysis, each bank and buffer
     - 3.0 and 1.5 mW
     - 3.36 and 1.68 mW
   * - Static IR drop
     - 2.12%
     - 2.37% (VDD), 2.07% (VSS)

The power of ``dmm_950`` is sign-off's figure for the bench's workload run at 1.052 ns, at TT in
mode ``func``. Like every power figure of the block it is an estimate, since the SRAMs have
typical-only views and their power is the specification's per-macro figure scaled by 950/850.
The table's ``dmm_950`` figures are from run f01 on a development build. Release 1.3 (commit
eb6f7b3) signs off all four levels; its ``dmm_950`` (the same netlist and DEF as run f03) has
56,702 cells, 6.0% SLVT, skew 47.1 ps at SS, 110.1 mW at the workload (estimate) and 2.37% static
IR drop, with ``dmm``'s die, pins and pin order (Releases, section Release 1.3).

Low-power revision dmm_lp
-------------------------

``dmm_lp`` is ``dmm`` with each macro clock pin behind a clock gate on that port's own enable: one
gate for each bank and two for each buffer macro, 20 in all, with a tie cell a macro for their
test enables. It is made on ``dmm``'s final database by a power ECO and drops into ``dmm``'s
place: the die, the pins, their shapes, the pin order and the macro placement are ``dmm``'s
(sign-off's frozen check, and ``make lp-count``), and the function is the same on every clock
(sign-off's equivalence and RTL checks against the patched wrappers, and the wrapper proofs of
the verification plan). Its views are under ``build/views/dmm_lp``.

What differs is the clock at the macros and a few cells. The macro clocks arrive 10 to 17 ps
later at SS and 2 to 7 ps later at FF than in ``dmm``, because each now passes a gate after its
leaf buffer. The enables, which the gates now latch, keep at least 39 ps of setup at SS. The hold
stage adds delay cells at the macro inputs that the later clock left under its margin. A macro
behind a closed gate sees no clock edge, so its read data holds the last word. The block reads no
macro data on such a clock. The gates' test enables are tied low, so in scan shift a macro is
clocked only on a cycle whose enable is high (specification, Scan).

The power at the workload is given below by group, as for ``dmm`` in `Power`_
(``scripts/power_breakdown.py`` on the sign-off outputs of ``dmm`` in the release run of 1.3 and
of ``dmm_lp`` in run l02, at TT in mode ``func``). Sign-off's figure adds the 33.0 mW assumed for
the macros' arrays, which gating does not change: 69.1 mW for ``dmm_lp`` against 98.4 mW for
``dmm``. The saving is the clock-pin energy of the typical-only SRAM model, 1.345 pJ an edge
whether or not the macro is enabled. A real macro's idle clock energy may differ, so the saving
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - ``dmm`` (mW)
     - ``dmm_lp`` (mW)
     - Change (mW)
   * - Banks (8)
     - 19.50
     - 6.40
     - -13.10
   * - Buffer macros (6)
     - 28.29
     - 12.43
     - -15.86
   * - Clock network (1,019 and 1,039 cells)
     - 3.29
     - 3.25
     - -0.04
   * - Registers (4,591)
     - 2.48
     - 2.48
     - 0.00
   * - Other logic
     - 11.80
     - 11.50
     - -0.30
   * - Total
     - 65.37
     - 36.06
     - -29.31

The clock network of ``dmm_lp`` counts the 20 macro gates with the tree. Other logic draws less
because a macro behind a closed gate keeps its read data, where the model's output changed on
every idle clock, so the read muxes switch less.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm`` (release 1.3)
     - ``dmm_lp`` (run l03)
   * - Cells changed against ``dmm``
     - 
     - 46 added (20 gates, 14 ties, 12 hold delay cells), none removed, resized or moved
   * - Macro clock arrival, SS
     - 390.2 to 409.7 ps
     - 411.4 to 431.3 ps
   * - Macro clock arrival, FF
     - 247.0 to 267.9 ps
     - 259.5 to 287.0 ps
   * - Clock skew over every register, SS and FF
     - 29.9 and 37.1 ps
     - 40.2 and 37.1 ps
   * - Setup at SS, hold at FF
     - +11.5 ps, +4.5 ps
     - +18.0 ps, +1.1 ps
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks

Open items
----------

The items below were open at release 1.1. The third column gives their state in release 1.2,
from its release run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.1
     - Release 1.2
   * - Margins of ``dmm``
     - Setup +1.9 ps at SS, hold +1.9 ps at FF, skew 76.6 ps of 80 ps at SS, clock nets on the
       default routing rule (run r07)
     - Closed: setup +11.5 ps, hold +4.5 ps at FF, skew 29.9 ps at SS; the trunk and spine on a
       double-spacing rule
   * - Setup and hold margins of ``dmm_eco``
     - Setup +0.4 ps at SS, since the hold stage routed every signal net again
     - Setup +1.8 ps at SS after two SLVT swaps, hold +2.3 ps at FF
   * - The I/O ECO's detailed route
     - 0 markers after six passes
     - The router stopped once at a pin without an access point, and its retry in the same
       session reported 3,049 markers, by its log those of the stopped attempt carried over.
       Sign-off's routing, DRC and LVS checks pass on the GDS, and the router's rule engine run
       alone over the whole die finds no short and 398 markers of the five kinds that it finds
       on the base too (286 there)
   * - SRAM models
     - Typical views only, so every timing and power figure through the macros is an estimate,
       and so are the Liberty models of every revision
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

Release 1.2
-----------

Release 1.2 is commit a940326. One ``make signoff`` from an empty build folder built the three
revisions and ended in SIGNOFF PASS for each, with every own check passing (Releases, section
Release 1.2). It ships three revisions:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - What it changes against ``dmm`` of release 1.1
   * - ``dmm``
     - The base itself, rebuilt from the frozen RTL: 561 spare cells and 33 ties in 33 groups
       (specification, Spare cells), the clock trunk and spine on a double-spacing rule, a
       balance of the routed clock tree by 37 LVT to SLVT swaps, and a hold stage after detailed
       routing, which added one delay cell. The pins, the outline and the function are those of
       release 1.1; every cell and wire may differ. The 66 spare flops are in the scan chains,
       which grow from 565 or 566 to 573 or 574 flops each.
   * - ``dmm_meco``
     - ``stat_overrun`` holds (below). Made of three spare cells (an OA21x2 and two BUFx2
       repeaters) and metal only: every cell, fill and tap keeps its place and master, and only
       M1 to M4 and the vias V1 to V3 change against ``dmm`` of release 1.2. Pins, outline,
       clock tree and every other output are those of ``dmm``.
   * - ``dmm_eco``
     - In this release, the responses on the east third, as in release 1.1, built on
       ``dmm_meco``'s final database and holding its flag. Its unused spares stay in place and
       tied.

Every view of every revision changes against release 1.1, since the base is rebuilt. Within
release 1.2 the views differ as follows (``make views``, ``make views-meco`` and ``make
views-eco``, each under ``build/views/LEVEL``, the cell named ``dmm`` in each).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - View
     - ``dmm_meco`` against ``dmm``
     - ``dmm_eco`` against ``dmm_meco``
   * - ``dmm.gds``
     - M1 to M4 and V1 to V3 change; the base layers and V4 to M9 do not
     - Changes on every layer from the base layers to M7
   * - ``dmm.v``
     - Changes: three spare cells connected, and one input of the NOR2 that drives the flag's
       register on a new net
     - Changes: 358 cells added, 299 resized
   * - ``dmm_slow.spef`` and the like
     - Changes on the nine new nets, extracted again
     - Changes, extracted again
   * - ``dmm_func_slow.lib`` and the like
     - Written again from the new extraction
     - Timed again on the new parasitics
   * - ``dmm_func.sdc``, ``dmm_shift.sdc``
     - Same constraints
     - The ECO's port budgets; the reference register is chosen again from the new extraction
   * - ``dmm.lef``, ``dmm_pins.txt``
     - Unchanged
     - The 130 response pins move east
   * - ``dmm_sram_power.txt``
     - Unchanged
     - Unchanged

The held flag. In ``dmm``, ``dmm_eco`` and ``dmm_950`` ``stat_overrun`` is a one-clock pulse. In
``dmm_meco``, once set it stays 1 until a configuration packet clears it; it reads 0 from the second clock
after the packet's cycle, an overrun reported in the clearing clock keeps it at 1, and a reset
clears it (interface document, Status outputs). Every other output is the same, cycle by cycle.
Logic that counts pulses of ``stat_overrun`` must instead read it as a sticky flag with that
revision and clear it with a configuration packet.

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
in mode ``func`` (``scripts/power_breakdown.py`` on the sign-off outputs of ``dmm`` and
``dmm_meco`` in the release run of 1.2, and of ``dmm_eco`` in run e12). The clock network is every cell between ``clk`` and the clock pins, traced
in the final netlist, which gives 519 clock tree cells and 500 clock gates. Registers are the
4,591 scan flops, the 66 spare flops among them, and other logic is every other standard cell,
the logic spares and ties among them. Fill, decap and tap cells draw nothing in these models.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - ``dmm`` (mW)
     - ``dmm_meco`` (mW)
     - ``dmm_eco`` (mW)
     - Leakage, ``dmm`` (mW)
   * - Macros (14)
     - 47.80
     - 47.80
     - 47.79
     - 1.805
   * - of which banks (8)
     - 19.50
     - 19.50
     - 19.50
     - 1.031
   * - of which buffer macros (6)
     - 28.29
     - 28.29
     - 28.30
     - 0.773
   * - Clock network (1,019 cells)
     - 3.29
     - 3.29
     - 3.30
     - 0.004
   * - Registers (4,591)
     - 2.48
     - 2.48
     - 2.48
     - 0.013
   * - Other logic
     - 11.80
     - 11.80
     - 12.71
     - 0.056
   * - Total
     - 65.37
     - 65.37
     - 66.28
     - 1.878

Sign-off's power figure (98.4 mW for ``dmm`` and ``dmm_meco``, 99.3 mW for ``dmm_eco``) is
33.0 mW higher, because sign-off adds the SRAM power assumed for the IR analysis (above) to each
macro's own figure. The ECO's extra 0.91 mW is in the other logic, in the buffers and inverters
that it added or resized; the held flag's three spare cells change the total by less than
0.01 mW. In release 1.1 the totals were 65.08 mW (``dmm``, r07) and 66.01 mW (``dmm_eco``, e08).

The macro share, 73% of the table for ``dmm`` and 72% for ``dmm_eco``, rests on the typical-only SRAM models
and is an estimate. Their clock pins are charged 1.345 pJ on every edge whether or not the macro
is enabled, so each bank draws 2.43 to 2.45 mW and each buffer macro, which has two clock pins,
4.71 to 4.73 mW, whatever its access rate. Each macro also leaks 0.129 mW, which makes 1.81 of the
block's 1.88 mW of leakage.

Scan
----

The block has full scan in 8 chains, from ``scan_in[N]`` to ``scan_out[N]``, shifted at
100 MHz with ``scan_en`` high. Every clock gate passes the clock while ``scan_en`` is high,
except the macro clock gates of ``dmm_lp``, whose test enables are tied low, so there a macro is
clocked in shift only on a cycle whose enable is high. The memories are not in the chains. A scan
shift can write the memories, so their contents are unknown after it. The scan flops have only an inverting output, so every stage
inverts the data, and a chain with an odd number of flops delivers the complement of what was
shifted in. The length and parity of each chain are given in the run records.

Hand-off views
--------------

``make views`` builds the following for the base revision under ``build/views/dmm``,
``make views-meco`` the same for the metal-only revision under ``build/views/dmm_meco``, and
``make views-eco`` for the ECO revision under ``build/views/dmm_eco``, each from its own routed
database. The cell is named ``dmm`` in all three.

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
