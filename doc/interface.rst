Carnallite-DMM interface
========================

The engine sits between the processor cluster and the operand network. Every clock the cluster
can present two reads and one write on the step bus, and the engine returns each read exactly five
clocks later on a response bus. There is no handshake in either direction. The cluster's compiler
schedules the traffic and keeps the rules in `Schedule rules`_, and the engine reports every case
that breaks them on the status outputs.

In this document a request is *presented in cycle t* when it is on the step bus during the clock
period that ends at rising edge t+1, where the engine captures it. Cycle t is the period between
edges t and t+1. Every output is driven from a flip-flop, so an output value "in cycle t" was
loaded at edge t.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (``core_clk``) in operation and 100 MHz (``scan_clk``) in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin. See `Reset`_.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in operation.
   * - ``scan_in[7:0]``
     - in
     - 8
     - Scan chain inputs, one per chain.
   * - ``scan_out[7:0]``
     - out
     - 8
     - Scan chain outputs. Each chain inverts an odd or even number of times, as given in the
       integration notes.
   * - ``step_rd0_valid``
     - in
     - 1
     - Read port 0 request.
   * - ``step_rd0_mem[3:0]``
     - in
     - 4
     - Memory ID of the read.
   * - ``step_rd0_offset[10:0]``
     - in
     - 11
     - Word offset within the memory.
   * - ``step_rd1_valid``, ``step_rd1_mem[3:0]``, ``step_rd1_offset[10:0]``
     - in
     - 16
     - Read port 1, as read port 0.
   * - ``step_wr_valid``
     - in
     - 1
     - Write channel request.
   * - ``step_wr_config``
     - in
     - 1
     - The write channel carries a configuration packet, not a data write.
   * - ``step_wr_mem[3:0]``
     - in
     - 4
     - Memory ID of the write, or the address map entry that a configuration packet sets.
   * - ``step_wr_offset[10:0]``
     - in
     - 11
     - Word offset of the write. Ignored for a configuration packet.
   * - ``step_wr_data[63:0]``
     - in
     - 64
     - Write data, or the configuration packet's fields.
   * - ``step_boundary``
     - in
     - 1
     - Boundary strobe. Asserted in the last clock of an emulated cycle, together with that
       clock's accesses. It needs no valid.
   * - ``resp0_valid``
     - out
     - 1
     - Response of read port 0. Asserted in cycle t+5 for every read presented in cycle t.
   * - ``resp0_data[63:0]``
     - out
     - 64
     - Read data. Zero when ``resp0_valid`` is low.
   * - ``resp1_valid``, ``resp1_data[63:0]``
     - out
     - 65
     - Response of read port 1, as port 0.
   * - ``stat_rd_range[1:0]``
     - out
     - 2
     - Bit N: the read of port N had an offset outside its memory.
   * - ``stat_wr_range``
     - out
     - 1
     - A data write had an offset outside its memory and was dropped.
   * - ``stat_conflict``
     - out
     - 1
     - Both reads addressed one bank. Port 1 returned zero.
   * - ``stat_overflow``
     - out
     - 1
     - A data write to a new address found the filling epoch full and was dropped.
   * - ``stat_overrun``
     - out
     - 1
     - A boundary swapped epochs while entries of the draining epoch were still pending. They
       are lost.
   * - ``stat_drain_busy``
     - out
     - 1
     - The drain has work left. See `Drain`_.

The step bus carries 114 inputs and the outputs are 137 response and status bits. The scan ports
are in the RTL from the start. ``scan_out`` is driven low until the chains are stitched in the
layout.

Addresses
---------

The address map holds 16 entries, one per memory ID. Each entry has an 11-bit ``base`` and a 12-bit
``size`` in 64-bit words. A request for memory ``m`` at offset ``o``:

* is *in range* when ``o < size[m]``,
* has the physical word address ``phys = (base[m] + o) mod 2048``,
* uses bank ``phys[2:0]`` and row ``phys[10:3]``.

Consecutive offsets therefore interleave across the eight banks. A memory whose ``base + size``
passes 2048 wraps to address 0. A memory of size 0 has no valid offset. Sizes from 2048 to 4095
make every offset valid. The map does not check that memories overlap, so two IDs may alias the
same words.

After reset every entry has base 0 and size 0, so every access is out of range until the memory
is configured.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is a write with ``step_wr_config`` asserted. It sets map entry
``step_wr_mem`` and stages nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``step_wr_data[10:0]``
     - New ``base``
   * - ``step_wr_data[27:16]``
     - New ``size``
   * - other data bits, ``step_wr_offset``
     - Ignored

A packet presented in cycle t takes effect for requests presented in cycle t+1 and later. Reads
presented in cycle t itself, and every request before it, use the old entry. Writes that are
already staged keep the physical address that they were given when they were presented.

Normal operation
----------------

Epochs
~~~~~~

Data writes of one emulated cycle collect in the *filling epoch*. The boundary strobe closes the
emulated cycle. The filling epoch then becomes the *draining epoch*, whose entries the commit
sequencer copies into the banks while the next emulated cycle runs, and the old draining epoch is
emptied and becomes the new filling epoch.

A read returns the contents of memory as they stood at the start of the current emulated cycle.
If its physical address was written in the previous emulated cycle, it returns that write's data
from the draining epoch. Otherwise it returns the bank word. Writes of the current emulated cycle
are never visible to reads of the same emulated cycle.

The emulated cycle of a request is fixed by the presentation cycle. A request presented in the
same cycle as ``step_boundary`` belongs to the emulated cycle that the strobe closes. The first
request of the next emulated cycle is presented one cycle after the strobe.

Each epoch holds ENTRIES = 128 entries. An entry holds one physical address. A data write to an
address that already has an entry in the filling epoch overwrites that entry's data (coalescing),
so the last write of the emulated cycle wins. A write to a new address takes the next free entry.
Entries are numbered in the order in which they were taken, starting at 0 after every swap.

Read timing
~~~~~~~~~~~

A read presented in cycle t returns in cycle t+5 with ``respN_valid`` high. The response data is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - ``respN_data``
   * - Offset out of range
     - 0, and ``stat_rd_range[N]`` is 1
   * - Port 1 in the same bank as port 0 (`Bank conflicts`_)
     - 0 on port 1, and ``stat_conflict`` is 1
   * - Address held in the draining epoch
     - That entry's data
   * - Otherwise
     - The bank word

Status outputs
~~~~~~~~~~~~~~

Every status bit except ``stat_drain_busy`` is a one-clock pulse that belongs to the step bus
cycle that caused it and appears five clocks after it, in the same cycle as that cycle's responses.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Bit
     - Cause, presented in cycle t
     - Asserted in cycle
   * - ``stat_rd_range[N]``
     - Read N out of range
     - t+5, with ``respN_valid``
   * - ``stat_conflict``
     - Both reads in range and in one bank
     - t+5, with ``resp1_valid``
   * - ``stat_wr_range``
     - Data write out of range
     - t+5
   * - ``stat_overflow``
     - Data write to a new address, filling epoch full
     - t+5
   * - ``stat_overrun``
     - Strobe, while the draining epoch has pending entries
     - t+5

The revision ``dmm_meco`` holds ``stat_overrun`` instead of pulsing it. ``dmm``, ``dmm_eco`` and
``dmm_950`` are equivalent to the frozen RTL and keep the pulse, and so does ``dmm_lp``. The held flag rises in the same cycle
as the pulse and stays 1 until a configuration packet clears it, whatever map entry the packet
sets. ``step_wr_config`` without ``step_wr_valid`` is no packet and clears nothing. Reset clears
the flag as it clears every status output (see `Reset`_).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Held ``stat_overrun``
   * - Overrun of a strobe presented in cycle s
     - 1 from cycle s+5
   * - Configuration packet presented in cycle t
     - 0 from cycle t+2
   * - Packet presented in cycle t, overrun of a strobe presented in cycle t-3
     - 1, the overrun wins

Schedule rules
--------------

The compiler keeps two rules. The engine does not stall when they are broken. It reports the
break and the outcome is as given in `Errors and ordering`_.

Bank conflicts
~~~~~~~~~~~~~~

The two reads of one clock must use different banks. A conflict is counted when both reads are
valid and in range and their physical addresses have the same bank bits. Port 0 is then served
and port 1 returns zero. An out-of-range read never causes a conflict.

Drain
~~~~~

The drain writes one entry per clock into a bank that no read uses in that clock. It can only
work in a bank that the reads leave free. Let the strobe that closes an epoch of E entries be
presented in cycle s, and the next strobe in cycle s'. The *drain window* is the set of step bus
cycles from s+3 to min(s+256, s'+1), inclusive. The rule is:

   Every bank that holds at least one entry of the closed epoch is addressed by no read (valid, in
   range or not) in at least E cycles of its drain window.

Under this rule every entry is picked before the next swap (in cycle s'+2 at the latest, written
at edge s'+4), and the last bank write lands no more than 256 clocks after the swap. The proof is short: in every window cycle in which bank b
is free and still holds an entry, some entry is picked, because the picker never idles while a
free bank has work. There are only E picks to make, so bank b is empty after E of its free
cycles. The window's end at s'+1 is what makes a short emulated cycle after a partly filled epoch
safe. Cycles after the next strobe do not count.

A read that is out of range still counts as a read of its computed bank for this rule, because the
picker sees the bank bits before the range check.

Pick order
~~~~~~~~~~

The pick order is fixed, so that the set of writes lost in an overrun is exact.

* The swap happens at edge s+3. In cycle s+3 nothing is picked.
* From cycle s+4 on, in each cycle p the picker looks at every bank that still holds an unpicked
  entry of the draining epoch, and drops the banks addressed by the reads presented in cycle p-1.
  Reads with their valid low are not counted.
* Of the remaining banks it takes the lowest-numbered. Within that bank it takes the unpicked
  entry with the lowest entry number, which is the address that was written first in the
  emulated cycle.
* The picked entry is written into its bank at edge p+2, with the data that the entry held at the
  swap.

An entry picked in cycle s'+2 or earlier is written. Entries still unpicked at the swap of edge
s'+3 are lost, and ``stat_overrun`` is asserted in cycle s'+5.

``stat_drain_busy`` is 1 in cycle c when the draining epoch still has an unpicked entry after
edge c, or when a drain write lands at edge c+1. After a swap it rises in cycle s+3 (for E > 0)
and falls in the cycle after the last bank write. The *drain time* of an epoch is the number of
clocks from the swap (edge s+3) to the edge of its last bank write. With E entries it is at least
E+2, and the rule bounds it at 256.

Errors and ordering
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read and data write to one address in one clock
     - The read sees the old contents. The write is staged for the next emulated cycle.
   * - Both reads to one address in one clock
     - It is a bank conflict. Port 0 is served, port 1 returns zero with ``stat_conflict``.
   * - Both reads to one bank, different rows
     - Bank conflict, as above.
   * - Two data writes to one address in one emulated cycle
     - Coalesced in one entry. The later write wins.
   * - Read of an entry that is being drained, or already drained
     - Returns the entry's data. Tags of the draining epoch stay valid for hits until the next
       swap, whether drained or not.
   * - Data write to a new address with the filling epoch full (128 entries)
     - Dropped, ``stat_overflow``. A write to an address already held in the full epoch is
       coalesced normally.
   * - Data write out of range
     - Dropped, ``stat_wr_range``.
   * - Read out of range, or of a memory of size 0
     - No bank access, data zero, ``stat_rd_range[N]``. It still counts for the drain rule and never
       causes a conflict.
   * - ``base + size`` past 2048
     - The addresses wrap modulo 2048. It is not an error.
   * - Strobe in the same clock as a data write
     - The write belongs to the emulated cycle that the strobe closes.
   * - Strobe in the same clock as a configuration packet
     - Independent. The packet acts from the next clock, the swap happens as usual.
   * - Strobes in consecutive clocks
     - Each one swaps. The epoch closed by the first strobe gets no pick before the second swap,
       so all its entries are lost and the second strobe reports ``stat_overrun`` if the epoch
       held any entry.
   * - Configuration change with writes staged or in flight
     - Staged writes keep their physical address. Requests presented before the packet's
       cycle+1 use the old entry.
   * - Strobe while the draining epoch has unpicked entries
     - The swap happens, the unpicked entries are lost (their banks keep the old words), and
       ``stat_overrun`` is asserted five clocks after the strobe.
   * - Any request while the engine is in reset
     - Ignored.

Reset
-----

``rst_n`` is synchronized inside the engine by two flip-flops, and every register in the engine is
reset synchronously by their output, the *internal reset*. The internal reset empties both epochs,
clears every valid bit of the pipeline, sets the address map to base 0 and size 0, and makes epoch
A the filling epoch. It does not change the contents of the bank and buffer memories.

``rst_n`` must be held low for at least 4 clock periods of ``clk``, with the clock running. This
covers one sample that may go metastable, the two synchronizer stages and the clock in which the
internal reset clears the pipeline.

While the internal reset is asserted every request is ignored. Below, a *late first stage* is
the first synchronizer flop resolving a metastable sample to 1. With ``rst_n`` falling in cycle f,
every response and status output is 0 from cycle f+3 (f+4 with a late first stage). A request presented within the six clocks before ``rst_n`` falls may or may
not get its response. A response that does appear is correct. Its status bits appear with its
responses or not at all, and are correct when they appear. A drain write picked before the
internal reset asserts lands in its bank (a pick in cycle f+1 or earlier, f+2 with a late first
stage). No entry is picked after that, and the entries not yet picked are lost.

The first clock in which the engine accepts a request is, in the worst case, the third full clock
period after ``rst_n`` rises. Requests presented in the first full clock after the rise are always
ignored, those in the second are ignored or accepted depending on the synchronizer, and the
cluster sends nothing before the third. In simulation, with no metastability, the second full
clock is accepted.

The first strobe after reset closes epoch A.

Scan
----

In scan shift (``scan_en`` = 1) every flip-flop of the engine shifts through one of the eight
chains, from ``scan_in[N]`` to ``scan_out[N]``. Clock gates pass the clock while ``scan_en`` is
high, except the macro clock gates of ``dmm_lp``, whose test enables are tied low, so there a
macro is clocked in shift only on a cycle whose enable is high. The memories are not in the
chains. A scan shift can write the memories, so their contents are unknown after it. In operation
``scan_en`` must be held at 0.
