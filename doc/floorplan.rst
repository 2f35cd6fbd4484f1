rcs2_combiner floorplan
=======================

The block is about 2.65 mm wide and 2.17 mm tall. Nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros take 44% of it. The eight
soft-buffer banks stand in two columns of four in the middle and east of the
die, and the plan SRAM lies turned by 90 degrees in the south-west corner.
The west strip above the plan SRAM holds the ingress lanes next to their pins,
with the burst table and the launch scheduler in a band between the upper and
the lower four lanes. The decoder ports fill the east strip, and the APB
slave and crossing sit in the south channel. Every figure below is computed
by the floorplan script from the netlist and the LEF views. The macro-stack
values are those of run place-11 (event-path RTL, 35,671 cells, 7,131
flops). The region and clock-tree tables are still those of runs place-8 and
cts-6 on the earlier netlist.

Macro stack
-----------

Bank k stands in column k div 4 (banks 0 to 3 west, 4 to 7 east) and in row
k mod 4, counted from the south. Rows 0 and 2 are unrotated (R0) and rows 1
and 3 mirrored about the x axis (MX). The port-1 edge (``dout1``, ``clk1``,
``addr1[1:0]``) of row 0 therefore faces that of row 1 across a read channel,
and likewise rows 2 and 3. The port-0 edges (``din0``, ``wmask0``,
``addr0[1:0]``, ``addr1[8:7]``) of rows 1 and 2 face one write channel, and
those of rows 0 and 3 face the south channel and the north margin, which are
therefore sized like a write channel at least. Read data
flows east to the decoder ports and write data east from the lanes, each in
its own channels.

The plan SRAM is placed in R90, so it is 416.54 um wide. Its master north edge
(port-1 read data) then faces the die's west edge, its master east edge
(``csb1``, ``addr1[6:2]``) faces the lanes to the north, and its master south
edge (port-0 data) faces the west bank column, where the APB path arrives from
the south channel.

Turned, the master's north and south met4 pins lie across met4's direction,
and the router can reach them only along the face on met4, since a via up
would land on met5. The floorplan therefore moves a turned macro up to the
next position at which every one of those pins is centred on a met3 track
(lower edge at 0.15 + 0.68 k um for this master), and puts met4 routing
blockages in the 1.06 um pin band between the connected pins, 0.3 um clear
of each. Every pin is then reached by a via down to met3 and a straight
met3 escape. The run-time LEF of the macro leaves out a 0.14 um met3
blockage strip 0.62 um inside the master's south and north edges, which lies
across those escapes, because the macro's GDS has no met3 within 1.36 um of
either edge. The rule comes from the pin-access study (*Pin access of turned
SRAM macros at detailed routing*), whose cases routed clean with it and left
110 to 138 violations without it.

Every SRAM's top edge lies 0.8 um above a multiple of 6.9 um (the global
router's tile), because edges in that position were found to route on this kit.
A macro is placed flush with the core edge wherever the gap would otherwise
leave rows shorter than 14 um, which would get no tap cell. The plan SRAM
keeps 28 um of rows below it, because its port-0 address and control pins
face the south edge and their drivers must stand next to them (from run
place-5 on). Each macro has a
halo of 4 um on every side, which holds no row and no cell, so that the via
stacks down from the macro's met4 pins and the ends of the met1 rails have room.

Channels
--------

The width of a channel follows from the pins of the facing macro edges that
carry a net, read from the LEF geometry of the netlist's instances, from the
routing tracks, and from the cells that the channel holds. Every pin net is
taken to run along the channel once. The horizontal tracks of met1 (0.34 um)
and met3 (0.68 um) give an effective pitch of 0.2267 um, and the vertical
tracks of met2 (0.46 um) and met4 (0.92 um) one of 0.3067 um. A third of
the tracks is taken as free for these nets, since the cells' pins use met1
and part of met2, the rails and straps take more, and each channel also
carries nets that only pass through it. The SRAMs block met1 to met3 and
most of met4 over their area, so every signal crosses the die in the
channels. No channel between two SRAMs is narrower than 60 um.

Cells add width where a strip holds a unit: the east strip holds the decoder
ports and the read crossbar, and also carries the read data of four banks
past its middle to the far port; the plan channel beside the plan SRAM
holds the write crossbar's multiplexers; the south channel holds the APB
slave and crossing. The plan channel also carries the lanes' write data, 32
bits from each lane, along its length to the four bank rows, and gets
tracks for these 256 nets as if they were pins. Each of these takes the unit's cell area at 45% fill
(less the tap share) along the strip's length.

The west strip must hold the lanes at 45% fill and the burst table with the
launch scheduler at 20% fill beside the plan SRAM, within the height of the
bank stack. Its width is the larger of the plan SRAM with its west margin
and the width at which the two fit in that height, and the margin west of
the plan SRAM takes the difference. The strip therefore widens as the lanes
grow, while the stack keeps its height.

When that width would take the die past the aspect cap, the stack is made
taller instead. The added height is the least at which the strip, spread
over the taller stack, is narrow enough for the die to meet the cap. The
two read channels, the write channel, the south channel and the north
margin each take a fifth of it. The height is reckoned before the SRAM top
edges are snapped to the 6.9 um grid and the width with one site more at
each column edge, so the die meets the cap after snapping and ends slightly
under it.

.. list-table::
   :header-rows: 1

   * - Channel
     - Facing pins
     - From pins (um)
     - Used (um)
   * - read channel (rows 0-1, rows 2-3)
     - 4 x 35
     - 90.67
     - 90.67
   * - write channel (rows 1-2)
     - 4 x 40
     - 103.62
     - 103.62
   * - north margin
     - 2 x 40, raised to a write channel
     - 103.62
     - 103.62
   * - south channel
     - 2 x 40, and 30.59 um of cells
     - 82.40
     - 82.40
   * - gap between the columns
     - 4 x (6 + 10)
     - 56.08
     - 60.00
   * - plan channel (plan SRAM to west column)
     - 72 + 2 x 10, 256 write-data nets, and 41.93 um of cells
     - 346.84
     - 346.84
   * - east strip
     - 4 x 6, and 4 x 35 crossing
     - 143.70
     - 204.43
   * - plan SRAM to west core edge
     - 35, and the west strip's width
     - 30.67
     - 228.24

Between the rows the SRAM top edges are snapped up to the 6.9 um grid, so a
channel can be up to 6.9 um wider than derived.

Die size
--------

Utilization is the standard-cell area, taps included, over the area of the
rows left after the macros and their halos. The cell area counts every flop at
the area of its scan twin, because scan replacement follows the floorplan. Tap
cells (0.46 um wide, one every 28 um of row) add about 1.7% of the row area.

The die is the smallest outline that holds both the macro stack at the
channel widths above and the cells at a starting utilization of 45%. When the
cells need more room than the stack leaves, the outline grows toward a square.
The aspect ratio may not exceed 1.25, and the stack is kept within it by the
added height described under Channels.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2484.00 x 2173.28 um, aspect 1.143
   * - Core
     - (11.04, 10.88) to (2472.96, 2162.40) um
   * - Cell area with scan flops
     - 393,171 um2
   * - Taps
     - 35,371 cells, 44,256 um2
   * - Row area
     - 2,640,087 um2
   * - Start utilization
     - 16.57 %
   * - Set by
     - the macro stack with its channels

The figures are those of the event-path netlist (run synth-6, floorplan of
run place-11). The stack with channels sized for routing sets the die, and
the cells fill it to 16.57%, far below the 45% target. A die sized for 45%
(1963.74 x 1974.72 um, run place-2) did not route: its global route
overflowed by 202,266 (``runs/floorplan_2.rst``). Three arrangements with
turned banks at the 45% outline overflowed by 71,966 and more
(*Macro arrangements for the 45% outline*), because the same wire needs
about 73% of the routing resource that is left around nine macros there.

Placement regions
-----------------

The floorplan fences units for global placement, each in a region sized for
its cells at the fill given. The placement stage removes the regions once
global placement is done.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Fill
     - Place
   * - lane0 to lane7
     - ``u_lane[c]``
     - 45%
     - bands of the west strip in carrier order beside their pins, carrier 0
       at the north, four above and four below the table band
   * - table
     - ``u_burst_table``, ``u_launch``
     - 20%
     - a band of the west strip amid the lanes
   * - south
     - ``u_apb_regs``, ``u_apb_cdc``, both reset synchronizers
     - 55%
     - the south channel from the plan SRAM's east halo
   * - port0, port1
     - ``u_port[p]``
     - 55%
     - the east strip, centred on each port's pin span
   * - plan
     - ``u_plan`` but for the plan SRAM's pin registers (``port0_*``,
       ``port1_*``)
     - 55%
     - the plan channel, from the plan SRAM's east halo to the west bank
       column's, centred on the plan SRAM's north edge

Left free, the plan table's lookup guard and pick logic spread among the
lanes whose slots they read, and its worst path then ran from the APB index
register in the south band up the lane strip and back to the plan SRAM's
port-1 address register in 32 stages (11.3 ns, probe round-2 on route-15g).
Its fence took the tree's global-route estimate at ss from -3.581 to
-2.749 ns, with 167 overflow markers after ten congestion iterations
against 122 (run fplan-1, *The last repair in rounds and the plan table's
fence*).

The bank registers are not fenced. The floorplan places each write register
in the row beside the ``din0``, ``addr0`` or control pin that it drives, and
each capture register beside the ``dout1`` pin that it samples, in pin order,
and holds them firm through global placement. Legalization may then move
them. Thin fenced regions for them made global placement diverge
(*Congestion and clock-slew studies on the frozen netlist*).

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the south
edge. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - west
     - ``ing_*``
     - eight equal segments beside the lane bands, carrier 0 at the north,
       each carrier's pins together in the order valid, sob, eob, slot,
       scale, llr
   * - east
     - ``dec_*``
     - port 0 in the north half and port 1 in the south half
   * - south
     - ``apb_*``
     - from the plan SRAM's east edge over 60% of the remaining edge
   * - south
     - ``scan_*``, ``test_mode``, ``rst_n``
     - the next segment, ending 40 um before the core's east edge
   * - south
     - ``clk``
     - the last 20 um before the core's east edge

Power grid
----------

The grid has met1 rails of 0.48 um along the rows, met4 straps of 1.6 um every
27.14 um, and met5 straps of 1.6 um in pairs (VSS then VDD, 3.4 um apart) every
27.2 um. The met5 straps are the block's supply pins, and met5 carries nothing
else. Vias join met1 to met4 and met4 to met5. Each SRAM's ``vccd1`` and
``vssd1`` pins are joined to the met5 straps that cross their met4 bars. In the
plan SRAM, turned by R90, those bars run east to west, so the met5 pattern is
anchored on its lower ``vssd1`` bar and its ``vccd1`` bar lies under the next
strap of the pair. ``check_power_grid`` finds every shape of VDD and VSS
connected.

Placement and scan
------------------

Placement replaces every flop with its scan twin, places timing-driven and
routability-driven with the functional constraints inside the regions, and
stitches the chains by location before repair and legalization. The clock of
each flop is traced back through clock gates and buffers to its port. The
``clk`` flops are sorted from west to east and cut into eight chains of equal
length, and each chain runs north through the west half of its flops and back
south through the east half in 20 um bands, so both ends lie near the scan
pins. The ``apb_pclk`` flops form chain 8. No chain ends on a synchronizer's
first stage. After legalization the netlist is repaired for setup at the slow
corner with ideal clocks and legalized again. From run place-5 on, every
driven SRAM input gets its own buffer placed against the pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run place-8)
   * - Chains 0 to 7 (``clk``)
     - 869 flops each, 870 in chains 3 and 7
   * - Chain 8 (``apb_pclk``)
     - 90 flops
   * - Placed utilization
     - 20.14 % (93,003 cells, taps and repair buffers included)
   * - Worst setup slack at ss_100C_1v60
     - -0.028 ns
   * - Global-route overflow estimate
     - 243

The setup figure uses placement parasitics, the 5% derates and 0.40 ns of
uncertainty, with ideal clocks. The global-route estimate uses layer
adjustments of 0.45 on met1, 0.35 on met2 and 0.10 on met3 and met4.

Clock tree
----------

The clock enters at the south-east corner. The tree is built from the sinks
up: the ``clk`` register clock pins and the 18 SRAM clock pins are grouped by
location into leaves of up to 20 sinks, the leaves into mids, and the mids
and the 114 clock gates into hubs, each group driven by a buffer at its
centre. Groups are formed by location alone: on fplan-1c one hub under
bank 2 drove bank 2's capture gate above it through 0.480 pF of wire round
the bank, and those registers came 1.2 ns late (4.106 ns at ss). Splitting
groups at macros (run cts-17) removed that hub but routed at 4.191 ns on
another branch (route-17), and was not kept. A gate hangs on a hub because the gate and the buffers behind it take
about as long as a mid and a leaf. A clock gate drives up to eight registers
within 60 um directly. Otherwise it is moved to the centre of its registers,
which are grouped by location into groups of up to 20 within 300 um, and it
drives one ``clkbuf_16`` beside it for each group. A gate whose registers
spread over more than 1200 um gets a ``clkbuf_16`` ahead of it, and one beside
it for each eighth of a turn, which drives a leaf for each group of that
sector. The hubs are grouped by their direction from the pin, and each
direction gets one trunk from its own ``clkbuf_16`` root at the pin to its
farthest hub. The other hubs of that direction tap the trunk at the point
that gives the shortest wire from the pin, singly or up to four behind a
``clkbuf_16`` tap, so that neighbouring units share most of their clock
path. The hub at a trunk's far end gets one more repeater ahead of it where
it would otherwise have to be a ``clkbuf_16`` to keep its edge, and a leaf
whose registers would see more than 0.130 ns at tt is a ``clkbuf_16``. Trunk repeaters are
``clkinv_16``, which take about half the delay of a ``clkbuf_16`` at the
same load, placed by load, and the trunk nets carry a rule of double width
and spacing on met3 and met4. Early branches then get ``clkbuf_8`` delay
stages, never enough to come within 0.15 ns of the latest sink, and the
latest branch gets none: the stage stops if a delay stage lies on it, and
``4_cts_latest.rpt`` lists that branch. The ``apb_pclk`` tree is left to
the tree builder.
After the tree the constraints are read again, and setup and then hold are
repaired twice.

.. list-table::
   :header-rows: 1

   * - Corner
     - cts-16, placement parasitics (ns)
     - route-15, routed (ns)
   * - ss_100C_1v60
     - 3.09 to 3.49, skew 0.40
     - 2.82 to 3.42, skew 0.61
   * - tt_025C_1v80
     - 1.71 to 2.03, skew 0.32
     - 1.60 to 1.96, skew 0.36
   * - ff_n40C_1v95
     - 1.14 to 1.38, skew 0.24
     - 1.09 to 1.33, skew 0.24

Run cts-16 is the tree of run cts-15c on place-15 (synth-7), with the fitted
layer RC's placement parasitics and without the derates, and route-15 is the
same tree routed, measured by ``scripts/check_clock_tree.py`` on the route
stage's extraction with sign-off's rules, over every register and SRAM clock
pin of ``clk``. Both are within the 3.6 ns and 0.7 ns caps. The tree has
1,115 cells, 234 of them delay stages, and no clock pin is above 150 ps at
tt_025C_1v80 in cts-16's estimate. The previous form (cts-14, hubs tapping
the trunk at its nearest point) gave 3.33 to 3.69 ns at ss on placement
parasitics, and 2.99 to 3.69 ns routed on route-14g. Neither figure of
route-15 has been taken with the updated kit's extraction, which added
0.14 ns of insertion to route-14g (run kit-check-2). The same tree script on
fplan-1's placement (plan fence) routed on fplan-1c gave 2.95 to 4.11 ns at
ss, skew 1.16 ns, through the hub across bank 2 above.

Checks
------

The project's floorplan check reads the floorplan and the placed databases and
the floorplan report. It fails unless every target below holds, and it fails
on a missing or unreadable input.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Start utilization
     - 45% within 1 point, or at most 46% when the macro stack and its
       channels set the die
   * - Outline
     - aspect at most 1.25
   * - Keep-outs
     - every macro has a halo, and no cell or row lies inside one
   * - Pin sides
     - ``ing_*`` west, ``dec_*`` east, ``apb_*``, ``scan_*``, ``test_mode``,
       ``rst_n`` and ``clk`` south, on met3 and met2
   * - Carrier order
     - each carrier's pins together, carrier 0 at the north
   * - Clock pin
     - on the south edge within 60 um of the east corner
   * - Macros
     - banks 0 to 3 west and 4 to 7 east, row k mod 4, rows R0 and MX
       alternating from the south, top edges on the 6.9 um grid, plan SRAM in
       R90 in the south-west corner, all fixed
   * - Routing layers
     - the flow's routing layers end at met4, no signal wire above met4,
       supply pins on met5 only
   * - Scan
     - every flop a scan flop with its enable from ``scan_en``, chains 0 to 8
       traced from ``scan_in`` to ``scan_out``, every flop on a chain, chains
       0 to 7 on ``clk`` and within one flop of each other, chain 8 holding
       every ``apb_pclk`` flop, no chain ending on a first stage
