Verification
============

The top-level testbench ``hatvan_trs_tb`` drives ``hatvan_trs`` only through
its ports, as the interface document describes them. It is written from the
specification, not from the RTL. Each run reads one case folder that the
reference model writes under ``tests/cases``, plays its stimulus into the
front-end stream and compares the coefficient and report streams with the
model's expected words. The bench never reaches inside the design, overrides
no parameter, uses no DPI and writes no file. The design is instantiated once,
as ``dut``.

Testbench
---------

================================ ==============================================
Part                             Function
================================ ==============================================
``hatvan_trs_tb``                clocks, resets, the design, the runs and the
                                 reset sequences, run time-out
``trs_tb_pkg``                   case-file readers, header fields, the random
                                 generator, error count and verdict
``trs_fe_driver``                front-end stream from ``stimulus.txt``, random
                                 gaps, ``fe_ready`` checks around resets
``trs_stream_sink``              ``coef_ready`` and ``rpt_ready`` with random
                                 stalls, handshake and reset checks
``trs_coef_scoreboard``          coefficient words against
                                 ``expected_coef.txt``, set framing
``trs_report_scoreboard``        burst reports and readbacks against
                                 ``expected_report.txt``, packet framing
``trs_stall_timer``              one watchdog timer, four instances
================================ ==============================================

``hatvan_trs_tb.sv`` includes the other bench files, so a build needs only
that file and ``tb`` on the include path. ``tb/bench.f`` lists the RTL, the
macro and cell models and the bench in that order.

``clk_core`` runs at ``+period_ns`` (1.111 ns when not given) and ``clk_fe``
at 2.0345 ns. ``clk_fe`` starts at a phase drawn from the seed, so the two
clocks keep no fixed relation. Every run starts with both resets asserted from
time 0 and held for 8.2 ns after ``clk_fe`` starts, which is the
specification's minimum of 4 ``clk_fe`` cycles. ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0.

================= =============================================================
Plusarg           Use
================= =============================================================
``+test=NAME``    run to make (table below)
``+seed=N``       clock phase, gaps, stalls and reset points (1 by default)
``+period_ns=P``  ``clk_core`` period, added by the sign-off run
``+fe_period_ns`` ``clk_fe`` period (2.0345 ns by default)
``+cases=DIR``    folder of the case folders (``tests/cases`` by default)
``+error_limit``  errors printed before the rest are only counted (25)
================= =============================================================

Case files
----------

The reference model writes four files for each case. The lags case is
written by ``tests/gen_lags.py`` with the generator's own functions and
channel model. Lines that start with
``#`` are comments. A line that cannot be parsed, a missing file or a packet
left open at the end of an expected file fails the run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Lines
   * - ``stimulus.txt``
     - ``W <last> <24 hex digits>`` is one front-end word. ``I <n>`` holds ``fe_valid`` low for n ``clk_fe`` cycles. ``R <n>`` waits until n report packets have arrived since the case started.
   * - ``expected_coef.txt``
     - One coefficient word of 16 hex digits, in sets of 48.
   * - ``expected_report.txt``
     - ``<last> <16 hex digits>``, optionally followed by ``mask <16 hex digits>``, in which case only the bits set in the mask are compared.
   * - ``case.txt``
     - Description, printed at the start of the run.

Expected report packets are sorted by their first byte into burst reports
(0x01, three words) and readbacks (0x02, one word). Each kind is matched in
order. The two kinds may interleave at packet boundaries, as the interface
document allows in its section Report stream.

Checks
------

Every check prints an ``ERROR`` line with the time and the case line that it
concerns. The run ends with ``BENCH PASS`` when no error was counted, and
otherwise with the error count, the first error and ``BENCH FAIL``.

======================== ======================================================
Check                    Rule
======================== ======================================================
coefficient words        every word equals the next expected word
coefficient framing      ``coef_last`` is high on word 47 of each set and on
                         no other word
report words             every word equals the next expected word of its kind
                         under its mask
report framing           the first byte gives the kind, ``rpt_last`` is high
                         on word 2 of a burst report and on a readback's only
                         word
unexpected words         a word with no expected word left fails at once
missing words            the drain watchdog fails while words are outstanding
late extra words         after the last expected word, the run waits 5,082
                         ``clk_core`` cycles and fails on any further word
readback count           every configuration read of length 0 gets one reply
held words               a ``coef_valid`` or ``rpt_valid`` that is high while
                         ready is low stays high with the same data and last
unknown values           after reset ``fe_ready`` and both valids are never
                         unknown, and data is never unknown while valid
                         (four-state simulation only)
reset on outputs         ``coef_valid`` and ``rpt_valid`` are low from the
                         second ``clk_core`` edge of a core reset
reset on ``fe_ready``    ``fe_ready`` is low from the second ``clk_fe`` edge of
                         either reset
======================== ======================================================

The reset checks allow one edge because a reset is asserted asynchronously
and the port registers take it at their next edge. At power-on the reset has
no falling edge, so those checks start one edge later.

The driver keeps ``fe_valid``, ``fe_data`` and ``fe_last`` unchanged until a
word is accepted. Gaps in the backpressure run are drawn before a word is
offered, never while one is waiting.

Runs
----

Each run starts from reset and ends after the drain and the quiet window. The
runs other than ``resets`` use the case folder of the same name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=workload``
     - Sustained workload. ``fe_valid`` is high whenever a word is available and both readies are held high. Prints the throughput figures. DR-1 (taps equal to the model's on every burst) and DR-5.
   * - ``+test=backpressure +seed=1``
     - Random ``fe_valid`` gaps (30 % of words, 1 to 6 cycles) and random ready stalls (30 % of cycles, runs of 1 to 8 cycles) on both output streams.
   * - ``+test=config``
     - Writes of every writable register with out-of-range values, readbacks of used, unused and read-only registers, one burst under the new configuration.
   * - ``+test=errors``
     - Every malformed packet kind of the interface document, symbols out of sequence, then good bursts and the counters.
   * - ``+test=small``
     - NUM_RB 4 with NUM_LAGS 1, then NUM_RB 1 with NUM_LAGS 8.
   * - ``+test=uneven``
     - DR-2. A pure 1 kHz shift and a spread channel at TRS positions 4, 8, 18 and 22.
   * - ``+test=levels``
     - DR-3. A full-scale constant-pilot burst and a -6 dBFS burst.
   * - ``+test=holds``
     - DR-4, R2-1 and R2-4. Table loads and a configuration change right behind a burst.
   * - ``+test=degenerate``
     - DR-10. Pivot clamps and an all-zero burst.
   * - ``+test=cancel``
     - R2-3. A cut symbol, symbols out of sequence, a cut table load and a full reload.
   * - ``+test=resets +seed=1``
     - DR-9 and R2-5, described below.
   * - ``+test=lags``
     - NUM_LAGS 3, 5 and 7 at NUM_RB 40, then NUM_RB 2 at NUM_LAGS 8. The spread estimator uses lags 1, 2 and ``L = min(NUM_LAGS, 3 NUM_RB - 1)``, and no other run gives it ``L`` = 3, 5 or 7, so the sums of those lags reach an output only here. The channel has a 1 us rms delay spread, so the sums of the longer lags go negative.

The pass criterion of every run is the same: all expected words arrive in
order, nothing else arrives, no protocol or reset check fails, no watchdog
fires and the run ends within its time budget. The workload run adds the
limits in the section Figures.

Reset run
---------

The resets case holds a base sequence (a table load, a configuration write and
two bursts of 20 RBs). The run repeats it around the resets below. Every reset
is held for exactly the minimum length. A replay of the whole base sequence
must give exactly the case's expected words. A replay that a reset cuts
starts from a core reset between packets, whose register probe must give the
reset values with DROPPED 0, because the case's expected words hold only from
reset. The words that arrived before the cut must match the expected words so
far.

After a front-end reset the driver holds ``fe_valid`` low, because the front
end shares ``rst_fe_n``, and offers the next word in the first ``clk_fe``
cycle after the reset ends. After a core reset alone it keeps offering the
word it had, finishes its open packet and then goes on, so the first word
after the reset is accepted in the first cycle in which ``fe_ready`` is high.
A probe is a series of configuration reads that the bench writes itself. Its
replies are checked by the sequence, not against the case files.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Checked
   * - Both resets at power-on.
     - A probe of every register gives the reset values, and ID gives 0x4854_010 with 2 to 6 lanes. Then the whole base sequence.
   * - Core reset between packets, after a full replay.
     - Reset values and DROPPED 0, then the whole base sequence, which shows that table, history and counters were cleared.
   * - Core reset at beat 100 of the table load, at the header of the first symbol, at beat 30 of a third symbol and at the second-last word of a fourth symbol.
     - Words before the reset match. Reset values with DROPPED 0 or 1, then the whole base sequence with that DROPPED added to every DROPPED field.
   * - Core reset at 12 consecutive ``clk_core`` cycles from beat 2 of a 7-word configuration write.
     - Reset values after each. The payload of the write looks like a write of NUM_RB, so a stale payload word taken as a header shows up in NUM_RB.
   * - Core reset at 24 consecutive ``clk_fe`` cycles from the release of another core reset, between packets.
     - Reset values with DROPPED 0 after each. The second reset reaches the crossing's reset bridge while it still recovers from the first.
   * - After a core reset, 0 to 7 position-0 symbols of 4 RBs, each cancelled by the next, then the base sequence's first symbol (20 RBs) with 1,000 idle ``clk_fe`` cycles before and after it, and a readback of SYMBOL_CYCLES.
     - A cancelled burst report for each short symbol, with BURST_COUNT counting from 1 and zero estimates and counters. SYMBOL_CYCLES within 8 cycles of its value after no short symbol, since the same symbol under the same conditions takes the same time wherever it falls in the count.
   * - Front-end reset at beat 30 of the second symbol of a burst.
     - A cancelled burst report with BURST_COUNT one higher, the last estimates and SEQUENCE_ERRORS unchanged. DROPPED and BURST_COUNT one higher, table, history and filters still valid, configuration kept.
   * - Front-end reset at beat 100 of a table load.
     - DROPPED one higher, table invalid, the rest kept. A full reload makes the table valid again.
   * - Front-end reset between packets.
     - Nothing changes.
   * - Front-end reset at 8 consecutive ``clk_fe`` cycles from beat 2 of a 7-word configuration write.
     - Each written register holds its old or its whole new value. DROPPED rises by 0 or 1, and by 0 only if no register or all of them changed. The rest is kept.
   * - Both resets at a random beat of the base sequence.
     - The core reset is asserted first and ``rst_fe_n`` within one ``clk_fe`` cycle, and they are released in random order. Reset values with DROPPED 0, then the whole base sequence.

A front-end reset counts a packet as dropped only when the parser had already
taken its header. The bench treats the header as taken once 16 words of the
packet have been accepted, which is more than the input register, the 8-entry
FIFO and the parser can hold. Below that it allows either count.

Watchdogs
---------

Four timers turn a stall into an error that names the stream, the word or
packet it waited for and the case line it came from. When one fires the bench
prints the state of every stream and timer and ends the run, so the timer
that fired first is the one nearest the cause.

==================== ========================================== ===============
Timer                Counts while                               Limit
==================== ========================================== ===============
front-end stream     a word is offered and ``fe_ready`` is low  5,551 ``clk_fe``
                     (both resets released)                     cycles
coefficient stream   coefficient words are outstanding and the  10,164
                     driver has nothing to send or waits for    ``clk_core``
                     reports                                    cycles
report stream        the same, for report packets               10,164
readback request     a configuration read has no reply yet      10,164
==================== ========================================== ===============

Every timer restarts when its stream moves. The limits are twice the longest
wait that a correct design can cause, counted in ``clk_core`` cycles at the
slowest lane count the specification allows (2 lanes).

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Part of the longest legitimate wait
     - Cycles
   * - Filter design from the burst's last word (the specification's limit)
     - 4,000
   * - Previous coefficient set still leaving, 48 words under stall runs of up to 8 cycles
     - 432
   * - Backlog ahead of the word (input register, FIFO and 16-RE window, 25 REs at 36 products on 2 lanes)
     - 450
   * - Symbol flush and lane skew
     - 200
   * - Total
     - 5,082

A table load or a first symbol held at its header, a reply behind such a
hold and the last outputs after the stimulus ends all wait at most this long.
The limit is 2 x 5,082 = 10,164 ``clk_core`` cycles, or 5,551 ``clk_fe``
cycles at the nominal periods.

The run time-out is a budget added up over every stimulus handed to the
driver: twice the sum of 18 ``clk_core`` cycles and one ``clk_fe`` cycle (plus
the largest random gap) per word, 200 cycles per TRS symbol, 5,082 cycles per
fourth symbol and the idle cycles, plus one watchdog limit for the drain. The
run fails when simulated time passes the budget.

Figures
-------

Only the workload run prints throughput figures. The resets run prints the
longest time from a reset's release to ``fe_ready`` going high.

========================== ======================== ==================================
Figure                     Source                   Limit
========================== ======================== ==================================
``lanes``                  LANES field of the ID    2 to 6
                           readback
``symbol_cycles``          last SYMBOL_CYCLES       ``symbol_cycles`` x ``lanes``
                           readback                 under the specification's 32,000,
                                                    and at least the entry span
                                                    less 2
``filter_cycles``          measured by the bench,   under the specification's 4,000
                           largest over the bursts
``reset_recovery_cycles``  ``clk_fe`` edges from    none, reported only
                           release to ``fe_ready``
========================== ======================== ==================================

``filter_cycles`` counts the ``clk_core`` edges from the acceptance of a
burst's last payload word at the front-end port to the first edge at which
``coef_valid`` is high for that burst's set. The bench pairs the n-th fourth
symbol with the n-th set, and fails the figure when the counts of fourth
symbols, designed burst reports and sets differ.

SYMBOL_CYCLES is also bounded from below. A symbol's first payload word has
left the input FIFO by the time its payload word 17 is accepted at the port,
and its last payload word leaves the FIFO after it is accepted, so the
reading cannot be less than the ``clk_core`` cycles between the acceptance of
payload word 17 and of the last payload word. The entry span is the largest of
these over the whole symbols of the run, and 2 cycles are allowed for
sampling one clock's counter on the other's edge. The run prints both numbers
in a ``NOTE`` line.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 in
control logic, and passes when at least 26 and 14 of them make a run fail.
The figures below come from
``signoff run signoff/hatvan_trs.toml --only mutants -j 4``, each with its own
output folder. The first three runs read the working copy at the commit
named, and the last one a clean export of its commit. In every run one more
mutant of the draw (``rtl/trs_coef.sv:108``) was proved equivalent and
replaced.

======================================== ================ ================ ========
Bench                                    All modules      Control          Commit
======================================== ================ ================ ========
eleven runs                              24 of 30, 80 %   17 of 20, 85 %   c890423
lags run, SYMBOL_CYCLES lower bound      26 of 30, 86.7 % 18 of 20, 90 %   bbdb30d
two reset run steps                      27 of 30, 90 %   18 of 20, 90 %   7770269
the same, clean export                   27 of 30, 90 %   18 of 20, 90 %   7770269
======================================== ================ ================ ========

Four survivors of the first run now fail a run. Each check was seen to fail
on its mutant with the values given here.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Mutant
     - Why no run failed
     - Check that fails now
   * - 5 (all), ``rtl/trs_input.sv:204``, the parser's first-word event ``ev_symbol_first`` stuck at 1
     - The symbol time restarts at every payload word, so SYMBOL_CYCLES holds only the drain after the last word. The workload run only asked for a reading above 0.
     - SYMBOL_CYCLES lower bound (section Figures). The reading is 218 against an entry span of 14,291 cycles.
   * - 102 (control), ``rtl/trs_input.sv:332``, the same event inverted on payload words
     - As mutant 5.
     - As mutant 5, with the same reading.
   * - 6 (all), ``rtl/trs_corr_lane.sv:282``, bit 31 of the old sum stuck at 0 in lane 1's adder for lag 5, antenna 2, real part
     - The spread estimator reads only lags 1, 2 and ``L``, and no run had ``L`` = 5, so the sum of lag 5 reached no output. The full-scale levels burst sets that bit, but at ``L`` = 8.
     - The lags run. At NUM_LAGS 5 the third burst's delay code reads 0 instead of 0x64 and its taps differ.
   * - 8 (all), ``rtl/trs_ctrl.sv:338``, the clear of one valid flag of the symbol time queue enabled in every cycle instead of in reset only
     - The fifth symbol after a reset, and every eighth one after it, stops counting at its last word and so misses the correlator's drain. SYMBOL_CYCLES keeps the largest count, which an earlier symbol always set.
     - The symbol count step of the reset run. SYMBOL_CYCLES reads 708 after 4 shorter symbols against 898 after none.

Five survivors remain. Mutants 1 and 23 change no port output, mutant 0
changes none in any state that LANES = 2 reaches, and mutants 91 and 94
change only timing that no stated limit bounds. The check's own proof did not
finish within its time limit for any of them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Reason
   * - 0 (all), ``rtl/trs_corr.sv:343``, a term of the stored-RB limit inverted
     - The limit matters only while the current symbol's RB averages are ahead of the stored RB records that the symbol store has delivered, with no store read in flight. At LANES = 2 both lanes carry the same pattern of accumulators and move in step, and the store reader delivers one RB a cycle as far ahead of them as the input may write, while a new RB average takes at least three cycles. A probe on a scratch copy of the RTL saw current RBs ahead of stored ones at the start of symbols (18 cycles in the workload run), always with a read in flight, and not once a cycle in which the mutated limit differs, in any of the twelve runs. Lanes of unequal load (LANES 3, 5 or 6) might reach that state, which a bench run cannot set.
   * - 1 (all), ``rtl/trs_chol.sv:595``, bit 2 of a solution entry stuck at 0 on the read for the odd tap of a word
     - A tap is bits 23:7 of the entry plus 64, and no carry from bits 5:0 reaches bit 7, so no coefficient word changes.
   * - 23 (all), ``rtl/trs_sram_128x64.sv:13``, the accumulator RAM's write enable stuck at 1
     - The write address and data registers keep the last write, so the extra writes repeat it. The one write that the design leaves out is the word in the last pipeline stage when a core reset begins, and after a core reset the next burst's first symbol writes every word before any is read.
   * - 91 (control), ``rtl/trs_fe_cdc.sv:149``, the reset bridge leaves its release state on a new core reset without waiting for the last acknowledge to fall
     - Only the recovery time changes. The back-to-back core reset step reaches the state, and the mutant shortens the longest recovery of the resets run (``reset_recovery_cycles``) from 14 to 11 ``clk_fe`` edges, with every word and register the same. The interface document states no bound on that time (section Gaps).
   * - 94 (control), ``rtl/trs_chol_issue.sv:128``, one input of the solver's choice between its two right-hand-side vectors stuck
     - The choice changes only when vector 0 was picked last and is settled while vector 1 is not, with no job running. A probe on a scratch copy of the RTL saw that state in none of the twelve runs, and with the mutant every coefficient set started and every report packet ended at the same time as without it. If reached, it would change only the order of substitution jobs, which the specification bounds by the 4,000-cycle filter limit alone.

Mutants of revision C0
~~~~~~~~~~~~~~~~~~~~~~

C0's RTL (``TRS_C0``) gives the draw other mutants where its text differs. On
C0 (run c03, ``signoff run signoff/hatvan_trs_c0.toml``) the bench caught 24
of 30 over all modules (80 %, against at least 26) and 17 of 20 in control
logic. The survivors are 0, 1 and 23 as above; 9, bit 2 of lane 0's
``ii_low`` partial product stuck at 0, for which every run still passes; 26,
the clock of one accumulator gate inverted; and 30, the test enable of
``u_sym_mem4``'s clock gate stuck at 1; and in control logic 91, 93 and 95.
Mutant 95 is survivor 94's change in C0's numbering.

26 and 30 change nothing at the clock edges: the inverted gate writes its half
of the accumulator at the falling edge with the value that it would hold at the
next rising edge, and a macro clocked with its enable low does nothing. 93
(``s3_valid`` stuck at 1 in an accumulator's write enable) writes a slot in
cycles without a product; no top-level run fails with it, while the
correlator's unit bench, which checks every slot at each flush, does. The
sign-off's proofs that would set 26 and 30 aside stopped at their 20 s limit. The locked bench takes no new run, so their kinds are caught at
unit level:

* ``tests/unit/gates`` checks each macro gate and the register gate
  (``trs_clock_gate``): no edge while the enable is low, one a cycle while it
  is high and in shift, and every gated edge with clk's rising edge. Broken
  copies with a gate's test enable tied high (30's change) and with a gate's
  clock inverted (26's) fail, as do three more (15 passed).
* ``tests/unit/corr`` runs the correlator's bench on C0's RTL too, and a copy
  whose accumulator gates open whenever their slot is addressed (93's change)
  fails there (12 passed).

The bar stays open in ``signoff/pending`` (runs/c03.rst lists the attempts).
``tests/probe`` compares C0's coefficient and report streams with A0's on the
workload: equal, 144 and 12 words.

Revision C1 bench
~~~~~~~~~~~~~~~~~

C1's bench is the locked bench with ``eco/c1_bench.patch`` applied to a copy in
``build/c1/tb`` (``make c1-sources``), run on C1's RTL, which is C0's with
``eco/c1_rtl.patch``. It keeps the twelve runs of C0's design file, so the
sign-off's design and bench checks take it as they are (review item C1-1).
ID readbacks expect version 2 and STATUS readbacks bits 6 and 7, from the
model's C1 option (``HatvanModel(c1=True)``). ``model/gen_cases.py --c1``
writes C1's expected files to ``tests/cases/c1``: the workload's and
``config``'s report words, where only the ID readback differs, and the cases
of the new steps. A stimulus line ``H n`` holds the downstream readies as the
front-end driver reaches it: coef_ready low, rpt_ready low, or rpt_ready low
for 8 cycles in every 9. The model follows the same line.

The flag steps run after the case of the ``holds`` run, which starts from reset
without random stalls, so only the stimulus moves the readies. The workload is
left alone, since a held design would change its filter cycles. Each step
prints a ``stall flags`` line:

1. STATUS after the holds case reads both bits clear.
2. After a core reset, rpt_ready is held low across three bursts with
   coef_ready high, and released before the read: REPORT_HELD alone
   (``0xb1``).
3. A front-end reset keeps both bits.
4. After a core reset, coef_ready is held low across a filter design with
   rpt_ready high, and released before the read: COEF_HELD alone (``0x71``).
5. After a core reset, the near miss of review item C1-2: rpt_ready is low 8
   cycles in every 9 while 16 STATUS reads arrive around each of three burst
   reports, so that reports are offered while readbacks fill the report unit's
   queue. REPORT_HELD stays clear (``0x31``).
6. A last core reset clears both bits.

Each ready is released before its STATUS read, since a reply cannot leave on a
held report stream (C1-3).

The ``levels`` run also carries a check for C0's survivor 9 (bit 2 of lane
0's ``ii_low`` stuck at 0). After its case, a core reset is followed by two
20-RB bursts at -36 dBFS. With two lanes, lane 0 holds antennas 0 and 1, and
the mutant takes 4 off the real part of about half their products. The spread
estimator scales every sum so that the resource-element power keeps 18 bits;
at -12 dBFS and louder, where every earlier case runs, that scaling drops the
bias, and at -36 dBFS it does not, so the noise share and the taps change
(noise 0x16c against 0x17a with the mutant). A model test shows the bias
hidden at -12 dBFS and visible at -36 dBFS.

``tests/c1/run.sh`` runs the twelve runs on C1's RTL and on six faulty copies,
each of which must fail in its own run (about 30 s):

=============================== ============ =========================================
Faulty copy                     Fails in     First error
=============================== ============ =========================================
COEF_HELD never set             holds        STATUS 0x31, expected 0x71
COEF_HELD set by any stall      backpressure STATUS 0x71, expected 0x31
REPORT_HELD never set           holds        STATUS 0x31, expected 0xb1
REPORT_HELD kept by core reset  holds        0x10 reads 0x80 after the core reset
REPORT_HELD set by readbacks    holds        the near miss reads 0xb1
survivor 9 on C1's RTL          levels       the weak burst's first set differs
=============================== ============ =========================================

The script itself fails when a copy's edit matches nothing or a copy passes.
Weak points: the near-miss reads start at constant offsets (1,255, 1,270
and 1,285 clk_fe cycles after a burst's last word) measured on C1's RTL, so a
change of the design's latency makes the step fail rather than pass silently;
the step uses repeated 8-cycle stalls rather than one; and the model has no
timing, so a hold must start on a quiet stream and end 3,000 clk_fe cycles
after the last burst. The netlist runs are the sign-off's ``gatesim``.

On C1's RTL the sign-off draws C0's mutants. C1's bench catches 25 of 30
over all modules (83.3 %, at least 85 %, run c14): survivor 9 is caught by
the weak-burst check, and 0, 1, 23, 26 and 30 survive as on C0, none of which
a port-level check can catch. The bar stays in ``signoff/pending``.

The unit benches of the solver, the spread estimator and the covariance
builder (``tests/unit/chol``, ``tests/unit/spread``, whose ``tb_cov`` is the
covariance builder's) run on C0's RTL too, with test_enable tied low and
``-Werror-PINMISSING``, each with a broken C0 copy that must fail: snapshot
gates that open at every result, a spread update without ``!power_low``, and
a covariance stage gate one cycle late. A test enable stuck at 1 is caught only
by ``tests/unit/gates``, since with every gate open the covariance builder
behaves as A0's.


Revision D0
~~~~~~~~~~~

D0's RTL, bench and cases are C1's, locked for D0 with C1's cases, so D0 adds
no bench of its own. Its sign-off ran C1's twelve runs on the RTL (bench 16 of
16) and on both netlists (gatesim 24 of 24), drew C1's mutants (25 of 30, the
same survivors) and covered the same points as C1 (64 uncovered, run d05).
The layout-side checks that are new for D0 are the floorplan check with D0's
figures, run on the placed and final layouts and seen to fail on two bad
copies of D0's settings (``tests/d0/floorplan_must_fail.sh``: 500 rows,
failing on the die area, and a 90 % bar, failing on the bar), and the
four-state check naming C1's flag registers by their RTL names, seen to fail
on a copy whose REPORT_HELD flop loads its own output. The drop estimate at
placement runs C1's bench on the placed netlist (``make power-estimate-d0``).

Array index ranges
------------------

Synthesis warns (SV-276) that nine reads of fixed-size arrays can pass the
end of the array, where simulation gives X and the netlist any value. Each
read is held to its range by a proof in ``tests/unit/ranges/run.sh``. A small
checker is bound into ``trs_corr``, ``trs_corr_lane`` or ``trs_chol`` and
asserts the bound on the index of the RTL itself. The synthesized read is
built whether or not its value is used, so the bound is asserted in the
cycles in which the value is stored: at a symbol's ``start`` for the pair
reads and the stored-symbol bits, at the operand stage for the stored RB
records and for the row register, and while ``send_valid`` is high for the
tap reads, which is when ``cw_data`` takes the word. The slot of a pending
write is in range in every cycle and is asserted in every cycle. Every proof
is abc pdr on one thread with a timeout of 20 minutes, and each finished
within seconds. Every read also has a cover that reaches it, up to its
highest index, and a negative run that must fail on its own assertion.

.. list-table::
   :header-rows: 1
   :widths: 20 34 22 24

   * - Read
     - Index and what bounds it
     - Proof
     - Negative run
   * - ``pair_class`` in ``trs_corr`` (class of each time pair, 12 bits)
     - ``2 * pair_index(position, d) +: 2`` for distances 1 to 3. For
       ``d = 1`` at position 0 the index is -2, but the loop takes that
       distance only when ``d <= position``. Under that condition the pair
       is 0 to 5, so the field lies within bits 11:0 for every
       ``position``.
     - Proved with no assumption, 2 s. A cover reaches a start at position 3
       in step 3 after a reset, on the model with the lanes cut.
     - A copy that returns pair 6 for distance 3 fails ``class_index_3`` at
       once.
   * - ``pair_valid`` in ``trs_corr`` (valid bit of each time pair, 6 bits)
     - ``pair_index(position, d)``, the same pair as the class field and
       under the same condition, so 0 to 5.
     - Proved with no assumption, 2 s. A cover reaches a start at position 3
       with ``pair_valid[5]`` high in step 3 on the whole unit.
     - A copy that returns pair ``position - 2`` for distance 1 fails
       ``valid_index_1`` at once (pair -1 at position 1).
   * - ``written`` in ``trs_corr`` (stored positions of the burst, 3 bits)
     - ``position - d`` under the same condition ``d <= position``, so 0
       to 2. The index has no signal of its own, so the checker repeats the
       loop's condition and expression. The same index selects the bit of
       ``stored_needed`` that the loop writes.
     - Proved with no assumption, 2 s. A cover reaches a start at position 3
       with ``written[2]`` set, after a whole position-2 symbol and its
       flush, in step 55 on the whole unit (18 s).
     - A copy of the checker in which distance 1 is also taken at position
       0 fails ``written_index_1`` at once.
   * - ``stored_needed`` in ``trs_corr`` (slots read by this symbol, 3 bits),
       at the write arbitration
     - ``write_slot``, which is ``position`` for positions 0 to 2 and slot 0
       for position 3, so 0 to 2 in every cycle.
     - Proved with no assumption, 2 s. A cover reaches the first half of a
       write into slot 2 in step 5 on the whole unit.
     - A copy with ``write_slot = position`` fails ``needed_index`` at
       once.
   * - ``rb_stored`` in ``trs_corr_lane`` (stored RB records of one RB
       entry, 3 entries)
     - ``op_stored``, which is ``position`` minus the step of the operand's
       slot, while ``op_valid`` and ``op_time`` are high. The step of a time
       slot is its distance. Its operations are issued only while
       ``time_enable[d]`` is set, which ``start`` sets only for
       ``d <= position``. ``position`` changes only in the idle phase,
       where the lanes have been cleared and do not run, so the index is 0
       to 2.
     - Proved, assuming reset in the first cycle only, 6 s, on the whole
       unit. A cover reaches index 2 in both lanes in step 59 (123 s).
     - A copy of the lane that issues time operations without
       ``time_enable`` fails ``stored_index`` in step 7 (index 3 at
       position 0).
   * - ``row_re`` and ``row_im`` in ``trs_chol`` (row register, 9 entries)
     - ``fetch_b_index``, which the issue logic sets to the term index
       ``slot - 1`` of an off-diagonal job. A job's last slot is its column,
       at most ``n - 1``, and off-diagonal jobs run in columns 0 to 8, so the
       index is at most 7.
     - Proved, index at most 8, assuming reset in the first cycle only, 4 s.
       A cover reaches a read of entry 1 in step 19.
     - A copy that indexes the row register by the job's row fails
       ``row_index`` in step 32.
   * - ``vec_re`` and ``vec_im`` in ``trs_chol`` at the tap word (10
       entries), even and odd reads
     - ``{send_word, 0}`` and ``{send_word, 1}``. The word count of the
       sending vector is cleared outside the send state and ends the send at
       the last word (4 for the 10x10, 1 for the 4x4), so the index is at
       most 9 while the matrix size stays fixed during a send.
     - Proved, assuming reset in the first cycle and, from the second cycle
       on, ``mat_go`` only while ``chol_idle`` is high, 1 s. A cover
       reaches a read of entry 9 in step 9.
     - Without the ``mat_go`` assumption ``tap_index`` fails in step 12: a
       4x4 matrix is started while a 10x10 vector sends its second word, the
       count passes the new last word and reads entries 10 and 11.

The assumptions are the units' environment as the documents state it. The
core reset is asserted in the first cycle (Hatvan-TRS specification, Resets,
and Unit interfaces, where every unit takes the synchronized core reset as a
synchronous reset), and it may be asserted again in any later cycle. After
the first cycle the bound is asserted in reset cycles too. The four proofs
in ``trs_corr`` at a symbol's start and at the write arbitration need no
assumption at all, because their indices are in range for every value of the
registers behind them. The rule that ``mat_go`` comes only while
``chol_idle`` is high is proved in the next section.

The proofs do not run the whole design. In ``trs_chol`` the outputs of the
reciprocal square root unit and of the scaling queue, and the accumulator's
gated clocks, are cut and become free inputs. For the pair class, pair
valid, stored-position and write-slot proofs the lane outputs of
``trs_corr`` are cut in the same way. A free input can take every value that
the removed logic could drive, so every behaviour of the full unit is also a
behaviour of the cut model and a proof on the cut model holds for the unit.
The stored RB record proof and the covers marked as on the whole unit keep
both lanes and cut only the flush words, the symbol store's write data and,
through them, the products and accumulators. No logic inside the unit reads
these outputs, so the control is exactly that of the unit. The two lanes of
the built configuration (``LANES = 2``) have the same control logic on the
same inputs, and the model's optimization merges them, so one assertion of
``stored_index`` stands for both lanes in that proof. The cover is reached
in both. The units' own assertions are left out of these runs.

The negative run of the stored-position read changes the checker, not the
RTL. For every position the expression ``position - d`` stays within 0 to 2
wherever the loop's condition holds, so no edit elsewhere in the RTL can
break the bound, and an edit of the loop's line itself would not reach the
checker's copy. The run shows that the assertion fails where the condition
admits a distance beyond the position. A later change of that line must be
checked against the copy in ``corr_ranges.sv`` by hand.

Builder and solver rule
~~~~~~~~~~~~~~~~~~~~~~~

The tap proof assumes that ``mat_go`` comes only while ``chol_idle`` is high.
The rule is proved in two parts, each with the same kind of checker.

The solver part asserts, on the cut model of ``trs_chol``, that a
``chol_idle`` which is high in one cycle with neither ``mat_go`` nor
``rhs_go`` stays high in the next cycle. This is the solver's own protocol:
``chol_idle`` falls only after ``rhs_go`` or ``mat_go``, and a vector that is
written but not launched does not hold it low (Cholesky solver, Control). It
is proved with reset in the first cycle only, in 1 s. A copy of the issue
logic in which a written vector counts as busy fails ``idle_hold`` in step 2.

The builder part runs ``trs_cov`` with ``chol_idle`` as a free input that is
constrained only by that rule of the solver, and asserts that ``chol_idle``
is high in every cycle with ``mat_go`` after the first. The builder begins a
matrix's writes only when ``chol_idle`` is high, and it samples it there only
after three settling cycles that follow each launch (Covariance builder,
Order, and Unit interfaces, Builder and solver). From that cycle to the
matrix's ``mat_go`` it sends no launch, so the solver's rule carries the idle
state to ``mat_go``. The proof takes under a second. A cover reaches the
frequency matrix's ``mat_go`` in step 121 (12 s). With ``chol_idle`` left
free, ``builder_rule`` fails in step 121, and a copy of the builder that
writes the frequency matrix without waiting for ``chol_idle`` fails in step
121 too. In this run the entry values and the table address are cut and
become free outputs, since only the table address's own next value reads
one of them.

The solver part holds for every sequence of inputs, so it holds for the
launches that the builder drives. ``hatvan_trs`` connects the builder's
``mat_go`` and ``rhs_go`` to the solver and the solver's ``chol_idle`` to the
builder, both on ``clk_core`` with the same synchronized core reset, so the
builder part then gives the rule in the design, and the tap proof's
assumption holds there. The two proofs are joined by this argument and not
by a run of both units together. The specification's further demand that the
solver drop ``chol_idle`` by the second cycle after a launch is not needed by
these proofs and is not proved here.

========================= ============ =========== ======================
Run                       Result       Time        Step
========================= ============ =========== ======================
``pair``                  proved       2 s
``valid``                 proved       2 s
``written``               proved       2 s
``needed``                proved       2 s
``stored``                proved       6 s
``row``                   proved       4 s
``tap``                   proved       1 s
``idle``                  proved       1 s
``rule``                  proved       0 s
``pair_reach``            reached      3 s         3
``valid_reach``           reached      2 s         3
``written_reach``         reached      18 s        55
``needed_reach``          reached      3 s         5
``stored_reach``          reached      123 s       59
``row_reach``             reached      2 s         19
``tap_reach``             reached      2 s         9
``rule_reach``            reached      12 s        121
``tap_free_mat_go``       fails        1 s         12
``rule_free_idle``        fails        1 s         121
``pair`` on a copy        fails        3 s         0
``valid`` on a copy       fails        2 s         0
``written`` on a copy     fails        2 s         0
``needed`` on a copy      fails        3 s         0
``stored`` on a copy      fails        3 s         7
``row`` on a copy         fails        2 s         32
``idle`` on a copy        fails        1 s         2
``rule`` on a copy        fails        1 s         121
========================= ============ =========== ======================

The times are the wall times of one run of ``tests/unit/ranges/run.sh``,
which ran the jobs one after another and took 3 minutes 43 seconds in all. A
counterexample of abc pdr is not always the shortest one, so the step of a
failing run can differ by a cycle or two between runs (the row copy has
failed in step 31 as well as 32).

Revision E0 against C1
----------------------

E0's store is internal, so E0 must show C1's behaviour at the ports in every
cycle. A logger bound into the bench's ``hatvan_trs`` (``tests/e0``) writes
every functional output port at every ``clk_core`` and ``clk_fe`` edge, and
the inputs after them, so that a difference of stimulus is told from one of
the design. ``tests/e0/run.sh`` runs C1's twelve bench runs and 13 added runs
of the same stimulus kind on C1's RTL and on E0's, and compares the logs line
for line. The added runs (``tests/cases/e0``, written by
``tests/e0/gen_cases.py`` from the model's case functions) are NUM_RB 1 to 4
and 270 to 273, an abort, and three reset runs at NUM_RB 270, 271 and 273. A
pin monitor of the store shows that each abort and each reset falls between an
even pair's held word and the odd pair's write (aborts at pairs 134 and 4, core
resets at pairs 2, 6 and 132, front-end resets at pair 2).

``tests/e0/netlist.sh`` does the same for a final netlist, with ``scan_en``
and ``test_mode`` at 0 and ``scan_out`` left out, against C1's RTL built in
the same compiled two-state mode. The four-state and the compiled RTL differ
on two runs because of the bench, not the design: the stream sink's seed and
the bench's configuration race at time 0 (``backpressure``), and in
``resets_rb271`` a ``clk_core`` and a ``clk_fe`` edge coincide and the bench
starts the front end before or after the driver's process. The reset bridge's
``core_ack`` and ``fe_stop`` have no reset, so every run holds them at 0 and 1
for three ``clk_fe`` edges, and the first sample of each clock, before reset
reaches the outputs, is left out.

``tests/unit/store/run.sh`` drives E0's correlator with three 256x128 models
and checks every write's row and data and every read's row and half at the
macro pins against the row map of the specification, at NUM_RB 1 to 4, 270 to
273 and 340 (170 pairs, the store's capacity), with 5 to 9 aborts and 5 to 8
core resets a seed between an even pair's hold and the odd pair's write, and
that no cycle carries a write and a read.

============================================ ============ =======================
Check                                        Runs         Result
============================================ ============ =======================
E0's RTL against C1's RTL                    25           25 equal
E0's final netlist against C1's RTL          25           25 equal (release
                                                          1.5's netlist, run e05)
D0's final netlist against C1's RTL          25           25 equal
Store unit test, seeds 1 to 3                about 180    pass
                                             symbols each
Store test on a copy without the last-pair   1            fails as it must
write
Comparison on a copy with read-data bit 10   13 added     13 differ
inverted
Comparison on a copy without the last-pair   13 added     ``rb2``, ``rb270``,
write                                                     ``resets_rb270`` differ
============================================ ============ =======================

E0's bench runs show C1's cycle counts: 14,904 cycles a symbol at LANES = 2
and 2,404 cycles of filter latency. The RTL comparison, the store test and the
must-fail copies take about 2 minutes on 4 threads and run in CI; the netlist
comparison took 25 minutes on 4 threads (runs/e05_netlist_ports.txt) and is run by hand on a release's netlist.

Two parts of E0's writer are not reached by any stimulus found: the fallback
that delays class 4k + 2's last write when a read takes the end item's cycle
(``write_end``), and the phase-0 wait for the read of the overwritten pair,
since E0's reader always runs ahead of the writer. A copy without that wait
survives every check above; a copy with a slower reader and no wait is caught.

Repair tests
------------

Each repaired defect has a test in ``tests/repairs``, and
``tests/repairs/run.sh`` runs them all (a CI step, about 20 s in the
four-state simulator). ``RTL_DIR`` and ``MODEL_DIR`` point the script at other
copies of ``rtl`` and ``model``. The first four tests were seen to fail on an
export of both at commit 9faa628 (``git archive 9faa628 rtl model``), whose RTL
and model are those before release 1.6's repairs, and the last two on an
export at commit 7f93187, release 1.6, before the covariance builder used the
positions inside the table. All pass on the repaired ones. The cases in
``tests/cases/repairs`` are written by ``tests/repairs/gen_cases.py`` with the
reference model, and a first check fails when the committed files differ from
what the model writes now. The top-level runs use the locked bench's
``small`` run, each from its own case folder.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Check
     - Rule and stimulus
     - First failing line before the repair
   * - ``status_after_write``
     - STATUS bit 3 follows a configuration write in stream order. A unit
       bench of the five control units stalls the report stream until a
       readback waits, queues a write of ALPHA and a read of STATUS behind
       it and releases the stream. The log shows the parser taking the write
       header in cycle t, its payload in t+1 and the read header in t+2. A
       new value must read 0x08, and the active value written back 0x00.
     - ``new value: STATUS read 00000000, expected 00000008``, and the
       reverse for the value written back.
   * - ``rho_time_own_dt``
     - The spread estimator divides ρt by this burst's DT also when the ρf
       division saturates. ALPHA 256, and for NUM_RB 4, 3 and 2 a clean
       burst followed by a burst of noise alone. A second case starts with
       the noise burst as the first after the power-on reset. Report words
       and coefficient sets are compared with the model's.
     - ``burst report word 1 is 00ff000000fe7abc, expected
       00b2000000fe7abc``. After reset, DT is unknown, so the four-state
       estimator stops and the coefficient watchdog fires.
   * - ``time_filter_quality``
     - For every design of the two time cases, every time target's taps (the
       model's coefficient output) give an NMSE no worse than the nearest TRS
       symbol's own estimate plus 0.1 dB. The NMSE is taken against the
       Jakes correlation J0(2π fD τ) of the case's channel and the noise of
       its 25 dB SNR. The allowance covers the solver's Q2.13 rounding and
       the 10 Hz steps of the code. The largest excess is now -0.77 dB
       (``time_targets``) and -5.84 dB (``time_boundary``).
     - ``time_targets: design 0 (Doppler code 52), target 0 (OFDM symbol
       0): NMSE -2.30 dB, nearest TRS symbol 0 alone -9.64 dB``. The largest
       excess is 13.5 dB.
   * - ``time_filter_ports``
     - The RTL's coefficient sets equal the model's in the two time cases.
       NUM_RB 24, ALPHA 64, 25 dB SNR. Sixteen bursts at 515 Hz and 200 ns,
       eight with TARGET_START 0 (codes 52 to 56, where targets 0 to 3 cannot
       use position 3) and eight with 28 (where no target uses all four).
       Then, from reset, six bursts at 290 Hz and 150 ns with TARGET_START 28
       (codes 30 and 32, where only the last targets drop a position).
     - ``coefficient set 0 word 20 is de6a000060670000, expected
       000300001ffe0000`` (before release 1.6)
   * - ``time_filter_interpolation``
     - Time filters interpolate where the table allows. Five channels from
       reset, eight bursts each at NUM_RB 24, ALPHA 64 and 25 dB SNR: 627 Hz
       at TARGET_START 0 (codes 60 to 66, the time matrix past the table),
       898 Hz at 7 (codes 84 to 92), 550 Hz at 0 (codes 54 and 56, targets 0
       to 3 past by their right-hand sides), and 460 and 420 Hz at 28 (codes
       40 to 48). For every target the NMSE must be no worse than the
       nearest symbol alone and than no estimate (0 dB), plus 0.1 dB, and
       within 3 dB of the best floating-point Wiener filter over the subsets
       of positions whose separations lie inside the table (computed
       independently of the model's rule). Where that reference gains 6 dB or
       more on the nearest symbols over the 14 targets, the design must gain
       3 dB. The RTL's coefficient sets must equal the model's.
     - On release 1.6 every design misses a bar (``interpolation_627hz:
       design 0 (code 64, TARGET_START 0): FAIL, mean NMSE -11.78 dB, nearest
       symbols -11.78 dB, reference -22.20 dB``), and no bench run matches.
       Now the means are -21.9, -17.4, -22.8, -6.6 and -8.2 dB, within
       1.65 dB of the reference for every target.
   * - ``time_systems_latency``
     - A design that writes the most time matrices, 8 (TRS_POS 4, 5, 6, 7
       at code 255, CLASS_SEP 1, 2, 3, 3), runs as the bench's workload run:
       three bursts of 273 RBs, whose filter latency the bench holds under
       the specification's 4,000 cycles. It measures 3,310 cycles.
     - The coefficient sets differ on release 1.6.

The first check passes on the earlier copy, since it reads the checkout's own
model. The repaired files were also put one at a time into the earlier RTL.
``status_after_write`` then passes with the configuration unit's repair alone
and ``time_filter_ports`` with the covariance builder's alone. With the
spread estimator's repair alone, the report words of ``rho_time_own_dt``
match, but its coefficient sets still differ. A noise burst gives Doppler
codes of 68 to 230, so every time target is past the table, and the test
passes only with the covariance builder's repair as well.

Weak points of these tests:

* The used positions are taken nearest first, not as the best subset. At
  627 Hz and code 62, target 10 uses positions 4, 8 and 18 (-23.3 dB), where
  8, 18 and 22 would give -25.0 dB. The 3 dB bar allows that.
* At 460 Hz and codes 46 and 48 the reference gains only 4.8 to 5.6 dB on
  the nearest symbols, so the 3 dB gain bar is not applied to six designs.
* The latency case holds one configuration of eight time matrices at one
  code. Latency is measured there, not proved for every configuration.

* The four-state simulator shows the defect after reset as a stopped design,
  not as the arbitrary codes that the hardware would give. No two-state run
  was made.
* The quality check uses the ensemble correlation of the channel model, not
  the correlation of the 32 sinusoids that one seed draws, and it leaves out
  the quantization of the estimates.
* Only one placement of a STATUS read is tested, with its header in the
  cycle after the write's payload. A read right behind a burst's last
  payload word, where bits 1 and 2 change, is not tested here. A write in the
  cycle of a burst's apply cannot happen, because a position-0 header waits
  two cycles after every write, and this test does not reach that wait.

Gaps
----

These are not checked by the bench, or checked more loosely than they could
be, with the reason.

* The interface document does not say whether the packet tail that is
  discarded after a core reset counts in DROPPED. The plan says it does. The
  bench accepts 0 or 1 and carries the count into the replay that follows.
* ``fe_ready`` falls at the first ``clk_fe`` edge after a reset is asserted,
  so the bench allows that one edge.
* The base sequence's configuration write changes NUM_RB and NUM_LAGS, so
  every burst after a core reset restarts the history whether or not the
  reset cleared it. Only bit 4 of STATUS in the register probe shows that the
  history was cleared.
* Whether a front-end reset counts a packet whose header was still in the FIFO
  is open, so fewer than 16 accepted words allow either count.
* The DROPPED field of the cancelled burst report after a front-end reset is
  not checked, because the order of the drop and the report is not stated.
* No bound is stated for ``fe_ready`` to rise after a reset. It is reported,
  and only the front-end watchdog limits it, which leaves mutant 91 uncaught.
* SYMBOL_CYCLES is bounded from below only, and the FILTER_CYCLES readback is
  masked and not compared with the bench's own ``filter_cycles``.
* Bits 47:32 of a readback are not stated and not checked.
* The DR-5 test at 2 lanes needs LANES changed in the package, which a bench
  run cannot do. For the same reason this bench never runs lanes of unequal
  load (LANES 3, 5 and 6), which leaves mutant 0 uncaught.
* The DR-1 check on matrix addresses and the 14-cycle loop bound are inside the
  solver and belong to RTL assertions, since the bench does not reach inside
  the design.
* A random start state comes from the simulator (random register contents in
  the netlist runs), not from the bench.
* The project's four-state check of the final netlist starts every register
  at X and fails: the reset bridge's ``core_ack`` and ``fe_stop`` have no
  unconditional reset, so they and every control output stay unknown after
  reset. Their settling from any known start state rests on the crossing
  unit's proofs and its random-start testbench.

Status
------

Each check above was seen to fail on a bad input, against a port-level
stand-in of the design that replays the expected files and was kept out of the
repository. The faults were a flipped coefficient bit, an early
``coef_last``, a changed readback bit outside and inside its mask, extra
readbacks and burst reports, a missing set, a valid that fell while stalled,
data that changed while stalled, ``fe_ready`` or ``rpt_valid`` high in
reset, counters left after a core reset, a stale FIFO word after a front-end
reset, a front-end reset that counted no drop, a cut table load left valid, a
slow design, a slow symbol, a lost readback, a design that stalls the front
end, one that crawls past the run budget, an unparsable case line and a
missing case folder. Every run also passed on that stand-in in both
simulators, except ``errors`` and ``cancel``, whose packet errors it does not
model.

Against the RTL as first committed, with stub units, every run fails at the
front-end watchdog because ``fe_ready`` stays low. With every unit in, all
twelve runs pass in ``signoff run signoff/hatvan_trs.toml --only bench``
(about 4 s of simulation together) and in the four-state simulator, whose
runner and name are in tools/. The checks added for the mutants were seen to
fail on the mutants listed in the section Mutants.

The 1 GHz grade uses the same bench, unchanged, with ``clk_core`` at
1.000 ns from the grade's design file (``design_1ghz.json``). In the grade's
sign-off (runs g02 to g04) all twelve runs passed on the RTL and on the
final netlist, the mutants were caught as at 900 MHz (27 of 30 in all logic,
18 of 20 in control, the same survivors), and the workload measured 14,904
cycles a symbol at LANES = 2 and a filter latency of 2,403 cycles. No run of
the bench failed at the grade's clock, so none is listed as a miss.
