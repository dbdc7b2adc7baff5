Trial synthesis and first placement
===================================

The first full-size netlist was synthesized at both ends of the usable range of
``LANES_PER_PASS`` and placed on the designed floorplan with the real clocks, scan flops swapped
in, clock gates, the derates and the uncertainties. Both runs used commit ``87dd012`` and
``make place`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES_PER_PASS`` 8
     - ``LANES_PER_PASS`` 16
   * - synthesized cells, 12 macros included
     - 33,205
     - 33,317
   * - placed instances, taps included
     - 36,550
     - 36,651
   * - SLVT share after placement
     - 3.8%
     - 3.4%
   * - ``clk_core`` WNS / TNS after placement
     - +17.2 / 0 ps
     - +28.2 / 0 ps
   * - ``clk_cfg`` WNS
     - +609.5 ps
     - +599.8 ps
   * - ``clk_pcs`` WNS
     - +833.8 ps
     - +837.1 ps

The parameter moves the size by 112 cells, not by thousands as the requirements expected.
The consensus unit reads the port's whole aligned block of 16 lanes from the lane summary file
in either case, and the parameter only decides how many of those lanes are compared at E3 and how
many at E4. ``LANES_PER_PASS`` stays at 8, the planned value, because 16 buys nothing and the
design carries no logic added to reach a size. The block is therefore about 37,000 placed
instances before the clock tree and repair, against the estimate of about 50,000.

The worst ``clk_core`` path after placement ran from the Gray-coded ``DROP_COUNT`` synchronizer
through its 16-deep decode chain into the register read mux::

    Startpoint: u_csr.drop_count[15]$_SDFF_PN0_
    Endpoint: response_rdata[2]$_DFFE_PP_
      828.3 v _44393_/B (NAND2x1_ASAP7_75t_SL)
     1043.7   data arrival time

The decode now has a register of its own (commit ``902f5ea``). The worst ``clk_cfg`` path is a
2:1 path from ``link_ready`` on ``clk_core`` into the AXI slave, with 600 ps to spare.

Global placement read -23 ps on ``clk_core`` before repair. Shift mode read +930 ps of setup and
+34 ps of hold with ideal clocks. Neither run was routed.
