rcs2_combiner design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row is a fault that was shown with a failing case, the fix
taken into the specification, and the test or run that covers it. Rows 1 to
9 come from the review of the plan, rows 10 to 13 from a second review of
the plan and the requirements, rows 14 to 17 from the review of the
burst table's event paths after the first full pass, rows 18 to 22 from
the review of the specification of those paths, rows 23 to 28 from the
same review of the first full pass, on the floorplan, the kit and the ECO,
and rows 29 to 33 from the review of the second closure round, after
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All carriers on aligned slots write word w to bank w mod 8 in the same
       cycle. Round robin serves carrier 7's last word seven cycles late, and
       its first couple leaves at cycle 18 with both ports idle.
     - serious
     - Carrier c's stripe starts at bank c, so aligned lanes never share a
       bank, and a last entry is served ahead of ordinary words.
     - testbench run ``review`` (aligned last words, two last words on one
       bank) and ``workload`` figure ``launch_latency_max``
   * - 2
     - Port 0 drains the tail of a rate-6/7 burst when burst Y completes and
       port 1 is idle. "Port 0 first" gives Y to port 0 and its first couple
       comes at about cycle 17. A decoder that holds ``dec_ready`` low keeps
       getting bursts.
     - serious
     - Among free ports the scheduler prefers an empty port with
       ``dec_ready`` high, then any empty port, then fewer words in flight,
       from registered flags.
     - testbench run ``stalls``
   * - 3
     - At ten carriers, ten aligned full-length bursts complete together and
       only two launch, so four of the next ten find no free buffer in every
       frame. At eight, a long burst followed by 12-symbol bursts holds all
       16 buffers within about 135 cycles.
     - serious
     - ``NUM_CARRIERS`` is 6 to 8. The specification derives the buffer
       reuse rule, under which two alternating buffers per carrier carry
       full-length bursts at every rate. A violation is an overrun, dropped,
       counted and flagged.
     - ``workload`` figure ``lost_symbols`` 0 at eight carriers; run
       ``errors`` (overrun flag, counter, untouched neighbours); protocol
       models
   * - 4
     - At ten carriers, carrier 9 slot 5 gives entry 581, which a 9-bit
       address folds onto carrier 1 slot 5.
     - minor
     - Closed by row 3: at eight carriers every entry
       ``carrier * 64 + slot`` is below 512.
     - run ``review`` (slots 0 and 63 of carriers 0 and 7)
   * - 5
     - An APB reset during a plan write clears the held address and data
       while the core still sees the request, so it writes zeros to entry 0.
       A core reset during an APB read clears the read data after the
       acknowledge, so the read ends without ``apb_pslverr``.
     - serious
     - Held address, data, direction and read data registers have no reset.
       The core finishes an access it has seen. SRAM pin registers reset
       synchronously with ``csb`` inactive.
     - runs ``reset_core``, ``reset_apb`` and ``reset_min``
   * - 6
     - An overrun sets a sticky bit in the core domain but ``apb_irq`` is in
       the APB domain with no crossing.
     - minor
     - The interrupt crosses through a ``sync_2ff``; a write over the
       handshake clears it.
     - run ``errors``; crossing check of the sign-off command
   * - 7
     - The SRAM Liberty limits address and mask pins to 0.04 ns of
       transition, which no sky130hd driver meets at the slow corner.
     - serious
     - ``wmask0`` is tied high, every SRAM input is held to 0.15 ns by the
       SDC and driven by a strong buffer against its pin, and the pins are
       listed as macro pins with that reason.
     - electrical check of the sign-off command; own SRAM input slew report
   * - 8
     - Unrotated, the plan SRAM and the two bank columns need 2,049 um of
       width before any halo, and the die grows to about 4.45 mm2.
     - serious
     - The plan SRAM is rotated by 90 degrees in the south-west corner and
       the outline is derived from the stack.
     - floorplan run and the own floorplan check
   * - 9
     - The read address pins lie on three edges of each bank, and the west
       column's port-1 pins face the east column's port-0 pins.
     - minor
     - The floorplan script reads pin sides from the LEF and sizes the gap
       between the columns as a routed channel.
     - global route of the floorplan
   * - 10
     - A core reset that asserts just before the edge that loads the plan's
       port-0 pin registers lets ``csb0`` and ``web0`` capture the write while
       some address bits capture their reset value, so another entry is
       written.
     - serious
     - The core reset is synchronized in assertion as well as release, so
       every core register, and every SRAM pin register, changes only at
       edges. A loaded access is completed whole or removed whole.
     - run ``reset_core`` (reset in each cycle of a plan write, then every
       entry read back)
   * - 11
     - A burst that loses its ``ing_eob`` holds its buffer in filling until a
       core reset, and every later burst that names that buffer overruns.
     - serious
     - ``ing_sob`` inside an open burst aborts the old burst: its queued
       words are written, its buffer is freed, the abort is counted and
       flagged, and the new burst then claims its buffer.
     - run ``errors`` (abort before and after the claim)
   * - 12
     - The code-rate table came from DVB-RCS and lacked rate 5/6, which the
       DVB-RCS2 16QAM waveforms use. With 4/5 selected, a 5/6 burst loses
       alignment within a few couples.
     - serious
     - The rate field has eight codes including 5/6 (12 LLRs per five
       couples). The patterns are not yet checked against the standard's
       tables (open item).
     - run ``rates``; model self-tests
   * - 13
     - Two rate-1/3 bursts complete together with both ports empty. Port 1's
       first word meets port 0's second word on one bank, and if port 1 is
       served, port 0 lacks four LLRs for couple 1 and ``dec_valid`` drops.
     - serious
     - A burst's first couple leaves only when two of its words are in the
       prefetch FIFO, and a bank serves the port with fewer words held or in
       flight first. An uncontended burst then takes 12 cycles, the limit.
       Two bursts that complete together both take 13 when their start banks
       are adjacent, since one pick is made a cycle and the second burst's
       first read takes the bank ahead of the first burst's second read.
       Such bursts meet another burst for a port, so the latency limit does
       not bind them, and neither shows a gap.
     - run ``review`` (two rate-1/3 bursts completing together),
       ``workload`` figure ``couple_gaps``
   * - 14
     - Every burst descriptor takes claim and completion fields from all
       eight lanes. The worst setup path of the first sign-off run goes from
       lane 0's completion register through a multiplexer tree into a
       descriptor register (-1.579 ns at the slow corner).
     - serious
     - Claims and ends reach the burst table on two registered event paths,
       one event a cycle each, so each descriptor field has one write
       source. The launch pick takes a completion from the end register,
       which gives back the cycle that the path adds.
     - testbench runs ``event_paths`` (vector sets ``all_complete`` and
       ``event_meet``) and ``lane7_latency`` (vector set ``lane7_short``);
       ``workload`` figures ``couple_gaps`` and ``launch_latency_max``;
       placed setup on the lane-to-table paths
   * - 15
     - Each of the eight lanes derives the stored-LLR count and its quotient
       of the couples, so eight copies of that arithmetic sit in the lanes,
       which hold most of the cells.
     - serious
     - The figures that the entry alone gives (quotient, ``L / 2``,
       ``ceil(L / 8)``) are computed once in the plan lookup and handed to
       the lane. The lane keeps only the comparisons with its symbol count.
     - runs ``rates`` and ``descriptors``; cells by unit of the next
       synthesis
   * - 16
     - A one-symbol burst on an idle lane reaches its first couple 20 cycles
       after its symbol, 27 when its lookup is served last of eight, and a
       registered event path adds one more cycle to every burst.
     - serious
     - The entry returns ahead of the length figures, the pick takes the
       completion from the end register, and the specification derives the
       latency against burst length. Bursts of one and two symbols stay
       listed as a miss with their figures (19 and 26, 11 and 16 cycles).
     - run ``lane7_latency`` (vector sets ``lane7_short`` and
       ``lane7_after_all``); ``workload`` figure ``launch_latency_max``
   * - 17
     - Seven lanes each send a burst start every ten cycles without a burst
       end, so every symbol aborts a burst and claims a buffer, 1.4 events a
       cycle. One event a cycle in a fixed order never serves lane 7, whose
       FIFO fills, and separate queues let a lane's claim overtake its own
       abort.
     - serious
     - A claim path and an end path, each one event a cycle with a wait of
       at most seven cycles. A lane raises its next claim only after the
       end path has taken its own end event.
     - run ``event_paths``, vector set ``abort_flood`` (``lost_symbols`` 0
       on lane 7), run ``errors``
   * - 18
     - Eight lanes start together. Lane 7 sends one-symbol bursts ten cycles
       apart while five lanes abort at legal times. Its second burst's claim
       waits for the first burst's completion, which waits behind the five
       aborts, so both records are busy when the third burst starts, and
       that burst is dropped as an overrun with its buffer free.
     - serious
     - Claims and end events have separate buses, and a claim waits only
       for the lane's own abort, never for its completion. A record is free
       from the cycle after its last entry's grant, and a burst aborted
       before its claim is taken withdraws the claim and frees its record.
       The records that this leaves short are the subject of *Burst
       records and event order* below.
     - runs ``event_paths`` (vector set ``abort_flood``, and the sweep of
       bursts aborted while their claims wait) and ``lane7_latency`` (vector
       set ``lane7_after_all``); pipeline model
       (``make model``), cover "claim while the lane's completion waits"
   * - 19
     - Seven lanes abort in the cycle in which lane 7's last word is
       granted. The end path serves the aborts first by carrier, so lane
       7's first couple comes at 19 cycles with both ports free.
     - medium
     - Aborts take a register of their own, so a completion waits only for
       older completions. An abort marker no longer counts as a last entry
       in the write crossbar, so it cannot take a bank ahead of a
       completing word.
     - run ``event_paths``, vector set ``event_meet`` (completion with seven
       aborts in one cycle,
       latency 12); ``workload`` figure ``launch_latency_max``
   * - 20
     - One carrier sends a full 877-couple burst into buffer 0, a 44-symbol
       burst into buffer 1 and then names buffer 0 again 450 cycles after
       the long burst ended. The reuse rule passes the plan, but the buffer
       is still being read and the third burst is an overrun.
     - medium
     - The rule counts the burst's own port time whole and includes bursts
       already on the ports: T is half the sum over the bursts ahead plus
       ``C_X + 12``. Two alternating buffers a carrier still meet it (4,001
       cycles against 5,120).
     - run ``errors`` (overrun with the neighbours untouched); ``workload``
       figure ``lost_symbols``
   * - 21
     - The claim bound of 27 cycles and H = 28 do not follow from the waits
       as added up in the text.
     - minor
     - The specification adds the waits step by step (lookup, own abort,
       claim path) and says which run side by side.
     - model self-test ``test_latency_longest_waits``
   * - 22
     - A burst that never held a buffer has no end event, so the rule that
       a claim waits for the previous end event would stop the lane after
       a disabled entry. A burst aborted before its claim is raised would
       still raise it.
     - minor
     - A claim waits only for the lane's own waiting abort. A burst aborted
       before its claim is taken raises none or withdraws it.
     - runs ``errors`` (disabled entry, then a normal burst) and
       ``event_paths`` (vector set ``abort_flood``, and the sweep of
       bursts aborted while their claims wait)
   * - 23
     - The plan SRAM turned by R90 puts its met4 pins across met4's
       direction. All 134 routing violations of route-5 and every m4.1 and
       m4.2 error of its sign-off lie at those two faces.
     - serious
     - A turned macro's pins are centred on met3 tracks, met4 is kept out
       between them, and the run-time LEF leaves out a met3 strip that the
       macro's GDS does not have, so each pin is reached by a via to met3
       and a straight escape.
     - pin-access study (138 violations as placed in route-5, 0 with the
       rule, KLayout 0 at the faces); detailed route of run route-7
   * - 24
     - Synthesis and repair left out the kit update's banned cells before
       the update exists, so the ECO had nothing to replace and its 5% had
       no meaning.
     - serious
     - Synthesis and repair leave out only the kit's own exclusions and the
       cells that are not meant for logic, and repair uses no delay cell as
       a buffer.
     - runs synth-5 and synth-6 (3,955 banned cells of 35,671 in synth-6);
       ``make banned-report``
   * - 25
     - Two columns of four banks with their channels do not fit the 45%
       core, and a ninth macro has no room beside them.
     - serious
     - Three arrangements with turned banks at the 45% outline, each with a
       budget for every channel and cut line, judged by global placement
       and global route. None routed (best 71,966 overflow), so the outline
       goal stays listed and the two-column stack is used.
     - outline runs A-x1 to C-x4; goal ``die_area_um2`` of the sign-off run
   * - 26
     - At most eight unturned macros fit the 45% core, so its outline needs
       turned banks.
     - serious
     - Turned pins were shown reachable first (row 23), then every
       arrangement at 45% turned banks.
     - pin-access study; outline runs A-x1 to C-x4
   * - 27
     - A total wire budget does not show where the routing fails: route-5
       used a third of its capacity and still overflowed at the read faces.
     - medium
     - Each channel and cut line of an arrangement gets its own budget, the
       nets that cross it against its tracks at the global router's layer
       adjustments.
     - outline runs A-x1 to C-x4 (budget tables and overflow by layer)
   * - 28
     - The ECO's 5% budget is not estimated before the freeze, and a
       ``mux4`` has no permitted one-for-one replacement.
     - serious
     - The banned-cell report gives the banned instances by cell and the
       expected ECO size against 5%. The ECO splits a ``mux4`` into
       permitted cells and reports them as added.
     - ``make banned-report``; ECO runs of the kit-update level
   * - 29
     - The frozen level was to close at +0.30 ns at ss, but raising the wire
       capacitance alone costs route-10 0.511 ns of setup at ss and up to
       0.045 ns of hold at ff, so the ECO starts near -0.21 ns.
     - serious
     - Before a freeze the candidate is timed and its tree measured on the
       updated kit's extraction too, and must keep setup +0.1 ns at ss,
       hold +0.02 ns at ff and the tree within its caps there
       (``make kit-check``).
     - run kit-check-1 (route-10 fails it: -1.459 ns, 4.100 ns) and the
       kit check of each candidate (kit-check-3 on fplan-1c: +0.067 ns,
       4.275 ns)
   * - 30
     - The route stage extracted with the flow's generic rules under one
       process corner, and read 0.476 ns better than sign-off at ss on
       route-9 and route-10. Layer RC fitted once would time the fast
       corner with the slow rules.
     - serious
     - The route stage extracts each corner with sign-off's rules and cut
       resistances, and the estimates use layer and cut RC fitted per
       corner from route-10's sign-off parasitics.
     - run extract-1 (equal to sign-off on every endpoint compared), run
       rc-fit-1 (estimate -1.024 against sign-off's -0.948 ns), the three
       setup figures of each route run
   * - 31
     - Each hub had its own trunk from the pin, so a lane flop and the
       crossbar flop that it feeds shared only the port, and 0.348 ns of the
       worst path was variation on unshared clock wire. The latest branch
       carried two balancing buffers, and the tree missed its 3.6 ns cap.
     - serious
     - Hubs that lie in one direction share a trunk with taps, no root
       drives more than its limit, and no delay stage sits on the latest
       branch (the stage stops if one does).
     - run cts-11 (3.293 ns at ss on placement estimates against cts-8's
       3.667 ns), the own clock check of each routed candidate (fplan-1c:
       4.106 ns at ss through one hub across bank 2; route-17 with groups
       split at macros: 4.191 ns, not kept)
   * - 32
     - Placed setup with ideal clocks within 5% of the period admits
       -0.651 ns, while place-11 placed at -0.037 ns and signed off at
       -0.948 ns, so it decided nothing between outlines.
     - medium
     - Routability decides an outline, at placement and global route, and
       the outline is adopted only if its setup at ss after the tree, with
       propagated clocks and the fitted parasitics, keeps the freeze
       reserve.
     - outline runs A2-x1 to A2-x6 and B2-x1 to B2-x5, the global route of
       cts-12
   * - 33
     - A repair straight after the diodes on the global routes stopped on
       EST-0104, and the repair's new and resized nets were never seen by
       the antenna pass, which left them to rounds after detailed routing.
     - serious
     - Diodes on the global routes, an incremental global route and a
       placement estimate ahead of the global-route estimate, the repair,
       the diodes once more on the repaired nets, and a last repair with
       the diodes in place, then detailed routing.
     - runs route-11a (EST-0104), route-11 (antenna nets 853, 26, 85, 4),
       and the route stage's antenna counts of each later run; the last
       repair repeats until the estimate reaches the setup margin, since its
       own incremental global route left detoured nets unrepaired (probe
       round-2; fplan-1c: no antenna net, setup met)

Write crossbar restructure
--------------------------

The lane-to-crossbar class stayed short after the layout work of the second
closure round. Its worst path runs from a lane's FIFO read pointer through
the crossbar's arbitration, the pick's fanout and the winner's-field select
into a bank write register, and ends on that register's load-enable mux
(mux2_1, 0.875 ns in route-12). Sign-off of route-14g, routed with the
round's extraction, clock tree and antenna sequence, gave -2.359 ns at ss on
this class (run signoff-12), and the post-route repair on the same
extraction left -1.822 ns on it (run route-eco-15).
The write crossbar was therefore restructured in the RTL (synth-7, commit
4f8d331), with every behaviour at the ports, the 12-cycle latency, the
testbench and the lane proof unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Case
     - Covered by
   * - ``bank_wr_row`` and ``bank_wr_data`` load in every cycle, without a
       reset
     - Only the bank's port 0 reads them, ``csb0`` is the inverse of
       ``bank_wr_en`` and ``web0`` is tied low, so a value loaded while no
       lane is granted cannot be written. The enable mux and the
       ``write_next`` fanout leave the path.
     - Miter of the new crossbar against the frozen one (abc pdr): grants
       and ``bank_wr_en`` equal in every cycle, row and data equal whenever
       written, with two planted faults failing it. Run xbar-xstate-1
       (four-state, idle lanes driving X): no unknown grant or enable,
       313,809 writes without error.
   * - Each pick bit decoded from the requests directly
     - Last words first, then the lanes above the one served last, then the
       rest, lowest carrier first in each, exactly as before, also from
       states that only a scan load leaves.
     - Run xbar-pick-1, every bank, every one-hot ``last_served``, all 256
       request and 256 last-word patterns (4,194,304 vectors, no mismatch,
       two wrong variants fail). Run xbar-free-1, an SBY miter with
       ``last_served`` free, proved at 6, 7 and 8 carriers.
   * - The design as a whole
     - Port behaviour, latency, coverage and mutants.
     - ``make bench`` (12 runs), signoff-xbar-2 (design, bench, coverage
       with 100% of lines and branches, mutants 27 of 30 and 17 of 20),
       ``make proof``, and run xbar-starts-1 (48 of 48 runs pass from three
       random starts and from all ones).

A review of the change by an engineer who had no part in it ran the pick,
free-state, four-state, start and lint runs named above, read the macro
models and the readers of the pin registers, and found no change of
behaviour at the ports. The open points it left are these. Mutant 97 of the
new form survives the locked testbench and is not equivalent (its verdict
is in the verification document, *Mutants*). The review's own gate-level
runs did not work on either netlist, so no gate-level result of the review
stands, and sign-off's gatesim, equivalence and structure checks of the
change run only with its first routed database. The row and data registers
and the macros' ``addr0`` and ``din0`` pins now toggle with every request,
and the effect on power was not measured.

Burst records and event order
-----------------------------

A one-symbol burst holds its lane's burst record until its word is
granted, after its lookup, its claim and its write context. With two
records a lane dropped a burst whose buffer was free when that hold passed
20 cycles, and the claim path's round robin made such holds with legal
input. Each lane now keeps three records, and the lookup arbiter, the claim
path and the abort path serve the oldest request first, as the completion
path did. A review by an engineer who had no part in the change worked
cases through the new record ring and the arbiters with a lane-alone bench
of its own, a random search over the block at 6 to 8 carriers and the
project's bench. It found no fault in the ring and reported the third to fifth
rows. A later search of the whole block aimed at the lookup path found the
last row.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Each lane in turn sends four one-symbol bursts ten cycles apart. Its
       first lookup is served last of eight, and the claim of its second
       burst is raised in the cycle in which seven other lanes begin to
       raise claims one a cycle. The round robin takes all seven first, the
       second burst's word is granted in cycle 20, and with two records
       the fourth burst is dropped as an overrun with its buffer free.
     - serious
     - Three records a lane, and claims served oldest first.
     - vector set ``record_hold`` (run ``event_paths``), which fails on the
       two-record round-robin RTL
   * - Lane 3 sends one-symbol bursts ten cycles apart while six lanes
       claim a held buffer every twelve cycles. Their claims meet lane 3's
       in every round, so with round-robin claims each of its records is
       held two cycles longer than the one before, and three records drop
       a burst after nine rounds.
     - serious
     - Lookups, claims and aborts served oldest first, so requests raised
       after a lane's own never pass it.
     - vector set ``record_chain`` (run ``event_paths``), which fails on
       the three-record round-robin RTL
   * - Every path at its own longest wait at once (lookup 8 cycles, claim,
       end and bank 7) holds a record up to 36 cycles, past the 30 that
       three records cover.
     - open, then superseded
     - No legal input of the whole block was found that makes these waits
       meet. The claim path was changed later (*Claims in record order and
       eight records*, below).
     - lane-alone bench of the review (not committed); probe
       ``tests/record_search``
   * - A disabled plan entry that returns for the middle one of three
       records is dropped only when that record becomes the oldest.
     - medium
     - None needed: the review's lane-alone bench checked the ring, the
       FIFO entry counts and both discards in about 110,000 such drops.
     - no run of the project's bench holds three records, so that path is
       not covered (verification plan, *Coverage*)
   * - Lane 7 sends one-symbol bursts ten cycles apart while lanes 0 to 6
       start a burst every twelve cycles from the same cycle. Each of lane
       7's lookups is taken last of eight, and its next is raised five cycles
       later, so each record is held two cycles longer than the one before,
       and burst 10 finds every record busy.
     - serious
     - A lane raises its next lookup once the last is taken, with several
       in flight, so its lookups come as far apart as its bursts.
     - vector set ``lookup_chain`` (run ``event_paths``), which fails on
       the RTL with one lookup in flight; probe ``tests/record_search`` in
       chain mode (runs record-search-4 to -6)
   * - A word dropped at a full lane FIFO that is a burst's last word
       leaves the head's write context to write the next burst's words into
       its buffer.
     - low
     - None: the FIFO cannot fill at one symbol in ten cycles, as the
       coverage exclusion of the full FIFO says, and the two-record RTL
       behaves the same.
     - lane-alone bench of the review, outside legal input (not committed)


Claims in record order and eight records
----------------------------------------

A lane used to raise the claim of a burst only after the previous burst's
last entry was granted, so its bursts passed the claim path one at a time
and a round gated this way could last longer than ten cycles whenever other
lanes' claims, completions and words met it; no bound on the hold followed.
A lane now claims its records in order, one claim at a time, from the cycle
in which the previous claim is answered, keeps a second end slot behind its
end bus, keeps eight records and an eight-entry FIFO, and the write crossbar
serves last entries, and entries that lost their bank once, first in round
robin. A review by an engineer who had no part in the change worked cases
through the specification and the RTL with a lane-alone bench of its own
(4,812 random runs against the specification's waits) and reported the
rows below, on the seven-record RTL before its last two changes.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A two-symbol burst is aborted while claimed, its word and abort
       marker behind an older word; the aborting one-symbol burst's claim
       waits for the abort. Meanwhile the abort of an orphaned claim of a
       later burst withdrew the offered word's request, whose wait for the
       bank started again. The record was free for an ``ing_sob`` 62 cycles
       after the burst's end, past the 60 that seven records cover.
     - serious
     - An offered last entry stays offered while the lane's own abort
       waits; the abort waits instead while a last entry would need the
       bus. Eight records, which cover 70 cycles. The same case now frees
       the record at 54 (specification, *Burst records*).
     - probe ``tests/lane_search`` (run lane-search-1: 1,000 runs, holds
       up to 53 cycles, no drop); lane bound proof (status in the
       verification plan, *Lane bound*)
   * - A last entry that becomes the FIFO head after a retirement is
       offered three cycles after the previous grant, because the length
       summary follows the head one cycle behind, so a one-symbol burst's
       write step takes exactly ten cycles.
     - medium
     - None in the RTL: ten cycles still keeps the steps from falling
       behind; the specification counts the cycle.
     - specification, *Burst records*
   * - The lane bound proof tied ``claim_fail`` low and held records to 70
       cycles where seven records needed 60.
     - medium
     - The proof answers claims with ``claim_ok`` or ``claim_fail`` freely,
       and eight records make 70 the bound that they need.
     - ``formal/lane_bound``
   * - The specification's sizes table gave a four-entry FIFO, *Latency
       against burst length* cited an edge 28 that no longer holds, and row
       19 of this review says that abort markers are not last entries.
     - minor
     - Sizes and latency text corrected; abort markers go with the last
       entries again (specification, *Soft buffers and write crossbar*),
       which supersedes the fix of row 19.
     - this document


Aborts on a bus of their own
----------------------------

A lane used to abort a claimed burst by a marker behind the burst's words
in its FIFO. The marker went through the write crossbar as a last entry,
its grant raised the abort on the end bus that completions share, and the
lane's next claim waited until the abort was taken. With every wait at its
maximum each step of a burst took exactly ten cycles, so the delay that an
abort added was never taken back, and one lane held a record 75 cycles
after its burst's end where eight records covered 70. A lane now removes an
aborted burst at once, discards its queued words, and raises the abort of
a claimed burst on its own bus to the abort path, so a claim waits for an
abort at most eight cycles and a last entry never waits behind an abort.
*rcs2_combiner specification*, Burst records, derives the bound from the
waits. A review by an engineer who had no part in the change worked the
derivation through the RTL with directed and random runs of the lane search
(900 random runs, a truncation script of 21,105 cycles and a count of busy
records at every start) and found no case that breaks a step. It reported
the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The Murphi models still send an aborted claimed burst's words and an
       abort marker through the end slots, and one planted fault checks a
       rule that the lane no longer has.
     - medium
     - Both models follow the abort bus, with planted faults for a dropped
       abort request, an aborted burst that keeps its words and a bank
       write register that holds its word.
     - ``make model`` and ``make -C formal model_faults`` (runs model-7 and
       model-faults-7)
   * - The framing table said that an aborted burst's queued words are
       written before its buffer is freed.
     - low
     - Text corrected: the words are discarded, and a word granted in the
       cycle of the aborting ``ing_sob`` is written before the buffer is
       freed.
     - specification, *Burst framing and errors*
   * - A completion marker enters the FIFO one cycle after its symbol, a
       word two, so entries can enter nine cycles apart; the word count of
       a burst with an even number of symbols was overstated; a dropped
       middle record leaves one cycle after the record before it.
     - low
     - Text corrected to symbols at least ten cycles apart, ``ceil(S / 2)``
       words and the extra cycle; no bound changes.
     - specification, *Lane FIFO depth* and *Burst records*
