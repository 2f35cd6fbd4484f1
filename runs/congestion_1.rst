Congestion and clock-slew studies on the frozen netlist
=======================================================

The first full pass left a global-route overflow of 6,851 on the frozen
netlist (run grt-4), and sign-off found the clock slew above 150 ps at
tt_025C_1v80 on a third of the clock pins (signoff-1). The studies below
looked for the causes. Each congestion study is global placement followed
by global routing at the flow's layer adjustments, without repair, on the
synth-4 netlist, so its overflow compares only with the other studies
(place-7's own floorplan gives 12,034 in this form, against 6,851 after the
tree and repair in grt-4). Each clock study is the clock-tree stage on the
place-7 database, with placement parasitics.

Where the overflow was
----------------------

In grt-4, 2,462 of the 6,851 overflow lay over the banks, where the SRAMs
block met1 to met4 and the capacity is zero, and about 2,400 in the burst
table's band. A few dozen nets caused the first part. They ran from the
write channel between the middle bank rows straight over bank 2 or bank 6::

    bank_wr_data\[103\] : sdfxtp_1/Q (664,1294)  mux2_1/A0 (667,1295)  sky130_sram_2kbyte_1rw1r_32x512_8/din0[7] (bank 3)
    wr_data\[60\]       : buf_1/A (685,1376)  o21ai_1/Y (425,2292)

Global placement minimizes wire length as if the banks were not there. It
put the write registers of the top-row banks and the crossbar's
multiplexers at the centre of their buses, in the write channel two rows
below, and the lanes' write data then had to reach them. The plan channel,
the only macro-free column between the lanes and the west bank column, was
sized for the pins that face it (92) and had no tracks for that data, 32
bits from each of the eight lanes, which runs along it to all four bank
rows.

Congestion studies
------------------

.. list-table::
   :header-rows: 1

   * - Study
     - Change against place-7
     - Overflow
     - Die (um)
   * - P-0
     - none
     - 12,034
     - 2225.94 x 2594.88
   * - R-A
     - global placement in routability mode with the global router's congestion
     - 5,894
     - same
   * - R-B
     - routability mode with its own estimate
     - 6,041
     - same
   * - F-A to F-D
     - bank registers in fenced regions 14 or 30 um deep beside their pins
     - global placement diverged (GPL-0307)
     - same
   * - F-E, F-F
     - bank registers placed beside their pins and held firm, with and without routability mode
     - 6,220, 12,078
     - same
   * - F-G, F-H
     - as F-E and F-F, with the write crossbar fenced into the plan channel
     - 10,405, 17,598
     - same
   * - V-1a
     - burst table fill 0.20 (was 0.30), as in R-A
     - floorplan stopped, aspect 1.271 over 1.25
     - 
   * - V-2a
     - west strip 120 um wider, table fill 0.20, registers as in F-E, routability mode
     - 6,100, of which 4,192 over the banks (write data and crossbar nets)
     - 2346.00 x 2380.00
   * - V-3a, V-3b
     - V-2a with the plan channel 100 or 160 um wider
     - 1,620, 568
     - 2446.74, 2506.08 x 2380.00
   * - V-4a, V-4b
     - table fill 0.20 or 0.30, plan channel with tracks for the 256 write-data bits, west strip as in place-7
     - 319, 988
     - 2450.88 x 2828.80, 2450.88 x 2594.88
   * - V-5
     - plan channel as in V-4, west strip as wide as the lanes and the table need beside the bank stack, table fill 0.20, registers as in F-E, routability mode
     - 555
     - 2648.22 x 2173.28

In routability mode the placer inflated the burst table's cells by 74% and
found no room left in its band (R-A), so the table's fill went down to
0.20. Fencing the bank registers made global placement diverge on the thin
regions, so the floorplan places each register beside its pin and holds it
firm through global placement (F-E). On its own this did not lower the
overflow, because the crossbar's multiplexers stayed in the write channel;
it puts the registers where the architecture places them. Fencing the whole
crossbar into the plan channel made it worse (F-G). The overflow fell only
when the plan channel got tracks for the write data (V-3). The narrow west
strip had grown the die's height, and every channel between the bank rows
with it; a west strip as wide as its units need beside the bank stack gives
a die of the same area as place-7's with a much smaller overflow (V-5).

A global route of cts-5 at the platform's uniform 0.2 layer adjustment
(study R-1) gave an overflow of 1,687 instead of 6,851, but the detailed
router's first iteration then left 85,412 violations, against 82,667 in
route-4, so the flow's adjustments were kept. R-1 was stopped after that
iteration.

V-5 is the floorplan of the flow from this record on (``flow/floorplan.tcl``,
``flow/place.tcl``).

Clock-slew studies
------------------

With placement parasitics, cts-5 already had 3,083 of 7,062 clock pins
above 150 ps at tt_025C_1v80 (worst 0.252 ns). The leaves were not the
cause: no pin behind a ``clkbuf_8`` leaf was over. The pins behind the
single ``clkbuf_16`` of each gated group were (2,859 of 3,130, groups of up
to 40 registers over a few hundred microns), and so were the 224 registers
that a clock gate drove itself.

.. list-table::
   :header-rows: 1

   * - Study
     - Gated groups
     - clk insertion at ss, skew
     - Clock pins over 150 ps at tt
   * - cts-5
     - one ``clkbuf_16`` at the group's centre; gates drive up to 24 registers
     - 3.286 to 3.531 ns, 0.246 ns
     - 3,083
   * - C-1
     - leaf buffers behind the gate; far-flung groups with a driver at each group's centre
     - 3.419 to 4.577 ns, 1.158 ns
     - 0
   * - C-2
     - as C-1, the gate driving up to 16 leaves
     - 3.876 to 4.229 ns, 0.353 ns
     - 1
   * - C-3
     - a ``clkbuf_16`` beside the gate for each group of leaf size (100 um)
     - 3.585 to 4.016 ns, 0.431 ns
     - 0
   * - C-4
     - as C-3 with groups of up to 300 um
     - 3.331 to 3.631 ns, 0.301 ns
     - 14
   * - C-5
     - as C-4; the far-flung gates' sector drivers drive leaf buffers
     - 3.331 to 3.609 ns, 0.278 ns
     - 0

Insertion and skew are without derates. In C-1 and C-2 a leaf stage behind
the gate made the gated registers the latest, and the balancing delayed
every other register to them. In C-3 a table buffer's 22 registers fell
into 13 groups, and the gate, loaded with 13 buffers, gave them a 0.7 ns
edge. C-5 is the clock-tree stage of the flow from this record on
(``flow/cts.tcl``). Its latest register is 9 ps past the 3.6 ns insertion
limit on place-7.
