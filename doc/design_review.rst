Vesoul-LTSSM design review
==========================

The plan was reviewed before any design work, on the requirements and the plan alone, by readers
who had no part in it. They worked concrete cases through it step by step and reported only faults
that they could show with a failing case. A second reading of the revised plan on the same terms
found five more cases, all of which held. The two changes that added the timer generation and
brought the training handshakes to the Base Specification were read again on the same terms, and
the eleven cases found there follow. The counter clear of release 1.1 was read on the same
terms, on the requirements and the changed sections of Vesoul-LTSSM interface alone, and its
eight cases follow those. The plan of release 1.2 was read on the same terms, and its six cases
follow. The two changes of release 1.3, the synchronized assertion of the link and FIFO resets and
the issue slot left empty for a waiting sweep, were read twice on the same terms, on the
requirements, the plan and Vesoul-LTSSM interface, and their thirteen cases follow. The calendar
arbiter of release 1.4, which merges arms and fires buffered arms with their slot, was read on the
requirements and the plan alone, and its five cases follow. The rule of release 1.5 by which an arm
that repeats the slot of the arm before it takes the buffer was read on the same terms, and its
four cases are the last rows. Each fix below is part of
Vesoul-LTSSM plan and, where it is seen at the ports, of Vesoul-LTSSM interface.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Two records of one x16 port issued two cycles apart. The second reads the port word before the first writes its new state, decides on the old state and writes over the transition, so the eighth TS1 that moves Polling.Active on is lost.
     - serious
     - Port rules read the port bus formed at E4, which takes the previous operation's E5 result in one cycle. An operation two slots behind takes the E6 register. Lane rules that need port state move to E4.
     - ``model/pipeline.m``, ``test=collisions`` (back-to-back records of one port, a timeout after a record of its port, a port-context write in flight)
   * - A timer arm and the wheel's tick fall in the same slot. Both need a read and a write of the one calendar macro, and a lost arm leaves a port without a timeout.
     - serious
     - One arbiter per wheel for sweep, arm and window access. The sweep has priority, a displaced arm waits in a one-entry buffer, and the sweep waits while the buffer is full.
     - ``test=collisions`` (arm in the slot of a tick), ``model/pipeline.m``
   * - All 32 ports enter Polling together while the receive FIFO stays full. With records first, timeouts and AXI reads starve. With timeouts first, stale timeouts take slots and throughput falls to 468 per 1,000 cycles.
     - serious
     - Waiting timeouts and CSR accesses get one slot in 16. Stale timeouts are dropped at E0 against a register copy of the armed timers. The throughput goal is stated for ordinary rates (495), with 15 of 16 slots as the floor.
     - ``test=workload`` (``records_per_kcycle``), ``test=storm``
   * - ``LANES_PER_PASS`` is cut to 4 after synthesis. The two passes then compare lanes 0 to 7 only, and a x16 port decides on half its lanes.
     - serious
     - The pipeline uses 8 to 16 only, which the requirements accept.
     - synthesis at 8 and 16, ``test=collisions`` (x16 port whose upper lanes disagree)
   * - A core reset alone clears the core half of the AXI toggle handshake. The cfg side then answers a write that never happened and the core replays the last one, or after an odd count an outstanding write is lost and still answered OKAY.
     - serious
     - The handshake is reset from both sides when either domain resets. AXI ready stays low until both sides are out of reset and the sweep is done. A transaction cut off by a core reset gets SLVERR.
     - ``test=resets`` (each reset alone after odd and even counts, idle and with a write outstanding, then an access in the first cycle after release)
   * - The aggregator holds 10 credits and the receive FIFO 118 records when the core resets, and four records arrive during the reset. Returning 128 credits afterwards overbooks the FIFO, and returning 118 leaks credits at every reset.
     - serious
     - rx_port counts the aggregator's credits on ``clk_pcs``, reset only by ``rst_pcs_n``. It drops and counts records during a core reset and then returns credits until the aggregator holds 128.
     - ``test=resets`` (core reset with 0, 1, 127 and 128 credits held, then ``tx_credit`` held at 0 until the receive FIFO fills)
   * - Gated sinks see at least 358 ps of insertion, because a 300 ps tree comes on top of the root mux and a clock gate. In shift mode the ``clk_pcs`` branch is about 75 ps longer than the others, against 80 ps of skew.
     - serious
     - The 350 ps is split between mux, gate and tree, with SLVT clock cells, clock wires on M5 and above and gates at the trunk ends. The trees share one insertion target.
     - tree run, skew and insertion delay per domain in both modes at every corner
   * - The macros draw over 2 W/mm2, and a ``fakeram_32x46`` fed by one M5 strap loses about 1.3% there. A grid planned for 2% leaves too little for hot spots and for the switch top.
     - serious
     - The grid is designed for 1.5% of the 3% limit, and each macro gets at least three strap pairs across its supply stripes.
     - sign-off ``ir`` check and the drop map around each macro
   * - All lanes of a x16 port but lane 3 show eight TS2, and lane 3's eighth arrives. Pass 1 reads lane 3's old summary and finds no consensus.
     - minor
     - The passes leave out the operation's own lane, and its new summary is combined at E5.
     - ``test=collisions`` (the last lane to agree lies in the first pass)
   * - The reset sweep of 256-word macros written only on odd cycles takes 512 cycles.
     - minor
     - The sweep writes on every cycle, since nothing reads during it, and ends after 256 cycles.
     - ``test=resets`` (first access after a core reset)
   * - An indirect read of EQ-log word 255 in the first cycle after a core reset returns data from before the reset.
     - minor
     - AXI ready waits for the sweep to end.
     - ``test=resets`` (that read)
   * - A record that leaves the parser on an odd cycle waits one cycle for E0, which the latency claim of 10 cycles left out.
     - minor
     - The plan states 11 cycles, within the limit of 12.
     - ``test=latency`` (``rx_to_tx_cycles``)
   * - The macros' logic-driven inputs need four to six hold buffers each, 5 to 6% of the cell area, and scan adds about 2% more, which leaves little of the 10% budget.
     - minor
     - HB delay cells are allowed for hold repair, and the macros' clock pins hang on the register tree's leaves.
     - hold accounting by class and corner from the routed database
   * - Lane 5 fills two consecutive slots. The first operation's E4 change (an equalization step) has no path to the second, which receives only the E3 result and writes the old fields over the update in its E6.
     - serious
     - The E4 output register is forwarded into the next operation's E3.
     - ``model/pipeline.m``, ``test=collisions`` (consecutive records of one lane during equalization)
   * - A record that moves a port from Recovery.RcvrLock to Recovery.RcvrCfg and re-arms its timer is one or two slots ahead of the old timeout. The timeout passes E0, because the register copy is not yet updated, and takes a healthy link down.
     - serious
     - The timeout carries its wheel and slot to E5 and is compared again with the forwarded armed timer. On a mismatch the operation has no effect.
     - ``model/pipeline.m``, ``test=collisions`` (a record that re-arms one or two slots before an old timeout)
   * - The aggregator withholds transmit credits until the transmit FIFO holds 128 commands, and records keep coming. A command is lost while the port context says it was sent. The same happens while ``rst_pcs_n`` alone holds the FIFO in reset.
     - serious
     - A record or timeout is issued only when the transmit FIFO is out of reset and has room for it and the operations in flight. ``PORT_CTRL`` writes wait too, and window accesses go on.
     - ``test=backpressure``, ``model/pipeline.m``
   * - A cfg reset arrives while a window read is in the evaluator. The read completes after the handshake has left reset and flips the response toggle, so each later read returns the previous one's data with OKAY.
     - serious
     - On a cfg reset the core side cancels a waiting request and discards the response of one in flight. AXI ready stays low until it has drained.
     - ``test=resets`` (cfg reset during a window read, then a read that must return its own data)
   * - The 350 ps limit holds in shift mode too, but the split of 40 + 40 + 270 ps left nothing for the branch from ``clk_scan`` to each mux. With all branches padded to about 75 ps, shift mode reaches about 425 ps.
     - serious
     - The branch is counted in the 350 ps, and the common tree target drops to 230 ps. The ``clk_pcs`` mux moves from its pin to the root of its tree above the FIFO macro row, so the longest ``clk_scan`` branch is about 80 um (32 ps) and the others are padded to it. ``clk_scan`` stays at the north centre, because a side edge lengthened the branch to the farthest mux in the placed floorplan.
     - tree run, skew and insertion delay per domain in both modes at every corner
   * - A port's timer fires while operations of that port are in flight. The issue stage holds the timeout, neither issued nor dropped, until the port has a cycle with nothing in flight, because one of those operations may still arm the slot that fired. Under a continuous stream of one port's records it is held for as long as the stream lasts. An arm of the same wheel and slot one revolution later then matches the held timeout, which is applied about 255 slots early. The identifier of a timer (wheel and slot) is not unique over time.
     - serious
     - A timer is identified by wheel, slot and a generation bit per wheel that changes at every revolution, and an arm past slot 255 records the next generation. A fired timeout is decided once the operations issued before its fire have written back, and it is dropped on a mismatch unless a window write of its port context is still in flight. The E5 re-check compares the generation too.
     - ``test=timers`` (a window write of the port context that arms the fired slot, issued before the fire or after the decision), ``model/pipeline.m`` (without ``GENERATION`` a timeout is applied to an arm of another revolution)
   * - The TS exchange model puts a port against a partner that follows the same rules. A port leaves ``POLL_CONFIG``, ``CFG_COMPLETE`` or ``REC_RCVRCFG`` on eight received TS2, however few it has sent, so the partner can be left short of eight and time out. A port can also pass a state on records that arrived before it entered, a port in L0 above 2.5 GT/s does not see its partner retrain at 2.5 GT/s, and L1 entry is one-sided.
     - serious
     - The first TS2 record in ``POLL_CONFIG``, ``CFG_COMPLETE`` or ``REC_RCVRCFG`` sends the state's TS2 again with the report bit, and the port leaves only after the aggregator's TS2 SENT report (16 TS2 sent) and a consensus, which is kept once found. Each lane has an entry flag, cleared when the port changes state, and qualifies only on a record received after the entry. ``CFG_LINKWIDTH`` and ``CFG_LANENUM`` also accept the partner's next state. An EIDLE report moves ``L0`` to ``REC_RCVRLOCK`` at any rate, and ``L1_ENTRY`` enters ``L1`` only on the partner's EIDLE. Each equalization state also qualifies on the TS1 of the partner's next phase (EC 2 in ``REC_EQ1``, EC 3 in ``REC_EQ2``, EC 0 in ``REC_EQ3``), and ``REC_RCVRLOCK`` qualifies on a TS1 only with EC 0.
     - ``model/ts_exchange.m`` with ``STRICT`` in ``make model`` (2.5, 5 and 8 GT/s, 1,840,236 states), ``test=handshake`` (a partner one phase ahead in each equalization state fails on the earlier rules)
   * - A x1 port in ``REC_EQ2`` has a ``T_EQ`` timeout eligible while software reads the register windows back to back for more than one revolution, so a window access waits at every shared slot and the timeout is never issued. A record then moves the port to ``REC_EQ3`` and arms ``T_EQ``, which records the same wheel, slot and generation. The copy does not change, the old timeout stays eligible and is applied about 100 slots early. With short training timers on low-numbered ports, port order alone starves a high-numbered port in the same way.
     - serious
     - An eligible timeout is dropped once any arm, cancel or timer window write of its port is applied after its decision, whatever identifier it leaves. E6 flags such writes to the issue stage, and a timeout up to three slots behind one goes on without effect. Register requests and timeouts take turns at the shared slot, and timeouts are served round robin, so a decided timeout is issued within 2,400 core cycles with transmit room, against 4,096 for the shortest revolution.
     - ``test=timers`` (window-read loop held for more than one revolution, then a re-arm that records the held identifier, a timer window write one, two and three slots ahead of a decided timeout, the decided timeout of every port written again or cancelled and written back under records, timeouts and window reads taking turns at the shared slot, and the round-robin order of one slot's timeouts with nothing else waiting), ``test=storm`` (round-robin order). ``model/pipeline.m`` has one port and does not model the rule
   * - The coarse wheel "moves each time the fine wheel passes slot 0" can mean the fine move from 255 to 0 or from 0 to 1, and every coarse timer shifts by 255 fine slots between the two.
     - minor
     - The coarse wheel moves once for every fine move from slot 255 to slot 0, before the next fine move.
     - ``test=timers`` (a coarse timer of one slot armed just after the sweep)
   * - The identifier of an arm depends on the wheel position when the arm is evaluated, which no port shows. "A target slot already reached" can be read without the generation. A window write to a wheel slot has no stated order against the sweep of that slot or against an arm of that slot.
     - minor
     - The wheel position is the one three core cycles before ``port_status`` shows the arming transition. Only an arm of one slot whose wheel moves before the arm reaches the calendar fires at once. Wheel window writes and arms are applied in issue order, and the sweep goes first in the cycle of their arrival.
     - ``test=timers`` (arms of one slot across a tick, an arm of 200 slots from slot 100 that records slot 44 of the next generation, a wheel write that clears an arm issued before it, a bit written into the slot that the wheel stands at). A wheel write that meets the sweep of its slot in one cycle is not told apart at the ports from one that comes a cycle later
   * - Moving a timer through the window seems to need two writes, one for the armed bit, wheel and slot and one for the generation, and a timeout decided between them sees a mixed identifier.
     - minor
     - None needed. The generation is not mapped and is set by the write of word 0 itself, so one write with bytes 1 and 2 selected moves the whole identifier. A write of only one byte is stated to leave the rest.
     - ``test=registers`` (a timer moved by one word 0 write while its old slot fires)
   * - A switch downstream port is the upstream component of its link, and its endpoint partner starts L1. In the Base Specification the endpoint sends EIOS after it receives the acknowledgement, and the port answers with its own EIOS. The partner's EIDLE report finds the port in ``L0`` and sends it to ``REC_RCVRLOCK``, so every L1 that the endpoint starts becomes a retrain. Writing ``L1_ENTER`` earlier sends EIOS before the endpoint has its acknowledgement.
     - serious
     - No rule for the control plane can meet the order, because the EIDLE report acts in ``L0`` before software sees it. Port context bit 64 (L1 accept) is set through the window before the link layer sends its first acknowledgement. In ``L0`` with the bit set, an EIDLE report sends EIOS and enters ``L1``. Every state change clears the bit. ``L1_ENTER`` stays for the downstream component.
     - ``test=handshake`` (L1 accept then EIDLE, EIDLE before the accept write, accept then TS1, accept cleared by a write of 0)
   * - An x1 port in ``POLL_CONFIG`` makes its TS2 SENT request, and the aggregator withholds transmit credits past 16 TS2, so the report is sent. ``T_POLL`` then sends the port to ``DETECT``, and records already queued ahead of the report bring it back to ``POLL_CONFIG`` with a new request. The old report sets the received bit, and the port leaves with no TS2 sent after the first TS2 received.
     - moderate
     - Each request inverts a tag bit of the port context (bit 58), which command bit 105 carries and the report echoes in bit 0 of symbol 1. A report whose tag differs changes nothing. A one-bit tag still takes a report two requests old, which needs two more requests while the report waits.
     - ``test=handshake`` (stale report after ``T_POLL``, after ``DISABLE`` and ``START``, and after a ``T_REC`` and a new visit of ``REC_RCVRCFG``)
   * - ``rst_pcs_n`` arrives while a port in ``CFG_COMPLETE`` has requested its report. The request command or the report is lost in a FIFO, the requested bit stays set, and no new request is made.
     - moderate
     - None in the RTL. The Resets table states the outcome, which is ``T_CFG`` (or ``T_POLL``, ``T_REC``) to ``DETECT``. A report for a command applied before the reset carries the current tag and is taken.
     - ``test=resets`` (``rst_pcs_n`` alone with a request outstanding in each of the three states)
   * - A port in ``L1`` at 16 GT/s whose partner is reset returns through Detect at 2.5 GT/s, which the aggregator cannot decode, and ``L1`` has no timer. A port in ``REC_RCVRCFG`` whose partner goes to electrical idle after the consensus enters ``L0`` on its report and stays there.
     - moderate
     - The outcomes are stated. Clearing the kept consensus on an EIDLE report in ``REC_RCVRCFG`` was not taken, because a partner going to Recovery.Speed sends EIOS there and the speed change would be lost. The records carry no exit from electrical idle, so the switch top writes ``L1_EXIT`` when the PHY reports one for a port in ``L1`` (Vesoul-LTSSM integration, section Link power states). The block itself still has no exit-from-idle input.
     - ``test=handshake`` (EIDLE report in ``REC_RCVRCFG`` after the consensus, then the report; port stays in ``L1`` under records of another rate)
   * - A port in ``L0`` at 16 GT/s sees its partner retrain at 2.5 GT/s. ``T_REC`` sends it to ``DETECT`` with EIOS, but only the RATE opcode was said to change the aggregator's rate, so the port can cycle through ``DETECT`` at 16 GT/s.
     - moderate
     - The aggregator takes the rate field of every command as the port's rate. Commands already carry the port's rate after the transition, which is 0 at ``DETECT``, ``DISABLED`` and the entry to ``L0``.
     - ``test=handshake`` (rate field of the EIOS after ``T_REC`` at rate 3, and after ``DISABLE`` at rate 2)
   * - An x1 port enters ``POLL_CONFIG`` while its partner's run of TS2 is at 255. No further record comes, so no request is made and consensus is never judged. A repeat-255 exception conflicted with the consensus rule.
     - moderate
     - The exception is not in the rules. The lane rules state that such a lane qualifies and requests only after its content changes, for x1 ports too, and that the port leaves by its timer.
     - ``test=handshake`` (x1 port, TS2 r255 before the entry, then ``T_POLL``)
   * - Wording. The self rows did not say whether they count as transitions, a window write of the state did not say what it clears, a report that judges consensus and one that changes nothing were both stated, records counted from their receipt rather than their evaluation, and ``L1`` was said to need the partner's EIOS.
     - minor
     - Every row is a transition and counts, a window write clears no flag and no handshake bit, only a TS2 SENT report that answers the request judges consensus, records count from evaluation with up to 128 records of lag, and ``L1`` follows any EIDLE report. The earlier row wins where two apply.
     - ``test=handshake`` (transition count at a request and a COEFF, window-written ``POLL_CONFIG`` with the received bit set), ``test=registers``
   * - A clear's write address is taken at one edge and its data 20 edges later. The clear could fall at either handshake, so events in between are counted under one reading and lost under the other.
     - moderate
     - The core takes a write once both handshakes have completed, and the clear falls in that core cycle. The AXI section now says that the slave serves one transaction at a time and serves a held write before a read.
     - ``test=counters`` (clears whose data phase comes with the address or one cycle after it)
   * - A clear meets an event in mid-traffic. No latency from the handshake to the clear is given, and events cross an asynchronous FIFO, so a block that loses a same-cycle event cannot be told apart at the ports from a correct one.
     - moderate
     - The Counters section bounds what a read after the response returns: at least the events after the response, at most those after the later handshake. The same-cycle rule (the event is kept) stays, and is not distinguishable at the ports.
     - ``test=counters`` (events stepped across the clear on both core phases, outcomes 0 or 1 and straddling the event; the same-cycle outcome itself is not checked, see signoff/pending)
   * - A read of a counter is issued while a clear of it is outstanding. AXI sets no order between the read and write channels, and only a read after the response was specified.
     - moderate
     - The slave takes no new address while a transaction or its response is outstanding, and a held write goes before a read, so the read returns the value after the clear.
     - ``test=counters`` (read in the first cycle after each clear's response)
   * - ``rst_pcs_n`` alone is asserted with counts standing. "Training state in the core is kept" did not cover the counters or ``LATENCY_MAX``.
     - moderate
     - The ``rst_pcs_n`` row now keeps every core register, the counters and ``LATENCY_MAX`` included. A ``DROP_COUNT`` read during that reset follows release 1.0 and is not changed by the ECO.
     - ``test=counters`` (counts kept over ``rst_pcs_n``, a clear in the first cycle after it)
   * - A write to a counter is taken at the first ``clk_cfg`` edge after ``rst_core_n`` is asserted, or its address was taken before and its data comes during the sweep. ``s_axi_wready`` was not mentioned.
     - moderate
     - The Counters table states that such a write is answered with ``SLVERR`` and clears nothing, and that no clear is applied until the sweep ends.
     - ``test=counters`` (a clear held on ``s_axi_awvalid`` through a core reset and its sweep)
   * - The ready signals after ``rst_core_n`` and ``rst_cfg_n`` have no stated edge at which they rise, so an access in the first cycle after a reset cannot be aimed at a fixed edge.
     - minor
     - None. The first access after a reset is defined by the first cycle in which ready allows it, which is how the testbench aims it. The rise edges are those of release 1.0 and the ECO leaves them alone.
     - ``test=resets``, ``test=counters`` (a clear in the first cycle that ready allows after each reset)
   * - ``LATENCY_MAX`` had no reset value, and its value after a clear was not stated.
     - minor
     - The Counters section states that the four counters and ``LATENCY_MAX`` are 0 after reset and after a clear.
     - ``test=registers``, ``test=counters``
   * - Nothing at the ports tells release 1.0 from release 1.1, since ``ID`` reads the same in both.
     - minor
     - None. A version register would add logic beyond the counters' fan-in to a signed-off layout. The two releases are told apart by the integration records, and the Counters section says how release 1.0 behaves.
     - none
   * - A clock gate takes the enable alone of a register whose synchronous reset overrides its enable, such as ``MALFORMED_COUNT``. ``rst_core_n`` is asserted in mid-traffic while the enable is low, the gated clock does not tick, and the counter keeps its count through the reset.
     - serious
     - Such a register is first rewritten into the form whose enable overrides the reset, and is gated on the enable or the reset.
     - ``tests/bench/vesoul_gate_reset_tb.sv`` (``rst_core_n`` in mid-traffic while the enable of ``MALFORMED_COUNT`` is low, then a read in the first cycle that ready allows), run by sign-off on the RTL and by ``scripts/gate_reset_sim`` on the netlist. A netlist whose gates take the enable alone fails it (``make check-gate-reset-bad``)
   * - The spare flops are created after the scan stitch, so they are on no chain, and their clock pins are tied. Flops off the chains or without a clock fail the floorplan check and the timing check at placement.
     - moderate
     - The spare flops are non-scan ``DFFHQNx1`` with D and CLK tied and kept out of repair. The floorplan check leaves out non-scan flops named ``spare_*`` with D and CLK tied, by a rule stated in Vesoul-LTSSM plan, section Spare cells. A functional scan flop off the chains still fails it.
     - a trial placement judged by ``signoff run --early`` and ``--only logic``, and the bad-input case of the changed check (``tests/cases/floorplan_unchained_flop.tcl``, a functional flop skipped on one chain and a spare flop given a clock, both counted off the chains)
   * - The recovery stage removes a list of hold buffers, each judged alone with the others in place. Buffers that are each unneeded alone can together be needed, and their removal breaks hold at FF.
     - serious
     - One buffer, or the set of one path, is removed at a time, and the design is re-timed at SS, TT and FF in both modes before the next removal.
     - ``flow/recover.tcl``, which re-times SS, TT and FF after each removal in the functional mode and puts back, in the shift mode, each removed buffer that this mode needs; the closure pass, which repairs hold on the extraction after the route; and sign-off's hold at FF in both modes (runs, release 1.2)
   * - A release run in a clone without the locked files never compares the testbench with the locked one, and the commands of releases 1.0 and 1.1 fail in a clone that has them.
     - moderate
     - Release 1.2 is run from a clone that sees the locked files, and releases 1.0 and 1.1 are rebuilt in a clone without them.
     - the lock line of the release 1.2 run record, and the commands for releases 1.0 and 1.1 in the README
   * - A comparison of the project's own of ports, pins, pin order and outline against release 1.0 would copy sign-off's ``[frozen]`` check.
     - minor
     - Sign-off's ``[frozen]`` table on the release 1.0 floorplan database keeps ports, pins, pin order and outline, and the project keeps no comparison of its own.
     - the ``[frozen]`` table on the release 1.0 floorplan
   * - A bubble leaves a stage register bank of the evaluator holding the last valid operation. A consumer that reads a stage register without its valid bit would see stale data.
     - moderate
     - Every consumer qualifies a stage register with that stage's valid bit or with a forwarding flag that implies it, and the forwarding flags are formed from write flags that include the valid bit.
     - the locked bench, coverage and mutants on the changed RTL, and equivalence of the final netlist with the RTL
   * - ``rst_pcs_n`` is low for 1 ns while the receive FIFO holds records. With the assertion synchronized on both sides, the core side leaves reset about 4.4 ns after the pulse, before the pcs side enters it at up to 8 ns. The core reads stale entries, then sees its read pointer ahead of the write pointer.
     - serious
     - Every reset synchronizer of a structure that spans two domains holds its reset for at least eight cycles of its clock after the assertion, so both sides are in reset at once.
     - ``tests/bench/vesoul_short_reset_tb.sv`` (short ``rst_pcs_n`` pulses swept over a ``clk_pcs`` period in mid-traffic, with exact record counts and credits). Three of its 30 pulses fail without the hold
   * - ``rst_core_n`` is low for under 2 ns as the slave takes a write of ``NFTS`` at the first ``clk_cfg`` edge. The CSR leaves its own reset before its four-stage copy of the link reset arrives, applies the write, and the slave answers ``SLVERR``.
     - serious
     - The core's own reset synchronizer holds its reset for eight cycles too, so the CSR stays in reset until the copy has arrived.
     - ``tests/bench/vesoul_short_reset_tb.sv`` (88 pulses and phases around the write). The case did not fail without the hold either, because the CSR takes the request toggle while it is held in reset and drops the write, so it guards the outcome only
   * - With the eight-cycle hold also on the pcs ports' own reset, a short ``rst_pcs_n`` pulse drops the transmit credits that the aggregator may give from the third cycle after the rise. An aggregator that gives five credits and waits never gets a command.
     - serious
     - The pcs ports' own reset keeps its release two cycles after the rise and has no hold. Only the FIFOs' pcs side holds.
     - ``tests/bench/vesoul_short_reset_tb.sv`` (a short ``rst_pcs_n`` pulse, then exactly as many credits as the interface allows from the third cycle)
   * - After a short ``rst_cfg_n`` the ready registers leave reset before the slave's copy of the link reset, and a write taken in the first ready cycle is cleared with the reset.
     - serious
     - None in the design: every ready signal also waits for the link, whose copy includes the slave's later stages. The plan and Vesoul-LTSSM interface (Resets) now state it.
     - ``tests/bench/vesoul_axi_reset_tb.sv`` (ready low through the reset and the sweep, second half taken after it) for ``rst_core_n``. No bench case aims a transfer at the first ready cycle after a short ``rst_cfg_n``
   * - A pulse of tens of picoseconds at a reset port, below the clear pins' width, can reset one side of a FIFO and not the other.
     - serious
     - Vesoul-LTSSM interface (Resets) and the integration notes ask for a pulse of at least 1 ns.
     - none
   * - The readies on ``rst_cfg_n`` fall at once in the interface and at the first edge in the plan.
     - minor
     - The plan states that the slave's own reset gates the three outputs, so they fall at once.
     - none
   * - The instant before which a presented response stands is not given.
     - minor
     - Vesoul-LTSSM interface (Resets) counts it from the reset's arrival in the ``clk_cfg`` domain, two or three edges after the assertion.
     - none
   * - A reset's arrival in another domain is given as exactly two cycles, although a synchronizer can take one more.
     - minor
     - Two or three cycles, and four or five core cycles on the core side of the AXI request and response.
     - none
   * - The plan's record rate without timeouts or CSR traffic ignores slots left empty for a waiting sweep.
     - minor
     - The calendar of release 1.4 merges arms of one slot, so runs of arms of one timer leave no slot empty. The plan's Budgets give the remaining case, arms of several timers alternating in every slot, as a miss of the limit.
     - ``tests/bench/vesoul_arm_run_tb.sv`` (500 records per 1,000 cycles under 64 arming records), ``make check-calendar`` (437 records in the worst window of 1,000 cycles)
   * - The wheel's position during a late move and the bound on the move are not given at one reference.
     - minor
     - Vesoul-LTSSM interface (Timers): a move starts at most 14 core cycles after its tick, and until then arms and window accesses find the previous slot.
     - ``tests/bench/vesoul_wheel_load_tb.sv`` (1,674 arms read back through the fine-wheel window against the quiet wheel's schedule: no move early or more than 12 cycles late, the next move on time)
   * - A slot can be left empty after the arms have stopped, and a lone record then takes 13 cycles.
     - minor
     - The plan counts a slot left empty for a waiting sweep as contention. The latency figure is for records without contention.
     - ``test=latency`` (records alone, 9 cycles)
   * - A ``FINE_TICK`` below 16 has no stated outcome.
     - minor
     - Vesoul-LTSSM interface (Registers): a smaller value acts as 16.
     - none
   * - The pipeline model's finding that arms in every slot hold off the sweep has no bench case.
     - minor
     - A bench case puts arms of one wheel in every slot across ticks.
     - ``tests/bench/vesoul_wheel_load_tb.sv`` (arms in every issue slot across ticks, with a timeout in the shared slot and further ``PORT_CTRL`` actions at the held sweep)
   * - Every record arms one of two timers, and the arm held after each move never meets an arm of its own slot before the next move. Every move waits, and one slot per move is left empty, 62.5 per 1,000 cycles at a ``FINE_TICK`` of 16.
     - major
     - None in the RTL, because one entry cannot absorb such a stream and a buffer for every reachable slot needs about 14 entries per wheel, beyond the area goal. The plan (Budgets) and Vesoul-LTSSM interface state it as a miss of the limit of 495, and ``signoff/pending`` lists it.
     - ``make check-calendar`` (adversary pass: 62.4 empty slots and 437.6 records per 1,000 cycles), ``tests/bench/vesoul_wheel_load_tb.sv`` (T_CFG and T_REC arms interleaved: 6 empty slots in 120 cycles)
   * - If an arm took the wheel position late in the pipeline, the arm displaced by a move would carry the old slot and every later arm of its timer the new one, so one timer alone would leave slots empty.
     - minor
     - The plan states that an arm takes the position two cycles before it reaches the calendar, so the arm one job behind the displaced one still carries the old slot and merges with it.
     - ``tests/bench/vesoul_arm_run_tb.sv`` (no empty slot at six points of the tick), ``make check-calendar`` (one-timer pass, no empty slot)
   * - The tick falls on a job phase, the sweep waits, and the shared slot ahead of the empty one brings a window access of the wheel, which the buffer serves first. The move starts 14 cycles after its tick, against the 13 stated.
     - minor
     - The plan and Vesoul-LTSSM interface (Timers) give 14 cycles. The move still ends before the next tick.
     - ``make check-calendar`` (moves up to 14 cycles after their tick, limit 14), ``tests/bench/vesoul_wheel_load_tb.sv``
   * - A window write and an arm of the same slot arrive one slot apart around a move, or a window read arrives behind a buffered arm of its slot. The plan gives no rule, and writing the arm directly would let the write overwrite its bit.
     - major
     - The plan states that a buffered window access is served in the next job and that an arriving window access waits while a buffered arm is written, so accesses and arms of one slot reach the macro in issue order.
     - ``make check-calendar`` (window reads and writes against arms, checked against an ideal wheel)
   * - The pipeline model is said to cover the calendar arbiter, but it leaves out calendar window access and the empty slot for a waiting sweep.
     - minor
     - ``model/pipeline.m`` follows the new arbiter, and the plan's model table lists what it leaves out.
     - ``make model``
   * - One slot left empty per move at a ``FINE_TICK`` of 16 is 62.5 per 1,000 cycles, and a window of 1,000 cycles can hold 63 of them, so it holds 437 records, or 405 with 32 shared slots. The plan gave 437.6 and 406.3 as the worst figures.
     - minor
     - The plan and Vesoul-LTSSM interface give the worst window, 437 and 405, and name 437.5 and 406.3 as the long-stream figures.
     - ``make check-calendar`` (fewest records in any window of 1,000 cycles: 437 with arms of two timers in turn, 405 with a window access in one phase of 16)
   * - Arms of two timers as a a b a b leave one slot empty every second move with no timeout waiting, and a a b b, which alone loses nothing, loses one slot every second move once the shared slot breaks the pairs (436 records in 1,000 cycles). The plan stated the miss only for timers alternating in every slot.
     - minor
     - The plan and Vesoul-LTSSM interface state the miss for any run in which every record arms a fine-wheel timer and the arms belong to two or more timers, with at most one empty slot per move. Runs of one timer lose nothing, with or without the shared slot.
     - ``make check-calendar`` (a a b a b, a a b b and a b alone and with a window access in one phase of 16; the release 1.4 calendar gives the same or fewer records in each)
   * - The hold-buffer goal of release 1.2 (2.5%) is below the plan's estimate of 5 to 6% for the macro inputs alone.
     - minor
     - None. The estimate was made before layout. With the macro clock pins on the register tree's leaves, release 1.1's hold accounting found 0.1 um2 of hold buffers on macro paths and 4.42% in all, and releases 1.2 to 1.4 met the goal.
     - the hold accounting of each release, sign-off's ``goals``
   * - The arm-run bench sends 64 arming records, which take 128 cycles, so no window of 1,000 cycles is made of arming records alone.
     - minor
     - None. The windows hold the run among some 1,400 records that arm nothing, and a slot lost during the run lowers every window that holds it (491 on release 1.3). The rate over a long stream of arms comes from ``make check-calendar``.
     - ``tests/bench/vesoul_arm_run_tb.sv``, ``tests/bench/vesoul_timeout_run_tb.sv`` (465 on the release 1.4 calendar)
