Carnallite-DMM design review
============================

The plan was reviewed against the requirements before any design work. Every finding comes with
a concrete case, worked through step by step, in which the plan fails, and the plan was fixed
before design began. Rows R1 to R7 are from the review of the architecture, rows S1 to S3 from
a second review of the plan, which found gaps in the ordering rules, and rows M1 to M3 from the
model checking of the pipeline. Each fix now stands in the
interface document or the specification. The last column names the testbench case or the run that
covers it.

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
     - No trunk. The tree builder makes the whole tree from the clock pin.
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

Two smaller points went into the plan without a row. The review estimated the synthesized size at
ENTRIES = 128 at about 28,000 cells, so the planned size is corrected after the first synthesis
rather than padded, and the core is sized from the scan netlist (specification, Size and
Floorplan).

Any later change to the architecture gets the same review before it is made, and its findings are
added to this table.
