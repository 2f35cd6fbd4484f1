Release run release-2: release 1.0
==================================

Run release-2 was ``make release SIGNOFF_JOBS=4`` in a clean clone of
commit 4d4acfd with an empty build folder, started at 20:00 UTC on 26 December
2026 and ended at 23:58 UTC (3 h 58 min). It is the run of release 1.0.
``make release`` exited with status 2, as it must while a level is not
signed off, and wrote to ``build/signoff_misses.txt``::

    rcs2_combiner: signoff run (SIGNOFF OPEN rcs2_combiner (not signed off): 25 passed; open: mutants, antenna, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults)
    rcs2_combiner_release: signoff run (SIGNOFF FAIL rcs2_combiner (not signed off): 25 passed; failed: mutants, antenna, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults)
    rcs2_combiner: own checks
    rcs2_combiner_eco_release: signoff run (SIGNOFF FAIL rcs2_combiner_eco (not signed off): 26 passed; failed: mutants, antenna, slack, electrical, goals; not applicable: rebuilt, levels, faults)
    rcs2_combiner_eco: signoff run (SIGNOFF OPEN rcs2_combiner_eco (not signed off): 26 passed; open: mutants, antenna, slack, electrical, goals; not applicable: rebuilt, levels, faults)
    rcs2_combiner_eco: own checks

Neither level's build, views or ECO counts failed.

Frozen level
------------

Synthesis, floorplan, placement, the clock tree, routing, finish and the
views took 71 minutes at the fixed eight threads (20:00 to 21:11). The final database has
route-10's sha256 (``58387e17...``), the fourth rebuild that repeats it. The
plain sign-off run and the run with ``--release`` (four cores each, side by
side) gave::

    SIGNOFF OPEN rcs2_combiner (not signed off): 25 passed; open: mutants, antenna, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL rcs2_combiner (not signed off): 25 passed; failed: mutants, antenna, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults

Every figure of the two runs equals signoff-7's on route-10 (setup
-0.948 ns at ss on 87 endpoints, hold -0.014 ns at ff, 5 antenna nets,
1,339 slew and 53 capacitance pins at ss, power 125.9 mW, static drop
0.83 mV, clock slew 147.3 ps), and the record check passed. The own
checks (``make checks``) gave::

    CLOCK TREE FAIL insertion 3.964 ns (limit 3.6), skew 0.636 ns (limit 0.7), 3 corners, final.odb; clk at ss_100C_1v60
    SRAM SLEW PASS worst 0.095 ns (limit 0.15), 0 of 469 driven pins over, ss_100C_1v60, final.odb
    SCAN SHIFT PASS (9 chains, 7131 flops, 1762 shifts, 74 s, final.v)
    RESET X PASS (7 outputs, 2 netlists (rcs2_combiner.v, final.v), 10 s)

ECO level
---------

The ECO level was built from the frozen database while the frozen level's
sign-off runs and own checks went on. The replace stage took 54 minutes
(to 22:05), and its ``eco_routed.odb`` and ``frozen_geometry.txt`` have the
sha256 of eco-10's, as in eco-19. The repair stage took 75 minutes (to
23:20), and its log equals eco-18's line for line once run times and
memory figures are left out: 0 router violations after the full reroute,
27 clock nets routed again in their frozen guides, and the antenna rounds
as in eco-18. Its ``eco_repaired.odb`` and the ECO's ``final.odb``,
``final.v``, LEF view and Liberty views have the sha256 of eco-18's. The
GDS differs from eco-18's only in the dates of its library and cell
records (the two files give one sha256 with those records left out), and
the SPEF views only in their ``*DATE`` line. The counts gave::

    banned instances                      3905       0
    changed fraction  1.67% of the other instances (limit 5%), 7067 cells added beside it

The plain sign-off run and the run with ``--release`` went side by side
(about 30 minutes, to 23:55)::

    SIGNOFF OPEN rcs2_combiner_eco (not signed off): 26 passed; open: mutants, antenna, slack, electrical, goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL rcs2_combiner_eco (not signed off): 26 passed; failed: mutants, antenna, slack, electrical, goals; not applicable: rebuilt, levels, faults

Every figure of the two runs equals signoff-11's on eco-18 (setup
-0.822 ns at ss on 125 endpoints, hold -0.021 ns at ff on 4 scan inputs, 23
antenna nets, 482 slew and 9 capacitance pins at ss, clock slew 148.95 ps,
power 127.2 mW, static drop 0.83 mV, 6,746 excepted endpoints), and the
record check passed. The own checks (``make eco-checks``) gave::

    CLOCK TREE FAIL insertion 4.098 ns (limit 3.6), skew 0.731 ns (limit 0.7), 3 corners, final.odb; clk at ss_100C_1v60
    SRAM SLEW PASS worst 0.096 ns (limit 0.15), 0 of 469 driven pins over, ss_100C_1v60, final.odb
    SCAN SHIFT PASS (9 chains, 7131 flops, 1762 shifts, 100 s, final.v)
    RESET X PASS (7 outputs, 2 netlists (rcs2_combiner.v, final.v), 14 s)

Worst paths
-----------

The worst setup and hold path of each corner and mode, from the four
sign-off runs' timing reports, are in ``runs/release_2_frozen_func_paths.txt``,
``runs/release_2_frozen_shift_paths.txt``, ``runs/release_2_eco_func_paths.txt``
and ``runs/release_2_eco_shift_paths.txt`` (written by
``scripts/worst_paths.py``). In mode func:

.. list-table::
   :header-rows: 1

   * - Corner
     - Frozen setup (ns)
     - Frozen hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - ss_100C_1v60
     - -0.948
     - 0.307
     - -0.822
     - 0.315
   * - tt_025C_1v80
     - 3.613
     - 0.064
     - 3.441
     - 0.031
   * - ff_n40C_1v95
     - 4.545
     - -0.014
     - 4.478
     - -0.021

Against the README
------------------

The figures that the README gives for route-10, signoff-7, eco-18,
signoff-11 and their own checks and counts were compared with release-2's
reports (``report.json`` of each sign-off run, the logs of the own checks
and ``eco_counts.rpt``) and agree, so the README's targets table
stands for release 1.0. The mutants figure of the README's table (27 of
30) is that of a later commit with two more tests. Release-2 ran the
testbench of commit 4d4acfd and caught 25 of 30, as signoff-7 and
signoff-11 did. Both layouts are those of ``runs/route_10.png`` and
``runs/eco_18.png``, since the databases are identical, so no new picture
was drawn.

What was not run
----------------

The run does not check the SRAM macro's own timing beyond its typical
Liberty view, so figures that rest on it are estimates. DRC does not
check density. Nothing of the release run was stopped, held or run again.
