Run c16: revision C1's table on C0's new layout
================================================

Run c16 applies revision C1's change (Hatvan-TRS specification, Revision C1)
to C0's final routed database as the release build laid it out again from
commit c9e2a31, with the repairs of the spread estimator, the covariance
builder and the configuration registers. Every generated net and instance
name of C0 changed with that layout, so the table of ``eco/c1_patch.tcl``
named nets that no longer exist, and the tap stage stopped at its first
lookup::

  Error: c1_taps.tcl, 33 invalid command name "NULL": a call before this one found nothing

The table was written anew for the new netlist with the same function. The C1
stages ran in a fresh clone of commit f490c3c with the release build's C0
copied in, whose content stamps found C0 up to date, at 4 layout threads. The
final DEF is c63b8dc3fada5dce19da85bcc788b597, built alike twice.

Finding the nets
----------------

Each existing net of the table was found by evaluating C0's final netlist,
bit-parallel over 4,096 random states of every register and input, against
the RTL expression of its function over the registers that feed it
(commit_waiting, coef_valid with coef_ready, rb_addr against the STATUS and ID
addresses, the report queue's count, head and burst bits, the report port's
registers and the controller's phase). Readback bits 6 to 9 were matched
against the whole register map, which gives each bit's AND gate of inverted
terms and its inverter. The netlist with the table applied was then compared
the same way with C1's RTL: the next states of the three flag flops and
readback bits 6 to 9 at both queue entries matched in every state, and no
other register input or output changed. A copy of the table with two taps
moved to wrong nets (rpt_valid's true copy for its inverted one, the ID decode
for the STATUS decode) failed it on REPORT_HELD and readback bit 6. The
evaluation
is a scratch script outside the repository. The proofs below are the checks of
record.

What changed against run c14
----------------------------

* The port word's bit and the REPORT_HELD set term use group 26 instead of
  group 20. The drivers that they read sit 19 to 29 um from group 26 and 48
  to 78 um from group 20.
* The hold buffer on the coefficient port's output register now carries the
  stall (coef_valid high, coef_ready low) rather than the load, so an INVx2 of
  group 23 turns it into the OAI22's load input. commit_waiting's strong copy
  is a BUFx2.
* The entries' burst bits have no buffered copy: entry 1's only driver is its
  flop's QN and entry 0's are its QN (already at 67.5 ps with five loads) and
  an INVx1. Each is read once, by group 21's XOR2, and the queued-burst term
  becomes one OAI22 over the head's burst bit, the queue's busy state
  (count[0] or a full queue) and the XOR2.
* Group 21's XOR2 therefore no longer serves STATUS bit 7, which is ORed
  after its inverter by a NOR2 and an INVx2, and REPORT_HELD's next state
  takes group 21's AOI22 instead of its OAI22.
* skid_valid's only inverted driver is its flop's QN, so group 26 inverts the
  BUFx8 copy.
* ID bit 9 takes the input of its AND gate that an OA222x2 drives.

The table uses 29 spare cells, two more than run c14 (the two INVx2 on the
stall and on skid_valid). ``c1/c1.mk`` names ``spare_g26_flop0`` instead of
``spare_g20_flop0`` among the flops that the four-state check must find known
after reset.

First table
-----------

The first table of this run kept run c14's structure in groups 13, 21, 23 and
26, with the entries' burst bits from both QN pins into group 21's AOI22 and
the reset of group 23 from net140807. The final stage reported two pins over
the 90 ps limit::

  115.2  spare_g21_aoi0/B1  net _011236_  6 loads  driver u_report.entries\[0\]\[136\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)
   95.0  spare_g21_aoi0/B2  net _011373_  3 loads  driver u_report.entries\[1\]\[136\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)

and the routing session two faults between a branch and a clock net::

  Corner Spacing on M5 at (218.5680, 88.3640) - (218.5920, 88.3680): net:clknet_0__020479_ net:c1_branch_net140807
  Lef58SpacingEndOfLine on M5 at (218.5440, 88.3640) - (218.6160, 88.3680): net:clknet_0__020479_ net:c1_branch_net140807

The final table reads the burst bits through the XOR2, the gate of group 21
nearest to them, and takes group 23's reset from net140792.

Tap report
----------

``make taps-c1`` reports the nets that the table taps or cuts, as routed in C0
(SPEF, SS), and the farthest input driver of each spare cell. The lines of
the strongest concern, with the slew as routed and extracted in this run
(``patch_nets.rpt`` of the final stage):

============ ======================= ======= ===== ======= ======= ================================
Net          Driver                  Length  Top   C0      C1      Use
============ ======================= ======= ===== ======= ======= ================================
net204510    BUFx4 (port stall)      1.5 um  M3    16.7 ps 44.5 ps COEF_HELD, 40.7 um from group 23
net134943    BUFx2 (commit_waiting)  16.6 um M5    41.8 ps 71.4 ps COEF_HELD, 23.5 um
_011373_     SDFHx1 QN (entry 1)     1.2 um  M3    37.3 ps 87.9 ps its only driver, 14.1 um
_027875_     INVx1 (entry 0)         0.6 um  M2    33.1 ps 81.3 ps the same XOR2
net134841    BUFx2 (phase bit 0)     4.9 um  M3    43.1 ps 77.3 ps REPORT phase, 29.0 um
_025401_     INVx2 (phase bit 1)     3.2 um  M3    33.6 ps 72.7 ps REPORT phase
net139292    BUFx8 (report push)     35.4 um M7    27.9 ps 34.1 ps the queued term, a branch
net138513    BUFx8 (skid_valid)      41.0 um M7    22.5 ps 32.1 ps the port word's bit, a branch
============ ======================= ======= ===== ======= ======= ================================

Farthest input driver by spare cell:

===== ====================================================================
Group Farthest input driver
===== ====================================================================
23    INVx2 40.7 um, OAI22 23.5 um, AO22 9.7 um, BUFx4 5.3 um
21    OAI22 17.2 um, XOR2 14.1 um, NAND2 13.4 um, AO22 10.0 um, NOR2 9.1
      and 5.1 um, AOI22 5.7 um
13    NAND2 22.2 um
26    NAND2 29.0 um, NOR2 27.9 um, OAI22 26.4 um, AO22 22.7 um, AOI22
      22.0 um, INVx2 19.2 um
===== ====================================================================

Of the 57 changed nets, 53 lie on M1 to M5 and were routed again whole, and 4
with wires above M5 (net138513, net139292, net140792, net141525) got one
branch each. The routing session's own faults::

  c1 route faults: 7 among held wires, 38 between a net and its own branch, 0 others

The router left 45 violations, all of those two kinds. The final stage
reported ``antenna check: 0 violations`` and ``wiring check: 0 faults``.

Checks
------

``make signoff-frozen-c1``::

  PASS  frozen       15 of 15 items passed, 160 s

with ports, pins, pin order, outline, placement, base layers, clock tree and
the layers V5 to M9 unchanged, no cell added, removed, resized or moved, and
``nets_rerouted`` 57 (goal at most 60).

``signoff run signoff/hatvan_trs_c1.toml --only equiv``, C1's final netlist
against C1's synthesized netlist::

  PASS  equiv        6 of 6 items passed, 153 s
  registers pass 19206 of 19206 registers' next states proved equal to the synthesised netlist
  outputs pass 133 of 133 outputs proved equal to the synthesised netlist

``make equivalence-c1``, C1's synthesized netlist against C1's RTL, in 43 s::

  Verdict: EQUIVALENT (exit 0)
  equivalence: PASS (exit 0)

C1 beside C0
------------

The figures are the ECO stage's own report at SS and FF, for C0 from the
release build and for C1 from this run's final stage.

====================================== ====================== ======================
Figure                                 C0 (release build)     C1 (run c16)
====================================== ====================== ======================
setup WNS, clk_core, SS                +26.6 ps               +26.6 ps
setup WNS, clk_core, FF                +271.9 ps              +271.7 ps
hold WNS, FF, 10 ps                    +8.4 ps                +8.4 ps
worst data transition, SS              85.4 ps (_134715_/A)   87.9 ps
                                                              (spare_g21_xor0/B)
pins over 90 ps                        0                      0
cells                                  96,184                 96,184
nets rerouted (sign-off frozen)        \-                     57
spare cells used / left                0 / 392                29 / 363
====================================== ====================== ======================

Spares used and left, by group (the other 24 groups are whole):

===== ==================================================== ===================
Group Used                                                 Left
===== ==================================================== ===================
13    NAND2, INVx2 (ID bit 9)                              9 gates, 2 flops
21    flop0, AO22, AOI22, OAI22, XOR2, NAND2, 2 NOR2,      NAND2, flop1
      2 INVx2, BUFx4 (REPORT_HELD, queued burst, STATUS
      6, 7)
23    flop0, INVx2, OAI22, AO22, BUFx4 (COEF_HELD)         7 gates, flop1
26    flop0, AO22, AOI22, OAI22, 2 NAND2, 2 NOR2, 2 INVx2, XOR2, flop1
      BUFx4 (port word's bit, REPORT phase, set term)
===== ==================================================== ===================

Not run
-------

The whole sign-off of C1 was not run, nor ``make signoff-checks-c1`` (area,
clocks, macro pins, scan shift and the four-state check with
``spare_g26_flop0``), nor the pictures. The routing session's 38 faults
between a net and its own branch and 7 among held wires are judged only by the
sign-off's routing check. The worst data transition, 87.9 ps on entry 1's
burst bit at the XOR2, is the final stage's own figure, 2.1 ps under the
specification's 90 ps limit, and awaits the sign-off's electrical check. The
patched netlist was not simulated with C1's bench in this run.
