Kingpost-PIC verification
=========================

The reference is the bit-exact model in ``model/``, written from *Kingpost-PIC interface*. It also writes the test
vectors in ``tests/cases/`` (``make cases``; ``make cases-check`` fails when the committed vectors differ from what the
model writes now) and carries unit tests of its own arithmetic (``make model-test``).

Testbench
---------

The self-checking testbench ``tb/kingpost_tb.sv`` was written from the interface note, apart from the RTL. It plays the
cases of ``tests/cases/`` at the ports and compares every tap word with the model's. Beside that, a port model of the
sample writer and the parser checks the tap headers, the lock on ``dec_tready``, ``smp_tready`` against the buffer
rules, the outputs during reset, the through bus in every cycle, the AXI rules of the tap stream and the processing
time of every slot. Each run names the counts that must be nonzero at its end, so a check that never ran fails the
run, and every run has a watchdog.

=============================  ==============================================================================
Run                            What it covers
=============================  ==============================================================================
``workload``                   Case ``full`` at the air rate, decisions 20,000 cycles after each slot; prints
                               ``FIGURE slot_cycles`` and the steady window for power (DR-8)
``partial``                    Two cells and two stages at the air rate (power)
``idle``                       Configured, then 200,000 cycles with no slot (power)
``random`` (seeds 1 and 2)     Random masks, stages, weights, gains and loads, random stalls on every stream
``cells``                      Slots of 4, 2, 1 and 4 cells, and first slots after reset at 1 and 2 cells (DR-3)
``fullscale``                  Full-scale samples and saturated chips, a strong neighbour at weight 511 (DR-4)
``seeding``                    Slots A, B and C of DR-5
``tapstall``                   ``tap_tready`` low for 80,000 cycles, both packets and ``smp_tready`` (DR-6)
``reset``                      4-cycle reset at chip 400 with both streams running, a transfer in the first cycle
                               after release, resets inside packets, a reset halfway through a correlation
                               phase, and a reset in test mode (DR-7, RV-3)
``errors``                     Malformed packets, unpaired decisions, short and long slots, and packets sent under
                               the lock (RV-1)
=============================  ==============================================================================

An assertion in the RTL holds both chips of every word to the replica read-path depth in every run (DR-9).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

In release 2.0's run the runs together cover 99.81% of the RTL's lines and 99.38% of its branches. The mutant check
caught 26 of 30 mutants over all modules (86.7%, three more proved equivalent) and 16 of 20 in control logic (80.0%).
We traced each of the eight survivors to its effect. Two change only power, and the clock-gating check below catches
both. Five are equivalent at the ports for the reasons below. One, 32, changes what the ports show for a slot of
exactly twice the length, which no bench run plays. The number is the mutant's row in the check's ``mutants.csv``.

======  ======================================================  ===================================================
Number  Survivor                                                What it is
======  ======================================================  ===================================================
2       ``!slot1_processing`` stuck at 1 in the slot-1 write    Redundant guard, proved (``make formal``)
        enable (``kingpost.sv``)
10      Test enable of the chip generator's clock gate stuck    Power only, caught by ``gating-check``
        at 1 (``kp_clock_gate.sv``)
31      ``tmem_parser`` stuck at 1 in the tap memory enable     Power only, caught by ``gating-check``
        (``kingpost.sv``)
32      Bit 8 of ``LAST_CHIP`` inverted in the compare of       Not equivalent: the locked bench lacks the test,
        ``slot_long`` (``kp_smp_in.sv``)                        which the read path testbench's ``longslot`` has
90      ``u_norm.norm_index[2]`` inverted (``kp_norm.sv``)      Equivalent: the lanes are normalized in another
                                                                order
93      ``replica_valid`` inverted in the clear of              Equivalent: the count is cleared a cycle later;
        ``word_count`` (``kp_norm.sv``)                         proved (``make formal``)
96      ``u_chipgen.s2_valid`` without its reset                Equivalent: a zero chip after a reset in a phase;
        (``kp_chipgen.sv``)                                     proved (``make formal``)
97      ``in_second`` inverted as the enable of                 Equivalent: the sign is taken a cycle earlier;
        ``half_negative`` (``kp_norm.sv``)                      argued, the proof undecided
======  ======================================================  ===================================================

The numbers are the rows of release 2.0's ``mutants.csv``, which the sign-off check draws from the release's RTL, so
they differ from release 1.x's. Release 1.x's mutant 4, the capture enable of slot buffer 0, is caught now, since the
two-cycle read makes the extra load take a changing word (248 wrong tap words in the workload run).

- **2, slot-1 write guard.** The sample writer raises ``buf_wr_en[b]`` only in the cycle after it accepted a sample
  for buffer b, which it does only while that buffer is free or filling. A slot starts only on a waiting buffer, at
  least a cycle after its last write, and the buffer stays in processing until the edge at which the sequencer leaves
  processing. ``slot1_processing`` and ``buf_wr_en[1]`` are therefore never high together, and the guard never acts.
- **10, chip generator gate.** The check names the net by its alias ``g_lane[0].u_lane.u_gate.test_enable``, which is
  ``scan_en``, but the pin is the test enable of ``u_chipgen_gate``. The sequencer keeps that gate open for five
  cycles after the last request, which drains the five stages, and every data register of the unit loads only with
  its valid. With the gate always open the valids stay 0 between phases, so only power changes.
- **31, tap memory enable.** The memory now reads the tap writer's address in every cycle that nothing else uses it.
  The tap writer takes read data only in the cycle after a granted read, and the normalizer only after its own load
  reads, and a blank load replaces that word with zero. Only power changes.
- **32, long slot.** The mutant compares the chip with 607 instead of 863 in ``slot_long`` alone. At chip 607 of a
  slot it sets the buffer free for one cycle, in place of filling, which neither blocks the writer nor offers a slot.
  At chip 863 without ``tlast`` it no longer drops the rest of a long slot: the samples after it are written as a new
  slot into the same buffer. If that rest ends with ``tlast`` at any other length, the buffer is freed as before, but
  a rest of exactly 864 samples that ends with ``tlast`` is taken as a whole slot, where the design drops it. The
  bench has no such case, and it cannot gain one while it is locked for release 2.0, so this is a test still needed:
  a slot of 1,728 samples with ``tlast`` on the last only, which must send no tap packet for it.
- **90, normalizer index.** The mutant inverts the register's output, so the held value also flips bit 2 in every
  cycle. In the first cycle of each part the index is the true one with bit 2 inverted, and in the second cycle it is
  the true one. The lane result and its tap number are both taken in the first cycle and the end test in the second,
  so a pass still has 16 parts, but the lanes come in the order 2, 3, 0, 1, 6, 7, 4, 5, each with its own tap number.
  The same tap words reach the same addresses in the same cycles, only in another order within the pass. Nothing reads
  those addresses before the pass is complete: the sequencer leaves DRAIN for a tap-file load or for the tap packet
  only with the normalizer idle, the last stage writes set 0 only after the previous packet has left, and the parser
  writes only outside the lock. This holds at 8 lanes, where every pass has eight lanes.
- **93, clear of the word count.** The mutant clears the count in the cycle after the first chip of a convolution,
  while that chip's start flag is still held, instead of with the chip. Chip 0 is even and writes nothing, and a
  convolution chip takes at least two cycles at every lane count from 4 to 8, so no chip comes in between. The count
  is 0 when chip 1 is written, as before.
- **96, reset of the stage-2 valid.** A reset while a chip is in stage 2 leaves ``s2_valid`` high, and the unit clock
  stops with the reset. When the next phase opens the gate, a stale item runs through stages 3 and 4 and pulses
  ``chip_valid``. The reset has cleared its payload, so it is a zero chip, and it loads 0 into ``chip_i`` and
  ``chip_q``, which already hold 0, before the first chip of the phase arrives. ``chip_valid`` drives only the
  read-path assertion in ``kingpost.sv``, which the mutant check leaves out.
- **97, sign of a part.** ``half_negative`` is used only while ``half_valid`` is high. Parts come every other cycle,
  so ``in_value`` holds one part's result from its load until the load of the next. The design takes the sign at the
  end of the part's ``in_second`` cycle and the mutant, for the last time before its use, at the end of the
  ``in_valid`` cycle before it. Both see the same result.

Four of these readings are proved from reset with SymbiYosys, on the RTL as written with the memories replaced by
a free model (``formal/README.rst``, ``make formal``): in release 1.x the two guards (1 and 4, now 2 and the caught
one) and the control mutants 93 and 95 (now 96), each with a second run on a bad input that fails. Release 2.0's
``make formal`` keeps the slot guards, word count and chip generator reset proofs, adds the read spacing and drops
the capture guard, and passes in 200 s. For 97 the prover (abc pdr) had not decided after 900 s, because the argument
also needs a lemma that ties the sequencer's chip count to the normalizer's index, and 90 was not tried, since it
needs the tap memory's contents. Those two stand on the argument and the simulations below.

To test these readings in release 1.x (with its mutant numbers) we applied each survivor by hand to a copy of the
RTL and simulated it, driving the ports,
beside the unchanged design in all eleven runs and in the ``random`` run with 20 more seeds (3 to 22). Every run
passed and no port differed in any cycle. Over the eleven runs the internal differences were these:

======  ===================================================  ===============================================
Number  Difference inside the block                          Where a later stage takes the value
======  ===================================================  ===============================================
1       None, the guard never acted                          None
4       ``capture_slot0`` in 8 cycles                        Never in the transport stage
10      739,659 more edges of the chip generator's clock     None
32      Tap memory enable in 2,104,951 cycles                Never in the read data that a unit takes
90      Tap memory pins in 1,598,609 cycles                  Never in the read data that a unit takes
93      ``word_count`` in 381 cycles                         Never in a replica write
95      ``s2_valid`` in 996 cycles, ``chip_valid`` in 1,     Never in ``chip_i`` or ``chip_q``
        both after the reset in a phase
96      ``half_negative`` in 6,408 cycles                    Never while ``half_valid`` is high
======  ===================================================  ===============================================

The reset halfway through a phase was added while tracing mutant 95, which no earlier reset reached, since every one
of them came while the processing core was idle. The step is not there for mutant 95, which it cannot catch, but for
the reset rule of the interface note: a slot in progress is abandoned, and the next slot runs from the state after
reset. A copy of the RTL whose sequencer state register has no reset passes the earlier ``reset`` run and fails the
present one, because after the reset it finishes the abandoned slot and sends a tap header ``a0000000``.

The processing-time check was added after the mutant run found that a sequencer whose last chip was 991, not 863,
passed every other check. Such a phase adds only zero terms to every sum, so the taps stay right and only the time
shows it. The bound is the one the interface note gives under Throughput.

Saturation flag (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The saturation flag's bench, model and vectors are ``eco/bench.patch``, written from the interface note apart from the
RTL patch. The patched model sets SAT from the last stage's normalizer, and the patched bench checks bit 22 of every
header against it. The one new run, ``saturation``, plays nine parts in turn, each from its own power-up, since the
sign-off allows the bench twelve runs (``eco/README.rst`` lists the parts). Each part also runs alone as
``+test=PART``. The patched bench reads the patched copy's vectors, which ``+cases`` names, because the sign-off runs
it from the repository's root.

=============  ===============================================  =========================  =======================
Part           What it covers                                   Patched RTL                Release 1.1 RTL
=============  ===============================================  =========================  =======================
``satlast``    Clipping in the last stage only, two and three   pass                       fails, 2 headers
               stages (SAT = 1), then none
``satearly``   Clipping in earlier stages only (SAT = 0)        pass                       passes (expects only 0)
``satparts``   I alone, Q alone, high and low, taps 0 to 15,    pass                       fails, 6 headers
               one cell of two
``satbounds``  2047 and -2048 (0), 2048 and -2049 (1)           pass                       fails, 2 headers
``satstall``   A saturated header held while the next slot      pass                       fails, 2 headers
               runs its first phases, and the reverse
``satempty``   A slot with no active cell after a saturated     pass                       fails, 2 headers
               one, headers held
``satreset``   Reset in a saturated packet and while its        pass                       fails, 2 headers
               header waits
``satstages``  Stage counts 0 and 1, with and without a         pass                       fails, 3 headers
               last-stage clip, Q alone at -2049
``satabort``   Reset between a last-stage clip and its          pass                       fails, 3 headers
               header, then slots that must send SAT = 0
=============  ===============================================  =========================  =======================

Of the existing runs only ``fullscale`` changes: its first slot clips in every stage, so its first header now
expects SAT = 1. ``satearly`` cannot fail on release 1.1's RTL; with bit 22 of its expected headers flipped it fails
at every header. ``satabort`` plays its case once to time each slot's header, then twice more with a reset after the
last stage's clip and before the header, and fails if the cut slot's header left before the reset. On a copy of the
patched RTL whose flag has no reset (made for the test and not kept), ``satabort`` fails at both headers after the
cuts and every other part passes, ``satreset`` included, which is the gap that review item EC-3 named.

Two-cycle read (release 2.0)
----------------------------

The 512x64 read over two cycles rests on two rules, which the RTL asserts at the macros themselves, whatever unit
drives them, so that every bench run checks them:

* ``slot0_idle_after_read``, ``slot1_idle_after_read`` and ``g_replica_spacing[c].replica_idle_after_read``: a
  macro read at one edge is not accessed at the next.
* ``slot0_capture_after_read``, ``slot1_capture_after_read`` and ``g_replica_capture[c].replica_capture_after_read``:
  a capture register loads only if its macro was read two edges before and was idle one edge before.
* ``writer_blocked_registered``: the sample writer's registered block equals release 1.x's combinational value in
  every cycle.

The first group was added to release 1.2's RTL before the read changed, and every bench run passed with it, so no
macro was accessed in the cycle after a read then either. The bench's simulator checks assertions by default, and a
failing one ends the run. On three broken copies of the RTL, ``signoff run --only design,bench`` failed in 11 of 12
runs each:

=====================  ==================================================  ====================================
Copy                   Change                                              First message
=====================  ==================================================  ====================================
``read_every_chip``    The sequencer reads in two consecutive cycles       ``slot0_idle_after_read`` failed
``capture_early``      The capture loads one edge after the read           ``replica_capture_after_read`` failed
``ready_stale``        The writer's next buffer is taken as the current    ``writer_blocked_registered`` failed
=====================  ==================================================  ====================================

Run in four-state simulation, ``read_every_chip`` fires every spacing and capture assertion, and ``capture_early``
only the capture ones. ``make formal`` also proves on the sequencer alone, with free inputs, that it never reads in two
consecutive cycles (``formal/read_spacing.sv``, PDR and k-induction at depth 4, each in about 1 s); a sequencer that
reads on every chip fails it at step 16. The writes of the sample writer and the normalizer depend on other units.
On the whole block at all six macros at once the property was undecided after 900 s, and one proof for each macro
now covers them (see `Read path directed tests`_). The proof behind release 1.x's mutant 4 (a capture guard) is false
with the two-cycle read and was dropped, and that mutant now fails the workload run with 248 wrong tap words.

The deeper read path broke a one-cycle margin between two convolutions, which the bench could not see: the next
cell's tap-file load overwrote tap 0 one cycle before the previous cell's last item reached the lanes, whose
16-chip window then held guard chips only, so its product was zero. A scratch count saw 36 such loads in one workload
run before the gap was derived from the depth and none after. No bench case for it can be added while the bench is
locked for release 2.0, and the read path testbench below covers it.

The exception on the read names 384 macro outputs and 352 capture registers, and the constraints stop with an error
on any other count. With the pattern of the replica captures narrowed to cell 0, reading the constraints failed with
``512x64 read: 384 macro outputs and 160 capture registers, not 384 and 352``.

Read path directed tests
------------------------

The locked bench cannot reach four cases that the two-cycle read's review asked for, so a testbench of its own,
``tb/kp_readpath_tb.sv``, plays them. It drives the three streams as the interface note gives them, compares every
tap word with the model's and checks ``smp_tready`` and ``dec_tready`` in every cycle against a port model of the
sample writer and the parser. Its cases are in ``tests/cases/readpath``, written by ``model/write_readpath_cases.py``.
``make readpath`` runs the four tests, each a simulator run of one thread (``+test=NAME``).

Three things set it apart from the locked bench.

- The 512x64 macros run on the testbench's own model (``tb/kp_readpath_sram.sv``). Its output is unknown from the
  read edge to the next edge, as the read does not settle within a period at the slow corner (*Kingpost-PIC
  implementation plan*, Two-cycle read), and an access at that next edge leaves it unknown. The kit's model shows
  the word at once, so with it an early capture or an access right after a read gives the same data.
- It reads names inside the block, for what the ports cannot show. Every convolution operand is checked in the cycle
  in which its lane loads it, against the model's taps for that phase (``conv.hex``). Every capture register must
  load two edges after a read of its own macro, with the macro idle at the edge between, and take a known word.
- It binds an assertion into the block, ``tap_file_held`` in ``tb/kp_tapfile_check.sv``, for the rule behind the
  gap between two convolutions. From the edge at which a convolution's first item takes its taps to the edge at
  which its last item does, the normalizer must write no word of the tap file (``u_norm.capture_valid``). A lane
  takes its operands before a write at the same edge lands, so the next load's first write may share the last
  item's edge, but a first item may not share one with its own load's last write.

The assertion reads only the lane tags and the tap-file write, so it needs neither the model nor taps that differ
from one cell to the next, and it runs in every test. A test fails if the assertion fired, or if it judged no
convolution or no write. In the RTL it holds with no cycle to spare on either side: the next load's first write
shares the last item's edge, and the first item comes one edge after its load's last write.

It is tied to the RTL's names, so it is not a sign-off bench, and the sign-off's coverage and mutant checks do not see
it.

================  =============================================================================================  ======
Test              What it plays and checks                                                                       Time
================  =============================================================================================  ======
``release``       Six slots, each slot's decisions following the next slot's samples, so that the writer waits   4.4 s
                  with a sample while both buffers are held. At each of the four hand-backs the sample must
                  move in the cycle after the sequencer frees the buffer, ``smp_tready`` must rise within 8
                  cycles of that slot's tap header, and the first write must come at least two cycles after the
                  buffer's last read. In the RTL the buffer is free 49 cycles after its last read, at the edge
                  of the tap header, and first written 51 cycles after it.
``tapload``       Four slots of three or four cells and two or three stages, seeded from loaded taps, from zero  4.2 s
                  and from final taps, so that all 30 tap-file loads between two convolutions change tap 0.
                  ``tap_file_held`` must hold through all 41 convolutions (656 tap-file writes), every operand
                  must match the model's taps, and the next cell's tap 0 must reach the lanes only after the
                  previous cell's last item.
``backpressure``  Six slots of one to four cells with back-pressure on every stream while they are processed:    4.6 s
                  the tap stream stalled at random (62,263 cycles), samples waiting on two busy buffers
                  (76,429) or left out by the source (15,567), and decisions waiting under the lock (70,309).
                  Each tap header is also held until the next slot's last stage has waited for it (1,311 cycles
                  in all). Every tap word must match the model's.
``longslot``      A run of 1,728 samples with ``smp_tlast`` on its last only, once while the other buffer holds  2.9 s
                  a complete slot and once with both free, each followed by a decision packet of the right
                  length. The ports must show the run dropped whole: ``smp_tready`` high throughout, the packet
                  consumed with no slot started, and no tap packet or slot number for it.
================  =============================================================================================  ======

The times are for one test alone, the simulator's build included, and ``make -j3 readpath`` takes 7 s. Every test
also counts what it checked and fails where a count that it needs is 0. The stall counts are cycles with a slot in
processing.

``backpressure`` was named ``stalls`` until the proof below. It used to aim its stalls at the edge between a 512x64
read and its capture, to see whether a stall there could change a tap. The proof shows that no port reaches a word
between its read and the lanes, so that case cannot occur, and the test now spreads its back-pressure over every
cycle of processing and is named for what it checks.

``make readpath-bad`` builds five broken copies of the RTL in ``build/readpath`` by perl edits held to their count of
changed lines, and runs the four tests on each. The testbench turns the RTL's own assertions off for these runs
(``+bench_checks_only``) and leaves ``tap_file_held`` on, so that only the testbench judges. The target fails unless
every verdict is the expected one and each failure shows its expected line. With ``-j3`` the 20 runs take 24 s.
``free_at_last_read`` goes beyond the three copies that the review named, because none of those touches the
hand-back itself, and ``load_lead_short`` tests the other side of the tap-file rule.

=====================  ===============================================  =======  =======  ============  ========
Copy                   Change                                           release  tapload  backpressure  longslot
=====================  ===============================================  =======  =======  ============  ========
``gap_reverted``       Release 2.0's gap between two convolutions       fails    fails    fails         fails
                       taken back, so GAP lasts one cycle again
                       (``kp_seq.sv``)
``long_slot_607``      Mutant 32, bit 8 of ``LAST_CHIP`` inverted in    passes   passes   passes        fails
                       the compare of ``slot_long`` (``kp_smp_in.sv``)
``capture_early``      The capture registers load at the first edge     fails    fails    fails         fails
                       after the read (``kp_repsum.sv``)
``free_at_last_read``  The slot buffer is freed once the last stage's   fails    fails    fails         passes
                       reads end, before its last phase does, while
                       the lock holds (``kp_seq.sv``)
``load_lead_short``    A convolution's first item issues one cycle      fails    fails    fails         fails
                       earlier after its tap-file load, as the wait
                       after the load is one cycle shorter
                       (``kp_seq.sv``)
=====================  ===============================================  =======  =======  ============  ========

- ``gap_reverted``: ``tap_file_held`` fires inside every convolution that another follows, since the next load's
  first write lands one edge before the last item (``tap file written while convolution items still take their
  taps (first item 0, last item 0)``). The operand check sees the same fault as lane 0 taking the next cell's tap 0
  at that item. Every tap word at the ports stays right, since the item's window holds guard chips only.
- ``load_lead_short``: the assertion fires at the first item of every convolution, which shares its edge with its
  load's last write (``first item 1``), and lane 7 takes tap 15 of the previous load.
- ``long_slot_607``: after the first long run ``smp_tready`` falls with a buffer free, the decision packet after it
  starts the run's second half as slot 1 (tap header ``af200001``), and 66 of 163 tap words are right.
- ``capture_early``: the captures take unknown words, and only the tap headers are right.
- ``free_at_last_read``: ``smp_tready`` rises 46 cycles before the tap header. The buffer is still in processing
  then, so the writer's first words never reach it, and the next slot's taps are wrong (102 of 262 right in
  ``release``). ``longslot`` hands no buffer back with a sample waiting.

Some limits remain.

- ``capture_early`` fails only on the testbench's macro model. With the kit's model it gives the same taps, and only
  the capture check and the RTL assertions see it.
- ``release`` fails on ``gap_reverted``, ``capture_early`` and ``load_lead_short`` for their own faults and on
  ``free_at_last_read`` for the hand-back. In the RTL every hand-back comes 49 cycles after the last read, set by the
  drain of the lanes and the normalizer, so no case frees a buffer closer to its last read than that.
- ``tap_file_held`` judges the timing of the tap-file writes against the lane tags. Which words a load writes, and
  from which set, is still checked only against the model, by the operands and the tap words.

The read spacing is also proved on the whole block, one proof for each 512x64 macro, that its access enable is
never high at two consecutive edges (``formal/README.rst``, ``make formal-macro-spacing``). Each proof frees the few
nets through which the other units reach that enable (``tap_busy`` and ``norm_busy`` for a slot buffer, ``tap_busy``
and the writer's ``slot_waiting`` for a replica memory). That can only add behaviour, so a pass holds for the block.
The prover keeps the sample writer, the parser and the sequencer for a slot buffer, and the parser, the sequencer
and the normalizer's control for a replica memory. Run three at a time, each with a time-out of 900 s, abc pdr proved
the slot buffers in 87 s and 485 s and each replica memory in 1 to 2 s, and the sequencer that reads on every chip
fails each of them at step 16. Slot buffer 1 had taken 84 s in an earlier run, so its time-out leaves less margin
than that figure suggested.

A second proof on the whole block shows that no port reaches a word between its read and the lanes
(``formal/read_pipeline.sv``, ``make formal-read-pipeline``). With every input free in every cycle, from the first
reset on:

- every capture register loads at the second edge after a read of its own macro, and at no other edge
  (``capture_of_read``),
- the active mask, which chooses the replicas at the read, the capture and the transport, holds from a read until
  its odd chip's transport (``mask_held``),
- the word's residual reaches the lanes six and seven edges after the read, where the lanes take it in correlation
  (``residual_at_depth``, ``odd_at_depth``, ``lanes_take_residual``),
- a correlation phase, once started, steps one chip a cycle to its end and reads every other cycle (``phase_runs``,
  ``reads_alternate``).

Every other input of the pipeline (the read's cell, buffer and weight) is registered at the read, and the macro is
idle at the edge between read and capture (the read spacing above). A port acts on the slot buffers and the
configuration only through the parser's lock, the writer's buffer states and the tap writer's busy flag, and the
properties hold whatever those do. The proof cuts ``tap_busy``, ``norm_busy``, ``slot_waiting`` and
``slot_waiting_buf`` free, and abc pdr proves it in 3 s with four helper invariants (the parser's lock covers a slot
from its start to the end of its processing, and processing lasts while a word is in flight). Without the helpers it
took 220 s. The failing runs use a shortcut in which every slot starts with a correlation phase and a two-word
decision packet starts a slot, and the shortcut itself is proved. Two broken copies of it fail by abc bmc3, each on
its own property at step 20: a parser without its lock, which takes a configuration packet while a slot is read
(``mask_held``), and a sequencer whose correlation phase waits while the tap writer is busy (``reads_alternate``).
``make formal`` runs both proofs.

Own checks
----------

Three short simulations of our own stand beside the sign-off command's checks. They run in the simulator in four
states, with every register unknown at the start, on the PDK's cell and memory models without their timing. The make
targets and the tools that run them are given in *Tools*, Steps. Each check also has a target that runs it on a
faulty copy of a netlist or of the RTL and passes only if the check fails there with the expected message.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

The testbench ``tb/kp_xprop_tb.sv`` holds ``rst_n`` low from time zero for the minimum reset length of 4 cycles, with
the clock running at 115 MHz, and then runs 400 cycles. ``test_mode`` and ``scan_en`` are 0, every ``tvalid`` and
``soft_in_valid`` is low, ``tap_tready`` is high, and the data inputs take new pseudo-random values every cycle.

We count edge 1 as the first rising edge that samples ``rst_n`` low, so the internal reset asserts at edge 2 (see
*Kingpost-PIC interface*, Reset). From edge 4 to the end, every rising edge samples ``smp_tready``, ``dec_tready``,
``tap_tvalid``, ``tap_tlast`` and ``soft_out_valid`` as an assertion does, and an X or Z on any of them fails the run.
The run also fails if fewer than 400 edges were checked.

=================  ==========================================  ===============  ========================
Target             Design                                      Edges checked    Result
=================  ==========================================  ===============  ========================
``xprop-rtl``      RTL of ``design.json``                      401              pass
``xprop-synth``    synthesized netlist                         401              pass
``xprop-view``     netlist of a saved stage (placed, scanned)  401              pass
``xprop-bad``      synthesized netlist, one clear tied high    401              fails, as it must
=================  ==========================================  ===============  ========================

The faulty copy of ``xprop-bad`` ties the clear of the flop that drives ``tap_tlast`` high. That flop holds its
unknown start while the tap stream is idle, so every checked edge reports ``tap_tlast=x``. The flop behind
``tap_tvalid`` would not do: synthesis makes its next state 0 whenever ``tap_tready`` is high, so an unknown there is
gone one edge after reset.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The check runs on the netlist of a stage with stitched chains, the placed stage now and the routed one once it exists.
``scripts/scan_chains.py`` traces each chain from ``scan_in[i]`` through the scan input and Q output of every scan
flop, across buffers and inverters, to ``scan_out[i]``. It fails on a break, a fork, a loop, a chain that ends at
another chain's output, and a scan flop that is on no chain. The lengths and the polarity of each chain go to the
testbench as plusargs.

The testbench ``tb/kp_scan_tb.sv`` sets ``test_mode`` and ``scan_en`` to 1 and holds ``rst_n`` high, which the reset
bypass passes straight to the clears. It shifts at 25 MHz and gives each chain its own pseudo-random pattern, which
changes at the falling edge. After rising edge e, ``scan_out[i]`` must show bit e - L of its pattern, where L is the
chain's length, for every e from L to the longest length plus 256. Any wrong or unknown bit fails. Because the
registers start unknown, a chain longer than traced shows X at edge L, and a shorter one shows later pattern bits,
each wrong with a probability of one half.

On the placed netlist (``3_3_place_gp``) the tracer finds every one of the 5,065 scan flops on a chain. Chain 2 holds
634 flops, because the two stages of the reset synchronizer are kept together in it, and the other seven hold 633.
None is inverted. Every chain shows its pattern with no wrong bit, over 257 to 258 compared bits.

``scan-shift-bad`` writes two faulty copies of the netlist.

=======================================  =======================================  ====================================
Fault                                    Tracer                                   Simulation
=======================================  =======================================  ====================================
Scan inputs of flops 200 and 400 of      Fails: chain 3 holds 433 flops, 200 are  Fails with the good netlist's
chain 3 swapped                          on no chain                              lengths: 112 of 258 bits wrong
Scan enable of flop 300 of chain 5       Passes, since the chain is whole         Fails: 258 of 258 bits wrong (X)
tied low
=======================================  =======================================  ====================================

The second fault is one that only the simulation can see.

Clock-gating check
~~~~~~~~~~~~~~~~~~

Two of the mutant survivors change only power: a unit clock that runs when it need not, and a memory enabled with no
work. The bench may not look inside the block, so ``tb/kp_gating_tb.sv`` does it instead. It runs the RTL and counts
the rising edges of the gated clock of each of the 13 unit gates (sequencer, chip generator, chip line, replica-sum
pipeline, normalizer and the eight lanes), and it samples A_MEN of the eight memories at every clock edge.

After a 4-cycle reset the testbench writes the configuration (cells 0 and 2 active, two stages), then sends a dropped
run of three samples, one whole slot and its decision packet, and takes the tap packet. The through bus carries random
words, with valid high in half of the cycles, from start to end. The check judges five windows.

==========  ===================================================  ==================================================
Window      Extent                                               Must hold
==========  ===================================================  ==================================================
idle        1,500 cycles, from 16 cycles after the               No unit clock edge, every A_MEN low
            configuration packet
samples     The 864 samples of the slot                          No unit clock edge, only the slot buffers enabled
decisions   The decision packet up to its last word              No unit clock edge, only the slot buffers and the
                                                                 decision memory enabled
processing  From the last decision word to the last tap word     The replica memories of cells 1 and 3 never
                                                                 enabled
between     1,500 cycles, from 16 cycles after the last tap      As in idle
            word
==========  ===================================================  ==================================================

In every window a memory must never be enabled without a read or a write. The 16 cycles before the quiet windows
are a margin that the present design does not need: its last unit clock edge comes 35 cycles before the last tap
word, and the check passes without the margin too. So that the probes are known to see something, every unit clock
must run and every memory that the slot uses must be enabled during processing, and the packet must have its 33 words.

``make gating-check`` passes in about a second:

==========  ======  ================
Window      Cycles  Unit clock edges
==========  ======  ================
idle        1,500   0
samples     864     0
decisions   88      0
processing  14,032  163,150
between     1,500   0
==========  ======  ================

``gating-check-bad`` applies each patch of ``tests/cases/`` to a copy of the RTL and requires the check to fail with
the given message:

==============================  ==========================================  ==================================
Patch                           Fault                                       First message
==============================  ==========================================  ==================================
``gating_open_gate.patch``      Test enable of the chip generator's gate    ``GATING FAIL idle: clock of
                                tied high (mutant 10)                       u_chipgen_gate ran on 1500 edges``
``gating_tap_enable.patch``     Tap memory enabled in every cycle (mutant   ``GATING FAIL idle: A_MEN of
                                32)                                         u_taps high in 1500 cycles``
==============================  ==========================================  ==================================

Both faults also fail the samples and decisions windows.

Cell views
~~~~~~~~~~

The power ratios and the clock tree, clock slew and reset tree checks read exactly the sign-off's cell views of each
corner: the flow's copy of the standard-cell Liberty (revision 0.1.3) and the kit's memory views, whose fast corner
is at -55 C. ``mk/cell_views.mk`` defines that set once (``signoff_libs``), and the hand-off views and the ECO path
report read it too. The kit installed beside them holds revision 0.1.4 of the standard-cell Liberty, whose cells are
slower. ``make kit-view-setup`` times the final netlist at the slow corner in ``func``, with the sign-off run's
extraction and period, once with each set. The first session must repeat the sign-off's worst setup slack within
5 ps, so that the second differs from it by the views alone, and the difference is the margin that the release
record gives against the newer revision. ``kit-view-setup-bad`` gives it the typical corner's views in place of the
sign-off's, and it must fail.

On release 1.2's layout, with its sign-off run's extraction (8.695 ns):

=========================================  ===========================  ===========================
Figure                                     Kit's views (0.1.4)          Sign-off's views (0.1.3)
=========================================  ===========================  ===========================
Worst setup, slow, ``func``                +0.870 ns                    +1.096 ns (sign-off +1.096)
Worst clock-tree pin slew, slow            0.148 ns                     0.140 ns
Worst clock-tree pin slew, typ / fast      0.097 / 0.084 ns             0.090 / 0.075 ns
Clock skew, slow / typ / fast              0.473 / 0.303 / 0.204 ns     0.446 / 0.282 / 0.189 ns
Reset tree spread, slow                    0.196 ns                     0.198 ns
Idle / partial total / partial cells       11.5% / 38.7% / 41.1%        11.5% / 38.7% / 41.1%
Full load, total                           19.978 mW                    19.550 mW
=========================================  ===========================  ===========================

The power figures of both columns come from the same simulation runs, at the testbench's default clock of 8.695 ns.

Power ratios
~~~~~~~~~~~~

The specification's power targets are checked on the final netlist at the typical corner (typ_1p20V_25C), with the
routed parasitics and the functional-mode constraints, on the testbench's activity in three runs:
``+test=workload`` (full load), ``+test=partial`` and ``+test=idle``. Every run prints the window over which its
power is counted. For the two loaded runs it runs from the last sample of the first slot to the last sample of the
last slot, so it covers whole slots at the air rate (three of them at full load, two at partial load). For the idle
run it is the 200,000 cycles after the configuration.

Every run takes the design's clock, the first clock of ``design.json`` (7.142 ns, 140 MHz), which sign-off also gives
the testbench. The simulation runs get it as ``+period_ns``, so the activity per cycle is the testbench's own and the
counts fall in a window of real time at that clock, and the power report reads the functional constraints at the same
period. The testbench prints the period of each run, and the activity step refuses a run at any other period. Sign-off's
own power check takes its period from the constraints and holds the testbench's clock to it within 1%.

The power tool takes the activity of the clock network from the constraints' clock and that of every other net from
the runs, so the two periods must agree. Before the runs took the design's clock, they ran at the testbench's default
of 8.695 ns against constraints at 7.142 ns. On release 1.2's layout, with the sign-off's cell views:

=====================================  ========================  ========================
Figure                                 Runs at 8.695 ns          Runs at 7.142 ns
=====================================  ========================  ========================
Full load, total / standard cells      19.550 / 17.867 mW        23.065 / 21.324 mW
Idle, standard cells                   2.056 mW                  2.072 mW
Idle / partial total / partial cells   11.5% / 38.7% / 41.1%     9.7% / 38.0% / 40.0%
=====================================  ========================  ========================

The idle run is mostly clock tree and hardly moved with the runs' period. With the kit's cell views, the constraints'
period alone (8.695 ns in release 1.2's run, then 7.142 ns) had moved idle from 1.736 to 2.096 mW, which is why the
mixed figures read 11.5% for idle.

The simulator counts activity from a given time to the end of a run. Each run is therefore simulated twice on the
final netlist, once from the window's start and once from its end, and the window's counts are the difference. The
window times come from a run of the RTL, and both netlist runs must pass and print the same window. The scan inputs
are held at 0 by the testbench. The activity is written by net, while the power tool reads it by pin, so
``scripts/power_ratios.py`` gives every pin of every instance the counts of its net. All 126,450 pins are annotated
in every run. ``scripts/power_report.tcl`` then reports the power of every instance, and the ratios are sums over
instances.

The through bus is left out of every figure. Its cells are the flops of ``u_thru`` and every cell that serves only
them or that only they and the ``soft_*`` ports feed. That gives 668 cells: the 258 flops, 129 input and 129 output
buffers, 32 clock gates with their 32 clock buffers, 5 leaf buffers of ``clk`` that drive only those gates, and 83
buffers and inverters from timing repair. A buffer shared with other logic stays in the figures.

==============  ==========  ===============  ===========  ==================
Run             Total (mW)  Std cells (mW)   Macros (mW)  Through bus (mW)
==============  ==========  ===============  ===========  ==================
Full load       19.728      18.298           1.430        2.476
Partial load    7.767       7.571            0.197        2.464
Idle            2.135       2.133            0.003        2.457
==============  ==========  ===============  ===========  ==================

=============================================  =========  ========  ======
Ratio                                          Measured   Limit     Result
=============================================  =========  ========  ======
Idle over full load, standard cells            11.7%      15%       met
Partial over full load, total                  39.4%      45%       met
Partial over full load, standard cells         41.4%      45%       met
=============================================  =========  ========  ======

The check fails on a missed ratio, on a run that does not pass or prints another window or period, on a window whose
length differs from the activity's, and on fewer than 95% of the pins annotated. ``power-bad`` feeds it three bad
inputs:

=================================================  ============================================================
Input                                              Result
=================================================  ============================================================
Idle activity taken as full load                   Fails: idle over full load 100.0%, partial over full 363.8%
Idle activity with every clock gate forced open    Fails: idle 36.400 mW, 198.9% of full load
(1,443 clock nets behind the gates toggle with
``clk``)
The idle runs taken at 8.695 ns                    Fails: the run's clock period is 7.142 ns, not 8.695 ns
=================================================  ============================================================

The final netlist holds no antenna diodes, so the loads of the 2,004 diodes on the memory inputs that the
parasitics name are missing from the switching power. Each is a single diode pin.

Clock skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_tree_report.tcl`` reads the final netlist with the routed parasitics at each corner and takes the
clock arrival, without the OCV derates, at the clock pin of every flop and of every memory. It reports the range at
the flops, at the memories and over both, and for each memory its own latency against that of its capture registers,
found from the data outputs through buffers. The same extraction is used at all three corners.

The skew over all sinks is bounded at 0.5 ns at every corner. The 512x64 read leaves about 1.2 ns of the period at the
slow corner (see *Kingpost-PIC implementation plan*, Memories). In the routed block the capture register's setup at
the memory's output slew is 0.32 ns, not the 0.15 ns assumed there, and the wire to it adds almost nothing, which
leaves about 1.0 ns at zero skew. A memory clock that arrives later than its capture register's takes that difference
straight off the read path. The 5% derates on the two clock paths, about 1.8 ns long and common only over their first
buffers, take up to 0.18 ns more. We allow the skew 0.5 ns of the remaining 0.85 ns, so that the read path keeps about
0.35 ns even with the latest memory clock against the earliest capture register.

======  ==================  ==================  =========  ===========================
Corner  Flops (ns)          Memories (ns)       Skew (ns)  Memory minus capture (ns)
======  ==================  ==================  =========  ===========================
slow    1.641 to 1.899      1.589 to 1.753      0.310      -0.104 to 0.034
typ     1.050 to 1.217      1.010 to 1.116      0.206      -0.071 to 0.014
fast    0.708 to 0.813      0.676 to 0.747      0.138      -0.043 to 0.010
======  ==================  ==================  =========  ===========================

The latest sink is the same sample-writer flop at every corner, and the earliest is one of the two east replica
memories (``u_rep1``, ``u_rep3``). ``clock-tree-bad`` runs the slow corner with four delay cells inserted in front of
``u_rep0.u_mem``'s clock (``tests/cases/clock_tree_bad.tcl``). Its latency rises to 3.952 ns, the skew to 2.363 ns,
and the check fails.

Reset tree
~~~~~~~~~~

``scripts/reset_tree_report.tcl`` reads the final netlist with the sign-off run's extraction of each corner, in each
mode, and follows the internal reset from the test-mode bypass multiplexer behind the synchronizer through every
buffer to its sinks. It prints the buffers of each level by cell, the worst recovery and removal slack at the
register clear pins, and the insertion delay from the multiplexer's output to the clear pins with its spread, read
without the OCV derates for the rising edge that releases the reset. The check fails if the sinks do not all lie
behind the same number of buffers, if a net of the tree drives more than 8 loads, or if recovery or removal is
negative.

On the layout of the reset tree build the tree has five levels (1, 2 and 10 ``sg13g2_buf_16``, 80 ``sg13g2_buf_8`` and
634 ``sg13g2_buf_4``) in front of 5,063 clear pins and two gates, with the same shape in both modes.

======  ==============  ===========  ===========================  ==========================
Corner  Insertion (ns)  Spread (ns)  Recovery, func / shift (ns)  Removal, func / shift (ns)
======  ==============  ===========  ===========================  ==========================
slow    1.031 to 1.196  0.165        6.156 / 27.088               1.266 / 1.473
typ     0.673 to 0.795  0.122        6.984 / 28.025               0.772 / 0.919
fast    0.462 to 0.555  0.092        7.454 / 28.549               0.499 / 0.626
======  ==============  ===========  ===========================  ==========================

The slacks read 0.05 to 0.11 ns below the sign-off command's on the same paths. The stand-alone timer applies the 5%
net derates to the loads as well, so the load on ``clk`` reads 22.0 fF late and 19.7 fF early against 20.96 fF in
sign-off. ``reset-tree-bad`` runs the slow corner in ``func`` with three ``sg13g2_buf_1`` in series in front of one
lane register's clear pin (``tests/cases/reset_tree_bad.tcl``). That sink then lies behind 8 buffers, the others
behind 5, the spread rises to 0.370 ns and the check fails.

Reset-clear timing
~~~~~~~~~~~~~~~~~~

``scripts/reset_clear_timing.py`` drives one timer session (``scripts/reset_clear_timing.tcl``) for each mode and corner:
``func`` at 140 MHz and at the 115 MHz grade's 8.695 ns, and ``shift``, at slow, typical and fast, nine sessions. Each
reads the final netlist, the whole sign-off run's extraction of its corner and the constraints with the sign-off's
timer settings, and replays the sign-off's worst setup and hold without the clear arcs; a replay more than 2 ps from
the sign-off run's report fails. It then finds every register input with a clear or preset arc (5,173 on the layout
of e893204), turns the clear and preset arcs on, and times the worst path from the reset's
source through any of them to each output port, for setup and for hold: with the sign-off's extraction at every
corner, and at slow and fast also with the crosstalk check's judged bound, read from the threshold copies that
``make crosstalk`` writes (every coupling at factor 2 late and 0 early), whose factor the net with the most coupling
must show. Setup must be at least 0 and hold at least 0.04 ns. An output that the interface's Reset section names
with no path from the reset through a clear fails, as do a session that stops, an unparsed gate line and a port
that no session reports.

``smp_tready`` and ``dec_tready`` are judged by their gates instead (``GATE_PORTS`` in the script, with the written
reason). The session traces each port back through buffers and inverters to its first cell with two inputs; under
case analysis of the asserted reset at the bypass multiplexer's output that cell's output must be constant, exactly
one of its inputs must have a path from the reset's source with the clear arcs off, that path must meet the budget,
and, timed from the reset's launch, the earliest change through a clear at the gate's other input must come after the
latest reset at the gate.

Whole run at e893204 (``runs/2026-12-26-reset-clear.rst``), setup of the clear paths, worst port of each group, in
ns (latest arrival after the rising edge at ``clk`` / slack); ``x`` marks the crosstalk bound:

====================  ====================  ====================  ====================  ====================
Outputs, 140 MHz      slow                  slow x                typical               fast x
====================  ====================  ====================  ====================  ====================
``tap_tvalid``        4.721 / +0.660        4.996 / +0.475        3.007 / +1.614        2.124 / +2.095
``tap_tlast``         4.534 / +0.847        4.795 / +0.677        2.886 / +1.734        2.039 / +2.180
``tap_tdata``         4.795 / +0.586        5.114 / +0.357        3.044 / +1.577        2.160 / +2.060
``soft_out_valid``    5.552 / **-0.572**    6.071 / **-1.000**    3.445 / +0.775        2.449 / +1.370
``soft_out_data``     5.930 / **-0.949**    6.572 / **-1.501**    3.677 / +0.544        2.654 / +1.166
====================  ====================  ====================  ====================  ====================

So the check fails: 93 of the through bus's 129 outputs miss at slow with the sign-off's extraction, all 129 with
the crosstalk bound, and the miss stands in ``signoff/pending``. At 115 MHz the same paths meet, +0.604 ns and
+0.052 ns with the bound, and in ``shift`` +15.36 ns; every hold is at least +0.87 ns. The ready gates' proofs hold
in every session: their own paths at slow +0.876 ns (``smp_tready``) and +1.797 ns (``dec_tready``), and the earliest
clear change 0.89 to 1.22 ns after the reset at slow, 0.46 to 0.59 ns at fast. Through the clears alone
``smp_tready`` reads -0.568 ns at slow. ``scan_out`` meets its 25% budget by +1.74 ns or more. The same scripts on
release 2.3's layout, rebuilt from 8ab1992 (DEF checksum b7aed75d, equal to the release run's) and timed by the
sign-off's timing groups at both grades, read ``soft_out_data`` -0.256 ns and ``soft_out_valid`` -0.133 ns at slow,
-0.667 and -0.520 ns with the bound, and the tap stream +0.741 ns.

``reset-clear-bad`` runs ``func`` at 140 MHz and slow alone on three bad inputs, and each must fail with its message:

=========================================================  =======================================================
Input                                                      Result
=========================================================  =======================================================
The net to ``u_tap_out.tap_tvalid``'s clear with 2 pF      Fails: ``tap_tvalid`` through its clear at -2.039 ns
more to ground (``reset_clear_timing.py bad-spef``)
``tap_tvalid`` taken as a gated port                       Fails: no written reason, and the reset reaches 0 inputs
                                                           of the register directly
No extraction                                              Fails: no such SPEF
=========================================================  =======================================================

The nine sessions, three side by side, took 7 minutes in the whole run.

Clock slew
~~~~~~~~~~

The constraints bound the slew on clock paths to 0.15 ns, and the timing tools do not report that limit. On the
release 1.0 layout at the slow corner, with the limit lowered to 0.06 ns, the timer's own slew report lists 843 pins,
every one a data pin against 0.87 ns, while the register clock pins reach 0.089 ns. ``scripts/clock_slew_report.tcl``
therefore measures it. It reads the final netlist with the whole sign-off run's extraction of one corner and the
constraints of one mode, and walks the clock network from the ``clk`` port through every combinational arc (buffers,
inverters, clock gates and muxes) to the register and memory clock pins, where it stops. At every pin on the way,
inputs and outputs of the tree cells and every clock pin, it reads the larger of the rise and fall slew. The limit is
read back from the constraints as the timer holds them. The check fails on a pin over the limit, on a register clock
pin that the walk does not reach, on a clock net that the extraction does not cover in whole, on no flop or memory
clock pin, and on constraints without the limit. ``make clock-slew`` runs it at the slow, typical and fast corners in
``func`` and ``shift``, six runs of about 15 s.

On the release 1.1 layout (run record *Release 1.1*) every run passes, and both modes give the same figures. The
tree is resized twice: after it is built, on the placement estimate, and in the ECO stage on the extracted routed
block, aiming at 0.133 ns (the limit over the slow corner's capacitance factor of 1.12).

======  ===================================  ===========  ======
Corner  Worst pin                            Slew (ns)    Result
======  ===================================  ===========  ======
slow    ``clkbuf_leaf_0__00879_/A``          0.145        pass
typ     ``clkbuf_4_2_0__00463_/A``           0.097        pass
fast    ``clkbuf_4_0__f__00463_/A``          0.084        pass
======  ===================================  ===========  ======

The release 1.0 tree fails at slow, with 35 pins over the limit and the worst at 0.201 ns, all inside the tree.
``clock-slew-bad`` runs the slow corner in ``func`` on three bad inputs, and each must fail with its message:

==================================================  =============================================================
Input                                               Result
==================================================  =============================================================
First tree cell behind ``clk`` cut down to size 1   Fails: 2 pins over, ``clkbuf_1_0_0_clk/A`` at 0.367 ns
(``tests/cases/clock_slew_bad.tcl``)
Detoured memory clock of ``clock-tree-bad``         Fails: 5 clock nets without parasitics
Constraints without the clock-path limit            Fails: no clock-path transition limit on ``clk``
==================================================  =============================================================

Utilization
~~~~~~~~~~~

``scripts/utilization.py`` reads the floorplan view and the final DEF and counts standard cells (fill cells left
out) and macros over the core, which is the bounding box of the rows. It fails if the die or the core of either
differs from the floorplan generator's output, if the core is not 1.4 times as wide as it is tall within 0.01, or if
the utilization at the floorplan is outside 54% plus or minus one point.

=========  ===================  ===================  ======  =========  ==========  ==========  ===========
Stage      Die (um)             Core (um)            Cells   Cells mm2  Macros mm2  Core mm2    Utilization
=========  ===================  ===================  ======  =========  ==========  ==========  ===========
Floorplan  2023.20 x 1447.74    2007.84 x 1432.62    28,617  0.5552     0.9996      2.8765      54.05%
Final      2023.20 x 1447.74    2007.84 x 1432.62    38,372  0.6353     0.9996      2.8765      56.84%
=========  ===================  ===================  ======  =========  ==========  ==========  ===========

The core's aspect is 1.4015 and the die's 1.3975. After the floorplan the clock tree and timing repair add about 6,000
buffers and inverters, antenna repair 2,009 diodes and hold repair 256 delay cells, with 1,475 more tie cells, so the
final block holds 9,755 more cells and 2.8 points more utilization. ``utilization-bad`` reads
``tests/cases/utilization_bad.def``, an outline two rows taller than the plan's with the macros alone on it, and fails
on its die, its core and its utilization of 34.57%.

Targets
~~~~~~~

The times are for ``make -j4`` from an empty ``build/power``. The own-checks times add the 2 s and 3 s of the gating
targets, measured alone, to the 7 min 17 s and 42 s measured before those targets existed. They were not measured
again once the reset tree and clock-slew targets joined them, which run beside ``power`` under ``make -j4``. Each
simulation runs on one thread, and the two netlist runs of the workload, about six minutes each, set the time of
``power``.

=====================  ================================================================  ==========
Target                 What it runs                                                      Time
=====================  ================================================================  ==========
``power``              RTL runs for the windows, two netlist runs of each power test,    7 min
                       activity by pin, instance power and the ratios
``clock-tree``         The skew report at the slow, typical and fast corners             19 s
``clock-slew``         The slew check at three corners in two modes                      39 s
``clock-slew-bad``     The slew check on its three bad inputs                            39 s
``reset-tree``         The reset tree report at three corners in both modes              50 s
``reset-tree-bad``     The same report at the slow corner on the chained clear pin       24 s
``utilization``        The floorplan view from the router's database and the check       2 s
``gating-check``       The clock-gating check on the RTL                                 2 s
``gating-check-bad``   The same check on the two faulty copies of the RTL                3 s
``kit-view-setup``     Worst setup at slow with the sign-off's and the kit's views       39 s
``own-checks``         ``power``, ``clock-tree``, ``clock-slew``, ``reset-tree``,        7 min 19 s
                       ``utilization`` and ``gating-check``
``own-checks-bad``     ``power-bad``, ``clock-tree-bad``, ``clock-slew-bad``,            45 s
                       ``reset-tree-bad``,
                       ``utilization-bad`` and ``gating-check-bad``, once the power
                       runs exist
=====================  ================================================================  ==========

The targets stand in ``mk/own_checks.mk``. The gating targets write to ``build/gating``, the reset tree targets to
``build/reset`` from the extraction of the whole sign-off run in ``build/signoff/full``, and the others only to
``build/power``. The simulation runs and the floorplan
view are made by ``tools/power.mk``.
