rcs2_combiner specification
===========================

The rcs2_combiner is the return-link burst buffer and early-decode combiner of
a DVB-RCS2 hub demodulator. It takes soft bits from ``NUM_CARRIERS`` carrier
demodulators, scales each LLR to 4 bits, stores each burst in one of 16 burst
buffers spread over eight SRAM banks, and streams completed bursts, oldest
first, to two turbo decoder engines as depunctured duo-binary couples. A
time-slot plan held in a ninth SRAM tells the block, for every carrier and
slot, how long the burst is, at which code rate it was coded and which buffer
takes it. The plan is written over APB.

The block is one flat level, ``rcs2_combiner``, on sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core clock ``clk`` runs at
76.8 MHz (13.02 ns) and the APB clock ``apb_pclk`` at 25 MHz, asynchronous to
it. The ports and the register map are given in the interface description
(*rcs2_combiner interface*). This document gives the behaviour, the
pipeline and the derived sizes.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - ``NUM_CARRIERS`` (N)
     - 8, accepted 6 to 8
     - 16 buffers carry two alternating buffers for each of at most eight
       carriers (design review, finding 3)
   * - Soft-buffer banks
     - 8 macros of 512 words of 32 bits
     - 8 x 512 x 8 LLRs = 32,768 LLRs
   * - Burst buffers
     - 16 of 2,048 LLRs (256 words, 512 symbols)
     - 32 rows of each bank per buffer
   * - Plan entries
     - 512, entry ``carrier * 64 + slot``
     - 64 slots for each of 8 carriers
   * - Stored LLR
     - 4 bits, two's complement, -7 to +7
     -
   * - Decoder LLR
     - 5 bits, two's complement
     - stored LLR sign-extended, 0 at punctured positions
   * - Lane word FIFO
     - 8 entries
     - see *Lane FIFO depth*
   * - Prefetch FIFO
     - 8 words
     - see *Decoder port*

Carrier ingress
---------------

Each carrier has a valid-only stream. A symbol is taken at each rising edge
of ``clk`` at which ``ing_valid[c]`` is high. A carrier presents at most one
symbol in ten cycles, so between two symbols of one carrier lie at least nine
cycles with ``ing_valid[c]`` low. ``ing_sob[c]`` and ``ing_eob[c]`` mark the
first and the last symbol of a burst and are read only with ``ing_valid[c]``.
A burst of one symbol has both. ``ing_slot`` and ``ing_scale`` are read only
with ``ing_sob``.

A symbol is four 6-bit LLRs in two's complement, LLR ``j`` of the symbol in
``ing_llr[24c + 6j + 5 : 24c + 6j]``, in the order in which they were
transmitted. ``ing_scale`` is unsigned with six fraction bits, so a value
``s`` scales by ``s / 64`` (0 to 3.984). Each LLR ``x`` becomes

``y = clamp((x * s + 32) >>> 6, -7, +7)``

where ``>>>`` is an arithmetic shift, so rounding is half up. The product
fits 15 bits. The symmetric range keeps the decoder's metric unbiased.

Two symbols make a 32-bit word. LLR ``k`` of a word (k = 0 to 7) is in bits
``4k+3 : 4k``. Symbol ``2m`` of a burst fills LLRs 0 to 3 of word ``m`` and
symbol ``2m+1`` LLRs 4 to 7. A burst with an odd number of symbols ends on
half a word, which is padded with zero LLRs.

Burst framing and errors
^^^^^^^^^^^^^^^^^^^^^^^^

A lane is *idle* or *in a burst*. ``ing_sob`` starts a burst. The lane
latches slot and scale and asks the plan for entry ``carrier * 64 + slot``.
The entry names the target buffer, which the lane then claims in the burst
table (free to filling). The burst ends with the symbol that carries
``ing_eob``.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Seen at the ports
   * - Entry disabled (``enable`` 0) or ``couples`` 0
     - burst dropped, no buffer claimed
     - ``dropped_disabled`` count, status bit ``DISABLED``
   * - Target buffer not free at the claim (overrun)
     - burst dropped, no other burst touched
     - ``overrun`` count, status bit ``OVERRUN``
   * - ``ing_sob`` while in a burst
     - old burst aborted: its words still queued are discarded, and its
       buffer is freed after any word already granted is written; the new
       burst then starts normally
     - ``aborted`` count, status bit ``ABORT``; the old burst never reaches
       a decoder port
   * - Symbol while idle (no ``ing_sob``)
     - symbol dropped
     - ``stray`` count, status bit ``STRAY``
   * - More than 512 symbols
     - symbols past 512 dropped, burst completes at ``ing_eob``
     - ``truncated`` count, status bit ``TRUNC``, descriptor flag
       ``truncated``
   * - Fewer LLRs than the couples need (short)
     - LLRs past the written ones read as zero
     - ``short`` count, status bit ``SHORT``, descriptor flag ``short``
   * - More symbols than the couples need (long)
     - surplus LLRs stored and never delivered
     - ``long`` count, status bit ``LONG``, descriptor flag ``long``
   * - Slot out of range
     - cannot occur: a 6-bit slot names one of 64 slots, and
       ``carrier * 64 + slot`` is below 512 for every carrier at N up to 8
     -

A dropped burst keeps the lane *in a burst* until its ``ing_eob`` (or an
``ing_sob``), so its symbols are not counted as stray. A burst aborted
before or in the cycle in which its plan entry returns counts as aborted and
not as a disabled-entry drop. Truncated, short and long are counted only for
a burst that completes into its buffer.

The burst needs ``L(C, r)`` stored LLRs for ``C`` couples at code rate ``r``
(see *Code rates*). With ``S`` symbols stored (the symbols received, at most
512), the burst is short when ``4 S < L`` and long when ``S > ceil(L / 4)``.

An ``ing_sob`` while in a burst counts as an abort whether the old burst
held a buffer or was being dropped. A truncated burst that is aborted counts
once as aborted and not as truncated, since it never completes.

Lane FIFO depth
^^^^^^^^^^^^^^^

The lane FIFO holds eight entries. An entry is a word or a completion marker
(a truncated burst whose ``ing_eob`` came after its 512th symbol). Every
entry belongs to a burst that still holds a record, and the entries sit in
record order. A burst of ``S`` symbols adds ``ceil(S / 2)`` words, pushed
with its even-numbered symbols and its last, and a truncated burst its
marker with the ``ing_eob`` symbol, so every entry comes from a symbol of
its own and the symbols of two entries are at least ten cycles apart. *Burst
records* derives that every entry leaves the FIFO within 35 cycles of its
symbol, so a new entry finds at most three entries there and the FIFO never
holds more than four. A burst that is aborted or dropped has its queued
words discarded. A word that finds the FIFO full would be dropped, which the
bound excludes.

The write crossbar's grant reaches only registers in the lane, and the lane
removes the granted head one cycle later, so a lane offers an entry at most
every second cycle. That is ten times its load.

Time-slot plan
--------------

The plan SRAM holds 512 entries of 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``couples``
     - burst length in couples, 1 to 1023; 0 is treated as disabled
   * - 12:10
     - ``rate``
     - code-rate code, see *Code rates*
   * - 16:13
     - ``buffer``
     - target burst buffer, 0 to 15
   * - 30:17
     - reserved
     - written and read back as stored, not used
   * - 31
     - ``enable``
     - 1: the slot carries a burst

The lanes look entries up on the macro's read-only port. Requests are served
one per cycle, oldest first by the cycle in which the lane raised its
request, and requests raised in one cycle lower carrier first. APB reads and
writes the plan on the read-write port. A lookup of the entry that an APB
write is writing in the same cycle waits one cycle, so it returns the new
entry, and keeps its age while it waits. A lookup of an entry whose write
comes in a later cycle returns the old entry. The plan SRAM is not cleared
by any reset, and its content after power-up is undefined until written.

A lookup returns in two parts. The entry itself (buffer, enable, couples and
rate) reaches the lane at the third edge after the cycle in which its request
is taken, and the lane claims the buffer on it at once. The length figures of
the entry follow three edges later. Only the burst's last word needs them, so
they are off the path of the claim.

Length figures
^^^^^^^^^^^^^^

The figures that the plan entry alone determines are computed once, in
``plan_table``, by a three-stage pipeline behind the entry capture register.
It takes one entry a cycle, as the lookup does, and hands the figures to the
lane that asked, with ``figures_valid``. ``L`` is ``L(C, r)`` of *Code
rates*, which is always even.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Value
   * - 1
     - products
     - ``C * 683`` and ``C * 1639``, and the entry's ``C`` and ``r``
   * - 2
     - quotient (10 bits)
     - ``ceil(C / P)``: ``ceil(C / 3) = (683 C + 1366) >> 11``,
       ``ceil(C / 5) = (1639 C + 6556) >> 13`` and
       ``ceil(C / 6) = (683 C + 3415) >> 12``, exact for ``C`` below 1024;
       ``ceil(C / 2)`` and ``ceil(C / 4)`` by adding and shifting
   * - 3
     - ``half`` (12 bits), ``entry_words`` (10 bits)
     - ``L / 2``, and ``ceil(L / 8)``, the words that the couples need

The figures that need the burst's symbol count ``S`` stay in the lane. Its
length summary register is loaded in every cycle from the oldest burst
record and its figures:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - words to read
     - ``min(entry_words, ceil(S / 2))``
   * - ``short``
     - ``2 S < half``, that is ``4 S < L``
   * - ``long``
     - ``half <= 2 (S - 1)``, that is ``S > ceil(L / 4)``

The summary follows the symbol count one edge behind, so it holds the
final count from the edge at which the last word enters the lane FIFO.

Code rates
----------

The code is the 16-state duo-binary turbo code of ETSI EN 301 545-2
(*Digital Video Broadcasting (DVB); Second Generation DVB Interactive
Satellite System (DVB-RCS2); Part 2: Lower Layers for Satellite standard*),
clause 7.3 (turbo coding), with systematic couple A, B and parity LLRs Y1, W1
(natural order encoder) and Y2, W2 (interleaved encoder). Puncturing keeps A
and B in every couple, and keeps parity by a periodic pattern of ``P``
couples. The patterns below follow the periodic form of that clause. The
lanes store the LLRs in the order in which they were transmitted, and the
gearbox reads them in the stored order given after the table, which assumes
that a burst is transmitted couple by couple. Neither the patterns nor this
order have been checked against the clause, and both are listed as an open
item. If the transmitted order differs, the gearbox pairs the wrong LLRs in
every couple.

.. list-table::
   :header-rows: 1

   * - ``rate``
     - Code rate
     - Period P
     - Y1, Y2 kept in couples
     - W1, W2 kept in couples
     - LLRs per period
   * - 0
     - 1/3
     - 1
     - every
     - every
     - 6
   * - 1
     - 2/5
     - 2
     - every
     - 0 of 2
     - 10
   * - 2
     - 1/2
     - 1
     - every
     - none
     - 4
   * - 3
     - 2/3
     - 2
     - 0 of 2
     - none
     - 6
   * - 4
     - 3/4
     - 3
     - 0 of 3
     - none
     - 8
   * - 5
     - 4/5
     - 4
     - 0 of 4
     - none
     - 10
   * - 6
     - 5/6
     - 5
     - 0 of 5
     - none
     - 12
   * - 7
     - 6/7
     - 6
     - 0 of 6
     - none
     - 14

"0 of P" means couple ``i`` of the burst keeps that pair when
``i mod P = 0``. A couple therefore stores 2, 4 or 6 LLRs. The stored order
is couple by couple: A, B, then the kept parity LLRs in the order Y1, Y2, W1,
W2. The number of stored LLRs for ``C`` couples is

.. list-table::
   :header-rows: 1

   * - ``rate``
     - ``L(C, r)``
   * - 0
     - 6C
   * - 1
     - 4C + 2 ceil(C / 2)
   * - 2
     - 4C
   * - 3 to 7
     - 2C + 2 ceil(C / P)

On ``dec_llr`` each couple is six 5-bit LLRs: A in bits 4:0, B in 9:5, Y1 in
14:10, Y2 in 19:15, W1 in 24:20 and W2 in 29:25 of the port's 30-bit slice
(port 0 in bits 29:0, port 1 in bits 59:30). Punctured positions are 0.

Soft buffers and write crossbar
-------------------------------

Buffer ``b`` holds rows ``32b`` to ``32b + 31`` of every bank. Word ``w`` of a
burst from carrier ``c`` goes to bank ``(w + c) mod 8``, row
``32b + floor(w / 8)``. Lanes whose slots are aligned therefore write
different banks in every cycle. The descriptor keeps the start bank ``c`` for
the read side.

The write crossbar has one arbiter for each bank. Each lane offers the head
of its FIFO to the bank that the head names. Each bank takes one lane per
cycle. Lanes whose head is the last entry of a burst (its last word or a
completion marker), or whose head lost the bank in the previous
cycle, go first, and each group is served in round robin starting after
the lane served last. A last entry therefore waits for at most seven other
lanes, and any other entry for at most eight cycles, while a lone last
word is never held back by ordinary words. A completion marker takes its
bank's slot like a word but writes nothing. The granted entry is
loaded into the bank write register, placed against the bank's port-0 pins,
and the macro writes it at the next edge. The row and data registers load
in every cycle, with zero when no lane is granted, and only the write enable
makes the macro take them. All writes are whole words, so
``wmask0`` is tied high.

The total write load is at most N / 20 words per cycle, so lane FIFOs stay
short.

Burst table
-----------

Each of the 16 buffers has a state and a descriptor.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered when
   * - free
     - 0
     - reset; its last word read has been issued; the abort register
       took its abort
   * - filling
     - 1
     - the claim path took a claim of it while it was free
   * - ready
     - 2
     - the completion register took its completion
   * - reading
     - 3
     - the launch scheduler gives it to a decoder port

The descriptor holds the carrier, slot, rate, couples, the number of symbols
stored and the ``truncated``, ``short`` and ``long`` flags. Its layout on
``dec_desc`` is given in the interface description.

Event paths
^^^^^^^^^^^

A lane raises a claim of the buffer that a burst's plan entry names, a
completion when a claimed burst's last entry has been written, and an abort
when a claimed burst is aborted. Several bursts of a lane can hold buffers
at once, one being written and the others waiting in its FIFO behind it.
Each kind has its own register in the lane and its own table bus:
``claim_req`` with ``claim_buffer`` and the claim fields, ``end_req`` with
``end_buffer`` and the completion fields, and ``abort_req`` with
``abort_buffer``. The lane holds an event and its bus until the burst table
takes it. The table takes events on three paths, each at most one event a
cycle into its own register, and acts on that register at the next edge.
Every descriptor field therefore has one write source: the claim register
for the claim fields and the completion register for the completion
fields. The abort register writes no field.

.. list-table::
   :header-rows: 1

   * - Path
     - Order
     - Action at the edge after the event is taken
   * - claim
     - oldest first, lower carrier first within a cycle
     - a free buffer becomes filling, takes the claim fields and the
       carrier, and the lane gets ``claim_ok``; any other state gives
       ``claim_fail`` (an overrun) and changes nothing
   * - completion
     - oldest first, lower carrier first within a cycle
     - the buffer becomes ready and youngest in the age matrix, and takes
       the completion fields
   * - abort
     - oldest first, lower carrier first within a cycle
     - the buffer becomes free

The age of an event is the cycle in which its lane raised it. An event
waits only for older events on its own path and for events of lower
carriers raised in the same cycle, never for an event on another path. Each
lane has at most one event waiting on each path, so at most seven events
are ahead of any event, and none waits more than seven cycles. A withdrawn
claim leaves no age behind, because the lane holds ``claim_req`` low for at
least one cycle before it raises its next claim. Legal input can bring an
abort and a claim from every lane every ten cycles (a burst start inside an
open burst), 0.8 events a cycle on each path at eight lanes, within the one
a cycle that each path takes.

The order of events within a lane follows from three rules.

#. A lane raises the claims of its bursts in record order, one at a time.
   The next claim can be raised in the cycle in which the previous one is
   answered, whether or not that burst's words have been written. A claim
   is never raised while an abort of the lane's own waits (``abort_req``,
   or an abort raised in the same cycle). An abort taken into the abort
   register at edge a frees its buffer at edge a + 1, and the lane's next
   claim enters the claim register at edge a + 2 at the earliest, so a
   lane's claim never overtakes its own abort. A completion that waits does
   not hold the next claim back. If the next burst names the same buffer,
   its claim is judged after the buffer is free, so a burst sent again
   after an abort gets its buffer.
#. A burst that is aborted frees its record at once, and its words still in
   the FIFO are discarded and never written. If its claim was answered with
   ``claim_ok``, the lane raises its abort at the edge after the
   ``ing_sob`` that ends it. If its claim waits in the claim register, the
   abort is raised with a ``claim_ok`` answer (nothing is freed after
   ``claim_fail``). A burst aborted while its claim still waits in the lane
   withdraws the claim, and a burst aborted before it raised its claim
   raises none. A word of the aborted burst granted in the cycle of that
   ``ing_sob`` is still written, two edges later, before the abort can
   free the buffer.
#. A completion is raised at the edge after the grant of its burst's last
   entry. The lane has two completion slots, the bus and one slot behind
   it. A completion raised while the bus waits goes to the second slot and
   moves to the bus in the cycle after the bus event is taken, and the lane
   does not offer a last entry to the write crossbar while the second slot
   is full. Completions are taken, and bursts launched, in the order in
   which they reach the end buses, then by carrier. Within a lane this is
   the order in which the last entries were granted.

A claim is judged by the buffer's state in the cycle after it is taken. A
claim judged in the cycle in which the completion or abort register holds
that buffer, or a port's ``release_valid`` names it, sees it filling or
reading and is an overrun. Two lanes that claim one free buffer are taken in
different cycles, so the first gets it and the second sees an overrun. A
completion or abort cannot meet a claim of its own buffer that succeeds,
because a filling buffer is never free.

While an event waits, the lane goes on taking, scaling and packing symbols
into its FIFO, looks up the entries of its next bursts and may raise their
claims (unless the waiting event is its own abort). The words of a burst
are offered once the burst is the oldest in the lane and its claim is
answered, at the earliest in the cycle after ``claim_ok``. The lane's
claim, completion and abort buses each hold still while their event waits,
and a claim is never raised while the lane's own abort waits. These
properties are proved on the lane (``make proof``).

Completed bursts are ordered oldest first by an age matrix. A buffer that
becomes ready is younger than every buffer already ready. The completion
register takes one completion a cycle, so no two bursts become ready in one
cycle.

Burst records
^^^^^^^^^^^^^

A lane keeps eight burst records, taken in order of arrival. A record is
taken at ``ing_sob`` and is free again from the cycle after the grant of its
burst's last entry, or at once when the burst is aborted or dropped. A
disabled plan entry or a failed claim of a record between the oldest and the
youngest is dropped when its record becomes the oldest. An ``ing_sob`` that
finds every record busy drops its burst as an overrun.

The lane raises the lookups and the claims of its records in record order,
one request on each path at a time. The next lookup is raised in the cycle
after the last one is taken, and entries and length figures return in
order, three and six cycles after each lookup is taken. The next claim is
raised from the cycle in which the last one is answered. The words of a
burst are offered once it is the oldest record and its claim is answered,
and an offered entry stays offered until it is granted.

Each request waits at a shared arbiter for at most the following number of
cycles, because every arbiter takes one request a cycle and each lane
holds at most one request on it.

.. list-table::
   :header-rows: 1

   * - Wait
     - Cycles
     - Reason
   * - plan lookup
     - 8
     - seven older lookups, and one cycle for an APB write of the entry
   * - claim, completion and abort
     - 7
     - oldest first, seven older events on the path
   * - bank for a last entry
     - 7
     - last entries first, in round robin
   * - bank for any other entry
     - 8
     - one lost cycle, after which the entry goes with the last entries

The bound below takes every wait at its maximum. Edges are counted from the
edge that takes a burst's ``ing_sob`` (edge 0 of that burst), and cycle k
is the cycle that follows edge k. Bursts start at least ten edges apart.

#. Lookup. A burst's lookup is raised from cycle 2, or from the second cycle
   after the lane's previous lookup is taken, and is taken within eight
   cycles. The previous lookup was taken by cycle 10 of its own burst, so
   every lookup is taken by cycle 10, its entry is in the record from
   cycle 14 and its figures from cycle 17.
#. Abort. The abort of a claimed burst is raised at edge 1 of the burst
   whose ``ing_sob`` ends it. A claim that waited in the claim register is
   answered by cycle 2 and its abort raised by edge 3. The abort is taken
   within seven cycles, by cycle 10, and only one abort of a lane waits at a
   time, since no claim is raised while it waits.
#. Claim. A claim raised in cycle c is taken by cycle c + 8 and answered in
   cycle c + 10, and the next claim can be raised in that cycle. A burst's
   claim waits for its entry (cycle 14), for the previous claim's answer and
   for the lane's own abort (gone by cycle 11). The previous burst's claim
   was answered by its own cycle 24, at least ten cycles earlier, so every
   claim is raised by cycle 14 and answered by cycle 24.
#. Write. Every FIFO entry comes from a symbol of its own, so the symbols of
   two entries are at least ten cycles apart, and an entry can be offered
   from the second cycle after its symbol. The next entry is offered two
   cycles after the previous grant, or three when it is a last entry that
   follows a retired record (the length summary loads a cycle later), and
   one more when a dropped record lies between, whose own symbol puts at
   least twenty cycles between the two entries. An entry is then
   granted within eight cycles, a last entry within seven. So an entry is
   granted within 33 cycles of its symbol: it waits at most for its symbol
   (granted by cycle 10 after it), for its burst's claim (answered by cycle
   24 of the burst, granted by cycle 33), or for the previous grant, which
   came within 33 cycles of a symbol at least ten cycles earlier.
#. Completion slots. A last entry also waits while the second completion
   slot is full. A completion reaches the bus at the edge after its grant
   or after the previous completion is taken, and is taken within seven
   cycles, so each completion is taken within 41 cycles of its burst's last
   symbol (within 33 + 8 of it, or 8 after the previous completion, which
   was taken within 41 cycles of a symbol at least ten cycles earlier). The
   second slot holds a last entry back only until the completion two ahead
   of it is taken, at most 41 cycles after a symbol at least twenty cycles
   earlier, and the last entry is then granted within eight cycles, 29
   cycles after its own symbol at the latest.

Every record is therefore free for an ``ing_sob`` 34 cycles after its
burst's end, the edge of its last symbol. An aborted burst frees its record
at the ``ing_sob`` that aborts it. A dropped record between the oldest and
the youngest leaves one cycle after the record before it, whose burst ended
at least ten cycles earlier. At an ``ing_sob`` the busy records belong to
the new burst and to bursts that ended 10, 20 and 30 cycles earlier, four in
all, and the ``ing_sob`` never finds every record busy. Every FIFO entry
leaves the FIFO at the second edge after its grant, within 35 cycles of its
symbol, so a new entry finds at most three entries there. A lone one-symbol
burst is granted in cycle 10 and frees its record at edge 11 (see *Burst
start*), or at edge 33 with every wait at its maximum.

The lane search (``tests/lane_search``) drives one lane with these waits,
taken at random or at either zero or their maximum, and traffic that aborts
claimed bursts and bursts whose claims are in flight. It fails a run in
which an ``ing_sob`` finds every record busy, an entry meets a full FIFO, a
record is held 34 cycles after its burst's end, a claim is answered after
cycle 24 of its burst, an abort is taken more than eight cycles after the
lane decides it, an entry is granted more than 32 cycles after it enters
the FIFO, the FIFO holds more than four entries, or an abort names a buffer
other than the aborted burst's. The lane bound proof (``make -C formal
lane_bound``) asserts the record and FIFO bounds on the same lane. The
results of both are given in *rcs2_combiner verification plan*, Lane bound.

The entries of the records sit in the lane FIFO in record order. A burst
dropped or aborted leaves the FIFO from the read end when its record is the
oldest and from the write end when it is the youngest. A disabled plan
entry, or a failed claim, of a record between the oldest and the youngest
is counted at once, and its burst is dropped when its record becomes the
oldest.

Protocol models
^^^^^^^^^^^^^^^

The event paths are checked by two Murphi models (``make model``). The
message model has three lanes and three buffers, and its claim, completion
and abort registers take and act on events in any order. The pipeline model
has two lanes and three buffers and follows every register of the paths one
clock edge at a time. In both, a lane holds two burst records and raises a
claim only after its previous claim is answered and while no abort of its
own waits. It puts the abort of a claimed or orphaned burst on its abort bus
and holds it there until the abort register takes it, and it does not offer
a last entry while its second end slot is full. An aborted burst leaves its
record at once and its unwritten words are dropped. Both models check
ownership, data, launch order and deadlock, and every filling or reading
buffer must have exactly one owner. The pipeline model also checks that a
word in the bank write register lands in a buffer that its burst still
fills, which includes a word granted in the cycle of its burst's abort.
Planted faults must fail (``make -C formal model_faults``). A claim raised
over the lane's own abort fails invariant "no claim over the lane's own
abort" and assertion "claim meets the lane's own abort". A last entry raised
over a full second slot, a second slot that does not move to the bus, and
an abort request dropped before the abort path takes it each lose an event
and fail the ownership invariant. An aborted burst that keeps its words
fails "one owner a buffer", and a bank write register that holds its word
fails "bank write owned by its burst". With two lanes the completion path
takes every completion within two edges, so the second end slot never fills
in the pipeline model and only the message model checks the slot rule. A
record that waits for its claim is not modelled, so the order of claims is
checked by the lane proof and the testbench only. At the pipeline model's
size no two bursts are ready at once, so the launch order is checked by the
message model only.

Buffer reuse rule
^^^^^^^^^^^^^^^^^

The plan must name a buffer for a new burst only once the previous burst in
that buffer can have been read out. With dec_ready high, a burst of ``C``
couples holds its port for at most ``C + 12`` cycles, and one port reads it
whole. Take the worst case, in which every other burst that can be ready or
on a port (up to two a port) when burst X in buffer b completes is ahead of
X, and the two ports share those bursts evenly. The plan is consistent when,
for every such X, the ``ing_sob`` of the next burst naming b comes at least

``T = (sum of (C_i + 12) over the bursts ahead of X) / 2 + (C_X + 12)``

cycles after X completed.

Two buffers for each carrier, used alternately (carrier c uses ``2c`` and
``2c + 1``), meet the rule for full-length bursts at every rate. A
full-length burst is 512 symbols, 5,120 cycles at one symbol in ten. At rate
6/7 (``rate`` 7) it carries at most 877 couples. At eight carriers at most
eight full bursts can complete within one burst length, since each carrier
has only one buffer filling, and a carrier's burst before that one has been
read out long since. With seven bursts ahead of X, T = 7 x 889 / 2 + 889 =
4,001 cycles, which is less than the 5,120 cycles that the carrier's next
burst (into its other buffer) takes before the buffer is named again. Short bursts that follow a long one shorten that time, so such a
plan must be checked against T. A violation is seen as an overrun.

Launch scheduler
----------------

A decoder port is *free* once its read side has issued the last word read of
its current burst and that burst has reached the gearbox, so bursts follow
back to back. While ``dec_ready`` stays high, a port holds at most two
bursts. While its decoder stalls, the output and skid registers can hold the
last couples of bursts that have left the gearbox, and the port then holds
up to three bursts, or four when the skid register holds a burst of one
couple. A port that holds two bursts takes another only when the burst in
its gearbox reads eight words or fewer, because the reads of a longer one
wait for room in the prefetch FIFO. In every cycle in which a port is free
and a buffer is ready, the scheduler picks the oldest ready buffer and gives
it to one free port. It picks at most one burst a cycle.

A completion in the burst table's completion register counts as ready in the cycle
before the buffer's state says so. It is younger than every buffer already
ready, so it is picked only when no other buffer is ready, and the pick
loads at the edge at which the buffer becomes ready. This bypass gives back
the cycle that the completion register adds (see *Pipeline and latency*).

In the cycle after a pick, the picked buffer and port still look ready and
free, because the burst table and the port flags change only at the next
edge, so the scheduler leaves them out of that cycle's pick. A burst that
becomes ready at the edge at which a pick leaves the ready set is younger
than every burst still ready.

Among free ports it prefers, in this order:

#. a port that is empty (no word in its prefetch FIFO, gearbox, output or
   skid register, and no read in flight) and whose ``dec_ready`` was high in
   the last cycle;
#. any empty port;
#. the port with fewer words held or in flight;
#. port 0.

The flags are registered in the decoder ports and load at the same edge as
the port state that they describe, so ``dec_ready`` reaches only the output
register pair and the flag register.

Decoder port
------------

The port reads its burst's words in order. Word ``w`` is read from bank
``(start + w) mod 8``, row ``32b + floor(w / 8)``. It reads
``min(ceil(L / 8), ceil(4 S / 8))`` words, so it never reads past the words
written. It issues one read request a cycle while the words held in its
prefetch FIFO plus the reads in flight are fewer than 8. A read is issued
when the bank grants it, and the buffer's release follows the grant of its
last read, so the macro latches that read at least three edges before the
earliest write of the buffer's next burst.

Each bank's read port serves one port a cycle. When both ports ask for one
bank, the port with fewer words held or in flight is served, and on a tie
the port not served at the last tie. A starting burst therefore takes the
bank ahead of a port that is already streaming.

The gearbox takes 2, 4 or 6 stored LLRs for each couple by the rate's
pattern, puts zeros at the punctured positions, sign-extends each LLR to 5
bits, and writes the couple into the output register. LLRs past
``4 S`` (short bursts) are zero: those inside the last word written are the
lane's zero padding, and words past the words read are replaced by zeros in
the gearbox. A burst's first couple leaves only when the
prefetch FIFO holds two words of the burst, or every word that the burst
will read. From then on the port delivers one couple a cycle while
``dec_ready`` is high. The surplus LLRs of the last word are discarded, and
the next burst starts on its own word.

The output is an output register and a skid register. A couple is
transferred at a rising edge at which ``dec_valid`` and ``dec_ready`` are
both high. ``dec_sob`` and ``dec_desc`` are valid with the first couple and
``dec_eob`` with the last. ``dec_desc`` is zero with other couples.
``dec_valid`` never falls between the first and the last couple of a burst
while ``dec_ready`` stays high.

Read-side throughput
^^^^^^^^^^^^^^^^^^^^

A port needs at most 0.75 words a cycle (6 LLRs a couple at rate 1/3). Each
read takes three cycles from request to prefetch FIFO, so eight entries keep
the port supplied through a lost arbitration cycle. Once a burst has started
with two words, its supply leads its demand by a quarter word a cycle at rate
1/3 and by more at every other rate, so a lost cycle never empties the
gearbox.

Pipeline and latency
--------------------

From the edge that takes a burst's last symbol (edge 0) to the edge at which
a ready decoder samples its first couple, with a port free and no other
burst waiting, the path takes 12 cycles, the requirement's limit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - lane input register
   * - 1
     - scale product
   * - 2
     - round, saturate, pack, lane FIFO (last word, or zero-padded half word)
   * - 3
     - bank write register (crossbar grant), lane end request (``end_req``)
   * - 4
     - SRAM write (macro input latch), burst table completion register
   * - 5
     - launch pick (buffer, port) from the completion register; buffer ready, age
       matrix
   * - 6
     - port read address, first request; buffer reading
   * - 7
     - SRAM read (macro input latch); second request
   * - 8
     - read capture register next to the bank (data after the falling edge)
   * - 9
     - word 0 in the prefetch FIFO (bank multiplexer)
   * - 10
     - word 1 in the prefetch FIFO
   * - 11
     - gearbox and depuncture, output register: first couple with ``dec_sob``
   * - 12
     - the decoder samples the first couple

The completion register adds a register at edge 4, where the burst table
used to mark the buffer ready. The launch pick gives the cycle back: it
takes the completion from that register (see *Launch scheduler*), so it still loads
at edge 5, together with the buffer's ready state. A burst whose port reads
one word only does not wait for word 1, and its first couple is sampled at
edge 11.

Every stage must close in one cycle at the slow corner. The read data of the
macro arrives after the falling edge, so the capture register sits within
about 100 um of the bank's ``dout1`` pins and the bank multiplexer follows
it.

Burst start
^^^^^^^^^^^

The table above holds for a burst whose write context and length summary
are loaded before its last word enters the lane FIFO. Counted from the edge
that takes the ``ing_sob`` symbol, a lane that is alone loads them as
follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - lane input register
   * - 1
     - burst record
   * - 2
     - lookup request (``lookup_req``)
   * - 3
     - plan SRAM pin register (lookup arbiter grant)
   * - 4
     - plan SRAM latches the address
   * - 5
     - entry capture register: buffer, enable, couples, rate to the lane
   * - 6
     - lane record holds the entry; figures stage 1
   * - 7
     - claim request (``claim_req``, taken at once); figures stage 2
   * - 8
     - claim register; figures stage 3, ``figures_valid``
   * - 9
     - ``claim_ok``, buffer filling; lane record holds the figures
   * - 10
     - write context; length summary

The lane can therefore offer every word of the burst, its last one too, from
cycle ``H = 10``. When all lanes raise ``ing_sob`` at the same edge, the
lane whose lookup is served last waits seven cycles for it, and its claim
reaches the claim path one cycle after the claim of the lane before it, so
it does not wait there: ``H = 17``.

Latency against burst length
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A burst of ``n`` symbols takes its ``ing_sob`` at edge ``-10 (n - 1)``, so
its last word can be granted in cycle ``g = max(2, H - 10 (n - 1))``. The
first couple is sampled at edge ``g + 10``, or ``g + 9`` when the port
reads one word. The figures below take a plan entry whose couples need
every stored LLR (the port reads ``ceil(n / 2)`` words), a decoder port free
at the pick, and for the last-served lane, other bursts that do not end
before its first couple.

.. list-table::
   :header-rows: 1

   * - Symbols
     - Words read
     - Lone lane (``H = 10``)
     - Last-served lane (``H = 17``)
   * - 1
     - 1
     - 19
     - 26
   * - 2
     - 1
     - 11
     - 16
   * - 3
     - 2
     - 12
     - 12
   * - 4 and up
     - 2 and up
     - 12
     - 12

A burst of two symbols or more meets the 12-cycle limit on a lone lane, and
a burst of three or more when it is served last of eight. Under contention the claim is answered later (see *Burst records* for the
waits), and a burst's latency then grows by the part of the delay that
reaches past its last symbol. A one-symbol burst cannot: its entry is captured at edge 5, and even a
grant of its word in that cycle would give edge 14. The one- and
two-symbol figures above the limit are listed as a miss of the
requirement's latency.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Domain
   * - core
     - ``clk``
     - 13.02 ns
     - 50 ns
     - everything but the APB slave
   * - APB
     - ``apb_pclk``
     - 40 ns
     - 50 ns
     - ``apb_cdc`` APB half and the APB slave

The clocks are asynchronous. The crossings are:

* the APB request and acknowledge, a four-phase handshake through ``sync_2ff``
  in each direction; address, write data, direction and read data are held
  stable by their own domain while the handshake is high and are qualified by
  the synchronized handshake signal;
* the interrupt, the OR of the enabled sticky status bits, through a
  ``sync_2ff`` into the APB domain;
* the core reset state, through a ``sync_2ff`` into the APB domain, so an APB
  access ends with ``apb_pslverr`` while the core is in reset;
* the two resets, each through its own ``reset_sync``.

The held address, write data, direction and read data registers have no
reset, so a reset of one domain cannot change what the other domain is about
to use.

Resets
^^^^^^

Each domain has a ``reset_sync`` that synchronizes both the assertion and the
release of its reset to its own clock, and is bypassed by ``test_mode``. The
core therefore enters reset at the second rising edge of ``clk`` that samples
``rst_n`` low, and leaves it at the second rising edge that samples
``rst_n`` high. Every core register resets from this synchronized reset, so
no register that drives an SRAM pin, and no logic feeding one, changes
between edges. An SRAM access that is in the pin registers when the reset
takes effect is completed by the macro at the next edge. The SRAM pin
registers also reset synchronously, with ``csb0`` and ``csb1`` held inactive
during reset. The banks' write row and data registers have no reset, since
the macro reads them only while ``csb0`` is active.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - All core state is cleared: lanes idle, every buffer free, decoder
       ports empty with ``dec_valid`` low, counters, status and interrupt
       enable cleared, ``apb_irq`` low. Bursts in flight are lost. The plan
       SRAM keeps every entry. A plan write that the core had loaded into the
       pin registers when the reset took effect is written by the macro and
       ends with ``apb_pslverr`` low. An APB access that the core has not
       completed ends with ``apb_pslverr`` high, and every access during the
       core reset ends with ``apb_pslverr`` high and has no effect.
   * - ``apb_presetn`` alone
     - The APB slave and the APB half of the handshake are cleared and
       ``apb_pready`` stays low. ``apb_irq`` is low while the APB half is in
       reset and follows ``STATUS & IRQ_ENABLE`` again from the second
       ``apb_pclk`` edge after it leaves reset. A request that the core has
       already taken is completed by the core, so a plan write is either
       done whole or not at all. The core keeps running: traffic, counters
       and status are not touched. After the reset, the first access waits
       for the handshake of the last one to finish.
   * - Both
     - As both rows above.

While a domain is in reset no port of it accepts a transfer. Ingress symbols
taken at or before the edge at which the core leaves reset are ignored, and
``apb_pready`` is low.

Minimum reset length: ``rst_n`` must stay low for at least 16 cycles of
``clk`` (208 ns), which is more than three ``apb_pclk`` periods, so the APB
half always sees a core reset. ``apb_presetn`` must stay low for at least 4
cycles of ``apb_pclk`` (160 ns), which covers its synchronizer and the drop of
the request.

After a core reset the core side ignores a request that is already high until
it has seen it low, so a request lost by the reset is never served late.

Modes
^^^^^

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high, both clocks at 20 MHz). Scan is full: every register is a scan
flip-flop. The core chains are clocked by ``clk`` alone and balanced. One
shorter chain holds the ``apb_pclk`` registers, so no chain crosses a clock
and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``clock_gate`` wrapper, with ``scan_en`` as the test enable. Register groups of
16 bits or more that load on an enable less than half of the cycles are
gated: the lane input, product and pack registers, the lane FIFO storage, the
descriptor storage, the read capture registers and the prefetch FIFO storage.

The SRAM pin registers shift with the chains while the macros stay clocked,
so the macros can take writes during shift. Plan entries are undefined after
scan shift and must be written again.

Unit interfaces
---------------

Internal signals between units, all in the core domain, registered at the
source unless marked combinational.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``lookup_req[c]``, ``lookup_slot[c][5:0]``
     - lane to plan_table
     - level, held until ``lookup_ack[c]``
   * - ``lookup_ack[c]``
     - plan_table to lane, combinational
     - request taken this cycle
   * - ``lookup_valid[c]``, ``lookup_entry[31:0]``
     - plan_table to lanes
     - entry returned, one lane a cycle, shared data
   * - ``figures_valid[c]``, ``figures_half[11:0]``,
       ``figures_words[9:0]``
     - plan_table to lanes
     - length figures ``L / 2`` and ``ceil(L / 8)`` of the entry, three
       edges after its ``lookup_valid``, one lane a cycle, shared data
   * - ``claim_req[c]``, ``claim_buffer[c][3:0]``,
       ``claim_fields[c][18:0]``
     - lane to burst_table
     - level, a claim of the buffer with couples (9:0), rate (12:10) and slot
       (18:13), laid out as in ``dec_desc``; held, with the bus, until
       ``claim_accept[c]``, or withdrawn when the burst is aborted first
   * - ``claim_accept[c]``
     - burst_table to lane, combinational
     - claim taken into the claim register this cycle
   * - ``claim_ok[c]``, ``claim_fail[c]``
     - burst_table to lane
     - one-cycle answer, at the edge after the claim register is loaded
   * - ``end_req[c]``, ``end_buffer[c][3:0]``, ``end_fields[c][21:0]``
     - lane to burst_table
     - level, a completion raised at the edge after the last entry's
       grant; held, with the bus, until ``end_accept[c]``. The completion
       fields are symbols stored (9:0, 1 to 512), words the port will read
       (18:10, 1 to 256, see *Decoder port*), and the flags short (19),
       long (20) and truncated (21)
   * - ``end_accept[c]``
     - burst_table to lane, combinational
     - completion taken into the completion register this cycle
   * - ``abort_req[c]``, ``abort_buffer[c][3:0]``
     - lane to burst_table
     - level, the abort of a claimed burst, raised at the edge after the
       ``ing_sob`` that aborts it, or with the answer ``claim_ok`` to a
       burst already aborted; held, with the bus, until ``abort_accept[c]``
   * - ``abort_accept[c]``
     - burst_table to lane, combinational
     - abort taken into the abort register this cycle
   * - ``complete_valid``, ``complete_buffer[3:0]``
     - burst_table to launch_sched
     - the completion register holds a completion of this buffer
   * - ``wr_req[c]``, ``wr_bank[c][2:0]``, ``wr_row[c][8:0]``,
       ``wr_data[c][31:0]``, ``wr_write[c]``, ``wr_last[c]``
     - lane to write_xbar
     - FIFO head; ``wr_write`` 0 for a completion marker
   * - ``wr_grant[c]``
     - write_xbar to lane, combinational
     - head taken this cycle
   * - ``bank_wr_en[k]``, ``bank_wr_row[k][8:0]``, ``bank_wr_data[k][31:0]``
     - write_xbar to soft_bank
     - bank write register (SRAM pin register)
   * - ``bank_rd_en[k]``, ``bank_rd_row[k][8:0]``
     - read_xbar to soft_bank, combinational from port registers
     - read request granted this cycle
   * - ``bank_rd_data[k][31:0]``
     - soft_bank to read_xbar
     - read capture register, valid two edges after the request
   * - ``pick_valid``, ``pick_buffer[3:0]``, ``pick_port``
     - launch_sched to burst_table and decoder ports
     - one-cycle pulse
   * - ``launch_desc[63:0]``
     - burst_table to decoder ports, combinational from the registered pick
     - descriptor of ``pick_buffer`` in the cycle after the pick: bits 31:0 as
       ``dec_desc``, 41:32 symbols stored, 50:42 words to read
   * - ``age_older[255:0]``
     - burst_table to launch_sched
     - bit ``16i + j`` set when ready buffer i is older than buffer j
   * - ``port_free[p]``, ``port_empty[p]``, ``port_ready_seen[p]``,
       ``port_held[p][3:0]``
     - decoder_port to launch_sched and read_xbar
     - registered flags; held counts words in the prefetch FIFO and in
       flight
   * - ``rd_req[p]``, ``rd_bank[p][2:0]``, ``rd_row[p][8:0]``
     - decoder_port to read_xbar
     - read request register
   * - ``rd_grant[p]``
     - read_xbar to decoder_port, combinational
     - request served this cycle
   * - ``rd_word_valid[p]``, ``rd_word[p][31:0]``
     - read_xbar to decoder_port, combinational from the capture registers
     - word written into the prefetch FIFO at the next edge
   * - ``plan_access_req``, ``plan_access_write``, ``plan_access_index[8:0]``,
       ``plan_access_wdata[31:0]``
     - apb_regs to plan_table
     - one-cycle pulse, an APB access to a plan entry
   * - ``plan_access_done``, ``plan_access_rdata[31:0]``
     - plan_table to apb_regs
     - one-cycle pulse once the macro has taken the write, or with the read
       data
   * - ``release_valid[p]``, ``release_buffer[p][3:0]``
     - decoder_port to burst_table
     - last word read of the buffer issued; the buffer is freed at the next
       edge
   * - ``buffer_state[31:0]``
     - burst_table to apb_regs and launch_sched
     - two bits a buffer
   * - ``event_overrun[N-1:0]``, ``event_disabled``, ``event_abort``,
       ``event_stray``, ``event_truncated``, ``event_short``, ``event_long``
     - lanes to apb_regs
     - one-cycle pulses, one bit a lane; a counter adds the bits set
   * - ``pick_valid``
     - launch_sched to apb_regs
     - counts bursts launched
   * - ``access_req``, ``access_write``, ``access_addr[9:0]``,
       ``access_wdata[31:0]``
     - apb_cdc to apb_regs
     - one-cycle pulse, an APB access seen by the core (``paddr[11:2]``)
   * - ``access_done``, ``access_rdata[31:0]``
     - apb_regs to apb_cdc
     - access completed, read data held
   * - ``irq``
     - apb_regs to apb_cdc
     - registered interrupt line
   * - ``scan_en``
     - top to every unit with a clock gate
     - clock-gate test enable

Outline at the starting utilization
-----------------------------------

The outline below is derived from the frozen netlist (run synth-4) at the
starting utilization of 45%, as utilization is defined for the floorplan
(*rcs2_combiner floorplan*, Die size). The netlist holds 49,068 cells, whose
area is 470,271 um2 when every flop counts at its scan twin. Tap cells take
0.46 um of every 28 um of row, which is 1.64% of the row area.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Row area needed
     - 1,084,600 um2
     - 470,271 / (0.45 - 0.0164)
   * - Macros with their 4 um halos
     - 2,640,600 um2
     - 9 x 691.10 x 424.54 um
   * - Core area
     - 3,725,200 um2
     - the sum of the two
   * - Core
     - 1,937.4 x 1,922.8 um
     - as wide as the least macro stack, and as tall as the area then needs
   * - Die
     - about 1,959.5 x 1,944.6 um
     - core with its margin of 11.04 um at the sides and 10.88 um at top
       and bottom
   * - Aspect ratio
     - 1.008
     - limit 1.25

A square core would be 1,930.1 um wide, less than the least macro stack.
That stack is 1,937.4 um wide: 30.67 um west of the plan SRAM, the plan SRAM
turned to 416.54 um, 60 um to the west bank column, two columns of 683.1 um
with 60 um between them, and the 4 um halo on the east side. Its four bank
rows with 60 um between them are about 1,854 um tall, which the core holds.

This outline has not been routed. A die close to it (1,963.74 x 1,974.72 um,
run place-2, on an earlier netlist) overflowed in global routing by
202,266, and three arrangements with turned banks at this outline overflowed
by 71,966 and more (*Macro arrangements for the 45% outline*), so the
floorplan in use is 2,484.00 x 2,173.28 um at a starting utilization of
16.57% (run place-11), with channels sized for their wiring (*rcs2_combiner
floorplan*, Die size).

Cells by unit
-------------

The counts are ``cells_by_unit.txt`` of ``make synth``, standard cells before
scan insertion. Run synth-4 is the first frozen RTL (commit 0a48db9) with
the kit update's banned cells left out of mapping, synth-5 the same RTL on
the kit as installed, and synth-6 the RTL frozen at commit ac07afb on the kit
as installed. In synth-7 the write crossbar's row and data registers load
in every cycle and its pick is decoded per lane (*rcs2_combiner design
review*, the write crossbar restructure). Synth-10 is the RTL of this
specification, with three burst records a lane, oldest-first lookups, claims
and aborts, and several lookups in flight a lane (commit 7566488).

.. list-table::
   :header-rows: 1

   * - Unit
     - synth-4
     - synth-5
     - synth-6
     - synth-7
     - synth-10
   * - ``ingress_lane`` (8)
     - 30,160
     - 26,002
     - 20,320
     - 20,177
     - 22,580
   * - ``burst_table``
     - 6,937
     - 6,930
     - 3,132
     - 3,234
     - 3,336
   * - ``plan_table``
     - 447
     - 423
     - 1,400
     - 1,397
     - 1,493
   * - ``write_xbar``
     - 4,085
     - 4,085
     - 4,169
     - 3,438
     - 3,456
   * - ``decoder_port`` (2)
     - 4,097
     - 3,958
     - 3,969
     - 3,969
     - 3,958
   * - other units
     - 3,342
     - 2,667
     - 2,681
     - 2,681
     - 2,707
   * - total
     - 49,068
     - 44,065
     - 35,671
     - 34,896
     - 37,530
   * - cell area (um2)
     - 426,177
     - 394,722
     - 348,531
     - 342,631
     - 375,439

On the kit as installed the mapper uses the drive-1 XOR cells and ``mux4``
again, which take 5,003 cells out of the frozen RTL. The event paths then
take the length pipeline (the products, the quotient and ``L / 2``) out of
every lane and put one copy into ``plan_table``, and they replace the burst
table's eight-way multiplexers in front of every descriptor field by one
claim and one completion register. The total of synth-6 is the planned
36,000 within 1%. The burst records and lookups in flight of synth-10 add
2,400 cells to the lanes, which hold 60% of the cells.

Kit update
----------

The foundry's late kit update is applied at build time by ``make kit-update``,
which writes updated copies of the kit's views under ``build/kit_update``. The
installed kit is never changed. The copies raise the wire capacitance per unit
length by 10% on met1 and met2 and by 7% on met3 and met4, in the flow's layer
RC and in the extraction rules of every sign-off corner, and their Liberty
files mark the banned cells as dont-use. The banned cells are the drive-1
XOR2, XNOR2 and XOR3, the mux4 family, ``dlygate4sd1`` to ``dlygate4sd3`` and
every ``clkdlybuf4s`` cell.

The frozen design is synthesized, placed and routed on the kit as installed,
so it can hold banned cells. The ECO level ``rcs2_combiner_eco`` is made by
``make eco`` from the frozen routed database, whose RTL and scripts stay as
they are. The ECO script takes these steps:

1. Every banned instance is rebuilt from permitted cells with the same
   logic function, inside its own footprint where the cells fit, so that
   no other cell moves. A drive-1 XOR2 (seven sites) becomes a NOR2 of its
   inputs and an AOI21 of both inputs and that term (three and four sites),
   since ``!((A & B) | !(A | B))`` is ``A ^ B``, and a drive-1 XNOR2 a
   NAND2 and an OAI21 in the same way. A mux4 becomes two ``mux2i`` cells
   on S0 and an output ``mux2i`` on S1, whose two inversions cancel
   (24 sites against the ``mux4_2``'s 18). The output cell keeps the
   instance's name. An XOR3 takes the drive-2 cell, a ``dlygate4sd`` cell
   the ``dlymetal6s`` cell of about its delay and a ``clkdlybuf4s`` cell the
   ``clkbuf`` of its drive, each by a change of master. The first form of
   the ECO gave each XOR2 and XNOR2 the drive-2 cell, 2.76 um wider, which
   moved over 2,000 replacements away from their nets and left a reroute
   that never ended clean.
2. Only new and changed cells are legalized, with every other cell locked.
   Every net is then routed again on that placement as the route stage
   routes it: a global route with the route stage's layer adjustments and
   the clock trunks on the default rule, and a detailed route with the
   trunks' rule given back. Routed again so, clock leaf
   ``clkleaf_201_out`` went from met3 and met4 to met1 and met2 and gave
   its register 197.89 ps of clock slew at tt against 150 ps (run eco-11).
   Giving the unchanged clock nets their own guides back inside the
   reroute (``ECO_FROZEN_CLOCK_GUIDES=1``, off by default) did not hold
   that leaf through the repair stage (run eco-16). Antennas are repaired
   after the detailed route in up to three rounds here (five in step 3),
   each giving a violating gate k diodes in round k with every other cell
   locked and routing only those nets again; on a replacement of five
   rounds the repair stage's reroute ended with three router violations
   (run release-1), on eco-10's of three with none (eco-11, eco-18 and
   release-2). A
   reroute of only the nets whose pins changed or moved
   (``ECO_REROUTE=changed``) is kept as an option, but on route-10 it did
   not converge (16,315 router violations after 19 passes, and a pin
   without access in another run); most of the 3,905 rebuilt cells sit in
   the lanes' columns along the west edge, where those violations
   gathered. The scope now follows the frozen database: ``changed`` when
   its route report gives a global route without overflow, and ``full``
   otherwise, as for route-10, whose global route overflowed by 366.
3. The routed replacement is extracted with the updated rules, and slew and
   capacitance (20% margin), setup at ss (0.2 ns margin) and hold at ss and
   ff (0.05 ns margin) are repaired on those parasitics. The cells that
   this repair adds or resizes are legalized with the others locked, and
   the nets are routed again as in step 2 (``ECO_REPAIR_REROUTE``;
   ``ECO_REPAIR=0`` leaves the repair out). Then, in the same session, each
   clock net whose pins and cells are the frozen level's and whose wires on
   li1, met1 and met2 grew by more than 100 um over the frozen level's
   (``ECO_CLOCK_LOW_LAYER_UM``) loses its wires and is routed again inside
   its frozen guides, one gcell wider, with every other net kept (27 nets
   in run eco-18, which put ``clkleaf_201_out`` back on met3 and met4 and
   gave its register 148.95 ps at tt). The antenna rounds follow.
4. With ``ECO_ROUND=1`` a last round follows (``eco/round.tcl``): the
   repaired database is extracted with the updated rules at ss, tt and ff,
   repaired once more on those parasitics within the 5%, and only the nets
   that this repair touched are routed again. On eco-18's repaired
   database (run eco-20) it took setup at ss from -0.822 to -0.596 ns, but
   its reroute left 32 clock trunks open while the router reported no
   violation, so the round stops on any partly annotated net and is off by
   default.
5. Fill and decap are placed again and the supplies connected. The script
   fails if the outline, rows, pins, macros or supply grid differ from the
   frozen database's.

The changed-instance fraction counts the frozen database's standard-cell
instances other than the banned ones that the ECO resizes, moves or
removes, over all such instances, and must be at most 5%. Cells that the ECO
adds, those that stand in for a banned cell among them, are reported beside
the fraction. Fill, decap and tap cells count in neither. ``make eco`` runs
this count with the count of banned instances by cell, which must be zero,
and fails when either is over. ``make banned-report`` counts the banned
instances of a database and of a netlist by cell, and for a placed database
it gives the expected size of the ECO: how many banned cells have the free
sites beside them to grow in place, how many must move to free sites
elsewhere while the other cells stay locked, and how many neighbours would
move if they were pushed aside instead. With the replacements of step 1,
the finished database of route-10 holds 3,905 banned cells, of which 3,661
fit in place and 244 must move to free sites; pushing neighbours aside
instead would move 2,161 other instances (4.64%), and the replacements add
4,315 cells (``scripts/report_banned_cells.py --estimate`` on that
database). The ECO keeps the other cells locked. With the drive-2
replacements of the first form, the placed event-path design (run
place-11) had 1,761 of 3,926 banned cells with room to grow in place.
