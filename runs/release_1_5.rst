Release 1.5
===========

Release 1.5 changes one rule of the timer calendar's arbiter, so that a run of arms of one timer
loses no issue slot while timeouts or register requests take one slot in 16. It is a new
implementation on the release 1.4 outline, pins and pin order. Its first layout, on the release
1.4 flow, left 2.66% hold buffers against the goal of 2.5%. The flow of ``a266e8e`` then hung the
lane context macro's late clock pin on a nearer clock net on the routed layout and ran the
recovery, the ECO stage and the closure pass again, which left 2.23%, and that layout is signed
off.

Cause and fix
-------------

On release 1.4, a timeout's arm that arrived with a move of the fine wheel was held in the
calendar's buffer. The arms of the run that followed were of another slot, and the held arm gave
way to each of them, so it was still held at the next move. There the arriving arm of the run
neither merged with it nor fell on the current or next slot, the move waited, and the issue stage
left a slot empty. Now the calendar remembers the slot of the last arm of each wheel. An arriving
arm that repeats that slot takes the buffer, and the held arm is written in its place. The run
then merges in the buffer, which is empty again before the next move (``8cf7b07``).
``rtl/vesoul_issue.sv`` is unchanged.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.4 (``c48c366``)
     - release 1.5
   * - ``tests/bench/vesoul_timeout_run_tb.sv``, 48 arms of ``T_REC`` among 2,000 records while timeouts wait, shared slot moved by 0 to 15 slots, fewest records in 1,000 cycles
     - 465 at moves 2, 3 and 11 (fail), 467 at move 10
     - 468 at every move
   * - ``make check-calendar``, shared pass (a run of one timer with an arm of another timer or a window access at one arrival in 16, 96 segments)
     - 1 or 2 empty phases in 18 segments (fail)
     - none
   * - the same, a b a b a a a locked to the tick, eight phases
     - one empty phase in two moves at four phases, one per move at one
     - one empty phase in 500 moves at one phase
   * - the same, two timers in turn, fewest records in 1,000 cycles, alone and with a window access in one phase of 16
     - 437 and 405
     - 437 and 405
   * - ``tests/bench/vesoul_arm_run_tb.sv``, fewest records in 1,000 cycles
     - 500, 480 beside window reads
     - 500, 480 beside window reads
   * - the locked bench, ``bench_records_per_kcycle`` and ``bench_rx_to_tx_cycles``
     - 497, 9
     - 497, 9

The timeout-run bench moves the shared slot against the tick by ``PORT_CTRL`` writes whose actions
change nothing in ``DETECT`` or ``POLL_ACTIVE`` and take one slot each, because the start of the
timeouts alone always put the shared slot on the same few phases. It fails without its timeouts
(501 records in a window and no state change of ports 24 to 31). The shared pass of ``make
check-calendar`` fails on the release 1.4 calendar, and its adversary and mixed streams fail on a
scratch calendar that asks for an empty slot in every waiting phase (373 records in a window).

A reading of the changed plan on the requirements and the plan alone found no fault in the rule,
and four minor cases, now the last rows of the design review table. Two of them changed the
documents: the worst window of 1,000 cycles with arms of two timers is 437 records, or 405 while
requests wait, and the miss covers every run whose arms belong to two or more timers, since a a b a
b loses one slot every second move alone and a a b b does once the shared slot breaks its pairs.

Function checks
---------------

``signoff run signoff/vesoul_ltssm.toml --only lock,design,bench,coverage,mutants`` at
``729e24a``, with the timeout-run bench among the extra benches:

::

    PASS  bench        18 of 18 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  mutants      2 of 2 items passed, 377 s
            note: survivor 5 (all): rtl/vesoul_calendar.sv:122: u_core.u_calendar.request[43] stuck at 0
            in 'request.slot == due_slot', in the logic of u_core.u_calendar.g_wheel[1].arrival_placed

Lines were 99.4% and branches 98.8% (release 1.4: 98.7%), and mutants 28 of 30 and 20 of 20.
``make model`` gave no error at ``90a62de``:
``pipeline.m`` 3,475,464 states in 139 s and ``ts_exchange_strict`` 1,840,236 states in 157 s.
The pipeline model leaves the new rule out, since it applies only where an arm gives way, which
the model's size never reaches.

Release run
-----------

``make signoff THREADS=12`` ran from a clean clone of ``8cf7b07`` beside the locked files. During
the run the clone was advanced to ``729e24a``, which changed only benches, the calendar check,
documents and ``signoff/pending``. No input of a flow stage changed.

.. code-block:: text

   stage                     time      clk_core setup   hold (worst)    hold buffers
   placement                   96 s        +3.4 ps
   clock tree                 433 s       +17.9 ps         -44.2 ps          0
   global route             1,170 s       +17.9 ps         -14.9 ps      1,714 (2.91%)
   detailed route           4,330 s        0 violations
   recovery                                 +5.1 ps      FF -0.6 ps       1,555 (2.65%)
   ECO, functional                         73 cells changed, 52 nets
   ECO route                9,253 s        three attempts stopped on DRT-1231, then every net
   closure                                  +8.5 ps      FF +0.3 ps       1,559 (2.66%)

The recovery downsized 593 cells (327 by threshold voltage only) and removed 159 hold buffers
(16.2 um2), and put none back for the shift mode. Cell area fell from 6,013.3 to 5,984.7 um2.
The three incremental ECO route attempts (958, 1,288 and 2,380 s) each stopped on a pin without
an access point, each time another one, as in releases 1.3 and 1.4:

::

    [ERROR DRT-1231] Pin u_core.operation\[55\]$_SDFF_PP0_/SE does not have access point
    [ERROR DRT-1231] Pin u_core.u_evaluator.lane_current\[19\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_core.record_fom\[7\]$_DFFE_PP_/D does not have access point

The route of every net in a session of its own then ended with 0 violations (39,284 nets,
4,627 s). The closure pass changed two cells.

Hold buffers
------------

Global route inserted 1,465 hold buffers in the functional mode and 249 in the shift mode,
against 1,096 and 316 in release 1.4, and the recovery could remove only 159 of them. The
accounting by class on the recovered layout shows where they went:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.5, buffers (um2)
     - release 1.4, buffers (um2)
   * - macros
     - 272 (27.8)
     - 35 (3.6)
   * - scan
     - 59 (6.0)
     - 46 (4.7)
   * - ports
     - 197 (20.1)
     - 213 (21.7)
   * - other
     - 1,027 (104.8)
     - 876 (89.4)

Of the macro class, 183 buffers drive ``wd_in`` of the lane context macro. The clock tree stage
hung that macro's clock pin on the feed of a leaf 49.4 um away, against 8.6 um in release 1.4,
and estimated the pin 22.5 ps after the mean of the registers that drive it, inside its window of
30 ps. On the extraction at FF the pin's buffer alone took 73.6 ps, because it stood at the pin at
the end of a 49 um branch of a shared leaf feed:

::

    138.6 ^ clkbuf_3_4_0_core_clk_regs/Y (BUFx8_ASAP7_75t_SL)
     73.6  212.2 ^ macro_clock_buffer_3/Y (BUFx12f_ASAP7_75t_SL)
      3.4  215.6 ^ u_core.u_ram_lane.u_ram/clk (fakeram7_64x256)

The registers that drive ``wd_in`` are clocked at about 160 ps there, so the macro's clock came
about 55 ps after them. Two changes of the clock tree stage were tried on the placed database of
this run. A cost of 1 ps per um of distance, instead of 0.4, and a window of 15 ps chose the same
leaf. The buffer placed beside the leaf buffer, driving the line to the pin, was estimated at 53.1
ps after the drivers. Neither was taken. The pin was hung again on the routed layout instead, as
the last two sections tell.

First sign-off
--------------

After the closure pass the clock pin ECO moved nothing (0 nets), and the views matched the layout
at every corner (``handoff_check``, 0.00 ps).

::

    PASS  slack        42 of 42 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 1723 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed but one:

::

    FAIL hold_table: hold buffers take 2.66% of the standard-cell area, over the release 1.2 goal of 2.5%

That layout was therefore not signed off, and ``signoff run --release`` was not run for it.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - release 1.4
   * - standard-cell power, TT
     - 10.77 mW
     - 10.23 mW
   * - standard-cell area without spares
     - 5,929.2 um2
     - 5,855.1 um2
   * - hold buffers
     - 1,559 (2.66%)
     - 1,170 (2.02%)
   * - setup, SS
     - +8.5 ps
     - +14.5 ps
   * - hold, SS / TT / FF, worst of both modes
     - +14.7 / +8.2 / +0.3 ps
     - +22.2 / +10.9 / +2.8 ps
   * - ``clk_scan`` skew and insertion at SS (``make check-clocks``)
     - not kept (see below)
     - 57.7 ps, 315.3 ps
   * - IR drop, worst clock slew at TT
     - 1.15%, 37.8 ps
     - 1.15%, 42.5 ps
   * - wire length
     - 314,855 um
     - 311,926 um

Power and area grew with the 389 hold buffers more than release 1.4 kept, and the area without
spares is 6.6 um2 under its goal. Setup fell to +8.5 ps and hold at FF rests on +0.3 ps. The worst
paths were not read against release 1.4's. Not checked here: the record rate with timers mixed on
the full core (only on the calendar alone), and a coarse-wheel move that waits.

This record first gave 57.1 ps of skew and 290.6 ps of ``clk_scan`` insertion at SS for this
layout. Neither figure can be traced to a report of the run, whose final database and check logs
the second sign-off below overwrote. ``scripts/clock_report.tcl`` on this run's closure database
with its ECO extraction reads 63.4 ps and 342.2 ps (``clk_scan``, SS), against 67.4 ps and
343.7 ps on the final layout below.

Clock pin ECO on the routed layout
----------------------------------

The lane context macro's pin was then hung again on the routed layout, where the arrivals are
read from the extraction and only the changed nets are estimated (``a266e8e``). The clock pin ECO
(``flow/clock_eco.tcl``) now takes each macro clock pin that arrives at FF more than 30 ps after
the mean of the registers that drive it. It tries each ungated clock net of the same root that
has a pin within 25 um of the macro's buffer. The pin takes the net that comes nearest 5 ps ahead
of that mean, with 0.4 ps for each um, while the setup slack into the macro at SS stays above
20 ps. Tried first by hand on this run's closure database, the estimates agreed with the
extraction: the current feed read 192.3 ps at FF against 185.5 ps extracted.

::

    u_core.u_ram_lane.u_ram/clk   clknet_3_4_0_core_clk_regs   33.3 ps after its drivers,
        moved to clknet_leaf_40_core_clk (4.3 um), 2.0 ps after them on estimates
    candidates at FF (arrival, setup into the macro at SS):
        clknet_leaf_40_core_clk      4.3 um   154.1 ps   54.0 ps
        clknet_leaf_33_core_clk     12.3 um   152.6 ps   55.7 ps
        clknet_3_3_0_core_clk       17.8 um   150.0 ps   44.6 ps
        clknet_3_4_0_core_clk_regs  51.1 um   192.3 ps  107.6 ps   (the feed of the first layout)

No other pin was over 30 ps: the port slice 0 macro was 25.9 ps after its drivers, slice 1
23.1 ps and the others 19.5 ps or less. The stage routed the two changed nets with 0 violations
in 2,562 s. On the extraction of its layout the lane macro's pin arrives at 150.7 ps at FF,
34.8 ps earlier, and the worst hold slack through ``wd_in`` at FF is +47.5 ps with the delay
cells still in place, where the worst into the macro's inputs was +1.0 ps before.

The stage of ``a266e8e`` also printed the worst setup and hold of the layout for each trial,
meant to refuse a net that costs slack elsewhere. That test read the first path found over all
path groups, which is not ``clk_core``'s, and gave 58.5 ps and 10.0 ps for every trial, so it
refused nothing. The stage's own summary after the move read ``clk_core`` hold at -3.3 ps and
setup at +5.7 ps on estimates. On the extraction of its layout, which the second recovery round
reads, they were +0.3 ps at FF and +9.0 ps at SS. From ``af3bb12`` the stage takes the worst
over every path group and only prints it. Run at that commit on the same closure database at 12
threads as far as its choice, it chose ``clknet_leaf_40_core_clk`` again; the rest of the chain
was not run at that commit.

Second recovery round
---------------------

``make round2`` runs the recovery, the ECO stage and the closure pass again on the clock pin
ECO's layout, with the same scripts and rules, in ``round2/`` under the build folder, and the
final database comes from it. In the release clone, advanced from ``729e24a`` to ``a266e8e``,
``make signoff THREADS=12`` redid only the clock pin ECO, that round, the finish, the views and
sign-off.

.. code-block:: text

   stage                     time      clk_core setup   hold (worst)    hold buffers
   clock pin ECO            2,562 s        +5.7 ps      -3.3 ps (est.)    1,559 (2.66%)
   extraction                  53 s
   recovery                 1,022 s        +9.0 ps      FF +0.3 ps       1,301 (2.23%)
   ECO                        342 s        +9.0 ps      FF +0.3 ps       1,301
   ECO route                2,650 s        720 nets, 0 violations, one attempt
   closure                    223 s        +9.3 ps      FF +1.0 ps       1,302 (2.23%)
   closure route            1,320 s        2 nets, 0 violations

The recovery removed 258 hold buffers (26.3 um2) and put none back for the shift mode; 214 of
them lay within four cells of the lane macro's inputs, 37 before other macros and 7 before
registers. On the path into ``wd_in[235]``, for one, ``hold6985`` before the NOR gate went and
``hold6986`` at the pin stayed. The 183 delay cells right at ``wd_in`` stayed, so the accounting by class, which classes a buffer by its loads, still
puts 270 buffers in the macro class. The recovery also downsized 84 cells (43 by threshold
voltage only) after taking back 86. The ECO stage changed 49 cells in the functional mode (7 new
or resized, 12 nets) and none in the shift mode, and the closure pass changed 2.

Sign-off
--------

The views matched the layout at every corner (``handoff_check``, 0.00 ps). The routed layout,
with the spare clusters marked:

.. image:: release_1_5_layout.png

::

    PASS  slack        42 of 42 items passed, 1020 s
    PASS  clocks       16 of 16 items passed, 1457 s
    PASS  mutants      2 of 2 items passed, 1771 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed: ``PASS hold_table: 1302 hold buffers, 2.23% of the standard-cell area
inserted``. ``signoff run signoff/vesoul_ltssm.toml --release`` in the same clone then gave
``SIGNOFF PASS vesoul_ltssm: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
Release 1.5 is signed off at ``a266e8e``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - first layout
     - release 1.4
   * - standard-cell power, TT
     - 10.73 mW
     - 10.77 mW
     - 10.23 mW
   * - standard-cell area without spares
     - 5,901.9 um2
     - 5,929.2 um2
     - 5,855.1 um2
   * - hold buffers
     - 1,302 (2.23%)
     - 1,559 (2.66%)
     - 1,170 (2.02%)
   * - setup, SS
     - +9.3 ps
     - +8.5 ps
     - +14.5 ps
   * - hold, SS / TT / FF, worst of both modes
     - +14.4 / +8.2 / +0.5 ps
     - +14.7 / +8.2 / +0.3 ps
     - +22.2 / +10.9 / +2.8 ps
   * - ``clk_core`` skew and ``clk_scan`` insertion at SS (``make check-clocks``)
     - 67.4 ps, 343.7 ps
     - not kept
     - 57.7 ps, 315.3 ps
   * - IR drop, worst clock slew at TT
     - 1.15%, 37.8 ps
     - 1.15%, 37.8 ps
     - 1.15%, 42.5 ps
   * - wire length
     - 314,342 um
     - 314,855 um
     - 311,926 um

Hold at FF rests on +0.5 ps (``rx_record[130]`` to ``u_core.record_repeat[2]``, both modes), and
setup at SS on +9.3 ps (``u_core.u_evaluator.stage2[49]`` to ``stage3_summary[3]``).
``clk_scan`` insertion at SS is 343.7 ps against the limit of 350, with ``port_words[81]`` of
the evaluator the latest register; the first layout read 342.2 ps on its closure database, so
the clock pin ECO did not cause it. The first layout's hold buffers take 2.66% and this layout's
2.23%, so the move of one macro clock pin was worth 257 hold buffers.
