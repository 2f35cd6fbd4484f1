First route of the event-path RTL, runs place-11, cts-8 and route-8
==================================================================

Runs place-11, cts-8 and route-8 take the event-path RTL (synth-6, 35,671
cells on the kit as installed) through ``make route`` of commit 55ff48b at
the Makefile's eight threads, on the floorplan of place-10 (turned plan SRAM
on met3 tracks) and the route stage of route-7. The whole chain from
synthesis took 91 min on a loaded machine.

Results
-------

::

    global route overflow   366
    clock trunk rules       dropped on 166 nets
    antenna diodes          9654 on global routes, 358 in 3 rounds after detailed routing
    antenna nets            0
    router violations       58
    route  slow  setup WNS  -0.761 ns TNS   -54.881 ns, hold WNS   0.060 ns TNS     0.000 ns
    route  fast  setup WNS   4.570 ns TNS     0.000 ns, hold WNS  -0.056 ns TNS    -1.290 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 (frozen RTL)
     - route-8 (event paths)
   * - Die
     - 2602.68 x 2173.28 um
     - 2484.00 x 2173.28 um
   * - Placed setup at ss, ideal clocks
     - -0.070 ns
     - -0.037 ns
   * - Global-route overflow (met1 / met2 / met3 / met4)
     - 340
     - 366 (8 / 31 / 192 / 135)
   * - Router violations
     - 0
     - 58
   * - Antenna nets
     - 1
     - 0
   * - Setup at ss, flow extraction
     - -2.219 ns
     - -0.761 ns
   * - Hold at ff, flow extraction
     - -0.101 ns
     - -0.056 ns

The burst-table path of route-5 and route-7 is gone. The worst path now
runs from lane 6's ``end_req`` register (2.34 ns clock-to-output at ss on
its load) through the write crossbar's grant logic into
``bank_wr_row[37]``.

All 58 router violations are on one clock net, ``clk_hub_54_out``, whose
wire crosses bank 7 near x = 1,900 to 2,000 um, y = 1,600 to 2,000 um: 33
shorts with the macro's obstructions, 25 with the supply straps. The first
detailed route had ended clean, so the wire came with an antenna round's
reroute, as the 284 violations of one read-crossbar net over banks 1 and 2
did in route-6 (*Antenna repair in routing and post-route repair*). Why
the reroute takes a net over a macro was not traced.

Not run
-------

The post-route repair stage, finish, the sign-off command and the own
checks were not run on route-8.

Sign-off run signoff-4
----------------------

After ``make finish`` (final database and GDS of route-8), the sign-off
command ran its routing, antenna, slack, electrical and clocks checks on it
(``signoff run signoff/rcs2_combiner.toml --only
routing,antenna,slack,electrical,clocks``, from the work tree of commit
55ff48b, so the lock was not compared). The verdict was FAIL, because the
antenna check passed under a pending row and the clock slew failed without
one::

    OPEN  electrical   9 of 19 items passed
    OPEN  slack        42 of 45 items passed
    FAIL  antenna      1 of 2 items passed (nothing fails under the pending row)
    FAIL  clocks       14 of 16 items passed
    OPEN  routing      4 of 7 items passed
    figures: wire_length_um=3.6488e+06 period_ns=13.02 setup_slack_ns=-1.227 hold_slack_ns=-0.01577

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2 (route-5)
     - signoff-4 (route-8)
   * - Setup at ss
     - -1.579 ns, 713 endpoints
     - -1.227 ns, 317 endpoints (lane 6 ``end_req`` to
       ``bank_wr_data[25]``)
   * - Hold at ff
     - met
     - -0.016 ns, 6 endpoints inside decoder port 0's FIFO (scan input)
   * - Slew and capacitance at ss
     - 3,082 and 407 pins
     - 4,570 and 288 pins (worst slew 3.187 ns at antenna diodes)
   * - Antennas
     - 804 nets
     - none
   * - Routing
     - 134 violations at the plan SRAM's faces
     - 17 shorts and 2 supply shorts, all on ``clk_hub_54_out`` over bank 7
   * - Clock slew at tt
     - met
     - 152.58 ps on one of 7,131 pins (``u_plan/lookup_entry[6]``), against
       150 ps

DRC, LVS and the other checks were not run on route-8. ``scripts/layout_picture.py``
drew ``runs/route_8.png`` from the GDS; the clock net crosses bank 7 (north-east) as the
vertical line over it.
