Vesoul-LTSSM integration
========================

Vesoul-LTSSM is delivered to the switch top as a hard macro, and the switch holds two of them,
each serving 64 lanes in up to 32 ports. The block is flat, with all its signal wiring on M1 to M7,
and its south edge faces the PCS aggregator. Ports, formats, registers and reset behaviour are
specified in Vesoul-LTSSM interface. Sizes, clocking and budgets are derived in Vesoul-LTSSM plan.

Views
-----

``make views`` builds the views of release 1.6 from the final database into
``build/vesoul_ltssm/views``, and ``make check-hold`` writes the hold accounting. Releases 1.2 to
1.6 are drop-in replacements for releases 1.0 and 1.1. They keep their ports, pins, pin order and
outline, which sign-off's ``[frozen]`` table holds to the floorplan database of release 1.0, so a
top built on the release 1.0 abstract takes the release 1.6 views without change.

Releases 1.0 and 1.1 are rebuilt from their own commits in a clone without the locked files.
There the views of release 1.1 come from its ECO database (``make eco-layout`` writes them into
``build/vesoul_ltssm_eco/views``), and its LEF is equal to release 1.0's (``make eco-lef``).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the full layout
   * - LEF
     - outline, signal pins, ``VDD`` and ``VSS`` pins on M7, obstructions over the whole outline on M1 to M7
   * - Liberty
     - one view for each mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written with only that corner loaded
   * - netlist
     - the final Verilog netlist, scan chains included
   * - SPEF
     - parasitics extracted from the routed database
   * - SDC
     - the ``func`` and ``shift`` constraints at each corner, with every value resolved
   * - hold accounting
     - hold-buffer area by path class, inserted and needed at each corner, and the worst hold slack per clock group, mode and corner
   * - spare list
     - ``vesoul_ltssm_spares.txt``, the instance, cell and location of every spare cell, from release 1.2

The SRAM macros inside the block have typical views only. Liberty arcs that pass through a macro,
and the block's timing and power figures that include one, are estimates.

The Liberty views are timed without driving cells or input loads at the ports, so the arcs of each
clock pin carry the block's insertion delay at that corner. The top adds its own drive and load.
Case analysis on ``scan_mode`` decides which clock reaches the trees, so each mode has its own view
(``vesoul_ltssm_func_ss.lib``, ``vesoul_ltssm_shift_ss.lib`` and so on), and a top that times scan
shift must read the ``shift`` view.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints count every port delay from the mean clock arrival at the registers of
its clock, which they find on the built tree. The hand-off SDC of a mode and corner gives that
delay as a plain number, so that it reads no file and names no pin inside the block. An input
delay is raised by the clock arrival at the register chosen as the mean, and an output delay is
lowered by it. The late arrival is used for ``-max`` delays and the early one for ``-min``
delays, as OpenSTA times a reference pin. The arrivals differ by corner, so each corner has its own
file (``vesoul_ltssm_func_ss.sdc`` and so on), and the file must be used with the Liberty view of
the same corner.

The 10% derate on the SRAM macros is left out of the hand-off SDC, because the Liberty views
already carry it and a top names no cell inside the block. To time the block itself from its
netlist and SPEF, the derate lines of the block's own constraints must be added.

Each reset port has a zero input delay on the clock of its worst path to a reset synchronizer
(``clk_core`` for ``rst_core_n`` and ``rst_pcs_n`` and ``clk_cfg`` for ``rst_cfg_n`` in functional
mode, ``clk_scan`` in shift mode). The reset stays asynchronous, bounded by the maximum delay of
1111 ps from the port and with no hold check. The delay is needed because the Liberty view models
the paths to the synchronizers as setup checks at the pin, and OpenSTA counts a setup check whose
data carry no clock as an unconstrained endpoint.

Outputs that are constant in a mode are named in comments at the end of the file. They have no arc
in the Liberty view and nothing for the top to time.

``make views`` times the block on its routed layout and extraction twice at each corner and mode,
with the block's own constraints and with the hand-off SDC, and fails when the worst setup or hold
slack of any port differs by more than 1 ps or a port is timed by only one of them.

Integration trial
~~~~~~~~~~~~~~~~~

``make integration-trial`` reads the abstract and the Liberty view of one corner and mode into a
fresh OpenROAD session, with only the technology LEF and the kit's buffer library besides. It
writes a small top (``trial/vesoul_ltssm_trial.v``) with one port for every pin of the block, times
it against the hand-off SDC, and fails on an error, an object of the constraints that matches
nothing, an unconstrained endpoint, a clock fault or a loop. It also fails when a signal pin is not
on its edge and layer (M5 on the north and south edges, M4 on the east edge), when a supply pin has
a shape off M7, or when a layer from M1 to M7 is not obstructed over the whole outline.

The only endpoints accepted without a constraint are the constant outputs below, and the log
prints each with its reason. A listed port that is missing, has an arc in the Liberty view, is
constrained or is not named constant in the hand-off SDC fails the trial.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - value
   * - both
     - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - 0, because OKAY and SLVERR differ only in bit 1
   * - functional
     - ``scan_out[15:0]``
     - 0 while ``scan_mode`` is 0

``make check-trial-bad`` takes the output delays of ``port_status[7]`` out of the functional SS
hand-off SDC and must see the trial fail on that port.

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

``VDD`` and ``VSS`` are M7 straps across the block, 0.544 um wide at a pitch of 8.64 um, with M5
and M6 straps below them. The switch top connects them from its M8 and M9 grid, and may route
over the block on M8 and M9 only. The static IR-drop limit is 3% per rail for the two levels
together. With ideal supplies at its 23 pin shapes per rail, release 1.0 drops 1.23%, so the
switch top must hold its own drop down to those pins within the remaining 1.77% (figure of release
1.2 in the release 1.2 run record). Release 1.0 draws 94.1 mW at TT in the workload run, of which
the macros take 78.4 mW, an estimate from their typical views.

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
domain's clock. Each reset may be asserted alone, and must stay low for at least 1 ns. A core reset clears the training state, empties
both FIFOs, clears the SRAMs in a sweep of 256 core cycles and answers a cut-off AXI transaction
with SLVERR. A cfg reset returns the AXI slave to idle and keeps the training state. A pcs reset
clears both port interfaces, the credit counts and both FIFOs. The core then keeps its state and
issues no record or timeout until the transmit FIFO is out of reset. The exact behaviour, including
when each port accepts a transfer again, is given in Vesoul-LTSSM interface, section Resets.

Link power states
-----------------

A port in ``L1`` leaves it on a TS1 or EIEOS record of its partner, on ``L1_EXIT`` or on
``DISABLE``. It runs no timer there, and the records give no exit from electrical idle. A partner
that is reset while the link is in ``L1`` above 2.5 GT/s returns through Detect at 2.5 GT/s, whose
ordered sets the aggregator cannot decode at the port's rate, so the port stays in ``L1``. The
switch top must therefore write ``L1_EXIT`` to ``PORT_CTRL`` of a port whose ``port_status`` shows
``L1`` once the PHY reports an exit from electrical idle on one of its lanes. The port then goes
to ``REC_RCVRLOCK`` and sends TS1, and if the partner is not found at the port's rate ``T_REC``
takes it to ``DETECT`` at 2.5 GT/s (Vesoul-LTSSM interface, section Training rules).

Scan
----

All functional registers except the reset synchronizer stages are on 16 chains between
``scan_in[15:0]`` and ``scan_out[15:0]``. One chain is clocked by the ``clk_cfg`` tree, two by the
``clk_pcs`` tree and thirteen by the ``clk_core`` tree, all driven from ``clk_scan`` in shift
mode. The scan flops have only an inverted output, and data inverts at each stage of a chain. The
assignment of chains to ``scan_in`` bits and their lengths come with the stitched netlist.
``scan_mode`` is static and must be set before ``clk_scan`` starts. ``scan_en`` is timed on
``clk_scan``, and is also the test enable of every clock gate, so that a shift clocks every flop.
The spare flops are on no chain.

Spare cells
-----------

Releases 1.2 to 1.6 hold clusters of spare cells for a later metal-only change (Vesoul-LTSSM plan,
section Spare cells). The spare list of the views gives the instance, cell and location of each,
the location being its lower-left corner in um.

A later change runs the ECO tooling from the release 1.6 database. Its patches are named in
``ECO_PATCHES`` (``make eco-layout ECO_PATCHES="eco/NAME_rtl.patch ..."``). ``make eco-match``
matches the changed cones against the release netlist, ``make eco-estimate`` gives the estimate
and the patch, and ``make eco-layout`` builds the ECO database, GDS and views. Gates that must be
copied are mapped onto the nearest spare cell of their function.

Measured figures
----------------

The figures below come from the release run of commit ``5a26264`` (runs, sixth full pass), which
ended with SIGNOFF PASS. Its layout is the fifth pass's, rebuilt unchanged from the same flow
inputs. Figures that involve a macro rest on the typical-only SRAM views and are estimates. These
are the figures of release 1.0. Those of releases 1.2 to 1.6 are given in their run records
(runs, release 1.2, release 1.3, release 1.4, release 1.5 and release 1.6).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline, utilization
     - 194.51 x 98.82 um (19,221.3 um2), 57.9% after routing
   * - placed cells, standard-cell area
     - 39,963 (36,236 logic, 1,079 clock tree, 2,648 hold buffers), 6,105.3 um2, with 3,145 taps and 12 macros of 4,569.3 um2 apart
   * - setup slack, functional mode, SS / TT / FF
     - +14.4 / +207.4 / +267.5 ps
   * - hold slack, functional mode, SS / TT / FF
     - +25.6 / +14.7 / +6.2 ps
   * - hold slack, shift mode, SS / TT / FF
     - +14.4 / +14.7 / +6.2 ps
   * - hold buffers
     - 4.43% of standard-cell area inserted, 0.49%, 0.95% and 1.84% needed at SS, TT and FF (runs, hold accounting)
   * - worst clock-pin slew at TT
     - 32.3 ps, against 60 ps
   * - static IR drop from the M7 pins
     - 1.23% (8.6 mV) of the 3% limit
   * - power at TT, workload run
     - 94.1 mW, of which the macros 78.4 mW (estimate)

Clock insertion delay and skew at the register clock pins, from the clock port, on the extracted
layout (``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - insertion SS / TT / FF (ps)
     - skew SS / TT / FF (ps)
   * - ``clk_core``
     - func
     - 315.2 / 238.4 / 199.7
     - 69.0 / 56.6 / 51.0
   * - ``clk_cfg``
     - func
     - 290.3 / 214.3 / 173.0
     - 3.3 / 3.0 / 2.9
   * - ``clk_pcs``
     - func
     - 313.8 / 235.1 / 193.9
     - 24.0 / 23.1 / 24.0
   * - ``clk_scan``
     - shift
     - 339.5 / 254.3 / 211.2
     - 72.9 / 57.5 / 51.0

The hand-off SDC counts the port delays from one register near the mean arrival of each clock.
Its late arrivals at SS are 284.8 ps for ``clk_core`` and 288.4 ps for ``clk_cfg``, so the
``clk_cfg`` tree reaches its registers 3.6 ps after ``clk_core`` (0.3 ps after at TT, 3.6 ps
earlier at FF). This is the phase that the block adds inside itself, and the top must deliver the
two clocks with their rising edges aligned at the block's pins.
