First full pass: clock tree, routing, GDS and sign-off
======================================================

The first full pass took the place-6 database (synth-3 netlist, RTL of
commit ee250c1) through the clock tree, global and detailed routing,
finishing, GDS, the hand-off views, ``signoff run`` in both modes and the
own checks. It is dirty: global routing overflows and the detailed router
was stopped after one pass. The runs below are in order.

Clock tree, runs cts-3 and cts-4
--------------------------------

Run cts-3 is ``flow/cts.tcl`` of commit fe75ca0 on place-6. Its trunks were
``clkbuf_16`` repeaters, and the clock gates hung on the mids::

    trunk                79 clkbuf_16 from the pin to 33 hubs, longest path 4446 um
    clk      slow     without derates  insertion  4.205 to  4.544 ns, skew  0.338 ns
    placed  slow     setup WNS   0.101 ns TNS     0.000 ns, hold WNS   0.171 ns TNS     0.000 ns
    placed  fast     setup WNS   4.359 ns TNS     0.000 ns, hold WNS   0.022 ns TNS     0.000 ns

The latest register path ran root, trunk head, repeater, hub, mid, clock
gate and the gate's driver. A ``clkbuf_16`` takes 0.48 ns at ss with
0.2 pF, a ``clkinv_16`` 0.26 ns (Liberty tables), and a gate with its
driver about as long as a mid and a leaf. Six tree variants were built on
the same database, each in about four minutes:

.. list-table::
   :header-rows: 1

   * - Variant
     - clk insertion at ss, no derates (ns)
     - Skew (ns)
   * - cts-3 as committed
     - 4.205 to 4.544
     - 0.338
   * - gates on the hubs
     - 3.772 to 4.044
     - 0.271
   * - no mids, ``clkbuf_16`` leaves
     - 3.928 to 4.267
     - 0.340
   * - gates on the hubs, ``clkinv_16`` trunk, a root for 12 trunks
     - 3.453 to 3.724
     - 0.271
   * - the same, a root for 4 trunks
     - 3.265 to 3.539
     - 0.274
   * - the same, a root for 6 trunks (cts-4, committed as d82fd78)
     - 3.236 to 3.510
     - 0.273

With a root for 12 trunks the root buffer took 0.78 ns, since each
inverter's input is five times a buffer's. A root for two trunks was slower
again (the port drives 21 roots). Run cts-4 passes the own clock-tree check
with placement parasitics (insertion 3.510 ns, skew 0.273 ns, every corner),
with setup +0.107 ns and hold +0.199 / +0.024 ns at ss / ff after repair.

Global route on cts-3, run grt-3
--------------------------------

Global routing overflowed by 7,726. The antenna repair that followed found
1,928 violations, inserted 7,056 diodes and then rerouted 14,451 nets
incrementally on one thread. It had not ended after 36 minutes, and the run
was stopped there; the clock tree was replaced by cts-4 at the same time.

Routing on cts-4, runs route-1 to route-4
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Outcome
   * - route-1
     - antenna repair after detailed routing
     - stopped at once: ``detailed_route -bottom_routing_layer`` is
       deprecated (DRT-0509); the layers now come from
       ``set_routing_layers``
   * - route-2
     - repair with global-route parasitics added, 12 router iterations
     - 82,667 and 64,133 violations after the first two iterations, about
       12 minutes each; stopped by hand, since twelve would not end in time
   * - route-3
     - 3 router iterations past the first, then antenna repair
     - 82,667, 64,133, 63,882 and 44,886 violations; 1,346 antenna
       violations, 4,783 diodes; the second detailed route stopped with
       DRT-0352 (input route guides are congested), so no database was
       written
   * - route-4
     - two router iterations, no antenna repair (``ROUTE_ANTENNA_REPAIR=0``)
     - the routed database of this pass, see below

Global routing on cts-4 overflowed by 8,220 (met1 1,270, met2 3,853, met3
1,676, met4 1,421), still most of it in the burst table's band of the west
strip and in the plan channel beside it. With global-route parasitics the
detours set setup at -3.683 ns at ss, on the path from the pick register
through the burst table's read multiplexer to a decoder port's descriptor
register (an ``a21oi_1`` took 3.5 ns on a long net). ``repair_design`` (503
buffers, 374 resizes) and ``repair_timing`` (249 resizes, 34 buffers, 61
hold buffers) then gave::

    grt      slow  setup WNS  -3.683 ns TNS  -567.583 ns, hold WNS  -0.183 ns TNS    -2.852 ns
    grt      fast  setup WNS   3.930 ns TNS     0.000 ns, hold WNS  -0.252 ns TNS   -18.829 ns
    repaired slow  setup WNS  -0.311 ns TNS    -0.609 ns, hold WNS   0.213 ns TNS     0.000 ns
    repaired fast  setup WNS   3.560 ns TNS     0.000 ns, hold WNS  -0.087 ns TNS    -0.167 ns

The hold miss left at ff is on the scan input of a bank's read register
(RSZ-0064).

Run route-4 is ``flow/route.tcl`` of commit 155216e on cts-4, started
directly with ``ROUTE_OVERFLOW_LIMIT=1000000``, ``ROUTE_ITERATIONS=1`` and
``ROUTE_ANTENNA_REPAIR=0`` at eight threads in a folder of its own, since
route-3 was still running; its database, parasitics, log and reports were
then copied into the build folder, with the route stage's content stamp
written for the committed script, and ``make signoff`` went on from
finishing. The detailed router ran iterations 0 and 1::

    global route overflow   8220
    clock trunk rules       dropped on 139 nets
    antenna repair          left out, 0 diodes
    router violations       64133
    cells added, repair     1244
    route  slow  setup WNS  -1.541 ns TNS   -59.171 ns, hold WNS   0.169 ns TNS     0.000 ns
    route  fast  setup WNS   3.354 ns TNS     0.000 ns, hold WNS  -0.071 ns TNS    -1.163 ns

Finishing placed 222,173 decap and 27,155 fill cells (rows 100% covered,
cells and taps at 19.24% of the rows), and the GDS (132.8 MB, 568 labelled
ports) and the views (LEF, Liberty and SPEF at three corners, netlist, SDC)
were written. ``scripts/layout_picture.py`` drew ``runs/route_4.png`` from
the GDS, after a fix (it had drawn nothing). The views' own timing at ss
gave -1.497 ns setup.

Sign-off, run signoff-1
-----------------------

``signoff run signoff/rcs2_combiner.toml`` in full, on route-4 (both modes,
every corner)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  bench        13 of 13 items passed, 81 s
    PASS  crossings    8 of 8 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  grid         7 of 7 items passed, 174 s
    FAIL  antenna      0 of 1 items passed, 182 s
    PASS  macros       7 of 7 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 235 s
    FAIL  electrical   7 of 19 items passed, 236 s
    FAIL  slack        42 of 45 items passed, 240 s
    PASS  coverage     6 of 6 items passed, 250 s
    PASS  corners      12 of 12 items passed, 254 s
    PASS  placement    4 of 4 items passed, 267 s
    PASS  gatesim      18 of 18 items passed, 366 s
    PASS  constrained  19 of 19 items passed, 422 s
    FAIL  clocks       14 of 16 items passed, 422 s
    PASS  exceptions   3 of 3 items passed, 422 s
    PASS  sdc          21 of 21 items passed, 424 s
    PASS  power        4 of 4 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 513 s
    PASS  ir           2 of 2 items passed, 557 s
    FAIL  routing      4 of 23 items passed, 634 s
    PASS  rtl          7 of 7 items passed, 793 s
    FAIL  lvs          8 of 10 items passed, 1292 s

The DRC check had not ended when the rest of this record was written:
KLayout had reached line 555 of the kit's 912-line deck after 20 minutes on
the 133 MB GDS. It was run again on its own, on the same database, with
``signoff run signoff/rcs2_combiner.toml --only drc -j 2`` (run drc-1, 1,805
s), and its items are below with the others. The failing items and their
first lines::

    routing      10,642 met1, 2,612 met2, 1,742 met3 and 518 met4 spacing violations, 242 mcon cut spacing and others
    antenna      1,222 nets break a rule, worst ratio 1053.57 against 400 (met2)
    electrical   slew 3,006 pins over at ss (worst 3.727 ns), capacitance 323 pins over at ss
    slack        setup -2.2718 ns at ss (811 of 14,989 endpoints), hold -0.016153 ns at ff (4 endpoints), both modes
    clocks       clock slew 270.3 ps at tt against 150 ps, 2,343 of 7,203 pins over
    lvs          1,308 shorts; 8,188 places where a wire touches an SRAM's inner met1 at its edge
    drc          3 of 20 items passed (drc-1): m1.2 9,569, m2.2 3,431, m3.2 1,179, m1.7 605, ct.2 247,
                 m4.2 167, m1.1 94, m2.7 70, m4.1 66, via2.2 28, m3.7 19, m3.1 6, m2.1 4, via.2 3,
                 m4.7 2, via.1a_b 2, via3.2 2; the GDS holds every shape and cell of the database

The worst setup path runs from a lane's completion buffer register to a
buffer state of the burst table, and the worst hold path is a scan input
inside a lane FIFO; both are in ``runs/route_4_paths.txt``. The slew and
capacitance misses lie on nets that detour around the overflow and were not
repaired after detailed routing. The clock slew miss at tt comes from leaf
buffers (``clkbuf_8``) driving up to 20 registers over 100 um, routed
without the trunk rule.

Own checks on route-4
---------------------

``make checks`` on the final database, with the sign-off extraction::

    FAIL  ss_100C_1v60 clk: insertion 3.111 to 4.372 ns, skew 1.261 ns over 7131 register and SRAM pins (gate 114 at 2.401 to 3.343, register 7113 at 3.111 to 4.372, sram 18 at 3.232 to 4.353); tree of 1183 buffers, 114 gates
    FAIL  tt_025C_1v80 clk: insertion 1.766 to 2.513 ns, skew 0.748 ns over 7131 register and SRAM pins (gate 114 at 1.390 to 1.935, register 7113 at 1.766 to 2.513, sram 18 at 1.823 to 2.500); tree of 1183 buffers, 114 gates
    pass  ff_n40C_1v95 clk: insertion 1.186 to 1.685 ns, skew 0.499 ns over 7131 register and SRAM pins (gate 114 at 0.939 to 1.296, register 7113 at 1.186 to 1.685, sram 18 at 1.228 to 1.677); tree of 1183 buffers, 114 gates
    CLOCK TREE FAIL insertion 4.372 ns (limit 3.6), skew 1.261 ns (limit 0.7), 3 corners, final.odb; clk at ss_100C_1v60; clk at tt_025C_1v80
    SRAM SLEW PASS worst 0.093 ns (limit 0.15), 0 of 469 driven pins over, ss_100C_1v60, final.odb
    SCAN SHIFT PASS (9 chains, 7203 flops, 1780 shifts, 146 s, final.v)
    RESET X PASS (7 outputs, 2 netlists (rcs2_combiner.v, final.v), 19 s)

The clock tree passed with placement parasitics (cts-4) and misses on the
routed database: with the trunks routed on the default rule through the
overflow, the latest registers arrive 0.86 ns later at ss.


Diagnosis and fix
-----------------

The burst table's 16 descriptors each took two 22-bit multiplexers over the
eight lanes, one for the claim fields and one for the completion fields, so
each of the lanes' 41 field bits reached 16 places across the table's band.
Those nets held most of the table's 0.8 million um of wire. Because a lane's
claim pulse never meets its completion or abort pulse (proved by ``make
proof``), the lanes now send both on one bus and each buffer has one
multiplexer (commit 0a48db9). That is the RTL change that the full pass
called for, and the RTL is frozen with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-3, place-6, cts-4
     - synth-4, place-7, cts-5
   * - Cells (synthesized)
     - 51,873
     - 49,068
   * - Burst table cells, area
     - 9,496, 69,274 um2
     - 6,937, 53,888 um2
   * - Die
     - 2225.94 x 2733.60 um
     - 2225.94 x 2594.88 um
   * - Quick placement study overflow (global placement only)
     - 26,054
     - 12,034
   * - Setup at ss after placement
     - +0.052 ns
     - +0.015 ns
   * - Global-route estimate after placement
     - 6,994
     - 5,549
   * - clk insertion and skew at ss after the tree
     - 3.236 to 3.510 ns, 0.273 ns
     - 3.286 to 3.531 ns, 0.246 ns
   * - Setup and hold after the tree (ss, ff)
     - +0.107 ns, +0.024 ns
     - +0.045 ns, +0.022 ns
   * - Global-route overflow after the tree
     - 8,220
     - 6,851 (run grt-4)

Runs place-7, cts-5 and grt-4 are ``make place``, ``make cts`` and
``make route`` at eight threads on the frozen RTL; grt-4 stops at the
overflow, as the route stage does by default. The overflow fell by a sixth
only. Its largest share is still in the burst table's band (x 250 to
500 um, y 1500 to 1750 um), where the age matrix, the buffer states and the
read multiplexer to the decoder ports remain, and in the plan channel.

Not run
-------

Antenna repair on the routed database, routing to a clean result, and an
ECO for the hold and setup misses were not run. The frozen RTL has been
taken through global routing only.
