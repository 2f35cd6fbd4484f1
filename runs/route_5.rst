Second full pass: the frozen RTL on the routable floorplan
==========================================================

Runs place-8, cts-6, route-5a, route-5 and the stages after them take the
frozen RTL (synth-4) through the floorplan and placement of
*Congestion and clock-slew studies on the frozen netlist*.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-7, cts-5, grt-4
     - place-8, cts-6, route-5
   * - Die
     - 2225.94 x 2594.88 um
     - 2648.22 x 2173.28 um
   * - Starting utilization
     - 17.30%
     - 17.39%
   * - Setup at ss after placement
     - +0.015 ns
     - -0.028 ns
   * - Global-route estimate after placement
     - 5,549
     - 243
   * - clk insertion and skew at ss after the tree
     - 3.286 to 3.531 ns, 0.246 ns
     - 3.441 to 3.700 ns, 0.259 ns
   * - Clock pins over 150 ps at tt after the tree
     - 3,083 of 7,062
     - 0 (worst 0.142 ns)
   * - Global-route overflow after the tree
     - 6,851
     - 873

Place-8 was first run with timing-driven global placement as well
(place-8a). It stopped in the resizer's second kept pass::

    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin

Timing-driven mode was left off, since the repair after placement closes
setup to within 0.03 ns. CI's flow step, synthesis to placement, then took
823 s in a clean clone, where the whole of CI had taken 2,749 s before.

Routing
-------

The overflow left after the tree lies at the banks' pin edges facing the
read channels (read crossbar, SRAM drivers and captured read data), a few
tracks a global cell::

    met1            499139        177600           35.58%             1 /  1 / 20
    met2            517800        205444           39.68%             0 /  3 / 232
    met3            554881        154735           27.89%             7 /  1 / 371
    met4            352536         87725           24.88%             0 /  3 / 250
    Total          1924356        625504           32.50%             8 /  8 / 873

The detailed router cleared it. Its violations per pass were 38,233, 16,742,
15,427, 3,120, 878, 442, 254, 200, 174 and 164 (passes 0 to 9), and they
stayed between 130 and 150 up to pass 63 (route-5a), where route-4 had left
64,133 after two passes. Route-5a then repaired antennas: the global router
found 913 violations and inserted 2,797 diodes, and the second detailed
route stopped at once::

    [INFO GRT-0015] Inserted 2797 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The repair's incremental global route marks the guides congested, and the
detailed router refuses such guides. Route-5 is the same stage stopped after
pass 19 and without the antenna repair, which are now the defaults
(``flow/backend.mk``).

Route-5 ended at::

    global route overflow   873
    clock trunk rules       dropped on 163 nets
    antenna repair          left out, 0 diodes
    router violations       135
    cells added, repair     496
    repaired slow  setup WNS  -0.234 ns TNS    -9.851 ns, hold WNS   0.278 ns TNS     0.000 ns
    repaired fast  setup WNS   4.153 ns TNS     0.000 ns, hold WNS   0.027 ns TNS     0.000 ns
    route  slow  setup WNS  -1.161 ns TNS   -64.034 ns, hold WNS   0.194 ns TNS     0.000 ns
    route  fast  setup WNS   4.357 ns TNS     0.000 ns, hold WNS  -0.062 ns TNS    -1.226 ns

The router's violations counted the same at 10 and at 14 threads up to the
third pass. Finishing gave the GDS
(116.9 MB, 568 labelled ports) and the views, and ``scripts/layout_picture.py``
drew ``runs/route_5.png`` from the GDS.

Sign-off, run signoff-2
-----------------------

``signoff run signoff/rcs2_combiner.toml -j 12`` in full on route-5, both
modes, every corner. It ran in a second work tree of the repository, where
the lock folder is not at the relative path that the command reads, so the
lock item is not applicable in this run; CI compares the lock on every
landing::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  bench        14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 103 s
    OPEN  antenna      0 of 1 items passed, 113 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  crossings    8 of 8 items passed, 125 s
    PASS  macros       7 of 7 items passed, 144 s
    PASS  placement    4 of 4 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 170 s
    OPEN  electrical   7 of 19 items passed, 171 s
    OPEN  slack        44 of 45 items passed, 172 s
    PASS  corners      12 of 12 items passed, 179 s
    PASS  coverage     6 of 6 items passed, 276 s
    PASS  gatesim      20 of 20 items passed, 357 s
    FAIL  clocks       16 of 17 items passed, 361 s
    PASS  constrained  19 of 19 items passed, 363 s
    PASS  exceptions   3 of 3 items passed, 364 s
    PASS  sdc          21 of 21 items passed, 369 s
    PASS  power        4 of 4 items passed, 373 s
    PASS  ir           2 of 2 items passed, 442 s
    OPEN  routing      5 of 9 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 622 s
    FAIL  lvs          10 of 11 items passed, 820 s
    OPEN  drc          3 of 5 items passed, 1363 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rcs2_combiner (not signed off): 21 passed; failed: lvs, clocks, record; open: routing, antenna, drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The same run was repeated from the main work tree with ``--record``
(signoff-3, ``--out`` a folder of its own), where the lock is compared. It
gave the same figures and removed the stale rows' failures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 276 s
    PASS  lvs          10 of 10 items passed, 836 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rcs2_combiner (not signed off): 24 passed; open: routing, antenna, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is written by ``signoff run --record`` (signoff-3): setup
slack -1.579 ns, hold slack +0.0008 ns, power 126.8 mW, wire length 4.44 m,
cell area 590,715 um2 on a die of 5.755 mm2.

The failing items and their first lines::

    routing      134 violations, all at the plan SRAM's west and east pin edges: met4 spacing 76,
                 NS metal on met4 35, met4 shorts 16, met3 spacing 7
    antenna      804 nets break a rule, worst ratio 1883.75 against 400 (met3)
    electrical   slew 3,082 pins over at ss (worst 2.803 ns against 1.5 ns), capacitance 407;
                 at tt 176 and 6; at ff one SRAM address pin at 0.04036 ns against 0.04 ns
    slack        setup -1.5793 ns at ss (713 of 14,671 endpoints), both modes; hold met
    drc          m4.1 minimum width 70 and m4.2 spacing 15, all at the plan SRAM's pin edges
                 (x 240.19 and 656.57 um); every other rule of the deck passes
    record       runs/signoff.csv has no row for the block yet

The clocks and lvs items fail only because their pending rows, written for
signoff-1, no longer match a miss: the clock slew is within 150 ps at
tt_025C_1v80 and LVS is clean (the SRAMs are black boxes). Both rows are
removed. The worst setup path runs from lane 0's ``done_valid`` register to a
descriptor register of the burst table, through ten-load stages whose slews
reach 1.0 to 1.6 ns (``runs/route_5_paths.txt``). The repair after global
routing had met setup to -0.234 ns on global-route parasitics; on the
extracted wires the spread table's nets and the crossbar's nets are longer
than estimated, so their drivers are too weak. The routing misses are
pin-access faults of the turned plan SRAM.

Own checks on route-5
---------------------

The scripts of ``make checks``, run one by one on the final database and
netlist, with the sign-off extraction::

    FAIL  ss_100C_1v60 clk: insertion 3.229 to 3.984 ns, skew 0.756 ns over 6972 register and SRAM pins
    CLOCK TREE FAIL insertion 3.984 ns (limit 3.6), skew 0.756 ns (limit 0.7), 3 corners, final.odb; clk at ss_100C_1v60
    SRAM SLEW PASS worst 0.099 ns (limit 0.15), 0 of 469 driven pins over, ss_100C_1v60, final.odb
    SCAN SHIFT PASS (9 chains, 7044 flops, 1740 shifts, 82 s, final.v)
    RESET X PASS (7 outputs, 2 netlists (rcs2_combiner.v, final.v), 13 s)

The clock tree passes at tt_025C_1v80 (1.905 to 2.389 ns, skew 0.484 ns)
and ff_n40C_1v95. At ss it is 0.38 ns past the insertion limit and 0.06 ns
past the skew limit, against 4.372 ns and 1.261 ns on route-4; the trunks
still lose their rule in global routing.

Post-route repair, study E-1
----------------------------

A scripted ECO stage on route-5's database was tried: extraction, a global
route of every net, setup and hold repair on global-route parasitics with a
0.3 ns setup margin, legalization, new wires for every net of a new,
resized or moved cell, and a detailed route of those nets. Its global-route
parasitics put setup at -0.234 ns where the extraction gave -1.161 ns, and
the setup repair stopped at once::

    [INFO RSZ-0094] Found 429 endpoints with setup violations.
    Signal 11 received
    15# rsz::Resizer::stitchTrees(...)
    16# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    18# rsz::UnbufferMove::doMove(sta::Path const*, float)

A second try (study E-2) ran ``repair_design`` first and left out the
buffer-removal move. The global route of the routed database had missed
some pins (``EST-0026 Missing route to pin``), and ``repair_design`` stopped
on one of them::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_port\[0\].u_port/_1687_/X' and net 'u_port\[0\].u_port/_1494_' at grid (2439150, 1576650): found route to 1 pins, expected 2

The stage is not part of the flow. An ECO has to repair on parasitics close
to the extracted ones, on global routes that reach every pin, without the
buffer-removal move.

Not run, and next
-----------------

No ECO, antenna repair or timing repair was made after detailed routing.
The next changes are: slew and capacitance repair and setup repair on the
routed database; antenna repair before detailed routing, or with guides
that the detailed router accepts; the trunks' rule kept when the overflow
is small; and pin access to the plan SRAM, whose met4 pins face west and
east when it is turned by R90.
