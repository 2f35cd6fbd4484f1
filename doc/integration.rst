rcs2_combiner integration notes
===============================

The block is one hard macro, ``rcs2_combiner``, 2484.00 by 2173.28 um on
sky130hd (floorplan of run place-11, event-path RTL; not yet frozen). Its ports and registers are given in the interface description
(*rcs2_combiner interface*). These notes list what the chip must provide
around it.

Pins and routing
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``ing_*``, carrier 0 at the north end, each carrier's pins together
   * - east
     - ``dec_*``
   * - south
     - ``apb_*``, ``scan_*``, ``test_mode``, ``rst_n``, and ``clk`` at the
       east corner

Signal pins are on met2 (south) and met3 (west and east). The block routes
signals on met1 to met4 only. Met5 carries the block's power straps, which
are its ``VDD`` and ``VSS`` pins, and is otherwise free for the chip above
the block.

Clocks and resets
-----------------

``clk`` is 76.8 MHz and ``apb_pclk`` 25 MHz, asynchronous to each other.
Both run at 20 MHz in scan shift. The block's timing assumes each clock
driven by a ``sky130_fd_sc_hd__clkbuf_4``, other inputs by
``sky130_fd_sc_hd__buf_2``, and 20 fF on every output.

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``apb_presetn``
for at least 4 ``apb_pclk`` cycles, with both clocks running. Either may be
asserted alone at any time. The core leaves reset at the second rising
``clk`` edge that samples ``rst_n`` high, and ingress symbols taken up to that
edge are ignored.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``ing_*``
     - 5.2 ns input delay after ``clk``
   * - ``dec_*``
     - 6.5 ns input and output delay
   * - ``apb_*``
     - 18 ns input and output delay after ``apb_pclk``
   * - all, in shift
     - 10 ns input and output delay

Budgets count from the mean arrival of the block's clock at its registers,
so the chip must balance its own registers at these ports to that arrival.

Modes
-----

In functional mode ``scan_en`` and ``test_mode`` must be held low. In scan
shift both are high. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the core
chains on ``clk`` (849 or 850 flip-flops each), ``scan_in[8]`` and
``scan_out[8]`` the chain on ``apb_pclk`` (90 flip-flops).

Hand-off views
--------------

``make finish views`` builds the views from the routed database under
``build/rcs2_combiner/views``. Nothing of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rcs2_combiner.gds``
     - layout with the cell and SRAM layouts merged
   * - ``rcs2_combiner.lef``
     - abstract with signal pins on met2 and met3 and supply pins on met5;
       met5 is otherwise free
   * - ``rcs2_combiner.v``
     - routed netlist without fill, tap and decap cells
   * - ``rcs2_combiner_<corner>.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session with that corner alone
   * - ``rcs2_combiner_<corner>.spef``
     - extracted parasitics
   * - ``func.sdc``, ``shift.sdc``, ``common.sdc``
     - constraints of the two modes

The timing models are written from the functional constraints without the
assumed port drivers, so the chip's own drivers count once. The SDC files
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which the chip's
timing environment must provide or replace by the mean clock arrival that
the block's own report gives. The SRAM timing rests on the kit's typical
view alone, so every figure of the views is an estimate.

``rst_n`` and ``apb_presetn`` must be held high during scan shift, because
``test_mode`` bypasses the reset synchronizers and the resets then reach
every flip-flop directly.
