Kit-update ECO on route-5
=========================

The ECO level was tried on route-5's routed database, taken as the frozen
level's ``final.odb``. Route-5 was synthesized with the banned cells left
out, so it holds none. To test the replacement, ``eco/plant_banned_cells.tcl``
wrote a copy in which 74 permitted cells are swapped for banned cells of the
same function, and that copy was the frozen database of every run:

.. list-table::
   :header-rows: 1

   * - Planted cell
     - Instances
     - Taken from
   * - ``xor2_1``, ``xnor2_1``
     - 8 each
     - ``xor2_2``, ``xnor2_2``
   * - ``mux4_1``, ``mux4_2``, ``mux4_4``
     - 8 each
     - ``mux2`` of the same drive, with both selects on S
   * - ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``
     - 8, 8, 2
     - ``buf_1``, ``buf_2``, ``buf_4``
   * - ``clkdlybuf4s15_1``, ``clkdlybuf4s25_2``
     - 8 each
     - ``clkbuf_1``, ``clkbuf_2`` outside the clock tree

The 201 nets of the planted cells lost their wires in the copy, since these
no longer meet the new pins, so the copy's timing has no wire on them.
Route-5 holds no ``xor3_2``, so no ``xor3_1`` was planted. Each run was
``make eco -o build/rcs2_combiner/final.odb`` at ``NUM_THREADS=4`` after
``make kit-update``, eco-1a on commit 088000c and eco-1 on 982272e with
``ECO_ANTENNA_REPAIR=0``. Eco-2 is described at the end.

Replacement, repair and counts
------------------------------

Every banned instance was replaced, and the count of the ECO database
against the frozen one (``make eco-counts``) passed::

    banned instances                        74       0
    resized                         1081
    moved                           0
    removed                         0
    changed                         1081
    added                           397
    changed fraction  1.95% of the other instances (limit 5%), 397 cells added beside it

The 397 added cells are 48 first-stage mux2 cells of the 24 split mux4
cells (the repair then sized 14 of them up), 292 buffers of the slew,
capacitance and setup repair, 4 cloned cells and 53 hold buffers. The
resizer found 720 slew and 81 capacitance violations and sized 605 cells
and added 138 buffers for them, and the setup repair sized 680 cells up, added 154
buffers, swapped pins on 180 cells and cloned 4. Legalization moved only
the 1,552 new and resized cells (largest move 45.7 um).

The count was also seen to fail on bad inputs. On the planted copy against
itself it reports ``FAIL: 74 banned instances left in the ECO database``,
and on route-5 against its own clock-tree database (``4_cts.odb``) it
reports ``FAIL: 34.03% of the other instances changed, over the 5%
limit``. Both exit with status 1. The fixed-geometry check of
``eco/finish.tcl`` failed on a copy of route-5 whose clk pin had been moved
by 0.46 um (``1 shapes gone, 1 new``) and passed on the copy itself and on
eco-1 and eco-2 (217,832 shapes of outline, rows, pins, macros and grid unchanged).

Timing at the raised capacitance
--------------------------------

Each figure is ``eco/corner.tcl`` in its own session: extraction with the
updated rules of the corner and the sign-off's cut resistances, and the
functional SDC. Route-5's own figure at the installed kit's rules was
-1.579 ns at ss, equal to sign-off run signoff-3.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - planted copy (frozen)
     - after repair, in the ECO session
     - eco-1, extracted
   * - Setup WNS at ss
     - -2.361 ns
     - -2.350 ns
     - -0.377 ns
     - -29.665 ns
   * - Setup TNS at ss
     - -770.2 ns
     - -823.0 ns
     - -4.0 ns
     - -4,734.1 ns
   * - Hold WNS at ss
     - +0.277 ns
     - +0.269 ns
     - +0.290 ns
     - +0.333 ns
   * - Hold WNS at ff
     - -0.000 ns
     - -0.007 ns
     - +0.020 ns
     - +0.022 ns
   * - Setup WNS at tt
     - not run
     - not run
     - not loaded
     - -13.587 ns
   * - Slew and capacitance pins over at ss
     - not run
     - 4,658 and 682
     - 40 and 23
     - see sign-off below

The repair worked on the frozen wires and on placement estimates for the
nets that it changed, and brought setup at ss from -2.350 to -0.377 ns. The
reroute then undid it. The incremental global route of the changed nets runs
with congestion allowed, and in the write crossbar's region, which is
congested, it gave some nets long detours. Net ``u_write_xbar/_1530_`` has 9
pins within about 130 um, 39 guides and 0.047 pF in the frozen database,
and 221 guides and 1.538 pF after the ECO. Of the 3,823 rerouted nets, 36
grew above 0.2 pF and to more than five times their frozen capacitance, 34
of them in the write crossbar, and the worst path now passes two of them::

    12.012   21.127 ^ u_write_xbar/_4870_/X (sky130_fd_sc_hd__buf_1)
    19.134   40.261 v u_write_xbar/_4875_/Y (sky130_fd_sc_hd__a221oi_4)
   -29.665   slack (VIOLATED)

The fix is in the reroute. A changed net must keep a route close to its own
pins, and the ECO must time the rerouted nets with extracted parasitics and
repair again before it ends. Eco-2 below tried the first in its simplest
form.

Routing and antennas
--------------------

The detailed router rerouted 3,823 nets and left 132 violations, against
route-5's 135 at the plan SRAM's pin edges. Its pass-by-pass counts
(23,391, 4,762, 3,750, 1,045, 473, 321, 281, 217, 159, 138, 131, ...) were
equal in eco-1a and eco-1, as were the repair's figures, so the run repeats
at four threads. Of the rerouted nets, 219 break an antenna rule. Eco-1a
repaired them with a diode beside each gate that they drive (739 diodes) and
routed them again, which took another 32 minutes and left 265 router
violations instead of 132, and the check then found 625 violating nets in
the whole design against 818 before. Eco-1 left the diodes out, so its 219
antenna nets remain.

Eco-1a then stopped in the fill step, after 80 minutes::

    [WARNING DPL-0011] Padding check failed (14).
    [ERROR DPL-0033] detailed placement checks failed.

The padding that keeps ``conb_1`` cells apart during legalization was still
set when fill was placed beside them. Fill, supplies and the geometry check
now run in a session of their own on the kept routed database, which sets
no padding.

Run time
--------

Eco-1, ``make eco`` from the frozen database to the views: 43 min 29 s, of
which the ECO session took 2,362 s (most of it the detailed route), the
extraction of the frozen database about 40 s a corner, and fill, GDS,
abstract, Liberty and SPEF views the rest. The GDS is 118.5 MB with all 568
ports labelled.

Sign-off
--------

``signoff run signoff/rcs2_combiner_eco.toml --only
lock,design,macros,placement,timing --out build/so_eco1`` on eco-1 took
3 min 21 s and ended ``SIGNOFF FAIL``. Lock had nothing to compare in this
work tree (``there is no ../shared/lock``). Design, placement, macros,
corners, exceptions, constrained, clocks and sdc passed, and the corners
check took the updated Liberty and rules::

    note: ss_100C_1v60 takes the project's own build/kit_update/lib/sky130_fd_sc_hd__ss_100C_1v60.lib, build/kit_update/rcx/rules.openrcx.sky130A.max.calibre as given

Its slack equals the ECO's own extraction to the last digit::

    fail setup/func/ss_100C_1v60: -29.665 ns (at least 0), u_lane[5].u_lane/fifo_read_pointer[1]$_DFF_PN0_/Q to u_write_xbar/bank_wr_data[12]$_DFFE_PP_/D; 783 of 14672 endpoints miss, by 4734 ns in all
    fail setup/func/tt_025C_1v80: -13.587 ns (at least 0), ... 212 of 14672 endpoints miss, by 451.8 ns in all
    fail setup/func/ff_n40C_1v95: -1.2015 ns (at least 0), ... 1 of 14672 endpoints miss, by 1.201 ns in all

Electrical failed on the detoured nets (1,087 pins over slew and 126 over
capacitance at ss, worst ``u_write_xbar/_4837_/X`` at 1,569 fF against
81.49 fF), and parasitics on five of the split mux4's new nets::

    fail ss_100C_1v60: 5 of 56520 loaded nets have no or partial parasitics (unrouted or open?): u_lane\[5\].u_lane/_6195__high, u_lane\[7\].u_lane/_6176__low, ...

Those nets had the names of the new mux2 cells that they leave. The frozen
check (``--only frozen``) stopped on the same names in the netlist that the
command writes::

    ERROR: Cannot add cell `\_02__high' because a signal with the same name was already created

The new nets are now named apart from the cells (commit 9d577a1).

Run eco-2: full layer capacity for the reroute
----------------------------------------------

Eco-2 is ``make eco`` at commit 9d577a1 with ``ECO_ANTENNA_REPAIR=0`` on the
same planted copy. It routes the changed nets globally without the route
stage's layer adjustments (0.45, 0.35 and 0.10), and names the split mux4's
new nets apart from its cells. Its replacement, repair and counts are those
of eco-1 to the digit (74 banned cells to 0, 1.95% changed, 397 added,
setup -0.377 ns in the repair). The router passes ran 24,380, 4,899, 3,971,
1,012, 463, ... and ended at 132 violations again, and 189 rerouted nets
break an antenna rule. ``make eco`` took 40 min 32 s.

.. list-table::
   :header-rows: 1

   * - Figure (updated rules)
     - eco-1
     - eco-2
   * - Setup WNS and TNS at ss
     - -29.665 ns, -4,734.1 ns
     - -19.856 ns, -3,426.2 ns
   * - Setup WNS at tt
     - -13.587 ns
     - -4.587 ns
   * - Setup WNS at ff
     - -1.202 ns
     - +2.321 ns
   * - Hold WNS at ss and ff
     - +0.333 ns, +0.022 ns
     - +0.286 ns, +0.014 ns
   * - Rerouted nets over 0.2 pF and five times their frozen capacitance
     - 36
     - 34, all in the write crossbar
   * - ``u_write_xbar/_1530_``
     - 1.538 pF
     - 0.894 pF (frozen 0.047 pF)
   * - Slew and capacitance pins over at ss (sign-off)
     - 1,087 and 126
     - 1,010 and 107

The full capacity shortened the detours but did not remove them, so the
write crossbar's congestion in the global router's model is the cause, and
eco-2 does not close either. Sign-off (``--only
lock,design,macros,placement,timing``, run so_eco2) passed design,
placement, macros, parasitics, corners, clocks, constrained, exceptions and
sdc, and failed slack and electrical on these nets::

    fail setup/func/ss_100C_1v60: -19.856 ns (at least 0), u_lane[3].u_lane/fifo_read_pointer[0]$_DFF_PN0_/Q to u_write_xbar/bank_wr_data[62]$_DFFE_PP_/D; 688 of 14672 endpoints miss, by 3426 ns in all
    fail setup/func/tt_025C_1v80: -4.5868 ns (at least 0), ... 161 of 14672 endpoints miss, by 184.6 ns in all

The frozen check (``--only frozen``) passed all six items with ports, pins,
pin order, outline and placement kept and the standard cells excepted by
name, so the nine macros did not move::

    PASS  frozen       6 of 6 items passed, 77 s
            note: placement: frozen.except allows 482 changes

It first failed on the pattern ``*9``, which matched no change in eco-2,
and then on ``*[0-9]``, which it reads as a literal name, so the patterns
are now the nine digits that matched and the underscore.

The next step is a reroute that keeps each changed net near its own pins
(guides no wider than the frozen route's region, or a net-by-net detailed
route from the frozen guides), then extraction and a second repair round
inside the ECO before it ends.

Not run
-------

The ECO was not run on a frozen design synthesized on the kit as installed,
since none exists yet. The lock check has no locked folder beside this work
tree. Run from a copy of the commit with the locked folder beside it, it
fails on the frozen level's limits file, which lacks the locked
``die_area_um2`` goal, while the ECO level's limits file matches its locked
copy. The equivalence check (``equiv``), which would show
that the mux4 split keeps the function, was not run, and neither were
routing, antenna, DRC, LVS and the drop analysis of the ECO level.
