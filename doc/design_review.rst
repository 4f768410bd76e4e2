Kingpost-PIC design review
==========================

The plan was reviewed before design work by reading the requirements and the plan alone and working concrete cases
through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below was shown with a failing case, and the plan was changed for each.
A later reading of the plan added the faults RV-1 to RV-3. The last column names the test or run that covers the fix,
and says where that test has not yet run. Every bench run named below, and the whole sign-off, passed again in the release run
(``runs/2026-12-24-release-1.0.rst``), on the layout with decap cells and the ECO stage. The early check of DR-2 runs
in CI, which passed on the release commit.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - Holding ``scan_en`` by case analysis in both modes leaves its tree to every scan-enable and clock-gate test pin
       untimed, and an inserted enable that keeps one value in every mode fails the ``constrained`` rule.
     - In ``shift`` only ``test_mode`` is held, at 1. ``scan_en`` gets the 10 ns shift budget and is timed at 40 ns.
     - Whole sign-off (``runs/2026-12-24-first-signoff.rst``): ``constrained`` and ``sdc`` pass in ``func`` and
       ``shift``; in the flow's own mode ``scan_en`` is free and got a buffer tree of 999 buffers.
   * - DR-2
     - high
     - The plan called the scan ports static in ``func``, but the limits give ``scan_*`` 25% of the period there, so an
       SDC written from the plan fails the port budget check.
     - ``scan_in`` and ``scan_out`` get 2.17 ns in and out in ``func``; ``scan_en`` and ``test_mode`` are held at 0.
     - ``signoff run --early`` on the placed DEF with the ``func`` SDC, in CI (``make early``): passes.
   * - DR-3
     - medium
     - In a two-cell slot after a four-cell slot, the unread replica memories of cells 2 and 3 hold their last word,
       which enters all 864 residuals of cells 0 and 1. After reset those words are unknown.
     - An inactive cell's replica term is zeroed at the transport register and its memory keeps A_MEN low. A cell with
       no seed starts from zero taps.
     - Bench run ``cells``: slots of 4, 2, 1 and 4 cells, and first slots after reset at 1 and 2 cells, against the
       model; passes on the RTL, and in the whole sign-off's gate simulation on the synthesized and routed netlists.
   * - DR-4
     - medium
     - A 14-bit residual of -8192 against a chip of -32 gives terms of 524,288, and a 28-bit accumulator wraps at chip
       256 of 864. The conjugate of a chip of -32 does not fit 6 bits.
     - The residual saturates to 12 bits and chips saturate to +-31, which bounds a correlation sum by 109,707,264,
       below 2^27.
     - Bench run ``fullscale``: full-scale samples and saturated chips for a whole slot, and a strong misestimated
       neighbour at stage weight 511, against the model.
   * - DR-5
     - medium
     - Slot A (four cells, three stages), slot B (cells 0 and 1, two stages), slot C (four cells) with no tap load.
       Seeding C from B's final set gives cells 2 and 3 their stage-2 taps from A.
     - Set 0 holds each cell's latest final taps and only the last stage writes it. Set 3 holds loaded taps under a
       load flag for each cell.
     - Bench run ``seeding``, against the model.
   * - DR-6
     - medium
     - The next slot overwrites the final tap set within about 72,000 cycles, so a tap-stream stall of one slot sends
       a packet that mixes two slots.
     - The last stage of a slot waits until the previous packet has left. A longer stall backs up to ``smp_tready``
       once both slot buffers are busy.
     - Bench run ``tapstall``: ``tap_tready`` low for 80,000 cycles after a slot, checking both packets and
       ``smp_tready``.
   * - DR-7
     - medium
     - A reset at chip 400 with both streams running leaves the writer storing chip 400 as chip 0, and decisions of the
       lost slot pair with the next one. The minimum reset length was not given.
     - After release the writer drops samples through the first ``smp_tlast``, and a decision packet pairs only with a
       complete slot. The minimum length is 4 cycles.
     - Bench run ``reset``: 4 cycles of reset at chip 400, a transfer in the first cycle after release, later packets
       aligned; passes on the RTL and in the whole sign-off's gate simulation of both netlists.
   * - DR-8
     - medium
     - The slot budget left out the decision latency. With decisions 20,000 cycles after the last sample, 6 or 7 lanes
       need about 83,000 cycles against 77,600.
     - The decision wait is counted in the budget, and the lane rule keeps it.
     - Bench run ``workload`` with decisions sent 20,000 cycles late: ``FIGURE slot_cycles`` 62,196.
   * - DR-9
     - medium
     - The odd chip of a word trails the even one by a cycle, so seven stages reach the lane at 8 cycles for it and
       leave no reserve.
     - Stage weighting and the residual share one cycle, and the depth is counted for the odd chip (7). Release 2.0
       spends the reserved cycle on the two-cycle memory read, so its depth is 8, the limit.
     - An assertion in the RTL on both chips of every word, in every bench run; the routed slow-corner setup of every
       path, the merged stage included, has at least 1.125 ns of slack in the whole sign-off at the freeze, and
       0.698 ns in the release run, whose worst path is a port path (release 1.0, 115 MHz).
   * - DR-10
     - medium
     - With 90% of about 4,000 flops gated and the through bus counted among the gated, up to 400 flops run free, which
       puts idle at about 17% of full load.
     - At most 200 free-running flops outside ``kp_thru``, stream front ends loaded on ``tvalid``, a small idle
       sequencer, and the gated share reported with and without the through bus.
     - ``scripts/count_gated_flops.py`` on the synthesized netlist, in CI and in the release run (99.1% gated, 42
       free-running outside ``kp_thru``); ``make own-checks`` on the routed netlist of the release run: idle 11.6%
       and partial 39.4% of full load.
   * - RV-1
     - medium
     - Configuration or initial taps for slot N+1, sent while slot N runs, would change slot N between phases (a cell
       seeded from N+1's taps, a new active mask applied to N's pending packet). Tests that configure only between slots
       pass.
     - From the end of a slot's decision packet until its last phase ends, ``dec_tready`` is low for every packet
       type, and the tap writer keeps its own copy of the slot's mask, stage count and number.
     - Bench run ``errors``: configuration and initial taps sent during a slot, against the model.
   * - RV-2
     - medium
     - A correlation sum is the tap times the cell's chip energy, which follows its gains and shifts. With one fixed
       shift, chips of +-8 and +-16 give taps that differ by a factor of four for the same channel, and replicas that
       add interference.
     - A normalizer gain and shift for each cell, applied with a stated rounding, and stated binary points for taps,
       chips and replicas (taps in units of 1/64 sample LSB a chip unit, replicas in sample LSBs).
     - The model's convergence figures on case ``full``; bench run ``workload`` against the model.
   * - RV-3
     - medium
     - With only the release synchronized, the asynchronous assertion of ``rst_n`` drops ``dec_tready`` or
       ``tap_tvalid`` at any time, inside the neighbours' setup window, and timing sign-off does not see it.
     - Both assertion and release go through the two-flop synchronizer. The paths from its output through the clear
       pins to the ports are timed.
     - Bench run ``reset`` checks the two-cycle assertion, and since release 1.0 also a reset in mid-phase. The
       sign-off's slack check covers recovery and removal at the clears and the ready gates' reset paths; it times
       without the clear arcs, so ``make reset-clear`` (in ``make signoff``) times the paths from the synchronizer
       through the clears to the ports (R2-12).

Saturation flag ECO
-------------------

The ECO's plan (*Saturation flag ECO*) was reviewed in the same way, by reading the requirements, the interface note
and the plan alone. The faults EC-1 to EC-12 below were shown with a failing case or a missing figure, and the plan,
the tests or the method were changed where the last column says so. The runs named are those of the release 1.2
run (``runs/2026-12-24-release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - EC-1
     - medium
     - The plan reused "the clip conditions" without saying whether they are strict. A tap part of exactly 2047 or
       -2048 is not clipped, and an inclusive condition would set SAT for it.
     - The plan names the strict conditions, above 2047 and below -2048, which are those that select ``12'h7FF``
       and ``12'h800``.
     - Bench part ``satbounds``: 2047 and -2048 give SAT = 0, 2048 and -2049 give SAT = 1.
   * - EC-2
     - medium
     - "Two range conditions" would cover only one part if I and Q were saturated in parallel: a tap whose Q part
       alone clips would give SAT = 0.
     - The plan states that one shift and saturate stage takes the I part and then the Q part, so one ``clip``
       covers both.
     - Bench part ``satparts``: I alone and Q alone, each clipped high and low.
   * - EC-3
     - medium
     - A reset test in the middle of a tap packet finds the flag already cleared by ``start``, so a flag flop whose
       reset pin stayed on its tie would pass it.
     - Bench part ``satabort``: a reset after a last-stage clip and before its header, then slots that must send
       SAT = 0.
     - ``satabort`` fails on a copy of the patched RTL whose flag has no reset, where ``satreset`` passes. The ECO
       sign-off's ``equiv`` also compares every register's reset (its ``resets`` item).
   * - EC-4
     - medium
     - No stage count was named for the tests; with one stage an "earlier stage only" test is impossible, and a stage
       count of 0 acts as 1.
     - Tests at every stage count, with earlier-stage clipping at two and three stages.
     - Bench parts ``satlast`` and ``satearly`` (two and three stages), and ``satstages`` (stage counts 0 and 1, with
       and without a last-stage clip).
   * - EC-5
     - medium
     - The flag is a plain flop off the scan chains, against full scan. In capture it is not observed or controlled.
     - A spare multiplexer in front of the flag, selected by ``scan_en``, makes it a stage of chain 0, ahead of a
       flop on a free-running leaf so that the new link keeps its hold margin. The chain tracer counts such a stage
       (plan, Scan stage).
     - Scan shift on the ECO layout: 5,066 stages on 8 chains (5,065 scan flops and the flag), no register without
       scan. ``make eco-scan-bad`` ties the select low, and the tracer and the shift both fail.
   * - EC-6
     - medium
     - Freeing the truth-table rows that no sampled state reached can give the wrong value for a reachable but rare
       combination of the cut nets.
     - Every cut and cover is proved by SAT over all register states, and a counterexample joins the next round.
       The first cut of the flag failed its proof this way and the second passed.
     - ``make eco-cone-bad`` (one round only must fail); the ECO sign-off's ``equiv``.
   * - EC-7
     - medium
     - The timing budget gave no slack at the range nets, at ``start`` or at header bit 22, and no derivation of its
       figure.
     - Far existing nets are tapped by a spare buffer by their driver, so their old loads keep their timing. The
       slacks of the new paths at every corner are measured on the ECO layout.
     - ECO sign-off ``slack`` and ``electrical``; the run record gives the new paths at each corner.
   * - EC-8
     - medium
     - The flag's clock leaf was chosen by distance alone, with no figure for the skew it adds or for hold on the
       short paths into the flag.
     - The leaf is the nearest with fewer than eight sinks; sign-off judges setup and hold in both modes at every
       corner, and the clock-slew check runs on the ECO layout.
     - ECO sign-off ``slack``; ``make eco-own`` clock slew.
   * - EC-9
     - medium
     - No spare inventory was given against the mapped gates, and a greedy choice could run out of a kind.
     - The plan gives the group and the spares taken (20 of 1,264).
     - The spare map of the ECO layout (``make eco-spare-map``).
   * - EC-10
     - medium
     - The frozen table is checked against the database that make rebuilds, which could differ from the release 1.1
       layout if the flow did not repeat exactly.
     - The release 1.2 run rebuilds release 1.1 from a clean clone, and its GDS and DEF are compared with those of
       the release 1.1 run by checksum.
     - The release 1.2 record.
   * - EC-11
     - medium
     - The goals did not catch a master swap, and the own checks on the ECO layout and antennas on the new wires were
       not named.
     - A goal of no cell resized; the own checks run on the ECO layout; the router's antenna check and sign-off's
       ``antenna`` judge the new wires, which may only change layers.
     - ECO sign-off ``goals``, ``frozen`` and ``antenna``; ``make eco-own``.
   * - EC-12
     - low
     - The plan said the flag is set by ``clip`` where it meant ``tap_clip``, and did not say that the interface note
       gains the bit.
     - Both corrected.
     - None needed.

Release 2.0 at 140 MHz
----------------------

The plan of the 140 MHz grade (*Kingpost-PIC implementation plan*, release 2.0) was reviewed before the RTL of the
two-cycle read landed, by one reader who had only the requirements, the 140 MHz limits and the plan. The findings R2-1
to R2-24 are below with what was changed and the test or run that covers each. Runs named ``trial`` are the layout
trials of ``runs/2026-12-25-140mhz-trials.rst``, and the release run is ``runs/2026-12-25-release-2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2-1
     - high
     - The rule that no 512x64 macro is accessed in the cycle after a read was stated for the sequencer alone, but
       the sample writer and the normalizer's replica writes also access the memories. A write into a slot buffer
       in the cycle after its last read would change nothing in the behavioural model and could go unseen.
     - The rules are RTL assertions at every 512x64 macro's pins, whatever drives them: a read at an edge leaves the
       macro idle (no access at all) at the next, and a capture register loads only two edges after a read of its
       own macro with the macro idle between. The datasheet's timing diagram keeps A_DOUT through write and idle
       cycles; our rule is stricter and allows no access at all.
     - Every bench run evaluates the assertions and passes, in the release run too (bench 15 of 15). Each assertion
       fires on a broken copy of the RTL (``doc/verification.rst``). The locked bench cannot take a case with the writer
       released at a slot buffer's last read; release 2.1's read path testbench has it (``make readpath``, test
       ``release``), and the per-macro proof shows on the whole block that no 512x64 enable is high at two edges in a
       row (``make formal``).
   * - R2-2
     - medium
     - An exception that matched only part of its intended pins would pass the sign-off's check, which fails only a
       name that matches nothing, and in shift mode the read needs no exception.
     - The SDC counts the 384 macro outputs and 352 capture registers that it names and stops with an error on any
       other count. The exception holds in the functional and layout modes only, and covers no 256x32 memory, no
       memory input, no enable and nothing after the capture registers.
     - The release run's ``exceptions`` (7 exceptions, 708 endpoints, each with its reason) and ``slack`` pass; the
       count fails on a narrowed pattern (``doc/verification.rst``).
   * - R2-3
     - high
     - The ECO stage works in one mode; if that mode held ``scan_en`` at 0, shift-mode hold would never be padded.
     - None needed: the layout's own mode holds neither ``scan_en`` nor ``test_mode``, so the shift paths are
       padded at the functional clock. The plan now says so.
     - Sign-off ``slack`` in ``shift`` at every corner, release run.
   * - R2-4
     - high
     - At 140 MHz a slot at the air rate lasts 94,500 cycles and the datapath is busy for about 44% of it, not 53%,
       so the idle and partial ratios rise if they are measured on the 115 MHz slot rate of the bench.
     - The power figures take the bench's activity per cycle at 7.142 ns and add the idle cycles that a 140 MHz slot
       has beyond the bench's 77,625 (``doc/verification.rst``, power).
     - ``make signoff-own``, power, release run: idle 12.7%, partial 39.8% total and 41.9% cells, at the air rate.
   * - R2-5
     - high
     - No static drop figure was given for 140 MHz, where the busy-period current is about twice the slot average.
     - The sign-off's ``ir`` measures the drop at 140 MHz on the bench's activity. The grid and the TopMetal1 supply
       straps are those of release 1.x, whose worst drop was 0.022% of 3%, so even twice the current keeps the
       block far inside its share.
     - Sign-off ``ir``, release run: VDD 0.072%, VSS 0.104%.
   * - R2-6
     - high
     - ``smp_tready``'s 2.08 ns had no figure behind it; the synchronizer stood by ``rst_n`` at the north edge, about
       1.3 mm from the sample pins.
     - The synchronizer and its multiplexer stand in the sample front end's region, since ``rst_n`` is asynchronous
       and its wire costs nothing, and the ready gates take its output beside the reset tree. A third synchronizer
       stage was not taken, because the interface note and the bench fix the internal reset to the second sampling
       edge.
     - Trial C (sign-off extraction, slow): ``smp_tready`` +0.395 ns, from the writer's buffer select; release run:
       +0.929 ns at slow, from the synchronizer.
   * - R2-7
     - high
     - Only the memory read was analysed at 7.142 ns.
     - Release 1.2's layout was timed at 7.142 ns by class (``runs/2026-12-25-140mhz-start.rst``): 418 failing
       endpoints, 352 of them the read. The rest were synthesized for 8.695 ns; the 140 MHz synthesis and layout
       close them.
     - Trial C's sign-off ``slack``: only the 352 capture registers miss at slow. Release run: no endpoint misses,
       worst +0.150 ns at slow (a lane accumulator), the reads +7.277 ns.
   * - R2-8
     - medium
     - The 256x32 margin used the datasheet and 0.15 ns of setup, where the Liberty and a scan flop's setup give
       about 0.8 ns less.
     - The margin is taken from placed timing.
     - Trial D: 256x32 read to capture +0.278 ns at slow (flow extraction); in the release run no endpoint misses.
   * - R2-9
     - medium
     - Capture registers away from the memory pins put up to a millimetre of wire on a memory output, beyond the
       Liberty's load range and the 0.71 ns transition limit.
     - Repair buffers the outputs to the transition and capacitance limits; the drawing no longer calls bands A and
       B replica capture.
     - Sign-off ``electrical`` passes in the release run.
   * - R2-10
     - low
     - The transport register could be dropped to win back a reserve cycle, and nothing bounds ``REPLICA_DEPTH``.
     - The transport register stays, since it carries the words to the die centre and zeroes the inactive cells. The
       RTL asserts ``REPLICA_DEPTH <= 8``.
     - Every bench run.
   * - R2-11
     - medium
     - A lane's enable reaches tens of gates within the accumulator's cycle.
     - None needed beyond timing.
     - Release run: the worst path of the block is a lane accumulator at +0.150 ns at slow.
   * - R2-12
     - medium
     - Paths through a register's clear pin to a port are timed only if the timer enables those arcs.
     - The sign-off times without these arcs, as the timer does by default, so ``make reset-clear`` times every path
       from the synchronizer through a clear or preset pin to an output port with the arcs on, at every corner and
       mode and with the crosstalk bound, against the port's budget. The ready gates take the reset beside the tree,
       and the check judges the ready outputs by their gates: the asserted reset holds each gate constant, its own
       path meets the budget, and a clear's change reaches the gate's other input only after the reset (at slow 0.89
       to 1.22 ns after it on the layout of e893204), so ``smp_tready``'s negative slack through the sample writer's
       clears (-0.568 ns at slow) is a path that cannot change the port. The tap stream's outputs meet their budget
       through the clears (+0.586 ns at slow). The through bus's outputs, registers that the tree clears, miss the
       3.9 ns budget at 140 MHz and slow by up to 0.949 ns, 1.501 ns with the crosstalk bound (0.256 and 0.667 ns on
       release 2.3's layout); that miss stands in ``signoff/pending``.
     - ``make reset-clear`` in ``make signoff``; run record *Reset clear paths*.
   * - R2-13
     - medium
     - The tree-variation allowance took 5% of 0.3 ns where the plan's own range reaches 0.45 ns.
     - 25 ps, 40 ps kept at sign-off, ``ECO_HOLD_MARGIN`` 0.07 ns, and a sign-off goal of at least 0.04 ns of hold.
     - Sign-off ``goals``, release run: hold +0.071 ns at fast.
   * - R2-14
     - medium
     - The ECO stage repairs setup on the nominal extraction, which reads better than the sign-off's slow corner.
     - ``ECO_SETUP_MARGIN`` is 0.1 ns, from the 0.09 ns measured between the two on trial C.
     - Release run ``slack``: setup +0.150 ns at slow.
   * - R2-15
     - low
     - The floorplan's widths and heights were rounded (470 um between the north macros, 690 um for the bands).
     - The plan gives 438.9 um (358.9 um after halos) and 663.5 um (about 250 um a band).
     - None needed.
   * - R2-16
     - low
     - The reset tree's figures counted the two ready gates as sinks and did not give the split rule.
     - The plan gives 5,063 sinks, the ceil(N / 8) split and 633 leaves of 7 or 8 clears.
     - ``make reset-tree`` in the release run.
   * - R2-17
     - medium
     - The decoupling used the slot-average charge; a busy cycle draws more.
     - The plan derives the busy-cycle charge from release 2.0's power runs: 250 pC, about 3 nF for our own 7% target
       against about 1.6 nF in the block, so a busy cycle droops by about 12.7%. The decap was not enlarged.
     - Open: listed in the README. Release 2.1 measured the charge (``make charge``, 450 pC in the worst window) and
       found that the 1.2 nF of decap counted here was not in the final layout (R3-1, ``signoff/pending``).
   * - R2-18
     - low
     - The reset tests that the specification asks for were not named.
     - None needed: the bench's ``reset`` run plays each reset alone and in mid-traffic, at the minimum length, with an
       access in the first cycle after it, and the interface note gives the rules.
     - Bench run ``reset``.
   * - R2-19
     - low
     - Stale figures: 83,000 against 82,600 cycles, release 1.x's slot cycles and RTL freeze.
     - Corrected; the plan says which figures are release 1.x's.
     - None needed.
   * - R2-20
     - medium
     - The plan had no clock-tree section for 140 MHz.
     - A section gives the tree, the memory clock taps (the 512x64 clocks lead their input registers) and the checks
       after the ECO stage.
     - Sign-off ``clocks`` and ``slack``; ``make clock-slew``; release run.
   * - R2-21
     - low
     - A spare ``sg13g2_inv_1`` cannot drive 300 um within the 0.71 ns transition limit, and a spare flop taken by an
       ECO is not a scan flop.
     - An ECO drives long spans with the spare buffers; the release 1.2 ECO put its flop behind a spare multiplexer on
       a chain.
     - The ECO's own ``electrical`` and scan shift, when an ECO is made.
   * - R2-22
     - low
     - ``scan_en`` was missing from the port table.
     - Added.
     - None needed.
   * - R2-23
     - low
     - The gated share with the through bus was close to 90%.
     - None needed: the through bus's data stages load only on valid and are gated.
     - ``make flops`` in the release run: 5,048 of 5,094 flops gated (99.10%).
   * - R2-24
     - low
     - The datasheet gives no minimum cycle time, and the BIST port was not argued.
     - The BIST enable, clock and inputs are tied low in the wrapper, which the equivalence proof and the netlist show;
       the macro has no cycle limit in its datasheet or Liberty beyond the 0.4 ns pulse width.
     - Sign-off ``equiv``.

Release 2.1: clock tree, power and decoupling
---------------------------------------------

The plan's Clock tree, Power and Decoupling sections, rewritten for release 2.1 from the measured busy-cycle charge,
the tree trials and the decap study, were reviewed before the layout changes landed, by one reader who had only the
requirements, the 140 MHz limits and the plan. The findings R3-1 to R3-12 are below. Trials are those of
``runs/2026-12-25-release-2.1-trials.rst``, and the release run is ``runs/2026-12-25-release-2.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R3-1
     - high
     - The decap was sized on the mean charge of a 64-cycle window. The slot buffer and the replica memories are read
       together every other cycle, so a read cycle draws about 95 pC more than the window's mean, and the memories'
       alternate reads, the plan's own remedy, change no window's mean.
     - The plan gives the worst cycle beside the worst window (664 pC, 277 mV, 23% of VDD on release 2.0's layout)
       and says what the window sizing assumes. Sizing stays on the window; the worst cycle is in the open target.
     - ``make charge`` reports the worst cycle by group; ``signoff/pending`` row ``droop``.
   * - R3-2
     - high
     - A lead of 0.5 ns does not cover the 512x64 input hold of up to 1.38 ns at slow, so "hold repair pads no
       memory input" was wrong, and the plan's hold figures disagreed (0.85 to 1.05 ns against 1.38 ns).
     - The plan gives both sources and says that hold is repaired at both corners of the layout, memory inputs
       included, and checked by sign-off at all three.
     - Whole sign-off ``slack``, hold at slow, typical and fast in both modes.
   * - R3-3
     - medium
     - A memory clock tapped up to 800 um away breaks the 300 um bound on tree wires and may pass 0.15 ns of slew or
       the fanout limit of 8.
     - A tap is a net of at most 7 loads (the script's rule, now stated), and the clock-slew check reads the memory
       pins at every corner and mode. No buffer at the memory pins: the check passes with room.
     - ``make clock-slew``; trial M's worst memory pin 0.085 ns at slow.
   * - R3-4
     - medium
     - The plan's busy share (53%) is the 115 MHz one, and its idle column, read as the idle run, gives an idle ratio
       of 22% and a partial ratio of 48%.
     - The busy share at 140 MHz is 44%. The column is the full-load run's waiting cycles, in which the next slot's
       traffic arrives; the idle run draws 13.6 pC a cycle, and the plan says so.
     - ``make power``: idle 12.5%, partial 39.7% and 41.7% on trial P; the release run.
   * - R3-5
     - medium
     - The droop above 7% is not in the timing, and the slow corner's 10% is taken by the static and dynamic budget.
     - Stated in the plan and as a risk in the integration notes; no derated timing run.
     - None run: listed as open.
   * - R3-6
     - medium
     - The static drop uses the slot's mean current, while a busy phase draws about twice it for 1,728 cycles.
     - The plan gives the busy phase's static drop as about twice the measured one, and the rest of the 3% as the top
       level's.
     - Sign-off ``ir`` in the release run (mean current); twice that stays under a tenth of the 3%.
   * - R3-7
     - medium
     - The reset tree's leaves take 7 or 8 clears and only one slot is free, so a spare flop cannot take its reset
       within the fanout limit and the equal-depth rule, and few clock leaves are free.
     - None in this release: it changes the reset tree's timing. Listed as open for the ECO plan.
     - None.
   * - R3-8
     - low
     - The power figures mixed bases (standard cells or whole block, air rate or bench slot).
     - Each figure in Power now names its base.
     - None needed.
   * - R3-9
     - low
     - Glitches and the through bus's worst traffic are not in the worst window.
     - Stated in Power with their size (8.5 pC for every tenth of the logic's 85 pC that glitches).
     - None run: no timed simulation of the worst window.
   * - R3-10
     - low
     - The ECO margins come from one trial.
     - None in this release. Trial F read +0.037 ns of hold in sign-off against the ECO's aim of 0.07 ns, 33 ps
       apart, on a memory input whose clock had lost its lead; with the lead back (trials K to P) sign-off reads
       +0.046 ns.
     - Whole sign-off ``slack`` on each release.
   * - R3-11
     - low
     - The 0.71 ns and 0.15 ns transition limits were not marked as our own, and the 50 ps hold uncertainty was said
       to cover a clock-slew effect that the timer already counts.
     - Both marked as our own targets, and the claim removed.
     - None needed.
   * - R3-12
     - low
     - Small figures disagreed: 2,150 + 240 pF against 2.37 nF, the tree's 0.28 ns spread, the clock pins without the
       gates', the tree trial quoted for a 1,034-cell tree.
     - Corrected (2,134 pF placed, 1.652 to 1.936 ns, 529 gate pins named).
     - None needed.

Release 2.2: power, glitches, dynamic drop and droop timing
-----------------------------------------------------------

The plan's Power and Decoupling sections, rewritten for release 2.2 from the counted memory power, the glitch runs,
the dynamic drop analysis and the derate characterization, were reviewed by one reader who had no part in them, with
the requirements, the plan and the runs' reports. The review came after the flow change that closes the layout with
the droop (trial t22c) and before the release run's figures. The findings R4-1 to R4-11 are below. The release run is
``runs/2026-12-25-release-2.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R4-1
     - high
     - The top level's requirement rested on 11.5 nF of chip decap placed at the feed points behind no resistance.
       At a decap cell's 2.80 fF/um2 that is 4.1 mm2, 1.4 times the block, and without it 84 mV is reached at 11.3
       ohm a feed point, not 52.5. The integration notes gave no requirement.
     - The drop analysis sweeps the chip decap (0, 2.5, 5 and 11.5 nF) and gives, for each, the R and L a feed point and
       a net at which the top level's 48 mV is reached, states that the model's chip decap is ideal and at the feed
       points, and gives the area each amount takes. The integration notes carry the table and the current profile.
     - ``make drop`` on the release layout: the boundary's 48 mV binds first at every amount (4.6 ohm a feed point
       with none, 80 ohm with 11.5 nF).
   * - R4-2
     - medium
     - The drop deck took the zero-delay charge: the worst cycle is 760 pC with glitches against 667 pC, and the
       boundary's part of the drop grows with it.
     - Each instance's charge takes its group's glitch share of the worst window (worst cycle 674 to 769 pC on the
       release layout); a missing or inconsistent share file stops the analysis.
     - ``make drop`` and ``make drop-bad`` on the release layout.
   * - R4-3
     - medium
     - With 25 mV of own drop on every instance and the top level's 48 mV, trial t22c's 256x32 reads missed setup by
       0.190 ns: their 5.2 ns clock-to-output takes the derate, and the deck spreads a macro's current over its supply
       stripes, so its internal grid is not modelled. The memories take the standard cells' curve.
     - The memories' timing views are characterized at their pins, so the drop inside a macro is in its views, and the
       deck's drop at the pins (under 1 mV) plus 48 mV is what the timing adds. Their sensitivity to supply was not
       measured and the standard cells' curve stands in; listed as open in the plan.
     - ``make droop-timing`` on the release layout (worst path and its start printed).
   * - R4-4
     - medium
     - The drop check passes 36 mV of own drop while the flow closes with 25 mV; at 36 + 48 mV on every instance
       release 2.1 missed by 0.763 ns.
     - The plan says that the 36 mV share is the grid's bar and that the timing with each instance's own drop is the
       timing bar; the flow's 25 mV is a closure margin taken from the drop distribution (99.9% of instances under
       22 mV).
     - ``make droop-timing`` in every ``make signoff``.
   * - R4-5
     - medium
     - Setup credited the capture clock with the worst cycle's own drop, as if it repeated, while the load alternates
       between about 600 and 300 pC a cycle.
     - The cycle before the worst one is simulated with its own currents, and the capture clock takes its drop there
       (never more than the launch side's). The timer's reconvergence credit gives part of the difference back on
       the common trunk, so the same timing with no credit at all is given as the bound.
     - ``make droop-timing`` on the release layout; the bound by hand with the credit off.
   * - R4-6
     - low
     - The 7% was said to fill the margin to the slow corner's 1.08 V while the timing derates below it, and the
       dynamic share (across a cell) was called the same bar as the static one (per rail).
     - The plan now takes the slow corner as the supply's own tolerance, the droop on top of it, and the droop timing
       as the bar; it says which figures are per rail and which across a cell.
     - None needed.
   * - R4-7
     - low
     - The glitch share comes from one correlation window (371 pC), which stands for neither phase, and is applied to
       the waiting cycles too.
     - The plan gives the bound with the worst window's shares (+29.9% on full load's standard cells, idle ratio still
       12.5%) and says that the figure errs high. Convolution windows were not measured.
     - ``make glitch``.
   * - R4-8
     - low
     - The memory and capacitance figures disagreed (8.80 against 8.48 mW, 8.5 mW, a power report said to keep the
       timer's figure, 2.40 against 2.37 nF).
     - Each figure given once with its base; the charge tool's lumped 2.40 nF and the deck's 2.37 nF named apart.
     - None needed.
   * - R4-9
     - low
     - The tap memory's read count in the plan gave 128 a slot where the counts and the script give 256.
     - Worded as the script counts it: 16 for every convolution but one from zero taps, and 16 an active cell.
     - ``make power`` (exact counts).
   * - R4-10
     - low
     - The rail-end rule's reason was wrong (a cell between two stacks can lie 25 um from the nearer one), the hot
       buffer's factor was overstated, and no drop existed for the layout after the move.
     - Reason and factors corrected (1.4 and 2 times); the release's drop run measures the layout after the move.
     - ``make drop`` on the release layout.
   * - R4-11
     - low
     - The MIM study still judged MIM by the lumped bound on release 2.0's charge, which the drop analysis replaced.
     - The plan now judges it by the analysis: the memories' own drop is under 1 mV, so MIM over them counts only as
       decap beside the top level's impedance (0.45 nF).
     - None needed.

Release 2.3: crosstalk, electromigration and the drop at the corners
--------------------------------------------------------------------

The plan's new sections (the clock tree's growth and rule, the drop at the corners, Electromigration, Crosstalk) and
the checks behind them were reviewed by one reader who had no part in them, with the requirements, the locked limits,
the plan and the runs' outputs on release 2.2's layout. The findings R5-1 to R5-12 are below. The checks that
the fixes changed were run on release 2.2's layout, where it applies, and on candidate c8
(``runs/2026-12-25-release-2.3-candidate.rst``). They came before the
flow's ECO pass at the crosstalk bound and the grid's long via stacks, and before any release run of 2.3.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R5-1
     - high
     - The judged crosstalk figure put one factor on both sides of a path, so factor 2 slowed the capture clock for
       setup and factor 0 sped it for hold, and both gained slack (setup +0.374 against +0.335 ns, hold +0.008
       against +0.000 ns on release 2.2). The droop run had the same credit.
     - The judged reading is split: late side (launch clock and data) at 2 and early side (capture clock) at 0 for
       setup, the reverse for hold, from separate early and late parasitics, each proved on the most coupled net.
       The droop run reads the same split and must match the check within 2 ps. The ECO pads hold at the same split.
     - ``make crosstalk-bad`` (the capture clock's ground rewritten as coupling passes the one-factor reading and
       fails the split at -0.199 ns); ``make droop-crosstalk``; candidate c8.
   * - R5-2
     - high
     - The extraction folds 475,702 pairs of coupling into ground, which neither bound counted, and the plan's 4%
       coupling on the clock tree came from that folding, not from the tree's pitches.
     - Each folded pair is taken at the extraction's 0.1 fF threshold in the judged timing reading and as an
       aggressor in the noise check. The installed extractor gives the same file at any threshold, so no finer
       extraction is possible for the sign-off's parasitics; the ECO's own extraction keeps couplings down to
       0.01 fF. The plan's clock-tree figure is restated. The router's extraction, which keeps every coupling,
       reads the bound worse (setup -0.054 ns, hold -0.120 ns on release 2.2): an open risk (README).
     - ``make crosstalk`` and ``make noise`` on release 2.2 and candidate c8.
   * - R5-3
     - medium
     - The fast noise run paired fast devices with the smallest capacitance only (0.88), and the slow run kept the
       25 C wire resistance; the worst fast net read 578 mV against 570 mV at 1.12. Reading the check for this
       finding showed a fault of its own: half of the SPEF's coupling entries name the other net's node first, and
       their coupling had landed on a floating node, so the earlier pass was not valid.
     - Three runs: fast at 0.88 and at 1.12 capacitance, slow at 1.12 with wire resistance x1.37, each with its own
       slews; each entry's node is taken on the victim's side. The check now fails on release 2.2, t23f and c8
       (README, What is open; ``signoff/pending``).
     - ``make noise`` on release 2.2 (worst 734 mV against 560 mV at fast), t23f and c8; ``make noise-bad``
       (folded entries onto a register's data net fail).
   * - R5-4
     - medium
     - The memories' fast views are at -55 C against the cells' -40 C, and the worst hold paths end at memory data
       pins, whose hold falls from 0.552 ns at typical to 0.358 ns at -55 C.
     - Not fixed: the kit has no -40 C view and the macro's input hold was not simulated. Stated in the plan and the
       README as open; the 0.04 ns kept at sign-off is the only allowance.
     - None.
   * - R5-5
     - medium
     - Factors 0 and 2 are not the extremes when an aggressor switches faster than its victim (11 of 37 setup and
       10 of 31 hold stages of release 2.2's worst paths).
     - The bars stay on factors 0 and 2, which the target defines; the check lists each stage's victim and aggressor
       slews, and the plan states the gap.
     - ``make crosstalk`` (stage slews).
   * - R5-6
     - medium
     - Droop timing took only the worst cycle's drops, while at fast 12,777 instances drop up to 19.9 mV more in the
       cycle before it.
     - Droop timing runs each simulated cycle: setup with the launch in the cycle before and in the worst, hold with
       each cycle's largest and least drops on the clock cells, and judges the worst.
     - ``make droop-timing-bad`` (one capture-clock buffer's previous-cycle drop raised moves the hold verdict).
   * - R5-7
     - medium
     - The corners' resistance was the typical rules scaled by temperature with the LEF's vias, and a switch let the
       fast verdict pass on the typical 9 ohm cuts.
     - The corners take the LEF's sheet and cut resistance scaled by the process specification's coefficients; the
       switch is gone and a corner on other figures is refused.
     - ``make drop-bad`` (a rule-cut fast summary refused); ``make drop``.
   * - R5-8
     - medium
     - The clock rule left the 91 nets that feed clock gates on the default rule (36% coupling), and the check read
       only the rule's name.
     - Nets that feed clock gates are above the leaves; the check reads the rule's spacing from the DEF and needs
       twice the LEF's least on Metal1 to Metal5.
     - ``make clock-rule-bad`` (a rule at the least spacing, a gate branch without the rule); trial n1.
   * - R5-9
     - low
     - Three checks failed with no pending row, and the README gave the typical drop alone.
     - ``signoff/pending`` lists every open own check with its figure; the README gives the corners.
     - ``git ls-files signoff/pending``.
   * - R5-10
     - low
     - The slow deck ended before 6.7% of the worst cycle's charge was delivered, and the capture clock took the
       top level's 48 mV, an assumption.
     - The deck runs a following cycle, the feed charge must match within 2% at every corner, and the capture clock
       takes only its own least drop.
     - ``make drop-bad`` (a deck without the following cycle refused); ``make droop-timing``.
   * - R5-11
     - low
     - The droop run's coupling check only echoed the factor that it was given, and its factor-2 figure differed
       from the crosstalk check's by 7 ps.
     - The droop run proves each reading with the coupling probe and must match the crosstalk check's split
       reading within 2 ps.
     - ``make droop-timing-bad`` (a probe net with every other coupling doubled, a figure 5 ps off).
   * - R5-12
     - low
     - The noise and droop runs did not check that the extraction belongs to the netlist they sign.
     - Droop timing refuses an extraction with a net or instance that the netlist lacks, in every mode; the noise
       check needs exactly the netlist's routed nets in the SPEF and a SPEF no older than the final DEF.
     - ``make droop-timing-bad`` (a renamed net); ``make noise-bad`` (a dropped net, a stale SPEF, release 2.2's
       SPEF against t23f's netlist).

Found while running release 2.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These came from the release runs and from reading the droop check's results again; no reader reviewed them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - L-1
     - high
     - The droop check took the timer's clock reconvergence credit, which with the launch side derated for the droop
       credits the droop of the shared clock cells, as if it lasted to the capture edge. Candidate c8 read -0.073 ns
       on ``smp_tvalid``; the 256x32 read into ``u_tap_out`` is -0.090 ns with the OCV factors' credit alone.
     - Paths within 0.25 ns of the worst are timed with no credit and given the OCV factors' credit from the
       underated session; that figure is judged, and the timer's and the bare one are printed.
     - ``make droop-timing`` on c8; no bad input of its own yet (listed as open).
   * - L-2
     - high
     - ``make signoff`` ran the crosstalk check beside the 115 MHz sign-off whose report it reads, so the first
       release run at 0555d4a failed ``crosstalk`` and ``crosstalk-bad`` (no ``full115/report.json``).
     - Crosstalk and noise follow the 115 MHz run in one chain; the droop with the crosstalk bound and the droop
       check's bad inputs come after both chains.
     - The release run.
   * - L-3
     - medium
     - ``noise-bad``'s foreign case took another build's final netlist, which in a clean build is the same layout,
       so it would have passed and failed the bad-input target.
     - The foreign case takes the layout's synthesis netlist against its extraction (1,998 of 29,186 nets missing
       on trial r6).
     - ``make noise-bad``.
   * - L-4
     - medium
     - The noise ECO's table names nets and drivers of one layout, so a change before the ECO leaves it stale.
     - The ECO stops on a row whose net or driver does not match (seen on trial d1: ``rebuffer10618`` was buf_1,
       not inv_2); a new layout needs a noise run and ``make noise-eco-list``. Choosing the victims inside the
       flow from its own extraction is not done.
     - Trial d1.
   * - L-5
     - medium
     - ``noise-bad``'s folded case took the register data net with the fewest pins, which on the release layout is a
       hold buffer's, and 100 folded entries (10 fF out of 8.95 fF of ground) stayed under its margin, so the bad
       extraction passed, in the release run and unnoticed on trial r6.
     - The case takes the register data net whose driver has the slowest edge and moves all of its ground into folded
       entries (f7abf65).
     - ``make noise-bad`` on the release build: 425 entries on ``g_lane[4].u_lane.sum_i[9]``, a data pin at 686 mV
       against 580 mV; the whole target passes.
