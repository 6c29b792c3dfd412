Covariance builder
==================

``trs_cov`` forms the model matrices and right-hand sides of a design from the
model tables and the estimates, and hands them to the solver. It reads one
table word for every entry it writes, one request a cycle, and converts each
word in the cycle in which it arrives. Entries leave in a fixed order, each
block after the solver has room for it.

Ports
-----

================ ===== ===== ===================================================
Port             Dir   Width Meaning
================ ===== ===== ===================================================
start            in    1     begin a design, ignored while one runs
done             out   1     one-cycle pulse when the solver is idle after the
                             last right-hand side
doppler_code     in    8     Doppler code ``D``
delay_code       in    8     delay code ``S``
noise            in    16    noise share, Q1.15
noise_floor      in    16    active ``NOISE_FLOOR``, Q1.15
trs_pos          in    20    OFDM symbol of burst position ``i`` in bits
                             ``5i+4:5i``
target_start     in    5     OFDM symbol of time target 0
tbl_rd_valid     out   1     table read request
tbl_rd_addr      out   8     table word
tbl_rd_data      in    32    table word, three cycles after the request
mat_wr_*, mat_go out         matrix entries and launch (Unit interfaces,
mat_size                     Builder and solver)
rhs_wr_*, rhs_go out         right-hand side entries and launch
rhs_go_*
rhs_free         in    2     solver vector free
chol_idle        in    1     solver idle
================ ===== ===== ===================================================

Every output bit comes from a register or is a constant 0, such as the five
fraction bits that Q2.20 adds to each part. ``mat_wr_data`` and
``rhs_wr_data`` carry the same register, as do ``mat_wr_row`` and
``rhs_wr_index``, and only the matching valid marks a write. The inputs must
hold still from ``start`` to ``done``.

Entries
-------

Every entry is complex with 23-bit two's complement Q2.20 parts, the real part
in bits 45:23. A Q1.15 table value becomes Q2.20 by a left shift of 5, which is
exact. The diagonal load is ``λ = max(noise, NOISE_FLOOR, MIN_LOAD)``, with all
three taken as unsigned 16-bit Q1.15 values and ``MIN_LOAD = 0x0020``.

A frequency entry at a distance of ``d`` subcarriers reads word
``128 + min(127, (S * |d|) >> 4)`` and takes its conjugate when ``d < 0``. A time
entry at a separation of ``s`` OFDM symbols reads word ``min(127, (D * |s|) >>
3)`` and has imaginary part 0 (Interface, Model tables).

=================== =========================== ================================
Block               Entry                       Value
=================== =========================== ================================
frequency matrix    ``(i, j)``, ``9 >= i >= j``  frequency at ``d = 4(j - i)``
frequency RHS ``p`` ``i``, 0 to 9               frequency at ``d = 16 + p - 4i``
time matrix         ``(i, j)``, ``3 >= i >= j``  time at ``s = TRS_POS[i] - TRS_POS[j]``
time RHS ``t``      ``i``, 0 to 3               time at
                                                ``s = TARGET_START + t - TRS_POS[i]``
=================== =========================== ================================

A diagonal entry of either matrix has ``λ`` added to its real part, and its
imaginary part is written as 0, since a Hermitian matrix has a real diagonal.
The largest diagonal value is ``(32767 + 65535) << 5``, within the 23-bit part.

The frequency matrix holds ``E[h_j conj(h_i)]`` at ``(i, j)``, which is the
conjugate of the table value at ``4(i - j)``. With the right-hand side
``E[h_t conj(h_i)]`` for target ``t``, the solution is the set of weights that
multiply the pilots directly, as the Interface reads the taps (Interface,
Coefficient stream). The orientation ``E[h_i conj(h_j)]`` solves for the
transposed system instead. For a channel of 300 Hz and 300 ns at 20 dB SNR
with both codes at 30, a floating-point solve of the model's matrices gives
frequency filters of -17.8 dB NMSE this way and +32.6 dB transposed. The time
matrix and its right-hand sides are real, so their orientation does not
matter.

The table index ``(S * |d|) >> 4`` samples the frequency table unevenly
whenever ``S`` is not a multiple of 4 (``S = 10`` reads entries 2, 5, 7, 10 and
so on for pilot lags 1, 2, 3, 4). The sampled sequence is then not a valid
correlation, and the frequency matrix is indefinite before the load: its
least eigenvalue with the standard table is below -0.02 for most codes, -0.064
at ``S = 3`` and -0.245 at ``S = 255``, against a load of 0.001 to 0.002 at the
default floor. The solver's pivot clamp then acts and the taps saturate. The
time matrix shows the same effect more weakly (-0.025 at ``D = 80``).

The figures of this section are printed by ``tests/unit/spread/conditioning.py``
from the covariance model and the standard table.

Order
-----

========================================== =======================================
Step                                       Condition to begin
========================================== =======================================
frequency matrix, 55 entries, row by row   ``chol_idle``
(``i`` = 0 to 9, ``j`` = 0 to ``i``), then
``mat_go`` with ``mat_size`` 0
frequency RHS ``p`` = 0 to 3 into vector   ``rhs_free[p mod 2]``
``p mod 2``, entries 0 to 9, then
``rhs_go`` with ``rhs_go_tap = 10p``
time matrix, 10 entries row by row, then   ``chol_idle``
``mat_go`` with ``mat_size`` 1
time RHS ``t`` = 0 to 13 into vector       ``rhs_free[t mod 2]``
``t mod 2``, entries 0 to 3, then
``rhs_go`` with ``rhs_go_tap = 40 + 4t``
``done``                                   ``chol_idle``
========================================== =======================================

A block's entries are requested on consecutive cycles and written six cycles
after their request slot was formed: one cycle to form the distance, one for
the table address, three for the table and one to convert. ``mat_go`` and
``rhs_go`` follow in the cycle after the block's last write. A vector's free
bit is tested before its first request, and it stays high until the first
write because only the builder writes the vector.

The builder never samples ``chol_idle`` in the two cycles after a ``mat_go`` or
``rhs_go``. The solver must drop ``chol_idle`` by the second cycle after a
launch, or the builder could take the idle of the previous work for the end of
the new one.

Timing
------

With a solver that is always ready, the unit testbench measures 64 cycles
from ``start`` to the frequency ``mat_go``, 21 cycles for each frequency
right-hand side and for the time matrix, 15 for each time right-hand side,
and 383 cycles to ``done``. Right-hand sides are written while the solver
factors or solves, so the builder adds to the design's latency only where
the solver waits for it: before the first factorization, before the time
matrix, and wherever the solver finishes a vector in fewer cycles than the
builder takes to write the next one. A block's reads do not start until the
previous block's last entry has been written and launched, which costs 10
cycles a block and is the first thing to overlap if that last case arises.

The longest paths are the table conversion (sign extension and an 18-bit
negation or addition of ``λ``) and the table address (an 8 by 6 bit product,
a shift and a limit), each in a cycle of its own. A trial synthesis of the
unit alone, with the settings given for the spread estimator (Spread
estimator, Timing), met the clock with 959 cells, 177 of them registers, and
115 um2.

Verification
------------

The model follows these definitions bit for bit. The cov bench, the vector
check and the broken copies that were seen to fail are described with the
spread estimator's (Spread estimator, Verification).
