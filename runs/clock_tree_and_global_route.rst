Clock trees and global route
============================

The first full pass took the stitched placement of commit ``b5853dc`` through the clock trees,
hold repair in both modes and global route at 8 threads (``make route``). The clock muxes were
placed by the script at the roots that the plan gives, the macros' clock pins were hung on leaf
nets of their domain's register tree after tree synthesis, the ``clk_cfg`` and ``clk_pcs`` roots
were padded to the mean ``clk_core`` latency at the 2:1 registers, and the ``clk_scan`` branches
to the three muxes were balanced by delay.

Trees as built, functional mode at SS with estimated parasitics, from the clock port:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean insertion
     - largest insertion
     - skew
   * - ``clk_core``
     - 6,753
     - 273.1 ps
     - 290.5 ps
     - 33.1 ps
   * - ``clk_cfg``
     - 128
     - 267.1 ps
     - 268.3 ps
     - 2.4 ps
   * - ``clk_pcs``
     - 658
     - 280.1 ps
     - 287.5 ps
     - 14.4 ps
   * - ``clk_scan`` (shift)
     - 7,539
     - 316.2 ps
     - 334.4 ps
     - 33.1 ps

The ``clk_scan`` branches reach the three muxes at 71.7, 73.4 and 75.3 ps, against 32 ps in the
plan's estimate. The shift-mode insertion of 334 ps still lies within the 350 ps limit, with 16 ps
to spare. Every macro clock pin arrives within 24 ps of the mean of the registers that drive it.

The first global route read -90.3 ps of setup on ``clk_core`` (104 failing endpoints, TNS
-1,319 ps) and -20.7 ps of hold against the clock-tree stage's +11.3 ps, because the routed
wires of the evaluator's command and timer paths were longer than the placement estimate::

    Startpoint: u_core.u_evaluator.command_next[11]$_DFF_P_
    Endpoint: u_core.armed_slot[3]$_DFF_P_

Repair on the global-route parasitics, in both modes, closed it:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, after repair
   * - ``clk_core`` setup WNS
     - +11.3 ps
     - -90.3 ps
     - +6.9 ps
   * - ``clk_core`` hold WNS (func)
     - +7.0 ps
     - -20.7 ps
     - +10.0 ps
   * - ``clk_scan`` hold WNS (shift)
     - +10.0 ps
     - not read
     - not read
   * - logic cells
     - 36,937
     - 36,937
     - 37,139
   * - hold buffers (share of logic cell area)
     - 4.05%
     - 4.05%
     - 4.18%
   * - SLVT share of logic cells
     - 6.4%
     - 6.4%
     - 6.4%
   * - overflow
     - 
     - 0
     - 0

Layer usage at global route was 38% on M2, 35% on M3, 27% on M4, 10% on M5, 19% on M6 and 0.3% on
M7, with no overflow on any layer. All figures here are at SS with estimated parasitics, and rest
on the typical-only SRAM views, so they are estimates until sign-off extracts the routed layout.

Sign-off's ``size``, ``structure`` and ``crossings`` checks were run on a copy of the global-route
database of the rerun at commit ``33954ad`` (a configuration that differed only in ``files.odb``,
not committed). ``size`` passed (30,847 of the 100,000 cells planned). ``structure`` first failed
on two constant AXI response bits and four unread address bits::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

Both follow from the register map (only OKAY and SLVERR, word-aligned registers) and are now
listed with their reasons. ``crossings`` first found 71 functional and 22 shift-mode crossings
with no entry, and then flagged the FIFO pointer synchronizers, whose flops are cleared while the
core sweeps. With entries for the reset synchronizers in each mode, the sweep-done flag, the
Gray-coded ``DROP_COUNT`` and the Gray pointers (cleared by the synchronized sweep flag), both
checks pass: structure 7 of 7 items and crossings 9 of 9.
