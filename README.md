Vesoul-LTSSM
============

Vesoul-LTSSM is the link-training and ordered-set engine of a 128-lane PCIe 5.0 switch. One
engine serves 64 lanes in up to 32 ports. It takes the TS1, TS2 and EIEOS records that the PCS
aggregator forwards, applies the LTSSM rules of every lane and port through equalization and L1
entry, forms per-port lane consensus, runs the training timers and returns transmit commands to
the aggregator. The block is implemented flat in ASAP7 at 900 MHz with 12 SRAM macros and is
handed to the switch top as a hard macro.

![routed layout of release 1.6, 194.5 x 98.8 um, with the 35 spare-cell clusters marked in magenta](runs/release_1_6_layout.png)

Release 1.6 is signed off at commit `8e2fba4`. It is the RTL of release 1.5, whose timer calendar
gives an arm that repeats the slot of the arm before it the calendar's buffer, so that a run of
arms of one timer loses no issue slot while timeouts or register requests take one slot in 16
(468 records in every 1,000 cycles). It was rebuilt and judged from a clean checkout of
`8e2fba4` beside the locked files, with an empty build folder and no stage started by hand:

    git clone <repository> vesoul && cd vesoul && git checkout 8e2fba4
    make signoff THREADS=8
    signoff run signoff/vesoul_ltssm.toml --release

`make signoff` ran to the end in one invocation with SIGNOFF PASS at 29 checks, and every own
check passed. `--release` then gave SIGNOFF PASS with 30 checks. The layout of that run is the
release of record, and the table gives its figures. A second clean run with `THREADS=7` passed in
the same way, and its `--release` gave SIGNOFF PASS with 30 checks. Its layout is the same: on
this machine the thread count changes neither the routed layout nor any printed figure, so the
clean runs tested the flow on one layout only (runs, release 1.6). Figures that involve a macro rest on the
typical-only SRAM views with a 10% derate and are estimates.

| target | limit or goal | release 1.6 | release 1.5 | run |
|---|---|---|---|---|
| standard-cell power, TT, workload (goal) | at most 14.17 mW | 10.73 mW | 10.73 mW | [release 1.6](runs/release_1_6.rst) |
| standard-cell area without spares (goal) | at most 5,935.8 um2 | 5,902.5 um2 | 5,901.9 um2 | [release 1.6](runs/release_1_6.rst) |
| hold buffers (goal) | at most 2.5% | 2.24% (1,311) | 2.23% (1,302) | [release 1.6](runs/release_1_6.rst) |
| setup slack at SS, functional mode | at least 0 | +15.7 ps | +9.3 ps | [release 1.6](runs/release_1_6.rst) |
| hold slack at SS, TT and FF, both modes | at least 0 | +16.6, +9.4, +1.5 ps | +14.4, +8.2, +0.5 ps | [release 1.6](runs/release_1_6.rst) |
| skew and insertion per domain, both modes | at most 80 and 350 ps | 64.3 ps (`clk_core`, SS), 341.4 ps (`clk_scan`, SS) | 67.4 ps (`clk_core`, SS), 343.7 ps (`clk_scan`, SS) | [release 1.6](runs/release_1_6.rst) |
| slew, capacitance, fanout | Liberty and SDC | none over | none over | [release 1.6](runs/release_1_6.rst) |
| grid, IR drop, LVS | clean, at most 3% | clean, 1.15%, passed | clean, 1.15%, passed | [release 1.6](runs/release_1_6.rst) |
| DRC, routing | clean | 0 violations, 0 router violations | the same | [release 1.6](runs/release_1_6.rst) |
| ports, pins, pin order, outline | those of release 1.0 | sign-off `[frozen]`: 4 of 4 unchanged | the same | [release 1.6](runs/release_1_6.rst) |
| SLVT share | at most 35% | 5.0% | 5.0% | [release 1.6](runs/release_1_6.rst) |
| spare cells | 1% of cells, 2% of area, 20 um | 560 listed, the clusters of release 1.3 | 560 listed, the clusters of release 1.3 | [release 1.6](runs/release_1_6.rst) |
| throughput, latency (workload) | 495 records per 1,000 cycles, 12 cycles | 497, 9 | 497, 9 | [release 1.6](runs/release_1_6.rst) |
| throughput under a run of 64 arming records | 495 records per 1,000 cycles | 500 | 500 | [release 1.6](runs/release_1_6.rst) |
| throughput while timeouts wait during a run of arms of one timer | 15 of 16 slots, 468 records per 1,000 cycles | 468 | 468 | [release 1.6](runs/release_1_6.rst) |
| throughput with arms of two or more timers in every slot | 495 records per 1,000 cycles, 468 while requests wait | 437 and 405, missed | 437 and 405, missed | [release 1.6](runs/release_1_6.rst) |
| mutants, coverage | 85% and 70%, 90% | pass (28 of 30, 20 of 20), 99.4% of lines, 98.8% of branches | pass (28 of 30, 20 of 20), 99.4% of lines, 98.8% of branches | [release 1.6](runs/release_1_6.rst) |
| die area | at most 19,222 um2 | 19,221.3 um2 | 19,221.3 um2 | [release 1.6](runs/release_1_6.rst) |

The target of 495 records per 1,000 cycles, and the floor of 15 of 16 slots while timeouts or
register requests wait, are missed in one case: when every record arms a fine-wheel timer and the
arms belong to two or more timers, up to one issue slot per move is left empty. At a `FINE_TICK`
of 16 a window of 1,000 cycles then holds at least 437 records, or 405 while requests wait (`make
check-calendar`). One buffer entry cannot absorb such a stream, and a buffer for every slot that
the timers reach would exceed the area goal. Release 1.6's margin rests on +15.7 ps of setup at
SS, +1.5 ps of hold at FF and 8.6 ps of `clk_scan` insertion at SS under its limit. Still open,
each in `signoff/pending`: the record rate with timers mixed, the reach of the calendar and wheel
benches, mutants 5 and 28, the macro clock feed that the clock tree stage chooses on placement
estimates and the register that the tree builder can hang on a trunk net (both mended only after
routing), the clock pin ECO's printed worst slacks, which drift over its trials, the recovery's
take-back of removals on fallen paths, which has run on one layout only and took nothing back
there, the shift recovery's judgement of paths beside a removed buffer,
the extraction rules that follow file dates, the router worker model of the cut nets and the cut
nets that only sign-off times, the weaknesses of the release 1.3 benches, the CI gate on
unconstrained endpoints, which reads the global placement before the spares exist, and the items
of releases 1.0 and 1.1.

Releases
--------

| release | commit | what it is | rebuild and judge |
|---|---|---|---|
| 1.6 | `8e2fba4` | release 1.5's RTL, built from a clean checkout by the flow whose recovery takes back removals on fallen paths and whose incremental routes first re-route nets cut at a router worker's edge | `make signoff THREADS=8` in a clean clone beside the locked files, then `signoff run signoff/vesoul_ltssm.toml --release`, both run to the end; `THREADS=7` gave the same layout |
| 1.5 | `a266e8e` | the calendar's repeated-slot rule, late macro clock pins hung again on the routed layout, second recovery round | reached in one clone from `8cf7b07` by `make signoff THREADS=12`, then `signoff run signoff/vesoul_ltssm.toml --release`; not rebuilt from a clean checkout |
| 1.4 | `834cb64` | new implementation with the calendar arbiter that merges arms, clock gates clustered 10 to a leaf | `make signoff THREADS=14` in a clone beside the locked files, then `signoff run signoff/vesoul_ltssm.toml --release` |
| 1.3 | `404f16f` | new implementation of the repaired RTL (reset assertion, fine wheel, AXI ready), clock pin ECO | `make signoff THREADS=14` in a clone beside the locked files, then `signoff run signoff/vesoul_ltssm.toml --release` |
| 1.2 | `72e779c` | new implementation of the RTL of record, power and area recovery, spare cells | `make signoff` in a clone beside the locked files, then `signoff run signoff/vesoul_ltssm.toml --release` |
| 1.1 | `e95c5af` | release 1.0 with the counter clear as a functional ECO | `make signoff` at that commit, in a clone without the locked files |
| 1.0 | `8b366fa` | first signed-off release | `make signoff` at that commit, in a clone without the locked files |

The locked testbench is release 1.1's, so the lock check of releases 1.0 and 1.1 fails in a clone
beside the locked files. Their commands therefore run in a clone where no locked files lie beside
it, for example `git clone . /tmp/vesoul-1.0 && cd /tmp/vesoul-1.0 && git checkout 8b366fa &&
make signoff`, and their sign-off then lists lock as not applicable. The commands of releases 1.2 to
1.6 run in a clone beside them, so that lock compares `tb/` with the locked bench. Release 1.6's
`make signoff` runs every stage of the flow, the clock pin ECO and the second recovery round
included, and applies no ECO or metal patch of an earlier layout.

Release 1.0 signed off at 27 checks with +14.4 ps of setup slack at SS and +6.2 ps of hold slack
at FF, release 1.1 at 28 checks with +7.9 ps and +6.2 ps, and release 1.2 at 29 checks (30 with
`--release`) with +9.3 ps and +0.9 ps (their records in `runs/`). The
pinned thread count repeats a layout exactly on one machine only. A clean-clone `make signoff` of
`eea61c3` on another machine gave another layout from the same commit: setup +14.1 ps for
release 1.0 and +5.9 ps for release 1.1, hold at FF +5.7 and +5.75 ps, power 94.143 and
94.151 mW, wire length 295,240 and 298,410 um. Release 1.0's margin therefore rests on about
+14 ps of setup and +5.7 ps of hold, and release 1.1's on about +6 ps of setup and +5.7 ps of
hold. The fold of the RTL of record on the release flow, at 6 threads on this machine, gave
+34.3 ps and +2.7 ps (runs, release 1.2). Release 1.2's third pass and its release run, at 12
threads on this machine, wrote global-route and routed databases that differ in their bytes, and
the same final DEF, with equal sign-off figures.

Documents
---------

- `doc/plan.rst`: the specification, with units, memories, clocks, floorplan, power and budgets.
- `doc/interface.rst`: ports, record and command formats, registers, training rules and resets.
- `doc/design_review.rst`: the review table.
- `eco/eco.mk`: the make rules of the ECO tooling for a later functional change.
- `doc/integration.rst`: what the switch top receives and must provide.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `signoff/pending`: every open item with its figure.

Tools
-----

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (Debian
package `rumur`).

Test command
------------

    make ci

It runs `signoff run signoff/vesoul_ltssm.toml --only lock,design,bench,coverage,mutants` (with
the extra benches of the gated reset, AXI ready through a core reset, short reset pulses, the
timer wheel under arming load, the record rate under a run of arms and the record rate while
timeouts wait during a run of arms), the flow through
placement with its gate on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, `signoff run --early` on the placed database, the project's floorplan and
scan check and the spare-cell distance bound, with their bad-input cases, the reset race check
(`make check-reset-race`) and the calendar arbiter against an ideal wheel (`make check-calendar`).

Sign-off's crossing check follows a reset port only as far as the reset synchronizers and does
not judge reset-domain crossings. The reset race check stands in for that part: it lets a lone
reset port fall tens of picoseconds before a clock edge and holds part of the receiving logic at
its old value until after the edge, as a later arrival of the reset there would, and checks the
outcome at the ports.

Other targets: `make place` (synthesis to detailed placement, spare cells included), `make cts`,
`make route`, `make recover` (downsizing and removal of the hold buffers that no corner and mode
needs, on the routed layout's extraction), `make eco` (repair of the recovered layout on that
extraction in both modes and one route of the nets that changed, with the nets whose wire ends on
one of their pins at a router worker's edge, then a closure pass that repairs hold on the new
extraction and routes what it changed), `make clock-eco` (registers
that the tree builder hung on a trunk net moved to the nearest leaf, and macro clock pins that
arrive at FF over 30 ps after their drivers hung on a nearer clock net, on the routed layout),
`make round2` (recovery, ECO stage and closure pass again on the clock pin ECO's layout, in
`round2/` under the build folder, the source of the final database), `make finish` (fill, final
database and GDS), `make views` (GDS, LEF, Liberty and SDC for each mode at SS, TT and FF,
netlist, SPEF and the spare list),
`make spares` (picture with the spare clusters marked, their leakage), `make power-breakdown`
(standard-cell power by class from sign-off's power report), `make integration-trial`,
`make correlation` and `make layer-rc`, `make frozen-start` (the release 1.0 floorplan database
that sign-off's `[frozen]` table starts from, built in a worktree of `8b366fa`), `make signoff`
(the whole chain, the sign-off run with `--record` and the own checks) and `make model` (the
Murphi models, outside CI). The ECO tooling for a later change starts from the release database:
`make eco-match`, `eco-estimate` and `eco-layout` with `ECO_PATCHES="eco/NAME.patch"`, which
match the changed cones to existing logic, map copied gates onto spare cells and report what they
could not match. `make worst-paths` and `make cell-count` give the figures of the run records.
Note that `make eco` is the release's own repair of its routed layout, not a functional ECO.

RTL freeze
----------

The RTL was frozen at commit `b5853dc`. Eleven changes came after it, each with its reason:

- The timer identifier carries a generation bit, a held timeout is decided once the operations
  issued before its fire have written back, and any later write of its port's armed timer drops
  it. The reason is the failing run `test=timers` on the frozen RTL and the design review rows on
  the timer identifier.
- The training handshakes follow the Base Specification (TS2 SENT and EIDLE reports, entry flags,
  a kept consensus, L1 entry on the partner's electrical idle). The reason is the TS exchange
  model with `STRICT` and the design review rows on the training handshakes.
- `LANES_PER_PASS` is 16, whose placed count came nearer the planned size (Vesoul-LTSSM plan,
  Implementation).
- The speed-change request of the port context is stored only at a consensus in `REC_RCVRCFG`,
  as the Vesoul-LTSSM interface (Training rules) says. The reason is the gate-level failure of
  `test=random` from one random start, which the RTL repeats with the same stimulus seed, and a
  case of `test=collisions` that fails on the RTL before the change.
- In equalization a port follows a partner one phase ahead, and `REC_RCVRLOCK` takes a TS1 only
  with EC 0. The reason is the TS exchange model with `STRICT` at 8 GT/s, whose counterexamples
  are cases of `test=handshake` that fail on the RTL before the change.
- The counters `REC_COUNT`, `MALFORMED_COUNT`, `UNOWNED_COUNT` and `TIMEOUT_COUNT` clear on a
  write (release 1.1, folded into the RTL of record for release 1.2).
- The evaluator's stage registers load only behind the valid of the operation entering their
  stage. The reason is the power split of release 1.0, in which 3,781 evaluator registers took
  3.6 mW of clock-pin power loading bubbles (runs, release 1.2).
- The link and FIFO resets are synchronized on assertion as well as release, every reset
  synchronizer but the pcs ports' own one holds a short pulse for eight cycles, and the AXI
  slave's three ready signals stay 0 through a core reset and its sweep. The reason is the reset
  race check and the extra benches of AXI ready through a core reset and of short reset pulses,
  which fail on the RTL before the change, and the design review rows of release 1.3.
- A timer wheel's sweep held off by arms gets one empty issue slot. The reason is the extra bench
  of the wheel under arming load, in which a timer of 255 fine slots took 6,812 core cycles on
  the RTL before the change, against at most about 6,520 (runs, release 1.3).
- The calendar merges arms of one slot in its buffer, fires a buffered arm with the slot that the
  sweep reads, and asks for an empty issue slot only when a move meets a buffered arm and an
  arrival of another slot. The reason is the extra bench of the record rate under a run of arms,
  which gives 491 records per 1,000 cycles on the RTL before the change against the target of
  495, and 500 after it (runs, release 1.4).
- A buffered arm is written, and the arriving arm takes its place, when the arrival repeats the
  slot of the arm before it. The reason is the extra bench of the record rate while timeouts wait
  during a run of arms, which gives 465 records per 1,000 cycles on the RTL before the change
  against 15 of 16 slots (468), and 468 after it (runs, release 1.5).

The outline is fixed as figures in `flow/settings.tcl`. It follows from the scan netlist of the
freeze commit, in which standard cells take
5,172.8 um2 at their scan-flop size, the 12 macros 4,569.3 um2 and the taps an estimated
62.3 um2. At 53% starting utilization the core needs (5,172.8 + 4,569.3 + 62.3) / 0.53 =
18,499 um2. A 2:1 rectangle with the long edge south gives a height of sqrt(18,499 / 2) = 96.2 um,
rounded up to whole row pairs (96.66 um), and a width of 192.35 um. With a margin of 1.08 um on
every side the die is 194.51 x 98.82 um. The placed design reads 53.1% with the taps that were
actually inserted.
