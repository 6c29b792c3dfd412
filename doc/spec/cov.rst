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
                                                  when ``i = j`` or both positions
                                                  are used, else 0
time RHS ``t``      ``i``, 0 to 3                 time at
                                                  ``s = TARGET_START + t - TRS_POS[i]``
                                                  when position ``i`` is used,
                                                  else 0
=================== =========================== ================================

A diagonal entry of either matrix has a load added to its real part, and its
imaginary part is written as 0, since a Hermitian matrix has a real diagonal.
Both matrices take ``λ``. The largest diagonal value is
``(32767 + 65535) << 5``, within the 23-bit part.

A time value at ``s`` is inside the table when ``D * |s| <= 1016``. Each time
target uses the burst positions that it can read inside the table. They are
taken in order of ``|TARGET_START + t - TRS_POS[i]|``, the lower ``i`` first on
a tie, and position ``i`` is used when its separation from the target and from
every position used before it are inside the table. Entries between a
position that is not used and any other are written as 0, so the target's
taps are the Wiener filter of its used positions and exactly 0 at the others,
and no value past entry 127 enters a design. A target that uses no position
has a right-hand side of 0, so its taps are 0.

The time matrix therefore depends on the target. The builder writes a time
matrix before target 0 and before every later target whose used positions
differ from those of the matrix in the solver, unless it uses none. A design
whose separations all lie inside the table uses every position for every
target and writes one time matrix, as before. Over every set of positions,
``TARGET_START`` and code, a design writes at most 8 time matrices (a count
with the model's rule). Positions 5, 6, 7, 8 at ``TARGET_START`` 0 reach it
with a code of 204 or more, and 4, 5, 6, 7 with a code of 255.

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
frequency matrix with ``S`` of 57 or more reads ``F[127]`` at its longest
lags, a time value with ``D * |s| > 1016`` reads ``T[127]``, and a constant
tail is not a correlation. The spread estimator produces every code from 0
to 255 (at ``L = 8`` it gives 255 for a delay spread above about 630 ns,
Spread estimator, Limits), so both cases occur. The two tables are treated
differently because the costs differ:

* The delay code is limited to 56 for the design, so every frequency index
  stays inside the table. A channel above 560 ns is then designed as one of
  560 ns. A load that hides the tail instead would have to be 0.25, which
  flattens every such design.
* The Doppler code is kept. A limit that keeps every time value inside the
  table would depend on the positions and on ``TARGET_START``, and would be
  46 at the default ones (460 Hz, since target 0 lies 22 symbols from
  position 3), a fifth of the range of the code. Each time target uses the
  positions that it reads inside the table instead (Entries). The table
  reaches ``1016 / D`` symbols, 10 or more up to a code of 101.

The spread estimator's bisection keeps its plain index ``n = min(127, (code *
lag) >> 2)`` or ``n = min(127, (code * CLASS_SEP[0]) >> 3)``, since it needs only
a key that is monotone in the code.

A time matrix is the matrix of its used positions, whose values all lie
inside the table, with the diagonal entries of the other positions, so it is
positive semidefinite before the load like the full matrix of a design inside
the table. The least eigenvalue of each matrix, with the least load
``MIN_LOAD`` (0.00098) and the standard table, over every code from 0 to 255:

=================================================== ==========================
Matrix                                              Least eigenvalue
=================================================== ==========================
frequency, as built                                 +0.00089 at ``S = 6``
frequency, ``S`` not limited                        -0.249 at ``S = 255``,
                                                    first at or below 0 at
                                                    ``S = 66``
time, positions 4, 8, 18, 22, every system of       +0.00093 at ``D = 20``
``TARGET_START`` 0 to 31
time, all 5,984 sets of positions in any order,     +0.00090 at ``D = 18``
every system
=================================================== ==========================

Both matrices are therefore positive definite for every code and
configuration. A larger load only raises these figures. The least
eigenvalue lies about 0.0001 below the load because of the Q1.15 rounding of
the table and of the interpolation, so a pivot can still fall just below the
clamp level and be clamped by the solver, which then changes it by about
0.0001 at most, apart from the solver's own rounding. The sets of positions
are every sorted set with the first at 0, taken in every order and at every
offset and target symbol, which covers every configuration because the
matrices depend only on the separations. A sweep of all of them by a faster
copy of the rule gives the model's systems in 2,000 random configurations,
and the script stops if it does not.

The right-hand side of a time target reads the table at separations of up to
44 symbols, far beyond the matrix's own spread. The standard time table ends
before the first zero of ``J0``, so no table that the estimator can search
describes the correlation past entry 127, and a target that read ``T[127]``
there would get a right-hand side that no correlation has. A target that
uses only positions inside the table solves the Wiener system of those
positions. With a table that holds the channel's correlation, its error is
then no larger than that of its nearest position's estimate alone, which is
one of the filters it chooses among, since the nearest position is the first
taken and is used whenever it is inside the table. A target whose nearest
position is past the table uses none and gets taps of 0, the estimate of no
filter. The time filters at positions 4, 8, 18, 22 over every code from 0 to
255, against the ``J0`` correlation of the code with a noise share equal to
the load:

========== ================== ========== ====================== =====================
Load       ``TARGET_START``   Systems,   Worst excess over a    Worst excess over the
                              at most    floating-point solve   nearest symbol alone
========== ================== ========== ====================== =====================
0x0020     0                  3          0.0006 dB              -0.004 dB
0x0020     28                 3          0.203 dB (``D = 35``,  -0.936 dB
                                         target 9)
0x0148     0                  3          0.00004 dB             -0.043 dB
0x0148     28                 3          0.00003 dB             -1.016 dB
========== ================== ========== ====================== =====================

The 0.203 dB is a tap that the solver saturates: at the least load, code 35
and ``TARGET_START`` 28, target 9's floating-point tap is +4.80 and the
solver's Q2.13 limit is +3.9999. Taps saturate more when the positions lie
close together and the targets far from them. At positions 0, 1, 2, 3,
``TARGET_START`` 28, the least load and code 14, where every separation is
inside the table and the rule uses every position as before, the
floating-point taps reach -6.8 and +7.2, and the design's NMSE is +12 dB,
11.8 dB worse than the nearest symbol alone. The taps' range, not the table,
limits that design, and no test holds it.

The nearest-first order is not the best choice of positions for every
target. At 627 Hz, code 62, target 10 uses positions 4, 8 and 18 (-23.3 dB),
where 8, 18 and 22 would give -25.0 dB (Verification).

The figures of this section are printed by
``tests/unit/spread/conditioning.py`` from the covariance and solver models
and the standard table (about five minutes on 4 cores), in the run made for
this revision.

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
search of target ``t`` = 0 to 13, three    last launch of the previous block
cycles
time matrix of target ``t``'s used         ``chol_idle``, search done, when
positions, 10 entries row by row, then     target ``t`` needs a time matrix
``mat_go`` with ``mat_size`` 1
time RHS ``t`` into vector ``t mod 2``,    ``rhs_free[t mod 2]``, search done
entries 0 to 3, then ``rhs_go`` with
``rhs_go_tap = 40 + 4t``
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

The reach of the time table, ``R = floor(1016 / D)`` limited to 63, is
found once a design by a bisection over its six bits in the six cycles after
``start``, each step one product of ``D`` and a trial value against 1016. A
separation ``s`` is inside the table exactly when ``s <= R``, and every
separation of a design is 44 or less, so the limit changes no test. The six
pairs of burst positions are compared with ``R`` from then on.

The search before each time right-hand side treats the four burst positions
at once. Its first cycle compares the magnitudes of ``TARGET_START + t -
TRS_POS[i]`` with ``R`` and ranks the positions by magnitude, a position
ahead of every later one of the same magnitude. The second takes the
positions in rank order and marks one used when it is inside the table from
the target and from every position marked before it. The third compares the
used positions with those of the time matrix in the solver. Entries of a
position that is not used, other than its diagonal, pass through the read
pipeline with a flag that writes them as 0.

The builder never samples ``chol_idle`` in the two cycles after a ``mat_go`` or
``rhs_go``. The solver must drop ``chol_idle`` by the second cycle after a
launch, or the builder could take the idle of the previous work for the end of
the new one.

Timing
------

In a copy of the unit testbench whose solver model finishes every job at
once, the builder takes 120 cycles from ``start`` to the frequency
``mat_go``, 32 cycles for each frequency right-hand side and for each time
matrix, 23 for each time right-hand side, and 564 cycles to ``done`` with one
time matrix, 32 more for each further one (788 with eight). The search of a
time target takes three cycles, which overlap the wait after a launch.
Right-hand sides are written while the solver factors or solves, so the
builder adds to the design's latency only where the solver waits for it:
before the first factorization, before each time matrix, and wherever the
solver finishes a vector in fewer cycles than the builder takes to write the
next one, which the solver's measured pace of about 32 cycles a 4-entry vector
does not reach (Cholesky solver, Cycle counts). A time matrix after the
first waits for the solver to finish the vectors before it, and the next
vector for its factorization (78 cycles), so each costs the design about 130
cycles. The workload run of the top-level bench measures 2,404 ``clk_core``
cycles of filter latency with one time matrix, against the specification's
4,000, and the repair test's workload run with eight measures 3,310 cycles.

Each cycle holds one adder or one multiply-add. The deepest are the
interpolation (two 16 by 5 bit products and the rounding constant summed
into 22 bits), the table address (an 8 by 6 bit product, a shift and a
limit), the conversion (sign extension and an 18-bit negation or addition of
the load), the reach's bisection step (an 8 by 6 bit product and a 14-bit
comparison), and the search's first cycle (four 7-bit differences, their
magnitudes, and the comparisons of the four with ``R`` and with each other
into 2-bit ranks). The pair tests run on registers without an enable. They
settle within a cycle of the reach, which ends six cycles after ``start``,
while the inputs hold still, and the first search reads them more than 200
cycles later. The reach, the ranks and the used positions have no reset.
The bisection and every search load them before they are read, and only the
time blocks read them.

A trial synthesis of the unit alone at the slow corner, with RVT and LVT
cells, a 1,111 ps clock, 35 ps of uncertainty and 100 ps at every port, met
the clock by the synthesis tool's layout estimate with 1,867 cells, 290 of
them registers, and 245 um2. The same run on the unit before interpolation
gives 1,012 cells, 177 registers and 132 um2. The tool trades spare time for
area, so its longest paths are near the period in both runs; its estimate
for a build for speed leaves about 340 ps to spare. That run was made outside
the flow and its script is not kept. It predates the used positions and has
not been repeated. With the unit as built, A0 starts at 53.1 % utilization,
inside the floorplan's 53.2 % (run r19).

Verification
------------

The model follows these definitions bit for bit. The cov bench and the
vector check are described with the spread estimator's (Spread estimator,
Verification). The bench runs 80 cases, and checks every time matrix against
the model's matrix of its system, the target before which each is launched
and the number of launches. Five cover interpolation: codes of 56 (the last
inside both tables at the default positions) and 57, a time matrix with
positions at entries 126 and 127, positions 8 apart at code 127 (exactly
1016), and a large noise share at code 200. These cover the used positions:

* positions dropped by the first targets (code 56, ``TARGET_START`` 0) and by
  the last (code 30, ``TARGET_START`` 28)
* two, three and three systems at codes 62 and 92 (``TARGET_START`` 7) and 46
  (``TARGET_START`` 28)
* targets that use no position after a system, at target 0 and between
  systems, and a design whose every target uses none
* a position inside the target's reach dropped because it is too far from
  a nearer used one, and a tie that drops the later position
* tied distances (positions 18, 8, 22, 4) and repeated positions (4, 4, 18, 22)
* a target and a pair of positions at exactly 1016 (inside) and at 1017
  (outside)
* eight systems, the most of any design, at positions 4, 5, 6, 7 (code 255)
  and 5, 7, 9, 6 (code 254)
* eight random designs at codes of 60 to 255 with close positions, besides
  the eight at random codes

Each broken copy of the unit below was seen to fail C0's cov bench with an
error of its own (``tests/unit/spread/run.sh`` runs them):

=============================================================== ================================
Broken copy                                                     First error
=============================================================== ================================
third read stage's gate opened by its own valid, a cycle late   frequency matrix (0, 0)
later of two tied positions ranked first                        time matrix 2 launched before
                                                                target 11, expected 12
pair test ``<=`` changed to ``<``                               time RHS 12, entry 0
target test ``<=`` changed to ``<``                             time RHS 2, entry 3
pair test passing one symbol more                               time matrix 1 (1, 0)
target test passing one symbol more                             time matrix 1 (1, 0)
reach's bisection taking a product of 1016 as past the table    time RHS 1, entry 2
reach's bisection one step short                                time RHS 1, entry 0
position used without the test against those used before it     time matrix 2 (1, 0)
pair (3, 0) tested in place of (3, 1)                           time matrix 1 (3, 1)
rank not reloaded for a new target                              time RHS 12, entry 0
entries of unused positions written with their table values     time matrix 1 (3, 0)
time matrix entries zeroed by their row alone                   time matrix 2 (1, 0)
a target that uses no position launching a matrix               a launch the model does not have
a matrix launched for every target                              a launch the model does not have
the previous design's matrix taken for target 0                 one launch where 2 are expected
new matrix decided a search cycle early                         time matrix 2 launched before
                                                                target 3, expected 2
=============================================================== ================================

One broken copy passes and cannot fail: the diagonal bit of a position's own
pair row set to 0, since a position's own used bit is still 0 when it is
tested. The broken copies of the earlier builder (the interpolation, the
delay limit and the read order, table in this section's previous revision)
were not run again. The cov bench ran in Verilator for this revision, not in
the four-state simulator.

``tests/unit/ranges/run.sh`` proves that the builder launches a matrix only
while the solver is idle (Range proofs). ``tests/unit/spread/time_systems.sh``
counts the time matrices of every design: a C copy of the rule, which first
gives the model's count in 20,000 random designs, over every set of positions
and ``TARGET_START`` for each reach of 3 to 44 symbols (``1016 / D`` for
``D`` of 23 to 255, a smaller code reaching every separation). Of 1,409,286,144
designs, 5,568 write 8 time matrices and none more. It is not part of CI.

The top-level bench passed every one of its 12 runs on A0's and C0's RTL with
the committed cases (release 1.7). The repair tests (Verification plan, repair tests) run the mended
rule's cases at the ports: five channels of 420 to 898 Hz whose designs use
fewer than four positions, judged against a floating-point Wiener filter of
the positions inside the table, and the workload run of a design with eight
time matrices, which measures 3,310 cycles of filter latency.
