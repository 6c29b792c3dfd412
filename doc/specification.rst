Hatvan-TRS specification
========================

Hatvan-TRS estimates the Doppler spread, the mean Doppler shift and the delay
spread of a 5G downlink from its tracking reference signal (TRS), and designs
the Wiener interpolation filters that the channel estimator uses in
high-speed-train mode. It sits between the front end's pilot extractor on the
west and the channel estimator on the east. The block is one flat level,
``hatvan_trs``, implemented in ASAP7 at 900 MHz. Revision A0 is the first
tapeout and revision B0 is a hold and slew ECO on A0's routed database.

The behaviour at the ports is given in the interface document, the unit
boundaries in Unit interfaces, and each unit's pipeline and numbers in its own
section below.

Data flow
---------

The front end sends per-RE least-squares estimates for four antennas (12-bit
I and Q) on a 96-bit stream in ``clk_fe``, together with configuration
packets and table loads. The words cross into ``clk_core`` through an
asynchronous FIFO. The input unit parses packets, averages each resource block
of three REs and forms the lag-0 powers.

The correlator forms two kinds of products. A frequency product multiplies an
RE by the conjugate of the RE ``k`` pilots earlier on the same antenna, for
``k`` from 1 to ``K`` (``NUM_LAGS``, at most 8). A time product multiplies an RB
average by the conjugate of the same RB's average in each earlier TRS symbol
of the burst. The four TRS symbols of a burst are not evenly spaced (OFDM
symbols 4, 8, 18 and 22 of two slots, for example), so time products are filed
by the separation of their two symbols in OFDM symbols, in four classes
(4, 10, 14 and 18 in the example). At each symbol's end the lane sums are
rounded into the accumulator RAM, and at a burst's end the accumulator is
folded into the across-burst history as ``h + a(s - h)``.

The spread estimator normalizes the smoothed correlations by lag-0 power after
removing the noise share, takes the mean Doppler from the phase of the
shortest class, and finds the Doppler and delay spread codes by bisection in
the model tables. The covariance builder forms the 10x10 frequency model
matrix and the 4x4 time model matrix with their right-hand sides from the
tables, and the Cholesky solver factors each matrix and substitutes the
right-hand sides. The 96 taps go to the idle bank of the coefficient buffer,
which then swaps and sends the set on the coefficient stream. A report with
the estimates and counters follows every burst.

Units
-----

============= ======== =======================================================
Unit          Clock    Contents
============= ======== =======================================================
trs_fe_cdc    both     input register, 8-entry asynchronous FIFO of 98 bits,
                       Gray pointers, two-stage synchronizers, reset bridge
trs_input     clk_core packet parser, configuration writes and reads, table
                       loads, RB averager, lag-0 squarers
trs_cfg       clk_core configuration registers with shadow copies, readback,
                       table RAM port
trs_corr      clk_core RE window, symbol store, task schedule, ``LANES`` lanes
                       of ``trs_corr_lane``
trs_acc       clk_core lane flush into the accumulator RAM, fold into the
                       history RAM
trs_spread    clk_core normalization, CORDIC, iterative divider, table
                       bisection
trs_cov       clk_core 10x10 frequency and 4x4 time matrices and right-hand
                       sides
trs_chol      clk_core complex Cholesky factorization, forward and back
                       substitution
trs_coef      clk_core ping-pong coefficient buffer, coefficient stream
trs_report    clk_core report formatter and output FIFO
trs_ctrl      clk_core burst sequencer, holds, counters
============= ======== =======================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``trs_sram_*``,
``trs_clock_gate``, ``trs_sync`` and ``trs_reset_sync``. The symbol-store writer
sits in ``trs_corr`` rather than in ``trs_input``, because it shares the
single-port store macros with the reader.

``LANES`` in package ``trs_pkg`` sets the number of correlator lanes. Any value
from 2 to 6 is legal, and the cycles a symbol takes scale as ``1 / LANES``. The
block is built with ``LANES = 2``, the value nearest the planned 50,000 cells:
the first full synthesis gave 80,322 cells at ``LANES = 4``, and most of the
correlator (accumulators, RE window, RB records) does not scale with the lane
count.

Memories
--------

============================ ==================== ===== ======================================
Instance                     Macro                Count Use
============================ ==================== ===== ======================================
u_sym_mem0 to u_sym_mem5     fakeram_256x64       6     symbol store, three slots of two
                                                        macros, two RBs in three words
u_acc_mem                    fakeregfile_128x64   1     burst sums (56 words)
u_hist_mem                   fakeregfile_128x64   1     smoothed sums (56 words)
u_table_mem                  fakeram7_256x32      1     model tables
u_matrix_mem0, u_matrix_mem1 fakeregfile_32x46    2     working matrix, even and odd columns
u_coef_mem                   fakeregfile_128x64   1     two coefficient banks of 64 words
============================ ==================== ===== ======================================

A slot holds 137 RB pairs of three words, 411 words interleaved between its
two macros (206 addresses each). Only the matrix being solved is resident: the
10x10 lower triangle takes 30 even-column words and 25 odd-column words, and
the 4x4 reuses them. No RAM content is assumed after reset. Every word is
written before it is read, and valid flags live in registers.

The kit ships no usable simulation model for the register files, so the
project's models (``sim/macros``) follow the macros' LEF pins and Liberty
timing. Read data appears 218 ps after the clock at the typical corner, 240 ps
with the 10 % derate that a typical-only view takes, and is registered before
any arithmetic.

Cycle budgets
-------------

At ``K = 8`` a 273-RB symbol needs ``819 * 32 + 273 * 12 = 29,484`` complex
multiply-accumulates. The work alone takes ``29,484 / LANES`` cycles against
the requirement of ``32,000 / LANES``. The remaining 8 % covers the flush,
window fill and lane skew. ``SYMBOL_CYCLES`` measures it from the first RE read
out of the FIFO to the last product accumulated, with ``fe_valid`` held high.

The filter latency counts from the burst's last word accepted at the front-end
port to the commit of the new coefficient set, against the requirement of
4,000 cycles.

======================================================== ====================
Step after the burst's last word                         Cycles at LANES = 4
======================================================== ====================
Correlator drain (17 REs at 36 / LANES cycles) and flush 210
Fold into the history                                    60
Spread estimation                                        250
10x10 and 4x4 builds and factorizations                  600
Substitution of 4 + 14 right-hand sides, two in flight   900
Coefficient write and bank swap                          60
Total                                                    2,080
======================================================== ====================

At ``LANES = 2`` the drain grows by about 150 cycles. As built, the solver
takes 415 cycles for both factorizations and 1,130 for the substitutions, and
the bench's workload measures 2,404 cycles from the last word to the first
coefficient word at ``LANES = 2``, and 14,904 cycles for a 273-RB symbol
(the bench figures of the sign-off runs r12 to r14). These count one time
matrix. A design writes up to eight (Covariance builder, Entries), each
adding about 130 cycles, and a design with eight measures 3,310 cycles at
``LANES = 2`` (repair test ``time_systems_latency``).

Solver loop
-----------

The column step of the factorization is a dependent loop. From the cycle in
which a pivot becomes final to the cycle in which its column's first scaled
entry is written takes at most 14 cycles. The schedule is one cycle to
register the pivot, one to normalize, one for the reciprocal square root seed
table, six for one Newton step (three two-stage multiplies), one to round, two
for the scaling multiply and one to write, with one spare in which the pivot is
clamped. The numerator of the first off-diagonal entry is formed while the
reciprocal square root is computed. The inner-product accumulator is two
48-bit adders that close in one cycle behind a two-stage multiplier. Matrix
RAM read data is registered and then multiplied, so the read and the multiply
never share a cycle. Loop registers take their enables from clock gates rather
than from feedback multiplexers. An assertion in ``trs_chol`` checks the bound
on every column in every simulation.

Clocks
------

========= ========== ========= =================================================
Clock     Frequency  Period    Source
========= ========== ========= =================================================
clk_core  900 MHz    1.111 ns  port ``clk_core``, middle of the south edge
clk_fe    491.52 MHz 2.0345 ns port ``clk_fe``, middle of the south edge
========= ========== ========= =================================================

The clocks are asynchronous. The only crossings are the input FIFO (Gray
pointers through two-stage synchronizers, data qualified by the synchronized
pointer) and the reset bridge. Each class of crossing path is held by
``set_max_delay -ignore_clock_latency`` to half of a bound derived from the
crossing's scheme, from 555.5 ps for the Gray pointers to 1,111 ps for the
FIFO words, and has ``set_false_path -hold`` (Front-end crossing, section Crossings).
The bounds that follow ``clk_core`` are shorter in the 1 GHz grade (Speed grade
1 GHz, Crossings at 1,000 ps).

Each clock has its own tree of LVT buffers on M5 and M6 under a double-width,
double-spacing rule, with clock gates at the leaf level (ICGx4 or larger, test
enable from ``scan_en``). A gate's load is capped at what its size drives
within 60 ps at the slow corner (about 24 flip-flops for ICGx4). Both trees
stay within 350 ps of insertion delay at the slow corner and within 60 ps of
slew on every clock pin at every corner. The 17 macro clock pins (each
register file has a read and a write clock) are taken off before tree
synthesis and hung on the register tree one stage above the leaves, each on
its own strong buffer, so the macros are clocked a gate delay before their
registers. That offset is about 50 ps at the slow corner and about 20 ps at the
fast corner, which sets the hold budget at the macro inputs. Registers and
gates that feed macro pins stay RVT.

Resets
------

``rst_core_n`` and ``rst_fe_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Registers other
than the reset synchronizers have synchronous resets, because ASAP7 scan
flip-flops have no asynchronous reset. The minimum reset length is 4 cycles
of ``clk_fe`` (8.2 ns), long enough for both synchronizers and for the FIFO's
reset handshake to start. The handshake finishes after the reset has ended if
need be, and ``fe_ready`` stays low until it has.

A reset of either domain clears both sides of the FIFO through the reset
bridge, so the pointers never disagree. Before the pointers are cleared, the
write side stops and the read side stops through a synchronized request and
acknowledge. A core reset alone leaves the front end mid-packet, and the
parser discards words until the next first-word mark. A front-end reset alone
sends an abort through the bridge, and the parser drops and counts its open
packet. The interface document gives each case's outcome at the ports.

Test modes
----------

======= ========= ======= ====================================================
Mode    test_mode scan_en Clocks
======= ========= ======= ====================================================
func    0         0       clk_core 1.111 ns, clk_fe 2.0345 ns
shift   1         1       both at 10 ns
======= ========= ======= ====================================================

In ``shift`` the clock gates are open and ``test_mode`` bypasses the reset
synchronizers. There are 8 chains. Chain 0 holds the ``clk_fe`` registers and
chains 1 to 7 the ``clk_core`` registers, so no chain crosses a clock. Chains
are stitched by location after global placement, and none ends on a
synchronizer's first stage. Every register is scanned except the reset
synchronizers.

Ports and budgets
-----------------

Every port budget counts from the mean clock arrival at the registers, because
the neighbours balance their trees against the same 350 ps insertion cap.
Minimum input and output delays are 0 ps. Every input is driven by
BUFx4_ASAP7_75t_R and every output carries 4 fF.

=================== ========= ========= =======================================
Ports               Clock     Budget    Side
=================== ========= ========= =======================================
fe_*                clk_fe    915 ps    west
coef_*              clk_core  445 ps    east
rpt_*               clk_core  610 ps    north, 55 % to 90 % of the edge
clk_core, clk_fe                        south, middle
rst_*, test_mode,             50 % of   south
scan_en, scan_*               period
=================== ========= ========= =======================================

In ``shift`` every port has 2.5 ns against its 10 ns clock. Every output port is
driven directly by a register, and every ready input reaches only one
skid-buffer register stage.

Floorplan
---------

The die is a 3:2 rectangle, wide from east to west, sized so that the
synthesized cells and the macros fill 53 % of the core. The six symbol-store
macros stand in two rows of three, flush with the west, north and south core
edges, each mirrored so that its pins face east into a 10 um channel that
holds its read and write registers. The FIFO and the input unit sit between
the rows next to the west pins, and the lanes fill the rest of that band and
the area east of the rows. The accumulator and history RAMs sit on the north
edge east of the lanes. The table RAM, the two matrix RAMs and the solver sit
in the east half, with the matrix RAMs' pins facing the solver datapath. The
coefficient RAM sits near the east edge with its pins facing the coefficient
port. Macros keep 2 um halos on their other sides, and soft blockages keep
logic out of the mouths of the channels. Signals route on M1 to M7, and M8 and
M9 carry power only. The floorplan document gives the sizes as built.

Power
-----

Power enters on M9 straps. The grid has M1 and M2 rails, M5, M6 and M7 straps,
and M8 and M9 straps that carry power only. M5 straps cross every macro's M4
supply pins. The estimated power is 22.8 mW in the macros (2.5 mW for each
256x64, 1.8 mW for each 128x64, 1.2 mW for the 256x32 and 0.6 mW for each 32x46)
plus about 30 mW of logic at the typical corner, about 2.2 W/mm2. The feed is
modelled as one 16 um bump pad a rail on each 50 um grid point, with its
source points on the M9 straps under the pad. The grid is designed for 1.6 %
static drop against the 2 % limit, by strap width and pitch on M7 to M9.

Revisions
---------

A0 signs off against the specification's limits: 5 ps of hold uncertainty and
120 ps of data transition. B0 keeps A0's RTL, clock tree, macros, flip-flops and
pins. Its script starts from A0's routed database, tightens hold uncertainty to
10 ps and the data transition limit to 90 ps in its own constraints, fixes
transition by resizing first and hold by buffers on the short branch of each
path, and reroutes only the nets that it touched. It changes at most 3 % of the
instances and is proved equal to the unchanged RTL.

C0 is a new base of the 900 MHz block with less power, a drop-in for B0 under
B0's bars, with its own RTL change, layout and ECO stage (Revision C0).

Targets
-------

These targets are measured by the project's own scripts, because the sign-off
command does not measure them: starting and final utilization, SLVT share of
cells (at most 32 %), hold-buffer share of cell area (under 8 % in both
revisions), insertion delay (at most 350 ps on both clocks), clock-pin slew at
every corner and mode (at most 60 ps), transition on macro-input nets at the
slow corner (at most 80 ps), hold at the fast corner on every macro input pin
with 10 ps of uncertainty, the scan shift through every chain, and a
four-state simulation in which no control output is unknown after reset. The
macro lead is held within B0's measured span with 10 ps either side (-6 to
+43 ps at SS, -16 to +28 ps at FF), and in C0 the macro clock gates' enables
meet their clock-gating setup and hold checks at SS and FF, hold with 10 ps of
uncertainty.

The design is one level, so flat timing across a hierarchy does not apply.

RTL freeze
----------

The RTL is frozen as it stands since commit ``8230568``, and the outline is
fixed with it: a core of 225.99 x 150.66 um and a die of 232.47 x 154.98 um
(36,028 um2), 3:2. The netlist at freeze, with its SRAMs (18,030 um2 at the
floorplan), filled 53.0 % of the core, rounded up to whole pairs of rails.
Synthesis reads the constraints, so the netlist of release 1.0 is a little
smaller (18,004 um2, 52.9 %) in the same outline. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit, and B0
leaves the RTL unchanged.

Speed grade 1 GHz
-----------------

``hatvan_trs_1ghz`` is the block with ``clk_core`` at 1,000 ps (1 GHz), signed
off as a drop-in for revision B0. Only the period of ``clk_core`` changes. The
functional constraints are ``constraints/hatvan_trs_1ghz_func.sdc``, which sets
the period, reads the functional body that A0 and B0 share and adds B0's bars.
Scan shift reads ``constraints/hatvan_trs_1ghz_shift.sdc``, which is B0's. The
limits are in ``signoff/hatvan_trs_1ghz.limits.toml``.

The RTL function, ports, pins, M9 supply straps, outline (36,028 um2 of die),
memories and modes are those of B0. Cycle counts, the 14-cycle column loop and
the throughput and latency bars count cycles and are unchanged. ``clk_fe``
stays at 491.52 MHz and scan shift at 100 MHz. The port budgets are the
neighbours' own delays and stay as specified (coefficient 445 ps, report 610
ps, front end 915 ps). With registered outputs and each ready into one
register, 520 ps (coefficient) and 355 ps (report) remain in the cycle after 35
ps of setup uncertainty. B0's bars hold on both clocks: 10 ps of hold
uncertainty and 90 ps of data transition. Every other target holds as for A0
and B0. The grade is built in its own folder, so A0 and B0 rebuild as before,
and has its own sign-off configuration with ``clk_core`` at 1.000 ns, so the
bench and the power workload run at the grade's clock.

Release 1.0 met 1,111 ps at SS with +40.3 ps of setup slack (run r14), so every
path with less than 111 ps of slack there fails at 1,000 ps, eight stages of
the column loop among them (Column loop timing, Setup at SS). The failing
stages follow one another and the accumulator closes on itself, so useful skew
cannot close them. The loop closes by threshold voltage, cell size and the
placement of its registers and of the matrix RAM pins, within the SLVT share. A
feasibility trial times release 1.0's placed database at 1,000 ps, repaired by
threshold voltage and size alone, and reports setup per loop stage and hold at
FF before the grade's flow is built. If it cannot close the loop, the loop's
RTL is restructured within its 14 cycles, with the trial's report as the
reason.

Crossings at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~

The crossing constraints compute every bound from the two periods, so the
grade's file sets the period before it reads them and no bound is written
twice. The classes and bounds are those of Front-end crossing, section
Crossings, with Tc = 1,000 ps, and each path is held to half of its bound.
The core reset into ``clk_fe`` runs from ``u_core_reset.stage2`` to
``u_core_reset_fe``. For the test ports the half period is their input or
output delay.

============================== ======== ======== ======== ========
Class                          Bound at Half     Bound at Half
                               1,111 ps (ps)     1,000 ps (ps)
============================== ======== ======== ======== ========
Gray pointers, min(Tc, Tf)     1,111    555.5    1,000    500
Flags into ``clk_fe``, Tf      2,034.5  1,017.25 2,034.5  1,017.25
Flags into ``clk_core``, Tc    1,111    555.5    1,000    500
FIFO words, 2 Tc               2,222    1,111    2,000    1,000
``rst_core_n`` release, Tc     1,111    555.5    1,000    500
``rst_fe_n`` release, Tf       2,034.5  1,017.25 2,034.5  1,017.25
Core reset into ``clk_fe``, Tf 2,034.5  1,017.25 2,034.5  1,017.25
Test ports on ``clk_core``, Tc 1,111    555.5    1,000    500
Scan ports of chain 0, Tf      2,034.5  1,017.25 2,034.5  1,017.25
============================== ======== ======== ======== ========

Scan shift is unchanged. The crossing proofs of release 1.0 assumed one or
two ``clk_core`` edges in each ``clk_fe`` cycle. At 1,000 ps a ``clk_fe`` cycle
of 2,034.5 ps holds two or three, so the harness takes the ratio as a
parameter and the unit's bench takes the ``clk_core`` period. At the grade's
ratio every check of the 900 MHz set is proved, and the bench passes its six
seeds at 1,000 ps (Front-end crossing, section Verification at 1 GHz).

Synchronizers
~~~~~~~~~~~~~

A first stage that goes metastable has one capture period, less the clock
uncertainty, its own clock-to-Q, the inverter between its QN and the second
stage's D and the second stage's setup, to resolve. In the layout this is the
setup slack of the path between the two stages. In A0's final netlist every
stage of ``trs_sync`` is an SDFHx1_ASAP7_75t_R and the inverter an
INVx1_ASAP7_75t_R. The cell figures below are read from the kit's SS Liberty
(0.63 V, 100 C) at 40 ps of clock slew, 40 ps at D and 1.44 fF on each net (an
inverter and a scan input), without the wire and the 5 % derate.

============================== ============ ============ ============
Figure (ps)                    ``clk_core`` ``clk_core`` ``clk_fe``
                               1,111 ps     1,000 ps     2,034.5 ps
============================== ============ ============ ============
Capture period                 1,111        1,000        2,034.5
Setup uncertainty              35           35           60
Clock to QN, first stage       92.5         92.5         92.5
Inverter                       26.8         26.8         26.8
Setup, second stage            33.2         33.2         33.2
Resolution time                923.5        812.5        1,822.0
============================== ============ ============ ============

The grade loses 111 ps of resolution time on the ``clk_core`` synchronizers
(``u_write_gray_sync``, ``u_fe_stop_sync``, ``u_fe_cut_sync``) and on the
release through ``u_core_reset``. The ``clk_fe`` synchronizers are unchanged.
Their mean time between failures falls exponentially with the lost time and a
further 10 % with the faster sampling clock. The kit gives no resolution time
constant or metastability window, so the change is not quantified.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Power rises about with the clock. Release 1.0 signed off 85.9 mW at the
typical corner on the workload, 65.5 mW of it in the SRAMs, with 1.47 % of
static drop on VDD and 1.73 % on VSS (run r14). Scaled by 1000/900 that is
about 95 mW, and about 1.63 % and 1.92 % before any leakage that added SLVT
cells bring. Like the release's, these figures rest on the SRAMs' typical-only
views and are estimates (Integration notes, SRAM models). The limit stays 2 %
per rail, and the chip's own grid then has only what remains of it
(Integration notes, Supplies and power grid).

The grade's SRAM powers are the specification's scaled by 1000/900 and
rounded up:

============================ ============= ==============
Macro                        900 MHz (mW)  1 GHz (mW)
============================ ============= ==============
fakeram_256x64               2.5           2.78
fakeregfile_128x64           1.8           2.0
fakeram7_256x32              1.2           1.34
fakeregfile_32x46            0.6           0.67
============================ ============= ==============

The drop is estimated at placement with the sign-off's power model at
1.000 ns: activity of the workload on the placed netlist, and the SRAMs'
Liberty power plus the figures above. The release's estimate at placement,
with 30 mW of logic and the SRAM figures alone, reads too low for this.
Where the grid must be strengthened, it is done on M5 to M8 by strap width and
pitch, and the cost in routing tracks is stated. The M9 straps are the block's
supply pins and stay as they are, and so do the bumps.

The grade's figures, per rail, with each estimate beside the sign-off of the
same grid (``make power-estimate``, run records g03 and g04):

=============================================== ======== ======= ======= ========
Case                                            Power    VDD     VSS     Source
=============================================== ======== ======= ======= ========
Release 1.0's placement at 1.111 ns             83.8 mW  1.55 %  1.62 %  estimate
Release 1.0 at 1.111 ns (run r14)               85.9 mW  1.47 %  1.73 %  sign-off
Release 1.0's placement at 1.000 ns, its grid   92.9 mW  1.72 %  1.80 %  estimate
Grade on the release's grid (run g03)           95.9 mW  1.68 %  1.92 %  sign-off
Grade's placement at 1.000 ns, its own grid     93.5 mW  1.56 %  1.57 %  estimate
Grade on its own grid (run g04, release 1.1)    96.4 mW  1.42 %  1.70 %  sign-off
=============================================== ======== ======= ======= ========

The estimate reads about 2.5 mW low, the clock tree's buffers that placement
does not yet have, and its grid model reads VSS about 0.1 to 0.13 point low
and VDD up to 0.14 point high against the sign-off. On the release's grid it
foretold the grade's VSS drop within that offset, and the grid was
strengthened before routing the grade again: M6 straps at 0.544 um, the
layer's widest, in place of 0.288 um (about 10.6 % of M6's tracks), and M8
straps at a 6 um pitch in place of 7 um (M8 carries no signals). M9, its
straps and the bumps are those of B0. The grade's estimate took 36 minutes
of workload simulation and 8 s of power and drop analysis.

Outline
~~~~~~~

The outline, not the 53 % starting utilization, is the grade's bar. The core
of 34,047.7 um2 holds 5,611.5 um2 of SRAMs, and the starting utilization
check (at most 53.2 %) leaves 12,501.9 um2 for the synthesized logic, 109 um2
above the netlist of release 1.0 (12,392.6 um2). The grade therefore starts
from release 1.0's synthesized netlist and closes in layout. A netlist
synthesized at 1,000 ps, or an RTL change, must fit the outline with the final
utilization within the project's own bar (at most 70 %). An RTL change must
leave A0 and B0 rebuilding to release 1.0's final databases, or both are
signed off again.

Revision C0
-----------

``hatvan_trs_c0`` is the 900 MHz block again, as a new base with less power,
signed off as a drop-in for revision B0 under
``signoff/hatvan_trs_c0.limits.toml``: B0's clocks, modes, port budgets and
bars (10 ps of hold uncertainty, 90 ps of data transition), the outline of A0
and B0, and two goals on the whole workload run at TT, at most 46 mW in all and
at most 18.4 mW outside the SRAMs (clock tree, registers and logic). Function,
ports and pins, cycle counts (14,904 cycles a symbol at LANES = 2, against
16,000, and 2,404 cycles of filter latency), the macros and
their places, the floorplan, the M9 supply straps and the bumps are B0's. The
outline and the final utilization bar (70 %) are C0's bars, not the 53 %
start. The macro ``TRS_C0``, set by C0's design file ``design_c0.json``,
selects the RTL change, so A0, B0 and the grade rebuild byte for byte. C0 is
built in its own folder from its own synthesis, laid out by the flow of A0 with
the changes below, and ends with B0's ECO stage. The baseline for the change
is B0's sign-off power by class (run c01).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the 17 macro clock pins has its own integrated clock gate,
``ICGx8DC_ASAP7_75t_L``, enabled by the macro's own enable: ce for a
single-port macro (``u_clock_gate`` in the wrapper), ren for a register file's
read clock (``u_read_gate``) and wen for its write clock (``u_write_gate``).
The enables come from registers. The gate's test enable is ``scan_en``, so in
scan shift the gates are open, like the registers' gates, and the macros are
clocked as in B0. A deselected macro does nothing on a clock edge and keeps its
read data, so the gate changes no result; the coefficient and report streams
equal A0's on the workload (``tests/probe``). On the workload the macros are
enabled in 0.08 % to 1.8 % of the cycles (run c01).

The gate's clock pin takes 5.7 fF, against the 2.3 fF of the BUFx16f that
clocked each macro in B0, and the nets one stage above the leaves, where B0's
buffers hang, could not carry it within the 60 ps clock slew limit (run c02).
Each macro therefore has one BUFx6f (1.16 fF) on the net that feeds the driver
of its tap net, by that driver, and its gates stand three quarters of the way
from that buffer to their pins. The buffer takes the place of the tree stage
that it skips and the gate that of B0's macro clock buffer, so the macro keeps
about its lead. The gates, their buffers and their nets are dont_touch.

The gate's enable is timed by the clock-gating checks at the gate, whose clock
arrives one buffer stage before the registers'. The enable is a register's
output, and the checks pass with at least 670 ps of setup at SS and 84 ps of
hold at FF with 10 ps of uncertainty (run c03).

The macro lead and the hold at the macro inputs are budgeted from B0's measured
figures: B0 led by +4 to +33 ps at SS and -6 to +18 ps at FF, with +7.4 ps of
hold at the macro inputs at FF with 10 ps of uncertainty. The own clock check
holds the lead within B0's span with 10 ps either side (-6 to +43 ps at SS,
-16 to +28 ps at FF); the macro pin check holds the hold at every macro input
at FF with 10 ps. C0 reads a lead of +20.5 to +37.6 ps at SS and +8.3 to
+21.3 ps at FF, and +13.4 ps of hold at the macro inputs (run c03). The lead is
larger than B0's by about 16 ps: the BUFx6f carries less load than the tree
stage that it skips.

Register and tree gating
~~~~~~~~~~~~~~~~~~~~~~~~

Chosen from B0's power per register (run c01), first where registers hold most
of the workload:

- The correlation accumulators (3,168 bits, 3.3 mW in B0, written in 0.6 % of
  the cycles). Their clear took priority over their enable, so synthesis kept
  them on the free clock. Under ``TRS_C0`` each slot's accumulator has four
  ``trs_clock_gate`` cells, one for each half of each rail, enabled by the
  slot's write or the clear; the gated halves are packed registers.
- In the units that idle while symbols are correlated, the pipeline registers
  that loaded every cycle now load behind their stage's valid, and synthesis
  gates them: the solver's complex multiply, scale and Newton pipelines and its
  job tags (1,005 bits), the spread unit's multiplier and estimates (209 bits)
  and the covariance unit's read pipeline (112 bits), 1,326 bits in all. Where
  a synchronous clear would keep a register on the free clock, an explicit
  ``trs_clock_gate`` takes the clear into its enable.

A whole branch of the tree is gated with these registers, since the tree
builder buffers each gate's fan-out behind the gate. Left ungated: the input
stream (1.89 mW in B0; it loads on every front-end word) and the clk_fe FIFO
words (0.43 mW; synthesis reports their enable as late). They are the next
candidates.

Layout recovery
~~~~~~~~~~~~~~~

In A0, B0 and the grade the timing-driven placer adds its own repair buffers
(25,590 cells of 1,476.5 um2 in B0, mostly behind FAx1 and SDFHx1). In C0 the
placer weights nets by timing but adds none, and slew, load and setup repair
then put in those that the timing and transition need (``PLACER_REPAIR = 0``).
That left about 9,600 fewer buffers than the placer's own repair on the same
netlist; taking the placer's buffers out after placement and repairing again
gave more cells (run c02). C0 ends with B0's ECO stage, since its worst
transition stays near the 90 ps bar. SLVT recovery saves under 0.1 mW and is no
power measure here.

Spare cells
~~~~~~~~~~~

C0 carries 28 groups of spare cells, one on each point of a 28 um grid over the
rows that lies 6 um or more from an SRAM, placed after global placement
(``flow/spares.tcl``). A group ``spare_gNN`` has a tie-low cell
(``spare_gNN_tie``, net ``spare_gNN_tie_lo``) that holds every input of its
gates and the D pin of its flops, two INVx2, a BUFx4, two NAND2x1, two NOR2x1,
an AOI22x1, an OAI22x1, an AO22x1 (with an inverter, the 2:1 multiplexer that
the library lacks) and an XOR2x1, all RVT, and two SDFHx1 scan flops: 392 cells
in all. The gates and ties are dont_touch and kept out of repair. The flops are
left free for the tree builder, sit on clk_core's own net as ungated sinks,
take the scan enable of their chain neighbour and are stitched into the chain
of the nearest clk_core scan flop, after it, so full scan holds and the chain
file lists them in place. A metal-only fix reconnects a spare's inputs from its
tie net to the logic and its output to the load.

Power
~~~~~

C0 beside B0 on the whole workload run at TT (sign-off per instance, runs c01
and c03; mW):

=================================================== ======== ========
Class                                               B0       C0
=================================================== ======== ========
SRAMs, Liberty energy of the 17 clock pins          41.16    0.26
SRAMs, the limits' per-macro figures                22.80    22.80
SRAMs, other pins and leakage                       1.55     1.55
Clock tree                                          6.07     4.16
Clock gates                                         0.21     0.33
Registers behind a gate                             1.05     1.80
Registers on the free clock                         9.37     4.68
Logic                                               1.95     1.92
Repair, port and scan enable buffers                1.76     1.82
Spare cells                                         \-       0.06
Outside the SRAMs (goal at most 18.4)               20.41    14.77
In all (goal at most 46)                            85.93    39.39
In all without the SRAM clock pins' energy          44.77    39.13
=================================================== ======== ========

The saving of the macro gates rests on the macros' Liberty, which charges each
clock edge 1.345 pJ whether the macro is enabled or not; a compiled memory
charges a deselected cycle far less. Without that energy C0 still draws
5.6 mW less than B0, all of it outside the SRAMs.

Static drop
~~~~~~~~~~~

The sign-off's drop uses the run's average power, which the gates lower. During
each filter design the matrix RAMs and the solver run most cycles, so the drop
is also read over a window that covers the last filter design of the workload
(185,689.8 to 188,182.8 ns in that run, ``tests/probe``), by a second
configuration that sets only that window (``signoff/hatvan_trs_c0_window.toml``,
``make signoff-window-c0``). The grid is B0's and is not thinned.

=============================================== ======== ======= ======= ========
Case (release 1.6)                              Power    VDD     VSS     Window
=============================================== ======== ======= ======= ========
B0, whole workload run (run b0_r16)             86.0 mW  1.52 %  1.75 %  run
C0, whole workload run (run c04)                39.8 mW  0.89 %  0.77 %  run
C0, last filter design (run c04)                39.2 mW  0.86 %  0.74 %  2.57 us
=============================================== ======== ======= ======= ========

Over the filter design the SRAMs draw 26.3 mW instead of 24.6 mW, their
clock pins running more often, but correlation rests, so the logic outside
the SRAMs draws 12.9 mW instead of 15.1 mW and the window's power and drop
are a little below the run's. The worst point is the same in both, by
``clkbuf_leaf_53_clk_core`` (run c03 of release 1.5 had 38.7 mW, 0.81 % and
0.71 % over the window). The per-macro
figures of the limits (22.8 mW) are charged whatever the activity and
dominate the SRAMs' share in both. A static analysis over 2.57 us cannot show
shorter peaks inside the window; the specification sets no dynamic drop bar.

The chip's share of the drop is taken from the larger figure, the run's: the
chip's own grid and package may add 1.11 % on VDD and 1.23 % on VSS
(Integration notes, Supplies and power grid).


Revision C1
-----------

``hatvan_trs_c1`` is revision C0 changed in metal alone, as a respin of C0's
masks would be, and signed off under ``signoff/hatvan_trs_c1.limits.toml``,
which holds C0's bars, outline and both power goals, so C1 is a drop-in for
B0 and C0. The register map changes in three fields:

- STATUS bit 6, COEF_HELD: set when a finished coefficient set waits for its
  commit while words of the earlier set are still on the coefficient stream.
- STATUS bit 7, REPORT_HELD: set when a burst's report (designed or cancelled)
  is ready while a word of an earlier burst's report has not left the port.
  Readback replies do not count.
- The ID register's version field reads 2.

Both bits are sticky and clear only with the core reset, like the counters.
Revisions A0 to C0 read 0 in both bits and version 1.

A coefficient set is finished when the solver's last write for it is in, and
it waits for its commit until the previous set has left the coefficient port
whole. A word is still on the coefficient stream while it waits on the port,
coef_valid high and coef_ready low. COEF_HELD is set at the end of the first
cycle in which a set waits for its commit while a word of the earlier set
waits on the port; a word on the port in that cycle belongs to the earlier
set, since the waiting set is sent only after its commit. A set leaves within
96 cycles (Interface, Coefficient stream) and the next design ends more than
2,000 cycles later, so
ordinary stalls of coef_ready never set the bit, and a set waits for its
commit behind the earlier one only when the channel estimator held coef_ready
low for most of a filter design. A commit that waits only for the solver's
last write, or for words that the channel estimator takes as they come, does
not set it.

A burst's report is ready from the cycle in which the controller offers it to
the report unit until the unit takes it. A word of an earlier burst's report
has not left the port while that report is queued in the report unit, or the
word is in the port's skid register, or on the port with rpt_valid high up to
the clock edge at which it is taken. REPORT_HELD is set at the end of the
first cycle in which both hold. Reports of designed bursts are thousands of
cycles apart, so for them the bit means that the neighbour held rpt_ready low
for most of a burst. Reports of cancelled bursts can follow each other within
a few cycles, and back to back they can set the bit with rpt_ready high (four
bursts cancelled by dropped headers at full rate do). Readback replies neither set the bit
nor keep it clear: the report unit queues two packets, and a few back-to-back
reads under an 8-cycle stall fill it, so a burst report may wait behind
readbacks without setting the bit.

Together the two bits name a hang between the block and either downstream
neighbour by one register read after the fact. No flag covers the front end,
whose stalls the counters and the hold rules already show. Cycle counts,
taps, reports and every other register stay as in C0.

C1's start is C0's final routed database. Every cell of C0 keeps its master
and place, spares and fill included, and the wires and vias from V5 up stay as
they are: only M1 to M5 and the vias V1 to V4 change, nine masks. The RTL
change and the bench change are patches in ``eco/`` that make applies to
copies in ``build/c1`` (``make c1-sources``), and C1's design file
``design_c1.json`` names the copies, with C0's macro set. C0's RTL, the
locked bench and the scripts of A0, B0, the grade and C0 are unchanged.

The change in gates
~~~~~~~~~~~~~~~~~~~

Synthesis of C1's RTL (``make synth-c1``) is the reference of the equivalence
checks; the layout is C0's netlist with 27 of its spare cells connected and
two of its buffers taken to new nets (``eco/c1_patch.tcl``, one line a pin).
The flags are spare scan flops, which already sit on clk_core's leaf nets and
in their chains, so the clock tree and the scan chains are unchanged. Where a
net of C0 carries a needed function, it is named in the table with that
function; these were found by evaluating C0's netlist against the registers
that feed them. The table below is that of run c18, on C0's release 1.7
layout.

================== ======== =====================================================
Function           Group    Spare cells
================== ======== =====================================================
COEF_HELD          23       flop0, OAI22 set term on the port's stall (already
                            inverted by the port's OR2), AO22 clear, BUFx4 to
                            group 21
STATUS bits 6, 7   21       AO22 on an input of bit 6's AND gate, NOR2 flag
                            term ORed after bit 7's inverter by NOR2 and INVx2
ID bits 8, 9       13       bit 8: its AND gate's decode input takes the gate's
                            first input; bit 9: NAND2 and INVx2 on an input of
                            its AND gate
REPORT_HELD        21, 26   flop0 of group 21 with its OAI22; the queued-burst
                            term (XOR2 of the entries' buffered burst bits,
                            AOI22, INVx2 to group 26) in 21; the REPORT phase
                            and the set term (NAND2, two NOR2, INVx2, NAND2) in
                            26
port word's bit    26       flop0, AO22, AOI22 and the port-held OAI22, with
                            skid_valid inverted from an existing hold buffer
================== ======== =====================================================

Each term is placed where its inputs can be tapped from strong drivers
(review item C1-4). The two queue entries' burst bits have only their flops'
QN pins as drivers, and no spare cell lies within 16 um of either flop, so
two of C0's buffers beside the flops are taken off their loads, which move to
those buffers' own drivers (an INVx2 and a BUFx5 of the same functions), and
buffer the two QN pins instead. Entry 0's logic loads move to its buffered
copy, whose QN ran at 80.6 ps in C0. No cell is added, removed, resized or
moved. The REPORT phase is decoded from phase bit 2 and the inverted bit 1,
both from BUFx2 copies, since bit 1's only true driver is an INVx1. Both of
the port register's load terms are taken after its hold buffer, since the
load before it left 3.4 ps of hold slack at FF to the new flop. Long new
nets are driven by a group's BUFx4 or INVx2.

A net that loses a pin, is new, or lies on M1 to M5 alone is routed again
whole on M2 to M5. A net that only gains pins and has wires above M5 keeps all
its wires and gets one branch on M2 to M5 to its new pins. The routing runs in
a session read from the patched DEF in which every other wire, and every wire
and via of a branched net but one, is held as special wiring; that one is the
branched net's wire on M2 to M5 nearest to the new pins, and it is the pin of a
scratch net that carries them, so the branch starts on it. The routed wires are
then spliced into the patched DEF (``eco/c1_splice.py``): a branch's segments
that run along the start wire are dropped, and the start wire is cut where the
branch meets it, so each net's wiring stays one tree, which the final stage
checks (``check_wiring``). The sign-off compares the result with C0's final DEF
under ``[frozen]``.


Revision D0
-----------

``hatvan_trs_d0`` is C1's function laid out anew in a smaller die, signed off
under ``signoff/hatvan_trs_d0.limits.toml``: C1's bars (B0's 10 ps of hold
uncertainty and 90 ps of data transition, the clocks, modes and port budgets,
both power goals of C0 and the cell ceiling) with one change, a die of at most
29,000 um2 instead of the fixed outline of A0 to C1 (36,028 um2). The outline
stays a 3:2 rectangle with the same pin sides, pin order and interface groups,
so D0 is a new footprint of the same block, not a drop-in for B0's.

D0's RTL is C1's exactly: C0's sources with ``eco/c1_rtl.patch`` applied to the
copies in ``build/c1`` (``make c1-sources``), under the macro ``TRS_C0``.
Synthesis of those copies (``make synth-c1``) is D0's netlist, so the two flags
and ID version 2 are ordinary logic and flops. D0's register map, cycle counts
(14,904 cycles a symbol at LANES = 2, against 16,000, and 2,404 cycles of filter
latency), memories, macro clock gates, register gates, eight scan chains and
modes are C1's, and C1's bench and cases judge it. D0's design file
``design_d0.json`` names the copies, C1's bench and C0's macro set. D0 draws
C1's mutants and carries C1's listed mutant miss (25 of 30). A0, B0, the grade,
C0 and C1 rebuild byte for byte: every layout setting of D0 is off in their
builds.

Outline
~~~~~~~

=========================== ====================== ======================
Figure                      A0 to C1               D0
=========================== ====================== ======================
Die (um)                    232.47 x 154.98        208.17 x 138.78
Die area                    36,028 um2             28,890 um2 (19.8 % less)
Core (um)                   225.99 x 150.66        201.69 x 134.46
Rows of 0.27 um             558                    498
Core area                   34,048 um2             27,119 um2
Margins                     3.24 um east and west, 2.16 um north and south
Starting utilization        51.4 % (C0), 53 %      64.6 %, reported
Final utilization bar       70 %                   85 %
=========================== ====================== ======================

The core is built from whole pairs of rows at 3:2 with C0's margins, and 498
rows is the largest such core under the goal: 500 rows would give 29,115 um2.
The trial (runs d01 to d05) routed in 498 rows with no overflow, so it gave no
reason for fewer. The final utilization bar, 85 % of the core (17,440 um2 of
cells beside 5,611.5 um2 of SRAMs), is held by the project's area check on
the final layout and by its floorplan check, which counts the taps too, on
the placed and final layouts; the floorplan check also holds the die under
29,000 um2 and the core at 498 rows. The starting utilization,
C1's 11,900 um2 of synthesized cells with the SRAMs in the core, is a reported
figure.

Area budget. C0's final layout holds 16,272 um2 of standard cells (6,965 um2 of
scan flops, 1,401 um2 of slew repair, 647 um2 of setup repair, 304 um2 of hold
buffers, 272 um2 of clock tree, 276 um2 of scan enable tree and 54 um2 of
spares), which would fill 80.7 % of D0's core. A denser placement shortens the
wires, so slew and setup repair shrink: D0's placement holds 15,453 um2 of
cells where C0's held 15,539 um2, and D0's final 16,285 um2 carries 49 um2
less slew repair and 36 um2 less setup repair than C0's, but 29 um2 more
clock tree (run d05).

Floorplan
~~~~~~~~~

The macros keep C0's arrangement, with places that follow the core's size:

================ ======================== ================== ========================
Macros           Place (D0)               Orientation, pins  Place (C0)
================ ======================== ================== ========================
u_sym_mem0 to 2  x 3.24, 30.48, 57.69;    MY, east           x 3.24, 30.46, 57.68;
                 y 2.16                                      y 2.16
u_sym_mem3 to 5  same x; y 94.61          MY, east           same x; y 110.78
u_acc_mem        (95.81, 103.01)          MY, east           (109.18, 119.18)
u_hist_mem       (124.19, 103.01)         R0, west           (137.53, 119.18)
u_coef_mem       (186.58, 103.01)         MY, east           (210.42, 119.18)
u_table_mem      (120.20, 2.16)           R0, west           (134.31, 2.16)
u_matrix_mem0    (154.49, 2.16)           MY, east           (172.73, 2.16)
u_matrix_mem1    (180.59, 2.16)           R0, west           (198.81, 2.16)
================ ======================== ================== ========================

Places are lower-left corners in um. The channels stay 10 um wide and the
halos 2 um. A symbol-store channel holds the macro's 138 pin registers (read
data, write data, address and enables, 50 um2 of scan flops) and the hold
buffers that its 74 inputs need (about five each, 22 um2), about 2 um of its
width at 85 %; the rest carries the wires from 138 pins into the band, and the
router's tightest spot in every trial run is the mouth of the first channel
(116 to 118 % of what detailed routing can fill, under 1 % of the die above
100 %), so a
narrower channel would crowd it further. The halos keep C0's rules (runs r06
and r07): rows 0.1 um short of a pin edge, 2 um elsewhere. Each macro not flush
with the west edge now also stands with its pin edge on an M5 track: in run
d01 the history RAM's edge fell 18 nm east of a track, and the router's first
via on each pin reached the RAM's supply pins, 48 nm inside the edge (119
violations).

Symbol store. The six macros stay in two rows of three, flush with the west,
north and south edges. The band between the rows is 50.46 um high (C0:
66.66 um), 46.45 um between the halos. The store's read data is registered
once after the macros (``u_corr.channel``) and again at the RB-record queue,
and every hop is planned at about 75 um or less. As placed (run d05, ``make
hops-d0``), the first hop is 27.0 to 91.2 um and the second 44.2 to 81.2 um:
the placer pulls the south row's first registers toward the band, 79.6 and
91.2 um from the first and third macros, and the third macro's second hop is
81.2 um. These miss the plan's figure; the paths keep about 700 ps of slack
at SS. Holding those registers in the channels (run d04) made the second hop
157 um, so it is not done. C0's hops were up to 94.8 and 118.4 um.

East half. The solver, its two matrix RAMs and the table RAM stay together on
the south edge, the matrix RAMs' pins facing each other across the solver, so
the column loop keeps its 14 stages beside their pins.

Pins. Each group keeps its edge and order. The 99 front-end pins stand in the
band between the symbol-store rows, centred and clear of the halos, at nine M4
tracks (0.432 um) from each other; ten tracks (0.48 um) would leave 97 places
in the band. Every other group keeps its share of its edge: the coefficient
port 45 to 95 % of the east edge from the south, the report port 55 to 90 % of
the north edge from the west, the clocks 48 to 52 % of the south edge with the
test inputs west of them and the resets and scan outputs east.

Power grid
~~~~~~~~~~

The grid keeps C0's layers and straps: M1 and M2 rails, M5 straps at 5.4 um
with a macro grid at 0.54 um over every SRAM, M6 straps 0.288 um wide, M7
0.544 um, M8 and M9 2.0 um at 7 um, and the M9 straps are the block's supply
pins. The bumps stay 16 um pads on a 50 um grid for each rail, VSS half a pitch
off VDD, centred on the die: D0 has 8 a rail (C0: 12). The same power on 80 %
of the area raises the current density by about a quarter; the grid is
designed for 1.6 % of static drop against the 2 % limit. The drop is estimated
at placement with the sign-off's power model (``make power-estimate-d0``) and
read by the sign-off over the whole workload and over the last filter design
(``signoff/hatvan_trs_d0_window.toml``, ``make signoff-window-d0``), as for C0.

Spare cells
~~~~~~~~~~~

D0 carries C0's 28 spare groups (eleven gates, two scan flops and a tie cell a
group, 392 cells), tied off, dont_touch and with their flops in the chains of
their nearest flops. One group stands at the centre of each of three register
clusters (``d0/spare_clusters.tcl``): the coefficient port's stream registers,
the report port's and the register readback's shadow registers. The other 25
stand on a grid over the rows, its pitch lowered from 28 um until 25 points lie
clear of the macros' keep-outs (24.22 um in D0). The placement stage reports
each cluster's distance to its nearest group (run d05: 2.0, 2.5 and 2.5 um).

Flow
~~~~

D0 has its own design file, configuration (``signoff/hatvan_trs_d0.toml``),
build folder (``build/d0``) and layout settings (``d0/floorplan.mk``), which
the flow's stages read from make's command line; ``make signoff-d0`` builds it
from an empty folder. Global placement pads every cell by two sites on each
side at a density target of 0.80, so that it sees the final density, since
repair, the clock tree and hold buffers add about 800 um2 after it. The route
stage starts detailed routing only with no overflow and setup of -25 ps or
better on the global routes. D0 ends with B0's ECO stage, as C0 does. The own
checks are C0's (area and Vt shares, clock slew and insertion, macro lead and
macro gates, SRAM input slew and hold, scan shift, the four-state check with
C1's flag registers named), the floorplan check with D0's figures on the final
layout, and equivalence of the placed and final netlists against C1's RTL.

Revision E0
-----------

``hatvan_trs_e0`` is D0 with another memory set, signed off under
``signoff/hatvan_trs_e0.limits.toml``: D0's bars (B0's 10 ps of hold
uncertainty and 90 ps of data transition, the clocks, modes and port budgets,
C0's two power goals, the cell ceiling and a die of at most 29,000 um2) with
the power assumed for the new macro. The six ``fakeram_256x64`` of the symbol
store become three ``fakeram_256x128``, one a slot. Requirement 2's memories
bind A0 to D0, which keep them; E0's memory set is what defines this
derivative, as D0's outline defined D0.

=============================== ======================= =======================
Figure                          D0                      E0
=============================== ======================= =======================
Symbol-store macros             6 x fakeram_256x64      3 x fakeram_256x128
Store macro size                16.72 x 42.0 um         16.72 x 84.0 um
Signal pins a store macro       139                     267
Macros in the block             12                      9
Macro clock pins                17                      14
Macro area                      5,611.5 um2             5,611.5 um2
Macros feeding the RB records   6                       3
=============================== ======================= =======================

A slot's records are read from one macro instead of two, so the store's fan-in
into the RB-record queue falls from six macros to three and the multiplexer
that swapped a slot's two words by the pair's parity goes. Everything else is
D0's: C1's function and register map, the cycle counts (14,904 cycles a
symbol at LANES = 2 and 2,404 cycles of filter latency), the other six
macros, the macro and register clock gates, the eight scan chains, the
modes, D0's die (208.17 x 138.78 um, 498 rows), pin sides and pin order, grid
layers, bump grid and spare groups. C1's bench and cases judge E0 unchanged.
A0, B0, the grade, C0, C1 and D0 rebuild byte for byte.

E0's RTL is C1's copies (``make c1-sources``) with three of E0's own files in
their place (``e0/rtl``): the correlator ``trs_corr.sv`` with the store's
writer, reader and address path changed, the top ``hatvan_trs.sv`` with the
three instances, and the wrapper ``trs_sram_256x128.sv`` with its macro clock
gate, as C0's wrappers have. ``make e0-sources`` writes the set to
``build/e0/rtl``, and ``design_e0.json`` names it with C1's bench and E0's
macro set. ``sim/macros/fakeram_256x128.sv`` models the macro from its LEF
pins and Liberty timing: one port, a write leaves the read data unchanged, no
bit mask. E0's netlist is synthesized afresh.

Store organization
~~~~~~~~~~~~~~~~~~

A slot holds up to 137 RB pairs (NUM_RB is 1 to 273) of three 64-bit words,
RB ``2q``'s 96 bits, then RB ``2q + 1``'s. In the 128-bit rows, pair ``q``'s
first two words take row ``q`` and the third words of pairs ``2r`` and
``2r + 1`` take row ``170 + r``:

================ ============================= ==========================
Row              Bits 63:0                     Bits 127:64
================ ============================= ==========================
``q``            word ``3q`` (pair bits 63:0)  word ``3q + 1`` (127:64)
``170 + r``      word ``3(2r) + 2`` of pair    word ``3(2r + 1) + 2`` of
                 ``2r`` (191:128)              pair ``2r + 1``
================ ============================= ==========================

Starting the third-word rows at 170 keeps D0's capacity of 170 pairs, so E0
stores every RB count exactly where C1 can. At 137 pairs a slot uses rows 0 to
136 and 170 to 238. The macro has no bit mask, so every write is a whole row.

Every pair runs both write phases, a pair of one RB too, whose upper RB is
written as 0 as in C1. Phase 0 of pair ``q`` writes row ``q``. Phase 1 writes
row ``170 + floor(q/2)`` when ``q`` is odd or ``q`` is the symbol's last pair;
otherwise the writer keeps the third word in a 64-bit held register, and the
odd pair that follows writes both halves in its phase 1. When the last pair is
even, the other half of its row is never read, and it takes whatever the held
register contains; no logic clears it. The four RB-count classes differ only in
the last write:

================ ============= ========== =========================================
NUM_RB           Last pair     RBs in it  Last phase-1 write
================ ============= ========== =========================================
4k + 1           even, ``2k``  1          low half at the end item, high half unused
4k + 2           even, ``2k``  2          low half at the end item, high half unused
4k + 3           odd           1          both halves, the low one from the held word
4k               odd           2          both halves, the low one from the held word
================ ============= ========== =========================================

In classes 4k + 2 and 4k + 3 the last row carries a held word of real data.
In class 4k + 2 the last pair is complete before the symbol's end item
arrives, so its phase 1 first keeps the word like any even pair, and the end
item then issues the pair's row write as the last write. That write takes a
cycle that no read wants, so the reads keep their cycles. The slot is marked
stored only after the last pair's phase-1 write, since the symbol's drain waits
for the writer. A slot whose writing is cut by a reset, an abort or a dropped
symbol stays invalid, and the held word goes with it, as in D0.

Reads keep D0's two phases: phase 0 reads row ``q`` (words ``3q`` and
``3q + 1``), phase 1 reads row ``170 + floor(q/2)`` and takes the half by
``q``'s parity. A pair still takes two read cycles a slot, so the correlator's
schedule, read latency and cycle counts stay C1's.

The write slot is the oldest symbol's, which the lag-3 correlation still reads
pair by pair. Row ``q`` is written only after pair ``q`` has been read, and a
third-word row only after the reader has issued the reads of both its pairs
that it issues at all. The held word makes that order hold, since an odd
pair's writes follow its reads. The writer waits only on reads that are
issued: past the burst's last stored pair nothing is read, and a third-word row
whose second pair is never read waits only for the first. A cycle carries a
write or reads, never both, as in D0.

Power assumed
~~~~~~~~~~~~~

The requirements give 2.5 mW for a 256x64, 1.2 mW for a 256x32 and no figure
for a 256x128. The kit's Liberty gives the 256x128 the same clock-pin energy
per access as the 256x64, so it cannot scale the figure. The requirements' own
figures double with the word width at 256 words (1.2 to 2.5 mW, a factor of
2.08), so E0 assumes 2.5 x 2.08 = 5.2 mW for each 256x128. This is an
estimate. The store's assumed power becomes 15.6 mW on the same macro area,
against D0's 15 mW, so the drop analysis is no less conservative than D0's.

Floorplan
~~~~~~~~~

D0's die, core, rows, margins and the other six macros' places are kept. The
three store macros stand in one row in D0's three columns and channels (x =
3.24, 30.48 and 57.69 um, 10 um channels, 10.5 um from a pin edge to the next
macro). Two arrangements were placed side by side in the trial (runs e01 and
e02, on an interim RTL that differs from the final one only in the writer's
row-data path):

* flush north (y 52.62 to 136.62 um), each macro turned R180, so that its
  address, enable and clock pins (y 53.0 to 58.2 um) face south toward the
  clock root and its read data leave at y 100.0 to 136.6 um toward the
  accumulator RAM, with the front-end pins in the band south of the store;
* flush south (y 2.16 to 86.16 um), each macro MY with those pins north (y
  80.6 to 85.8 um) and its read data at y 2.2 to 38.8 um, with the front-end
  pins in the band north of the store.

=================================== ===================== =====================
At placement (8 repair iterations)  e01, north            e02, south
=================================== ===================== =====================
Cells, area                         111,870, 16,016.7 um2 93,950, 15,373.0 um2
Setup repair buffers                24,116                152
Setup at SS, ideal clocks           +42.4 ps              +49.3 ps
Hop 1, hop 2 (longest)              47.7 um, 128.5 um     31.4 um, 95.7 um
Global route usage, overflow        21.4 %, none          20.9 %, none
Tightest spot, die above 100 %      119 %, 2.0 %          121 %, 1.8 %
Global route wire                   758,142 um            742,286 um
5 um bins above 90 % density        52                    14
Drop estimate VDD, VSS              0.54 %, 0.89 %        0.84 %, 0.63 %
=================================== ===================== =====================

The south arrangement is the choice (``E0_STORE_ARRANGEMENT = south``). Its
RB-record queue settles level with the read pins in the south-west, so both
hops are shorter, and its placement needed no buffering pass in setup repair,
where the north one inserted 24,116 buffers after an early iteration missed by
less than 1 ps. The drop estimates are alike and both stay under the grid's
1.6 % design figure. The hops still miss the plan's "about 75 um" on the
second hop (up to 95.7 um); these paths keep about 670 ps of slack at SS.
The tightest global-route spot of both lies at the middle macro's pin edge,
where 267 pins meet the channel, not at a channel's mouth as in D0.

The 99 front-end pins keep their edge and order and move from the middle of
the west edge to the band north of the store, between the store's halo and
the core's north edge (48.46 um), centred in it at nine M4 tracks (42.36 um).
The other groups keep D0's shares of their edges, but the pin placer moved
them along the edges: against release 1.6's D0 (run d07) ``rpt_last`` by
32.0 um to the west end of its group, ``clk_core`` by 5.2 um and the other
pins by up to 4.3 um (release 1.5's runs e05 and d05: up to 13.4 um, on
``rst_core_n``), so E0's footprint differs from D0's in those positions too
(the plan asked for the front-end pins alone).

Clock tree and margin
~~~~~~~~~~~~~~~~~~~~~

The tree reaches 14 macro clock pins on nine macros through their gates (D0:
17 on twelve). D0's worst path, the solver's scale stage (``u_chol.u_scale``,
final add), lost setup margin to skew between two register gates' branches:
the tree builder groups clock gates by place alone, and its cut between two
level-4 subtrees ran through the north end of the stage, so one capturing gate
(of 26) hung on the neighbouring subtree and the two branches parted about
148 ps above their registers. The sign-off read 54.2 ps between the branches,
36.7 ps after the common path's credit; most of it is the early and late
derates on the levels that the branches do not share. C0 has the same split
on the same pair (35.1 ps), and its path kept +60.3 ps because its data path
was 42 ps shorter (943 against 985 ps), so D0's loss against C0 came mostly
from the data path, not from a new skew.

E0 removes the cause. ``CTS_UNIT_BRANCHES`` (``flow/cts.tcl``) gives the clock
gates of named units a branch of their own: after the tree is built, the gates
whose registers all lie in the units are found by register name, one tree
buffer is added on the net of the builder's buffer above most of them, at the
same depth, with leaves of the builder's own size that drive only those gates,
and the builder's cells whose loads changed are sized again so that the other
loads keep their mean arrival. The branch's buffer stands at the centre of its
leaves, so that their inputs' slew stays inside the clock check's 60 ps: in
run e09 they take 40.8 to 46.1 ps at SS after routing, and the branch
buffer's own input 55.0 ps. E0 names the reciprocal square root and the
scale stage together (44 gates on eight leaves): the scale alone pulled the
stage early against the reciprocal square root, whose partial products then
lost 9 ps. Setup repair aims 45 ps above zero at placement, after the tree and
after global route (``E0_SETUP_MARGIN``), since the spread of the detailed
routes alone moved the worst path by 15 to 30 ps between trial runs.

The macro clock gates' feed buffers are RVT in E0 (``BUFx6f_ASAP7_75t_R``):
with C0's LVT feed the store's macros, tapped from the south-west, led their
registers by up to 44.1 ps at SS (run e04), over the 43 ps budget of the
clock check.

Power grid, spare cells and flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0's layers, straps and bumps (8 a rail) are kept, with the macro grid over
each 256x128, so the sign-off's supply points are D0's (``make
pad-sources-e0`` writes the same list). The drop is estimated at placement
with the sign-off's power model and read by the sign-off over the whole
workload and over the last filter design (``signoff/hatvan_trs_e0_window.toml``,
C0's window, since E0 keeps C1's cycle counts and port behaviour).

D0's 28 spare groups stay: one at each of the three register clusters of
``d0/spare_clusters.tcl``, and 25 on a grid over the rows clear of the macros'
keep-outs, which in E0 no longer reaches into a band between store rows (the
pitch came down from 28 to 25.84 um). The placement stage reports each
cluster's distance to its nearest group (run e05: 1.9, 2.5 and 2.4 um).

E0 has its own design file, configuration (``signoff/hatvan_trs_e0.toml``),
build folder (``build/e0``, with the RTL copies in ``build/e0_sources``) and
layout settings (``e0/floorplan.mk``); ``make signoff-e0`` builds it from an
empty folder and ends with B0's ECO stage, which in E0 holds its frozen cells
locked through the repair (``B0_LOCK_FROZEN``): in run e03 the repair's
buffering beside the dense channel registers shifted one register by two
sites. The own checks are D0's with E0's figures in the floorplan check
(nine macros, the store's places and orientation, the band beside the store),
the port-log comparison with C1, and equivalence of the placed and final
netlists against E0's RTL.


.. include:: spec/internal.rst

.. include:: spec/cdc.rst

.. include:: spec/control.rst

.. include:: spec/corr.rst

.. include:: spec/acc.rst

.. include:: spec/spread.rst

.. include:: spec/cov.rst

.. include:: spec/chol.rst

.. include:: spec/model.rst
