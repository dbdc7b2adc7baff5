Release 1.6
===========

Release 1.6 is the RTL, constraints and floorplan of release 1.5, built by the flow of
``8e2fba4``. That flow differs from release 1.5's in two mended stages (runs, release 1.5 clean
rebuild):

- the recovery reads the extraction again once its removals are done, and takes back the removed
  buffers on the worst path of any endpoint that fell under its setup floor or hold margin;
- each incremental route first removes the wires of every net whose wire ends on one of its pins
  at a router worker's edge, away from the pin's access points.

Release 1.6 is the first layout of this RTL that ``make signoff`` has built to the end from a
clean checkout.

Clean runs
----------

Two clones of ``8e2fba4`` were made beside the locked files, each with an empty build folder. They
ran side by side on this machine (15 cores), both started at 10:44 UTC:

- ``make signoff THREADS=8`` ended at 15:41 UTC with exit status 0;
- ``make signoff THREADS=7`` ended at 16:10 UTC with exit status 0.

No stage was started by hand. ``signoff run signoff/vesoul_ltssm.toml --release`` then ran in
each clone. The run at 8 threads is the release of record: its layout, views and figures are
release 1.6's.

.. code-block:: text

   stage                         8 threads   7 threads   result (both runs)
   global place, place               195 s       190 s   clk_core +3.4 ps
   clock tree, both modes            283 s       288 s   +17.9 ps, hold -44.2 ps before repair
   global route, both modes          803 s       848 s   0 overflow, 1,714 hold buffers (2.91%)
   detailed route                  3,545 s     3,962 s   0 violations, 315,201 um, 466,115 vias
   recovery                          577 s       547 s   593 downsized, 159 removed, 0 taken back
   ECO, both modes                   203 s       197 s   73 cells changed, 52 nets
   ECO route                       2,246 s     2,532 s   1,990 nets, 165 of them cut, 1 attempt, 0 violations
   closure, both modes               174 s       167 s   +15.4 ps, hold +1.9 ps, 1,561 buffers (2.66%)
   closure route                   1,649 s     1,817 s   159 nets, 153 of them cut, 0 violations
   clock pin ECO and its route     1,839 s     2,087 s   lane macro pin to clknet_leaf_40_core_clk, 145 nets cut
   round 2 recovery                  514 s       474 s   251 removed, 1 put back, 0 taken back
   round 2 ECO, both modes           150 s       163 s   22 cells changed, 4 nets
   round 2 ECO route               1,829 s     2,029 s   794 nets, 141 of them cut, 1 attempt, 0 violations
   round 2 closure, both modes       155 s       141 s   +15.4 ps, hold +1.4 ps, 1,311 buffers (2.24%)
   round 2 closure route           1,603 s    1,832 s   144 nets, 142 of them cut, 0 violations

The times are those of each stage's log, and a stage of two sessions counts both. The recovery
and the closure count the extraction before them. Every incremental route ended in its first
attempt, so no blocked-pin attempt and no route of every net ran. The clock pin ECO's summary line reads ``clock eco route: 2 nets
routed, 0 violations``: it counts only the two nets that the move changed, not the 145 cut nets
routed with them. The second round's recovery took nothing back for a fallen endpoint, and put
back one buffer at once and none for the shift mode.

Thread count
------------

The two runs wrote routed databases that differ in their bytes. Their extractions after the
detailed route, after each round's ECO route and of the final layout are equal line by line
below the header, which holds the date, and so is the final DEF. Every stage and sign-off figure
that the runs printed is equal. The detailed route of the run at 8 threads wrote a database equal byte
for byte to that of the clean rebuild of release 1.5 at 12 threads (runs, release 1.5 clean
rebuild). On this machine the thread count therefore changes neither the routed layout nor the
pins that an incremental route meets, and both runs tested the mended flow on one layout. The
layouts of the machines where ``e9eb5cb`` stopped had parted from this one by their first ECO
route, for a cause that the thread count does not explain on this machine and that was not
found. The mended recovery has not
been run on such a layout.

Stages judged on estimates
--------------------------

``flow/recover.tcl``, ``flow/eco.tcl`` and ``flow/clock_eco.tcl`` were read for every stage that
judges a change on estimates and then checks endpoints against a floor:

- **Functional recovery.** It judges each removal at the buffer's driver and loads, then reads the
  extraction again, takes back removals on fallen paths and checks every endpoint (mended at
  ``9630589``).
- **Shift recovery.** It judges each removal at the driver and loads against the survey's slacks,
  and then checks every endpoint against the survey on the timing that the judgement left. An endpoint that leaves the driver by another load, under 2 ps of
  hold already, is judged there only through the driver's worst path, so it can lose more than
  0.5 ps and stop the check. This was found by reading, not seen in a run, and is listed in
  ``signoff/pending`` (``recovery_shift_judgement``).
- **ECO stage and closure pass.** Each estimates the nets that it changed, repairs hold until the
  worst hold slack on those estimates is at least 0, and stops the flow if hold still misses
  after three rounds. Judgement and
  check read the same timing, so the check cannot disagree with it. The routed wires then differ
  from the estimates, and only the next extraction (closure pass) or sign-off (after the closure
  route) times them.
- **Clock pin ECO.** It judges each trial on estimates, by the setup slack into the macro against
  the flow's setup margin. It checks no endpoint afterwards, and the second round's recovery, ECO
  stage and closure pass time the moved layout on its extraction.

Sign-off
--------

The run at 8 threads. The views matched the layout at every corner (``handoff_check``, 0.00 ps).
The routed layout, with the spare clusters marked:

.. image:: release_1_6_layout.png

::

    PASS  slack        42 of 42 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 737 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1145 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, among them ``PASS hold_table: 1311 hold buffers, 2.24% of the
standard-cell area inserted`` and ``PASS check-clocks: skew and insertion delay within the
targets in both modes at ss tt ff``. The two ``FAIL`` lines in the output are those of the
bad-input cases (``check-scan-bad``, ``check-gate-reset-bad``), each beside its ``PASS ...: the
check failed as expected``.

``signoff run signoff/vesoul_ltssm.toml --release`` in the same clone then gave
``SIGNOFF PASS vesoul_ltssm: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

The run at 7 threads gave ``SIGNOFF PASS vesoul_ltssm: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` and every own check, and ``--record`` wrote the same
``runs/signoff.csv`` as the run at 8 threads. Its output differs from the other's only in the
order of the lines that checks running side by side print. ``signoff run
signoff/vesoul_ltssm.toml --release`` in its clone then gave ``SIGNOFF PASS vesoul_ltssm: 30 passed; not applicable: antenna,
rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - standard-cell power, TT
     - 10.73 mW
     - 10.73 mW
   * - standard-cell area without spares
     - 5,902.5 um2
     - 5,901.9 um2
   * - hold buffers
     - 1,311 (2.24%)
     - 1,302 (2.23%)
   * - setup, SS
     - +15.7 ps
     - +9.3 ps
   * - hold, SS / TT / FF, worst of both modes
     - +16.6 / +9.4 / +1.5 ps
     - +14.4 / +8.2 / +0.5 ps
   * - ``clk_core`` skew and ``clk_scan`` insertion at SS (``make check-clocks``)
     - 64.3 ps, 341.4 ps
     - 67.4 ps, 343.7 ps
   * - IR drop
     - 1.15%
     - 1.15%
   * - wire length
     - 314,347 um
     - 314,342 um

Setup at SS rests on +15.7 ps (``u_core.u_evaluator.stage2[49]`` to ``stage3_summary[3]``, the
path that bound release 1.5). Hold at FF rests on +1.5 ps in the shift mode (``rx_data[133]`` to
``rx_fifo_write_data[133]``) and +2.5 ps in the functional mode (``u_core.operation[59]`` to
``u_core.u_evaluator.stage1[59]``). ``clk_scan`` insertion at SS is 341.4 ps against the limit of
350. Figures that involve a macro rest on the typical-only SRAM views with a 10% derate and are
estimates.
