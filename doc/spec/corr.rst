Correlator
==========

``trs_corr`` forms the frequency and time products of every TRS symbol and
sums them in ``LANES`` lanes of ``trs_corr_lane``. Each lane is one complex
multiply-accumulate a cycle with its own set of 36-bit accumulators. The lanes
read their operands from a window of the last 16 REs and from a queue of four
RB records, and each lane works through the symbol at its own pace. The unit
also owns the symbol store, the six ``fakeram_256x64`` macros that keep the RB
averages of the burst's earlier symbols. The store writer sits here and not
in the input unit, because the reader and the writer share the single-port
macros. After a symbol that arrived whole, the unit sends the 48 exact sums to
the accumulator unit.

Ports
-----

================ ===== ===== ====================================================
Port             Dir   Width Meaning
================ ===== ===== ====================================================
re_valid         in    1     RE stream item valid
re_ready         out   1     item accepted, from a register
re_kind          in    2     0 RE, 1 end of a whole symbol, 2 end of a dropped one
re_data          in    96    four antennas, front-end word layout
re_first         in    1     first RE of the symbol
re_pos           in    2     position of the symbol in its burst
re_rb_valid      in    1     this RE ends a resource block
re_rb_avg        in    96    the block's average, front-end word layout
num_lags         in    4     ``K``, 1 to 8
pair_class       in    12    class of pair ``j`` in bits ``2j+1:2j``
pair_valid       in    6     pair ``j`` is accumulated
fl_valid         out   1     flush word valid, from a register
fl_ready         in    1     flush word accepted
fl_addr          out   6     accumulator word, 0 to 47
fl_re, fl_im     out   36    exact sums, two's complement
fl_last          out   1     word 47
fl_pos           out   2     position of the flushed symbol
ev_products_done out   1     pulse, last product of a whole symbol accumulated
sym_ce, sym_we   out   6     macro enables, one bit a macro
sym_addr         out   48    macro addresses, 8 bits a macro
sym_wd           out   384   macro write data, 64 bits a macro
sym_rd           in    384   macro read data
test_enable      in    1     not used
================ ===== ===== ====================================================

Every macro input pin is driven straight from its own register, so no logic
or shared net sits between a flop and a 5 fF macro pin. ``test_enable`` is not
used because the unit instantiates no clock gate. Its register enables become
leaf clock gates in synthesis.

Symbol sequence
---------------

The unit handles one symbol at a time in four phases.

========= ======================================================================
Phase     What happens
========= ======================================================================
IDLE      ``re_ready`` is high. The first item accepted starts a symbol and
          sets its position.
RUN       REs enter the window and RB averages enter the RB records and the
          store writer. The lanes run. The end item moves the unit to DRAIN.
DRAIN     No item is accepted. The lanes finish the REs in the window, and the
          store finishes its reads and writes.
FLUSH     Whole symbols only. The 48 words are read out of the lanes. In the
          cycle that reads word 47 the accumulators are cleared and the unit
          returns to IDLE.
========= ======================================================================

``num_lags``, ``pair_class`` and ``pair_valid`` are sampled in the cycle after
the symbol's first item is accepted. This is one cycle after the
configuration that a position-0 header applies has taken effect.

A symbol whose end item has ``re_kind`` 2 is discarded. The lanes still work
through the REs in the window, but the accumulators are then cleared without
a flush, ``ev_products_done`` is not asserted, and no stored position counts
for the rest of the burst. An end item without REs is a symbol of zero REs.

RE window and flow control
--------------------------

RE ``n`` of the symbol is written into window entry ``n mod 16``. A lane that
works on RE ``n`` reads entries ``n - k`` for ``k`` up to 8, so the window
keeps the 8 REs before the slowest lane's current RE and up to 7 after it.
``re_ready`` is a register. In RUN it is high in the next cycle when all of
these hold after the current cycle:

* the window holds fewer than 16 REs counted from 8 before the slowest lane;
* fewer than 4 RB records are held counted from the slowest lane's RB;
* no RB pair waits to be written to the store;
* the item just accepted was not an end item.

The slowest lane's RE and RB are copied into registers, so a window entry or
RB record is freed one cycle later than it could be. A new RE is written two
cycles after its entry is freed at the earliest, and by then the lane that
read the old entry has registered its operands.

Lanes
-----

A lane owns a fixed list of accumulators. Frequency accumulator ``(k, a)``
sums the products of lag ``k`` on antenna ``a``. Time accumulator ``(d, a)``
sums the products of the current symbol at position ``p`` with the stored
symbol at position ``p - d`` on antenna ``a``, so it covers pair
``(p, p - d)``. For each RE ``n`` a lane issues one operation for each of its
frequency accumulators with ``k <= K`` and ``n >= k``, in table order. On the
last RE of a resource block it then issues one operation for each of its time
accumulators whose pair is valid and whose earlier position was stored in
this burst. A lane moves to the next RE in the cycle in which it issues the
last operation of the current one. An RE without operations takes one cycle.
A lane waits when its RE has not arrived or, for a time operation, when the
block's RB record is not complete.

================== ================================================================
Stage              Registers and work
================== ================================================================
issue              lowest pending operation, its window entries ``n`` and
                   ``n - k`` or its RB record
operand            ``x`` and ``y`` (12-bit I and Q each), selected from the window
                   or from the current and stored fields of an RB record
multiply 1         eight 12 x 6 products, each of ``x`` with one half of
                   ``y``'s I or Q part (18 bits each)
multiply 2         ``x * conj(y)`` as two 25-bit sums
accumulate         36-bit I and Q sums of the operation's accumulator
================== ================================================================

The product is exact: ``(xi*yi + xq*yq) + j(xq*yi - xi*yq)``. Splitting ``y``
into a signed upper and an unsigned lower 6-bit half moves part of the
multiplier's carry chain from the first stage into the second, which balances
the two.

Lane tables
-----------

The tables give the owner of each accumulator for each lane count. Each lane
count has its own table in ``trs_corr`` (``OWNER_2`` to ``OWNER_6``), and the
lanes are built from it at elaboration. The loads count the MACs of a
position-3 symbol of 273 RBs at ``K = 8`` with every pair valid: ``819 - k``
for a lag-``k`` accumulator and 273 for a time accumulator, 29,340 in all.
Whole accumulators meet the limit of 2 % over the mean at every lane count,
so no accumulator is split between lanes by RE parity.

.. generated by tests/unit/corr/lane_tables.py from the tables in trs_corr

LANES = 2, mean 14670 MACs

==== ======================== ============================= ===== =========
Lane Frequency accumulators   Time accumulators             MACs  Over mean
==== ======================== ============================= ===== =========
0    lags 1-8 of antennas 0-1 distances 1-3 of antennas 0-1 14670 +0.00 %
1    lags 1-8 of antennas 2-3 distances 1-3 of antennas 2-3 14670 +0.00 %
==== ======================== ============================= ===== =========

LANES = 3, mean 9780 MACs

==== ============================================ ============================= ==== =========
Lane Frequency accumulators                       Time accumulators             MACs Over mean
==== ============================================ ============================= ==== =========
0    lags 1-8 of antenna 0; lags 1-3 of antenna 3 distances 1-3 of antenna 0    9786 +0.06 %
1    lags 1-8 of antenna 1; lags 4-6 of antenna 3 distances 1-3 of antenna 1    9777 -0.03 %
2    lags 1-8 of antenna 2; lags 7-8 of antenna 3 distances 1-3 of antennas 2-3 9777 -0.03 %
==== ============================================ ============================= ==== =========

LANES = 4, mean 7335 MACs

==== ====================== ========================== ==== =========
Lane Frequency accumulators Time accumulators          MACs Over mean
==== ====================== ========================== ==== =========
0    lags 1-8 of antenna 0  distances 1-3 of antenna 0 7335 +0.00 %
1    lags 1-8 of antenna 1  distances 1-3 of antenna 1 7335 +0.00 %
2    lags 1-8 of antenna 2  distances 1-3 of antenna 2 7335 +0.00 %
3    lags 1-8 of antenna 3  distances 1-3 of antenna 3 7335 +0.00 %
==== ====================== ========================== ==== =========

LANES = 5, mean 5868 MACs

==== ====================== ============================= ==== =========
Lane Frequency accumulators Time accumulators             MACs Over mean
==== ====================== ============================= ==== =========
0    lags 1-7 of antenna 0  distance 1 of antenna 0       5978 +1.87 %
1    lags 1-7 of antenna 1  distance 1 of antenna 1       5978 +1.87 %
2    lags 1-7 of antenna 2  distance 1 of antenna 2       5978 +1.87 %
3    lags 1-7 of antenna 3  distance 1 of antenna 3       5978 +1.87 %
4    lag 8 of antennas 0-3  distances 2-3 of antennas 0-3 5428 -7.50 %
==== ====================== ============================= ==== =========

LANES = 6, mean 4890 MACs

==== ======================== ============================= ==== =========
Lane Frequency accumulators   Time accumulators             MACs Over mean
==== ======================== ============================= ==== =========
0    lags 1-6 of antenna 0    none                          4893 +0.06 %
1    lags 1-6 of antenna 1    none                          4893 +0.06 %
2    lags 1-6 of antenna 2    none                          4893 +0.06 %
3    lags 1-6 of antenna 3    none                          4893 +0.06 %
4    lags 7-8 of antennas 0-1 distances 1-3 of antennas 0-1 4884 -0.12 %
5    lags 7-8 of antennas 2-3 distances 1-3 of antennas 2-3 4884 -0.12 %
==== ======================== ============================= ==== =========

Most lanes serve one or two antennas only, so synthesis removes the antenna
selection from their operand multiplexers.

RB records
----------

Record ``r mod 4`` holds RB ``r``: the current symbol's average (96 bits,
written when the RB's last RE is accepted) and the averages of positions 0, 1
and 2 read from the store (288 bits). A lane starts a time operation on RB
``r`` only when both parts of the record are in. When the symbol reads no
stored position, the stored part is not waited for. Past the last RB that the
burst's position-0 symbol stored, the store sends nothing more, and a lane
does not wait for it either.

Symbol store
------------

Burst position ``p`` uses slot ``p mod 3``. Slot ``s`` is ``u_sym_mem<s>`` for
even words and ``u_sym_mem<s+3>`` for odd words. The averages of RBs ``2q``
and ``2q + 1`` form the 192-bit pair ``{avg[2q+1], avg[2q]}``, and its three
words go to slot words ``3q`` to ``3q + 2``.

============ ==================== ======================= ================
Slot word    Bits of the pair     Macro                   Address
============ ==================== ======================= ================
``3q``       63:0                 ``s + 3 (q mod 2)``     ``3q >> 1``
``3q + 1``   127:64               ``s + 3 (1 - q mod 2)`` ``(3q + 1) >> 1``
``3q + 2``   191:128              ``s + 3 (q mod 2)``     ``(3q + 2) >> 1``
============ ==================== ======================= ================

A slot holds 137 pairs in 411 words, 206 addresses in the even macro and 205
in the odd one. For an odd RB count the last pair is written with 0 as its
upper RB.

A pair is read or written in two cycles: words ``3q`` and ``3q + 1`` together
on the two macros, then word ``3q + 2``. A read covers every slot that the
symbol needs at once. One access runs at a time across the six macros, in
this order of priority:

1. the second cycle of a read;
2. a pending write, unless it goes to a slot that the symbol also reads and
   its pair has not been read yet (position 3 into slot 0);
3. the next read, if RB records ``2q`` and ``2q + 1`` are free, that is if
   ``2q + 2`` is at most the slowest lane's RB plus 4.

The current symbol's averages are written pair by pair as each pair is
complete. A symbol at position ``p`` reads the slot of each earlier position
``j`` whose pair ``(p, j)`` is valid and whose symbol ended whole in this
burst, and only the pairs that the burst's position-0 symbol wrote. So no
word is read that the burst has not written. A position-0 symbol clears every
stored position, a symbol at position 1 or 2 clears its own, and a
position-3 symbol clears position 0, whose slot it overwrites. The position
counts again when the symbol ends whole.

Read data are registered in the channel next to the macros and again in the
RB records. A read whose pins are loaded at clock edge 0 reaches the macro at
edge 1, the channel register at edge 2 and the RB record at edge 3.

Flush
-----

The flush sends words 0 to 47 in order, one a cycle while ``fl_ready`` is
high, through two stages. The first selects the word's sources. The second
adds them and drives ``fl_*`` from its registers. Word ``4(k - 1) + a`` is
frequency accumulator ``(k, a)``, which is 0 for ``k > K``. Word
``32 + 4c + a`` is the sum of the time accumulators ``(d, a)`` whose pair
``(p, p - d)`` is valid, stored and in class ``c``. Two pairs of one symbol
fall in the same class only if two positions share an OFDM symbol, and their
sums are then added. A word without products is 0. While ``fl_ready`` is low
both stages hold, and the lanes wait in FLUSH until word 47 has been read.

``ev_products_done`` is decoded from registers. It is high in the cycle in
which the symbol's last product is accumulated. If the lanes had finished
every RE before the end item arrived, the last product was accumulated
before the end was known, and ``ev_products_done`` is high in the cycle after
the end item is accepted.

Cycle counts
------------

The table gives the cycles of each symbol of one burst of 273 RBs at
``K = 8`` with every pair valid. Items arrive at ``491.52 / 900`` of the core
clock and the flush is never held. The count runs from the cycle in which
the symbol's first item is offered to the cycle of ``ev_products_done``. A
symbol at positions 1 to 3 waits first for the previous symbol's drain and
flush. Figures are from ``tests/unit/corr/lanes.sh`` on the RTL of commit
``b2aab78``.

====== ========== ========== ========== ========== ==================== =======
LANES  Position 0 Position 1 Position 2 Position 3 Position 3 x LANES   Limit
====== ========== ========== ========== ========== ==================== =======
2      13038      13747      14299      14851      29702                32000
3      8973       9374       9650       9926       29778                32000
4      6523       6903       7179       7455       29820                32000
5      5712       6085       6088       6088       30440                32000
6      4900       4992       4992       4992       29952                32000
====== ========== ========== ========== ========== ==================== =======

At position 0 the count exceeds the busiest lane's MACs by 6 or 7 cycles
(window fill and the pipeline). At position 3 it exceeds them by 99 cycles at
``LANES = 6`` up to 181 at ``LANES = 2``: the previous symbol's drain of up to
16 REs, its flush of 48 words, and the skew between lanes. At ``LANES = 5``
and 6 lanes 0 to 3 are the busiest and own distance 1 only or no time
accumulator, so their work and the counts are nearly the same at positions 1
to 3. A flush held by the accumulator unit holds the next symbol
for as long, because the lanes are the flush's source.

Size and timing
---------------

A trial synthesis of ``trs_corr`` alone at ``LANES = 4`` against the
slow-corner libraries with a 1,111 ps clock (commit ``b2aab78``, not part of
the flow) gave 26,942 cells, of them 9,030 registers, and 4,872 um2. The
accumulators take 3,168 registers, the window 1,536, the RB records 1,536 and
the macro pins 444. The same synthesis aimed at speed reached a period of
about 604 ps by its estimate of the layout, with at most about 20 cells on a
register-to-register path (the accumulate stage). The unit alone is larger
than two thirds of the 7,000 um2 of logic that the floorplan plans for the
whole block.

The same trial synthesis on the copies that the lane-count test builds gave
the sizes below. Each met the 1,111 ps clock by its estimate.

====== ====== ========= ======
LANES  Cells  Registers um2
====== ====== ========= ======
2      21,998 8,450     4,170
3      24,882 8,736     4,598
4      26,942 9,030     4,872
5      30,806 9,308     5,395
6      33,660 9,594     5,792
====== ====== ========= ======

Most of the registers do not depend on the lane count (accumulators, window,
RB records, store pins), so two lanes save only about 14 % against four.

Differences from the plan
-------------------------

* No accumulator is split by RE parity, because the whole-accumulator tables
  above already meet the 2 % limit at every lane count.
* Time accumulators are kept by pair distance and antenna and filed by class
  at the flush. Which pairs share a class depends on ``TRS_POS`` and
  ``CLASS_SEP``, so a table by class would balance the lanes for one
  configuration only.
* The store writer is in ``trs_corr`` (see above).

Verification
------------

``tests/unit/corr/run.sh`` runs the lane-table check, then the correlator
and accumulator testbenches in Verilator for seeds 1 to 3, and one correlator
run with the flush held 60 % of the time. It prints ``N passed, N failed`` and
exits non-zero on a failure.

The correlator testbench drives ``trs_corr`` with the six store macro models.
It computes every flush word in the testbench from the definitions in Unit
interfaces (Numbers) and compares each word exactly, with ``fl_pos``,
``fl_last`` and one flush per whole symbol. It covers full-scale and random
data, NUM_RB 1, 2, 4 and 273 and random sizes, ``K`` from 1 to 8, the default
class map, random class maps and one class for every pair, random
``pair_valid``, bursts of one to four symbols, a dropped symbol at every
position with random cut points, random gaps on the RE stream and random
``fl_ready``. The configuration changes when a position-0 symbol's first item
is offered, while the previous symbol may still be running. It also checks
that every store read hits an address that the burst has written and that no
address passes 205, and the cycle of ``ev_products_done`` as given above.

``tests/unit/corr/lanes.sh`` builds a copy of the RTL for each lane count
from 2 to 6 under ``build/corr``, with only ``LANES`` changed in the package,
runs one burst of 273 RBs at ``K = 8`` through the testbench (every flush
word is checked there too), prints the position-3 cycles and cycles x
LANES, and fails at 32,000 or more.

``tests/unit/corr/faults.sh`` copies the RTL, puts one known fault into each
copy and runs the check that must catch it. On the RTL of commit
``b2aab78`` with the testbenches of commit ``7ff2695`` the result was as
follows.

================ ========================================= =====================
Copy             Fault                                     Result
================ ========================================= =====================
conjugate        imaginary part of ``x * conj(y)`` negated flush word mismatch
lag_window       second operand one RE late                flush word mismatch
store_bound      store read up to 137 pairs                store read check
write_order      position-3 write not held for its read    not caught
done_cycle       ``ev_products_done`` a cycle late         done-cycle check
class_sum        third distance left out of the class sum  flush word mismatch
hazard           no address hazard stall                   accumulator mismatch
hold             position-0 lane words not held            hold check
fold_round       rounding bit of the fold dropped          history mismatch
read_latency     history data one cycle early              history mismatch
rescale          ``v + 7`` in place of ``v + 8``           accumulator mismatch
lane_table       lag 8 of antenna 0 on lane 0 at LANES 5   load check
lane_speed       a lane issues every other cycle           cycle limit
================ ========================================= =====================

The ``write_order`` copy survives and stays listed as a miss. By the
schedule above the reader is never behind the writer. The write of pair
``q`` needs RB ``2q + 1``, which the input takes only when the same RB-record
space allows the read of pair ``q``, and while any write is pending no RE is
taken. That argument has not been proved, and the hold on the write remains
in the RTL as a guard.

The top-level testbench, built from the block's file list on commit
``d2c04bf``, passed its cases ``small``, ``uneven``, ``workload``,
``backpressure``, ``config``, ``errors``, ``levels``, ``holds``,
``degenerate`` and ``cancel`` with these units, which compares every
coefficient set and report with the reference model. Its ``resets`` case
failed on ``fe_ready`` during a core reset, which these units do not drive.
The ``workload`` case gave ``SYMBOL_CYCLES`` 7,482 at ``LANES = 4``.

Both testbenches also passed once in the four-state simulator (seed 1, four
and ten bursts). Not run: a formal proof of the store order, coverage,
gate-level simulation and a reset in the middle of a symbol.
