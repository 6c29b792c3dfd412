Run c11: revision C1's first patch, and its tap report
=======================================================

Revision C1 (Hatvan-TRS specification, Revision C1) adds COEF_HELD, REPORT_HELD
and ID version 2 to C0 in metal alone. Run c11 is the first patch table on C0's
final database (release 1.2's, DEF a46f9337…), routed by the held-layer method
and spliced, by the scripts of commit f7ece63. That commit already holds run
c12's table; c11's table differed from it in the lines that the section Fix
lists, and was not committed.

Tap report
----------

``eco/c1_taps.tcl`` (``make taps-c1``) reported every net that the first table
taps or cuts, as routed in C0 (SPEF, SS), and where the spare cells stand. The
lines that decided the next steps:

============ ==================== ======= ====== ======= ==============================
Net          Driver               Length  Top    Slew    Read as
============ ==================== ======= ====== ======= ==============================
net135855    BUFx2 (coef_valid)   7.8 um  M4     41.6 ps 40 um from group 23
_010627_     SDFHx1 QN (count[0]) 4.7 um  M4     79.6 ps already slow: net203486 used
net135861    BUFx3 (commit_wait.) 21.0 um M7     31.6 ps strong, but wires above M5
net142172    BUFx6f (core reset)  34.4 um M7     25.7 ps strong, but wires above M5
_040016_     OR4x2 (STATUS sel.)  22.4 um M6     45.9 ps tapped twice
_024694_     OA21x2 (head burst)  1.9 um  M3     37.9 ps tapped from groups 20 and 21
_023609_     INVx1 (count[1])     1.0 um  M3     48.6 ps x1, 12 um from group 21
============ ==================== ======= ====== ======= ==============================

The farthest input driver of each spare was 0 to 44 um away; group 23's OAI22
read coef_valid's BUFx2 from 43.7 um, as review item C1-4 expected for the
coefficient port.

Result
------

The patch needed 56 changed nets. The final stage's report (own, SS, extracted):

===================================== ========= =========
Figure                                C0        c11
===================================== ========= =========
setup, clk_core, SS                   +44.4 ps  +44.4 ps
hold, FF, 10 ps                       +8.0 ps   +6.7 ps
worst data transition                 85.4 ps   96.3 ps
pins over 90 ps                       0         7 (net135855)
===================================== ========= =========

The branch from coef_valid's BUFx2 to group 23 is about 40 um long and took
every pin of net135855 to 96.3 ps. Near the bar were also ``_024694_`` (89.0 ps,
two branches, east and west), ``_023609_`` (88.2 ps, an INVx1) and
``_025050_`` (85.3 ps).

A trial with a non-default rule of twice the spacing on the seven weakest
branches made them worse (105.6 ps on net135855, 16 pins over): the rule moved
the branches to other layers and lengths. It was not kept.

Fix for run c12
---------------

* COEF_HELD takes the coefficient port's stall (coef_valid high, coef_ready
  low) from the output register's load term, whose hold buffer is a BUFx4,
  instead of coef_valid. The RTL patch and the specification say so.
* The port word's bit takes word_index[1] (a BUFx2 beside the report unit)
  for the burst test of a word sent from the queue, so the head-burst net has
  one branch.
* The STATUS select's two loads are split over its OR4x2 and its BUFx3 copy.
* ID bit 9 moves to group 13, which reads only x2 drivers.
* An OAI22 input that repeated its pair is tied low, one pin less on the
  COEF_HELD flop's output.
