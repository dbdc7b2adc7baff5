Release 1.2
===========

Release 1.2 is a new implementation of the RTL of record, which now holds the counter clear of
release 1.1, on the outline, pins and pin order of release 1.0. It recovers standard-cell power
and area and carries spare cells for a later metal-only change. This record gives the split of
power before any change, the estimate of each measure set against that split, and the results.

Split before any change
-----------------------

Sign-off's power of the release 1.0 database on the workload at TT, grouped from
``power/instances.tsv`` by cell kind and instance name, was the starting point (94.14 mW in all,
78.41 mW of it in the macros). The standard cells took 15.73 mW:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW
   * - registers (clock-pin internal power, almost all)
     - 7,956
     - 7.15
   * - clock tree buffers and inverters
     - 1,120
     - 6.07
   * - repair and other buffers
     - 6,755
     - 1.34
   * - combinational logic
     -
     - 1.04
   * - clock gates
     - 128
     - 0.08
   * - hold buffers
     - 2,648
     - 0.06
   * - leakage
     -
     - about 0.1

Each register costs about 0.90 uW of clock-pin power at 900 MHz whether it loads or not. The
registers and the tree below them are therefore the measure's target, and the macros' own energy,
which is charged at every clock edge, is left alone (no gate on a macro clock).

Estimates, recorded before the layout run
-----------------------------------------

Synthesis of the RTL of record found 1,489 plain registers, 4,492 with an enable (2,676 of them
the evaluator's stage registers once they load only behind their valid), 1,169 with a synchronous
reset, 525 whose reset overrides the enable and 267 whose enable overrides the reset. 4,528
registers come behind 95 new gates.

.. list-table::
   :header-rows: 1

   * - measure
     - basis
     - estimate
   * - evaluator stage registers behind their valid
     - 2,676 registers at 0.90 uW, loaded in about half the cycles of the workload (497 records in
       1,000 cycles, one operation every two cycles at most)
     - -1.2 mW
   * - other enable registers behind gates
     - 1,852 registers, enables high in about one cycle in ten
     - -1.5 mW
   * - clock leaves below the gates
     - the gated leaf nets switch only when their gate is open; about a quarter of the tree's 6.07 mW
     - -1.5 mW
   * - the gates themselves
     - about 830 gates once cloned to leaf size, at about 1.2 uW each, in place of about 300 leaf
       buffers
     - +0.7 mW
   * - feedback muxes removed
     - 4,528 muxes whose output switched only with a load
     - -0.1 mW
   * - hold buffers
     - area only (0.06 mW in all)
     - 0
   * - downsizing on the routed layout
     - about a tenth of the repair buffers' and logic's 2.38 mW on paths with room
     - -0.2 mW
   * - standard-cell power
     - 15.73 mW less the above
     - about 11.9 mW (-24%)

The area estimate starts from release 1.1's 6,119.4 um2 of standard cells: about -230 um2 from
the feedback muxes and the smaller logic (synthesis area of 9,387 um2 against 9,155 um2 with the
macros), about +100 um2 for the gate copies net of the leaf buffers that they replace, about
-120 um2 of hold buffers (from 270 um2 to about 150 um2 once chains follow the tree and hold is
repaired on routes' parasitics), and about -30 um2 of downsizing, so about 5,840 um2 (-4.6%).
