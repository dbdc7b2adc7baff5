Vesoul-LTSSM
============

Vesoul-LTSSM is the link-training and ordered-set engine of a 128-lane PCIe 5.0 switch. One
engine serves 64 lanes in up to 32 ports. It takes the TS1, TS2 and EIEOS records that the PCS
aggregator forwards, applies the LTSSM rules of every lane and port through equalization and L1
entry, forms per-port lane consensus, runs the training timers and returns transmit commands to
the aggregator. The block is implemented flat in ASAP7 at 900 MHz with 12 SRAM macros and is
handed to the switch top as a hard macro.

![routed layout, 194.5 x 98.8 um: the register files in a row above the south pins, the core SRAMs along the north edge](runs/layout.png)

The design is not signed off. The first full sign-off run on the routed GDS (commit `33954ad`,
RTL frozen at `b5853dc`) passed 26 checks and failed two: `slack`, on four setup endpoints and one
shift-mode hold path, and `electrical`, on the unbuffered test inputs. Each miss stands in
`signoff/pending` with its figure. Of the project's own scripts on the routed database, the clock
report misses the 350 ps insertion limit in shift mode at SS by 0.9 ps, and the hold accounting,
scan shift simulation and SLVT share pass. Figures at SS rest on the typical-only SRAM views with a 10% derate, so they are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup slack at SS with 5% OCV, functional mode | at least 0 | -33.6 ps (4 endpoints, clock-gate enables behind the core reset) | [first full pass](runs/first_full_pass.rst) |
| setup slack at TT and FF, and in shift mode | at least 0 | +250.2 ps (TT), +303.8 ps (FF), +889.0 ps (shift, SS) | [first full pass](runs/first_full_pass.rst) |
| hold slack, functional mode | at least 0 at SS, TT and FF | +10.1, +13.5 and +5.0 ps | [first full pass](runs/first_full_pass.rst) |
| hold slack, shift mode | at least 0 at SS, TT and FF | -8.3, -5.0 and -3.1 ps (one scan input) | [first full pass](runs/first_full_pass.rst) |
| skew per domain, both modes | at most 80 ps | 64.8 ps at worst (`clk_core` and `clk_scan`, SS) | [first full pass](runs/first_full_pass.rst) |
| insertion delay per domain, both modes | at most 350 ps | 350.9 ps in shift mode at SS (own clock report), 307.2 ps at most in functional mode | [first full pass](runs/first_full_pass.rst) |
| slew, capacitance, fanout | the Liberty and SDC limits | 9 pins over on the `scan_mode` net (0.364 against 0.32 ns), 22 test ports without a buffer | [first full pass](runs/first_full_pass.rst) |
| SLVT share | at most 35% of instances | 6.3% of logic cells | [first full pass](runs/first_full_pass.rst) |
| hold buffers | at most 10% of standard-cell area | 4.37% routed (scan 2.82%, other 1.17%, ports 0.33%, macros 0.04%, crossings 0) | [first full pass](runs/first_full_pass.rst) |
| static IR drop | at most 3% per rail | 1.83% (estimate: typical-only SRAM power) | [first full pass](runs/first_full_pass.rst) |
| DRC, LVS, routing | clean | 0 violations on 40 of 200 windows, LVS pass, 0 router violations | [first full pass](runs/first_full_pass.rst) |
| starting utilization | 53% | 53.1% placed, 55.8% routed | [trial synthesis](runs/trial_synthesis.rst) |
| placed instances | about 50,000 | 37,240 cells and 3,145 taps routed | [trial synthesis](runs/trial_synthesis.rst) |
| throughput | at least 495 records per 1,000 core cycles | 497 (`test=workload`) | bench |
| receive FIFO read to transmit FIFO write | at most 12 core cycles | 9 (`test=latency`) | bench |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | bench |
| line and branch coverage | 90% | 99.7% and 98.9% | bench |
| scan shift through every chain | 16 chains | 16 chains shift with their lengths and parities | [first full pass](runs/first_full_pass.rst) |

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
Murphi models, outside CI). `make views` and `make signoff` have not yet been seen to finish.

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
