Latest branches of the south-east corner tree, runs cts-15 to cts-15c
=====================================================================

Runs cts-15, cts-15b and cts-15c are ``make cts`` at four threads on the
adopted placement place-14 (synth-6, clock pin at the south-east corner,
die 2,474.34 x 2,200.48 um). Each starts from the ``flow/cts.tcl`` of the
run before it. All figures are at ss on placement parasitics, from
``reports/4_cts.rpt`` and ``reports/4_cts_latest.rpt`` of the run named.
The trials named below ran the stage up to the balancing and timed the tree
at ss without derates, with no balancing, repair or legalization. On the
script of cts-14 that method reads 3.713 ns for the latest sink, where the
full stage reads 3.691 ns.

Causes and fixes
----------------

In cts-14 the latest sink hung on ``clk_hub_10`` at (163, 1621), which
tapped its trunk at (441, 2048) on the trunk's last leg, 430 um north of
the hub. The tap was chosen as the trunk point closest to the hub, so the
clock ran past the hub's height on the trunk and came back. A hub now taps
the trunk at the point that gives the shortest wire from the pin, along the
trunk and across to the hub, and the closest of those points where several
give the same length (commit ffa69c3, run cts-15). The tap of that hub moved
to (655, 1597) on the trunk's climb, and the sink went from 3.691 to about
3.50 ns. Hubs beside the trunks' first legs now hang on those legs, 24 of
them behind branch repeaters, where cts-14 had none. The tree still needs 77
fewer cells, since the earlier latest sink leaves the early branches 239
delay stages to take in place of 335.

The latest sink of cts-15 sat behind ``clk_hub_14``, the hub at the far end
of the north-west trunk, which reached it on a net with the clock's own
edge. The hub was therefore a clkbuf_16, and it took 0.484 ns at 0.169 pF
after the trunk's slow edge. Such an end hub now gets one more trunk
repeater halfway from the last one, so that it can stay a clkinv_16. The
trial took lanes 0 and 1 from 3.53 to 3.41 ns. Cts-15 also read 0.146 ns
of clock-pin slew at tt, at three clkbuf_8 leaves of 15 and 16 registers.
Leaves whose registers read over 0.130 ns at tt are now clkbuf_16, nine of
them in cts-15c (commit 843d519, run cts-15b).

In cts-15b the latest sink was behind the plan's figures gate, whose
sdlclkp_4 drove eight clkbuf_16 leaves (0.070 pF) in 0.564 ns. A gate with
more than four leaf groups now drives clkbuf_8 leaves, and the slew step
puts clkbuf_16 back where the registers need it. The mid split of the
latest branches was dropped at the same time. With the lighter gates it
took 18 mids, and their twins loaded the hubs of the branches that it was
meant to speed up, 3.496 ns with the split against 3.477 ns without
(commit dc07063, run cts-15c). The stage of commit 913a486, whose script
differs only in a comment, wrote the same two reports, figure for figure.
The own clock check on cts-15c's ``4_cts.odb`` (placement estimates, no
derates) passed at all three corners::

    pass  ss_100C_1v60 clk: insertion 3.092 to 3.500 ns, skew 0.408 ns over 7059 register and SRAM pins (gate 115 at 2.222 to 2.749, register 7041 at 3.092 to 3.500, sram 18 at 3.104 to 3.299); tree of 1135 buffers, 115 gates
    CLOCK TREE PASS insertion 3.500 ns (limit 3.6), skew 0.408 ns (limit 0.7), 3 corners, 4_cts.odb

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-14
     - cts-15
     - cts-15b
     - cts-15c
   * - Insertion, no derates
     - 3.329 to 3.691 ns
     - 3.194 to 3.533 ns
     - 3.194 to 3.522 ns
     - 3.092 to 3.500 ns
   * - Skew, no derates
     - 0.362 ns
     - 0.339 ns
     - 0.328 ns
     - 0.408 ns
   * - Insertion with derates
     - 3.163 to 3.876 ns
     - 3.035 to 3.710 ns
     - 3.035 to 3.698 ns
     - 2.938 to 3.675 ns
   * - Worst clock-pin slew at tt
     - 0.146 ns
     - 0.146 ns
     - 0.129 ns
     - 0.129 ns
   * - Tree cells (delay stages)
     - 1,225 (335)
     - 1,148 (239)
     - 1,146 (236)
     - 1,144 (234)
   * - Root buffers and repeaters
     - 18
     - 19
     - 22
     - 22
   * - Repair cells
     - 341
     - 363
     - 332
     - 427
   * - Setup at ss after repair
     - +0.001 ns
     - +0.070 ns
     - +0.051 ns
     - +0.024 ns
   * - Hold at ff after repair
     - +0.028 ns
     - +0.045 ns
     - +0.044 ns
     - +0.033 ns

The latest branch of cts-14 (input arrival of each tree cell)::

    clk_root_3              sky130_fd_sc_hd__clkbuf_16   (  2439,     16) input at 0.211 ns
    clk_trunk_repeater_8    sky130_fd_sc_hd__clkinv_16   (  1668,     14) input at 0.762 ns
    clk_trunk_repeater_9    sky130_fd_sc_hd__clkinv_16   (   656,     87) input at 1.177 ns
    clk_trunk_repeater_10   sky130_fd_sc_hd__clkinv_16   (   654,   1102) input at 1.572 ns
    clk_trunk_repeater_11   sky130_fd_sc_hd__clkinv_16   (   654,   1754) input at 1.937 ns
    clk_tap_12              sky130_fd_sc_hd__clkinv_16   (   441,   2048) input at 2.259 ns
    clk_hub_10              sky130_fd_sc_hd__clkinv_16   (   163,   1621) input at 2.632 ns
    u_burst_table/g_buffer\[8\].u_claim_gate.u_cell sky130_fd_sc_hd__sdlclkp_4 (210, 1436) input at 2.931 ns
    clkleaf_74              sky130_fd_sc_hd__clkbuf_16   (   248,   1428) input at 3.361 ns
    latest sink u_burst_table/claim_store[184] at 3.691 ns

The same sink is the latest of cts-15c, one repeater and 0.191 ns shorter::

    clk_root_3              sky130_fd_sc_hd__clkbuf_16   (  2439,     16) input at 0.211 ns
    clk_trunk_repeater_11   sky130_fd_sc_hd__clkinv_16   (  1668,     14) input at 0.762 ns
    clk_trunk_repeater_12   sky130_fd_sc_hd__clkinv_16   (  1019,     11) input at 1.150 ns
    clk_trunk_repeater_13   sky130_fd_sc_hd__clkinv_16   (   654,    511) input at 1.507 ns
    clk_tap_8               sky130_fd_sc_hd__clkbuf_16   (   655,   1597) input at 1.913 ns
    clk_hub_10              sky130_fd_sc_hd__clkinv_16   (   163,   1621) input at 2.490 ns
    u_burst_table/g_buffer\[8\].u_claim_gate.u_cell sky130_fd_sc_hd__sdlclkp_4 (210, 1436) input at 2.749 ns
    clkleaf_74              sky130_fd_sc_hd__clkbuf_16   (   248,   1428) input at 3.169 ns
    latest sink u_burst_table/claim_store[184] at 3.500 ns

Trials not kept
---------------

- A tap on a net with the inverted edge took the input of the repeater
  before it, as a clkinv_16 ahead of inverter hubs. Those taps stood 425 to
  1,088 um past their repeaters, so the inverters drove that wire back as
  well, and the latest sink came at 3.664 ns against 3.579 ns.
- The trunk's wire load was taken from the database's met3 and met4
  capacitance (0.205 fF/um) in place of the script's 0.18 fF/um. The
  shorter stages added repeaters, and the latest sink came at 3.868 ns.
  The stages therefore stay as they are, carrying up to 0.32 pF against
  their 0.28 pF budget.
- Buffer taps and hubs on the latest branches became a clkinv_16 behind a
  second inverter. With clkinv_16 heads the load of the north-west trunk's
  fourth stage rose from 0.32 to 0.55 pF (3.706 ns), and with clkinv_8
  heads to 0.42 pF (3.594 ns).
- A repeater ahead of every critical hub or tap that would need a clkbuf_16
  flipped the edge for the taps after it, which then wanted one as well.
  The north-west trunk got five repeaters on its climb against two, and the
  latest sink came at 3.632 ns. Only the end hub's repeater was kept.

Open
----

The target of 3.35 ns is not reached. The latest branches of cts-15c lie
on the north-west trunk, whose fourth stage, from (654, 511) up the
climb, carries nine loads at 0.32 pF. Its slow edge reaches clkbuf_16 taps
that take 0.46 to 0.58 ns (``clk_tap_8`` drives 0.241 pF to ``clk_hub_10``
492 um away), and an sdlclkp_4 takes 0.42 ns even at 0.027 pF. The skew of cts-15c is larger than that of cts-15b
(0.408 against 0.328 ns without derates), and with the constraints' derates
it reads 0.737 ns. Routed insertion, the updated kit's extraction and the
tt and ff corners of sign-off were not run on any of these trees, and
routing added about 0.3 ns to cts-8.
