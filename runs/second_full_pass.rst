Second full pass
================

The rerun at commit ``cab93b0`` (RTL frozen at ``b5853dc``) took the fixes for the misses of the
first full pass into the flow and went from synthesis to GDS at 8 threads in about 70 minutes,
with detailed routing clean at 0 violations. The whole sign-off run
(``signoff run signoff/vesoul_ltssm.toml --record -j 6``) passed 26 checks and failed one,
``electrical``, on slew at SS. Slack passes in both modes at every corner.

Fixes
-----

- The scan ports get a buffer each at stitching, beside their pins, because ``buffer_ports`` ran
  before the chains existed. ``scan_mode`` gets one too.
- Electrical repair passes over nets under case analysis, so it never split the ``scan_mode``
  net. It is now released for ``repair_design`` and held at 0 again after. At placement the
  slew at the ``clk_cfg`` mux fell from 644 to 102 ps.
- Setup is repaired with a margin of 30 ps. A rerun with this margin alone read +13.6 ps at SS
  on its extraction, against -33.6 ps without it.
- Tree buffers that the tree builder left on or beside a macro, up to 62 um from the leaf buffers
  that they drive, are moved to those leaves (6 buffers). The ``clk_scan`` branches use a BUFx6f,
  and the ``clk_core`` branch is no longer padded.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - second full pass
   * - setup slack, func, SS
     - -33.6 ps
     - +29.0 ps
   * - hold slack, func, SS / TT / FF
     - +10.1 / +13.5 / +5.0 ps
     - +22.7 / +11.7 / +6.2 ps
   * - hold slack, shift, SS / TT / FF
     - -8.3 / -5.0 / -3.1 ps
     - +21.6 / +11.7 / +6.2 ps
   * - slew at SS
     - 9 pins over (``scan_mode``)
     - 13 pins over, worst 0.375 ns against 0.32 ns
   * - ports without a buffer
     - 22
     - 0
   * - ``clk_scan`` insertion and skew, SS (own clock report)
     - 350.9 ps, 64.8 ps
     - 304.8 ps, 45.3 ps
   * - ``clk_core`` insertion and skew, SS (own clock report)
     - 307.2 ps, 64.8 ps
     - 277.2 ps, 38.4 ps
   * - hold buffers
     - 4.37%
     - 4.25% (scan 2.71%, other 1.12%, ports 0.38%, macros 0.04%, crossings 0)
   * - static IR drop
     - 1.83%
     - 1.24% (VDD), 1.13% (VSS)
   * - power on the workload (estimate)
     - 92.8 mW
     - 92.7 mW
   * - placed cells, utilization
     - 37,240, 55.8%
     - 37,222, 55.8%

The own scripts passed on the routed database: the clock report in both modes at SS, TT and
FF on the extraction, the hold accounting at every corner and mode (within 10%), the SLVT share
(6.5%), the scan shift simulation of all 16 chains and the four-state simulation. Clock slew at
TT is 30.5 ps and port skew 24.5 ps at worst.

Slew miss
---------

The 13 pins over the limit lie on a few long data nets (``u_core.u_evaluator.stage4[54]`` at
0.375 ns, ``_55013_/Y`` at 0.369 ns, the rest below 0.337 ns). Repair at global route met the
limit on estimated parasitics, and the extracted routes are slower. An ECO stage
(``flow/eco.tcl``) repairs slew, setup and hold on the extraction of the routed layout, with
the other cells locked. On this layout it found 4 slew violations and inserted 3 buffers, but
its detailed route stopped twice::

    [ERROR DRT-1231] Pin u_core.u_evaluator.stage3_lane\[137\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 178 eco func: detailed route failed: ODB-0269

The second stop followed the destruction of the blocked net's wire and a second route in the
same session. The ECO is therefore left out of the default chain (``FINISH_FROM=5_eco`` takes it
in), and the miss stays in ``signoff/pending``. A first trial of the same stage, which extracted
in its own session, showed that extraction drops the router's patch wires from the open
database: the route then began with 529,971 violations, against 630 with the extraction in a
session of its own. The next attempts are a slew margin for electrical repair at global route
and, in the ECO, a route with every signal wire removed and the guides kept.
