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
     - 4 entries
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
     - old burst aborted: its words already queued are written, then its
       buffer is freed; the new burst then starts normally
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
``ing_sob``), so its symbols are not counted as stray.

The burst needs ``L(C, r)`` stored LLRs for ``C`` couples at code rate ``r``
(see *Code rates*). With ``S`` symbols stored (the symbols received, at most
512), the burst is short when ``4 S < L`` and long when ``S > ceil(L / 4)``.

An ``ing_sob`` while in a burst counts as an abort whether the old burst
held a buffer or was being dropped. A truncated burst that is aborted counts
once as aborted and not as truncated, since it never completes.

Lane FIFO depth
^^^^^^^^^^^^^^^

Lookups are served one per cycle. With every lane starting in the same cycle,
the last lane's entry returns after N + 4 cycles at most, and its claim is
answered one cycle later, so the lane holds at most two words before it can
write (one symbol in ten cycles, two symbols a word). The write crossbar
serves each bank from one lane per cycle, and the stripe (below) keeps
aligned lanes on different banks, so a word waits at most N - 1 cycles for
its bank. Four entries cover both waits with margin.

A lane claims the buffer of a new burst only after the last entry of its
previous burst (its last word, completion marker or abort marker) has left
the lane FIFO, so an aborted burst's buffer is freed before a new claim is
answered. A lane keeps two burst records, the burst being written and the
next one, and looks them up one at a time, oldest first. An ``ing_sob``
that finds both records busy drops the new burst as an overrun, and a word
that finds the lane FIFO full is dropped. Neither can happen at one symbol in
ten cycles. A burst aborted before its claim is answered has its queued
words discarded, and if the claim then succeeds the lane frees the buffer at
once.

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
one per cycle, round robin over the requesting lanes starting after the last
lane served. APB reads and writes the plan on the read-write port. A lookup
of the entry that an APB write is writing in the same cycle waits one cycle,
so it returns the new entry. A lookup of an entry whose write comes in a
later cycle returns the old entry. The plan SRAM is not cleared by any reset,
and its content after power-up is undefined until written.

Code rates
----------

The code is the 16-state duo-binary turbo code of ETSI EN 301 545-2
(*Digital Video Broadcasting (DVB); Second Generation DVB Interactive
Satellite System (DVB-RCS2); Part 2: Lower Layers for Satellite standard*),
clause 7.3 (turbo coding), with systematic couple A, B and parity LLRs Y1, W1
(natural order encoder) and Y2, W2 (interleaved encoder). Puncturing keeps A
and B in every couple, and keeps parity by a periodic pattern of ``P``
couples. The patterns below follow the periodic form of that clause. The
standard's own tables were not at hand when this table was set, so the table
has not been checked against them; this is listed as an open item.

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
cycle: a lane whose head is the last entry of its burst first, lowest
carrier first among those, otherwise round robin starting after the lane
served last. A marker entry (completion of a truncated burst, or an abort)
takes its bank's slot like a word but writes nothing. The granted entry is
loaded into the bank write register, placed against the bank's port-0 pins,
and the macro writes it at the next edge. All writes are whole words, so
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
     - reset; its last word read has been issued; its burst was aborted
   * - filling
     - 1
     - a lane's claim succeeds
   * - ready
     - 2
     - the lane's last entry has been written
   * - reading
     - 3
     - the launch scheduler gives it to a decoder port

Several lanes may claim in one cycle. A claim succeeds only if the buffer is
free at that cycle, so a claim in the cycle of a release or an abort pulse
for that buffer is an overrun. A lane raises a claim no earlier than the
cycle after its own completion or abort pulse, judged from its registered
FIFO state, so its own aborted buffer is free again when its next claim
arrives. A lane may offer its first word in the cycle in which ``claim_ok``
is high. Two claims of one free buffer in one cycle give it to the
lower carrier, and the other lane sees an overrun. A completion and a claim of
the same buffer cannot meet, because a filling buffer is never free.

The descriptor holds the carrier, slot, rate, couples, the number of symbols
stored and the ``truncated``, ``short`` and ``long`` flags. Its layout on
``dec_desc`` is given in the interface description. A free buffer takes the
claim fields and the carrier of the winning lane, and a filling buffer the
completion fields of its own lane. Each lane sends both kinds of fields on
one bus, since its claim pulse never meets its completion or abort pulse: a
grant needs the write context that a claim waits for, and a claim also waits
for the answer to the one before it. The property is proved on the lane
(``make proof``). Sharing the bus halves the burst table's input
multiplexers, which hold most of its wiring.

Completed bursts are ordered oldest first by an age matrix. A buffer that
becomes ready is younger than every buffer already ready. Bursts that
complete in the same cycle are ordered by carrier, lower carrier older.

Buffer reuse rule
^^^^^^^^^^^^^^^^^

The plan must name a buffer for a new burst only once the previous burst in
that buffer can have been read out. With dec_ready high, a burst of ``C``
couples holds its port for at most ``C + 12`` cycles, and two ports drain the
queue. Take the worst case, in which every other buffer that can be ready
when burst X in buffer b completes is ahead of X. The plan is consistent
when, for every such X, the ``ing_sob`` of the next burst naming b comes at
least

``T = (sum of (C_i + 12) over the bursts ahead of X, and X) / 2``

cycles after X completed.

Two buffers for each carrier, used alternately (carrier c uses ``2c`` and
``2c + 1``), meet the rule for full-length bursts at every rate. A
full-length burst is 512 symbols, 5,120 cycles at one symbol in ten. At rate
6/7 (``rate`` 7) it carries at most 877 couples. At eight carriers at most
eight full bursts can complete within one burst length, since each carrier
has only one buffer filling. Those drain in four rounds of two ports,
4 x 889 = 3,556 cycles, which is less than the 5,120 cycles that the
carrier's next burst (into its other buffer) takes before the buffer is
named again. Short bursts that follow a long one shorten that time, so such a
plan must be checked against T. A violation is seen as an overrun.

Launch scheduler
----------------

A decoder port is *free* once its read side has issued the last word read of
its current burst and that burst has reached the gearbox, so bursts follow
back to back and a port holds at most two bursts. In every cycle in which a
port is free and a buffer is ready, the scheduler picks the oldest ready
buffer and gives it to one free port. It picks at most one burst a cycle. In the cycle after a pick, the picked
buffer and port still look ready and free, because the burst table and the
port flags change only at the next edge, so the scheduler leaves them out of
that cycle's pick. A burst that becomes ready at the edge at which a pick
leaves the ready set is younger than every burst still ready.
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
     - bank write register (crossbar grant), lane completion register
   * - 4
     - SRAM write (macro input latch), burst table ready and age matrix
   * - 5
     - launch pick (buffer, port)
   * - 6
     - port read address, first request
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

The table holds for a burst whose claim has been answered before its last
symbol arrives, which is every burst of three symbols or more even when all
lanes start together (lookup and claim take at most about 16 cycles after
``ing_sob``). A shorter burst waits for its claim, up to about eight more
cycles.

Every stage must close in one cycle at the slow corner. The read data of the
macro arrives after the falling edge, so the capture register sits within
about 100 um of the bank's ``dout1`` pins and the bank multiplexer follows
it.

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
between edges. An SRAM access loaded before the reset is either completed by
the macro at the next edge or removed at that edge with ``csb`` inactive,
never half applied. The SRAM pin registers also reset synchronously, with
``csb0`` and ``csb1`` held inactive during reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - All core state is cleared: lanes idle, every buffer free, decoder
       ports empty with ``dec_valid`` low, counters, status and interrupt
       enable cleared, ``apb_irq`` low. Bursts in flight are lost. The plan
       SRAM keeps every entry; a plan write that the core had loaded into the
       pin registers when reset took effect is either written whole or not at
       all. An APB access that the core has not completed ends with
       ``apb_pslverr`` high, and every access during the core reset ends with
       ``apb_pslverr`` high and has no effect.
   * - ``apb_presetn`` alone
     - The APB slave and the APB half of the handshake are cleared and
       ``apb_pready`` stays low. A request that the core has already taken is
       completed by the core, so a plan write is either done whole or not at
       all. The core keeps running: traffic, counters and status are not
       touched. After the reset, the first access waits for the handshake
       of the last one to finish.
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
   * - ``claim_req[c]``
     - lane to burst_table
     - one-cycle pulse, a claim of ``table_buffer[c]`` with the claim fields
       on ``table_fields[c]``
   * - ``claim_ok[c]``, ``claim_fail[c]``
     - burst_table to lane
     - answer one cycle after the pulse
   * - ``done_valid[c]``, ``done_abort[c]``
     - lane to burst_table
     - one-cycle pulse in the cycle after the last entry's grant
       (completion) or the abort marker's grant, ``done_abort`` on its own,
       for ``table_buffer[c]``
   * - ``table_buffer[c][3:0]``, ``table_fields[c][21:0]``
     - lane to burst_table
     - the lane's buffer and fields. With ``claim_req`` the fields are
       couples (9:0), rate (12:10) and slot (18:13), laid out as in
       ``dec_desc``. Otherwise they are the completion fields: symbols
       stored (9:0, 1 to 512), words the port will read (18:10, 1 to 256,
       see *Decoder port*), and the flags short (19), long (20) and
       truncated (21)
   * - ``wr_req[c]``, ``wr_bank[c][2:0]``, ``wr_row[c][8:0]``,
       ``wr_data[c][31:0]``, ``wr_write[c]``, ``wr_last[c]``
     - lane to write_xbar
     - FIFO head; ``wr_write`` 0 for a marker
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
202,266, so the floorplan in use is 2,648.22 x 2,173.28 um at a starting
utilization of 17.39% (run place-8), with channels sized for their wiring
(*rcs2_combiner floorplan*, Die size).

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

1. Every banned instance is replaced by permitted cells of the same
   function. An XOR2, XNOR2 or XOR3 takes the drive-2 cell, a
   ``dlygate4sd`` cell the ``dlymetal6s`` cell of about its delay and a
   ``clkdlybuf4s`` cell the ``clkbuf`` of its drive, each by a change of
   master. A mux4 becomes two mux2 cells on S0 and an output mux2 on S1 of
   the mux4's drive, which keeps the instance's name.
2. Slew, capacitance and fanout are repaired, then setup at ss and hold at
   ss and ff, on the frozen wires extracted with the updated rules and with
   the raised layer RC for new and changed nets.
3. Only new and resized cells are legalized, with every other cell locked,
   and only the nets whose pins changed or moved are routed again. Such a
   net that breaks an antenna rule gets a diode at each gate it drives.
4. Fill and decap are placed again and the supplies connected. The script
   fails if the outline, rows, pins, macros or supply grid differ from the
   frozen database's.

The changed-instance fraction counts the frozen database's standard-cell
instances other than the banned ones that the ECO resizes, moves or
removes, over all such instances, and must be at most 5%. Cells that the ECO
adds, those that stand in for a banned cell among them, are reported beside
the fraction. Fill, decap and tap cells count in neither. ``make eco`` runs
this count with the count of banned instances by cell, which must be zero,
and fails when either is over. ``make banned-report`` counts the banned
instances of a database and of a netlist by cell, which gives the expected
size of the ECO on the frozen design.
