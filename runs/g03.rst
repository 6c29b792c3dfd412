g03: the 1 GHz grade after the ECO stage, signed off
=====================================================

Run g03 is g02's routed layout taken through revision B0's ECO stage under
the grade's constraints (``make final-1ghz`` at commit a8fa773: the flow's
stages, then the ECO's start, repair, route and final stages in
``build/g1ghz/eco``). The sign-off command ran on the ECO's final database
with ``--record``, which wrote the grade's 18 figures to
``runs/signoff.csv`` (``signoff run signoff/hatvan_trs_1ghz.toml --record
--out build/g1ghz/so_g03``, 23 min).

Result
------

**SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults and record (the run that writes the record does not compare
it). The lines are in ``runs/g03_signoff.txt``. ``make signoff-checks-1ghz``
on the same database ended "own checks ... all passed": utilization against
the frozen outline, SLVT and hold-buffer shares, clock-pin slew and
insertion at every corner and mode, SRAM input slew, RVT feeders and hold,
scan shift through all 8 chains, the four-state run from 4 start states, and
the final netlist's equivalence to the RTL.

Cause and fix
-------------

g02 failed transition on the scan enable tree, which the flow keeps out of
its repairs. The ECO freed the tree's nets, found 4 slew misses under its
5 % margin (85.5 ps), inserted 4 buffers, resized one cell and rerouted 7
nets with no router marker. No hold repair was needed. Setup moved by 1.2 ps
on the worst path.

Against release 1.0
-------------------

=============================== ======================== ========================
Figure                          Release 1.0, B0          g03
=============================== ======================== ========================
clk_core period                 1,111 ps                 1,000 ps
Setup WNS, SS                   +40.3 ps                 +11.0 ps, rpt_ready to
                                                         u_report.rpt_data[7]
Worst loop stage, SS            +40.3 ps                 +18.1 ps (complex
                                                         multiply, partial
                                                         products)
Hold WNS, FF, 10 ps             +6.4 ps                  +9.6 ps
Data transition, SS             89.3 ps (ECO report)     82.5 ps (sign-off)
Clock-pin slew, worst corner    49.0 ps                  52.7 ps
clk_core insertion, SS          303 ps                   301.4 ps
Power, TT, workload             85.9 mW                  95.9 mW
SRAM power                      65.5 mW                  72.6 mW
Static drop VDD / VSS           1.47 % / 1.73 %          1.68 % / 1.92 %
Cells (taps and fill aside)     115,272                  132,002
Cell area                       16,247.4 um2             17,451.5 um2
Final utilization               64.2 %                   67.7 %
SLVT share of cells             4.9 %                    9.7 %
Hold buffers, share of area     1.16 %                   1.60 %
SRAM input slew, SS             34.3 ps                  34.6 ps
SRAM input hold, FF, 10 ps      +7.4 ps                  +14.4 ps
Mutants, all / control          90 % / 90 %              90 % / 90 %
Symbol cycles x LANES           29,808                   29,808
Filter latency                  2,404 cycles             2,403 cycles
=============================== ======================== ========================

The setup, hold, transition, power and drop figures are the sign-off
command's; the loop stage is ``make loop-timing-1ghz`` on the sign-off's
extraction; the rest are the own checks. Release 1.0's are from its record
(runs/release_1.0.rst).

- The column loop meets 1,000 ps with at least 18.1 ps at SS on every stage
  (doc/loop_timing.rst), reached by the flow's repair at its own stages with
  9.7 % SLVT, against 32 %. The worst path of the block is now on the report
  port, whose budget stays 610 ps (finding SG-2).
- The static drop on VSS, 1.92 % next to ``u_matrix_mem1``, passes the 2 %
  limit with 0.08 % to spare, less than the 0.4 % that the specification's
  grid keeps in hand.
- The filter latency reads 2,403 cycles where A0 and B0 read 2,404, with the
  same RTL and bench: the bench's clk_core at 1.000 ns shifts the phase of
  the two clocks, and the count includes the crossing.

.. image:: g03_final.png
   :alt: Routed layout of run g03, the 1 GHz grade after the ECO stage
