Kit-update ECO on route-10
==========================

Route-10 is the last routed database of the frozen design (RTL frozen at
commit ac07afb). A rebuild of the frozen level from a clean clone of commit
d82f1c6 (``make finish views``, eight threads, 4,645 s) gave a
``final.def`` and ``final.v`` identical to route-10's, so the runs below
took route-10's ``final.odb`` as the frozen level, each with ``make
NUM_THREADS=N -o build/rcs2_combiner/final.odb -o
build/rcs2_combiner/synth/rcs2_combiner.v`` after ``make kit-update``.

Replacement inside the footprint
--------------------------------

The runs on route-8 (*Kit-update ECO on route-8*) gave each drive-1 XOR2
and XNOR2 the drive-2 cell, 2.76 um wider, and a mux4 three mux2 cells.
That moved 5,564 cells, 2,296 of them to free sites away from their nets,
and no reroute of theirs ended clean. From commit 213f094 each banned cell
is rebuilt from permitted cells inside its own footprint where they fit
(specification, *Kit update*): an XOR2 as a NOR2 and an AOI21, an XNOR2 as
a NAND2 and an OAI21 (seven sites each, as the drive-1 cell), and a mux4 as
three ``mux2i_1`` cells (24 sites against 18), whose inversions cancel.
``scripts/report_banned_cells.py --estimate`` on route-10's final database
gives::

    banned instances              3905, 3661 with room to grow in place
    relocated with locked cells   244 new cells, no other instance moved
    pushing neighbours aside      2161 moved (4.64% of 46603 other instances, limit 5%)
    cells added                   4315

Every run replaced the same 3,905 cells (902 ``xor2_1``, 2,593
``xnor2_1``, 410 ``mux4_2``). Legalization with every unchanged cell locked
placed 8,220 new and changed cells, 3,989 um of displacement in all,
32.6 um at most, with no change of the half-perimeter wire length. Before
any repair, the replaced database on the frozen wires (extracted with the
updated rules) and with placement estimates for the changed nets timed at::

    before   slow  setup WNS  -1.474 ns TNS  -110.601 ns, hold WNS   0.288 ns TNS     0.000 ns
    before   fast  setup WNS   4.485 ns TNS     0.000 ns, hold WNS  -0.006 ns TNS    -0.006 ns
    before   slow    pins over slew  1239, capacitance    81, fanout     0

against -1.459 ns at ss and -0.006 ns hold at ff for the frozen database
itself at the raised capacitance (``eco/corner.tcl``), so the replacement
alone costs 15 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads
     - Reroute after the replacement
     - Reached
   * - eco-8
     - 213f094
     - 7
     - the changed nets only: incremental global route on the layers' full
       capacity, a net on a detour given its frozen guides and its pins'
       box (as eco-7)
     - 16,315 router violations after 19 passes; stopped before the
       antenna rounds
   * - eco-9
     - 3c86ab4
     - 6
     - the changed nets only, as the post-route repair reroutes them
       (``ECO_REROUTE=changed``): the route stage's layer adjustments, a net
       more than 20 gcells past its pins given their box
     - stopped on DRT-1231 in all three attempts
   * - eco-10
     - 3c86ab4
     - 8
     - every net (``ECO_REROUTE=full``), as the route stage routes it
     - routed, 0 router violations, 75 antenna nets after three rounds
   * - eco-11
     - c1634b7
     - 8
     - eco-10's routed replacement, then the repair stage on its extracted
       parasitics and a second full reroute
     - see below

Eco-8: the changed nets alone
-----------------------------

The detailed router went from 38,616 violations after its first pass to
31,771, 31,189, 21,312, 19,922, and then about 200 fewer a pass, to 16,315
after pass 19, which the report of the route sorts as::

    signal nets, shorts on met1           5,396
    clock trunks alone, met3 spacing      3,187
    signal nets, shorts on met2           1,884
    signal nets, met1 spacing             1,265
    signal nets, shorts on met3             918
    with an SRAM macro                    1,259
    with VDD or VSS                       1,044

Only 503 of the 9,382 nets of the banned cells were among the violating
nets (5,794 marks, 4,137 of them on nets of the mux4 replacements); the
other 5,759 nets had been untouched by the edit and were drawn in by the
router. The signal violations lie where the XOR and XNOR cells are
densest, in the lanes' columns along the west edge (715, 668 and 597 in
the 200 um squares at x 0, y 1,000, 800 and 1,800 um). The 3,187 marks of
a trunk against itself are on met3 beside its own vias, which route-10's
detailed route had left clean; they were not traced further.

Eco-9: the changed nets with the route stage's adjustments
----------------------------------------------------------

The incremental global route left 13,697 changed nets and boxed 203 of
them for a detour. Each of the three attempts of the detailed router
stopped in its first pass with::

    [ERROR DRT-1231] Pin u_lane\[4\].u_lane/summary_words\[8\]$_DFF_PN0_/RESET_B does not have access point

with 18,641 violations at 90% of the first pass of the first attempt and
55,923 in the third. The same pin lost its access point in eco-8's first
attempt and once in the route stage's antenna rounds on route-10's
database; the retry takes
the wires of its net, not the pin's blockage, so it cannot mend it.
Why the pin loses its access point was not traced.

Eco-10: every net routed again
------------------------------

The placement after the replacement is route-10's with 8,220 cells changed,
so a full route of it is close to route-10's own. The global route
overflowed by 473 (route-10: 366) with 4,584,366 um of global wire, the
trunks on the default rule as in the route stage and given their rule back
for the detailed route, which went from 40,986 violations after its first
pass to 15,304, 14,200, then 858, 357, 229, 181 and to 0 in 29 min 50 s.
The antenna check then found 420 nets over a rule (the diodes of the route
stage's repair stand where the old wires needed them), and the three
rounds of the route stage took them to 131, 105 and 75 with 1,113 diodes,
each round routed clean. The stage took 3,319 s. From commit c1634b7 the
ECO runs five rounds.

Extracted with the updated rules, the routed replacement timed at::

    ss_100C_1v60  setup WNS -6.161 ns, TNS -822.735 ns, hold WNS 0.018 ns
    ff_n40C_1v95  setup WNS  4.494 ns, hold WNS -0.106 ns, TNS -4.112 ns

The worst path runs from lane 3's FIFO read pointer through the output
``mux2i_1`` of a mux4 replacement (``u_lane[3].u_lane/_3281_``, 9.299 ns)
into the write crossbar: the drive-1 output cell stands where a
``mux4_2`` drove a long net. The repair stage is there to mend this.

Eco-11: repair and second reroute
---------------------------------

The repair stage (``repair_design`` with 20% slew and capacitance margin,
setup with 0.2 ns and hold with 0.05 ns margin) on eco-10's extracted
parasitics::

    before   slow  setup WNS  -6.161 ns TNS  -822.735 ns, hold WNS   0.145 ns TNS     0.000 ns
    before   fast  setup WNS   4.380 ns TNS     0.000 ns, hold WNS  -0.106 ns TNS    -2.454 ns
    before   slow    pins over slew  2650, capacitance   389, fanout     0
    [INFO RSZ-0039] Resized 904 instances.
    [INFO RSZ-0038] Inserted 367 buffers in 459 nets.
    [INFO RSZ-0040] Inserted 84 buffers.
    [INFO RSZ-0051] Resized 208 instances: 208 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 89 instances.
    [INFO RSZ-0049] Cloned 2 instances.
    [INFO RSZ-0032] Inserted 230 hold buffers.
    repaired slow  setup WNS   0.066 ns TNS     0.000 ns, hold WNS   0.309 ns TNS     0.000 ns
    repaired fast  setup WNS   4.382 ns TNS     0.000 ns, hold WNS   0.051 ns TNS     0.000 ns
    repaired slow    pins over slew   123, capacitance     0, fanout     0

Legalization of the 1,778 new and resized cells with the others locked
moved them 14,114.8 um in all, 211.5 um at most, and raised the
half-perimeter wire length by 1%. The second full reroute's global route
overflowed by 537.

The second full reroute's global route overflowed by 537 (met3 197, met4
271), and the detailed route went from 41,259 violations to 15,300,
14,655, 3,089, 804 and on to 0 after thirteen passes in 30 min 15 s, with
3,736,753 um of wire (route-10: 3,674,166 um). The antenna check found 228
nets over a rule, and the five rounds took them to 78, 54, 42, 34 and 22
with 947 diodes, each round routed clean. The repair stage took 3,880 s
and the whole ``make eco`` from eco-10's routed replacement 4,279 s. Its
finish placed fill and decap again and found the outline, rows, pins,
macros and supply grid unchanged (193,125 shapes). ``make eco-counts``::

    banned instances                      3905       0
    frozen standard-cell instances  50508
    other instances (the base)      46603
    resized                         779
    moved                           0
    removed                         0
    changed                         779
    added                           7058
    changed fraction  1.67% of the other instances (limit 5%), 7058 cells added beside it

The 7,058 added cells are the first cells of the rebuilds (2,593
``nand2_1``, 902 ``nor2_1``, 820 ``mux2i_1``), 2,060 antenna diodes of
both stages and 683 buffers of the repair. A resized cell that moved is
counted once, as resized. The output cells of the rebuilds keep the names
of banned instances and so stand outside the base.

The ECO's views (``make eco-views``, extracted with the updated rules and
timed with the full SDC in ``eco/corner.tcl``, and the SDC views read back
in ``flow/views.tcl``) give:

.. list-table::
   :header-rows: 1

   * - Corner (updated rules)
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
   * - ss_100C_1v60
     - -0.842, -21.822
     - +0.115
   * - tt_025C_1v80
     - +3.460
     - +0.059
   * - ff_n40C_1v95
     - +4.515
     - -0.003 (TNS -0.007)

The worst setup path runs from lane 1's FIFO read pointer through the write
crossbar's grant logic into ``u_write_xbar/bank_wr_data[25]``, the path
class of the frozen level's miss (-0.948 ns in signoff-7 at the installed
capacitance), and ends in a ``mux2_1`` with a 2.0 ns transition.

Sign-off runs
-------------

``signoff run signoff/rcs2_combiner_eco.toml --record`` in full, both modes,
every corner, on eco-11's database (commit 93aa6df with the ECO level's
pending rows). Signoff-8 ended::

    SIGNOFF FAIL rcs2_combiner_eco (not signed off): 24 passed; failed: clocks; open: mutants, antenna, slack, electrical, goals

since the clock slew miss had no pending row yet. With the row listed,
signoff-9 ended::

    SIGNOFF OPEN rcs2_combiner_eco (not signed off): 24 passed; open: mutants, antenna, slack, clocks, electrical, goals

Both gave the same items. Passed: lock, design, size, structure, crossings,
bench, parasitics, grid, equivalence, corners, macros, placement, frozen
(``placement: frozen.except allows 4341 changes``), coverage, constrained,
exceptions, sdc, gate-level simulation, power (127.3 mW), routing, static
drop (0.831 mV, 0.046%), rtl, LVS and DRC (density not checked). Open::

    fail nets: 22 nets break an antenna rule: u_write_xbar/_1312_ on met4 at u_write_xbar/_4689_/A1 (ratio 5766.34, at most 5564.60), ...
    fail slew/func/ss_100C_1v60: 482 pins over; worst u_burst_table/_2546_/B 3.437 ns (at most 1.5), ANTENNA_ROUND1_421/DIODE 3.437 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_lane[5].u_lane/end_buffer[2]$_DFFE_PN0N_/Q 246.3 fF (at most 163)
    fail setup/func/ss_100C_1v60: -0.84187 ns (at least 0), u_lane[1].u_lane/fifo_read_pointer[1]$_DFF_PN0_/Q to u_write_xbar/bank_wr_data[25]$_DFFE_PP_/D; 132 of 14846 endpoints miss
    fail hold/func/ff_n40C_1v95: -0.003436 ns (at least 0), u_lane[0].u_lane/summary_short$_DFF_PN0_/Q to u_lane[0].u_lane/event_short$_DFF_PN0_/D; 2 of 14838 endpoints miss
    fail slew/func/tt_025C_1v80: 197.89 ps (at most 150), u_plan/lookup_entry[6]$_DFF_P_/CLK; 1 of 7131 pins over
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

and the die-area goal. Every class but the clock slew is one that the
frozen level carries (signoff-7 on route-10): the ECO's setup miss is
0.106 ns smaller than the frozen level's at the installed capacitance, its
slew misses fewer (482 against 1,339 pins at ss), and its antenna nets more
(22 against 5). The clock slew miss is the ECO's own: the leaf net
``clkleaf_201_out`` runs from its ``clkbuf_16`` at (63.9, 571.2) um past
the plan SRAM to sinks up to (483.5, 731.7) um, and the full reroute made
it longer than route-10's, which passed. The ECO's repair leaves clock nets
alone, and no clock-net step was written.

Own checks
----------

The commands of ``make eco-checks`` (commit 93aa6df) on eco-11's final
database, the clock-tree and SRAM-slew checks with the parasitics of the
ECO's sign-off run::

    CLOCK TREE FAIL insertion 4.128 ns (limit 3.6), skew 0.767 ns (limit 0.7), 3 corners, final.odb; clk at ss_100C_1v60
    SRAM SLEW PASS worst 0.096 ns (limit 0.15), 0 of 469 driven pins over, ss_100C_1v60, final.odb
    SCAN SHIFT PASS (9 chains, 7131 flops, 1762 shifts, 67 s, final.v)
    RESET X PASS (7 outputs, 2 netlists (rcs2_combiner.v, final.v), 11 s)

At ss the ``clk`` insertion is 3.362 to 4.128 ns (route-10: 3.328 to 3.964
ns) and the skew 0.767 ns (route-10: 0.636 ns); tt (1.905 to 2.402 ns,
0.498 ns) and ff (1.283 to 1.629 ns, 0.346 ns) pass, as do both corners'
``apb_pclk``. The targets were run as commands rather than through make,
because make would first have rewritten the kit update's copies and so
rebuilt the ECO's views; an earlier ``make eco-checks`` in the same folder
began to finish the database again and, stopped, had its ``final.odb``
deleted by make. The database was written again by ``eco/finish.tcl``
from the same ``eco_repaired.odb`` (``final.def`` and ``final.v``
identical to the first), about a minute later, while signoff-8 ran its
DRC; signoff-9 ran wholly on the rewritten database and gave the same
items as signoff-8.

Failed and not run
------------------

No clock-net step was written, so the ECO's own clock slew miss stands.
Commit b85708d adds ``ECO_KEEP_CLOCK_WIRES=1``, off by default, which
leaves the wires of the unchanged clock nets out of the full reroute (1,656
nets), so that the frozen level's clock routing, which passed the slew
check, would stay. Run eco-13 tried it on the replace stage (six threads,
``eco/eco.tcl`` run directly in a separate folder): its detailed route went
from 37,383 violations after the first pass to 16,440, 13,840, 2,621 and
809, and the run was still routing when it had to end, so whether the
router keeps those wires, and what they give at the raised capacitance,
is not known.
``make signoff`` from a clean checkout, which rebuilds both levels and
this ECO with them, was not run, so eco-11 is not yet repeated from
committed files in one command. Its replace stage is eco-10's, run with
commit 3c86ab4 and ``ECO_REROUTE=full`` (the default from commit a084718),
with three antenna rounds; commit c1634b7 raised the rounds of both stages
to five, so ``make eco`` at that commit and later runs two rounds more in
the replace stage than eco-10 did, and its database will differ from
eco-11's.

Eco-12, the repair stage without repair (``ECO_REPAIR=0``) on eco-10's
database, was started as a fall-back and stopped in its antenna
rounds once eco-11's repair had reached +0.066 ns, since without repair
setup stays at -6.161 ns. Eco-8's antenna rounds, fill and extraction were
not run. The output cell of a mux4 replacement is a drive-1 ``mux2i``,
which the repair sizes where it must; a drive-2 output cell was not tried.
