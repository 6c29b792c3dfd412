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
at their functional data pins. The tables give run r12 (9 s with 3 threads);
run r13, whose layout is r12's, printed the same table.
Names drop the ``u_chol.`` prefix and the register suffix that synthesis
adds. The Ends column is the cycle in which the stage's registers hold their
result. The script stops with an error when a name pattern matches no
register or a stage has no timed path, and it was seen to do both on edited
copies.

Setup at SS
-----------

================================== ========== ======= ================================ ================================
Stage                              Ends       Slack   Start                            End
================================== ========== ======= ================================ ================================
issue                              X          129.9   ``u_issue.vec_step[0][1]``       ``u_issue.mtx_raddr[4]``
register-file read address         X + 1      753.8   ``u_issue.mtx_ren[0]``           ``u_matrix_mem0.u_ram/ren_in``
register-file read data            X + 2      421.2   ``u_matrix_mem0.u_ram``          ``operand_b_im[2]``
complex multiply, partial products X + 3      41.5    ``operand_b_im[14]``             ``u_cmul.ii_high[34]``
complex multiply, final add        X + 4      77.9    ``u_cmul.negate_ri``             ``u_cmul.p_im[46]``
accumulator                        X + 5      65.6    ``acc_re_low[0]``                ``acc_re_high[7]``
job result                         P + 1      140.1   ``acc_im_low[7]``                ``u_scale.queue[1][48]``
pivot clamp                        P + 2      674.4   ``u_rsqrt.pivot_reg[25]``        ``u_rsqrt.clamp``
normalize                          P + 3      540.3   ``u_rsqrt.clamped[16]``          ``u_rsqrt.normalized[18]``
seed table                         P + 4      215.7   ``u_rsqrt.normalized[21]``       ``u_rsqrt.seed[0]``
Newton multiplies                  P + 5..10  50.5    ``u_rsqrt.u_square.product[15]`` ``u_rsqrt.u_scaled.high_part[19]``
Newton round                       P + 11     116.9   ``u_rsqrt.u_correction.product`` ``u_rsqrt.mantissa[22]``
scale, partial products            P + 12     41.8    ``u_rsqrt.mantissa[4]``          ``u_scale.u_scale_im.low_part[32]``
scale, final add                   P + 13     35.9    ``u_scale.u_scale_im.low_part``  ``u_scale.u_scale_im.product[47]``
write back                         P + 14     170.8   ``u_scale.exponent[1][0]``       ``write_data[1][34]``
register-file write                P + 15     752.2   ``write_addr[0][2]``             ``u_matrix_mem0.u_ram/waddr_in``
================================== ========== ======= ================================ ================================

Hold at FF
----------

================================== ========== ======= ================================ ================================
Stage                              Ends       Slack   Start                            End
================================== ========== ======= ================================ ================================
issue                              X          24.3    ``u_issue.job_col[2]``           ``u_issue.slot_col[2]``
register-file read address         X + 1      18.5    ``u_issue.mtx_raddr[0]``         ``u_matrix_mem0.u_ram/raddr_in``
register-file read data            X + 2      173.1   ``u_matrix_mem1.u_ram``          ``multiply_mantissa[0][4]``
complex multiply, partial products X + 3      29.7    ``operand_conj_b``               ``u_cmul.negate_ri``
complex multiply, final add        X + 4      29.5    ``u_cmul.ir_low[1]``             ``u_cmul.p_im[1]``
accumulator                        X + 5      32.6    ``u_cmul.p_im[6]``               ``acc_im_low[6]``
job result                         P + 1      18.7    ``result_col[3]``                ``u_rsqrt.column_reg[3]``
pivot clamp                        P + 2      19.8    ``u_rsqrt.pivot_reg[17]``        ``u_rsqrt.clamped[17]``
normalize                          P + 3      54.2    ``u_rsqrt.clamped[0]``           ``u_rsqrt.normalized[0]``
seed table                         P + 4      69.2    ``u_rsqrt.normalized[19]``       ``u_rsqrt.seed[9]``
Newton multiplies                  P + 5..10  26.5    ``u_rsqrt.u_square.low_part[3]`` ``u_rsqrt.u_square.product[3]``
Newton round                       P + 11     31.4    ``u_rsqrt.u_correction.product`` ``u_rsqrt.mantissa[2]``
scale, partial products            P + 12     31.9    ``u_scale.queue[0][62]``         ``u_scale.u_scale_re.high_part[1]``
scale, final add                   P + 13     22.5    ``u_scale.u_scale_re.high_part`` ``u_scale.u_scale_re.product[45]``
write back                         P + 14     18.1    ``u_scale.row[1][2]``            ``u_issue.written_row[2]``
register-file write                P + 15     18.1    ``write_data[1][19]``            ``u_matrix_mem1.u_ram/wdata_in``
================================== ========== ======= ================================ ================================

Bit indices are left out where a name would not fit. The script's log gives
every start and end point in full.

Least margin
------------

Setup is tightest in the final add of the scaling multiply (P + 13, 35.9 ps),
where the 48-bit sum passes a carry chain of 22 majority and full-adder
cells. Its capture register is clocked 43 ps before its launch register, and
clock reconvergence gives 9.8 ps of that back. The first stages of the complex multiply (41.5 ps) and
of the scaling multiply (41.8 ps) come next. The accumulator closes its
one-cycle feedback with 65.6 ps to spare.

Functional hold is least at 18.1 ps, on the write of an entry of L into the
register file and into the issue logic's record of the last entry written,
with the register-file read address close behind (18.5 ps). The scan chain's
hops into the same registers are shorter. The least of them is 8.7 ps, into
``u_rsqrt.clamped[0]``, the same figure as the block's worst hold slack in the
sign-off of run r12 (README, Status). B0 raises hold uncertainty from 5 to
10 ps. On B0's final layout (``make loop-timing-b0``, run b0_r13, with B0's
sign-off parasitics) the least functional hold is 13.1 ps, again on the write
back and the register-file write, and the least scan hop 5.9 ps, into
``u_scale.queue[2][63]``. The ECO's hold buffers all sit on scan inputs, so
every functional hold figure of the loop is A0's less the 5 ps, and every
setup figure is A0's but the write back (172.7 ps, against 170.8 ps).

Caveats
-------

The three rows that pass through a register file rest on its typical-only
view and are estimates. The slacks come from the layout tool's timer, not
from the sign-off command. On run r12 the sign-off reads +40.4 ps as the worst
``clk_core`` setup slack of the whole block, while this timer reads 35.9 ps
on the scaling add, so the two differ by at least 4.5 ps there. Not run: the
typical corner, the ``shift`` mode, and setup at FF and hold at SS.
