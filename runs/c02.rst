c02: C0's first layouts: placement recovery, macro gates and the first sign-off
=============================================================================

Trials, not a committed state: the RTL was being changed while they ran
(the solver's, spread's and covariance unit's gating went in during c02), so
the netlists of this record are not those of any commit. What they decided
went into the flow, and c03 rebuilt everything from committed files.

Recovery of the placer's repair cells
-------------------------------------

Three placements of the same C0 netlist (macro gates and gated correlation
accumulators only: 73,889 cells, 19,102 registers, 17,322.9 um2), 8 threads,
each with spares and the detailed placement of the flow:

=========================================== ========== ========== =========== =========
Placement                                   Placer's   Slew       Cell area   Setup
                                            buffers    repair     (placed)    (ideal)
=========================================== ========== ========== =========== =========
stock: the timing-driven placer repairs     43,966     422        21,956 um2  \-
placer's buffers removed, then repair       37,171     6,825      22,035 um2  +52.5 ps
placer adds none, repair after it           23,970     10,465     21,730 um2  +24.2 ps
=========================================== ========== ========== =========== =========

The placer's own repair put 43,966 buffers into C0's netlist, against 28,757
into A0's. Taking them out after placement and repairing again gave more
cells and more area, since repair then buffers the same weak drivers (FAx1,
SDFHx1 QN) without the placer moving cells to suit. Placing with timing
weights but no repair of the placer's own (``global_placement -timing_driven
-keep_resize_below_overflow 0``), then slew, load and setup repair, gave the
least area and about 9,600 fewer buffers; the flow takes it for C0
(``PLACER_REPAIR = 0`` in ``c0/c0.mk``), and A0, B0 and the grade keep the
stock placement.

Macro gates on the tap nets
---------------------------

The first complete C0 layout (the RTL of mid-c02, committed flow of the time:
each macro gate in the macro clock buffer's place, its clock input on the net
one stage above the leaves, halfway to the pin) reached the ECO stage's final
database with +12.6 ps of setup at SS, +8.2 ps of hold at FF with 10 ps of
uncertainty and 85.4 ps of worst transition, 88,331 cells, 59.1 %. The own
clock check failed: 64 clock pins over 60 ps at SS, worst 78.2 ps at
``u_sym_mem5.u_clock_gate/CLK``. Every net over the limit carried macro gates.
An ICGx8DC's clock pin takes 5.75 fF against the 2.26 fF of the BUFx16f that
stood there in B0, so two gates on one net one stage above the leaves (both
sym RAMs of a column, or a register file's read and write gates) overloaded
it, as the review of C0 had warned.

Trials on the same placement (6 threads, so their placements differ a little
from the 8-thread run's):

============================================================ ============ =============== ================
Macro gate                                                   Worst clock  Lead at SS      Lead at FF
                                                             slew, SS     (ps)            (ps)
============================================================ ============ =============== ================
on the tap net, halfway to the pin                           78.2 ps      +5.8 to +27.8   -2.3 to +14.3
on the tap net, 0.3 of the way                               75.3 ps      \-              \-
on the tap net, 0.1 of the way                               70.5 ps      \-              \-
one stage higher, BUFx16f kept behind it                     89.9 ps      +38.4 to +53.8  \-
one BUFx6f a macro one stage higher, gates halfway           59.8 ps      +24.1 to +43.0  +9.1 to +26.4
============================================================ ============ =============== ================

With a gate one stage higher, four gates (5.75 fF each) loaded one trunk net.
A small buffer a macro on that net (BUFx6f, 1.16 fF) feeds the macro's gates,
so the trunk sees about B0's load; the buffer takes the place of the stage
that it skips and the gate that of the macro clock buffer. The worst pin was
then the macro pin of ``u_sym_mem5`` (59.8 ps), at the far end of the gate's
wire, so the flow puts the gates three quarters of the way from the buffer to
the pin (``flow/macro_clocks.tcl``).

First sign-off of C0 (mid-c02 RTL)
----------------------------------

``signoff run signoff/hatvan_trs_c0.toml`` on the first layout (stopped after
drc, at 818 s): lock, placement, size, structure, grid, design, bench (on the
RTL of that moment), crossings, coverage, macros, electrical, parasitics,
corners, slack, lvs, routing and drc passed. It found:

- rtl: read error. The accumulators of each slot, written under four clocks
  into one unpacked array, were read as a memory (``$mem_v2``), which no
  Liberty holds. Fix: the gated halves are packed registers, assigned to the
  array (``rtl/trs_corr_lane.sv``).
- equiv: 24 of the 56 spare flops had undecided next states. They took the
  clock of their chain neighbour, which was behind a clock gate half of the
  time. Fix: every spare flop is on clk_core's own net.
- gatesim: every run failed on the synthesized netlist (a report flag bit and
  the coefficients wrong). That netlist came from RTL in mid-edit, which the
  bench of the same run did not see (it read the RTL of its own moment);
  c03 is the test of the committed RTL.
- power and ir: the workload failed on the final netlist, for the same reason.
- mutants: 80 % of all (24 of 30, at least 85 %); the prover could not model
  ``$mem_v2``, so no survivor was tried for equivalence or set aside.
