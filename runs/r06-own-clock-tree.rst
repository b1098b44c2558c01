r06: the project's clock tree, the recalibrated wire estimate, a wider placement
================================================================================

The fourth run of the frozen RTL (commit 33407f4), on the synthesized netlist of r04 and r05, with
the flow of commit 30d105a. It decided the clock structure, the wire estimate, the placement
density and the thread count of detailed routing. Run r06b tried repairs of the routed database
(see the end), and run r07 routed r06's global route again with more passes.

Cause
-----

The stock tree of r05 spread the registers by 193.3 ps at SS on the routed layout (80 allowed).
The flops sat 10 to 13 stages from the port because the clock gates hung at different depths, the
gated flops arrived up to 60 ps after the ungated ones, the 16 address map gates each drove 23
flops over 115 um, and the macro clock pins hung on buffers attached to the tree afterwards (309
to 421 ps against 380 to 503 ps for the flops). The wire estimate scaled resistance and
capacitance by 1.35, so global route read -61.6 ps where extraction read +8.9 ps. At density 0.60
the logic gathered in the middle of the strip, and detailed routing took 4 h 6 min on 8 threads.
One data net, driven by a BUFx6f over 100 um to 32 XOR inputs of the tag compares, reached 345 ps
of slew at its far loads against 320 ps, where the estimate that repair saw had stayed under the
limit.

Fix
---

- The tree is the project's own (``flow/clock_tree.tcl``, specification, Clocking): a trunk to the
  middle, a spine of equal branches to eight region taps, region trees of short nets, clock gates
  cloned and placed beside their flops, a buffer beside each macro's clock pins, and sizing that
  balances every level against its parent. The plan was reviewed first (design review, C1 to C5).
- The wire estimate keeps the platform's resistance and scales the capacitance by 1.25 (1.40 for
  placement), from r05's extraction by net length and layer (specification, Wire estimate).
- Placement density 0.55 in place of 0.60.
- Repair removes no buffer after placement, so every port keeps its buffer, and design repair at
  global route keeps slews 10% under the limit.
- Detailed routing runs on 12 threads, the other stages on 8.

Wire estimate
-------------

On r05's routed database, ratios of extracted to estimated values for signal nets of 10 um and
more, and the worst slack at SS at global route against extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Old (R and C x1.35)
     - New (C x1.25, R x1.0)
     - Extraction
   * - Setup WNS at SS (ps)
     - -61.6
     - +9.5
     - +8.9
   * - Setup TNS at SS (ps)
     - -2,700.4
     - 0
     - 0
   * - Extracted over estimated C
     - 0.85 to 0.88
     - 0.92 to 0.95
     - 1
   * - Extracted over estimated R
     - 0.77 to 0.79
     - 0.97 to 1.01
     - 1
   * - Extracted over estimated C, clock nets
     - 0.74
     - 0.80
     - 1

Of the 70 ps, about 114 ps came from the launch clock and -108 ps from the capture clock (the
estimated tree was 35% too heavy on both sides), 64 ps from data wires (resistance 25% too high)
and 49 ps from cell delays through slew, on the 10 worst paths. Two paths of extraction's worst
ten stay 45 to 55 ps optimistic in any estimate, because detailed routing took a longer branch to
one sink of their net. A per-layer set of factors was tried and timed 26 ps optimistic, so one
factor serves every layer.

Placement and clock tree
------------------------

Placement, with the new estimate::

    REPORT setup_wns_ps -75.0
    REPORT setup_tns_ps -12049.6
    REPORT hold_wns_fast_ps -9.4
    REPORT cells 52467 cell_area_um2 6971.9 slvt_pct 0.0

That is 16 ps beyond the rule of -59 ps (specification, Timing budgets). The logic now reaches
from bank 1 to bank 7 (``dmm_place_r06.png``). At 0.50 it filled the strip but placed at
-142.0 ps with a TNS of -50.6 ns.

The tree: 220 gate clones, 155 leaf buffers, 8 regions of 29 to 137 leaves, 15 trunk and spine
buffers and 14 macro buffers. Balancing took 8 passes and 107 delay buffers, and left no buffer
more than 15.6 ps from its parent's mean. After the tree setup read -115.6 ps, and the tree's
repair took it to +0.1 ps::

    REPORT slow registers 4525 arrival min 366.7 mean 383.3 max 409.2 ps, spread 42.5 ps
    REPORT fast registers 4525 arrival min 227.7 mean 239.8 max 259.4 ps, spread 31.7 ps
    REPORT setup_wns_slow_ps 0.1 tns 0.0
    REPORT hold_wns_fast_ps 9.2 slow 16.9

The macro clock pins arrive at 374.7 to 388.1 ps at SS, inside the flops' range.

Global and detailed route
-------------------------

Global route converged with no overflow in 8.5 minutes, with 854,972 um of wire. Design repair
found 46 slew violations and added 88 buffers; timing repair ended at -0.16 ps of setup and added
110 hold buffers (678 in r05).

Detailed routing took 34.6 minutes on 12 threads, against 4 h 6 min on 8 threads in r05:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Pass
     - Minutes
     - Markers after it
     - r05 (minutes, markers)
   * - 0
     - 9.6
     - 23,909
     - 51, 28,403
   * - 1
     - 11.3
     - 5,531
     - 81, 6,940
   * - 2
     - 8.5
     - 4,829
     - 73, 5,774
   * - 3
     - 3.0
     - 240
     - 36, 291
   * - 4
     - 0.6
     - 13
     - 6, 24
   * - final
     - 0.2
     - 1 (a short on M3)
     - 14

Stage times of the flow, for a clean ``make signoff``: synthesis 4 min (CI's run), floorplan
3.5, placement 13, clock tree 12.5, global route 8.5, detailed route 34.6, finish 7, then the
sign-off steps side by side in about 21 min (the DRC deck the longest). That is about 1 h 45 min.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the final database::

    FAIL  electrical   13 of 15 items passed
            fail pending/port_buffers: nothing fails under the pending row dmm:electrical:port_buffers: remove the row
            fail pending/slew/*: nothing fails under the pending row dmm:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/hold/*: nothing fails under the pending row dmm:slack:hold/*: remove the row
    OPEN  lvs          6 of 7 items passed
            fail shorts: 1 shorts: _38395_ to net18151
    FAIL  clocks       10 of 11 items passed
            fail pending/slew/*: nothing fails under the pending row dmm:clocks:slew/*: remove the row
    OPEN  routing      4 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL dmm (not signed off): 23 passed; failed: slack, clocks, electrical; open: routing, lvs

Everything that had a pending row for its miss now passes, and the rows go. Only the short that
detailed routing left is open. The own checks all pass, among them ``make skew``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r05
     - r06 SS
     - r06 FF
   * - Skew over every register (ps)
     - 193.3 (SS)
     - 76.6
     - 53.3
   * - Flops (ps)
     - 380 to 503 (SS)
     - 412.6 to 489.2
     - 264.0 to 317.3
   * - Macro clock pins (ps)
     - 309 to 421 (SS)
     - 429.7 to 449.4
     - 276.0 to 288.2
   * - Insertion delay (ps)
     -
     - 449.4
     - 288.0

By region at SS the flops' mean arrival runs from 420.4 ps (x 2 to 49 um) to 466.2 ps (x 190 to
237 um, the densest region), so the routed tree is 30 ps later in the middle than the estimate
that balanced it, and the skew has 3.4 ps left of its 80.

Worst paths of each mode and corner in the sign-off reports:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
   * - func SS
     - +1.9
     - +7.0
     - ``u_step_port.read1_mem_s0[2]`` to ``epoch[0].u_copy2`` read address
   * - func TT
     - +258.0
     - +7.5
     - ``u_addr_map.entry[7].entry_size[5]`` to ``scan_out[7]``
   * - func FF
     - +310.2
     - +1.9
     - the same
   * - shift SS, TT, FF
     - +542.1 or more
     - +7.0, +7.5, +1.9
     - ``rst_n`` to the reset synchronizer

Not checked
-----------

- The skew figures are in mode func. In mode shift the same tree clocks every register, but the
  skew script's OpenSTA session, with ``scan_en`` held at 1 by case analysis, gives the 3,632 flops
  behind clock gates no rising clock arrival, so the script fails there and mode shift was not
  measured.
- Clock nets are routed on the default rule. A double-spacing rule was planned, but the installed
  ``create_ndr`` took none of the value forms tried, so it was left out of this run. Built through
  the database's own calls (``dbTechNonDefaultRule_create`` and a layer rule for M2 to M7) the rule
  was accepted on r05's placed database, but it has not been routed.

r06b: repair of the routed database
-----------------------------------

A repair of the routed database was tried (``make route-repair``, ``flow/route_extract.tcl`` and
``flow/route_repair.tcl``), and it stays out of the flow. The repair session extracts nothing
itself: a session of its own writes the SPEF, since extraction drops the router's patches, and the
repair reads it for each corner.
The repair destroys the wires of every net at a short in the router's report and routes them
again. When the router stops at a pin without an access point (DRT-1231), that pin's net is
routed again too; in every attempt here it stopped once, at the scan-enable pin of
``u_write_stage.epoch[0].u_tags.entry[3].entry_tag[6]``, and then went on.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Attempt on r06's routes
     - Cells added
     - Router passes
     - Markers left
   * - r06 as routed
     - none
     - 5
     - 1 (a short)
   * - Hold repair with the flow's 10 ps margin, then the shorted nets
     - 55 hold buffers
     - 5
     - 60
   * - The 2 shorted nets alone
     - none
     - 5
     - 7
   * - The 2 shorted nets alone, up to 20 passes
     - none
     - 20
     - 7

Every repair left more markers than the router had, so the flow keeps r06's routes. The hold
repair was left out of the script in any case: the flow reads -0.9 ps at FF (``step_wr_data[6]``)
and -0.6 ps at SS (``scan_in[2]``), where sign-off reads +1.9 and +7.0 ps on the same paths.
