Release 1.3
===========

Release 1.3 repairs four defects of the RTL of release 1.2 (``72e779c``) and is a new
implementation of the repaired RTL on the release 1.2 flow, outline, pins and pin order. This
record gives each defect with its cause, the fix and the test that shows it, the two readings of
the changed plan, and the layout runs.

Defects and their tests
-----------------------

Each test below was run on the RTL of ``72e779c`` and failed there, and passes on the repaired
RTL.

.. list-table::
   :header-rows: 1

   * - defect
     - fix
     - test and its result on ``72e779c``
   * - A lone ``rst_pcs_n`` reached the transmit FIFO's restart term and its ``restarted`` flop through paths of different delay, so the write pointer could miss its restart. A lone ``rst_core_n`` reached the receive port's drop enable, which increments ``DROP_COUNT`` and its Gray copy, asynchronously to ``clk_pcs``.
     - The link and FIFO resets pass through two flip-flops on the receiving clock after their synchronizer (four on the core side of the AXI handshake), so their assertion is synchronized too.
     - ``make check-reset-race``, cases ``tx_fifo`` (``134 commands sent after the pcs reset with none formed``) and ``drop_count`` (``DROP_COUNT reads 6 after 5 records dropped in a second core reset, 0 before it``)
   * - The link resets entered the CSR's decode, local write, ISSUE and WAIT transitions, ``op_valid`` and ``op_cancel``, and the AXI slave's completion, asynchronously to the clock of the logic.
     - The same synchronized copies.
     - ``make check-reset-race``, cases ``issue_slot`` (``read of 0000 not served within 1000 clk_cfg cycles``), ``counter_clear`` (``REC_COUNT reads 4 after a clear cut by rst_cfg_n, expected 0 or 20``) and ``axi_pending`` (``no B response within 1000 clk_cfg cycles of the core reset``)
   * - The fine wheel fell behind while arms arrived on most issue slots, because the arm buffer was refilled as it emptied and every cycle that the sweep waited was lost to every timer.
     - A sweep that waits behind a full arm buffer asks the issue stage once for an empty slot.
     - ``tests/bench/vesoul_wheel_load_tb.sv``: ``T_L1 took 6812 core cycles beside 30 re-arming ports, expected at most 6520``
   * - ``s_axi_awready`` or ``s_axi_wready`` stayed 1 through a core reset for the second half of a write.
     - All three ready registers are cleared by the link reset at the first ``clk_cfg`` edge and wait for the link, and a transaction held while the core resets is refused with ``SLVERR`` once served.
     - ``tests/bench/vesoul_axi_reset_tb.sv``: ``BENCH FAIL: 32 errors``, for example ``address first, reset over 4 core cycles: ready during the core reset (awready 0 wready 1 arready 0)``

A zero-delay simulation does not show the races of the first two rows, and sign-off's crossing
check does not tell them apart either. On ``72e779c``'s netlist and on the repaired one its table
(``crossings/crossings.tsv``) lists the reset ports only as far as the reset synchronizers'
stages, and it does not judge reset-domain crossings. The reset race check therefore drives
the block through its ports, lets a reset port fall a few tens of picoseconds before an edge of
the receiving clock, and holds chosen nets of the receiving logic at their old value until 20 ps
after the edge, as a later arrival of the reset there would. With the forcing removed, all five
cases pass on ``72e779c`` too. On the repaired RTL the copies change only at clock edges, so the
forced windows see no change.

Readings of the changed plan
----------------------------

The plan and Vesoul-LTSSM interface with the two changes were read twice on the requirements and
those documents alone, by readers who had no part in the changes. The thirteen cases are rows of
the design review table. Three of them changed the RTL:

- With the assertion synchronized on both sides, a pulse of about 1 ns at ``rst_pcs_n`` released
  the core side of the receive FIFO before the pcs side entered reset. Every reset synchronizer
  now holds its reset for at least eight cycles of its clock after the assertion.
  ``tests/bench/vesoul_short_reset_tb.sv`` sweeps short pulses over a ``clk_pcs`` period in
  mid-traffic. Without the hold, three of its 30 pulses failed
  (``REC_COUNT reads 00000048 after the pulse, expected 00000018``).
- A short ``rst_core_n`` could end the CSR's own reset before its four-stage copy of the link
  reset arrived. The hold covers it. The bench's 88 pulses around a write of ``NFTS`` passed
  without the hold as well, since the CSR takes the request toggle while it is held in reset.
- With the hold on the pcs ports' own reset, credits that the aggregator may give from the third
  cycle after ``rst_pcs_n`` rises were lost. That synchronizer has no hold. The bench gives one to
  five credits at the earliest cycle after a short pulse. With the hold there, every one of its
  30 cases failed (``0 commands sent after the first credits, expected 3``).

The others changed the documents: a minimum pulse of 1 ns at a reset port, the arrival of a reset
in another domain as two or three cycles, the record rate with slots left empty for a sweep (437
per 1,000 cycles at a ``FINE_TICK`` of 16 under arms in every slot), the bound of a late move,
and ``FINE_TICK`` below 16. ``tests/bench/vesoul_wheel_load_tb.sv`` gained arms in every issue
slot across ticks, a timeout in the shared slot and further ``PORT_CTRL`` actions at a held sweep.
Its checks were each seen to fail on a scratch copy of the RTL with the repair broken.

Function checks
---------------

``signoff run signoff/vesoul_ltssm.toml --only lock,design,bench,coverage,mutants`` at
``5dd9204``:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        18 of 18 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 311 s
            note: survivor 28 (all): rtl/vesoul_regfile_tx.sv:13: ... clk inverted at pin wclk of
            u_tx_fifo.u_regfile.g_slice[0].u_regfile

The locked bench still gives 497 records per 1,000 cycles and 9 cycles of latency. Mutant 28
survives because the transmit FIFO's write side now changes only at the rising edge, so a write
clock inverted inside the register file has no effect at the ports (``signoff/pending``).

Trial pass
----------

``make signoff`` ran from a clean clone of ``d60146f`` (the reset fix without the hold and
without the calendar change), at 6 threads, to see the flow with the changed netlist. The clock
tree stage stopped:

::

    [ERROR ODB-0360] Attempt to change the orientation of FIRM instance clk_core_registers_delay_06842
    Error: cts.tcl, 686 ODB-0360

``insert_buffer`` appended a number to the buffer name that the delay chain of the ungated
``clk_core`` registers gave it, so the lookup by name failed, and the fallback took the first
buffer of the chain again, which was already fixed. This netlist was the first to need two
buffers there. The new buffer is now found as the driver of the pin that it feeds (``c312f76``).
From the clock tree on, the trial reached detailed routing:

.. code-block:: text

   stage            clk_core setup   clk_core hold   hold buffers
   clock tree           +20.7 ps        -53.2 ps        0
   global route         +20.1 ps         +7.9 ps     1,598 (2.78%)

It was stopped in the second iteration of detailed routing, after the RTL had changed twice, to
give its cores to the release run.

Release run
-----------

``make signoff`` ran from a clean clone of ``545e18e`` beside the locked files, at 8 threads.
During routing the clone was advanced to ``99c1e2b``, which changed only benches, documents,
``signoff/pending`` and the sign-off configuration (the crossing entries' ``gated_by`` names and
the extra benches). No input of a flow stage changed. An earlier run of the same crossing check
on this run's placed database failed three synchroniser entries, because the FIFO reset copies
and the core reset's hold flops now clear synchronizer stages; with those names listed it passed
9 of 9.

Stage times and figures from the flow's reports:

.. code-block:: text

   stage                     time      clk_core setup   clk_core hold (SS)   hold buffers
   global route            1,203 s         -11.2 ps          -24.0 ps        1,648 (2.82%)
   detailed route          6,586 s         0 violations
   extraction, SS/TT/FF                    +19.0 ps          +26.2 ps, FF -0.3 ps
   recovery                  865 s         +19.0 ps          FF -0.3 ps      1,352 (2.33%)
   ECO, functional           182 s         +13.5 ps          FF +0.7 ps      88 cells changed
   ECO route             7,349 s         0 violations, 2,139 nets, in two attempts
   closure, functional                   +20.7 ps          FF +0.4 ps      nothing repaired

The recovery downsized 606 cells (345 by threshold voltage only) and removed 299 hold buffers
(30.5 um2), after 45 were put back for the shift mode. Standard-cell area fell from 5,955.3 to
5,913.1 um2.

The first attempt of the ECO route stopped after 3,245 s on a pin without an access point:

::

    [ERROR DRT-1231] Pin u_core.u_evaluator.stage5_lane\[208\]$_DFF_P_/SI does not have access point

The second attempt (4,104 s) destroyed that pin's net as well and routed all 2,139 nets with 0
violations.
The closure pass found nothing to repair, and the views' timing matched the layout at every corner
(``handoff_check``, 0.00 ps). The routed layout, with the spare clusters marked:

.. image:: release_1_3_layout.png

Sign-off
--------

Sign-off failed the structure check:

::

    FAIL  structure    6 of 7 items passed, 65 s
            fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven":
            u_core.u_evaluator.u_consensus.g_entry[3].u_gate.gate_clone_0.CLK,
            u_core.u_evaluator.u_consensus.g_entry[50].u_gate.gate_clone_0.CLK

The same six summary registers (``g_entry[3].entry_value`` and ``g_entry[50].entry_value`` bits)
fail two more checks:

::

    FAIL  crossings    7 of 9 items passed, 498 s
            fail clocked/func: 6 registers whose clock pin can switch and takes no clock of the SDC: ...
    FAIL  equiv        5 of 6 items passed, 509 s
            fail clocks: 6 of 8022 registers' clocks and edges differ from the synthesised netlist: ...

and they also fail ``constrained`` (their clock pins have no clock, 14 endpoints unconstrained in
the functional mode and 23 in shift). The ``clocks`` check (14 of 16) failed on another cause, the
clock slew at one register, which the second run shows too (below). The ``rtl`` check failed too:

::

    FAIL  rtl          3 of 6 items passed, 1344 s
            fail registers: 1145 of 7991 registers' next states differ from the RTL: u_core.u_issue.pending_wait[0], ...
            fail clocks: 6 of 7950 registers' clocks and edges differ from the RTL: ...g_entry[3].entry_value[10], ...
            fail macros: 25 of 1318 macro inputs differ from the RTL: u_tx_fifo.u_regfile.g_slice[1].u_regfile/wdata_in[10], ...

The six registers without a clock feed the consensus passes, which reach most of the evaluator, so
they may account for the 1,145 registers of its random runs, but that was not shown. Lock,
design, size, grid, placement, frozen (4 of 4), LVS, routing, parasitics, electrical, slack (42
of 42), corners, power, IR, DRC, macros, sdc, exceptions, bench, coverage, mutants (29 of 30)
and goals passed (standard-cell power 10.17 mW, area without spares 5,857.9 um2). Gatesim passed
every test on the synthesised netlist and failed two on the final one, both in training:

::

    fail final/test=training fails from seed1, seed2, seed3: BENCH FAIL at 34629.315 ns:
         port 0 stays in CFG_COMPLETE, expected L0
    fail final/test=registers,then=counters fails from seed3: BENCH FAIL at 61459.965 ns:
         port 25 stays in CFG_LANENUM, expected CFG_COMPLETE

Both are consensus steps, which the unclocked summary registers feed. The two clones' ``CLK`` pins are on no net in every database from the clock tree stage's
``4_1_cts.odb`` to ``6_final.odb``, so the summary registers behind them have no clock. The gate
of ``g_entry[3]`` sits on ``clknet_leaf_11_core_clk_split``, a leaf that the clock tree stage split
in two. The trial pass's clock tree, on the netlist before the hold and the calendar change, had
no such pin. A replay of the clock tree stage on this run's placed database, printing the clone's
``CLK`` net between the stage's steps, gave ``core_clk`` before ``clock_tree_synthesis`` and no net
after it, so the tree builder dropped these two sinks. The clock tree stage checked no clock pin
for a driven net, and the CI gate reads the placement before the tree, so nothing stopped the run.
The trees' own report showed it only as a count: 7,199 ``clk_core`` registers where 7,205 are
clocked.

Cause and fix
-------------

The stage places each clock gate and clone at the centre of its register group, before
legalization. The clones of ``g_entry[3]`` and ``g_entry[35]`` had groups with the same centre, as
had those of ``g_entry[50]`` and ``g_entry[34]``, so each pair stood at one location with its
``CLK`` pins on the same point. The tree builder keeps one sink for each location, and the other
pin came out on no net. A gate whose place is taken now moves right by its own width until the
place is free (``ef94c5f``), and a check right after ``clock_tree_synthesis`` stops the stage on
any sink of a root net that is left without a driven net. On this run's placed database the check
counted 2 lost sinks of 2,401 with the old placement and stopped:

::

    root net sinks: 2401, left without a driven net by the tree builder: 2
    Error: cts.tcl, 234 the tree builder left 2 clock pins without a driven net:
      u_core.u_evaluator.u_consensus.g_entry\[50\].u_gate.gate_clone_0/CLK,
      u_core.u_evaluator.u_consensus.g_entry\[3\].u_gate.gate_clone_0/CLK

With the new placement it counted 0 of 2,401 and went on.

Second release run
------------------

``make signoff`` ran from a clean clone of ``de26a58`` beside the locked files, at 14 threads.
Synthesis and placement ran at that commit. Before the clock tree stage the clone was advanced to
``ef94c5f`` (the clock tree fix above), and during detailed routing to ``64ac3b9``, which changed
only benches, records and ``signoff/pending``. No input of a stage after the clock tree changed.

The trees' report now counts every ``clk_core`` register (7,205, skew 66.3 ps at SS on estimated
parasitics), and the new check in the stage log reads:

::

    root net sinks: 2401, left without a driven net by the tree builder: 0

Stage times and figures from the flow's reports:

.. code-block:: text

   stage                     time      clk_core setup   clk_core hold (SS)   hold buffers
   clock tree                488 s         +15.6 ps          -49.4 ps        0
   global route              944 s          +0.4 ps           -0.1 ps        1,661 (2.85%)
   detailed route          5,418 s         0 violations
   extraction, SS/TT/FF                    +17.8 ps          +25.5 ps, FF -1.7 ps
   recovery                  825 s         +19.8 ps          FF -1.7 ps      1,392 (2.40%)
   ECO, functional           133 s         +18.3 ps          FF +0.2 ps      118 cells changed
   ECO route               4,129 s         0 violations, 2,148 nets, in one attempt
   closure, functional       125 s         +21.8 ps          FF +0.5 ps      nothing repaired

Global routing had no overflow. The recovery downsized 612 cells (347 by threshold voltage only)
and removed 269 hold buffers (27.5 um2), after 30 were put back for the shift mode. Standard-cell
area fell from 5,956.0 to 5,916.0 um2. The functional ECO pass added or resized 48 cells, five of
them hold buffers (1,392 to 1,397), and took FF hold from -1.7 to +0.2 ps.

Sign-off of the second run passed 28 checks and failed one:

::

    FAIL  clocks       14 of 16 items passed, 1526 s
            fail slew/func/TT: 75.376 ps (at most 60), link_ready$_SDFF_PP0_/CLK; 1 of 8022 pins over
            fail slew/shift/TT: 75.376 ps (at most 60), link_ready$_SDFF_PP0_/CLK; 1 of 8022 pins over
    SIGNOFF FAIL vesoul_ltssm (not signed off): 28 passed; failed: clocks

Structure, crossings (9 of 9), equiv, constrained, rtl and gatesim (24 of 24) now pass, so the six
unclocked summary registers were the whole cause of their failures in the first run. The first run
failed the same slew item at 81.8 ps. Every own check passed, and every figure but this slew met
its limit or goal.

Clock pin ECO
-------------

``link_ready`` sits on ``clknet_3_0_0_core_clk_regs``, a trunk net of the ungated ``clk_core``
tree whose ``BUFx8`` driver stands 52 um below it and also drives twelve leaf buffers. The tree
builder put it there, and no later step of the clock tree stage checks for a register on a trunk
net. A scripted stage on the routed layout (``flow/clock_eco.tcl``, ``make clock-eco``) moves each
register found on a trunk net to the nearest leaf of its tree and routes the two changed nets
(``flow/eco_route.tcl``). On this run's closure database it found only ``link_ready`` and moved it
to ``clknet_leaf_23_core_clk_regs``, whose buffer stands 26.3 um away. On the extraction, with the
two nets estimated:

.. code-block:: text

   link_ready CLK at SS     arrival    slew     worst setup   worst hold
   on the trunk net         280.8 ps   97.3 ps    452.9 ps      91.9 ps
   on the leaf              307.6 ps   27.1 ps    445.3 ps      99.1 ps

The release clone was advanced to ``404f16f`` and ``make signoff`` run again. Only the clock pin
ECO, finish, views and sign-off were redone, since no input of an earlier stage had changed. The
ECO's route of the two nets took 1,850 s (the router walks every tile) and left 0 violations.
The final reports on the views' extraction:

.. code-block:: text

   final database           clk_core setup (SS)   hold SS / TT / FF    clk_core skew, insertion (SS)
   closure (second run)          +21.8 ps          +21.4 / +10.3 / +0.5    73.6 ps, 310.9 ps
   clock pin ECO                 +21.8 ps          +21.4 / +10.3 / +0.5    70.4 ps, 307.7 ps

``link_ready`` had been the earliest ``clk_core`` register, so the skew fell with the move.

Sign-off of this layout passed every check:

::

    PASS  clocks       16 of 16 items passed, 829 s
    PASS  rtl          6 of 6 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 1563 s
    PASS  gatesim      24 of 24 items passed, 1591 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed (floorplan, scan shift and its bad input, four-state, clocks, hold table,
SLVT share, gated reset and its bad input, reset race and the integration trial). Sign-off's
figures, also in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - standard-cell power, TT, workload
     - 10.18 mW
     - 10.06 mW
   * - standard-cell area without spares
     - 5,861.8 um2
     - 5,811.1 um2
   * - hold buffers
     - 1,397 (2.41%)
     - 1,403 (2.44%)
   * - setup at SS
     - +21.8 ps
     - +9.3 ps
   * - hold at SS, TT, FF, both modes
     - +21.4, +10.3, +0.5 ps
     - +18.7, +10.5, +0.9 ps
   * - clock skew, worst clock slew
     - 65.5 ps, 41.6 ps
     - 68.7 ps
   * - IR drop
     - 1.36%
     - not in this table before
   * - wire length
     - 322,047 um
     - not in this table before

``signoff run signoff/vesoul_ltssm.toml --release`` in the same clone then ended
``SIGNOFF PASS vesoul_ltssm: 30 passed``, with the record check among them (19 of 19). Release 1.3
is signed off at ``404f16f``. Hold at FF rests on +0.5 ps, as in release 1.2, because
the ECO and closure passes repair hold on the extraction with no margin.
