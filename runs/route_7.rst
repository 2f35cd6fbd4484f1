Third full route on the frozen RTL, runs cts-7 and route-7
==========================================================

Runs place-10, cts-7 and route-7 take the frozen RTL, synthesized on the kit
as installed (synth-5), through the floorplan with the turned plan SRAM on
met3 tracks and met4 kept out between its pins (*Pin access of turned SRAM
macros at detailed routing*), and through the route stage with antenna
repair on the global routes and after each detailed route (*Antenna repair
in routing and post-route repair*). ``make cts`` and ``make route`` ran at
the Makefile's eight threads on a loaded machine (route stage 79 min). The
RTL of the event paths came later (synth-6), so this pass judges the
floorplan and the route stage, not the design that will be frozen.

Results
-------

The first detailed route ended clean, and so did each of the three antenna
rounds::

    global route overflow   340
    clock trunk rules       dropped on 144 nets
    antenna diodes          12155 on global routes, 493 in 3 rounds after detailed routing
    antenna nets            1
    router violations       0
    route  slow  setup WNS  -2.219 ns TNS   -33.761 ns, hold WNS   0.035 ns TNS     0.000 ns
    route  fast  setup WNS   4.308 ns TNS     0.000 ns, hold WNS  -0.101 ns TNS    -7.575 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-7
   * - Global-route overflow (met1 / met2 / met3 / met4)
     - 873
     - 340 (1 / 12 / 206 / 121)
   * - Router violations after the last pass
     - 135, at the plan SRAM's turned faces
     - 0
   * - Antenna nets after the stage
     - 804 (no repair)
     - 1
   * - Setup at ss, flow extraction
     - -1.161 ns
     - -2.219 ns
   * - Hold at ff, flow extraction
     - -0.062 ns
     - -0.101 ns

The turned plan SRAM routed clean, so the pin-access rule holds at full
size. The worst setup path is the one that the event paths remove: lane 7's
``done_valid`` through the burst table's claim multiplexers into
``claim_store[270]``, with slews over 1 ns on its ``buf_1`` stages and 3.4 ns
in the last ``a221o_1``. It is 1.06 ns worse than in route-5. The 12,155
diodes on the global routes load the same nets and are a likely cause, but
that was not checked net by net.

Not run
-------

The post-route repair stage, finish, GDS, the sign-off command and the own
checks were not run on route-7, because the RTL that will be frozen differs.
The clock trunks kept no routing rule, since the overflow was not 0. The one
antenna net left is ``u_write_xbar/net661``.
