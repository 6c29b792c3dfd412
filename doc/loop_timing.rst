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
B0 (run b0_r16), the 1 GHz grade (run g06), C0 (run c04), C1 (run c16), D0
(run d07) and E0 (run e07).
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
``make loop-timing-1ghz`` ran the same script on the grade's release 1.6
database (run g06) with its sign-off parasitics and
``constraints/hatvan_trs_1ghz_func.sdc`` (10 ps of hold uncertainty). A0's
column is run r16's, from the tables above.

================================== ================ ============ ============ ============
Stage                              Ends             Setup SS     Setup SS     Hold FF
                                                    A0 (r16)     grade (g06)  grade (g06)
================================== ================ ============ ============ ============
issue                              X                122.8        69.5         22.7
register-file read address         X + 1            751.7        633.0        15.0
register-file read data            X + 2            495.3        369.1        175.9
complex multiply, partial products X + 3            34.9         30.2         29.6
complex multiply, final add        X + 4            56.6         22.6         48.0
accumulator                        X + 5            78.1         33.6         26.8
job result                         P + 1            103.7        73.5         19.5
pivot clamp                        P + 2            665.3        510.7        30.5
normalize                          P + 3            466.5        391.5        47.3
seed table                         P + 4            247.0        154.2        40.0
Newton multiplies                  P + 5..10        32.9         26.2         19.9
Newton round                       P + 11           121.2        59.1         20.9
scale, partial products            P + 12           35.3         20.2         30.1
scale, final add                   P + 13           48.7         38.4         22.1
write back                         P + 14           204.8        141.3        32.8
register-file write                P + 15           745.7        621.1        12.7
scan chain hops                    -                658.8        593.0        9.0
================================== ================ ============ ============ ============

Setup is tightest in the scale's partial products (P + 12, 20.2 ps, from
``u_scale.queue[0][36]`` to ``u_scale.u_scale_im.low_part[23]``), the block's
worst path in the grade's sign-off too, which reads it at +20.6 ps. The
complex multiply's final add (22.6 ps) and the Newton multiplies (26.2 ps)
come next; the accumulator's one-cycle feedback keeps 33.6 ps, 44.5 ps less
than in r16. Between the grade's layouts the least stage moves: g04's was the
Newton multiplies (20.5 ps) and g03's the complex multiply's partial products
(18.1 ps), so the stages move by some 15 ps from one layout to the next. Hold
at FF, with 10 ps of uncertainty, is least on a scan chain hop (9.0 ps, into
``row_im[8][12]``), the grade's worst hold in its sign-off (+9.0 ps), and on
the register-file write (12.7 ps).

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
coupling of its new wires reaches the loop. ``make loop-timing-c1`` on
release 1.6's C1 database (run c16, patched on c04) and its sign-off
parasitics gave C0's table above on every row, start and end points included
(the two logs' stage lines compared equal): the closest stage is the scale's
partial products (+35.2 ps at SS) and the closest hold a scan chain hop
(+8.2 ps at FF).

Revision D0
-----------

``make loop-timing-d0`` on release 1.6's D0 database (run d07) and its
sign-off parasitics, at 1,111 ps under B0's constraints, the RTL being C1's
(C0's gating):

=================================== ================= ========== ========
Stage                               Cycle             Setup SS   Hold FF
=================================== ================= ========== ========
issue                               X                 +61.4      +26.0
register-file read address          X + 1             +747.3     +18.7
register-file read data             X + 2             +468.9     +168.3
complex multiply, partial products  X + 3             +40.1      +28.9
complex multiply, final add         X + 4             +50.8      +27.6
accumulator                         X + 5             +31.2      +26.4
job result                          P + 1             +36.5      +22.9
pivot clamp                         P + 2             +621.9     +46.0
normalize                           P + 3             +569.0     +43.2
seed table                          P + 4             +198.3     +84.0
Newton multiplies                   P + 5 to P + 10   +29.1      +19.0
Newton round                        P + 11            +47.8      +33.4
scale, partial products             P + 12            +34.7      +51.1
scale, final add                    P + 13            +41.9      +20.9
write back                          P + 14            +204.6     +21.8
register-file write                 P + 15            +752.1     +15.1
scan chain hops                     \-                +806.3     +7.9
=================================== ================= ========== ========

The loop's least setup slack is +29.1 ps on the Newton multiplies (from
``u_rsqrt.u_square.product[15]`` to ``u_rsqrt.u_scaled.high_part[25]``), with
the accumulator's one-cycle feedback and the scale's partial products next
(+31.2 and +34.7 ps). The block's worst path at SS in the sign-off (+22.1 ps)
lies outside the loop. Run d05 of release 1.5 had been least on the scale's
final add (+28.3 ps), which d07 keeps at +41.9 ps: the stages move by some
15 ps between layouts. Hold at FF is least on a scan chain hop (+7.9 ps, into
``u_rsqrt.clamped[8]``) and on the register-file write (+15.1 ps).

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
