Run c15: revision C1's equivalence chain closed
===============================================

Run c15 proves the second link of revision C1's equivalence chain. C1 has no
synthesis of its own in its layout: its final netlist is C0's final netlist
with 27 spare cells connected (run c14), and C1's RTL is synthesized
(``make synth-c1``) only as a reference. The chain has two links:

1. C1's final netlist against C1's synthesized netlist: the sign-off
   command's ``equiv`` check, which passed in run c14 and in release 1.3.
2. C1's synthesized netlist against C1's RTL: ``make equivalence-c1``, the
   project's own check, with C1's synthesis stages as hints, as the flow's
   proof of a placed netlist takes its own synthesis's.

Result
------

``make equivalence-c1`` (the commit that adds this record, in build/c1 from release
1.3's sources, 2 threads for the make, the proof's own 8): EQUIVALENT, exit 0,
in 25 s, with the scan enable held at 0, the scan outputs taken off both
sides, both clocks listed and the twelve SRAMs compared at their pins. The
log lines are in tools/logs/equivalence.txt.

With both links passed, C1's final netlist is proved equal to C1's RTL, and
the pending row ``equivalence-c1`` is removed from ``signoff/pending``.

What changed
------------

* ``equivalence-c1`` was the proof of C1's final netlist against C1's RTL
  directly, which eqcheck left undecided (INCONCLUSIVE, exit 2) in six set-ups
  in run c14: the final netlist's registers come from C0's synthesis, and the
  hints of neither synthesis relate them to C1's RTL. It is now the second
  link above, and it depends on ``synth-c1`` alone, not on C1's layout.
* The reset option of the equivalence script (``EQUIVALENCE_RESET``), added
  for the six set-ups of run c14, is used by no target now; it stays in the
  script, which every stage's input hash covers.

Not run
-------

The direct proof (final netlist against RTL) was not tried again.
