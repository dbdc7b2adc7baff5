Release 1.2
===========

Release 1.2 is a new implementation of the RTL of record, which now holds the counter clear of
release 1.1, on the outline, pins and pin order of release 1.0. It recovers standard-cell power
and area and carries spare cells for a later metal-only change. This record gives the split of
power before any change, the estimate of each measure set against that split, and the results.

Split before any change
-----------------------

Sign-off's power of the release 1.0 database on the workload at TT, grouped from
``power/instances.tsv`` by cell kind and instance name, was the starting point (94.14 mW in all,
78.41 mW of it in the macros). The standard cells took 15.73 mW:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW
   * - registers (clock-pin internal power, almost all)
     - 7,956
     - 7.15
   * - clock tree buffers and inverters
     - 1,120
     - 6.07
   * - repair and other buffers
     - 6,755
     - 1.34
   * - combinational logic
     -
     - 1.04
   * - clock gates
     - 128
     - 0.08
   * - hold buffers
     - 2,648
     - 0.06
   * - leakage
     -
     - about 0.1

Each register costs about 0.90 uW of clock-pin power at 900 MHz whether it loads or not. The
registers and the tree below them are therefore the measure's target, and the macros' own energy,
which is charged at every clock edge, is left alone (no gate on a macro clock).

Estimates, recorded before the layout run
-----------------------------------------

Synthesis of the RTL of record found 1,489 plain registers, 4,492 with an enable (2,676 of them
the evaluator's stage registers once they load only behind their valid), 1,169 with a synchronous
reset, 525 whose reset overrides the enable and 267 whose enable overrides the reset. 4,528
registers come behind 95 new gates.

.. list-table::
   :header-rows: 1

   * - measure
     - basis
     - estimate
   * - evaluator stage registers behind their valid
     - 2,676 registers at 0.90 uW, loaded in about half the cycles of the workload (497 records in
       1,000 cycles, one operation every two cycles at most)
     - -1.2 mW
   * - other enable registers behind gates
     - 1,852 registers, enables high in about one cycle in ten
     - -1.5 mW
   * - clock leaves below the gates
     - the gated leaf nets switch only when their gate is open; about a quarter of the tree's 6.07 mW
     - -1.5 mW
   * - the gates themselves
     - about 830 gates once cloned to leaf size, at about 1.2 uW each, in place of about 300 leaf
       buffers
     - +0.7 mW
   * - feedback muxes removed
     - 4,528 muxes whose output switched only with a load
     - -0.1 mW
   * - hold buffers
     - area only (0.06 mW in all)
     - 0
   * - downsizing on the routed layout
     - about a tenth of the repair buffers' and logic's 2.38 mW on paths with room
     - -0.2 mW
   * - standard-cell power
     - 15.73 mW less the above
     - about 11.9 mW (-24%)

The area estimate starts from release 1.1's 6,119.4 um2 of standard cells: about -230 um2 from
the feedback muxes and the smaller logic (synthesis area of 9,387 um2 against 9,155 um2 with the
macros), about +100 um2 for the gate copies net of the leaf buffers that they replace, about
-120 um2 of hold buffers (from 270 um2 to about 150 um2 once chains follow the tree and hold is
repaired on routes' parasitics), and about -30 um2 of downsizing, so about 5,840 um2 (-4.6%).

Baseline: the RTL of record on the release flow
-----------------------------------------------

The fold commit ``0edef87`` (the RTL of record with the release flow unchanged) ran in a worktree
of its own at 6 threads through the views, and ``signoff run --only power,slack,placement,clocks``
judged it (all four passed). Its layout is not release 1.1's, which was an ECO on release 1.0,
and not byte-equal to any earlier run, but its figures sit beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (its record)
     - baseline at ``0edef87``
   * - setup slack, func, SS
     - +7.9 ps
     - +34.3 ps
   * - hold slack, FF
     - +6.2 ps
     - +2.7 ps
   * - power (of it standard cells)
     - 94.15 mW (15.74)
     - 94.02 mW (15.61)
   * - standard-cell area
     - 6,119.4 um2
     - 6,105.3 um2
   * - hold buffers
     - 2,648 (4.42%)
     - 2,648 (4.43%)

The split by class (``make power-breakdown``, from ``power/instances.tsv``):

::

    class                        cells        mW
    register_free                 6068     6.981
    clock_tree_above_gates         459     5.811
    logic                        25369     1.264
    buffer                        2909     1.161
    register_gated                1888     0.178
    clock_gate                     128     0.081
    clock_tree_below_gates         459     0.072
    hold_buffer                   2648     0.064
    standard cells                        15.611
    registers behind a gate: 1888 of 7956 (23.7%)
    registers free by synthesis form: DFF 2963 (3.691 mW), DFFE 1816 (1.824),
      SDFF 565 (0.667), SDFFE 525 (0.570), SDFFCE 199 (0.230)
    registers by unit: u_core.u_evaluator 3781 (3.635 mW), u_core.u_issue 973 (1.094),
      top level 1875 (0.931), u_core 394 (0.560), u_core.u_calendar 246 (0.280), others below 0.25

First release pass
------------------

``make signoff`` ran from a clean clone of ``27dec30`` beside the locked files, at the pinned 12
threads, with an empty build folder. The flow took about 90 minutes to the views. Sign-off ended
SIGNOFF FAIL with 23 checks passed and six failed:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 105 s
    FAIL  grid         5 of 7 items passed, 67 s
            fail connected/VDD: 2 pins and shapes are cut off: clk_core_registers_delay_07133/VDD, ...
    FAIL  lvs          5 of 7 items passed, 155 s
            fail wells: 1 n-wells reach no tap (fill every row): 102.843,53.6625 um
    FAIL  electrical   11 of 13 items passed, 252 s
            fail slew/func/SS: 6 pins over; worst place6463/A 0.3493 ns (at most 0.32), ...
    ERROR coverage     1 of 2 items passed, 96 s
            error run: ... error: '__Vfork_1__sync' was not declared in this scope; ...
    ERROR mutants      0 of 1 items passed, 567 s
    ERROR ir           0 of 2 items passed, 626 s
            error drop/VDD: VDD is not in one piece; see the check grid
    PASS  slack        42 of 42 items passed, 253 s
    PASS  clocks       16 of 16 items passed, 506 s
    PASS  power        5 of 5 items passed, 626 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL vesoul_ltssm (not signed off): 23 passed; failed: coverage, mutants, grid, ir, lvs, electrical

Causes and fixes:

- grid, LVS and IR: the delay buffer of the ungated registers' tree in ``clk_core`` was fixed at a
  point found by arithmetic, which fell in the rowless channel between ROW_193_1 (ending at
  101.0 um) and ROW_193_2 (starting at 138.3 um). It had no rails and no tap. The buffers of the
  root and register-tree chains now take the nearest free site of a row (``978b788``).
- electrical: ``status_value[4]`` (an x1 scan flop) drives a net of about 100 um to six loads,
  which sign-off's extraction read at 349 ps of slew at SS against 320 ps, while the ECO stage's
  repair had read it under the limit. The ECO repair now keeps 15% of slew margin (``22cc27f``).
- coverage and mutants: Verilator could not compile the fork of the extra bench for coverage and
  mutants. The release of ``rst_core_n`` now runs in a process of its own (``3197f57``), and
  design, bench, coverage and mutants pass with it.

The own checks passed, apart from the hold goal that the clone did not yet hold (added at
``352d218``): the floorplan check, the scan shift of 16 chains and its bad case, the four-state
simulation, the clock report at SS, TT and FF in both modes, hold accounting (3.08%), SLVT
(5.9%), the integration trial at three corners in two modes, and the gated-reset simulation on
the synthesized netlist with its bad case (the bad netlist failed with ``MALFORMED_COUNT reads
00000005 in the first cycle after the core reset``).

Results of the first pass
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (``0edef87``)
     - first pass (``27dec30``)
     - goal
   * - standard-cell power (``power_mw - macro_power_mw``), TT, workload
     - 15.61 mW
     - 10.02 mW (-36%, -36% against release 1.1's 15.74)
     - at most 14.17 mW
   * - total power
     - 94.02 mW
     - 88.43 mW
     -
   * - standard-cell area without spares
     - 6,105.3 um2
     - 5,859.3 um2 (5,917.0 with 57.7 of spares; -4.3% against 6,119.4)
     - at most 5,935.8 um2
   * - hold buffers (share of standard-cell area)
     - 2,648 (4.43%)
     - 1,785 (3.08%)
     - at most 2.5%
   * - setup slack, SS, func
     - +34.3 ps
     - +9.8 ps
     - at least 0
   * - hold slack at SS, TT and FF (both modes)
     - +18.4, not run, +2.7 ps
     - +19.2, +11.8, +0.2 ps
     - at least 0
   * - ``clk_core`` skew and insertion, SS
     - 52.4 ps, 312.7 ps
     - 64.3 ps, 305.5 ps
     - at most 80 and 350 ps
   * - ``clk_scan`` insertion, SS (shift)
     - 333.2 ps
     - 326.7 ps
     - at most 350 ps
   * - clock-tree cells, clock gates
     - 918, 128
     - 252, 830
     -
   * - SLVT share
     - 5.8%
     - 5.9%
     - at most 35%

The split by class of the first pass:

::

    class                        cells        mW
    clock_tree_above_gates         252     3.993
    register_free                 1540     1.727
    register_gated                6416     1.678
    clock_gate                     830     1.277
    buffer                        3345     0.696
    logic                        23101     0.606
    hold_buffer                   1785     0.045
    spare                          560     0.000   (0.2 uW of leakage)
    standard cells                        10.021
    registers behind a gate: 6416 of 7956 (80.6%)

Against the estimate: registers fell from 7.16 to 3.41 mW (-3.75, estimate -2.7), the tree from
5.88 to 3.99 mW (-1.89, estimate -1.5), the gates cost +1.20 mW (estimate +0.7), and logic and
buffers fell from 2.43 to 1.30 mW (-1.12, estimate -0.3), because the stage registers no longer
drive their cones in bubbles. Standard-cell power came out at 10.02 mW against the estimate of
11.9. Of the saving, the evaluator's stage enables (an RTL change) account for about 2.1 mW of
register power (3.64 to 1.55 mW in ``u_core.u_evaluator``) and most of the logic's, and the gates
on existing enables for the rest.

Hold buffers by class (first pass, ``make check-hold``) against release 1.1:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - first pass
     - needed at FF
   * - scan
     - 1,780 (2.97%)
     - 124 (0.21%)
     - 0.05%
   * - macros
     - not in its record by count
     - 211 (0.36%)
     - 0.31%
   * - ports
     - not in its record by count
     - 269 (0.46%)
     - 0.27%
   * - other (same-domain functional paths)
     - not in its record by count
     - 1,180 (2.03%)
     - 1.38%
   * - total
     - 2,648 (4.42%)
     - 1,785 (3.08%)
     - 2.01%

The re-stitch in tree order and the repair at global route took the scan class from 2.97% to
0.21%. What is left is the other class: register-to-register paths inside ``clk_core`` between
gated and ungated leaves, whose skew rose from 52 to 64 ps with the gates. The recovery stage,
which removes the buffers that no corner and mode needs and downsizes cells with room, was not in
the first pass. It came with the third pass and the release run below, which met the goal at
2.44%.

Margin that closure left, endpoints within 10, 20 and 50 ps of their bound at SS and FF
(``make worst-paths``; the whole worst paths of the release run in
``runs/release_1_2_worst_paths.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - baseline (10 / 20 / 50 ps)
     - first pass (10 / 20 / 50 ps)
     - release run (10 / 20 / 50 ps)
   * - setup, func, SS
     - 0 / 0 / 36
     - 1 / 1 / 47
     - 1 / 1 / 35
   * - setup, shift, SS
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - hold, func, SS
     - 0 / 2 / 4,396
     - 0 / 1 / 5,373
     - 0 / 1 / 5,438
   * - hold, func, FF
     - 96 / 4,441 / 12,244
     - 87 / 5,599 / 12,626
     - 195 / 5,813 / 12,778
   * - hold, shift, FF
     - 101 / 4,455 / 12,688
     - 96 / 5,643 / 13,048
     - 202 / 5,854 / 13,483

The recovery spent some of the setup margin (worst +9.8 ps against +34.3, one endpoint under
10 ps) and moved hold endpoints towards their bound at FF, where hold repair now stops at the
bound instead of 10 ps above it on the scan hops.

Second release pass
-------------------

The clone of the first pass was advanced to ``22cc27f`` (the fixes above) and ``make route`` and
then ``make signoff`` ran in it at 12 threads. Every stage from synthesis was rebuilt, since the
stamps follow content and the settings had changed in between. Its incremental ECO route stopped
once on DRT-1231 and passed on the second attempt (439 and 952 s). The flow's own reports at the
ECO stage, on the extraction of the routed layout:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass, after the ECO repair
   * - setup WNS, ``clk_core``, SS
     - +7.9 ps
     - +5.5 ps
   * - hold WNS, func, over SS and FF
     - +0.1 ps
     - +1.0 ps
   * - hold buffers
     - 1,785 (3.08%)
     - 1,704 (2.94%)
   * - standard-cell area (with spares)
     - 5,917.0 um2
     - 5,908.6 um2
   * - ECO repair in the functional mode
     - 55 cells, 32 nets
     - 93 cells, 75 nets (the 15% slew margin)

Sign-off of the second pass ended SIGNOFF FAIL with 28 checks passed and one failed, slack:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 257 s
         fail hold/func/FF: -0.01949 ns (at least 0), status_value[5]$_DFF_P_/QN to
           u_core.u_ram_port.g_slice[0].u_ram/wd_in[5]; 1 of 17614 endpoints miss
         fail hold/shift/FF: -0.01949 ns (at least 0), the same path

Grid, LVS, IR, electrical, coverage and mutants, the first pass's failures, passed. Standard-cell
power was 10.09 mW, area without spares 5,850.9 um2 and setup +5.8 ps. The own checks passed
apart from the hold goal (2.94%).

The miss came from the ECO stage. Its design repair had upsized ``_29062_`` to ``INVx2`` and
split ``status_value[5]``, but the split net kept the extracted network of its old form. Timed on
that stale network (29.5 fF of wire), the path read +33.4 ps at FF, so hold repair left it. The
router made the net 7.3 fF, and the path read -19.5 ps. The ECO stage now estimates every net
that a repair has changed from its pins before it judges hold, and again after each round of hold
repair. On the same routed database it then read -23.0 ps, repaired it with 8 buffers and ended
at +1.0 ps. Since an estimate is still not the extraction, a closure pass follows the ECO route.
The layout is extracted again, hold is repaired on that extraction in both modes, and only what
changed is routed.

Recovery stage, trials on the second pass's routed database
-----------------------------------------------------------

``flow/recover.tcl`` ran on copies of the second pass's ``5_route.odb`` and ``5_route.spef``, at 3
to 6 threads, in three sessions (shift survey, functional recovery, shift check), followed by the
ECO stage's functional session. Each trial changed one rule and was judged on the same database:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers removed (func, put back in shift, net)
     - cells downsized
     - ECO design repair after it
     - hold buffers after the ECO's hold repair
   * - removal margin 10 ps
     - 189, 68, 121 (12.3 um2)
     - 736 (13.7 um2)
     - not run
     - about 2.74% (before the ECO)
   * - removal margin 2 ps
     - 376, 68, 308 (31.4 um2)
     - 736 (13.7 um2)
     - 89 slew violations, 125 buffers in 75 nets (+24.5 um2)
     - 1,398 (2.42%)
   * - removal margin 2 ps, slew level kept
     - 376, 68, 308 (31.4 um2)
     - 671 (10.1 um2)
     - 25 slew violations, 29 buffers in 20 nets
     - 1,398 (2.43%)

The shift mode binds most hold buffers. In the survey, 1,497 of the 1,698 buffers had less than
10 ps of hold left in that mode at some corner once their own delay was taken off, because
``scan_en`` is free there and every functional path is timed on ``clk_scan`` as well. With a
10 ps margin only about 200 buffers were candidates. A removal now stands where every path
through the buffer keeps 2 ps, since only the one net that takes over the loads is timed on an
estimate, and the closure pass repairs hold on the extraction after the route.

Without a slew rule the downsizing brought 66 more nets within the ECO stage's slew level (15%
below the kit's 320 ps), and the ECO then buffered them, which gave back more area than the
downsizing had saved. A downsized cell that drives a net over 272 ps now gets its old master
back, and no buffer is removed where the merged net would be over that level. Of the 671 cells
downsized, 420 changed only their threshold voltage (SLVT to LVT on paths with room), which keeps
SLVT where a path needs it.

Worst slack per corner and mode before and after the recovery (``reports/recover_summary.txt``
of the last trial, before the ECO):

.. code-block:: text

   mode   corner group     setup before  setup after  hold before   hold after
   func   ss     clk_core           3.8          3.8         18.1         18.1
   func   tt     clk_core         301.1        301.1          8.7          8.7
   func   ff     clk_core         355.2        348.4         -0.8         -0.8
   shift  ss     clk_scan        3600.2       3700.4         18.1         18.1
   shift  ff     clk_scan        4809.7       4865.3         -0.8         -0.8

   run time: survey 86 s, downsizing 253 s, hold buffers 9 s, functional session 388 s,
   shift session 101 s

The -0.8 ps at FF was there before the recovery (the ECO stage repairs it), and no endpoint lost
slack under the margins.

Third release pass
------------------

``make signoff`` ran from a clean clone of ``5c77547`` beside the locked files, at 12 threads.
While it was routing, the clone was advanced to ``e380abb``, which changed only
``flow/recover.tcl`` and ``flow/eco.tcl`` (the slew level of the recovery and the estimate of the
recovery's nets ahead of the ECO's design repair), so the stages from the recovery on ran that
code. The Makefile and every input of the earlier stages were the same in both commits. This pass
is therefore not a single run at one commit, and the release run below repeats it. It took
7,219 s, with the release run and a CI run beside it for the last hour.

The stages after routing, from the flow's logs:

.. code-block:: text

   recovery   downsized cells 661 (410 by threshold voltage only), 168 taken back, 9.9 um2
              hold buffers 1698, 370 removed and 1 put back in the functional mode,
              68 put back in the shift mode; removed 302, 30.8 um2
   eco_func   design repair and setup; hold round 1: 69 nets estimated, worst -23.2 ps;
              round 2: 76 nets estimated, worst +0.4 ps
   eco route  2513 nets routed, 0 violations, first attempt, 1,188 s
   closure    func and shift: worst hold +0.9 ps on the new extraction, nothing repaired,
              0 nets routed

Sign-off ended SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and record not
applicable), and every own check passed, the hold goal among them (1,403 buffers, 2.44%).

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - standard-cell power, TT, workload
     - 10.09 mW
     - 10.06 mW
   * - standard-cell area without spares
     - 5,850.9 um2
     - 5,811.1 um2
   * - setup, SS
     - +5.8 ps
     - +9.3 ps
   * - hold, FF
     - -19.5 ps
     - +0.9 ps
   * - hold buffers
     - 1,704 (2.94%)
     - 1,403 (2.44%)
   * - SLVT
     - 6.1%
     - 5.1%
   * - ``clk_core`` skew and insertion, SS
     - 69.4, 303.2 ps
     - 68.7, 303.0 ps
   * - ``clk_scan`` insertion, SS
     - 326.7 ps
     - 324.2 ps

Hold accounting of the third pass by class, shift mode at FF, where the most is needed:

.. code-block:: text

   class      buffers   area um2   share   needed here (shift ff)
   macros         129       13.2   0.22%      11.1 um2
   crossings        0        0.0   0.00%       0.0 um2
   scan            44        4.5   0.08%       3.5 um2
   ports          210       21.4   0.37%      21.2 um2
   other         1020      103.9   1.77%      82.0 um2
   total         1403      143.0   2.44% of 5868.8 um2 of logic cells

The port class now holds only what the shift mode needs, and most of the rest of the other class
is needed at TT or FF in one mode or the other.

Release run
-----------

``make signoff`` ran from a clean clone of ``72e779c`` beside the locked files, with an empty
build folder, at 12 threads. It took 7,641 s (2 h 7 min), sharing the machine with the third
pass's sign-off for its first 45 minutes. Every stage up to the clock trees gave the same files as
the third pass. The global-route and routed databases differed in their bytes, and the final DEF
was the same, with equal figures. Sign-off ended SIGNOFF PASS with 29 checks passed and antenna, rebuilt, levels, faults and
record not applicable. Lock passed, so ``tb/`` equals the locked testbench. Every own check passed,
and each bad-input case failed as expected. ``signoff run signoff/vesoul_ltssm.toml --release``
then ran in the same clone (``--out build/signoff/release``, 738 s) and ended SIGNOFF PASS with 30
checks, record among them. The figures written to ``runs/signoff.csv`` are this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (``0edef87``)
     - release run (``72e779c``)
     - limit or goal
   * - standard-cell power (``power_mw - macro_power_mw``), TT, workload
     - 15.61 mW
     - 10.06 mW (-36% against release 1.1's 15.74)
     - at most 14.17 mW
   * - total power
     - 94.02 mW
     - 88.46 mW
     -
   * - standard-cell area without spares
     - 6,105.3 um2
     - 5,811.1 um2 (5,868.8 with spares; -5.0% against 6,119.4)
     - at most 5,935.8 um2
   * - hold buffers (share of standard-cell area)
     - 2,648 (4.43%)
     - 1,403 (2.44%)
     - at most 2.5%
   * - setup slack, SS, func
     - +34.3 ps
     - +9.3 ps
     - at least 0
   * - hold slack at SS, TT and FF, both modes
     - +18.4, not run, +2.7 ps
     - +18.7, +10.5, +0.9 ps
     - at least 0
   * - ``clk_core`` skew and insertion, SS
     - 52.4, 312.7 ps
     - 68.7, 303.0 ps
     - at most 80 and 350 ps
   * - ``clk_scan`` insertion, SS (shift)
     - 333.2 ps
     - 324.2 ps
     - at most 350 ps
   * - SLVT share
     - 5.8%
     - 5.1%
     - at most 35%
   * - placed cells
     - 39,928 logic cells
     - 36,908 (35,222 logic, 283 clock tree, 1,403 hold buffers) and 560 spare cells
     -
   * - throughput, latency
     - 497, 9
     - 497, 9
     - 495 records per 1,000 cycles, 12 cycles

The split by class of the release run (``make power-breakdown``):

::

    class                        cells        mW
    clock_tree_above_gates         252     4.030
    register_free                 1540     1.723
    register_gated                6416     1.679
    clock_gate                     830     1.305
    buffer                        3366     0.677
    logic                        23101     0.602
    hold_buffer                   1403     0.039
    spare                          560     0.000   (0.2 uW of leakage)
    standard cells                        10.055
    registers behind a gate: 6416 of 7956 (80.6%)

The recovery's downsizing took 0.03 mW off the second pass's split (10.09 mW), and most of its
effect is on area. Its estimate in the plan of this record was about -30 um2. It gave -9.9 um2,
because cells within 50 ps of setup or 10 ps of hold in either mode, and every cell whose net
would come near the slew level, keep their size. The hold buffers fell by 302 (30.8 um2) in the
recovery and rose by 7 in the ECO's hold repair. Their estimate was 150 um2 once chains follow
the tree. They ended at 143.0 um2.

Hold at FF rests on +0.9 ps (``u_tx_fifo.u_regfile.g_slice[0].u_regfile/wdata_in[23]``, both
modes), since the ECO and closure passes repair hold on the extraction with no margin. Setup rests
on +9.3 ps at one endpoint. The margin counts above show 195 functional and 202 shift endpoints
within 10 ps of hold at FF, against 87 and 96 in the first pass, because the removals stop at
2 ps.

What was not run or is still open: the CI gate on unconstrained endpoints still reads the global
placement before the spares exist (``signoff/pending``). The removal margin of 2 ps rests on the
closure pass, which found nothing to repair in this run, so the margin was not tested against a
miss on the extraction.
