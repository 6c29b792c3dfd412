Reference model
===============

The reference model predicts, bit for bit, what ``hatvan_trs`` sends on its
coefficient and report streams for a given front-end word stream. It works at
the level of events: it takes the words in stream order, and a burst's design
happens at once when its fourth symbol ends. Everything seen at the ports
follows the interface document, and the integer arithmetic of the input unit,
the correlator and the accumulator follows Unit interfaces, Numbers. The
spread estimator, the covariance builder and the solver are the units' own
models, called as they stand.

Structure
---------

====================== =========================================================
Module                 Contents
====================== =========================================================
model/hatvan_model.py  packet parser, drops and counters, bursts, shadow and
                       active configuration, table RAM, accumulator and
                       history words, design sequence, report packets and
                       their masks
model/fixed.py         RB average, products, powers, accumulator word and fold,
                       front-end word packing
model/packets.py       header and packet words
model/tables.py        time and frequency model tables
model/channel.py       channel generator
model/spread.py        spread estimator (Spread estimator)
model/cov.py           covariance builder (Covariance builder)
model/chol.py          Cholesky solver (Cholesky solver)
model/gen_cases.py     test cases under ``tests/cases``
model/measure.py       estimation error over many channel seeds
====================== =========================================================

``HatvanModel.word(last, data)`` takes one front-end word. The results collect
in ``coef_sets`` (lists of 48 words), ``reports`` (packets of
``[last, word, mask]``) and ``bursts`` (one record for each burst end, with the
accumulator and history words, the configuration, the estimate, the clamp
count and the flags). ``overflows`` lists every lane sum, power or accumulator
word that would wrap.

Burst processing
----------------

At the end of a whole TRS symbol the model forms the exact lane sums of
Unit interfaces, Lane flush, rounds them into accumulator words and writes
(position 0) or adds them. At the end of the fourth symbol it folds the
accumulator into the history, then calls the estimator with the history, the
active configuration, the table RAM and the last estimates. Unless the burst is
low in power, it builds the matrices, solves the 10x10 frequency matrix for its
4 right-hand sides and the 4x4 time matrix for its 14, places taps at
``10p + i`` and ``40 + 4t + i`` and packs them as Interface, Coefficient stream
gives. The clamp count of a design is the sum of both factorizations.

Because holds only delay packets, the model needs no holds. A table load or a
position-0 header that the block holds is taken after the design that holds
it, which in the model has already happened.

Readings of the interface
-------------------------

Where the interface leaves a choice, the model takes the readings below. The
RTL must take the same ones, or the interface must be changed.

======================= =======================================================
Topic                   Reading
======================= =======================================================
Readback of a writable  the shadow value in its field's width, as last
register                written, not the limited active value
Range limits            a field outside its range is saturated to the nearer
                        end (``NUM_RB`` 0 becomes 1 and 511 becomes 273)
Header checks           in order: type, then length, address range and
                        ``fe_last`` on the header, then for a TRS symbol its
                        sequence. A TRS header that fails a check counts in
                        ``DROPPED`` even when it is also out of sequence
Dropped TRS symbol      cancels an open burst whatever its position. A
                        position-0 header dropped at the header starts no
                        burst
Payload word checks     a payload word is applied only when its ``fe_last`` is
                        right, so the word that carries an early ``fe_last``
                        and the word that misses it are not written
Missing ``fe_last``     one drop. The words discarded up to the next
                        ``fe_last`` are not counted again, even when they hold
                        a whole packet
Dropped table load      a table load dropped after its header was accepted
                        marks the table invalid, even before its first word
                        is written. One rejected at its header has written
                        nothing and leaves the flag as it was (Interface,
                        Packets)
Out-of-sequence symbol  discarded through its ``fe_last``, counted only in
                        ``SEQUENCE_ERRORS``
Invalid table           the burst is folded into the history, but no estimate
                        is made. The report carries the last estimates and
                        only ``TABLE_INVALID``. ``LOW_POWER_COUNT`` is unchanged
``BURST_COUNT``         counts every burst end, cancellations included, in the
                        order in which the bursts started
Time classes            the separation is the integer difference of the two
                        OFDM symbols, so a pair whose later position has the
                        smaller symbol matches no class
``STATUS`` burst open   from the acceptance of a position-0 header to the end
                        of the fourth symbol or the cancellation
``STATUS`` history      cleared when a position-0 header applies a change of
valid                   the limited ``NUM_RB``, ``NUM_LAGS``, ``TRS_POS`` or
                        ``CLASS_SEP``, and set by the next fold
``STATUS`` change       high while the limited shadow copy of any writable
pending                 register differs from the active copy
======================= =======================================================

Unit interfaces, Design, starts the spread estimator before the table check.
The invalid-table reading above skips it instead, since the table RAM holds no
defined content after a reset, and so does ``trs_ctrl``.

Masks
-----

The expected outputs never depend on timing. Where a value does, the expected report line
carries a mask, and the testbench compares only the bits that are 1 in it.

* ``ID`` bits 3:0 (``LANES``) are masked, because one case set serves every
  lane count.
* ``SYMBOL_CYCLES`` and ``FILTER_CYCLES`` bits 15:0 are masked. Bits 31:16 are
  compared and must be 0.
* A burst end is in flight from the event that ends it until the stimulus
  waits for every report packet sent so far (``R`` with the total). A
  cancellation counts as in flight too, because its report request can wait
  behind the report stream. While any burst end is in flight, readbacks of
  ``BURST_COUNT``, ``CLAMP_COUNT``, ``LOW_POWER_COUNT``, ``SPREAD`` and
  ``DOPPLER_NOISE`` are masked whole, and ``STATUS`` bits 1, 2, 4 and 5.
* In a burst report, the ``DROPPED`` or ``SEQUENCE_ERRORS`` field is masked when
  that counter changed while the report was in flight.

Channel generator
-----------------

The channel is a tapped delay line with an exponential power-delay profile.
The taps lie on a grid of one tenth of the RMS delay spread, 80 of them, and
the decay is set by bisection so that the discrete profile has exactly the
requested RMS delay spread. Every tap of every antenna fades independently as
a sum of 32 sinusoids at ``fd cos((2 pi n + theta) / 32)`` with random
``theta`` and random phases (Jakes spectrum). Without Doppler every tap keeps a
fixed random phase, and a flat channel has one tap of unit magnitude. The
response at subcarrier ``k`` and time ``t`` is
``H = sum(g(t) exp(-j 2 pi k 30 kHz tau)) exp(j 2 pi fs t)`` with an optional
pure shift ``fs``, so its frequency correlation is the table's
``1 / (1 + j 2 pi df tau)`` and a positive shift reads a positive mean
Doppler.

========================= ======================================================
Parameter                 Meaning
========================= ======================================================
seed                      PCG64 seed of fading, phases and noise
doppler_hz                maximum Doppler of the Jakes spectrum
delay_seconds             RMS delay spread, 0 for a single tap
shift_hz                  pure Doppler shift
snr_db                    per-RE SNR against a mean channel power of 1, none
                          for a noiseless channel
level_dbfs                RMS per rail of signal and noise against 2048
                          (default -12)
========================= ======================================================

TRS pilots sit at subcarriers ``12r + 4m`` (``m`` = 0, 1, 2) of RB ``r``. OFDM
symbol ``l`` of a burst is taken at ``l * 0.5 ms / 14`` and burst ``b`` starts at
``b * 20 ms``. Samples are rounded to the nearest integer and saturated to
-2048 and 2047. ``constant_symbol`` gives a symbol whose every RE holds one
value, such as -2048 - 2048j.

Model tables
------------

The time table holds ``T[n] = J0(2 pi 80 Hz Tsym n)`` with
``Tsym = 0.5 ms / 14``, and the frequency table
``F[n] = 1 / (1 + j 2 pi 0.0048 n)``. With the index formulas of Interface,
Model tables, a Doppler code is 10 Hz and a delay code 10 ns. Values are
rounded to Q1.15 (half up) and saturated at 0x7FFF. J0 is summed from its
power series, which converges to double precision over the table's range.
Time words carry the value in bits 15:0 and 0 above. Both tables fall in
magnitude over all 128 entries.

===== ========== ============
n     T word     F word
===== ========== ============
0     0x00007FFF 0x7FFF0000
1     0x00007FFD 0x7FE2FC25
64    0x0000591E 0x1B16CBB8
127   0x00000881 0x082BE0B7
===== ========== ============

Test cases
----------

``python3 model/gen_cases.py`` writes every case, or the cases named on its
command line, under ``tests/cases/<case>/``. Each case starts from reset, loads
its own table and configuration, and uses fixed channel seeds. Every file
starts with a comment line saying that it is generated. The committed files are
the reference. The channel uses floating point, so another NumPy or C library
could move a sample by one LSB at a rounding edge on regeneration.

==================== ==========================================================
File                 Lines
==================== ==========================================================
stimulus.txt         ``W <last> <24 hex digits>`` a front-end word, ``I <n>`` n
                     idle ``clk_fe`` cycles, ``R <n>`` wait until n report
                     packets in total have arrived
expected_coef.txt    one coefficient word of 16 hex digits, 48 to a set
expected_report.txt  ``<last> <16 hex digits>``, optionally ``mask <16 hex
                     digits>``. Burst reports and readbacks each keep their
                     own order
case.txt             what the case exercises and the channel it uses
==================== ==========================================================

============ ========================================================== ======= ==== =======
Case         Contents                                                   Words   Sets Packets
============ ========================================================== ======= ==== =======
workload     default configuration, three bursts of 273 RBs at 300 Hz,  10,100  3    6
             300 ns and 20 dB, then ``ID``, ``SYMBOL_CYCLES`` and
             ``FILTER_CYCLES``
backpressure two bursts of 50 RBs, readbacks while the first design     1,479   2    14
             runs
config       every register written out of range and read back, a 20-RB 585     1    57
             burst under limited values at positions 2, 5, 11 and 20
errors       every malformed packet kind, symbols out of sequence, good 1,489   2    30
             bursts, counters
small        ``NUM_RB`` 4 with ``NUM_LAGS`` 1, then ``NUM_RB`` 1 with   391     3    11
             ``NUM_LAGS`` 8
uneven       pure 1 kHz shift, then 400 Hz and 500 ns, 50 RBs           3,889   6    10
levels       full-scale constant pilots, then -6 dBFS, 273 RBs          6,825   2    10
holds        table load behind a burst and behind a low-power burst, a  2,252   5    14
             configuration write before a fourth symbol
degenerate   flat noiseless channel, a table of steps that clamps, an   1,520   3    28
             all-zero burst
cancel       symbol cut after 100 RBs, symbols out of sequence, a cut   6,369   2    12
             table load, ``TABLE_INVALID``, reload, 120 RBs
resets       base sequence of a table load and two bursts of 20 RBs     748     2    2
============ ========================================================== ======= ==== =======

Physical checks
---------------

``python3 -m pytest tests/test_model.py`` runs the model against physics in
about one second. The tolerances are the test's own and come from
``python3 model/measure.py --seeds 50`` (seeds 1000 to 1049, 50 RBs, default
positions 4, 8, 18 and 22), whose worst errors over the 50 seeds they cover
with some margin. The measured column gives those worst errors, and for the
other tests what the test run found.

============================================== ================================== ========== ====================
Test                                           Check                              Tolerance  Measured
============================================== ================================== ========== ====================
``test_shift_reads_mean_doppler`` (DR-2)       1 kHz shift, 30 dB, 4 bursts: mean ±10 Hz     1.3 Hz
                                               Doppler
                                               Doppler code                       at most 3  2
``test_spread_channel_codes``                  300 Hz, 300 ns, 20 dB, 6 bursts:   ±6         4
                                               Doppler code
                                               delay code                         ±7         5
``test_flat_channel_at_10db_reads_no_spread``  flat, 10 dB, 4 bursts: Doppler     at most 15 12
                                               code
                                               delay code                         at most 3  2
``test_full_scale_sums_fit`` (DR-3)            constant -2048 - 2048j burst of    no wrap    no wrap, RE power
                                               273 RBs, then a -6 dBFS burst that            word 1,717,567,488
                                               clips
``test_flat_noiseless_keeps_pivots`` (DR-10)   flat noiseless channel,            no clamp,  no clamp, largest
                                               ``NOISE_FLOOR`` 0x0020: pivots     no         tap 0.25
                                               against the clamp level, taps      saturated
                                               against saturation                 tap
``test_indefinite_table_clamps``               table of steps, 300 Hz, 300 ns     a clamp    2 clamps
``test_zero_burst_is_low_power``               all-zero burst, ``ALPHA`` 256      LOW_POWER, LOW_POWER, no set
                                                                                  no set
``test_symbol_sums_follow_definitions``        vector sums against Unit           exact      exact
                                               interfaces, Numbers, one term at a
                                               time
``test_designed_filters_interpolate``          NMSE of the last set's taps on the -15 dB     -32.5 / -28.5 dB
                                               true channel, frequency / time                (300 Hz, 300 ns)
============================================== ================================== ========== ====================

Each passing test was seen to fail once, in a run of this revision with one
bad input put into the model in its place. In the order of the table these
were products that conjugate the later RE, a channel built with twice the RMS
delay, a flat channel given 300 Hz of Doppler, a flush without its rounding
shift, a diagonal load of the noise share alone without ``NOISE_FLOOR`` and
``MIN_LOAD`` (12 clamps), a solver that clamps without reporting it, a fold
that ignores ``ALPHA``, and an RB average without its rounding term.

``test_flat_noiseless_keeps_pivots`` checks what the specification states for
DR-10. A flat noiseless channel reads codes of 0, so its model matrices are
all ones plus the load ``e`` on the diagonal, and pivot ``k`` is about
``e (k + 1) / k``, above the clamp level ``e``. The fixed minimum diagonal
load therefore keeps every pivot of this channel above the clamp level, and
the test holds the clamp count to the model's factorization, which is 0. The
clamp path is reached only through an indefinite matrix, which
``test_indefinite_table_clamps`` and the ``degenerate`` case build with a table
of steps.

Known misses
------------

``test_designed_filters_interpolate`` failed on the first set of cases, with
frequency filters worse than no filter. Two causes were found and fixed in the
covariance builder: its frequency matrix was the conjugate of the one whose
solution weighs the pilots, and the floored table indices made the model
matrices indefinite. The builder now interpolates between table entries and
keeps every frequency index inside the table (Covariance builder).
``python3 model/measure.py --matrices`` then gives a least eigenvalue of
+0.0009 for both matrices over all codes, with the least load. The test gives
-32.5 dB (frequency) and -28.5 dB (time) at 300 Hz and 300 ns, and -36.3 dB and
-36.8 dB at 100 Hz and 100 ns, by the test's own computation run separately.

The spread estimator takes the Doppler spread from class 0 alone. At
positions 2, 5, 11 and 20 (a 3-symbol class 0) the ``config`` burst at 200 Hz
reads a Doppler code of 0.

The parser, counters, holds and masks of the model have no test of their own.
They were compared by reading with the parser, configuration and sequencer
RTL, and they meet the RTL only when the testbench runs the cases, which was
not done for this revision of the model.
