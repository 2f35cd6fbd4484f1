Trunk column and branch turns of the tree, runs cts-20 and route-20
=================================================================

Route-19 took synth-9 (the RTL with three burst records and oldest-first
lookups, claims and aborts) to the global route after the tree, where the
route with the trunk rules dropped the rule of four clock branch nets
(``clk_branch_11_out`` to ``clk_branch_14_out``) to reach no overflow
(``runs/records_1.rst``). This round read that tree and changed how the
tree script chooses a trunk's column and a branch's turn.

Cause
-----

Cts-19's latest sink sat at 4.163 ns at ss without derates, eleven tree
cells from the port. Its trunk ran west along the south edge to x 105 um
and climbed the die's west edge to a hub of lanes 0 and 1 at (109, 2051) um.
Several columns gave that trunk the same length and no macro on its path
(x 115, 116 and 707 um among them), and the first in the list won. With
the trunk on the west edge, the hubs in the channels between the banks lay
over 900 um from it, so each got a repeated branch from the trunk's south
leg. A branch ran east and then straight north at the hub's x, over the
west bank column, so its repeaters stood in the bank channels and its wire
had to go round the SRAMs. Those were the four nets whose rule the global
router dropped::

    clk_branch_11_out  2 pins  clk_branch_11 (1062, 10)  -> clk_branch_12 (1062, 1036)
    clk_branch_12_out  2 pins  clk_branch_12 (1062, 1036) -> clk_delay_147 (1060, 2083)

Fix
---

Among columns of equal length and blockage, a trunk now climbs in the one
that leaves the least wire from the trunk to its sector's other hubs, and a
branch turns at the corner that crosses fewer macros. The script prints
each column's figures in the tree log. For the north-west trunk::

    trunk to (115, 2052): climb at 115 um, length 4425, blocked 0, hub wire 25663 um
    trunk to (115, 2052): climb at 707 um, length 4425, blocked 0, hub wire 9020 um

Run cts-20 rebuilt the tree on route-19's placement (``make cts``, eight
threads, 5 minutes).

.. list-table::
   :header-rows: 1

   * - Figure (ss, placement parasitics)
     - cts-19
     - cts-20
   * - latest sink without derates
     - 4.163 ns
     - 3.736 ns
   * - insertion with derates
     - 3.588 to 4.371 ns
     - 3.149 to 3.923 ns
   * - cells added by the tree
     - 1,375 (413 delay stages)
     - 1,305 (364 delay stages)
   * - taps and branch repeaters
     - 8 and 44
     - 12 and 17
   * - setup after the tree
     - -0.546 ns
     - -0.503 ns

Route-20
--------

Route-20 ran the route stage on cts-20 (``make route
ROUTE_STOP_BEFORE_DETAILED=1``, eight threads). The global route with the
trunk rules reached no overflow after 32 extra iterations and kept every
rule (no GRT-0273 in the log), so the stage went on to its repairs::

    grt        slow  setup WNS  -2.689 ns TNS  -683.196 ns, hold WNS   0.213 ns TNS     0.000 ns
    diodes     slow  setup WNS  -7.535 ns TNS -1028.243 ns, hold WNS  -0.058 ns TNS    -0.074 ns
    electrical slow  setup WNS  -3.281 ns TNS  -646.543 ns, hold WNS  -0.058 ns TNS    -0.074 ns
    repaired   slow  setup WNS  -5.892 ns TNS  -251.446 ns, hold WNS   0.272 ns TNS     0.000 ns
    antennas   slow  setup WNS  -5.810 ns TNS  -239.137 ns, hold WNS   0.272 ns TNS     0.000 ns

The setup repair reached -1.699 ns in its own estimate, on the lane to
``bank_wr_data`` class, but the incremental global route after it finished
with congestion (GRT-0115), as in route-18, and the detours read -5.892 ns.
The repair after the second diodes started from -2.192 ns in its own
estimate (1,564 endpoints, worst ``u_write_xbar/bank_wr_data[215]``), and
the run was stopped there, before the last repair's rounds. The congestion
of the incremental routes was not located.

Not done
--------

The vector set ``lookup_chain`` (``runs/records_2.rst``) showed that the
RTL of synth-9 still drops bursts for want of a record, so that RTL will
change again and route-20 was not taken to detailed routing. No database of
it was signed off, and no layout picture was made, since nothing was routed
in detail.
