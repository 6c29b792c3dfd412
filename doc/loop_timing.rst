Column loop timing
==================

The column step of the Cholesky factorization is the block's dependent loop.
From the cycle P in which a pivot becomes final, its column's first scaled
entry is written at P + 14 at the latest (Hatvan-TRS specification, Solver
loop, and Cholesky solver, Column loop). The cycle count is fixed by the RTL
and is checked on every column of every simulation by the assertion
``pivot_to_first_entry``. What the layout decides is the margin of each
register-to-register stage within its one cycle of ``clk_core`` (1,111 ps,
35 ps of setup and 5 ps of hold uncertainty, 5 % derates). The pivot job's own
slots, from issue in X to the result in P = X + 6, pass through the
working-matrix register files and the complex multiply, so they are part of
the loop too.

``make loop-timing`` runs ``scripts/loop_timing.tcl`` on the final database,
once at the slow corner for setup and once at the fast corner for hold, each
session with that corner's sign-off parasitics and the functional
constraints. Stages are found by instance name under ``u_chol`` and
``u_matrix_mem*``, and each row is the worst path into the stage's registers
at their functional data pins. The last row takes the scan inputs of the
solver's registers instead, because the chain hops share those flops.
The tables give A0 as laid out in release 1.6 (run r16), on which the target
took about 7 s a corner with 3 threads. The sections below give release 1.6's
B0 (run b0_r16), C0 (run c04) and E0 (run e07). C1, D0 and the 1 GHz grade
were not timed on their release 1.6 layouts, so they keep the figures of runs
c14, d05 and g04, which do not describe release 1.6's build.
Names drop the ``u_chol.`` prefix and the register suffix that synthesis
adds. The Ends column is the cycle in which the stage's registers hold their
result. The script stops with an error when a name pattern matches no
register or a stage has no timed path, and it was seen to do both on edited
copies.

Setup at SS
-----------

================================== ========== ======= ================================== ==================================
Stage                              Ends       Slack   Start                              End
================================== ========== ======= ================================== ==================================
issue                              X          122.8   ``u_issue.vec_step[0][0]``         ``u_issue.mtx_raddr[4]``
register-file read address         X + 1      751.7   ``u_issue.mtx_raddr[6]``           ``u_matrix_mem1.u_ram/raddr_in``
register-file read data            X + 2      495.3   ``u_matrix_mem0.u_ram``            ``operand_b_re[16]``
complex multiply, partial products X + 3      34.9    ``operand_a_re[1]``                ``u_cmul.ri_low[34]``
complex multiply, final add        X + 4      56.6    ``u_cmul.ii_low[25]``              ``u_cmul.p_re[46]``
accumulator                        X + 5      78.1    ``acc_im_low[0]``                  ``acc_im_high[23]``
job result                         P + 1      103.7   ``acc_im_low[18]``                 ``u_scale.queue[1][46]``
pivot clamp                        P + 2      665.3   ``u_rsqrt.pivot_reg[25]``          ``u_rsqrt.clamp``
normalize                          P + 3      466.5   ``u_rsqrt.clamped[16]``            ``u_rsqrt.normalized[21]``
seed table                         P + 4      247.0   ``u_rsqrt.normalized[14]``         ``u_rsqrt.seed[3]``
Newton multiplies                  P + 5..10  32.9    ``u_rsqrt.u_scaled.product[32]``   ``u_rsqrt.u_correction.high_part``
Newton round                       P + 11     121.2   ``u_rsqrt.u_correction.product``   ``u_rsqrt.mantissa[23]``
scale, partial products            P + 12     35.3    ``u_scale.queue[0][36]``           ``u_scale.u_scale_im.low_part``
scale, final add                   P + 13     48.7    ``u_scale.u_scale_re.low_part``    ``u_scale.u_scale_re.product[47]``
write back                         P + 14     204.8   ``u_scale.u_scale_im.product[21]`` ``write_data[1][2]``
register-file write                P + 15     745.7   ``write_addr[1][4]``               ``u_matrix_mem1.u_ram/waddr_in``
scan chain hops                    -          658.8   ``fetch_mem``                      ``fetch_b_index[2]``
================================== ========== ======= ================================== ==================================

Hold at FF
----------

================================== ========== ======= ================================== ==================================
Stage                              Ends       Slack   Start                              End
================================== ========== ======= ================================== ==================================
issue                              X          28.1    ``u_issue.factor_col[2]``          ``u_issue.slot_col[2]``
register-file read address         X + 1      17.3    ``u_issue.mtx_raddr[1]``           ``u_matrix_mem0.u_ram/raddr_in``
register-file read data            X + 2      178.0   ``u_matrix_mem1.u_ram``            ``row_im[5][0]``
complex multiply, partial products X + 3      27.3    ``operand_a_re[0]``                ``u_cmul.ri_high[0]``
complex multiply, final add        X + 4      49.7    ``u_cmul.rr_high[30]``             ``u_cmul.p_re[47]``
accumulator                        X + 5      28.8    ``u_cmul.p_im[0]``                 ``acc_im_low[0]``
job result                         P + 1      18.5    ``result_exponent[0]``             ``u_scale.queue[3][0]``
pivot clamp                        P + 2      42.9    ``u_rsqrt.pivot_reg[17]``          ``u_rsqrt.clamped[17]``
normalize                          P + 3      43.5    ``u_rsqrt.clamped[13]``            ``u_rsqrt.normalized[21]``
seed table                         P + 4      51.5    ``u_rsqrt.normalized[21]``         ``u_rsqrt.seed[10]``
Newton multiplies                  P + 5..10  30.9    ``u_rsqrt.u_correction.high_part`` ``u_rsqrt.u_correction.product``
Newton round                       P + 11     26.5    ``u_rsqrt.u_correction.product``   ``u_rsqrt.mantissa[0]``
scale, partial products            P + 12     49.8    ``u_scale.queue[0][39]``           ``u_scale.u_scale_im.high_part``
scale, final add                   P + 13     34.8    ``u_scale.u_scale_im.high_part``   ``u_scale.u_scale_im.product[35]``
write back                         P + 14     37.7    ``u_scale.row[1][3]``              ``u_issue.written_row[3]``
register-file write                P + 15     14.4    ``write_data[0][1]``               ``u_matrix_mem0.u_ram/wdata_in``
scan chain hops                    -          9.1     ``acc_im_low[1]``                  ``snap_im[1]``
================================== ========== ======= ================================== ==================================

Bit indices are left out where a name would not fit. The script's log gives
every start and end point in full.

Least margin
------------

Setup is tightest in the Newton multiplies of the reciprocal square root
(P + 5 to P + 10, 32.9 ps), on a path from ``u_rsqrt.u_scaled.product[32]`` to
``u_rsqrt.u_correction.high_part[21]`` through nine full-adder cells and two
majority cells. In the sign-off's report of the same path the capture register
is clocked 39.1 ps before the launch register, and clock reconvergence gives
31.6 ps of that back. The partial products of the complex multiply (34.9 ps)
and of the scaling multiply (35.3 ps) come next. The block's worst setup path
in the sign-off (+32.6 ps at SS) lies outside the loop, in the input unit
(``u_input.u_stream``). The accumulator closes its one-cycle feedback with
78.1 ps to spare.

Functional hold is least at 14.4 ps, on the register-file write, with the
register-file read address and the job result close behind (17.3 and 18.5 ps).
The scan chain's hops into the solver's registers are shorter. The least of
them is 9.1 ps, into ``snap_im[1]``, which is also the block's worst hold in
the sign-off (+9.1 ps at FF).

B0 raises hold uncertainty from 5 to 10 ps and adds 97 cells, 17 of them
hold buffers, to A0's layout. ``make loop-timing-b0`` on release 1.6's B0
(run b0_r16, B0's final database with B0's sign-off parasitics, about 6 s a
corner) gave r16's setup figures but for four rows, each within 1.1 ps (issue
122.7 ps, accumulator 78.5 ps, pivot clamp 665.2 ps and Newton round
120.1 ps), so the least setup stays 32.9 ps on the Newton multiplies. Every
functional hold figure at FF is 5.0 ps below r16's (5.1 ps on the Newton
multiplies), the added uncertainty, so the least functional hold is 9.4 ps on
the register-file write. The least scan chain hop is 6.2 ps, from
``u_rsqrt.column_reg[0]`` into ``multiply_mantissa[0][15]``. The hop into
``snap_im[1]``, r16's least, no longer shows because the ECO put one of its
hold buffers on it. The block's worst hold in B0's sign-off (+5.8 ps at FF)
lies outside the loop, in a correlator lane.

Speed grade 1 GHz
-----------------

At 1,000 ps every path with less than 111 ps of slack in A0 would fail, and
eight of the loop's stages did in the feasibility trial on release 1.0's
database (run record g01, -38.7 to -75.4 ps before repair). The trial
brought them to -2.6 ps at worst by threshold voltage and size alone, so the
loop's RTL is unchanged. The grade's own layout meets every stage.
``make loop-timing-1ghz`` ran the same script on the grade's final database of
run g04 with its sign-off parasitics and
``constraints/hatvan_trs_1ghz_func.sdc`` (10 ps of hold uncertainty). The
grade's release 1.6 layout (run g05) was not timed, because its sign-off did
not run, so this section gives g04's figures beside A0's of run r14, and they
do not describe release 1.6's build.

================================== ================ ============ ============ ============
Stage                              Ends             Setup SS     Setup SS     Hold FF
                                                    A0 (r14)     grade        grade
================================== ================ ============ ============ ============
issue                              X                127.5        80.5         33.3
register-file read address         X + 1            789.8        628.1        13.5
register-file read data            X + 2            471.5        365.0        169.6
complex multiply, partial products X + 3            56.9         28.4         36.0
complex multiply, final add        X + 4            72.5         38.3         38.8
accumulator                        X + 5            79.7         36.6         30.6
job result                         P + 1            75.7         102.2        18.4
pivot clamp                        P + 2            636.2        519.2        41.4
normalize                          P + 3            446.3        339.7        49.5
seed table                         P + 4            247.1        163.2        58.1
Newton multiplies                  P + 5..10        42.5         20.5         23.3
Newton round                       P + 11           81.3         77.5         44.2
scale, partial products            P + 12           48.4         28.1         36.1
scale, final add                   P + 13           58.3         66.7         32.8
write back                         P + 14           222.0        156.3        32.1
register-file write                P + 15           752.2        618.4        16.3
scan chain hops                    -                808.1        674.3        10.1
================================== ================ ============ ============ ============

Setup is now tightest in the Newton multiplies (P + 5 to P + 10, 20.5 ps,
from ``u_rsqrt.u_scaled.product[30]`` to ``u_rsqrt.u_correction.high_part``),
ahead of the scaling multiply's partial products (28.1 ps) and the complex
multiply's (28.4 ps). The accumulator's one-cycle feedback keeps 36.6 ps, 43.1
ps less than in r14. On run g03, with the first grid, the complex multiply's
partial products were least (18.1 ps) and the Newton multiplies kept 34.6 ps:
the stages move by up to 15 ps between layouts. The block's worst setup path
lies outside the loop, on the report port (+19.1 ps at sign-off on g04). Hold
at FF, with 10 ps of uncertainty, is least on the scan chain's hops (10.1 ps,
into ``vec_re[1][3][0]``) and on the register-file read enable (13.5 ps).

Revision C0
-----------

``make loop-timing-c0`` on release 1.6's C0 database (run c04) and its
sign-off parasitics, at 1,111 ps under B0's constraints, took about 5 s a
corner. C0 gates the solver's multiply, scale and Newton registers behind
their stage's valid, so most of the loop's registers now sit behind clock
gates:

=================================== ================= ========== ========
Stage                               Cycle             Setup SS   Hold FF
=================================== ================= ========== ========
issue                               X                 +109.0     +33.0
register-file read address          X + 1             +738.4     +17.5
register-file read data             X + 2             +491.3     +173.9
complex multiply, partial products  X + 3             +47.0      +19.7
complex multiply, final add         X + 4             +51.7      +38.5
accumulator                         X + 5             +50.8      +18.8
job result                          P + 1             +97.7      +15.7
pivot clamp                         P + 2             +619.9     +27.9
normalize                           P + 3             +501.1     +33.7
seed table                          P + 4             +222.4     +61.4
Newton multiplies                   P + 5 to P + 10   +58.0      +20.0
Newton round                        P + 11            +114.0     +34.5
scale, partial products             P + 12            +35.2      +46.0
scale, final add                    P + 13            +64.3      +28.8
write back                          P + 14            +204.8     +28.4
register-file write                 P + 15            +751.6     +13.9
scan chain hops                     \-                +848.5     +8.2
=================================== ================= ========== ========

The loop's least setup slack is +35.2 ps on the scale's partial products
(from ``u_scale.queue[0][37]`` to ``u_scale.u_scale_re.high_part[26]``), with
the complex multiply's partial products and the accumulator next (+47.0 and
+50.8 ps). The block's worst path at SS in the sign-off (+32.4 ps) lies
outside the loop, in the spread estimator's divider. Hold at FF is least on a
scan chain hop (+8.2 ps, into ``write_addr[1][0]``), the block's worst hold in
the sign-off too, and on the register-file write (+13.9 ps). Run c03 of
release 1.5 had kept +51.1 ps on the same stage.

Revision C1
-----------

C1's patch moves no cell and reroutes none of the loop's nets, so only the
coupling of its new wires reaches the loop. C1's release 1.6 layout (run
c16, patched on c04) was not timed, because its sign-off had not ended, so its
figures are those of run c14 (release 1.3's C1 database, patched on c03) and
do not describe release 1.6's build. ``make loop-timing-c1`` on c14 came
within 0.2 ps of c03 on every row. Its closest stage was the scale's partial
products (+51.1 ps at SS), and its closest hold a scan chain hop (+7.8 ps at
FF).

Revision D0
-----------

``make loop-timing-d0`` on run d05's final database and its sign-off
parasitics, at 1,111 ps under B0's constraints, the RTL being C1's (C0's
gating). D0's release 1.6 layout (run d06) was not timed, because its
sign-off did not run, so the figures below are d05's and do not describe
release 1.6's build:

=================================== ================= ========== ========
Stage                               Cycle             Setup SS   Hold FF
=================================== ================= ========== ========
issue                               X                 +154.9     +23.7
register-file read address          X + 1             +736.6     +20.4
register-file read data             X + 2             +437.2     +177.1
complex multiply, partial products  X + 3             +32.3      +24.5
complex multiply, final add         X + 4             +61.5      +20.7
accumulator                         X + 5             +55.3      +31.6
job result                          P + 1             +97.8      +22.0
pivot clamp                         P + 2             +552.8     +47.6
normalize                           P + 3             +561.4     +40.5
seed table                          P + 4             +229.2     +47.6
Newton multiplies                   P + 5 to P + 10   +40.1      +21.0
Newton round                        P + 11            +172.3     +23.0
scale, partial products             P + 12            +38.2      +49.6
scale, final add                    P + 13            +28.3      +18.8
write back                          P + 14            +207.5     +27.7
register-file write                 P + 15            +729.4     +12.7
scan chain hops                     \-                +844.6     +9.3
=================================== ================= ========== ========

The loop's least setup slack is +28.3 ps on the scale's final add, the
block's worst path at SS in the sign-off (+28.5 ps), and the scale's partial
products and the complex multiply's follow (+38.2 and +32.3 ps). The plan
asked the east half to keep C0's +51 ps; D0 keeps 23 ps less, with the same
macro arrangement on a 10.8 % narrower core. On that path the capture
register's clock, behind its own register gate, arrives 54 ps before the
launch register's in the sign-off's report (220.6 against 274.8 ps at SS),
36.7 ps after the common path's credit. C0 has the same split between the
same two gates (35.1 ps), so the skew is not what D0 lost: its data path is
42 ps longer than C0's (985 against 943 ps), and that is most of the loss.
Revision E0 gives the stage's gates a branch of their own (Hatvan-TRS
specification, Revision E0). Hold at FF is least on a scan chain hop (+9.3 ps)
and on the register-file write (+12.7 ps).

Revision E0
-----------

``make loop-timing-e0`` on release 1.6's E0 database (run e07) and its
sign-off parasitics, at 1,111 ps under B0's constraints, with the solver's
reciprocal square root and scale stages on a clock branch of their own and
setup repair aiming at +45 ps (Hatvan-TRS specification, Revision E0):

=================================== ================= ========== ========
Stage                               Cycle             Setup SS   Hold FF
=================================== ================= ========== ========
issue                               X                 +106.0     +24.6
register-file read address          X + 1             +735.8     +16.8
register-file read data             X + 2             +435.1     +175.2
complex multiply, partial products  X + 3             +77.0      +29.2
complex multiply, final add         X + 4             +82.5      +20.7
accumulator                         X + 5             +76.5      +37.0
job result                          P + 1             +89.3      +11.5
pivot clamp                         P + 2             +631.9     +23.7
normalize                           P + 3             +513.3     +56.4
seed table                          P + 4             +204.8     +74.7
Newton multiplies                   P + 5 to P + 10   +69.7      +21.2
Newton round                        P + 11            +159.4     +29.7
scale, partial products             P + 12            +66.5      +53.3
scale, final add                    P + 13            +64.6      +18.5
write back                          P + 14            +193.2     +38.5
register-file write                 P + 15            +740.7     +11.0
scan chain hops                     \-                +785.9     +7.9
=================================== ================= ========== ========

The loop's least setup slack is +64.6 ps on the scale's final add, with the
scale's partial products and the Newton multiplies next (+66.5 and +69.7 ps);
the block's worst path at SS in the sign-off is +64.9 ps. Hold at FF is least
on a scan chain hop (+7.9 ps) and on the register-file write (+11.0 ps).

Caveats
-------

The three rows that pass through a register file (X + 1, X + 2 and P + 15)
rest on its typical-only view and are estimates. The slacks come from the
layout tool's timer, not from the sign-off command. On A0's Newton multiply
path the sign-off reads 33.0 ps at SS, 0.1 ps more than this timer. Not run:
the typical corner, the ``shift`` mode, and setup at FF and hold at SS.
