Claims in record order and eight records, runs route-25 to signoff-func-23
==========================================================================

A lane used to raise the claim of a burst only after the previous burst's
last entry was granted, so a round of its claim loop lasted
``max(6 + Wc, 2 + We) + Wb`` cycles, and no bound showed that other lanes
could not keep it above ten cycles round after round (``runs/records_3.rst``).
The lane now claims its records in order, one claim at a time, from the
cycle in which the previous claim is answered, and the steps of a burst
(lookup, claim, write, end) each take at most ten cycles a burst, the
least spacing of bursts. The change needed a second end slot, so that a
completion that waits does not hold the next last entry back, a write
crossbar in which no entry waits for more than one round of the other
lanes (last entries, and entries that lost their bank once, go first, in
round robin), and more records, because the claim of a burst that aborts a
claimed burst waits for that abort, which follows the aborted burst's
entries through the crossbar and the end bus.

The record count went from three to four, six, seven and eight during the
change. Seven followed a derivation that gave 49 cycles after a burst's
end against the 60 that seven records allow. A review of the change with a
lane-alone bench found a case at 62: the abort of an orphaned claim had
withdrawn an offered last entry, whose wait for the bank then started
again, and the aborted burst's own word had been left out of the
derivation. An offered last entry now stays offered, and eight records
allow 70 cycles. The same case now frees its record at 54.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - What
     - Result
   * - route-25
     - bf6acbd (three records), ``make route`` from an empty build folder,
       eight threads
     - route-24 again on a new machine
     - synthesis to the global-route repairs as route-24 to the last
       digit; detailed routing 9,994, 4,474 and 3,068 violations after
       passes 3 to 5, as route-24; stopped in pass 6 for the change
   * - signoff-func-20
     - seven records, crossbar with last entries first in round robin
     - ``signoff run --only lock,design,bench,coverage,mutants -j 3``
     - bench 12 of 12, coverage 98.9% of lines, mutants 25 of 30 against
       26 (the second end slot unused by every run)
   * - signoff-func-21
     - same, with vector set ``end_slots``
     - same
     - mutants 26 of 30, control logic 17 of 20
   * - lane-bound-1
     - seven records
     - ``formal/lane_bound`` task ``bmc_gap3`` (a symbol every three
       cycles)
     - fails at step 23, as it must
   * - lane-bound-2
     - seven and eight records
     - tasks ``prove_ctl`` and ``prove_cut`` (abc pdr)
     - no decision; on the eight-record lane as committed both ran 1 h 58
       min and were stopped
   * - route-26
     - seven records, floorplan of the aspect rule, ``make route`` at
       eight threads
     - synthesis to global route
     - 54,775 cells (lanes 39,525 cells, 406,760 um2); die 2795.88 x
       2260.32 um, aspect 1.237, 19.33% at the start, floorplan check
       passes; placed -5.588 ns at ss, TNS -22,500.5 ns, 233 slew pins
       over; tree insertion 2.954 to 3.654 ns with derates, skew 0.700 ns;
       global route with the trunk rules dropped the rule of
       ``clk_tap_21_out``, so the stage stopped before its repairs
   * - signoff-func-22
     - eight records, offered last entries kept
     - as signoff-func-20
     - bench 12 of 12, coverage 916 of 926 lines and 327 of 332 branches;
       mutants 25 of 30 (the draw of this netlist)
   * - signoff-func-23
     - eight records, set ``claim_age`` extended (commit e15b945)
     - as signoff-func-20, same draw as signoff-func-22
     - bench 12 of 12, coverage passed, mutants 26 of 30 against 26
       (mutant 1, a claim search that misses a record when the head index
       is odd, caught by ``claim_age``), 17 of 20 in the control logic
   * - lane-search-1
     - eight records
     - ``tests/lane_search/run.sh . 8 1 200 100000``
     - 1,000 runs, no error, longest hold 53 cycles after a burst's end,
       at most 5 FIFO entries; a symbol every three cycles gives 1,580
       errors in 10 runs
   * - proof-8
     - eight records
     - ``make proof``
     - proved, mutated lane fails, 20 min 34 s under load

Placement
---------

The placed path that misses most runs from ``u_lane[1].u_lane/frame_index``
into ``record_slot[39]`` through about 45 stages, ten of them ``buf_1``
repeaters: the record ring's allocation index is decoded from the
removals of the cycle, and each of the records' fields takes a
multiplexer on it. The lanes went from 22,580 cells to 39,525. Neither
the logic depth nor the dropped trunk rule has been worked on, and the
layout of the present RTL is open (pending row ``routed_rtl``).

.. image:: route_26_place.png
   :width: 320
   :alt: placement density of route-26, the lanes in the west strip above the plan SRAM

The picture is the placement stage's density view of route-26 (the flow's
``3_place.png``): the lanes fill the west strip beside and above the plan
SRAM, which the aspect rule made taller.

Not run or not decided
----------------------

The lane bound proof is undecided, so the 70-cycle bound rests on the
search. ``bmc_gap3`` did not finish on the eight-record lane. The whole
block was not searched at eight records with ``tests/record_search``
(300 claim-mode runs at seven records gave holds up to 15 cycles and no
drop, run record-search-8). The reference model's claim window
(``CLAIM_LATE``, 28 cycles after ``ing_sob``) is shorter than the latest
claim answer that the lane can now give under its longest waits (45 in
the case above), so a vector set whose claims come that late would be
judged against a window that does not cover them; no set does.
