Verification plan
=================

You verify Siquijor-SOS with a self-checking SystemVerilog testbench
(``tb/sos_tb.sv``) that drives every port, models both decoders and the
detector, and compares every main-clock output in every cycle with a
scoreboard that follows ``doc/interface.rst``. The Python reference model
(``model/sos_model.py``) implements the same rules and runs the same decoder
models, so it gives the expected throughput for each window depth and revision.

Scoreboard
----------

The scoreboard keeps the sweep counters, trackers, write-back buffers,
collision entries and occupancy counts of the active set, and from them
predicts both readys of each side for the next cycle. It applies the window
rule with the row as the first side, except in the cycle after one in which
``row_rq_ready`` was 1 and ``row_rq_valid`` was 0. In that cycle the column is
checked first and the row gives way. The depth is the testbench parameter
``WIN_DEPTH`` (5, as in the design), and the depth-2 build overrides the
design and the testbench together.

``rd_data``, ``rd_idx``, ``hd_data`` and ``hd_last`` are compared in every
cycle, not only while their valid is 1. They must hold their last values
between transfers and read 0 after ``rst_n``.

The readout is modelled with its limit of eight beats issued and not yet
taken, counted over all sets. A swap is accepted only in a cycle after the one
in which the active set's last write-back was issued.

Decoder models
--------------

Both the testbench and the reference model use these decoder models. They
behave like real decoders in the ways that matter to the block. They request
reads as fast as the block takes them, they need a whole codeword before they
write back, and they write back a fixed number of cycles after the last read
data of the codeword.

Requests
  ``rq_valid`` is 1 in every cycle, except in the pauses and random gaps that
  a run sets.

Codewords
  A row codeword is the two reads of one row (positions 2r and 2r + 1). A
  column codeword is the 16 reads of one segment (positions 16g to 16g + 15).
  The codeword is complete in the cycle d in which the data of its last read
  arrive (``rd_valid``).

Write-backs
  The write-backs of a codeword become eligible in cycle d + L, where L is 8
  for the row decoder, 8 for the column decoder of the current drive format
  and 24 for the column decoder of the next format. ``wb_valid`` is 1 in a
  cycle when the oldest write-back not yet accepted is eligible, and
  ``wb_data`` holds it. Write-backs are given in read order.

Decoding
  The written value is the read value plus a small step, saturated to -8 and
  +7, value by value: sat(v + ((r + 2c) mod 7) - 3) for the row decoder and
  sat(v + ((2r + c) mod 7) - 3) for the column decoder, where (r, c) is the
  value's place in the data set. The steps differ between the decoders and
  between places, so a value written to a wrong place, a lost update or a
  wrong merge changes the data.

Detector model
  The detector sends a configuration word, then data sets back to back with
  ``det_valid`` at 1 in every ``chan_clk`` cycle (the top rate), unless a run
  says otherwise. The soft values of data set m are pseudo-random, from a
  generator seeded by m.

Pauses
------

A row pause stops the row's requests for 600 cycles after a chosen read and
also holds the write-backs of the row's last codeword until the pause ends, so
the column meets that row's entries again in its next iteration. A column
pause stops the column's requests for 600 cycles at a segment end. Its
write-backs go on.

The hand-over case of the window rule needs the row's raised ready to claim a
word that the column reads next, in a bank whose window is full. It is set up
at the start of set 1 in ``test=pause``. The column reads segment 0 and
blocks 0 to R - 1 of segment 1 alone (R = (``WIN_DEPTH`` - 1) / 2) and then
stops with its write-backs held. The row then reads rows 0 to 8R + 6, which
leaves 2R + 1 entries in the bank of word (8R + 7, 1) and 2R in the bank that
the row needs next. Because this fills the shared word's bank exactly, the
set-up needs an odd depth. Whenever the scoreboard predicts a raised row ready
with a shared word in a full bank, the row decoder drops ``row_rq_valid`` for
12 cycles, and ``col_rq_ready`` must rise in the next cycle. The run prints
each hand-over that it sees and fails if it sees none.

Resets
------

After ``chan_rst_n`` rises, ``det_ready`` must stay 0 for 14 ``chan_clk``
edges: two for the reset synchronizer, eight with the acknowledge held low,
and four for the answer to the main side's request. After ``rst_n`` falls,
beats may be taken for up to three ``chan_clk`` edges. They are counted and
then discarded with the data set being filled. After ``rst_n`` rises, no
beat may be taken at the first 13 ``chan_clk`` edges, because the main side
waits at least eight ``chan_clk`` cycles before it raises its request, the
channel side sees the request two edges later, and it puts the held word in
three edges after that.

Once ``det_ready`` has risen, it may fall again only within four ``chan_clk``
edges of an ``rst_n`` fall, while ``chan_rst_n`` is low, or once the FIFO can
be full, that is, after 15 beats since the rise (the held configuration word
takes the sixteenth place). Any other fall fails the run.

An ``rst_n`` pulse shorter than a ``clk`` cycle falls 0.5 ns after a rising
edge and rises 3 ns later. The scoreboard treats every cycle in which
``rst_n`` was low at any time as a reset cycle, and the trace shows ``rst_n``
as 0 in it.

In ``test=rst_main``, ``test_mode`` is raised for 10 cycles while ``rst_n``
is low and ``chan_rst_n`` is high (``scan_en`` stays 0). The reset bypass
hands the channel side its own reset pin, which is inactive, so the held
configuration must survive. The next set must still run with 1 iteration.

Runs
----

=============================  ==============================================================
Run                            What it shows
=============================  ==============================================================
``test=workload``              Several data sets at the top rate with 4 iterations and the
                               planning latencies. It prints ``FIGURE set_cycles N`` (the
                               largest over the sets) and gives the activity for power.
``test=collide``               Same-cycle reads of one word at each set's first access and in
                               mid-sweep, entries of both sides in one bank, and a read and a
                               write-back accepted in one cycle. Set 1 has random request
                               gaps. Set 2 has the next format's column latency, with random
                               gaps in the row's requests and the column's write-backs. Sets 3
                               and 4 keep that latency and drop each of the four valids in
                               half the cycles, so that every combination of valids meets full
                               windows. In set 4 the row's write-backs are offered in one cycle
                               of eight, so that ``row_rq_ready`` rises while the row is idle.
                               From set 2 on, the row leaves its ready unused after a column
                               read that lowers ``col_rq_ready`` (see Unused readys).
``test=depth2``                Progress at ``WIN_DEPTH`` = 2, with the occupancy never above
                               the depth. ``make test-depth2`` builds the testbench with the
                               depth overridden in a build copy, because sign-off runs the
                               design as given.
``test=pause``                 A row pause and a column pause mid-sweep, during which the
                               other side goes on into its next iteration (blocked reads of
                               words with an entry). Column reads held back by the row's
                               reservation, and the hand-over of an unused row ready.
``test=backpressure``          ``hd_ready`` low for long spells. The fill and the detector
                               are held back and no beat is lost.
``test=rst_main``              ``rst_n`` alone at beat 600 of a set, with the FIFO empty and
                               its pointers non-zero (``test_mode`` pulsed inside it), with
                               ``chan_clk`` stopped, and in a decode with every window at
                               least three deep. Each release is followed by an access in
                               the first cycle.
``test=rst_chan``              ``chan_rst_n`` alone in mid-traffic and with the FIFO empty and
                               its pointers non-zero, ``chan_rst_n`` followed by ``rst_n``,
                               ``rst_n`` followed by a short ``chan_rst_n`` while the main
                               side waits with its request low, and a ``chan_rst_n`` while
                               the main side waits for the acknowledge with its request up.
                               In the last case the first transfer must come at the
                               fifteenth ``chan_clk`` edge after ``chan_rst_n`` rises.
``test=config``                Configuration changes between and within data sets, each track
                               count, and reserved values, which are ignored.
``test=rst_twice_a``,          ``rst_n`` for 30 cycles while the detector waits at a set
``test=rst_twice_b``           boundary with ``det_valid`` high, then ``rst_n`` again at every
                               cycle offset across the handshake that follows. The offsets run
                               from 12 cycles before to 1 cycle after the rise of ``det_ready``
                               that a plain ``rst_n`` gives, measured at the start of the run:
                               up to the channel side's answer in ``rst_twice_a`` (12 to 5 before)
                               and from there in ``rst_twice_b``. The second ``rst_n`` lasts 3 ns
                               inside one cycle or 1, 2 or 3 cycles, the four lengths in turn.
                               The next data set must be filled whole, decoded and read out after
                               every case.
``test=rst_chan_main``         ``chan_rst_n``, then ``rst_n`` at every cycle offset from 12 to 4
                               cycles before the rise of ``det_ready`` that ends a plain channel
                               reset, with the four lengths in turn. The detector sends the
                               configuration again and offers beat 0 from the fourth ``chan_clk``
                               edge after the ``rst_n`` fall. The next data set must come through
                               as above.
``test=early_raise``           Rev B only. The early-stall bit set while every bank holds
                               ``WIN_DEPTH`` entries, and cleared while the row waits only for
                               the lowered depth (see ``doc/revision_b.rst``).
=============================  ==============================================================

The main side's wait after ``rst_n`` follows the channel side's count of
``chan_clk`` edges, so the reset runs start each case at one phase of that
count (a multiple of 16 edges after ``chan_rst_n``). A case needs a whole data
set, about 3,100 cycles, or about 5,300 when a beat taken just before the
second flush drops the set that the detector began. The three runs hold 8, 6
and 9 cases (see Results).

The random gaps and dropped valids of ``test=collide`` are drawn from the
cycle number within the set, so a change of the start-up timing does not
move them.

``make test-depth2`` runs ``collide`` and ``workload``, and
``make eco-depth2`` adds ``early_raise`` of rev B.

Comparison with the reference model
-----------------------------------

``make model-xcheck`` runs every testbench run with ``+trace``, which prints
each ``clk`` cycle's main-clock inputs and outputs, and drives the Python
model with the traced inputs. Each data set is given to the model as a fill
in the cycle of its swap, read from the trace, because the fill's own timing
crosses clocks and the model has none. The model's outputs are compared with
the traced ones in every cycle. After ``rst_n`` the model starts afresh, since
the state after reset is the model's starting state. A flipped bit in the
trace (``--corrupt``) is reported as a mismatch, which the target also runs.
In rev B the comparison takes the early-stall bit from the detector events
in the trace, as ``doc/revision_b.rst`` (When the bit changes) describes.

Results
-------

These figures are from the testbench of commit 94e245c and the coverage
exclusion of commit 8ef49b0, run on 9da181d with both changes on top. Mutants and
coverage ran with ``signoff run signoff/sos.toml --only ...``, and the
gate-level runs with a copy of that configuration whose ``files.synth``
points at a copy of the synthesized netlist (``1_2_yosys.v`` of the
synthesis of the RTL of commit 71b8e9b).

===============================  ===================  ===================
Check                            Before (collide of   After (collide of
                                 three sets)          five sets)
===============================  ===================  ===================
Line coverage                    99.7% (737 of 739)   100% (735 of 735)
Branch coverage                  99.7% (320 of 321)   100% (319 of 319)
Mutants over all modules         27 of 30             29 of 30
Mutants in control logic         20 of 20             20 of 20
``test=collide`` on RTL          0.73 s               1.11 s
===============================  ===================  ===================

The coverage bar is 90% and the mutant bars are 26 of 30 and 14 of 20.

One branch is excluded from coverage in ``signoff/sos.toml``. It is the
bypass in ``sos_sched`` that would forward a row read's new mark to the
column tracker slot that the row's position two ahead looks up. When the mark
is written, the row's position two ahead is the marked read's position k plus
3, and in one bank the words of row positions k and k + 3 lie in column
segments 1 or 2 apart modulo 4, so the two slots never match.

The two sets that were added to ``test=collide`` catch both survivors of the
column-first order: ``col_ready_shared`` stuck at 1 under the valids of
``g_pick[8]`` (caught in set 4) and the candidate select of the row's shared
check stuck at 1 under ``g_pick[6]`` (caught in set 3). The cycles whose readys
differ between the two orders rose from 2 to 7 in this run, and the pause run
has 3 more. The seven runs on RTL take 7.5 s together in sign-off's bench
check.

One mutant survives: ``flags_pair_q`` without its reset (``sos_sched``). No
output can show it. Until a set is active, ``active_q`` holds every read ready
at 0, the grants carry no read or write, and the swap loads ``FLAGS_START``
into both copies of the flags, so whatever the flags held before the swap is
never used. The proof did not finish within its time, so it counts as a
survivor rather than as equivalent.

On the pipelined RTL (commit 9e5e2c1) a second control mutant survives:
``g_grant_copy[6].row_rd_q`` without its reset. While ``rst_n`` is low the
copy takes its reset value from its input at every clock edge, so no bench
run sees it. A run that asserts and releases ``rst_n`` between two ``clk``
edges, while a row read is granted, was expected to show it, but a trial
of such a run did not (see Known weaknesses), and the survivor stays listed
here.

The gate-level runs took the seven runs of ``design.json`` on the synthesized
netlist from three random starts and from all ones. All 28 passed, in 93 s for
the build and the runs together (37 s of simulation, 0.7 s to 2.1 s a run).
The check on the final netlist could not run, because no routed database
exists yet, so ``gatesim`` as a whole fails until routing.

Read latency of six cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard and the independent check at the ports expect read data and
hard-decision beats six cycles after the request (testbench of commit
b10c0a0). Against the RTL of commit ddcdbd9, which returns them after five,
all seven runs fail at the first read of their first set. In the workload,
for example::

  BENCH FAIL cycle 2240 row_rd_valid expected 0 seen 1 (Read requests: data in cycle c + 6)

With the RTL of commit 9b039fd (merged at 2725378), ``make bench``, ``make
test-depth2``, ``make xcheck`` and ``make model-xcheck`` pass, and the flipped
bit of the comparison's fail demonstration is found.

==================================  ===================  ===================
Result                              Five cycles          Six cycles
==================================  ===================  ===================
``FIGURE set_cycles``, workload     2052                 2053
``FIGURE set_cycles``, depth 2      2243                 2282
Cycle comparison                    93,985 cycles,       94,002 cycles,
                                    1,220,653 outputs    1,220,874 outputs
==================================  ===================  ===================

Both figures equal the reference model's at the same depth. The seven runs
took 7.2 s in ``make bench``. Coverage, mutants and the gate-level runs above
were not repeated at six cycles, so their figures are of the five-cycle RTL.

Scheduler readys after their rework
-----------------------------------

Commit 9a1ebc9 computes the scheduler's next readys for both outcomes of the
last column request. On that RTL the mutant check left three new control
survivors (91, 93 and 112) beside the known 107. The stimulus below was added
for them. The figures in this section come from ``signoff run
signoff/sos.toml --only lock,design,bench,coverage,mutants`` on the RTL of
commit 9a1ebc9.

Last reads of a set
~~~~~~~~~~~~~~~~~~~

After a side has made its 256 x N reads of a set, its ``rq_ready`` must stay 0
until the next swap. The decoders always have a write-back waiting when they
make their last read, so on its own the scoreboard sees that read only with all
four valids at 1. In every run except ``test=workload`` the decoder models
therefore hold some of the other valids low in the cycle of each side's last
read. The choice is the pattern (s + 3 x side) mod 8, where s is the number of
swaps so far and side is 0 for the row and 1 for the column.

=====  ============================================
Value  Valid held low in the cycle of the last read
=====  ============================================
1      the side's own ``wb_valid``
2      the other side's ``rq_valid``
4      the other side's ``wb_valid``
=====  ============================================

Each run prints the patterns that it saw for each side and whether that side
finished its reads ahead of the other. A run fails unless each side made a last
read with its own ``wb_valid`` low. The row finishes first in ``test=pause``
and ``test=collide``, and the column finishes first in every other run.

Unused readys in test=collide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sets 2 to 4 add two kinds of unused ready to their random gaps. Both are aimed
at the readys that the scheduler precomputes for each combination of valids.

* In set 2 only, a side leaves its raised ready unused when a read of the
  other side alone in that cycle would change the side's ready for the next
  cycle. The scoreboard estimates this from the state after the cycle before,
  with the reader checked first, and it ignores the write-backs issued in the
  cycle. The column is then checked against the row's new reservation.
* In sets 2 to 4, the row leaves its raised ready unused in the cycle after a
  column read that lowered ``col_rq_ready``, while the column keeps
  requesting. In set 2 this is done only when both write-backs are offered.
  In sets 3 and 4 each decoder offers its next write-back early if it holds
  one. The column is then checked first without a ready, and
  ``col_rq_ready`` often rises again in the next cycle. ``row_rq_ready`` must
  then follow the column-first order of a cycle in which the column did not
  read.

The run prints how often each case occurred. It fails unless the column's
unused ready was changed by a row read at least once (with ``WIN_DEPTH``
above 2), the second case occurred at least once, and ``col_rq_ready`` rose
in the cycle after it at least once. The estimate is made only in
``test=collide``, because it costs time in every cycle in which both read
readys are 1.

Results
~~~~~~~

The mutant draw depends on the RTL alone, so the numbers stay the same from
run to run.

==================================  ===================  =========================
Check                               Before               After
==================================  ===================  =========================
Survivor 91 (column shared ready)   survives             caught in ``collide``
Survivor 93 (row ready with no      survives             caught in six runs
reads left)
Survivor 107 (grant copy reset)     survives             survives
Survivor 112 (column buffer room)   survives             survives
Mutant 25 (row shared ready)        caught in            caught in ``collide``
                                    ``collide``          set 2
                                    set 3
Seven runs on RTL, ``make bench``   6.5 s                6.5 s
Seven runs in sign-off's bench      6.40 s               6.75 s
Control mutants caught              16 of 20             18 of 20
Mutants over all modules            30 of 30             30 of 30
Line and branch coverage            100%, 100%           100%, 100%
``FIGURE set_cycles``, workload     2053                 2053
``make model-xcheck``               PASS                 PASS (93,979 cycles,
                                                         1,220,575 outputs)
==================================  ===================  =========================

Mutant 93 fails at the row's first last read that has its own ``wb_valid`` low,
in every run except ``test=workload``, for example::

  BENCH FAIL cycle 2734 row_rq_ready expected 0 seen 1 (Readys and Window rule)

Mutant 91 fails in set 2 of ``test=collide``, in the one cycle in which a row
read changed the column's unused ready::

  BENCH FAIL cycle 7999 col_rq_ready expected 0 seen 1 (Readys and Window rule)

Mutant 25 was caught by chance in set 3 before. Set 2 now takes a different
number of cycles, so set 3 meets other random gaps and no longer catches it.
The unused row ready next to a column without a ready catches it in set 2::

  BENCH FAIL cycle 6668 row_rq_ready expected 1 seen 0 (Readys and Window rule)

The host was shared with other work during these runs, so the times vary by
about 10% (the unchanged ``test=workload`` took 0.93 s and 0.99 s in the two
sign-off runs). Run one after the other on the same host, the old and the new
testbench used 6.04 s and 6.13 s of processor time for the seven runs, the
mean of three rounds. The bench limit of 7 s therefore has little margin.

Reset and early-stall runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are from the RTL of commit c05b18f with the testbench whose
``test=rst_chan`` ends with a channel reset under a raised request, and
those of rev B from its patch applied to the same tree. ``make bench``
passes all ten runs and ``make eco-bench`` all twelve, ``make test-depth2``
and ``make eco-depth2`` pass their runs, and ``make model-xcheck`` and
``make eco-model-xcheck`` compare every run without a mismatch (182,073 and
199,822 cycles). ``make eco-late-demo`` fails, as it must, in both checks::

  BENCH FAIL cycle 4803 row_rq_ready expected 1 seen 0 (Readys and Window rule)
  model-xcheck: first mismatch in cycle 4803, port row_rq_ready, model 1, trace 0

The times are from sign-off's bench check (``signoff run signoff/sos.toml
--only lock,design,bench``), on a host shared with other work.

=====================  =====  ======  ======================
Run                    Cases  Cycles  Time in sign-off
=====================  =====  ======  ======================
``rst_twice_a``        8      24,834  2.42 s
``rst_twice_b``        6      32,022  2.73 s
``rst_chan_main``      9      27,651  2.54 s
=====================  =====  ======  ======================

The ten runs of rev A took 17.8 s together there. In ``make eco-bench``,
``early_raise`` took 0.58 s and the twelve runs of rev B 15.9 s.

Survivors on the reset-handshake RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 8647971 the mutant check left survivors 9 and 24 over all
modules, and 109 and 113 in control logic. Survivors 109 and 113 are the grant
copy reset and the column buffer room of the weaknesses below, under new
numbers. The figures come from ``signoff run signoff/sos.toml -j 3 --only
lock,design,bench,coverage,mutants`` before and after the testbench change.

==================================  ===================  =========================
Check                               Before               After
==================================  ===================  =========================
Survivor 9 (``main_phase_q``        survives             survives, equivalent at
without its reset)                                       the ports (see below)
Survivor 24 (row shared ready,      survives             caught in ``collide`` set 3
column read inverted)
Survivors 109 and 113               survive              survive, not retried
Mutants over all modules            28 of 30             29 of 30
Control mutants                     18 of 20             18 of 20
Line and branch coverage            PASS, one branch     PASS, the same branch
                                    unreached            unreached
``test=collide`` in sign-off        1.55 s               1.36 s
Longest run (``rst_twice_b``)       3.96 s               3.24 s
==================================  ===================  =========================

Survivor 24 inverts the column's read in the select of the row's shared ready,
for the valids in which the row does not request, the column does and both
write-backs are offered, after a column read in the cycle before. The column
is then checked first. When its ready was 0, the mutant takes the row's ready
of a cycle in which the column read, so it counts the column's next read as
taken and lowers ``row_rq_ready``. The row's unused ready after such a column
read existed only in set 2, and there the column never became ready again in
the next cycle while a column read would have changed the row's ready. With the
early write-backs of sets 3 and 4 the mutant fails::

  BENCH FAIL cycle 9197 row_rq_ready expected 1 seen 0 (Readys and Window rule)

An internal probe in a build copy of the testbench counted three cycles of the
run in which the mutant changes ``row_rq_ready``, all in sets 3 and 4.

Survivor 9 cannot change an output in functional operation. The main side's
reset comes from the two-flop reset synchronizer and ends only at a ``clk``
edge, so every ``rst_n`` keeps it in reset across at least one edge. At that
edge the flop without its reset loads its next value, which is 0
(``MAIN_QUIET_0``, the same code as ``MAIN_REQUEST``), because ``req_q`` is 0
and the acknowledge synchronizer holds its reset value 1, and ``MAIN_RAISE``
also leads to ``MAIN_REQUEST``. So the phase holds its reset value when the
reset ends, whatever it held before. The ten runs pass with the mutant,
``rst_twice_a``, ``rst_twice_b`` and ``rst_chan_main`` included. With
``test_mode`` at 1 the reset bypasses the synchronizer, and an ``rst_n`` pulse
between two ``clk`` edges could leave the phase as it was. No run covers that
case, because ``test_mode`` must be 0 in functional operation.

Stream opened early after the answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/det_fifo_insert_early.patch`` changes one line of
``rtl/sos_det_fifo.sv``: the channel side writes its held configuration word
and raises ``det_ready`` at the first ``chan_clk`` edge after its answer
instead of the third. At the ports, ``det_ready`` then rises two ``chan_clk``
edges early after every handshake. ``make insert-early-demo`` builds the
bench on a copy of the RTL with this line and requires ``test=rst_chan`` to
fail on a beat accepted before the fifteenth edge after ``chan_rst_n`` rises.
It fails in the case in which ``chan_rst_n`` falls while the main side waits
for the acknowledge with its request up::

  %Error: sos_tb.sv:1316: Assertion failed in sos_tb.chan_cycle_step: det_ready accepted a beat in chan cycle 8622 while the channel side is in reset or flushing (Resets)

The beat came at the thirteenth edge. The other nine runs pass with this
line, run by hand on the same build.

Known weaknesses
----------------

These were found by the runs named and are not yet closed.

* A row read changes the column's unused ready three times in
  ``test=collide``, so the catch of mutant 91 has little margin. If a change of
  the RTL's timing removes those cycles, the run fails with ``check failed:
  column ready left unused and then lowered or raised by a lone row read``. At
  ``WIN_DEPTH`` = 2 the column's yield never fires, so the run requires that
  case only at larger depths.
* Survivor 113 (112 in the draw on the RTL of 9a1ebc9) cannot be seen at the
  ports. It forces the column's buffer room to 1 in cycles in which the column reads nothing, and in those cycles
  the buffer always ends with at most one write-back. A buffer that starts the
  cycle with two entries has ``wb_ready`` at 0 and issues one. A buffer with one
  entry or none can take at most one write-back and issues the one that it
  holds. The sign-off proof of this mutant ran out of time, so it is counted
  as a survivor.
* Survivor 109 (107 in the draw on the RTL of 9a1ebc9) was not caught. A trial
  run pulsed ``rst_n`` low for 1.5 ns inside a ``clk`` cycle, at two places in the cycle, while the row read in
  every cycle. Its port trace with the mutant equalled the trace without it,
  so the trial is not part of the testbench.
* Mutant 24 changes ``row_rq_ready`` in three cycles of ``test=collide``, so
  its catch has little margin too. The run requires only that
  ``col_rq_ready`` rises after an unused row ready of this kind, which happens
  108 times in the run, mostly without the mutant's condition.
* Only 9 cycles of all runs (6 in ``collide``, 3 in ``pause``) have readys
  that differ between the row-first and the column-first order. The mutants
  of that logic which were drawn are caught, but another draw (``--seed``) may
  find more survivors there.
* The hand-over case in ``test=pause`` is set up for an odd ``WIN_DEPTH``. At an
  even depth the run reports that the case did not occur and fails.
* After ``rst_n`` alone, the rise of ``det_ready`` is bounded only by the
  window that forbids a beat up to the thirteenth ``chan_clk`` edge after the
  release. In the handshake that ``test=rst_chan`` measures, the first edge
  that sees ``det_ready`` high is the twentieth after the release, so a
  design that opened the stream up to six edges earlier after ``rst_n``
  alone would pass. The runs print the rise and do not compare it with a
  figure.
* The testbench does not see inside the design, so the crossing's own timing
  (Gray pointers, synchronizers) is judged only through the swap window and the
  beats that come out. Sign-off's crossing check covers the structure.
* The watch on ``det_ready`` cannot judge a fall after 15 or more beats since
  its rise, because the FIFO may then be full.
* The reset runs give each offset one of the four lengths, 23 of the 92 pairs
  of offset and length, because every case costs a whole data set. The
  offsets follow the rise of ``det_ready`` measured once at the start of each
  run.
* In rev B, a change of the early-stall bit behind words that the fill holds
  back is bounded in the bench only by the next swap, and the model
  comparison tries only the two clk edges after its write, so it would fail
  such a run. No run sends a configuration word while the fill is held back.
