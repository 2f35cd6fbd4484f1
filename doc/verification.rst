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
       which must go to different ports (see *Mutants*); the port
       preference by ``dec_ready``: with both ports empty, a burst goes to
       the one port whose ``dec_ready`` is high, and with neither port
       empty, a burst goes to the port with fewer words held, not to the
       port whose ``dec_ready`` is high (see *One-line faults outside
       the draw*)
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
       ``record_chain``, ``lookup_chain``, ``lookup_lag``,
       ``claim_abort``, ``claim_age``, ``end_slots``, ``event_meet``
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
       dropped a burst); 99 completions that meet an abort and a claim
       within 12 cycles; lane 7 sending one-symbol bursts ten cycles apart
       while lanes 0 to 6 start a burst on a disabled entry every twelve
       cycles, with every burst of lane 7 delivered (``lookup_chain``,
       which fails on the RTL with one lookup in flight a lane, whose lane 7
       dropped its eleventh burst for want of a record); the same with lane
       5 against starts every eleven cycles (``lookup_lag``, see below);
       an abort of lane 7's open burst swept across its claim, which meets
       the claim waiting on the claim path and, later, the claim's answer
       while the lane's completion waits on the end path, with the aborting
       burst given the open burst's buffer (``claim_abort``); and lanes 0
       and 4 claiming one free buffer while both wait on the claim path,
       where the older claim, or lane 0's when both were raised in one
       cycle, must get it and the other is an overrun, then lanes 2 and 5
       waiting together, which must both be served, and lane 7 claiming a
       buffer as its previous claim is answered, before that burst's word
       is written, two cycles ahead of lane 1's claim of the same buffer,
       which must be the overrun (``claim_age``); and
       each lane in turn raising a completion, and in two more rounds an
       abort, while its previous completion waits on the end path behind
       the seven other lanes' completions, so that the event is held in the
       second end slot, with lane 7's two completed bursts in different
       buffers and of one and two symbols, short and long (``end_slots``)

Set ``event_meet`` is followed, when it is the last set of a run, by the
testbench's own traffic: claims swept across another lane's abort and a
port's release of the buffer that they name, which must turn from overrun
to taken once; two abort storms on all eight lanes (random spacing, then
aligned every ten cycles, 2,400 bursts each), after which every completed
burst has been delivered, every abort counted, no claim was an overrun and
every buffer is free; an abort that meets its burst's claim answer while
the lane's completion waits on the end path; and bursts on every lane
aborted while their claims wait on the claim path. ``event_meet`` is
therefore the last set of ``event_paths``. The set ``claim_abort`` reaches
the claim withdrawal and the abort held behind a completion as well, from
vectors.

The sets ``lookup_lag``, ``claim_abort``, ``claim_age`` and ``end_slots``
were each seen to fail, played alone (``+test=SET``), on a copy of the RTL
that lacks what they test, and to pass on the present RTL:

.. list-table::
   :header-rows: 1

   * - Set
     - RTL copy
     - Failure
   * - ``lookup_lag``
     - ``rtl/`` of commit f27a9ef, one lookup in flight a lane
     - ``expected burst 00684801 (carrier 5, slot 2, buffer 1) never
       started``
   * - ``claim_abort``
     - a lane that keeps a claim when its burst is aborted before the claim
       path takes it
     - ``port 1 started burst 03f8683c (carrier 7, slot 3, buffer 15) that
       no expected burst matches``
   * - ``claim_abort``
     - a lane that drops the abort of a burst whose claim answer comes while
       its completion waits
     - ``expected burst 03f88c01 (carrier 7, slot 4, buffer 15) never
       started``
   * - ``claim_age``
     - the age bit of the claim path's lane pair 0 and 4 inverted
       (mutant 26 of run signoff-func-17)
     - ``port 1 started burst 02404801 (carrier 0, slot 2, buffer 9) that
       no expected burst matches``
   * - ``claim_age``
     - lane 7's claim search reading the sent flag of the record one place
       after the head with bit 0 of the head index at 0 (mutant 1 of run
       signoff-func-22)
     - ``port 0 started burst 03c8e801 (carrier 1, slot 7, buffer 15) that
       no expected burst matches``
   * - ``end_slots``
     - lane 1's second end slot never filled (control mutant 101 of run
       signoff-func-20)
     - ``expected burst 00c8b801 (carrier 1, slot 5, buffer 3) never
       started``
   * - ``end_slots``
     - lane 3's abort bit in the second end slot loaded in every cycle
       (mutant 20 of run signoff-func-20)
     - ``port 1 started burst 05d8c83c (carrier 3, slot 6, buffer 7) that
       no expected burst matches``

Set ``end_slots`` fills the second end slot 26 times, three times on every
lane and twice more on lane 6, whose burst beside lane 7's also waits. A
copy of the lane that reports each fill (not committed) showed the
completion held there for three cycles on lanes 0 to 6 and two on lane 7,
and each abort for one or two. Before the set, only lane 7's second slot
was filled in the twelve runs, and only with an abort (five times in
``claim_abort`` and three times in the traffic after ``event_meet``).
These counts, and the two mutants above, are of the lane of commit ec5546d,
whose aborts shared the end slots. On the present lane an abort never
enters the second slot, so only the completions of the set's first round
can fill it, and the fills were not counted again.

The twelve runs took 36.8 s together, from 0.16 s (``review``) to 12.2 s
(``reset_min``), with 3.76 s for ``event_paths``, in the bench check of run
signoff-func-19 (the simulator's wall time in each run's log, on a machine
shared with a route and another sign-off run). The sign-off bench allows
40 s. Run signoff-func-18, without the traffic after ``event_meet``, took
28.1 s, with 1.37 s for ``event_paths``.
In the bench check of run signoff-func-21 (commit a70ebdf, with set
``end_slots``) the twelve runs took 20.2 s, with 2.75 s for
``event_paths``.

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

The models follow the abort bus of the present lane. Run model-7 (``make
-C formal model``) found no error in either model (message model 362,721
states in 59 s, pipeline model 668,753 states in 139 s), and run
model-faults-7 (``make -C formal model_faults``) saw all eight planted
faults fail with their property, on a machine shared with other runs.

Property proof
--------------

``make proof`` proves on ``ingress_lane`` by k-induction (SymbiYosys,
smtbmc with z3, depth 10) that a lane never holds ``claim_req`` while its
own abort waits (``abort_req``), and that the claim, completion and abort
buses keep their fields while their events wait. Lane invariants make the
properties inductive: ``claim_req`` never stands beside ``claim_wait``, the
write context or a waiting abort, the abort of a claimed burst never meets
a claim or another abort, the open burst is not sent while an abort or an
orphaned claim waits, and the FIFO holds exactly the entries of the records
in record order, with no marker but completion markers. Every input is free
except that ``wr_grant``, ``claim_accept``, ``end_accept`` and
``abort_accept`` come only with their requests, no entry meets a full FIFO
(the bound of *rcs2_combiner specification*, Burst records), and the run
starts in reset. The clock gates are modelled as passing the clock. The
same target then checks a copy of the lane whose ``abort_waits`` leaves out
``abort_req`` (task ``mutated``, a bounded check of 20 steps), and fails
unless that check finds the first property broken. Run proof-9 passed:
``successful proof by k-induction`` in 43 min 30 s, and the mutated lane broke
the first property at step 16 (4 min 34 s), both on a loaded machine.

Coverage
--------

The figures of this section and the next come from run signoff-func-19,
``signoff run signoff/rcs2_combiner.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 2e2ab38, which holds
the RTL with several lookups in flight a lane (commit 45ecfa2), the sets
``lookup_lag``, ``claim_abort`` and ``claim_age``, and ``event_meet`` as the
last set of ``event_paths``, on the twelve runs of the table. Every check
of that run passed, and no other check of the command was run. Run
signoff-func-18 (commit 4aaebe9) played the three sets with ``event_meet``
before them, and run signoff-func-17 had none of them:

.. list-table::
   :header-rows: 1

   * - Measure
     - signoff-func-17
     - signoff-func-18
     - signoff-func-19
     - Bar
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     -
   * - Simulation time of the twelve runs
     - 23.2 s
     - 28.1 s
     - 36.8 s
     - 40 s
   * - Lines
     - 98.6% (874 of 886)
     - 99.3% (880 of 886)
     - 99.3% (880 of 886)
     - 90%
   * - Branches
     - 97.8% (315 of 322)
     - 98.8% (318 of 322)
     - 98.8% (318 of 322)
     - 90%
   * - Mutants, all modules
     - 25 of 30
     - 26 of 30
     - 26 of 30
     - 26
   * - Mutants, control logic
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 14

Two exclusions in ``signoff/rcs2_combiner.toml`` leave out three of 459
points in ``ingress_lane``, each with its reason: the full lane FIFO and a
lookup request withdrawn before it is taken.

On the RTL with two end slots, run signoff-func-21 (commit a70ebdf) covered
913 of 923 lines (98.9%) and 327 of 332 branches (98.5%), the same points
as run signoff-func-20 (commit 6cfb60a), which did not play ``end_slots``.

Set ``claim_abort`` reaches the lane's claim withdrawal and the abort held
behind a waiting completion, and so does the testbench's own traffic after
``event_meet``. On the RTL with three records, set ``claim_age`` also
reached the claim path's branch for two claims that both waited; on the
present RTL it does not (below).

On the RTL with eight records (run signoff-func-22) 916 of 926 lines and
327 of 332 branches are covered. Four branch points of the lane are not
reached, and all of them need a lane to hold three records or more: the
marking and the later drop of a record between the oldest and the youngest
whose plan entry is disabled or whose claim fails (``defer_disabled``,
``defer_overrun`` and ``drop_deferred``), and the ``ing_sob`` that finds
every record busy. No bench run holds three records, and the lane search
(``tests/lane_search``) and the record search reach these points only
outside the bench. The burst table's branch for two claims that have both
waited a cycle is not reached either, because claims now wait in the claim
path only when two of their three sources (an entry's return, the answer of
the lane's previous claim, the lane's own abort taken) meet in one cycle.
These points stand as a miss.

Lane bound
----------

The record bound of *rcs2_combiner specification*, Burst records, is derived
there from the arbiters' waits. The checks below hold one lane, apart from
the rest of the block, to that derivation, with its requests served within
the same waits.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result
   * - lane search (``tests/lane_search/search.py`` on the harness built by
       ``tests/lane_search/run.sh``), run lane-search-3
     - 30,000 runs of 200,000 cycles, each in its own traffic mix drawn from
       its seed: waits random, or either zero or at their maximum; aborts of
       claimed bursts and of bursts whose claims are in flight, held
       starts, disabled entries and failed claims; fails a run on any
       derived bound (records, FIFO, claim answer, abort, entry grant) or on
       an abort of the wrong buffer
     - no failing run; at most a hold of 33 cycles after a burst's end
       against 34, claims answered by cycle 24 and aborts taken within 8
       cycles (both exactly the derived bound), entries granted within 31
       cycles of entering the FIFO against 32, at most four FIFO entries;
       with a symbol every three cycles 6 runs of 6 fail
   * - ``make -C formal lane_bound`` (``formal/lane_bound``), tasks
       ``prove`` and ``prove_ctl`` (abc pdr)
     - no ``ing_sob`` finds every record busy, no entry meets a full FIFO,
       no record is held 34 cycles after its burst's end
     - undecided: run lane-bound-3 ran both tasks side by side for 2 h 0 min
       and was stopped without a proof or a counterexample, so the bound rests
       on the derivation and the search
   * - ``make proof`` (``formal/table_bus``)
     - k-induction of the claim, completion and abort buses and of the
       lane's own abort
     - see *Property proof*

Before the abort bus, on the lane of commit ec5546d, the same search found a
record held 75 cycles after its burst's end (seed 209023, waits either zero
or at their maximum), all eight records busy two cycles after an
``ing_sob`` and eight FIFO entries, so the 70 cycles that eight records
covered there did not hold. The abort of a claimed burst then waited for
the burst's words and marker to pass the write crossbar and the end bus,
and the next claim waited for the abort.

Mutants
-------

The RTL with the abort bus (*rcs2_combiner specification*, Event paths) has
a draw of its own. Run signoff-func-25 (``signoff run
signoff/rcs2_combiner.toml --only lock,design,bench,coverage,mutants -j 4``)
caught 25 of 30 mutants over all modules against a bar of 26, and 16 of 20
in the control logic against 14, so the mutant check stands in the pending
list. Its lock, design, bench and coverage checks passed (lines 98.5%,
branches 97.8%), and its twelve runs took 65 s together on a loaded
machine.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 18, 19
     - ``record_words`` of lane 5 and the read crossbar's ``capture_bank``
       never reset
     - Not observable: each is loaded before it is read.
   * - 21
     - ``ingress_lane``: a failed claim of lane 7's record between the
       oldest and the youngest is not deferred
     - Not caught. A set that aims lane 7's failed claim at that position
       (lane 6 holding the named buffer, lane 7's lookup served last, up to
       six lanes delaying it) answered the claim 2 to 3 cycles after the
       older record was freed, in every round. The set was not kept. No
       legal input that reaches the position is known.
   * - 28
     - ``burst_table``: the claim path's age bit of lanes 0 and 4 inverted
     - Not caught. The bit decides only in a cycle in which the claims of
       lanes 0 and 4 have both waited. A claim is raised five cycles after
       its lookup is picked, and lookups are picked one a cycle, so on this
       RTL claims reach the claim path one a cycle and none waits unless a
       lane's own abort has held its claim back. A copy of the bench that
       prints the claim path's state (not kept) saw no waiting claim in
       fourteen sets, ``claim_age`` among them, and 1,500 random and 48
       shifted rounds with aborts, and 81 variants of ``claim_age``'s
       rounds, passed with the mutant made by hand and never had the claims
       of lanes 0 and 4 wait together.
   * - 29
     - ``ingress_lane``: a disabled entry of lane 5's record between the
       oldest and the youngest dropped at once
     - Not caught. For lane 5's disabled entry to return while an older
       record is still held and a younger one has started, its lookup must
       wait six cycles behind seven other lanes, and those lanes' starts
       then leave the older burst's word nothing to wait for, so the older
       record is freed about four cycles too early. 194 rounds of probe
       sets (not kept), built around that timing and at random, passed with
       and without the mutant made by hand, and a monitor of lane 5 saw no
       disabled entry return in that position.

The rest of this section is of the lane of commit ec5546d and earlier.

On the RTL with eight records a lane (commit d7fad1b), run signoff-func-22
caught 25 of 30 mutants over all modules against a bar of 26, and 17 of 20
in the control logic against 14, one more being proved equivalent. The last
two rounds of set ``claim_age`` were added for its survivor 1. The copy of
the bench that the command built for that run, with the mutant selected,
fails ``claim_age`` with the same message as a copy of the lane with the
change made by hand (see *Testbench runs*), and passes it with no mutant.
Run signoff-func-23 (``signoff run signoff/rcs2_combiner.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit e15b945, with the same
draw) caught 26 of 30, mutant 1 in ``event_paths``, and 17 of 20 in the
control logic. Its bench, coverage and mutants checks passed, and no other
check of the command was run. The twelve runs took 25.5 s together in its
bench check, with 3.1 s for ``event_paths``. Run signoff-func-24, the same
command with the port preference case in ``stalls`` (see *One-line faults
outside the draw*), caught the same 26 of 30 and 17 of 20 with the same
survivors, and its bench, coverage and mutants checks passed; its twelve
runs took 58 s together, over the command's guide of 40 s, and 43.6 s
one after another on an idle machine of that session (run bench-24),
where ``stalls`` took 0.99 s, and 1.22 s with the testbench before the
case.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 1
     - ``ingress_lane``: bit 0 of lane 7's head index stuck at 0 where the
       claim search forms the ring place of one record
     - Caught by ``claim_age``. With the head index odd, the record one
       place after the head reads the sent flag of the head and is passed
       over, so its claim waits until the head's word is written and the
       head moves on. Lane 1's claim of the same buffer then comes first,
       and lane 7's burst is the overrun. The round is played twice because
       the head index moves by one in each round.
   * - 22
     - ``ingress_lane``: a failed claim of lane 7's middle record never
       deferred
     - Not caught. No set was written for it in this change.
   * - 29
     - ``burst_table``: the age bit of the claim path's lane pair 0 and 4
       inverted
     - Not caught. The bit decides only in a cycle in which the claims of
       lanes 0 and 4 have both waited. A copy of the burst table that
       reports such cycles (not committed) found none in ``claim_age``,
       ``claim_abort``, ``end_slots``, ``record_chain`` or ``event_meet``,
       and no cycle with two claims except 12 in ``event_meet``.
   * - 18, 19
     - ``record_words`` of lane 5 and ``capture_bank`` never reset
     - Not observable, as mutants 16 and 18 of the earlier draw below.

The control survivors 98 (bank 0's pick of a lane above the one served
last), 99 (``apb_cdc`` pending request during a core reset) and 103 (a bit
of the claim path's ``claim_ahead`` stuck at 0) were not analysed on this
RTL.

On the RTL with two end slots (commit 6cfb60a), run signoff-func-20 caught
25 of 30 mutants over all modules against a bar of 26, and 16 of 20 in the
control logic against 14, one more being proved equivalent. Run
signoff-func-21 (``signoff run signoff/rcs2_combiner.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit a70ebdf, with the same
draw) caught 26 of 30 and 17 of 20. Set ``end_slots`` in ``event_paths``
catches the two survivors of signoff-func-20 in the second end slot, which
no run had filled on lanes 1 and 3:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 20
     - ``ingress_lane``: lane 3's ``end_next_abort`` loaded in every cycle,
       as if the second slot were free
     - Caught by ``end_slots``. An abort raised from its claim's answer
       turns into a completion once the lane's next word is the FIFO head,
       and its buffer is launched.
   * - 101
     - ``ingress_lane``: lane 1's ``end_next_valid`` stuck at 0 (control)
     - Caught by ``end_slots``. The completion raised while the bus waits
       is lost, and its burst never starts.
   * - 22
     - ``ingress_lane``: a failed claim of lane 7's middle record never
       deferred
     - Not reached. It needs three records held at once (see *Coverage*),
       and the copy of the lane that reports the second slot's fills found
       no lane holding three records in any of the twelve runs. A full
       second slot holds a last entry back only while the completion on
       the bus waits, which ends within seven cycles.

The other survivors of signoff-func-21 are 18 (``record_words`` of lane 5
never reset), 19 (``capture_bank`` never reset), 29 (the age bit of the
claim path's lane pair 0 and 4 inverted, which ``claim_age`` caught on the
RTL of signoff-func-19), and control mutants 98 (bank 0's pick of a lane
above the one served last), 99 (``apb_cdc`` pending request during a core
reset) and 104 (a bit of the claim path's ``claim_ahead`` stuck at 0). They
were not analysed on this RTL.

The figures below are from the RTL before the two end slots.

On the RTL with several lookups in flight a lane (runs signoff-func-18 and
-19) the mutants check caught 26 of 30 over all modules against a bar of
26, and 18 of 20 in the control logic against 14, with the same draw as run signoff-func-17, which caught 25 and
17. Run ``event_paths`` catches the two that signoff-func-17 missed, both in
set ``claim_age``: the age bit of the claim path's lane pair 0 and 4
inverted (mutant 26), and lane 5 taken as ahead of lane 2 whatever their
ages (control mutant 102), which stops both lanes' claims. The same six
survive in signoff-func-19.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 16
     - ``ingress_lane``: a record's plan word count never reset, lane 5
     - Not observable. The count is read only into the head's length
       summary, which is valid only with the record's figures flag. That
       flag is reset, and is set only in the cycle that loads the count,
       and a last entry is offered only with a valid summary.
   * - 18
     - ``read_xbar``: ``capture_bank`` never reset
     - Not reachable, as mutant 19 below.
   * - 23
     - ``ingress_lane``: bit 2 of a record's entry count stuck at 0, lane 5
     - Not reachable. A record holds four entries only when the lane FIFO
       is full, as mutant 20 below.
   * - 27
     - ``ingress_lane``: a disabled entry of the middle record dropped at
       once instead of marked, lane 5
     - Not reached. It needs three records held at once (see *Coverage*),
       and no set was found that holds them.
   * - 97
     - ``write_xbar``: bank 0's pick of lane 4 among the lanes above the one
       served last stuck at 0 (control)
     - Not observable by a vector set. When the pick fails, the bank
       records no lane as served last, and lane 4 is then served by the
       wrap-around term, lowest lane first, so one entry of lane 4 is
       written later and no run of the table loses a symbol. The vectors
       carry no cycle timing, and the testbench checks first couples to the
       cycle only for lane 7 in ``lane7_latency``.
   * - 98
     - ``apb_cdc``: ``pending`` cleared after one APB cycle whatever the
       acknowledge (control)
     - Not observable outside a core reset. A setup that finds the last
       acknowledge high waits in ``pending``, and the core lowers the
       acknowledge within three ``clk`` cycles (39.06 ns) of the request's
       fall, so the acknowledge reads low one ``apb_pclk`` cycle (40 ns)
       later and the wait never lasts two cycles (63 waits in run ``apb``,
       each of one cycle). A core reset that begins within that cycle keeps
       the acknowledge high, and the mutant then leaves the access without
       ``apb_pready``. The vector files keep APB accesses 8 cycles clear of
       a reset, so only the testbench's own reset traffic can time one
       there, and its access back to back with a core reset in
       ``reset_core`` does not.

The verdicts for 16, 18, 23, 97 and 98 are arguments from the RTL and the
specification, not proofs, and no test was written for 98. The one-cycle
waits of 98 were counted with a copy of the testbench that watched
``pending`` (not committed).

The rest of this section is on the earlier RTL.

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

One-line faults outside the draw
--------------------------------

The faults below are not in the command's draw. Each was applied by hand
to a copy of the RTL, and the testbench was built on that copy with
``tb/bench.mk`` and run with every run of the table.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Verdict
   * - launch preference
     - ``launch_sched``: ``assign preferred = port_empty | port_ready_seen;``
       in place of ``port_empty & port_ready_seen``, so that a port whose
       ``dec_ready`` was high in the last cycle comes first whether or not
       it is empty, and an empty port comes first whatever its ``dec_ready``
     - Caught by ``stalls``, and by no other run of the table. The fault
       changes the choice only between two free ports that are both empty
       or both not empty, with ``dec_ready`` high on one of them in the last
       cycle (specification, *Launch scheduler*). The run's last case sets
       ``dec_ready`` low on port 0 and high on port 1, both ports empty, and
       ends a burst of 300 couples: it must go to port 1 (first preference),
       and with the fault it goes to port 0 and the run fails with ``a burst
       with both ports empty and dec_ready high on port 1 alone left
       dec_valid at 01, expected it on port 1``. The case goes on with both
       ports not empty: a burst of three couples parks on port 0, whose
       ``dec_ready`` stays low, with its one word held, and a burst of four
       symbols ends 24 couples before the end of port 1's burst, after port
       1's last read and while port 1 still holds words. It must go to port
       0, the port with fewer words held or port 0 on a tie. That check was
       seen to fail on a second copy of the RTL with ``assign preferred =
       port_ready_seen;``, which passes the first check; the fault above
       fails the run at the first check and never reaches the second. The
       testbench before this case passed all twelve runs with the fault (runs
       fault-launch-1 to fault-launch-3, *Port preference by dec_ready* in
       the run record).
