Runs
====

Every run of the flow that decided something, newest last. Slack is at SS (0.63 V, 100 C)
with 5% derates on cells and nets and 10% on the SRAM views, so every figure that involves a
macro is an estimate. Hold is the worst hold slack at SS at the stage reached, and is not judged
before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - instances
     - cell area (um2)
   * - `trial-synthesis`_ (``LANES_PER_PASS`` 8)
     - ``87dd012``
     - placement
     - +17.2 (``clk_core``)
     - 0
     - not judged
     - not routed
     - not routed
     - 36,550
     - 5,150 (scan netlist)
   * - `trial-synthesis`_ (``LANES_PER_PASS`` 16)
     - ``87dd012``
     - placement
     - +28.2 (``clk_core``)
     - 0
     - not judged
     - not routed
     - not routed
     - 36,651
     - not recorded

   * - `clock-trees`_
     - ``b5853dc``
     - global route
     - +6.9 (``clk_core``)
     - 0
     - +10.0 (func), +10.0 (shift, after the tree)
     - 0
     - not routed
     - 37,139 logic cells
     - 5,702

   * - `first-full-pass`_
     - ``33954ad``
     - GDS and sign-off
     - -33.6 (``clk_core``, 4 endpoints)
     - -57.7
     - +5.0 (func), -8.3 (shift)
     - 0
     - 0
     - 37,240 cells, 3,145 taps
     - 5,711

   * - `second-full-pass`_
     - ``cab93b0``
     - GDS and sign-off
     - +29.0 (``clk_core``)
     - 0
     - +22.7 (func), +21.6 (shift)
     - 0
     - 0
     - 37,222 cells
     - 5,709

   * - `estimate-against-extraction`_
     - ``3819b4b`` (RTL ``b5853dc``)
     - detailed route
     - +33.1 (``clk_core``, global route)
     - 0
     - +10.0 (func, global route)
     - 0
     - 0
     - 37,222 cells
     - 5,709

   * - `third-full-pass`_
     - ``ff94ac8``
     - GDS and sign-off, without the ECO
     - +19.8 (``clk_core``)
     - 0
     - +0.1 (func, FF), -20.7 (shift, FF)
     - 0
     - 0
     - 40,964 logic cells
     - 6,228

   * - `fourth-full-pass`_ (``make signoff`` from a clean clone)
     - ``26e6d68``
     - GDS, ECO stage, views, sign-off and own checks
     - +30.1 (``clk_core``)
     - 0
     - +6.1 (func, FF), +6.0 (shift, FF)
     - 0
     - 0
     - 39,917 logic cells
     - 6,086

   * - `fifth-full-pass`_ (split clock leaves, ``make signoff`` from a clean clone)
     - ``034ece6``
     - GDS, ECO stage, views, sign-off and own checks; SIGNOFF PASS, and PASS with ``--release``
     - +14.4 (``clk_core``)
     - 0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 39,963 logic cells
     - 6,105

   * - `sixth-full-pass`_ (release, ``make signoff`` from a clean clone)
     - ``5a26264``
     - GDS, ECO stage, views, sign-off and own checks; SIGNOFF PASS, layout equal to the fifth pass
     - +14.4 (``clk_core``)
     - 0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 39,963 logic cells
     - 6,105

   * - `release-1-1-eco`_ (functional ECO, ``make signoff`` from a clean clone)
     - ``e95c5af``
     - ECO stage on the release database, GDS, views, sign-off of both and own checks; SIGNOFF PASS for both
     - +7.9 (``clk_core``)
     - 0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 40,137 placed cells
     - 6,119

   * - `release-1-2`_ baseline (RTL of record on the release flow, 6 threads)
     - ``0edef87``
     - views; sign-off power, slack, placement and clocks passed
     - +34.3 (``clk_core``)
     - 0
     - +2.7 (func, FF)
     - 0
     - 0
     - 39,928 logic cells
     - 6,105

   * - `release-1-2`_ first release pass (``make signoff`` from a clean clone)
     - ``27dec30``
     - GDS, views, sign-off and own checks; SIGNOFF FAIL (grid, LVS, IR, electrical, coverage, mutants)
     - +9.8 (``clk_core``)
     - 0
     - +0.2 (func and shift, FF)
     - 0
     - 0
     - 37,829 logic cells
     - 5,917

   * - `release-1-2`_ second release pass (the first clone advanced)
     - ``22cc27f``
     - GDS, views, sign-off and own checks; SIGNOFF FAIL (slack: hold -19.5 ps at FF, stale parasitics in the ECO)
     - +5.8 (``clk_core``)
     - 0
     - -19.5 (func and shift, FF)
     - 0
     - 0
     - 37,762 logic cells
     - 5,909

   * - `release-1-2`_ third release pass (clone of ``5c77547`` advanced to ``e380abb`` during routing)
     - ``e380abb``
     - recovery, ECO, closure, GDS, views, sign-off and own checks; SIGNOFF PASS, 29 checks
     - +9.3 (``clk_core``)
     - 0
     - +0.9 (func and shift, FF)
     - 0
     - 0
     - 37,468 logic cells
     - 5,869

   * - `release-1-2`_ release run (``make signoff`` from a clean clone, then ``--release``)
     - ``72e779c``
     - the whole chain, sign-off and own checks; SIGNOFF PASS, 29 checks, and 30 with ``--release``; figures equal to the third pass
     - +9.3 (``clk_core``)
     - 0
     - +0.9 (func and shift, FF)
     - 0
     - 0
     - 37,468 logic cells
     - 5,869
   * - `release-1-3`_ trial pass (``make signoff`` from a clean clone, 6 threads)
     - ``d60146f``
     - detailed routing, stopped; the clock tree stage first stopped with ODB-0360, fixed in ``c312f76``
     - +20.1 (``clk_core``, global route)
     - 0
     - +7.9 (``clk_core``, global route)
     - 0
     - not routed
     - 37,587 logic cells
     - 5,867
   * - `release-1-3`_ release run (``make signoff`` from a clean clone, 8 threads)
     - ``545e18e``, advanced to ``99c1e2b``
     - the whole chain; SIGNOFF FAIL (two clock-gate clones' clock pins on no net: structure, crossings, equiv, constrained, clocks, rtl)
     - +20.7 (``clk_core``, closure on the extraction)
     - 0
     - +0.4 (FF, closure on the extraction)
     - 0
     - 0 after detailed routing
     - 38,367 logic cells
     - 5,916
   * - `release-1-3`_ second release run (``make signoff`` from a clean clone, 14 threads)
     - ``de26a58``, advanced to ``ef94c5f`` before the clock tree and to ``64ac3b9``
     - the whole chain; SIGNOFF FAIL, 28 checks passed (clock slew at ``link_ready``, 75.4 ps at TT)
     - +21.8 (``clk_core``, closure on the extraction)
     - 0
     - +0.5 (FF, closure on the extraction)
     - 0
     - 0
     - 38,412 logic cells
     - 5,920
   * - `release-1-3`_ release run, clock pin ECO (``make signoff`` again in the same clone)
     - ``404f16f``
     - clock pin ECO, finish, views, sign-off and own checks; SIGNOFF PASS, 29 checks
     - +21.8 (``clk_core``)
     - 0
     - +0.5 (func and shift, FF)
     - 0
     - 0
     - 38,412 logic cells
     - 5,920
   * - `release-1-4`_ release run (``make signoff`` from a clean clone, 14 threads)
     - ``38902c7``
     - clock tree; stopped on an assertion of the tree builder (15 clock gates in groups of 16)
     - +2.8 (``clk_core``, placement)
     - 0
     - not judged
     - not routed
     - not routed
     - not reached
     - not reached
   * - `release-1-4`_ release run (``make signoff`` from a clean clone, 14 threads)
     - ``b194122``, advanced to ``834cb64`` before sign-off
     - the whole chain; SIGNOFF PASS, 29 checks, and 30 with ``--release``
     - +14.5 (``clk_core``, closure on the extraction)
     - 0
     - +2.8 (func and shift, FF)
     - 0
     - 0
     - 38,351 logic cells
     - 5,913
   * - `release-1-5`_ release run (``make signoff`` from a clean clone, 12 threads)
     - ``8cf7b07``, advanced to ``729e24a`` during the run
     - the whole chain; SIGNOFF PASS, 29 checks, but ``make check-hold`` fails at 2.66% against the goal of 2.5%, so not signed off
     - +8.5 (``clk_core``, closure on the extraction)
     - 0
     - +0.3 (func and shift, FF)
     - 0
     - 0
     - 38,863 logic cells
     - 5,987
   * - `release-1-5`_ release run, clock pin ECO and second recovery round (``make signoff THREADS=12`` again in the same clone)
     - ``a266e8e``
     - clock pin ECO, second recovery round, finish, views, sign-off and own checks; SIGNOFF PASS, 29 checks, and 30 with ``--release``
     - +9.3 (``clk_core``, closure on the extraction)
     - 0
     - +0.5 (func and shift, FF)
     - 0
     - 0
     - 38,613 logic cells
     - 5,960

   * - `release-1-5-clean-rebuild`_ from a clean build folder, with the scripts of ``e9eb5cb`` up to the clock pin ECO (12 threads, the ECO route of every net started by hand after the first attempt)
     - ``e9eb5cb``
     - clock pin ECO, then the second round's recovery with the script of ``e9eb5cb``, which passed
     - +8.5 (``clk_core``, closure on the extraction)
     - 0
     - +0.3 (func and shift, FF)
     - 0
     - 0
     - 38,863 logic cells
     - 5,987
   * - `release-1-5-clean-rebuild`_ second recovery round with the mended recovery and ECO route, on that clock pin ECO's layout (``make ROUND=2``, 12 threads)
     - ``1404714``
     - closure route of the second round
     - +9.2 (``clk_core``, closure on the extraction)
     - 0
     - +1.0 (func and shift, FF)
     - 0
     - 0
     - 38,613 logic cells
     - 5,960
   * - `release-1-6`_ clean run (``make signoff THREADS=8`` from a clean clone beside the locked files, then ``--release``)
     - ``8e2fba4``
     - the whole chain in one invocation; SIGNOFF PASS, 29 checks, every own check; 30 checks with ``--release``
     - +15.7 (``clk_core``, sign-off)
     - 0
     - +1.5 (shift, FF)
     - 0
     - 0
     - 38,617 logic cells
     - 5,960
   * - `release-1-6`_ second clean run (``make signoff THREADS=7`` from a clean clone beside the locked files, beside the first run)
     - ``8e2fba4``
     - the whole chain in one invocation; SIGNOFF PASS, 29 checks, every own check; 30 checks with ``--release``; the same layout as the run at 8 threads
     - +15.7 (``clk_core``, sign-off)
     - 0
     - +1.5 (shift, FF)
     - 0
     - 0
     - 38,617 logic cells
     - 5,960

.. _trial-synthesis: trial_synthesis.rst
.. _clock-trees: clock_tree_and_global_route.rst
.. _first-full-pass: first_full_pass.rst
.. _second-full-pass: second_full_pass.rst
.. _estimate-against-extraction: estimate_against_extraction.rst
.. _third-full-pass: third_full_pass.rst
.. _fourth-full-pass: fourth_full_pass.rst
.. _fifth-full-pass: fifth_full_pass.rst
.. _sixth-full-pass: sixth_full_pass.rst
.. _release-1-1-eco: release_1_1_eco.rst
.. _release-1-2: release_1_2.rst
.. _release-1-3: release_1_3.rst
.. _release-1-4: release_1_4.rst
.. _release-1-5: release_1_5.rst
.. _release-1-5-clean-rebuild: release_1_5_clean_rebuild.rst
.. _release-1-6: release_1_6.rst
