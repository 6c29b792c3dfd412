Runs e06 and e07: revision E0 with the RTL repairs, release 1.6
===============================================================

Run e06 is revision E0 as release 1.6's fresh clone of commit c9e2a31 laid it
out (8 layout threads), with the repairs of the spread estimator, the
covariance builder and the configuration registers in its RTL. Run e07 is the
same layout stages with B0's ECO stage run twice, from commit 93ef6ce, in a
fresh clone that took e06's flow stages; its first pass gives e06's final DEF
byte for byte (ec849fa12e9b06e5245ac5eeba52bd04), and its final DEF is
60ebcf773308de661dbc3c09d34420d2.

.. image:: e07_final.png

Run e06
-------

The sign-off failed on one pin (runs/e06_signoff.txt)::

  FAIL  electrical   11 of 13 items passed, 484 s
          fail slew/func/SS: 1 pins over; worst load_slew209258/A 0.1029 ns (at most 0.09)
  SIGNOFF FAIL hatvan_trs_e0 (not signed off): 27 passed; failed: electrical

The net is a BUFx3 of the scan enable tree driving a BUFx5 about 62 um away,
routed on M5 to M7 with some forty vias. The ECO stage's transition report had
read 85.1 ps worst and nothing over 90 ps, because it times the functional
mode, where ``scan_en`` is held at 0 and the tree's drivers show no
transition (44.9 ps at that pin, wire alone). With ``scan_en`` free the layout
tool reads 103.0 ps there on the sign-off's parasitics, as the sign-off does.
The repair itself runs with ``scan_en`` free (``flow/layout_modes.tcl``) and
had buffered 58 nets of the tree, but on global-route estimates; detailed
routing then took this new net to 112.4 ps by the stage's own extraction.

Fix
---

The transition report times ``scan_en`` free where ``B0_REPORT_SCAN_ENABLE``
is set (E0), and E0's ECO stage runs twice (``e0/e0.mk``): the second pass
starts from the first's routed database and extraction, so it sees the net as
routed. It added 2 buffers and resized 1 cell.

=================================== ===================== =====================
Figure                              e06                   e07
=================================== ===================== =====================
ECO stage's worst transition,       112.4 ps, 4 pins over 85.1 ps, none over
``scan_en`` free
Sign-off data transition            102.9 ps, 1 pin over  84.7 ps
Sign-off setup SS / hold FF         +64.9 / +7.9 ps       +64.9 / +7.9 ps
Cells                               100,699               100,701
Sign-off verdict                    FAIL, 27 passed       PASS, 28 passed
=================================== ===================== =====================

Sign-off of e07
---------------

``make signoff-run-e0 SIGNOFF_ARGS=--record``: SIGNOFF PASS, 28 passed
(runs/e07_signoff.txt). Mutants 26 of 30 and 17 of 20 in control, with
release 1.5's survivors (0, 1, 23, 26; control 91, 93, 95); coverage 97.9 % of
lines and 95.8 % of branches; 40.0 mW, 15.3 mW outside the SRAMs, drop VDD
0.99 % and VSS 0.87 %; clock-pin slew 52.7 ps, insertion 284 ps (clk_core) and
219 ps (clk_fe) at SS.

``make signoff-checks-e0``: every own check passed but the four-state check,
which fails on the reset bridge as listed (487 unknown control outputs in 215
samples).

Not run
-------

The power window over the last filter design (``make signoff-window-e0``),
the cell account with the spare distances, and the hops and density maps.
