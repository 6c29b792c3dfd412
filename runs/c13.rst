Run c13: branches only where wires lie above M5
===============================================

Run c13 routes again whole every changed net that lies on M1 to M5, 50 of 56,
and branches the six nets with wires above M5 from their wiring on M1 to M5,
with all their vias held. The sign-off ran whole on it (``make
signoff-run-c1``).

Result
------

``SIGNOFF FAIL`` with 26 checks passed; failed: mutants, routing, parasitics and
record (C1 had no rows in runs/signoff.csv yet). Frozen, equiv, rtl, gatesim
(24 of 24), electrical, slack, drc, lvs, power, ir and goals passed::

  FAIL  parasitics   0 of 3 items passed, 279 s
        fail SS: 1 of 105098 loaded nets have no or partial parasitics (unrouted or open?): net135861
  FAIL  routing      5 of 6 items passed, 1295 s
        fail rules/Lef58CutSpacingTable/V3: 1 in .../routing/violations.txt: net134156 at 137.331 133.740 um
  FAIL  mutants      1 of 2 items passed, 1104 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The end-of-line and cut faults of run c12 between the patch's nets are gone;
one cut-spacing fault is left, between a branch's via and a via of its own net
(net134156), which the session's fault sorting took for a fault between a net
and its branch. Survivor 9 is caught by C1's bench; the mutant bar is in
runs/c14.rst.

``check_wiring`` on the final database found 27 faults on the six branched nets,
none on any other net (C0's final database has none):

::

  Overlap net135861 M2 (217.269, 117.135)
  Overlap net139277 M5 (148.524, 136.784)
  Loop net139277 M6 (148.496, 136.784)
  [INFO DRT-9905] check_wiring: 27 faults.

Cause and fix
-------------

With the whole wiring on M1 to M5 as its pin, the router drew a branch along
the old wires, and it met them in the middle of a segment. In the spliced DEF
such a branch is a path of its own whose start is no point of the net's
wiring, so the extraction did not join it (net135861) and the wiring check saw
overlaps and rings.

For run c14 a branch's pin is the one wire of the net on M2 to M5 nearest to
the new pins, a micron or longer; every other wire and via of the net is held,
so the router keeps its spacing to them, and the fault sorting counts cut
spacing within a net as a fault.
The splice drops the branch's segments that run along that wire and cuts the
wire where the branch meets it, and the final stage fails on any wiring fault.
Run c14 also takes the full queue from the report unit's push (a BUFx5) rather
than count[1] (an INVx1 at 89.8 ps), the REPORT phase from buffered copies of
phase bits 2 and 0, and the port register's load after its hold buffer, which
gives the new rpt_ready path to the port word's flop C0's hold margin back.
