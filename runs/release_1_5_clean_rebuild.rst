Release 1.5, clean rebuild
==========================

``make signoff`` from a clean checkout of ``e9eb5cb`` stopped in the second recovery round on two
other machines, where the release run had passed:

::

    Error: recover.tcl, 673 recover: 1 endpoints fell under 20.0 ps (setup): {u_core.command[11]$_DFF_P_/D 19.7}
    make[1]: *** [Makefile:190: build/vesoul_ltssm/round2/5_2_1_recover_func.odb] Error 1

Its output also carried the ECO route's DRT-1231 lines, on ``u_core.u_evaluator.stage3[155]``
(``SE``) and ``u_core.record_fom[7]`` (``D``), and the clock tree stage's hold of -44.2 ps, which
is the hold before any repair and is repaired at global route. The flow of ``e9eb5cb`` differs
from release 1.5's (``a266e8e``) only in what the clock pin ECO prints. Two faults of the flow
were found, one in the recovery and one in the ECO route, and both are mended.

Rebuild on this machine
-----------------------

The chain was run again from a clean build folder at 12 threads, with the scripts of ``e9eb5cb``
up to the clock pin ECO. Only the first round's recovery already ran the mended
``flow/recover.tcl``, which took nothing back there. The chain repeated the release run stage by
stage, and each figure that the failing output shows:

.. code-block:: text

   stage                     time      clk_core setup   hold (worst)    hold buffers
   placement                               +3.4 ps
   clock tree                              +17.9 ps         -44.2 ps          0
   global route                            +17.9 ps         -14.9 ps      1,714 (2.91%)
   detailed route           2,928 s        0 violations
   recovery                   612 s        +5.1 ps      FF -0.6 ps       1,555 (2.65%)
   ECO, functional                         73 cells changed, 52 nets
   ECO route, attempt 1       569 s        stopped on DRT-1231, u_core.operation[55] SE
   ECO route, every net     2,928 s        39,284 nets, 0 violations
   closure                                 +8.5 ps      FF +0.3 ps       1,559 (2.66%)
   closure route            1,061 s        2 nets, 0 violations, one attempt
   clock pin ECO            1,265 s        lane macro pin to clknet_leaf_40_core_clk, 2 nets

The route of every net was started by hand after the first attempt, since the release run of
the same flow had come to it after three attempts on the same database. The recovery
downsized 593 cells and removed 159 hold buffers, as in the release run. The second round's
recovery, with the script of ``e9eb5cb`` on the clock pin ECO's layout, removed 258 hold buffers,
put 4 back at once and passed its checks, as in the release run. The failure was therefore not
reproduced here. The failing output names ``stage3[155]`` where this machine's attempts named
``operation[55]``, ``lane_current[19]`` and ``record_fom[7]``, so the runs had parted by the
first round's ECO route at the latest.

Recovery
--------

A removal is judged at the buffer's driver and loads. A buffer whose removal fails that test is
put back at once, and its two nets are then timed on estimates for the rest of the session. A
probe on this run's routed layout measured the drift at the driver of one buffer after removal
and put-back:

::

    extracted:            driver 694.66 / 14.60 ps (setup / hold)
    put back, estimates:  driver 693.85 / 14.83 ps
    extraction read again: driver 694.66 / 14.60 ps

A path can also leave the driver by another load, and a removal that speeds up the driver's worst
path can hide a loss on that one. Either way an endpoint can fall under the setup floor of 20 ps
without a removal having been judged on it, and the check at the end of the functional session
then stops the flow, as it did on ``command[11]`` at 19.7 ps.

``flow/recover.tcl`` now reads the extraction again once the removals are done, and estimates
only the nets that lost a buffer, as the shift session times them. An endpoint that has fallen
under the setup floor or 2 ps of hold, or lost slack there, gets back every removed buffer whose
input net lies on its worst path, together with the buffers removed after it on the same chain,
until none has. The checks are unchanged. On this machine's layouts the mended recovery gave the
release figures: 159 buffers removed in the first round and 258 in the second, none taken back.

ECO route
---------

The detailed router stops with DRT-1231 when one of its workers takes a pin as a terminal and
finds none of the pin's access points inside the worker. A worker does so wherever a wire of the
pin's net ends on the pin at the worker's edge. The four pins named so far all have such an end.
The wire of ``operation[55]``'s ``SE`` net ends on the flop's 1 um M2 pin at x = 143.640 um,
which is 36 workers of 7 gcells (3.99 um), and its access point lies 9 nm past that edge:

::

    pin  M2  143.635 .. 144.653, y 65.385      access point 143.649
    wire M2  143.037 -> 143.640, then 143.640 -> 143.649

The first route cut the wire there in one of its iterations. ``record_fom[7]``'s ``D`` end lies
at 21.090 um, on the edge of a worker two gcells off, which an iteration with another offset
uses. The pins named are not beside any cell that the recovery or the ECO stage moved or added.
The router works on several workers at once. Its detailed route gave the same layout at 7, 8 and 12
threads on this machine, and each later incremental route the same layout at 7 and 8 threads
(runs, release 1.6), so the thread count did not part layouts here; another machine was not
tested. An attempt that succeeds leaves
another layout than the route of every net, so two machines can part there.

``flow/pin_contacts.tcl`` finds, before each incremental route, every net whose wire ends on one
of its pins at a gcell line with none of the pin's access points on one side of it, and
``flow/eco_route.tcl`` and the clock pin ECO remove those nets' wires. The blocked-pin attempts
and the route of every net stay as the fallback. On this run's routed layout it listed 168 nets,
among them all four pins named here and in the failing output, in 26 s. On the first round's ECO
database it listed 165, and the incremental route of those and the 1,825 changed nets ended in
one attempt with 0 violations (6,360 s at 3 threads beside the other runs, against 569 s for the
first attempt to stop).

Second round with the mended flow
---------------------------------

The second round then ran with the mended ``flow/recover.tcl``, ``flow/pin_contacts.tcl`` and
``flow/eco_route.tcl`` on the clock pin ECO's layout above (``make ROUND=2`` in ``round2/``, 12
threads). It repeated the release run's second round, and its ECO route took every net in one
attempt:

.. code-block:: text

   stage                     time      clk_core setup   hold (worst)    hold buffers
   recovery                   519 s        +9.0 ps      FF +0.3 ps       1,301 (2.23%)
   ECO                        165 s        49 cells changed, 12 nets
   ECO route                1,410 s        887 nets, 167 of them cut at a worker edge, 0 violations
   closure                    143 s        +9.2 ps      FF +1.0 ps       1,302 (2.23%)
   closure route            1,208 s        148 nets, 146 of them cut at a worker edge, 0 violations

The recovery removed 258 hold buffers and put 4 back at once, took none back for a fallen
endpoint and put none back for the shift mode. The release run's second round gave +9.3 ps and
FF +1.0 ps at the closure with 1,302 buffers.

Two scratch copies of the mended recovery, with every removal accepted, were run on the same
second-round input at 3 threads (a third, with only the driver's setup test taken out, removed
the same 258 and took none back). With the fallen-endpoint pass, 258 buffers stood and the pass
took back 4, and both checks passed. With that pass cut out, the hold check stopped the session:

::

    recover func: 262 hold buffers removed, 0 put back at once, 0 taken back for endpoints that fell
    Error: recover.tcl, 734 recover: 4 endpoints fell under 2.0 ps (hold):
      {u_core.record_repeat[5]$_DFFE_PP_/D -0.5} {u_core.record_repeat[4]$_DFFE_PP_/D -0.0}
      {u_core.record_repeat[7]$_DFFE_PP_/D 0.1} {u_core.record_repeat[0]$_DFFE_PP_/D 0.2}

Sign-off of the mended second round
-----------------------------------

``make ROUND=2 signoff THREADS=12`` at ``fdf1be4`` then made the finish, the views and sign-off
of that round's closure database. ``ROUND=2`` leaves out the rules of the first round and the
clock pin ECO, whose stamps now follow the mended scripts, so the layout is the one above: the
first round and the clock pin ECO of ``e9eb5cb``, the second round of the mended flow. The
closure route had rerouted the 146 cut nets after the closure pass had timed the layout, and the
final report read them as follows:

.. code-block:: text

   mode   corner   setup WNS    hold WNS
   func   SS         +9.2 ps     +19.4 ps
   func   TT       +271.7 ps     +10.5 ps
   func   FF       +331.1 ps      +0.4 ps
   shift  SS      +3917.4 ps     +14.3 ps
   shift  TT      +4728.6 ps      +8.4 ps
   shift  FF      +5092.2 ps      +0.4 ps

::

    PASS  slack        42 of 42 items passed, 321 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vesoul_ltssm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, among them ``PASS hold_table: 1302 hold buffers, 2.23% of the
standard-cell area inserted`` and ``clk_scan`` insertion of 343.4 ps at SS. Against release 1.5,
sign-off read hold at 0.408 ps for 0.466, setup at 9.171 ps for 9.318, standard-cell power at
10.7293 mW for 10.7297 and wire length at 314,335 um for 314,342. ``--record`` wrote those
figures into ``runs/signoff.csv``, which was set back to release 1.5's, since this layout is no
release.

Not run
-------

The failure itself was not reproduced on this machine, and the mended flow was not run on the
machines where it was seen. The extraction rules of ``Makefile`` depend on the dates of their
inputs, and an extraction run again writes a new date into the SPEF, which makes the recovery
and every later stage run again. It did so once in this rebuild. The clean runs of the mended
flow are recorded in runs, release 1.6.
