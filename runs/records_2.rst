Burst records under a lookup chain, runs record-search-4 to record-search-6
===========================================================================

The specification (*Burst records*) asks that a lane's record be free
within 30 cycles of its own ``ing_sob``, so that three records keep up with
one burst every ten cycles. Random traffic had held a one-symbol burst's
record for at most 19 cycles (record-search-3). A search aimed at the waits
of the lookup path found legal input that holds records past 30 cycles
without a bound and drops bursts for want of a record on the RTL of
commit f27a9ef, and a mend.

Cause
-----

On that RTL a lane kept one lookup in flight. When the plan table takes its request in
cycle t, the entry returns at edge t + 3, ``lookup_busy`` falls at edge
t + 4, and the next request is raised at edge t + 5. Two lookups of one lane
are therefore at least L + 5 cycles apart, where L is the wait of the first
in the lookup arbiter. The arbiter serves oldest first, so L is at most seven
cycles plus one for an APB write of the entry, but nothing stops the other
lanes from bringing that wait in every round. When lanes 0 to 6 start a
burst every twelve cycles from the cycle in which lane 7 starts, their
lookups are raised in the cycle of lane 7's, lane 7's lookup is taken last
of eight, and its next one follows twelve cycles later. Lane 7's bursts
come every ten cycles, so each of its records is held two cycles longer
than the one before (18, 20 and so on). Burst 7 holds its record 32
cycles, so burst 10, which starts 30 cycles after it, finds all three
records busy and is dropped as an overrun, although its buffer is free. The other lanes keep pace,
since their own lookups wait six cycles or less. With starts every eleven
cycles any lane can be held, because six older lookups are enough to make
its lookups eleven cycles apart.

Runs
----

Chain mode of the probe ``tests/record_search`` (commits b1e22ba and
f936e87) drives one lane with one-symbol bursts every ten cycles and the
others with a burst start every eleven cycles, with rare gaps. Run
record-search-4 is ``CHAIN=1 tests/record_search/run.sh . 3 1 63 200000 3``.
Run record-search-5 fixed the lane (0, 3, 6 or 7) and the period (11, 12 or
13) with no gaps, seeds 1 to 3, both plans, with and without one-symbol
bursts on the other lanes, 50,000 cycles each::

    record search: 3 records, 126 runs of 200000 cycles, 89073 bursts dropped for want of a record, longest hold of a one-symbol burst 35 cycles, 0 words dropped at a full FIFO
    plan=0 RECORD_SEARCH seed=1 records=3 drops=832 hold_max=38 lane=7 fifo_drops=0 claim_fails=3300 RECORD_CHAIN seed=1 victim=7 period=12 jitter=0 phase=1

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Runs with a burst dropped for want of a record
     - Longest hold of a one-symbol burst (cycles)
   * - record-search-3
     - random, 252 runs of 10^6 cycles
     - 0
     - 19
   * - record-search-4
     - chain mode, period 11, gaps on up to 2% of starts, 126 runs
     - 102 (89,073 bursts)
     - 35
   * - record-search-5
     - chain mode, period 11
     - 48 of 48
     - 35
   * - record-search-5
     - chain mode, period 12
     - 12 of 48 (lane 7 only)
     - 38
   * - record-search-5
     - chain mode, period 13
     - 0 of 48
     - 18

The longest hold, 38 cycles, came from seed 1 with each carrier's two
buffers, lane 7 against starts every twelve cycles at phase 1 (the command
in the probe's notes). That is two cycles more than the lookup chain alone
gives, from claim or bank waits against the other lanes' traffic, which
were not traced.

Vector set
----------

The vector set ``lookup_chain`` is the input of the cause above: lane 7
sends 16 one-symbol bursts ten cycles apart into 16 buffers, and lanes 0 to 6
start a one-symbol burst on a disabled entry every twelve cycles from the
same cycle. The reference model delivers all 16 bursts. Run
``lookup_chain`` of the testbench fails on the present RTL at burst 10, as
the cause predicts::

    BENCH FAIL vectors: expected burst 02b97401 (carrier 7, slot 11, buffer 10) never started (run lookup_chain, part lookup_chain, cycle 9454, time 123416.580 ns)

A directed bench of the same input, which is not kept, gave lane 7 holds
of 18 to 36 cycles and its first drop at the start of burst 10. The model
tests pass with the new set and generator (59 tests). The set is then played
last in run ``event_paths``, so that the sign-off bench check reads the
failure until the RTL changes; the check is listed in ``signoff/pending``.

Mend
----

Commit 7566488 lets a lane raise its next lookup as soon as the plan table
takes the last. A six-stage shift of owner, valid and stale bits follows the
lookups in flight, the entry at stage 2 and the length figures at stage 5,
as the plan table returns them a fixed three and six cycles after the take.
A lane still holds one request at a time, taken within eight cycles, so each
burst's lookup is raised in the second cycle after its ``ing_sob`` and its
entry is back by cycle 13, and the lookup chain cannot build up. Synthesis
outside the flow gave 37,530 cells against 37,262 (18 flops more a lane).

Run record-search-6 repeated the grid of record-search-5 at phase 1 on the
mended RTL (lanes 0, 3, 6 and 7, periods 11 to 13, seeds 1 to 3, both plans,
50,000 cycles each, 72 runs), and a chain-mode run of seeds 1 to 6 at
50,000 cycles (12 runs). Neither dropped a burst for want of a record, and
the longest one-symbol hold was 19 cycles in both. ``lookup_chain`` passes,
and so do the twelve bench runs. Run signoff-func-17 (``signoff run
signoff/rcs2_combiner.toml --only lock,design,bench,coverage,mutants`` on
commit 45ecfa2):

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-func-16 (before)
     - signoff-func-17 (after)
   * - bench
     - ``event_paths`` fails on ``lookup_chain``
     - 12 of 12 runs
   * - coverage
     - no figure
     - 98.6% of lines, 97.8% of branches
   * - mutants
     - no count
     - 25 of 30 (bar 26), 17 of 20 in the control logic (bar 14)

Coverage no longer reaches the ``ing_sob`` that finds every record busy,
the lane's claim withdrawal (``claim_req`` with ``abort_remove`` of the
head) or the abort held behind a waiting completion, which the sweeps of
``event_paths`` had reached with the lookup timing before the mend. The
survivors are those of signoff-func-14.

Not done
--------

No bound on the whole hold was derived, and no proof or model was added
under ``formal/``. The probe runs of record-search-6 are not kept beyond
their figures here. The claim path has a similar chain on paper, since a lane's
next claim waits for the grant of its previous burst's last entry, but
record-search-5 at period 13, which would feed it, held no record longer
than 18 cycles, so the claim chain was neither shown nor ruled out.
