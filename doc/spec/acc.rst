Accumulator unit
================

``trs_acc`` adds each whole symbol's lane flush and lag-0 powers into the
accumulator RAM (``u_acc_mem``) and, at the end of each burst, folds the
burst sums into the history RAM (``u_hist_mem``). It also serves the spread
estimator's history reads. Both RAMs are ``fakeregfile_128x64`` with one read
port and one write port. The unit drives every enable, address and data pin
of both from registers and registers their read data before any arithmetic.
The write masks are tied high, because every write covers the whole word.

Ports
-----

================== ===== ===== ================================================
Port               Dir   Width Meaning
================== ===== ===== ================================================
fl_valid           in    1     lane flush word valid
fl_ready           out   1     lane flush word accepted
fl_addr            in    6     accumulator word, 0 to 47
fl_re, fl_im       in    36    exact sums, two's complement
fl_last            in    1     last word of the symbol's flush
fl_pos             in    2     position of the symbol
pw_valid           in    1     power word valid
pw_ready           out   1     power word accepted
pw_addr            in    3     0 to 3 RE power, 4 to 7 RB power of antenna 0 to 3
pw_data            in    36    unsigned power sum
pw_last            in    1     address 7
pw_pos             in    2     position of the symbol
ev_symbol_flushed  out   1     pulse, both parts of a symbol are in the RAM
ev_flushed_pos     out   2     its position
fold_start         in    1     pulse, fold the burst into the history
fold_done          out   1     pulse, the fold's last write lands in this cycle
alpha              in    9     ``ALPHA``, 1 to 256, sampled at ``fold_start``
history_restart    in    1     pulse, the history is no longer valid
history_valid      out   1     the history holds at least one fold
hist_rd_valid      in    1     history read request
hist_rd_addr       in    6     history word, 0 to 55
hist_rd_data       out   64    read data, three cycles after the request
RAM pins           both  \-    ``acc_*`` and ``hist_*``, see the top level
================== ===== ===== ================================================

``fl_ready`` and ``pw_ready`` are a register ANDed with the hold below, which
depends on ``fl_pos`` or ``pw_pos``. Every other output is a register except
the tied write masks.

Word map
--------

The accumulator RAM and the history RAM use the same 56 words, as
``trs_pkg`` gives them.

========== =========================== ========================================
Words      Contents                    Format
========== =========================== ========================================
0 to 31    frequency lag ``k`` of      real part in 63:32, imaginary part in
           antenna ``a`` at            31:0, 32-bit two's complement each
           ``4(k - 1) + a``
32 to 47   time class ``c`` of         as above
           antenna ``a`` at
           ``32 + 4c + a``
48 to 51   RE power of antenna 0 to 3  power in 63:32, 0 in 31:0
52 to 55   RB power of antenna 0 to 3  as above
========== =========================== ========================================

A word ``v`` of either stream enters as the low 32 bits of
``(v + 8) >>> 4``. A position-0 symbol writes its words and a later symbol
adds to them, each 32-bit part modulo ``2^32``.

Read-modify-write
-----------------

Each stream enters a buffer of two words, where its value is scaled. One word
a cycle leaves the buffers, alternating between the streams when both have
one, through four stages.

========= =========================================================================
Cycle     Work
========= =========================================================================
0         word taken from a buffer, read pins loaded (no read for position 0)
1         RAM read
2         read data registered
3         old value (0 for position 0) plus the word, write pins loaded
4         RAM write at the end of the cycle
========= =========================================================================

A word whose address matches a word taken in one of the three cycles before
waits in its buffer. Its read then comes after the earlier write has landed.
Within a symbol every address comes once, so this stall occurs only where the
flush or powers of two symbols follow each other closely (NUM_RB of 1, for
example).

A stream whose symbols have completed three more times than the other's
stops taking words until the other catches up, so the completion counts stay
within three bits. In the block the two streams are at most one symbol apart.
``ev_symbol_flushed`` is high two cycles after the cycle in which the later of
a symbol's two last words is written, with ``ev_flushed_pos`` from the lane
flush.

Hold before a fold
------------------

Once a stream has taken the last word of a position-3 symbol, it takes no
position-0 word until ``fold_done``. The next burst therefore cannot overwrite
sums that are still to be folded, while the other stream can still bring in
the rest of the position-3 symbol. Every whole position-3 symbol must be
followed by ``fold_start``, or the next burst's position-0 words wait
indefinitely.

Fold
----

``fold_start`` samples ``ALPHA`` and whether the history is valid. The fold
waits until the read-modify-write stages are empty and takes no flush or power
word until it is done. ``fold_start`` is meant to follow the position-3
symbol's ``ev_symbol_flushed``. Words still in a buffer at ``fold_start`` are
added after the fold.

For each word and each 32-bit part, with ``s`` the burst sum and ``h`` the
history word, the fold writes ``s`` when the history was not valid, and
otherwise ``h + ((ALPHA * (s - h) + 128) >>> 8)`` kept to 32 bits. The
difference is 33 bits and the product 42 bits, so nothing overflows. Adding
128 before the shift is done as the carry-in of bit 7 into the final 32-bit
addition.

========= =========================================================================
Cycle     Work
========= =========================================================================
0         read pins of both RAMs loaded with the word
1         RAM reads
2         both read data registered
3         ``s - h`` per part, and ``s`` or ``h`` as the base
4         ``ALPHA * (s - h)``
5         base plus the shifted product, write pins loaded
6         history write at the end of the cycle
========= =========================================================================

One word starts each cycle, so ``fold_done`` is high 63 cycles after the
cycle of ``fold_start`` when the pipeline is empty and nothing else reads the
history (``tb_acc`` seed 1 with ``+fold_reads=0``). A history read request
takes the history read port first, and the fold starts no word in that
cycle.

``history_valid`` is set in the cycle after ``fold_done`` and cleared by
``history_restart``. A restart during a fold leaves the history not valid
after the fold, and the next fold then writes ``s``.

History reads
-------------

A request in cycle ``t`` loads the read pins at the end of ``t``, the RAM
reads at the end of ``t + 1``, and ``hist_rd_data`` holds the word from cycle
``t + 3`` until the next request's data.

Size and timing
---------------

A trial synthesis of ``trs_acc`` alone against the slow-corner libraries with
a 1,111 ps clock (commit ``b2aab78``, not part of the flow) gave 4,444 cells,
of them 1,291 registers, and 712 um2. Aimed at speed it reached a period of
about 539 ps by its estimate of the layout. The deepest path is the fold's
33 x 9 multiply.

Verification
------------

``tests/unit/corr/run.sh`` runs ``tb_acc`` in Verilator for seeds 1 to 3 (the
Correlator section gives the rest of the script). The testbench drives the
two streams with random gaps and random word order in each lane flush, and
runs the sequencer's part: after each position-3 symbol is flushed it waits a
random time, checks all 56 accumulator words against its own sums, starts the
fold with a random ``ALPHA`` (1 and 256 included), issues random history reads
during the fold, and then reads all 56 history words back and compares them
with its own fold. Bursts of one to three symbols and random restarts are
mixed in, and the values include full-scale and small ones. It checks the
order and positions of ``ev_symbol_flushed``, the hold of position-0 words,
the three-cycle read latency and ``history_valid``, and fails a run in which
no hazard stall or hold occurred. Each seed runs 40 bursts. The fault copies
are listed in the Correlator section (Verification).

The testbench also passed once in the four-state simulator (seed 1, ten
bursts). Not run: coverage, gate-level simulation, a reset in the middle of a
fold, and reads of the history during a fold checked for their data.
