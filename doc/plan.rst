Vesoul-LTSSM plan
=================

Vesoul-LTSSM runs link training for 64 lanes of a PCIe 5.0 switch, grouped into up to 32 ports.
It takes the TS1, TS2 and EIEOS records that the PCS aggregator forwards, applies the LTSSM rules
of each lane and port through equalization and L1 entry, and returns transmit commands to the
aggregator. The switch holds two engines. Each is implemented in ASAP7 at 900 MHz with about
38,000 placed instances and 12 SRAM macros, and is handed to the switch top as a hard macro. What
is seen at the ports and registers is specified in Vesoul-LTSSM interface.

Implementation
--------------

The block is one flat level, with the top module ``vesoul_ltssm`` and the sign-off configuration
``signoff/vesoul_ltssm.toml``. A partition boundary would add a second timing budget on the
south edge, which is already the most crowded part of the block. Flat timing is the sign-off
timing. A flat run to GDS is expected to take about 100 minutes and 20 GB on 8 threads.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - modes
     - ``func`` and ``shift``
   * - sizing parameter
     - ``LANES_PER_PASS`` = 16, 8 to 16 usable
   * - macro wrappers
     - in ``rtl/``, behavioural models of the kit macros in ``rtl/models/``
   * - clock muxes, clock gates, synchronizers
     - behind the wrappers ``vesoul_clock_mux``, ``vesoul_clock_gate``, ``vesoul_sync``,
       ``vesoul_gray_sync`` and ``vesoul_reset_sync``

Vesoul-LTSSM requirements, section Size, accept 4 to 16 for ``LANES_PER_PASS``. Values below 8
are not used, because two consensus passes at 8 lanes are needed to cover a x16 port within one
issue slot. The value is set to the one whose placed count comes nearest the planned size of about
37,000 instances. On the RTL with the timer generation and the training handshakes, the placed
design held 38,632 instances at 8 and 38,197 at 16, taps included, so 16 is used. Synthesis gave
35,062 cells at 8 and 34,775 at 16, so the wider pass costs no area here.

The requirements give about 50,000 instances with scan as an estimate made before the
architecture. The design lands below it because the lane and port contexts, the timer calendar,
the EQ log and both FIFOs are held in the 12 macros rather than in flops, and one evaluator
pipeline serves every lane in turn. No logic is added to reach a count.

Releases
~~~~~~~~

The RTL of record includes the counter clear of release 1.1, which makes ``REC_COUNT``,
``MALFORMED_COUNT``, ``UNOWNED_COUNT`` and ``TIMEOUT_COUNT`` clearable by a write
(Vesoul-LTSSM interface, section Counters). Release 1.1 added the clear as an ECO on the release
1.0 database, and it is now part of the RTL itself.

Release 1.2 is a new implementation of the RTL of record on the outline, pins and pin order of
release 1.0, and is a drop-in replacement for releases 1.0 and 1.1. Sign-off's ``[frozen]``
table judges this against the floorplan database of release 1.0 (ports, pins, pin order and
outline), and the project keeps no comparison of its own. Release 1.2 recovers standard-cell
power and area with stage registers that load only behind their valid and clock gates from
synthesis, and adds spare cells for a later metal-only change.
Its goals are given in `Budgets`_.

Units and data flow
-------------------

A record enters on ``clk_pcs``, crosses into the core domain in the receive FIFO, is checked by the
parser and evaluated in the pipeline. The command that it causes is written to the transmit FIFO
and leaves on ``clk_pcs``. The calendar feeds timeouts into the same pipeline, and the CSR block
feeds window accesses and ``PORT_CTRL`` writes.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - rx_port
     - ``clk_pcs``
     - receive port registers, credit count and return, receive FIFO write, records dropped during a core reset
   * - rx_fifo
     - ``clk_pcs`` to ``clk_core``
     - 128 records in three ``fakeregfile_128x64`` (144 of 192 bits used), Gray pointers
   * - parser
     - ``clk_core``
     - checks link and lane numbers, rate identifiers and equalization fields against the port configuration
   * - issue
     - ``clk_core``
     - stage E0: arbitration, lane-to-port lookup, transmit-room check, armed-timer copy, SRAM addresses
   * - evaluator
     - ``clk_core``
     - stages E1 to E6, context forwarding, lane rules, port rules
   * - consensus
     - ``clk_core``
     - ``LANES_PER_PASS`` lanes a pass against a 64-entry lane summary register file
   * - calendar
     - ``clk_core``
     - fine and coarse timer wheels, one arbiter per wheel, timeouts into the evaluator
   * - eq_log
     - ``clk_core``
     - equalization figure-of-merit log, 64 lanes by 4 attempts
   * - generator
     - ``clk_core``
     - forms 128-bit transmit commands and writes the transmit FIFO
   * - tx_fifo
     - ``clk_core`` to ``clk_pcs``
     - 128 commands in two ``fakeregfile_128x64``, Gray pointers
   * - tx_port
     - ``clk_pcs``
     - sends a command when the aggregator has given a credit, transmit port registers
   * - status
     - ``clk_core``
     - 32 ports by 8 bits of port status, registered at the pins
   * - csr
     - ``clk_cfg`` and ``clk_core``
     - AXI4-Lite slave on ``clk_cfg``, register storage, counters and window requests on ``clk_core``
   * - sweep
     - ``clk_core``
     - clears the SRAMs after a core reset, in 256 cycles

Evaluator
~~~~~~~~~

The evaluator issues one operation every two core cycles. An operation is a record, a timeout, a
``PORT_CTRL`` write or a window access to an SRAM. Every single-port SRAM is read on even cycles
and written on odd cycles, which fits one read and one write of each operation into its issue slot.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - E0
     - c-1
     - arbitration, lane-to-port lookup, timeout decision and stale-timeout drop, transmit-room check, SRAM addresses
   * - E1
     - c (even)
     - lane and port context read
   * - E2
     - c+1
     - read data registered, lane forwarding onto the 256-bit lane bus
   * - E3
     - c+2
     - lane rules that need no port state, lane summary update, consensus pass 1
   * - E4
     - c+3
     - port forwarding onto the 138-bit port bus, lane rules that need port state, consensus pass 2
   * - E5
     - c+4
     - port rules (LTSSM next state), timeout re-check, timer request, command formation
   * - E6
     - c+5 (odd)
     - lane and port context write, EQ log write, command to the generator

Operations of one lane or one port may fill consecutive slots. Each one must see the contexts as
the operations before it left them, which four forwarding paths provide.

.. list-table::
   :header-rows: 1

   * - source
     - destination
     - case served
   * - E3 output register (lane result)
     - E2 of the next operation
     - same lane in the next slot
   * - E4 output register (lane fields changed by rules that need port state)
     - E3 of the next operation
     - same lane in the next slot, such as an equalization attempt followed by another record of the lane
   * - E5 output register (port result, armed timer included)
     - E4 of the next operation
     - same port in the next slot
   * - E6 register (lane and port write data)
     - E2 of the operation two slots behind
     - context read before the older write lands

The consensus passes leave out the operation's own lane, whose new summary is combined at E5.

Each stage register bank (``stage1`` to ``stage5``, with its lane, port, log, response and
forwarding fields) loads only when the operation entering that stage is valid. The enable is
``operation.valid`` for E1, ``stage1_valid`` for E2, and so on down the pipeline. A bubble leaves
the bank holding the last valid operation. The reason is power. About 2,700 registers of the
evaluator loaded on every cycle, and with a gate on their valid they are clocked only for valid
operations, which come at most once every two core cycles.

A held value is never used. Every consumer of a stage register qualifies it with that stage's
valid bit or with a forwarding flag that implies it, and the forwarding flags are formed from the
write flags of valid operations only. The forwarding paths therefore compare and take valid
operations alone, and the function at the ports is unchanged.

Records take all slots while nothing else waits. While timeouts, window accesses or
``PORT_CTRL`` writes wait, one slot in 16 goes to them. Register requests, in arrival order, and
timeouts take turns at that slot, and timeouts are served round robin over the ports. A decided
timeout is therefore issued within 2,400 core cycles in which the transmit FIFO has room, against
at least 4,096 cycles for one revolution of the fine wheel (``FINE_TICK`` of 16).

A slot is left empty when the calendar asks for one for a waiting sweep (``sweep_hold``), and it
is counted as a record for the share. The shared slot and the further actions of a ``PORT_CTRL``
write still go first, and the slot after them is left empty instead, so the bound on the
timeout wait holds as before.

A timeout carries its wheel, slot and generation, and a timer is armed with all three. Each wheel
keeps a generation bit that changes when the wheel passes from slot 255 to slot 0, and an arm
whose slot lies beyond that point records the next generation. An identifier therefore comes
round again only after two revolutions. The generation alone does not make a waiting timeout
safe, because an arm evaluated a revolution or more after the fire records the fired identifier
again. The stale rule below covers that case, and the bound on the wait keeps it out of the E5
comparison too. The three port context macros are full, so the generation of each port is kept
in a 32-bit register that is read at E1 and written at E6 together with them and travels with
the port context through the forwarding paths. It is not mapped in the window. A window write of
the timer fields sets it from the wheel's position at E5.

The issue stage keeps one timeout per port next to a 32-entry register copy of the armed timers,
which every port write updates at E6. A fired timeout first waits 7 core cycles, which is long
enough for every operation issued up to its fire to write back, and also for any window write of
its port context in flight, because only such a write can still arm an identifier that has
fired. It is then compared with the copy. On a mismatch it is dropped. A match makes it
eligible, and from then on it is dropped, without taking a slot, as soon as the copy changes or
E6 reports that a port write of its port wrote the timer fields (an arm, or a window write to
bytes 1 or 2 of word 0). That flag catches an arm that records the same identifier, which the
copy cannot show. A continuous stream of the port's records therefore no longer holds a timeout.

The copy still lags the pipeline, because operations up to three slots ahead of an issued
timeout write back after it passes E0. The E6 flag of each of them is compared with the port of
the timeout behind it where the forwarding paths already compare ports, at E0, E2 and E4, and a
timeout behind such a write goes on as a control operation without an action. The timeout is
then compared again at E5 with the armed timer as forwarded from the operations ahead of it, which
catches a cancel. On a mismatch the operation has no effect.

A timeout that fires for a port that already holds one replaces it, unless only the held one
matches the armed timer. The comparison at the fire takes the copy together with the port write
of the same cycle, because an arm whose slot has already been reached fires in the cycle in
which its operation writes back.

A record or timeout is issued only when the transmit FIFO is out of reset and has a free entry for
a command from it and from the operations already in flight. ``PORT_CTRL`` writes wait for the
same room, and window accesses go on. While the evaluator stalls, the receive FIFO fills and the
aggregator runs out of credits. No command is lost to back-pressure.

The two calendar macros are shared by the wheel sweep, timer arming and window access through one
arbiter per wheel. Arming is a read-modify-write, because ``fakeram7_256x32`` has no write mask,
so every job holds the macro for two cycles. Requests come from E5, six cycles after their issue
slot, and so only on alternate cycles. Every job starts on that phase, which leaves the macro free
whenever a request arrives. Arms in every issue slot then fill the macro, and each move of the
wheel has to displace one of them.

The displaced arm waits in a one-entry buffer, which holds either a window access or the arms of
one slot as a port mask. A later arm of the buffered slot merges into the mask, and the merged arms
are written with one job. A buffered arm gives way to an arriving arm of another slot, so that it
can still meet an arm of its own slot, and it is written when an issue slot brings the wheel no
request. It does not give way when the arrival repeats the slot of the arm that arrived before it.
The buffered arm is then written, and the arrival takes its place, because a run of arms of that
slot is under way and merges in the buffer. An arm of a timeout or a ``PORT_CTRL`` action, or a
window access, that meets a move in such a run is therefore written within a few slots, and the
buffer is empty again before the next move. A buffered window access is served in the next job and
the arrival takes its place, and an arriving window access is buffered while a buffered arm is
written. Window accesses and arms of one slot therefore reach the macro in issue order. An arm
takes the wheel position two cycles before it reaches the calendar, so the arms that arrive with a
move and one job later still carry the slot of the previous position. Arms of one timer that arrive
together, as when ports train together, therefore make up the displaced job with the next arm.

The sweep goes first unless a window access waits in the buffer. A buffered arm of the slot that
the sweep reads is fired with that slot and not written, so no arm is written after the sweep has
read its slot. A buffered arm of another slot stays where it is, and the sweep starts as long as
the request of the same cycle needs no buffer, because it merges, fires at once or is absent.
Otherwise the sweep waits. It then asks the issue stage once for an empty slot, and meanwhile the
buffered arm is written and the arrival takes its place. A run of arms of one timer merges behind
it, and the sweep starts before the empty slot arrives. A slot is therefore left empty only when an
arm is held at a move and the request that arrives with the move is a window access or an arm of
another slot, and at most once per move of a wheel. An arm whose slot the wheel has reached by the
time the arm arrives is not written, and fires at once with the identifier that the arm recorded.

One entry cannot absorb every stream. The arm displaced by a move can merge only with the arm that
arrives one job later, because every arm after that carries the next position. When arms of two or
more timers are mixed in every slot, as when two groups of ports in different states receive their
records interleaved, that arm is often of another timer, the displaced arm stays in the buffer, and
the next move waits. Up to one slot per move is then left empty, which misses the limit of 495 and
the floor of 15 of 16 slots (see Budgets). A buffer that held every slot that the seven timers can
reach around a move would need about 14 entries of 41 bits on each wheel, which the area goal does
not allow.

A move normally starts one or two cycles after its tick, or four when a window access waits. A move
that waits behind an arm starts at most 14 cycles after its tick. The calendar registers its
request two or three cycles after the tick. When the tick falls on a job phase, the first issue
slot that can be left empty is four cycles after the tick. When that slot is the shared slot or a
further ``PORT_CTRL`` action, its operation goes first, and the slot after it is left empty or holds
a further action that arms no timer, because a ``PORT_CTRL`` write arms at most once and a timeout
or window access is never followed by a further action. A slot without an arm is therefore issued
at most six cycles after the tick. It reaches the calendar six cycles later, and the sweep starts
then, or one job later behind a window access that the shared slot brought. Because ``FINE_TICK``
is at least 16, the move ends before the next tick, and the wheel keeps its pace.

Memories
--------

Sizes are from the kit's LEF views. Each macro sits behind a wrapper. The kit ships no usable
model for ``fakeram7_64x256`` and ``fakeregfile_128x64``, and its other fakeram models OR a write
into the old word, so the project provides behavioural models with the kit's pin names for all
five.

.. list-table::
   :header-rows: 1

   * - function
     - macro
     - count
     - words x bits
     - clocks
     - power each
     - size (um)
     - area (um2)
   * - lane context
     - ``fakeram7_64x256``
     - 1
     - 64 x 256
     - ``clk_core``
     - 3 mW
     - 33.25 x 46.80
     - 1,556
   * - port context
     - ``fakeram_32x46``
     - 3
     - 32 x 46
     - ``clk_core``
     - 3 mW
     - 6.08 x 11.20
     - 204
   * - timer calendar
     - ``fakeram7_256x32``
     - 2
     - 256 x 32
     - ``clk_core``
     - 3 mW
     - 8.36 x 42.00
     - 702
   * - EQ figure-of-merit log
     - ``fakeram_256x64``
     - 1
     - 256 x 64
     - ``clk_core``
     - 3 mW
     - 16.72 x 42.00
     - 702
   * - receive FIFO
     - ``fakeregfile_128x64``
     - 3
     - 128 x 64
     - write ``clk_pcs``, read ``clk_core``
     - 4 mW
     - 8.36 x 33.60
     - 843
   * - transmit FIFO
     - ``fakeregfile_128x64``
     - 2
     - 128 x 64
     - write ``clk_core``, read ``clk_pcs``
     - 4 mW
     - 8.36 x 33.60
     - 562

The 12 macros take 4,570 um2 and are planned at 41 mW (seven single-port macros at 3 mW and five
two-clock macros at 4 mW). All macro views are typical only. Timing through the macros carries a
10% derate, and the figures that depend on those views are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - setup / hold uncertainty
     - registers
   * - ``clk_core``
     - 1.111 ns
     - core PLL
     - 33 / 8 ps
     - parser, evaluator, calendar, generator, CSR storage, receive FIFO read side, transmit FIFO write side, port status
   * - ``clk_cfg``
     - 2.222 ns
     - core PLL divided by 2, rising edges aligned with ``clk_core``
     - 67 / 8 ps
     - AXI4-Lite slave
   * - ``clk_pcs``
     - 2.000 ns
     - aggregator, asynchronous
     - 60 / 8 ps
     - receive and transmit port registers, receive FIFO write side, transmit FIFO read side, credit counters
   * - ``clk_scan``
     - 10 ns
     - test controller
     - 300 / 8 ps
     - all scanned registers, in shift mode only

The setup uncertainty of each functional clock is 3% of its period, and ``clk_scan`` takes the
same share.

``clk_cfg`` and ``clk_core`` are related clocks with a fixed phase. Paths between them are timed
as single-cycle paths at the ``clk_core`` period (1.111 ns). The timer gives this relation for
edge-aligned clocks in a 2:1 ratio, and no multicycle path is declared. All CSR storage is in the
``clk_core`` domain. The 2:1 paths are limited to the AXI request (address, write data, strobes and
a toggle) and the response (read data, status and a toggle), about 90 bits.

``clk_pcs`` is asynchronous to both. Each crossing to or from it is a Gray pointer or a two-flop
synchronizer, bounded by ``set_max_delay -ignore_clock_latency`` of 1.111 ns with
``set_false_path -hold``. The bound is one period of the faster side, which keeps the skew between
the bits of a Gray pointer below one destination cycle.

Each domain has its own reset port and synchronizer, with asynchronous assertion and a release
two cycles of its clock after the port rises. The synchronizer stages with the asynchronous clear
are not scanned. Functional registers use the synchronized reset synchronously, because no ASAP7
scan flop has an asynchronous reset. A structure that spans two domains is reset when either domain is reset, and each side sees
the other's reset through a synchronizer on its side. That synchronizer takes the AND of both reset
ports and is followed by plain flip-flops on the same clock, so that the assertion is synchronized
as well. These resets also enter logic that they do not reset, such as the AXI slave's completion,
the CSR decode, the transmit FIFO's restart and the receive port's drop count, where they must
change only at a clock edge. The cfg side and both FIFO sides have two such stages. The core side
of the AXI handshake has four, so that after a lone ``rst_core_n`` the core clears its toggles no
earlier than the slave stops reading them, and after a lone ``rst_cfg_n`` it stops reading the
slave's toggles no later than they clear. Only the slave's three ready registers take the link
reset ahead of these stages, so that they fall at the first ``clk_cfg`` edge after its assertion,
and they rise only once the later copy is released too. On ``rst_cfg_n`` the slave's own reset
also gates the three ready outputs, so they fall at once.
Every reset synchronizer but the one of the pcs ports also holds its reset for at least eight
cycles of its clock after the assertion, for any pulse of at least 1 ns at the port. The pcs
ports' own reset keeps the release two cycles after the rise, because the aggregator may give
transmit credits from the third cycle. Without that, a pulse of a few nanoseconds at
``rst_pcs_n`` could release the core side of the receive FIFO before the pcs side had entered
reset, and a short ``rst_core_n`` could release the CSR before its copy of the link reset arrived.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
   * - ``rst_core_n``
     - all core registers including ``PORT_CFG``, all SRAMs (by the sweep), both FIFOs, and the AXI request and response handshake on both sides
   * - ``rst_cfg_n``
     - the AXI slave and the request and response handshake on both sides. The core side cancels a window request or ``PORT_CTRL`` write not yet issued and discards the response of one in flight.
   * - ``rst_pcs_n``
     - the receive and transmit port registers, both credit counts, ``DROP_COUNT`` and both FIFOs

The outcome of each reset at the ports is given in Vesoul-LTSSM interface, section Resets.

Clock plan
----------

Each functional clock passes through a clock mux at the root of its tree, which selects
``clk_scan`` when ``scan_mode`` is 1. The kit has no MUX2 cell, so the wrapper is built from AO22
or NAND cells. Each domain then has a separate tree with SLVT clock buffers, clock wires on M5
and above at double width and spacing, and its clock gates in place of leaf buffers.
The targets are 80 ps of skew and 350 ps of insertion delay per domain, at every corner and in
both modes. In shift mode the branch from ``clk_scan`` to the mux is part of the insertion delay.

The mux and a clock gate take about 40 ps each at SS. A ``BUFx12f`` SLVT buffer at SS drives
100 um of M5 (1.9 kohm and 17 fF) in about 24 ps, and the wire adds about 17 ps. A buffered M5
line costs about 0.4 ps per um. ``clk_core``, ``rst_core_n`` and ``clk_scan`` enter side by side
at the north centre, where the ``clk_core`` mux stands. The ``clk_cfg`` mux stands below its pin
in the west half of the north edge, about 70 um from ``clk_scan``. The ``clk_pcs`` mux does not
stand at its pin on the south edge but at the root of its tree, in the channel above the FIFO
macro row, about 40 um from the ``clk_pcs`` pin and about 80 um from ``clk_scan``. That is the
longest shift branch, so the branches to the other two muxes are padded by delay to about 32 ps.

.. list-table::
   :header-rows: 1

   * - part
     - ``clk_core`` functional
     - ``clk_pcs`` functional
     - every domain, shift
   * - pin to mux
     - 2 ps
     - 16 ps (40 um)
     - 32 ps (80 um, or padded to it)
   * - clock mux
     - 40 ps
     - 40 ps
     - 40 ps
   * - clock gate
     - 40 ps
     - none
     - 40 ps
   * - buffered tree
     - 230 ps
     - 230 ps
     - 230 ps
   * - insertion delay
     - 312 ps
     - 286 ps
     - 342 ps

The common tree target is thus 230 ps, which leaves 8 ps of margin in shift mode. With the
``clk_pcs`` mux beside its pin, the longest branch would be about 140 um (about 75 ps in the
design review's estimate), and a tree of 270 ps would have put shift
mode at about 425 ps. The ``clk_pcs`` registers lie along the south-west edge, and their tree is
padded at its root to the common target.

The table was derived with each gate above a tree of its own. In release 1.2 a gate drives its
registers directly and takes the place of a leaf buffer (`Clock gates`_).

The ``clk_cfg`` tree is trimmed at its root to the mean ``clk_core`` latency at the 2:1 crossing
registers. Because both shift branches are padded to the same delay, the two trees then also
agree in shift mode.

The root delay chains of ``clk_pcs`` and ``clk_cfg`` are fixed in a column of rows beside their
mux. Legalization spread a chain that stood on one point, which added 13 ps on the ``clk_pcs``
root in release 1.1.

The macros' clock pins are left off during tree synthesis and connected afterwards to leaf nets of
their domain's register tree, so that each arrives within 30 ps of the registers that drive it. The
receive and transmit FIFO macros hang ``wclk`` and ``rclk`` on the trees of their writing and
reading domains.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells with the test enable on ``scan_en``, so that a shift clocks every flop.
The RTL instantiates 128 of them behind ``vesoul_clock_gate``, for the lane summary file, the port
configuration and the status bank. From release 1.2 synthesis adds the others. Registers that
share an enable, at least 4 of them, get one ``ICGx1_ASAP7_75t_SL`` in place of a feedback mux
each. The test enable of these gates is tied low in synthesis and joined to ``scan_en`` with the
scan flops at the floorplan stage.

A register whose synchronous reset overrides its enable is first rewritten into the form whose
enable overrides the reset, with the enable or the reset as its new enable. A gate on the enable
alone would never clock the reset in.

Macro clocks get no gate. A compiled SRAM gates its own clock with its enable, and the clock pins
of the two-clock macros are the first hold risk.

Synthesis found 1,489 plain registers, 4,492 with an enable, 1,169 with a synchronous reset, 525
whose reset overrides the enable and 267 whose enable overrides the reset. After gating, the 757
registers of enable groups with fewer than 4 members keep their feedback mux.

.. list-table::
   :header-rows: 1

   * - figure
     - before gating
     - after gating
   * - clock gates in the netlist
     - 128
     - 223 (95 added)
   * - registers behind the added gates
     - 0
     - 4,528
   * - synthesized cells
     - 35,480
     - 33,073

Each gate is cloned before the trees are built, so that each copy serves a group of at most 20
registers within 24 um of half perimeter. The groups are found by halving the longer side of the
registers' spread until both bounds hold, and each copy stands at the centre of its group. A copy
is sized by its group.

.. list-table::
   :header-rows: 1

   * - registers served
     - gate
   * - up to 8
     - ``ICGx2_ASAP7_75t_SL``
   * - 9 to 14
     - ``ICGx3_ASAP7_75t_SL``
   * - 15 to 20
     - ``ICGx4_ASAP7_75t_SL``

The enable nets are repaired for slew and fanout after the cloning. The trees are then built from
the nets of the three root muxes only (``clock_tree_synthesis -clk_nets``), so that no gate gets a
tree below it and each gate takes the place of a leaf buffer.

The builder gives the registers without a gate a tree of their own beside the gates' tree. The
root of that tree is delayed with fixed ``BUFx2`` delay buffers until the mean arrivals of the
two trees meet. In ``clk_core`` they were 26 ps apart before the delay. These buffers are fixed in
a column of rows beside the mux, as the root delay chains are.

On a trial placement, the ``clk_core`` tree as built read as follows at SS on estimated
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - flow of release 1.1
     - release 1.2
   * - mean arrival
     - 278 ps
     - 266 ps
   * - skew
     - 49 ps
     - 50.6 ps
   * - latest arrival
     - 301 ps
     - 288.5 ps

Test
----

All functional registers are scan flops except the reset synchronizer stages with an asynchronous
clear. ``SDFHx1`` has only a QN output, and the data inverts at each stage of a chain. There are
16 chains, each inside one functional domain. No chain hops between trees.

.. list-table::
   :header-rows: 1

   * - domain
     - chains
   * - ``clk_cfg``
     - 1
   * - ``clk_pcs``
     - 2
   * - ``clk_core``
     - 13

Chains of one domain are balanced by length. No chain ends on a register that captures from
another domain, such as the first stage of a synchronizer. In shift mode all trees are clocked by
``clk_scan`` through their muxes. ``scan_mode`` is static and is set by case analysis, 0 in
``func`` and 1 in ``shift``. ``scan_en`` is timed as an input on ``clk_scan`` in shift mode.

The chains are stitched at placement by location. In release 1.2 they are stitched again after
the clock trees are built, in the order of the clock tree (depth first down each domain's tree,
nearest branch first), so that consecutive flops of a chain share a clock leaf where they can. The
second stitch keeps each chain's domain, scan ports and length, and the rule on chain ends. On the
placement of the release flow it gave the following.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location
     - stitched in tree order
   * - hops between different clock leaves, ``clk_core``
     - 3,741
     - 612
   * - hops between different clock leaves, ``clk_cfg``
     - 55
     - 15
   * - hops between different clock leaves, ``clk_pcs``
     - 281
     - 42
   * - scan hops under 10 ps of hold slack at FF
     - 1,331
     - 62

Floorplan
---------

The outline is a rectangle of about 2:1 with the long edge south, sized for 53% utilization of
standard cells, taps and macros over the core. The first estimate is 5,500 um2 of cells and
4,570 um2 of macros, which gives (5,500 + 4,570) / 0.53 = 19,000 um2 of core, or 195 x 97 um. The
halos of 2 um around the macros take about 2,200 um2. The density of cells outside macros and
halos then starts at 5,500 / (18,900 - 4,570 - 2,200), or about 45%, which leaves room for the
growth from the clock tree, hold buffers and timing repair.

The outline is set from the measured scan netlist and fixed at RTL freeze. The measured values
come from the placement of commit ``b5853dc`` (runs, clock trees and global route) and the trial
synthesis (runs, trial synthesis).

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - placed instances (``LANES_PER_PASS`` = 8)
     - about 50,000
     - 36,550 before the tree, about 40,400 with taps, tree and hold buffers at global route
   * - standard-cell area at the scan netlist
     - 5,500 um2
     - 5,172.8 um2
   * - macro area
     - 4,570 um2
     - 4,569.3 um2
   * - core
     - 195 x 97 um, 19,000 um2
     - 192.35 x 96.66 um, 18,592 um2
   * - utilization over the core
     - 53%
     - 53.1% placed, 55.8% at global route
   * - cell density outside macros and halos
     - 45%
     - not measured

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins, from west to east or from south to north
   * - south
     - ``rx_data[0..143]``, ``rx_valid``, ``rx_credit``, ``clk_pcs``, ``rst_pcs_n``, ``tx_credit``, ``tx_valid``, ``tx_data[0..127]``, ``port_status[0..255]``
   * - north
     - ``clk_cfg``, ``rst_cfg_n`` and ``s_axi_*`` across the west half, then ``clk_core``, ``rst_core_n`` and ``clk_scan`` at the centre
   * - east
     - ``scan_mode``, ``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``
   * - west
     - none

The south edge follows the aggregator's pin order and carries 144 + 2 + 2 + 2 + 128 + 256 = 534
signal pins. Pins on the south and north edges are on M5, whose pitch of 0.048 um gives about 4,060
tracks along the 195 um edge. Spread over the edge, the pins stand about 0.37 um apart (7.6
tracks). Even at four tracks per pin they would need only 103 um. The 530 port registers behind
them (``SDFHx1``, 0.36 um2 each) take about 190 um2, a band about 2 um deep at 50% density. The
east edge carries 34 pins on M4.

Macros
~~~~~~

Macros are placed by data flow. The receive FIFO macros stand in a row above the receive pins in
the south-west, and the transmit FIFO macros to their east above the transmit pins. The core SRAMs
stand along the north edge. The lane context and port context macros are nearest the die centre,
where the evaluator is placed. The calendar macros are at the north-east, and the EQ log is at the
north-west beside the CSR logic. The port status registers form a band along the south-east edge.

Each macro is placed in N or FN orientation on the manufacturing grid, with its pin edge facing
the logic that it serves. The fakeram pins are all on one edge, on M4. Each macro has a halo of at
least 2 um.

The pin side of each macro also gets a channel for hold buffers. The lane context macro is the
densest case, with 264 logic-driven inputs along a 46.8 um edge. At up to six ``HB1xp67`` cells
(0.058 um2) per input this needs 2.0 um2 per um of edge, which is a channel of 4 um at 50% density
beyond the halo. The same 4 um is kept on the pin side of the other macros.

A gap between two macros, or between a macro and the core edge, is either closed or at least
14 um wide, because a shorter row segment gets no tap cell. The three receive FIFO macros with two
such gaps span about 53 um, which matches the receive pins below them.

Spare cells
~~~~~~~~~~~

Spare cells are placed for a later metal-only change. They are created after global placement and
after the scan stitch, in clusters on a regular grid over the standard-cell area, so that no point
of that area lies more than 20 um from a cluster. Each cluster holds inverters, NAND2, NOR2, AOI
and OAI gates, a buffer and two non-scan flops (``DFFHQNx1``), of the kinds that the design uses
most. Their inputs are tied through tie cells and their outputs are left open. The gates are
don't-touch, and the flops are kept out of repair because they sit on no timed path.

Together the spares are at least 1% of the placed cells and at most 2% of the standard-cell area.
They are left out of the area and power goals, and the views list them (Vesoul-LTSSM
integration, section Spare cells).

The floorplan and scan check of the project leaves out non-scan flops named ``spare_*`` whose D
and CLK are tied. It still fails on a functional scan flop that is on no chain.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins
(``VDD`` and ``VSS``). M8 and M9 are left to the switch top. Signals use M1 to M7 only.

The static IR-drop limit is 3% per rail. In a hierarchy the levels' drops add. This level claims
1.5%, measured from its M7 supply pins, and the switch top keeps the other 1.5% for its grid down
to those pins. The grid is designed for 1.5%.

The macros alone draw 41 mW over about 19,000 um2, more than 2 W/mm2 before any logic. A
``fakeram_32x46`` at 3 mW and 0.7 V draws 4.3 mA, which loses about 1.3% in a single M5 strap and
its vias. Each macro therefore gets at least three ``VDD`` and ``VSS`` strap pairs on M5 across its
M4 supply stripes, which brings that loss to about 0.4%.

Hold repair
-----------

Hold is repaired at global route, on the parasitics of the routes, in both modes at SS and FF
with a margin of 10 ps. Hold is no longer repaired after the clock trees on placement parasitics,
as it was in releases 1.0 and 1.1.

After detailed routing the layout is extracted, and a recovery stage (``make recover``) works on
that extraction with SS, TT and FF loaded. The shift mode is surveyed first. The functional
session then downsizes cells and removes hold buffers, and the shift session puts back every
removed buffer that the shift mode still needs. A cell on a path within 50 ps of its setup bound
or 10 ps of its hold bound, in either mode and at any corner, keeps its size, as do registers,
clock cells and macros. Hold buffers are removed one at a time, the largest first, and the design
is re-timed at the three corners before the next removal. A removal stands only where every path
through the buffer keeps 2 ps of hold and its setup bound. Removals judged each alone, as one
list, would break hold at FF, because buffers that are each unneeded alone can together be
needed. The net that takes over a removed buffer's loads is estimated from its pins until it is
routed. A removal is judged at the buffer's driver and loads only, and a buffer that is put back
is timed on estimates of its nets, so an endpoint that no removal judged can still lose slack.
Once the removals are done, the extraction is read again with only the nets that lost a buffer
estimated, and an endpoint that has fallen under the flow's setup margin of 20 ps or under 2 ps
of hold, or lost slack there, gets back every removed buffer on the nets of its worst path.

The ECO stage (``make eco``) then repairs design rules and setup in the functional mode and hold
in both, on the same extraction and with no margin. A net that the recovery or the repair has
changed keeps the extracted network of its old form, which can hide a hold miss (a net that
read 29 fF before the router made it 7 fF hid 20 ps at FF), so such nets are estimated from
their pins before hold is judged. The changed nets are routed incrementally, the layout is
extracted again, and a closure pass repairs hold on that extraction and routes only what it
changes. A worker of the detailed router takes a pin as a terminal wherever a wire of its net
ends on the pin at the worker's edge, and stops with DRT-1231 when none of the pin's access
points lies in that worker. The first route leaves such ends on the long M2 pins of scan flops.
Before each incremental route, every net whose wire ends on one of its pins at a gcell line, with
no access point of the pin on that side, therefore loses its wires and is routed again. A pin
that the router still names is taken up in a further attempt, up to three, and the route of
every net from its guides is the last resort.

The tree builder can hang a register straight on a trunk net, where its clock pin sees the slew
of a long branch (75 ps at TT against the limit of 60 in release 1.3). The clock pin ECO
(``make clock-eco``) moves each such register to the nearest leaf of its tree on the routed
layout. The clock tree stage chooses each macro's clock feed on placement estimates, which read a
long line into the macro's buffer short: in release 1.5 the lane context macro's pin, hung 49 um
from its feed, arrived 33 ps after its drivers at FF, and global route gave its write data 183
hold buffers. The clock pin ECO therefore also takes each macro clock pin that arrives at FF more
than 30 ps after the mean of its drivers, the clock tree stage's window, and hangs its buffer on
the ungated clock net of the same root, within 25 um, whose estimated arrival comes nearest 5 ps
ahead of that mean with 0.4 ps for each um of line, while the setup slack into the macro at SS
keeps the flow's margin of 20 ps. It routes the changed nets in the same session. A second
recovery round (``make round2``) then runs the recovery, the ECO stage and the closure pass again
on that layout, with the same scripts and rules in a folder of its own, and takes out the hold
buffers that the move left spare. The final database comes from that round.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - plan
   * - placed instances
     - about 50,000, an estimate
     - about 38,000, set by ``LANES_PER_PASS`` after synthesis at 8 and 16
   * - SLVT cells
     - at most 35% of instances
     - SLVT for the clock tree and critical paths
   * - hold buffers
     - at most 10% of standard-cell area
     - reported per corner by class (macros, crossings, scan, ports), HB delay cells allowed
   * - throughput, at ordinary timeout and CSR rates
     - at least 495 records per 1,000 core cycles
     - 500 at the full rate, 468 at worst while timeouts and CSR accesses wait, except with alternating timers (a miss)
   * - latency, receive FIFO read to transmit FIFO write
     - 12 core cycles
     - 11 cycles without contention
   * - port registers
     - within 5% of the period of the mean clock arrival
     - 56 ps on ``clk_core``, 100 ps on ``clk_pcs``, 111 ps on ``clk_cfg``

One operation every two core cycles gives 500 issue slots per 1,000 cycles. With no timeout or CSR
traffic, each slot takes a record, unless it is left empty for a move that waits behind an arm.
Runs of arms of one timer, such as 32 ports training at once, leave no slot empty, also while
timeouts or CSR accesses take one slot in 16. The limit of 495 leaves five slots per 1,000 cycles
for ordinary timeouts and CSR accesses. While they wait, records still get 15 of 16 slots, which is
468 records per 1,000 cycles at worst. Both figures are missed in one case, when every record arms
a fine-wheel timer and the arms belong to two or more timers. Moves then wait, and each can leave
one slot empty. At a ``FINE_TICK`` of 16 the worst window of 1,000 cycles holds 437 records, or 405
while timeouts or CSR accesses wait (437.5 and 406.3 over a long stream, measured by ``make
check-calendar`` with arms of two timers in turn). Arms of two timers in pairs (a a b b) leave no
slot empty alone, but one slot every second move once the shared slot breaks the pairs. The
aggregator can offer one record per ``clk_pcs`` cycle (500 M/s) against 450 M/s evaluated. Under
saturation the receive FIFO stays full and the credits hold the aggregator back.

The latency adds up stage by stage: one cycle in the receive FIFO data register, one in the parser,
at most one waiting for an even cycle, seven from E0 to E6 and one in the generator, 11 cycles in
all. A slot left empty for a waiting sweep is contention, and can add two cycles.

The macros' logic-driven inputs need four to six hold buffers each at about 50 ps of macro hold,
which is 5 to 6% of the cell area, and scan adds about 2%. Hanging the macro clock pins on the
register tree's leaves is the first measure against macro hold.

Release 1.2 adds goals of its own to the sign-off configuration. The locked limits are unchanged,
and every other figure is held as at release. Spare cells are left out of the area and power
goals.

.. list-table::
   :header-rows: 1

   * - goal of release 1.2
     - limit
     - release 1.1
   * - standard-cell power (``power_mw`` less ``macro_power_mw``) at TT in the workload run
     - at most 14.17 mW, 10% below release 1.1
     - 15.74 mW
   * - standard-cell area without spare cells
     - at most 5,935.8 um2, 3% below release 1.1
     - 6,119.4 um2
   * - hold buffers
     - at most 2.5% of standard-cell area, with hold met at SS, TT and FF in both modes
     - within the 10% limit

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - hold
   * - FF
     - 0.77 V, 0 C
     - hold

Both modes are checked at every corner, with extracted parasitics. Cells and nets take a 5% OCV
derate, early and late, and the typical-only macros a 10% derate on their cell delays. The clock
uncertainties are given in `Clocks and resets`_.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers of their clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min
     - output delay max / min
     - left for the path inside
   * - ``rx_data``, ``rx_valid``, ``rx_credit``
     - ``clk_pcs``
     - 900 / 40 ps
     - 900 / 40 ps
     - 1,040 ps
   * - ``tx_data``, ``tx_valid``, ``tx_credit``
     - ``clk_pcs``
     - 900 / 30 ps
     - 900 / 30 ps
     - 1,040 ps
   * - ``port_status``
     - ``clk_core``
     - 
     - 450 / 30 ps
     - 628 ps
   * - ``s_axi_*``
     - ``clk_cfg``
     - 1,100 / 100 ps
     - 1,100 / 100 ps
     - 1,055 ps

The time left is the period less the external delay and the setup uncertainty. The scan ports are
timed on ``clk_scan`` in shift mode.

Each port has a driving cell and a load. The planned rule is in the table below, and the
constraints give the exact cell and capacitance.

.. list-table::
   :header-rows: 1

   * - ports
     - planned driving cell or load
   * - inputs
     - driven by a ``BUFx4`` of the kit
   * - outputs
     - loaded by the input of a ``BUFx4`` plus 50 um of M4 wire

Verification
------------

The specification (Vesoul-LTSSM interface) and a transaction-level reference model come before the
RTL. Two Murphi models are checked before the evaluator's RTL, at the smallest size at which
requests collide. ``model/ts_exchange.m`` covers the TS exchange between a port and its link
partner, and ``model/pipeline.m`` covers the evaluator pipeline cycle by cycle with its forwarding
paths, the slot share, the stale-timeout checks, the transmit-room stall and the calendar arbiter.
They check ownership, data, order and deadlock. ``make model`` runs them outside CI under a
time-out of five minutes each.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - left out
   * - ``ts_exchange.m``
     - one x2 port against a partner that follows the same port rules
     - 1,840,236
     - 132 s
     - rates above 8 GT/s, lane errors, the EQ log and attempt count, software writes outside L0 and L1; repeat milestones from 16 to 128 count as repeat 8
   * - ``pipeline.m``
     - one port of two lanes, one wheel of two slots, a transmit FIFO of two
     - 3,475,464
     - 114 s (4 threads)
     - window reads, port context window writes, wheel window reads and every wheel window write but one that clears the port's bit in slot 0, arms of other ports, x16 consensus passes, resets, sweep overrun, the second wheel and so two fires in one cycle; waiting timeouts and CSR accesses get every second slot instead of one in 16, with CSR accesses first; the wheel moves at most once while a timeout is undecided or in the pipeline; the drop of an eligible timeout on a later write of the timer fields, and the round-robin order over ports. With one port and two slots the calendar never holds an arm of a slot other than the one that the sweep reads next, so no arm merges or gives way, no move waits behind an arm and no slot is left empty

The pipeline model gives the generation bits and the reach counts one two-valued scalarset, so
states that differ only by flipping all of them are counted once. Its stages shift every cycle
and never stall, so operations carry no issue tag.

Each forwarding path, the E5 timer re-check and the transmit-room stall has a constant that
removes it, and each removal gives a counterexample (a lost lane or port write, a stale timeout
applied or a lost command). Without the generation bit a timeout is applied to an arm of another
revolution. The calendar arbiter has a constant for each of its mechanisms: the buffer, the merge
of arms of one slot, a buffered arm giving way to an arm of another slot, the sweep going first,
the sweep waiting behind a buffered window write, the fire of a buffered arm with the sweep of its
slot, the write of the buffered arm while a move waits, and the empty issue slot. At the size of
the model only the fire with the sweep is shown to be needed. Without it, a window write holds the
buffer when an arm of the next slot arrives, the arm waits behind it, and the sweep of that slot
fires nothing. The other removals give no counterexample, because one port never arms in two
consecutive slots, every arm targets the slot after the wheel's, and an arm that arrives with the
sweep of its slot fires at once. The buffer therefore holds only window writes and the arms behind
them. ``make check-calendar`` covers the calendar's other mechanisms with arms of many ports. The model
leaves out the rule that an arm repeating the slot of the arm before it takes the buffer, because
the rule applies only where an arm would give way.
Each counterexample is a case of the bench:
back-to-back records of one lane and of one port, and the same with one empty slot between them
(``test=collisions``), an equalization attempt followed by a record of the same lane in the next
slot (``test=collisions``), a timeout one slot behind a record that re-arms its port
(``test=collisions`` and ``test=storm``), and a full transmit FIFO under records that each form a
command (``test=backpressure``), and the window write with an arm behind it at the sweep of their
slot (``make check-calendar``, which fails with the fire removed). The model's writer had to decide the following, and the
interface document states each of them: consensus is evaluated only when a record of the port is
evaluated, records waiting at a rate change are evaluated at the new rate, the speed change bit of
a TS command is the pending bit when the command is formed, and an arm whose slot the wheel has
already reached fires at once.

The TS exchange model also shows handshakes that only a timeout ends. No minimum number of TS2 is
sent before leaving ``POLL_CONFIG``, ``CFG_COMPLETE`` or ``REC_RCVRCFG``, so a fast port can leave
its partner short of eight TS2. A port can pass a state on records that arrived before it entered,
or wait in it for a record that will not come. A port left in L0 above 2.5 GT/s does not see its
partner retrain at 2.5 GT/s, and L1 entry is one-sided. These are open findings of the design
review table. The slot that the issue stage leaves empty for a waiting sweep is in the pipeline
model, but at its size it is never asked for.

The self-checking testbench is written from the specification, in at most 12 runs that take under
40 seconds together. Each run is named by its plusargs.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``test=workload``
     - sustained traffic with ordinary timeout and CSR rates, prints ``FIGURE records_per_kcycle N`` (at least 495), activity for power
   * - ``test=latency``
     - uncontended records, prints ``FIGURE rx_to_tx_cycles N`` (at most 12)
   * - ``test=training``
     - x1 to x16 ports through Polling, Configuration, L0, speed change with equalization, L1 entry and exit
   * - ``test=handshake``
     - the TS2 SENT request and report in ``POLL_CONFIG``, ``CFG_COMPLETE`` and ``REC_RCVRCFG``, reports left from an earlier visit, entry flags, L1 entry by ``L1_ENTER`` and by the L1 accept bit, the rate field of EIOS commands, a partner one phase ahead in each equalization state
   * - ``test=malformed``
     - each kind of malformed and unowned record, with its counter
   * - ``test=resets``
     - each reset alone in mid-traffic, and an access in the first cycle after each reset ends
   * - ``test=collisions``
     - operations of one lane or one port in consecutive slots, timeouts against re-armed timers, arms in the slot of a tick
   * - ``test=storm``
     - 32 timeouts in one coarse slot under saturated records, served round robin, stale timeouts on both wheels
   * - ``test=timers``
     - wheel moves and generations, arms of one slot across a tick, timer window writes, and an eligible timeout held by a window-read loop for more than one revolution and then dropped by a re-arm that records its identifier
   * - ``test=backpressure``
     - transmit credits withheld until the transmit FIFO is full, and ``rst_pcs_n`` alone while commands wait
   * - ``test=registers``
     - the register map, strobes, unmapped addresses, the windows, saturation, training with contexts written through the lane window
   * - ``test=random``
     - random records and ``PORT_CTRL`` writes on ports left in random states

Coverage must reach 90% of lines and branches from RTL freeze, and mutants are judged from the
first landing at which the bench passes. The project's scripts add a shift simulation through
each chain, a short four-state simulation in Icarus in which no control output is unknown after
reset, and the targets that the sign-off command does not measure: skew and insertion delay per
domain in both modes, the hold accounting by class and corner from the routed database with the
worst hold slack per clock group and mode, and the SLVT share.

A gate on the enable alone of a register with a synchronous reset would lose the reset. An extra
bench (``tests/bench/vesoul_gate_reset_tb.sv``) covers this case. It asserts ``rst_core_n`` in
mid-traffic while the enable of ``MALFORMED_COUNT`` is low, and then reads the counter in the
first cycle that ready allows. Sign-off runs it on the RTL, and ``scripts/gate_reset_sim``
runs it on the synthesized netlist. A netlist whose gates take the enable alone must fail it
(``make check-gate-reset-bad``).

The calendar arbiter has a bench and a check of its own. The extra bench
``tests/bench/vesoul_arm_run_tb.sv`` sends 64 arming TS1 records with the receive FIFO full and
counts the records in every window of 1,000 core cycles, at six points of the tick, beside
waiting window reads and with a lone arm of another timer at every fourth place of the run.
``make check-calendar`` drives the calendar alone against an ideal wheel with random traffic and
with directed streams of arms, and measures the slots that each stream leaves empty.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in ``signoff/``. The limits stand in
``signoff/vesoul_ltssm.limits.toml``. CI runs ``signoff run --only lock,design,bench,coverage,mutants``, the flow
through placement, ``signoff run --early`` on the placed database and a check of the placed
design against the floorplan and scan targets. ``make signoff`` rebuilds the block from a clean
checkout to GDS and runs the full command with the project's scripts. The block is signed off when
one such run gives SIGNOFF PASS in both modes at every corner within the hold-buffer budget. Until
then each miss stands in ``signoff/pending`` with its figure.

Release 1.2 is run from a clone that sees the locked files, so that the lock check compares the
testbench with the locked one. Releases 1.0 and 1.1 are rebuilt in a clone without them, because
their commands fail in a clone that sees them. The ``[frozen]`` table of the configuration starts
from the floorplan database of release 1.0, which ``make`` builds from that release's commit in a
worktree of its own.
