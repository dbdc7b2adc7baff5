Release 1.1 ECO
===============

Release 1.1 makes the four core counters clearable by a write (Vesoul-LTSSM interface,
Counters). The change was made as a functional ECO on the release 1.0 database that ``make``
builds, with the RTL and testbench changes as patches in ``eco/``.

Estimate
--------

The patched copy was synthesized with the release script (``make eco-synth``). The registers
whose next state changed were found by proof on the two RTL versions, with every register cut
into an input and an output (``flow/changed_registers.tcl``): 42,780 of 42,908 points were
proved equal, and the 128 left are the bits of ``REC_COUNT``, ``MALFORMED_COUNT``,
``UNOWNED_COUNT`` and ``TIMEOUT_COUNT``. Their fan-in cones in the resynthesized netlist were
then compared with the release netlist (``flow/functional_patch.py``), taking a net from the
release netlist only where z3 proves it equal over the same register values. No net of the
cones has such a twin, because the resynthesis maps the counters' increment and the address
decode again with the clear folded in, so each cone reaches back to registers.

.. code-block:: text

   registers changed 128
   cells added 588
   cells removed 426
   nets added 588
   release nets that gain pins 151
   release nets that lose pins 144
   nets whose pins change 755

The estimate was made from the netlists of commit ``033aa55`` before the first layout run. The
ECO's own goals are twice these figures: at most 1,176 cells added and 1,510 nets rerouted.

Layout
------

``make signoff`` ran from a clean clone of this repository with an empty build folder, at 12
threads. ``make finish views`` built the release 1.0 database at ``8b366fa`` in 9,971 s, and its
final DEF is byte-identical to the sixth pass's (MD5 ``5585f4c3``). The clone was then advanced
to ``2ce255e`` and ``make signoff`` started. It found every release stage up to date and ran the
ECO stage. Its route of the patch was stopped 5 minutes in by a command that was meant for
another run, so the clone was advanced to ``e95c5af`` (a picture script and documents only) and
``make signoff`` was started again. It found the patch stage up to date and ran the rest.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - resynthesis, changed registers, estimate and patch
     - 128 registers, 588 cells to add
     - about 4 min
   * - patch, placement, global route (``5_1_patch``)
     - 588 cells added, 416 removed, 128 register inputs moved, 760 nets to route, largest move in legalization 3.7 um
     - 17 s
   * - detailed route of the patch (``5_2_patch_route``)
     - 760 nets, violations 784, 168, 77, then 0
     - 3,674 s
   * - repair on the extraction, functional mode
     - 32 setup misses on ``clk_core`` (-58.2 ps) mended by 8 resized cells and 2 buffers
     - 147 s
   * - repair, shift mode
     - nothing to repair
     - 100 s
   * - route of the repair (release ``eco_route``)
     - 25 nets, violations 261, then 5, then 0, in the first attempt
     - 2,154 s
   * - fill, GDS, views
     - views at SS, TT and FF in both modes
     - about 25 min

The 32 setup misses before repair were on existing paths, not in the new cones. The patch hangs
the new cones on the outputs of the captured-address register (``op_addr``) and its buffers, so
those nets gained loads. The worst path went from ``op_addr[2]`` through ``place5660``, which
drives 21 loads, to the clock-gate enables of ``PORT_CFG``. The repair upsized two cells
(``op_addr[2]`` among them), changed the threshold voltage of six in place (RSZ-0051), and
split one net with two buffers. No start cell moved. The layout adds no hold buffer.

.. image:: release_1_1_eco_cells.png

The added cells (red, drawn 0.5 um larger than they are) sit in the channel west of centre,
between the EQ log macro and the receive FIFO macros, beside the CSR registers they feed.

Against the estimate
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - layout
     - goal
   * - cells added
     - 588
     - 590
     - at most 1,176
   * - cells removed
     - 426
     - 416
     - none set
   * - cells resized
     - not estimated
     - 7
     - none set
   * - nets rerouted
     - 755
     - 1,218
     - at most 1,510

Placed cells, by ``make cell-count``:

.. list-table::
   :header-rows: 1

   * - database
     - placed cells
     - logic
     - clock tree
     - hold buffers
     - taps (apart)
   * - release 1.0
     - 39,963
     - 36,236
     - 1,079
     - 2,648
     - 3,145
   * - release 1.1 ECO
     - 40,137
     - 36,410
     - 1,079
     - 2,648
     - 3,145

Sign-off reads 590 cells added: the 588 of the patch and the 2 buffers of the repair. It counts 7
cells resized and 0 moved, and 1,218 nets rerouted, more than the 760 and 25 nets that the two
routes took up, since it also counts the neighbours whose wires the router moved. Both goals are
met.

Timing before and after
-----------------------

Worst slack in ps from sign-off's own extraction, release 1.0 and the ECO in the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func, SS
     - +14.4
     - +7.9
     - +25.6
     - +25.9
   * - func, TT
     - +207.4
     - +207.7
     - +14.7
     - +14.9
   * - func, FF
     - +267.5
     - +268.0
     - +6.2
     - +6.2
   * - shift, SS
     - +929.4
     - +929.5
     - +14.4
     - +14.5
   * - shift, TT
     - +995.3
     - +995.4
     - +14.7
     - +14.9
   * - shift, FF
     - +1031.0
     - +1031.1
     - +6.2
     - +6.2

The setup slack at SS fell by 6.5 ps on ``clk_core``. The worst endpoint is now the enable of a
``PORT_CFG`` clock gate (``u_csr.g_port_cfg[12].u_clock_gate.gate/ENA``) behind the
captured-address register, where release 1.0 had ``u_core.operation[62]`` at +14.4 ps. The
repair took those paths from -58.2 ps to +7.9 ps and stopped there, above its 5 ps margin.
The ten worst setup and hold endpoints of every path group at SS and FF, in both modes and for
both databases, are in ``release_1_1_worst_paths.txt`` (``make worst-paths``).

Clock trees were not touched. ``clk_scan`` reads 73.1 ps of skew and 339.9 ps of insertion at
SS (72.9 and 339.5 in release 1.0), because the registers that the repair resized (``op_addr[2]``,
``op_addr[3]``, ``core_rst_n``) load their leaves differently. ``clk_core`` reads 69.1 and 315.4 ps.

Hold accounting
---------------

No hold buffer was added or removed: 2,648 buffers, 270.3 um2. Their share fell from 4.43% to
4.42% because the standard-cell area grew from 6,105.3 to 6,119.4 um2, and the share needed at
FF from 1.84% to 1.83%. The worst hold endpoints moved by at most 0.3 ps
(``release_1_1_hold_accounting.rst``, made by ``make check-hold`` on the ECO database).

Sign-off
--------

``make signoff`` gave, on the same checkout:

.. code-block:: text

   SIGNOFF PASS vesoul_ltssm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vesoul_ltssm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  goals        5 of 5 items passed, 0 s

Every own check passed on both final databases: the floorplan check (at the place stage for
release 1.0, on the final database at the route stage for the ECO), the scan shift simulation of
the 16 chains on each final database with its bad-input case failing as it must, the clock report
at SS, TT and FF in both modes, hold accounting, the SLVT share (6.2%), the four-state simulation
(of the patched RTL for the ECO), the integration trial on the ECO's views, and the equality of
the ECO's LEF with release 1.0's (``make eco-lef``). Both runs took 10,644 s from the second
start of ``make signoff``. The lock check was not applicable in the clone, which has no locked
copy beside it, as in the sixth pass.

``signoff run signoff/vesoul_ltssm_eco.toml --release`` then ran on the same build, with the
``runs/signoff.csv`` that ``--record`` had just written:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vesoul_ltssm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Coverage of the patched RTL is 99.71% of lines (1,374 of 1,378) and 99.175% of branches (601 of
606), and all 30 and 20 mutants were caught. ``test=counters`` runs after ``test=registers`` in
one bench run, because the bench may have at most 12 runs.

What failed or went unchecked
-----------------------------

- The first ``make signoff`` was killed during the route of the patch (see Layout). Nothing of
  its output was used.
- A clear of a saturated counter is not exercised, the same-cycle outcome of a clear and an
  event is not told apart at the ports, and reads after a mid-traffic clear are judged as ranges
  (``signoff/pending``).
- No net of the changed cones was proved equal to a net of the release database, so the patch
  copies whole cones back to registers. A finer match would add fewer cells.
- ``make views`` of the ECO was run by ``make signoff`` in the ECO folder. The integration trial
  read those views, and only the LEF was compared with release 1.0's.
