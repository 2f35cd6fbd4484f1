rcs2_combiner verification plan
===============================

The block is verified by a self-checking top-level testbench that reads
vectors written by the reference model, by model checking of the burst-buffer
protocol, and by the sign-off command's simulation, coverage, mutant,
equivalence and crossing checks. The testbench is written from the
specification (*rcs2_combiner specification*) and the interface description
(*rcs2_combiner interface*), not from the RTL.

Reference model
---------------

``model/rcs2_model.py`` is a transaction-level model, bit-exact at the
decoder ports. It takes the plan and the bursts of each carrier and gives,
for every burst that reaches a decoder port, its descriptor and its couples,
and the final values of the counters and the status register. It does not
model cycle timing. Scenarios that depend on timing (overruns, aborts,
resets) are built with enough margin that the outcome is certain, and the
testbench measures timing itself.

``tests/cases/generate.py`` runs the model and writes each vector set into
``tests/cases/SET/``. The files are generated and committed with
their generator.

Vector files
------------

All files are read by ``$readmemh``, one record a line.

``stimulus.hex`` holds records of 96 bits (24 hex digits), in order of
``cycle``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:72
     - ``cycle``, the core cycle after the end of the first reset at which
       the record is applied (APB records: not before it)
   * - 71:68
     - ``kind``: 0 symbol, 1 APB write, 2 APB read and compare, 3 core reset,
       4 APB reset, 15 end of stimulus
   * - 67:64
     - symbol: carrier
   * - 63
     - symbol: ``sob``
   * - 62
     - symbol: ``eob``
   * - 61:56
     - symbol: ``slot``
   * - 55:48
     - symbol: ``scale``
   * - 47:24
     - symbol: ``llr``
   * - 43:32
     - APB: address
   * - 31:0
     - APB: write data or expected read data; reset: length in cycles of its
       own clock

Cycle 0 is the first rising edge of ``clk`` after the first ``rst_n``
release. For a set that a run plays after another one, it is the first
edge after the set starts, eight cycles after the release of the core reset
between the two sets. APB records wait also until that release has crossed into the APB
domain, since an earlier access ends with ``apb_pslverr`` by design. APB
records are issued one at a time, in file order.

``expected.hex`` holds 32-bit words. Each expected burst is its descriptor
word (as on ``dec_desc``) followed by one word for each couple (the port's
30-bit ``dec_llr`` slice in bits 29:0). The file ends with ``FFFFFFFF``. In runs with a core reset it holds only
the bursts that start after the last core reset. The testbench checks
earlier bursts against its own copy of the scaling, packing and depuncturing
rules.
The testbench matches a burst that starts on either port to the oldest
outstanding expected burst with the same carrier, slot and buffer.

``final.hex`` holds the expected register values at the end of the run, in
the order ``STATUS``, ``COUNT_DROP``, ``COUNT_FRAME``, ``COUNT_LENGTH``,
``COUNT_BURST``.

Testbench runs
--------------

A run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. Most runs play the vector set of their own name and then, in
some runs, traffic that the testbench builds itself after a core reset. The
runs ``lane7_latency`` and ``event_paths`` play several vector sets in turn,
with a core reset of 20 cycles between two sets, and judge each set by its
own checks before the next one starts. Every set can also be run alone as
``+test=SET``. The sign-off bench (``design.json``) and ``make bench`` run
the twelve runs of the table.

The latency figure counts bursts that met no other burst for a port (no
other burst ready or being launched, a port free, ``dec_ready`` high) and
that last at least 16 cycles from first to last symbol, since a shorter burst
waits for its claim (specification, *Pipeline and latency*).

.. list-table::
   :header-rows: 1

   * - Run
     - Vector sets
     - What it shows
   * - ``workload``
     - ``workload``
     - every carrier at one symbol in ten cycles, back to back, aligned and
       unaligned slots, every rate, decoder ready patterns; prints
       ``FIGURE couple_gaps``, ``FIGURE lost_symbols`` and
       ``FIGURE launch_latency_max``
   * - ``rates``
     - ``rates``
     - every rate, couple counts at every phase of each pattern, scale and
       LLR extremes, bursts of 1, 2, 511, 512 and 513 symbols, short and long
       bursts
   * - ``errors``
     - ``errors``
     - overrun with untouched neighbours, disabled entry, zero couples,
       abort before and after the claim, stray symbols, counters, status and
       ``apb_irq``; aborts of every lane in every buffer at seven offsets
       from the burst start, each followed by a burst into the same buffer;
       lookup order, where lanes that start together name one free buffer
       and only the lowest of them gets it, whichever lane was served last; three
       one-symbol bursts ten cycles apart on every lane, the second disabled
       or aborted; a lane whose first lookup is served last of eight; a
       counter held at its ceiling of 0xFFFF and then cleared
   * - ``apb``
     - ``apb``
     - every register, write-one-to-clear, counter clear, unmapped
       addresses, plan writes and reads during traffic, lookups that meet a
       write of the same entry; one-symbol bursts swept across a plan write
       of their own entry, whose first couple must come 19 cycles after the
       symbol, or 20 when the lookup waits for the write; 64 random
       transfers back to back with ``apb_psel`` held high between them
   * - ``reset_core``
     - ``reset_core``
     - core reset alone in mid-traffic and in each cycle of a plan write and
       of a plan read, then every plan entry read back; an access in the
       first cycle after the reset; a core reset starting as one access ends,
       with the next access back to back, which must end with
       ``apb_pslverr`` and leave no trace
   * - ``reset_apb``
     - ``reset_apb``
     - APB reset alone in mid-traffic and in each cycle of the handshake;
       traffic unharmed; an access in the first cycle after the reset; with
       ``test_mode`` high, a core reset that clears ``dec_valid`` before the
       next edge
   * - ``reset_min``
     - ``reset_min``
     - both resets at their minimum lengths, alone and together, from a
       random state, in each cycle of a transfer between the clocks
   * - ``stalls``
     - ``stalls``
     - random and long ``dec_ready`` stalls; a port draining a tail while
       the other is idle; a decoder that stalls after taking a burst
       (design review, finding 2); two read ties in a row on each bank,
       which must go to different ports (see *Mutants*)
   * - ``review``
     - ``review``
     - aligned last words on one bank (finding 1), two lanes' last words on
       one bank, slots 0 and 63 of carriers 0 and N-1 (finding 4), two
       rate-1/3 bursts completing together with both ports empty
   * - ``descriptors``
     - ``descriptors``
     - every lane into every buffer twice, with complementary couples
       (682 and 341), rates and slots, so that each claim bit of each
       buffer's descriptor is seen at 0 and at 1 from each lane, 256 bursts
   * - ``lane7_latency``
     - ``lane7_short``, ``lane7_after_all``
     - lane 7 alone, then lane 7 looked up last of eight lanes that start
       together, with bursts of 1 to 20 symbols; each first couple must come
       exactly at the specification's figure for its length (19, 11 and 12
       cycles alone, 26, 16 and 12 served last, 12 from four symbols), and
       the figures over 12 cycles are printed as misses of the requirement
   * - ``event_paths``
     - ``all_complete``, ``abort_flood``, ``record_hold``,
       ``record_chain``, ``event_meet``
     - all eight lanes completing in one cycle six times, launched in
       carrier order with the two oldest on different ports; seven lanes
       aborting every ten cycles beside lane 7's bursts, with no symbol of
       lane 7 lost, 12 cycles from four symbols, and every abort counted;
       each lane in turn sending four one-symbol bursts ten cycles apart,
       the first looked up last of eight and the second claimed in the
       cycle in which the seven other lanes begin to raise claims one a
       cycle, with every burst delivered and no overrun (a round-robin
       claim order held the second record 21 cycles, and two records
       dropped the fourth burst); lane 3 sending one-symbol bursts ten
       cycles apart while six lanes claim a held buffer every twelve cycles,
       with every burst of lane 3 delivered (a round-robin claim order
       held each record two cycles longer a round, and three records
       dropped a burst); 99 completions
       that meet an abort and a claim within 12 cycles; then claims swept
       across another lane's abort and a port's release of the buffer that
       they name, which must turn from overrun to taken once;
       two abort storms on all eight lanes (random spacing, then aligned
       every ten cycles, 2,400 bursts each), after which every completed
       burst has been delivered, every abort counted, no claim was an
       overrun and every buffer is free; an abort that meets its burst's
       claim answer while the lane's completion waits on the end path,
       whose buffer the next burst must get; and bursts on every lane
       aborted while their claims wait on the claim path, with aborts and
       lookups timed apart so that claims released by lookups and by
       aborts meet; last, lane 7 sending one-symbol bursts ten cycles apart
       while lanes 0 to 6 start a burst on a disabled entry every twelve
       cycles, with every burst of lane 7 delivered (set ``lookup_chain``,
       which fails on the RTL with one lookup in flight a lane, whose lane 7
       dropped its eleventh burst for want of a record)

The twelve runs took 18.2 s together, from 0.09 s (``review``) to 5.94 s
(``reset_min``), in the bench check of ``signoff run
signoff/rcs2_combiner.toml --only lock,design,bench,coverage,mutants`` on
commit 27d829b (the simulator's wall time in each run's log). The sign-off
bench allows 40 s.

Protocol models
---------------

The Murphi models of the burst-buffer protocol (*rcs2_combiner protocol
check*) found three cases that a design could get wrong. Each is a rule of
the specification and is exercised by a testbench run:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - one burst picked twice when both ports are free, because the pick
       takes effect only at the next edge
     - ``review`` (two bursts completing together with both ports empty)
   * - a lane's claim for the buffer of its own aborted burst seen as an
       overrun when it follows the abort pulse too closely
     - ``errors`` (abort after the claim whose next burst names the same
       buffer)
   * - a buffer released when its last read is requested rather than
       granted, so a new burst's write can meet the read
     - ``stalls`` and ``workload`` (bank collisions between the ports)

Property proof
--------------

``make proof`` proves on ``ingress_lane`` by k-induction (SymbiYosys,
smtbmc with z3, depth 10) that a lane never holds ``claim_req`` while its
own abort waits on the end path (``end_req`` with ``end_abort``), and that
the claim bus and the end bus keep their fields while their events wait.
Two lane invariants make the properties inductive: ``claim_req`` never
stands beside ``claim_wait``, the write context or a held abort, and
``claim_wait`` never beside the write context or a held abort. Every input
is free except that ``wr_grant``, ``claim_accept`` and ``end_accept`` come
only with their requests, and the run starts in reset. The clock gates are
modelled as passing the clock. ``make proof`` passed
(``successful proof by k-induction``, about 1 s). The same target then
checks a copy of the lane whose claim leaves out the guard against its own
waiting abort (task ``mutated``, a bounded check of 20 steps), and fails
unless that check finds the first property broken, which it does at step
12. The task ``unbound``, which drops the rule for ``wr_grant``, passes its
12 steps on this lane and is no longer run.

Coverage
--------

The figures of this section and the next come from run signoff-func-17,
``signoff run signoff/rcs2_combiner.toml --only
lock,design,bench,coverage,mutants`` on the RTL with several lookups in
flight a lane (commit 45ecfa2), on the twelve runs of the table.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Bar
   * - Lines
     - 98.6% (874 of 886)
     - 90%
   * - Branches
     - 97.8% (315 of 322)
     - 90%

Two exclusions in ``signoff/rcs2_combiner.toml`` leave out three of 459
points in ``ingress_lane``, each with its reason: the full lane FIFO and a
lookup request withdrawn before it is taken. Not reached are the claim
path's branch for two claims that both waited (no run makes two claims wait
together), in the lane the youngest of three records and the deferred drop
of a disabled entry of the middle record (no run holds three records with
the oldest held after its lookup), the ``ing_sob`` that finds every record
busy, the claim withdrawal and the abort held behind a waiting completion.
The last two were reached in run signoff-func-14, before the lane raised
lookups without waiting for earlier entries, since the sweeps of
``event_paths`` time aborts against the lookups. The full-records branch
was entered by ``lookup_chain`` on that RTL, whose run failed there (run
signoff-func-16, in which the coverage check measured nothing). On the RTL with two records and round robins
(commit 27d829b) every line and branch was reached.

The lane's claim withdrawal (``claim_req`` while its burst is aborted before the
claim path takes it) is reached only by the claim-withdrawal sweep of
``event_paths``. A copy of the testbench that also watched the lanes' claim
requests (not committed) found no withdrawal in the two abort storms, run
there with 3,200 bursts each, and no cycle in which a claim waited on the
claim path in twelve aligned storms with other lane phases, on the RTL with
round robins. A claim waits only when two lanes raise claims in one cycle,
and lookups and aborts, which release the claims, are each served one a
cycle. The sweep times the two paths apart, and that copy counted ten
withdrawals in it. The abort held behind a
waiting completion (``direct_abort`` with ``end_req``) is reached by the
held-abort sweep.

Mutants
-------

On the present RTL (run signoff-func-17) the mutants check caught 25 of 30
over all modules against a bar of 26, and 17 of 20 in the control logic
against 14, so the check fails and is listed in ``signoff/pending`` with its
survivors. Two of them are in the new logic and no run reaches them: an age
bit of the claim path's lane pair 0 and 4, and the deferred drop of the middle
record. The rest of this section is on the earlier RTL.

On the RTL with two records and round robins, the mutants check caught 27 of
30 mutants drawn over all modules, one more being proved equivalent, against
a bar of 26. In the control logic it caught
18 of 20 (one proved equivalent, one set aside by the command's rule for RAM
pins) against a bar of 14. On the RTL of synth-7, with the restructured
write crossbar, the same check (``signoff run --only
design,bench,coverage,mutants``, run signoff-xbar-2) caught 27 of 30 and 17
of 20. The draw follows the RTL, so the control mutants are numbered anew
there. The numbers below are those of the later run's
``mutants/mutants.csv``, and 98 and 106 are the earlier run's 96 and 104. The same check on the testbench before the
one-symbol sweep of ``apb`` and the read ties of ``stalls`` caught 25 of 30.
Each of the two tests was first seen to fail on a copy of the RTL with its
mutation applied and to pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 3
     - ``read_xbar``: ``!last_tie_second[k]`` inverted for bank 5, so port 1
       wins every tie on that bank instead of alternating
     - Caught by ``stalls``. A tie needs both ports on one bank with equal
       counts of held and in-flight words, and a read that loses shows at
       the ports only while its burst waits for its first two words. The
       run parks port 0 with ``dec_ready`` low on a burst of three couples
       in one word, which stays held while its first two couples fill the
       output and skid registers. Bursts of carriers k - 1 and k then end a
       cycle apart and go to port 1 and, a cycle later, to port 0, so the
       second read of the first burst and the first read of the second ask
       for bank k with one word held each. The first burst's first couple
       comes 12 cycles after its last symbol when port 1 wins the tie and 13
       when it loses, and two such ties in a row must give both. The pair
       is made on every bank, since the mutant changes bank 5 alone, where
       it gives 12 twice.
   * - 9
     - ``apb_cdc``: ``busy`` stuck at 0 in ``access_req``
     - Caught by ``apb``. The core repeats an access until it has answered
       it. A register access then takes effect one cycle later with the same
       answer, which the interface leaves free, but a plan write is issued
       three times, and a lookup of its entry waits up to three cycles
       instead of one. A one-symbol burst shows every cycle of that wait in
       its first couple, which came 22 cycles after the symbol instead of 19
       or 20.
   * - 19
     - ``read_xbar``: ``capture_bank`` never reset
     - Not reachable. The bank tag is loaded at every edge and used only
       with ``capture_valid``, which is reset, so a word reaches a port
       only two edges after its read with a freshly loaded tag
       (specification, *Pipeline and latency*).
   * - 20
     - ``ingress_lane``: bit 2 of a record's entry count stuck at 0
     - Not reachable. A record holds four entries only when the lane FIFO
       is full, which one symbol in ten cycles never allows (specification,
       *Lane FIFO depth*, and the coverage exclusion of the full FIFO).
   * - 29
     - ``ingress_lane``: ``record_figured`` stuck at 1
     - Not reachable. The figures reach the lane three edges after the
       entry (edge 8) and the write context is loaded at edge 10 at the
       earliest, so a record always holds its figures before its last word
       can be offered (specification, *Time-slot plan* and *Pipeline and
       latency*).
   * - 97
     - ``write_xbar``: bank 0's pick of lane 4 among the lanes above the one
       served last stuck at 0 (control)
     - Survives, and is not equivalent. Lane 4's ordinary word waits on
       bank 0 until another lane's last word moves ``last_served`` past it,
       one cycle in run xbar-bubble-1, and no symbol is lost. The
       testbench's lanes mostly reach a bank in descending carrier order,
       so lane 4 seldom finds bank 0 last served by a lower carrier, and the
       one-cycle delay of an ordinary word does not reach the ports'
       timing checks. Whether a legal input shows it at the ports was not
       settled. A run with lanes offset by one word slot would catch it,
       and the testbench is locked in this round.
   * - 98
     - ``apb_cdc``: the request of an access pending during a core reset
       stuck at 0 (control)
     - not analysed
   * - 106
     - ``ingress_lane``: ``keep[0]`` stuck at 1 in the allocation index
       (control)
     - not analysed

The verdicts for 19, 20 and 29 are arguments from the specification, not
proofs. The command did not prove any of the six survivors equivalent.
