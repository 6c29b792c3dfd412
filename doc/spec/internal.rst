Unit interfaces
===============

The units meet on the buses below. Every bus named ``*_valid``/``*_ready``
moves a word in a cycle in which both are high, and the sender holds the word
until it moves. A bus with ``*_valid`` and no ready is always accepted. An
``ev_*`` signal is a one-cycle pulse. Every unit runs on ``clk_core`` except
the front-end side of ``trs_fe_cdc``, and every unit takes the synchronized
core reset as a synchronous reset.

Input stream
------------

``trs_fe_cdc`` hands the words accepted at the front-end port to
``trs_input`` unchanged, in order, with ``out_first`` set on the first word
after each ``fe_last`` and on the first word after a front-end reset.
``out_abort`` pulses once for each front-end reset, before any word that
arrived after it.

Configuration and tables
------------------------

``trs_input`` writes a register with one ``cfg_wr_valid`` pulse. ``trs_cfg``
stores it in the shadow copy and, in the same cycle, raises ``change_pending``
if the value of a writable register changed. ``apply_shadow`` copies shadow to active in the next
cycle and clears ``change_pending``. ``history_restart`` pulses together with an
application that changed ``NUM_RB``, ``NUM_LAGS``, ``TRS_POS`` or ``CLASS_SEP``,
because sums made under other settings must not be smoothed together.

``next_num_rb`` is the shadow ``NUM_RB`` after range limiting. ``trs_input``
checks the length of a position-0 header against it, since that header applies
the shadow copy.

A readback moves on ``rb_valid``/``rb_ready`` from ``trs_input`` to
``trs_report``. ``trs_cfg`` drives ``rd_data`` from ``rd_addr`` (which is
``rb_addr``) combinationally, and ``trs_report`` samples it in the cycle in which
the readback moves.

Table words move on ``tbl_wr_valid``. A table load ends with one pulse:
``tbl_load_ok`` (with ``tbl_load_full`` high for address 0 and length 256) or
``tbl_load_bad``. ``trs_cfg`` owns the table RAM. A read request
(``spread_tbl_rd_valid`` or ``cov_tbl_rd_valid``) in cycle ``t`` returns the word
on ``tbl_rd_data`` in cycle ``t + 3``. The spread estimator and the covariance
builder never read in the same cycle, and table writes never meet a read
because loads are held during a design.

``pair_class`` and ``pair_valid`` list the six symbol pairs of a burst in the
order (1,0), (2,1), (3,2), (2,0), (3,1), (3,0): pair ``j`` has its class in bits
``2j+1:2j`` and is accumulated only if ``pair_valid[j]`` is set
(Interface, Configuration registers).

RE stream
---------

``trs_input`` sends a TRS symbol to ``trs_corr`` as ``3 * NUM_RB`` RE items
followed by one end item. ``re_kind`` is 0 for an RE, 1 for the end of a symbol
that arrived whole, and 2 for the end of a symbol that was dropped. An RE item
carries the four antennas' values in ``re_data`` (front-end word layout),
``re_first`` on the first RE of the symbol, and ``re_pos``, the symbol's
position in its burst. On every third RE, ``re_rb_valid`` is set and
``re_rb_avg`` holds the average of that RE and the two before it (the resource
block's three REs), in the same layout.

A dropped symbol's products are discarded. The correlator then sends no flush
for it.

Lag-0 powers
------------

For a symbol that arrived whole, ``trs_input`` sends eight power words to
``trs_acc``: address 0 to 3 is antenna 0 to 3's RE power, 4 to 7 its RB-average
power, each an unsigned 36-bit sum over the symbol. ``pw_last`` marks address 7
and ``pw_pos`` is the symbol's position.

Lane flush
----------

After the end item of a whole symbol, ``trs_corr`` sends 48 flush words to
``trs_acc`` in any order, each the exact sum for one accumulator word as two
36-bit two's complement parts. Addresses 0 to 31 are frequency lag ``k``
(1 to 8) of antenna ``a`` at ``4(k - 1) + a``. Addresses 32 to 47 are time class
``c`` of antenna ``a`` at ``32 + 4c + a``. Unused words (lags above ``NUM_LAGS``,
classes without products) are sent as 0. ``fl_last`` marks the last word and
``fl_pos`` is the symbol's position. ``ev_products_done`` pulses in the cycle in
which the symbol's last product is accumulated, or in the cycle after the end
item when the lanes had already finished before it arrived.

``trs_acc`` signals ``ev_symbol_flushed`` with ``ev_flushed_pos`` once both the
lane flush and the power words of a symbol are in the accumulator RAM.

Fold and history
----------------

``fold_start`` makes ``trs_acc`` fold the accumulator RAM into the history RAM
and pulse ``fold_done``. ``trs_ctrl`` starts a fold after every position-3
symbol's ``ev_symbol_flushed``, whatever the design then does with it. Each of
the two flush streams of ``trs_acc`` holds the next position-0 symbol's words
(``fl_ready`` or ``pw_ready`` low) from the end of its own position-3 words
until ``fold_done``, so the next burst never overwrites sums that are still to
be folded. One hold shared by both streams would deadlock, because the power
words of position 3 could then block the lane words of the same burst. ``trs_ctrl``
starts a fold only after the previous burst's design-done event, so the
history never changes under a running spread estimate. A history read
request in cycle ``t`` returns the word on ``hist_rd_data`` in cycle ``t + 3``.

Design
------

``trs_ctrl`` pulses ``spread_start``. ``trs_spread`` reads the history and the
table, and pulses ``done`` with ``low_power`` valid in that cycle. Its estimate
outputs change only in that cycle and only when ``low_power`` is 0, so they
always hold the last estimates. ``trs_ctrl`` then pulses ``cov_start`` unless the
burst is low in power or the table is invalid. ``trs_cov`` builds the matrices
and right-hand sides and drives ``trs_chol``, and pulses ``done`` when every tap
of the set has been written to the coefficient buffer. ``trs_ctrl`` pulses
``commit_req``, and ``trs_coef`` pulses ``commit_done`` when the bank swap has
happened (Interface, Coefficient stream). ``trs_ctrl`` then requests the burst
report on ``br_valid``. The design-done event is the cycle in which the report
request moves.

Builder and solver
------------------

``trs_cov`` writes a matrix as its lower triangle, diagonal included, one entry
per ``mat_wr_valid`` with ``mat_wr_row`` at least ``mat_wr_col``, then pulses
``mat_go`` with ``mat_size`` (0 for the 10x10 frequency matrix, 1 for the 4x4
time matrix). Entries are complex, the real part in bits 45:23 and the
imaginary part in bits 22:0, each two's complement Q2.20. Writes of a new
matrix start only when ``chol_idle`` is high.

A right-hand side is written into one of the solver's two vectors, whose
``rhs_free`` bit must be high, one entry per ``rhs_wr_valid``, and launched by
``rhs_go`` with ``rhs_go_vec`` and ``rhs_go_tap``, the coefficient index of its
first tap. The solver clears the ``rhs_free`` bit from the first write and sets
it again when the solution has left the vector. It solves launched vectors in
launch order, after the factorization of the current matrix, and writes each
solution's taps (Q2.13, saturated) to the coefficient buffer, two per word, on
``cw_valid``/``cw_addr``/``cw_data`` (Interface, Coefficient stream).
``chol_idle`` is high when no factorization or solve is running or waiting and
every tap has been written. ``clamp_event`` pulses once for each clamped pivot.

Coefficient buffer
------------------

``cw_addr`` is the word within a bank, 0 to 47. ``trs_coef`` adds the bank bit of
the bank that is not being sent, so the solver never sees banks.

Sequencing
----------

``trs_input`` reports packets to ``trs_ctrl``. ``ev_burst_start`` pulses when a
position-0 header is accepted, ``ev_last_header`` when a position-3 header is
accepted, ``ev_symbol_first`` when a symbol's first payload word leaves the FIFO,
``ev_symbol_end`` with ``ev_symbol_pos`` when a symbol's last payload word is
accepted and the symbol is whole, ``ev_burst_cancel`` when an open burst is
cancelled, ``ev_dropped`` once for each dropped packet and ``ev_sequence_error``
once for each symbol out of sequence. ``trs_ctrl`` holds table loads
(``hold_table``) from ``ev_last_header`` until that burst's design-done event,
and position-0 headers (``hold_burst``) while ``change_pending`` is high and an
earlier burst has not reached its design-done event. It pulses ``apply_shadow``
in the cycle after ``ev_burst_start``.

Numbers
-------

These definitions are exact, and the reference model follows them bit for bit.

RB average
   Each part of ``re_rb_avg`` is ``(s * 10923 + 16384) >>> 15``, where ``s`` is the
   14-bit sum of that part over the resource block's three REs and ``>>>`` is an
   arithmetic shift.

Products
   A frequency product of lag ``k`` on antenna ``a`` is ``x[n] * conj(x[n - k])``
   for every RE ``n`` of the symbol from ``k`` on, where ``x`` is that antenna's
   RE value. A time product is ``b_i[r] * conj(b_j[r])`` for every resource
   block ``r``, where ``b_i`` is the RB average of the symbol at position ``i``,
   for each earlier position ``j`` of the same burst whose pair is valid, filed
   under the pair's class. For ``x = xi + j*xq`` and ``y = yi + j*yq`` the product
   ``x * conj(y)`` is ``(xi*yi + xq*yq) + j*(xq*yi - xi*yq)``.

Powers
   RE power is ``xi^2 + xq^2`` summed over the symbol's REs, RB power the same
   over its RB averages.

Accumulator words
   A flush word or power word ``v`` enters the accumulator RAM as
   ``(v + 8) >>> 4``, as a 32-bit two's complement value. A correlation word
   holds the real part in bits 63:32 and the imaginary part in bits 31:0. A
   power word holds the power in bits 63:32 and 0 in bits 31:0. A position-0
   symbol writes its words, later symbols add to them.

Fold
   For each 32-bit part, the first fold after the history became invalid writes
   ``h = s``. Every later fold writes ``h + ((ALPHA * (s - h) + 128) >>> 8)``,
   computed without overflow and kept to 32 bits, where ``s`` is the burst sum
   and ``h`` the history word.
