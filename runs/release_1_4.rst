Release 1.4
===========

Release 1.4 changes the timer calendar's arbiter so that a move of the fine wheel no longer takes
a record slot while arms arrive in every slot, and is a new implementation on the release 1.3
flow, outline, pins and pin order. The clock tree stage changed once, to get past a fault of the
tree builder.

Cause and fix
-------------

Release 1.3 kept the fine wheel on pace by giving each move its two macro cycles through an empty
issue slot whenever the one-entry arm buffer was full, which it is whenever arms arrive in every
slot. When all 32 ports train at once, each of the 64 records of the run arms ``T_POLL``, and at a
``FINE_TICK`` of 16 every move cost one record. The new arbiter starts every job on the phase on
which E5 requests arrive, keeps the buffered arms of one slot as a port mask into which later arms
of that slot merge, lets a buffered arm give way to an arm of another slot, lets the sweep go
first and fire a buffered arm of the slot that it reads, and asks for an empty slot only when a
move meets a buffered arm and an arrival of another slot (``667bcc9``). A lone arm of another
timer inside such a run then held back every later move. While a move waits, the buffered arm is
now written and the arrival takes its place (``38902c7``).

.. list-table::
   :header-rows: 1

   * - test
     - release 1.3 (``97b8145``)
     - ``667bcc9``
     - release 1.4
   * - ``tests/bench/vesoul_arm_run_tb.sv``, 64 arming records, fewest records in 1,000 cycles, six points of the tick
     - 491 to 492 (fail)
     - 500
     - 500
   * - the same beside window reads that keep a register request waiting
     - 472 to 473
     - 480
     - 480
   * - the same with a lone ``T_CFG`` arm at every fourth place of the run
     - 492 to 493 (fail)
     - 494 at place 20 (fail)
     - 499 to 500
   * - ``tests/bench/vesoul_wheel_load_tb.sv``, storm of arms of one timer, records
     - 188 and 6 empty slots (fail)
     - 0 and 0
     - 0 and 0
   * - ``make check-calendar``, adversary pass, records per 1,000 cycles
     - not run
     - not run
     - 437.6, one empty slot per move

The last row is the case that one buffer entry cannot absorb: when arms of two or more timers
alternate in every slot, the arm that a move displaces meets no arm of its own slot before the
next move. It misses the target of 495 and stands in ``signoff/pending``. The locked bench gives
497 records per 1,000 cycles and 9 cycles of latency, as before.

``make check-calendar`` drives the calendar alone with random and directed traffic against an
ideal wheel. Each of four scratch copies of the RTL failed it: absorb removed (``wheel 0 fired
valid 1 slot 127 generation 0 mask 00402800, expected ... mask 02402800 from the sweep``), merge
on the wrong slot, the sweep starting over a buffered arm of another slot, and the release 1.3
calendar (``fine move 1633 to slot 97 started 14 cycles after its tick``). Its one-timer pass
failed with the merge removed (``one timer of 3 slots asked for 999 empty phases, expected none``).

Reading of the changed plan
---------------------------

The changed plan was read on the requirements and the plan alone, and the five cases are the last
rows of the design review table. Two changed the documents' figures: one slot per move left empty
by arms of alternating timers, which is now stated as a miss, and a move 14 cycles after its tick
when the shared slot ahead of the empty one brings a window access. ``make check-calendar`` found
the same 14 cycles on its own, and on the release 1.3 arbiter 14 and 15, so the 13 stated since
release 1.3 was wrong there too.

Function checks
---------------

``signoff run signoff/vesoul_ltssm.toml --only lock,design,bench,coverage,mutants`` at
``51f7032``:

::

    PASS  bench        18 of 18 items passed, 443 s
    PASS  coverage     3 of 3 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 890 s
            note: survivor 5 (all): rtl/vesoul_calendar.sv:118: u_core.u_calendar.request[43] stuck at 0
            in 'request.slot == due_slot', in the logic of u_core.u_calendar.g_wheel[1].arrival_placed

Mutant 5 touches the coarse wheel only where a coarse move finds an arm of another slot in its
buffer, which needs coarse requests in every arrival phase since the previous coarse move, and no
input reaches it (``signoff/pending``). Mutant 28 survives as in release 1.3.
``make model`` gave no error: ``pipeline.m`` 3,475,464 states in 114 s with the new calendar,
``ts_exchange_strict`` 1,840,236 states in 145 s.

Release run
-----------

The first ``make signoff`` from a clean clone of ``667bcc9`` was stopped during synthesis when the
lone-arm case changed the RTL. The second, of ``38902c7``, stopped in the clock tree stage:

::

    [INFO CTS-0028]  Total number of sinks: 15.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 60.0 um.
    .../stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    5# cts::SinkClustering::findBestMatching(unsigned int)

``cfg_clk`` carried 15 clock gates, against 10 in release 1.3, and the builder clusters a gate tree
only above 10 gates. On that placed database the stage passed with groups of 15 and with groups of
10 (``clk_core`` skew 56.9 and 53.5 ps after repair). Groups of 10 can never exceed the gate count
of a tree that is clustered, so the stage now uses 10 (``b194122``).

``make signoff`` then ran from a clean clone of ``b194122`` beside the locked files, at 14 threads.
Before sign-off the clone was advanced to ``834cb64``, which changed only benches, the calendar
check's runs, documents and ``signoff/pending``; no input of a flow stage changed.

.. code-block:: text

   stage                     time      clk_core setup   hold (worst)    hold buffers
   placement                              +2.8 ps
   clock tree                 379 s        +11.1 ps         -42.3 ps          0
   global route                            +19.7 ps          +7.3 ps      1,412 (2.42%)
   detailed route           4,084 s        0 violations
   recovery                               +14.1 ps      FF +3.4 ps       1,170 (2.02%)
   ECO, functional                         45 cells changed, 29 nets
   ECO route                3,569 s        0 violations, 2,154 nets, in two attempts
   closure, functional                     +14.5 ps      FF +2.8 ps       nothing repaired
   clock pin ECO              138 s        no register on a trunk net, 0 nets

The recovery downsized 615 cells (357 by threshold voltage only) and removed 242 hold buffers
(24.7 um2), after 77 were put back for the shift mode. Cell area fell from 5,947.3 to 5,911.8
um2. The first ECO route attempt (836 s) stopped on ``[ERROR DRT-1231] Pin
u_core.u_issue.pending_wait\[1\]\[23\]$_DFFE_PP_/SE does not have access point``, as in release
1.3, and the second (2,733 s) routed every net. The views matched the layout at every corner
(``handoff_check``, 0.00 ps). The routed layout, with the spare clusters marked:

.. image:: release_1_4_layout.png

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 1097 s
    PASS  clocks       16 of 16 items passed, 1618 s
    PASS  mutants      2 of 2 items passed, 1868 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, ``make check-calendar`` among them. Then ``signoff run
signoff/vesoul_ltssm.toml --release`` in the same clone:

::

    PASS  ir           2 of 2 items passed, 796 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - standard-cell power, TT
     - 10.23 mW
     - 10.18 mW
   * - standard-cell area without spares
     - 5,855.1 um2
     - 5,861.8 um2
   * - hold buffers
     - 1,170 (2.02%)
     - 1,397 (2.41%)
   * - setup, SS
     - +14.5 ps
     - +21.8 ps
   * - hold, SS / TT / FF, both modes
     - +22.2 / +10.9 / +2.8 ps
     - +21.4 / +10.3 / +0.5 ps
   * - ``clk_core`` skew, ``clk_scan`` insertion, SS
     - 57.7 ps, 315.3 ps
     - 65.5 ps, 328.6 ps
   * - IR drop, worst clock slew at TT
     - 1.15%, 42.5 ps
     - 1.36%, 41.6 ps
   * - wire length
     - 311,926 um
     - 322,047 um

Setup fell from +21.8 to +14.5 ps, and the worst paths were not read against release 1.3's. Hold
at FF rests on +2.8 ps. Not checked here: the record rate under arms of alternating timers on the
full core (only on the calendar alone), and a coarse-wheel move that waits.
