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
to the frozen RTL. Which one is used depends on the operand network's floorplan.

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
operation. The clock tree is the same in both revisions, and the ECO kept its wires.

Measured at the boundary
------------------------

Clock figures are the mean arrival over every register and the spread of arrivals over every
register (``make skew`` and ``make eco-skew``, extracted parasitics). Port slack is the worst over
the group against the revision's own budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dmm`` (run r07)
     - ``dmm_eco`` (run e07)
   * - Insertion delay, SS / FF (ps)
     - 449.4 / 288.0
     - 459.5 / 295.7
   * - Skew over every register, SS / FF (ps)
     - 76.6 / 53.3
     - 72.5 / 50.3
   * - Response output setup slack at SS (ps)
     - met (sign-off)
     - +169.0
   * - Response output hold slack at FF (ps)
     - met (sign-off)
     - +103.4
   * - Step bus input setup slack at SS (ps)
     - met (sign-off)
     - +148.3
   * - Status output setup slack at SS (ps)
     - met (sign-off)
     - +397.3
   * - Power at the workload, TT (mW, estimate)
     - 98.1
     - 99.0
   * - Static IR drop, worst rail
     - 2.12%
     - 2.12%

Open items
----------

- ``dmm_eco`` is not signed off. One endpoint misses hold in both modes at every corner
  (-10.0 ps at SS, -6.1 ps at FF): ``scan_in[2]`` into the scan input of a tag flop. In operation
  ``scan_en`` is 0 and the scan input is not selected, but the check stands. The fix is a delay
  cell on that net after detailed routing.
- The base's margins are thin: setup +1.9 ps at SS and skew 76.6 ps of 80 at SS (run r07).
- The SRAM macros have typical views only, so every timing and power figure through them is an
  estimate, and so are the Liberty models of both revisions.
- The mode ``shift`` timing models are written with ``scan_en`` free (see Hand-off views).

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
