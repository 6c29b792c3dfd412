r06 and r07: first clock trees and routes, router markers at the SRAM edges
===========================================================================

r06 added the clock tree, routing and final stages (``make final``) to r05's
placement, from an export of commit abc6477 with the new stage scripts. The
tree met its plan at once: clk_core 252.5 to 272.0 ps of latency at the slow
corner before routing, 19.5 ps of skew, 47.6 ps of slew at the registers;
setup after repair at both corners was +19.7 ps and hold at the fast corner
+10.0 ps (the 10 ps margin). Global routing used 18.3 % of the tracks with no
overflow, but detailed routing stopped with 1,494 markers: 744 spacing
markers and 312 shorts on M1 and M2, and the rest on M4 and M5, most of them
at pins that the router found hemmed in by obstructions or supply wires at
x = 46.6 um. The router's own lines are kept with the tool layer, in
``tools/logs/route_runs.txt``.

The markers fell into two groups. The M1 and M2 ones lay on the rails of the
channel rows at four SRAM pin edges (x 117.98, 134.78, 137.98 and 220.04 um).
Rows on the pin side were cut flush with the macro, and after rounding to the
site grid the rails ended 0 to 10 nm from the macro's first-metal obstruction.
The M4 and M5 ones lay at the pin edge of u_sym_mem1 and u_sym_mem4
(x 46.68 um), where the pair of M5 straps began exactly at the edge, so no pin
could be reached from above.

Two fixes went into the floorplan: rows on the pin side keep 0.1 um from the
macro, and a macro whose pin edge has an M5 strap pair beside it moves by the
least step that clears it (the symbol-store slots have 0.5 um to spare, so the
channels behind stay 10 um wide). r07, the first layout from the main
checkout (commit 7d684d4 with these scripts), still had 317 markers, all at the pin edge of
u_coef_mem, whose strap pair stood 0.25 um outside its 146 pins. A clear band
of 0.2 um had been enough for the symbol store's 75 pins but not for the
register file, so the band became 0.6 um; u_coef_mem then moved 0.45 um back
from its channel, and every later layout routed with no marker.

=============================== ============ ============ ============
Figure                          r06          r07          r08
=============================== ============ ============ ============
Router markers                  1,494        317          0
Setup WNS, slow, extracted      +25.6 ps     +15.0 ps     +30.3 ps
Hold WNS, fast, extracted       +9.9 ps      +9.4 ps      +9.0 ps
Cells, taps and fill aside      114,065      113,377      115,572
=============================== ============ ============ ============

r06's slack is from a second pass of the same export, after the floorplan
fixes; the first pass stopped at the fill step (no filler for the LVT
implant, so the fill list now holds every flavour). The logs of r07's global
route were not kept.
