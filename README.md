Vesoul-LTSSM
============

Vesoul-LTSSM is the link-training and ordered-set engine of a 128-lane PCIe 5.0 switch. One
engine serves 64 lanes in up to 32 ports. It takes the TS1, TS2 and EIEOS records that the PCS
aggregator forwards, applies the LTSSM rules of every lane and port through equalization and L1
entry, forms per-port lane consensus, runs the training timers and returns transmit commands to
the aggregator. The block is implemented flat in ASAP7 at 900 MHz with 12 SRAM macros and is
handed to the switch top as a hard macro.

![placement by unit at global route: SRAM macros dark, evaluator blue, issue stage teal, calendar orange, CSR red, receive path green, transmit path yellow, hold buffers pink](runs/layout.png)

The design is not signed off. Detailed routing of the first full pass was still converging when
these figures were taken, and the whole sign-off run has not yet been made. The table gives the
targets of the specification against the latest measured figures, from the RTL at commit
`b5853dc` and the flow after it. Figures at SS rest on the typical-only SRAM views with a 10%
derate, so they are estimates. Open items stand in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack at SS with 5% OCV, `clk_core` 1.111 ns | at least 0 | +6.9 ps at global route, estimated parasitics | [clock trees](runs/clock_tree_and_global_route.rst) |
| setup slack, `clk_cfg` 2.222 ns and `clk_pcs` 2.0 ns | at least 0 | +561.5 ps and +766.2 ps at global route | [clock trees](runs/clock_tree_and_global_route.rst) |
| hold slack at SS, both modes | at least 0 | +10.0 ps (func, global route), +10.0 ps (shift, after the tree) | [clock trees](runs/clock_tree_and_global_route.rst) |
| hold slack at TT and FF | at least 0 | not measured yet | |
| skew per domain, both modes | at most 80 ps | 33.1 (`clk_core`), 2.4 (`clk_cfg`), 14.4 (`clk_pcs`), 33.1 ps (`clk_scan`) at SS | [clock trees](runs/clock_tree_and_global_route.rst) |
| insertion delay per domain, both modes | at most 350 ps | 290.5, 268.3, 287.5 and 334.4 ps (largest, SS) | [clock trees](runs/clock_tree_and_global_route.rst) |
| SLVT share | at most 35% of instances | 6.4% of logic cells | [clock trees](runs/clock_tree_and_global_route.rst) |
| hold buffers | at most 10% of standard-cell area | 4.18% at global route | [clock trees](runs/clock_tree_and_global_route.rst) |
| static IR drop | at most 3% per rail | not measured by sign-off yet | |
| starting utilization | 53% | 53.1% | [trial synthesis](runs/trial_synthesis.rst) |
| placed instances | about 50,000 | 36,550 after placement, 37,139 logic cells and 3,145 taps at global route | [trial synthesis](runs/trial_synthesis.rst) |
| throughput | at least 495 records per 1,000 core cycles | 497 (`test=workload`) | bench |
| receive FIFO read to transmit FIFO write | at most 12 core cycles | 9 (`test=latency`) | bench |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | bench |
| line and branch coverage | 90% | 99.7% and 98.9% | bench |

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
`make finish`, `make views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
both modes), `make signoff` (the whole sign-off run and the own checks) and `make model` (the
Murphi models, outside CI). The stages from detailed routing on have not yet finished a run, so
`make finish`, `make views` and `make signoff` are written but not yet seen to pass.

RTL freeze
----------

The RTL is frozen at commit `b5853dc`. A later RTL change needs a reason from a report, a review
or a failing test. Two findings that call for one are open in `signoff/pending`: the reuse of a
timer's identifier one revolution later, and the handshakes of the training rules that only a
timeout ends.

The outline follows from the scan netlist of that commit, in which standard cells take
5,172.8 um2 at their scan-flop size, the 12 macros 4,569.3 um2 and the taps an estimated
62.3 um2. At 53% starting utilization the core needs (5,172.8 + 4,569.3 + 62.3) / 0.53 =
18,499 um2. A 2:1 rectangle with the long edge south gives a height of sqrt(18,499 / 2) = 96.2 um,
rounded up to whole row pairs (96.66 um), and a width of 192.35 um. With a margin of 1.08 um on
every side the die is 194.51 x 98.82 um. The placed design reads 53.1% with the taps that were
actually inserted.
