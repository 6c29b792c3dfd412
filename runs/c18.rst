Run c18: revision C1 on C0's release 1.7 layout
================================================

Run c18 applies revision C1's change (Hatvan-TRS specification, Revision C1)
to C0's final routed database as release 1.7 laid it out again from commit
0937131, after the covariance builder's time targets changed. The function
of C1's change is run c16's. Every generated net and instance name of C0
changed with the new synthesis, so the table of ``eco/c1_patch.tcl`` was
written anew for this netlist. The C1 stages ran in a fresh clone of commit
0937131 with the release build's C0 copied in, at 4 layout threads. C0's
content stamps all matched, and ``make final-c1`` ran no stage of C0. C0's
final DEF is 9f65a0feeba7a34f3eb4ace3cfc08e87. C1's final DEF is
daa55a76702471b7aa2b19a8dc2ee7de, built alike twice from empty stage folders.

Finding the nets
----------------

Each existing net of the table was found as in run c16. C0's final netlist
was evaluated bit-parallel over 4,096 random states of every register and
input, half of them reading an address below 0x20, and compared with the RTL
expression of each function over the registers that feed it. Readback bits 6
to 9 were matched against the whole register map. The gate structure is run
c16's: each bit has an AND gate of inverted terms (AND5 for bits 6 to 8, AND4
for bit 9) and an inverter, and the ID decode drives pin E of bit 8's gate.

The netlist with the table applied was then compared with C1's RTL over
16,384 states and again over 65,536 states with another seed. Every flop's
next state was taken through its clock gates, because the queue entries sit
behind one. The three flag flops and readback bits 6 to 9 at both queue
entries matched in every state, and no other flop's next state or inputs,
clock gate enable, macro input or output port changed (79,465 points). The
start stage's patched netlist and the final netlist gave the same result.
Twelve copies of the table with one line changed each failed the
comparison, among them:

=============================================== ===============================================
Copy                                            First mismatch
=============================================== ===============================================
rpt_valid's true copy for its inverted one      REPORT_HELD, 827 of 16,384 states
ID decode for the STATUS decode (bit 7 term)    readback bit 7 at both entries
head entry's burst bit inverted                 REPORT_HELD, 619 states
one of readback bit 7's loads left on C0's net  readback bit 7 at entry 1, 313 states
a reused buffer's old load left in place        ``u_report.rpt_data[0]``, 111 states
=============================================== ===============================================

The evaluation is a scratch script outside the repository. The proofs below
are the checks of record.

What changed against run c16
----------------------------

* Both queue entries' burst bits have only their flops' QN pins as drivers.
  Entry 0's QN runs at 80.6 ps in C0 with six loads, and no spare cell lies
  within 16 um of either flop. Two of C0's buffers beside the flops are
  taken off their loads, which move to the buffers' own drivers
  (``_022771_``, an INVx2, and ``net139984``, a BUFx5, carry the same
  functions), and they now buffer the two QN pins. Entry 0's five logic
  loads move to its buffered copy. Through those loads C0 has at least
  407 ps of setup slack.
* Group 21's XOR2 reads both buffered bits, both inverted, so it gives the
  bits' difference. The queued-burst term becomes an AOI22 of the head entry
  with the queue's busy state and of the full queue with that difference,
  inverted by an INVx2 that drives group 26 directly.
* REPORT_HELD's next state takes group 21's OAI22, as in run c14, since the
  AOI22 holds the queued term.
* COEF_HELD takes the port's stall inverted from the coefficient port's
  OR2x2 (``_026166_``), so group 23's INVx2 is not used.
* Phase bit 1's only true driver is an INVx1. The REPORT phase decode takes
  bit 2 true and bit 1 inverted instead, both from BUFx2 copies, in the same
  NAND2 and NOR2.
* skid_valid inverted comes from an existing hold buffer (``net201045``).
  Group 26's INVx2 inverts the port register's load after that load's hold
  buffer (``net198105``), and the AOI22 takes both load terms there.

The table uses 27 spare cells, two fewer than run c16, and two of C0's
buffers. ``c1/c1.mk`` is unchanged: the flag flops are still
``spare_g23_flop0``, ``spare_g21_flop0`` and ``spare_g26_flop0``.

First tables
------------

The first table kept run c16's structure with the new names. The final
stage reported 19 pins over the 90 ps limit on three nets::

  152.9  spare_g21_xor0/A  net _011244_  7 loads  driver u_report.entries\[0\]\[136\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)
  114.8  spare_g26_nand0/B  net _023046_  6 loads  driver _083230_ (INVx1_ASAP7_75t_L)
  112.0  spare_g21_xor0/B  net _011381_  3 loads  driver u_report.entries\[1\]\[136\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)

A table that gave ID bit 9's inverter output loads to a NAND2 left that
inverter's net with its driver alone, and the splice stopped::

  c1 splice: _069869_ was not routed

With entry 0 buffered by C0's buffer and entry 1 by group 26's BUFx4, the
set term crossed to group 21 from a NAND2 and two pins stayed over the
limit::

   95.5  spare_g21_oai0/B2  net c1_report_held_set_n  1 loads  driver spare_g26_nand1 (NAND2x1_ASAP7_75t_R)
   91.7  spare_g26_buf0/A  net _011381_  3 loads  driver u_report.entries\[1\]\[136\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)

The next table met the limit but took the port register's load ahead of its
hold buffer, and rpt_ready reached the port word's flop with 3.4 ps of hold
slack at FF (against C0's 8.4 ps). The final table takes both load terms
after the hold buffer.

Tap report
----------

The nets of strongest concern, with the slew at SS as routed in C0 and as
routed and extracted in this run (``patch_nets.rpt`` of the final stage):

============ ========================= ======= ===== ======= ======= ==============================
Net          Driver                    Length  Top   C0      C1      Use
============ ========================= ======= ===== ======= ======= ==============================
_011244_     SDFHx1 QN (entry 0)       6.2 um  M3    80.6 ps 49.1 ps its five logic loads moved off
net136553    BUFx2, reused (entry 0)   25.2 um M5    23.5 ps 74.3 ps XOR2, 24 um
_011381_     SDFHx1 QN (entry 1)       6.4 um  M4    37.2 ps 59.7 ps the reused buffer, 6 um
_049987_     BUFx2, reused (entry 1)   30.5 um M5    14.4 ps 65.2 ps XOR2, 28 um
net133877    BUFx2 (phase bit 1)       31.3 um M5    46.8 ps 79.0 ps REPORT phase, 28 um
_026166_     OR2x2 (port stall)        37.8 um M5    23.7 ps 76.6 ps COEF_HELD, 36 um
_053808_     INVx2 (ID decode)         36.7 um M5    37.6 ps 74.5 ps ID bit 9 in group 13, 32 um
============ ========================= ======= ===== ======= ======= ==============================

Farthest input driver by spare cell:

===== ====================================================================
Group Farthest input driver
===== ====================================================================
23    OAI22 36.2 um, AO22 10.1 um, BUFx4 3.2 um
21    XOR2 28.1 um, AOI22 26.5 um, NAND2 13.4 um, NOR2 11.5 and 5.6 um,
      OAI22 6.6 um, AO22 5.6 um
13    NAND2 31.6 um
26    NAND2 28.5 um, NOR2 24.9 um, AO22 17.1 um, OAI22 7.0 um, INVx2 6.2 um,
      AOI22 4.9 um
===== ====================================================================

Of the 60 changed nets, 56 lie on M1 to M5 and were routed again whole, and
4 with wires above M5 (``_020970_``, ``net133996``, ``net136581``,
``net137445``) got one branch each. The routing session's own faults::

  c1 route faults: 8 among held wires, 36 between a net and its own branch, 0 others

None lies between a branch and a clock net. The final stage reported
``antenna check: 0 violations`` and ``wiring check: 0 faults``.

Checks
------

``make signoff-frozen-c1``::

  PASS  frozen       15 of 15 items passed, 238 s

with ports, pins, pin order, outline, placement, base layers, clock tree and
the layers V5 to M9 unchanged, no cell added, removed, resized or moved, and
``nets_rerouted`` 60, which is the goal's limit of 60.

``make equivalence-c1``, C1's synthesized netlist against C1's RTL, in 51 s::

  Verdict: EQUIVALENT (exit 0)
  equivalence: PASS (exit 0)

``signoff run signoff/hatvan_trs_c1.toml --only equiv``, C1's final netlist
against C1's synthesized netlist::

  PASS  equiv        6 of 6 items passed, 182 s
  registers pass 19214 of 19214 registers' next states proved equal to the synthesised netlist
  outputs pass 133 of 133 outputs proved equal to the synthesised netlist

C1 beside C0
------------

The figures are the ECO stage's own report at SS and FF, for C0 from the
release build and for C1 from this run's final stage.

====================================== ====================== ======================
Figure                                 C0 (release 1.7)       C1 (run c18)
====================================== ====================== ======================
setup WNS, clk_core, SS                +27.2 ps               +27.2 ps
setup WNS, clk_core, FF                +259.9 ps              +260.0 ps
hold WNS, SS                           +28.0 ps               +28.0 ps
hold WNS, FF, 10 ps                    +8.4 ps                +8.4 ps
worst data transition, SS              85.4 ps (_109578_/A3)  85.4 ps, same pin
worst transition on changed nets, SS   \-                     79.0 ps (net133877)
pins over 90 ps                        0                      0
cells                                  100,919                100,919
nets rerouted (sign-off frozen)        \-                     60
spare cells used / left                0 / 392                27 / 365
====================================== ====================== ======================

Spares used and left, by group (the other 24 groups are whole):

===== ==================================================== ===================
Group Used                                                 Left
===== ==================================================== ===================
13    NAND2, INVx2 (ID bit 9)                              9 gates, 2 flops
21    flop0, AO22, AOI22, OAI22, XOR2, NAND2, 2 NOR2,      NAND2, BUFx4, flop1
      2 INVx2 (REPORT_HELD, queued burst, STATUS 6, 7)
23    flop0, OAI22, AO22, BUFx4 (COEF_HELD)                8 gates, flop1
26    flop0, AO22, AOI22, OAI22, 2 NAND2, 2 NOR2, 2 INVx2, XOR2, flop1
      BUFx4 (port word's bit, REPORT phase, set term)
===== ==================================================== ===================

Not run
-------

The whole sign-off of C1 was not run, nor ``make signoff-checks-c1`` (area,
clocks, macro pins, scan shift and the four-state check), nor the pictures.
The routing session's 36 faults between a net and its own branch and 8 among
held wires are judged only by the sign-off's routing check, and DRC was not
run. The worst transition on a changed net, 79.0 ps, is the final stage's own
figure and awaits the sign-off's electrical check. The patched netlist was
not simulated with C1's bench. The two reused buffers keep their masters and
places, but the specification's description of C1 as C0's netlist with its
spare cells connected no longer covers this table. The 60 rerouted nets leave
no room under the frozen goal for another changed net.
