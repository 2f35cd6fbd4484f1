Kit-update ECO: clock nets in the full reroute
==============================================

Run eco-11 (*Kit-update ECO on route-10*) signed off as SIGNOFF OPEN with
one class that the frozen level does not carry: clock slew at tt on
``u_plan/lookup_entry[6]$_DFF_P_/CLK``, 197.89 ps against 150 ps, where
signoff-7 gave 147.27 ps on the same pin. That pin is the one register of
leaf ``clkleaf_201_out``, a ``clkbuf_16`` at (63.9, 571.2) um whose net runs
about 450 um to the register at (469.5, 733.1) um, with 18 antenna diodes.
The sign-off runs' own databases and tt extractions give::

                         route-10 (signoff-7)   eco-11 (signoff-9)
    routed length        573.9 um               592.5 um
    met1 / met2          30.6 / 1.0 um          392.9 / 161.6 um
    met3 / met4          385.2 / 160.8 um       41.7 / 0 um
    wire capacitance     0.114 pF               0.122 pF
    net resistance       360 ohm                913 ohm
    slew at the driver   145.5 ps               146.2 ps
    slew at the register 147.3 ps               197.9 ps

So the driver is unchanged and the miss is the wire. The ECO's full reroute
gives every net to the global router again, and the global router applies
``set_routing_layers -clock met3-met4`` only to clock nets without register
pins, so a leaf takes the signal range, met1 to met4. Over all 1,656 clock
nets the two databases hold about the same met1 and met2 length (113,592
and 116,027 um); this leaf is the one that went over the limit.

Eco-14: clock wires kept
------------------------

Commit a4b6be0 made ``ECO_KEEP_CLOCK_WIRES=1`` (written for trial run
eco-13) the default: every clock net whose pins did not change keeps its
wires through the full reroute. ``make eco`` at eight threads on route-10's
final database (``-o build/rcs2_combiner/final.odb``) gave in its replace
stage::

    banned cells replaced   3905 (xnor2_1 2593 xor2_1 902 mux4_2 410)
    cells new or changed    8220
    clock nets kept         1656, with their wires as before the reroute
    router violations       0 after the reroute, 0 after the antenna rounds
    antenna diodes          1598 in 5 rounds
    antenna nets after      35
    run time                4152 s

The global router routed 45,811 nets (47,467 in eco-10), leaving the kept
nets out, with an overflow of 155 (473 in eco-10). The detailed router went
from 37,383 violations to 16,440, 13,840, 2,621, 809, 370 and 0 after pass
13; the first five passes repeat eco-13's at six threads.

The routed replacement was then compared with route-10 net by net. Only
1,297 of the 1,656 kept clock nets had their frozen length, and some of the
others had lost wire that joined their pins: ``clk_trunk_repeater_29_out``,
a trunk net on the trunk rule whose two pins lie 851 um apart in y, went from 865.0 um to 22.5 um, its
843 um of met4 from (683.1, 19.8) to (683.1, 863.6) um gone, with its
pin-access vias redrawn at the driver. The detailed router had reported no
violation, so the open went unseen by the stage. The run was stopped in
its repair stage and the option was withdrawn. The routed parasitics of
the replacement had given setup -5.480 ns and hold -0.484 ns at ss and
hold -0.340 ns at ff.

Clock nets in their own guides
------------------------------

From commit 9d0b82c every clock net whose pins did not change loses its
wires like the rest but is given back the guides that it had before the
reroute (in the replace stage the frozen level's) after the global route,
so that the detailed router draws it again inside the corridor in which
route-10 had drawn it. ``clkleaf_201_out``'s frozen guides lie on met3 (407
um) and met4 (172 um), with 69 um of met1 and 14 um of met2 at its pins.
``ECO_FROZEN_CLOCK_GUIDES=0`` gives those nets the global router's guides
as in eco-11.

Eco-15 (commit 9d0b82c, ``make eco`` at eight threads) ran the replace
stage so. The global route repeated eco-10's (47,467 nets, overflow 473),
and all 1,656 clock nets took their frozen guides back. The detailed router
went from 42,487 violations to 15,854, 14,491, 3,236, 716, 277 and 10 after
pass 12, and kept one from pass 14 to pass 19::

    violation type: Short
        srcs: net:VDD net:clk_trunk_repeater_81_out
        bbox = (665.7800, 1139.4400) - (665.9200, 1139.9200) on Layer met1

a trunk on its rule against a supply rail, inside a guide that route-10 had
routed clean. The first antenna round's detailed route ended with two. The
run was stopped in its second antenna round, and from commit 7a366e0 each
of those guides is widened by one gcell (6.9 um) on its own layer, which
leaves a leaf its met3 and met4 corridor and gives the router room beside
the rails. As a fall-back, ``ECO_FROZEN_CLOCK_GUIDES=leaves`` (commit
b6f294c) gives the guides back only to the clock nets off the trunk rule
and leaves the trunks to the global router, which holds them to met3 and
met4.

Eco-16 and eco-17: the replace stage
------------------------------------

Both ran ``make eco`` of commit b6f294c at eight threads side by side on
route-10's final database, eco-16 with the default (every unchanged clock
net in its own guides, one gcell wider) and eco-17 with
``ECO_FROZEN_CLOCK_GUIDES=leaves`` (the 166 trunks left to the global
router). Their replace stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-10 (eco-11's replacement)
     - eco-16
     - eco-17
   * - clock nets in their own guides
     - none
     - 1,656
     - 1,490
   * - router violations after each pass
     - 40,986, 15,304, 14,200 ... 0
     - 45,736, 16,525, 15,091, 2,971 ... 8, 0 after pass 14
     - 41,712, 15,235, 14,056, 2,861 ... 4, 0 after pass 12
   * - antenna nets left after the rounds
     - 75 (three rounds)
     - 37 (five rounds, 1,667 diodes)
     - 38 (five rounds, 1,651 diodes)
   * - setup at ss, routed, updated rules
     - -6.161 ns
     - -4.989 ns
     - -4.825 ns
   * - hold at ff
     - -0.106 ns
     - +0.004 ns
     - -0.114 ns
   * - ``clkleaf_201_out`` on met3 / met4
     - (eco-11: 41.7 / 0 um)
     - 385.3 / 136.1 um
     - 383.5 / 136.1 um
   * - clock wire, all clock nets
     - (eco-11: 294,342 um)
     - 290,252 um
     - not measured
   * - run time
     - 3,319 s
     - 4,481 s
     - 5,046 s

Route-10 holds 290,830 um of clock wire; eco-16's longest growth of a
clock net is 151 um (``clk_trunk_repeater_57_out``), where eco-11 had
doubled ``clk_trunk_repeater_75_out`` (1,552 to 3,253 um). Eco-17 was
stopped at the start of its repair stage to give eco-16 the cores.

Eco-16: the repair stage
------------------------

The repair on the routed replacement's parasitics resized 908 and then 256
instances and inserted 365, 105 and 33 (hold) buffers, and ended at
+0.043 ns setup at ss and +0.050 ns hold at ff on its own estimates (eco-11:
+0.066 ns). Its full reroute gave 1,587 unchanged clock nets their own
guides back (69 had a moved or resized pin). The detailed router went from
46,537 violations to 17,009, 15,158, 3,440, 1,086, then slowly to 22, 14,
11, 2 and 1 after pass 19::

    violation type: Short
        srcs: net:u_write_xbar/_3432_ net:VSS
        bbox = (656.1450, 1136.7200) - (656.2850, 1137.2000) on Layer met1

at the access of pin ``B1`` of ``u_write_xbar/_7205_`` (an ``a222oi_1``
that the ECO left in place) against the rail on the row edge at y = 1136.96
um, 10 um from eco-15's short. The detailed routes of the antenna rounds
left 2, 3 and 4 violations after the first, second and fourth rounds. Each
round routes only the nets that got a diode, which is the likely reason
that none of them took up the short.
A step that routes the nets of the last violations again with guides one
gcell wider around each (``eco/violation_rounds.tcl``) was written after
this run; see below.

Eco-16: the result
------------------

``signoff run signoff/rcs2_combiner_eco.toml`` in full on eco-16's final
database (the work tree at commit 002107f, whose uncommitted edits touched
only ``eco/``, ``runs/`` and the README, without ``--record``, so the record
kept eco-11's figures) gave SIGNOFF FAIL: failed routing (the met1 short of
``u_write_xbar/_3432_`` to VSS at (656.85, 1136.96) um), LVS (the same
short) and record (6,716 excepted endpoints against 6,746 recorded); open
mutants, antenna (15 nets), slack (setup -0.884 ns at ss on 263 endpoints,
lane 0's FIFO write pointer into ``bank_wr_data``), clocks, electrical (393
slew and 13 capacitance pins at ss) and goals; DRC, the frozen-layout
check, power and static drop passed. The clock slew at tt on
``u_plan/lookup_entry[6]$_DFF_P_/CLK`` was 209.1 ps, and a port register's
clock (``u_lane[1].u_lane/in_eob``) was 0.507 ns from the mean against
0.5 ns. In the final database ``clkleaf_201_out`` lies on met1 (413.6 um)
and met2 (159.7 um) again, though it kept 18 guides through the repair
stage; why the repair stage's detailed route left those guides was not
traced.

The violation round was tried on eco-16's repaired database in a session
of its own (``eco/violation_rounds.tcl`` with eight threads): with the
short's net routed again inside widened guides, the detailed router
stopped three times on ``DRT-1231`` at pin
``u_port[0].u_port/cur_desc[10]$_DFFE_PN0P_/RESET_B``, since that session
computes pin access afresh, so its effect on the short is not known.

After eco-16, eco-11 stayed the ECO database with a sign-off run
(signoff-9, SIGNOFF OPEN). The frozen guides (``ECO_FROZEN_CLOCK_GUIDES=1``
or ``leaves``) and the violation rounds (``ECO_VIOLATION_ROUNDS``) stay in
the scripts as options, off by default. Not run: the own checks and the
views' read-back on eco-16, and eco-17 past its replace stage.

Clock nets routed again after the full reroute
----------------------------------------------

The frozen guides given back inside the full reroute did not hold because
the global route of that reroute, run first, routes the leaf on met1 and
met2 and gives the met3 and met4 capacity along its frozen guides to other
nets; the detailed router then leaves the guides where they are full. So
from commit 2642701 the repair stage first routes every net as eco-11 did
(the frozen guides off), and then, in the same session and before its
antenna rounds, takes out the wires of each clock net whose pins and cells
are the frozen level's and whose wires on li1, met1 and met2 are longer
than at the frozen level by more than 100 um (``ECO_CLOCK_LOW_LAYER_UM``),
gives it its frozen guides one gcell wider, and runs the detailed router
with every other net kept (``eco/clock_layers.tcl``). Measured on eco-11's
repaired database against route-10 (``openroad -python`` on both
databases), 27 of the 1,656 clock nets were over that bound: four leaves,
``clkleaf_201_out`` first (+523 um), and 23 trunks (up to +388 um).

Run clock-layers-1 tried the step in a session of its own on eco-11's
repaired database (eight threads): the detailed router stopped three times
with ``DRT-1231`` at ``u_lane[4].u_lane/summary_words[8]$_DFF_PN0_/RESET_B``,
one of the four pins that the router's pin access leaves without an access
point in every session of the repair stage, here reached once the first
pass, with 1,764 to 4,737 violations, took up its reset net. Inside the
repair stage's session the same step ran clean, hence its place there.

Eco-18 is ``make eco`` of commit 2642701 at eight threads with
``-o build/rcs2_combiner/final.odb -o build/rcs2_combiner_eco/eco_routed.odb
-o build/rcs2_combiner_eco/frozen_geometry.txt``: its repair stage and all
after it on eco-11's routed replacement (eco-10's replace stage, with three
antenna rounds where the present scripts run five). Up to the main detailed
route its log repeats eco-11's line for line (41,259, 15,300, 14,655 and
3,089 violations after the first four passes, repair to +0.066 ns at ss).
Its repair report::

    clock nets on frozen layers 27 of 1607 unchanged ones routed again in their frozen guides (100 um limit on li1 to met2)
      clkleaf_201_out: frozen met1 30.6, met2 1.0, met3 385.2, met4 160.8; rerouted met1 392.9, met2 161.6, met3 41.7; now met1 32.1, met2 26.9, met3 385.6, met4 141.7
      clkleaf_199_out: frozen met1 9.6, met2 127.9, met3 178.5, met4 157.4; rerouted met1 198.1, met2 284.6, met3 9.5; now met1 24.3, met2 133.7, met3 172.6, met4 157.9
      clk_trunk_repeater_48_out: frozen met1 3.6, met2 0.9, met3 1169.3; rerouted met1 116.9, met2 23.8, met3 1025.8; now met1 886.5, met2 13.0, met3 158.8
      clk_trunk_repeater_75_out: frozen met1 15.8, met2 5.5, met3 1313.2, met4 254.8; rerouted met1 93.4, met2 47.0, met3 2154.0, met4 1134.5; now met1 1051.6, met2 217.6, met3 253.6, met4 115.9
      (23 more)
    router violations       0 after the reroute, 0 after the clock nets' reroute, 0 after the antenna rounds, 0 after 0 violation rounds
    antenna diodes          956 in 5 rounds
    antenna nets after      23
    run time                5000 s

The clock nets' detailed route took six passes (271, 78, 2, 2, 2, 0
violations). The leaves went back to met3 and met4. Of the 23 trunks, 7
came back near their frozen layers, 5 moved toward them, and 11 ended with
more wire on met1 or met2 than the full reroute had given them, the most
``clk_trunk_repeater_75_out`` (1,051.6 um of met1) and
``clk_trunk_repeater_48_out`` (886.5 um): on the trunks' double-width rule
the router found no room on met3 inside their guides, which the repair's
reroute had filled. The worst clock slew of the run below is still the
leaf's.

Signoff-11 is ``signoff run signoff/rcs2_combiner_eco.toml --record -j 4``
in full on eco-18 (the work tree of commit 1509d04 with the ECO's
``rcs2_combiner_eco:clocks`` pending row taken out): SIGNOFF OPEN on
mutants, antenna (23 nets), slack (setup -0.822 ns at ss on 125 endpoints,
hold -0.021 ns at ff on four scan inputs), electrical (482 slew and 9
capacitance pins at ss) and goals, the classes that the frozen level
carries, with clocks, routing, DRC, LVS, the frozen-layout check, power
(127.2 mW) and static drop (0.831 mV) passed, 2,058 s. The clock slew at tt
on ``u_plan/lookup_entry[6]$_DFF_P_/CLK`` is 148.95 ps against 150 ps
(197.89 ps in signoff-9, 147.27 ps at the frozen level), 1 ps inside the
limit; the port registers' clock spread is at most 0.379 ns from the mean
at ss against 0.5 ns. The own clock-tree check gives ``clk`` insertion
3.367 to 4.098 ns and skew 0.731 ns at ss (eco-11: 4.128 and 0.767 ns).

Release run release-1: the ECO level from a clean clone
-------------------------------------------------------

Run release-1 was ``make release SIGNOFF_JOBS=4`` in a clean clone of
commit 1509d04 with an empty build folder, started at 14:39 UTC. The frozen
level was rebuilt from synthesis to its views in 87 minutes, and its
``final.odb`` has route-10's sha256 (the third rebuild that repeats it).
Its plain sign-off run gave SIGNOFF OPEN on mutants, antenna, slack,
electrical and goals with the record check passed, the run with
``--release`` SIGNOFF FAIL on the same five, and its own checks failed on
``clk`` insertion at ss (3.964 ns, skew 0.636 ns), with SRAM input slew
(0.095 ns), scan shift (9 chains, 7,131 flops) and the reset check passed,
as on route-10.

The ECO level was built from the frozen database with every stage of the
present scripts. Its replace stage repeated eco-10's log line for line
through eco-10's three antenna rounds (40,986 to 0 router violations in the
main route, 524, 268 and the same diodes in the rounds), then ran the two
further rounds of the present default (1,698 diodes in five rounds, 39
antenna nets left, 4,530 s). On that replacement the repair stage repaired
as before (+0.066 ns at ss on its estimate), but its full reroute ended
with one router violation after 19 passes, its clock nets' reroute (25
nets) with two, and the antenna rounds with three, all the same met3
spacing between trunk ``clk_trunk_repeater_84_out`` and VDD at (662.79,
1111.76) um, within 30 um of eco-15's and eco-16's shorts (4,777 s). The
run was stopped there, before the ECO level's finish and sign-off runs, so
release 1.0 was not made from it.

So the ECO's outcome turns on the replacement that seeds its repair stage:
on eco-10's (three rounds) the repair stage's reroute ended clean twice
(eco-11, eco-18), on release-1's (five rounds) with three violations. From
the next commit the replace stage runs three antenna rounds by default, as
eco-10 did, and the repair stage five; ``ECO_ANTENNA_ROUNDS`` still sets
both. Run eco-19 checks that the replace stage so repeats eco-10's routed
replacement from route-10's database.

Eco-19 is the replace stage of commit 2642701 with
``ECO_ANTENNA_ROUNDS=3`` at eight threads on route-10's final database
(rebuilt identically by release-1), run by hand with the command of
``make eco``'s replace rule: 0 router violations, 1,113 diodes in three
rounds, 75 antenna nets left, 3,189 s, and its ``eco_routed.odb`` and
``frozen_geometry.txt`` have the sha256 of eco-10's. With the three rounds
as the replace stage's default, ``make eco`` from the frozen database thus
reaches the repair stage with eco-18's input; eco-18's repair stage had
repeated eco-11's log line for line up to its clock nets' reroute. The
repair stage and the stages after it were not run again from eco-19, so
that ``make eco`` from a clean checkout gives eco-18's database is expected
from these two repeats, not shown.
