Fifth full pass
===============

The fifth pass repeated the end-to-end run, ``make signoff`` from a clean clone with an empty
build folder at 12 threads, on commit ``034ece6``, which adds one flow change to the fourth pass:
wide clock leaves are split. During detailed route the clone was advanced to ``93595dd``, which
only takes the clock-pin slew out of ``signoff/pending`` and changes no input of the flow.

Split leaves
------------

The leaves behind the port configuration clock gates were built by the tree builder's own rule
for gated nets, which the clustering options do not reach (a run with leaves of at most 10
registers within 15 um left them unchanged, 113.9 ps at TT in the global-route estimate). After
the tree is built, a leaf whose registers span more than 24 um (half perimeter) is now split at
the median of its longer side, and the far half gets a parallel copy of the leaf buffer on the
same input. On the fourth pass's placement this split 90 leaves, and the global-route estimate of
clock-pin slew at TT fell from 116.4 ps at 53 pins over the limit to 49.6 ps at none. The
estimate reads high: on the fourth pass the extraction gave 66.6 ps where it gave 116.4 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis and placement
     - as in the fourth pass: 35,433 cells, 39,353 instances, 55.1% utilization
   * - clock tree
     - 90 leaves split, WNS +14.0 ps, hold +6.2 ps before the repair at global route
   * - global route
     - WNS +20.9 ps (``clk_core``), 39,956 logic cells, 0 overflow
   * - detailed route
     - 0 violations, 80 minutes at 12 threads beside a CI run
   * - extraction
     - setup +14.4 ps (``clk_core``), hold +6.3 ps (func and shift, SS and FF together)
   * - ECO stage
     - one buffer on the one net over the slew limit (functional mode), nothing in shift mode

On the extraction of this pass, before the ECO, the clock pins at TT and the own clock report
read as follows (the same script reads the fourth pass's extraction as sign-off did, 66.6 ps at
21 pins):

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - fifth pass
   * - clock-pin slew at TT, worst
     - 66.6 ps, 21 pins over 60 ps
     - 32.3 ps, none over
   * - ``clk_core`` skew and insertion, SS
     - 58.6 ps, 309.5 ps
     - 69.0 ps, 315.2 ps
   * - ``clk_scan`` skew and insertion, SS (shift)
     - 59.1 ps, 330.4 ps
     - 72.9 ps, 339.5 ps

The split costs skew and insertion, which stay within their limits of 80 ps and 350 ps but with
less room. Setup at SS fell from +30.1 to +14.4 ps on the extraction.

ECO route and what did not finish
---------------------------------

The functional ECO put one buffer on a net over the slew limit and moved 67 of its loads, so two
nets had to be routed again. The first incremental attempt stopped after 11 minutes with
DRT-1231 on ``u_csr.state[1]/SE``, a pin of an untouched net. The second attempt, with that
net's wires removed, routed the three nets with 0 violations in 33 minutes::

    eco route (incremental): 3 nets routed, 0 violations

This is the first time the ECO route has been seen to finish with a change to route.

The final database and the views were built, and ``make signoff`` ended with exit 0 after
11,931 s. Its sign-off run, with ``--record``, ended::

    PASS  clocks       16 of 16 items passed, 1099 s
    PASS  slack        42 of 42 items passed, 519 s
    PASS  gatesim      24 of 24 items passed, 1314 s
    SIGNOFF PASS vesoul_ltssm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the same database (clock report, hold accounting with 4.43% inserted,
SLVT 6.1%, scan shift, four-state, floorplan, integration trial at 3 corners and 2 modes).

``signoff run signoff/vesoul_ltssm.toml --release`` then ran on the same build, from the clone
advanced to ``28e3ed8``, whose changes since ``034ece6`` are documents, the pending list and
``runs/signoff.csv``. It judged the release bars and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
