Vesoul-LTSSM
============

Vesoul-LTSSM is the link-training and ordered-set engine of a 128-lane PCIe 5.0 switch. One
engine serves 64 lanes in up to 32 ports. It takes the TS1, TS2 and EIEOS records that the PCS
aggregator forwards, applies the LTSSM rules of every lane and port through equalization and L1
entry, forms per-port lane consensus, runs the training timers and returns transmit commands to
the aggregator. The block is implemented flat in ASAP7 at 900 MHz with 12 SRAM macros and is
handed to the switch top as a hard macro.

![routed layout of release 1.1, 194.5 x 98.8 um: the register files in a row above the south pins, the core SRAMs along the north edge](runs/release_1_1_layout.png)

Release 1.1 and release 1.0 are signed off. One `make signoff` from a clean clone with an empty
build folder at 12 threads built the release 1.0 database at `8b366fa` (its final DEF equal byte
for byte to the sixth pass's), ran the ECO stage of release 1.1 on it, and ran the whole `signoff
run --record` and the own checks on both: SIGNOFF PASS with 27 checks for release 1.0 and 28 for
the ECO, and every own check passed on both final databases. The ECO stage and the sign-off ran at
`e95c5af`. `signoff run signoff/vesoul_ltssm_eco.toml --release` on that build then ended
SIGNOFF PASS with 29 checks passed. Figures that involve a macro rest on the typical-only SRAM views with a 10% derate and
are estimates. The release 1.1 figures below come from that run (Release 1.1 ECO), and the release
1.0 figures from the sixth full pass at `5a26264`, which the same run repeated exactly.

| target | limit | release 1.1 (ECO) | release 1.0 | run |
|---|---|---|---|---|
| setup slack at SS with 5% OCV, functional mode | at least 0 | +7.9 ps | +14.4 ps | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| setup slack at TT and FF, and in shift mode | at least 0 | +207.7 (TT), +268.0 (FF), +929.5 ps (shift, SS) | +207.4, +267.5, +929.4 ps | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| hold slack, functional mode | at least 0 at SS, TT and FF | +25.9, +14.9 and +6.2 ps | +25.6, +14.7 and +6.2 ps | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| hold slack, shift mode | at least 0 at SS, TT and FF | +14.5, +14.9 and +6.2 ps | +14.4, +14.7 and +6.2 ps | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| skew per domain, both modes | at most 80 ps | 73.1 ps worst (`clk_scan`, SS), `clk_core` 69.1 ps | 72.9 ps, `clk_core` 69.0 ps | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| insertion delay per domain, both modes | at most 350 ps | 339.9 ps (`clk_scan`, SS), 315.4 ps (`clk_core`, SS) | 339.5 ps, 315.2 ps | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| clock-pin slew at TT | at most 60 ps | 32.3 ps, none over | 32.3 ps | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| slew, capacitance, fanout | the Liberty and SDC limits | none over, every port buffered | the same | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| SLVT share | at most 35% of instances | 6.2% of placed cells | 6.1% | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| hold buffers | at most 10% of standard-cell area | 4.42% inserted, 1.83% needed at FF | 4.43%, 1.84% | [hold accounting, release 1.1](runs/release_1_1_hold_accounting.rst) |
| static IR drop | at most 3% per rail | 1.23% (estimate: typical-only SRAM power) | 1.23% | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| DRC, LVS, routing | clean | 0 violations, LVS pass, 0 router violations | the same | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| die area | at most 19,222 um2 | 19,221.3 um2 (194.51 x 98.82 um), 58.0% routed | the same, 57.9% | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| placed instances | about 50,000, an estimate | 40,137 placed cells: 36,410 logic, 1,079 clock tree, 2,648 hold buffers (3,145 taps and 12 macros apart) | 39,963: 36,236, 1,079, 2,648 | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| ECO cells added (own goal) | at most 1,176, twice the estimate of 588 | 590 | not an ECO | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| ECO nets rerouted (own goal) | at most 1,510, twice the estimate of 755 | 1,218 | not an ECO | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| frozen ports, pins, pin order, outline, clock trees and placement | unchanged from the release database | 0 changes (416 removed gates listed) | not an ECO | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| throughput | at least 495 records per 1,000 core cycles | 497 (`test=workload`) | 497 | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| receive FIFO read to transmit FIFO write | at most 12 core cycles | 9 (`test=latency`) | 9 | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | the same | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| line and branch coverage | 90% | 99.7% (1,374 of 1,378) and 99.2% (601 of 606) | 99.7% and 99.2% | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| scan shift through every chain, on the final database | 16 chains | 16 chains shift with their lengths and parities | the same | [release 1.1 ECO](runs/release_1_1_eco.rst) |
| power | none set | 94.2 mW at TT, of which macros 78.4 mW (estimate) | 94.1 mW | [release 1.1 ECO](runs/release_1_1_eco.rst) |

Sign-off's own count of logic cells is 32,813 for release 1.1 and 32,798 for release 1.0. It
leaves out the buffers that synthesis and repair inserted, which the placed count above includes.

The requirements' 50,000 instances is an estimate made before the architecture. The design lands
near 40,000 because the lane and port contexts, the timer calendar, the EQ log and both FIFOs sit
in the 12 macros and one evaluator pipeline serves every lane in turn. Nothing was added to reach
a count (Vesoul-LTSSM plan, Implementation).

Closed: every sign-off check of both releases, setup and hold at every corner in both modes, the
clock-pin slew (split clock leaves), the ECO stages, and all 50 mutants of the draw. Open, each in
`signoff/pending`: for release 1.1, a clear of a saturated counter is not exercised, the
same-cycle outcome of a clear and an event is not told apart at the ports, and reads after a
clear in mid-traffic are judged as ranges. From release 1.0, a wheel write that meets the sweep of its slot in one cycle and a
port-context write inside the eight-cycle window of a timeout decision are not told apart at the
ports, `model/pipeline.m` models one port only, the TS exchange model without `STRICT` does not
finish in five minutes, and a port in `L1` has no exit-from-idle input, so the switch top must
write `L1_EXIT` when the PHY reports an exit from electrical idle (Vesoul-LTSSM integration,
section Link power states).

Releases
--------

Release 1.1 is commit `e95c5af`, at which its ECO stage and sign-off ran. Later commits add records and documents only. It makes `REC_COUNT`, `MALFORMED_COUNT`, `UNOWNED_COUNT` and
`TIMEOUT_COUNT` clearable by a write, as `LATENCY_MAX` is (Vesoul-LTSSM interface, Counters),
and was made as a functional ECO on the release 1.0 database. The RTL, constraints and flow
scripts of release 1.0 are unchanged, so `make` still builds the release 1.0 database. The RTL,
reference-model and testbench changes are patches in `eco/` that `make eco-source` applies to a
copy, and the ECO stage (`make eco-layout`) patches the counters' cones from the resynthesized
netlist into the release database, places the new cells beside their loads with every other cell
locked, routes only the nets whose pins changed, and then runs the release's extraction, repair
in both modes, route, fill and views on the ECO folder. `signoff/vesoul_ltssm_eco.toml` judges it,
with a frozen table on the release database and the ECO's own goals (Release 1.1 ECO).

Release 1.0 is commit `8b366fa`. The repository holds no tag for it. Its sign-off run and own
checks ran at `5a26264`, and `signoff run signoff/vesoul_ltssm.toml --release` on the same build
at `7f61162` ended SIGNOFF PASS with 28 checks passed (runs, sixth full pass). The views that the
switch top receives (GDS, LEF, Liberty at SS, TT and FF, the hand-off SDC of each mode, netlist
and SPEF) are rebuilt by `make views` from the release database, and by the ECO stage from the
ECO database, and are not committed (Vesoul-LTSSM integration, Views).

Documents
---------

- `doc/plan.rst`: the specification, with units, memories, clocks, floorplan, power and budgets.
- `doc/interface.rst`: ports, record and command formats, registers, training rules and resets.
- `doc/design_review.rst`: the review table.
- `eco/`: the patches of release 1.1 and the make rules of its ECO stage.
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

It runs `signoff run signoff/vesoul_ltssm.toml --only lock,design,bench,coverage,mutants`, the flow
through placement with its gate on unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, `signoff run --early` on the placed database, the
project's floorplan and scan check with its bad-input case, and on the patched copy of release
1.1 `signoff run signoff/vesoul_ltssm_eco.toml --only lock,design,bench`.

Other targets: `make place` (synthesis to detailed placement), `make cts`, `make route`,
`make eco` (repair of the routed layout on its own extraction in both modes, and one route of
the nets that it changed), `make finish` (fill, final database and GDS, from the ECO stage),
`make views` (GDS, LEF, Liberty and SDC for each mode at SS, TT and FF, netlist and SPEF, with
the hand-off SDC held to the block's port slacks), `make integration-trial` (the views read by a
small top at each corner and mode), `make correlation` and `make layer-rc` (the global-route
estimate against the extraction), `make signoff` (the whole chain, the sign-off run with
`--record` and the own checks, for release 1.0 and for the ECO of release 1.1) and `make model`
(the Murphi models, outside CI). The ECO of release 1.1 has `make eco-source` (the patched copy),
`make eco-synth` (its synthesis with the release script), `make eco-estimate` (the changed
registers, the estimate and the patch) and `make eco-layout` (the ECO database, GDS and views in
`build/vesoul_ltssm_eco`). `make worst-paths`, `make cell-count` and `make eco-image` give the
figures and picture of the run records. Note that `make eco` is the release's own repair of its
routed layout, not the functional ECO.

RTL freeze
----------

The RTL was frozen at commit `b5853dc`. Five changes came after it, each with its reason:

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

The outline is fixed as figures in `flow/settings.tcl`. It follows from the scan netlist of the
freeze commit, in which standard cells take
5,172.8 um2 at their scan-flop size, the 12 macros 4,569.3 um2 and the taps an estimated
62.3 um2. At 53% starting utilization the core needs (5,172.8 + 4,569.3 + 62.3) / 0.53 =
18,499 um2. A 2:1 rectangle with the long edge south gives a height of sqrt(18,499 / 2) = 96.2 um,
rounded up to whole row pairs (96.66 um), and a width of 192.35 um. With a margin of 1.08 um on
every side the die is 194.51 x 98.82 um. The placed design reads 53.1% with the taps that were
actually inserted.
