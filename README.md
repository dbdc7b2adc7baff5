Vesoul-LTSSM
============

Vesoul-LTSSM is the link-training and ordered-set engine of a 128-lane PCIe 5.0 switch. One
engine serves 64 lanes in up to 32 ports. It takes the TS1, TS2 and EIEOS records that the PCS
aggregator forwards, applies the LTSSM rules of every lane and port through equalization and L1
entry, forms per-port lane consensus, runs the training timers and returns transmit commands to
the aggregator. The block is implemented flat in ASAP7 at 900 MHz with 12 SRAM macros and is
handed to the switch top as a hard macro.

![routed layout of the third full pass, 194.5 x 98.8 um: the register files in a row above the south pins, the core SRAMs along the north edge](runs/layout.png)

The design is not signed off, and no release has been made. The third full pass (flow commit `ff94ac8`, RTL with the timer generation and the training
handshakes) was routed clean, and the whole `signoff run` on its GDS, streamed without the ECO
stage, passed 21 checks and failed 5. Setup passes at every corner, functional hold passes at SS,
TT and FF, and the slew class of the second pass is closed by layer RC fitted to the extraction.
One scan input misses hold in shift mode by up to 20.7 ps, clock pins behind the port
configuration clock gates break the clock-slew limit, and the own clock report finds `clk_core`
skew and `clk_scan` insertion over their limits. Both netlists fail `test=random` from one random
start, and so does the RTL of that pass with the same seed. It stored the speed request bit of
the port context at a consensus in every handshake state, where the Vesoul-LTSSM interface
(Training rules) stores it only in `REC_RCVRCFG`. The RTL has been corrected since, and no layout
has been made from it yet. The ECO stage repairs the hold miss on the
extraction, but its detailed route did not finish in time for sign-off. Each miss stands in
`signoff/pending` with its figure. Figures at SS rest on the typical-only SRAM views with a 10%
derate, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup slack at SS with 5% OCV, functional mode | at least 0 | +19.8 ps | [third full pass](runs/third_full_pass.rst) |
| setup slack at TT and FF, and in shift mode | at least 0 | +197.7 ps (TT), +262.7 ps (FF), +926.4 ps (shift, SS) | [third full pass](runs/third_full_pass.rst) |
| hold slack, functional mode | at least 0 at SS, TT and FF | +21.0, +10.1 and +0.1 ps | [third full pass](runs/third_full_pass.rst) |
| hold slack, shift mode | at least 0 at SS, TT and FF | -16.9, -16.2 and -20.7 ps, one endpoint (`scan_in[2]`), repaired by the ECO stage whose route did not finish | [third full pass](runs/third_full_pass.rst) |
| skew per domain, both modes | at most 80 ps | 99.9 ps (`clk_core` and `clk_scan`, SS, own clock report), `clk_cfg` 5.3 ps, `clk_pcs` 18.7 ps | [third full pass](runs/third_full_pass.rst) |
| insertion delay per domain, both modes | at most 350 ps | 357.3 ps (`clk_scan`, SS), 336.2 ps (`clk_core`, SS) | [third full pass](runs/third_full_pass.rst) |
| clock-pin slew at TT | at most 60 ps | 130.2 ps, 53 pins behind the port configuration clock gates | [third full pass](runs/third_full_pass.rst) |
| slew, capacitance, fanout | the Liberty and SDC limits | none over, every port buffered | [third full pass](runs/third_full_pass.rst) |
| SLVT share | at most 35% of instances | 6.5% of logic cells | [third full pass](runs/third_full_pass.rst) |
| hold buffers | at most 10% of standard-cell area | 4.67% at global route (2,851 cells, 290.9 um2); the routed accounting by class was not rerun | [third full pass](runs/third_full_pass.rst) |
| static IR drop | at most 3% per rail | 1.15% (estimate: typical-only SRAM power) | [third full pass](runs/third_full_pass.rst) |
| DRC, LVS, routing | clean | 0 violations, LVS pass, 0 router violations | [third full pass](runs/third_full_pass.rst) |
| die area | at most 19,222 um2 | 19,221.3 um2 (194.51 x 98.82 um), 55.2% placed, 58.6% routed | [third full pass](runs/third_full_pass.rst) |
| placed instances | about 50,000, an estimate | 39,703 placed with taps, 40,964 logic cells routed | [third full pass](runs/third_full_pass.rst) |
| throughput | at least 495 records per 1,000 core cycles | 497 (`test=workload`) | bench |
| receive FIFO read to transmit FIFO write | at most 12 core cycles | 9 (`test=latency`) | bench |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | bench |
| line and branch coverage | 90% | 99.7% (1,366 of 1,370) and 99.0% (596 of 602) | bench |
| scan shift through every chain | 16 chains | 16 chains shift with their lengths and parities | [third full pass](runs/third_full_pass.rst) |
| power | none set | 93.9 mW at TT, of which macros 78.4 mW (estimate) | [third full pass](runs/third_full_pass.rst) |

Documents
---------

- `doc/plan.rst`: the specification, with units, memories, clocks, floorplan, power and budgets.
- `doc/interface.rst`: ports, record and command formats, registers, training rules and resets.
- `doc/design_review.rst`: the review table.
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
illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the
project's floorplan and scan check with its bad-input case.

Other targets: `make place` (synthesis to detailed placement), `make cts`, `make route`,
`make eco` (repair of the routed layout on its own extraction in both modes, and one route of
the nets that it changed), `make finish` (fill, final database and GDS, from the ECO stage),
`make views` (GDS, LEF, Liberty and SDC for each mode at SS, TT and FF, netlist and SPEF, with
the hand-off SDC held to the block's port slacks), `make integration-trial` (the views read by a
small top at each corner and mode), `make correlation` and `make layer-rc` (the global-route
estimate against the extraction), `make signoff` (the whole chain, the sign-off run with
`--record` and the own checks) and `make model` (the Murphi models, outside CI).

RTL freeze
----------

The RTL was frozen at commit `b5853dc`. Three changes came after it, each with its reason:

- The timer identifier carries a generation bit, a held timeout is decided once the operations
  issued before its fire have written back, and any later write of its port's armed timer drops
  it. The reason is the failing run `test=timers` on the frozen RTL and the design review rows on
  the timer identifier.
- The training handshakes follow the Base Specification (TS2 SENT and EIDLE reports, entry flags,
  a kept consensus, L1 entry on the partner's electrical idle). The reason is the TS exchange
  model with `STRICT` and the design review rows on the training handshakes.
- `LANES_PER_PASS` is 16, whose placed count came nearer the planned size (Vesoul-LTSSM plan,
  Implementation).

The outline is fixed as figures in `flow/settings.tcl`. It follows from the scan netlist of the
freeze commit, in which standard cells take
5,172.8 um2 at their scan-flop size, the 12 macros 4,569.3 um2 and the taps an estimated
62.3 um2. At 53% starting utilization the core needs (5,172.8 + 4,569.3 + 62.3) / 0.53 =
18,499 um2. A 2:1 rectangle with the long edge south gives a height of sqrt(18,499 / 2) = 96.2 um,
rounded up to whole row pairs (96.66 um), and a width of 192.35 um. With a margin of 1.08 um on
every side the die is 194.51 x 98.82 um. The placed design reads 53.1% with the taps that were
actually inserted.
