Sixth full pass (release)
=========================

The sixth pass is the release run. ``make signoff`` ran from a clean clone of ``28e3ed8`` with an
empty build folder at 12 threads, through synthesis, placement, the clock trees, routing, the ECO
stage, the final database, the GDS and the views. The flow inputs are those of the fifth pass
(``034ece6``), and the final DEF came out byte for byte equal to the fifth pass's (MD5
``5585f4c304db5334ab428ae1ffddaba8`` for both), so the pinned thread count repeats a layout exactly.

The sign-off run of that invocation was stopped three minutes in, before its verdict, and the clone
was advanced to ``5a26264``. The commits in between add the timer cases and the mutant tests of
the testbench, state the transmit FIFO depth and the ``L1`` exit duty in the documents and narrow
the pending list. None is an input of a flow stage. ``make signoff`` then ran again in the same
clone: every stage was up to date by the content of its inputs, and the whole ``signoff run
--record`` and the own checks ran on the same database at ``5a26264``.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis to detailed placement
     - 9 minutes
   * - clock trees in both modes, global route in both modes
     - 25 minutes
   * - detailed route, 0 violations
     - 82 minutes
   * - extraction, ECO in both modes
     - 5 minutes
   * - ECO route: attempt 1 stopped on DRT-1231, attempt 2 routed 3 nets with 0 violations
     - 45 minutes
   * - final database, GDS, picture, views, reports
     - 22 minutes
   * - sign-off and own checks at ``5a26264``
     - 1,530 s
   * - whole invocation, both parts
     - 13,010 s

The ECO stage repeated the fifth pass: one buffer on the one net over the slew limit in functional
mode, nothing in shift mode, and DRT-1231 on an untouched net in the first incremental route.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 456 s
    PASS  bench        18 of 18 items passed, 475 s
    PASS  clocks       16 of 16 items passed, 1082 s
    PASS  gatesim      24 of 24 items passed, 1392 s
    PASS  mutants      2 of 2 items passed, 1510 s
    SIGNOFF PASS vesoul_ltssm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed: the floorplan check, the scan shift of 16 chains, four-state
simulation, the clock report at SS, TT and FF in both modes, hold accounting (4.43% of
standard-cell area inserted), SLVT (6.1%) and the integration trial at three corners and two
modes. The floorplan check and the scan shift simulation read the placed database
(``3_place.odb``), before the clock trees, the 1,780 hold buffers of the scan class and the ECO
stage, and the four-state simulation reads the RTL. The others read the final database. The
scan shift simulation has since been moved to the final database, and passed there on the
release database of the release 1.1 run (Release 1.1 ECO). ``runs/signoff.csv`` from this run equals the fifth pass's.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - sixth pass
   * - setup slack, func, SS / TT / FF
     - +14.4 / +207.4 / +267.5 ps
     - +14.4 / +207.4 / +267.5 ps
   * - hold slack, func and shift, FF
     - +6.2 ps
     - +6.2 ps
   * - mutants caught, all / control
     - 28 of 30, 17 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 99.6%, 99.0%
     - 99.7% (1,366 of 1,370), 99.2% (597 of 602)

The testbench changes account for the mutant and coverage figures. Survivor 3 (lane window owner)
is caught by ``test=registers``, 28 (an inverted write clock of the transmit register file) by a
``rst_pcs_n`` that lands in the second half of a core cycle which writes a command
(``test=resets``), 92 (the Gray copy of the transmit read pointer) by the stalled transmit FIFO
holding exactly 128 commands (``test=backpressure``), and 102 and 103 (the decided bit and the
settle wait of the issue stage) by the new cases of ``test=timers``.

The timer cases were each shown to fail on a copy of the RTL without the mechanism they cover,
with two exceptions. The case of a port-context write in flight at the decision checks only the
two sides that the specification fixes, and it still passes with the write hold or the settle wait
removed, because both only change writes inside an eight-cycle window whose order the
specification leaves free. A wheel write that meets the sweep of its slot in one cycle is not told
apart at the ports from one a cycle later, so that order is not checked. Both stay in
``signoff/pending``.

``clk_pcs`` arrival after the tree
----------------------------------

The rise of the ``clk_pcs`` arrivals during the clock-tree stage was traced on the fifth pass's
placement by reporting the trees after each step of ``flow/cts.tcl`` (a copy with reports added,
two threads, outside the flow):

.. list-table::
   :header-rows: 1

   * - after
     - ``clk_pcs`` mean arrival, SS (ps)
   * - the root delays
     - 280.7
   * - hanging the macro clock pins on leaves
     - 285.7
   * - ``clk_scan`` branches, constraints read again, setup and hold repair
     - 285.3
   * - detailed placement
     - 305.7

The repair moves nothing. The detailed placement at the end of the stage does: the six root delay
buffers of ``clk_pcs`` are inserted on the location of the root mux, where the estimate gives them
no wire, and legalization spreads them over about 6 x 3 um. Putting them back on the mux in the
legalized database brings the mean to 292.5 ps, so 13.3 ps of the rise comes from the delay chain
and the rest from tree cells and registers moved by legalization. ``clk_cfg`` rises 4.6 ps in the
same way. Legalizing each delay buffer before the next one is measured would let the padding see
the rise. The layout meets its insertion limit without that (313.8 ps at SS against 350 ps), and
the flow was not changed for the release.

Release bars
------------

``signoff run signoff/vesoul_ltssm.toml --release`` then ran on the same build from the clone
advanced to ``7f61162``, which adds the records of this run to ``5a26264``::

    PASS  gatesim      24 of 24 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1161 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of ``7f61162`` with an empty home folder.

Estimate against extraction
---------------------------

``make correlation`` (``flow/correlation.tcl``, run by hand with the Makefile's settings at four
threads, after sign-off) compared the global-route estimate with the extraction of the routed
layout, on the worst 100 setup endpoints per group at SS in functional mode::

    group     paths     mean    worst     best
    clk_core    100     13.0    -10.1     35.3
    clk_cfg     100     12.7      4.4     23.8
    clk_pcs     100      5.5     -4.7     17.9

The extraction reads 13.0 ps better than the estimate on average for ``clk_core``, and at most
10.1 ps worse on one path, within the 20 ps setup margin that the repairs before routing keep.

Nothing else of the chain was left out.
