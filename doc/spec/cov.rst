Covariance builder
==================

``trs_cov`` forms the model matrices and right-hand sides of a design from the
model tables and the estimates, and hands them to the solver. It reads two
table words for every entry it writes, one request a cycle, interpolates
between them and converts the result. Entries leave in a fixed order, each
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

Each entry lies between two table entries and is interpolated from them
(Interface, Model tables). A frequency entry at a distance of ``d``
subcarriers has the position ``p = S' * |d|`` in 1/16 of an entry, with
``S' = min(S, 56)``, so ``n = p >> 4`` and ``f = p & 15``. A time entry at a
separation of ``s`` OFDM symbols has the position ``p = D * |s|`` in 1/8 of an
entry, so ``n = p >> 3`` and ``f = p & 7``. Each part of the value is

============= ==============================================================
Table         Value of each part
============= ==============================================================
frequency     ``F[n] + (((F[n+1] - F[n]) * f + 8) >>> 4)``
time          ``T[n] + (((T[n+1] - T[n]) * f + 4) >>> 3)``
============= ==============================================================

where ``>>>`` is an arithmetic shift, and ``n >= 127`` gives ``F[127]`` or
``T[127]``. A frequency entry takes its conjugate when ``d < 0``, and a time
entry has imaginary part 0. The unit reads both words of an entry and forms
``(low * (16 - f) + high * f + 8) >>> 4``, which is the same integer, with a
time fraction counted in 1/16 as ``2f``.

=================== =========================== ================================
Block               Entry                       Value
=================== =========================== ================================
frequency matrix    ``(i, j)``, ``9 >= i >= j``  frequency at ``d = 4(j - i)``
frequency RHS ``p`` ``i``, 0 to 9               frequency at ``d = 16 + p - 4i``
time matrix         ``(i, j)``, ``3 >= i >= j``  time at ``s = TRS_POS[i] - TRS_POS[j]``
time RHS ``t``      ``i``, 0 to 3               time at
                                                ``s = TARGET_START + t - TRS_POS[i]``
time RHS ``t`` past ``i``, 0 to 3               time at
the table                                       ``s = TRS_POS[i] - TRS_POS[k]``
=================== =========================== ================================

A diagonal entry of either matrix has a load added to its real part, and its
imaginary part is written as 0, since a Hermitian matrix has a real diagonal.
The frequency matrix takes ``λ``. The time matrix takes ``max(λ, TAIL_LOAD)``,
with ``TAIL_LOAD = 0x1000``, when ``D * (max(TRS_POS) - min(TRS_POS)) > 1016``,
which is when one of its positions passes entry 127, and ``λ`` otherwise. The
largest diagonal value is ``(32767 + 65535) << 5``, within the 23-bit part.

A time target is past the table when the time matrix is, or when
``D * |TARGET_START + t - TRS_POS[i]| > 1016`` for some ``i``, and ``k`` is its
nearest burst position (the smallest ``|TARGET_START + t - TRS_POS[k]|``, the
lowest ``k`` on a tie). Its entry ``k`` takes the time matrix's load, so the
vector equals column ``k`` of the time matrix. Every other time right-hand
side is read at the target's own separations.

The frequency matrix holds ``E[h_j conj(h_i)]`` at ``(i, j)``, which is the
conjugate of the table value at ``4(i - j)``. With the right-hand side
``E[h_t conj(h_i)]`` for target ``t``, the solution is the set of weights that
multiply the pilots directly, as the Interface reads the taps (Interface,
Coefficient stream). The orientation ``E[h_i conj(h_j)]`` solves for the
transposed system instead. For a channel of 300 Hz and 300 ns at 20 dB SNR
with both codes at 30, a floating-point solve of the model's matrices gives
frequency filters of -35.4 dB NMSE this way and +38.0 dB transposed. The time
matrix and its right-hand sides are real, so their orientation does not
matter.

Conditioning
------------

The matrix of one correlation function at the pilots' distances is positive
semidefinite, and the straight line between the entries of a table of such
values is again a correlation function, so interpolated entries keep that
property. The floored index ``(S * |d|) >> 4`` that the builder used before
did not: it read the correlation at a lag that is not proportional to ``d``
whenever ``S`` was not a multiple of 4 (``S = 10`` read entries 2, 5, 7 and 10
for pilot lags 1 to 4), and both matrices were indefinite for most codes.
The previous revision of this section measured least eigenvalues before the
load of -0.064 for the frequency matrix (``S = 3``) and -0.025 for the time
matrix (``D = 80``), far below the load, so pivots clamped and taps saturated.

Interpolation alone leaves one cause, the constant value past entry 127. A
frequency matrix with ``S`` of 57 or more, or a time matrix with
``D * (max(TRS_POS) - min(TRS_POS)) > 1016``, reads ``F[127]`` or ``T[127]`` at
its longest lags, and a constant tail is not a correlation. The spread
estimator produces every code from 0 to 255 (at ``L = 8`` it gives 255 for a
delay spread above about 630 ns, Spread estimator, Limits), so both cases
occur. The two matrices are treated differently because the costs differ:

* The delay code is limited to 56 for the design, so every frequency index
  stays inside the table. A channel above 560 ns is then designed as one of
  560 ns. A load that hides the tail instead would have to be 0.25, which
  flattens every such design.
* The Doppler code is kept. A limit that keeps the time matrix inside the
  table would depend on the positions and would be 56 at the default ones
  (560 Hz), a fifth of the range of the code. The load is raised to
  ``TAIL_LOAD`` (0.125) instead, which covers the worst tail, -0.106.

The spread estimator's bisection keeps its plain index ``n = min(127, (code *
lag) >> 2)`` or ``n = min(127, (code * CLASS_SEP[0]) >> 3)``, since it needs only
a key that is monotone in the code.

The least eigenvalue of each matrix, with the least load ``MIN_LOAD``
(0.00098) and the standard table, over every code from 0 to 255:

================================================= ==========================
Matrix                                            Least eigenvalue
================================================= ==========================
frequency, as built                               +0.00089 at ``S = 6``
frequency, ``S`` not limited                      -0.249 at ``S = 255``,
                                                  first at or below 0 at
                                                  ``S = 66``
time, positions 4, 8, 18, 22, as built            +0.00093 at ``D = 20``
time, positions 4, 8, 18, 22, no ``TAIL_LOAD``    -0.099 at ``D = 72``
time, all 5,984 sets of positions, as built       +0.00090 at ``D = 18``
time, all 5,984 sets of positions, no             -0.106 at ``D = 127``
``TAIL_LOAD``
================================================= ==========================

Both matrices are therefore positive definite for every code and
configuration. A larger load only raises these figures. The least
eigenvalue lies about 0.0001 below the load because of the Q1.15 rounding of
the table and of the interpolation, so a pivot can still fall just below the
clamp level and be clamped by the solver, which then changes it by about
0.0001 at most, apart from the solver's own rounding. The sets of positions are every sorted set with the first at 0, which
covers every configuration because the matrix depends only on the
separations, up to order.

The right-hand side of a time target needs the same care, because it reads
the table at separations of up to 44 symbols, far beyond the matrix's own
spread. A target that reads ``T[127]`` there gets a right-hand side that no
correlation has, and its solution is not a Wiener filter. At code 56 and the
default positions the matrix stays inside the table, but target 0 lies 22
symbols from position 3 and would read ``T[127]`` there, and a solve with
that vector saturates taps at -4 and +4. The standard time table ends before
the first zero of ``J0``, so no table that the estimator can search
describes the correlation there either. Such a target therefore takes column ``k`` of the time matrix as its
right-hand side (Entries). The exact solution is then 1 at ``k`` and 0
elsewhere, whatever the matrix, and the target takes the estimate of its
nearest TRS symbol. The rule changes no design whose reads all stay inside
the table, and it leaves the time matrix and its load as they were, so the
least eigenvalues above still hold.

The solver's rounding moves those taps a little from the identity. The
largest distance of any tap of a target past the table from 8192 (at ``k``)
or 0, real and imaginary parts, in LSB of Q2.13, over every code from 0 to
255 with the standard table and ``TARGET_START`` of 0 and 28:

====================== ============ ==================== ====================
Positions              Load         ``TARGET_START`` 0   ``TARGET_START`` 28
====================== ============ ==================== ====================
4, 8, 18, 22           ``MIN_LOAD`` 14 (``D = 49``)      0
18, 8, 22, 4           ``MIN_LOAD`` 1 (``D = 67``)       2 (``D = 49``)
0, 7, 14, 21           ``MIN_LOAD`` 0                    0
0, 1, 2, 3             ``MIN_LOAD`` 0                    0
3, 7, 11, 5            ``MIN_LOAD`` 18 (``D = 107``)     5 (``D = 57``)
0, 10, 20, 30          ``MIN_LOAD`` 0                    0
4, 4, 18, 22           ``MIN_LOAD`` 28 (``D = 47``)      0
4, 8, 18, 22           0x0040       4 (``D = 47``)       0
3, 7, 11, 5            0x0040       5 (``D = 93``)       3 (``D = 63``)
4, 4, 18, 22           0x0040       6 (``D = 47``)       0
====================== ============ ==================== ====================

The other sets give 0 or 1 LSB with a load of 0x0040. A target past the table
therefore takes its nearest symbol's estimate to within 28 LSB (0.0034) in
every configuration of these runs, and to within 14 LSB at the default
positions. The largest errors come where the matrix is inside the table and
nearly singular at the least load, which magnifies the solver's rounding.
The runs cover these sets of positions only, not all 5,984.

The figures of this section are printed by ``tests/unit/spread/conditioning.py``
from the covariance and solver models and the standard table, in the run made
for this revision.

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
search of target ``t``, six cycles         last launch of the previous block
time RHS ``t`` = 0 to 13 into vector       ``rhs_free[t mod 2]``, search done
``t mod 2``, entries 0 to 3, then
``rhs_go`` with ``rhs_go_tap = 40 + 4t``
``done``                                   ``chol_idle``
========================================== =======================================

Each entry is requested in two consecutive cycles, entry ``n`` then entry
``n + 1`` (entry 127 again when ``n`` is 127, where ``f`` is 0), and a block's
entries follow each other without a gap. An entry is written seven cycles
after its second request slot was formed: one cycle to form the distance,
one for the table address, three for the table, one to interpolate and one
to convert. ``mat_go`` and ``rhs_go`` follow in the cycle after the block's
last write. A vector's free bit is tested before its first request, and it
stays high until the first write because only the builder writes the vector.

The search before each time right-hand side takes one burst position a
cycle. It forms ``TARGET_START + t - TRS_POS[i]``, then its magnitude, then
tests ``D`` times the magnitude against 1016 and keeps the smallest magnitude
and its position. The first position found wins a tie because a later one
replaces it only when it is strictly nearer. The result sets the anchor of
the vector's distances, ``TARGET_START + t`` or ``TRS_POS[k]``, in the cycle
before the first request.

The builder never samples ``chol_idle`` in the two cycles after a ``mat_go`` or
``rhs_go``. The solver must drop ``chol_idle`` by the second cycle after a
launch, or the builder could take the idle of the previous work for the end of
the new one.

Timing
------

In a copy of the unit testbench whose solver model finishes every job at
once, the builder takes 120 cycles from ``start`` to the frequency
``mat_go``, 32 cycles for each frequency right-hand side and for the time
matrix, 23 for each time right-hand side, and 606 cycles to ``done``. The
search of a time target takes six cycles, three of which overlap the wait
after a launch, so it adds 3 cycles to each time right-hand side and 42 to
``done``. Right-hand sides are written while the solver factors or solves, so the builder adds to the design's latency only
where the solver waits for it: before the first factorization (56 cycles
more than before), before the time matrix (11 more), and wherever the solver
finishes a vector in fewer cycles than the builder takes to write the next
one, which the solver's measured pace of about 32 cycles a 4-entry vector
does not reach (Cholesky solver, Cycle counts). A block's reads do not start
until the previous block's last entry has been written and launched, which
costs 12 cycles a block and is the first thing to overlap if that last case
arises. The workload run of the top-level bench measures 2,404 ``clk_core``
cycles of filter latency, against the specification's 4,000, with or without
the search.

Each cycle holds one adder or one multiply-add. The deepest are the
interpolation (two 16 by 5 bit products and the rounding constant summed
into 22 bits), the table address (an 8 by 6 bit product, a shift and a
limit), the conversion (sign extension and an 18-bit negation or addition of
the load), the spread of the positions (the largest and smallest of four
5-bit positions and their difference) and the search's reach test (an 8 by
6 bit product and a 14-bit comparison). The spread of the positions and the
test of ``D`` against it run on registers without an enable. They settle
within three cycles of the inputs, which hold still from ``start``, and are
first used by the time matrix more than 200 cycles later. The search's
registers have no reset apart from their two valid bits. Every search loads
them before the first request of its vector, and only the time right-hand
sides read them.

A trial synthesis of the unit alone at the slow corner, with RVT and LVT
cells, a 1,111 ps clock, 35 ps of uncertainty and 100 ps at every port, met
the clock by the synthesis tool's layout estimate with 1,867 cells, 290 of
them registers, and 245 um2. The same run on the unit before interpolation
gives 1,012 cells, 177 registers and 132 um2. The tool trades spare time for
area, so its longest paths are near the period in both runs; its estimate
for a build for speed leaves about 340 ps to spare. That run was made outside
the flow and its script is not kept. It predates the search of the time
targets, which adds 35 registers, a 7-bit adder, a magnitude, an 8 by 6 bit
product and two comparisons, and it has not been repeated since.

Verification
------------

The model follows these definitions bit for bit. The cov bench and the
vector check are described with the spread estimator's (Spread estimator,
Verification). The bench runs 58 cases. Five cover interpolation: codes of 56 (the last inside both tables at the default
positions) and 57, a time matrix with positions at entries 126 and 127, a
time matrix that reaches exactly entry 127 (``D = 127`` with a spread of 8
symbols), and a noise share above ``TAIL_LOAD`` with the time matrix past
its table. Six cover the time targets past the table:

* code 56 at the default positions and ``TARGET_START`` 0, where targets 0
  to 3 pass the table by their right-hand sides alone
* code 30 at ``TARGET_START`` 28, where targets 10 to 13 do
* positions 18, 8, 22, 4 at code 100, with ties between positions 0 and 1
  (target 13) and 1 and 3 (target 6)
* code 150 with the time matrix past the table
* code 127 with positions 10, 12, 14, 16 at ``TARGET_START`` 8, where
  targets 0 and 10 reach exactly 1016 and are inside the table
* code 113 with the same positions at ``TARGET_START`` 7, where target 0
  reaches 1017 and is past it

``tests/unit/spread/run.sh`` passes with them, and it also checks that C0's
cov bench fails on a copy that takes the later of two tied positions.

Each broken copy of the unit below was seen to fail the cov bench with an
entry mismatch:

=============================================================== =========================
Broken copy                                                     First mismatch
=============================================================== =========================
rounding constant 8 changed to 0                                frequency matrix (1, 0)
second request reads entry ``n`` again                          frequency matrix (1, 0)
``TAIL_LOAD`` never applied                                     time matrix (0, 0)
delay code not limited                                          frequency matrix (1, 0)
time fraction taken as ``f`` instead of ``2f``                   time matrix (2, 0)
tail test ``>`` changed to ``>=``                               time matrix (0, 0)
smallest position never updated                                 time matrix (0, 0)
``16 - f`` taken from the previous stage's fraction             frequency matrix (0, 0)
``16 - f`` changed to ``15 - f``                                frequency matrix (0, 0)
time right-hand sides always read at the target's separations   time RHS 0, entry 0
reach test of the right-hand sides left out                     time RHS 0, entry 0
matrix past the table left out of the target's test             time RHS 10, entry 0
reach test ``>`` changed to ``>=``                              time RHS 1, entry 0
later position taken on a tie                                   time RHS 6, entry 0
nearest position never replaced after position 0                time RHS 7, entry 0
load left out of entry ``k``                                    time RHS 0, entry 0
search stops after three positions                              time RHS 0, entry 0
=============================================================== =========================

The tail test first survived, and the case that reaches exactly entry 127
was added for it. Two broken copies pass and cannot fail, because they
compute the same values: the low word also loaded on the second request
(the interpolation reads it in that same cycle, before the load), and the
index limit taken at 128 instead of 127 (entry 127 is then read twice and
the fraction multiplies a difference of 0). The cov bench was also run once
in the four-state simulator, from unknown register values, and passed all
58 cases. No formal proof covers the unit.

The top-level bench passed every one of its 12 runs on A0's RTL with the
regenerated cases, in the four-state simulator. Of the cases' expected files
only the coefficients of ``holds`` change with the search, and every other
case regenerates byte for byte.
