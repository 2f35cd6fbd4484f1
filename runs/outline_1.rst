Macro arrangements for the 45% outline
======================================

The specification's 45% starting utilization gives the frozen netlist a die
of about 1,959.5 x 1,944.6 um, which the limits hold as the goal
``die_area_um2`` (at most 3,811,000 um2). Two columns of four unturned banks
do not fit that core, and at most eight unturned macros fit it at all
(*Design review of the rcs2_combiner plan*, findings 14 and 15), so every
arrangement tried here turns banks. Turned pins are reached clean with the
rule of the pin-access study (*Pin access of turned SRAM macros at detailed
routing*): orientation R90, R270, MXR90 or MYR90, lower edge at 0.15 +
0.68 k um, halo 4 um.

Three arrangements were derived from the data flow, each with a budget for
every channel and cut line (the nets that cross it against its tracks at
the global router's layer adjustments, 2.391 vertical and 2.941 horizontal
tracks per um), and each was judged by ``make place`` at four threads on the
synth-5 netlist (44,065 cells, 438,816 um2 with scan flops): routability-driven
global placement, repair, detailed placement and the global-route estimate.
Four runs were made of each, one at a time. The floorplan scripts of these
runs are study code and are not part of the repository; the metal keep-outs
and the LEF correction of the pin-access rule were left out, since they act
at detailed routing only. Clock tree, routing and sign-off were not run on
any of them.

Arrangements
------------

A, rows
  Four turned banks along the north edge and four along the south edge,
  faces paired so that two ``dout1`` faces share a read channel and two
  ``din0`` faces a write channel. A band of 532.9 um of rows between them
  holds the lanes, the write crossbar, the burst table, the plan SRAM (R0,
  flush with the east edge from run x2 on) and the decoder ports. Die
  1,931.08 x 1,931.20 um (3,729,302 um2), sized from 45% of this netlist.

B, grid on a tall die
  A 3 x 3 grid of turned macros on the tallest die that the goal and the
  aspect limit allow, 1,745.70 x 2,181.44 um (3,808,140 um2, aspect 1.250).
  The plan SRAM is at the south-west. The lanes and the burst table take a
  327 um west strip, and the decoder ports a 47 um east strip. From run x2 on
  every bank column is MXR90, so each write bus crosses each column once.
  Rows meet only at control faces, with 24.1 um of routable gap.

C, hybrid
  A west strip of 291 um for the lanes and the burst table, then a column
  of four unturned macros (plan SRAM in MY at the bottom, banks 0 to 2 in
  MX, R0, MX), then banks 4 to 7 turned in two columns (R270 beside MYR90,
  read channel between) and bank 3 unturned below them. Die 1,951.78 x
  1,950.24 um (3,806,439 um2).

Budgets
-------

No arrangement closes its budgets on paper, and the runs bear it out.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Tightest cut
     - Nets crossing
     - Tracks
   * - A
     - band, vertical cut beside the plan SRAM (x = 1,300 um)
     - 683
     - about 442
   * - A
     - band, vertical cut at the burst table (x = 1,100 um)
     - 1,370
     - about 1,662
   * - B
     - horizontal cut through macro column 0 (133 um of height off the
       macros)
     - 372
     - 389
   * - C
     - west column to the turned block (write data east, read data west,
       table to ports, APB)
     - 493
     - 653, of which the column's own 339 face pins need most

The channels themselves ran at 0.51 to 0.71 of their tracks in A and up to
0.96 in B's cuts, against the 0.48 at which route-5's read channel
overflowed at its pin faces.

Runs
----

Overflow is the final table of the placement stage's global-route estimate
(``3_place_congestion.rpt``). Setup is at ss_100C_1v60 with ideal clocks,
after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (met1 / met2 / met3 / met4)
     - Total
     - Setup WNS (ns)
   * - A-x1
     - first form, burst table and crossbar free
     - 114,141 / 83,279 / 20,536 / 24,227
     - 242,183
     - -0.353
   * - A-x2
     - plan SRAM flush east, crossbar and table fenced in the band
     - 32,795 / 20,572 / 10,637 / 8,633
     - 72,637
     - -0.171
   * - A-x3
     - read crossbar fenced with the decoder ports
     - 27,864 / 25,995 / 12,360 / 9,415
     - 75,634
     - -0.019
   * - A-x4
     - plan lookup and APB registers beside the plan SRAM
     - 29,184 / 22,092 / 12,012 / 8,678
     - 71,966
     - -0.040
   * - B-x1
     - columns MXR90, R90, MXR90 as derived, crossbar free
     - 61,893 / 51,030 / 15,965 / 6,885
     - 135,773
     - -2.146
   * - B-x2
     - every column MXR90, crossbar fenced in the west strip, write
       registers beside ``din0``
     - 36,512 / 38,320 / 5,724 / 6,912
     - 87,468
     - -0.091
   * - B-x3
     - burst table and crossbar in one band across the middle of the strip
     - 36,859 / 35,619 / 6,484 / 5,918
     - 84,880
     - -0.035
   * - B-x4
     - that band at a fill of 0.35
     - 37,266 / 41,966 / 9,562 / 6,460
     - 95,254
     - +0.026
   * - C-x1
     - first form
     - router stopped (GRT-0228, edge usage 65,535 over the upper turned
       row, whose top edge lay 4.41 um off the 6.9 um global-route grid)
     - none
     - -0.398
   * - C-x2
     - turned edges also about 0.8 um above the 6.9 um grid
     - router stopped (GRT-0229 over bank 3)
     - none
     - -0.328
   * - C-x3
     - lanes fenced at 0.65, table at 0.40
     - 37,172 / 70,495 / 9,203 / 11,738
     - 128,608
     - -0.084
   * - C-x4
     - burst table at the foot of the west strip
     - 31,766 / 50,167 / 12,640 / 8,309
     - 102,882
     - -0.237

The global route of the best run, A-x4, demands 499,399 of its 686,235
resource (72.8%)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            172783        140824           81.50%             9 /  3 / 29184
    met2            187890        164654           87.63%             1 / 11 / 22092
    met3            198309        129840           65.47%            11 /  1 / 12012
    met4            127253         64081           50.36%             1 /  7 /  8678
    Total           686235        499399           72.77%            22 / 22 / 71966

Route-5, which detailed routing cleared but for its turned-macro faces, used
32.5% of its resource and still overflowed by 873 at the banks' read faces.

Diagnosis
---------

The wire is the same in every form, about 4.4 to 5.1 m, as in route-5,
while the free area around nine macros is 2.66 times smaller than route-5's.
Each form moves the overflow but none removes it. In A three quarters of
the marked overflow lay over the banks and the plan SRAM, where the capacity
is zero, from nets that the band could not carry past the plan SRAM. In B
56% lay over the macro columns, that is on the cut lines, and a third in the
burst table's band, where lowering the table's fill changed nothing, so it
was through traffic of the lanes' nets. In C 75% lay over the macros,
mostly over the west column, which leaves only the west strip and a 34 um
gap for the write data of five eastern banks. Placed setup met the trial
bound in every run from A-x2, B-x2 and C-x3 on (-0.019 to +0.026 ns at
best), so timing did not decide.

On paper, B's cuts at 60% use need a die of at least 4.0 mm2 unpaired or
4.2 mm2 paired. That extrapolation was not run.

Result
------

No arrangement reached an overflow that detailed routing could clear (a
few hundred at most, spread, not at pin faces). The best is A-x4, 71,966
at 3,729,302 um2. The goal ``die_area_um2`` stays listed with this figure
and cause, and closure goes on with the smallest outline that has routed,
the two-column stack of run place-10 (2,602.68 x 2,173.28 um, 5,656,352 um2),
whose turned plan SRAM now follows the pin-access rule. Outlines between
the two were not studied.

Pictures: ``runs/outline_1_a.png`` (A-x4), ``runs/outline_1_b.png`` (B-x3)
and ``runs/outline_1_c.png`` (C-x4), the placement stage's congestion
pictures.
