Front-end crossing
==================

``trs_fe_cdc`` carries the front-end stream from ``clk_fe`` into
``clk_core``. A word accepted at the front-end port passes an input register
and is written into an 8-entry FIFO of 98-bit words (96 data bits,
``fe_last`` and the first-beat mark). The FIFO is built from flip-flops,
written in ``clk_fe`` and read in ``clk_core`` through a multiplexer that the
core-side read pointer selects. Both pointers are 4-bit Gray codes and cross
through two-stage synchronizers (``trs_sync``). A reset bridge between the
two domains stops both sides after either reset and only then clears both
pointers, so the core never sees a pointer that jumps. The unit passes the
words unchanged and has no reference model of its own. The depth is the
parameter ``DEPTH``, 8 in the block, and the proofs also run it at 2 and 4.

Ports
-----

============= ===== ===== ========== ==========================================
Port          Dir   Width Clock      Meaning
============= ===== ===== ========== ==========================================
clk_fe        in    1                front-end clock
clk_core      in    1                core clock
rst_fe_n      in    1     clk_fe     front-end reset, synchronized, used
                                     synchronously
rst_core_n    in    1     clk_core   core reset, synchronized, used
                                     synchronously
test_enable   in    1                ``scan_en``, bypasses the unit's own reset
                                     synchronizer in scan shift
fe_valid      in    1     clk_fe     front-end word valid
fe_ready      out   1     clk_fe     front-end word accepted
fe_data       in    96    clk_fe     front-end word
fe_last       in    1     clk_fe     last word of a packet
out_valid     out   1     clk_core   word valid
out_ready     in    1     clk_core   word accepted
out_data      out   96    clk_core   word
out_last      out   1     clk_core   ``fe_last`` of the word
out_first     out   1     clk_core   first-beat mark of the word
out_abort     out   1     clk_core   pulse, a front-end reset cut the stream
============= ===== ===== ========== ==========================================

Every output is driven by a register. ``out_valid``, ``out_data``,
``out_last`` and ``out_first`` form a valid/ready stream. A word stays on the
outputs until it moves, except that ``out_valid`` falls without a transfer
when the core side learns of a reset (Reset bridge).

Registers
---------

================== ======== ===== ==============================================
Register           Clock    Reset Contents
================== ======== ===== ==============================================
fe_ready           clk_fe   0     room for the input register's word and one
                                  more
in_valid           clk_fe   0     input register holds a word
in_data, in_last,  clk_fe   none  the word, ``fe_last`` and its first-beat mark
in_first
first_next         clk_fe   1     the next accepted word is a first beat
write_pointer,     clk_fe   none  binary and Gray write pointer, cleared by the
write_gray                        bridge
memory             clk_fe   none  8 words of 98 bits
fe_state           clk_fe   see   front-end bridge state
                            below
fe_stop            clk_fe   see   stop request to the core side
                            below
fe_cut             clk_fe   1     the current sequence contains a front-end
                                  reset (held in FE_RELEASE_RESET)
read_pointer,      clk_core none  binary and Gray read pointer, cleared by the
read_gray                         bridge
out_valid          clk_core 0     output word valid
out_data,          clk_core none  output word
out_last,
out_first
core_ack           clk_core none  acknowledge of the stop request, held while
                                  the core is in reset
core_req           clk_core 1     the core was reset and waits for a sequence
core_cut           clk_core 1     the current sequence contains a core reset
abort_owed         clk_core 0     a front-end reset was seen in this sequence
out_abort          clk_core 0     abort pulse
================== ======== ===== ==============================================

The six synchronizers carry ``read_gray``, ``core_ack`` and ``core_req`` into
``clk_fe`` and ``write_gray``, ``fe_stop`` and ``fe_cut`` into ``clk_core``.
A seventh synchronizer, a ``trs_reset_sync`` clocked by ``clk_fe``, takes the
core reset into the front-end side. No register has an asynchronous reset
except the two stages of that reset synchronizer.

Write side
----------

A word moves at the front-end port in a cycle in which ``fe_valid`` and
``fe_ready`` are high, and enters the input register. In the next cycle it is
written into the entry that ``write_pointer`` selects, and both write
pointers advance at the same edge. ``fe_ready`` is computed one cycle ahead
from the fill seen by the front end,

``fill = write_pointer_next - read_pointer_fe``,

where ``read_pointer_fe`` is the synchronized Gray read pointer converted to
binary and ``write_pointer_next`` includes a write in the current cycle. A
stale read pointer only overstates the fill.

======================================= =======================================
Condition at the clk_fe edge            fe_ready after the edge
======================================= =======================================
either reset, or the bridge not running 0
a word accepted in this cycle           1 if ``fill`` is at most 6
no word accepted                        1 if ``fill`` is at most 7
======================================= =======================================

The input register's word and one more word therefore always have an entry.
With ``out_ready`` high, a word accepted at a ``clk_fe`` edge appears on
``out_valid`` after one more ``clk_fe`` edge and three to four ``clk_core``
edges.

Read side
---------

The core side compares ``read_gray`` with the synchronized ``write_gray``.
When they differ, the bridge is running and the output register is empty or
its word moves, the register loads the entry that ``read_pointer`` selects and
both read pointers advance. The FIFO words are read only under that
condition, which follows from the synchronized write pointer. One word can
leave every ``clk_core`` cycle.

First-beat mark
---------------

The front-end side marks the first word accepted after each word with
``fe_last`` and the first word accepted after its own reset. A core reset
alone does not change the mark, because the front end goes on with its
packet. The parser discards words after a core reset until a marked one
arrives.

Reset bridge
------------

Four signals carry the bridge between the domains. ``fe_stop`` asks the core
side to stop, ``core_ack`` answers it, ``core_req`` asks the front-end side
for a sequence after a core reset, and ``fe_cut`` tells the core side that a
front-end reset took part in the sequence. A sequence is a four-phase
handshake on ``fe_stop`` and ``core_ack``.

================= ======= ========================================================
State (clk_fe)    fe_stop Leaves when
================= ======= ========================================================
FE_RUN            0       ``core_req`` is seen (to FE_STOP)
FE_STOP           1       ``core_ack`` is seen, and the write pointers are cleared
                          (to FE_CLEAR)
FE_CLEAR          1       the read pointer is seen at 0 and ``core_req`` low (to
                          FE_RELEASE)
FE_RELEASE        0       ``core_ack`` is seen low, to FE_STOP if ``core_req`` is
                          seen, else to FE_RUN
FE_RELEASE_RESET  0       ``core_ack`` is seen low (to FE_STOP)
================= ======= ========================================================

A front-end reset holds the state at FE_STOP, or at FE_RELEASE_RESET when
``fe_stop`` was low and ``core_ack`` is still seen high. The write pointers
are cleared in FE_RELEASE_RESET as well, where they are already 0 except
after power-up. ``fe_ready`` can be high only in FE_RUN.

============= ======== ======== =================================================
State         core_ack core_req Core side
(clk_core)
============= ======== ======== =================================================
run           0        0        reads the FIFO
stopped       1        0        reads nothing, ``out_valid`` low
requesting    either   1        reads nothing, ``out_valid`` low
============= ======== ======== =================================================

``core_ack`` rises when ``fe_stop`` is seen high and the core is not in reset.
It falls when ``fe_stop`` is seen low, the synchronized write pointer is 0 and
the core is not in reset. It has no reset and holds its value during a core
reset. ``read_pointer`` is cleared in every cycle in which ``fe_stop`` is seen
high. ``core_req`` is set by the core reset and cleared when ``fe_stop`` is
seen high after the reset.

These rules keep the sequence safe whatever the two clocks and resets do:

* ``fe_stop`` rises only after ``core_ack`` has been seen low since the last
  sequence, so the front end cannot take an acknowledge of an earlier
  sequence for the new request.
* Each side clears its pointer only while both sides are stopped. The front
  end stops writing before it raises ``fe_stop``, and the core stops reading
  in the cycle in which it sees it.
* Each side resumes only after it has seen the other side's pointer at 0, so
  a pointer that changed several bits at once is never compared while running.
* ``core_ack`` is never forced by the core reset. A reset value would end a
  sequence that the front end is still in (the copy ``ack_reset`` under Fault
  copies).

Front-end reset alone
   ``fe_ready`` falls at the first ``clk_fe`` edge of the reset. Words already
   in the FIFO can still leave until the core side sees ``fe_stop``. From then
   on ``out_valid`` is low and the word in the output register is dropped.
   ``out_abort`` is high for one ``clk_core`` cycle, the first in which
   ``core_ack`` is low again, before any word that the front end offers after
   the reset. The FIFO is empty afterwards.

Core reset alone
   The unit's own reset synchronizer takes ``rst_core_n`` into ``clk_fe``, so
   ``fe_ready`` falls at the first ``clk_fe`` edge of the core reset. The core
   side reads nothing from the first ``clk_core`` edge of the reset, and
   ``core_req`` starts a sequence that ends after the reset. No word accepted
   before ``fe_ready`` fell leaves the unit, and no abort is sent.

Both resets
   As a core reset. A front-end reset that falls into a sequence in which the
   core was reset gives no abort, because no word has left since the core
   reset and no packet can be open.

A front-end reset that comes while a sequence is running, before ``fe_ready``
has risen again, joins that sequence and shares its pulse. One that comes
while ``fe_stop`` is being withdrawn starts a sequence of its own after the
first one ends, and each sends its pulse. ``out_abort`` is also sent when no
packet is open, and the parser then ignores it.

At power-up both resets are asserted for at least the minimum length of the
interface document (Resets), 4 cycles of ``clk_fe``. That flushes the
synchronizers, whose power-up state is arbitrary, before either side acts on
them. The first sequence then clears both pointers, and no abort is sent
because the core was in reset. ``core_ack`` and ``fe_stop`` have no
unconditional reset, so a four-state simulation from all-X cannot resolve
them: each side's reset branch chooses by the other's value. They stay
unknown after reset, and through ``out_valid`` so do ``fe_ready`` and every
control output of the coefficient and report streams. The four-state check of
the final netlist starts every register at X and forces none, so it fails on
this bridge. A four-state simulation of the block must set
``u_fe_cdc.core_ack`` and ``u_fe_cdc.fe_stop`` to known values.

The longest recovery comes when a core reset ends while the front end waits
in FE_RELEASE for the acknowledge of an earlier sequence to fall. A crossing
is seen within three edges of the receiving clock (one to reach the first
stage, one more if it resolves late, one for the second stage), and each step
acts at the edge after its input is seen. From the release of the core reset,
``core_ack`` falls within 4 ``clk_core`` cycles (two of them in the reset
synchronizer), the front end sees it and moves to FE_STOP within 4 ``clk_fe``
cycles, ``core_ack`` rises within 4 ``clk_core`` cycles, the front end enters
FE_CLEAR within 4 ``clk_fe`` cycles and FE_RELEASE one cycle later, ``core_ack``
falls within 4 ``clk_core`` cycles, and the front end enters FE_RUN with
``fe_ready`` high within 4 ``clk_fe`` cycles. That is 13 ``clk_fe`` and 12
``clk_core`` cycles, 39.8 ns or 19.6 ``clk_fe`` cycles at the rated clocks, so
``fe_ready`` is high within 20 ``clk_fe`` cycles of the later release
(Interface, Resets). A front-end reset that waits in FE_RELEASE_RESET takes at
most 9 ``clk_fe`` and 12 ``clk_core`` cycles by the same count, and a reset
that finds the bridge running 9 ``clk_fe`` and 8 ``clk_core`` cycles.

In the testbench runs of commit ``777b4e3`` (seeds 1 to 6), ``fe_ready`` rose
again at most 13 ``clk_fe`` cycles after both synchronized resets had ended,
and at most 20 cycles with the random wire delay and late resolution.

Crossings
---------

=================================== =========== ===============================
From                                Into        Scheme
=================================== =========== ===============================
``write_gray[3:0]``                 clk_core    synchronizer, Gray coded
``fe_stop``, ``fe_cut``             clk_core    synchronizer
``read_gray[3:0]``                  clk_fe      synchronizer, Gray coded
``core_ack``, ``core_req``          clk_fe      synchronizer
``memory`` to ``out_data``,         clk_core    qualified by the synchronized
``out_last``, ``out_first``                     ``write_gray``
``rst_core_n`` to                   clk_fe      reset synchronizer, asserted
``u_core_reset_fe``                             at once, released after two
                                                ``clk_fe`` edges
=================================== =========== ===============================

The synchronizer stages are separate registers (``sync_first`` and
``sync_second`` in ``trs_sync``), and each first stage feeds only its second
stage. The bridge does not rely on any relation between the delays of
different crossings. Each side waits for the pointer value it needs, and
every other step is a handshake.

Each class of crossing path has a bound of its own, derived below with
Tc = 1,111 ps for ``clk_core`` and Tf = 2,034.5 ps for
``clk_fe``.

Gray pointers
   A pointer changes at most once a period of its launching clock, and a
   first stage must never sample two of its bits in transition. The arrivals
   of the bits, with the spread of their launching clock pins, must therefore
   lie within one launching period. The synchronizer model of the proofs
   also takes a changed bit at the first or the second capture edge, which
   holds only for a delay under one capture period. The bound is the shorter
   period, Tc, in both directions.

Bridge flags
   Each flag is a level that holds until the far side answers with its own
   flag, so a late flag only delays the handshake. The proofs allow that
   delay up to one capture period: Tf into ``clk_fe`` and
   Tc into ``clk_core``.

FIFO words
   A word is written at the ``clk_fe`` edge that advances ``write_gray``.
   The first stage of ``u_write_gray_sync`` can take the new pointer at the
   first ``clk_core`` edge after that, the second stage one period later,
   and the output register captures the word at the next edge, when the
   read that the new pointer allows takes place. A word therefore has at
   least 2 Tc = 2,222 ps from its write to its first capture.

Reset synchronizers
   A reset is asserted asynchronously, with no bound. Its release reaches
   both stages of a synchronizer, and the second stage must leave reset
   before the first can pass it a 1, which is one period of the
   synchronizer's clock after the release reaches the first. The release
   paths are bounded by that period: Tc for ``u_core_reset``,
   Tf for ``u_fe_reset`` and for ``u_core_reset_fe``, which takes
   the synchronized core reset into ``clk_fe``.

Every class is held to half of its bound by ``set_max_delay
-ignore_clock_latency``, and has ``set_false_path -hold``. The other half
covers the spread of the clock pins within a domain and the setup time.

=============================== ================ ============ ============
Class                           Endpoints        Bound        Constraint
=============================== ================ ============ ============
Gray pointers, both directions  ``sync_first``   1,111 ps     555.5 ps
                                of the pointers
Flags into ``clk_fe``           ``sync_first``   2,034.5 ps   1,017.25 ps
                                of ``core_ack``,
                                ``core_req``
Flags into ``clk_core``         ``sync_first``   1,111 ps     555.5 ps
                                of ``fe_stop``,
                                ``fe_cut``
FIFO words                      ``out_data``,    2,222 ps     1,111 ps
                                ``out_first``,
                                ``out_last``
``rst_core_n``                  ``u_core_reset`` 1,111 ps     555.5 ps
``rst_fe_n``                    ``u_fe_reset``   2,034.5 ps   1,017.25 ps
``u_core_reset.stage2``         ``u_core_reset_  2,034.5 ps   1,017.25 ps
                                fe``
=============================== ================ ============ ============

The constraints are in ``constraints/hatvan_trs_crossings.sdc`` for the
pointers, flags and words, which both modes read, and in the file of each
mode for the resets. In scan shift both clocks run at the tester's 10 ns, so
the same rules give 5,000 ps for pointers and flags and 10,000 ps for words.
``rst_core_n`` then reaches the ``clk_fe`` registers past the synchronizers
and is bounded at one tester cycle, since the tester holds it through the
shift. A path between the clocks outside these classes has no exception and
is timed as a synchronous path.

The layout is timed with ``scan_en`` free (``flow/layout_modes.tcl``). The
bypass of ``u_core_reset_fe`` follows ``scan_en``, so there the synchronized
core reset also reaches ``fe_ready`` past that synchronizer, a path of no
mode. The layout gives it the reset bound of 1,017.25 ps.

Timing
------

On the core side the longest path runs from the synchronized write pointer
through a 4-bit Gray compare, the read enable and its fan-out to the 98
enables of the output register. The read multiplexer is selected by
``read_pointer`` directly from its register. On the front-end side
``fe_valid`` (915 ps input budget) passes two gates to ``fe_ready`` and the
input register's enable, and the fill is computed from registers in the same
cycle.

A trial synthesis of the unit alone against the slow-corner RVT and LVT
libraries (commit ``8230568``, not part of the flow, with 300 ps assumed on
``out_ready``, ``out_*`` and the resets) gave 3,553 cells, of them 1,035
registers, and 525 um2. By its estimate of the layout it met the 1,111 ps
clock with 49 ps to spare. The latest path ran from ``rst_core_n`` to the
enable of ``out_data``.

Verification
------------

``tests/unit/cdc/run.sh`` runs the unit testbench in Verilator for seeds 1 to
6 with two builds, then the eight proof tasks and the reach run below. It prints
``N passed, N failed`` and exits non-zero on a miss. ``--no-proof`` leaves the
formal runs out and says so, and ``--mutants`` adds the fault copies below.
The proof tasks take up to an hour each.

The testbench uses the specified clock periods with a random phase per seed,
the two reset synchronizers of the top level, and words that carry a sequence
number in their low 32 bits. One build uses ``trs_sync`` as it is. The other
replaces it with a model in which every change reaches the first stage after
a wire delay of 0 to 2.0 ns, mostly at either extreme, and then resolves to
the old value for one edge at random, as a metastable stage can. The
testbench runs random traffic and back-pressure, a full-rate stream, the
drained FIFO with both pointers at entry 5 followed by a front-end reset,
each kind of reset (front end, core, both in either order) at 40 points
0.4 ns apart after a word is accepted, a second reset of each kind in each
state of the bridge sequence, 20 isolated front-end resets and 60 random
resets of random length, some in close succession. Every reset is at least
the minimum length, and a third of them exactly that.

==================================== ==========================================
Check                                Rule
==================================== ==========================================
order and integrity                  every word that leaves was accepted, in
                                     order, with its data, ``out_last`` and
                                     ``out_first`` unchanged
no loss                              a word that does not leave was accepted
                                     before ``fe_ready`` fell for a reset
no stale word                        nothing accepted before a core reset
                                     leaves after it, and nothing accepted
                                     before a front-end reset leaves after
                                     its abort
abort needed                         once a word has left, a front-end reset
                                     is answered by ``out_abort`` before any
                                     later word, unless the core is reset
no spurious abort                    every abort answers a front-end reset
                                     that no other abort answered
one abort each                       20 isolated front-end resets give 20
                                     aborts
``fe_ready`` in reset                low from the second ``clk_fe`` edge of
                                     either reset
``fe_ready`` after reset             rises within 200 ``clk_fe`` cycles of the
                                     end of the resets
held word                            unchanged until it moves, unless a reset
                                     is being handled
``out_valid`` after a stop           low from the cycle after the core side
                                     saw ``fe_stop`` (the only check that
                                     looks inside the unit)
full rate                            no back-pressure on a full-rate stream
                                     with ``out_ready`` high (plain build)
unknown outputs                      ``fe_ready``, ``out_valid`` and
                                     ``out_abort`` never unknown after the
                                     resets acted, nor the word while valid
                                     (four-state runs only)
==================================== ==========================================

On commit ``777b4e3`` both builds passed for seeds 1 to 6 (``run.sh
--no-proof``, 25 seconds). Each seed moved about 14,500 words through about
270 front-end resets. The plain build also passed in the four-state simulator
for seeds 1 to 3, by hand and outside ``run.sh``. Its unknown-output check
was seen to fail there on a copy whose ``out_abort`` had no reset.

The proofs (``tests/unit/cdc/trs_fe_cdc.sby``, abc pdr) run the unit with
both clocks free and a synchronizer model whose first stage may resolve each
changed bit one edge late. They assume one or two ``clk_core`` edges between
two ``clk_fe`` edges, as the two frequencies give, and both resets asserted at
power-up for 4 ``clk_fe`` edges and 7 ``clk_core`` edges after the other
clock's first edge. Later resets may be as short as one edge, which is
shorter than the specification allows. The harness marks two words, A and
then B, and the checks fall into six groups, each proved as a task of its
own. ``DEPTH`` is the FIFO depth that the task sets.

============ ===== ============================================================
Task         DEPTH Proved
============ ===== ============================================================
stale        4     A never leaves after a core reset that followed its
                   acceptance, nor after the abort of a front-end reset that
                   followed it
duplicates   4     A and B each leave at most once, and only after acceptance
order        2     A never leaves after B, and B leaves only after A unless a
                   reset came in between or A was accepted in the four
                   ``clk_fe`` edges in which a core reset reaches the front end
aborts       2     B accepted after a front-end reset that followed A's
                   departure leaves only after an abort, unless the core was
                   reset, and no abort comes without a front-end reset to
                   answer
ready        2     ``fe_ready`` is low after each front-end reset edge
held         2     a held word stays until it moves unless a front-end reset
                   cut it
============ ===== ============================================================

The bridge does not depend on the depth, which sets only the pointer width and
the ``fe_ready`` limits, and the testbench runs the depth of 8. The task
``reach`` (abc bmc3) must find a trace in which B leaves after a front-end
reset that an abort answered, which shows that the assumptions leave resets,
aborts and later words possible. The model has no wire delay beyond the late
edge, and the proofs do not show that a sequence ends, which the testbench
checks.

The runs below were made on the RTL of commit ``8230568``, which the later
commits leave unchanged. Each task was run on its own with ``sby -f
trs_fe_cdc.sby TASK``, as ``run.sh`` runs it, but not in one ``run.sh`` run.
The ``stale`` and ``duplicates`` runs used the task file before ``stream``
was split into ``ready`` and ``held``, with the same checks in those tasks.

============ ===== ============================== ============================
Task         DEPTH Result                         Seen to fail on
============ ===== ============================== ============================
stale        4     proved in 7 minutes            ``no_release_reset``
duplicates   4     proved in 59 minutes           ``ack_reset``
order        2     proved in 14 minutes           ``overfill``
aborts       2     proved in 19 minutes           ``stale_cut``
ready        2     proved in under a second       ``ready_in_reset``
held         2     undecided after 60 minutes     ``overwrite_held``
reach        4     trace found at step 70 in one  \-
                   minute
============ ===== ============================== ============================

Runs that did not finish: all checks together at the depth of 8 (3 of 12
assertions proved when stopped after 60 minutes), ``stale`` at the depth of 8
(stopped after 20 minutes), ``order`` at the depth of 4 and ``ready`` and
``held`` together at the depth of 2 (each stopped after 60 minutes). These,
and ``held`` above, count as undecided, not as passed, so ``run.sh`` fails on
``held`` until that proof closes. The testbench checks the held word in every
run.

At RTL freeze every task was run again on the same RTL, each under a 60-minute
limit while layout and sign-off runs shared the machine. ``stale`` (4
minutes), ``aborts`` (7 minutes), ``ready`` (under a second) and ``order`` (47
minutes) were proved again and ``reach`` found its trace. ``duplicates`` was
undecided after 60 minutes in two runs, against 59 minutes when it was proved,
and ``held`` again after 60 minutes, so both stand as undecided for the frozen
RTL.

Both checks are proved at the built depth of 8 by the tasks ``held_depth8``
and ``duplicates_depth8``. Each asserts, together with its check, lemmas on
the same model under the defines ``LEMMA_BRIDGE``, ``LEMMA_CREDIT``,
``LEMMA_POINTERS`` and ``LEMMA_DATA`` of ``cdc_formal.sv``. The lemmas cover
the bridge's state machine, the stop and acknowledge handshake through each
synchronizer stage, the abort credit, the pointers and their Gray codes, the
fill limit and the copies of the marked words. abc proves the OR of all
assertions as one property (``orpos; pdr``), so no lemma is assumed. Taken
one at a time, pdr left 3 of 83 assertions of ``duplicates_depth8`` open
after 26 minutes. The fill lemma bounds the accepted words by the read
pointer that the front end sampled two ``clk_fe`` edges earlier, because
late bits can put its latest sample up to three steps ahead of the pointer.
Every one of the 85 lemma assertions was seen to fail on at least one of 49
broken copies: 56 on a copy of the RTL, the others, which describe the
synchronizer model or the harness, on a copy of those.

============================ ===== ============================= ==============
Task                         DEPTH Result                        PDR frames
============================ ===== ============================= ==============
``held_depth8``              8     proved in 17 to 24 s          49
``duplicates_depth8``        8     proved in 451 to 768 s        79 to 81
============================ ===== ============================= ==============

The lemma-free tasks ``held`` and ``duplicates`` stay in ``run.sh`` at their
depths of 2 and 4 and stay undecided within their hour, so ``run.sh`` with
the proofs still fails on them. The proofs hold only under the model's
one-edge late resolution, which the crossing constraints keep true (section
Crossings), and its ratio of one or two ``clk_core`` edges per ``clk_fe``
cycle, which the two frequencies give.

The fault copies in the last column were checked with all checks together in
the mutant run, except three that were checked by hand: ``ready_in_reset``
with the task ``ready``, and ``overfill`` and ``overwrite_held`` with a
bounded search (abc bmc3, depth 120) of their task's checks.

Fault copies
------------

``tests/unit/cdc/mutants.py`` writes each broken copy under
``build/cdc/mutants``, and ``run.sh --mutants`` runs both testbench builds on
each. A copy that both builds pass then goes to the task ``all`` (every check
together, ``DEPTH`` 4, 20 minutes at most).

The run of ``run.sh --only-mutants`` on commit ``777b4e3`` gave the results
below, with the testbench first and the proof of all checks for the copies
that the testbench passed. The summary line of that run was lost, because the
script was edited while it ran. ``run.sh --no-proof --only-mutants`` on commit
``82a70f3`` then gave 10 copies rejected by the testbench and 6 not, the same
split as below, with ``overwrite_held`` added.

=================== ============================================ ==============================
Copy                Fault                                        Result
=================== ============================================ ==============================
naive_clear         write pointer cleared at once by the         word repeated (testbench)
                    front-end reset, the drained-FIFO case
no_write_zero_wait  core resumes without seeing the cleared      not caught, proof undecided
                    write pointer
no_read_zero_wait   front end releases without seeing the        not caught, proof undecided
                    cleared read pointer
no_release_reset    stop request raised again while the last     word after its abort (proof,
                    acknowledge is high                          stale)
ack_reset           acknowledge cleared by the core reset        word left twice (proof,
                                                                 duplicates)
abort_never         no abort                                     word before abort (testbench)
abort_always        abort at every release                       abort without reset (testbench)
first_after_reset   no first-beat mark after a front-end reset   first mark (testbench)
overfill            ``fe_ready`` ignores the input register      word lost (testbench)
keep_valid_on_stop  ``out_valid`` kept after the stop is seen    ``out_valid`` check (testbench)
ready_in_reset      ``fe_ready`` not cleared by the reset        ``fe_ready`` check (testbench)
core_reset_late     ``fe_ready`` ignores the unit's copy of the  ``fe_ready`` check (testbench)
                    core reset
overwrite_held      output register reloaded while its word      held word changed (testbench)
                    waits
binary_pointer      write pointer crosses in binary              word repeated (testbench)
read_while_stopping core reads in the cycle it sees the stop     not caught, proof undecided
stale_cut           cut mark cleared only in FE_RUN              abort without reset (proof, aborts)
=================== ============================================ ==============================

The copies that nothing caught stay listed as misses. ``no_write_zero_wait``
and ``no_read_zero_wait`` remove the waits for the cleared pointers. The write
pointer is cleared at least one ``clk_fe`` edge before ``fe_stop`` falls, and
the read pointer in the same ``clk_core`` edge in which ``core_ack`` rises,
so within the crossing bound each wait only guards against a skew of more
than one edge between two crossings. No test here produces such a skew, and
the waits stay in the RTL. ``read_while_stopping`` starts a read in the cycle
in which the stop request is seen, and that read is overridden in the same
cycle by the pointer clear and by ``out_valid`` falling, so it has no effect
at the ports. Its 20-minute proof was undecided, and it has not been proved
equivalent.

With the depth-8 lemmas, abc pdr proved each of the 88 assertions of the
checks ``held`` and ``duplicates`` and the lemmas on each of the three copies
(192 to 232 s a copy, one property at a time), so none of them breaks those
two checks at the built depth. Whether they break ``stale``, ``order`` or
``aborts`` at that depth was not run.

Verification at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

The 1 GHz grade runs ``clk_core`` at 1,000 ps with ``clk_fe`` unchanged at
2,034.5 ps. The RTL is the same for both grades. The harness takes the clock
ratio as two parameters of ``cdc_formal``: ``CORE_EDGES_MIN``, the fewest
``clk_core`` edges strictly between two ``clk_fe`` edges, and
``CORE_EDGES_MAX``, the most. A ``clk_core`` edge in the same step as the
later ``clk_fe`` edge counts toward the maximum only.

===== ======== ======= ======================= ====================
Grade Tc       Tf / Tc clk_core edges per      Tasks assume
                       clk_fe cycle
===== ======== ======= ======================= ====================
900   1,111 ps 1.83    1 or 2                  1 to 2 (defaults)
1 GHz 1,000 ps 2.03    2 or 3                  1 to 3
===== ======== ======= ======================= ====================

At 1 GHz a ``clk_fe`` cycle is only 34.5 ps longer than two ``clk_core``
cycles, less than the 60 ps of setup uncertainty on ``clk_fe``. The 1 GHz
tasks therefore keep the minimum at one edge rather than two, and also cover
the 900 MHz ratio.

Every part of the harness that counted on one or two edges follows
``CORE_EDGES_MAX``:

* The edge counter is wide enough for the maximum, and the harness lemma
  bounds it by ``CORE_EDGES_MAX``.
* The fill lemma bounds the read pointer's lead over the last ``clk_fe``
  sample by the edges counted since that sample, plus one for an edge in the
  same step. This bound already followed the counter.
* Between two ``clk_fe`` samples the read pointer advances by at most
  ``CORE_EDGES_MAX`` + 1 words, 3 at 900 MHz and 4 at 1 GHz.
* Core reset starts are counted modulo 4 at 1 GHz, where the 900 MHz harness
  kept a toggle. With three edges in a ``clk_fe`` cycle, two core resets of one
  edge each can begin and end between two ``clk_fe`` edges, and the toggle
  then shows no change. Before this change ``order_1ghz`` failed at step 106
  on that case. The word was dropped within the four ``clk_fe`` edges after a
  core reset, as the section Reset bridge allows, but the harness had not
  marked it.

The power-up assumption of 4 ``clk_fe`` edges and 7 ``clk_core`` edges still
holds, because the minimum reset of 8.2 ns spans 8 ``clk_core`` cycles at
1 GHz. With the default parameters, yosys writes exactly the same AIGER model
as before for all ten 900 MHz tasks.

The depth and latency figures of the sections Write side and Read side hold
at 1 GHz. A word still appears after one more ``clk_fe`` edge and three to
four ``clk_core`` edges, which now take 3 to 4 ns. The read side does not
limit the rate, since the core can take a word at every edge. Between two
``clk_fe`` samples the read pointer can now move by up to four. A correct
Gray sample is still a past value of the pointer and only overstates the
fill. The synchronizer model of the proofs is harsher, because every bit that
changed since the last ``clk_fe`` edge may resolve late. A sample can
therefore mix two values up to four steps apart. Even so, the fill lemma
holds at the depth of 8 in ``duplicates_depth8_1ghz``, so the accepted words
and any word granted at the next edge never exceed ``DEPTH`` words beyond the
read pointer sampled two edges earlier.

The 1 GHz tasks are in the same task file with the suffix ``_1ghz``. ``run.sh
--grade 1ghz --jobs 3`` of 2026-12-25 ran them on the RTL of commit
``a343532``, three at a time, each with a 25-minute limit, on a shared
machine. It gave 9 passed and 1 failed. The same ``order_1ghz`` task was
then run alone with ``sby`` (on the harness of commit f664c0d, with two
sign-off runs on the machine) and was proved in 1,011 s. ``run.sh`` now gives
each 1 GHz task an hour, as it gives the 900 MHz tasks, and ``run.sh --grade
1ghz --jobs 2`` on the harness of commit 801fdee gave 10 passed and 0
failed: ``stale_1ghz`` in 216 s, ``order_1ghz`` in 963 s, ``aborts_1ghz`` in 878 s, ``ready_1ghz``
at once, ``held_depth8_1ghz`` in 13 s and ``duplicates_depth8_1ghz`` in 422 s,
both traces found, and the two bench builds passed their six seeds at
1,000 ps.

========================== ===== ================ ===============================
Task                       DEPTH Engine           Result
========================== ===== ================ ===============================
``stale_1ghz``             4     abc pdr          proved in 179 s
``order_1ghz``             2     abc pdr          undecided at the 25-minute
                                                  limit (frame 61); proved in
                                                  1,011 s when run alone
``aborts_1ghz``            2     abc pdr          proved in 496 s
``ready_1ghz``             2     abc pdr          proved in under a second
``held_depth8_1ghz``       8     abc orpos; pdr   proved in 14 s (frame 39)
``duplicates_depth8_1ghz`` 8     abc orpos; pdr   proved in 425 s (frame 79)
``reach_1ghz``             4     abc bmc3         trace found at step 70 in 36 s
``ratio_1ghz``             4     abc bmc3         trace found at step 42 in 9 s
========================== ===== ================ ===============================

``ratio_1ghz`` must find a trace in which a word leaves at the third
``clk_core`` edge of a ``clk_fe`` cycle, which shows that the assumptions
allow that case while words move. In the first ``run.sh``
``order_1ghz`` counted as undecided, not as passed; with an hour it was
proved in both later runs. The order check at the depth of 8 with
all four lemma groups (``abc orpos; pdr``) was also undecided after 25
minutes, in a run by hand that is not a task. The lemma-free
``held`` and ``duplicates`` tasks have no 1 GHz version, because at 900 MHz
they stay undecided within the hour. Their checks are proved at 1 GHz at the
depth of 8 with the lemmas.

Two lemmas were changed, and each was seen to fail on a harness copy whose
ratio assumption allows four ``clk_core`` edges while the lemmas stay at
three. The edge-count bound failed at step 14 (smtbmc with Yices, the
``duplicates_depth8_1ghz`` setup). The read pointer's step bound failed at
step 55 (abc bmc3), on the same copy with every other assertion removed.
``held_depth8`` at 900 MHz was proved again afterwards in 13 s (frame 38).

In the same run both testbench builds passed seeds 1 to 6 with ``clk_core``
at 1,000 ps (``+core_period_ps=1000``). Without the plusarg the testbench runs
at 1,111 ps, as before.

==================== ========================== ===============================
Build                Full-rate stream           Longest release after the
                                                resets
==================== ========================== ===============================
plain synchronizers  ``fe_ready`` never low     13 ``clk_fe`` cycles
wire delay and late  ``fe_ready`` low in 117 to 17 to 20 ``clk_fe`` cycles
resolution           138 of 2,000 cycles
==================== ========================== ===============================

Each seed moved about 13,000 to 14,200 words through 267 to 279 front-end
resets.

``run.sh --only-mutants --no-proof --grade 1ghz`` of 2026-12-25 ran both
builds at 1,000 ps on every fault copy. It rejected 10 copies and passed 6,
the same split as at 900 MHz. The six copies were then run by hand against
the 1 GHz tasks:

======================= ========================== ============================
Copy                    Task                       Result
======================= ========================== ============================
``no_release_reset``    ``stale_1ghz``             fails at step 47 (word after
                                                   its abort)
``stale_cut``           ``aborts_1ghz``            fails at step 59 (abort
                                                   without reset)
``ack_reset``           ``duplicates_depth8_1ghz`` fails at step 18, on the
                                                   stop and acknowledge
                                                   handshake lemma
``no_write_zero_wait``  ``held_depth8_1ghz``,      both proved (12 s and 415 s)
                        ``duplicates_depth8_1ghz``
``no_read_zero_wait``   ``held_depth8_1ghz``,      both proved (12 s and 425 s)
                        ``duplicates_depth8_1ghz``
``read_while_stopping`` ``held_depth8_1ghz``,      both proved (14 s and 397 s)
                        ``duplicates_depth8_1ghz``
======================= ========================== ============================

No test rejects at 1 GHz the three copies that survive at 900 MHz, so they
stay listed as misses. ``ack_reset`` is caught by a lemma rather than by the
duplicates check itself. The fault copies were not run against
``order_1ghz`` or ``ready_1ghz``.

Limits and open points
----------------------

* ``fe_ready`` is a register, so it is still high in the ``clk_fe`` cycle in
  which a core reset is asserted. A word that moves in that cycle is
  discarded. From the second edge on ``fe_ready`` is low.
* Eight entries cover the pointer round trip only when the crossing wires are
  short. With up to 2.0 ns on every crossing and late resolution, a full-rate
  stream saw ``fe_ready`` low in 144 to 160 of 2,000 ``clk_fe`` cycles. The
  testbench fails on any back-pressure in the plain build only. The layout
  holds the pointers to 555.5 ps (500 ps in the 1 GHz grade) and the flags to
  at most 1,017.25 ps (section Crossings), well inside that case.
* Front-end resets that fall into one clear sequence share one
  ``out_abort``, and a pulse is also sent when no packet is open. The parser
  must count a dropped packet only when one is open.
* ``rst_core_n`` is both a synchronous reset in ``clk_core`` and the
  asynchronous reset of ``u_core_reset_fe``, which lint reports.
* ``held`` and ``duplicates`` are proved at the built depth of 8 with their
  lemmas; ``stale``, ``order``, ``aborts`` and ``ready`` are proved at a
  depth of 2 or 4 only. The proofs do not show that a sequence ends, and they
  allow no more than one late edge on a crossing.
* At the 1 GHz grade's clock ratio ``order_1ghz`` takes 16 to 17 minutes
  and stayed undecided within 25 minutes on a loaded machine; its time
  depends on the load (section Verification at 1 GHz).
* Not run for this unit: gate-level simulation, coverage, and timing of the
  crossing constraints, which wait for the first layout.
