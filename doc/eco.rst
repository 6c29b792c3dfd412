Revision B0
===========

B0 is the second revision of Hatvan-TRS. It is made by a script that starts
from A0's routed database and changes only what the tighter hold margin and
data transition limit of B0 need. The RTL, the clock trees, the SRAMs, every
register and every pin are A0's, and B0's netlist is proved equal to the
unchanged RTL. The script is in ``eco/`` and its make targets are in
``eco/b0.mk``, which the Makefile includes. Figures in this document come from
run b0_r14 (``runs/b0_r14.rst``) on A0's run r14, which the release build
repeated byte for byte, unless another run is named.

Targets
-------

B0 is held to every target of A0 and to two tighter ones.

=============================== ================ ================ ============================
Target                          A0               B0               Judged by
=============================== ================ ================ ============================
Hold uncertainty, both clocks,  5 ps             10 ps            sign-off sdc and slack
every mode, every corner
Data transition                 120 ps           90 ps            sign-off sdc and electrical
Clock transition                60 ps            60 ps            sign-off, ``check-clocks-b0``
Cells added, removed, resized   none             at most 3 % of   sign-off goal
or moved                                         A0's cells       ``changed_cells_pct``
Hold buffers                    under 8 % of     under 8 % of     ``check-area-b0``
                                cell area        cell area
SLVT share of cells             at most 32 %     at most 32 %     ``check-area-b0``
=============================== ================ ================ ============================

Setup, insertion delay, clock slew, IR drop and the other targets of A0 stand
unchanged. B0's limits file (``signoff/hatvan_trs_b0.limits.toml``) is
A0's with the two tighter bars, and ``signoff/hatvan_trs_b0.toml`` includes it.

The constraints of B0 are ``eco/hatvan_trs_b0_func.sdc`` and
``eco/hatvan_trs_b0_shift.sdc``. Each reads A0's file for its mode from
``constraints/`` and then sets 10 ps of hold uncertainty on both clocks, 90 ps
of maximum transition on the design and 60 ps on the clock paths.

The sign-off command's sdc check holds the constraints to at least 10 ps of
hold uncertainty and at most 90 ps of transition, and its slack and
electrical checks judge the layout against them at every corner.

What is frozen
--------------

============================== ============================================ =============================
Object                         How the script keeps it                      How it is checked
============================== ============================================ =============================
Registers and SRAMs            dont_touch, and an error if any changes      [frozen] placement, logic
Clock trees, their gates and   dont_touch on every cell and net of both     [frozen] clock_tree
buffers                        trees
Ports, pins, outline           not edited                                   [frozen] ports, pins,
                                                                            pin_order, outline
Cells not changed by repair    locked while new and resized cells are       [frozen] placement
                               legalized
Wires of unchanged nets        kept; only changed nets lose their wires     figure ``nets_rerouted``
============================== ============================================ =============================

The [frozen] table of ``signoff/hatvan_trs_b0.toml`` compares the final layout
with A0's ``final.def`` and keeps ports, clock tree, logic, placement, pins,
pin order and outline, with no exception. Fill is not compared. The share of
changed cells is a goal of the same configuration, computed from the figures
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
against A0's placed cells. ``make check-changes-b0`` lists the same changes by
name from the two DEF files.

The scan enable tree keeps its buffers, but its nets lose the dont_touch that
A0 gave them against the placer, so that transition repair can buffer them
if B0's limit needs it. Since r14 the tree's root buffer sits by the
``scan_en`` pin, and no tree net needed a buffer in b0_r14.

Flow
----

``make b0`` runs four stages. Each writes its output under ``build/b0/`` and
is run again only when the content of an input changes, as in A0's flow.

======== ===================== ========================================= ==============================
Stage    Script                Work                                      Output
======== ===================== ========================================= ==============================
0_start  ``eco/b0_start.tcl``  A0's layout under the B0 constraints and  ``b0_metrics.tsv``,
                               A0's parasitics, before any change        ``transition_over.txt``,
                                                                         ``hold_near.txt``
1_repair ``eco/b0_repair.tcl`` frozen cells held, fill removed,          ``repair.odb``,
                               transition repair, hold repair, changed   ``rerouted_nets.txt``
                               cells legalized, changed nets stripped
                               of their wires and routed globally
2_route  ``eco/b0_route.tcl``  detailed routing of the nets without      ``route.odb``,
                               wires                                     ``route_drc.rpt``
3_final  ``eco/b0_final.tcl``  fill, placement, supply and antenna       ``final.odb``, ``final.def``,
                               checks, extraction, reports, GDS          ``final.v``, ``final.spef``,
                                                                         ``final.gds``
======== ===================== ========================================= ==============================

The A0 layout is read from ``A0_DIR`` (default ``build/flow/6_final``), with
the parasitics of each corner from ``A0_SPEF_SLOW`` and ``A0_SPEF_FAST``
(default A0's ``final.spef``). A copy of A0 elsewhere is given on the command
line, for example ``make b0 A0_DIR=build/a0_r12/6_final``. The checks also take
``A0_SYNTH``, ``A0_FLOORPLAN_DEF`` and ``A0_CHAINS``.

=========================== ======= ===============================================
Setting                     Value   Use
=========================== ======= ===============================================
``B0_SLEW_MARGIN``          5       percent of each transition limit kept in hand
                                    by the transition repair (85.5 ps for data)
``B0_HOLD_MARGIN``          5       ps of hold slack aimed for beyond the 10 ps of
                                    uncertainty
``B0_MAX_BUFFER_PERCENT``   1       cap on hold buffers, percent of the instances
=========================== ======= ===============================================

Transition is repaired first, because a resized driver or a new buffer changes
the delays that hold repair works on. Given a margin of its own, the hold
repair also pads endpoints that already meet it, which added 466 to 1,223
buffers in trials on r12. The script therefore adds the margin to the
hold uncertainty for the repair (15 ps) and gives the repair a margin just
under zero, so only the endpoints under 5 ps of slack with 10 ps of
uncertainty are buffered. The uncertainty is set back to 10 ps before the
reports.

The 1 GHz speed grade runs the same four stages on its own routed layout,
with ``B0=build/g1ghz/eco``, ``A0_DIR=build/g1ghz/6_final`` and the grade's
mode constraints in ``B0_SDC_FUNC`` and ``B0_SDC_SHIFT`` (``grade/1ghz.mk``).
There the ECO is the grade's last stage, and its final database is the one
signed off: on run g02 it freed the scan enable tree, which the flow keeps out
of its repairs, and added 4 buffers for the 90 ps limit (run record g03).
The B0 report's transition figure times the functional mode, where
``scan_en`` is constant, so it did not show those nets; the repair itself
runs with ``scan_en`` free and found them. With ``B0_REPORT_SCAN_ENABLE=1``
the report times ``scan_en`` free as well, as the sign-off command does.

The repair reads A0's own extraction. That extraction reads data transition a
few picoseconds higher than the sign-off command's (45 nets over 90 ps against
25 on r12), so it repairs a superset of the nets that sign-off sees, and the
5 % margin covers the rest.

Checks
------

=========================== ========================================================
Command                     Checks
=========================== ========================================================
``make signoff-b0``         the sign-off command with ``signoff/hatvan_trs_b0.toml``,
                            output in ``build/b0/signoff``
``make signoff-checks-b0``  ``check-area-b0``, ``check-clocks-b0``,
                            ``check-macro-pins-b0``, ``check-scan-shift-b0``,
                            ``check-xprop-b0``, ``equivalence-b0`` (B0's final
                            netlist against the RTL)
``make check-changes-b0``   the changed cells by name, against A0's DEF
=========================== ========================================================

The own checks are the project's scripts in ``scripts/``, run on B0's final
database with B0's constraints. The area check
takes its starting utilization from A0's synthesized netlist and floorplan.
The scan shift simulation takes A0's chain list, because B0 adds no register
and leaves every chain as it was.

Results
-------

B0 on r14 added 27 of A0's 115,245 cells (0.02 %): 19 buffers for
transition and 8 hold buffers. No cell was resized or moved, and 54 nets were
rerouted. Seven hold buffers drive the scan input of a register and one the
input buffer of an SRAM pin, so the solver's column loop keeps A0's setup
slack. The figures below are the sign-off command's, with its own extraction,
but for transition (see the record).

=================================== ==================== ====================
Figure                              A0 r14, B0 limits    B0 on r14
=================================== ==================== ====================
Worst hold slack, SS / TT / FF      14.3 / 9.0 / 3.2 ps  23.3 / 12.2 / 6.4 ps
Worst data transition, SS           100.3 ps, 15 pins    89.3 ps, none over
                                    over 90 ps           90 ps
Setup WNS, SS                       40.3 ps              40.3 ps
Hold-buffer share of cell area      1.16 %               1.16 %
Cells added, resized, moved         none                 27, 0, 0
Sign-off                            not run              SIGNOFF PASS, 29
                                                         passed
=================================== ==================== ====================

B0 on r13 had needed 96 buffers and 23 resized cells, most of them for the
net from the ``scan_en`` port (``runs/b0_r12.rst``). The first B0 runs were
judged under A0's limits file, since B0 had none of its own, and a stand-in
check held the two tighter bars; b0_r14 is the first under B0's own limits.

Revision C0 and the 1 GHz grade
-------------------------------

The grade and revision C0 end with this stage on their own routed databases,
under their own constraints (C0's are B0's), through make variables of
``eco/b0.mk`` that point it at their folders (``grade/1ghz.mk``,
``c0/c0.mk``). C0 has no A0 to freeze against, so its configuration sets no
[frozen] section. On C0 (run c03) the stage added 14 hold buffers and resized
nothing; the worst transition was 85.4 ps before it and after it.

Revisions D0 and E0 end with the stage as well (``d0/d0.mk``, ``e0/e0.mk``).
E0 runs it twice and reports with ``scan_en`` free. The repair buffers on
global-route estimates, and on E0 (run e06) detailed routing took one new net
of the scan enable tree, about 70 um long with some forty vias, to 112.4 ps at
its load, which the sign-off command read as 102.9 ps. The second pass starts
from the first pass's routed layout and its extraction, so it sees that net
as routed, and buffered it and one other net of the tree (2 buffers, 1
resized cell, run e07).

Revision C1
-----------

Revision C1 is a functional ECO, not a repair, and it does not use this
stage: its changes are made in metal alone from C0's spare cells, so the
router of this stage, which moves neighbouring nets and clock trunks on every
layer, would change V5 and above. C1's stage (``eco/c1_*.tcl``, ``make
final-c1``) connects spare cells from a table, routes only the changed nets on
M2 to M5 in a session that holds every other wire as special wiring, and
splices that wiring into the patched DEF (Hatvan-TRS specification, Revision
C1). Its configuration freezes C0's final DEF: ports, pins, pin order,
outline, placement, base layers, clock tree and the layers V5 to M9. On run
c14 the frozen check passed with no cell added, removed, resized or moved and
56 nets rerouted.

