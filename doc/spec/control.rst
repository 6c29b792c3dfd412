Control path
============

The control path is five units on ``clk_core``. ``trs_input`` parses the
words that leave the input FIFO, writes registers and the table, answers
reads, and turns TRS symbols into the RE stream for the correlator with the
RB averages and the lag-0 powers. ``trs_cfg`` holds the configuration
registers and the table RAM. ``trs_ctrl`` keeps the bursts in order, runs the
fold, the spread estimate and the filter design for each of them, holds the
parser where the design needs it, and keeps the counters. ``trs_report``
queues and sends the report packets, and ``trs_coef`` keeps the two
coefficient banks and sends each committed set.

Every register has a synchronous reset from the synchronized core reset.
Every output of the block that these units drive (``rpt_*``, ``coef_*``) comes
straight from a register, and ``rpt_ready`` and ``coef_ready`` reach only the
output register and its skid register. Every input pin of the table RAM and
the coefficient RAM is driven by a register, except the coefficient RAM's
write mask, which is tied high because every write covers the whole word.

Parser
------

The parser takes at most one word a cycle. Each word is taken in one of six
modes.

========= ===================================================================
Mode      Words taken
========= ===================================================================
DISCARD   Words without the first-word mark are taken and dropped at one a
          cycle. A word with the mark is a header and is handled as in
          HEADER. The parser starts here after a core reset.
HEADER    The word is a header. It is taken in one cycle unless it is held.
WRITE     Payload words of a configuration write, one a cycle.
READ      None, until the readback request has moved on ``rb_*``.
TABLE     Payload words of a table load, one a cycle.
SYMBOL    Payload words of a TRS symbol, as fast as the RE stream takes them.
========= ===================================================================

A header is checked as follows. A header that fails is dropped whole and
counted in ``DROPPED``, and the parser goes to DISCARD, so the rest of the
packet is dropped up to the next word with the first-word mark.

============== ==============================================================
Type           Accepted when
============== ==============================================================
1 TRS symbol   ``length`` equals three times the NUM_RB in force for it, and
               the header does not carry ``fe_last``
2 write        ``length`` is 1 or more, ``address + length`` is at most 256,
               and the header does not carry ``fe_last``
3 read         ``length`` is 0 and the header carries ``fe_last``
4 table load   ``length`` is 1 or more, ``address + length`` is at most 256,
               and the header does not carry ``fe_last``
other          never
============== ==============================================================

For a position-0 header the NUM_RB in force is the shadow copy after range
limiting (``next_num_rb``), because the header applies the shadow copy. For
any other position it is the length of the last accepted position-0 header,
which the apply has made the active NUM_RB. The parser keeps that length
itself, so it does not read ``num_rb``.

A payload word must carry ``fe_last`` exactly when it is the last word that
the length asks for. A word that breaks this drops the packet, is counted in
``DROPPED``, and is itself not applied. Words of a write or a table load
before it stay applied. A dropped table load pulses ``tbl_load_bad``, which
makes the table invalid.

A TRS header that passes the checks is in sequence when its position is 0,
or when a burst is open and its position is the one after the last accepted
symbol. A header out of sequence is counted in ``SEQUENCE_ERRORS`` (and not
in ``DROPPED``), cancels the open burst, and its words are dropped up to the
next first-word mark without further checks. A position-0 header in sequence
cancels an open burst and starts a new one in the same cycle. Any dropped TRS
symbol, whether at its header or in its payload, cancels the open burst. A
dropped position-0 header that finds no burst open starts none and leaves no
report.

Holds
~~~~~

A held header stays at the FIFO output without being taken. The holds look
only at the type and position fields, so a header that would fail its checks
is held in the same way.

=================================== =========================================
Header                              Held while
=================================== =========================================
table load                          ``hold_table`` is high
TRS symbol with position 0          ``hold_burst`` is high, or
                                    ``cfg_wr_valid`` is high in this cycle or
                                    was high in the cycle before
=================================== =========================================

A register write shows in ``next_num_rb`` and in ``change_pending`` (a
register of ``trs_cfg``) in the cycle after ``cfg_wr_valid``, and ``trs_ctrl``
raises ``hold_burst`` from then on, so the second cycle of this hold is a
margin. See the sequencer for when the holds are high.

Resets seen by the parser
~~~~~~~~~~~~~~~~~~~~~~~~~

``in_abort`` marks a front-end reset. In that cycle the parser takes no word.
A packet whose header has been taken and whose last word has not (modes
WRITE, TABLE and SYMBOL) is dropped and counted once. A cut table load also
pulses ``tbl_load_bad``, and a cut symbol sends an end item of kind 2. An open
burst is cancelled, even between symbols. The parser then goes to DISCARD.
Packets still in the FIFO, a held header among them, are emptied by the FIFO
and not counted. A readback whose header was taken is still sent.

After a core reset the parser is in DISCARD, so the rest of a packet that the
front end was sending is dropped without a count, because the counters start
again from 0 with the reset.

RE stream
~~~~~~~~~

A symbol's payload words pass through four registers (input, stage 1,
stage 2 and the ``re_*`` output), which all move together when the output is
empty or ``re_ready`` is high. An RE taken in cycle ``t`` reaches ``re_valid``
in cycle ``t + 4`` at the earliest. In the cycle after the last payload word,
or after the word that drops the symbol, the parser puts the end item (kind 1
or kind 2) into the input register and takes no word until it is in. A whole
symbol therefore costs its payload words, one cycle for the header and one
for the end item.

Stage 1 adds the RE into the running RB sums (14 bits for each of the eight
parts). On the third RE of an RB, stage 2 holds the two partial products
``85 s`` and ``43 s + 16384`` of each sum ``s``, and the output register takes
``((85 s << 7) + 43 s + 16384) >>> 15``, which is exactly the RB average of
the unit interfaces (Numbers), since ``10923 = 85 * 128 + 43``.

Power words
~~~~~~~~~~~

Stage 1 squares the eight parts of each RE and stage 2 adds them into one
36-bit sum an antenna. The RB averages are squared in the cycle after they
enter the output register and summed in the cycle after that. When a whole
symbol's end item leaves stage 2, the four RE sums are copied into an
eight-word shift register, and the four RB sums follow two cycles later. The
words then leave on ``pw_*`` in address order. A whole symbol's end item
waits in stage 2, which stops the pipeline, while the power words of the
symbol before it are still leaving. Dropped symbols send no power words.

Events
~~~~~~

Every event, ``cfg_wr_*``, ``tbl_wr_*``, ``tbl_load_*`` and ``rb_valid`` is
a register that rises in the cycle after the word that causes it is taken.

====================== ========================================================
Event                  Cause
====================== ========================================================
``ev_burst_start``     position-0 header in sequence
``ev_last_header``     position-3 header in sequence
``ev_symbol_first``    first payload word of a symbol in sequence, also if it
                       drops the symbol
``ev_symbol_end``      last payload word of a whole symbol
``ev_burst_cancel``    the open burst ends without its fourth whole symbol
``ev_dropped``         a dropped packet, once
``ev_sequence_error``  a symbol out of sequence, once
====================== ========================================================

Configuration registers
-----------------------

Writes go to the shadow copies, in the field widths of the interface. A
readback of a writable register returns the shadow copy, that is, the value
as written. ``apply_shadow`` copies every shadow register into the active
copy at the end of its cycle, limiting each field to its range.

============= ================ ==============================================
Register      Active copy      Limit
============= ================ ==============================================
NUM_RB        ``num_rb``       0 becomes 1, above 273 becomes 273
NUM_LAGS      ``num_lags``     0 becomes 1, above 8 becomes 8
TRS_POS       ``trs_pos``      none, five bits a field
CLASS_SEP     ``class_sep``    none, five bits a field
ALPHA         ``alpha``        0 becomes 1, above 256 becomes 256
POWER_MIN     ``power_min``    none
NOISE_FLOOR   ``noise_floor``  below 0x0020 becomes 0x0020
TARGET_START  ``target_start`` none
============= ================ ==============================================

``trs_pos`` and ``class_sep`` pack field ``i`` into bits ``5i+4:5i``.
``pair_class`` and ``pair_valid`` are registers loaded at the apply from the
shadow values, so they change together with the active copies. The
difference ``TRS_POS[i] - TRS_POS[j]`` is taken with a sign, so a pair whose
later position has the smaller OFDM symbol matches no class.

``change_pending`` is a register that is high while an apply would change an
active register. It is formed from the shadow values with this cycle's write
in them, compared with the active copies, so it changes in the cycle after
``cfg_wr_valid``, together with the shadow copy. It is low in the cycle after
an apply. A write of the active value therefore sets no pending change, and
writing back the old value cancels one. ``history_restart`` pulses in the
cycle after an apply that changed NUM_RB, NUM_LAGS, TRS_POS or CLASS_SEP.

A readback samples ``rd_data`` in the cycle in which its request moves on
``rb_*``. If the word that causes an event is taken in cycle ``t``, a read
header behind it is taken in ``t + 1`` at the earliest and its request moves
in ``t + 2`` at the earliest. Every readback value that follows the stream
is a register loaded by the event itself, which rises in ``t + 1``, so it
shows from ``t + 2`` and a readback shows every write and event that comes
before it in the stream. The other values follow the design steps and show
their state in the cycle in which the request moves.

================== ======================================== ===================
Readback           Formed from                              Shows from
================== ======================================== ===================
writable registers shadow copy, on ``cfg_wr_valid``         ``t + 2``
STATUS bit 0       table valid flag, on ``tbl_load_ok`` or  ``t + 2``
                   ``tbl_load_bad``
STATUS bit 1       open burst of ``trs_ctrl``, on           ``t + 2``
                   ``ev_burst_start``, ``ev_symbol_end``
                   and ``ev_burst_cancel``
STATUS bit 2       queue of ``trs_ctrl``, on                ``t + 2`` (rise),
                   ``ev_symbol_end``                        design-done (fall)
STATUS bit 3       ``change_pending``, on ``cfg_wr_valid``  ``t + 2``
                   and ``apply_shadow``
DROPPED,           counters of ``trs_ctrl``, on             ``t + 2``
SEQUENCE_ERRORS    ``ev_dropped`` and ``ev_sequence_error``
STATUS bits 4, 5   fold and commit                          design steps
(6, 7 in C1), the
other counters and
the estimates
================== ======================================== ===================

The table is valid after ``tbl_load_ok`` with ``tbl_load_full``, invalid after
``tbl_load_bad`` and after a core reset, and unchanged by other loads. The
table RAM takes one request a cycle: a table write, or a read from the spread
estimator or the covariance builder. A write wins over a read and the spread
estimator over the builder, although the holds and the design steps keep
them apart. The request is
registered onto the RAM pins, and the read data are registered again, so a
read in cycle ``t`` returns in cycle ``t + 3``.

Burst sequencer
---------------

``trs_ctrl`` tracks the open burst and a queue of up to four bursts that have
ended (complete or cancelled) and not yet reached their design-done event.
A burst enters the queue with ``ev_symbol_end`` at position 3 (complete) or
with ``ev_burst_cancel``. The oldest burst in the queue is processed in these
steps, and the next one starts only after its design-done event, so the
design units see one burst at a time and reports leave in burst order.

========= ===================================== ===============================
Step      Begins                                Ends
========= ===================================== ===============================
flush     a complete burst reaches the head     a position-3 ``ev_symbol_flushed``
fold      ``fold_start``                        ``fold_done``
check     table invalid: report TABLE_INVALID
spread    ``spread_start``                      ``spread_done``, with
                                                ``spread_low_power`` report
                                                LOW_POWER
design    ``cov_start``                         ``cov_done``
commit    ``commit_req``                        ``commit_done``, report
                                                DESIGNED, and CLAMPED if a
                                                ``clamp_event`` came after
                                                ``cov_start``
report    ``br_valid``                          ``br_ready``, the design-done
                                                event
========= ===================================== ===============================

A cancelled burst goes straight to its report with CANCELLED. A burst with an
invalid table is folded into the history, but the spread estimate does not
run, because it reads the table, so the low-power test is not made and
LOW_POWER_COUNT does not count it. ``BURST_COUNT`` and ``LOW_POWER_COUNT``
step when the report step begins, so the report carries the counts after its
burst. ``BURST_COUNT`` counts cancelled bursts too.

The holds are:

* ``hold_table`` is high from the cycle after ``ev_last_header`` through the
  cycle of the design-done event of that burst, also when the burst ends by
  a cancel.
* ``hold_burst`` is high while ``change_pending`` is high and a burst is in
  the queue or the open burst is past its position-3 header. An open burst at
  an earlier position does not hold, because the waiting position-0 header is
  what cancels it.
* ``hold_burst`` is also high while the queued bursts and the open burst make
  four, so the queue cannot overflow. In practice this needs a long stall of
  the coefficient stream or the report stream.

``apply_shadow`` pulses in the cycle after ``ev_burst_start``. The active
copies change at the end of that cycle, two cycles before the first RE of the
new burst can reach ``re_valid``.

Counters
~~~~~~~~

Every counter is 16 bits, saturates at 0xFFFF and clears only with the core
reset. ``DROPPED``, ``SEQUENCE_ERRORS`` and ``CLAMP_COUNT`` step once for each
``ev_dropped``, ``ev_sequence_error`` and ``clamp_event``.

``SYMBOL_CYCLES`` is the largest ``T1 - T0`` over whole symbols, where ``T0``
is the cycle in which the symbol's first payload word is taken from the FIFO
(the cycle before ``ev_symbol_first``) and ``T1`` the cycle of its
``ev_products_done``. ``FILTER_CYCLES`` is the largest ``T1 - T0`` over
designed bursts, from the cycle in which the last payload word of the
position-3 symbol is taken (the cycle before its ``ev_symbol_end``) to the
cycle of ``commit_done``. Each symbol between ``ev_symbol_end`` and
``ev_products_done`` has its own saturating counter, eight in all, and
``ev_products_done`` is paired with the oldest. A symbol that finds all eight
in use is not measured. A symbol of ``n`` RBs fills ``3n + 1`` places of the
parser's four stream registers and the correlator's 16-RE window, so eight
symbols can be in flight only at a NUM_RB of 1 or 2. This bound is reasoned,
not measured.

STATUS bit 1 is the open burst, and bit 2 is high while a complete burst has
not reached its design-done event.

Report queue
------------

``trs_report`` keeps up to two packets. A burst report keeps its flags, the
estimates and the five counters as they were in the cycle in which its
request moved, and a readback keeps its address and ``rd_data`` of that
cycle. A burst report and a readback that move in the same cycle are queued
burst report first. ``br_ready`` is high while the queue has room, and
``rb_ready`` while it has room after a burst report of the same cycle. The
head packet's words go into the ``rpt_*`` registers, one a cycle, while the
skid register is empty.

Coefficient buffer
------------------

The committed set sits in the bank ``send_bank`` (words ``64 b`` to
``64 b + 47``), and ``cw_*`` writes the other one. A ``commit_req`` waits
until the stream is idle, that is, until the last word of the set being sent
has moved and no write is still on its way into the RAM. The commit then
swaps the banks, pulses ``commit_done`` in the next cycle, sets
``filters_valid`` and starts sending the new set. A commit that arrives while
the stream is stalled in the middle of a set therefore waits, and the set is
never cut or mixed.

The stream reads one word at a time into the ``coef_*`` register or its skid
register. A read is issued only while at most one word is in those registers
or on its way, counted from registers alone, so ``coef_ready`` decides
nothing else. Words therefore leave at most two cycles apart, which keeps the
interface's bound on a set: a set of 48 words took 94 cycles with
``coef_ready`` high (``tb_coef``, seed 1).

Second-review cases
-------------------

================================ =============================================
Case                             Rule
================================ =============================================
1, table load behind a low-power The table load is held until the design-done
burst or a dropped last symbol   event of the burst, and every burst has
                                 exactly one, whether it ends in a commit, a
                                 low-power or invalid-table decision, or a
                                 cancel.
3, symbol ends early             The dropped symbol cancels its burst, which
                                 is reported CANCELLED and neither folded nor
                                 designed. The sender must restart at
                                 position 0, and the later symbols of the
                                 cancelled burst are sequence errors.
3, load cut by a front-end reset The cut load makes the table invalid, and
                                 each burst then reports TABLE_INVALID until
                                 a full load ends without error.
4, K written between symbols 3   The change waits in the shadow copy. The
and 4, next burst directly after next position-0 header is held while the
                                 change is pending and the earlier burst has
                                 not reached its design-done event, then the
                                 apply moves it into the active copy.
================================ =============================================

Readings of the specification
-----------------------------

Where the interface left a choice, the units take these readings.

* The word at which a payload error is found is not applied.
* Packet rules come before the sequence check, and a symbol out of sequence
  counts only in ``SEQUENCE_ERRORS``.
* Holds look only at type and position.
* Words dropped after a core reset are not counted.
* A front-end reset counts only a packet whose header the parser had taken.
* A readback of a writable register returns the written value, not the
  limited active value.
* ``change_pending`` means that an apply would change an active register.
* The position-0 hold leaves out the open burst unless it is past its
  position-3 header, and a third hold case keeps the burst queue from
  overflowing.
* A burst with an invalid table is folded but not estimated.
* ``BURST_COUNT`` counts every ended burst, cancelled ones included.

Verification
------------

``tests/unit/control/run.sh`` builds six testbenches in Verilator under
``build/control`` (or ``BUILD_DIR``), runs each with seeds 1 and 2, then runs
22 broken copies of the RTL, each against the bench that must reject it, and
ends with ``N passed, N failed``. It exits non-zero on any failure, on a broken copy
that passes, and on an edit that matches nothing.

========== ===================================================================
Bench      Drives and checks
========== ===================================================================
tb_input   Random packets of every type with every error kind, random holds,
           front-end resets and five core resets, random ``re_ready``,
           ``pw_ready`` and ``rb_ready``. A model driven by the words that
           the parser takes predicts every event, write and table pulse in
           its cycle, and the RE items, RB averages, power words and
           readbacks in order. It checks that held headers are never taken,
           free ones always are, and payload words of writes and loads move
           one a cycle.
tb_cfg     Reset values, readback of all 256 addresses, limits, shadow and
           apply, ``change_pending`` against a model after 400 rounds of
           random writes, ``history_restart``, pair classes against a model,
           the table valid flag, and table reads returned three cycles later.
tb_ctrl    800 bursts with cancels of every kind, restarts, low power,
           invalid tables, clamps, stalled commits and reports. It checks
           report order and flags, that every design step waits for the one
           before and for the last flush, both holds, every counter (also
           saturated) and both cycle figures exactly.
tb_report  Random burst reports and readbacks, also in one cycle, with a
           stalled and a free stream. Every word, ``rpt_last``, the order,
           and that a word does not change before it moves.
tb_coef    60 sets written in random order and committed while the stream
           stalls for up to 400 cycles. Every word of every set in order,
           ``coef_last``, that no commit comes before the previous set has
           left, and ``filters_valid``.
tb_control The five units together with stand-ins for the datapath units,
           running the review cases 1, 3 and 4 and readbacks. It checks the
           report flags in order, that the table load behind the low-power
           burst moves only after its report, that a table write never meets
           a design, that ``num_lags`` never changes while an ended burst
           waits for its design-done event, and that the burst after the K
           change sees the new K and the one before the old.
========== ===================================================================

The run of the current RTL (``tests/unit/control/run.sh``, seeds 1 and 2)
passed all twelve bench runs and rejected all 22 broken copies.
``tb_cfg`` checks ``change_pending`` and the STATUS readback one idle cycle
after the last write, so it does not check that the flag changes in the
cycle after ``cfg_wr_valid``.

======================================================= =================================
Broken copy                                             Rejected by
======================================================= =================================
RB average without its rounding constant                tb_input, RB average
table-load hold ignored                                 tb_input, held header taken
no hold after a register write                          tb_input, held header taken
missing ``fe_last`` not detected                        tb_input, ``cfg_wr_valid``
dropped symbol ends with kind 1                         tb_input, power word
front-end reset leaves the burst open                   tb_input, ``ev_burst_cancel``
RE power not restarted at a symbol                      tb_input, power word
NUM_LAGS limited at 9                                   tb_cfg, ``num_lags``
highest matching class taken                            tb_cfg, pair class
any table load ending well makes the table valid        tb_cfg, table valid
``change_pending`` from four registers only             tb_cfg, ``change_pending``
``hold_table`` from the open burst only (twice)         tb_ctrl and tb_control
``hold_burst`` without the pending change               tb_ctrl, ``hold_burst``
cycle counts one short                                  tb_ctrl, ``symbol_cycles``
invalid table not checked                               tb_ctrl, spread on an invalid table
cancelled burst past position 3 does not hold the table tb_ctrl, ``hold_table``
``hold_burst`` ignores queued bursts                    tb_control, NUM_LAGS changed
readback queued over a burst report of the same cycle   tb_report, report word
report words sent past a full skid register             tb_report, report word
commit without waiting for the stream                   tb_coef, commit before the set left
three words in flight for two registers                 tb_coef, set word
======================================================= =================================

A first copy that changed the rounding constant from 16384 to 16383 passed,
and is not a fault: the two constants differ only where ``s * 10923 + 16384``
is a multiple of 32768, which needs ``s`` to be a multiple of 16384 apart
from 0, and a 14-bit sum never is. It was replaced by the copy without the
constant.

Each of the six benches also ran once, with seed 1, in the project's
four-state simulator, and all six passed. That run predates the forming of
``change_pending`` from the written values and was not repeated.

A trial synthesis of each unit alone at the slow corner with RVT cells, a
1,000 ps clock and a fifth of it at the ports (``build/control/synth``) gave
these figures, each an estimate before layout. The ``trs_cfg`` row predates
the forming of ``change_pending`` from the written values and was not
repeated.

=========== ====== ========= ========== =======================================
Unit        Cells  Registers Area, um2  Closest path, spare
=========== ====== ========= ========== =======================================
trs_input   11,980     1,986      1,457 RB sum to partial product, 4 ps
trs_cfg      1,724       326        203 ``rd_addr`` to ``rd_data``, 1 ps
trs_ctrl     1,913       376        225 ``ev_symbol_end`` to a symbol counter,
                                        4 ps
trs_report   1,324       412        193 ``br_valid`` to the queue, 71 ps
trs_coef       839       226        107 reset to the skid register, 23 ps
=========== ====== ========= ========== =======================================

The sixteen squarers of the lag-0 powers are about 3,200 of the parser's
cells (a copy without them gave 8,758). The RE stream needs at most one RE in
six cycles at LANES = 6, so time-shared squarers could save most of that.
This was not done.

Not run or open
~~~~~~~~~~~~~~~

* No netlist simulation, scan shift or formal proof was run for these units,
  and no multicycle or false path is used inside them.
* The paths that cross units were not timed together: ``hold_burst`` from
  ``change_pending`` into ``in_ready`` and on into the FIFO, and ``re_ready``
  into the enables of the parser's stream pipeline.
* ``SYMBOL_CYCLES`` relies on the correlator pulsing ``ev_products_done``
  once for each whole symbol, in order, and never for a dropped one.
  ``tb_ctrl`` and ``tb_control`` assume this and do not test a correlator
  that breaks it.
* The sequencer relies on exactly one position-3 ``ev_symbol_flushed`` for
  each complete burst.
* An apply can change ``num_lags`` and ``pair_class`` while the correlator
  still drains the last symbol of a cancelled burst. Its sums are discarded,
  but the correlator must not depend on those inputs staying fixed within a
  symbol.
* The coefficient stream runs at about half a word a cycle.
