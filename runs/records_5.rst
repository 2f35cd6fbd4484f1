Aborts on a bus of their own, runs lane-search-2 to place-27
============================================================

The lane search of the eight-record lane (commit ec5546d), with waits either
zero or at their maximum, found a record held 75 cycles after its burst's
end, where eight records covered 70:

.. code-block:: text

   +seed=209023 +cycles=200000 +limit=70 +maxwait=0 +bimodal=1 +pgrant=16 +pac=83 +por=5 +phold=98 +psob=90 +peob=85 +psym=100
   ERROR edge 186652: record 0 held 70 after end
   DONE seed=209023 errors=1 max_hold=75 max_fifo=6

A claimed burst of two symbols was aborted by a one-symbol burst. The abort
was a marker behind the aborted burst's word in the lane FIFO, the marker
was granted by the write crossbar as a last entry, and its grant raised the
abort on the end bus behind the completions of older bursts. The new
burst's claim waited for that abort. With every wait at its maximum each
step of a burst (lookup, claim, write, end) took exactly ten cycles, the
least spacing of bursts, so the delay that the abort added was never taken
back. Two other seeds gave ten records in a row held 70 cycles, and all
eight records busy two cycles after an ``ing_sob`` with eight FIFO
entries. No search dropped a burst.

Cause and fix
-------------

The claim waited for work queued behind the whole write backlog, and the
abort and the completions shared one bus. A lane now removes an aborted
burst's record at once, whether or not its claim was answered, discards its
queued words and raises the abort of a claimed burst on its own bus
(``abort_req``, ``abort_buffer``, ``abort_accept``) into the burst table's
abort path, which already had its own register and arbiter. Completions
alone use the end bus and its second slot. A word granted in the cycle of
the aborting ``ing_sob`` reaches its bank two edges later, before the
abort can free the buffer. A claim then waits for its lane's abort at most
eight cycles, the write step never waits for an abort, and the
specification derives the bound (*rcs2_combiner specification*, Burst
records): claims answered by cycle 24 of their burst, every entry granted
within 33 cycles of its symbol, records free 34 cycles after a burst's end,
at most four records busy at an ``ing_sob`` and at most four FIFO entries.

A first form of the fix (commit c37d6b1) raised the abort through the end
slots, behind waiting completions. Its bench passed 12 of 12 runs (bench-25)
and its search held records up to 41 cycles, but a last entry could still
wait behind an abort, and the two paths shared a bus, so the derivation did
not close. That form was replaced before it was laid out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - What
     - Result
   * - lane-search-2
     - ec5546d
     - the three traffic mixes above on ``tests/lane_search`` as then
       committed
     - holds of 75 and 70 cycles, eight records busy, eight FIFO entries
   * - bench-25
     - c37d6b1 (aborts through the end slots)
     - ``make bench``
     - 12 of 12 runs pass
   * - bench-26
     - abort bus
     - ``make bench``
     - 12 of 12 runs pass
   * - lane-search-3
     - abort bus
     - ``tests/lane_search/search.py``, 30,000 runs of 200,000 cycles, one
       traffic mix a seed, six at a time
     - no failing run; hold at most 33 cycles after a burst's end (34 is
       the derived bound), claims answered by cycle 24 and aborts taken
       within 8 cycles (the derived bounds), entries granted within 31
       cycles of entering the FIFO (32), at most four FIFO entries (4); the
       three mixes of lane-search-2 give holds of 37, 35 and 37 cycles
   * - lane-search-3-gap3
     - abort bus
     - ``tests/lane_search/run.sh . 8 1 6 20000 3``, a symbol every three
       cycles
     - 6 runs of 6 fail, as they must
   * - lane-bound-3
     - abort bus
     - ``formal/lane_bound`` tasks ``prove`` and ``prove_ctl`` (abc pdr),
       record bound 34 cycles
     - stopped after 2 h 0 min side by side without a proof or a counterexample
   * - proof-9
     - abort bus
     - ``make proof``
     - proved by k-induction in 43 min 30 s; the mutated lane (``abort_waits`` without ``abort_req``) fails the first property at step 16
   * - model-7
     - abort bus
     - ``make -C formal model``, two threads
     - no error in either model: message model 362,721 states, 59 s;
       pipeline model 668,753 states, 139 s, of which about 83 s the
       liveness check; with two lanes the pipeline model's second end slot
       never fills
   * - model-faults-7
     - abort bus
     - ``make -C formal model_faults``
     - all eight planted faults fail with their property, among them a
       dropped abort request (pipeline model) and a bank write register
       that holds its word
   * - signoff-func-25
     - abort bus
     - ``signoff run ... --only lock,design,bench,coverage,mutants -j 4``
     - lock, design, bench (12 of 12) and coverage (lines 98.5%, branches 97.8%) pass; mutants 25 of 30 against 26 and 16 of 20 in the control logic against 14 (survivors 18, 19, 21, 28, 29), listed in the pending list
   * - place-27
     - abort bus
     - ``make place``, eight threads
     - 55,088 cells synthesized (573,895 um2, lanes 39,682); die 2819.34 x 2271.20 um, start utilization 19.56%; before the timing repair -17.390 ns at ss on 9,227 endpoints (worst into the write crossbar), after it -1.791 ns, TNS -5,980 ns on 5,601 endpoints (worst into lane 2); ``signoff run --early`` on its database passes (run early-27) and the floorplan check passes; the CI run of commit ec5546d placed the lane before the change at -3.904 ns (TNS -17,127 ns)

Not done
--------

A vector set aimed at mutant 21 of signoff-func-25 (lane 7's failed claim
of a record between the oldest and the youngest) passed with and without the
mutant made by hand in a copy of the lane, because in every round the older
record was freed 2 to 3 cycles before the failed claim was answered. It was
not kept.

The whole-block record search (``tests/record_search``) reads an older lane
and was not run. No testbench run replays the searched
traffic on the whole block, since no search found a dropped burst or word.
The present RTL was laid out only to placement (place-27) and is not
signed off.
