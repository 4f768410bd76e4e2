Release 2.3: crosstalk, electromigration and the drop at the corners
====================================================================

Release 2.3 keeps release 2.2's RTL, testbench, limits, outline and pins, and changes the layout in four ways: the
droop derate of the flow applies once the clock tree stands, the clock tree above its leaves is routed at twice the
least spacing, every rail-to-strap via stack is 29 cuts long, and the ECO pads hold at the crosstalk bound and
mends the crosstalk noise victims of candidate c8 (``flow/noise_nets.tsv``: 19 nets routed again at twice the
spacing, 12 drivers made larger). Its crosstalk delay and noise, electromigration and the drop at the slow and fast
corners are checked for the first time (``doc/plan.rst``, Crosstalk, Electromigration, Decoupling).

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran from a clean clone of commit 8ab1992 with an empty build folder,
in 3 h 56 min 50 s. It built the layout to GDS, equal to trial r6 (DEF checksum b7aed75d, GDS sha256
cdb232b6989dc877), and both grades' whole sign-off passed. Of the project's 27 own steps 24 passed, the droop timing
and the droop with the crosstalk bound missed their bars and stand in ``signoff/pending``, and ``noise-bad`` failed:
its folded bad input passed the check on this layout (What failed). The gate read OWN STEPS FAIL and make exited 2.
``signoff run signoff/kingpost_140.toml --release`` ran in the same clone once the 115 MHz run had ended, beside the
own checks, in 27 min 51 s, and passed. The clone lay beside the locked limits, so the lock was compared in all three
runs.

The first release run, at 0555d4a, was stopped after its 140 MHz sign-off had passed: ``make signoff`` ran the
crosstalk check beside the 115 MHz sign-off whose report it reads, so ``crosstalk`` and ``crosstalk-bad`` failed
(review L-2). Commit 8ab1992 orders them, and also times the droop with the OCV factors' reconvergence credit alone
(review L-1).

Sign-off
--------

::

  make signoff, 140 MHz (8ab1992):  SIGNOFF PASS kingpost_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  make signoff, 115 MHz (8ab1992):  SIGNOFF PASS kingpost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff run --release (8ab1992):  SIGNOFF PASS kingpost_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================================  ============================  ============================================
Figure                                     Release 2.2                   Release 2.3
=========================================  ============================  ============================================
Setup, ``func``, slow / typ / fast (ns)    +0.413 / +1.055 / +1.398      +0.372 / +1.039 / +1.395
115 MHz, setup slow / typ / fast (ns)      +1.966 / +2.608 / +2.951      +1.925 / +2.592 / +2.948
Hold, slow / typ / fast (ns)               +0.243 / +0.131 / +0.063      +0.266 / +0.164 / +0.093
Setup, ``shift``, slow (ns)                +17.344                       +16.958
Clock arrival at the port registers (ns)   1.996 / 1.236 / 0.811         1.880 / 1.166 / 0.766 (slow / typ / fast)
Port skew at slow (ns)                     0.222                         0.141
Utilization, end                           58.61%                        59.06%
Static IR drop, worst rail                 0.077%                        0.056% (0.67 mV)
DRC, LVS, antennas                         0, clean, 0                   0, clean, 0
Coverage, mutants                          99.81 / 99.38%, 86.7 / 80.0%  99.81 / 99.38%, 86.7 / 80.0%
=========================================  ============================  ============================================

Crosstalk delay
---------------

``make crosstalk`` replayed the sign-off within 0.8 ps at factor 1 and judged the split bound with the folded
couplings at 0.1 fF (489,574 entries, 51.8 pF at slow taken out of ground)::

  140 MHz: setup at slow +0.0764 ns (-296.8 ps against factor 1), hold at fast +0.0423 ns (-50.4 ps)
  115 MHz: setup at slow +1.6294 ns, hold at fast +0.0423 ns
  shift:   setup at slow +16.889 ns
  CROSSTALK TIMING PASS

The worst setup path is ``smp_tvalid`` into ``u_smp_in.writer_blocked``: its launch clock takes 111.8 ps and its data
101.3 ps at factor 2, and the capture clock gives back 76.0 ps at factor 0. Its most coupled data nets are
``_15469_`` (50% of its wire capacitance in coupling) and ``_01708_`` (44%); on the clock, ``clknet_1_0_0_clk``
(10.5%) and ``clknet_leaf_9__00454_`` (7.9%). No endpoint is within 0.04 ns of the hold bar at the split bound.

Crosstalk noise
---------------

``make noise`` passed all three runs; none of the 19 nets that the ECO mended reaches its margin by the bound::

  run        simulated  worst logic pin    worst register pin  worst memory input
  fast       1,288      475 / 550 mV       505 / 580 mV        305 / 560 mV
  fast_cmax  1,555      505 / 570 mV       518 / 580 mV        336 / 560 mV
  slow       1,542      405 / 470 mV       404 / 480 mV        244 / 470 mV
  CROSSTALK NOISE PASS

The memory control pins stay under 304 mV against 560 mV. The input ports' own coupling bounds them at 257 mV at
most (``smp_tdata[23]``).

Drop at the corners and electromigration
----------------------------------------

``make drop``, ideal feed points, glitches counted::

  corner  VDD   metal  worst   mean    before  after   instance
  slow    1.08  125 C  17.70   16.87   18.54   16.87   g_lane[4].u_lane.op_b[9]
  typ     1.20   25 C  15.40   15.39   15.93   15.39   _27239_
  fast    1.32  -40 C  33.77   32.20   34.43   32.22   g_lane[4].u_lane.op_b[9]
  DROP PASS: worst instance 34.43 mV at the fast corner in the cycle before the worst, against 36 mV

``make em``: no item over the technology LEF's average limit. The grid's worst is a Metal1 VSS rail at 18.70%
(R101667, 0.082 mA on 0.44 um); the TopMetal1 supply straps carry at most 0.44 mA on average (7.1 mA at the worst
cycle's peak) against 60 mA; the memories' VDDARRAY! pins of ``u_decs.u_mem`` 1.69%. On the signal side the worst is
a clock wire of ``clknet_3_0_0__00463_`` at 7.40% of its Metal5 limit.

Droop timing
------------

``make derate`` repeated the committed table. ``make droop-timing`` on the run's own drops, with reconvergence credit
for the OCV factors alone (review L-1)::

  setup WNS at slow: underated +0.3732 ns (sign-off +0.3724 ns)
    launch in the cycle before the worst: -0.0897 ns (the timer's credit -0.0819 ns, none -0.1945 ns)
    -0.090 ns u_taps.u_mem/A_DOUT[20] to u_tap_out.fifo_data[2][20] (no credit -0.194, OCV credit 0.105)
    -0.082 ns smp_tvalid to u_smp_in.writer_blocked
  hold WNS at fast: +0.0834 ns in the worst cycle (floor +0.040 ns)
  DROOP TIMING FAIL

``make droop-crosstalk``, the same with the crosstalk bound read split::

  setup WNS at slow: underated +0.2654 ns (make crosstalk's split reading +0.2654 ns)
    -0.4405 ns g_lane[4].u_lane.op_a[13] to g_lane[4].u_lane.prod_q[17] (no credit -0.657, OCV credit 0.217)
  hold WNS at fast: +0.0668 ns
  DROOP TIMING FAIL

Both stand in ``signoff/pending``. With the timer's own credit, as the check read on release 2.2 and candidate c8,
setup would be -0.082 ns and -0.201 ns.

Trials
------

Beside the run, the droop setup bar was tried in the flow on full layouts, each timed by the sign-off's timing group
and by the droop check on candidate c8's drops (cells that c8 lacks at its largest drop):

=====================================================  ===========  ==========================  ==========================
Trial                                                  Sign-off     Droop, timer's credit       Droop, OCV credit only
=====================================================  ===========  ==========================  ==========================
c8 (the release's flow before the noise ECO)           +0.373 ns    -0.073 ns, ``smp_tvalid``   -0.090 ns, 256x32 read
d1: 0.25 ns more setup uncertainty in the flow         +0.299 ns    -0.174 ns, ``smp_tvalid``   -0.199 ns, ``u_repsum``
d2: 0.35 ns more input budget in the flow              +0.482 ns    +0.018 ns, ``smp_tvalid``   -0.076 ns, 256x32 read
d3: d2 with a 0.45 ns memory capture lead              equal to d2  equal to d2                 equal to d2
d4: d3 with the tap search out to 1,600 um             +0.598 ns    +0.048 ns, lane to norm.    -0.030 ns, lane to norm.
=====================================================  ===========  ==========================  ==========================

Trial d4 with its own noise table (d5) passed all three noise runs and the crosstalk check, with sign-off setup
+0.598 ns and hold +0.091 ns, and -0.331 ns in the droop with the crosstalk bound. That flow is on the main branch
after the release (1366017); no whole run has checked it.

CI
--

A CI dry run (clean clone, empty HOME, ``.ci/run``) at 8ab1992 exited 0 in 12 min 49 s while the release run went,
and one at 855da08, which records this run, exited 0 in 9 min 16 s.

What failed
-----------

- ``noise-bad``: its folded case wrote 100 couplings at 0 onto ``_17861_``, the data net with the fewest pins, which a
  hold buffer drives, and the check passed the bad extraction, so the step failed and make did not run the later cases
  of that target. The same happened on trial r6 and went unnoticed there. The case now takes the register data net
  with the slowest driver edge and moves all of its ground into folded entries (f7abf65); run on this build it writes
  425 entries onto ``g_lane[4].u_lane.sum_i[9]`` and fails with 12 receivers over their margins, among them a register
  data pin at 686 mV against 580 mV, and the other five cases (coupled, missing, dropped, stale, foreign) fail as they
  must: the whole target passed in 17 min. That is a script fixed after the run and run alone on its build, so it is
  not the release's figure.
- ``droop-timing`` and ``droop-crosstalk``, as above; both are in ``signoff/pending``.
- The first release run at 0555d4a (review L-2).

Not checked
-----------

``make drop-confirm`` (the whole deck behind the top level's impedance) was not run on this layout, and the top
level's impedance table is release 2.2's. ``make formal`` and ``make path-classes`` were not run on this build. The
memories' fast views stay at -55 C against the cells' -40 C (review R5-4). The droop check's new reconvergence
credit has no bad input of its own (review L-1).
