rcs2_combiner release 1.0
=========================

Release 1.0 of ``rcs2_combiner`` is commit 4d4acfd. It holds the return-link
burst buffer and early-decode combiner at two levels, each with its GDS and
hand-off views built by ``make`` from the committed files:

.. list-table::
   :header-rows: 1

   * - Level
     - Made from
     - Views
   * - ``rcs2_combiner``
     - the RTL of commit ac07afb on sky130A as installed, through the flow
       to the final database, whose layout is that of run route-10
     - ``make views``
   * - ``rcs2_combiner_eco``
     - the kit-update ECO on the final database of ``rcs2_combiner``: the
       banned cells rebuilt from permitted cells, and the wire capacitance
       raised 10% on met1 and met2 and 7% on met3 and met4, by ``make eco``;
       its layout is that of run eco-18
     - ``make eco-views``

Both levels have the cell name ``rcs2_combiner``, the outline of 2484.00 by
2173.28 um, the same pins and the same macro places. What the chip needs
around the block is given in *rcs2_combiner integration notes*.

Neither level is signed off. The sign-off command gives SIGNOFF OPEN on
each, since every miss stands on its pending list, and SIGNOFF FAIL with
``--release``, which lets nothing stand open. Only ``SIGNOFF PASS`` counts
as signed off.

The release run
---------------

Run release-2 was ``make release SIGNOFF_JOBS=4`` in a clean clone of commit
4d4acfd with an empty build folder, at the flow's fixed eight threads, from
20:00 to 23:58 UTC on 26 December 2026. It rebuilt the frozen level from
synthesis to its views, then the ECO level from the frozen database while
the frozen level's sign-off runs and own checks went on, and then ran the
ECO level's counts, sign-off runs and own checks. ``make release`` ended
with a failure, as it must while a level is not signed off, and listed in
``build/signoff_misses.txt`` (shortened here; the whole lines are in the
run record, *Release run release-2: release 1.0*):

.. code-block:: text

   rcs2_combiner: signoff run (SIGNOFF OPEN ...: 25 passed; open: mutants, antenna, slack, electrical, goals; ...)
   rcs2_combiner_release: signoff run (SIGNOFF FAIL ...: 25 passed; failed: mutants, antenna, slack, electrical, goals; ...)
   rcs2_combiner: own checks
   rcs2_combiner_eco_release: signoff run (SIGNOFF FAIL ...: 26 passed; failed: mutants, antenna, slack, electrical, goals; ...)
   rcs2_combiner_eco: signoff run (SIGNOFF OPEN ...: 26 passed; open: mutants, antenna, slack, electrical, goals; ...)
   rcs2_combiner_eco: own checks

Release-2 rebuilt both levels identically to the runs that the README and
the integration notes cite. The frozen ``final.odb`` has the sha256 of
route-10's and the ECO level's ``final.odb`` that of eco-18's, and their
GDS files differ from those runs' only in the dates of the library and cell
records. Every figure of the four sign-off runs equals that of signoff-7
(frozen level) or signoff-11 (ECO level), and the own checks give the same
figures as on route-10 and eco-18.

Figures
-------

The figures are those of release-2.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - ``rcs2_combiner``
     - ``rcs2_combiner_eco``
   * - Setup at ss_100C_1v60, both modes
     - 0 ns
     - -0.948 ns, 87 of 14,846 endpoints
     - -0.822 ns, 125 of 14,846 endpoints
   * - Hold at ff_n40C_1v95, both modes
     - 0 ns
     - -0.014 ns, 1 scan input
     - -0.021 ns, 4 scan inputs
   * - Slew and capacitance pins over at ss_100C_1v60
     - 0
     - 1,339 and 53
     - 482 and 9
   * - Nets over an antenna rule
     - 0
     - 5
     - 23
   * - Clock slew, worst
     - 150 ps
     - 147.27 ps
     - 148.95 ps
   * - ``clk`` insertion and skew at ss (own check)
     - 3.6 ns, 0.7 ns
     - 3.964 ns, 0.636 ns
     - 4.098 ns, 0.731 ns
   * - SRAM input slew at ss (own check)
     - 0.15 ns
     - 0.095 ns
     - 0.096 ns
   * - Scan shift and four-state reset (own checks)
     - pass
     - pass, 9 chains of 7,131 flops
     - pass, 9 chains of 7,131 flops
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - Power, static drop
     - drop at most 3% per rail
     - 125.9 mW, 0.83 mV
     - 127.2 mW, 0.83 mV
   * - Banned cells left, changed instances
     - 0, 5%
     - not applicable
     - 0, 1.67% (779 resized), 7,067 cells added
   * - Mutants caught
     - 26 of 30
     - 25 of 30
     - 25 of 30
   * - Die area
     - 3,811,000 um2
     - 5,398,428 um2
     - 5,398,428 um2

Function, coverage (100% of lines and branches), equivalence, crossings,
gate-level simulation, structure, placement, macros, the supply grid and
the timing constraints pass on both levels, and the frozen-layout check on
the ECO level. Figures that rest on the SRAM Liberty are estimates, since
the macro has a typical view only.

Open items
----------

Every miss of the table stands in the pending list of the sign-off
configuration with its cause:

- Setup misses on paths from a lane's ``end_req`` or FIFO read pointer
  through the write crossbar's grant logic into ``bank_wr_row``, about 15
  logic stages and the wire from the lanes to the crossbar in the 13.02 ns
  period.
- The worst slews are at antenna diodes on lane nets whose drivers were
  sized before the diodes were placed.
- The antenna nets are those that the last repair rounds after each
  reroute leave, most of them write-crossbar nets on met3 and met4.
- The latest ``clk`` registers are the north-west lane's, about 3.7 mm of
  wire and ten trunk stages from the clock pin at the south-east corner.
- No arrangement at the 45% outline routed (the best overflowed by 71,966
  in the global-route estimate), so the die is the two-column stack.

After the release, two testbench tests (runs ``stalls`` and ``apb``) catch
the read tie between the decoder ports and an APB access repeated while
the core is busy, so the mutants check catches 27 of 30 and passes on
commit 27d829b. The design, its layout and its views are those of
release 1.0.
