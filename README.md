# rcs2_combiner

The rcs2_combiner is the return-link burst buffer and early-decode combiner of
a DVB-RCS2 hub demodulator. Eight carrier lanes scale each 6-bit LLR to 4 bits
by a per-burst noise scale and pack them into words. A time-slot plan in one
SRAM tells each burst its length, code rate and buffer. A write crossbar
stripes the words over eight soft-buffer SRAM banks, which form 16 burst
buffers. A launch scheduler hands completed bursts, oldest first, to two
decoder ports, which deliver one depunctured duo-binary couple a cycle. The
block is built on sky130hd (sky130A) with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 76.8 MHz, with APB at 25 MHz.

<img src="runs/route_10.png" width="320" alt="routed block, run route-10">

## Release 1.0

Release 1.0 is commit 4d4acfd. Run release-2, `make release
SIGNOFF_JOBS=4` in a clean clone of that commit with an empty build
folder, rebuilt both levels from the committed files to GDS and their
hand-off views, ran the sign-off command on each, plain and with
`--release`, and ran the own checks on each. Its record is
`runs/release_2.rst`, and the release notes in `doc/` are *rcs2_combiner
release 1.0*.

Neither level is signed off. Only `SIGNOFF PASS` of the `signoff` command
counts as signed off, and every miss stands in `signoff/pending` with its
figure and cause.

| Level | `signoff run` | `signoff run --release` | Own checks |
|---|---|---|---|
| `rcs2_combiner`, the frozen level on the kit as installed | SIGNOFF OPEN on mutants, antenna, slack, electrical and goals, 25 checks passed | SIGNOFF FAIL on the same five | `clk` insertion 3.964 ns at ss against 3.6 ns fails; skew 0.636 ns, SRAM input slew, scan shift and reset pass |
| `rcs2_combiner_eco`, the kit-update ECO level | SIGNOFF OPEN on mutants, antenna, slack, electrical and goals, 26 checks passed (the frozen-layout check among them) | SIGNOFF FAIL on the same five | `clk` insertion 4.098 ns and skew 0.731 ns at ss against 3.6 and 0.7 ns fail; SRAM input slew, scan shift and reset pass; no banned cell, 1.67% of the other instances changed |

| Miss | Frozen level | ECO level |
|---|---|---|
| Setup at ss | -0.948 ns on 87 endpoints, from a lane's `end_req` through the write crossbar's grant logic | -0.822 ns on 125 endpoints, the same path class |
| Hold at ff | -0.014 ns on 1 scan input | -0.021 ns on 4 scan inputs |
| Antenna rule | 5 nets | 23 nets |
| Slew and capacitance at ss | 1,339 and 53 pins over | 482 and 9 pins over |
| `clk` insertion and skew at ss (own check) | 3.964 ns, skew 0.636 ns | 4.098 ns, skew 0.731 ns |
| Mutants caught | 25 of 30 against 26 | 25 of 30 (same RTL and testbench) |
| Die area (45% outline) | 5,398,428 um2 against 3,811,000 um2 | the same outline |

Routing, DRC, LVS, clock slew, power and static drop pass on both levels,
and the ECO level passes the frozen-layout check as well. Release-2's
frozen database is identical to route-10's (sha256 of `final.odb`) and its
ECO database to eco-18's, and every sign-off figure of release-2 equals
that of signoff-7 on route-10 and of signoff-11 on eco-18, so the figures
below stand for release 1.0.

Since the release, two testbench tests catch two more mutants, the read
tie between the decoder ports (run `stalls`) and an APB access repeated
while the core is busy (run `apb`). The mutants check then catches 27 of
30 against 26 and passes (`signoff run signoff/rcs2_combiner.toml --only
lock,design,bench,coverage,mutants` on commit 27d829b), and the mutants
rows are gone from `signoff/pending`. The design and its layout did not
change, and the release's runs, at commit 4d4acfd, caught 25.

Run `stalls` now also checks the launch scheduler's port preference by
`dec_ready`, which the one-line fault `preferred = port_empty |
port_ready_seen` in `launch_sched` passed before (runs fault-launch-1 to
fault-launch-3, `runs/port_preference.rst`). With it, run signoff-func-24
caught 26 of 30 mutants against 26 and 17 of 20 in the control logic; its
twelve bench runs took 58 s together, over the command's guide of 40 s
(43.6 s one after another on an idle machine, run bench-24, with 0.99 s
for `stalls`).

## Second closure round

The layout is being made again after release 1.0. The RTL stayed frozen at
commit ac07afb until sign-off of route-14g showed the lane-to-crossbar class
short, and was frozen again at commit 4f8d331 with the write crossbar
restructured (synth-7). Fplan-1c was routed from that RTL. Since then the
lanes keep three burst records and lookups, claims and aborts are served
oldest first (synth-9), and a lane raises its next plan lookup once the
last is taken (commit 7566488, synth-10), with the vector sets
`record_hold`, `record_chain`, `lookup_chain`, `lookup_lag`, `claim_abort`
and `claim_age` added to the testbench. That RTL was first routed in route-22 (`runs/route_21.rst`), which misses setup. No
database of this round is signed off, so release 1.0's figures above and in the
targets table still describe the levels. What this round has changed and
measured so far:

| Item | Result | Run |
|---|---|---|
| Extraction in the route stage | every corner with sign-off's rules and cut resistances (`flow/extraction.tcl`); equal to sign-off on every endpoint compared on route-10 (-0.9476 ns at ss) | extract-1 |
| Layer and cut RC of the estimates | fitted per corner from route-10's sign-off parasitics (`flow/layer_rc.tcl`, by `scripts/fit_layer_rc.py`); global-route estimate of route-10 -1.024 ns at ss against sign-off's -0.948 ns (platform RC -0.125 ns), though its worst endpoints differ from sign-off's | rc-fit-1 |
| Reserve for the kit update (`make kit-check`) | route-10 on the updated kit's extraction: setup -1.459 ns at ss, hold -0.006 ns at ff, insertion 4.100 ns | kit-check-1 |
| Outline within the goal, fourth attempt | rows form 24,552 and grid form 84,751 overflow at the goal, 4,968 at 4.29 mm2 and 12,038 at 4.80 mm2; the two-column stack stays (5,444,789 um2, 16.34% at the start) | A2-x1 to A2-x6, B2-x1 to B2-x5 (`runs/outline_2.rst`) |
| Clock tree | shared trunks with taps from the south-east corner pin, no delay stage on the latest branch; 4 trunks, insertion 3.329 to 3.691 ns at ss and skew 0.362 ns on placement parasitics, over the 3.6 ns cap (3.452 ns with the pin between the bank columns, which the requirements do not allow) | cts-11, cts-14 (cts-13) |
| Global route after the tree | no overflow after 16 and 18 congestion iterations, without and with the trunk rules, estimate -2.310 ns at ss (route-13); with the pin between the bank columns, none after 23 and 27, and 128 after ten, in the plan channel at bank 2's south-west corner, where the detours cost 1.76 ns of setup in the estimate | route-13; route-12 and grt-13 |
| Diodes before the repair | 831 antenna nets on the global routes, 16 after 9,724 diodes, at a cost of 2.1 ns of setup at ss in the estimate (745 to 15 with 9,091 in route-12) | route-13, route-12 |
| Repair parasitics at global route | on the global routes route-14g enters detailed routing at -3.249 ns at ss estimated and -2.359 ns extracted; on Steiner trees (`ROUTE_REPAIR_PARASITICS=placement`) route-14 took 17 minutes against 47 but entered at -6.227 and -4.831 ns, since 109 nets detour around the bank columns (136 mm of extra wire); the global routes stay the default | route-14, route-14g (`runs/route_14.rst`) |
| Sign-off of route-14g (synth-6, cts-14) | SIGNOFF OPEN on slack (setup -2.359 ns at ss, 71 endpoints, lane to `bank_wr_data`; hold +0.063 ns at ff), electrical (352 slew and 9 capacitance pins at ss), antenna (7 nets) and die area; 24 checks passed, mutants and clocks among them; own clock check 3.686 ns at ss against 3.6 ns, skew 0.699 ns; SRAM slew, scan shift and reset pass | signoff-12 |
| Post-route repair on the extraction | on route-14 -4.831 to -0.020 ns in its estimate, but its reroute stopped on DRT-1231 at untouched `RESET_B` pins (now freed and retried up to ten times) and then failed to converge (11,396 violations); on route-14g -2.359 to -1.822 ns extracted, but with 1,451 router violations and hold lost (-0.181 ns at ff), so neither database was finished | route-eco-9 to route-eco-15 |
| Clock tree, second form | hubs tap the trunk at the point of shortest wire from the pin, a repeater ahead of a trunk's end hub; 3.500 ns at ss on placement parasitics (cts-15c), and 2.816 to 3.424 ns, skew 0.608 ns routed on route-15 (cts-16), within the caps on the kit as installed | cts-15 to cts-15c (`runs/cts_15.rst`), route-15 |
| Write crossbar restructure | row and data registers load in every cycle and the pick is decoded per lane (synth-7, commit 4f8d331); crossbar 4,169 to 3,438 cells, lane-to-`bank_wr_data` slack at ss without wires +2.713 to +3.452 ns; bench, coverage, mutants (27 of 30, 17 of 20) and the lane proof pass; reviewed by an engineer outside the change (design review, *Write crossbar restructure*) | synth-7, signoff-xbar-2, signoff-xbar-3 |
| Last repair in rounds | the repair after the second diodes repeats (up to `ROUTE_FINAL_REPAIR_ROUNDS`, 3) until the estimate reaches the setup margin, since its own incremental global route had detoured a 185 um crossbar net over some 3,400 um and left it on a `buf_1`; one more round took route-15g's estimate from -4.075 to -0.407 ns at ss | probe round-2, route-16b (`runs/route_16.rst`) |
| Plan table fence | the plan table's logic, but for its SRAM's pin registers, is fenced in the plan channel at the plan SRAM's north-east corner, since its lookup-guard path had run up the lane strip and back in 32 stages; the tree's global-route estimate at ss went from -3.581 to -2.749 ns; padding the crossbar's cells instead raised the overflow (runs pad-2 to pad-8) | fplan-1 |
| Route of fplan-1 | no router violation, no antenna net; setup at ss +0.500 ns estimated, +0.448 ns extracted by the flow and by sign-off, hold +0.082 ns at ff | fplan-1c |
| Sign-off of fplan-1c | antenna and slack pass (their pending rows are gone); electrical open on 166 SRAM address and mask pins held to the Liberty's 0.04 ns, a `tool:` row (below); die area open; 25 checks passed; own checks pass SRAM slew (0.095 ns), scan shift and reset and fail the clock tree (4.106 ns at ss, skew 1.156 ns, one hub across bank 2); kit check: setup +0.067 ns at ss against +0.1 ns, hold +0.051 ns at ff, insertion 4.275 ns | signoff-13, kit-check-3 |
| Burst records | two records dropped a burst with a free buffer after a one-symbol burst's record was held 21 cycles behind a train of claims (vector set `record_hold`); three records mended that set, but the round-robin claim path grew the hold two cycles a round (vector set `record_chain`, a drop after nine rounds); with three records and oldest-first lookups, claims and aborts both sets pass, as do the twelve bench runs | record-search-1, record-search-2, `runs/records_1.rst` |
| Lookup chain | a lane raises its next plan lookup five cycles after the last is taken, so lanes that start bursts every eleven or twelve cycles hold a lane with one-symbol bursts every ten cycles further back each burst; records held up to 38 cycles, bursts dropped for want of a record with their buffers free; vector set `lookup_chain` (last in `event_paths`) drops lane 7's eleventh burst, on the RTL of commit f27a9ef; a lane now raises its next lookup once the last is taken (commit 7566488), `lookup_chain` passes, and the chain mode held records up to 19 cycles with no drop; the claim path's chain and a bound on the whole hold are open (pending row `burst_records`) | record-search-4 to record-search-6, `runs/records_2.rst` |
| Route of synth-8 (three records, round robins) | global route after the tree -3.307 ns at ss, and the incremental global route congested after every repair round (-7.209 and -2.171 ns after the first two final rounds); stopped before detailed routing | route-18 |
| Route of synth-9 (present RTL) | placed -0.157 ns at ss; tree insertion 3.588 to 4.371 ns with derates (413 delay stages against 196 in route-18's tree), setup -0.546 ns; the global route with the trunk rules reached no overflow only by dropping the rule of four clock branch nets after 31 extra iterations, so the stage stopped before its repairs | route-19 |
| Tree trunk column and branch turns | among columns of equal length and blockage a trunk climbs where it leaves the least wire to its sector's hubs, and a branch turns where it crosses fewer macros; on synth-9's placement the latest sink went from 4.163 to 3.736 ns at ss without derates (insertion 3.149 to 3.923 ns with derates, 364 delay stages against 413) | cts-20 (`runs/route_20.rst`) |
| Route of synth-9 on cts-20 | the global route with the trunk rules kept every rule with no overflow after 32 extra iterations, -2.689 ns at ss; the repair's incremental global route finished congested (GRT-0115) and read -5.892 ns after it; stopped before detailed routing, since that RTL changes again | route-20 |
| Tree hubs by trunk | a hub that would need a branch from its own direction's trunk, or whose way from it crosses macros, hangs on the trunk that can tap it with the least wire, and tap points weigh wire across macros ten times; on synth-10's placement the branches over the west bank column, whose rules the global router dropped (cts-21, cts-21b), are gone, every branch runs in the gap between the bank columns, and the latest sink is 3.513 ns at ss without derates | cts-21 to cts-21d (`runs/route_21.rst`) |
| Antenna repair at global route | diodes only, without jumpers, and thirty congestion iterations in the incremental global routes; on route-21's global route a probe of the stage's steps reached -0.273 ns at ss after the setup repair, where jumpers and five iterations gave -2.647 ns with the incremental route congested | route-21 and its probes (`runs/route_21.rst`) |
| Route of synth-10 | cts-21d and the stage of commit 69ffc46: no overflow, every trunk rule kept, -0.414 ns at ss after the setup repair and -0.499 ns after the second diodes, but the last repair's second round left one net into `bank_wr_data[77]` detoured (-6.231 ns); detailed routing with no router violation and 4 antenna nets, -6.031 ns at ss and +0.074 ns hold at ff in the flow's extraction; not finished or signed off | route-22 |
| Burst-record bound, formal (RTL of commit bf6acbd) | a harness of the whole block's control (`formal/records`, run at commit bf6acbd with its `make -C formal records_proof`) with legal input as assumptions: the APB request spacing that it assumes is proved by k-induction, the lane without retirement fails as it must, and bounded searches found no lane with three records (20 steps of invariants at 6 to 8 carriers, 27 steps of bmc at 8); pdr at 6, 7 and 8 carriers neither proved nor refuted the bound in 5 h 10 min, and k-induction with the invariants fails on unreachable states, so no bound is proved | proof_n6 to proof_n8, lemmas_n6 to lemmas_n8, induct_n6, bounded_n8 (`formal/records/README.rst`) |
| Repairs in a session of their own | the route stage starts its repairs in a new session from the saved global route and routes the last-repair round with the best estimate; route-23 (from route-22's global route) and route-24 (from an empty build folder, synth-10 to cts-21d rebuilt with equal figures) both read -0.273 ns at ss after the setup repair and -0.193 ns after the round kept, hold +0.076 ns at ff, where route-22 had routed -6.231 ns; route-23 was lost in detailed routing when its machine was replaced, and route-24's detailed routing stood at 341 violations after pass 14 and was stopped in pass 15 (route-22: none after 19) | route-23, route-24 (`runs/route_23.rst`) |
| Post-route repair of route-22 | -6.031 ns extracted to -1.381 ns at ss in the repair's estimate, reroute converging, result lost with the machine | route-eco-16 |
| Function checks of the RTL with three records and oldest-first lookups, claims and aborts | before `lookup_chain`: bench 12 of 12 runs, with `record_hold` and `record_chain` in `event_paths`; coverage 99.3% of lines and 98.8% of branches; mutants 25 of 30 against 26 (listed, two survivors in the new logic that no run reaches) and 14 of 20 in the control logic; `make proof` and `make model` pass | signoff-func-14 |
| Function checks with `lookup_chain`, one lookup in flight | bench fails on `event_paths` (`expected burst 02b97401 (carrier 7, slot 11, buffer 10) never started`), so coverage and mutants measure nothing | signoff-func-16 |
| Function checks of the RTL with several lookups in flight, before the sets below | bench 12 of 12 runs; coverage 98.6% of lines and 97.8% of branches; mutants 25 of 30 against 26 (listed) and 17 of 20 in the control logic; `make proof` passes | signoff-func-17 |
| Vector sets `lookup_lag`, `claim_abort` and `claim_age` | lane 5 against starts every eleven cycles fails on the RTL of commit f27a9ef and passes now; the claim withdrawal and the abort held behind a completion are reached again, and the claim age bit of lanes 0 and 4 is decisive; `event_meet` is the last set of `event_paths` again, so its own traffic is played; bench 12 of 12 runs, coverage 99.3% of lines and 98.8% of branches, mutants 26 of 30 against 26 (18 of 20 in the control logic), every check of the run passing, on both levels | signoff-func-18, signoff-func-19, signoff-func-19e |
| Claim path | a lane's next claim waits for its previous burst's last grant, so a gated round lasts max(6 + Wc, 2 + We) + Wb cycles; in about 150,000 runs that timed other lanes' claims, completions, aborts and last words against one lane's loop no round reached ten cycles, the longest hold was 18 cycles and nothing was dropped, but a bound under every legal input is not shown (pending row `burst_records`) | claim-search-1 to claim-search-11 (`runs/records_3.rst`) |
| Claims in record order, eight records | a lane claims its records in order, one claim at a time, from the cycle in which the previous claim is answered, keeps a second end slot, eight records and an eight-entry FIFO, and an offered last entry stays offered; the write crossbar serves last entries, and entries that lost their bank once, first in round robin; bench 12 of 12 runs with set `end_slots` added and set `claim_age` extended, coverage 98.9% of lines and 98.5% of branches, mutants 26 of 30 against 26 and 17 of 20 in the control logic, `make proof` proved at eight records; one lane against the specification's waits held a record at most 53 cycles after its burst's end in 1,000 runs (70 allowed), but the lane bound proof is undecided, so the bound was shown by search and not proved (then pending row `burst_records`) | signoff-func-22, signoff-func-23, lane-search-1, `runs/records_4.rst` |
| Floorplan within the aspect cap | where the lane strip would make the die wider than 1.25:1, the bank stack grows by the least height that brings it within, shared by the bank channels and margins; the seven-record lanes (54,775 cells, 554,318 um2) give 2795.88 x 2260.32 um, aspect 1.237, start utilization 19.33%, floorplan check passing | route-26 (`runs/records_4.rst`) |
| Route of the seven-record lanes | placed -5.588 ns at ss (TNS -22,500 ns), the worst paths inside the lanes from `frame_index` into the records' fields; tree insertion 2.954 to 3.654 ns with derates; the global route with the trunk rules dropped the rule of one clock net, so the stage stopped before its repairs | route-26 |
| Aborts on a bus of their own | the search of that lane held a record 75 cycles after its burst's end (70 allowed), since a claimed burst's abort followed its words through the crossbar and the end bus and the next claim waited for it; a lane now removes an aborted burst at once, discards its queued words and raises the abort on its own bus, and the specification derives records free 34 cycles after a burst's end, four records busy at most and four FIFO entries; 30,000 searched runs stay within every derived bound; bench 12 of 12, coverage 98.5% of lines and 97.8% of branches, mutants 25 of 30 against 26 (pending row `rcs2_combiner:mutants`) and 16 of 20 in the control logic, `make proof` proved; placed at -1.791 ns at ss (TNS -5,980 ns), where the CI run of commit ec5546d placed the lane before it at -3.904 ns | lane-search-2, lane-search-3, signoff-func-25, proof-9, place-27, `runs/records_5.rst` |

The first route of synth-7 (route-15, on cts-16) repaired on Steiner trees
and came out at -4.890 ns extracted. With the repair on the global routes
(route-15g) its estimate after the first setup repair read -0.922 ns against
route-14g's -2.453 ns, but after the second diodes and the last repair it
ended at -3.723 ns extracted (TNS -25.3 ns), its worst path through one
unsized `buf_1` in the crossbar (`runs/route_14.rst`). The last repair
now runs in rounds, and with the plan table fenced beside its SRAM, fplan-1c
routed clean with setup met (+0.448 ns at ss signed off); its clock tree
misses the insertion cap on one hub that reaches across a bank (splitting
the tree's groups at macros, run cts-17, routed no better), and it misses
the kit reserve by 0.033 ns (`runs/route_16.rst`). No database of this round has passed the kit
check.

<img src="runs/fplan_1c.png" width="320" alt="routed block, run fplan-1c">

The electrical check holds the SRAM address and mask pins listed under
`[[timing.macro_pin]]` to the SDC's slew limit, but an SDC sets one only on
the design, its ports and clocks, so the 0.15 ns that the specification
gives those pins cannot be stated without holding every pin to it. The
check's row in `signoff/pending` therefore starts with `tool:`, and the own
SRAM slew check (`scripts/check_sram_slew.py`, `make checks`), which holds
every driven SRAM input to 0.15 ns, stands in for it.

## How the levels were made

After the first full pass the RTL was changed
for wiring and latency (design review rows 14 to 22): claims, completions
and aborts reach the burst table on registered, arbitrated event paths, the
plan lookup returns buffer and enable ahead of the length figures, and the
length figures are computed once in the plan lookup. The design is
synthesized on the kit as installed, so the cells that the kit update bans
stay in for the ECO to replace, and it maps to 35,671 cells (synth-6). That
RTL was frozen at commit ac07afb for release 1.0. In the second closure round
the write crossbar was restructured (below, commit 4f8d331, 34,896 cells,
synth-7). After it, each lane went from two burst records to three (commit
329bbda, synth-8), and the lookup arbiter, the claim path and the abort path
went from round robin to oldest first (commits b5795ac and d45b6c1, 37,262
cells, synth-9), so that no request raised after a lane's own passes it
(specification, *Burst records* and *Event paths*; `runs/records_1.rst`).
Then a lane was let raise its next plan lookup once the last is taken
(commit 7566488, 37,530 cells, synth-10), so that its lookups cannot fall
behind its bursts (`runs/records_2.rst`). Route-22 routed that RTL with no router violation, but its last repair left one crossbar net detoured (-6.031 ns at ss extracted), so it is not signed off. Route-24 routes it again with the route stage of commit ebb1fa3 (`runs/route_23.rst`). Its detailed routing stood at 341 violations after pass 14 when it was stopped, and route-25, the same run on a new machine, repeated its violation counts pass for pass to pass 5 and was stopped for the change below. Since no bound on a record's hold followed from a claim path that took a lane's bursts one at a time, a lane now claims its records in order from the cycle in which the previous claim is answered, with a second end slot, eight records and an eight-entry FIFO (`runs/records_4.rst`). That RTL doubles the lanes (54,775 cells against 37,530) and has not been laid out to the end: route-26, on seven-record lanes, placed at -5.588 ns at ss and stopped at global route. The search of that lane then held a record 75 cycles after its burst's end, past the 70 that eight records covered, because a claimed burst's abort followed its words through the write crossbar and the end bus before the next claim could go. A lane now removes an aborted burst at once and raises the abort of a claimed burst on a bus of its own, and the specification derives the record bound from the arbiters' waits (`runs/records_5.rst`). That RTL is placed only (place-27). The last finished layout is fplan-1c, of the RTL of commit 4f8d331, and the present RTL is not signed off.

The 45% outline was tried in three arrangements with turned banks, after a
study showed that a turned macro's pins route clean once they sit on met3
tracks with met4 kept out between them (`runs/pin_access_1.rst`). None
routed: the best overflowed by 71,966 in the global-route estimate
(`runs/outline_1.rst`), so the die stays the two-column stack and the
outline goal is listed as a miss.

The route stage of route-9 and route-10 (`runs/route_9.rst`) repairs with
margins for the sign-off extraction, gives the clock trunks their rule back
for detailed routing, and repairs antennas after detailed routing with its
own rounds that leave every other cell in place. Route-10, the last route,
routed with no router violation, and the full sign-off run signoff-7 on it,
with `--record`, found routing, DRC, LVS, clock slew, power and static drop
clean. Setup misses by 0.948 ns at ss on 87 endpoints (a lane's `end_req`
through the write crossbar's grant logic), hold by 0.014 ns at ff on one
scan input, 1,339 pins are over the slew limit at ss (the worst at antenna
diodes), and 5 nets break an antenna rule. The post-route repair stage (`make route-eco`) repairs setup
to about +0.1 ns on its estimates, but its reroute of the changed nets
through the crossbar's congestion has not yet ended clean
(`runs/route_eco_1.rst`). The kit-update ECO level (`make eco`) rebuilds each of the
3,905 banned cells from permitted cells inside its own footprint, repairs
timing at the raised capacitance and routes every net again; clock nets
that this reroute puts on met1 and met2 are then routed again in their
frozen guides. Run eco-18 on route-10 left no banned cell, changed 1.67% of
the other instances (779 resized, 7,067 cells added) and routed with no
router violation, with setup -0.822 ns at ss at the raised capacitance
(`runs/eco_4.rst`). The full sign-off run signoff-11 on it, with
`--record`, is SIGNOFF OPEN on the classes that the frozen level misses
too: setup -0.822 ns at ss, hold -0.021 ns at ff, 23 antenna nets, 482
slew pins at ss, mutants and die area. Routing, DRC, LVS, the
frozen-layout check, clocks (clock slew 148.95 ps at tt against 150 ps),
power (127.2 mW) and static drop (0.83 mV) pass. Run eco-11 before it
missed the clock slew (197.89 ps at tt) on a leaf that the full reroute had
moved from met3 and met4 to met1 and met2; three other ways to keep the
clock nets' layers through the reroute (runs eco-14 to eco-17) are
recorded in `runs/eco_4.rst`. The own clock check of the ECO level gives
insertion 4.098 ns and skew 0.731 ns at ss (limits 3.6 and 0.7 ns). Its
layout is in `runs/eco_18.png`.

Run release-1, `make release` of commit 1509d04, rebuilt the frozen level
identically, but its ECO ended the repair stage with three router
violations (a clock trunk's met3 spacing to VDD), because its replace stage
ran five antenna rounds. From commit 4d4acfd the replace stage runs three
by default, with which run eco-19 repeated eco-10's routed replacement
byte for byte and release-2 the whole of eco-18 (`runs/eco_4.rst`,
`runs/release_2.rst`).

## Targets and results

Release-2, the run of release 1.0, repeated route-10, eco-18, signoff-7,
signoff-11 and their own checks figure for figure, so the figures below
are release 1.0's as well. Runs synth-6, place-11, cts-8 and route-8 to
route-10 and sign-off runs signoff-4 to signoff-7 are on the event-path RTL (frozen at commit ac07afb). The kit-update ECO
level, run eco-18, is `make eco` of commit 2642701 at eight threads on
route-10's final database from its repair stage on, started from the routed
replacement of runs eco-10 and eco-11 (the replace stage of commit 3c86ab4
with `ECO_REROUTE=full` and three antenna rounds, which the present replace
stage repeats byte for byte, run eco-19);
signoff-11 on it is `signoff run signoff/rcs2_combiner_eco.toml --record`
in full from the work tree of commit 1509d04 with the ECO's clock pending
row taken out, and its own checks are the commands of `make eco-checks`.
Synthesis to the clock tree (synth-6 to cts-8) was made by `make cts` of
commit 55ff48b, route-10 by the route stage of commit a5074df on cts-8's
database at eight threads, its finish, GDS and views by those of commit
073c7dd, and signoff-7 (`signoff run signoff/rcs2_combiner.toml --record`,
in full) and `make checks` from commit 073c7dd. Runs synth-4 to route-7 and sign-off runs
signoff-2 and signoff-3 are on the RTL of commit 0a48db9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Couple gaps in the sustained workload | 0 | 0 | signoff-7 |
| Lost symbols in the workload | 0 | 0 | same |
| Latency from last symbol to first couple, uncontended | 12 cycles | 12 for bursts of 3 symbols and more; 19 and 26 (1 symbol), 11 and 16 (2 symbols) on a lone and a last-served lane | same; bench runs `lane7_latency` and `workload` |
| Testbench runs | all pass | 12 of 12 in the sign-off bench, 15 of 15 in `make bench` | signoff-7 for the sign-off bench; `make bench` on the event-path RTL (commit 9e6c8b7) |
| Line and branch coverage | 90% | 100% (834 of 834 lines, 306 of 306 branches), with three exclusions that give their reasons | same |
| Mutants caught, all modules | 26 of 30 | 27 of 30, one more proved equivalent; no legal input reaches the three survivors (listed) | `signoff run --only lock,design,bench,coverage,mutants` on commit 27d829b (signoff-7: 25 of 30) |
| Mutants caught, control logic | 14 of 20 | 18 of 20 | same |
| Lane's claim never waits beside its own abort (`make proof`) | proved | proved by k-induction | event-path RTL |
| Cells (synthesized) | 108,000 ceiling (1.5 times 72,000), about 36,000 planned | 35,671 | run synth-6 |
| Die area (45% outline) | 3,811,000 um2 | 5,398,428 um2 (2484.00 x 2173.28 um); the 45% arrangements overflowed by 71,966 and more | place-11; runs A-x1 to C-x4 |
| Starting utilization | 45% | 16.57% | run place-11 |
| Aspect ratio | 1.25 | 1.143 | run place-11 |
| Setup at ss_100C_1v60, placed, ideal clocks | -0.65 ns (trial bound) | -0.037 ns | run place-11 |
| Clock insertion and skew at ss, after the tree | 3.6 ns, 0.7 ns | 3.419 to 3.667 ns, 0.248 ns (placement parasitics) | run cts-8 |
| Clock slew at every corner and mode | 150 ps | met, routed | signoff-7 on route-10 (152.58 ps on one pin in signoff-4 on route-8) |
| Global-route overflow after the tree | 0 | 366; the trunks keep their rule in detailed routing only | route-10 (340 in route-7, 873 in route-5) |
| Detailed-route violations | 0 | 0 | route-10 and signoff-7 (58 in route-8) |
| Antennas | none | 5 nets | signoff-7 on route-10 (10 in signoff-6 on route-9) |
| Setup and hold, extracted, every corner and mode | 0 ns | setup -0.948 ns at ss (87 endpoints), hold -0.014 ns at ff (1 scan input) | signoff-7 on route-10 |
| Slew, capacitance | Liberty and SDC limits | 1,339 slew and 53 capacitance pins over at ss, 214 and 1 at tt | signoff-7 on route-10 |
| Clock insertion and skew at ss, routed | 3.6 ns, 0.7 ns | 3.328 to 3.964 ns, 0.636 ns (extracted, no derates); tt and ff pass | `make checks` on route-10 |
| Slew at every driven SRAM input, ss | 0.15 ns | 0.095 ns, routed | `make checks` on route-10 |
| Function, equivalence, crossings, gate-level simulation, structure, IR drop, power, LVS | pass | pass; static drop 0.83 mV (0.05%), power 125.9 mW | signoff-7 on route-10 |
| DRC | clean | clean (density not checked) | signoff-7 on route-10 |
| Scan shift through every chain, reset with four-state simulation (own checks) | pass | pass, 9 chains of 7,131 flops | `make checks` on route-10 |
| Kit-update ECO: banned cells left, changed instances | 0, 5% | 0 and 1.67% (779 resized) with 7,067 cells added | run eco-18 on route-10, `make eco-counts` (`runs/eco_4.rst`) |
| Kit-update ECO: routing, setup and hold at the raised capacitance | 0 violations, 0 ns | 0 router violations; setup -0.822 ns at ss, hold -0.021 ns at ff (views of eco-18) | run eco-18 |
| Kit-update ECO: sign-off run | SIGNOFF PASS | SIGNOFF OPEN: mutants, antenna (23 nets), slack, electrical (482 slew, 9 capacitance pins at ss), goals, the frozen level's classes; routing, DRC, LVS, frozen layout, clocks (148.95 ps at tt), power 127.2 mW, static drop 0.83 mV pass | signoff-11 on eco-18 (signoff-9 on eco-11: clocks open too, 197.89 ps) |
| Kit-update ECO: clock insertion and skew at ss, routed | 3.6 ns, 0.7 ns | 3.367 to 4.098 ns, 0.731 ns; tt and ff pass; SRAM input slew 0.096 ns, scan shift and reset checks pass | own checks of `make eco-checks` on eco-18 |
| Floorplan and scan targets (own check) | pass | pass | `scripts/check_floorplan.py`, run place-11 |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass | `signoff run --early`, run place-11 |

Figures that rest on the SRAM Liberty are estimates, since the macro has a
typical view only. Run records are in `runs/` (the second closure round in
`runs/rc_fit_1.rst`, `runs/route_11.rst`, `runs/cts_11.rst`, `runs/kit_check_1.rst`,
`runs/outline_2.rst` with `runs/outline_2_rows.rst` and `runs/outline_2_grid.rst`,
and `runs/route_12.rst`; release 1.0's pass in
`runs/route_9.rst`, `runs/route_8.rst`, `runs/route_7.rst`, `runs/outline_1.rst`, `runs/pin_access_1.rst`,
`runs/route_eco_1.rst`, `runs/eco_1.rst` to `runs/eco_4.rst`; the second full pass in
`runs/route_5.rst`), open items in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM behavioural model |
| `model/` | Python reference model |
| `tests/` | vectors (generated by `tests/cases/generate.py`), model self-tests, and two probes that reach inside the lane and judge nothing at the ports (`tests/record_search` for the block, run at commit 9f90ade, and `tests/lane_search` for one lane, which checks the derived record bound: `bash tests/lane_search/run.sh . 8 1 1000`) |
| `formal/` | Murphi models of the burst-buffer protocol, the lane proof, the lane bound proof (`formal/lane_bound`, not run in CI) and the whole-block burst-record harness of commit bf6acbd (`formal/records`, not run in CI) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `eco/` | the kit-update ECO level's scripts |
| `scripts/` | own checks, the banned-cell report and the layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, verification plan, design review, protocol check, integration notes, release notes |
| `runs/` | run table, run records and pictures |

## Use

| Command | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth` | synthesis and a wire-free timing report |
| `make floorplan`, `make place` | floorplan with grid and placement regions, placement with scan stitching, SRAM input drivers and setup repair (`FLOORPLAN_TCL` chooses the arrangement: `flow/floorplan.tcl`, the two-column stack, by default, or the rows and grid forms of the outline study, `flow/floorplan_rows.tcl` and `flow/floorplan_grid.tcl`, with `FLOORPLAN_DIE_AREA` in um2) |
| `make cts`, `make route` | clock tree with repair, global route with antenna repair before and after the timing repair, detailed routing with antenna rounds, extraction per corner with the sign-off rules (`ROUTE_OVERFLOW_LIMIT` and `ROUTE_RULED_OVERFLOW_LIMIT`, 0 by default, let a stated overflow through, without and with the trunk rules, `ROUTE_STOP_BEFORE_DETAILED=1` ends the stage at global route and `ROUTE_FROM_GLOBAL=1` goes on from there, `ROUTE_ITERATIONS`, 19 by default, is the detailed router's last pass, `ROUTE_ANTENNA_ROUNDS`, 3 by default, limits the antenna rounds after detailed routing, `ROUTE_REPAIR_PARASITICS=placement` repairs on Steiner trees in place of the global routes, `ROUTE_FINAL_REPAIR_ROUNDS`, 3 by default, limits the rounds of the repair after the second diodes, each of which must gain 0.05 ns at ss for the next to run, and `ROUTE_SETUP_MARGIN`, 0.5 ns by default, is the setup repair's margin) |
| `make route-eco` | post-route repair of slew, capacitance, setup and hold on the extracted routed database, with an incremental reroute of what it changed |
| `make eco` | the kit-update ECO level `rcs2_combiner_eco` on the final database: banned cells rebuilt in their footprints, repair at the raised capacitance, every net routed again after the replacement and after the repair (`ECO_REROUTE`, `ECO_REPAIR_REROUTE`: `changed` when the frozen database's global route had no overflow, `full` otherwise; `ECO_FROZEN_CLOCK_GUIDES=1` or `leaves` routes unchanged clock nets in their own guides; `ECO_VIOLATION_ROUNDS=N` routes the nets of the last router violations again; `ECO_REPAIR=0` leaves the repair out; `ECO_ANTENNA_ROUNDS`, 3 in the replace stage and 5 in the repair stage by default; `ECO_CLOCK_LOW_LAYER_UM`, 100 by default or `none`, the growth on li1 to met2 past which the repair stage routes an unchanged clock net again in its frozen guides; `ECO_ROUND=1` adds the last round on the updated kit's extraction of every corner, off by default), with its GDS, views and counts |
| `make finish`, `make views` | fill, final database, GDS, and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make handoff` | the hand-off views of both levels (`views` and the ECO level's `eco-views`) |
| `make checks` | own checks: clock insertion and skew with the SRAM pins, SRAM input slew, scan shift through every chain, reset with four-state simulation |
| `make kit-check` | a candidate frozen database (`KIT_CHECK_DATABASE`, `build/rcs2_combiner/final.odb` by default) timed in both modes at every corner and its tree measured on the updated kit's extraction, against the reserve of setup +0.1 ns at ss and hold +0.02 ns at ff |
| `make check-floorplan` | own check of floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | both levels rebuilt to GDS with their views, the sign-off command and the own checks on each, failing where any fails (a level whose verdict is not SIGNOFF PASS fails); once the frozen level is built, its sign-off run and checks go on while the ECO level is built (logs `build/signoff_run_NAME.log`, misses in `build/signoff_misses.txt`) |
| `make release` | `make signoff` with `signoff run --release` on each level beside its plain run (`build/signoff_release/NAME`) |
| `make kit-update`, `make banned-report` | the kit update's view copies, and banned cells by cell in a database |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make proof` | the SymbiYosys proof on the lane (needs `sby` and z3) |
| `make -C formal lane_bound` | the lane bound proof: a symbol every three cycles must fail, then pdr on the record bound (`LANE_BOUND_TASK`, `LANE_BOUND_TIME`); hours, outside CI |
| `bash .ci/run` | what CI runs |

Stages are redone when the content of their inputs changes. The thread
count is fixed at 8 (`NUM_THREADS`) so that runs repeat exactly; a run at
another count says so.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog for the own scan and reset checks, KLayout's Python module
for the GDS and the layout picture, Python 3 with pytest, SymbiYosys with
z3 for the lane proof, and rumur for the protocol models. The kit is sky130A
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

Runs route-7, place-11 and cts-8 were made with `make route` (and the
stages before it) at the fixed thread count. The second full pass, route-5,
was made at 14 threads (see `runs/route_5.rst`).
