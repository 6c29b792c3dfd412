g02: first layout of the 1 GHz grade, from release 1.0's netlist
=================================================================

``make final-1ghz`` at commit 569f7c7 laid the grade out in ``build/g1ghz``
with the flow's own stages and settings, from a copy of release 1.0's
synthesized netlist (md5 c3b95343), under the grade's constraints from the
floorplan on: ``clk_core`` at 1,000 ps, 10 ps of hold uncertainty and 90 ps
of data transition. No setting of the flow was changed for the grade. The
flow took 2 min 29 s on 8 threads. The sign-off command then ran on the
routed layout (``signoff run signoff/hatvan_trs_1ghz.toml --out
build/g1ghz/so_g02``, 24 min).

Result
------

**SIGNOFF FAIL**, 27 passed, failed: electrical and record (lines in
``runs/g02_signoff.txt``). Setup, hold, the bench at 1.000 ns, mutants,
power and drop all passed:

- ``electrical``: two pins over the 90 ps transition limit at SS, in both
  modes: ``scan_en_tree_3_2/A`` at 94.05 ps and ``scan_en_tree_3_3/A`` at
  92.3 ps.
- ``record``: the grade had no row in ``runs/signoff.csv`` yet.

Cause and fix
-------------

The scan enable tree is built at placement (``flow/scan_enable_tree.tcl``)
and kept out of the flow's repairs, which held it to A0's 120 ps. Its nets
therefore never saw the 90 ps limit. The flow's own transition report did not
show them either, because it times the functional mode, where ``scan_en``
is a constant. This is the fault that revision B0's ECO met on A0, and its
script frees the tree's nets and repairs transition with a 5 % margin. The
grade's routed database now goes through B0's ECO stage under the grade's
constraints (commit a8fa773), and its result is the database that is signed
off: run g03. On g02 the ECO added 4 buffers and resized one cell, on the
tree's root and two of its level nets, and rerouted 7 nets.

Against release 1.0
-------------------

=============================== ======================== ========================
Figure                          Release 1.0, B0          g02 (sign-off)
=============================== ======================== ========================
clk_core period                 1,111 ps                 1,000 ps
Setup WNS, SS                   +40.3 ps                 +12.2 ps
Worst setup path                inside u_chol            rpt_ready to
                                                         u_report.rpt_data[7]
Hold WNS, FF, 10 ps             +6.4 ps                  +9.6 ps
Data transition                 89.3 ps (ECO report)     94.05 ps, 2 pins over
Power, TT, workload             85.9 mW                  95.9 mW
SRAM power                      65.5 mW                  72.6 mW
Static drop VDD / VSS           1.47 % / 1.73 %          1.68 % / 1.92 %
Cells (taps and fill aside)     115,272                  131,998
Cell area                       16,247.4 um2             17,451.1 um2
Final utilization               64.2 %                   67.7 %
SLVT share of cells             4.9 %                    9.7 %
Hold buffers, share of area     1.16 %                   1.60 %
clk_core insertion, SS          303 ps                   301.4 ps
Mutants, all / control          90 % / 90 %              90 % / 90 %
Symbol cycles x LANES           29,808                   29,808
Filter latency                  2,404 cycles             2,403 cycles
=============================== ======================== ========================

The figures of g02 are the sign-off command's (``report.json``), except the
utilization, SLVT and hold-buffer shares, which are the flow's final stage
report, and the insertion, which is the own check on g03's database, whose
clock tree is g02's. Release 1.0's figures are B0's sign-off and own checks
(runs/release_1.0.rst). The static drop on VSS, 1.92 %, sits next
to ``u_matrix_mem1`` and leaves 0.08 % of the 2 % limit, as the review of the
grade foresaw (finding SG-1); the drop on VDD peaks at an SRAM input buffer.

The grade's timing closed in the flow's own stages: the repair after the
clock tree and on the global routes took the column loop and the paths
outside it to positive slack, with 9.7 % SLVT, so no skew was moved by hand.
The worst setup path is now a report-stream port path under its locked 610 ps
budget (finding SG-2), ahead of the loop (+12.1 ps at ``u_chol.u_cmul``).

.. image:: g02_final.png
   :alt: Routed layout of run g02
