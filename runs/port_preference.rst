Port preference by dec_ready, runs fault-launch-1 to signoff-func-24
====================================================================

The launch scheduler prefers, among free ports, an empty port whose
``dec_ready`` was high in the last cycle, then any empty port, then the
port with fewer words held or in flight, then port 0 (*rcs2_combiner
specification*, *Launch scheduler*). The one-line fault ``assign preferred
= port_empty | port_ready_seen;`` in ``launch_sched`` passed every run of
the testbench. Run ``stalls`` now ends with a case for that preference
(*rcs2_combiner verification plan*, *One-line faults outside the draw*).

Each fault run below applies the change to a copy of the RTL outside the
repository, builds the testbench on it with ``tb/bench.mk`` (Verilator
5.046) and runs the twelve runs of the table with ``+period_ns=13.02``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and testbench
     - Result
   * - fault-launch-1
     - ``preferred = port_empty | port_ready_seen``, testbench of commit
       b2a17f9 (before the case)
     - 12 of 12 runs pass
   * - fault-launch-2
     - ``preferred = port_empty | port_ready_seen``, testbench with the
       case
     - ``stalls`` fails, the other 11 runs pass: ``BENCH FAIL a burst with
       both ports empty and dec_ready high on port 1 alone left dec_valid
       at 01, expected it on port 1 (run stalls, part stalls, cycle 36137)``
   * - fault-launch-3
     - ``preferred = port_ready_seen``, testbench with the case; run
       ``stalls`` alone
     - fails at the case's second check: ``BENCH FAIL burst ending while
       port 1 streams and port 0 holds one word with dec_ready low: parked
       burst on port 0, next burst on port 1, expected both on port 0
       (run stalls, part stalls, cycle 36429)``
   * - bench-24
     - RTL as committed, testbench with the case, ``make bench``'s binary
       run by run with nothing else on the machine
     - 12 of 12 runs pass in 43.6 s together (``stalls`` 0.99 s,
       ``reset_min`` 13.34 s, ``reset_core`` 11.32 s); the testbench of
       commit b2a17f9 took 1.22 s for ``stalls`` and 13.71 s for
       ``reset_min`` on the same machine
   * - signoff-func-24
     - RTL as committed, testbench with the case; ``signoff run
       signoff/rcs2_combiner.toml --only lock,design,bench,coverage,mutants
       -j 4``, beside a Verilator build of fault-launch-3
     - lock, design, bench (12 of 12), coverage and mutants pass; mutants
       26 of 30 against 26 and 17 of 20 in the control logic (1 more
       proved equivalent), survivors 18, 19, 22, 29 and control 98, 99,
       103, as in signoff-func-23; the bench check's note: ``the runs took
       58 s in all; over 40 s makes gatesim and mutants slow``

The runs' time is over the command's 40 s guide on this machine with or
without the case: bench-24 shows the case adds no measurable time to
``stalls``, and the runs of ``reset_min`` and ``reset_core`` take most of
it. signoff-func-23 gave 25.5 s for the same twelve runs on the machine of
its session.
