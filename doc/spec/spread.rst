Spread estimator
================

``trs_spread`` turns the smoothed correlations of the history RAM into the
four estimates of a burst: the Doppler code, the delay code, the mean Doppler
and the noise share. It reads 24 history words, sums them over the antennas,
brings them to a common scale, takes magnitudes and the class-0 phase with a
CORDIC, removes the noise from the lag-0 powers, normalizes the two
correlations it needs with an iterative divider, and finds both codes by
bisection in the model tables. One CORDIC, one divider and one multiplier
serve every step in turn. A run takes 228 cycles from ``start`` to ``done``,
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
``NUM_RB = 2`` (at most 5), where the higher lags have no products.

If ``P < max(POWER_MIN, 1)``, with ``P`` taken as signed, the burst is low in
power. The unit then finishes its reads and pulses ``done`` with
``low_power`` high, and neither the CORDIC nor the divider sees the data. This
keeps an all-zero burst away from a zero divisor and from the phase of a zero
vector.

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
gives the 43-bit product three cycles after its operands, one product a cycle.
It forms the two halves of the 20-bit operand in its first stage and adds them
in its second.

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

Three threads start together and the rest runs in sequence. The cycles are
counted from the ``start`` cycle and hold for every configuration.

========================================================== ============
Step                                                       Cycles
========================================================== ============
History reads, one a cycle, data three cycles later        1 to 27
Count ratios on the divider                                1 to 69
CORDIC on ``t``, ``f1``, ``f2``, ``fl``, 18 cycles each    13 to 84
Multiplies for ``GP`` and ``A``, then ``X`` and ``Y``      85 to 92
Noise division                                             93 to 111
Multiplies for ``NP`` and ``DF``, then ``QC``              112 to 117
``ρf`` division, with ``DT`` on the multiplier             118 to 137
``ρt`` division, with ``ρf^2`` on the multiplier           138 to 157
Bisection, 9 cycles a step, both codes together            158 to 229
========================================================== ============

In a bisection step the frequency word is read in the step's first cycle and
the time word in its second. The time probe is compared when its word
arrives. The frequency word's two squares go through the multiplier in the
fourth and fifth cycles and are subtracted from ``ρf^2`` in the seventh and
eighth, and the next probes' addresses are formed in the ninth. A low-power
burst ends when the count ratios are done, 70 cycles after ``start``.

Timing
------

Each cycle holds one adder of at most 34 bits behind a multiplexer, one
comparator, a barrel shift, or one multiplier stage, to stay near 25 logic
levels at 900 MHz at the slow corner. The two long paths are the sum, scale
and saturate of a finished group (one cycle) and the multiplier's second stage
(a 43-bit add).

Verification
------------

The model ``model/spread.py`` follows every definition above bit for bit. The
unit testbench and its checks are described with the covariance builder's
(Covariance builder, Verification).
