Repair parasitics at global route and the post-route repair, runs route-14 and route-14g
========================================================================================

Runs route-14 and route-14g are ``make route`` at eight threads on cts-14
(place-14, the clock pin at the south-east corner) from the frozen netlist
synth-6. They differ only in what the repairs between the global and the
detailed route read. Route-14 (commit 9f514db) repairs on Steiner-tree
estimates with the fitted layer RC, the stage's new default, and route-14g
(the same commit with ``ROUTE_REPAIR_PARASITICS=global_routing``) on the
global routes, as route-12 and route-13 did. Both go on to the post-route
repair (``make route-eco``).

Cause
-----

Route-12's repair on the global routes took two hours, and route-13's had
printed no setup line after 30 minutes. The Steiner-tree repair costs no
routing, so route-14 was meant to reach detailed routing in minutes and
leave what the estimate misses to the post-route repair on extracted wires.

Route-14a, the first attempt (commit bf3d1a8), stopped in the legalization
after the first electrical repair::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     6# dpl::Opendp::updateDbInstLocations()

The incremental global route had been started after the repair, so the
router met the repair's new nets for the first time when legalization moved
their buffers. It now starts ahead of each repair (commit 9f514db).

Global-route stage
------------------

.. list-table::
   :header-rows: 1

   * - Step (setup at ss)
     - route-14, Steiner repair
     - route-14g, repair on global routes
   * - global route (16 and 18 iterations, no overflow)
     - -2.310 ns
     - -2.310 ns
   * - 9,724 diodes, 831 antenna nets to 16
     - -4.421 ns
     - -4.421 ns
   * - electrical repair, on the repair's parasitics
     - -0.230 ns (Steiner)
     - -2.079 ns (global routes)
   * - setup and hold repair, global-route estimate
     - -3.153 ns
     - -2.453 ns
   * - second diodes
     - 1,233
     - 1,363
   * - last repair, global-route estimate
     - -6.227 ns (TNS -355.2 ns)
     - -3.249 ns (TNS -79.8 ns)
   * - cells added by the repairs
     - 757 and 50
     - 1,113 and 216
   * - stage time
     - 17 min
     - 47 min

Detailed routing ended without a router violation in both. After three
antenna rounds route-14 kept 2 antenna nets (131 diodes) and route-14g 7
(180 diodes). The flow's extraction with sign-off's rules then read:

.. list-table::
   :header-rows: 1

   * - Extraction, sign-off rules
     - route-14
     - route-14g
   * - setup at ss
     - -4.831 ns (TNS -214.7 ns)
     - -2.359 ns (TNS -29.8 ns)
   * - hold at ss and ff
     - +0.396 and +0.089 ns
     - +0.330 and +0.063 ns
   * - estimate minus extraction at ss
     - -1.40 ns
     - -0.89 ns

Detours around the bank column
------------------------------

Route-14's worst path at ss runs from ``u_lane[7].u_lane/fifo_read_pointer[1]``
through the crossbar's arbitration into ``u_write_xbar/bank_wr_data[223]``,
and two stages take 6.8 ns of it::

    3.355   15.535 v u_write_xbar/_7528_/Y (sky130_fd_sc_hd__nand3_4)
    3.429   18.964 v u_write_xbar/wire728/X (sky130_fd_sc_hd__buf_12)

The net between them, ``u_write_xbar/_3760_``, joins (726, 1182) to
(1240, 1135) um, 568 um apart, but its global route runs 4,782 um: north
along the west bank column to y 2,077 um, east past the east column to x
2,277 um, south to y 1,138 um and west again. The Steiner estimate saw the
568 um, and the placement session put the same path at +0.822 ns. A census of
route-14's global routes found 3.51 m of guides on signal nets against 2.92 m
of half-perimeter, and 109 nets whose route is more than twice their
half-perimeter plus 200 um, 136 mm of extra wire among them. Most lie in the
band y 1,030 to 1,190 um between x 600 and 1,250 um, the middle write channel
of the west column and the plan channel beside it, where grt-13 had put its
overflow, and a group of read-crossbar nets crosses the west column upright
between x 1,045 and 1,190 um. The macros obstruct met1 to met4 and met5 is
not for signals, so a net can cross a bank column only in a channel.

A repair that sees the Steiner tree sizes these nets for their pins' distance
and not for their route. The repair on the global routes saw them, and
route-14g entered detailed routing 3 ns better in the estimate and 2.5 ns
better extracted, for 30 minutes more. The repairs read the global routes by
default again since commit deb61c0.

Post-route repair
-----------------

``make route-eco`` repairs on the extraction with sign-off's rules, keeps
every unchanged cell in place, and routes again only the nets whose pins
changed or moved. On route-14 the repair found 248 slew and 32 capacitance
violations and 269 failing endpoints, and took setup at ss from -4.831 to
-0.020 ns in its own estimate (310 cells upsized, 158 buffers), which reads
the extraction on every net it left and Steiner trees on the 1,243 it
changed. Its reroutes then failed in turn:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the stage
     - Outcome
   * - route-eco-9
     - none (commit 9f514db)
     - three detailed routes stopped on DRT-1231,
       ``u_lane[1].u_lane/wr_row[4]``'s ``RESET_B`` without an access point
       each time
   * - route-eco-10
     - new and resized cells legalized a site clear of their neighbours
       (0d06185)
     - the same pin, three times
   * - route-eco-11
     - registers made ``dont_touch`` in the repair (ae0c1b3)
     - stopped at once on RSZ-3006, since a ``dont_touch`` register refuses
       a buffer ahead of its input
   * - route-eco-12
     - register masters left out of the repair instead (82f13c6), and the
       retry finds the pin by the router's escaped name (since ae0c1b3)
     - the retry freed the net of the named pin, and the next attempt named
       another ``RESET_B`` pin, three times (route-eco-13 on route-14g the
       same)
   * - route-eco-14
     - up to ten attempts (5cd3dea)
     - past pin access on the third attempt, then 22,821 violations after
       the first pass and 11,396 after the eighth; stopped by hand as not
       converging

The retry had never worked before: it looked the pin up without the
escaped brackets that the router prints, found nothing, and freed no wire.
The failing pins are ``RESET_B`` pins of registers that the repair did not
touch, on the reset nets that its electrical repair buffered.

On route-14g (run route-eco-15, commit 5cd3dea, four threads) the repair found far less to
do, 25 slew and 6 capacitance violations, and ended at -1.543 ns in its
estimate after 59 upsized cells and 41 buffers, on the lane-to-crossbar
class again. Its reroute of 257 nets (14 detours straightened) passed pin
access on the second attempt and went from 4,959 violations after the first
pass to 296 after pass 16, and each of the three antenna rounds that followed
ended with more (764, 1,127, 1,451). Its second extraction read::

    eco    slow    setup WNS  -1.822 ns TNS   -23.254 ns, hold WNS  -0.218 ns TNS    -8.460 ns
    eco    fast    setup WNS   4.575 ns TNS     0.000 ns, hold WNS  -0.181 ns TNS   -29.780 ns
    eco      slow    pins over slew    20, capacitance     3, fanout     0

so the repair gained 0.54 ns of setup and most of the electrical misses but
lost hold at every corner, on wires with 1,451 router violations, whose
cause was not traced. Neither post-route repair left a database that routes
clean, so neither was finished or signed off.

Sign-off of route-14g
---------------------

Route-14g's routed database was finished (fill, GDS, views, ``make finish
views``) and signed off in full with ``--record`` at six jobs (run
signoff-12, in a worktree outside ``/work``, so the lock check had nothing
to compare)::

    SIGNOFF OPEN rcs2_combiner (not signed off): 24 passed; open: antenna,
    slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (route-10, release 1.0)
     - signoff-12 (route-14g)
   * - setup at ss, func
     - -0.948 ns, 87 endpoints
     - -2.359 ns, 71 of 14,848 endpoints, TNS -29.8 ns
   * - hold at ff
     - -0.014 ns
     - +0.063 ns
   * - slew and capacitance pins over at ss
     - 1,339 and 53
     - 352 and 9
   * - antenna nets
     - 5
     - 7
   * - mutants
     - open
     - pass
   * - power
     - 125.9 mW
     - 118.3 mW
   * - wire
     - 3.67 m
     - 3.74 m

The worst setup path runs from ``u_lane[7].u_lane/fifo_read_pointer[0]``
through the lane's head mux (mux4_2, 1.46 ns), the crossbar's arbitration,
the pick's fanout and a winner's-field gate (nand3b_4, 2.31 ns into a long
net) into the load-enable mux of ``u_write_xbar/bank_wr_data[44]`` (mux2_1,
2.51 ns). That is the lane-to-crossbar class again, and on this report the
write crossbar was restructured (synth-7, commit 4f8d331; *rcs2_combiner
design review*, *Write crossbar restructure*). The figures of signoff-12
were not committed to ``runs/signoff.csv``, which keeps release 1.0's, since
route-14g is not adopted.

The own checks (``make checks``) pass SRAM input slew (worst 0.097 ns), the
scan shift of every chain and the four-state reset, and fail the clock tree
at ss: 2.988 to 3.686 ns over every register and SRAM clock pin, skew
0.699 ns. The kit check (run kit-check-2, ``make kit-check``) fails as
expected: setup -2.944 ns at ss, hold +0.052 ns at ff, insertion 3.824 ns
and skew 0.748 ns at ss on the updated kit's extraction.

.. image:: route_14g.png

Restructured crossbar and second tree, runs synth-7, place-15, cts-16 and route-15
----------------------------------------------------------------------------------

Synth-7 is the netlist of the restructured crossbar (commit cc44fc7, whose
RTL differs from 4f8d331's only in a comment), 34,896 cells. Runs place-15,
cts-16 and route-15 are ``make route`` of commit 2fab165, which joins it to
the tree of runs cts-15 to cts-15c, on the same floorplan (cts-16:
3.091 to 3.488 ns at ss on placement parasitics, skew 0.397 ns). Route-15
(six threads) repaired on Steiner trees, like route-14: no overflow after 17
and 18 congestion iterations, an estimate of -5.352 ns, 3 router
violations and 1 antenna net after its rounds, and -4.890 ns extracted
(TNS -134.7 ns). Its worst path is again a detoured net, a buf_1 in the
crossbar that takes 7.18 ns, so route-15 says nothing yet of the crossbar's
gain. Its tree, measured by ``scripts/check_clock_tree.py`` on the route
stage's extraction with sign-off's rules, passes at every corner: 2.816 to
3.424 ns at ss, skew 0.608 ns.

Route-15g is route-15 again with the repair on the global routes. After its
first setup repair the global-route estimate read -0.922 ns (TNS -18.4 ns)
where route-14g had read -2.453 ns (TNS -123.1 ns), which is the first sign
of the crossbar's gain after placement. The second diodes and the last
repair took it to -4.075 ns (TNS -28.6 ns), and the flow's extraction after
detailed routing (4 router violations, 1 antenna net) read -3.723 ns at ss
(TNS -25.3 ns) and +0.065 ns of hold at ff. Its worst path runs through a
``buf_1`` in the crossbar that drives a lane's write data over a long wire
in 6.98 ns, a cell that no repair sized up. Route-15g was not finished or
signed off.

Write channel study, runs grt-16 and fp-6
-----------------------------------------

The global route of cts-16 with ten congestion iterations (run grt-16, the
route stage's settings at four threads) overflows by 122 (met2 57, met4 34,
met3 28), and 81 of its 89 markers lie between x 500 and 800 um and y 1,000
and 1,200 um, at the west mouth of the middle write channel. Of the 89, 75
are vertical congestion, among the crossbar's cells and the lanes'
``wr_data`` nets. Run fp-6 widened the write channel by four gcells more (branch fp6,
die 2,449.50 x 2,254.88 um against 2,467.44 x 2,200.48 um) and placed,
built the tree and routed globally in the same way. It overflowed by 188
(met3 111, met4 70), and its tree put the north-west lanes behind a trunk
up the east edge and a branch across the whole die, 4.071 to 4.459 ns at ss
on placement parasitics. A wider write channel does not relieve the mouth,
and the tree's choice of trunk by direction depends on the outline. The
change was not kept.

Not run or not checked
----------------------

No database of this round passed sign-off or the kit check. Route-14 and
route-15 were not finished or signed off. The post-route repair left no
clean database, and its changed nets' detours and the DRT-1231 pins are not
yet understood beyond what is written above. Route-15's tree was not
measured on the updated kit's extraction, and its hold and electrical
figures were not taken.
