Burst records and event order, runs record-search-1 to route-19
================================================================

A lane keeps a record for each burst from its ``ing_sob`` until the grant of
its last entry. The specification (*Burst records*) had listed a case in
which a one-symbol burst holds its record past the ``ing_sob`` two bursts
later, so that with two records that burst is dropped as an overrun
although its buffer is free. This round made that case, mended it in two
steps and laid out the first step.

Two records
-----------

The probe ``tests/record_search`` drives random legal traffic into the block
and watches the records from inside. On the two-record RTL (commit eea1d9e),
seeds 1 to 500 with both plans, a million cycles each:

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Bursts dropped for want of a record
     - Longest hold of a one-symbol burst (cycles)
   * - record-search-1
     - 1 to 126, 252 runs
     - 0
     - 21
   * - record-search-2
     - 127 to 500, 748 runs
     - 3 (seeds 209, 330 and 336, plan of two buffers a carrier)
     - 23

The traces show the mechanism. The lane's claim is raised only once the
previous burst's last entry has been granted, so it is raised in the cycle
in which the next lanes in the claim path's round robin begin to raise
their own claims, one a cycle after their lookups. The round robin, which
starts after the lane taken last, takes each of them first, and the claim
waits five to six cycles. The record then lives 21 cycles.

The vector set ``record_hold`` makes this certain for every lane in turn. On
the two-record RTL with the present testbench, run ``event_paths`` fails::

    BENCH FAIL vectors: expected burst 00c09001 (carrier 0, slot 4, buffer 3) never started

Three records
-------------

Commit 329bbda keeps three records a lane, in a ring that gives them up only
from the oldest or the youngest end (a disabled entry of the middle record
is dropped once that record is the oldest). ``record_hold`` passes on it,
and the seeds of record-search-2 on it (run record-search-2b) dropped no
burst, with a longest hold of 25 cycles. The vector set ``record_chain`` then showed that the round robin
still grows the hold without a bound. Six lanes claim a held buffer every
twelve cycles, their claims meet lane 3's in every round, and each of lane
3's records lives two cycles longer than the one before (17, 19 and so on
to 31 in the probe), so the burst after the 31-cycle hold finds every
record busy::

    BENCH FAIL vectors: expected burst 02997c01 (carrier 3, slot 11, buffer 10) never started

Oldest-first event order
------------------------

The lookup arbiter, the claim path and the abort path now serve the oldest
request first and requests raised in one cycle lower carrier first, as the
completion path did, each with a pairwise age matrix (commits b5795ac and
d45b6c1). A request raised after a lane's own can no longer pass it.
``record_chain`` and ``record_hold`` pass, and so do the twelve bench runs
once the lookup contest of run ``errors`` expects the lowest lane to win.
The pipeline model was changed to the same order and passes (*rcs2_combiner
protocol check*). Synthesis (synth-9) gives 37,262 cells against 36,987 for
the three-record RTL with round robins (synth-8), 299 flops in the plan
table and 1,047 in the burst table.

Run signoff-func-14 (``signoff run --only
lock,design,bench,coverage,mutants`` on commit 2050f11) passed the bench
(twelve runs) and coverage (883 of 889 lines, 319 of 323 branches) and
failed the mutants check: 25 of 30 against 26, and 14 of 20 in the control
logic against 14. The two new survivors are an age bit of the claim path's
lane pair 0 and 4, which matters only when both lanes' claims wait at once,
and the deferred drop of the middle record, which needs three records held.
No bench run reaches either: coverage shows no two claims waiting together
and no third record held. Better tests for them are the next work, and the
check is listed in ``signoff/pending`` meanwhile.

The probe on the present RTL (run record-search-3, seeds 1 to 126 with both
plans, as record-search-1) dropped no burst, with a longest hold of 19
cycles against 21 with round robins.

No bound on the hold under every legal input has been derived. A lane-alone
bench of the design review, in which every path waits its own longest time
at once, held records up to 36 cycles, but no legal traffic of the whole
block has made those waits meet. The case stays open in ``signoff/pending``
(``burst_records``).

Layout
------

Route-18 took synth-8 (three records, round robins) through the flow of
fplan-1c at eight threads. Placement ended at -0.043 ns at ss with ideal
clocks, and the tree (cts-18) at -0.512 ns with propagated clocks on
placement parasitics, insertion 2.959 to 3.686 ns. The route stage's global
route after the tree read -3.307 ns at ss, and every repair after it left
the incremental global route congested::

    [WARNING GRT-0115] Global routing finished with congestion.
    final 1    slow  setup WNS  -7.209 ns TNS  -160.914 ns
    final 2    slow  setup WNS  -2.171 ns TNS   -78.305 ns

The worst path before the repair ran from lane 7's FIFO read pointer into a
bank write register through an unsized ``buf_1`` on 6.15 ns of wire. The run
was stopped in its third repair round, since the RTL had changed again and
detailed routing would not start with overflow.

Route-19 took synth-9 (37,262 cells) through the same flow (``make cts``,
then ``make route ROUTE_STOP_BEFORE_DETAILED=1``) at eight threads.
Placement ended at -0.157 ns at ss with ideal clocks and a utilization of
19.31%. The tree (cts-19) added 1,375 cells, 413 of them delay stages
against 196 in cts-18, and its insertion at ss with derates reads 3.588 to
4.371 ns (skew 0.783 ns) against 2.959 to 3.686 ns, with setup -0.546 ns
on placement parasitics. The global route with the trunk rules needed 31
extra iterations, and it reached no overflow only by dropping the rule of
four clock branch nets, so the stage stopped, as it must::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_branch_13_out
    ERROR: global routing with the trunk rules overflows by 0 and drops 4 rules

The later tree and the routing trouble of both runs come with about 2,300
more cells than synth-7 in the same outline. The congestion map and the
tree's latest branches have not been read yet; that is the first work on
the layout of this RTL.

Not done
--------

No layout of either new RTL reached detailed routing, so neither level was
signed off again, the kit check was not run, and the kit-update ECO level
was not rebuilt. The layout of record stays fplan-1c, of the two-record
RTL.
