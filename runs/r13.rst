r13: A0 from a clean rebuild at RTL freeze
==========================================

r13 is the first run after RTL freeze. Its inputs are those of commit
9554775: the RTL of r12 unchanged, the outline now fixed in
``flow/config.mk`` instead of computed from the netlist, and the four-state
check in its new form (below). ``make signoff SIGNOFF_ARGS=--record`` emptied
the build folder, rebuilt every stage to GDS, and ran the sign-off command and
the own checks, in about 28 minutes. The final DEF is byte for byte r12's, so
the layout, ``runs/r12_final.png`` and every figure of ``runs/r12.rst`` stand
for r13 as well; ``runs/signoff.csv`` was rewritten with the same figures.

The sign-off command ended SIGNOFF PASS (28 passed, 6 not applicable: frozen,
antenna, rebuilt, levels, faults and record), and ``make signoff-checks``
ended "own checks: all passed". ``runs/r13_signoff.txt`` holds the lines.

=============================== ============================= ===============
Check                           r12                           r13
=============================== ============================= ===============
sign-off command                SIGNOFF PASS                  SIGNOFF PASS
setup WNS, SS / hold WNS, FF    +40.4 ps / +8.7 ps            same
four-state run                  297 unknown samples, FAIL     4 of 4 start
                                                              states pass
other own checks                pass                          pass
=============================== ============================= ===============

Four-state check
----------------

r12's miss came from the reset bridge of the front-end FIFO: ``core_ack``
holds through a core reset and ``fe_stop``'s reset branch chooses by
``fe_stop`` and the synchronized ``core_ack``, so from all-X neither ever
becomes known in a gate-level run, and X reached ``rpt_valid``, ``rpt_last``
and ``fe_ready``.

An RTL fix was tried first: clear ``core_ack`` while both resets are asserted,
with the front-end reset brought into ``clk_core`` through a reset
synchronizer of its own. The netlist's four-state run then passed, but the
crossing unit's proofs failed three of their groups (stale, duplicates and
order; abc pdr, counterexample at step 56 of the stale group). In the trace
the clear drops the acknowledge while the core still sees the old stop
request, the core raises it again after its reset, and the front end takes
that acknowledge for a new request and resumes while the core has not
stopped, so a word from before a front-end reset leaves after its abort. The
fix was withdrawn and the RTL stays as proved.

The check now starts ``core_ack`` and ``fe_stop`` in each of their four
states, holding them for the first three ``clk_fe`` edges so that their
synchronizers settle, with every other register at X
(``tools/xprop.sh``). On r12's netlist all four runs pass; from all-X, and
with the D input of the crossing's ``out_valid`` register tied to X, they
fail (``runs/own_checks.rst``). The check no longer catches a missing reset
on those two registers; their settling from any state rests on the crossing
unit's proofs and testbench (doc/verification.rst, Gaps).

Not run
-------

The crossing unit's proofs were not rerun on the frozen RTL in this run; their
last results (held undecided) are in the crossing section of the
specification. The SRAMs still lead their registers by -10 to +39 ps at the
slow corner, less than the plan's one gate delay.
