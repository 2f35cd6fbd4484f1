Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - be90024
     - synthesis
     - -110.8 (reset net unbuffered), +4.26 register to register
     - -3,680
     - not run
     -
     -
     - 437,684 (70,062 cells)
   * - place-0
     - uncommitted scripts, RTL 99436fe
     - global and detailed placement
     - -0.77
     - -5.33
     - not run
     - congestion 1.30 at the placer's end
     - not run
     - 538,963 (83,308 cells)
   * - place-1
     - 7f9b608 (flow scripts as committed after it)
     - global and detailed placement
     - -3.28
     - -46.5
     - not run
     - congested (GRT-0115)
     - not run
     - 572,522 (90,566 cells)
   * - synth-2
     - f8acdf9
     - synthesis (``&nf`` mapping)
     - +2.63 register to register, wire-free
     -
     - not run
     -
     -
     - 438,209 (50,928 cells)
   * - place-3
     - scripts between f8acdf9 and 4ae104c, not committed as run (floorplan of study fp-i, no setup repair), netlist of synth-2
     - global and detailed placement
     - -2.01
     - -115.8
     - not run
     - 33,101
     - not run
     - 586,364 (88,657 cells, taps included)
   * - cts-1
     - adcd3d3, on place-3
     - clock tree and repair
     - +0.011
     - 0
     - +0.180 ss, +0.028 ff
     -
     -
     -
   * - grt-1
     - adcd3d3, on cts-1
     - global route (stopped on overflow)
     -
     -
     -
     - 36,359
     -
     -
   * - synth-3
     - ee250c1
     - synthesis
     -
     -
     -
     -
     -
     - 445,854 (51,873 cells)
   * - place-4
     - 9e183e0
     - global and detailed placement, setup repair
     - +0.016
     - 0
     - not run
     - 7,150
     - not run
     - 597,255 (98,289 cells, taps included)
   * - cts-2
     - 7dfe427, on place-4
     - clock tree and repair
     - +0.040
     - 0
     - +0.131 ss, +0.026 ff
     -
     -
     -
   * - grt-2
     - d5b10e0, on cts-2
     - global route; stopped during antenna repair
     -
     -
     -
     - 8,107
     - not run
     -
   * - place-5
     - ab0e6f2 (six threads)
     - global and detailed placement with SRAM input drivers
     - +0.005
     - 0
     - not run
     - 8,001
     - not run
     - 600,915 (98,721 cells, taps included)
   * - place-6
     - 69986c1 (scripts run directly on the place-5 floorplan, eight threads)
     - global and detailed placement, without routability mode
     - +0.052
     - 0
     - not run
     - 6,994
     - not run
     - 596,288 (98,348 cells, taps included)
   * - cts-3
     - fe75ca0, on place-6
     - clock tree and repair (``clkbuf_16`` trunks)
     - +0.101
     - 0
     - +0.171 ss, +0.022 ff
     -
     -
     -
   * - grt-3
     - fe75ca0, on cts-3
     - global route; stopped during antenna repair
     -
     -
     -
     - 7,726
     - not run
     -
   * - cts-4
     - d82fd78, on place-6
     - clock tree and repair (``clkinv_16`` trunks)
     - +0.107
     - 0
     - +0.199 ss, +0.024 ff
     -
     -
     -
   * - route-4
     - 155216e, on cts-4 (``ROUTE_ITERATIONS=1``, ``ROUTE_ANTENNA_REPAIR=0``)
     - global route, repair, two detailed-route iterations, extraction,
       finish, GDS, views, full sign-off (signoff-1)
     - -1.541 (flow), -2.272 (sign-off)
     - -59.2 (flow)
     - -0.071 ff (flow), -0.016 ff (sign-off)
     - 8,220
     - 64,133 router violations; sign-off DRC 17 of 20 items fail, m1.2 9,569 (run drc-1)
     - 638,792 (56,828 cells and 44,394 taps, before fill)
   * - synth-4
     - 0a48db9 (frozen RTL; run on the same files before a rebase)
     - synthesis
     -
     -
     -
     -
     -
     - 426,177 (49,068 cells)
   * - place-7
     - 0a48db9
     - global and detailed placement, setup repair
     - +0.015
     - 0
     - not run
     - 5,549
     - not run
     - 569,312 (91,778 cells, taps included)
   * - cts-5
     - 0a48db9, on place-7
     - clock tree and repair
     - +0.045
     - 0
     - +0.202 ss, +0.022 ff
     -
     -
     -
   * - grt-4
     - 0a48db9, on cts-5 (route stage of 62ff5f4, whose global route up to the overflow check is the committed one)
     - global route (stopped on overflow)
     -
     -
     -
     - 6,851
     - not run
     -
   * - place-8a
     - 9ac3f58 with timing-driven global placement
     - stopped in global placement (SIGFPE in legalization during the resizer's second kept pass)
     -
     -
     -
     -
     -
     -
   * - place-8
     - 6bdd55f
     - global and detailed placement, setup repair
     - -0.028
     - -0.042
     - not run
     - 243
     - not run
     - 603,015 (93,003 cells, taps included)
   * - cts-6
     - 6bdd55f, on place-8
     - clock tree and repair
     - +0.005
     - 0
     - +0.248 ss, +0.021 ff
     -
     -
     -
   * - route-5a
     - 6bdd55f, on cts-6 (``ROUTE_OVERFLOW_LIMIT=2000``, ten threads)
     - global route, repair, 64 detailed-route passes, antenna repair; stopped
       in the second detailed route (DRT-0352)
     - -0.234 (global-route parasitics)
     - -9.9
     - +0.027 ff
     - 873
     - 137 router violations before the antenna repair
     -
   * - route-5
     - 6bdd55f, on cts-6 (``ROUTE_OVERFLOW_LIMIT=2000``, ``ROUTE_ITERATIONS=19``,
       ``ROUTE_ANTENNA_REPAIR=0``, 14 threads)
     - global route, repair, 20 detailed-route passes, extraction, finish,
       GDS, views, full sign-off (signoff-2)
     - -1.161 (flow), -1.579 (sign-off)
     - -64.0 (flow)
     - -0.062 ff (flow), met (sign-off)
     - 873
     - 135 router violations
     - 640,976 (55,452 cells and 40,171 taps, before fill)
   * - synth-5
     - 0a48db9 (frozen RTL), synthesis on the kit as installed
     - synthesis
     -
     -
     -
     -
     -
     - 394,722 (44,065 cells, 5,573 of them cells that the kit update bans)
   * - place-9
     - 0a48db9, floorplan and placement scripts of fda129b, synthesis of synth-5
     - global and detailed placement, setup repair
     - -0.182
     - -0.580
     - not run
     - 281
     - not run
     - 550,987 (86,357 cells, taps included)
   * - place-10
     - floorplan rule for turned macros (met3 tracks, met4 keep-outs, run-time LEF), synthesis of synth-5
     - global and detailed placement, setup repair
     - -0.070
     - -0.222
     - not run
     - 9
     - not run
     - 552,370 (86,422 cells, taps included)
   * - A-x1
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.353
     - -12.44
     - not run
     - 242,183
     - not run
     - 3,729,302 um2 die
   * - A-x2
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.171
     - -2.17
     - not run
     - 72,637
     - not run
     - 3,729,302 um2 die
   * - A-x3
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.019
     - -0.019
     - not run
     - 75,634
     - not run
     - 3,729,302 um2 die
   * - A-x4
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.040
     - -0.040
     - not run
     - 71,966
     - not run
     - 3,729,302 um2 die
   * - B-x1
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -2.146
     - -24.296
     - not run
     - 135,773
     - not run
     - 3,808,140 um2 die
   * - B-x2
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.091
     - -2.277
     - not run
     - 87,468
     - not run
     - 3,808,140 um2 die
   * - B-x3
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.035
     - -0.035
     - not run
     - 84,880
     - not run
     - 3,808,140 um2 die
   * - B-x4
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - +0.026
     - 0
     - not run
     - 95,254
     - not run
     - 3,808,140 um2 die
   * - C-x1
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.398
     - -5.212
     - not run
     - global route stopped (GRT-0228)
     - not run
     - 3,806,439 um2 die
   * - C-x2
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.328
     - -8.539
     - not run
     - global route stopped (GRT-0229)
     - not run
     - 3,806,439 um2 die
   * - C-x3
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.084
     - -1.402
     - not run
     - 128,608
     - not run
     - 3,806,439 um2 die
   * - C-x4
     - study floorplan (not in the repository), synthesis of synth-5
     - global and detailed placement, setup repair, global-route estimate
     - -0.237
     - -0.915
     - not run
     - 102,882
     - not run
     - 3,806,439 um2 die
   * - synth-6
     - 55ff48b (event-path RTL), kit as installed
     - synthesis
     -
     -
     -
     -
     -
     - 348,531 (35,671 cells, 3,955 of them cells that the kit update bans)
   * - cts-7
     - d644b90, on place-10
     - clock tree and repair
     - -0.003
     - -0.003
     - +0.327 ss, +0.032 ff
     -
     -
     -
   * - route-7
     - 6c6d98f, on cts-7
     - global route, antenna repair, repair, detailed route, three antenna
       rounds, extraction
     - -2.219 (flow)
     - -33.8 (flow)
     - -0.101 ff (flow)
     - 340
     - 0 router violations, 1 antenna net
     -
   * - eco-1a
     - 088000c, kit-update ECO on route-5 with 74 planted banned cells, four threads
     - replacement, repair, reroute, antenna diodes and second reroute;
       stopped in fill (DPL-0033, padding beside ``conb_1``)
     - -0.377 (repair, before the reroute)
     - -4.0 (repair)
     - +0.020 ff (repair)
     -
     - 132 router violations, 265 after the antenna round
     -
   * - eco-1
     - 982272e, as eco-1a with ``ECO_ANTENNA_REPAIR=0``
     - replacement, repair, reroute, fill, GDS, views, counts, sign-off
       groups lock, design, macros, placement and timing (so_eco1)
     - -29.665 at ss with the updated rules (sign-off the same); -0.377 in
       the repair before the reroute
     - -4,734.1
     - +0.022 ff, +0.333 ss
     -
     - 132 router violations; 0 banned cells left, 1.95% changed, 397 added
     - 648,606 (55,849 cells and 40,171 taps, before fill)
   * - eco-2
     - 9d577a1, as eco-1 with the changed nets routed globally on full
       layer capacity
     - replacement, repair, reroute, fill, GDS, views, counts, sign-off
       groups lock, design, macros, placement, timing and frozen (so_eco2)
     - -19.856 at ss with the updated rules (sign-off the same)
     - -3,426.2
     - +0.014 ff, +0.286 ss
     -
     - 132 router violations; 0 banned cells left, 1.95% changed, 397 added
     - as eco-1
   * - place-11
     - 55ff48b (event-path RTL), synthesis of synth-6
     - global and detailed placement, setup repair
     - -0.037
     - -0.136
     - not run
     - 30
     - not run
     - 496,211 (74,308 cells, taps included)
   * - cts-8
     - 55ff48b, on place-11
     - clock tree and repair
     - +0.010
     - 0
     - +0.234 ss, +0.016 ff
     -
     -
     -
   * - route-6
     - 73c444e, on cts-6 (``BUILD=build/route6``)
     - global route, repair, antenna repair on the global routes, 20
       detailed-route passes, three antenna rounds with a detailed route
       each, extraction
     - -1.196 (flow)
     - -83.0 (flow)
     - -0.081 ff (flow)
     - 873
     - 860 router violations, 0 antenna nets (flow check)
     - 660,383 (55,452 cells, 40,171 taps and 7,755 diodes, before fill)
   * - route-eco-1
     - 73c444e with the extraction in the repair session, on route-5
     - extraction, repair; stopped in the detailed route (DRT-1010)
     - -1.579 before the repair, -0.264 after it (estimate)
     - -285.4 before, -0.68 after (estimate)
     - +0.001 ff before, +0.031 ff after (estimate)
     -
     - not reached
     -
   * - route-eco-2
     - 73c444e without the second ``repair_design``, on route-5
     - extraction, repair, reroute (20 passes), antenna repair; stopped
       by hand in the antenna round's detailed route
     - -1.579 before the repair, -0.264 after it (estimate)
     - -285.4 before, -0.68 after (estimate)
     - +0.001 ff before, +0.031 ff after (estimate)
     -
     - 136 router violations after the reroute, 799 antenna nets
     -
   * - route-eco-3
     - 838d405, on route-5
     - extraction, repair, reroute (20 passes), antenna repair; stopped
       by hand in the antenna round's detailed route
     - -1.579 before the repair, -0.264 after it (estimate)
     - -285.4 before, -0.68 after (estimate)
     - +0.001 ff before, +0.031 ff after (estimate)
     -
     - 132 router violations after the reroute, 808 antenna nets
     -
   * - route-eco-4
     - 838d405, on route-6
     - extraction, repair; stopped by hand in the first detailed route
     - -1.728 before the repair, -0.064 after it (estimate)
     - -333.0 before, -0.06 after (estimate)
     - -0.014 ff before, +0.030 ff after (estimate)
     -
     - not reached
     -
   * - route-eco-5
     - 7d5c732, on route-6 (``ROUTE_ECO_ANTENNA_ROUNDS=1``)
     - extraction, repair, reroute (20 passes), one antenna round;
       stopped in the fill step (DPL-0033, padding check)
     - -1.728 before the repair, -0.064 after it (estimate)
     - -333.0 before, -0.06 after (estimate)
     - -0.014 ff before, +0.030 ff after (estimate)
     -
     - 436 router violations and 6 antenna nets after the antenna round
     -
   * - route-8
     - 55ff48b, on cts-8
     - global route, antenna repair, repair, detailed route, three antenna
       rounds, extraction
     - -0.761 (flow)
     - -54.9 (flow)
     - -0.056 ff (flow)
     - 366
     - 58 router violations (one clock net over bank 7), 0 antenna nets
     -
   * - signoff-4
     - 55ff48b, on route-8 after ``make finish``
     - sign-off checks routing, antenna, slack, electrical and clocks
     - -1.227 (sign-off)
     - -162 (sign-off)
     - -0.016 ff (sign-off)
     -
     - 17 shorts and 2 supply shorts on one clock net; antennas none
     -
   * - signoff-5
     - 55ff48b, on route-8 after ``make finish``
     - sign-off checks drc and lvs
     -
     -
     -
     -
     - DRC clean; LVS 461 faults at bank 7's edge and one short, all on one
       clock net
     -
   * - route-eco-6
     - 2eca0c9, on route-8, six threads
     - extraction, repair, reroute, three antenna rounds, fill, extraction
     - -1.227 before, +0.075 repaired (estimate), -12.495 after (extracted)
     - -162.0 before, -1,277 after
     - -0.016 ff before, +0.019 ff after
     -
     - 112 router violations, 1 antenna net; detours in the crossbar
     -
   * - route-eco-7
     - 5840fae, on route-8, six threads
     - as route-eco-6 with boxed guides at three cells; stopped by hand in
       the reroute
     - +0.075 repaired (estimate)
     -
     -
     -
     - about 1,290 router violations when stopped
     -
   * - route-9
     - 50b53d4, on cts-8, eight threads
     - global route, repair with margins, antenna repair, detailed route,
       three own antenna rounds, extraction
     - -0.472 (flow)
     - -11.9 (flow)
     - -0.017 ff (flow)
     - 366
     - 0 router violations, 10 antenna nets
     -
   * - signoff-6
     - 2f9d54d, on route-9 after finish, ``--record``
     - the sign-off command in full
     - -0.948 (sign-off)
     - -40.9 (sign-off)
     - -0.014 ff (sign-off)
     -
     - routing, DRC, LVS, clocks clean; 10 antenna nets; 1,333 slew pins
     -
   * - route-eco-8
     - 8c39830, on route-9, six threads
     - extraction, repair, reroute with boxed guides at 20 cells; stopped in
       the first antenna round
     - -0.948 before, +0.117 repaired (estimate)
     -
     - -0.014 ff before, +0.032 ff repaired (estimate)
     -
     - 317 router violations after the reroute
     -
   * - route-10
     - a5074df, on cts-8, eight threads
     - as route-9, with k diodes a gate in antenna round k
     - -0.472 (flow)
     - -11.9 (flow)
     - -0.017 ff (flow)
     - 366
     - 0 router violations, 5 antenna nets
     -
   * - signoff-7
     - 073c7dd, on route-10 after finish, ``--record``
     - the sign-off command in full
     - -0.948 (sign-off)
     - -40.9 (sign-off)
     - -0.014 ff (sign-off)
     -
     - SIGNOFF OPEN: mutants, antenna (5 nets), slack, electrical, goals
     -
   * - eco-3
     - 2eca0c9, kit-update ECO on route-8's database (3,921 banned cells), four threads
     - replacement, repair, reroute; stopped after the detailed route
       (script edited during the run)
     - -0.012 (repair, before the reroute)
     - -0.012 (repair)
     - +0.020 ff (repair)
     -
     - 37 router violations, 145 antenna nets; 4,272,154 um of wire
       against 3,649,531 um frozen
     -
   * - eco-4 to eco-6
     - d75430d, 7d7ee87, 8fd19b4, as eco-3 with the detailed router on
       frozen or box guides
     - stopped (eco-4 on a clock net before routing, eco-5 and eco-6 by
       hand in the detailed route)
     - -0.012 (repair)
     - -0.012 (repair)
     - +0.020 ff (repair)
     -
     - 5,189 violations after seven passes (eco-5)
     -
   * - eco-7
     - aea207a, as eco-3 with detoured nets guided over their pins' box
     - replacement, repair, reroute, extraction; stopped by hand at the
       second repair
     - -1.137 at ss with the updated rules; -0.012 in the repair
     - -132.1
     - -0.060 ff, +0.064 ss
     -
     - 2,965 router violations; 3,664,101 um of wire (pass 15)
     -
   * - eco-8
     - 213f094, banned cells rebuilt in their footprints on route-10, the
       changed nets rerouted on full layer capacity, 7 threads
     - replacement, reroute; stopped after its detailed route
     - -1.474 at ss before any repair (placement estimates for the changed
       nets)
     - -110.6
     - -0.006 ff
     -
     - 16,315 router violations after 19 passes
     -
   * - eco-9
     - 3c86ab4, as eco-8 with the post-route repair's incremental reroute
       (``ECO_REROUTE=changed``), 6 threads
     - stopped on DRT-1231 in all three attempts of the detailed route
     - as eco-8
     - as eco-8
     - as eco-8
     -
     - 18,641 at 90% of the first pass
     -
   * - eco-10
     - 3c86ab4, as eco-8 with every net routed again
       (``ECO_REROUTE=full``), 8 threads
     - replacement and full reroute (``eco_routed.odb``)
     - -6.161 at ss, extracted with the updated rules
     - -822.7
     - -0.106 ff
     - 473
     - 0 router violations; 75 antenna nets after three rounds
     -
   * - eco-11
     - c1634b7 (``make eco`` at 8 threads from eco-10's routed
       replacement), repair on the extracted parasitics, full reroute,
       five antenna rounds
     - ECO final database, GDS, views, counts
     - -0.842 at ss, extracted with the updated rules (views)
     - -21.8
     - -0.003 ff
     - 537
     - 0 router violations; 22 antenna nets; 1.67% of the other instances
       changed, 7,058 cells added
     -
   * - signoff-8, signoff-9
     - 93aa6df (signoff-9 with the ECO level's clock row listed), on eco-11,
       ``--record``
     - the sign-off command in full on ``rcs2_combiner_eco``
     - -0.842 (sign-off)
     - -21.8 (sign-off)
     - -0.003 ff (sign-off)
     -
     - signoff-8 SIGNOFF FAIL (clocks), signoff-9 SIGNOFF OPEN: mutants,
       antenna (22 nets), slack, clocks (197.89 ps at tt), electrical, goals;
       routing, DRC, LVS, frozen layout clean
     -
   * - eco-13
     - b85708d, as eco-10 with ``ECO_KEEP_CLOCK_WIRES=1``, six threads
     - detailed route of the replace stage, unfinished
     - as eco-8 before the reroute
     -
     -
     -
     - 809 router violations after the fifth pass
     -
   * - eco-14
     - a4b6be0 (``make eco`` at 8 threads on route-10, clock nets' wires
       kept), stopped in the repair stage
     - replacement and full reroute (``eco_routed.odb``)
     - -5.480 at ss, extracted with the updated rules
     - -692.5
     - -0.484 ss, -0.340 ff
     - 155
     - 0 router violations, 35 antenna nets; clock nets left open
       (``clk_trunk_repeater_29_out``), unseen by the router
     -
   * - eco-15
     - 9d0b82c (``make eco`` at 8 threads on route-10, unchanged clock nets
       in their frozen guides), stopped in the replace stage's antenna
       rounds
     - detailed route of the replace stage
     -
     -
     -
     - 473
     - 1 router violation after 19 passes (met1 short, trunk
       ``clk_trunk_repeater_81_out`` and VDD), 2 after the first antenna
       round
     -
   * - eco-16
     - b6f294c (``make eco`` at 8 threads on route-10, unchanged clock nets
       in their own guides one gcell wider)
     - ECO final database (the repair stage's reroute with one short)
     - -4.989 at ss after the replacement; +0.043 repaired (estimate)
     - -734.0 after the replacement
     - +0.004 ff after the replacement; +0.050 repaired (estimate)
     - 473, 0 router violations after the replace stage
     - 1 router violation after the repair's reroute, 6 after its antenna
       rounds (met1 shorts of ``u_write_xbar/_3432_`` to VSS); 15 antenna
       nets
     -
   * - signoff-10
     - 002107f work tree (edits to ``eco/``, ``runs/``, README only), on
       eco-16, without ``--record``
     - the sign-off command in full on ``rcs2_combiner_eco``
     - -0.884 (sign-off)
     -
     -
     -
     - SIGNOFF FAIL: routing and LVS (one met1 short to VSS), record;
       open: clocks (209.1 ps at tt), slack, antenna (15 nets), electrical,
       mutants, goals; DRC, frozen layout pass
     -
   * - clock-layers-1
     - 2642701's ``eco/clock_layers.tcl`` in a session of its own on
       eco-11's repaired database, eight threads
     - detailed route of 27 clock nets in their frozen guides, stopped
     -
     -
     -
     -
     - stopped three times on DRT-1231 (a reset pin of lane 4 without an
       access point)
     -
   * - eco-18
     - 2642701 (``make eco`` at 8 threads from the repair stage on, on
       eco-11's routed replacement)
     - ECO final database, views, own checks
     - -0.822 (views, ss)
     - -21.8
     - -0.021 ff (views)
     -
     - 0 router violations; 27 clock nets routed again in their frozen
       guides; 23 antenna nets
     -
   * - signoff-11
     - 1509d04 work tree (the ECO's clocks pending row taken out), on
       eco-18, ``--record -j 4``
     - the sign-off command in full on ``rcs2_combiner_eco``
     - -0.822 (sign-off)
     - -21.8 (sign-off)
     - -0.021 ff (sign-off)
     -
     - SIGNOFF OPEN: mutants, antenna (23 nets), slack, electrical (482
       slew, 9 capacitance pins at ss), goals; clocks (148.95 ps at tt),
       routing, DRC, LVS, frozen layout, power, static drop pass
     -
   * - release-1
     - 1509d04, ``make release SIGNOFF_JOBS=4`` in a clean clone, eight
       threads; stopped after the ECO's repair stage
     - frozen level rebuilt with views, sign-off runs and own checks; ECO
       level to its repair stage
     - frozen: -0.948 (sign-off); ECO: +0.066 repaired (estimate)
     -
     - frozen: -0.014 ff (sign-off)
     -
     - frozen ``final.odb`` identical to route-10's; plain run SIGNOFF OPEN
       (record passed), ``--release`` SIGNOFF FAIL (mutants, antenna,
       slack, electrical, goals), own checks fail on clock insertion; ECO
       repair stage: 1, 2 and 3 router violations (met3 spacing of
       ``clk_trunk_repeater_84_out`` to VDD)
     -
   * - eco-19
     - 2642701 replace stage with ``ECO_ANTENNA_ROUNDS=3`` (the default from
       the next commit), eight threads, on route-10's database
     - routed replacement (``eco_routed.odb``)
     - -1.474 at ss before the replacement (frozen wires, updated rules)
     -
     -
     -
     - 0 router violations; 75 antenna nets after three rounds (1,113
       diodes), 3,189 s; ``eco_routed.odb`` byte-identical to eco-10's
       (sha256)
     -
   * - release-2
     - 4d4acfd, ``make release SIGNOFF_JOBS=4`` in a clean clone, eight
       threads (release 1.0)
     - both levels rebuilt with views, counts, sign-off runs (plain and
       ``--release``) and own checks
     - frozen: -0.948; ECO: -0.822 (sign-off)
     -
     - frozen: -0.014 ff; ECO: -0.021 ff (sign-off)
     -
     - frozen ``final.odb`` identical to route-10's, ECO ``final.odb`` to
       eco-18's; plain runs SIGNOFF OPEN, ``--release`` SIGNOFF FAIL, own
       clock checks fail, every figure as signoff-7 and signoff-11
       (``runs/release_2.rst``)
     - 540,819 (ECO)
   * - rc-fit-1
     - 94867c0, fitted layer RC on route-10's ``final.odb``, wires taken
       off in the session, two threads
     - global route and estimate only, against sign-off's SPEF in the same
       session
     - -1.024 (estimate; platform RC -0.125; sign-off -0.948)
     - -108.7 (estimate)
     - -0.024 ff (estimate; platform RC -0.031; sign-off -0.014)
     - 484
     -
     -
   * - cts-11
     - 38bdf31, on route-10's placement (place-11), three threads
     - clock tree with shared trunks and repair (``runs/cts_11.rst``)
     - +0.016
     - 0
     - +0.263 ss, +0.027 ff
     -
     -
     -
   * - B2-x1
     - a763792, grid floorplan, netlist of synth-6, four threads
     - floorplan, global and detailed placement, setup repair, global-route estimate
     - -0.134
     - -0.394
     - not run
     - 84,751
     - not run
     - 3,798,643 um2 die
   * - B2-x2
     - 2ef64fa, grid floorplan, netlist of synth-6, four threads
     - floorplan, global and detailed placement, setup repair, global-route estimate
     - -0.022
     - -0.035
     - not run
     - 14,788
     - not run
     - 4,797,101 um2 die
   * - B2-x3
     - 4de5661, grid floorplan, netlist of synth-6, four threads
     - floorplan, global and detailed placement, setup repair, global-route estimate
     - -0.167
     - -0.179
     - not run
     - 13,617
     - not run
     - 4,797,101 um2 die
   * - B2-x4
     - e959619, grid floorplan, netlist of synth-6, four threads
     - floorplan, global and detailed placement, setup repair, global-route estimate
     - -0.052
     - -1.618
     - not run
     - 12,038
     - not run
     - 4,797,101 um2 die
   * - B2-x5
     - 2b58413, grid floorplan, netlist of synth-6, four threads
     - floorplan, global and detailed placement, setup repair, global-route estimate
     - -0.123
     - -0.199
     - not run
     - 88,251
     - not run
     - 3,798,643 um2 die
   * - A2-x1
     - 37c4062 with soft blockages over the channels in place of the mouths (not committed), synthesis of synth-6
     - global placement stopped (GPL-0305)
     - not reached
     - not reached
     - not run
     - not reached
     - not run
     - 3,797,993 um2 die
   * - A2-x2
     - 37c4062, synthesis of synth-6
     - global and detailed placement, setup repair, global-route estimate
     - 0.000
     - 0.000
     - not run
     - 37,700
     - not run
     - 3,797,993 um2 die, 460,188 (52,378 cells, taps included)
   * - A2-x3
     - 1d58d8b, synthesis of synth-6
     - global and detailed placement, setup repair, global-route estimate
     - -0.079
     - -0.079
     - not run
     - 29,311
     - not run
     - 3,797,993 um2 die, 468,758 (52,696 cells, taps included)
   * - A2-x4
     - 657ddff, synthesis of synth-6
     - global and detailed placement, setup repair, global-route estimate
     - +0.024
     - 0
     - not run
     - 24,552
     - not run
     - 3,797,993 um2 die, 461,635 (52,384 cells, taps included)
   * - A2-x5
     - 657ddff with ``FLOORPLAN_DIE_AREA=4300000``, synthesis of synth-6
     - global and detailed placement, setup repair, global-route estimate
     - +0.001
     - 0
     - not run
     - 4,968
     - not run
     - 4,291,400 um2 die, 482,507 (59,248 cells, taps included)
   * - A2-x6
     - b52ab0e with ``FLOORPLAN_DIE_AREA=4300000``, synthesis of synth-6
     - global and detailed placement, setup repair, global-route estimate
     - +0.024
     - 0
     - not run
     - 9,729
     - not run
     - 4,291,400 um2 die, 473,793 (58,828 cells, taps included)
   * - route-11
     - 388b377, on cts-8, four threads,
       ``ROUTE_OVERFLOW_LIMIT=1000``
     - global route with diodes before and after the repair, stopped before
       detailed routing; route-11b routed its ``5_1_grt.odb`` and was
       stopped in its first antenna round
     - -1.383 (estimate after the second diodes; -0.010 before them);
       route-11b: -2.095 (flow, sign-off rules)
     - -47.6 (estimate); route-11b: -94.4 (flow)
     - +0.061 ff (estimate); route-11b: -0.014 ff (flow)
     - 366
     - 4 antenna nets on the global routes; route-11b: 0 router
       violations, 61 antenna nets, stopped in the first antenna round
     -
   * - eco-20
     - 042bb98, ECO round (``eco/round.tcl``) at four threads on eco-18's
       repaired database as release-2 rebuilt it; a first attempt at
       77958a1 was stopped in its third pass (8,042 and 5,157 violations)
     - ECO round, finish, the three corner extractions and ``eco-counts``
     - -0.596 (views, ss; -0.822 before)
     - -15.5
     - -0.101 ff (views; -0.021 before)
     -
     - 0 router violations after 8 passes, 471 nets rerouted, but 32
       clock trunks cut short and open; 13 antenna nets; 1.81% changed
       (limit 5%)
     -
   * - place-12
     - 779790c, route-10's floorplan, layer adjustments set before global
       placement, four threads
     - global placement, stopped on GPL-0305 (cells inflated by 68%)
     -
     -
     -
     -
     -
     -
   * - kit-check-1
     - a12d601, ``make kit-check`` on route-10's final database, one
       thread
     - timing and clock tree on the updated kit's extraction
     - -1.459 (updated kit; -0.948 at sign-off)
     - -113.6
     - -0.006 ff
     -
     -
     - insertion 4.100 ns at ss (``runs/kit_check_1.rst``)
   * - cts-12
     - 3d043bc, ``make cts`` on route-10's floorplan with the fitted RC and
       the shared-trunk tree, three threads
     - placement, clock tree, and a global route of the tree with the route
       stage's settings
     - -1.970 (estimate after the global route)
     - -287.3
     - +0.021 ff
     - 128 after ten congestion iterations, 0 after fifty (estimate
       -4.966)
     -
     - 5,398,428 um2 die
   * - place-13, cts-13
     - a64ebf5, ``make route`` at eight threads: two-column floorplan with
       wider write channels and the clock pin between the bank columns
     - placement and clock tree
     - -0.004 (after the tree's repair)
     - -0.004
     - +0.036 ff
     - 88 (placement's estimate)
     -
     - 5,444,789 um2 die; insertion 3.452 ns at ss on placement parasitics
   * - grt-13
     - a64ebf5, global route of cts-13's database with the route stage's
       settings and ten congestion iterations, four threads
     - global route
     - -1.755 (estimate)
     - -417.4
     - -0.094 ff
     - 128, 53 of 71 markers at bank 2's south-west corner
     -
     -
   * - route-12
     - 616df9e, route stage of ``make route`` at eight threads on cts-13
       (route-12a, at a64ebf5, stopped on ODB-0269)
     - global routes without and with the trunk rules, diodes, repairs,
       detailed route; antenna rounds not ended (``runs/route_12.rst``)
     - -1.206 (estimate after the repairs), -0.875 (flow extraction of the
       detailed routes)
     - -37.3
     - +0.019 ff
     - 0 after 23 and 27 congestion iterations, without and with the trunk rules
     - 0 router violations after pass 10, 80 antenna nets
     -
   * - place-14, cts-14
     - 61ed8d7, ``make cts`` at eight threads: clock pin back at the
       south-east corner
     - placement and clock tree
     - +0.001 (after the tree's repair)
     - 0
     - +0.028 ff
     - 29 (placement's estimate)
     -
     - insertion 3.691 ns at ss on placement parasitics
   * - route-13
     - 61ed8d7, route stage at eight threads on cts-14 with
       ``ROUTE_STOP_BEFORE_DETAILED=1``
     - global routes, diodes, repair (not ended, ``runs/route_12.rst``)
     - -2.310 after the global route, -4.421 after the diodes (estimates)
     - -506.1
     - +0.029 ff
     - 0 after 16 and 18 congestion iterations, without and with the
       trunk rules
     - not run
     -
   * - cts-15
     - ffa69c3, ``make cts`` at four threads on place-14: hubs tap their
       trunk at the point of shortest wire from the pin
     - clock tree
     - +0.070 (after the tree's repair)
     - 0
     - +0.045 ff
     - not run
     -
     - insertion 3.533 ns at ss on placement parasitics, skew 0.339 ns
   * - cts-15b
     - 843d519, as cts-15 with a repeater ahead of a trunk's end hub and
       clkbuf_16 leaves for clock-pin slew
     - clock tree
     - +0.051 (after the tree's repair)
     - 0
     - +0.044 ff
     - not run
     -
     - insertion 3.522 ns at ss, skew 0.328 ns, clock-pin slew 0.129 ns
       at tt
   * - cts-15c
     - dc07063, as cts-15b with clkbuf_8 leaves behind gates of more than
       four groups and no mid split
     - clock tree
     - +0.024 (after the tree's repair)
     - 0
     - +0.033 ff
     - not run
     -
     - insertion 3.500 ns at ss, skew 0.408 ns, 1,144 tree cells
   * - route-14a
     - bf3d1a8, route stage at eight threads on cts-14, repairs on Steiner
       trees
     - stopped in legalization after the first electrical repair (SIGSEGV
       in ``GlobalRouter::addDirtyNet``, ``runs/route_14.rst``)
     - -4.421 (estimate after the diodes)
     - -506.1
     - +0.029 ff
     - 0
     - not run
     -
   * - route-14
     - 9f514db, route stage at eight threads on cts-14, repairs on Steiner
       trees
     - detailed route and three antenna rounds (``runs/route_14.rst``)
     - -6.227 (global-route estimate), -4.831 (flow extraction)
     - -214.7
     - +0.089 ff
     - 0 after 16 and 18 congestion iterations
     - 0 router violations, 2 antenna nets
     -
   * - route-14g
     - 9f514db with ``ROUTE_REPAIR_PARASITICS=global_routing``, eight
       threads, on cts-14
     - detailed route and three antenna rounds (``runs/route_14.rst``)
     - -3.249 (global-route estimate), -2.359 (flow extraction)
     - -29.8
     - +0.063 ff
     - 0 after 16 and 18 congestion iterations
     - 0 router violations, 7 antenna nets
     -
   * - route-eco-9 to route-eco-12
     - 9f514db, then the post-route repair of 0d06185, ae0c1b3 and
       82f13c6, on route-14
     - repair on the extraction (-4.831 to -0.020 ns, estimate), reroute
       stopped on DRT-1231 (9, 10, 12) and RSZ-3006 (11)
       (``runs/route_14.rst``)
     - -0.020 (estimate after the repair)
     - -0.04
     - +0.089 ff
     -
     - not ended
     -
   * - route-eco-14
     - 5cd3dea's post-route repair, eight threads, on route-14
     - reroute of 1,243 changed nets stopped by hand in pass 8 at 11,396
       violations (``runs/route_14.rst``)
     - -0.020 (estimate after the repair)
     - -0.04
     - +0.089 ff
     -
     - 11,396 after pass 7
     -
   * - route-eco-15
     - 5cd3dea's post-route repair, four threads, on route-14g
     - repair on the extraction, reroute of 257 nets, three antenna
       rounds, second extraction (``runs/route_14.rst``)
     - -1.543 (estimate after the repair), -1.822 (extraction after the
       rounds)
     - -23.3
     - -0.181 ff, -0.218 ss
     -
     - 1,451 router violations, 5 antenna nets
     -
   * - signoff-12
     - ``signoff run --record`` at six jobs on route-14g, finished from its
       ``5_route.odb`` (``runs/route_14.rst``)
     - SIGNOFF OPEN: antenna (7 nets), slack, electrical (352 slew and 9
       capacitance pins at ss), goals; own clock check 3.686 ns at ss
     - -2.359
     - -29.8
     - +0.063 ff
     -
     - routing and DRC pass
     - 5,444,789 die
   * - kit-check-2
     - ``make kit-check`` on signoff-12's database
     - fails: setup at ss, insertion 3.824 ns and skew 0.748 ns at ss
     - -2.944 (updated kit)
     -
     - +0.052 ff
     -
     -
     -
   * - synth-7, place-15, cts-16
     - cc44fc7 (restructured write crossbar) with the tree of cts-15c,
       ``make route`` at six threads (commit 2fab165)
     - clock tree (cts-16: 3.091 to 3.488 ns at ss on placement parasitics,
       skew 0.397 ns)
     - +0.015 (after the tree's repair)
     -
     - +0.032 ff
     -
     -
     - 342,631 cells (synth-7, 34,896 cells)
   * - route-15
     - 2fab165, route stage at six threads on cts-16, repairs on Steiner
       trees
     - detailed route and three antenna rounds (``runs/route_14.rst``);
       routed clock 2.816 to 3.424 ns, skew 0.608 ns at ss
     - -5.352 (global-route estimate), -4.890 (flow extraction)
     - -134.7
     - +0.048 ff
     - 0 after 17 and 18 congestion iterations
     - 3 router violations, 1 antenna net
     -
   * - route-15g
     - 2fab165 with ``ROUTE_REPAIR_PARASITICS=global_routing``, six threads,
       on cts-16
     - detailed route and three antenna rounds (``runs/route_14.rst``)
     - -0.922 (estimate after the first repair), -4.075 (global-route
       estimate at the end), -3.723 (flow extraction)
     - -25.3
     - +0.065 ff
     - 0 after 17 and 18 congestion iterations
     - 4 router violations, 1 antenna net
     -
   * - grt-16
     - global route of cts-16 with ten congestion iterations, four threads
     - global route (``runs/route_14.rst``)
     - -3.581 (global-route estimate)
     - -421.7
     -
     - 122 (met2 57, met4 34, met3 28), at the write channel's west mouth
     -
     -
   * - fp-6
     - branch fp6: write channel four gcells wider, ``make cts`` and the
       global route of grt-16 at four threads
     - global route (``runs/route_14.rst``); tree 4.071 to 4.459 ns at ss on
       placement parasitics
     - -3.781 (global-route estimate)
     - -460.7
     -
     - 188 (met3 111, met4 70)
     -
     - 5,523,329 die
   * - round-2
     - probe on route-15g's ``5_1_grt.odb``, three threads: one more round of
       the last repair
     - global route (``runs/route_16.rst``)
     - -4.075 to -0.407 (global-route estimate)
     - -1.0
     - +0.100 ff
     -
     -
     -
   * - pad-2, pad-4, pad-8
     - 3ae21c5 with ``PLACE_XBAR_PADDING`` 2, 4 and 8, four threads, on
       synth-7's floorplan
     - placement, tree, global route with ten iterations
       (``runs/route_16.rst``)
     - -3.881, -3.380, not run (global-route estimate)
     -
     -
     - 44, 395, 5,873 at placement; 188, 551 after the tree
     -
     -
   * - fplan-1
     - 8225f3f, three threads: plan table fenced beside its SRAM
     - floorplan, placement, tree (cts-16's script), global route with ten
       iterations (``runs/route_16.rst``); tree 3.060 to 3.780 ns at ss with
       derates on placement parasitics
     - -2.749 (global-route estimate)
     - -368.0
     -
     - 123 at placement, 167 after the tree
     -
     - 5,429,552 die
   * - route-16b
     - 962fb52, six threads, on cts-16
     - global route and the last repair in three rounds, stopped in
       detailed routing (``runs/route_16.rst``)
     - -4.075, -0.615, -0.407 (estimate after each round)
     - -1.0
     - +0.100 ff
     - 0 after 50 iterations
     -
     -
   * - fplan-1c
     - 0b8a696, six threads, on fplan-1's tree
     - detailed route and three antenna rounds, ``make finish views``
       (``runs/route_16.rst``)
     - +0.500 (global-route estimate), +0.448 (flow extraction), +0.448
       (sign-off)
     - 0.0
     - +0.082 ff
     - 0 after 50 iterations
     - 0 router violations, 0 antenna nets, 0 DRC
     - 5,429,552 die
   * - cts-17
     - b7d7af7, eight threads, on fplan-1's placement: sink groups split at
       macros
     - clock tree (``runs/route_16.rst``); latest sink 3.465 ns at ss on
       placement parasitics
     - +0.008 (placed estimate after the tree's repair)
     - 0.0
     - +0.035 ff
     -
     -
     -
   * - route-17
     - b7d7af7, eight threads, on cts-17
     - detailed route and three antenna rounds (``runs/route_16.rst``);
       routed clock 2.774 to 4.191 ns, skew 1.417 ns at ss
     - +0.387 (global-route estimate), +0.434 (flow extraction)
     - 0.0
     - +0.009 ff
     - 0 after 50 iterations
     - 4 router violations, 2 antenna nets
     -
   * - synth-8
     - 329bbda
     - synthesis (three burst records a lane)
     -
     -
     - not run
     -
     -
     - 368,325 (36,987 cells)
   * - route-18
     - 329bbda, eight threads (place-18, cts-18 and the route stage)
     - global route with its repairs, stopped in the third final repair
       round (``runs/records_1.rst``); placed -0.043 ns, tree -0.512 ns with
       insertion 2.959 to 3.686 ns at ss
     - -3.307 after the tree, -2.171 after the second final round
       (global-route estimate)
     - -78.3
     - +0.381 ss
     - congested after every repair round (GRT-0115)
     - not run
     - 531,675 placed (19.24%)
   * - synth-9
     - 1bc2fd9 (oldest-first lookups, claims and aborts)
     - synthesis
     -
     -
     - not run
     -
     -
     - 371,426 (37,262 cells)
   * - route-19
     - 1bc2fd9, eight threads (place-19, cts-19 and the route stage)
     - global route after the tree; the stage stopped there, since the
       route with the trunk rules reached no overflow only after 31 extra
       iterations by dropping the rule of four clock branch nets
       (``runs/records_1.rst``); placed -0.157 ns, tree -0.546 ns with
       insertion 3.588 to 4.371 ns at ss
     - -0.546 (tree, placement parasitics)
     - -109.2
     - -0.077 ss (tree)
     - 0 after 31 extra iterations, 4 trunk rules dropped
     - not run
     - 536,643 placed (19.31%)
   * - cts-20, route-20
     - 3e9da95, eight threads, on route-19's placement
     - tree with the trunk column chosen by its wire to the hubs
       (``runs/route_20.rst``), insertion 3.149 to 3.923 ns at ss; route
       stage to its first repair and diodes, where the incremental global
       route finished congested; stopped before detailed routing
     - -0.503 (tree), -2.689 (global route), -5.892 after the repair
       (global-route estimate)
     - -251.4
     - +0.272 ss
     - 0 after 32 extra iterations with every trunk rule; congested after
       the repair (GRT-0115)
     - not run
     - 536,643 placed (19.31%)

The frozen level was rebuilt from a clean clone of commit d82f1c6 with
``make finish views`` at eight threads (4,645 s from synthesis to the
views); its ``final.def``, ``final.v``, netlist and LEF view are identical
to route-10's, so route-10 repeats from committed files.

Run place-1 was repeated by ``bash .ci/run`` in a clean clone of commit
860e532 (flow step 2,692 s, whole script about 50 minutes, 5 passed, 0
failed) and gave the same cells, utilization, WNS and TNS to the last
digit, so the flow repeats at its fixed thread count.

Run place-8 was repeated by ``bash .ci/run`` in a clean clone of commit
6bdd55f with an empty HOME (6 passed, 0 failed, 18 min 37 s, of which the
flow step took 823 s) and gave the same placement report, WNS and TNS.

Runs synth-5 and place-9 are the frozen RTL synthesized on the kit as
installed: only the kit's own exclusions and the cells that are not meant for
logic are left out, so the cells that the kit update bans stay in (``make
banned-report`` on place-9: 1,603 ``xor2_1``, 3,522 ``xnor2_1`` and 402
``mux4_2``, 5,527 of 47,445 standard-cell instances), and repair uses no delay
cell. The die follows the smaller netlist (2602.68 x 2173.28 um, utilization
19.03%).

Run place-2 is ``make place`` with the placement script that buffers
scan_en and test_mode (commit 6d36773).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Overflow (global route estimate)
     - Cells
     - Utilization
   * - place-2
     - global and detailed placement, global route estimate
     - -3.28
     - -46.2
     - 202,266 (met1 106%, met2 135%, met3 74%, met4 81% of derated tracks)
     - 90,677
     - 51.5%

WNS and TNS are setup at ss_100C_1v60 with ideal clocks, 0.40 ns of
uncertainty and 5% derates, from the stage's own report, with ideal clocks
up to placement and propagated clocks after the tree. Hold was not timed
before the clock tree.

Records: *Synthesis, run synth-1* and *Placement, runs place-0 and place-1*
(``runs/place_1.rst``), *Floorplan studies at global route, runs fp-a to
fp-m* (``runs/floorplan_2.rst``), and *Placement, clock tree and global
route, runs place-3, cts-1 and grt-1* (``runs/place_3.rst``). Runs synth-3
to place-6 are recorded in *Placement, clock tree and global route, runs
place-4, cts-2, grt-2 and place-5* (``runs/place_4.rst``). Runs cts-3 to
grt-4 are recorded in *First full pass: clock tree, routing, GDS and
sign-off* (``runs/route_1.rst``). The studies behind place-8 and cts-6 are in
*Congestion and clock-slew studies on the frozen netlist*
(``runs/congestion_1.rst``). Runs A-x1 to C-x4 are recorded in *Macro
arrangements for the 45% outline* (``runs/outline_1.rst``), and the
pin-access study behind place-10 in *Pin access of turned SRAM macros at
detailed routing* (``runs/pin_access_1.rst``). Runs cts-7 and route-7 are
recorded in *Third full route on the frozen RTL* (``runs/route_7.rst``), and
runs place-11 to route-8 in *First route of the event-path RTL*
(``runs/route_8.rst``), runs route-9, route-10, signoff-6 and signoff-7 in *Route stage with
sign-off margins and own antenna rounds, run route-9* (``runs/route_9.rst``),
with signoff-5. The kit-update ECO runs are recorded in
*Kit-update ECO on route-5* (``runs/eco_1.rst``), *Kit-update ECO on
route-8* (``runs/eco_2.rst``), *Kit-update ECO on route-10*
(``runs/eco_3.rst``) and *Kit-update ECO: clock nets in the full reroute*
(``runs/eco_4.rst``, runs eco-13 to eco-18, clock-layers-1, signoff-10 and
signoff-11), and the run of release 1.0 in *Release run release-2:
release 1.0* (``runs/release_2.rst``). Their WNS and TNS are setup at
ss_100C_1v60 with the kit update's raised capacitance. Runs route-6 and route-eco-1 to route-eco-8
are recorded in *Antenna repair in routing and post-route repair*
(``runs/route_eco_1.rst``), where the figures of the route-eco runs are
at ss with the sign-off extraction rules, before and after the repair.
The runs of the second closure round are recorded in *Layer RC for
estimates fitted to sign-off parasitics, run rc-fit-1*
(``runs/rc_fit_1.rst``), *Route stage with sign-off extraction and diodes
before repair, runs extract-1 and route-11* (``runs/route_11.rst``, with
route-11a and route-11b), *Clock tree with shared trunks, run cts-11*
(``runs/cts_11.rst``), *Route-10 on the updated kit, run kit-check-1*
(``runs/kit_check_1.rst``), *Outline on the frozen netlist, fourth attempt*
(``runs/outline_2.rst``, with place-12, cts-12 and grt-13) and its parts
*Rows arrangement on the frozen netlist, runs A2-x1 to A2-x6*
(``runs/outline_2_rows.rst``) and *The grid outline on the frozen netlist*
(``runs/outline_2_grid.rst``, runs B2-x1 to B2-x5), *Two-column outline
with shared trunks and a zero-overflow start, runs place-13, cts-13 and
route-12* (``runs/route_12.rst``), and *Kit-update ECO: last round on the
updated kit's extraction, run eco-20* (``runs/eco_5.rst``), whose figures
are on the updated kit. Runs cts-15 to cts-15c are recorded in *Latest
branches of the south-east corner tree, runs cts-15 to cts-15c*
(``runs/cts_15.rst``), and runs route-14a to route-15, route-eco-9 to
route-eco-15, signoff-12, kit-check-2, grt-16 and fp-6 in *Repair parasitics at global
route and the post-route repair, runs route-14 and route-14g*
(``runs/route_14.rst``), and probe round-2, runs pad-2 to pad-8,
fplan-1, route-16 to route-16b, fplan-1a to fplan-1c, signoff-13,
kit-check-3 and cts-17 in *The last repair in rounds and the plan table's
fence, runs route-16 to fplan-1c* (``runs/route_16.rst``). Runs record-search-1 to
record-search-3, signoff-func-14, synth-8, route-18, synth-9 and route-19
are recorded in *Burst
records and event order, runs record-search-1 to route-19*
(``runs/records_1.rst``), runs record-search-4 to record-search-6,
signoff-func-16 and signoff-func-17 in *Burst records under a lookup chain,
runs record-search-4 to record-search-6* (``runs/records_2.rst``), and cts-20 and route-20 in
*Trunk column and branch turns of the tree, runs cts-20 and route-20*
(``runs/route_20.rst``).
