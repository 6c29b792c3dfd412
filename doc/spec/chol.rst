Cholesky solver
===============

``trs_chol`` factors the Hermitian positive-definite matrix that the
covariance builder writes, ``A = L L^H``, column by column, and then solves
``A x = b`` for each right-hand side by forward and back substitution. The
factor replaces the matrix in the two working-matrix register files, with the
reciprocal of each diagonal element of ``L`` in the diagonal word. The
right-hand sides live in two 10-entry register vectors that are solved in
place, and the solutions leave as taps on the coefficient buffer port.

One complex multiply-accumulate pipeline does every inner product. It takes
one operand pair a cycle, multiplies in two stages and adds into a running
48-bit accumulator. A second, real multiplier pair scales each result by a
reciprocal square root, and a third set of small multipliers computes that
reciprocal square root from each pivot with one Newton step.

Ports
-----

================ ===== ===== ===================================================
Port             Dir   Width Meaning
================ ===== ===== ===================================================
test_enable      in    1     clock gate test enable (``scan_en``)
mat_wr_valid     in    1     matrix entry write
mat_wr_row       in    4     row ``i``, 0 to 9
mat_wr_col       in    4     column ``j``, at most ``i``
mat_wr_data      in    46    entry, real part in 45:23, Q2.20
mat_go           in    1     start the factorization of the written matrix
mat_size         in    1     with ``mat_go``: 0 for 10x10, 1 for 4x4
rhs_wr_valid     in    1     right-hand side entry write
rhs_wr_vec       in    1     vector
rhs_wr_index     in    4     entry, 0 to ``n - 1``
rhs_wr_data      in    46    entry, real part in 45:23, Q2.20
rhs_go           in    1     launch a vector
rhs_go_vec       in    1     vector
rhs_go_tap       in    7     coefficient index of the vector's tap 0, even
rhs_free         out   2     vector may be written
chol_idle        out   1     nothing running or waiting, every tap written
clamp_event      out   1     one-cycle pulse for each clamped pivot
cw_valid         out   1     coefficient word write
cw_addr          out   6     word within the bank, 0 to 47
cw_data          out   64    two taps
mtx_ren          out   2     read enable of register file 0 and 1
mtx_raddr        out   10    read word, file 0 in 4:0, file 1 in 9:5
mtx_rdata        in    92    read data, file 0 in 45:0, file 1 in 91:46
mtx_wen          out   2     write enable
mtx_waddr        out   10    write word
mtx_wdata        out   92    write data
mtx_wmask        out   92    write mask, all ones
================ ===== ===== ===================================================

Every output is a register except ``rhs_free``, ``chol_idle`` and
``mtx_wmask``, which are decoded from state registers or tied. Every
register-file input pin but the write mask, which is tied high, is driven
from a register. The builder's side of the
protocol is in the unit interfaces (Builder and solver). In addition,
``rhs_go_tap`` must be even, every entry of a vector must be written before
its launch, and a matrix entry must lie in the lower triangle of a 10x10
matrix. A write outside it either forms a word address of 32 or more, which
an assertion reports, or overwrites another entry.

Working matrix
--------------

Entry ``(i, j)`` of the lower triangle, ``i >= j``, sits in register file
``j mod 2`` at word ``base(j) + i - j``. The layout is the 10x10 one for
either size, so entries can be written before ``mat_size`` is known, and the
4x4 uses a subset of the same words.

====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Column 0    1    2    3    4    5    6    7    8    9
====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
File   0    1    0    1    0    1    0    1    0    1
base   0    0    10   9    18   16   24   21   28   24
====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

File 0 uses words 0 to 29 and file 1 words 0 to 24. The factorization
overwrites ``(i, j)`` with ``L(i, j)`` for ``i > j`` and the diagonal word
with the reciprocal of ``L(j, j)``. Every entry is read for the last time
before it is overwritten.

Numbers
-------

================== ============================================================
Quantity           Format
================== ============================================================
matrix entry       two 23-bit two's complement parts scaled by ``2^-20``
``L(i, j)``        as a matrix entry, saturated
diagonal word      mantissa ``m`` in 45:22 (24 bits, unsigned, ``2^-23``),
                   exponent ``e`` in 2:0, other bits 0
product            exact, 47 bits, scaled by ``2^-40``
accumulator        48 bits, wraps
job result         28 bits, scaled by ``2^-20``
vector entry       as a matrix entry, saturated
tap                two 16-bit two's complement parts scaled by ``2^-13``
================== ============================================================

The diagonal word stands for ``1 / L(j, j) = m * 2^(e - 23)``.

Jobs
~~~~

Every entry that the unit computes comes from one job. A job has a first
value ``f`` and a list of terms ``(a, b)``, each with one of three products:
``a b``, ``a conj(b)`` or ``conj(a) b``. The multiplier forms
``(-1) * f`` first, with ``-1`` as the constant ``-2^20``, and then the
product of each term. The accumulator adds every product without a reset
between jobs, so the job's sum is its value before the job minus its value
after. The result is

``R = ((f * 2^20 - sum of products + 2^19) mod 2^48) >> 20``

with the modulo taken as a signed 48-bit value and ``>>`` an arithmetic
shift, for each part. A numerator is ``N = sat23(R)``, where ``sat23``
saturates to the 23-bit range. Scaling by a diagonal word gives

``scale(N) = sat23((N * m * 2^e + 2^22) >> 23)``

for each part.

Factorization
~~~~~~~~~~~~~

For each column ``j`` from 0 to ``n - 1``:

============== ===================================== ========== ==============
Step           First value and terms                 Product    Then
============== ===================================== ========== ==============
pivot          ``A(j, j)``; ``L(j, k), L(j, k)``,    a conj(b)  clamp, then
               ``k < j``                                        reciprocal
                                                                square root
off-diagonal   ``A(i, j)``; ``L(i, k), L(j, k)``,    a conj(b)  ``L(i, j)``
``i > j``      ``k < j``                                        ``= scale(N)``
============== ===================================== ========== ==============

The pivot is the real part ``p`` of the pivot job's result. The imaginary
part of a diagonal entry is never used. The clamp sets ``d = 1024`` (the
fixed minimum ``MIN_LOAD``, ``2^-10``) when ``p < 1024`` and pulses
``clamp_event``, sets ``d = 2^22 - 1`` when ``p`` is larger than that, and
otherwise ``d = p``. Only the first case is a clamp.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

============ ==================================================================
Step         Definition
============ ==================================================================
normalize    ``s`` is the smallest even shift with ``d * 2^s >= 2^20``,
             ``e = s / 2`` (0 to 5), ``M = d * 2^s`` (22 bits)
seed         ``y = SEED[k]`` (12 bits), ``k = 128 + M[20:14]`` if ``M[21]``,
             else ``k = M[19:13]``
Newton       ``S = y * y``, ``T = M * S``, ``h = T[37:18]`` as a signed
             20-bit value, ``q = y * h``
round        ``m = y * 2^11 - ((q + 2^15) >> 16)``
============ ==================================================================

``h`` is ``M y^2 - 1`` in units of ``2^-26``, and ``m`` is
``y (3 - M y^2) / 2`` in units of ``2^-23``. Entry ``k`` of the seed table
covers a range of ``M`` that is ``2^-7`` of its lower end wide, with the ends
``lo`` and ``lo + width``. Its seed is the integer, among the five nearest to
``2^12`` times the harmonic mean of ``1/sqrt`` at the two ends, that gives the
smaller Newton error at the worse end, the smaller seed on a tie. The error at
``M`` is ``|1.5 r^2 + 0.5 r^3|`` with ``r = y 2^-12 sqrt(M 2^-20) - 1``, the
real value rather than that of the bit-exact step. The generator checks that ``|M y^2 - 2^44| < 2^37`` over each range,
which is the condition for ``h`` to hold the whole error term. The table is
generated by the solver's model into ``trs_chol_seed``.

Over every normalized ``M``, the largest relative error of ``m * 2^-23``
against ``1/sqrt(M * 2^-20)`` is ``6.7e-6`` (run ``rsqrt`` of the unit's
model check, below).

Substitution
~~~~~~~~~~~~

A vector holding ``b`` is solved in place, first forward for ``i = 0`` to
``n - 1`` and then back for ``i = n - 1`` down to 0, with the diagonal word of
column ``i``.

========= ====================================== ========== ===================
Step      First value and terms                  Product    Result
========= ====================================== ========== ===================
forward   ``b(i)``; ``L(i, k), y(k)``,            a b        ``y(i) = scale(N)``
          ``k = 0`` to ``i - 1``
back      ``y(i)``; ``L(k, i), x(k)``,            conj(a) b  ``x(i) = scale(N)``
          ``k = n - 1`` down to ``i + 1``
========= ====================================== ========== ===================

Each tap part is ``sat16((x + 64) >> 7)``. Tap ``i`` of a vector goes to
coefficient index ``rhs_go_tap + i``, so word ``rhs_go_tap / 2 + w`` holds
``x(2w)`` in bits 31:0 and ``x(2w + 1)`` in bits 63:32, each with the real
part in its upper 16 bits (Interface, Coefficient stream).

Pipeline
--------

The issue logic picks one operand pair, called a slot, per cycle. Every slot
reads one register-file word. The first slot of a job carries the first value
(the matrix entry, or the vector entry with the diagonal word read beside it),
and each further slot carries one term. Slots of one job are issued
back-to-back, except where a slot waits for its data.

========= ====== ==============================================================
Stage     Cycle  Work
========= ====== ==============================================================
issue     X      slot chosen, register-file read address registered
read      X + 1  register file reads
operand   X + 2  read data, row register or vector entry registered as operands
multiply  X + 3  partial products, ``b`` split 12 + 11 bits
multiply  X + 4  final add with the product signs, product registered
add       X + 5  accumulator adds the product
result    X + 6  job difference, rounding and saturation, into the queue
scale     X + 7  head of the queue into the scaling multiply
scale     X + 8  final add of the scaling multiply
write     X + 9  shift, rounding and saturation into the register-file write
                 port or the vector
========= ====== ==============================================================

The accumulator is two 48-bit adders that feed back in one cycle with nothing
else in the loop but the synchronous reset. Its registers are clocked through
four clock gates enabled by the product valid bit, so the register holds
without a multiplexer.

Off-diagonal numerators wait for their column's reciprocal in a four-entry
queue. An off-diagonal job is issued only when the queue has room for its
result.

Column loop
-----------

The pivot of column ``j`` becomes final in cycle ``P``, the result stage of
the pivot job's last slot.

======== ======================================================================
Cycle    Work
======== ======================================================================
P + 1    pivot registered
P + 2    clamp (the spare cycle)
P + 3    normalize
P + 4    seed table
P + 6    ``S`` registered (first Newton multiply)
P + 8    ``T`` registered (second Newton multiply)
P + 10   ``q`` registered (third Newton multiply)
P + 11   ``m`` registered, the head of the queue enters the scaling multiply
P + 12   diagonal word written, scaling partial products registered
P + 13   scaled product registered, then shifted, rounded and saturated
P + 14   ``L(j + 1, j)`` written
======== ======================================================================

The numerator of ``L(j + 1, j)`` is issued right after the pivot job and
reaches the queue by ``P + 2 + j``, before the reciprocal is ready. An
assertion in ``trs_chol`` fails if the first off-diagonal entry of a column
is written later than ``P + 14``.

The next pivot job needs ``L(j + 1, j)``, and its last slot reads it. A
register-file read may be issued only in or after the cycle in which the
entry's write is at the write port. Writes of ``L`` happen in column order and
row order, so the issue logic compares the read entry with the last entry
written. The shortest column period is therefore ``14 + 6 = 20`` cycles, and a
column with more slots than that takes one cycle per slot.

Order of work
-------------

The factorization issues, for each column, the pivot job and then the
off-diagonal jobs in row order. Each off-diagonal job's terms come from a
9-entry row register that the pivot job of the same column loads with
``L(j, k)``, because both operands of a term sit in the same register file.

A launched vector waits until the factorization of the current matrix has
written its last diagonal word. Then its jobs are issued in order, and the
jobs of the two vectors are interleaved. A job's last slot reads the result of
the vector's previous job, which is in the vector 8 cycles after that job's
last slot was issued. At each job boundary the issue logic takes the other
vector's next job if it can start at once, else the same vector's. A job that
has earlier slots to issue can start before its last slot's data is ready.

When a vector's ``x(0)`` is written, its ``n / 2`` tap words leave on
``cw_*``, one a cycle. The vector's ``rhs_free`` bit rises in the cycle of its
last word.

Control
-------

====================== =========================================================
Condition              Effect
====================== =========================================================
first write to a       ``rhs_free`` bit falls in the next cycle
vector, or its launch
``rhs_go``             vector launched, ``chol_idle`` falls in the next cycle
``mat_go``             factorization starts, ``chol_idle`` falls in the next
                       cycle, earlier vectors' results are not kept
last diagonal word     launched vectors start
written
last tap word sent     ``rhs_free`` bit rises in that cycle
====================== =========================================================

``chol_idle`` is high when no factorization is running, no vector is
launched, solving or sending, and ``cw_valid`` is low. Vectors that are
written but not launched do not hold it low. A vector launched first starts
first, and the two then alternate job by job.

Cycle counts
------------

The testbench's paced run (``mode=paced``) writes each matrix one entry a
cycle and each right-hand side 8 cycles after its vector is free, as the
covariance builder does, and launches right-hand side ``r`` into vector
``r mod 2``. The factorization counts from ``mat_go`` to the write of the last
diagonal word, and the substitution from there to the last tap word.

=================================== ======= ======= ===================
Step                                10x10   4x4     Plan
=================================== ======= ======= ===================
matrix writes                       56      11
factorization                       270     78
build and factorization, both                       600 (415 measured)
substitution, 4 and 14 vectors      514     616
substitution, both                                  900 (1,130 measured)
=================================== ======= ======= ===================

The factorization issues 220 slots for the 10x10 and 20 for the 4x4, and no
column is shorter than 20 cycles, so the 4x4 and the short columns of the
10x10 are set by the loop. A solution chain steps once per 8 cycles. Two
4-entry vectors in flight therefore take about 64 cycles for a pair, and the
builder's refill and the tap words add about 24. The substitution exceeds the
plan's row by 230 cycles, while the build and factorization row has 185 to
spare. With the plan's other rows the filter latency is about 2,310 cycles,
within the requirement of 4,000. The random runs, with gaps in the builder's
writes, take 524 to 668 cycles for the 10x10 substitution and 670 to 845 for
the 4x4.

Assertions
----------

================================ ==============================================
Assertion                        Fails when
================================ ==============================================
``matrix_read_address``          a register-file read address of 32 or more
                                 is formed
``matrix_write_address``         a register-file write address of 32 or more
                                 is formed
``pivot_to_first_entry``         a column's first off-diagonal entry is written
                                 more than 14 cycles after its pivot became
                                 final
``write_port_single``            two writes meet at one register-file port
================================ ==============================================

Verification
------------

``tests/unit/chol/run.sh`` regenerates the testbench vectors and the seed
table from the model and fails if either differs from the committed file. It
then runs the model's numerical checks and the unit testbench in Verilator.
With ``--mutants`` it also runs the testbench on broken copies of the RTL,
under ``build/chol``, each of which must fail. The testbench's six runs are
repeated on C0's RTL (``TRS_C0``) with test_enable tied low, and a C0 copy
whose snapshot gates open at every result, not only at a job's end, must
fail.

The vectors hold 24 cases: the covariance model's matrices and right-hand
sides for four sets of estimates, random Toeplitz Hermitian matrices of both
sizes, an all-ones 10x10 without a load (second pivot 0), an all-zero 4x4,
4x4 matrices whose second pivot rounds to -1, 0, 1023 and 1024, a case in
which every first forward step rounds a tie, and random Hermitian matrices
that are not positive definite, which saturate ``L``, the vectors and the
taps. The testbench plays the builder's side, compares every tap word and
the clamp count of every case with the model, checks that every read hits a
word written for the current matrix and that word addresses stay within the
layout, and checks the ``chol_idle`` and ``rhs_free`` handshakes. Random runs
write entries in any order with gaps, choose either free vector, and one run
of each mode resets the unit in the middle of a case and goes on.

================================ =============================================
Run                              Result
================================ =============================================
vectors and seed table           equal to the model's
``rsqrt``                        largest relative error 6.67e-6, limit 1e-5
``taps``                         973 solutions with condition below 1,000:
                                 largest relative error 7.2e-4 against the
                                 floating-point solution rounded to Q2.13,
                                 limit 1e-3, and 1.07e-3 against the exact
                                 one
testbench, six runs              every tap word and clamp count equal to the
                                 model's, no assertion failed
four-state simulator             the paced run prints the same lines as in
                                 Verilator, a random run passes, and the
                                 late-reciprocal copy fails
================================ =============================================

The 1.07e-3 against the exact solution comes from the tap format alone: in
that case the taps equal the rounded floating-point solution, whose norm is
0.14. The vectors built from the covariance model's matrices were generated
again after the builder began to interpolate between table entries. The
estimates (50, 30, 0x0100) and (200, 100, 0x0040) now give positive-definite
matrices and no clamp, so the clamp path is covered by the degenerate cases
alone (all ones, zero and -1 LSB pivots, and the non-positive-definite
matrices above).

The broken copies and what caught each:

=================================== ==========================================
Change                              Caught by
=================================== ==========================================
rounding constant of the job result tap mismatch in the rounding-tie case
tap rounding constant               tap mismatch
clamp at ``p <= 1024``              clamp count of the 1024 pivot case
reciprocal ready one cycle late     ``pivot_to_first_entry``
column 8 base 31                    the testbench's layout address check
column 8 base 60 (wraps to 28)      ``matrix_write_address``
Newton error bits moved by one      tap mismatch
conjugate on the wrong term         tap mismatch
five queue credits for four entries tap mismatch
one expected tap bit flipped        tap mismatch
one seed table entry edited         seed table comparison
=================================== ==========================================

The model checks were seen to fail on a seed entry moved by 6 (``rsqrt``,
1.52e-5) and on a scaling mantissa raised by 64 (``taps``, 2.05e-3). The
rounding-tie case was added because the first draw of vectors let the
rounding-constant copy pass.

Not run here: the project's mutation and coverage checks of the sign-off
command, simulation of a netlist, scan shift with ``test_enable`` high, and
builder inputs that break the protocol (an odd ``rhs_go_tap``, a vector
launched with entries unwritten, entries outside the triangle). A synthesis
of the unit alone at the slow corner, with 100 ps at its ports and 240 ps on
the read data, gave 18,143 cells (3,359 registers) and 2,743 um2, and met
1,111 ps by its layout estimate with 3 ps to spare. The closest paths are the
accumulator loop, the first stage of the operand multiplier and the first
stages of the second and third Newton multiplies. The figure rests on the
typical-only register-file view and is an estimate.
