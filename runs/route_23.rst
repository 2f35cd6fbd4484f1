Repairs from the global route in a session of their own, runs route-23 to route-24
==================================================================================

Route-22's repairs had run in the session that built the global route. A
probe that ran the same steps from route-22's saved global route
(``5_1_grt_global.odb``) in a fresh session reached -0.273 ns at ss after
the setup repair, where route-22 read -0.414 ns, and its first diodes read
-2.180 ns against route-22's -3.465 ns. The global router keeps state
across its incremental routes, so the same database gives other detours in
a session that has routed before. The route stage of commit ebb1fa3
therefore writes ``5_1_grt_global.odb`` and starts the repairs in a new
OpenROAD session from it (``ROUTE_FROM_REPAIR=1`` starts the stage there).
It also writes every round of the last repair to a database of its own and
sends the round with the best estimate at ss to detailed routing, since
route-22 had routed its second round at -6.231 ns after a first at
-0.957 ns.

Route-23
--------

Route-23 ran ``make route ROUTE_FROM_REPAIR=1`` at eight threads from
route-22's global route, with the stage of commit ebb1fa3. Its estimates at
ss (global routes, ns) repeated the fresh-session probe of route-21 step
for step:

.. list-table::
   :header-rows: 1

   * - Step
     - route-22 (one session)
     - route-23 (repairs in a new session)
   * - Global route after the tree
     - -2.708
     - -2.708
   * - After the first diodes
     - -3.465
     - -2.180
   * - After the electrical repair
     - -1.529
     - -1.341
   * - After the setup and hold repair
     - -0.414
     - -0.273 (TNS -1.401)
   * - After the second diodes
     - -0.499
     - -0.267
   * - Last repair, rounds
     - -0.957, -6.231 (second routed)
     - -0.197, -0.193 (stopped, less than 0.05 ns gained; second kept)
   * - Hold at ff after the last round
     - +0.078
     - +0.076

Route-23 was in detailed routing when its machine was replaced, and its
databases, logs and reports were lost with the build folder. Its figures
above were read from its log while it ran. Its detailed route and
extraction were not seen.

Post-route repair of route-22, run route-eco-16
-----------------------------------------------

Run route-eco-16 ran ``make route-eco`` (commit e9728e7, four threads) on a copy of
route-22's routed database. The repair on the extracted wires took the
estimate at ss from -6.031 ns to -1.381 ns (TNS -3.310 ns), and its
reroute was converging (9 and then 8 violations) when the machine was
replaced. Its result was not seen.

Route-24
--------

Route-24 is ``make route`` from an empty build folder on the replaced
machine, with the RTL of commit 7566488 and the scripts of commit ebb1fa3,
at eight threads. It rebuilt synth-10, place-21 and cts-21d from the
committed files with the same figures (78,816 cells at 19.41%, placed
-0.028 ns at ss, tree -0.669 ns at ss with insertion 2.974 to 3.689 ns),
and its global route and repairs gave route-23's estimates to the last
digit::

    grt        slow  setup WNS  -2.708 ns TNS  -667.799 ns, hold WNS   0.197 ns
    repaired   slow  setup WNS  -0.273 ns TNS    -1.401 ns, hold WNS   0.354 ns
    antennas   slow  setup WNS  -0.267 ns TNS    -1.411 ns, hold WNS   0.354 ns
    final 1    slow  setup WNS  -0.197 ns TNS    -0.862 ns, hold WNS   0.401 ns
    final 2    slow  setup WNS  -0.193 ns TNS    -1.842 ns, hold WNS   0.401 ns
    final 2    fast  setup WNS   4.349 ns TNS     0.000 ns, hold WNS   0.076 ns

The second round was kept. Detailed routing converged more slowly than
route-22's, which had no violation after 19 passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 6
     - 9
     - 11
     - 13
     - 14
   * - Violations
     - 43,439
     - 9,994
     - 2,309
     - 1,304
     - 545
     - 346
     - 341

Pass 14 took about 17 minutes. The run was stopped in pass 15, 4 h 15 min
after the stage began and 3 h 20 min into detailed routing, to free its
cores. Its result, antenna rounds and extraction were not seen. The violations
levelled off near 340, so the five passes left may not clear them. Their
location was not read, because the stage writes its DRC report only at
the end.
