First full pass
===============

The rerun at commit ``33954ad`` (RTL frozen at ``b5853dc``, the scan inputs constrained) went
from synthesis to a streamed GDS at 8 threads: placement with scan stitching, clock trees, hold
repair in both modes, global route with repair, detailed route, fill and streaming. Detailed
routing converged in 36 minutes with 8.2 GB at its peak::

    Completing 100% with 11965 violations.
    Completing 100% with 2586 violations.
    ...
    Completing 100% with 0 violations.
    detailed route violations: 0

The whole sign-off run (``signoff run signoff/vesoul_ltssm.toml --record -j 8``) took about eight
minutes. It passed 26 checks, among them the bench on both netlists from random and all-ones
starts, equivalence of the final netlist with the synthesized one and with the RTL, structure,
crossings, placement, grid, routing, the power and IR-drop checks, DRC on 40 of the die's 200
windows and LVS. Antenna checks do not apply to the kit. Two checks failed::

    FAIL  slack        38 of 42 items passed
      fail setup/func/SS: -0.033626 ns, core_rst_n$_DFF_PN0_/QN to u_core.u_evaluator.u_consensus.g_entry[6].u_gate.gate/ENA; 4 of 16078 endpoints miss
      fail hold/shift/SS: -0.008339 ns, scan_in[2] to tx_fifo_data[87]$_DFFE_PP_/SI; 1 of 23731 endpoints miss
    FAIL  electrical   10 of 13 items passed
      fail slew/func/SS: 9 pins over; worst u_cfg_clock_mux.select/B2 0.3644 ns (at most 0.32)
      fail port_buffers: 22 ports meet logic with no buffer or pad between: scan_in[11], ...

The setup misses share one cause. The core reset synchronizer's output flop (an x1 cell with an
asynchronous set and reset) drives 27.7 fF with a slew of 265 ps into the enables of the
lane-summary clock gates, and the repair stages left that net unbuffered. The hold miss is on the
path from one scan input to the SI pin at the head of its chain, which the flow's hold repair did
not reach. The slew misses are on
``scan_mode``, which drives the three clock muxes and the ``scan_out`` gates straight from its
port, and the port-buffer misses are the test inputs, which ``buffer_ports`` skips while they are
under case analysis and which stitching connected after it ran. All four are fixes in the flow
(a buffer tree on the reset synchronizer outputs, ``insert_buffer`` on the test inputs, hold
repair on the scan inputs in shift mode) and none needs an RTL change. They were not yet made.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - -33.6 ps
     - +250.2 ps
     - +303.8 ps
   * - hold slack, func
     - +10.1 ps
     - +13.5 ps
     - +5.0 ps
   * - setup slack, shift
     - +889.0 ps
     - +962.4 ps
     - +997.4 ps
   * - hold slack, shift
     - -8.3 ps
     - -5.0 ps
     - -3.1 ps
   * - mean clock arrival, ``clk_core`` func
     - 240.8 ps
     - 180.4 ps
     - 148.9 ps
   * - mean clock arrival, ``clk_scan`` shift
     - 280.9 ps
     - 209.7 ps
     - 172.4 ps

Other figures of the run: clock skew 59.6 ps at worst, port skew 46.0 ps, clock slew 31.1 ps at
TT, static IR drop 1.83% (12.8 mV) fed from the 23 M7 pin shapes of each rail, power 92.8 mW on
the workload of which 78.4 mW is the macros, 288,966 um of signal wire and 434,145 vias, 37,240
placed cells and a utilization of 55.8%. The macro power and the SRAM timing rest on typical-only
views, so those figures are estimates. The project's clock report (``scripts/clock_report.tcl``, one corner and mode a session on the
extracted layout) passed in functional mode at every corner and in shift mode at TT and FF, and
failed in shift mode at SS::

    ok   clk_core func  ss registers  6753  insertion  307.2 ps  skew  64.8 ps  mean  260.1 ps
    FAIL clk_scan shift ss registers  7539  insertion  350.9 ps  skew  64.8 ps  mean  303.3 ps

The skew of ``clk_core`` grew from 33 ps in the flow's estimate to 65 ps on the extracted layout.
Where the tree builder's branch point fell on a macro, legalization left the buffer up to 50 um
from the leaf buffers that it drives, and the route around the macro made that stage about 72 ps.
The SLVT script passed (6.3% of 37,240 logic cells). The hand-off views (``make views``) had not
finished when this record was written.
