c03: C0 from committed files, signed off with the mutant bar open
=================================================================

``make final-c0`` at commit 903e8df's files (8 threads): C0's own synthesis
(``TRS_C0``: 74,139 cells, 19,102 registers, 17,363.7 um2), the floorplan of
A0, placement without the placer's own repair, 28 spare groups, the macro gates
on one BUFx6f a macro one tree stage higher (run c02), the flow's tree, route
and fill, then B0's ECO stage on the routed database. The layout took about
4 minutes. A fresh clone of a later commit rebuilt the same final database
byte for byte in release 1.2 (runs/release_1.2.rst).

Sign-off
--------

Two runs of ``signoff run signoff/hatvan_trs_c0.toml`` on this database: the
first (``--out build/c0/signoff_c03``) ended SIGNOFF FAIL with 27 checks passed
and two failed, mutants (below) and record (runs/signoff.csv had no row for
C0). The second, with the mutant bar listed in ``signoff/pending`` and
``--record`` (``--out build/c0/signoff``), wrote C0's rows into
runs/signoff.csv and ended SIGNOFF OPEN (``c03_signoff.txt``).

=============================================== ================ ================
Figure                                          B0 (release 1.1) C0 (c03)
=============================================== ================ ================
power on the workload, TT                       85.9 mW          39.4 mW
outside the SRAMs (goal at most 18.4 mW)        20.4 mW          14.8 mW
without the SRAM clock pins' Liberty energy     44.8 mW          39.1 mW
static drop VDD / VSS, whole run                1.47 % / 1.73 %  0.87 % / 0.77 %
static drop VDD / VSS, last filter design       \-               0.81 % / 0.71 %
setup WNS, SS                                   +40.3 ps         +51.3 ps
hold WNS, FF, 10 ps uncertainty                 +6.4 ps          +7.8 ps
worst data transition                           89.3 ps          85.0 ps
clock-pin slew, SS (own check)                  49.0 ps          55.0 ps
clk_core insertion, SS (own check)              303 ps           282 ps
macro lead, SS                                  +4 to +33 ps     +20.5 to +37.6 ps
macro lead, FF                                  -6 to +18 ps     +8.3 to +21.3 ps
hold at the macro inputs, FF, 10 ps             +7.4 ps          +13.4 ps
macro gates' clock-gating setup, SS / hold, FF  \-               +670.7 / +84.5 ps
final utilization                               64.2 %           64.3 %
cells placed, after the ECO stage               115,272          101,260
SLVT share / hold-buffer share of cell area     4.9 % / 1.16 %   6.5 % / 1.87 %
spare cells                                     \-               392 (28 groups)
=============================================== ================ ================

The power and drop are estimates, on the SRAMs' typical-only views (Integration
notes, SRAM models). The macro lead is larger than B0's by about 16 ps, within
its budget (-6 to +43 ps at SS, -16 to +28 ps at FF): the BUFx6f that feeds a
macro's gates carries less load than the tree stage that it skips.

Power by class
--------------

``scripts/power_classes.py`` on this run's per-instance power and activity,
beside B0's (run c01), in mW:

========================================================== ========== ==========
Class                                                              B0         C0
========================================================== ========== ==========
**SRAMs**                                                      65.513     24.614
  Liberty energy of the clock pins                             41.161      0.262
  the limits' per-macro figures                                22.800     22.800
  the rest: other pins and leakage                              1.551      1.552
**clock tree**                                                  6.068      4.158
**clock gates**                                                 0.212      0.331
**registers, gated**                                            1.054      1.804
**registers, ungated**                                          9.373      4.684
  u_corr                                                        3.554      0.272
  u_input                                                       2.055      2.057
  u_chol                                                        1.131      0.071
  u_fe_cdc                                                      0.576      0.576
  u_spread                                                      0.316      0.088
  u_cov                                                         0.170      0.049
  the other units                                               1.572      1.571
**logic**                                                       1.951      1.915
**repair, port and scan enable buffers**                        1.756      1.819
**spare cells**                                                 \-         0.061
**outside the SRAMs (clock, sequential, logic)**               20.414     14.772
**in all**                                                     85.927     39.387
========================================================== ========== ==========

The SRAMs' clock pins toggled in the shares of cycles that the probe counted in
c01 (u_sym_mem0 1.77 %, the coefficient RAM 0.08 %). The accumulators' gates
took 3.3 mW off the free-clock registers, and the solver's, spread's and
covariance unit's 1.4 mW; their registers behind the gates draw 0.75 mW more
than before, mostly the accumulators in the cycles that they are written.
The tree fell from 6.1 to 4.2 mW, since the gated registers' leaves stop with
their gates.

Over the window of the last filter design (``signoff/hatvan_trs_c0_window.toml``,
``--only power,ir``, 185,650 to 188,220 ns of the workload run) C0 draws
38.7 mW: the SRAM clock pins 1.90 mW and the logic outside the SRAMs 12.5 mW,
since correlation rests while the solver runs. The drop there is 0.81 % on VDD
and 0.71 % on VSS, both at the same spot as on the whole run (by
``clkbuf_leaf_46_clk_core``, at 118.4, 128.3 um). The whole run's figure is the
larger, and the chip's share is taken from it.

Own checks
----------

With C0's settings (``make signoff-checks-c0``, on this database): area (start
51.4 % against the outline, final 64.3 %, SLVT 6.5 %, hold buffers 1.87 %),
clocks (slew at most 55.0 ps at SS in both modes, insertion 282.0 ps, macro
lead within budget at SS and FF), macro pins (slew 38.9 ps, every feeder RVT,
hold +13.4 ps at FF with 10 ps, the 17 gates' clock-gating checks at SS and FF),
scan shift through all eight chains with the 56 spare flops in (2,601 to 2,609
flops each on clk_core), the four-state check (4 of 4 start states) and the
equivalence of the final netlist with C0's RTL (eqcheck, exit 0) all passed.
The floorplan check of the placed layout passed with the spares aside from the
chain balance (``make flow-ci-c0``).

Mutants
-------

24 of the 30 mutants drawn over all modules were caught (80 %, at least 85 %),
and the control draw passed. The survivors:

====== ================================================================== ================================
Number Change                                                             Caught by
====== ================================================================== ================================
0      ``rb_reads_done && !read_valid_1`` inverted (trs_corr)             none; also a survivor in B0
1      bit 94 of ``vec_re[send_vec]`` stuck at 0 (trs_chol)               none; also a survivor in B0
9      ``ii_low[2]`` of lane 0 stuck at 0 (trs_corr_lane)                 none: every bench run passes
23     ``acc_wen`` stuck at 1 at the accumulator RAM's write enable      none; also a survivor in B0
26     a correlation accumulator gate's clock inverted                    tests/unit/gates (edge check)
30     a macro gate's test enable stuck at 1                              tests/unit/gates (closed check)
93     (control) ``s3_valid`` stuck at 1 in an accumulator's write enable tests/unit/corr on C0
====== ================================================================== ================================

26 and 30 change nothing at the clock edges: an accumulator half written at
the falling edge holds the same value at the next rising edge, and a macro
clocked with its enable low does nothing. The sign-off's proofs, which would
set them aside, stopped undecided at their 20 s of CPU (``mutants/proofs``).
The unit tests catch their kinds: a gate whose edges do not come with clk's
rising edge, and a gate open with its enable low. The locked bench is not
changed in this job, and an own bench of the same top counts for the bar but
not at a release.

Attempts on the bar:

1. A longer proof budget: the configuration with ``patience = 4`` ran the
   mutant check alone (``--only mutants``). The proofs kept their 20 s
   (``prlimit --cpu=20`` in their command lines) and the result was the same,
   24 of 30. patience was not kept.
2. Better tests at unit level: the gate test's edge and closed checks, and the
   correlator bench on C0's RTL with a must-fail copy whose accumulator gates
   open whenever a slot is addressed. They catch 26's, 30's and 93's kinds,
   but the sign-off counts only benches of the top.
3. An own bench of the same top (``[[extra_bench]]``) was weighed and not
   written. It counts for the bar but not at a release, and it could catch at
   most one more survivor: 1 and 23 change no port output, 0 none in any state
   that LANES = 2 reaches (doc/verification.rst, Mutants), and 26 and 30 change
   nothing at the clock edges, so only 9 is left, which would give 25 of 30
   (83 %), still short of 26. The locked bench itself is not changed in this
   job.

The bar stays open in ``signoff/pending`` with the figure above.
