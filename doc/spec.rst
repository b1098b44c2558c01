Carnallite-DMM specification
============================

Carnallite-DMM is the design-memory model engine of the emulation chip. One engine sits beside each
processor cluster, holds up to 16 emulated memories in eight 256x64 banks (16 KB), and gives them
emulated-cycle semantics: every write of an emulated cycle lands at the cycle's boundary, and every
read during the cycle sees the contents from before it. The block is built flat in ASAP7 at
850 MHz as the level ``dmm`` (top module ``dmm``).

The ports, their timing, the status encodings, the schedule rules and the reset are given in the
Carnallite-DMM interface document. This document describes how the engine meets them.

RTL freeze
----------

The RTL is frozen at commit 33407f4, after the first full pass to a routed database and a whole
sign-off run (run r03) called for the last changes: the draining-view select and the live-pick
flag of the drain picker's refill, and the tag entry's clock gate enable (section `Clock gating
and reset`_). From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and is listed in this section with it. None has been made since.

The outline at the freeze, derived from the scan netlist's area at 50% starting utilization
(6,452.0 um2 of cells and 7,303.3 um2 of macros, run r04): core 375.84 x 73.44 um (27,602 um2),
die 380.16 x 77.76 um (29,561 um2). The core's width is rounded up to the floorplan's grid of
2.16 um, so the scan netlist fills 49.8% of it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Contents
   * - Step port
     - ``dmm_step_port``
     - S0 input registers at the pins, configuration decode, boundary strobe
   * - Address map
     - ``dmm_addr_map``
     - 16 x (11-bit base, 12-bit size) flop table, range check, base + offset
   * - Write staging
     - ``dmm_write_stage``, ``dmm_tag_array``
     - Two tag arrays of 128 entries, each entry with three comparators, coalescing and
       allocation, the six buffer macros
   * - Hit check
     - ``dmm_hit_check``
     - Draining-epoch match, forwarding reads, final select, response and status registers
   * - Commit sequencer
     - ``dmm_commit``
     - Epoch swap, drain picker and its candidate registers, drain pipeline, overrun detection,
       entry counters
   * - Banks
     - ``dmm_banks``
     - Eight bank wrappers, port steering (read 0, read 1, drain), the two 8:1 read muxes,
       conflict detection

Wrappers: ``dmm_sram_bank`` (fakeram_256x64), ``dmm_sram_buffer`` (fakeregfile_128x64),
``dmm_clock_gate`` (ICGx1 cell, test enable on ``scan_en``) and ``dmm_reset_sync`` (two-flop
synchronizer with synchronous flops).

Pipeline
--------

A request presented in cycle 0 is captured at edge 1. Each stage ends at the edge named. A
macro's own input register is the stage boundary in front of it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Stage
     - Ends at
     - Read ports
     - Write port
   * - S0
     - edge 1
     - capture at the pins
     - capture at the pins
   * - S1
     - edge 2
     - map lookup, range check, ``base + offset``. The bank bits ``base[2:0] + offset[2:0]`` go to
       the drain picker in this cycle.
     - same. A configuration packet in S0 writes its map entry at edge 2.
   * - S2
     - edge 3
     - compare with the draining epoch's tags, encode the hit index. Buffer copies 0 and 1 of
       both epochs and the banks sample their addresses at edge 3.
     - compare with the filling epoch's tags, choose the hit entry or the next free one, write
       tag, valid and pending. The three buffer copies of the filling epoch are written at edge 3.
   * - S3
     - edge 4
     - macro outputs, bank 8:1 mux, epoch select of the buffer copy. Bank word and buffer word
       registered.
     -
   * - S4
     - edge 5
     - ``hit ? buffer word : bank word``, zero on a range error or conflict. Response and status
       registers.
     -

The read latency is exactly 5 clocks. Status bits that are known earlier (write range at S1,
overflow and overrun at S2) are delayed to leave in the same cycle as the responses of the same
step.

Write coalescing is the one-clock loop in S2. The compare of write N sees the tag that write N-1
wrote at the previous edge. The next free entry is the filling epoch's entry counter, because an
epoch only grows until its swap, so allocation needs no priority encoder.

The boundary strobe travels with the write pipeline. The epoch select flips at the end of the
strobe's S2, so the last write of the emulated cycle lands in its tags at the same edge as the swap.
At the swap the old draining epoch's valid and pending bits clear and it becomes the filling epoch.
A read captured one clock after the strobe checks the new draining epoch in its own S2. Reads of the
strobe's own clock still check the old one.

Each read compares against both epochs and each epoch's array encodes its own hit index, so the
buffer read address needs no epoch mux. The epoch select is registered with the read at the end of
S2 and travels with it, and it picks the hit flag and the buffer copy in S3. Using the current
select there instead would make a read presented together with the strobe miss the previous
emulated cycle's write, because the select flips at the same edge.

Drain picker
------------

For a bank write at edge e the pick happens in cycle e-2 and can only use the bank bits of the two
reads in S1 in that cycle. A 128-way pick does not fit in that cycle, so the picker keeps one
registered candidate per bank.

Candidate registers
   For every bank b, a valid bit, the entry number and the row of the lowest-numbered unpicked
   entry of the draining epoch in bank b. The bank bits of each entry's tag are decoded beside the
   entry, so the per-bank pending masks are plain AND gates.

Candidate refill
   In every cycle the refill logic finds, for each bank, the lowest pending entry of that bank
   other than the bank's current candidate and other than the entry picked in the previous cycle
   (whose pending bit is cleared one clock after the pick). A bank's candidate register loads
   this value when the bank is picked or its candidate is empty. At a swap all candidates are
   cleared, so the first pick comes two clocks after the swap (cycle s+4 for a strobe in cycle s,
   with its bank write at edge s+6).

   Each group of eight entries selects its draining view (pending bit, bank and row) with a
   register of its own, a copy of the draining epoch number that toggles at every swap, so that
   the select is local to the entries rather than one net across the strip. Whether the previous
   pick is still live is registered with the pick, from the pick and the swap of its own clock.

   The pending clear and the exclusion of the previous pick act only while that pick's epoch is
   still draining. The last pick before a swap is cleared one edge after the swap, when the same
   entry number may just have been allocated in the new filling epoch. Clearing it there would
   leave that write undrained, and excluding it from the refill would delay the first pick after
   the swap by a clock.

Pick
   In cycle e-2 the eight candidates are masked with the decoded bank bits of the two reads in
   S1 (valid reads only, range not checked) and the lowest free bank wins. Its entry number goes
   straight to the read address of buffer copy 2 of the draining epoch, which samples it at edge
   e-1. The pick (bank, row, epoch) is registered at edge e-1.

Bank write
   In cycle e-1 the copy-2 output and the registered row and bank drive the bank's write port,
   and the bank samples them at edge e. No read samples that bank at edge e, because its read was
   in S1 in cycle e-2.

Counters
   Each epoch has an entry counter. The filling epoch's counter is the next free entry. At a swap
   the draining counter takes the filling epoch's final count, and it drops by one at every pick.
   ``stat_overrun`` is raised when the draining counter, less a pick in the swap's own clock, is not
   zero at the swap. ``stat_drain_busy`` is registered from the next draining count and the pick of
   the current clock.

The tags of the draining epoch stay valid for hits until the next swap, so a read never races a
drain.

The picker never idles while a free bank holds a candidate, and it picks in the order given in the
interface document, section Pick order. A single-port bank that is read in every clock can take no
drain write (design review, R1), so the 256-clock drain holds only while the reads keep the drain
rule in the interface document, section Drain. The picker does not check the rule. A schedule that
breaks it shows as ``stat_overrun`` at the next swap.

Clock gating and reset
----------------------

Each tag entry's address, each address map entry and each wide pipeline register is clocked
through its own ``dmm_clock_gate``. A synchronous reset cannot act through a closed gate, so the
internal reset, and for tag entries the swap clear, are ORed into every gate's enable. Without
this, an entry that is not written after power-up would stay unknown, and the drain would write
random words into the banks (design review, R3).

A tag entry's gate opens for every write into the filling epoch while that entry is the next
free one, whether the write hits another entry or not, so its enable waits for no compare. The
valid and pending bits sit outside the gate on the free-running clock, set by an allocation and
cleared by the reset and the swap clear, so a write that hits leaves the next free entry invalid;
its address is loaded again by the write that allocates it.

The reset itself, its minimum length and the first clock that accepts a request are specified in
the interface document, section Reset. Every register resets synchronously from the internal
reset, because the ASAP7 scan flop (SDFH) has no asynchronous reset, so the clock must run during
reset. ``dmm_reset_sync`` passes both edges of ``rst_n`` through its two flops. When ``rst_n``
rises close to an edge, the first stage can resolve late and the internal reset releases one clock
later (design review, R5), so the interface gives the worst case as the first accepted clock.

Size
----

The customer's estimate for the block is about 48,000 placed standard cells. The design review
estimated the synthesized size at ENTRIES = 128 at about 28,000 cells with 4,400 flops, well below
it, and the plan was to set ENTRIES within 96 to 128 after the first synthesis to come nearest
48,000, correcting the planned size rather than padding it.

The first synthesis at ENTRIES = 128 gave 47,712 cells with 4,508 flops and 279 clock gates (run
r01), within 1% of the customer's estimate, so ENTRIES stays at 128, the top of the accepted range.
The review's figure was low because the 768 tag comparators and the eight refill trees of the
drain picker cost more than it assumed. After placement and repair the block holds about 50,800
cells.

Note that the planned size in the sign-off limits is 96,000 cells, twice the customer's estimate.
It only bounds the synthesized size from above (at 1.5 times), so it does not change the design.

Floorplan
---------

The block is a strip of aspect ratio 5:1 between the processor cluster (north) and the operand
network (south). The data flow runs along the strip, so positions along x matter most.

The outline was first derived from the customer's size estimate. The standard cells take about
6,000 um2 (48,000 cells, 4,300 of them flops). The macros take 7,303.3 um2: eight banks of
16.72 x 42.00 um (702.24 um2 each, 5,617.9 um2 in all) and six buffers of 8.36 x 33.60 um
(280.90 um2 each, 1,685.4 um2 in all). At the starting utilization of 50%, with cells and macros
counted over the core, the core is about 26,600 um2, which is about 365 x 73 um at 5:1. The outline
is fixed at RTL freeze from the measured area of the scan netlist, because scan flops add about
300 um2. The scan netlist of run r01 had 6,373.5 um2 of cells, which with the macros at 50% gave
a core of 373.68 x 73.44 um (27,443 um2). The scan netlist of the RTL freeze (run r04) has
6,452.0 um2, which fixes the core at 375.84 x 73.44 um (27,602 um2) and the die at
380.16 x 77.76 um (29,561 um2), as given in `RTL freeze`_.

The 14 macros stand in one row flush with the north core edge. All macro pins are on M4 on the
left edge, so the macros are placed in facing pairs, one in MY and one in R0, that share a pin
channel of about 8 um. Banks lie towards both ends of the row, in two pairs a side with two pin
channels (16 um) between the pairs. The six buffer macros lie towards the centre, close to the tag
arrays that address them. The row needs 183.9 um of macro width and about 88 um for the channels
and the space between the pairs, which leaves the centre gap about 111 um wide.

The centre gap is wide because the strip's east-west traffic converges there. In run r04 the
space left over went between the bank pairs instead (56 um a side, with a 30 um centre gap), and
global routing did not converge: the horizontal layers ran over capacity in the column beside the
east drain buffer, where the tag compares and the bank and buffer read data from the east half
cross into the centre. The space between the pairs, above the cell band, was nearly empty of
logic. With the gap moved to the centre (run r05), global routing reached zero overflow in its
first ten extra iterations, with 8% less wire.

A gap in the row at the centre takes the step bus pins, the S0 and S1 registers and the address
map, so the three address broadcasts into the tags start from the middle and each runs half the
strip. The tag arrays fill the band under the macro row around the centre, each epoch's array
nearer its own three buffer macros. The bank macros are 42 um tall, so the band under them is
about 31 um high.

The response registers sit near the west third of the south edge, between x = 51 and 132 um and
up to 63 um above the edge in the base's final database (run r07). From there the base pins are
close, and the ECO's pins in the east third are 125 to 253 um away along the edge. A band along the
south edge is kept below full density for the ECO's port buffers.

The ECO may add, remove, resize or move at most 2% of the base's instances. The base's final
database holds 53,858 standard cells with signal pins and 14 macros, 53,872 instances in all
(taps, fill and decaps aside, since fill is placed again around every change), so the limit is
1,077. The response path then has 1176 - 650 - 35 = 491 ps from the mean clock arrival to the pin,
of which about 115 ps go to the register's clock-to-output and its inverter. The rest must carry
up to 310 um of wire. Each response net gets its driver next to its register, a strong buffer about
every 80 um and its port buffer under the new pin, and runs east at its register's height before
it turns down to the pin. That changes 546 instances, about 4 a net, and the repairs after the
new global route add 78 more (624 in run e07). The long nets must be routed
on M4 and above, since on M2 and M3 the same repeaters leave no margin (design review, E1 and E2),
so the global router assigns layers by resistance for the most critical nets, and the response
nets are made the most critical while it runs. The detailed router keeps the wires that it finds,
and the changed nets alone found no room among the base's wires, so every signal net is routed
again and only the clock nets keep their wires. The base's own paths then move by a few ps, so the
repairs of the flow's global route stage run again, on the ECO's constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Position
   * - North
     - Step bus, 114 inputs
     - Centred, in the gap of the macro row
   * - South
     - ``resp0_*``, ``resp1_*`` (130 outputs)
     - West third (ECO: east third)
   * - South
     - ``stat_*`` (7 outputs)
     - West third
   * - West
     - ``clk``
     - About 15 um above the south-west corner
   * - West
     - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Near ``clk``, below the macro row

Spare cells
-----------

The block carries spare cells, so that a late logic change needs new metal masks only. They stand
in 33 equal groups on a grid over the row space, placed after global placement and before the
scan chains are stitched. Each group holds these LVT cells:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cell
     - Per group
     - Typical use
   * - INVx1
     - 3
     - Polarity, the true output of a spare flop, the select of a 2:1 mux
   * - BUFx2
     - 2
     - Repeaters on a new wire
   * - NAND2x1, NOR2x1
     - 2 each
     - A term added to an enable or a status condition
   * - AOI21x1, OAI21x1, AO21x1, OA21x2
     - 1 each
     - A set, hold or clear term in a next state
   * - AO22x1
     - 1
     - A 2:1 mux with an inverter, since the library has no mux cell
   * - XOR2x2
     - 1
     - A compare or parity bit
   * - SDFHx1
     - 2
     - A new register, in the scan chains
   * - TIELOx1
     - 1
     - Holds every spare input of the group low

The mix follows from the changes that can come late in this block: a status bit that is held or
cleared differently, a term added to an enable or a next state, a compare bit, and a wire from one
part of the strip to another. The first such change, the held ``stat_overrun`` of revision
``dmm_meco``, is described below. A change that needs a new register takes a spare flop, which has
only a QN output like every SDFH, and an inverter where the true output is needed. A change of a
whole data path, such as a 64-bit mux, is beyond the spares and needs a new revision.

The sizes are those that synthesis uses, x1 and x2, since the flow bars the xp and x1p sizes. A
group has 17 spare cells and a tie in 2.11 um2, laid out over four cell rows about 2.4 um wide
with two free sites between cells, which is the detailed placer's padding. The 33 groups hold 561
spare cells and 33 ties in 69.8 um2. That is 1.2% of the customer's estimate of 48,000 cells, 1.0%
of the standard-cell area of run r07's placement (6,972 um2) and 0.25% of the core.

Grid
~~~~

The groups stand in rows 22 um apart, the first 5 um above the south core edge, where it clears
the 3.24 um band that is kept for the ECO's port buffers. Within a row the groups are 40 um apart,
and every other row is shifted by 20 um. Distances here are measured along x and y, as a new wire
runs. A point between two rows is then at most 40/4 + 22/2 = 21 um from the centre of a group. A
cell at the south core edge is at most 20 + 5 = 25 um away, and one at the north edge at most
20 + 2.4 um. Grid points up to half a pitch outside the core are kept, so that both ends of the
strip have their groups.

A group goes to the place nearest its grid point where cell rows run under the whole group and no
macro, blockage or tap overlaps it. The floorplan has already cut the rows back by the macro
halos, and the pin channels between facing macros carry soft blockages, which keep them for the
macro pins. A grid point that finds no such place within its own grid cell (40 x 22 um) lies over
a bank, and its group is dropped, because a group moved farther would stand beside a neighbour.
Grid points over the gaps between bank pairs and over the buffer macros move into the gaps and
under the buffers.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 52

   * - Row
     - Above the core edge
     - Groups
     - Place
   * - 1
     - 5 um
     - 10
     - Cell band, the whole strip
   * - 2
     - 27 um
     - 10
     - Cell band, under the macro row
   * - 3
     - 49 um
     - 7
     - Centre gap (3), gaps between bank pairs (2), under the buffer macros (2)
   * - 4
     - 71 um
     - 6
     - Centre gap (4), gaps between bank pairs (2)

Every logic cell outside the pin channels must lie within 25 um of the centre of a group on the
placed database. The pin channels hold no group. Their cells, a few hundred ties and buffers of
the macro pins, lie up to about 40 um from a group, and a change on a macro pin is made at the
other end of its wire.

Scan, clock and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are in the scan chains. Their SE is on ``scan_en`` and their D is tied low, and
the scan stitch takes them into the chains by location with every other flop, so the 66 spare
flops lengthen each chain by about eight. A spare flop that a change takes into use is then
scan-tested with no change to the chains or their order, and an unused one shifts like any
other flop and captures 0. Their clock pins are on the core clock ahead of every
gate, so the clock tree takes them with the ungated flops under its leaf buffers, and the skew
over every register includes them. No spare clock gate is provided, so a new register with an
enable takes it as a mux in front of D, from an AO22 and an inverter.

The spare logic cells, the ties and the tie nets are dont_touch, so repair and buffering leave
them alone. The spare flops cannot be, because the scan stitch and the clock tree connect them
after they are made, and the database refuses a connection to a dont_touch instance. They keep
their size because the flow bars every SDF cell from sizing. The outputs of the spare logic cells
are left open, which sign-off's structure and equivalence checks accept without a listing.

Every spare instance is named ``spare_N_KIND_I`` (``spare_3_nor2_0``, say), and the tie net of
group N is ``spare_N_tie_low``. An ECO takes the cells of the nearest group, clears their
dont_touch and that of the tie net, moves their inputs from the tie net to the new nets and leaves
every cell in its place. The tie keeps holding the inputs that are left.

Held overrun flag in revision dmm_meco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ``dmm_meco`` holds ``stat_overrun`` until a configuration packet (interface document,
section Status outputs). It is made on the routed database of ``dmm`` by a script that uses spare
cells and metal only. The register ``stat_overrun`` stays the same register, and only its next
state changes:

``stat_overrun <= ~reset & (overrun_s3 | (stat_overrun & ~config_valid_s0))``

The base netlist has every term of it. Each register has only QN, so the netlist carries
``~overrun_s3`` (QN of ``overrun_s3``), ``~config_valid_s0`` (QN of ``config_valid_s0``, at the
north edge of the centre gap) and its true value (the one inverter on that QN, which feeds the
configuration write), and ``~stat_overrun`` (the flag's QN) and ``stat_overrun`` (the inverter on
it that drives the port buffer). Today the register's D comes from a NOR2 of ``reset`` and
``~overrun_s3``, which stays in place, keeps its ``reset`` input and its output, and takes the new
term in place of ``~overrun_s3``. Two mappings give that term from spare cells:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mapping
     - Spare cells and inputs
     - The NOR2's new input
   * - ``oa21``
     - OA21x2 of the group nearest the flag: A1 ``~stat_overrun``, A2 ``config_valid_s0``
       through BUFx2 repeaters from its inverter, B ``~overrun_s3``
     - ``(~stat_overrun | config_valid_s0) & ~overrun_s3``
   * - ``aoi21``
     - INVx1 on ``~overrun_s3`` and AOI21x1 of the group nearest the flag, BUFx2 repeaters from
       the QN of ``config_valid_s0``: A1 ``stat_overrun``, A2 the buffered
       ``~config_valid_s0``, B ``overrun_s3``
     - ``~(stat_overrun & ~config_valid_s0 | overrun_s3)``

Both make ``D = ~reset & (overrun_s3 | (stat_overrun & ~config_valid_s0))``. Each mapping taps three
nets of the base, which gain a load (``~overrun_s3`` also loses the NOR2), and the tapped nets are
routed again whole, so a tapped net whose base wires climb above M4 would take its upper vias and
wires with it. The script takes the first mapping whose three tapped nets all lie on M1 to M4 in
the base, and ``oa21`` if neither does; the log then names the upper layers that change. The
``aoi21`` mapping was the first plan, the one reviewed in rows N1 to N12 of the design review. On
the r08 trial database the QN net of ``config_valid_s0`` runs 30 um to its inverter on M5 and M6,
so ``aoi21`` would have changed V4 to M6 there (run m01), while the three nets that ``oa21`` taps
lie on M1 to M3.

The wire from ``config_valid_s0`` to the flag's group is about 140 to 150 um on M2 to M4. Without
a buffer it would take the slew at the gate's input to about 390 ps at SS, over the 320 ps limit
(placement estimate, design review N2). One BUFx2 beside the tap was not enough either: on the
trial its 147 um of wire gave 393 ps at the OA21's A2 at SS in sign-off (run m01). The repeaters
are therefore BUFx2 spares at least one for every 80 um of distance along x and y, the first in
the group nearest the tap and each next in the group nearest its even share of the way to the
gate. The new nets join the spares and the NOR2, and the tie nets of the groups whose spares are
taken lose their pins. The change adds no cell, moves none and changes no master, so the base layers, the
clock tree, the pins and the outline stay as they are, and only the touched nets are routed
again, on M1 to M4.

The change is made by ``make meco`` in three sessions. The first (``eco/meco.tcl``) reads the base's
final database, finds the registers by name, the NOR2 as the driver of the flag's D and each
inverter as the one inverter on its register's QN, chooses the mapping, takes the nearest free
spares, makes the connections and removes the wires of the touched nets. The detailed router,
given a routed database, takes every net's guides into its first pass (track assignment of the
whole block, and a pass as slow as the base's own on the trial database), so it is not run on the
whole database. The second session (``flow/route_held.tcl``) reads the changed database's DEF and
turns every other routed net into a special net whose wires are fixed shapes, so that the global
and detailed routers route the touched nets alone, on M2 to M4, around metal that stays as it is.
The third (``flow/route_splice.tcl``) copies the touched nets' new wires into the changed
database and checks the rules there, in 60 um tiles along the new wires, with the rule check that
sign-off's routing check uses. The router keeps its spacing from the held shapes but not the
corner spacing of M2 and M3 from their convex corners, so each marker on a new wire becomes a
keep-out for the next attempt. If the router cannot reach a spare's pin, because a held wire runs
over it, the spare is set aside and the change is made again with the next nearest one. The
change stands when an attempt leaves neither kind of marker, at most the fourth. No setup swap follows, since a swap
changes a threshold implant and so a base layer.

On the r08 trial database (run m01), the ``aoi21`` mapping's first attempt left one short at the
BUFx2 ``spare_30_buf_0``, whose output pin lay under a gated clock net's M2 wire, and its second
took ``spare_30_buf_1`` and routed the eight touched nets with no marker on M1 to M4; sign-off's
frozen check then found the QN net's VIA45 and VIA56 gone. The ``oa21`` mapping with one buffer
routed seven nets on M1 to M4 and passed the frozen check, but sign-off found 393 ps of slew at
the OA21's input and 7 corner spacing markers. With two repeaters (``spare_24_buf_0`` and
``spare_23_buf_0``) and the rule check, its three attempts left 8, 1 and 0 markers, and the nine
touched nets lie on M1 to M4 and the vias VIA12, VIA23 and VIA34 only. On the signed-off base of
run r09 (run m02) the same spares were taken, the change converged in two attempts with keep-outs,
and its sign-off passed every check but the record of a first run of the level.

Hold after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the next revision of the base on, ``dmm`` has the hold stage that ``dmm_eco`` has had since
release 1.1. The clock balance's swaps are applied to the routed database first
(``flow/clock_apply.tcl``). Hold is then timed on its extraction in both modes at both corners, a
session each, as sign-off times it, and every endpoint below the stage's 2 ps margin gets a chain
of at most four BUFx2 delay cells next to its pin, with only the new cells legalized. The touched
nets are routed with every other net held, as for ``dmm_meco``, and checked after the copy; the
held nets at a marker are routed again with them in the next session, for at most four sessions.
If markers are still left, every signal net is routed again from its guides, the route of
release 1.1.

The margin is the stage's own. The plans agreed with sign-off within 0.2 ps where both were read
(runs e08 and r09), and the flow's 10 ps is for the estimates before routing. At 10 ps the base
of run r09 needed 46 delay cells, and the held route of their 99 nets broke the corner spacing of
M2 and M3 against held convex corners at 16 or 17 places in every session, whether the nets there
were kept out or routed again; the whole route again would take about 45 minutes. At 2 ps it needed
one cell, and the held route converged in two sessions. The repaired database is
timed again in the same four sessions, and the stage fails if an endpoint misses hold. The setup
ECO's swaps are found on the repaired database and applied before the final report.

Macro clock gating in revision dmm_lp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ``dmm_lp`` saves the clock power of idle macros. The macro's clock pin is charged on every
edge whether or not the port is enabled, about 2.3 mW a pin at 850 MHz in the macros' typical
view, while a bank is enabled on 22 to 51% of the clocks of the workload and each buffer port on
23 to 46%. Each of the 20 macro clock pins therefore gets its own clock gate, enabled by the port's
own enable:

.. list-table::
   :header-rows: 1
   :widths: 26 18 22 34

   * - Macro
     - Clock pin
     - Enable pin
     - Gate
   * - Bank (``dmm_sram_bank``)
     - ``clk``
     - ``ce_in``
     - ``u_clock_gate.u_icg``
   * - Buffer (``dmm_sram_buffer``), read port
     - ``rclk``
     - ``ren_in``
     - ``u_read_gate.u_icg``
   * - Buffer, write port
     - ``wclk``
     - ``wen_in``
     - ``u_write_gate.u_icg``

The RTL change is in the two wrappers only, each gate a ``dmm_clock_gate`` on the wrapper's own
enable, so the engine's function is the same on every clock. The gate's latch takes the enable
while the clock is low and the macro took it at the rising edge, so both see the same value. A
macro behind a closed gate gets no edge, and its read data then holds the last word where the
macro's model gives an unknown. No logic reads the read data on such a clock, which the wrapper
proofs and the bench show.

The change is made on the routed database of ``dmm`` (run r09) by a script. Each gate goes
between the macro's leaf buffer and the clock pin, next to the pin, in the pin channel, and only
the gates and their tie cells are legalized. The leaf buffer then drives one or two gate inputs
in place of the 25 fF pins, which makes it 17.6 ps faster at SS for a bank and 23.4 ps for a
buffer macro. An ICGx8DC is used: its 34 ps at SS and 16 ps at FF are largely offset by that, so
the bank clocks arrive 16.4 ps later at SS and 6.3 ps later at FF than in ``dmm``, and the buffer
macro clocks 10.9 to 11.8 ps and 1.6 to 3.3 ps later (plan of run l01). The macros stay inside the
flops' range of arrivals at FF and end 7.7 ps after the latest flop at SS, so the skew over every
register stays under 40 ps. An ICGx4 would arrive 34 ps later at SS and 15 ps at FF and leave 71
macro inputs under 10 ps of hold at FF, against 15 with the ICGx8DC. Routed (run l02), the gated nets add their wire, and
the macro clocks arrive 15 to 21 ps later at SS and 8 to 13 ps at FF, up to 28 and 22 ps at the
copy-2 macros of epoch 1, whose gates the legalizer placed 10 to 14 um from their pins. The skew
over every register is 39.8 ps at SS and 35.7 ps at FF.

Each enable net now ends at two pins, the gate's enable and the macro's own enable pin, which the
macro still times. At the gate, which is clocked earlier than the macro by the gate's delay and
has a longer setup than the macro, an enable loses about 40 ps of setup. The least is 39.0 ps at
SS, at the write enables of the epoch 0 buffers. The later macro clock takes 8 ps of hold at FF
from each bank input, its enable pin included, and the hold stage repairs those under its 2 ps
margin on the data side, with delay cells next to the macro pin, after the branch to the gate,
as in ``dmm``. The plan found one such input (``ce_in`` of bank 2, -0.5 ps) and one at 1.7 ps
(a buffer macro of epoch 1). The paths out of the macros lose 12 to 17 ps and keep at least
333.9 ps of setup at SS.

The gates' test enables (SE) are tied low, one TIELO cell a macro, unlike the engine's other
gates, whose SE is on ``scan_en``. The macros are in no scan chain, and in shift a macro takes a
clock only on a cycle whose enable is high. A test that needs the macros clocked through shift
would need ``scan_en`` at these 20 pins, which is a longer change.

Clocking
--------

The engine has one clock domain. The SDC defines ``core_clk`` (1176 ps, 850 MHz) in mode ``func``
and ``scan_clk`` (10 ns, 100 MHz) in mode ``shift``, both on the port ``clk``. Mode ``func`` sets
``scan_en`` to 0 by case analysis and mode ``shift`` sets it to 1. Setup uncertainty is 35 ps and
hold uncertainty 8 ps, with 5% OCV derates, setup checked at SS 0.63 V 100 C and hold at SS and FF.
The macros have only a typical timing view, so they get a 10% derate.

The ``clk`` pin is on the west edge at about 15 um, in the cell band under the macro row. At mid
height it would face a bank, and the banks (from 31 to 73 um) leave no buffer sites over 166 um of
the west and east ends (design review, R7). Skew must be at most 80 ps over every register clock
pin, flops and macros, at SS and FF, and the slew at most 60 ps at every register clock pin at TT.

The tree is built by the flow's own clock tree step, not by the stock tree builder, and is
balanced along the strip's length only:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Cells and placement
   * - Trunk
     - A BUFx16f root beside the pin and two repeaters in the cell band, to the middle of the strip
       (x = 190 um).
   * - Spine
     - Three levels of equal branches (94, 47 and 23.5 um) along the cell band, ending in eight
       region taps, one for every 47 um of the strip.
   * - Region tree
     - Under each tap, upper taps, mid-taps and sub-taps, each a buffer at the centroid of a group
       of at most 3, 4 and 10 loads, so that no net is longer than about 40 um.
   * - Leaves
     - A clock gate beside its flops, or a buffer for at most 12 ungated flops within 15 um. A
       gate whose flops are farther apart is cloned, one clone a group, on the same enable and
       test enable.
   * - Macros
     - One buffer a macro at the top of its pin channel, beside its clock pins, on the region
       tap.

Every flop thus sits behind the same number of stages, but the stages differ in load and wire.
After the tree is placed, sizing balances it at SS: each tap against the median arrival of all
flops, and each lower buffer or gate against its parent's mean, one size step at a time, until all
are within 4 ps. A sub-tree that is still early at the smallest size gets a BUFx2 in front of it.

The estimate that balances the tree is not the routed tree. On r07's routed database the tree ran
24 to 48 ps later than the estimate at SS, most in the middle of the strip, which took the skew
from 47.5 ps at the tree step to 76.6 ps. About 32 to 40 ps of it came from the trunk and spine,
which were routed at minimum spacing on M6 among the signal wires, so coupling gave the middle
spine net 48.2 fF against 32.2 fF estimated. Two steps of the flow address this from the next
revision of the base on (run r08):

- The trunk and spine nets are routed on a double-spacing rule on M2 to M7
  (``create_ndr -spacing {M2:M7 *2}``, assigned before global routing). A bare number in
  ``create_ndr`` is read as microns, which is why the rule of r06 took no value.
- After detailed routing, the clock tree's cells are balanced against the extracted clock nets.
  The latest registers' path is walked from the root, and a tree cell is swapped from LVT to its
  SLVT twin where that makes the latest registers earlier without making any register earlier
  than the earliest, or setup at SS or hold at FF worse. An SLVT twin has the same footprint and
  pins, so the routing stays as it is. The step stops at 30 ps of skew at SS or after 100 swaps.

The macro clocks arrive with the flops, not early. A lead built from gate delay is about twice as
large at SS as at FF, so the 30 ps at FF that would cover the macros' 50 ps input hold costs about
120 ps of skew at SS and up to 74 ps of setup on the address paths into the buffer macros (design
review, C2). Hold at the macro inputs is repaired on the data side instead, where the write data
has over 950 ps of setup slack.

Timing budgets
--------------

The usable period at SS is 1176 ps less 35 ps of setup uncertainty and about 5% OCV (59 ps), so
about 1080 ps. A path into a macro also loses the macro's 50 ps setup, which leaves about 1030 ps. A path out of a bank starts with the
macro's 218 ps clock-to-output, 240 ps with the 10% derate.

The estimates below are at SS with LVT cells. Port paths include the delay outside the block,
with a flop clock-to-output of about 90 ps (SDFH at SS) and buffered M5 wire at about 0.5 ps per
um.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Path
     - Estimate (ps)
     - Available (ps)
   * - S2 read hit: broadcast to 2 x ENTRIES entries, compare, epoch select, encode, buffer
       address setup
     - 550
     - 1030
   * - S2 coalescing loop: compare, any-match, entry's valid and pending bits (flop setup; the
       entry's clock gate enable waits for no compare)
     - 600
     - 1080
   * - S2 drain pick: map mux, 3-bit add, mask of eight registered candidates, choice, copy-2
       address setup
     - 820
     - 1030
   * - S3 bank read: clock-to-output with derate, 8:1 mux across about 250 um
     - 550
     - 1080
   * - Step input, base: 530 outside, one buffer and setup inside
     - 600
     - 1080
   * - Step input, ECO: 590 outside
     - 660
     - 1080
   * - Response output, base: clock-to-output, short wire, 470 outside
     - 580
     - 1080
   * - Response output, ECO: clock-to-output, up to 245 um of wire, 650 outside
     - 860
     - 1080

The drain pick is the tightest path. Without the registered candidates a 128-way pick was
estimated at 1300 to 1500 ps (design review, R2). The coalescing loop cannot be pipelined, because
each write must see the allocation of the one before it.

Placed timing at SS must be within 5% of the period before routing starts, so the worst setup
slack after global placement must be no worse than -59 ps. A larger miss goes back to the
floorplan or the RTL, because repair after routing is not expected to recover it.

950 MHz budgets
---------------

The level ``dmm_950`` is the frozen RTL built by the same flow at 1052 ps, with the outline, pins
and pin order of ``dmm``. The usable period at SS is 1052 ps less 35 ps of uncertainty and about
5% OCV (53 ps), so about 964 ps, and about 914 ps into a macro. The port budgets keep their share
of the period (step bus 473 ps, responses 421 ps, status 473 ps outside).

Run f00 timed r09's routed database at 1052 ps with the grade's SDC and the sign-off's extracted
parasitics. Setup at SS fails by 112.5 ps at worst, with 706 failing endpoints and -34,067 ps in
all, while hold at FF keeps +4.5 ps. The families below are those of ``scripts/path_families.py``.
A saving from SLVT is the first-order figure of f00 for the family's worst path, with every LVT
cell on it swapped. The SLVT twins of the cells on these paths have 0.77 to 0.83 times their
delay.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - Family
     - f00 worst (ps), failing
     - Worst path in f00
     - Need and lever
   * - Candidate refill, into ``candidate_valid``, ``candidate_index`` and ``candidate_row``
     - -112.5, 114
     - 995 cell and 105 wire, 16 levels, 241 um along x
     - 113 ps. SLVT saves about 160. It is a loop through the candidates and ``pick_live``, so
       skew cannot help, and repair must size its exclusion compare and 2:1 tree.
   * - Coalescing loop, S1 to ``entry_valid`` and ``entry_pending``
     - -93.1, 472
     - 861 cell (380 in 11 buffers) and 192 wire, 23 levels, 500 um along x
     - 93 ps. SLVT saves about 128, and S1 early by up to 50 ps adds that much. The entries'
       outputs keep +72 ps.
   * - Read hit and buffer address, S1 to the read address of copies 0 and 1
     - -87.2, 31
     - 827 cell (440 in 9 buffers) and 191 wire, 16 levels, 418 um along x
     - 87 ps. SLVT saves about 136, and S1 early adds up to 50 ps.
   * - Entry counters, ``fill_count``, ``drain_count`` and ``drain_busy``
     - -75.1, 17
     - 883 cell and 157 wire, 23 levels, 409 um along x
     - 75 ps. SLVT saves about 130, and S1 early adds up to 50 ps.
   * - Buffer write address, S1 to the write address of copies 0 to 2
     - -73.7, 44
     - 831 cell (396 in 11 buffers) and 174 wire, 21 levels, 441 um along x
     - 74 ps. SLVT saves about 123, and S1 early adds up to 50 ps.
   * - Drain pick, S0 read bank to the read address of copy 2
     - -69.1, 16
     - 805 cell and 189 wire, 18 levels, 328 um along x, ending 73 um west of the picker
     - 69 ps. SLVT saves about 135, and S0 early adds up to 50 ps. The candidates' own paths to
       copy 2 keep +279 ps.
   * - Address map, S0 to S1
     - -33.5, 6
     - 788 cell and 193 wire, 19 levels, 558 um along x
     - 34 ps. SLVT saves about 95.
   * - Bank address and bank read mux
     - -8.8 and -3.9, 6
     - mostly buffers (433 and 486 ps), 12 and 13 levels
     - 9 ps. SLVT on a few cells.
   * - Status pipeline
     - +23.0, 0
     - 766 cell and 166 wire
     - None.
   * - Step inputs, response outputs, status outputs
     - +175.8, +336.2, +339.4, 0
     - short paths at the pins
     - None. The step inputs give the slack that S0 early takes.

Every failing path is inside the core. The strip-long wires are the common cost: buffers and
wire take 54 to 62% of the worst paths of the coalescing loop, the read hit and the buffer
write address. The broadcasts of the S1 addresses run at 1.3 to 1.9 ps per um (262 ps from
x = 231 to 36 um for ``write_phys_s1[8]``), against the 0.5 ps per um of buffered M5 in
`Timing budgets`_, because the loads of 256 entries hang on them along the way. The clock costs
13 to 47 ps on the worst path of every family, but only part of that is OCV. The derates act on
the launch and capture branches below their common part, whose pessimism the timer removes, and
``scripts/path_families.py`` splits each family's worst path into the tree's nominal skew (the
launch over the late derate of 1.05, the capture over the early one of 0.95) and what OCV takes:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Family, worst path at SS
     - f00 nominal skew (ps)
     - f00 OCV (ps)
     - f03 nominal skew (ps)
     - f03 OCV (ps)
   * - Candidate refill
     - -7.5
     - 5.2
     - -35.5
     - 21.2
   * - Coalescing loop
     - -21.1
     - 12.6
     - -33.1
     - 20.6
   * - Read hit and buffer address
     - -24.0
     - 12.2
     - -19.9
     - 12.2
   * - Entry counters
     - -13.8
     - 20.8
     - -11.3
     - 21.6
   * - Buffer write address
     - -26.5
     - 8.3
     - -32.8
     - 7.6
   * - Drain pick
     - -22.1
     - 20.1
     - -19.0
     - 20.8
   * - Address map
     - -16.2
     - 19.6
     - -19.1
     - 20.4
   * - Bank address
     - -22.5
     - 12.5
     - -19.8
     - 13.4

A negative nominal skew is a launch register clocked after its capture: the S0 and S1 registers
that launch these paths sit 11 to 36 ps late on the tree, in f00 on ``dmm``'s database and in the
grade's routed database of run f03 alike. OCV takes 5 to 22 ps, since the branches part after 130
to 330 ps of a tree of about 410 ps, and a shallower tree could gain only that part. Clocking the
launch registers at their captures' arrival would recover the nominal part, so the lead of lever
3 counts from nominal arrivals. The grade closed without either (run f01 and the builds after it).

The levers are taken in this order, and each build is timed by family before the next:

1. Synthesis, placement and repair at 1052 ps, with the SDC of the grade (run f01).
2. SLVT on the logic cells of the failing paths. f00's 706 paths hold 3,195 cells that are not
   SLVT, about 6% of the 54,544 cells together with the 0.5% in place, against the limit of 25%.
   The first-order saving closes every family on r09's placement with 35 to 110 ps left, the
   coalescing loop with the least (+35) and the refill next (+47). Flops stay LVT, because the
   46 endpoints below 10 ps of hold at FF are their scan and data paths of one or two cells.
3. Useful skew: the S0 and S1 registers clocked up to 50 ps early, which keeps the skew over
   every register within 80 ps (29.9 ps in r09) and takes the slack from the step inputs. It
   helps every family but the refill.
4. Placement of each epoch's tag array in one block near the centre, and repeaters on M5 to M7
   for the address broadcasts, aiming at 0.7 ps per um. In f00 the coalescing path goes from S1
   at x = 237 um to a compare at x = 51 um and back to the entry at x = 324 um.
5. The copy-2 macros beside the drain picker, which saves the last 73 um of the drain pick.

Placement density and the clock tree's depth come after these, if a family still misses.

Run f01 took the first two levers and closed the grade with them. Synthesis at 1052 ps gives the
netlist of 1176 ps byte for byte, since the flow's mapping does not depend on the period, so the
gains all come after it. Once the clock tree is built and balanced, the VT plan
(``flow/vt_plan.tcl``) puts the logic of every path below +25 ps at SS on SLVT, flops and clock
cells left out, within a budget of 20% of the cells. In f01 it swapped 2,779 cells (5.0%) and took
the worst slack from -305 to -158 ps before repair, and repair after the tree and after global
route closed the rest. The clock balance after routing brought the tree's spread from 95 to 55 ps,
against 30 ps in ``dmm``, and left one path of the coalescing loop at -0.8 ps whose logic was all
SLVT. The setup ECO of the grade therefore may also swap the clock leaf of a failing path's launch
register to SLVT, which clocks that leaf's registers a few ps earlier, if the endpoint gains and
hold at FF keeps its floor. One such swap took f01 to +1.2 ps. The grade's final netlist has 5.5%
SLVT cells.

Design repair keeps slews 10% under the kit's 0.32 ns limit on the estimated wires, and one net
of run f02, a bank select driven 20 um to 93 loads, still ended at 0.332 ns at FF after routing.
The grade's hold stage on the routed database therefore also buffers every signal net with a pin
over 0.310 ns of extracted slew, at the mean place of those pins, and routes the buffer with the
delay cells. In run f03 that was the one net: its worst pin went from 0.332 to 0.177 ns, the
buffer's own 40 loads read 0.030 ns, and the block's worst pin at FF is 0.304 ns on another net.

The targets that sign-off does not measure are held by the project's own checks on the grade's
final database and netlist, as for ``dmm``: skew over every register at SS and FF in both modes,
the SLVT share, utilization, scan shift through every chain, four-state reset, the floorplan rules
and the spare cells.

Wire estimate
-------------

Placement and repair see the wires through an estimate, which must match what sign-off extracts
from the routes. On the routed database of r05 the extracted resistance of nets of 10 um and more
was 0.97 to 1.01 times the platform's layer values, and the extracted capacitance 1.15 to 1.2 times
the estimate from the global routes, with 63% of it coupling. The flow therefore keeps the
platform's resistance and scales its capacitance by 1.25 on every layer, and by 1.40 for the
placement estimate, whose Steiner trees are shorter than the routes. On r05's routed database this
reads +9.5 ps at global route against +8.9 ps extracted. The clock nets, which are less coupled,
extracted at 1.00 times the platform's capacitance, so the clock estimate before global route uses
the plain M5 values.

Power grid and IR drop
----------------------

The grid uses M1 and M2 followpins on the cell rows, M5 and M6 straps every 5.4 um, M7 straps
every 10.8 um that join M6 to the mesh, and an M8 and M9 mesh with a VDD and a VSS strap in every
5.4 um (1.6 um wide, 1.1 um apart, within the deck's 2 um maximum width). M7 straps are kept
sparser because M7 also carries signals; no signal runs on M8 or M9. The macro supply pins are
horizontal M4 stripes, and the M5 straps that cross the macros connect them. Signals use M1 to M7
only. With M9 straps every 21.6 um and M8 every 10.8 um, the drop was 7.46% at a buffer macro and
2.9% on average over the strip (run r03), so the mesh was made dense over the whole strip rather
than over the banks alone, and each 16 um bump pad now covers about three straps of its rail.

Static IR drop is analysed at typical with VDD and VSS fed at the chip's bump positions, a bump of
each rail about every 50 um. The block's supply pins are pad-wide on M9 at those positions, not
whole straps, so the analysis sees the crowding that the chip will have. The macro power is taken
as 3.0 mW per bank and 1.5 mW per buffer macro (24 mW and 9 mW in all). Both are estimates. The
drop must stay under 3% per rail.

Near the banks the power density is about twice the strip's average. Four banks side by side
draw 12 mW in 83 x 42 um, about 3.4 W/mm2, and were estimated at about 5.8% with point feeds and
3.0% with pad-wide feeds (design review, R6). With the centre gap widened for routing (see
`Floorplan`_), the four banks of each side stand in 99 x 42 um, about 2.9 W/mm2, two pairs 16 um
apart. With the dense mesh and this row, the sign-off IR check with the bump feeds measured
2.13% on VDD and 1.86% on VSS (run r05).

Scan
----

The engine has full scan. RTL and synthesis use plain flops, and an odb script swaps every flop
for an SDFH scan flop after floorplan. After global placement the flops are stitched into 8
chains by location, balanced in length (about 550 flops each for the estimated 4,400 flops). SDFH
has only a QN output, so every stage inverts, and a chain inverts as many times as it has flops.
The length and parity of each chain are given in the run records.

Every ``dmm_clock_gate`` of the frozen RTL has its test enable (SE) on ``scan_en``, so the gates
pass the clock in shift. The macro clock gates of revision ``dmm_lp`` are the exception: their SE
is tied low (see `Macro clock gating in revision dmm_lp`_). No chain ends on the first stage of ``dmm_reset_sync``, because that flop samples
``rst_n`` asynchronously and its output can be metastable, which must not reach ``scan_out``.
The memories are not in the chains.

.. include:: model_checking.rst
