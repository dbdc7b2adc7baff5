Vesoul-LTSSM integration
========================

Vesoul-LTSSM is delivered to the switch top as a hard macro, and the switch holds two of them,
each serving 64 lanes in up to 32 ports. The block is flat, with all its signal wiring on M1 to M7,
and its south edge faces the PCS aggregator. Ports, formats, registers and reset behaviour are
specified in Vesoul-LTSSM interface. Sizes, clocking and budgets are derived in Vesoul-LTSSM plan.

Views
-----

The Makefile builds the views from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the full layout
   * - LEF
     - outline, signal pins, ``VDD`` and ``VSS`` pins on M7, obstructions on M1 to M7
   * - Liberty
     - one view each at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written with only that corner loaded
   * - netlist
     - the final Verilog netlist, scan chains included
   * - SPEF
     - parasitics extracted from the routed database
   * - SDC
     - the ``func`` and ``shift`` constraints
   * - hold accounting
     - hold-buffer area per corner by path class (macros, crossings, scan, ports), and the worst hold slack per clock group and mode

The SRAM macros inside the block have typical views only. Liberty arcs that pass through a macro,
and the block's timing and power figures that include one, are estimates.

Placement and pins
------------------

The block is placed in N orientation, so that the south pins run from west to east in the
aggregator's order. A mirrored placement reverses that order. The full pin table is in
Vesoul-LTSSM plan, section Pins.

.. list-table::
   :header-rows: 1

   * - edge
     - connects to
   * - south
     - the aggregator: receive records, transmit commands, ``clk_pcs``, ``rst_pcs_n`` and ``port_status``
   * - north
     - the configuration interconnect: ``s_axi_*``, ``clk_cfg``, ``rst_cfg_n``, ``clk_core`` and ``rst_core_n``, and the test controller's ``clk_scan``
   * - east
     - the test controller: ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
   * - west
     - nothing

Power
-----

``VDD`` and ``VSS`` are M7 straps across the block. The switch top connects them from its M8 and
M9 grid, and may route over the block on M8 and M9. The static IR-drop limit is 3% per rail
for the two levels together. The block claims 1.5% from its M7 pins, and the switch top must hold
its own drop down to those pins within the other 1.5%. The macros are planned at 41 mW, an
estimate from their typical views. The power of the logic comes from the workload run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - requirement at the block's pins
   * - ``clk_core``
     - 900 MHz
     - from the core PLL
   * - ``clk_cfg``
     - 450 MHz
     - ``clk_core`` divided by 2 from the same PLL, with rising edges aligned to those of ``clk_core``
   * - ``clk_pcs``
     - 500 MHz
     - from the aggregator, asynchronous to both
   * - ``clk_scan``
     - 100 MHz
     - from the test controller, toggling only while ``scan_mode`` is 1

The block times the paths between ``clk_cfg`` and ``clk_core`` as single-cycle paths on edges that
are aligned at its pins. Any offset that the switch top introduces between the two adds directly to
the setup and hold of those paths. The top must therefore balance the two clocks to the block's
pins and time them with the block's Liberty views or flat. The Liberty views carry the block's
clock latency, against which the top builds its trees.

Resets
------

Each clock domain has an active-low reset (``rst_core_n``, ``rst_cfg_n`` and ``rst_pcs_n``).
Assertion is asynchronous, and release is synchronized inside the block to two cycles of the
domain's clock. Each reset may be asserted alone. A core reset clears the training state, empties
both FIFOs, clears the SRAMs in a sweep of 256 core cycles and answers a cut-off AXI transaction
with SLVERR. A cfg reset returns the AXI slave to idle and keeps the training state. A pcs reset
clears both port interfaces, the credit counts and both FIFOs. The core then keeps its state and
issues no record or timeout until the transmit FIFO is out of reset. The exact behaviour, including
when each port accepts a transfer again, is given in Vesoul-LTSSM interface, section Resets.

Scan
----

All functional registers except the reset synchronizers are on 16 chains between
``scan_in[15:0]`` and ``scan_out[15:0]``. One chain is clocked by the ``clk_cfg`` tree, two by the
``clk_pcs`` tree and thirteen by the ``clk_core`` tree, all driven from ``clk_scan`` in shift
mode. The scan flops have only an inverted output, and data inverts at each stage of a chain. The
assignment of chains to ``scan_in`` bits and their lengths come with the stitched netlist.
``scan_mode`` is static and must be set before ``clk_scan`` starts. ``scan_en`` is timed on
``clk_scan``.

Figures not yet measured
------------------------

No figure of the routed block has been measured yet. The planned values are those of
Vesoul-LTSSM plan, and each is replaced by the measured one when the run that makes it is recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - rests on the typical SRAM views
   * - outline and utilization
     - 195 x 97 um core, 53%
     - no
   * - placed instances
     - about 50,000
     - no
   * - setup and hold slack per clock, mode and corner
     - 0 ps or better
     - yes, estimate
   * - clock insertion delay and skew per domain and mode
     - at most 350 ps and 80 ps
     - yes, estimate for the macros' clock pins
   * - static IR drop from the M7 pins
     - 1.5%
     - yes, estimate
   * - block power
     - 41 mW for the macros, logic not yet known
     - yes, estimate
   * - hold-buffer area by class and corner
     - at most 10% of standard-cell area
     - yes, estimate
   * - Liberty arcs through the macros
     - 
     - yes, estimate
