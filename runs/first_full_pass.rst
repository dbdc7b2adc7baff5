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
The SLVT script passed (6.3% of 37,240 logic cells), and the scan shift simulation on the final
netlist shifted every one of the 16 chains with its length and parity.

Hold accounting from the routed database (``scripts/hold_accounting.tcl``, parasitics extracted
per corner). The hold buffers were inserted once, so their area is the same at every corner, and
the last column gives the worst hold slack through them at SS, TT and FF in functional mode. The
first reading of the script put the port paths at -267.5 ps, because it read the constraints
before the tree was marked built, so the port delays counted from an ideal clock. It now reads
them after the parasitics with the tree built and agrees with sign-off.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share of logic cell area
     - worst hold through them, SS / TT / FF
   * - macros
     - 24
     - 2.4
     - 0.04%
     - 203.0 / 113.9 / 63.9 ps
   * - crossings
     - 0
     - 0
     - 0%
     - none
   * - scan
     - 1,580
     - 161.2
     - 2.82%
     - 49.8 / 32.4 / 12.9 ps
   * - ports
     - 184
     - 18.8
     - 0.33%
     - 122.5 / 87.3 / 66.0 ps
   * - other
     - 657
     - 67.1
     - 1.17%
     - 89.1 / 40.6 / 12.2 ps
   * - total
     - 2,445
     - 249.4
     - 4.37% of 5,711.1 um2
     - 

Worst hold slack per clock group and mode:

.. list-table::
   :header-rows: 1

   * - group and mode
     - SS
     - TT
     - FF
   * - ``clk_core`` func
     - +10.1 ps
     - +13.5 ps
     - +5.0 ps
   * - ``clk_cfg`` func
     - +34.6 ps
     - +20.7 ps
     - +12.6 ps
   * - ``clk_pcs`` func
     - +31.5 ps
     - +16.0 ps
     - +7.4 ps
   * - ``clk_scan`` shift
     - -8.3 ps
     - -5.0 ps
     - -3.1 ps

The macro class needs few buffers because the macros' clock pins hang on the register tree's
leaves, which the plan names as the first lever against macro hold. The hand-off views (``make views``) had not
finished when this record was written.
