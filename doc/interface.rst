Interface
=========

Hatvan-TRS has three streams and the usual clock, reset and test pins.
The front-end stream brings TRS estimates, configuration packets and table
loads on ``clk_fe``. The coefficient stream and the report stream leave on
``clk_core``. Every stream follows one rule: a word moves in a cycle in which
valid and ready are both high. A sender keeps valid high and the word
unchanged until it moves.

Ports
-----

================ ===== ===== ========== =====================================
Port             Dir   Width Clock      Meaning
================ ===== ===== ========== =====================================
clk_core         in    1                core clock, 900 MHz
clk_fe           in    1                front-end clock, 491.52 MHz; must
                                        run while rst_fe_n is released
rst_core_n       in    1     async      core reset, active low
rst_fe_n         in    1     async      front-end reset, active low
test_mode        in    1                0 in functional mode
scan_en          in    1                scan shift enable, 0 in functional mode
scan_in          in    8                scan chain inputs
scan_out         out   8                scan chain outputs
fe_valid         in    1     clk_fe     front-end word valid
fe_ready         out   1     clk_fe     front-end word accepted
fe_data          in    96    clk_fe     front-end word
fe_last          in    1     clk_fe     last word of a packet
coef_valid       out   1     clk_core   coefficient word valid
coef_ready       in    1     clk_core   coefficient word accepted
coef_data        out   64    clk_core   coefficient word
coef_last        out   1     clk_core   last word of a coefficient set
rpt_valid        out   1     clk_core   report word valid
rpt_ready        in    1     clk_core   report word accepted
rpt_data         out   64    clk_core   report word
rpt_last         out   1     clk_core   last word of a report packet
================ ===== ===== ========== =====================================

Every output is driven by a register. ``scan_out`` is 0 outside scan shift.

Front-end words
---------------

A front-end word carries one value for each of the four antennas. Antenna
``a`` (0 to 3) takes bits ``24a+23`` down to ``24a``: the in-phase part in the
upper 12 bits and the quadrature part in the lower 12 bits, both two's
complement.

================ =================================
Bits             Field
================ =================================
95:84            antenna 3, I
83:72            antenna 3, Q
71:60            antenna 2, I
59:48            antenna 2, Q
47:36            antenna 1, I
35:24            antenna 1, Q
23:12            antenna 0, I
11:0             antenna 0, Q
================ =================================

Packets
-------

A packet is a header word followed by ``length`` payload words. ``fe_last`` is
high on its last word, which is the header itself when ``length`` is 0.

================ ============== ===========================================
Header bits      Field          Meaning
================ ============== ===========================================
95:92            type           1 TRS symbol, 2 configuration write,
                                3 configuration read, 4 table load
91:90            symbol         position of a TRS symbol in its burst, 0 to 3
89:80            length         payload words
79:72            address        first register or table word
71:0             reserved       ignored
================ ============== ===========================================

TRS symbol
   ``length`` is three times the active ``NUM_RB``. The payload holds the
   least-squares estimates of the TRS resource elements in order of frequency,
   three for each resource block.

Configuration write
   Payload word ``j`` writes bits 31:0 into register ``address + j``.
   ``length`` is 1 or more and ``address + length`` is at most 256.

Configuration read
   ``length`` is 0. The block answers with one readback packet of register
   ``address`` on the report stream.

Table load
   Payload word ``j`` writes bits 31:0 into table word ``address + j``.
   ``length`` is 1 or more and ``address + length`` is at most 256.

A packet that breaks one of these rules is dropped whole and counted in
``DROPPED``. The cases are an unknown type, a length outside its range, an
address range past 255, ``fe_last`` earlier than the header's length, and a
missing ``fe_last`` on the word at which the length ends. After a missing
``fe_last`` the block discards words up to and including the next ``fe_last``.
The word at which an error shows is not applied. A packet that was already
partly applied when it was dropped keeps what it wrote (configuration) or
marks the table invalid (table load, below). A dropped
TRS symbol cancels its burst.

Bursts
------

A burst is four TRS symbols with positions 0, 1, 2 and 3 in that order. The
first symbol of a burst has position 0. A TRS symbol whose position is
neither 0 nor the one after the last accepted symbol is discarded and counted
in ``SEQUENCE_ERRORS``, and it cancels an open burst. A symbol with position 0
while a burst is open cancels the open burst and starts a new one.

When a burst's fourth symbol has been accepted the block designs new filters
from the smoothed correlations, unless one of these holds:

* the table is not valid, in which case nothing is designed and the report
  sets ``TABLE_INVALID``;
* the smoothed RE power of the burst is below ``POWER_MIN``, in which case the
  last estimates and filters stay in force and the report sets ``LOW_POWER``.

A cancelled burst changes neither the history nor the filters. Its report
sets ``CANCELLED`` and carries the last estimates.

Every burst ends with exactly one burst report, in the order in which the
bursts started. The end of a burst (the commit of a new coefficient set, a
low-power or invalid-table decision, or a cancellation) is the design-done
event that releases the holds below.

Holds
-----

The block holds a packet at its header, with ``fe_ready`` low once its input
FIFO is full, in two cases:

* A table load waits from the acceptance of a burst's fourth TRS header until
  that burst's design-done event. The design therefore reads one table
  throughout, the one in force when the burst's last symbol arrived.
* A TRS symbol with position 0 waits while a configuration change is pending
  and an earlier burst whose fourth header was accepted has not reached its
  design-done event. The pending change is then applied before the new burst
  starts. A burst that is still open does not hold the header, which cancels
  it.
* A TRS symbol with position 0 also waits while four ended bursts wait for
  their design, so that the sequencer's queue never overflows.

A hold looks only at a header's type and position. The header's other checks
follow once it is taken.

Configuration writes are never held. They go to shadow copies, which become
active at the start of the next burst, so a burst uses one configuration from
its first symbol to its report.

Configuration registers
-----------------------

Writable registers hold the written value in their field's width, and a
readback returns that value rather than the range-limited active one. Bits
outside the fields read as 0. The active copy limits a field to its range as shown.
Writes to read-only or unused addresses are ignored, and reads of unused
addresses return 0.

=========== ================ ==== ========================================= ===========
Address     Name             Kind Fields                                    Reset
=========== ================ ==== ========================================= ===========
0x00        ID               RO   31:16 0x4854, 15:8 version (1 in A0       as fields
                                  to C0, 2 in C1 to E0), 3:0 LANES
0x01        NUM_RB           RW   8:0 resource blocks a symbol, 1 to 273    273
0x02        NUM_LAGS         RW   3:0 frequency lags K, 1 to 8              8
0x03        TRS_POS          RW   OFDM symbol of burst position 0 to 3 in   0x1612_0804
                                  4:0, 12:8, 20:16, 28:24
0x04        CLASS_SEP        RW   separation of time class 0 to 3 in OFDM   0x120E_0A04
                                  symbols, in 4:0, 12:8, 20:16, 28:24
0x05        ALPHA            RW   8:0 smoothing factor in 1/256, 1 to 256   64
0x06        POWER_MIN        RW   31:0 least smoothed RE power for a design 0x0000_1000
0x07        NOISE_FLOOR      RW   15:0 least diagonal load, Q1.15, at       0x0040
                                  least 0x0020
0x08        TARGET_START     RW   4:0 OFDM symbol of the first time target  0
0x10        STATUS           RO   0 table valid, 1 burst open, 2 design     0
                                  running, 3 change pending, 4 history
                                  valid, 5 filters valid, and in C1 6
                                  COEF_HELD, 7 REPORT_HELD (sticky; 0 in
                                  A0 to C0)
0x11        BURST_COUNT      RO   15:0 bursts ended, cancelled ones too     0
0x12        DROPPED          RO   15:0 packets dropped                      0
0x13        SEQUENCE_ERRORS  RO   15:0 symbols out of sequence              0
0x14        CLAMP_COUNT      RO   15:0 pivots clamped                       0
0x15        LOW_POWER_COUNT  RO   15:0 bursts below POWER_MIN               0
0x16        SYMBOL_CYCLES    RO   15:0 most clk_core cycles a symbol took   0
0x17        FILTER_CYCLES    RO   15:0 most clk_core cycles a design took   0
0x18        SPREAD           RO   23:16 Doppler code, 7:0 delay code        0
0x19        DOPPLER_NOISE    RO   31:16 mean Doppler, 15:0 noise            0
=========== ================ ==== ========================================= ===========

Counters saturate at 0xFFFF and clear only with the core reset.
``SYMBOL_CYCLES`` counts from the cycle in which a symbol's first payload word
leaves the input FIFO to the cycle in which its last product is accumulated.
``FILTER_CYCLES`` counts from the cycle in which a burst's last payload word
leaves the input FIFO to the commit of its coefficient set.

The time classes group the six symbol pairs of a burst by their separation.
The pair of positions ``i`` and ``j`` (``i > j``) is filed in the lowest class
whose ``CLASS_SEP`` equals ``TRS_POS[i] - TRS_POS[j]``. A pair that matches no
class is not accumulated. Mean Doppler is taken from class 0.

Model tables
------------

The table RAM holds 256 words of 32 bits. Words 0 to 127 are the time table
``T[n]`` with a two's complement Q1.15 value in bits 15:0. Words 128 to 255 are
the frequency table ``F[n]``, complex, with the real part in bits 31:16 and the
imaginary part in bits 15:0, both Q1.15. Both tables must fall in magnitude as
``n`` grows, since the estimator searches them by bisection.

The spread estimator searches the tables by a plain index. A Doppler code
``D`` reads the time table at ``n = min(127, (D * CLASS_SEP[0]) >> 3)``, and a
delay code ``S`` reads the frequency table at ``n = min(127, (S * L) >> 2)``,
where ``L`` is the pilot lag that the estimator uses (specification, Spread
estimator). The index needs only to grow with the code.

The filter design interpolates between two entries. A frequency value at a
distance of ``d`` subcarriers has the position ``p = S' * |d|`` in 1/16 of an
entry, with ``S' = min(S, 56)``. A time value at a separation of ``s`` OFDM
symbols has the position ``p = D * |s|`` in 1/8 of an entry. Each part
(real and imaginary for ``F``) is

========= ========================= ==========================================
Table     Entry and fraction        Value
========= ========================= ==========================================
frequency ``n = p >> 4``,           ``F[n] + (((F[n+1] - F[n]) * f + 8) >>> 4)``
          ``f = p & 15``
time      ``n = p >> 3``,           ``T[n] + (((T[n+1] - T[n]) * f + 4) >>> 3)``
          ``f = p & 7``
========= ========================= ==========================================

with ``>>>`` an arithmetic shift, and ``n >= 127`` gives ``F[127]`` or
``T[127]``. That constant is not a correlation, so no time value past entry
127 enters a design (below). A time value is inside the table when
``D * |s| <= 1016``. A frequency value at a negative ``d`` is the complex conjugate of
the one at ``|d|``, and a time value is real. Pilots are four subcarriers
apart, so pilot lag ``k`` is a distance of ``4k``. The limit on ``S`` keeps
every frequency matrix position inside the table, since the largest matrix
distance is 36.

The design solves ``A w = b`` for each filter, with these entries:

================== ===================== =====================================
Filter             Entry                 Value
================== ===================== =====================================
frequency matrix   ``A[i][j]``,          frequency value at ``d = 4(j - i)``,
                   ``i``, ``j`` = 0 to 9 plus ``λ`` on the diagonal
frequency phase    ``b[i]``              frequency value at
``p``                                    ``d = 16 + p - 4i``
time matrix        ``A[i][j]``,          time value at
of target ``t``    ``i``, ``j`` = 0 to 3 ``s = TRS_POS[i] - TRS_POS[j]`` when
                                         ``i = j`` or both positions are used,
                                         else 0, plus ``λ`` on the diagonal
time target ``t``  ``b[i]``              time value at
                                         ``s = TARGET_START + t - TRS_POS[i]``
                                         when position ``i`` is used, else 0
================== ===================== =====================================

``A[i][j]`` is ``E[h_j conj(h_i)]`` and ``b[i]`` is ``E[h_target conj(h_i)]``,
where ``h_i`` is the channel at pilot (or TRS symbol) ``i``, so the solution
holds the weights of the Coefficient stream. The load is
``λ = max(noise, NOISE_FLOOR, 0x0020)`` in Q1.15, and a diagonal entry has
imaginary part 0.

Each time target ``t`` uses the burst positions whose time values its filter
can read inside the table. The positions are taken in order of their
distance ``|TARGET_START + t - TRS_POS[i]|``, the lower ``i`` first on a tie,
and position ``i`` is used when its separation from the target and from
every position used before it are inside the table. The target's system is
then the Wiener system of its used positions, and the other positions keep
only their diagonal, so their taps are exactly 0. A target that uses every
position solves the full time matrix, which is the case whenever every
separation of the targets and positions is inside the table. A target that
uses none has taps of 0. With the standard tables every system is positive
definite for every code and every ``TRS_POS`` (specification, Covariance
builder).

The table is valid after a table load with address 0 and length 256 ends
without error. A table load that is dropped, or cut by a reset of either
clock, makes it invalid. A partial load that ends without error keeps the
flag as it was. The table is invalid after a core reset.

Coefficient stream
------------------

Every design that commits sends one coefficient set of 48 words, with
``coef_last`` on word 47. A set holds 96 complex taps of 16-bit parts, Q2.13.
Tap ``t`` sits in word ``t / 2``, in bits 31:0 for even ``t`` and 63:32 for odd
``t``. Within its 32 bits the real part is the upper half.

============ ==========================================================
Taps         Filter
============ ==========================================================
0 to 39      frequency phase ``p`` (0 to 3), tap ``i`` (0 to 9) at ``10p + i``
40 to 95     time target ``t`` (0 to 13), tap ``i`` (0 to 3) at
             ``40 + 4t + i``
============ ==========================================================

The taps weigh the pilots directly, with no conjugate:
``h(target) = sum over i of w_i * h(pilot i)``. Frequency tap ``i`` of phase
``p`` weighs the pilot at subcarrier ``4i`` of the ten-pilot window, for the
target subcarrier ``16 + p``. Time tap ``i`` of target ``t`` weighs the TRS
estimate at burst position ``i`` on the same subcarrier, for OFDM symbol
``TARGET_START + t``. The taps are the solution ``w`` of the system in Model
tables, in the solver's arithmetic (specification, Cholesky solver), rounded
to Q2.13 and saturated.

With ``coef_ready`` high, the 48 words of a set leave within 96 cycles of the
first.

The coefficient RAM has two banks. A design writes the bank that is not being
sent and commits it when every tap is written. If the other bank's set is still
being sent, the commit waits until that set's last word has moved, so sets are
never cut or mixed. A stalled coefficient stream therefore stalls the next
design, and through the holds and the input FIFO the front-end stream.

Report stream
-------------

A report packet is either a burst report of three words or a readback of one
word. Packets leave in the order in which their events happened. A readback
requested while a burst report is leaving follows that report, so the two kinds
may interleave at packet boundaries in either order.

============ ===============================================================
Word         Burst report fields
============ ===============================================================
0            63:56 0x01, 47:40 flags, 31:16 ``BURST_COUNT`` after this burst
1            63:48 Doppler code, 47:32 delay code, 31:16 mean Doppler,
             15:0 noise
2            63:48 ``DROPPED``, 47:32 ``SEQUENCE_ERRORS``, 31:16
             ``CLAMP_COUNT``, 15:0 ``LOW_POWER_COUNT``
============ ===============================================================

Flags: bit 0 ``DESIGNED`` (a new coefficient set was committed), bit 1
``LOW_POWER``, bit 2 ``CANCELLED``, bit 3 ``TABLE_INVALID``, bit 4 ``CLAMPED``
(this design clamped a pivot). Other bits are 0. Word 2 counts the event that
ended the burst.

============ ===============================================================
Word         Readback fields
============ ===============================================================
0            63:56 0x02, 55:48 address, 31:0 register value
============ ===============================================================

Bits that the tables do not list are 0.

The estimates are codes. Doppler spread is ``10 Hz`` times the Doppler code and
delay spread ``10 ns`` times the delay code, for tables loaded as in the
specification. Mean Doppler is the phase turned over the separation of class 0,
two's complement, with 65536 for a full turn. Noise is the share of the RE
power that is taken as noise, Q1.15.

Resets
------

Both resets are asserted asynchronously and released synchronously in their
own domain. Each must stay low for at least 4 cycles of ``clk_fe`` (8.2 ns).
``fe_ready`` is a register: it falls at the first ``clk_fe`` edge after either
reset is asserted, and stays low while that domain is in reset and until the
input FIFO is cleared after it. With both clocks at their rated frequencies,
``fe_ready`` is high again within 20 cycles of ``clk_fe`` after the later reset
is released. A word that moves at that first edge of either reset is discarded
with the rest of the FIFO.

Core reset alone
   Clears every register of the core domain, the counters included, and marks
   the table and the history invalid. The input FIFO is emptied. Words that the
   front end sends afterwards are discarded until the first word of a packet,
   and are not counted in ``DROPPED``.

Front-end reset alone
   Empties the input FIFO. An open packet is dropped and counted, and an open
   burst is cancelled. A table load cut so marks the table invalid. Core
   registers and counters keep their values.

Both resets
   As a core reset.

The first word after a reset is accepted no earlier than the first cycle in
which ``fe_ready`` is high again.

Test pins
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift both are
1, the clock gates are open and the reset synchronizers are bypassed. Chain 0
holds the ``clk_fe`` registers and chains 1 to 7 the ``clk_core`` registers.
