Fourth full pass
================

The fourth pass was the end-to-end run: ``make signoff`` from a clean clone of commit ``26e6d68``
with an empty build folder, at 12 threads. It ran synthesis to GDS with the ECO stage, the views,
the whole ``signoff run --record`` and the own checks in 135 minutes (8,112 s, 57 minutes of it in
detailed route). Against the third pass it carries two RTL changes and three flow changes, each
below with its cause.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 35,433 cells, 8.9% SLVT
   * - placement
     - 39,353 instances with 3,145 taps, 55.1% utilization, WNS -14.6 ps (``clk_core``, one endpoint)
   * - clock tree
     - WNS +5.1 ps, hold -3.6 ps before the repair at global route
   * - global route
     - WNS +20.0 ps (``clk_core``), hold +5.3 ps (func) and +10.0 ps (shift), 39,917 logic cells, 0 overflow
   * - detailed route
     - 0 violations, 293,852 um of wire, 455,887 vias, 57 minutes at 12 threads
   * - extraction
     - setup +30.1 ps (``clk_core``), hold +6.1 ps (func) and +6.0 ps (shift) at SS and FF together
   * - ECO stage
     - no change in either mode, so no net was routed again
   * - sign-off
     - 25 checks passed, ``clocks`` and ``gatesim`` failed (below)

Sign-off
--------

``signoff run --record`` on the GDS of this pass ended::

    FAIL  clocks       14 of 16 items passed, 800 s
            fail slew/func/TT: 66.617 ps (at most 60), port_cfg[233]$_SDFF_PN0_/CLK; 21 of 7956 pins over
            fail slew/shift/TT: 66.617 ps (at most 60), port_cfg[233]$_SDFF_PN0_/CLK; 21 of 7956 pins over
    FAIL  gatesim      23 of 24 items passed, 1300 s
            fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL at 992.068 ns: scan_out 6bde with scan_mode 0
    SIGNOFF FAIL vesoul_ltssm (not signed off): 25 passed; failed: gatesim, clocks

The gate-level failure was a fault of the testbench. Its monitor required ``scan_out`` to be 0 at
every core clock edge, also during the new scan-mode reset case, where the stitched chains of the
final netlist drive it. The RTL ties ``scan_out`` to 0, so only the final netlist could show it.
The monitor now judges ``scan_out`` only while ``scan_mode`` is 0 (commit ``386daeb``), and the
RTL bench passes all 18 items with it. The release run below repeated gatesim on the same
netlists, and it passed.

``signoff run --release`` then ran on the same build at commit ``3abc707``, with the corrected
testbench and the clock-pin slew listed as open::

    PASS  gatesim      24 of 24 items passed, 1089 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL vesoul_ltssm (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the clock-pin slew fails it. The lock check compares the
project with its locked limits beside the checkout, which this clone does not have, so it did not
apply.

Every own check passed on the same database: floorplan, scan shift through the 16 chains,
four-state outputs after reset, clock report at SS, TT and FF in both modes, hold accounting,
SLVT share and the integration trial at 3 corners and 2 modes.

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - fourth pass
   * - setup slack, func SS / TT / FF
     - +19.8 / +197.7 / +262.7 ps
     - +30.1 / +212.8 / +272.8 ps
   * - hold slack, func SS / TT / FF
     - +21.0 / +10.1 / +0.1 ps
     - +24.1 / +13.0 / +6.1 ps
   * - hold slack, shift SS / TT / FF
     - -16.9 / -16.2 / -20.7 ps
     - +24.1 / +13.0 / +6.0 ps
   * - ``clk_core`` skew and insertion, SS (own clock report)
     - 99.9 ps, 336.2 ps
     - 58.6 ps, 309.5 ps
   * - ``clk_scan`` skew and insertion, SS (own clock report)
     - 99.9 ps, 357.3 ps
     - 59.1 ps, 330.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 130.2 ps, 53 pins
     - 66.6 ps, 21 pins
   * - hold buffers
     - 4.67% (global route)
     - 4.52% inserted, 0.49 / 1.01 / 1.94% needed at SS / TT / FF
   * - wire, vias
     - 341,087 um, 490,185
     - 293,852 um, 455,887
   * - static IR drop, power at TT
     - 1.15%, 93.9 mW
     - 1.26%, 93.8 mW (macros 78.4 mW, estimate)

The worst paths at SS from the sign-off timing (slack in ps, endpoint from startpoint)::

    func setup   +30.1 u_core.operation[62]/D <- u_core.u_issue.eligible_later[20]/QN
                 +33.8 u_core.u_evaluator.stage4_lane[145]/D <- u_core.u_evaluator.lane_equalized[66]/QN
    func hold    +24.1 u_core.u_evaluator.stage4_summary[8]/SI <- u_core.u_evaluator.lane_equalized[40]/QN
    func hold FF  +6.1 u_core.u_ram_fine.u_ram/addr_in[6] <- u_core.u_calendar.g_wheel[0].buffer_slot[6]/QN
    shift hold   +25.1 tx_data[100]/SI <- scan_in[2]
    shift hold FF +6.0 u_rx_fifo.u_write_pointer_sync.first_stage[6]/D <- u_rx_fifo.u_write_pointer_sync.gray_in[6]/QN

Clock trees
-----------

On the third pass the extraction read 99.9 ps of ``clk_core`` skew at SS, against 38.0 ps estimated
after the tree was built, and 53 clock pins over the slew limit at TT. Both came from the routing
of the tree's nets. The latest register sat behind the trunk net ``clknet_1_0_0_core_clk_regs``, a
BUFx8 driving four branch buffers within a half perimeter of 68.9 um, which global route sent
215.5 um down to the core's lower edge and back. The tree's nets were held to M5 to M7, so M6 was
their only horizontal layer, and M6 was full in the channel between the receive-FIFO register
files and the port-context macros. That stage took 86 ps on the extraction against 27 ps in the
placement estimate. The earliest registers were the port configuration registers behind their
clock gates, whose leaves the tree builder clustered at 50 um. A leaf net ran up to 147 um,
mostly on M2 and M3, since leaf nets are routed on the signal layers, and its clock pins reached
130.2 ps of slew at TT.

The tree's nets now run on M4 to M7, with double spacing kept on M5 to M7, and register leaves
span at most 25 um. On the third pass's placement, global route then gave the trunk net 82.7 um and
``clk_core`` skew fell from 122.5 to 50.7 ps in the global-route estimate. On this pass no clock
net ran more than about twice its half perimeter (``reports/grt_clock_detours.txt``), and the
own clock report passed at every corner in both modes.

The leaves behind the port configuration gates are still too slow at TT. Thirteen registers of one
gate lie in a box of up to 28 x 18 um, and their leaf net runs about 78 um on M2 and M3. The next
attempt is smaller leaves behind the clock gates. This needs a new layout, so the item stays in
``signoff/pending``.

During the repair after the tree, the ``clk_pcs`` registers moved 23 ps later in the placement
estimate (mean 278.6 to 301.3 ps at SS) while ``clk_core`` moved 1.6 ps. Padding the roots after
the macro clock pins hang on their leaves gave the same figures after repair, so the cause is in
the repair itself and is not yet found. Shift-mode insertion still met its limit at 330.4 ps.

Hold in shift mode
------------------

The scan-input miss of the third pass (``scan_in[2]``, -20.7 ps at FF) is closed before routing.
The flow's own view of the shift constraints asks 15 ps more hold of the scan inputs, because the
first flop of a chain hangs on any tree while its input delay counts from the ``clk_scan`` mean,
and the extraction had read that hop 27 ps worse than global route. The same hop now reads
+25.1 ps at SS. The ECO stage found nothing to repair in either mode.

The ECO route now takes up the pins that DRT-1231 names. On the third pass's ECO database the
first incremental attempt stopped on ``u_core.u_evaluator.port_words[68]/SE`` and the second, with
that net's wires removed, on ``tx_data[65]/SE``, each after about 20 minutes at 6 threads. The
third attempt and the full reroute were not run, so the stage is not yet shown to finish when it
has a change to route.

RTL and testbench
-----------------

Two RTL changes came in, each seen to fail on the RTL before it. The speed-change request bit of
the port context was stored at a consensus in every handshake state, where the training rules
store it only in ``REC_RCVRCFG``. A register write of the port state kept the stale bit, which
``test=random`` showed from stimulus seed 2 on the RTL and on both netlists. In equalization a port
now follows a partner one phase ahead, and ``REC_RCVRLOCK`` takes a TS1 only with EC 0. The TS
exchange model with ``STRICT`` passes at 8 GT/s (1,840,236 states), and its counterexamples are
cases of ``test=handshake``. The bench, coverage and mutant checks pass in CI again, with 28 of 30
mutants and 17 of 20 in control caught. The survivors are in the sign-off report.

Views and integration trial
---------------------------

``make views`` built the views from this pass's final database. The hand-off SDC of each mode and
corner gave the same port slacks as the block's own constraints on the routed layout and its
extraction (687 ports, largest difference 0.00 ps, at SS, TT and FF in both modes). The
integration trial read the abstract and the Liberty view of each corner and mode into a fresh
OpenROAD session with a small top and timed it against the hand-off SDC. Every run passed, with
every object matched and every endpoint constrained or accepted. The only warning was ORD-2056,
for 37 Liberty cells without a LEF master, which OpenROAD then marks dont-use. From the SS functional
run::

    accepted s_axi_bresp[0]: tied low, because OKAY and SLVERR differ only in bit 1
    accepted scan_out[0]: held at 0 while scan_mode is 0
    slack clk_pcs  func  ss setup    796.3 ps  at u_block/rx_valid
    slack clk_pcs  func  ss hold     126.4 ps  at u_block/rx_data[21]
    PASS integration_trial: func at ss, abstract, Liberty and constraints read with every object matched and every endpoint constrained or accepted

The hold accounting of this database is in runs, hold accounting.

Not run or not checked
----------------------

- ``make correlation`` was not run on this pass.
- The ECO route with a change to route (see above).
- The review's timer cases listed in ``signoff/pending`` still have no bench case.
