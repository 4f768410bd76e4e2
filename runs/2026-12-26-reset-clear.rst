Reset clear paths
=================

The sign-off times without the registers' clear and preset arcs, so no path from the reset synchronizer through a
register's clear pin to an output port had a check of its own since release 2.0. ``make reset-clear`` (31019de,
e893204) times them on the final layout, at every corner and in each mode, with the sign-off's extraction and with
the crosstalk bound, and runs in ``make signoff`` after the crosstalk check (``doc/plan.rst``, Sign-off;
``doc/verification.rst``, Reset-clear timing). This record holds its first whole run, its figures on release 2.3's
layout, and the trials of a fix for the miss that it found.

The machine had been replaced since release 2.3, so every build here started empty. The flow builds a layout in about
three minutes; the sign-off and the own checks take the rest of a whole run.

Whole run at e893204
--------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran from a clean clone of e893204 with an empty build folder, from
13:10 UTC. The clone lay beside the locked limits. It built the main branch's flow after release 2.3 (trial d5's,
1366017), DEF checksum 020eba9d, equal to the build of 602838e in the main checkout.
``signoff run signoff/kingpost_140.toml --release`` ran in the same clone once the 115 MHz run had ended and passed
in 17 min 54 s::

  make signoff, 140 MHz (e893204):  SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  make signoff, 115 MHz (e893204):  SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff run --release (e893204):  SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  own steps (e893204):              OWN STEPS FAIL: drop, em-bad, port-buffers-check and crosstalk-bad failed with no
                                    pending row; droop-crosstalk and reset-clear OPEN; the other 23 steps passed
  make exit 2 after 8,340 s (2 h 19 min)

=========================================  ============================  ============================================
Figure                                     Release 2.3 (8ab1992)         Main branch, e893204
=========================================  ============================  ============================================
Setup, ``func``, slow / typ / fast (ns)    +0.372 / +1.039 / +1.395      +0.598 / +1.171 / +1.484
115 MHz, setup at slow (ns)                +1.925                        +2.151
Hold, slow / typ / fast (ns)               +0.266 / +0.164 / +0.093      +0.290 / +0.168 / +0.091
Setup, ``shift``, slow (ns)                +16.958                       +17.656
Port skew at slow (ns)                     0.141                         0.150
Crosstalk bound, setup / hold (ns)         +0.076 / +0.042               +0.350 / +0.040
Noise, worst register input                518 mV of 580 mV              511 mV of 580 mV
Drop, slow / typ / fast (mV, limit 36)     18.54 / 15.93 / 34.43         23.29 / 23.05 / **40.22**
Droop timing alone / with crosstalk (ns)   -0.090 / -0.440               +0.102 / -0.189
Electromigration, grid / signal            18.70% / 7.40%                19.26% / 10.23%
Power at full load, with glitches          29.83 mW                      29.76 mW
Idle / partial standard cells              12.4% / 41.7%                 12.6% / 41.8%
=========================================  ============================  ============================================

The commit's own ``runs/signoff.csv`` took this run's sign-off figures in the clone; the main branch keeps release
2.3's there.

Reset-clear timing
------------------

``make reset-clear`` in that run (7 minutes, nine sessions three side by side), the worst port of each group at
140 MHz, latest arrival after the rising edge at ``clk`` / slack, in ns::

  port group       slow              slow, crosstalk bound   typical          fast, crosstalk bound
  tap_tvalid       4.721 / +0.660    4.996 / +0.475          3.007 / +1.614   2.124 / +2.095
  tap_tlast        4.534 / +0.847    4.795 / +0.677          2.886 / +1.734   2.039 / +2.180
  tap_tdata        4.795 / +0.586    5.114 / +0.357          3.044 / +1.577   2.160 / +2.060
  soft_out_valid   5.552 / -0.572    6.071 / -1.000          3.445 / +0.775   2.449 / +1.370
  soft_out_data    5.930 / -0.949    6.572 / -1.501          3.677 / +0.544   2.654 / +1.166
  RESET CLEAR TIMING FAIL

At 115 MHz the through bus meets, +0.604 ns and +0.052 ns with the bound, and in ``shift`` +15.36 ns; every hold is
at least +0.87 ns. The worst path, to ``soft_out_data[64]``: the synchronizer's clock at 1.960 ns, its clock-to-output
and the bypass multiplexer 0.670 ns, five levels of the reset tree 1.311 ns, the register's clear-to-output 0.506 ns,
then a hold delay cell, a buffer and the output buffer, 1.482 ns, to 5.930 ns against 4.981 ns required. The ready
gates' proofs hold in every session (their own paths +0.876 and +1.797 ns at slow; the earliest clear change 0.89 to
1.22 ns after the reset at slow, 0.46 to 0.59 ns at fast), while ``smp_tready`` reads -0.568 ns through the sample
writer's clears. ``reset-clear-bad`` passed: the loaded clear net failed at -2.039 ns on ``tap_tvalid``, the ungated
port taken as gated failed, and the missing extraction failed. The miss stands in ``signoff/pending``.

The same scripts ran on release 2.3's layout: 8ab1992 rebuilt in a clean clone (``make gds THREADS=6``, DEF checksum
b7aed75d, equal to the release run's), timed by ``signoff run --only slack,electrical,clocks`` at both grades (setup
+0.372 and +1.925 ns at slow, as in the release run), with the threshold copies written by the crosstalk check's own
function: ``soft_out_data`` -0.256 ns and ``soft_out_valid`` -0.133 ns at slow, -0.667 and -0.520 ns with the bound;
the tap stream +0.741 ns (+0.491 ns); 115 MHz +1.297 ns (+0.886 ns). So the miss was there in release 2.3.

Trials of the fix
-----------------

The fix at the cause is the ready outputs' structure: ``soft_out_valid`` the AND of the second stage's valid and the
synchronized reset, each bit of ``soft_out_data`` the AND of its data bit and the reset, at the pin, fed beside the
tree (the reset tree's builder already feeds every gate in front of an output that way), and the second stage without
a clear, cleared on the clock while the reset is asserted::

  always_ff @(posedge clk) begin                  // and the same for stage2_data, loaded when stage1_valid
      if (!rst_n) stage2_valid <= 1'b0;
      else        stage2_valid <= stage1_valid;
  end
  assign soft_out_valid = rst_n && stage2_valid;
  assign soft_out_data  = rst_n ? stage2_data : '0;

With the change the locked bench passed (``signoff run --only lock,design,bench``, 15 of 15, 136 s). Every trial
below was built with ``THREADS=6`` in a worktree of its own and timed by the sign-off's timing groups:


- r7: the RTL above, with the noise table emptied, since its nets belong to another layout. The ECO stopped on one
  router violation, a net's spacing with itself on TopMetal1 over ``u_slot0``'s memory; routing its net first, then
  also with another seed, kept it. With the violation's nets routed again from their guides, their wires taken out
  and the nets first, it cleared, and r7's noise runs wrote a table of 15 nets.
- r8: r7 with its own noise table. Setup +0.507 ns, hold +0.059 ns; electrical fails with 7 pins over 0.71 ns at
  slow, to 0.851 ns, and memory inputs over their limit at typical and fast, on wires routed round the memories,
  since the routed repair undid its round on a fill gap (DPL-0002).
- r9: slew mended on the extracted wires in each ECO round. Electrical, slack and clocks pass (setup +0.504 ns, hold
  +0.062 ns); noise passes at fast, fast_cmax and slow; in ``make reset-clear`` the through bus's gates pass (their
  own paths +0.818 ns at slow) and the tap stream +0.934 ns (+0.788 ns with the bound). But the crosstalk check reads
  hold at fast with the bound at -0.015 ns against 0.04 ns, and ``dec_tready``'s clear change reaches its gate
  before the reset at slow with the bound, against the check's rule for gated outputs.
- r10: a last ECO round that puts a delay cell at every register or memory input still under the hold margin at the
  bound. 330 cells, 230 of them placed over 50 um from their pins (memory inputs); electrical fails on 411 pins.
- r11: the same at register inputs alone. 269 cells; electrical fails on 341 pins.
- r12: the same cells placed by the tool on the net's way. Electrical fails on one pin, 0.712 ns against 0.71 ns;
  setup +0.502 ns, hold +0.052 ns.
- r13: r12 with slew mended on the new cells' wires. Electrical, slack and clocks pass at both grades (setup
  +0.498 ns, +2.051 ns at 115 MHz; hold +0.066 ns), but the crosstalk check reads hold at fast with the bound at
  +0.0045 ns against 0.04 ns, on memory inputs (``u_slot0`` and ``u_rep3`` data pins), which the round leaves to the
  hold pass. Noise and the reset-clear timing were not run on it.
- r14: the round at memory inputs too, placed by the tool: 404 router violations over the memories, and the ECO
  stopped.

``runs/2026-12-26-reset-clear-trial-r13.patch`` holds trial r13's changes to e893204 (RTL, reset-clear timing, ECO
and r7's noise table), written by ``git diff`` between the two commits as its first lines say.

The hold pass of the ECO left the through bus's input ends in r9 because it timed a net whose wire it took out by an
estimate: the 480 um wire from ``soft_in_data[54]``'s input buffer to its first-stage register read 165 fF after the
pass against 23 fF routed, so the pass took the end as mended and changed nothing on it, in both rounds, and the
routed end stayed at -0.079 ns by the ECO's own reading at the bound. On r9 the reset's net beside the tree feeds
the through bus's 129 gates as well as the two ready gates, and the earliest clear change reached ``dec_tready``'s gate
0.174 ns after the reset at slow with the sign-off's extraction, against 1.036 ns on the main branch's layout, and
0.102 ns before it with the bound. None of these trials is on the main branch: the fix changes the layout, and a layout change needs a whole run,
which this round had no time left for after the trials.

What failed
-----------

- ``crosstalk-bad`` in the whole run: on this layout, with setup +0.598 ns at sign-off, 200 fF on the worst path's
  most coupled net left the judged setup at +0.023 ns, and the capture clock's eight nets below the shared point,
  their ground written as coupling, at +0.051 ns, so both cases passed where they must fail. 3a585d7 takes 1 pF
  (-6.629 ns on this build) and every clock net (-0.756 ns); ``make crosstalk-bad`` from 3a585d7 passed on this
  run's build, read only, into a folder of its own. That is a script fixed after the run and run alone.
- ``em-bad`` in the whole run: its case with enough cuts gives eight cuts to Via1 to Via4 of the unbuilt clock net,
  which on this layout also climbs through four TopVia1 cuts, so a single TopVia1 cut stayed over its limit (3.05 mA
  against 1.4 mA) and the case failed. 480eadb gives the TopVia1 cuts an eight-cut array; ``make em-bad`` from 480eadb
  passed on the run's build, into a folder of its own.
- ``drop`` in the whole run: the worst instance drops 40.22 mV at the fast corner in the worst cycle, against the
  block's share of 36 mV; slow 23.05 mV. Release 2.3's layout read 34.43 mV. This is the main branch's flow after
  the release (trial d5's), which no whole run had checked; the cause was not traced.
- ``port-buffers-check`` in the whole run: ``hold34017``, a ``sg13g2_buf_2`` on ``soft_out_data[94]``, stands 76.1 um
  from the pin, over the 75 um rule. Not traced.

A CI dry run (clean clone, empty HOME, ``.ci/run``) at f2d9b86, which holds every change of this round but two
README edits, exited 0 in 6 min 38 s.

Not checked
-----------

- ``make drop-confirm``, ``make formal`` and the path classes were not run.
- The reset-clear timing's rule for gated outputs asks the clear's change to come after the reset at the gate. That is
  more than the port's timing needs: once the reset has reached the gate it holds the output, so a change that comes
  first is followed by the reset's own, timed path. Trial r9's ``dec_tready`` shows where the stricter rule fails.
