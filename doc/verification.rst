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

The reference model writes four files for each case. Lines that start with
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
first ten runs use the case folder of the same name.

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

The pass criterion of every run is the same: all expected words arrive in
order, nothing else arrives, no protocol or reset check fails, no watchdog
fires and the run ends within its time budget. The workload run adds the
limits in the section Figures.

Reset run
---------

The resets case holds a base sequence (a table load, a configuration write and
two bursts of 20 RBs). The run repeats it around the resets below. Every reset
is held for exactly the minimum length. A replay of the whole base sequence
must give exactly the case's expected words. Where a replay is cut by a core
reset, the words that arrived before the reset must match the expected words
so far.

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
                           readback                 under the specification's 32,000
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

Gaps
----

These are not checked by the bench, or checked more loosely than they could
be, with the reason.

* The interface document does not say whether the packet tail that is
  discarded after a core reset counts in DROPPED. The plan says it does. The
  bench accepts 0 or 1 and carries the count into the replay that follows.
* The interface document says that ``fe_ready`` is low while either domain is
  in reset. The plan stops the FIFO's write side through a synchronized
  request, which leaves ``fe_ready`` high for a few ``clk_fe`` edges after
  ``rst_core_n`` falls. The bench holds to the interface document and allows
  one edge.
* Whether a front-end reset counts a packet whose header was still in the FIFO
  is open, so fewer than 16 accepted words allow either count.
* The DROPPED field of the cancelled burst report after a front-end reset is
  not checked, because the order of the drop and the report is not stated.
* No bound is stated for ``fe_ready`` to rise after a reset. It is reported,
  and only the front-end watchdog limits it.
* Bits 47:32 of a readback are not stated and not checked.
* The DR-5 test at 2 lanes needs LANES changed in the package, which a bench
  run cannot do.
* The DR-1 check on matrix addresses and the 14-cycle loop bound are inside the
  solver and belong to RTL assertions, since the bench does not reach inside
  the design.
* A random start state comes from the simulator (random register contents in
  the netlist runs), not from the bench.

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
front-end watchdog because ``fe_ready`` stays low. That is the expected result
until the units land. The four-state simulator that also runs this bench is
named in tools/.
