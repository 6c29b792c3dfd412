Run c12: the patch from strong taps, and the routing check
==========================================================

Run c12 takes the fixes of run c11 (commit f7ece63): COEF_HELD from the
coefficient port's stall term, the port word's bit from word_index[1], the
STATUS select split over its two drivers, ID bit 9 in group 13. Each net that
only gains pins kept its wires, and its whole wiring on M1 to M5 was the pin of
its branch in the routing session.

Result
------

================================================ ========= =========
Figure                                           C0        c12
================================================ ========= =========
setup, clk_core, SS (own report)                 +44.4 ps  +44.4 ps
setup, SS (sign-off slack)                       +51.3 ps  +44.1 ps
hold, FF, 10 ps (sign-off slack)                 +7.8 ps   +7.8 ps
worst data transition (own / sign-off)           85.4 / 85.0 ps 88.4 / 86.3 ps
cells added, removed, resized, moved             0         0
nets rerouted (sign-off frozen)                  0         56
================================================ ========= =========

``signoff run --only frozen`` passed 15 of 15 items: ports, pins, pin order,
outline, placement, base layers, clock tree and the layers V5 to M9 are C0's.
A partial run (``--only equiv,rtl,gatesim,electrical,slack``) passed each of
them: the final netlist equals C1's synthesized netlist (equiv) and C1's RTL
(rtl, 1,414 of 58,657 points on random cycles, as for C0), and C1's bench
passed on both netlists (gatesim, 24 of 24). The setup path that lost 7.2 ps
against C0 runs from rpt_ready through the port register's load term, which
the patch taps (BUFx6f net139277 and INVx2 _024692_)::

  0.0441 Startpoint: rpt_ready (input port clocked by clk_core) Endpoint: u_report.skid_data[29]$_SDFFE_PP0P_

``--only drc,lvs,routing,structure,placement`` failed routing:

::

  FAIL  routing      5 of 7 items passed, 1022 s
        fail rules/Lef58CutSpacingTable/V3: 2 ... net139277 at 147.609 106.884 um, net142015 at 152.109 71.844 um
        fail rules/Lef58EolKeepOut/M4: 3 ... _023612_ and c1_report_held_set_far at 149.055 99.744 um ...
  PASS  drc          3 of 3 items passed, 1294 s

Cause and fix
-------------

The routing session held a branched net's wires above M5 and made its wires on
M1 to M5 the branch's pin, but dropped its vias on M1 to M5, so the router
placed a branch via beside one of them (V3 cut spacing). The end-of-line faults
lie between a branch and a new net of the patch, where the branch's pin was
the old wire cut into pieces whose ends the router did not treat as ends.

For run c13, a net that only gains pins and lies on M1 to M5 alone is routed
again whole, like a new net; only nets with wires above M5 keep their wires
and get a branch, and their vias stay held.
