Model checking of the epoch rules
---------------------------------

The ordering rules of the two epochs were checked in Murphi before the RTL of write staging, hit
check and commit sequencer. Two models are kept in ``model/murphi``: ``epochs.m`` states the
interface's rules as messages, and ``pipeline.m`` follows the S0 to S4 pipeline of this
specification clock by clock. Both run at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Parameter
     - Engine
     - Models
   * - Entries per epoch
     - 128
     - 2
   * - Banks
     - 8
     - 2 (bank = address mod 2)
   * - Physical addresses
     - 2048
     - 3 (two share bank 0, so one bank can hold two entries, and a third address overflows
       the epoch)
   * - Data values
     - 2\ :sup:`64`
     - 2 in ``epochs.m``. In ``pipeline.m`` every write stores 1 and the banks start at 0.
   * - Drain window, last cycle
     - s+256
     - s+5 (``WINDOW``), so the window has three cycles for at most two entries

Message model
~~~~~~~~~~~~~

``epochs.m`` has one rule per step-bus cycle, whose parameters are that cycle's read on port 0
(an address or none), the bank taken by port 1 (or none), the data write and the strobe, and a
reset rule. Every request acts at the edge that ends its S2 (edge t+3), and time is counted in
those edges. A drain pick of cycle p then acts at its bank write edge p+2, masked by the reads
that sample their banks at that edge, so the picker needs no look-ahead. The swap is at edge s+3,
the closed epoch gets its last pick at edge s+4 (cycle s+2), edge s+5 has none, and the new
epoch's bank writes start at edge s+6.

The messages are the read, the data write, the strobe with its swap, the drain pick, the bank
write and the reset. Each entry moves from free to pending (write) to picked (pick) and back to
free (swap). A write into an entry that is not pending, a pick of an entry that is not pending,
a picked entry without a bank write behind it, and a bank write into a bank that a read samples
at the same edge are errors. The model checks:

* data: a read returns the last write of the previous emulated cycle on a hit, and otherwise the
  bank word, which must equal the last committed write of an earlier cycle (lost writes excluded),
* order: a read hits exactly when its address was written in the previous emulated cycle, so
  writes of the current cycle stay invisible, and the later of two writes in one cycle wins,
* deadlock: when the schedule rule holds, the drain finishes within the window and no entry is
  lost at the next swap,
* loss: every entry still pending at the swap is counted as lost and reported by
  ``stat_overrun``,
* reset: staged entries are lost, and a bank write picked before the reset may land. Reads after
  it see the banks.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` has one rule per clock. Its parameters are the contents of the S0 registers
(port 0 address or none, whether port 1 takes the other bank, write address or none, strobe), so
the S1 logic of each clock works on the request presented one cycle earlier. The state contains
the S2 registers, both epochs' tag tables (valid, pending, address) with their buffer words and
entry counters, the epoch select, one registered candidate per bank, the pick register with the
copy-2 word, and the banks. The model has exactly the following timing:

* S1 sends the bank bits of the valid reads to the picker.
* S2 compares each read with both epochs, samples the bank and the buffer copies at the edge,
  and registers the epoch select with the read. The write coalesces or allocates at the filling
  epoch's counter and sets tag, valid and pending. The strobe swaps at the end of its S2.
* In cycle p the candidates are masked with the S1 read banks and the lowest free bank wins. The
  pick register loads at edge p+1 with copy 2's word, the bank is written at edge p+2, and the
  pending bit clears at edge p+2.
* The refill takes, per bank, the lowest pending entry other than the current candidate and
  other than the previous clock's pick, and loads when the bank is picked or its candidate is
  empty. A swap clears all candidates.
* The draining counter takes the filling count at the swap and drops at each pick.
  ``stat_overrun`` is the draining counter less the pick of the swap's own clock.

There are no other stalls or bypasses. Alongside, the model keeps the interface's view: a log of
the emulated cycle's writes, which becomes the closed list at the swap, the pick that the
interface's pick order makes from that list in every cycle, and a committed memory that takes
each such pick. It checks:

* every pick equals the interface's pick (same cycle, same entry), and no entry is picked twice,
* every read response equals the closed list's data on a hit, else the committed word,
* no bank is written at an edge at which a read samples it,
* the bank write carries the committed data,
* at every edge the draining counter equals the number of unpicked entries, so
  ``stat_drain_busy`` matches its definition in the interface,
* at the swap, ``stat_overrun`` is asserted exactly when unpicked entries are lost, and the
  pending bits match the unpicked entries,
* when the schedule rule holds, the drain finishes within the window.

The schedule rule is a monitor on the nondeterministic reads, not a filter. Every bank that holds
an entry must be free in at least E pick cycles from s+4 to min(s+WINDOW+1, s'+2), which are the
window cycles s+3 to min(s+WINDOW, s'+1) shifted by the picker's one clock. The drain checks
apply to the schedules that keep it, and the overrun checks apply to every schedule.

Results
~~~~~~~

Both models and all broken variants are run by ``model/murphi/run.sh`` (``make model``), which
builds each variant in ``build/murphi`` with rumur, ``cc -O2 -mcx16`` and 4 threads, and fails
when a model finds an error, a broken variant is not caught, or a run passes 300 s.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - State size
     - States
     - Rules fired
     - Time, 4 threads
   * - ``epochs.m``
     - 95 bits
     - 415,648
     - 70,660,160
     - 121 s
   * - ``pipeline.m``
     - 129 bits
     - 1,184,960
     - 66,357,760
     - 190 s

Neither model finds an error with the rules of the interface and the decisions below.

Decisions
~~~~~~~~~

The specification leaves the following open, and the models fix them. Each one is shown by a
broken variant (``FAULT`` constant) and its counterexample in the next section.

* The pending clear one clock after a pick acts only while the picked entry's epoch is still
  draining. A pick in cycle s'+2 is cleared at edge s'+4, after the swap, where the same entry
  number may just have been allocated in the new filling epoch (P4).
* The refill excludes the previous clock's pick only when that pick belongs to the current
  draining epoch. After a swap the previous pick belongs to the old epoch (P5).
* The epoch select that S3 applies to the hit flags and buffer words is the one registered with
  the read in S2, not the current one. A read presented with the strobe reaches S3 after the swap
  (P3).
* A buffer copy read and written at one edge returns the old word. Only the filling epoch's copy
  can see this, and its word is never selected.

The following rules of the interface were confirmed: the window ends at min(s+256, s'+1) (E2),
the picker must be work-conserving with the lowest free bank first (E1), nothing is picked in
cycle s+3 (P1), and the overrun rule of the counters reports exactly the lost entries.

Counterexamples
~~~~~~~~~~~~~~~

Cycles are step-bus cycles in which the requests are presented. A, B and C are physical
addresses with A and C in bank 0 and B in bank 1.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Trace
     - Rule
   * - E1
     - Cycle 0 writes A, cycle 1 writes B with the strobe. Bank 0 is read in cycles 2 to 4,
       no bank in cycle 5, bank 1 in cycle 6, so each bank is free twice in the window (cycles
       4 to 6). A picker that takes the lowest entry and waits for its bank picks A in cycle 6
       and never B.
     - Confirmed: the picker is work-conserving, lowest free bank first. The interface order
       picks B in cycle 5 and A in cycle 6.
   * - E2
     - Cycle 0 writes A with the strobe, cycle 1 has the strobe again. The first epoch has no
       pick cycle and A is lost. A rule that counts free cycles after the next strobe calls this
       schedule legal.
     - Confirmed: the window ends at s'+1, and consecutive strobes lose the first epoch with
       ``stat_overrun``.
   * - P1
     - Cycle 0 writes B, cycle 1 writes A with the strobe, cycle 2 writes A with the strobe,
       bank 0 read every cycle. Candidates loaded from the first closed epoch survive the swap
       at edge 5 and make a pick in cycle 5 from the wrong epoch.
     - Confirmed: a swap clears the candidates, nothing is picked in cycle s+3.
   * - P2
     - Cycle 0 writes A, cycle 1 writes C with the strobe, bank 0 read in cycles 0 to 3, bank 1
       from cycle 4. A is picked in cycle 5 and C in cycle 6. A refill that does not exclude the
       previous pick reloads A, whose pending bit is still set, and picks it again in cycle 7.
     - Confirmed: the refill excludes the previous clock's pick.
   * - P3
     - Cycle 0 writes A with the strobe, cycle 1 reads A with the strobe. With the live select
       in S3, the read of cycle 1 takes the new draining epoch's word and misses the write of
       cycle 0.
     - Decided: the select travels with the read from S2.
   * - P4
     - Cycle 0 writes C, cycle 1 writes A with the strobe, cycles 2 and 3 write A with the
       strobe in cycle 3, cycle 4 writes A with the strobe and reads bank 1, cycle 5 has the
       strobe. C is picked in cycle 5 (s'+2), the swap is at edge 6, and the write of cycle 4
       takes entry 0 of the new filling epoch at edge 7, where C's pending clear removes its
       pending bit. That entry is never drained.
     - Decided: the pending clear is held to its epoch.
   * - P5
     - Cycle 0 writes A with the strobe, cycle 1 writes A, cycle 2 writes A with the strobe,
       bank 1 read in cycles 3 and 5. The old epoch's entry 0 is picked in cycle 4 (s'+2). The
       refill of cycle 5 excludes entry 0 of the new epoch, so its pick comes one clock late.
     - Decided: the exclusion is held to its epoch.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The address map: configuration packets, the range check and ``base + offset``. Requests carry
  physical addresses. An out-of-range read acts on the picker like any valid read.
* Bank conflicts. ``epochs.m`` lets both reads take one bank, ``pipeline.m`` gives port 1 the
  bank that port 0 leaves, and neither checks the zero response of port 1. Port 1 is only a bank
  occupant, and its data path, which is the same as port 0's, is not checked.
* Status pulse timing. ``stat_overrun`` and ``stat_drain_busy`` are checked at the edge at which
  they are decided, not five clocks later at the pins.
* The S4 register, which only delays the response. Responses are checked where S3 ends.
* Reset in ``pipeline.m`` and the reset synchronizer.
* In ``pipeline.m``, two different values written to one address, which ``epochs.m`` covers.
  With two data values the pipeline model passed 10 million states without finishing in 300 s.
* Sizes beyond two entries, two banks and three addresses, and windows longer than five cycles.

Each counterexample and decision above runs as a segment of the bench case ``boundary``, as
listed in the verification document, section Model-checking traces.
