Run c14: revision C1 closed in metal alone
==========================================

Run c14 (commit 2d86b12's scripts, the table of ``eco/c1_patch.tcl``) is
revision C1 as signed off in release 1.3: C0's final routed database with 27
spare cells connected and 56 nets routed again on M2 to M5. Its final DEF is
3cd9f9c0c2f8b1db41cea3bb813afe03, built alike with 4 and 8 layout threads.

Tap report
----------

``make taps-c1`` reports, on C0's final database with its SPEF at SS, every net
that the table taps or cuts, and then every net that the patch changes or adds,
estimated from placement. The lines of the strongest concern:

============ ===================== ======= ===== ======= ======================================
Net          Driver                Length  Top   Slew    Use
============ ===================== ======= ===== ======= ======================================
net199778    BUFx4 (port load)     0.6 um  M3    16.4 ps COEF_HELD's stall term, 40.4 um away
net135861    BUFx3 (commit_wait.)  21.0 um M7    31.6 ps COEF_HELD, a branch on M2 to M5
net141150    BUFx5 (report push)   36.4 um M7    35.4 ps the full queue, a branch
net134156    INVx4 (rpt_last)      38.0 um M6    40.7 ps the port word's bit, a branch
_011335_     SDFHx1 QN (entry 1)   1.2 um  M3    38.0 ps its only driver; 82.3 ps as patched
_025050_     INVx2 (phase bit 1)   4.3 um  M3    55.1 ps its only strong driver; 87.3 ps
net174025    BUFx2 (phase bit 0)   3.8 um  M3    41.8 ps 84.1 ps as patched
============ ===================== ======= ===== ======= ======================================

The slews are at SS, as routed in C0 and, in the last column, as routed and
extracted in this run (``patch_nets.rpt`` of the final stage).

Of the 56 changed nets, 50 lie on M1 to M5 and were routed again whole, and 6
with wires above M5 got one branch each. The routing session's own faults:
``c1 route faults: 9 among held wires, 32 between a net and its own branch, 0
others``, and the final stage's ``wiring check: 0 faults``.

Sign-off
--------

``make signoff-run-c1 SIGNOFF_ARGS=--record``::

  PASS  frozen       15 of 15 items passed, 277 s
  PASS  parasitics   3 of 3 items passed, 260 s
  PASS  electrical   13 of 13 items passed, 261 s
  PASS  slack        45 of 45 items passed, 267 s
  PASS  routing      6 of 6 items passed, 881 s
  PASS  drc          3 of 3 items passed, 1005 s
  OPEN  mutants      1 of 2 items passed, 1070 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF OPEN hatvan_trs_c1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

C1 beside C0
------------

====================================================== ================ ================
Figure                                                 C0 (run c03)     C1 (run c14)
====================================================== ================ ================
setup WNS, SS (sign-off)                               +51.3 ps         +51.2 ps
hold WNS, FF, 10 ps (sign-off)                         +7.8 ps          +7.8 ps
worst data transition (sign-off)                       85.0 ps          85.0 ps, same pin
worst transition on the patch's nets (own, SS)                          87.3 ps
clock-pin slew, SS (own)                               55.0 ps          55.0 ps
clk_core insertion, SS (own)                           282 ps           282 ps
macro lead, SS / FF (own)                              +20.5..+37.6 /   same
                                                       +8.3..+21.3 ps
macro gates' clock-gating setup SS / hold FF (own)     +670.7 / +84.5   same
macro input hold, FF, 10 ps (own)                      +13.4 ps         +13.4 ps
power on the workload, TT                              39.3866 mW       39.3872 mW
outside the SRAMs                                      14.7724 mW       14.7730 mW
static drop VDD / VSS                                  0.87 % / 0.77 %  0.87 % / 0.77 %
cells added, removed, resized, moved                   \-               0, 0, 0, 0
nets rerouted (sign-off frozen)                        \-               56
wire on M2 / M3 / M4 / M5 added                        \-               +44.6 / +71.4 /
                                                                        +322.1 / +189.3 um
wire on M6 and M7                                      74,512 / 47,771  unchanged
spare cells used / left                                0 / 392          27 / 365
====================================================== ================ ================

Spares used and left, by group (the other 24 groups are whole):

===== ==================================================== ===================
Group Used                                                 Left
===== ==================================================== ===================
13    NAND2, INVx2 (ID bit 9)                              9 gates, 2 flops
20    flop0, AO22, AOI22, OAI22, 2 NAND2, 2 NOR2, INVx2,   INVx2, XOR2, flop1
      BUFx4 (port word's bit, REPORT phase, set term)
21    flop0, AO22, AOI22, OAI22, NAND2, 2 NOR2, 2 INVx2,   NAND2, flop1
      XOR2, BUFx4 (REPORT_HELD, queued burst, STATUS 6, 7)
23    flop0, OAI22, AO22, BUFx4 (COEF_HELD)                8 gates, flop1
===== ==================================================== ===================

The patch changes the wiring of 56 nets on M2 to M5 and the vias V1 to V4;
the sign-off's frozen check shows V5 to M9, the cells, fill, clock tree, pins
and outline as C0's. Power and drop moved by 0.6 uW and by less than 0.01 %.

Own checks
----------

``make signoff-checks-c1``: area, Vt and hold-buffer shares, clock slew and
insertion at every corner and mode, macro lead, the macro gates' clock-gating
checks, SRAM input slew, Vt and hold, scan shift through all eight chains
(``chain 0: 910 flops, 1763 bits shifted through: pass`` and so on, with the
three flag flops in their chains) and the four-state check passed. The
four-state check names the three new flops (``XPROP_KNOWN``); a copy of the
netlist whose REPORT_HELD flop loads its own output failed it (``named
registers 1x1``, ``xprop: 0 of 4 start states pass``).

The own equivalence check of the final netlist against C1's RTL did not
decide: eqcheck ended ``INCONCLUSIVE (exit 2)`` with no relation found
between the registers, in six set-ups (C1's synthesis stages as hints; C0's;
C0's with both resets; C1's with both resets and unset registers chosen after
reset; the netlist against C1's synthesized netlist with both resets; C0's
hints with the flag flops named as the RTL's registers). It stands in
``signoff/pending``. The sign-off's own checks passed: equiv against C1's
synthesized netlist and rtl against C1's RTL, with 1,414 of 58,657 points on
random cycles.

Mutant bar
----------

C1's bench catches 25 of C0's 30 drawn mutants (83.3 %, at least 85 %):
survivor 9 is caught by the levels run's weak-burst check. The survivors are
0 (``rb_reads_done && !read_valid_1`` inverted, which no state at LANES = 2
reaches), 1 and 23 (no port output changes), 26 (an accumulator gate's clock
inverted) and 30 (a macro gate's test enable stuck at 1), which change nothing
at the clock edges. Attempts: the survivor-9 check in C1's bench (+1, to 25);
the unit tests of the gates' kinds (``tests/unit/gates``), which the bar does
not count; and C0's attempt with a longer proof budget. No port-level check can
catch a 26th, so the bar stays in ``signoff/pending``.
