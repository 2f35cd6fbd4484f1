rcs2_combiner interface
=======================

This is what is seen at the ports and registers of ``rcs2_combiner``. The
behaviour behind them is given in the specification (*rcs2_combiner
specification*). N is ``NUM_CARRIERS`` (8). Per-carrier fields are packed
with carrier 0 in the least significant slice, and per-port fields with port
0 there.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south, east corner
     - core clock, 76.8 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, low active
   * - ``ing_valid``
     - in
     - N
     - clk
     - west
     - symbol this cycle
   * - ``ing_sob``
     - in
     - N
     - clk
     - west
     - first symbol of a burst
   * - ``ing_eob``
     - in
     - N
     - clk
     - west
     - last symbol of a burst
   * - ``ing_slot``
     - in
     - 6N
     - clk
     - west
     - time-slot index, with ``ing_sob``
   * - ``ing_scale``
     - in
     - 8N
     - clk
     - west
     - noise scale (unsigned, six fraction bits), with ``ing_sob``
   * - ``ing_llr``
     - in
     - 24N
     - clk
     - west
     - four 6-bit LLRs, LLR j of carrier c in bits 24c+6j+5 to 24c+6j
   * - ``dec_valid``
     - out
     - 2
     - clk
     - east
     - couple valid
   * - ``dec_ready``
     - in
     - 2
     - clk
     - east
     - decoder takes the couple
   * - ``dec_sob``
     - out
     - 2
     - clk
     - east
     - first couple of a burst
   * - ``dec_eob``
     - out
     - 2
     - clk
     - east
     - last couple of a burst
   * - ``dec_llr``
     - out
     - 60
     - clk
     - east
     - six 5-bit LLRs a port: A, B, Y1, Y2, W1, W2 from bit 0 up
   * - ``dec_desc``
     - out
     - 64
     - clk
     - east
     - burst descriptor, 32 bits a port, valid with ``dec_sob``
   * - ``apb_pclk``
     - in
     - 1
     -
     - south
     - APB clock, 25 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - south
     - APB reset, low active
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_pclk
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - south
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - south
     - access ends
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - south
     - access failed (core in reset), valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - apb_pclk
     - south
     - interrupt, high while an enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     - static in func
     - south
     - scan shift enable, clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - clk, apb_pclk
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``apb_pclk``
   * - ``scan_out``
     - out
     - 9
     - clk, apb_pclk
     - south
     - chain outputs; 0 in the RTL, stitched after placement

Ingress
-------

A symbol of carrier c is taken at each rising edge of ``clk`` with
``ing_valid[c]`` high. There is no backpressure. A carrier sends at most one
symbol in ten cycles. ``ing_sob[c]``, ``ing_eob[c]``, ``ing_slot`` and
``ing_scale`` are ignored without ``ing_valid[c]``, and ``ing_slot`` and
``ing_scale`` are ignored without ``ing_sob[c]``. Symbols taken while the core
is in reset, and at the edge at which it leaves reset, are ignored.

Decoder ports
-------------

Each port is a valid/ready stream of couples. A couple is transferred at a
rising edge of ``clk`` at which ``dec_valid[p]`` and ``dec_ready[p]`` are both
high. While ``dec_valid[p]`` is high and ``dec_ready[p]`` low, the couple and
its flags hold. Within a burst, ``dec_valid[p]`` stays high as long as
``dec_ready[p]`` is high. Between bursts it may fall.

The port's burst order follows the launch order: a port delivers its bursts
in the order it was given them. Across the two ports, bursts are launched
oldest first (by the cycle in which their last word was granted to its
bank, then by carrier), but which port takes a burst depends on the decoders' ready
patterns, so the order in which couples of two bursts appear on different
ports is free.

Descriptor
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``couples``
     - from the plan entry
   * - 12:10
     - ``rate``
     - from the plan entry
   * - 18:13
     - ``slot``
     - ``ing_slot`` of the burst
   * - 21:19
     - ``carrier``
     - carrier index
   * - 25:22
     - ``buffer``
     - burst buffer used
   * - 26
     - ``short``
     - the burst brought fewer LLRs than its couples need; the rest are 0
   * - 27
     - ``long``
     - the burst brought more symbols than its couples need
   * - 28
     - ``truncated``
     - the burst had more than 512 symbols; the rest were dropped
   * - 31:29
     - 0
     -

``dec_desc`` of a port is zero except with ``dec_sob``.

APB
---

The slave follows AMBA APB (the protocol of AMBA 3 APB, with
``PREADY`` and ``PSLVERR``). Every access crosses into the core domain, so it
has wait states: about two ``apb_pclk`` cycles for the request to cross, a
few core cycles for the access and two cycles for the answer. ``apb_pready``
rises for one cycle to end the access. A register write completes when the
core loads the register, and a plan write when the core loads the plan
SRAM's pin registers, after which the macro writes it whatever resets follow.
An access ends with ``apb_pslverr`` high, and has no effect, when the core is
in reset before it completes. Otherwise ``apb_pslverr`` is low. The APB half
sees the core's reset state through a synchronizer, so an access that starts
within two ``clk`` cycles plus three ``apb_pclk`` cycles after ``rst_n``
rises may still end with ``apb_pslverr``, and has no effect then. An access
that starts later is served. Unmapped addresses read as zero and ignore
writes.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52C2_0180
     - [31:16] 0x52C2, [15:8] version 0x01, [7:4] N, [3:0] 0
   * - 0x004
     - ``STATUS``
     - W1C
     - 0
     - sticky: [0] OVERRUN, [1] DISABLED, [2] ABORT, [3] STRAY, [4] TRUNC,
       [5] SHORT, [6] LONG
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [6:0] enable of each STATUS bit into ``apb_irq``
   * - 0x00C
     - ``BUFFER_STATE``
     - RO
     - 0
     - [2b+1:2b] state of buffer b: 0 free, 1 filling, 2 ready, 3 reading
   * - 0x010
     - ``COUNT_DROP``
     - RO, write clears
     - 0
     - [15:0] overrun bursts, [31:16] disabled-entry bursts
   * - 0x014
     - ``COUNT_FRAME``
     - RO, write clears
     - 0
     - [15:0] aborted bursts, [31:16] stray symbols
   * - 0x018
     - ``COUNT_LENGTH``
     - RO, write clears
     - 0
     - [15:0] truncated bursts, [31:16] short bursts
   * - 0x01C
     - ``COUNT_BURST``
     - RO, write clears
     - 0
     - [15:0] long bursts, [31:16] bursts launched
   * - 0x800 to 0xFFC
     - ``PLAN[e]``
     - RW
     - not reset
     - plan entry e = ``paddr[10:2]``, see the specification

Reserved bits read as zero and ignore writes. Counters saturate at
0xFFFF. ``apb_irq`` is high while ``STATUS & IRQ_ENABLE`` is not zero. It
changes one ``clk`` cycle plus one to two ``apb_pclk`` cycles after that
value changes.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - Event sets a STATUS bit, APB write clears it
     - the bit stays set
   * - Event counts, APB write clears the counter
     - the counter becomes the number of events counted in that cycle
   * - Lookup of plan entry e, APB write of entry e
     - the lookup waits one cycle and returns the new entry
   * - Lookup of entry e, APB read of entry e
     - both return the stored entry
   * - Lookups from several lanes
     - one a cycle, oldest first by the cycle in which each lane raised its
       lookup and lower carrier first within a cycle. A lookup held by an
       APB write of its entry keeps its age.
   * - Claims of several lanes
     - taken one a cycle, oldest first by the cycle in which each lane
       raised its claim and lower carrier first within a cycle. A claim
       waits at most seven cycles.
   * - Claims of one free buffer by two lanes
     - the claim taken first gets the buffer; the other is an overrun
   * - Words of several lanes for one bank
     - the last entry of a burst (last word or completion marker)
       and any entry that lost the bank in the previous cycle first, in
       round robin among them, otherwise round robin; a last entry waits at
       most seven cycles and any other entry at most eight
   * - Reads of both ports on one bank
     - fewer words held or in flight first, alternating on a tie
   * - Completions of several lanes
     - taken one a cycle, oldest first by the cycle in which each lane
       raised its completion, lower carrier first within a cycle; a
       completion waits only for older completions, at most seven cycles
   * - Aborts of several lanes
     - taken one a cycle, oldest first by the cycle in which each lane
       raised its abort and lower carrier first within a cycle, at most
       seven cycles. Aborts never delay a completion.
   * - Bursts of several lanes complete in one cycle
     - the lower carrier is older and launches first
   * - All eight lanes complete in one cycle
     - the completions are taken in carrier order over eight cycles, so
       carrier k's burst becomes ready k cycles after carrier 0's; bursts
       launch in carrier order as ports become free, and no symbol is lost
   * - Completion, abort and claim of three lanes in one cycle
     - each takes its own path in that cycle; none delays another
   * - Claim of a buffer whose completion or abort has just been taken,
       or that a port is releasing
     - overrun: the claim is judged in the cycle in which the completion or
       abort register or ``release_valid`` holds that buffer, and sees it
       filling or reading; a claim judged one cycle later finds an aborted
       or released buffer free
   * - Abort of a lane's burst and the claim of its next burst
     - the claim waits until the abort has been taken, so a new burst that
       names the aborted buffer gets it
   * - Completion of a lane's burst and the claim of its next burst
     - the claim does not wait for the completion; a new burst that names
       the completing buffer is an overrun
   * - A lane's event waits on its path
     - the lane still takes, scales and packs every symbol, looks up the
       entries of its next bursts and raises their claims in order unless
       its own abort waits; a burst's words wait in its FIFO until the
       burst is the lane's oldest and its claim is answered
   * - Claims of one lane's bursts
     - raised in the order of the bursts, the next from the cycle in which
       the previous one is answered, whether or not the previous burst's
       words have been written
   * - Completion of a lane while its previous completion waits
     - held in the lane's second end slot and raised on the bus in the
       cycle after the waiting completion is taken; a third completion
       waits in the lane FIFO
   * - Abort and completion of one lane
     - on separate buses and paths, neither waits for the other
   * - Two ports free, bursts ready
     - one pick a cycle, oldest burst, port by the scheduler's preference
   * - APB access while the core is in reset
     - ends with ``apb_pslverr``, no effect

After a core reset no request is older than another, and the write
crossbar's round robin on each bank starts at carrier 0. The first tie on
each bank goes to port 0.
