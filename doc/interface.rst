Vesoul-LTSSM interface
======================

Vesoul-LTSSM runs link training for 64 lanes grouped into up to 32 ports. The PCS aggregator
sends it the TS1, TS2 and EIEOS ordered sets that each lane receives, and it answers with
transmit commands that tell the aggregator what each port sends next. Software configures the
ports and reads every context through an AXI4-Lite slave. This document gives what is seen at
the ports and registers, and it is the reference for the testbench and the reference model.

Ports
-----

Every port is active high unless its name ends in ``_n``. All resets are asynchronous at the
port and released synchronously inside the block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``clk_cfg``
     - in
     - 1
     - 
     - configuration clock, 450 MHz, divided from the core PLL, rising edges aligned with ``clk_core``
   * - ``clk_pcs``
     - in
     - 1
     - 
     - aggregator clock, 500 MHz, asynchronous
   * - ``clk_scan``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_pcs_n``
     - in
     - 1
     - 
     - domain resets, active low
   * - ``rx_data``
     - in
     - 144
     - ``clk_pcs``
     - receive record
   * - ``rx_valid``
     - in
     - 1
     - ``clk_pcs``
     - ``rx_data`` holds a record in this cycle
   * - ``rx_credit``
     - out
     - 1
     - ``clk_pcs``
     - one receive credit returned to the aggregator
   * - ``tx_data``
     - out
     - 128
     - ``clk_pcs``
     - transmit command
   * - ``tx_valid``
     - out
     - 1
     - ``clk_pcs``
     - ``tx_data`` holds a command in this cycle
   * - ``tx_credit``
     - in
     - 1
     - ``clk_pcs``
     - one transmit credit given by the aggregator
   * - ``port_status``
     - out
     - 256
     - ``clk_core``
     - eight bits of status for each port
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no ``PROT``
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``clk_scan`` for every register
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk_scan``
     - scan chains

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The slave serves one transaction at a time, a write before
a read. It takes no address or data while the core serves a transaction or a response waits. It
takes a read address only while it also holds no address or data, possibly in the same cycle as
a write's address or data, and it takes the rest of a write that it holds even while such a read
waits. ``scan_mode`` and ``scan_en`` are 0 in functional operation, and ``scan_out`` is 0 while
``scan_mode`` is 0.

Receive records
---------------

A record describes the ordered sets that one lane has received. The aggregator sends a record
when the content of a lane's ordered sets changes, and again when the number of identical
consecutive copies reaches 2, 8, 16, 32, 64, 128 and 255. A record of a new content has repeat 1.
The aggregator also sends report records (kind 3), described below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[143:138]``
     - lane
     - receiving lane, 0 to 63
   * - ``[137:136]``
     - kind
     - 0 TS1, 1 TS2, 2 EIEOS, 3 report
   * - ``[135:128]``
     - repeat
     - identical consecutive copies received, 1 to 255
   * - ``[127:0]``
     - symbols
     - symbol ``k`` (0 to 15) in bits ``[8k+7:8k]``

The symbols of a TS1 or TS2 are used as follows. PAD is ``F7h``.

.. list-table::
   :header-rows: 1

   * - symbol
     - content
   * - 0
     - identifier, ``1Eh`` for TS1 and ``2Dh`` for TS2
   * - 1
     - link number, or PAD
   * - 2
     - lane number within the link, or PAD
   * - 3
     - N_FTS
   * - 4
     - data rate identifier: bits 1 to 5 advertise 2.5, 5, 8, 16 and 32 GT/s, bit 7 requests a speed change
   * - 5
     - training control (carried, not interpreted)
   * - 6
     - equalization control: bits 1:0 EC (phase), bits 6:3 transmitter preset
   * - 7
     - bits 5:0 FS in phase 1, pre-cursor coefficient in phase 2
   * - 8
     - bits 5:0 LF in phase 1, cursor coefficient in phase 2
   * - 9
     - bits 5:0 post-cursor coefficient in phase 2
   * - 10 to 13
     - TS identifier, ``4Ah`` for TS1 and ``45h`` for TS2
   * - 14
     - figure of merit that the aggregator measured on the lane, 0 to 255
   * - 15
     - reserved, not checked

Each symbol of an EIEOS alternates ``00h`` (even symbols) and ``FFh`` (odd symbols).

Report records
~~~~~~~~~~~~~~

A report carries its code in symbol 0. Bit 0 of symbol 1 of a TS2 SENT report echoes the tag
(command bit 105) of the TS2 command that asked for it. Every other bit of symbols 1 to 15 is 0
and is not checked. A report does not break or restart the lane's count of identical ordered
sets.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - lane and repeat
     - sent when
   * - ``01h``
     - TS2 SENT
     - the port's first lane, repeat 16
     - 16 TS2 have been sent on the port's lanes since the aggregator applied a TS2 command with the report bit set
   * - ``02h``
     - EIDLE
     - the lane, repeat 1
     - the lane has received an EIOS, or its receiver has entered electrical idle without one, once for each entry to electrical idle

A command for the port that the aggregator applies before the 16th TS2 cancels a pending TS2
SENT report, so each report answers the port's latest TS2 command.

Malformed records
~~~~~~~~~~~~~~~~~

The parser drops a record and increments ``MALFORMED_COUNT`` when any of these holds. A dropped
record changes no context.

- repeat is 0
- a report whose symbol 0 is neither ``01h`` nor ``02h``
- a TS1 or TS2 whose symbol 0 or any of symbols 10 to 13 is not its identifier
- a TS1 or TS2 that does not advertise 2.5 GT/s (symbol 4 bit 1 is 0)
- a TS1 or TS2 with a lane number (symbol 2) that is neither PAD nor below 16
- a TS1 or TS2 with a transmitter preset above 10
- an EIEOS with any symbol other than its pattern

A well-formed record of a lane that no enabled port owns is dropped and counted in
``UNOWNED_COUNT``. Reports are records in every other respect as well: they take issue slots,
are counted in ``REC_COUNT`` and are evaluated in the order received.

Receive credit protocol
~~~~~~~~~~~~~~~~~~~~~~~

The aggregator sends a record only while it holds a credit, and each record spends one. Every
cycle in which ``rx_credit`` is 1 gives it one credit. After ``rst_pcs_n`` the aggregator holds
no credit, and the block returns credits until the aggregator holds 128, which is the depth of
the receive FIFO. A credit is returned for every record that leaves the receive FIFO. ``rx_valid``
in a cycle in which the aggregator holds no credit is a protocol error, and the block's behaviour
is then undefined.

Transmit commands
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[127:123]``
     - port
     - 0 to 31
   * - ``[122:120]``
     - opcode
     - see below
   * - ``[119:114]``
     - lane
     - the port's first lane, or the lane of a COEFF command
   * - ``[113:109]``
     - width
     - number of lanes, 1, 2, 4, 8 or 16
   * - ``[108:106]``
     - rate
     - 0 to 4 for 2.5, 5, 8, 16 and 32 GT/s
   * - ``[105]``
     - tag
     - the port's request tag in a TS2 command with the report bit set, 0 in every other command
   * - ``[104]``
     - report
     - 1 in a TS2 command that asks for a TS2 SENT report, 0 in every other command
   * - ``[103:0]``
     - symbols
     - symbols 1 to 13 of the ordered set to send, symbol ``k`` in bits ``[8k-1:8k-8]``

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - aggregator action
   * - 0
     - TS1
     - send TS1 with the given symbols on every lane of the port
   * - 1
     - TS2
     - send TS2 with the given symbols on every lane of the port
   * - 2
     - IDLE
     - send logical idle, the link is up
   * - 3
     - EIOS
     - send EIOS and enter electrical idle
   * - 4
     - RATE
     - change the port's data rate to ``rate``
   * - 5
     - COEFF
     - apply the preset in symbol 6 bits 6:3 to the transmitter of ``lane``

A TS1 or TS2 command that equals the one the port is sending, apart from the report bit, does
not interrupt the ordered sets on the lanes, so the partner's count of identical TS2 goes on.
The aggregator counts the TS2 sent after it applies a command with the report bit set, and it
sends the TS2 SENT report when the count reaches 16. The aggregator takes the rate field of every
command as the port's data rate before it acts on the command. An EIOS that sends a port to
``DETECT`` or ``DISABLED`` therefore also returns it to 2.5 GT/s, and an IDLE that enters ``L0``
from ``CFG_COMPLETE`` is sent at 2.5 GT/s.

In a TS1 or TS2 command, symbol 1 is the link number or PAD, symbol 2 is 0 when lane numbers are
sent (the aggregator adds each lane's offset within the port) or PAD, symbol 3 is ``NFTS``,
symbol 4 advertises every rate from 2.5 GT/s up to the port's maximum and sets bit 7 while a
speed change is pending, symbol 6 holds the EC value and preset, and symbols 10 to 13 hold the
TS identifier. Symbols 7 and 8 hold the FS and LF of ``EQ_FS_LF`` in a TS1 with EC 1 and are 0 in
every other TS command. Symbol 5 and symbol 9 are 0. Every symbol of IDLE, EIOS, RATE and COEFF
commands is 0 except symbol 6 of COEFF, which holds the preset in bits 6:3 and 0 in every other
bit.

Transmit credit protocol
~~~~~~~~~~~~~~~~~~~~~~~~

The block sends a command only while it holds a credit, and each command spends one. Every cycle
in which ``tx_credit`` is 1 gives it one credit. The count is kept on ``clk_pcs`` and cleared
only by ``rst_pcs_n``. The aggregator gives no ``tx_credit`` before the third ``clk_pcs`` cycle
after ``rst_pcs_n`` rises. The aggregator may give any number of credits, up to 255 outstanding.
Commands leave in the order in which they were formed. No command is lost to back-pressure.
The transmit FIFO holds 128 commands. When it cannot take every command that operations in
flight may form, the evaluator issues no further record or timeout, and the receive FIFO fills.
With no credit given, the block thus holds exactly 128 formed commands that have not been sent.

Port status
-----------

``port_status[8p+7:8p]`` is the status of port ``p``. Bits 4:0 hold the port state of the
table in `Training rules`_ and bits 7:5 the current rate (0 to 4). The bits change one core
cycle after the operation that changes the port context writes it, and are 0 from the first
``clk_core`` edge after ``rst_core_n`` is asserted until the sweep ends.

Registers
---------

Every register is 32 bits wide at a word-aligned address. Reserved bits read 0. An access to an
unmapped address gets ``SLVERR``, and a write there changes nothing. A write to ``ID`` is answered
with ``OKAY`` and changes nothing. Address bits 1:0 are ignored. ``s_axi_wstrb`` selects the
bytes written in every register and window word, except in the counters and ``LATENCY_MAX``
(see `Counters`_). All counters saturate.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0000h``
     - ``ID``
     - RO
     - ``56534C31h``
   * - ``0004h``
     - ``FINE_TICK``
     - RW
     - bits 15:0, core cycles per fine-wheel slot, 16 or more, and a smaller value acts as 16 (reset 64)
   * - ``0008h``
     - ``NFTS``
     - RW
     - bits 7:0, N_FTS sent in TS1 and TS2 (reset 0)
   * - ``000Ch``
     - ``EQ_FS_LF``
     - RW
     - bits 5:0 FS and bits 13:8 LF sent in phase 1 (reset 0)
   * - ``0010h``
     - ``FOM_TARGET``
     - RW
     - bits 7:0, figure of merit that ends a lane's equalization (reset 255)
   * - ``0020h`` to ``0038h``
     - ``T_DETECT``, ``T_POLL``, ``T_CFG``, ``T_REC``, ``T_EQ``, ``T_SPEED``, ``T_L1``
     - RW
     - timer delays: bits 7:0 slots (1 to 255), bit 8 wheel (0 fine, 1 coarse) (reset ``001h``)
   * - ``0040h``
     - ``REC_COUNT``
     - RW
     - records evaluated; a write clears it
   * - ``0044h``
     - ``MALFORMED_COUNT``
     - RW
     - records dropped as malformed; a write clears it
   * - ``0048h``
     - ``UNOWNED_COUNT``
     - RW
     - records dropped because no enabled port owns their lane; a write clears it
   * - ``004Ch``
     - ``DROP_COUNT``
     - RO
     - bits 15:0, records dropped during a core reset or sweep (kept on ``clk_pcs``, cleared by ``rst_pcs_n``)
   * - ``0050h``
     - ``LATENCY_MAX``
     - RW
     - bits 7:0, most core cycles from a receive FIFO read to the transmit FIFO write of the command that the record caused; a write clears it
   * - ``0054h``
     - ``TIMEOUT_COUNT``
     - RW
     - timeouts applied; a write clears it
   * - ``0100h + 4p``
     - ``PORT_CFG[p]``
     - RW
     - bits 5:0 first lane, bits 8:6 width (0 x1, 1 x2, 2 x4, 3 x8, 4 x16), bits 16:9 link number (not ``F7h``, which is PAD), bits 19:17 maximum rate (0 to 4, and 5 to 7 act as 4), bit 20 enable (reset 0)
   * - ``0180h + 4p``
     - ``PORT_CTRL[p]``
     - WO
     - bit 0 START, bit 1 RETRAIN, bit 2 SPEED, bit 3 L1_ENTER, bit 4 L1_EXIT, bit 5 DISABLE; reads 0
   * - ``8000h`` to ``87FCh``
     - lane context window
     - RW
     - lane ``l`` word ``k`` (0 to 7) at ``8000h + 32l + 4k``
   * - ``8800h`` to ``8BFCh``
     - port context window
     - RW
     - port ``p`` word ``k`` (0 to 4) at ``8800h + 32p + 4k``; words 5 to 7 are unmapped
   * - ``9000h`` to ``93FCh``
     - fine wheel window
     - RW
     - slot ``s`` at ``9000h + 4s``, a mask of ports
   * - ``9400h`` to ``97FCh``
     - coarse wheel window
     - RW
     - slot ``s`` at ``9400h + 4s``
   * - ``9800h`` to ``9FFCh``
     - EQ log window
     - RW
     - lane ``l`` attempt ``a`` word ``k`` (0 or 1) at ``9800h + 32l + 8a + 4k``

A write of ``NFTS``, ``EQ_FS_LF``, ``FOM_TARGET`` or a T register is applied in one core cycle
between the later of its two handshakes and its response. Operations in flight in that cycle may
use the old or the new value.

A port's lanes run from its first lane to first lane plus width minus one, and the first lane is a
multiple of the width. A port with a reserved width, or whose lanes leave lane 63, owns no lane.
Where enabled ports overlap, the lower port number owns the lane. A port that loses a lane this way
still counts it in its consensus, with the summary and entry flag that records of the owning port
leave on it, and with the link and lane numbers judged against the owning port. ``PORT_CFG`` should
be changed only while the port is disabled; a change while it trains takes effect for records
issued after the write, in the order in which they are evaluated.

A ``PORT_CTRL`` write is an operation of the evaluator, applied in issue order with records and
timeouts. Its effect is given in `Training rules`_. Several bits in one write act in the order
DISABLE, START, SPEED, RETRAIN, L1_ENTER, L1_EXIT, one after another. The write response is
returned after the operation has been applied.

Counters
~~~~~~~~

``REC_COUNT``, ``MALFORMED_COUNT``, ``UNOWNED_COUNT`` and ``TIMEOUT_COUNT`` count up by one for
each event that the register table names, and stop at ``FFFFFFFFh``. ``LATENCY_MAX`` keeps the
largest latency sample. All five are 0 after reset. A write to any of them clears it, whatever ``s_axi_wdata`` and
``s_axi_wstrb`` hold, a write with no strobe set included. The core takes the write once both
its address and its data handshake have completed, and applies the clear in that core cycle,
before the response is returned. Events of earlier core cycles are lost with the clear, and
events of later ones are counted normally. Seen at the ports, the clear falls between the later
of the two handshakes and the write response. A read issued after the response therefore
returns at least the events counted after the response and at most those counted after that
handshake.

Where a clear meets another request, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a clear and an event in the same core cycle
     - the event is kept, so a counter reads 1 and ``LATENCY_MAX`` holds that sample
   * - a clear of a counter that has stopped at ``FFFFFFFFh``
     - the counter reads 0, or 1 with an event in the same cycle, and counts again from there
   * - a clear while ``rst_core_n`` is asserted or during the SRAM sweep that follows
     - no clear is applied, because ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 from the first ``clk_cfg`` edge after the reset is asserted until the sweep ends; a write whose address or data was taken before the reset or at that first edge is answered with ``SLVERR`` and clears nothing unless its response is already presented, and one that the slave has not yet passed to the core can get that answer from the first edge, and the counters are 0 and count nothing until the sweep ends
   * - a clear in progress when ``rst_cfg_n`` is asserted
     - the clear is either applied in full or not at all, and which one is free; its response is dropped, and events are counted normally in either case
   * - a clear of ``DROP_COUNT``
     - not possible; a write to ``DROP_COUNT`` is answered with ``OKAY`` and changes nothing

``DROP_COUNT`` is kept on ``clk_pcs`` and is cleared only by ``rst_pcs_n``, because a clear from
the register side would need a further crossing into that asynchronous domain.

Release 1.0 has no clear for the four counters. There they are read-only, and a write to them
is answered with ``OKAY`` and changes nothing. ``LATENCY_MAX`` is cleared by a write in both
releases.

Window accesses
~~~~~~~~~~~~~~~

Each window access is an operation of the evaluator, or of the calendar arbiter for the wheels.
A read returns the word as it stands after every earlier operation. A write replaces the bytes
that ``s_axi_wstrb`` selects and keeps the rest of the entry. The response is returned after the
access has been applied, so an access takes some tens of core cycles. The contexts have these
layouts.

Lane context (256 bits, one entry per lane):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[1:0]``
     - kind of the last TS or EIEOS record
   * - ``[9:2]``
     - repeat of the last TS or EIEOS record
   * - ``[81:10]``
     - symbols 1 to 9 of the last TS record
   * - ``[89:82]``
     - EIEOS records received (saturates)
   * - ``[97:90]``
     - records evaluated (wraps)
   * - ``[100:98]``
     - equalization attempts, 0 to 4
   * - ``[108:101]``
     - best figure of merit
   * - ``[126:109]``
     - coefficients of the best attempt: pre ``[114:109]``, cursor ``[120:115]``, post ``[126:121]``
   * - ``[127]``
     - lane equalization done
   * - ``[133:128]``
     - FS from phase 1
   * - ``[139:134]``
     - LF from phase 1
   * - ``[147:140]``
     - lane errors (saturates)
   * - ``[255:148]``
     - reserved, keeps what was written

Port context (138 bits, words 0 to 4, word 4 holds bits 137:128):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[4:0]``
     - state
   * - ``[7:5]``
     - current rate
   * - ``[10:8]``
     - rate of the last speed change
   * - ``[11]``
     - timer armed
   * - ``[12]``
     - timer wheel
   * - ``[20:13]``
     - timer slot
   * - ``[21]``
     - speed change pending
   * - ``[24:22]``
     - equalization done at 8, 16 and 32 GT/s
   * - ``[29:25]``
     - common rates of the last consensus in Recovery.RcvrCfg
   * - ``[37:30]``
     - timeouts applied to the port (saturates)
   * - ``[53:38]``
     - transitions (wraps)
   * - ``[54]``
     - TS2 SENT report requested in the current state
   * - ``[55]``
     - TS2 SENT report received in the current state
   * - ``[56]``
     - consensus reached in the current state (``POLL_CONFIG``, ``CFG_COMPLETE``, ``REC_RCVRCFG``)
   * - ``[57]``
     - every lane requested a speed change at the last consensus in ``REC_RCVRCFG``
   * - ``[58]``
     - TS2 SENT request tag, inverted at each request and kept across state changes
   * - ``[63:59]``
     - reserved, keeps what was written
   * - ``[64]``
     - L1 accept, cleared by every state change
   * - ``[137:65]``
     - reserved, keeps what was written

EQ log entry (64 bits, lane ``l`` attempt ``a``): bits 5:0 pre-cursor, 11:6 cursor, 17:12
post-cursor, 25:18 figure of merit, 28:26 rate, 31:29 attempt number ``a`` (0 to 3), the count
before the attempt, bit 32 valid, 63:33 reserved (written 0).

Training rules
--------------

Operations
~~~~~~~~~~

The evaluator applies operations one at a time: a well-formed, owned record, a timeout, a
``PORT_CTRL`` write or a window access. Every operation sees the contexts exactly as the
operations before it left them, whatever their spacing in the pipeline. Records are evaluated in
the order in which they were received.

Lane rules
~~~~~~~~~~

A record of lane ``l`` first updates the lane context. A TS1 or TS2 record stores its kind, its
repeat and symbols 1 to 9. An EIEOS record stores its kind and repeat and increments the EIEOS
count. Every TS1, TS2 and EIEOS record increments the record count. A report changes no lane
context and sets no entry flag.

Only records evaluated after a port enters a state count toward leaving it. A record can wait
in the receive FIFO for up to 128 records, about 256 core cycles, so the ordered sets that it
describes may have been received before the entry. Each lane has an entry
flag, held in a register outside the lane context. A TS1, TS2 or EIEOS record of the lane sets it,
and a transition that changes the port's state clears it on every lane of the port. The record,
timeout or ``PORT_CTRL`` write that makes the transition comes before the entry, so the record
that moves a port into a state never counts in that state. A record counts with its whole repeat,
so a run of 8 may have begun before the entry, but its qualifying record must arrive after it. For
example, a lane whose TS2 record with repeat 8 moves the port into ``REC_RCVRCFG`` qualifies there
at its next record, with repeat 16. A lane whose run has already reached 255 when the port enters
gets no further record of that run, so it qualifies only when its content changes. This holds
for a x1 port as well, where such a lane also makes no TS2 SENT request, and the port then leaves
the state by its timer.

Each lane keeps a summary that the port rules read. The summary holds the kind and repeat of the
last record, the entry flag and, for a TS record, whether its link number is PAD or equals the
port's link number, whether its lane number is PAD or equals the lane's offset in the port, its EC
value, its rate bits and its speed change bit, and the lane's equalization done bit. A lane
qualifies for a port state only while its entry flag is set, and then as follows, where ``run8``
means a repeat of 8 or more and ``run2`` of 2 or more, and ``match`` means that the link number
equals the port's and the lane number equals the offset.

.. list-table::
   :header-rows: 1

   * - port state
     - a lane qualifies when its last record is
   * - ``POLL_ACTIVE``
     - TS1 or TS2 and ``run8``
   * - ``POLL_CONFIG``
     - TS2 and ``run8``
   * - ``CFG_LINKWIDTH``
     - TS1, ``run2``, link number equal, lane number PAD or equal to the offset
   * - ``CFG_LANENUM``
     - TS1 or TS2, ``run2`` and ``match``
   * - ``CFG_COMPLETE``
     - TS2, ``run8`` and ``match``
   * - ``REC_RCVRLOCK``
     - TS1 with EC 0 or TS2, ``run8`` and ``match``
   * - ``REC_RCVRCFG``
     - TS2, ``run8`` and ``match``
   * - ``REC_EQ1``
     - TS1, ``run2``, EC 1 or 2
   * - ``REC_EQ2``
     - any, with the lane's equalization done, or TS1, ``run2``, EC 3
   * - ``REC_EQ3``
     - TS1, ``run2``, EC 3 or 0

The port reaches consensus when every lane of the port qualifies, the lane of the current record
included with its new summary. Consensus is judged when a TS1, TS2 or EIEOS record of the port is
evaluated. In ``POLL_CONFIG``, ``CFG_COMPLETE`` and ``REC_RCVRCFG`` it is also judged at a TS2
SENT report that answers the port's request, and the report's lane keeps the summary that it
had. An EIDLE report never makes a consensus transition. No lane qualifies on entry to a state,
and a x1 port needs at least one record after the entry. A window write to a lane context
recomputes that lane's summary and leaves its entry flag as it was. Records that wait in the
receive FIFO when the port's rate changes are evaluated at the new rate.

The two sides of a link enter equalization at different times, because each leaves
``REC_SPEED`` on its own timer, so the partner can be one phase ahead of the port. Each
equalization state therefore also qualifies on the TS1 of the partner's next phase (EC 2 in
``REC_EQ1``, EC 3 in ``REC_EQ2`` and EC 0, sent from ``REC_RCVRLOCK``, in ``REC_EQ3``), as the
downstream and upstream port rules of Recovery.Equalization in the PCI Express Base
Specification let a port follow its partner. In ``REC_RCVRLOCK`` a TS1 qualifies only with EC 0,
as in Recovery.RcvrLock of the same specification at 8 GT/s and above, so a partner still in
phase 3 cannot move the port on to ``REC_RCVRCFG``. A partner following these rules sends EC 0
outside equalization at every rate. A port that follows the partner into ``REC_EQ2`` keeps the FS
and LF of the last TS1 with EC 1, because TS1 with EC 2 carry coefficients in those symbols.

Lane rules that read the port state:

- In ``REC_EQ1``, a TS1 with EC 1 stores FS and LF. A TS1 with EC 1 or 2 clears the attempts,
  the best figure of merit, the best coefficients and the done bit.
- In ``REC_EQ2``, a TS1 with EC 2 on a lane that is not done is an attempt. It is legal when
  pre + cursor + post equals the lane's FS and cursor - pre - post is at least its LF. A legal
  attempt writes the EQ log entry of the current attempt number, increments the attempts, keeps
  the coefficients when its figure of merit (symbol 14) is above the best, and sets done when the
  figure of merit reaches ``FOM_TARGET`` or the attempts reach 4. An illegal attempt increments
  the lane errors.
- In ``CFG_LANENUM`` and every later state up to ``L1``, a TS whose link number is neither PAD
  nor the port's increments the lane errors.

Port states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - state
     - code
     - state
   * - 0
     - ``DISABLED``
     - 9
     - ``REC_RCVRCFG``
   * - 1
     - ``DETECT``
     - 10
     - ``REC_SPEED``
   * - 2
     - ``POLL_ACTIVE``
     - 11
     - ``REC_EQ1``
   * - 3
     - ``POLL_CONFIG``
     - 12
     - ``REC_EQ2``
   * - 4
     - ``CFG_LINKWIDTH``
     - 13
     - ``REC_EQ3``
   * - 5
     - ``CFG_LANENUM``
     - 14
     - ``L1_ENTRY``
   * - 6
     - ``CFG_COMPLETE``
     - 15
     - ``L1``
   * - 7
     - ``L0``
     - 
     - 
   * - 8
     - ``REC_RCVRLOCK``
     - 
     - 

Port transitions
~~~~~~~~~~~~~~~~

Each transition increments the port's transition count and forms at most one command. The rows
whose next state is "unchanged" or the same state are transitions too. "Arm T"
arms the port's timer with the delay of register ``T`` and replaces any armed timer. "Cancel"
leaves no timer armed. TS commands carry link number PAD and lane PAD in ``POLL_*``, the link
number and lane PAD in ``CFG_LINKWIDTH``, and the link number and lane 0 from ``CFG_LANENUM`` on.

.. list-table::
   :header-rows: 1

   * - state
     - event
     - next state
     - command
     - timer
   * - ``DISABLED``
     - START, with the port enabled
     - ``DETECT``
     - none
     - arm ``T_DETECT``
   * - ``DETECT``
     - TS1 or TS2 record, or timeout
     - ``POLL_ACTIVE``
     - TS1
     - arm ``T_POLL``
   * - ``POLL_ACTIVE``
     - consensus
     - ``POLL_CONFIG``
     - TS2
     - arm ``T_POLL``
   * - ``POLL_CONFIG``
     - consensus reached and TS2 SENT received
     - ``CFG_LINKWIDTH``
     - TS1
     - arm ``T_CFG``
   * - ``CFG_LINKWIDTH``
     - consensus
     - ``CFG_LANENUM``
     - TS1
     - arm ``T_CFG``
   * - ``CFG_LANENUM``
     - consensus
     - ``CFG_COMPLETE``
     - TS2
     - arm ``T_CFG``
   * - ``CFG_COMPLETE``
     - consensus reached and TS2 SENT received
     - ``L0``, rate 0
     - IDLE
     - cancel
   * - ``L0``
     - EIDLE report, with L1 accept set
     - ``L1``
     - EIOS
     - cancel
   * - ``L0``
     - TS1 record, EIDLE report, RETRAIN, or SPEED
     - ``REC_RCVRLOCK``
     - TS1
     - arm ``T_REC``
   * - ``L0``
     - L1_ENTER
     - ``L1_ENTRY``
     - EIOS
     - arm ``T_L1``
   * - ``REC_RCVRLOCK``
     - consensus
     - ``REC_RCVRCFG``
     - TS2
     - arm ``T_REC``
   * - ``REC_RCVRCFG``
     - consensus reached and TS2 SENT received, with a speed change to take
     - ``REC_SPEED``, rate R
     - RATE R
     - arm ``T_SPEED``
   * - ``REC_RCVRCFG``
     - consensus reached and TS2 SENT received, otherwise
     - ``L0``
     - IDLE
     - cancel
   * - ``POLL_CONFIG``, ``CFG_COMPLETE``, ``REC_RCVRCFG``
     - TS2 record, with no TS2 SENT report requested
     - unchanged
     - TS2 with the report bit
     - unchanged
   * - ``REC_SPEED``
     - timeout, R of 8 GT/s or more and not equalized at R
     - ``REC_EQ1``
     - TS1, EC 1
     - arm ``T_EQ``
   * - ``REC_SPEED``
     - timeout, otherwise
     - ``REC_RCVRLOCK``
     - TS1
     - arm ``T_REC``
   * - ``REC_EQ1``
     - consensus
     - ``REC_EQ2``
     - TS1, EC 2, preset 0
     - arm ``T_EQ``
   * - ``REC_EQ2``
     - consensus
     - ``REC_EQ3``
     - TS1, EC 3
     - arm ``T_EQ``
   * - ``REC_EQ2``
     - legal attempt on a lane not yet done, no consensus
     - ``REC_EQ2``
     - COEFF for the lane, preset equal to the new attempt count
     - unchanged
   * - ``REC_EQ3``
     - consensus
     - ``REC_RCVRLOCK``, equalized at the current rate
     - TS1
     - arm ``T_REC``
   * - ``L1_ENTRY``
     - EIDLE report
     - ``L1``
     - none
     - cancel
   * - ``L1_ENTRY``
     - TS1 record, or timeout
     - ``REC_RCVRLOCK``
     - TS1
     - arm ``T_REC``
   * - ``L1``
     - TS1 or EIEOS record, or L1_EXIT
     - ``REC_RCVRLOCK``
     - TS1
     - arm ``T_REC``
   * - ``POLL_*``, ``CFG_*``, ``REC_RCVRLOCK``, ``REC_RCVRCFG``, ``REC_EQ*``
     - timeout
     - ``DETECT``, rate 0
     - EIOS
     - arm ``T_DETECT``
   * - any but ``DISABLED``
     - DISABLE
     - ``DISABLED``, rate 0
     - EIOS
     - cancel

SPEED sets the speed change pending bit in every state but ``DISABLED``, and then acts as RETRAIN
in ``L0``. The speed change bit of a TS command is the pending bit after the transition that forms
it, so SPEED written outside ``L0`` reaches the partner with the next TS command. A speed change
is taken when ``REC_RCVRCFG`` is left, if one is pending, every lane requested one at the stored
consensus, and the highest stored common rate R that the port's maximum allows is above the
current rate. Taking it clears the pending bit and stores R as the rate of the last speed change
and as the current rate. The common rates are stored at every consensus in ``REC_RCVRCFG``. A
transition to ``DETECT`` or ``DISABLED`` clears the pending bit and the equalization done bits. A
record, timeout or ``PORT_CTRL`` bit that the table does not name changes only the lane context.
Where two rows of one state apply to an event, the earlier row in the table is taken.

A window write to the port context changes only the bytes that it writes. It makes no
transition, forms no command, arms no timer and clears no entry flag. A write of the state field
leaves bits 54 to 58 as they were unless its strobe selects them. A port written into
``POLL_CONFIG`` with the received bit set leaves at the first TS2 record that finds consensus,
and a TS2 record that does not find it makes the request.

The handshakes of ``POLL_CONFIG``, ``CFG_COMPLETE`` and ``REC_RCVRCFG`` follow the PCI Express
Base Specification, LTSSM sections Polling.Configuration, Configuration.Complete and
Recovery.RcvrCfg. A port leaves one of these states only when every lane has a qualifying TS2
record received in the state and 16 TS2 have been sent after the first TS2 received. The first TS2
record of the port evaluated in the state forms the state's TS2 command again with the report bit
set, sets the requested bit of the port context and inverts its tag bit. The command carries the
new tag in bit 105. Every TS2 that the aggregator counts for that report is therefore sent after
a TS2 was received. A TS2 SENT report answers the request when it is evaluated in one of these
states with the requested bit set and its tag equals the port's tag bit. It then sets the
received bit, and consensus is judged on it. A TS2 SENT report that does not answer changes
nothing. A report formed for an earlier visit of the state, which a timeout or ``DISABLE`` can
leave behind in the receive FIFO, is thus ignored. The tag is one bit, so a report two requests
old would be taken as an answer. That needs two further visits of the state, each with its own
request, while the report waits in the receive FIFO.
Consensus in these states is kept once reached, because the partner may leave first and its next
TS1 can replace the TS2 summaries before the report arrives. A record or report that finds
consensus sets the consensus bit, and in ``REC_RCVRCFG`` also stores the common rates and whether
every lane requested a speed change. The port leaves the state on the record or report that finds
both the consensus bit and the received bit set. A report that neither the table nor this
paragraph names changes nothing. A transition that changes the state clears the requested,
received, consensus and speed request bits.

The EIDLE report stands for the Base Specification's rules on electrical idle in L0 and on L1
entry. A partner that leaves L0 for ``DETECT`` at 2.5 GT/s cannot be seen through TS records
while the port runs faster, so the port leaves L0 on the EIDLE report that the partner's EIOS or
electrical idle causes.

L1 entry follows the power management handshake of the Base Specification, in which the
downstream component sends EIOS first. A port that is the downstream component of its link (the
switch's upstream port) gets ``L1_ENTER`` once its link layer has received the acknowledgement.
It sends EIOS and waits in ``L1_ENTRY`` for the partner's EIDLE report, which enters ``L1``. A
port that is the upstream component (each switch downstream port) gets the L1 accept bit of its
port context instead. Software sets it by a window write of port context word 2 with strobe
``0001b`` and data 1, and it must have the write response before the link layer sends its first
acknowledgement. In ``L0`` with the bit set, the partner's EIDLE report sends EIOS and enters
``L1`` directly. An EIDLE report evaluated before the write is applied is taken as the partner
leaving the link, so the port goes to ``REC_RCVRLOCK`` and the partner retrains. A handshake that
the link layer abandons is closed by the same write with data 0. A TS1 record in ``L0`` still
goes to ``REC_RCVRLOCK`` and clears the bit. ``L1`` is entered on the partner's EIDLE report,
which an EIOS or a receiver that enters electrical idle without one causes, so a partner that is
removed also takes the port to ``L1``. A port in ``L1_ENTRY`` whose partner does not follow goes
to ``REC_RCVRLOCK`` on the partner's TS1 or on ``T_L1``.

Some outcomes are left to software. A port in ``L1`` has no timer,
and the aggregator reports no exit from electrical idle. A partner that comes back through
Detect at a lower rate is therefore not seen, and the port stays in ``L1`` until ``L1_EXIT`` or
``DISABLE``. An EIDLE report in ``POLL_CONFIG``, ``CFG_COMPLETE`` or ``REC_RCVRCFG`` changes
nothing and leaves a kept consensus set, because in ``REC_RCVRCFG`` the partner sends EIOS on its
way to Recovery.Speed. A port whose partner goes to electrical idle for another reason after the
consensus in ``REC_RCVRCFG`` thus still enters ``L0`` on its TS2 SENT report. Above 2.5 GT/s it
then stays in ``L0`` until a TS1 record, another EIDLE report, ``RETRAIN`` or ``DISABLE``.

Timers
~~~~~~

Two timer wheels of 256 slots each hold a 32-bit mask of ports per slot. The fine wheel moves to
its next slot every ``FINE_TICK`` core cycles. A write of ``FINE_TICK`` applies to the slot in
progress, which ends once it has lasted the new value, or at once if it already has. Each move starts
one or two core cycles after its tick, four when a window access of that wheel waits, and at most 14
when it waits behind an arm (see `Issue order and throughput`_). The next tick keeps its time.
Until a move starts, arms and window accesses find the wheel at its previous slot. The coarse wheel moves one slot for every move of
the fine wheel from slot 255 to slot 0, before the fine wheel moves again, so after the sweep it
leaves slot 0 only once the fine wheel has moved 256 times. Each wheel also has a generation bit,
which changes every time the wheel moves from slot 255 to slot 0. Both wheels stand at slot 0 of
generation 0 when the sweep that follows a core reset ends.

A timer is identified by its wheel, slot and generation. Arming a timer of ``n`` slots on a wheel
that stands at slot ``c`` of generation ``g`` when the arming operation is evaluated sets the
port's bit in slot ``(c + n) mod 256`` and records the wheel, that slot and a generation as the
port's armed timer. The generation recorded is ``g`` when ``c + n`` is below 256 and the other
value otherwise, which is the generation in which the wheel next reaches the slot. The armed
bit, wheel and slot are fields of the port context. The generation belongs to the port context
too, but it is not mapped in the port context window and reads nowhere. An arm writes all four.
A cancel, and an applied timeout, clear only the armed bit and leave the wheel, slot and
generation as they were. The generation of every port is 0 after a core reset.

An arming operation is evaluated on the wheel position of the core cycle that lies three cycles
before ``port_status`` first shows the transition that arms the timer. The arm reaches the
calendar two cycles after that position is taken.

When a wheel reaches a slot it reads and clears the slot, and each port whose bit was set
receives a timeout. The timeout carries the wheel, the slot and the generation that the wheel has
on reaching the slot. A wheel that reaches a slot and an arm in the same cycle are both served,
the sweep first, and no arm is lost. An arm fires at once, sets no bit and carries the identifier
it recorded, exactly when it is an arm of one slot (``n`` = 1) and its wheel moves onto the
target slot between the evaluation and the arm's arrival at the calendar. Because ``FINE_TICK``
is 16 or more, the wheel moves at most once in that time, and no other arm fires at once. For
example, an arm of 200 slots evaluated at slot 100 of generation ``g`` records slot 44 of the
other generation and sets its bit, although the wheel passed slot 44 earlier in generation ``g``.

Each timeout is decided once every operation issued before it fired has been applied, which
takes at most 8 core cycles, and no window write of its port context is issued but not yet
applied, since such a write can still arm its identifier. The timeout is dropped if the port's
armed timer is then not its identifier (no timer armed, or a different wheel, slot or
generation). Otherwise it becomes eligible and waits for an issue slot.

An eligible timeout is stale once any operation applied after its decision writes the armed
timer of its port, and a stale timeout is dropped. The writes that count are an arm by a
transition or a ``PORT_CTRL`` action, a cancel, and a window write to word 0 of the port context
whose strobe selects byte 1 or byte 2. This holds whatever identifier the write leaves, even the
timeout's own. Operations issued ahead of the timeout count up to its own point in the order of
operations, where it is compared once more and applied only if it is not stale and the port's
armed timer is still its identifier. A dropped timeout has no effect and is not counted. An
applied timeout clears the armed timer before the transition arms a new one, and increments the
port's timeout count and ``TIMEOUT_COUNT``. A timeout that matches in a state without a timeout
row (``L0``, ``L1``, ``DISABLED``) changes nothing and is not counted.

A timeout can therefore match only the arm that was in force when it was decided. Because the
generation changes at every revolution, that arm was made less than one revolution before the
wheel reached its slot. An eligible timeout is issued within 2,400 core cycles of its decision,
not counting cycles in which the transmit FIFO has no room for it (see `Issue order and
throughput`_). That is well within one revolution of the fine wheel, which is at least 4,096 core
cycles.

A port holds at most one timeout. A timeout that fires for a port that already holds one replaces
it, unless the held one matches the port's armed timer and the new one does not, in which case the
new one is dropped. When both wheels fire one port in the same cycle, the one that matches the
armed timer is kept, or the fine one if neither matches. The armed timer used here is the one left
by the operations applied when the timeout fires, and a held timeout that is stale is not kept. A
timeout that does not match it then can match later only through a window write to the armed timer
fields, since an arm of the identifier it carries would fire again at once. Apart from such a
write, this rule never drops a timeout that would be applied.

The armed bit, wheel and slot lie in bits 20:11 of word 0 of the port context window, and the
generation is not mapped, so one write to word 0 with bytes 1 and 2 selected moves a timer in a
single operation. A write that selects only one of the two bytes leaves the other part of the
identifier as it was. A write to word 0 whose strobe selects byte 1 or byte 2 also sets the
generation, judged from the written wheel when the write is evaluated. A slot ahead of the wheel,
or the slot that the wheel stands at, gets the wheel's generation, and a slot behind it gets the
other one. A timeout that has just fired from the slot that the wheel stands at, and is not yet
decided, can thus still be applied, whereas a bit written into that slot afterwards fires one
revolution later with the other generation and is dropped. Every other window write leaves the
generation as it was. A window write changes the port context only and sets or clears no bit in a
wheel, so a timer armed through the window fires when its wheel next reaches its slot if that
slot holds the port's bit.

A window write to a wheel slot changes only that slot's mask. The bits it sets fire when the
wheel next reaches the slot, with the generation of that revolution, and a write to the slot that
the wheel stands at fires nothing until the next revolution. Window accesses to a wheel slot and
arms of that slot are applied in issue order, and a sweep that starts in the cycle in which one of
them arrives is served first. Arms of different slots can be written in either order. A window write that clears a port's bit in a
slot therefore removes an arm of that slot issued before it, and the port keeps an armed timer
that does not fire.

Issue order and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The evaluator issues one operation every two core cycles. Records take every slot, except that
while timeouts, ``PORT_CTRL`` writes or window accesses wait, one slot in 16 goes to them. A slot
that no record takes goes at once to a waiting timeout or register request, so the one slot in 16
is a floor for them, not a wait. Register requests (window accesses and ``PORT_CTRL`` writes, in
the order in which they arrived) and timeouts take that slot in turn when both wait, and either one
takes it alone when the other does not wait. Each further action of a ``PORT_CTRL`` write takes the
next slot. Timeouts are served round robin, starting from the port after the one last served. A
record or timeout is issued only when the transmit FIFO has room for a command from it and from
every operation in flight, and ``PORT_CTRL`` writes wait for the same room. Window accesses never
wait for it.

A slot is left empty only when a move of a wheel waits behind an arm. While arms arrive in every
slot, the calendar holds back the arm that a move displaces, together with later arms of the same
slot. It writes them when an arm of that slot arrives again, when a slot brings the wheel no
request, or when an arm arrives whose slot is that of the arm just before it. That arm then takes
their place. It fires them when the wheel reaches their slot. A move waits when such an arm is held
and the request that arrives with the move is a window access or an arm of another slot. It then
asks once for an empty slot. Arms of one timer in every slot, as when all ports train at once,
leave no slot empty, also while timeouts or register requests take one slot in 16. The empty slot
takes the place of a record, or of a timeout or register request outside their one slot in 16, and
counts as a record for that share. It never takes that slot or a further action of a ``PORT_CTRL``
write.

An eligible timeout therefore waits for at most 31 timeouts of other ports, and between two
timeouts there are at most 37 slots (15 records, a register request and its five further
actions, 15 records and the timeout). That bounds the wait at 32 times 74 core cycles, which is
within 2,400 core cycles, not counting cycles in which the transmit FIFO has no room.

With the receive FIFO never empty and no timeout or register traffic, 500 records are evaluated in
every 1,000 core cycles. With timeouts or register accesses waiting, at least 15 of every 16 slots
take records. Both figures fall short in one case, which misses the specification's target of 495
records per 1,000 cycles. When every record arms a fine-wheel timer and the arms belong to two or
more timers, moves can wait, and each can leave one slot empty. At a ``FINE_TICK`` of 16 a window
of 1,000 core cycles then holds at least 437 records, or 405 while timeouts or register requests
wait. A receive FIFO read leads to the transmit FIFO write of the command that the record causes
within 12 core cycles when nothing contends, and ``LATENCY_MAX`` records the largest such figure.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records of one lane, or of one port, in consecutive slots
     - each is evaluated on the contexts that the one before it left
   * - a timeout and a record of one port
     - applied in issue order, and a timeout behind a record that re-armed the timer is dropped
   * - a timeout and an operation of its port that changes the armed timer, issued within 8 core cycles after the fire
     - the order is free, and the timeout is decided either before or after that operation
   * - a timeout and a window write that arms its identifier, issued before the timeout is decided
     - the timeout is applied if it is issued after the write
   * - an eligible timeout and a later arm, cancel or timer window write of its port, issued ahead of the timeout
     - the timeout is dropped, even when the write leaves its identifier
   * - a window write to a wheel slot and an arm of that slot
     - applied in issue order, and a write that clears the port's bit removes an arm issued before it
   * - a window write to a wheel slot that the sweep reaches in the cycle in which the write arrives
     - sweep first, and the written bits fire one revolution later
   * - two timeouts of one port waiting together
     - at most one is kept, by the rule in `Timers`_
   * - a window write to a context that an operation in flight will write
     - applied in issue order, the later operation sees the earlier one's result
   * - an arm and the wheel sweep in one cycle
     - both served, sweep first
   * - a ``PORT_CTRL`` write and a record of the port
     - applied in issue order
   * - AXI read and write requests in the same cycle
     - both may be taken in that cycle, and the write is served first

Handshake model
~~~~~~~~~~~~~~~

``make model`` checks the TS exchange of one x2 port against a partner that follows the same
rules, with timeouts allowed only once nothing else can happen (``STRICT``). It runs at 2.5, 5
and 8 GT/s, with the three equalization phases and each attempt reduced to a miss, an illegal
attempt or the last attempt, and it leaves out lane errors, the EQ log, ``DISABLE`` and software
writes outside ``L0`` and ``L1``. It also leaves out the request tag, because with ``STRICT`` no timeout
comes while a report is due, so no report outlives the visit that asked for it. ``L1_ENTER`` is
written to one side in ``L0``, with or without the L1 accept bit set on the other side, so both
the accepting partner and the partner that retrains are covered. The partner hears every lane at once, and the repeat milestones from
16 to 128 are any number of records of 8 or more. The model assumes these orderings, which hold
because 16 ordered sets take far less time than the record path, software or the training
timers:

- a TS2 SENT report arrives after the other side holds a record of 8 or more made after the
  request, and before either side counts a later run to 255
- software writes and the ``REC_SPEED`` timeout come when no record or report waits
- a training timer does not fire while the partner is in ``REC_SPEED``
- lanes are deskewed, so no lane's record of a new run overtakes another lane's older record

A training timeout is accepted only when the partner is in ``DISABLED`` or ``DETECT`` or runs at
another rate. The run with ``STRICT`` explores 1,840,236 states in about 140 s on four threads.
The run without ``STRICT`` did not
finish within five minutes after the report and entry flags were added, and it is not part of
``make model``.

Resets
------

Each domain has its own reset, and a reset of one domain alone has these effects. Each reset is
released synchronously inside the block, two cycles of its own clock after the port rises. A reset
port must stay low for at least 1 ns. A shorter pulse at the port is stretched inside the block, so
that everything except the credit counts of the receive and transmit ports stays in reset for at
least eight cycles of its clock after the assertion. Unless
the table says otherwise, an output that a reset clears takes its reset value at the first edge
of its own clock after the reset is asserted, so a value presented before the assertion is still
there at that edge. A reset that acts in another domain arrives there two or three cycles of that domain's
clock after its assertion, or four or five core cycles on the core side of the AXI request and
response.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Every core register returns to its reset value, ``PORT_CFG`` included, and every SRAM entry is written to 0 by a sweep of 256 core cycles after release. ``port_status`` is 0. Both FIFOs are emptied. Records taken at the first two ``clk_pcs`` edges after the assertion can be lost with the receive FIFO's contents. Later records, to the end of the sweep, are dropped and counted in ``DROP_COUNT``, and no credit is returned for them until the sweep ends; the block then returns credits until the aggregator holds 128. Commands already in the transmit FIFO can still be sent in the first four ``clk_pcs`` cycles after the assertion, and no further command is sent until the sweep ends. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at the first ``clk_cfg`` edge after the reset is asserted and stay 0 until the sweep ends. An AXI transaction in progress when the reset arrives, or taken at that first edge, is answered with ``SLVERR`` unless its response is presented before the reset arrives in the ``clk_cfg`` domain. A transaction that the slave holds and has not yet passed to the core, such as one taken at the last ``clk_cfg`` edge before the assertion or a read held behind a write, can be answered with ``SLVERR`` from the first ``clk_cfg`` edge after the assertion. A write of which one half was taken by then takes its other half after the sweep and is then answered with ``SLVERR``.
   * - ``rst_cfg_n``
     - The AXI slave returns to idle and drops any response it has not yet given. A window access or ``PORT_CTRL`` write that the core has not yet issued is cancelled; one already issued completes, and its response is discarded. A write to a core register, such as a counter clear, is either applied in full or not at all. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall as soon as the reset is asserted, because the slave's own reset gates them, and stay 0 until that has happened, the slave is out of reset and the core is out of reset.
   * - ``rst_pcs_n``
     - The receive and transmit ports, both credit counts and both FIFOs are reset, and the records and commands in the FIFOs are lost. Commands formed by operations already issued when the reset arrives are kept and sent after it ends. The evaluator issues no record or timeout until the transmit FIFO is out of reset. Training state and every core register are kept, the counters and ``LATENCY_MAX`` included. A port whose TS2 request command or TS2 SENT report was lost keeps its requested bit, makes no new request and leaves ``POLL_CONFIG``, ``CFG_COMPLETE`` or ``REC_RCVRCFG`` by its timer for ``DETECT``. A report that the aggregator still sends for a request applied before the reset carries the current tag and is taken.

The first transfer after a reset ends may come in the first cycle in which the ready signal or
credit allows it, and is served normally.
