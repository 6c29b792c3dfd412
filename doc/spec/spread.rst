Spread estimator
================

``trs_spread`` turns the smoothed correlations of the history RAM into the
four estimates of a burst: the Doppler code, the delay code, the mean Doppler
and the noise share. It reads 24 history words, sums them over the antennas,
brings them to a common scale, takes magnitudes and the class-0 phase with a
CORDIC, removes the noise from the lag-0 powers, normalizes the two
correlations it needs with an iterative divider, and finds both codes by
bisection in the model tables. One CORDIC, one divider and one multiplier
serve every step in turn. ``done`` comes at most 230 cycles after ``start``,
against the 250 that the latency budget allows.

Ports
-----

================ ===== ===== ===================================================
Port             Dir   Width Meaning
================ ===== ===== ===================================================
start            in    1     begin an estimate, ignored while one runs
done             out   1     one-cycle pulse at the end of an estimate
low_power        out   1     valid with ``done``: the burst was below
                             ``POWER_MIN`` and the estimates did not change
num_lags         in    4     active ``NUM_LAGS``, 1 to 8
num_rb           in    9     active ``NUM_RB``, 1 to 273
pair_class       in    12    class of symbol pair ``j`` in bits ``2j+1:2j``
pair_valid       in    6     pair ``j`` is accumulated
class_sep        in    20    separation of class ``c`` in bits ``5c+4:5c``
power_min        in    32    active ``POWER_MIN``
doppler_code     out   8     Doppler code ``D``
delay_code       out   8     delay code ``S``
mean_doppler     out   16    class-0 phase, two's complement, 65536 a turn
noise            out   16    noise share, Q1.15, 0 to 0x7FFF
hist_rd_valid    out   1     history read request
hist_rd_addr     out   6     history word
hist_rd_data     in    64    history word, three cycles after the request
tbl_rd_valid     out   1     table read request
tbl_rd_addr      out   8     table word
tbl_rd_data      in    32    table word, three cycles after the request
================ ===== ===== ===================================================

The estimate outputs are registers. They change only in the cycle in which
``done`` is high with ``low_power`` low, and they are 0 after reset. The
configuration inputs must hold still from ``start`` to ``done`` (Unit
interfaces, Sequencing). ``hist_rd_data`` and ``tbl_rd_data`` are expected to
come straight from registers, because the unit starts arithmetic on them in
the cycle in which they arrive.

Sums and scale
--------------

Every history part is a signed 32-bit value (Unit interfaces, Numbers). The
unit reads six groups of four words, one word a cycle, and adds each group over
the antennas into 34-bit sums.

===== ================= ========== ==========================================
Group Words             Sum        Content
===== ================= ========== ==========================================
0     48 to 51, high    ``P``      RE power
1     32 to 35          ``T``      class-0 time correlation, complex
2     0 to 3            ``F1``     frequency lag 1, complex
3     4 to 7            ``F2``     frequency lag 2, complex
4     ``4(L-1)`` to +3  ``FL``     frequency lag ``L``, complex
5     52 to 55, high    ``Q``      RB power
===== ================= ========== ==========================================

``L = min(NUM_LAGS, 3 * NUM_RB - 1)`` is the largest lag that has products.
It equals ``NUM_LAGS`` except at ``NUM_RB = 1`` (``L`` at most 2) and
``NUM_RB = 2`` (at most 5), where the higher lags have no products. A
``num_lags`` input outside 1 to 8, which the active copy never gives, is
taken as the nearer of the two.

If ``P < max(POWER_MIN, 1)``, with ``P`` taken as signed, the burst is low in
power. The unit then finishes its reads and its count ratios and pulses
``done`` with ``low_power`` high 72 cycles after ``start``. Neither the CORDIC
nor the divider sees the data, which keeps an all-zero burst away from a zero
divisor and from the phase of a zero vector.

Otherwise every sum is shifted right by ``e = max(0, bitlen(P) - 18)``, so the
scaled RE power ``p = P >> e`` has at most 18 bits. The other parts are shifted
arithmetically by the same ``e`` and saturated to ``±(2^18 - 1)``, giving the
19-bit values ``q``, ``t``, ``f1``, ``f2`` and ``fl``. In a real channel every
correlation is smaller than ``p``, so saturation only bites on inconsistent
history.

CORDIC
------

The CORDIC runs in vectoring mode for 16 iterations, one a cycle, on ``t``,
``f1``, ``f2`` and ``fl`` in that order. A vector ``(x, y)`` with ``x < 0`` is
first turned by half a turn: ``(x, y)`` becomes ``(-x, -y)`` and the angle
starts at ``2^19``. Both parts are then shifted left by 3 into 24-bit
registers, and iteration ``i`` (0 to 15) does:

* if ``y >= 0``: ``x += y >>> i``, ``y -= x >>> i``, ``z += A[i]``
* otherwise: ``x -= y >>> i``, ``y += x >>> i``, ``z -= A[i]``

using the values of ``x`` and ``y`` before the iteration. ``z`` is 20 bits,
wraps, and counts in ``2^-20`` of a turn, and ``A[i]`` is
``round(2^20 * atan(2^-i) / 2π)``:

===== ====== ====== ====== ====== ===== ===== ===== ===== === === === == == == =
i     0      1      2      3      4     5     6     7     8   9   10  11 12 13 14 15
===== ====== ====== ====== ====== ===== ===== ===== ===== === === === == == == =
A[i]  131072 77376  40884  20753  10417 5213  2607  1304  652 326 163 81 41 20 10 5
===== ====== ====== ====== ====== ===== ===== ===== ===== === === === == == == =

The magnitude ``W`` is the final ``x``, which is ``8 G |v|`` with the CORDIC gain
``G = 1.64676``, less than ``2^23``. The phase is ``((z + 8) mod 2^20) >> 4`` as
a 16-bit two's complement value, and 0 for the zero vector. The phase of ``t``
is the mean Doppler. ``WT``, ``W1``, ``W2`` and ``WL`` are the magnitudes of
``t``, ``f1``, ``f2`` and ``fl``.

Divider and multiplier
----------------------

The divider is restoring, one quotient bit a cycle. Given an initial remainder
``R``, a bit string ``B`` of ``n`` bits and a divisor ``d``, it returns
``floor((R * 2^n + B) / d)`` when ``R < d``, and ``2^n - 1`` (all ones) when
``R >= d``. It spends one cycle to load, one to test ``R >= d`` and ``n`` to
iterate. The remainder is 28 bits.

The multiplier takes an unsigned 23-bit and an unsigned 20-bit operand and
gives the low 42 bits of the product three cycles after its operands, one
product a cycle. Every product that the unit forms is below ``2^42``. The
first stage forms the products with the two 10-bit halves of the 20-bit
operand and the second adds them.

Noise and normalization
-----------------------

Lag-0 power holds the signal and the noise, while a lagged product averages to
the signal alone. The magnitude of the frequency correlation is an even
function of the lag, so near lag 0 it is ``s0 - a k^2``, and lags 1 and 2 give
the signal power ``s0 = (4 m1 - m2) / 3``, where ``m`` is a magnitude per
product. With ``L = 1``, ``s0 = m1``. The noise share is ``ν = 1 - s0 / p`` per
RE power term, limited to 0 to ``1 - 2^-15``. The RE power less the noise is
``p (1 - ν)``. An RB average of three REs carries a third of an RE's noise, so
the RB power less the noise is ``q - ν p / 3`` per term.

Per symbol and antenna, lag ``k`` has ``3N - k`` products against ``3N`` RE power
terms (``N`` is ``NUM_RB``). Class 0 has ``N`` products for each of its ``n0``
valid pairs (pairs whose ``pair_valid`` bit is set and whose ``pair_class`` is
0) against the RB powers of four symbols. The unit forms these quantities in
this order. Every shift is arithmetic and every division is the divider's.

=============== ================================================================ =====
Quantity        Definition                                                       Bits
=============== ================================================================ =====
``r1, r2, rL``  ``floor(3N * 2^16 / (3N - k))`` for ``k = 1, 2, L``              20
``GP``          ``(p * 107922) >> 13``, which is ``8 G p``                       22
``A1, A2, AL``  ``(W * r) >> 16`` for lags 1, 2 and ``L``                        26
``X``           ``4 A1 - A2``, or ``3 A1`` when ``L = 1``                        30 s
``Y``           ``3 GP``                                                         24
``noise``       ``divide(max(Y - X, 0), 0, Y, 15)``                              15
``NP``          ``(noise * p) >> 15``                                            18
``DF``          ``max(1, (GP * (32768 - noise)) >> 15)``                         22
``QC``          ``9 q - NP``                                                     23 s
``DT``          ``max(1, (max(QC, 0) * 107922 * n0) >> 13)``                     28
``NT``          ``36 WT``                                                        28
``ρf``          ``divide(AL >> 1, AL[0] * 2^15, DF, 16)``, U1.15                 16
``ρt``          ``divide(NT >> 1, NT[0] * 2^15, DT, 16)``, U1.15                 16
=============== ================================================================ =====

The count ratios ``r`` are computed from the configuration while the history
is read. ``ρf`` is the noise-corrected magnitude of the lag-``L`` correlation
and ``ρt`` that of the class-0 correlation, each 1.0 at ``0x8000`` and limited
to ``0xFFFF``. A divisor that would be below 1 is taken as 1, so no division
is by zero, and a class 0 without valid pairs gives ``ρt = 0`` for real
history.

Bisection
---------

Each code is the smallest value from 0 to 255 whose table entry does not exceed
the corrected correlation, found in eight steps. Step ``b`` (7 down to 0)
probes ``code | (2^b - 1)`` and sets bit ``b`` of the code when the probe fails.
A code whose probes all fail ends at 255.

========= ================================================== ===========================
Code      Table entry of a probe ``c``                       Passes when
========= ================================================== ===========================
Doppler   ``T[n]``, word ``n = min(127, (c * s0) >> 3)``     ``|T| <= ρt``
Delay     ``F[n]``, word ``128 + n``, ``n = min(127,         ``Fr^2 + Fi^2 <= ρf^2``
          (c * 4L) >> 4)``
========= ================================================== ===========================

``s0`` is the separation of class 0 (``class_sep`` bits 4:0) and ``L`` the lag
above. ``T`` is the signed 16-bit low half of a time word and ``|T|`` is taken in
17 bits, so ``-32768`` counts as ``32768``. ``Fr`` and ``Fi`` are the signed
halves of a frequency word (Interface, Model tables). Squares are compared so
that no square root is needed, and both sides are exact integers. The result
matches the Interface's reading of the codes only for tables that fall in
magnitude, as the Interface requires.

Schedule
--------

Three threads start together and the rest runs in sequence. Cycles count
from the ``start`` cycle, as measured in the unit testbench.

========================================================== ============
Step                                                       Cycles
========================================================== ============
History read requests, data three cycles later             2 to 25
Count ratios on the divider, 23 cycles each                1 to 69
CORDIC on ``t``, ``f1``, ``f2``, ``fl``, 18 cycles each    14 to 85
Multiplies for ``GP`` and ``A``, then ``X`` and ``Y``      87 to 94
Noise division                                             95 to 112
Multiplies for ``NP`` and ``DF``, then ``QC``              113 to 118
``ρf`` division, with ``DT`` on the multiplier             119 to 137
``ρt`` division, with ``ρf^2`` on the multiplier           138 to 156
Bisection, 9 cycles a step, both codes together            157 to 228
``done``                                                   230
========================================================== ============

The ``ρf`` and ``ρt`` steps each start a division and a multiply in the same
cycle, and each moves on only when both the quotient and the product are in.
A division that overflows ends after its test cycle, two cycles after its
start, while the product arrives after three, so a run with one saturated
``ρ`` ends 15 cycles sooner and a run with both 30 cycles sooner. In the spread
bench (seed 7) such runs took 215 and 200 cycles. In a bisection step the
frequency word is requested in the step's second cycle and the time word in
its third. The time probe is compared when its word arrives. The frequency
word's squares enter the multiplier in the fifth and sixth cycles and are
subtracted from ``ρf^2`` in the eighth and ninth, and the next step forms its
probe addresses in its first cycle.

Timing
------

Each cycle holds at most one adder behind a multiplexer, one comparator, a
barrel shift, or one multiplier stage. The deepest cycles are the
multiplier's first stage (a 23 by 10 bit product), a CORDIC iteration (a
shift by the iteration count, a 24-bit add and the direction select) and the
scaling of a finished group (leading-one detection and a barrel shift, or a
shift and a saturation). A trial synthesis of the unit alone at the slow
corner, with RVT and LVT cells, a 1,111 ps clock, 35 ps of uncertainty and
100 ps at every port, met the clock by the synthesis tool's layout estimate,
with 7,476 cells, 1,350 of them registers, and 942 um2. That run was made
outside the flow and its script is not kept. It predates the wait of the
``ρ`` steps for their products and was not repeated.

Limits
------

These follow from the definitions above and are measured by the tracking
check below.

* The noise extrapolation assumes that the correlation magnitude is
  quadratic in the lag. An exponential profile bends away from that, so the
  noise share reads high by 0.003 at 300 ns and 0.07 at 800 ns of delay
  spread, and the corrected time correlation then reads high, which pulls
  the Doppler code down (to 0 for 100 Hz at 600 ns).
* With ``L = 1`` the signal power is ``m1`` alone, which reads the decay to lag
  1 as noise. At 300 ns the noise share is 0.025 high and the Doppler code up
  to 200 Hz low.
* Below about 100 Hz the class-0 correlation differs from 1 by less than
  0.001 at a 4-symbol separation, so a noise share error of 0.003 moves the
  Doppler code by up to 50 Hz.
* ``n = (S * 4L) >> 4`` reaches 127 at ``S = 508 / L``. Beyond that every code
  reads the last entry, so at ``L = 8`` a delay spread whose lag-8 magnitude is
  below ``|F[127]|`` (about 630 ns with the standard table) gives code 255.

Verification
------------

``tests/unit/spread/run.sh`` runs five checks and exits non-zero when one
fails. It uses Verilator with every register started at a random value.

================================ ==========================================================
Check                            Content
================================ ==========================================================
vectors match the models         regenerates the vector files from the models and compares
                                 them with the committed ones
spread bench                     43 cases: all-zero history with ``POWER_MIN`` 0 and the
                                 default, power one below and at ``POWER_MIN``, negative
                                 power, a flat noiseless channel, 10 dB SNR, ``K = 1`` and
                                 ``2``, ``NUM_RB = 1`` and ``2``, no class-0 pair, a zero
                                 class-0 correlation, full-scale and unscaled history,
                                 phases near a half turn, a class-0 separation of 0,
                                 random and extreme tables, random history words and
                                 random channels, run back to back
cov bench                        80 cases: the estimates of the spread cases, codes 0 and
                                 255, the largest floor, unsorted positions, random codes
                                 and the time targets' used positions (Covariance builder,
                                 Verification), against a solver model with random
                                 factorization and solve times and ``chol_idle`` one or
                                 two cycles late
tracking check                   the model's estimates on expected correlations of 2,400
                                 channels
C0 benches                       both benches on C0's RTL (``TRS_C0``) with test_enable
                                 tied low, at seeds 7 and 8, and two broken C0 copies that
                                 must fail: a spread update without ``!power_low`` and a
                                 covariance stage gate one cycle late
================================ ==========================================================

The spread bench compares the four estimates and ``low_power`` of every case,
and fails on a run over 250 cycles, a history word above 55, a read outside a
run, a division started with divisor 0, a CORDIC start on a low-power burst,
or an estimate that changes outside a ``done`` without ``low_power``. The cov
bench compares every matrix and right-hand-side entry, and fails on a matrix
write while the solver is busy or above the diagonal, a ``mat_go`` after the
wrong number of entries or with the wrong size, a write into a launched
vector, an ``rhs_go`` for a vector that was not written or with a tap out of
order, a time matrix launched before another target than the model's or
more or fewer time matrices than the model's, and a ``done`` before all
launches and an idle solver. Both fail
when ``done`` does not come within their time-out.

The tracking check builds the history of channels with a Jakes time
correlation and an exponential delay profile, at Doppler spreads 0 to 1,000 Hz,
delay spreads 0 to 300 ns, no noise and 20 to 0 dB SNR, shifts of -400 and
250 Hz, ``K`` of 2, 4 and 8, and 273 RBs at high level or 24 RBs at low level.
It holds the codes, read as 10 Hz and 10 ns, to the tolerances below, and a
flat channel at 10 dB SNR to codes 0 at ``K`` of 1, 2 and 8. It prints the worst
errors for ``K = 1`` and for 400 to 800 ns without holding them.

================== ============================ ===================
Estimate           Tolerance                    Worst in the check
================== ============================ ===================
Doppler spread     30 Hz, 50 Hz below 100 Hz    20 Hz, 50 Hz
Delay spread       25 ns                        20 ns
Noise share        0.005                        0.0032
Mean Doppler       4 LSB                        1.1 LSB
================== ============================ ===================

Each check was seen to fail on a deliberately broken copy:

====================================================== ==========================================
Broken copy                                            Failure seen
====================================================== ==========================================
phase rounding constant 8 changed to 0                 spread bench, estimate mismatch
low-power compare ``<`` changed to ``<=``               spread bench, estimate mismatch
CORDIC started on low-power bursts                     spread bench, CORDIC start on low power
clamp of ``DT`` to 1 removed                           spread bench, division by zero started
estimates written on low-power bursts                  spread bench, estimates changed outside
                                                       ``done`` (seen only once registers start
                                                       at random values)
RB power read from words 56 to 59                      spread bench, history word above 55
table read request held while idle                     spread bench, read outside a run
multiplier wait on the wrong tag                       spread bench, time-out
bench budget lowered to 229 cycles                     spread bench, over the budget
conjugate dropped for negative distances               cov bench, entry mismatch
settle after a launch shortened to one cycle           cov bench, matrix write while busy
``rhs_free`` ignored                                   cov bench, write into a launched vector
row and column swapped                                 cov bench, write above the diagonal
time matrix launched with size 0                       cov bench, ``mat_go`` size
time taps offset by 2                                  cov bench, tap out of order
last time right-hand side taken as 3                   cov bench, ``done`` after 8 launches
time matrix never ready                                cov bench, time-out
``MIN_LOAD`` changed in the covariance model           vectors match the models
noise share forced to 0 in a copy of the model         tracking check, every estimate but the
                                                       mean Doppler, and the flat channel reads
                                                       420 Hz and 80 ns
class-0 phase conjugated in a copy of the model        tracking check, mean Doppler
====================================================== ==========================================

Both benches were also run once in the four-state simulator and passed, the
spread bench with the same estimates and cycle counts as in Verilator. That
run predates the wait of the ``ρ`` steps for their products and was not
repeated. No formal proof covers either unit.

The spread bench has four runs with a saturated ``ρ`` (cases 26, 28, 29 and
32), but it also passes on a copy whose ``ρt`` step does not wait for the
``DT`` product, so that wait is not checked by this bench.
