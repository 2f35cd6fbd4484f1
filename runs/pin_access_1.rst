Pin access of turned SRAM macros at detailed routing
====================================================

The 45% outline needs turned banks (*rcs2_combiner architecture*, Revision
after the first full pass, and *Design review of the rcs2_combiner plan*,
findings 10 and 15). Route-5 left all of its 134 router violations and all
of signoff-2's m4.1 and m4.2 errors at the two pin faces of the plan SRAM,
which is turned by R90. This study asks whether every pin of a turned
``sky130_sram_2kbyte_1rw1r_32x512_8`` can be reached at detailed routing
without a violation, and what the floorplan must do for it.

Each case is a small database built outside the repository: one macro, or
two banks facing each other across a read channel, with a register behind
every connected pin placed by global placement, the SRAM drivers placed by ``flow/sram_drivers.tcl``,
rows and taps as in ``flow/floorplan.tcl``, the grid of ``flow/pdn.tcl``
(with its met5 anchor search widened to all four turned forms), and global
and detailed routing with the settings of ``flow/route.tcl`` (met1 to met4,
its layer adjustments, 19 passes, 4 threads). The single macro carries the
plan SRAM's pin set (107 connected met4 pins, 72 of them on the master south
edge), and the pairs carry the bank pin set (``dout0`` open). Where the
router was clean, the study GDS was streamed by ``flow/stream_gds.py`` and
the kit's KLayout deck (``sky130A_mr.drc``, back-end rules) was run on
bands 12 um either side of every pin face. Markers within 1 um of a band's
cut edge come from the cut and are left out. The study scripts are not
part of the repository.

Why the turned pins fail
------------------------

The router reaches a macro pin with a wire on the pin's own layer or with a
via up from it, never with a via down. For a former met4 pin, now a
0.38 x 1.06 um stub facing west or east, the via up would land on met5,
which is not a signal layer, so every access point is planar::

    #macroGenAp            = 369
    #macroValidPlanarAp    = 369
    #macroValidViaAp       = 0

The wire then runs along the face, into the neighbouring pins (0.68 um
pitch on the master south edge) and into the LEF obstructions, which start
0.62 um in from the edge between the pins. Route-5's "NS Metal" entries are
the router's non-sufficient-metal check, a wire overlapping a pin by less
than the minimum width, and not a wrong-direction wire. KLayout sees them
as m4.1 and m4.2 errors. The 16 former met3 pins, now on the north and
south faces, are reached by a via up to met4 and were clean in every case.

The LEF is also more pessimistic than the layout. It blocks met3 in a
0.14 um strip 0.62 um in from the master south and north edges, thinner
than met3's minimum width. The GDS holds no met3 within 1.36 um of those
edges (the vssd1 ring starts there) and no met4 there but the pin lines.

Approaches
----------

1. Placed as the flow places it now (R90, origin 240.12, 42.20 um, as in
   route-5), with the 4 um halo and with a 10 um halo for the via stacks.
   The study reproduces route-5, and the wider halo changes nothing, since
   the faults lie on the pins themselves.
2. Origin snapped so that every former met4 pin centre lies on a met3
   track. The pin centres sit at 0.19 um modulo 0.68 um along the master x
   axis, and the master is 683.1 um (0.38 modulo 0.68) wide, so in all four
   turned forms the centres fall at Y0 + 0.19 modulo 0.68. met3 tracks lie
   at 0.34 + 0.68k um from the die's lower edge, so Y0 = 0.15 + 0.68k
   (42.31 um here). The former met3 pins are spread over the met4 pitch and
   cannot all be put on met4 tracks, and they need no snap.
3. On the snapped placement, router settings and keep-outs that leave the
   router only the straight escape: the via-in-pin options
   (``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``), then a
   met4 routing obstruction in the 1.06 um pin band inside each such face
   between the connected pins, 0.3 um clear of them and over open pins,
   then a met3 obstruction over the whole band, and last the met4
   obstructions with a run-time LEF that drops the 0.14 um met3 strip
   (14 rectangles).

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Router violations
     - At the faces
     - KLayout at the faces
   * - R0 reference, plan pin set
     - 0
     - none
     - 0
   * - 1, R90 as placed now, halo 4 um
     - 138 (met4 spacing 75, NS metal 35, met4 short 20, met3 spacing 8)
     - east 103, west 35
     - m4.1 70 (west), m4.2 11 (east)
   * - 1, halo 10 um
     - 131
     - east 96, west 35
     - not run
   * - 2, snapped
     - 110 (met4 spacing 61, NS metal 29, met4 short 10, met3 spacing 8,
       met3 short 2)
     - east 81, west 29
     - not run
   * - 3, via-in-pin options
     - 110, the same routes as 2
     - east 81, west 29
     - not run
   * - 3, met4 keep-outs
     - 102 (met3 spacing 66, met3 short 36, all against the met3 strip)
     - east 102
     - not run
   * - 3, met4 and met3 keep-outs
     - 244
     - east 185, west 59
     - not run
   * - 3, met4 keep-outs, LEF without the strip
     - 0
     - none
     - 0
   * - pair MXR90 and R90, bank pins, 90.38 um channel
     - 0
     - none
     - 0
   * - pair R270 and MYR90, bank pins, 90.38 um channel
     - 0
     - none
     - 0

Route-5 and signoff-2 gave 134 violations (76, 35, 16, 7) and m4.1 70,
m4.2 15, so case 1 is the same fault. The router's lines for case 1 and for
the last single-macro case::

    [INFO DRT-0199]   Number of violations = 138.
    Viol/Layer        met3   met4
    Metal Spacing        8     75
    NS Metal             0     35
    Short                0     20

    [INFO DRT-0199]   Number of violations = 0.

With the via-in-pin options the routes do not change, because those
options govern vias up from a pin. The met4 keep-outs remove every met4
fault, but the router then drops a via3 on the access point, 0.24 um in
from the east face, whose met3 pad comes 0.19 um from the LEF's met3 strip.
A met3 keep-out over the band does not move that via, and the router shorts
the keep-out instead. Without the strip the same via is 0.93 um from the
nearest met3 of the layout, and the escape runs east on the met3 track.

Three controls separate the parts of the fix. With the keep-outs and the
corrected LEF at the unsnapped origin (42.20 um) 33 violations remain, all
on met4 (spacing 27, NS metal 6), where the wire jogs to a met3 track. With
the snap and the corrected LEF but no keep-outs 30 remain (29 NS metal on
the west face). With the origin moved 0.46 um in x, the fix stays clean
(0, KLayout 0), so x needs no snap beyond the site grid. The R0 reference
with the corrected LEF also routes with no violation.

``runs/pin_access_1.png`` shows 8 x 10 um of the east face, case 1 on the
left and the clean single-macro case on the right (met4 red, met3 blue,
via3 green, router markers black). It was drawn from the study GDS by a
KLayout script of the study.

Rule for the floorplan
----------------------

A turned macro is reached clean when all of the following hold:

- orientation R90, R270, MXR90 or MYR90 (each was routed clean), with
  MXR90 beside R90 or R270 beside MYR90 for two banks whose port-1 faces
  share a read channel
- the lower edge of the macro's box at Y0 = 0.15 + 0.68k um from the die's
  lower edge (the plan SRAM of route-5 sits at 42.20 um and would move to
  42.31 um), x on the site grid as now
- halo 4 um, as now
- a met4 routing obstruction in the 1.06 um pin band inside each face that
  holds former met4 pins, between the connected pins and 0.3 um clear of
  them, and over the open pins
- a run-time LEF from ``flow/kit_views.py`` without the 0.14 um met3
  strips at master y 0.62 to 0.76 um and 415.78 to 415.92 um

The grid script anchors met5 only on an R90 macro. The lowest vssd1 bar is
at Y0 + 1.36 to 3.1 um in all four turned forms, so the same search serves
them, and turned macros in different rows need origins that differ by a multiple
of the met5 pitch (27.2 um) to keep their bars under the pattern.

Not run
-------

The flow's scripts and the kit views were not changed, and no full-design
run used the rule. The study has about a hundred cells for each macro, so
it shows pin access and not the channels' capacity (the pairs' global
routes overflowed by 6 and 16 on met2, which the detailed router cleared).
The KLayout deck ran with back-end rules only, on the bands around the pin
faces, and was not run on the failing cases after case 1. Antennas, timing,
LVS and more than one row of turned macros were not studied.
