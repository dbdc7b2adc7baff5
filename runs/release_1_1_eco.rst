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
